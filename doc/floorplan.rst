Arles-L2T floorplan
===================

Arles-L2T is placed flat as one level, ``arles_l2t``, in a 2:1 rectangle with the long side north.
Its 22 macros stand in two rows along the north and south edges, with the logic in the channels
between them and along the horizontal midline. This note gives the floorplan as built by the
layout flow (``flow/floorplan.tcl`` and the settings in ``flow/settings.tcl``) and the figures of the
final layout. Unless a figure names another run, it comes from the sign-off run that wrote the
record of Release 1.1 (run record "Release 1.1"). Figures that rest on the SRAM macros are
estimates, because their models are abstract, with a typical-only timing view.

Outline
-------

The outline follows from the macros, the standard cells and a starting utilization of 52%, cells
and macros over the core, and was fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - area (um2)
   * - 20 macros of 256x128 (16 mirror, 4 learn engine), 16.72 x 84 um each
     - 28,090
   * - 2 macros of 256x32 (age), 8.36 x 42 um each
     - 702
   * - standard cells, planned at about 48,000
     - about 7,500
   * - core at 52%
     - about 70,000

The height is set by the macro rows: 84 um of north macros, a 2 um halo, a 15 um mid-channel, a 2 um
halo and 84 um of south macros, rounded up to 693 rows of 0.27 um (187.11 um). At 2:1 the core is
6,930 sites of 0.054 um wide (374.22 um), 70,020 um2. The die adds 2.16 um on the west and east and
1.08 um on the north and south, so it is 378.54 x 189.27 um (71,646 um2), also 2:1.

.. list-table::
   :header-rows: 1

   * - stage
     - functional cells
     - cell area (um2)
     - utilization
   * - synthesis (run record "RTL freeze")
     - 41,188
     - 6,256
     - 0.501
   * - detailed placement (Release 1.1, cell kinds of the layout)
     - 47,556
     - not counted
     - not counted
   * - routed, after the ECO, with 602 spare cells
     - 52,929
     - 7,407
     - 0.522

Regions and macros
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - region
     - x (um)
     - contents
   * - west strip
     - 0 to 20
     - lookup input and output registers, hash
   * - west quadrants
     - 20 to 125
     - banks 0 to 3: banks 0 and 1 north, banks 2 and 3 south
   * - spine
     - 125 to 175
     - update merge at the north end, crossbar north of the monitor keep-out, register port and
       clock entry at the south end
   * - east quadrants
     - 175 to 280
     - banks 4 to 7: banks 4 and 5 north, banks 6 and 7 south
   * - learn engine
     - 280 to 374
     - four 256x128 macros as two facing pairs (pair 0 north, pair 1 south), the two 256x32 age
       macros, its logic, the learn pins on the east edge and the ``stream_out`` pins above it

The two macros of a bank pair face each other across a channel of 19 um (at least 14 um), which
holds the bank's write queue, merge and port logic and leaves room for tap cells. Their pins are on
M4 along one long edge and need horizontal access, so no macro is turned by 90 degrees. The read
data is on the lower part of the pin edge, so the north pairs use R0 and MY and the south pairs
R180 and MX, which puts the read data of every macro next to the mid-channel, where the lookup
pipeline compares the buckets. The age macros stand east of the learn engine's pairs, one north and
one south, 15.4 um from them.

.. list-table::
   :header-rows: 1

   * - macros
     - x of the west and east macro (um)
     - y (um)
     - orientation, west and east
   * - banks 0 and 2
     - 22.16, 57.88
     - 104.16 (bank 0), 1.08 (bank 2)
     - MY and R0 north, R180 and MX south
   * - banks 1 and 3
     - 74.60, 110.32
     - as above
     - as above
   * - banks 4 and 6
     - 177.16, 212.88
     - as above
     - as above
   * - banks 5 and 7
     - 229.60, 265.32
     - as above
     - as above
   * - learn pairs 0 and 1
     - 282.16, 317.88
     - 104.16 (pair 0), 1.08 (pair 1)
     - as above
   * - age macros 0 and 1
     - 350.00
     - 104.16 (age 0), 43.08 (age 1)
     - R0 and MX

Each bank pair holds the low and the high half of its bucket's four entries, the low half in the
west macro. The farthest bank pair's read data travels at most about 200 um to the compare in the
mid-channel. The worst read-data slack at SS of each bank pair is given in the run record of the
sign-off run (worst 84.6 ps, bank 3, an estimate).

