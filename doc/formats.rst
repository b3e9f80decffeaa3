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

Times are in nanoseconds, capacitances in femtofarads, lengths in micrometres
and areas in square micrometres, printed with at least four decimals. A shift
``x`` is the change of a node's clock arrival at the slow corner, positive
for a later clock. Names (pins, instances, nets) are the database's
hierarchical names with ``/`` as the pin separator, and never contain a tab.

Graph (``graph.tsv``)
---------------------

Written by the Tcl package from one timing session for each mode and corner.

.. code-block:: text

   format	nsukka-skew-graph	1
   param	NAME	VALUE
   node	ID	KIND	NAME	LAT_SLOW	LAT_FAST	LO	HI	RATIO_LO	RATIO_HI	DONT_TOUCH	SIGNATURE
   term	ID	CHECK	MODE	PIN	LAUNCH_NODE	LAUNCH_POINT	CAPTURE_NODE	CAPTURE_POINT	SLACK	ROOM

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
latency_max             insertion-delay cap at the slow corner
spread_max              cap on the spread of scheduled insertion delays at the slow corner
window                  slack window in which a capture pin is its own term
setup_guard             setup guard band kept by rounding (schedule step only)
shift_cost              objective cost per nanosecond of absolute shift
edit_cost               objective cost per chosen edit
hold_weight             objective weight of hold shortfall, relative to setup (trim step)
======================  ====================================================================

A ``node`` is a scheduled node. ``KIND`` is ``sram``, ``gate``, ``group`` or
``ref``. Exactly one node has kind ``ref`` and ID ``R``: the reference node,
whose shift is fixed at zero. ``LAT_SLOW`` and ``LAT_FAST`` are its current
insertion delays. ``LO`` and ``HI`` bound the slow-corner shift that its menu
can realize (both 0 for dont-touch). The fast-corner shift of the node lies
between ``RATIO_LO·x`` and ``RATIO_HI·x``. ``SIGNATURE`` is the gating
signature of the node's leaf (see the user guide), printed as one string.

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
SLACK            setup terms at the slow corner, hold terms at the fast corner, derated
ROOM             for a hold term at the schedule step, the hold slack that the stock repair
                 may restore on this path without breaking its setup (else 0)
===============  ============================================================================

After shifts the slack of a setup-kind term is
``SLACK + setup_capture_derate·x_capture − setup_launch_derate·x_launch`` and that of
a hold-kind term is ``SLACK + hold_launch_derate·y_launch − hold_capture_derate·y_capture``,
where ``y`` is the fast-corner shift. A hold term must end at or above
``min(SLACK, 0) − ROOM``. Several terms may share one pin in one mode. The
pin's slack is then the least of them. A folded term stands for every path
between a node and ``R`` whose slack lies outside the window, and carries the
worst of them.

Edit menu (``menu.tsv``)
------------------------

Written by the Tcl package. Each ``option`` is one way to realize a shift at one
node; the engine chooses at most one option for each node, and no option means
no edit.

.. code-block:: text

   format	nsukka-skew-menu	1
   option	ID	NODE	EDIT	SHIFT_SLOW	SHIFT_FAST	FANOUT	SLEW_TYP	AREA	COMMAND
   disturb	OPTION_ID	NODE	SHIFT_SLOW	SHIFT_FAST

``EDIT`` is ``add_delay``, ``resize``, ``remove``, ``move`` or ``clone``.
``SHIFT_SLOW`` and ``SHIFT_FAST`` are the timer's delays at the real load.
``FANOUT`` and ``SLEW_TYP`` are the resulting fanout and typical-corner clock
slew at the driven net, and ``AREA`` the cell area added (negative when
removed). ``COMMAND`` is an opaque string that the Tcl package uses to apply
the option; the engine copies it into the schedule unchanged. A ``disturb``
record gives the shift that an option causes at another node, ``R``
included (a moved pin loads its new net, a resized buffer moves its
subtree).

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

``summary`` keys include ``status`` (``ok`` or ``error``), ``beta``,
``wns_before``, ``wns_after``, ``tns_before``, ``tns_after``,
``hold_shortfall`` and the run time. ``target`` gives the continuous
schedule, and ``choice`` the rounded one. ``pin`` lists every term pin with its
slack before and predicted after the rounded schedule.

Every pin still failing after the rounded schedule has one ``reason``. ``KIND``
is ``cycle``, ``latency_cap``, ``spread_cap``, ``dont_touch``, ``shortfall``
or ``unscheduled``. A certificate's ``member`` records list the terms whose
non-negative multipliers prove the limit: the weighted sum of their slacks,
with the derate and ratio coefficients applied, is ``SUM`` and is negative,
while the weighted shifts cancel. A plain cycle has every multiplier 1.
``RATIO`` is the fast-to-slow ratio used for a hold term (empty for setup).
``DETAIL`` names a cap's node and limit. A ``promote`` record names a register
that a certificate passed through at ``R`` entering and leaving at different
points. Such a certificate is not reported, and the Tcl package splits the
register out of ``R`` and solves again.

The engine exits with 0 on success, 1 on a rejected input (with a message on
standard error and no schedule written) and 2 on an internal error.
