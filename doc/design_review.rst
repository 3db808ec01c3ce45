Arles-L2T design review
=======================

The plan of Arles-L2T was checked against the requirements before design work started, by
working concrete cases through it and recomputing its budgets. Each fault that could be shown with
a failing case is listed below with the fix that the plan took. Rows R12 to R14 come from a
later check of the same plan. Rows R15 to R17 come from a check of the monitor's corridor and
supply by a reader who had only the requirements and that floorplan change, and rows R18 to R25 from
a check of the spare cells, the timed core reset release and the macro clock trunk by a reader who
had only the specification, the floorplan note and those changes. Rows R26 to R34 come from a check
of the Release 1.2 change (group source addresses are not learned) and its metal-only ECO by a
reader who had only the specification, the interface, the RTL change and the ECO's patch, edits and
record. Rows R35 to R47 come from a check of the Release 1.3 respin by a reader who had only the
specification, the floorplan note and the changes of Release 1.3, worked on a full layout of the
candidate (run record "Release 1.3 respin review"). Rows R48 to R55 come from a check of the
1.25 GHz speed grade by a reader who had only the specification, the floorplan note and the speed
grade's changes, tried on the routed trials of the run record "Release 1.4". Rows R56 to R61 come
from a check of the STATUS error flags and their metal-only ECO by a reader who had only the
specification, the interface, the RTL change and the ECO's flow, tried on an ECO trial of the run
record "Release 1.5" and, where marked, on the release's ECO layout; row R62 comes from reading the
Release 1.5 release run's hand-off views against its sign-off. Rows R63 to R72 come from a check of
the extraction correlation and the redone patch of Release 1.6 by a reader who had only the
specification, the interface, the correlation table and the ECO's flow, tried on the Release 1.5
ECO layout and on a routed trial of the drive rules (run record "Release 1.6"). A cover marked open
has no test or run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 6 29 20

   * - id
     - failing case
     - severity
     - held
     - fix, or reason for none
     - covered by
   * - R1
     - With one write buffer and overlapped reads, an update is lost. The bank reads row 10 for
       update J and then row 40 for update K, a lookup takes the next cycle, and K's merged half
       has nowhere to go.
     - high
     - yes
     - The merged half goes from the read data to ``wd_in`` in the next cycle. If a lookup takes
       that cycle, it waits in the one write buffer, and no read is issued until it is written.
     - Bench run ``neighbour_rows`` (passes) and the bank-pipeline model (no error).
   * - R2
     - The learn engine's six macros are never cleared. From an all-ones start every bucket looks
       full and static and nothing is learned. From a random start the sweep ages garbage.
     - high
     - yes
     - The engine clears its macros after core reset. ``learn_ready`` stays low and table
       commands wait until the clear ends.
     - Bench run ``core_reset`` (passes), also from three random starts and from all ones in the
       simulator (``make -C tb random-start``, passes), and the sign-off command's gate simulation
       of the synthesized and final netlists from random and all-ones starts (passes).
   * - R3
     - A single flow at line rate starves its bank. After reset the clear never advances and the
       streams stay blocked, and later the bank's queue fills and holds the streams.
     - high
     - yes
     - During the clear a bank answers lookups as misses without reading, so the clear ends 256
       cycles after reset. A lookup to the same bank and row as the one before it reuses the
       stage-6 bucket, and a write of that row is returned with it. Starvation by lookups over
       different rows of one bank remains as a stated limit.
     - Bench run ``line_rate`` (passes) and the bank-pipeline model (no error).
   * - R4
     - A three-cycle read-modify-write in the learn engine gives 0.46 messages per cycle (0.41
       with the sweep), short of one every two cycles.
     - high
     - yes
     - Read, then write, in two cycles of the local pair, with the compare and merge from read data
       to ``wd_in`` in one cycle (490 ps available, about 300 ps needed, estimates).
     - Figure ``learn_messages_per_kcycle`` of bench run ``workload`` (500), and sign-off setup
       at SS on the routed layout (+27.4 ps worst; the learn pairs' merge paths +92.4 and +82.3 ps).
   * - R5
     - Nothing tells an instance its partition, so the sweep cannot rebuild an aged key and the
       partition check cannot be built.
     - high
     - yes
     - Register field ``PIPE_ID``, written before learning is enabled. Stream words carry the
       hashed key, which the sweep rebuilds from the remainder, the row and ``PIPE_ID``.
     - Bench runs ``aging`` and ``bad_words`` (both pass).
   * - R6
     - One ``stream_out`` handshake cannot feed four receivers. Receivers whose ready is high take
       the held word again in each cycle, and the joined ready moves about 0.06 words per cycle.
     - high
     - yes
     - Each stream port is a point-to-point link. The chip's stream routing replicates
       ``stream_out`` and delivers each word once to each instance, as the integration notes
       state.
     - Bench run ``backpressure`` (passes) and the four-instance bench ``make -C tb four-pipe``
       (passes).
   * - R7
     - A word on stream ``k`` for another partition is written into a bucket that its owner does
       not track, and the owner and the mirrors diverge for good.
     - high
     - yes
     - Receivers drop and count a word whose partition bits are not ``k`` and a word with an
       unknown operation. The partition moved from bank bits to ``H[4:3]``, so each bank holds all
       four partitions and each bank queue merges four streams in timestamp order.
     - Bench run ``bad_words`` (passes).
   * - R8
     - The macros' 50 ps hold is flat across corners, while a clock offset shrinks to about 0.55
       of itself at FF. An offset of 60 ps at SS leaves about −10 ps of hold slack at FF on the
       2,844 macro inputs.
     - high
     - yes
     - The macro clock branch is early by at least 50 ps at FF (about 90 ps at SS). Hold buffers
       that remain on macro inputs are counted in the run records.
     - Sign-off hold at FF passes (+1.7 ps), and the clock check passes: the macros have their own
       tree from the clock port and arrive 98 to 112 ps ahead of the flops at FF, with no hold
       buffer on a macro input (run records "Clock check on the routed layout" and "Sign-off of the
       layout with the root macro branch").
   * - R9
     - North outputs timed from the clock port cannot meet 460 ps, and a ready generated at the
       merge lies 75 to 150 um from its pins.
     - medium
     - yes
     - The budgets count from the mean clock arrival at the port registers. Receive buffers and
       ready flip-flops are placed beside their pins, and every port flip-flop is within 30 ps of
       the mean arrival.
     - Sign-off port budgets and port skew at SS, TT and FF pass, with the port registers within
       10.6 ps of the mean clock arrival (the plan's 30 ps, the specification's bound 42 ps).
   * - R10
     - About 11,000 tap and end cells in this floorplan make a placed count of 48,000 unreachable
       at any queue depth from 3 to 6.
     - medium
     - yes
     - The 48,000 counts functional cells. Taps, end caps, fill and decap are reported apart.
     - The run record of the queue-depth choice (functional cells and physical cells reported
       apart).
   * - R11
     - An entry that leaves the queue one edge before the macro takes its write lets a lookup
       read the old row. The kit's macro models OR writes into the row, which hides such faults.
     - medium
     - yes
     - The entry leaves at the edge of the write. The project's own macro models replace the row
       and return X after a cycle with ``ce_in`` low.
     - The bank-pipeline model (its early-retire variant fails), and every bench run, which uses
       the project's macro models.
   * - R12
     - After a bank is starved for 40,000 cycles, three heads for it carry timestamps 0, 20000
       and 40000. Each is older than the next and the last is older than the first, so an
       all-pairs selector grants none, the heads never change and learning stops in all pipes.
     - high
     - yes
     - A fixed tournament per bank, stream 0 against 1 and 2 against 3 and then the winners,
       with ties to the lower stream. It grants exactly one head whenever a head addresses the
       bank and its queue has room.
     - Bench run ``merge_wrap`` (passes) and the reference model's tournament test (passes).
   * - R13
     - Instance 2 has ready low when the chip's stream routing holds a LEARN word, and core reset
       then clears all four instances. The routing delivers the word after the clear, so mirror
       2 holds an entry that its owner lacks and never ages.
     - high
     - yes
     - The chip's stream routing discards every held word at core reset before any instance
       raises a stream ready, as the specification and the integration notes state. An instance
       keeps its readies low until its clear ends.
     - Bench run ``core_reset`` for the readies (passes), and the four-instance bench
       ``make -C tb four-pipe`` with a model of the routing that discards held words at core
       reset (passes). The routing itself is outside the block.
   * - R14
     - After a core reset a flow at line rate looks up a key in row 255 of bank 0. The lookup
       after the last clear miss reuses a stage-6 bucket that was never read, which can hold the
       old row with the erased key, and the flow keeps hitting it.
     - high
     - yes
     - Reuse only when the previous bucket came from a macro read or a valid reuse, so the first
       lookup after the clear reads. The clear is part of the bank-pipeline model.
     - Bench run ``line_rate`` from the clear onwards (passes), and the bank-pipeline model (its
       variant that reuses after a clear lookup fails).
   * - R15
     - A flop of the register port placed under the monitor corridor at x = 151.4 um has its clock
       pin below a strip with no M5. Its clock wire from M6 cannot drop there, so the detailed
       router must bring the leaf in on M4, against the clock layers M5 to M7, or leave it open.
     - medium
     - yes
     - A placement blockage covers the corridor as well as the M5 obstruction, so no cell stands
       under it. Taps and fill may.
     - The floorplan check fails on any logic cell, pin or M5 shape in the corridor (passes on
       the final layout, and fails on each of the three mutations).
   * - R16
     - The M6 strap at y = 104.577 to 104.865 um crosses the square's north edge at 104.635.
       Clipped to the square, its pin shape in the abstract is 0.058 um tall, which is no legal M6
       width, and a via on it lands next to the block's own M5.
     - low
     - yes
     - Only M6 straps that lie wholly inside the square become VDD and VSS pin shapes, cut at its
       west and east edges. Their positions are given in the integration notes.
     - The views check requires an M6 pin shape of each rail inside the square (passes, and fails
       on a copy without them).
   * - R17
     - The monitor's supply current is not in the block's drop analysis. A tap midway between two
       M7 feeds of an M6 strap sees about 3.6 ohm per rail, so each mA adds about 3.6 mV (0.6 % of
       0.63 V) to the block's own drop.
     - low
     - yes
     - The integration notes limit the monitor to 1 mA from each rail. With the block's own
       worst drop of 0.95 % the total stays under the 2 % limit by this estimate.
     - Open: no drop run with the monitor's current.
   * - R18
     - ``flow/spares.tcl`` connects every spare input named ``CLK`` to the cluster's tie-low net
       (``<prefix>_low``). The ``core_clk`` net that it looks up is never used, so none of the 39
       spare DFFHQNx1 is a clock-tree sink, and each one's D and CLK share one TIELOx1 with 22 other
       inputs. The same file then makes every spare dont_touch, the flops included, although its own
       last comment says they stay free until the tree is built. Moving CLK to ``core_clk`` alone
       does not help. The tree builder must move each sink onto a leaf net, and the database refuses
       to change a pin of a dont_touch instance. An ECO that uses a spare flop must
       therefore cut CLK from the tie and route a register-tree leaf to it. That adds an unbalanced
       sink to a built tree, and a metal-only ECO has no buffer to correct it.
     - high
     - yes
     - The spare flip-flops keep their clock pins tied, as decided in the floorplan note. With the
       39 flops on ``core_clk`` from the start, the register tree grew from 695 to 819 buffers and
       the routed layout kept 10.4 ps of setup at SS against 41.5 ps without them. An ECO that takes
       a spare flip-flop cuts its clock pin from the tie and connects it to the nearest leaf net of
       the tree of the clock that it needs, a load of about 0.5 fF on a leaf that drives 10 to 40
       pins. The ECO stage lifts dont_touch from the spares it uses before it rewires them.
     - Spare check on the final layout (every spare flop's clock pin on its cluster's tie, passes).
       Open: the ECO rehearsal used no spare flip-flop.
   * - R19
     - The 39 centres leave about 3,900 um2 of placeable area in the learn engine more than 30 um
       (straight line) from any cluster. This area is the 16 um column east of the age macros (x
       360.4 to 376.4), and the blocks east of x 336.6 above age macro 0 (y 148 to 188) and below
       age macro 1 (y 1 to 41). The learn port flops beside the east pins (y 143.2 to 150, x about
       374) are 37 to 40 um from the nearest cluster (342.3, 125) in a straight line, or 50 to 57 um
       of Manhattan wire. The corners (376, 188) and (376, 1) are 72 um away. The west strip below y
       36 adds about 600 um2, and its corner (2.2, 1.1) is 52 um from (48.38, 26). ``spare_reach``
       is set to 30, but the spares step never measures it.
     - medium
     - yes
     - The spare check measures every logic cell of the final layout to its nearest cluster and
       fails above 30 um. On a trial layout with the trunk and the inputs' hold share it failed: the
       port buffer of a learn input and its hold buffers stood at (362.8, 94.5) um, 35.6 um from a
       cluster. Four clusters were added, at (366, 94.6), (368, 44) and (368, 146) um beside the
       learn pins and at (11, 22) um in the west strip, which makes 43 clusters.
     - Spare check on the final layout: worst logic cell 26.4 um from a cluster (passes), and fails
       with one cluster removed.
   * - R20
     - Every spare flop is on ``core_clk``. The register bridge (85 flops on ``reg_clk`` at the
       south end of the spine) has no spare flop on its own clock anywhere. An ECO that adds or
       replaces a bridge register must take a ``core_clk`` spare and move its clock to a ``reg_clk``
       leaf, which changes two clock nets. If the move is missed, the register becomes an
       unsynchronized crossing, and only the clock-domain check would find it.
     - low
     - yes
     - Because every spare flip-flop has its clock pin tied, an ECO on a ``reg_clk`` register takes
       the nearest spare flip-flop and connects it to a ``reg_clk`` leaf, as it would a ``core_clk``
       one. The two south spine clusters lie beside the register bridge. No spare flip-flop sits on
       a clock net that an ECO must first take it off.
     - Open: no rehearsal on a ``reg_clk`` register, and the crossing check runs on an ECO layout
       only through its sign-off configuration.
   * - R21
     - The functional models come from ``write_timing_model``, which turns every check reached from
       an input port into a setup or hold arc (OpenSTA's MakeTimingModel builds only those two
       roles). ``core_rst_n`` therefore carries the DFFASRHQNx1's recovery and removal margins
       (recovery -13 to -51 ps, removal 23 to 82 ps at SS) as ``setup_rising`` and ``hold_rising``,
       and it has no recovery/removal arcs. The numbers are right, but a hand-off check or chip flow
       that looks for recovery/removal on ``core_rst_n`` will not find them. The spares branch's
       ``flow/settings.tcl`` still lists ``core_rst_n`` in ``asynchronous_inputs``. If that list
       becomes a false path, the model gets no arc for ``core_rst_n`` at all, and the chip's half-
       cycle path is untimed at the block's pin.
     - low
     - yes
     - The view flow renames the two constraint groups of ``core_rst_n`` to ``recovery_rising`` and
       ``removal_rising``, and the integration notes give their figures. ``reg_rst_n`` stays the
       only asynchronous input.
     - ``make handoff-check`` requires both arcs in every functional and the shift model and the
       falling-edge input delays in every standalone SDC, and three bad copies fail it.
   * - R22
     - Specification, Timestamp, counts one update ahead of ``W`` for each late instance. A word of
       the late instance can also tie with the word ahead of ``W`` in ``W``'s buffer. Step 1 of the
       derivation does not allow for that tie either, so one late instance adds two updates (8
       cycles, not 4), and one early instance adds 24 cycles, not 12. With 8 cycles, the bound holds
       only when the 4 cycles between presentation and queue match are counted as well, and then
       nothing is left.
     - low
     - yes
     - The timed release removes the late instance. The Timestamp section of the specification
       now counts two updates for each late instance, 8 cycles for one late instance and 24 for
       one early instance, and says that one late instance leaves no margin.
     - Bench run ``merge_wrap`` (passes). Stream 0, stamped one cycle late, ties with ``W`` and
       with the word ahead of it on stream 2 into a full bank looked up on alternate cycles, and
       ``W`` is seen 32 to 34 cycles after its transfer at seeds 1 to 3. The block's own stream
       takes no forced stamps, so two streams compete with ``W``, not three (run record "Group
       source addresses").
   * - R23
     - At the clock tree stage, the chain is sized for 48 ps at FF. That is 65 ps less the 17 ps
       that routing added on the tree without the trunk (macros 13 ps earlier, flops 4 ps later).
       The trunk changes the macro side of that shift. 104 um of its path uses a double-width rule
       that the placement estimate does not model, and the 60 um spacing removes the long unbuffered
       spans whose estimate was pessimistic. If the macro side now moves by 0 ps, the routed offset
       at FF is 48 + 4 = 52 ps. That is under the macros' 55 ps derated hold and 13 ps short of the
       aim. At the clock tree stage itself, the hold repair (10 ps margin) sees the macros only 48
       ps ahead, 2 ps under the 50 ps floor, and can buffer macro inputs that the routed layout
       would not need. If the macro side moves more instead, the offset rises, and setup into the
       macros at SS loses about 2 ps for each ps at FF (the old tree's 64.8 to 78.6 ps at FF went
       with 137 to 144 ps at SS).
     - medium
     - yes
     - The allowance was taken from a routed trial of the trunk: routing moved the offset by 1.5 ps
       at FF, so the chain is now sized for 2 ps less than the aim. The routed offset at FF is 65 ps
       or more on the final layout. The floor of the clock check stays at 50 ps, because a flop's
       clock-to-output adds at least 25 ps at FF on every path into a macro before its 55 ps derated
       hold is reached.
     - ``make check-clock`` on the final layout (passes, aim 65 ps, floor 50 ps); run record "Macro
       clock trunk".
   * - R24
     - The 60 um spacing rebuilds the register tree, and each figure given to the chip depends on
       where the port flops fall in that tree. Inputs keep only 9.2 to 9.4 ps of hold at FF, and the
       chip may use 1.2 to 1.4 ps of it. Suppose the rebuilt tree clocks a ``stream_in`` flop 2 ps
       later relative to the reference register, which is well inside the 21 ps skew and the 30 ps
       port rule. The chip's share then becomes negative, and the hold ECO (aim 8 ps, floor 6 ps)
       does not restore it. Setup on the stream inputs is 38.4 ps at SS, against 33 ps of flop skew.
       The tree also changes the insertion delays in the models (370.4, 272.4 and 216.6 ps), the
       macro offset given to the chip and the scan chain table.
     - medium
     - yes
     - The constraints give the chip 10 ps of hold on every input (minimum input delays of -10 ps in
       both modes), so sign-off times every input with the share in hand, on whatever tree the
       layout has. The port-slack, clock and scan tables were made again on the final layout.
     - Sign-off slack check of the final layout; port-slack table in the integration notes.
   * - R25
     - The spares branch's ``flow/settings.tcl`` defines none of ``clock_buffer_distance``,
       ``macro_clock_trunk_buffer``, ``macro_clock_trunk_points`` and ``macro_clock_trunk_rule``,
       which ``flow/cts.tcl`` on main reads. The spares branch, run with main's clock tree script,
       therefore stops at the first of them. Its cluster centres were also chosen without the trunk.
       A recheck found no overlap: the nearest cluster, (168, 94), spans x 166.4 to 169.6 on the
       rows at y 93.69 and 93.96, and the trunk buffers snap to (170, 45.9) and (180, 93.96).
     - low
     - yes
     - The branches were merged before the layout trials.
     - Layout trials r14 and later, run record "Macro clock trunk".
   * - R26
     - The patch rests on random patterns: the changed end ``u_learn.issue_drop`` has a support too
       wide for every pattern, so its rewiring onto three nets of the layout was read from 8,192
       patterns and checked on 65,536, and 793 other ends were taken as unchanged on random
       patterns alone.
     - high
     - yes
     - Equivalence is the proof, and it is part of ``make signoff``: the ECO netlist against the
       changed RTL, by sign-off's check and by the project's equivalence script.
     - Release 1.2 record run: sign-off ``equiv`` 6 of 6 items (7,368 registers' next states
       proved), ``rtl`` 6 of 6; ``make metal-eco-equiv`` exit 0.
   * - R27
     - The patch ``out0 = in0 | ~(in1 | in2)`` equals the change in every state only if ``in1``
       covers ``command_waiting | aging_due`` and ``in2`` is the inverted key bit 40 of the
       intake head. A net built from ``load_learn`` would agree only while the issue register loads.
     - medium
     - yes
     - In the base netlist ``in1`` (``_20493_``) is a NAND2 whose first input is the command
       select of the hash input's mux, and ``in2`` (``_42322_``) is that mux's inverted bit 40. The
       NAND2's second input was not traced by hand. Sign-off compares each register's next state
       from any matching state, so a patch right only under ``issue_load`` would fail there.
     - Release 1.2 record run, ``equiv``; and against the frozen RTL's netlist it fails at
       ``u_learn.issue_drop`` alone (``make metal-eco-equiv-base``).
   * - R28
     - The tie-low net ``spare_learn_4_low`` is rerouted and still ties every other input of the
       cluster's free spares. An open in its new wiring would leave spare inputs floating, and the
       spare check compares the DEF's net names, not the metal.
     - high
     - yes
     - LVS traces the GDS's metal and vias to every pin, and is in the ECO's sign-off.
     - Release 1.2 record run: ``lvs`` 7 of 7 items (opens, shorts, ports); ``check-spares-eco``
       (passes, and fails on its three bad cases).
   * - R29
     - The masks come from the GDS, but the frozen check and the record read the DEF. Fill, the
       merge and deleted wire segments of the three rerouted nets are not compared in the GDS, and
       "above M3" does not say whether V3 is held.
     - medium
     - yes
     - ``scripts/gds_masks.py`` compares the ECO GDS with the release's, placed cells, via
       instances and the top cell's shapes layer by layer. The frozen check lists V3 to V9 and
       M4 to M9 by name.
     - ``make metal-eco-masks``: only M1, V1, M2, V2 and M3 differ (passes); with M3 not allowed
       it fails (``metal-eco-masks-bad``).
   * - R30
     - The ECO's final netlist is not simulated, and production test patterns captured at
       ``issue_drop`` no longer hold.
     - medium
     - yes
     - Sign-off's gate simulation runs every bench run on the ECO's final netlist. The project
       has no production patterns. The integration notes, ECO, say that patterns must be made
       again for the ECO netlist.
     - Release 1.2 record run, ``gatesim``; ``make scan-shift`` and ``make four-state`` on the ECO
       netlist (pass).
   * - R31
     - Interface, Learn requests: the rate bound is for uniformly hashed keys, and half of uniform
       random keys are group keys, so the bound no longer holds for them.
     - medium
     - yes
     - The bound is stated for individual keys, and group requests are said to be dropped one a
       cycle without lowering it. The bench makes individual keys wherever an entry is meant.
     - Bench run ``workload`` with group requests at 0.125 per cycle: 500 LEARN words per 1,000
       cycles (run record "Group source addresses").
   * - R32
     - A dropped request reads no macro, so the macro model gives X read data in the next cycle,
       and the drop count rests on ``merge_drop`` forcing ``learn_drop`` at gate level. Group keys
       of the pipe's own partition are new to this path.
     - low
     - no
     - The partition drop already takes this path in every run, and the gate simulation starts
       from random and all-ones states, not from X.
     - Review case ``after_clear`` in four states from an unknown start, on the RTL and on the
       Release 1.2 ECO's final netlist (``make -f tests/review/review.mk review-four-state`` and
       ``review-netlist NETLIST=PATH``): 14 group requests taken from edge 260 after the release,
       ``LEARN_DROPS`` 14, no unknown output or register read (passes on both). A drop count taken
       through the read data fails it with ``LEARN_DROPS`` unknown (run record "Group source review
       cases"). Run again on the Release 1.3 release run's final netlist: passes (run record
       "Release 1.3").
   * - R33
     - Cases not run: a group request at the intake head when ``aging_due`` rises; a group request
       in issue during a revisit; group requests with ``stream_out_ready`` low and two words held;
       core reset with group requests in each stage; ``LEARN_EN`` cleared with two group requests
       queued; 1,000 group requests back to back.
     - medium
     - no
     - By reading the RTL each case is handled (a drop ignores message room and the pair, a
       revisit masks ``merge_drop``, and ``learn_ready`` is unchanged). The main bench has no free
       run for them, so they run in a bench of their own.
     - Review cases ``aging_head``, ``revisit_issue``, ``held_stream``, ``reset_stages``,
       ``learn_en_off`` and ``back_to_back`` (``make -f tests/review/review.mk review-cases``) pass
       on the RTL with seeds 1 to 3, and in four states on the RTL and the ECO's final netlist. Each
       fails on the Release 1.1 RTL and on the faulty learn engines made for it (run record "Group
       source review cases"). Bench runs ``commands`` and ``full_bucket`` cover a static group
       entry, a command beside a group request and group keys in every partition.
       On Release 1.3 the seven cases pass again on the RTL (run record "Release 1.3").
   * - R34
     - Specification, Request handling: the request is "dropped at the issue stage", but
       ``LEARN_DROPS`` moves later, and "the rate of the engine is as before" is not exact, since a
       group request takes one cycle where a learned one takes more.
     - low
     - yes
     - The specification says the drop is marked at issue and counted when it leaves the merge
       stage, and that the rate bound still holds.
     - Text only.
   * - R35
     - The respin places its pins again. On the candidate 336 of the 714 pins stand elsewhere than
       in the Release 1.2 pin table, from the floorplan stage on: ``lookup_result_port[2]`` moves
       from y = 40.14 to 147.56 um and the learn keys from y = 145 to 149 um down to 85 to 88 um.
       The pin placer works from the netlist, and nothing feeds it the released pins, so the chip's
       floorplan and routing to the block would change.
     - high
     - yes
     - Fixed: the floorplan places every pin from the committed copy of the Release 1.2 abstract,
       on its layer and at its size, and stops on a port that either side lacks or a pin that lands
       elsewhere (Arles-L2T floorplan, Outline).
     - ``make handoff-compare`` in the Release 1.3 release run: the abstract without its
       obstructions and the pin table equal Release 1.2's; ``handoff-compare-bad`` fails on a pin
       moved by one track (run record "Release 1.3").
   * - R36
     - A 100 um buffer distance leaves a register tree net over the slew limit. On the routed
       candidate ``clknet_1_0_0_core_clk`` (one BUFx8, three buffer loads, 244 um of wire) has 76.4
       ps at TT (94.6 ps at SS), and the south hub's net (BUFx24, four pair buffers, 213 um) 62.8
       ps, against 60 ps. The north and east hubs reach 58.7 and 58.0 ps over 213 and 270 um.
     - high
     - yes
     - Fixed: the register tree's buffers stand at most 90 um apart with BUFx16f allowed, a clock
       buffer whose net reaches a load over 58 ps at SS on the global routes is sized up, each row
       hub is fed by a buffer of its own on the spine, and the learn engine has one hub for each
       row.
     - ``make clock-figures`` on the layout of the Release 1.3 release run: every clock net within
       55.5 ps at TT (``macro_clock_hub_north_out``), passes.
   * - R37
     - The routed macro offset misses its aim. The clock tree stage sized the chain for 68.7 ps at
       FF, and routing left 63.2 ps (``u_learn.u_pair0_low``), under the 65 ps aim. The earliest
       flop is only 52.3 ps after the latest macro. The macros also spread over 26.7 ps at FF and
       36.5 ps at SS (158.1 to 194.6 ps), and the earliest ones cost setup into the macros: the
       worst macro input keeps 35.0 ps at SS, against 68.5 ps at the clock tree stage.
     - medium
     - yes
     - Fixed: the offset chain is sized at the clock tree stage for what routing adds, the routed
       ECO stage extends it where the extracted layout is still short, and the rows now arrive with
       the learn engine (within 8.3 ps at FF), which gives the bank macros' inputs their setup
       back.
     - ``make clock-figures`` on the layout of the Release 1.3 release run: macros 67.0 to 75.3 ps
       ahead of the flops' mean at FF, the earliest flop 56.2 ps after the latest macro.
   * - R38
     - The port figures given to the chip no longer hold. The learn inputs keep 80.3 ps of setup at
       SS, against 124.5 ps in the integration notes, because the flavour recovery put the
       ``learn_valid`` path onto RVT cells. The stream inputs keep 28.3 ps while their delay cells
       take up to 145.7 ps at SS, and two HB1 cells stand between ``stream_in2_data[30]`` and its
       port buffer, so the pin no longer sees the port buffer.
     - medium
     - yes
     - Every input keeps its 10 ps hold share and every budget is met. The port table of the
       integration notes is made again from the release layout; the flavour steps still act on port
       paths where their slack allows.
     - ``make port-slack`` on the layout of the Release 1.3 release run (integration notes, Port
       budgets).
   * - R39
     - The speed-up before the flavour recovery skips clock cells by name, not hold cells. Three of
       its 26 swaps made hold cells faster (``hold22577`` and ``hold27465`` HB1xp67 from RVT to
       SLVT, ``hold24625`` BUFx2 from RVT to LVT), undoing padding that the repair had put in, two
       of them onto an SLVT delay cell that the dont-use list bars.
     - low
     - yes
     - Fixed: the speed-up skips hold cells by name and the delay cells by master.
     - Reading of ``speed_paths``; the release layout's log reports its swaps (run record "Release
       1.3").
   * - R40
     - A metal-only ECO that uses a spare flop changes masks up to M7. In the flop trial on the
       candidate the tap net lost the link's pin, so its whole wire (M1 to M7) was removed and
       routed again on M1 to M3, and two nets that kept their wires gained branches through VIA34
       and VIA45 from M4 and M5. The record passes (no other net moved), but 13 masks differ.
     - high
     - yes
     - Fixed in Release 1.5 (commit 84b3135): a net that loses a pin keeps the wire that still
       reaches its other pins and loses only the branch to that pin on M1 to M3, and a net that
       gains a pin gets a branch from its nearest segment on M2 or M3, routed with the router's top
       layer at M3.
     - ``metal-eco-flop-trial`` on the Release 1.4 layout, then ``gds_masks.py`` with the allowed
       masks of ``metal-eco-masks``: passes, only M1, V1, M2, V2 and M3 differ (it failed with M1 to
       M7 and V1 to V6 before the fix). The Release 1.5 ECO's GDS likewise.
   * - R41
     - A spare flop whose tap reaches its chain flop through a hold buffer stops the metal-only ECO.
       The link that moves is then the buffer's input, and the slack report of the changed ends asks
       for paths to that pin, which ends none (``hold27448/A`` for ``spare_bank3_2_dff``).
     - medium
     - yes
     - Fixed: a changed pin that ends no path is timed through to the ends behind it, and a pin
       with no timed path stops the stage.
     - Reading only; the flop trial on the Release 1.3 layout took a spare whose link is a flop
       (run record "Release 1.3"). Open for a forced run on a buffered link.
   * - R42
     - A threaded spare flop clocks from its nearest leaf, which need not be that of its chain
       neighbours, and a metal-only ECO has no hold buffer but the spare BUFx4. Threaded on
       placement parasitics, 14 of the 43 spare flops gave a link under 0 ps of hold at FF.
     - low
     - no
     - On routed parasitics the trial's link kept 11.5 ps at FF (``spare_bank5_1_dff``), and the
       forced bank 3 trial kept at least 10.1 ps, the stage's worst, so the estimate is pessimistic.
       The ECO stage times the link of each ECO.
     - The two trials above, and the two spare flops of Release 1.5, whose chain links keep 71.6
       and 64.8 ps at FF in the layout step (run record "Release 1.5"). Open for the other 39.
   * - R43
     - The reset region could hold the synchronizer far from its sinks or crowd the register port.
     - low
     - no
     - The region keeps both flops beside ``input1`` and every other logic cell out of its 50 um2.
       The synchronized reset is synchronous, with 815 data ends up to 285 um away, 62.7 ps of setup
       at SS and 91.8 ps of hold at FF. The register port's receive buffers stand up to 130 um from
       their pins, which was not traced to the region.
     - ``make reset-slack`` (passes, recovery 107.1 ps and removal 359.4 ps at SS) and
       ``reset_fanout.tcl`` on the candidate.
   * - R44
     - A new register on ``reg_clk`` takes a spare flop that taps a ``core_clk`` chain, because the
       register chain has no spare, and the patch step does not refuse it. The scan shift check
       fails only after the layout is made.
     - low
     - yes
     - Fixed: the patch step traces the clock of the chain that a spare taps, through buffers and
       clock gates to the port, and takes the spare only for a register of that clock.
     - Unit tests ``ChainClock`` in ``tests/test_eco_chain_thread.py`` (pass; one failed with the
       clock gates not traced).
   * - R45
     - The layout under review is not built from the committed flow. Its sources add the speed-up
       step, a third learn hub and other hub places, a route shift of -3 ps and a routing setup
       margin of 20 ps, where the branch has none of the first two, -10 ps and 35 ps.
     - medium
     - yes
     - Fixed: Release 1.3 is built by ``make release`` from a clean checkout of its commit.
     - the Release 1.3 release run (run record "Release 1.3").
   * - R46
     - The held routing session does not read the router's own violation report. A violation left
       there is caught only by the router's check after the splice, which runs in a hook and is
       skipped when ``HOOK_DIR`` is not set.
     - low
     - yes
     - Fixed in Release 1.5 (commit 84b3135): the held session reads its own report and stops on a
       violation that it leaves; those between a branch and the net that it joins, one net once
       spliced, are left to the router's check after the splice.
     - ``metal-eco-held-violation-bad`` adds a short to the held session's report, and the layout
       step stops ("the held routing left 1 violations").
   * - R47
     - A free spare flop has its clock and data pins tied but its scan enable on the enable tree and
       its scan input on a chain net, so the shift could take it as a link, and an ECO that threads
       every spare of a chain could unbalance the chains.
     - low
     - no
     - A tied flop stays out of every chain, and each chain has two or three taps, so threading all
       of them gives 487 to 489 flops.
     - ``make scan-shift`` on the candidate's ECO netlist (passes, 16 chains and 15,632 bits, 43
       spares tapped and none on a chain) and ``check_floorplan.py`` on its DEF (chains of 485 or
       486 flops).

   * - R48
     - The specification says that no port input reaches the enable of a clock gate, but
       ``learn_valid`` still did: it enabled the two intake entry gates of the learn engine
       (``u_learn.gen_intake[0..1].u_gate``) through ``intake_push = learn_valid & learn_ready``.
       On trial a1 at 800 ps the path met, with 91.8 ps of setup at SS.
     - low
     - yes
     - The entry at the write pointer takes the pins in every cycle in which ``learn_ready`` is
       high, when it is free, and the count and pointers alone advance on a push, as the stream
       slots do (RTL commit ee9e94b).
     - ``make -f tests/review/review.mk port-gate-enables`` (``port_gate_enables.tcl``): on trial a1
       it fails with the 2 intake gates, and on the Release 1.3 RTL at 800 ps (run b13) with 10
       gates. On the release layout it passes: no port input reaches any of the 88 enables. The port traces of all 17 runs equal Release
       1.3's after the change.
   * - R49
     - Does a port behave differently, cycle for cycle, from Release 1.3? The cases tried were a
       dropped word arriving while the head leaves, back-to-back words with ready toggling, valid
       dropped without a transfer, resets in mid-transfer, and unknown stream data while valid is
       low.
     - high
     - no
     - None needed. Only ``rtl/l2t_update_merge.sv`` differs from ``b7dcf17``, and its outputs were
       the same, unknowns included, in every cycle tried.
     - ``merge-compare``: 96,000 cycles for each of seeds 1 to 4, in two states and in four. Every
       output (ready, lanes, stall, drops) was the same with ``!==`` in every cycle. All 11
       reachable combinations of count, push, pop and drop were hit, none of the others was, and
       the 3 changed copies in ``merge-compare-bad`` were each caught. ``make port-trace-compare``
       gave 17 runs the same at 0.84 ns, and again at 0.80 ns.
   * - R50
     - The slots now load the pins in cycles whose word is not held. This includes unknown data
       while valid is low, and the head slot of an empty buffer feeds the other heads' tournament
       and bank compare. Such an unknown word could be read, or could make a pop or an enable
       unknown.
     - medium
     - no
     - None needed. An empty head is masked by ``head_valid`` in ``present``, in ``pop`` and in the
       tournament, and a lane takes only granted heads. A word that is not pushed lands only in a
       slot that the count does not cover. An unknown start already left both slots unknown in
       Release 1.3.
     - ``merge-compare`` in four states: 27,170 to 30,235 cycles with an unknown head slot in an
       empty buffer, and outputs identical to Release 1.3. The review bench was also run with
       stream data unknown while valid is low (a copy of the review bench, not kept). It passed
       ``after_clear``, ``held_stream`` and ``back_to_back`` in four states on the RTL, and
       ``after_clear`` and ``held_stream`` on trial a1's final netlist. Its
       unknown-output check fails on ``+unknown_group_bit`` (``review-bad``, rerun).
   * - R51
     - Is one core period (800 ps) enough for the bridge's qualified words, or is a word read
       earlier than the argument in the functional constraints says?
     - high
     - no
     - None needed. Every core load of ``bridge_*`` is qualified by ``access`` (the register, key,
       port and read-data gates, ``ctrl_accept`` and ``go``), so it falls on the edge after the
       request's second stage, two core periods after the first stage can take the request. The
       bridge loads ``core_rdata`` only on the synchronized acknowledge. A restart after reg reset
       waits for ``ack_synced`` to fall. The 4-cycle minimum of reg reset keeps the restart clear of
       the core's read of the abandoned word.
     - Reading of the RTL, plus a timing probe on the trial at the slow corner
       (a probe session of its own, not kept). The paths are: held word ``bridge_addr[15]`` to
       ``core_rdata[31]`` through the read select, 617.6 ps with 77.6 ps to the bound; request
       74.9 ps; acknowledge 32.4 ps; read word 85.4 ps. So the word settles about 1 ns before the
       core reads it. Sign-off crossings passed 8 of 8 at both grades (structure only).
   * - R52
     - Write queue entry ``i`` takes entry ``i+1`` on the same edge under another clock gate. The
       gates are different cells (``ICGx4DC`` for entries 0 and 2, ``ICGx3`` for entry 1 in bank
       0), each drives 69 flops, and pessimism removal stops at their shared input. If the
       capture branch runs later than the launch branch by more than a flop and a 2:1 select,
       entry ``i`` takes the new word, and one update is lost while another is applied twice.
     - medium
     - no
     - Met on the trial, and hold does not depend on the period, so the 840 ps sign-off adds
       nothing here. The margin is small. A later flow change to hold buffers, gate sizing or
       gate cloning must rerun the check.
     - ``make -f tests/review/review.mk entry-hold`` (``entry_hold.tcl``) on trial a1 checked 24
       shifts at 800 and 840 ps. The worst was 11.9 ps at the fast corner (bank 3, entry 2 to 1,
       capture branch about 8.5 ps later) and at least 47 ps at the slow corner. ``entry-hold-bad``
       with 30 ps of hold uncertainty fails at -10.1 ps. On the release layout the worst of the 24 shifts keeps 11.1 ps at FF at either grade, and ``entry-hold-bad`` fails at -10.9 ps.
   * - R53
     - The functional constraints keep the scan ports at 336 ps (40% of 840) at both grades. The
       1.25 GHz limits give them 40% of the period (320 ps), and the specification's list of
       budgets kept in picoseconds left scan out.
     - low
     - yes
     - At 800 ps the constraints take 16 ps more outside the block than the limits ask, which is
       the stricter side. The specification (1.25 GHz speed grade) and the constraints' comment
       now state 336 ps at both grades; the locked limits are left as they are.
     - Reading of the functional constraints (``-max 336`` on the scan ports) and of the 1.25 GHz
       limits (``input_pct = [0.0, 40.0]``); sign-off's port check passed at both grades on the
       release layout (its ``slack`` and ``sdc`` items).
   * - R54
     - Is anything true of the layout at 800 ps but not at 840 ps? The candidates were the
       crossing bound, the core reset's half-cycle release, minimum period and pulse width, hold,
       and the scan budgets.
     - high
     - no
     - None needed. Every check that depends on the period is looser at 840 ps, and hold is the
       same at both.
     - Sign-off of trial a1 at both grades, functional mode: worst setup at SS/TT/FF
       14.3/102.1/112.8 ps at 800 ps against 54.3/122.3/132.8 ps at 840 ps; core reset recovery at
       SS 67.7 against 87.7 ps and removal 348.8 against 368.8 ps; macro minimum period slack 643
       against 683 ps; worst hold at SS/TT/FF 13.7/15.4/6.8 ps at both. The release run signs off
       the release layout at both grades (setup at SS 10.5 and 50.5 ps, hold alike).
   * - R55
     - Sign-off of trial a1 at 800 ps failed its electrical check on slew: 8 pins over the cells'
       320 ps at SS, worst ``rebuffer1150/A`` at 342.5 ps, all loads of one INVx1 with 34 loads.
     - medium
     - yes
     - The routed layout's flavour recovery had made that inverter RVT by setup slack alone; a cell
       that it slows now takes its flavour back where a load of its outputs would read over 300 ps
       at SS (commit 7b2e532).
     - Sign-off's electrical check at both grades on trials a4 and a10 and on the release layout
       (passes, 13 of 13 items); the recovery took back one cell in each step on a4.

   * - R56
     - Does every cause that ``MIRROR_ERRORS`` or ``STREAM_DROPS`` counts set its flag, also when
       several banks or streams have an event at one edge? The flag and the counter read the same
       registered events, so they do. But no run of the main testbench brings two events of one
       counter to one edge: a register block whose flags are set by a lone event only passes
       ``registers``, ``bad_words``, ``full_bucket``, ``core_reset`` and ``reg_reset``, and no
       status mutant treats several events apart.
     - medium
     - yes
     - No change to the design. The review's block bench brings four bank events and four stream
       events to one edge. The main testbench's ``registers`` run now brings drops on two to four
       streams, mirror errors in two to four banks, and two of each, to one edge, checks both
       counters and flags, and fails unless it counts such edges of both counters (Arles-L2T
       testbench, Runs and Figures). The status mutants hold a set term of each flag that a lone
       event alone sets.
     - ``status-multi`` (passes in two and four states; fails on the Release 1.4 RTL and on the
       lone-event copies of each flag), ``status-multi-netlist`` (passes on an ECO trial's netlist,
       fails on the base's), in ``eco/tests/review.mk``. ``make eco-bench`` (12 of 12 pass;
       ``registers`` prints ``mirror_error_multi_edges`` 5 and ``stream_drop_multi_edges`` 5 at
       seed 1, and ``status-monitor`` counts the same 5 and 5 edges inside the block);
       ``multi-edges-bad`` (``bad_words`` with the bound fails, 0 and 0 edges);
       ``make status-mutants`` (57 of 57 caught, both lone-event mutants by ``registers``, which all
       12 runs passed before); the Release 1.4 RTL fails the new cases of ``registers``. All on
       the ECO's patched copy.
   * - R57
     - Does a count at the edge at which a clear is performed leave the flag set, a count one edge
       earlier get cleared, and a clear of one flag leave the other flag's count alone?
     - high
     - no
     - None needed: the next state is ``event | (flag & !clear)``, and each clear reads its own bit.
     - ``status-flags``: 32 directed clears from one edge before a count to two after, of each flag
       and beside the other, and random traffic (seed 1 reached a clear at its flag's count 19 and
       27 times); ``status-flags-bad`` (``count_loses``, ``wrong_bit``, ``any_address`` and
       ``raw_event`` each fail); ``status-monitor`` and ``status-monitor-bad`` over the main
       testbench (144 clears in ``registers``, two at a count).
   * - R58
     - What does a ``STATUS`` write do during the clear after core reset, and do the flags keep to
       the resets? They are 0 after core reset and kept by reg reset alone, and a write during the
       clear changes nothing. But a reg reset during a clear makes the core perform it again when
       the bridge repeats the request, so a count between the two is cleared from its flag while
       its counter keeps it.
     - low
     - yes
     - No change to the design; Arles-L2T interface, Error flags, now says so.
     - ``status-flags`` in two and four states (writes in the clear, both resets with flags set,
       reg reset in a clear); ``status-flags-bad`` (``kept_in_reset`` fails).
   * - R59
     - Is the write applied at one core edge with its data stable, and can a read of bits 3:2 be
       torn? The RTL is right: the bridge holds address and data for the whole transfer, the core
       applies a write at the one edge at which it performs the access, and bits 3:2 come from two
       flops captured by one register at one edge. The ECO layout misses the crossing's bound of
       one core period on the flags' clear path, from the held address through the decode and the
       spare cells: on an ECO trial by 80.4 and 24.6 ps at SS at 800 ps.
     - medium
     - yes
     - No change to the RTL. The patch step now reads register outputs through spare buffers,
       drives long patch nets through them, and moves its cells where they shorten its nets
       (commits 834250d to 8d16426); on the release's ECO layout the clear paths meet the bound at
       both grades (sign-off's slack check passes; run record "Release 1.5").
     - ``status-flags`` and ``status-flags-bad`` (``every_edge`` and ``rdata_free`` fail); sign-off's
       slack check on the ECO layout at both grades.
   * - R60
     - Are the right spares used, tied, marked, clocked and threaded, do only M1 to M3 change, and
       do the empty-patch stops stop an empty patch? The spares, ties, dont_touch marks and chains
       are right, and the GDS differs on M1, V1, M2, V2 and M3 alone. But: the layout step's clock
       guard and the spare check accept a spare flop on a gated clock or a ``reg_clk`` leaf; two
       paths of the layout step took a wire away whole without checking its layers; the layout
       step passed edits that wire spares but move no changed end; and the patch step passes a
       mapping whose spare inverters rebuild the old data.
     - medium
     - yes
     - The layout step now stops when no changed end moves and where a wire taken away whole
       reaches above the ECO's masks (commit 3f85a0c). The layout step's clock guard and the spare
       check now trace a used spare flop's clock pin up to its port through buffers alone, and stop
       on a clock gate or on a port other than ``core_clk``. Open: the patch step's stop, which
       catches a changed end left on a layout net but not one that cells rebuild; the equivalence
       check of the ECO netlist with the changed RTL stops that one.
     - ``eco-spare-flops`` and ``eco-spare-flops-bad`` (a gated clock, ``reg_clk``, a tied scan
       enable, a spare off its chain and a tied gate input each fail), ``eco-spare-marks`` and
       ``-bad``, ``gds_masks.py`` on the ECO GDS (passes, M1 to M3), ``metal-eco-unchanged-bad``
       (stops); ``eco-patch-empty`` fails, a listed miss, written against an ECO trial's patch
       ports. On the release's ECO build, ``check-spares-eco`` passes and the layout step passes
       its clock guard (both spare flops 13 buffers below ``core_clk``; its DEF and netlist
       unchanged); with ``spare_mid_2_dff`` moved to a leaf behind the ``MIRROR_ERRORS`` counter's
       clock gate or to a ``reg_clk`` leaf, ``check-spares-eco-gated-bad``,
       ``check-spares-eco-reg-clk-bad`` and ``metal-eco-clock-guard-bad`` each fail on that flop.
   * - R61
     - Does the ECO layout keep the Release 1.4 timing at 800 ps? On an ECO trial, setup at SS was
       -80.4 ps on 16 ends: the patch read the mirror-error events at their registers' weak outputs,
       which slowed the mirror-error counter's paths, and its cells spread over several clusters.
     - high
     - yes
     - The patch step reads a register's output through a free spare buffer beside it, drives a
       patch net longer than 35 um through a spare buffer, rewrites a changed read end from an
       input of its old last cell, places the cells that drive a changed end next to it, moves its
       cells where they shorten its nets, and moves a weak driver of a long net nearer its loads.
       On the release's ECO layout sign-off's slack and electrical checks pass at both grades;
       setup at SS at 800 ps is 9.7 ps, 0.3 ps under the +10 ps target, on a path that the ECO
       does not touch (run record "Release 1.5", where the trials are).
     - Sign-off's slack and electrical checks on the ECO trials and on the release's ECO layout at
       both grades (run record "Release 1.5").
   * - R62
     - Do the hand-off views of the ECO layout keep the 1.25 GHz grade? The slow timing model gives
       ``core_clk`` a minimum period of 802.9 ps (Release 1.4: 769.5 ps), and the shipped
       parasitics time the path from ``mirror_error_event[3]`` to ``gen_counter[6].count[23]`` at
       -2.9 ps at 800 ps, where sign-off gives +14.2 ps: the patch reads that SDFHx1's output
       through a spare buffer 12.4 um away (0.7 to 7.0 fF), and the layout's extraction reads the
       path about 17 ps slower than sign-off's. The layout step's report of the changed paths took
       the first path group at each pin, and gave ``spare_mid_2_dff/D`` 62.4 ps (the crossing
       bound) where its core-clock path has 5.0 ps.
     - medium
     - yes
     - The report takes the worst path over every group (commit 9ce121f). Release 1.6 makes the
       patch again under rules of drive and reads no register output: the slow model's period is
       781.9 ps and the shipped parasitics' worst path inside the block +3.7 ps. The hand-off check
       now fails a slow model's period over the grade's period less 10 ps and a path inside the
       block under 0 ps.
     - ``make handoff-check`` (its period and internal-path items, which fail on Release 1.5's
       views) and ``make handoff-compare-models`` on the Release 1.6 release run (run record
       "Release 1.6").

   * - R63
     - Are base nets that the patch reads held to the rules of drive? The rules judge only the
       patch's own nets. In a trial of the drive rules the patch read ``_39438_`` (an OAI21x1) 73.9
       um away (4.4 to 14.3 fF, ``core_rdata[3]`` at -45.8 ps) and ``_20238_`` (an AND5x1) 31 um
       away (the ``gen_counter[6]`` clock gate enable at -30.9 ps).
     - high
     - yes
     - The patch step reads, of the layout nets with one function in either polarity, the one whose
       pins lie nearest a spare (``_20239_``, whose wire passes ``spare_mid_3``), places a cell that
       reads a layout net where that net's pin is nearest a spare, and keeps the cells that drive a
       changed end beside it. A base net read far from a weak driver is not stopped by a rule;
       the layout step's report of every path through it and the record's slack check judge it.
     - ``route/reports/patch_slack.txt`` of the release run (every rerouted net); the trial table
       of the run record "Release 1.6".
   * - R64
     - Does the layout step's report hold every path that the patch changes, and does anything fail
       on it? It timed only the moved pins: a clock gate enable behind a read net (-30.9 ps), the
       scan link into a used spare flop and a flop on a leaf that gained a sink were missing, and
       the record copied the report without judging it.
     - high
     - yes
     - The report adds, for each rerouted net, the worst setup and hold through it at each corner,
       and the ECO record fails on a missing or empty report, a line without a slack, and any slack
       under 0 ps.
     - ``metal-eco-slack-bad`` (a setup of -1.0 ps and a missing report each fail the record);
       the release run's record.
   * - R65
     - Is the candidate built from one commit? The trial read had a patch step other than the
       committed one, and no routed build had both the drive rules and the wiring fix.
     - high
     - yes
     - The release run builds the ECO from the release commit alone.
     - The release run (run record "Release 1.6").
   * - R66
     - The trial of the drive rules still draws metal twice where branches join kept wire (13
       nets), because it predates the writer's fix.
     - medium
     - yes
     - Built again with the fix, as R65; the record fails on metal drawn twice.
     - ``metal-eco-doubled-wire-bad``; the release run's record (0 nets).
   * - R67
     - Can the correlation fail on its verdict? With the changed nets' capacitance scaled by 1.5 in
       the layout's SPEF, it printed "differ" (p 6e-41) and exited 0.
     - medium
     - yes
     - The comparison fails when the changed nets differ from the matched base nets in total
       capacitance or resistance.
     - ``extraction-correlation-differ-bad``.
   * - R68
     - Are the longest changed nets matched? Each base net is listed against the first changed net
       that picks it, so 13 of 80 changed nets show no base net of their own, and the longest
       changed nets (229.5 um) lie beyond the longest matched base net (170.9 um). The match ignores
       neighbours and the region of the die.
     - medium
     - no
     - The group comparison takes the union of each changed net's four nearest base nets, so every
       changed net is matched, but the longest ones only by shorter nets. Open: a length-bounded
       match and a region term.
     - Open.
   * - R69
     - Do the correlation's targets depend on one build's names? Its bad case removed ``eco_b4``,
       a net of Release 1.5 alone, and its path list drops ends timed through.
     - low
     - yes
     - The bad case takes the first net that the ECO added from the build's own record. The path
       list stays the changed ends' data pins and the pairs named in ``CORR_PAIRS``.
     - ``extraction-correlation-bad`` on the release run's build.
   * - R70
     - Rule 1's buffer of the register's own net has no distance limit.
     - low
     - no
     - No register output is read in Release 1.6, so the rule is not exercised. Open.
     - Open.
   * - R71
     - The rules of drive are judged on the patch step's estimate (0.22 fF per um of a net's box),
       never on the routed nets: ``eco_q1_far`` was estimated at 21.2 fF and routed at 33.3 fF.
     - low
     - no
     - The layout step's timing of every rerouted net judges the routed result (R64). A check of
       the rules on the layout's SPEF stays open.
     - Open.
   * - R72
     - The ECO record skipped a missing report of the changed paths without a word.
     - low
     - yes
     - The record fails on it (R64).
     - ``metal-eco-slack-bad``.

The following were recomputed and not found faulty: the outline and region widths (374 by 187 um,
105 um for each quadrant, and the learn engine only with its pairs stacked), the pin counts per
edge (72 west, 71 east, 450 north, 121 south), the read path (about 270 ps of slack with a fuller
OCV allowance, an estimate), the queue-match, merge and hit-select stages, two updates per cycle at queue depths
from 2 to 6, routing around the keep-out, and the IR drop. For the monitor's corridor: its place
(x = 149.416 to 153.416 um, from the square to the south edge), its 83 M5 tracks, the M5 straps on
both sides of it, the pin exclusion on the south edge, the abstract's opening, the tracks that it
takes from the spine (256 vertical tracks over its width fall to 173, in the square's shadow) and
the steps of the register-side clock delay.
