Trogon-PSW plan
===============

Trogon-PSW rebuilds the active-line precoder of one slice of a G.fast
vectoring processor after lines go quiet. The chip vectors 16 lines over the
2,048 tones of the 106 MHz profile and carries 64 identical slices, each
serving 32 tones. For every tone and every pair of active lines (r, c) the
block computes

    P[r][c] = Inv[r][c] − Σ\ :sub:`k ∈ I` Inv[r][k] · C[k][c]

from the full inverse Inv, streamed in by the coefficient store, and a
correction matrix C that the vectoring controller computes in firmware and
writes into the correction banks. The block is one flat hard macro,
``trogon_psw``, on ASAP7 at 1,059.84 MHz (0.9435 ns), five times the
211.968 MHz sample rate. What is seen at the ports is specified in
doc/interface.rst.

Units
-----

==========================  =================================================
unit                        contents
==========================  =================================================
``psw_lane`` (LANES)        four signed 16 × 16 multipliers, complex sum,
                            40-bit complex accumulate, rounding, saturation
``psw_row_buffer``          two row slots of 16 entries, written by beat slot
``psw_crossbar``            column-local 8:1 and cross-column 4:1 selects,
                            registered, then a copy at each lane
``psw_correction_banks``    eight ``fakeram_256x64`` macros behind
                            ``psw_sram_256x64``, write port with its hold,
                            pair interleave, each lane's 8:1 select
``psw_sequencer``           command checks, position lists, snake-order
                            groups, slot release, issue with packer room
``psw_output_packer``       assembly buffer of three row slots, beat select,
                            output register and skid
``psw_ring_node``           ring framing and registers on ``ring_clk``
``psw_core_config``         configuration copy and status events on ``clk``
``psw_core_reset``          core reset synchronizer and sequencing
``psw_reset_sync``          ring reset synchronizer
``psw_synchronizer``        two-stage synchronizer
``psw_clock_gate``          integrated clock gate wrapper
==========================  =================================================

Schedule and cycle budget
-------------------------

With a active lines and \|I\| = 16 − a inactive ones, the a² outputs of a
tone are walked in snake order (even rows by ascending column, odd rows
descending) and cut into groups of L = ``LANES`` outputs. Each group runs
S = max(\|I\|, 1) steps back to back, all lanes on the same inactive index in
each step. A tone costs ceil(a²/L) · S cycles before stalls.

The budget is 5,520 cycles from the strobe to the last output beat, because
the scheduler commits the next subset only a quarter symbol ahead. The ideal
count for a rebuild of 32 tones is:

====  =====  ========  ========  ========
a     \|I\|  L = 3     L = 4     L = 5
====  =====  ========  ========  ========
1     15     480       480       480
4     12     2,304     1,536     1,536
8     8      5,632     4,096     3,328
9     7      6,048     4,704     3,808
10    6      6,528     4,800     3,840
11    5      6,560     4,960     4,000
12    4      6,144     4,608     3,712
13    3      5,472     4,128     3,264
15    1      2,400     1,824     1,440
16    0      2,752     2,048     1,664
====  =====  ========  ========  ========

Three lanes cannot keep up (6,560 > 5,520). At four lanes the worst subset
(11 active, 5 inactive) costs 155 cycles a tone and 4,960 a rebuild, 560
cycles under the budget. Stalls come on top:

* Row refill. An active row needs a row slot, and a slot is freed only after
  the operand read of the last step of its last group (DR1). Rows of
  inactive lines take no slot and are accepted whenever the rebuild still
  needs beats (DR2). A tone's 64 beats take 64 cycles at one beat a cycle,
  which is longer than the lanes need at some active counts (52 cycles at
  a = 16, 15 at a = 1 with five lanes). The input stream then sets the pace,
  with a floor of 2,048 cycles a rebuild, still well under the budget.
* Packer room. A group issues only when the packer has room for its results.
  With three row slots in the assembly buffer (DR3) a row drains while the
  next two fill.
* Pipeline fill and drain, about 12 cycles at the start and end.

The bench measures every active count with the inactive block at the start,
the middle and the end of the mask (run ``sweep``), and the worst subset
back to back (run ``workload``).

Pipeline and stage budget
-------------------------

==========  ====================================================  ============
stage       work                                                  place
==========  ====================================================  ============
issue       group and step, row slots, lane columns, bank         west strip
            addresses and selects
1           macro access, column-local inverse select             north band
2           read data registered beside each bank pair,           north band
            cross-column select
3           lane operand registers (8:1 correction select,        lane column
            inverse copies)
4, 5        partial products and compression, complex sum and     lane column
            carry-propagate
6           40-bit complex add with first-step load and hold      lane column
7           rounding and saturation                               lane column
8           assembly buffer, beat select, output register, skid   south band
==========  ====================================================  ============

One stage at SS has

    943.5 − 28 (setup uncertainty) − 93 (scan flip-flop clock to output)
    − 33 (setup) − 5% OCV on the data path and the unshared clock
    ≈ 740 ps

for logic and wire (DR8). Every stage estimate is held to 740 ps. The
accumulate loop of stage 6 (a 40-bit add and its hold mux) is fixed by the
architecture and has a stage to itself. The macro gives its data about 218 ps
after the clock at TT, 240 ps with the 10% derate that a typical-only view
takes, so its read data is registered beside each macro pair.

Port budgets
------------

Every input is registered at the edge and every output comes from a
register. After the neighbour's share and 28 ps of setup uncertainty, the
block keeps inside:

=====================================  =========  =============
port group                             budget     left inside
=====================================  =========  =============
``inv_valid``, ``inv_data``            in 380     535 ps
``corr_*``                             in 470     445 ps
``cmd_*``                              in 510     405 ps
``out_ready``                          in 380     535 ps
``inv_ready``, ``corr_ready``,         out 425    490 ps
``out_*``
``ring_*``                             4 ns       5,972 ps
=====================================  =========  =============

The requirements give the data direction of each stream. A handshake in the
other direction takes the budget of the same direction on the other stream.
Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF, and
minimum delays are 0 against the mean clock arrival. In ``shift`` every port
has 4 ns in and out.

Clocks, resets and crossings
----------------------------

========  ===========  ======================  =========================
clock     period       uncertainty (hold,      modes
                       setup)
========  ===========  ======================  =========================
clk       0.9435 ns    8 ps, 28 ps             func
ring_clk  10 ns        8 ps, 28 ps             func
both      10 ns        8 ps, 28 ps             shift
========  ===========  ======================  =========================

``clk`` and ``ring_clk`` are unrelated. The crossings are:

* Configuration. The core fetches CONTROL, SUBSET0 and SUBSET1 again and
  again by a four-phase request and acknowledge handshake. The ring node
  holds a snapshot stable while its acknowledge is high, and the core takes
  it only after it has seen the acknowledge through a synchronizer
  (qualified crossing).
* Status events. Each overrun or mismatch sets a pending level in the core,
  which the ring acknowledges by a four-phase handshake and turns into its
  sticky bit. Events during a handshake stay pending for the next one.
* Busy, a level, through a synchronizer.
* The ring reset pin, through a synchronizer into the core, which drops its
  configuration copy while the ring is in reset.

Both resets are synchronized in assertion and release, in the domain they
reset. A core reset that reached the handshake outputs asynchronously could
pull ``corr_ready`` low close to the neighbour's capture edge, so the
outputs are cleared by registers two edges after the reset is seen, and the
rest of the core three edges later, after every write taken has reached its
macro. The outputs stay cleared until the core's own reset has fallen, so a
reset seen at only one or two edges opens no port between the two. All registers use synchronous reset or none, because ASAP7's scan
flip-flops have no asynchronous reset. In ``test_mode`` the reset
synchronizers pass the pin through.

Every crossing is bounded in the constraints by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``, with the reason beside
each.

Clock trees
-----------

``clk`` is buffered with LVT BUFx12f, BUFx8, BUFx6f and BUFx4f cells sized for
M5 wire, and the clock gates stay on the tree. The macros' clock pins hang on
the register tree, each behind a BUFx12f beside the pin, because a separate
macro tree clocks the macros well ahead of their flip-flops and costs hold
buffers. ``ring_clk`` has a small tree of its own.

