Group source addresses
======================

Release 1.2 drops every learn request whose key has the I/G bit (key bit 40) set, in any
partition, and counts it in ``LEARN_DROPS`` (Arles-L2T interface, Learn requests). The Release 1.1
learn engine takes such a key like any other. It inserts a dynamic entry for the group address,
sends a LEARN word to all four mirrors, and every lookup of that address then hits one port until
the entry ages out.

The testbench now makes every key that a run means to be learned an individual key, by flipping
remainder bit 0 (hashed-key bit 11) where needed. Every run gave the same counters and figures as
before on the Release 1.1 RTL, so none changed its meaning. The four-instance bench sent 6,932
words for 6,604 entries before and after. The group cases were then added to three runs.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - case
     - run
     - traffic
   * - this partition
     - ``full_bucket``
     - four group keys in buckets with room, each followed by its individual twin, and one in a
       full bucket, 5 drops
   * - other partitions
     - ``full_bucket``
     - three group keys of the other partitions, 3 drops
   * - static group entry
     - ``commands``
     - two static entries for group keys, learn requests for them at the same and at another
       port, then one entry deleted, 4 drops
   * - command and learn request at 16 offsets
     - ``commands``
     - a STATIC_ADD or DELETE and a learn request for the same group key, the request 4 to 19
       cycles after the write of ``GO`` starts, 16 drops
   * - beside a waiting command
     - ``commands``
     - ``stream_out`` held until two group requests wait in the learn engine beside a
       STATIC_ADD for one of them, 2 drops
   * - mixed into the workload
     - ``workload``
     - a group request every 8 cycles besides the 0.5 individual requests per cycle, half of
       them for this pipe's partition

Release 1.1 RTL
---------------

The bench at commit 4700d35 was run on the RTL as frozen for Release 1.1 (``rtl/l2t_learn_engine.sv``
equal to ``rtl/release_1_1/l2t_learn_engine.sv``), seed 1, core clock 0.84 ns::

   make -C tb -k runs THREADS=4 SEED=1
   signoff run signoff/arles_l2t.toml --only design,bench -j 4 --out build/signoff_v11_bench

Three of the twelve runs failed, in the simulator's front end and in sign-off's own build alike
(``FAIL bench 13 of 16 items passed``). The first failing lines:

.. code-block:: text

   workload:    BENCH ERROR at edge 326 (274050): stream_out word dd076987647f2f7f500991 with operation 1 for group key d5009de626c6332
   full_bucket: BENCH ERROR at edge 782 (657090): stream_out word 0006fe77d1ba993b1017d1 with operation 1 for group key 21c47bd10983df0
   commands:    BENCH ERROR at edge 8071 (6780000): group case static group entry: LEARN_DROPS rose by 0, expected 4

Each group case printed its own line:

.. code-block:: text

   group case this partition: LEARN_DROPS rose by 1, expected 5, 13 errors, failed
   group case other partitions: LEARN_DROPS rose by 3, expected 3, 0 errors, passed
   group case static group entry: LEARN_DROPS rose by 0, expected 4, 1 errors, failed
   group case command and learn request at 16 offsets: LEARN_DROPS rose by 0, expected 16, 56 errors, failed
   group case beside a waiting command: LEARN_DROPS rose by 0, expected 2, 7 errors, failed

The workload sent LEARN words for group keys from its first requests on, and lookups of those keys
hit the dynamic entries (``lookup of group key ... hits a dynamic entry``). It ended with 11,892
errors and ``learn_messages_per_kcycle`` 472, under its bound of 497, most likely because the
group keys took read-modify-write cycles of the local pairs as well.

The bench prints its first 40 errors only. A scratch build of the same bench with that limit
lifted, on the same RTL, gave the Release 1.1 counts in the table under "Release 1.2 RTL". The
workload sent 569 LEARN words for group keys, and lookups hit those dynamic entries 1,049 times.

The case in other partitions passed, as it must. Release 1.1 already drops a request for another
partition and counts it, whatever its key. The one group key in a full bucket of the
``full_bucket`` run was counted in Release 1.1 as well, for the full bucket, which is the one drop
that that case saw. The other nine runs passed.

Change
------

The learn engine marks a learn request whose key has bit 40 set as a group source in the issue
stage, and the term joins the drop that a request for another partition already takes, so the
request reads no bucket and is counted in ``LEARN_DROPS`` by the existing path. The learn
qualifier keeps table commands and aging visits out of it. The change is three lines of
``rtl/l2t_learn_engine.sv`` (commit 825d1f2), and the frozen copy in ``rtl/release_1_1`` is
unchanged.

Release 1.2 RTL
---------------

The same bench on the changed RTL, at commit 8cb5995, and all of it again at 97c4648 after the
late-stream case below, with the same results::

   make check-model
   make bench
   make four-pipe-release
   signoff run signoff/arles_l2t.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_function
   signoff run signoff/arles_l2t.toml --only faults -j 4 --out build/signoff_faults

All twelve runs passed in ``make bench`` (seed 1, 3.7 s of simulation in all), and the workload,
``full_bucket`` and ``commands`` runs passed again with seeds 2 and 3. Every group case printed
``passed`` with its exact count:

