Power grid and layout at depth 4
================================

The frozen RTL, with ``WRITE_QUEUE_DEPTH`` at 4, was carried from synthesis through the clock tree,
routing, fill and extraction to the GDS, on a power grid strengthened for static IR drop. The grid
was judged with the sign-off command's power and drop checks alone on the routed layout.

Static IR drop
--------------

On the routed layout of the three path changes (depth 5), with the memories' 4 and 1.5 mW
included, the drop analysis gave 2.92 % on VDD and 4.67 % on VSS against the specification's 2 %.
The whole mesh sat high rather than one spot. The median drop over all supply pins was 10.5 mV on
VDD and 19.7 mV on VSS, and the worst VSS pin lay only 7.8 um from a feed point. The segment
currents showed where the resistance was. A 1.6 um M9 strap carried up to 13.4 mA between the
pads, an M8 strap 5.2 mA, a 0.544 um M7 strap 3.8 mA and a single M6-M7 via array 2.4 mA. The bump
model fed 32 VDD pads but only 21 VSS pads, because the VSS grid, offset in both directions, lost
its edge rows and its last column.

The grid was changed in three ways:

- M7 straps every 10.8 um instead of 21.6 um, still 0.544 um wide, which is the widest M7 that
  the layer's width table allows.
- M8 and M9 straps 2.0 um wide with 1.0 um spacing, every 6 um for each net instead of every
  25 um. The technology LEF caps M8 at 2.0 um and the DRC deck caps both layers there, and 1.0 um
  is the spacing that wide metal needs. M8 and M9 carry no signals.
- One array of 16 um pads on a 50 um pitch, centred on the die, with the rows alternating between
  VDD and VSS every 25 um. VSS is thus offset by half a pitch along y only. An offset along x as
  well leaves room for only seven VSS columns in the die's 378 um. Both rails now have 32 pads of
  8 columns and 4 rows, and the pads of the outer rows reach 0.9 um past the north and south die
  edges. Each pad feeds the two or three M9 straps of its net that lie wholly under it, at three
  points each (228 points per rail).

The cut pitches of the via arrays are unchanged: 0.078 um between M6 and M7 and 0.114 um between
M8 and M9. Global routing had no overflow, detailed routing reached no violations in nine
iterations, and signal wire on M7 was 78,500 um against 85,900 um on the old grid.

.. list-table::
   :header-rows: 1

   * - layout
     - grid and bumps
     - memory power
     - VDD drop
     - VSS drop
     - worst pin
   * - depth 5, before the path changes
     - M7 every 21.6 um, 1.6 um M8 and M9 every 25 um, 32 and 21 pads
     - no
     - 3.04 % (21.3 mV)
     - 4.82 % (33.8 mV)
     - ``clkbuf_2_3__f_core_clk``
   * - depth 5, after the path changes
     - as above
     - yes
     - 2.92 % (20.4 mV)
     - 4.67 % (32.7 mV)
     - ``gen_bank[7].u_bank.u_low.u_macro``
   * - depth 4, this run
     - M7 every 10.8 um, 2 um M8 and M9 every 6 um, 32 and 32 pads
     - yes
     - 0.80 % (5.6 mV)
     - 0.77 % (5.4 mV)
     - ``clkbuf_leaf_3_core_clk``, ``macro_clock_buffer_16``

The worst segment currents fell to 2.6 mA on M9, 1.7 mA on M8 and 0.46 mA on M7, and the median
drop to 1.5 mV on VDD and 1.6 mV on VSS. The first row is from the whole sign-off run at depth 5,
the other two from the power and drop checks alone.

Layout
------

