r05: mutant survivors
=====================

The mutation check passes at five lanes (signoff, commit 309cbaf), with four
survivors among the 50 drawn. The prover left each undecided within its time,
so the check reports them as survivors. We read each against the RTL and found
no input sequence that changes an output, so no test can catch them:

* Mutant 17, ``g_lane[4].u_lane.sum_last`` stuck at 1. The round register is
  then loaded after every step, not only the last. The packer takes the
  result in the cycle after the last step, before the next load.
* Mutant 93, slot 0 beat group 3 written on every beat of the row. The group
  is written by beats 0 to 2 and then by its own beat 3, and a row is read
  only once all four beats are in.
* Mutant 99, ``g_lane[4].u_lane.product_valid`` set by the reset. It gives one
  spurious accumulate after reset. No group has issued yet, so the packer
  takes nothing from the lane.
* Mutant 101, ``g_lane[3].u_lane.sum_valid`` stuck at 1. The accumulator also
  changes in idle cycles. Every group starts with a load, its steps run back
  to back, and the round register samples the value before the idle update.

An earlier draw at four lanes (commit 806b123) also left mutant 12 alive: the
ring reset synchronizer's test-mode bypass stuck asserted. That one was real,
because no run raised ``test_mode``. The status run with ``test_mode`` high
(commit f05eaef) now fails on it with missing ring bytes.

What this leaves unchecked: the four arguments above rest on reading the RTL,
not on a proof.
