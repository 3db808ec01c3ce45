Release 1.4
===========

Release 1.4 adds the chip's 1.25 GHz speed grade: one layout, at Release 1.3's outline, pins and
pin order, signed off with ``core_clk`` at 800 ps (configuration ``arles_l2t_1250``) and at 840 ps
(``arles_l2t``). The layout is built with the 800 ps constraints. Release 1.3 (b7dcf17) stays the
1.19 GHz release and stays buildable from its commit.

Release run
-----------

The release commit is f6568ec. A clean clone of it built the block and signed it off at both
grades with::

    git clone <repository> rel14 && cd rel14 && make release THREADS=8

in 53 minutes (3,168 s; the two grades' sign-offs side by side, four threads each)::

    PASS  drc          3 of 3 items passed, 2519 s     (1.25 GHz; 2482 s at 1.19 GHz)
    PASS  record       23 of 23 items passed, 0 s     (both grades)
    SIGNOFF PASS arles_l2t_1250: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS arles_l2t: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    clock check: passed
    clock-figures PASS on build/flow/eco
    minimum period (slow/typical/fast, ps): core_clk 769.5/627.9/576.1, reg_clk 842.4/571.3/418.0
    hand-off check: pass
    outline and pins: the same as the released abstract (5891 lines)
    pin table: the same as the released table (714 pins)
    abstract compare: passed

The lock check has no locked copies to compare in a clone outside the project's own checkout and is
not applicable there; ``signoff lock`` in the checkout passed (``LOCK PASS``, 6 locked files).
``make handoff-compare-bad`` in the release clone (``learn_key[5]`` moved by one track) failed as it
must. Before the release, sign-off with ``--record`` of each configuration on trial a10's layout
(every check but DRC) wrote the 1.25 GHz grade's first rows into ``runs/signoff.csv`` and renewed
the 1.19 GHz grade's, committed as f6568ec. The release run's final DEF and netlists are byte for
byte those of trial a10, and its GDS equals a10's record by record but for the time stamps of its
library and cells (11,529,202 records, 305 time stamps differ; a one-off comparison, which fails as it must
on trial a4's GDS). The project's scripts ran on a10, and the DRC draws below on a10's GDS.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - Release 1.3
     - Release 1.4
     - met
   * - SIGNOFF PASS with nothing open at 800 ps and at 840 ps, ``--release``, one layout
     - 840 ps only
     - both
     - yes
   * - setup at SS in sign-off at 800 ps, at least +10 ps func; shift met
     - +28.0 ps at 840 ps
     - +10.5 ps func, +83.0 ps shift
     - yes
   * - hold at least +8 ps at SS and FF, both modes, both grades
     - 18.9 and 6.9 ps
     - 13.1 and 8.7 ps in every mode and grade
     - yes
   * - hand-off model, ``core_clk`` minimum period at slow, at most 800 ps
     - 807.6 ps
     - 769.5 ps
     - yes
   * - routed functional cells, at most 52,000 (placed against 48,000), spares apart
     - 49,973 (47,032)
     - 50,181 (47,046)
     - yes
   * - SLVT, at most 15% of routed cells
     - 5.0%
     - 6.4%
     - yes
   * - logic power at 1.25 GHz, at most 25.0 mW
     - 22.7 mW at 1.19 GHz
     - 24.87 mW (clock tree 5.22, flops 7.84, other 11.81; internal 12.67, switching 12.13,
       leakage 0.08)
     - yes
   * - drop per rail within 2%
     - 0.86% VDD, 0.74% VSS
     - 1.05% VDD, 1.34% VSS at 1.25 GHz
     - yes
   * - every clock net within 60 ps at TT
     - 55.5 ps
     - 56.9 ps
     - yes
   * - macro offset at FF, aim 65 ps, floor 50 ps
     - 67.0 to 75.3 ps
     - 68.4 to 78.5 ps
     - yes
   * - flop skew at SS in sign-off, reported beside Release 1.3's
     - 26.6 ps
     - 18.4 ps
     - reported

Every target is met; none needed the three attempts that a miss would. The closest are setup at SS
(0.5 ps over its target) and hold at FF (0.7 ps over), which trade against each other at the
stream inputs (trials a8, a10 and a12), and logic power (0.13 mW under its bound).

Figures before and after
------------------------

Release 1.3's figures are those of its release run; Release 1.4's are of the release layout (the
release run's netlist and DEF equal trial a10's, on which the project's scripts ran). Sign-off's
figures are from its report at each grade; the layout's timer's from ``make clock-figures``,
``make port-slack`` and ``make cell-kinds``.

.. list-table:: Setup and hold in sign-off (ps)
   :header-rows: 1

   * - mode, corner
     - Release 1.3, 840 ps: setup / hold
     - Release 1.4, 800 ps: setup / hold
     - Release 1.4, 840 ps: setup / hold
   * - func, SS
     - 28.0 / 18.9
     - 10.5 / 13.1
     - 50.5 / 13.1
   * - func, TT
     - -
     - 101.0 / 15.2
     - 121.0 / 15.2
   * - func, FF
     - - / 6.9
     - 113.8 / 8.7
     - 133.8 / 8.7
   * - shift, SS
     - 98.0 / 18.9
     - 83.0 / 13.1
     - 123.0 / 13.1
   * - shift, TT
     - -
     - 308.0 / 15.2
     - 348.0 / 15.2
   * - shift, FF
     - - / 6.9
     - 434.9 / 8.7
     - 474.9 / 8.7

Hold does not depend on the period, and both grades read it alike. The worst setup at SS at 800 ps
is a stream input into a receive buffer (``stream_in0_data[30]`` into
``u_merge.gen_stream[0].slot0[88]`` in the layout's timer, 11.2 ps); the worst hold at FF is an
input into a flop with the inputs' 10 ps share given to the chip.

.. list-table:: Port slack by group at 800 ps, functional mode, layout's timer (``make port-slack``; hold beyond the inputs' 10 ps share)
   :header-rows: 1

   * - group
     - input setup SS
     - output setup SS
     - input hold FF
     - output hold FF
   * - lookup (340 ps)
     - 172.4
     - 82.1
     - 11.8
     - 45.8
   * - learn (380 ps)
     - 80.6
     - 195.0
     - 11.7
     - 50.6
   * - stream (460 ps)
     - 11.2
     - 105.5
     - 11.6
     - 24.4
   * - register (1,600 ps)
     - 1,707.7
     - 1,988.2
     - 11.3
     - 70.0
   * - scan (336 ps)
     - 66.2
     - 130.2
     - 12.9
     - 41.9

.. list-table:: Clock
   :header-rows: 1

   * - figure
     - Release 1.3
     - Release 1.4
   * - flops' insertion delay, mean, SS, TT, FF, layout's timer (ps)
     - 362.3, 269.7, 217.3 (sign-off)
     - 379.6, 279.8, 223.4 (sign-off's clock latency 379.7 at SS)
   * - flops' skew at SS in sign-off (ps)
     - 26.6
     - 18.4
   * - flops' skew, SS, TT, FF, layout's timer (ps)
     - 25.8, 20.6, 19.6
     - 16.0, 14.5, 14.4
   * - worst clock-pin slew at a flop, TT (ps)
     - 36.7
     - 41.0 (sign-off 39.8)
   * - worst slew on a clock net, TT (ps; at most 60)
     - 55.5
     - 56.9 (``macro_clock_hub_north_out``); next 56.0 (south hub), 51.0 and 50.8 (register tree
       leaves), 45.7 and 44.9 (learn engine's trunk and macro root)
   * - macros ahead of the flops' mean, FF (ps; aim 65, floor 50)
     - 67.0 to 75.3
     - 68.4 to 78.5 (SS 151.9 to 167.4, TT 97.8 to 109.9)
   * - delay chain at the register tree's root
     - 4 BUFx4f
     - 5 BUFx4f

.. list-table:: Timing models (``scripts/compare_views.py``), minimum period at slow, typical, fast (ps)
   :header-rows: 1

   * - clock
     - Release 1.3
     - Release 1.4
   * - ``core_clk``
     - 807.6, 672.6, 626.0
     - 769.5, 627.9, 576.1
   * - ``reg_clk``
     - 757.0, 519.2, 384.5
     - 842.4, 571.3, 418.0

.. list-table:: Cells (``make cell-kinds``)
   :header-rows: 1

   * - kind
     - Release 1.3 routed
     - Release 1.4 placed
     - Release 1.4 routed
   * - logic
     - 31,903
     - 31,564
     - 30,607
   * - flip-flops
     - 7,368
     - 7,368
     - 7,368
   * - clock tree
     - 782
     - 88
     - 834
   * - hold buffers and delay cells
     - 1,852
     - 0
     - 1,942 (1,548 laid at the tree stage, 190 at global route, 204 by the ECO, 31 taken out)
   * - repair buffers and gates
     - 6,131 and 1,229
     - 5,726 and 1,592
     - 6,041 and 2,681
   * - port buffers
     - 708
     - 708
     - 708
   * - functional cells (at most 52,000 routed)
     - 49,973
     - 47,046
     - 50,181
   * - spares
     - 602
     - 602
     - 602
   * - SLVT share (at most 15% routed)
     - 5.0%
     - 22.9%
     - 6.4%

.. list-table:: Power on the workload and drop (sign-off; the macros' power is an estimate)
   :header-rows: 1

   * - figure
     - Release 1.3, 1.19 GHz
     - Release 1.4, 1.25 GHz
     - Release 1.4, 1.19 GHz
   * - total (mW)
     - 181.6
     - 187.2
     - 182.4
   * - macros (mW)
     - 158.9
     - 162.3
     - 158.7
   * - logic: clock tree, flops, other (mW)
     - 22.7: 4.61, 7.13, 10.96
     - 24.87: 5.22, 7.84, 11.81 (target at most 25.0)
     - 23.68: 4.96, 7.46, 11.25
   * - logic: internal, switching, leakage (mW)
     - 11.38, 11.26, 0.07
     - 12.67, 12.13, 0.08
     - 12.05, 11.55, 0.08
   * - static drop, worst rail (at most 2%)
     - 0.86% VDD, 0.74% VSS
     - 1.05% VDD, 1.34% VSS
     - 1.00% VDD, 1.28% VSS

Against Release 1.3 at 1.19 GHz, the receive buffers and the clock gates' subtrees draw more,
because the slots load in every cycle in which they are free (trial a4: +0.52 and +0.62 mW at 1.19
GHz); closing slot 1 while its word leaves took a4's 25.65 mW at 1.25 GHz to the release's 24.87
mW, with the other changes of trials a6 to a10.

Other results: LVS clean at both grades (macros as black boxes); the equivalence proof of the final
netlist with the RTL passed; scan shift through all 16 chains and the four-state run passed on the
final netlist; the write queue's 24 shifts keep at least 11.1 ps of hold at FF in the layout's
timer (``make -f tests/review/review.mk entry-hold``), and no port input reaches a clock gate's
enable (``port-gate-enables``).

The Release 1.3 RTL and flow at 800 ps
---------------------------------------

Run b13 built the Release 1.3 RTL (taken from b7dcf17) with the Release 1.3 flow at
``CORE_PERIOD=800`` up to the routed layout (``make -f flow/flow.mk route RTL_FILES=...``, 4
threads). ``scripts/path_classes.tcl`` timed each stage's database at SS and
``scripts/path_classes.py`` grouped the setup endpoints by class (ends, worst slack, stages of the
worst path and of the deepest):

.. list-table:: Run b13, setup at SS at 800 ps
   :header-rows: 1

   * - stage
     - worst, TNS (ps)
     - class: ends, worst (ps), stages
     - worst path
   * - placement, repaired and legalized (ideal clocks)
     - +65.9, 0
     - no end under +60 ps
     - ``u_merge.gen_stream[0].slot0[5]`` to ``u_merge.gen_credit[2].credit[1]`` (update merge)
   * - clock tree, repaired (placement estimates, propagated clocks)
     - -28.0, -264.1
     - port to clock gate enable: 5, -28.0, 5 to 8; port to register: 28, -20.3, 9
     - ``stream_in0_data[1]`` to the enable of ``u_merge.gen_stream[0].u_slot0_gate``
   * - global route, before repair
     - -63.7, -2,542.1
     - macro read to compare: 20, -63.7, 8; port to register: 175, -36.0, 9; port to clock gate
       enable: 5, -28.6, 5 to 8; queue to macro write: 10, -15.3, 7 to 10
     - ``gen_bank[3].u_bank.buffer_data[33]`` to ``u_lookup.stage6_bucket_high[33]``
   * - global route, repaired (flow's report)
     - -11.4, -33.1
     - (the flow reports the worst alone)
     -
   * - routed, extracted
     - -3.3, -4.7
     - port to clock gate enable: 1, -3.3, 5; port to register: 1, -1.4, 8
     - ``stream_in0_data[1]`` to the enable of ``u_merge.gen_stream[0].u_slot0_gate``

No end failed in the classes clock crossing, register to clock gate enable, register to port, queue
match, hash, learn engine or update merge at any stage. The port-to-register ends are
``stream_out_ready`` into the output register's enable in ``u_stream_tx`` (176 flops behind one
port). The macro-read and queue-to-macro ends fail only on global routes before repair, which
buffers them; the stream slot gates' ends are the ones that repair did not mend, because the gate's
clock pin arrives ahead of the flops' mean, from which the 460 ps stream budget counts (88 ps ahead
at SS in Release 1.3's sign-off), and its setup time at SS is 74 ps. This is the path that Release 1.3 ended on at 840 ps.

RTL changes at 800 ps
---------------------

.. list-table::
   :header-rows: 1

   * - commit
     - path and slack that called for it
     - change
   * - 452fa44
     - ``stream_in0_data[1]`` into the enable of ``u_merge.gen_stream[0].u_slot0_gate``: -28.0 ps
       after the tree, -28.6 ps at global route, -3.3 ps routed (run b13)
     - The stream slots load by the count: slot 0 in every cycle in which the buffer is empty or
       its head leaves, slot 1 in every cycle with one word held; the stream's valid and data
       reach only the count, the ready and the slots' data pins.
   * - ee9e94b
     - ``learn_valid`` into the enables of ``u_learn.gen_intake[0..1].u_gate``: +91.8 ps at SS on
       trial a1, found by the fresh reading (design review R48)
     - The intake entry at the write pointer loads in every cycle in which ``learn_ready`` is high;
       no port input reaches a clock gate's enable.
   * - ea9ba9d
     - ``stream_out_ready`` into ``u_stream_tx.stream_out_data``: -36.0 ps at global route before
       repair in b13 (175 ends, 9 stages), -41.9 ps after the tree in trial a2b (179 ends)
     - The output and spare registers' next values are formed for both values of the ready, which
       drives the last select alone.
   * - 03af3f1
     - Power at 1.25 GHz on trial a4, 25.65 mW outside the macros against 25.0 mW; and
       ``stream_in2_data[2]`` into ``u_merge.gen_stream[2].count[1]``, -7.1 ps after the ECO on
       trial a6 (9 stages; 12 ends under 10 ps, all stream inputs)
     - Slot 1's gate stays closed while its one word leaves; the receive buffers' next count and
       ready are formed for both values of the push, which drives the last select alone.

The lookup latency stays 8 cycles, the bucket compare and hit select with the queue match stay in
one cycle, and the write queue's depth stays 4. No other class called for an RTL change: in the
class lists of trial a1's routed layout (ends up to +50 ps) and of trials a4, a6 and a8 after the
ECO (up to +25, +10 and +15 ps), no end of the macro read, hash, learn engine or clock crossing
classes appears; the queue match (2 ends on a1, +37.3 ps, 18 stages) and the queue's writes into
the macros (+29.1 ps on a1) met, and after the ECO only stream inputs were left in the lists.

The first full pass of the speed grade was trial a4 (RTL ea9ba9d) with its sign-off at both grades;
the one RTL change after it, 03af3f1, followed two reports (a4's power at 1.25 GHz and trial a6's
timing), and the RTL froze there. Later RTL changes need a report, a review or a failing test.

Trials
------

Every trial ran the whole flow at ``CORE_PERIOD=800`` with 8 threads (a5 with 6), each in its own
build folder; "tree", "global route" and "routed" are the flow's own slack reports at SS after
repair, "ECO" the routed ECO's at SS (setup) and FF (hold), and sign-off is the full run of both
configurations on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 8 34 11 11 11 12 13

   * - trial
     - change against the one before
     - tree (ps)
     - global route (ps)
     - routed (ps)
     - ECO, setup / hold (ps)
     - sign-off 800 ps, setup SS / hold FF (ps)
   * - b13
     - Release 1.3 RTL and flow at 800 ps
     - -28.0
     - -11.4
     - +0.6
     - not run
     - not run
   * - a1
     - the stream slots' gates (452fa44)
     - +9.4
     - +5.4
     - +29.1
     - 14.6 / 10.1
     - 14.3 / 6.8; slew failed (8 pins); 840 ps: 54.3 / 6.8
   * - a2
     - the learn intake's gates (ee9e94b); each group of clock gates whose registers load one
       another (a bank's queue entries, a stream's two slots) moved onto one leaf net after the
       tree; flavour recovery bounded by slew; ECO hold margin 12 ps
     - -26.3, skew 88.3
     - -71.0
     - -59.4
     - stopped
     - not run
   * - a2b
     - a2 without the leaf join
     - -41.9
     - stopped
     -
     -
     - not run
   * - a4
     - the stream output's selects (ea9ba9d)
     - +35.2
     - +28.1
     - +27.7
     - 10.9 / 12.1
     - 11.8 / 9.7; 840 ps: 51.8 / 9.7
   * - a5
     - a4 with each gate group drawn to its centroid before the tree
     - +35.4
     - +2.5
     - +10.5
     - 10.4 / 11.5
     - 8.9 / 8.4
   * - a6
     - a4 with slot 1 closed while its word leaves (power) and clock drivers sized in steps on the
       global routes
     - +35.5
     - -14.7
     - -16.8
     - -7.1 / 12.0
     - not run
   * - a7
     - a6 with the gate groups drawn together
     - +18.1
     - +35.8
     - +31.2
     - 8.1 / 11.9
     - not run
   * - a8
     - a6 with the receive buffers' count and ready selected by the push last (03af3f1)
     - +35.7
     - +33.5
     - +37.7
     - 8.7 / 12.1
     - not run
   * - a9
     - a8 with the gate groups drawn together
     - +15.3
     - +2.3
     - +9.4
     - 8.9 / 11.9
     - not run
   * - a10
     - a8's routed layout, ECO hold margin 11 ps
     - (a8)
     - (a8)
     - (a8)
     - 11.0 / 11.1
     - 10.5 / 8.7; 840 ps: 50.5 / 8.7 (the release layout)
   * - a11
     - a8's routed layout, ECO hold repair without delay cells
     - (a8)
     - (a8)
     - (a8)
     - 8.7 / 12.1
     - not run
   * - a12
     - a8's routed layout, ECO hold margin 11.5 ps
     - (a8)
     - (a8)
     - (a8)
     - 8.6 / 11.6
     - not run

- a1: the first change left no port-to-gate end within 50 ps of failing. Sign-off's worst hold at
  FF, 6.8 ps, was a register-tree path (``u_lookup.stage4_bank_valid[4]`` to
  ``stage5_bank_valid[4]``, capture 45 ps after launch), 3.3 ps under the layout timer's worst hold
  at FF after the ECO (10.1 ps; worst against worst, not the same path).
  Sign-off's electrical check failed on slew: 8 loads of one INVx1 that the flavour recovery had
  made RVT, 342.5 ps against 320 ps.
- a2: the tree builder gives a gate's input the arrival that the gate's own subtree needs, so a gate
  moved onto another gate's leaf took that leaf's arrival: the flops' skew at SS after the tree rose
  from 17.2 to 88.3 ps, and ``stream_in3_data[28]`` into a stream slot missed by 55.8 ps on the
  routed layout. The join was taken out of the flow.
- a2b: with the learn change the placement moved, and ``stream_out_ready`` into the output
  register's selects missed by 41.9 ps after the tree (179 ends, 8 to 9 stages), the class that b13
  had shown at global route. The RTL change ea9ba9d followed. a2b and a first run of a5's change
  (a3) were stopped when the build disk filled; no figure of theirs is used.
- a4: the release candidate. The ECO's hold repair took setup from 36.7 ps (after the flavour steps)
  to 10.9 ps: the stream inputs' hold cells (two HB1 on ``stream_in2_data[1]`` into
  ``u_merge.gen_stream[2].count[0]``, 81 ps at SS) stand on the input's shared net.
- a6: the ECO ended at -7.1 ps on ``stream_in2_data[2]`` into ``u_merge.gen_stream[2].count[1]``
  (9 stages), with 12 ends under 10 ps, all stream inputs into the count, the drop event and slot
  0: the class that a4 ended on too. The RTL change 03af3f1 followed.
- a8: the routed layout kept +37.7 ps, and the ECO's hold repair at 12 ps took it to 8.7 ps: 222
  ends were under 12 ps of hold at FF before the ECO, most of them stream inputs, whose hold cells
  stand on the paths into the count (``stream_in3_valid`` into ``count[1]``, 9 stages with them).
  a11 shows that the ECO's repair took no delay cell there: without them it laid the same cells.
- a10: the hold margin that the ECO aims at, 11 ps, left 2.3 ps more setup than 12 ps, and 11.5 ps
  (a12) left less than either: the ECO's result moves by a few ps with its margin, not in step with
  it. a10 became the release candidate, and the release run rebuilt it byte for byte.
- a5: drawing each group of gates together before the tree (the farthest gate moved 20.5 um)
  clustered the groups on shared leaves: the write-queue shifts' worst hold at FF rose from 12.2 to
  15.5 ps in the layout's timer (``make -f tests/review/review.mk entry-hold``) and the flops' skew
  at SS fell from 29.3 to 16.3 ps, but sign-off's setup at SS fell to 8.9 ps and its hold at FF to
  8.4 ps. Not kept.

Clock-crossing bound at 800 ps
------------------------------

The bound on every path between ``core_clk`` and ``reg_clk`` is one core period of the grade. The
core reads a held register word on the edge after the request's second synchronizer stage, at least
two core periods after the first stage can capture the request, and the bridge reads the core's word
on ``reg_clk`` at 4,000 ps, so a word that settles within one core period is stable at least one
period before it is read. Design review R51 traced every load of the bridge's words in the RTL; on
trial a1 the slowest crossing, the held word ``bridge_addr[15]`` into ``core_rdata[31]``, took
617.6 ps at SS. Sign-off's crossings and exceptions checks pass at both grades.

Port trace comparison
---------------------

``make port-trace-compare`` builds the testbench and the four-instance bench on Release 1.3's RTL
(b7dcf17) and on the design's, runs the testbench's 12 runs and the four-instance bench's five
(aligned and each pipe released one cycle late), writes every port of each instance at each rising
edge of its clock, and compares the traces line for line. On the release RTL all 17 runs give the
same traces (27,171 core and 5,706 register cycles in ``workload``; 69,504 core cycles over four
instances in each four-instance run), and every run passes its bench. ``make
port-trace-compare-bad`` passes: ``lookup_result_valid`` one cycle late, one instance's register
domain one cycle late, a trace cut at a line, a trace cut inside a line and an empty trace each
fail the comparison with their message. No port's cycle timing changed, so the interface
document is unchanged.

DRC windows
-----------

Sign-off's DRC judges a draw of 145 of the die's 722 windows (a grid of 38 by 19), and ``--seed``
draws others; which windows a seed draws depends on the GDS as well (127 of 145 windows alike for
two seeds between Release 1.3's GDS and trial a1's). ``make drc-screen DRC_SCREEN_SEEDS="default
1-60" DRC_SCREEN_PARALLEL=5`` stopped each seed's run once its deck started and recorded the windows
that it drew, on trial a10's GDS (61 seeds, 95 to 131 s each, ``runs/drc_screen_1_4.tsv``,
generated). Together the 61 seeds draw 659 windows, and 63 windows none of them. ``make drc-plan``
ordered the seeds by the windows that each adds (54 draws besides the default to reach the 659)
and failed, as it must, naming the 63. The first 21 seeds of the plan and the default draw were run
on a10's GDS, each in its own folder, at 3 threads, two to five side by side (``make drc-draws`` and
``make drc-draw-SEED``, 21 to 28 minutes each), and ``make drc-coverage`` placed every draw's window
files on the grid::

    draw                     status           windows   new violations
    seed_10                  pass                 145   145          0
    seed_21                  pass                 145    62          0
    seed_24                  pass                 145    43          0
    seed_28                  pass                 145    33          0
    seed_3                   pass                 145    32          0
    seed_30                  pass                 145    25          0
    seed_31                  pass                 145    21          0
    seed_33                  pass                 145    16          0
    seed_34                  pass                 145    18          0
    seed_35                  pass                 145    14          0
    seed_38                  pass                 145    12          0
    seed_40                  pass                 145    16          0
    seed_45                  pass                 145    11          0
    seed_46                  pass                 145    10          0
    seed_48                  pass                 145    17          0
    seed_49                  pass                 145    10          0
    seed_5                   pass                 145    15          0
    seed_51                  pass                 145     9          0
    seed_52                  pass                 145    12          0
    seed_60                  pass                 145    12          0
    seed_7                   pass                 145     8          0
    seed_default             pass                 145    10          0
    together: 551 of 722 windows (76.3%)

Every draw passed with 0 violations; no draw was left unfinished. The release run's own draws (the
default, at each grade, on the release GDS) passed too. The 551 windows hold 487 of the 546 that
Release 1.3 judged; of those 59 not judged here, 4 are drawn by none of the 61 screened seeds on
this GDS. ``make drc-coverage`` fails and lists the 171 windows that no draw covered (column,row),
63 of which no screened seed draws:

::

    0,2 0,5 0,7 0,8 0,9 0,11 0,12 0,13 0,16 0,17 0,18 1,1 1,3 1,6 1,7 1,9 1,13 1,14 1,18 2,0 2,3
    2,5 2,7 2,13 2,14 2,15 2,16 2,18 3,6 3,7 3,11 3,16 4,17 4,18 6,3 6,12 6,13 6,16 6,17 7,0 7,6
    7,13 7,14 7,18 8,0 8,2 8,3 8,4 8,6 8,7 8,11 8,13 8,14 8,18 9,3 9,5 10,2 11,12 11,14 11,17 11,18
    12,2 12,14 13,2 13,3 13,16 14,1 14,3 14,4 15,3 15,5 16,2 16,5 17,1 17,3 17,4 17,15 18,0 18,2
    18,3 18,4 18,14 18,15 18,17 19,17 21,0 21,1 21,2 21,15 21,16 22,0 22,3 22,4 22,11 22,12 22,13
    22,15 23,0 23,3 23,5 23,6 23,12 23,13 23,15 23,17 24,2 24,16 24,18 25,16 26,15 26,18 27,0 27,5
    27,10 28,0 28,1 28,2 28,3 28,4 28,5 28,15 28,16 29,0 29,1 29,2 29,7 29,11 29,12 29,13 29,15
    29,16 30,0 30,1 31,0 32,1 32,4 32,12 32,13 32,15 33,0 33,1 33,4 33,5 33,6 33,15 33,16 34,4 34,6
    34,15 35,2 35,3 35,8 35,10 35,16 35,17 35,18 36,1 36,5 36,7 36,9 36,12 36,15 36,17 37,1 37,2
    37,3 37,6 37,8 37,10 37,14 37,18

The remaining plan (33 more draws) and new seeds for the 63 windows were not run.

Design review
-------------

A reader who had only the specification, the floorplan note and the speed grade's changes tried
to break the speed grade on the port cycle timing, the gate enables, the crossing bound at 800 ps,
hold between gated branches and the 1.19 GHz sign-off of a layout built at 800 ps, on the routed
trial a1. The findings are rows R48 to R55 of the design review: ``learn_valid`` still reached two
intake gates (R48, mended by ee9e94b), the scan ports' budget was stated nowhere at 800 ps (R53,
now in the specification), and sign-off's slew failure on a1 (R55, mended by 7b2e532); R49 to R52
and R54 held. Three tests came of it (``tests/review``): the update merge against Release 1.3's in
two and four states (``merge-compare``, three changed copies each fail), the write queue's shifts'
hold between their gates (``entry-hold``, fails with 30 ps of hold uncertainty) and the clock gate
enables that a port reaches (``port-gate-enables``, fails on run b13's layout with 10 gates).

Not run, open or estimated
--------------------------

- DRC windows that no draw judged (above).
- The metal-only ECO against the release layout: the rehearsal's change (``tests/metal_eco``,
  ``cmd_op`` loads only on a command write that starts the command) ran through the ECO flow on
  trial a10's layout in 187 s (``make -f flow/flow.mk metal-eco metal-eco-checks
  ECO_RTL_DIR=tests/metal_eco/rtl``). The patch step found the one changed end
  (``u_registers.cmd_op``'s next state) but mapped it onto no cell: the ECO netlist equals the
  release's, the record names one net rerouted (``_42795_``) and no DEF wiring that differs, and
  the mask comparison (no mask differs), the floorplan check and the spare check passed, as they do
  on an unchanged layout. The equivalence of the ECO netlist with the changed RTL was not decided
  (exit 2: no relation between the registers was found). So the metal-only ECO flow did not
  implement this change on the Release 1.4 netlist, and no step of it stopped on an empty patch for
  a changed end; the ECO configuration's sign-off was not run. Open.
- The spare flip-flop trial of Release 1.3 (``tests/metal_eco/flop_rtl``) on the same layout:
  the patch used 4 spares (``spare_mid_3_dff``, two AND2 and an INV), rerouted 12 nets and no
  other net's wiring changed (235 s); the ECO netlist is equivalent to the trial's RTL and the spare
  check passed; the masks M1 to M7 and V1 to V6 differ, so the mask comparison fails (design review
  R40, open). Its sign-off was not run.
- R40 (the metal-only ECO routes a changed net anew, up to M6), R42 (hold of a threaded spare,
  two of 43 tried on Release 1.3) and R46 (the held routing session does not read its own violation
  report) stay open, as in Release 1.3.
- The macros' timing, power and the static drop rest on their abstract, typical-only views.
- The per-path gap between the layout's timer and sign-off was measured on two trials (2.4 and 3.3
  ps at FF), not on every class of path.
