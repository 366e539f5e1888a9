r23: where the power of release 1.3 goes on the workload
========================================================

The sign-off gives release 1.3 one figure for the workload, 71.4 mW at TT
(run r22). We ran its power check on the rebuilt 1.3 layout alone and broke
the figure down by unit and by class of cell with our own scripts, measured
the duty of the macro enables and the clock gates over the same workload in
RTL simulation, and read the leakage at SS from the final database. The 2.0
baseline layout was being rebuilt during this run, so only its RTL duty was
measured (see the last section).

Sign-off figure
---------------

We ran::

    make release-1.3-source
    signoff run signoff/trogon_psw_1_3.toml --only power -j 4 --out build/signoff/power_1_3

It needed no other target and took 12 min 44 s of wall time (761 s in the
check itself). The check's lines::

    PASS  power        4 of 4 items passed, 761 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=71.447

The activity covers 100% of 229,127 pins. The 1.3 configuration sets no
``from_ns`` or ``to_ns``, so the window is the whole ``+test=workload`` run,
0 to 23,347.48 ns, in which the bench counts 24,732 ``clk`` edges at 0.944 ns
and 2,333 ``ring_clk`` edges.

======================  ===========  ==========
figure                        value  % of power
======================  ===========  ==========
power_mw                     71.447       100.0
internal_power_mw            35.261        49.4
switching_power_mw           11.135        15.6
leakage_power_mw              1.051         1.5
clock_power_mw                4.041         5.7
sequential_power_mw           9.185        12.9
combinational_power_mw       10.247        14.3
macro_power_mw               47.974        67.1
workload_ns             23347.48 ns
======================  ===========  ==========

The internal, switching and leakage parts add up to 47.447 mW, which is the
sum of ``power/instances.tsv``. The other 24.000 mW is the 3.0 mW that the
limits add to each of the eight macros (``power.macro_mw``), which only the
macro, clock, sequential and combinational parts include.

By unit
-------

``scripts/power_breakdown.py`` reads ``report.json``, ``power/instances.tsv``
and the final netlist. Synthesis names the registers and clock gates of a
unit by its instance path but names its gates ``_NNNNN_``, and the layout's
repair cells are ``rebuffer*``, ``remap*`` and ``load_slew*``, so 41,054
cells carry no unit. Each of them is shared among the units whose flip-flop
D pins, clock gate enables and macro pins it reaches, by the number of those
instances (column "traced"). Scan inputs are not followed, because a chain
link crosses units. The flow's own names mark the rest: ``clkbuf_*`` and
``clock_macro_buffer_*`` for the trees, ``hold*`` for hold repair,
``input*`` and ``output*`` for port buffers and ``scan_enable_buffer_*``.

==========================================  ===========  ======  ============  =====  ========  ==========
unit                                        named cells      mW  traced cells     mW  total mW  % of power
==========================================  ===========  ======  ============  =====  ========  ==========
g_lane[0].u_lane                                    570   0.999        4200.2  1.542     2.541         3.6
g_lane[1].u_lane                                    570   1.004        4223.3  1.555     2.559         3.6
g_lane[2].u_lane                                    570   1.036        4218.4  1.508     2.544         3.6
g_lane[3].u_lane                                    570   0.997        4207.6  1.556     2.553         3.6
g_lane[4].u_lane                                    570   0.988        4190.5  1.496     2.484         3.5
u_row_buffer                                       1183   0.373         384.6  0.117     0.490         0.7
u_crossbar                                         1165   1.480        6486.9  0.760     2.240         3.1
u_banks                                             767   0.762        1513.1  0.688     1.450         2.0
u_sequencer                                         644   0.880        1620.1  0.078     0.958         1.3
u_packer                                           1816   0.553        9299.1  0.615     1.168         1.6
u_ring_node                                         129   0.016         332.9  0.001     0.017         0.0
u_core_config                                        56   0.071         133.8  0.001     0.072         0.1
u_core_reset                                          5   0.006             3  0.000     0.006         0.0
u_ring_reset                                          2   0.000             1  0.000     0.000         0.0
macros (fakeram_256x64)                               8  47.974             0  0.000    47.974        67.1
clock-tree buffers and inverters                    742   4.005                          4.005         5.6
hold buffers (hold*)                                622   0.097                          0.097         0.1
port buffers (input*, output*)                      387   0.180                          0.180         0.3
scan enable tree                                    546   0.000                          0.000         0.0
spare cells (spare_<island>_<cell>)                 697   0.055                          0.055         0.1
logic to output ports alone                       155.6   0.020                          0.020         0.0
logic with no functional load (scan links)           84   0.034                          0.034         0.0
fill, decap and taps                              68803   0.000                          0.000         0.0
==========================================  ===========  ======  ============  =====  ========  ==========

