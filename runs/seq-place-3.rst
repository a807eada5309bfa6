seq-place-3: fsc_seq placed on its own outline
==============================================

Commit 03a3a87 (12 groups), ``make place-seq abstract-seq`` in the project's build folder, on the outline of the floorplan document (167.13 x 155.25 um), with scan flops, clock gates, 5% OCV, 10% on the SRAM macros and 32 ps of setup uncertainty. Against seq-place-2 the outline was sized from the 12-group netlist, and the ring and scan pins moved from the west edge to the spine side: in the top's first placement (cluster-place-1) the top's cells that serve those pins were pulled over the partitions' interiors, since a top net cannot cross a partition horizontally.

.. image:: seq-place-3.png

======================================== ============= =============
Figure                                   seq-place-2   seq-place-3
======================================== ============= =============
outline                                  171.6 x 158.8 167.1 x 155.3
cells after placement                    48,708        48,760
standard-cell area                       6,797 um2     6,794 um2
utilization (cells, taps, macros)        52.0%         54.6%
SLVT cells                               12.1%         11.9%
WNS, slow corner                         -6.3 ps       -4.1 ps
TNS, slow corner                         -134 ps       -19.2 ps
hold, ideal clocks                       -14.5 ps      -14.9 ps
global route overflow                    218 gcells    180 gcells (183 in all)
global placement                         5 min 38 s    5 min 40 s
resizing and detailed placement          14 min 0 s    9 min 29 s
======================================== ============= =============

Placed setup is within the 53 ps allowed at placement. The worst path is still the lane generation compare, now into bank 1's data register::

   Startpoint: lane_result_generation[1] (input port clocked by clk)
   Endpoint: g_bank[1].u_bank/data_q[142]$_DFF_P_
        580.0  580.0 v input external delay
     4   25.6  667.0 ^ u_writeback/_16887_/Y (XNOR2x1_ASAP7_75t_SL)
     8   51.0  718.0 ^ u_writeback/_16888_/Y (AND5x2_ASAP7_75t_SL)
    59   92.3  859.0 ^ u_writeback/place9080/Y (BUFx5_ASAP7_75t_SL)
     1   24.3 1004.8 ^ u_writeback/_26997_/Y (AO21x1_ASAP7_75t_SL)
              1005.3   data arrival time
                -4.1   slack (VIOLATED)

Five logic levels of ``fsc_writeback`` and four buffers spread the compare of one lane result to the straight-through write data of 256 bits. The hold misses are the SRAM inputs' 50 ps hold against ideal clocks, which the clock tree closes by clocking the macros about 60 ps ahead of their input registers.

Early sign-off on this database (``signoff run signoff/fsc_seq.toml --early build/fsc_seq/results/3_place.odb``)::

   PASS  placement    2 of 2 items passed, 17 s
   PASS  exceptions   3 of 3 items passed, 129 s
   PASS  constrained  19 of 19 items passed, 130 s
   PASS  sdc          21 of 21 items passed, 133 s
   SIGNOFF PARTIAL fsc_seq (not signed off): 5 passed

The floorplan check passes on this database (utilization 54.6%, SLVT 11.9%, 24 chains of at most 395 flops, chain 0 holding the 86 ring_clk flops) and ``make check-floorplan-fault`` shows it failing on the globally placed database with the north-west bank turned to R0.

Not checked here: routing, the clock tree, hold after the tree. The 180 congested gcells of global routing lie over the right banks' north edges and beside the return queue, as in seq-place-2.
