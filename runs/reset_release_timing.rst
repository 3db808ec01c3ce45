Core reset release timed
========================

The chip releases ``core_rst_n`` of all four instances from one flip-flop on the falling edge of
``core_clk`` (Arles-L2T integration notes, Stream routing). The constraints still bounded the port
like an asynchronous input, by ``set_max_delay -ignore_clock_latency 840`` with ``set_false_path
-hold``. Sign-off therefore read a recovery slack of about 660 ps against that bound, checked no
removal, and noted ``core_rst_n`` as timed by ``set_max_delay`` alone with no port budget. The
timing models carried only a setup arc for it, and the standalone SDCs had no delay on it.

Fix
---

Both modes now give ``core_rst_n`` an input delay from the falling edge of ``core_clk``, counted
from the block's mean clock arrival as for the other ports: 120 ps maximum and 0 ps minimum in the
functional mode, and 4,000 ps (40% of the period) and 0 ps in scan shift. ``reg_rst_n`` keeps its
bound and its cut hold check. The budget is derived in the integration notes (Clocks and resets).
The release is thereby a half-cycle path with a recovery and a removal check at both synchronizer
flip-flops (``u_core_reset.first_stage`` and ``second_stage``, ``DFFASRHQNx1``) in every mode and
corner.

Further changes that the constraint needed:

- The standalone SDC writer takes ``-clock_fall`` and adds the reference register's falling-edge
  arrival, less the edge time, to the budget.
- The view flow renames the setup and hold arcs that the model writer gives ``core_rst_n`` to
  ``recovery_rising`` and ``removal_rising``. ``reg_rst_n`` keeps its setup arc.
- The hand-off check reads each timing model (the three functional ones and the shift one) and
  each standalone SDC for those arcs and input delays (``check_handoff.py reset``), with three new
  bad copies.
- ``make reset-slack`` times the release in the layout's own timer, one run per mode and
  corner, and ``make reset-slack-bad`` shows it failing on a release cut from hold checks.
- The reset crossing of ``core_rst_n`` stays, because the assertion is still asynchronous and the
  raw reset must still reach only the synchronizer. Its reason now says that the release is timed
  by the SDC. Sign-off's crossing rules take an input with an input delay as synchronous unless an
  entry names it, and the entry names it.
- Sign-off's SDC check asks every input delay for a port budget, so the configuration gives
  ``core_rst_n`` one of 0 to 0.12 ns in the functional mode (0 to 0.22 ns from Release 1.1). The
  locked limits were not changed.
- The two figures that the change moved in ``runs/signoff.csv`` were first written by hand from
  the partial runs below. The whole sign-off with ``--record`` of the Release 1.1 layout has since
  written the file anew.

Runs
----

Every run used a copy of the final layout of main at ca9503a (``build/flow/synth``, ``eco`` and
``final``), which was not rebuilt. Sign-off ran as ``signoff run signoff/arles_l2t.toml --only slack
-D build=build/flow -j 4 --out build/so_slack``, then with ``--only
crossings,sdc,constrained,exceptions`` and, after the port budget was added, ``--only sdc``. The
figures before the change are those of the whole sign-off of the same layout that wrote
``runs/signoff.csv`` (release 1.0).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - recovery before (ps)
     - recovery after (ps)
     - removal before (ps)
     - removal after (ps)
   * - func, SS
     - 660.5
     - 22.2
     - not checked
     - 525.1
   * - func, TT
     - 716.7
     - 102.6
     - not checked
     - 484.3
   * - func, FF
     - 747.3
     - 144.9
     - not checked
     - 465.0
   * - shift, SS
     - 660.5
     - 722.4
     - not checked
     - 5,105.1
   * - shift, TT
     - 716.7
     - 802.7
     - not checked
     - 5,064.3
   * - shift, FF
     - 747.3
     - 844.9
     - not checked
     - 5,045.0

Both flip-flops are within 0.1 ps of each other in every row, and the figures are read from each
corner's ``sta.tsv``. In shift at FF the slack check's worst recovery item is now ``reg_rst_n``'s
(832.4 ps). Setup, hold and every other slack item kept its value. The recovery path at SS, from ``build/so_slack/timing/func/SS/setup.rpt``::

   0.4200    0.4200   clock core_clk (fall edge)
   ...
             0.8367 v gen_bank[1].u_bank.gen_entry[2].entry[42]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.1200    0.9567 ^ input external delay
   0.0025    0.9592 ^ core_rst_n (in)
   ...
   0.0023    1.1601 ^ u_core_reset.second_stage$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)
             1.1601   data arrival time
   ...
             1.1834 ^ u_core_reset.second_stage$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
  -0.0250    1.1584   clock uncertainty
   0.0239    1.1823   library recovery time
             0.0222   slack (MET)

