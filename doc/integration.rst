Arles-L2T integration notes
===========================

Arles-L2T is delivered as one hard macro that the chip places four times, once for each pipe. The
four instances use the same views. Software gives each instance its partition through the register
field ``PIPE_ID``. The ports and registers are specified in Arles-L2T interface, and the design
and its floorplan in Arles-L2T specification.

Placement
---------

The block is a rectangle of 378.54 by 189.27 um (a core of 374.22 by 187.11 um) with the long
side north. The ingress pipe abuts the
west edge, the chip's learn arbiter connects on the east edge, the learn streams arrive and leave
on the north edge, and the register port, clocks, resets and scan ports are on the south edge.

The block routes signals on M1 to M7 and its power mesh on M8 and M9, so the chip routes no signal
over it. The block is fed from flip-chip bumps above it, 16 um pads on a 50 um pitch for each rail,
with VDD and VSS offset by half a pitch. The rows of pads alternate between VDD and VSS every 25 um
from south to north, and each rail has 32 pads in 8 columns and 4 rows centered on the block. The
drop analysis assumed this map, with each pad feeding the M9 straps of its net that lie wholly
under it. The chip's bumps need not be aligned to the block: with the whole grid moved by half a
pitch in x the worst drop was 0.93% on VDD and 0.99% on VSS, and moved in y 1.01% and 0.90%,
against 0.91% and 0.95% as modelled and a limit of 2% (estimates, from the macros' assumed power,
Arles-L2T floorplan, Power grid). The chip's bump map must keep this pad size and pitch over the
block, and its offset from the block was seen not to matter within half a pitch.

The chip's process and voltage monitor goes in a 20 by 20 um keep-out centered at x = 151.42 um and
y = 94.64 um from the block's south-west corner. The block places no cells or macros there and
routes nothing below M6 over it. Its own signals cross the square on M6 and M7.

The monitor's signals leave the square southwards in a corridor that the block keeps for them, from
x = 149.416 to 153.416 um and from the square's south edge (y = 84.635 um) to the die edge. The block
has no cells, pins or M5 shapes in it, so the corridor holds 83 free M5 tracks (at x = 0.012 +
0.048 k um) from the square to the south edge, where the chip continues them. The chip may also use
M1 to M5 inside the square to reach the monitor's pins. The abstract leaves both open. Because the
die is 7886.25 M5 pitches wide, a mirrored (MY) instance keeps the corridor and the south pins on
the chip's M5 grid only with its origin at 0.012 um modulo 0.048 um in x, against 0 for an R0
instance.

The monitor takes its supply from the block's M6 straps that cross the square from west to east.
The abstract gives each strap that lies wholly inside the square as a pin shape of its net, cut
at the square's west and east edges:

.. list-table::
   :header-rows: 1

   * - net
     - M6 straps over the square, y (um)
   * - ``VDD``
     - 88.233 to 88.521, 93.633 to 93.921, 99.033 to 99.321
   * - ``VSS``
     - 87.849 to 88.137, 93.249 to 93.537, 98.649 to 98.937, 104.049 to 104.337

The monitor's M5 supply pins must cross at least one strap of each net and join it with V5 vias.
It may draw up to 1 mA from each rail. A tap midway between two M7 feeds of a strap sees about
3.6 ohm, so that current adds at most about 3.6 mV (0.6% of VDD at SS) to the block's own drop,
which the block's drop analysis does not include.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 30

   * - edge
     - ports
     - pins
     - position
   * - west
     - ``lookup_valid``, ``lookup_key``, ``lookup_result_valid``, ``lookup_result_hit``,
       ``lookup_result_port``
     - 72
     - along the west edge
   * - east
     - ``learn_valid``, ``learn_key``, ``learn_port``, ``learn_ready``
     - 71
     - along the east edge
   * - north
     - the learn stream spans below
     - 450
     - along the north edge
   * - south
     - register port, ``core_clk``, ``core_rst_n``, ``reg_clk``, ``reg_rst_n``, ``scan_en``,
       ``scan_mode``, ``scan_in``, ``scan_out``
     - 121
     - near the middle of the south edge

The north edge holds five spans of 90 pins, in this order from west to east. Each span is
contiguous, with data bit 0 at its west end and its valid and ready pins beside it.

.. list-table::
   :header-rows: 1

   * - span
     - ports
     - carries
   * - 1
     - ``stream_in0``
     - the learn stream of pipe 0
   * - 2
     - ``stream_in1``
     - the learn stream of pipe 1
   * - 3
     - ``stream_in2``
     - the learn stream of pipe 2
   * - 4
     - ``stream_in3``
     - the learn stream of pipe 3
   * - 5
     - ``stream_out``
     - this instance's learn stream, above the learn engine at the east end

The chip routes stream ``k`` to the same span of every instance, so the four instances see the
streams in the same pin order and the stream wiring runs straight along the row of instances.

Stream routing
--------------

