Release 1.6
===========

Release 1.6 makes the STATUS error flags of Release 1.5 again, as a metal-only ECO of the rebuilt
Release 1.4 layout, with the same function (Arles-L2T interface, Error flags). Two things of Release
1.5 could not be handed over as they stood: its slow timing model gave ``core_clk`` a minimum period
of 802.9 ps, over the 800 ps of the 1.25 GHz grade, because weak spares and register outputs drove
long patch nets, and the change lived in ``rtl/`` and ``tb/`` with the base flow reading a frozen
copy. Release 1.6 drives its patch by stated rules, finds why the layout's extraction reads the
changed paths slower than sign-off's, and keeps the change as patches in ``eco/`` that make applies
to a copy of the frozen design.

Release run
-----------

The release commit is cfa9427. ``make release THREADS=8`` ran from a clean clone of it, with the
hand-off step, in 60 minutes (3,582 s), exit status 0:

::

    SIGNOFF PASS arles_l2t_eco_1250: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS arles_l2t_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

Lock is not applicable in a clone, which has no locked limits beside it; antenna, rebuilt and levels
are not applicable to this design. In the same run:

- ``base-check``: the Release 1.4 layout, rebuilt from ``rtl/`` and the flow at their Release 1.4
  content with no copy, gives the final DEF and netlist of ``flow/release_1_4.sha256``.
- the ECO's own checks on the ECO layout: masks (only M1, V1, M2, V2 and M3 differ from the base
  GDS), the floorplan check, the spare check (20 used, as the edits list; the used flops' clocks
  traced to ``core_clk`` through buffers alone), equivalence of the ECO netlist with the patched
  copy's RTL (proved, exit 0), the points of the comparison with the frozen RTL's netlist (they
  differ at the patched read ends and the new registers alone), scan shift (16 chains, 15,664 bits)
  and the four-state check: all passed.
- after sign-off, the hand-off check passed with its new items (below), and ``make
  handoff-compare`` found the abstract's outline and pins and the pin table (714 pins) equal to the
  released ones.

A first release run, at 723d77d, failed two checks and passed every other with the same figures:
the planted faults at 800 ps, because the disk had no space left for sign-off's copies of the
project, and the record at both grades, because the bench's two new figures of design review R56
(edges with several mirror errors or stream drops) were not in ``runs/signoff.csv``. The disk was
freed, the figures were recorded by sign-off's ``--record`` of the bench at both grades (cfa9427),
and the release was run again. Both runs' ECO DEF and netlist are byte for byte those of the ECO
layout built on this machine, that the DRC draws, the port slack, the correlation and the clock
scripts below ran on; the GDS is equal record by record but for 305 time stamps.

After the release run, 370846b joined the two copies of the patch step's walk over the register
outputs that it reads into one, a change of the code's form alone: on the same inputs the patch's
edits, report, mapping and patch netlist are byte for byte those of the release run, both with the
rules of drive and without them. The release was not run again for it, so ``scripts/eco_patch.py``
is the one file that the release run read and that changed after it.

The ECO in the requirements' form
---------------------------------

``rtl/``, ``tb/``, ``tests/four_pipe`` and ``flow/flow.mk`` are Release 1.4's again (``git diff
f6568ec`` shows no difference in them), and ``rtl/release_1_4`` is gone. The base layout is built
from them with no copy: its synthesis inputs hash as before, and the release run's ``base-check``
holds its final DEF and netlist to ``flow/release_1_4.sha256``. ``eco/`` holds the change:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``eco/registers.patch``
     - the flags in ``rtl/l2t_registers.sv``
   * - ``eco/testbench.patch``
     - the testbench's flag cases, the several-events cases of design review R56, the status
       mutants and their make targets
   * - ``eco/four_pipe.patch``
     - the four-instance bench's check of ``STATUS``
   * - ``eco/tests/``
     - the flags' review benches and the ECO's spare and patch checks, with their make rules

