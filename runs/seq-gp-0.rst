seq-gp-0: trial global placement of fsc_seq
===========================================

The partition RTL as it stood in the working tree before commit 6960bf4, through ``make global-place-seq`` on a first outline of 191.2 x 160.7 um, with a 30 um bank column and the flow's stock pin placement step still in place.

The trial netlist had 71,970 cells (the write-back alone 35,973). Three things came out of it.

The flow's pin placement (``3_2_place_iop``) placed every pin again on M4 and M5, because ``FOOTPRINT_TCL`` is not a placement variable and is erased before that step. The floorplan check found 1,912 pins off their planned edges. Pins now stay where the floorplan puts them, and the flow copies the database past that step.

The routability mode of global placement did not converge. After 2,182 routability iterations the weighted congestion was still 1.41 with 12% of the routing tiles over capacity, and the cells had been inflated by 38%::

   [INFO GPL-0041] Total routing overflow: 1435.5544
   [INFO GPL-0042] Number of overflowed tiles: 11256 (11.96%)
   [INFO GPL-1005] Routability final weighted congestion: 1.4132
   [INFO GPL-1014] Final placement area: 13589.72 (+37.88%)

Global placement took 19 minutes 28 seconds and the floorplan's repair of the synthesized buffers 5 minutes 37 seconds, which together already break the CI budget of 20 minutes. The floorplan now removes the synthesis buffers (``REMOVE_ABC_BUFFERS``, 2 minutes 20 seconds), and the bank column was widened to 44 um, from its cut (see the floorplan document).

The worst setup path before repair started at a lane port::

   Startpoint: lane_result_generation[1] (input port clocked by clk)
   Endpoint: u_writeback/g_buffer[0].entry_data[348]$_DFFE_PP_
   wns max -229.74

The generation compare of an incoming lane result drives the write enables of all 1,024 write buffer bits of its bank (fanout 18 after buffering, five buffer levels), within the 455 ps that the 580 ps lane budget leaves.

============================ ============ ===================
Figure                       seq-gp-0     next run
============================ ============ ===================
cells after synthesis        71,970       50,202 (commit)
outline                      191.2 x 160.7 171.6 x 158.8
bank column                  30 um        44 um
global placement             19 min 28 s  see seq-place-1
WNS at global placement      -230 ps      see seq-place-1
============================ ============ ===================
