Exchange formats
================

The Tcl package and the engine exchange three text files: the graph and the
edit menu go to the engine, and the schedule comes back. Every engine run can
therefore be replayed from its two input files without OpenROAD.

General rules
-------------

Every file is UTF-8 text with one record a line and fields separated by a
single tab. The first line is the header ``format``, the format name and its
version. A reader rejects a file whose name or version it does not know.
Blank lines and lines that begin with ``#`` are ignored. The first field of
every other line names the record type, and a reader rejects an unknown record
type, a wrong field count or a field that does not parse.

The graph and the menu are at version 2, which added the leaf fanout. The
engine still reads a pair of version 1 files, which carry no leaf fanout, and
then leaves the fanout of a round unchecked and says so. It rejects a graph
and a menu of different versions. The graph parameter ``slew_max`` was added
within version 2, because a graph without it reads as before. An engine that
predates it rejects such a graph with the message ``unknown param
'slew_max'``.

Times are in nanoseconds, capacitances in femtofarads, lengths in micrometres
and areas in square micrometres, printed with at least four decimals. A shift
``x`` is the change of a node's clock arrival at the slow corner, positive
for a later clock. Names (pins, instances, nets) are the database's
hierarchical names with ``/`` as the pin separator, and never contain a tab.

Graph (``graph.tsv``)
---------------------

Written by the Tcl package from one timing session for each mode and corner.

.. code-block:: text

   format	nsukka-skew-graph	2
   param	NAME	VALUE
   node	ID	KIND	NAME	LAT_SLOW	LAT_FAST	LO	HI	RATIO_LO	RATIO_HI	DONT_TOUCH	SIGNATURE
   term	ID	CHECK	MODE	PIN	LAUNCH_NODE	LAUNCH_POINT	CAPTURE_NODE	CAPTURE_POINT	SLACK	ROOM
   port	NAME
   leaf	NET	FREE

The parameters are:

======================  ====================================================================
Parameter               Meaning
======================  ====================================================================
step                    ``schedule`` or ``trim``
setup_capture_derate    factor on a capture-side shift in a setup check (0.95)
setup_launch_derate     factor on a launch-side shift in a setup check (1.05)
hold_launch_derate      factor on a launch-side shift in a hold check (0.95)
hold_capture_derate     factor on a capture-side shift in a hold check (1.05)
wns                     the block's current worst setup slack over all modes, gating included
latency_max             cap on each node's insertion delay at the slow corner
spread_max              cap on the spread of the nodes' insertion delays at the slow corner
window                  slack window in which a capture pin is its own term, applied by the
                        exporter
setup_guard             setup guard band kept by rounding at the schedule step
shift_cost              objective cost per nanosecond of absolute shift
edit_cost               objective cost per chosen edit
hold_weight             weight of hold shortfall against setup slack when the trim step rounds
                        to the menu
hold_guard              hold slack taken off every passing hold term by the exporter, down to
                        zero (trim step; 0 at the schedule step)
slew_max                typical-corner clock slew past which a menu option is dropped
======================  ====================================================================