Monitor keep-out and corridor
-----------------------------

The chip's process and voltage monitor takes a 20 x 20 um square at x = 141.416 to 161.416 um and
y = 84.635 to 104.635 um, centered 0.4 of the die width from the west edge on the horizontal
midline. The square has no rows and carries a placement blockage and routing blockages on M1 to M5.
It lies in the spine, where the crossbar would naturally go, so the crossbar is placed north of
it. Read data from the south banks passes it on both sides below M6 and over it on M6 and M7.

The monitor's signals leave the square southwards in a corridor to the die edge, x = 149.416 to
153.416 um, with a placement blockage and a routing blockage on M5. The corridor lies between two
pairs of M5 straps and holds 83 free M5 tracks, and no pin stands within 1 um of it. The monitor's
supply comes from the block's M6 straps over the square, which the abstract gives as pin shapes.
Arles-L2T integration notes, Placement, lists the straps and the current that the monitor may
draw. The design and the review of the corridor are in the run record "Monitor corridor and
supply".

Pins
----

Input and output pins are on M4 on the west and east edges and on M5 on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 52

   * - edge
     - ports
     - pins
     - span (um)
   * - west
     - lookup key and valid, lookup result
     - 72
     - y = 40 to 150, beside the west strip
   * - east
     - learn request and ``learn_ready``
     - 71
     - y = 40 to 150, beside the learn engine (placed at 143.2 to 150.0)
   * - north
     - ``stream_in0`` to ``stream_in3``, ``stream_out``
     - 450
     - ``stream_in0`` x = 72 to 110, ``stream_in1`` 112 to 150, ``stream_in2`` 152 to 190,
       ``stream_in3`` 192 to 230, ``stream_out`` 300 to 358
   * - south
     - register port, clocks, resets, scan
     - 121
     - x = 100 to 205, less 148.4 to 154.4 around the corridor

Each north span is contiguous, with data bit 0 at its west end and valid and ready after bit 87,
at a 0.096 um pitch, and the chip routes stream ``k`` to the same span of every instance. The port
flip-flops are placed beside their pins. ``core_clk`` enters at x = 168.68 um and ``reg_clk`` at
x = 198.83 um on the south edge.

A respin keeps the pins of the released abstract: the floorplan places each pin where the committed
copy of the Release 1.2 abstract has it (``pin_reference`` in the layout settings), on its layer and
at its size, and stops on a port that either side lacks or on a pin that lands elsewhere. The pin
placer, which works from the netlist, had moved 336 of the 714 pins of the same netlist. The
hand-off step compares the abstract and the pin table with Release 1.2's (``make handoff-compare``).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width, spacing, pitch of a VDD and VSS pair (um)
   * - M1, M2
     - rails along the rows
     - 0.018
   * - M5
     - vertical straps over the core
     - 0.12, 0.072, 5.4
   * - M5
     - straps over the macros' M4 supply pins
     - 0.12, 0.072, 5.4
   * - M6
     - horizontal straps
     - 0.288, 0.096, 5.4
   * - M7
     - vertical straps
     - 0.544, 0.544, 10.8
   * - M8, M9
     - mesh that the bumps feed
     - 2.0, 1.0, 6.0

Signals use M1 to M7, and M8 and M9 carry power only. The block is fed from flip-chip bumps,
modelled as 16 um pads on a 50 um pitch for each rail, with the VSS rows half a pitch north of the
VDD rows, so that the rows alternate between the rails every 25 um and each rail has 32 pads in 8
columns and 4 rows centered on the block. Each pad feeds the M9 straps of its net that lie wholly
under it, at points spread along each strap, and those points are sign-off's power sources
(``scripts/bump_sources.py``).

Static drop must stay within 2% per rail, 14 mV of 0.7 V. The macro power is taken as 4 mW per
256x128 macro and 1.5 mW per 256x32 macro, 83 mW in all, on top of their own Liberty power, and the
drop that follows is an estimate. The chip's bumps will not be aligned to the block, so the drop was
also computed with the whole bump grid moved by half a pitch, 25 um, in x and, in another run, in y
(``make ir-shifted``, copies of the sign-off configuration with moved feed points). Moved in x,
only seven columns of pads fit on the die, and each rail keeps 28. Moved in y, the rows of the two
rails trade places. The worst drop lies at the north or south edge in every run, at leaf buffers of
the macros' clock tree.

