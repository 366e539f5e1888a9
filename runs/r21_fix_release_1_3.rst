r21: the release 1.3 fix in metal on the routed 1.2 database
============================================================

``make build/trogon_psw_1_3/6_final.odb`` copies the final 1.2 database and
its parasitics to ``build/trogon_psw_1_3`` and runs
``eco/revision_eco.tcl`` with the table ``eco/revision_patch.txt``. We ran it
at commit bf9a873 on the 1.2 layout that r20 rebuilt; r22 rebuilt the same
stage from a clean checkout. The stage log's main lines are in
runs/excerpts/r21_fix.txt.

Choice of spares
----------------

The table names 24 taps of the 1.2 netlist, three registers and 24 gates.
The stage checked that each tap is still driven by the pin the table names,
took the flip-flops, then the gates in the table's order, and swapped gates
between spares while their connections shortened (883.2 to 859.5 um)::

    register u_ring_node/control[3]$_DFFE_PP_     spare spare_3_dff_0    island 3     6.0 um from u_ring_node/control[2]$_DFFE_PP_
    register u_ring_node/snapshot[35]$_DFFE_PP_   spare spare_1_dff_0    island 1    32.2 um from u_ring_node/snapshot[34]$_DFFE_PP_
    register u_core_config/copy[35]$_DFFE_PP_     spare spare_3_dff_1    island 3    14.4 um from u_core_config/copy[34]$_DFFE_PP_

======  ======================================================================================
island  spares used (function)
======  ======================================================================================
0       oai (``snapshot_next``), nor_0 (``revision_out``), nor_1 (``out_next_0_n``),
        inv_0 (``out_next_0``)
1       dff_0 (``snapshot[35]``), nor_1 (``read_next_1_n``), inv_0 (``read_next_1``),
        nand_1 (``response_high_n``)
2       nand_1 (``control_read_n``), oai (``read_next_3``), nand_0 (``revision_n``),
        inv_1 (``read_bit_3_n``), nor_1 (``revision_high``), aoi as a NOR2
        (``revision_bottom``), nor_0 (``revision_take``), tie_high
3       dff_0 (``control[3]``), dff_1 (``copy[35]``), aoi (``control_next``),
        oai (``copy_next``), nand_0 (``revision_low_n``), nand_1 (``control_data_n``),
        nor_0 (``read_next_0_n``), inv_0 (``read_next_0``)
4       nand_0 (``copy_data_n``), nor_1 (``empty_flagged``), nor_0 (``mismatch_any_n``),
        inv_1 (``mismatch_any``)
======  ======================================================================================

The condition-4 gates and the copy's NAND2 sit on island 4, within 3.2 um
of the mean of the pins they join, and the copy's OAI22 on island 3. The
reach guard kept a NAND2, an AOI22 and an OAI22 unused on island 4 and a
NOR2 on island 3, and the ring side then took seven gates on islands
0 and 1. ``spare_2_inv_0`` was set aside: in a first route its output's
access moved the CLK via of ``event_acknowledge[1]``, which abuts it, and
the stage stopped on the changed M1 shape. The run before the reach guard
passed every stage check but left 557 cells over 30 um from an island with
an unused NAND2, NOR2, AOI22 and OAI22 in the north-west corner, which the
spare check failed.

Spare flip-flops that the west strip keeps::

    spare_0_dff_0    island 0   ring_clk ungated                                    clknet_leaf_0_ring_clk
    spare_0_dff_1    island 0   clk      g_lane[0].u_lane/u_lane_gate/u_icg         clknet_leaf_2__09087_
    spare_1_dff_1    island 1   clk      ungated                                    clknet_leaf_29_clk
    spare_2_dff_0    island 2   ring_clk ungated                                    clknet_leaf_8_ring_clk
    spare_2_dff_1    island 2   ring_clk ungated                                    clknet_leaf_8_ring_clk
    spare_4_dff_0    island 4   clk      ungated                                    clknet_leaf_31_clk
    spare_4_dff_1    island 4   clk      ungated                                    clknet_leaf_31_clk

