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

Release 1.1 review
------------------

The release 1.1 plan (the saturation event, built as an ECO) was reviewed
before its RTL was written, by one reviewer with the requirements and the
1.0 documents, and the plan was then fixed. A second reviewer, who had only
the requirements, the plan and the interface, reviewed the ECO plan once it
was written. Rows ER1 to ER5 are the first review and ER6 to ER13 the
second. Bench runs are those of the 1.1 testbench, named as in its
runs.txt. The ``saturation`` run reports each of its scenarios by name.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ER1
     - Back-to-back worst-subset rebuilds. Rebuild N − 1 saturates and
       sets bit 3, an entry early in N saturates while the bit is still
       set, and the clearing write for N − 1 arrives about 400 ring cycles
       into N. If the event is raised per result, bit 3 reads 0 after N.
       A core reset after a saturated result entered the packer would also
       leave the bit set.
     - serious
     - A per-rebuild register, set by the counted lane flags and clear while
       no rebuild runs and in a core reset, not in a ring reset, raises one
       event when the rebuild's last beat is taken.
     - ``saturation``: clear during the next rebuild, core reset, ring
       reset
   * - ER2
     - Inv.re = −32,768 and one term of 2,047 × 1 LSB truncate to −32,769
       and round up to −32,768 exactly. The clamp select fires, but the
       entry is not saturated.
     - serious
     - The flag is defined on the rounded value before the clamp and built
       from it.
     - ``cases`` (exact_low, tie_low, tie_high against the model);
       ``saturation``: exact limits and ties
   * - ER3
     - a = 11 with a one-lane last group. Busy falls one clk after the last
       beat and bit 3 a few ring cycles later, so a read in between gives
       busy 0 and saturated 0.
     - minor
     - The specification says bit 3 is final 12 ring cycles after busy is
       seen low, and the firmware reads STATUS again then.
     - bit 3 compared 12 ring cycles after each event in every run
   * - ER4
     - The 1.0 netlist keeps register names only, so each flag is rebuilt
       from the accumulator registers, about 70 cells a lane.
     - minor
     - Estimate raised to 370 cells and 300 nets, targets 750 and 1,500.
     - sign-off goals ``cells_added``, ``nets_rerouted`` (r16)
   * - ER5
     - a = 11 leaves lane 4's flag at 1, and the next rebuild has a = 2 and
       never issues lane 4. ORed before qualification, the stale flag
       counts in every group.
     - minor
     - Each lane's flag is ANDed with its own tag before the OR.
     - ``saturation``: idle lanes
   * - ER6
     - A rebuild that sent a saturated entry has its last beat taken at
       E + 1 of a core reset. The request rises at E + 2 and is cleared at
       E + 5, a pulse of about 3 ns that a 10 ns ring clock samples only
       sometimes, while the text promised both the event and its loss.
     - serious
     - The specification gives the window: a last beat at E − 20 or earlier
       sets the bit, one after E + 2 belongs to an aborted rebuild, and in
       between the order is free.
     - ``saturation``: core reset (aborted rebuilds, last beat at E − 20);
       ``core_reset``
   * - ER7
     - The added register's sibling was described as the nearest by name
       on the same clock. On a slot's clock gate, ``rebuild_saturated``
       would miss results and never clear.
     - serious
     - The sibling is taken on the added register's own clock net of the
       1.1 netlist, behind the same gate or on the root (``skid_valid`` on
       the root for ``rebuild_saturated``). The equivalence check compares
       each register's clock source.
     - sign-off ``equiv`` (r16), gate-level bench runs
   * - ER8
     - A last beat just before or during a ring reset: the text did not say
       whether the core keeps a raised request.
     - minor
     - The core drops pending events and requests while it sees the ring in
       reset, and the reset clears the bit. The specification gives the
       4-cycle window after release where the order is free.
     - ``saturation``: ring reset; ``ring_reset``
   * - ER9
     - The lane flags were only checked in their columns after being placed
       at the mean of their connections.
     - minor
     - An added register starts on its sibling's place, inside the lane's
       column, and the ECO stage fails when a column register is outside.
     - ECO stage column check and ``check-columns`` (r16): 4,125 registers
   * - ER10
     - The flag does not need bits 10 to 0: rounding decides only at 32,767
       and −32,769, which are odd, so the round-up is bit 11 alone.
     - minor
     - The flag is written on bits 39 to 11. The copied gates fell from 475
       to 408 and the loaded accumulator nets from 454 leaves to 344.
     - ``cases``, ``saturation``: lanes; sign-off ``equiv`` and ``rtl``
   * - ER11
     - A strobe one edge after the last beat leaves busy low for one clk
       cycle, which the ring may never see, so the firmware has no trigger
       for its second read.
     - minor
     - The specification says that bit 3 gathers every rebuild since the
       last clear, and that a controller reading it for each rebuild waits
       for that read before the next strobe.
     - ``workload`` (back-to-back rebuilds, bit 3 compared)
   * - ER12
     - The new crossing bits, the chain list with the inversions of the
       added QN outputs, and the 1.0 clock leaves that lose their wires
       were not covered by the plan.
     - minor
     - Crossings are bounded by clock in the constraints. The chain list is
       traced again from the final netlist. The clock report and the
       sign-off clock checks are run on the 1.1 layout.
     - sign-off ``crossings``, ``constrained``, ``clocks``; scan shift
       and clock report (r16)
   * - ER13
     - The plan said the 64 beats of a tone arrive well inside the fastest
       tone, but at five lanes an a = 16 tone takes 52 cycles.
     - minor
     - Corrected: the input stream sets a floor of 2,048 cycles a rebuild.
     - ``sweep``

