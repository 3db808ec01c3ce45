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

The case in other partitions passed, as it must. Release 1.1 already drops a request for another
partition and counts it, whatever its key. The one group key in a full bucket of the
``full_bucket`` run was counted in Release 1.1 as well, for the full bucket, which is the one drop
that that case saw. The other nine runs passed.
