cluster-eco-3: the top's ECO rounds 2 and 3 on seq-eco-4's views
================================================================

cluster-eco-2's first ECO round (its routed output, ``5_4_eco_1.odb``, built on seq-route-7's views) went on through two more rounds of the top's ECO stage (``eco_rounds`` in ``flow/flow.mk``, ``flow/route_hooks/eco.tcl`` with the top's hooks ``eco_route.tcl``, ``eco_clock_leaves.tcl`` and ``eco_link_clocks.tcl``), now on the final views of seq-eco-4's partition (one Liberty corner a session) and at 12 threads. Both rounds ran by hand with the rule's commands and settings from a copy of the committed ``flow/`` tree, round 2 at commit cdae910 and round 3 at commit e447c6a and again at 1f968cc, as ``ECO_ROUNDS=3`` with ``ECO_ALLOW_UNMET=1`` would run them, so that round 3 only timed. The final stage (``do-5_route.sdc``, ``do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report``, ``do-gds`` with seq-eco-4's GDS merged) and ``make power-sources`` followed on round 3's database.

Round 2
-------

A first start at commit 71e09ae was stopped at the detailed router: its log showed that the ``ring_clk`` leaf repair had moved none of the reset synchronizer's ring copies, since each stood within reach of the last of cluster-eco-2's chain buffers in front of it. From commit cdae910 the repair measures a register's distance from the tree's own leaf buffer, through the buffers that an earlier round put in. The second start's session, from its log::

   TIMING 5_4_eco_before slow setup_wns=3.4 setup_tns=0.0 hold_wns=14.1 hold_tns=0.0
   TIMING 5_4_eco_before fast setup_wns=177.6 setup_tns=0.0 hold_wns=0.4 hold_tns=0.0
   [INFO FLW-0963] ECO routed input: setup 3.4 ps, hold 0.4 ps, 112 pins over 300 ps of slew and 7 more on do-not-touch nets (targets 3 ps, 2 ps).
   [INFO FLW-0991] ECO clock leaves: 4 registers onto the partitions' ring_clk trunks, 11 buffers without a load removed.
   [INFO FLW-0986] ECO link clocks: link 0, 269 registers at 278.8 ps after u_seq0/clk.
   [INFO FLW-0986] ECO link clocks: link 1, 269 registers at 301.1 ps after u_seq1/clk.
   [INFO FLW-0986] ECO link clocks: link 2, 269 registers at 283.2 ps after u_seq2/clk.
   [INFO FLW-0986] ECO link clocks: link 3, 269 registers at 292.7 ps after u_seq3/clk.
   [INFO FLW-0987] ECO link clocks: link 0, 2 buffers, 295.8 ps after u_seq0/clk (target 301.1 ps).
   [INFO FLW-0987] ECO link clocks: link 2, 3 buffers, 307.1 ps after u_seq2/clk (target 301.1 ps).
   [INFO FLW-0987] ECO link clocks: link 3, 3 buffers, 305.4 ps after u_seq3/clk (target 301.1 ps).
   [INFO FLW-0969] ECO wire slew: 15 buffers on 11 nets.
   [INFO RSZ-0034] Found 206 slew violations.
   [INFO RSZ-0039] Resized 75 instances.
   [INFO RSZ-0038] Inserted 179 buffers in 137 nets.
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0046] Found 45 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 19 hold buffers.
   [INFO FLW-0962] ECO: 308 new, moved or resized instances, 544 nets changed, 40195 wires removed, 40743 signal nets without a wire.
   [INFO DRT-0199]   Number of violations = 8004.    (first iteration)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 16)
   TIMING 5_4_eco_after slow setup_wns=-4.5 setup_tns=-4.5 hold_wns=9.8 hold_tns=0.0
   TIMING 5_4_eco_after fast setup_wns=181.0 setup_tns=0.0 hold_wns=0.9 hold_tns=0.0
   CLOCK 5_4_eco_after clk slow registers=7229 insertion_min=491.2 mean=509.3 max=554.2 skew=63.0
   CLOCK 5_4_eco_after ring_clk slow registers=49 insertion_min=146.9 mean=151.9 max=177.0 skew=30.0
   CLOCK 5_4_eco_after ring_clk fast registers=49 insertion_min=95.6 mean=99.7 max=117.2 skew=21.6
   AREA 5_4_eco_after cells=33381 cell_area=5739 utilization=77.2

