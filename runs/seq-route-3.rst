seq-route-3: delay cells for hold, and a global route that keeps the clock nets short
====================================================================================

``make global-route-seq`` and then ``make route-seq final-seq views-seq-final`` (8 threads) from the floorplan, on the commit that this record comes with. The RTL is the frozen one of 50f1a76, and the floorplan and pins are those of seq-route-2 (the pin placer lost only an unused procedure, and the 2,318 pins came out where the views of seq-route-2 have them).

Delay cells for hold
--------------------

seq-route-2's detailed route stalled in the corner of the fetch and lower texture pins, whose rows held 2,424 hold buffers at 76%. The flow's dont-use list bars every ``*xp*`` cell, the kit's delay cells ``HB1xp67`` to ``HB4xp67`` among them, so hold was repaired with buffers alone. The tree's repair (``flow/cts.tcl``) now frees the delay cells for its duration, as the top's does since cluster-cts-2.

=========================================== ===================== =====================
Figure (slow corner unless named)           seq-route-2           this run
=========================================== ===================== =====================
clk insertion after the tree, min/mean/max  278 / 340 / 375 ps    278 / 340 / 375 ps
hold endpoints before repair                7,484                 7,484
hold buffers and delay cells                13,534                6,923
setup / hold WNS after repair, slow         +4.2 / -0.4 ps        +3.4 / -0.3 ps
hold WNS after repair, fast                 -8.3 ps               -3.9 ps
cells / utilization after the tree          63,893 / 59.4%        57,282 / 58.3%
corner x > 140 um, y 40 to 80 um: hold      2,424 cells,          902 cells,
cells, and cell area                        823 um2 (76%)         737 um2 (68%)
=========================================== ===================== =====================

The placement is that of seq-route-2 (same inputs), so the tree is too. The delay cells halve the count of hold cells, and the corner loses 1,522 of them; the area falls less, since a delay cell is larger than a buffer.

Global route: clock nets detoured
---------------------------------

The first global route on this tree removed every overflow, where seq-route-2's had left 277 gcells, and the clock came out far later than after the tree::

   CLOCK 5_1_grt clk slow registers=9344 insertion_min=358.5 mean=511.4 max=604.0 skew=245.5
   TIMING 5_1_grt slow setup_wns=-9.0 setup_tns=-10.2 hold_wns=-149.4 hold_tns=-101507.1
   TIMING 5_1_grt fast setup_wns=133.6 setup_tns=0.0 hold_wns=-170.6 hold_tns=-408420.3

Its setup repair took 36 minutes. The same database with placement estimates gives the tree's figures, so the wires were the cause. The worst hold path's capture clock shows it: the ``clk`` net from the pin to the tree's root buffer took 197 ps (slew 526 ps at the root) against 55 ps with placement estimates. The router's guides for that net run south to y = 24.5 um and back, 235 um of route for 119 um of spread between its three terminals; a clock gate's subtree net in the write buffers ran 221 um for 56 um. These detours come from the router's extra iterations after its 15 congestion iterations (``GRT-0101``), which cleared the last overflow by rerouting nets round it, clock nets among them. Restricting clock nets to M4 to M6 in the hook changed nothing (the same 705,189 um of wire; the platform sets the same range at the floorplan), so that line was dropped again.

Two trials on the tree's database, global route and estimate only:

=========================================== ===================== ===================== =====================
Figure (slow corner unless named)           15 iterations (flow)  3 iterations          3-D router (CUGR)
=========================================== ===================== ===================== =====================
overflow                                    0                     117 gcells            12,750 (wire)
wire length                                 705,189 um            678,840 um            784,601 um
clk insertion, min / mean / max             359 / 511 / 604 ps    282 / 350 / 413 ps    283 / 358 / 434 ps
clk skew, slow / fast                       245.5 / 226.6 ps      131.5 / 113.5 ps      150.5 / 110.0 ps
setup WNS before repair                     -147.1 ps             -96.1 ps              -244.1 ps
hold WNS, slow / fast                       -149.4 / -170.6 ps    -15.3 / -42.6 ps      -52.8 / -56.7 ps
=========================================== ===================== ===================== =====================

The partition's global route now stops its congestion iterations after three (``GLOBAL_ROUTE_ARGS``), and the detailed router takes the 117 gcells left over.

Global route in the flow, with 3 iterations:

