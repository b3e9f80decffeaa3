Tool runs and judging
=====================

Every block is judged on four runs that share one clock tree. The baseline
``base`` is the stock flow with all of its repair steps. ``rerun`` repeats
it. The tool run ``skew`` calls the schedule step at the top of the
post-CTS hook and the trim step on the routed block. The null run ``null``
is the tool run with ``-no_edits`` on both steps, so its difference from the
baseline is the noise band of every figure.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Run
     - Post-CTS hook
     - After detailed routing
     - Final stage
   * - ``base``, ``rerun``
     - repair only
     - nothing
     - ``do-finish do-gds``
   * - ``skew``
     - ``nsukka_skew::schedule``, then the same repair
     - ``nsukka_skew::trim``
     - the same steps without the fill copy
   * - ``null``
     - ``nsukka_skew::schedule -no_edits``, then the same repair
     - ``nsukka_skew::trim -no_edits``
     - as ``skew``

Flow
----

``flow/common/stage.tcl`` knows ``skew`` and ``null`` as tool runs. For
them it passes these variables to every ORFS step after the tree and adds a
``trim`` stage between ``route`` and ``final``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Variable
     - Value
   * - ``SKEW_SCHEDULE_TCL``
     - ``flow/common/skew_schedule.tcl``, sourced by ``post_cts.tcl``
       ahead of the stock repair
   * - ``SKEW_TRIM_TCL``
     - ``flow/common/skew_trim.tcl``, sourced by the trim stage
   * - ``SKEW_SETUP``
     - ``flow/BLOCK/skew_setup.tcl``
   * - ``SKEW_NO_EDITS``
     - 1 in the null run, 0 in the skew run
   * - ``SKEW_RUN_INPUTS``
     - ``tcl/`` and ``build/engine/skew_engine``, hashed by content

These variables enter the stage hashes of the tool runs only, so the
baseline's stages keep their hashes. Every other variable and every ORFS
step is the same in all four runs, which ``tests/flow/run_diff.sh`` checks.

The block's setup file names the two modes and the three corners and
nothing else, apart from the number of timing sessions, which follows the
run's ``NUM_CORES`` (at most 3 for ``core``, every core for ``core_small``).
The same number sets the threads of the trim step's ECO route, so the trim
hook writes a setup that sources the block's and gives the trim step every
core of its run. The core's setup gives ``trim_band`` as the widest band
that the first release's ECO route, which routed the whole block again,
showed without edits in the skew and null runs recorded at commit 24cf2e8
(WNS 0.0027 ns, TNS 0.0731 ns). The ECO route now keeps the wire of every
net that no edit changed, so a null run routes nothing, and the core_small
setup, which gives no band, has a band of zero.
``flow/core/core.sdc`` serves
both modes and takes the mode from ``SIGNOFF_MODE``, so each mode sets that
variable.

The schedule step writes to ``build/flow/BLOCK/RUN/skew/schedule``. The
trim stage runs two ORFS steps on ``5_route.odb``, the routed block as the
wire stage of both flows left it:

1. ``5_4_trim`` (``flow/common/trim_step.tcl``) loads the routed block,
   removes the filler cells so that new cells find free sites, and calls
   ``nsukka_skew::trim`` with the block's setup file. The trim step takes
   the insertion-delay and spread caps that the schedule step kept in the
   block. Its output goes to
   ``build/flow/BLOCK/RUN/skew/trim``. A kept trim is copied to
   ``5_4_trim.odb``. Cells that a stopped antenna repair left FIRM are set
   PLACED first, and a trim step that stops is caught: its reason goes to
   ``trim/failed``, the routed block goes on unchanged, and the run record
   reports the stop instead of running the confirm script.
2. ``5_5_trim_fill`` (``flow/common/trim_fill.tcl``) places the filler
   cells again on ``5_4_trim.odb``, connects the supplies of the new cells
   and writes ``6_1_fill.odb``. When the trim was rolled back or
   suppressed, it copies ``5_route.odb`` as ORFS's own fill step does with
   ``USE_FILL`` off.

The final stage of a tool run then runs ``do-6_1_fill.sdc do-6_final.sdc
do-6_report elapsed do-gds``, which is ``do-finish do-gds`` without the fill
copy that the trim stage has made.

Running
-------

You build and record one run with a single target. Each rebuilds the clock
tree if its inputs changed, runs the flow, and writes the record:

.. code-block:: text

   make core_small-base NUM_CORES=4
   make core_small-skew NUM_CORES=4
   make compare BLOCK=core_small

