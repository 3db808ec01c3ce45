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

Placement repair then kept a margin in hand for the wire to come. The same netlist was repaired
with 40 ps and with 80 ps of margin and routed globally again, with no congestion reported either
time. The 80 ps margin cost 456 cells (1%) and 48 um2, and took the worst slack at global routing
from -67.9 to -40.2 ps and its TNS to a seventh, so the flow now keeps 80 ps.

.. list-table::
   :header-rows: 1

   * - repair margin (ps)
     - WNS after detailed placement (ps)
     - WNS at global routing (ps)
     - TNS at global routing (ps)
     - functional cells
   * - 0
     - +57.2
     - -67.9
     - -518.9
     - 48,115
   * - 40
     - +73.0
     - -50.1
     - -281.6
     - 48,167
   * - 80
     - +78.7
     - -40.2
     - -77.4
     - 48,571

Repair after global routing, the clock tree's early macro branch and the RTL changes named in
"Placement at depth 5" are the means left for the rest. Only the first of these layouts was routed
in detail, and none was repaired after global routing.
