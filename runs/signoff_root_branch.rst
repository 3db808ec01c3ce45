Sign-off of the layout with the root macro branch
=================================================

``make signoff`` was run in a fresh clone of the repository at commit be7bdf4, with eight threads.
It rebuilt the level from synthesis to the GDS with the macro clock branch from the clock root,
ran the project's own checks on the final netlist, the sign-off command, the read-slack table and
the clock check. It took 23 minutes, and every step passed::

   floorplan check: passed
   equivalence: exit 0
   SCAN SHIFT PASS: 16 chains, 15632 bits checked
   FOUR STATE PASS
   SIGNOFF PASS arles_l2t: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   clock check: passed

The lock check is not applicable in a clone outside the project's usual folder and passes in the
working tree. The record check compared the figures with ``runs/signoff.csv`` of the leaf-branch
layout and found them within its 2% (setup slack within 2% of the period).

.. list-table::
   :header-rows: 1

   * - figure
     - leaf branch (run record "Sign-off run on the routed layout at depth 4")
     - root branch, this run
   * - setup slack, func, SS (ps)
     - +27.4
     - +24.0
   * - setup slack, shift, SS (ps)
     - +204
     - +215
   * - hold slack, worst, FF (ps)
     - +9.3
     - +1.7
   * - clock latency at SS, skew (ps)
     - 293, 76.5
     - 426, 26.4
   * - port registers from the mean (ps)
     - 38.2
     - 10.6
   * - clock-pin slew at TT (ps)
     - 40.5
     - 39.3
   * - static drop, VDD and VSS
     - 0.79%, 0.80%
     - 0.88%, 0.89%
   * - power on the workload
     - 181.2 mW
     - 182.0 mW (158.5 mW of it the macros' estimate)
   * - functional cells, SLVT share
     - 55,700, 16.1%
     - 57,374, 19.7%
   * - DRC violations
     - 0
     - 0

Worst read-data slack of each bank pair at SS, from the routed layout (``make read-slack``):

.. list-table::
   :header-rows: 1

   * - pair
     - worst read path (ps)
     - read data to stage 6 (ps)
   * - bank 0
     - 42.9
     - 289.3
   * - bank 1
     - 45.5
     - 353.7
   * - bank 2
     - 69.6
     - 190.5
   * - bank 3
     - 60.4
     - 120.4
   * - bank 4
     - 81.5
     - 318.5
   * - bank 5
     - 61.9
     - 258.0
   * - bank 6
     - 63.4
     - 279.2
   * - bank 7
     - 51.0
     - 202.1
   * - learn pair 0
     - 76.6
     - not applicable
   * - learn pair 1
     - 61.9
     - not applicable

The worst read path of every bank pair ends in the write buffer of the same-cycle merge, not in
the crossbar. Hold at FF has the least margin: 1.7 ps, on paths from ``lookup_key`` into the
lookup's input register, because the larger insertion delay widens the derated gap to the port
delays. It passes, and it is the first place to look if the layout moves.

The hand-off views were then written from the same build with ``make views views-check`` (32 s,
four threads). The check passed: 716 pins (west 72, east 71, north 450, south 121), and minimum
periods of core_clk 816.1, 651.9 and 571.5 ps in the slow, typical and fast models.
