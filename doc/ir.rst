Static IR drop
==============

The cluster takes its supply from bumps on a 50 um grid over the whole block. The top carries the current from the bumps down its M9, M8 and M7 straps to its own rows and to the M6 straps of the four partitions, which are the partitions' supply pins, and each partition carries it on to its own cells and SRAMs. The drop therefore adds up across the two levels, and the limit of 3% per rail at 1.25 times the virus power is shared out between them as the Floorplan document derives it.

================ ========================================= ====================== ======================
Level            Drop counted                              At 1.25 x virus power  At virus power
================ ========================================= ====================== ======================
``fsc_seq``      from the M6 pins to every cell and SRAM   0.5%                   0.4%
``fsc_cluster``  from the bumps to every own cell and to   2.5%                   2.0%
                 each partition's pins
both together    top's figure at a partition plus the      3.0%                   2.4%
                 partition's own worst
================ ========================================= ====================== ======================

Both levels are measured with ``make ir-drop`` (``scripts/ir_drop.tcl`` in OpenROAD, with PDNSim as the solver), and sign-off judges each level at the virus power with its ``ir`` check. The last sections compare the two.

Method
------

A run reads one level's database, gives every instance a power, then solves each rail for its voltages and reports the worst drop per region. Every figure is at the typical corner (0.70 V, 25 C).

Power of an instance
   Each standard cell takes its Liberty power with the activity of the virus window of the top-level testbench (``+test=virus``), in which all four sequencers issue every cycle. The bench runs in Verilator on the level's own netlist, written from the database that is analysed, so that the cells of the tree and of the repairs have their activity too (at least 95% of the pins must be annotated, or the run stops). The VCD covers exactly the window of 1,200 cycles. Wire loads come from the extraction of a final database (``6_final.spef``) and from placement estimates otherwise. An SRAM counts with its budget instead of its Liberty power, and a partition at the top with the power of its own run. ``instances.tsv`` lists every instance's power at the virus power. Every figure is then multiplied by 1.25, since static drop is linear in the current.

Two sessions
   PDNSim adds the timer's own power of every cell that has Liberty to the power that the script gives it, and reports only the latter. The power is therefore found in one OpenROAD session, and the grid is solved in a second one that reads no Liberty, in which every instance draws exactly its figure from ``instances.tsv``. The script starts the second session itself.

Supplies of added cells
   Cells that the flow adds after the grid (repair buffers, the clock tree, hold cells) have no supply connection until the final stage joins them. The script joins them by the database's own ``global_connect`` rules and prints how many pins it joined, so that a placed or tree database keeps their current. The top's tree database had 16,132 such pins, the partition's 14,872.

