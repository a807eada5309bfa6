seq-place-1: fsc_seq placed on the designed floorplan
=====================================================

Commit 6960bf4 (16 groups), ``make place-seq`` in a scratch checkout, on a first outline of 171.558 x 158.76 um sized at 16 groups, with the 44 um bank column, with scan flops, clock gates, 5% OCV, 10% on the SRAM macros and 32 ps of setup uncertainty. Setup was repaired once more after detailed placement (``flow/place_repair.tcl``). Inputs had a fixed 70 ps transition and no driving cell in this run.

======================================== ===================
Figure                                   seq-place-1
======================================== ===================
cells after placement                    52,833
standard-cell area                       7,345 um2
utilization (cells, taps, macros)        54%
SLVT cells                               8,206 (15.5%)
WNS, slow corner                         -11.4 ps
TNS, slow corner                         -650 ps
hold, fast corner, ideal clocks          -14.7 ps (SRAM inputs, before the tree)
global route overflow                    15 gcells
global placement                         9 min 59 s
floorplan                                2 min 20 s
======================================== ===================

The worst path starts at a lane port and crosses two modules, 14 cells deep::

   Startpoint: lane_result_generation[1] (input port clocked by clk)
   Endpoint: u_group_table/g_slot[4].slot_texture_wait$_SDFF_PP0_
        580.0  580.0 v input external delay
     2   19.9  648.5 ^ u_writeback/_17830_/Y (XNOR2x1_ASAP7_75t_SL)
     6   55.6  726.1 ^ u_writeback/_18429_/Y (AND5x2_ASAP7_75t_SL)
     4   36.0  837.4 v u_writeback/_22587_/Y (OA21x2_ASAP7_75t_SL)
     1   39.2  970.1 v u_group_table/_14541_/Y (AO222x2_ASAP7_75t_SL)
              1011.9   data arrival time
              -11.4   slack (VIOLATED)

A lane result's generation is compared in ``fsc_writeback``, and a result that finds its buffer empty and its bank idle is written straight through and clears its scoreboard bit and texture wait flag in ``fsc_group_table`` in the same cycle. With 580 ps of the period used outside the partition, those 14 cells (8 logic levels, the rest buffers for fanouts up to 9) must fit 455 ps. The write buffer entries' data inputs, which take the same compare, follow at -7 ps. Registering the lane result at the port, or taking the straight-through write a cycle later, would remove the path; the timing closes at placement without it.

The routability mode of global placement again did not settle (weighted congestion 1.40 after 13 passes, cells inflated by 18%), while the global router, run on the same placement with 10 congestion passes, left 15 congested gcells, all at the pin edges of the lower right bank and in the column between the lower banks::

   violation type: Horizontal congestion
	srcs: net:g_bank\[3\].u_bank/_019_ net:g_bank\[3\].u_bank/_048_ ...
	comment: capacity:8 usage:10 overflow:2
	bbox = (79.2300, 60.4200) - (79.8000, 60.9900) on Layer -

The placer's estimate is the more pessimistic of the two by far, and its passes took half of the flow's time, so the next run leaves them out (``GPL_ROUTABILITY_DRIVEN = 0``). Early sign-off on this database found the partition's ports without budgets in the sign-off configuration, the inputs without a driving cell and two case analyses without a written reason; the constraints now drive every input with a BUFx4 (the timing model takes a fixed slew instead) and give the reasons.

Not checked here: routing, the clock tree, and hold after the tree.