The first routing pass ended with a setup slack of -22.1 ps (TNS -1,079 ps) at SS under
``func.sdc``, on the paths from ``stream_out_ready`` into ``u_stream_tx``, although repair had
reported them met. The port delays are placed at the mean clock arrival when the constraints are
read, and the routing stage had read them before any clock wire existed. The routed clock arrives
about 20 ps later, so every input path lost that much after repair. The routing stage now reads the
constraints again after global routing and before repair. The second pass, from the same clock
tree, is the one below.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS (ps)
     - hold, SS (ps)
     - setup, FF (ps)
     - hold, FF (ps)
     - functional cells
     - cell area (um2)
   * - synthesis (estimate)
     - +11
     - -
     - -
     - -
     - 41,210
     - -
   * - global placement
     - -125.4
     - +14.1
     - -
     - -
     - 47,503
     - 6,700
   * - detailed placement (ideal clocks)
     - +92.6
     - +14.1
     - -
     - -
     - 47,249
     - 6,726
   * - clock tree, repaired
     - +6.8
     - +19.0
     - +157.1
     - +10.0
     - 52,252
     - 7,208
   * - global route, before repair
     - -60.9
     - +0.7
     - +164.2
     - -10.7
     - 52,252
     - 7,208
   * - global route, repaired
     - +16.7
     - +25.8
     - +165.3
     - +9.7
     - 55,700
     - 7,554
   * - routed and extracted
     - +26.6
     - +23.1
     - +172.0
     - +10.0
     - 55,700
     - 7,554

The stages after the clock tree are timed at both corners with ``func.sdc``. The routed layout
holds 144,738 tap, filler and decap cells, and its utilization is 0.519. Of the functional cells
16.1 % are SLVT. Hold repair added 4,471 buffers after the tree and 3,207 at global routing, of
which 97 and 130 drive macro inputs.

The floorplan check passed on the routed DEF, the equivalence checker proved the routed netlist
equal to the RTL (with ``scan_en`` at 0), and the scan shift through all 16 chains (15,632 bits)
and the four-state run from an unknown start both passed on the final netlist.

Clock tree
----------

The tree builder reported 400 buffers on the 7,283 flops of ``core_clk``, with 245.6 to 263.8 ps
of insertion delay and 18.1 ps of skew by its own count. The arrivals of the routed layout, midway
between early and late, are below. The offset is the flops' mean less the macro clock pin's arrival.

.. list-table::
   :header-rows: 1

   * - sinks
     - SS arrival (ps)
     - SS offset (ps)
     - FF arrival (ps)
     - FF offset (ps)
   * - flops 7283, mean
     - 294.1
     - -
     - 170.8
     - -
   * - flops, earliest to latest
     - 255.9 to 329.6
     - 73.7 spread
     - 141.8 to 202.2
     - 60.4 spread
   * - ``gen_bank[0].u_bank.u_high.u_macro``
     - 247.8
     - 46.4
     - 149.9
     - 20.9
   * - ``gen_bank[0].u_bank.u_low.u_macro``
     - 248.0
     - 46.1
     - 150.2
     - 20.6
   * - ``gen_bank[1].u_bank.u_high.u_macro``
     - 234.6
     - 59.5
     - 140.6
     - 30.2
   * - ``gen_bank[1].u_bank.u_low.u_macro``
     - 235.0
     - 59.2
     - 141.0
     - 29.8
   * - ``gen_bank[2].u_bank.u_high.u_macro``
     - 245.6
     - 48.5
     - 147.8
     - 23.0
   * - ``gen_bank[2].u_bank.u_low.u_macro``
     - 224.3
     - 69.8
     - 133.2
     - 37.6
   * - ``gen_bank[3].u_bank.u_high.u_macro``
     - 203.4
     - 90.7
     - 131.1
     - 39.7
   * - ``gen_bank[3].u_bank.u_low.u_macro``
     - 244.0
     - 50.1
     - 146.3
     - 24.5
   * - ``gen_bank[4].u_bank.u_high.u_macro``
     - 234.8
     - 59.4
     - 140.7
     - 30.1
   * - ``gen_bank[4].u_bank.u_low.u_macro``
     - 186.9
     - 107.2
     - 115.8
     - 55.0
   * - ``gen_bank[5].u_bank.u_high.u_macro``
     - 284.4
     - 9.7
     - 183.3
     - -12.5
   * - ``gen_bank[5].u_bank.u_low.u_macro``
     - 284.8
     - 9.3
     - 183.7
     - -12.9
   * - ``gen_bank[6].u_bank.u_high.u_macro``
     - 196.4
     - 97.7
     - 124.9
     - 45.9
   * - ``gen_bank[6].u_bank.u_low.u_macro``
     - 196.4
     - 97.7
     - 124.9
     - 46.0
   * - ``gen_bank[7].u_bank.u_high.u_macro``
     - 245.6
     - 48.5
     - 150.7
     - 20.2
   * - ``gen_bank[7].u_bank.u_low.u_macro``
     - 245.5
     - 48.6
     - 150.6
     - 20.2
   * - ``u_learn.u_age0.u_macro``
     - 274.7
     - 19.5
     - 174.5
     - -3.7
   * - ``u_learn.u_age1.u_macro``
     - 273.9
     - 20.2
     - 173.8
     - -3.0
   * - ``u_learn.u_pair0_high.u_macro``
     - 281.0
     - 13.2
     - 180.2
     - -9.4
   * - ``u_learn.u_pair0_low.u_macro``
     - 282.1
     - 12.0
     - 181.2
     - -10.4
   * - ``u_learn.u_pair1_high.u_macro``
     - 276.1
     - 18.1
     - 175.7
     - -4.9
   * - ``u_learn.u_pair1_low.u_macro``
     - 276.5
     - 17.7
     - 176.1
     - -5.3

