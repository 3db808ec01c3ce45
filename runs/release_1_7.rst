Release 1.7
===========

Release 1.7 is a new layout of the design's RTL, which now holds the ``STATUS`` error flags that
Release 1.6 added by a metal-only ECO, and a mend of the end of every table command. It is signed
off with ``core_clk`` at 800 ps (``arles_l2t_1250``) and at 840 ps (``arles_l2t``), at the outline,
pins and pin order of Releases 1.2 to 1.6.

The end of a table command
--------------------------

``CMD_CTRL`` read neither ``BUSY`` nor ``DONE`` for one cycle at the end of every table command, and
``STATUS.CMD_BUSY`` read 0 in the same cycle. The learn engine cleared ``cmd_busy`` at the edge at
which it registered ``cmd_done`` from ``command_finish``, and the register block set ``done`` and
``result`` from ``cmd_done`` one edge later. Software that polled until ``BUSY`` fell and took
``RESULT`` from the same read got 0 (success) for a DELETE of an absent key, a STATIC_ADD to a full
bucket or a key of another partition, and a ``GO`` written in that cycle was taken as a new command
and cleared the first one's ``DONE`` and ``RESULT``. No table entry was lost.

The learn engine now clears ``cmd_busy`` on ``cmd_done`` (b7219d3), so ``BUSY`` falls at the edge at
which ``DONE`` and ``RESULT`` are set, the rule that the interface's ``CMD_CTRL`` row now states.
``cmd_done`` is a one-cycle pulse, and no command is accepted in that cycle because ``BUSY`` is
still set.

The testbench's ``commands`` run gained a case for it: four commands (DELETE of an absent key,
STATIC_ADD to a full bucket, for another partition and of a present key) wait behind a held
``stream_out`` with the learn engine's outgoing words full, and the stream is released one core
edge earlier in each trial, so that a read of ``CMD_CTRL``, a read of ``STATUS`` or a second ``GO``
lands at every edge from the release to two edges after ``DONE`` (21 or 22 offsets a command).
Through the register port a read cannot land within about 35 core edges of its ``GO``, so the time
while the command waits is sampled, not read at every edge. With the old line (sign-off's planted
fault ``busy_on_finish``, and a scratch copy at both write queue depths 4 and 6) the run fails with
three errors a command::

    BENCH ERROR at edge 22204 (18652000): command end DELETE of an absent key: CMD_CTRL reads 00000001 at offset 19, neither BUSY nor DONE
    BENCH ERROR at edge 28804 (24196000): command end DELETE of an absent key: STATUS reads 00000001 at offset 19, where CMD_CTRL reads 00000001
    BENCH ERROR at edge 35404 (29740000): command end DELETE of an absent key: a second GO at offset 19, before DONE, was taken

With the mend it passes at both depths and at periods of 0.8, 0.84 and 1.0 ns. The run grew from
16,571 to 96,290 cycles (1.2 s); all twelve runs take 3.1 s in sign-off. Release 1.4's benches give
the same values on every port in every cycle on Release 1.4's RTL and on the current RTL (``make
port-trace-compare``, 17 runs), because none of them reads ``CMD_CTRL`` in that cycle.

The checks in CI
----------------

The RTL that ships is ``rtl/``: the register block's flags are in it, taken unchanged from the ECO's
patch, and the testbench's flag checks, the status mutants and the four-instance bench's flag check
are in ``tb/`` and ``tests/four_pipe``. CI's sign-off checks (lock, design, bench, coverage,
mutants) therefore read the RTL that ships, and ``make ci`` now also runs ``make status-mutants``
(57 of 57 caught, and the unchanged design's survivor reported as it must). The ECO's files stay in
the tree outside the build and CI (``eco/``, ``flow/metal_eco.mk`` and its scripts, the ECO
configurations under ``signoff/``); they run at 2aa4d27.

Layout
------

The flow is Release 1.4's with one setting changed. The first layout (r1, the ECO's hold margin
at 11 ps) passed sign-off at both grades, but sign-off read 7.9 ps of hold at FF on a scan input,
under the 8 ps that the specification keeps (Arles-L2T specification, Hold margin)::

    hold/func/FF 0.007933 ns (at least 0), u_merge.gen_lane[0].lane[39]$_DFF_P_/QN to u_merge.gen_lane[2].lane[22]$_DFF_P_/SI

