Spare flip-flop rehearsal
=========================

The metal-only ECO stage could not take a change that needs a new register, and no spare flip-flop
had been used. This record rehearses one on a second trial change, which is kept under
``tests/metal_eco`` and is never released, on the Release 1.1 layout (build ``r16`` of the record
run at 5a4fd9a as ``ECO_BASE``).

Trial change
------------

In the released RTL the stall counter of the register block counts every cycle in which
``ev_stream_stall`` is high. The trial RTL, ``tests/metal_eco/flop_rtl/l2t_registers.sv``, counts
a stall of several cycles once. A new register without reset, ``stall_previous``, holds a
one-cycle delayed copy of ``ev_stream_stall``, and the next state of the existing register
``stall_event`` becomes ``ev_stream_stall & !stall_previous``. Every other end is unchanged.

Patch step
----------

``scripts/eco_patch.py`` now takes a register of the changed netlist that the layout lacks as a new
register instead of stopping. It must be a plain flip-flop, with a data pin and a clock pin alone,
clocked from a clock port, and read by a changed end. Otherwise the step stops, because a spare
flop has no reset and its clock pin can only join the tree of a port. The register's data cone
becomes one more root of the patch, and its output a further input of the patch. The register goes
onto the free spare flop of the same function nearest the centre of the patch's fixed ends (the
layout drivers it reads and the registers it feeds).

The clock pin is cut from its tie and joined to a leaf of the port's register tree. A leaf is a net
that the port reaches through non-inverting buffers alone and that clocks flip-flops or clock gates
and nothing else, at least one flip-flop. The leaf chosen is the one whose driver or nearest sink
lies closest to the spare flop, by the Manhattan distance between cell origins in the released DEF.
Branches behind a clock gate and the macro tree are never candidates. The layout step
(``flow/metal_eco.tcl``) needed no new command for the move, because the leaf is named by its
driver's output pin and the flop's data pin is written as a changed end. It now stops if a used
spare flop is left with its clock pin on a net that is not a clock net.

::

    changed u_registers.stall_event$_DFF_P_/next
    new register u_registers.stall_previous$_DFF_P_ (DFFHQNx1_ASAP7_75t_L), clock core_clk
    patch: 1 gates of the changed netlist, 3 nets matched in the layout (2 proved over every pattern, 0 by signature)
    mapped patch: 3 cells (AND2x2_ASAP7_75t_L 2, INVx2_ASAP7_75t_L 1)
      spare_bank4_1_inv            INVx2_ASAP7_75t_L        20.4 um from its target
      spare_mid_2_and2             AND2x2_ASAP7_75t_L       14.1 um from its target
      spare_bank5_1_and2           AND2x2_ASAP7_75t_L       43.3 um from its target
    new register u_registers.stall_previous$_DFF_P_ on spare_mid_2_dff (DFFHQNx1_ASAP7_75t_L), clock from clknet_leaf_123_core_clk (14 sinks), 5.5 um from u_registers.mirror_error_event[2]$_DFF_P_

The new netlist builds the next state in one AND3. Synthesis mapped it onto the spares' masters as
two AND2 and an inverter, and the inverter's output also drives the spare flop's data pin. The
spare flop ``spare_mid_2_dff`` stands at (227.3, 94.5) um, the leaf buffer
``clkbuf_leaf_123_core_clk`` at (235.0, 94.0) um. The second AND2 went to ``spare_bank5_1``,
43.3 um from its target, because the cluster ``spare_mid_2`` has one AND2 only.

Commands
--------

Each run used ``ECO_BASE=/var/cache/arles/build/r16 THREADS=4`` and the build folder
``build/metal_eco_flop``, one run at a time.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make -f flow/flow.mk metal-eco-flop-trial``
     - 4 spares used, 12 nets rerouted, every cell kept its master and place, 124.6 s
   * - ``make -f flow/flow.mk metal-eco-flop-trial-equiv``
     - the ECO netlist proved equal to the trial RTL, exit 0 in 82 s
   * - ``make -f flow/flow.mk metal-eco-flop-trial-signoff``
     - sign-off's frozen, equiv, slack and electrical checks passed, 8.5 min
   * - ``make -f flow/flow.mk metal-eco-flop-clock``
     - the clock check passed on the ECO's arrival table, and the new sink's clock report ran at SS, TT and FF
   * - ``make clock-figures CLOCK_STAGE=build/metal_eco_flop/route OUT_DIR=...``
     - passed, and the same on the released layout (``r16/eco``) for comparison

Results
-------

The stage's own timing reads the same as on the release and on the first trial, at both corners
and in both modes, because no path of the patch is near the worst ones.

