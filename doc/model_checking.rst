Arles-L2T protocol models
=========================

Two Murphi models check the parts of Arles-L2T whose correctness rests on ordering rather than on
arithmetic. The bank-pipeline model follows one mirror bank cycle by cycle, with its write queue,
port arbitration, read-modify-write, same-row reuse and clear. The owner-to-mirror model follows
the learn stream messages from each owner's copy through the chip's stream routing to the mirror
instances. Both are checked with Rumur at the smallest sizes at which requests collide. Their
sources are ``model/murphi/bank_pipeline.m`` and ``model/murphi/owner_mirror.m``.

``make model`` runs them outside CI. Each model is translated with two verifier threads, compiled
with ``-O2 -mcx16`` and given 300 seconds. A run passes only when the verifier reports no error and
prints its state count. Every model has fault switches, constants at its top whose default is the
design. The same target builds a variant with each switch turned off and requires the verifier to
find the expected error, so every check is seen to fail. Logs are written to ``build/model``.

Bank-pipeline model
-------------------

Contents
~~~~~~~~

The model advances one clock edge per rule. A lookup presented at edge ``t`` loads stage 4, the
bank address register, at edge ``t + 3``. The macro takes that address at ``t + 4``, and stage 6
takes the bucket and the queue-match result at ``t + 5``. The match is computed in the cycle after
edge ``t + 4`` against the queue as it stands after that edge. Lookups and updates arrive in every
cycle by free choice, and updates obey the owner's rules, so a LEARN is sent only for an absent key
with a free way, a MOVE only to another port and an AGE only for a present key.

The model holds the two macro halves of every row, the write queue, the read-modify-write engine
with its write buffer, the bank address register, the read data, the registered write-through
half, lookup stages 4 and 5, and the stage-6 bucket. A reference table receives every update at
the edge at which it is enqueued. The start state follows a core reset with a stale valid entry
in every way, so that any use of data that was not read shows as a wrong hit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - size in the model
   * - banks
     - 1, a lookup to another bank counts as no lookup for this one
   * - rows, ways
     - 2 rows, 2 ways (way 0 in the low macro, way 1 in the high one)
   * - keys, ports
     - 2 remainders per row, 2 ports
   * - write queue
     - 2 entries
   * - operations
     - LEARN, MOVE and AGE

Left out are lookup stages 1 to 3 and 7 to 8, which only delay, the hash, the other banks, the
static bit, ways 2 and 3, and the merge's choice among streams. STATIC_ADD takes the LEARN path
through the bank and DELETE the AGE path, and the static bit is data that the bank never reads. A
core reset after the start is not modelled, because the start state is any reset: control cleared
and the macros stale. A lookup's result is checked for every remainder of its row at the point
where stage 7 computes it.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - meaning
   * - lookup result differs from the table at its match point
     - Every lookup's hit and port equal the reference table after the edge that ends its stage 4
       cycle, for every remainder of its row.
   * - queue over macros equals table
     - After the clear, the macros with the queued updates applied in order equal the reference
       table in every state. An update that is lost or applied out of order breaks it.
   * - mirror update finds no way
     - An update whose merge finds no way. An update applied twice either changes nothing or
       lands here.
   * - write queue does not drain in free cycles
     - While an update waits, no more than two slots that no lookup takes pass without an update
       leaving the queue.
   * - queue drains (liveness)
     - From every state a state with an empty queue can be reached.

No lookup can return an older entry than an earlier lookup, because each result equals the
reference at its match point and match points advance one edge per lookup in presentation order.

Rules the model fixed
~~~~~~~~~~~~~~~~~~~~~

The model passes with the rules below, which the mirror bank's RTL follows.

#. The bank address register takes, in this order, the clear write while the clear runs, the read
   of a lookup that enters stage 4 and reads, the write of a merged half, and the read of the next
   queued update.
#. A lookup's mode is fixed when it enters stage 4. It reads nothing while the clear has not yet
   issued its last row write. It reuses stage 6 when the lookup one cycle before it is for the same
   bank and row and was itself a read or a valid reuse. Otherwise it reads.
