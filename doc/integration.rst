Trogon-PSW integration notes
============================

The chip places 64 copies of ``trogon_psw`` between the coefficient store to
the north and the precoder apply engine to the south. Each copy is one hard
macro with the same views. These notes give what the top level needs beyond
doc/interface.rst.

Outline and pins
----------------

The die is 315.36 × 80.46 um with the long edges north and south (run r04).
The outline must not grow, because the neighbours abut it.

=========  ==========================================================
edge       pins
=========  ==========================================================
north      ``inv_data`` (bits 32m to 32m + 31 over slot column m, in
           bit order), ``inv_valid``, ``inv_ready``, ``corr_*`` over the
           westmost slot column
south      ``out_data`` (bits 32m to 32m + 31 over slot column m, in bit
           order), ``out_valid``, ``out_last``, ``out_ready``
west       ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``cmd_*``,
           ``ring_*``, ``scan_*``, ``test_mode``
=========  ==========================================================

A slot column is a quarter of the core width. Pin order on the north and
south edges follows the bit order of the abutting neighbour, so the streams
run straight across the boundary.

Supplies
--------

M8 and M9 carry only power inside the block, and their straps are the
block's supply pins. The top connects to them from above. The static drop
limit of 2% a rail is shared between the levels because the drops add at a
cell: the block's own grid is aimed at 1% (7 mV at TT), leaving the other 1%
to the chip grid. Each correction macro is taken to draw 3 mW.

Clocks and resets
-----------------

``clk`` (943.5 ps) and ``ring_clk`` (10 ns) enter on the west edge and are
unrelated. The block's tree starts at its clock pins. Its insertion delay at
each corner is given in the Liberty views, and the top balances its own tree
to it. Both resets are asynchronous inputs, synchronized inside the block.
``test_mode`` bypasses the reset synchronizers for scan.

Port budgets
------------

Every input is registered at the edge and every output comes from a
register. The neighbours get the budgets of doc/plan.rst: inverse stream in
380 ps, correction writes in 470 ps, subset command in 510 ps, rebuilt-row
stream out 425 ps, handshakes in the other direction 380 ps in and 425 ps
out, ring ports 4 ns. Minimum delays are 0 against the mean clock arrival.

Register ring
-------------

``ring_out_*`` of slice k drives ``ring_in_*`` of slice k + 1, each hop one
``ring_clk`` cycle. The controller addresses slice k with hop count k. A
slice leaving a ring reset takes a frame only after an idle cycle, so the
controller must leave at least one idle cycle between frames.

Scan
----

Each slice has eight chains (seven on ``clk``, one on ``ring_clk``) on
``scan_in[7:0]`` and ``scan_out[7:0]``. The chain lists come with the final
netlist. The kit's scan flip-flops give the inverted output, so a chain may
invert its data.

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract, Liberty for SS, TT and FF,
the final netlist, SPEF for each corner and the SDC of each mode into
``build/trogon_psw/views``. Each Liberty view is written with only its own
corner loaded and from an SDC without the driving cell, so the fast view
keeps the fast clock-to-output. The bit-slice placement procedures in
``flow/lane_columns.tcl`` take a box and a name prefix, so the top can use
them to check a slice's column placement in place.
