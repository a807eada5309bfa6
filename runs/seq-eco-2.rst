seq-eco-2: the partition's ECO again, database written before extraction, wider margins
=========================================================================================

``make route-seq`` with the ECO stage (``flow/route_hooks/eco.tcl``, 8 threads) on seq-route-3's routed and filled database, as in seq-eco-1, with two changes: the database is written straight after the detailed route, before the extraction that drops the router's patch wires, and the repairs aim at 15 ps of setup and 20 ps of hold margin (seq-eco-1: 0 and 5 ps), to cover the 13 ps by which seq-eco-1's routed result missed each. Configuration of commit 7337bcd (the ECO script as committed there).

The make that ran the stage was stopped by mistake 40 minutes in, after a second make began to run the same stage from another target; the second run was stopped within a minute, before it wrote anything, and the first ECO process ran on to its end. Its copy to ``5_route.odb`` and ``do-5_route.sdc`` were then run by hand as the make recipe has them, and ``make final-seq views-seq-final`` built the final database, GDS and views. The stage's log was restored from the first run's output.

.. image:: seq-eco-2.png

The picture (``flow/save_image.tcl`` at 0.25 um a pixel) shows the final database: the four register banks in the north, the return queue column beside them, and the cells in grey.

Repair on extracted parasitics
------------------------------

Both corners read one extraction of the routed database (``5_4_eco_before``), with the flow's constraints against the routed tree. In order:

- ``repair_design`` (10% slew and load margins): 52 slew violations, 22 cells resized, 47 buffers on 48 nets, as in seq-eco-1.
- ``repair_timing -setup`` with every move and a 15 ps margin: 431 endpoints from -64.6 ps to +15.8 ps at SS (the margin met), by 47 resized cells (14 up, 33 to a faster threshold voltage), 6 pin swaps and 1 clone, no buffer.
- ``repair_timing -hold`` with the kit's delay cells and a 20 ps margin: 5,270 endpoints under the margin (seq-eco-1: 616 under 5 ps), 5,192 buffers, +3.5% of area.
- Legalizing with every unchanged cell locked: 5,303 new, moved or resized instances, 10,486 changed nets; every signal wire removed (53,420), then fill.

Detailed route
--------------

The router ended by itself at no violation after 13 iterations, in 1 h 18 min at 8 threads, at up to 24.6 GB::

   iteration   0       1      2      3    4 and 5   6 to 11   12
   violations  21,030  4,051  3,116  106  10        4         0

After the ECO
-------------

The ECO's own figures on a new extraction of the routed result (``5_4_eco_after``), each corner on its own::

   TIMING 5_4_eco_before slow setup_wns=-64.6 setup_tns=-2403.3 hold_wns=-36.4 hold_tns=-211.0
   TIMING 5_4_eco_before fast setup_wns=146.6 setup_tns=0.0 hold_wns=-30.4 hold_tns=-2078.6
   TIMING 5_4_eco_after slow setup_wns=-34.3 setup_tns=-1226.5 hold_wns=1.4 hold_tns=0.0
   TIMING 5_4_eco_after fast setup_wns=139.9 setup_tns=0.0 hold_wns=-7.7 hold_tns=-14.9
   CLOCK 5_4_eco_after clk slow registers=9344 insertion_min=290.3 mean=355.9 max=412.8 skew=122.5
   AREA 5_4_eco_after cells=62540 cell_area=8424 utilization=60.4

Against seq-eco-1, hold at FF improved from -13.1 ps to -7.7 ps at the same three kinds of endpoint (the write buffers' scan inputs), and setup fell from -13.7 ps to -34.3 ps (the group table's slot scoreboard and the operand collector's pending and source registers), with ten times the hold cells. The wider hold margin did not reach the endpoints that the wire load models misjudge, and its cells slowed setup paths; a round on the routed result's own parasitics, for the few endpoints left, is the next step, not a wider margin.

Sign-off
--------

``signoff run signoff/fsc_seq.toml --record`` (6 jobs, both modes, every check; 45 minutes, beside the top's detailed route) on the final database, GDS and views (``build/signoff/fsc_seq``)::

   PASS  lock, size, design, structure, placement, grid, crossings, equiv, coverage, bench, rtl,
         parasitics, corners, power, macros, gatesim, mutants, exceptions, constrained, sdc
   OPEN  slack        setup -34.3 ps (func, SS, 108 of 20,272 endpoints, 1.23 ns in all); hold met at SS,
                      -2.8 ps at TT (1 endpoint), -7.7 ps at FF (3 endpoints), both modes
   OPEN  electrical   119 pins over the 320 ps slew limit at SS (worst g_bank[3].u_bank/_357_/A 559 ps,
                      behind the repair buffer wire16971 at 27.8 fF), 6 at TT; 5 to 6 loads over 23.0 fF
   OPEN  clocks       port skew 65.6 ps against 53.3 ps (55 of 8,690 port registers); clock slew at TT
                      120.8 ps against 60 ps at 2 pins
   OPEN  ir           VSS 1.41%, VDD 0.98% against 0.4%, as in seq-route-3
   FAIL  routing, drc, lvs   only "nothing fails under the pending row: remove the row": the
                      database's patch wires are kept, and no routing, drc or lvs item fails
   SIGNOFF FAIL fsc_seq (not signed off): 20 passed; failed: routing, drc, lvs; open: ir, slack, clocks, electrical

The three pending rows of seq-eco-1's lost patch wires are removed. A run of ``lock``, ``design``, ``routing`` and ``lvs`` alone (``--only``, its own output folder) on the same database with the rows removed is in the section below.

With the rows removed
---------------------

``signoff run signoff/fsc_seq.toml --only lock,design,routing,lvs --out build/signoff/fsc_seq.s5check`` (4 jobs) on the same database and GDS::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PARTIAL fsc_seq (not signed off): 4 passed; the other checks not run

drc was not run again; in the full run its only failing item was the stale pending row, as for routing and lvs.
