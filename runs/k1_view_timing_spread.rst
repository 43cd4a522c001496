.. ---------------------------------------------------------------------------
.. k1_view_timing_spread.rst    The models' hold spread at s_axis_tvalid
.. ---------------------------------------------------------------------------

=================================================
K1: the models' fast hold at ``s_axis_tvalid``
=================================================

In run C3 the view timing check of release 1.3 found the fast-corner hold
at ``s_axis_tvalid`` 12.4 ps off, in both modes, against its tolerance of
10 ps. Run K1 read that figure on the layout of run S9 (commit d900e5e),
whose views are byte-equal to those of C3, found its cause, and wrote the
four timing models again with one timer setting.

Direction
=========

The check compares hold slack at a top whose budgets count from the
block's clock pin. The models gave -0.8120 ns, and sign-off's figure,
moved to the pin, is -0.7996 ns. The models therefore asked for data
12.4 ps later than sign-off does, so they were the stricter side. A top
timed with them would have padded that input by up to 12.4 ps more than
needed, and needed no margin of its own. Record C1 had the two figures the
other way round, and its text is corrected.

Cause
=====

Sign-off's worst hold path from ``s_axis_tvalid`` at the fast corner runs
through the port's delay cell into ``u_stream_in.write_pointer``. In the
session that writes the models, the worst endpoint is
``u_stream_in.entry[1][63]``, through the AOI22 ``u_stream_in._0866_``,
whose inputs A1 and A2 both follow ``s_axis_tvalid``. The following table
gives that AOI22's rising edge in both timers, from the same DEF, Liberty,
constraints and parasitics (the views' own extraction).

==============================  ===============  ==============
Timer                           Delay A1 to Y    Slew at Y
==============================  ===============  ==============
Sign-off's timer (OpenROAD)     0.0499 ns        0.0396 ns
Router, default settings        0.0389 ns        0.0341 ns
Router, ``set_joint_inputs 0``  0.0509 ns        0.0396 ns
==============================  ===============  ==============

The router's timer treats the inputs of one gate that carry one signal as
switching together, which speeds up the early edge of the parallel
pull-up. Sign-off's timer reads each arc from the tables alone. Delay
calculator and sign-off aim settings of the router made no difference, and
disabling the other arcs of the gate neither. With the inputs timed one by
one, the router's slack to that endpoint rose from +0.2154 ns to
+0.2278 ns, which is the 12.4 ps of the check.

The pin-to-register wire is not the cause. The input net carries 2.0 fF of
wire and 2.7 fF of pins (the delay cell and the port diode), and its Elmore
delay is 0.03 ps.

Release 1.2's layout of the same input was read the same way (run S9's
build of ``gbr_165``). There the port's delay cell drives the NAND2 of
``u_stream_in.write_pointer`` directly, with a slow edge (80 ps), the
router's worst hold endpoint is that register, as in sign-off, and timing
the inputs one by one changes nothing (+0.2324 ns both ways). In the base
of release 1.3 the repair put two inverters behind the delay cell, whose
sharper edge brings the AOI22 path to ``entry[1][63]`` within a few
picoseconds of the ``write_pointer`` path and exposes the difference.

A model written by OpenROAD's own ``write_timing_model`` from the final
DEF was tried as well. It gave scalar checks without slew tables and
supply pins that the abstract lacks, and the check refused it, so the
models stay with the router.

Cure
====

The change's views source tools/view_settings.tcl before the models are
written (``METAL_VIEWS_SETTINGS`` in the Makefile), which times the inputs
of a gate one by one. The views of releases 1.0 to 1.2 are written without
it, and the same session with no settings rewrote the C3 models byte for
byte. The check then passed on S9's sign-off tables.

=====================  ================  ================
Figure                 Models of C3      Models of K1
=====================  ================  ================
Fast hold at
``s_axis_tvalid``      -12.4 ps          -0.5 ps
Worst func slow        -10.0 ps          +5.9 ps
                       (cfg_wdata hold)  (cfg_rdata
                                         clock-to-output)
Worst func fast        -12.4 ps          +4.5 ps
Verdict                FAIL, 2 faults    PASS, 1,536
                                         figures
=====================  ================  ================

The shift-mode differences at ``scan_in[5]`` (up to 56.5 ps) are unchanged
and lie within that input's allowance for its wire delay, as before. The
new models are committed in views/gbr_165_metal/, and the metal-view-timing
row is taken off the pending list. The models still leave out path
exceptions with ``-through`` or ``-to``, which the router warns of.
