Arles-L2T specification
=======================

Arles-L2T is the layer-2 address table of one pipe in a four-pipe switch chip. The chip contains
four instances, one per pipe. Each instance answers one destination lookup in every cycle from
its mirror of the full 8K-entry table, learns source addresses for the quarter of the table that
its pipe owns, and applies the learn streams of all four pipes to its mirror. The block is
implemented flat in ASAP7 as one level named ``arles_l2t``, with about 48,000 standard cells and
22 SRAM macros, on a core clock of 1.19 GHz (840 ps).

The ports, the stream word, the register map, the port-level behaviour of the resets and the
outcome wherever requests meet are specified in Arles-L2T interface. This document describes the
design behind them and its physical plan.

Function
--------

Table organization
~~~~~~~~~~~~~~~~~~

The table has 8 banks of 256 rows, and each row is a bucket of four 64-bit entries. A bank is held
by a bank pair of two 256x128 macros. The low macro holds ways 0 and 1, and the high macro holds
ways 2 and 3. The entry format and the hash are given in Arles-L2T interface, Keys, hash and table.

The hash ``H`` is built from XOR layers only, so it fits in one cycle. Of the hashed key, bits 2:0
are the bank, bits 10:3 the row and bits 59:11 the remainder. Because ``H`` is invertible, these
three identify the key exactly, and a bucket stores only the remainder. The module ``l2t_hash``
serves both the lookup pipeline and the learn engine. The reference model carries ``H`` and its
inverse.

Partitions and owner
~~~~~~~~~~~~~~~~~~~~

The partition of a key is ``H[4:3]``, the two low row bits. Partition ``p`` is therefore 64 rows of
each bank (2K entries), and each bank holds all four partitions. A key has one owner pipe and a
bucket has one writer. Pipe ``p`` learns only keys of partition ``p``, and its learn stream
reaches all eight bank queues of all four mirrors.

The owner keeps its own copy of its 512 buckets in two local bank pairs. The local pair is
``H[2]`` and the local row is ``{H[1:0], H[10:5]}``. The owner's copy decides learning and aging,
and the mirrors follow it through the streams. The partition that an instance owns is the register
field ``PIPE_ID``, which software writes before it sets ``LEARN_EN``. The block is one hard macro
used four times, so a parameter cannot give the partition.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - unit
     - module
     - contents
   * - lookup pipeline
     - ``l2t_lookup``
     - input and output registers, hash, key transport, bucket compare and hit select
   * - mirror
     - ``l2t_mirror_bank``, 8 instances
     - two 256x128 macros, write queue with lookup match, read-modify-write, port arbitration,
       clear sweep
   * - update merge
     - ``l2t_update_merge``
     - four stream receivers, operation and partition check, tournament per bank, one lane to
       each bank
   * - learn engine
     - ``l2t_learn_engine``
     - request intake, the owner's copy in four 256x128 and two 256x32 macros, clear sweep, bucket
       read-modify-write, move detection, aging sweep, timestamp counter, table commands
   * - stream transmitter
     - ``l2t_stream_tx``
     - output buffer and valid/ready for ``stream_out``
   * - register port
     - ``l2t_reg_bridge`` on ``reg_clk``, ``l2t_registers`` on ``core_clk``
     - request/acknowledge crossing, control and status registers, counters
   * - wrappers
     - ``l2t_sram_256x128``, ``l2t_sram_256x32``, ``l2t_clock_gate``, ``l2t_sync``,
       ``l2t_reset_sync``
     - the only modules that name kit cells or macros

The block contains 22 macros, 16 in the mirror and 6 in the learn engine. The kit's simulation
models of both macros OR the write data into the stored row. The project uses its own models
instead, which replace the row and return X on the read data after a cycle with ``ce_in`` low.
They are named to sign-off as the macros' models, and all simulations of the block use them.

Lookup pipeline
---------------

