The gated lane against release 1.1, and the sample counter's mutants
====================================================================

Run 047 answers review rows PR-4 and PR-5. Release 1.2 added a step counter and
a clock gate to the lane's sample register, so the register stands still
outside a correlation where release 1.1's shifted zeros. The lane's RTL is the
same in both grades of release 1.3.

PR-4: a proof from reset
------------------------

``make lane-release-proof`` runs the equivalence checker from reset, with
release 1.1's lane RTL (taken from commit ``20459b7``) against release 1.2's
synthesized lane, registers free, both resets low for two ticks and
``scan_en`` held at 0. It does not end: after 1,314 s the search for a relation
between the registers ran out of its budget (INCONCLUSIVE, exit 2), and runs
with other reset and clock-gate readings ended the same way. The 608 sample
flops have no partner: they agree with release 1.1's only while a correlation
steps, and the outputs agree outside that only because the template pair is
zero. The target therefore fails and stays in as a listed miss. The same job
with release 1.2's own RTL as the golden proves equal in 11 s, and with
release 1.1 changed in one line (``tests/cases/lane_release_bad``) it finds a
difference in 57 s, as it must.

``make lane-release-correlator`` proves the part that changed by model
checking (k-induction at depth 8): release 1.1's and release 1.2's
correlators get the same clocks, reset, loads, window and template pair, with
the lag units cut out to their clears and their two samples, registers from
any value, and loads at any time. pair_index, pair_enable, done and the cut
outputs are equal from the third clk_h edge on, at LAGS 24, 22, 18 and 14
(the odd sample counts of review row PR-4); each proof took about 20 s, and
the changed release 1.1 fails at step 7. From the correlator to the lane's
ports is an argument, not a proof: the other lane modules are the same in
both releases, a product is zero whenever its template half is zero, and the
accumulators are cleared two edges after each load.

PR-5: the counter's mutants
---------------------------

The sign-off's mutant check of the lane (``signoff run signoff/marne_lane.toml
--only mutants``) drew no mutant in the counter or the gate at its default
seed, so it was run at ``--seed 2`` and ``--seed 3`` as well. All three pass
their bars (29, 29 and 27 of 30; control 19, 18 and 19 of 20). In the counter
and the gate:

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Change
     - Verdict
   * - 2, 99
     - the decrement's constant with bit 0 inverted (never steps down)
     - survived; proved equivalent at the outputs
   * - 3, 16
     - ``shifts_left[2]`` stuck at 1 in the gate's enable (gate always on)
     - survived; proved equivalent
   * - 3, 22
     - the counter's ``!= 0`` stuck at 1 (it wraps)
     - survived; proved equivalent
   * - 3, 96
     - ``shifts_left[1]`` stuck at 0
     - caught by ``+test=invalid``
   * - 3, 104
     - the gate's enable inverted
     - caught by ``+test=invalid``

``make sample-counter-proofs`` proves the three survivors and every
single-bit change of the load value that the row names (39, 36, 34, 46, 54)
equal at the outputs, in the correlator proof above, and a load of 6 fails at
step 5, as it must. Every survivor is equivalent, so no bench was added. As a
check of the bench at the boundary, copies of the correlator with a fixed
count were run through all twelve lane bench runs: 31 passes every run, as the
proof says, and 30 and below fail ``extremes`` or ``ties``.

Open: the direct proof of PR-4 (above); the sign-off keeps the three
equivalent mutants as survivors, since its own proof gives up after about a
minute; the LAGS 14, 18 and 22 results cover the correlator only, with no
bench at those lag counts.
