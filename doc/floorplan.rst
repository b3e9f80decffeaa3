Floorplan and flow of the core blocks
=====================================

Both test blocks, ``core`` and ``core_small``, go through the same ORFS flow
on ihp-sg13g2. The SRAMs sit in rows along the top and bottom edges of the
core with their pins facing the logic, the ports sit on the left and right
edges, and the standard cells fill the band between the SRAM rows.

Floorplan
---------

Every kit SRAM has all its signal pins on its bottom edge and its supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) running upright on Metal4.

==================================  ===========  ===========  =====  =====
Macro                               Width (um)   Height (um)  core   small
==================================  ===========  ===========  =====  =====
RM_IHPSG13_1P_256x32_c2_bm_bist     416.64       118.78       9      4
RM_IHPSG13_1P_256x16_c2_bm_bist     236.80       118.78       1      0
==================================  ===========  ===========  =====  =====

A row at the top edge is placed R0 and a row at the bottom edge MX, so the
pins of both face the core's centre. The SRAMs of one row stand in columns
426.64 um apart (the widest SRAM and a gap of 10 um). Every SRAM keeps a halo
of 40 um, and the rows under a SRAM and its halo are cut, so the gap between
two SRAMs of a row holds no rail that the grid cannot reach. The nine 256x32
arrays alone are 3.75 mm long, which is about the whole usable edge of a core
sized for the logic, so the full core needs a second row inside each edge
row. A second row stands 80 um (two halos) inside its edge row, and its
SRAMs take the outer columns only. The middle column of each edge row then
faces the logic directly, and the outer SRAMs of the edge row route their
pins along the channel to the middle.

=========  ===========================================  ==============================================
Row        core                                         core_small
=========  ===========================================  ==============================================
top1       instruction cache: way 0 data, way 0 tags,   instruction cache: way 0 data, way 0 tags
           way 1 data
top2       instruction cache way 1 tags, (empty),       (none)
           branch target buffer targets
bottom2    data cache way 1 tags, (empty), branch       (none)
           target buffer partial tags
bottom1    data cache: way 0 data, way 0 tags,          data cache: way 0 data, way 0 tags
           way 1 data
=========  ===========================================  ==============================================

``SKEW_MACRO_ROWS`` in each block's ``config.mk`` gives this plan, and
``flow/common/macro_place.tcl`` places it. The script stops if an SRAM of the
design is in no row, or a named instance does not exist.

Core size
~~~~~~~~~

Three columns span 1269.92 um, so the full core is 1300.32 um wide (2709
sites of 0.48 um). Its height follows from the standard-cell area.
Synthesis gives 18,600 cells and 268,000 um² once the ABC buffers are removed,
and the tie cells that the flow adds for the SRAMs' test inputs bring about
10,000 um² more. The clock tree, hold padding and timing repair are expected
to add about a quarter, to 350,000 um², which needs 535,000 um² of rows at
65% utilization. A first run with a core 1001.70 um high reached 70% after
repair, so the core is 1043.28 um high (276 rows of 3.78 um), or
1,356,600 um². The SRAMs with their halos and channels block about
757,000 um² of it and leave 600,000 um² of rows, as the routed baseline's
374,841 um² of cells at 62.5% utilization confirms (``runs/core/records_60f8bcf/base``). The die
adds 17.76 um at the sides and 18.90 um at the top and bottom for the supply
rings.

The reduced core has four SRAMs in two columns (843.28 um), and a core of
859.68 um by 646.38 um. Its 7,700 cells take 128,000 um² after synthesis,
and the rows offer 275,000 um².

=============  ======================  ======================
Figure         core                    core_small
=============  ======================  ======================
die (um)       1335.84 x 1081.08       895.20 x 684.18
core (um)      1300.32 x 1043.28       859.68 x 646.38
SRAM area      0.474 mm²               0.198 mm²
row area       0.600 mm²               0.275 mm²
=============  ======================  ======================

Pin edge rule
~~~~~~~~~~~~~

