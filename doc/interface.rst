Trogon-PSW interface
====================

Trogon-PSW is one slice of the precoder switcher. It takes the full inverse of
one slice's 32 tones from the coefficient store, subtracts the correction
products for the inactive lines and sends the active-by-active precoder to the
apply engine. This note gives what is seen at the ports and at the ring
registers. Everything a testbench needs to check the block is here.

All core ports are sampled on the rising edge of ``clk``. The ring ports are
sampled on the rising edge of ``ring_clk``. A transfer on a valid/ready stream
happens at a rising edge where both valid and ready are high. Data must stay
stable while valid is high and ready is low, and valid must not fall before
its transfer. The block keeps the same rules on its own outputs, except in a
core reset (see `Core reset`_).

Ports
-----

===================  =====  =====  =====  ==========================================
port                 dir    width  clock  function
===================  =====  =====  =====  ==========================================
``clk``              in     1             core clock, 1,059.84 MHz
``ring_clk``         in     1             ring clock, 100 MHz, unrelated to ``clk``
``rst_n``            in     1      async  core reset, active low
``ring_rst_n``       in     1      async  ring reset, active low
``inv_valid``        in     1      clk    inverse-row beat offered
``inv_data``         in     128    clk    four inverse entries
``inv_ready``        out    1      clk    beat taken
``corr_valid``       in     1      clk    correction write offered
``corr_addr``        in     11     clk    {pattern, tone[4:0], pair[4:0]}
``corr_data``        in     64     clk    positions 2·pair + 1 (63:32) and 2·pair (31:0)
``corr_ready``       out    1      clk    write taken
``cmd_strobe``       in     1      clk    start a rebuild (one cycle a command)
``cmd_mask``         in     16     clk    bit n set when line n is active
``cmd_pattern``      in     1      clk    correction pattern to use
``out_valid``        out    1      clk    rebuilt-row beat offered
``out_data``         out    128    clk    four precoder entries
``out_last``         out    1      clk    last beat of a tone
``out_ready``        in     1      clk    beat taken
``ring_in_valid``    in     1      ring   ring byte present
``ring_in_data``     in     8      ring   ring byte
``ring_out_valid``   out    1      ring   ring byte present
``ring_out_data``    out    8      ring   ring byte
``scan_en``          in     1             scan shift enable
``test_mode``        in     1             test mode (reset synchronizers bypassed)
``scan_in``          in     8             scan chain inputs
``scan_out``         out    8             scan chain outputs
===================  =====  =====  =====  ==========================================

In functional use ``scan_en`` and ``test_mode`` are low. The scan chains are
stitched after placement, so the RTL ties ``scan_out`` low.

Entries and beats
-----------------

An entry is 32 bits: the real part in bits 31:16 and the imaginary part in bits
15:0, each two's complement. Inverse entries and results are Q1.15 (value =
integer / 2\ :sup:`15`). Corrections are Q4.12 (value = integer / 2\ :sup:`12`).

A beat carries four entries. Entry 4b + m of a row travels in beat b, bits
32m + 31 to 32m. We call m the slot.

Lines, positions and the rebuild
--------------------------------

``cmd_mask`` bit n is set when line n is active. A is the list of active lines
and I the list of inactive lines, each in ascending order, with a = \|A\| and
\|I\| = 16 − a. For each tone and each pair of active lines r = A[j],
c = A[u] the block computes

    P[j][u] = Inv[r][c] − Σ\ :sub:`i` Inv[r][I[i]] · C[i][u]

over i = 0 to \|I\| − 1, where C is the tone's correction matrix.

Arithmetic, exactly:

* The accumulator has 40 bits for each part. It starts at Inv[r][c] shifted
  left by 12 (Q13.27).
* Each step subtracts the complex product Inv[r][k] · C[i][u]. The real part
  is Re·Re − Im·Im and the imaginary part Re·Im + Im·Re, each product the full
  32-bit signed product of a Q1.15 and a Q4.12 value.
* The result is the accumulator rounded at bit 12, half to even: the value
  ``acc >> 12`` (arithmetic) is increased by one when bits 11:0 exceed 0x800,
  or equal 0x800 and bit 12 is set. It is then saturated to −32,768 and
  32,767.
