.. ---------------------------------------------------------------------------
.. s1_clean_signoff.rst    Whole sign-off of a clean rebuild
.. ---------------------------------------------------------------------------

=======================================
S1: whole sign-off of a clean rebuild
=======================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh checkout of commit
1c962a8. It rebuilt the layout from the RTL to the ECO's GDS and the views
(the same final DEF as run R3), ran the whole sign-off, and then the
project's own checks. The sign-off run took 19.5 minutes on eight threads.

Every check passed except ``record``, which failed only because the pending
row under it was still listed while the run wrote runs/signoff.csv. The row
was removed and the file committed (commit 465963d). The report's lines
were:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 393 s
   PASS  gatesim      18 of 18 items passed, 303 s
   PASS  equiv        6 of 6 items passed, 50 s
   PASS  rtl          7 of 7 items passed, 450 s
   PASS  crossings    6 of 6 items passed, 56 s
   PASS  slack        39 of 39 items passed, 170 s
   PASS  clocks       16 of 16 items passed, 218 s
   PASS  electrical   19 of 19 items passed, 170 s
   PASS  routing      6 of 6 items passed, 284 s
   PASS  ir           2 of 2 items passed, 359 s
   PASS  drc          3 of 3 items passed, 945 s
   PASS  lvs          11 of 11 items passed, 384 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row gbr:record: remove the row
   SIGNOFF FAIL gbr (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The project's own checks printed:

.. code-block:: text

   SCAN SHIFT PASS: 9 chains of 84 to 548 flops, 580-bit patterns at 40 ns, 6_final.v
   FOUR-STATE PASS: 4 control outputs known in 2564 samples from 21.817 ns to the end, reset released at 121.817 ns
   INSERTION DELAY PASS: 2.405 ns at most, 0.413 ns at least, mean 2.271 ns over 4461 registers, limit 2.7 ns, 6_final.def
   IDLE POWER PASS: idle 3.436 mW is 7.0% of full load 49.373 mW, limit 15%, 6_final.v

Not judged here: ``frozen`` (no ECO against a frozen start), ``rebuilt``
(no committed view), ``levels`` (a flat block) and ``faults`` (no planted
fault is listed). The IR drop is computed with the supply fed over every
TopMetal1 pin of the block; the chip's own drop above those pins is not in
it.

A second whole run on the same layout, with commit 465963d checked out,
then gave:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gbr: 30 passed; not applicable: frozen, rebuilt, levels, faults
