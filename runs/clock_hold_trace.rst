Clock insertion, skew, hold buffers and repair cells of Release 1.2
===================================================================

Sign-off of Release 1.2 gives the flops of ``core_clk`` 460.0 ps of insertion delay at SS
(260.7 ps at FF) and 32.8 ps of skew at SS, and the routed netlist holds 3,941 hold buffers and
8,082 repair buffers and gates, with 19.2% of the placed cells in SLVT. This record traces each
figure to the cells and stages that make it, on the base layout of Release 1.2, whose cells are
those of the ECO layout.

Runs
----

Every figure below comes from these runs on the stage databases of the release build, unless a
line names sign-off. Nothing was rebuilt.

* ``scripts/clock_trace.tcl`` walks ``core_clk`` from its port through every buffer and clock
  gate, and writes each cell's level, master, input and output arrival, its net's length and
  non-default rule, and each sink's arrival. It ran in the place-and-route tool
  (``$(PNR_RUN)``, 2 threads) on the clock tree stage with the placement estimate and on the
  routed ECO stage with its extracted parasitics, one corner a session, with ``func.sdc``::

    FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=2 SDC_FILE=constraints/func.sdc \
      STAGE_DIR=build/flow/eco OUT_DIR=OUT/eco CORNER=slow $(PNR_RUN) scripts/clock_trace.tcl

* ``scripts/hold_trace.tcl`` times the shortest path through each hold buffer on the routed ECO
  stage at FF in the functional mode, and writes its start, end and slack. It also wrote the
  full path reports quoted below.
* ``scripts/clock_hold_tables.py`` makes the tables of this record from those files and from
  the stage netlists (synthesis, placement, detailed placement, clock tree, routing, ECO). It
  stops when a netlist or a trace file is missing (tried with a missing netlist and with an
  empty trace folder).
* The stage logs and ``clock_tree.txt`` of the clock tree stage, and the sign-off report and
  per-sink timing of the Release 1.2 release run.

