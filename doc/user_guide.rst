User guide
==========

nsukka-skew is a post-CTS useful-skew tool for IHP SG13G2 blocks built with
OpenROAD. It moves the clock arrival at SRAM clock pins, at integrated clock
gates (ICGs) and at the registers next to them, so that paths with margin lend
slack to the paths that fail. The arrivals are scheduled as a linear program
over the block's own timing checks, realized as whole clock-tree edits, and
then measured by the timer rather than assumed. For every endpoint that still
fails, the tool names the limit that proves it cannot be fixed by skew.

The tool has two parts. The Tcl package ``nsukka_skew`` runs inside
``openroad``. It exports the clock tree and the timing checks, applies the
edits that come back, legalizes and routes them, and re-times the block. The
engine ``skew_engine`` is a separate executable that reads the exported graph
and edit menu and writes the schedule, the chosen edits and the certificates.
The files that pass between them are defined in Exchange formats, and the
engine's problem and algorithms in Scheduling engine. The options and setup
keys of both commands are listed in the Commands reference.

Place in the flow
-----------------

The tool runs twice in a block's flow.

.. list-table::
   :header-rows: 1
   :widths: 12 28 34 26

   * - Step
     - Starts from
     - What it does
     - Followed by
   * - schedule
     - the database right after clock tree synthesis, before any timing
       repair, with placement-estimated parasitics
     - export, solve, edit, legalize and re-time, for up to three rounds
     - the stock post-CTS repair, global routing and its repair, detailed
       routing
   * - trim
     - the routed database with SPEF at the slow and fast corners
     - export with small shift bounds, solve, edit, ECO route, extract and
       re-time, then keep or roll back
     - the stock final reports and GDS

The stock ORFS flow runs its own timing repair before it sources the post-CTS
hook, which would put the schedule step behind the repair. You therefore set
``SKIP_CTS_REPAIR_TIMING = 1`` in both the baseline and the tool flow, and give
both the same ``POST_CTS_TCL`` hook. The hook sets ``::clock_tree_built`` to 1,
sources the SDC again and runs ``repair_timing_helper -setup`` and
``detailed_placement``. In the tool flow it calls ``nsukka_skew::schedule``
first. Hold is repaired after the hook in one session for each corner, since
a session with both corners loaded misreads a divided clock's latency at
the fast corner; the test blocks' flow does so in its post-CTS stage. The two flows are then identical up to the built tree and after the
schedule step, so they share synthesis, floorplan, placement and the clock
tree.

The trim step runs on the routed database after detailed routing, ahead of
the final stage. The test blocks' flow gives it ``5_route.odb`` with the
filler cells removed, so that new cells find free sites. Its edits are
rerouted incrementally, the block is extracted again at both corners, the
filler cells are placed again, and the stock final reports and GDS follow.

One setup file serves both steps. In the test blocks' flow it is
``flow/BLOCK/skew_setup.tcl``, which ``flow/common/stage.tcl`` passes to both
hooks as ``SKEW_SETUP`` in the tool runs, and the block's ``config.mk``
exports its SDC as ``SKEW_SDC_FILE``, which the setup file can read from
``::env``. The schedule step times on placement estimates and reads no
SPEF. The trim step extracts the routed block itself at the slow and fast
corners when the setup names no SPEF for them, as the test blocks' setup
files do, and times the typical corner's clock slew on placement
estimates.

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Use
   * - OpenROAD database
     - the placed block with its built clock tree (schedule step) or the
       routed block (trim step)
   * - Liberty, slow corner (``slow_1p08V_125C``)
     - setup checks and the slow-corner delay of each edit
   * - Liberty, fast corner (``fast_1p32V_m40C``)
     - hold checks and the fast-corner delay of each edit
   * - Liberty, typical corner (``typ_1p20V_25C``)
     - the clock-pin slew of each edit
   * - SDC of every mode
     - clocks, case analysis and exceptions (``func`` and ``test`` on the
       core)
   * - SPEF at the slow and fast corners
     - trim step only, extracted at signoff's RC corners (maximum RC at the
       slow corner, minimum at the fast one)
   * - setup file
     - names the inputs above and overrides the default limits

Every SRAM needs its views at all three corners. The kit ships its SRAMs'
fast view at −55 °C (``fast_1p32V_m55C``), which you load together with the
cells' −40 °C view as the fast corner. A step whose setup leaves out a view
of a macro in the block stops at its start with an error that names the
corner and the macro.

Running the tool
----------------

.. code-block:: tcl

   nsukka_skew::schedule -setup FILE -out DIR ?-rounds N? ?-no_edits?
   nsukka_skew::trim -setup FILE -out DIR ?-no_edits?

The schedule step works in rounds, three unless you give ``-rounds``. A round
exports the graph and the edit menu at the current arrivals, runs the engine,
applies its choices, legalizes new and resized cells with every other
instance locked, checks each edit against its menu entry (see Realizing the
schedule), and re-times the clock nets. The realized arrival of every
sink, scheduled or not, is then measured at both corners. A sink of the
reference node ``R`` whose arrival moved by more than the reference tolerance
is reported and split out of ``R``, and so is every register that the engine
named in a ``promote`` record. The next round starts from the measured
arrivals. The step ends early once a round makes no edit and splits nothing.

The trim step makes one round with the trim shift bound on every node. Every
net whose pins changed has its wires destroyed and is rerouted by incremental
global routing and a bounded detailed route that keeps the wires of every
other net, the antennas of the rerouted nets are repaired, and the block is
extracted at both of signoff's RC corners and re-timed. The keep rule
(below) then keeps the routed copy or rolls the trim back, and the reports
say which. A trim that is kept leaves its routed copy of the database and
its SPEF at both corners in the output folder. When the engine chooses no
edit, nothing is routed and the block is left as it was.

