Routed ECO for hold margin
==========================

The signed-off layout with the root macro branch passed hold at every corner, but kept only
1.7 ps at FF, on paths from ``lookup_key`` into the lookup's input register. When the chip times
the block flat, with its own parasitics and clock around it, hold inside the block reads a few
picoseconds worse than it does alone, so 1.7 ps left the chip nothing. This run adds a routed ECO
stage (``flow/eco.tcl``, ``make -f flow/flow.mk eco``) after routing and before the GDS. Its aim:
at least 8 ps of hold at FF at every end in each sign-off mode, with a floor of 6 ps that fails
the stage, and setup left as it was.

The routed database, netlist and parasitics were those of the fresh-clone sign-off at be7bdf4
(build copied stage by stage, the stamps unchanged, so no earlier stage ran again). Every ECO run
took about 2.5 minutes on eight threads.

Stage
-----

1. Read the routed database and its parasitics for the slow and fast corners, then each mode's
   constraints in turn, and list the ends under 8 ps at FF (the same 79 in either mode).
2. Take out the fillers and decaps laid after routing (134,008 cells), lock every cell that
   stands, and save each net's pins.
3. Repair hold in the functional mode, then in shift mode, each with its own constraints, on the
   ends that miss 8 ps alone, with no cell of the layout moved.
4. Legalise the new buffers, fail if any standing cell moved, take out the wires of every net whose
   pins changed, and route incrementally.
5. Lay the fillers and decaps again, extract, and fail if any end in either mode is under 6 ps.

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - buffers
     - hold at FF (ps)
     - setup at SS (ps)
     - outcome
   * - fillers and decaps left in place
     - 0
     - 2.1
     - 23.0
     - the rows had no room for a buffer; the floor check failed with 78 ends under 8 ps
   * - aim 12 ps, scan enable and scan mode left free as in the earlier stages
     - 3,305 (120 cells resized)
     - 14.5
     - 22.8
     - the repair also padded ends that already met the aim
   * - aim 8 ps, scan enable and scan mode left free
     - 2,298
     - 12.5
     - 22.9
     - the same padding: 2,090 pins fed, 1,147 of them scan-in pins
   * - aim 8 ps, each mode in turn, every end padded
     - 2,583
     - 12.5
     - -6.9
     - setup broken by the padding; not taken
   * - aim 8 ps, each mode in turn, only ends that miss
     - 72
     - 8.1
     - 23.0
     - taken: 0 ends under 6 ps, 0 routing violations, 0 antenna violations

The 72 buffers of the taken run are BUFx2 cells in RVT, one per pin: 36 ahead of the update merge's
stream slot registers, 24 ahead of the lookup's ``stage1_key`` register, 9 between a stream data
port and its input buffer, and 3 on scan-in pins in the mirror banks.

The first trial was the bad input of the floor check: the check failed it, as it must. The guard
that no standing cell moves was shown failing on a copy of the stage that shifts one locked cell
by one site after legalisation (build/eco_probe): ``ECO: 1 cells that stood before the ECO were
moved``. The locked cells themselves could not be moved by the copy until it unlocked one.

``make signoff`` in a fresh clone of the repository at df845e3 (eight threads, 29 minutes from
synthesis) rebuilt the level to the GDS with this stage, and its final DEF has the same hash as the
working build's (``96d79ca788cc``). Every step passed there too: floorplan check, equivalence
exit 0, scan shift through 16 chains, the four-state run, ``SIGNOFF PASS arles_l2t: 28 passed``
(the lock check not applicable in a clone outside the project's folder, the record check passed
against the leaf-branch figures), the read-slack table and the clock check.

The taken run's outputs were written again after its hold repair moved into a hook of its own, and
its database, DEF, netlist and parasitics were byte-identical, so the sign-off below stands for
the committed scripts.

Sign-off
--------

``make -f flow/flow.mk signoff FLOW_BUILD=build/eco/flow`` in the working tree at df845e3 (eight
threads): the floorplan check passed, the equivalence proof exited 0, ``SCAN SHIFT PASS: 16
chains, 15632 bits checked``, ``FOUR STATE PASS``, ``SIGNOFF PASS arles_l2t: 29 passed`` and the
clock check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO (run record "Sign-off of the layout with the root macro branch")
     - after the ECO
   * - hold at FF, both modes (ps)
     - +1.7
     - +7.9 (``lookup_key[23]`` into ``stage1_key[23]``)
   * - hold at TT, SS (ps)
     - +10.3, +18.1
     - +14.9, +20.0
   * - setup at SS, func (ps)
     - +24.0
     - +22.1 (``stream_out_ready`` into ``u_stream_tx.spare_data[32]``)
   * - setup at SS, shift (ps)
     - +215
     - +215
   * - functional cells, cell area
     - 57,374, 7,692 um2
     - 57,446, 7,697 um2
   * - wire length
     - 848,700 um
     - 848,764 um
   * - power on the workload
     - 182.0 mW
     - 182.0 mW
   * - static drop
     - 0.885%
     - 0.885%
   * - clock: latency at SS, skew, slew at TT, port skew
     - 426 ps, 26.4 ps, 39.3 ps, 10.6 ps
     - unchanged
   * - DRC violations (deck on 145 of the 722 windows)
     - 0
     - 0

The worst setup path is still from ``stream_out_ready`` into the stream transmitter's spare
register, and has no new buffer on it. Its 1.9 ps loss at SS was not traced further; the
incremental route rewired 144 nets and may move wires around them. The read-slack table of
every bank pair and the clock arrival table are unchanged to the tenth of a picosecond (worst pair:
bank 0, 42.9 ps).

The sign-off command runs its DRC deck on a draw of 145 of the die's 722 windows. Two further
draws on this layout, ``signoff run signoff/arles_l2t.toml --only drc --seed 2`` and ``--seed 3``
(six threads each, about 14 minutes each), also passed with 0 violations. How far the three draws
overlap was not established, so the windows that no draw covered are not known.

The hand-off views were written again from this stage (``make views-check views-check-bad``, four
threads): the check and all five bad copies behaved as before, and the minimum periods of
``core_clk`` stay 816.1, 651.9 and 571.5 ps.

``runs/signoff.csv`` is written by the sign-off command. It was written again from this layout
with ``signoff run signoff/arles_l2t.toml -j 6 -D build=build/eco/flow --record``, which passed
(``SIGNOFF PASS arles_l2t: 28 passed``, the record check not applicable while it writes the file),
so that the record check compares later runs with the ECO layout rather than the leaf-branch one.
The layout picture ``runs/routed_layout.png`` was drawn from this stage's DEF by the GDS step.

At 1798abb the end of the clock tree, routing and ECO stages moved into ``flow/finish.tcl``. The
stages from the clock tree on were run again from the same detailed placement (eight threads,
about 8 minutes to the GDS), and the DEF, netlist and parasitics of the clock tree, routing and
ECO stages were byte-identical to those signed off above; the GDS differed only in its
timestamps. The ECO stage's net snapshot was then written as one procedure, and the stage run
again on that build gave the same database, DEF, netlist and parasitics byte for byte.
