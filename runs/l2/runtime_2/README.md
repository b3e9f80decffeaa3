# Second run-time attempt on the slice

The slice's tool runs were made again on the recorded tree of `l2p2` with
the engine's faster reasons and the bound on the mean arrival (commit
289aac4, with the placement script held at the recorded content, hence
"+uncommitted"). The null run's two steps took 350 s and 250 s, against
2,093 s and 329 s in the first run, at a load of about 5 to 8 on 15
processors, and its timing figures equal the recorded null run's. `null/`
holds its record.

The skew run stopped in round 3 of the schedule step:

    nsukka_skew: r3 K277: O3475 clone, shift 0.2156 and 0.0794 ns against 0.1769 and 0.0646 ns, ...; outside its menu entry
    nsukka_skew: r3 G1: O10 remove, shift -0.2379 and -0.1015 ns against -0.2264 and -0.0990 ns, ...; realized
    [ERROR ODB-0440] Attempt to connect iterm u_miss.g_entry\[6\].u_gate/CLK to a null net
    Error: post_cts_step.tcl, 14 nsukka_skew: undoing O3475 at K277 failed: ODB-0440

Undoing the clone met the gate's former clock net, which a later move at
G15 in the same round had deleted: the clone's snapshot recorded every pin
on the gate's `test_mode` net, and the undo order compared listed nets
only. The package's `undo` test reproduces it, and the fix (snapshots of
the pins on their nets only, and an order that follows chains) landed after
this attempt. Before it stopped, the rounds began at setup TNS
−535.83, −426.26 and −322.58 ns in the tool's own placement-estimated
timing, with 73 and 112 edits applied in rounds 1 and 2. The run has no
routed figures, so the run-time bar is not judged by this attempt.

## Schedule step with the undo fix

The skew run was started again at commit d73afe6, with the undo fix, on the
same tree, and its schedule step finished: three rounds with 73, 106 and 162
edits applied, none left out, and estimated setup TNS −535.83 ns at the
start and −216.76 ns at the end of the step. It took 1,261 s at a mean load
of about 3 (export 245 s, menu 294 s, engine 153 s of which reasons 101 s).
The step's own check found no register on a port path beyond the limit
(worst `u_memory.request_address[30]`, −0.293 ns from the mean against
0.476 ns). The rest of the run (routing, wire stage, trim step) had not
finished when this record was written, so the run has no routed figure,
trim time or bars yet.