The full-size results are ``core-base``, ``core-rerun``, ``core-skew`` and
``core-null``, run outside CI from a clean checkout. The tool runs build
the engine first (``make skew-engine``).

Judging a run
-------------

``make record BLOCK=B RUN=R`` (``flow/common/record_run.tcl``) judges a
finished run in fresh processes:

1. signoff runs ``signoff/B.toml -D run=R --only
   timing,placement,routing,antenna,grid,equiv,drc,crossings,structure --out
   build/signoff/B-R``. ``SIGNOFF_CHECKS`` replaces the list.
2. The timing judge reads signoff's netlist and its parasitics at the slow
   and fast corners (``judge/judge.sh B R``). Beside the timing checks,
   each of its sessions measures the clock arrival at every SRAM clock pin
   and every clock-gate clock pin, without the derates, since the tool's
   caps are defined without them. An SRAM or gate that no clock reaches
   stops the judge.
3. For a tool run, the confirm script checks the trim step's graph and
   schedule against signoff's netlist and parasitics, with each mode's SDC
   read under its ``SIGNOFF_MODE``.

A failing check is a result and is recorded. A tool that cannot run stops
the record. The record is ``runs/B/R/figures.tsv`` (one figure a line) and
``runs/B/R/report.txt`` (signoff's check list, the judge's table, the
confirm script's verdicts and the tool's log lines), both named with the
commit they came from.

The record keeps, for each mode and corner that signoff's electrical check
judged, the pins over the slew, capacitance and fanout limits
(``electrical_capacitance_pins/func/fast_1p32V_m40C``), and the number of
the check's items in error (``electrical_error_items``). signoff writes an
item for every kind, mode and corner that it judges, passing ones with
``0 pins over``, so a mode and corner without an item gets no figure rather
than a zero. A check that stops part way adds an item in error but still
reads ``fail`` when another item fails, which is why the record counts the
items in error. The record also keeps signoff's count of nets over an
antenna rule (``antenna_nets``) and, from the judge's ``clocks.tsv``, the number of SRAM
and gate pins and their latest insertion delay and spread at the slow
corner (``clock_node_latency_ns``, ``clock_node_spread_ns``). A pin's
insertion delay is its latest arrival over the modes, as the tool counts it
for its caps. The caps (``cap_latency_max``, ``cap_spread_max``) come from
the block's ``flow/B/skew_setup.tcl``, or, where the setup file sets none,
as in every block so far, from the schedule step's log, which derives them
from the tree it starts from. An unreadable antenna item, clock table or
setup file or electrical item stops the record. The readers are in
``flow/common/record_parse.tcl``.

``make compare BLOCK=B`` (``flow/common/compare_runs.tcl``) writes
``runs/B/compare.md`` from the four records, with the figure of each run,
the noise band and a verdict for every bar of the user guide. Slew,
capacitance and fanout get one row for each mode and corner that any record
names, each judged against the baseline's count at that corner plus that
corner's band, so a corner that got worse cannot hide behind a worse corner
elsewhere. The antenna count is judged like DRC, at most the baseline's
count plus the band. The clock insertion delay and spread of the skew run
must lie within its caps. A record without one of these figures fails its
row rather than leave it unchecked, and a base, null or skew record with an
electrical item in error, left out or unread fails the row ``signoff
electrical items on record``.

For a record written before the antenna figure existed, the count is read
from the signoff lines of its ``report.txt``, and the table says so. For a
record written before the per-corner electrical figures, the counts are read
from the electrical lines of its ``report.txt``. Those lines show failing
items only, at most five of them, so a mode and corner without a line counts
0 only where the check finished, no failing item was left out and another
line of that record names the mode and corner. Every other missing or
unparsed line leaves the run without a figure, which fails the row. A mode
and corner that no line of any record names has no row, and the table says
so, since such records cannot tell a corner that passed in every run from
one that was not judged.

``tests/flow/records.tcl`` checks the readers on good and bad inputs and
runs the comparison on four records that it writes, each with one planted
fault (an antenna count past the band, a latency or spread past its cap, a
missing figure or cap), all of which must fail their row. It also compares
the record sets of ``tests/cases/records``: one corner worse while the worst
corner is within its band (unmet), every corner within its own band (met),
and older records with a left-out or an unparsed electrical line (unmet),
and it checks that the count of bars on the last line of each table agrees
with its rows. It takes a second.

