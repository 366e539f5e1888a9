Trogon-PSW integration notes
============================

The chip places 64 copies of ``trogon_psw`` between the coefficient store to
the north and the precoder apply engine to the south. Each copy is one hard
macro with the same views, and a flat top can take its cells instead. These
notes give what the top needs beyond doc/interface.rst, which describes the
ports and the ring registers.

Figures are taken from the run records in runs/ and name their run. Four
releases are handed off: release 1.0, signed off in run r13; release 1.1,
the same layout with the saturation event added by an ECO (r16); release
1.2, which adds spare cells (r20); and release 1.3, which adds the
empty-strobe flag and the REVISION register in the metal layers alone (r22).
Release 2.0 respins the base layers with the function of 1.3 and clock gates
that cut the power on the workload, closed in r30 and released from a clean
checkout in r32 with the same layout. Release 2.1, released from a clean
checkout in r39, is a new layout of the 2.0 flow with the core reset
repaired. The sections after the release sections describe 1.0, and hold for
the later releases except where their sections say otherwise.

Release 2.1
-----------

Release 2.1 is a new layout of every layer, made by the 2.0 flow from the
2.0 RTL with the core reset repaired. It replaces 2.0, and its views are the
ones handed off under the tag ``v2.1``. It was signed off on its own
configuration (signoff/trogon_psw_2_1.toml, run r39).

* Firmware. REVISION reads 0x0201. The handshake outputs stay low through
  edge X + 5 of a core reset of any length (doc/interface.rst, "Core
  reset"); in 2.0 a reset sampled low at only one or two ``clk`` edges let a
  correction write in between and lost it. Every other register, field and
  event behaves as in 2.0.
* Resets. A core reset may have any length. ``ring_rst_n`` outside power-up
  must stay low for at least two ``ring_clk`` cycles, as for every release.
* Ports and pins. No port, pin, layer or position changes. The 2.1 abstract
  is the 2.0 one pin for pin (``make signoff-2.1``, hand-off checks).
* Timing models. The views of 2.1 replace those of 2.0, and the top must
  time the block again with them. Against 2.0 at SS (``make port-timing``
  with the 2.1 settings, r39), the mean clock arrival at the port registers
  of ``clk`` is 16 to 31 ps earlier by interface and that of ``ring_clk``
  24 ps earlier (94.9 ps, where 2.0 had 118.5 ps). ``inv_ready`` leaves
  27 ps earlier and ``out_data`` up to 17 ps later (613 ps at the latest).
  With the earlier clock, ``inv_valid`` needs 10 ps less setup, while
  ``corr_*``, ``cmd_strobe`` and ``out_ready`` need 38 to 70 ps more
  (``cmd_strobe`` 6 ps, ``corr_valid`` 46 ps, ``out_ready`` 128 ps), and
  every input needs less hold. Every budget of the interface table below
  holds, as the sign-off's port checks show.
* Power and drop. 54.97 mW on the workload at TT (2.0: 55.24 mW). 3.77 mV on
  VDD and 3.25 mV on VSS (0.54%).
* Scan chains and spares. Eight chains of 8,665 flip-flops, in a new order
  that ``trogon_psw_chains.txt`` of the 2.1 views gives. The 48 islands keep
  their points, and three spare flip-flops sit on other clocks than in 2.0
  (flow/spare_islands_2_1.txt); ``trogon_psw_spares.txt`` lists every spare
  with its clock and leaf.

Release 1.1
-----------

Release 1.1 adds STATUS bit 3, ``saturated`` (doc/interface.rst,
"Saturation event"). The firmware reads STATUS again 12 ``ring_clk`` cycles
after it sees busy low, and a controller that wants bit 3 for each rebuild
must read it before it strobes the next one. Nothing else changes at the
ports.

* Ports and pins. No port, pin, layer or position changes. The 1.1
  abstract is the 1.0 one pin for pin, and the same size
  (``eco/compare_abstract.py`` in ``make release-1.1-handoff``, run r16).
  A top built for 1.0 takes the 1.1 abstract unchanged.
* Layout. The 1.0 cells keep their places and masters. The ECO added 457
  cells in free sites, 14 of them flip-flops (run r16), and rerouted 1,082
  nets. The GDS and the views come from ``build/trogon_psw_1_1/views``.
* Timing models. The 1.1 models are new files and must replace the 1.0
  ones. Their clock tree paths differ from 1.0 by under 0.1 ps on ``clk``
  and by 1.3 ps on ``ring_clk`` at SS (maximum path 351.29 and 55.76 ps
  at the first index), and the models agree with the flat netlist within
  0.66 ps at every corner (read-back, r16).
* Input hold. The SDC views of 1.1 take a different port register as the
  reference of the ``clk`` budgets, so the flat read-back with undriven
  inputs now gives −23.59 ps at SS, −18.04 ps at TT and −14.44 ps at FF at
  ``u_row_buffer/input_data[20]``, where 1.0 gave −11.00, −8.68 and
  −6.96 ps. With the ``BUFx2_ASAP7_75t_R`` driver of the port budgets the
  block meets hold by 9.1 ps (sign-off, r16), so a top that drives the
  inputs no earlier than that driver still meets it.
* Scan chains. The 14 flip-flops join the chains of their own clock next to
  a register of the same clock leaf, so chains 0 to 6 hold 1,207 to 1,209
  flip-flops and chain 7 holds 129 (1.0: 1,206 to 1,207 and 125). The chain
  list of 1.1 gives the new order and inversions.
* Power and drop. 71.4 mW on the workload and 4.41 mV of drop (run r16),
  as in 1.0.
* Slice placement. The five lane flags ``result_saturated`` are lane
  registers of the column assignment, so the hand-off script places and
  checks them in their lane's column with the rest (4,125 registers at the
  block).

