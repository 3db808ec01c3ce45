Release 1.2
===========

Release 1.2 is a metal-only ECO of the Release 1.1 layout: learn requests for group source
addresses are dropped and counted (Arles-L2T interface, Learn requests). The bench's group cases
failed on the Release 1.1 RTL and pass on the changed RTL (run record "Group source addresses"), and
that failing run is the reason for the change after the freeze. Only ``u_learn.issue_drop`` changes
its next state, and the patch takes two spare gates and six nets in M1 to M3.

Runs
----

* The record run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working build at
  1a307dd (the ECO's routing hook moved into ``tools/hooks`` afterwards, and the ECO's DEF kept its
  SHA-256), 30 minutes, ``SIGNOFF PASS
  arles_l2t_eco: 30 passed``, which wrote the ``arles_l2t_eco`` rows of ``runs/signoff.csv``.
* The release run: a clean clone of the release commit, ``make release THREADS=8``, below.

``make signoff`` first rebuilds the Release 1.1 layout from the frozen RTL (``rtl/release_1_1``)
and the Release 1.1 flow, and holds its final DEF and netlist to the SHA-256 of the Release 1.1
release run (``flow/release_1_1.sha256``)::

    final/arles_l2t.def: OK
    final/arles_l2t.v: OK

It then runs the metal-only ECO with the design's RTL, the project's checks on the ECO layout
(floorplan, spares, masks, equivalence against the changed RTL and against the frozen RTL's netlist,
scan shift, four-state), sign-off with ``signoff/arles_l2t_eco.toml``, the read-slack table, the
clock check and the clock figures.

Patch
-----

The simulation found one changed end among 10,454. Its support is too wide for every pattern, so
the patch step looked for a rewiring first. The new next state equals
``old | ~(a | b)`` over 8,192 random patterns and again over 65,536, where ``old`` is the
register's old data net and ``a`` and ``b`` are two nets driven within 17.8 um of it::

    changed u_learn.issue_drop$_DFF_P_/next
    rewired u_learn.issue_drop$_DFF_P_/next: out0 of _43513_ (old data), _20493_, _42322_; 17.8 um from the end
    mapped patch: 2 cells (NOR2x1_ASAP7_75t_L 1, OR2x2_ASAP7_75t_L 1)
      spare_learn_4_nor2           NOR2x1_ASAP7_75t_L        4.6 um from its target
      spare_learn_4_or2            OR2x2_ASAP7_75t_L         3.5 um from its target

``_42322_`` is the inverted bit 40 of the hash input's mux and ``_20493_`` a NAND2 whose first
input is that mux's command select. Copying the new netlist's cone instead took four spares in
three clusters (an AOI21 and three OR2, one of them 38.9 um away), 13 nets, and 6.0 ps of setup at
the register in the layout's timing. Both spares of the rewiring are in ``spare_learn_4``.

Six nets were rerouted, on M2 and M3 with pin access on M1: the three inputs, the patch's two new
nets and the cluster's tie-low net. Every other net was set dont_touch for the routing, and no
other net's DEF wiring changed. In a first run without that hold the router moved three other
nets, two of them clock leaves.

::

    nets rerouted: 6  _20493_ _42322_ _43513_ eco_d0 eco_n01 spare_learn_4_low
    nets whose DEF wiring differs from the release: 6, of them not rerouted by the ECO: 0
    layers whose wiring changed: M1 V1 M2 V2 M3
    run time: synth 25.8 s, patch 70.3 s, route 19.2 s, final 59.6 s, total 174.9 s

The GDS of the ECO layout against the release's (``make metal-eco-masks``, 37 s) differs on M1
(8 shapes), V1 (8), M2 (60), V2 (30) and M3 (42), and in no placed cell or other layer. So the
masks to be remade are M1, V1, M2, V2 and M3.

Spares
------

