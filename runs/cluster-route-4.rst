cluster-route-4: the top routed to GDS and signed off once
==========================================================

The top's detailed route, final database and GDS on cluster-route-2's global route (placement on the partition's seq-route-2 pins, clock tree and global route on ``build/fsc_seq/views_grt``), merged with seq-route-3's partition GDS (configuration of commit 47bdda2), then the first full sign-off run of the top and the project's own measures across the hierarchy. The stages were started by ORFS's own targets with the flow's settings (``do-5_2_route do-5_3_fillcell`` at 12 threads, now ``CLUSTER_DETAILED_ROUTE_CORES``; then ``do-5_route.sdc``, ``do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report`` and ``do-gds`` at 6), with ``ROUTED_PARTITION_VIEWS=build/fsc_seq/views_grt``, since the partition's ECO ran under ``make`` at the same time. The partition's pins are unchanged since seq-route-2, so the top's routes meet seq-route-3's partition where its views have them.

.. image:: cluster-route-4.png

The picture (``flow/save_image.tcl`` at 0.2 um a pixel, halved) shows the four partitions as their abstracts, with the spine, the row channel and the instruction store's SRAMs between them.

Detailed route
--------------

The router ran at 12 threads as the only routing job on the machine (the partition's scan shift and IR runs beside it), and stopped after its 20 iterations (1 h 34 min, 28.7 GB at its peak). Its count of violations after each iteration::

   iteration   0      1     2    3    4    5   6   7   8 to 10   11 to 14   15 to 19
   violations  10,579 1,394 708  124  102  98  67  64  55        23         15

The same counts as cluster-route-3's first run at 6 threads, as far as that went. The 15 left are all on M6 at two partition edges: 12 shorts and 3 end-of-line keep-outs.

- At the east edge of ``u_seq2`` (x = 169 um, y = 116.2 to 116.8 um), the nets of ``u_seq2``'s ``scan_out[1]``, ``scan_out[4]``, ``ring_out_data[1]`` and ``ring_out_data[5]`` to their output port buffers short one another and VSS.
- At the west edge of ``u_seq3`` (x = 429.5 to 430.1 um, y = 143.8 to 149.7 um), three nets of ``u_seq1``'s ``lane_operand_data`` (bits 29, 130 and 301), passing on their way to the south ports, run into ``u_seq3``'s abstract and short to its VDD and VSS.

Final database
--------------

The flow's final report (``flow/route_hooks/final_report.tcl``, each corner on its own extracted parasitics, the partition timed by its global-route views)::

   CLOCK 6_final clk slow registers=7228 insertion_min=496.8 mean=551.0 max=610.6 skew=113.8
   CLOCK 6_final clk fast registers=7228 insertion_min=298.6 mean=337.8 max=374.8 skew=76.2
   CLOCK 6_final macro u_seq0/clk arrival=199.3 ... u_seq3/clk arrival=211.8
   TIMING 6_final slow setup_wns=-352.1 setup_tns=-35964.2 hold_wns=-37.0 hold_tns=-166.1
   TIMING 6_final fast setup_wns=-182.9 setup_tns=-2827.3 hold_wns=-29.4 hold_tns=-2328.4
   AREA 6_final cells=33539 cell_area=5652 utilization=77.2

Sign-off
--------

``signoff run signoff/fsc_cluster.toml --record`` (6 jobs, both modes, every check) on the final database and GDS of this run, with the partition's final views of seq-route-3 (``build/fsc_seq/views_final``) and its GDS. Verdicts as printed (``build/signoff/fsc_cluster``)::

   PASS  lock, size, placement, structure, design, grid, parasitics, corners, coverage, bench,
         power, exceptions, constrained, sdc, gatesim, mutants, goals
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules), faults; record (14 figures written to runs/signoff.csv)
   FAIL  crossings    9 crossings with no [[crossing]] entry: the two resets into their synchronisers
                      and the top ring node's copy handshake
   FAIL  equiv, rtl   the scan inserted after synthesis was not listed under [[inserted]] (all 7,277
                      registers' next states and the 16 scan outputs differ); rtl also names 6 macro inputs
   FAIL  electrical   698 pins over the 320 ps slew limit at SS, worst output2293/A 1.56 ns;
                      7 texture router outputs over their 46 fF limit (51.5 fF)
   FAIL  slack        setup -283 ps (func, SS, 337 endpoints, 23.8 ns in all), -23 ps (TT);
                      output setup -363 ps (SS, 91 lane ports), -254 ps (TT), -180 ps (FF);
                      hold -35.9 ps (SS, 16 endpoints), -33.4 ps (TT), -28.9 ps (FF, 188 endpoints), both modes
   FAIL  macros       lef/fsc_seq: 10 differences between the final views' LEF and the one the layout was made with
   FAIL  lvs          3 shorts: VSS to net2579, net4940 and net5005; VDD to net2766 and net2769; net4936 to net5008
   FAIL  routing      12 shorts and 3 end-of-line keep-outs on M6 (the router's 15)
   FAIL  drc          M6.AUX.3 'M6 may not bend', 6 markers at the same spots (x = 430.08 um);
                      the deck ran on 300 of the die's 1,496 windows, and 176,002 markers in 19 rules that
                      stock blocks break too are not judged
   FAIL  ir           VDD 2.21% against 2% (15.5 mV at clock_pad_138)
   FAIL  clocks       port skew 56.2 ps against 53.3 ps (4 of 1,116 port registers, u_reset_sync's copies);
                      clock slew at TT 150.9 ps against 60 ps at 1,112 of 7,277 pins, both modes
   FAIL  levels       fsc_seq: no run of the partition's own has judged this GDS (the partition's GDS
                      was written again, from the same database, after its sign-off run)
   SIGNOFF FAIL fsc_cluster (not signed off): 17 passed; failed: equiv, rtl, crossings, macros, routing,
   ir, drc, lvs, slack, clocks, electrical, levels

The run took 84 minutes, most of it in drc (5,052 s) and mutants (3,423 s), with the partition's ECO on 8 threads beside it.

The configuration then gained an ``[[inserted]]`` entry for the top's scan and four ``[[crossing]]`` entries (the ring node's handshake as in the partition, and each reset into its synchronisers, in func mode); ``signoff run --only structure,crossings,equiv,rtl`` on the same database:

   PASS  equiv        6 of 6 (compared with scan_en = 0, scan outputs left out)
   PASS  structure    6 of 6
   PASS  crossings    6 of 6 (crossings inside the partition are judged by its own run)
   PASS  rtl          6 of 6 (compared with scan_en = 0, scan outputs left out)

The other misses stand in ``signoff/pending``.

Flat timing and the clock measure
---------------------------------

The project's own scripts (``scripts/flat_timing.tcl`` and ``scripts/clock_tree.tcl``, run by the commands of ``make flat-timing`` and ``make clock-tree``) on both levels' final netlists and extracted parasitics, the partition's netlist and SPEF read once for each of its four copies (``build/measure``)::

   FLAT slow setup wns=-0.3827 tns=-58.3388 violations=1316
   FLAT slow setup path=1 slack=-0.3827 start=lane1_result_data[10] end=u_seq1/u_writeback/lane_data_q[10]$_DFF_P_/D
   FLAT slow setup path=3 slack=-0.3364 start=u_seq0/u_operand_collector/g_operand[0].stored[43]$_SDFF_PN0_/QN end=lane0_operand_data[43]
   FLAT slow hold wns=-0.0434 tns=-2.4311 violations=312
   FLAT slow hold path=1 slack=-0.0434 start=u_quad_distributor/g_link[2].last$_DFF_P_/QN end=u_ring_node/u_request_sync/first_stage$_DFF_P_/SI
   FLAT fast hold wns=-0.0345 tns=-8.7331 violations=1284
   FLAT FAIL (both corners)

   CLOCK slow clk all insertion=0.6478 sinks=44656 limit=0.5950
   CLOCK slow clk all skew=0.1417 flops=44604 limit=0.1000
   CLOCK slow clk u_seq0 pin=0.2178 limit=0.2450       (u_seq1 0.2178, u_seq2 0.2268, u_seq3 0.2302)
   CLOCK slow clk u_seq0 inside=0.4173 flops=9344 limit=0.3500
   CLOCK slow clk top insertion=0.6341 earliest=0.5164 flops=7228
   CLOCK slow clk u_seq0 link=0.0815 limit=0.0150     (u_seq1 0.0753, u_seq2 0.0935, u_seq3 0.0608)
   CLOCK slow ring_clk all skew=0.0920 flops=393 limit=0.1000
   CLOCK fast clk all insertion=0.4272, skew=0.1212; links 0.0799 to 0.1049
   CLOCK FAIL (both corners)

The top's trunk meets its 245 ps to every partition pin at both corners, and ``ring_clk`` meets skew. The rest misses: the partition's own tree reaches 417 ps from its pin against 350 ps (seq-route-3's tree, 288 to 413 ps alone), so the flat insertion reaches 648 ps against 595 ps and the skew 142 ps against 100 ps; and the link registers on each side of a partition edge stand 61 to 105 ps apart against 15 ps, the widest on the quad links, where the write buffers' entries (the partition's latest registers, behind their entry clock gates) meet the quad distributor's link registers.

Scan shift and IR drop
----------------------

The scan shift simulation of both levels' final netlists (the commands of ``make scan-shift-cluster``, Icarus: the top's netlist with the partition's in all four places) passed every chain::

   SCAN VERDICT PASS 112 chains, 44997 flops, 1028 shift cycles

The top's 16 chains hold at most 482 flops, and the partitions' 96 at most 407.

Sign-off's static drop, with the bump sources of ``signoff/fsc_cluster.sources.toml`` and the virus activity, reads VDD 2.21% (15.5 mV at ``clock_pad_138``, a clock pad buffer of the spine at (244.4, 213.3) um) against the top's 2.0%, and VSS within it. The project's own drop of the top (``make ir-drop-cluster``, later the same session, after a first start was stopped for memory beside the partition's ECO) on this run's final database, with seq-route-3's partition figures, at 1.25 times the virus power::

   POWER fsc_cluster virus_mw=177.672 cells_mw=9.156 macros_mw=168.516 analysed_mw=222.090
   IR fsc_cluster VDD spine worst_mv=109.662 worst_pct=15.666 at partition_clk_u_seq2 (170.6940, 112.3200)
   IR fsc_cluster VSS spine worst_mv=103.313 worst_pct=14.759 at partition_clk_u_seq2 (170.6940, 112.5900)
   IR fsc_cluster VDD u_seq0 worst_pct=5.077 (u_seq1 4.792, u_seq2 4.636, u_seq3 4.215)
   IR fsc_cluster VSS u_seq0 worst_pct=4.751 (u_seq1 3.905, u_seq2 4.381, u_seq3 3.867)
   IR VERDICT together VDD u_seq0 FAIL worst_pct=7.289 limit_pct=3.00   (the partitions 6.4 to 7.3%, VSS 6.1 to 7.0%)
   IR VERDICT fsc_cluster FAIL

The script reads a partition's abstract as one node drawing all its current at its M6 pins, so the figures at a partition are estimates; its worst spine figure, at the clock buffer beside ``u_seq2``'s east edge, is seven times sign-off's VDD 2.21% on the same database, and the cause of the difference was not examined. The script was given a copy of the database under another name, so its note that the database is placed only (it judges by the file name) is wrong for this run. The map (``make ir-maps``; VDD left, VSS right, red at each rail's worst):

.. image:: cluster-route-4-ir.png

Most of the spine stays below a third of the worst; the hot spot is the single point beside ``u_seq2``.

Causes and next steps
---------------------

- Lane output ports (setup -363 ps at SS, 698 pins over the slew limit, worst 1.56 ns): each ``lane*_operand_data`` pin of a partition drives its die port's buffer in the south row over up to 45 um of top wiring with no repeater; the output port buffers' inputs (``output2293/A``, ``u_seq0/lane_operand_data[58]``) see 1.56 ns of slew. The top's repair after placement did not buffer these nets, which a partition pin drives, and the top has no repair after global routing. Repeaters on those nets in the top's placement repair, or output buffers at the partition's lane pins, are the fixes to try.
- Texture handshake (setup -283 ps at SS): ``u_texture_port/request_beat_ready`` fans out to the texture router's request data enables across the row channel (cluster-route-2).
- Hold -36 ps at SS, -29 ps at FF: the worst is the scan path into the top ring node's request synchroniser, from the quad distributor's link register, with no hold repair after global routing at the top.
- Clock slew at TT (151 ps against 60 ps at 1,112 of 7,277 pins) and port skew (56.2 ps against 53.3 ps at 4 of 1,116 port registers, the reset synchroniser's copies): the top's leaf nets behind its clock gates (``u_fetch_crossbar`` response gates, ICGx1 driving a 10 fF net at 133 ps of slew) are not rebuffered.
- The M6 shorts at the two partition edges: routing and lvs fail on them.
- The partition's abstract: macros fails on ``lef/fsc_seq``, since the top was placed and routed on the global-route views' LEF, whose obstructions differ from the final views' (pins the same).
- IR: the top's VDD drop of 2.21% against 2%, at a clock pad buffer of the spine (clock_pad_138).
