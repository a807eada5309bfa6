cluster-route-9: the top with the reset repair, on seq-route-7's partition
=========================================================================

The top from synthesis at commit ab41ae6 (RTL of commit 8c05eca), in the working copy of seq-route-7: ``make place-cluster`` on the placed partition's views, then ``make global-route-cluster detailed-route-cluster final-cluster ROUTED_PARTITION_VIEWS=build/fsc_seq/views_grt``, so that the top's clock tree and routing started on the partition's global-route views while the partition's ECO ran. The final stage merges seq-route-7's final GDS, and the top's sign-off reads the partition's final views. With the default ``ROUTED_PARTITION_VIEWS`` (the final views), ``make`` starts the top's tree only after the partition's final views and builds a slightly different top.

Figures of the flow
-------------------

========================================== ======================= =======================
Figure                                     cluster-route-8         cluster-route-9
========================================== ======================= =======================
clk insertion max / skew at 4_cts (SS)                             571.9 / 75.4 ps
partition clock pins at 4_cts                                      219.6 to 220.6 ps
setup / hold WNS at 5_1_grt (SS)                                   +3.3 / +10.1 ps
hold WNS at 5_1_grt (FF)                                           +10.0 ps
lane input hold cells at global route                              268
detailed route (12 threads)                74 min, 0 violations    114 min, 0 violations
========================================== ======================= =======================
instruction store bank 0 clock ahead       20 ps                   71.7 ps
setup / hold WNS final (SS)                +33.4 / +0.5 ps         +15.8 / +10.8 ps
hold WNS final (FF)                        -18.2 ps                -3.7 ps
cells / cell area final                    33,863 / 5,756 um2      32,719 / 5,636 um2
========================================== ======================= =======================

The final report times the top on the partition's global-route views, so its figures at the partition's pins are estimates. The instruction store's bank 0 SRAM clock now stands 71.7 ps ahead of its data registers' mean (20 ps in cluster-route-8), and the hold at its write data no longer leads the list.

Project measures
----------------

On the final netlists and parasitics of seq-route-7 and cluster-route-9, run by the measure scripts directly in ``sta`` (``scripts/flat_timing.tcl`` and ``scripts/clock_tree.tcl`` with the ``FLAT_*`` settings of ``flow/measure.mk``), because ``make flat-timing`` would have rebuilt the top's clock tree on the final views::

   FLAT slow setup wns=-0.0500 tns=-2.3101 violations=198
   FLAT slow setup path=1 slack=-0.0500 start=u_quad_distributor/launch_valid[0]$_SDFFE_PP0P_/QN end=u_seq0/g_bank[0].u_bank/data_q[158]$_DFF_P_/D
   FLAT fast hold wns=-0.0064 tns=-0.0198 violations=10
   CLOCK slow clk all insertion=0.5937 sinks=44657 limit=0.5950
   CLOCK slow clk all skew=0.0965 flops=44605 limit=0.1000
   FAIL CLOCK slow clk u_seq0 inside=0.3664 flops=9344 above 0.350
   FAIL CLOCK slow clk u_seq0 link=0.0861 above 0.015
   SLVT fsc_cluster 3808 of 32719 cells 11.6% limit 28%

The flat setup miss is the partition's own reset path (seq-route-7), entered from the quad link: ``launch_valid`` drives the partition's ``quad_valid`` into the same group table and write-back logic. The block's LEF rule of the hand-off (``make build/handoff/fsc_cluster/fsc_cluster.lef``) passed on this database: 450 ``VDD`` and 451 ``VSS`` shapes on M9, and a pin for each of the 5,591 signal ports.

Not run
-------

The top's sign-off run had not ended when this record was committed, so the top has no verdict on this layout. The project's drop measure of the top, the scan shift simulation and the whole hand-off were not run on it.