``make check-spares-eco`` on the ECO layout::

    region   clusters ... nor2 ... or2 ... used   free
    learn          10      1/9      1/9      2    138
    all            43     1/42     1/42      2    600
    used: spare_learn_4_nor2 NOR2x1_ASAP7_75t_L A=_20493_ B=_42322_ Y=eco_n01
    used: spare_learn_4_or2 OR2x2_ASAP7_75t_L A=_43513_ B=eco_n01 Y=eco_d0
    reach of the free spares: 26.4 um ... limit 30.0 um
    spares: PASS

Every other region and kind has all its spares free.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen (base layers, pins, pin order, outline, and V3 to V9 and M4 to M9)
     - 17 of 17 items; 0 cells added, removed, resized or moved; 6 nets rerouted
   * - equivalence with the changed RTL
     - sign-off ``equiv`` 6 of 6 and ``rtl`` 6 of 6; the project's equivalence script exit 0
   * - against the frozen RTL's netlist
     - sign-off ``equiv`` fails on ``registers`` alone: 1 of 7,368 next states differs,
       ``u_learn.issue_drop`` (``make metal-eco-equiv-base``)
   * - gate-level runs of the ECO's synthesized and final netlists
     - ``gatesim`` 24 of 24 (every bench run from three random starts and from all ones)
   * - four-state run, scan shift
     - PASS, PASS (16 chains, as in Release 1.1)
   * - router's check, sign-off DRC (default draw), LVS
     - 0, 0 in 145 windows, clean (macros as black boxes)
   * - bench, coverage, mutants, faults
     - 16 of 16; 100% lines and branches; 30 of 30 and 19 of 20 (survivor 106); 3 of 3

Figures
-------

