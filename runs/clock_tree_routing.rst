Clock tree and routing at depth 5
=================================

The depth-5 netlist was carried from detailed placement through the clock tree, repair at both
corners, global and detailed routing, fill and extraction, and merged into a GDS. The RTL was the
committed one with ``WRITE_QUEUE_DEPTH`` at 5, before the changes that shorten the three long paths.

Clock tree
----------

The register tree of ``core_clk`` was built with clock wires on M5 to M7 and a skew limit of 25 ps,
with the 22 macro clock pins taken off the net first. It holds 897 buffers on 7,789 flops, with
281 to 295 ps of insertion delay and 14 ps of skew at the slow corner by the tree builder's own count.
``reg_clk`` got 12 buffers and 66 ps.

Each macro clock pin then got a BUFx8 of its own beside the pin, fed from the tree net whose arrival
came nearest to the flops' mean less 90 ps. A first try hung the pins on tree nets directly. Their
25 fF each slowed the upper tree, and the flops spread over 140 ps. With a buffer per pin the flops
stayed within 37 to 58 ps, but the buffers still load the upper tree, which arrives later after each
choice. The choice is therefore made again in three passes that measure the tree afresh, and it
still does not settle. The macro clock pins of the routed layout arrive this much before the flops'
mean:

.. list-table::
   :header-rows: 1

   * - corner
     - flops' mean (ps)
     - flop spread (ps)
     - macro offset, least (ps)
     - macro offset, most (ps)
   * - slow
     - 290.9
     - 58.2
     - 6.6
     - 118.7
   * - fast
     - 168.3
     - 42.0
     - -7.2
     - 67.5

Every macro clock pin lies at the die's north or south edge. Banks 0 and 2 and the learn engine's
``age0`` and ``pair0`` macros were left on tree nets that arrive with the flops, because the last pass
found none earlier within the 150 um reach that its estimate favoured. Every other macro arrives 55 to 119 ps early at the slow corner.

Repair
------

Repair read ``func.sdc`` again after the tree, so that the port budgets count from the mean clock
arrival, and then a flow-only file that frees ``scan_en`` and ``scan_mode``, so that shift paths get
hold repair too. Hold was repaired to a 10 ps margin at the fast corner. Hold repair added 3,539
buffers after the tree and 3,412 after global routing, most of them on shift paths between adjacent
scan flops. Of these, 128 and 122 drive macro inputs, nearly all on the four macros whose clocks
are not early.

Routing
-------

Global routing had no overflow. Its first timing missed setup by 72.4 ps at the slow corner (TNS
-476 ps) and hold by 17.1 ps at the fast one, and repair on its wires closed both. Detailed routing
reached no violations at its eighth iteration (6,485 after the first), and the antenna check found
nothing, as ASAP7 has no antenna rules. Filler and decap cells of all three flavours were then placed.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ps)
     - hold WNS, fast (ps)
     - functional cells
     - cell area (um2)
   * - detailed placement
     - +78.7
     - +13.6 (ideal clocks)
     - 48,571
     - 6,985
   * - clock tree, repaired
     - +9.6
     - +10.0
     - 53,147
     - 7,458
   * - global route, before repair
     - -72.4
     - -17.1
     - 53,147
     - 7,458
   * - global route, repaired
     - +18.9
     - +9.9
     - 56,880
     - 7,765
   * - routed and extracted
     - +36.7
     - +9.6
     - 56,880
     - 7,765

The routed figures were taken with the flow-only file read, so shift paths count in them. With
``func.sdc`` alone the routed layout's worst setup slack was +14.4 ps. Wire length is 894 mm with
716,000 vias, and utilization is 0.522.

Open
----

The macro branch misses its 90 ps on four macros and overshoots on banks 4 and 7. The flop spread
of 58 ps at the slow corner is over the 30 ps that the port flops may differ from the mean. Hold
repair spends about 7,000 buffers, which a smaller hold margin or a tree that keeps neighbouring
scan flops on one leaf would reduce.