With ``-no_edits`` a step exports, solves and writes all of its reports, but
applies no edit. The trim step then routes nothing either, so a null run
leaves its routed block as it was and spends no time in the router.
A step that applies none of its chosen edits, with ``-no_edits`` or after a
roll-back, has the engine explain its round again at zero shift, so that
its reasons describe the block that it leaves rather than the schedule that
it dropped.

Each corner is timed in an ``openroad`` session of its own, in the exporter
and in the measurement alike. With several corners in one session, a divided
clock takes the slow corner's latency up to its divider at the fast corner as
well, which shows phantom hold limits on paths between the core and bus
clocks.

Bad or unsupported input (a missing corner or mode, an unreadable file, a
clock the tool cannot trace, an engine exit code other than 0) stops the step
with a clear error and leaves the block as it was read. In a later round of
the schedule step, an error in the export, the menu or the engine ends the
rounds and keeps the edits of the earlier rounds, which were legalized and
checked. The step then measures the block and writes its outputs as usual,
and the log names the error. An error while a round's edits are applied or
checked, or while the final block is timed, stops the step and leaves the
edits made so far in the session, without a change list. The Commands
reference lists these cases. The database file that a step read is never
written.

Realizing the schedule
----------------------

An edit is only as good as its cells where they end up. Each option of the
menu is therefore measured on a trial copy after its new cells have been
legalized with every other instance locked, so its delay and slew include
the wire to the site that legalization gives it. An option whose cells
legalization moves further than ``legal_move_max`` (80 µm) from where the
edit put them is refused, and the log says so with the distance. A clock pin
of a macro gets its delay cell just outside the macro's halo, and a pin that
faces another macro across a channel that the halos close gets none, because
the nearest site lies on the far side of the other macro. For the same
reason no resize, move or buffer removal may leave a macro clock pin driven
from more than ``legal_move_max`` away.

After each round's legalization the schedule step times the edited block
once more, at the slow and fast corners for delay and at the typical corner
for slew. An edit whose measured shift differs from its menu entry, the
round's other edits included, by more than the realized delay tolerance, or
that leaves a clock pin past 135 ps (150 ps less the routing margin, see
Fanout and clock slew) or a net past 8 loads, is undone. Its
node then gets another option from its menu when one lies within the same
tolerance of the chosen one, and that option is checked in turn. Undone and
replaced edits stay in ``change.tcl``, so the change list still replays
exactly, and each has a line in ``reasons.rpt`` that names the limit it
broke. The arrival table gives every edited clock pin its realized arrival
and typical slew. Every clock pin that the schedule step drives thus ends
within 135 ps and 8 loads at the placement estimate, and the trim step's
keep rule must hold 150 ps and 8 loads after routing.

The same timing checks the caps on the measured arrivals. A node's
insertion delay after the round is its figure in the round's graph plus the
change of its latest sink, and it is held to the caps of the round's graph
(less ``cap_guard`` at the schedule step), each at its entry value where the
round found it broken. A node that ends above its latency limit has its own
edit undone when that edit made it later, and otherwise every edit whose
menu entry delays it. A spread above its limit
undoes, one at a time, the edit whose own shift widens it most, until the
spread without those shifts fits. Such an edit gets no replacement. The trim
step measures the routed copy in the same way, and its keep rule rolls the
copy back when an edit breaks a cap there. At the end of either step the log
and ``reasons.rpt`` give the block's latency (its latest sink) and the spread
of the SRAM and gate nodes against the full caps, with the figures on entry
and a verdict: ``met`` within the cap, ``held`` when the step found the cap
broken and left it no worse, and ``broken`` otherwise.

The keep rule
-------------

The trim step routes only the nets that its edits changed. Their wires are
destroyed, and ``detailed_route`` routes them in a session in which every
other net keeps its wire. Its first three iterations touch no routed net,
and its repair iterations, up to iteration 8, rip up other nets only where
a marker lies. On the first release's core the skew run's 19 edits changed
36 nets, and the route changed the shapes of 44 nets (474 with the full
route of the first release). The antennas of every rerouted net are then
repaired with diodes, and the nets that get one are routed again. The
Commands reference gives the details.

Because the route keeps every other wire, a copy routed without edits would
be the input itself, and the keep rule has no routing noise to allow for.
Its band is zero unless you give one in the setup as
``dict set setup trim_band {wns W tns T}`` (in ns). A trim that applies no
edit routes nothing.

The edited copy is rolled back at once when its detailed route leaves a
violation, when it has more nets over an antenna rule than the input, when
a net that an edit touched drives more than ``fanout_max`` loads, when an
edit breaks a cap on the copy's arrivals (see Realizing the schedule), or
when more clock pins exceed ``slew_max`` at the typical corner than in the
input. Otherwise it is compared with the input in this order,
and the first figure that differs decides:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Decision
   * - fixable hold failures, slow and fast corner, every mode
     - fewer keeps the copy, more rolls it back
   * - total slack of the fixable hold failures
     - better by more than ``tolerance`` keeps it, worse by more rolls it back
   * - setup WNS over every mode, gating checks included
     - better by more than the WNS band keeps it, worse by more rolls it back
   * - setup TNS over every mode
     - better by more than the TNS band keeps it, worse by more rolls it back

A copy that is better by none of them is rolled back, because it shows no
gain beyond the noise of its own route.

A hold failure is fixable when the worst hold path of its endpoint runs
between two different nodes and at least one of them has a shift range
(``LO < 0`` or ``HI > 0``). A path inside ``R`` or inside one node, or
between nodes that the menu cannot move, changes only with routing noise,
so it is not counted. Hold comes first because a hold miss fails the
block outright, whereas WNS is judged against a noise band. The total
slack settles a tie in the count, so that a trim that fixes two small
misses and makes two larger ones elsewhere is rolled back. Note that a
trim that removes fixable hold failures is therefore kept even when its
WNS is worse. The engine's rounding keeps the WNS floor, so such a loss
comes from realization and routing, and the run record must show it.

