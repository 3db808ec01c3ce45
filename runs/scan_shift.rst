Scan shift on the detailed-placement netlist
============================================

The chains of the detailed-placement netlist were traced from each ``scan_in[k]`` through the
``SI`` and ``QN`` pins, buffers and inverters to ``scan_out[k]``, and the netlist was then shifted
in the simulator with the kit's cell models, both clocks at the 10 ns shift period and in phase,
``scan_mode`` and ``scan_en`` high and both raw resets high. The run is
``make -f scripts/own_checks.mk scan-shift NETLIST=build/flow/dplace/arles_l2t.v``.

Every flop starts unknown. Each chain gets a random stream of twice the longest chain plus four
bits, and every ``scan_out`` bit is compared after every edge. The output must stay unknown for
exactly the traced length and then repeat the stream, inverted where the chain has an odd number
of inversions, so a chain that is shorter or longer than traced fails as well as one that loses
a bit.

.. list-table::
   :header-rows: 1

   * - chains
     - length
     - inverted
     - clock
   * - 0 to 6, 8 to 13
     - 519
     - yes
     - ``core_clk``
   * - 7, 14
     - 520
     - no
     - ``core_clk``
   * - 15
     - 83
     - yes
     - ``reg_clk``

All 7,870 scan flops are on exactly one chain, and 16,720 bits matched. ``scan_en`` reaches the
``SE`` pin of every scan flop without inversion, and the ``SE`` pin of all 96 clock gates::

    scan_en: 458 buffers and inverters, 14 levels at most, 0-14 to flip-flops, SE of 7870 flip-flops and 96 clock gates, 0 other loads
    SCAN SHIFT PASS: 16 chains, 16720 bits checked

The enable tree is up to 14 buffers deep, and one flop takes ``scan_en`` straight from the port,
where the flow's record counts 3 levels. Shift timing is not judged here, so this is listed for
the shift timing analysis.

Faulty inputs
-------------

``make -f scripts/own_checks.mk scan-shift-bad`` writes four netlist copies, each with one fault
at flop 259 of chain 3, and every one failed the check.

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - ``SI`` tied low (link broken)
     - the trace (chain broken, 260 flops on no chain)
   * - ``SE`` tied low
     - the trace (flop without ``scan_en``) and the shift (known bit after edge 260)
   * - ``CLK`` tied low
     - the trace (chain clocked from a constant) and the shift (unknown bit after edge 519)
   * - the next flop takes this flop's ``SI`` net
     - the trace (chain forks) and the shift, run with the good netlist's chain table (known bit
       after edge 518)

Not checked
-----------

The run uses zero delays, so hold on shift paths and the clock tree's skew between ``core_clk``
and ``reg_clk`` are not seen. The capture cycle and the test patterns themselves are not
simulated. Only the detailed-placement netlist has been run; the final netlist will need the same
run once it exists.