.. list-table::
   :header-rows: 1

   * - bump grid
     - worst drop, VDD
     - worst drop, VSS
     - run
   * - as modelled
     - 6.40 mV, 0.91%
     - 6.63 mV, 0.95%
     - sign-off of the final layout
   * - moved by 25 um in x
     - 6.51 mV, 0.93% (28 pads)
     - 6.95 mV, 0.99% (28 pads)
     - ``make ir-shifted``
   * - moved by 25 um in y
     - 7.10 mV, 1.01%
     - 6.28 mV, 0.90%
     - ``make ir-shifted``

Clock
-----

``core_clk`` enters at the south end of the spine, at x = 168.68 um. Its port drives two trees.

The macros' tree is placed by the flow, not left to the tree builder. A BUFx16f beside the port
drives two BUFx24 on the spine at the mid-channel (x = 168 and 170 um, y = 94 um). The first feeds
a BUFx24 towards each row (y = 140 and 48 um), and each of those a hub midway along its row (x = 152
and 155 um, at the north and south edges), which drives a BUFx16f beside each pair of macro clock
pins: a bank pair's pins face each other across its channel, within 25 um of the buffer. The
second feeds a chain along the mid-channel (x = 245 um) to two hubs of the learn engine in the
channel between its pairs' halves (x = 308 um, y = 122 and 66 um), one for each row. Every macro
is thus five buffers from the port, so the rows arrive with the learn engine (within 8.3 ps at FF),
and no branch of a net runs much over 100 um. An early macro would only shorten the setup of its
inputs. The tree's nets carry no non-default rule: the router drew every wire of a wide rule at
the least width, so the rule only made the estimates faster than the routed nets.

The register tree is built by the tree builder with the macros off the clock net, with BUFx4 to
BUFx16f at most 90 um apart, 25 ps of skew and 60 ps of slew. The clock gates stand in the tree, so
each gated branch is balanced with the free ones. Between the port and its root stands a chain of
BUFx4f that holds the flops' mean at least 65 ps after the latest macro at FF, because the macros'
flat 50 ps of hold (55 ps derated) would otherwise need buffers on their 2,844 inputs; the clock
check fails a layout under 50 ps. The offset at SS is about twice that at FF, so the FF figure
binds. The chain is sized at the clock tree stage for the aim less 6 ps, which routing adds, in
steps of about 9 ps and, by swapping a buffer to its slower flavour, about 2 ps, and the routed ECO
stage adds what is still short on the extracted layout. On the global routes a clock buffer whose
net reaches a load over 58 ps at SS is sized up, a step at a time, until its net is within that
slew or the buffer is of the largest size. On the extracted layout the cells that drive the
flops' clock pins, leaf buffers and clock gates, are trimmed by flavour: the driver of the latest
flop takes the next faster flavour and that of the earliest the next slower one, a step kept only
where the spread shrinks and the functional mode's setup keeps 30 ps or what it had. ``reg_clk``
has a tree of its own for the 85 flops of the register bridge.

.. list-table:: Clock figures of the Release 1.3 layout (``make clock-figures``, functional mode;
   the shift mode reads the same)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - flops' insertion delay, mean (ps)
     - 361.8
     - 268.5
     - 215.5
   * - skew over the flops (ps)
     - 25.8
     - 20.6
     - 19.6
   * - macros ahead of the flops' mean (ps)
     - 141.0 to 155.8
     - 93.4 to 103.9
     - 67.0 to 75.3
   * - worst clock-pin slew at a flop (ps, limit 60 at TT)
     - 54.7
     - 36.7
     - 28.7
   * - worst slew on any clock net (ps, limit 60 at TT)
     - 60.3
     - 55.5
     - 54.3
   * - ``reg_clk`` insertion delay, mean (ps)
     - 115.8
     - 87.9
     - 72.1

Clock wires are on M5 to M7. Every port flip-flop is within 30 ps of the mean arrival, from which
the port budgets count. The scan chains, stitched by location before the tree exists, are ordered
leaf by leaf once the register tree is built. The run record "Release 1.3" traces the figures and
their Release 1.2 values.

