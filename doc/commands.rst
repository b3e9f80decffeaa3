OpenROAD commands
=================

The Tcl package ``nsukka_skew`` runs inside ``openroad``. It walks the clock
tree of the loaded block, exports a timing constraint graph and an edit menu
for the engine, applies the edits that the engine chooses, and measures what
they realized. You load it with:

.. code-block:: tcl

   lappend auto_path /path/to/nsukka-skew/tcl
   package require nsukka_skew

Two commands are provided, one for each step of the flow:

=============================  ==================================================================
Command                        Runs on
=============================  ==================================================================
``nsukka_skew::schedule``      the placed database right after clock tree synthesis, before repair
``nsukka_skew::trim``          the routed database, as an engineering change order
=============================  ==================================================================

Both commands read a setup file, write their results into an output folder
and return normally, or stop with an error whose message begins with
``nsukka_skew:``. Bad or unsupported input stops a command before its first
edit, so the design in the session is left as it was.

The schedule step
-----------------

.. code-block:: text

   nsukka_skew::schedule -setup FILE -out DIR ?-rounds N? ?-no_edits?

==============  ==========================================================================
Option          Meaning
==============  ==========================================================================
``-setup``      the setup file (see below); required
``-out``        the output folder, created if needed; required
``-rounds``     the largest number of edit rounds, 3 by default
``-no_edits``   run everything, the engine included, but apply no edit (the null run)
==============  ==========================================================================

You call it at the top of the post-clock-tree hook, in the session that holds
the clock tree database with both the slow and the fast Liberty loaded and
before the stock timing repair. With the package loaded, a flow hook needs
one line:

.. code-block:: tcl

   if {[info exists ::env(NSUKKA_SKEW_SETUP)]} { nsukka_skew::schedule -setup $::env(NSUKKA_SKEW_SETUP) -out $::env(NSUKKA_SKEW_OUT) }

The package keeps its state in its own namespace, so it does not matter that
ORFS sources a hook inside a procedure.

Each round times the block, lets the engine choose, applies the chosen edits
in the session and legalizes them. The next round starts by timing the edited
block again, which measures what the previous round realized. The step stops
early when the engine chooses no edit. When the last round has edited the
block, a final timing measures it once more. The edited block stays in the
session, so the commands that follow the hook (the stock repair, routing)
work on it. The command returns an empty string, and its results are the
edited block and the files in ``DIR``.

The trim step
-------------

.. code-block:: text

   nsukka_skew::trim -setup FILE -out DIR ?-no_edits?

You call it in a session that holds the routed database. It times the block
with the SPEF of each corner named in the setup file, or extracts both
corners itself when the setup names none. Shifts are bounded by
``trim_max_shift``, and the insertion-delay and spread caps are those that the
schedule step kept in the block (see the setup keys below).

The chosen edits are applied to a copy of the database in a separate
``openroad`` process on all of the setup's ``jobs``, under incremental global
routing (``global_route -start_incremental`` and ``-end_incremental``), with
the wires of every changed net destroyed. Every other net keeps its wire, so
``detailed_route`` in that process treats it as routed. Its first three
iterations route only the changed nets, and the repair iterations after them
rip up other nets only where a marker lies. The route stops after iteration
8 (``-droute_end_iter 8``). While it runs, every net that keeps its wire is
seen under the default rule and gets its non-default rule back afterwards,
because a fresh session reads the wires of nets under such a rule as breaking
its spacing (2,080 markers on the first release's routed core, none without
the rules). A net that the repair iterations rip up is therefore routed under
the default rule, and the route report counts those nets.

The antennas of the rerouted nets are then repaired. ``repair_antennas``
takes no list of nets and skips special nets, so every other net over an
antenna rule is marked special for the call, with its route guides set
aside, because the global router fails on a special net with guides. Only
the new diodes move in its legalization, and the nets that get a diode are
routed again in the same bounded way. The diodes are written into ``change.tcl`` after the legal
places. The block is then extracted at both corners.

A rerouted net is one whose shapes changed, since the router writes back
every wire that it loaded and may encode an unchanged wire in another
order. The log gives the route's figures in one line, and ``DIR/routes.tsv``
gives them in one row:

============================  ======================================================
Column                        Figure
============================  ======================================================
``route``                     ``edits``, or ``none`` when nothing was routed
``dirty``                     nets whose wires the edits destroyed
``rewired``                   nets whose shapes changed, the dirty ones included
``nets``                      routed nets of the copy
``violations``                markers that the router leaves
``iterations``                last iteration of the detailed route
``seconds``                   time of the detailed routes
``antennas_before``           nets over an antenna rule in the input, as the
                              router's checker (``check_antennas``) counts them
``antennas_routed``           the same after the route
``antenna_nets``              rerouted nets over a rule, which the repair takes
``diodes``                    diodes that the repair placed
``antennas_after``            nets over a rule in the copy
``default_rule``              rerouted nets with a non-default rule that the
                              repair iterations routed under the default rule
