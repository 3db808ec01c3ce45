Release 1.3
===========

Release 1.3 is a new base layout of the Release 1.2 RTL, every mask new, at Release 1.2's outline,
pins and pin order. It folds in what the closure of Release 1.1 gave away in clock, hold buffers
and area, makes the spare flip-flops scan flip-flops on the chains, holds every unchanged net's
wiring in the metal-only ECO stage, and places the core reset synchronizer by a region at its pin.
The trace behind the changes is the run record "Clock insertion, skew, hold buffers and repair
cells of Release 1.2".

Release run
-----------

The release commit is b7dcf17. A clean clone of it built the block and signed it off with::

    git clone <repository> rel13b && cd rel13b && make release THREADS=8

in 39 minutes::

    PASS  drc          3 of 3 items passed, 1612 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS arles_l2t: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    hand-off check: pass
    outline and pins: the same as the released abstract (5891 lines)
    pin table: the same as the released table (714 pins)
    abstract compare: passed

The lock check has no locked copies to compare in a clone outside the project's own checkout and is
not applicable there; ``signoff lock`` in the checkout passed (``LOCK PASS``, 5 locked files).
``make handoff-compare-bad`` (``learn_key[5]`` moved by one M4 track) failed as it must, in the
clone of the first release run.

A first release run, from a clean clone of 5500b64 (the same flow), took 44 minutes and gave
``SIGNOFF FAIL arles_l2t (not signed off): 28 passed; failed: record``: its cell area, 7,219.3 um2,
lay outside 2% of the 7,407.2 um2 that Release 1.2 had recorded, and ``make release`` stopped
before the hand-off. Sign-off with ``--record`` on that run's layout (16 checks, in a clone of
5500b64) renewed ``runs/signoff.csv``, which b7dcf17 commits with two changes that no layout step
reads (the frozen Release 1.1 copy of the learn engine removed, a view comparison script added).
The two release runs' final netlists and DEFs have the same SHA-256, and their GDS files are equal
record by record but for the time stamps of the library and cell headers (a one-off comparison of
the GDS records, not committed), so the DRC draws below, made on the first run's GDS, are draws of
the released layout.

Every figure below is of this layout. Sign-off's figures are those of the release run; the
project's scripts read the stage databases of the first release run's clone, whose netlist and DEF
equal the released ones, without writing into them (``make clock-figures``, ``cell-kinds``, ``port-slack`` and
``reset-slack`` with ``PORT_STAGE``, ``CLOCK_STAGE`` or ``FLOW_BUILD`` on the clone's
``build/flow``, outputs elsewhere). The trial runs that chose the settings (below) were full flows
at ``THREADS=8`` from copies of the working tree; the last of them, with the settings of 5500b64,
gave the same netlist and DEF, byte for byte, as the release run.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - target
     - limit
     - Release 1.2
     - Release 1.3
     - verdict
   * - flop insertion delay at SS, sign-off
     - at most 380 ps
     - 460.0 ps
     - 362.3 ps
     - met
   * - flop skew at SS, sign-off (TT and FF reported)
     - at most 25 ps
     - 32.8 ps (22.2, 20.0)
     - 26.6 ps (20.1, 19.1)
     - missed by 1.6 ps
   * - every clock net at TT
     - within 60 ps
     - 56.3 ps
     - 55.5 ps
     - met
   * - macros' offset at FF
     - aim 65 ps, floor 50 ps
     - 69.0 to 84.8 ps
     - 67.0 to 75.3 ps
     - met
   * - hold buffers, the inputs' 10 ps share kept
     - at most 2,300
     - 3,941
     - 1,852
     - met
   * - hold at SS and FF, both modes, sign-off
     - at least +8 ps
     - 19.6 and 8.5 ps
     - 18.9 and 6.9 ps
     - missed at FF by 1.1 ps
   * - routed functional cells (placed against 48,000)
     - at most 50,000
     - 52,929 (47,556)
     - 49,973 (47,032)
     - met
   * - setup at SS, sign-off, func and shift
     - at least +29.2 ps; shift as before
     - 29.2 and 179.6 ps
     - 28.0 and 98.0 ps
     - missed by 1.2 ps; shift 81.6 ps less
   * - SLVT share of cells
     - at most 15%
     - 19.2%
     - 5.0%
     - met
   * - logic power on the workload
     - at least 10% under 23.5 mW
     - 23.5 mW
     - 22.7 mW (-3.4%)
     - missed

Missed targets, their attempts and what limits them:

