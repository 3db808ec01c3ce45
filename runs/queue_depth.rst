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

Unknown values after power-up
-----------------------------

Synthesis warned that in runs from power-up the cells give x at ``lookup_result_hit`` and two more
outputs where the RTL has a value, because both arms of a choice agree while its select is unknown.
The first select named is ``buffer_half`` of the mirror bank's write buffer (``l2t_mirror_bank``,
the write buffer block), which has no reset, with 81 more registers behind it.

Synthesis now builds such choices as gates where its own runs need them. With that rule its first build
showed x at ``learn_ready`` and 22 more points (19 at depth 5), and rebuilt those choices, so the
netlist knows after reset what the RTL knows. The rule costs about 10% more cells at each depth.
A reset on the registers that choose, in the RTL, would save those cells.

Depth
-----

The same RTL was synthesized at every legal depth with this rule, and depths 5 and 6 were taken
through detailed placement. Placement adds port buffers and repair buffers, about 14% of the
synthesized count.

.. list-table:: Functional cells by depth
   :header-rows: 1

   * - depth
     - synthesis
     - after detailed placement
   * - 3
     - 34,933
     - not placed (about 39,800 at 14%)
   * - 4
     - 38,912
     - not placed (about 44,400 at 14%)
   * - 5
     - 42,364
     - 48,115
   * - 6
     - 44,720
     - 51,323

Depth 3 comes out larger for its size than the others because its queue pointers do not wrap at
a power of two. Depth 5 is nearest the planned 48,000 functional cells, so the flow synthesizes
with ``WRITE_QUEUE_DEPTH = 5``. Before the rule on unknown values, depth 6 had been the choice
(45,591 placed cells against 40,454 at depth 4). Taps and end caps (11,983 cells, 349 um2) are
counted apart, and no fill or decap is inserted before routing.

Outline
-------

At depth 5 the placed cells take 6,937 um2 and the macros 28,792 um2. At 52% this would ask for a
core of 68,700 um2, or 370.7 x 185.3 um at 2:1. The macro stack fixes the core height instead:
84 um of north macros, the 15 um mid-channel with its two 2 um halos and 84 um of south macros
need 187 um, which rounds up to 693 rows (187.11 um). The core is therefore kept at 6,930 sites by
693 rows (374.22 x 187.11 um, 70,020 um2), and the die at 378.54 x 189.27 um with margins of 2.16 um
on the west and east edges and 1.08 um on the north and south edges. Cells and macros fill 51.0% of
the core after detailed placement, against 52% in the plan.

Open
----

The top's default ``WRITE_QUEUE_DEPTH`` in the RTL is still 4. The flow passes 5 to synthesis and
to the equivalence reference, but a check that reads the RTL with its defaults will compare a
depth-4 design with a depth-5 netlist until the default follows.
