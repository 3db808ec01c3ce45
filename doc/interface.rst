Arles-L2T interface
===================

Arles-L2T is the layer-2 address table of one pipe. It answers one destination lookup in every
cycle from its mirror of the 8K-entry table, learns source addresses for the quarter of the table
that its pipe owns, and applies the learn streams of all four pipes to its mirror. This document
gives what is seen at the ports and in the registers, fully enough to build a testbench from.

All core ports are sampled and driven on the rising edge of ``core_clk``. The register port is
on ``reg_clk``, which is asynchronous to ``core_clk``. A valid/ready transfer takes place at a
rising edge at which both valid and ready are high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 10 28 6 8 10 38

   * - edge
     - port
     - dir
     - width
     - clock
     - function
   * - west
     - ``lookup_valid``
     - in
     - 1
     - core_clk
     - a lookup is presented; there is no ready
   * - west
     - ``lookup_key``
     - in
     - 60
     - core_clk
     - VLAN in bits 59:48, MAC in bits 47:0
   * - west
     - ``lookup_result_valid``
     - out
     - 1
     - core_clk
     - the result of the lookup presented 8 cycles before
   * - west
     - ``lookup_result_hit``
     - out
     - 1
     - core_clk
     - the key is in the table
   * - west
     - ``lookup_result_port``
     - out
     - 9
     - core_clk
     - the key's port on a hit, zero on a miss
   * - east
     - ``learn_valid``, ``learn_ready``
     - in, out
     - 1, 1
     - core_clk
     - learn request handshake
   * - east
     - ``learn_key``, ``learn_port``
     - in
     - 60, 9
     - core_clk
     - source key and the port it arrived on
   * - north
     - ``stream_in0_valid`` .. ``stream_in3_valid``, ``stream_in0_ready`` .. ``stream_in3_ready``
     - in, out
     - 1 each
     - core_clk
     - learn stream of pipe k, handshake
   * - north
     - ``stream_in0_data`` .. ``stream_in3_data``
     - in
     - 88 each
     - core_clk
     - stream word of pipe k
   * - north
     - ``stream_out_valid``, ``stream_out_ready``
     - out, in
     - 1, 1
     - core_clk
     - this pipe's learn stream, handshake
   * - north
     - ``stream_out_data``
     - out
     - 88
     - core_clk
     - stream word
   * - south
     - ``reg_req``, ``reg_write``
     - in
     - 1, 1
     - reg_clk
     - register request and its direction (1 for a write)
   * - south
     - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - reg_clk
     - byte address and write data
   * - south
     - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - reg_clk
     - acknowledge and read data
   * - south
     - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     -
     - core clock (840 ps) and its active-low reset
   * - south
     - ``reg_clk``, ``reg_rst_n``
     - in
     - 1, 1
     -
     - register clock (4 ns) and its active-low reset
   * - south
     - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - scan shift enable and scan mode, both low in functional operation
   * - south
     - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - one bit per scan chain

In functional operation ``scan_en`` and ``scan_mode`` are held low. The scan chains are inserted
during layout, so in the RTL ``scan_in`` is unread and ``scan_out`` is driven low.

Keys, hash and table
--------------------

A key is the 48-bit MAC in bits 47:0 and the 12-bit VLAN in bits 59:48. Every key is mapped by
the invertible hash ``H`` of 60 bits to 60 bits. With ``M`` the mask of 60 ones, ``H`` is four
XOR layers applied in order to ``x = key``::

   x = x ^ (x >> 30)
   x = x ^ (x >> 15)
   x = x ^ ((x << 11) & M)
   x = x ^ (x >> 7)

Each layer is invertible, so ``H`` is. Of the hashed key, bits 2:0 are the bank, bits 10:3 the
row and bits 59:11 the 49-bit remainder. Bank, row and remainder identify the key exactly.

The table has 8 banks of 256 rows, and each row is a bucket of four ways. An entry is 64 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 48:0
     - remainder
   * - 57:49
     - port
   * - 58
     - valid
   * - 59
     - static
   * - 63:60
     - reserved, written as zero

