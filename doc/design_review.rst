Design review
=============

This table keeps the faults that were found when the plan was worked through
with concrete cases before any design work. Each row gives the failing case,
its severity, the fix that the specification now carries, and the test or run
that covers it. Engine tests carry their ``ctest`` names, and a part marked
open has no test or run in the repository yet.

.. list-table::
   :header-rows: 1
   :widths: 36 9 33 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Before hold repair a store-data flop into an SRAM's ``A_DIN`` shows
       −0.18 ns of hold at the fast corner. A fixed hold margin then asked
       for a 0.42 ns SRAM advance or reported a conflict that one delay cell
       later fixes. In the trim step, two met holds of 3 and 4 ps became
       infeasible at zero shift once a 20 to 30 ps margin was subtracted.
     - high
     - A hold term may not fall below ``min(SLACK, 0) − ROOM``, so zero
       shift is always feasible. At the schedule step the room is what the
       stock repair can pad without breaking setup, charged as area. A
       negative cycle among hard terms is an export defect.
     - ``engine.prerepair_hold_room`` and
       ``engine.met_hold_small_margin``. The full-size runs (``runs/core``)
       give 686 post-CTS hold buffers in the baseline and 623 in the tool
       run, and 374,841 against 374,046 um2 of cell area, so the area bar
       is met (``runs/core/records_60f8bcf/compare.md``).
   * - An ICG with a −0.40 ns gating check drives 64 sinks at −0.05 ns in
       ``R``. With ``R`` counted as one endpoint, the engine delayed the
       gate by 0.175 ns and booked a gain while the real TNS lost
       64 × 0.175 = 11.2 ns. A group of 8 flops at −0.30 ns with one
       +0.05 ns outgoing path was held to 0.05 ns of delay.
     - high
     - Every capture pin in the slack window is its own term, in ``R`` or
       not. The engine maximizes the sum of negative pin slacks, with the
       block's WNS as the only floor, so positive slack may be lent.
     - ``engine.gate_sinks_as_endpoints``, ``engine.group_lends_slack_lp`` and
       ``engine.group_lends_slack_flow``, and the ``engine.random_*``
       batches against GLOP. The judge's TNS on the full-size runs is in
       ``runs/core/records_60f8bcf/compare.md``: the tool run takes setup TNS at the slow
       corner from −118.0 to −0.8 ns, so the TNS bar is met.
   * - A flop moved onto a full leaf gives 9 loads against the fanout limit
       of 8. A drive-1 delay cell ahead of 8 flops (about 33 fF) reaches
       150 ps of clock slew at the typical corner.
     - high
     - Menu entries carry their fanout and typical-corner slew, and those
       past 8 loads or 150 ps are dropped. A sink moves only to a leaf with
       a free slot, and a delay cell that drives more than one sink is
       followed by a buffer of drive 2 or more.
     - ``engine.menu_limits`` for the engine's side, and the realization
       test ``fanout_slew`` with a full leaf and a large group, which still
       shows two edits of one round exceeding the limit together (a listed
       miss). signoff's electrical check fails on every full-size run (20
       slew pins in the baseline, 21 in the tool run, on SRAM pins), and in
       the tool run one delay cell, measured by the menu before
       legalization at 41 ps of typical-corner slew and then legalized
       250 um from the SRAM clock pin it drives, gives that clock a 0.71 ns
       slew at the typical corner, so the row stays open
       (``runs/core/README.md``, tool run).
   * - A flop behind the execute-stage gate needs 90 ps, and the nearest
       leaf with that arrival lies under the refill-buffer gate. Test mode
       opens every gate, so both modes' terms pass, yet in functional mode
       the flop now sees the wrong enable. A move under the divider would
       change its clock.
     - high
     - Each leaf carries a gating signature, and a sink moves only between
       leaves of equal signature.
     - the realization test ``signature``, which offers only leaves behind
       another enable, behind the divider, on an inverted branch and on a
       second clock port. signoff's equivalence check passes on the
       full-size tool run (``runs/core/records_60f8bcf/skew``).
   * - A 1 KiB way leaves a 22-bit tag and a valid bit for a 32-bit address,
       and the planned 256x16 tag macros held 16 bits, so only 32 MiB could
       be cached.
     - high
     - The cache tag arrays are 256x32 macros and the branch target buffer
       keeps a partial tag. The floorplan was redone for 4.0 mm of macro
       edge, with a second row.
     - ``core_tb`` run ``smoke``, whose program runs code at 0x4200_0000
       and data at 0x4500_0000. The floorplan and area figures of the
       routed baseline are in ``runs/core/records_60f8bcf/base`` (374,841 um2, 62.5%).
   * - ORFS runs ``repair_timing_helper`` and ``detailed_placement`` before
       it sources the post-CTS hook, so the schedule step would follow the
       stock repair. Turning that repair off in the tool flow alone would
       make the two flows differ.
     - high
     - Both flows set ``SKIP_CTS_REPAIR_TIMING = 1`` and share one hook that
       sources the SDC again and runs the stock repair. The tool flow calls
       the schedule step at the top of that hook.
     - ``tests/flow/run_diff.sh`` (``make flow-test``), which compares the
       commands and variables of the base and skew runs, the schedule call
       aside. The run records show every run starting from one CTS
       database.
   * - A group capturing SRAM read data has −0.20 ns of setup and +0.11 ns
       of hold on its bypass input. One ratio of 0.48 and a 20 ps margin
       certified a −12.5 ps conflict, yet with the timer's figures and the
       derates a shift between 0.211 and 0.218 ns meets both.
     - medium
     - Derates are coefficients and each node's ratio bounds come from its
       own menu, wire included. A certificate that mixes corners stands only
       if it stays negative with no margin and the most favourable ratio,
       which it prints. Otherwise the pin is a realization shortfall.
     - ``engine.mixed_corner_single_ratio`` and ``engine.mixed_corner_ratio_range``,
       and the planted wrong certificates ``positive_sum`` and
       ``ratio_range`` of ``confirm/test.sh``. On the full-size tool run of
       commit e696818 the confirm script upheld all 58 reasons of the
       trimmed block, which the trim step solves again after a kept trim,
       and on that of commit f61dfbd 128 with 2 withheld
       (``runs/core/records_60f8bcf/skew``).
   * - An SRAM lends 0.30 ns to 32 read endpoints and leaves them at
       0.00 ns. The nearest cell gives 0.32 ns and the late derate adds
       16 ps, so the 32 pins end near −0.036 ns and TNS grows by 1.15 ns.
     - medium
     - Rounding is checked against every term, the WNS floor and the pin
       sum, and goes to the side that keeps them. The schedule step also
       keeps a setup guard band.
     - ``engine.rounding_keeps_pin_sum`` and ``engine.rounding_guard_band``.
   * - Moving an SRAM clock pin onto an upstream net adds about 44 fF to a
       ``sg13g2_buf_8`` and delays every other sink under it by about 24 ps.
       Those sinks are in ``R``, fixed at zero, so the change went unseen.
     - medium
     - Each menu entry carries the shift it causes at every node it
       disturbs. Every sink is measured after each round, and a sink of
       ``R`` that moved beyond the reference tolerance is split out of
       ``R``.
     - ``engine.disturb_accounting``, ``engine.disturb_reference``,
       ``engine.disturb_reference_pins`` and
       ``engine.disturb_reference_inside`` for the engine's side, and the
       realization test ``disturb``, which forces a move onto a shared leaf
       and a resize of a shared buffer and compares the measured shift of
       the other sinks with the menu.
   * - With the slow and fast corners in one session, the bus clock's fast
       arrival takes the slow latency up to the divider and comes about
       0.6 ns late. A core-to-bus path then shows a hold limit that a
       one-corner timer rejects.
     - medium
     - The exporter, the measurement, the judge and the confirm script
       each load one corner a session, with parasitics at signoff's RC
       corners.
     - the realization test ``corner``, which compares the divided clock's
       fast arrival from a one-corner session with the exporter's figure on
       the small package block (not on core_small) and shows that a
       two-corner session differs.
   * - A leaf behind an odd number of inverters, or on the tree of another
       clock port, had the same chain of gates as the sink's own leaf, so a
       move could put a register on the opposite edge or on another clock.
     - high
     - The gating signature holds the source port of each mode and the
       inversion parity, as well as the ICG enables, divider and mux.
     - the realization test ``signature``, with an inverted leaf and a leaf
       of a second clock port, and the package test ``signature``.
   * - A conflict cycle that enters ``R`` at one register and leaves at
       another is not a loop of paths, because those two registers can
       still move apart. Endpoints that a finer schedule fixes were reported
       as unfixable.
     - high
     - A certificate through ``R`` stands only where it enters and leaves
       at the same point. Otherwise those registers are promoted to
       scheduled nodes and the step solves again.
     - ``engine.promote_through_r`` and the ``engine.port_*`` cases, and the case
       ``different_points`` of ``confirm/test.sh``.
   * - A hold violation that appears after routing already met its hold
       term at zero shift in the trim step, and the objective counted only
       setup, so nothing repaired it.
     - high
     - In the trim step every failing hold pin gets a shortfall variable,
       weighted above any setup gain, and each miss that remains gets a
       certificate.
     - ``engine.trim_hold_fix``.
   * - With the 0.95 and 1.05 derates and the fast-corner ratios the
       constraints are no longer difference constraints. Graph algorithms
       alone gave certificates that the timer does not uphold and lost
       slack that the real coefficients allow.
     - high
     - Both engine steps are solved as linear programs with the real
       coefficients. The certificate is the set of dual multipliers, and
       the confirm script checks their weighted sum.
     - ``engine.derated_loop_no_conflict``, ``engine.unit_loop_certificate_lp`` and
       ``engine.unit_loop_certificate_flow``, the ``engine.random_derated_*``
       batches against GLOP, and the cases ``positive_sum``, ``no_cancel``
       and ``sum_mismatch`` of ``confirm/test.sh``.
   * - The worst-slack step certifies only the endpoints at its bound, so
       endpoints that still failed after the total-slack step and rounding
       were left with no certificate.
     - medium
     - Reasons are derived after the final rounded schedule, for every pin
       still failing.
     - ``engine.reasons_after_schedule``, and the case
       ``uncovered`` of ``confirm/test.sh``.
   * - The bus ports ran on an internal divided clock that the block's user
       could not see, so the port timing had no clock at the boundary.
     - high
     - ``bus_clk`` is forwarded at an output port and every bus port is
       constrained on it. The Core test block specifies the behaviour
       during and after each reset.
     - ``core_tb`` runs ``bus_reset``, ``bus_reset_refill``,
       ``bus_reset_drain``, ``core_reset``, ``core_reset_refill`` and
       ``core_reset_drain``, each of which checks the first access after the
       reset ends.
   * - The schedule step's menu measured a delay cell next to an SRAM clock
       pin that faces another SRAM across a channel the halos close (0.210 ns,
       41 ps). Legalization moved it 250 um, and routed, the SRAM clock slewed
       1.21 ns and 96 hold endpoints failed.
     - high
     - Trial cells are legalized before they are timed, and an option whose
       cells move more than ``legal_move_max`` (80 um) is refused. After each
       round every edited clock pin is timed again, and an edit off its entry
       by more than max(20 ps, 10%), or past 150 ps or 8 loads, is undone or
       replaced.
     - the realization test ``channel``, which failed on the package before
       the fix and passes after it, and the full-size tool run
       (``runs/core/records_60f8bcf/skew``), whose menu refused 20 such options.
   * - A resized ``sg13g2_buf_1`` ahead of seven flip-flops passed the
       realization check at 145.8 ps of typical-corner slew and slewed
       153.9 ps routed, which failed signoff's clock check on those pins.
     - medium
     - The menu and the realization check hold placement estimates to
       ``slew_max × (1 − slew_margin)``, 135 ps by default, and the trim
       step counts routed slews against 150 ps.
     - the package tests ``slew_margin`` and ``trim_slew``, and signoff's
       clock check on the full-size tool run of commit 19564c3, which passes
       (``runs/core/skew_19564c3``).
   * - A resize of the stock buffer that drives an SRAM clock pin from 263 um
       away, beyond the SRAM the pin faces, measured 97 ps in the estimate and
       slewed 175 ps routed, since the route runs around the facing SRAM.
     - medium
     - A resize, move or buffer removal that leaves a macro clock pin driven
       from more than ``legal_move_max`` is refused before it is measured.
     - the package test ``far_driver`` on ``skew_small``, which found that a
       resize or removal was checked against its own node's pins only,
       missing an SRAM pin on the same net (the core's 263 um case), and
       the full-size tool run of commit 9fc8dd4 (``runs/core/skew_9fc8dd4``),
       which still carries that fault, and that of commit f61dfbd
       (``runs/core/records_60f8bcf/skew``), where no SRAM clock pin slewed past 150 ps but
       the refusals cost three SRAM nodes their edits.
   * - The global-route stage repaired setup only, so the baseline kept 11
       fast-corner hold misses at the instruction cache's data inputs that
       the global-route parasitics expose.
     - high
     - Hold is repaired on global-route parasitics one corner a session after
       the stage, with the post-CTS stage's setup guard, and antennas are
       repaired again on the changed routes.
     - the full-size runs (``runs/core``): every run ends with no hold miss
       at the fast corner in the baseline.
   * - The SRAMs' outputs and mask inputs miss their Liberty limits on every
       run (``A_DOUT[6]`` drives 216 fF against 64 fF, ``A_BM[15]`` slews
       1.26 ns against 0.595 ns).
     - medium
     - None in the flow. The repair places its buffers in channels the halos
       close, and legalization moves them up to 220 um away. A second repair
       pass on legal places mended few (142 to 125 slew pins on global-route
       parasitics) and cost 16 ns of TNS, so it was not adopted.
     - signoff's electrical check of every full-size run, listed in the
       known issues with this cause.
   * - The trim step's keep rule allowed 1 ps of WNS loss, below the ECO
       route's own noise (0.7 ps and 0.41 ns on the null run), and rolled back
       a trim that halved the hold failures.
     - high
     - A trim is kept by fixable hold first, then WNS and TNS against the band
       of a second ECO route with no edit that runs beside it.
     - the package test ``trim`` and the full-size tool run's trim record.
   * - The trim step held passing hold terms at zero after its edits, but the
       ECO route realized the menu's ``disturb`` records up to 30 ps away. A
       register path predicted at +0.002 ns failed at −0.026 ns, and the keep
       rule counted its two new misses against the two it fixed as a tie.
     - high
     - The exporter writes passing hold terms of the trim step less
       ``trim_hold_guard`` (0.065 ns, above the worst error of 64 ps seen
       over 24,914 hold terms), and the confirm script takes the same guard
       off its own hold slack. The keep rule compares the total slack of the
       fixable hold failures when their count ties.
     - engine tests ``engine.hold_guard_*`` and ``engine.reject_hold_guard_*``,
       ``confirm/test.sh`` (``hold_guard_*``), the
       package tests ``trim`` and ``keep_rule``, and the core's skew run of
       commit bd959c6 (no fast-corner hold failure).
   * - The solve that explains a kept trim offered every node another
       ``trim_max_shift`` from its new latency, so a node that the trim took
       to the end of its menu showed an option that only a second trim would
       apply, and its reason was withheld (six in the core's skew run).
     - medium
     - The bound holds for the whole trim step, and the explaining solve
       offers each node only what its clock pins have left of it.
     - the package test ``trim`` and the core's skew run of commit 33b2647
       (2 reasons withheld against 6).
   * - After a roll-back the re-solve wrote shortfalls that named no limit or
       no node (86 in the tool run, 288 in the null run), which the confirm
       script could not check.
     - high
     - A pin with no proven limit lists every option of its node and what
       stops each one, or is withheld when one option would fix it and break
       nothing. The confirm script checks both against the menu and the
       netlist.
     - ``confirm/test.sh`` (63 cases) and the full-size records, where no
       reason is left unchecked.
   * - The schedule step took 5,014 s on the full core, nine solves of round 1
       each promoting one register, with rounding at 95% of each solve.
     - medium
     - Rounding keeps flat journals and skips terms no choice can break, and
       the engine names every register it would promote at once, so a round
       solves at most twice.
     - ``engine.promote_look_ahead`` and the run times in the full-size
       tool run's record.
   * - Memory accepts a line read of X at root edge t0 with a latency of
       20 cycles, and ``l2_rst_n`` pulses from t0+0.5 to t0+2.5. A read of
       Y held from the first cycle after the reset reaches memory near
       t0+15, so X's words at t0+20 to t0+23 are filled as Y's line.
     - medium
     - The memory is reset by ``l2_rst_n`` and drops every line read that it
       has accepted, keeping its contents and accepted writes. The
       testbench memory does the same.
     - ``tb/l2/run.sh`` run ``slice_reset_cut_burst``, and ``l2_messages`` rule
       ``slice reset``, where a word of a cut burst is an error.
   * - A line read is accepted at bus edge B0 and ``l2_rst_n`` pulses at
       B0+2. The slice empties its hand-off register and response buffer
       and never sends the four words. The core abandons a read only at its
       own bus reset, so it waits forever.
     - medium
     - A read outstanding at a slice reset is never answered, so the device
       resets its bus port asynchronously whenever ``l2_rst_n`` is low. A
       directly connected core shares the slice's reset.
     - ``tb/l2/run.sh`` runs ``slice_reset_read_pending`` and
       ``slice_reset_mid_response``, and the deadlock check of
       ``l2_messages`` with rule ``slice reset``.
   * - Only the slice of a core and slice on one root is reset, and its
       first ``bus_clk`` rise lands on an odd root edge. The core sees a
       handshake at its edge C2 and drops ``bus_req_valid``, but the slice
       samples at S3, so a store vanishes or a read hangs.
     - medium
     - A direct connection needs ``core_rst_n`` and ``l2_rst_n`` to be one
       signal. A slice reset alone needs a device that times its port on
       the forwarded ``bus_clk``.
     - ``tb/l2/run.sh`` run ``slice_reset_bus_phase``. Open: no testbench
       connects a core to the slice yet.
   * - A word write of 0xA5 hits a line and makes it dirty, then
       ``l2_rst_n`` pulses. A read of the line correctly returns memory's
       old byte, but the image, which applied the write at acceptance,
       expects 0xA5. A writeback cut after two words leaves a torn line.
     - medium
     - At every slice reset the testbench reloads its image from the
       memory's contents, torn lines included.
     - ``tb/l2/run.sh`` runs ``slice_reset_dirty_lost`` and
       ``slice_reset_cut_writeback``, and the data check of ``l2_messages``,
       whose ghost copy is reloaded from memory at rule ``slice reset``.
   * - A line read of X misses, and ``bus_req_ready`` stays 0 until the
       fill's fourth word, about 32 root cycles. A read that hits Y waits
       all that time with free miss queue entries, which the hit-under-miss
       rule excluded.
     - low
     - The rule now promises only that a hit never waits for a write miss
       to another line, and says that a hit behind a read miss waits for
       its fill.
     - ``tb/l2/run.sh`` runs ``hit_behind_read_miss`` and
       ``hit_under_write_miss``.
   * - A read issued in the ``bus_phase`` cycle from B0 to B0+P is in T
       from B0+P to B0+2P, so a hit loads the response buffer exactly at
       bus edge B1, against the crossing rule that such registers change
       half a bus cycle before the bus domain samples them.
     - low
     - The response buffer is named as the exception. The bus domain reads
       it only after the response toggle flips, and it holds until the done
       toggle returns.
     - ``tb/l2/run.sh`` run ``response_both_edges``, with the inside bench's
       (``l2_inside_tb``) check that
       the buffer holds from the response toggle to the done toggle.
   * - The port table gave ``mem_req_wstrb`` as always 1111, but the core's
       bus protocol requires ``wdata`` and ``wstrb`` at 0 on a line read, so
       a checker built from the table flags every fill.
     - low
     - ``mem_req_wstrb`` is 1111 on a word write, and 0000 with
       ``mem_req_wdata`` at 0 on a line read.
     - ``tb/l2/run.sh`` run ``memory_fields``, and the memory model's field check
       in every run of both bench tops.
   * - The floorplan of the core blocks gives 1300.32 x 1043.28 um less
       about 770,000 um2 blocked, which is 586,600 um2 of rows, not its
       0.533 mm2. The core's 374,841 um2 at 62.5% implies 599,700 um2, close
       to the L2 slice's figure of 604,000 um2.
     - low
     - The floorplan guide now gives about 757,000 um2 blocked and
       600,000 um2 of rows.
     - the routed baseline's cell area and utilization
       (``runs/core/records_60f8bcf/base``).
   * - Five SRAM inputs tied to constants break the antenna rule after
       routing (ratios up to 445 against 200). Each pin faces a channel
       that the halos close, so its tie cell and every diode on its net
       are legalized 200 to 270 um away, and the tie cell's output has no
       diffusion area in the LEF.
     - medium
     - None in the flow: detailed routing's antenna rounds add diodes
       only where a site is free, which is beyond the second-row SRAM. A
       diode site beside each such pin needs a floorplan change, which
       would also serve the electrical misses at the same pins. Listed as
       a known issue.
     - signoff's antenna check on every full-size run, and the net probe
       of the base run at commit e696818 (``runs/core/README.md``).
   * - After a kept trim on the full core, the solve that explains the
       trimmed block offered a resize of the buffer that the trim had just
       added ahead of a clock gate, which would clear its enable check, so
       the confirm script withheld the reason in each mode. The trim's menu
       had one buffer size between no edit and the trim shift bound.
     - medium
     - The explaining solve offers no option at a node that the trim
       edited, since the step makes one round, and the trim's menu also
       offers the buffers one size either side of the first buffer of
       drive 2.
     - the trim package test (``t1`` lone buffers, closed ``t2`` ranges,
       planted copies) and the full-size skew run of commit 2f84ca1
       (``runs/core/records_60f8bcf/skew``).
   * - The first release's core stands its second-row SRAMs 80 um inside
       the edge rows, so the outer SRAMs of each edge row face a channel
       that the halos close. Their repair buffers, tie cells and diodes are
       legalized 200 to 400 um from the pins, and the baseline fails
       signoff's electrical check (17 slew and 24 capacitance pins) and its
       antenna check (4 nets), all at SRAM pins.
     - high
     - Every SRAM pin edge of a second-release block faces rows one halo
       plus 40 um deep, derived in the floorplan guide from the cells at a
       256x32 SRAM's pins. ``flow/common/sram_check.tcl`` stops macro
       placement on a fault, and ``flow/common/sram_place.tcl`` stands
       second rows a channel of rows inside the edge rows.
     - ``tests/flow/sram_floorplan.sh`` in CI: seven faults on the first
       release's core plan, a fault on the slice's plan in a core too low,
       and a pass on the slice's plan.
   * - Second rows stood back to back in a centre island, with every pin
       edge facing one of two bands of logic, split the slice's logic. At
       global route at P = 8.9 ns its worst path ran from the miss queue
       in the upper band through a passage at the island's end to the
       memory port in the lower band (WNS −1.458 ns against −0.613 ns on
       the first floorplan at 9.0 ns).
     - medium
     - The island was given up. Second rows stand beside their edge rows
       with a channel of rows between, so the logic keeps one band.
     - the stage judge's figures of the trial (``runs/l2/centre_island``).
   * - The core's realized spread was 2.29 ns against a cap of 2.03 ns, and
       its latest arrival 3.591 ns against 3.586 ns. The trim step then
       exports ``L + x ≤ Lmax`` with the right side already negative, so
       with ±0.1 ns bounds the cap and bound edges form a negative cycle,
       which the engine treated as an export defect.
     - high
     - A cap that the block already breaks is held at its entry value, so
       zero shift stays feasible. The schedule step works to each cap less
       ``cap_guard`` (0.14 ns, from the first release's measured
       estimate-to-routed error), and each round checks the caps on
       measured arrivals and undoes the edits that break them.
     - the engine's cap-broken-on-entry cases and the package test
       ``caps`` (a trim with both caps broken on entry, and edits that
       break a cap and are undone).
   * - The engine dropped every menu option past 0.150 ns of typical clock
       slew whatever the setup's ``slew_max`` said, so a block with a
       larger limit lost options that it allows.
     - low
     - The package passes ``slew_max`` in the graph and the engine takes
       its limit from there.
     - the engine's slew limit cases, which fail on the fixed limit and on
       no limit.
   * - Written from the user guide and the commands guide alone, the L2
       slice's setup file needed facts that neither gave: how to check a
       setup file, how an SDC that reads its mode from the environment
       gets it, what relative paths are read from, what ``dont_touch``
       matches and protects, and that a buffer carrying a generated clock
       is not protected.
     - low
     - The commands guide and the user guide now carry each of these.
     - the slice's setup file (``flow/l2/skew_setup.tcl``) and its first
       tool run.
   * - The trim step routed every net again in a fresh detailed-route
       session. In the first release's null run it rewired 676 of 27,415
       nets with no net changed and took 1,647 s, and the null run's two
       steps took 2,522 s against 2,400 s. The fresh session found 2,080
       spacing markers on nets with non-default rules (the wire stage's and
       the clock tree's) before any edit and cleared them by rerouting
       untouched nets.
     - high
     - The ECO session destroys only the changed nets' wires, takes the
       other nets' non-default rules off while it routes, bounds the router
       to eight iterations, counts a net as rewired only when its shapes
       change, and routes nothing when no edit is applied.
     - the package test ``eco_route`` (no router call without an edit, one
       buffer edit rewires 3 nets for 2 dirty), the trim test, and the
       full-size measurement on the core's trim inputs (skew 44 nets in
       351 s against 474 in 671 s, null no route, ``runs/core/trim_route.md``).
   * - With a zero noise band the antenna bar failed on the first release's
       own figures: 7 antenna nets in the skew run against 4 in the
       baseline. The null run's full trim route alone took the count from
       4 to 7, and neither the trim route nor the wire stage's deck reroute
       placed diodes.
     - medium
     - The trim and both wire-stage sessions repair antennas on the nets
       they reroute and on no other, and the trim's keep rule rolls back a
       copy with more antenna nets than its input. The run comparison has
       an antenna row judged like DRC.
     - the keep-rule cases ``antennas_roll_back`` and
       ``antennas_repaired_keep``, ``eco_route`` under a planted tight rule,
       and the antenna row of each block's ``compare.md``.
   * - Round 2 of the core's schedule step left out two edits because the
       net they named was missing. The engine chose two moves that swapped
       register groups between two nodes' leaf nets; the first move left
       the other node's leaf driving nothing, so its buffers and net were
       deleted before the second move landed on it.
     - medium
     - The menu keeps every move target of a round in the tree: for a
       target that other moves could empty it keeps one node's pins inside
       it or drops the moves onto it, whichever narrows the shift ranges
       less. A move onto a net that a chosen removal merges away is left
       out before it runs, as a realization shortfall that names the
       removal.
     - the package test ``targets``, which fails on the old menu (five
       edits on missing nets).
   * - The run comparison judged no clock latency or spread, and a judge
       that measured the gates' own clock pins would count a gate's
       insertion delay earlier than the tool does (spread 2.287 ns at the
       pins against 1.395 ns by the tool's count on the first release's
       core).
     - medium
     - The judge measures each SRAM's clock pin and, for each gate, the
       latest register or SRAM clock pin behind it, without derate, one
       mode and corner a session, and the comparison judges the latest and
       the spread against the caps.
     - ``judge/test.sh`` (a gate with its register moved off the gated
       clock reads its own pin, earlier) and ``tests/flow/records.tcl``.
   * - The dropped core's first period would have started from the first
       release's 9.4 ns, where the band held only for P between about 9.85
       and 10.3 ns, and the slice on its new floorplan had no rule for its
       period.
     - medium
     - Every block whose floorplan or netlist changes chooses its period
       again by the band rule, in at most three recorded attempts, the
       first derived from the reports.
     - the slice's attempts at 8.9 and 9.35 ns (``runs/l2/README.md``) and
       the dropped core's at 10.1 and 10.65 ns and, on the repaired RTL, at
       11.45, 11.1 and 10.85 ns (``runs/core_drop/README.md``).
   * - The dropped core's eleventh SRAM has no slot that leaves every
       channel open. Three columns give twelve slots, and the two free ones
       are the middle columns of the second rows, the only way from the
       edge rows' channels to the central band. A full second row closes its
       channel, and the pin edge check alone would pass it.
     - high
     - The dropped core gets a floorplan of its own in the floorplan guide,
       and the placement script stops on a second row that fills every
       column.
     - ``tests/flow/sram_floorplan.sh`` (case ``l2_closed_channel``) and
       the dropped core's floorplan.
   * - A bus reset after a prefetch's fourth word opens the refill buffer's
       clock gate (its enable is or'ed with the bus reset) while the core
       domain writes the line into the prefetch buffer, so the entry can
       hold words that the memory never sent and is still set valid.
     - high
     - A prefetch that sees the bus domain in reset between its
       acknowledge and its fourth write leaves its entry invalid, and the
       line is read again when it is needed. The RTL shows the refill
       buffer's gate enabled by an accepted response word alone, which is
       0 in reset, so the case does not arise there. The rule is kept as a
       guard.
     - directed test ``drop_bus_reset_in_prefetch`` (after the fourth word,
       with a pattern on ``bus_rsp_rdata`` during the reset).
   * - After a copy shifts a prefetch's write by one cycle, its release can
       fall where the arbiter may grant the instruction port again. A miss
       to the prefetched line then reads it a second time, and the next
       acknowledge is credited to the wrong line, so one line's words are
       stored under the next line's tag.
     - medium
     - A miss waits while a loaded or written prefetch is for its line
       (``miss_hold`` from a 28-bit compare), whatever the arbiter does.
     - directed test ``drop_miss_at_release``.
   * - The line register's gate opened whenever a served miss asked for a
       prefetch, dropped ones included, so a dropped request could rename
       the prefetch in flight and its words would be stored under the
       wrong tag.
     - medium
     - ``u_gate_line`` opens only for a prefetch that starts.
     - directed test ``drop_copy_during_prefetch``.
   * - The replacement pointer advanced only when it replaced, so after a
       copy freed an entry and a new line filled it, the next replacement
       could take the newest line instead of the oldest.
     - low
     - The pointer moves to the entry after every write. This is still
       round robin and not age order, which the specification now says.
     - directed test ``drop_replace_oldest``.
   * - The drop's size counted only the tags (about 350 cells), not the
       comparators, the store buffer's four entries or the eleventh SRAM's
       pin cells, and left out what a miss behind a prefetch costs (33 root
       cycles instead of 19). ``drop_core_reset_clears_buffer`` asked for a
       jump in the first cycle after a core reset, before fetch can run.
       ``core_prefetch`` took a bus-domain register without the bus clock's
       phase.
     - low
     - The specification counts about 1,430 cells and the cost, the test
       starts from ``RESET_PC``'s line, and the port table gives
       ``bus_phase`` and ``bus_reset``.
     - the specification (section Netlist drop) and the dropped core's
       synthesis.
   * - On the slice the schedule step spent 1,080 s in the engine's reasons,
       nearly all of it on the first graph of round 1, which the round
       solves again after promoting registers, so its explanations were
       thrown away.
     - medium
     - Each chunk of failing pins is probed with its first programs, and
       only a chunk where a proof can stand gets the full ratio search. A
       solve that a new promotion repeats ends at its proofs
       (``--stop-on-promotion``).
     - engine test ``promote_stop``; identical schedules and reasons on the
       slice's and the core's recorded graphs (``doc/engine.rst``, section
       Run time); the slice's second whole skew and null runs.
   * - The slice's skew run failed signoff's clocks check: the tool held
       each port node against a fixed mean, while the moves of other nodes
       raised the clock's mean arrival by 0.454 ns.
     - high
     - The schedule step bounds every node so that each clock's mean moves
       at most half the room of its port registers, which keep the rest.
     - package test ``port_mean`` (fails on the old bounds); signoff's
       clocks check on the slice's second skew run.
   * - The core's rule for clock gates or-ed every enable with the reset of
       its domain, which the refill buffer's gate, enabled by the response
       alone, does not follow. The rule also promised every gated register
       its reset at a clock edge, which the bus domain does not get during a
       core reset, because ``bus_clk`` is held low.
     - low
     - The enable is or-ed with the reset that clears the group, as on the
       slice. The refill buffer has no reset and needs no such term. A bus
       reset clears the response flag that opens its gate, and the buffer
       holds its words through the reset.
     - the specification (section Clocks). No test reads the refill buffer
       through a bus reset.
   * - In the tool's first run on the dropped core, 182 pins of the
       unbuffered ``test_mode`` net went over the slew limit after the stock
       antenna repair put 64 more diodes on it, once a cloned gate's test
       enable had joined it. The tool checks the clock slew of its edits
       but no limit on the enable and test nets that a clone joins.
     - high
     - Open.
     - ``runs/core_drop/records_57d431d/compare.md`` (slew row unmet).
   * - On the slice's second run, undoing a clone met a net that a later
       move of the round had deleted, because the clone's snapshot recorded
       every pin on its gate's ``test_mode`` net and the undo order compared
       listed nets only. The schedule step stopped.
     - high
     - A snapshot records only the pins on its nets, the undo order
       follows chains through recorded pins and touched nets, and an undo
       stops with a clear error before any command if a net cannot be
       rebuilt.
     - package test ``undo`` (fails on the old code with the slice's error).
