cluster-ir-1: the top's grid, trials on release 1.0's final database
=====================================================================

Sign-off's ``ir`` check read 7.89% on ``VDD`` and 7.37% on ``VSS`` at ``u_seq0`` on release 1.0's top (cluster-route-7) against 2.0% at the virus power, and the project's measure 6.19% and 5.75% at 1.25 times that power against 2.5%. This run rebuilt the top's grid in place on copies of that final database and solved it again with the project's script, each trial on the same instance powers (release 1.0's ``instances.tsv``, the partition at 61.2 mW at 1.25 times) and the same extraction. Only the grid changed. Every figure is an estimate (SRAM budgets, typical-only SRAM models).

To repeat a trial: ``IR_CASE=runs/cluster-ir-1/regrid.tcl IR_GRID_TCL=<copy of flow/fsc_cluster/pdn.tcl with the lines below> IR_POWERS=<release power>/fsc_cluster/instances.tsv`` with the arguments that ``flow/power.mk`` gives ``scripts/ir_drop.tcl`` for the top; ``IR_SPLIT_PINS=5.4`` adds the split pin shapes (``runs/cluster-ir-1/split_pins.tcl``). Rebuilding release 1.0's own grid this way (trial C0) gave its figures to the last digit.

Cause, in three layers
----------------------