.. list-table::
   :header-rows: 1

   * - figure
     - release (``r16``)
     - first trial on Release 1.1
     - flop trial
   * - ECO stage, setup and hold at SS, func (ps)
     - 28.9, 19.5
     - 28.9, 19.5
     - 28.9, 19.5
   * - ECO stage, setup and hold at FF, func (ps)
     - 131.9, 10.1
     - 131.9, 10.1
     - 131.9, 10.1
   * - ECO stage, setup and hold at SS, shift (ps)
     - 170.4, 19.5
     - 170.4, 19.5
     - 170.4, 19.5
   * - ECO stage, setup and hold at FF, shift (ps)
     - 501.5, 10.1
     - 501.5, 10.1
     - 501.5, 10.1
   * - sign-off, setup and hold at SS, func (ps)
     - 29.2, 19.6
     - 29.6, 19.6
     - 29.5, 19.6
   * - sign-off, setup and hold at FF, func (ps)
     - not read
     - 174.6, 8.0
     - 174.7, 8.2
   * - sign-off, setup and hold at SS, shift (ps)
     - 179.6, 19.6
     - 179.6, 19.6
     - 179.6, 19.6
   * - sign-off, setup and hold at FF, shift (ps)
     - not read
     - 507.2, 8.0
     - 507.2, 8.2
   * - cells, functional area
     - 52,929 and 602 spares, 7,407 um2
     - same
     - same
   * - nets rerouted by the ECO, nets whose wiring differs
     -
     - 7, 11
     - 12, 26

The release column takes the sign-off figures of the Release 1.1 record (hold at FF there is
8.7 ps for both modes). Sign-off's worst hold at FF, 8.2 ps, is ``learn_key[38]`` into the learn
intake, and its worst setup at SS, 29.5 ps, ``stream_in1_data[30]`` into a merge slot, neither on
the patch. The patch's own ends, from the stage's report::

    spare_mid_2_dff/D slow: setup 554.3 ps from u_merge.ev_stream_stall$_DFF_P_/QN, hold 147.3 ps ...
    spare_mid_2_dff/D fast: setup 681.6 ps ..., hold 70.9 ps ...
    u_registers.stall_event$_DFF_P_/D slow: setup 335.4 ps from u_core_reset.second_stage$_DFF_PN0_/QN, hold 132.4 ps from spare_mid_2_dff/QN
    u_registers.stall_event$_DFF_P_/D fast: setup 543.6 ps ..., hold 63.6 ps from spare_mid_2_dff/QN

Sign-off's ``electrical`` check passed with 13 of 13 items and ``slack`` with 48 of 48. Its frozen
check counted 0 cells added, removed, resized or moved and 26 nets rerouted. The ECO rerouted 12:
the patch's 6 nets, the 4 tie nets of the spares used, the old data net of ``stall_event``
(``net16835``, which its dead repair buffer still drives) and the whole leaf
``clknet_leaf_123_core_clk``. The router moved the wires of 14 more, three leaf nets of the
register tree among them.

Clock
-----

The ECO stage writes its arrival table (``route/reports/clock_arrivals.txt``), and
``scripts/check_clock.py`` passed on it with 7,284 flops::

    slow: flops' mean 460.9 ps, macro offsets 149.2 to 161.5 ps
    fast: flops' mean 260.5 ps, macro offsets 69.0 to 84.8 ps
    clock check: passed

``scripts/eco_flop_clock.tcl`` reports each spare flop used as a register, in a session for each
corner with the func constraints. It fails if the flop's clock pin is not on a clock net, if the pin
has no arrival of ``core_clk``, or if the leaf has no other timed flop. The leaf's slew before the
ECO and the arrivals of its other sinks before it come from ``make clock-figures`` and the same
arrival measure on the released layout.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - TT
     - FF
   * - leaf slew at its slowest sink, before and after
     - 37.7, 40.1
     - 27.2, 29.2
     - 21.9, 23.9
   * - new sink's slew
     - 39.3
     - 28.0
     - 22.4
   * - leaf's other 14 sinks, mean arrival before and after
     - 456.4, 457.7
     - 328.0, 329.0
     - 254.6, 255.4
   * - new sink's arrival
     - 458.4
     - 329.7
     - 256.1
   * - new sink against the leaf's others (mean, range)
     - +0.8 (457.0 to 459.7)
     - +0.7 (328.3 to 330.9)
     - +0.7 (254.7 to 257.3)
   * - new sink against the tree's mean
     - -2.5
     - -3.7
     - -4.4
   * - tree skew without and with the new sink
     - 36.2, 36.2
     - 24.8, 24.8
     - 20.0, 20.0

