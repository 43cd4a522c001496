.. ---------------------------------------------------------------------------
.. d2_route_repeat.rst    Repeated detailed routes of release 1.0
.. ---------------------------------------------------------------------------

============================================
D2: repeated detailed routes of release 1.0
============================================

Release 1.0 is rebuilt by ``make`` at commit f3bff8a. The clean build of run
S8 gave the released ``5_route.odb`` (9f88d1fb57a7). Another machine of the
same kind (15 cores) gave b844db067401 from the same earlier stages, and in
run S4 two nets were routed differently. To find what decides the route,
the detailed route stage alone (``do-5_2_route`` of the stock flow, with the
Makefile's arguments and ``ROUTE_THREADS`` = 8) was run 47 times from S8's
``5_1_grt.odb`` (bd830afd44f9), each run in a folder of its own. Every
``5_2_route.odb`` was compared with S8's by sha256, and by the NETS section
of a DEF that the router wrote from it.

Only two routes appeared. Route A is S8's database (``5_2_route.odb``
6892b61875ea), which the fill stage turns into the released ``5_route.odb``
9f88d1fb57a7. Route B (7ff4ca6bc93e) differs in two neighbouring nets,
``_0478_`` and ``_0495_``, near (965, 607) um. Nine lines of the DEF differ
there. In ``_0478_`` a Metal2 end and its Via1 move by 35 nm. In
``_0495_`` a Metal2 end moves by 140 nm and its Via1 moves 0.96 um along a
new Metal2 jog. The fill stage turns B into ``5_route.odb``
b844db067401, which is the other machine's checksum. Run S4 also recorded
nine lines in two nets.

The table gives each condition, the thread count that the router reported
(ORD-0030) and how many runs gave each route. Shared cores also carried
other jobs of the machine, at a load average of 2 to 11. In the busy
condition four of the eight cores ran busy loops. The forced condition
reported eight CPUs to the router while it was pinned to three.

=============================================  =======  ====  ===  ===
Condition                                      Threads  Runs  A    B
=============================================  =======  ====  ===  ===
CPUs 4-11 free (the Makefile's condition)      8        5     5    0
CPUs 4-11, four of them busy                   8        3     2    1
CPUs 4-6 free                                  3        2     2    0
CPUs 4-7 free                                  4        2     0    2
CPUs 12-14 shared                              3        12    2    10
CPUs 12-14 shared, eight threads forced        8        3     1    2
CPUs 12-14 shared, no FMA or AVX in libm       3        3     1    2
CPUs 12-14 shared, no ASLR (``setarch -R``)    3        3     2    1
CPUs 12-14 shared, fixed ``getrandom``         3        2     0    2
CPUs 12-14 shared, ``-skip_antennas``          3        3     1    2
``ROUTE_THREADS`` = 1, free or shared cores    1        6     0    6
One thread, no FMA or AVX in libm              1        1     0    1
One thread, no ASLR (``setarch -R``)           1        1     0    1
One thread, environment 20 kB larger           1        1     0    1
=============================================  =======  ====  ===  ===

With ``-skip_antennas`` the databases have sums of their own (5cd2cf2f5336
and a4d9ca25bed8), but their nets are exactly those of A and of B.

One thread gave B in all nine runs, whatever the cores, their load, the math
library's code path, the address layout or the size of the environment. With
three or more threads both routes came from the same input, settings and
cores. Without the FMA path, without address layout randomization and
without the router's own antenna cure, both A and B still came, so none of
these decides the route. Fixed random bytes from the system gave B twice,
which at two A in twelve shared runs does not exclude them, but one thread
draws such bytes too and always gave B. What is left is the order in which
the router's threads finish and hand back their work. This is inferred from
the runs, not seen in the router. On eight free cores this race ended in A
in five of five runs, and the more the threads were slowed or run in turn,
the more often it ended in B, the one-thread route. The release builds ran
on free cores and mostly gave A. Run S4 and the other machine gave B. The
log holds no time limit, deadline or choice made from free memory, and its
memory figures follow the thread count only.

The router takes the smaller of ``-threads`` and the CPUs it may use (its
affinity mask and the cgroup CPU quota, which it reads), and tells only in
ORD-0030. Under ``taskset -c 12-14`` it routes on three threads with
``ROUTE_THREADS`` = 8, so the eight threads on two loaded cores of run D1
will have run as two. The other machine's database and log were not
available, so its thread count, and what slowed its route, are unknown.

On this glibc (2.41) the math library's features are masked with
``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX``. The older names ending
in ``_Usable`` are ignored without a message. With the new names ``exp``
resolves to the SSE2 code instead of the FMA code (checked in a debugger).

Conclusion
==========

The route of release 1.0 depends on how the router's threads are scheduled.
``ROUTE_THREADS`` = 1 makes it repeat (nine of nine runs, 43 to 53 s against
9 to 11 s on eight free cores), but it gives route B, which changes release
1.0's ``5_route.odb`` from 9f88d1fb57a7 to b844db067401. No thread count,
core set or environment setting was found that repeats route A, because A
is only ever reached by the race. To keep the released bytes, release 1.0's
routed database (``5_2_route.odb`` 6892b61875ea) must be kept as an input of
the build and checked by its sum, instead of being routed again. That was
not tried in ``make``. Other router seeds at one thread were not tried
either.