The log gives the route's figures, the band and where it came from, and the
decision with its figures, for example (a trim of ``skew_small`` in the
package tests)::

   trim: ECO route with edits: 16 dirty nets, 17 of 808 nets rewired, 0 violations, detailed route 71 s within 8 iterations, antenna nets 16 -> 16, 0 rerouted nets over a rule, 0 diodes, 16 antenna nets left, 0 rerouted under the default rule
   trim: keep rule: fixable hold failures 400 -> 400, their total slack -144.7984 -> -125.8877 ns against a tolerance of 0.0050 ns

``routes.tsv`` in the output folder holds the same route figures in one
row, and a trim that routes nothing writes a ``none`` row of zeros.

After a kept trim, the step solves one more round (tag ``t2``) on the
trimmed block, with a fresh export from its SPEF, a fresh menu and an
engine run at zero shift. The reasons in ``reasons.rpt``, ``graph.tsv``,
``menu.tsv`` and ``schedule.tsv`` then describe the block that the step
leaves, so that the confirm script can re-time every reason on it. The
trim shift bound holds for the whole step, so the ``t2`` menu offers each
node only what its clock pins have left of ``trim_max_shift`` after the
routed trim moved them, and the log gives how many pins moved. The step
makes one round, so the ``t2`` menu offers no option at all at a node that
the trim edited, and a failing endpoint there is explained by its empty
menu, not by a second edit (a resize of the buffer that the trim added, for
example) that another round would apply. The
realization section of ``reasons.rpt`` still lists the trim's edits with
their chosen and realized shifts, and ``arrivals.csv`` still gives their
target and realized arrivals. If that round cannot be solved, the reasons
quote the trim schedule, and the report says so.

Data model
----------

Clock tree
~~~~~~~~~~

The exporter walks each clock from its source port through buffers,
inverters, the test-mode mux, the divide-by-two register and the ICGs down to
the sinks. Each tree node records its cell, its output net, its location, its
arrival at each corner in each mode, and whether it or its net is dont-touch.
A node above the test-mode mux or above the divider is shared by modes or by
clocks and is never edited. Every edit is made below the mux, where it moves
both modes by the same delay, and every mode's terms go into one problem.

Each leaf net carries a gating signature. A sink may only move between leaves
whose signatures are equal, so a move never changes which clock, which edge
or which enable a register sees. In the graph the signature is printed as one
string of five fields separated by ``|``, with the items of a field joined by
``+``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Contents
   * - ``ports=``
     - the clock source ports that reach the leaf in any mode, sorted
   * - ``mux=``
     - the clock muxes on the way, from the root down
   * - ``div=``
     - the output pins of the clock dividers on the way
   * - ``inv=``
     - the number of inverting arcs since the last source (a port or a
       divider output), modulo 2
   * - ``en=``
     - for each ICG on the way, its enable pins and their nets as
       ``PIN=NET`` pairs separated by commas

On the core, for example, the leaf of an SRAM clock pin reads
``ports=core_clk+test_clk|mux=u_clocks.u_root_mux|div=|inv=0|en=``, and a
leaf behind one of the pipeline's clock gates names that gate's ``GATE`` and
``SCE`` nets in ``en=``. Because an ICG is named by its enable nets, a gate
and its clone have equal signatures, and sinks may move between them.

Scheduled nodes
~~~~~~~~~~~~~~~

A scheduled node is a set of sinks whose arrival moves together under one
edit.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Kind
     - Sinks
     - What a shift moves
   * - ``sram``
     - one SRAM clock pin
     - the launch of read data and the capture of address, data and control
       together. The macro's internal clock latency is fixed in its Liberty
       arcs.
   * - ``gate``
     - one ICG and its fanout
     - every sink behind the gate one way and its enable check the other way.
       Sinks that need different shifts are split off by cloning the gate.
   * - ``group``
     - registers on one leaf net, one stage from an ``sram`` or ``gate``
       node, on a path inside the slack window
     - their launch and capture together
   * - ``ref``
     - every other sink, as the single node ``R``
     - nothing. The shift of ``R`` is zero.

Timing constraint graph
~~~~~~~~~~~~~~~~~~~~~~~

The shift ``x`` of a node is its change of clock arrival at the slow corner,
in nanoseconds. Its shift at the fast corner lies between ``RATIO_LO·x`` and
``RATIO_HI·x``, bounds taken from the node's own menu, cells and added wire
together. The derates enter as coefficients, so a capture shift gains
``0.95·x`` of setup at the slow corner and a launch shift costs ``1.05·x``.
The terms are these:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Term
     - What it bounds
   * - setup
     - the setup slack of one capture pin after shifts, worst over the paths
       from one launching node, slow corner, every mode
   * - hold
     - the hold slack of one capture pin after shifts at the fast corner,
       which may not fall below ``min(SLACK, 0) − ROOM``
   * - gating
     - the clock-gating setup and hold checks at an ICG's enable pin, as
       setup and hold terms
   * - folded
     - one hard edge each way between a node and ``R``, carrying the worst
       slack of the paths outside the slack window
   * - latency cap
     - the insertion delay of each scheduled node after its shift
   * - spread cap
     - the spread of the scheduled nodes' insertion delays after shifts
   * - bound
     - the shifts that the node's edits can realize, and zero for a
       dont-touch node