The other checks::

   PASS  crossings    8 of 8 items passed, 63 s
   PASS  exceptions   3 of 3 items passed, 1036 s
   PASS  constrained  19 of 19 items passed, 1036 s
           note: timed by set_max_delay alone, with no port budget: reg_rst_n
   FAIL  sdc          20 of 21 items passed, 1037 s
           fail input_delay/func: core_rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 0.12] ns against the mean clock arrival at SS)

With the port budget in the configuration, ``--only sdc`` gave::

   PASS  sdc          21 of 21 items passed, 1380 s

The crossing items include ``reset/core_rst_n pass 2 crossings``, as before.

The layout's own timer (``make reset-slack``) gave the same picture, with 12.5 ps of recovery at SS
in the functional mode, where sign-off's timer gives 22.2 ps. The two timers pick different
reference registers and extract the parasitics separately, and the internal delay at SS is 208.3 ps
in the first and 200.9 ps in the second. ``make reset-slack-bad`` gave::

   caught no_removal
       ERROR func, fast: u_core_reset.first_stage$_DFF_PN0_/RESETN has no removal check from core_rst_n
       ERROR func, fast: u_core_reset.second_stage$_DFF_PN0_/RESETN has no removal check from core_rst_n

Hand-off views
--------------

``make -f flow/views.mk handoff``, ``handoff-check`` and ``handoff-check-bad`` ran on the copied
layout. The check read the new arcs and delays::

   arles_l2t_slow.lib: core_rst_n recovery_rising -157.8 ps, removal_rising 238.5 ps from core_clk (first table entry)
   arles_l2t_typical.lib: core_rst_n recovery_rising -126.8 ps, removal_rising 184.6 ps from core_clk (first table entry)
   arles_l2t_fast.lib: core_rst_n recovery_rising -107.2 ps, removal_rising 152.4 ps from core_clk (first table entry)
   arles_l2t_shift_slow.lib: core_rst_n recovery_rising -157.8 ps, removal_rising 238.5 ps from core_clk (first table entry)
   arles_l2t_func_slow.sdc: core_rst_n input delay from core_clk falling, max 540.419, min 364.560 ps
   arles_l2t_func_fast.sdc: core_rst_n input delay from core_clk falling, max 359.235, min 208.582 ps
   arles_l2t_shift_slow.sdc: core_rst_n input delay from core_clk falling, max 4420.419, min 364.561 ps
   arles_l2t_shift_fast.sdc: core_rst_n input delay from core_clk falling, max 4239.141, min 208.583 ps
   func slow: 36748 slacks compared within 0.1 ps; worst (core_clk hold 20.2728, core_clk setup 12.5115, reg_clk hold 35.9866, reg_clk setup 629.0040 ps)
   hand-off check: pass

The standalone SDCs give the same slack as the signed-off constraints at every end within 0.1 ps,
the release included. Every bad copy failed, the three new ones with their own messages::

   bad copy reset_arcs: failed, FAIL arles_l2t_typical.lib: core_rst_n has no recovery_rising arc from core_clk (its arcs: none)
   bad copy reset_arc_names: failed, FAIL arles_l2t_shift_slow.lib: core_rst_n has no removal_rising arc from core_clk (its arcs: hold_rising from core_clk, setup_rising from core_clk)
   bad copy sdc_reset_delay: failed, FAIL arles_l2t_func_slow.sdc: core_rst_n has no -max input delay from the falling edge of core_clk

The views of release 1.0, written before this change, fail the new check: their ``core_rst_n``
has a ``setup_rising`` arc alone, and their SDCs bound it by ``set_max_delay`` and
``set_false_path``.

On the Release 1.1 layout
-------------------------

The layout of Release 1.1 was built with these constraints. The flow's repair and timing-driven
placement put the synchronizer about 25 um from the ``core_rst_n`` pin, behind the pin's buffer,
and the internal delay fell from 200.9 to 19.7 ps at SS in sign-off's timer. The budget was then
raised from 120 to 220 ps, which leaves the chip about 120 ps for the distribution after its
flip-flop.

.. list-table::
   :header-rows: 1

   * - figure, func
     - Release 1.0 layout, budget 120 ps
     - Release 1.1 layout, budget 220 ps
   * - internal delay, pin to clear pin, SS (sign-off)
     - 200.9 ps
     - 19.7 ps
   * - recovery slack at SS (sign-off)
     - 22.2 ps
     - 84.2 ps
   * - removal slack at FF (layout's timer)
     - 465.0 ps (sign-off)
     - 379.5 ps

Not checked
-----------

On the Release 1.0 layout the budget of 120 ps left the chip about 20 ps for the distribution,
which four instances cannot meet. On the Release 1.1 layout no placement constraint keeps the
synchronizer near the pin, so a later layout may move it, and only the recovery check would show it.

The figures above the Release 1.1 section come from the Release 1.0 layout, on which the new
constraints were timed without a rebuild. The timing models were not read at a chip level.
