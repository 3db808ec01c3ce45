Core reset released one cycle apart
===================================

The chip contains four instances of the block, and the update merge of each orders the four learn
streams by their timestamps, which count core cycles from each instance's own release. Each
instance releases ``core_rst_n`` through its own two-flop synchronizer, so an asynchronous release
can leave two instances out of reset one cycle apart. Arles-L2T specification, Timestamp, and
Arles-L2T integration notes, Stream routing, require the release in the same cycle. This record
gives what a one-cycle offset does to the frozen RTL and the four-instance runs that test it.

Effect of the offset
--------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - with one instance released a cycle after the others
   * - timestamps
     - The late instance counts one less than the others in every cycle until the next core reset.
       Its words meet the others' words of the cycle before with equal timestamps, and go ahead of
       their words of the same cycle.
   * - merge order
     - The order between streams changes. A head that is not taken stays at the head of its
       stream, so the order within a stream does not.
   * - table
     - Unchanged. The words of one bucket all come from its owner's stream and reach each bank
       queue in their order, so no update is lost or applied out of order.
   * - clears and readies
     - The late instance ends its mirror and owner's copy clears, raises its stream readies and
       ``learn_ready``, and gives its first lookup result one cycle after the others. It answers
       lookups as misses for one more cycle.
   * - words sent early
     - A word of an on-time instance that reaches the routing before the late instance is ready is
       held by the routing through ready, as for any instance that is not ready.
   * - discard at core reset
     - The routing discards at the assertion, which is asynchronous in all four. The first stream
       ready after the reset rises 259 cycles after the first release, so the window is not shorter.
   * - aging
     - Each sweep times its visits from its own clear, and no instance's aging depends on another's.
   * - wrap span
     - The span of the head timestamps grows by one cycle at most. The tournament yields a winner
       whatever the timestamps.
   * - visibility bound
     - Not covered by its derivation in every case (below).

The visibility bound assumes that every word reaching a stream after a word ``W`` is younger. With
an offset, a word from an instance released one cycle after ``W``'s instance can carry ``W``'s
timestamp and reach its stream after ``W``, and the tournament prefers it when its stream number is
lower. An owner sends at most one word per cycle and its timestamps rise by one per cycle, so each
such instance adds at most one word ahead of ``W``, which costs one more update of the bank (4
cycles). With one instance late this is at most one word, and the 4-cycle margin of the derivation
takes it. With one instance early (three late), ``W`` of stream 3 can meet three such words, 12
cycles, and the bound of 64 no longer follows. The offset is therefore harmless for the table and
for every check below, but the same-cycle release stays a requirement, met by a synchronous
release of ``core_rst_n``.

Bench change
------------

The four-instance bench (``tests/four_pipe/arles_l2t_four_tb.sv``) drives a separate
``core_rst_n`` for each instance. With ``+late_pipe=N`` the input of instance ``N`` rises 84 ps after
the rising edge at which the other three first sample their inputs high, so its synchronizer
releases one cycle later. The bench keeps the release edge of each instance and checks that every
instance raises its stream readies the same number of cycles after its own release. It also checks
that no timestamp runs ahead of its instance's own count or goes back, and prints the smallest lag
of the timestamps behind a count taken from the first release.

Every instance gets a lookup in every cycle from the start of each core reset to the end of its
clear, and during the learning traffic. Each of these results is judged against the prefixes of its
bucket's words in the owner's order. The prefix must contain every word that the instance took 64
cycles or more before the lookup and every word that an earlier lookup of the bucket was seen to
use, and no word taken more than 4 cycles after the lookup. A result that matches only a shorter
prefix is a stale lookup, and one that matches none is a wrong lookup. The final comparison of all
four mirrors with the owners' table counts a mismatch as a lost update. ``+drop_word=N`` makes the
routing drop the ``N``-th word of pipe 0 for instance 1, as if delivered, and look up its key at
instance 1 every 16 cycles for 400 cycles.

