Release 1.3 respin review
=========================

Release 1.3 is a new base layout of the Release 1.2 RTL, with a planned macro clock tree, delay
cells for input hold, flavours chosen by slack after routing, spare scan flops that tap the chains,
held routing for the metal-only ECO and a placement region for the core reset synchronizer. This
record is a reader's attempt to break that respin on a full layout of the candidate. The reader had
the specification, the interface, the floorplan note, the changes since commit 41431c9 and their run
records ("Clock and hold trace", "Held routing of the metal-only ECO", "Spare flip-flops on the scan
chains", "Group source review cases"). The findings are rows R35 to R47 of the design review.

Layout and runs
---------------

The layout is the candidate built in ``/var/cache/arles/gA/build/flow`` (stages floorplan to final)
from the sources in ``/var/cache/arles/gA/src``. Those sources are not commit 1b7f1d2 of the
branch. They differ in ``flow/eco.tcl``, ``flow/repair.tcl`` and ``flow/settings.tcl``:

.. list-table::
   :header-rows: 1

   * - item
     - commit 1b7f1d2
     - candidate
   * - flavour step after routing
     - ``swap_flavour`` only, floor 30 ps, recovery at 40 and 80 ps
     - ``speed_paths`` to 40 ps first, then ``swap_flavour`` at 50 and 90 ps
   * - macro hubs
     - north and south at x = 168 um, east fed from ``east_trunk``
     - north and south at x = 160 um, an ``east_middle`` hub at x = 245 um
   * - ``macro_clock_route_shift``
     - -10 ps
     - -3 ps
   * - ``route_setup_margin``
     - 35 ps
     - 20 ps

Nothing was written into that folder. The routed ECO stage's database, netlist, DEF and parasitics
and the final GDS were copied to ``/var/cache/arles/h_review/base`` for the metal-only ECO runs. The
project's own targets were run from the worktree with ``OWN_THREADS`` of 2 to 4::

    make -f scripts/own_checks.mk clock-figures CLOCK_STAGE=.../gA/build/flow/route OUT_DIR=build/clock_route
    make -f scripts/own_checks.mk clock-figures CLOCK_STAGE=.../gA/build/flow/eco OUT_DIR=build/clock_eco
    make -f scripts/own_checks.mk port-slack PORT_STAGE=.../gA/build/flow/eco OUT_DIR=build/port_eco
    make -f scripts/own_checks.mk reset-slack PORT_STAGE=.../gA/build/flow/eco OUT_DIR=build/reset_eco
    make -f scripts/own_checks.mk scan-shift NETLIST=.../gA/build/flow/eco/arles_l2t.v
    python3 scripts/check_clock.py .../gA/build/flow/eco/reports/clock_arrivals.txt
    python3 scripts/check_spares.py --def .../gA/build/flow/eco/arles_l2t.def --record .../gA/build/flow/place/spares.tsv ...
    python3 scripts/check_floorplan.py --def .../gA/build/flow/eco/arles_l2t.def ...
    make -f flow/views.mk build/views/arles_l2t.lef VIEWS_STAGE=build/base/eco VIEWS_BUILD=build/views
    python3 scripts/compare_abstract.py --lef build/views/arles_l2t.lef --reference flow/release_1_2
    make -f flow/flow.mk metal-eco-flop-trial ECO_BASE=build/base FLOW_BUILD=build/flow FLOP_BUILD=build/metal_eco_flop THREADS=4
    make -f flow/flow.mk metal-eco-flop-trial ... FLOP_BUILD=build/metal_eco_flop_bank3 ECO_SPARES='spare_bank3_*'
    python3 scripts/gds_masks.py --before build/base/final/arles_l2t.gds --after build/metal_eco_flop/final/arles_l2t.gds \
        --tech .../KLayout/asap7.lyt --cells '.*_ASAP7_75t_|fakeram' --allowed M1,V1,M2,V2,M3

The queries that the project has no target for are small scripts in ``build/scripts``, kept in the
build folder and not in the project. The Tcl ones ran as sessions of the layout tool, as
``$(PNR_RUN)`` with ``FLOW_DIR``, ``PLATFORM_DIR``, ``STAGE_DIR``, ``SDC_FILE`` and ``CORNER`` set as
the project's own checks set them. They read the flow's ``load.tcl`` and ``repair.tcl`` and write
nothing but their reports.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - query
     - what it prints
   * - ``macro_tree_wires.tcl``
     - routed wire, sinks and worst sink slew of every net that a macro tree, delay chain or top
       register tree buffer drives
   * - ``clock_cells.tcl``
     - every cell of the ``core_clk`` and ``reg_clk`` networks, and whether the flavour steps' name
       or master filters keep it
   * - ``path_points.tcl``
     - the points of the 577 worst setup paths, and whether any starts on the clock network
   * - ``master_changes.py``
     - cells whose master changed between two netlists, by kind and flavour
   * - ``drv.tcl``
     - slew, capacitance and fanout violations at SS
   * - ``reset_fanout.tcl``
     - setup and hold from the core reset synchronizer's output to every end that it reaches
   * - ``pin_moves.py``
     - pins of a DEF that differ from the Release 1.2 pin table
   * - ``cells_in_box.py``, ``port_buffer_distance.py``
     - cells inside the reset region, and each south pin's loads by distance
   * - ``thread_spares.tcl``
     - each spare flop threaded into its chain in turn, timed on placement parasitics
   * - ``spare_taps.py``, ``net_wiring_kept.py``
     - spare flops whose link is not a flop's scan input, and the routing statements that a
       rerouted net kept, lost and gained

Clock
-----

The clock tree stage put three delay buffers, all three swapped to the slow flavour, behind the
register tree, so the planned macro tree still needs a short chain. Its log::

    macro clock: 3 delay buffers, 3 slow, flops' mean 212.1 ps, latest macro 143.4 ps at the fast corner
    clock at fast: flops 7283, mean 212.1 ps, skew 16.8 ps, macro offset 68.7 to 102.5 ps

``make clock-figures`` on the routed ECO stage failed, in both modes, on one register tree net::

    typical func  core_clk net slew worst             76.4  clknet_1_0_0_core_clk
    ERROR func, typical: core_clk net clknet_1_0_0_core_clk slew 76.4 ps over the limit of 60 ps

.. list-table::
   :header-rows: 1

   * - figure (routed ECO stage)
     - SS
     - TT
     - FF
   * - flops' insertion delay, mean (ps)
     - 384.6
     - 276.7
     - 215.7
   * - skew over the flops (ps)
     - 26.5
     - 21.7
     - 21.1
   * - macros ahead of the flops' mean (ps)
     - 158.1 to 194.6
     - 96.9 to 127.5
     - 63.2 to 89.9
   * - worst clock net slew (ps, limit 60 at TT)
     - 94.6
     - 76.4
     - 68.2
   * - ``reg_clk`` insertion delay and skew (ps)
     - 107.7, 5.2
     - 78.5, 5.8
     - 61.7, 5.9

The shift mode gives the same figures, because no clock passes a mux. ``check_clock.py`` passed
(floor 50 ps), and the latest macro, ``u_learn.u_pair0_low``, stands 63.2 ps ahead of the flops'
mean at FF, under the 65 ps aim. The earliest flop arrives at 204.8 ps and the latest macro at
152.5 ps, 52.3 ps apart. The macros' spread at SS cost setup into them: the worst macro input keeps
35.0 ps at SS (``gen_bank[5].u_bank.u_low``), where the clock tree stage's table gave 68.5 ps or
more.

Nets over 50 ps at TT, from the clock figures and ``macro_tree_wires.tcl``:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - sinks
     - wire (um)
     - slew at TT (ps)
   * - ``clknet_1_0_0_core_clk``
     - BUFx8
     - 3
     - 244.4
     - 76.4
   * - ``macro_clock_hub_south_out``
     - BUFx24
     - 4
     - 212.8
     - 62.8
   * - ``macro_clock_hub_north_out``
     - BUFx24
     - 4
     - 212.9
     - 58.7
   * - ``macro_clock_hub_east_out``
     - BUFx24
     - 4
     - 270.0
     - 58.0
   * - ``macro_clock_trunk_0_out``
     - BUFx16f
     - 2
     - 191.4
     - 53.1

Each pair buffer drives 19.2 to 19.9 um of wire to two macro pins at 32.5 to 33.2 ps (4.1 um to one
pin for the learn pairs 8 and 9).

Inputs and flavours
-------------------

The clock tree stage's hold repair put in 1,934 delay cells, all of the RVT flavour (460 HB1, 883
HB2, 260 HB3 and 331 HB4), and 2,628 hold cells stand on the final layout. On the worst setup path
of the clock tree stage the delay cells take 145.7 ps at SS, two of them between the pin and its
port buffer::

    stream_in2_data[30] (in) -> hold22963/Y (HB1xp67_ASAP7_75t_R) 29.6 -> hold22948/Y (HB1xp67_ASAP7_75t_R) 32.4
      -> input399/Y (BUFx3_ASAP7_75t_SL) ... -> hold22571/Y (HB4xp67_ASAP7_75t_R) 83.7 -> slot1[88]/D     slack 23.0