``make eco-copy`` copies the frozen RTL, benches and models to ``build/metal_eco/copy`` and applies
the patches with no fuzz (``eco-patch-bad``: a patch that no longer fits stops the copy). The
metal-only ECO synthesizes the copy's register block, the port trace comparison and the status
mutants run on the copy, and the ECO's sign-off configurations read ``build/metal_eco/design.json``,
which names the patched files in the copy and every other file in the project, so that sign-off's
planted faults still reach the design. The copy's register block equals Release 1.5's
(``git show cc502d1:rtl/l2t_registers.sv | diff - build/metal_eco/copy/rtl/l2t_registers.sv``
prints nothing), and so do its benches but for the cases of design review R56 (the several-events
cases, their figures and bad target, and the two lone-event mutants). CI runs sign-off's design and bench
checks and the four-instance release runs on the frozen design and on the copy.

Extraction correlation
----------------------

The run record "Extraction correlation on the Release 1.5 ECO layout" compares the two extractions
on Release 1.5's ECO layout, net by net and path by path. The layout step extracts with the router's
own extractor; sign-off extracts the DEF afresh with another one and the same rules file. The
layout's extraction reads 13.6% more capacitance than sign-off's on the median net of the whole
layout, grounding much of what sign-off reads as coupling, with resistance within 2%. The changed
nets do not differ from base nets of like length, layer mix and fanout in that ratio, so the
difference is between the extractors on correctly drawn wiring, not in the ECO's wiring, and the
timer adds under 1 ps. The changed paths read 16 to 57 ps slower in the layout's timer only because
weak spares and register outputs drove long nets, where 10 to 15% more capacitance costs the most.

The same study found one fault of the ECO's wiring: each branch that ended on kept wire drew metal
twice on one track (23 nets of Release 1.5, 0.003 to 2.6 um each), because the layout step spliced
the routed branch after the kept segment that it lay on. The layout's extraction merges such metal
and sign-off's appears to count it, which makes sign-off the more pessimistic on those nets, so it
does not explain the gap. The layout step now trims a branch at the splice to the parts that leave
the kept segment (09b6e98), and the ECO record fails on metal drawn twice
(``metal-eco-doubled-wire-bad``). ``net188``, which the ECO did not reroute, gained 1.8 fF in Release 1.5 from real
coupling to the new net ``eco_n18`` one track away for 18.2 um; in Release 1.6 no new net runs
beside it and its parasitics equal Release 1.4's.

On the Release 1.6 ECO layout (``make extraction-correlation`` with sign-off's SS parasitics of the
same DEF, from the sign-off of trial e18, whose DEF the release run rebuilt byte for byte):

.. list-table::
   :header-rows: 1

   * - group (layout over sign-off)
     - nets
     - total C, median (p10, p90)
     - R, median
   * - changed
     - 44
     - 1.130 (1.066, 1.267)
     - 0.984
   * - matched base
     - 233
     - 1.137 (1.072, 1.241)
     - 0.985
   * - changed, at least 90% on M1 to M3
     - 30
     - 1.157 (1.078, 1.300)
     - 0.982
   * - base, at least 90% on M1 to M3
     - 148
     - 1.155 (1.085, 1.278)
     - 0.984

Total capacitance shifts by -0.007 (rank-sum p 0.90) and resistance by -0.001 (p 0.32), so the
changed nets do not differ from the base nets, and the comparison, which now fails when they do
(``extraction-correlation-differ-bad``), passes. No net of the layout has metal drawn twice. The
changed paths in the layout's timer, with each extraction read in (``make extraction-paths``), ps at
slow and 800 ps:

.. list-table::
   :header-rows: 1

   * - path
     - layout's SPEF
     - sign-off's SPEF
     - from cells, nets
   * - ``bridge_addr[15]`` to ``core_rdata[2]/D`` (crossing bound)
     - 58.7
     - 72.6
     - +15.6, -2.0
   * - ``bridge_addr[15]`` to ``core_rdata[3]/D`` (crossing bound)
     - 35.0
     - 55.6
     - +28.4, -1.6
   * - ``bridge_addr[9]`` to ``spare_mid_2_dff/D`` (crossing bound)
     - 13.6
     - 43.1
     - +23.1, +6.3
   * - ``bridge_addr[9]`` to ``spare_bank6_2_dff/D`` (crossing bound)
     - 3.7
     - 32.5
     - +21.2, +7.6
   * - core reset to the ``gen_counter[6]`` clock gate enable, through ``_20239_``
     - 18.1
     - 44.8
     - +21.2, +1.0

