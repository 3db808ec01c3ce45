Release 1.5
===========

Release 1.5 adds two sticky error flags to ``STATUS`` (bit 2 ``MIRROR_ERROR``, bit 3
``STREAM_DROP``; Arles-L2T interface, Error flags) and makes the change as a metal-only ECO of the
Release 1.4 layout on its spare cells, signed off with ``core_clk`` at 800 ps
(``arles_l2t_eco_1250``) and at 840 ps (``arles_l2t_eco``). Only M1, V1, M2, V2 and M3 change.
Releases 1.3 (b7dcf17) and 1.4 (f6568ec) stay buildable from their commits.

Release run
-----------

The release commit is 9ce121f. ``make release THREADS=8`` ran from a clean clone of it, with the
hand-off step, in 57 minutes (3,406 s), exit status 0:

::

    SIGNOFF PASS arles_l2t_eco_1250: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS arles_l2t_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

Lock is not applicable in a clone, which has no locked limits beside it; antenna, rebuilt and
levels are not applicable to this design (the kit has no antenna rules, no view is rebuilt, no
macro is a hardened block). DRC passes 3 of 3 items and the record check 23 of 23 at both grades.
In the same run:

- before sign-off, ``base-check``: the rebuilt Release 1.4 final DEF and netlist equal ``flow/release_1_4.sha256``.
- before sign-off, the ECO's own checks on the ECO layout: masks (only M1, V1, M2, V2 and M3 differ from the base
  GDS), the floorplan check, the spare check (37 used, as the ECO's edits list), equivalence of the
  ECO netlist with the changed RTL (proved, exit 0), the points of the comparison with the frozen
  Release 1.4 RTL's netlist (they differ at the patched read ends and the new registers alone),
  scan shift (16 chains, 15,664 bits) and the four-state check: all passed.
- after sign-off, the hand-off check passed, and ``make handoff-compare`` found the abstract's
  outline and pins (5,891 lines) and the pin table (714 pins) equal to the released ones.

The release's ECO DEF and netlist are byte for byte those of the ECO layout that the project's
scripts and DRC draws below ran on (built on this machine by the same flow), and its GDS is
equal record by record but for 305 time stamps. Release 1.5 was first run at f86dd75, with the same
verdicts and the same DEF and netlist; 9ce121f changed only the layout step's report of the changed
paths (below), and the release was run again so that the released report is the corrected one.

``make handoff-compare-models`` after the release run compares the timing models written from the
ECO layout with those of the rebuilt Release 1.4 layout, arc by arc (196 arcs of 3 corners).
The comparison is a report and has no verdict:

.. list-table::
   :header-rows: 1

   * - corner
     - arc
     - Release 1.4 (ps)
     - Release 1.5 (ps)
   * - slow
     - ``core_clk`` minimum period
     - 769.5
     - 802.9
   * - typical, fast
     - ``core_clk`` minimum period
     - 627.9, 576.1
     - 627.9, 576.2
   * - slow, typical, fast
     - ``reg_clk`` minimum period
     - 842.4, 571.3, 418.0
     - 842.7, 571.5, 418.2
   * - slow, typical, fast
     - ``scan_in`` setup from ``reg_clk``
     - 7.6, 1.1, -2.4
     - 14.7, 6.8, 2.5
   * - slow, typical, fast
     - ``scan_in`` hold from ``reg_clk``
     - 38.8, 31.2, 30.5
     - 32.4, 26.1, 26.1
   * - slow, typical, fast
     - ``reg_req`` setup
     - 504.9, 323.4, 220.9
     - 506.8, 324.5, 221.7

Every other arc moved by at most 0.2 ps. The slow model's ``core_clk`` period of 802.9 ps is over
the 800 ps of the 1.25 GHz grade (Release 1.4: 769.5 ps). The models are written from the layout's
own extraction (the parasitics that the hand-off ships), and in it the worst core-to-core path is
``u_registers.mirror_error_event[3]`` to ``u_registers.gen_counter[6].count[23]`` at -2.9 ps at 800
ps, where sign-off's extraction gives +14.2 ps (+13.6 ps in the layout's timer with sign-off's
parasitics read in). The patch reads that register's output through a spare buffer 12.4 um away:
the register, an SDFHx1 whose output had 0.7 fF, now drives 7.0 fF, its output delay goes from
62.1 to 101.6 ps, and the slower edge costs the next stages about 12 ps more, so that the path goes
from 48.6 to -2.9 ps in the layout's timer; the layout's extraction also reads the capacitance on
the path 2 to 7% above sign-off's.
The same path is the worst of the layout step's own timing (-2.9 ps at slow) and of the hand-off
check's timing of the shipped parasitics (``func slow ... core_clk setup -2.8713``). The arcs of
``scan_in`` from ``reg_clk`` (chain 15's input) change by up to 7.0 ps: the only capacitance that
changes on that path is that of the input buffer's net ``net188``, 18.1 to 19.7 fF in the layout's
extraction, a net that the ECO does not reroute; coupling to a new patch wire beside it is the
likely cause, not traced further.

Hand-off check of the models' period and the internal paths
-----------------------------------------------------------

The release's hand-off check read every view back, but it held neither the slow model's
``core_clk`` minimum period nor the shipped parasitics' own timing to the grade, so it passed views
that miss the 1.25 GHz grade. Two items were added to it (Arles-L2T integration notes, Hand-off
views): the slow models' ``core_clk`` minimum period at most the grade's period less the 10 ps of
sign-off margin, and no path inside the block under 0 ps of setup or hold with the shipped netlist,
SPEF and SDCs, at SS and FF in both modes. On Release 1.5's hand-off folder
(``make handoff-bad-model-period handoff-bad-internal-path``) both fail::

    FAIL period: arles_l2t_slow.lib core_clk minimum period 802.9 ps > 790.0 ps (800 ps less 10 ps of margin)
    FAIL period: arles_l2t_shift_slow.lib core_clk minimum period 802.3 ps > 790.0 ps (800 ps less 10 ps of margin)
    FAIL internal func slow: setup -2.9 ps from u_registers.mirror_error_event[3]$_DFF_P_/QN to
        u_registers.gen_counter[6].count[23]$_DFF_P_/D, 1 of 17080 endpoints under 0 ps

The hand-off views of the rebuilt Release 1.4 layout, written by the same rules, pass the whole
hand-off check with the two items (``hand-off check: pass``). The figures of the two items (ps;
for each set, the worst setup and hold of the paths inside the block):

.. list-table::
   :header-rows: 1

   * - item
     - Release 1.4 layout
     - Release 1.5
   * - ``core_clk`` minimum period, slow model and shift model
     - 769.5, 769.5
     - 802.9, 802.3
   * - func, SS
     - 28.1, 11.2
     - -2.9, 11.1
   * - func, FF
     - 230.3, 11.1
     - 230.3, 9.9
   * - shift, SS
     - 77.5, 11.2
     - 18.1, 11.1
   * - shift, FF
     - 432.9, 11.1
     - 376.1, 9.9

Release 1.5's worst setup in shift at SS is the crossing from ``u_reg_bridge.bridge_addr[15]`` to
``u_registers.core_rdata[3]``, one of the two registers whose next state the ECO changes, within
its bound of one core period;
its hold at FF ends at the scan input of ``spare_mid_2_dff``. ``make handoff-compare-models`` now
also compares with Release 1.5's models (``flow/release_1_5_models.tsv``) and fails on the slow
model's period. Release 1.5's own models fail it
(``FAIL slow: core_clk minimum period 802.9 ps > 790.0 ps``), and against Release 1.4's only the
slow ``core_clk`` period and the six ``scan_in`` arcs of the table above move by more than 2 ps. The
Release 1.4 layout's models pass it, and against Release 1.5's they move by more than 2 ps in the
same seven arcs and in the shift model's ``core_clk`` period and ``scan_in`` arcs.

The function change
-------------------

The case, the rule and the order of work are in the run record "STATUS error flags": the
specification, the interface, the reference model and the testbench were changed first; the new
cases were run on the Release 1.4 RTL, where ``registers``, ``bad_words``, ``full_bucket``,
``core_reset`` and ``reg_reset`` fail with every flag reading 0 (101 errors in ``registers``); that
run is the reason for the RTL change after the freeze (0ea4073). On the changed RTL all 12 runs and
the five four-instance runs pass, line and branch coverage are 100% (590 and 260), sign-off's
mutants catch 30 of 30 and 19 of 20 (the survivor is the one of earlier releases, which no port can
show), and ``make -C tb status-mutants`` catches 55 of 55 mutants of the new terms (set, clear and
hold terms of each flag, the write qualifier and its 14 address bits, the read select of bits 2 and
3, each flag's reset), with an equivalent copy reported as a survivor by ``status-mutants-bad``.

Port trace comparison
---------------------

``make port-trace-compare`` runs Release 1.4's testbench and four-instance bench, taken from
f6568ec, on the Release 1.4 RTL and on the changed RTL: 17 runs, each passing its bench on both
sides, and every trace equal, with 0 allowed differences (``reg_rdata`` bits 3:2 on a read of
``STATUS``), because Release 1.4's benches read ``STATUS`` only after a core reset or before any
error. ``make port-trace-compare-bad`` fails each bad copy with its own message: the five of
Release 1.4 (a port a cycle late, a domain a cycle late, a trace cut at a line and inside one, an
empty trace), ``reg_rdata`` bit 4 set on ``STATUS`` reads ("outside 3:2"), and bits 3:2 set on
reads of ``MIRROR_ERRORS`` ("not of STATUS"); a copy with only bits 3:2 set on ``STATUS`` reads
passes and lists its differences.

The base layout
---------------

``make signoff`` builds the Release 1.4 layout from the Release 1.4 RTL (the register block's
copy in ``rtl/release_1_4``) and flow, and holds its final DEF and netlist to
``flow/release_1_4.sha256``. The Release 1.4 release run kept no SHA-256 of its final views; the
hashes there are those of a rebuild of f6568ec's flow on this machine (final DEF ``bdd33a2d...``,
netlist ``7cd46889...``), whose sign-off at both grades gave the figures that the Release 1.4
release run recorded in ``runs/signoff.csv`` to the last digit: setup at SS 10.547 ps at 800 ps and
50.547 ps at 840 ps, hold 8.66 ps. The release run's rebuild matched those hashes in a clean clone
(``base-check``).

The metal-only ECO
------------------

The patch step (``scripts/eco_patch.py``) compares the changed RTL's netlist with the layout's,
end by end, over random patterns, every pattern where an end's support is narrow enough, and an
SMT solver for the rest (873 ends too wide for every pattern, all proved equal). Two ends change,
``u_registers.core_rdata[2]`` and ``[3]`` (the read select), and two registers are new,
``u_registers.mirror_error`` and ``u_registers.stream_drop``. The solver gave 396 patterns under
which a changed end differs, with their one-bit neighbours. Each read end is rewritten and proved:
``core_rdata[2]`` from ``_39431_`` (an input of its old last cell, so that the change takes a cell
off the path instead of adding one) and two nets of the changed netlist, ``core_rdata[3]`` from its
old data and the same two. The new registers' next states are copied from the changed netlist down
to 21 nets that the layout already has (19 proved over every pattern).

The patch is mapped onto the spare kinds of the seven nearest clusters, each cell takes the nearest
free spare of its kind, then moves where that shortens the patch's nets (10 moves, 2,017 to 1,633
um of net boxes); six register outputs that the patch reads are read through a spare buffer beside
the register, five long patch nets take a spare buffer beside their driver, and two weak drivers
of long nets move nearer their loads.

