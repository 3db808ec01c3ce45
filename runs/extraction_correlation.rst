Extraction correlation on the Release 1.5 ECO layout
====================================================

The Release 1.5 layout is a metal-only ECO of the Release 1.4 layout of ``arles_l2t``. Its
parasitics come from two extractions of the same DEF. The layout step extracts the routed database
with ``extract_parasitics`` and the platform's ``rcx_patterns.rules`` at the end of
``flow/metal_eco.tcl``, and this SPEF is shipped and feeds the hand-off timing models. Sign-off
reads the DEF into its own session, sets the cut resistances of V1 to V9, and extracts with the
same rules file (``signoff_1250/parasitics/SS.tcl``). The layout's timer reads the changed paths 16
to 57 ps slower than sign-off. This record compares the two extractions on the 81 nets that the ECO
rerouted and on matched base nets, splits the slack gap into parasitics and timer, and checks the
ECO's wiring where a new branch joins a kept wire.

All runs use the Release 1.5 release run's ECO build (``build/metal_eco`` of that run). The figures
are reproduced by ``make -f scripts/correlation.mk TARGET CORR_ECO_BUILD=...`` with the targets
named below, which write into ``build/extraction/``.

Extractions compared
--------------------

``scripts/extraction_correlation.py compare`` (target ``extraction-correlation``) reads both SPEFs,
the ECO DEF and the record's ``nets_rerouted``. For each of the 80 changed nets with wire it takes
the four nearest base nets by routed length (log), share of length on M1 to M3 and fanout (log),
245 base nets in all. One changed net (``_39432_``, a single pin left with no wire) has no
parasitics in the layout's SPEF and is listed, not compared. The script stops on a missing file, a
routed net missing from either SPEF, or a line that it does not parse.
``extraction-correlation-bad`` removes ``eco_b4`` from a copy of sign-off's SPEF and must fail::

    extraction correlation: routed net eco_b4 is missing in the sign-off's SPEF
    the correlation failed on the missing net eco_b4, as it must

Ratios are layout over sign-off (``build/extraction/correlation.txt``):

.. list-table::
   :header-rows: 1

   * - group
     - nets
     - total C, median (p10, p90)
     - coupling C, median
     - R, median (p10, p90)
   * - changed
     - 80
     - 1.130 (1.072, 1.234)
     - 0.483
     - 0.981 (0.969, 0.988)
   * - matched base
     - 245
     - 1.135 (1.063, 1.263)
     - 0.578
     - 0.986 (0.974, 0.997)
   * - changed, at least 90% on M1 to M3
     - 61
     - 1.141 (1.084, 1.251)
     - 0.314
     - 0.982
   * - base, at least 90% on M1 to M3
     - 171
     - 1.161 (1.066, 1.318)
     - 0.000
     - 0.985
   * - every net with wire in both SPEFs
     - 53,525
     - 1.136
     -
     - 0.983

The total capacitance of the changed nets does not differ from that of the matched base nets (median
shift -0.005, rank-sum p 0.71). The resistance shift is -0.004, which is below the 0.02 that the
script counts as a difference. The layout's extraction grounds much of what sign-off reports as
coupling (coupling ratio 0.48 to 0.58, ground ratio 1.7 to 1.8), and its total is 13.6% higher on
every kind of net. The changed nets behave like base nets of the same layer mix.

The layout step's resistance is within 2% of sign-off's because ``flow/metal_eco.tcl`` calls
``set_layer_values``, which sets the platform's cut resistances (17.2 ohm for V1 to V3) before the
extraction. A fresh session that reads the DEF without them guesses the cut resistances from their
size. Its capacitance is the same as the layout step's to 1e-4 fF, but its resistance is 1.33 times
sign-off's (median). So a fresh-session extraction matches only the layout step's capacitance.

Stage delays
------------

