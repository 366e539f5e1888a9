r01: first synthesis and trial placement, four lanes
=====================================================

The first full-size synthesis of the RTL at ``LANES`` = 4 gave 37,482 cells,
7,751 of them registers (11,043 um²), at the slow corner with RVT and LVT.
The floorplan script sized the core from it at a starting utilization of
52.00% with the scan netlist: 301.32 × 75.33 um (4:1), die 303.48 × 77.49 um.
Scan swap, power grid, global placement, chain stitch, detailed placement and
the bit-slice column placement then ran in about two minutes.

Timing at SS with ideal clocks, 5% OCV, 28 ps uncertainty, scan flip-flops
and clock gates in place:

=====================================  ============  ==========
point                                  WNS (ps)      TNS (ns)
=====================================  ============  ==========
global placement, before repair        −573.6        −119.3
placement finished, ``func``           +46.4         0
placement finished, ``shift``          +5,218.5      0
=====================================  ============  ==========

The worst path at the end runs inside a lane multiplier, from
``g_lane[3].u_lane/correction_operand[20]`` to ``im_re_low[24]``, through 23
cells. The large miss before repair comes from the bit-slice columns: an
unconstrained timing-driven placement of the same netlist read −1.6 ps. Repair
brought the columns back to +46.4 ps for about 3,000 extra cells.

Placed standard cells came to 48,347 (RVT 67%, LVT 33%, SLVT 0%), with 966
taps and 1,838 end cells, and 546 buffers in the ``scan_en`` tree. The static
drop estimate of the power grid at this stage (slow corner, 0.2 input
activity, 3 mW a macro) was 0.96% on VDD and 1.51% on VSS.

Not checked at this stage: clock trees, hold, the fast corner, routing.
