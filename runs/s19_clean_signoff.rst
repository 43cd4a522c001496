.. ---------------------------------------------------------------------------
.. s19_clean_signoff.rst    Clean sign-off of all six levels with the mends
.. ---------------------------------------------------------------------------

====================================================
S19: clean sign-off of all six levels at one commit
====================================================

Run S19 is ``make signoff`` on a fresh clone of 627682d with an empty build
folder, after the idle power check moved to the slow corner (run I1) and
the memory test level took both mends (runs U2, L2 and S18). It took
11,819 s (197 minutes) on the default cores, left 26 GB in the build
folder, and make exited 0.

========================  ==============  =======================================
Level                     Verdict         Idle ratio, slow corner
========================  ==============  =======================================
``gbr``                   PASS, 32        7.3% (3.033 / 41.649 mW)
``gbr_dose_max``          PASS, 33        7.3% (3.035 / 41.788 mW)
``gbr_165``               PASS, 33        6.8% (3.278 / 48.246 mW)
``gbr_165_spare``         PASS, 31        8.1% (4.015 / 49.316 mW)
``gbr_165_metal``         PASS, 33        8.1% (4.016 / 49.340 mW)
``gbr_165_mbist``         PASS, 33        7.7% (3.840 / 49.592 mW)
========================  ==============  =======================================

Every own check passed at every level: scan shift, four-state, insertion
delay, idle power, IR from pins and bumps, the final equivalence proof
(eqcheck, exit 0), the floorplan and spare checks, the memory test's power
and drop, the reset decision check of the memory test level, and the view
timing check of every level with views (1,536 of 1,536 figures each).
The memory test level's record check passed against the figures that S18
wrote. Its last lines::

    SIGNOFF PASS gbr_165_mbist: 33 passed; not applicable: levels
    reset_decisions: PASS 5 signals, each decides at most one flop at a time (5 s)
    VIEW TIMING PASS: 1536 figures in 2 modes at 2 corners within 10 ps of sign-off, with each input's wire delay

Rebuilt files (sha256, first 8 digits) against the releases:

========================  ==========  ==========  ================================================
Level                     Final DEF   GDS         Result
========================  ==========  ==========  ================================================
``gbr``                   f072767e    890f8d0c    DEF and GDS equal to its manifest (route A of D2)
``gbr_dose_max``          3f74aa5b    330d869b    DEF and GDS equal to its manifest (route A)
``gbr_165``               1091bab7    417492bd    equal to release 1.2's manifest
``gbr_165_spare``         2fb1082a    --          equal to the base of release 1.3
``gbr_165_metal``         a6815ae8    2710e29b    equal to release 1.3's manifest (LEF e3bb83b9)
``gbr_165_mbist``         7bc7662b    4f58c446    equal to run L2
========================  ==========  ==========  ================================================

Every committed LEF in views/ equals its rebuilt copy. The memory test
level's hand-off set was written with its manifest (LEF 02379418, slow
model e75cc733, fast model e86502dd, netlist 081dff73, SPEF 17fa0096 and
40e62002).

Not run: ``signoff run --release`` of each level, and the record of this
run's figures (``SIGNOFF_FLAGS=--record``).
