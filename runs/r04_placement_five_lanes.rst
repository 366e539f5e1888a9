r04: placement at five lanes
============================

With ``LANES`` = 5 the flow ran from synthesis through detailed placement on
commit 309cbaf. Synthesis gave 42,598 cells and 8,571 registers. The
floorplan script sized the core at 313.20 × 78.30 um for 51.95% starting
utilization with the scan netlist.

Timing at SS, ideal clocks, 5% OCV, 28 ps setup uncertainty, scan flip-flops
and clock gates in place:

=====================================  ============  ==========
point                                  WNS (ps)      TNS (ns)
=====================================  ============  ==========
global placement, before repair        −78.2         −2.61
placement finished, ``func``           +49.6         0
placement finished, ``shift``          +5,233.8      0
=====================================  ============  ==========

The worst ``func`` endpoints are lane partial-product registers
(``g_lane[*].u_lane/re_re_low``, ``im_im_high``), fed from the lane operand
registers through the 16 × 9 and 16 × 8 partial products. Placed standard
cells: 51,927, with 2,895 taps and end cells. RVT and LVT only (12,710 LVT
cells, no SLVT). The grid's drop estimate at this stage, not the sign-off
figure, was 8.2 mV on VDD and 6.9 mV on VSS at the slow corner.

The layout picture (doc/layout.png) shows the logic pulled towards the middle
of the south band and empty rows at the west and east ends under the outer
macro pairs. That does not hurt timing here, but it leaves long wires from the
outer pairs' read registers to the lanes, and it is the first thing to look
at after the clock tree.

Not checked at this stage: clock trees, hold, the fast corner, routing and
congestion.
