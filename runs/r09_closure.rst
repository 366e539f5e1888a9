r09: closure at the causes
==========================

The layout of r07 and r08 passed sign-off, but part of it rested on margin:
a hold margin of 18 ps, 7,312 hold buffers, a global route over its reserve
on 1,203 tracks, west pins turned by the router stage, no post-route ECO and
an IR drop over the block's share. We took each at its cause in a series of
full flow runs, each from synthesis to GDS on eight threads, in working trees
of the flow as it then stood. The flow changes that held are committed in
572011d, 135c1b9, d92ebc8, e67b5c1, a293000 and d0fe6d2. The figures below are the
flow's own (its extraction, SS for setup and FF for hold, worst over both
modes). Sign-off figures of the final layout are in r13.

Runs
----

=====  =============================================  =======  ======  =======  ======  =======  ============
run    change against the run before                  hold     cells   setup    hold    over     result
                                                      buffers          (ps)     (ps)    reserve
=====  =============================================  =======  ======  =======  ======  =======  ============
r07F   starting point (hold margin 18 ps)             7,312    59,274  +36.0    +11.5   1,203
x1     ECO stage, hold margin 6 ps, macro lead        5,712                                      shift scenes unannotated
x2     extraction read into every scene, lead at FF,  3,814    55,106  +41.0    +10.4   141
       M7 straps over the macros, routability-driven
       placement
x3     tree skew bound 10 ps                                                                     no effect, the layout of x2
x4     gated branches balanced to the ungated tree                                               dropped, more chain-link buffers
x6     chains leaf by leaf behind the tree            2,215    53,513  +26.6    +12.7   194
x7     x6 with timing-driven placement only           2,366    53,687  +28.0    +10.5   128
x8     M6 straps 0.16 um, 12 taps timed a macro       2,055    53,553  +33.7    +10.6   95
x9     crossbar column registers in their slot                                          264      dropped, stopped at global placement
       columns, row vectors beside the macros                                                    (WNS −320 ps, wire +39%)
x10    row vectors beside the macros only                                               121      dropped, stopped at global route
x11    chains by 8 ps arrival groups, latest first    1,866    52,767  +25.1    +11.5   90
x12    no hold repair on the global-route estimate    1,271    52,172  +23.8    +11.6   90       kept
x13    x12 with M6 straps halved over the macros                                        235      dropped, stopped at global route
x14    x12 without hold repair before routing         1,237    52,127  +26.2    +10.0   103      not taken
x15    x12 with each leaf's registers kept in one     590      51,508  +25.4    +10.7   91       final flow
       chain and strip
=====  =============================================  =======  ======  =======  ======  =======  ============

"Over reserve" counts the gcell edges of the first global route whose
planned use exceeds the capacity that the 15% reserve leaves. No figures of
a run x5 were kept. The setup and hold of r07F are sign-off figures (r08).

Outline
-------

flow/floorplan.tcl sized the core from the netlist's cell area at every run.
The core is now the frozen 313.20 × 78.30 um (5,800 sites, 290 rows) with the
1.08 um margin, so the die is 315.36 × 80.46 um (25,374 um²). The starting
utilization of 52% is measured on the floorplan, and the stage stops when it
drifts by more than half a point. The floorplan check compares the core and
die with the frozen figures and fails on a taller die in
``make check-floorplan-fails``. The scan netlist gives 51.95%.

Hold buffers
------------

We counted the hold buffers of each final netlist by the class of path that
they delay (``scripts/hold_classes.py``):

==================  ======  ======  =====  ======  =====
class               r07F    x8      x11    x12     x15
==================  ======  ======  =====  ======  =====
macro inputs        1,559   63      3      0       0
chain links         4,414   1,276   1,022  805     164
port paths          376     303     326    297     293
crossings           0       0       0      0       0
register paths      963     413     515    169     133
total               7,312   2,055   1,866  1,271   590
==================  ======  ======  =====  ======  =====

* Macro inputs. The macro model asks 50 ps of hold at every input at every
  corner, and r07 clocked the macros up to 70 ps after their launching
  registers from the nearest ungated tap. Each macro clock buffer is now fed
  from the net of the ungated tree, within 120 um, that puts the macro's
  early arrival at FF 40 ps ahead of the mean of its 75 launching registers,
  chosen by timing among the 12 nets nearest in arrival. In x12 the macros
  are 32.9 to 46.0 ps ahead at FF on the placement estimate, and no macro
  input needs a hold buffer. On extraction the worst hold slack into a
  macro is +27 ps at FF and the worst setup slack +351 ps at SS. The 40 ps are derived in doc/plan.rst.
* Chain links. The chains were stitched before the tree, so a link could
  join any two leaves. They are now stitched behind the tree, leaf by leaf
  (x6), and in each strip the leaves are taken in groups of 8 ps of early
  arrival at FF, latest first (x11), so that a link from one group to the
  next launches later than it captures. A link between two leaves carries
  the 5% derate on both unshared branches of the tree, about 15 ps at FF,
  which the groups do not cover, so the number of such links decides the
  count. In x12, 1,753 of the 8,505 links joined two leaves, because the
  bands and strips were cut by each register's height and split most leaves
  two or three ways. Cutting them by the height of the leaf instead (x15)
  keeps a leaf in one chain: 543 links join two leaves, 114 of them have
  buffers, and the 7,946 links inside a leaf have none. The chains' wire
  grew from 23,266 um (x8) to 38,162 um. Lock-up latches were not tried,
  since every link is on one clock.
