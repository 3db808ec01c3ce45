Macro clock branch from the clock root
======================================

The plan clocks the 22 macros at least 50 ps ahead of the flops' mean at FF, so that their flat
50 ps hold is met without buffers. The leaf branch hung a BUFx8 beside each macro clock pin on a
register tree net chosen by arrival. Those buffers loaded the upper tree, which then arrived later,
and on the depth-4 layout 21 of 22 macros missed the bound at FF. This run replaces it with a
branch that splits the clock at its root. The netlist and the detailed placement are those of
"Power grid and layout at depth 4", and every stage from the clock tree on was run again.

Structure
---------

The register tree is built first, with the macro clock pins off the net, exactly as before. A
BUFx12 beside the ``core_clk`` port then drives a net that holds only the 22 macro clock pins, and
the tree builder is run on that net alone. It built 31 buffers, three levels by its count, with 7.9 ps of
skew, and reported the net as its own clock net of 22 sinks. The register tree kept its 400 buffers and
its 245.6 to 263.8 ps, so the two trees were not balanced together.

A short macro tree was the first intent, but the macros sit at the north and south die edges and on
the east, up to about 340 um from the clock port, and no tree reaches them much sooner than the register
tree reaches its flops. Three forms were tried at the clock tree stage:

.. list-table::
   :header-rows: 1

   * - macro branch
     - latest macro, SS (ps)
     - flops' mean, SS (ps)
     - macro offset at FF (ps)
   * - the port's net driving the macro pins, so that the tree builder takes them in with the flops
     - 282
     - 271
     - -11.7 to -1.0
   * - own tree on the macro net
     - 297
     - 251
     - -33.1 to -21.2
   * - one buffer per pin group, driven straight from the root buffer
     - 409
     - 253
     - -167.2 to 35.6

The offset is therefore made at the register side. Buffers (BUFx4) are placed between the clock
port and the register tree's root until the flops' mean at FF lies 65 ps after the latest macro
clock pin. The register tree is not rebuilt, and the macro tree does not load it, so the measure
settles. The first pass added seven buffers and the second confirmed them:

::

   macro clock: 0 delay buffers, flops' mean 147.1 ps, latest macro 175.2 ps at the fast corner
   macro clock: 7 delay buffers, flops' mean 245.9 ps, latest macro 164.5 ps at the fast corner

The branch is chosen by ``macro_clock_branch`` in the flow settings (``root``, now the default, or
``leaf``).

Results
-------

The figures below come from the clock tree stage after repair and from the routed layout with
extracted parasitics. Arrivals are midway between early and late, and the offset is the flops' mean
less the macro clock pin's arrival.

.. list-table::
   :header-rows: 1

   * - figure
     - leaf branch, clock tree
     - root branch, clock tree
     - leaf branch, routed
     - root branch, routed
   * - flops' mean, SS / FF (ps)
     - 296.6 / 172.3
     - 421.3 / 246.1
     - 294.1 / 170.8
     - 428.4 / 250.3
   * - flop spread, SS / FF (ps)
     - 78.8 / 66.7
     - 21.6 / 17.8
     - 73.6 / 60.4
     - 28.4 / 21.0
   * - macro offset, SS (ps)
     - -6.3 to 107.0
     - 169.9 to 177.8
     - 9.3 to 107.2
     - 194.1 to 201.0
   * - macro offset, FF (ps)
     - -25.4 to 55.1
     - 81.5 to 98.0
     - -12.9 to 55.0
     - 98.4 to 112.4
   * - hold buffers on macro inputs
     - 97
     - 0
     - 130 more
     - 0 more
   * - hold buffers in total
     - 4,471
     - 4,033
     - 3,207 more
     - 3,836 more
   * - setup slack, SS (ps)
     - +6.8
     - +5.0
     - +26.6
     - +23.0
   * - hold slack, SS (ps)
     - +19.0
     - -
     - +23.1
     - +18.0
   * - setup slack, FF (ps)
     - +157.1
     - -
     - +172.0
     - +163.7
   * - hold slack, FF (ps)
     - +10.0
     - +9.7
     - +10.0
     - +2.2
   * - functional cells
     - 52,252
     - 52,659
     - 55,700
     - 57,374
   * - cell area (um2)
     - 7,208
     - 7,273
     - 7,554
     - 7,692