Release 1.2 review
------------------

The release 1.2 plan (spare islands on the routed 1.1 layout) was reviewed
before its ECO was written, by one reviewer with the requirements and the
1.1 documents, scripts and sign-off configuration, and the plan was then
fixed (SR1 to SR10). A second reviewer, who had not seen the plan, reviewed
the written ECO plan, its scripts and the first ECO run, and gave SR11 to
SR28. SR29 answers the survivor of a second mutation draw in 1.0 logic.
These SR rows are not the second review's rows of the same name. Runs
are named as in runs/: r18 is the ECO, r19 the metal-only rehearsal and r20
the sign-off from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR1
     - Every planned spare flip-flop hung on a ``clk`` leaf, while release
       1.1 needed four ``ring_clk`` flip-flops, two of them a synchronizer
       pair.
     - serious
     - The west strip's islands take ``ring_clk``, and the ring node's island
       has two side by side, one after the other in the chain.
     - spare check ``clocks`` (ring pairs); spare list (r20)
   * - SR2
     - An island in lane column 2 lies between lane 2 and the packer's slots,
       so a lane flag built on the nearest leaf would be on the wrong gate.
     - serious
     - Each spare flip-flop's leaf is chosen by the clock its site needs.
     - spare check ``clocks``; spare list; rehearsal ``equiv`` (r19)
   * - SR3
     - Spares left off the chains fail the floorplan check, and one stitched
       later into a chain of 1,209 unbalances it.
     - serious
     - The ECO stitches every spare into its leaf's chain and keeps the clk
       chains within 2.
     - floorplan check and scan shift on 1.2 (r20)
   * - SR4
     - A NOR2 with an input on the tie-high is stuck at 0, not an inverter.
     - serious
     - A NAND2 used as an inverter takes the tie-high, a NOR2 keeps its
       tie-low. The rehearsal uses one of each.
     - rehearsal ``equiv`` (r19)
   * - SR5
     - Grid points fall in macro rows or beside a band, and legalization
       ignores the bands' soft blockage.
     - minor
     - Hard blockage over the bands during legalization; points in macro
       rows move to the channels.
     - spare check ``keep-outs`` (r20)
   * - SR6
     - ``base_layers`` compares cells and fill, not wires, so a touched M1
       segment or M8/M9 strap would pass.
     - minor
     - The rehearsal lists M1, M8, M9, V7 and V8 under ``layers`` and runs
       routing and grid too.
     - rehearsal ``frozen``, ``routing``, ``grid`` (r19)
   * - SR7
     - Grid columns at slot-column edges put spare flip-flops across a
       column boundary.
     - minor
     - Points move 5 um into one column, and each island keeps to the lane
       and slot column of its point.
     - spare list (columns of each flip-flop)
   * - SR8
     - A spare 30 um away costs 40 to 60 ps at SS, more than the worst slack.
     - minor
     - The plan states that near-critical fixes need a spare within 10 um.
     - doc/plan.rst, "Reach as delay"
   * - SR9
     - The column check finds registers by name, so a used spare that keeps
       its spare name is never judged.
     - minor
     - A used spare takes its RTL register's name.
     - rehearsal (r19), renamed register
   * - SR10
     - A ``dont_touch`` flip-flop stops the tree builder.
     - minor
     - ``dont_touch`` on logic spares and ties only.
     - spare check ``dont_touch``
   * - SR11
     - Hold repair padded 1.1 endpoints that it found narrow: 37 of 38 buffers
       of the first run sat on 1.1 paths (row buffer and bank inputs, port
       nets), none of which the plan allowed.
     - serious
     - Every net but the spares' chain links is ``dont_touch`` during repair,
       and the stage stops if a repair cell stands elsewhere.
     - ECO stage check: no repair cell needed (r18)
   * - SR12
     - The first run left the clk chains 1,216 to 1,219 apart, which the
       floorplan check fails.
     - serious
     - Balancing moves between chains, and the stage stops above a spread
       of 2.
     - floorplan check (r20); the first run's failure (r18)
   * - SR13
     - Release 1.1's change needed four ``ring_clk`` and four ungated ``clk``
       flip-flops at the ring node and core configuration, and the first run
       had three and one there, and no ``clk`` pair.
     - serious
     - A ``clk`` pair at the core configuration and an island at the
       synchronizers with one flip-flop of each clock.
     - spare list (r18)
   * - SR14
     - The packer's control site took the mean of 1,393 assembly entries,
       46 to 55 um from the 21 control registers.
     - serious
     - The site's pattern leaves out the assembly entries.
     - ECO log, ``site packer_control`` (r18)
   * - SR15
     - Where no leaf had a sink within 12 um, the nearest was taken silently,
       and nine spares hung on stubs of 12 to 21 um.
     - serious
     - The fallback goes to 20 um at most, each case is logged, and a leaf
       with a spare counts against another.
     - ECO log (r18); clock report (r20)
   * - SR16
     - A spare's SI takes its sibling's old SI net, often a functional
       output, which then gains up to 22 um of wire.
     - minor
     - The sibling is the sink whose chain predecessor and itself lie
       nearest the island.
     - setup and hold against 1.1 (r18, r20)
   * - SR17
     - Reach is measured to the centre of islands that legalization spread
       up to 19 um wide.
     - minor
     - Islands keep to a 7 um window, widened only where the rows are full.
       Four islands still spread over 9 to 12 um, which the check notes.
     - spare check ``reach`` and its notes (r20)
   * - SR18
     - A spare stood 0.07 um from a band, and islands sit in the rows under
       the port pins.
     - minor
     - 1.08 um of clearance round every keep-out. Islands beside the output
       rows are kept, because output fixes need them there.
     - spare check ``keep-outs``
   * - SR19
     - Output registers are on ungated ``clk``, and slot column 2 had no
       ungated spare. Row-buffer registers sit behind their beat gates.
     - minor
     - Each slot column gets an ungated spare in the south band. A register
       behind another gate is rebuilt on an ungated spare with a hold mux.
     - spare list (r18); doc/plan.rst, "A later metal-only fix"
   * - SR20
     - A register replaced by a spare and renamed as a spare of the island
       would stretch that island and fail the tie check.
     - minor
     - A replaced register is renamed ``spare_retired_<n>``, which the spare
       check does not count.
     - rehearsal (r19)
   * - SR21
     - The tie rule covered NAND2 and NOR2 only. An OAI22 with one pair on
       the tie-low is stuck at 1.
     - minor
     - Unused inputs of a used gate go to their non-controlling value.
     - doc/plan.rst, "A later metal-only fix"
   * - SR22
     - The metal-only freeze does not compare the grid's rails and straps on
       M2 to M7 or the clock wires.
     - minor
     - The rehearsal's script compares the special wiring before and after
       the route and lists every rerouted net, so a touched clock net would
       show. It rerouted the 11 changed nets and no other.
     - rehearsal script check (r19)
   * - SR23
     - The 1.2 database carries no ``dont_touch`` on base cells, so a later
       fix session with repair would resize them.
     - minor
     - A fix session sets ``dont_touch`` on all it does not change and runs
       no placement or repair.
     - doc/plan.rst, "A later metal-only fix"; rehearsal (r19)
   * - SR24
     - The spare check was seen to fail on two rules only.
     - minor
     - Spoiled copies for a removed island, a loaded output, a lane spare on
       an ungated leaf and a spare out of its chain.
     - ``make spare-check-fails`` (r20)
   * - SR25
     - No hand-off section for 1.2: chains, inversions, input timing, the
       spare list, and that ``dont_touch`` is not carried by the netlist.
     - serious
     - doc/integration.rst gains the 1.2 section.
     - doc/integration.rst
   * - SR26
     - The review ids collide with the second review's SR1 to SR3.
     - minor
     - This section and the 1.2 plan say which rows they mean.
     - this table
   * - SR27
     - The plan's estimate did not match the run.
     - minor
     - The run record gives the figures beside the estimate.
     - r18
   * - SR28
     - Equivalence and gate simulation hold ``scan_en`` low and cannot see the
       spares, and ``[frozen]`` keeps no netlist, so a rewired 1.1 pin would
       pass sign-off.
     - serious
     - The ECO stage checks that no 1.1 cell changed and that repair cells
       sit only on the spares' links. The spare check covers the spares. A
       netlist freeze is not possible while the chain links change. No
       ``[[fault]]`` entry was added.
     - ECO stage checks (r18); spare check (r20)
   * - SR29
     - A second mutation draw (``--seed 2``) left ``~reset_request`` stuck at
       1 in the sequencer's ``strobe`` register alive. A strobe at edge
       E + 2 of a core reset is then judged at E + 3, and its event and busy
       level live one ``clk`` cycle, which the ring samples in about one
       reset of ten.
     - minor
     - The 1.2 bench ends each ``core_reset`` run with six strobes at E + 2,
       each timed so that a ring edge falls inside that cycle and a STATUS
       read takes busy there. The sign-off command takes at most twelve
       runs, so the phase joins the ``core_reset`` runs.
     - ``make release-1.2-strobe-phase`` (passes on the 1.1 RTL, fails on
       the mutant); ``core_reset`` on the 1.2 netlists (gate simulation,
       r20)