Release 1.2
-----------

Release 1.2 adds 45 spare-cell islands to the routed 1.1 layout, so that a
later change of function or a timing fix in a slice can be made in the
metal layers alone. The function is that of 1.1, and nothing changes at the
ports.

* Ports and pins. No port, pin, layer or position changes. The 1.2
  abstract is the 1.0 one pin for pin (``make release-1.2-handoff``).
* Layout. The 1.1 cells keep their places and masters. The ECO added 700
  cells in free sites (run r18): 45 islands of two inverters, two x2
  buffers, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, a hold cell,
  a tie-low and a tie-high, and 70 scan flip-flops, one or two an island.
  No repair cell was needed. The GDS and the views come from
  ``build/trogon_psw_1_2/views``.
* Spare list. ``trogon_psw_spares.txt`` gives each spare's instance,
  master, island, place and tie net, and for a flip-flop its clock, clock
  gate, leaf net, chain and position, lane column and slot column. The chip's
  metal-only fixes take their spares from it.
* Timing models and constraints. The models and SDC views are new files and
  must replace those of 1.1. The SDC views of 1.2 count the port budgets
  from the registers that 1.0's views named: ``clk`` from
  ``u_banks/g_macro[2].addr_q[6]`` and ``ring_clk`` from
  ``u_ring_node/config_acknowledge`` (``eco/view_references.tcl``). Every
  later release keeps them. The flat read-back with undriven inputs then
  gives −10.84 ps at SS, −8.59 ps at TT and −6.89 ps at FF at
  ``u_row_buffer/input_data[20]``, against −11.00, −8.68 and −6.96 ps in
  1.0. The released 1.1 views stay as released (−23.59, −18.04 and
  −14.44 ps against their own reference).
* Scan chains. The spare flip-flops are stitched into the chains of their
  own leaves, so chains 0 to 6 hold 1,217 to 1,218 flip-flops and chain 7
  holds 134 (1.1: 1,207 to 1,209 and 129). The order and the inversion of
  chains change, so test patterns of 1.1 do not apply. The chain list of
  1.2 gives both.