Every capture pin whose slack lies inside the slack window is a term of its
own, whether it belongs to a scheduled node or to ``R``, so the objective
counts real endpoints. A path between two scheduled nodes is always a term.
Paths between the core and bus clocks are timed against their related edges,
so a shift changes their slack linearly and they enter like any other term.
The current arrivals (every shift zero) satisfy every hard term by
construction. A negative cycle or a violated hard term at zero shift is a
defect of the export, and the engine stops with an error.

Outputs
-------

Each step writes these files into the folder given by ``-out``, together
with the exchange files of each round, so that you can replay any engine run
without OpenROAD.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Contents
   * - ``change.tcl``
     - the edits as plain OpenROAD and odb commands (``insert_buffer
       -load_pins`` with ``-buffer_name`` and ``-net_name``, ``replace_cell``,
       ``remove_buffers`` with an explicit list, iterm disconnect and connect,
       a new ICG of the same master for a clone) and the placement of every
       new or resized cell. Sourced on the input database, it gives the same
       netlist and placement. After a trim step you still run the ECO route.
   * - ``arrivals.csv``
     - one row in each mode for every SRAM clock pin, every scheduled ICG,
       every register of a group, every sink of ``R`` that moved and every
       clock pin that a kept edit drives
   * - ``reasons.rpt``
     - one entry for every endpoint still failing, with its reason and the
       figures that prove it

The columns of the arrival table are:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Column
     - Meaning
   * - ``pin``, ``instance``, ``kind``, ``node``, ``mode``
     - the sink's clock pin, its instance, the node's kind and ID, and the
       mode
   * - ``latency_before_slow``, ``latency_before_fast``
     - the insertion delay before the step
   * - ``target_slow``, ``target_fast_lo``, ``target_fast_hi``
     - the engine's continuous target shift
   * - ``chosen_slow``, ``chosen_fast``
     - the shift of the menu option that was chosen
   * - ``realized_slow``, ``realized_fast``
     - the shift measured by the timer after the edits
   * - ``realized_arrival_slow``, ``realized_arrival_fast``
     - the clock arrival after the step, without derate
   * - ``realized_slew_typical``
     - the typical-corner clock slew at the last realization check, empty
       when the step kept no edit

Each entry of the reason report gives the mode, the pin, the check, its
slack, the reason kind and its figures. The kinds are:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Kind
     - Meaning
   * - ``cycle``
     - the setup and hold limits of a set of paths conflict. Each member path
       is listed with its multiplier, its slack and, for a hold term, the
       fast-to-slow ratio used. The weighted sum of the slacks, with the
       derates and ratios applied, is negative while the weighted shifts
       cancel. With unit factors this is a loop of paths. A set that passes
       through ``R`` is reported only where it enters and leaves ``R`` at the
       same register, or at ports, which all count as one fixed point.
   * - ``latency_cap``
     - the fix needs a node later than the insertion-delay cap. The node, the
       cap and the member paths are listed.
   * - ``spread_cap``
     - the fix needs the scheduled insertion delays to spread further than
       the spread cap
   * - ``dont_touch``
     - the fix needs a dont-touch node to move
   * - ``shortfall``
     - a realization limit: no single menu option of a node of the pin's
       worst failing term clears that term without breaking another limit
       (see below). The entry also gives the target, the realized shift and
       the term that the next option towards the target would break.
   * - ``unscheduled``
     - the failing path runs between two registers of ``R``, which the tool
       does not schedule

Reasons are derived after the final, rounded schedule, for every setup and
hold pin that still fails. A cycle, cap or dont-touch certificate is tried
first. It holds for every schedule, so it is the stronger reason. At the
schedule step a hold pin that fails within its room is reported as left to
the stock hold repair that follows. A failing hold pin in the trim step
carries a shortfall variable in the engine whose weight exceeds any setup
gain, so a hold miss that a shift can fix is always fixed, and one that
remains gets a reason like any other pin.

A pin without a certificate gets the realization limit of each node of its
worst failing term ``T`` that can move. Every option of the node's menu
other than the chosen one, and no edit at all where the node has one, is
tried alone with the rest of the rounded schedule and its disturbances, and
the entry lists each option with the first limit that stops it:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Limit
     - The option
   * - ``short``
     - leaves ``T`` below zero
   * - ``fanout``, ``slew``, ``bound``
     - clears ``T`` but is dropped from the menu for its fanout, its
       typical-corner clock slew or a shift outside the node's ``LO`` and
       ``HI``
   * - ``leaf:NET``
     - clears ``T`` but adds loads to ``NET``, which the block's other edits
       leave too full for them
   * - ``dont_touch:D``
     - clears ``T`` but moves the dont-touch node ``D``
   * - ``noshift``
     - clears ``T`` only by dropping the chosen edit, and is dropped itself
       for having no shift
   * - ``pin:T2``
     - clears ``T`` but leaves the pin's term ``T2`` below zero
   * - ``breaks:U``
     - clears ``T`` but takes the term ``U`` below its limit

The limit of a term ``U`` is the lower of zero and its slack after the
rounded schedule, so an option that breaks it makes a passing endpoint fail
or a failing one fail by more. A limit is named only when the option misses
it by 2 ps or more, twice the confirm script's tolerance. The check takes
one node at a time, so it does not rule out two nodes moving together.

When an option of the node clears ``T`` and stops at none of these limits,
the entry names it as ``withheld``: the pin could be fixed, but no such edit
was applied, because the step ran with ``-no_edits``, the keep rule rolled
the trim back, or the engine's rounding did not choose it. Such an entry
names no limit, and the reason report closes with a list of these pins and
the cause.

Limits
------

