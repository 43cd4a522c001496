.. ---------------------------------------------------------------------------
.. p3_channel_registers.rst    SRAM registers placed at their pins
.. ---------------------------------------------------------------------------

====================================
P3: SRAM registers at their pins
====================================

Run P2 reported 304 SRAM ``A_DOUT`` drivers over their capacitance limit.
Two causes were found. The SRAM views state the limit as ``"6.4e-14"``
under a capacitance unit of 1 pF, so the limit read by the flow was
practically zero and every connected ``A_DOUT`` pin counted as a miss.
The sign-off command reads the limit as 0.064 pF. Against that limit, P2
(placed again from the same netlist) had 20 pins over, with loads up to
0.098 pF, because the channel regions kept the read registers inside their
channel but not at their pins, up to 550 um away.

The flow now times with run-time copies of the SRAM views whose limit is
written as 0.064 in the library's unit. The read registers, the write data
registers and the band store's write address registers (612 in all) are
found from the SRAM pins, placed by flow/channel_registers.tcl at the mean
position of the pins that each one serves, and held fixed through global
placement. The write count and address registers, which serve several
memories, land in the middle channel. The channel regions of the floorplan
are gone. The log reads::

  channel_registers: 612 registers at their SRAM pins, farthest 17.2 um from its aim

The table below compares the two placements at the slow corner with ideal
clocks.

===========================================  ===============  ===============
Figure                                       P2               P3
===========================================  ===============  ===============
``A_DOUT`` pins over 0.064 pF                20 of 304        0 of 304
Largest ``A_DOUT`` load                      0.098 pF         0.009 pF
Worst SRAM read path slack                   +0.78 ns         +1.18 ns
Setup WNS, ``func``                          +0.108 ns        +0.158 ns
Edges over the adjusted capacity             83               513
Standard-cell area                           585,249 um2      582,620 um2
===========================================  ===============  ===============

The global-route estimate has no overflow. The edges over the adjusted
capacity lie at the west ends of channels A and B, where all five lanes
take the broadcast, since placement put every lane west of the stack.