* Fifteen terms fit in 36 bits, so the accumulator never wraps.

With a = 16 the block passes the inverse through unchanged (the rounding of
an exact value is that value).

Inverse-row stream
------------------

After the block accepts a strobe it takes exactly 2,048 beats for the
rebuild: tones 0 to 31 in order, for each tone rows 0 to 15 in line order, and
four beats a row. Beats of inactive rows are taken and dropped. ``inv_ready``
is low when no rebuild is running, after the rebuild's 2,048th beat, and,
before the first beat of an active row, while no row slot is free. It rises
within three cycles of the edge at which the strobe is accepted, and beats of
inactive rows are never held back. The stream has no framing signal; the
block counts beats.

Correction writes
-----------------

A correction matrix entry C[i][u] for tone τ sits at position q = i · a + u.
The pair p2 = q div 2 holds positions 2·p2 (``corr_data`` 31:0) and 2·p2 + 1
(63:32). The write address is ``corr_addr`` = {pattern, τ[4:0], p2[4:0]}.
For a given subset only positions below \|I\| · a are read, and at most 64
positions exist (a = 8). Each write stores both positions of a pair.

Internally pair p2 of tone τ lies in bank p2 mod 4, word 8τ + p2 div 4, of
the pattern's four macros.

* A write to the pattern that is not in use is taken every cycle.
* A write accepted at or before the clock edge at which a strobe is accepted
  is seen by that rebuild.
* A write to the pattern of the running rebuild that is accepted after its
  strobe is held until the rebuild ends (its last output beat has been taken).
  The write is taken, and then ``corr_ready`` falls within two cycles; at most
  two writes can be taken before it falls. Held writes reach the macros in the
  order in which they were taken, and writes to either pattern behind them
  wait. A rebuild with a full mask reads no pattern, so it holds no write.
* ``corr_ready`` is high again within two cycles after the rebuild ends.
* A write taken at the edge at which the rebuild's last output beat is taken
  is not held.

Subset command
--------------

A strobe is each rising edge of ``clk`` at which ``cmd_strobe`` is high;
``cmd_mask`` and ``cmd_pattern`` are taken at the same edge. The checks are
made in this order, and the first that applies decides:

===  ===============================================  ===================
no.  condition                                        outcome
===  ===============================================  ===================
1    core reset asserted or being left                ignored, no flag
2    a rebuild is running                             ignored, overrun
3    no configuration copy yet, or enable is 0        ignored, mismatch
4    ``cmd_mask`` is 0                                ignored, no flag; with
                                                      ``flag_empty`` set
                                                      (release 1.3), ignored,
                                                      mismatch
5    ``cmd_mask`` is 0xFFFF                           rebuild starts
6    pattern not valid, or its table ≠ ``cmd_mask``   ignored, mismatch
7    otherwise                                        rebuild starts
===  ===============================================  ===================

Condition 1 lasts from the edge at which the synchronized core reset takes
effect until the core's state has been released (see `Core reset`_). Condition
3 covers the time after a core reset or a ring reset until the core has
fetched a fresh configuration copy (see `Configuration crossing`_). A rebuild
runs from the edge at which its strobe is accepted to the edge at which its
last output beat is taken. A strobe at that last edge is an overrun. When the
last lines of the mask are inactive, the results can be ready before the
rebuild's 2,048th input beat. The last output beat is then offered only after
that beat has been taken, so a rebuild never ends with input beats still owed.

The rebuild uses the mask and pattern latched at its strobe. Changes to the
ring registers while it runs do not affect it.

Rebuilt-row stream
------------------

For each tone in order 0 to 31, the block sends rows j = 0 to a − 1 in active
order, each in ceil(a/4) beats. Beat b of row j holds P[j][4b + m] in slot m.
Slots past a − 1 in a row's last beat are zero. ``out_last`` is high on the
last beat of each tone, so a tone has a · ceil(a/4) beats and a rebuild 32
times that.

Throughput
----------