#. A reusing lookup keeps the stage-6 bucket. If the bank wrote the same row at the lookup's macro
   edge, the written half replaces that half of the copy. The bank registers the written half, its
   half index and its row at every write edge and offers them to stage 6 for one cycle.
#. A lookup during the clear takes an empty bucket. Its queue match applies as for any lookup.
#. Every lookup is matched against the queue in the cycle after its macro edge, so an update
   enqueued at that edge is seen and one retired at that edge is not. The youngest match wins.
#. The queue accepts at most one update per edge, only if it held fewer than
   ``WRITE_QUEUE_DEPTH`` entries before that edge, and only once the clear has issued its last
   row write.
#. An update's read is issued only when no merged half is waiting, for the oldest entry that was
   in the queue before the edge. There is no bypass from the merge lane to the read.
#. The write of a merged half is loaded at the edge at which the macro takes its read, unless a
   lookup takes that slot. The merged half then waits in the write buffer for the next free slot.
   The next update's read can be loaded at the edge at which the macro takes the write, so back to
   back updates cost two free cycles each.
#. An update leaves the queue at the edge at which the macro takes its write.

Rule 4 was forced by the model. A first version forced every lookup of the clear to miss and
failed: after a reset with lookups to row 0 in every cycle, a LEARN of a row-0 key is accepted at
the first edge after the last clear write is issued, and the lookup that entered stage 4 in the
last clear cycle reaches its match point one edge later, so by the visibility rule it must hit.
"Answered as a miss during the clear" therefore means that the macros contribute nothing, while
an update enqueued before the lookup's match point is still visible.

Run
~~~

The run of ``make model`` recorded here explored 1,113,073 states and fired 10,077,099 rules in
157 seconds, about 60 of them for the search and the rest for the liveness proof.

Counterexamples
~~~~~~~~~~~~~~~

``REUSE_NEEDS_READ`` false lets a lookup reuse stage 6 after a lookup answered during the clear
(Arles-L2T design review, row R14). The verifier fails the lookup check after 5 edges::

   edge 1    clear write row 0 issued, lookup A of row 0 enters stage 4 during the clear
   edge 2    clear write row 1 issued, lookup B of row 0 enters stage 4 during the clear
   edge 3    lookup C of row 0 reuses, because B was for the same row
   edge 4    B leaves stage 5 with the read data of the row-1 clear write, the old row 1
   edge 5    C keeps that bucket and hits remainder 1 on port 1, which the table does not hold

``WRITE_THROUGH`` false drops the written half that a reusing lookup should take. After the clear
a flow looks up row 0 in every cycle. A LEARN of a row-0 key is enqueued, read in the first slot
that the reuse leaves free and written in the next. The reusing lookup whose slot held the write
keeps the bucket read before it, and the update has left the queue, so the lookup misses the key
while the lookups before it hit it from the queue.

``RETIRE_AT_WRITE`` false removes an update from the queue at the edge at which its write is
loaded into the bank address register (Arles-L2T design review, row R11). The table check fails
at that edge, because the update is then neither queued nor written. A lookup shows it when the
lookups run row 1, row 1, row 0, row 0 while a LEARN of a row-0 key arrives. Its read takes the
slot that the second row-1 lookup leaves free, the first row-0 lookup takes the write slot and the
merged half goes to the buffer, and that lookup reads the old row at the edge at which the write
is loaded and the update leaves the queue, so it misses the key.

Owner-to-mirror model
---------------------

Contents
~~~~~~~~

Each owner keeps its copy of one bucket of its partition and changes it by LEARN, MOVE, AGE,
STATIC_ADD and DELETE under the rules of Arles-L2T interface, Learn requests and Aging and table
commands. A change is made only when the owner's stream can take its word. The chip's routing
holds each word of stream ``k`` until every mirror instance has taken it, and the receiver of
stream ``k`` in each instance drops a word with an unknown operation or another partition. The
merge of each instance picks one receiver head by the tournament of Arles-L2T interface, Streams
in, and the mirror applies it to the bucket that the word's partition addresses. Core reset
clears every owner, mirror and receiver in the same step, and the routing discards the word it
holds. A link fault can put a word of another partition or with an unknown operation on stream 0.

