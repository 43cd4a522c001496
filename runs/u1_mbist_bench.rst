.. ---------------------------------------------------------------------------
.. u1_mbist_bench.rst    Bench of the memory test level
.. ---------------------------------------------------------------------------

==================================
U1: bench of the memory test level
==================================

The bench of level ``gbr_165_mbist`` is release 1.3's patched bench with
eco/mbist/2_bench.patch, and its SRAMs are simulated by the level's own
models (tb/gbr_sram_fault.sv and one wrapper of the kit's behavioural core
for each macro, added by the patch). The figures below are from the bench
check of run S17 at e0ecc70 unless stated.

Runs and time
=============

The level has twelve runs. The table gives each run's simulated time and
the simulator's wall time in run S17. All twelve took 3.5 s together,
against the 40 s that the sign-off command allows.

==============  ==========  =========  ==========================================================
Run             Simulated   Wall (s)   Memory test
==============  ==========  =========  ==========================================================
``workload``    68 us       0.14       --
``stop``        165 us      0.14       --
``warp``        226 us      0.31       --
``edges``       124 us      0.19       --
``lines``       138 us      0.12       --
``refuse``      269 us      0.26       list A, refusals both ways, write and clear in a test
``regs``        184 us      0.27       reset values, ``ID`` 0x04
``ceiling``     225 us      0.46       -- (release 1.3's ``ceiling`` and ``clamped``)
``reset_core``  303 us      0.42       list B, then ``rst_n`` in mid-test after a failure
``reset_cfg``   260 us      0.31       list C with ``cfg_rst_n`` in mid-test
``clash``       271 us      0.47       --
``mbist``       231 us      0.41       fault-free test, ``mbist_cycles``, a waiting ``tuser`` beat
==============  ==========  =========  ==========================================================

Fault lists
===========

Each list names at most one fault per macro, in words that none of its
run's strips reads (count addresses 128 to 255, and bank slots above the
rows that the run's strips read). The case generator checks both and
writes the model's prediction into tests/cases/mbist.txt.

====  ==============================================================================  ============  ==========
List  Faults                                                                          MBIST_STATUS  MBIST_FAIL
====  ==============================================================================  ============  ==========
A     ``count_even:sa1:140:45,count_odd:cf:200:6:44``                                 00003006      8004018c
B     ``bank0:sa1:100:17,bank1:tf:160:63,bank2:af:200:130,bank3:sa0:255:0,``          00003f06      80000164
      ``count_even:af:129:250,count_odd:tf:131:47``
C     ``bank0:cf:90:10:53,bank1:af:40:252,bank2:sa0:77:31,bank3:tf:129:5,``           00003f06      80050180
      ``count_even:sa0:255:20,count_odd:sa1:128:44``
====  ==============================================================================  ============  ==========

Lists B and C hold every kind in a data bank, and A, B and C every kind in
a count memory. Faults at bits 45 and 44 (list A) and 44 (list C) lie in
the count memories' bits 47:44, which collar C's own flops read. The
``refuse`` run's strips read every slot of the banks, so list A holds no
bank fault.

Models against the kit's
========================

Without a fault list the level's models must behave as the kit's. The
bench was run with both at 40c07e4: with the level's models (the sign-off
configuration), and with a copy of the configuration whose models were the
kit's macro and core files, with only the models' package kept, which the
bench calls to arm the select-rule check. The nine runs without a fault
list passed with both, with the same ``FIGURE`` lines. The three runs with
one failed with the kit's models at the comparison of the test's result,
since no fault was made:

::

    list A: MBIST_STATUS 0000000a, the model predicts 0000300e for +mbist_faults=count_even:sa1:140:45,count_odd:cf:200:6:44
    list B: MBIST_STATUS 00000002, the model predicts 00003f06 for +mbist_faults=bank0:sa1:100:17,...
    list C after cfg_rst_n: MBIST_STATUS 00000002, the model predicts 00003f06 for +mbist_faults=bank0:cf:90:10:53,...

Planted faults
==============

The level's five planted faults (eco/mbist/faults/) were each caught by
the bench in the faults check (``signoff run --only faults``, 5 of 5). The
first line of each failing run is given below. The compare fault was first
written without parentheses, so that it ignored nearly every bit, and was
caught by list A; written again so that it ignores bit 17 alone, it was
caught by list B's stuck-at 1 at bit 17 of bank 0 (run S17, 5 of 5).

::

    element_dropped     mbist: fault-free: MBIST_STATUS 00003f06, the model predicts 00000002
    select_left_high    mbist: strip LIN2 beat 0 (doses 0 to 4): expected 005945145959, seen 000000000000
    start_during_strip  refuse: u_count_even.u_macro: A_BIST_EN changed to 1 ... with A_MEN or A_BIST_MEN high
    single_background   refuse: list A: MBIST_STATUS 0000100e, the model predicts 0000300e
    single_background   mbist: fault-free: s_axis_tready low in 2566 cycles, 2566 apart, expected 17926 in a row

With one background, list A's coupling fault in the odd count memory
(bit 6 onto bit 44 at address 200) escaped, and its macro bit 13 stayed
low, as the specification (section 14.7) and the model's test say.

Mutants and coverage
====================

The default draw of the mutants check caught all 50 drawn mutants, and 4
more were replaced as proved equivalent, so no survivor was left. Coverage
passed its three items. Other seeds were not drawn at this level.