A lookup has a fixed latency of 8 cycles, which is the most that the ingress pipeline allows. No
stage can be added later, and each long wire has a stage of its own from the start.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - stage
     - register
     - place
   * - 1
     - input register
     - west edge
   * - 2
     - hashed key (bank, row, remainder)
     - west strip
   * - 3
     - key at the crossbar
     - spine, north of the keep-out
   * - 4
     - bank address register, one per bank
     - bank channel
   * - 5
     - macro read and queue match
     - macro and bank channel
   * - 6
     - selected bucket (256 bits) and that bank's queue-match result
     - crossbar
   * - 7
     - hit and port
     - crossbar
   * - 8
     - output register
     - west edge

The bank address register chooses between the lookup and the bank's own write traffic. A lookup
always wins, so the lookup rate is one per cycle whatever the update load. Stage 6 takes the
256-bit bucket of the addressed bank through an 8:1 select, built as a one-hot AND-OR on a
registered bank select, and each bank puts its write-through half in front of that select on flags
of its own. Stage 7 compares the four remainders, applies the queue-match result and selects the
hit, all in one cycle. The same-row decision is registered in each bank, so that no wire across
the die ends in a bank's port arbitration.

Same-row reuse
~~~~~~~~~~~~~~

A lookup to the same bank and row as the lookup one cycle before it does not read the macro.
Stage 6 keeps the bucket that it holds, and the bank may use the cycle for its queue. If the bank
writes that row in the same cycle, it returns the written half with the write, and stage 6 takes
it in place of its copy. A single flow at line rate therefore leaves its bank free for updates.

Reuse is allowed only when the bucket in stage 6 came from a macro read or from a valid reuse.
A lookup answered as a miss during the clear reads nothing, so the lookup after it must read, even
to the same row. The first lookup after the clear therefore always reads the macro.

Mirror bank and write queue
---------------------------

Each bank has a write queue of ``WRITE_QUEUE_DEPTH`` updates, and each entry holds the row, the
remainder, the port and the operation. An update is visible from the cycle in which it is
enqueued. The bank matches the lookup's row and remainder against all queued updates, and the
youngest match wins. The match counts the queue as it stands after the lookup's macro edge (stage
5), but it is computed a cycle earlier against the stage-4 key and registered: the word arriving
on the bank's lane at that edge is compared on its own, and the head that retires at that edge is
masked, so the result is the same as a compare at stage 5 and only a register drives the wire to
the crossbar. LEARN, MOVE and STATIC_ADD give a hit with the queued port and static
bit, and AGE and DELETE give a miss. Without a match the macro data decides.

Port priority and read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros have no write mask, so an update is a read-modify-write of one macro row. The bank
reads both halves of the row, and in the next cycle the merged half goes straight from the read
data to ``wd_in``. The port priority is lookup, then write, then read, and during the clear the
clear write comes first.

If a lookup takes the cycle of the write, the merged half waits in the bank's write buffer, which
holds one half. No further read is issued until the buffer has been written, because a second
merged half would have nowhere to go. The effect of each operation on the bucket is given in
Arles-L2T interface, Learn streams.

The update leaves the queue at the clock edge at which the macro takes its write, not at the edge
at which the write is issued. A lookup therefore finds an update either in the queue or in the
macro.

An update costs two free cycles of its bank. At two updates per cycle, uniformly hashed, each bank
gets 0.25 updates and 0.125 lookups per cycle, so its port is busy 0.625 of the time. The queue
absorbs bursts.

Mirror clear
~~~~~~~~~~~~

After a core reset each bank clears its 256 rows, one in each cycle. Until the clear ends the
bank answers all lookups as misses without reading, and the streams take no word. The clear
therefore always ends 256 cycles after reset, whatever the lookups do.

Starvation limit
~~~~~~~~~~~~~~~~

Lookups that address one bank in every cycle, each to a row other than that of the lookup before
it, leave that bank no free cycle. Its queue then fills, and the streams whose heads address it
are held by ready, together with the words behind those heads. Nothing is lost, and the held words
are applied once the lookups leave the bank free cycles. The visibility bound below does not hold
while a bank is starved.

A starvation can last long enough for the timestamps of the held heads to wrap around (40,000
cycles is enough). The update merge still takes a head as soon as the queue has room, as described
below.

Update merge
------------