The rebuild must end within 5,520 ``clk`` cycles of its strobe when both
streams are never stalled by the neighbours: from the edge at which the strobe
is accepted to the edge at which the rebuild's last output beat is taken.

Register ring
-------------

Frames
~~~~~~

A frame is four bytes on ``ring_in_data`` in four consecutive cycles with
``ring_in_valid`` high, and the cycle before its first byte must have
``ring_in_valid`` low.

=====  ============================================================
byte   contents
=====  ============================================================
0      operation (bits 7:6) and hop count (bits 5:0)
1      register address
2      data bits 15:8
3      data bits 7:0
=====  ============================================================

=====  ==========  ===================================================
op     name        what a slice does
=====  ==========  ===================================================
00     none        forwards the frame unchanged
01     write       hop 0: writes the register, forwards with op 11;
                   hop > 0: forwards with the hop count less one
10     read        hop 0: forwards with op 11 and bytes 2 and 3 replaced
                   by the register; hop > 0: forwards with the hop count
                   less one
11     response    forwards the frame unchanged
=====  ==========  ===================================================

A read returns the register as sampled at the edge at which byte 2 arrives;
bytes 2 and 3 come from that one sample.

Each byte leaves on ``ring_out_*`` one ``ring_clk`` cycle after it arrives.
A write takes effect at the edge at which byte 3 arrives. A frame cut short
(``ring_in_valid`` low before byte 3) writes nothing. Its bytes have already
been forwarded with the same changes as in a whole frame, and the next slice
drops them too. A valid byte that is
neither in a frame nor its first byte (a fifth byte with no idle cycle before
it, or any byte seen after a ring reset before the first idle cycle) is
dropped and not forwarded. Reads have no side effect.

Registers
~~~~~~~~~

=======  =========  =====  =======  ============================================
address  name       bits   reset    function
=======  =========  =====  =======  ============================================
0x00     CONTROL    0      0        enable
                    1      0        pattern 0 valid
                    2      0        pattern 1 valid
                    3      0        ``flag_empty``: a strobe with ``cmd_mask``
                                    0 raises mismatch (release 1.3; reads 0
                                    and ignores writes in releases 1.0 to 1.2)
0x01     SUBSET0    15:0   0        active mask that pattern 0 was computed for
0x02     SUBSET1    15:0   0        active mask that pattern 1 was computed for
0x03     STATUS     0      none     busy (read only), follows the core, also
                                    during and after a ring reset
                    1      0        overrun, sticky, write one to clear
                    2      0        mismatch, sticky, write one to clear
                    3      0        saturated, sticky, write one to clear
                                    (release 1.1; reads 0 in release 1.0)
0x04     REVISION   15:8   none     major release number, 0x01 in release
                                    1.3, 0x02 in releases 2.0 and 2.1 (read
                                    only)
                    7:0    none     minor release number, 0x03 in release 1.3,
                                    0x00 in release 2.0, 0x01 in release 2.1
                                    (read only; the register reads 0 in
                                    releases 1.0 to 1.2)
=======  =========  =====  =======  ============================================

Unused bits read 0 and must be written 0, because a later release may give
them a function. Other addresses read 0 and ignore writes, and so does a write
to REVISION. When an event
and a clearing write reach STATUS at the same ring edge, the bit stays set.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The core keeps a copy of CONTROL, SUBSET0 and SUBSET1 (from release 1.3,
CONTROL bit 3 too) and fetches it again and again by a four-phase request
and acknowledge handshake. The copy follows a write within 12 ``ring_clk``
cycles of the write's byte 3. A strobe in that
window may be judged on the old or the new value; the order is free.

Status events
~~~~~~~~~~~~~

Each overrun or mismatch sets a pending level in the core for that event,
which the ring acknowledges by a four-phase handshake. The sticky bit is set
within 12 ``ring_clk`` cycles of the strobe. Events that arrive while a
handshake is in progress stay pending for the next one, so an event is never
lost while both domains are out of reset, however close together events come.
Several events before one handshake set the bit once. ``busy`` is high
within 4 ``ring_clk`` cycles of a rebuild's start and low within 4 of its end.

