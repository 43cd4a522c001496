.. ---------------------------------------------------------------------------
.. n1_notch_stage.rst    A general cure of the Metal1 notch, tried
.. ---------------------------------------------------------------------------

=============================================
N1: a general cure of the grade's Metal1 notch
=============================================

Release 1.2's pin-access stage mirrors one inverter that flow/gbr_165.mk
names, to cure the Metal1 notch that the router leaves at the Q pin of
``u_band_writer.row[1]`` (run G1). Run N1 tried a general cure on the
grade's routed layout before that stage (run S8's build): a rule check of
the routed layout writes markers, and a stage finds, for each marker, the
pin that the faulty wire enters and the cell that abuts it on the same net,
mirrors that cell in place and routes its nets again.

The stage worked when given the marker: it chose ``rebuffer9270``, the
inverter of release 1.2, routed two nets again with no router fault, and
wrote a DEF equal to that of release 1.2's pin-access stage. With no marker
it copies the database through. It fails on a marker that no cell or two
flops meet.

The rule check did not find the notch. A KLayout check of Metal1 space and
notch at 0.18 um (the kit's rule M1.b) on the merged Metal1 of the routed
GDS reported no marker on that layout, and the kit's own deck restricted to
Metal1 agreed. With the router's 30 nm patch the drawn Metal1 is one legal
polygon under M1.b. Only sign-off's routing check, which applies the rules
of the technology LEF in its own tiling, counts the fault. The router's own
check with its default tiling missed it and reported ten other markers at
tile edges.

No check that the project may run itself therefore sees this notch, so the
stage was not taken into the flow. The base of release 1.3 needs no cure:
sign-off's routing check passed on its routed layout (run B3). A later
layout with such a notch would be found by sign-off, and is not cured by
the flow. This stays open (design review, h1).