Sign-off's own timing of these paths is within 0.6 ps of the second column. The gap is again that of
the extractors' capacitance on the long nets of the paths, base nets among them: the address decode
output ``_20254_`` (an INVx1 that the patch reads 58 um away, 14.5 fF) and the patch's buffered nets.

Every shipped view comes from the layout's own extraction: the SPEF, and the timing models that
the layout tool writes from that SPEF. Sign-off's extraction is the reference of the block's
sign-off alone. Since the layout's extraction is the more pessimistic, the shipped views are, and
the targets below are met in both.

The patch redone
----------------

The patch step (``scripts/eco_patch.py``) now applies rules of drive and writes them, with a table
of each long net, into ``patch/patch.txt``:

- a register output that the patch reads is taken at a buffer of its net or at a free spare buffer
  within 5 um of the register, and is never loaded with a long branch;
- a patch net whose estimated load is over 5 fF (0.22 fF per um of its box's half perimeter, the
  median of Release 1.5's nets in the layout's extraction, plus its pins) and that a spare of the
  smallest drive (x1) or a spare flop drives, or over 10 fF and driven by a gate of twice that drive,
  takes a free BUFx4 within 5 um of its driver, the driver moving to a spare of its kind that has one;
- so no spare gate of the smallest drive drives a long net; where a rule cannot be met, the step
  stops and names the net (``metal-eco-drive-bad`` stops it with the buffers' reach cut to 0.1 um).

The new registers' next states are now rewritten from nets that the layout already has, so the
patch reads no register output: the enables that any mirror error (``_20239_``) or any stream drop
(``_20235_``) sets, the reset, the write data bits and the write decode. Of the layout nets of one
function, in either polarity, the one whose pins lie nearest a spare is read (``_20239_``, whose
wire passes 3 um from ``spare_mid_3``, rather than ``_20238_`` at its AND5x1), a cell that reads a
layout net stands where that net's pin is nearest a spare, and the cells that drive a changed end
stay beside it. The flags keep Release 1.5's spare flops, on the same clock leaves and chain links.

Each long net with its driver (``patch/patch.txt``; length and load as the patch step estimates
them, and the routed buffered net's length and load from the layout's extraction):

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - buffer, distance
     - estimate
     - buffered net, routed
   * - ``eco_q1`` (``STREAM_DROP``)
     - ``spare_bank6_2_dff`` (SDFHx1)
     - ``spare_bank6_2_buf``, 1.1 um
     - 131.8 um, 31.6 fF
     - ``eco_q1_far``, 169.7 um, 31.1 fF
   * - ``eco_q0`` (``MIRROR_ERROR``)
     - ``spare_mid_2_dff`` (SDFHx1)
     - ``spare_mid_2_buf``, 1.1 um
     - 61.7 um, 16.3 fF
     - ``eco_q0_far``, 66.7 um, 14.0 fF
   * - ``eco_n01`` (address decode)
     - ``spare_mid_3_nand2`` (NAND2x1)
     - ``spare_mid_3_buf``, 0.4 um
     - 49.0 um, 11.3 fF
     - ``eco_n01_far``, 47.6 um, 5.4 fF
   * - ``eco_n05`` (write of ``STATUS``)
     - ``spare_bank7_2_and2`` (AND2x2)
     - ``spare_bank7_2_buf``, 1.0 um
     - 81.0 um, 19.7 fF
     - ``eco_n05_far``, 114.9 um, 23.4 fF
   * - ``eco_n02`` (address decode)
     - ``spare_bank5_1_or2`` (OR2x2)
     - ``spare_bank5_1_buf``, 1.4 um
     - 76.2 um, 19.8 fF
     - ``eco_n02_far``, 80.0 um, 14.4 fF

No register output is read. Every other patch net is under its limit and short on the layout. The
layout nets that the patch reads keep their drivers; those with the longest new branches are the
decode output ``_20254_`` (INVx1, read 58 um away) and ``_20235_`` (INVx1, 59 um), whose paths are
in the table above and in the layout step's report of every rerouted net.

.. list-table::
   :header-rows: 1

   * - item
     - Release 1.5
     - Release 1.6
   * - spares used (of 602)
     - 37: SDFH 2, BUF 11, NAND2 7, OR2 6, INV 4, OAI21 3, AOI21 2, NOR2 2
     - 20: SDFH 2, BUF 5, OR2 4, AND2 3, AOI21 2, INV 1, NAND2 1, NOR2 1, OAI21 1
   * - new registers
     - ``mirror_error`` on ``spare_mid_2_dff`` (``clknet_leaf_111_core_clk``), ``stream_drop`` on
       ``spare_bank6_2_dff`` (``clknet_leaf_114_core_clk``)
     - the same spares and leaves
   * - scan chains
     - ``spare_bank6_2_dff`` link 483 of chain 8, ``spare_mid_2_dff`` link 424 of chain 9
     - the same links
   * - nets rerouted
     - 81
     - 45: 30 routed whole, 13 as branches from kept wire (15 branch segments trimmed off the kept
       wire at the splice), 2 chain tap nets trimmed; no other net's wiring changed
   * - metal drawn twice on one track
     - 23 nets
     - none
   * - cells added, removed, resized, moved
     - none
     - none
   * - masks that change
     - M1, V1, M2, V2, M3
     - M1, V1, M2, V2, M3 (1,113 M2 and 902 M3 shapes differ from the base GDS)

Trials
------

Each trial of the patch step on the same base, at slow and 800 ps; the layout step's figures come
from its own extraction (``route/reports/patch_slack.txt``), sign-off's from ``--only
slack,electrical`` of the ECO configuration. A trial whose patch step stopped has no layout.

.. list-table::
   :header-rows: 1

   * - trial
     - change to the patch step
     - layout step (own extraction)
     - sign-off
   * - t30
     - Release 1.5's step
     - worst -2.9 ps (``mirror_error_event[3]`` to ``gen_counter[6].count[23]``);
       ``spare_mid_2_dff/D`` 5.0, ``spare_bank6_2_dff/D`` 31.6, ``core_rdata[2]`` 36.2,
       ``core_rdata[3]`` 18.1 ps
     - Release 1.5: +9.7 ps func, changed paths 38.1 to 61.9 ps
   * - t31 to t34
     - rules of drive; the new registers rewritten from layout nets (``_20238_``, ``_20234_``)
     - stopped by the router's check after the splice (one spacing fault, one minimum area)
     - none
   * - t35, t36
     - the same, routed
     - -45.8 ps at ``core_rdata[3]`` (its end's OR2 moved 50 um by the spare swap, the old data
       net 4.4 to 14.3 fF), -30.9 ps at the ``gen_counter[6]`` clock gate enable (``_20238_``, an
       AND5x1, 0.3 to 7.1 fF)
     - not run
   * - e1, e2, e3
     - the read net of each function chosen by its pins' reach to a spare, cells that drive a
       changed end kept beside it, layout nets reached at their pins' centre
     - stopped at rule 2 (``eco_n08``, an AOI21x1 with no free buffer within 5 um), with 12 and 20
       um too, and at rule 3 when kept gates could move
     - none
   * - e5
     - as e3 with Release 1.5's buffering instead of the rules
     - -289.6 ps at ``spare_mid_2_dff/D`` (two NOR2x1 on 23.6 and 10.8 fF, ``_20239_`` read 45 um
       away); ``core_rdata[2]`` 58.8, ``core_rdata[3]`` 35.6 ps
     - not run
   * - e6 to e17
     - the flags on other spare flops, long nets from 8 and 10 fF, twice the load for gates of
       twice the drive, the weakest drivers first
     - each stopped at rule 2 or 3 (``eco_n05``, ``eco_n08``, ``eco_q1``)
     - none
   * - e18 (the release)
     - layout nets read at their pin nearest a spare; the flags on Release 1.5's spare flops
     - worst +3.7 ps (the crossing bound to ``spare_bank6_2_dff/D``); ``spare_mid_2_dff/D`` 13.6,
       ``core_rdata[2]`` 58.7, ``core_rdata[3]`` 35.0 ps; worst core-clock path inside the block
       +18.1 ps; hold 11.2 and 10.1 ps
     - +9.95 ps func (a port path), changed paths +32.5 to +72.8 ps, hold 13.1 and 8.8 ps; 840 ps:
       +49.95 ps
   * - e19 to e22
     - as e18 with the flags on other spare flops
     - stopped at rule 2
     - none
   * - e23
     - a layout net of the smallest drive read after one of the same function that a stronger
       cell drives
     - -4.6 ps at ``core_rdata[3]`` (the decode read 87 um from ``_20265_``), new flops +98.6 and
       +84.4 ps; the ECO record fails
     - not run
   * - e26
     - as e18 with the decode's OR2 on ``spare_learn_4``
     - -55.7 ps at ``spare_bank6_2_dff/D``
     - not run

Trials t31 to t36 came first, with the rules and the register rewriting; they showed the two faults
of design review R63 (base nets read far from weak drivers) and the swap that moved a changed end's
driver away. The e series followed the worst paths of the trial before it. The trials that
stopped at a rule show the rules at work: with one BUFx4 in each spare cluster, clusters about 50
um apart and the patch spread over five of them, a placement that asks two long nets of one
cluster for its buffer is refused, not routed.

Timing, clocks, power and drop
------------------------------

Sign-off of the base layout (Release 1.4, rebuilt), of Release 1.5 and of the Release 1.6 release
run, worst slack in ps. Setup leaves out the core reset's recovery, which is given apart (sign-off's
figures ``setup_slack_func_TT_ns`` and ``_FF_ns`` count it in); a dash is a figure that the base
rebuild's sign-off did not keep.

