# Bounded trim route on the core

The trim step's ECO session used to run a plain `detailed_route` on the
routed block. On the first release's null run it rewired 676 of 27,415 nets
in 1,647 s with no net changed, and the null run's two tool steps took
2,522 s against the 2,400 s bar. The session now destroys the wires of the
changed nets only, routes within `-droute_end_iter 8`, repairs the antennas
of the nets that it rerouted, and is not started at all when no edit is
applied.

## Cause

A fresh `detailed_route` on the routed core found 2,080 markers at its
first iteration without any edit (1,502 Metal2 and 564 Metal1 spacing, 14
Metal3). Every one of them involved a net under a non-default rule, 1,437
a net with the wire stage's `wire_repair_spacing` rule and the rest the
clock tree's rules. With the rules taken off every net in the session, the
same iteration found none. The first three iterations rip up no routed net,
so the markers stayed (2,122, 2,095, 2,093 on the skew run's trim), and the
fourth iteration cleared them by rerouting several hundred untouched nets.
The router also writes back every wire that it loaded, and some come back
encoded in another order with the same shapes, which the first release's
count of rewired nets included.

## Fix

The ECO session takes the non-default rule off every net that keeps its
wire while the router runs and gives it back before the block is written,
and counts a net as rewired only when its shapes changed. Nets over an
antenna rule that the route did not change are marked special, with their
route guides set aside, for one `repair_antennas` call, so diodes go only
to rerouted nets. A trim without edits logs `ECO route: none` and starts
no session.

## Measurement

Both cases ran on copies of the first release's trim inputs
(`skew/trim/work/input.odb` of the skew and null runs, with the skew run's
`trim.edits.tcl`), with `nice -n 19` and 3 threads, while other full-size
work kept the machine's load average between 12 and 16 on 15 cores. The
old session is the first release's `nsukka_skew_eco.tcl` with `-verbose 1`.
Rewired nets were counted again by shapes for the old sessions. Antenna
nets are the router's checker (`check_antennas`), before and after.

| Case | Session | Dirty nets | Nets rewired (shapes) | Router violations | Antenna nets | Detailed route (s) | Session (s) |
|---|---|---|---|---|---|---|---|
| skew trim, 19 edits | first release, 12 threads, logged | 36 | 493 (encodings) | 0 | not counted | 291 | |
| skew trim, 19 edits | first release, 3 threads | 36 | 474 | 0 | 7 → 7 | 671 | 688 |
| skew trim, 19 edits | bounded | 36 | 44 | 0 | 7 → 7 | 351 | 401 |
| null trim | first release, 4 threads, logged | 0 | 676 (encodings) | 0 | not counted | 1,647 | |
| null trim | first release, 3 threads | 0 | 610 | 0 | 4 → 7 | 985 | 1,008 |
| null trim | bounded, session started by hand | 0 | 0 | 0 | 4 → 4 | 0 | 44 |

The trim step starts no session for the null case, so it spends no time in
the router. The bounded skew route spent 140 s in pin access and 16 s in
track assignment before its iterations, whose markers went 44, 18, 18 and
0. None of the rerouted nets broke an antenna rule, so no diode was placed,
and none of the 8 nets rerouted beside the 36 dirty ones carries a
non-default rule.

## Not run

The bounded route was not run inside a full-size flow, so the trim step's
total time, the judge's figures and signoff's antenna count on its result
are not recorded here. The antenna repair was run at full size only on
skew and null inputs that gave it no rerouted net over a rule. It is
exercised on `skew_small` under a planted rule by the package test
`eco_route`.
