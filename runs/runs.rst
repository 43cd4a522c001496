.. ---------------------------------------------------------------------------
.. runs.rst    Table of layout runs
.. ---------------------------------------------------------------------------

==================
Toowoomba-GBR runs
==================

The table lists every layout run that decided something, newest last. Slack
is at the slow corner (1.08 V, 125 C) in mode ``func``, with scan flops,
clock gates, 5% derates and 0.22 ns setup uncertainty, and with ideal clocks
before the clock tree. Hold before the tree is unrepaired and shown only for
reference. Routed runs give the sign-off command's figures on the ECO's
layout, with hold at the fast corner (1.32 V, −40 C). Area is the
standard-cell area without the six SRAMs (514,422 um2), after placement or,
for routed runs, in the final layout. Runs P3 to R2 used intermediate states
of the flow that were not committed, so their commit is left open; R3 is
the flow of commit d309de2.

=====  =======  =====  ==========  =========  ========  ========  ===========  ===  ==========  ==========================
Run    Commit   LANES  Stage       WNS (ns)   TNS (ns)  Hold      Overflow     DRC  Area (um2)  Record
=====  =======  =====  ==========  =========  ========  ========  ===========  ===  ==========  ==========================
P1     7e314c3  6      placement   +0.654     0         −0.717    0            --   636,091     p1_first_placement.rst
P2     cb2417d  5      placement   +0.108     0         −0.726    0            --   585,249     p2_five_lanes.rst
P3     --       5      placement   +0.158     0         −0.730    0            --   582,620     p3_channel_registers.rst
P4     --       5      placement   −1.155     −11.2     --        overflow     --   --          p4_lane_regions.rst
R1     --       5      routed      +0.625     0         +0.064    0            0    --          r1_first_route.rst
R2     --       5      routed      +0.495     0         +0.111    0            1    619,740     r2_port_lead.rst
R3     d309de2  5      routed      +0.536     0         +0.120    0            0    618,553     r3_row_halo.rst
S1     1c962a8  5      sign-off    +0.536     0         +0.120    0            0    618,553     s1_clean_signoff.rst
M1     465963d  5      comparison  +0.536     0         +0.123    --           --   618,553     m1_flow_signoff_slack.rst
M2     1dceb60  5      comparison  +0.775     0         +0.068    --           --   --          m1_flow_signoff_slack.rst
E1     1dceb60  5      ECO         --         --        --        --           --   --          e1_eco_misses.rst
R4     d2b87bd  5      sign-off    +0.709     0         +0.076    0            0    609,366     r4_derived_margins.rst
R5     332820f  5      routed      +0.837     0         +0.063    0            --   --          r4_derived_margins.rst
Q1     332820f  5      proof       --         --        --        --           --   --          q1_final_equivalence.rst
V1     --       5      views       --         --        --        --           --   --          v1_view_timing.rst
S2     43961f5  5      sign-off    +0.913     0         +0.081    0            0    616,945     s2_closure_signoff.rst
S3     20f5b1f  5      release     +0.913     0         +0.081    0            0    616,945     s3_release.rst
V2     57dd6aa  5      views       --         --        --        --           --   --          v2_views.rst
X1     9909d80  5      ECO 1.1     +0.567     0         +0.070    --           0    619,953     x1_dose_max_eco.rst
S4     084c8ab  5      sign-off    +0.917     0         +0.081    --           0    620,004     s4_release_1_1.rst
S5     084c8ab  5      release     +0.917     0         +0.081    --           0    620,004     s4_release_1_1.rst
T1     f919f0a  5      placement   −1.860     −16.1     −0.728    --           --   591,866     t1_grade_trial.rst
G1     f919f0a  5      sign-off    +0.267     0         +0.028    0            0    622,356     g1_grade_layout.rst
D1     f919f0a  5      repeats     --         --        --        0            --   --          d1_repeatable_route.rst
G1b    bd58e7e  5      sign-off    +0.267     0         +0.028    0            0    622,356     g1_grade_layout.rst
S6     f2e245a  5      sign-off    +0.267     0         +0.028    0            0    622,356     s6_release_1_2.rst
S7     f2e245a  5      release     +0.267     0         +0.028    0            0    622,356     s6_release_1_2.rst
D2     f3bff8a  5      repeats     --         --        --        --           --   --          d2_route_repeat.rst
S8     f3bff8a  5      sign-off    +0.267     0         +0.028    0            0    622,356     s8_release_1_2_rebuild.rst
N1     f3bff8a  5      notch       --         --        --        --           --   --          n1_notch_stage.rst
B1     0253951  5      sign-off    --         --        --        0            0    --          b1_spare_base.rst
B2     84573bc  5      routed      +0.149     0         +0.057    0            --   --          b1_spare_base.rst
B3     45ebc10  5      sign-off    +0.220     0         +0.068    0            0    628,590     b1_spare_base.rst
C1     7c6aff3  5      metal ECO   --         --        --        --           --   --          c1_metal_eco.rst
C2     d0b69ee  5      metal ECO   -0.286     -0.434    +0.065    --           --   --          c1_metal_eco.rst
C3     d900e5e  5      sign-off    +0.220     0         +0.068    --           0    628,590     c1_metal_eco.rst
S9     d900e5e  5      sign-off    +0.220     0         +0.068    --           0    628,590     s9_release_1_3.rst
S10    81f0726  5      release     +0.220     0         +0.068    --           0    628,590     s9_release_1_3.rst
K1     d900e5e  5      views       --         --        --        --           --   --          k1_view_timing_spread.rst
S11    4e9f27b  5      sign-off    +0.220     0         +0.068    --           0    628,590     s11_release_1_3.rst
S12    4e9f27b  5      release     +0.220     0         +0.068    --           0    628,590     s11_release_1_3.rst
S13    9ac9bb6  5      release     +0.220     0         +0.068    --           0    628,590     s11_release_1_3.rst
S14    149ddac  5      release     +0.220     0         +0.068    --           0    628,590     s11_release_1_3.rst
W1     40c6a95  5      mutants     --         --        --        --           --   --          w1_mutant_draws.rst
W2     3539c43  5      mutants     --         --        --        --           --   --          w2_mutant_answers.rst
W3     9da2d89  5      mutants     --         --        --        --           --   --          s15_release_1_4.rst
S15    9da2d89  5      sign-off    +0.220     0         +0.068    --           0    628,590     s15_release_1_4.rst
S16    9da2d89  5      release     +0.220     0         +0.068    --           0    628,590     s15_release_1_4.rst
W4     e796b71  5      mutants     --         --        --        --           --   --          w4_bench_messages_proofs.rst
U1     e0ecc70  5      bench       --         --        --        --           --   --          u1_mbist_bench.rst
T2a    --       5      global rt   +0.416     0         +0.085    208 edges    --   --          t2_mbist_trial.rst
T2b    --       5      global rt   --         --        --        overflow     --   --          t2_mbist_trial.rst
T2c    --       5      global rt   −2.104     −18.3     +0.001    301 edges    --   --          t2_mbist_trial.rst
T2d    --       5      global rt   +0.167     0         +0.053    356 edges    --   --          t2_mbist_trial.rst
T2e    --       5      global rt   +0.483     0         +0.078    63 edges     --   --          t2_mbist_trial.rst
T2f    --       5      global rt   +0.230     0         −0.015    346 edges    --   --          t2_mbist_trial.rst
T2g    --       5      global rt   +0.175     0         −0.058    207 edges    --   --          t2_mbist_trial.rst
L1     40c07e4  5      routed      +0.353     0         +0.058    63 edges     --   --          l1_mbist_layout.rst
I1     51d190b  5      idle power  --         --        --        --           --   --          i1_idle_slow.rst
U2     7270864  5      bench       --         --        --        --           --   --          l2_mend_layout.rst
L2     7270864  5      routed      +0.054     0         +0.075    41 edges     0    --          l2_mend_layout.rst
S18    7270864  5      sign-off    +0.138     0         +0.084    --           0    664,720     l2_mend_layout.rst
S19    627682d  5      sign-off    +0.138     0         +0.084    --           0    664,720     s19_clean_signoff.rst
S17    e0ecc70  5      sign-off    +0.418     0         +0.065    63 edges     0    663,152     l1_mbist_layout.rst
=====  =======  =====  ==========  =========  ========  ========  ===========  ===  ==========  ==========================

