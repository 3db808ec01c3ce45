Metal-only ECO rehearsal
========================

The metal-only ECO stage (``make -f flow/flow.mk metal-eco``, Arles-L2T floorplan, Metal-only ECO)
was rehearsed once on a trial change that is not released. The trial RTL,
``tests/metal_eco/rtl/l2t_registers.sv``, loads ``cmd_op`` of the register block only on a command
write that starts the command (``go``), where the released RTL loads it on every accepted command
write. It changes the next state of one register and the logic behind it is a few gates.

The released layout was the spare-bearing layout of branch ``spares`` at 88e23f8, merged into this
branch and built to GDS with ``make -f flow/flow.mk final THREADS=4`` in this worktree's own build
folder. Its routed netlist has the same MD5 as the build of that branch. The rehearsal ran
``make -f flow/flow.mk metal-eco-trial THREADS=4`` (``tests/metal_eco/trial.mk``) into
``build/metal_eco_trial``, and then the checks below. The later commit a4ed831 of ``spares`` was
merged after the rehearsal. With it, global placement wrote the same database, so no later stage
ran again, and the routed DEF and the GDS kept their MD5.

Patch
-----

The simulation found one changed end among 10,454 (registers' next states, macro inputs and
outputs). In a first run on the scratch layout below, random patterns alone (up to 32,768) did not
show it, because the two next states differ only on an accepted write to one register word with
bit 31 clear, and the address compare is 0 in nearly every random pattern. The stage therefore also
compares the changed module's ends over every pattern of their support, 24 inputs for this one. 1,301 ends were so compared, and 873 of them had supports wider than 24 inputs and agreed
over the random patterns.

::

    changed u_registers.cmd_op$_DFFE_PP_/next
    patch: 1 gates of the changed netlist, 4 nets matched in the layout (4 proved over every pattern, 0 by signature)
    mapped patch: 2 cells (AO22x1_ASAP7_75t_L 1, INVx2_ASAP7_75t_L 1)
      spare_learn_2_inv            INVx2_ASAP7_75t_L        22.7 um from its target
      spare_learn_2_ao22           AO22x1_ASAP7_75t_L       24.6 um from its target

The new netlist builds the next state in one AO32 gate from three nets that the layout already has,
the outputs of an AND2, an OA21 and an inverter of the logic around the register, each match proved
over every pattern of its support. The patch is a 2:1 mux whose select is the OA21's output.
Synthesis mapped it onto the spares' masters as an AO22 with an inverter on its select, and both
cells went to the cluster ``spare_learn_2``, the nearest to the drivers and the register.

.. list-table::
   :header-rows: 1

   * - kind
     - spares used
   * - ao22
     - 1 (``spare_learn_2_ao22``)
   * - inv
     - 1 (``spare_learn_2_inv``)

