Spare flip-flops on the scan chains
===================================

The spare flip-flops were plain flops (DFFHQNx1) with every input tied, so a register that a
metal-only ECO put on one was on no scan chain and its faults went untested (run record "Spare
flip-flop rehearsal"). The spare flop is now the design's own scan flop, SDFHx1_ASAP7_75t_L. Its
data and clock pins stay on the cluster's tie-low cell, so the clock tree is built as without
spares. Its scan enable joins the enable tree, and its scan input taps a core chain at the net in
front of a chain flop, with its output open. A flop whose clock is tied cannot shift, so a free
spare is not a link of its chain. An ECO that uses one moves the pin that followed the tap onto the
spare's output, in metal alone, and the chain then shifts through the new register.

Each spare flop taps one of chains 0 to 14, at most three a chain. The spares with the fewest
chains near them choose first, each the chain whose nearest flop lies closest, and pairs of spares
then swap chains wherever that shortens the longer of their two taps. Plain nearest-first choice
with the same limit had left one tap 217 um long at placement, and this order gives 73.3 um, the
least that three a chain allows, because ``spare_learn_5_dff`` lies 73 um from every chain. The
clock tree stage taps each spare again at its nearest flop once its chain is reordered by leaf.

Runs
----

The base flow was run from the Release 1.2 RTL, in the build folder ``/var/cache/arles/h_scan``
(the layout flow of commit d40303e, the checks of commit fb703b3 and later), with ``THREADS=4``::

    make -f flow/flow.mk final THREADS=4 FLOW_BUILD=/var/cache/arles/h_scan/flow BASE_RTL_DIR=/nonexistent

The flow took 6.0 minutes from the synthesized netlist. For comparison, the same command was run on
a copy of commit 64f05be, before the change, in ``/var/cache/arles/h_scan/base``.

Chains
------

The chain lengths are those of the scan shift check on the final netlist. The spares column counts
the spare flops that tap each chain, and the last column what the chain would hold with all of them
threaded in.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - spares tapped
     - with the spares
   * - 0, 1, 3, 5, 8, 10, 11, 13
     - 485
     - 3
     - 488
   * - 2, 4, 9, 12, 14
     - 486
     - 3
     - 489
   * - 6
     - 485
     - 2
     - 487
   * - 7
     - 486
     - 2
     - 488
   * - 15 (``reg_clk``)
     - 83
     - 0
     - 83

The core chains range over 1 flop without their spares and 2 with them. In the final layout a spare
lies 23.6 um from its tap flop on average, 13 of the 43 lie farther than 30 um, and the farthest,
``spare_learn_5_dff``, 73.2 um (on chain 14). Two spares tap a net that reaches its chain flop
through a buffer.

Clock and timing
----------------

The clock figures of the clock tree stage, as its log prints them after the tree and the scan
reorder::

    clock at slow: flops 7283, mean 453.6 ps, skew 19.0 ps, macro offset 131.2 to 145.2 ps
    clock at fast: flops 7283, mean 259.7 ps, skew 13.5 ps, macro offset 63.8 to 80.0 ps

The tree has the same 7,283 sinks as before the change, because no spare clock pin is on it.

.. list-table::
   :header-rows: 1

   * - figure
     - before (64f05be)
     - spare scan flops
   * - clock tree stage, flops' mean at SS and FF (ps)
     - 466.2, 259.9
     - 453.6, 259.7
   * - clock tree stage, skew at SS and FF (ps)
     - 16.4, 16.4
     - 19.0, 13.5
   * - clock tree stage, macro offset at FF (ps)
     - 64.0 to 80.2
     - 63.8 to 80.0
   * - clock tree stage, hold buffers in func and shift
     - 2,782, 0
     - 2,870, 1
   * - routed ECO stage, func at SS, setup and hold (ps)
     - 18.6, 16.7
     - 12.4, 14.9
   * - routed ECO stage, func at FF, setup and hold (ps)
     - 134.6, 10.1
     - 135.6, 10.1
   * - routed ECO stage, shift at SS, setup and hold (ps)
     - 181.1, 16.7
     - 256.2, 14.9
   * - routed ECO stage, flops' mean and skew at SS (ps)
     - 474.5, 38.3
     - 450.5, 28.8
   * - functional cells, final
     - 52,947
     - 51,637

The two layouts differ from the spares' insertion on, because the enable and scan nets of the spares
take part in repair. The worst setup path at SS of the new layout runs from ``stream_in1_data[2]``
into the clock gate of a merge slot and meets no tap, so the 6 ps less setup is not the taps' own
load.

Checks
------

.. list-table::
   :header-rows: 1

   * - command (``FLOW_BUILD`` as above)
     - result
   * - ``check-spares CHECK_STAGE=eco``
     - passed: 602 spares, every spare flop with its scan enable on the tree and its scan input on
       a chain, reach 26.8 um
   * - ``check-spares-bad CHECK_STAGE=eco``
     - failed on the layout without ``spare_mid_2``, as it must
   * - ``check-spares-tap-bad CHECK_STAGE=eco``
     - failed: ``spare_spine_5_dff/SI taps no chain``
   * - ``check-floorplan CHECK_STAGE=eco``
     - passed, 43 spare flops tapped, two or three a core chain
   * - ``check-floorplan-bad`` (global placement)
     - 17 of 17 mutations caught, among them every spare tap gathered onto chain 0 (chains with
       their spares from 485 to 528 flops)
   * - ``equiv EQUIV_STAGE=eco``
     - equivalent, exit 0
   * - ``make scan-shift`` on the final netlist
     - trace passed, 43 spares tapped and none on a chain, 16 chains shifted, 15,632 bits
   * - ``make scan-shift-bad`` on the final netlist
     - each of link, enable, clock and skip caught
   * - ``make four-state`` on the final netlist
     - passed
   * - ``signoff run ... --only structure,constrained,clocks``
     - not finished: the machine stopped during the run, and no verdict was read

Spare flop used by an ECO
-------------------------

The flop trial of the run record "Spare flip-flop rehearsal" was run on this base layout::

    make -f flow/flow.mk metal-eco-flop-trial ECO_BASE=/var/cache/arles/h_scan/flow \
        FLOP_BUILD=/var/cache/arles/h_scan/metal_eco_flop THREADS=4 BASE_RTL_DIR=/nonexistent \
        FLOW_BUILD=/var/cache/arles/h_scan/flow

The patch took ``spare_mid_3_dff`` for the new register ``stall_previous``, and the edits threaded
its chain::

    new register u_registers.stall_previous$_DFF_P_ on spare_mid_3_dff (SDFHx1_ASAP7_75t_L), clock from clknet_leaf_133_core_clk (1 sinks), 16.1 um from u_registers.stall_event$_DFF_P_
    scan chain through spare_mid_3_dff: its SI stays on _05281_, and u_registers.gen_counter[6].count[0]$_DFF_P_/SI moves from there to its output eco_q0

The ECO stage's report on the moved scan input::

    u_registers.gen_counter[6].count[0]$_DFF_P_/SI slow: setup 612.7 ps from spare_mid_3_dff/QN, hold 101.1 ps from spare_mid_3_dff/QN
    u_registers.gen_counter[6].count[0]$_DFF_P_/SI fast: setup 716.7 ps from spare_mid_3_dff/QN, hold 48.9 ps from spare_mid_3_dff/QN

.. list-table::
   :header-rows: 1

   * - check on the ECO layout
     - result
   * - ``make scan-shift``
     - passed: ``spare spare_mid_3_dff is link 307 of chain 11``, chain 11 now 486 flops and not
       inverted, 42 spares still tapped
   * - ``make scan-shift-bad SCAN_FAULTS=unthread``
     - caught: with ``gen_counter[6].count[0]`` back on the tap, chain 11 forks at the spare
   * - ``check-spares-eco``
     - passed, 4 spares used, the flop with its clock on ``clknet_leaf_133_core_clk`` and its
       output into the chain
   * - the same check on a copy of the ECO DEF with the scan input back on the tap
     - failed: ``spare_mid_3_dff/QN leads to no chain link``
   * - ``check-spares-eco-bad``, ``-unlisted-bad``, ``-tied-bad``
     - each failed as it must
   * - equivalence of the ECO netlist with the trial RTL, by the command of
       ``metal-eco-flop-trial-equiv``, run alone because that target stops at the failing record
     - equivalent, exit 0, 115 s
   * - the ECO record
     - failed: 12 nets rerouted, and the wiring of one more (``_40186_``) changed

The ECO stage's own timing kept 12.4 ps of setup at SS and 10.1 ps of hold at FF in both modes.

Not checked
-----------

- The ECO record fails on one moved neighbour net, as the flop trial did before with held routing.
- Sign-off gave no verdict on either layout: its run of structure, constraints and clocks was cut
  off, and slack, DRC, LVS, drop and power were not run.
- Hold on the path from a tap to a spare and from the spare to the next link is checked only when
  an ECO uses the spare, by the ECO stage's timing. The taps of up to 73 um load a functional
  output until then.
- The register chain has no spare, so a new register on ``reg_clk`` would join a ``core_clk``
  chain, which the scan shift check fails. The patch step does not yet refuse it.
