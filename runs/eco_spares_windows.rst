Spare check and DRC windows of the metal-only ECO
=================================================

The metal-only ECO rehearsal on the Release 1.1 layout (build ``metal_eco_r11``, run record
"Metal-only ECO rehearsal", On the Release 1.1 layout) used two spares, ``spare_learn_4_inv`` and
``spare_learn_4_ao22``, and rerouted 7 nets. The spare check failed on that layout, because the two
spares were no longer held by their ties, and whether sign-off's DRC draws covered the rerouted nets
was not known. This record covers the spare check's ECO mode (Arles-L2T floorplan, Spare cells) and
``scripts/net_windows.py``, which places the wiring of given nets on the DRC window grid. The base
layout is build ``r16`` of the Release 1.1 record run. Every run below used at most 3 threads.

Spare check
-----------

The check reads the spares used from ``eco_spares`` in ``patch/edits.tcl``, the list that the layout
script applied, so that no second list written beside it can disagree with the layout. The plain
check gave the same output as before on the release DEF (pass), on the ECO DEF (fail, 12 faults on
the two spares) and on the release DEF without ``spare_mid_2`` (fail, 30 faults). ``make -f
flow/flow.mk check-spares-eco ECO_BUILD=build/metal_eco_r11 FLOW_BUILD=build/r16`` passed in 7.6 s::

   region   clusters  tiehi  tielo    inv    buf  nand2   nor2   and2    or2   xor2  aoi21  oai21  aoi22   ao22    dff   used   free
   west            4    0/4    0/4    0/4    0/4    0/4    0/4    0/4    0/4    0/4    0/4    0/4    0/4    0/4    0/4      0     56
   bank0           2    0/2    0/2    0/2    0/2    0/2    0/2    0/2    0/2    0/2    0/2    0/2    0/2    0/2    0/2      0     28
   ...             (bank1 to bank7 as bank0)
   spine          10   0/10   0/10   0/10   0/10   0/10   0/10   0/10   0/10   0/10   0/10   0/10   0/10   0/10   0/10      0    140
   mid             3    0/3    0/3    0/3    0/3    0/3    0/3    0/3    0/3    0/3    0/3    0/3    0/3    0/3    0/3      0     42
   learn          10   0/10   0/10    1/9   0/10   0/10   0/10   0/10   0/10   0/10   0/10   0/10   0/10    1/9   0/10      2    138
   all            43   0/43   0/43   1/42   0/43   0/43   0/43   0/43   0/43   0/43   0/43   0/43   0/43   1/42   0/43      2    600
   used: spare_learn_4_ao22 AO22x1_ASAP7_75t_L A1=_41200_ A2=_43468_ B1=_41131_ B2=eco_n01 Y=eco_d0
   used: spare_learn_4_inv INVx2_ASAP7_75t_L A=_41200_ Y=eco_n01
   reach of the free spares: 26.4 um from the farthest of 52929 logic cells (input554) to its nearest of 43 clusters with a free gate or flop, limit 30.0 um
   spares: PASS on .../metal_eco_r11/final/arles_l2t.def, 2 used as .../metal_eco_r11/patch/edits.tcl lists

Each entry is used/free. The three bad cases failed as they must:

.. list-table::
   :header-rows: 1

   * - target
     - input
     - faults, first lines
   * - ``check-spares-eco-bad``
     - the ECO DEF without ``spare_mid_2``
     - 30, ``mid holds 2 spare inv, not 3``, ``spare_mid_2_dff of the insertion record is gone``
       and a flop 35.5 um from the nearest cluster
   * - ``check-spares-eco-unlisted-bad``
     - edits without ``spare_learn_4_inv``
     - 4, ``spare_learn_4_inv has left its ties but the ECO does not list it``
   * - ``check-spares-eco-tied-bad``
     - edits that also list ``spare_west_1_inv``
     - 3, ``spare_west_1_inv is listed by the ECO but still held as inserted``

By hand, the ECO mode also failed on the release DEF with the ECO's edits (both spares still held,
9 faults), on edits that put ``A2`` of the AO22 on another net, and on an edits file that Tcl could
not read.

Windows of the changed nets
---------------------------

``net_windows.py`` takes the nets of the record's "nets rerouted" line (``--moved`` adds the nets
whose wires the router moved), places every wire segment, patch and via of their routing in the ECO
DEF, widened by 0.1 um, on the grid of ``drc_windows.py`` (38 x 19 windows of 9.96 um), and lists
for each window crossed the draws that ran it. A draw counts only when its ``report.json`` holds a
finished DRC check and names the given DEF's SHA-256 among its inputs. The 7 rerouted nets cross 7
windows, and the 11 nets whose wiring differs from the release cross 21. The net ``_43469_`` has no
wire left. With the draws of the Release 1.1 layout (the record run, seeds 4 and 6), every window
was reported unchecked, because those runs read the release DEF::

   window   box (um)                       draws that ran it
   28,8     278.92 79.69 288.89 89.65      -
   28,9     278.92 89.65 288.89 99.62      seed_4 (another layout)
   29,9     288.89 89.65 298.85 99.62      r16_record (another layout), seed_4 (another layout), seed_6 (another layout)
   30,8     298.85 79.69 308.81 89.65      r16_record (another layout), seed_4 (another layout), seed_6 (another layout)
   30,9     298.85 89.65 308.81 99.62      r16_record (another layout), seed_4 (another layout), seed_6 (another layout)
   31,9     308.81 89.65 318.77 99.62      r16_record (another layout), seed_4 (another layout), seed_6 (another layout)
   32,9     318.77 89.65 328.73 99.62      -
   7 nets cross 7 windows; 0 checked on this layout by a finished draw, 7 in none
   net windows: FAIL, not checked: 28,8 28,9 29,9 30,8 30,9 31,9 32,9

