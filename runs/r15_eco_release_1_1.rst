r15: the release 1.1 ECO on the routed 1.0 database
====================================================

Release 1.1 adds STATUS bit 3 (doc/interface.rst, "Saturation event"). The
1.1 RTL is the frozen RTL with eco/rtl.patch, synthesized by the 1.0 script.
``eco/netlist_patch.py`` takes the cones of the added registers from that
netlist, and ``eco/saturation_eco.tcl`` builds them into the routed 1.0
database (``build/trogon_psw/6_6_eco.odb``, after the post-route repair and
before fill). The 1.0 scripts then fill it and write the GDS and the views.
We built it on a working tree of the commits from 85f1556 on, and ran the
sign-off groups logic, timing, layout and decks on each layout, the
project's own scripts, the clock report and the hand-off checks. The bench
of 1.1 was not ready yet, so the function checks were run later (r16).

Three things failed on the way, and each was fixed at its cause.

* Parasitics. The first layout passed timing, equivalence and the frozen
  checks, but ``parasitics`` failed on 56 nets at every corner::

      fail SS: 56 of 55415 loaded nets have no or partial parasitics (unrouted or open?): _00054_, _00057_, _00060_, _00067_, _00075_ and 51 more

  They were the four signal nets of each of the 14 added registers. The
  database keeps the netlist's escapes in flat names
  (``u_ring_node\/sticky\[1\]$_DFF_P_``), and the ECO had created the added
  registers without them, so their pins did not match between the netlist
  and the parasitics. The ECO now escapes the names as the 1.0 registers
  have them, and ``parasitics`` passes.
* Chains. ``check-utilization``, which runs the floorplan check on the final
  DEF, failed on its chain rule::

      chain 1: the synchronizer stage u_core_config\/u_event_ack_sync\/stage1\[2\]$_DFF_P_ feeds u_core_config\/u_event_ack_sync\/stage1\[1\]$_DFF_P_
      chain 7: the synchronizer stage u_ring_node\/u_event_req_sync\/stage1\[2\]$_DFF_P_ feeds u_ring_node\/u_event_req_sync\/stage1\[1\]$_DFF_P_

  Each added register went into its chain just ahead of its sibling, which
  split the new synchronizer pairs and one of the old. An added register
  whose sibling is a synchronizer's second stage now goes ahead of the
  pair, found as the flow's stitching finds first stages (data from a
  register of the other clock). The chains are then ``stage1[2]``,
  ``stage2[2]``, ``stage1[1]``, ``stage2[1]``, and the check passes.
* Size. The first patch copied 475 gates and loaded 454 nets of 1.0, 105
  and 154 over the plan's estimate. The review of the ECO plan (ER10)
  showed that the flag needs no accumulator bit below 11, because rounding
  decides saturation only at the odd values 32,767 and −32,769. With the
  flag written on bits 39 to 11, the patch copies 408 gates and loads 344
  nets.

Result
------

=============================  ==================  ==================
figure                         1.0 (r13)           1.1 (this run)
=============================  ==================  ==================
registers                      8,571               8,585
cells added by the patch                           424 (14 registers,
                                                   408 gates, 2 for the
                                                   changed register)
cells added by the repair                          33 (32 hold, 1 slew)
cells added, sign-off                              457 (goal 750)
cells resized, moved, removed                      0, 0, 0
nets rerouted, sign-off                            1,082 (goal 1,500)
placed cells                   51,508              51,965
hold buffers                   590                 622
setup, SS func, flow           +25.47 ps           +25.01 ps
hold, FF, flow                 +10.70 ps           +12.07 ps
setup, SS func, sign-off       +36.1 ps            +35.8 ps
hold, FF, sign-off             +9.9 ps             +9.1 ps
power on the workload          71.5 mW             71.4 mW
IR drop, worst rail            4.41 mV             4.41 mV
router violations, DRC         0, 0                0, 0
=============================  ==================  ==================

The flow's figures are those of the ECO stage's last timing report on
extracted wires. The sign-off figures of 1.1 are those of the run on this
layout; the clean rebuild of r16 gave the same layout.

The ECO stage takes 35 s on eight threads, the fill and final database
about 5 minutes. The 32 hold buffers of the repair pad endpoints that met
hold by less than the 6 ps margin: 7 on chain links of the added
registers, 1 on a port path and 24 on register paths
(``scripts/hold_classes.py``, 164 → 171, 293 → 294, 133 → 157). The largest
move of legalization was 7.3 um, for 22 of the new gates that found no free
site nearer.

What the checks held:

* ``frozen``: ports, pins, pin order, outline, placement and the clock tree
  are those of the 1.0 layout, with the 14 added flip-flops as the listed
  exceptions of the tree.
* ``equiv``: the ECO netlist equals the resynthesized 1.1 netlist, and
  ``rtl`` equals it to the 1.1 RTL.
* Own scripts on the 1.1 layout: scan shift through all 8 chains with 8,585
  flip-flops, the four-state reset on the 1.1 RTL and netlist, SLVT 0%,
  columns (4,125 registers, the five lane flags among them), utilization of
  the 1.0 floorplan 51.95%. Clock report at SS: ``clk`` insertion 393.3 ps,
  port-register skew 15.6 ps (1.0: 393.1 ps and 15.8 ps).
* Hand-off: the views were read back at SS, TT and FF, the slice-placement
  script passed on the block and the flat test top and failed on its bad
  inputs, and the 1.1 abstract equals that of 1.0 pin for pin
  (``eco/compare_abstract.py``), which fails on a copy with one pin moved.

The layout picture of 1.1, with the added cells drawn black, is
doc/layout_1_1.png (``make picture-1.1``).