The leaf's slew rose by 2 ps and its other sinks arrive about 1 ps later, from the added pin and
the leaf's new wiring. The new sink lies inside the leaf's spread and inside the tree's, so the
tree's skew is unchanged. The whole network's figures (flop slew 41.5 ps at TT, worst clock net
56.3 ps at TT, insertion 460.9 ps at SS) equal the release's.

Checks on bad inputs
--------------------

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - result
   * - ``metal-eco-flop-trial-equiv-bad``
     - the released netlist against the trial RTL
     - not equivalent (exit 1, a difference at ``reg_rdata[1]``), in 108 s
   * - ``metal-eco-flop-patch-bad``
     - spare pattern without the flops (``spare_*[!f]``)
     - stopped: ``1 new registers and 0 free spare flip-flops``
   * - ``metal-eco-flop-register-bad``
     - the new register with an asynchronous reset, and on the gated clock of the control word
     - stopped on each: ``has inputs D RESETN SETN besides its clock`` and ``is not clocked from a clock port``
   * - ``metal-eco-flop-unclocked-bad``
     - the edits without the spare flop's clock pin
     - the layout step stopped: ``spare spare_mid_2_dff has its clock pin on spare_mid_2_low, not on a clock net``
   * - ``metal-eco-flop-clock-bad``
     - the clock report on the released layout, where the flop is still tied
     - failed: ``clock pin on spare_mid_2_low, not on a clock net``

The first form of ``metal-eco-flop-patch-bad`` used the pattern ``spare_*_[!d]*``, which still
matches ``spare_mid_2_dff``, and the patch step passed. The pattern now leaves out every name that
ends in f, the buffers too. ``tests/test_eco_clock_leaves.py`` holds the leaf search to a small
netlist with a gated branch, an inverted branch and a clock net that also feeds logic. It failed
once with inverters taken as buffers.

The first trial gave the same ``patch.v``, ``mapped.v`` and ``edits.tcl`` as its run on Release 1.1,
and its final DEF kept its MD5, with ``make -f flow/flow.mk metal-eco-trial
TRIAL_BUILD=build/metal_eco_r11``.

Rerun with held routing
-----------------------

The ECO stage later held every other net under dont_touch while routing, and routed the changed
nets on ``ECO_LAYERS`` alone, and its record fails when a net that it did not reroute has other
wiring than the release. The trial was run again so, with ``make -f flow/flow.mk
metal-eco-flop-trial THREADS=4``, first on M2 and M3, then with ``ECO_LAYERS=M2-M5``. Both runs
took the same four spares and twelve nets, and both failed the record::

    ECO_LAYERS=M2-M3: wiring of 82 nets that the ECO did not reroute has changed
                      layers whose wiring changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    ECO_LAYERS=M2-M5: wiring of 21 nets that the ECO did not reroute has changed

The patch spans three clusters (``spare_mid_2``, ``spare_bank4_1`` and ``spare_bank5_1``), so its
new nets run about 40 um across busy rows, and the router moved dont_touch wires to make way for
them (the first iteration had 101 shorts and spacing faults on M2 and M3). The fewer layers the
nets may take, the more neighbours moved. The patch of the group source change lies in one cluster
and moved none. A trial whose patch spans clusters therefore needs either more layers or wiring
that is held as fixed shapes, and is listed below.

Open items
----------

- With held routing the trial fails its record: 82 nets moved on M2 and M3, 21 on M2 to M5.

- The spare flop is a plain flop, so the new register is on no scan chain, and its fault coverage
  is lost. The scan shift check was not run on the ECO netlist.
- The whole leaf net loses its wires and is routed again, and the router moved 14 nets that the
  ECO did not touch. The leaf rule does not weigh the leaf's load or slew.
- Sign-off's DRC, LVS, antenna, drop and power checks were not run on this ECO layout, nor a
  gate-level simulation of it. The spare check (``check-spares``) still fails on an ECO layout.
- A new register with a reset, an enable pin, a gated or generated clock, or more than one output
  used stops the patch step. The spare flop is chosen by the centre of the patch, not by the
  timing of its paths.

Later runs
----------

The held routing of run record "Held routing of the metal-only ECO" (every unchanged net kept as
fixed wiring) took the moved nets of this trial from 82 to 0 on the Release 1.2 base. On the
Release 1.3 layout, where the spare flip-flop is a scan flip-flop, the same trial rerouted 11 nets
and no other, threaded the chain through the spare, and passed equivalence, scan shift, the spare
check, the clock check and sign-off's slack, but changed masks up to M6 (run record "Release 1.3").