Sign-off figures of the Release 1.1 and Release 1.2 record runs.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.1
     - Release 1.2
   * - setup SS, TT, FF, func (ps)
     - 29.2, 116.2, 132.6
     - 29.2, 116.2, 132.0
   * - setup SS, TT, FF, shift (ps)
     - 179.6, 392.8, 507.2
     - 179.6, 392.8, 507.2
   * - hold SS, TT, FF, both modes (ps)
     - 19.6, 16.3, 8.7
     - 19.6, 16.3, 8.5
   * - worst hold at FF
     - ``gen_bank[0]`` entry into ``u_lookup.stage6_bucket_low[31]`` (scan input)
     - ``learn_key[38]`` into ``u_learn.gen_intake[0].request[38]``
   * - hold kept beyond the inputs' 10 ps share at FF, lookup, learn, stream, register, scan
       (layout's timer, ps)
     - 10.5, 10.0, 9.9, 10.6, 10.5
     - 10.5, 10.0, 9.9, 10.6, 10.5
   * - ``u_learn.issue_drop`` data pin, setup SS, hold SS, hold FF (layout's timer, ps)
     - not measured
     - 80.1, 119.4, 51.7
   * - insertion SS, skew, flop clock-pin slew TT (ps)
     - 460.0, 32.8, 40.3
     - 460.0, 32.8, 40.3
   * - static drop VDD, VSS (estimate)
     - 0.95%, 1.01%
     - 0.95%, 1.01% (6.66 and 7.09 mV)
   * - power on the workload (estimate)
     - 182.0 mW
     - 182.2 mW
   * - wire length, vias
     - 861,662 um, 725,972
     - 861,685 um, 725,988
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0

The worst hold at FF moved to an input path of the learn intake, 0.16 ps under Release 1.1's worst,
near the rerouted nets; the cause was not traced further.
The read-slack table and the clock check are unchanged (macros 69.0 to 84.8 ps early at FF), and
the clock figures pass with every clock net within 56.3 ps at TT. The port-slack table on the ECO
stage (``make port-slack PORT_STAGE=build/metal_eco/route``) equals Release 1.1's.

DRC windows of the changed nets
-------------------------------

The six rerouted nets cross four windows of the 38 by 19 grid (``scripts/net_windows.py``):
31,9, 32,9, 33,8 and 33,9. The default draw holds 31,9 and 33,8. Of 17 draws stopped once their
windows were known (run record "Spare check and DRC windows of the metal-only ECO"), seeds 8 and 12
each hold all four, and both were run in full on the record run's ECO layout, whose DEF and
netlist have the same SHA-256 as the release run's (the GDS differs in its time stamps alone)::

    make -f scripts/own_checks.mk drc-draws DRC_BUILD=build/metal_eco DRC_CONFIG=signoff/arles_l2t_eco.toml \
        DRC_DEFINE=eco=build/metal_eco DRC_SEEDS=12 DRC_JOBS=3 DRC_DIR=build/drc_eco      (and DRC_SEEDS=8)

    PASS  drc          3 of 3 items passed, 1685 s      (seed 12)
    PASS  drc          3 of 3 items passed, 1737 s      (seed 8)

    window   box (um)                       draws that ran it
    31,9     308.81 89.65 318.77 99.62      seed_12 (pass), seed_8 (pass), signoff (pass)
    32,9     318.77 89.65 328.73 99.62      seed_12 (pass), seed_8 (pass)
    33,8     328.73 79.69 338.69 89.65      seed_12 (pass), seed_8 (pass), signoff (pass)
    33,9     328.73 89.65 338.69 99.62      seed_12 (pass), seed_8 (pass)
    net windows: PASS

The three draws together cover 247 of the 722 windows (34.2%), with 0 violations.

Release run
-----------

A clean clone of 41431c9 beside the project's own checkout, ``make release THREADS=8``, 42 minutes.
It rebuilt the base layout from synthesis and held it to the Release 1.1 release run, and its ECO
layout's DEF and netlist have the same SHA-256 as the record run's. From its log::

    final/arles_l2t.def: OK
    final/arles_l2t.v: OK
    gds masks: PASS, only M1 M2 M3 V1 V2 may differ
    spares: PASS on .../metal_eco/final/arles_l2t.def, 2 used as .../metal_eco/patch/edits.tcl lists
    the ECO netlist differs from the frozen RTL at the patched registers alone
    SCAN SHIFT PASS: 16 chains, 15632 bits checked
    FOUR STATE PASS
    PASS  lock         1 of 1 items passed, 0 s
    PASS  faults       3 of 3 items passed
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS arles_l2t_eco: 31 passed; not applicable: antenna, rebuilt, levels
    clock check: passed
    clock-figures PASS on .../metal_eco/route
    views check: pass
    func fast: 36748 slacks compared within 0.1 ps; worst (core_clk hold 9.9445, core_clk setup 131.8217, ...)
    hand-off check: pass
    abstract: the same as the base layout's
    pin table: the same as the base layout's

An earlier release run of the same commit, in a clone elsewhere on the machine, gave the same
results but ``SIGNOFF PASS arles_l2t_eco: 30 passed``, with the lock check not applicable because
the locked limits are found only beside the project's own checkout.

The abstract and pin table are also byte for byte those of the Release 1.1 hand-off, and the timing models' minimum periods equal Release 1.1's
(core_clk 803.1, 662.4 and 590.2 ps at slow, typical and fast). The GDS, netlist, SPEF, SDCs and
timing models were written anew and differ from Release 1.1's.

In that earlier clone after its release run, each bad case failed as it must:
``metal-eco-masks-bad`` (M3 not allowed), ``metal-eco-equiv-base-bad`` (the points script on a
netlist equal to its reference), ``metal-eco-moved-wire-bad`` (one held wire moved by a track),
``check-spares-eco-bad`` (a cluster removed), ``check-spares-eco-unlisted-bad`` and
``check-spares-eco-tied-bad``; and ``make handoff-check-bad`` failed on all 21 bad copies of the new
views.

Not checked or not met
----------------------

- The patch was found on random patterns, and the equivalence checks are its proof.
- The flop trial, run again with the held routing, moved 82 neighbouring nets on M2 and M3 and 21
  on M2 to M5 because its patch spans three clusters, and its record fails (run record "Spare
  flip-flop rehearsal"). dont_touch does not bar the router from moving a wire to make way.
- No four-state run of group keys of the pipe's own partition right after the clear (design
  review, R32), and the cases of R33 were not run.