Each macro is clocked ahead of the registers that launch into it. The
macro's model asks 50 ps of hold at every input at every corner. At FF a
register that drives a macro pin gives about 40 ps of clock to output, and
the check adds the 8 ps uncertainty, the 6 ps hold margin and the 5% derate
on both unshared branches of the tree (about 10 ps after the reconvergence
credit, at 160 to 200 ps of insertion). The macro's clock must therefore
arrive about 50 + 8 + 6 + 10 − 40 ≈ 34 ps before the launching registers'
clock, and the flow aims at 40 ps against their mean. The buffer of each
macro is fed from the net of the ungated tree within 120 um that brings its
early arrival at FF closest to that lead. The lead costs the paths into
the macros 40 ps of setup, which they have: in run r09 (layout x12) their
worst setup slack at SS is +351 ps and their worst hold slack at FF +27 ps,
both estimates because the macro has a typical timing view only.

Hold margin
-----------

Hold is repaired at SS and FF with a margin of 6 ps past the 8 ps
uncertainty, once on the placement after the tree and last on extracted
wires in the post-route ECO stage. The margin is what the block's hold loses
when it is timed flat inside a top, against the block alone, which the
sign-off command's notes on closing give as 4 to 6 ps for an ASAP7 block
(asap7, at 20,000 cells and more). We have no top to measure it on. No margin
is kept for routing, because the last repair sees the routed wires. The
global-route estimate is not used for hold, since it read the worst hold 15
ps worse than extraction did on the same layout (run r09).

Clock gating and scan
---------------------

Clock gates (``psw_clock_gate`` around ``ICGx1_ASAP7_75t_R``, test enable on
``scan_en``) sit on the row-buffer beat groups, each lane, the assembly
buffer slots, the correction write registers and the configuration copy.

There are eight scan chains: seven on ``clk``, balanced, and one on
``ring_clk``, so no chain mixes clocks and none ends on a synchronizer's
first stage. Flip-flops are swapped to scan cells after the floorplan and
stitched by location after global placement. After the clock tree the
chains and the ``scan_en`` tree are stitched again from the final placement.
Each chain walks a band of the core in four strips, and bands and strips
are cut by the height of the clock tree's leaves, so that the registers of
a leaf stay in one chain and one strip. In a strip the chain takes the
leaves in groups of 8 ps of early clock arrival at FF, latest first, each
group along the length and the registers of one leaf one after another. A
link inside a leaf then needs no hold buffer, and a link from one group to
the next launches later than it captures. The kit's
scan flip-flops give QN, so a chain may invert.

Floorplan
---------

The outline is fixed at the core of the RTL freeze, 313.20 × 78.30 um
(5,800 sites, 290 rows), in a die of 315.36 × 80.46 um, with the long edges
north and south, where the neighbours abut. Utilization is standard cells,
taps and macros over the core area, measured on the floorplan with the scan
netlist before any repair. It started at 52% and the floorplan stops when it
drifts by more than half a point.

* North band. The eight macros (16.72 × 42 um each) form a row flush with
  the north core edge, as four back-to-back pairs. Pair b holds bank b of
  both patterns: the west macro in R0 with its pins facing west and the east
  macro in MY with its pins facing east. Pair b is centred in slot column b,
  a quarter of the core width. Beside each pair sit that slot's input
  register, its row-buffer entries and the column-local selects, with room
  for hold buffers at the macro pins. ``inv_data`` bits of slot m lie on the
  north edge over slot column m in bit order, and the correction pins over
  the westmost column.
* South band. The lanes sit in L equal columns along the length, each lane's
  registers in bit order. The packer and output registers lie along the
  south edge, ``out_data`` bit 32m + i over slot column m in bit order.
* West control strip. The command registers and checks of the sequencer
  (``strobe``, ``strobe_mask``, ``strobe_pattern``, ``busy`` and the event
  flags), the ring node, the core side of the crossings and the reset
  synchronizers, beside their pins.
* Issue state of the sequencer. Its state, tone, step and position
  registers, the lane selects and the tag pipeline lie between macro pairs 0
  and 1 (x from 75 to 140 um in the 1.0 layout, shown red in
  ``doc/layout.png``). No region holds them, and placement puts them at the
  centre of their loads. Those are the five lane columns along the whole
  south band, the crossbar's selects and the read enables and word addresses
  of all eight macros, so the centre lies east of the strip. The command
  checks talk only to the west pins and stay in the strip. The earlier plan
  put the whole sequencer in the strip, but the floorplan never fenced it,
  and the released layout meets timing with the issue state where placement
  put it, so the plan follows the layout.
* Bit-slice columns. The placement script places every lane, row-buffer and
  output register in its assigned column, and a check of our own holds each
  after detailed placement and after each post-route ECO. The assignment is
  written once, in the placement script's data.

Routing and power
-----------------

Signals use M2 to M7. M8 and M9 carry only power, and their straps are the
block's supply pins.

Global routing holds back 15% of each layer's tracks for what detailed
routing needs beyond its plan (pin access, via landings, detours). We took
the reserve from the routes themselves (``make route-demand``, run r13). On
the gcell edges that the plan filled to 85% of their tracks or more, the
detailed routes crossed at most 2 tracks more than planned on M2 (13.5% of
14.8) and 1 more on M4 and M6 (8.4% and 11.2%). The reserve must cover that
excess, and 15% is the nearest 5% step above it. The global route is meant
to keep every edge within it.

The static drop limit is 2% a rail, 14 mV at TT (0.7 V). The block and the
chip grid share that limit, because their drops add at a cell, so we aim
the block's own grid at half of it (7 mV) and leave the other half to the
top. The specification assumes 3 mW for each macro. The sign-off power
report on the workload gives each macro 6.0 mW, the 3.0 mW that the macro's
Liberty gives on that activity plus the 3 mW that the limits state for it,
and the drop analysis uses that figure. The grid is sized for twice the
specification's macro power, which leaves the block's drop on the safe side. The macros bring their
supplies out as M4 bars, picked up by M5 straps at a 1.08 um pitch and M7
straps at 5.4 um over each macro. M6 is the busiest signal layer and the
only horizontal one over the macros, so its straps are 0.16 um wide.

Thresholds
----------

Synthesis and repair use RVT and LVT. SLVT is used only where a path needs
it, and at most 28% of cells may be SLVT.

Sizing
------

``LANES`` may be 4 or 5. It is set to the value whose placed cell count comes
nearest 50,000, on the same RTL and flow (run r02):

========  ==========  =======  ============  =======================
LANES     synthesis   flops    placed cells  core (um)
========  ==========  =======  ============  =======================
4         37,460      7,751    44,880        302.40 × 75.60
5         42,598      8,571    51,927        313.20 × 78.30
========  ==========  =======  ============  =======================

``LANES`` is therefore 5. At five lanes the worst tone costs
ceil(121/5) · 5 = 125 cycles, the correction reads stay conflict-free because
five consecutive positions touch each bank at most once, and the packer takes
five results a group.

The outline follows from that synthesis. The scan netlist holds 7,037 um² of
standard cells, 84 um² of taps and 5,618 um² of macros, so a starting
utilization of 52% needs 24,500 um² of core. At 4:1 that is a core of
313.20 × 78.30 um (24,524 um², 290 rows, 51.95%) and, with a 1.08 um margin, a
die of 315.36 × 80.46 um (25,374 um²). Placed, the cells grow to 13,502 um²
(55% of the core) after timing repair.

RTL freeze
----------

The RTL is frozen at commit 309cbaf. At that commit the bench, coverage and
mutant checks pass, and the placed netlist passes the equivalence, RTL
comparison, gate simulation, structure and crossing checks of the sign-off
command. The outline that the 52% starting utilization gives is a core of
313.20 × 78.30 um and a die of 315.36 × 80.46 um, 25,374 um² of die area.
Later RTL changes need a reason from a report, a review or a failing test.

Release 1.1
-----------

