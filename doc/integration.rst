Integration
===========

``fsc_cluster`` is a hard block of 438.318 x 332.64 um with one supply, two clocks and two asynchronous resets. Its layout holds the four copies of the partition ``fsc_seq`` (``u_seq0`` and ``u_seq1`` in the north row, ``u_seq2`` and ``u_seq3`` in the south row), merged from the partition's own layout. Signals route on M2 to M7, M8 and M9 carry only power, and the block's supply pins are its M9 straps, on which the chip's bumps land. What each port carries and when is in the Interface document, and the Floorplan document derives the outline, the pin plan and the budgets used below.

The design is not signed off. ``make handoff`` makes the hand-off views from the final databases of the build, and each figure below names the run that made it: release 1.0, or the layout of the reset repair (runs seq-route-7 and cluster-route-9, then seq-eco-4 for the partition and cluster-eco-3 for the top, which the build holds).

Pins
----

Every signal pin of the top lies on the die edge. The spine between the two partition columns runs from x = 169.13 to 263.14 um, and the row channel from y = 163.25 to 175.25 um. Pins of a group are spread evenly over their stretch, in bus order, taking the layers in turn. The horizontal layers (M4, M6) serve the east and west edges and the vertical ones (M5, M7) the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 34 8 26 8 10

   * - Group
     - Edge
     - Stretch
     - Pins
     - Layers
   * - ``scan_in``, ``scan_out`` of chains 16 to 63
     - north
     - x = 173.13 to 191.13 um
     - 96
     - M5, M7
   * - ``clk``
     - north
     - x = 193.13 to 195.13 um
     - 1
     - M5
   * - quad intake (``quad_*``)
     - north
     - x = 197.13 to 259.14 um
     - 270
     - M5, M7
   * - lanes of ``u_seq0`` and ``u_seq1`` (``lane0_*``, ``lane1_*``)
     - south
     - below the partitions' lane pins
     - 2,126
     - M7
   * - lanes of ``u_seq2`` and ``u_seq3`` (``lane2_*``, ``lane3_*``)
     - south
     - below the partitions' lane pins
     - 2,126
     - M5
   * - shaded results (``shade_*``)
     - south
     - x = 173.13 to 232.14 um
     - 280
     - M5, M7
   * - ``scan_en``, ``scan_in`` and ``scan_out`` of chains 0 to 15 and 64 to 111
     - south
     - x = 236.14 to 259.14 um
     - 129
     - M5, M7
   * - texture request and return (``tex_*``)
     - east
     - y = 129.25 to 209.25 um
     - 540
     - M4, M6
   * - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - west
     - y = 165.25 to 173.25 um
     - 23
     - M4, M6

Each lane pin lies on the free M5 or M7 track nearest below the partition pin that it serves (within 3 um), so lanes 0 and 2 span about x = 7 to 164 um and lanes 1 and 3 about x = 268 to 425 um, the east ones in mirrored bus order. The lanes abut the south edge, and the links to them are wires with one port buffer each in the block's south strip.

The partition's abstract has its signal pins on the spine-side edge (M4, M6) and its lane pins on the south edge (M5), as the Floorplan document lists them. The east column is placed mirrored (MY), so there the spine-side edge is the partition's west edge in the top's coordinates.

Clocks and port budgets
-----------------------

============ ============ ========== ====================================================================
Clock        Port         Period     Source
============ ============ ========== ====================================================================
core         ``clk``      1.0667 ns  the chip's clock controller, half the 1.875 GHz DRAM command clock
ring         ``ring_clk`` 5.0 ns     asynchronous to ``clk``
scan shift   both         10.0 ns    the tester, with ``scan_en`` high
============ ============ ========== ====================================================================

Setup uncertainty is 32 ps and hold uncertainty 8 ps on every clock in both modes. The fast DRAM clock never enters the block, which takes the divided clock itself. The insertion delay from the ``clk`` pin to any flop or SRAM clock pin must stay within 595 ps, 245 ps of it to the partition pins and 350 ps inside a partition, with at most 100 ps of skew. The same figures hold for the neighbouring clusters that share the texture unit.

