cluster-route-6: the top on the whole-outline abstracts, with the lane pins clear of the M7 straps and delay cells at the lane inputs
===================================================================================================================================

The top taken from synthesis to its final database on the partition of seq-route-4, with ``make place-cluster``, ``make cts-cluster`` and ``make global-route-cluster`` and then ``make final-cluster``. The tree and global route were first run on the globally routed partition's views (``ROUTED_PARTITION_VIEWS=build/fsc_seq/views_grt``) to judge the lane links, and again on the final views for the routed result. Both kinds of partition abstract now block the whole outline (``flow/abstract_outline.tcl``), so the placed, globally routed and final LEFs of the partition are the same file but for its header.

Lane links
----------

A lane link joins a partition pin and its port buffer, which stand within a micron of each other in x, so any horizontal run is a detour. ``scripts/lane_detours.tcl`` sums the horizontal length of each link's global route guides. On the first global route of this run (the partition's first pass, whose lane pins took every free M5 track)::

   DETOUR net1852              u_seq0   lane_operand_data[193]           299.8 um
   DETOUR net1939              u_seq0   lane_operand_data[271]           277.0 um
   DETOURS guides links=4252 over_60_um=94 horizontal_um=13629

The worst one leaves its pin at x = 35.82 um in the row channel on M4, runs 144 um east to the spine, goes down the spine on M5 and M7 and comes back 150 um west along the south strip on M6. M7 over the south partitions was not short of tracks (about 65 guides in every 10 um against about 110 tracks), but the pin stood under one of the top's M7 strap pairs (35.3 to 35.9 um), so the link could not rise to M7 where it left the partition. Counted over all links::

   links with the pin within 0.4 um of an M7 strap pair   730, of which 76 detour (10.4%)
   the others                                             3,522, of which 18 detour (0.5%)

