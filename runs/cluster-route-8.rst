cluster-route-8: the top on seq-route-6's views, with the new grid and repair at global route
=============================================================================================

The top from synthesis to its final database and GDS on seq-route-6's views, in the same clone (commit 7125fc7 with the changes of commit 1e4d4fa), placement at 8 threads, tree and global route at 6, detailed route at 12. Before it, the grid and the repair after global routing were tried on release 1.0's placement of the top and release 1.0's partition views (clone of commit 80b0de0, the top's flow changed alone), judged at global route.

Trials at global route, on release 1.0's views
----------------------------------------------

Release 1.0 (cluster-route-7) read -26.9 ps of setup at SS at global route and -60.1 ps once routed; its setup repair there had stopped with ``RSZ-0074`` and left 213 of 215 endpoints unrepaired.

1. The grid of cluster-ir-1's trial J (M7 pairs every 5.4 um over all four partitions) with the repair restarted after each stop: the repair stopped on ``u_output_router/_0006_`` in each of four rounds, so the route of that net missed its pins from the start. Lane links running 60 um or more along the row channel: 200 (none in release 1.0), up to 296 um, and setup -148.2 ps at SS and -56.0 ps at FF at the north lane output ports (``u_seq0/lane_operand_data[28]`` drove 92.8 fF). The added M7 pairs over the south partitions stand where the north partitions' lane links cross.
2. M7 pairs added over the north partitions only; each net whose route misses pins kept from buffering and the repair started again: 19 such nets in the slew repair alone (2- and 3-pin nets of the quad distributor, the output router, the texture router and the ring node), then the setup repair stopped on a pin swap on a kept net (``ODB-0372``). Stopped.
3. Slew and setup both repaired on placement estimates: 59 endpoints found against 288 on the routes, and global routing read -80.8 ps at SS (the fetch crossbar's rotation select, through a chain of 12 slew buffers). Overflow 315 and no lane detour.
4. Taken: slew repaired on placement estimates, setup on the routes' parasitics with the moves that build no buffer tree (``-sequence unbuffer,vt_swap,sizeup,swap,clone``): 287 endpoints found, setup -2.8 ps at SS at global route, hold +12.8 ps, overflow 315, no lane detour.

Figures
-------

=============================================== ========================= =========================
Figure                                          cluster-route-7 (rel. 1.0) cluster-route-8
=============================================== ========================= =========================
partition views                                 seq-route-5               seq-route-6
setup WNS at 5_1_grt (SS)                       -26.9 ps                  -3.8 ps
global route wire overflow                      414                       440
lane links 60 um or more along a channel        0                         2 (322 um in all)
detailed route violations at the end            0                         0
detailed route time, peak memory                29 min, 23.4 GB           74 min, 31.1 GB (beside the partition's sign-off)
setup WNS final (SS)                            -60.1 ps                  +33.4 ps
hold WNS final, SS / FF                         +3.1 / -8.9 ps            +0.5 / -18.2 ps
clk insertion max / skew final (SS)             567.2 / 68.8 ps           575.8 / 64.2 ps
slew pins over 320 ps at SS (flow's report)     260                       129
cells / cell area                               33,569 / 5,718 um2        33,863 / 5,756 um2
=============================================== ========================= =========================

Setup now meets with 33 ps to spare. Hold at FF misses at the instruction store's bank 0 SRAM write data pins (-18.2 ps at ``wd_in[14]``, 8 pins under zero, then -1.9 ps at the texture port), the same place as in release 1.0 (-8.9 ps): that SRAM's clock stands only 20 ps ahead of its data registers' mean at global route, against 57 to 76 ps for banks 1 to 3, and the hold margin given at global route did not survive routing. The top has no timing ECO on its routed database in this flow (``CLUSTER_ECO_STAGE`` stays 0), which is where this would be repaired.

The worst slew pins are the same as in release 1.0 (``wire9391/A`` at 478 ps, ``wire9394/A`` at 473 ps), inputs of the placement's wire buffers that the slew repair on placement estimates does not see as over the limit.

Sign-off and the project's measures
-----------------------------------

``signoff run signoff/fsc_cluster.toml --record`` on the final database, beside the partition's run::

   FAIL  drc          3 of 4 items passed, 3392 s
           fail rule/M4.W.3: 154 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (306.04, 214.03) ...
   SIGNOFF FAIL fsc_cluster (not signed off): 23 passed; failed: drc; open: ir, slack, clocks, electrical, levels

The 154 markers lie in the four partitions' return queue columns (x = 131 um in the west partitions, 300 to 306 um in the mirrored east ones), vertical M4 edges of 96 nm, four minimum widths: they came with the queue's 0.216 um M5 straps (``QUEUE_COLUMN_POWER=1``) and their V4 vias, by their place and size. The partition's own run passed its ``drc`` check on the windows that it drew, and release 1.0, with 0.12 um straps, had none. Its ``ir`` check stopped on the bump points of release 1.0's grid, which no longer lie on the M9 straps (``power.sources: ['M9', 307.216, 1.061] lies on no wire of VDD``); ``signoff/fsc_cluster.sources.toml`` was then written again from this grid (``make power-sources``) and the check run alone (not ended when this record was written). Slack: hold -18.2 ps at FF (above); clocks: clock slew at TT 135.5 ps at 5 pins of the reset synchronizer; electrical: 127 slew pins at SS; levels: the partition's run is OPEN.

The project's measures on both levels' final databases (``make ir-drop flat-timing clock-tree scan-shift xstate``): IR drop of the top 2.127% (``VDD``) and 2.122% (``VSS``) at ``u_seq2``'s node at 1.25 times the virus power, passing 2.5%, and 2.74% at most with each partition's own worst, passing 3.0%; flat setup -2.5 ps at one endpoint and hold -2.7 ps at SS and -18.2 ps at FF; clk skew 91.1 ps at SS and 95.3 ps at FF (passing 100 ps), insertion 621.0 ps against 595 ps, link skew 65 to 86 ps against 15 ps; scan shift passes on all 112 chains and the four-state reset check passes.

Sign-off's ``ir`` check alone on the new bump points (``signoff run signoff/fsc_cluster.toml --only ir``) had not ended when this record was written; ``fsc_cluster:ir`` in ``signoff/pending`` keeps release 1.0's figure until it has.

.. image:: cluster-route-8-block.png
