Scheduling engine
=================

The engine (``skew_engine``) reads a graph and an edit menu (see Exchange
formats) and writes a schedule. It knows no design by name.

.. code-block:: text

   skew_engine --graph graph.tsv --menu menu.tsv --out schedule.tsv [--solver lp|flow] [--log FILE]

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

============  ====================================================================
Term          Constraint after shifts
============  ====================================================================
setup kinds   ``SLACK + 0.95·x_capture − 1.05·x_launch ≥ wns`` (the WNS floor)
hold kinds    ``SLACK + 0.95·u_launch − 1.05·v_capture ≥ min(SLACK, 0) − ROOM``
latency cap   ``LAT_SLOW_k + x_k ≤ latency_max`` for every scheduled node
spread cap    ``max − min of (LAT_SLOW_k + x_k) ≤ spread_max`` over scheduled nodes
bound         ``LO_k ≤ x_k ≤ HI_k``, with ``x_R = 0``
============  ====================================================================

The factors are the graph's derate parameters (0.95 and 1.05 above). With
every shift at zero each hard term holds by construction.

Steps
-----

Feasibility
   The hard terms (hold, caps and bounds) are checked at zero shift, and a
   Bellman–Ford pass with early cycle detection runs on their difference
   graph. A violated term or a negative cycle is an export defect and stops the
   engine with exit code 1.

Worst slack
   The engine maximizes ``β`` such that every setup term, less ``β``, holds
   after shifts. With unit factors this is a minimum cost-to-time ratio cycle,
   found by Howard's policy iteration and checked by Lawler's bisection. With
   the derates the same problem is solved as a linear program. The limiting
   terms are fixed at ``β``, and the step repeats on the rest while ``β < 0``
   (iterated minimum balance).

Total slack
   Every setup pin in the window gets ``t_p ≤ 0`` and ``t_p ≤`` each of its
   terms after shifts. The engine maximizes the sum of ``t_p`` over all pins
   and modes, less ``shift_cost`` per nanosecond of absolute shift. No pin may
   fall below ``wns``. With unit factors this is a min-cost tension problem,
   solved as the dual of a min-cost flow by LEMON's network simplex
   (``--solver flow``). Otherwise, and by default, it is a linear program
   (``--solver lp``, GLPK through LEMON). In the trim step each hold pin that
   fails at zero shift gets a shortfall variable ``h_p ≥ 0`` whose hard bound
   becomes ``SLACK + h_p ≥ 0`` after shifts, and ``hold_weight·h_p`` is
   subtracted from the objective, so a fixable hold miss is always fixed.

Quantization
   Each node takes one menu option or none. Targets are rounded node by node,
   largest shift first, to the option whose shift lies nearest the target on
   the side that keeps every term at both corners, the WNS floor and the
   predicted pin sum. The option's ``disturb`` shifts are applied to the nodes
   it disturbs, ``R`` included. At the schedule step every setup term keeps
   ``setup_guard`` of margin where its slack before allowed it. An option
   whose fanout exceeds 8 or whose typical clock slew exceeds 0.150 ns is
   never chosen, and ``edit_cost`` is charged for each chosen option.

Reasons
-------

Reasons are derived after the rounded schedule, for every pin that still
fails:

* ``cycle``: the engine solves the system of the pin's own term at zero slack
  together with every other hard and setup term at its current bound, and
  takes the Farkas multipliers of the infeasible system. The certificate lists
  the terms with positive multipliers. For a hold term it prints the ratio
  within ``[RATIO_LO, RATIO_HI]`` that is most favourable to the schedule, and
  the certificate stands only if its weighted sum stays negative with that
  ratio and no margin. With unit factors the multipliers are all 1 and the
  certificate is a cycle of paths.
* A certificate that passes through ``R`` stands only where it enters and
  leaves ``R`` at the same point (register or port). Otherwise each register
  where it does not is written as a ``promote`` record, and no certificate is
  given for the pin in this round.
* ``latency_cap``, ``spread_cap`` and ``dont_touch`` name the bound that the
  multipliers use in place of a path.
* ``shortfall``: a target that rounding or the menu did not realize, with the
  target, the realized shift and the term that the next option would break.
* ``unscheduled``: the pin's failing path runs between two registers of
  ``R``, which the tool does not schedule, so no shift changes it.