``clk`` and ``ring_clk`` must be treated as asynchronous at the chip level. Inside the block they meet only at the ring nodes' request and acknowledge synchronizers and at the reset synchronizers, and those crossings are bounded to one core period without a hold check.

A port budget is the time that the outside may take, counted from the clock edge at the block's own registers. The constraints refer each budget to the register whose clock arrival is nearest the block's mean, so an input budget of 430 ps lets the data reach the pin 430 ps after the clock edge at that register, and the rest of the cycle belongs to the block. Minimum delays are 0, so the block closes its own hold at its pins. Every input is driven by a ``BUFx4_ASAP7_75t_L`` in the constraints, and every output drives 5 fF (10 fF on the texture outputs).

======================================================== ============ ============== ============
Ports (functional mode)                                  Clock        Input          Output
======================================================== ============ ============== ============
``quad_*``                                               ``clk``      430 ps         430 ps
``laneN_*``, ``shade_*``                                 ``clk``      480 ps         480 ps
``tex_*``                                                ``clk``      530 ps         530 ps
``ring_in_*``, ``ring_out_*``                            ``ring_clk`` 2.0 ns         2.0 ns
``scan_in``, ``scan_out`` of chains 0, 16, 40, 64, 88    ``ring_clk`` 1.667 ns       1.667 ns
other ``scan_in``, ``scan_out``                          ``clk``      355 ps         355 ps
``rst_n``, ``ring_rst_n``                                             asynchronous
``scan_en``                                                           held at 0
======================================================== ============ ============== ============

In shift mode every data, ring and scan port has 3.0 ns, on ``ring_clk`` for the ring ports and the ring chains and on ``clk`` for the rest, and ``scan_en`` is held at 1. Inside the block the path from each reset pin to its synchronizers is bounded to one core period, without a hold check. ``scan_en`` changes only between shift edges, and it must settle at least nine ``clk`` cycles (9.6 ns) before a capture edge. The flow's constraints assume this, and a tester that holds it for a whole shift period gives it.

Supplies and bumps
------------------

The block has one supply, ``VDD`` and ``VSS``, with no power gating and no other domain. It is timed at 0.63 V (SS, 100 C), 0.77 V (FF, 0 C) and 0.70 V (TT, 25 C).

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 70

   * - Net
     - Level
     - Layer
     - Pins
   * - ``VDD``
     - ``fsc_cluster``
     - M9
     - 450 vertical straps 0.432 um wide over the whole height (y = 0.261 to 332.379 um), centred at x = 6.456 + 0.96k um (k = 0 to 449)
   * - ``VSS``
     - ``fsc_cluster``
     - M9
     - 451 straps of the same size, centred at x = 5.976 + 0.96k um (k = 0 to 450)
   * - ``VDD``
     - ``fsc_seq``
     - M6
     - horizontal straps 0.288 um wide over the whole width, centred at y = 1.167 + 5.4k um (k = 0 to 28), and three short pieces along the north edge
   * - ``VSS``
     - ``fsc_seq``
     - M6
     - the same, centred at y = 0.783 + 5.4k um

M9 and M8 are covered with straps of the two nets in turn, a ``VSS`` and ``VDD`` pair every 0.96 um with 0.048 um between them, so each net has 45% of each layer. The M8 straps run east to west, ``VSS`` centred at y = 6.03 + 0.96k um and ``VDD`` at y = 6.51 + 0.96k um (340 each). Below them the top has M7 straps (0.544 um wide, a pair every 10.8 um, and every 5.4 um over the north partitions) that land on the partitions' M6 straps. Its own rows in the spine and the strips have M1 and M2 rails, M5 straps (0.12 um every 5.4 um) and M6 straps (0.288 um every 5.4 um). Inside a partition the rows have M5 straps 0.12 um wide every 2.7 um, the banks have the same over their M4 rails, and the return queue column has M5 straps 0.216 um wide every 2.7 um, each joined to the macros' rails by two V4 cuts. The partition's pins are the M6 straps of its own grid, and its abstract carries every shape of them.