Saturation event (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds STATUS bit 3. An entry is saturated when its rounded value,
before the clamp, lies outside −32,768 to 32,767 in the real or the imaginary
part. A value that rounds to exactly −32,768 or 32,767 is not saturated (for
example −32,768.5, which rounds to even, or −32,769 + 2,048/4,096 + 1/4,096,
which rounds up to −32,768). A value of 32,767.5 rounds to even, to 32,768, and
is saturated.

A rebuild that sends at least one saturated entry on ``out_data`` raises one
saturation event at the edge at which its last output beat is taken, and bit 3
is set within 12 ``ring_clk`` cycles of that edge. The event follows the rules
of the other two (see `Status events`_): it stays pending while a handshake
runs, an event and a clearing write at the same ring edge leave the bit set,
and an event found while the ring is in reset is not recorded. Only entries
that the rebuild sends count. The zero slots past a − 1 of a row's last beat
are never saturated, and entries of an earlier rebuild never count, so a
rebuild with no saturated entry never sets the bit, whatever the rebuild
before it sent. A rebuild aborted by a core reset raises no event, even when
it had already sent a saturated entry. A ring reset during a rebuild does not
stop its event: the event is recorded when the ring is out of reset at the
rebuild's last beat. A rebuild with a = 16 sends the inverse unchanged and
never saturates.

Busy falls before bit 3 is set, so the firmware reads STATUS again
12 ``ring_clk`` cycles after it has seen busy low. Bit 3 is final by then.
Bit 3 gathers the events of every rebuild since the last clearing write.
When a strobe follows the last beat within a few cycles, busy can show no
low phase at the ring, so a controller that reads bit 3 for each rebuild
must wait for that read before it strobes the next one.

Near a reset the event follows the 1.0 rules for pending events:

* Core reset. A rebuild whose last beat is not taken by edge E + 2 is
  aborted and raises no event. One whose last beat is taken at edge E − 20
  or earlier sets bit 3. For a last beat from E − 19 to E + 2 the order is
  free, because the event's request is cleared at E + 5 and the ring may or
  may not have sampled it by then.
* Ring reset. The reset clears bit 3, and the core drops pending events
  while it sees the ring in reset, so an event raised before ``ring_rst_n``
  rises is not in STATUS after the reset. An event raised 4 or more ``clk``
  cycles after ``ring_rst_n`` rises sets bit 3 within 12 ``ring_clk``
  cycles of the last beat. Within those 4 cycles the order is free.

Empty-strobe flag and revision (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds CONTROL bit 3, ``flag_empty``, and the REVISION register.
With ``flag_empty`` at 0 and address 0x04 never read, release 1.3 behaves
exactly as release 1.2.

With ``flag_empty`` at 1, a strobe that reaches condition 4 (``cmd_mask`` is
0) is ignored and raises a mismatch event, which sets STATUS bit 2 as
condition 3 and 6 do. Conditions 1 to 3 still come first: a strobe with mask 0
during a rebuild is an overrun, one before a configuration copy or with enable
at 0 is a mismatch whatever the flag, and one in a core reset raises nothing.

The flag reaches the core with the configuration copy, on the same handshake
as the other CONTROL bits. A strobe within 12 ``ring_clk`` cycles of the
byte 3 that writes the flag may be judged on the old or the new value. A ring
reset clears the flag with the rest of CONTROL, and the core drops its copy,
so strobes are mismatches by condition 3 until the block is enabled again and
a fresh copy has arrived. A core reset clears only the core's
copy; the ring keeps the flag, and the next copy brings it back.

REVISION reads 0x0103: major number 1 in bits 15:8 and minor number 3 in
bits 7:0. It has no reset and no storage. Releases 1.0 to 1.2 read 0 at 0x04
and at CONTROL bit 3, so firmware finds the release by reading REVISION, and
a value of 0 means the flag is missing.

Firmware must write 0 to CONTROL bits 15:3 on releases 1.0 to 1.2 and to bits
15:4 on release 1.3. A controller that writes ones there turns the flag on in
release 1.3.

Releases 2.0 and 2.1
~~~~~~~~~~~~~~~~~~~~

Release 2.0 keeps the function of release 1.3 at every port and register
address. Only REVISION changes: it reads 0x0200, major number 2 and minor
number 0. Firmware treats 2.0 as 1.3 in every other respect, CONTROL bit 3
included.

Release 2.1 reads REVISION 0x0201 and has the function of release 2.0,
except that the rules of `Core reset`_ hold for a reset of any length.
Release 2.0 keeps them only for a reset sampled low at three or more edges.

Resets
------

Both resets are asynchronous inputs and are synchronized in the domain they
reset, assertion and release alike. Only the synchronizers see the pins. At
power-up both resets must be held for at least 8 cycles of their own clock
with both clocks running. Outside power-up, ``ring_rst_n`` must stay low for
at least two ``ring_clk`` cycles; a core reset may have any length.

Core reset
~~~~~~~~~~

Let edge E be the first ``clk`` edge at which ``rst_n`` is sampled low (one
edge later if the sample is metastable).

* ``inv_ready``, ``corr_ready`` and ``out_valid`` are low from edge E + 2
  through edge X + 5 (X below). A transfer at edge E + 2 or earlier is a
  transfer. An output beat that was offered and not taken by edge E + 2 is
  withdrawn.
* Every correction write taken by edge E + 2 is written into its macro,
  including writes held for the running rebuild.
* At edge E + 5 the core's state is cleared: the rebuild is aborted, the row
  buffer, lanes and packer are emptied, the configuration copy is dropped and
  pending status events are lost. The STATUS busy bit falls. Strobes are
  ignored with no flag from edge E + 2 to release.
* The correction macros keep their contents. The ring registers and sticky
  bits do not change.
* Let edge X be the first ``clk`` edge at which ``rst_n`` is sampled high.
  Strobes at edges X to X + 4 are still under condition 1 (ignored, no flag).
  The core leaves reset at edge X + 5 (X + 6 if the sample was metastable),
  ``corr_ready`` is high from edge X + 6 (X + 7 if metastable), and
  ``inv_ready`` rises with the next accepted strobe. A strobe is then
  judged by condition 3 (ignored, mismatch) until a fresh configuration copy
  arrives, no later than 12 ``ring_clk`` cycles after the core leaves reset.
  When a fetch was in flight as the reset began, the ring's answer to it can
  arrive in the first cycles after release. That copy was taken after the
  reset began, so it is fresh. The neighbours restart their streams with the
  first beat of a rebuild.
* If ``rst_n`` is sampled low again before edge X + 5, each reset follows
  these rules on its own.

Ring reset
~~~~~~~~~~

Let edge R be the first ``ring_clk`` edge at which ``ring_rst_n`` is sampled
low.

* From edge R + 2 the ring registers hold their reset values (block disabled,
  sticky bits clear), ``ring_out_valid`` is low and frames in flight are
  dropped. A frame whose byte 3 arrives at edge R + 1 or earlier takes effect.
* The core sees the ring reset through its own synchronizer and drops its
  configuration copy within 4 ``clk`` cycles of ``ring_rst_n`` falling.
  A strobe in those cycles may be judged on the old copy; the order is free.
  Events found while the ring is in reset are not recorded.
* A running rebuild finishes with the mask and pattern latched at its strobe.
* Let edge Y be the first ``ring_clk`` edge at which ``ring_rst_n`` is
  sampled high (one edge later if that sample is metastable). Bytes that
  arrive before edge Y + 2 are dropped. A frame whose byte 0 arrives at
  Y + 2 or later, after an idle cycle, is taken. The core then fetches a fresh
  copy, which holds the reset values until the controller writes the
  registers.

Scan
----

With ``test_mode`` high both reset synchronizers pass their pin straight
through, so the resets are controlled from the pins. With ``scan_en`` high the
flip-flops shift. There are eight chains: chains 0 to 6 on ``clk`` and chain 7
on ``ring_clk``. The scan flip-flops of the kit give the inverted output, so a
chain may invert its data; the chain order and inversion are written by the
flow with the final netlist.
