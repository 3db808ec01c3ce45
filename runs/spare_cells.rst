Spare cells
===========

The layout had no spare gates, so a functional fix after tape-out would have needed every mask.
This record adds 546 spare cells in 39 clusters at the global placement stage
(``flow/spares.tcl``, Arles-L2T floorplan, Spare cells) and decides how the spare flops are
clocked. Every run started from the synthesis of main at ca9503a, copied with its stamps, and ran
to GDS with ``make -f flow/flow.mk final THREADS=4``. The layout without spares is main's own build
at ca9503a. Figures come from the stages' logs, ``make cell-kinds``, ``make congestion`` and
``make -f flow/flow.mk check-spares CHECK_STAGE=eco``.

Clock of the spare flops
------------------------

The first run put the spare flops on ``core_clk``, so that the tree builder took them as sinks and
an ECO would need only their data pins. Several clusters stand where no flop does (the west strip,
the ends of the south channels, the age channels), and the tree grew for them. The second run tied
their clock pins to the cluster's tie-low cell. The flow's constraint check then failed on 39
unclocked clock pins, so it now lets the spares' clock pins stand unclocked. Sign-off's
``constrained``, ``clocks`` and ``structure`` checks passed on the second run's layout.

.. list-table::
   :header-rows: 1

   * - figure
     - no spares (main)
     - spare flops on the clock
     - spare flops tied (final)
   * - clock tree sinks, buffers
     - 7,283, 695
     - 7,322, 819
     - 7,283, 445
   * - tree depth
     - 5 to 6
     - 6 to 8
     - 5 to 6
   * - flops' mean insertion at SS, skew (ps)
     - 370.0, 26.7
     - 410.4, 15.6
     - 379.7, 17.9
   * - ends under 10 ps of hold at FF before the routed ECO, buffers it added
     - 72, 53
     - 400, 337
     - 154, 135
   * - setup at SS after the routed ECO, func and shift (ps)
     - 41.5, 208.2
     - 10.4, 195.2
     - 36.7, 206.0
   * - hold at FF after the routed ECO, both modes (ps)
     - 10.1
     - 10.1
     - 10.1
   * - functional cells routed, hold buffers among them
     - 50,859, 2,228
     - 51,339, 2,648
     - 50,989, 2,137
   * - spares
     - 0
     - 546
     - 546

The same sinks gave the tree builder 695 buffers without spares and 445 with them, so a small
change of placement swings the tree far, and each column is one run. The spare flops stay tied.

Final layout
------------

The final layout is that of the second run, byte for byte (same DEF and netlist). Global routing on
the clock tree stage's database used 13.87% of the resources against 13.89% without spares, with no
overflow on any layer (4.5% of the die above what detailed routing can fill, against 4.3%), and
1,000,749 um of wire against 1,001,211 um. Detailed routing ended with no violation in both.

::

    region   clusters  tiehi  tielo    inv    buf  nand2   nor2   and2    or2   xor2  aoi21  oai21  aoi22   ao22    dff  cells
    all            39     39     39     39     39     39     39     39     39     39     39     39     39     39     39    546
    reach: 26.4 um from the farthest of 50989 logic cells (_55366_) to its nearest cluster, limit 30.0 um
    spares: PASS on /work/wt-spares/build/flow/eco/arles_l2t.def

With the cluster ``spare_mid_2`` taken out of a copy of the DEF (``check-spares-bad``), the check
failed with 30 faults, among them::

    spare fault: mid holds 2 spare dff, not 3
    spare fault: spare_mid_2_dff of the insertion record is gone
    spare fault: _69091_ lies 35.6 um from the nearest spare cluster, over 30.0 um
    spares: FAIL on /work/wt-spares/build/flow/bad/spares_dropped.def

On the final layout the floorplan check passed, scan shift passed through all 16 chains (15,632
bits), the four-state run passed, and the final netlist was proved equal to the RTL. Sign-off's
``structure`` and ``size`` checks passed with no ``[[allow]]`` entry. The rest of sign-off was not
run on it.
