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

Sign-off
--------

``signoff run signoff/fsc_cluster.toml --record`` on the final database and the partition's final views, twice: the first (12 jobs) was ended by the end of its session, the second (8 jobs, beside the top's ECO run cluster-eco-2) was stopped after 4 h 20 min in its IR check, which was then solving ``VDD`` for the third time. In both, every check but ``ir`` and ``levels`` ended, with the same items; the second's::

   fail slew/func/SS: 159 pins over; worst wire8725/A 0.6079 ns (at most 0.32), output3062/A 0.5479 ns (at most 0.32)
   fail slew/func/TT: 59 pins over; worst wire8725/A 0.6076 ns (at most 0.32), output3062/A 0.5248 ns (at most 0.32)
   fail slew/func/FF: 141 pins over; worst wire8725/A 0.6117 ns (at most 0.32), output3062/A 0.5125 ns (at most 0.32)
   fail hold/func/FF: -0.006684 ns (at least 0), tex_ret_data[125] to u_texture_port/return_beat_data[125]$_DFF_P_/D; 22 of 18446 endpoints miss, by 0.04378 ns in all
   fail slew/func/TT (clocks): 141.44 ps (at most 60), u_reset_sync/g_user[3].ring_copy$_DFF_P_/CLK; 2 of 7278 pins over
   PASS  lvs          7 of 7 items passed, 1733 s
   PASS  drc          3 of 3 items passed, 4344 s

The shift mode repeats each figure. Each fail is on the pending list, so these checks are open. Setup, DRC (on 300 of the die's 1,496 windows, as the command draws them), LVS, routing, bench, gate-level simulation, mutants, equivalence, coverage, grid, power, constraints and exceptions pass. The ``ir`` check wrote its ``VSS`` solution 61 minutes after it began (14:54) and again at 15:43, with about 45 minutes between solutions in which only the command's own process ran; it then began solving ``VDD`` at 16:33 and again at about 17:26 and at 18:14. It had not ended when it was stopped, so the top has no IR figure and no verdict on this layout. The ``levels`` check reads the partition's run, which is OPEN, so it cannot pass.

Where the open items come from, read on the sign-off database in ``sta`` at TT: the clock pin over the limit is a reset synchronizer register clocked over 112 um of wire by one placement buffer (``max_length8754``, whose own input is 85 um from its ``ring_clk`` leaf buffer), and the worst slew pins are the inputs of wire buffers on long nets (``wire8725`` behind ``load_slew8726``) and of output port buffers behind a partition's lane output (``output3062``, driven by ``u_seq1``). Runs cluster-eco-1 and cluster-eco-2 aim the top's ECO at these and at the hold misses.

Not run
-------

The project's drop measure of the top, the scan shift simulation and the whole hand-off were not run on this layout.