Overflow is that of the global-route estimate after placement, or of the
global route itself for routed runs. M1 and M2 compare the flow's timing
with sign-off's on one layout (M2 by ``signoff run --only slack``), E1 and
Q1 are runs of the ECO and of the final equivalence proof, and V1 reads
the views of run S1 and of trial builds back at a top; R5 gives the flow's
own figures of the routed layout (the ECO's extraction). DRC counts the markers of the kit's
deck in the sign-off run (R1 was checked by the router only); it is not run
before detailed routing. R1 was judged on the routed layout without an ECO.

From X1 on, the rows give the ECO level of release 1.1 (``gbr_dose_max``),
whose layout is the release 1.0 layout with the ECO's cells; the ECO routes
incrementally, so no overflow figure applies. X1 is the first trial of the
ECO script, judged by a whole sign-off run of the ECO level; S4 and S5 are
clean runs of the committed script, whose release 1.0 level gave the
figures of S3 again. V2 rebuilt the views of release 1.0 three times.

From T1 on, the rows give the 165 MHz grade (``gbr_165``) at 6.06 ns, a
new synthesis and layout of release 1.1's function in its outline. T1 is
the trial placement with the release's settings; G1 the first whole layout
and sign-off, which failed one routing item; D1 compares repeated builds by
checksum; G1b the layout with the pin-access stage, whose sign-off passed.
S6 and S7 are the clean sign-off and the release runs of all three levels
at the release 1.2 commit; their rows give the grade, whose layout equals
G1b's, while releases 1.0 and 1.1 gave the figures of S5 again.


From B1 on, the rows give release 1.3. D2 repeats the detailed route of
release 1.0 from one global route, and S8 is a clean sign-off of the
release 1.2 commit on a new machine, whose row gives the grade. N1 tried a
general cure of the grade's Metal1 notch. B1 to B3 are layouts of the base
with spare cells (``gbr_165_spare``); B1 was judged by sign-off and the own
checks, B2 by the flow and the own checks. C1 to C3 are the metal-only
change on the base (``gbr_165_metal``), which routes only its own nets, so
no overflow figure applies; C2 gives the flow's figures of its timing miss.
S9 is the clean sign-off of all five levels, and S10 the release run of the
change on S9's build; their rows give the change. K1 wrote the change's
timing models again on S9's layout and read them against S9's sign-off.
S11 is the clean sign-off of all five levels for release 1.3, S12 and S13
its release runs at two commits whose base faults were misconfigured, and
S14 the release runs at the release commit 149ddac on S11's build. W1
drew the bench's mutants at seeds 2 to 8 of the four levels with a bench;
it changed no layout. W2 answered its survivors and drew the held-out seeds
9 to 12, first at 9156755 and again at 3539c43, the bench that it ends
with.

Release 1.4 is commit 9da2d89, the bench of W2 with its two patches
rebased. W3 is its final draw of the mutants check (the default draw and
seeds 1 to 12 at the four levels with a bench), S15 its clean sign-off of
all five levels and S16 its release runs on S15's build; the rows of S15
and S16 give the change, whose layout equals C3's.

W4 repeats the own proofs of variant B by ``make mutant-proofs`` after
the sink's messages were mended. From T2 on, the rows give the memory test level (``gbr_165_mbist``) of
release 1.5, a new synthesis and layout of release 1.3's function with the
memory test. T2a to T2g are trial placements of the collars, each taken
through the global route in a build of its own from the RTL of the design
patch, with the global router's gcell edges short of tracks as overflow
(the spare base had 2). L1 is the layout with T2e's settings, with the
flow's figures, and S17 the level's whole sign-off on it, whose layout
equals L1's by checksum. U1 is the level's bench in run S17.

