Sign-off run on the routed layout at depth 4
============================================

The routed layout of "Power grid and layout at depth 4" was given to the sign-off command whole,
with eight cores, and its figures were written to ``runs/signoff.csv``. The RTL was the frozen one
with ``WRITE_QUEUE_DEPTH`` at 4, and the configuration had the memories' 4 and 1.5 mW and the bump
model of 32 pads per rail.

Every check that judges the design passed. The verdict is FAIL only because two rows of the
pending list no longer had anything under them, the rtl row of the layout built before the path
changes and the record row. Both rows have been removed, so the list is empty.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, size, structure, design, grid, macros, routing
     - passed
   * - equiv, lvs
     - passed, with the memories as black boxes on their LEF pins
   * - slack, corners, electrical, parasitics
     - passed, 42 slack items in both modes
   * - clocks, sdc, constrained, exceptions, crossings
     - passed
   * - bench, coverage, gatesim, mutants, goals
     - passed
   * - power, ir
     - passed, 181.2 mW, drop 0.79 % on VDD and 0.80 % on VSS
   * - drc
     - passed on 145 of 722 windows
   * - rtl
     - every register matches; failed on the stale pending row alone
   * - record
     - 21 figures written; failed on the stale pending row alone

Some lines of the report::

    PASS  slack        42 of 42 items passed, 433 s
    FAIL  rtl          6 of 7 items passed, 489 s
            fail pending/registers: nothing fails under the pending row arles_l2t:rtl:registers: remove the row
    PASS  power        4 of 4 items passed, 601 s
    PASS  ir           2 of 2 items passed, 888 s
            note: static, with ideal supplies: VDD at the 228 points of power.sources; VSS at the 228 points of power.sources
    PASS  drc          3 of 3 items passed, 1244 s
            note: 156708 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1261 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row arles_l2t:record:run: remove the row
    SIGNOFF FAIL arles_l2t (not signed off): 27 passed; failed: rtl, record

The figures line, in part::

    synth_cells=41188 die_area_um2=71646 core_area_um2=70020 cell_area_um2=7553.5 wire_length_um=8.3267e+05
    power_mw=181.2 period_ns=0.84 setup_slack_ns=0.027397 hold_slack_ns=0.009299 timed_endpoints=35640

The drop items read ``0.79371 % (at most 2), 5.56 mV at clkbuf_leaf_3_core_clk (129.6, 102.33)``
and ``0.80457 % (at most 2), 5.63 mV at rebuffer10493 (55.593, 1.62)``. The run took 21 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - depth 5, old grid
     - depth 4, new grid
   * - setup slack (ps)
     - 17.7
     - 27.4
   * - hold slack (ps)
     - 8.8
     - 9.3
   * - cell area (um2)
     - 7,765
     - 7,554
   * - wire length (um)
     - 894,330
     - 832,667
   * - power (mW)
     - 182.3
     - 181.2
   * - drop, VDD and VSS (%)
     - 3.04 and 4.82, without the memories' power
     - 0.79 and 0.80

The markers in rules that stock blocks also break are not judged, but their count rose from 86,580
to 156,708. Nearly all of the rise is ``V7.M8.AUX.2`` (9,751 to 80,417), which asks a V7 cut to be
exactly as wide as the M8 wire above it, and which every via array under the wider and denser M8
straps breaks.

The mutants check passed with one survivor, 106, which forces ``head.operation == AGE`` to 1 in
bank 5's removal logic.

From a fresh clone
------------------

``make signoff`` was then run once in a fresh clone of the repository at this record's parent
commit, with no arguments. It rebuilt the layout from synthesis into ``build/flow`` (the routed DEF
was byte for byte the one above), passed the floorplan check, the equivalence of the routed netlist,
the scan shift and the four-state run, and ended::

    PASS  rtl          6 of 6 items passed, 437 s
    PASS  ir           2 of 2 items passed, 950 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS arles_l2t: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures matched the recorded ones. The lock check was not applicable in the clone's location,
and it passed in the run above. The whole target took 23 minutes.
