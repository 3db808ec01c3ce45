RTL freeze
==========

The RTL is frozen at commit c1bd90b, with ``WRITE_QUEUE_DEPTH`` at 4. Every later change to
``rtl/`` needs a reason from a report, a review row or a failing test, given in its commit
message, and coverage is part of CI from this commit on.

The outline is fixed with the RTL. The core is 374.22 x 187.11 um (70,020 um2) inside a die of
378.54 x 189.27 um (71,646 um2), 2:1 with the long side north. The core height is set by the macro
stack (84 um of north macros, the mid-channel with its halos, 84 um of south macros), and the width
by the 2:1 shape. Cells and macros fill 0.507 of the core after detailed placement at depth 4
(run record "Write-queue depth after the path changes"), against the 0.52 planned.

The last RTL changes before the freeze, each with its reason:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - d543818
     - one registered same-row flag per bank
     - worst path at global placement, -88 ps (run record "Placement at depth 5")
   * - 1be80d8
     - queue match compared at stage 4 and registered
     - queue match into stage 6, -66 ps at global placement
   * - 8e445cf
     - one-hot AND-OR bucket select on registered flags
     - bucket select, worst at global routing, -67.9 ps (run record "Routing trial on the placed layout")
   * - c1bd90b
     - ``WRITE_QUEUE_DEPTH`` back to 4
     - nearest 48,000 placed functional cells after the changes above