============================  ======================================================

The ECO route rewires only the changed nets and the few next to them, so a
copy routed without edits would show no noise. The band of the keep rule is
therefore ``trim_band`` when the setup gives it, and zero otherwise.

The routed copy is timed in every mode at the slow and fast corners, and at
the typical corner for clock slew. The keep rule of the User guide
(``keep_rule`` in ``tcl/nsukka_skew_trim.tcl``) then compares it with the
input. It rolls back a copy whose detailed route leaves a violation, that
has more nets over an antenna rule than the input, whose edited nets drive
more than ``fanout_max`` loads, whose edits break a cap on its measured
arrivals (each cap held at its entry value where the input broke it), or
that has more clock pins past ``slew_max`` at the typical corner than the
input. Otherwise the fixable hold failures at the slow and fast corners
decide, then their total slack against ``tolerance``, then the setup WNS
and then the setup TNS, each of the two against its band, and a copy that
is better by none of them is rolled back. The slew test needs the input's
typical parasitics, which only the step's own extraction gives, so when the
setup names SPEF files the slew test is left out and the log says so. If
the ECO session fails, the trim is rolled back.

A trim that applies no edit, because the engine chooses none or the step
runs with ``-no_edits``, starts no ECO session and calls no router. The
block is left as it was, the log says ``ECO route: none``, and
``routes.tsv`` holds one ``none`` row of zeros with the block's antenna
count.

After a kept trim the step solves one more round, tagged ``t2``, on the
trimmed block. It exports the copy's timing from its SPEF, measures a fresh
menu and runs the engine at zero shift. ``graph.tsv``, ``menu.tsv``,
``schedule.tsv`` and the reasons in ``reasons.rpt`` then describe the block
that the step leaves, so that the confirm script can re-time every reason on
it. The realization section of ``reasons.rpt`` still lists the trim's edits
with their chosen and realized shifts, and ``arrivals.csv`` still gives
their target and realized arrivals. The tree walk and the menu read the live
session, so the step applies the trim's edits and legal places in the
session for this solve and takes them back afterwards. If the solve fails,
the log and the end of ``reasons.rpt`` say so, and the reasons quote the
trim schedule's predicted shifts instead.

A step that applies none of the edits that the engine chose, with
``-no_edits`` or after a roll-back, solves its round again with the engine's
``--no-edits``. Its ``schedule.tsv`` and ``reasons.rpt`` then give the reasons
of the block that it leaves, and the schedule that the engine chose stays in
``work/t1.schedule.tsv`` (``work/r1.schedule.tsv`` for the schedule step).

The trim step never writes the file it was read from, and the routed copies
are made in other processes. The edits that a kept trim applies in the
session for its second solve are taken back after it, so you go on from
``DIR/trim.odb``, as the flow does. A kept result is
written to ``DIR/trim.odb`` with its parasitics in ``DIR/slow.spef`` and
``DIR/fast.spef``, and the command returns 1. A trim that is rolled back,
that chooses no edit or that runs with ``-no_edits`` returns 0. A run without
edits leaves ``change.tcl`` without edits, and rejected edits are kept in
``change.rejected.tcl``.

The setup file
--------------

The setup file is a Tcl script. It runs in an interpreter of its own, which
starts with an empty dict in the variable ``setup``, and must leave its
settings in that dict. An unknown key is an error. A typical file reads:

.. code-block:: tcl

   set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
   set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
   dict set setup modes func [dict create sdc [list func.sdc]]
   dict set setup modes test [dict create sdc [list test.sdc]]
   dict set setup corners slow [dict create rc max liberty [list \
     $lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]]
   dict set setup corners fast [dict create rc min liberty [list \
     $lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]
   dict set setup corners typical [dict create liberty [list \
     $lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib]]

The interpreter is a full Tcl interpreter, so ``::env``, ``file`` and
``info script`` serve as usual. A relative path is read from the directory
of the ``openroad`` process, which in an ORFS flow is ``$FLOW_HOME``, so give
absolute paths, built from ``::env`` or from ``[file dirname [info
script]]``. The file is read once a design is loaded, after the package has
checked the database. To check a new setup file, load the block's
clock-tree database in ``openroad`` and run ``nsukka_skew::schedule -setup
FILE -out DIR -rounds 1 -no_edits``, which reads and checks the file, times
every mode and corner once and edits nothing.

``modes`` maps each mode name (a plain word) to a dict with ``sdc``, the list
of its SDC files, and optionally ``variables``, pairs of global Tcl variables
set before the SDC is read. A name may be an array element, such as
``env(SIGNOFF_MODE)``, which is how an SDC that reads its mode from the
environment gets it. Every timing process of the mode sets the variables
itself, so an SDC that reads a variable needs it in every mode, or it falls
back to whatever the SDC does when the variable is unset. ``corners`` must hold ``slow``, ``fast`` and
``typical``, each with ``liberty``, the list of its Liberty files (the macros'
views included). ``rc`` is the RC role of the corner (``max`` or ``min``), which picks its
``rc_scale`` factor on extracted parasitics. The typical corner needs none,
since the trim step times its clock slew on placement estimates. ``spef``
gives the corner's parasitics for the trim step. Without it the trim step
extracts the routed block itself, which is how the test blocks run it. Setup checks are taken
from the slow corner, hold checks from the fast one, and clock slew from the
typical one.

The other keys have defaults:

============================  ==========================================================  ===========================================
Key                           Meaning                                                     Default
============================  ==========================================================  ===========================================
``rc_script``                 layer and wire RC for placement estimates                   ``$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl``
``rc_rules``                  extraction rules of the trim step                           ``$FLOW_HOME/platforms/ihp-sg13g2/IHP_rcx_patterns.rules``
``rc_scale``                  capacitance factor of each RC role on extracted SPEF        ``max 1.12 min 0.88``
``derate``                    timing derate, early ``1 − d`` and late ``1 + d``            0.05
``latency_max``               insertion delay cap at the slow corner (ns)                 see below
``spread_max``                cap on the spread of scheduled insertion delays (ns)        see below
``cap_guard``                 guard band that the schedule step keeps under each cap      0.14
                              (ns)
``window``                    a capture pin with slack below this is its own term (ns)    ``1.05·s + setup_guard`` (schedule),
                                                                                          ``1.05·trim_max_shift`` (trim)
``setup_guard``               setup margin kept by the engine's rounding (ns)             0.05
``shift_cost``                objective cost per ns of shift                              0.01
``edit_cost``                 objective cost per edit                                     0.002
``hold_weight``               weight of hold shortfall in the trim step's rounding        2.5 × the setup pins in the window
``hold_room_max``             cap on the hold room left to the stock repair (ns)          0.28
``trim_max_shift``            largest shift of a node over the whole trim step (ns)       0.15
``trim_hold_guard``           hold slack that the trim step keeps on passing hold terms   0.065
                              (ns)
``port_skew_max``             largest distance of a register on a port path from its      ``max(0.03·period, 0.5)`` with macros,
                              clock's mean arrival (ns)                                   ``max(0.02·period, 0.3)`` without
``dont_touch``                glob patterns of clock nets that are never edited (see      none
                              below)
``engine``                    path of ``skew_engine``                                     ``build/engine/skew_engine`` in the checkout
                                                                                          whose ``tcl/`` holds the loaded package
``openroad``                  the ``openroad`` executable for timing sessions             the running one
``jobs``                      timing sessions run at once, engine and router threads      3 (set it from the flow's ``NUM_CORES`` on
                                                                                          a full-size block)
``delay_cells``               delay cells that edits may add                              ``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``
``buffer_cells``              buffers that edits may add or resize to, smallest first     ``sg13g2_buf_1`` to ``sg13g2_buf_16``
``clock_gate_cells``          integrated clock gate masters (pins CLK and GCLK)           ``sg13g2_slgcp_1 sg13g2_lgcp_1``
``clock_mux_cells``           clock mux masters with their select pins                    ``sg13g2_mux2_1 S sg13g2_mux2_2 S sg13g2_mux4_1 {S0 S1}``
``fanout_max``                largest fanout of a clock net after an edit                 8
``slew_max``                  largest clock slew at the typical corner (ns), positive     0.150
``slew_margin``               share of ``slew_max`` that placement estimates keep free    0.10
                              for routing
``legal_move_max``            farthest that legalization may move a trial cell (µm)       80
``realized_delay_tolerance``  least tolerance of a realized shift (ns)                    0.020
``realized_delay_fraction``   share of the expected shift that the tolerance grows to     0.10
``tolerance``                 arrival change that counts as a move (ns)                   ``setup_guard / 10``
``endpoint_paths``            paths kept at each endpoint in the window                   8
``move_candidates``           leaves offered to each node for a sink move                 4
``routing_layers``            lowest and highest routing layer of the trim step           ``Metal2 Metal5``
``routing_adjustment``        global routing layer adjustment of the trim step            0.05
``trim_band``                 band of the trim step's keep rule, ``{wns W tns T}`` in ns  empty, a band of zero
                              (see The trim step)
============================  ==========================================================  ===========================================

A ``dont_touch`` pattern is matched with ``string match`` against net names
as the database writes them, with the brackets of generate blocks escaped
(``u_arrays.g_bank\[0\].clock``). A pattern that matches no net is not an
error, so check the log's list of protected nodes after a first run. The
patterns reach every clock net, the tree builder's ``clknet_*`` nets
included. A protected net is never edited, a buffer whose input it is is
never removed or resized, and a node whose clock pin it drives is held at
zero shift. Nodes further down keep their bounds. Cells above a clock mux
or a divider serve several clocks or modes and are never edited, whatever
``dont_touch`` says. A buffer below a divider, which may carry a generated
clock of the SDC, is not protected by that rule, so name its output net in
``dont_touch`` when the SDC defines a clock on it.

``s`` is the largest shift of the schedule step, ``0.105·P``, where ``P`` is
the shortest clock period of the first mode, read by a timing process of its
own. The User guide derives every default in its section on limits.

The schedule step sets its caps once, from its first graph:
``latency_max`` is the largest insertion delay of any sink at the slow corner
plus ``s``, and ``spread_max`` the spread of the scheduled nodes' insertion
delays plus ``s``. Later rounds keep them. At the end of the step, with or
without edits, the caps are stored in the block as the double properties
``nsukka_skew_latency_max`` and ``nsukka_skew_spread_max``, which the flow's
database files carry to the routed block. The trim step takes its caps from
those properties. On a block without them it uses the current largest
insertion delay and spread, so neither can grow. A cap in the setup file
overrides both. The schedule step's graphs carry each cap less
``cap_guard``, and the trim step's the caps themselves. A cap that the
current arrivals break is written as it is, and the engine holds it at its
entry value, so a node above ``latency_max`` may not get later and a spread
above ``spread_max`` may not grow. The log says when this happens.
``cap_guard`` must lie below a ``latency_max`` and may not exceed a
``spread_max`` that the setup gives. ``slew_max`` goes to the engine as the
graph's ``slew_max``, so the engine drops the options past it.

How the block is timed
----------------------

The package never times the block in its own session. A divided clock takes
the slow corner's latency up to its divider at the fast corner too when
several corners share a session, and that would show hold limits that a
one-corner timer rejects. Every timing therefore writes the block to a
temporary database and runs one ``openroad -exit`` process for each mode and
corner (``tcl/nsukka_skew_session.tcl``). That process reads only the
corner's Liberty, sets ``::clock_tree_built`` to 1, reads the mode's SDC,
propagates every clock, enables recovery, removal and clock gating checks, and
annotates the corner's SPEF, or else estimates placement parasitics after
sourcing ``rc_script``. It writes the clock arrival and slew at every sink
without derate, then applies the derate and writes the worst path at every
endpoint, several paths at each endpoint inside the window, and the paths from
and to each scheduled node.

The process finds every sink and scheduled instance by its exact database
name (``sta::find_pin``, ``sta::find_instance``), never by a ``get_pins`` or
``get_cells`` pattern. A flattened name keeps the escaped brackets of its
generate blocks and buses (``g_register\[10\].u_gate_write``), and a pattern
would escape them once more and find nothing. The process writes the points
of every path by their database names too, so they match the clock tree walk.
A sink or scheduled instance that the block does not hold stops the timing
with an error.

The package merges these files into ``graph.tsv`` (see Exchange formats):
setup terms from the slow corner, hold terms from the fast corner, gating
terms at clock gate enable pins, and both modes in one problem. A pin outside
the window that a node shares with R goes into that node's folded term. At the
schedule step a hold term gets as room ``0.42·(S − setup_guard)``, where
``S`` is the worst setup slack of its pin in the mode, at least 0 and at most
``hold_room_max``. That is the hold slack that the stock hold repair can
restore with padding that costs ``S − setup_guard`` of setup. The factor is
``0.95 × 0.46 / 1.05`` for the default derate, from the fast-to-slow delay
ratio of a delay cell.

The slow-corner process of each mode also lists the registers on port paths
as signoff's clocks check finds them: the capturing registers of checked
paths from input ports that are not clock sources, and the launching
registers of paths to output ports with an output delay. Each of them must
stay within ``port_skew_max`` of the mean arrival of its clock's flip-flops,
at the slow and fast corners of every mode and at the typical corner of the
first mode (from the menu's base timing). The mean moves with every node, by
the node's share of the clock's flip-flops times its shift, so the bounds are
set in two passes. First the ``LO`` and ``HI`` of every node of a clock are
scaled by one factor each, so that the mean can rise by no more than half the
earliest port register's distance to the limit, and fall by no more than half
the latest one's. Then a node that holds such registers gets ``LO`` and
``HI`` narrowed so that each of them stays within the limit wherever the mean
lands in its range, which leaves it at least the other half. The limit is divided by the late derate. Signoff's arrivals lie
midway between the early and late ones and carry no derate, so this leaves a
margin of 24 ps at 0.5 ns. The fast shift is taken at the node's
``RATIO_HI`` and the typical one at the slow shift. A register that already
lies beyond the limit may move only towards the mean, and the mean only
towards it. The log gives each clock whose mean was held, and its range, lists
every node so bounded, and after the step gives the worst register on a port
path in the block, ``R`` included.

The clock tree and the scheduled nodes
--------------------------------------

The walk starts at every input port whose net reaches a register clock pin,
and follows buffers, inverters, clock muxes (through their data inputs),
divider registers (registers whose output drives clock pins) and clock gates
(through CLK to GCLK). It records for each cell its master, nets, location and
dont-touch flag. Cells on the way to a mux or a divider serve several clocks
or modes and are never resized, removed or moved onto.

Each net of the tree has a gating signature: the clock ports that reach it,
the muxes and dividers above it, its inversion parity, and the enable nets of
every clock gate above it. A sink only moves to a net of equal signature, so a
move never puts it on another clock, an inverted branch or another enable.

=============  ======================================================================
Node           Sinks
=============  ======================================================================
``S``\ *n*     one SRAM clock pin
``G``\ *n*     one clock gate, with every sink behind it that no other node holds
``K``\ *n*     registers on one leaf net that share a setup path inside the window with
               an SRAM or a gate node, a register that the engine promoted, or registers
               of R that moved in the previous round
``R``          every other sink, never shifted
=============  ======================================================================

When the engine names registers in ``promote`` records, the package makes each
of them a node of its own and solves the round again.

The edit menu
-------------

Each node is offered these edits, and each is measured before the engine sees
it:

==============  ===========================================================================
Edit            Realization
==============  ===========================================================================
add_delay       ``insert_buffer -load_pins`` with ``-buffer_name`` and ``-net_name``, one
                cell at a time, for each delay cell, two of the largest, and the first
                buffer of drive 2 or more. A delay cell ahead of several sinks is
                followed by that buffer. The trim step also offers the buffers one size
                either side of it.
resize          ``replace_cell`` of the buffer that drives the node, one size up or down
remove          ``remove_buffers`` with the explicit names of one to three buffers of a
                chain that serves the node, where the merged fanout stays within
                ``fanout_max``. The schedule step only, because ``remove_buffers``
                under incremental global routing stops with GRT-0703.
move            odb ``disconnect`` and ``connect`` of the node's pins to one of the
                ``move_candidates`` nearest leaves of equal signature with free slots.
                A leaf is a net that drives sinks directly, so a move never loads a
                net of the tree's upper levels.
clone           for a group behind a clock gate: a new gate of the same master on the same
                clock and enable nets, driving only the group, with or without a delay
                cell ahead of its clock pin, both created and wired in odb
==============  ===========================================================================

The shifts are measured, not computed from the tables. Timing processes for
the slow, fast and typical corners load the block in the first mode, estimate
placement parasitics and write the arrival of every sink without edits. Each
then takes its candidates batch by batch. It applies a batch inside an odb
journal (``odb::dbDatabase_beginEco``), estimates again the nets that the
batch touched (``est::estimate_parasitic_net``), writes the arrival and slew
of the sinks that the batch can move, undoes the journal and estimates the
same nets once more. The rest of the block keeps its parasitics, so the timer
updates only the fanout of those nets, and every arrival equals the one that
a full ``estimate_parasitics -placement`` would give.

Three details keep it so. The per-net estimate does not invalidate the
delays of the net's driver, and neither does a load that leaves its net in
odb, so the process sets one Elmore delay of each such net again to its own
value (``sta::set_elmore_cmd``), which does. The incremental search keeps the
insertion delay of a generated clock behind a divider as it was, so every
arrival is searched again before the sinks are written
(``sta::arrivals_invalid``), while the delays stay. The estimator is detached
from the journal once at the start, because after an undone odb connect an
attached estimator rejects the next ``insert_buffer`` (EST-0104).

A trial cell is measured where legalization puts it. The trial process
locks every placed instance once and, before the first batch, finds the
legal place of every new and resized cell with ``detailed_placement``, as
the live round does. Each ``detailed_placement`` costs a fixed 0.2 s or more
on the full core, so the candidates are legalized in groups: a group holds
no two candidates whose cells start within ``legal_move_max`` of each other,
and candidates that start the same cells at the same place (the clones of
one gate for different groups) are legalized once. Each cell is legalized
as a new, unconnected instance of its master, and a resized cell is
unplaced meanwhile, so that no netlist edit and no master swap has to be
undone in the timer. Each batch then sets its cells to those places before
it is timed. A
candidate whose cells legalization moves further than ``legal_move_max``
from where the edit put them is refused, and its batch is applied again
without it. The log names it with the distance
(``menu: O19 add_delay ... is refused: legalization moves nss_x3_1 by
260.3 um, beyond legal_move_max 80.0 um``). A cell next to a macro pin, which
the macro's halo leaves without a site, is therefore measured outside the
halo, and a pin that faces another macro across a closed channel gets no
delay cell at all. The same limit holds for the cells already in the tree:
a resize, a move or a buffer removal that leaves a macro clock pin driven
by a cell more than ``legal_move_max`` from the pin is refused before it is
measured (``menu: O2004 resize delaybuf_50_core_clk sg13g2_buf_4 is
refused, its driver delaybuf_50_core_clk lies 263.0 um from macro clock pin
..., beyond legal_move_max 80.0 um``). The tree cells that a removal, move or clone may delete
are unlocked for that candidate alone, because the journal restores a
deleted instance with its status before its place and refuses to place a
locked one (ODB-0359).

To save time, the launch arcs of every register and SRAM that is not a
divider are disabled in the trial process (``set_disable_timing``), so a
changed clock slew stops at the clock pins instead of running through every
data path. The process compares the arrivals of all sinks before and after,
and takes the arcs back if any differs.

A batch holds candidates whose regions do not overlap, except that delay cells
ahead of different pins of one leaf may share a batch. The region of a
candidate is the net whose load or driver the edit changes and every net below
it, so the siblings on that driver are in it, together with the tree below
every other net that its edit text touches (the net above a chain that a move
leaves without a sink and deletes). The sinks that a candidate can
move are its node's sinks, the sinks on its region's nets and the sinks behind
a divider there. The change that the delay cells of one leaf cause together at
its other sinks is charged to each of them, which can only overstate it.
Non-default routing rules are removed from the trial copy, because the journal
cannot undo edits on nets that carry one (ODB-0445).

The batches are split into ``jobs / 3`` shares, at most one share for every
20 batches, and each share runs one process for each corner, ``jobs`` of them
at a time. Each batch file names the sinks to write on its first line. On the
reduced core (about 8,300 cells and 1,360 sinks) a batch takes about 0.2 s,
and a menu of 850 candidates in 141 batches takes about 35 s on three cores.
On the full core (2,440 sinks) 1,770 candidates in 169 batches take about
100 s. On the full core's clock tree
database, finding the legal places of 1,327 candidates took 131
legalizations and 25 s in each process, and the 184 trial batches then took
63 to 70 s in all, against 50 to 51 s without legalization.

Every candidate is checked in its process. Before its edit, the pins,
instances and nets that the command names must be in the block. After it, the
named pins must hang behind a new cell of the chain, on the target net or
behind the new clone, a resized buffer must have its new master and a removed
one must be gone. A candidate that fails a check or whose commands stop with
an error is dropped, and its batch is applied again without it. The log names
it with the reason (``menu: O155 ... is unmeasurable: ...``), and it never
enters the menu with a zero shift.

The shift of an option is the mean change at its node's sinks, and the change
at other nodes' sinks in the region becomes a ``disturb`` record. Options
whose slow and fast shifts differ in sign, whose fanout exceeds
``fanout_max``, whose typical clock slew exceeds ``slew_max × (1 − slew_margin)``, or whose
``disturb`` record moves another node's registers on port paths out of that
node's room are dropped. The fanout counts every load of the net in the
database, the dummy loads that clock tree synthesis leaves on a leaf
included. A move first checks that its target net still exists, since an
earlier edit of the round may have removed it, so that a failed edit changes
nothing.
When the engine promotes registers, only the new candidates are measured
again. Trial copies use placement estimates at both steps, so in the trim step
the menu gives estimated changes, while the terms come from SPEF.

Applying edits
--------------

The chosen options are applied as plain OpenROAD and odb commands. New cells
and nets get the names ``nss_s``\ *round*\ ``_``\ *node*\ ``_``\ *k* in the
schedule step and ``nss_t_``\ *node*\ ``_``\ *k* in the trim step, and
``insert_buffer``'s numbered names are renamed to those. New and resized cells
are legalized with every other instance set to LOCKED around
``detailed_placement``, and their statuses are set back afterwards.

The edits of a round are applied in the order add_delay, resize, remove,
clone, move. After ``replace_cell`` or an odb connect, an active parasitic
estimator rejects ``insert_buffer`` and ``remove_buffers`` (EST-0104) until it
runs again. The package therefore applies the resizer's edits first, and
estimates parasitics again after each resize and removal and at the end of
each round when the session has estimated them, so that the next round and
the repair that follows find the estimator in step. New cells come with their
supply pins unconnected, so when the block holds global connection rules
(``add_global_connection``, as the power grid step leaves them) each round
ends with ``global_connect``, and so does the trim step's ECO session. The
change list holds the same commands in the same places: the re-estimates
guarded by ``est::have_estimated_parasitics``, and ``global_connect`` where
the step ran it. A removal
always names its buffers and checks that each exists, because
``remove_buffers`` with an empty or unmatched list strips every buffer of the
block, the clock tree included.

Each option keeps the fanout limit alone, but two options of one round can
land on one net. Before each edit the package therefore counts the loads of
the nets that the edit grows, dummy loads included, and skips an edit that
would exceed ``fanout_max``. A skipped edit is a realization shortfall in the
log and in ``reasons.rpt``. A move or clone that takes the last sinks off a
net would leave that net's buffer, and any delay chain above it, driving
nothing, so the edit ends by deleting those cells and nets by name in odb.

After each round every sink is measured again. A sink of R that moved by more
than ``tolerance`` is reported and forms a node of its own in the next round.

Realization check
-----------------

Right after a round's legalization the schedule step writes the edited block
and times it in the first mode at the slow, fast and typical corners, with
placement parasitics and no path search. For every applied edit it compares
the mean shift at its node's sinks with the menu entry, that is the option's
own shift plus the ``disturb`` records of the round's other edits at that
node, and it reads the typical-corner slew at every sink and the load count
of every net that the edit left behind. An edit fails the check when:

* its slow or fast shift differs from the expected one by more than
  ``max(realized_delay_tolerance, realized_delay_fraction × |expected|)``;
* a sink that it drives slews past ``slew_max × (1 − slew_margin)`` at the
  typical corner; or
* a net that it drives holds more than ``fanout_max`` loads.

A failed edit is undone. Before every edit the package records the nets it
touches with their pins, and every instance on those nets with its master,
place and connections to those nets. A pin on any other net is not recorded,
because a later edit of the round may move it or delete its net. A clone
records its gate's clock net but not the enable and test nets, which reach
every other gate. The undo recreates what the edit deleted, restores
masters, places and connections, and deletes the cells and nets that the
edit added, all as plain odb commands and ``replace_cell``. Edits are undone
in the reverse order of the round. A later edit that shares a recorded or
touched net with an undone one is undone with it, and so is every later edit
that shares a net with that one, so that every undo meets the state it
recorded. An edit that fails while another failing edit of the round
disturbs its node is checked again once that one is undone, before it is
undone itself. The node of an undone edit then gets another option from
its menu if one fits: its
slow and fast shifts and every ``disturb`` figure lie within the tolerance
of the chosen option's, so the engine's check of the round still holds, and
it keeps the fanout limit with the round's other edits. A replacement is
applied, legalized and checked again in the next pass, and one that fails
is undone without another try. A round that undid an edit is timed once
more, so that the last check describes the block that the round leaves. A
round takes at most four such timings.

The undo and replacement commands follow the round's edits in
``change.tcl``, so that the change list still replays to the same netlist
and placement. The log gives every checked edit with its measured and
expected shifts, its slew and how far legalization moved its cells, and
``reasons.rpt`` gives every undone or replaced edit a line that names the
limit it broke (``round 1 S9 O2150 add_delay undone, realization shortfall:
typical clock slew 0.2633 ns at ... beyond slew_max 0.1500 ns less slew_margin 0.10``).

The realization check also holds the round's node insertion delays to the
caps of its graph, as the User guide describes under Realizing the
schedule. An edit that breaks a cap is undone without a replacement, and its
line reads ``it breaks the latency cap: node G4 ends at 3.6102 ns against
3.4455 ns`` or ``it breaks the spread cap: ...``. The trim step has no
per-edit check, since its edits are routed together: its keep rule judges
the routed copy as a whole and rolls it back when an edit breaks a cap on the
routed arrivals.

Outputs
-------

=======================  ========================================================================
File                     Contents
=======================  ========================================================================
``change.tcl``           the edits, the legal places of new and resized cells, the supply
                         connections and re-estimates of each round and, after a schedule step,
                         the caps kept in the block, as plain commands that give the same
                         netlist, placement and supply connections when sourced in an openroad
                         session holding the input database and its Liberty
``arrivals.csv``         one row for each mode and each SRAM pin, gate, group register, moved
                         register of R and clock pin that a kept edit drives
``reasons.rpt``          the block's latency and spread against the caps, a reason for every
                         endpoint still failing, the edits with their chosen and realized
                         shifts, the edits that the realization check undid or replaced, and
                         the sinks of R that moved
``graph.tsv``            the graph of the last solved round
``menu.tsv``             its edit menu
``schedule.tsv``         the engine's schedule for it
``nsukka_skew.log``      the progress of the step and its run time by part
``work/``                every round's files, the timing processes' requests, outputs and logs
=======================  ========================================================================

The columns of ``arrivals.csv`` are:

=======================  ========================================================================
Column                   Meaning
=======================  ========================================================================
pin, instance            the sink
kind, node               its kind (sram, gate, group, register) and node in the first round that
                         held it
mode                     the SDC mode
latency_before_slow      clock latency before the step, slow corner, late (ns)
latency_before_fast      the same at the fast corner, early (ns)
target_slow              the engine's target shift, added over the rounds (ns)
target_fast_lo, _hi      the fast-corner range of the target
chosen_slow, _fast       the measured shift of the chosen options, added over the rounds
realized_slow, _fast     the measured change of the arrival over the whole step
realized_arrival_slow    the clock arrival after the step, slow corner, late, without derate (ns)
realized_arrival_fast    the same at the fast corner, early (ns)
realized_slew_typical    the clock slew at the typical corner in the realization check that
                         ended the step's last edited round, from the first mode (ns), and empty
                         when the step kept no edit
=======================  ========================================================================

``reasons.rpt`` opens with the figures against the caps, one line each, which
the step also logs (``caps: ...``):

.. code-block:: text

   Clock latency against the caps (slow corner, every mode)
     latency 3.6604 ns, latency_max 3.5855 ns, on entry 3.6604 ns: held
     spread 1.3952 ns, spread_max 2.0333 ns, on entry 1.3180 ns: met

The latency is the latest slow-corner arrival at any sink in any mode, and
the spread that of the SRAM and gate nodes' insertion delays. The verdict is
``met`` within the cap, ``held`` when the step found the cap broken and left
it no worse, and ``broken`` otherwise. The schedule step adds a line with
its ``cap_guard``.

For each failing endpoint ``reasons.rpt`` gives the engine's reason and its
certificate with every member term and its figures. A failing hold endpoint
at the schedule step that the engine did not name is left to the stock hold
repair, and the report gives its slack before the step. An endpoint the
engine did not name otherwise is reported as a shortfall of the nodes on its
paths, as unscheduled when it lies between two registers of R, or as
unmodelled when it started failing only after the edits.

Run time
--------

The log ends with one ``run time`` line for each part of the step that ran,
and the run record of the test blocks copies them into ``figures.tsv`` as
``schedule_time_``\ *part* and ``trim_time_``\ *part*:

========================  ================================================================
Part                      Wall-clock time of
========================  ================================================================
``export``                writing the step's databases and timing them, one process for
                          each mode and corner, in every round, and reading the first
                          mode's clock period (schedule step). The paths of new group
                          nodes are timed in up to ``jobs / 4`` shares of at least ten
                          nodes for each mode and corner.
``walk``                  walking the clock tree
``extract``               extracting the input at both RC corners when the setup names no
                          SPEF (trim step)
``menu``                  timing the menu's candidates on trial copies
``engine``                the engine's runs
``engine_read``           reading the graph and menu and checking that the hard terms are
                          feasible
``engine_worst_slack``    the worst-slack solve
``engine_total_slack``    the total-slack solve
``engine_rounding``       rounding the targets to the menu
``engine_reasons``        deriving the reasons
``engine_look_ahead``     looking ahead for registers to promote
``edit``                  applying a round's edits in the session, with their
                          legalization, supply connections and estimates (schedule step)
``legalize``              legalizing new and resized cells in the session, contained in
                          ``edit`` apart from the realization check's replacements
                          (schedule step)
``realize``               the realization check's databases and timing (schedule step)
``measure``               timing the final block (schedule step), or the input and every
                          routed copy (trim step)
``route``                 the ECO sessions, which apply the edits, legalize, route and
                          extract the copies side by side (trim step)
``report``                writing ``arrivals.csv`` and ``reasons.rpt``
``total``                 the whole step
========================  ================================================================

The ``engine_`` parts are the engine's own phases, summed over its runs and
contained in ``engine``. The second solve of a kept trim adds to the trim
step's ``export``, ``walk``, ``menu`` and ``engine``.

Errors
------

These stop a command before any edit, with a message:

* a missing, unreadable or unknown setup key, mode setting or corner,
  a mode name that is not a plain word, a mode without SDC;
* a file named in the setup that cannot be read, an engine that is not
  executable, a cell name that the database or Liberty does not hold;
* a corner whose Liberty files hold no view of a macro that the block
  instantiates (see below);
* no design in the session, no Liberty for the buffers, no clock port that
  reaches a register, a mode whose SDC defines no clock;
* a timing process that fails, or a trim on a database without wires;
* an engine that rejects its input or fails, a schedule that does not parse or
  names an option that the menu does not hold.

Every timing process reads only its corner's Liberty files from the setup,
so each corner must name a view of every macro master in the block. The
check reads the ``cell`` names of those files and stops the step with a
message that names the corner, the master and one of its instances::

   nsukka_skew: setup file FILE: corner fast has no Liberty view of macro
   RM_IHPSG13_1P_256x32_c2_bm_bist (instance ...), so its timing sessions
   cannot time it. Add the macro's fast view to the corner's liberty list.

In the schedule step the list above holds for the first round. An error
while a later round exports, measures its menu or runs the engine ends the
rounds instead. The edits of the earlier rounds, which were legalized and
checked, stay in the block, the block is timed once more, every output is
written, and the command returns as usual. The log gives the error in a
line ``round N stops: ...``. An error while a round's edits are applied or
checked (a schedule that names an option the menu does not hold, a
realization timing or an undo that fails) or while the final block is timed
stops the step with an error. The edits made so far then stay in the
session, and no change list or report is written. In the flow the hook
fails with it and writes no database, so you start again from the clock
tree database.

The trim step makes its edits in other processes, so an error leaves the
session's block as it was read. A failed ECO session of the edited copy
rolls the trim back, and the command returns 0.