=========================================== ===================== =====================
Figure (slow corner unless named)           seq-route-2           this run
=========================================== ===================== =====================
overflow left to the detailed router        277 gcells            117 gcells
wire length                                 738,069 um            678,840 um
setup WNS / TNS after repair                -14.8 ps / -33 ps     +2.0 ps / 0 ps
hold WNS / TNS, slow                        -10.0 ps / -149 ps    -39.0 ps / -478 ps
hold WNS / TNS, fast                        -44.1 ps / -15,182 ps -32.7 ps / -3,790 ps
clk insertion, min / mean / max             290 / 357 / 412 ps    282 / 349 / 400 ps
clk skew, slow / fast                       122.5 / 106.9 ps      117.3 / 92.1 ps
cells / utilization                         64,049 / 59.6%        57,300 / 58.4%
setup repair after global routing           about 5 minutes       2 minutes
=========================================== ===================== =====================

Hold is left to the ECO on the routed database (``flow/route_hooks/eco.tcl``).

Detailed route
--------------

``make route-seq``, 8 threads, with the top's detailed route (6 threads) and for its last half hour a CI run beside it. The router's count after each iteration::

   iteration   0       1      2      3    4    5, 6   7 to 10   11 to 14   15
   violations  19,437  3,222  2,618  76   15   14     4         3          0
   minutes     25.6    28.8   19.3   9.0  1.6  0.5    8 to 0.1  2.5 to 0.1 1.5