.. list-table::
   :header-rows: 1

   * - item
     - Release 1.4
     - Release 1.5
     - Release 1.6
   * - setup, 800 ps, func SS, TT, FF
     - 10.5
     - 9.7, 101.4, 149.6
     - 9.95, 101.6, 149.8
   * - setup, 800 ps, shift SS, TT, FF
     - 83.0
     - 38.3, 278.3, 398.6
     - 32.5, 251.9, 374.0
   * - setup, 840 ps, func SS, TT, FF
     - 50.5
     - 49.7, 141.4, 189.6
     - 49.95, 141.6, 189.8
   * - setup, 840 ps, shift SS, TT, FF
     - 123.0
     - 78.3, 318.3, 438.6
     - 72.5, 291.9, 414.0
   * - core reset recovery, 800 ps, SS, TT, FF
     - -
     - 76.7, 100.6, 113.8
     - 70.4, 100.4, 115.1
   * - hold SS, TT, FF, both modes and grades
     - 13.1, -, 8.7
     - 13.1, 13.0, 8.7
     - 13.1, 13.1, 8.8
   * - changed paths, SS, 800 ps (sign-off; the layout's own timer)
     - -
     - 38.1 to 61.9; -2.9 to 36.2
     - 32.5 to 72.8; 3.7 to 58.7

The worst func setup at SS is a port path that the ECO does not touch, ``stream_in1_data[28]`` to
``u_merge.gen_stream[1].slot1[92]``, 0.05 ps under the +10 ps target: its budget counts from the
register whose clock arrival is nearest the register tree's mean, and the two new sinks move the mean
(see What stays open). The worst shift setup at SS, and the worst func setup at TT and FF, are now
the crossing bound from the held register address to ``spare_bank6_2_dff/D`` (one core period);
they stay far above their targets. In the layout's own timer at 800 ps, every path inside the block
between core-clock registers has at least +18.1 ps (the core reset to the ``gen_counter[6]`` clock
gate through ``_20239_``), the crossing bounds to the new flags +3.7 and +13.6 ps, and hold 11.2 ps
at slow and 10.1 ps at fast (the chain tap of ``spare_mid_2_dff``).

Clocks, from the release run's clock figures and ``scripts/eco_flop_clock.tcl`` on the same layout
(slow, typical, fast): the new sinks sit +1.0 and -0.1 ps from their leaves' mean, with leaf slew 38.9
and 23.9 ps at SS; the register tree's skew at SS goes from 16.9 to 17.2 ps, as in Release 1.5;
every clock net is within 56.9 ps at TT (``macro_clock_hub_north_out``), and the macros are 68.4 to
78.5 ps early at FF. Used spares' hold at FF (design review R42): the chain links behind them 36.8 and
61.8 ps, their scan inputs 10.1 and 26.1 ps, their data inputs 48.3 and 47.1 ps.

Power on the workload at 1.25 GHz is 187.17 mW, of which 24.85 mW is logic (clock tree 5.22, flops
7.84, other 11.79; 1.19 GHz: 182.34 and 23.66 mW), against the 25.0 mW target (estimates, from the
macros' assumed power). Static drop is 1.05% on VDD and 1.34% on VSS at 1.25 GHz (1.00% and 1.28% at
1.19 GHz), within 2%. Wire length is 852,825 um (Release 1.5: 854,160 um).

The hand-off
------------

The hand-off views are written from the ECO layout with the layout's own extraction, as before,
and the hand-off check now holds the slow models' ``core_clk`` minimum period to the grade's period
less the 10 ps that sign-off keeps, and times the shipped netlist, SPEF and SDCs for every path inside
the block. On Release 1.5's views both items fail (802.9 ps; -2.9 ps). On the release run's views
(``make handoff-check``)::

    period: arles_l2t_slow.lib core_clk minimum period 781.9 ps <= 790.0 ps (800 ps less 10 ps of margin)
    period: arles_l2t_shift_slow.lib core_clk minimum period 769.5 ps <= 790.0 ps (800 ps less 10 ps of margin)
    internal func slow: worst setup 3.7 ps (u_reg_bridge.bridge_addr[9]$_DFF_P_/QN to spare_bank6_2_dff/D), hold 11.2 ps
    internal func fast: worst setup 230.3 ps, hold 10.1 ps (gen_bank[5]...entry[26] to spare_mid_2_dff/SI)
    hand-off check: pass

``make handoff-compare-models`` against Release 1.4's models (the base layout's, written anew by the
same rules) and Release 1.5's (``flow/release_1_5_models.tsv``), every arc that moved by more than
2 ps:

.. list-table::
   :header-rows: 1

   * - model, arc
     - Release 1.4
     - Release 1.5
     - Release 1.6
   * - slow, ``core_clk`` minimum period
     - 769.5
     - 802.9
     - 781.9
   * - typical, fast, ``core_clk`` minimum period
     - 627.9, 576.1
     - 627.9, 576.2
     - 627.9, 576.2
   * - shift slow, ``core_clk`` minimum period
     - (none written)
     - 802.3
     - 769.5
   * - slow, typical, fast, ``scan_in`` setup from ``reg_clk``
     - 7.6, 1.1, -2.4
     - 14.7, 6.8, 2.5
     - 7.6, 1.1, -2.4
   * - slow, typical, fast, ``scan_in`` hold from ``reg_clk``
     - 38.8, 31.2, 30.5
     - 32.4, 26.1, 26.1
     - 38.8, 31.2, 30.5

Against Release 1.4 only the slow ``core_clk`` period moves (+12.4 ps): its worst path is now the
core reset to the ``gen_counter[6]`` clock gate enable at +18.1 ps, where the patch reads the
enable's net ``_20239_`` and its INVx1 driver goes from 7.0 to 13.4 fF. The ``scan_in`` arcs are
Release 1.4's again: in Release 1.5 the input buffer's net ``net188`` coupled to a new patch net,
and in Release 1.6 no new net runs beside it. Every other of the 195 arcs against Release 1.4 and
260 against Release 1.5 moved by at most 2 ps.