The four ring copies (``u_reset_sync/g_user[0..3].ring_copy``) moved onto the trunks ``partition_ring_clk_u_seqK_net``, 3.5 to 5.2 um from the trunk buffers, and the 11 chain buffers went; the ``ring_clk`` skew among the top's 49 ring registers fell from 152.2 to 30.0 ps at SS. The detailed route took 1 h 50 min (peak 30.6 GB), the project's CI run sharing the machine for its first 80 minutes; the round took 2 h in all. The one setup endpoint under zero after routing, -4.5 ps at SS, is ``u_fetch_crossbar/request_row[22]``, fed straight from ``u_seq2``'s pin ``fetch_req_pc[8]`` over 32.5 fF, with 245 ps of slew at its input and 50.1 ps of setup time; no other cell on the path can change.

Round 3
-------

Timing only (``ECO_TIME_ONLY=1``). At commit a028012 and at 9108ff8 the flavour swaps found nothing to change: the first left registers out altogether, the second took the path's last pin for its endpoint, while a path's pins run from the endpoint back. At commit e447c6a the swap took the capturing register to ``SDFHx1_ASAP7_75t_SL``::

   [INFO FLW-0963] ECO routed input: setup -4.5 ps, hold 0.9 ps, 12 pins over 300 ps of slew and 6 more on do-not-touch nets (targets 3 ps, 2 ps).
   [INFO FLW-0963] ECO after 1 flavour swaps: setup 4.6 ps, hold 0.9 ps, 12 pins over 300 ps of slew and 6 more on do-not-touch nets (targets 3 ps, 2 ps).
   [INFO FLW-0992] ECO: 1 cells swapped to SLVT gain setup and keep hold and slew; they stand.
   TIMING 5_4_eco_timed slow setup_wns=4.6 setup_tns=0.0 hold_wns=9.8 hold_tns=0.0
   TIMING 5_4_eco_timed fast setup_wns=181.0 setup_tns=0.0 hold_wns=0.9 hold_tns=0.0

The round read its input as ``unmet`` (hold 0.9 ps against the stage's 2 ps target, 12 pins over its 300 ps slew target) and wrote its session's database with the swap. That session had extracted parasitics, which drops the router's patch wires, and the first final database built on it failed sign-off's routing check (below). From commit 1f968cc a round that routes nothing writes no database of its own: it lists its swaps (``5_4_eco_3.swaps``), and ``flow/route_hooks/eco_apply.tcl`` writes them onto a fresh reading of the round's routed input. Round 3 ran again so, in a second checkout of that commit with its own ``build/fsc_cluster`` (the partition's build linked in), with the same figures and the one swap (``u_fetch_crossbar/request_row[22]$_DFF_P_`` to ``SDFHx1_ASAP7_75t_SL``); round 2's routed output with that swap is the top's routed database for the final stage, which followed in that checkout with the same commands, and the final database, its netlist, parasitics and GDS went to the build afterwards.

The final stage read setup +4.6 ps at SS and hold +0.9 ps at FF (``TIMING 6_final``), 33,381 cells (3,805 of them SLVT, 11.4%, ``make slvt-share``) and 5,739 um2 of cell area, the same on both final databases.

Picture
-------

.. image:: cluster-eco-3-block.png

The top's cells and macros with each partition's own cells drawn into its outline, from the partition's final database and the top's first one, whose cells and placement are the final one's (``build/block.png``, drawn with that rule's commands run one by one: ``make build/block.png`` itself would first have run the stages whose stamps are out of date). A first call of ``make build/block.png`` did start the partition's ECO stage on its stale stamps; it was stopped within its first round's timing, before it wrote a database.

Measures
--------