A mirror checks every word against its own bucket. The word must be one that the owner could have
sent from that bucket, which rejects a MOVE, AGE or DELETE for an absent entry, a LEARN to a full
bucket or for a present key, a MOVE or AGE of a static entry and a MOVE to the same port. While
every word of a stream arrives once and in order, a mirror's bucket is the owner's copy as it was
when the word was sent, so an unexpected word means a lost, repeated, reordered or foreign word.

Timestamps are kept as the age of each word in core cycles modulo a small number, and a rule
advances all ages by one cycle. The serial comparison of Arles-L2T interface, Stream word, then
needs no clock in the state.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - routing size (``owner_mirror``)
     - merge size (``owner_mirror_merge``)
   * - owners and streams
     - 2
     - 3
   * - mirror instances
     - 2
     - 1
   * - changes
     - all five, 2 ports
     - LEARN and AGE, 1 port
   * - timestamps
     - none (all equal)
     - modulo 8, older by 1 to 3
   * - core resets
     - 1
     - 0
   * - link faults
     - on stream 0
     - none

One size with three streams and two mirrors did not finish within 300 seconds, with more than 20
million states explored, so the model is run in these two sizes. The merge size is produced from
the source by changing its size constants. Both sizes use one key per partition, one way, a
receive buffer of one word per stream and one bank. The bank queue and its write are left to the
bank-pipeline model, and the merge applies a granted word at once. The learn engine's partition
check on requests, the aging counter and the owner's outcomes that send nothing are left out.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - check
     - meaning
   * - quiet mirrors equal their owners
     - When no word is held or buffered, every mirror bucket equals its owner's copy.
   * - mirror receives a change that its bucket does not expect
     - The message check above, which covers order and exactly-once delivery.
   * - word written into another stream's partition, unknown operation applied
     - Only the owner's stream writes its partition, and only the five operations reach a bucket.
   * - receivers hold only their own stream's partition
     - The receiver checks hold in every state.
   * - merge takes a younger head first
     - When one span of less than half the timestamp range holds every head, the merge takes the
       oldest.
   * - streams drain (liveness)
     - From every state a state with nothing held or buffered can be reached.

Rules the model fixed
~~~~~~~~~~~~~~~~~~~~~

#. The merge chooses by the fixed tournament. Any head for a bank with room is taken whatever the
   timestamps.
#. The chip's stream routing discards every word it holds at core reset, before any instance
   raises a stream ready.
#. Timestamp order holds only when all heads lie within one span of fewer than 2^15 cycles, that
   is, when some head is older than or equal to every other and none is 2^15 or more cycles
   younger than it. Heads that lie pairwise less than 2^15 cycles apart can still form a cycle
   (timestamps 0, 24576 and 40960 do), and then the tournament takes one of them in an order that
   is not the timestamp order. That is harmless, because every bucket has one writer, but the
   statement of order in Arles-L2T interface, Streams in, must name the span rather than the
   pairwise distance.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15

   * - size
     - states
     - rules fired
     - seconds
   * - ``owner_mirror``
     - 643,690
     - 2,455,429
     - 20
   * - ``owner_mirror_merge``
     - 4,251,528
     - 11,174,104
     - 92

Counterexamples
~~~~~~~~~~~~~~~

``TOURNAMENT`` false, in the merge size, grants the head that no other head beats, with the lower
stream winning where neither is older (Arles-L2T design review, row R12). The liveness check fails
after all 4,251,528 states have been explored. The trace ends with three heads whose ages are 5,
4 and 0 cycles on streams 0, 1 and 2. Scaled to 16 bits they carry the timestamps 24576, 32768
and 0. Stream 0 is older than stream 1, stream 1 beats stream 2 by its number because they are
exactly 2^15 apart, and stream 2 is older than stream 0. No head wins, and the heads never change.

