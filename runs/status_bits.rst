STATUS error flags
==================

``MIRROR_ERRORS`` and ``STREAM_DROPS`` are 32-bit counters that wrap and are read one at a time,
so software that polls for errors has to read both, keep their last values and compare. ``STATUS``
now carries a sticky flag for each: bit 2 ``MIRROR_ERROR`` and bit 3 ``STREAM_DROP``. A flag is set
at the core edge at which its counter counts, and a write of ``STATUS`` with the flag's bit at 1
clears it at the edge at which the write is performed. A count at the edge of the clear wins. The
rule is given in Arles-L2T interface, Error flags, and the register table, reset and access rules
there carry the new bits. Reads still have no side effects, and every other register and port
behaves as in Release 1.4.

The RTL was frozen for Release 1.4 (f6568ec). The specification, the interface, the reference model
and the testbench were changed first, and the new cases were run on the Release 1.4 RTL, where they
fail. That failing run is the reason for the RTL change after the freeze.

Bench on the Release 1.4 RTL
----------------------------

The new cases are in the ``registers`` run, which prints one line per case, because the bench
already has twelve runs, the most that sign-off takes. Every run also checks both flags against
the bench's counts at its end, and ``core_reset`` and ``reg_reset`` check both flags set before the
resets that follow traffic in which every counter has counted. While the cases were written, the
bench was also built in a scratch folder with the changed ``l2t_registers.sv`` to check the cases
themselves; ``rtl/`` stayed at Release 1.4 until the run below was recorded.

``make -k -C tb runs THREADS=4`` with ``rtl/`` equal to f6568ec's (log ``build/fn/rtl14``), then
``make four-pipe-release``:

.. list-table::
   :header-rows: 1

   * - run
     - Release 1.4 RTL
     - first error
   * - ``workload``, ``line_rate``, ``neighbour_rows``, ``backpressure``, ``aging``, ``commands``,
       ``merge_wrap``
     - pass
     -
   * - ``bad_words``
     - fail, 1 error
     - ``STATUS at the end of the run: STATUS reads 00000001, expected STREAM_DROP 1 and MIRROR_ERROR 0``
   * - ``full_bucket``
     - fail, 1 error
     - ``STATUS at the end of the run: STATUS reads 00000001, expected STREAM_DROP 0 and MIRROR_ERROR 1``
   * - ``core_reset``
     - fail, 2 errors
     - ``STATUS before the reset that should clear it: STATUS reads 00000001, expected STREAM_DROP 1 and MIRROR_ERROR 1``
   * - ``reg_reset``
     - fail, 1 error
     - as ``core_reset``
   * - ``registers``
     - fail, 101 errors
     - ``status case mirror error causes, MOVE in bank 0, set: STATUS reads 00000001, expected STREAM_DROP 0 and MIRROR_ERROR 1``
   * - four-instance bench, ``aligned`` and ``late0`` to ``late3``
     - pass
     - (no error flag is expected there)

The cases of the ``registers`` run on the Release 1.4 RTL::

   status case mirror error causes: failed, 24 errors
   status case stream drop causes: failed, 48 errors
   status case clears: failed, 7 errors
   status case clear at the edge of a mirror error: count and clear share an edge at offset -2
   status case clear at the edge of a mirror error: failed, 9 errors
   status case clear of the other flag at the edge of a mirror error: failed, 3 errors
   status case clear at the edge of a stream drop: count and clear share an edge at offset 3
   status case clear at the edge of a stream drop: failed, 4 errors
   status case clear of the other flag at the edge of a stream drop: failed, 3 errors
   status case reg reset alone: failed, 2 errors
   status case core reset: passed
   status case writes during the clear: failed, 1 errors

Every flag read as 0. In the sweeps, the 9 and 4 errors are the offsets from the shared edge onward,
where the flag must stay set. The ``core reset`` case passes on any RTL whose flags are zero. One
check was added to the ``registers`` run afterwards (``STATUS`` bits 31:1 zero in the clear after
the first core reset). The final bench was built again with Release 1.4's ``l2t_registers.sv`` and
every other RTL file of the work tree, which equals f6568ec's, and gave the same five failing runs
with the same counts (``build/fn/rtl14_final``).

Finding the shared edge
~~~~~~~~~~~~~~~~~~~~~~~

A clear "at the edge of a counted event" must land on the same core edge as the count, which the
ports alone do not show. Each access of a sweep raises ``reg_req`` at the same phase of both clocks
(every 84 ns at 0.84 ns), and its event word is transferred a set number of core edges (the offset)
after the last core edge before the request. Equal offsets therefore give the same relation between
the event and the edge of the access every time. At each offset a read of the counter, timed as the
write, shows whether the count came before the access's edge, and then the write clears the flag.
The first offset whose read misses the count is the edge that count and clear share: offset -2 for
a mirror error (an AGE of an absent key) and offset 3 for a stream drop. The counter reads changed
once over the sweep from -6 to 6, and every word was transferred at its planned edge. The mutant
that lets the clear win at that edge fails at exactly that offset and at no other (below).

