Scheduling engine
=================

The engine (``skew_engine``) reads a graph and an edit menu (see Exchange
formats) and writes a schedule. It knows no design by name.

.. code-block:: text

   skew_engine --graph graph.tsv --menu menu.tsv --out schedule.tsv [--solver lp|flow] [--log FILE]
               [--threads N] [--no-edits] [--stop-on-promotion FILE]

``--solver flow`` needs every derate factor and every node ratio equal to 1,
and the engine rejects it otherwise.

``--threads`` (1 to 256, default 1) sets how many threads explain the failing
pins, in the reasons and in the promotion look-ahead. The failing pins are
split in their graph order into chunks of a thirty-second of their number,
from 4 to 16 pins, and each chunk gets reasoners of its own. A reasoner's
linear programs start from the basis that its last pin left, and a degenerate
program can then settle on another proof of the same value, so a pin's proof
may depend on the pins explained before it in its chunk. The chunks do not
depend on the thread count, so the schedule is the same for any ``N`` apart
from its ``seconds`` lines. On the core the first pin of a chunk takes about
6 s and the later ones reuse its reasoners' proofs and bases, which sets the
lower limit of 4. The chunks share what depends only on the rounded
schedule: the terms' strict floors, the certificate systems as built, the
trials of each node's options and the shortfall notes. A reasoner builds its
linear program at its first proof, so a chunk of shortfall pins that needs
no proof builds none. The Tcl package passes the setup's ``jobs``.

With ``--stop-on-promotion FILE`` the engine reads a list of registers, one a
line, that the caller has promoted already. When the proofs or the
look-ahead name a register that the list lacks, the engine writes the
schedule with its ``promote`` records and the summary ``reasons
not_explained``, and explains no failing pin, because the caller solves the
round again after the promotion and would discard those explanations. The
log then says how many failing pins were not explained. The Tcl package
passes the option on the first solve of each round and on the trim step's
first two solves, and writes the list as ``TAG.promoted.txt`` in the step's
work folder.

With ``--no-edits`` the engine solves for its targets as usual but chooses no
option, so every node stays at zero shift and the reasons describe the block
as the graph gives it. The Tcl package runs it this way when a step applied
none of the edits that the engine chose.

The problem
-----------

Each node ``k`` other than ``R`` has a slow-corner shift ``x_k`` within
``[LO, HI]``. Its fast-corner shift lies between ``RATIO_LO·x_k`` and
``RATIO_HI·x_k``. The engine plans with the ratio that is worst for each
check, so every hold term holds for any fast shift in that range. Because the
smaller of the two products is concave and the larger convex, this stays a
linear program: each node gets a lower fast estimate ``u_k`` (at most both
products) and an upper one ``v_k`` (at least both), a hold term uses ``u`` on
its launch side and ``v`` on its capture side, and a setup term uses ``x``.

==============  ====================================================================
Term            Constraint after shifts
==============  ====================================================================
setup kinds     ``SLACK + 0.95·x_capture − 1.05·x_launch ≥ min(wns, SLACK)`` (the WNS floor)
folded setup    ``SLACK + 0.95·x_capture − 1.05·x_launch ≥ min(SLACK, 0)``
hold kinds      ``SLACK + 0.95·u_launch − 1.05·v_capture ≥ min(SLACK, 0) − ROOM``
latency cap     ``LAT_SLOW_k + x_k ≤ max(latency_max, LAT_SLOW_k)`` for every node other than ``R``
spread cap      ``max − min of (LAT_SLOW_k + x_k) ≤ max(spread_max, S₀)`` over every node other than
                ``R``, where ``S₀`` is the spread of ``LAT_SLOW`` at zero shift
bound           ``LO_k ≤ x_k ≤ HI_k``, with ``x_R = 0``
==============  ====================================================================

The factors are the graph's derate parameters (0.95 and 1.05 above). A term
whose launch and capture nodes are the same node keeps its ``SLACK``, as the
Exchange formats state. A folded term stands for endpoints that the objective
does not count, so it may lend its slack down to zero but never starts to
fail, and its floor is ``min(SLACK, 0)``.
A cap that the graph already breaks at zero shift may not get worse than its
value there. A node above ``latency_max`` may move earlier but not later, and
a spread above ``spread_max`` may shrink but not grow. With every shift at
zero each term therefore meets its floor, and every cap holds, by
construction. The engine logs each node that enters above ``latency_max``
and a spread that enters above ``spread_max``. Certificates still quote
``latency_max`` and ``spread_max`` themselves (see Reasons).

Steps
-----