Spare cells
-----------

Spare cells let a functional fix after tape-out be made in the metal layers alone. The layout holds
602 of them in 43 clusters, 516 gates and flops and 86 tie cells, against 52,929 functional
cells (1.0% for the gates and flops). They are added at the global placement stage by
``flow/spares.tcl``, after the timing-driven placement and ahead of legalization, so that the
logic makes way for them, and ``flow/settings.tcl`` gives their kinds and the cluster centres. A
spare is named ``spare_<region>_<n>_<kind>`` (``spare_bank3_2_xor2``), so that a tool or an
``[[allow]]`` entry can name all of them at once. The counts here come from the release run of
Release 1.1, and the comparisons of clock choices from the trial runs of the run record "Spare
cells".

Each cluster holds one cell of every kind and a tie-high and a tie-low cell, in two rows of about
3.2 um. The units are mostly register pipelines, comparators, muxes and counters, and a fix needs a
few gates of different kinds near its fault rather than many of one kind, so every cluster gets
the whole mix and each kind is one twelfth of the spare gates and flops.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 8 50

   * - kind
     - cell
     - inputs held
     - in the layout
     - use
   * - inv
     - INVx2_ASAP7_75t_L
     - low
     - 43
     - a signal's polarity, and the select of the mux below
   * - buf
     - BUFx4_ASAP7_75t_L
     - low
     - 43
     - drive for a long or loaded net, or delay on a hold path
   * - nand2, nor2
     - NAND2x1, NOR2x1
     - high, low
     - 43 each
     - general logic; with one input freed and the other held, an inverter
   * - and2, or2
     - AND2x2, OR2x2
     - high, low
     - 43 each
     - a qualifier added to a valid, enable or write term
   * - xor2
     - XOR2x2
     - low
     - 43
     - a bit of a comparator or a counter
   * - aoi21, oai21, aoi22
     - AOI21x1, OAI21x1, AOI22x1
     - low
     - 43 each
     - a term added to an existing condition, as synthesis builds them
   * - ao22
     - AO22x1
     - low
     - 43
     - a 2:1 mux with the inverter on its select, because the kit has no mux cell; synthesis builds
       the design's own muxes from AO22 and AO32 too
   * - dff
     - SDFHx1_ASAP7_75t_L
     - data and clock low
     - 43
     - a pipeline stage or a state bit, a scan flop like the design's own, whose scan input taps a
       chain
   * - tiehi, tielo
     - TIEHIx1, TIELOx1
     - none
     - 43 each
     - the held inputs, and a constant for a fix

The NAND and AND take their inputs from the tie-high cell, so that either gate serves as an
inverter or buffer of one input once that input is rewired, and every other input takes the tie-low
cell, apart from the scan enable and scan input of the flop (see below). Outputs are left open. Every spare is of the LVT flavour, the flavour of the design's flops
and its fastest one short of SLVT, so that a fix on a tight path does not lose time to its gates.

Clusters stand in every region that holds logic. A bank channel has two, at a quarter and three
quarters of the macro height on its centre line. The spine has two columns (x = 137 and 166 um) of
four, clear of the keep-out and the corridor, and one on each side of the keep-out on the midline.
The mid-channel has one between the channels of banks 0 and 1, one between those of banks 4 and
5, and one between bank 5's channel and the learn engine. The learn engine has four along its pair
channel, one in each age channel, one on the midline, and three east of the age macros beside the
learn pins, whose port and hold buffers lay up to 41 um from the others. The west strip has one
more at its south end.

.. list-table::
   :header-rows: 1

   * - region
     - clusters
     - cells of each kind
     - cells
   * - west strip
     - 4
     - 4
     - 56
   * - each bank channel (banks 0 to 7)
     - 2
     - 2
     - 28, 224 in all
   * - spine
     - 10
     - 10
     - 140
   * - mid-channel
     - 3
     - 3
     - 42
   * - learn engine
     - 10
     - 10
     - 140
   * - all
     - 43
     - 43
     - 602

Every logic cell must lie within 30 um of a cluster. On the Release 1.1 layout the farthest lies
26.4 um from one (``input554``), in the release run's spare check.