Each stream has a two-entry receive buffer beside its pins, and its ready comes from a flop there.
A word with an unknown operation or another partition's key is counted and dropped at the
receiver. The buffer's count alone says which entries hold words: the head entry takes the word on
the pins in every cycle in which the buffer is empty or its head leaves, and the second entry in
every cycle in which one word is held and does not leave, whether or not a word arrives. No port
input reaches the enable of a clock gate.

In each cycle, for each bank whose queue has room, the merge takes one head that addresses that
bank. It chooses by a fixed tournament: stream 0 against stream 1 and stream 2 against stream 3,
then the two winners. Each match goes to the older word by the serial comparison in Arles-L2T
interface, Learn streams, and to the lower-numbered stream when neither word is older. The
tournament always yields a winner, so a bank whose queue has room and which is addressed by a head
takes exactly one word in that cycle, whatever the timestamps. An all-pairs search for a head
older than all others can find none once timestamps wrap, and is not used.

A head that is not taken stays at the head of its stream, and each stream's words reach a bank
in their order. While the timestamps of all heads lie within one span of fewer than 2^15 cycles,
each bank queue receives the words in timestamp order. Every bucket has one writer, so the order between
streams never changes the table. The merge can enqueue up to four updates per cycle, and it sends
each bank its words on a lane of its own from the north end of the spine.

Learn engine
------------

Request handling
~~~~~~~~~~~~~~~~

A learn request is a key and a port. The engine hashes the key and reads the bucket and the age
row in its local bank pair. The outcomes (insert and LEARN, port change and MOVE, age refresh, and
drops) are given in Arles-L2T interface, Learn requests.

Requests wait in a two-entry intake. The entry at the write pointer takes the pins in every cycle in
which ``learn_ready`` is high, since it is free then, and the count and the pointers alone say which
entries hold requests, so ``learn_valid`` reaches no clock gate's enable.

The read-modify-write takes two cycles of the local pair, the read and then the write. The compare
and merge go from the read data to ``wd_in`` within one cycle. Requests are taken in order, and a
request to the pair that is writing waits one cycle. A request therefore takes one cycle when it
addresses the other pair and two when it addresses the same pair, 1.5 cycles on average for
uniformly hashed keys. This gives two thirds of a request per cycle, against the required one
LEARN or MOVE every two cycles. With the aging sweep at its fastest it still gives about 0.6.

A group address is never a valid source, so a learn request whose key has the I/G bit (key bit 40)
set is marked for dropping at the issue stage, whatever its partition, in the same way as a request
for another partition. It reads no bucket or age, writes nothing, sends no word and is counted once
in ``LEARN_DROPS`` when it leaves the merge stage, as the other drops are. The check applies to learn requests alone. Table commands with group keys and the
aging sweep run as before, so a static entry that software has installed for a group key stays
until it is deleted, and a learn request for that key is dropped. A dropped request takes one
issue cycle and no cycle of a local pair, as a request for another partition does, so
``learn_ready`` is as before, and the bound on the engine's rate still holds.

Owner's copy clear
~~~~~~~~~~~~~~~~~~

After a core reset the engine clears its six macros, one row of each per cycle. Until the
clear ends ``learn_ready`` stays low and table commands wait. An uncleared copy would read as full
static buckets or as garbage entries that the sweep would age.

Aging
~~~~~

Each entry has an 8-bit age in the 256x32 macro of its local bank pair, four ages to a row. The
aging sweep visits the owner's buckets in turn, ages dynamic entries and deletes an entry that has
reached the aging limit, which leaves as an AGE word. The word's hashed key is rebuilt from the
remainder, the local pair and row, and ``PIPE_ID``. The sweep gets at least one slot of its local pair in
each 16 cycles to keep pace under full learning load. Static entries never age.

Table commands
~~~~~~~~~~~~~~

Software adds and deletes static entries through the table-command registers, and the engine sends
them as STATIC_ADD and DELETE words. A command is applied between learn requests, and goes first
when both wait in the same cycle.

Timestamp
~~~~~~~~~

Each change of the owner's copy leaves through ``stream_out`` with a timestamp. The timestamp is
a 16-bit count of core cycles since the end of core reset, taken in the cycle in which the owner
changes its copy, and it wraps every 65,536 cycles (55 us).