The layout's timer and sign-off agree on the earliest and latest flops at SS, but sign-off
extracts the layout itself:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` flops at SS
     - mean (ps)
     - earliest (ps)
     - latest (ps)
     - skew (ps)
   * - clock tree stage, placement estimate
     - 456.1
     - 443.5
     - 465.7
     - 22.2
   * - routed, layout's extraction
     - 460.9
     - 440.2 (``u_registers.cmd_port[1]``)
     - 476.4 (``u_merge.gen_lane[2].lane[66]``)
     - 36.2
   * - sign-off, release run
     - 460.0
     - 441.1 (``u_registers.cmd_port[1]``)
     - 473.9 (``u_merge.gen_lane[2].lane[66]``)
     - 32.8

Insertion delay
---------------

Every flop is 14 or 15 cells from the port: 7 delay buffers, the tree builder's root and 6 or 7
levels below it, with clock gates counted as levels. 1,415 flops hang at level 14 and 5,868 at
level 15. Cells make 429 ps of the mean flop's 461 ps at SS and wires 32 ps (230 and 31 ps at FF).

.. list-table:: Register tree, routed and extracted
   :header-rows: 1

   * - level
     - cells
     - masters
     - wire, cell at SS (ps)
     - output at SS (ps)
     - wire, cell at FF (ps)
     - output at FF (ps)
     - net (um)
   * - 1 to 6 (``register_clock_delay_6`` to ``_1``)
     - 1 each
     - BUFx4f
     - 3.5 then 0.1, 16.3 to 18.3
     - 21.8 to 104.6
     - 2.1 then 0.1, 9.2 to 10.2
     - 12.3 to 59.2
     - 0 to 2
   * - 7 (``register_clock_delay_0``)
     - 1
     - BUFx4f
     - 0.1, 25.1
     - 129.7
     - 0.1, 12.6
     - 71.9
     - 57
   * - 8, root (``clkbuf_0_core_clk``)
     - 1
     - BUFx12
     - 4.0, 32.3
     - 166.0
     - 3.9, 17.7
     - 93.5
     - 58
   * - 9
     - 1
     - BUFx4
     - 4.0, 55.2
     - 225.2
     - 3.8, 28.2
     - 125.5
     - 124
   * - 10
     - 3
     - BUFx4, x8, x12
     - 4.6, 46.6
     - 272.5 to 279.8
     - 4.6, 23.4
     - 152.3 to 155.7
     - 63
   * - 11
     - 4
     - BUFx8, x12
     - 3.5, 37.9
     - 311.7 to 322.7
     - 3.5, 20.3
     - 175.2 to 180.6
     - 84
   * - 12
     - 18
     - mostly BUFx12
     - 3.1, 37.1
     - 350.8 to 367.9
     - 3.2, 20.1
     - 197.0 to 206.5
     - 67
   * - 13
     - 84 (14 clock gates)
     - BUFx8, x12, ICG
     - 4.1, 32.3
     - 380.5 to 423.3
     - 4.2, 17.8
     - 211.1 to 238.1
     - 21
   * - 14
     - 194 (47 clock gates)
     - BUFx4, x8, x12, ICG
     - 2.4, 34.9
     - 410.2 to 470.2
     - 2.5, 18.7
     - 228.6 to 265.4
     - 41
   * - 15, leaves
     - 569 (1 clock gate)
     - BUFx4 334, BUFx8 232
     - 2.1, 36.1
     - 444.5 to 473.2
     - 2.1, 19.9
     - 250.2 to 268.1
     - 18
   * - flop clock pins
     - 7,283
     -
     - 0.8 mean
     - 440.2 to 476.4
     - 0.9 mean
     - 248.8 to 268.8
     -

Wire and cell are level means, the wire being the delay from the driver's output to the cell's
input. Net lengths are the routed means.

The delay chain stands between the port and the tree builder's root. The tree stage builds it
until the flops' mean arrives ``macro_clock_fast_offset`` less ``macro_clock_route_shift``
(65 less 2 ps) after the latest macro clock pin at FF. Without it the flops arrived 10.5 ps before
the latest macro. The first BUFx4f took the register tree's load off the port net, so the macros
arrived 8 ps sooner, and the step of 8.9 ps that it measured put six more in one pass. Seven met
the stage's 63 ps and no buffer was swapped to the RVT flavour. From the clock tree stage's log::

    macro clock: 0 delay buffers, 0 slow, flops' mean 193.5 ps, latest macro 204.0 ps at the fast corner
    macro clock: 1 delay buffers, 0 slow, flops' mean 202.4 ps, latest macro 195.9 ps at the fast corner
    macro clock: 7 delay buffers, 0 slow, flops' mean 259.2 ps, latest macro 196.0 ps at the fast corner
    clock at fast: flops 7283, mean 259.2 ps, skew 15.9 ps, macro offset 63.2 to 79.6 ps

The chain costs 129.7 ps at SS and 71.9 ps at FF up to the root's input wire. The six buffers
next to the port take 16.3 to 18.3 ps each at SS (9.2 to 10.2 ps at FF), and the last takes
25.1 ps (12.6 ps) because it drives the 57 um wire to the root. On the routed layout the macros
arrive 69.0 to 84.8 ps before the flops' mean at FF.

The macro tree's latest pin at FF is ``u_learn.u_age1.u_macro``:

.. list-table:: Macro tree to ``u_learn.u_age1``, output arrival of each stage (ps)
   :header-rows: 1

   * - stage
     - master
     - net (um)
     - SS
     - FF
   * - ``macro_clock_root_buffer``, beside the port
     - BUFx12
     - 46
     - 30.1
     - 17.1
   * - ``macro_clock_trunk_0`` at (170, 46) um
     - BUFx12
     - 57
     - 61.6
     - 36.4
   * - ``macro_clock_trunk_1`` at (180, 94) um
     - BUFx12
     - 127
     - 100.8
     - 59.8
   * - tree builder, level 1 (2 buffers)
     - BUFx12
     - 206
     - 151.9
     - 91.0
   * - tree builder, level 2 (3 buffers)
     - BUFx8
     - 20
     - 201.5
     - 124.8
   * - tree builder, level 3 (6 buffers)
     - BUFx12
     - 226
     - 237.4
     - 143.9
   * - leaf buffer (22, one for each macro)
     - BUFx12
     - 18
     - 299.0
     - 183.9
   * - macro clock pin
     -
     -
     - 307.2
     - 191.5

The trunk's nets carry the ``clock_trunk`` rule and the tree builder's first two levels
``CTS_NDR_1``, mostly on M6 and M7. At SS the latest macro is ``u_learn.u_pair1_high`` at 311.8 ps.

The 70 um limit (``register_tree_buffer_distance``) lengthens the register tree. With it the tree
builder reported a path depth of 7 to 8 and 786 buffers, 332.8 to 352.7 ps at SS before the
chain. The trial build xC, with the same settings but no limit, reported a depth of 5 to 6 and
695 buffers, 263.9 to 290.6 ps and 26.7 ps of skew::

    limit 70 um:  Created 786 clock buffers.  Path depth 7 - 8  Latency 332.8 - 352.7 ps, skew 19.9 ps
    no limit:     Created 695 clock buffers.  Path depth 5 - 6  Latency 263.9 - 290.6 ps, skew 26.7 ps

So the limit adds two levels and about 65 ps to every flop at SS. Because the delay chain is sized
against the macros, the chain does not shrink by it. The placement of trial xC was not compared
with the release's.

Skew
----

The tree stage's estimate puts every clock wire at M5's resistance and each net at its pins'
half perimeter. Routing changes each flop's arrival at SS by -13.1 to +15.9 ps (mean +4.8 ps):

.. list-table:: Routed less estimated arrival, added at each level, over the flops behind it (ps, SS)
   :header-rows: 1

   * - levels
     - mean
     - least
     - most
     - nets they drive, routed
   * - 1 to 6 (chain)
     - -0.6 in all
     - 
     - 
     - M2, under 2 um
   * - 7 and 8 (chain's last, root)
     - -2.4 in all
     - 
     - 
     - M7 and M6, 57 and 58 um, the root's with ``CTS_NDR_0``
   * - 9
     - +2.6
     - 
     - 
     - M6, 124 um routed for 111 um estimated, ``CTS_NDR_0``
   * - 10 to 12
     - +2.5 in all
     - -3.3
     - +2.8
     - M6 and M7, levels 10 and 11 with ``CTS_NDR_0``
   * - 13 to 15
     - +2.7 in all
     - -2.8
     - +6.0
     - no rule, the nets into flops 85% on M2 to M4
   * - flop pin
     - +0.2
     - -7.7
     - +2.6
     -

The upper levels on M6 and M7 come out faster than the M5 estimate, and the same for every flop.
The lower levels differ by branch, and that sets the skew. The 665 leaf nets that drive flops
average 19.1 um routed against 14.2 um estimated, and 10,784 of their 12,703 um lie on M2 to M4,
below the clock layers M5 to M7, where the flops' pins are reached. No leaf net has a
non-default rule. By the change, 7,283 flops fall as follows: -15 to -10 ps 37, -10 to -5 ps 520,
-5 to 0 ps 578, 0 to 5 ps 2,230, 5 to 10 ps 2,979, 10 to 15 ps 928 and 15 to 20 ps 11.

The two ends of the spread lie behind clock gates:

* Earliest, ``u_registers.cmd_port[1]`` (440.2 ps): its clock gate ``u_registers.u_port_gate``
  at level 14 drives 9 flops over 31 um on M3 and M4, with no leaf buffer after it. The gated
  counters of ``u_registers`` (``gen_counter[0]``, 443.5 ps) were earliest at the tree stage.
* Latest, ``u_merge.gen_lane[2].lane[66]`` (476.4 ps): the lane gate ``u_merge.gen_lane[2].u_lane_gate``
  at level 13 is followed by two buffers of its own, the last a BUFx12 that drives 27 flops over
  57.8 um, on M2 to M7. The merge lanes gained most from routing (``lane[50]`` +15.9 ps).

From the tree stage's 22.2 ps, routing makes 36.2 ps in the layout's timing, 14 ps more, and 32.8
ps in sign-off's extraction, about 10 ps more. The tree builder itself expected 23.4 ps from routing
(``CTS-0912``). At FF the skew grows from 15.2 to 20.0 ps and at TT sign-off reads 22.2 ps.

Hold buffers
------------

The 3,941 hold buffers (``hold*``) are BUFx2 and BUFx4 of RVT (2,960 and 978) and three BUFx2
of SLVT. Every one was added in the functional mode, and the shift mode's passes found no violation
at any stage.

.. list-table:: Hold buffers by stage
   :header-rows: 1

   * - stage
     - added
     - from the log
   * - clock tree
     - 3,142
     - 38 inside setup repair, then 3,104 for 1,309 ends, to 10.0 ps at FF
   * - global route
     - 742
     - 229 inside setup repair, then 513 for 452 ends, to 10.0 ps at FF
   * - routed ECO
     - 57
     - for 70 ends under 10 ps after extraction, to 10.1 ps at FF

Each buffer is classed by the shortest path through it on the routed layout at FF:

.. list-table:: Hold buffers by path
   :header-rows: 1

   * - path
     - clock tree
     - route
     - ECO
     - total
     - ends
     - per end
   * - ``stream_in*`` to data pins
     - 2,324
     - 369
     - 7
     - 2,700
     - 706
     - 3.8
   * - flop to scan-in pin
     - 343
     - 51
     - 18
     - 412
     - 406
     - 1.0
   * - ``lookup_*`` to data pins
     - 184
     - 57
     - 1
     - 242
     - 60
     - 4.0
   * - ``learn_*`` to data pins
     - 218
     - 4
     - 16
     - 238
     - 73
     - 3.3
   * - flop to data pin
     - 26
     - 170
     - 2
     - 198
     - 144
     - 1.4
   * - macro read data to flop
     - 0
     - 79
     - 0
     - 79
     - 49
     - 1.6
   * - ``scan_in*`` to scan-in pins
     - 26
     - 11
     - 6
     - 43
     - 14
     - 3.1
   * - ``reg_*`` to data pins
     - 15
     - 1
     - 7
     - 23
     - 16
     - 1.4
   * - ``stream_out_ready`` to data pins
     - 6
     - 0
     - 0
     - 6
     - 3
     - 2.0

Input ports take 3,252 of the buffers (82.5%). The stream ports alone take 2,700 because their
bits run almost straight into the merge's ``slot0`` and ``slot1`` registers of each stream (706
ends). By port the most are ``stream_in2_data`` 765, ``stream_in3_data`` 685, ``stream_in1_data``
666, ``stream_in0_data`` 571, ``lookup_key`` 242 and ``learn_key`` 206.

An input's hold is counted from the reference register's early clock, derated by 0.95, with the
10 ps share given to the chip. The capture register's clock is late, derated by 1.05, and the two
clock paths share no pessimism removal, so about 10% of the 260 ps insertion stands against every
input at FF. One stream path, two buffers long::

    243.24 ^ u_merge.gen_stream[1].slot0[52]$_DFF_P_/CLK   (reference, early)
    -10.00  233.24 v input external delay
    289.20 v _73288_/Y (AO32x1_ASAP7_75t_L)                 (port, input486, two NOR2 and the slot mux)
    316.76 v u_merge.gen_stream[3].slot0[91]$_DFF_P_/D     (after hold13783 and hold13784)
    279.21 ^ u_merge.gen_stream[3].slot0[91]$_DFF_P_/CLK   (capture, late)
      8.00  clock uncertainty
      0.00  clock reconvergence pessimism
      5.33  292.54   library hold time
     24.22  slack (MET)

The clocks are 36.0 ps apart here, and with the share, the uncertainty and the hold time the
path needs 59.3 ps against its 56 ps of logic, plus the repair's 10 ps margin. A BUFx2 of RVT
gives about 11.4 ps at FF, so an input end takes three or four. The scan inputs are the same case
(``scan_in[7]`` into ``gen_bank[6]``'s chain needs four, added at all three stages).

Flop-to-flop paths get the pessimism removed up to the point where the two clock paths part.
Scan hops from one leaf to another are a flop's QN straight into the next SI, and take one buffer
each: ``gen_bank[4]...entry[20]`` to ``gen_bank[5]...entry[66]`` has launch at 245.8 ps, capture
at 275.1 ps, 15.5 ps removed and a hold time of 4.9 ps. Of the 198 flop-to-data-pin buffers, 186 lie
within one bank, from its ``gen_entry`` registers into ``buffer_data`` (156) or another entry (39
in all), and 170 came at global route. The 79 buffers on the macros' read data
(``rd_out`` to ``buffer_data``) came at global route and keep 105.5 ps of slack or more on the routed
layout, so what they mended was not traced.

Repair cells
------------

The repair cells of the routed netlist are 6,239 ``rebuffer`` and 106 ``load_slew`` buffers and
1,737 ``remap`` gates, 8,082 in all (Release 1.0 had 7,311). By the first stage that holds them:

.. list-table::
   :header-rows: 1

   * - kind
     - placement
     - detailed placement
     - clock tree
     - route
     - total
   * - ``rebuffer`` buffers
     - 3,857
     - 800
     - 887
     - 695
     - 6,239
   * - ``load_slew`` buffers
     - 0
     - 66
     - 5
     - 35
     - 106
   * - ``remap`` gates
     - 0
     - 645
     - 578
     - 514
     - 1,737

Placement's timing-driven passes repair slew, load and fanout on their own and put in 6,351
buffers (+6.78% of area), of which 3,857 remain. Each later stage repairs the design rules first
and then setup, with ``setup_margin`` (80 ps) at detailed placement and the clock tree stage and
``route_setup_margin`` (20 ps) at global route. Setup repair takes out buffers as well as adding
them and swaps most cells for another size or flavour:

.. list-table::
   :header-rows: 1

   * - stage
     - design rules
     - setup repair
   * - detailed placement
     - 216 buffers for 62 slew misses, 129 resized
     - 1,225 ends, worst -43.1 ps. 1,370 buffers in, 1,984 out, 551 cones rebuilt, 34,588
       resized (23,902 of them in flavour)
   * - clock tree
     - 10 buffers for 6 slew misses, 1 resized
     - 2,906 ends, worst -75.1 ps at ``gen_bank[4].u_bank.u_high.u_macro/ce_in``. 1,242 buffers
       in, 902 out, 442 cones rebuilt, 24,953 resized (17,117 in flavour). 142 ends short of the
       margin, setup slack 8.0 ps at SS
   * - global route
     - 51 buffers for 3 slew misses, 71 resized
     - 20 ends, worst -31.8 ps. 842 buffers in, 629 out, 345 cones rebuilt, 9,023 resized (3,128
       in flavour). Setup slack 25.8 ps at SS

At the clock tree stage the worst ends are macro inputs (``ce_in``) and the merge's slot clock
gate enables (``u_merge.gen_stream[0].u_slot0_gate.u_icg/ENA``). The repair reports that it was
unable to meet the margin at every end, and 142 ends kept less than 80 ps, the worst of them
8.0 ps at SS.

SLVT share
----------

SLVT counts placed cells, spare cells and ties included, and leaves out macros, taps, fill and
decaps:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - SLVT
     - share
     - SLVT cells by kind
   * - synthesis
     - 41,188
     - 2,696
     - 6.5%
     - logic 2,696
   * - placement
     - 48,549
     - 5,086
     - 10.5%
     - logic 3,179, repair buffers 1,199, port buffers 708
   * - detailed placement
     - 48,158
     - 8,252
     - 17.1%
     - logic 5,298, repair buffers 1,739, repair gates 507, port buffers 708
   * - clock tree
     - 52,395
     - 9,015
     - 17.2%
     - logic 5,510, repair buffers 2,024, repair gates 773, port buffers 708
   * - route and ECO
     - 53,474 and 53,531
     - 10,259
     - 19.2%
     - logic 6,313, repair buffers 2,072, repair gates 1,163, port buffers 708, hold buffers 3

Every port buffer is a BUFx3 of SLVT. The largest step comes from setup repair at detailed
placement, which changed the flavour of 23,902 cells. Setup repair at the clock tree stage and at
global route brings the rest, and hold repair adds RVT cells, which lower the share a little.

Not checked
-----------

* The level count without the 70 um limit comes from trial xC, whose placement was not compared
  with the release's, and the register tree was not rebuilt.
* Skew was split by level in the layout's timer only. Where sign-off's extraction differs from the
  layout's (32.8 against 36.2 ps) was not traced.
* Each hold buffer is classed by the shortest path through it on the final layout, which need not
  be the path that it was added for at its own stage. The 79 buffers on macro read data and the
  shift mode's paths were not traced further.
* The repair cells were counted by name and stage, not traced to their paths.
