Arles-L2T integration notes
===========================

Arles-L2T is delivered as one hard macro that the chip places four times, once for each pipe. The
four instances use the same views. Software gives each instance its partition through the register
field ``PIPE_ID``. The ports and registers are specified in Arles-L2T interface, and the design
and its floorplan in Arles-L2T specification.

Placement
---------

The block is a rectangle of 378.54 by 189.27 um (a core of 374.22 by 187.11 um) with the long
side north. The ingress pipe abuts the
west edge, the chip's learn arbiter connects on the east edge, the learn streams arrive and leave
on the north edge, and the register port, clocks, resets and scan ports are on the south edge.

The block routes signals on M1 to M7 and its power mesh on M8 and M9, so the chip routes no signal
over it. The block is fed from flip-chip bumps above it, 16 um pads on a 50 um pitch for each rail,
with VDD and VSS offset by half a pitch. The rows of pads alternate between VDD and VSS every 25 um
from south to north, and each rail has 32 pads in 8 columns and 4 rows centered on the block. The
chip's bump map must match this pattern over the block.

The chip's process and voltage monitor goes in a 20 by 20 um keep-out centered at x = 151.42 um and
y = 94.64 um from the block's south-west corner. The block places no cells or macros there and
routes nothing below M6 over it. Its own signals cross the square on M6 and M7. The block reserves
no tracks for the monitor's connections, which therefore have no route yet.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 30

   * - edge
     - ports
     - pins
     - position
   * - west
     - ``lookup_valid``, ``lookup_key``, ``lookup_result_valid``, ``lookup_result_hit``,
       ``lookup_result_port``
     - 72
     - along the west edge
   * - east
     - ``learn_valid``, ``learn_key``, ``learn_port``, ``learn_ready``
     - 71
     - along the east edge
   * - north
     - the learn stream spans below
     - 450
     - along the north edge
   * - south
     - register port, ``core_clk``, ``core_rst_n``, ``reg_clk``, ``reg_rst_n``, ``scan_en``,
       ``scan_mode``, ``scan_in``, ``scan_out``
     - 121
     - near the middle of the south edge

The north edge holds five spans of 90 pins, in this order from west to east. Each span is
contiguous, with data bit 0 at its west end and its valid and ready pins beside it.

.. list-table::
   :header-rows: 1

   * - span
     - ports
     - carries
   * - 1
     - ``stream_in0``
     - the learn stream of pipe 0
   * - 2
     - ``stream_in1``
     - the learn stream of pipe 1
   * - 3
     - ``stream_in2``
     - the learn stream of pipe 2
   * - 4
     - ``stream_in3``
     - the learn stream of pipe 3
   * - 5
     - ``stream_out``
     - this instance's learn stream, above the learn engine at the east end

The chip routes stream ``k`` to the same span of every instance, so the four instances see the
streams in the same pin order and the stream wiring runs straight along the row of instances.

Stream routing
--------------

Each stream port is a point-to-point valid/ready link. The chip's stream routing must:

- Replicate the ``stream_out`` of the instance whose ``PIPE_ID`` is ``k`` to ``stream_in<k>`` of
  all four instances, its own included.
- Deliver each word to each instance exactly once, in the order sent.
- Hold each word until all four instances have taken it.
- Discard every word that it holds when core reset is asserted, before any instance raises a
  stream ready after the reset.

A word held across a core reset would reach a mirror after its clear, while the owner has no such
entry and never ages it. The instances keep their stream readies low until their clears end, 256
cycles after the reset, which gives the routing that time to discard its words.

The four instances must be reset together and leave core reset in the same cycle, because their
timestamps count cycles from their own release and the update merge orders the four streams by
them. Each instance releases ``core_rst_n`` through a two-flop synchronizer of its own, so an
asynchronous release can reach two instances one cycle apart. The chip therefore drives the release
of all four ``core_rst_n`` inputs from one flip-flop clocked on the falling edge of ``core_clk``,
whose clock is balanced to the block's register clock as for every port. The release then reaches
each synchronizer about half a period after the rising edge before it, which meets the removal of
its asynchronous flip-flop (``DFFASRHQNx1``), and it must reach each synchronizer a recovery time
before the next rising edge. The chip times that path as a half-cycle path to each instance's
``core_rst_n`` pin, adding the block's internal delay from its timing model. The assertion may stay
asynchronous.

A release one cycle apart leaves the table and the stream protocol correct, but the visibility
bound is then not guaranteed (Arles-L2T specification, Timestamp).

The chip's learn arbiter sends each learn request to the instance that owns the key's partition,
bits 4:3 of the hashed key (Arles-L2T interface, Keys, hash and table). An instance drops and
counts requests for another partition.

Bring-up
--------

After the resets are released, software writes ``PIPE_ID`` in each instance, then sets ``LEARN_EN``
and, if aging is wanted, ``AGING_EN`` with its interval and limit. ``PIPE_ID`` must be written
before ``LEARN_EN``. It must be ``k`` in the instance whose ``stream_out`` the chip routes to
``stream_in<k>``, so the four instances have four different values. ``CLEAR_DONE`` shows when the
clear after core reset has ended. Lookups give results from the third rising edge at which
``core_rst_n`` is sampled high, and they are answered as misses until the clear ends.

