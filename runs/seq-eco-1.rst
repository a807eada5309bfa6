seq-eco-1: timing ECO on the routed partition, every signal net routed again
=============================================================================

``make route-seq`` with the ECO stage on (``flow/route_hooks/eco.tcl``, 8 threads) on seq-route-3's routed and filled database. In seq-route-3 the ECO removed only the wires of the changed nets, and its detailed route jumped from no violation to 996,611 in its first iteration, for a cause not found. This run removes every signal wire after the incremental global route and routes the whole partition again from the guides, which are the routed database's own except on the changed nets.

Repair on extracted parasitics
------------------------------

Each corner read the same extraction of the routed database (``5_4_eco_before.spef``), with the flow's constraints against the routed tree. In order:

- ``repair_design`` (10% slew and load margins): 52 slew violations, 22 cells resized and 47 buffers inserted on 48 nets.
- ``repair_timing -setup`` with every move: 197 endpoints from -64.56 ps to +0.03 ps at the slow corner, by 33 resized cells (9 up, 24 to a faster threshold voltage) and 4 pin swaps, no buffer.
- ``repair_timing -hold`` with the kit's delay cells: 616 endpoints, 596 cells, worst hold slack +5.0 ps (the margin) at the end.
- Legalizing with every unchanged cell locked; 693 new, moved or resized instances, 1,389 changed nets; 57,922 signal wires removed, then fill.

The hold repair timed the new nets by wire load models (``EST-0027``), since the extraction gives only the nets that existed; the figures after routing and extraction judge it.

Detailed route
--------------

Stopped once, at 22:44, by the project's memory guard when the top's sign-off run reached its peak beside it (iteration 0 complete at 19,724 violations); started again at 22:54 with the top's sign-off still running. The router's count after each iteration::

   iteration   0       1      2      3   4   5 and 6   7 to 10   11 to 14   15
   violations  19,724  3,225  2,627  89  40  39        3         2          0