The layout's own timer read that end above 11 ps, so the ECO had left it alone. A rerun of the ECO
stage alone at 11.5 ps left the same 7.9 ps, so the timer reads it at 11.5 ps or more; at 12 ps the
ECO buffered it. The gap between the two timers on that end is therefore 3.6 to 4.1 ps, wider than
the 2.4 to 3.3 ps seen on Release 1.4's trials, and the margin is now 12 ps (``flow/eco.tcl``).
The two ECO runs at 12 ps on this machine, in two build folders at eight threads, and the release
run gave byte-identical final DEF and netlists.

The flow's own slack at SS after each stage (setup / hold, ps), Release 1.4's trial a10 (its
release layout, rebuilt at 2aa4d27 for Release 1.6's hand-off) against Release 1.7:

.. list-table::
   :header-rows: 1

   * - stage
     - Release 1.4 (a10)
     - Release 1.7
   * - synthesis: cells, of them registers, area (synthesis's own count)
     - 40,483, 7,368, 33,918.5
     - 42,520, 7,370, 33,994.0
   * - repair and detailed placement
     - 85.8 / 7.9
     - 97.3 / 5.4
   * - clock tree and repair
     - 35.7 / 8.2
     - 36.3 / 7.9
   * - routing
     - 36.3 / 4.6
     - 40.8 / 1.7
   * - routed ECO
     - 11.0 / 11.1 (margin 11 ps)
     - 17.1 / 11.05 (r1, 11 ps), 17.1 / 11.56 (11.5 ps), 12.9 / 11.69 (12 ps)

Sign-off at 800 ps of r1 and of the release layout (12 ps), from their full runs with ``--record``
(the 11.5 ps run was judged by sign-off's slack check alone):

.. list-table::
   :header-rows: 1

   * - figure
     - r1 (11 ps)
     - 11.5 ps
     - release layout (12 ps)
   * - setup, func SS
     - +16.9 (``stream_in2_data[0]`` to ``gen_stream[2].count[1]``)
     - +16.9
     - +16.9 (``stream_in3_valid`` to ``u_merge.ev_stream_stall``)
   * - hold, FF
     - +7.9 (``gen_lane[0].lane[39]`` to ``gen_lane[2].lane[22]/SI``)
     - +7.9 (same end)
     - +9.4 (``gen_entry[3].entry[25]`` to ``gen_bank[7].stage4_remainder[3]/SI``)
   * - hold, SS
     - +10.6
     - +10.6
     - +10.9
   * - cells added by the routed ECO, nets routed anew
     - 219, 518
     - 262, 604
     - 320, 718

Synthesis maps the current RTL into 2,037 more cells than Release 1.4's at nearly the same area:
more INVx1 (+1,295) and AO32x1 (+1,291), fewer XOR2x2 (-516), AO332x1 (-431) and OA332x1 (-388),
counted on the two synthesized netlists. With the repair of the tree stage, the routed layout has 53,373
functional cells against Release 1.4's 50,181 (``make cell-kinds``): logic 31,468 against 30,607,
repair buffers and gates 6,680 and 4,117 against 6,041 and 2,681, hold buffers 2,167 against 1,942.
Cell area is 7,473 um2 against 7,281 um2, and wire length 800,000 um against 852,000 um.

Release run
-----------

The release commit is 18ef527. ``make release THREADS=8`` ran from a clean clone of it in 51
minutes (3,039 s), exit status 0::

    floorplan check: passed
    spares: PASS on build/flow/eco/arles_l2t.def
    equivalence: exit 0
    SCAN SHIFT PASS: 16 chains, 15632 bits checked
    FOUR STATE PASS
    PASS  drc          3 of 3 items passed, 2322 s
    PASS  faults       4 of 4 items passed, 127 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS arles_l2t_1250: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS arles_l2t: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    clock check: passed
    clock-figures PASS on build/flow/eco
    hand-off check: pass
    outline and pins: the same as the released abstract (5891 lines)
    pin table: the same as the released table (714 pins)
    abstract compare: passed

After the release run, 0f3f4e7 replaced the five assignments that set the expected command, in
four places of the testbench, by one task: every run passes with the same cycles (``commands``
96,290), the flag mutants are all caught (57 of 57), and sign-off's design, bench and faults checks
pass with ``busy_on_finish`` still caught by the ``commands`` run. a12d518 makes the reference model
read a deleted entry's port before clearing the way; its 81 tests pass unchanged.

Later still, c360756 makes the testbench's probe of a starved bank's queued keys follow the newest
word transferred for its key, so that ``core_reset`` passes at a write queue depth of 6 with seed 1
(run record "Depth 6 probe"). The release was not run again for these changes.

Lock is not applicable in a clone, which has no locked limits beside it; ``signoff lock`` in the
project's checkout passed (``LOCK PASS``). Frozen, antenna, rebuilt and levels are not applicable
to this design. The planted faults include ``busy_on_finish``, caught by the ``commands`` run. The
release run's final DEF, netlist and slow timing model are byte for byte those of the layout built
on this machine (the 12 ps run), on which ``make port-slack``, ``reset-slack``, ``cell-kinds``,
``handoff-compare-models`` and the further DRC draws ran, and its sign-off figures equal that
build's ``--record`` run but for the bench's simulation time.

Sign-off at both grades (ps; SS, TT and FF):

.. list-table::
   :header-rows: 1

   * - check
     - 800 ps
     - 840 ps
   * - setup, func
     - 16.9, 104.4, 150.9
     - 56.9, 144.4, 190.9
   * - setup, shift
     - 85.3, 303.9, 424.5
     - 125.3, 343.9, 464.5
   * - core reset recovery
     - 78.1, 108.7, 121.2
     - 98.1, 128.7, 141.2
   * - hold, both modes
     - 10.9, 17.4, 9.4
     - 10.9, 17.4, 9.4

The worst func setup is ``stream_in3_valid`` to ``u_merge.ev_stream_stall``; the worst hold at FF
``gen_bank[5].u_bank.gen_entry[3].entry[25]`` to ``gen_bank[7].u_bank.stage4_remainder[3]/SI``, and
at SS the read of ``gen_bank[6].u_bank.u_low`` into ``buffer_data[61]``. Power on the workload is
186.4 mW at 1.25 GHz, of which 24.64 mW is logic (clock tree 5.08, flops 7.77, other 11.78;
1.19 GHz: 181.6 and 23.46 mW), estimates from the macros' assumed power. Static drop is 0.90% on VDD
and 0.92% on VSS at 1.25 GHz (0.86% and 0.88% at 1.19 GHz). The clock figures: insertion at SS
384.2 ps, skew 18.6 ps, flop slew at TT 40.8 ps, every clock net within 59.2 ps at TT
(``macro_clock_hub_north_out``), macros 66.4 to 75.5 ps early at FF. Port skew 10.3 ps.

Targets
-------

Release 1.6 against Release 1.7, from the release runs' sign-off and hand-off and the local build of
the same layout:

.. list-table::
   :header-rows: 1

   * - target
     - Release 1.6
     - Release 1.7
     - met
   * - SIGNOFF PASS, nothing open, at 800 ps and at 840 ps
     - both, metal-only ECO
     - both, 29 checks each, one new layout
     - yes
   * - setup at SS in sign-off, func, 800 ps, at least +10 ps
     - +9.95 ps; shift +32.5 ps; 840 ps +49.95 ps
     - +16.9 ps; shift +85.3 ps; 840 ps +56.9 ps
     - yes
   * - hold at least +8 ps at SS and FF, both modes, both grades, inputs' 10 ps share kept
     - 13.1 and 8.8 ps
     - 10.9 and 9.4 ps
     - yes
   * - slow timing model, ``core_clk`` minimum period at most 790 ps
     - 781.9 ps
     - 775.4 ps
     - yes
   * - shipped parasitics: no path inside the block under 0 ps at 800 ps
     - +3.7 ps setup, 10.1 ps hold
     - +34.7 ps setup, 11.7 ps hold
     - yes
   * - every clock net within 60 ps at TT; macro offset at FF within its 50 ps floor
     - 56.9 ps; 68.4 to 78.5 ps
     - 59.2 ps; 66.4 to 75.5 ps
     - yes
   * - logic power at 1.25 GHz at most 25.0 mW
     - 24.85 mW
     - 24.64 mW: clock tree 5.08, flops 7.77, other 11.78 (1.19 GHz: 23.46 mW)
     - yes
   * - static drop per rail within 2%
     - 1.05% VDD, 1.34% VSS
     - 0.90% VDD, 0.92% VSS at 1.25 GHz; 0.86% and 0.88% at 1.19 GHz
     - yes
   * - functional cells, about 48,000 placed; Release 1.4's own bar of 52,000 routed
     - 47,046 placed, 50,181 routed
     - 48,909 placed, 53,373 routed
     - placed yes; routed no, by 1,373
   * - ``BUSY`` and ``DONE`` never both clear after ``GO``, at every edge of a held command's end
     - no (one cycle at the end of every command)
     - yes (``commands`` run, default depth and depth 6)
     - yes


DRC
---

Sign-off's DRC passed on the release run's default draw at both grades (145 windows, the same draw),
and LVS passed (7 items, the macros as black boxes). Every mask is new, so every window can hold a
violation. Six further draws ran on the layout built on this machine, whose GDS is merged from the
same final DEF (``make drc-draws DRC_SEEDS="51 1 3 10"`` and ``DRC_SEEDS="2 5"``, ``signoff run ... --only drc --seed N``
each in its own folder), and ``make drc-coverage`` placed their windows on the die's grid::

    draw                     status           windows   new violations
    signoff                  pass                 145   145          0
    signoff_1250             pass                 145     0          0
    seed_51                  pass                 145    67          0
    seed_1                   pass                 145    39          0
    seed_3                   pass                 145    30          0
    seed_10                  pass                 145    28          0
    seed_2                   pass                 145    16          0
    seed_5                   pass                 145    29          0
    together: 354 of 722 windows (49.0%)

The coverage target fails, as it does until every window is judged: 368 windows are not judged.

The hand-off
------------

The hand-off views are written from the routed ECO stage with the layout's own extraction. ``make
handoff-check`` passed on the release layout (the same final DEF and netlist as the release run's):

::

    minimum period (slow/typical/fast, ps): core_clk 775.4/659.2/604.3, reg_clk 710.9/490.4/376.2
    period: arles_l2t_slow.lib core_clk minimum period 775.4 ps <= 790.0 ps (800 ps less 10 ps of margin)
    internal func slow: worst setup 34.7 ps (gen_bank[4].u_bank.gen_entry[0].entry[28]$_DFF_P_/QN to gen_bank[4].u_bank.u_high.u_macro/wd_in[103]), hold 12.4 ps
    internal func fast: worst setup 195.7 ps, hold 11.7 ps
    hand-off check: pass
    outline and pins: the same as the released abstract (5891 lines)
    pin table: the same as the released table (714 pins)

``make handoff-compare-models`` against Release 1.6's models (``flow/release_1_6_models.tsv``,
written from Release 1.6's hand-off views rebuilt at 2aa4d27, whose ECO DEF and netlist equal the
release's byte for byte and whose slow period is the released 781.9 ps) fails on the typical and
fast periods::

    Release 1.6: 260 arcs compared, 237 moved by more than 2 ps
    slow: core_clk minimum period 775.4 ps <= 790.0 ps (800 ps less 10 ps of margin)
    FAIL typical: core_clk minimum period 659.2 ps, 31.3 ps over Release 1.6's 627.9 ps (at most 1 ps)
    FAIL fast: core_clk minimum period 604.3 ps, 28.2 ps over Release 1.6's 576.2 ps (at most 1 ps)

The 1 ps bound on the typical and fast periods was written for a metal-only ECO, which moves no
other path. On a new layout every arc moves, and the typical and fast periods stay 141 and 196 ps
under 800 ps. Each is the grade's period less the worst setup inside the block at that corner,
as ``scripts/internal_slack.tcl`` gives it on the shipped netlist and parasitics with the func SDC
(the hand-off check runs it at slow and fast; at typical it was run by hand on both releases' views):
a read-to-write path between bank 3's macros, ``gen_bank[3].u_bank.u_high.u_macro/rd_out[6]`` to
``wd_in[56]`` at typical (+140.8 ps, against +172.1 ps for Release 1.6's worst,
``gen_bank[3].u_bank.u_high.u_macro/rd_out[32]`` to ``u_low`` ``wd_in[103]``) and to ``wd_in[18]``
at fast (+195.7 ps). That path is not the slow model's worst, which is a register-to-macro path
with +34.7 ps. ``reg_clk``'s periods fell by 42 to 132 ps
with its new tree, the core reset's recovery arc at slow is -355.1 ps (Release 1.6: -347.2 ps) and
its removal arc 417.9 ps (406.1 ps).

``make port-slack`` at 800 ps on the release layout (the layout's timer, one session a corner and
mode): worst setup 13.6 ps on the stream inputs (``u_merge.ev_stream_stall``), lookup 155.6 ps,
learn 66.8 ps; worst hold 12.0 ps at FF. ``make reset-slack``: recovery of the core reset's release
80.5 ps at slow, removal 342.2 ps.

Not run, not met, open
----------------------

- Cells: 53,373 functional cells routed, over Release 1.4's own bar of 52,000 by 1,373 (48,909
  placed against the planned 48,000). Synthesis maps the current RTL into about 2,000 more small
  cells at the same area, and the tree stage's repair adds more gates; no step to recover them was
  tried.
- ``make handoff-compare-models`` fails: the typical and fast models' ``core_clk`` minimum periods,
  659.2 and 604.3 ps, are 31.3 and 28.2 ps over Release 1.6's, against a 1 ps bound written for a
  metal-only ECO, which moves no other path. The slow model's period meets its bound. The typical
  and fast periods are set by a read-to-write path between bank 3's macros (``u_high`` read data
  to write data), 31.3 ps longer at typical than Release 1.6's worst such path. Its bad case
  ``typical_slow`` (the slow model delivered as the typical one) therefore fails on a message that
  the hand-off's own models give too, and no longer shows that the compare catches it.
- At the release, the bench's ``core_reset`` run failed with seed 1 when the bench was built at a
  write queue depth of 6 (a key in a starved bank read 1/85 where its queued word gave 1/300). The
  cause was the probe check, which did not follow a later MOVE of its key; the block was right.
  The probe follows its key since c360756, and the run passes at depth 6 (run record "Depth 6
  probe").
- The ``commands`` run reads ``CMD_CTRL`` and ``STATUS`` through the register port, which cannot
  land a read within about 35 core edges of its ``GO``, so it samples the time while a command waits
  and reads every edge only from the stream's release to ``DONE``.
- DRC: 368 of the 722 windows are not judged on the Release 1.7 GDS. Every mask is new, and the
  judged windows (354) are those of the default draw and of seeds 51, 1, 3, 10, 2 and 5, each with
  0 violations.
- Design review R17 (the monitor's supply current in the drop analysis), R42 (the hold of the spare
  flops, now all 602 unused), and the one surviving mutant, which no port can show. R68, R70 and R71
  stay open on the metal-only ECO's correlation and patch step, which the current build does not
  use. The 22 SRAM
  macros are black boxes in DRC and LVS with typical-only timing views, so their timing, power and
  the static drop are estimates. ``make handoff-check-bad`` needs Release 1.5's hand-off folder
  (``RELEASE_1_5_HANDOFF``) and runs outside the release.

``signoff/pending`` is empty. Not run for this release: the extraction correlation of Release 1.6
(it compares an ECO's changed nets), the metal-only ECO's checks, ``make handoff-check-bad``, the
shifted-feed drop runs (``ir-shifted``) and ``make random-start``.
