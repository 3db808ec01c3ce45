Layout after the three path changes in the RTL
==============================================

The RTL changes that register the same-row flag per bank, compare the queue match at stage 4, and
replace the 8:1 bucket select by an OR of registered per-bank buckets were taken through the whole
flow from synthesis, at queue depth 5 and with every setting as in "Clock tree and routing at depth 5".

.. list-table::
   :header-rows: 1

   * - figure
     - before the changes
     - after the changes
   * - synthesized cells
     - 42,386
     - 39,088
   * - setup WNS after detailed placement (ps)
     - +78.7
     - +94.4
   * - setup WNS at global routing, before repair (ps)
     - -72.4
     - -83.4
   * - setup WNS, routed, ``func.sdc`` alone (ps)
     - +14.4
     - +43.1
   * - hold WNS, routed, fast corner (ps)
     - +9.6
     - +8.1
   * - hold buffers on macro inputs, tree and global routing
     - 128 + 122
     - 27 + 18
   * - macro clock offset, slow corner (ps)
     - 6.6 to 118.7
     - 37.2 to 146.5
   * - flop spread, slow corner (ps)
     - 58.2
     - 52.6
   * - functional cells, routed
     - 56,880
     - 51,651
   * - cell area, routed (um2)
     - 7,765
     - 7,238
   * - detailed routing violations
     - 0
     - 0

The routed layout gains 29 ps of setup slack and 5,200 cells. Every macro clock now arrives early,
so the hold buffers on macro inputs fall from 250 to 45. Global routing still loses about 130 ps
against the placement estimate before repair, so the repair on global routes remains necessary.
The whole sign-off run was made on the layout before the changes; this one was not signed off.