Release 1.3 review
------------------

The release 1.3 plan (CONTROL bit 3 and REVISION in the metal layers alone)
was reviewed before the fix was written, and the plan was fixed as TR1 to
TR8 state. A second reviewer, who had not seen the plan, reviewed the written
ECO plan, the fix's table, script, make rules and sign-off configuration and
the first layouts of the fix, and gave TR9 to TR17. Runs are named as in
runs/: r21 is the fix and r22 the sign-off from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - TR1
     - The condition-4 gates were planned at the sequencer's issue state,
       about 65 um from the command checks, which sit in the west strip.
     - serious
     - The condition-4 and copy gates are chosen first, nearest their pins,
       and land on island 4 beside ``event_mismatch``; the term taps
       ``~strobe_empty`` and the mismatch term, not the accept cone.
     - spares used by island and slack before and after on each path (r21)
   * - TR2
     - The plan spent the only side-by-side pairs on registers that are no
       synchronizer stages.
     - serious
     - The three registers take single spares; the pairs of islands 2 and 4
       are left out of the choice.
     - spare check ``clocks`` (ring pair) on 1.3; the spare flip-flops left
       in the west, by clock (r21)
   * - TR3
     - The 1.2 spare check faults every used spare, so 1.3 would fail it by
       construction.
     - serious
     - The check and the spare list read the fix's ``spares_used.txt``;
       reach, columns and pairs count unused spares.
     - ``make release-1.3-own``: spare check and
       ``spare-check-used-fails`` (an unused input moved onto its
       controlling tie) (r22)
   * - TR4
     - The copy has a synchronous clear and no clock gate, so a hold mux
       alone would fail equivalence.
     - minor
     - ``copy[35]`` is an OAI22 that loads, holds and clears on the copy's
       own load and clear nets.
     - ``make release-1.3-equivalence``; sign-off ``crossings`` (r22)
   * - TR5
     - CONTROL read bit 3 joined ahead of the 1.1 select would read 0 while
       STATUS bit 3 is set.
     - minor
     - The bit is ORed into the output of the 1.1 select.
     - 1.3 bench (CONTROL bit 3 read while STATUS bit 3 is set and clear);
       equivalence (r22)
   * - TR6
     - A changeable minor number costs gates, and a constant bit must not be
       a tie output.
     - minor
     - REVISION's ones are the address decode itself; the plan prices a later
       minor number by wiring.
     - doc/plan.rst; equivalence (r22)
   * - TR7
     - The 1.2 bench writes CONTROL with random data and ones, and a 1.2
       controller that does so turns the flag on in 1.3.
     - minor
     - The 1.3 bench keeps bit 3; doc/interface.rst and doc/integration.rst
       require unused CONTROL bits written 0.
     - 1.3 bench (r22)
   * - TR8
     - ``[frozen]`` held no clock tree and the plan gave no hold margin for
       new links.
     - minor
     - ``clock_tree`` is kept with the renamed flip-flops excepted; the stage
       stops on a new link under 6 ps of hold at FF.
     - sign-off ``frozen``; the stage's new-link table (r21)
   * - TR9
     - The clock-tree exception named only the new register names, so the
       rename failed ``clock_tree`` as three removed spares.
     - serious
     - The exception lists the three spares under their 1.2 names too.
     - sign-off ``frozen`` clock_tree (r22)
   * - TR10
     - ``signoff-1.3`` called a mutant-proof target that no makefile
       defined, so ``make signoff`` failed for every release.
     - serious
     - The target is defined for the survivors of the 1.3 mutation check.
     - ``make signoff`` from a clean checkout (r22)
   * - TR11
     - signoff/pending had no 1.3 rows for the two tool items that its run
       shows.
     - minor
     - Rows for ``equiv`` (unused spare flip-flops undecided) and
       ``frozen`` layer/M1 (V1 vias) with eqcheck and the mask comparison in
       their place.
     - signoff/pending; ``points.txt`` of the 1.3 run (r22)
   * - TR12
     - The plan said every routed pin keeps its V1 via; the router moved it
       on about 50 pins and a tapped net, the snapshot's hold select, grew
       to about 67 um.
     - minor
     - The plan states both. The stage checks that each new or moved V1 pad
       lies inside its pin, and the masks outside V1 to M7 are compared.
     - stage checks (r21); ``make release-1.3-masks`` (r22)
   * - TR13
     - The spare check guards only the ``ring_clk`` pair, and the run record
       did not list the spare flip-flops left in the west.
     - minor
     - The stage lists them by clock and leaf. The ``clk`` pair of island 4
       is not guarded by the check; it is listed as open.
     - stage log (r21); README open items
   * - TR14
     - The spare list shows ``spare_2_inv_0`` free though the fix set it
       aside, the tie-low nets of the used islands lost ``dont_touch``, and
       the used gates keep their ``spare_*`` names.
     - minor
     - Tie-low nets get ``dont_touch`` back. doc/integration.rst says why
       ``spare_2_inv_0`` was set aside and that used gates keep their names,
       with the spare list as the record of what is free.
     - spare check ``dont_touch`` (r22); doc/integration.rst
   * - TR15
     - The 1.3 bench patch was not in the repository, and the scan-shift,
       four-state reset and mutation runs of 1.3 had not run.
     - minor
     - The patch is committed; ``make release-1.3-own`` and the 1.3
       mutation check run in ``make signoff``.
     - r22
   * - TR16
     - The firmware notes and this table were missing.
     - minor
     - doc/integration.rst 1.3 section and this table.
     - this document
   * - TR17
     - doc/interface.rst ended the mismatches after a ring reset at the
       fresh copy, though enable is 0 until written again; the plan counted
       eight far gates, not seven, and named a mask listing not yet
       committed.
     - minor
     - Text corrected; ``compare_masks.py --list-metal`` committed.
     - this document; ``make release-1.3-masks`` (r22)