The floorplan above breaks a rule that blocks of the second release must
keep: every SRAM pin edge faces standard-cell rows deep enough for the
buffers, tie cells and diodes of its pins. The outer SRAMs of each edge row
face the back of a second-row SRAM across a channel that the halos close,
so their cells are legalized 200 to 400 um from the pins. The slew,
capacitance and antenna misses of the first release's runs (see the runs
guide) all lie at such pins. The core and core_small keep this floorplan,
so that the first release's records can be rebuilt.

A 256x32 SRAM has 108 pins that the logic drives or reads (address, data
in, byte mask, data out and four controls) and 78 inputs tied to constants
(the BIST port and ``A_DLY``). Its edge therefore needs about 78 tie cells
(7.3 um² each), 155 guard diodes (5.4 um²) and a buffer at each of 107
signal pins (``sg13g2_buf_4``, 14.5 um²), 3,000 um² in all, or 4,600 um²
of rows at 65% utilization. Spread along the 416.64 um edge, that is 11 um.
The registers that drive the address, data and mask pins (72 flops of
about 13.9 um² each, with their input logic about 50 um²) need 13 um more.
The rule asks for 40 um of rows beyond the halo, which leaves about 40% of
the band for the wires that leave the pins.

``flow/common/sram_check.tcl`` checks the rule after macro placement and
stops the flow on a fault. For every pin edge it takes a band as wide as
the edge and one halo plus 40 um deep (80 um with the halo of 40 um). The
band must lie inside the core and clear of every other SRAM, and its rows
beyond the edge's own halo must be clear of the other SRAMs' halos and of
every other pin edge's rows. The check finds seven faults in the first
release's core: the four outer SRAMs of the edge rows face second-row
SRAMs, and the bands of the three middle ones end in second-row halos
(``tests/flow/sram_floorplan.sh``, which CI runs).

Rows at every pin edge
~~~~~~~~~~~~~~~~~~~~~~

``flow/common/sram_place.tcl`` places the SRAMs of the second release's
blocks. It keeps the edge rows and second rows of the first release, but a
second row stands a channel of 120 um inside its edge row: the edge row's
halo, 40 um of rows and the second row's own halo. The edge row's pins
face those rows, and the channel reaches the central band of logic through
the columns that the second row leaves free. The second row's pins face the
central band. Rows are named ``top``, ``top2``, ``bottom2`` and ``bottom``
in ``SKEW_MACRO_ROWS``, with ``MACRO_PLACEMENT_TCL`` set to this script,
which sources the check at its end. A second row must leave at least one
column free, since a full row would close its channel off from the central
band, and the script stops on one that does not.

A first attempt stood the second rows back to back in an island at the
middle of the core, so that every pin edge faced one of two bands of logic
joined by passages at the island's ends. On the L2 slice at P = 8.9 ns the
stage judge read −1.458 ns of setup WNS at global route against −0.613 ns
for the first floorplan at 9.0 ns. The worst path ran from a miss queue
register in the upper band through the left passage to the memory port in
the lower band, behind six placement buffers (``runs/l2/centre_island``),
so the island was given up and the logic kept in one band.

Dropped core
~~~~~~~~~~~~

The dropped core has eleven SRAMs, ten 256x32 and one 256x16. Three
columns give twelve slots, but a second row must leave a column free and a
column cannot hold both second rows, so the dropped core takes four
columns: 1696.56 um of SRAMs and a core 1726.96 um wide (3598 sites). The
caches' data and tag SRAMs fill both edge rows, with the tags in the
middle columns at the top and the outer columns at the bottom, where no
second row stands in front of them. The second rows hold the branch target
buffer's targets and the prefetch buffer at the top (outer columns) and the
branch target buffer's partial tags at the bottom (second column).

=========  =========================================================================================
Row        Macros, left to right (each under ``u_core.``)
=========  =========================================================================================
top        icache way 0 data, way 0 tags, way 1 tags, way 1 data
top2       branch target buffer targets, (empty), (empty), prefetch buffer lines
bottom2    (empty), branch target buffer partial tags, (empty), (empty)
bottom     dcache way 0 tags, way 0 data, way 1 data, way 1 tags
=========  =========================================================================================