Sources
   A partition is fed at its 32 M6 pin shapes per rail, where the top's M7 straps land, so its figure is its own share. The top is fed at its bumps: 63 bumps, in 9 columns and 7 rows, centred at x = 6.216 + 50i um and y = 6.27 + 50j um, ``VDD`` where i + j is even. A bump is the straps of its net on M9 within a 16 um square (``scripts/bumps.tcl``). Sign-off's power sources are the same bumps, each at the grid nodes where its M9 straps cross M8 straps of its net inside the square, 7,977 points on ``VDD`` and 7,370 on ``VSS`` (``make power-sources`` writes them to ``signoff/fsc_cluster.sources.toml`` from the top's final database).

Grid
   The solver reads the wires, vias and pins of the database as they are. The layers take the kit's resistance (the database's values, which are sign-off's), except that the kit gives M8 and M9 none, which stops the solver, so both get M7's 0.401 ohm a square, as in sign-off. A partition at the top is its abstract, with pins and no grid. The solver joins all of a macro's pin shapes to one node of the instance, at the mean position of its pins, through connections of 1 mOhm, and draws the whole current of the instance there. A partition's figure at the top is thus the drop at that node, and its current is spread over its M6 pins by the top's grid alone. The partition's own run covers the rest.

Regions and verdicts
   The worst drop is taken over every instance terminal of a region: each partition at the top, the rest of the top (spine, row channel and edge strips) as ``spine``, and the whole partition at its own level. A level fails when a rail exceeds its share, and the top also fails when its figure at a partition plus the partition's own worst exceeds 3.0%.

The top must be read with the partition's views that its database was built on, given as ``IR_PARTITION_VIEWS``. ``make`` passes the placed partition's views for a placed top and the routed partition's (``ROUTED_PARTITION_VIEWS``) from the top's clock tree on. The script stops when the top's tree drives a partition clock pin but the view has no clock tree behind that pin (``make ir-drop-view-fault`` plants that case), for the reason given below.

SRAM budgets
------------

The SRAM models are typical-only and their Liberty power is not trusted for a virus run, so each macro counts with its budget. Every figure below rests on these budgets and is an estimate.

====================== ======= =============== ==============
Macro                  Budget  Copies          Budget in all
====================== ======= =============== ==============
``fakeram7_64x256``    4.0 mW  4 per partition 16.0 mW
``fakeregfile_64x64``  1.2 mW  4 per partition 4.8 mW
``fakeram_256x64``     2.0 mW  4 in the top    8.0 mW
====================== ======= =============== ==============

In the virus window their Liberty gives 31.3 mW for a partition's eight and 10.6 mW for the top's four, which the script reports and leaves out.

Figures
-------

Worst drop at 1.25 times the virus power, in percent of 0.70 V, from the fixed script. The databases are those of the rebuild on the seq-ir-1 grid (core M5 straps every 2.7 um, the lane port buffers padded), analysed on copies:

- P1, P2, P3: the partition's placed, clock tree and final databases (run seq-route-4);
- T1, T2, T3 (run cluster-route-6): the top's placed database (with the placed partition's views), its clock tree database (built on the globally routed partition's views) and its final database (built on the routed partition's views).

Each run has the bench's activity on its own netlist, except P1 and T1, which share one run on the placed netlists of both levels. Each top run takes the partition power and worst of the partition run of the same stage. P3 and T3 read their extraction, the others placement estimates of the wire loads. Every figure is an estimate, since all rest on the SRAM budgets and the typical-only SRAM models.

=========================== ====== ====== ====== ====== ====== ======
Partition (``fsc_seq``)     VDD P1 VSS P1 VDD P2 VSS P2 VDD P3 VSS P3
=========================== ====== ====== ====== ====== ====== ======
worst                       0.38   0.84   0.41   0.65   0.50   0.67
limit                       0.5    0.5    0.5    0.5    0.5    0.5
=========================== ====== ====== ====== ====== ====== ======