The routed SS hold and FF setup figures of the root branch come from the routing stage's own report
under the repair constraints. Its hold slack at FF is 7.8 ps there and 2.2 ps under ``func.sdc``.
The worst hold paths run from ``lookup_key`` into ``u_lookup.stage1_key``, whose port delays sit at
the flops' mean arrival. With 250 ps of insertion delay at FF and the 5 % derates, the capturing
flop's clock arrives at 270.0 ps against the port's 232.4 ps in the worst of them. Detailed routing ended with no
violations and global routing reported no congestion.

The macros now all clock earlier than the flops by more than the plan asks, and no hold buffer
lands on a macro input. The flop spread falls to a third, because no macro buffer loads the
register tree. The cost is 130 ps more insertion delay on the flops, a hold margin at FF that falls
from 10 to 2 ps, and about 1,700 more functional cells in the routed layout.

Read data slack
---------------

The worst setup slack at SS from each bank pair's read data, on the routed layout:

.. list-table::
   :header-rows: 1

   * - pair
     - worst read slack, leaf (ps)
     - worst read slack, root (ps)
     - to stage 6, leaf (ps)
     - to stage 6, root (ps)
   * - ``gen_bank[0]``
     - 86.0
     - 42.9
     - 172.8
     - 289.3
   * - ``gen_bank[1]``
     - 62.6
     - 45.5
     - 186.5
     - 353.7
   * - ``gen_bank[2]``
     - 76.0
     - 69.6
     - 108.5
     - 190.5
   * - ``gen_bank[3]``
     - 44.4
     - 60.4
     - 116.6
     - 120.4
   * - ``gen_bank[4]``
     - 78.5
     - 81.5
     - 221.8
     - 318.5
   * - ``gen_bank[5]``
     - 44.1
     - 61.9
     - 111.7
     - 258.0
   * - ``gen_bank[6]``
     - 86.6
     - 63.4
     - 199.4
     - 279.2
   * - ``gen_bank[7]``
     - 60.8
     - 51.0
     - 126.2
     - 202.1
   * - ``u_learn.pair0``
     - 92.4
     - 76.6
     - -
     - -
   * - ``u_learn.pair1``
     - 82.3
     - 61.9
     - -
     - -

Read data launched early gains the offset on its way to the flops, and the same-cycle merge into
``wd_in`` no longer limits any pair, because every macro now sits on one tree with 7.9 ps of skew.
The worst endpoint of every bank pair is now a ``buffer_data`` flop, and the tightest pair is bank 0
with 42.9 ps.

Checks
------

The project's clock check passed on the routed table::

   slow: flops' mean 428.4 ps, macro offsets 194.1 to 201.0 ps
   fast: flops' mean 250.3 ps, macro offsets 98.4 to 112.4 ps
   clock check: passed

The sign-off command's slack, clocks and electrical checks passed on the final views:

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - leaf branch
     - root branch
   * - setup slack, SS (ps)
     - 27.4
     - 24.0
   * - hold slack, FF (ps)
     - 9.3
     - 1.7
   * - clock latency, SS (ps)
     - 293.4
     - 426.0
   * - clock skew (ps)
     - 76.5
     - 26.4
   * - port skew (ps)
     - 38.2
     - 10.6
   * - clock slew (ps)
     - 40.5
     - 39.3

The leaf column is from the whole sign-off run on the depth-4 layout. The floorplan check passed on
the routed DEF, and the equivalence checker proved the routed netlist equal to the RTL (with
``scan_en`` at 0). The other sign-off checks, the drop analysis and power among them, and the scan
shift and four-state runs were not run on this layout.

Open
----

- The hold slack at FF is 2.2 ps under ``func.sdc`` and 1.7 ps at sign-off, against the 10 ps that
  repair aims for. The routing stage repairs hold before the final clock wires move the flops' mean.
- The offsets overshoot the 65 ps aim by up to 47 ps at FF. The delay buffers come in steps of
  about 14 ps, the macros arrived 11 ps sooner once the register tree left the port's net, and
  routing moved the macros about 12 ps earlier and the flops 4 ps later.
- A faster macro tree would need fewer delay buffers and less insertion delay at the flops.