* Timing, power and drop. Setup +35.6 ps at SS and hold +9.4 ps at FF,
  71.5 mW on the workload and 4.41 mV of drop (sign-off, run r20), within
  a few tenths of 1.1. The latest ``clk`` register arrives 3.2 ps later at
  SS than in 1.1.
* Netlist and ``dont_touch``. The spares' outputs are open. Neither the
  netlist nor the DEF carries ``dont_touch``, so a flat top must set it on
  ``spare_*`` cells, or its tools sweep them as unloaded logic.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix may change V1, M2 to M7 and the vias between them. M1, M8, M9, the
vias from M7 up, every cell and the fill stay as they are. The fix changes
all 64 slices, since they are one macro. The rules are given in doc/plan.rst
("A later metal-only fix"):

* Take spares from the island nearest the change, within about 10 um where
  the path has less than 60 ps of slack.
* Unused inputs of a used gate go to their non-controlling value. A NAND2
  inverter takes the island's tie-high on its other input, a NOR2 inverter
  keeps its tie-low. Cut every tie connection that a used spare leaves.
* Use a spare flip-flop only on the leaf that the spare list gives it, and
  give it its RTL register's name. A register that it replaces becomes
  ``spare_retired_<n>`` and keeps only its scan link.
* Route with every other cell and net ``dont_touch``, run no placement and
  no repair, and sign off against 1.2 with the base layers, ports, pins and
  outline held and M1, M8, M9, V7 and V8 compared.

Run r19 rehearsed such a fix on a scratch copy of 1.2.

Release 1.3
-----------

Release 1.3 adds CONTROL bit 3, ``flag_empty``, and the REVISION register at
ring address 0x04 (doc/interface.rst, "Empty-strobe flag and revision"). It
is made in the metal layers alone on the 1.2 base: every cell, spare and fill
cell of 1.2 stays where it is with its master, and only V1 and M2 to M7
change (run r21).

* Firmware. REVISION reads 0x0103 in 1.3 and 0 in releases 1.0 to 1.2, so
  firmware tells the releases apart by it and finds ``flag_empty`` missing
  where it reads 0. With ``flag_empty`` set, a strobe with ``cmd_mask`` 0
  raises a mismatch (STATUS bit 2) instead of nothing. The flag reaches the
  core with the configuration copy, within 12 ``ring_clk`` cycles of the
  write. Firmware must write 0 to the unused CONTROL bits (15:4 in 1.3,
  15:3 before), because a controller that writes ones there turns the flag
  on in 1.3.
* Ports and pins. No port, pin, layer or position changes. The 1.3 abstract
  is the 1.0 one pin for pin (``make release-1.3-handoff``).
* Layout and masks. The GDS, the netlist, the models and the parasitics are
  new files. Compared with 1.2, V1 and M2 to M7 change, and all 27 other
  layers of the GDS, M1 included, are the same masks
  (``make release-1.3-masks``, r22). A mask set of 1.2 therefore needs new
  masks from V1 to M7 alone.
* Timing models and constraints. The models and SDC views of 1.3 replace
  those of 1.2. No timing arc at the ports changes beyond rounding: the
  flat read-back with undriven inputs gives −10.84 ps at SS, −8.59 ps at TT
  and −6.89 ps at FF, as in 1.2, and the models agree with the flat netlist
  within 0.66 ps. The views count the port budgets from the same reference
  registers as 1.2, which the views' notes name.
* Scan chains. The three new registers are spare flip-flops of 1.2 renamed
  in place, so the chains keep their lengths and order. A chain list of 1.2
  applies, with ``spare_3_dff_0``, ``spare_1_dff_0`` and ``spare_3_dff_1``
  read as ``u_ring_node/control[3]``, ``u_ring_node/snapshot[35]`` and
  ``u_core_config/copy[35]``.