Every spare is placed fixed and put under dont_touch, with its tie nets, when it is inserted, so
that repair, legalization, the clock tree, routing and the routed ECO neither move, resize nor
remove it. Insertion writes ``spares.tsv`` beside the global placement stage's database, with
each spare's cell, place, orientation and input nets.

The spare flops have their data and clock pins tied low. An ECO that adds a register puts it on a
free spare flop and cuts the flop's data and clock pins from their tie, in metal alone.
The pin joins the leaf net of the register tree whose driver or nearest sink lies closest to the
flop, by the Manhattan distance between cell origins. Leaves are the nets that ``core_clk`` reaches
through buffers alone and that clock flops and clock gates only, so a branch behind a clock gate is
never taken. The whole leaf net is routed again, and the ECO's timing run covers the added pin. In
the rehearsal the nearest sink stood 5.5 um from the flop, the leaf's slew rose by 2 ps to 40.1 ps
at SS, and the new sink arrived 0.8 ps after the mean of the leaf's other sinks and inside the
tree's spread, so the skew stayed at 36.2 ps at SS (run record "Spare flip-flop rehearsal"). Spare
flops on the clock from the start would spare the ECO that connection, but the tree must then
reach them, and several stand where no other flop does. With
the spare flops on ``core_clk``, the tree had 124 buffers more than without spares and two levels
more. The flops' insertion delay at SS rose by 40 ps and the routed ECO kept
10.4 ps of setup. With the clock pins tied, the layout kept 36.7 ps (run record "Spare cells").
The flow's constraint check lets the tied clock pins of the spares stand unclocked, and sign-off's
``constrained`` and ``clocks`` checks pass on them.

The spare flops are scan flops, so that a register that an ECO adds is on a chain. A flop whose
clock pin is tied cannot shift, so a free spare flop is not a link of its chain but taps it. Its
scan enable joins the nearest net of the scan enable tree that drives fewer than 24 loads, and its
scan input joins the net that feeds the scan input of a chain flop, its tap. An ECO that uses the
spare moves the pin that followed the tap (the next flop's scan input, or the hold buffer in front
of it) onto the spare's output, and the chain then shifts through the spare. The spare keeps its
scan input on the tap, and no cell is added.

The spares are inserted after the chains are stitched, and each spare flop then taps one of the
core chains 0 to 14, at most three a chain (43 over 15), so that the chains stay balanced once
every spare is threaded in. The register chain has none, because its clock is ``reg_clk``. The
spares with the fewest chains near them choose first, each the chain whose nearest flop lies
closest, and pairs of spares then swap chains wherever that shortens the longer of their two taps.
After the clock tree stage has reordered a chain leaf by leaf, each of its spares taps the net in
front of its nearest flop in the new order. The chains hold 485 or 486 flops without their spares
and 487 to 489 with them, and the farthest tap flop lies 73 um from its spare
(``spare_learn_5_dff``, east of the age macros, where no chain runs nearer). These figures come
from the run record "Spare flip-flops on the scan chains". The Release 1.2 layout was built before
this change, and its spare flops are plain flops on no chain.

The floorplan check and the scan shift check take a spare flop with its clock pin tied as a tap of
its chain, not a link, and report the spares of each chain. The flow's constraint check lets the
scan input and enable of the spares stand without a clock, like their clock pins.

``make -f flow/flow.mk check-spares CHECK_STAGE=eco`` (``scripts/check_spares.py``, run by ``make
signoff``) holds the layout to the settings and to ``spares.tsv``: the count by region and kind,
each cluster inside its region, every spare fixed with its cell, place, orientation and input nets
as inserted, every input on its own cluster's tie, every output open, and the reach of 30 um. A
spare flop must have its scan enable on the enable tree without inversion and its scan input on a
chain, behind the output of a chain flop or a scan input port that leads on to a further link.
``check-spares-bad`` takes the cluster ``spare_mid_2`` out of a copy of the DEF, and
``check-spares-tap-bad`` cuts the scan input of ``spare_spine_5_dff``. Each must fail the check.