The partition of a key is ``H[4:3]``, the two low row bits. Pipe ``p`` owns partition ``p`` and
is the only writer of its buckets. Which partition this instance owns is the register field
``PIPE_ID``.

The owner keeps its own copy of its 512 buckets, which decides learning and aging. A key's
bucket there is in local pair ``H[2]`` at local row ``{H[1:0], H[10:5]}``. The mirror
holds all 2048 buckets and answers lookups. When all four pipes are running and their streams
are delivered, every mirror bucket equals the owner's copy of that bucket once the words in
flight have been applied.

Lookups
-------

A lookup presented at a rising edge (``lookup_valid`` high) gets its result exactly 8 cycles
later: ``lookup_result_valid`` is high at the eighth rising edge after the one that took the key,
with ``lookup_result_hit`` and ``lookup_result_port``. ``lookup_result_valid`` is low in every
other cycle. A lookup is accepted in every cycle, whatever else the block is doing; there is no
ready. The latency is the same for every bank.

The result is a hit when the key's bucket, as seen by the lookup, has a valid way whose remainder
equals the key's remainder; the port is that way's port. The bucket seen by a lookup is the
mirror bucket with every update that is visible to the lookup applied in order.

An update is visible to a lookup from the cycle in which it enters the write queue of its bank,
and stays visible: first from the queue, then from the bank's memory. A lookup never returns an
older entry for its key than an earlier lookup returned.

Every update whose stream word was transferred at edge ``t`` is visible to every lookup presented
at edge ``t + 64`` or later, provided that in the interval lookups take at most one of every two
cycles of each bank, and every word that reaches a stream after it is younger. Lookups presented before then may see the update or not, and the first lookup that
sees it fixes the point from which all later lookups do.

A lookup whose key is in the same bank and row as the lookup presented one cycle before does not
read the bank's memory, and leaves the cycle to the bank's updates, unless the lookup before it
gave its answer without a read (as during the clear), in which case it reads. Its result is
computed in the same way as if it had read.

The queue match decides a lookup by the youngest queued update of its key: LEARN, MOVE and
STATIC_ADD give a hit with the queued port, AGE and DELETE a miss. A queued word that will find no
way in the bucket (see ``MIRROR_ERRORS``) therefore gives a hit while it is queued and no hit once
it has left the queue. This happens only when the streams break the rule that every bucket has
one writer, and lookups of that key are not specified while such a word is queued.

Learn requests
--------------

A learn request carries the source key and the port on which the frame arrived. It is transferred
when ``learn_valid`` and ``learn_ready`` are both high. ``learn_ready`` is low during core reset,
until the clear after it ends, while ``LEARN_EN`` is clear, and while the learn engine cannot
take a request.

An IEEE 802 MAC address whose individual/group (I/G) bit is set is a group address, and a group
address is never a valid source. The MAC's first octet, the first on the wire, is in key bits
47:40, so the I/G bit is key bit 40, and a key with that bit set is a group key.

Requests are applied to the owner's copy in the order in which they were transferred. The owner's
bucket of a key is found from its hashed key. The first row that applies gives the outcome:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - key bit 40 set (group key), in any partition
     - dropped, nothing changes and nothing is sent, ``LEARN_DROPS`` counts it once
   * - partition of the key is not ``PIPE_ID``
     - dropped, ``LEARN_DROPS`` counts it
   * - key absent, a way is invalid
     - entry written to the lowest invalid way, age 0, a LEARN word is sent
   * - key absent, all four ways valid
     - dropped, ``LEARN_DROPS`` counts it
   * - key present, dynamic, same port
     - age set to 0, nothing is sent
   * - key present, dynamic, another port
     - port replaced, age set to 0, a MOVE word is sent
   * - key present, static
     - nothing changes and nothing is sent

A learn request for a group key that software has installed as a static entry is therefore dropped
and counted, and the entry stays as it is. Table commands take group keys like any other key, and
lookups of group keys are answered like any other lookup.

