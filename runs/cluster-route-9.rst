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
detailed route (12 threads)                74 min, 0 violations    running at this commit
========================================== ======================= =======================
