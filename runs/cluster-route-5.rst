cluster-route-5: the top again from synthesis, with the texture ready copy, M7 free at global route, smaller clock leaves and repair after global route
=====================================================================================================================================================

The top taken again from synthesis to GDS on the RTL of commit a146cc3 (the texture router's copy of the request ready register) and the flow of commit 7337bcd, then signed off. ``make place-cluster`` built synthesis, floorplan and placement on the partition's placed views (written again from seq-route-3's placement, ``build/fsc_seq/views``); the clock tree, global route, detailed route, final stage and GDS were started by ORFS's own targets with the flow's settings (``do-4_1_cts do-4_cts`` and ``do-5_1_grt`` at 6 threads, ``do-5_2_route do-5_3_fillcell`` at 12, then ``do-5_route.sdc``, ``do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report`` and ``do-gds`` at 6), since ``make cts-cluster`` would first have run the partition's ECO again, which was then running under another make. The tree and routing read the partition's final views of the day (seq-eco-1's at the tree and global route, seq-eco-2's from the final stage on), and the GDS is merged with seq-eco-2's partition.

.. image:: cluster-route-5.png

The picture (``flow/save_image.tcl`` at 0.2 um a pixel, halved) shows the four partitions as their abstracts, with the spine, the row channel and the instruction store's SRAMs between them.

What changed against cluster-route-4, and why
---------------------------------------------

- RTL: the texture router keeps its own copy of the port's request ready register (sign-off read -283 ps from the port's register, at the east edge, into the router's 128 request data enables).
- Global route (``flow/fsc_cluster/routing_layers.tcl``): M7 free and 10% held back on M5 and M3, against the platform's 25%. On cluster-route-4's own tree, global routing alone (the project's trial script, the same router and settings) counted the lane nets with 60 um or more of horizontal guides, and the wire overflow::

     held back                                 lane nets running along   wire overflow
     25% on M3, M5, M7 (cluster-route-4)       235 of 4,252              2,511
     M7 0%, M5 and M3 10% (taken)               83                       320
     M7 0%, M5 0%, M3 5%                        76                       321
     M7, M5, M3, M4, M6 all 0%                  88                       170

  On this run's tree, M3 at 0% and M2 at 10% gave 62 and 658, and M4 and M6 at 0% 70 and 187; neither was taken. The lane nets left run along the row channel's south side and the south strip, up to 270 um, at the partition pins and at the port buffers; M7 over the south partitions carries 10 to 15 of about 27 tracks in every 2 um, so the crowding lies at the two ends, not over the partitions. At this run's global route 66 lane nets still run 60 um or more along the channel or the strip, and every one of their port buffers stands within 1 um of its partition pin in x (as do all 4,252 lane nets' buffers), so the detours are the global router's choice at the two ends, not the placement's. Not examined further in this run.
- Clock tree: ``-sink_clustering_size 10 -sink_clustering_max_diameter 20``. cluster-route-4's leaf nets spanned up to 163 um, with their buffer at one end; on this tree 29 leaf nets span over 60 um, against 98.
- After global route (``flow/fsc_cluster/global_route_repair.tcl``): setup repair, then hold repair at a 10 ps margin with the kit's delay cells, with only new and resized cells free to move, inside an incremental global route started before the first change. A first version started the incremental route after the repairs: its setup TNS at SS read -26.0 ns once routed again, against -1.4 ns when the setup repair ended, and a new full route in the same session left 110,969 of overflow and nets without guides (GRT-0076); neither was used.

Clock tree and global route
---------------------------

::

   CLOCK 4_cts clk slow registers=7229 insertion_min=547.5 mean=572.8 max=615.9 skew=68.4
   TIMING 4_cts slow setup_wns=-12.2 setup_tns=-21.7 hold_wns=8.6 hold_tns=0.0
   TIMING 4_cts fast setup_wns=191.1 setup_tns=0.0 hold_wns=1.5 hold_tns=0.0
   CLOCK 5_1_grt clk slow registers=7229 insertion_min=542.4 mean=573.0 max=618.4 skew=76.0
   TIMING 5_1_grt slow setup_wns=-379.9 setup_tns=-1453.0 hold_wns=16.5 hold_tns=0.0
   TIMING 5_1_grt fast setup_wns=-199.0 setup_tns=-292.0 hold_wns=10.0 hold_tns=0.0
   AREA 5_1_grt cells=33825 cell_area=5745 utilization=77.3

cluster-route-2's tree and global route, which cluster-route-4 routed, read -159.8 ps of setup after the tree and -484.8 ps (TNS -23.1 ns) with hold -33.1 ps at global route. Here the setup repair after global routing found 74 endpoints (the lane output ports, whose nets the flow leaves untouched, at -380 ps) and left 14; the hold repair inserted 413 cells for 419 endpoints. Global routing's wire overflow was 580.

Detailed route
--------------

At 12 threads, the only routing job on the machine (the partition's sign-off ran beside it), 1 h 37 min, 31.3 GB at its peak; it stopped after its 20 iterations::

   iteration   0      1      2    3   4 to 7   8 to 14   15 to 18   19
   violations  9,074  1,068  652  99  57 to 49 11 to 8   5          4

(cluster-route-4: 10,579, 1,394, 708 and 124 after the first four, 15 at the end.) The 4 left lie at ``u_seq2``'s east edge (x = 169.14 um): shorts of ``seq_shade_data[51]`` and ``fetch_rsp_data[189]`` with the partition's abstract on M6, and two metal spacings of ``seq_shade_data[23]`` (M2) and ``[15]`` (M6).

Final database
--------------

The flow's final report (each corner on its own extracted parasitics, the partition timed by seq-eco-2's final views)::

   CLOCK 6_final clk slow registers=7229 insertion_min=495.4 mean=558.6 max=597.2 skew=101.8
   CLOCK 6_final clk fast registers=7229 insertion_min=302.6 mean=344.8 max=379.6 skew=77.0
   TIMING 6_final slow setup_wns=-134.3 setup_tns=-2037.7 hold_wns=-0.3 hold_tns=-0.3
   TIMING 6_final fast setup_wns=6.6 setup_tns=0.0 hold_wns=-14.4 hold_tns=-97.2
   AREA 6_final cells=33825 cell_area=5745 utilization=77.3

Against cluster-route-4's final report (setup -352.1 ps, TNS -35,964 ps, hold -37.0 and -29.4 ps), setup TNS fell to a seventeenth. The worst setup endpoints are two lane output ports of ``u_seq0`` (``lane0_operand_data[46]`` -134 ps, ``[286]`` -119 ps), a lane result into ``u_seq1`` (-75 ps), and the output router's shaded data registers (-43 ps and less).

Sign-off
--------

``signoff run signoff/fsc_cluster.toml --record`` (8 jobs, both modes, every check; 75 minutes) on the final database and GDS of this run, with seq-eco-2's final views and GDS of the partition. Verdicts as printed (``build/signoff/fsc_cluster``)::

   PASS  lock, placement, size, structure, design, equiv, crossings, parasitics, corners, bench, grid,
         coverage, power, gatesim, rtl, exceptions, constrained, sdc, mutants, goals
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules), faults; record (14 figures written to runs/signoff.csv)
   OPEN  slack        setup -67.5 ps (func, SS, lane1_result_data[15] into u_seq1; 93 endpoints, 1.72 ns in all);
                      output setup -142 ps (SS, u_seq0's lane_operand_data[46]; 7 ports), -58 ps (TT, 2);
                      hold -0.3 ps (SS, 1), -3.1 ps (TT, 5), -14.4 ps (FF, 51 endpoints), both modes
   OPEN  electrical   428 pins over the 320 ps slew limit at SS (worst output2160/A 1.10 ns, a lane port buffer's
                      input), 314 at TT, 203 at FF; no load over its limit
   OPEN  clocks       clock slew at TT 168.0 ps against 60 ps at 390 of 7,278 pins; port skew passes
   OPEN  routing      2 shorts and 2 metal spacings at u_seq2's east edge (the router's 4)
   OPEN  lvs          2 shorts: net2261 to the inside of u_seq2, net7397 to the inside of u_seq3
   OPEN  macros       lef/fsc_seq: 10 differences between the final views' LEF and the placed views' LEF
                      that the layout was made with (obstructions to y = 155.219 um against 155.003 um)
   OPEN  ir           VDD 7.80%, VSS 7.35% against 2.0%, at the partitions' nodes (u_seq0 at its centre)
   OPEN  levels       the partition's own report says FAIL
   FAIL  drc          only "nothing fails under the pending row fsc_cluster:drc: remove the row"; the deck ran
                      on 300 of 1,496 windows, and 175,501 markers in 20 rules that stock blocks break too are not judged
   SIGNOFF FAIL fsc_cluster (not signed off): 20 passed; failed: drc; open: macros, routing, ir, lvs, slack,
                clocks, electrical, levels

The drc row is removed. The two LVS shorts lie in the sliver between the placed abstract's obstructions (to y = 155.003 um in the partition, 163.067 um in the die) and the partition's outline (163.314 um) along the north edges of the south partitions, which face the row channel, where the partition's routed metal reaches 163.283 um: ``net2261`` (``u_seq0``'s ``lane_operand_data[561]`` to its port buffer) runs 90 um on M4 at y = 163.26 um over ``u_seq2``, and ``net7397`` (a repeater's net) 86 um on M4 at y = 163.26 and 163.164 um over ``u_seq3``. The abstracts of both kinds now block the whole outline (commit 8d80e7a), which the next top run uses. The IR figure is new: cluster-route-4's run read VDD 2.21% at a spine cell and listed no partition node; here the partitions appear as one node each at their centre (54.6 mV on u_seq0), and the top's own cells read 2.5% at worst on VDD. The cause of the difference between the two runs was not examined.

The project's own measures
--------------------------

``scripts/flat_timing.tcl`` and ``scripts/clock_tree.tcl`` (the commands of ``make flat-timing`` and ``make clock-tree``, run directly) on both levels' final netlists and parasitics (``build/measure``)::

   FLAT slow setup wns=-0.2640 tns=-7.1179 violations=536
   FLAT slow setup path=1 slack=-0.2640 start=lane1_result_data[15] end=u_seq1/u_writeback/lane_data_q[15]$_DFF_P_/D
   FLAT slow hold wns=-0.0078 tns=-0.0078 violations=1
   FLAT fast hold wns=-0.0201 tns=-0.1790 violations=32
   CLOCK slow clk all insertion=0.6596 skew=0.1480; u_seq0 pin=0.2228 inside=0.4168; links 0.0604 to 0.0935
   CLOCK fast clk all insertion=0.4387 skew=0.1293; links 0.0815 to 0.1065
   CLOCK slow ring_clk all skew=0.0787

Against cluster-route-4 with seq-eco-1's partition: setup from -407 ps (768 endpoints) to -264 ps (536), hold from -43.3 ps (SS) and -34.5 ps (FF, 119) to -7.8 ps (1) and -20.1 ps (32); the clock figures are those of the partition's tree and about as before.

``make scan-shift`` on the final databases (copies, so that make's stamps leave the route stages alone): ``SCAN VERDICT PASS 24 chains, 9430 flops, 878 shift cycles`` for the partition and ``SCAN VERDICT PASS 112 chains, 44998 flops, 1028 shift cycles`` through the top and its four partitions.

``make ir-drop-cluster`` on copies of both final databases (its note "placed only" is wrong here: the script prints it whenever the file is not named ``6_final.odb``): spine VDD 15.84% and VSS 14.76% at ``partition_clk_u_seq2`` beside ``u_seq2``'s east edge, the partitions' nodes 4.3 to 5.1% (VDD), and with the partition's own drop 6.9 to 7.3% (VDD) against 3%; as in cluster-route-4 (15.7% and 6.1 to 7.3%).
