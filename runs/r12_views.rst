r12: hand-off views and their read-back
=======================================

We wrote the hand-off views of the r08 layout and read each of them back as
the top will read it. The run used copies of ``6_final.odb``, ``.def``,
``.v`` and ``.gds`` from ``build/trogon_psw`` (``6_final.odb`` md5
``630cec07378a6c127907f11c98b61517``) in ``build/views_work/final``, at
commit f27b082, with four threads::

    make views views-readback views-readback-fails RESULTS_DIR=build/views_work/trogon_psw \
      VIEW_SOURCE=build/views_work/final FLOW_THREADS=4

It took 2 min 39 s and ended with every read-back passing and the deliberate
failure seen. Changes to other flow scripts that were not yet committed were
in the working tree. The view sessions read ``flow/settings.tcl``,
``flow/load.tcl`` and ``flow/reports.tcl`` from it, and no layout stage ran.

What the views lacked
---------------------

The abstract as the writer gives it has every signal pin as drawn and VDD
and VSS as supply pins on their M8 and M9 straps (7 and 8 on M8, 29 each on
M9). Its obstructions cover the whole die on M1 to M9 and on the four
implant layers, so M8 and M9 were closed over the supply pins. The
post-step ``scripts/view_lef.py`` now keeps the obstructions of M1 to M7 and
the implants, drops those of M8 and M9, and writes the supply pins from the
straps of the final DEF. It also compares each signal pin with the DEF and
fails on a pin that is missing, moved, turned or off the edge. The GDS
read-back confirms that M8 and M9 hold nothing but the supply pins.

The constraints that ``write_sdc`` gives put a load on the VDD and VSS ports,
which the netlist does not have, so a fresh session that read them with the
netlist gave two warnings of a port that does not exist. The view session now
leaves those two lines out. The copies of the flow's constraints without
``set_driving_cell``, which still source the sign-off helpers, moved out of
the views folder into ``view_parts``.

==================================  =====================================  ======================================
item                                before                                 after
==================================  =====================================  ======================================
abstract obstructions               M1 to M9, 4 implants                   M1 to M7, 4 implants
supply pins                         VDD, VSS on the M8 and M9 straps       the same, taken from the DEF's straps
view constraints, fresh session     2 warnings (VDD, VSS)                  none, no ``source``
scan chain lists                    none                                   8 chains, 8,571 flip-flops
notes on estimates, empty cells     none                                   ``views/notes.txt``
slice placement script              not copied                             copied when it exists
read-back                           none                                   ``make views-readback``
==================================  =====================================  ======================================

Read-back
---------

``make views-readback`` runs three sessions a corner and one for the GDS:

* The flat session reads the view netlist, the corner's SPEF and both view
  SDC files with nothing else of the flow. A warning while reading fails it,
  and so does a loaded net without parasitics. The 175 drivers without
  parasitics are spare full-adder outputs that drive nothing.
* The model session reads the abstract and the corner's Liberty into the
  router and timer, builds a top with one instance of the block, times it,
  then places the block on the tracks with 10 um round it and routes each of
  the 396 pins to a port on the top's edge.
* The model is compared with the flat netlist port by port (worst setup and
  hold slack, latest output arrival), under the budgets of ``func`` counted
  from the clock ports, since the model cannot show the reference register.
* The GDS is read in the open viewer and compared with the abstract.

======  ======================  ======================  =================  ===================  ==============
corner  func setup / hold       shift setup / hold      model against      routing to the       clock tree arcs
        (flat, ps)              (flat, ps)              flat, worst (ps)   pins                 of clk (ps)
======  ======================  ======================  =================  ===================  ==============
SS      +21.31 / +11.69         +5,207.61 / +3.28       0.67               396 nets, clean      259.85 to 334.14
TT      +195.14 / +12.80        +5,438.78 / +3.60       0.59               396 nets, clean      196.56 to 257.42
FF      +249.10 / +9.40         +5,565.85 / +2.64       0.36               396 nets, clean      159.84 to 215.48
======  ======================  ======================  =================  ===================  ==============

The flat slacks are not sign-off figures. They use the flow's extraction,
and the view constraints leave the inputs undriven, so input hold paths read
worse than in r08, where the inputs are driven by ``BUFx2_ASAP7_75t_R``. No
worst path of either mode passes a correction macro.

