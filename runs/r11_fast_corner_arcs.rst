r11: XOR2 and XNOR2 arcs at the fast corner
============================================

The flow's timer warns STA-1122 when it reads the FF libraries after the SS
ones, and r07 notes that it passes the extra XOR2 and XNOR2 arcs by at FF. We
checked whether sign-off times those arcs at FF. It does, so no pending row
and no own check were added.

Arcs in the libraries
---------------------

We read the XOR2 and XNOR2 cells (xp5, x1 and x2, in R, L and SL) of the
``SIMPLE`` Liberty files at SS, TT and FF. Every cell has the same four
conditional arcs at every corner, all of timing type ``combinational``:

=====  ================  ===============  ===============
arc    sense             when, XOR2       when, XNOR2
=====  ================  ===============  ===============
A→Y    positive_unate    ``!B``           ``B``
A→Y    negative_unate    ``B``            ``!B``
B→Y    positive_unate    ``!A``           ``A``
B→Y    negative_unate    ``A``            ``!A``
=====  ================  ===============  ===============

Only the RVT file at FF adds two arcs to each of its six cells, A→Y and B→Y,
``non_unate``, ``combinational`` and without a condition. These are the 12
arcs that SS and TT lack. The LVT and SLVT files at FF have the four arcs
alone. The RVT FF file of the platform, ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``,
is a link to a later release (``..._nldm_250407``), which is where the extra
arcs come from.

Each unconditional arc copies the tables of one conditional arc and applies
them to both input edges. In x1 and xp5 all four tables are those of the
negative-unate arc. In x2 the rise tables are the negative-unate ones and the
fall tables the positive-unate ones. The copied table can be slower or faster
than the arc it stands beside, so the extra arcs can lower both setup and hold
slack.

The final netlist holds 956 RVT instances of these cells (565 XOR2x2, 62
XOR2x1, 291 XNOR2x2, 38 XNOR2x1) and 244 LVT ones. The xp5 cells are not
used.

What sign-off reads at FF
-------------------------

Sign-off times each mode and corner in a session of its own. The FF session
of the r08 whole run (``build/signoff/trogon_psw/timing/func/FF/sta.tcl``)
reads FF libraries and the macro's only, the RVT ``SIMPLE`` FF file among
them, so the linked cells are the FF cells with all six arcs. Its log holds
no STA-1122, only this line twice::

    [WARNING STA-1010] No common period was found between clocks clk and ring_clk.

None of the paths in its reports (the five worst per group) passes through
an RVT XOR2 or XNOR2, so we compared endpoint slacks instead, which the
session lists for every endpoint.

Test
----

We timed the routed layout that the r08 run read (flow of bf30f56) at FF
alone, once with the platform's libraries and once with a copy of the RVT
``SIMPLE`` FF file without the 12 unconditional arcs. We kept the slacks of
the 1,150 timed endpoints in the fanout of the RVT XOR2 and XNOR2 instances
(func mode, parasitics extracted with the platform's rules). This was done
twice, in the flow's timer with ``make layout-script`` (four threads) and in
OpenROAD reading the DEF, which is the timer sign-off uses.

=================  ==================  ==================  =============
timer              setup slacks moved  hold slacks moved   largest drop
=================  ==================  ==================  =============
flow's timer       439                 249                 11.3, 11.6 ps
OpenROAD           413                 235                 11.3, 7.3 ps
=================  ==================  ==================  =============

The worst slack over these endpoints does not change (250.7 ps setup and
23.3 ps hold in OpenROAD). Some endpoints that move most, in ps:

=======================================  =====  ==============  ===========  ========
endpoint (D pin)                         check  without arcs    with arcs    sign-off
=======================================  =====  ==============  ===========  ========
``g_lane[4].u_lane/re_re_high[11]``      setup  482.1           470.8        467.4
``g_lane[3].u_lane/product_re[14]``      setup  556.6           545.7        543.5
``g_lane[4].u_lane/re_im_low[21]``       hold   117.1           109.8        111.1
``g_lane[2].u_lane/re_re_high[9]``       hold   141.5           135.2        137.2
=======================================  =====  ==============  ===========  ========

The first two columns are the OpenROAD runs, the last is the r08 FF session.
On the first endpoint the path runs through ``_70802_`` (XOR2x2, RVT), whose
B rise to Y rise takes the unconditional arc. The stage reads as follows with
the arcs and then without them (cap, slew, delay, time)::

    0.9282    8.0141   34.9353  624.0308 ^ _70802_/Y (XOR2x2_ASAP7_75t_R)
    0.9282    8.0141   23.6540  612.7495 ^ _70802_/Y (XOR2x2_ASAP7_75t_R)

On the third, the hold path takes B fall to Y fall of ``_79736_`` (XNOR2x1,
RVT) in 9.7 ps through the unconditional arc. Without it the earliest path
goes B fall to Y rise in 12.3 ps, then 23.7 ps through the next XNOR2.

Over all 1,150 endpoints sign-off lies 3.6 ps below our OpenROAD setup
slacks with arcs (standard deviation 1.9 ps) and 0.4 ps above the hold
slacks (1.3 ps). Our extraction is not the one sign-off makes, which accounts
for that spread. If sign-off passed the arcs by, it would show the slacks
without arcs, and its difference to our slacks with arcs would rise by 1 ps
for each ps that the arcs take, a slope of −1. The fitted slope is
−0.05 ± 0.03 for setup and −0.07 ± 0.04 for hold, so sign-off times the arcs
at FF.

In shift mode only 270 of these endpoints are timed, and the arcs move six
setup slacks by 0.04 ps and no hold slack, so shift neither shows nor needs
the arcs.

The flow's timer
----------------

We also timed a later rebuild of the layout (from a working tree with flow
edits not yet committed) in the flow's timer, once in an SS and FF session as
the repair stages run, and once at FF alone with and without the arcs. The
arcs move 380 setup and 227 hold slacks of the 1,135 endpoints, by up to 10.6
and 8.6 ps. On those endpoints the FF scene of the two-corner session equals
the FF-alone run without arcs within 0.01 ps, and elsewhere the two sessions
agree within 1 ps. The flow's repair and reports at FF therefore pass these
arcs by, as r07 says, while sign-off does not.

Open
----

* The flow's FF figures on paths through RVT XOR2 and XNOR2 cells can be up
  to about 12 ps optimistic. On the r08 layout the least hold slack on those
  endpoints is 23.3 ps, and sign-off's worst hold at FF (11.5 ps) lies
  elsewhere. The flow was left as it is.
* The evidence is by endpoint slack. No sign-off path report through one of
  these cells was seen, and no fresh sign-off run was made.
* The comparison covers func mode at FF. TT and SS lack the arcs in every
  library, so nothing is passed by there.