The supply enters from bumps on a 50 um grid over the whole block, alternating ``VDD`` and ``VSS`` like a checkerboard. The drop analysis and the sign-off's power sources place 63 bumps, in 9 columns and 7 rows, centred at x = 6.216 + 50i um and y = 6.27 + 50j um (the middle of the first M9 and M8 pairs), and a bump is ``VDD`` where i + j is even (so the south-west bump is ``VDD``). Each bump feeds the M9 straps of its own net within a 16 um square, about 17 of them. The chip's bump map must put its bumps there, or the drop figures of the block no longer hold.

Static drop inside the block is limited to 3% per rail at 1.25 times the power of the virus workload, which the Workloads document describes. It is shared as 2.0% for the top, from the bumps to the partition pins and the top's own cells, and 0.4% for a partition, both counted at the virus power itself. The SRAM macros are counted at their budgets (4.0 mW a 64x256, 1.2 mW a 64x64 and 2.0 mW a 256x64), so the drop figures are estimates.

Reset
-----

``rst_n`` resets the core and ``ring_rst_n`` the register ring. Both are active low and asynchronous at the pin, but inside the block each is sampled by a two-flop synchronizer on the clock that it releases and then by one register per user (the four partitions and the top), so assertion and release are both synchronous. Counting edge 1 as the first rising edge of that clock after the pin changes, the synchronizer's output changes on edge 2 and the users' registers on edge 3. The logic is therefore cleared on edge 4 after the pin falls, and edge 4 after it rises is its first normal edge. ``ring_rst_n`` goes to both clocks, on ``ring_clk`` for the ring itself and on ``clk`` for the copies of the ring registers that the core reads.

Because of this the clocks must run while a reset is asserted, and a reset is not seen at all while its clock is stopped. ``rst_n`` must stay low for at least four ``clk`` cycles and ``ring_rst_n`` for at least four ``ring_clk`` cycles. Either reset may be released first. Outside a reset either clock may stop while the other runs, and ring writes cross once both run. At power-up the testbench holds both low for 12 ``ring_clk`` cycles with both clocks running and releases ``ring_rst_n`` before ``rst_n``. The instruction store's contents are unknown after power-up, so the program is written with store writes before the first quad that runs it.

Every port closes one edge before the logic behind it is cleared. The top's port registers clear from the synchronizer's output, ``laneN_result_ready`` is the partition's core reset register itself, and ``laneN_operand_valid``, ``ring_in_ready`` and ``ring_out_valid`` are masked by their reset registers. The first table gives the edge, counted as above on the port's own clock, on which each port goes low after its pin falls and high again after it rises. A port that goes low on edge 3 can still take a transfer on edge 3, but none on a later edge while the pin is low, and a ready that rises on edge n can take its first transfer on edge n + 1. The second table says what each reset does inside the block and at the ports.