The four instances must leave core reset in the same cycle, so that the four counts agree. Each
instance releases ``core_rst_n`` through its own two-flop synchronizer, so an asynchronous release
can reach two instances one cycle apart. The chip therefore releases ``core_rst_n`` synchronously
to ``core_clk``, as given in Arles-L2T integration notes, Stream routing.

An instance released one cycle after the others counts one less than they do until the next core
reset. In the update merge its words tie with the others' words of the cycle before and go ahead of
their words of the same cycle, so the order between streams changes. The words of one bucket all
come from its owner's stream and are applied in their order, so the table is the same and no update
is lost. That instance ends its clears, raises its stream readies and ``learn_ready``, and gives its
first lookup result one cycle after the others, and the stream routing and the learn arbiter wait
for it through ready. Aging is timed in each instance from its own clear.

The visibility bound is not guaranteed after such a release. A word of an instance released one
cycle after the instance of ``W`` can carry the timestamp of ``W``, reach its stream after ``W`` and
go first on a lower stream number, which the derivation does not allow for. Such a word can tie in
the same way with the word ahead of ``W`` in ``W``'s buffer. An owner sends at most one word per
cycle, so each such instance adds at most two updates ahead of ``W``, one in each of the first two
steps of the derivation. One late instance adds 8 cycles, which is more than the margin, so the
bound then holds only when the 4 cycles from a lookup's presentation to its queue match are counted
as well, and nothing is left. One early instance, whose stream 3 words can meet a tie from each of
the other three in both steps, adds 24 cycles.

Register port
-------------

The register port is a four-phase request/acknowledge handshake on ``reg_clk``, given in Arles-L2T
interface, Register port. The request crosses to ``core_clk`` through a two-flop synchronizer
(``l2t_sync``), and the acknowledge crosses back through another. The address and data are held
stable by the handshake and are qualified by the synchronized request, so they need no
synchronizers of their own. All registers are in the core domain, and register reads have no side
effects.

The error flags of ``STATUS`` (``MIRROR_ERROR`` and ``STREAM_DROP``, given in Arles-L2T interface,
Error flags) are two flip-flops on ``core_clk`` beside the event counters in ``l2t_registers``,
reset synchronously with the other registers and not clock gated. Each is set from the same
registered event that makes its counter count, so flag and counter change at the same edge. A
write of ``STATUS`` is decoded like the other register writes, and its clear term is masked by the
event term, so a count at the edge of the clear leaves the flag set.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - contents
   * - ``core_clk``
     - ``core_clk``
     - 0.840 ns
     - 10 ns
     - all units except the register bridge
   * - ``reg_clk``
     - ``reg_clk``
     - 4.0 ns
     - 10 ns
     - register bridge

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - constraints
   * - func
     - 0
     - 0
     - ``constraints/func.sdc``
   * - shift
     - 1
     - 1
     - ``constraints/shift.sdc``

The two clocks are asynchronous. The clock periods and the port budgets differ between the
modes, and all other constraints are the same. Setup uncertainty is 25 ps and hold uncertainty 8 ps in both modes. Each crossing
carries ``set_max_delay -ignore_clock_latency`` of one core period and ``set_false_path -hold``.
The maximum delay keeps the held address and data within one core cycle of the request that
qualifies them.

Setup and hold are checked at SS (0.63 V, 100 C) and FF with 5% OCV. TT gives power and clock slew.

Clock gates are ICG cells behind ``l2t_clock_gate``, with the test enable on ``scan_en``. The
block has 16 scan chains, 15 on ``core_clk`` and one on ``reg_clk``, so no chain crosses a clock.
The flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after
the first global placement. The scan flip-flop (SDFH) has only a QN output, so the chains invert.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and released through a
two-flop reset synchronizer (``l2t_reset_sync``) in their own domain. All other flip-flops are
reset synchronously, because the kit's scan flip-flops have no asynchronous reset. In scan mode the
synchronized resets are held inactive.

Core reset alone clears the core registers, the pipelines, the receive buffers, the queues and the
stream output, and then starts the clears of the mirror and the owner's copy. Reg reset alone
clears only the register bridge. No port accepts a transfer while the logic behind it is in reset
or clearing. The port-level detail is given in Arles-L2T interface, Resets.