.. list-table::
   :header-rows: 1

   * - item
     - Release 1.5
   * - spares used, 37 of 602 (565 free)
     - SDFH 2 (``spare_mid_2_dff``, ``spare_bank6_2_dff``), BUF 11, NAND2 7, OR2 6, INV 4, OAI21 3,
       AOI21 2, NOR2 2
   * - new registers
     - ``mirror_error`` on ``spare_mid_2_dff``, clocked from ``clknet_leaf_111_core_clk`` (11 flops,
       7.3 um from the nearest); ``stream_drop`` on ``spare_bank6_2_dff``, from
       ``clknet_leaf_114_core_clk`` (3 flops, 4.2 um from the leaf's buffer)
   * - scan chains
     - ``spare_bank6_2_dff`` is link 483 of chain 8, ``spare_mid_2_dff`` link 424 of chain 9 (chains
       of 486 and 487 flops); scan shift passes through all 16 chains (15,664 bits)
   * - nets rerouted
     - 81: 37 new nets, 23 that gained a branch, 18 spare tie nets and one old data net routed again
       whole on the ECO's masks, and 2 chain tap nets trimmed of their lost link; no other net's
       wiring changed (the ECO record)
   * - cells added, removed, resized, moved
     - none (sign-off's frozen check: 0 changes to the base layers, pins, pin order and outline)
   * - masks that change
     - M1, V1, M2, V2, M3 (GDS layer by layer; sign-off's frozen check keeps V3 to V9 and M4 to M9)
   * - run time of the ECO stages
     - synthesis 24 s, patch 91 s, layout 25 s, GDS merge 60 s (the release run at 9ce121f, 8 threads)

How the ECO was closed
~~~~~~~~~~~~~~~~~~~~~~

The trials of the patch step, each judged by sign-off's slack and electrical checks at 800 ps (and
at 840 ps where shown), on the same base:

.. list-table::
   :header-rows: 1

   * - trial
     - change to the patch step
     - setup at SS, worst path
     - slew
   * - t2
     - solver witnesses, rewritten read ends
     - -53.6 ps, ``gen_counter[6]`` from ``mirror_error_event[3]``
     - (not read)
   * - t4
     - spares of the nearest clusters
     - -57.7 ps, ``core_rdata[2]`` from ``bridge_addr[15]``
     - 2 items
   * - t7
     - read ends from an input of the old last cell, cells that drive an end next to it
     - -43.0 ps, ``gen_counter[6]`` from ``mirror_error_event[1]``
     - (not read)
   * - t11
     - register outputs and long nets through spare buffers
     - -4.3 ps, ``spare_bank6_2_dff`` from ``bridge_addr[15]``
     - 6 pins over (840 ps: setup +35.7 ps, slew 6 pins)
   * - t19
     - spare cells moved to shorten the patch's nets, flop outputs buffered first
     - +9.7 ps, ``u_merge.gen_stream[1].slot1[92]`` (no ECO path)
     - 2 pins over (840 ps likewise)
   * - t23
     - weak drivers of long nets moved nearer their loads (the release)
     - +9.7 ps, as t19
     - none, both grades

Two later trials, after the release run at f86dd75, tried to take the load off the register of
``mirror_error_event[3]``, whose path to the mirror-error counter is the worst of the layout's own
timer and of the hand-off model (-2.9 ps at slow, above); neither was kept:

.. list-table::
   :header-rows: 1

   * - trial
     - change to the patch step
     - layout step, slow, 800 ps
   * - t24
     - a register output that already drives a buffer of the layout is read at that buffer's output
       before the spares are chosen (``rebuffer1336`` for ``mirror_error_event[3]``,
       ``rebuffer6142`` for ``stream_drop_event[0]``)
     - the spare choice changed (35 spares, 75 nets); the crossing path to ``spare_bank6_2_dff/D``
       -16.0 ps, the event paths 18.5 ps and more
   * - t25
     - the same, after the spares are chosen, so that each spare keeps its place and only the two
       inputs move
     - the same 37 spares, 79 nets routed; the counter paths 14.7 ps and more, the new register
       ``spare_mid_2_dff/D`` 7.8 ps; the crossing path to ``spare_bank6_2_dff/D`` -5.5 ps (31.6
       ps in t23), where the router gave the ``NOR2x1`` on it a slower net (139.9 to 178.6 ps)

Neither went to sign-off. The crossing path's weak ``NOR2x1`` driving 11.7 fF shows how much the
routing of the patch's long nets moves these paths between trials; a patch that drives them with
stronger spares is the next step.

The first trials failed where the patch loaded the mirror-error events at their registers' weak
outputs, on the mirror-error counter's paths, and where its cells zigzagged between clusters on the
crossing path from the held register address to the new flags (the bound of one core period).
Each change above followed the worst paths of the trial before it. Trials t13 and t17
(``stream_drop`` named onto ``spare_mid_3_dff``) and t22 (nets weighted by their driver's
strength) were worse and were not kept: t13 and t22 read worse in the layout step, t17 in sign-off
(-77.0 ps at 800 ps).

Timing before and after
-----------------------

Sign-off of the base layout (Release 1.4, rebuilt) and of the ECO layout (trial t23, equal to the
release run's), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - grade, mode
     - setup SS, TT, FF: Release 1.4
     - setup SS, TT, FF: Release 1.5
     - hold SS, TT, FF: Release 1.4
     - hold SS, TT, FF: Release 1.5
   * - 800 ps, func
     - 10.5, -, -
     - 9.7, 101.4, 149.6
     - 13.1, -, 8.7
     - 13.1, 13.0, 8.7
   * - 800 ps, shift
     - 83.0, -, -
     - 38.3, 278.3, 398.6
     - 13.1, -, 8.7
     - 13.1, 13.0, 8.7
   * - 840 ps, func
     - 50.5, -, -
     - 49.7, 141.4, 189.6
     - 13.1, -, 8.7
     - 13.1, 13.0, 8.7
   * - 840 ps, shift
     - 123.0, -, -
     - 78.3, 318.3, 438.6
     - 13.1, -, 8.7
     - 13.1, 13.0, 8.7

A dash is a figure that the rebuild's sign-off (slack, power and drop alone) was not kept for; the
Release 1.4 run record gives the release's. The worst setup at SS in the functional mode is on a path that the
ECO does not touch, ``stream_in1_data[28]`` to ``u_merge.gen_stream[1].slot1[92]``, which lost
0.9 ps (10.5 to 9.7 ps): its port budget counts from the register whose clock arrival is nearest
the tree's mean (``at_mean_arrival``), the two new sinks moved the mean, and the reference became
``gen_bank[4].u_bank.gen_entry[2].entry[63]`` instead of ``u_lookup.stage3_remainder[16]``, whose
late arrival at that port path is 0.9 ps earlier (407.4 against 408.3 ps). That misses the Release 1.4 target of at least +10 ps by 0.3 ps. In shift mode the
worst setup is now the ECO's, ``core_rdata[3]`` at 38.3 ps. Hold keeps the inputs' 10 ps share:
the worst hold at FF is the same input path as in Release 1.4 (``learn_port[6]`` to
``u_learn.gen_intake[0].request[66]``, 8.66 ps). The core reset's recovery at SS is 76.7 ps and
removal 348.9 ps at 800 ps.

The setup figures leave out the core reset's recovery, which is given apart: at 800 ps it is 76.7,
100.6 and 113.8 ps at SS, TT and FF (sign-off's figures ``setup_slack_func_TT_ns`` and ``_FF_ns``
count it in), and at 840 ps 96.7, 120.6 and 133.8 ps.

The changed paths at SS and FF in the layout step (``route/reports/patch_slack.txt`` of the
release run, the layout's own timer and extraction, which read these paths 17 to 57 ps under
sign-off):

::

    spare_mid_2_dff/D   slow setup 5.0 (from mirror_error_event[1]), fast hold 89.7 (from the core reset)
    spare_bank6_2_dff/D slow setup 31.6 (from the held address), fast hold 107.1
    core_rdata[2]/D     slow setup 36.2, fast hold 69.7
    core_rdata[3]/D     slow setup 18.1, fast hold 64.8
    chain links behind the spare flops: slow setup 501.5 and 551.9, fast hold 71.6 and 64.8

Sign-off gives the first of these 61.9 ps and the second 57.8 ps. Before 9ce121f the report took
the first path group that ends at a pin, and gave ``spare_mid_2_dff/D`` 62.4 ps from the held
address (the crossing bound's group) instead of the core clock's 5.0 ps. The layout step's worst
setup at slow is -2.9 ps, on the mirror-error counter path from ``mirror_error_event[3]`` (release
run, above), where sign-off gives +14.2 ps.

The used spare flops' hold (design review R42): the links that take their outputs keep 71.6 and
64.8 ps at FF in the layout step, and the spares' own data inputs 89.7 and 107.1 ps.

Clock: the new sinks
~~~~~~~~~~~~~~~~~~~~

``scripts/eco_flop_clock.tcl`` on the ECO layout, one corner a session:

.. list-table::
   :header-rows: 1

   * - corner
     - ``spare_mid_2_dff`` against its leaf's mean, leaf slew
     - ``spare_bank6_2_dff`` against its leaf's mean, leaf slew
     - register tree skew without and with the new sinks
   * - slow
     - +1.0 ps, 39.0 ps
     - -0.1 ps, 24.1 ps
     - 16.9, 17.2 ps
   * - typical
     - +1.0 ps, 28.2 ps
     - -0.1 ps, 16.5 ps
     - 14.5, 14.5 ps
   * - fast
     - +1.0 ps, 23.0 ps
     - -0.1 ps, 12.7 ps
     - 14.4, 14.4 ps

Both clock branches are drawn on M2 and M3 from a segment of their leaf net; every clock net stays
under 60 ps at TT (sign-off's clock check, worst 39.8 ps).

Power and drop
--------------

Sign-off's power on the workload at each grade's period (TT), and its static drop:

.. list-table::
   :header-rows: 1

   * - item
     - Release 1.4, 1.25 GHz
     - Release 1.5, 1.25 GHz
     - Release 1.5, 1.19 GHz
   * - total (mW)
     - 187.2
     - 187.2
     - 182.3
   * - logic: clock tree, flops, other (mW)
     - 24.87: 5.22, 7.84, 11.81
     - 24.85: 5.22, 7.84, 11.79 (at most 25.0)
     - 23.66: 4.97, 7.46, 11.24
   * - logic: internal, switching, leakage (mW)
     - 12.67, 12.13, 0.08
     - 12.66, 12.12, 0.08
     - 12.04, 11.54, 0.08
   * - static drop, worst rail (at most 2%)
     - 1.05% VDD, 1.34% VSS
     - 1.05% VDD, 1.34% VSS
     - 1.00% VDD, 1.28% VSS

The split is taken from sign-off's per-instance power (``power/instances.tsv``) of the release's ECO
layout (the record runs of f86dd75, on the same DEF and netlist), by cell: the clock tree's buffers
and gates, flops, and the rest; the macros apart. The Release 1.4 column is its run record's.

Equivalence
-----------

The ECO netlist is proved equal to the changed RTL (``make metal-eco-equiv``, exit 0). Against the
frozen Release 1.4 RTL's netlist, sign-off's equivalence check fails at the two read ends alone
(``core_rdata[2]`` and ``[3]``, unmatched once their cones changed) and finds the two new
registers only in the ECO netlist (``spare_bank6_2_dff``, ``spare_mid_2_dff``), which
``scripts/eco_equiv_points.py`` requires (``metal-eco-equiv-base``); the same check against the
changed RTL's netlist passes, which the points script must fail (``metal-eco-equiv-base-bad``).

The ECO flow's fixes
--------------------

- The ``cmd_op`` rehearsal's empty patch (Release 1.4): the rewriting of a changed end was read
  from random patterns, in which a command write that does not start a command (a 14-bit address
  compare) never occurs, so it came out as the old data itself and mapped onto no cell; the
  equivalence check could then find no relation between the registers (exit 2). The solver now
  gives patterns of each change and proves every rewriting (11893da). The rehearsal on the Release
  1.4 layout: the patch takes 2 spares (``spare_learn_4_ao22``, ``spare_learn_4_inv``), 7 nets are
  rerouted and no other, only M1 to M3 change, and the ECO netlist is proved equal to the
  rehearsal's RTL (exit 0).
- The empty-patch stops, each seen to fail: ``metal-eco-patch-empty-bad`` maps the rehearsal's
  patch onto no cell ("changed end u_registers.cmd_op$_DFFE_PP_/next maps onto no cell"), and
  ``metal-eco-unchanged-bad`` gives the layout step edits that move no pin ("the ECO netlist
  equals the base's"). The layout step also stops when no changed end moves (3f85a0c).
- R40: a net that loses a pin keeps its wire and loses only the branch to that pin on M1 to M3; a
  net that gains a pin gets a branch from its nearest segment (or via) on M2 or M3, routed in the
  held session as a net of its own with the router's top layer at M3 (84b3135). The Release 1.4
  spare-flop trial (``tests/metal_eco/flop_rtl``) on the Release 1.4 layout now changes M1, V1,
  M2, V2 and M3 alone (``gds_masks.py``: PASS; it changed M1 to M7 and V1 to V6 before).
- R46: the held session reads its own violation report and stops on a violation that it leaves;
  violations between a branch and the net that it joins, which are one net once spliced, are left
  to the router's check after the splice. ``metal-eco-held-violation-bad`` adds a short to the
  report and the step stops ("the held routing left 1 violations").

DRC
---

The router's check of the whole ECO layout after the splice found no violations (the layout step
of the release run). Sign-off's DRC judges 145 of the die's 722 windows (38 by 19) in each draw.
The release run's default draws judge the same 145 windows at both grades on the release GDS.
Further draws, each in its own ``--out`` (``make -f scripts/own_checks.mk drc-draws`` with
``DRC_BUILD=build/metal_eco``, the 800 ps ECO configuration and ``DRC_SEEDS=N``), ran on the ECO
layout built on this machine by the release commit's flow, whose DEF and netlist equal the
release's byte for byte and whose GDS equals the release's record by record but for 305 time
stamps. Their seeds were chosen from a screen of 140 seeds (the default and 1 to 139, each run stopped
at its deck, ``make drc-screen``; ``runs/drc_screen_1_5.tsv``) to reach the 107 windows that the changed nets cross
(``scripts/net_windows.py`` on the ECO record's nets).

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - new to the draws above
     - changed-net windows
     - violations
   * - release run, 800 ps, default draw
     - 145
     - 145
     - 50
     - 0
   * - release run, 840 ps, default draw
     - 145
     - 0
     - 50
     - 0
   * - seed 3
     - 145
     - 62
     - 55
     - 0
   * - seed 7
     - 145
     - 48
     - 48
     - 0
   * - seed 24
     - 145
     - 39
     - 50
     - 0
   * - seed 5
     - 145
     - 30
     - 45
     - 0
   * - seed 1
     - 145
     - 19
     - 46
     - 0
   * - seed 48
     - 145
     - 21
     - 52
     - 0
   * - seed 64
     - 145
     - 14
     - 38
     - 0
   * - seed 26
     - 145
     - 16
     - 53
     - 0
   * - seed 11
     - 145
     - 11
     - 55
     - 0
   * - seed 51
     - 145
     - 13
     - 49
     - 0
   * - seed 31
     - 145
     - 16
     - 46
     - 0
   * - seed 37
     - 145
     - 9
     - 51
     - 0
   * - seed 50
     - 145
     - 7
     - 47
     - 0
   * - seed 124
     - 145
     - 10
     - 50
     - 0

Together the draws judge 460 of the 722 windows on the ECO GDS (a one-off union of their window
files with the window reader of ``scripts/drc_windows.py``, which by itself counts the draws of one
GDS only), and 107 of the 107 windows that the changed nets cross, each with 0 violations.
LVS passes at both grades in the release run (sign-off's check, 7 of 7 items, the macros as black
boxes).

The project's own check of the changed nets' windows, ``make -f scripts/own_checks.mk
drc-net-windows`` with these draws, passes: 81 nets cross 107 windows, each judged on this layout
by a finished draw (``runs/drc_net_windows_1_5.txt``, generated). The 262 windows that no draw
judged on the ECO GDS hold no changed net's wiring.

Design review
-------------

A reader who had only the specification, the interface, the RTL change and the ECO's flow tried to
break the flags and the ECO on an ECO trial; the findings are rows R56 to R61 of the design review,
with their tests in ``tests/review`` (``tests/review/status_flags.rst``).

Not run, open or estimated
--------------------------

- Setup at SS at 800 ps misses the Release 1.4 target of +10 ps by 0.3 ps (9.7 ps), on a path
  that the ECO does not touch (above).
- 262 of the 722 windows were not judged on the ECO GDS; none of them holds a changed net's wiring
  (above).
- The slow timing model's ``core_clk`` minimum period is 802.9 ps, over 800 ps, and the shipped
  parasitics time the mirror-error counter path from ``mirror_error_event[3]`` at -2.9 ps at 800
  ps (sign-off: +14.2 ps); trials t24 and t25 were not kept (design review R62).
- ``make port-slack`` was not run on the ECO layout; sign-off's port skew (8.4 ps) and slack
  checks stand for the port budgets.
- The main testbench brings no two events of one counter to one edge (R56); the review's block
  bench does.
- The patch step's stop catches a changed end left on a layout net, not one that spare cells
  rebuild; the equivalence check stops that one (R60). The layout step's clock guard and the spare
  check accept a spare flop on a gated clock (R60).
- R17 (the monitor's current in the drop analysis), R42 (hold of the 41 other spare flops if
  threaded), and the one surviving mutant stay open. The macros' timing, power and drop rest on
  their typical-only views.