.. list-table::
   :header-rows: 1
   :widths: 46 14 12 28

   * - Port
     - Pin
     - Low from
     - High again from
   * - ``quad_ready``, ``tex_ret_ready``
     - ``rst_n``
     - edge 3
     - edge 4
   * - ``laneN_result_ready``
     - ``rst_n``
     - edge 3
     - edge 3
   * - ``laneN_operand_valid``, ``shade_valid``, ``tex_req_valid``
     - ``rst_n``
     - edge 3
     - when work produces them
   * - ``ring_in_ready``
     - ``ring_rst_n``
     - edge 3
     - edge 4
   * - ``ring_out_valid``
     - ``ring_rst_n``
     - edge 3
     - when a byte reaches it

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Reset
     - Inside the block
     - At the ports
   * - ``rst_n`` alone
     - Every group, queue, buffer and pipeline stage is cleared, with the distributor's pairing and counters and the routers. The instruction store keeps its program, but store writes that the intake has taken and not yet performed are dropped, so the program is written again after a core reset. The ring keeps its settings. Each partition's generation advances by one as the reset begins, so lane results and texels of work issued before it are dropped when they return.
     - ``quad_ready``, ``laneN_result_ready`` and ``tex_ret_ready`` are low, and so are ``laneN_operand_valid``, ``shade_valid`` and ``tex_req_valid``. The ring goes on.
   * - ``ring_rst_n`` alone
     - Every ring register and its ``clk`` copy return to their defaults together. Every byte still in the ring is dropped, so a frame can come back on ``ring_out`` without its data byte, and the ring master starts again with a header byte. Groups in flight go on and the generation is unchanged.
     - ``ring_in_ready`` and ``ring_out_valid`` are low. Core traffic goes on, with the ring settings at their defaults from the first cycle of the reset.
   * - both
     - All of the above, and the generation returns to 0.
     - All of the above.

The texture unit and the lanes are not reset with the block. Both resets together are therefore asserted only at power-up, or once the lanes and the texture unit hold no work of this cluster, because a generation back at 0 could match old texels. For the same reason at most three core resets may begin within the texture unit's longest return time. The full rules are in the Specification, Resets.

Scan and test mode
------------------

Every flop is a scan flop, and the block has 112 chains of at most 500 flops, each on one clock. The partitions' chains reach the top's scan ports without passing any flop of the top.

=============== ============ ==================================================
Chains          Level        Clock
=============== ============ ==================================================
0               top          ``ring_clk``
1 to 15         top          ``clk``
16 to 39        ``u_seq0``   ``ring_clk`` for 16, ``clk`` for the others
40 to 63        ``u_seq1``   ``ring_clk`` for 40, ``clk`` for the others
64 to 87        ``u_seq2``   ``ring_clk`` for 64, ``clk`` for the others
88 to 111       ``u_seq3``   ``ring_clk`` for 88, ``clk`` for the others
=============== ============ ==================================================

With ``scan_en`` high every flop takes its scan input and every clock gate is held open through its test enable, so each chain shifts on its own clock at up to 100 MHz. The functional inputs are ignored while shifting. The kit's scan flop has only an inverted output, so the data inverts at every flop, and the chain files count every inversion on the way. A capture cycle, with ``scan_en`` low, is timed by the functional constraints. The SRAM macros are on no chain, and the block has no test compression, no memory self-test and no boundary scan.