Every parameter is required, except ``setup_guard`` at the trim step,
``hold_weight`` at the schedule step, where the engine does not use them, and
``hold_guard``, which is 0 when it is left out and must be 0 at the schedule
step, and ``slew_max``, which is 0.150 ns (signoff's limit) when it is left
out. The engine only logs ``hold_guard``, since the slacks already carry it.
The four derates, ``latency_max``, ``hold_weight`` and ``slew_max`` must be
positive, and the other figures apart from ``wns`` must not be negative. A
reader rejects an unknown or repeated parameter.

The caps may be broken at zero shift. A node whose ``LAT_SLOW`` exceeds
``latency_max`` may then not get later, and a spread of ``LAT_SLOW`` above
``spread_max`` may not grow, so zero shift always meets them. At the
schedule step the Tcl package writes each cap less the setup's
``cap_guard`` (see the user guide).

A ``node`` is a scheduled node. ``KIND`` is ``sram``, ``gate``, ``group`` or
``ref``. Exactly one node has kind ``ref`` and ID ``R``: the reference node,
whose shift is fixed at zero. ``LAT_SLOW`` and ``LAT_FAST`` are its current
insertion delays, the latest clock arrival among its sinks over every mode.
``LO`` and ``HI`` bound the slow-corner shift that its menu can realize, with
``LO ≤ 0 ≤ HI``, and both are 0 for a dont-touch node. The
fast-corner shift of the node lies between ``RATIO_LO·x`` and
``RATIO_HI·x``, where both ratios are positive and ``RATIO_LO ≤ RATIO_HI``.
``SIGNATURE`` is the gating signature of the node's leaf (see the user guide),
printed as one string.

A ``term`` is one timing check between two nodes, taken from the timer at the
current arrivals:

===============  ============================================================================
Field            Meaning
===============  ============================================================================
CHECK            ``setup``, ``hold``, ``gating_setup``, ``gating_hold``, ``folded_setup``
                 or ``folded_hold``
MODE             the SDC mode that gave the term (``func``, ``test``)
PIN              the capture pin, or for a folded term ``*``
LAUNCH_NODE      node ID whose clock launches the path (``R`` for an unscheduled register or a port)
LAUNCH_POINT     the launching instance or input port
CAPTURE_NODE     node ID whose clock captures the path
CAPTURE_POINT    the capturing instance or output port
SLACK            setup terms at the slow corner, hold terms at the fast corner, derated; a
                 passing hold term less ``hold_guard``, down to zero
ROOM             for a hold term at the schedule step, the hold slack that the stock repair
                 may restore on this path without breaking its setup (else 0)
===============  ============================================================================

After shifts the slack of a setup-kind term is
``SLACK + setup_capture_derate·x_capture − setup_launch_derate·x_launch`` and that of
a hold-kind term is ``SLACK + hold_launch_derate·y_launch − hold_capture_derate·y_capture``,
where ``y`` is the fast-corner shift.

A term whose launch and capture nodes are the same node keeps its ``SLACK``
whatever that node's shift, at both corners. The shift lies on the common part
of the path's launch and capture clock paths, and the timer removes the derate
pessimism of that common part, so neither derate factor applies. A
``disturb`` record of ``R`` is not such a shift (see Edit menu).

Several terms may share one pin in one mode, and terms of one pin, mode and
check must name the same capture node. The pin's slack is the least of them.
A folded term stands for every path between a node and ``R`` whose slack lies
outside the window, and carries the worst of them. It must join one scheduled
node and ``R``, and it gets no pin or reason record in the schedule. ``ROOM``
is never negative, and it must be 0 for a setup term and at the trim step.

A ``port`` record names a top-level port of the block. The Tcl package writes
one for every port that appears as a ``LAUNCH_POINT`` or ``CAPTURE_POINT``,
and for no instance. Its timing is set outside the block, so a port never
moves, and the engine treats every port as one point of ``R`` (see the
engine's reasons). A port belongs to ``R``, so a reader rejects a term that
names a port as the point of a scheduled node, as well as a repeated
``port`` record. A port record that no term names has no effect. A graph
without ``port`` records is read as before, with every point a register.

A ``leaf`` record gives the free fanout of one net of the clock tree: the
setup's ``fanout_max`` less the net's present loads (every input pin on the
net, dummy loads of clock tree synthesis included, and every output port),
and 0 for a net at or past the limit. The Tcl package writes one for every
net of the tree that its walk reaches, so that every net an option can load
has one. ``FREE`` is a whole number that is never negative, and a reader
rejects a repeated ``leaf`` record.

Edit menu (``menu.tsv``)
------------------------

Written by the Tcl package. Each ``option`` is one way to realize a shift at one
node. The engine chooses at most one option for each node, and no option means
no edit.

.. code-block:: text

   format	nsukka-skew-menu	2
   option	ID	NODE	EDIT	SHIFT_SLOW	SHIFT_FAST	FANOUT	SLEW_TYP	AREA	COMMAND	LEAF_NET	LOADS
   disturb	OPTION_ID	NODE	SHIFT_SLOW	SHIFT_FAST

``EDIT`` is ``add_delay``, ``resize``, ``remove``, ``move`` or ``clone``.
``SHIFT_SLOW`` and ``SHIFT_FAST`` are the timer's delays at the real load.
``FANOUT`` and ``SLEW_TYP`` are the resulting fanout and typical-corner clock
slew at the driven net, and ``AREA`` the cell area added (negative when
removed). ``COMMAND`` is an opaque string that the Tcl package uses to apply
the option, and the engine copies it into the schedule unchanged. ``R``
cannot be edited, so a reader rejects an option at ``R``. Options that the
engine may not use are dropped, not rejected (see the engine's quantization
step).

``LEAF_NET`` names the existing tree net whose load count the option changes,
and ``LOADS`` gives that change as a whole number, for the option applied
alone:

============  =====================================  ==============================================
``EDIT``      ``LEAF_NET``                           ``LOADS``
============  =====================================  ==============================================
move          the net that the pins move to          the number of pins moved
remove        the input net of the topmost buffer    the loads of the node's net less one
clone         the clock net of the gate              1
add_delay     the node's net                         1 less the number of pins behind the new cells
resize        ``-``                                  0
============  =====================================  ==============================================

An option with ``LEAF_NET`` ``-`` must have ``LOADS`` 0, and a reader rejects
an option with positive ``LOADS`` whose net has no ``leaf`` record in the
graph. The rounded set must fit every leaf: the positive ``LOADS`` of the
chosen options that name one net add up to at most its ``FREE``. A negative
``LOADS`` frees no slot for another option, because the Tcl package applies a
round's edits in its own order.

A ``disturb`` record gives the shift that an option causes at another node (a
moved pin loads its new net, a resized buffer moves its subtree). An option has
at most one record for each node and none for its own node. At a scheduled
node the record's shifts add to that node's own shift.

A ``disturb`` record of ``R`` means that some sinks of ``R`` move by up to the
given figure, and the menu does not say which. Each end of a term that lies in
``R`` therefore takes the worse of no shift and the record's shift,
independently of the other end. In a setup check a launch end in ``R`` takes
only a positive figure and a capture end only a negative one, and a hold check
takes them the other way round. This applies to a path with both ends in
``R`` as well, because the disturbed sinks need not lie on its common clock
path. Records of ``R`` from several chosen options add up, each taken this way.

Schedule (``schedule.tsv``)
---------------------------

Written by the engine.

.. code-block:: text

   format	nsukka-skew-schedule	1
   summary	KEY	VALUE
   target	NODE	X_SLOW	Y_FAST_LO	Y_FAST_HI
   choice	NODE	OPTION_ID	SHIFT_SLOW	SHIFT_FAST	COMMAND
   pin	MODE	PIN	CHECK	SLACK_BEFORE	SLACK_AFTER
   reason	MODE	PIN	KIND	CERTIFICATE_ID
   certificate	ID	KIND	SUM	DETAIL
   member	CERTIFICATE_ID	TERM_ID	MULTIPLIER	SLACK	RATIO
   promote	POINT

The summary keys are:

==================  ================================================================================
Key                 Value
==================  ================================================================================
status              ``ok``, or ``error`` after an internal error
step                the graph's ``step``
solver              ``lp`` or ``flow``
beta                the worst-slack optimum, or ``wns`` when the graph has no setup term
wns_before          least setup pin slack before the schedule, or ``wns`` when there is no setup pin
wns_after           least setup pin slack after the rounded schedule, or ``wns`` as above
tns_before          sum of the negative setup pin slacks before the schedule
tns_after           sum of the negative setup pin slacks after the rounded schedule
hold_shortfall      sum of the negative hold pin slacks after the rounded schedule, as a positive figure
edits               number of ``choice`` records
area_added          sum of the chosen options' ``AREA``
objective           the rounded schedule's predicted objective (see the engine's quantization step)
failing_pins        number of ``reason`` records (0 with ``reasons``)
reasons             ``not_explained`` when ``--stop-on-promotion`` ended the call at a new promotion,
                    which then writes no ``reason``, certificate or member record
seconds             run time
seconds_PHASE       run time of one phase: ``read``, ``worst_slack``, ``total_slack``, ``rounding``,
                    ``reasons`` and ``look_ahead``, in that order (not written with status ``error``)
message             the error, written only with status ``error``
==================  ================================================================================

``target`` gives the continuous schedule, where ``Y_FAST_LO`` and
``Y_FAST_HI`` are the smaller and the larger of ``RATIO_LO·x`` and
``RATIO_HI·x``. ``choice`` gives the rounded one. ``pin`` lists every term
pin, one record for each mode, pin and check, with its slack before and
predicted after the rounded schedule, disturb records included.

Every pin that still fails after the rounded schedule has exactly one
``reason`` in each mode where it fails. The record names no check, so a pin
that fails both setup and hold in one mode still has one reason.

===============  =================================================================================
KIND             Meaning
===============  =================================================================================
cycle            a conflict among paths, proved by a certificate
latency_cap      a conflict that the insertion-delay cap closes
spread_cap       a conflict that the spread cap closes
dont_touch       a conflict that the zero bound of a dont-touch node closes
shortfall        a target that rounding or the menu did not realize, or a limit without a proof
unscheduled      the failing path starts and ends in one node (two points of ``R``, or two
                 registers of one scheduled node), so the schedule cannot fix it
===============  =================================================================================

Every reason cites a certificate, except ``unscheduled`` and a ``cycle``
that waits for promotion, whose ``CERTIFICATE_ID`` is empty.

A certificate of the first four kinds lists in its ``member`` records the
terms whose non-negative multipliers prove the limit. The multipliers carry
the derate and ratio coefficients, so the members' weighted shifts cancel at
every node that can move, or are closed by the caps and bounds that
``DETAIL`` names. ``SUM`` is the weighted member sum, ``Σ MULTIPLIER·SLACK``,
alone. A plain cycle has every multiplier 1. ``RATIO`` is one fast-to-slow
ratio for a hold member, shared by both ends of its path and within the ratio
bounds of both its nodes, ``R`` aside. It is empty for a setup member.

``DETAIL`` holds clauses separated by ``;`` and a space:

===================================================================================  ====================================
Clause                                                                               Meaning
===================================================================================  ====================================
``latency_cap node=K limit=L latency=t multiplier=μ contribution=C``                 the cap of node K, whose
                                                                                     ``LAT_SLOW`` is t, with
                                                                                     C = μ·(L − t)
``spread_cap limit=S multiplier=c latest=K:a,… earliest=J:b,… contribution=C``       the spread cap with the multipliers
                                                                                     of its latest and earliest nodes,
                                                                                     C = c·S − Σ a·t_K + Σ b·t_J
``dont_touch node=D``                                                                the zero bound of node D
``total=T``                                                                          ``SUM`` plus every contribution
``nodes=A,B,…``                                                                      the nodes that a plain cycle
                                                                                     passes through
===================================================================================  ====================================

``total=`` is written only with a cap clause, and ``nodes=`` only when no
other clause is. A certificate stands only if both ``SUM`` and the total are
negative. For a certificate without caps the total is ``SUM``.

A ``shortfall`` certificate has no members, and its ``SUM`` is the slack of
the pin's worst failing term after the rounded schedule. Its ``DETAIL`` reads

.. code-block:: text

   node=K target=X realized=Y next=OPTION breaks=T (V below limit F)

where K is the node of that term whose realized shift Y lies furthest from
its target X, and ``OPTION`` is the next menu option of K towards the
target, or ``no-edit`` when that step removes K's edit. ``breaks`` names the
term T that ``OPTION`` would take furthest below its rounding limit F, and V
is its value there. In three cases the tail differs:

===================================================  ==============================================
Tail                                                 Case
===================================================  ==============================================
``next=OPTION lowers the predicted objective``       the next option breaks no limit
``next=OPTION breaks no limit, edits not applied``   the engine ran with ``--no-edits``, and the next
                                                     option breaks no limit
``menu offers no larger shift`` (or ``smaller``)     the menu has no option towards the target
``continuous schedule leaves the term at V``         both nodes sit at their targets, and no
                                                     ``node=`` clause is written
===================================================  ==============================================

A short note that ends in ``;`` may come first, such as
``target meets the pin;`` or ``hold left to the stock repair;``.

A ``promote`` record names a register of ``R`` at which a proof entered ``R``
without leaving it there, or left without entering, also once the registers
named before it have left ``R`` (the engine's look-ahead). A port is never
promoted. The pin of such a proof gets a ``cycle`` reason with an empty
``CERTIFICATE_ID``. The Tcl package splits every named register out of ``R``
and solves the round again, once a round, and a register that the second solve
names leaves ``R`` in the next round.

The engine exits with 0 on success, 1 on a rejected input, export defects
included (with a message on standard error and no schedule written), and 2 on
an internal error. On exit 2 the schedule holds only the summary keys
``status`` (``error``), ``message`` and ``seconds``.
