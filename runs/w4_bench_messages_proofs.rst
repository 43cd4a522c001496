.. ---------------------------------------------------------------------------
.. w4_bench_messages_proofs.rst    Sink messages and the own proofs of variant B
.. ---------------------------------------------------------------------------

=====================================================
W4: dose numbers of the sink and own proofs at B
=====================================================

Two findings on release 1.4 were closed at commits 7c61912 and e796b71,
ahead of the memory test level.

Sink messages
=============

The dose sink numbered the doses of a failing beat six to a beat, while a
beat of this block holds ``LANES`` doses (five). The sink now takes
``LANES`` as a parameter (5, the bench's value) and counts by it. Only the
message changed: every run, check and expected value stays. Both bench
patches (eco/dose_max_2_bench.patch and eco/clamped/2_bench.patch) were
made again as the difference between the patched files of the old patch
and the same files before it, each with the fix, so that they apply with
no offset or fuzz, and the patched copies equal those of the old patches
with the fix applied. The bench of all five released levels passed again
(``signoff run signoff/LEVEL.toml --only lock,design,bench``, 13, 14, 14,
14 and 16 items). With one dose changed in a copy of the beat file (beat
199 of the workload, dose 996), the workload run failed with these lines,
before and after the fix:

::

    strip WKLD beat 199 (doses 1194 to 1199) at 6695.67 ns: expected 001087878687, seen 001087878787
    strip WKLD beat 199 (doses 995 to 999) at 6695.67 ns: expected 001087878687, seen 001087878787

Own proofs of variant B
=======================

The own proofs of variant B that record W3 made by hand are now lines of
tests/mutant_proofs.txt, so ``make mutant-proofs`` repeats them: survivors
9, 10, 13, 14, 47, 52, 53 and 56 at level ``gbr_dose_max`` with the seeds,
numbers and options of W3. The make target stopped on an empty build
folder before its first draw, because the draws' folder was not made; the
draw rule now makes it (commit f96acd6).

``make mutant-proofs`` was started once on a fresh clone at f96acd6 with
``-j5`` and the budget of 1,800 s a proof. The eight lines of variant B
were also made by their own targets in the same clone, and gave the
verdicts below, as W3 had.

=========  ====  ======  =======  ================================================
Survivor   Seed  Number  Options  Verdict
=========  ====  ======  =======  ================================================
9          7     6       counts   PROOF PASS
10         8     14      counts   PROOF PASS
13         3     7       counts   PROOF FAIL: undecided, no difference in 80 steps
14         3     6       reset    PROOF PASS
47         10    13      counts   PROOF PASS
52         10    103     --       PROOF PASS
53         11    16      --       PROOF PASS
56         12    97      --       PROOF PASS
=========  ====  ======  =======  ================================================

Survivor 13 stays listed at variants B and B*, as in W3.

The whole list was not finished in this session. When the session's work
was landed, 37 of its 48 lines had verdicts, each as in records W2 and W3:

* proved: survivors 9, 10, 13, 14, 47, 52, 53 and 56 at A, the seven of B
  above, and 47, 52, 53 and 56 at C;
* undecided after the budget or with no difference in 80 steps: survivors
  1, 2, 3, 4, 5, 16, 19, 26, 27, 29, 31, 32 (two lines), 33, 36, 40 and 49
  at A, and 13 at B.

The other 11 lines (9, 10, 13, 14, 17, 18, 43, 49 and 57 at C, and 43 and
57 at A) were still running or waiting, so ``make mutant-proofs`` has given
no overall result yet. With its undecided lines it fails by design, as in
W2.
