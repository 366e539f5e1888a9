r18: the release 1.2 spare ECO on the routed 1.1 database
=========================================================

Release 1.2 adds spare islands to the routed 1.1 layout (doc/plan.rst,
"Release 1.2"). ``eco/spare_eco.tcl`` runs on the 1.1 database before fill
(``build/trogon_psw_1_1/6_6_eco.odb``), and the 1.0 scripts then fill it and
write the GDS and the views. We built it on working trees of the commits
from 5b45866 to 6e30282, and ran on each layout the spare check, the
project's own scripts, the hand-off checks and the whole sign-off of
``signoff/trogon_psw_1_2.toml``. The stage takes under a minute on eight
threads, and two layouts in a row came out byte for byte the same.

The first layout (38 islands, 684 spares) failed twice, and a review of the
ECO plan and that layout found more (doc/design_review.rst, SR11 to SR28).
Each fix went into the next layout.

* Chains. ``check-utilization`` failed on the floorplan check's rule::

      clk chains are not balanced: 1219 1217 1216 1216 1217 1217 1217

  Each spare took the nearby leaf with the shortest chain, but many had one
  leaf in reach. The stage now moves spares between chains while a move
  shortens a longer chain by two or more, and stops above a spread of 2.
  The chains are 1,217 to 1,218.
* Clocks. The spare check found a south-band island with no flip-flop on
  its lane's gate. The packer's control site had taken the mean of 1,393
  assembly entries, 46 to 55 um from its 21 control registers (SR14).
  The site now takes the control registers alone, and an island counts in
  the lane band only with a leaf of its lane within 15 um. The check asks
  for a lane flip-flop where the lane's registers are within 12 um of the
  island.
* Repair. 37 of the first layout's 38 hold buffers sat on 1.1 paths, which
  the repair found narrow at its 6 ps margin (SR11). Every net but the
  spares' chain links is now ``dont_touch`` during repair, and the stage
  stops if a repair cell stands anywhere else. No repair cell is needed.
* West strip. The first layout had three ``ring_clk`` and one ungated
  ``clk`` spare near the ring node (SR13). The core configuration now has a
  ``clk`` pair and the synchronizers an island with one of each.
* Leaves and links. A far leaf is taken only up to 20 um and logged, a leaf
  with a spare counts against another, and each spare's sibling is the
  sink whose chain predecessor and itself lie nearest the island (SR15,
  SR16).

The log of the last layout::

    islands: 45, worst reach before legalization 26.97 um
    chains before: 1208 1209 1207 1207 1209 1208 1208 129
    island 1 flip-flop 0: no leaf of ring_clk/ungated within 12 um, the nearest is 17.5 um away
    chains after: 1218 1218 1217 1217 1217 1217 1217 134
    spares: 700 cells in 45 islands, 70 flip-flops
    repair: 0 cells, all on the spares' chain links
    cells added: 700

Result
------

Sign-off figures are from the whole run of ``signoff/trogon_psw_1_2.toml``
on this layout. r20 rebuilt the same layout from a clean checkout.

=================================  ==================  ==================
figure                             1.1 (r16)           1.2 (this run)
=================================  ==================  ==================
islands, spares                                        45, 700 (estimate
                                                       40, 625)
spare flip-flops by clock                              ring_clk 5, ungated
                                                       ``clk`` 17, lane
                                                       gates 21, other
                                                       gates 27
repair cells                                           0 (estimate 30)
cells added, sign-off count                            655 (goal 900)
cells resized, moved, removed                          0, 0, 0
nets rerouted, sign-off                                515 (goal 1,200,
                                                       estimate 800)
placed cells                       51,965              52,665
cell area                          7,858 um²           7,937 um²
setup, func, SS / TT / FF          +35.8 / +186.4 /    +35.6 / +186.2 /
                                   +240.2 ps           +240.4 ps
hold, func, FF                     +9.1 ps             +9.4 ps
flow's own figures after the ECO   +25.01, +12.07 ps   +24.89, +12.23 ps
clock insertion at SS, ``clk``     275.2 to 420.0 ps   275.2 to 423.2 ps
clock insertion at SS, ring_clk    89.5 to 94.6 ps     91.5 to 95.7 ps
worst clock slew                   28.6 ps             33.9 ps
port-register skew at SS           18.6 ps             18.7 ps
power on the workload              71.4 mW             71.5 mW
IR drop, worst rail                4.41 mV             4.41 mV
clk chains, ring_clk chain         1,207 to 1,209,     1,217 to 1,218,
                                   129                 134
=================================  ==================  ==================

The sign-off count of added cells is 45 under the 700 placed cells, one an
island, which is the number of tie-high cells, whose output has no net.

Cells added by class (spare check):

====================  =====  ====================  =====
class                 cells  class                 cells
====================  =====  ====================  =====
inverter (INVx1)      90     XOR2                  45
buffer (BUFx2)        90     hold (HB1xp67)        45
NAND2                 90     scan flip-flop        70
NOR2                  90     tie-low               45
AOI22                 45     tie-high              45
OAI22                 45     repair buffers        0
====================  =====  ====================  =====

The spare check on the final database::

    PASS islands: 45 islands, 45 of the full mix, 700 cells
    PASS reach: worst 27.03 um from _73406_ (254.10, 28.75) to island 36, limit 30.0 um
    PASS clocks: ring_clk pairs in islands {2}, 17 south-band islands (y < 36.264 um) on their lane's gate, 5 more than 12 um from their lane's registers {9 20 21 28 44}
    PASS keep-outs: no spare cell in 32 halos, bands and macros

Against the estimate
--------------------

* Five islands more than planned, because the strip under the macro row and
  the hold-buffer bands needed 21 reach islands, and a synchronizer island
  was added.
* No hold buffer was needed on the chain links, where the plan expected
  about 30, because each spare enters its chain inside its leaf.
* The latest ``clk`` register is 3.2 ps later at SS and the worst clock
  slew rose by 5.3 ps, where the plan expected under a picosecond. Three
  spares hang on leaves 12 to 18 um away (the log names them), and their
  stubs load those leaves. The clock checks of sign-off pass.

What failed or went unchecked
-----------------------------

* Sign-off's equivalence leaves 38 spare flip-flops on gated leaves
  undecided (SIGNOFF OPEN, signoff/pending). eqcheck proves the netlist
  equal to the 1.1 RTL in 26 s (``make release-1.2-equivalence``)::

      Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

  With the spares' data pins left undriven in a scratch copy of the DEF,
  sign-off's equivalence passed, so the cause is the spares, not 1.1 logic.
* Four islands spread over 9 to 12 um where the rows are full (islands 7,
  9, 16 and 35), which the spare check notes. Reach is measured to their
  centres.
* No flat timing with a top was run, as for 1.0 and 1.1.