* Register paths. These fell with the 6 ps margin and with the end of the
  repair on the global-route estimate (x12): on the same layout that
  estimate read the worst hold at −20.3 ps, and extraction after routing
  read −5.8 ps.
* Port paths. Their minimum delays are 0 against the mean clock arrival,
  so an input captured on a late leaf needs delay. They are left as the
  port budgets ask.

The margin is now 6 ps past the 8 ps uncertainty, the allowance for flat
timing inside the top (doc/plan.rst). No margin is kept for the routes,
because the last repair runs on extracted wires. Hold is repaired on the
placement estimate after the tree (488 buffers in x12) and on extraction in
the ECO stage (751 buffers). x14 left it all to the ECO stage and ended
within 34 buffers of x12, but its ECO rerouted 2,165 nets instead of 1,663,
so x12's split was kept.

Routing reserve
---------------

The overflow of r07 lay at the inner macro pairs, on the horizontal layers.
We read the 636 nets through the crowded gcell edges of x8: 231 are driven by
row-buffer registers, 75 by macro outputs or their address and enable
registers, 49 carry write data to a pair, and 32 leave the crossbar's
cross-column stage. The crossbar takes every column's row entries to every
lane, so this traffic crosses the pairs. Over a macro only M6 runs east and
west, and the hottest edges (capacity 7, use 8) lie over the pin edges of
pairs 1 and 2.

Three changes at that cause were tried and missed:

* x9 placed the crossbar's column registers (``column_start``,
  ``column_broadcast``) in their slot columns beside the pairs, as the
  architecture's north band has them. The cross-column select then drew its
  four inputs from the whole die, wire grew by 39% and global placement
  ended 320 ps short, so the run stopped there.
* x10 laid the row-buffer vectors beside the pairs instead of under them.
  Wire grew by 5% and the edges over the reserve rose to 121.
* x13 halved the M6 straps over the macros, with a macro grid M6 at 10.8 um.
  The placement moved and the edges over the reserve rose to 235.

The best is 90 edges over the reserve in the first global route of x12 (91
in x15), each by one track. The tightest area was at (210.9, 55.9) um over
pair 2 at 113% in x12, and at (133.4, 31.9) um under pair 1 at 112% in x15.
After the setup repair 466 edges are over it in x12 and 305 in x15. Detailed routing ends with no
violation. The reserve itself is derived in doc/plan.rst from the track use
of the routes against the global plan (``make route-demand``). This item is
open. The run-to-run spread of this count (90 to 235 between runs whose
congestion should differ little) shows that it moves with placement noise as
much as with the changes.

West pins
---------

The floorplan drew every pin as an upright bar, and the global-route stage
turned the west-edge M4 pins to lie along their horizontal tracks. The
floorplan now draws each pin along its layer's direction (8 widths long, one
wide), the workaround is gone, and the floorplan check faults a pin drawn
across its tracks (seen failing in ``make check-floorplan-fails``).

Post-route ECO stage
--------------------

``flow/eco.tcl`` reads the routed database, extracts it, writes the SPEF and
reads it into every scene, and repairs design rules, setup (margin 0) and
hold (margin 6 ps) at SS and FF in both modes. Unchanged cells are locked
during legalization, so that only the new and resized cells move. The wires
of every net that touches a changed cell are taken off and routed again in
detail, antennas are repaired, and the bit-slice column check runs before
``6_6_eco.odb`` is written. The fill stage, the GDS and the views read it. In
x12 the ECO changed 901 cells, 751 of them new hold buffers, rerouted 1,663
nets and converged from 177 router violations to none. In x15 it changed
342 cells (252 hold buffers) and rerouted 646 nets. The first try (x1)
read the SPEF into the corners only, which left the shift scenes without
parasitics and cost about 2,000 needless buffers.

IR drop
-------

The macros bring their supplies out on M4 bars, which M5 straps at 1.08 um
pick up. In r08 the current of each macro reached them through the core
grid's single M7 strap of each net above it, and the drop peaked over the
macros at 7.2 mV (1.03%). The macro grid now has its own M7 straps, 0.544 um
at a 5.4 um pitch, joined to M6 and M8. The sign-off drop analysis uses the
power of its own report on the workload, 6.0 mW in each macro (48.0 mW in
all), twice the 3 mW that the specification assumes. A drop run on x2 read
3.90 mV on VDD and 3.36 mV on VSS. The figure of the final layout is in r13.

Sign-off of the final flow
--------------------------

A whole sign-off run on the x15 layout, in its working tree, passed every
check but ``record``, whose figures the closure moved (cell area 7,816 um²
against 8,466 recorded, wire 636,739 um against 654,830). It read setup
+36.1 ps at SS, hold +9.9 ps at FF, an IR drop of 4.41 mV (0.63%) with
48.0 mW in the macros, and 51,508 cells. The run from a clean checkout that
records the figures is r13.

What was not run
----------------

* Sign-off figures of x1 to x14 other than the drop run on x2. The flow's
  setup figures read 10 to 15 ps below sign-off's.
* A flat run with a top, so the 6 ps allowance rests on the sign-off
  command's notes, not on a measurement here.