The flops spread over 73.7 ps at SS, against 52.6 ps at depth 5, and bank 5's macros and the
learn engine's six macros arrive with the flops or after them at FF. Their hold rests on buffers.

Read data slack
---------------

The worst setup slack at SS from each bank pair's read data outputs, on the routed database with
its extracted parasitics, is below. The first column takes any endpoint, which is mostly the
same-cycle merge into the macros' own write data. The second takes only the stage-6 registers of
``u_lookup``.

.. list-table::
   :header-rows: 1

   * - pair
     - worst read slack (ps)
     - to stage 6 (ps)
     - worst endpoint
   * - ``gen_bank[0]``
     - 86.0
     - 172.8
     - ``gen_bank[0].u_bank.u_high.u_macro/wd_in[115]``
   * - ``gen_bank[1]``
     - 62.6
     - 186.5
     - ``gen_bank[1].u_bank.u_low.u_macro/wd_in[49]``
   * - ``gen_bank[2]``
     - 76.0
     - 108.5
     - ``gen_bank[2].u_bank.u_low.u_macro/we_in``
   * - ``gen_bank[3]``
     - 44.4
     - 116.6
     - ``gen_bank[3].u_bank.buffer_data[64]$_DFF_P_/D``
   * - ``gen_bank[4]``
     - 78.5
     - 221.8
     - ``gen_bank[4].u_bank.u_low.u_macro/wd_in[119]``
   * - ``gen_bank[5]``
     - 44.1
     - 111.7
     - ``gen_bank[5].u_bank.u_low.u_macro/wd_in[30]``
   * - ``gen_bank[6]``
     - 86.6
     - 199.4
     - ``gen_bank[6].u_bank.u_high.u_macro/wd_in[72]``
   * - ``gen_bank[7]``
     - 60.8
     - 126.2
     - ``gen_bank[7].u_bank.buffer_data[112]$_DFF_P_/D``
   * - ``u_learn.pair0``
     - 92.4
     - -
     - ``u_learn.u_pair0_high.u_macro/wd_in[75]``
   * - ``u_learn.pair1``
     - 82.3
     - -
     - ``u_learn.message_count[1]$_DFF_P_/D``

The tightest pairs at stage 6 are banks 2, 5 and 3, with 108.5 to 116.6 ps to spare. Bank 5's
macros are clocked only about 9 ps before the flops' mean at SS, so their read data gain almost
nothing from the early macro clock that the read-path budget of the plan counts on.

Open
----

- The macro clock branch still does not settle, and the flop spread at SS is 73.7 ps.
- Bank 5's and the learn engine's macros are not clocked early at FF and need hold buffers.