* Spares. The fix used 24 logic spares, one tie-high and three flip-flops on
  islands 0 to 4 (run r21). The 1.3 spare list leaves them out and is the
  record of what a later fix may use. Used gates keep their ``spare_*``
  names, so a flat top must not take every ``spare_*`` cell for an unused
  one. ``spare_2_inv_0`` is free but its output pin is reached only across
  the CLK via of the register beside it, which a route moved, so a later fix
  should take another inverter.
* Timing, power and drop. Setup +35.6 ps at SS and hold +9.0 ps at FF in
  mode func, 71.4 mW on the workload and 4.41 mV of drop (sign-off, run
  r22), within 0.4 ps, 0.1 mW and 0.01 mV of 1.2. The ring side's new gates have over 5 ns of setup slack
  at ``ring_clk``'s 10 ns period, and the condition-4 path over 350 ps.

Release 2.0
-----------

Release 2.0 is a new layout of every layer with the function of 1.3. It
gates the clock of each correction macro and of a few register groups that
1.3 clocked on every cycle, and it was signed off on its own configuration
(signoff/trogon_psw_2_0.toml, run r30). The release run r32 rebuilt the
same layout byte for byte from a clean checkout and signed it off again, and
its views are the ones handed off under the tag ``v2.0``.

* Firmware. REVISION reads 0x0200. Every other register, field and event
  behaves as in 1.3; ``make release-2.0-step2-proof`` proves the 2.0 RTL equal
  to the 2.0 baseline at every output, and the baseline equals the 1.3 RTL
  with REVISION at 0x0103 (``make release-2.0-rtl-equivalence``).
* Power. 55.2 mW on the workload at TT (r30) against 71.4 mW for 1.3 (r22),
  16.2 mW less a slice. The macros' share rests on their abstract model,
  which charges the clock pin on each edge that reaches it; a memory that
  gates its own clock inside would save less.
* Clocks. Each macro's ``clk`` pin is driven by a clock gate of its own
  (``u_banks/g_macro[m].u_clock_gate/u_icg``, ICGx8DC) enabled by the
  macro's registered chip enable, so the macro sees only the edges on which
  it is accessed. The write entries, the packer's skid registers and each
  macro's address register sit behind gates as well. In ``shift`` every gate
  is open. ``ring_clk`` arrives 25.6 ps later at SS (14.5 ps at FF) at the
  ring port registers than in 1.3, because the tree builder used three levels
  where 1.3's tree has two; the 10 ns clock keeps over 450 ps of setup at
  its inputs.
* Ports and pins. No port, pin, layer or position changes. The 2.0 abstract
  is the 1.0 one pin for pin (``make release-2.0-handoff``).
* Timing models. The views of 2.0 replace those of 1.3, and the top must
  time the block again with them. Against 1.3, at SS (``make port-timing``,
  r30): ``inv_ready`` leaves 79 ps later (clock to output 595 ps), and
  ``inv_valid`` needs 46 ps more setup; ``cmd_strobe`` needs 14 ps less;
  ``corr_valid`` needs 5 ps more, now into the entry gates; ``out_ready``
  needs 11 ps more and is captured by 138 registers, not 268, since the skid
  no longer takes it; the ring ports move with ``ring_clk``. Every budget of
  the interface table below holds. The mean clock arrival at the port
  registers of ``clk`` is 354 ps at SS, 259 ps at TT and 207 ps at FF.
* Drop. 4.00 mV on VDD and 3.91 mV on VSS (0.57%), against 4.41 mV in 1.3.
* Scan chains. Eight chains of the 2.0 layout with 8,665 flip-flops, the 77
  spare flip-flops among them; ``trogon_psw_chains.txt`` of the 2.0 views
  gives their order, which is new.
* Spares. 48 islands of 749 cells, designed in and listed with their clocks
  and leaves in ``trogon_psw_spares.txt``. Each gated spare flip-flop lies
  within 12 um of a register of its gate. A 2.x metal fix must run the macro
  hold check (``make release-2.0-macro-hold``) as well as the spare check,
  because a spare flip-flop on an early leaf that drives a macro input
  launches sooner after the macro's clock than the registers that the lead
  was set against (26.2 ps of hold slack is the least at the macros in r30).