DRC, LVS and port slack
-----------------------

The router's own check of the whole ECO layout after the splice found no violations and no
overlap of a branch with its kept wire (the layout step of the release run). Sign-off's DRC judges
145 of the die's 722 windows (38 by 19) in each draw. The release run's default draws judge the
same 145 windows at both grades on the release GDS, 25 of the 51 windows that the changed nets cross
(``scripts/net_windows.py`` on the ECO record's nets). Six further draws, each in its own ``--out``
(``make -f scripts/own_checks.mk drc-draws`` with ``DRC_BUILD=build/metal_eco``, the 800 ps ECO
configuration and ``DRC_SEEDS="51 1 3 10 2 5"``), ran on the ECO layout built on this machine by the
release commit's flow, whose DEF and netlist equal the release's byte for byte. Their seeds were
chosen from Release 1.5's screen and confirmed by a screen of twelve seeds on the Release 1.6 GDS,
each run stopped at its deck (``runs/drc_screen_1_6.tsv``, generated; eleven of the twelve draw
the same windows as on the Release 1.5 GDS).

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - changed-net windows, new
     - violations
   * - release run, 800 ps and 840 ps, default
     - 145
     - 25
     - 0
   * - seed 51
     - 145
     - 13
     - 0
   * - seed 1
     - 145
     - 5
     - 0
   * - seed 3
     - 145
     - 4
     - 0
   * - seed 10
     - 145
     - 2
     - 0
   * - seed 2
     - 145
     - 1
     - 0
   * - seed 5
     - 145
     - 1
     - 0

Together they judge 350 of the 722 windows on the ECO layout, among them all 51 that the changed
nets cross (``make drc-net-windows``: PASS, ``runs/drc_net_windows_1_6.txt``, generated). The 372
windows that no draw judged hold no changed net's wiring. LVS passes 7 of 7 items at both grades (macros as black boxes).

``make port-slack`` on the ECO layout (``build/metal_eco/route``, the layout's own extraction) at
800 and 840 ps: the worst setup of any port group is the stream inputs at slow, 11.1 and 51.1 ps,
and the worst hold the stream inputs at fast, 11.2 ps at both grades, with the inputs' 10 ps share
kept.

What stays open
---------------

- Setup at SS in the functional mode at 800 ps is +9.95 ps in sign-off, 0.05 ps under the +10 ps
  target, on a port path that the ECO does not touch (``stream_in1_data[28]`` to
  ``u_merge.gen_stream[1].slot1[92]``). Its cause is the port budget's reference: the budget counts
  from the register whose clock arrival is nearest the register tree's mean, and each patch's two
  new sinks move the mean, so the reference register changes (Release 1.4
  ``u_lookup.stage3_remainder[16]``, +10.5 ps; Release 1.5 ``gen_bank[4].u_bank.gen_entry[2].entry[63]``,
  +9.7 ps; Release 1.6 ``u_registers.key_low[12]``, +9.95 ps). Three attempts missed it: Release
  1.5's patch, Release 1.6's, and the flags on other spare flops (trials e6 to e22, which either
  stopped at the rules of drive or, as e19 to e22, gave no layout). A clock connection chosen only
  to move the reference register would be no fix, and none was tried.
- In the layout's own extraction, one changed path has less than the +10 ps target: the crossing
  bound from the held register address to ``spare_bank6_2_dff/D``, +3.7 ps (the one to
  ``spare_mid_2_dff/D`` has +13.6 ps). It passes through the address decode output ``_20254_``,
  an INVx1 of the base layout that the patch reads 58 um away, because the one OR2x2 of the spare
  cluster beside it drives ``core_rdata[3]``. Sign-off gives it +32.5 ps. Trials e23 and e26 moved
  that read and lost more elsewhere (above).
- DRC: 372 of the 722 windows are not judged on the ECO GDS; none of them holds a changed net's
  wiring.
- Design review R68, R70 and R71 (above), R17 (the monitor's supply current in the drop analysis),
  R42 for the 41 spare flops not used, and the one surviving mutant, which no port can show, stay
  open. The 22 SRAM macros are black boxes in DRC and LVS with typical-only timing views, so their
  timing, power and the static drop are estimates.
- ``make handoff-check-bad`` runs the new items on Release 1.5's hand-off folder, which must be
  built from cc502d1 and named with ``RELEASE_1_5_HANDOFF``; it was run once, outside the release
  run, and failed as it must.
- Trials that the layout step failed (t35, t36, e5, e23, e26) were not sent to sign-off.