Route and checks
----------------

The 57 changed nets, the tapped nets among them, lost their wires and were
routed again on M2 to M7 from their pins' V1 vias::

    cells: 121476, none moved, resized, added or removed; taps and fill each in its place
    router: 57 nets rerouted, 57 of them changed and 0 neighbours
    frozen layers M1 M8 M9: 198568 shapes; supply wiring unchanged
    router violations: 0

============  ==============  ==============  =========  ==============  =============
layer         wire before um  wire after um   change um  vias up before  vias up after
============  ==============  ==============  =========  ==============  =============
M1            0               0               0          198,544         198,569
M2            87,959.0        87,986.8        +27.8      266,919         266,981
M3            133,533.6       133,601.6       +68.0      113,689         113,756
M4            152,888.4       152,983.0       +94.6      63,806          63,856
M5            81,030.5        81,437.0        +406.4     32,909          32,925
M6            158,516.5       158,535.7       +19.2      20,265          20,273
M7            29,944.8        30,081.2        +136.4     0               0
M8, M9        unchanged
============  ==============  ==============  =========  ==============  =============

The router kept most access vias, moved 54 within their pins and added 25
on pins that were open, each pad on its own pin's M1. No antenna violation
was found. The snapshot's hold select ``_44602_`` now runs to island 0 and
grew from 0.6 to about 67 um.

Slack
-----

Slack in ps, read on the 1.2 parasitics before the change and on those
extracted from the fix after it, on the pins that the fix loads or moves.
Setup is at SS and hold at FF, mode func:

===================================  ==============  =============  ================  ===============
pin (what it carries)                setup before    setup after    hold before       hold after
===================================  ==============  =============  ================  ===============
``_78673_/Y`` (copy load)            239.65          215.78         81.06             60.80
``rebuffer6526/Y`` (copy clear)      322.51          319.21         91.17             91.20
``_79449_/Y`` (~strobe_empty)        498.08          433.24         109.25            115.46
``_79450_/Y`` (mismatch term)        397.43          350.09         93.07             111.14
``_79451_/A1`` (mismatch OA211)      397.43          350.09         93.07             78.17
``input10556/Y`` (ring data 3)       5,499.81        5,418.78       25.04             28.08
``_78601_/Y`` (snapshot hold)        9,537.64        9,454.76       81.89             83.52
``read_low[0]/D``                    5,365.65        5,274.83       51.53             71.63
``read_low[1]/D``                    5,370.16        5,273.74       38.41             66.27
``read_low[3]/D``                    5,286.30        5,192.42       58.08             72.25
``out_data[0]/D``                    5,446.08        5,272.70       42.16             91.72
===================================  ==============  =============  ================  ===============

The full table of 29 pins is in the excerpt. Of these pins of 1.2 nets, the
copy load ``_78673_/Y`` keeps the least setup, 215.78 ps at SS. Every new
link, the output net of each of the 24 spare gates that the fix brought into
use, keeps at least 321.7 ps of setup at SS (``spare_4_nand_0/Y``) and
39.6 ps of hold at FF over both modes, so no spare buffer, hold cell or
longer route was needed. The block's flow slack
is unchanged at +24.86 ps setup at SS and +12.28 ps hold.

What was checked and what was not
---------------------------------

* Equivalence of the fix's netlist with the 1.3 RTL: EQUIVALENT, and the
  1.2 netlist against the 1.3 RTL NOT-EQUIVALENT
  (``make release-1.3-equivalence``).
* Spare check with the used list: every item passes, reach worst 27.08 um;
  the four spoils and ``spare-check-used-fails`` fail it as they must.
* Masks against 1.2: V1 and M2 to M7 changed, 27 other layers equal.
* The sign-off figures of 1.3 are from r22.
* The allocation is greedy with pairwise swaps, not an optimum, and the
  gates' sites are judged by Manhattan distance to their pins' cells, not by
  routed length.