Feasibility
   The engine checks the graph at zero shift. A setup term other than a
   folded one whose ``SLACK`` lies below ``wns`` is an export defect. A cap
   broken at zero shift is not, since it is held at its entry value. With
   unit factors the hard terms, caps and bounds are
   difference constraints, and a Bellman–Ford pass with early cycle detection
   also looks for a negative cycle among them. With the derates they are not
   difference constraints, and the zero-shift check is the proof of
   feasibility. An export defect stops the engine with exit code 1.

Worst slack
   The engine maximizes ``β`` such that every setup term, less ``β``, holds
   after shifts. With unit factors this is a minimum cost-to-time ratio cycle,
   found by Howard's policy iteration and checked by Lawler's bisection. With
   the derates the same problem is solved as a linear program. The limiting
   terms are fixed at ``β``, and the step repeats on the rest while ``β < 0``
   (iterated minimum balance). A setup term inside one node bounds ``β`` at
   its ``SLACK``.

Total slack
   Every setup pin gets ``t_p ≤ 0`` and ``t_p ≤`` each of its terms after
   shifts. The engine maximizes the sum of ``t_p`` over all pins and modes,
   less ``shift_cost`` per nanosecond of absolute shift, under the
   constraints above. With unit factors this is a min-cost tension problem,
   solved as the dual of a min-cost flow by LEMON's network simplex
   (``--solver flow``). Otherwise, and by default, it is a linear program
   (``--solver lp``, GLPK through LEMON).

   In the trim step each hold pin that fails at zero shift also gets a
   shortfall ``h_p ≥ 0``, and each of its terms must reach ``−h_p`` after
   shifts. The hold shortfall is solved first. The engine finds the least
   total shortfall, then holds that total while it maximizes the setup
   objective, so a hold miss that shifts can fix is always fixed. The flow
   solver cannot cap a sum, so it holds each pin's shortfall at its first
   value instead, which can only cost setup slack. ``hold_weight`` does not
   change the targets.

Quantization
   The engine first drops every menu option that it may not use and logs the
   reason, without rejecting the input. An option is dropped when its node is
   dont-touch, its shift lies outside the node's ``[LO, HI]``, its fanout
   exceeds 8, its typical clock slew exceeds the graph's ``slew_max`` (0.150 ns
   for a graph without it, as signoff's limit), it has no shift and no
   ``disturb`` record, or one of its ``disturb`` records moves a dont-touch
   node. An option whose fast-to-slow ratio lies outside the node's ratio
   bounds is logged and kept.

   Each node then takes one remaining option or none. Nodes are rounded one at
   a time, largest target first, against the targets of the nodes not yet
   rounded. Each takes the choice with the best predicted objective among
   those that break no rounding limit further, and the one whose shift lies
   nearest its target on a tie. A repair pass changes any choice that still
   breaks a limit, and further passes improve one node at a time and then
   both nodes of each failing term together. The rounded set is kept only if
   it keeps every limit and predicts at least the objective of no edit, and
   otherwise no edit is made. The options' ``disturb`` records apply as the
   Exchange formats define them.

   The predicted objective is the sum of the negative setup pin slacks, less
   ``shift_cost`` per nanosecond of each node's shift and ``edit_cost`` per
   chosen option. In the trim step ``hold_weight`` times the hold shortfall is
   subtracted as well, so rounding may trade a hold fix against setup slack
   at that weight.

   The rounding limits are the term floors and caps of the problem, at both
   corners, and one more rule for setup terms. A setup term that passes
   before and at the continuous target must still pass after rounding, and at
   the schedule step it must also keep ``min(SLACK, setup_guard)`` for the
   error of estimated parasitics. A setup term that the target lends below
   zero keeps only its WNS floor. The trim step has no guard band.

   The rounded set must also fit the free fanout of every leaf, which the
   graph's ``leaf`` records give. The positive ``LOADS`` of the chosen options
   that name one leaf add up to at most its ``FREE``, so the Tcl package can
   apply every edit of a round in any order. An option that does not fit is
   never chosen, not even as the least violation, in any pass. An option
   whose own ``LOADS`` exceed ``FREE`` is kept in the menu and logged as never
   fitting, so that a shortfall can still name its leaf. After rounding, the
   engine logs every node that a better option would have improved if its
   leaf had room, as ``fanout K: option O fills leaf NET (N loads against
   free F)``, where ``N`` is what the round would put on the leaf. With a
   version 1 menu the fanout of a round is not checked.

   Each trial of a choice re-times only the terms that read a shift bound
   that it moves. A node has an early and a late shift at each corner. A
   setup term reads the late slow shift of its launch node and the early slow
   shift of its capture node, and a hold term reads the early fast shift of
   its launch node and the late fast shift of its capture node. An option
   moves every bound of its own node, but a ``disturb`` record of ``R`` moves
   only the late bound at a corner where it is positive and only the early
   bound where it is negative, so most terms of ``R`` stay out of its
   trials. Before the first pass the engine bounds every node's shift over
   its target, zero, its options and every disturbance that the other nodes'
   options can add. A term that stays at or above both zero and its floor at
   every shift within those bounds can change neither the objective nor a
   limit, so it is left out of the trials. A re-timed term enters the sums of
   a trial only when it lies below its floor, or below zero on a pin that the
   objective counts, before or after the trial. A term that breaks its floor
   is summed in every trial that moves one of its nodes. The sums are taken
   in term and pin order, so the rounded set does not depend on which terms
   a trial visits, and a trial restores the shifts that it moved exactly. The
   log gives the trials and term evaluations of each pass.