The fix puts the strap pairs at the same place over both orientations of the partition (offset 4.983 um, 2.927 to 4.143 um from the partition's origin every 10.8 um), and the partition keeps its lane pins 0.2 um clear of them (seq-route-4). With the new pins, on the same flow::

   DETOURS guides links=4252 over_60_um=33 horizontal_um=4716
   TIMING 5_1_grt slow setup_wns=-55.2 setup_tns=-200.4 hold_wns=19.2 hold_tns=0.0

against setup -246.1 ps (TNS -1.37 ns) on the first. The 33 links left are clear of the straps; 20 of them belong to ``u_seq1`` at x = 360 to 368 um and run east along the strip to the die's east strip and back along the channel on M3 to M5, without M7. Their cause is not yet found.

Hold at the lane inputs
-----------------------

On the same global route, hold at FF read -18.6 ps (TNS -0.58 ns) after the hook's repair, which inserted 685 cells and stopped (``RSZ-0064``). Of the 254 endpoints under its 10 ps margin, 250 were lane inputs of the south partitions (``u_seq3/lane_result_data[128]`` the worst). The lane links and their port buffers are do-not-touch, so the repair could not reach them: the short south links deliver the data before the partition's capture register, whose clock comes 40 ps after the top's reference register at FF. The hook now puts a delay cell between the port and its buffer, outside the link, where setup at SS has 40 ps to spare (``flow/fsc_cluster/global_route_repair.tcl``). On a copy of that database, 250 cells in one round brought hold to +8.1 ps with setup unchanged::

   [INFO FLW-0975] lane input hold round 1: 250 delay cells
   [INFO FLW-0975] lane input hold round 2: 0 delay cells

On the final views
------------------

``make final-cluster`` then built the tree and global route again on the partition's final views (seq-route-4), with the delay cells at the lane inputs::

   [INFO FLW-0975] lane input hold round 1: 4 delay cells
   CLOCK 5_1_grt clk slow registers=7229 insertion_min=525.8 mean=555.3 max=601.3 skew=75.6
   TIMING 5_1_grt slow setup_wns=-33.1 setup_tns=-1162.3 hold_wns=13.9 hold_tns=0.0
   TIMING 5_1_grt fast setup_wns=239.4 setup_tns=0.0 hold_wns=10.0 hold_tns=0.0
   AREA 5_1_grt cells=34099 cell_area=5780 utilization=77.3
   DETOURS guides links=4252 over_60_um=0 horizontal_um=0

With the final views the boundary hold was mostly met by the ordinary repair, and four delay cells were left to the new step. No lane link runs 60 um or more along the channel or the strip.

The detailed route took 43 minutes at 12 threads, up to 29.8 GB, and stopped after its 18th iteration at 11 violations (cluster-route-5: 4 after 20, on the placed abstract)::

   iteration   0      1 to 3        4 to 8     9 to 17
   violations  8,364  616 to 116    79 to 44   11

The make then started an ECO on the top, since the partition's ``ECO_STAGE`` of 1 also switched the top's on (``flow/cluster_route.mk`` read the same variable). It was stopped ten minutes in, the routed and filled database was copied to ``5_route.odb`` as the stage does without an ECO, and ``do-5_route.sdc``, ``do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report`` and ``do-gds`` were run as the recipe runs them, at 8 threads. The top now has its own switch, ``CLUSTER_ECO_STAGE``, off by default (commit 7147b09). The next make rebuilt the final stage from the same routed database, with the same figures and file sizes.

::

   CLOCK 6_final clk slow registers=7229 insertion_min=456.1 mean=517.8 max=558.9 skew=102.8
   CLOCK 6_final clk fast registers=7229 insertion_min=275.2 mean=317.8 max=344.7 skew=69.5
   TIMING 6_final slow setup_wns=-28.5 setup_tns=-204.8 hold_wns=1.3 hold_tns=0.0
   TIMING 6_final fast setup_wns=223.0 setup_tns=0.0 hold_wns=-16.4 hold_tns=-80.9
   AREA 6_final cells=34099 cell_area=5780 utilization=77.3

.. image:: cluster-route-6.png

The picture (``flow/save_image.tcl``) shows the four partitions as their abstracts, the spine with the instruction store's SRAMs, and the row channel.

Sign-off
--------

``signoff run signoff/fsc_cluster.toml --record`` (10 jobs, both modes, every check; 28 minutes) on the final database and GDS of this run, with seq-route-4's final views and GDS of the partition (``build/signoff/fsc_cluster``). A first start was stopped after a minute, since a make of the routed picture rebuilt the final stage underneath it; the files came out the same::

   PASS  lock, placement, size, structure, design, equiv, parasitics, corners, crossings, coverage, grid,
         bench, gatesim, power, rtl, exceptions, constrained, sdc, mutants, drc, goals
   OPEN  slack        setup -28.5 ps (func, SS, the texture router's request data; 19 endpoints, 0.20 ns);
                      no miss at the lane ports; hold -9.2 ps (TT, 4), -16.4 ps (FF, 35), both modes
   OPEN  electrical   556 pins over the 320 ps slew limit at SS (worst wire9347/A 564 ps), 342 at TT, 156 at FF
   OPEN  clocks       clock slew at TT 175.4 ps at 403 of 7,278 pins; port skew passes
   OPEN  routing      7 shorts, 3 end-of-line keep-outs and 1 spacing on M6 at the partitions' east edges
   OPEN  lvs          1 short, VSS to seq_tex_req_data[515] to [527], at u_seq2's east edge
   OPEN  ir           VDD 7.82%, VSS 7.31% at u_seq0, read as one node
   OPEN  levels       the partition's own report says OPEN
   FAIL  macros       only "nothing fails under the pending row fsc_cluster:macros: remove the row"
   SIGNOFF FAIL fsc_cluster (not signed off): 21 passed; failed: macros; open: routing, ir, lvs, slack,
                clocks, electrical, levels

The macros row is removed: the placed and final abstracts are the same LEF. The LVS shorts of cluster-route-5 in the sliver are gone; the one left comes from the router's violations.

=========================================== ================== ==================
Sign-off figure                             cluster-route-5    cluster-route-6
=========================================== ================== ==================
setup WNS at SS, endpoints                  -67.5 ps, 93       -28.5 ps, 19
output setup at the lane ports              -142 ps            met
hold WNS at FF, endpoints                   -14.4 ps, 51       -16.4 ps, 35
lane links running 60 um or more along      66 (global route)  0 (global route)
the channel or the strip
slew pins at SS                             428                556
clock slew pins at TT                       390                403
router violations, LVS shorts               4, 2               11, 1
macros                                      open               pass
IR drop VDD / VSS                           7.80% / 7.35%      7.82% / 7.31%
=========================================== ================== ==================

Not run on this run's databases: flat timing, the clock measure and scan shift. The slew misses on repair buffer chains and the router violations at the east edges are not yet examined.