Seven nets were rerouted: the three inputs of the patch (``_41131_``, ``_41200_``, ``_43468_``),
the register's old data net ``_43469_``, which the dead AO32 of the old cone still drives with no
load, the two
new nets ``eco_n01`` and ``eco_d0``, and the cluster's tie-low net ``spare_learn_2_low``. The DEF of
the ECO layout differs from the release's in the wiring of exactly these seven nets, so detailed
routing moved no other wire. No cell changed master, place or status.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release (spares at 88e23f8)
     - after the ECO
   * - setup at SS, func and shift (layout's own timing, ps)
     - 36.7, 206.0
     - 36.7, 203.8
   * - hold at FF, both modes (layout's own timing, ps)
     - 10.1
     - 10.1
   * - ``cmd_op`` data pin: setup at SS, hold at FF (ps)
     - 347.3, 50.7
     - 248.5, 70.0
   * - cells, functional area
     - 51,535, 7,230 um2
     - 51,535, 7,230 um2
   * - nets rerouted
     -
     - 7

The run took 176 s on four threads: synthesis of the changed RTL 31.5 s, the patch 45.5 s (most of
it reading and simulating the two netlists), rewiring, routing and extraction 24.6 s, and the GDS
merge 74.2 s.

Checks
------

Each sign-off run used ``signoff/arles_l2t_eco.toml`` with ``-D eco=build/metal_eco_trial``, ``-j 4``
and its own ``--out``.

::

    PASS  frozen       4 of 4 items passed, 150 s        (base_layers, pins, pin_order, outline: 0 changes; nets_rerouted 7)
    PASS  equiv        6 of 6 items passed, 43 s
    PASS  electrical   13 of 13 items passed, 499 s
    PASS  slack        42 of 42 items passed, 500 s
    figures: period_ns=0.84 setup_slack_ns=0.034525 hold_slack_ns=0.006199
    PASS  drc          3 of 3 items passed, 1399 s
            note: the deck ran on 145 of the die's 722 windows; --seed draws others
            note: 159186 markers lie in 17 rules that stock blocks break too, and are not judged

Sign-off's worst setup is 34.5 ps at SS (``stream_in0_valid`` into ``u_merge.ev_stream_stall``) and
its worst hold 6.2 ps at FF (``learn_key[4]`` into the learn intake), on paths that the patch does
not touch. The DRC run found no violation in its 145 windows, and the GDS holds every wire, via,
pin and cell of the database. Whether the drawn windows cover the seven rerouted nets was not
checked. The router's own check ended with no violation.

The project's equivalence script proved the ECO netlist equal to the trial RTL
(``make -f flow/flow.mk metal-eco-trial-equiv``, exit 0 in 21 s). The released netlist against the
same RTL (``metal-eco-trial-equiv-bad``) ended with exit 2 after 591 s: the checker found no proof
and listed points that differ, so the check failed as it must, though without a counterexample.

In a copy of the ECO DEF with ``u_registers.cmd_op$_DFFE_PP_`` moved by one site
(``make -f flow/flow.mk metal-eco-frozen-bad``), the frozen check failed on that cell alone::

    base_layers fail 2 changes: u_registers.cmd_op$_DFFE_PP_ (SDFHx1_ASAP7_75t_L gone from 304.614 90.45 MX), u_registers.cmd_op$_DFFE_PP_ (SDFHx1_ASAP7_75t_L new at 304.668 90.45 MX)
    cells moved: 1

The stage's own checks failed on their bad cases too. With a hook that moves the same register by
one site after routing (``metal-eco-moved-bad``), the layout step stopped::

    metal ECO: u_registers.cmd_op$_DFFE_PP_ changed from SDFHx1_ASAP7_75t_L {304614 90450} MX PLACED

and with the release's own synthesis as the changed netlist (``metal-eco-patch-bad``), the patch
step stopped on finding no changed end.

That target ran the routing step again after its slack report was added. The ECO's DEF, netlist
and SPEF came out with the same MD5 as those signed off above, so the GDS merge did not run again.

Development and open items
--------------------------

The stage was first developed on a scratch layout: a copy of main's released layout with 18
throwaway clusters of 14 gates each, put in place of fillers and routed, from a script outside the
repository. There the same trial took three spares (two inverters and an OAI22, because that layout
had OAI22 but no AO22) and eight nets, in 156 s.

- The spare check (``check-spares``) fails on the ECO layout, because the two spares used are no
  longer held by their tie and drive nets. It needs the ECO's list of used spares.
- The spare flops are not used by the patch, and an ECO that needs a new register stops.
- An end whose support is wider than 24 inputs and whose random runs agree is taken as unchanged;
  the equivalence check is then the only guard.
- The drop and power checks are not configured for the ECO layout, and LVS, antenna and the other
  sign-off checks were not run on it.
- The equivalence script gave no counterexample on the released netlist against the trial RTL, only
  no proof (exit 2) after ten minutes.

On the Release 1.1 layout
-------------------------

The same trial was run again on the Release 1.1 layout (build ``r16`` of the record run at
5a4fd9a), with ``make -f flow/flow.mk metal-eco-trial FLOW_BUILD=build/r16
TRIAL_BUILD=build/metal_eco_r11 THREADS=4``, and then sign-off's frozen and equivalence checks with
``signoff/arles_l2t_eco.toml``, each in its own folder::

   changed ends: u_registers.cmd_op$_DFFE_PP_/next
   patch: 1 gates of the changed netlist, 2 cells on spares
     AO22     1  spare_learn_4_ao22
     INV      1  spare_learn_4_inv
   nets rerouted: 7  _41131_ _41200_ _43468_ _43469_ eco_d0 eco_n01 spare_learn_4_low
   nets whose DEF wiring differs from the release: 11, of them not rerouted by the ECO: 4
   slack at metal ECO, func, slow: setup 28.9, hold 19.5
   slack at metal ECO, func, fast: setup 131.9, hold 10.1
   run time: synth 41.3 s, patch 49.2 s, route 38.1 s, final 70.6 s, total 199.2 s
   PASS  frozen       4 of 4 items passed (base_layers, pins, pin_order, outline: 0 changes)
   PASS  equiv        6 of 6 items passed

The frozen check counted 0 cells added, removed, resized or moved and 11 nets rerouted. Four of
them (``_09923_``, ``net3792`` and two leaf nets of the register tree) were not touched by the
ECO: the router moved their wires while it routed the patch, so the ECO holds every base layer but
not every other wire. The layout's slack in the ECO stage's own timer equals the release's. ``make -f flow/flow.mk
metal-eco-frozen-bad`` with the same build moved ``u_registers.cmd_op`` by one site in a copy of
the ECO layout, and the frozen check failed on it alone::

   base_layers fail 2 changes: u_registers.cmd_op$_DFFE_PP_ (SDFHx1_ASAP7_75t_L gone from 304.02 91.53 MX), ...
   cells moved: 1
   the frozen check failed on the moved cell alone, as it must

Sign-off's slack and electrical checks on this ECO layout (``--only slack,electrical``, own
folder) passed, with 29.6 ps of setup at SS and 8.0 ps of hold at FF. Its DRC check was run on the
ECO of the branch layout above and not on this one.