Reasons
-------

Reasons are derived after the rounded schedule, for every pin that fails in
any mode, hold pins at the schedule step included. A pin that fails two checks
in one mode keeps one reason, because the reason record names no check. A
reason that proves its limit (a standing certificate or ``unscheduled``) is
kept first, and otherwise the one of the check that the step answers for,
setup at the schedule step and hold at the trim step.

A pin that the continuous target meets is a ``shortfall`` of the rounding.
For any other pin the engine tries its three worst failing terms in turn, and
the first that gives a proof sets the reason:

* A term inside one node gives ``unscheduled``.
* ``cycle``: the engine solves the system of the term at zero slack together
  with every other term at its current bound (a setup term at the lower of 0
  and its slack after rounding, a hold term at its floor) and the caps. ``R``
  and dont-touch nodes stay at zero, and the menu's ``LO`` and ``HI`` are left
  out, because a limit of the menu is reported as a shortfall. The Farkas
  multipliers of the infeasible system form the certificate. With unit factors
  the engine finds the same proof as a shortest path, so every multiplier is 1
  and the certificate is a cycle of paths.
* ``latency_cap``, ``spread_cap`` and ``dont_touch`` name the bound that the
  multipliers use in place of a path, in that order of precedence. A cap
  clause quotes ``latency_max`` or ``spread_max`` even where the graph breaks
  it on entry, so its contribution is then negative and the certificate
  proves that no schedule within the cap passes the pin.

With the derates a hold member's ratio decides whether a proof stands. For
each node at the ends of the hold members, the engine tries the two ends of
its ratio range, ``RATIO_LO`` and ``RATIO_HI``, and keeps whichever value
leaves the proof weakest, in up to two sweeps. The two ends of each hold
member then share one ratio within both nodes' bounds, again the common value
that leaves the proof weakest. The certificate stands only if ``SUM`` and the
total stay negative at those ratios with no margin. Otherwise the pin is a
``shortfall``.

A proof that passes through ``R`` follows the direction of its constraints,
which run from capture to launch for a setup member and from launch to capture
for a hold member. It therefore enters ``R`` at some points and leaves it at
others. A point is a register of ``R``, or the one point that stands for every
port named in a ``port`` record. Ports count as one point because their timing
is set outside the block, so no edit moves one port against another. A cycle
stands only where the set of points by which it enters ``R`` equals the set by
which it leaves. A cycle that enters ``R`` at one port and leaves at another
therefore stands, and one that enters at a port and leaves at a register does
not. A proof closed by a cap or a dont-touch bound may touch ``R`` on one side
only, because those bounds refer to the clock root and not to a register, but
if it both enters and leaves ``R`` the two sets must match. When the first
proof crosses ``R`` at different points, the engine looks for one that closes
at the same points, in a system where each register of ``R`` is a variable of
its own and all ports share one. If none stands, each register in which the
sets differ is written as a ``promote`` record, and the pin gets a ``cycle``
reason without a certificate until the Tcl package has split those registers
out of ``R``. A port is never promoted. Where the sets differ only in the port
point, there is no register to promote, and the pin gets a ``shortfall``
whose note reads ``conflict passes R between a port and a register;``.

Once the reasons are written, the engine looks ahead for the registers that
the next solve would ask for. It splits every register named so far out of
``R`` as a group node of its own, with the widest bounds and ratios of the
graph's groups and the latency of ``R``, and explains again the pins that
waited for promotion. Every register that those proofs cross at different
points is added to the ``promote`` records, and the step repeats until no new
register appears, for at most 16 steps. Folded terms stay with ``R``, and
only the waiting pins are explained again, so a pin whose standing proof runs
through a promoted register is not. The next solve finds what the look-ahead
misses. On the full core, from the shape of its first solve, the look-ahead
named in one schedule the seven counter registers that the Tcl package had
promoted one solve at a time and the register that its ninth solve still
asked for.

