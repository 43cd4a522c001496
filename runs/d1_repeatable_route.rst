.. ---------------------------------------------------------------------------
.. d1_repeatable_route.rst    Repeated builds of the grade's layout
.. ---------------------------------------------------------------------------

======================================
D1: repeated builds of the grade
======================================

In run S4 the detailed router laid two nets of release 1.0 differently in
one of four clean builds at eight threads, so its GDS and SPEF repeat per
layout and not per commit. The grade was therefore built several times from
the same commit (f919f0a) and compared file by file.

Three clean builds of the grade (``make grade-eco``, each in a folder of
its own, two of them side by side on other cores) routed at eight threads.
In two of these folders the detailed route was then run again from the same
global route at one thread, and once more with one thread on a shared core
and with eight threads on two loaded cores. Every build and route gave the
files below, byte for byte.

==============================  ==============
File                            sha256 (start)
==============================  ==============
synthesized netlist             169a66da11d3
``4_cts.odb``                   fb948f6856f9
``5_1_grt.odb``                 194190726024
``5_route.odb``                 8fbf81bffb0c
final DEF                       840aeb16f55c
final netlist                   5af416d1aa5b
final GDS                       68b87770f895
final SPEF                      a96a8faf06bb
==============================  ==============

One thread took 47 s for the detailed route (64 s on a shared core),
against 11 to 13 s on eight. The grade routes on one thread from now on
(``ROUTE_THREADS`` in flow/gbr_165.mk), which leaves no order of threads to
vary; run S6 compares its clean build with these checksums. Nothing here
shows what moved the two nets in run S4, and the released levels keep their
routing as it was.