Hand-off views
--------------

``make views`` writes the views of the final layout into
``build/trogon_psw/views``. The steps and tools are listed in tools/.

=====================  ==================================  ======================================
view                   file                                how it is made
=====================  ==================================  ======================================
layout                 ``trogon_psw.gds``                  routed layout merged with the kit's
                                                           cell layouts by an open tool
abstract               ``trogon_psw.lef``                  written in the slow corner's session
timing models          ``trogon_psw_SS.lib``,              one session a corner, with only that
                       ``trogon_psw_TT.lib``,              corner's libraries loaded
                       ``trogon_psw_FF.lib``
netlist                ``trogon_psw.v``                    the final netlist, scan chains stitched
scan chains            ``trogon_psw_chains.txt``           traced from the final netlist
parasitics             ``trogon_psw_SS.spef``, ``_TT``,    extracted from the routed layout at
                       ``_FF``                             each corner
constraints            ``trogon_psw_func.sdc``,            written from the session, one file a
                       ``trogon_psw_shift.sdc``            mode
=====================  ==================================  ======================================

The models are written from constraints without ``set_driving_cell``,
because that command names a slow-corner cell and would pull the slow
driver into the typical and fast models. Each SDC view stands alone. The
views rule refuses one that still sources another file, so the top reads it
without the sign-off helpers that the block's own constraints use.

The SDC views are for timing the block's netlist flat inside the top. Their
port budgets count from the port registers' clock pins (``-reference_pin``),
which only the netlist has, so they do not apply to the timing models. The
models' arcs carry the block's clock tree without its 5% derate, so the top
must derate the model as it derates any cell. Without that derate the
model's ports differed from the flat netlist by up to 26.6 ps in the
read-back of r12.

The block meets hold at its inputs with each input driven by
``BUFx2_ASAP7_75t_R``, as the port budgets assume. The flat read-back, which
reads the SDC views with undriven inputs, gives the worst input hold as
−11.00 ps at SS, −8.68 ps at TT and −6.96 ps at FF, each at
``u_row_buffer/input_data[20]`` (run r13). The top must therefore bring each
input no earlier than that driver would, which the neighbours' output
registers and their wires do.

Outline and pins
----------------

The die is 315.36 × 80.46 um and the core 313.20 × 78.30 um, 1.08 um inside
it on every side (run r04). The long edges face north and south. The
outline must not grow, because the neighbours abut it.

North and south pins are on M5 and west pins on M4, each drawn along its
layer's tracks. The east edge has no pins. Positions are those of the
abstract of the release layout (r13), unchanged since r08.

=====  ==========================================================  ======================
edge   pins, in order                                              span (um)
=====  ==========================================================  ======================
north  ``corr_addr``, ``corr_data``, ``corr_ready``,               x 1.452 to 56.460
       ``corr_valid``, ``inv_ready``, ``inv_valid``
north  ``inv_data`` bits 0 to 31, west to east                     x 57.180 to 79.020
north  ``inv_data`` bits 32m to 32m + 31 over slot column          x 80.604 to 313.068
       m = 1, 2, 3, west to east
south  ``out_last``, ``out_ready``, ``out_valid``                  x 2.220 to 6.684
south  ``out_data`` bits 0 to 127, 32 over each slot               x 8.940 to 313.068
       column, west to east
west   ``cmd_mask`` (bit 0 at the north end), ``cmd_pattern``,     y 78.732 down to 55.788
       ``cmd_strobe``
west   ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``            y 54.396 down to 50.364
west   ``ring_in_data``, ``ring_in_valid``,                        y 49.020 down to 26.076
       ``ring_out_data``, ``ring_out_valid``
west   ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``       y 24.732 down to 1.788
=====  ==========================================================  ======================

A slot column is a quarter of the core width, 78.30 um. The north and south
buses follow the bit order of the abutting neighbours, so the streams run
straight across the boundary.