The tool enforces the following limits. Each default is computed from the
block when the step starts, unless the setup file sets it. The names are
those of the graph parameters in Exchange formats and of the setup keys in
the Commands reference. ``P`` is the shortest clock period in the block's
first mode, ``L0`` the largest insertion delay of any sink at the slow
corner, ``S0`` the spread of the scheduled nodes' insertion delays at the
slow corner, and ``g`` the setup guard band, all taken at the schedule
step's first export. The schedule step keeps its caps in the block, and the
trim step takes them from there, so that they never grow from one step to
the next.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Limit
     - Default
     - Parameter or key
   * - largest shift (schedule step)
     - ``s = 0.105·P``, either way
     - node bounds ``LO`` and ``HI``
   * - insertion-delay cap
     - ``L0 + s``, kept for the trim step
     - ``latency_max``
   * - spread cap
     - ``S0 + s``, kept for the trim step
     - ``spread_max``
   * - cap guard band (schedule step)
     - 0.14 ns below each cap
     - ``cap_guard``
   * - setup guard band
     - ``g = 0.05 ns``
     - ``setup_guard``
   * - slack window
     - ``1.05·s + g = 0.11·P + g`` (schedule step), ``1.05 × 0.15 = 0.16 ns``
       (trim step)
     - ``window``
   * - hold room (schedule step)
     - ``0.42·(S_p − g)``, at least 0 and at most 0.28 ns
     - ``ROOM`` of each hold term, ``hold_room_max``
   * - trim shift bound
     - 0.15 ns either way
     - node bounds ``LO`` and ``HI``, ``trim_max_shift``
   * - trim hold guard
     - 0.065 ns of hold slack kept on every passing hold term (trim step)
     - ``trim_hold_guard``, the graph's ``hold_guard``
   * - reference tolerance
     - ``g/10``, 5 ps at the default
     - ``tolerance``
   * - hold weight (trim step)
     - 2.5 × the number of setup pins in the window
     - ``hold_weight``
   * - registers on port paths
     - within ``max(0.03·P_c, 0.5 ns)`` of their clock's mean arrival
       (``max(0.02·P_c, 0.3 ns)`` on a block without macros)
     - node bounds ``LO`` and ``HI``, ``port_skew_max``
   * - fanout
     - 8 loads on a clock net
     - ``fanout_max`` (menu filter, leaf records, realization check)
   * - clock slew
     - 150 ps at the clock pins, typical corner
     - ``slew_max`` (routed), ``slew_max × (1 − slew_margin)`` at the
       placement estimate (menu filter, realization check)
   * - legalization move
     - 80 µm
     - ``legal_move_max`` (menu refusal)
   * - realized delay tolerance
     - ``max(0.020 ns, 0.10·|x|)`` of the expected shift ``x``
     - ``realized_delay_tolerance``, ``realized_delay_fraction``
   * - dont-touch
     - marked nets and instances, nodes above the mux or a divider
     - bound ``[0, 0]``

The derivations below use these figures from the kit's Liberty, at an input
slew of 0.1 ns:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Cell and load
     - Slow delay
     - Fast delay
     - Typical slew
     - Area
   * - ``sg13g2_buf_8``, 20 fF
     - 0.147 ns
     - 0.079 ns
     - 0.027 ns
     - 23.6 µm²
   * - ``sg13g2_dlygate4sd3_1``, 5 fF
     - 0.637 ns
     - 0.293 ns
     - 0.043 ns
     - 16.3 µm²
   * - ``sg13g2_dlygate4sd1_1``, 35 fF
     - 0.389 ns
     - 0.177 ns
     - 0.150 ns
     - 14.5 µm²
   * - ``sg13g2_buf_2``, 35 fF
     - 0.211 ns
     - 0.105 ns
     - 0.082 ns
     - 9.1 µm²
   * - ``sg13g2_buf_1``, 5 fF and 50 fF
     - 0.135 and 0.335 ns
     -
     -
     - 7.3 µm²

The clock pin of ``sg13g2_dfrbp_1`` is 2.8 fF at the typical corner, and the
platform estimates signal wire at 0.173 fF/µm.

Largest shift and latency cap
   The requirement starts from a slow-corner WNS within 10% of the period, so
   no SRAM read path misses by more than ``0.10·P``. A capture shift gains
   0.95 of its size, so the largest shift that any read path needs is
   ``0.10·P / 0.95 = 0.105·P``. This is the bound on every node's shift at
   the schedule step, 1.05 ns at ``P = 10 ns``. The cap lets
   the latest sink of the current tree take that whole shift,
   ``latency_max = L0 + 0.105·P``. The schedule step sets it from its first
   graph and keeps it for its later rounds, whose arrivals already include
   the earlier shifts.

Spread cap
   The spread of the scheduled nodes may grow by one largest shift,
   ``spread_max = S0 + 0.105·P``. A node may then move the full shift away
   from the current envelope in either direction, but two nodes cannot move
   apart by twice that.

Caps in the trim step
   At its end the schedule step stores both caps in the block as the
   properties ``nsukka_skew_latency_max`` and ``nsukka_skew_spread_max``,
   with edits or without, and the change list sets them as well. The flow
   carries them in its database files to the routed block, where the trim
   step reads them. On a routed block without them (one that never went
   through a schedule step) the trim step takes the current largest
   insertion delay and spread, so that neither can grow.

Setting the caps
   You set either cap in the setup file, in ns at the slow corner, when the
   block has a latency budget of its own, for example
   ``dict set setup latency_max 3.2``. The tool cannot shorten the tree, so a
   cap that the block already breaks is held at its entry value: a node above
   ``latency_max`` may move earlier but not later, and a spread above
   ``spread_max`` may shrink but not grow. The log says when this happens.
   A node's insertion delay is the latest slow-corner arrival among its sinks
   in any mode, which for a gate includes the registers behind it. Both steps
   log the caps they use and, at their end, the figures against them (see
   Realizing the schedule). The run record of the test blocks (``make
   record``) takes the caps from the setup file, or from the schedule
   step's log where the setup file sets none, and judges against them the
   judge's own measurement on the final block: each SRAM's clock pin and,
   for each gate, the latest clock pin of the registers and SRAMs behind it,
   so that both count a node's insertion delay as the tool does.

