.. ---------------------------------------------------------------------------
.. runs.rst    Table of layout runs
.. ---------------------------------------------------------------------------

=================
Toowoomba-GBR runs
=================

The table lists every layout run that decided something, newest last. Slack
is at the slow corner (1.08 V, 125 C) in mode ``func``, with scan flops,
clock gates, 5% derates and 0.22 ns setup uncertainty, and with ideal clocks
before the clock tree. Hold before the tree is unrepaired and shown only for
reference. Area is the standard-cell area after placement, without the six
SRAMs (514,422 um2).

=====  =======  =====  ==========  =========  ========  ========  ===========  ===  ==========  ==========================
Run    Commit   LANES  Stage       WNS (ns)   TNS (ns)  Hold      Overflow     DRC  Area (um2)  Record
=====  =======  =====  ==========  =========  ========  ========  ===========  ===  ==========  ==========================
P1     7e314c3  6      placement   +0.654     0         −0.717    0            --   636,091     p1_first_placement.rst
P2     cb2417d  5      placement   +0.108     0         −0.726    0            --   585,249     p2_five_lanes.rst
=====  =======  =====  ==========  =========  ========  ========  ===========  ===  ==========  ==========================

Overflow is that of the global-route estimate after placement. DRC is not
run before detailed routing.
