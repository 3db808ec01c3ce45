Held routing of the metal-only ECO
==================================

The metal-only ECO stage routed the changed nets in the released database with every other signal
net set dont_touch. The detailed router still moved dont_touch wires out of the way of the new ones.
On the spare flip-flop trial, whose patch spans three clusters, it moved 82 neighbouring nets on M2
and M3, and the record failed (run record "Spare flip-flop rehearsal", Rerun with held routing).
This record covers the change that holds every other
net's wiring exactly, and its runs on the release ECO and on the flop trial.

Method
------

The layout script (``flow/metal_eco.tcl``) rewires the spares and the changed registers as before.
A net that lost a pin loses its wires, because they still reach that pin. A net that only gained
pins keeps its wires, and the router adds the branches to the new pins. The rewired database is
written as a DEF into ``route/held/`` with the list of nets to route, and a second session of the
same place-and-route command runs ``flow/metal_eco_held.tcl`` on it:

#. The technology, cells and rewired DEF are read. The session starts from the DEF, so nothing
   that it changes can reach the rewired database.
#. Every net that is not to be routed is made special. Each shape of its wire (segment, patch or
   via, with the width of its rule) becomes a box of a FIXED special wire, and the regular wire is
   removed. The router treats special wiring as obstacles and never moves it.
#. The nets to route keep to ``ECO_LAYERS`` (the layer hook), and global and detailed routing run
   as before.
#. Each routed net's wire is written as the steps of the database's wire decoder (paths, points,
   vias, patches, pins and non-default rules) into ``held/wiring.txt``.

Back in the first session each routed net's wire is rebuilt from those steps with the wire
encoder and decoded again. The step stops if the decoded wire differs from the steps in anything but
the junction numbering, or if fewer nets are spliced than were routed. A net left with a single pin
(the old data net of the flop trial, which its dead repair buffer still drives) gets no wire.
Every other net keeps the wire that it had in the released database, which the second session never
writes back. The router's own check then runs on the whole layout (a hook of the step), because the
held session does not see the wider spacing of the clock nets' non-default rules. Any violation
stops the step.

The record (``scripts/eco_record.py``) still fails if the DEF text of any net that the ECO did not
reroute differs from the release's. Its list of changed layers now takes only the routing
statements that were added or removed, with both metals of a via, so the kept wires of a rerouted
net no longer count.

Runs
----

All runs used ``THREADS=4``, with a copy of the base layout's ``synth``, ``place``, ``eco`` and
``final`` folders as ``ECO_BASE`` and ``FLOW_BUILD``, so that no base stage ran. The "before" runs
used the stage as it stood at 64f05be, the "after" runs the stage of this change.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make -f flow/flow.mk metal-eco``
     - record passed: 6 nets rerouted, 0 others moved
   * - ``make -f flow/flow.mk metal-eco-masks``
     - passed: M1, M2, M3, V1 and V2 differ, as allowed
   * - ``make -f flow/flow.mk metal-eco-moved-wire-bad``
     - failed on ``net1565`` moved by a track, as it must
   * - ``make -f flow/flow.mk metal-eco-flop-trial``
     - record passed: 12 nets rerouted, 0 others moved
   * - ``make -f flow/flow.mk metal-eco-flop-trial-equiv``
     - the ECO netlist proved equal to the trial RTL, exit 0
   * - ``make -f flow/flow.mk metal-eco-flop-clock``
     - passed: the new sink 1.4 ps after the leaf's mean and 4.0 ps before the tree's at FF, tree
       skew 20.0 ps with and without it

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release ECO, before
     - release ECO, after
     - flop trial, before
     - flop trial, after
   * - nets rerouted
     - 6
     - 6 (2 of them kept their wires)
     - 12
     - 12 (3 of them kept their wires)
   * - other nets whose wiring changed
     - 0
     - 0
     - 82
     - 0
   * - layers in the record
     - M1 V1 M2 V2 M3
     - M1 V1 M2 V2 M3
     - M1 to M7, V1 to V6
     - M1 to M6, V1 to V5
   * - masks that differ in the GDS
     - M1 M2 M3 V1 V2
     - M1 M2 M3 V1 V2
     - M1 to M7, V1 to V6
     - M1 to M6, V1 to V5
   * - hold at FF, func, in the stage (ps)
     - 10.1
     - 10.1
     - 8.9
     - 10.1
   * - routing step (s)
     - 24.9
     - 43.2
     - 29.8
     - 37.4
   * - whole ECO (s)
     - 193.3
     - 271.3
     - 177.1
     - 179.2

