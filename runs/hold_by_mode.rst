Hold repair by sign-off mode
===========================

The signed-off layout at df845e3 held 57,446 functional cells after routing against 47,249 after
detailed placement, and 7,954 of them were hold buffers. The clock tree and global route stages
repaired with ``flow/repair.sdc``, which lifted the case analysis on ``scan_en`` and
``scan_mode``. This record finds where the buffers went and what each change took away. All runs
start from the same synthesis at ``WRITE_QUEUE_DEPTH`` 4, and the figures come from the stages' own
logs and from ``make cell-kinds`` on the stage netlists.

Modes alone
-----------

A probe on the clock tree stage, before hold repair, listed the ends under 10 ps of hold at FF
under each set of constraints:

.. list-table::
   :header-rows: 1

   * - constraints
     - ends under 10 ps at FF
     - on scan-in pins
     - on data pins
   * - ``func.sdc``
     - 2,720
     - 1,809
     - 911
   * - ``shift.sdc``
     - 2,720
     - 1,809
     - 911
   * - ``func.sdc`` with scan lifted
     - 2,720
     - 1,809
     - 911

The sets are the same. The kit's scan flip-flop has an unconditional hold check on SI beside the
ones conditioned on SE, so every mode times the shift paths and the data paths alike, and repairing
by mode alone saves nothing. The stages now repair each mode with its own constraints anyway
(``flow/repair.tcl``), functional first, because only the modes' own paths should be repaired. Setup
is repaired in the functional mode alone: a first run that also repaired setup under ``shift.sdc``
gave the functional paths away (the shift clock's slack let the repair swap cells to slower ones)
and ended at -486 ps at SS. Slew and load repair runs with the scan controls free, since their nets
are constant under case analysis and 15 SE pins stayed over the slew limit at SS in a sign-off run
without that. After each repair, a buffer is put back ahead of any input that meets logic directly,
because setup repair once took out the buffer of ``reg_rst_n`` and sign-off's electrical check
failed on it.

Where the buffers went
----------------------

Two causes made up most of the count. The chains were stitched by location before the tree
existed, so neighbours in a chain hung on different leaves (about 300 leaf changes in each core
chain), and each such shift path needed buffers against the leaves' skew and the derated clock
path below their common branch. And the router's hold repair pads ends that already meet the
margin: at global route 408 ends under 10 ps took 2,186 buffers.

The fixes are these. After the register tree is built, each chain keeps its flops and its ports
but visits them leaf by leaf, with the leaves in the chain's own snake and the flops of a leaf by
nearest neighbour (``flow/scan_order.tcl``). On the final layout the leaf changes of a chain fell
from 30 to 409 to 7 to 99, and the rule that no chain ends on a synchronizer's first stage is
kept. Hold repair mends only the ends that
miss the margin and keeps 20 ps of setup in hand (``tools/hooks``).

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers, tree / global route / ECO
     - routed functional cells
     - setup SS, hold FF after the ECO (ps)
   * - df845e3, scan lifted, padding
     - 4,033 / 3,836 / 72
     - 57,446
     - +22.1, +7.9
   * - by mode, chains by leaf, padding
     - 1,735 / 2,624 / -
     - 52,507 before the ECO
     - routed +7.3, +6.3
   * - and only missed ends
     - 1,673 / 468 / 113
     - 50,358
     - +23.3, +8.2
   * - and the monitor corridor (pins moved)
     - 1,823 / 584 / 24
     - 50,725
     - +4.8, +8.0
   * - and 20 ps of setup kept by hold repair
     - 1,823 / 593 / 58
     - 50,931
     - +30.0, +8.1
   * - and no cells under the corridor
     - 1,817 / 429 / 28
     - 51,075
     - +38.4, +8.2
   * - and the port buffers put back
     - 1,819 / 356 / 23
     - 50,829
     - +41.5, +8.2
   * - final: and the ECO aiming at 10 ps
     - 1,819 / 356 / 53
     - 50,859
     - +41.5, +10.1

The routed ECO now aims at 10 ps and fails under 8 ps (it aimed at 8 and failed under 6). Sign-off
read the layout of the row before at +6.3 ps of hold at FF, on the learn and lookup key inputs,
about 1 ps under the layout's own timing, and the block keeps 6 ps for flat timing at the chip.
These counts add up the repair calls of each stage's log. The tables below take each ``hold``
buffer by the stage in whose netlist it first stands, so they differ by the few buffers that a
later repair removed.

Final layout by kind
--------------------

Functional cells of the routed ECO layout, against the specification's 48,000:

.. list-table::
   :header-rows: 1

   * - kind
     - df845e3
     - final
   * - logic
     - 31,181
     - 32,411
   * - flip-flops
     - 7,368
     - 7,368
   * - clock tree (buffers, gates, delay chain)
     - 537
     - 834
   * - hold buffers
     - 7,954
     - 2,228
   * - setup and slew repair buffers
     - 6,809
     - 6,230
   * - repair gates
     - 2,893
     - 1,081
   * - port buffers
     - 704
     - 707
   * - total
     - 57,446 (+19.7%)
     - 50,859 (+6.0%)

Detailed placement held 47,249 functional cells at df845e3 and 47,500 on the final layout. The
clock tree has 661 leaf buffers against 413 before. The tree builder chose more leaves on this
placement, with the same settings, and the leaf count was not pursued further.

Hold buffers by the class of their ends (a buffer whose ends fall into two classes is counted as
mixed), and the stage that added them:

.. list-table::
   :header-rows: 1

   * - class
     - df845e3, tree / route / ECO
     - final, tree / route / ECO
   * - scan-in pin
     - 1,929 / 738 / 3
     - 421 / 99 / 7
   * - data pin
     - 1,741 / 2,701 / 60
     - 1,277 / 253 / 36
   * - combinational input
     - 49 / 365 / 0
     - 32 / 2 / 4
   * - mixed, data and combinational
     - 306 / 10 / 9
     - 89 / 2 / 6
   * - mixed, combinational and scan-in
     - 4 / 39 / 0
     - 0 / 0 / 0
   * - total
     - 4,029 / 3,853 / 72
     - 1,819 / 356 / 53

No hold buffer ends on a macro input or an output port in either layout. The scan-in class fell
from 2,670 to 527, so ordering the chains by leaf was enough and stitching was not changed
further. Most of the data-pin buffers that remain sit on port inputs (the stream receive slots
behind their clock gates, the lookup key and the learn intake), whose hold is taken against the
mean clock arrival with the whole insertion delay derated.

Not checked
-----------

The first-seen rule for a buffer's stage rests on instance names. The trial rows come from runs
without a full sign-off; only the final layout was signed off (run record "Sign-off after the
closure changes").