``scripts/extraction_paths.tcl`` (target ``extraction-paths``) loads the ECO's routed database with
the slow libraries and ``constraints/func.sdc`` at 800 ps. It reads one SPEF and reports the worst
setup path at each changed end over all path groups, and the path from ``mirror_error_event[3]``
to ``gen_counter[6].count[23]``. The same script was run with the layout's SPEF and with sign-off's
``SS.spef``, and ``extraction_correlation.py stages`` put the stages side by side
(``build/extraction/stages.txt``). Sign-off's own slack is from its ``timing/func/SS/sta.tsv``.

.. list-table::
   :header-rows: 1

   * - end (start)
     - layout timer, layout SPEF
     - layout timer, sign-off SPEF
     - sign-off
     - parasitics
     - timer
   * - ``spare_mid_2_dff/D`` (``mirror_error_event[1]``)
     - 5.05
     - 61.88
     - 62.19
     - 56.83
     - 0.31
   * - ``spare_bank6_2_dff/D`` (``bridge_addr[15]``)
     - 31.57
     - 57.65
     - 57.76
     - 26.08
     - 0.11
   * - ``core_rdata[2]`` D (``bridge_addr[15]``)
     - 36.21
     - 51.94
     - 52.08
     - 15.73
     - 0.14
   * - ``core_rdata[3]`` D (``bridge_addr[15]``)
     - 18.13
     - 38.14
     - 38.30
     - 20.01
     - 0.16
   * - ``gen_counter[6].count[23]`` D (``mirror_error_event[3]``)
     - -2.87
     - 13.62
     - 14.17
     - 16.49
     - 0.55

Slacks are in ps at SS. Each worst path starts at the same register in all three runs. At most 0.6
ps of the gap comes from the timer and its libraries, and the rest comes from the parasitics. On
``spare_mid_2_dff/D`` the layout's SPEF adds 40.4 ps in cells and 16.3 ps in nets. Most of that
builds up on ``eco_b4``, the 142 um M2 and M3 net from ``spare_mid_2_buf`` to
``spare_spine_5_nand2``, and on the stage after it:

.. list-table::
   :header-rows: 1

   * - stage
     - load, fF
     - slew, ps
     - delay, ps
   * - ``spare_mid_2_buf/Y``
     - 34.09 / 29.68
     - 86.9 / 75.6
     - 73.8 / 70.5
   * - net ``eco_b4`` to ``spare_spine_5_nand2/B``
     - 
     - 282.7 / 254.3
     - 92.4 / 83.0
   * - ``spare_spine_5_nand2/Y``
     - 16.77 / 14.59
     - 272.1 / 237.2
     - 173.9 / 154.2

The first figure is from the layout's SPEF and the second from sign-off's. On the counter path the
base nets carry the gap (12.3 ps in cells), and the capture clock arrives 3.65 ps earlier on the
layout's SPEF.

Wiring at the branch joins
--------------------------

Every one of the 23 nets that the ECO reroutes as a branch from kept wire has metal drawn twice on
one track, 0.003 to 2.6 um, where the branch ends on the kept segment. No other net of the ECO DEF
has this, and no net of the Release 1.4 DEF does. ``flow/metal_eco_held.tcl`` draws the branch's
pin over the longest stretch of the kept segment that is clear of vias, and the router covers that
pin with wire. ``flow/metal_eco.tcl`` then splices the branch's steps after the kept wire's, so both
shapes stay. On ``_05606_`` (``mirror_error_event[1]`` QN, on the worst path) the kept segment is
line 508027 of the ECO DEF, and lines 508072 and 508073 lie on it::

    NEW M3 ( 227817 101061 ) ( * 102300 )
    NEW M3 ( 227817 101673 ) ( * 102234 )
    NEW M3 ( 227817 101673 ) ( * 101124 ) ;

The shapes are the same net at the same width, so DRC and LVS see one wire. The layout's
extraction merges them. A copy of the DEF with the 26 covered segments removed gives the same
capacitance and resistance on all 53,525 nets (layout tool, fresh session, both DEFs). Sign-off's
extraction appears to count the doubled metal. On the five branch nets with the most doubled
wire, its resistance is 4 to 6% above the layout's, while on their matched base nets it is about 1%
above. That makes sign-off slightly more pessimistic on those nets, so it cannot explain a layout
timer that is slower.