The macro row holds both the Liberty power and the 24 mW added by the
limits. The 24 spare gates that the 1.3 fix uses keep their spare names and
count as spare cells, and the three spare flip-flops that it renamed count in
their units.

By class
--------

Each flip-flop's CLK net is followed back through buffers and inverters to a
clock gate's GCLK or to the ``clk`` or ``ring_clk`` port. Every cell passed
on the way is a clock-tree cell, whatever its name.

================================  =====  ========  =========  =======  ========  ==========
class                             cells  internal  switching  leakage  total mW  % of power
================================  =====  ========  =========  =======  ========  ==========
clock-tree buffers and inverters    742     1.439      2.563    0.002     4.005         5.6
clock gates (ICG)                    29     0.022      0.015    0.000     0.036         0.1
flip-flops behind a clock gate     7157     5.975      1.265    0.003     7.243        10.1
flip-flops on ungated clk          1300     1.761      0.110    0.000     1.871         2.6
flip-flops on ring_clk              131     0.016      0.000    0.000     0.016         0.0
macros, Liberty                       8    22.834      0.109    1.031    23.974        33.6
macros, added by power.macro_mw       8                                  24.000        33.6
hold buffers                        622     0.074      0.023    0.000     0.097         0.1
spare cells                         697     0.055      0.000    0.000     0.055         0.1
datapath and combinational        41987     3.085      7.051    0.014    10.150        14.2
fill, decap and taps              68803     0.000      0.000    0.000     0.000         0.0
================================  =====  ========  =========  =======  ========  ==========

================  =====  =====  ===========  =====  ========  =====
unit              gated     mW  ungated clk     mW  ring_clk     mW
================  =====  =====  ===========  =====  ========  =====
g_lane[0].u_lane    535  0.936           34  0.061         0  0.000
g_lane[1].u_lane    535  0.941           34  0.061         0  0.000
g_lane[2].u_lane    535  0.971           34  0.063         0  0.000
g_lane[3].u_lane    535  0.930           34  0.065         0  0.000
g_lane[4].u_lane    535  0.922           34  0.064         0  0.000
u_row_buffer       1152  0.336           22  0.031         0  0.000
u_crossbar         1132  1.431           31  0.045         0  0.000
u_banks             662  0.610           95  0.138         0  0.000
u_sequencer           0  0.000          644  0.880         0  0.000
u_packer           1536  0.165          277  0.386         0  0.000
u_ring_node           0  0.000            0  0.000       129  0.016
u_core_config         0  0.000           56  0.071         0  0.000
u_core_reset          0  0.000            5  0.006         0  0.000
u_ring_reset          0  0.000            0  0.000         2  0.000
================  =====  =====  ===========  =====  ========  =====

Of the clock trees' 4.005 mW, 2.501 mW is in the 567 cells behind the clock
gates, 1.494 mW in the 164 cells of the ungated ``clk`` tree and 0.009 mW
in the 11 cells of ``ring_clk``. The classes also give back the sign-off's
own groups to the microwatt: clock trees and gates 4.041 mW, flip-flops with
the spare flip-flops 9.185 mW, the rest of the standard cells 10.247 mW and
macros 47.974 mW. The 8,655 flip-flops are those that the scan check counts.