``make port-slack`` on the routed ECO stage passed. Input hold keeps the 10 ps share in every group.

.. list-table::
   :header-rows: 1

   * - ports
     - setup at SS, Release 1.1 (ps)
     - setup at SS, candidate (ps)
     - hold at FF, candidate (ps)
   * - ``lookup_*`` inputs
     - 204.0
     - 202.6
     - 9.7
   * - ``learn_*`` inputs
     - 124.5
     - 80.3
     - 12.8
   * - ``stream_*`` inputs
     - 28.3
     - 28.3
     - 9.4
   * - ``reg_*`` inputs
     - 1,869.7
     - 1,840.3
     - 10.7
   * - ``stream_*`` outputs
     - 145.0
     - 130.4
     - 27.0

The learn inputs lost their setup to the flavour recovery, not to delay cells. The worst learn path
(``learn_valid`` to ``u_learn.learn_ready``) holds no delay cell and runs through AND2x2, INVx1 and
FAx1 of the RVT flavour.

The ECO stage's log::

    flavour speed-up: 26 swaps on paths under 40 ps, setup slack 21.9 to 30.1 ps
    flavour SL to L: 7845 cells over 50 ps of slack, 7845 kept, setup slack 30.1 to 30.0 ps
    flavour L to R: 3259 cells over 90 ps of slack, 3259 kept, setup slack 30.0 to 30.0 ps
    slack at after the ECO, func, slow: setup 30.0, hold 23.8
    slack at after the ECO, func, fast: setup 136.5, hold 10.1