Two nets by hand
----------------

Lengths and cuts are from the ECO DEF. Wire resistance uses the rules file's value at minimum width
(M2 29.71, M3 31.29, M4 18.04, M5 18.99 ohm/um). Cut resistance uses the platform's layer values
(17.2 ohm for V1 to V3, 11.8 ohm for V4). Capacitance uses the platform's layer values for routing
estimates (M2 0.185, M3 0.154, M4 0.189, M5 0.172 fF/um).

.. list-table::
   :header-rows: 1

   * - net
     - length by layer, um
     - cuts
     - R by hand, layout, sign-off (ohm)
     - C by hand, layout, sign-off (fF)
   * - ``eco_b4`` (rerouted in full)
     - M2 92.77, M3 49.25
     - V1 2, V2 106
     - 6155, 6136, 6213
     - 24.7, 33.1, 28.7
   * - ``_05606_`` (branch)
     - M2 7.41, M3 10.82 (1.11 doubled), M4 21.92, M5 6.86
     - V1 4, V2 14, V3 8, V4 4
     - 1544 (1579 with the doubled metal), 1538, 1596
     - 8.2, 9.5, 8.6

Both extractions agree with the hand resistance within 1% on ``eco_b4``. On ``_05606_`` the
layout's figure matches the merged wire and sign-off's matches the wire with its doubled metal. The
layer values give only an estimate of capacitance. Both extractions lie above them, and the layout's
extraction lies further above.

Coupling of ``net188``
----------------------

``net188`` (``input188`` to ``hold19182``) is not rerouted, and its DEF lines are unchanged from
Release 1.4. Its total in the layout's extraction rose from 17.76 to 19.40 fF. Target
``extraction-neighbours`` compares its coupling to each neighbour in the Release 1.4 and 1.5 layout
SPEFs (``build/extraction/neighbours.txt``):

.. list-table::
   :header-rows: 1

   * - neighbour
     - Release 1.4, fF
     - Release 1.5, fF
   * - ``eco_n18``
     - 0
     - 1.766
   * - ``net13254``
     - 1.788
     - 1.787
   * - every other neighbour
     - unchanged
     - within 0.001

``eco_n18`` is a new ECO net (``spare_spine_4_nand2/Y`` to ``spare_bank6_1_oai21/A1``, M2 36.9 um,
M3 88.3 um). Its M2 segment at line 1305423 of the ECO DEF runs 18.2 um beside ``net188``'s M2
segment at line 1540882 (line 1537777 of the Release 1.4 DEF), one track away (36 nm between
centre lines)::

    NEW M2 ( 167229 855 ) ( 194877 * )       eco_n18
    NEW M2 ( 176697 891 ) ( 196641 * )       net188

This coupling is real, and a new wire on a free adjacent track is expected to add it.

Conclusion
----------

The gap between the layout's timer and sign-off comes from the two extractors. They differ
systematically on correctly drawn wiring. The layout's extraction gives 13.6% more total
capacitance on the median net and grounds most of the coupling. Its resistance is within 2% of
sign-off's. The changed nets read like base nets of the same layer mix. The changed paths lose more
than the counter path because they run long M2 and M3 nets at high slew. The timer and libraries
account for at most 0.6 ps.

The ECO does write one wiring defect. At every branch join, the branch's end is drawn over the kept
segment (``flow/metal_eco_held.tcl`` places the branch pin, and ``flow/metal_eco.tcl`` splices the
branch into the kept wire). This metal is harmless for DRC and LVS, and the layout's extraction
ignores it. It is not the cause of the gap. It is reported here and left for a change of the held
session, which should clip the branch at the kept segment.

Not checked
-----------

- Sign-off's extraction was not run on the DEF with the doubled metal removed. Its reading of that
  metal is inferred from the resistance of the branch nets.
- The fast and typical corners, hold, and the 840 ps grade were not compared.
- The rules file's capacitance tables were not evaluated by hand. The hand capacitance uses the
  platform's estimate values, which fit neither extraction closely.
- Which extraction is closer to silicon is not settled, because no third reference was used.