.. code-block:: text

   group case this partition: LEARN_DROPS rose by 5, expected 5, 0 errors, passed
   group case other partitions: LEARN_DROPS rose by 3, expected 3, 0 errors, passed
   group case static group entry: LEARN_DROPS rose by 4, expected 4, 0 errors, passed
   group case command and learn request at 16 offsets: LEARN_DROPS rose by 16, expected 16, 0 errors, passed
   group case beside a waiting command: LEARN_DROPS rose by 2, expected 2, 0 errors, passed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run, figure
     - Release 1.1 RTL
     - Release 1.2 RTL
   * - runs passed
     - 9 of 12
     - 12 of 12
   * - workload, ``learn_messages_per_kcycle``
     - 472
     - 500
   * - workload, group-key requests per 1,000 cycles
     - 125
     - 125
   * - workload, ``LEARN_DROPS`` (bench expects 2,526)
     - 3,047
     - 2,526, all of them group requests
   * - workload, LEARN words for group keys, lookups hitting a dynamic group entry
     - 569, 1,049
     - 0, 0 (319 hits on static entries of other pipes)
   * - ``full_bucket``, ``LEARN_DROPS`` (bench expects 23)
     - 19
     - 23
   * - ``commands``, ``LEARN_DROPS`` (bench expects 22)
     - 0
     - 22

The workload keeps its LEARN and MOVE rate of 500 words per 1,000 cycles with a group request every
8 cycles besides its 0.5 individual requests per cycle. With ``+group_period`` at 6, 4, 3 and 2
(up to 500 group requests per 1,000 cycles) the rate stayed at 500, because a dropped request
takes one issue cycle and no cycle of a local pair. The four-instance bench passed in all five
release orders, with 6,932 words sent for 6,604 entries and no stale lookup or lost update. The
model's 60 tests passed, the 5 new ones among them, and each new test failed on the model before
its change. The bench check of sign-off took 131 s at 97c4648 with its build, of which 3.1 s were
simulation.

Sign-off's function checks passed: design 14 of 14, bench 16 of 16, line and branch coverage
100% (584 of 584 lines, 247 of 247 branches), and mutants 30 of 30 over all modules and 19 of 20
in control logic. The survivor is 106 in the mirror bank, as in "Function checks at the frozen
RTL". One mutant of the draw lies in the changed drop term (``source_kind != KIND_AGE`` inverted
in ``issue_drop``), and ``full_bucket`` catches it. Figures of the run: ``bench_cycles`` 27,171
(27,100 in the sign-off record), the workload's rates 1000, 2000 and 500, latency 8, spread 0, no
stale lookup or lost update.

Faults
------

Three faults in ``signoff/arles_l2t.toml`` break the new terms in turn, with patches in
``tests/faults``. All three were caught (``PASS faults 3 of 3 items passed``):

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - fault
     - change
     - caught by
   * - ``group_bit_removed``
     - the key-bit-40 term removed, so every learn request is dropped
     - all twelve runs, first the workload (``learn request ... sent no word``)
   * - ``group_any_kind``
     - the learn qualifier removed, so a command with a group key is dropped
     - ``commands`` alone (``STATIC_ADD sent no word``), in all three of its group cases
   * - ``group_bit_41``
     - key bit 41 taken for the I/G bit
     - all twelve runs, first the workload (LEARN words for group keys)

Late stream ties (design review R22)
------------------------------------

The Timestamp section of the specification counted one update ahead of ``W`` for each late
instance. A word of the late instance can also tie with the word ahead of ``W``, so the section now
counts two, 8 cycles for one late instance and 24 for one early instance. The ``merge_wrap`` run
gained a case for it. Bank 5 is looked up on alternate cycles and filled from streams 0 to 2.
Stream 2 holds ``W`` behind the word ahead of it, and stream 0, stamped one cycle late, sends a
word stamped as each of them after older words. Both ties went to stream 0:

.. code-block:: text

   late stream: W transferred at edge 681 and first seen by a lookup presented 32 cycles later, its tie on stream 0 transferred at edge 689 and seen 20 cycles later

Seeds 2 to 8 gave 34 cycles for ``W``. The check that the tie is seen no later than ``W`` failed
on a scratch copy of the update merge whose tie went to the higher stream (``the word on stream 0
stamped as W was seen after W``). The case has two competing streams, not three, because the
block's own stream carries its own words and takes no forced stamps, and it stays well inside the
64-cycle bound, so it shows the order of the ties rather than the worst case of the derivation.

What was not run
----------------

Gate-level runs, equivalence and the layout flow were not run on the changed RTL, and nor was the
metal-only ECO that is to carry the change into the Release 1.1 layout. ``make ci`` was not run
whole, because its flow part builds the layout. The case beside a waiting command depends on the
engine taking the requests it counts with the stream held (7 here), which the interface does not
state, so the bench counts them in a first pass and fails if the count is below 3. The bench's
16-offset sweep brought a group request and a command into the same cycle once, at one offset, in
a probe of the learn engine that was not kept.
