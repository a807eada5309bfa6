Verification
============

The top-level testbench (``tb/``) drives the cluster from its ports and checks every shaded result, texture request and ring read against the reference model (``model/``). Its eleven runs are listed in the design descriptions under ``designs/``, and the sign-off command runs them at both levels, with the partition tested where it stands as ``dut.u_seq0`` to ``dut.u_seq3``. Together they simulate in about 6 s.

Mutants and coverage
--------------------

The figures below come from ``make mutants coverage`` (``signoff run --only lock,design,bench,mutants`` at both levels, then ``coverage`` at the top) on commit 50f1a76, which registers the lane results at the partition's edge.

=================== ====================== ==================== ================
Level               Mutants caught         Control mutants      Coverage
=================== ====================== ==================== ================
``fsc_cluster``     27 of 30 (90%)         17 of 20 (85%)       100% of 650 lines, 100% of 257 branches
``fsc_seq``         30 of 30               17 of 20 (85%)
=================== ====================== ==================== ================

Three directed additions killed survivors of the earlier bench. ``+test=program_write`` now enables one sequencer at a time and sends a store write over a program that its groups still run, which catches a distributor that checks one outstanding count twice. ``+test=conflicts`` pairs r4 of bank 0 with a register of each other bank, so that one group clears two scoreboard bits in one cycle. Every run also checks that a group waiting for texels issues nothing between its texture request at the port and the return of its texels.

The survivors that remain change nothing at a port:

* A bank's clock gate kept open (``access_q`` or the gate's activity term stuck at 1) lets the macro read while idle. Nothing samples those reads.
* An idle slot's clock stopped although the ring permits it (the ``!slot_permit`` term stuck at 0, or the core copy of a permit bit stuck at 1). Every slot register is loaded again at launch, and the ring reads back the ring-clock register, not the copy.
* A clock gate's scan test enable stuck at 0 matters only with ``scan_en`` high, which functional mode forbids. The scan shift simulation of the netlist is where it shows.
* The return queue's bypass turned off delays texels by two cycles. The specification sets no return latency, so no test may require it.
* In the partition, the reset term of a write-buffer entry's gate (those flops have no reset value and are loaded before use), and the lane operand fields that load every cycle while ``lane_operand_valid`` is low, where the specification leaves them free. One such survivor has ``l_generation`` loaded in every cycle rather than with the last operand. The generation changes only in the first cycle of a core reset, which also clears ``l_valid``, so the field differs only while ``lane_operand_valid`` is low.

Two of the new checks reach their cases by chance rather than by construction. The paired-write phases and the grouped texture returns hit their target in nearly every slot, but a few slots per sequencer can go without a pair.

Four-state reset check
----------------------

``make xstate`` compiles the RTL in Icarus Verilog (four-state), holds both resets for 12 ring clock cycles with both clocks running and the control inputs driven, then checks for 400 core cycles that no control output (``quad_ready``, the lanes' valid and ready, ``shade_valid``, ``tex_req_valid``, ``tex_ret_ready``, ``ring_in_ready``, ``ring_out_valid``) is X or Z, while a store write, three half groups and a ring read go through. Data outputs and ``scan_out`` are not checked, and data inputs stay X. ``make xstate-fault`` runs the same check with ``ring_rst_n`` left undriven and must see it fail (``quad_ready`` unknown in 293 of 400 cycles). The check covers both resets together, not each reset alone, which the bench's reset runs do.

Measures across the hierarchy
-----------------------------

Sign-off times each level alone, the top against the partition's timing model. ``make flat-timing`` links both netlists with the partition as a module in all four copies, reads the top's parasitics and then the partition's once for each copy (``read_spef -path``), and reports setup at the slow corner and hold at the slow and fast corners. ``make clock-tree`` measures, from the top's clock ports, the insertion to every flop and SRAM clock pin (at most 595 ps), the skew over all flops (100 ps), the top's share to each partition pin (245 ps), the partition's share (350 ps), and the skew between the top flops and the partition flops that meet at each link pin (15 ps). Both fail on a missing input, an unannotated net or a missing report section, and each has a planted fault (``make flat-timing-fault``, ``make clock-tree-fault``).

Neither has run on routed data yet. On the partition's clock tree (seq-cts-1) and the top's placement (cluster-place-3), with wires estimated from placement and ideal clocks at the top, flat timing fails setup at the slow corner by 110 ps at 9,805 endpoints, all of them the north partitions' lane result inputs (654 ps at the partition pin against the partition's 580 ps budget, with the flow's average wire, about 2.6 times the resistance of M7). Hold is +19 ps at the slow corner and -3.3 ps at the fast corner (55 endpoints, the return queue's SRAM address pins). The top's clock figures mean nothing until the top has its tree. The link set at a quad pin reaches the write buffers through logic, so the 15 ps figure covers about 3,250 of the partition's flops in each copy, not only the registers at its pins.