The project's flat timing and clock measures (the scripts of ``make flat-timing`` and ``make clock-tree``, run with their commands at both corners) on seq-eco-4's and cluster-eco-3's final netlists and parasitics::

   FLAT slow setup wns=-0.0321 tns=-2.4210 violations=213
   FLAT slow hold wns=0.0119 tns=0.0000 violations=0
   FLAT fast hold wns=-0.0006 tns=-0.0006 violations=1
   CLOCK slow clk all insertion=0.6000 sinks=44657 limit=0.5950
   CLOCK slow clk all skew=0.0889 flops=44605 limit=0.1000
   CLOCK slow clk u_seq0 pin=0.2180 limit=0.2450
   CLOCK slow clk u_seq2 pin=0.2332 limit=0.2450
   CLOCK slow clk u_seq3 pin=0.2335 limit=0.2450
   CLOCK slow clk u_seq3 inside=0.3665 flops=9344 limit=0.3500
   CLOCK slow ring_clk all skew=0.0889 flops=393 limit=0.1000
   CLOCK fast clk all skew=0.0915 flops=44605 limit=0.1000
   CLOCK fast ring_clk all skew=0.0596 flops=393 limit=0.1000
   CLOCK slow clk u_seq0 link=0.0723 limit=0.0150
   CLOCK slow clk u_seq1 link=0.0677 limit=0.0150
   CLOCK slow clk u_seq2 link=0.0641 limit=0.0150
   CLOCK slow clk u_seq3 link=0.0548 limit=0.0150
   CLOCK fast clk u_seq0 link=0.0775 limit=0.0150
   CLOCK fast clk u_seq1 link=0.0744 limit=0.0150
   CLOCK fast clk u_seq2 link=0.0712 limit=0.0150
   CLOCK fast clk u_seq3 link=0.0740 limit=0.0150

Against seq-eco-4 with cluster-eco-2:

- ``ring_clk`` skew 88.9 ps at SS and 59.6 ps at FF, from 154.2 and 100.4 ps: the top's ring registers now span 198.2 to 227.4 ps at SS, the latest being the ring copies beside ``u_seq2`` and ``u_seq3``, whose ``ring_clk`` pins read 228.2 and 228.3 ps, and the partitions' own ring registers end at 287.1 ps.
- Link skew 54.8 to 72.3 ps at SS and 71.2 to 77.5 ps at FF, from 66.6 to 86.3 and 73.7 to 87.9 ps. The widest is u_seq0's quad link at SS: round 2's session put its ``g_link[0]`` registers 295.8 ps after the partition's pin before routing (target 301.1 ps; the hook stops within half a buffer's delay), and the partition's bank 1 data registers behind the quad pins up to 376 ps after it.
- ``clk`` skew 88.9 ps at SS and 91.5 ps at FF, from 96.7 and 96.8 ps.
- The flat insertion rose from 593.7 to 600.0 ps, against 595 ps. The partition's own share is unchanged (366.5 ps from its pin), but the trunk to ``u_seq2`` and ``u_seq3`` now reads 233.2 and 233.5 ps at SS, from 226.8 and 227.2 ps, while ``u_seq0`` and ``u_seq1`` stay at 218.0 and 218.5 ps. The round routed every signal net again, the trunk's among them; the cause of the 6.4 ps was not traced further. This target was met before the round and is now missed.
- Flat setup -32.1 ps at 213 endpoints, from -33.1 ps at 251: the same path, from ``u_quad_distributor/launch_valid[0]`` through ``u_seq0``'s ``quad_valid`` input buffer (``input890``, 86 um inside the pin, 268 ps of slew at its input) into bank 0's data registers. Flat hold -0.6 ps at FF at one scan input (``u_fetch_crossbar/g_sequencer[0].tag_group_first[3]``), from -1.7 ps at 2.

A trial in the measures' own sessions (``FLAT_CASE=runs/cluster-eco-3/south_trunk_slvt.tcl``), with the south trunk's three buffers (``partition_clk_south``, ``partition_clk_u_seq2``, ``partition_clk_u_seq3``) at SLVT, the same footprint and pins: flat insertion 586.5 ps, ``clk`` skew 82.4 ps at SS and 87.0 ps at FF, the trunk to ``u_seq2`` and ``u_seq3`` 220.4 and 220.7 ps, link skew unchanged at u_seq0 (72.3 ps), flat setup -35.0 ps at 286 endpoints. It is not in the layout; the sign-off run below was already under way on this database.

