Macro clock trunk and the register tree's long nets
===================================================

In Release 1.0 the macro tree's root buffer beside the ``core_clk`` port drove one net to three
first-level buffers at (129, 21), (129, 180) and (311, 78) um, about 440 um of wire with 159 ps of
slew at SS (147 ps at TT). No clock pin saw more than 58 ps, but the net itself broke sign-off's
60 ps clock-pin limit at TT by 87 ps. The clock figures showed only the slowest pin of each class,
so the register tree's root net, which spread ten branches over 210 um of the mid-channel, was not
seen either.

Changes
-------

* The macro tree starts from a trunk: the root buffer beside the port, then two placed BUFx12 at
  (170, 46) and (180, 94) um, up the spine east of the monitor keep-out to the mid-channel at the
  macros' middle, on a rule of double width and spacing. The tree builder builds the macro tree
  below the last trunk buffer alone.
* The register tree is built with buffers at most 70 um apart (80 um left one net at 60.6 ps at
  TT on r14). The macro tree gets no such limit.
* The macro offset's routing allowance at FF fell from 17 to 2 ps, because routing moved the offset
  by 1.5 ps with the trunk (48.5 to 50.0 ps between the clock tree stage and the routed layout).
* The clock figures list the slowest load of every net of the clock network at every corner and
  mode (``clock_net_slews.txt``) and fail where the worst exceeds 60 ps at TT.
  ``clock-figures-bad`` swaps the register tree's root buffer for a BUFx2, which must fail.

Trials
------

All from one synthesis, routed through the ECO stage, with the figures of ``make clock-figures`` on
the ECO database (core_clk, functional mode). The trials before the spares and the reset budget
(h8b, r11) used the Release 1.0 constraints.

.. list-table::
   :header-rows: 1

   * - layout
     - worst clock net slew, SS / TT (ps)
     - insertion, SS / FF (ps)
     - skew, SS / TT / FF (ps)
     - macro offset at FF (ps)
   * - Release 1.0
     - 158.7 / 147.3 (macro root)
     - 370.4 / 216.6
     - 33.0 / 25.4 / 21.0
     - 64.8 to 78.6
   * - trunk only (h8b)
     - 123.1 / 107.3 (register root)
     - 423.7 / 247.7
     - 32.6 / 25.0 / 23.1
     - 57.1 to 71.9
   * - trunk, 60 um in both trees (r11)
     - 60.9 / 47.7
     - 499.2 / 285.7
     - 46.0 / 34.0 / 27.3
     - 46.2 to 59.6, under the floor
   * - trunk, 80 um in the register tree (r12)
     - 82.2 / 59.7
     - 433.9 / 241.7
     - 32.6 / 24.0 / 19.7
     - 50.0 to 65.8, at the floor
   * - as r12, allowance 2 ps (r13)
     - 85.1 / 61.3
     - 459.6 / 258.8
     - 38.9 / 29.3 / 24.6
     - 67.2 to 83.4
   * - as r13, with the spares (r14)
     - not run / 60.6
     - not run / 260.2
     - not run / 37.6 / not run
     - 68.6 to 83.2
   * - Release 1.1: as r14 at 70 um, reset budget 220 ps, 43 spare clusters (r16)
     - 77.8 / 56.3
     - 460.9 / 260.5
     - 36.2 / 24.8 / 20.0
     - 69.0 to 84.8

At the clock tree stage the 80 um limit gave 16.0 ps of skew at SS against 26.7 ps without it
(trials d80, d110 and d150 gave 16.0, 16.9 and 17.3 ps), and the macro tree at 60 um took nine
levels, which brought its latest pin 80 ps later at FF. Because the register tree is delayed
until the flops arrive 65 ps after the latest macro, every picosecond of the macro tree is added
to the flops' insertion, so the macro tree keeps no distance limit.

On the Release 1.1 layout every clock net stays within 60 ps at TT (worst 56.3 ps, on a net of the
macro tree below the trunk) and every clock pin of a flop within 41.5 ps. The worst net at SS has
77.8 ps, on the register tree's first level, where no limit applies. The macro offset at FF is 69.0
to 84.8 ps against the aim of 65 ps and the floor of 50 ps, and the clock check passes.

Not met
-------

The skew over the flops is 36.2 ps at SS on the Release 1.1 layout, against the tree's target of
25 ps (24.8 ps at TT, 20.0 ps at FF). At the clock tree stage the tree builder reached 16 to 23 ps
at SS on these layouts, and routing added the rest, as it added 6 ps in Release 1.0. The earliest
flops are the register block's (``u_registers.cmd_port``), behind a shallow branch, and the
latest the merge lanes behind their clock gates, as in Release 1.0. Where routing adds the skew was
not traced further.

The flops' insertion delay at SS grew from 370.4 to 460.9 ps. The trunk and the macro tree below it
bring the latest macro 39 ps later at FF, which the register tree's delay chain follows through the
macro offset, and the register tree's 70 um limit adds levels. The port budgets count from the
flops' mean arrival and lose nothing by it, but each port path takes 5% of the insertion as
on-chip variation on both sides.