Port budgets
------------

Each budget is the delay that the chip may spend outside the block, counted from the mean clock
arrival at the block's port registers. For an input it runs from that clock to the block's pin,
and for an output from the block's pin to the chip's capturing register. Every port register is
within 30 ps of the mean arrival, and the budgets assume a BUFx4 drive on inputs and 5 fF of load
on outputs.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget, in and out (ps)
   * - ``lookup_*``
     - ``core_clk``
     - 340
   * - ``learn_*``
     - ``core_clk``
     - 380
   * - ``stream_*``
     - ``core_clk``
     - 460
   * - ``reg_*``
     - ``reg_clk``
     - 1600

The stream budget is the largest because the streams cross the die. In scan shift every port has
40% of the 10 ns period.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - ``core_clk``
     - 840 ps (1.19 GHz)
     - 10 ns
   * - ``reg_clk``
     - 4 ns (250 MHz)
     - 10 ns

The two clocks are asynchronous to each other, and every crossing between them is synchronized
inside the block. Both enter on the south edge. Setup uncertainty is 25 ps and hold uncertainty
8 ps.

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted asynchronously. Their minimum
lengths are 8 ``core_clk`` cycles and 4 ``reg_clk`` cycles, with both clocks running. Each is
synchronized inside the block. The release of ``core_rst_n`` is timed to ``core_clk``, as Stream
routing requires, and the release of ``reg_rst_n`` may be asynchronous.

Scan
----

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``. Fifteen chains are on
``core_clk`` and one is on ``reg_clk``, so no chain crosses a clock. In shift mode ``scan_en`` and
``scan_mode`` are both high, and in functional operation both are low. The scan flip-flops have
only an inverting output (QN), so each chain inverts its data once per flip-flop. The pattern
generator must take each chain's length and inversion into account. Which chain is on ``reg_clk``,
and the length of each chain, are written by the layout flow with the chains.

Hand-off views
--------------

The layout flow writes these views of the final block, after its routed ECO stage. ``make views``
writes the abstract and the timing models into ``build/views``, and ``make views-check`` reads
them back and compares them with the final netlist.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``arles_l2t.gds``
     - the layout, with the pins and the keep-out
   * - LEF
     - ``arles_l2t.lef``
     - the abstract: 378.54 by 189.27 um, 714 signal pins, VDD and VSS on M9, and the routing
       obstructions of M1 to M9, open below M6 over the monitor keep-out
   * - Liberty
     - ``arles_l2t_slow.lib``, ``arles_l2t_typical.lib``, ``arles_l2t_fast.lib``
     - a timing model for each corner, in ps and fF
   * - netlist
     - ``arles_l2t.v``
     - the final gate-level netlist with the scan chains
   * - SPEF
     - ``arles_l2t.spef``
     - the extracted parasitics, which serve every corner
   * - SDC
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - the block's constraints in both modes

West and east pins are on M4 and north and south pins on M5. Each north span holds its 90 pins at
a 0.096 um pitch, from data bit 0 at its west end to valid and ready at its east end.

Each timing model describes the functional mode. The arcs of the lookup, learn and stream ports
are related to ``core_clk``, and those of the register port to ``reg_clk``. ``scan_en`` and
``scan_mode`` are held low and have no arcs, and ``reg_addr[1:0]`` is never read. Each model
contains the clock insertion delay of its corner and the block's on-chip variation derates, so
the chip must not derate the block's cells again. The models are written without port drivers,
and the chip gives the drivers of its own netlist. The writer leaves out the block's exceptions
with ``-through`` or ``-to``, among them the bounds of the clock crossings, so the models can be
tighter than the block's own timing.

.. list-table::
   :header-rows: 1

   * - model
     - corner
     - ``core_clk`` minimum period (ps)
   * - slow
     - SS, 0.63 V, 100 C
     - 816.1
   * - typical
     - TT, 0.70 V, 25 C
     - 651.9
   * - fast
     - FF, 0.77 V, 0 C
     - 571.5

The figures are from the signed-off layout after the routed ECO, written by ``make views`` from
that build (run record "Routed ECO for hold margin"); the layout before the ECO gave the same
periods. Every model is written in its own session, with only its own corner loaded. Written with the slow corner loaded
as well, the fast model takes the slow corner's minimum period and hides hold misses at the chip,
so ``make views-check`` rejects a fast model that is not faster than the typical one.

Hold inside the block keeps at least 7.9 ps at FF in both modes, on the block's own parasitics
and clock. Flat timing at the chip can read it a few picoseconds worse; the margin is kept for that.

Estimates
---------

The macros of the block have abstract models with a typical-only timing view. Every figure that
rests on them is an estimate: the macro power (4 mW for each 256x128 macro and 1.5 mW for each
256x32 macro, 83 mW in all), the read timing from the macros and the merge into them, and the
static IR drop, which is computed from that power.