- Skew at SS in sign-off, 26.6 ps. The earliest flop is a stream slot register,
  ``u_merge.gen_stream[0].slot0[45]``, and the latest an entry register of bank 5. Attempts: (1)
  the flavour trim of the flops' clock drivers on the routed layout, to 18 ps (trial m2, layout
  timer 23.8 ps) and to 16 ps (q1, the release: the trim stopped at the same step, because slowing
  the slot registers' leaves costs the setup of the paths that they start); (2) the trim also on the
  global routes (j1: 18.2 ps, but setup at SS fell to -11.0 ps); (3) a register tree 80 or 90 um
  apart with sized drivers (o1, o2, p3: 24.1 to 26.6 ps). Limit: the trim keeps 30 ps of setup or
  what it had, and the slot registers that are earliest start setup-critical paths.
- Hold at FF in sign-off, 6.9 ps, on a flop-to-flop path between two entry clock gates of bank 5
  (capture clock 40 ps later than launch). The layout's timer read 9.5 ps on the same layout.
  Attempts: (1) the ECO's hold margin of 10 ps (the release); (2) 13 ps (trial s1: sign-off 9.4 ps
  at FF, but setup at SS 15.5 ps and 50,142 functional cells, so it breaks two other targets). A
  third attempt, a margin between the two, was not run. Limit: the layout's timer reads hold on
  gated-branch paths at FF up to 2.6 ps better than sign-off.
