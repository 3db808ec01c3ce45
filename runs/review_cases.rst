Group source review cases
=========================

Design review rows R32 and R33 left the group source change with cases that no bench ran: group
requests meeting an aging visit, a revisit, a held stream, a core reset and a cleared ``LEARN_EN``,
a long run of them back to back, and a four-state run of group keys of the pipe's own partition
right after the clear. These now run in a bench of their own, ``tests/review`` (Group source review
bench), which drives the block through its ports alone. Every case passed on the RTL, and the R32
case passed in four states on the RTL and on the Release 1.2 ECO's final netlist. No RTL was
changed.

Runs
----

All runs are of commit ad5436a, with ``REVIEW_THREADS=3``::

   make -f tests/review/review.mk review-cases                    (REVIEW_SEED 1, 2 and 3)
   make -f tests/review/review.mk review-four-state               (after_clear, and all seven cases)
   make -f tests/review/review.mk review-netlist NETLIST=.../build/metal_eco/final/arles_l2t.v
   make -f tests/review/review.mk review-bad
   make -f tests/review/review.mk review-cases LEARN_ENGINE=rtl/release_1_1/l2t_learn_engine.sv REVIEW_NAME=release_1_1

The two-state runs build the bench as the main testbench is built. The same sources were also
built once with Verilator 5.046 itself (``--binary --timing``), as sign-off builds a bench, and all
seven cases passed there. The netlist is the final netlist of the record run's ECO layout in the
project's working build (SHA-256 ``71a45803a678...e409e540``). It holds the ECO's spare NOR2 and OR2
(``spare_learn_4_nor2``, ``spare_learn_4_or2``), and it was simulated from an unknown start with the
kit's cell models and the project's macro models. All runs together took under a minute.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 7 13 13 51

   * - case
     - row
     - RTL, seeds 1 to 3
     - four states, RTL and netlist
     - seed 1
   * - ``aging_head``
     - R33
     - pass
     - pass, pass
     - 549 group and 115 individual requests, ``LEARN_DROPS`` 549, 115 LEARN and 24 AGE words, 664
       lookups judged
   * - ``revisit_issue``
     - R33
     - pass
     - pass, pass
     - 427 group and 97 individual requests, ``LEARN_DROPS`` 427, 97 LEARN and 44 AGE words, 4
       statics kept, 528 lookups judged
   * - ``held_stream``
     - R33
     - pass
     - pass, pass
     - 4 group requests in 4 cycles with two words held and 8 in 8 cycles with four held (no
       message room), each counted before the stream moved, ``LEARN_DROPS`` 14 in all
   * - ``reset_stages``
     - R33
     - pass
     - pass, pass
     - ``LEARN_DROPS`` and ``LEARNS`` 0 after each of the five resets, then 60, 59, 58, 57 and 2
       group requests counted from 0
   * - ``learn_en_off``
     - R33
     - pass
     - pass, pass
     - the two queued group requests counted (``LEARN_DROPS`` 2) and the five LEARN words sent with
       ``LEARN_EN`` clear, the third request taken after it was set
   * - ``back_to_back``
     - R33
     - pass
     - pass, pass
     - 1,000 group requests in 1,000 cycles, ``LEARN_DROPS`` 1000, then 20 LEARN words, 1,020
       lookups judged
   * - ``after_clear``
     - R32
     - pass
     - pass, pass
     - first request taken at edge 260 after the release, ``LEARN_DROPS`` 14, ``LEARNS`` 1, no
       unknown output or register read

The R32 case in four states, on the netlist::

   CASE after_clear: passed, 14 group and 1 individual requests, LEARN_DROPS 14, 1 LEARN and 0 AGE words, 15 lookups judged, first request taken at edge 260 after the release
   review-netlist PASS on .../build/metal_eco/final/arles_l2t.v

A dropped request reads no macro, so the read data at its merge stage is unknown in four states.
The fault ``drop_reads_bucket`` below takes the count through that data, and it made
``LEARN_DROPS`` unknown in the same case, so the case does reach the path that R32 names.