The learn engine sustains at least one LEARN or MOVE word every two cycles for requests whose keys
are individual (key bit 40 clear) and uniformly hashed. Requests for group keys are dropped one in
each cycle and do not lower that bound.

Learn streams
-------------

Stream word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 87:28
     - hashed key ``H(key)``
   * - 27:19
     - port
   * - 18:3
     - timestamp
   * - 2:0
     - operation

.. list-table::
   :header-rows: 1

   * - code
     - operation
     - effect on the mirror bucket
   * - 1
     - LEARN
     - the way whose valid remainder matches, else the lowest invalid way, gets the remainder, port,
       valid set and static clear
   * - 2
     - MOVE
     - the way whose valid remainder matches gets the new port
   * - 3
     - AGE
     - the way whose valid remainder matches is cleared to zero
   * - 4
     - STATIC_ADD
     - as LEARN, with static set
   * - 5
     - DELETE
     - as AGE

An update that finds no way (MOVE, AGE or DELETE without a matching way, or LEARN or STATIC_ADD
with no match and no invalid way) changes nothing and is counted in ``MIRROR_ERRORS``. This never
happens while every word of the owner reaches the mirror exactly once.

The timestamp is the count of core cycles, modulo 2^16, since the end of core reset, taken in the
cycle in which the owner changes its copy. The count is 0 in the cycle that follows edge 2 (see
Resets) and goes up by one at every later edge. Timestamps are compared with serial arithmetic:
``a`` is older than ``b`` when ``(b - a) mod 2^16`` is between 1 and 2^15 - 1.

Stream out
~~~~~~~~~~

Every change of the owner's copy leaves on ``stream_out`` as one word, in the order of the changes.
``stream_out_valid`` stays high with the word unchanged until it is transferred. Stream words from
learn requests, from the aging sweep and from table commands share the stream.

Streams in
~~~~~~~~~~

``stream_in<k>`` carries the words of pipe ``k``, this instance's own words included. Each stream
in has a two-word receive buffer, and its ready is high when the buffer has room, core reset and
the clear are over. A word is checked when it is transferred. A word whose operation is not 1 to
5, or whose partition bits (word bits 32:31) are not ``k``, is dropped and counted in
``STREAM_DROPS``; other words go to the update merge.

For each bank in each cycle, the merge takes one head word that addresses that bank, if the bank's
write queue has room. It chooses among the four streams by a fixed tournament: stream 0 against
stream 1 and stream 2 against stream 3, then the two winners. A match goes to the older word, and
to the lower-numbered stream when neither is older. A bank whose queue has room and which is
addressed by a head therefore always takes exactly one word, whatever the timestamps. A head that
is not taken stays at the head of its stream, so the words of one stream are applied in their
order. When the timestamps of all heads lie within one span of fewer than 2^15 cycles, each bank
takes the words in timestamp order.

The chip's stream routing delivers each word of ``stream_out`` to the four instances exactly once,
holding it until all four have taken it. At core reset it must discard every word it holds before
any instance raises a stream ready, or a word from before the reset would reach a cleared mirror
whose owner has no entry for it.

Starvation limit
~~~~~~~~~~~~~~~~

An update takes two cycles of its bank's memory port, and lookups have priority. Lookups that
address one bank in every cycle, each to a row other than the row of the lookup before it, leave
that bank no cycle for updates. Its write queue then fills, the streams whose heads address it are
held by ready, and the other banks' words behind those heads wait too. Nothing is lost, and the
held words are applied once the lookups leave the bank free cycles. The visibility bound above does
not hold in that case. A single flow at line rate does not starve its bank, because its lookups
all address one row.

Aging and table commands
------------------------

