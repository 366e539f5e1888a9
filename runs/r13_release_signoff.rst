r13: sign-off of release 1.0 from a clean checkout
==================================================

We cloned commit 3db32e4 into an empty folder beside the locked limits, with
no build folder, and ran::

    make signoff SIGNOFF_ARGS=--record

It rebuilt every stage from synthesis to the GDS and the views, ran the
whole sign-off with ``--record``, the project's own scripts, the clock
report and the mutant proofs, and took 44 min 23 s. The sign-off run ended
in SIGNOFF PASS, and every own script passed. The run wrote the figures of
runs/signoff.csv, which is committed from it. The final DEF is identical to
that of layout x15 of r09, which was built from the same flow in a working
tree.

Afterwards, on the same build, we ran ``make views-readback``,
``make views-readback-fails``, ``make slice-placement-check``,
``make slice-placement-check-fails`` and ``make route-demand``, which all
passed, and ``make picture picture-placed PICTURE_RUN=r13``, which drew
doc/layout.png and doc/layout_placed.png. The release bars were run next
(r14).

Sign-off
--------

The closing lines of the run (runs/excerpts/r13_signoff.txt)::

    PASS  slack        36 of 36 items passed, 576 s
    PASS  ir           2 of 2 items passed, 1652 s
    PASS  mutants      2 of 2 items passed, 1734 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS trogon_psw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that records. Before it, a run on the
same flow without ``--record`` (layout x15, r09) passed every check but
``record``, whose figures the closure had moved.

==============================  =========================  ==================================
figure                          value                      note
==============================  =========================  ==================================
setup, func, SS / TT / FF       +36.1 / +186.6 / +241.2    5% OCV, extracted
                                ps
hold, func, SS / TT / FF        +24.5 / +15.9 / +9.9 ps
setup, shift, SS                +5,205 ps
hold, shift, FF                 +9.9 ps
port-register skew, SS          18.5 ps                    limit 47.2 ps
clock slew                      28.6 ps                    limit 60 ps at TT
placed cells                    51,508                     590 hold buffers
cell area                       7,816 um²                  macros 5,618 um²
wire                            636,739 um, 683,248 vias   M2 to M7
router violations, DRC          0, 0
IR drop, worst rail             4.41 mV (0.63%)            6.0 mW a macro, estimate
power on the workload           71.5 mW                    macros 48.0 mW
rebuild                         4,286 cycles               limit 5,520
coverage, lines and branches    100%, 100%
mutants, all and control        96.7%, 85%
==============================  =========================  ==================================

The macros have a typical timing view only, so slacks of paths through them
and the drop are estimates. The drop analysis took 6.0 mW for each macro,
the 3.0 mW that the macro's Liberty gives on the workload plus the 3 mW of
the limits (doc/plan.rst). VSS dropped 4.24 mV. The block keeps within
its 7 mV share, and 9.59 mV of the 14 mV limit is left to the top.

Own scripts, clock report and proofs
------------------------------------

::

    PASS scan shift: 8 chains, 8571 flip-flops, every bit out as shifted in
    PASS four-state reset: no unknown control output in 1529 core and 140 ring samples (RTL)
    PASS four-state reset: no unknown control output in 1529 core and 140 ring samples (6_final.v)
    PASS SLVT share: 0.00% of 51508 cells (limit 28%) in 6_final.def
    PASS columns: 4120 registers in 5 lane and 4 slot columns (2840 lane, 256 output, 1024 row_buffer) inside their columns (6_final.def)
    PASS utilization: 51.95% (target 52%) in 2_floorplan.def
    PASS clock clk at SS: insertion 393.1 ps mean over 8454 registers (275.1 to 420.0), port registers 585 with mean 385.5 ps and skew 15.8 ps (limit 47.2)
    PASS clock clk at FF: insertion 222.7 ps mean over 8454 registers (161.2 to 242.7), port registers 585 with mean 220.1 ps and skew 10.6 ps (limit 47.2)
    mutant proofs: 17 99 101 proved equal to the frozen RTL
    mutant proofs: 3 refuted, as it must be

The clock report's skew is that of the flow's extraction. Sign-off reads
18.5 ps for the same registers.

Layout figures
--------------

=====================================  ===================================================
figure                                 value
=====================================  ===================================================
hold buffers by class                  macro inputs 0, chain links 164, port paths 293,
                                       crossings 0, register paths 133
macro clock lead at FF (placement)     32.9 to 46.0 ps ahead of the launching registers
chain links                            7,946 inside a leaf of the tree, 543 between
                                       leaves, chain wire 38,162 um
ECO stage                              342 cells changed (252 hold buffers), 646 nets
                                       rerouted, no router violation
global route over the 15% reserve      91 gcell edges by one track each, tightest at
                                       (133.4, 31.9) um, 112%
=====================================  ===================================================

``make route-demand`` compared the detailed routes with the global plan on
each gcell edge. On the edges that the plan filled to 85% of their tracks or
more, the routes crossed at most 2 tracks more than planned on M2 and one
more on M4 and M6, the figures that doc/plan.rst derives the reserve from::

    layer   edges plan >= 85%  routed there, mean    p99    max  routed over plan, p99    max
    M2      47859         134               46.1% 101.5% 101.5%                  13.5%  13.5%
    M4      52986          80               82.1% 101.1% 101.1%                   8.4%   8.4%
    M6      67409         165               87.4% 101.1% 101.1%                  11.2%  11.2%

Views and their read-back
-------------------------

``make views`` wrote the GDS, the abstract, Liberty and SPEF at SS, TT and
FF (one session a corner), the netlist, the chain list, the SDC of each
mode, the notes and the slice-placement script. The read-back passed in
every corner::

    PASS readback model SS: 396 pins alike in abstract and model and routed clean; 376 ports agree with the flat netlist within 0.66 ps (limit 2.0 ps)
    PASS readback model TT: 396 pins alike in abstract and model and routed clean; 376 ports agree with the flat netlist within 0.61 ps (limit 2.0 ps)
    PASS readback model FF: 396 pins alike in abstract and model and routed clean; 376 ports agree with the flat netlist within 0.46 ps (limit 2.0 ps)
    PASS readback gds: top trogon_psw, 315.36 x 80.46 um as the abstract, 44 layers, macro cells fakeram_256x64 (8, empty)

The flat sessions read the netlist with the SDC views, whose inputs are
undriven, so their input hold paths read worse than sign-off's, which drives
each input with ``BUFx2_ASAP7_75t_R``: −11.00, −8.68 and −6.96 ps at SS, TT
and FF, each at ``u_row_buffer/input_data[20]``. doc/integration.rst states
what the top must bring. ``make views-readback-fails`` saw the model session
fail on a cut Liberty file. The GDS layer count is an estimate, since the
macro cells are empty.

Slice placement
---------------

``make slice-placement-check`` passed on the final block, where the script's
geometry agrees with the flow's, and on a flat top with three copies, where
one lane register moved out of its column was placed back. The failing
cases of ``make slice-placement-check-fails`` failed as they must::

    PASS slice placement: 4120 registers of 1 copy inside their columns, 0 placed (6_final.odb)
    PASS slice placement: 12360 registers of 3 copies inside their columns, 1 placed (flat_top_moved.def)
    FAIL slice placement: 1 of 12360 registers outside their columns (flat_top_moved.def)
    FAIL slice placement: 3552 of 12360 registers outside their columns (flat_top.def)

What this run does not cover
----------------------------

* No flat timing with a top, so the 6 ps hold allowance is not measured.
* Mutant 93 has neither a proof nor a test (r10).
* The global route exceeds its reserve on 91 gcell edges (r09).
