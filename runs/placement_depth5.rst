Placement at depth 5
====================

This is the layout that the flow now builds: the depth-5 netlist, synthesized with choices whose
select can be unknown after power-up built as gates, taken through the floorplan, global placement
with scan stitching and port buffers, and repair with detailed placement. Timing is at the slow
corner with the functional-mode constraints (840 ps, 25 ps setup uncertainty, 5% derates on cells
and nets and 10% on the memories). Clocks are ideal until the clock tree is built, and wires are
estimated from the placement, with clock wires on M5. Repair keeps 80 ps in hand, as the routing
trial found (see below).

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - detailed placement
   * - WNS (ps)
     - -88.1
     - +78.7
   * - TNS (ps)
     - -1513.9
     - 0
   * - worst hold, ideal clocks (ps)
     - +13.6
     - +13.6
   * - functional cells
     - 48,812
     - 48,571
   * - cell area (um2)
     - 6,942
     - 6,985
   * - utilization, cells and macros over the core
     - 0.510
     - 0.511
   * - SLVT share of the cells
     - 9.6%
     - 17.6%

Repair, aiming at 80 ps of slack, found 2,552 ends under that aim, removed 1,875 buffers and
inserted 1,195, and resized 27,502 cells, 18,222 of them to another threshold voltage. It left
some ends under the aim, and none under zero. The repair counts stand in the router's log excerpts
beside the tools.

Worst paths
-----------

After global placement 78 ends missed, and all of the worst run between the lookup pipeline in the
spine and the mirror banks. The worst is the same-row flag of the lookup, ``stage3_same_row`` in
``l2t_lookup``, which reaches every bank and there decides the bank's port arbitration
(``phase`` and ``access_read`` in the bank address register block of ``l2t_mirror_bank``) in the
same cycle. To bank 7 it runs 317 um for 228 um of distance, and the timer put 309 ps in wire on it.

.. list-table:: After global placement
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - RTL
   * - -88.1
     - ``u_lookup.stage3_same_row``
     - ``gen_bank[7].u_bank.phase[1]``
     - same-row flag into the bank's port arbitration
   * - -66.0
     - ``gen_bank[0].u_bank.stage5_row[5]``
     - ``u_lookup.stage6_match_port[2]``
     - queue match, bank to crossbar
   * - -58.0
     - ``gen_bank[1].u_bank.gen_entry[0].entry[36]``
     - ``u_lookup.stage6_match_hit``
     - queue match, bank to crossbar
   * - -57.7
     - ``gen_bank[7].u_bank.gen_entry[0].entry[36]``
     - ``gen_bank[7].u_bank.u_low.u_macro`` (``ce_in``)
     - queue head to the memory enable
   * - -22.0
     - ``u_lookup.stage6_remainder``
     - ``u_lookup.stage7_port``
     - bucket compare and hit select

.. list-table:: After detailed placement (all met)
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - RTL
   * - +78.7
     - ``u_merge.gen_stream[3].slot0[6]``
     - ``u_merge.gen_credit[1].credit[1]``
     - update merge, head to bank credit
   * - +87.6
     - ``gen_bank[0].u_bank.u_high.u_macro``
     - ``gen_bank[0].u_bank.u_low.u_macro``
     - read-modify-write, read data to ``wd_in``
   * - +89.9
     - ``u_learn.u_pair1_high.u_macro``
     - ``u_learn.message_count[1]``
     - learn engine, read data to the message count
   * - +93.0
     - ``u_merge.gen_stream[3].slot0[6]``
     - ``u_merge.gen_credit[4].credit[1]``
     - update merge, head to bank credit

Repair closes every path with 79 ps to spare, but the global-placement figures show where wire
will be lost again once the tree and the routes are in: the same-row flag and the queue match both
cross the die in one cycle with logic at the far end. The flag could be decoded into the bank's
arbitration before it leaves the spine, or registered per bank with the key at stage 3, and the
queue match could compare rows at stage 4, where the bank address register already holds the row.

Read paths by bank pair
-----------------------

The worst setup slack from each pair's read data, anywhere and into the lookup crossbar, and the
worst hold into its inputs, from the macro path report after detailed placement. The tightest
read path of every bank is the same-cycle merge from read data to its own ``wd_in`` or ``ce_in``,
not the crossbar. Hold is with ideal clocks, before the early macro clock branch is built.

.. list-table::
   :header-rows: 1

   * - pair
     - worst read (ps)
     - read to crossbar (ps)
     - hold into the macros (ps)
   * - bank 0
     - +87.6
     - +140.4
     - +64.5
   * - bank 1
     - +96.6
     - +224.8
     - +55.9
   * - bank 2
     - +98.4
     - +189.5
     - +54.4
   * - bank 3
     - +103.4
     - +210.5
     - +63.9
   * - bank 4
     - +103.3
     - +196.7
     - +64.5
   * - bank 5
     - +92.6
     - +129.1
     - +61.4
   * - bank 6
     - +100.8
     - +280.3
     - +55.9
   * - bank 7
     - +91.2
     - +220.8
     - +61.8
   * - learn age 0
     - +107.0
     - none
     - +145.8
   * - learn age 1
     - +104.3
     - none
     - +134.7
   * - learn pair 0
     - +99.8
     - none
     - +146.0
   * - learn pair 1
     - +89.9
     - none
     - +139.5

Checks
------

On this layout the flow found every constraint query matched and every endpoint timed, the 22
macros legal, and every supply pin connected with both grids joined. The floorplan check passed
(outline 378.54 x 189.27 um, keep-out clear, 714 pins on their edges with the north spans in order,
10 facing pairs, chains of 519 or 520 flops on ``core_clk`` and 83 on ``reg_clk``), and caught all
twelve of its mutations. The netlists after global and after detailed placement were proved equal to
the RTL with ``scan_en`` held at 0. The early sign-off run on the DEF after global placement passed
lock, placement (taps), constrained, exceptions and sdc, in the functional and shift modes.

Not run
-------

Clock tree, routing, the fast corner and the shift mode are not part of this stage, so hold is
shown with ideal clocks only and no hold repair was made, overflow and DRC count are empty, and
hold buffers on the macro inputs are not counted yet.