Visits of the aging sweep fall due only while ``AGING_EN`` is set. The sweep visits the owner's
buckets in turn, one falling due every ``AGING_INTERVAL`` cycles (values below 16 act as 16),
alternating between the two local pairs: local row 0 of pair 0, local row 0 of pair 1, local row 1
of pair 0 and so on to local row 255 of pair 1, and then again from the start. The count starts
when ``AGING_EN`` is set or when the clear ends, whichever is later, and the first visit falls due
one interval after that. The interval is counted from one due visit to the next. While the learn
engine cannot issue, for example while ``stream_out`` is held, up to two visits wait, one already
taken into the engine's issue stage and one due. Both are made as soon as it can issue. A visit
that falls due while one is due is not added, so a held ``stream_out`` slows the sweep. A new
``AGING_INTERVAL`` applies to the count since the last visit fell due, and if the count has already
passed it, the next visit is due at once. Clearing ``AGING_EN`` resets the count and drops a visit
that is due. A visit already taken into the issue stage is still made. Each setting of ``AGING_EN``
is therefore followed by a full interval, and the next visit is to the bucket after the last one
visited. At each visit, each valid dynamic entry is either deleted, if its age equals or exceeds
``AGING_LIMIT``, or has one added to its age (saturating at 255). The AGE words of one visit leave
in way order. A deleted entry leaves as an AGE word whose hashed key is rebuilt from the remainder,
the bucket and ``PIPE_ID``, with the entry's port. Static entries never age. A learn request that
finds its key sets the age to 0.

Software adds and deletes static entries through table commands. It writes the key and the port,
then writes ``CMD_CTRL`` with ``GO`` set. A command uses the key, port and ``OP`` held when ``GO`` is
written, and writes of the key and port registers while it is busy apply to the next command. The
command waits for the clear after core reset, then is applied to the owner's copy between learn
requests:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - partition of the key is not ``PIPE_ID``
     - nothing changes, result 3
   * - STATIC_ADD, key present
     - way gets the port and static set, age 0, a STATIC_ADD word is sent, result 0
   * - STATIC_ADD, key absent, a way is invalid
     - lowest invalid way gets the entry with static set, a STATIC_ADD word is sent, result 0
   * - STATIC_ADD, key absent, bucket full
     - nothing changes, result 2
   * - DELETE, key present
     - way cleared, a DELETE word carrying the deleted entry's port is sent, result 0
   * - DELETE, key absent
     - nothing changes, result 1

Register port
-------------

``reg_req`` rises with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and they stay stable
until ``reg_ack`` rises. ``reg_req`` then falls, and ``reg_ack`` falls after it. A new request may
rise only once ``reg_ack`` is low. On a read, ``reg_rdata`` is valid while ``reg_ack`` is high. The
request crosses to ``core_clk`` and the acknowledge back, each through a two-stage synchronizer,
so a transfer takes about four ``reg_clk`` cycles and a few ``core_clk`` cycles.

