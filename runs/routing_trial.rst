Routing trial on the placed layout
==================================

The depth-5 database after detailed placement was routed once by hand, without a clock tree and
without any repair after global routing, to see the keep-out and layer rules of the floorplan
check on real wires and to foresee what the later stages meet. This is not a stage of the flow.
Global routing reported no congestion, and detailed routing reached no violations at its
eighth iteration (8,664 after the first). The floorplan check passed on the routed DEF: no wire or via
below M6 lies in the keep-out, and no signal net uses M8 or M9.

Timing on global-route parasitics fell from +57.2 ps to -67.9 ps (TNS -518.9 ps). The clock was still
ideal, so this measures wire alone. Every failing path crosses between the mirror banks and the
lookup crossbar:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - wire (ps)
     - route over distance (um)
   * - -67.9
     - ``gen_bank[2].u_bank.buffer_half``
     - ``u_lookup.stage6_bucket_high``
     - 332
     - 186 over 93
   * - -56.8
     - ``u_lookup.stage5_bank``
     - ``u_lookup.stage6_bucket_low``
     - 214
     - 188 over 46
   * - -45.6
     - ``gen_bank[3].u_bank.gen_entry[2].entry``
     - ``u_lookup.stage6_match_port``
     - 296
     - 193 over 61
   * - -17.6
     - ``gen_bank[7].u_bank.stage5_remainder``
     - ``u_lookup.stage6_match_hit``
     - 183
     - 107 over 52
   * - -12.3
     - ``gen_bank[7].u_bank.gen_entry[0].entry``
     - ``gen_bank[7].u_bank.buffer_data``
     - 249
     - 174 over 52

The 8:1 bucket select and the queue match spend more on wire than the 150 ps that the read-path
budget allows for up to 200 um, and their routes run about twice the straight distance. The write
buffer's half select (``buffer_half``), which steers the same-row write-through into stage 6, and
the stage-5 bank number, which steers the select, both fan out to all 256 bits of the bucket.
Repair after global routing, the clock tree's early macro branch and the RTL changes named in
"Placement at depth 5" are the means left. Nothing here was repaired or re-run.
