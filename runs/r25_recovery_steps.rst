r25 to r29: the 2.0 recovery, one change a layout
=================================================

Each step of the recovery (doc/plan.rst, "Release 2.0") was laid out to GDS
with the 2.0 flow and measured by the sign-off's power check on the
workload at TT, each with an out folder of its own::

    signoff run signoff/trogon_psw_2_0.toml --only power -j 4 --out build/signoff/rNN_power_STEP

R1 ran in the working tree, and R2, R4 and R5 in worktrees of their own
(each with its own build folder), so that a layout and the previous
step's power check could run side by side. Each worktree held the commit
before the step and the step's change, which was then committed unchanged
on main. The breakdowns come from ``scripts/power_breakdown.py`` with
``--compare`` against the step before.

=====  =======================================  =======  ==========  ========  ========  ======  =====
run    layout                                   commit   power (mW)  change    estimate  cells   LVT
=====  =======================================  =======  ==========  ========  ========  ======  =====
r24    baseline                                 0757b8e  71.955                          52,416  27.0%
r25    R1, gate at ICGx1 through placement      91d0f90  58.137      −13.818   −15.9     56,205  33.9%
r26    R1, gate sized before placement          d65828b  56.125      −15.830   −15.9     53,591  27.2%
r27    R1, R2                                   02fb475  55.474      −0.651    −0.1      52,954  25.7%
r28    R1, R2, R4                               eda52eb  55.529      +0.055    −0.1      53,720  28.8%
r29    R1, R2, R4, R5                           a42daea  55.262      −0.267    none      54,033  25.0%
=====  =======================================  =======  ==========  ========  ========  ======  =====

The change of r25 and r26 is against the baseline (r24), that of each later
run against the run before. Cells and LVT share are those of the flow's
final report (6_final). Every layout met setup and hold in the flow.

R1, macro clock gates (r25, r26)
--------------------------------

Each ``g_macro`` now has a ``psw_clock_gate`` enabled by its ``ce_q``. The
first layout (r25) kept the RTL's ICGx1 on the macro's clock pin until the
tree stage resized it. The macros drew 15.917 mW less, as estimated, but
the rest of the layout drew 2.1 mW more::

    5_place (r24): legalized HPWL 746838 u, 122 slew violations, repair_timing inserted 2326 buffers
    5_place (r25): legalized HPWL 967482 u, 466 slew violations, repair_timing inserted 5442 buffers

The weak gate's slow edge at the 25 fF clock pin stretched every read path,
so timing-driven placement spread the design and repair upsized it (LVT
33.9%). Three tree builds with other settings on r25's placement
(``-sink_clustering_size``, ``-max_slew``, ``-no_timing``) all ended near
55,000 cells after repair, so the tree was not the cause. The spare stage
now sizes the eight gates to ICGx8DC_ASAP7_75t_L before the first
placement (d65828b), and r26's placement has 768,949 um of wire and 242
slew violations.

In r26 each macro's Liberty internal power follows 2.851 mW times its
``ce`` duty (PR11):

===========  ========  ==============  ===========  ============  ==========
macro        ce duty   baseline (r24)  r26          2.851 × duty  difference
===========  ========  ==============  ===========  ============  ==========
g_macro[0]   36.88%    2.855 mW        1.056 mW     1.051 mW      +0.004
g_macro[1]   37.26%    2.855 mW        1.067 mW     1.062 mW      +0.005
g_macro[2]   34.55%    2.855 mW        0.990 mW     0.985 mW      +0.005
g_macro[3]   33.77%    2.855 mW        0.968 mW     0.963 mW      +0.005
g_macro[4]   25.62%    2.854 mW        0.734 mW     0.730 mW      +0.004
g_macro[5]   25.88%    2.854 mW        0.741 mW     0.738 mW      +0.004
g_macro[6]   24.07%    2.854 mW        0.690 mW     0.686 mW      +0.004
g_macro[7]   23.55%    2.854 mW        0.675 mW     0.671 mW      +0.004
===========  ========  ==============  ===========  ============  ==========

The eight gates draw 0.090 mW against 0.035 mW for the buffers. The 2.0
repair stage taps each gate's ``CLK`` for a lead of 40 ps against the
earliest launching register (PR4, PR20); in r25 the leads came out at
22.8 to 41.2 ps, the least where no tap within reach came earlier
(``g_macro[7]``). The input hold at the macros at FF
(``make release-2.0-macro-hold``) went from 35.9 to 45.6 ps (r24) to 24.0
to 92.0 ps (r26), the least at ``wd_in`` of ``g_macro[7]``, whose
launching register ``wd_q`` sits behind its pair's write gate.

R2, write entries (r27)
-----------------------

The entry gates take ``take & (write_pointer == e)``. The banks drew
0.458 mW less and the branches behind gates 0.148 mW less. The estimate
of 0.1 mW counted the entries' clock pins alone, while on idle cycles the
entries had followed the ``corr_data`` bus and the logic behind them had
switched with it.

R3, the sequencer's issue state (dropped)
-----------------------------------------

Measured before it was made (PR21, ``make power-duty POWER_RELEASE=2.0``):
the enable (registered strobe, ``busy`` or core reset) is high on 21,536 of
24,732 cycles (87.08%). The gate could save at most 12.9% of the issue
state's share of the sequencer's 0.95 mW, which is below its cost (a gate
over the issue state, a new closure of the sequencer's hold, new mutants).
It was not made.

R4, skid and address registers (r28)
------------------------------------

The skid enable (``beat_move & out_valid_q``) is high on 14.23% of the
cycles and a stall load on none; each address enable follows its macro's
``ce`` (23.55% to 37.26%). The registers of the change and their gates
drew 0.093 mW against 0.252 mW, the ungated flip-flops 0.262 mW less and
the ungated trunk 0.103 mW less, but the layout as a whole 0.055 mW more:
lanes 0 and 3 drew 0.11 mW less and lane 4 and the packer 0.08 mW more
with no change of theirs. We kept R4 on the classes it changes.

R5, the tree (r29)
------------------

``-max_slew 45`` moved the builder's aim at the leaves from the libraries'
37.5 ps to 40 ps, four fifths of the 50 ps sink limit::

    [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 40.0 ps at the registers (-max_sink_slew, less what routing adds) ...
    [INFO CTS-0901]  Latency 314.1 - 328.4 ps, skew 14.3 ps, largest slew at a register 39.5 ps, wire 25506 um

The tree drew 3.892 mW against 3.984 mW (771 cells against 738) and the
layout 0.267 mW less. Other logic drew 0.164 mW less with no change of its
own.

Spread between layouts
----------------------

Layouts of one netlist with a small change differ by up to about 0.3 mW in
logic that the change does not touch (r24 against r23, r28 against r27, r29
against r28). A step of a tenth of a milliwatt is therefore judged by the
classes that it changes, and the figure of the closed layout is that of its
own sign-off (r30).

Not done
--------

* The bench ran on the RTL of R1 (16 of 16) and of R1, R2 and R4 (16 of 16),
  not on R1 and R2 alone.
* The layouts r25 to r29 had no sign-off beyond the power check and the
  flow's own timing; r26's macro hold was read with
  ``make release-2.0-macro-hold``.
* No repeat of a layout with another placement draw was made, so the spread
  above is seen, not measured.
