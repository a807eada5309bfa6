seq-cts-2: partition clock tree with the banks clocked ahead, setup met
========================================================================

``make place-seq cts-seq`` (8 threads) on commit 50f1a76, which registers the lane results at the partition's edge and lets ``flow/cts.tcl`` move a bank's clock gate up the tree. The placement (seq-place-4) had no setup violation after its repair, with ideal clocks, at 55% utilization.

In seq-cts-1 every tap below a bank's clock gate came too late to clock the macro ahead of its 256 data registers, which have a gate of their own. The hook now finds that shortfall before it hangs the taps and moves the gate's clock pin up the tree by it::

   [INFO FLW-0704] clock gate g_bank[0].u_bank/u_gate/u_cell moved up the tree for g_bank[0].u_bank/u_ram/clk, whose earliest tap was 54.9 ps late
   [INFO FLW-0704] clock gate g_bank[3].u_bank/u_gate/u_cell moved up the tree for g_bank[3].u_bank/u_ram/clk, whose earliest tap was 72.9 ps late

The banks are now clocked 9 to 47 ps ahead of their input registers, where they were 18 to 40 ps after them::

   CLOCK 4_cts macro g_bank[0].u_bank/u_ram/clk arrival=280.0 registers=264 mean=327.0 ahead=46.9
   CLOCK 4_cts macro g_bank[3].u_bank/u_ram/clk arrival=278.9 registers=264 mean=288.1 ahead=9.2

The lane result registers took the gate enables of the write buffers and the straight write into the banks off the lane pins, so the tree went into repair with two endpoints failing setup, where seq-cts-1 had thousands.

=========================================== ===================== =====================
Figure (slow corner unless named)           seq-cts-1             seq-cts-2
=========================================== ===================== =====================
setup WNS / TNS before repair               -246.4 ps / -129 ns   -12.3 ps / -13.1 ps
setup WNS / TNS after repair                -98.8 ps / -132 ns    +14.6 ps / 0
hold WNS after repair, slow / fast          +6.2 / -1.2 ps        -4.3 / -6.1 ps
hold buffers                                11,328                9,072
clk insertion, min / mean / max             272 / 295 / 337 ps    235 / 306 / 353 ps
clk skew                                    64.8 ps               118.0 ps
clk insertion at FF, min / mean / max       168 / 186 / 218 ps    155 / 195 / 219 ps
cells after repair                          62,294                59,494
utilization                                 58.9%                 58.2%
repair time                                 21 min                4.6 min
=========================================== ===================== =====================

The skew grew because the moved gates also clock each bank's eight address and control registers, which now arrive 235 to 257 ps, ahead of the rest. Without them the registers span 270 to 353 ps, and the latest are those of one write buffer entry (``u_writeback/g_buffer[2].g_entry[0]``, 263 flops under one gate). The maximum is 3.4 ps over the partition's 350 ps budget at this stage.

Of the last hold buffers before their endpoints, 4,276 drive scan inputs (``SI``), 402 data inputs and the rest other cells. The chains are stitched by location after global placement, so neighbours in a chain often sit on different gated branches. Stitching them again in clock tree order would remove most of these buffers, and is not done yet.

Not judged here: routing, extracted parasitics and sign-off.
