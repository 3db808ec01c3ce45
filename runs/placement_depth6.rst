Placement at depth 6
====================

This run preceded the rule on unknown values in synthesis, and depth 5 replaced it, as the record
"Write-queue depth and outline" explains. The depth-6 netlist was taken through the floorplan,
global placement with scan stitching and port buffers, and repair with detailed placement, at the
slow corner with the functional-mode constraints (840 ps, 25 ps setup uncertainty, 5% derates on
cells and nets and 10% on the memories). Clocks are ideal until the clock tree is built, and wires
are estimated from the placement, with clock wires on M5.

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - detailed placement
   * - WNS (ps)
     - -58.5
     - +42.7
   * - TNS (ps)
     - -171.8
     - 0
   * - worst hold, ideal clocks (ps)
     - +8.6
     - +10.5
   * - functional cells
     - 45,692
     - 45,591
   * - cell area (um2)
     - 6,744
     - 6,766
   * - utilization, cells and macros over the core
     - 0.508
     - 0.508
   * - SLVT share of the cells
     - 6.2%
     - 9.2%

Repair found 6 ends that missed, removed 1,073 buffers and inserted 743, and resized 22,459
cells, 16,149 of them to another threshold voltage.

Worst paths
-----------

All six ends that missed after global placement run from the mirror banks to the lookup
crossbar or back, across the die. The queue match is the longest: the compare of every queue
entry's row and remainder with the stage-5 key, and the youngest-match select, in
``l2t_mirror_bank`` (the ``always_comb`` block of the queue match), feed ``stage6_match_hit`` in
``l2t_lookup`` through the bank select. The timer put 450 ps in logic and 197 ps in wire on it,
with the route 3.2 times the straight distance (188 um against 59 um).

.. list-table:: After global placement
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - RTL
   * - -58.5
     - ``gen_bank[1].u_bank.gen_entry[0].entry[33]``
     - ``u_lookup.stage6_match_hit``
     - queue match, bank to crossbar
   * - -30.4
     - ``gen_bank[1].u_bank.gen_entry[0].entry[33]``
     - ``u_lookup.stage6_match``
     - queue match, bank to crossbar
   * - -24.8
     - ``gen_bank[2].u_bank.buffer_data[97]``
     - ``u_lookup.stage6_bucket_low[97]``
     - same-row write-through into the 8:1 bucket select
   * - -17.5
     - ``u_lookup.stage3_row[1]``
     - ``gen_bank[5].u_bank.address[1]``
     - key transport to the bank address register
   * - -6.4
     - ``stream_in2_valid`` (port)
     - ``u_merge.ev_stream_stall``
     - stall event of the update merge
   * - -4.8
     - ``gen_bank[3].u_bank.gen_entry[0].entry[30]``
     - ``gen_bank[3].u_bank.u_high.u_macro`` (``ce_in``)
     - queue head to the memory enable

.. list-table:: After detailed placement (all met)
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - RTL
   * - +42.6
     - ``stream_in0_data[1]`` (port, 460 ps budget)
     - ``u_merge.gen_stream[0].count[1]``
     - receive buffer count of the update merge
   * - +45.1
     - ``gen_bank[6].u_bank.stage5_remainder[31]``
     - ``u_lookup.stage6_match_port[3]``
     - queue match, bank to crossbar
   * - +49.6
     - ``u_learn.u_pair1_high.u_macro``
     - ``u_learn.gen_message[1].message[76]``
     - learn engine, read data to the stream word
   * - +53.8
     - ``u_merge.gen_stream[2].slot0[7]``
     - ``u_merge.gen_credit[6].credit[1]``
     - update merge, head to bank credit
   * - +54.8
     - ``gen_bank[6].u_bank.u_low.u_macro``
     - ``gen_bank[6].u_bank.u_low.u_macro``
     - read-modify-write, read data to ``wd_in``

Read paths by bank pair
-----------------------

The worst setup slack from each pair's read data, anywhere and into the lookup crossbar, and the
worst hold into its inputs, from the macro path report after detailed placement. The tightest
read path of every bank is the same-cycle merge from read data to its own ``wd_in`` or ``ce_in``,
not the crossbar, which keeps 169 ps or more. Hold is with ideal clocks, before the early macro
clock branch is built.

.. list-table::
   :header-rows: 1

   * - pair
     - worst read (ps)
     - read to crossbar (ps)
     - hold into the macros (ps)
   * - bank 0
     - +63.4
     - +168.6
     - +56.9
   * - bank 1
     - +69.0
     - +220.1
     - +65.7
   * - bank 2
     - +68.5
     - +210.1
     - +59.6
   * - bank 3
     - +55.6
     - +218.9
     - +73.2
   * - bank 4
     - +58.0
     - +339.0
     - +52.2
   * - bank 5
     - +61.5
     - +314.4
     - +55.4
   * - bank 6
     - +54.8
     - +335.3
     - +59.5
   * - bank 7
     - +56.2
     - +319.7
     - +55.5
   * - learn age 0
     - +58.5
     - none
     - +139.6
   * - learn age 1
     - +61.9
     - none
     - +140.7
   * - learn pair 0
     - +53.6
     - none
     - +105.0
   * - learn pair 1
     - +49.6
     - none
     - +119.5

At depth 4 the queue match missed by 30.7 ps after global placement, so the two extra entries cost
about 28 ps there. Repair closes it at both depths. The queue match is the path to watch once the
clock tree and routing add skew and wire: its row compare could be taken at stage 4, where the bank
address register already holds the row, leaving only the remainder compare in stage 5.

Checks
------

On the placed layout the flow found every constraint query matched and every endpoint timed, the
22 macros legal, and every supply pin connected with both grids joined. The floorplan check passed
(outline 378.54 x 189.27 um, keep-out clear, 714 pins on their edges with the north spans in order,
10 facing pairs, chains of 555 or 556 flops on ``core_clk`` and 83 on ``reg_clk``). The netlists
after global and after detailed placement were proved equal to the RTL with ``scan_en`` held at 0.
The early sign-off run on the DEF after global placement passed lock, placement (taps), constrained,
exceptions and sdc, in the functional and shift modes.

Not run
-------

Clock tree, routing, the fast corner and the shift mode are not part of this stage, so hold is
shown with ideal clocks only and no hold repair was made, overflow and DRC count are empty, and
hold buffers on the macro inputs are not counted yet.