It ended by itself at no violation after 16 iterations, in 1 hour 52 minutes at 23 GB, where seq-route-2 stood at 4,283 after six. Extracted (OpenRCX, the platform's rules), each corner on its own::

   CLOCK 5_4_eco_before clk slow registers=9344 insertion_min=288.3 mean=355.0 max=413.3 skew=125.1
   CLOCK 5_4_eco_before clk fast registers=9344 insertion_min=180.1 mean=224.3 max=275.6 skew=95.5
   TIMING 5_4_eco_before slow setup_wns=-64.6 setup_tns=-2403.3 hold_wns=-36.4 hold_tns=-211.0
   TIMING 5_4_eco_before fast setup_wns=146.6 setup_tns=0.0 hold_wns=-30.4 hold_tns=-2078.6

Timing ECO: stopped in its detailed route
-----------------------------------------

``flow/route_hooks/eco.tcl`` ran on the routed and filled database. Setup sizing mended 37 cells (it stayed at -64.6 ps, since the worst paths gain nothing from sizing), and hold repair found 614 endpoints and inserted 596 delay cells and buffers; legalizing moved nothing else. The script found no wire left on the 1,265 nets that touch a new, moved or resized cell (``FLW-0962 ... 0 wires removed``), since repair itself removes the wires of the nets that it changes. The detailed router that followed counted no violation at 20% of its first iteration and 996,611 at 30% and 40%, at 26 GB, and was stopped.

A probe on the same database afterwards counted the nets that hold wires at each step: 58,676 after loading, extraction and the start of the incremental route, 58,085 after hold repair (the 591 nets that it changed), and 57,372 after legalization, the end of the incremental route and fill. The routed wires are therefore still there when the router starts, and the jump has another cause, not yet found (the router's report was not written, since the run was stopped). The ECO stage is left out of the flow until then (``ECO_STAGE = 1`` runs it), and the final stage takes the routed database with the hold misses above.

Final database, GDS and views
-----------------------------

``make final-seq views-seq-final``: the final database of the routed partition without the ECO, each corner read from its own extraction (``flow/route_hooks/final_report.tcl``), the GDS merged with the kit's cells, and the views written one corner a session.

.. image:: seq-route-3.png

::

   CLOCK 6_final clk slow registers=9344 insertion_min=288.3 mean=355.0 max=413.3 skew=125.1
   CLOCK 6_final clk fast registers=9344 insertion_min=180.1 mean=224.3 max=275.6 skew=95.5
   TIMING 6_final slow setup_wns=-51.7 setup_tns=-826.3 hold_wns=-36.4 hold_tns=-296.3
   TIMING 6_final fast setup_wns=146.6 setup_tns=0.0 hold_wns=-30.4 hold_tns=-4023.4
   AREA 6_final cells=57300 cell_area=7890 utilization=58.4

Worst setup endpoints (slow corner) and hold endpoints (fast corner)::

   u_group_table/g_slot[0].slot_pc[9]$_DFF_P_/D            -51.68
   u_group_table/g_slot[0].slot_pc[8]$_DFF_P_/D            -34.83
   g_bank[0].u_bank/row_q[0]$_DFF_P_/D                     -27.17
   g_bank[0].u_bank/u_data_gate/u_cell/ENA                 -18.72
   u_writeback/g_buffer[3].g_entry[3].stored[27]$_DFF_P_/SI  -30.35 (hold)
   u_writeback/g_buffer[1].g_entry[0].stored[226]$_DFF_P_/D  -26.34 (hold)

The SRAM clock pins stand 5.8 to 83.7 ps ahead of the mean of their input registers (60 ps planned): the banks' taps, beside the clock gates moved up the tree, came out later than planned and the return queue's read clocks earlier. The hold misses sit in the write buffers, scan inputs and data alike, behind their entry clock gates, whose subtree nets span up to 117 um.

Not run or not checked
----------------------

The ECO stage (above) and flat timing and the clock measure across the hierarchy; the grid change of seq-ir-1 is not in this floorplan.

The scan shift simulation of this run's final netlist (``make scan-shift-seq``, Icarus, a later session) passed every chain::

   SCAN VERDICT PASS 24 chains, 9430 flops, 878 shift cycles

The longest chain has 407 flops.

The project's static drop (``make ir-drop-seq``, a later session) on this run's final database, at the typical corner with the virus activity of the top-level bench (99.1% of pins) scaled to 1.25 times, sources at the partition's M6 pins under the top's M7 straps::

   POWER fsc_seq virus_mw=40.129 cells_mw=19.329 macros_mw=20.800 analysed_mw=50.161
   IR fsc_seq VDD all worst_mv=15.481 worst_pct=2.212 virus_pct=1.769 at output1762 (95.2290, 0.5400)
   IR fsc_seq VSS all worst_mv=15.408 worst_pct=2.201 virus_pct=1.761 at clkbuf_1_0__f_g_bank\[3\].u_bank\/data_clock (114.5340, 90.4500)
   IR VERDICT fsc_seq FAIL

Against 0.5% at 1.25 times (0.4% at virus power), both rails miss by more than four times; the sign-off command's own figures on the same database are lower (VSS 1.40%, VDD 0.98%), since it feeds the grid otherwise. The map (``make ir-maps``, scripts/ir_map.py; VDD left, VSS right, 1 um cells, red at each rail's worst) shows where:

.. image:: seq-route-3-ir.png

VDD drops most along the south row, where the lane port output buffers sit under the die edge (output1762 at y = 0.54 um); VSS drops most in the column east of the west-centre SRAMs, at bank 3's data clock gate and its first clock buffers. These are the spots that seq-ir-1 found on the placed database; its M5 pitch of 2.7 um and padded lane port buffers are not in this floorplan.

Sign-off
--------

``signoff run signoff/fsc_seq.toml --record`` (8 jobs, both modes, every check) on the final database and GDS of this run, with the configuration of commit 4716208. Verdicts as printed (``build/signoff/fsc_seq``)::

   PASS  lock, placement, size, design, grid, lvs, parasitics, corners, bench, coverage,
         routing, macros, power, gatesim, drc, mutants
   N/A   rebuilt, frozen, antenna (the kit has no antenna rules)
   FAIL  structure    26 unread inputs not listed (the reserved instruction bits and quad_last)
   FAIL  crossings    26 crossings of the register ring with no [[crossing]] entry
   FAIL  equiv, rtl   the scan inserted after synthesis was not listed under [[inserted]]
   FAIL  electrical   51 pins over the 320 ps slew limit at SS, worst 369 ps
   FAIL  slack        setup -64.4 ps (func, SS, 197 endpoints, 2.39 ns in all);
                      hold -36.4 ps (SS, 18 endpoints), -32.2 ps (TT), -30.4 ps (FF, 296 endpoints)
   FAIL  ir           VSS 1.40% (9.83 mV), VDD 0.98% (6.87 mV) against 0.4%

DRC ran on 55 of the die's 272 windows, and 23,403 markers lie in 14 rules that stock blocks break too, which the command does not judge; LVS traced the GDS's metal to the cells' pins, since the kit has no LVS deck. The rest of the run::

   PASS  exceptions, constrained, sdc
   FAIL  clocks       port skew 66.8 ps against 53.3 ps (5% of the period): 72 of 8,690 port registers,
                      the bank row registers clocked at 319 ps against a mean of 386 ps;
                      clock slew at TT 128.5 ps against 60 ps at 2 pins (u_writeback/lane_data_q[10])
   N/A   levels, goals, faults; record (14 figures written to runs/signoff.csv)
   SIGNOFF FAIL fsc_seq (not signed off): 19 passed; failed: equiv, rtl, structure, crossings, ir, slack, clocks, electrical

The run took 41 minutes.

The configuration then gained an ``[[inserted]]`` entry for the scan, two ``[[crossing]]`` entries for the ring node's copy handshake (two synchronisers and the held data they qualify) and ``[[allow]]`` entries for the unread inputs. ``signoff run --only structure,crossings,equiv`` on the same database then passed all three (structure 7 of 7, equiv 6 of 6 compared with scan_en = 0, crossings 4 of 4). ``signoff run --only rtl`` on the same database, in a later session, passed too (compared with scan_en = 0, the 24 scan outputs left out of the comparison, as the command notes). The other misses stand in ``signoff/pending``.
