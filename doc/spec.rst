ODAWARA-SEQ specification
=========================

ODAWARA-SEQ is the fragment shader sequencer cluster of a discrete GPU. The GPU carries 24 of them. A cluster takes fragment quads, packs them into groups of eight fragments and runs each group's shader program on one of four sequencers. A sequencer keeps up to 12 groups in flight (``GROUPS``, see below) and issues one instruction per cycle from the oldest ready group. Three 256-bit operands leave for the execution lanes below the block for each ALU instruction, and the results come back for write-back. A group that issues a texture fetch waits for the texels while the other groups issue, so the 150-cycle texture latency is hidden. The thread and register organization follows *A Single (Unified) Shader GPU Microarchitecture for Embedded Systems* (the multithreaded shader unit, with 16 threads of four elements and 16 registers each) and *The NVIDIA GeForce 8800 GPU*, Hot Chips 2007 (section Streaming Multiprocessor, on switching thread groups to hide texture latency).

The design is implemented in ASAP7 at 937.5 MHz (1.0667 ns). Each of the four sequencers is one copy of the hardened partition ``fsc_seq``, and the top level ``fsc_cluster`` holds the shared units. Ports and registers are listed in the Interface document.

Size
----

Any number of groups in flight from 12 to 16 per sequencer is accepted, and ``GROUPS`` was set to the value whose partition comes nearest the estimate of 24,000 cells. Mapped to ASAP7 (LVT, slow corner, Yosys and ABC with the kit's Liberty, before scan and repair), the partition gave 39,220 cells and 9,639 flops at 16 groups and 36,317 cells and 9,165 flops at 12, so ``GROUPS`` is 12. Both are well above the estimate. The four write buffers alone hold 4,208 flops, and the partition's area is dominated by its eight macros, so its outline changes little between the two. With the lane result register described below, the bench measures 805 per mille at 12 groups and 902 at 16, from the same RTL with only ``GROUPS`` changed in a build copy of the package (``make throughput-groups``, see the Workloads document).

Levels and clocks
-----------------

================== ====================================================================================
Item               Name
================== ====================================================================================
partition          ``fsc_seq``, placed four times: ``u_seq0`` (north-west), ``u_seq1`` (north-east), ``u_seq2`` (south-west), ``u_seq3`` (south-east)
top                ``fsc_cluster``
core clock         ``clk``, 1.0667 ns. It is half the 1.875 GHz DRAM command clock, divided in the chip's clock controller, so no port sees the fast clock
ring clock         ``ring_clk``, 5.0 ns, asynchronous to ``clk``
modes              ``func``, and ``shift`` (scan shift, both clocks at 10.0 ns, ``scan_en`` = 1)
resets             ``rst_n`` and ``ring_rst_n`` at the top; ``reset_n``, ``ring_reset_n`` and ``config_reset_n`` at a partition
size parameter     ``fsc_pkg::GROUPS``, groups in flight per sequencer, 12
================== ====================================================================================

Every flop has a synchronous reset or none, because the kit's scan flop has no reset pin. Setup uncertainty is 32 ps and hold uncertainty 8 ps on every clock in every mode.

Instructions
------------

An instruction is 64 bits. The sequencer reads the kind, the registers and the export index. It passes the opcode to the lanes unchanged.

=========== ============== ==========================================================================
Bits        Field          Meaning
=========== ============== ==========================================================================
63:60       kind           0 NOP, 1 ALU, 2 TEX, 3 EXPORT, 4 END. Other values are treated as NOP
59:52       opcode         passed to the lanes with an ALU instruction
51:48       destination    register written by ALU and TEX
47:44       source 0
43:40       source 1
39:36       source 2
35:33       source enable  bit 0 for source 0, bit 1 for source 1, bit 2 for source 2
31:24       export index   EXPORT only
32, 23:0    reserved       written as 0
=========== ============== ==========================================================================

================ ==============================================================================================================
Kind             Operation
================ ==============================================================================================================
NOP              takes an issue slot and does nothing else
ALU              reads the enabled sources and sends them to the lanes with the opcode. The lanes return a 256-bit result for the destination. A disabled source is sent as zero
TEX              reads source 0, whatever the source enable, and sends it as the coordinates of a texture request. The texels are written to the destination. The group does not issue again until they are written
EXPORT           reads source 0, whatever the source enable, and sends it on the shaded link with the export index and the group's fragment mask
END              ends the group. It issues only when the group has nothing left in flight (see below)
================ ==============================================================================================================

Programs are straight-line code that ends with END. A loop in a workload is written out in full. Reading a register that the group has not written since its launch, other than r0 and r1, returns an undefined value, and programs must not do it.

Group life cycle
----------------

1. The quad distributor pairs two quads of one batch into a group, or launches the last quad of a batch alone as a half group with fragment mask 0x0F. It never pairs quads of different batches. The first quad of a pair is fragments 0 to 3 and its partner fragments 4 to 7, and the pair runs from the first quad's ``quad_pc``.
2. It launches the group on the enabled sequencer with the most free slots whose ``quad_ready`` is high, the lowest number winning a tie. Free slots are ``GROUPS`` less the groups launched and not yet ended, whatever the group limit. A sequencer's ``quad_ready`` is low while it is at its ring group limit. A sequencer is passed over from the cycle in which its beat 0 is sent until the cycle after its beat 1 is accepted, so the next group goes to the next candidate.
3. The launch is two beats on the partition's ``quad_`` link. Beat 0 reserves the lowest free slot and carries r0 of all eight fragments, beat 1 carries r1. Both writes go through the write buffers of banks 0 and 1. The scoreboard bits of r0 and r1 are set at launch and cleared as the writes reach the macros, so no instruction reads them early.
4. The slot becomes active at beat 1. Its age is its launch order, and its fetch PC is the program start.
5. The fetch unit refills the slot's two-entry instruction buffer. The selector issues its instructions in program order.
6. END issues when the buffer head is END, the scoreboard is clear, none of the group's instructions is between selection and its port or queue, and none of its fetches is outstanding. The slot is then free, and ``group_done_valid`` pulses in the next cycle. A fetch response that arrives for a group whose END has been fetched is dropped.

Partition pipeline
------------------

The issue pipeline has one register stage a cycle. Cycle n ends at edge n.

===== ===== ===================================================================================================
Cycle Stage Work
===== ===== ===================================================================================================
1     S     ready vector, age select, grant, scoreboard set and buffer pop, registered at edge 1
2     A     bank read schedule and conflict check. Addresses enter the macros' input registers at edge 2
3     R     the address stands at the macro pins. The macro, clocked about 60 ps ahead of its input registers, samples it at edge 3
4     X     macro output (218 ps typical, 240 ps with the 10% derate) through the crossbar into the operand registers at edge 4
5     L     the operand registers drive ``lane_operand_*``. They are the port registers
===== ===== ===================================================================================================

Selection to operands at the lane port is therefore five cycles without bank conflicts. The macro's output is not registered again, which is what keeps the count at five.

Ready and grant
~~~~~~~~~~~~~~~

A group is ready when it is active, its buffer head is valid, it is not waiting for texels, the operand collector can take an instruction in the next cycle, and its head instruction passes its own test:

========= ====================================================================================================================
Kind      Test
========= ====================================================================================================================
ALU       the scoreboard bits of the enabled sources and of the destination are clear
TEX       the bits of source 0 and of the destination are clear, and the texture request queue has a credit
EXPORT    the bit of source 0 is clear, and the export queue has a credit
END       the whole scoreboard is clear, nothing of the group is in flight between S and its port, and no fetch of it is outstanding
NOP       always
========= ====================================================================================================================

The selector grants the oldest ready group by a 12x12 age matrix, sets the destination's scoreboard bit (and the texture wait flag for TEX) and pops the buffer, all in the same cycle. This is the one-cycle loop that lets different groups, or the same group, issue back to back. Credits are taken at grant and returned when the entry leaves its queue, so the queues never stall the pipeline. TEX and EXPORT leave the crossbar in stage X for their two-entry queues, and the queues drain in issue order. NOP and END need stage A to be free but do not enter it.

With the bench's lane latency of 4, an instruction that reads an ALU result can be selected 10 cycles after the ALU instruction: five cycles to the lane port, four in the lanes, one into the macro's input registers, which clears the scoreboard bit.

Operand collector and banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Register ``r`` of group ``g`` lives in bank ``r[1:0]`` at row ``{g, r[3:2]}``. Each bank is one single-port 64x256 macro behind ``fsc_bank``. In stage A the collector reads each enabled source from its bank. Sources in different banks are read in one cycle. Sources in one bank take one cycle each (a register named twice is read once), and the collector holds the operands that have arrived until the last one is in. The selector grants only when stage A will be free in the next cycle, which it knows from registered state at the start of the cycle.

Reads win a bank, and a write waits in its bank's four-entry write buffer for a cycle in which the bank is not read. A write that finds its buffer empty and its bank idle goes straight to the macro's input registers. When a buffer holds three or more entries, its oldest write takes the bank instead, and a read of that bank waits in A. Texture returns and launch beat 0 enter only with two free entries, and launch beat 1 follows beat 0, so with a lane result in the same cycle a buffer can reach four entries but never more. From three entries on only lane results enter, at most one a cycle, and the buffer drains one a cycle, so lane results are never refused.

A scoreboard bit is cleared in the cycle its write enters the macro's input registers. A read granted in the next cycle reaches the macro after that write.

Write-back
~~~~~~~~~~

Three sources write registers: lane results, texture returns and launches. A lane result or texture return whose generation is not the current one is accepted and dropped. A lane result is registered where it enters the partition and enters its bank's write buffer in the next cycle. It reaches the partition pins late in the cycle, after the top's lane wires, and in the partition's first clock tree run (seq-cts-1) the paths from those pins through the generation check and the straight write into the bank registers missed setup by 99 ps after placement and by up to 340 ps after global routing. The register costs one cycle between a result and its scoreboard clear, and the bench's issue rate went from 812 to 805 per mille. A texture return enters the return queue, four 64x64 register-file macros holding 64 entries of 256 bits, and leaves it for the bank's write buffer when that buffer has two free entries and no lane result arrives for the bank in that cycle. The texture wait flag of the group clears together with the scoreboard bit of the texel register. Launch writes enter banks 0 and 1 under the same rule as texture returns, checked when beat 0 is accepted.

Fetch
~~~~~

The top's instruction store has four banks, bank ``pc[1:0]``. In each cycle a sequencer may read one bank only, named by its ``fetch_bank`` input, and the banks rotate so that a group fetching in order gets one instruction a cycle. The fetch unit picks, oldest first, an active group whose next fetch PC lies in that bank, whose buffer entries plus outstanding fetches are fewer than two, and which has not fetched its END. The instruction comes back ``FETCH_LATENCY`` (4) cycles later with its group, is decoded and enters the group's buffer. The fetch PC wraps from 1023 to 0. ``fetch_bank`` of sequencer p starts at (p + 1) mod 4 after reset and steps by one every cycle. A store write reaches the macros' input registers four cycles after it leaves the distributor, and ``fetch_req_ready`` is low for exactly the one cycle whose requests would meet it.

Top units
---------

============================ ===================================================================================================
Unit                         Operation
============================ ===================================================================================================
``fsc_quad_distributor``     pairs and launches quads as above. It chooses from each partition's ``quad_ready`` sampled one cycle earlier, so a partition's ``quad_ready`` never depends on ``quad_valid``. Free slots are counted when beat 0 enters the link register, and beat 1 follows at least two cycles after beat 0. A store write is held until every group launched before it has ended; a quad waiting for its partner is launched as a half group first
``fsc_instruction_store``    four 256x64 macros. A store write writes four instructions, one a bank, in one cycle
``fsc_fetch_crossbar``       in cycle c sequencer p reads bank (c + p) mod 4. It sends each sequencer ``fetch_bank`` for the cycle in which a request of that cycle reaches the banks
``fsc_texture_router``       round robin over the four request links, adding the sequencer to the tag. A return goes to the sequencer named in its tag. Between the router in the spine and the port registers at the east edge, requests and returns travel as two beats of 128 bits, so that both fit the row channel at under 70% of its tracks. The router keeps its own copy of the port's request ready register, loaded from the port's next state, since the ready drives the router's 128 request data enables
``fsc_texture_port``         the block's texture port registers, placed at the east end of the row channel, and the other end of the two-beat link
``fsc_output_router``        round robin over the four shaded links, adding the sequencer. The shaded port and each partition's texture request and shaded links take one transfer every two cycles, which keeps every pin on a flop with no spare entry. The workloads need about 0.18 texture transfers a cycle in all
``fsc_ring_node``            the top's ring node, holding the sequencer enable
``fsc_reset_sync``           synchronizes ``rst_n`` to ``clk`` and ``ring_rst_n`` to both clocks, each by two flops and then one register per user (the four partitions and the top). Counting from the pin change, the two flops' output changes on the second edge of the destination clock and each user's register on the third, so the logic is cleared, or leaves reset, on the fourth. The top's block port registers clear from the two-flop output, one edge ahead of the logic behind them
============================ ===================================================================================================

Lane links pass through the top as wires, with a buffer at each block port and no register.

Resets
------

=================================== ============================================================================================================================
Reset                               Effect
=================================== ============================================================================================================================
core reset alone (``rst_n``)        clears every group, queue, buffer and pipeline stage, the distributor's pairing and counters, and the routers. The instruction store keeps its contents, but store writes that the intake has taken and not yet performed are dropped, so the program is written again after a core reset. The ring keeps its settings. The generation advances by one in the first cycle of the reset
ring reset alone (``ring_rst_n``)   returns every ring register and its ``clk`` copy to the default, together (``config_reset_n``). Groups in flight go on. The generation is unchanged
both                                everything above, and the generation returns to 0
=================================== ============================================================================================================================

The generation is two bits kept by each partition. It is 0 while both resets are asserted, and after power-up and after both resets it is still 0, whichever reset is released first. Because it advances at the start of a core reset, a return of older work cannot match it from the first cycle after the reset on. After a core reset alone the lanes and the texture unit may still return work issued before it, which carries the older generation and is dropped.

The texture unit is shared across the die and is not reset with the cluster. Both resets together are therefore asserted only at power-up, or once the lanes and the texture unit hold no work of this cluster, since the generation returns to 0 and old texels could match it again. For the same reason at most three core resets may begin within the texture unit's longest return time.

``rst_n`` must stay low for at least four ``clk`` cycles and ``ring_rst_n`` for at least four ``ring_clk`` cycles, so that every synchronizer sees the reset. Between two core resets ``rst_n`` must be high for at least one ``clk`` cycle, and each reset then advances the generation.

Each clock gate's enable includes its domain's reset, so a synchronous reset reaches the flops behind a closed gate.

Clock gating and the ring
-------------------------

Each group slot has a clock gate, enabled while the slot is active or being launched, and each bank one, enabled by the bank's read or write. A ring permission only allows an idle slot or bank to stop its clock: the gate enable is the unit's activity, or the reset, or a cleared permission. A lower group limit only stops new launches.

When a sequencer's group limit is set to 0, its bit in the top's sequencer enable must be cleared, and the frame that writes the limit sent only after the frame that clears the enable has come back on ``ring_out``. Otherwise a launch already sent to the sequencer waits and holds up the intake.

The ring node keeps its registers on ``ring_clk``. Any write to a present register starts a crossing, even with an unchanged value, and a read returns the value before the frame. A ring reset drops every byte still in the ring, so a frame can come back on ``ring_out`` without its data byte, and the ring master starts again with a header byte. A change marks the node pending. When no crossing is in progress, the node copies all its registers into a holding register and toggles a request, which is synchronized into ``clk``. The ``clk`` side loads its copy from the holding register and toggles an acknowledge back. The ring registers and the ``clk`` copies are reset together by the ring reset, on ``ring_reset_n`` and ``config_reset_n``.

Bench lanes and texture unit
----------------------------

The lanes are outside the block. The testbench's lanes return a result four cycles after the operands (lane latency 4), and its texture unit returns texels 150 cycles after the request. The opcodes that the bench's lanes execute are defined in the reference model (``model/``).

Throughput workload
-------------------

``+test=throughput`` (the default group limit, which the partition takes as ``GROUPS``) and ``+test=throughput12`` (limit 12, set over the ring) run a program of repeated iterations of one TEX and 16 ALU instructions. The first ALU instruction of an iteration reads the texels of the previous TEX, every ALU source was written at least four instructions earlier, and the destinations are spread over all four banks. Each run prints ``FIGURE issue_permille N``, the lowest issue rate of the four sequencers over the measured window, times 1000. The target is 750 at both limits. The bench also prints the rate of a fully dependent loop for information.

Floorplan, clocking and power
-----------------------------

The die is 438.32 x 332.64 um (1.32:1). The partitions, 167.13 x 155.25 um each and sized for 54% utilization from the first synthesis, form a 2x2 array around a 94 um spine, with a 12 um row channel between the rows, an 8 um strip of port-buffer rows along the south edge and an 8 um strip for the texture port registers along the east edge. The Floorplan document derives these sizes, the pin plan and the channel cuts. The clock insertion budget is 245 ps from the block pin to a partition pin and 350 ps inside a partition, and the static drop at virus power is shared as 2.0% for the top and 0.4% for a partition.
