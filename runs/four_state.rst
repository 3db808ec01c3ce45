Four-state run of the detailed-placement netlist
================================================

The detailed-placement netlist was simulated in four states with the kit's cell models and the
project's macro models, from an unknown start without any initialization. Both clocks ran at
their functional periods (840 ps and 4 ns), ``scan_mode`` and ``scan_en`` were low, and both
resets were asserted at time zero for their minimum lengths, ``core_rst_n`` for 8 ``core_clk``
cycles and ``reg_rst_n`` for 4 ``reg_clk`` cycles. The run is
``make -f scripts/own_checks.mk four-state NETLIST=build/flow/dplace/arles_l2t.v``.

From the second edge after each release, every cycle of its clock was checked for unknown values
on the outputs below. The traffic was a write of ``CMD_KEY_LO`` and its read back during the
clear, one lookup after the clear, and a read of ``STATUS``.

.. list-table::
   :header-rows: 1

   * - output
     - checked
   * - ``lookup_result_valid``, ``learn_ready``, ``stream_in0_ready`` .. ``stream_in3_ready``, ``stream_out_valid``
     - every ``core_clk`` cycle
   * - ``lookup_result_hit``, ``lookup_result_port``
     - while ``lookup_result_valid`` is high
   * - ``stream_out_data``
     - while ``stream_out_valid`` is high
   * - ``reg_ack``
     - every ``reg_clk`` cycle
   * - ``reg_rdata``
     - while ``reg_ack`` is high on a read

::

    checked 432 core cycles and 87 reg cycles after reset, 1 lookup result
    FOUR STATE PASS

The read back matched, ``STATUS`` showed ``CLEAR_DONE``, and the lookup gave exactly one result.

Faulty inputs
-------------

``make -f scripts/own_checks.mk four-state-bad`` runs two cases, and both failed the check.

.. list-table::
   :header-rows: 1

   * - case
     - first unknown output
   * - reset input of ``u_learn.message_count[0]`` tied inactive at its next-state gate
     - ``stream_out_valid``, from the first checked cycle
   * - a stimulus that never asserts either reset
     - ``learn_ready``, every ``stream_in`` ready and ``stream_out_valid``

The same reset removal at ``u_learn.clear_done``, ``u_learn.cmd_busy`` and
``u_reg_bridge.bridge_req`` was not caught. In those registers the reset also enters the
next-state logic through a second gate, so tying one input leaves the register reset. That
mutation proves nothing about those registers.

Not checked
-----------

No stream word, learn request or table command was sent, so ``stream_out_data`` was never
checked with ``stream_out_valid`` high. The run uses zero delays and one seed. Only the
detailed-placement netlist has been run.
