Sign-off run on the routed layout at depth 5
============================================

The routed layout of "Clock tree and routing at depth 5" was given to the sign-off command whole,
in the functional and shift modes at SS, TT and FF, with eight cores. The memories' own power was
not yet in the configuration for this run, so the drop below is without their 4 and 1.5 mW.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, size, design, structure, grid, macros, routing
     - passed
   * - lvs
     - passed, with the memories as black boxes on their LEF pins
   * - slack, corners, electrical, parasitics
     - passed, 42 slack items in both modes
   * - clocks, sdc, constrained, exceptions
     - passed
   * - crossings
     - passed, with the shift-mode reset entry taken on its reason
   * - equiv, bench, gatesim, coverage, power
     - passed
   * - rtl
     - failed, 361 of 7,401 registers
   * - ir
     - failed, VDD 3.04 %, VSS 4.82 % against 2 %
   * - drc, mutants, goals
     - passed
   * - record
     - failed, no row in the run figures yet

Some lines of the report::

    FAIL  rtl          5 of 6 items passed, 777 s
            fail registers: 361 of 7401 registers' next states differ from the RTL: u_lookup.stage6_bucket_high[0], ...
    FAIL  ir           0 of 2 items passed, 812 s
            fail drop/VDD: 3.0359 % (at most 2), 21.3 mV at clkbuf_2_3__f_core_clk (248.886, 65.61)
            fail drop/VSS: 4.8244 % (at most 2), 33.8 mV at clkbuf_2_3__f_core_clk (248.886, 65.88)
    PASS  clocks       16 of 16 items passed, 826 s
    PASS  drc          3 of 3 items passed, 1131 s
    SIGNOFF FAIL arles_l2t (not signed off): 26 passed; failed: rtl, ir, record

The run took 19 minutes. Its figures include a setup slack of 17.7 ps, a hold slack of 8.8 ps and
182 mW at the typical corner.

The rtl check compares the final netlist with the RTL as committed, and the three path changes
landed while the layout was being built, so its registers in the lookup crossbar and the banks'
stage-5 registers no longer match. The layout rerun from the new RTL ("Layout after the three path
changes in the RTL") is the one to sign off next.

The drop misses by more on VSS than on VDD. The bump model as written puts 32 VDD pads on the die
but only 21 VSS pads, because the VSS grid, offset by half a pitch, has no row along the north and
south edges. Both worst points lie at the same clock buffer east of the keep-out, where the M7
straps that join M6 to the M8 mesh are 21.6 um apart. The grid and the bump model are open.
