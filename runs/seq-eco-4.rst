seq-eco-4: the partition's timing ECO in rounds on seq-route-7's routed database
=================================================================================

seq-route-7's ECO repaired setup to +15.0 ps on its own estimates, then routed every signal net again and did not time the result, so the partition ended at -21.1 ps in the flow's final report and -10.4 ps in sign-off, with slew over 320 ps at 64 pins at SS, 13 at TT and 14 at FF. The ECO stage (``flow/route_hooks/eco.tcl``) now runs in rounds, one a session (``eco_rounds`` in ``flow/flow.mk``): each round times its routed input on the extracted parasitics against the stage's targets (setup and hold slack of at least 3 ps and 2 ps, no pin over 300 ps of slew) and either passes it on unchanged (``met``), meets the targets by changing the threshold flavour of cells on the failing setup paths without moving a wire (``swapped``), or repairs and routes every signal net again (``routed``), which the next round times. At this run a routed round was never meant to be the last: after ``ECO_ROUNDS`` (4) the stage failed unless ``ECO_ALLOW_UNMET=1``, and with that switch the rule of this run's commit (b31f6ff) copied the last round's output to the final stage even when that round had repaired and routed again, so untimed. Since commit 71e09ae the last round (``ECO_ROUNDS``) only times its input; if the input misses the targets it is read as ``unmet``, the stage fails, and ``ECO_ALLOW_UNMET=1`` passes on that timed input, so only a database that a round has timed reaches the final stage.

This run took seq-route-7's ECO result as its first round (the same script part, run at 8 threads) and ran the later rounds at 12 threads, by hand with the rule's commands: round 2 with the script of commit b31f6ff less its wire slew part (``eco_rc_nets.tcl``), rounds 3 and 4 with that commit's script. The final stage, the views (one corner a session) and the GDS followed with the rule's commands.

Round 2
-------

Its input read setup -11.3 ps, hold +1.7 ps and 93 pins over 300 ps of slew in the flow's timer (sign-off had read -10.4 ps on the same database). It repaired 43 slew violations (38 buffers), 57 setup endpoints and 36 hold endpoints, 84 changed cells in all.

- With only the 151 changed nets routed again (``ECO_REROUTE=touched``), the detailed router read no violation at 20% of its first iteration and 1,068,297 at 30%, as in seq-route-3's ECO and cluster-eco-1. Every other signal net kept its wires, and all 151 changed nets had lost theirs before the router started. The run was stopped; the cause is not found, and later rounds route every signal net again (``ECO_LATER_REROUTE=all``).
- With every signal net routed again, the router ended with no violation after 16 iterations (about 75 minutes at 12 threads, 26 GB). The session's own extraction afterwards read setup +9.7 ps and hold +8.5 ps, with 82 pins still over 300 ps of slew.

The slew pins hung on six nets whose wire, not their driver, makes the slew: ``net2847``, an INVx13 at 21 ps of output slew driving 49 of the write-back's entry selects over about 30 by 30 um, with up to 358 ps at its far loads, and five of the group table's 12-load nets at 313 to 341 ps. ``repair_design``, whose estimates for the nets that it works on come from placement, found nothing on them. A new part of the ECO (``flow/route_hooks/eco_rc_nets.tcl``) takes each net with a load over the target on its extracted parasitics, groups the loads farther than 10 um from the driver, farthest first, within 12 um of each other, and puts a BUFx6f on the way to each group, halfway when the group's centre is more than 20 um away.

Round 3
-------

Its input read as round 2's session had read it after routing. The new part split six nets with 18 buffers (``net2847``: 6 buffers, at 379 ps at the fast corner), ``repair_design`` then found 9 slew violations (7 buffers) and hold repair 14 endpoints (14 cells); setup needed nothing. 42 changed cells; every signal net was routed again, with no violation after 16 iterations (85 minutes at 12 threads, 26 GB). Its session read setup +11.5 ps, hold +8.1 ps at FF and 14 pins over 300 ps after routing; cells 53,425, cell area 7,608 um2.

Round 4
-------

Its input read setup +11.5 ps, hold +8.1 ps and 14 pins over 300 ps of slew, the figures that round 3's session had read after routing, so the target missed on slew alone. It split one more net (``u_operand_collector/net13331``, 105 loads, 305 ps, 4 buffers) and was stopped before its router, since its routing and a fifth round would not have ended within the session. Round 3's database, which round 4 had timed, went on to the final stage as the partition's layout by hand. The rule of commit b31f6ff with ``ECO_ALLOW_UNMET=1`` would instead have taken round 4's routed and untimed output; the rule since commit 71e09ae, with ``ECO_ALLOW_UNMET=1``, takes round 3's database as this run did. It went on with 14 pins over the 300 ps target: all loads of ``u_operand_collector/net13331`` at FF, at 300.3 to 304.8 ps (the flow's extraction with sign-off's FF Liberty), under Liberty's 320 ps; none at SS.

Sign-off
--------

``signoff run signoff/fsc_seq.toml --only slack,electrical,clocks`` on the final database, with the partition's pending rows for setup and slew still in place::

   FAIL  electrical   13 of 14 items passed, 390 s
           fail pending/slew/*: nothing fails under the pending row fsc_seq:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed, 392 s
           fail pending/setup/func/SS: nothing fails under the pending row fsc_seq:slack:setup/func/SS: remove the row

Every timing item passes: setup +11.5 ps at SS (+131.7 ps at TT, +160.9 ps at FF), hold +8.5 ps at SS, +11.9 ps at TT and +8.1 ps at FF, and no pin over 320 ps of slew at any corner in either mode. Both rows are removed. The run's clocks check was stopped unread when the whole sign-off run started.

Then ``signoff run signoff/fsc_seq.toml --record`` (10 jobs, 27 minutes) on the same final database::

   OPEN  ir           0 of 2 items passed, 1226 s
           fail drop/VSS: 0.43457 % (at most 0.4), 3.04 mV at delaybuf_13_clk (77.814, 73.71)
           fail drop/VDD: 0.42914 % (at most 0.4), 3 mV at u_return_queue/g_macro[3].u_ram (126.976, 47.952)
   SIGNOFF OPEN fsc_seq (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

slack, electrical, clocks (16 of 16), DRC, LVS, routing, bench, gate-level simulation, mutants and equivalence pass; the figures are in ``runs/signoff.csv``. A first whole run, started before the two rows were removed, was stopped.

The project's measures on this database and cluster-eco-2's: the SLVT share is 8.5% (4,530 of 53,425 cells); flat setup -33.1 ps at SS at 251 endpoints, from the top's ``u_quad_distributor/launch_valid[0]`` into ``u_seq0``'s bank 0 data registers (seq-route-7 with cluster-route-9: -50.0 ps at 198), flat hold -1.7 ps at FF at 2 scan inputs in the top (-6.4 ps at 10); the clock measure reads 366 ps inside a partition against 350 ps, link skew 66.6 to 86.3 ps at SS and 73.7 to 87.9 ps at FF against 15 ps, and ``ring_clk`` skew 154.2 ps at SS against 100 ps, with the flat insertion (593.7 ps) and ``clk`` skew (96.7 ps) passing. cluster-eco-2 was built on seq-route-7's views and has not been timed again on these.
