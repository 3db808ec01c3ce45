DRC window coverage of Release 1.1
==================================

Sign-off's DRC runs its deck of 258 rules on a draw of 145 of the die's 722 windows, a grid of 38
by 19 windows of 9.96 um, and ``--seed`` draws others. On the Release 1.1 layout (the record run at
5a4fd9a, build ``r16``, the same flow as the release run) the default draw of the record run and
two further draws, ``make -f scripts/own_checks.mk drc-draws DRC_SEEDS="4 6"`` with
``signoff run ... --only drc --seed N`` each in its own folder, all passed with 0 violations.
``make -f scripts/own_checks.mk drc-coverage`` (``scripts/drc_windows.py``) then placed every
window file of each draw on the grid by the power straps cut at its edges and counted the windows
that the draws covered together::

   draw                     status   windows   new violations
   r16_record               pass         145   145          0
   seed_4                   pass         145    63          0
   seed_6                   pass         145    30          0
   together: 238 of 722 windows (33.0%)

The draws overlap more than independent uniform draws of 145 would (about 116 and 92 new windows
expected from the second and third, against 63 and 30), which suggests that sign-off weights its
draw. ``drc-coverage-bad`` gives the
script a draw with one window file twice, which it must refuse, and it did.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - violations
     - markers of the rules that stock blocks break too, not judged
     - run time at 3 or 8 threads
   * - record run, default draw
     - 145
     - 0
     - 160,122 in 17 rules
     - part of the whole run
   * - seed 4
     - 145
     - 0
     - 161,668 in 16 rules
     - 2,197 s at 3 threads
   * - seed 6
     - 145
     - 0
     - 165,421 in 17 rules
     - 2,177 s at 3 threads

Not checked
-----------

484 of the 722 windows (67%) were covered by no draw on this layout. Draws with seeds 5 and 7 were
started and stopped unfinished to free the machine for the release run. The draws of Release 1.0
(seeds 2 and 3) ran on another layout and are not counted. The macros are black boxes in the deck.