The route ended by itself at no violation after 16 iterations, in 1 h 17 min (started again at 22:54, beside the top's sign-off), at up to 33.4 GB. The partition's first detailed route (seq-route-3) counted 19,437, 3,222 and 2,618 after its first three iterations and ended at no violation after 16 too.

After the ECO
-------------

The ECO's own figures, on a new extraction of the routed result, each corner read on its own (``5_4_eco_before`` and ``5_4_eco_after`` in its log)::

   TIMING 5_4_eco_before slow setup_wns=-64.6 setup_tns=-2403.3 hold_wns=-36.4 hold_tns=-211.0
   TIMING 5_4_eco_before fast setup_wns=146.6 setup_tns=0.0 hold_wns=-30.4 hold_tns=-2078.6
   TIMING 5_4_eco_after slow setup_wns=-13.7 setup_tns=-255.7 hold_wns=2.6 hold_tns=0.0
   TIMING 5_4_eco_after fast setup_wns=144.3 setup_tns=0.0 hold_wns=-13.1 hold_tns=-31.1
   CLOCK 5_4_eco_before clk slow registers=9344 insertion_min=288.3 mean=355.0 max=413.3 skew=125.1
   CLOCK 5_4_eco_after clk slow registers=9344 insertion_min=290.0 mean=355.6 max=413.8 skew=123.8
   CLOCK 5_4_eco_after clk fast registers=9344 insertion_min=181.5 mean=224.7 max=275.4 skew=93.8

Setup at the slow corner went from -64.6 ps to -13.7 ps (13 endpoints left, the group table's ``head`` registers and bank 0's data clock gate enable), hold at the slow corner from -36.4 ps to +2.6 ps, and hold at the fast corner from -30.4 ps to -13.1 ps at 3 endpoints (the write buffers' scan inputs ``u_writeback/g_buffer[1].g_entry[2].stored[182]``, ``g_entry[1].stored[251]`` and ``g_buffer[0].g_entry[1].stored[186]``). The hold repair timed its new nets by wire load models (above), one possible cause of these three; they were not examined further. The tree is as it was, since the ECO leaves clock nets alone.

Final database and sign-off
---------------------------

``make final-seq`` and ``make views-seq-final`` on the ECO's result, then ``signoff run signoff/fsc_seq.toml --record`` (8 jobs, both modes, every check; 28 minutes)::

   PASS  lock, placement, size, structure, design, coverage, crossings, grid, parasitics, corners,
         equiv, rtl, bench, macros, power, gatesim, mutants, exceptions, constrained, sdc
   OPEN  slack        setup -13.7 ps (func, SS, 47 of 20,272 endpoints, 0.25 ns in all: u_writeback/count[9]
                      to u_group_table/head[148]); hold met at SS, -2.5 ps at TT (1 endpoint), -13.1 ps at FF
                      (3 endpoints, the write buffers' scan inputs), both modes
   OPEN  electrical   75 pins over the 320 ps slew limit at SS, worst u_writeback/_19808_/A1 469 ps; one load
                      0.2 fF over at each corner (hold17257/Y 23.5 fF against 23.0 fF)
   OPEN  clocks       port skew 65.6 ps against 53.3 ps (72 of 8,690 port registers); clock slew at TT
                      120.9 ps against 60 ps at 2 pins (u_writeback/lane_data_q[10])
   OPEN  ir           VSS 1.40%, VDD 0.98% against 0.4%, as in seq-route-3
   FAIL  routing      6,789 corner-spacing misses on M2 to M6, 13,687 M2 minimum-area misses and a few
                      end-of-line and spacing misses; the command notes that no wire has a patch
   FAIL  drc          M2.S.6 (236), M3.S.6 (1,383), V1.M2.EN.2 (15,763), V1.S.3 (7), and gds/wires
   FAIL  lvs          gds/wires: 10 M2 wires of the database missing from the GDS
   SIGNOFF FAIL fsc_seq (not signed off): 20 passed; failed: routing, drc, lvs; open: ir, slack, clocks, electrical

(``OPEN`` marks a miss that has its row in ``signoff/pending``.) Against seq-route-3's sign-off, setup went from -64.4 ps to -13.7 ps and hold from -36.4 ps (SS) and -30.4 ps (FF) to met and -13.1 ps; the slew misses rose from 51 to 75 pins.

The routing, drc and lvs misses come from the database, not from the router, whose count ended at none. The script wrote the database after its second extraction, and extraction drops the router's patch wires (the sign-off command's note: no wire has a patch), which mend minimum area, corner spacing and via enclosure; seq-route-3's database, written straight after the router, kept them and passed all three. The script now writes the database before that extraction. The 10 wires missing from the GDS are 3 nm M2 stubs with no end extension, left by the router at via ends (for example net14311, ``VIA23 ( 57000 * ) ( 56997 * 0 )``); the five read in the DEF each lie inside their VIA23's M2 rectangle (28 by 18 nm), so no metal is lost, but the GDS writer drops them and lvs counts them.

The flow's own final report (``6_final`` in ``build/fsc_seq/reports``) read setup -13.7 ps at SS, as the sign-off did, but hold -16.0 ps at SS and -33.3 ps at FF (the write buffers' data inputs), where the sign-off command and the ECO's own timer read met and -13.1 ps. The final stage times with the SDC written at global routing, the ECO reads the flow's SDC again on the routed tree, and the sign-off command reads the functional and shift modes' SDC; the cause of the difference was not examined further.

Flat timing and the clock measure with this partition
-----------------------------------------------------

The commands of ``make flat-timing`` and ``make clock-tree`` on this run's final netlist and parasitics with cluster-route-4's top (``build/measure``)::

   FLAT slow setup wns=-0.4068 tns=-44.2240 violations=768
   FLAT slow setup path=1 slack=-0.4068 start=lane1_result_data[10] end=u_seq1/u_writeback/lane_data_q[10]$_DFF_P_/D
   FLAT slow hold wns=-0.0433 tns=-1.3775 violations=225
   FLAT fast hold wns=-0.0345 tns=-0.6892 violations=119
   CLOCK slow clk all insertion=0.6483 skew=0.1405; u_seq0 inside=0.4178; links 0.0591 to 0.0933
   CLOCK fast clk all insertion=0.4270 skew=0.1209

Against cluster-route-4's measures with seq-route-3's partition, the setup misses fell from 1,316 to 768 and the fast hold misses from 1,284 to 119; the worst setup path runs from a die input port (lane1_result_data[10]) into u_seq1's lane result register, the worst hold path into the scan input of the top ring node's synchroniser, and the clock figures are unchanged.

Next: the same ECO again with the database written before the extraction, and hold repair margins that allow for the 13 ps left at FF.