The top may mirror a copy east to west (MY). Its west pins then lie on its
east edge, and its slot columns and bus bits run east to west, so the
neighbours' bit order must follow. A copy mirrored north to south (MX) would
put the inverse stream on the south edge, facing the apply engine.

Supplies
--------

M8 and M9 carry only power inside the block, and their straps are the
block's supply pins. Each rail has 29 M9 straps, 1.6 um wide at a 10.8 um
pitch, with VDD and VSS 5.4 um apart. The block leaves M8 and M9 to its own
grid, so the top's grid must land on these straps.

The static drop limit is 2% a rail, 14 mV at TT. The drops of the block grid
and the chip grid add at a cell, so the block aims its own grid at 1%
(7 mV) and leaves the other 1% to the top, measured at the block's M9 pins.

==========================  ===============  ===============================
figure                      run              value
==========================  ===============  ===============================
block drop, worst rail      r13              4.41 mV (0.63%), 6.0 mW a macro,
                                             supplies ideal at the M9 pins
left to the top             r13              9.59 mV
==========================  ===============  ===============================

The drop takes 6.0 mW for each macro, twice the 3 mW of the specification,
so the block's figure is on the safe side. The drop is an estimate, because
the macros' power rests on their typical view.

Clocks
------

``clk`` (943.5 ps) and ``ring_clk`` (10 ns) enter on the west edge and are
unrelated. The block's trees start at its clock pins. The Liberty views give
each tree's insertion delay as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of its clock pin.

The top balances its own tree to that delay. It treats each clock pin of the
block as a sink whose latency is the insertion delay, so the clock reaches
the pin earlier than the top's own registers by that amount. The block's
port registers are then clocked together with the neighbours' registers,
which is what the port budgets assume.

Insertion delay is the mean over all register clock pins, and skew is that
of the port registers about their mean (``make clock-report``).

=======  ========  ===========================  ===========================
corner   run       ``clk`` insertion, skew      ``ring_clk`` insertion, skew
=======  ========  ===========================  ===========================
SS       r13       393.1 ps, 15.8 ps            92.2 ps, 1.0 ps
TT       r13       283.5 ps, 11.6 ps            64.7 ps, 0.9 ps
FF       r13       222.7 ps, 10.6 ps            49.4 ps, 0.9 ps
=======  ========  ===========================  ===========================

Port budgets
------------

Every input is registered at the edge and every output comes from a
register. In release 2.0 ``corr_valid`` also reaches the enable latch of the
two write entries' clock gates, whose check the block times against the same
edge. The budgets below are the delay outside the block, counted from
the mean clock arrival at the block's registers. Minimum delays are 0
against the same arrival. Inputs are assumed driven by
``BUFx2_ASAP7_75t_R`` and every port is loaded with 4 fF.

=====================================  =========  =========  =============
port group                             direction  outside    left inside
=====================================  =========  =========  =============
``inv_valid``, ``inv_data``            in         380 ps     535 ps
``corr_*``                             in         470 ps     445 ps
``cmd_*``                              in         510 ps     405 ps
``out_ready``                          in         380 ps     535 ps
``inv_ready``, ``corr_ready``,         out        425 ps     490 ps
``out_*``
``ring_*``                             in, out    4 ns       5,972 ps
=====================================  =========  =========  =============

In ``func`` the scan ports are bounded by one core period and have no hold
relation. In ``shift`` both clocks run at 10 ns and every port has 4 ns in
and out.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are
asynchronous inputs and are synchronized inside, in assertion and release,
in the domain they reset. Only the synchronizers see the pins. The
constraints bound each reset pin to its synchronizers at one core period
with no hold relation, so the top routes them as plain asynchronous nets and
needs no tree for them.

* At power-up both resets must be held low for at least 8 cycles of their
  own clock, with both clocks running.
* Outside power-up, ``ring_rst_n`` must stay low for at least two
  ``ring_clk`` cycles; a core reset may have any length.
