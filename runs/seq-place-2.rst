seq-place-2: fsc_seq placed, the flow as committed
==================================================

Commit 03a3a87 RTL (12 groups) on the outline of 171.558 x 158.76 um, which was sized at 16 groups, with the flow and constraints of this record, ``make place-seq`` and ``make abstract-seq`` in the project's build folder. Against seq-place-1 the RTL has 12 groups, the inputs are driven by a BUFx4 and the placer's routability passes are off.

.. image:: seq-place-2.png

======================================== ============= =============
Figure                                   seq-place-1   seq-place-2
======================================== ============= =============
cells after placement                    52,833        48,708
standard-cell area                       7,345 um2     6,797 um2
utilization (cells, taps, macros)        54%           52%
SLVT cells                               15.5%         12.1%
WNS, slow corner                         -11.4 ps      -6.3 ps
TNS, slow corner                         -650 ps       -134 ps
hold, ideal clocks                       -14.7 ps      -14.5 ps
global route overflow                    15 gcells     218 gcells (225 in all)
synthesis                                                1 min 41 s
floorplan (four steps)                                 2 min 46 s
global placement                         9 min 59 s    5 min 38 s
checks after global placement                          about 2 min
resizing and detailed placement                        14 min 0 s
======================================== ============= =============

The flow through global placement, which CI runs, now takes about 13 minutes at 8 threads.

The worst path is the same lane-port path as in seq-place-1, now ending at a bank's data register::

   Startpoint: lane_result_generation[0] (input port clocked by clk)
   Endpoint: g_bank[2].u_bank/data_q[40]$_DFF_P_
        580.0  580.0 ^ input external delay
     4   28.8  669.9 ^ u_writeback/_16886_/Y (XNOR2x1_ASAP7_75t_SL)
     7   59.5  729.4 ^ u_writeback/_19283_/Y (AND5x2_ASAP7_75t_SL)
    58   83.6  891.0 v u_writeback/place8415/Y (BUFx6f_ASAP7_75t_SL)
     5   93.8  984.9 v u_writeback/_21760_/Y (AO21x1_ASAP7_75t_SL)
              1017.5   data arrival time
                -6.3   slack (VIOLATED)

It runs from the lane port through ``fsc_writeback`` (generation compare, the straight-through select of the 256 write data bits, fanout 58 after buffering) into ``fsc_bank``'s input register: 4 logic levels and 5 buffers in the 455 ps that the lane budget leaves. The next failing endpoints are the group table's texture wait flags and scoreboard bits on the same compare (-4.1 ps). Taking the straight-through write a cycle later, or registering the lane result, removes all of them.

Without the routability passes, global routing finds 218 congested gcells, against 15 with them. They are horizontal and lie over the right banks at their north edges (M6 is the only horizontal layer over a bank, and the M6 straps take 14% of it) and beside the return queue. Detailed routing has not been run, so whether they clear is open; turning the passes back on costs about 5 minutes of CI.

The check after global placement was seen to fail on a copy of this database with two banks moved onto each other and one cell's VDD pin disconnected, read with a copy of the functional constraints that lost the lane output delays and gained a false path to a pin that does not exist::

   [WARNING STA-0363] pin 'no_such_instance/D' not found.
   Warning: There are 796 unconstrained endpoints.
   [WARNING FLW-0943] macros g_bank\[0\].u_bank/u_ram and g_bank\[1\].u_bank/u_ram overlap
   [WARNING FLW-0944] g_bank\[0\].u_bank/_348_/VDD is on no POWER net
   [ERROR FLW-0945] 5 findings in the setup check of bad.sdc

Not checked here: routing, the clock tree, hold after the tree.