1. **M8 and M9.** Release 1.0 had a VSS and VDD pair of 1.6 um straps every 25 um on each (6% of each layer per net). At M7's 0.401 ohm a square, which sign-off and the script give both layers, a 1.6 um strap has 0.25 ohm per micron, and a partition draws about 87 mA at 1.25 times the virus power from the bumps over and around it. The kit allows at most 2.0 um on M8 and M9 and asks 1.0 um beside straps over 1.0 um wide, but only 0.04 um beside narrower ones, so narrow straps hold the most metal. Trials B, A and D widened the share per net from 6% to 25%, 33% and 46%, and the worst drop at a partition fell from 6.19% to 2.62%, 2.25% and 2.10%, with less and less gained per step.
2. **M7 and the partition's pins.** With M8 and M9 dense, doubling the M7 pairs (trial E, every 5.4 um) took the partitions from 2.10% to 0.90 to 1.31%. Moving the pairs alone, with the same number of straps and vias, also moved the figure: 6.4 um west (trial H) gave 1.68% at the west partitions and 0.98% at the east ones, and a VDD strap over the partition's centre (trial K) 1.01% on ``VDD`` while ``VSS``, whose strap stood 0.67 um further away, read 1.43%. The V6 vias were 442 to 473 per net and partition in each.
3. **How the solver draws a partition's current.** The solver puts one terminal node at the centre of each pin shape of an instance and joins all of them to the instance's node, which draws the whole current (PDNSim's network construction, as the drop shows). The partition's pins are 32 M6 straps per net across its whole width, so its current enters at the middle of each strap and runs along the 0.288 um strap to the nearest M7 pair. That run, up to 5.4 um, is most of the figure once M8 and M9 are dense, and it belongs to the partition: the partition's own run feeds its cells from the same straps, held at the supply. With the straps cut into 5.4 um pieces (``split_pins.tcl``), the current enters wherever a pair lands, and the partitions read 0.07 to 0.22%, the top's own cells at the south edge (input buffers at y = 0.5 um) being then the worst point at 1.3%. That model treats the partition's grid as ideal and is the optimistic bound; whole straps are the pessimistic one. Sign-off reads the partition at the same node (``u_seq0`` at 85.31, 259.37 um in both), so it carries the same term.

Trials
------

Worst drop at 1.25 times the virus power, in percent of 0.70 V, by the project's script; west partitions are ``u_seq0`` (north) and ``u_seq2`` (south), east ``u_seq1`` and ``u_seq3``.

======= ============================================================== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Trial   Grid change against release 1.0                                 VDD                                   VSS
------- -------------------------------------------------------------- ---------------------------------- ----------------------------------
\       \                                                               seq0   seq1   seq2   seq3   spine  seq0   seq1   seq2   seq3   spine
======= ============================================================== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
release M8, M9 pairs of 1.6 um every 25 um                              6.19   5.91   5.59   5.13   3.85   5.75   4.98   5.22   4.89   3.45
B       M8, M9 2.0 um straps, 2.0 um apart (pair every 8.0 um)          2.62   2.48   2.59   2.31   1.53   2.77   2.26   2.49   2.24   1.44
A       M8, M9 2.0 um straps, 1.0 um apart (pair every 6.0 um)          2.25   2.24   2.22   2.06   1.39   2.35   2.07   2.22   2.11   1.37
D       M8, M9 0.44 um straps, 0.04 um apart (pair every 0.96 um)       2.10   2.09   2.10   1.95   1.36   2.21   1.88   2.09   1.91   1.39
E       D, and M7 pairs every 5.4 um everywhere                         1.31   1.03   1.30   0.90   1.14   1.22   1.09   1.08   1.08   1.16
H       D, M7 pairs over the partitions moved 6.4 um                    1.68   0.98   1.67   0.84   1.37   1.63   0.68   1.44   0.72   1.38
I       D, M7 pairs over the partitions in their own grid, not moved    2.10   2.09   2.11   1.95   1.37   2.21   1.88   2.09   1.91   1.39
J       D, M7 pairs every 5.4 um over the partitions only               1.32   1.04   1.31   0.91   1.35   1.23   1.09   1.08   1.08   1.36
K       D, M7 pairs over the partitions with VDD over their centre      1.01   0.80   1.01   0.65   1.37   1.43   0.88   1.32   0.90   1.38
SD      D, partition pins cut into 5.4 um pieces                        0.20   0.12   0.19   0.12   1.33   0.12   0.22   0.11   0.20   1.31
SJ      J, partition pins cut into 5.4 um pieces                        0.13   0.08   0.13   0.08   1.27   0.07   0.15   0.07   0.13   1.27
SK      K, partition pins cut into 5.4 um pieces                        0.18   0.17   0.17   0.18   1.33   0.21   0.14   0.21   0.11   1.26
======= ============================================================== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

Each trial ran in four to six minutes at two threads. Trial I is the control for H and K: the partitions' own grid with the core's positions gives D's figures.

What was taken
--------------

- M8 and M9: 0.432 um straps 0.048 um apart, a VSS and VDD pair every 0.96 um, the first pair centred on the bump pattern's origin as before (``flow/fsc_cluster/straps.tcl``, ``pdn.tcl``). Trial D had 0.44 um and 0.04 um; the flow keeps 8 nm over the deck's 40 nm minimum spacing. The deck's M8 and M9 spacing rules for long edges (S.6 to S.8) and the V8 enclosures are among the rules that stock blocks break, which sign-off does not count; S.1 (40 nm) and the maximum width (2.0 um) are kept.
- M7: the pairs every 5.4 um over the north partitions only. The same over the south partitions, where the north partitions' lane links cross on M7 straight over their pins, sent 200 of the 4,252 lane links 60 um or more along the row channel at global route (up to 296 um, against none on release 1.0), and setup at SS fell to -148 ps at the lane output ports. The added pairs stop at the partition's edges, so the lane pins, which keep clear of the core's pairs only, are reached in the row channel as before.

Trial J's gain at the partitions comes mostly from the third layer above: it halves the longest run along a pin strap from its middle to a pair. By the pessimistic model the top's share at the south partitions stays at trial D's 2.1% and the north partitions' falls to about 1.3%; by the optimistic one every partition is under 0.25% and the top's worst is its own south edge. Sign-off counts a partition at the power of its own run, 1.27 times the script's count at 1.25 times, against a limit 1.25 times lower, so by the pessimistic model its figure at the south partitions would be about 2.7% against 2.0%.

Not run
-------

No trial was routed or timed here; the grid taken is judged in the run that routes it (cluster-route-8). The partition's current was not drawn spread over its pins as its cells draw it; the two models above bound that figure. No trial changed the bumps, which the requirements fix at a 50 um pitch.