Release 2.0 plan review
-----------------------

Two reviewers, working apart, read the release 2.0 section of the
architecture before the first step began and gave PR1 to PR9, which the
plan (doc/plan.rst, "Release 2.0") answers. A third reviewer, who had not
seen those, read the written plan, the 2.0 RTL, the spare stages, the 2.0
configuration, the power record r23 and a first baseline sign-off report,
and gave PR10 to PR23. Runs are named as in runs/: r23 is the power of 1.3
and r24 the baseline's sign-off from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR1
     - With the bench locked, a mutant that opens a new enable changes no
       output, and the plan did not say how enables are chosen or listed.
     - serious
     - The plan fixes the list of new enables and the mutants each could
       leave; the bench is locked with a pending list of ``*``.
     - plan, "New enables and their mutants"; step 2's mutants item and
       proofs
   * - PR2
     - A core reset while a newly gated group's gate is closed leaves stale
       state; a gated synchronizer or reset sequence can stall.
     - serious
     - Each new enable includes the reset of its registers; the
       synchronizers, reset sequence, configuration copy and the other
       named registers stay ungated.
     - core_reset and ring_reset runs of the locked bench; four-state reset
       on the step 2 netlist
   * - PR3
     - The lock does not hold the design file's runs and arguments, so a
       shorter workload would lower the power figure.
     - serious
     - Goals hold ``workload_ns`` and ``bench_rebuild_cycles`` to 1.3's
       within 1%; ``scripts/compare_bench.py`` holds the bench part and
       files to 1.3's.
     - goals of r24; ``make release-2.0-bench-compare-fails``
   * - PR4
     - A fixed 40 ps macro lead, derived for a buffer at the pin, no longer
       holds with a gate in the branch and a rebuilt tree.
     - serious
     - The lead is derived again against each macro's earliest launching
       register with the gate's delay counted.
     - ``make release-2.0-macro-hold`` in r24 (before) and step 2 (after);
       gating checks
   * - PR5
     - The baseline is a fresh layout with spares, so its power may differ
       from 1.3's; "margin" was undefined; the enable's timing was named as
       the hazard.
     - minor
     - The baseline's gap is measured and explained (r24); spent slack keeps
       +10 ps at SS and the SDC's margins stay; the gate's delay and drive
       are the hazard.
     - r24 power comparison; plan, "The recovery"
   * - PR6
     - Spares that equivalence leaves undecided keep 2.0 from PASS; step 2
       could remove the ungated leaves of control spares.
     - serious
     - The spares enter at a netlist stage of their own, which is the
       sign-off's synthesized netlist; the ungated leaves kept are named.
     - ``equiv`` of r24 (every spare decided); plan, "Spares in step 2"
   * - PR7
     - A register-matched proof cannot show that the recovery changed only
       power.
     - serious
     - Step 2 proves the recovered RTL equal to the baseline's at the
       outputs over time, with the registers expected to differ listed.
     - step 2's proof target and record
   * - PR8
     - A rebuilt tree moves the clock arrival at the port registers.
     - serious
     - The views' port timing is compared with 1.3's for each interface at
       SS and FF.
     - clock reports of 1.3 and 2.0 in r24; step 2's comparison
   * - PR9
     - The macro gates save about half, not most; a REVISION parameter
       would give constants; the power target's place.
     - minor
     - Measured at 70% (R1); REVISION bits are buffers on ties; the target
       is a goal of the 2.0 configuration.
     - r23 duty; ``make release-2.0-rtl-equivalence``; plan
   * - PR10
     - The target's margin was worked out against 1.3, while the first
       baseline run read 72.3 mW.
     - serious
     - The target and R1 are worked out on the baseline's figure, with the
       margin left stated.
     - r24 power; plan, "Target"
   * - PR11
     - R1 rests on the abstract macro model, which charges its clock on
       every edge, but was presented as a firm saving.
     - serious
     - R1, the sum and the target are marked as estimates on that model.
     - step 2: each macro's internal power against 2.851 mW × duty
   * - PR12
     - The 1.0 tree stage hangs each macro pin on its own buffer, matched by
       the pin's net, so an RTL gate stops it; a flow-added gate would be
       missing from the synthesized netlist.
     - serious
     - The gate is in the RTL; step 2 gives 2.0 its own tree and repair
       stages, which place, size and tap the gate.
     - ``equiv`` clocks item and ``make release-2.0-macro-hold`` in step 2
   * - PR13
     - R3's enable was loose: ``state`` returns to idle while ``open_rows``
       and the pipes still move, the gated set was incomplete, and the
       accept compare would feed a gate.
     - serious
     - Enable of registered ``strobe``, ``busy`` and ``core_reset``; the
       registers behind it listed.
     - core_reset runs; a mutant with ``busy`` replaced; SS slack at the
       gate's enable
   * - PR14
     - The registers expected to differ in step 2's proof were wrong.
     - serious
     - The list names the macro clock pins, the write entries, ``tag_pipe``,
       ``open_rows`` and ``live_pipe``.
     - step 2's undecided points against the list
   * - PR15
     - The spares at the issue state keep 1.2's points and clocks, while the
       2.0 placement moved most of it 60 um east; after R3 no spare would
       sit on its gate.
     - serious
     - Step 2 chooses those islands' clocks from the 2.0 placement, one
       behind the new gate and one ungated, and the check gains a reach
       item for gated spares.
     - step 2's spare check and a spoiled copy; open on the baseline
   * - PR16
     - The skid group was ambiguous, ``skid_valid`` must stay ungated, and
       the skid's open mutant is not power-only; ``out_ready`` would reach
       a gate.
     - serious
     - The registers are named, ``skid_valid`` stays ungated, the enable
       comes from registered state, the mutant is stated.
     - back-pressure runs; plan table
   * - PR17
     - PR3 was not answered in the plan.
     - serious
     - The plan states the goals, the bench comparison and the lock before
       step 2.
     - plan, "Sources and bench"
   * - PR18
     - The write entries' mutants and cost were misstated; ``corr_valid``
       becomes a new path into a gate's enable.
     - minor
     - Table corrected; the path is read at SS in step 2 and covered by the
       ``corr_*`` comparison.
     - step 2's slack and port comparison
   * - PR19
     - The synthesized netlist of the sign-off is written by a script, so
       equivalence proves the layout equal to the script's output.
     - minor
     - ``scripts/check_spare_netlist.py`` checks that the stage adds only
       spares on their own ties and clocks; the ``rtl`` check compares with
       the RTL.
     - ``make release-2.0-spare-netlist-fails``; ``rtl`` of r24
   * - PR20
     - The macro-lead text mixed insertion figures and took a hold slack
       for a requirement.
     - minor
     - The derivation uses the baseline's FF arrival and names the change
       to the lead's reference.
     - ``make release-2.0-macro-hold`` (r24)
   * - PR21
     - R3 to R5 were optimistic: the idle share was the lanes', and R5 was
       a guess.
     - minor
     - R3 and R4 are upper bounds to be measured; R5 claims nothing.
     - step 2's duty run
   * - PR22
     - The plan named review rows and run figures that did not yet exist,
       miscounted the west strip's flip-flops and summed overlapping
       classes.
     - minor
     - Text corrected; this table and r24 written.
     - this document; r24
   * - PR23
     - The REVISION bits are buffers with constant outputs, unlike 1.3's
       read path.
     - minor
     - The plan says why: a tie-fed gate is what a metal fix can change.
       The structure check passes.
     - ``structure`` of r24; a tie move is not yet rehearsed