Stream routing at core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's stream routing holds each word until all four instances have taken it. A word held
across a core reset would be applied to a mirror after its clear, while the owner has no such
entry and never ages it. The routing must therefore discard every word that it holds when core
reset is asserted, before any instance raises a stream ready. An instance's ``stream_out`` keeps its
word until the first rising edge after the assertion (Arles-L2T interface, Resets), so the routing
can still take a word at that edge, and it must discard that word together with the words that it
holds. The four instances are reset together and leave core reset in the same cycle (see
Timestamp). Each instance keeps its stream readies low until its own clear ends, 256 cycles after
its release, which gives the routing that time. The routing discards at the assertion, which the
four instances see together, so an instance released one cycle late does not shorten that time,
and the routing holds the other instances' words until it raises its readies.

Minimum lengths
~~~~~~~~~~~~~~~

Each minimum length covers the longest chain of state that must settle while its reset is
asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - reset
     - what must settle
     - minimum
   * - core reset
     - The lookup pipeline. Its data registers need not carry a reset. Stage 1 is cleared, each
       later stage is flushed from the stage before it, and the hit and port are zero while the
       valid bit is low. The eight stages are known after eight edges.
     - 8 ``core_clk`` cycles
   * - reg reset
     - The register handshake. The bridge drops its request at its first edge in reset. The core
       sees the request fall through its synchronizer and drops its acknowledge within three core
       cycles (2.5 ns, less than one ``reg_clk`` cycle). The acknowledge synchronizer brings that
       back in two cycles, so the handshake is idle after four cycles.
     - 4 ``reg_clk`` cycles

Because the assertion is asynchronous, the first edge in reset can come up to a cycle after it.
The reset synchronizer holds the reset through two more edges after the release (edges 1 and 2 in
Arles-L2T interface, Resets), which covers that edge with one to spare.

The core's 256-cycle clear follows the reset and is not part of its minimum length.

Visibility bound
----------------

An update whose stream word is transferred at edge ``t`` is visible to all lookups presented
at edge ``t + 64`` or later, while lookups take at most one of every two cycles of each bank. The
bound is derived for a word ``W`` as follows.

At most one word is ahead of ``W`` in its own receive buffer, and each of the other three buffers
holds at most two words that the tournament may prefer to ``W``. The derivation takes each word
that reaches a receive buffer after ``W`` as younger than ``W``. A word enters a full queue after
at most seven updates leave that bank, one for each of the six older words and one for itself. An
update needs two free cycles of its bank, and with lookups on alternate cycles an update leaves at
least once in four cycles.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step
     - cycles
   * - the word ahead of ``W`` enters its queue, after at most 7 updates leave its bank
     - 28
   * - ``W`` enters its queue, after at most 7 updates leave its bank
     - 28
   * - receive buffer to bank queue
     - 4
   * - margin
     - 4
   * - bound
     - 64

The bound does not depend on ``WRITE_QUEUE_DEPTH``. A lookup presented at ``t + 64`` makes its
queue match four cycles later, which adds to the margin.

The derivation assumes lookups spread over the bank's cycles. A burst that takes all cycles of a
bank and then leaves it free for the same time takes half of its cycles, but can hold a word past
the bound. Words that reach the block late with an older timestamp than ``W``, because the chip
delivered one stream later than another, can also delay ``W`` beyond it. A core reset released
one cycle apart in the four instances has the same effect (see Timestamp).

Physical plan
-------------

The block is placed flat in a rectangle of 2:1 with the long side north, at a starting utilization
of 52% (cells and macros over the core), fixed at RTL freeze. The outline, the regions and macros,
the monitor keep-out and its corridor, the pins, the power grid and the clock tree are given in
Arles-L2T floorplan.

Hold margin
~~~~~~~~~~~

Timing the block flat inside the chip, with the chip's parasitics and clock around it, reads hold
a few picoseconds worse than the block alone. The routed block therefore keeps at least 8 ps of
hold at SS and FF at every end in both modes in sign-off. After routing, an ECO stage puts hold
buffers ahead of the ends that keep under 12 ps in either mode by the layout's own timer, which has
read hold at FF up to 4.1 ps better than sign-off, each mode with its own constraints, with every
other cell locked, and routes them incrementally. It fails if a standing cell moves or if any end stays
under 8 ps. The clock tree and global routing stages repair hold in the same way, each mode with its
own constraints, and only at ends that miss the margin. The figures are in the run records.

