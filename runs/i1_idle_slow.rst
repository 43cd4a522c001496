.. ---------------------------------------------------------------------------
.. i1_idle_slow.rst    Idle power ratio at the slow corner
.. ---------------------------------------------------------------------------

=========================================
I1: idle power ratio at the slow corner
=========================================

The requirements place every target at the slow corner (1.08 V, 125 C),
the idle ratio included. Until this run the project's idle power check read
the kit's typical standard-cell library (1.20 V, 25 C) with the nominal
parasitics of the layout, so the ratio was judged at another corner. Idle
power is mostly the ungated part of the tree and leakage, and leakage grows
fast with temperature, so the typical figure did not show that the target
is met where the requirements set it.

Change
======

``make idle-power`` now reads the slow corner's libraries
(``SLOW_LIB_FILES``) and a SPEF of the slow corner, extracted from the
level's final DEF by flow/extract.tcl into the level's power folder in the
same way as the views' gbr_slow.spef (sign-off's extraction, capacitance
scaled by 1.12). The windows, the workload run, the 15% limit and the
exclusion of the SRAMs are unchanged. The test power of the memory test
level and both IR checks stay at the typical corner, where their figures
were given. The script names the corner in its report and verdict line.

Run
===

The five released levels were built from a fresh clone of 51d190b with an
empty build folder (``make eco views dose-max-synth dose-max-eco
dose-max-views``, then ``grade-eco grade-views``, then ``spare-eco
metal-synth metal-eco metal-views``, 11 minutes on eight cores). Every final
DEF equals its release: f072767e (release 1.0, route A of run D2), 3f74aa5b
(1.1), 1091bab7 (1.2), 2fb1082a (the base of 1.3) and a6815ae8 (1.3). The
check then ran at each level with the new settings (``make idle-power``
with the level's variables, as its own checks call it). The memory test
level's figure is measured on its new layout in run S18.

Results
=======

The table below gives both windows at each level, standard cells only, in
mW. The typical figures are those of the runs named, on the same layouts.

===================  ======  =======  ======  ==============  ======================
Level                Idle    Full     Ratio   Typical ratio   Typical from
===================  ======  =======  ======  ==============  ======================
``gbr``              3.033   41.649   7.3%    7.4%            S3
``gbr_dose_max``     3.035   41.788   7.3%    7.4%            S4
``gbr_165``          3.278   48.246   6.8%    6.9%            S6
``gbr_165_spare``    4.015   49.316   8.1%    8.3%            B3
``gbr_165_metal``    4.016   49.340   8.1%    8.3%            S15
===================  ======  =======  ======  ==============  ======================

Every level passes at the slow corner with margin. The lower supply cuts
both windows by about a fifth, and leakage stays small at 125 C (34 uW of
the 4.016 mW idle figure of ``gbr_165_metal``), so the ratio falls slightly.
The release 1.3 report::

    Corner slow, layout build/gbr_165_metal/eco/results/6_final.def, parasitics SPEF build/gbr_165_metal/power/parasitics/gbr_slow.spef, propagated clocks

    Window    From ns    To ns  Internal  Switching   Leakage    Cells    Clock  Clock %   Macros   Pins annotated
    full        19513    54728    29.909     19.397    0.0343   49.340   12.444     25.2   38.171    143189/143360
    idle        65281    68281     2.912      1.069    0.0344    4.016    2.648     65.9    0.389    143189/143360

    IDLE POWER PASS: idle 4.016 mW is 8.1% of full load 49.340 mW, limit 15%, slow corner, 6_final.v

The check was seen to fail at the slow corner on a limit below the figure
(``make idle-power IDLE_POWER_LIMIT_PCT=7`` at ``gbr``, exit 2)::

    IDLE POWER FAIL: idle 3.033 mW is 7.3% of full load 41.649 mW, limit 7%, slow corner, 6_final.v

Not run: the check at the fast corner, which no target names.