=============================== ====== ====== ====== ====== ====== ======
Top (``fsc_cluster``)           VDD T1 VSS T1 VDD T2 VSS T2 VDD T3 VSS T3
=============================== ====== ====== ====== ====== ====== ======
``u_seq0``, top's share         5.27   4.88   5.78   5.35   6.10   5.66
``u_seq1``, top's share         4.97   3.99   5.46   4.38   5.83   4.92
``u_seq2``, top's share         4.70   4.43   5.15   4.85   5.51   5.14
``u_seq3``, top's share         4.29   3.86   4.71   4.24   5.07   4.82
spine (top's own cells)         3.33   2.97   3.75   3.32   3.89   3.69
``u_seq0`` with the partition   5.65   5.72   6.18   6.00   6.60   6.33
``u_seq1`` with the partition   5.35   4.82   5.87   5.03   6.33   5.59
``u_seq2`` with the partition   5.08   5.26   5.56   5.50   6.01   5.81
``u_seq3`` with the partition   4.67   4.70   5.12   4.88   5.57   5.49
=============================== ====== ====== ====== ====== ====== ======

The limits are 2.5% for the top's share and 3.0% with the partition, so every top figure misses, and the partition misses its 0.5% on P3 by a little on ``VDD`` and by a third on ``VSS``.

The partition's worst lies in the column between bank 3 and the return queue: at bank 3's data clock gate on P1 (60.7 uW at 1.25 times, before the tree spreads its load), at the macro clock taps at x = 121.2 um on P2, and at the clock buffers behind bank 3's data gate on P3 (``clkbuf_1_0__f_g_bank[3].u_bank/data_clock`` at 114.5, 92.6 um, 39.6 uW, on ``VSS``). That gate is open in every cycle of the virus window, since lane results write to bank 3 each cycle. The top's own worst lies in the row channel between ``u_seq1`` and ``u_seq3``, at the register clock buffers near x = 342 um (``clkbuf_2_0_0_clk_regs`` at 342.6, 164.7 um on T3). At each partition the top's share is 4.8 to 6.1% on T3, since each partition draws 60.3 mW at 1.25 times through the M7 straps over it.

Release 1.0
~~~~~~~~~~~

The same script on release 1.0's final databases (P3 and T3 of seq-route-5 and cluster-route-7 as repeated by ``make signoff``), each with the activity of its own netlist:

=============================== ====== ======
Release 1.0, final databases    VDD    VSS
=============================== ====== ======
``fsc_seq``                     0.39   0.65
``u_seq0``, top's share         6.19   5.75
``u_seq1``, top's share         5.91   4.98
``u_seq2``, top's share         5.59   5.22
``u_seq3``, top's share         5.13   4.89
spine (top's own cells)         3.85   3.45
``u_seq0`` with the partition   6.58   6.40
=============================== ====== ======

The partition's ``VSS`` worst is the pair of clock taps of return queue macro 0 (``macro_clock_tap_16`` at 121.23, 150.39 um, 4.56 mV), which share one rail 1.9 um from its strap. Run seq-ir-2 finds the cause and clears it on the tree database with ``QUEUE_COLUMN_POWER=1`` (0.34% there), a change that has not yet been routed. Each partition draws 61.2 mW at 1.25 times in the top's count.

After release 1.0
~~~~~~~~~~~~~~~~~

Run seq-route-6 routed the partition with the return queue column's grid (``QUEUE_COLUMN_POWER=1``) and the clock gates split at the macros, and run cluster-route-8 routed the top on it with the grid of cluster-ir-1: M8 and M9 covered with 0.432 um straps (a VSS and VDD pair every 0.96 um, 45% of each layer per net against 6%) and the M7 pairs every 5.4 um over the north partitions. The same script on their final databases, each with the activity of its own netlist:

=============================== ====== ====== =====================================================
seq-route-6 and cluster-route-8 VDD    VSS    worst point
=============================== ====== ====== =====================================================
``fsc_seq``                     0.59   0.61   the tree builder's delay buffers behind bank 3's data gate
``u_seq0``, top's share         1.34   1.24   the partition's node
``u_seq1``, top's share         1.05   1.11   the partition's node
``u_seq2``, top's share         2.13   2.12   the partition's node
``u_seq3``, top's share         1.97   1.93   the partition's node
spine (top's own cells)         1.45   1.45   input buffers and fill at the south edge
``u_seq2`` with the partition   2.72   2.74   top's share plus the partition's worst
=============================== ====== ====== =====================================================

The partition's worst moved from the return queue column (cleared, seq-ir-2) to ``g_bank[3].u_bank/u_data_gate/delaybuf_7_clk`` at (77.81, 74.25) um, one of the delay buffers that the tree builder put side by side behind bank 3's data gate, which is open in every cycle of the virus window. Sign-off read 0.436% and 0.463% there against 0.4%. The top passes its 2.5% and every partition its 3.0% together; the south partitions, which keep the core's M7 pairs because the north partitions' lane links cross them on M7, read about 0.8 points more than the north ones. Sign-off's ``ir`` check on cluster-route-8 stopped on release 1.0's bump points, which no longer lie on the M9 straps. On cluster-eco-2, with the feed points at the grid's nodes (``make power-sources``), the check alone ended in 1 h 53 min and reads 2.704% on ``VDD`` and 2.687% on ``VSS`` against 2.0%, at ``u_seq2``'s pins (``runs/cluster-eco-2.rst``); on cluster-eco-3 it reads 2.7047% and 2.712% there (``runs/cluster-eco-3.rst``).

Run cluster-ir-1 found how the solver draws a partition's current at the top: one terminal node at the centre of each pin shape, all joined to the instance's node. The partition's pins are full-width M6 straps, so its whole current enters each strap at its middle and runs along the 0.288 um strap to the nearest M7 pair. Once M8 and M9 are dense, that run is most of the top's figure at a partition, and it belongs to the partition, whose own run feeds its cells from the same straps held at the supply. With the straps cut into 5.4 um pieces (the partition's grid taken as ideal), the partitions read 0.07 to 0.22% on the same grid. The figures above are by the whole straps, as sign-off reads them; the two bound the top's share at a partition.


Maps
----

``make ir-maps`` draws each rail from a run's voltage tables (``scripts/ir_map.py``, 1 um cells, ``VDD`` left and ``VSS`` right, red at each rail's worst drop unless a common scale is given). The partition on P3, red at 3.52 mV (``VDD``) and 4.66 mV (``VSS``):

.. image:: ir-seq-final.png

The top on T3, both rails red at 45 mV. The partitions are black, each with its one node at the centre:

.. image:: ir-cluster-final.png

The layout of the reset repair
------------------------------

Run seq-route-7 laid the partition out again with the return queue's M5 straps joined to each macro rail by two default V4 cuts instead of the kit's wide power via. Sign-off's drop at the virus power is 0.432% on ``VSS`` at the tree's delay buffer ``delaybuf_13_clk`` (77.81, 73.71 um) and 0.429% on ``VDD`` at return queue macro 3 (126.98, 47.95 um), against 0.4%. The project's measure at 1.25 times reads 0.569% (``VDD``) and 0.558% (``VSS``) at the same delay buffer, against 0.5%. The top of that layout (cluster-route-9) was not measured.

The project's figures and sign-off's
--------------------------

Both measures run the same solver with the same sources, layer resistances and grid, and both take the worst over instance terminals. Where they differed, the cause lay in the current that each instance was made to draw.

The partition's final database P3 is the one that sign-off's run of this rebuild judged (the same file). Its ``ir`` check read 0.542% on ``VDD`` (3.79 mV at ``u_return_queue/g_macro[3].u_ram``) and 0.544% on ``VSS`` (3.81 mV at ``macro_clock_tap_19``). The script read:

=================================== ================== ================== ===================
At the virus power                  ``VDD``            ``VSS``            Current drawn
=================================== ================== ================== ===================
one session, as before the fix      0.72%              0.96%              2.25 x a cell's own
fixed script (two sessions)         0.40%              0.53%              1.25 x, then / 1.25
sign-off                            0.54%              0.54%              1.0 x
=================================== ================== ================== ===================

The old script read its Liberty in the session that solved the grid. PDNSim then gave every cell the timer's power (at the virus power) and added the 1.25 times that the script set, while its report showed only the latter (60.3 mW on P3). With every set power at zero, the same session still solved 3.73 mV on ``VSS``, and the old script's 8.39 mV is exactly 2.25 times that. Sign-off's solving session reads no Liberty. The fixed script solves without Liberty and reads 4.66 mV, 1.25 times 3.73 mV.

What is left between the fixed script and sign-off comes from two inputs:

- SRAMs: sign-off adds each budget to the Liberty power (52.6 mW for a partition's eight) where the script takes the budget alone (20.8 mW), so sign-off reads more at the SRAMs, and its ``VDD`` worst lies at a return queue macro.
- Activity: sign-off averages the activity over the whole virus run, 9,826 cycles from reset, where the script takes the 1,200 cycles of the window. Bank 3's data gate is open in every cycle of the window but in 79% of the run, so each clock buffer behind it draws 31.6 uW here and 24.9 uW in sign-off. The cells as a whole draw 27.4 mW here and 24.6 mW in sign-off.

The top showed the same double count, and on top of it a wrong partition view. The script read the placed partition's Liberty view (``build/fsc_seq/views``) whatever database it was given. In a placed partition the clock is ideal, so that view puts every register and clock gate of the partition's clock net onto its ``clk`` pin: 654.9 fF in the current placed view, with no delay behind the pin. A top with its own tree drives that pin with one ``BUFx12`` (368.6 fF at most by its Liberty), built for the routed partition, which presents the input of its root buffer and its wire (28.3 fF in the globally routed view, 27.0 fF in the final one). With the placed view the timer gives that buffer 307 uW, nearly all of it switching power, against 18.4 uW with the right view, and the partition's own figure already holds that clock net. The buffer stands on the first site east of the partition's edge, at the end of its rows, where one milliampere drawn there alone gives 97 mV with the top fed at its M9 pins. On the top's tree database T2, at ``partition_clk_u_seq2``:

=============================== ===================== =====================
``VDD`` drop at the buffer      placed view           view the top was
                                                      built on
=============================== ===================== =====================
old script (double count)       104.3 mV (14.9%)      13.5 mV (1.9%)
fixed script                    59.0 mV (8.4%)        8.6 mV (1.2%)
=============================== ===================== =====================

The view accounts for a factor of 6.9 and the double count for 1.8 (the fixed runs also count wire loads). The old script with the placed view reproduces cluster-route-4's 15.67% and 14.76% at the same buffer, and on the final database T3 it still reads 12.6% (88.3 mV) there, where the fixed script stops with the placed view (``make ir-drop-view-fault``) and reads 3.89% for the whole spine with the right one. The partitions' nodes do not move with the view (4.1 to 5.8% on ``VDD`` in all four runs), and with the right view the spine's worst drops from that buffer to 26.3 mV (3.75%) in the row channel.

Sign-off's 2.21% on cluster-route-4 was low for a reason of its own. It counts a hardened block with the power of the block's own sign-off run, and only of a run that judged the same GDS. No such run existed for cluster-route-4 (its levels check failed for that reason), so each partition drew only the switching power of the nets that it drives, since its abstract's Liberty states no internal power. Sign-off recorded 36.0 mW for the whole top then, against 344.6 mW on cluster-route-5 (four partitions at 77.26 mW, as seq-eco-2 recorded, and 35.6 mW of the top's own). So cluster-route-4's figure was the top's own cells with no partition current, and no partition node was listed. On cluster-route-5 the partitions were counted and sign-off read 7.80% at their nodes.

On the top's final database T3, sign-off's ``ir`` check was run alone (``signoff run signoff/fsc_cluster.toml --only ir``), which counted each partition with the 77.19 mW of its run on P3. The fixed script counts 48.2 mW a partition, 1.60 times less, mostly because sign-off adds the SRAM budgets to their Liberty power. Scaled by that ratio, the two agree:

=============================== ============== ============== =============================
At the virus power, T3          fixed script   sign-off       script x 1.60
=============================== ============== ============== =============================
``u_seq0`` node, ``VDD``        4.88%          7.82%          7.81%
``u_seq0`` node, ``VSS``        4.53%          7.31%          7.25%
spine, ``VDD``                  3.11%          4.94%          4.98%
spine, ``VSS``                  2.95%          4.64%          4.72%
=============================== ============== ============== =============================

Both place the spine's worst at the register clock buffers in the row channel near x = 342 um. The drop at the top is set by the partitions' current: at the worst node the top's share is 2.4 times its 2.0% in the project's count and 3.9 times in sign-off's.

Not run
-------

The old cluster-route-4 and cluster-route-5 databases no longer exist, so their factor was reproduced on T2, not on theirs. Sign-off's partition figures come from its whole run on P3, and its top figures from a run of the ``ir`` check alone on T3, not from a whole sign-off run of the top. The grid changes after release 1.0 are in runs seq-ir-2, seq-route-6, cluster-ir-1 and cluster-route-8. The drop was not run at the slow corner.