A proof that uses a folded term is reported as a ``shortfall``, since no
timer path confirms a folded term. A failing pin without a proof is a
``shortfall`` as well, with the target, the realized shift and the term that
the next option would break. At the schedule step a failing hold pin without
a proof is left to the stock repair.

Run time
--------

The engine logs the end of each phase and writes each phase's run time to the
schedule's summary (see Exchange formats). The Tcl package adds them to the
step's run times, so ``nsukka_skew.log`` gives ``engine_read``,
``engine_worst_slack``, ``engine_total_slack``, ``engine_rounding``,
``engine_reasons`` and ``engine_look_ahead`` beside ``export``, ``menu`` and
``engine``.

The table below gives the engine's phases on the graphs and menus of the full
core's recorded schedule step (``r1`` to ``r3``), on ``r1`` with its eight
promoted counter registers merged back into ``R`` (``first``, the shape of
the first solve), and on the trim step's graph. Both engines were built from
the same reasons code and run one input at a time on a machine that other
runs shared, so each figure can vary by about a third. The rounded choices,
targets and pin slacks are identical for every input.

=========  =====  ======  ==========================  ===========  ==========  ===========
Input      Nodes  Terms   Reading and LPs (s)         Rounding     Reasons     Look-ahead
                          before / after              before /     before /    after (s)
                                                      after (s)    after (s)
=========  =====  ======  ==========================  ===========  ==========  ===========
first      158    78450   1.8 / 1.8                   417 / 18     15 / 9      61
r1         166    78492   1.8 / 1.8                   305 / 24     15 / 17     27
r2         154    82960   1.0 / 1.0                   163 / 11     11 / 11     6
r3         151    85938   1.5 / 1.4                   106 / 8      12 / 18     12
trim t1    71     35046   0.2 / 0.2                   2.1 / 0.04   0.3 / 0.4   0
=========  =====  ======  ==========================  ===========  ==========  ===========

Before the change, rounding took 95% of each solve. Most of it went to the
joint moves of two nodes, about 11,000 to 17,000 trials, none of which
improved the rounded set on these inputs, and to journals kept in balanced
trees. About half of the terms are left out of the trials on these graphs.

In the recorded step the schedule step took 5,014 s: 953 s of export, 286 s
of menu and 3,557 s of engine, over twelve solves, nine of them in the first
round for one promoted register each. With the look-ahead the first round
solves twice, and the second solve keeps the first solve's timing sessions and
times only the nodes whose launch and capture points changed.

On the L2 slice's first graph (252 nodes, 598,526 terms, 12,566 pins and
2,058 options, with 3,938 failing pins) the engine ran as below at 3 threads,
one run at a time on a shared machine. Rounding takes 19,712 trials in both
builds. The older build re-times every term of each node that a trial moves,
and the trials that move ``R`` re-time its 117,644 terms that are not inert.
That makes 1.8 billion term re-timings in all. The newer build makes 894
million term evaluations, about 45,000 a trial, and its reasons share the
figures of the rounded schedule between chunks. The schedule is identical
apart from its ``seconds`` lines. In the log, 70 notes of rejected options
differ, because a trial now restores the shifts that it moved exactly. Each
names another term with the same shortfall, or in one case rounds the same
term's figures the other way in the fourth decimal.

==========  ========  ===========  ===========  ========  =========
Build       Read (s)  LPs (s)      Rounding     Reasons   Total (s)
                                   (s)          (s)
==========  ========  ===========  ===========  ========  =========
before      1.6       0.8          65           126       194
after       1.7       0.9          10           45        58
==========  ========  ===========  ===========  ========  =========

Most of the reasons' time on the slice's first solve, before its promotion,
went to ratio searches of the strict certificate system in four chunks
(about 2,900 of 3,030 thread-seconds, nearly all inside GLPK). A proof can
stand only if the first program of its group leaves the term failing, and
that program's optimum does not depend on the starting basis. Each chunk is
therefore probed with its first programs only, and the full search runs
only in a chunk where a proof can stand. A ratio change rewrites only the
changed hold rows and the basic hold columns, so GLPK keeps or drops its
factorization exactly as before. The schedules, promotions and reasons are
byte-identical on the slice's three recorded rounds, its first solve rebuilt
by merging the 19 promoted registers back into ``R``, and the core's three
rounds. At three threads the slice's first solve took 1,420 s before and
42 s after (reasons 1,384 s and 25 s), its rounds 70 to 106 s before and 40
to 52 s after, and the core's first round 212 s before and 82 s after.