Checks that the record leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record runs the checks behind the tool's bars, and ``crossings`` and
``structure``, which judge the final netlist that the tool edits and take
seconds. It leaves out signoff's other block checks (``signoff help
checks``) for the reasons below. The last column gives what each check
printed on a ``core_small`` base run built from the sources of commit
e23a9b9 on three cores, where ``crossings`` and ``structure`` passed in
4 s and 3 s. You run any of them with ``signoff run signoff/B.toml -D run=R
--only CHECKS``.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Check
     - Why the record leaves it out
     - ``core_small`` base run
   * - ``design``, ``bench``
     - They read only the RTL and the testbench, which every run of a block
       shares. CI runs them for the slice and the dropped core, and runs
       the ``core_small`` testbench with ``tb/run.sh``.
     - pass, 14 and 15 items, 1 s and 68 s
   * - ``coverage``, ``mutants``
     - They read only the RTL and the testbench. You run them after a
       change to the RTL.
     - pass, 100% of lines and branches, 29 of 30 and 18 of 20 mutants
       caught, 68 s and 197 s
   * - ``size``
     - It reads the tree run's synthesized netlist, which every run shares.
     - fail, 7,503 cells against at most 7,500 (1.5 times the planned
       5,000)
   * - ``rtl``
     - ``equiv`` proves the final netlist equal to the synthesized one in
       every record, so the proof against the RTL is needed once for each
       synthesized netlist.
     - pass, 1,327 registers, 21 s
   * - ``gatesim``
     - It simulates the synthesized netlist, which every run shares, and
       the final netlist, which ``equiv`` proves equal to it.
     - pass, 22 of 22 items, 118 s
   * - ``macros``
     - The SRAMs' places, supplies and views come from the floorplan, which
       every run of a block shares.
     - pass, 7 of 7 items, 87 s
   * - ``power``, ``ir``
     - The project sets no power bar. With no ``[power]`` section, the
       workload is the testbench's first run (``test=smoke``).
     - pass, 13.53 mW, drop 0.065% of the supply, 94 s and 109 s
   * - ``lvs``
     - It is not among the tool's bars, and ``routing`` already traces
       opens and shorts in the database. Unlike the flow's ``make lvs``,
       which fails as installed, signoff's own check runs.
     - pass, 10 of 10 items, 78 s
   * - ``record``
     - It compares figures with ``runs/signoff.csv``, which the project
       does not keep. The records under ``runs/`` take its place, and CI
       cannot record.
     - error, no figure to compare
   * - ``lock``, ``frozen``, ``rebuilt``, ``levels``, ``goals``,
       ``faults``
     - Nothing is listed for them: no locked copy of the limits, frozen
       start, rebuilt view, hardened block, bounded goal or signoff fault.
       The project's planted faults run in CI (``tests/faults``).
     - N/A

On the synthesized netlists of the same commit, ``size`` passes on the
core, the dropped core and the slice, with 18,679, 20,881 and 17,906 cells.
The slice's mutant and gate-level runs are given in ``doc/l2.rst`` and
``runs/l2/README.md``. The other checks have not been run on the full-size
blocks, where ``rtl``, ``gatesim`` and ``lvs`` will take longer.

Flow test
---------

``tests/flow/run_diff.sh BLOCK`` runs every stage of ``base``, ``skew`` and
``null`` through a stand-in for ``make`` that records each ORFS call, while
the variable values come from the real ORFS Makefile. It compares each
stage's variables and every ORFS call of the tool runs with the baseline's,
leaving out only the variables above, the trim stage and the fill copy. Two
planted differences must then be caught: a hold margin that only the tool
runs set, and a step dropped from their final stage. The check takes about
four minutes, most of it in reading the ORFS Makefile.

With ``--runs`` it also compares the finished runs in ``build/flow/BLOCK``.
The variables that each stage recorded must agree, and the null run, which
calls the real schedule step without edits, must leave the same final
netlist and DEF as the baseline byte for byte. That holds only if its
post-CTS hook ran the same repair commands. The skew run must differ, which
shows that the comparison can tell. ``make hook-test`` traces the hook's
commands with a stand-in for the schedule step.

``tests/flow/trim_fill.sh BLOCK RUN`` checks the trim stage's second step on
a routed run: a rolled-back trim leaves ``5_route.odb`` unchanged, a trimmed
block without fillers and with one new clock buffer is filled again with
every supply pin connected, and a fill step without ``global_connect`` is
caught.

