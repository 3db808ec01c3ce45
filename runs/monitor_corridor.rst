Monitor corridor and supply
===========================

The keep-out for the chip's process and voltage monitor is a 20 by 20 um square at x = 141.416 to
161.416 um and y = 84.635 to 104.635 um, with no cells and no block routing below M6. Until this
change the block's own wiring surrounded it on M1 to M5 and its M6 to M9 straps covered it, so a
monitor placed there had no way to its pins and no stated supply.

Design
------

The nearest edges are north and south, 84.6 um away. North of the square the spine holds the
crossbar and the update merge, and south of it the register port and the clock entry, with far less
logic. The monitor's signals therefore leave southwards in a corridor from the square to the die
edge, x = 149.416 to 153.416 um, centered on the square. It is closed to the block on M5, the
vertical layer next below the square's M6, by an obstruction, and to cells by a placement
blockage. The 4 um lie between two pairs of the block's M5 straps (148.26 to 148.57 and 153.66 to
153.97 um), so the grid keeps every strap, and they hold 83 M5 tracks. No south pin is placed within
1 um of the corridor. Inside the square the chip may use M1 to M5.

The monitor takes VDD and VSS from the block's M6 straps over the square. The abstract gives each
strap that lies wholly inside the square as a pin shape of its net, cut at the square's west and
east edges: three VDD and four VSS straps, listed in Arles-L2T integration notes, Placement. The
notes allow the monitor 1 mA from each rail.

The floorplan check holds the corridor free of logic cells, pins and M5 shapes on the final layout,
and fails on each of three mutations (an M5 wire, a flop and a south pin moved into it). The views
check holds the corridor open in the abstract and requires the M6 supply shapes there, and fails on
a copy with an obstruction across the corridor and on a copy without the VDD shapes.

Review
------

A reader with only the requirements and the change worked cases through it (design review, R15 to
R17). A flop under the corridor would have no M5 for its clock to come down through, so the
placement blockage was added (R15). An M6 strap crossing the square's north edge would have become a
0.058 um sliver of pin, so only whole straps are given (R16). The monitor's current is not in the
block's drop analysis, so the notes limit it (R17, open). The reader recomputed and found sound the
place of the corridor, its track count, the straps beside it, the pin exclusion and the abstract's
opening.

Congestion and timing
---------------------

Global routing of the clock tree stage's database (``make -f flow/flow.mk congestion``):

.. list-table::
   :header-rows: 1

   * - figure
     - df845e3
     - final, with the corridor
   * - M5 resource and usage
     - 2,404,043, 11.15%
     - 2,391,548, 11.51%
   * - all layers, usage
     - 13.57%
     - 13.93%
   * - overflow after global routing
     - 0
     - 0
   * - share of the die above 100% of detailed routing's capacity
     - 4.1%
     - 4.4%
   * - tightest window
     - (191.5, 91.2) um, east of the spine
     - (185.8, 107.2) um, east of the spine
   * - routed wire, all layers and M5 (um)
     - 848,699 and 179,309
     - 857,920 and 183,454
   * - detailed routing violations
     - 0
     - 0

The corridor takes 12,495 M5 track units, 0.5% of the layer, in the square's shadow where no
vertical route passes north below M6 anyway. Neither tightest window is near it. The register port
beside the corridor keeps its slack (run record "Sign-off after the closure changes", port groups):
its inputs have +1,774.1 ps of setup at SS and +12.4 ps of hold at FF, against +1,739.7 and +15.1 ps
before.

.. image:: routed_layout.png
   :width: 600
   :alt: the routed layout with the keep-out and the corridor in red

Not checked
-----------

No drop analysis ran with the monitor's current. The M5 density inside the corridor and the square
is not judged by the deck's windows. Whether the monitor's signals are digital is not known. Analog
lines would need shields, which would halve the usable tracks to about 41.