On the release DEF, the four rerouted nets that it also holds cross 5 windows, and the three
release draws checked 4 of them (28,8 in none), which shows that draws of the same DEF are counted.

Choosing seeds
--------------

A DRC run writes every window file before the deck starts. ``signoff run ... --only drc --seed N
--out DIR`` was started and stopped as soon as the first ``drc/window*.log.cmd`` appeared. With 3
threads the window files were written 69 to 105 s after the start and the deck began at 105 s;
three such runs side by side at ``-j 1`` each took 92 to 117 s. A full draw takes about 2,200 s at
3 threads, so a stopped run costs about a twentieth of one. No stopped run counts as covering a
window: it has no ``report.json``, and the script refuses it as a draw. Its window files are given
to the script with ``--planned`` and shown as planned.

The draw depends on the seed and not on the layout or configuration in these runs. Seed 4 stopped
on the release layout and seed 4 stopped on the ECO layout with ``signoff/arles_l2t_eco.toml``
drew the same 145 windows as the finished seed 4 draw of the release, and the ECO's default draw
(no ``--seed``) equals the record run's. The two layouts differ in the wiring of 11 nets alone.

Seeds 1 to 5 and 7 to 17 and the default were stopped on the ECO layout, 17 draws in about 12
minutes of run time. Of the 7 windows of the rerouted nets, no draw held all, and seed 2 held 6
(all but 28,9). Among these draws window 28,8 was drawn by seeds 2, 3, 13 and 16 alone, and 27,9,
which only the moved clock leaf ``clknet_leaf_49_core_clk`` crosses, by none.

.. list-table::
   :header-rows: 1

   * - draw
     - rerouted nets' windows (of 7)
     - all 11 nets' windows (of 21)
   * - default
     - 4
     - 13
   * - seed 1
     - 5
     - 12
   * - seed 2
     - 6
     - 15
   * - seed 3
     - 6
     - 9
   * - seed 16
     - 6
     - 11
   * - seeds 1 and 2
     - 7
     - 17

The procedure for an ECO is therefore: list the windows with ``net_windows.py``, stop runs of a few
seeds once their window files are written, pick the fewest seeds that together hold every window,
run those in full with ``make -f scripts/own_checks.mk drc-draws DRC_CONFIG=signoff/arles_l2t_eco.toml
DRC_DEFINE=eco=DIR``, and give the finished folders to ``make -f scripts/own_checks.mk
drc-net-windows``.

Full draws on the ECO layout
----------------------------

Seeds 2 and 1 were then run in full on the ECO layout, each in its own folder, with ``make -f
scripts/own_checks.mk drc-draws DRC_BUILD=build/metal_eco_r11
DRC_CONFIG=signoff/arles_l2t_eco.toml DRC_DEFINE=eco=build/metal_eco_r11 DRC_SEEDS="2 1"
DRC_JOBS=3``, 2,833 s in all::

   seed 2: PASS  drc          3 of 3 items passed, 1414 s
   seed 1: PASS  drc          3 of 3 items passed, 1416 s

Both found no violation (159,232 and 160,917 markers of the rules that stock blocks break too, not
judged), and together covered 211 of the 722 windows of the ECO layout. The finished seed 2 drew
the same 145 windows as its stopped run. ``drc-net-windows`` then passed on the rerouted nets::

   window   box (um)                       draws that ran it
   28,8     278.92 79.69 288.89 89.65      seed_2 (pass)
   28,9     278.92 89.65 288.89 99.62      seed_1 (pass)
   29,9     288.89 89.65 298.85 99.62      seed_2 (pass)
   30,8     298.85 79.69 308.81 89.65      seed_2 (pass), seed_1 (pass)
   30,9     298.85 89.65 308.81 99.62      seed_2 (pass), seed_1 (pass)
   31,9     308.81 89.65 318.77 99.62      seed_2 (pass), seed_1 (pass)
   32,9     318.77 89.65 328.73 99.62      seed_2 (pass), seed_1 (pass)
   7 nets cross 7 windows; 7 checked on this layout by a finished draw, 0 in none
   net windows: PASS

With seed 2 alone it failed on window 28,9, and ``drc-net-windows-bad``, which gives the same two
draws with the DEF's hash changed in their reports, failed with 0 of 7 windows checked, as it must.
With ``NET_FLAGS=--moved`` the two draws checked 17 of the 21 windows, and 27,9, 30,11, 31,4 and
31,5 stayed unchecked.

The whole cost for this ECO was about 12 minutes of stopped runs and 47 minutes of full draws at 3
threads.

Not checked
-----------

- Windows 27,9, 30,11, 31,4 and 31,5, crossed only by the four nets whose wires the router moved
  beside the patch (``_09923_``, ``net3792`` and two clock leaves), were checked by no draw of the
  ECO layout. Window 27,9 was in none of the 17 draws stopped.
- The default draw of the ECO layout, which the ECO's sign-off would run, was stopped, not run.
- That the draw does not depend on the layout was seen on two layouts that differ in 11 nets, for
  seed 4 and the default. A layout with other cells may draw other windows, so the windows of a new
  layout are read from its own stopped runs.
- The windows are found from the wires' centre lines and vias, 0.1 um wider. The window files also
  hold shapes near the window, which the script does not model, and the cells' own pins are not
  counted.
- The spare check reads the DEF, which carries no dont_touch, so it holds every free spare fixed,
  unchanged and on its ties as before, and not its dont_touch flag. The reach does not say whether
  a free spare of the kind that a fix needs is near.
- The check was not added to the ECO stage or to ``make signoff``: it runs on its own target.
