cluster-eco-1: the top's timing ECO on cluster-route-9, changed nets only
=========================================================================

The top's ECO stage (``flow/route_hooks/eco.tcl`` with the top's hooks ``flow/fsc_cluster/eco_route.tcl`` and ``flow/fsc_cluster/eco_clock_leaves.tcl``) on cluster-route-9's routed and filled database, with the partition's final views, at 12 threads, with ``ECO_REROUTE=touched``: only the wires of the nets that the repairs change are removed and routed again. It was run through ORFS's ``run`` target with the settings that the recipe of ``build/fsc_cluster/results/5_route.odb`` passes when ``CLUSTER_ECO_STAGE=1``.

Its aim was cluster-route-9's open items at sign-off: hold -6.7 ps at FF at 22 texture return inputs, 159 pins over the slew limit at SS (the inputs of wire and port buffers on long nets, worst ``wire8725/A`` at 608 ps behind ``load_slew8726``), and 141.4 ps of clock slew at TT at ``u_reset_sync/g_user[3].ring_copy``, whose clock came over 112 um of wire from one placement buffer (``max_length8754``), itself 85 um from its ``ring_clk`` leaf buffer.

What the session did, from its log::

   TIMING 5_4_eco_before slow setup_wns=2.0 setup_tns=0.0 hold_wns=12.9 hold_tns=0.0
   TIMING 5_4_eco_before fast setup_wns=174.7 setup_tns=0.0 hold_wns=-6.1 hold_tns=-33.1
   [INFO FLW-0982] ECO clock leaves: 10 buffers on the ring_clk tree.
   [INFO RSZ-0034] Found 320 slew violations.
   [INFO RSZ-0038] Inserted 138 buffers in 168 nets.
   [INFO RSZ-0046] Found 303 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 161 hold buffers.
   [INFO RSZ-0034] Found 60 slew violations.
   [INFO FLW-0962] ECO: 596 new, moved or resized instances, 1146 nets changed, 0 wires removed.
       Completing 10% with 0 violations.
       Completing 20% with 95903 violations.
       Completing 30% with 454508 violations.

The timer's figures before the repairs (hold -6.1 ps at FF) agree with sign-off's -6.7 ps within the 0.6 ps of the session's single extraction. The clock leaf pass put ten ``BUFx12`` buffers on the four ``ring_clk`` leaf nets and their new branches, so that no register stands more than 40 um of Manhattan distance from its driver; the clk tree was left as it is. The first try stopped in legalization (DPL-0036 on four of repair's wire buffers, which fall over the partitions where no row is); the stage now passes the level's ``DETAIL_PLACEMENT_ARGS`` (200 um at the top) to the legalizer.

As in the partition's seq-route-3, the repairs had already removed the changed nets' wires (``0 wires removed``), and the detailed router's first iteration went from no violation at 10% to 454,508 at 30% at 16 GB. It was stopped there, about 30 minutes into the route. The cause is not known. The top's ECO now routes every signal net again (``CLUSTER_ECO_REROUTE = all``, the partition's way since seq-eco-1); that is run cluster-eco-2.