Release 2.0 step 2
------------------

Each row of the plan review is met by a run or test of step 2. Runs r25 to
r29 are the recovery's layouts (runs/r25_recovery_steps.rst) and r30 the
sign-off of the recovered 2.0 (runs/r30_release_2_0_closure.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - id
     - step 2 run or test
   * - PR1
     - Mutants of r30 (no survivor on a new enable; the draw met one, mutant
       4, caught); ``make release-2.0-step2-proof-fails`` refutes a shut macro
       gate and an open write entry gate.
   * - PR2
     - Four-state reset on the RTL and the final netlist in r30; core_reset and
       ring_reset runs of the locked bench in r30; the new enables need no
       reset term, since their registers hold data alone.
   * - PR3
     - Goals of r30 (``workload_ns`` 23,347.48 ns, ``bench_rebuild_cycles``
       4,286); ``make release-2.0-bench-compare`` and its ``-fails`` in r30.
   * - PR4
     - ``make release-2.0-macro-hold`` in r24 (35.9 ps least) and r30 (26.2 ps
       least), now judged against the 6 ps margin, and its ``-fails``; the lead
       against the earliest register in ``flow/cts_repair_2_0.tcl``.
   * - PR5
     - Power of r25 to r30 against the baseline (plan, "Step 2 as measured");
       setup +42.1 ps at SS in r30 against the +10 ps floor.
   * - PR6
     - ``equiv`` of r30 decides every spare flip-flop; the ungated ``clk``
       spares and their leaves are named in r30's spare list
       (``build/trogon_psw_2_0/views/trogon_psw_spares.txt``).
   * - PR7
     - ``make release-2.0-step2-proof`` (r30 record).
   * - PR8
     - ``make port-timing`` against 1.3 (r30 record); doc/integration.rst,
       "Release 2.0".
   * - PR9
     - ``power_mw`` goal in signoff/trogon_psw_2_0.toml, met in r30 (55.237
       mW); the macros' Liberty power against duty in r26.
   * - PR10
     - Goal set from the baseline; r30 against r24 (−16.718 mW).
   * - PR11
     - Each macro's internal power against 2.851 mW × duty (r26, within
       0.005 mW).
   * - PR12
     - ``flow/cts_2_0.tcl`` and ``flow/cts_repair_2_0.tcl``; the gate sized
       before placement (``flow/spare_place.tcl``), after r25 showed the
       ICGx1's cost; ``equiv`` and ``clocks`` of r30.
   * - PR13
     - R3 dropped on its duty (87.08%, ``make power-duty``); no gate at the
       issue state.
   * - PR14
     - The proof's points against ``tests/release_2_0_proof/expected_points.txt``
       (macro clock pins, write entries, skid registers).
   * - PR15
     - Gate reach item of the spare check (``SPARE_GATE_REACH``), passing in r30
       and failing on ``make spare-check-gate-fails``; islands 15, 17, 18 and
       19 moved.
   * - PR16
     - Skid enable from registered state and ``beat_move``; the step 2 proof
       covers it; random runs with back-pressure in r30.
   * - PR17
     - Plan, "Sources and bench"; the bench is locked.
   * - PR18
     - ``corr_valid`` to the entry gates' enable: 84.9 ps of setup at SS and the
       worst setup path at TT in r30; the ``corr_*`` row of the port timing.
   * - PR19
     - ``make release-2.0-spare-netlist`` and its ``-fails`` in r30; ``rtl`` of
       r30.
   * - PR20
     - ``make release-2.0-macro-hold`` (r30).
   * - PR21
     - Duty measured before R3 and R4 were made (r25 record).
   * - PR22
     - This table and the records r25 and r30.
   * - PR23
     - ``structure`` of r30; no tie move rehearsed (open).