The chain file of each level has one line a chain with four numbers: the chain, its length in flops, the inversions between ``scan_in`` and ``scan_out``, and the scan output at which it ends (always its own number). A bit shifted in appears at ``scan_out`` after as many shift edges as the chain has flops, inverted when the count of inversions is odd. For the top, the lengths include the partition's chains. ``make scan-shift`` simulates a known stream through every chain of the netlists against this file.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``, with a ``MANIFEST`` that names the inputs and gives each file's path, size in bytes and MD5. It reads the final databases (``6_final.*`` of each level) and the routed partition's views, and stops with a list of the inputs that are missing. It never starts a flow stage. Each input is a make variable (``HANDOFF_SEQ_ODB``, ``HANDOFF_CLUSTER_SPEF`` and so on), so the same rules can run on an earlier stage, and an empty SPEF variable has the wires estimated from placement. ``make handoff-fault`` plants a missing GDS, a partition LEF without its ``VSS`` pin, constraints that give the clock port a driving cell, and a block LEF without its ``VSS`` pin and one without its ``clk`` pin, and each must stop the hand-off for its own reason.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Use
   * - ``fsc_cluster/fsc_cluster.gds``
     - The block's layout for chip assembly, with the partitions merged in. The SRAM macros are empty cells, since the kit has abstracts of them only, so chip DRC and LVS must take them as black boxes.
   * - ``fsc_cluster/fsc_cluster.lef``
     - The block's abstract for chip placement, with its signal pins, its ``VDD`` and ``VSS`` pins on the M9 straps and obstructions over the whole outline on every layer that it uses. Its rule fails when either supply pin is missing or has no shape on M9, or when a signal port of the database has no pin.
   * - ``fsc_cluster/fsc_cluster_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - Timing models of the block at SS, FF and TT, for chip timing.
   * - ``fsc_cluster/fsc_cluster.v``
     - Netlist with scan, for equivalence, gate simulation and flat timing, without taps and fill. ``u_seq0`` to ``u_seq3`` are instances of ``fsc_seq``, and the SRAMs are the kit's macro cells, whose simulation models are in ``rtl/sram/``.
   * - ``fsc_cluster/fsc_cluster.spef``
     - Parasitics of the top's own nets.
   * - ``fsc_cluster/fsc_cluster.func.sdc``, ``.shift.sdc``
     - Constraints of each mode.
   * - ``fsc_cluster/fsc_cluster.chains.txt``
     - Scan chains.
   * - ``fsc_seq/fsc_seq.gds``
     - The partition's layout, already in the top's, for checks of the partition alone.
   * - ``fsc_seq/fsc_seq.lef``
     - The partition's abstract, with its ``VDD`` and ``VSS`` pins on M6 and obstructions over the whole outline on M1 to M6. Its rule fails when either supply pin is missing or has no shape on M6.
   * - ``fsc_seq/fsc_seq_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - The partition's timing models, which the top's sign-off reads.
   * - ``fsc_seq/fsc_seq.v``, ``fsc_seq/fsc_seq.spef``
     - The partition's netlist and parasitics, for flat timing of the block.
   * - ``fsc_seq/fsc_seq.func.sdc``, ``.shift.sdc``
     - The partition's budgets in each mode.
   * - ``fsc_seq/fsc_seq.chains.txt``
     - The partition's scan chains.

The timing models are written by OpenSTA's ``write_timing_model`` on each level's final database, with its extracted parasitics and propagated clocks, so the clock insertion inside the block is part of every arc. Each corner has a session of its own, because with a second corner loaded every model takes the slow clock to output. The top's model reads the partition's final models. Both are written from the flow's functional constraints (``scan_en`` free) with a 70 ps input transition on every input, the clocks included, in place of the BUFx4 driving cell, which the tool would count into every arc. Setup and hold are single values per pin, at that transition, and clock to output and input to output are tables over the output load. The tool sets the constraints' derates aside while it builds a model, so the models carry neither the 5% OCV nor the 10% that the SRAM paths get for their typical-only Liberty. Any figure that a model gives through an SRAM is an estimate.

The kit has a single OpenRCX rules file (``rcx_patterns.rules``) with one process model, so each level has one SPEF, extracted by the flow at its final stage, and it serves SS, FF and TT alike. Parasitics of separate corners cannot be written with this kit. For flat timing, read ``fsc_cluster.spef`` and then ``fsc_seq.spef`` once for each copy (``read_spef -path u_seq0`` and so on).

The constraints of each mode are those in ``constraints/``, read by OpenSTA on the final database at the slow corner and written out again. The source files refer each port budget to the mean clock arrival through a procedure of the sign-off installation (``at_mean_arrival``). In the written files every budget names its reference register instead, so they need no project or sign-off Tcl.

Figures of the final layout
---------------------------

These figures depend on the final layout, which the hand-off reads. Each value is entered from the run that made the hand-off, with the run's name.

