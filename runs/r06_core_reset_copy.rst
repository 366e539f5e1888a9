r06: configuration copy after a core reset
==========================================

We added a directed strobe ten cycles after a core reset is released, to
check condition 3 of the command checks (out of reset, no configuration copy
yet, so a mismatch). The core_reset run with seed 2 then failed:

::

    75075.560 ns  core reset asserted before edge 79530
    75078.208 ns  core reset aborts the rebuild with mask 3ddc ...
    75107.472 ns  ERROR  inv_ready high outside a rebuild's 2048 beats

The waveforms showed the cause. The core had raised its configuration
request at 75,071 ns, 4 ns before ``rst_n`` fell. The reset cleared the
request, but the ring had already seen it and raised its acknowledge at
75,098.7 ns with a snapshot taken then. The core left reset at 75,099.4 ns,
raised a new request while the synchronized acknowledge still read low, saw
the acknowledge one cycle later and took the snapshot. The strobe at
release + 10 found a valid copy and started a rebuild, so the bench, which
expected a mismatch, saw ``inv_ready`` rise.

The snapshot was taken after the reset began and is held stable while the
acknowledge is high, so the copy is fresh and right. We kept the RTL (it is
frozen, and nothing is wrong with the data) and stated the case in
doc/interface.rst. The directed strobe was taken out again, because no strobe
time is sure to fall between release and the copy. The bench now pins the
strobe in the first cycle after release to condition 1 (ignored, no flag),
and lists condition 3 after a core reset as not tested on its own.

=====================================  ============  ============
run                                    before        after
=====================================  ============  ============
core_reset, seed 1                     pass          pass
core_reset, seed 2                     fail          pass
first-cycle strobe outcome checked     either        no flag
=====================================  ============  ============
