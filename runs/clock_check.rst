Clock check on the routed layout
================================

The plan puts the macros' clock pins on a branch that arrives at least 50 ps ahead of the flops at
FF, so that their flat 50 ps hold is met without buffers. The sign-off command does not judge
macro clock pins, so ``scripts/check_clock.py`` (``make check-clock``, also run by ``make
signoff`` after the sign-off command) holds the routed layout's arrival table to that bound.

On the depth-4 layout of "Power grid and layout at depth 4" (the same table in the working tree
and in the fresh clone of the sign-off record) it fails::

   slow: flops' mean 294.1 ps, macro offsets 9.3 to 107.2 ps
   fast: flops' mean 170.8 ps, macro offsets -12.9 to 55.0 ps
   clock check: 21 faults

Only ``gen_bank[4].u_bank.u_low`` is 50 ps early at FF. Bank 5's macros and the learn engine's six
arrive with or after the flops. The tree builder places a buffer beside each macro clock pin and
feeds it from the tree net nearest in arrival to the flops' mean less 90 ps, and those buffers
load the upper tree, which then arrives later, so the choice does not settle. Hold into the macros
is met at sign-off (hold slack 9.3 ps at FF) because repair added 97 hold buffers on macro inputs
after the tree and 130 after global routing.

A table whose fast rows were removed failed the check with "0 macro rows, not 22" (``make
check-clock-bad``), and a copy with every fast offset set to 60 ps passed it. The item stays open in
``signoff/pending``.

After the root branch
---------------------

With the macros on their own tree from the clock port and delay buffers ahead of the register tree
(run record "Macro clock branch from the clock root"), ``make signoff`` in a fresh clone at commit
be7bdf4 ran the check on the routed layout, and it passed::

   slow: flops' mean 428.4 ps, macro offsets 194.1 to 201.0 ps
   fast: flops' mean 250.3 ps, macro offsets 98.4 to 112.4 ps
   clock check: passed

No hold buffer drives a macro input any more, and the item has left ``signoff/pending``.