- Setup at SS in sign-off, 28.0 ps (layout's timer 28.6 ps), on ``stream_in1_data[2]`` into the
  enable of ``u_merge.gen_stream[1].u_slot0_gate``, whose clock pin arrives 88 ps before the
  flops' mean at SS in sign-off (early-derated), while the input budgets count from that mean. Attempts: (1) routing repair margin 20 to 35 ps
  (m1 12.6 ps, m2 18.6 ps) and 40 ps (q3 24.1 ps); (2) faster flavours on the paths under 40 ps,
  the ending clock gate included (an SLVT gate gives 13 ps; the release's gate is SLVT); (3)
  tree-stage setup margin 90 ps (m4 10.6 ps) and no delay cells in hold repair (m5 18.7 ps). Limit:
  the pins stay at Release 1.2's places, the path is all SLVT from the port buffer, and the gate's
  setup time is 74 ps at SS. Shift setup is 98.0 ps against 179.6 ps: the shift paths were not
  repaired for slack (only for hold) and still meet their 10 ns period by a wide margin.
- Logic power, 22.7 mW against a target of 21.2 mW. One attempt only: fewer hold and repair cells
  and slower flavours by slack cut the other logic from 12.25 to 10.96 mW, but the clock tree rose
  from 4.14 to 4.61 mW with its larger buffers, and the flip-flops (7.1 mW) did not change. No
  attempt was made on the clock tree's power or on clock gating; the target stays open.

Figures before and after
------------------------

Release 1.2's figures are those of its record and release runs and of the run record "Clock
insertion, skew, hold buffers and repair cells of Release 1.2"; Release 1.3's are of the release
run's layout.

.. list-table:: Clock
   :header-rows: 1

   * - figure
     - Release 1.2
     - Release 1.3
   * - flops' insertion delay, mean, SS, TT, FF, sign-off (ps)
     - 460.0, -, 260.7
     - 362.3, 269.7, 217.3
   * - flops' skew, SS, TT, FF, sign-off (ps)
     - 32.8, 22.2, 20.0
     - 26.6, 20.1, 19.1
   * - the same in the layout's timer, SS, TT, FF (ps)
     - 36.2 at SS
     - 25.8, 20.6, 19.6
   * - worst clock-pin slew at a flop, TT (ps)
     - 40.3
     - 36.7
   * - worst slew on a clock net, TT (ps; limit 60)
     - 56.3
     - 55.5 (``macro_clock_hub_north_out``); next 53.3 (south hub), 51.6 (register tree
       ``clknet_5_6__f``), 45.6, 45.5 (register tree top), 44.0 (learn chain), 42.1 (macro root)
   * - macros ahead of the flops' mean, FF (ps; aim 65, floor 50)
     - 69.0 to 84.8
     - 67.0 to 75.3 (SS 141.0 to 155.8, TT 93.4 to 103.9)
   * - latest macro to earliest flop, FF (ps)
     - -
     - 56.2
   * - macro arrivals, FF (ps)
     - spread over 15.8
     - 140.2 to 148.5
   * - buffers from the port to a macro; delay chain at the register tree's root
     - up to 7; 7 BUFx4f
     - 5; 4 BUFx4f
   * - ``reg_clk`` insertion, skew, SS (ps)
     - -
     - 115.8, 4.6

The shift mode reads the same clock figures. Sign-off's figures come from its per-sink clock
arrivals (``sink`` rows of its timing tables, 7,283 flops of ``core_clk``), the layout timer's from
``make clock-figures``.

.. list-table:: Cells (``make cell-kinds``)
   :header-rows: 1

   * - kind
     - Release 1.2 (routed)
     - Release 1.3 placed
     - Release 1.3 routed
   * - logic
     - -
     - 32,313
     - 31,903
   * - flip-flops
     - 7,368
     - 7,368
     - 7,368
   * - clock tree
     - -
     - 88
     - 782
   * - hold buffers and delay cells
     - 3,941
     - 0
     - 1,852
   * - repair buffers and gates
     - 8,082
     - 5,671 and 884
     - 6,131 and 1,229
   * - port buffers
     - 708
     - 708
     - 708
   * - functional cells
     - 52,929 (47,556 placed)
     - 47,032
     - 49,973
   * - spares
     - 602
     - 602
     - 602
   * - SLVT share
     - 19.2% (placed)
     - 16.9%
     - 5.0%

Repair rebuilds some logic into its own gates, so the logic count falls from placement on. Of the 1,852 hold cells 1,736 are delay cells (HB1 571, HB2 428, HB3 611,
HB4 126, over all flavours) and 116 buffers; 1,541 were laid at the clock tree stage,
241 at global route and 70 by the ECO, after 140 were taken out.

.. list-table:: Hold cells by path, at FF on the routed layout (shortest path through each)
   :header-rows: 1

   * - path
     - Release 1.2
     - Release 1.3
     - ends in Release 1.3
   * - ``stream_in*`` to data pins
     - 2,700
     - 1,164
     - 719
   * - flop to scan-in pin
     - 412
     - 333
     - 331
   * - ``lookup_*`` to data pins
     - 242
     - 114
     - 61
   * - ``learn_*`` to data pins
     - 238
     - 131
     - 84
   * - flop to data pin
     - 198
     - 58
     - 58
   * - macro read data to flop
     - 79
     - 0
     - 0
   * - ``scan_in*`` to scan-in pins
     - 43
     - 31
     - 14
   * - ``reg_*`` to data pins
     - 23
     - 16
     - 16
   * - ``stream_out_ready`` to data pins
     - 6
     - 5
     - 5

Input ports take 1,461 of the 1,852 (78.9%); by port ``stream_in1_data`` 316, ``stream_in2_data``
293, ``stream_in0_data`` 274, ``stream_in3_data`` 271, ``learn_key`` 119 and ``lookup_key`` 113.

.. list-table:: Timing in sign-off (ps)
   :header-rows: 1

   * - figure
     - Release 1.2
     - Release 1.3
   * - setup func, SS, TT, FF
     - 29.2, -, 132.0
     - 28.0, 118.5, 135.1
   * - setup shift, SS, TT, FF
     - 179.6, 392.8, 507.2
     - 98.0, 323.0, 449.7
   * - hold, SS, TT, FF (both modes alike)
     - 19.6, 16.3, 8.5
     - 18.9, 15.2, 6.9
   * - worst setup at SS
     - ``stream_in1_data`` into a merge slot
     - ``stream_in1_data[2]`` into ``u_merge.gen_stream[1].u_slot0_gate`` (clock gate enable)
   * - worst hold at FF
     - ``learn_key[38]`` into the learn intake
     - ``gen_bank[5]`` entry 2 into entry 1 (``entry[45]``), across two entry clock gates
   * - core reset recovery SS, removal FF
     - 84.2 (Release 1.1), -
     - 100.7, 380.7

.. list-table:: Hold kept beyond the inputs' 10 ps share at FF (layout's timer, ps)
   :header-rows: 1

   * - ports
     - Release 1.2
     - Release 1.3
   * - lookup, learn, stream, register, scan
     - 10.5, 10.0, 9.9, 10.6, 10.5
     - 9.7, 8.5, 9.4, 11.0, 10.2

Setup at SS by port group, and outputs, are in the integration notes (Port budgets), from ``make
port-slack`` on the release layout; every budget is met.

.. list-table:: Power on the workload (sign-off, TT, estimate; mW)
   :header-rows: 1

   * - part
     - Release 1.2
     - Release 1.3
   * - total
     - 182.2
     - 181.6
   * - macros
     - 158.7
     - 158.9
   * - logic (total less macros)
     - 23.5
     - 22.7 (-3.4%)
   * - clock tree
     - 4.14
     - 4.61
   * - flip-flops (with spares)
     - 7.12
     - 7.13
   * - other logic
     - 12.25
     - 10.96
   * - logic: internal, switching, leakage
     - -
     - 11.38, 11.26, 0.07

The split is summed from sign-off's per-instance power table by its clock and sequential groups.
The clock tree's share rose with the larger hub, trunk and register tree buffers; the rest fell
with fewer hold and repair cells and slower flavours. Leakage at TT is small in either release.

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - Release 1.2
     - Release 1.3
   * - static drop VDD, VSS (sign-off, estimate)
     - 0.95%, 1.01%
     - 0.86%, 0.74% (6.0 and 5.2 mV worst)
   * - cell area, wire length (sign-off)
     - 7,407 um2, 861,662 um
     - 7,219 um2, 852,990 um
   * - DRC windows judged, violations
     - 247 of 722, 0
     - see DRC windows below, 0
   * - LVS
     - clean
     - clean (macros as black boxes)

What changed, and why
---------------------

Each change answers a finding of the trace or of a trial, and each was judged at the clock tree
stage or on the routed layout of a full trial.

- Pins. The pin placer works from the netlist and moved 336 of the 714 pins of the same netlist
  (design review R35). The floorplan now places every pin from the committed copy of Release 1.2's
  abstract and stops on any difference.
- Macro tree. Release 1.2's tree builder took seven buffers to the far macros, and the flops waited
  for them behind a seven-buffer delay chain. The macros now hang on a planned tree: a trunk buffer
  and a buffer towards each row on the spine, a hub midway along each row, two hubs for the learn
  engine in its channel, and a buffer beside each pair of clock pins, five buffers from the port
  for every macro. The rows arrive with the learn engine, within 8.3 ps at FF, where they were 27 ps
  apart with the rows a buffer nearer (trial k1), which cost the bank macros' inputs their setup.
- Register tree. The 70 um buffer distance had added two levels; it is 90 um, with BUFx16f allowed,
  and a clock buffer whose net reaches a load over 58 ps at SS on the global routes is sized up.
  At 100 um one BUFx8 (then a BUFx16f) drove 203 to 244 um and read 65.7 to 76.4 ps at TT.
- Non-default rules. The router drew every wire of the wide clock rule at the least width, so the
  rule made only the estimates fast: with it the macros' offset fell by 18 ps at FF from the tree
  stage to the routed layout (trial i1), and without it rises by about 8 ps. The clock nets carry
  no rule, and the offset chain is sized at the tree stage for the aim less 6 ps.
- Offset on the routed layout. The ECO stage measures the offset on the extracted layout and
  extends the chain where it is short. In the release run the chain of four BUFx4f left 67.0 ps and
  was not extended. An attempt to size it again on the global routes (trial l1) failed: the
  detailed placement inside the step left nets without parasitics, the step misread the offset, and
  setup at SS fell to -101.9 ps before the ECO; it was taken out.
- Skew trim. Routing spread the flops' arrivals from 20 to 35 to 39 ps at SS. On the extracted
  layout the drivers of the flops' clock pins are trimmed by flavour, each step kept only where the
  spread falls and setup keeps 30 ps (or what it had): 57 steps took the spread from 36.6 to 22.5 ps
  in the release run's log.
- Hold. Hold repair may take the kit's delay cells (HB1 to HB4), one of which stands for two or
  three buffers on an input path, and hold buffers that the flavour steps left with 12 ps to spare
  over both modes and corners are taken out before the ECO's repair (140 in the release run). At
  the clock tree stage 1,234 of 2,628 hold buffers of trial gA had at least 60 ps of hold at FF on
  the routed layout, because repair laid them while their paths were SLVT.
- Flavours. On the routed layout paths under 40 ps of setup first take faster cells, clock gates
  that end them included (an LVT to SLVT gate gave 13 ps), hold cells excluded; then cells go
  slower wherever 50 ps (SLVT to LVT) or 90 ps (LVT to RVT) stay on their outputs.
- Reset synchronizer. A region of 10 by 5 um at ``core_rst_n`` holds both flops.
- Spares. The spare flip-flop is SDFHx1, tapping a core chain (run record "Spare flip-flops on the
  scan chains"); the metal-only ECO holds every net that it does not change (run record "Held
  routing of the metal-only ECO").

Trials
------

Every trial was a full flow from the synthesized netlist, each figure from the ECO stage's log and
the project's scripts on its layout (layout timer: setup and hold in the functional mode; skew,
insertion and the offset from ``make clock-figures``; the worst clock net at TT; hold buffers and
functional cells from ``make cell-kinds``). A dash is a figure not collected.

.. list-table:: Trials (layout timer; ps unless counted)
   :header-rows: 1
   :widths: 5 35 7 7 7 7 7 7 7 7 8

   * - run
     - change
     - setup SS
     - hold SS
     - hold FF
     - insertion SS
     - skew SS
     - offset FF
     - worst clock net TT
     - hold buffers
     - functional cells
   * - gA
     - planned macro tree (row hubs on the spine at x = 160 um, learn hubs in three steps), register tree 100 um, wide rules, chain sized 3 ps over the aim, pins placed afresh
     - 30.0
     - 23.8
     - 10.1
     - 384.6
     - 26.5
     - 63.2
     - 76.4
     - 2,628
     - 51,530
   * - gB
     - gA, repair margins 60 ps setup and 8 ps hold at the tree stage
     - 16.0
     - 18.5
     - 10.1
     - 372.4
     - 20.8
     - 60.0
     - 63.0
     - 2,467
     - 50,824
   * - gC
     - gA, hold buffers with 15 ps to spare taken out on the routed layout
     - 28.8
     - 10.2
     - 10.1
     - -
     - -
     - -
     - 76.4
     - 1,919
     - 50,821
   * - hA
     - gC, chain sized 8 ps over the aim, the ECO hold repair keeping 30 ps of setup
     - 16.1
     - 10.0
     - 10.1
     - 390.2
     - 27.1
     - 67.3
     - 79.5
     - 2,264
     - 51,601
   * - hB
     - hA, register tree with BUFx16f at its top
     - 32.1
     - 17.2
     - 10.1
     - 355.8
     - 24.5
     - 54.3
     - 61.9
     - 1,820
     - 50,109
   * - hC
     - hA, learn hub chain from the root at x = 245 um, one level fewer
     - 25.5
     - 16.1
     - 10.1
     - 380.1
     - 27.0
     - 52.4
     - 127.3
     - 1,515
     - 49,707
   * - hD
     - hB and hC
     - 26.1
     - 27.7
     - 10.1
     - 358.0
     - 28.4
     - 50.4
     - 117.2
     - 1,702
     - 49,961
   * - i1
     - hA, pins of Release 1.2, row hubs at x = 152 and 155 um, trunk BUFx24, register tree BUFx16f, chain extended on the routed layout
     - 14.4
     - 10.3
     - 10.1
     - 365.3
     - 30.7
     - 65.8
     - 65.5
     - 1,801
     - 49,910
   * - i2
     - i1, register tree 80 um
     - 6.1
     - 12.3
     - 10.1
     - 375.7
     - 28.2
     - 65.8
     - 73.2
     - 1,859
     - 49,862
   * - i3
     - i1, chain sized for the aim (routing then took 18 ps)
     - -16.3
     - 10.4
     - 9.9
     - -
     - -
     - -
     - -
     - 1,927
     - 49,981
   * - i4
     - i1, tree-stage setup margin 70 ps
     - 15.0
     - 14.5
     - 10.1
     - 374.0
     - 29.6
     - 69.4
     - 70.2
     - 1,957
     - 50,499
   * - j1
     - i1, chain also sized on the global routes, skew trim there and on the routed layout
     - -11.0
     - 10.2
     - 10.1
     - 372.4
     - 18.2
     - 66.3
     - 68.5
     - 1,727
     - 49,146
   * - j2
     - j1, a buffer from the root towards each row, no trunk buffer
     - -18.9
     - 10.6
     - 10.0
     - 401.5
     - 21.8
     - 66.8
     - 65.4
     - 2,876
     - 50,966
   * - j3
     - j1, pair buffers BUFx12f
     - -3.0
     - 10.7
     - 10.0
     - 372.0
     - 23.1
     - 69.5
     - 84.1
     - 1,742
     - 49,450
   * - j4
     - j2 and j3
     - -16.0
     - 10.4
     - 9.4
     - 390.5
     - 21.9
     - 65.5
     - 63.4
     - 2,596
     - 50,200
   * - k1
     - j1, no wide rules on clock nets, trim kept by setup
     - 11.3
     - 10.4
     - 10.2
     - 386.2
     - 23.6
     - 74.1
     - 74.8
     - 1,989
     - 50,195
   * - k2
     - k1, pair buffers BUFx12f
     - 8.2
     - 10.2
     - 10.0
     - -
     - -
     - -
     - -
     - 2,292
     - 50,549
   * - k3
     - k1, trim to 22 ps
     - 11.3
     - 10.4
     - 10.2
     - -
     - -
     - -
     - -
     - 1,989
     - 50,195
   * - k4
     - k1 with j2 and j3
     - 2.2
     - 11.1
     - 9.8
     - 405.8
     - 22.1
     - 75.9
     - 62.9
     - 2,895
     - 51,801
   * - k5
     - k1, a buffer towards each row from the trunk (five buffers to every macro), learn hub at x = 308 um
     - 8.9
     - 12.3
     - 10.0
     - 380.9
     - 21.3
     - 76.6
     - 61.6
     - 1,801
     - 49,773
   * - l1
     - k5, chain sized 10 ps under the aim, clock gates in the speed-up, no trim on the global routes
     - -9.0
     - 10.9
     - 10.1
     - -
     - -
     - -
     - -
     - 1,742
     - 49,359
   * - m1
     - l1 without sizing the chain on the global routes, 6 ps under the aim
     - 12.6
     - 10.7
     - 10.1
     - -
     - -
     - -
     - -
     - 1,686
     - 49,609
   * - m2
     - m1, routing repair margin 35 ps (20 before)
     - 18.6
     - 15.5
     - 10.2
     - 373.2
     - 23.8
     - 71.7
     - 65.7
     - 1,752
     - 50,034
   * - m3
     - m1, chain 9 ps under the aim
     - 17.6
     - 10.3
     - 10.1
     - 369.6
     - 31.0
     - 72.0
     - 75.4
     - 1,707
     - 49,813
   * - m4
     - m1, tree-stage setup margin 90 ps
     - 10.6
     - 12.2
     - 10.1
     - -
     - -
     - -
     - -
     - 1,896
     - 50,186
   * - m5
     - m1, no delay cells in hold repair
     - 18.7
     - 12.1
     - 10.1
     - 375.0
     - 27.9
     - 73.1
     - 70.8
     - 2,910
     - 50,984
   * - n1
     - m2, hold buffers with 12 ps to spare taken out
     - 18.6
     - 15.5
     - 10.1
     - 373.2
     - 23.8
     - 71.7
     - 65.7
     - 1,727
     - 50,009
   * - n2
     - m2, chain 7 ps under the aim
     - 18.6
     - 15.5
     - 10.2
     - 373.2
     - 23.8
     - 71.7
     - 65.7
     - 1,752
     - 50,034
   * - n3
     - m2, trim to 16 ps
     - 18.6
     - 15.5
     - 10.2
     - 373.2
     - 23.8
     - 71.7
     - 65.7
     - 1,752
     - 50,034
   * - o1
     - m2, register tree 80 um
     - 6.6
     - 10.3
     - 10.0
     - 375.4
     - 26.6
     - 72.1
     - 61.6
     - 1,559
     - 49,559
   * - o2
     - m2, register tree 90 um
     - 24.0
     - 12.9
     - 10.1
     - 376.8
     - 24.1
     - 66.3
     - 68.7
     - 1,912
     - 50,146
   * - o3
     - o1 and n1
     - 11.3
     - 10.3
     - 10.0
     - 375.4
     - 26.6
     - 72.1
     - 61.6
     - 1,508
     - 49,508
   * - p1
     - m2, two learn hubs, clock drivers sized on the global routes
     - 26.6
     - 16.9
     - 10.1
     - 364.5
     - 28.2
     - 65.2
     - 63.5
     - 1,665
     - 49,739
   * - p2
     - m2, clock drivers sized on the global routes
     - 22.3
     - 11.0
     - 10.1
     - 371.5
     - 31.9
     - 65.3
     - 68.7
     - 1,690
     - 50,013
   * - p3
     - p1, register tree 90 um
     - 28.6
     - 17.9
     - 9.5
     - 361.8
     - 25.7
     - 67.0
     - 55.5
     - 1,935
     - 50,056
   * - q1
     - p3, with n1 and n3: the settings of 5500b64
     - 28.6
     - 17.9
     - 9.5
     - 361.8
     - 25.8
     - 67.0
     - 55.5
     - 1,852
     - 49,973
   * - q2
     - p3 and n3
     - 28.6
     - 17.9
     - 9.5
     - 361.8
     - 25.7
     - 67.0
     - 55.5
     - 1,935
     - 50,056
   * - q3
     - p3, routing repair margin 40 ps
     - 24.1
     - 13.8
     - 10.1
     - 376.3
     - 29.1
     - 70.3
     - 53.3
     - 1,887
     - 49,917
   * - s1
     - q1, ECO hold margin 13 ps (sign-off: setup 15.5 ps at SS, hold 9.4 ps at FF)
     - 14.0
     - 20.8
     - 13.1
     - -
     - -
     - -
     - -
     - 2,021
     - 50,142

The trials ran with the pins placed afresh up to h and with Release 1.2's pins from i on. Runs n2,
n3 and q2 gave the layouts of m2 and p3 again, byte for byte in their figures: the chain moves in
whole steps, and the trim stopped at the setup floor before 16 ps. Setup at SS limited every trial
from i on at a stream input into a merge slot's clock gate, whose clock pin arrives 90 to 125 ps
before the flops' mean in the layout's timer, while the input budgets count from that mean.

Spare flip-flop trial on the Release 1.3 layout
-----------------------------------------------

The flop trial under ``tests/metal_eco`` (a new register ``u_registers.stall_previous``) ran on
the Release 1.3 layout, in a copy of the working tree at 5500b64 whose layout equals the release
run's (``make -f flow/flow.mk metal-eco-flop-trial THREADS=4 FLOP_BUILD=DIR``, 206 s)::

    new register u_registers.stall_previous$_DFF_P_ on spare_bank4_2_dff (SDFHx1_ASAP7_75t_L), clock from clknet_leaf_84_core_clk (3 sinks), 11.4 um from clkbuf_leaf_84_core_clk
    scan chain through spare_bank4_2_dff: its SI stays on _00854_, and gen_bank[4].u_bank.buffer_data[62]$_DFF_P_/SI moves from there to its output eco_q0
    nets rerouted: 11  _00854_ _43027_ clknet_leaf_84_core_clk eco_d1 eco_n01 eco_q0 net6179 net7096 spare_bank4_1_high spare_bank4_2_high spare_bank4_2_low
    nets whose DEF wiring differs from the release: 11, of them not rerouted by the ECO: 0
    layers whose wiring changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6

.. list-table::
   :header-rows: 1

   * - check on the trial's layout
     - result
   * - the ECO record
     - passed: 11 nets rerouted, no other net's wiring changed (Release 1.2's rehearsal moved 82)
   * - equivalence with the trial RTL (``metal-eco-flop-trial-equiv``)
     - equivalent, exit 0
   * - scan shift (``make scan-shift`` on the ECO netlist)
     - passed, 16 chains and 15,632 bits; ``spare spare_bank4_2_dff is link 227 of chain 10``
   * - spare check with the used spares (``check-spares-eco``)
     - passed, 3 spares used (two AND2 and the flop)
   * - clock check and the new sink (``metal-eco-flop-clock``)
     - passed; macros 67.0 to 75.3 ps ahead at FF; the leaf ``clknet_leaf_84_core_clk`` has 4 sinks,
       worst slew 19.3 ps at TT (new sink 16.4 ps); the new sink arrives 1.6 ps before its leaf's
       others and 4.4 ps before the tree's mean at TT (2.8 ps at FF); flop skew 25.8, 20.6 and
       19.6 ps at SS, TT and FF with and without it
   * - the ECO stage's timing
     - setup 28.6 ps at SS and hold 9.5 ps at FF in the functional mode, shift 81.1 ps; the new
       register's input 537.4 ps of setup and 77.9 ps of hold at FF, the chain link behind it 32.3
       ps of hold at FF
   * - sign-off slack and electrical with the ECO configuration
     - passed: setup 26.6 ps, hold 6.1 ps
   * - sign-off's frozen check (``metal-eco-flop-trial-signoff``)
     - failed: masks M4 to M6 and V3 to V5 differ, by the changed nets ``_00854_``, ``_43027_`` and
       ``net6179`` (for example ``VIA56 gone from 212.748 186.96`` on ``_43027_``)
   * - mask comparison (``metal-eco-masks``)
     - failed: M1 to M6 and V1 to V5 differ