``master_changes.py`` between the routing and ECO netlists found three of the 26 speed-up swaps on
hold cells: ``hold22577`` and ``hold27465`` (HB1xp67 RVT to SLVT) and ``hold24625`` (BUFx2 RVT to
LVT). ``clock_cells.tcl`` found 979 cells on the two clock networks, 891 kept by name and 88 clock
gates kept by master, none on a net typed as signal. ``path_points.tcl`` found that no path's points
start on the clock network (0 of 577), so the name filters never meet a clock buffer there.
``drv.tcl`` found no slew, capacitance or fanout violation at SS after the swaps. The SLVT share
fell from 20.7% at routing to 5.5%.

Reset synchronizer
------------------

The region ``reset_sync`` spans x 193.06 to 203.06 um and y 1.08 to 6.08 um and holds both
synchronizer flops. No other logic cell was placed in it: of 148 cell origins inside it on the final
layout, two are the DFFASRHQNx1, one a TIEHIx1, and the rest taps, fillers and decaps. The raw reset
passes the port buffer ``input1`` at (200.9, 6.2) um. ``make reset-slack`` passed, with 107.1 ps of
recovery and 359.4 ps of removal at SS and 136.5 and 384.2 ps at FF. The synchronized reset is a
synchronous reset: ``reset_fanout.tcl`` finds 815 data ends and no clear pin behind
``u_core_reset.second_stage``, with 62.7 ps of setup at SS (141.9 ps on the routing stage, before
the flavour recovery) and 91.8 ps of hold at FF. The farthest end lies 285 um away.

The register port's pins lie at x 196.9 to 205 um, beside the region, and its receive buffers do not
stand beside them. ``port_buffer_distance.py`` finds ``input142`` (``reg_addr[5]``) 130.4 um from its
pin at (259.7, 69.9) um and the ``reg_clk`` root buffer 89.5 um from its pin. No layout was built
without the region, so this is not traced to it.