``tests/flow/wire_repair.sh BLOCK RUN`` runs the wire stage's two sessions
on a copy of a routed run (``core_small`` and ``base`` by default) and
checks that the logged counts agree with the reports, that a reroute that is
not kept leaves the block unchanged, and that a deck marker planted with two
Metal2 stubs on one net is rerouted, cleared and kept. It plants an
unreadable line in the limit report, a stream error for a used cell, a
stream without a GDS, a deck without a report, markers without a shape or a
rule and router violations, and each must stop the session or roll the
reroute back. It runs outside CI and takes about 26 minutes on three cores.

Continuous integration
----------------------

CI (``.ci/run``) takes ``core_small`` through the tool run ``skew`` from a
clean checkout and judges the result in fresh processes. Each step must pass,
or CI fails:

1. ``make tree BLOCK=core_small`` and ``make flow BLOCK=core_small RUN=skew``
   build the tree and run every stage above, with ``NUM_CORES`` set to every
   core of the machine.
2. ``signoff run signoff/core_small.toml -D run=skew --only parasitics --out
   build/signoff/core_small-skew`` writes the final netlist and the
   parasitics at the slow and fast RC corners. It leaves out signoff's own
   timing sessions and checks, which ``make record`` runs, so that it takes
   under a minute.
3. ``judge/judge.sh core_small skew`` times both modes at both corners on that
   netlist and those parasitics and prints setup and hold WNS and TNS, gating
   checks included. A session that cannot run fails. The figures are printed,
   not held to the bars, which are measured on the full-size runs.
4. ``confirm/flow.sh core_small skew`` runs the confirm script on the trim
   step's graph, schedule and menu against the same netlist and parasitics.
   A rejected or unchecked reason and a failing endpoint without one fail.

The judge and the confirm script run side by side. CI writes nothing under
``runs/``. The unit, package, realization and planted-fault tests run in
lanes of their own at a lower priority, and each suite runs its tests side by
side.

The table gives a CI run on four cores of a loaded machine (``taskset`` to
four cores, so ``NUM_CORES`` was 4 and the setup file ran four timing
sessions). The stage figures are the flow's own stage records.

=========================  ===========  ===============================================
Step                       Seconds      Where the time goes
=========================  ===========  ===============================================
tree                       147          global placement 50 s, synthesis 20 s
post_cts                   511          schedule step 479 s: export 163 s, menu
                                        172 s, engine 116 s in four solves, most
                                        of each in rounding
grt                        209          pin access 123 s (7 CPU minutes), then
                                        repair and the incremental routes
route                      2,515        detailed routing 2,500 s (118 CPU minutes),
                                        3,718 violations after the first
                                        iteration, mostly Metal2 shorts and spacing
trim                       1,080        ECO route 1,003 s
final                      50           report 41 s
parasitics, judge,         64
confirm
whole CI                   4,626        the flow lane; the other lanes ended
                                        within it
=========================  ===========  ===============================================

In that run the schedule step removed one delay chain of three buffers
ahead of an SRAM clock pin in its first round, which took setup WNS in its
own sessions from −0.205 ns to 0.000 ns and TNS from −0.736 ns to 0, and
chose no edit in its second round. The routed block met timing before the
trim step, so the trim step chose no edit either. The judge read setup WNS
+0.113 ns at the slow corner and hold WNS +0.047 ns at the fast corner in
both modes, with no failing endpoint, so the confirm script had no reason to
check and passed on its coverage check alone.

The trim step's ECO route routes the whole block again, even without edits.
A trial of the ECO session's commands on the routed block assigned tracks to
exactly as many wires as the first detailed route, so the trim stage costs
nearly as much as a second detailed route. A later CI run in a clean clone
of commit 13ce03c on eleven cores passed in 2,200 s: tree 180 s, post_cts
334 s, grt 88 s, route 935 s, trim 529 s, final 47 s, then parasitics,
judge and confirm in 67 s. That missed the twenty-minute aim.

After the flow's hold repair moved to one corner a session and the bus
clock divider to the root, CI in a clean clone of commit ff52c62, with
``NUM_CORES`` at all 15 cores of a machine that four full-size runs shared
(on 15 cores between them), passed in 963 s: tree 158 s, the skew run
782 s (post_cts 100 s, with 237 and 282 hold buffers in the slow and fast
sessions, grt 34 s, route 391 s, of which detailed_route took
386 s, trim 203 s, of which the ECO route took 169 s, final 29 s), then
parasitics 11 s, judge 8 s and confirm 9 s. The package tests (418 s) ran
within the flow lane. That meets the twenty-minute aim on this machine; the
cause of the shorter detailed route (3,462 violations after its first
iteration, against 3,718 in the run of the table) was not traced further.