No neighbour moved. The masks above M3 change because each net whose pins change is routed anew from
nothing: the tap net ``_00854_`` loses the link's pin, the clock leaf gains the new sink, and their
old wiring on M4 to M6 goes with them (design review R40). The ECO configuration's frozen check
allows M1 to M3, so this trial, as built, would not pass a metal-only ECO's sign-off; an ECO that
uses a spare flip-flop must keep the leaf's and the tap's wiring and add only branches, or take the
upper masks too. Equivalence, scan shift, spares and the clock figures hold.

Core reset synchronizer
-----------------------

The synchronizer's recovery and removal were measured by ``make reset-slack`` on the release
layout (after) and on a full flow of the same commit with ``reset_sync_region {}`` (before, the
synchronizer placed freely; in a copy of the working tree). Slack in ps, functional mode, at the
first stage (the second reads the same within 0.2 ps); ``delay`` is the reset's arrival at the pin:

.. list-table::
   :header-rows: 1

   * - corner
     - recovery before
     - recovery after
     - removal before
     - removal after
     - reset wire delay before, after
   * - SS
     - 61.8
     - 107.9
     - 397.0
     - 357.8
     - 52.3, 18.7
   * - TT
     - 97.9
     - 125.3
     - 393.4
     - 374.5
     - 38.3, 13.9
   * - FF
     - 116.0
     - 134.7
     - 394.2
     - 379.6
     - 30.2, 11.2