At each corner 376 ports agree within the 2 ps limit. The 18 ports under
``set_max_delay -ignore_clock_latency`` (``scan_in``, ``scan_out``,
``rst_n``, ``ring_rst_n``) are not compared. The flat netlist drops the
insertion delay on them, but the model keeps it in its arcs, so there the
two differ by the insertion delay by design.

The clock pins carry the insertion delay as clock tree arcs, and the
clock-to-output and setup arcs agree with the flat netlist, which times the
tree, so the models carry it. The arcs are not derated. The flat register insertion
at SS runs from 246.85 ps (early, 0.95) to 350.84 ps (late, 1.05), and the
model's arcs are 259.85 and 334.14 ps, which is the same range without the
derates. In the comparison the top derates the model by the block's 5%, as
it would any cell. In a trial session on the same views without that
derate, the ports differed by up to 26.6 ps.

Lines from ``build/views_work/trogon_psw/readback/`` and ``logs/``::

    obstructions: LVTN, LVTP, RVTN, RVTP, M1, M2, M3, M4, M5, M6, M7; dropped M8, M9
    drivers without parasitics: 175, none of them loaded
    clock clk insertion 246.85 to 350.84 ps
    clock clk at the macros 262.86 to 329.43 ps (estimate)
    routed 396 nets to the block's pins, report empty
    clock tree arcs at the smallest slew: clk 259.85 to 334.14 ps (flat 246.85 to 350.84 ps); ring_clk 47.83 to 53.60 ps (flat 45.44 to 56.28 ps)
    PASS readback model SS: 396 pins alike in abstract and model and routed clean; 376 ports agree with the flat netlist within 0.67 ps (limit 2.0 ps)
    398 pins with 469 shapes lie on drawn metal; M8 and M9 hold the supply pins alone
    PASS readback gds: top trogon_psw, 315.36 x 80.46 um as the abstract, 44 layers, macro cells fakeram_256x64 (8, empty)

GDS
---

The GDS has one top cell, ``trogon_psw``, whose bounding box is the
abstract's outline, 315.36 × 80.46 um. It has shapes on 44 layer and
datatype pairs, an estimate because the eight ``fakeram_256x64`` cells are
empty and their layers are not counted. Every pin shape of the abstract on
M4, M5, M8 and M9 lies on drawn metal. The notes file names the empty macro
cell and its eight instances.

Estimates
---------

* The clock arrival at the macros' clock pins, 262.86 to 329.43 ps at SS,
  rests on the macros' typical view and is an estimate. The insertion ranges
  above are over the register clock pins alone.
* The GDS layer count is an estimate, as the macro cells are empty.
* None of the port figures of the comparison rests on the macros, since no
  port's worst path passes one.

Failures seen
-------------

``make views-readback-fails`` cut the SS Liberty at half its size. The model
session for SS failed, because the Liberty reader stopped at line 13,144 on
an unterminated string, and the target passed. We also fed each of our other
checks a bad input once, by hand:

=========================================  ===================================================================
bad input                                  result
=========================================  ===================================================================
SS model written with ideal clocks         ``FAIL readback model SS: 891 faults``, setup off by about 266 ps
raw abstract with ``clk`` moved 48 nm      ``FAIL abstract: 1 pin faults``
abstract without one M9 strap of VDD       ``FAIL readback gds: M9 metal outside the supply pins``
netlist with chain 3 cut at 500            ``FAIL scan chain list: chain 3: ... has no input on the chain``
netlist with chains 1 and 2 crossed        ``FAIL scan chain list: chain 1 starts at scan_in[2]``
``constraints/func.sdc`` as a view         the views rule's test finds its ``source`` and ``at_mean_arrival``
=========================================  ===================================================================

Open
----

* The views are of the r08 layout. The flow is gaining a post-route ECO
  stage, and the views of its layout have not been written or read back.
* The top's supply grid was not joined to the M8 and M9 pins in the
  read-back, and the abstract leaves the V7 and V8 cuts under the straps
  unobstructed.
* Shift mode has no model, and ports under ``-ignore_clock_latency`` must be
  timed with the netlist.
* doc/integration.rst does not yet say that the top must derate the model,
  or that the view constraints apply to the netlist only because their port
  budgets use ``-reference_pin``.
