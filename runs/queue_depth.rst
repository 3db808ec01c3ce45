Write-queue depth and outline
=============================

The first synthesis of the landed RTL ran at the default ``WRITE_QUEUE_DEPTH`` of 4, at the slow
corner with LVT, RVT and SLVT, flops kept as written and every flop scan-ready. It gave 35,484
functional cells and 5,079 um2 of cells (Liberty area), with the clock met by 3 ps on the
synthesis estimate.

.. list-table:: First synthesis, depth 4
   :header-rows: 1

   * - kind
     - cells
   * - logic
     - 21,471
   * - flops (4 of them the asynchronous reset-synchronizer flops)
     - 7,322
   * - buffers and inverters
     - 6,601
   * - clock gates
     - 88
   * - tie cells
     - 2
   * - total functional
     - 35,484

The same RTL was then synthesized at the other legal depths, and depths 4 and 6 were taken
through detailed placement. Placement adds port buffers and repair buffers, about 14% of the
synthesized count.

.. list-table:: Functional cells by depth
   :header-rows: 1

   * - depth
     - synthesis
     - after detailed placement
   * - 3
     - 33,234
     - not placed (about 37,900 at 14%)
   * - 4
     - 35,484
     - 40,454
   * - 5
     - 38,009
     - not placed (about 43,300 at 14%)
   * - 6
     - 40,589
     - 45,591

Depth 3 comes out larger than depth 4 because its queue pointers do not wrap at a power of two.
Depth 6 is nearest the planned 48,000 functional cells, so the flow synthesizes with
``WRITE_QUEUE_DEPTH = 6``. Taps and end caps (11,983 cells, 349 um2) are counted apart, and no
fill or decap is inserted before routing.

Outline
-------

At depth 6 the placed cells take 6,766 um2 and the macros 28,792 um2. At 52% this would ask for a
core of 68,400 um2, or 369.8 x 184.9 um at 2:1. The macro stack fixes the core height instead:
84 um of north macros, the 15 um mid-channel with its two 2 um halos and 84 um of south macros
need 187 um, which rounds up to 693 rows (187.11 um). The core is therefore kept at 6,930 sites by
693 rows (374.22 x 187.11 um, 70,020 um2), and the die at 378.54 x 189.27 um with margins of 2.16 um
on the west and east edges and 1.08 um on the north and south edges. Cells and macros fill 50.8% of
the core after detailed placement, against 52% in the plan.

Open
----

The top's default ``WRITE_QUEUE_DEPTH`` in the RTL is still 4. The flow passes 6 to synthesis and
to the equivalence reference, but a check that reads the RTL with its defaults will compare a depth-4
design with a depth-6 netlist until the default follows.