.. list-table::
   :header-rows: 1
   :widths: 36 16 28 10 10

   * - Figure
     - Limit
     - Measured by
     - Value
     - Run
   * - ``clk`` insertion to any flop (SS)
     - 595 ps
     - ``make clock-tree``
     - 633.6 ps
     - release 1.0
   * - ``clk`` insertion to the partition pins
     - 245 ps
     - ``make clock-tree``
     - 216 to 228 ps
     - release 1.0
   * - ``clk`` skew (SS, FF)
     - 100 ps
     - ``make clock-tree``
     - 122.5, 115.9 ps
     - release 1.0
   * - setup slack, functional mode (SS)
     - 0
     - sign-off, ``make flat-timing``
     - -7.3 ps partition, -60.1 ps top, -60.1 ps flat
     - release 1.0
   * - hold slack (SS, FF)
     - 0
     - sign-off, ``make flat-timing``
     - partition -5.5, -17.1 ps; top +3.1, -8.9 ps; flat -5.5, -17.1 ps
     - release 1.0
   * - static drop per rail at 1.25 times the virus power
     - 3%
     - ``make ir-drop``, sign-off
     - partition 0.39% VDD, 0.65% VSS; top with a partition 6.58% VDD, 6.40% VSS (estimates); sign-off at virus power 0.54%, 0.53% and 7.89%, 7.37%
     - release 1.0
   * - longest scan chain
     - 500 flops
     - the chain files
     - 407 flops in the partition, 482 in the top
     - release 1.0
   * - scan shift of all 112 chains
     - passes
     - ``make scan-shift``
     - passes (44,998 flops, 1,028 shift cycles)
     - release 1.0
   * - sign-off verdict of ``fsc_seq``
     - SIGNOFF PASS
     - ``signoff run``
     - SIGNOFF OPEN (24 passed; slack, electrical, clocks and IR drop open)
     - release 1.0
   * - sign-off verdict of ``fsc_cluster``
     - SIGNOFF PASS
     - ``signoff run``
     - SIGNOFF FAIL (22 passed; slack, electrical, clocks, IR drop and levels open; routing and LVS pass but failed on stale pending rows)
     - release 1.0
   * - ``clk`` insertion to any flop (SS)
     - 595 ps
     - ``make clock-tree``'s script
     - 600.0 ps
     - seq-eco-4, cluster-eco-3
   * - ``clk`` skew (SS, FF)
     - 100 ps
     - ``make clock-tree``'s script
     - 88.9, 91.5 ps
     - seq-eco-4, cluster-eco-3
   * - ``ring_clk`` skew (SS, FF)
     - 100 ps
     - ``make clock-tree``'s script
     - 88.9, 59.6 ps
     - seq-eco-4, cluster-eco-3
   * - setup slack, functional mode (SS)
     - 0
     - sign-off, ``make flat-timing``'s script
     - partition +11.5 ps, top +4.6 ps, flat -32.1 ps
     - seq-eco-4, cluster-eco-3
   * - hold slack (FF)
     - 0
     - sign-off, ``make flat-timing``'s script
     - partition +8.1 ps, top +0.9 ps, flat -0.6 ps
     - seq-eco-4, cluster-eco-3
   * - sign-off verdict of ``fsc_seq``
     - SIGNOFF PASS
     - ``signoff run``
     - SIGNOFF OPEN (27 passed; IR drop open)
     - seq-eco-4
   * - sign-off verdict of ``fsc_cluster``
     - SIGNOFF PASS
     - ``signoff run``
     - none on the final database, where slack, clocks, routing and LVS pass and slew is open; SIGNOFF FAIL (23 passed; routing, DRC and LVS failed on missing patch wires; IR drop, slew and levels open) on the first final database, without the router's patch wires
     - cluster-eco-3

The hand-off of release 1.0 was made from its final databases by ``make handoff`` (19 files, listed with their sizes and MD5 in ``MANIFEST``). The top's GDS holds the partitions merged (164.5 MB), and the partition's LEF gives ``VDD`` and ``VSS`` as 32 shapes each on M6. The block is not signed off, so these views carry the misses listed in the README. On cluster-route-9's final database the block's LEF rule (``make build/handoff/fsc_cluster/fsc_cluster.lef``) wrote ``VDD`` and ``VSS`` as 450 and 451 shapes on M9 and a pin for each of the 5,591 signal ports; the whole hand-off was not made from that layout.