The cycles in which a request waited at ``learn_ready`` are the bench's only sign that a visit or a
revisit met a request in the engine. They were 51, 57 and 51 in ``aging_head`` on seeds 1 to 3, 52
in four states on the RTL and the netlist, and 50 in Verilator's own build. The bound is 24, one
for each visit that found an entry. ``revisit_issue`` gave 68 or 71 against its bound of 32.

Release 1.1 RTL
---------------

With the frozen Release 1.1 learn engine, all seven cases failed, each first on a LEARN word for a
group key or a wrong count::

   aging_head:    REVIEW ERROR at edge 506: stream_out word 3be18164ff783d06c00f31 names group key 90745c90f025c50
   held_stream:   REVIEW ERROR at edge 385: LEARN_DROPS reads 2 with two words held, expected 4
   back_to_back:  CASE back_to_back: failed, 1500 errors (0 unknown values), 1000 group requests in 1126 cycles
   after_clear:   CASE after_clear: failed, 38 errors (0 unknown values), first request taken at edge 260 after the release

Faulty inputs
-------------

``review-bad`` passed. Each changed copy failed every case listed for it, with this first error.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - fault
     - case
     - first error
   * - ``group_term``
     - all seven
     - ``stream_out word ... names group key ...`` in six, and in ``held_stream``
       ``LEARN_DROPS reads 2 with two words held, expected 4``
   * - ``revisit_unmasked``
     - ``revisit_issue``
     - ``13 AGE words, expected 44``
   * - ``drop_next_head``
     - ``aging_head``
     - ``LEARN word for key 0b5449980999b66 port 295, expected key cbfb26b46678cc0 port 381``
   * -
     - ``held_stream``, ``after_clear``
     - ``traffic did not drain: 0 requests queued, 2 open`` (1 open), then ``individual learn requests sent no word``
   * - ``drop_waits_room``
     - ``held_stream``
     - ``held_stream: 5 learn requests still queued``, then ``3 of 8 group requests taken while stream_out held its word``
   * - ``drop_reads_bucket``
     - ``after_clear``, four states
     - ``unknown value on reg_rdata of 0054: xxxxxxxx``
   * - ``drop_kept_in_reset``
     - ``reset_stages``
     - ``LEARN_DROPS after core reset reads 1, expected 0``
   * - ``learn_en_flush``
     - ``learn_en_off``
     - ``LEARN_DROPS reads 0 with LEARN_EN clear, expected 2``
   * - ``ready_ignores_learn_en``
     - ``learn_en_off``
     - ``learn_ready high while LEARN_EN is clear``
   * - ``ready_in_clear``
     - ``after_clear``
     - ``learn_ready high during core reset or the clear``
   * - ``drop_writes_message``
     - ``held_stream``
     - ``stream_out word 385e45f4185894caa80c40 outside partition 3``
   * - ``held_word_overwritten``
     - ``held_stream``
     - ``stream_out word changed or dropped while held``
   * - ``unknown_group_bit``
     - ``after_clear``, four states
     - ``unknown value on learn_ready`` on the RTL, and ``unknown value on stream_out_valid`` on the
       netlist (run by hand with ``REVIEW_PLUSARGS=+unknown_group_bit``)

``group_term`` also failed the lookups (group keys hit) and the check that a transfer pattern is
back to back before a core reset. ``drop_reads_bucket`` passes in two states, where the read data
has a value.

Not checked
-----------

- The bench sees no internal signal. That a request stood at the intake head when ``aging_due``
  rose, in issue during a revisit, or in each stage at a core reset, rests on the wait cycles
  above and on requests taken in each of the four cycles before every reset.
- The lookup checks (latency, a result in reset, a missing result), the stream ready checks during
  the clear and ``STATUS.CLEAR_DONE`` were not seen to fail here. They are the main bench's checks
  again, and no fault of the learn engine reaches them.
- The four-state and netlist runs used seed 1 alone, and the netlist was not run from random or
  all-ones starts. The final netlist of a later layout has not been run.
- The bench is not among the sign-off command's benches, so coverage and mutants do not count it.
- The top-level makefile does not include ``tests/review/review.mk`` yet, so its targets run with
  ``make -f``.