Each stream port is a point-to-point valid/ready link. The chip's stream routing must:

- Replicate the ``stream_out`` of the instance whose ``PIPE_ID`` is ``k`` to ``stream_in<k>`` of
  all four instances, its own included.
- Deliver each word to each instance exactly once, in the order sent.
- Hold each word until all four instances have taken it.
- Discard every word that it holds when core reset is asserted, before any instance raises a
  stream ready after the reset. A word that it takes from ``stream_out`` at the first rising edge
  after the assertion, at which the instance clears its output (Arles-L2T interface, Resets), is
  discarded together with them.

A word held across a core reset would reach a mirror after its clear, while the owner has no such
entry and never ages it. The instances keep their stream readies low until their clears end, 256
cycles after the reset, which gives the routing that time to discard its words.

The four instances must be reset together and leave core reset in the same cycle, because their
timestamps count cycles from their own release and the update merge orders the four streams by
them. Each instance passes ``core_rst_n`` through a two-flop synchronizer of its own, so an
asynchronous release can reach two instances one cycle apart. The chip therefore drives the release
of all four ``core_rst_n`` inputs from one flip-flop clocked on the falling edge of ``core_clk``,
whose clock is balanced to the block's register clock as for every port. The release is then a
half-cycle path into the asynchronous clear of both synchronizer flip-flops (``DFFASRHQNx1``), and
the chip times it to each instance's ``core_rst_n`` pin against the recovery and removal arcs of the
block's timing models, within the budget given under Clocks and resets. The assertion may stay
asynchronous.

A release one cycle apart leaves the table and the stream protocol correct, but the visibility
bound is then not guaranteed (Arles-L2T specification, Timestamp).

The chip's learn arbiter sends each learn request to the instance that owns the key's partition,
bits 4:3 of the hashed key (Arles-L2T interface, Keys, hash and table). An instance drops and
counts requests for another partition.

Bring-up
--------

After the resets are released, software writes ``PIPE_ID`` in each instance, then sets ``LEARN_EN``
and, if aging is wanted, ``AGING_EN`` with its interval and limit. ``PIPE_ID`` must be written
before ``LEARN_EN``. It must be ``k`` in the instance whose ``stream_out`` the chip routes to
``stream_in<k>``, so the four instances have four different values. ``CLEAR_DONE`` shows when the
clear after core reset has ended. Lookups give results from the third rising edge at which
``core_rst_n`` is sampled high, and they are answered as misses until the clear ends.

Port budgets
------------

Each budget is the delay that the chip may spend outside the block, counted from the mean clock
arrival at the block's port registers. For an input it runs from that clock to the block's pin,
and for an output from the block's pin to the chip's capturing register. Every port register is
within 30 ps of the mean arrival, and the budgets assume a BUFx4 drive on inputs and 5 fF of load
on outputs.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget, in and out (ps)
   * - ``lookup_*``
     - ``core_clk``
     - 340
   * - ``learn_*``
     - ``core_clk``
     - 380
   * - ``stream_*``
     - ``core_clk``
     - 460
   * - ``reg_*``
     - ``reg_clk``
     - 1600

The stream budget is the largest because the streams cross the die. In scan shift every port has
40% of the 10 ns period. The release of ``core_rst_n`` has a budget of its own, given under Clocks
and resets.

Slack at the boundary
~~~~~~~~~~~~~~~~~~~~~

