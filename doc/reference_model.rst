Reference model
===============

The reference model is a transaction-level Python model of Arles-L2T. It holds the owner's copy
of one partition, the mirror of all 2048 buckets with its stream receivers, update merge and
write queues, the lookup and the register map, and it joins four instances through a model of
the chip's stream routing. It follows the Arles-L2T interface and gives the table state against
which the testbench judges every lookup. It needs Python 3.11 and its standard library only.

Modules
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - module
     - contents
   * - ``model/l2t_table.py``
     - the hash ``H``, its inverse ``H_inverse`` and each XOR layer with its inverse, the group
       bit of a key (``is_group_key``), the fields of the hashed key, the owner's local pair and local row, the key rebuild, the entry,
       bucket and stream-word encodings, serial timestamp comparison, the merge tournament and
       the mirror's update rule
   * - ``model/l2t_model.py``
     - ``ArlesL2T`` (one instance), ``OwnerCopy`` (the learn engine's copy with ages and the
       aging sweep), ``Mirror`` (buckets, receive buffers, merge, write queues) and the register
       map with the error flags of ``STATUS``
   * - ``model/l2t_chip.py``
     - ``Chip``, four instances with ``StreamRouting``, which replicates each ``stream_out`` to
       every instance and discards every held word at core reset

Running
-------

The tests run from the repository root in about two seconds::

   python3 -m unittest discover -s tests -p 'test_*.py'

The hash vectors in ``tests/cases`` are written by ``python3 tests/cases/gen_hash_vectors.py``
and compared with a fresh run by the same command with ``--check``, which exits with 1 on a
difference. A testbench or script imports the model after putting ``model`` on its path:

.. code-block:: python

   import sys
   sys.path.insert(0, "model")
   from l2t_model import ArlesL2T

   table = ArlesL2T()
   table.advance(256)
   table.reg_write(0x0000, 0x10 | pipe_id)

Instance interface
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - call
     - effect
   * - ``core_reset()``
     - clears every register, counter, buffer, queue and table, and starts the clear
   * - ``advance(cycles, busy_banks)``
     - runs whole core cycles: write queues drain, the merge takes heads, the aging sweep and a
       waiting table command run
   * - ``lookup(key)``
     - returns ``hit``, ``port`` and ``reads_memory`` from the visible state, at most once a
       cycle
   * - ``learn(key, port)``
     - applies a transferred learn request and returns its outcome (``GROUP_SOURCE`` first for a
       group key), and raises ``ProtocolError`` while ``learn_ready`` is low
   * - ``stream_in(k, word)``
     - offers an 88-bit word on ``stream_in<k>`` and returns whether it was transferred
   * - ``stream_out_valid``, ``pop_stream_out()``
     - the oldest word that the owner has sent, removed when it is popped
   * - ``reg_read(address)``, ``reg_write(address, data)``
     - one register transfer, performed at once
   * - ``visible_bucket(bank, row)``, ``owner_bucket(bank, row)``
     - the bucket that a lookup sees, and the owner's copy of a bucket of its partition

Time is counted by ``cycle``, which is 0 at the edge at which core reset ends (edge 2 of the
interface's reset count). The clear takes cycles 0 to 255, so ``CLEAR_DONE`` reads 1 from cycle
256, and a word's timestamp is ``cycle`` modulo 2^16 in the cycle in which the owner changes its
copy. The caller performs the cycle's lookup, learn request, stream offers and register writes,
then calls ``advance``. ``STREAM_STALLS`` counts a cycle in which an offer is refused after the
clear, so the caller offers a word in every cycle in which its valid is high for the count to match
the block's.

The error flags of ``STATUS`` are set by the model's own counts: ``STREAM_DROPS`` when
``stream_in`` drops a word, and ``MIRROR_ERRORS`` when ``advance`` drains an update that finds no
way. A write of ``STATUS`` with a flag's bit at 1 clears the flag unless its counter counted in the
same ``cycle``, whichever call came first, which is how the interface treats a count at the edge
of the clear. The model's counts fall on its own transaction cycles, not on the block's edges, so
the testbench judges the flags against the counters rather than cycle by cycle.

A lookup answers from the bucket that the interface defines, which is the bank's memory with
every queued update of that row applied in queue order. An update is therefore visible from the cycle in
which the merge puts it into the queue, and a word still in a receive buffer is not. A lookup
that reads the bank takes its port for the cycle, and an update needs two free cycles of its
bank, so lookups that address one bank in every cycle with changing rows hold its queue full as
the interface's starvation limit describes. A lookup reuses the previous cycle's bucket, and
leaves the bank free, only when the previous lookup had the same bank and row and its bucket came
from a read or a valid reuse. The first lookup after the clear therefore reads.

Choices where the interface is silent
-------------------------------------

The model fixes one point that the interface does not state: within a 128-bit macro row, the
lower-numbered way is in bits 63:0. The testbench should not depend on it until the interface does.

Outside the model
-----------------

The model gives no lookup latency, so the testbench delays each result by the 8 cycles itself.
It shows an update at the earliest cycle at which it may be visible. The 64-cycle bound after
which it must be visible, and the monotonic rule for lookups in between, are checked by the
testbench. The register bridge, reg reset and the four-phase handshake are not modelled, and nor
are ``learn_ready`` falling while the learn engine is busy, the bank's write buffer, scan and the
stream output's valid/ready timing. Because ``stream_out`` never holds the learn engine in the
model, every aging visit is made in the cycle in which it falls due.
