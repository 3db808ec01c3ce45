Flow checks on bad inputs
=========================

Each check that the flow makes through global placement was shown to fail once, on the depth-6
floorplan and again on the depth-5 one, with ``make -f flow/flow.mk flow-checks-bad``. Every case
runs the global-placement stage with one bad input and passes only if the stage stops with its own
message.

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - message that stopped the stage
   * - ``unmatched``
     - an output delay on ``lookup_result_miss``, a port that does not exist
     - constraint queries match nothing
   * - ``untimed``
     - the functional constraints without the register port's output delays
     - the constraints leave parts of the design untimed (33 outputs without ``set_output_delay``)
   * - ``macro_overlap``
     - one bank macro moved onto its neighbour before placement
     - macro placement faults
   * - ``supply_open``
     - one scan flop's ``VSS`` pin taken off its net
     - supply pins are unconnected

The first attempt at the macro case stopped in the legality check of detailed placement instead
of the macro check, because the macro check ran only at the end of the stage. The macro check now
runs before placement, and the case stops there.

A false path to an output port, tried first as the untimed case, did not count as an unconstrained
endpoint in the timer's setup check, so that case now leaves the delays out instead.

The floorplan and scan check was run on the placed layout with ``make -f flow/flow.mk
check-floorplan-bad``, which applies twelve mutations to the layout in memory and requires each to
be caught by the matching part of the check: a macro turned to R90, a north macro flipped to MX, a
cell moved into the keep-out, the M3 blockage of the keep-out dropped, an M2 rail drawn through the
keep-out, a signal wire on M3 drawn through it, two stream pins swapped, a lookup pin moved to the
east edge, a chain broken at one scan input, the tail of the ``reg_clk`` chain rewired to sample a
``core_clk`` flop, a signal wire on M8, and every macro doubled. All twelve were caught.

Signal wires exist only after routing, so the keep-out's wire rule has been seen to fail on the
mutation alone, not yet on a routed layout.