The held session took 14.5 s on the release ECO and 10.2 s on the flop trial, most of it in reading
the DEF and in the router's start. The conversion of 56,253 nets into 1,490,408 special shapes takes
under a second, and the router's check of the whole layout after the splice about 5 s. Synthesis
and the patch step of the release run after the change took 38.3 s and 109.9 s against 25.6 s and
72.8 s before with the same inputs, so the totals vary with the machine's load more than with the
routing.

The flop trial's router converged in three iterations (6, 3, 1, then 0 violations) with 403 um of
new wire on M2 and M3, where the dont_touch run had begun with 101 shorts and spacing faults. With
its wires kept, the clock leaf ``clknet_leaf_123_core_clk`` gains one branch to the spare flop and
its other fourteen sinks keep their wiring, so hold at FF in the stage is 10.1 ps as on the release,
against 8.9 ps with the leaf routed anew.

The flop trial still changes the masks M4 to M6 and V3 to V5. The branch to the new clock sink
drops from the leaf's wire on M5 and M6 through vias to M3, and ``net16835``, left with its driver
alone, loses its whole wire, part of which is on M4 and M5. Neither is a moved neighbour, and the
first would change only with a rule that the clock leaf's new branch leaves from a sink's pin.

The release ECO's six nets are routed afresh, so their wires differ from those of the Release 1.2
layout. ``_20493_`` and ``_42322_`` now keep all their released wiring (16 and 7 routing
statements) and gain a branch each, where the dont_touch run rerouted them whole. The ECO's DEF is
therefore not the Release 1.2 DEF, and Release 1.2 stays reproducible from its own commit.

Checks on bad inputs
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``metal-eco-moved-wire-bad`` (record)
     - the release ECO's DEF with one point of ``net1565`` moved by a track
     - failed: ``wiring of 1 nets that the ECO did not reroute has changed``
   * - the router's check after the splice (hook)
     - the release ECO's database with the wire of ``eco_d0`` moved up by one M2 track
     - failed: 3 shorts on M2 and opens on M1 to M3, 30 report lines
   * - the read-back of the spliced wiring
     - the steps of ``eco_d0`` with a step of a kind that the splice does not know
     - failed: the decoded wire differs from the steps
   * - ``metal-eco-masks`` (by hand, on both flop trials)
     - masks M4 and above that differ
     - failed on each, as listed above

The last three were run by hand in a separate session on the ECO's routed database, with
``tools/hooks/metal_eco_detailed_route_end.tcl`` sourced after the change. The read-back did not
fail on a point given an extension, of 0 or 9, nor on a repeated point, which the encoder kept as
given, and a diagonal point stopped the encoder itself with an error.

What was not checked
--------------------

- Sign-off (frozen, equivalence, slack, electrical, DRC, LVS) was not run on either layout of this
  change. The router's check found 0 violations on both, and the release ECO's masks check passed.
- The equivalence of the release ECO's netlist was not run again. Its connections are those of the
  Release 1.2 run, since only wiring changed.
- The held session keeps the design rules but not the non-default spacing of held clock nets, which
  only the check after the splice sees. No case has yet put a new wire beside such a net.
- A patch that the router cannot route around the held wiring stops the step with violations. No
  fallback to moving neighbours exists.
