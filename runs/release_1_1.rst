Release 1.1
===========

Release 1.1 is a base-layer release of the frozen RTL (c1bd90b) with spare cells, a timed core
reset release, a macro clock trunk, the chip's hold share on inputs and the metal-only ECO stage.

Runs
----

The layout was built at 5a4fd9a and signed off twice from the same flow inputs:

* the record run: ``signoff run signoff/arles_l2t.toml -j 8 --record`` on the working build ``r16``
  (the flow of 5a4fd9a less its record file), 33 minutes, ``SIGNOFF PASS arles_l2t: 28 passed``,
  which wrote ``runs/signoff.csv``;
* the release run: a clean clone of 5a4fd9a, ``make release THREADS=8``, which rebuilt the layout
  from synthesis (final DEF and netlist with the same SHA-256 as the record run's build), ran the
  project's checks and the sign-off command under the release bars in 34.6 minutes, and gave
  ``SIGNOFF PASS arles_l2t: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
  with nothing open and the record check passed (23 of 23 figures).

The same run's ``make handoff-check`` then stopped in the standalone SDC writer, which could not
add the inputs' hold share, written as ``-$input_hold_share``, to a number. The writer was mended
at 155d0ff, which changes no input of the layout, and ``make handoff-check`` was run again in the
same clone updated to 155d0ff. It wrote every view anew from the
release run's layout and passed::

   views check: pass
   arles_l2t_slow.lib: core_rst_n recovery_rising -428.1 ps, removal_rising 496.5 ps from core_clk (first table entry)
   arles_l2t_func_slow.sdc: core_rst_n input delay from core_clk falling, max 738.622, min 453.707 ps
   gds: top cell arles_l2t, 378.540 x 189.270 um, 196158 instances of 261 cells
   netlist: 714 ports, 714 signal pins in the final layout
   func fast: 36748 slacks compared within 0.1 ps; worst (core_clk hold 9.9445, core_clk setup 131.8217, ...)
   hand-off check: pass

``make handoff-check-bad`` in the same clone: all 21 bad copies failed the check, as they must
(the GDS, netlist, SPEF, each SDC, the pin table, the shift model, the corridor, the supply pins and
the core reset's arcs and delays).

.. list-table::
   :header-rows: 1

   * - view
     - bytes, Release 1.0
     - bytes, Release 1.1
   * - ``arles_l2t.gds``
     - 103,357,204
     - 106,133,106
   * - ``arles_l2t.lef``
     - 3,609,173
     - 3,623,332
   * - ``arles_l2t_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 2,032,255, 2,015,084, 2,024,575
     - 2,007,745, 2,012,778, 2,033,526
   * - ``arles_l2t_shift_slow.lib``
     - 2,032,277
     - 2,007,722
   * - ``arles_l2t.v``
     - 12,660,141
     - 12,709,206
   * - ``arles_l2t.spef``
     - 119,631,645
     - 119,667,506
   * - SDCs func_slow, func_fast, shift_slow, shift_fast
     - 11,285, 24,371, 27,521, 27,486
     - 12,227, 28,627, 28,077, 28,042
   * - ``arles_l2t_pins.txt``
     - 38,270
     - 38,270

The release run's report, in part::

   floorplan check: passed
   spares: PASS on .../build/flow/eco/arles_l2t.def (602 spares in 43 clusters, reach 26.4 um)
   equivalence: exit 0
   SCAN SHIFT PASS: 16 chains, 15632 bits checked
   FOUR STATE PASS
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS arles_l2t: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gen_bank[0]              52.0      286.4  gen_bank[0].u_bank.buffer_data[15]$_DFF_P_/D
   fast: flops' mean 260.5 ps, macro offsets 69.0 to 84.8 ps
   clock check: passed

Against Release 1.0
-------------------

Sign-off figures from the record runs of each release, cell kinds from ``make cell-kinds``, clock
figures from ``make clock-figures``, port figures from ``make port-slack``, all on the final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.0
     - Release 1.1
   * - functional cells routed (placed)
     - 50,859 (47,500)
     - 52,929 (47,556)
   * - of them logic, flops, clock tree
     - 32,411, 7,368, 834
     - 31,896, 7,368, 934
   * - hold buffers, repair buffers and gates, port buffers
     - 2,228, 7,311, 707
     - 3,941, 8,082, 708
   * - spare cells, apart from the functional cells
     - none
     - 602 (516 gates and flip-flops, 86 ties)
   * - utilization, cells and macros over the core
     - 51.8%
     - 52.2%
   * - setup at SS, func and shift (ps)
     - +40.6, +224
     - +29.2, +179.6
   * - setup at FF, func and shift (ps)
     - not recorded
     - +132.6, +507.2
   * - hold at SS and FF, both modes (ps)
     - +19.5, +7.0
     - +19.6, +8.7 (with 10 ps of every input's hold given to the chip)
   * - core reset recovery and removal at SS (ps)
     - not checked
     - +84.2, +366.7 (budget 220 ps from the falling edge)
   * - flops' insertion delay at SS, TT, FF (ps)
     - 370.4, 272.4, 216.6
     - 460.9, 333.3, 260.5
   * - skew at SS (sign-off, clock figures) (ps)
     - 33.6, 33.0
     - 32.8, 36.2
   * - worst clock net slew at SS and TT (ps)
     - 158.7, 147.3 (macro root wire)
     - 77.8, 56.3
   * - clock-pin slew at the flops at TT (sign-off) (ps)
     - 41.0
     - 40.3
   * - macro offset at FF (ps)
     - 64.8 to 78.6
     - 69.0 to 84.8
   * - chip's hold share on inputs at FF, lookup, learn, stream, register, scan (ps)
     - 1.4, 1.3, 1.2, 4.4, 2.2
     - 10 in the constraints, and the block keeps 10.5, 10.0, 9.9, 10.6, 10.5 beyond it
       (sign-off's worst: learn 9.0, register 9.8)
   * - static drop, VDD and VSS (estimate)
     - 0.91%, 0.95%
     - 0.95%, 1.01%
   * - power on the workload (estimate)
     - 181.3 mW
     - 182.0 mW
   * - DRC windows covered, violations
     - 145 of 722, 0
     - 238 of 722 over three draws, 0 (run record "DRC window coverage of Release 1.1")
   * - LVS (macros as black boxes)
     - clean
     - clean

Not checked or not met
----------------------

The clean-clone run gave the sign-off and the project's checks; the hand-off views of the same clone
were written and checked after the writer's mend, not in one ``make release``. DRC ran on 238 of
the 722 windows. The skew stays over the tree's 25 ps target and the insertion delay grew (run
record "Macro clock trunk and the register tree's long nets"). Functional cells are 10.3% over the
planned 48,000, most of the growth being hold buffers for the inputs' share. The SRAM figures are
estimates.
