Runs
====

One row for each run that decided something, failed ones too. Figures are at the slow corner (SS, 0.63 V, 100 C). WNS and TNS are setup slack, hold is the worst hold slack (with ideal clocks before a clock tree), overflow is the global router's count of congested gcells (or of wire overflow where named), and area is the standard-cell area. The DRC column is the detailed router's count of violations at its end.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - seq-synth-1
     - fsc_seq
     - 6960bf4
     - synthesis
     -  
     -  
     -  
     -  
     -  
     - 6,357
   * - seq-gp-0
     - fsc_seq
     - trial
     - global placement
     - -230
     -  
     -  
     - placer 12% of tiles
     -  
     - 13,590
   * - seq-place-1
     - fsc_seq
     - 6960bf4
     - placement, 16 groups
     - -11.4
     - -650
     - -14.7
     - 15
     -  
     - 7,345
   * - seq-place-2
     - fsc_seq
     - 03a3a87
     - placement, 12 groups
     - -6.3
     - -134
     - -14.5
     - 218
     -  
     - 6,797
   * - seq-place-3
     - fsc_seq
     - 03a3a87
     - placement and abstract
     - -4.1
     - -19.2
     - -14.9
     - 180
     -  
     - 6,794
   * - cluster-place-1
     - fsc_cluster
     - 03a3a87
     - floorplan, placement did not settle
     -  
     -  
     -  
     -  
     -  
     -  
   * - cluster-place-2
     - fsc_cluster
     - 6d4ca47
     - detailed placement, repair stopped
     - -1,070
     - -1,982,000
     -  
     -  
     -  
     -  
   * - cluster-place-3
     - fsc_cluster
     - 3609727
     - placement, early sign-off
     - -29.6
     - -104
     - -3.2
     - placer 0.12
     -  
     - 5,187
   * - seq-cts-1
     - fsc_seq
     - 28b4dc1
     - clock tree and repair
     - -98.8
     - -132,300
     - 6.2 (FF -1.2)
     -  
     -  
     - 8,020
   * - cluster-route-0
     - fsc_cluster
     - trial outside the flow
     - clock tree and global route
     -  
     -  
     -  
     - 123,946 (CUGR)
     -  
     -  
   * - seq-cts-2
     - fsc_seq
     - 50f1a76
     - placement (seq-place-4, no setup violation), clock tree and repair
     - 14.6
     - 0
     - -4.3 (FF -6.1)
     -  
     -  
     - 7,850
   * - seq-route-1
     - fsc_seq
     - 5d7e912
     - global route and repair; detailed route stopped after 17 iterations
     - -75.2
     - -778
     - -45.0 (FF -49.0)
     - 0
     - 127 (router, not finished)
     - 8,078
   * - seq-route-2
     - fsc_seq
     - 5ca8bbd
     - global route and repair without hold; detailed route stopped after 6 iterations
     - -14.8
     - -33
     - -10.0 (FF -44.1)
     - 277
     - 4,283 (router, not finished)
     - 8,199
   * - cluster-route-1
     - fsc_cluster
     - trial outside the flow, placed partition views
     - placement, clock tree, global route; detailed route stopped
     -  
     -  
     -  
     - 3,154 placed, 24,317 after the tree (CUGR)
     -  
     -  
   * - cluster-cts-2
     - fsc_cluster
     - trial outside the flow, globally routed partition views
     - clock tree, global route
     - -435.0
     - -29,416
     - -31.8
     - 4,415 (CUGR)
     -  
     - 5,642
   * - seq-ir-1
     - fsc_seq
     - trial outside the flow, placed database of seq-route-2
     - static IR estimate and grid trial
     -  
     -  
     -  
     -  
     -  
     -  
   * - cluster-route-2
     - fsc_cluster
     - e7666ac
     - placement, clock tree, global route on the partition's global-route views
     - -484.8
     - -23,147
     - -33.1 (FF -32.8)
     - 2,511 (CUGR)
     -  
     - 5,652
   * - seq-route-3
     - fsc_seq
     - 4716208
     - clock tree with delay cells for hold, global route (3 iterations), detailed route, final database, GDS and views; ECO stage stopped
     - -51.7
     - -826
     - -36.4 (FF -30.4)
     - 117
     - 0
     - 7,890
   * - cluster-route-3
     - fsc_cluster
     - 18a5068
     - detailed route on cluster-route-2's global route, stopped twice for memory
     -  
     -  
     -  
     - 2,511 (CUGR)
     - 10 (router, stopped)
     -  
   * - cluster-route-4
     - fsc_cluster
     - 47bdda2
     - final database, GDS and first sign-off; flat timing and the clock measure
     - -283 (-363 at the lane ports)
     - -23,790
     - -35.9 (SS), -28.9 (FF)
     -  
     - 15 (router, after 20 iterations)
     - 5,652
   * - seq-eco-1
     - fsc_seq
     - 1a2be7f
     - ECO on seq-route-3's routed database, routed again, final database and sign-off
     - -13.7
     - -251
     - met (SS), -13.1 (FF)
     -  
     - 0 (router); patches lost in the written database
     - 7,954
   * - seq-eco-2
     - fsc_seq
     - 7337bcd
     - ECO on seq-route-3's routed database with 15 and 20 ps margins, routed again, final database and sign-off
     - -34.3
     - -1,225
     - met (SS), -7.7 (FF)
     -  
     - 0 (router); routing and lvs pass
     - 8,424
   * - cluster-route-5
     - fsc_cluster
     - 7337bcd
     - again from synthesis to final database, GDS and sign-off; flat timing, the clock measure and scan shift
     - -67.5 (-142 at the lane ports)
     - -1,722
     - -0.3 (SS), -14.4 (FF)
     - 580 (wire, global route)
     - 4 (router, after 20 iterations)
     - 5,745
   * - seq-route-4
     - fsc_seq
     - cc8e478
     - again from synthesis: IR grid, spread lane buffers, scan chains along the clock leaves, lane pins clear of the top's straps; route, ECO at a 10 ps hold margin, final database and sign-off
     - -63.8
     - -886
     - -4.3 (TT), -8.7 (FF)
     - 85
     - 0 (router); routing, drc and lvs pass
     - 7,531
   * - cluster-route-6
     - fsc_cluster
     - 7147b09
     - again from synthesis on the whole-outline abstracts, lane pins clear of the M7 straps, delay cells at the lane inputs; final database, GDS and sign-off
     - -28.5
     - -205
     - met (SS), -16.4 (FF)
     - 0 lane detours at global route
     - 11 (router, after 18 iterations)
     - 5,780
   * - seq-eco-3
     - fsc_seq
     - trial
     - ECO alone on seq-route-4's routed database with the flow's dont-use list set
     - -13.2
     - -125
     - +10.2 (SS), -19.0 (FF)
     -  
     - 0 (router)
     - 7,533
   * - cluster-cts-3
     - fsc_cluster
     - trial
     - tree without the row channel blockage, setup repair over every endpoint, M7 strips at the partitions' side edges; to global route
     - -46.6
     - -1,194
     - +10.6 (SS), +10.0 (FF)
     - 358 (wire)
     -  
     - 5,774
   * - seq-route-5
     - fsc_seq
     - 3bcf0b4
     - again from synthesis in a clean checkout: ECO with the flow's dont-use list, setup repaired to +30 ps at global route, BUFx6f lane drivers; final database, GDS, views and sign-off
     - -7.3
     - -88
     - -5.5 (SS), -17.1 (FF)
     - 75
     - 0 (router); routing, drc and lvs pass
     - 7,632
   * - cluster-route-7
     - fsc_cluster
     - 2690ae1
     - again from synthesis in a clean checkout on seq-route-5's views: tree without the row channel blockage, M7 strips at the partitions' side edges; final database and GDS
     - -60.1
     - -784
     - +3.1 (SS), -8.9 (FF)
     - 414 (wire)
     - 0 (router)
     - 5,718
   * - seq-cts-3
     - fsc_seq
     - trial
     - clock tree and global route on seq-route-5's placement, clock gates split at the macros (``CTS_SPLIT_AT_MACROS=1``)
     - +33.5
     - 0
     - -10.6 (SS), -12.7 (FF)
     - 23
     -  
     - 7,530
   * - seq-ir-2
     - fsc_seq
     - trial, efe04f9
     - floorplan to global route with the return queue column's grid and the macro clock taps over strap pairs (``QUEUE_COLUMN_POWER=1``); static drop at the placed and tree databases
     - +29.1
     - 0
     - -9.7 (SS), -27.1 (FF)
     - 88
     -  
     - 7,532
   * - seq-route-6
     - fsc_seq
     - 7125fc7 with both switches at 1, and the ECO's estimates
     - floorplan to final views with the clock gates split at the macros and the return queue column's grid; the ECO estimates the nets that its repairs change
     - +5.8
     - 0
     - +13.3 (SS), +6.8 (FF)
     - 45
     - 0 (router)
     - 7,605
   * - cluster-ir-1
     - fsc_cluster
     - trial
     - the top's grid rebuilt on release 1.0's final database and solved again: M8 and M9 covered with narrow straps, M7 pairs doubled over the partitions, partition pins cut into pieces
     -  
     -  
     -  
     -  
     -  
     -  
   * - cluster-route-8
     - fsc_cluster
     - 1e4d4fa
     - synthesis to final database and GDS on seq-route-6's views, with the M8 and M9 grid, M7 pairs doubled over the north partitions and the setup repair at global route by moves that build no buffer tree
     - +33.4
     - 0
     - +0.5 (SS), -18.2 (FF)
     - 440 (wire)
     - 0 (router)
     - 5,756
   * - seq-route-7
     - fsc_seq
     - ab41ae6
     - synthesis to final views with the reset repair and two V4 cuts at each return queue rail; sign-off SIGNOFF FAIL (25 passed; electrical failed on a pending row that named SS only, slack and IR open)
     - -21.1 (flow), -10.4 (sign-off)
     - -86.5
     - +10.9 (SS), +3.2 (FF)
     - 88
     - 0 (router)
     - 7,593
   * - cluster-route-9
     - fsc_cluster
     - ab41ae6
     - synthesis to final database on seq-route-7's partition, clock tree and routing on its global-route views
     - +3.3 (global route)
     - 0
     - +10.1 (global route)
     -  
     -  
     - 5,636 (global route)
   * - cluster-eco-1
     - fsc_cluster
     - 0e71d4b
     - timing ECO on cluster-route-9's routed database, changed nets only; stopped in the router's first iteration
     - +2.0 (before the ECO)
     - 0
     - -6.1 at FF (before the ECO)
     -  
     - 454,508 at 30% of the first iteration
     -  
   * - cluster-eco-2
     - fsc_cluster
     - 0e71d4b
     - timing ECO on cluster-route-9's routed database, every net routed again, then the final stage; sign-off with ``--only``, all but the IR drop and levels
     - +2.0 (sign-off)
     - 0
     - +0.4 at FF (sign-off)
     -  
     - 0 (router), sign-off DRC passes
     - 5,695 (final)
   * - seq-eco-4
     - fsc_seq
     - b31f6ff
     - timing ECO rounds on seq-route-7's routed database: round 2 (changed nets only, stopped at 1,068,297 violations; then every net), round 3 (wire slew), round 4 stopped before its router; final database, views and GDS from round 3; sign-off
     - +11.5 (sign-off)
     - 0
     - +8.1 at FF (sign-off)
     -  
     - 0 (router)
     - 7,608 (round 3)
   * - cluster-eco-3
     - fsc_cluster
     - cdae910, e447c6a
     - top's ECO rounds 2 (every net routed again) and 3 (timing and flavour swaps only) on cluster-eco-2's first round, on seq-eco-4's views; final database and GDS; sign-off
     - +4.6 (final report)
     - 0
     - +0.9 at FF (final report)
     -  
     - 0 (router)
     - 5,739 (final)

Each run has its record beside this file, under the run's name. Release 1.0 (commit 80b0de0, ``make signoff`` from a clean checkout) repeated seq-route-5 and cluster-route-7 figure for figure at every stage, and ``signoff.csv`` holds the figures of its sign-off runs (``--record``), written by the sign-off command. ``release-1.0.rst`` gives its verdicts and the project's measures.