In the release run sign-off reads 100.7 ps of recovery at SS and 380.7 ps of removal at FF. In
Release 1.2 (the cells of Release 1.1) the synchronizer stood about 25 um from its pin by the
placer's choice, with 18.6 to 21.2 ps of internal delay at SS (integration notes, Clocks and resets)
and 84.2 ps of recovery at SS in sign-off. The region now holds what was the placer's choice: placed
freely in this flow the synchronizer took 52.3 ps of wire. Removal falls by the wire saved and keeps
over 350 ps.

DRC windows
-----------

Sign-off's DRC judges a draw of 145 of the die's 722 windows (a grid of 38 by 19), and ``--seed``
draws others. ``make drc-screen DRC_SCREEN_SEEDS="default 1-60" DRC_SCREEN_PARALLEL=5`` stopped
each seed's run once its deck started and recorded the windows that it drew, on the GDS of the
first release run (61 seeds, 2 to 3 minutes each, ``runs/drc_screen_1_3.tsv``, generated). The
draws are far from uniform: together the 61 seeds draw 663 windows, and 59 windows none of them.
``make drc-plan`` then ordered the seeds by the windows that each adds (53 draws besides the
default to reach the 663) and failed, as it must, naming the 59. Each draw takes 26 to 30 minutes
at 3 threads, so the first 19 seeds of the plan were run, side by side within 9 to 15
cores, each in its own folder (``make drc-draws DRC_SEEDS=... DRC_JOBS=3 DRC_CPUS=9``), and
``make drc-coverage`` placed every draw's window files on the grid::

    draw                     status           windows   new violations
    signoff                  pass                 145   145          0
    seed_24                  pass                 145    72          0
    seed_20                  pass                 145    46          0
    seed_12                  pass                 145    39          0
    seed_31                  pass                 145    28          0
    seed_48                  pass                 145    23          0
    seed_10                  pass                 145    22          0
    seed_5                   pass                 145    21          0
    seed_3                   pass                 145    18          0
    seed_8                   pass                 145    18          0
    seed_29                  pass                 145    16          0
    seed_7                   pass                 145    14          0
    seed_37                  pass                 145    13          0
    seed_60                  pass                 145    13          0
    seed_34                  pass                 145    12          0
    seed_21                  pass                 145    10          0
    seed_18                  pass                 145     9          0
    seed_26                  pass                 145     9          0
    seed_27                  pass                 145     9          0
    seed_32                  pass                 145     9          0
    together: 546 of 722 windows (75.6%)

