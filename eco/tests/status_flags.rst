STATUS flag and metal-only ECO review checks
============================================

These checks come from a fresh reading of the STATUS error flags (Arles-L2T interface, Error flags)
and of their metal-only ECO on the Release 1.4 layout, rows R56 to R61 of the design review. Every
target is in ``eco/tests/review.mk``, runs on the ECO's patched copy and has a bad case that must fail.

Register path bench
-------------------

``status_flags_tb`` runs the register path alone: both reset synchronizers, the bridge and the
register block, on a core clock of 800 ps and a register clock of 4.036 ns whose phase slides across
the core clock's. The bench drives the block's event inputs and keeps a model of the flags and their
counters on the core edges. A write is performed at the edge at which ``core_ack`` rises, and a read
returns the state in the cycle before that edge.

At every core edge the bench checks that the held request seen by the core equals the transfer in
progress, that a write is applied only at the edge at which it is performed, and that a read of
``STATUS``, ``MIRROR_ERRORS`` or ``STREAM_DROPS`` captures the model's state. On the register side
each read must return what the core captured, and each transfer is performed once unless a reset
fell inside it.

The run has directed parts and then random traffic (``FLAGS_TRANSFERS`` transfers, 3,000 by default):

- every bank and every stream alone, and up to all of them together, with the counters
- a write of 1 to clear and of 0 to keep, other write data bits, other registers, and ``STATUS`` at
  byte addresses 0x0A and 0x0B
- the clear of each flag swept from one edge before to two edges after a count of that flag or of
  the other flag, with the clear's data bit alone or both bits
- core reset with both flags set, a ``STATUS`` write held through core reset and one in the clear
  after it, reg reset alone, reg reset in a clear, and core reset in a read
- random reads and writes with sparse, dense and no events, and six resets

The run ends with coverage bins, each with a minimum: each bank and stream alone, several at once,
a clear at, before and after a count of its flag, a clear beside the other flag's count, a flag kept
by a 0, a ``STATUS`` write in the clear, a read at a count, and each reset with a flag set or a
transfer open. It runs in two states and in four from an unknown start.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - fault
     - change to ``rtl/l2t_registers.sv``
   * - ``release_1_4``
     - the Release 1.4 block, without the flags
   * - ``count_loses``
     - ``MIRROR_ERROR`` cleared at the edge of its count
   * - ``bank7_unseen``
     - bank 7 sets no flag
   * - ``stream3_unseen``
     - stream 3 sets no flag
   * - ``wrong_bit``
     - ``STREAM_DROP`` cleared by write data bit 2
   * - ``any_address``
     - a write of any register clears
   * - ``raw_event``
     - ``MIRROR_ERROR`` set from the event input, one edge before its counter counts
   * - ``read_swapped``
     - bits 3 and 2 swapped on a read
   * - ``kept_in_reset``
     - ``MIRROR_ERROR`` kept through core reset
   * - ``every_edge``
     - a write applied at every edge of its request
   * - ``rdata_free``
     - the read data taken at every edge, not at the access
   * - ``mirror_lone``, ``stream_lone``
     - a flag set only by a lone event

Block runs
----------

``status_flags_monitor`` wraps the main testbench and watches its block at every core edge after
core reset: each counter must add one for each bank or stream event, and each flag must be set at
an edge at which its counter counts, else kept, or cleared by a performed ``STATUS`` write with its
bit at 1. It also counts the mirror errors of each bank by the operation at the head of its queue,
the dropped words of each stream by cause, and the edges with several events of one counter.

``status_multi_tb`` drives the block's ports. A dropped word on each of the four streams is
transferred at one edge, then an AGE word for an absent key in four banks at once, then two of each.
Each counter must add them all and its flag must be set. The RTL run checks that four events of
each kind reached the register block at one edge. The same bench runs on a netlist in four states
with the kit's cell models, where that coverage is left to the RTL run.

ECO checks
----------

``eco_spare_flops.py`` reads the ECO layout's DEF, its base DEF and the patch step's ``patch.json``.
Each spare flop that holds a new register must be clocked from a leaf of ``core_clk``'s own tree
(buffers only, no clock gate, no inverter) and from the leaf that the patch step chose. Its scan
enable must be on the ``scan_en`` tree and it must be threaded into a chain whose flops are all of
``core_clk``. The chains are walked from every ``scan_in`` to its ``scan_out``, and each must hold
the base's flops in the base's order, with the threaded spares added. No input of a used spare may be
left on a tie cell or open. ``def_move_pin.py`` writes its bad cases, each a copy of the DEF with
one pin moved.

``spare_dont_touch.tcl`` reads a routed database and fails on a spare cell or a tie net holding
spares without its dont_touch mark. Its bad case clears the mark of one used spare in the session.

``remap_old_data.py`` stands in for the patch mapping and rebuilds each output of the patch from one
input through spare inverters. Given the nets that held the changed ends' old data, it gives a patch
whose ends take cells but compute what the layout had.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - command
     - what it does
   * - ``make status-flags``
     - the register path bench in two states and in four (``FLAGS_RTL``, ``FLAGS_SEED``)
   * - ``make status-flags-bad``
     - the faults above, each of which must fail
   * - ``make status-monitor``
     - the main testbench's runs ``MONITOR_TESTS`` with the watch (``MONITOR_RTL``)
   * - ``make status-monitor-bad``
     - ``count_loses`` under the ``registers`` run, which the watch itself must fail
   * - ``make status-multi``
     - several events of one counter at one edge, in two states and in four (``MULTI_RTL``)
   * - ``make status-multi-bad``
     - ``release_1_4``, ``mirror_lone`` and ``stream_lone``, each of which must fail
   * - ``make status-multi-netlist``
     - the same on a netlist (``MULTI_NETLIST``, default the built ECO's final netlist)
   * - ``make status-multi-netlist-bad``
     - the base layout's netlist, which must fail
   * - ``make eco-spare-flops``
     - the spare flop, chain and tie check on the built ECO (``ECO_CHECK_BUILD``, default
       ``build/metal_eco``, the default ECO build)
   * - ``make eco-spare-flops-bad``
     - a spare flop on a gated clock and on ``reg_clk``, its scan enable tied, the spare off its
       chain, and a gate input left on its tie, each of which must fail with its own fault
   * - ``make eco-spare-marks``
     - the dont_touch marks in the built ECO's routed database
   * - ``make eco-spare-marks-bad``
     - the same with one used spare's mark cleared, which must fail
   * - ``make eco-patch-empty``
     - the patch step on the ECO's inputs with the old-data mapping, which must stop it
       (``ECO_EMPTY_REMAP`` names another mapping)
   * - ``make eco-layout-unread``
     - the layout step with the ECO's edits less their changed ends, which must stop it
       (``ECO_UNREAD_EDITS`` names other edits)

``eco-patch-empty`` and ``eco-layout-unread`` fail on the design's flow and stay in as listed misses
(design review rows R60). Each passes on the bad case that the flow already stops:
``ECO_EMPTY_REMAP='python3 tests/metal_eco/bad/remap_onto_input.py'`` for the patch step, and edits
with no spare and no sink for the layout step.