Addresses are byte addresses of 32-bit registers; bits 1:0 are ignored. Reading an address that
is not listed returns zero, and writing it has no effect. Bits that the table does not list read
as zero and ignore writes. Read-only registers and fields ignore writes. A write-1-to-clear field
is cleared by a write with its bit at 1 and kept by a 0. Reads have no side effects. Every
register is in the core domain and returns to its reset value (zero where none is given) at core
reset.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - address
     - register
     - access
     - fields
   * - 0x0000
     - ``CONTROL``
     - RW
     - 1:0 ``PIPE_ID``, 4 ``LEARN_EN``, 5 ``AGING_EN``
   * - 0x0004
     - ``AGING``
     - RW
     - 15:0 ``AGING_INTERVAL`` in cycles (reset 0x0400), 23:16 ``AGING_LIMIT`` (reset 0xFF)
   * - 0x0008
     - ``STATUS``
     - RW
     - 0 ``CLEAR_DONE``, set once the clear after core reset has ended; 1 ``CMD_BUSY``;
       2 ``MIRROR_ERROR``; 3 ``STREAM_DROP``. Bits 1:0 are read-only. Bits 3:2 are sticky error
       flags, write 1 to clear (see Error flags).
   * - 0x0010
     - ``CMD_KEY_LO``
     - RW
     - 31:0 key bits 31:0
   * - 0x0014
     - ``CMD_KEY_HI``
     - RW
     - 27:0 key bits 59:32
   * - 0x0018
     - ``CMD_PORT``
     - RW
     - 8:0 port
   * - 0x001C
     - ``CMD_CTRL``
     - RW
     - 0 ``OP`` (0 STATIC_ADD, 1 DELETE), 31 ``GO`` (write 1 to start; reads 0); reads 8 ``BUSY``,
       9 ``DONE``, 11:10 ``RESULT``. A write while ``BUSY`` is ignored whole. ``GO`` clears
       ``DONE`` and ``RESULT``. ``BUSY`` falls at the edge at which ``DONE`` and ``RESULT`` are
       set, so no read after ``GO`` shows both ``BUSY`` and ``DONE`` clear.
   * - 0x0040
     - ``LOOKUPS``
     - RO
     - lookup results given
   * - 0x0044
     - ``HITS``
     - RO
     - lookup results that hit
   * - 0x0048
     - ``LEARNS``
     - RO
     - LEARN words sent
   * - 0x004C
     - ``MOVES``
     - RO
     - MOVE words sent
   * - 0x0050
     - ``AGES``
     - RO
     - AGE words sent
   * - 0x0054
     - ``LEARN_DROPS``
     - RO
     - learn requests dropped for a group key, another partition or a full bucket
   * - 0x0058
     - ``MIRROR_ERRORS``
     - RO
     - mirror updates that found no way
   * - 0x005C
     - ``STREAM_STALLS``
     - RO
     - cycles after the clear in which some ``stream_in`` valid was high and its ready low
   * - 0x0060
     - ``STREAM_DROPS``
     - RO
     - stream words dropped for an unknown operation or another partition

Counters are 32 bits and wrap. ``LEARNS``, ``MOVES`` and ``AGES`` count a word in the cycle in
which the owner's copy changes, not when ``stream_out`` transfers it.

Error flags
~~~~~~~~~~~

A block of Release 1.6 or later has the flags, and a Release 1.4 block reads both bits as 0.

``MIRROR_ERROR`` (``STATUS`` bit 2) follows ``MIRROR_ERRORS``, and ``STREAM_DROP`` (bit 3) follows
``STREAM_DROPS``. A flag is set at the core edge at which its counter counts, for every cause that
the counter counts, and stays set until software clears it. Software can therefore tell from one
read of ``STATUS`` whether an error has happened since it last cleared the flag, without keeping
the counters' last values.

A write of ``STATUS`` clears ``MIRROR_ERROR`` if write data bit 2 is 1 and ``STREAM_DROP`` if bit
3 is 1, at the core edge at which the write is performed. A flag whose bit is 0 is left as it is,
and the other bits of the write data are ignored. If the flag's counter counts at the same edge as
the clear, the flag stays set, so an error that comes while software clears the flag is not lost.
Both flags are 0 after core reset, and reg reset does not change them. The counters are not
changed by a write of ``STATUS``. A reg reset during a write of ``STATUS`` can make the core perform
the write again when the bridge repeats the request (Resets): a count that falls between the two
clears is then cleared from its flag, while its counter keeps it.

Resets
------

Both resets are active low and are asserted asynchronously. Each is released through a two-stage
synchronizer in its own clock domain, and every other flip-flop is reset synchronously from that
synchronizer's output. In scan mode the synchronized resets are held inactive.