Release 1.1 adds STATUS bit 3, ``saturated`` (doc/interface.rst, "Saturation
event"). It is built as an ECO on the routed 1.0 database, so 1.0 stays
buildable and signed off as it is. The RTL, model and testbench changes are
patches in ``eco/``, which make applies to a copy under
``build/release_1_1``.

Logic
~~~~~

* Each lane. ``psw_round`` gives a flag for its part, taken from the rounded
  value before the clamp. The clamp select is not the flag, because it also
  fires for −32,769 rounded up, which rounds to −32,768 exactly. The lane
  registers ``result_saturated`` with ``result_q``, on the lane's gated clock.
  It is a lane register and its name matches the lane pattern of the column
  data, so it has its place in the lane's column.
* Packer. Each lane's flag counts only with that lane's own tag, since an
  idle lane keeps the flag of its last result. ``rebuild_saturated`` is set by
  any counted flag and is clear while no rebuild runs (``busy`` low) and in a
  core reset, not in a ring reset. Every tagged entry of a rebuild is sent,
  so at the edge where the rebuild's last beat is taken the register says
  whether a saturated entry was sent, and ``event_saturated`` pulses there.
  The register is cleared by ``busy`` rather than by the accepted strobe,
  because ``busy`` is one register while the accept term is a wide cone of
  the command checks. No tag arrives while ``busy`` is low, so the two agree
  at the ports.
* Core configuration. A third event bit, with its own pending level and
  four-phase handshake (``event_req[2]``, ``event_ack[2]``), exactly as the
  two events of 1.0. The handshake bits are independent levels, so sharing
  the synchronizer vector with the other two events is safe.
* Ring node. A third request synchronizer bit, acknowledge bit and sticky
  bit. STATUS reads ``{12'd0, saturated, mismatch, overrun, busy}`` and a
  write clears bits 3 to 1 where it writes ones.

From the last beat the event needs one ``clk`` edge to raise its request,
two ``ring_clk`` edges through the synchronizer and one more for the sticky
bit, so bit 3 is set within 5 ``ring_clk`` cycles, inside the 12 that the
specification gives. Busy falls within 4, which is why the firmware reads
STATUS again 12 ``ring_clk`` cycles after it sees busy low.

ECO
~~~

The 1.1 RTL is synthesized by the 1.0 script, which keeps every register's
name and polarity. It has 14 registers more than 1.0 and drops none, so the
ECO only adds logic.

* ``eco/netlist_patch.py`` takes the fan-in cone of each added register from
  the 1.1 netlist, back to registers of 1.0 and input ports. Gate and net
  names of the two netlists differ, so every gate of a cone is copied and
  only registers are shared. A 1.0 register whose cone reaches an added
  register has changed function. There is one, ``u_ring_node/read_low[3]``,
  which now reads ``sticky[2]`` at STATUS. It keeps its 1.0 input while
  ``sticky[2]`` is 0 and takes the copied 1.1 cone while it is 1, by one
  inverter and one AO22, so no 1.0 gate loses its load.
* ``eco/saturation_eco.tcl`` runs on the routed 1.0 database before fill. It
  starts from the 1.0 database after the post-route repair and before fill
  (``build/trogon_psw/6_6_eco.odb``). It creates the gates and nets, makes
  each added register the scan twin of its flip-flop, gives it the clock
  leaf and scan enable of its sibling and puts it in the chain just ahead of
  that sibling. The sibling is a 1.0 register on the same clock net as the
  added register in the 1.1 netlist, so behind the same clock gate or on the
  same root, and of those the nearest by name (``result_q[9]`` of its lane
  for a lane flag, ``skid_valid`` for ``rebuild_saturated``, the next lower
  bit for the event registers). The equivalence check compares each
  register's clock source, so a flag on the wrong gate would fail it. An
  added register starts on its sibling's place, which for a lane flag lies
  in the lane's column, and each gate starts at the mean of the cells it
  connects to. They are legalized into free sites with every 1.0 cell
  locked. The touched nets lose their wires and are routed again
  incrementally. The routed result is extracted, and repair runs at SS and
  FF in both modes with the 6 ps hold margin while every 1.0 cell is
  ``dont_touch``, so it adds buffers and sizes only new cells. The stage then
  checks that no 1.0 cell moved, changed or went away and that every column
  register is in its column.
* The 1.0 finishing script fills the ECO's database and writes the final
  database, and the 1.0 scripts write the GDS and the views. The chain list
  is traced again from the final netlist, so it has the added registers and
  the inversions that their QN outputs bring.
* The crossings of the new event bits need no constraint of their own,
  because the constraints bound every path between ``clk`` and ``ring_clk``
  by clock, and the sign-off crossing check finds the new synchronizer bits
  by the names that the 1.0 entries give.
* Sign-off proves the ECO netlist equal to the resynthesized 1.1 netlist and
  to the 1.1 RTL, and holds ports, pins, pin order, outline, placement and the
  clock tree to the 1.0 layout, with the 14 added flip-flops as the listed
  exceptions of the tree.

Rounding decides saturation only at the truncated values 32,767 and
−32,769. Both are odd, so their round-up is bit 11 alone, and each part's
flag is written on bits 39 to 11 of the accumulator (29 bits). The
accumulator never leaves 36 bits, so 25 would do, but synthesis cannot know
that.

The plan estimated about 370 cells and 300 rerouted nets. The figures of
the ECO are in run r15.

Release 1.2
-----------

Release 1.2 adds spare cells to the routed 1.1 layout, so that a later
change of function or a timing fix can be made in the metal layers alone
once the chip's base layers are taped out. The function is that of 1.1. It
is built as an ECO on the routed 1.1 database, so 1.0 and 1.1 stay buildable
and signed off as they are. References such as (SR2) are rows of the release
1.2 review in doc/design_review.rst, not the rows of that name in the second
review.

Base and metal layers
~~~~~~~~~~~~~~~~~~~~~

The base is every layer up to M1 and V0: the cells as drawn, their M1 pins,
the taps and the fill. A metal-only change may change V1, M2 to M7 and the
vias between them. M1, M8, M9 and the vias from M7 up (V7, V8) carry the
cells and the grid and stay as they are. The fill stays too, so a spare must
be usable where it stands, with no cell moved to make room for it.

Islands
~~~~~~~

Spares come in islands of one fixed mix, all RVT like the rest of the block:

=================================  ======  =====================================
cell                               count   for
=================================  ======  =====================================
``INVx1_ASAP7_75t_R``              2       polarity, a second load
``BUFx2_ASAP7_75t_R``              2       buffering
``NAND2x1_ASAP7_75t_R``            2       a term added to or taken from a
                                           condition, an inverter
``NOR2x1_ASAP7_75t_R``             2       the same, an inverter
``AOI22x1_ASAP7_75t_R``            1       a 2:1 select, an and-or term
``OAI22x1_ASAP7_75t_R``            1       the same in the other polarity
``XOR2x1_ASAP7_75t_R``             1       a compare, a bit inverted under
                                           control
``HB1xp67_ASAP7_75t_R``            1       hold on a new connection
``SDFHx1_ASAP7_75t_R``             1 or 2  a pipeline stage, a sticky bit
``TIELOx1_ASAP7_75t_R``            1       every spare input
``TIEHIx1_ASAP7_75t_R``            1       a constant for a fix
=================================  ======  =====================================

A spare is named ``spare_<island>_<cell>`` (``spare_12_nand_0``,
``spare_3_dff_1``, ``spare_12_tie_low``). Every logic spare input and every
spare flip-flop's D is on the island's tie-low net ``spare_<island>_low``,
and every logic output and the tie-high output are left open, so a spare
never switches. The logic spares, the ties and the tie nets have
``dont_touch``. The spare flip-flops have none, because a ``dont_touch``
flip-flop stops the tree builder in any later repair of the tree (SR10).
Neither the netlist nor the DEF carries ``dont_touch``, so a flat top must
set it again on ``spare_*`` cells, or its tools sweep them as unloaded.
The 1.1 database carries ``dont_touch`` on every 1.0 cell from its own
repair, and the 1.2 ECO clears it there for the same reason.

Clocks of the spare flip-flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flip-flop is of use only on the clock that a fix at its site needs.
Equivalence compares each register's clock source, and a clock pin moved
in metal is no longer balanced. So each spare flip-flop hangs on a chosen
leaf, not on the nearest one (SR2).

* Islands in the lane band take their lane's gated clock for their first
  flip-flop. The lane band is south of the macro row, where a leaf of the
  island's lane lies within 15 um. Islands beside the output rows along the
  south edge are farther from the lanes and take the clocks near them.
* Islands at the sequencer's issue state and the packer's control take an
  ungated ``clk`` leaf, and in the lane band a second flip-flop on the lane.
  The packer's control island is placed at its 24 control registers, not at
  the assembly entries.
* The west strip takes ``ring_clk``. The ring node's island has two
  ``ring_clk`` flip-flops side by side, one after the other in the chain, so
  that a new synchronizer pair can be made (SR1). The core configuration's
  island has two ungated ``clk`` flip-flops side by side in the same way,
  and an island at the synchronizers has one of each. Release 1.1 needed
  four flip-flops of each clock there.
* Other islands take the commonest clock source of the scan flip-flops
  within 12 um, and a second flip-flop on the next one where it has a fifth
  of them or more.
* The output registers are on ungated ``clk``, so each slot column gets an
  ungated spare in the south band. Where no island has one, the southmost
  island of the column takes it as its second flip-flop.

Of the leaves of the chosen source, a spare takes one with a sink within
12 um of its island. Where no leaf is that near, it takes the nearest up to
20 um, and the ECO log names each such spare. A leaf that has a spare
already counts against another spare, so spares spread over leaves. The
spare enters its chain just ahead of a sink of the leaf, its sibling, with
SE on the sibling's ``scan_en`` branch. The spare's SI takes the net of the
sibling's chain predecessor, often a functional output, so the sibling is
the sink whose predecessor and itself lie nearest the island.
Synchronizer stages are never siblings, so no pair is split.

Where several leaves are near, the spare takes the one whose chain is
shortest, and spares then move between chains while a move shortens a
longer chain by two or more against another. The stage stops if the seven
``clk`` chains are left more than 2 apart, which is the floorplan check's
rule (SR3). Scan then tests every spare flip-flop, and a later fix rewires
only its data and output.

Where the islands go
~~~~~~~~~~~~~~~~~~~~

* A base grid of 10 columns by 3 rows, at 31.32 × 26.10 um, covers the core.
  Its points in the macro row move to the centre of the nearest channel
  between macro pairs, and points that meet there are taken once. A point
  within 5 um of a slot-column or lane-column edge moves 5 um into one
  column (SR7), the two rows of a channel to either side of its edge.
* Six functional sites get an island at the mean of their registers, and
  replace any grid point within 12 um: the ring node, the core
  configuration, the synchronizers, the sequencer's issue state between
  macro pairs 0 and 1, the packer's control and the crossbar's select
  logic. A site inside a macro row moves into the nearest channel.
* The grid leaves two kinds of places out of reach: the strip under each
  macro row, between grid points, and the hold-buffer bands beside the
  macros. While a standard cell is farther than 27 um from every island
  point, an island is added at the mean of the uncovered cells within 27 um
  of the farthest one. The reach is a diamond, which holds that mean, so
  the farthest cell is then in reach. The 3 um left to the 30 um limit is
  for an island's own size. The stage stops if the cells are not covered
  after 40 added islands.
* Each island's cells go into the free sites nearest its point, within
  7 um in x and 6 um in y and inside the lane column and the slot column
  that hold the point, with every 1.1 cell locked. Where the rows there are
  full the window is widened twice, so islands in the densest rows spread
  over up to about 12 um. The macros, their halos and the hold-buffer bands
  are taken as full with 1.08 um to spare, and are blocked hard while the
  spares are legalized, since the floorplan's soft blockage over the bands
  keeps only global placement out (SR5).

The project's spare check then finds every standard cell within 30 um
(Manhattan, cell centre to island centre) of an island of the full mix and
at least two islands in each lane column and each slot column.

Reach as delay
~~~~~~~~~~~~~~

The islands serve control fixes and paths with slack to spare. A spare
30 um away costs 40 to 60 ps at SS, an x1 gate into about 5 fF of wire and
pin with the detour loading the original driver. That is more than the
block's worst setup slack of +35.8 ps (run r16). A fix on a path with less
than about 60 ps of slack needs a spare within about 10 um, which the lane
column islands give for the lanes' rounding and flag logic but not for
every multiplier stage (SR8).

Estimate
~~~~~~~~

About 40 islands of 15 cells, with about 20 second flip-flops and the
``ring_clk`` pair, are about 625 cells, 1.2% of 1.1's 51,965 cells and about
0.8% of its cell area. The spare inputs need one tie net an island, the
spare flip-flops add one sink to each of about 60 leaf nets, and stitching
them changes about 120 chain links. The router also moves neighbours, so
about 800 nets are rerouted. Hold repair on the new chain links adds perhaps
30 buffers. No functional signal net gains a load, though a chain link that
is a functional output gains the wire to its spare, so setup and hold stay
within a picosecond or two of 1.1, and a leaf moves by well under a
picosecond for one flip-flop clock pin and its wire. The figures of the
ECO are in run r18.

How it is built
~~~~~~~~~~~~~~~

``eco/spare_eco.tcl``, with its settings in ``eco/spare_settings.tcl``,
starts from the routed 1.1 database before fill
(``build/trogon_psw_1_1/6_6_eco.odb``). It plans the island points, creates
the islands, places them, ties the inputs, connects the spare clocks and
stitches the spare flip-flops, and routes the touched nets incrementally.
Repair then runs on extracted parasitics at SS and FF in both modes with
every 1.1 cell, every spare and every net but the spares' chain links
``dont_touch``, so it can pad only the new links, and the stage stops if a
repair cell stands anywhere else. The stage checks that no 1.1 cell moved,
changed or went away, that no spare lies in a keep-out and that every
column register is in its column. The 1.0 finishing script fills it and the
1.0 scripts write the GDS and the views. The views count the port budgets
from the registers that the 1.0 views named (``eco/view_references.tcl``),
so the budgets of every release share one reference. The spare list
(``trogon_psw_spares.txt``) is a hand-off view.

The 1.2 bench is the 1.1 bench whose ``core_reset`` runs end with a strobe
at edge E + 2 of a core reset (``eco/tb_1_2.patch``). It answers a survivor
of a second mutation draw in 1.0 logic, which no release bench kills. The
sign-off command takes at most twelve bench runs and 1.1 has twelve, so the
phase joins an existing run rather than adding one.

A later metal-only fix
~~~~~~~~~~~~~~~~~~~~~~

* It takes spares from the island nearest the logic it changes, within
  about 10 um where the path has less than 60 ps of slack.
* Every input of a used gate that the fix leaves unused goes to the value
  that does not control it: a NAND2 used as an inverter takes the island's
  tie-high on its other input and a NOR2 keeps its tie-low (SR4), an AOI22
  keeps an unused pair on the tie-low, and an OAI22 takes the tie-high on
  one input of an unused pair. Every tie connection that a used spare
  leaves is cut.
* A spare flip-flop is used only on its own leaf, which the spare list
  gives. A fix that makes it a lane or output register takes it from that
  register's column. A register behind another clock gate (the row buffer's
  beats, the banks) is rebuilt on an ungated spare with a hold mux of an
  AOI22 and an inverter, since equivalence proves clock gates as enables.
* A spare flip-flop brought into use takes its RTL register's name, so that
  the column check and the slice-placement script judge it (SR9). A register
  that it replaces is renamed ``spare_retired_<n>``, its D goes to the
  nearest island's tie-low and it keeps only its scan link. The spare check
  counts only ``spare_<island>_<cell>``.
* The fix session sets ``dont_touch`` on every cell and net that it does not
  change, clears it only on the spares and tie nets that it uses, and runs
  no placement and no repair, so no base cell moves or changes.
* The router may change only V1 to M7. Sign-off of the fix holds the base
  layers, ports, pins and outline to 1.2 and compares the wires of M1, M8,
  M9, V7 and V8, which ``base_layers`` alone does not (SR6). The power
  grid's rails and straps on M2 to M7 are special wires, which the router
  leaves alone, and the fix's own script compares them.

The rehearsal of such a fix is run r19.

Release 1.3
-----------

Release 1.3 adds CONTROL bit 3, ``flag_empty``, and the REVISION register
(doc/interface.rst, "Empty-strobe flag and revision"). It is the first change
of function made in the metal layers alone: the base layers are those of
1.2, every 1.2 cell, spare and fill cell stays where it is with its master,
and only V1, M2 to M7 and their vias change. Releases 1.0 to 1.2 stay
buildable and signed off as they are. References such as (TR2) are rows of
the release 1.3 review in doc/design_review.rst.

Logical change
~~~~~~~~~~~~~~

The RTL grows ``control`` at the top and the snapshot and the copy at index
35, so no 1.2 register is renamed or re-indexed (``eco/rtl_1_3.patch``). The
netlist change is written by hand against the 1.2 netlist in
``eco/revision_patch.txt``: 24 taps of 1.2 nets, each with the pin that must
still drive it, three registers and 24 gates. Equivalence with the 1.3 RTL,
not the table, is the proof that the change is right.

=========================  ======================================================
part                       gates and taps
=========================  ======================================================
``control[3]``             NAND2 of ring data bit 3 and the ring reset's
                           inverse, then an AOI22 select between it and the
                           register on CONTROL's own load and hold nets, so the
                           synchronous reset and the write enable are those of
                           bits 2:0
``snapshot[35]``           one OAI22 select on the snapshot's capture and hold
                           nets; no reset
``copy[35]``               NAND2 of the copy's load and the clear's inverse, and
                           an OAI22 that loads ``snapshot[35]``, holds, or clears
                           (TR4)
condition 4                NOR2 of ``~strobe_empty`` and the copy's QN gives
                           mask 0 with the flag set, and a NOR2 and an INV OR it
                           into the mismatch term ahead of the OA211 that feeds
                           ``event_mismatch``. The accept cone gets no load.
CONTROL read bit 3         NAND2 of the byte-2 capture and the CONTROL decode,
                           and an OAI22 that ORs it with the register into the
                           output of the 1.1 select of STATUS bit 3 (TR5)
REVISION                   the address 0x04 decode in four gates from the 1.2
                           decode nets, ORed into ``read_low[0]``,
                           ``read_low[1]`` and, through the response select, into
                           ``out_data[0]`` for bit 8
=========================  ======================================================

A NOR2 may be built on an AOI22 with A2 and B2 on the island's tie-high, and
a NAND2 on an OAI22 with A2 and B2 on the tie-low. Every other input of a
used gate is named by the table, and the stage stops on one that is not.

No REVISION bit is an output of a tie. Bits 0, 1 and 8 are the address
decode itself, gated by the read capture, and the zeros are the 1.2 read
paths unchanged (TR6). A later metal release changes the minor number by
wiring, not by a tie move: a bit that becomes 0 moves its ``read_low`` D pin
back to the 1.2 net, and a bit that becomes 1 costs a NOR2 and an INV fed
from ``eco13_revision_take``. Building all eight minor bits for a tie move
now would cost about 16 more gates, which the north-west corner cannot
spare (see below), so it is not done.

Choice of spares
~~~~~~~~~~~~~~~~

Before the change the stage reads the setup slack at SS and the hold slack
at FF through every tap and moved pin on the 1.2 parasitics. The clk paths
that the fix touches have 240 ps (the copy's load, ``_78673_``) to 498 ps
of setup slack, and the ring paths over 5 ns, so no island is ruled out by
timing.

* The three flip-flops take single spares, the nearest on the register's
  clock and ungated leaf: ``control[3]`` and ``copy[35]`` island 3, and
  ``snapshot[35]`` island 1, 32 um south, since island 3 has the only other
  single ``ring_clk`` spare nearby. The ``ring_clk`` pair of island 2 and the
  ``clk`` pair of island 4 stay whole (TR2). Each takes its register's name
  as the 1.3 netlist writes it.
* Gates are taken first in the table's order, nearest the mean of the pins
  they join, with the condition-4 and copy gates first, which puts them on
  island 4 beside ``event_mismatch`` (TR1). Pairs of gates then swap spares
  while that shortens the sum of their connections.
* Spares come from the west strip (x below 14 um) alone. The last spare of
  a class in an island is taken only if every cell within 30 um of it keeps
  another island of that class within the spare check's reach. Islands 2 to
  4 are the only ones within 15 um of the ring node, so the guard keeps one of
  each class there (island 4, and island 3 for the NOR2) and sends seven
  ring-clock gates to islands 1 and 0,
  up to 57 um away. At ``ring_clk``'s 10 ns period that wire costs nothing,
  but the snapshot's hold select (``_44602_``), which now reaches the OAI22
  of ``snapshot[35]`` on island 0, grows from 0.6 to about 67 um.
* After the fix, islands 2 to 4 keep one NAND2, NOR2, AOI22 and OAI22 near
  the ring node, so the next fix there reaches farther or gives up the
  reach of the north-west corner. The west strip keeps ``ring_clk`` spares
  on islands 0 and 2 (the pair) and ungated ``clk`` spares on islands 1 and 4
  (the pair); the run record lists them.
* ``spare_2_inv_0`` is set aside. Its output pin can be reached only across
  the CLK via of the register it abuts, and a first route moved that via.

Physical rules
~~~~~~~~~~~~~~

The fix follows the rules for a later metal-only fix above. The stage
(``eco/revision_eco.tcl``) runs on a copy of the routed 1.2 database with
its fill, places nothing, holds every cell and net it does not change with
``dont_touch`` while it runs, and puts the 1.2 marks back before it writes,
so unused spare flip-flops stay free for a later tree repair. Only the
changed nets lose their wires, the tapped nets included, and each is routed
again on M2 to M7 from its pins' own V1 vias. The router keeps most of
those vias. On about 50 pins it moves the via within the pin, and pins that
were open get new ones. Every new or moved V1 via has its M1 pad inside its
own pin, which the stage checks, so the M1 mask stays that of 1.2. The stage stops if a cell moved, a
shape on M1, M8 or M9 changed other than a V1 pad inside its own pin, a
supply wire changed, a register left its column, the router left a
violation, or a new link misses setup or the flow's 6 ps hold margin at FF in
either mode on extracted parasitics (TR8). Hold needed neither a spare delay
cell nor a longer route.

The spare check and the spare list read the fix's list of used spares
(``spares_used.txt``) (TR3). A used gate passes when each unused input is on
its non-controlling tie and its output drives only the fix's nets, a renamed
flip-flop is matched through the list, and reach, islands per column and
pairs are measured over unused spares. ``scripts/compare_masks.py`` lists
which of V1 to M7 differ from 1.2 and finds every other layer equal.

Estimate
~~~~~~~~

The architecture expected three flip-flops and about 25 gates. The table
has 24 gates. About 60 nets are rerouted, against the goal of 300. Release
1.3's sign-off compares it with the routed 1.2 database: ``base_layers``,
ports, pins, pin order, outline and clock tree are kept, with the three
renamed flip-flops listed, and the wires of M1, M8, M9, V7 and V8 under
``layers``.

Release 2.0
-----------

Release 2.0 is a respin of the base layers with the function of 1.3, made
to cut the block's power on its workload. The chip carries 64 slices, so a
milliwatt of the slice is 64 on the chip. It comes in two steps. The first
builds the 2.0 sources and bench, lays out a baseline with the 1.0 flow and
the spares designed in, measures where the power goes and plans the
recovery below. The second makes the recovery and releases 2.0. Releases
1.0 to 1.3 stay buildable and keep their sign-off. References such as (PR4)
are rows of the release 2.0 review in doc/design_review.rst.

Sources and bench
~~~~~~~~~~~~~~~~~

The 2.0 RTL (``rtl_2_0/``) is the 1.3 RTL written out as whole files.
REVISION is a parameter of ``trogon_psw`` whose default reads 0x0200. Its
bits are buffers on the tie-high or the tie-low net of ``psw_revision``,
which synthesis keeps as cells, so that a 2.x metal fix changes the minor
number by moving a buffer's input to the other tie net (PR9). The buffers'
outputs are constant by design, unlike the 1.3 read path, whose REVISION
bits are the address decode itself. A gate whose input lands on a tie is
what a metal fix can change, and a parameter alone would give constants
that synthesis folds away. The sign-off's structure check passes with them.
The flow holds the 18 cells under ``dont_touch``. The bench (``tb/release_2_0/``) is
the 1.3 bench with the REVISION expectation alone at 0x0200, and
``design_2_0.json`` names it with the twelve runs of 1.3 and their
arguments. The bench reads its cases from ``build/release_1_1/tests/cases``,
as the 1.3 bench does, so ``make release-1.1-source`` is a prerequisite of
the 2.0 sign-off. The model (``model_2_0/``) is that of 1.1, since 1.3 did
not change the arithmetic.

The runs and their arguments sit in the design file, which the lock does
not hold, and a shorter workload would lower the macros' duty and the power
figure (PR3). So the 2.0 configuration holds ``workload_ns`` and
``bench_rebuild_cycles`` to the 1.3 figures within 1% (23,347.48 ns in r23,
4,286 cycles in r22), and ``scripts/compare_bench.py`` holds the bench part
of ``design_2_0.json`` and the bench files to 1.3's, with the REVISION lines
of ``tests/release_2_0_bench.diff`` as the only difference. It fails on one
changed argument and on one changed bench line
(``make release-2.0-bench-compare-fails``). Before step 2 the bench folder
is copied into the locked limits with a pending list of the one row ``*``,
so that step 2 works against a locked bench.

Baseline layout
~~~~~~~~~~~~~~~

The baseline is the 1.0 flow with its floorplan, pins, outline, SDC and
settings, run on the 2.0 netlist in ``build/trogon_psw_2_0``. The spare
islands of 1.2 are designed in rather than added by an ECO:

* A netlist stage (``flow/spare_netlist.py``) adds the islands to the
  synthesized netlist before the floorplan, each flip-flop on the clock
  that the island table ``flow/spare_islands.txt`` gives it: a lane's gate,
  another clock gate, the ungated ``clk`` or ``ring_clk``. That netlist is
  the synthesized netlist of the sign-off, so equivalence meets every spare
  in both designs and decides it (PR6). Sign-off's equivalence then proves
  the layout equal to the stage's output, so the stage is checked itself:
  ``scripts/check_spare_netlist.py`` finds every synthesized cell unchanged
  and every added cell a spare on its own ties and clocks, and fails on a
  spare that reads a net of the design. The ``rtl`` check compares the
  layout with the RTL as well.
* The table takes the 45 island points and flip-flop clocks that the 1.2
  ECO chose on the routed 1.1 layout (run r18), whose floorplan and cell
  count 2.0 shares. Islands 12, 23 and 31 take a flip-flop on their lane's
  gate in place of 1.2's choice, because the 2.0 placement brings that
  lane's registers within 12 um of them. The 1.3 fix used 24 gates and 3 flip-flops on the five
  islands of the west strip and then ran short near the ring node, so 2.0
  adds three islands there: one at the command checks of the sequencer
  (strobe, masks and event flags) with two ungated ``clk`` flip-flops, and
  two beside the ring node with three ``ring_clk`` and one ungated ``clk``
  flip-flop. The west strip then has eight islands, 96 logic spares, eight
  flip-flops on ``ring_clk`` and seven on the ungated ``clk``, against five
  islands, 60 logic spares, five and four in 1.2.
* A stage between the power grid and the first placement
  (``flow/spare_place.tcl``) places each island's cells in the free sites
  nearest its point, inside its lane and slot column and clear of the
  macros, their halos and the hold-buffer bands, and fixes them. The two
  flip-flops of each pair go first, side by side in one row. Logic spares
  and ties get ``dont_touch``. The flip-flops stay free, join the leaves of
  their clock as the tree is built and the chains as they are stitched.
* The spare check of 1.2 runs on the baseline and now guards a
  side-by-side pair on ``ring_clk`` and one on the ungated ``clk`` (TR13 of
  1.3). It must fail on a copy with the ``clk`` pairs split.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The figures are those of the sign-off's power check on the workload at TT,
broken down by ``scripts/power_breakdown.py`` (``make power-breakdown``), for
1.3 in run r23 and for the 2.0 baseline in run r24. The duty of each macro's
``ce`` and each clock gate's enable over the same workload comes from the RTL
with a monitor beside the bench (``make power-duty``), and is the same for
1.3 and 2.0.

======================  ===========  ===========  ==========
figure (mW)             1.3 (r23)    2.0 (r24)    difference
======================  ===========  ===========  ==========
power                   71.447       71.955       +0.508
internal                35.261       35.596       +0.335
switching               11.135       11.308       +0.173
leakage                 1.051        1.051        0.000
clock                   4.041        4.316        +0.275
sequential              9.185        9.128        −0.057
combinational           10.247       10.528       +0.281
macros                  47.974       47.983       +0.009
======================  ===========  ===========  ==========

Both ran the same workload of 23,347.48 ns.

* The macros are two thirds of the figure. Of their 48.0 mW, 24.0 mW are the
  3 mW a macro that the limits add, which no design change moves. The
  macro's Liberty charges 1.345 pJ on each edge of its clock pin whether
  ``ce`` is high or not, so every macro draws 2.85 mW of internal power at
  1,059.84 MHz, while its ``ce`` is high on 23.5% to 37.3% of the cycles
  (mean 30.2%). The macros hang on the ungated tree, each behind a BUFx12f.
* The standard cells draw 23.5 mW. By unit, the five lanes take 12.7 mW,
  the crossbar 2.2 mW, the correction banks 1.5 mW, the packer 1.2 mW, the
  sequencer 1.0 mW, the row buffer 0.5 mW and the clock trees 4.0 mW. By
  class, the trees take 4.0 mW (2.5 mW behind the clock gates, 1.5 mW on
  the ungated ``clk`` trunk), the flip-flops 9.1 mW (7.2 mW behind a gate,
  1.9 mW on ungated ``clk``) and the other logic 10.2 mW. The workload runs
  the worst subset back to back, so the lanes' gates are open on 83% of the
  cycles and the crossbar's on 81%, and their gating saves little here.
* The ungated ``clk`` flip-flops are the sequencer (644, 0.88 mW), the
  packer's output registers and control (277, 0.39 mW), the bank registers
  (95, 0.14 mW), the core configuration (56) and small groups in the lanes,
  crossbar and row buffer.
* Write entry 0 of the correction banks is clocked on 87% of the cycles and
  entry 1 on 12%, because the entry gate's enable is ``corr_ready`` with
  the write pointer and not the write itself.
* Leakage is 1.05 mW at TT, 1.03 mW of it the macros' typical view. The
  standard cells leak 0.02 mW at TT and 0.21 mW at SS 100 C (the flow's
  own report, ``scripts/leakage_report.tcl``), which is not a target.
* The baseline draws 0.51 mW (0.7%) more than 1.3. The clock trees
  take 0.28 mW of it: the baseline's tree is built afresh, with 739 cells
  against 742 but more wire behind the gates (+0.15 mW) and on the trunk
  (+0.12 mW). The other logic takes 0.25 mW, spread over the lanes by
  placement (lane 3 −0.17 mW, lanes 0 and 4 +0.13 and +0.15 mW). The 52 more
  spares add 0.01 mW, since they never switch, and 26 more hold buffers
  0.04 mW. No unit or class moves by more than a few percent, so the target
  below is set from the baseline with this gap.

The recovery
~~~~~~~~~~~~

The second step makes the changes below, in the order in which we expect
them to pay. Savings are worked out from the r23 breakdown and the duty
table at TT on the workload. R1 rests on the macro's abstract Liberty
model, which charges its clock pin on every edge. A real memory that gates
its clock inside would gain less, so R1, the sum and the target are
estimates on that model, as every macro figure of the block is. Nothing of
this enters the 2.0 sources or bench in the first step.

=====  =========================================  ==========  =====================================
step   change                                     saving      worked out as
=====  =========================================  ==========  =====================================
R1     a clock gate on each macro's clock,        15.9 mW     2.851 mW × (1 − ce duty), summed
       enabled by that macro's registered ``ce``              over the eight macros (5.58)
R2     the write entry gates of the correction    0.1 mW      entry 0 at 87% drawing 0.145 mW,
       banks enabled by the write itself                      entry 1 at 12% drawing 0.034 mW
R3     a gate on the sequencer's issue state      0.1 mW      at most its share of 0.88 mW, on
                                                              the cycles with ``busy`` low
R4     gates on the packer's skid data and the    0.1 mW      at most half of the skid's share
       banks' address registers                               of 0.39 mW and of 0.14 mW
R5     a clock tree built for the gated load      not         no cause measured yet
                                                  estimated
=====  =========================================  ==========  =====================================

The sum is about 16.2 mW without R5. On the 2.0 baseline's 71.96 mW
(r24) that gives about 55.8 mW.

* R1, macro clock gates. A ``psw_clock_gate`` goes into each ``g_macro``
  of the RTL, enabled by ``ce_q``, and drives the macro's ``clk``. The
  gate's latch takes its enable while ``clk`` is low, so the edge after
  ``ce_q`` rises is the one that reaches the macro, which is the edge at
  which the macro samples ``ce_q`` now. ``read_q`` follows only edges that
  the macro saw, and a write edge returns the old word, which nothing
  loads, so the read path is unchanged. Because of the lead below, the
  gate's ``CLK`` comes ahead of the clock of ``ce_q``'s register, so the
  enable has less than a cycle: in r30 the macro gates' enables keep 359 to
  508 ps of setup at SS, and those of the address, skid and entry gates of R2
  and R4 68.9 to 171.8 ps, against the block's worst of 42.1 ps. The gate's
  delay and drive in the macro's branch are the hazard (PR4, PR5). The 1.0 flow cannot take the
  gate as it stands: ``flow/cts.tcl`` hangs each macro pin on a BUFx12f fed
  from a leaf of the ``clk`` tree, matched by the pin's net, and
  ``flow/cts_repair.tcl`` aims its input 40 ps ahead of the mean launching
  register. Step 2 gives 2.0 its own copies of these two stages, which place
  the gate beside the pin and fix it, size it to drive the pin as the buffer
  did (ICGx4 to ICGx8DC), keep it out of the tree's sinks and tap its
  ``CLK`` for the lead below. Step 2 sizes it in the flow rather than by
  a parameter of ``psw_clock_gate``, because a parameter's generate block
  would rename the cell of every clock gate in the design, which the spare
  table, the spare check and the duty monitor name. The gate is in the RTL, so the synthesized netlist and the
  layout agree on the macros' clocks. Cost: eight gates for eight buffers,
  about 2 um2. The gate's own clock pin replaces the buffer's on the same
  trunk net, and the wire to the macro stops switching on 70% of the
  cycles, so its own power is about that of the buffer. Hold buffers at the
  macro pins, if the lead falls short, cost up to about 0.2 mW. Risk: the
  macros' input hold (PR4). Check: the sign-off's gating checks at SS and
  FF in both modes, ``make release-2.0-macro-hold`` before and after, each
  macro's Liberty internal power against 2.851 mW × duty, and the proof of
  step 2 below. The architecture expected about half of the macros' 23 mW
  (PR9). The measured duty gives 70%: each macro's ``ce`` is high on 23.5%
  to 37.3% of the cycles, though a pair's read register loads on 51% to 57%.
  A read enable for each bank adds nothing, because ``read_hit`` is already
  per bank.
* R2, write entries. The entry gate becomes ``corr_valid & corr_ready &
  (write_pointer == e)``, which is ``take`` for that entry. The entry still
  loads at the edge that takes a write, and no longer on idle cycles, whose
  data nobody reads. The entry registers hold data only and have no reset.
  Cost: ``corr_valid`` (470 ps input budget) now reaches a gate's enable,
  a new port path whose setup at SS step 2 reads.
* R3, sequencer. The issue state moves from the strobe to the last beat:
  ``state``, ``mask``, ``pattern``, ``mask_full``, ``active_list``,
  ``inactive_list``, the tone, step and position counters, ``open_rows``,
  ``tone_slot``, ``tone_place``, ``live_pipe``, ``tag_pipe`` and the lane
  selects. ``state`` returns to idle at the last issue while ``open_rows``
  and the pipes still move, so ``state`` is not the enable. The gate is
  enabled by the registered ``strobe``, ``busy`` and ``core_reset``, which
  covers every cycle on which one of them moves. ``busy`` itself, the
  command checks, the event flags and the core reset sequence stay on the
  ungated clock. The registered strobe is a superset of the accept
  decision, so the deep compare of the command checks does not feed the
  gate. The saving is at most the issue state's share on the cycles with
  ``busy`` low, which step 2's duty run measures before the change is made.
* R4, skid data and address registers. The packer's ``skid_data``,
  ``skid_last`` and ``skid_final`` load only when a beat arrives during a
  stall, and each macro's ``addr_q`` only on a hit, so their mux-hold loops
  go and gates take their place. ``skid_valid``, which ``output_free``
  clears, and the output registers ``out_data_q`` stay on the ungated clock,
  because the latter's clock arrival sets the ``out_*`` budgets (PR8). The
  skid gate is enabled by registered state (``out_valid_q & ~skid_valid``
  with the beat's arrival), so ``out_ready`` reaches no gate. These
  registers have no reset.
* R5, clock tree. The gated groups need fewer leaves, and the tree is built
  again with leaves filled to the slew limit and buffers no larger than the
  slew needs. The macro gates take the buffers' places on the trunk, so R1
  does not shorten it. No saving is claimed until a layout measures one.
  Risk: skew at the port registers and hold buffers. Check: the clock
  report at SS, TT and FF and the views' port timing below.

Step 2 as measured
~~~~~~~~~~~~~~~~~~

Each change was laid out to GDS with the 2.0 flow and measured by the
sign-off's power check on the workload at TT, each with an out folder of its
own, in the order of the table. The figures replace the estimates above
where they differ.

=====  =====================================  ==========  ===========  ==========  ==========
run    layout                                 power (mW)  against      measured    estimate
=====  =====================================  ==========  ===========  ==========  ==========
r24    baseline                               71.955
r25    R1, gate left at ICGx1 through         58.137      r24          −13.818     −15.9
       placement
r26    R1, gate sized before placement        56.125      r24          −15.830     −15.9
r27    R1 and R2                              55.474      r26          −0.651      −0.1
r28    R1, R2 and R4                          55.529      r27          +0.055      −0.1
r29    R1, R2, R4 and R5                      55.262      r28          −0.267      none
r30    the same with the spares chosen        55.237      r24          −16.718     −16.2
       again, signed off
=====  =====================================  ==========  ===========  ==========  ==========

* R1. The macros draw 15.912 mW less (r26 against r24), as estimated.
  Each macro's Liberty internal power is within 0.005 mW of 2.851 mW times
  its ``ce`` duty (0.675 mW at 23.55% to 1.067 mW at 37.26%), so the model
  charges the gated clock pin only on the edges it sees. The first layout
  (r25) kept the RTL's ICGx1 on the macro's pin through placement. Its slow
  edge stretched every read path, global placement ended with 967k um of
  wire against 747k, placement repair inserted 5,442 buffers against 2,326,
  and the layout drew 2.1 mW more outside the macros. The flow now sizes
  the gates before the first placement. The eight gates draw 0.055 mW more
  than the eight buffers did.
* R2. The correction banks draw 0.458 mW less, four times the estimate,
  because the entries no longer follow the ``corr_data`` bus on the idle
  cycles that the ready term let through, and the logic behind them stops
  switching too.
* R3 was dropped. The duty run gives the issue state's enable (registered
  strobe, ``busy`` or core reset) high on 87.08% of the workload's cycles,
  so the gate could save at most 12.9% of the issue state's share of the
  sequencer's 0.95 mW (r27), about 0.1 mW at most, for a gate over the
  issue state's registers, a new closure of the sequencer's hold and a new
  class of mutants. The islands
  at the issue state were chosen again without it (below).
* R4. The skid and address registers with their gates draw 0.093 mW
  against 0.252 mW, the ungated flip-flops 0.262 mW less and the ungated
  trunk 0.103 mW less. The layout as a whole drew 0.055 mW more, which lies
  inside the spread between rebuilt layouts (lanes 0 and 3 drew 0.11 mW
  less and lane 4 and the packer more with no change of theirs). The skid
  enable is high on 14.23% of the cycles and the address enables on 23.55%
  to 37.26%. R4 is kept on the measure of the classes it changes.
* R5. ``-max_slew`` of 45 ps lets the builder aim the leaves at 40 ps,
  four fifths of the 50 ps sink limit, in place of the libraries' 37.5 ps.
  The tree drew 0.092 mW less with 771 cells against 738, and the layout
  0.267 mW less, the rest being the spread between layouts.

The spread between two layouts of one netlist that differ only by the
placement that a small change sets off is about ±0.3 mW in the other logic,
so changes of a tenth of a milliwatt are judged by the classes they touch.
The figure of the closed layout is that of its sign-off run.

Spent slack keeps a floor of +10 ps of setup at SS in ``func``, against
+35.6 ps on 1.3 (r22). The SDC's uncertainties, derates and budgets and the
flow's 6 ps hold margin are not spent.

Target
~~~~~~

The 2.0 configuration holds a goal of ``power_mw`` at most 57.0 mW on the
workload, 20.2% below 1.3's 71.4 mW (r22). Run r30 measured 55.237 mW. It is set from the 2.0
baseline, not from 1.3: R1 on the baseline's 71.96 mW gives about
56.0 mW, which leaves 1.0 mW to the goal for the gates' own power, hold
buffers at the macro pins and the error of the estimate, and R2 to R4 add
about 0.3 mW to that. If step 2's layout draws more than about 1 mW over the
baseline elsewhere, R1 alone no longer reaches the goal. The goal is a late change of the 2.0
configuration, not of the locked limits (PR9).

Considered and dropped:

* Threshold swaps for leakage. The standard cells leak 0.02 mW at TT.
* Fewer hold buffers as a power measure. The 622 hold buffers draw 0.1 mW.
  Chain links within a leaf stay the open item of 1.0, for cells alone.
* Operand hold at the lanes' multipliers and the crossbar's selects. The
  lane and crossbar gates already hold the operand registers when a lane or
  slot is idle, and the workload keeps them open on 81% to 83% of the
  cycles, so no measured cause remains.
* Gating the ring node (0.02 mW on ``ring_clk``) and the output registers
  (port timing).
* A separate macro clock tree. It cost hold buffers in 1.0.

New enables and their mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The list is fixed here (PR1). A mutant that only opens an enable changes no
output, so no run of the locked bench can kill it, and the sign-off's proof
is expected to replace it as power-only. One that the proof leaves undecided
is listed with its reason and proved by our own mutant proofs where it can
be.

=====  ===============================  ================================  ====================================
gate   enable                           reset or clear in the enable      mutants it could leave
=====  ===============================  ================================  ====================================
M0-M7  ``g_macro[m].ce_q``              none needed, ``ce_q`` is 0 in     open: power-only. Shut: the macro
                                        and after a core reset            loses reads and writes, killed
W0-W1  ``corr_valid & corr_ready &      none, data registers              open: overwrites a queued or held
       (write_pointer == e)``                                             entry while the pointer is on the
                                                                          other one, killed by the
                                                                          back-pressure runs or listed.
                                                                          ``corr_valid`` dropped: 1.3's
                                                                          enable, power-only
S      registered ``strobe`` |          ``core_reset``                    open: power-only. ``busy`` or the
       ``busy`` | ``core_reset``                                          reset term dropped: stale or lost
                                                                          issue state, expected killed by the
                                                                          core_reset and random runs
K      beat arriving in a stall, from   none, data registers              open: a stall of two cycles or more
       registered state                                                   overwrites the skid with the next
                                                                          beat, killed by back-pressure runs
A0-A7  ``write_hit | read_hit``         none, address registers           open: power-only, since the macro
                                                                          ignores its address with ``ce`` low
=====  ===============================  ================================  ====================================

Each new enable includes the reset or clear of its registers (PR2). The
reset synchronizers, the core reset sequence, the synchronizer stages of
the crossings, the core's configuration copy, the bank control registers
(``ce_q``, ``we_q``, ``read_q``), ``corr_ready``, ``busy``, ``skid_valid``,
the sequencer's command checks and event flags and the output registers
stay ungated. In ``shift`` every gate's test enable opens it, as in 1.3.

Macro clock lead
~~~~~~~~~~~~~~~~

The lead of 1.0 was derived against the mean of the launching registers
with a BUFx12f beside each macro. Step 2 derives it again for each macro
against its earliest launching register (PR4), with the gate's own delay
counted. The macro asks 50 ps of hold at every input. At FF the earliest
launching register (``ce_q`` and ``we_q`` on the ungated clock, ``addr_q``
behind its address gate from R4, ``wd_q`` behind its write gate) gives about 40 ps of clock to output, and
the check adds the 8 ps uncertainty, the 6 ps margin and the 5% derate on
the unshared branches, about 8 ps at the baseline's 144 to 156 ps of clock
arrival at the macros at FF (r24), so the macro's clock must come at least
about 32 ps before the earliest launching register's. Step 2 changes
``macro_clock_lead`` from a lead against the mean to one against the
earliest register in its copy of the repair stage, and the tap search counts
the gate's delay at FF, derated, in the branch. On the baseline the worst
hold slack at each macro's inputs is 35.9 to 45.6 ps at FF (r24, the worst
at ``addr_in`` of ``g_macro[2]``), which is what is left over the 50 ps
requirement with today's buffer. In r30 the gates were tapped 32.5 to
42.7 ps ahead of each macro's earliest launching register at FF, and the
worst hold slack at the macros' inputs is 26.2 to 102.0 ps, the least at
``addr_in`` of ``g_macro[6]``. It is less than the baseline's and keeps the
flow's 6 ps margin, which ``make release-2.0-macro-hold`` now judges. The
lead is set once, after the tree, on estimated wires, and not measured again
after routing.

Spares in step 2
~~~~~~~~~~~~~~~~

The control spares on the ungated ``clk`` keep their leaves, which step 2
names in its run record (PR6). On the baseline they are the flip-flops of
islands 1, 4, 5 (the pair), 6 and 8 in the west strip, 15 to 20 near the
sequencer and 9, 22, 23, 24, 31 and 42 along the south edge. The 1.2 points of
islands 15 to 20 lie at x = 74 to 89 um, while the 2.0 placement puts most
of the issue state at x = 140 to 160 um and the rest at 80 to 100 um.
R3 was not made, so no new gate sits at the issue state. Step 2 moved
islands 15 and 18 to the issue state between macro pairs 1 and 2, island 19
to its west part and island 17 by a few um, and kept 16 and 20 for the
reach; their flip-flops stay on the ungated ``clk``. The spare check gained
an item that each unused gated spare flip-flop lies within 12 um of a
register of its own gate, and the clocks of thirteen flip-flops were chosen
again on the recovered placement to meet it (r30: 41 flip-flops, worst
11.56 um, where the lane rule asks for that flip-flop).

Proof of step 2
~~~~~~~~~~~~~~~

The macro gates and the new enables make registers and pins differ from the
baseline by design, so a register-matched proof cannot show that only the
power changed (PR7). Step 2 proves the recovered RTL equal to the baseline
RTL at the outputs over time: eqcheck where it decides the gated registers
(it proves clock gates as enables), else a miter of the two with one
behavioural model of the macro in each, bounded and by induction, as the
mutant proofs are. Expected to differ, and listed against the proof's
undecided points: the eight macros' clock pins, the write entry registers
(which the baseline loads on idle cycles) and the skid registers, whose R4
enable is a superset of the stall that fills them, so that they differ
while ``skid_valid`` is low and nothing reads them. ``addr_q`` loads on the
same cycles as before. ``tag_pipe``, ``open_rows`` and ``live_pipe`` would
have differed under R3, which was not made. ``make release-2.0-step2-proof``
does this. eqcheck leaves the gated registers undecided within its budget,
and the miter proves every output equal by induction and bounded to 32
cycles, with each macro's array taken from an input that both designs share
and ``scan_en`` held at 0. Dropping R2's pointer term changes no output (the
miter proves it equal), so the failing copies are a macro gate enabled by
``we_q`` and a write entry gate held open.

Port timing
~~~~~~~~~~~

A rebuilt tree moves the clock arrival at the port registers on which the
budgets rest (PR8). Step 2 compares its views with 1.3's for each interface
(``inv_*``, ``corr_*``, ``cmd_*``, ``out_*``, ``ring_*``): the clock arrival
at the port registers, mean and spread, at SS and FF, from the clock report,
and the views' arcs. R2 adds ``corr_valid`` to a gate's enable, which the
``corr_*`` comparison covers. Where the arrival moves, the integration notes
say what the top must time again. The baseline's figures are in r24.