* A core reset keeps the correction macros, the ring registers and the
  sticky bits. It ends at ``clk`` edge X + 5 after the edge X at which
  ``rst_n`` is first sampled high (X + 6 if that sample was metastable),
  and the core then fetches a fresh
  configuration copy within 12 ``ring_clk`` cycles. Strobes before that copy
  arrives are ignored with a mismatch.
* A ring reset returns the ring registers to their reset values, which
  disable the block, and the core drops its copy. After release a slice
  takes a frame only after an idle cycle on ``ring_in_valid``.

The neighbours restart their streams with the first beat of a rebuild after
a core reset.

Register ring
-------------

``ring_out_*`` of slice k drives ``ring_in_*`` of slice k + 1, and each hop
takes one ``ring_clk`` cycle. The controller addresses slice k with hop
count k, so the six-bit hop count reaches 64 slices. A response travels on
through the later slices, so the last slice's outputs carry it 64 cycles
after the frame entered slice 0.

A frame is four bytes in four consecutive cycles, and the cycle before its
first byte must have ``ring_in_valid`` low. Frames can therefore follow each
other every five ``ring_clk`` cycles (50 ns) at the closest. A write reaches
the core's copy within 12 ``ring_clk`` cycles of its byte 3.

The wire from one slice's ring outputs to the next slice's inputs belongs to
the top. The next slice's inputs must settle within the 4 ns input budget of
the ``ring_clk`` edge. Each slice takes its ring inputs to change no earlier
than its own clock arrives, so the top must keep the ``ring_clk`` skew
between neighbouring slices within the minimum delay of the hop.

Scan and test mode
------------------

Each slice has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``.
Chains 0 to 6 are on ``clk`` and balanced, and chain 7 is on ``ring_clk``.
With ``test_mode`` high both reset synchronizers pass their pin straight
through, so the resets are controlled from the pins. With ``scan_en`` high
the flip-flops shift. ``scan_en`` has a buffer tree of its own inside.

The chain list gives the order of each chain and where it inverts, because
the kit's scan flip-flops give the inverted output. A top chain that links
chain 7 of one slice with a ``clk`` chain of another mixes clocks, so it
needs a lockup latch at the joint.

Slice placement
---------------

A flat top must keep the lane, row-buffer and output registers of every copy
in their bit-slice columns. The hand-off script ``scripts/slice_placement.tcl``
places them there and checks them. It is plain OpenROAD Tcl and runs as a
batch session of its own. It carries the column assignment and the block's
geometry itself and needs no other file of the repository, so it can go
with the views.

=====================  ==========================  ========================
setting                default                     meaning
=====================  ==========================  ========================
``SLICE_DESIGN``                                   placed database
                                                   (``.odb``) or DEF
``SLICE_LEFS``         ``TECH_LEF``, ``SC_LEFS``,  LEF files for a DEF,
                       ``MACRO_LEFS``              technology first
``SLICE_PREFIX``       empty                       instance path of the copy
                                                   (``u_psw_17/``, the slash
                                                   may be left out), empty at
                                                   the block
``SLICE_ORIGIN``       ``0 0``                     lower-left corner of the
                                                   copy's outline at the top,
                                                   in um
``SLICE_ORIENT``       ``R0``                      ``R0``, ``MX``, ``MY`` or
                                                   ``R180`` (DEF ``N``,
                                                   ``FS``, ``FN``, ``S``)
``SLICE_COPIES``       one copy from the three     Tcl list of {prefix x y
                       settings above              orientation}, one item a
                                                   copy
``SLICE_OUTPUT``       none                        placed design to write
                                                   (``.odb`` or DEF)
=====================  ==========================  ========================

The origin and orientation are those of the copy as a macro in DEF terms.
For copy 17 mirrored east to west, with its outline starting at
x = 1,261.44 um, the top runs::

    SLICE_DESIGN=top_placed.odb SLICE_PREFIX=u_psw_17/ SLICE_ORIGIN="1261.44 0" \
      SLICE_ORIENT=MY SLICE_OUTPUT=top_columns.odb openroad -exit scripts/slice_placement.tcl