Release 2.0 step 2 review
-------------------------

One fresh reviewer read the recovered RTL against the baseline RTL, the new
flow stages and the sign-off report of r30 once, before a release run, and
gave RF1 to RF9. The reviewer found no change of the RTL that can alter an
output.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RF1
     - The macros' input hold at FF fell from 35.9 to 26.2 ps, the lead is set
       once on estimated wires, and nothing judged the figure.
     - serious
     - Accepted at 26.2 ps, which keeps the flow's 6 ps margin; the check now
       fails under that margin. Re-tapping on routed wires is open.
     - ``make release-2.0-macro-hold`` and its ``-fails``
   * - RF2
     - The hand-off step's sub-make rebuilt 4_1_place to 5_place of 2.0 with the
       1.0 rules and stopped in the 1.0 tree stage.
     - serious
     - Every 2.0 stage file is named old in those sub-makes; the rebuilt
       files were byte for byte the same, and the hand-off passed again.
     - r30 rerun; ``make release-2.0-final-make-check`` and its ``-fails``
   * - RF3
     - The step 2 proof failed on the skid registers, which the plan expected
       equal, and the proof was not part of the sign-off.
     - serious
     - The skid registers are expected to differ (superset enable); the
       proof and its failing copies run in ``make signoff-2.0``.
     - ``make release-2.0-step2-proof`` and ``-fails``
   * - RF4
     - ``corr_valid`` now reaches a gate's latch, the integration notes said
       every input is registered, and the port table has no r24 column.
     - minor
     - doc/integration.rst, "Release 2.0", states the path; r30's record
       compares the port timing with the baseline's as well.
     - doc/integration.rst; ``make port-timing`` against r24
   * - RF5
     - A metal fix feeding a macro input from an early spare flip-flop could
       break the macro hold.
     - minor
     - A 2.x metal fix runs the macro hold check (integration notes).
     - doc/integration.rst; open until a fix is made
   * - RF6
     - The gate reach passes with 0.44 um to spare, and one spare sits behind
       an address gate.
     - minor
     - Open: the release run rebuilt the same placement byte for byte, and
       its spare check passed with the same 11.56 um against 12 um.
     - spare check of r32
   * - RF7
     - The build guard covers only listed goals at the top make, not reading
       goals, and tools left running after a killed make.
     - minor
     - Open.
     - none yet
   * - RF8
     - The duty monitor does not check the 17 new gates' edges.
     - minor
     - A monitor of the 2.0 gates checks each gated edge against its enable
       cycle by cycle (17 gates, no mismatch on the workload).
     - ``make power-duty POWER_RELEASE=2.0`` and ``make power-duty-fails``
   * - RF9
     - The plan said the gate's enable has a full cycle and stopped at r29.
     - minor
     - Plan corrected (enable setup of r30, r30 row).
     - doc/plan.rst
