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
  needs beats (DR2), so the 64 beats of a tone arrive well inside the
  fastest tone (64 cycles at a = 16).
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
macro. All registers use synchronous reset or none, because ASAP7's scan
flip-flops have no asynchronous reset. In ``test_mode`` the reset
synchronizers pass the pin through.

Every crossing is bounded in the constraints by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``, with the reason beside
each.

Clock trees
-----------

``clk`` is buffered with LVT BUFx12f, BUFx8, BUFx6f and BUFx4f cells sized for
M5 wire, and the clock gates stay on the tree. The macros' clock pins hang on
the register tree, each behind a BUFx12f beside the pin fed from the nearest
ungated tap, because a separate macro tree clocks the macros well ahead of
their flip-flops and costs hold buffers. ``ring_clk`` has a small tree of its
own. Hold is repaired with an 18 ps margin at SS and FF, because routing took
about 7 ps of hold from the placed estimate (run r07).

Clock gating and scan
---------------------

Clock gates (``psw_clock_gate`` around ``ICGx1_ASAP7_75t_R``, test enable on
``scan_en``) sit on the row-buffer beat groups, each lane, the assembly
buffer slots, the correction write registers and the configuration copy.

There are eight scan chains: seven on ``clk``, balanced, and one on
``ring_clk``, so no chain mixes clocks and none ends on a synchronizer's
first stage. Flip-flops are swapped to scan cells after the floorplan and
stitched by location after global placement, and ``scan_en`` has a buffer
tree of its own. The chains and the ``scan_en`` tree are stitched again from
the final placement before the clock trees, because the timing-driven
placement and the bit-slice columns scatter the first chains (run r07). The kit's scan flip-flops give QN, so a chain may invert.

Floorplan
---------

The outline is 4:1 with the long edges north and south, sized from the
first synthesis at a starting utilization of 52%. Utilization is standard
cells, taps and macros over the core area, measured on the floorplan with
the scan netlist before any repair. Between the coefficient store on the
north and the apply engine on the south the outline cannot grow.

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
* West control strip. Command registers, sequencer, ring node, crossing and
  reset synchronizers, beside their pins.
* Bit-slice columns. The placement script places every lane, row-buffer and
  output register in its assigned column, and a check of our own holds each
  after detailed placement and after each post-route ECO. The assignment is
  written once, in the placement script's data.

Routing and power
-----------------

Signals use M1 to M7. M8 and M9 carry only power, and their straps are the
block's supply pins. The static drop limit is 2% a rail, 14 mV at TT
(0.7 V), with 3 mW for each macro. The block and the chip grid share that
limit, because their drops add at a cell, so we aim the block's own grid at
half of it (7 mV) and leave the other half to the top.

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