On a metal-only ECO layout the check runs as ``make -f flow/flow.mk check-spares-eco
ECO_BUILD=DIR`` and takes the spares used from ``eco_spares`` in the ECO's ``patch/edits.tcl``,
the list that the layout script applied. A listed spare must have left its ties, keep its cell,
place, orientation and fixed status, and have each pin on the net that the edits give it (a net
named by a pin or port is looked up in the released DEF in ``base/``), with its other inputs still
tied. The edits give a used spare flop's data pin among the changed ends, and the check counts it
with the spare's own pins. A used spare flop must have its clock on a leaf of ``core_clk``'s own
tree, reached from the port through buffers alone (neither behind a clock gate nor on ``reg_clk``),
its scan input still on its tap and its output leading into the chain. Every other
spare is held as in the plain check, so a spare that lost its ties without being
listed fails, and so does a listed one that is still tied. The counts are printed as used and free
by region and kind, and the reach is measured to the clusters that still hold a free gate or flop.
``check-spares-eco-bad``, ``check-spares-eco-unlisted-bad`` and ``check-spares-eco-tied-bad`` must
fail on the ECO layout without ``spare_mid_2``, on edits without their first spare and on edits that
also list a free spare. ``check-spares-eco-gated-bad`` and ``check-spares-eco-reg-clk-bad`` move a
used spare flop's clock pin to a leaf behind a clock gate and to a ``reg_clk`` leaf, and the layout
step's own clock guard stops on the same two copies (``metal-eco-clock-guard-bad``).

Metal-only ECO
--------------

A functional fix after tape-out is made on the released routed database, in the metal layers
alone, by ``make -f flow/flow.mk metal-eco``. The current build does not include the ECO's make file
(``flow/metal_eco.mk``), and the steps and checks of this section, the ``check-spares-eco`` targets
among them, run as Release 1.6 ran them, at commit 2aa4d27. The changed RTL is the ECO's patched copy (the RTL
files that the patches in ``eco/`` change, in ``build/metal_eco/copy``), and a trial may name a
folder instead with ``ECO_RTL_DIR=DIR``, each of whose files replaces the design file of the same
name (``ECO_RTL_FILES`` may list the files instead). ``ECO_BASE`` names
the flow build folder of the release (``build/flow`` by default), whose ``eco/`` folder holds the
routed database, netlist and DEF. The ECO writes into ``ECO_BUILD`` (``build/metal_eco`` by
default), which holds a folder for each step.

.. list-table::
   :header-rows: 1

   * - folder
     - step
     - contents
   * - ``base/``
     - copy of the release
     - the routed database, netlist and DEF that the ECO starts from
   * - ``synth/``
     - synthesis of the changed RTL, with the flow's script and settings
     - the new netlist, and the stages that the equivalence checker reads
   * - ``patch/``
     - ``scripts/eco_patch.py``
     - the changed ends, the patch as a module (``patch.v``), the patch mapped onto the spares'
       cells (``mapped.v``), and the edits for the layout script (``edits.tcl``)
   * - ``route/``
     - ``flow/metal_eco.tcl``
     - the rewired and routed database, DEF, netlist and parasitics, and the timing reports; the
       held routing session's DEF, log and new wiring in ``held/``
   * - ``final/``
     - GDS merge, as in the flow's final stage
     - DEF, netlist, SPEF and GDS of the ECO layout
   * - ``record.txt``
     - ``scripts/eco_record.py``
     - the spares used by kind, the nets rerouted, the nets whose wiring differs from the release,
       and each step's run time

The patch is found by simulation of the new netlist and the release's layout netlist on the same
8,192 random patterns. Both are cut at registers, ports and macro pins, which keep their names
through synthesis and layout, and ``scan_en`` and ``scan_mode`` are held at 0. A quarter of the
patterns give every bus a small value or its complement, so that compares with constants see both
outcomes. Every register's next state, every macro input and every output is compared. The ends of
the changed modules, and those that their registers reach through logic, are also compared over
every pattern of their support where it holds 24 inputs or fewer, because a change behind a wide
address compare shows in no random pattern. From each changed end, the new netlist's gates are
followed back until a net equals one of the layout, in either polarity. A match is proved over
every pattern of the two nets' common support where that holds 24 inputs or fewer, and is taken
on its signature alone only where the support is wider and the signature is not nearly constant.
The gates in between form the patch. Synthesis maps the patch onto the masters of the free spares
alone (``tools/README.rst``), and each mapped cell takes the nearest free spare of its master to the
drivers and loads that it connects. A spare is free while no net reads its outputs.