A database is best read by the tool that wrote it, so a DEF is the safer
input between tools.

Geometry
~~~~~~~~

The script holds the block's outline (315.36 × 80.46 um), core (1.08 to
314.28 um by 1.08 to 79.38 um), five lane columns and four slot columns.
Column c of n covers x from 1.08 + c · 313.20 / n to 1.08 + (c + 1) ·
313.20 / n in the block's frame, so a lane column is 62.64 um wide and a
slot column 78.30 um. At the top a copy at origin x0 in R0 or MX adds x0. In
MY or R180 the range [a, b] becomes [x0 + 315.36 − b, x0 + 315.36 − a], so
lane column 0 lies at the copy's east end.

The register patterns are those of ``flow/lane_columns.tcl``. Run on the
block itself (empty prefix, origin 0 0, R0) from the repository, the script
reads that file and compares the patterns, the outline, the core, every
column's bounds, the register count and the list of registers outside their
columns with the flow's own procedures. A difference is a fault, and
agreement is printed as a line of its own. A copy of the script outside the
repository says that it did not compare.

Placing and checking
~~~~~~~~~~~~~~~~~~~~

Without ``SLICE_OUTPUT`` the script only checks. With it, every movable
register outside its column is moved the least distance that puts it 1.08 um
inside, the design is legalized, and the pass is repeated with twice the
margin up to five times. Fixed registers are not moved. The design is
written only when no fault is left.

A register fails when its cell extends past its column, when it is not
placed, or when it lies outside its copy's outline. A copy also fails when
a kind of register or a lane has no registers, because a renamed register
drops out of the assignment unseen.

The script prints one line a column of each copy, the faults (20 at most),
and a verdict, and it exits with 1 on FAIL. On the block it prints::

    geometry agrees with flow/lane_columns.tcl: core 1.080 1.080 314.280 79.380 um, 5 lane and 4 slot columns, 4120 registers judged alike
    block lane column 0 of 5, x 1.080 to 63.720 um: 568 registers (lane 568), 0 placed, 0 outside
    ...
    block slot column 3 of 4, x 235.980 to 314.280 um: 320 registers (output 64, row_buffer 256), 0 placed, 0 outside
    PASS slice placement: 4120 registers of 1 copy inside their columns, 0 placed (6_final.odb)

A register outside its column is listed as in this line of
``make slice-placement-check-fails``::

    u_psw_1/g_lane[0].u_lane/acc_im[0]$_DFFE_PP_ (lane, column 0 of 5) spans 557.048 to 558.398 um, column 567.000 to 629.640 um
    FAIL slice placement: 1 of 12360 registers outside their columns (flat_top_moved.def)

Tests
~~~~~

``make slice-placement-check`` runs the script on the final block and on a
flat test top built from the block's final DEF. The top holds three copies
with their instances renamed under ``u_psw_0/`` (R0 at 0 0), ``u_psw_1/``
(MY at 315.36 0) and ``u_psw_2/`` (MX at 0 80.46), without fill or nets. The
block and the top must pass as they are. The top with one lane register of
``u_psw_1/`` moved 70 um west must be placed back by the script, written,
and pass once more when read again.

``make slice-placement-check-fails`` must fail three times. It fails on the
moved register with placement off, and on the top with ``u_psw_1/`` declared
R0, where every column of that copy fails except lane column 2, which a
mirror maps onto itself. On the block, a copy of the script whose core
starts one site further east must report that its geometry differs from
the flow's.

Estimated views
---------------

* The correction macros (``fakeram_256x64``) have a typical timing view
  only. Every corner uses it with a 10% derate in place of 5%, so paths that
  touch the macros are estimates. The macro gives its data about
  218 ps after the clock at TT, 240 ps with the derate.
* The kit has no layout of the macro, so the GDS holds an empty cell of that
  name, placed eight times. The top must merge the memory's own layout into
  it before its layout checks.
* The drop analysis of r13 took 6.0 mW for each macro.