Cap guard band
   The schedule step sees arrivals at the placement estimate, and routing
   moves them. On the core's first full-size run the insertion delays of the
   SRAM and gate nodes moved between the schedule step's final timing and the
   trim step's export of the routed block by at most +0.131 ns (an SRAM) and
   −0.153 ns (a gate). The block's latest sink went from 3.598 to 3.660 ns
   (+0.062 ns), beyond its ``latency_max`` of 3.586 ns, and the spread of the
   SRAM and gate nodes from 1.318 to 1.395 ns (+0.077 ns). Taken at the
   nodes' own clock pins, as the arrival table lists them, that spread went
   from 2.176 to 2.287 ns (+0.111 ns). Any node may end up the latest, so
   the latency cap must allow for the largest rise of one node, 0.131 ns,
   and the spread cap for the measured growth of the spread, 0.111 ns at
   most. The schedule step therefore works to each cap less ``cap_guard`` =
   0.14 ns, the larger of the two rounded up. Only the rounds see the reduced
   caps. The caps kept for the trim step and judged on the final block are
   the full ones.

Setup guard band
   The schedule step times with placement estimates, which the platform fits
   to nominal extraction, while the judge reads parasitics at signoff's RC
   corners, about 11% from nominal. A drive-1 cell at the slow corner slows by
   (0.335 − 0.135) / 45 = 4.4 ps for each fF of load. A path of ten stages
   with about 60 µm of wire each (an assumed figure) carries 104 fF of wire,
   which is 104 × 4.4 = 0.46 ns of wire-load delay, and 11% of that is
   0.05 ns. The null run measures the real error as the loss from the
   schedule step's estimated slack to the judge's extracted slack, over the
   setup pins in the window that pass at both points. If the 95th percentile
   of that loss exceeds 0.05 ns, the block's setup file takes the measured
   figure, and the run record says so. Hold padding by the stock repair can
   only add to the loss, so the figure errs on the safe side.

Slack window
   A shift of at most ``s`` moves the slack of a path between a node and
   ``R`` by at most ``1.05·s``. A pin whose slack exceeds
   ``1.05 × 0.105·P + g = 0.11·P + g`` can therefore neither fail nor come
   within the guard band, and folding it loses nothing. A smaller window
   would fold pins that a full shift can still break, and the folded edge
   then forbids the shift that the limit does not. In the trim step the
   bound is 0.15 ns and there is no guard band, so the window is
   1.05 × 0.15 = 0.16 ns.

   The window stays affordable at full size. On the core's clock-tree
   database, timed at ``P = 10 ns``, it is 1.15 ns, which holds 304 of the
   4,932 setup endpoints and 4,155 of the 4,927 hold endpoints of the first
   mode. The first graph of both modes then has 25,993 terms over 128 nodes,
   against 20,990 terms over 99 nodes with a 0.3 ns window, and the engine
   solved it in 21 s instead of 16 s, most of it in rounding. Its menu for
   that run had 1,662 options (1,230 with the smaller window), whose shifts
   were set from nominal cell delays rather than measured. The export took
   about 180 s with three timing processes either way. The trial timing of
   the menu, about 40 s per batch of candidates at this size, grows with the
   number of nodes that the window brings in, not with the terms.

Hold room
   At the schedule step a hold slack may fall below ``min(SLACK, 0)`` by as
   much as the stock repair can pad on that path without breaking its setup.
   A delay cell's fast delay is 0.293 / 0.637 = 0.46 of its slow delay. With
   the late derate on setup and the early derate on hold, padding that costs
   ``S_p − g`` of setup (``S_p`` being the pin's worst setup slack at the
   slow corner) restores 0.95 × 0.46 / 1.05 = 0.42 of that at the fast
   corner. A pin without setup slack to spare gets no room. The room is
   capped at one ``sg13g2_dlygate4sd3_1`` a path, 0.95 × 0.293 = 0.28 ns, so
   that each unit of room is charged as one cell of 16.3 µm². In the trim
   step the room is zero.

Trim shift bound
   The trim step corrects what routing moved and the hold misses that appear
   after routing. One buffer is the smallest whole step of delay, 0.147 ns at
   the slow corner and 0.079 ns at the fast corner for ``sg13g2_buf_8`` at
   20 fF. The bound of 0.15 ns admits one buffer, a resize or a move to a
   nearby leaf at each node, where a bound of 0.05 ns would admit no whole
   buffer. That is three guard bands of setup, enough for a hold miss of up
   to 0.075 ns at the fast corner, and it keeps the ECO route to a few nets.
   The trim step offers no buffer removal, because ``remove_buffers`` under
   incremental global routing stops with GRT-0703.