Before the cones are copied, each changed end is tried as a rewiring of its old data net. Its new
next state is sought as a function of that net and at most two nets of the layout whose drivers lie
within 25 um of the end, read from the random patterns. Nets that are nearly constant over the
patterns, clock nets and spare outputs are not candidates. Among the functions found, the one with
the fewest inputs and literals, then the nearest nets, is kept. It must hold again over 65,536
patterns, else the cones are copied. A rewiring needs fewer spares than a copied cone, because the
layout often has a net that equals the new logic wherever the end reads it. The equivalence check
remains the proof.

The layout script cuts each spare used from its tie nets, wires it into the patch and moves the
changed register's pin onto the patch's output. The old cone stays in place, dead where nothing
else reads it, because removing it would change the base layers. A net that lost a pin loses its
wires, which still reach that pin, and a net that only gained pins keeps them for the router to
extend. The detailed router moves other nets' wires out of the way of new ones even when they are
dont_touch, so the changed nets are routed in a second session read from the rewired DEF.
In that session every other net is special, with each shape of its wiring as a special wire, which
the router cannot move. The changed nets are given the layers M2 and M3 (``ECO_LAYERS``) and reach
their pins on M1. Their new wiring is copied back into the rewired database and read back to the
same paths and vias, and the router's own check then runs on the whole layout. That check also
covers the wider spacing of the clock nets' non-default rules, which the held session does not see.
The step fails if any cell changed master, place or status or if the check finds a violation, and
the record fails if the DEF wiring of any net other than the rerouted ones differs from the
release's. The record also lists the layers on which a routing statement was added or removed,
which are the masks to be remade. Extraction and the timing reports follow the routing stage's.

The equivalence check is the proof of the patch. The ECO layout is signed off with
``signoff/arles_l2t_eco.toml``, which takes every check of the base layout's configuration (both
include ``signoff/arles_l2t.common.toml``), holds the base layers, pins, pin order, outline and
every layer above M3 to the released DEF in ``base/`` (``[frozen]``), and takes ``files.synth`` from
``synth/`` (the ``reference`` entry of its ``[vars]``). Release 1.2 was such an ECO of Release
1.1. Release 1.3 is a new base layout, which ``make signoff`` builds and signs off with the base
configuration. A later ECO of it is made with ``make -f flow/flow.mk metal-eco ECO_RTL_DIR=DIR``
and signed off with ``make -f flow/flow.mk signoff-metal-eco``, which checks the ECO layout:

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
   * - ``check-floorplan``, ``check-spares-eco``
     - the floorplan as before; the spares that ``edits.tcl`` lists as used and no others
   * - ``metal-eco-masks``
     - the GDS against the release's, layer by layer: only M1, V1, M2, V2 and M3 may differ
   * - ``metal-eco-equiv``
     - the ECO netlist proved equal to the changed RTL by the project's equivalence script
   * - ``metal-eco-equiv-base``
     - sign-off's equivalence against the frozen RTL's netlist fails at the patched registers alone
   * - ``scan-shift``, ``four-state``
     - on the ECO's final netlist
   * - sign-off, read slack, clock check, clock figures
     - the whole configuration, then the ECO stage's tables

Each of the project's checks here has a bad case that fails (``metal-eco-masks-bad``,
``metal-eco-equiv-base-bad``, ``metal-eco-moved-wire-bad``, ``check-spares-eco-bad`` and its two
companions). The rehearsals on trial changes (``tests/metal_eco``) are in the run records
"Metal-only ECO rehearsal" and "Spare flip-flop rehearsal", Release 1.2 in "Release 1.2", and the
spare flip-flop trial on the Release 1.3 layout in "Release 1.3": no neighbour moved, but the
changed nets, routed anew from nothing, changed masks up to M6, which ``metal-eco-masks`` and the
frozen check fail (design review R40).

A metal-only ECO takes no new macro pin or clock gate. A new register must be a plain flop without
reset, clocked from a clock port, and it goes onto a spare flop as given under Spare cells, which
the edits thread into the chain that it taps. An end whose support is wider than 24 inputs and
whose random runs agree is taken as unchanged, and a rewiring rests on random patterns, until
equivalence proves them. Because other nets are held as special wiring, a patch whose nets cross
busy rows between clusters must find its way around them, and the step fails if the router leaves
a violation (run record "Held routing of the metal-only ECO").
