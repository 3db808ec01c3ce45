Function checks at the frozen RTL
=================================

The sign-off command's function checks were run by ``make ci`` in a fresh clone at commit
04f831f (RTL as frozen, ``WRITE_QUEUE_DEPTH`` 4), with an empty home folder, as CI runs them.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design
     - pass, 14 of 14 items
   * - bench
     - pass, 12 runs, 39 s for the whole check
   * - coverage
     - pass, lines 584 of 584 and branches 247 of 247 (100%), no exclusions
   * - mutants
     - pass, 30 of 30 over all modules and 19 of 20 in control logic

The workload run printed::

   FIGURE lookups_per_kcycle 1000
   FIGURE updates_per_kcycle 2000
   FIGURE learn_messages_per_kcycle 500
   FIGURE lookup_latency 8
   FIGURE latency_spread 0
   FIGURE stale_lookups 0
   FIGURE lost_updates 0

Surviving mutants
-----------------

A first draw left two survivors. One held a bit of the lookup key's remainder at 1 in one write-queue
entry's comparison, so a key that differs from a queued update's key in that bit alone matched it.
No run looked up such near keys while updates were queued. The ``neighbour_rows`` run now queues
six words from one stream in each bank for every remainder bit and both polarities, and looks up
the near keys while they wait. A scratch copy of the RTL with the mutant applied fails that run
with three wrong lookups, and the mutant is caught in the draw.

The other survivor holds ``head.operation == AGE`` at 1 in the mirror bank's ``removes``
(``l2t_mirror_bank``, the merge of the queue head). ``removes`` is read only where a way matches,
and there ``inserts || moves || removes`` is already true for every operation that can reach a bank
queue (1 to 5), because the receivers drop every other code before the merge. The mutant therefore
changes no output for any input at the ports, and no bench test can catch it. It stays listed as a
survivor; the design was not changed to remove it.

Random and all-ones starts
--------------------------

``make -C tb random-start`` ran the ``core_reset`` and ``reg_reset`` runs in the simulator with the
design and its memory models started from random states (seeds 1, 2 and 3) and from all ones. All
eight runs passed.