Duty on the workload
--------------------

``make power-duty POWER_RELEASE=1.3`` (and ``2.0``) runs the workload of the
release's bench on its RTL with ``tests/power/duty_monitor.sv`` as a second
top. The monitor counts the ``clk`` edges at which each macro's ``ce`` and each
clock gate's enable are high, and checks that each gated clock pulses exactly
at those edges. It counts the 24,732 edges from 0 to 23,347.48 ns, the
window of the power check. The first six edges come before the reset and are
counted as unknown. The tables of 1.3 and 2.0 are identical.

===================================================  ==========  ===========  ======  =====
instance                                             kind        cycles high  cycles   duty
===================================================  ==========  ===========  ======  =====
u_banks/g_macro[0].u_sram/u_ram                      macro ce           9120   24732  0.369
u_banks/g_macro[1].u_sram/u_ram                      macro ce           9216   24732  0.373
u_banks/g_macro[2].u_sram/u_ram                      macro ce           8544   24732  0.345
u_banks/g_macro[3].u_sram/u_ram                      macro ce           8352   24732  0.338
u_banks/g_macro[4].u_sram/u_ram                      macro ce           6336   24732  0.256
u_banks/g_macro[5].u_sram/u_ram                      macro ce           6400   24732  0.259
u_banks/g_macro[6].u_sram/u_ram                      macro ce           5952   24732  0.241
u_banks/g_macro[7].u_sram/u_ram                      macro ce           5824   24732  0.235
g_lane[0].u_lane/u_lane_gate/u_icg                   clock gate        20660   24732  0.835
g_lane[1..4].u_lane/u_lane_gate/u_icg                clock gate        20480   24732  0.828
u_row_buffer/u_input_gate/u_icg                      clock gate        10240   24732  0.414
u_row_buffer/g_slot[0..1].g_beat[0..3].u_gate/u_icg  clock gate          880   24732  0.036
u_crossbar/u_column_gate/u_icg                       clock gate        20000   24732  0.809
u_crossbar/u_cross_gate/u_icg                        clock gate        20000   24732  0.809
u_banks/g_entry[0].u_gate/u_icg                      clock gate        21548   24732  0.871
u_banks/g_entry[1].u_gate/u_icg                      clock gate         3072   24732  0.124
u_banks/g_pair[0..3].u_write_gate/u_icg              clock gate         1536   24732  0.062
u_banks/g_pair[0].u_read_gate/u_icg                  clock gate        13920   24732  0.563
u_banks/g_pair[1].u_read_gate/u_icg                  clock gate        14080   24732  0.569
u_banks/g_pair[2].u_read_gate/u_icg                  clock gate        12960   24732  0.524
u_banks/g_pair[3].u_read_gate/u_icg                  clock gate        12640   24732  0.511
u_packer/g_place[0].u_gate/u_icg                     clock gate         1761   24732  0.071
u_packer/g_place[1].u_gate/u_icg                     clock gate         1761   24732  0.071
u_packer/g_place[2].u_gate/u_icg                     clock gate         1758   24732  0.071
===================================================  ==========  ===========  ======  =====

Rows with a range stand for gates of equal counts. The full table, gate by
gate, is in ``build/power_work/duty_1_3/workload.log``.

Leakage at SS
-------------

The SS libraries are characterized at 100 C and 0.63 V
(``PVT_0P63V_100C``). The flow's only power report is the estimate in
``flow/place.tcl`` at SS on the 1.0 placement, before the trees and every
ECO, so we wrote ``scripts/leakage_report.tcl``. It reads the final database
and its parasitics with the SS libraries and runs ``report_power``::

    make layout-script SCRIPT=scripts/leakage_report.tcl RESULTS_DIR=build/trogon_psw_1_3 FLOW_THREADS=4

