Write-queue depth after the path changes
========================================

The three RTL changes that shortened the long paths (run record "RTL changes for three long
paths") added about 1,000 cells at every depth, which moved the depth that comes nearest 48,000
functional cells after placement. Both depths were taken through detailed placement with the same
flow settings (80 ps repair margin) on the RTL of commit 9b5635d (before this change).

.. list-table::
   :header-rows: 1

   * - depth
     - functional cells after detailed placement
     - distance from 48,000
   * - 4
     - 47,296 (6,719 um2)
     - 704 below
   * - 5
     - 49,639
     - 1,639 above

Depth 4 is nearer, so the top's default and the flow's setting return to 4, the planned value.
Physical cells (11,983 taps and end caps, 349 um2) are counted apart, and utilization after
detailed placement is 0.507 of the 70,020 um2 core.

The depth-4 figure comes from ``make -f flow/flow.mk dplace WRITE_QUEUE_DEPTH=4`` in a build
folder of its own (cells report of the detailed-placement stage). The depth-5 figure is from the
run of the path changes. Timing was not compared between the two here; the layout runs that follow
give it at depth 4.