Pins
----

``pin_moves.py`` finds 336 of the 714 pins at other places than in the Release 1.2 pin table, from
the floorplan stage on, among them ``lookup_result_port[2]`` (y 40.14 to 147.56 um) and the learn
keys (y 145 to 149 um to 85 to 88 um). The abstract written from the candidate fails the comparison
that ``handoff-compare`` runs::

    abstract compare: outline and pins: 672 lines differ from the released abstract
    abstract compare: pin table: 675 lines differ from the released table
    abstract compare: failed

Spares and the metal-only ECO
-----------------------------

``check_spares.py`` passed (reach 26.3 um) and ``check_floorplan.py`` passed, with chains of 485 or
486 flops and two or three spare taps each, and no tap on the ``reg_clk`` chain. ``make scan-shift``
on the ECO stage's netlist passed with every free spare off its chain::

    scan flip-flops 7407, on chains 7364, spares tapped 43, spares on chains 0
    SCAN SHIFT PASS: 16 chains, 15632 bits checked

The flop trial on the candidate took ``spare_bank5_1_dff``, clocked from ``clknet_leaf_144_core_clk``
(4 sinks), and threaded chain link ``gen_bank[5].u_bank.gen_entry[0].entry[12]`` through it::

    gen_bank[5].u_bank.gen_entry[0].entry[12]$_DFF_P_/SI fast: setup 741.9 ps from spare_bank5_1_dff/QN, hold 11.5 ps from spare_bank5_1_dff/QN
    nets whose DEF wiring differs from the release: 11, of them not rerouted by the ECO: 0
    layers whose wiring changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

``gds_masks.py`` with the allowed masks of ``metal-eco-masks`` failed on it::

    masks that differ: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
    gds masks: FAIL

``net_wiring_kept.py`` shows where the upper masks come from. The tap net ``net11069`` lost its
link's pin, so all 83 of its routing statements (M1 to M7) went, and it came back on M1 to M3. The
clock leaf kept its wiring, split once where a new branch joins, and gained a VIA34 at (255.969,
99.756) um. ``net1582``, which only gained the spare's data pin, gained a VIA45, a VIA34 and an M4
patch. The held session gives the changed nets M2 and M3, but a branch that starts from a kept wire
on M4 or above drops through the layers in between.

The second trial was held to the bank 3 clusters (``ECO_SPARES='spare_bank3_*'``) to reach a spare
whose link is a hold buffer. It took ``spare_bank3_2_dff``, whose tap ``_02913_`` feeds ``hold27448``
in front of the chain flop, and the layout step stopped after its timing, which kept 10.1 ps of hold
at FF in both modes::

    metal ECO: pin/hold27448/A takes net eco_q0
    slack at metal ECO, shift, fast: setup 435.1, hold 10.1
    metal-only rewiring and routing failed

The error comes from the slack report of the changed ends (``flow/metal_eco.tcl``, line 233), which
asks for paths to ``hold27448/A``. That pin ends no path, so the timer returns none and reading the
slack of nothing stops the session.
``spare_taps.py`` finds one such spare on the candidate. The trial's setup of -427.5 ps at SS comes
from holding it to clusters far from the changed register, and is not a finding.

``thread_spares.tcl`` threaded each of the 43 spare flops in turn on placement parasitics and found
14 links under 0 ps of hold at FF in shift mode. The routed trial of ``spare_bank5_1_dff`` kept
11.5 ps where this estimate gave -19.6 ps on another leaf, so the estimate is not taken as a finding.

What was not checked
--------------------

- Sign-off was not run on the candidate or on either ECO layout.
- The threaded hold of 41 of the 43 spare flops on routed parasitics. Two routed trials kept 10.1 ps
  or more.
- Whether the register port's receive buffers stand as far from their pins on a layout without the
  reset region.
- A changed net that has no path around held wiring. Both trials routed with 0 violations, so the
  stop on the router's check after the splice was not seen on this layout.
- Branch commit 1b7f1d2 as built. Its settings differ from the candidate's as listed above, and no
  layout of it was made here.
- The four-state check on the candidate's netlist, and the equivalence of either ECO netlist.