Trim hold guard
   The trim step's edits are measured on the placement estimate, and the
   ECO route then wires them for real. Their effect on the clock pins of
   other nodes (the menu's ``disturb`` records) is the least certain part:
   a move onto a leaf that also sheds an emptied buffer, or a resize of a
   stock buffer far up the tree, realized about 30 ps away from its record.
   In the skew run of commit f61dfbd the routed hold slack of the 24,914
   hold terms that the trim's edits moved ended between 64 ps below and
   66 ps above the engine's prediction, disturbances included, with 1% more
   than 47 ps below. One of them, predicted at +0.002 ns, routed to
   −0.026 ns and failed the block. The exporter therefore writes every
   passing hold term of the trim step with 0.065 ns taken off its slack,
   down to zero, so the engine keeps that much hold slack, or all of it
   where less is left. A failing hold term keeps its slack. The graph's
   ``hold_guard`` records the figure, and the confirm script takes the same
   amount off the hold slack that it times. On that run's trim input the
   guard cut the predicted gain of the trim from 7.9 ns of TNS and 0.11 ns
   of WNS to 2.5 ns and 5 ps, which is the price of never trading a
   routed hold miss for setup.

Reference tolerance
   A sink of ``R`` whose measured arrival moved by more than ``g/10`` at
   either corner is split out of ``R``. A path whose two ends both drift by
   that much loses at most 2 × 1.05 × 5 ps = 10.5 ps, a fifth of the guard
   band.

Hold weight
   The engine fixes the trim step's hold shortfall first and holds it while
   it improves setup (see Scheduling engine), so the weight acts only when
   the targets are rounded to the menu. There a shift ``δ`` changes the
   slack of each setup pin by at most ``1.05·δ`` and repairs a hold
   shortfall by at least ``0.95·RATIO_LO·δ``. Cells give the smallest ratio,
   about 0.46, so any weight above 1.05 / (0.95 × 0.46) = 2.4 times the
   number of setup pins in the window makes every fixable hold miss worth
   more than any setup gain in rounding as well. The default rounds this up
   to 2.5.

Registers on port paths
   signoff's clocks check holds every flip-flop on a port path (one that
   captures a checked path from an input port, or launches a path to an output
   port with an output delay) within ``max(0.03·P_c, 0.5 ns)`` of the mean
   arrival of its clock's flip-flops at every corner, where ``P_c`` is that
   clock's period, on a block with macros. At ``P = 10 ns`` that is 0.5 ns,
   under half of the largest shift, so a node that holds such registers could
   take them out of the limit. The mean itself moves with the scheduled
   nodes: a node that holds an eighth of a clock's flip-flops moves it by an
   eighth of its own shift, so a third of the flip-flops delayed by 1 ns
   leaves an unmoved port register 0.33 ns further behind it. The bounds of
   every node of a clock are therefore first scaled, one factor for the lower
   bounds and one for the upper, until the largest rise of the mean that they
   allow is at most half the room between the earliest port register and the
   limit behind the mean, and the largest fall likewise for the latest one.
   Each node that holds such registers then has its ``LO`` and ``HI``
   narrowed so that every one of them stays within the limit, wherever the
   mean lands, at the slow and fast corners of every mode and at the typical
   corner of the first mode. That node keeps at least the other half of the
   room. The split is even because the bounds cannot tell which nodes the
   engine will move together, and each later round shares out what is left. The limit is divided by the late derate of 1.05. Signoff takes
   each arrival midway between the early and the late one, which carries no
   derate, so this leaves a margin of 24 ps at 0.5 ns. The fast shift is taken
   at the node's ``RATIO_HI``, since a larger fast shift moves the register
   further. A gate node answers for the registers of the groups behind it,
   and such a group keeps only the room that its gate's bound leaves, because
   the two shifts add. An option whose disturbance would move another node's
   port registers past that node's room is dropped from the menu. A register
   already beyond the limit may move only towards the mean, and the mean only
   towards it.

   The sum of several options' disturbances, and the error of the estimated
   parasitics against the routed block, are not bounded. After the step the
   log gives the worst register on a port path in the whole block, ``R``
   included, against the limit, and the run record must quote it.

Fanout and clock slew
   The kit's Liberty sets a fanout limit of 8, which signoff applies to
   clock nets too, and signoff holds the clock pins to 150 ps of slew at the
   typical corner. Eight flip-flop clock pins (22 fF) and their leaf wire
   (about 11 fF) put 33 fF on a net, at which a drive-1 delay cell reaches
   about 0.150 ns, while ``sg13g2_buf_2`` stays at 0.082 ns. Menu entries
   past 8 loads or 150 ps are dropped, and a delay cell that drives more
   than one sink is followed by a buffer of drive 2 or more. A sink moves
   only onto a leaf, a net that drives sinks directly, with a free slot.
   The graph gives the engine every leaf's free slots and each option the
   leaf it loads, so that the options of one round fit together, and the
   package still skips an edit that the round's earlier edits have pushed
   past the limit. The realization check holds both limits again on the
   legalized round.

   The slew limit of the menu and of the realization check is
   ``slew_max × (1 − slew_margin)``, 135 ps by default, because routing
   adds to the placement estimate. In the core's skew run of commit
   e696818, without the margin, the realization check passed a resized
   ``sg13g2_buf_1`` driving seven flip-flops at 145.8 ps; routed and
   extracted, its pins slewed 153.9 ps (5.6% more), and signoff's clock
   check failed on those seven pins only. A margin of 10% covers that rise
   of 5.6% with room for a longer route; it was set from that one net, and
   no survey of routed against estimated slew over many nets was made.
   The trim step counts routed slews against ``slew_max`` itself.

Legalization move
   On the full core the schedule step once put a delay cell beside an SRAM
   clock pin that faces another SRAM across an 82 µm channel that the
   macros' 40 µm halos close, and legalization moved it 250 µm. The
   placement estimate gave 267 ps of slew at the pin there, and the routed
   block 707 ps, 2.6 times as much, because the route ran around the facing
   SRAM. Another delay cell of the same run, placed 48 µm from its SRAM
   clock pin just outside the halo, slewed 79 ps in the estimate and after
   routing alike. A route runs around a macro only when the cell sits
   beyond that macro, at least one macro side and one halo from the pin
   (159 µm on the core, whose smallest SRAM side is 119 µm), so within
   80 µm the estimate holds. Beside the core's SRAM clock pin the weakest delay
   cell, ``sg13g2_dlygate4sd1_1``, slews 41 ps and gains 0.86 ps for each µm
   of wire in the estimate, so at 80 µm it reaches 41 + 0.86 × 80 = 110 ps,
   and its routed wire may still be 1.6 times as long as the estimate's
   before it reaches 150 ps. The limit is therefore 80 µm. On the core's
   clock tree database, the nearest site of six SRAM clock pins lies just
   outside their halos, 45 to 60 µm away, and that of the other four beyond
   the SRAM they face, 207 to 261 µm away, whose delay cells are refused.
   Note that the menu's slew filter alone would have dropped the 250 µm
   cell, but not one at 100 µm (127 ps in the estimate) behind the same
   channel. The stock tree drives such pins from beyond the facing SRAM as
   well, and in the core's skew run of commit 19564c3 the schedule step
   resized that driver, 263 µm from the pin, from ``sg13g2_buf_8`` to
   ``sg13g2_buf_4``: 97 ps in the estimate, 175 ps routed. An edit that
   leaves a macro clock pin driven from more than 80 µm is therefore
   refused too.