Counting from the first rising edge of ``core_clk`` at which ``core_rst_n`` is sampled high as
edge 1, core reset ends at edge 2, and edge 3 is the first at which a core port takes an input.
The same holds for ``reg_rst_n`` and ``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - what it does alone
   * - core reset
     - Clears every core register, counter, error flag and control field, the lookup pipeline
       (lookups in flight give no result), the receive buffers, write queues and stream output,
       and the learn engine's requests and commands in progress. Then the mirror and the owner's
       copy are cleared, one row per cycle, for 256 cycles. Until that clear ends, the banks'
       memories count as empty for lookups, the streams in and the learn port take nothing, and
       table commands wait, so lookups miss. ``learn_ready`` and the stream readies can first be
       high at edge 260, the first edge that ``STREAM_STALLS`` counts. A lookup presented in the
       last cycles of the clear sees an update that entered its bank's queue before its queue
       match, like any other. The register bridge is not reset.
   * - reg reset
     - Clears the register bridge on ``reg_clk``: ``reg_ack`` falls and a transfer in progress is
       abandoned. Nothing on ``core_clk`` changes. The core finishes its side of the handshake
       by itself, and the bridge starts no new transfer until it has.

Minimum lengths, with both clocks running: ``core_rst_n`` low for 8 cycles of ``core_clk``, and
``reg_rst_n`` low for 4 cycles of ``reg_clk``. Shorter pulses are not supported.

No port accepts a transfer while the logic behind it is in reset. During core reset and the clear
after it, ``learn_ready`` and every ``stream_in<k>_ready`` are low, ``stream_out_valid`` is low,
and lookups presented before edge 3 give no result. A register request made while only core reset
is asserted is held, and is performed once core reset has ended. During reg reset ``reg_ack``
stays low. Each reset acts at the first rising edge of its clock after the assertion, and the
outputs keep their values until that edge. A transfer at that edge is cleared by the reset, like
one made before it.

A register transfer in progress when core reset is asserted completes. If ``reg_ack`` rises more
than three ``reg_clk`` cycles after core reset was asserted, the access is performed after core
reset ends, and a write may take effect twice, once before the reset (which the reset undoes)
and once after. If ``reg_ack`` rises earlier, the acknowledge may be of the access made before
the reset, whose write the reset then undoes. The core's acknowledge crosses to ``reg_clk``
through a two-stage synchronizer and the bridge cannot see a core reset, so the two cases can't
be told apart inside that window. Software does not access the registers during core reset.
A transfer in progress when reg reset is asserted is performed once or not at all; if
``reg_req`` is still high when reg reset ends, it is performed again as a new transfer. The held
address and data of the bridge are not reset, so a transfer is never performed with other values
than those requested.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a lookup and an update of the same key in one cycle
     - The lookup sees the update if the update entered its bank's queue before the lookup's
       queue match, four cycles after the lookup was presented; otherwise it sees the older entry.
       Either way, later lookups never see an older entry than this one.
   * - two updates to the same bucket
     - Applied one after the other in queue order. The second reads the bucket after the first has
       been written. Both are visible from their enqueue cycles, and a lookup sees the younger.
   * - updates from several streams to one bank
     - One per cycle, chosen by the tournament above. Their order does not change the table,
       because every bucket has one writer.
   * - a table command and a learn request on the same key
     - Applied one after the other. When both wait in the same cycle, the command goes first.
   * - a learn request and an aging visit of the same bucket
     - Applied one after the other, in either order; each is applied whole.
   * - a register access during core reset
     - Held until core reset ends, then performed.
   * - a register access during reg reset
     - Not acknowledged; performed after reg reset ends if ``reg_req`` is still high.
   * - a LEARN or STATIC_ADD word for a full mirror bucket
     - Dropped and counted in ``MIRROR_ERRORS``.
   * - a learn request for a full owner bucket
     - Dropped and counted in ``LEARN_DROPS``.
   * - a learn request for a group key
     - Dropped and counted once in ``LEARN_DROPS``, in any partition and also where the key is
       installed as a static entry. When a table command waits in the same cycle, the command
       goes first.
   * - a stream word with an unknown operation or another partition's key
     - Dropped at the receiver and counted in ``STREAM_DROPS``. The stream is not held.
   * - a write of ``STATUS`` that clears an error flag, and a count of that flag's counter
     - If both fall on the same core edge, the flag stays set. A count at an earlier edge is
       cleared by the write, and one at a later edge sets the flag again.
   * - a table command while another is busy
     - ``GO`` is ignored.