Sign-off
--------

``signoff run signoff/fsc_cluster.toml --record`` (8 jobs) on the first final database, the one whose timing-only round had dropped the router's patch wires; cells, placement, routes and grid are those of the final database::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 68 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  structure    6 of 6 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 295 s
   PASS  coverage     3 of 3 items passed, 329 s
   PASS  crossings    6 of 6 items passed, 358 s
   PASS  parasitics   3 of 3 items passed, 441 s
   OPEN  electrical   7 of 13 items passed, 443 s
   PASS  corners      11 of 11 items passed, 445 s
   PASS  slack        36 of 36 items passed, 446 s
   PASS  grid         7 of 7 items passed, 458 s
   PASS  bench        16 of 16 items passed, 552 s
   PASS  rtl          6 of 6 items passed, 870 s
   PASS  power        4 of 4 items passed, 990 s
   PASS  macros       11 of 11 items passed, 1124 s
   PASS  gatesim      24 of 24 items passed, 1160 s
   PASS  exceptions   3 of 3 items passed, 2242 s
   PASS  clocks       16 of 16 items passed, 2243 s
   PASS  constrained  19 of 19 items passed, 2246 s
   PASS  sdc          21 of 21 items passed, 2287 s
   FAIL  lvs          6 of 7 items passed, 2414 s
   FAIL  routing      5 of 19 items passed, 3368 s
   PASS  mutants      2 of 2 items passed, 3709 s
   FAIL  drc          2 of 8 items passed, 6104 s
   OPEN  ir           0 of 2 items passed, 8506 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fsc_cluster (not signed off): 23 passed; failed: routing, drc, lvs; open: ir, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Routing (32,634 M2 and 11,121 M3 and M4 minimum-area misses and 3,552 corner-spacing ones, with the check's note that no wire has a patch), LVS (one M2 shape of the database missing from the GDS) and DRC (33,840 V1 enclosures by M2, 546 M3 and 62 M2 corner spacings and 5 more) fail on the missing patches; the ECO rule since commit 1f968cc keeps them. The IR drop reads 2.7047% (18.9 mV) on ``VDD`` and 2.712% (19.0 mV) on ``VSS`` against 2.0%, both at ``u_seq2`` (85.27, 92.13 and 91.75 um); on cluster-eco-2 the check read 2.704% and 2.687% there. The check took 2 h 22 min (8,506 s) beside the other run, and the whole run 2 h 25 min. The levels check is open on the partition's OPEN run (seq-eco-4, the IR drop).

``signoff run signoff/fsc_cluster.toml --only lock,placement,parasitics,slack,electrical,clocks,routing,lvs,drc --out build/signoff/fsc_cluster.fix`` (6 jobs) in the second checkout, on the final database (round 2's routed output with round 3's swap, and the final stage on it)::

   PASS  placement    4 of 4 items passed, 44 s
   PASS  parasitics   3 of 3 items passed, 243 s
   OPEN  electrical   7 of 13 items passed, 247 s
   PASS  slack        36 of 36 items passed, 249 s
   PASS  clocks       16 of 16 items passed, 1716 s
   PASS  lvs          7 of 7 items passed, 1743 s
   PASS  routing      6 of 6 items passed, 2017 s

Setup +4.6 ps at SS (``u_fetch_crossbar/request_row[22]``), hold +0.9 ps at FF (the scan input of ``u_output_router/link_valid[3]``), and all 16 clock items pass, the clock slew at TT among them; routing and LVS pass. Its DRC check had not reported when this record was committed. Slew stays open at 6 pins at each corner (27, 27 and 54 on cluster-eco-2): ``output3062`` and ``output3064``, output port buffers on lane links that the repairs may not touch, and ``wire11785``, a repair buffer that the ECO put on the port net ``ring_in_data[5]`` 163 um from its pin. The lock check had nothing to compare in the second checkout; the first run's passed. There is no whole run on the final database, so the top has no verdict.
