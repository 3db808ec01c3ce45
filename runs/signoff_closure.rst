Sign-off after the closure changes
==================================

This run signs off the layout that the changes of the run records "Hold repair by sign-off mode",
"Macro clock offset in finer steps" and "Monitor corridor and supply" produced, from the same RTL
and synthesis as df845e3. The flow was run with ``make -f flow/flow.mk final`` at eight threads,
and the sign-off command with ``signoff run signoff/arles_l2t.toml -j 8 -D build=build/flow
--record``, which also wrote ``runs/signoff.csv``. The project's own checks ran on the same build.

Two sign-off runs on the way failed and were mended in the flow:

::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 15 pins over; worst u_lookup.stage6_bucket_low[86]$_DFF_P_/SE 0.335 ns (at most 0.32)
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_rst_n

The first came from slew repair under the functional constraints, in which the scan enable's nets
are constant and were left alone, so repair now frees the scan controls. The second came from setup
repair at detailed placement, which took out the buffer of ``reg_rst_n``, so each stage that
repairs now puts such buffers back. The run after those held +6.3 ps of hold at FF, about 1 ps under
the layout's own timing, and the routed ECO's aim was raised from 8 to 10 ps.

Result
------

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 145 of the die's 722 windows; --seed draws others
           note: 157610 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
   SIGNOFF PASS arles_l2t: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks on the same build: floorplan check pass (and 19 of 19 mutations caught),
equivalence exit 0, ``SCAN SHIFT PASS: 16 chains, 15632 bits checked``, ``FOUR STATE PASS``, clock
check pass (and failing on a table without its fast corner), the read-slack table, and the reports
``make port-slack``, ``make cell-kinds``, ``make clock-figures`` and ``make -f flow/flow.mk
congestion``.

.. list-table::
   :header-rows: 1

   * - figure
     - df845e3 (run record "Routed ECO for hold margin")
     - final
   * - functional cells after placement, routed
     - 47,249, 57,446
     - 47,500, 50,859
   * - logic, flops, clock tree, hold, repair, port buffers
     - 31,181, 7,368, 537, 7,954, 9,702, 704
     - 32,411, 7,368, 834, 2,228, 7,311, 707
   * - cell area, utilization
     - 7,697 um2, 52.6%
     - 7,135 um2, 51.8%
   * - setup at SS, func and shift (ps)
     - +22.1, +214.6
     - +40.6, +224.3
   * - setup at TT and FF, func (ps)
     - +122.0, +170.1
     - +130.7, +181.3
   * - hold at SS, TT and FF, both modes (ps)
     - +20.0, +14.9, +7.9
     - +19.5, +12.8, +7.0
   * - flops' clock insertion at SS (ps), skew
     - 426.0, 26.4
     - 369.1, 33.6
   * - macros ahead of the flops at FF (ps)
     - 98.4 to 112.4
     - 64.8 to 78.6
   * - clock-pin slew at TT (ps), port registers from the mean (ps)
     - 39.3, 10.6
     - 41.0, 16.5
   * - worst read-data slack at SS (ps, estimate)
     - 42.9, bank 0
     - 84.6, bank 3
   * - static drop, VDD and VSS (estimate)
     - 0.88%, 0.89%
     - 0.91%, 0.95%
   * - power on the workload (estimate)
     - 182.0 mW
     - 181.3 mW
   * - wire length
     - 848,764 um
     - 853,819 um
   * - DRC on 145 of 722 windows, router violations
     - 0, 0
     - 0, 0
   * - LVS, macros as black boxes
     - clean
     - clean

The worst hold at FF is ``learn_key[47]`` into the learn intake, at the block's boundary, and the
worst setup at SS is a stream input into the clock gate of its receive slot (+40.6 ps). Every bank
pair's worst read-data slack at SS (``make -f flow/flow.mk read-slack``, estimates, because the
macros' timing is typical only):

.. list-table::
   :header-rows: 1

   * - pair
     - df845e3 (ps)
     - final (ps)
     - final endpoint
   * - bank 0
     - 42.9
     - 103.7
     - ``u_low.u_macro/wd_in[118]``
   * - bank 1
     - 45.5
     - 100.7
     - ``buffer_data[40]``
   * - bank 2
     - 69.6
     - 118.0
     - ``u_high.u_macro/wd_in[17]``
   * - bank 3
     - 60.4
     - 84.6
     - ``u_low.u_macro/wd_in[5]``
   * - bank 4
     - 81.5
     - 109.9
     - ``u_high.u_macro/wd_in[119]``
   * - bank 5
     - 61.9
     - 108.8
     - ``u_low.u_macro/ce_in``
   * - bank 6
     - 63.4
     - 113.7
     - ``u_low.u_macro/wd_in[54]``
   * - bank 7
     - 51.0
     - 94.7
     - ``u_low.u_macro/ce_in``
   * - learn pair 0
     - 76.6
     - 116.7
     - ``u_pair0_low.u_macro/wd_in[121]``
   * - learn pair 1
     - 61.9
     - 101.4
     - ``gen_message[0].message[58]``

The macros are now clocked 57 ps less early at SS, which the paths from the read data lose, yet
every pair gained. The worst ends moved from the write buffers' flip-flops to the macros' own write
data. Why the write-buffer paths gained was not traced. The layout at df845e3 had 4,502 hold
buffers on data pins, against 1,566 now.

Not checked
-----------

The DRC deck ran on its draw of 145 of the 722 windows. The macros are black boxes in DRC and LVS.
The power, the drop and every figure that touches the macros' timing are estimates, because their
models are abstract with a typical-only view. The port groups' slack at the boundary is in
Arles-L2T integration notes, Port budgets. The release run of 4885ee3 repeated this sign-off from
a clean checkout, under the release bars (run record "Release 1.0").
