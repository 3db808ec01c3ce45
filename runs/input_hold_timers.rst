Input hold in the layout's timer and in sign-off
================================================

On the Release 1.0 layout the sign-off run read the worst input hold at FF 1 to 3 ps lower than
the layout flow's timer did (7.0 ps against 9.3 ps on ``learn_key[47]``). The routed ECO's aim had
been raised to cover the gap. This record takes the gap apart on that layout.

Method
------

``scripts/input_hold_probe.tcl`` times the worst input hold of each port group at FF, in the
functional mode, on the Release 1.0 ECO database with its constraints, once with the flow's own
parasitics and once with the parasitics that the sign-off run extracted (its ``FF.spef``), and each
with the reference register that the flow's stages choose and with the one that sign-off chooses.
The reference registers come from the constraints' ``at_mean_arrival``, which picks the register
whose clock arrival lies nearest the mean of all flops at every corner loaded in the session.

.. list-table:: worst input hold at FF (ps), Release 1.0 layout
   :header-rows: 1

   * - port group
     - flow parasitics, flow reference
     - flow parasitics, sign-off reference
     - sign-off parasitics, flow reference
     - sign-off parasitics, sign-off reference
   * - lookup
     - 10.22
     - 9.21
     - 9.12
     - 8.19
   * - learn
     - 10.14
     - 9.13
     - 7.90
     - 6.97
   * - stream
     - 10.10
     - 9.09
     - 9.18
     - 8.25
   * - scan
     - 11.01
     - 10.00
     - 11.07
     - 10.14
   * - register
     - 12.35
     - 12.37
     - 11.24
     - 11.34

The last column equals the sign-off run's own figures (7.0 ps for learn), so the two causes
account for the whole difference.

Causes
------

Reference register. The flow's stages time the slow and fast corners in one session, so the
constraints choose one ``core_clk`` reference register for both
(``gen_bank[5].u_bank.stage4_row[5]``), the one nearest the mean at both corners together. Sign-off
times one corner at a time and chooses, at FF, ``u_stream_tx.spare_data[60]``. The input delays
count from the reference register's early arrival, which at FF is 202.6 ps for the first and
201.6 ps for the second, so every ``core_clk`` input reads 1.0 ps better in the flow. The
``reg_clk`` references differ by 0.02 ps.

Extraction. On the same routed layout and with the same rules file, the flow's extraction gives
7.5% more wire capacitance in total than sign-off's (7.4% on the median net, 2% and 13% at the
tenth and ninetieth percentiles). More load on the data nets delays them, so hold reads up to 2.2 ps better in the flow
(``learn_key[47]``: 8.04 fF against 7.06 fF on the port buffer's output net). The flow's extraction
offers no setting that closes the gap:

.. list-table:: wire capacitance, sign-off's over the flow's, Release 1.0 layout
   :header-rows: 1

   * - flow extraction
     - total
   * - as the flow runs it
     - 0.930
   * - context depth 5, coupling reach 10 tracks
     - 0.930
   * - coupling reach 5 tracks
     - 0.930
   * - context depth 2
     - 0.941
   * - the extractor's three older versions
     - 0.936

Fix
---

The constraints cannot give a reference register per corner within one session, and the flow's
extraction cannot be brought to sign-off's, so neither gap is removed in the flow. Both are now
held where they matter:

* The chip's share of input hold is in the constraints (input minimum delays of -10 ps in both
  modes), so sign-off itself checks every input with that share, and no reading of the flow's
  timer stands in for it.
* The routed ECO keeps its aim of 10 ps and floor of 8 ps at FF, 5 ps over the widest gap measured
  here (3.2 ps on the learn group).

Not checked
-----------

The gap was measured on the Release 1.0 layout alone, and for input hold. Register-to-register
hold is affected by the extraction in the same direction and was not taken apart.