``make -C tb four-pipe-release`` runs the aligned release and each instance late in turn, writes
each log to ``four/release`` in the build folder, and fails if any run fails. ``make -C tb
four-pipe`` runs the aligned release alone, as before.

Runs
----

The five runs were made with ``make -C tb four-pipe-release BUILD=build/h4`` at seed 1.
Each took 17,376 cycles and under 2 s.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - readies (cycles after the first release)
     - timestamp lag
     - lookups judged
     - updates taken
     - stale
     - lost
   * - aligned
     - pass
     - 259 259 259 259
     - 2 2 2 2
     - 36,696
     - 27,747
     - 0
     - 0
   * - ``late_pipe`` 0
     - pass
     - 260 259 259 259
     - 3 2 2 2
     - 36,694
     - 27,747
     - 0
     - 0
   * - ``late_pipe`` 1
     - pass
     - 259 260 259 259
     - 2 3 2 2
     - 36,694
     - 27,747
     - 0
     - 0
   * - ``late_pipe`` 2
     - pass
     - 259 259 260 259
     - 2 2 3 2
     - 36,694
     - 27,747
     - 0
     - 0
   * - ``late_pipe`` 3
     - pass
     - 259 259 259 260
     - 2 2 2 3
     - 36,694
     - 27,747
     - 0
     - 0

Every run also compared 28,416 lookups of the final table (6,604 entries and 500 keys from the key
pool, in each of the four instances) and 20 after the second core reset, and read ``MIRROR_ERRORS``
as 0 in all four. Pipes sent 6,937 words. The late instance gave no result for the lookup presented
at the others' third edge, which is its second. In ``late_pipe`` 2 the instance that is released
late is also the one for which a word is held across the second core reset, and the word was
discarded. The log of ``late_pipe`` 0 ends with::

   stamp lag at transfer, cycles since the first release: 3 2 2 2
   readies rise at release + 260 259 259 259
   FIGURE lookups_judged 36694
   FIGURE stale_lookups 0
   FIGURE wrong_lookups 0
   FIGURE lost_updates 0
   BENCH PASS

Seeds 2 and 3 were run by hand with the same five settings, and all ten runs passed with no stale,
wrong or lost lookup.

To see whether the offset reaches the tournament, a scratch copy of the bench (not kept) counted
the cycles in which two heads for the same bank met in each instance's merge. With the aligned
release about 1,030 of those meetings per instance had equal timestamps, because the bench sends
learn requests to all four pipes in the same cycle. With instance 0 or 3 late, about 480 of them
per instance were one cycle apart instead, so the tournament decided them by the offset.

Checks on a bad input
---------------------

``build/h4/four/arles_l2t_four_tb +seed=1 +drop_word=1000`` failed as it should::

   routing fault: word 1000 of pipe 0 (key 9c62a2f66f07667) dropped for instance 1 at edge 4452
   BENCH ERROR at edge 4552: pipe 1: stale lookup of key 9c62a2f66f07667 presented at edge 4544 gives 0/0, 1 of 1 words due
   BENCH ERROR at edge 9867: pipe 1: key 9c62a2f66f07667 gives 0/0, the owner's copy holds 1/218
   FIGURE stale_lookups 7
   FIGURE lost_updates 1
   BENCH FAIL

The make target, given this run in place of the bench, reported every run failed and exited with an
error. Scratch copies of the bench were also seen to fail on a word whose port was changed on the
way to instance 1 (wrong lookups), on instance 2 released with the others while the bench expected
it late (readies 258 cycles after its release against 259), on a count taken three cycles short
(timestamps ahead of the count) and on every third timestamp lowered by 8 (timestamps going back).

Not checked
-----------

The timestamp check allows two cycles between a change and its transfer, so on its own it would
not see a count one cycle off. The release offset is seen through the readies, the first lookup
result and the timestamp lag. The runs do not reach the worst case of the visibility bound, so
they neither confirm nor disprove the 12-cycle figure above. Only one instance at a time was late.
One instance early, which is three late, and two late were not run. The runs use one routing model
that delivers each word to the four instances with no skew between streams, and none of them
starves a bank.
