r07: clock trees, routing and GDS
=================================

Six runs took the placed design of r04 to a routed layout and GDS. Flow
figures are at SS in ``func`` after the stage named, sign-off figures from
``signoff run --only slack,electrical,clocks``.

====  ===========================================  ==================  ======================  =================  ==============  =======  ================
run   change                                       reached             setup WNS / TNS         hold SS / FF       overflow        DRC      cells / area
====  ===========================================  ==================  ======================  =================  ==============  =======  ================
A     tree and repair on the placement as given    global route fails  +22.3 ps / 0 (est.)     +24.7 / +7.7 ps    134k tracks                54,530 / 13,779
B     chains and scan-enable tree rebuilt from     global route        −92.5 ps / −2.51 ns     − / +6.8 ps        9,252                      56,344 / 13,927
      the final placement
C     15% routing reserve, setup and hold          global route        +21.5 ps / 0            − / +6.8 ps        1,447                      56,703
      repaired together
D     C in the flow, hold margin 6 ps              routed, no fill     +17.6 ps / 0            − / −0.3 ps        about 1,400     116
E     west pins along their tracks, LVT fillers,   GDS                 +22.0 ps / 0 (s/o)      +11.2 / +4.7 ps    about 1,200     0        58,151 / 14,084
      hold margin 12 ps
F     hold margin 18 ps                            GDS and views       +36.0 ps / 0 (s/o)      +23.7 / +11.5 ps   1,203           0        59,274 / 14,169
====  ===========================================  ==================  ======================  =================  ==============  =======  ================

Run A failed global routing (GRT-0116). Scan wiring was about a third of all
wire: the scan-input nets took 209k um and the scan-enable tree 64k um of
753k um. The chains had been stitched after the first placement, and the
timing-driven placement with the bit-slice columns then scattered their
flip-flops. Rebuilding the chains and the scan-enable tree from the final
placement (run B) cut the chain wire to 15k um and the total to 539k um.

Run B showed that a setup-only repair is undone where it costs hold, so run C
repairs setup and hold together, and lowers the routing reserve from the
platform's 25% to 15%. The 116 router violations of run D all came from
west-edge pins on M4 drawn across M4's horizontal tracks. Run E turns them
along their tracks and adds LVT fillers for the LVT rows. Routed wires took
about 7 ps of hold from the placed estimate, so run F repairs hold with an
18 ps margin.

Clock trees of run F: ``clk`` is built from LVT BUFx12f, BUFx8, BUFx6f and
BUFx4f sized for M5 wire, 762 buffers in 9 to 13 levels, with insertion delays
of 323, 240 and 194 ps at SS, TT and FF. ``ring_clk`` has 11 buffers and 84 ps
at SS. The tree's own skew is 8.5 ps, port-register skew 20.6 ps at SS
(limit 47.2) and the clock-pin slew at TT at most 29.3 ps (limit 60). Each
macro gets a BUFx12f beside its clock pin, fed from the ungated register
tree, so there is no separate macro tree.

Weaknesses left by run F:

* 7,313 hold buffers, which take the cells from 51,927 to 59,274 (+14%). Part
  of it comes from the macros, clocked up to about 70 ps after the register
  mean because the nearest ungated tap is 16 to 78 um away.
* 1,203 tracks over the 15% reserve (none over the real tracks), worst near
  macro pair 2 at 115%.
* The west pins are turned in the global-route stage, a workaround for the
  floorplan's pin shape.
* The CI netlist (``4_gpl``) has the first chains, and the final netlist the
  rebuilt ones, so the scan shift simulation must read the final netlist.
* The fast-corner libraries have XOR2 and XNOR2 arcs that the slow ones lack
  (STA-1122), and the timer passes those arcs by at FF.

After run F the buffers that the flow creates were renamed apart from their
nets, which the netlist reader of sign-off needs. The layout was rebuilt with
the same flow figures (setup +21.3 ps, hold +12.8 ps at the flow's extraction,
no router violations); the whole sign-off run in r08 reads that layout.