The two edge rows with their halos block 2 x 1726.96 x 158.78 = 548,420 um²,
the two 256x32 second-row SRAMs 2 x 93,792 um², and the 256x16 one
316.80 x 198.78 = 62,970 um², 798,970 um² in all. Synthesis gives the
dropped core 319,472 um² of standard cells, 12.5% over the core's, and the
same growth on the first release's routed 376,659 um² gives about
423,700 um², which needs 651,800 um² of rows at 65% utilization. The core
must then be (651,800 + 798,970) / 1726.96 = 840.1 um high, and with about 2%
of row area that the cuts at the halos cost it is 854.28 um (226 rows).
The central band is then 295 um deep in the columns with a second row.

Ports
~~~~~

The SRAM rows cover the top and bottom edges, so the 111 ports are placed on
the left and right edges only (``PLACE_PINS_ARGS``). Each of those edges is
1043.28 um long and offers about 2,480 Metal3 tracks, far more than the ports
need, so the pin placer can put each port next to its logic.

Power grid
~~~~~~~~~~

The platform's grid (Metal1 rails, TopMetal1 and TopMetal2 straps at a
75.6 um pitch and the core rings) does not reach the SRAMs' supply pins. A
macro grid adds Metal5 stripes 2 um wide at a 16 um pitch over every SRAM.
They cross the Metal4 supply pins, and the TopMetal1 straps cross them in
turn. ``VDD!`` and ``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins ``VSS``.

Clocks and port budgets
-----------------------

=============  =============================  ==========  ==============================
Clock          Defined at                     Period      Mode
=============  =============================  ==========  ==============================
core_clk       ``core_clk`` port              P           func
test_clk       ``test_clk`` port              P           test
bus_clk        ``u_clocks.u_bus_root_buf/X``  2P          both, divided from the root
bus_clk_out    ``bus_clk`` port               2P          both, divided from the root
=============  =============================  ==========  ==============================

P is 9.4 ns for the full core and 10.0 ns for core_small. The test clock
runs at P as well, so test mode times the same paths at speed.

P was first set to 10.0 ns. The baseline routed with the first flow read a
slow-corner WNS of −4.973 ns, from the flow's hold padding of the bus port
logic rather than from the period (see the post-CTS stage below). With that
fixed, the judge read the base run at 10.0 ns, on placement-estimated
parasitics one corner a session, at −0.856 ns after the post-CTS repair and
−0.107 ns after the global-route repair (TNS −0.165 ns, two endpoints). Both
endpoints are branch target buffer addresses fed from a data cache tag
SRAM, whose 5.5 ns access time at the slow corner takes most of the cycle,
and the global-route repair had stopped on them. The routed block would
therefore miss by less than 5% of P. A shorter period takes the same time
from every path, so P = 9.4 ns puts the expected WNS at about −0.7 ns,
7.5% of P, in the middle of the 5% to 10% that the baseline must show.

That expectation failed. With the hold guard of the post-CTS stage (below),
the routed, extracted baseline at 9.4 ns read −1.279 ns (13.6% of P): its
critical delay, from the data cache's tag SRAM to the clock gate enables,
was 10.68 ns, since synthesis maps to P and the tree builder clocks that
SRAM 1.4 ns after the gates. A third attempt at P = 9.8 ns, which puts the
band over critical delays of 10.29 to 10.78 ns, read −0.286 ns routed
(2.9% of P): the same path's logic took 2.98 ns against 3.53 ns at 9.4 ns.
The routed WNS thus moves by about a nanosecond for 0.4 ns of P, and none
of the three periods meets the band. P stays at 9.4 ns, from whose CTS
database the tool runs start (the runs guide and ``runs/core/README.md``
give the figures).
core_small met timing by 0.29 ns after routing at 10.0 ns and keeps that
period, so that its CI run stays as it was. ``flow/core/core.sdc`` serves both blocks and both modes. It
takes the mode from ``SIGNOFF_MODE`` (func when unset) and holds
``test_mode`` by case analysis, so the root mux passes exactly one clock in
each mode and no clock is defined on the mux.