The constraints give the chip 10 ps of hold on every input: an input may change up to 10 ps before
the block's mean clock arrival (a minimum input delay of -10 ps), and sign-off checks every input
with that share. The table gives the block's worst slack on each port group beyond it, on the
Release 1.3 layout with the budgets above, in the functional mode, from the layout's own timer
(``make port-slack`` on the release run's layout, one session for each corner and mode). In scan
shift every group keeps at least 5,454 ps of setup at SS and the same hold as below. The chip may use each setup figure less
5 ps, and each hold figure less 8 ps on top of the 10 ps share on inputs: 5 ps stay with the block
as an allowance for what flat timing at the chip reads differently (the clock's arrival at the
block's pins and coupling to the chip's own wires), which is a margin and not a measured figure,
and 3 ps cover the difference between the layout's timer and sign-off's (run record "Input hold in
the layout's timer and in sign-off").

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
     - the chip may use, setup and hold (ps)
   * - ``lookup_*``
     - input
     - 217.2
     - 48.0
     - 9.7
     - 212.2 and 11.7
   * - ``lookup_*``
     - output
     - 206.4
     - 89.9
     - 43.4
     - 201.4 and 35.4
   * - ``learn_*``
     - input
     - 87.4
     - 44.9
     - 8.5
     - 82.4 and 10.5
   * - ``learn_*``
     - output
     - 226.1
     - 109.4
     - 51.1
     - 221.1 and 43.1
   * - ``stream_*``
     - input
     - 27.8
     - 45.5
     - 9.4
     - 22.8 and 11.4
   * - ``stream_*``
     - output
     - 137.8
     - 58.5
     - 27.6
     - 132.8 and 19.6
   * - ``reg_*``
     - input
     - 1,854.3
     - 42.8
     - 11.0
     - 1,849.3 and 13.0
   * - ``reg_*``
     - output
     - 2,017.1
     - 111.7
     - 53.5
     - 2,012.1 and 45.5
   * - ``scan_in``, ``scan_out``
     - input
     - 128.2
     - 33.8
     - 10.2
     - 123.2 and 12.2
   * - ``scan_in``, ``scan_out``
     - output
     - 171.6
     - 73.7
     - 36.0
     - 166.6 and 28.0

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - ``core_clk``
     - 840 ps (1.19 GHz) or 800 ps (1.25 GHz)
     - 10 ns
   * - ``reg_clk``
     - 4 ns (250 MHz)
     - 10 ns

The two clocks are asynchronous to each other, and every crossing between them is synchronized
inside the block. Both enter on the south edge. Setup uncertainty is 25 ps and hold uncertainty
8 ps.

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted asynchronously. Their minimum
lengths are 8 ``core_clk`` cycles and 4 ``reg_clk`` cycles, with both clocks running. Each passes
through a two-flop synchronizer inside the block, whose flip-flops it clears asynchronously. The
release of ``reg_rst_n`` may be asynchronous, and the block bounds it like a clock crossing. The
release of ``core_rst_n`` is timed to ``core_clk``, as Stream routing requires.

The release of ``core_rst_n`` is launched by the chip on the falling edge of ``core_clk`` and must
clear the recovery time of both synchronizer flip-flops before the next rising edge, and their
removal time after the rising edge before it. Its budget counts, as for the other ports, from the
block's mean clock arrival, here from the arrival of the falling edge. In the functional mode the
chip may spend at most 220 ps from that edge to the ``core_rst_n`` pin of each instance, and must
not release the reset before the edge (a minimum of 0 ps). In scan shift the budget is 40% of the 10
ns period, as for every port. The half cycle at SS is divided as below, from the recovery path of
sign-off's timer on the Release 1.1 layout (the sign-off run that wrote the record of Release 1.1):

.. list-table::
   :header-rows: 1

   * - part of the half cycle at SS, func
     - ps
   * - half period of ``core_clk``
     - 420.0
   * - falling edge at the reference register (late) less the rising edge at the synchronizer
       (early), derates included
     - -88.9
   * - setup uncertainty
     - -25.0
   * - recovery time of ``DFFASRHQNx1`` (negative, so it adds time)
     - +23.4
   * - the budget's port driver (BUFx4)
     - -5.5
   * - the block's internal delay, pin to clear pin (max)
     - -19.7
   * - left for the chip
     - 304.3
   * - budget
     - 220.0
   * - slack at sign-off
     - 84.2

The chip's share covers its flip-flop's clock-to-output and the distribution to the four pins. A
``DFFLQx4`` (LVT) takes 88 to 99 ps at SS from its falling clock, for 10 to 20 ps of clock slew and
5.8 to 11.5 fF of load (the kit's SS Liberty), or about 100 ps with the late derate, which leaves
about 120 ps for the distribution to four instances. On the Release 1.1 layout, timing-driven
placement put the synchronizer about 25 um from the ``core_rst_n`` pin on the south edge, behind
the pin's own buffer, so the block's internal delay is about 20 ps at SS. On the Release 1.0 layout
the synchronizer stood near the middle of the block, six buffers from the pin, and the internal
delay was 200.9 ps. The placement stage holds both synchronizer flip-flops in the reset
synchronizer region, 10 um wide and 5 um high, centered on the ``core_rst_n`` pin at the core's
south edge, so the reset crosses no long wire on any layout that the flow builds.

Removal has about 369 ps of slack at SS and 380 ps at FF in the layout's timer, because the release
comes half a period after the rising edge that the removal time is checked against.

The block's internal delay from the ``core_rst_n`` pin to the clear pin of each synchronizer
flip-flop is the same for both flip-flops within 0.1 ps. The delays below are from the layout's
own timer on the Release 1.1 layout (``make reset-slack``), with the on-chip variation derates and
without the port driver. The arcs are read from the timing models that ``make handoff`` wrote from
the same layout in the release run.

.. list-table::
   :header-rows: 1

   * - corner
     - internal delay, min (ps)
     - internal delay, max (ps)
     - recovery arc of the timing model (ps)
     - removal arc of the timing model (ps)
   * - SS
     - 18.6
     - 21.2
     - -428.1
     - 496.5
   * - TT
     - 13.9
     - 15.8
     - -310.1
     - 359.3
   * - FF
     - 11.3
     - 12.9
     - -241.6
     - 280.6

Each arc of the timing models relates ``core_rst_n`` to the rising edge of ``core_clk`` at the
block's clock pin, for the release (a rising ``core_rst_n``) alone. It contains the internal delay,
the recovery or removal time and the block's clock insertion delay, so the chip adds nothing to it.
The figures given are the tables' first entries (the fastest slews). The assertion has no arc.

Scan
----

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``, all on the south edge.
Chains 0 to 14 are on ``core_clk`` and chain 15 is on ``reg_clk``, so no chain crosses a clock. In
shift mode ``scan_en`` and ``scan_mode`` are both high, at 100 MHz, and in functional operation
both are low. The scan flip-flops have only an inverting output (QN), so data is inverted at each
flip-flop, and a chain as a whole inverts where the count of flip-flops and inverters on it is odd.
The pattern generator must take each chain's length and inversion into account. The figures below
are traced from the final netlist by ``make scan-shift``, which also shifts a pattern through every
chain in simulation.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops
     - ``scan_out`` inverted
   * - 1, 2, 3, 5, 6, 7, 9, 13, 14
     - ``core_clk``
     - 485 (2, 6), 486 (1, 3, 5, 7, 9, 13, 14)
     - no
   * - 0, 4, 8, 10, 11, 12
     - ``core_clk``
     - 485 (0, 4, 8, 10, 12), 486 (11)
     - yes
   * - 15
     - ``reg_clk``
     - 83
     - yes

The table is that of the Release 1.7 layout (``make scan-shift`` in its release run); the spare
flip-flops that tap each chain are not counted.

The chains are ordered leaf by leaf of the clock tree by the layout flow, so their order follows
the layout and changes with it. No chain ends on a synchronizer's first stage.

Every register of the block is on a chain, except the flip-flops of the two reset synchronizers.
Release 1.3 is a new layout: its chains, their order and inversions differ from Release 1.2's, so
test patterns must be made again from the Release 1.3 netlist. In the Release 1.2 layout the spare
flip-flops were plain flip-flops, off the chains.

In Release 1.3 the spares are scan flip-flops. A free spare has its clock pin
tied, so it shifts nothing and is not counted in a chain's length, but its scan input taps one of
chains 0 to 14, two or three spares a chain. When a metal-only ECO puts a new register on a spare,
the chain is threaded through it: that chain grows by one flip-flop and its inversion flips, so
test patterns must take the chain lengths and inversions from the ECO netlist's trace (``make
scan-shift``). With every spare threaded in, the core chains would hold 487 to 489 flip-flops
(run record "Spare flip-flops on the scan chains").

Hand-off views
--------------

``make handoff`` writes every view of the final block, from the routed ECO stage, into
``build/handoff``, and ``make handoff-check`` reads each back against the final database.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents, and how the check reads it back
   * - GDS
     - ``arles_l2t.gds``
     - the layout, the macros as their abstracts; one top cell with the die's outline and, for each
       cell, as many instances as the final DEF
   * - LEF
     - ``arles_l2t.lef``
     - the abstract: 378.54 by 189.27 um, 714 signal pins, VDD and VSS on M9 and on the M6 straps
       over the monitor square, and the block's routing as obstructions, open below M6 over the
       square and on M5 over the corridor; pins against the netlist's ports, edges and span order
   * - Liberty, functional
     - ``arles_l2t_slow.lib``, ``arles_l2t_typical.lib``, ``arles_l2t_fast.lib``
     - a timing model for each corner, in ps and fF; every port timed from its own clock, each
       faster corner faster than the slower, ``core_rst_n`` with a recovery and a removal arc
       from ``core_clk``, and the slow model's ``core_clk`` minimum period within the grade's
       period less 10 ps
   * - Liberty, scan shift
     - ``arles_l2t_shift_slow.lib``
     - the scan ports at SS, each timed from its chain's clock, ``core_rst_n`` as in the
       functional models, and the ``core_clk`` minimum period, where the model gives one, as in
       the slow model
   * - netlist
     - ``arles_l2t.v``
     - the final gate-level netlist with the scan chains; ports against the final layout
   * - SPEF
     - ``arles_l2t.spef``
     - the extracted parasitics, which serve every corner; every net present, and with the
       netlist and each SDC no path inside the block under 0 ps of setup or hold (below)
   * - SDC
     - ``arles_l2t_func_slow.sdc``, ``arles_l2t_func_fast.sdc``, ``arles_l2t_shift_slow.sdc``,
       ``arles_l2t_shift_fast.sdc``
     - the constraints of each mode as signed off, with the port delays written out as numbers;
       the final layout timed with each gives the signed-off slack at every end within 0.1 ps, and
       each has the input delays of ``core_rst_n`` from the falling edge
   * - pin table
     - ``arles_l2t_pins.txt``
     - name, direction, edge, order along the edge, layer and centre of each pin, written from the
       abstract by ``scripts/pin_table.py``; against the ports and the planned north order

The models and the parasitics are held to the speed grade's core period, ``HANDOFF_PERIOD`` (the
flow's ``CORE_PERIOD``, 800 ps at 1.25 GHz). Sign-off keeps 10 ps of the period as margin, so the
``core_clk`` minimum period of the slow model must be at most 790 ps at 1.25 GHz. The paths inside
the block are timed in a layout-tool session for each standalone SDC (func and shift, SS and FF),
which reads the shipped netlist, SPEF and SDC alone, with ``CORE_PERIOD`` set to the grade's period
(``scripts/internal_slack.tcl``). A path is inside the block when neither its startpoint nor its
endpoint is a port: register to register, register to macro, macro to register and macro to macro,
on either clock, with the clock crossings' bounds and the recovery and removal checks of the
internal resets. The worst such path of each endpoint is taken, also where a port path to the same
endpoint is worse. A loaded net without parasitics, a constraint that matches nothing, a session
that stops, or a line of its summary that the check cannot read fails the item.

``make handoff-check-bad`` applies a bad copy of each view, and the check must fail on each with
its own message. It also runs the period and internal-path items on Release 1.5's views
(``RELEASE_1_5_HANDOFF``, its hand-off folder), which must fail at 1.25 GHz: the slow model gives
802.9 ps against 790 ps, and the shipped parasitics time ``u_registers.mirror_error_event[3]`` to
``u_registers.gen_counter[6].count[23]`` at -2.9 ps.

``make handoff-compare-models`` compares the hand-off models with Release 1.6's, which are kept as a
table of their arcs in ``flow/release_1_6_models.tsv`` (written by ``make release-1-6-models-table``
from Release 1.6's hand-off folder, built at its commit). Each clock's minimum period and the first
table value of each port group's arcs are compared corner by corner, and every arc that moved by
more than 2 ps is listed, so that each move can be explained. The compare fails when the slow
model's ``core_clk`` minimum period is over the grade's period less 10 ps, or when the typical or
fast one is more than 1 ps over Release 1.6's, a bound meant for a metal-only ECO, which moves no
other path. ``make handoff-compare-models-bad`` must fail on Release 1.5's models and on the
hand-off's with the slow model delivered as the typical one.

The block's constraints count each port delay from the clock's mean arrival at the block's
registers, through a reference register whose arrival the sign-off command's SDC procedures find
on the layout. That arrival differs between the corners, so the SDCs that stand alone are written for
each mode at SS and at FF, the corners of setup and hold. Input delays are the budget plus the
reference register's late (for setup) or early (for hold) arrival, of the falling edge for
``core_rst_n``. Output delays also take off the
part of the clock path that the port's worst launching register shares with the reference register,
which the timer credits back, so they differ from port to port. An SDC written at one corner does
not time the other: the functional SDC of SS read at FF gives -179 ps of hold.

West and east pins are on M4 and north and south pins on M5. Each north span holds its 90 pins at
a 0.096 um pitch, from data bit 0 at its west end to valid and ready at its east end.

The functional timing models relate the arcs of the lookup, learn and stream ports to ``core_clk``,
and those of the register port to ``reg_clk``. ``scan_en`` and ``scan_mode`` are held low and have
no arcs, and ``reg_addr[1:0]`` is never read. The model writer gives the release of ``core_rst_n``
as setup and hold arcs, which the view flow renames to ``recovery_rising`` and ``removal_rising``.
``reg_rst_n`` keeps the setup arc from ``reg_clk`` that the models had before, which the chip need
not time because its release may be asynchronous. Each model contains the clock insertion delay of
its corner and the block's on-chip variation derates, so the chip must not derate the block's cells
again. The models are written without port drivers, and the chip gives the drivers of its own
netlist. The writer leaves out the block's exceptions with ``-through`` or ``-to``, among them the
bounds of the clock crossings, so the models can be tighter than the block's own timing. The shift
model holds ``scan_en`` and ``scan_mode`` high. Its minimum periods come from the functional paths
that stay enabled in shift and do not bound the 10 ns shift clock.

.. list-table::
   :header-rows: 1

   * - model
     - corner
     - ``core_clk`` minimum period (ps)
     - ``core_clk`` insertion delay at the flops (ps)
   * - slow
     - SS, 0.63 V, 100 C
     - 790.0
     - 370.4
   * - typical
     - TT, 0.70 V, 25 C
     - 648.3
     - 272.4
   * - fast
     - FF, 0.77 V, 0 C
     - 588.6
     - 216.6

The insertion delays are the flops' mean arrival, midway between early and late
(``make clock-figures``), for balancing the chip's clock to the block. The macros' clock pins
arrive 64.8 to 78.6 ps before that mean at FF (an estimate, from the macros' abstract views).
Every model is written in its own session, with only its own corner loaded. Written with the slow
corner loaded as well, the fast model takes the slow corner's minimum period and hides hold misses
at the chip, so the check rejects a fast model that is not faster than the typical one.

Hold inside the block keeps at least 6 ps at FF in both modes, on the block's own parasitics and
clock, as a margin for flat timing at the chip. The slack at the boundary is given under Port
budgets.

Release 1.2 ECO
---------------

Release 1.2 changes the function of the block by a metal-only ECO of the Release 1.1 layout: a
learn request for a group source address (key bit 40 set) is dropped and counted in
``LEARN_DROPS`` (Arles-L2T interface, Learn requests). Table commands, lookups, the ports and the
port budgets do not change.

Only the masks M1, V1, M2, V2 and M3 change. Every base layer, every other metal and via layer, the
pins and the outline are those of Release 1.1, which sign-off's frozen check and a layer-by-layer
comparison of the GDS hold.

.. list-table::
   :header-rows: 1

   * - item
     - Release 1.2
   * - register whose next state changes
     - ``u_learn.issue_drop``
   * - spares used
     - ``spare_learn_4_nor2`` (NOR2) and ``spare_learn_4_or2`` (OR2), 4.6 and 3.5 um from the
       pins that they join; 600 of 602 spares stay free
   * - nets rerouted
     - ``_20493_``, ``_42322_``, ``_43513_``, ``eco_n01``, ``eco_d0``, ``spare_learn_4_low``; no
       other net's wiring changed
   * - cells added, removed, resized, moved
     - none
   * - setup at SS, func and shift
     - 29.2 and 179.6 ps, as in Release 1.1
   * - hold at FF, both modes
     - 8.5 ps (Release 1.1: 8.7 ps), on ``learn_key[38]``; the inputs' 10 ps hold share is kept
   * - scan
     - the chains of Release 1.1, no register added

Every hand-off view was written again from the ECO layout. The abstract (LEF) and the pin table are
the same as those of the base layout, byte for byte, so the chip's floorplan and routing do not
change. The GDS, netlist, SPEF, the four standalone SDCs and the four timing models changed; the
timing models' minimum periods are those of Release 1.1 (core_clk 803.1, 662.4 and 590.2 ps at
slow, typical and fast).

Release 1.3 respin
------------------

Release 1.3 is a new base layout of the Release 1.2 RTL. The function, the ports, the port budgets
and the modes are those of Release 1.2. Every mask changes: all base layers, every metal and via
layer. The outline, the pins, their layers, sizes and order are those of Release 1.2: the abstract
(LEF) without its obstructions and the pin table equal Release 1.2's (``make handoff-compare``),
so the chip's floorplan and its routing to the block do not change. The abstract's obstructions
are drawn from the layout and change with it.

Every other view changed: the GDS, the netlist, the SPEF, the four standalone SDCs (their reference
pins follow the new clock tree) and the four timing models. The models' arcs move with the clock:
the flops' insertion delay fell by about 100 ps at SS (371.1 ps against 475.8 ps on the longest
clock-tree path), so clock-to-output arcs are about 75 to 130 ps shorter at SS and input hold arcs
about 70 to 140 ps smaller, while input setup arcs grow by about the same. The chip must time the
block again with the Release 1.3 models. Minimum periods (ps) from ``scripts/compare_views.py`` on
the hand-off models of the two releases:

.. list-table::
   :header-rows: 1

   * - clock
     - Release 1.2, slow, typical, fast
     - Release 1.3, slow, typical, fast
   * - ``core_clk``
     - 803.1, 662.4, 590.2
     - 807.6, 672.6, 626.0
   * - ``reg_clk``
     - 675.5, 449.9, 321.8
     - 757.0, 519.2, 384.5

The core reset's recovery arc at slow is -334.5 ps (Release 1.2: -428.1 ps) and its removal arc
396.1 ps (496.5 ps). Both ``core_clk`` periods stay under the 840 ps of 1.19 GHz. Scan: see Scan
above; the chains are new, and the spare flip-flops tap them.

Release 1.4 speed grade
-----------------------

Release 1.4 serves both speed grades of the chip with one layout: ``core_clk`` at 800 ps (1.25 GHz)
and at 840 ps (1.19 GHz). The block is signed off at both periods. Release 1.3 stays the 1.19 GHz
release of commit b7dcf17.

- Ports and cycle timing. No port, pin or port behaviour changes: every run of the testbench and
  of the four-instance bench gives the same values on every port in every cycle as the Release 1.3
  RTL (``make port-trace-compare``, 17 runs). The register map, the resets' minimum lengths and the
  stream routing are unchanged.
- Port budgets stay in picoseconds at both grades (lookup 340, learn 380, stream 460, register
  1,600 ps), as does the inputs' 10 ps share of hold; the scan ports keep 336 ps in the functional
  mode. The core reset's release keeps its 220 ps budget from the falling edge of ``core_clk``, so at
  800 ps its half cycle leaves 20 ps less inside the block.
- Crossings. The bound on paths between ``core_clk`` and ``reg_clk`` is one core period of the grade
  (800 ps at 1.25 GHz), which the standalone SDCs carry.
- Views. The hand-off views are written with the 800 ps constraints. The abstract (LEF) without
  its obstructions and the pin table equal Release 1.3's (``make handoff-compare``), so the chip's
  floorplan and routing to the block do not change; the obstructions are drawn from the new layout.
  Every mask changes (a new layout), and so do the GDS, the netlist, the SPEF, the four standalone
  SDCs and the four timing models. The models' minimum periods (ps) from
  ``scripts/compare_views.py``:

  .. list-table::
     :header-rows: 1

     * - clock
       - Release 1.3, slow, typical, fast
       - Release 1.4, slow, typical, fast
     * - ``core_clk``
       - 807.6, 672.6, 626.0
       - 769.5, 627.9, 576.1
     * - ``reg_clk``
       - 757.0, 519.2, 384.5
       - 842.4, 571.3, 418.0

  ``reg_clk``'s minimum period grows with its new tree and stays far under its 4 ns. The core
  reset's recovery arc at slow is -347.2 ps (Release 1.3: -334.5 ps) and its removal arc 406.1 ps
  (396.1 ps). The chip times the block again with the Release 1.4 models at either grade.
- Scan. The chains are new with the layout; test patterns are made again from the Release 1.4
  netlist. Scan shift stays at 10 ns.

Release 1.6 ECO
---------------

Release 1.6 changes the function of the block by a metal-only ECO of the Release 1.4 layout:
``STATUS`` gains the sticky error flags ``MIRROR_ERROR`` (bit 2) and ``STREAM_DROP`` (bit 3), set
when ``MIRROR_ERRORS`` or ``STREAM_DROPS`` counts and cleared by a write of ``STATUS`` with the bit
at 1 (Arles-L2T interface, Error flags). No other register, port, port budget or mode changes, and
both speed grades keep their periods. Release 1.6 replaces Release 1.5, which made the same change
but whose slow timing model missed the 1.25 GHz grade. Only the masks M1, V1, M2, V2 and M3 differ
from Release 1.4, and every base layer, every other metal and via layer, the pins and the outline
are Release 1.4's, which sign-off's frozen check and a layer-by-layer comparison of the GDS hold.

The chip takes again, from Release 1.6: the timing models (slow, typical, fast and the scan shift
model), the SPEF, the netlist and the GDS. The LEF abstract and the pin table are Release 1.4's
(``make handoff-compare``). Against Release 1.5, the masks M1, V1, M2, V2 and M3 differ again (the
patch is new: 20 spares and 45 nets instead of 37 and 81), the other masks do not, and the new
registers sit on the same spare flip-flops at the same chain positions.

.. list-table::
   :header-rows: 1

   * - item
     - Release 1.6
   * - registers whose next state changes
     - ``u_registers.core_rdata[2]`` and ``[3]`` (the read select of ``STATUS`` bits 2 and 3)
   * - registers added, on spare flip-flops
     - ``u_registers.mirror_error`` on ``spare_mid_2_dff`` and ``u_registers.stream_drop`` on
       ``spare_bank6_2_dff``, clocked from the ``core_clk`` leaves ``clknet_leaf_111_core_clk`` and
       ``clknet_leaf_114_core_clk``, as in Release 1.5
   * - scan chains
     - ``spare_bank6_2_dff`` is link 483 of chain 8 (``scan_in[8]``, 486 flops) and
       ``spare_mid_2_dff`` link 424 of chain 9 (``scan_in[9]``, 487 flops), as in Release 1.5; every
       other chain is Release 1.4's. Each spare flop has only an inverting output, so chains 8 and 9
       invert once more after it: test patterns come from the Release 1.6 netlist's chain trace.
   * - spares used
     - 20 of 602: 2 SDFH, 5 BUF, 4 OR2, 3 AND2, 2 AOI21, INV, NAND2, NOR2, OAI21; 582 stay free
   * - nets rerouted
     - 45, each on M1 to M3; no other net's wiring changed
   * - cells added, removed, resized, moved
     - none
   * - setup at SS, 800 ps, func and shift
     - 9.95 and 32.5 ps (Release 1.4: 10.5 and 83.0 ps); at 840 ps 49.95 and 72.5 ps
   * - hold at SS and FF, both modes and grades
     - 13.1 and 8.8 ps, on the same input path as in Release 1.4; the inputs' 10 ps hold share is
       kept
   * - new clock sinks
     - 1.0 and -0.1 ps from their leaves' mean arrival at SS, TT and FF; leaf slew 38.9 and 23.9 ps
       at SS

Every hand-off view was written again from the ECO layout with the layout's own extraction: the
GDS, netlist, SPEF, the four standalone SDCs and the timing models. The abstract's outline and pins
and the pin table are Release 1.4's (``make handoff-compare``, in the release run). The timing
models against Release 1.4's and Release 1.5's (``make handoff-compare-models``), every arc that
moved by more than 2 ps:

.. list-table::
   :header-rows: 1

   * - arc
     - Release 1.4 (ps)
     - Release 1.5 (ps)
     - Release 1.6 (ps)
   * - ``core_clk`` minimum period, slow, typical, fast
     - 769.5, 627.9, 576.1
     - 802.9, 627.9, 576.2
     - 781.9, 627.9, 576.2
   * - ``core_clk`` minimum period, scan shift model (slow)
     - (none written)
     - 802.3
     - 769.5
   * - ``scan_in`` setup from ``reg_clk``, slow, typical, fast
     - 7.6, 1.1, -2.4
     - 14.7, 6.8, 2.5
     - 7.6, 1.1, -2.4
   * - ``scan_in`` hold from ``reg_clk``, slow, typical, fast
     - 38.8, 31.2, 30.5
     - 32.4, 26.1, 26.1
     - 38.8, 31.2, 30.5

The slow model's ``core_clk`` minimum period, 781.9 ps, keeps the 10 ps that sign-off holds under
the 800 ps of the 1.25 GHz grade. It is 12.4 ps over Release 1.4's because its worst path is now
the core reset to the ``gen_counter[6]`` clock gate enable, whose net the patch reads (+18.1 ps at
800 ps). The shipped parasitics time no path inside the block under 0 ps at 800 ps: the worst is
the crossing bound from the held register address to ``spare_bank6_2_dff/D`` at +3.7 ps (+32.5 ps in
the block's sign-off, whose extraction reads less capacitance on the same wiring; run record
"Release 1.6"). The ``scan_in`` arcs are Release 1.4's again. Every other arc moved by at most 2 ps.
The chip times the block again with the Release 1.6 models and parasitics at either grade, and takes
its test patterns again from the Release 1.6 netlist.

Release 1.7 layout
------------------

Release 1.7 is a new layout of the design's RTL, which holds the ``STATUS`` error flags of Release
1.6 and ends every table command with ``BUSY`` falling at the edge at which ``DONE`` and ``RESULT``
are set (Arles-L2T interface, Register port). In Release 1.6 a read of ``CMD_CTRL`` in the last
cycle of a command returned ``BUSY`` and ``DONE`` both clear, and ``STATUS.CMD_BUSY`` clear; that
read now returns ``BUSY`` set. No other port behaviour changes: every run of Release 1.4's
testbench and four-instance bench gives the same values on every port in every cycle on Release
1.4's RTL and on Release 1.7's (``make port-trace-compare``, 17 runs). Registers, ports, port
budgets, modes and both grades' periods are unchanged.

Every mask changes. The abstract (LEF) without its obstructions and the pin table equal Release
1.2's (``make handoff-compare``), so the chip's floorplan and routing to the block do not change.
The chip takes again every other view: the GDS, the netlist, the SPEF, the four standalone SDCs and
the four timing models. No spare cell is used, and test patterns are made again from the Release
1.7 netlist (see Scan). The models against Release 1.6's, ``scripts/compare_views.py`` (ps):

.. list-table::
   :header-rows: 1

   * - arc
     - Release 1.6, slow, typical, fast
     - Release 1.7, slow, typical, fast
   * - ``core_clk`` minimum period
     - 781.9, 627.9, 576.2
     - 775.4, 659.2, 604.3
   * - ``core_clk`` minimum period, scan shift model (slow)
     - 769.5
     - 775.4
   * - ``reg_clk`` minimum period
     - 842.5, 571.4, 418.1
     - 710.9, 490.4, 376.2
   * - ``core_rst_n`` recovery, removal (slow)
     - -347.2, 406.1
     - -355.1, 417.9
   * - ``core_clk`` insertion, longest clock-tree path (slow)
     - 385.5
     - 392.7

The slow model's ``core_clk`` minimum period keeps the 10 ps that sign-off holds under the 800 ps
of the 1.25 GHz grade. The typical and fast periods are 31.3 and 28.2 ps over Release 1.6's and
stay 141 and 196 ps under 800 ps. Both are set by a read-to-write path between the macros of bank
3, from ``u_high`` read data to its write data. Of 260 arcs, 237 moved by more than 2 ps, as the clock tree and
the paths are new. The shipped parasitics time no path inside the block under +34.7 ps of setup or
11.7 ps of hold at 800 ps. Sign-off at 800 ps gives +16.9 ps of setup at SS (shift +85.3 ps) and
10.9 and 9.4 ps of hold at SS and FF in both modes, with the inputs' 10 ps hold share kept. The chip
times the block again with the Release 1.7 models and parasitics at either grade.

Estimates
---------

The macros of the block have abstract models with a typical-only timing view. Every figure that
rests on them is an estimate: the macro power (4 mW for each 256x128 macro and 1.5 mW for each
256x32 macro, 83 mW in all), the read timing from the macros and the merge into them, and the
static IR drop, which is computed from that power.