Changed RTL
-----------

``rtl/l2t_registers.sv`` gains two plain flip-flops on ``clk`` beside the event counters, reset
synchronously from ``rst_n`` and without a clock gate, so that the change can be made in metal on
spare flip-flops. Each is set from the registered event vector that makes its counter count and
held unless a ``STATUS`` write has its bit at 1, and the read select returns them in bits 3:2::

   mirror_error <= (|mirror_error_event) | (mirror_error & !(status_write & bridge_wdata[2]));
   stream_drop <= (|stream_drop_event) | (stream_drop & !(status_write & bridge_wdata[3]));

``make bench THREADS=4`` and ``make four-pipe-release THREADS=4`` on the changed RTL
(``build/fn/rtl_new``):

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cycles
     - wall s
   * - ``workload``
     - pass
     - 27,214
     - 0.90
   * - ``line_rate``
     - pass
     - 5,585
     - 0.10
   * - ``neighbour_rows``
     - pass
     - 28,609
     - 0.53
   * - ``backpressure``
     - pass
     - 8,809
     - 0.29
   * - ``bad_words``
     - pass, ``STREAM_DROP`` set at the end
     - 3,904
     - 0.11
   * - ``aging``
     - pass
     - 23,647
     - 0.52
   * - ``full_bucket``
     - pass, ``MIRROR_ERROR`` set at the end
     - 2,576
     - 0.10
   * - ``commands``
     - pass
     - 16,571
     - 0.58
   * - ``core_reset``
     - pass
     - 11,942
     - 0.32
   * - ``reg_reset``
     - pass
     - 8,233
     - 0.30
   * - ``merge_wrap``
     - pass
     - 2,571
     - 0.08
   * - ``registers``
     - pass, every case passed
     - 29,419 (6,204 before)
     - 0.64
   * - four-instance bench, 5 runs
     - pass, 0 stale lookups, 0 lost updates, ``STATUS`` 1 in every instance
     -
     - 13 in all

``make -C tb random-start`` (``core_reset`` and ``reg_reset`` from random starts 1 to 3 and from all
ones) passed its eight runs. ``python3 -m unittest discover -s tests -p 'test_*.py'`` ran 80 tests,
eight of them new for the flags, and ``make check-model`` passed.

Function sign-off
-----------------

``signoff run signoff/arles_l2t.toml --only lock,design,bench,coverage,mutants -j 4`` was run
twice, each with its own folder: ``build/fn/signoff_function`` before the check of the first clear
was added, and ``build/fn/signoff_function_final`` after it. Both gave the same verdicts::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 185 s
   PASS  bench        16 of 16 items passed, 185 s
   PASS  mutants      2 of 2 items passed, 306 s
           note: survivor 105 (control): rtl/l2t_mirror_bank.sv:287: 'head.operation == AGE' stuck at 1, in the logic of gen_bank[5].u_bank.removes
   SIGNOFF PARTIAL arles_l2t (not signed off): 5 passed; not run: gatesim, size, equiv, ...

Coverage is 100% of lines (590 of 590) and of branches (260 of 260), with nothing uncovered and no
exclusion. Mutants: 30 of 30 caught over all modules (one more proved equivalent) and 19 of 20 in
control logic. The survivor is the one that changes no output, described in run record "Function
checks at the frozen RTL". The twelve runs took 2.9 s of simulation together. Sign-off's draw holds
no mutant of the new lines.

Mutants of the new terms
------------------------