Every finished draw passed with 0 violations; no draw was left unfinished. ``make drc-coverage``
fails and lists the 176 windows that no draw covered (column,row):

::

    0,1 0,5 0,6 0,7 0,8 0,9 0,13 0,15 0,18 1,0 1,1 1,3 1,5 1,6 1,7 1,8 1,9 1,13 1,14 1,15 1,17 1,18
    2,0 2,1 2,3 2,7 2,14 2,15 2,16 2,18 3,1 3,5 3,6 3,7 3,11 3,15 4,1 4,2 4,15 4,18 6,3 6,12 6,16
    6,17 6,18 7,0 7,5 7,6 7,7 7,13 7,14 7,16 7,17 7,18 8,0 8,1 8,2 8,3 8,4 8,5 8,6 8,7 8,14 8,16
    10,16 11,4 11,11 11,12 11,14 12,2 12,3 12,4 12,14 13,2 14,1 14,3 14,4 15,3 15,5 16,5 17,1 17,4
    18,2 18,4 18,11 18,17 19,17 21,0 21,15 21,16 21,17 22,3 22,6 22,11 22,12 22,13 22,15 23,0 23,2
    23,3 23,4 23,5 23,6 23,12 23,13 23,15 23,16 23,17 24,3 24,4 24,16 25,0 25,17 26,2 26,9 26,14
    26,16 27,0 27,4 27,5 27,7 27,10 27,12 28,1 28,3 28,4 28,12 28,13 28,16 29,0 29,1 29,4 29,11
    29,12 29,14 29,15 32,4 32,6 32,7 32,12 32,13 32,15 32,17 32,18 33,0 33,1 33,3 33,4 33,5 33,6
    33,16 33,17 34,0 34,4 34,8 34,9 35,1 35,2 35,9 35,10 35,18 36,5 36,9 36,12 36,15 36,16 37,1 37,2
    37,3 37,4 37,8 37,10 37,12 37,13 37,14 37,18