Read-path budget
~~~~~~~~~~~~~~~~

The read path runs from the macro (stage 5) to the selected bucket (stage 6). At SS:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - item
     - ps
   * - period
     - 840
   * - setup uncertainty
     - 25
   * - macro clock to output, 218 ps with the 10% derate of a typical-only view
     - 240
   * - wire and repeaters to the crossbar, up to 200 um
     - 150
   * - 8:1 select of 256 bits
     - 60
   * - setup and OCV
     - 35
   * - slack before the early macro clock
     - 330

The macro figure is an estimate, because the macro has only an abstract, typical view. With a fuller
allowance for OCV on each item the slack is about 270 ps. The worst read-data slack of each bank pair is tabulated
in the run records from the routed layout.

The same-cycle merge from read data to ``wd_in``, in the mirror banks and in the learn engine, has
840 − 25 − 240 − 55 − 30 = 490 ps, after the setup uncertainty, the macro's clock to output, its
derated setup on ``wd_in`` and 30 ps of wire. Four 49-bit compares, the choice of way and the
128-bit merge take about 300 ps. Both macro figures are estimates.

Write-queue depth
~~~~~~~~~~~~~~~~~

``WRITE_QUEUE_DEPTH`` is planned as 4, and any value from 3 to 6 is accepted. It sets the update
burst that a bank absorbs, not the lookup rate, and it moves the size of the block more than any
other parameter. It is chosen after the first synthesis to bring the count of functional cells
(logic, flip-flops, buffers and clock cells) nearest 48,000. Taps, end caps, fill and decap are
physical cells, about 11,000 in this floorplan, and are reported apart. The chosen value is
recorded in the run records.

1.25 GHz speed grade
--------------------

The chip's faster grade runs ``core_clk`` at 1.25 GHz (800 ps), 5% over line rate, so that the pipe
has lookup slots to spare for recirculated and injected frames. The block serves both grades with
one layout, in the same outline and with the same pins, so the chip keeps one abstract:

- The functional mode's ``core_clk`` period is 800 ps; ``reg_clk`` stays at 4.0 ns and scan shift at
  10 ns. Uncertainty (25 ps setup, 8 ps hold), OCV, drop, layers and the outline are those of the
  1.19 GHz grade.
- Port budgets stay in picoseconds (lookup 340, learn 380, stream 460, register 1,600 ps), as does
  the inputs' 10 ps share of hold: they are the chip's delays outside the block, which a faster
  clock does not shorten. The scan ports keep 336 ps in the functional mode, 40% of 840 ps, which
  is 16 ps more than 40% of 800 ps. The core reset's release keeps its budget from the falling
  edge, so its half-cycle margin shrinks by 20 ps.
- The bound on clock-domain crossings is one core period of the grade (800 ps at 1.25 GHz). The core
  reads a held register word on the edge after the request's second synchronizer stage, at least two
  core periods after the first stage can capture the request, so a word that settles within one
  period is stable one period before it is read.
- Function, latency and throughput per thousand cycles are those of the 1.19 GHz grade, and every
  port behaves cycle for cycle as in Release 1.3, apart from the later error flags of ``STATUS``.
  The lookup latency stays 8 cycles, the bucket compare and hit select with the queue match close
  in one cycle, and the write queue's depth stays in its range of 3 to 6.
- The read path of the read-path budget keeps 290 ps before the early macro clock at 800 ps, and
  the same-cycle merge to ``wd_in`` 450 ps, against about 300 ps of logic.

Each grade has its own limits and sign-off configuration; the layout is built with the 800 ps
constraints and signed off at both periods.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

A Python reference model is written from this specification and Arles-L2T interface before the
RTL. It holds the owner's copies, the mirrors, the queues' visible state and the counters, and it
carries ``H`` and its inverse, which a test checks on random keys.

Protocol models
~~~~~~~~~~~~~~~

