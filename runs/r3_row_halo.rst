.. ---------------------------------------------------------------------------
.. r3_row_halo.rst    Rows kept 3 um above the SRAMs, and whole sign-off
.. ---------------------------------------------------------------------------

==========================================================
R3: rows kept 3 um above the SRAMs, and the whole sign-off
==========================================================

The first whole sign-off run (S1, on the ECO layout of R2) left one DRC
marker besides the open items whose rows had gone stale:

.. code-block:: text

   fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions
        (different net) is 1.8 um' at (843.44, 248.31) in gbr

The n-well of bank 3 reaches 0.225 um past its top edge (y = 247.53 um).
The first row above it starts 2.18 um higher and is flipped, so its cells
have their n-well at the bottom, and a tie cell
(``u_band_store.u_bank3.u_macro_10590``, ``sg13g2_tielo``) drew its n-well
down to y = 249.09 um, 1.565 um from that of the SRAM. Above banks 1 and 0
and the odd count memory the first row is not flipped and faces the SRAM
with its p-well, which is why only bank 3 showed it.

``MACRO_HALO_Y`` went from 2.0 to 3.0 um, which removes the first row above
each memory and keeps the rows below them. The channel registers then sit
one row farther from the pins of banks 1 and 3 and of the odd count memory
(the farthest 19.4 um from its aim, against 17.2). The second whole run (S2)
passed every check except ``record``, which needs a run with ``--record``
whose ``runs/signoff.csv`` is committed.

The table below gives the sign-off figures of both whole runs. Slack is at
the slow corner for setup and at the fast corner for hold, in mode ``func``.

======================================  ===============  ===============
Figure                                  S1 (R2 + ECO)    S2 (R3 + ECO)
======================================  ===============  ===============
Verdict                                 FAIL             OPEN (record)
DRC markers                             1 (NW.b1)        0
Router violations                       0                0
LVS, antennas, routing, grid            pass             pass
Setup slack                             +0.495 ns        +0.536 ns
Hold slack                              +0.111 ns        +0.120 ns
Clock insertion delay, slow (mean)      --               2.31 ns
Port skew at ``clk``, slow              --               0.364 ns
Clock slew, typical                     --               60 ps
Power, workload, typical                86.98 mW         87.30 mW
Static IR drop, VDD and VSS             --               0.12% and 0.10%
Utilization                             --               56.9%
Cell area                               619,740 um2      618,553 um2
Wire length                             2.67 m           2.70 m
Run time, 8 cores                       18 min           18 min
======================================  ===============  ===============

The flow's own figures of R3 are given below, from its extraction with the
kit's single RC model.

===========================  ===============  ===============
Figure (flow)                R3 routed        R3 ECO
===========================  ===============  ===============
Setup WNS, slow              +0.575 ns        +0.575 ns
Hold WNS, slow               +0.162 ns        +0.267 ns
Setup WNS, fast              +2.548 ns        +2.548 ns
Hold WNS, fast               +0.082 ns        +0.138 ns
Leaf arrival, slow, max      2.405 ns         2.405 ns
Hold buffers added           206 and 417      1,001
===========================  ===============  ===============

The global route had no overflow (1,479 gcell edges over the adjusted
capacity by 2,691 tracks, each with free tracks; the tightest area, at the
west end of channel A, 108% of what the detailed router can fill), and the
detailed router ended with no violation. The ECO found no violation and
padded hold up to the flow's margin of 0.1 ns, at the fast corner, with
1,001 buffers.

Not checked by these runs: the insertion delay and the idle-power ratio,
which the project's own scripts will measure, and the metal density, which
sign-off leaves out for this block. Sign-off feeds the supply over the
TopMetal1 pins. The flow's own drop estimate, from bumps at a 140 um pitch
and its default activity, is 1.6% on VDD and 1.1% on VSS (3.1% on VDD in
R2), against 0.12% from sign-off.

.. figure:: ../doc/images/gbr_routed_r3.png

   Routed layout of R3 after the ECO, drawn by ``make picture``.
