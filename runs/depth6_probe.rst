Depth 6 probe
=============

The testbench's ``core_reset`` run, built at a write queue depth of 6 (``make -C tb depth6
DEPTH6_RUNS=core_reset``), failed with seed 1 at ded66d6 and passes from c360756 on. The block
was right; the testbench's probe of a starved bank's queued keys was not.

Failed run, ded66d6, seed 1::

   BENCH ERROR at edge 4366 (3667650): key d749ce5fbcd4a5e in a starved bank gives 1/85, its queued word gives 1/300
   core_reset at depth 6 failed

Cause: in ``count_everything``, ``starve_bank`` sends a LEARN of key d749ce5fbcd4a5e with port 300
on stream 1, taken at edge 4325. The random traffic then sends a MOVE of the same key with port 85
on the same stream, taken at edge 4335. Lookups of the key from edge 4334 on hit with port 85, the
newest update, as the interface requires, and the run's general lookup judge found no wrong lookup.
The probe kept the state of the first word for its key and reported every later lookup.

Change, c360756: every transfer of a probed key restarts the probe's 12-cycle delay with the state
that the word leaves, so the probe follows the newest word for its key.

Runs at c360756 (tb change alone; RTL as at 18ef527):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``core_reset`` at depth 6, seeds 1, 2 and 3
     - pass each
   * - all twelve runs at depth 6, seed 1
     - pass
   * - ``make -C tb runs`` (depth 4)
     - all twelve pass; cycles equal those of the testbench before the change on the same RTL
       (``commands`` 96,290, ``core_reset`` 11,942)
   * - ``make -C tb status-mutants``
     - 57 of 57 caught
   * - ``signoff run signoff/arles_l2t.toml --only lock,design,bench,faults,coverage,mutants``
     - each PASS; faults 4 of 4; the control-logic survivor as before
   * - ``.ci/run``, fresh clone, empty home, at ec278c3
     - rc 0, 401 s

Bad input: in a copy of the tree (not committed), the write queue's match was changed to let the
oldest matching entry win in place of the youngest. ``core_reset`` at depth 6 with seed 1 then
fails on the probe alone, 40 errors of the form::

   key d749ce5fbcd4a5e in a starved bank gives 1/300, its queued word gives 1/85

No other check of that run reports the bad match.

The release was not run again: the change touches the testbench and its README alone.