``ROUTING_DISCARDS`` false keeps a held word across core reset (Arles-L2T design review, row
R13). Owner 0 sends a LEARN, mirror 0 takes it and mirror 1 does not, core reset clears
everything, and the routing then delivers the word to mirror 1. Mirror 1 holds an entry that its
owner lacks, and the quiet check fails. When the held word is an AGE, the cleared mirror receives
an AGE for an absent entry and the message check fails instead. Which of the two the verifier
reports first varies from run to run.

``RECEIVER_CHECKS`` false lets a receiver take every word. A word of partition 1 on stream 0
reaches the merge, and the partition check fails.

Bench tests from the counterexamples
------------------------------------

Each counterexample becomes a directed run of the testbench at the block's ports. Keys are built
with the inverse hash so that they fall in a chosen bank, row and remainder. Every run checks each
lookup against the reference model's visible state, including the rule that no lookup returns an
older entry than an earlier lookup.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - scenario and expected outcome
   * - ``reuse_after_clear``
     - Before core reset, the streams fill row 255 of bank 0 with four entries and a key ``K``
       of bank 0, row 17, whose remainder equals that of one of them is absent. Core reset is
       applied in mid-traffic. From edge 3 onwards ``K`` is looked up in every cycle until 32
       cycles after ``CLEAR_DONE`` is set, and the run is repeated with the remainder matching
       each of the four ways and with ``K`` in row 255. Every result must be a miss. With the
       fault the flow hits the stale port once the clear ends.
   * - ``clear_visibility``
     - After core reset ``K`` is looked up in every cycle across the end of the clear, and a
       LEARN of ``K`` is transferred at the first edge at which ``stream_in0_ready`` is high.
       Lookups presented in the last cycles of the clear may hit ``K`` once the word is queued
       before their match point, and no lookup may miss ``K`` after one has hit it.
   * - ``reuse_write_through``
     - After the clear one flow looks up ``K`` in every cycle. The stream carries LEARN ``K``,
       MOVE ``K`` to another port, AGE ``K`` and LEARN ``K`` again, with gaps of 1 to 8 cycles, and
       the sequence is repeated at eight phases. Each lookup must see the newest word queued
       before its match point. With the fault a lookup misses ``K``, or returns its old port,
       after earlier lookups returned the newer entry.
   * - ``retire_at_write``
     - Lookups run in pairs to two rows of one bank, row ``r'`` twice and then row ``r`` twice,
       repeated, while LEARN ``K`` (row ``r``) is transferred at each phase 0 to 7 of the pattern,
       followed by MOVE ``K``. No lookup of row ``r`` may miss ``K`` after a lookup has hit it.
       With the fault the lookup that reads row ``r`` in the cycle in which the write is issued
       misses.
   * - ``wrapped_heads``
     - Lookups alternate between two rows of bank 0 in every cycle, and stream 3 fills bank 0's
       queue. Streams 0, 1 and 2 then present heads for bank 0 with the timestamps 0, 20000 and
       40000, and in a second run 24576, 32768 and 0, each followed by words for other banks. The
       lookups stop after 200 cycles. Every word must be visible to the lookups presented 64
       cycles later, and the streams must go on. With the all-pairs selector none of the three
       heads is taken and the words behind them wait for good.
   * - ``reset_held_word``
     - Four instances with a routing model that holds each ``stream_out`` word until all four have
       taken it. Instance 0 learns ``K`` on port 5, and the routing delivers the LEARN word to
       instances 0, 1 and 3 and holds it for instance 2. Core reset is then applied to all four.
       The routing must discard the word, every ``stream_in`` ready must stay low from the reset
       until ``CLEAR_DONE``, and lookups of ``K`` in every instance must miss after the clear. A
       second run holds an AGE word instead, and ``MIRROR_ERRORS`` must stay zero.
   * - ``foreign_words``
     - Streams carry words whose partition bits differ from the stream number and words with the
       operations 0, 6 and 7, among them an AGE on stream 0 for a key that partition 1 holds.
       Each is counted in ``STREAM_DROPS``, the table does not change, and the next word on the
       same stream is applied.

The order of words from different streams cannot be seen at the ports, because each bucket has
one writer. The span rule for timestamp order is therefore left to an assertion on the merge's
grant.
