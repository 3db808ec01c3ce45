Datapath timing fixes in the RTL
================================

The worst paths after global placement at depth 5 all crossed the die between the lookup crossbar
and the mirror banks, with logic at the far end of the wire. Three RTL changes move that logic
into the banks or behind registers, and a fourth commit sets the default queue depth to 5. The
lookup latency of 8 cycles and every rule of the bank pipeline are kept. The datapath unit benches
(depths 3, 4, 5 and 6, lint and Verilator) and the design and bench checks of the sign-off command
passed after each change.

Every RTL version was synthesized and globally placed with the same flow scripts at depth 5, and
timed on placement parasitics with ideal clocks. The flow scripts have changed since the
placement record at depth 5 was written, so the starting figures here differ slightly from it
(-96.3 ps worst slack here against -88.1 ps there).

Same-row flag
-------------

A single flag (``stage3_same_row``) told all eight banks whether the lookup entering stage 4
repeats the row of the lookup before it. It ran from the spine to the farthest bank and into the
port arbitration in the same cycle. The lookup now registers one flag per bank, set only for the
bank that the lookup goes to, so each flop can be placed next to its own bank. The bank's reuse
condition is unchanged, and a lookup reuses only behind a READ or REUSE lookup of the cycle before,
to the same bank and row.

Queue match
-----------

Each bank compared its whole write queue with the stage-5 key, selected the youngest match and
sent the result across the die to stage 6 in the same cycle. The compare now runs at stage 4,
against the queue as it will stand after the macro edge, and its result is registered in the
bank. The word arriving on the lane at that edge is compared on its own and is the youngest when
it matches, and the head retired at that edge is masked. The bank keeps its own stage-4 remainder
in place of the stage-5 key, so the register count of the bank hardly changes. Stage 5 then only
drives registered results to the crossbar, where every bank but the one holding the lookup
presents zeros.

Bucket select
-------------

The 8:1 bucket select was steered by the binary stage-5 bank number and, inside each bank, by the
write buffer's half select (``buffer_half``), both fanning out to all 256 bits. The bank now
registers its write-through selects for each half at the write edge, so its bucket is a 2:1 select
on a local register. The crossbar takes the buckets through a one-hot AND-OR on a registered
stage-5 bank valid, and the stage-6 register stays in the crossbar.

A first version had each bank AND its bucket with its own stage-5 flags and the crossbar only OR
the banks. It passed the benches but placed badly, with one bank's merge logic pulled apart (worst
slack -181.2 ps, 55.9 ns total), and was replaced by the form above.

Results
-------

Worst setup slack at global placement, in ps, of each group of endpoints:

.. list-table::
   :header-rows: 1

   * - endpoints
     - before
     - same-row flag
     - queue match
     - bucket select
   * - same-row flag registers
     - -96.3
     - +193.6
     - +150.4
     - +250.7
   * - bank arbitration and address
     - -14.3
     - -17.5
     - +47.1
     - +82.6
   * - stage-6 match in the crossbar
     - -66.1
     - -57.4
     - +286.5
     - +394.8
   * - match registers in the bank
     - +222.9
     - +253.5
     - -43.6
     - -53.5
   * - stage-6 bucket in the crossbar
     - -34.7
     - +22.7
     - +36.3
     - +6.3
   * - write-through selects in the bank
     - +81.1
     - +137.2
     - +74.3
     - +65.9

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells after synthesis
     - 42,386
     - 43,491
   * - registers
     - 7,874
     - 7,920
   * - worst slack, global placement (ps)
     - -96.3
     - -53.5
   * - total negative slack, global placement (ps)
     - -2,273
     - -486
   * - worst slack after repair and detailed placement (ps)
     - +77.7
     - +98.1
   * - worst hold, ideal clocks (ps)
     - +13.6
     - +18.6
   * - placed functional cells
     - 48,582
     - 49,639
   * - functional cell area (um2)
     - 6,983
     - 7,082

Open
----

The worst path at global placement is now the stage-4 queue compare inside a bank (bank 7, queue
head to ``match_port``, -53.5 ps), whose route runs 169 um for 56 um of distance because the head
entry is also pulled toward the macros by the merge. Global placement moved this figure by about
30 ps between netlists that differed only in the reset of 16 flops, so single-path slacks here are
indicative.

Global routing was not rerun, although the bucket select was the worst path there. Timing with a
clock tree was not measured.

Placed functional cells rose by 1,057 at depth 5, which moves the count further from the planned
48,000 than the choice of depth assumed.