Realized delay tolerance
   An edit whose shift is off by ``e`` moves the slack of each of its
   node's terms by up to ``1.05·e``. At 0.020 ns that is 21 ps, less than
   half of the guard band ``g``, which the engine keeps for the estimate's
   error on data paths. A longer shift comes from a larger chain whose delay
   follows its input slew and its wire: beside the core's SRAM clock pin
   ``sg13g2_dlygate4sd3_1`` is 5% slower 40 µm from the pin than at it.
   The tolerance therefore grows to 10% of the expected shift, two such
   steps, above 0.2 ns.

Dont-touch
   Nets and instances marked dont-touch in the database or the SDC, every
   node above the test-mode mux and every node above a divider get the bound
   ``[0, 0]``. An edit above the mux would move one mode only, and one above
   a divider would move two clocks by different amounts.

Judging a run
-------------

Every bar is measured on the whole routed, extracted block by tools in a
fresh process, never by the session that made the edits. Three runs of each
block are compared: the baseline (the stock flow with every repair step on),
the tool run, and the null run (the tool flow with ``-no_edits`` on both
steps). Before the tool is tuned on a block, its sources and flow settings
are frozen and its baseline figures recorded. The bars assume that the
baseline's slow-corner WNS in the first mode lies between ``−0.10·P`` and
``−0.05·P``.

signoff judges each run's timing, electrical limits, placement, routing, DRC
and equivalence with the synthesized netlist, and extracts its own
parasitics. The project's judge is a separate ``sta`` script that shares no
code with the exporter. It runs one session for each mode and corner, reads
the final netlist, the Liberty of that corner, signoff's SPEF of that corner
and the mode's SDC, propagates the clocks and applies the 5% derates. It
reports the worst setup and hold slack of every endpoint, clock-gating checks
included, and from them the setup TNS (the sum of the negative endpoint
slacks), the setup WNS and the hold violations of each mode and corner. It
also measures the clock arrival at every SRAM clock pin and every clock-gate
clock pin without derate, from which the run record takes the latest
insertion delay and the spread of those pins at the slow corner.

The noise band of a figure is the absolute difference between the null run and
the baseline. A figure is no worse than the baseline beyond the noise band
when the tool run's figure is at most that difference worse than the
baseline's.

The confirm script shares no code with the exporter either. It re-times the
final block, one corner a session, and for each entry of the reason report
recomputes the named limit from its own timer. For a certificate it times
every member path in the mode and corner given and applies the multipliers,
derates and printed ratios. The certificate is upheld only if the weighted
sum is negative, the weighted shifts cancel at every node, each printed ratio
lies within its nodes' ranges and a chain through ``R`` enters and leaves at
the same points, every port counting as one point. A cap's figure takes the place of a path where the kind is
a cap, and a dont-touch node must not have moved. For a shortfall the script
measures each named node's realized shift, and checks from its own slacks
that every option listed as short leaves the term failing, that every
broken term falls below its limit, that every dropped option breaks its
menu limit and that every full leaf has no room in the block. It also
checks that the list holds every option of the node. For an unscheduled
path it checks that the path fails and that both ends lie in one node. An
endpoint that fails in any mode and has no entry, or whose entry the script
rejects, could not check or finds withheld, fails the bar.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Bar
     - Figure
     - Measured by
   * - setup TNS, slow corner, gating checks included
     - at least 40% better than the baseline (``TNS ≥ 0.6·TNS_baseline``)
       in every mode whose baseline TNS is negative, and no failing endpoint
       in a mode whose baseline passes
     - judge
   * - hold, fast corner
     - no violation, apart from listed pins whose reason the confirm script
       upholds
     - judge and confirm script
   * - WNS at either corner
     - no worse than the baseline beyond the noise band
     - judge
   * - slew, capacitance and fanout
     - in every mode and corner that signoff reports, no more violations
       than the baseline at that corner beyond that corner's noise band
     - signoff, electrical
   * - DRC and placement
     - no more DRC violations than the baseline beyond the noise band, and
       every instance placed legally
     - signoff, drc and placement
   * - antenna
     - no more nets over an antenna rule than the baseline beyond the noise
       band
     - signoff, antenna
   * - clock insertion delay and spread
     - the latest insertion delay and the spread of the SRAM and clock-gate
       clock pins, slow corner, within ``latency_max`` and ``spread_max``
     - judge
   * - cell area
     - at most 3% above the baseline's ``cell_area_um2``
     - signoff, placement
   * - clock insertion delay and spread
     - latency and spread ``met`` against ``latency_max`` and ``spread_max``
     - the caps section of the trim step's ``reasons.rpt``
   * - failing endpoints
     - each has a reason that the confirm script upholds
     - confirm script
   * - logic
     - the final netlist proved equal to the synthesized one
     - signoff, equiv
   * - run time
     - both steps together at most 40 minutes of wall-clock time at full
       size, the ECO route included
     - the step logs
