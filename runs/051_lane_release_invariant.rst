The lane against release 1.1: a sample lemma, proved and then assumed
=====================================================================

Run 051 is the second attempt at the proof of review row PR-4, that release
1.2's lane (the lane of both grades of release 1.3) gives the same outputs as
release 1.1's lane from reset. Run 047's attempt was the equivalence checker
on the synthesized lane with registers free, and it ended undecided after
1,314 s because the 608 sample flops have no partner in release 1.1. This
attempt splits the proof in two, both at RTL by k-induction, so that the
sample flops need no partner.

The lemma
---------

``make lane-release-invariant`` proves a lemma on release 1.1's and release
1.2's correlators alone (``tests/lane_release/sample_lemma.sv``). Both get the
same clk_h, reset, loads, window and template pair, registers start from any
value, and reset and loads may come at any clk_h edge. We keep a record of
whether a load has been taken since the last reset edge. While one has, the
lemma holds that

* the two sample registers are equal,
* release 1.2's shift count is at most ``(SAMPLES + 1) / 2``, and
* release 1.2's samples are zero at every position ``p`` with
  ``p + 2 * ((SAMPLES + 1) / 2 - shifts_left) >= SAMPLES``, so the register is
  all zero once its clock has stopped.

Before the first load after reset the two registers may differ. The lag units
are not cut out here, since the lemma does not read them.

.. list-table::
   :header-rows: 1

   * - Task
     - Result
     - Time
   * - LAGS 24, induction depth 4
     - PASS
     - 10 s
   * - LAGS 14 (odd SAMPLES)
     - PASS
     - 11 s
   * - release 1.1 changed in one line (``tests/cases/lane_release_bad``)
     - FAIL at step 3, as it must
     - 10 s

The whole lane
--------------

``make lane-release-assumed`` runs the lemma first and then a miter of the two
whole lanes at RTL (``tests/lane_release/lane_miter.sv``), both at LAGS 24,
with release 1.1's modules renamed from commit ``20459b7``. The lanes share
every input, ``scan_en`` is held at 0, and both resets are low for the first
two clk_h edges and high after. Every register that both releases have powers
up alike, and the two sample registers power up apart. The lemma is assumed,
and the miter asserts equal ports from the second edge on. To make that
inductive it also asserts every register pair equal, the products from the
third edge, the accumulators from their first clear, the peak search and fit
stages a fixed number of edges after that, the divider from its first start,
and the step sequence against those records (for example, ``done`` only at
least 31 edges after the first clear).

It does not end. The base case passes to depth 3 in under a minute. The
induction step, after six rounds of counterexamples that each showed a missing
invariant of the step sequence or the fit (now all in the miter), is still in
the solver when the budget ends (TIMEOUT). The other three runs below
went at the same time, from copies of ``lane_miter.sby`` with the depth, the
engine and a 900 s budget changed.

.. list-table::
   :header-rows: 1

   * - Miter run (one thread each)
     - Result
     - Time
   * - yices, induction depth 3
     - TIMEOUT in the induction step at depth 2
     - 1,500 s
   * - yices, induction depth 1
     - TIMEOUT in the induction step
     - 900 s
   * - yices, induction depth 2
     - TIMEOUT in the induction step
     - 900 s
   * - ``abc pdr``
     - TIMEOUT in frame 5, with 10 properties proved
     - 840 s

We read the hard part as the products and the fit's arithmetic. Under a
conditional equality of their inputs (the lemma holds only after a load) the
solver has to show two copies of each multiplier and of the divider equal,
which it can't do by merging terms.

So ``make lane-release-assumed`` fails, and PR-4's direct proof stays a listed
miss with both attempts recorded. What the two runs give together: the
correlators are equal by model checking (run 047), and the sample lemma, which
is the step run 047 took as an argument, is now proved on its own.

Open and not run
----------------

* The whole-lane miter, assumed or asserted (task ``asserted``, not run), is
  undecided.
* The lemma assumed of the changed release 1.1 leaves only all-zero windows,
  so the miter has no failing case of its own. The changed release fails at
  the lemma, which ``make lane-release-assumed`` runs first.
* Resets after the first are not covered by the miter, and the lemma is at
  LAGS 24 and 14 only.
* The lane runs above were started from the build folder by hand with the
  files that the targets copy, not through ``make lane-release-assumed``. The
  lemma ran through ``make lane-release-invariant``. The target itself was
  started once to check its steps: the lemma passed inside it, and the miter
  was stopped after about a minute, which the target reports as a failure
  (status MISSING).
