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

Detailed route
--------------

At 8 threads, 44 minutes, up to 20.7 GB; it ended by itself at no violation::

   iteration   0       1      2      3 to 5     6 to 9   10
   violations  22,951  4,517  3,815  24 to 20   3        0

ECO on the routed database
--------------------------

The extraction of the routed database read setup -33.9 ps at SS (TNS -1.12 ns), 36 ps below global route, and hold -11.9 ps at SS and -24.6 ps at FF (TNS -1.43 ns). The ECO's first start, at a 20 ps hold margin, stopped at the buffer cap (``RSZ-0060``) after 5,746 hold cells. Counted on the same extraction, the endpoints under each hold margin at FF were::

   under   0 ps    5 ps    10 ps   15 ps   20 ps
   FF      185     334     827     1,796   8,855 (7,094 scan inputs)
   SS      12      27      60      115     159

Most scan shift paths stand 15 to 20 ps above zero, so the margin went to 10 ps (commit cc8e478). The second start repaired 48 slew violations, 320 setup endpoints and 853 hold endpoints with 790 cells, then 7 slew violations behind them, and routed every signal net again (24,168 violations after the first iteration, none after the last). Its own figures on a new extraction::

   TIMING 5_4_eco_after slow setup_wns=-63.9 setup_tns=-886.7 hold_wns=2.1 hold_tns=0.0
   TIMING 5_4_eco_after fast setup_wns=177.8 setup_tns=0.0 hold_wns=-8.7 hold_tns=-10.5
   CLOCK 5_4_eco_after clk slow registers=9344 insertion_min=289.4 mean=331.0 max=398.0 skew=108.6
   AREA 5_4_eco_after cells=53782 cell_area=7531 utilization=57.0

The full reroute moved setup from the repaired +15 ps to -63.9 ps at bank 0's data clock gate enable. That gate hangs behind the bank gate, which the tree hook moves up the tree so that the bank's SRAM clocks early (``FLW-0704``), so its clock comes about 160 ps before the registers that drive its enable. The bank registers' pad buffers of this run do not cover it.

.. image:: seq-route-4.png

The picture (``flow/save_image.tcl``) shows the final database as before: the four register banks in the north, the return queue column beside them, and the cells in grey.

Sign-off
--------

``signoff run signoff/fsc_seq.toml --record`` (3 jobs, both modes, every check; 39 minutes, beside the top's clock tree and detailed route) on the final database, GDS and views (``build/signoff/fsc_seq``)::

   PASS  lock, size, structure, design, placement, crossings, grid, lvs, macros, coverage, rtl, equiv,
         bench, routing, power, parasitics, corners, gatesim, drc, mutants, constrained, exceptions, sdc, goals
   OPEN  slack        setup -63.8 ps (func, SS, reset_n to g_bank[0].u_bank/u_data_gate ENA; 112 of 20,272
                      endpoints, 0.89 ns in all); hold -4.3 ps at TT (1), -8.7 ps at FF (2), both modes
   OPEN  electrical   101 slew pins at SS (worst 605 ps behind wire12546, 29.3 fF), 14 at TT, 9 at FF;
                      4 loads over 23.0 fF at each corner
   OPEN  ir           VSS 0.544% (3.81 mV at macro_clock_tap_19), VDD 0.542% (3.79 mV at the return queue's
                      SRAM 3) against 0.4%
   OPEN  clocks       port skew 67.0 ps (SS, 62 of 8,690 port registers), 63.4 (TT), 61.3 (FF) against 53.3 ps;
                      clock slew at TT 72.8 ps at 1 pin
   SIGNOFF OPEN fsc_seq (not signed off): 24 passed; open: ir, slack, clocks, electrical

=========================================== ============== ==============
Sign-off figure                             seq-eco-2      seq-route-4
=========================================== ============== ==============
setup WNS at SS, endpoints                  -34.3 ps, 108  -63.8 ps, 112
setup TNS at SS                             -1.23 ns       -0.89 ns
hold WNS at FF, endpoints                   -7.7 ps, 3     -8.7 ps, 2
hold cells (tree, ECO)                      6,923, 5,192   2,333, 790
cells / cell area                           62,540 / 8,424 53,782 / 7,531
slew pins at SS                             119            101
port skew at SS                             65.6 ps        67.0 ps
IR drop VSS / VDD                           1.41% / 0.98%  0.544% / 0.542%
routing, drc, lvs                           pass           pass
=========================================== ============== ==============

The grid and the spread lane buffers took the IR drop to a third; the hold cells fell to a quarter, and the cell area by 11%. Setup at SS is worse at its worst endpoint, the bank data gate, and better in total. Not done in this run: the project's own IR measure on the final database, and a check of the routed clock nets' detours between the tree and global route.
