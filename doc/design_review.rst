Trogon-PSW design review
========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and again later on the same terms. Each row is a
fault that a reviewer showed with a concrete case, the fix now in the plan,
and the bench run or flow run that covers it. Bench runs are named as in
tb/runs.txt and flow runs as in runs/. In the release sign-off run (r13)
every bench run passes on the RTL, on the synthesized netlist and on the
final routed netlist.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - a = 11 with lines 0 to 4 inactive. A row slot released at the issue
       of its last group is refilled by line 7 while that group still reads
       Inv[5][0..4], so P[5][13..15] are wrong in every tone.
     - serious
     - A slot is released only after the operand read of the last step of
       its last group.
     - bench ``sweep`` (inactive block at the start of the mask) and
       ``random``, every entry checked
   * - DR2
     - a = 9, mask 0xFE03. Rows of inactive lines wait for a slot, so row 2
       arrives 25 to 27 cycles late and a tone takes about 173 cycles, over
       the budget.
     - serious
     - Beats of inactive rows are taken whenever the rebuild still needs
       beats. Only the next active row waits for a slot.
     - bench ``sweep``, every active count, rebuilds over 5,520 fail
   * - DR3
     - a = 13, S = 3. With two assembly slots and room checked at issue,
       rows stall 3 to 6 cycles and a rebuild takes about 5,673 cycles.
     - serious
     - The assembly buffer has three row slots.
     - bench ``sweep`` with ``out_ready`` high throughout
   * - DR4
     - ``rst_n`` falls just after an edge. A synchronously reset
       ``corr_ready`` stays high one more edge, the controller retires a
       write and the same edge clears the write register.
     - serious
     - Replaced by SR1 below: the handshake outputs are cleared by
       registers on a synchronized reset, and every write taken before they
       fall reaches its macro.
     - bench ``core_reset``
   * - DR5
     - A sticky overrun bit kept in the core cannot be cleared from the
       ring, so a second overrun is invisible.
     - serious
     - Sticky bits live in the ring domain. The toggle scheme of this fix
       was replaced by SR2 below.
     - bench ``status`` (seeds 1 and 2)
   * - DR6
     - A slice that leaves reset in mid-frame takes a data byte as a
       header, and every later frame is out of step downstream.
     - serious
     - Frames are separated by an idle cycle, and a slice takes a header
       only after an idle cycle following its reset.
     - bench ``ring_reset``, reset at each byte position
   * - DR7
     - All 16 lines resume on a pattern whose table differs, and the strobe
       is refused as a mismatch.
     - minor
     - A full mask skips the pattern checks.
     - bench ``status``
   * - DR8
     - The stage budget of 800 ps ignored uncertainty, clock to output,
       setup and OCV.
     - minor
     - The plan holds every stage to 740 ps.
     - placed timing at SS, +49.6 ps (runs r01 and r04); routed, setup at
       SS with 5% OCV, +36.1 ps (run r13)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR1
     - The coefficient store presents a write with ``corr_ready`` high and
       ``rst_n`` falls 850 ps into the cycle. An asynchronously asserted
       reset gated after the register pulls ``corr_ready`` low close to the
       store's capture edge, and its flip-flops can disagree on whether the
       write was taken. ``inv_ready`` and ``out_valid`` have the same fault.
       Timing analysis does not check it.
     - serious
     - Both resets are synchronized in assertion as well as release. The
       handshake outputs are cleared by their registers two edges after the
       reset is seen, with no gate after them, and the rest of the core
       three edges later, once every write taken has reached its macro.
     - bench ``core_reset``; no reset pin reaches logic other than a
       synchronizer (signoff crossings)
   * - SR2
     - Two strobes 4 clk cycles apart toggle the overrun event twice between
       two ring edges, so the sticky bit is never set. After one mismatch
       and a clear, a core reset alone (or a ring reset alone) restarts one
       side of the toggle and reports a mismatch that did not happen.
     - serious
     - Each event sets a pending level in the core, held until the ring
       acknowledges it by a four-phase handshake. Events during a handshake
       stay pending for the next one. A reset of either side returns the
       handshake to idle without a report.
     - bench ``status``
   * - SR3
     - The core's copy says enabled and ``ring_rst_n`` is held low. A
       strobe matching the old table starts a rebuild although the block is
       disabled. After a core reset alone, a strobe in the first cycle has
       no stated outcome until the copy is fetched again.
     - serious
     - The ring reset is synchronized into the core and drops its copy.
       Any strobe before a fresh copy arrives is ignored and counted as a
       mismatch (while the ring is in reset the event is not recorded).
     - bench ``ring_reset`` and ``core_reset``; a copy fetched across a
       core reset is fresh (runs r06)