No workload is read. The inputs toggle 0.2 times a cycle with a duty of 0.5
(the flow's drop estimate), the timer carries that through the logic, and the
leakage takes the state of each cell from those duties. The internal and
switching columns rest on that guess alone and are not a figure of the
block::

    Group                  Internal  Switching    Leakage      Total
    Sequential           1.5320e-02 5.2616e-03 4.0841e-05 2.0622e-02  17.0%
    Combinational        2.9276e-02 4.3163e-02 1.4333e-04 7.2583e-02  59.8%
    Clock                1.4776e-03 2.6339e-03 2.5913e-05 4.1374e-03   3.4%
    Macro                2.2938e-02 0.0000e+00 1.0312e-03 2.3969e-02  19.8%
    Total                6.9012e-02 5.1059e-02 1.2413e-03 1.2131e-01 100.0%

=======================  ==========  ============
leakage                  TT, 25 C    SS, 100 C
=======================  ==========  ============
standard cells           0.020 mW    0.210 mW
macros (typical view)    1.031 mW    1.031 mW
total                    1.051 mW    1.241 mW
=======================  ==========  ============

The macro has a typical view alone, so its 128.9 uW a macro is the leakage
at 25 C in both columns. The 1.0 placement's estimate gave 0.181 mW for the
standard cells at SS.

What the figures say
--------------------

* The macros are 67% of the figure, and none of it follows the workload.
  Half is the fixed 3 mW of the limits. The other half is the Liberty's
  clock pin energy, charged at every ``clk`` edge whether ``ce`` is high or
  not, so all eight macros draw 2.85 mW of internal power each, while their
  ``ce`` is high on 24% to 37% of the cycles. Their clocks hang on the
  ungated tree by design.
* Of the standard cells (23.5 mW), the five lanes take 12.7 mW, the
  crossbar 2.2 mW and the clock trees 4.0 mW. The lanes' gates are open on
  83% of the cycles of this workload (the worst subset back to back), so
  their gating saves little here.
* Write entry 0 of the correction banks is clocked on 87% of the cycles,
  entry 1 on 12%. The gate's enable is ``corr_ready & (write_pointer ==
  e)`` without ``corr_valid``, so entry 0 loads on every idle cycle while
  the pointer rests on it. Its 75 registers draw 0.145 mW against 0.034 mW
  for entry 1, so about 0.1 mW could be saved. This is not a fault, and the
  function is unchanged.
* The sequencer's 644 flip-flops are all on ungated ``clk`` (0.88 mW).

Commands and times
------------------

===================================================================  ===========
command                                                              wall time
===================================================================  ===========
``make release-1.3-source``                                          3 s
``signoff run ... --only power -j 4 --out build/signoff/power_1_3``  12 min 44 s
``make power-breakdown``                                             7 s
``make power-breakdown-fails``                                       9 s
``make power-duty POWER_RELEASE=1.3``                                6 s
``make power-duty POWER_RELEASE=2.0``                                4 s
``make layout-script SCRIPT=scripts/leakage_report.tcl ...``         7 s
===================================================================  ===========

``make power-breakdown-fails`` runs the breakdown on three spoiled copies of
the instance table and each fails::

    FAIL power breakdown: build/power_work/spoiled/truncated/power/instances.tsv:80842: the line is cut short
    FAIL power breakdown: build/power_work/spoiled/no_leakage/power/instances.tsv lacks the columns leakage_w
    FAIL power breakdown: trogon_psw_1_3: the units add up to 74.302 mW, not power_mw 71.447 mW

The duty monitor failed as it must on a copy of the clock gate whose output
was the ungated clock::

    FAIL power duty: g_lane[0].u_lane/u_lane_gate/u_icg pulsed 3095 times in 51 cycles with its enable high

What was not run
----------------

* The power check of the 2.0 layout, which was being rebuilt while we ran.
  ``make power-compare`` sets 1.3 and 2.0 side by side once
  ``build/signoff/power_2_0`` exists, and now fails with ``no report
  build/signoff/power_2_0/report.json``. The comparison was tried only with
  1.3 on both sides.
* Glitch power, which the sign-off leaves out.
* Leakage at SS for the macro, which has no slow view.
