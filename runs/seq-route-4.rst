seq-route-4: the partition again from synthesis, with the IR grid, spread lane buffers, scan chains along the clock leaves and lane pins clear of the top's straps
=============================================================================================================================================================

The partition taken from synthesis to its routed and final database on one machine, at 8 threads for every stage from the clock tree on. The RTL is the frozen one; the flow changes are those of commits bc6a390, 1f72fa8 and 9a3e56e. A first pass on the grid and padding alone (commit bc6a390) reached global routing and the first detailed route iteration and was then stopped, once the clock tree's hold repair had been read; its figures stand below as "first pass".

What changed, and why
---------------------

- Grid (seq-ir-1). The core's M5 straps every 2.7 um instead of 5.4 um, and the 796 south lane port buffers padded by 16 sites on each side for detailed placement (``flow/fsc_seq/pad_port_buffers.tcl``)::

     [INFO FLW-0731] 796 south lane port buffers padded by 16 sites each side

  Global routing kept 55 gcells of overflow in the first pass (M5 9 of them), so the straps cost the lane pins' M5 tracks little.

- Scan chains along the clock leaves (``flow/scan_reorder.tcl``, sourced from the tree hook). After the first pass's tree, 4,153 of its 4,793 hold cells drove a scan input: the chains were stitched by location before the tree existed, so a chain's neighbours hung on different branches up to 100 ps apart. Once the tree is built, each chain keeps its flops and its two ends, and the flops between are taken leaf by leaf, nearest first, with a leaf that switches more than 5 ps later costing 1 um a ps::

     [INFO FLW-0942] scan chains reordered along the clock leaves: 24 chains, 9430 flops, 26691 um between neighbours (was 15946), 232 shift paths into a later leaf (was 1479)

- Bank gates' own registers. The tree hook moves each bank's clock gate up the tree so that its SRAM clocks early enough, and the gate's nine registers went with it, 21 to 58 ps ahead of the mean. They now get pad buffers on their own leaf nets (``FLW-0705``), which the SRAM's tap does not share.

- Lane pins clear of the top's M7 straps (``flow/edge_pins.tcl``, ``flow/fsc_seq/straps.tcl``), for the top's lane links (cluster-route-6). The free M5 tracks for the lane pins fell from 2,794 to 2,430, against the 2,120 that the pins need.

- The ECO repairs slew and load again after its hold cells (``flow/route_hooks/eco.tcl``).

A trial of ``-balance_levels`` in the tree's arguments, on the first pass's placement, gave a tree identical to the stock one (the same trim rounds to the picosecond) and was dropped.

Clock tree
----------

=============================================== ================ ================
Figure (after the tree's repair)                first pass       this run
=============================================== ================ ================
clk insertion slow, min / mean / max            251 / 312 / 349  277 / 310 / 349
skew, slow / fast                               98.4 / 59.0 ps   71.7 / 45.3 ps
hold cells inserted by the tree's repair        5,371            2,333
cells / cell area                               56,020 / 7,754   52,864 / 7,432
setup / hold WNS slow                           +4.9 / +4.7 ps   +6.7 / +5.9 ps
hold WNS fast                                   -4.0 ps          +2.0 ps
=============================================== ================ ================

Global route
------------

::

   CLOCK 5_1_grt clk slow registers=9344 insertion_min=280.3 mean=320.5 max=374.5 skew=94.2
   CLOCK 5_1_grt clk fast registers=9344 insertion_min=179.3 mean=207.8 max=258.3 skew=79.0
   TIMING 5_1_grt slow setup_wns=2.7 setup_tns=0.0 hold_wns=-13.1 hold_tns=-194.2
   TIMING 5_1_grt fast setup_wns=181.7 setup_tns=0.0 hold_wns=-19.0 hold_tns=-481.4
   AREA 5_1_grt cells=52940 cell_area=7446 utilization=56.6

The first pass read hold -29.9 and -31.1 ps with TNS of -2.24 and -3.37 ns at the same stage, and a clock skew of 112 ps. Overflow is 85 gcells (M5 46, M6 21, M4 17). The latest register gains 26 ps from the tree to global route (349 to 375 ps), as the router detours some clock nets round congestion; this is not yet examined.