The bus ports are timed against the forwarded clock at the ``bus_clk`` pin.
The device outside is given 30% of the bus period for setup on inputs and on
outputs. It holds its outputs (the block's inputs) for at least 10% of the
bus period after the edge, and needs no hold time on the block's outputs. Every input is driven by a sg13g2_buf_4 and every
output carries 10 fF. The two reset inputs are asynchronous. Their paths,
which end at the reset pins of both stages of each reset synchronizer, are
bounded by P and have no removal check.
All cell and net delays carry 5% early and late derates, and the clocks carry
0.1 ns of setup and 0.05 ns of hold uncertainty.

The flow taps the forwarded clock at the divider, ahead of the bus clock
root buffer. On the root buffer's net the tree builder treats the port buffer
as a sink and pads it with delay buffers to match the gated bus registers,
which left the port clock up to 1.5 ns behind them and the output hold
beyond repair.

Flow
----

The flow runs in stages, each a set of ORFS steps, and records for each stage
a hash of its inputs. A stage runs again only when that hash changes, so a
fresh checkout of the same sources rebuilds nothing, and a changed file of the
checkout rebuilds from the first stage that reads it. The hash of a stage
covers these inputs:

- the ORFS and project variables that the stage reads, with the content of
  every file that they name
- the stage scripts that ``flow/common/stage.tcl`` hands to ORFS as
  ``RUN_SCRIPT`` in that stage
- every file of the checkout that one of these Tcl or SDC files sources, and
  every file that those source in turn (``flow/core/core.sdc`` for
  ``core_drop``, for example)
- the hash of the stage before

A source command is resolved with the environment that ORFS gives the tools,
so ``$::env(...)``, ``[info script]`` and paths relative to the ORFS flow
folder point where they point in the run. A source that cannot be resolved,
or that names a missing file, stops the stage before it runs. A source of an
empty variable names no file (``SKEW_SCHEDULE_TCL`` in the baseline). A source
built at run time, through ``eval`` for instance, is not seen, so stage files
source their files by a plain ``source`` command. Build outputs are never
hashed, because the hash of the stage that wrote them covers them. Files of
ORFS and its platform are hashed only where a variable names them, and ORFS's
own scripts are not hashed, so after an ORFS update you must remove the
block's ``build/flow/BLOCK`` folder to rebuild it.

To see what a stage hashes without running it, use the hash-only mode. It
prints the hash of every stage up to the one named, then that stage's inputs::

    tclsh flow/common/stage.tcl --hash-only core_drop skew trim

==========  ===============================  ==========================================
Stage       ORFS steps                       Output
==========  ===============================  ==========================================
synth       yosys, 1_synth                   ``1_synth.odb``
floorplan   2_1 to 2_4                       ``2_floorplan.odb``
place       3_1 to 3_5                       ``3_place.odb``
cts         4_1 (without the post-CTS hook)  ``4_1_cts.odb``, the tree before repair
post_cts    the post-CTS hook, hold repair   ``4_cts.odb``
grt         5_1                              ``5_1_grt.odb``
route       5_2, 5_3                         ``5_3_fillcell.odb``
wires       wire repair in two sessions      ``5_route.odb``
final       6_1, 6_report, gds               ``6_final.odb``, ``6_final.gds``
==========  ===============================  ==========================================

The first four stages run once for each block, in the run ``tree``. Every
other run (``base``, ``rerun``, ``skew``, ``null``) copies their results,
so all runs share synthesis, floorplan, placement and the clock tree. The
tool runs ``skew`` and ``null`` add a ``trim`` stage between ``route`` and
``final`` (see Tool runs and judging). The
post-CTS stage loads ``4_1_cts.odb`` and sources ``POST_CTS_TCL``
(``flow/common/post_cts.tcl``), which marks the tree as built, sources the
SDC again, clocks the bus clock divider from the root
(``flow/common/bus_clock_tap.tcl``), calls the schedule step when
``SKEW_SCHEDULE_TCL`` names one, and runs the stock setup repair
(``repair_timing_helper -setup`` and ``detailed_placement``).
Between the two it removes every buffer that the setup repair left in a
chain (``rebuffer*`` driving ``rebuffer*``): on the full core the repair
strung 14 buf_1 along a side path of a cache tag read, which cost 0.75 ns of
slack at the slow corner. Hold is then repaired in two more sessions of the
same stage, one with only the slow corner loaded and one with only the fast
corner (``flow/common/hold_step.tcl``, ``repair_timing_helper -hold`` and
``detailed_placement``), and the global-route stage repairs setup only
(``flow/common/pre_global_route.tcl`` wraps ``repair_timing_helper``).
``SKIP_CTS_REPAIR_TIMING`` is 1, so ORFS runs no repair of its own after the
tree. A baseline and a tool run thus differ only in the schedule step.

The wire stage (``flow/common/wire_repair.tcl``) repairs what the router
leaves, in two sessions on the routed block. The stock flow has no such
stage. It is the project's own, added for the first release's floorplan,
and it stays in a block's flow only while signoff still finds what it
mends there. The flow's repairs size and
buffer on estimated parasitics, and an SRAM output that runs to its repair
buffer across a channel closed by halos can pass them and still break its
pin's capacitance limit once coupling is extracted. The first session
extracts the block at signoff's RC corners, gives every signal net with a
pin over a slew or capacitance limit a non-default rule that leaves one free
track either side (two pitches less the wire width), and routes those nets
again. The router also does not know every rule of the kit's deck. The
second session streams the block, runs the back-end rules of the kit's
KLayout deck, and routes again every net whose wire or via lies within
0.5 um of a marker on a routing layer. Each session keeps its reroute only
if its own count falls, the router reports no violation and every rerouted
net has a wire, and otherwise passes the block on unchanged. The router
also rewires nets next to the ones it was given, so after each reroute the
antennas of every net whose shapes changed are repaired with diodes, and
the nets that get one are routed again. ``repair_antennas`` takes no list of
nets and skips special nets, so every other net over an antenna rule is
marked special for that call, with its route guides set aside. Both
sessions remove the filler cells before the reroute and fill the block
again after it, so that the diodes find free sites. The count of nets that
break an antenna rule is logged before and after each reroute but does not
decide. Markers of other rules are logged and left to signoff. Both flows
run the stage, so the trim step of a tool run reads the repaired block.

Two faults of the flow's own two-corner sessions set this order. First, the
tree builder makes the bus clock divider one more sink of the core tree, so
the divided clock starts after the core tree's whole insertion delay and its
own tree comes on top: on the full core's CTS database, in a session with
only the fast corner loaded, the bus registers were clocked at 1.91 ns
against 1.03 ns for the core registers, and every core-to-bus transfer
missed hold by up to 0.79 ns. Clocked from the root through one
``sg13g2_buf_8``, the worst such miss is 0.04 ns, and the core-to-bus and
bus-to-core transfers keep more than 4 ns of setup slack at the slow
corner. Second, with both corners loaded the timer gives the divided clock
latencies that mix the corners, as the judge's one-corner-a-session rule
describes: on the same database with the tap, the two-corner session read
the worst fast-corner hold miss of a bus register as 0.86 ns where the
fast-corner session reads 0.04 ns, and its repair inserted 1,136 hold
buffers, 674 of them in the bus port logic within 200 um of the core's left
edge. In one-corner sessions the base run's post-CTS stage inserted 212
hold buffers at the slow corner and 451 at the fast corner. Before both
fixes the stage inserted 1,941, which crowded the bus port logic and cost
the routed block several nanoseconds (the records of commit dc58600 in
the runs guide's history).

A third fault follows from the second fix. The fast session sees no
slow-corner setup, so its repair put hold cells (``sg13g2_dlygate4sd3_1``,
0.62 to 0.66 ns each at the slow corner) on SRAM read paths: on the full
core at P = 9.4 ns the slow session left the slow-corner WNS at −1.39 ns,
and after the fast session the stage judge read −1.83 ns, on the data
cache's tag read into the branch target buffer's address pins through two
such cells. The slow session therefore lists every net whose slow-corner
setup slack is below 0.8 ns (one hold cell's slow delay with the clock
uncertainty on top) in ``4_3_setup_critical_nets.txt``, and the fast
session marks them dont-touch while it repairs, so its hold cells go on the
short branches. A hold miss that only such a net can mend is left, and the
session's log counts the hold endpoints still failing.

You run the flow from the repository's root::

    make core_small                          # tree and base run of the reduced core
    make core                                # the same for the full core, outside CI
    make skew-engine                         # the engine, before the first tool run
    make flow BLOCK=core_small RUN=skew      # tree and tool run of the reduced core
    make flow BLOCK=core_small RUN=null      # the same with -no_edits on both steps
    make post_cts BLOCK=core_small RUN=base  # one stage
    make record BLOCK=core_small RUN=base    # signoff, judge and run record of a finished run

``make core_small`` is ``make flow BLOCK=core_small RUN=base``. ``make
flow`` runs every stage of the run from ``synth`` on, and the first four
go to the run ``tree`` whatever ``RUN`` is, so one command builds the tree
and the run. A stage whose hash is unchanged is skipped, so a second run of
the same block starts at ``post_cts``. ``RUN`` takes ``base``, ``rerun``,
``skew`` and ``null``. The two tool runs get their hooks and setup from
``flow/common/stage.tcl`` and read the engine from
``build/engine/skew_engine``, so you build it first. ``make judge`` needs
signoff's netlist and parasitics of the run, which ``make record`` writes
(see Tool runs and judging).

Results go to ``build/flow/BLOCK/RUN/`` (ORFS's ``results``, ``logs`` and
``reports``), and the stage hashes to ``build/flow/BLOCK/RUN/stamps/``.
``NUM_CORES`` sets the cores of each step (8 by default).

Settings
~~~~~~~~

The blocks share ``flow/common/common.mk``. It differs from the platform in
these settings.

==============================  ====================================================================
Setting                         Value and reason
==============================  ====================================================================
CORNERS                         slow and fast, with the SRAMs' Liberty in both lists
ABC_AREA                        1; the speed script gives slower logic on this kit
REMOVE_ABC_BUFFERS              1
MAKE_TRACKS                     0.48 um by 0.42 um on Metal1 to Metal5, the cells' grid
FASTROUTE_TCL                   a flat 0.3 adjustment for placement
PRE_GLOBAL_ROUTE_TCL            0.5, 0.4, 0.15 and 0.15 on Metal2 to Metal5 (0.65 and 0.5 on
                                Metal2 and Metal3 overflowed at the bus port logic), and antenna
                                diodes beside every SRAM input and every gate an SRAM drives
GLOBAL_ROUTE_ARGS               the platform's, with -allow_congestion, so a few overflowing
                                cells go on to detailed routing
MAX_REPAIR_ANTENNAS_ITER_GRT    1 on the full core; a later round's incremental route overflowed
CTS_CLUSTER_SIZE                8, the kit's fanout limit
CTS_BUF_DISTANCE                50 um; at 100 um the H-tree of a gated group put no buffer on its
                                short inner segments, and the root buffer drove 16 loads
CTS_BUF_LIST                    sg13g2_buf_2, _4 and _8; with sg13g2_buf_16 everywhere the
                                clock buffers took twice the area
SLEW_MARGIN                     50%; detailed routing and antenna diodes raised SRAM-input slews
                                40% above what global-route repair saw
HOLD_SLACK_MARGIN               0.1 ns; with 0.03 ns a routed reduced core kept SRAM-input hold
                                misses of up to 0.15 ns at the slow corner
SKIP_CTS_REPAIR_TIMING          1, with setup repair in the post-CTS hook and hold repair in one
                                session a corner after it
FILL_CELLS                      sg13g2_fill_1 and sg13g2_fill_2, no decap cells
==============================  ====================================================================

``flow/common/keep_clock_cells.tcl`` keeps the root mux and the two bus clock
buffers through the flow's buffer removal, and keeps the ``bus_clk`` port
net unbuffered. A port buffer on that net makes the tree builder skip the
whole bus clock net.

Results
-------

The baseline figures are recorded once the full-size run is in its band.
