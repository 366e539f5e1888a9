r37: the 2.1 layout, its spare clocks and its working sign-off
==============================================================

Release 2.1 is the 2.0 RTL with the core reset's early request held until the
state reset has fallen, and REVISION 0x0201 (rtl_2_1/). We laid it out with
the 2.0 flow three times in the working tree. The first layout kept the 2.0
island table and signed off clean but for the missing record row, and its
spare check failed. The second, with a table chosen on the first placement,
moved the placement and failed the spare check elsewhere. The third places
with the 2.0 table's spare clocks and moves four spare flip-flops in the clock
tree stage, and it passes.

First layout
------------

Commit 3ccd4f8, ``make release-2.0-layout R20_TAG=2_1``, 2.0 island table.
Synthesis gave 43,449 cells against 44,142 for 2.0. The whole sign-off
(``signoff run signoff/trogon_psw_2_1.toml -j 8``) passed every check but
``record``, which had no row yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for trogon_psw_2_1: run once with --record, and commit it
    SIGNOFF FAIL trogon_psw_2_1 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The bench there was the 2.0 bench with REVISION 0x0201 alone, before the
short core reset phase was added. The spare check of ``release-2.0-own``
failed two items that 2.0 passes::

    FAIL clocks: island 23 in the south band of lane column 2 has no flip-flop behind g_lane[2].u_lane/u_lane_gate/u_icg (clk ungated, clk behind u_packer/g_place[2].u_gate/u_icg)
    FAIL gate reach: spare_10_dff_1 behind u_packer/g_place[1].u_gate/u_icg lies 12.85 um from u_packer/g_place[1].g_entry[0].assembly_entry[3]$_DFFE_PP_, the nearest register of that gate

The check names the first fault of an item only. Measured on the DEF, a
second flip-flop was over the reach too, ``spare_39_dff_0`` on the crossbar's
column gate at 12.15 um. Island 23 lies 11.1 to 11.4 um from lane 2's
registers in this placement, and it lay beyond 12 um in 2.0.

Second layout
-------------

Commit d2082f9 put the three flip-flops on other clocks in
flow/spare_islands_2_1.txt (island 23 on lane 2's gate and the packer's
place 2 gate, island 10 on the ungated ``clk``, island 39 on bank pair 3's
read gate) and laid out again. The placed netlist changed only in those
clock pins, but the placer's result moved far: lane 4's registers went from
3.2 to 29.2 um in y to 25.9 to 68.3 um. The spare check failed on other
islands::

    FAIL clocks: island 38 in the south band of lane column 3 has no flip-flop behind g_lane[3].u_lane/u_lane_gate/u_icg (clk ungated, clk ungated)
    FAIL gate reach: spare_9_dff_0 behind g_lane[0].u_lane/u_lane_gate/u_icg lies 14.31 um from g_lane[0].u_lane/result_q[20]$_DFFE_PP_, the nearest register of that gate

A table chosen on one placement cannot hold if the placement follows the
table, so we did not choose again on this placement.

Third layout
------------

Commit 4e71316 places every 2.x layout with the spares on the 2.0 table's
clocks. The clock tree stage of a release whose table differs sources
flow/spare_clocks.tcl, which moves the flip-flops onto the gate nets of the
release's table before the tree is built::

    spare clock: spare_10_dff_1 from _09103_ to clk (clk/ungated)
    spare clock: spare_23_dff_0 from clk to _09104_ (clk/u_packer/g_place[2].u_gate/u_icg)
    spare clock: spare_23_dff_1 from _09104_ to _09107_ (clk/g_lane[2].u_lane/u_lane_gate/u_icg)
    spare clock: spare_39_dff_0 from _09115_ to _09114_ (clk/u_banks/g_pair[3].u_read_gate/u_icg)
    spare clocks: 4 of 77 spare flip-flops moved to the clocks of flow/spare_islands_2_1.txt

The placement report of this layout is the first layout's, and lane 4's
registers span 3.2 to 29.4 um again. The synthesized netlist of sign-off
carries the 2.1 table, so equivalence meets the moved clocks. The spare check
passes::

    PASS clocks: ring_clk pairs in islands {3}, clk pairs in islands {5}, 20 south-band islands (y < 36.264 um) on their lane's gate, 2 more than 12 um from their lane's registers {0 38}
    PASS gate reach: 41 unused spare flip-flops behind clock gates, each within 12 um of a register of its own gate, worst: spare_33_dff_0 behind g_lane[3].u_lane/u_lane_gate/u_icg lies 11.93 um from g_lane[3].u_lane/result_q[9]$_DFFE_PP_, the nearest register of that gate

The worst gate reach is 11.93 um, 0.07 um inside the limit, on a lane 3
flip-flop that the first layout had at the same distance. The 2.0 clock tree
stage, whose script gained the call, rebuilt to the same database, so the
2.0 layout did not change.

=================================  ============  ============  ============
figure                             first         second        third
=================================  ============  ============  ============
flow setup at SS, func             +27.9 ps      +39.5 ps      +27.6 ps
flow hold                          +6.6 ps       +12.8 ps      +6.1 ps
router violations                  0             0             0
spare check                        2 items fail  2 items fail  pass
worst gate reach (own measure)     12.85 um      53.78 um      11.93 um
=================================  ============  ============  ============

The flow's figures are its own timer's. Sign-off's figures of the first
layout were +41.0 ps of setup at SS, +6.5 ps of hold at FF (a ring input,
``ring_in_valid`` to ``u_ring_node/previous_valid``, against +12.0 ps in 2.0),
55.244 mW on the workload, 0.67% of IR drop, 54,058 cells and mutants at
93.3% and 85% with the 2.0 survivors 11, 20, 93, 99 and 102 under the same
numbers.

The whole sign-off of the third layout, with the 2.1 bench and its short
core reset phase merged, wrote the 2.1 rows of runs/signoff.csv
(``signoff run signoff/trogon_psw_2_1.toml -j 8 --record``, on 4e71316 and
the merged bench) and ended in ``SIGNOFF PASS trogon_psw_2_1: 28 passed``:
+39.6 ps of setup at SS, +6.1 ps of hold at FF on the same ring input,
54.965 mW, 53,414 placed cells. Its own scripts, hand-off checks, mutant
proofs and port timing against 2.0 passed as well. r39 rebuilt this layout
from a clean checkout.

Not done here: the second layout was not signed off.
