Hand-off views from the routed layout
=====================================

The abstract and the timing models were written from the routed database at write-queue depth 4
(``build/layout2/flow/route``, database hash ``9922828ac7e2``) with
``make views VIEWS_STAGE=build/layout2/flow/route`` and read back with ``make views-check`` and
``make views-check-bad``. Without ``VIEWS_STAGE`` the targets take the flow's own routed stage.

The abstract is written in one router session. Each timing model is written in a session of its
own, with only that corner's libraries loaded, the routed parasitics read for that corner, and
the functional constraints with their ``set_driving_cell`` line removed. The view constraints are
derived from the functional ones at run time, so no separate constraint file is kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - view
     - size
     - contents
   * - abstract
     - 3.7 MB
     - 378.54 x 189.27 um, 714 signal pins and VDD and VSS on M9, 83,999 obstruction shapes
   * - slow model
     - 2.0 MB
     - 714 pins, arcs from ``core_clk`` and ``reg_clk``
   * - typical model
     - 2.0 MB
     - the same arcs
   * - fast model
     - 1.9 MB
     - the same arcs

The pins are 72 on the west edge, 71 on the east edge, 450 on the north edge and 121 on the south
edge. The five north spans hold 90 pins each, from data bit 0 to ``valid`` and ``ready``, at a
0.096 um pitch.

.. list-table::
   :header-rows: 1

   * - span
     - pins from (um)
     - to (um)
   * - ``stream_in0``
     - 101.388
     - 109.932
   * - ``stream_in1``
     - 141.420
     - 149.964
   * - ``stream_in2``
     - 152.076
     - 160.620
   * - ``stream_in3``
     - 192.012
     - 200.556
   * - ``stream_out``
     - 307.596
     - 316.140

Some arcs, at the smallest input slew and load (ps):

.. list-table::
   :header-rows: 1

   * - pin
     - arc
     - slow
     - typical
     - fast
   * - ``core_clk``
     - insertion delay, earliest and latest sink
     - 159.9 / 311.4
     - 125.0 / 237.6
     - 104.9 / 196.4
   * - ``core_clk``
     - minimum period
     - 810.0
     - 663.5
     - 616.6
   * - ``reg_clk``
     - minimum period
     - 798.5
     - 542.0
     - 397.5
   * - ``learn_ready``
     - clock to output, late
     - 450.1
     - 332.0
     - 265.0
   * - ``lookup_result_valid``
     - clock to output, late
     - 454.4
     - 319.2
     - 243.5
   * - ``stream_out_valid``
     - clock to output, late
     - 480.8
     - 355.7
     - 285.7
   * - ``reg_ack``
     - clock to output, late
     - 262.1
     - 190.0
     - 147.7
   * - ``lookup_valid``
     - setup / hold
     - -108.2 / 173.1
     - -86.0 / 130.5
     - -72.5 / 107.0
   * - ``reg_req``
     - setup / hold
     - 489.3 / 37.7
     - 329.2 / 37.4
     - 240.5 / 36.3

The check read all four views back with OpenROAD and then compared them with the routed
netlist::

    abstract: 378.54 x 189.27 um, 716 pins (west 72, east 71, north 450, south 121), 83999 obstructions
    timing models: slow, typical, fast, 138 outputs with clock-to-output arcs
    minimum period (slow/typical/fast, ps): core_clk 810.0/663.5/616.6, reg_clk 798.5/542.0/397.5
    clock-to-output, slow over fast: 1.67 to 1.99
    ports without arcs: reg_addr[0] reg_addr[1] scan_en scan_mode
    views check: pass

Keep-out
--------

The first abstract covered the monitor keep-out on M1 to M5, and the check failed with
``170 obstructions on M1 M2 M3 M4 M5 reach into the keep-out``. The block's own obstructions over
the square, which keep its router out, were written into the abstract as obstructions for the chip
as well. The abstract session now removes them before writing, and no obstruction below M6 reaches
into the square.

Corners in one session
----------------------

Two comparisons were made on the fast model. Written from the constraints with
``set_driving_cell``, the model came out identical to the one without it, so the router in this
version does not count the port driver into the arcs. The view constraints still leave it out.
Written in one session with the slow corner loaded as well, the fast model took the slow minimum
periods and changed the ``learn_valid`` checks, while its clock-to-output arcs stayed the same.

.. list-table::
   :header-rows: 1

   * - fast model
     - ``core_clk`` period
     - ``reg_clk`` period
     - ``learn_valid`` hold (fall), first entry
   * - fast corner alone
     - 616.6
     - 397.5
     - 102.3
   * - slow and fast loaded
     - 810.0
     - 798.5
     - 99.0

The check therefore requires each clock's minimum period, as well as every clock-to-output arc,
to rise from the fast model through the typical one to the slow one.

Bad copies
----------

Each copy must fail the check with its own message, and all five did::

    bad copy north_swap: failed, FAIL pin stream_in1_data[6] at 141.9 um is west of the pin before it in span stream_in1
    bad copy side_move: failed, FAIL pin lookup_valid is on the south side, not west
    bad copy clock_swap: failed, FAIL typical: pin reg_ack has arcs from {core_clk}, not reg_clk
    bad copy corner_copy: failed, FAIL learn_ready, early: typical gives 319.4 ps, not above 432.99 ps of the faster corner
    bad copy two_corners: failed, FAIL core_clk, period: typical gives 663.51984 ps, not above 809.99768 ps of the faster corner

Open points
-----------

- The models carry the functional mode only. ``scan_en`` and ``scan_mode`` are held by case
  analysis and have no arcs, and no model of the shift mode is written.
- The models contain the block's on-chip variation derates (0.95 and 1.05, and 0.90 and 1.10 on the
  memories), so the chip must not derate the block's cell again.
- Path exceptions that name a ``-to`` or ``-through`` point are not carried into the models. The
  crossing bounds between the two clocks are among them, so the models can be tighter than the
  block's own timing.
- The abstract's obstructions include the threshold-voltage implant layers (about 77% of the
  shapes). They were kept as written and not judged against the chip's placement rules.
- The models were not compared with flat timing of the block inside a chip, and no sign-off check
  was run on the views.
- The views were written from the routed layout before its sign-off, not from a signed-off one.
