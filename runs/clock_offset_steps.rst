Macro clock offset in finer steps
=================================

The macros have their own clock tree from the clock port, and the register tree is delayed at its
root until the flops' mean arrives a set offset after the latest macro clock pin at FF (run record
"Macro clock branch from the clock root"). The aim is 65 ps, 15 ps over the macros' flat 50 ps of
hold, and the clock check holds 50 ps as the floor. At df845e3 the chain was seven BUFx4 of about
13 ps each at FF, the count was rounded up, and the routed layout clocked the macros 98 to 112 ps
ahead of the flops. The whole chain sits in every flop's insertion delay, so OCV took 5% of it on
each side of every port path.

Cause
-----

Two errors added up. Rounding up to a whole BUFx4 overshot the aim by 16 ps at the clock tree
stage (81.5 ps for 65). Routing then moved the offset by 17 ps more: the routed layout clocked the
latest macro 13 ps earlier and the flops 4 ps later at FF than the clock tree stage's estimate.

Fix
---

The chain is built from BUFx4f, about 9 ps a step at FF, while a whole buffer still fits in what
the offset lacks, and then its buffers are swapped one at a time to the RVT flavour, about 2 ps
more each, until the offset is met (``delay_register_tree`` in ``flow/clock.tcl``). The stage aims
17 ps under 65 ps, for what routing adds (``macro_clock_route_shift`` in the flow settings). On
the final layout the tree stage built six BUFx4f and swapped none, since six already met the
stage's 48 ps::

   macro clock: 0 delay buffers, 0 slow, flops' mean 160.5 ps, latest macro 173.7 ps at the fast corner
   macro clock: 1 delay buffers, 0 slow, flops' mean 169.1 ps, latest macro 163.9 ps at the fast corner
   macro clock: 6 delay buffers, 0 slow, flops' mean 216.2 ps, latest macro 163.9 ps at the fast corner

On the layout before the corridor's placement blockage the same stage built eight and swapped two.

Results
-------

Figures from ``make clock-figures`` on the routed ECO layouts, one session for each corner and
mode. Arrivals are midway between early and late. The functional and shift figures are the same in
both layouts, because the modes differ only in constants on data pins and clock-gate enables.

.. list-table::
   :header-rows: 1

   * - figure
     - df845e3
     - final
   * - flops' insertion delay, SS / TT / FF (ps)
     - 428.4 / 315.6 / 250.3
     - 370.4 / 272.4 / 216.6
   * - skew over the flops, SS / TT / FF (ps), against the tree's own 25 ps
     - 28.4 / 21.5 / 21.0
     - 33.0 / 25.4 / 21.0
   * - macro offset at SS (ps)
     - 194.1 to 201.0
     - 137.0 to 144.0
   * - macro offset at FF (ps), aim 65, floor 50
     - 98.4 to 112.4
     - 64.8 to 78.6
   * - clock-pin slew at the flops, SS / TT / FF (ps), limit 60 at TT
     - 59.0 / 41.3 / 33.5
     - 57.6 / 42.2 / 35.1
   * - clock-pin slew at the macros, SS (ps)
     - 36.9
     - 36.9
   * - worst slew in the clock network, SS (ps)
     - 166.4
     - 158.7
   * - ``reg_clk`` insertion at SS, skew (ps)
     - 148.5, 6.2
     - 132.2, 3.3

The insertion delay at SS fell by 58 ps, so 2.9 ps less is derated on each side of a port path at
SS and 1.7 ps less at FF. The offset at FF now lies from 0.2 ps under its aim to 14 ps over it. At
the clock tree stage it was 51.5 to 67.2 ps, so routing moved it by 13 ps, within the allowance.

The skew over the flops grew by 5 ps at SS. The tree builder balanced this placement to 26.7 ps at
the clock tree stage and routing added the rest. The earliest flops are the register block's behind
a shallow branch and the latest are the merge lanes behind their clock gates. It was not reworked.

The worst slew in the clock network is on the wire from the macro tree's root buffer beside the
clock port to its first buffers, about 190 um away. It reaches no clock pin, where the macros see
36.9 ps at SS. Two trials to shorten it were rejected:

.. list-table::
   :header-rows: 1

   * - trial (clock tree stage)
     - latest macro at FF (ps)
     - macro offset at FF (ps)
   * - macro tree of BUFx12, BUFx16f and BUFx24 in place of BUFx4 to BUFx12
     - 179.0, 3.7 faster
     - routed 62.3 to 74.4, no buffer fewer in the chain
   * - ``repair_clock_nets`` after the macro tree (two buffers on the root wire)
     - 158.9
     - 50.6 to 92.7, the macro tree no longer balanced

Not checked
-----------

The allowance of 17 ps was measured on the layout before the corridor and seen as 13 to 16 ps on
the layouts after it. A layout whose routing moves the offset by more than 17 ps below the clock tree stage's
figure would fall under 65 ps, and the clock check fails it at 50.