The update protocol and the bank pipeline are model-checked in Murphi before the mirror bank's RTL
is written. The owner-to-mirror model covers the messages from owner to mirror, and treats a
message that a state does not expect as an error. The bank-pipeline model covers one bank cycle by
cycle: the queue, the port priority, the write buffer, the same-row reuse with its write-through,
the queue-match point and the clear. Both check ownership, data, order and deadlock at the
smallest sizes at which requests collide. The bank-pipeline model leaves out the other banks, the
tournament and the learn engine. ``make model`` runs them outside CI, and each counterexample
becomes a bench run.

Testbench
~~~~~~~~~

The self-checking testbench is written from this specification and Arles-L2T interface, and checks
each lookup against the model's visible state. Each run is selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - traffic
   * - ``workload``
     - a lookup in every cycle, learn requests at 0.5 per cycle and stream updates at 2 per cycle,
       uniformly hashed, for at least 20,000 cycles, whose activity gives the power figures, with
       learn requests for group keys at 0.125 per cycle besides
   * - ``line_rate``
     - a single flow at line rate with updates to its bank and bucket, from the clear onwards
   * - ``neighbour_rows``
     - lookups aimed at a bank that holds queued updates to neighbouring rows
   * - ``backpressure``
     - random ready on all stream links, checking that no word is lost or applied twice
   * - ``bad_words``
     - stream words with unknown operations or another partition's key, and learn requests for
       another partition
   * - ``aging``
     - the aging sweep, with each AGE word checked against the model
   * - ``full_bucket``
     - learn requests and stream words for full buckets, and learn requests for group keys in
       every partition
   * - ``commands``
     - table commands, alone and meeting learn requests on the same key, and static entries for
       group keys with learn requests for them
   * - ``core_reset``
     - core reset alone at its minimum length, in mid-traffic and in each cycle of a register
       transfer, with an access in the first cycle after it ends
   * - ``reg_reset``
     - reg reset alone at its minimum length, in mid-traffic and in each cycle of a register
       transfer, with an access in the first cycle after it ends
   * - ``merge_wrap``
     - a bank starved by lookups over different rows until its queue is full, with the held
       heads stamped 0, 20000 and 40000 so that no head is older than all others, then released,
       and a stream stamped one cycle late whose words tie with ``W`` and with the word ahead of
       it
   * - ``registers``
     - reset values, field widths, unlisted and read-only addresses, learn requests held while
       ``LEARN_EN`` is clear, and the error flags of ``STATUS``: each set by each cause of its
       counter, cleared by a write with its bit at 1 and kept by a 0, a clear swept across the edge
       at which an event is counted, and both flags under core reset and reg reset

The runs print these figures:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - figure
     - meaning
     - bound
   * - ``lookups_per_kcycle``
     - results per 1,000 cycles in the workload
     - at least 1000
   * - ``updates_per_kcycle``
     - stream updates accepted per 1,000 cycles in the workload
     - at least 1990
   * - ``learn_messages_per_kcycle``
     - ``stream_out`` words per 1,000 cycles in the workload
     - at least 497
   * - ``lookup_latency``
     - the largest lookup latency in the run
     - at most 8
   * - ``latency_spread``
     - largest minus smallest latency over all bank pairs
     - 0
   * - ``stale_lookups``
     - stale lookups, as defined below
     - 0
   * - ``lost_updates``
     - accepted updates missing from the final table
     - 0

The bound of 1990 leaves 0.5% for updates still queued when the window closes. A lookup is stale
when it returns an older entry for its key than an earlier lookup already returned, or than an
update transferred more than 64 cycles before it where the visibility bound applies. The testbench judges
all lookups by this rule.

Sign-off
~~~~~~~~

The sign-off command runs the testbench on the RTL and on the synthesized and final netlists, the
latter from random and all-ones start states, together with coverage, mutants, equivalence,
clock-domain crossings, timing in both modes at SS and FF, the port budgets, the electrical and
layout checks, the power grid and static IR drop, DRC and LVS. The project's own scripts add a
scan shift simulation through each chain, a four-state simulation in which no control output is
unknown after reset, and the checks of the floorplan targets that the command does not measure.

Each reset is tested at its minimum length, alone and together with the other, from a random start
state and in each cycle of a register transfer. What was run, its results and what was not run
are kept in the run records.