The time did not allow the remaining plan (34 more draws) nor new seeds for the 59 windows
that no screened seed draws. The default draw is the release run's own (on the first release
run's GDS, equal to the released one but for its time stamps).

Design review R32 and R33
-------------------------

The cases of R32 and R33 run in a bench of their own under ``tests/review`` (the main bench is
locked). On this commit, with the RTL of Release 1.2:

- ``make -f tests/review/review.mk review-cases``: all seven cases pass on the RTL
  (``aging_head``, ``revisit_issue``, ``held_stream``, ``reset_stages``, ``learn_en_off``,
  ``back_to_back``, ``after_clear``).
- ``review-four-state``: ``after_clear`` passes in four states on the RTL.
- ``review-netlist NETLIST=`` the release run's final netlist: ``after_clear`` passes in four
  states (14 group requests, ``LEARN_DROPS`` 14, first request at edge 260 after the release).

The rows R32 and R33 of the design review carry these results.

Timing models against Release 1.2
---------------------------------

The hand-off models were compared with Release 1.2's, rebuilt for this comparison from a clean
worktree of 41431c9 with ``make -f flow/flow.mk final THREADS=4 && make handoff THREADS=4`` (its
pin table equals the committed reference), by ``scripts/compare_views.py`` (``--before`` and
``--after`` with the slow, typical and fast models). Minimum periods (ps):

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

