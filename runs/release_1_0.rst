Release 1.0
===========

Release 1.0 is commit 4885ee3. The release run cloned that commit into a folder of its own and ran
``make release THREADS=8``: the flow from synthesis to the GDS, the project's own checks, the
sign-off command under the release bars (``make signoff SIGNOFF_FLAGS=--release``), the read-slack
table, the clock check, and then ``make handoff-check``, which writes every hand-off view and reads
it back. The flow rebuilt the layout of the run record "Sign-off after the closure changes" byte for
byte (the final DEF and netlist have the same SHA-256 as that build's).

Sign-off
--------

The whole run took 29 minutes. The sign-off command's report, in part::

   PASS  lock         2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS arles_l2t: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was open under the release bars, and the record check found every figure within its
tolerance of ``runs/signoff.csv``. The figures are those of the README's table: setup +40.6 ps at
SS, hold +7.0 ps at FF, 50,859 functional cells, 0.91% and 0.95% of static drop (estimates).

Project checks and views
------------------------

The project's checks in the same run::

   floorplan check: passed
   equivalence: exit 0
   SCAN SHIFT PASS: 16 chains, 15632 bits checked
   FOUR STATE PASS
   gen_bank[3]              84.6      121.7  gen_bank[3].u_bank.u_low.u_macro/wd_in[5]
   fast: flops' mean 216.6 ps, macro offsets 64.8 to 78.6 ps
   clock check: passed

The hand-off check of the release clone::

   views check: pass
   gds: top cell arles_l2t, 378.540 x 189.270 um, 198099 instances of 260 cells
   netlist: 714 ports, 714 signal pins in the final layout
   spef: 54089 nets, 14 header lines
   pin table: 714 rows (west 72, east 71, north 450, south 121)
   func fast: 36745 slacks compared within 0.1 ps; worst (core_clk hold 9.2473, core_clk setup 180.2979, ...)
   hand-off check: pass

Every view in ``build/handoff`` of the clone equals the working build's byte for byte, except the
GDS: its 11,538,669 records are the same apart from the dates in the library and structure
headers.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
   * - GDS
     - ``arles_l2t.gds``
     - 103,357,204
   * - LEF abstract
     - ``arles_l2t.lef``
     - 3,609,173
   * - Liberty, functional, SS, TT and FF
     - ``arles_l2t_slow.lib``, ``arles_l2t_typical.lib``, ``arles_l2t_fast.lib``
     - 2,032,255, 2,015,084, 2,024,575
   * - Liberty, scan shift, SS
     - ``arles_l2t_shift_slow.lib``
     - 2,032,277
   * - netlist
     - ``arles_l2t.v``
     - 12,660,141
   * - SPEF
     - ``arles_l2t.spef``
     - 119,631,645
   * - SDC, functional at SS and FF
     - ``arles_l2t_func_slow.sdc``, ``arles_l2t_func_fast.sdc``
     - 11,285, 24,371
   * - SDC, shift at SS and FF
     - ``arles_l2t_shift_slow.sdc``, ``arles_l2t_shift_fast.sdc``
     - 27,521, 27,486
   * - pin table
     - ``arles_l2t_pins.txt``
     - 38,270

``make handoff-check-bad`` ran on the working build of the same layout and failed on all 18 bad
copies, each with its own message, for example::

   bad copy gds_renamed: failed, FAIL cell INVx2_ASAP7_75t_L: 0 instances in the GDS, 152 in the final DEF
   bad copy sdc_func_fast_source: failed, FAIL func fast: line 3 sources another file
   bad copy pin_swap: failed, FAIL row 240: pin stream_in1_data[6] is number 97 on the north edge where row order gives 96
   bad copy supply_hidden: failed, FAIL VDD has no M6 pin shape over the monitor square

The landing test ``.ci/run`` passed in another clone of 4885ee3 with an empty ``HOME``.

Not checked
-----------

What stays open or estimated is listed in the README, Release 1.0. The drop with the bump grid
moved by half a pitch (``make ir-shifted``) and the bad copies of the views ran on the working
build, not in the release clone.