``make -C tb status-mutants`` (``tb/status_mutants.py``) builds the bench with each of 55 changed
copies of ``l2t_registers.sv`` and runs ``registers``, ``core_reset``, ``reg_reset``, ``bad_words``,
``full_bucket`` and the other runs until one fails. The true RTL passed all twelve runs first. All 55
were caught, each by the ``registers`` run, in 67 s::

   status mutants: 55 of 55 caught in 67 s
   status mutants PASS

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - mutants
     - term
     - caught by
   * - ``mirror_set_0``, ``stream_set_0``
     - set term stuck at 0
     - causes, MOVE in bank 0 and operation 0 on stream 0, set
   * - ``mirror_set_1``, ``stream_set_1``
     - set term stuck at 1
     - ``STATUS`` in the clear after the first core reset
   * - ``mirror_set_without_0`` to ``_7``
     - one bank's event left out of the set term
     - causes, the case in that bank, set
   * - ``stream_set_without_0`` to ``_3``
     - one stream's event left out of the set term
     - causes, operation 0 on that stream, set
   * - ``mirror_clear_0``, ``stream_clear_0``
     - clear term stuck at 0
     - causes, first case, cleared
   * - ``mirror_clear_1``, ``stream_clear_1``
     - clear term stuck at 1
     - causes, first case, set
   * - ``mirror_clear_bit_3``, ``stream_clear_bit_2``
     - clear term on the other write data bit
     - causes, first case, written with its bit at 0
   * - ``mirror_clear_wins``, ``stream_clear_wins``
     - clear over set at one edge
     - sweep, offset -2 and offset 3, the shared edge, one error each
   * - ``mirror_hold_0``, ``stream_hold_0``
     - hold term stuck at 0
     - causes, first case, set
   * - ``status_write_0``, ``status_write_not_status``, ``status_address_bit_0`` to ``_13``
     - write qualifier stuck at 0, address compare inverted, one address bit inverted
     - causes, first case, cleared
   * - ``status_write_any_address``
     - address qualifier stuck at 1
     - clears, after writes of other addresses
   * - ``status_write_on_read``
     - qualifier taken from any access
     - clears, read with write data of ones
   * - ``read_bit_2_0``, ``read_bit_3_0``, ``read_bits_swapped``
     - read select stuck at 0, bits swapped
     - causes, first case, set
   * - ``read_bit_2_1``, ``read_bit_3_1``, ``read_bit_2_inverted``, ``read_bit_3_inverted``
     - read select stuck at 1 or inverted
     - ``STATUS`` in the clear after the first core reset
   * - ``mirror_reset_lost``, ``stream_reset_lost``
     - reset lost
     - core reset, ``STATUS reads 00000004`` (and ``00000008``) in the clear
   * - ``mirror_reset_1``, ``stream_reset_1``
     - reset value 1
     - ``STATUS`` in the clear after the first core reset

``make -C tb status-mutants-bad`` gives the target one change that no run can see (the set term
written as a compare with zero) and passed, because the target reported it as a survivor and
failed::

   status-mutants-bad PASS: mirror_set_equivalent  mirror set term written as a compare  SURVIVED all 12 runs

Port trace comparison
---------------------

``make port-trace-compare`` now takes Release 1.4 (f6568ec) as the reference and runs that commit's
testbench and four-instance bench, taken with ``git show``, on both sides: on f6568ec's RTL and on
the work tree's. A difference is allowed only in ``reg_rdata`` bits 3:2 set on the new side, on the
``reg`` lines that hold the data of a read of ``STATUS``, found from the trace's own ``reg`` ports.
Every run passed its bench on both sides::

   workload: core 27171 cycles over 1 instance, reg 5706 cycles over 1 instance, same
   ...
   aligned: core 69504 cycles over 4 instances, reg 14596 cycles over 4 instances, same
   ...
   port trace comparison PASS: 17 runs the same but for 0 allowed differences in STATUS bits 3:2

No difference was listed, because Release 1.4's benches read ``STATUS`` only after a core reset,
which clears the flags, or before any error. The rule was therefore exercised only on copies.
``make port-trace-compare-bad`` passed with the five earlier bad copies and two new ones, each
failing with its own message, and a copy with only the allowed change, which passes and lists it::

   status_other_bit: caught, workload: arles_l2t_tb.dut reg: cycle 63 reg_rdata 00000001 -> 0000001d on a read of STATUS, in bits 0x00000010 outside 3:2, which is no allowed difference
   status_other_register: caught, workload: arles_l2t_tb.dut reg: cycle 5684 reg_rdata 00000000 -> 0000000c on a read of 0x0058, not of STATUS, which is no allowed difference
   status_flags: passed, listing workload: allowed, arles_l2t_tb.dut reg: cycles 63 to 5629, reg_rdata 00000001 -> 0000000d on a read of STATUS
   port-trace-compare-bad PASS: every bad trace failed the comparison as expected

Not run or open
---------------

- Gate-level simulation, equivalence and every layout check were not run on the changed RTL, nor
  the metal-only ECO that is to implement it on spare flip-flops.
- Real traces show no allowed difference, as above, so the allowed rule was seen to pass only on
  a copy.
- The reference model sets the flags at its own transaction points, not at the block's edges. The
  edge at which a count and a clear meet is judged by the testbench's sweeps alone.
- ``reg_rdata`` after a write also carries the written register's value from before the write, as
  in Release 1.4. A write of ``STATUS`` with a flag set would therefore differ from Release 1.4 on
  those lines too, and the comparison would fail it. Release 1.4's benches make no such write.