Port arcs at slow (first table value, range over the group's ports, ps):

.. list-table::
   :header-rows: 1

   * - ports, arc
     - Release 1.2
     - Release 1.3
   * - ``core_clk`` clock-tree path, longest and shortest
     - 475.8, 289.8
     - 371.1, 193.2
   * - ``lookup_key`` setup, hold
     - -288.4 to -240.7, 333.2 to 373.4
     - -188.0 to -148.1, 236.9 to 271.5
   * - ``learn_key`` setup, hold
     - -280.8 to -247.3, 342.2 to 372.6
     - -203.1 to -152.1, 239.7 to 282.6
   * - ``stream_in0_data`` setup, hold
     - -249.5 to -162.8, 327.3 to 360.3
     - -171.6 to -73.8, 230.6 to 266.3
   * - ``lookup_result_port`` clock to output
     - 561.4 to 688.9
     - 453.2 to 559.3
   * - ``learn_ready`` clock to output
     - 582.0 to 604.2
     - 495.1 to 518.6
   * - ``scan_out`` (``core_clk``) clock to output
     - 568.4 to 731.5
     - 454.4 to 607.5
   * - ``core_rst_n`` recovery, removal
     - -428.1, 496.5
     - -334.5, 396.1
   * - ``reg_wdata`` setup, hold (``reg_clk``)
     - -17.0 to 8.8, 39.4 to 62.2
     - 1.5 to 34.4, 12.3 to 40.9

Every arc moved with the flops' insertion delay, about 100 ps less at slow: outputs come earlier,
inputs need to arrive later for hold and may arrive later for setup. The ``core_clk`` minimum
period rose by 4.6 ps at slow and 35.8 ps at fast, and stays under 840 ps. The full table (66 rows
a corner) was read, not committed.

Not run, open or estimated
--------------------------

- Missed targets: skew at SS in sign-off (26.6 ps), hold at FF (6.9 ps), setup at SS (28.0 ps; shift
  98.0 ps) and the logic's power (-3.4%), with their attempts above. A third attempt on hold (an
  ECO margin between 10 and 13 ps) and any attempt on the clock tree's power were not run.
- DRC covered 546 of the 722 windows (75.6%) in 20 draws, 0 violations; 176 windows were judged by
  no draw, 59 of them drawn by none of 61 screened seeds.
- The spare flip-flop trial fails the ECO configuration's frozen check and the mask comparison
  (masks up to M6; design review R40). R41's fix was not run on a buffered chain link; R42 holds on
  two of 43 spares; R46 is open.
- The layout's timer reads hold at FF up to 2.6 ps better than sign-off on paths between gated
  branches; the ECO's margin of 10 ps does not cover it there.
- Not run on this layout: the four-instance bench with the final netlist (the bench runs on the
  RTL), a power run at SS, and any check of the abstract's obstructions against the chip's
  routing (they are drawn from the layout and listed by ``make handoff-compare``).
- The scripts' figures of the trials are from the layout's own timer; sign-off ran on the release
  layout, on trial s1 (slack and electrical only) and on the flop trial (frozen, slack and
  electrical).
