Interface
=========

This page lists every port of ``fsc_cluster`` and of the partition ``fsc_seq``, the ring registers, and the outcome wherever two requests meet on one address or resource. Every link is valid/ready: a transfer happens in a cycle in which both ``_valid`` and ``_ready`` are high at the rising edge of ``clk``. A link that has no ``_ready`` transfers whenever ``_valid`` is high. Once ``_valid`` is raised on a block port it stays high, with its data unchanged, until the transfer. Every output ``_valid`` is low and every input ``_ready`` is low while the logic behind the port is in reset.

Widths below use the sizes of ``fsc_pkg``. Fields of 256 bits hold eight fragments, fragment ``f`` in bits ``[32f+31:32f]``.

Top-level ports
---------------

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ======= =========================================================================
Port                Dir   Width   Meaning
=================== ===== ======= =========================================================================
``clk``             in    1       core clock, 937.5 MHz
``ring_clk``        in    1       register ring clock, 200 MHz, asynchronous to ``clk``
``rst_n``           in    1       core reset, active low, asynchronous, synchronized inside
``ring_rst_n``      in    1       ring reset, active low, asynchronous, synchronized inside
``scan_en``         in    1       scan shift enable, 0 in functional mode
``scan_in``         in    112     scan chain inputs, bits 15:0 the top's own chains, then 24 for each sequencer in order 0 to 3
``scan_out``        out   112     scan chain outputs, same order
=================== ===== ======= =========================================================================

Quad intake (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ======= =========================================================================
Port                Dir   Width   Meaning
=================== ===== ======= =========================================================================
``quad_valid``      in    1
``quad_ready``      out   1       registered. Low in core reset and while the intake's two-entry input stage is full
``quad_kind``       in    1       0 for a fragment quad, 1 for an instruction-store write
``quad_pc``         in    10      quad: program start. The first quad of a pair is fragments 0 to 3 and its partner fragments 4 to 7, and the pair runs from the first quad's ``quad_pc``. Store write: address of the first of four instructions (bits 1:0 are ignored)
``quad_last``       in    1       quad: last quad of its batch. Ignored for a store write
``quad_data``       in    256     quad: bits 127:0 hold register r0 of fragments 0 to 3, bits 255:128 register r1 of fragments 0 to 3. Store write: instruction ``pc+i`` in bits ``[64i+63:64i]``
=================== ===== ======= =========================================================================

Lane operands and lane results, sequencer N = 0 to 3 (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These pass through the top as wires with a buffer at each block port.

================================ ===== ======= ================================================================
Port                             Dir   Width   Meaning
================================ ===== ======= ================================================================
``laneN_operand_valid``          out   1       one ALU instruction; the lanes take one every cycle, so there is no ready
``laneN_operand_data``           out   768     operand k in bits ``[256k+255:256k]``, k = 0 to 2
``laneN_operand_opcode``         out   8       instruction bits 59:52, passed unchanged
``laneN_operand_group``          out   4       group slot
``laneN_operand_register``       out   4       destination register
``laneN_operand_generation``     out   2       generation at issue
``laneN_operand_mask``           out   8       fragment mask of the group
``laneN_result_valid``           in    1       results may come back in any order, one cycle or more after their operands
``laneN_result_ready``           out   1       high whenever the sequencer is out of core reset
``laneN_result_data``            in    256
``laneN_result_group``           in    4
``laneN_result_register``        in    4
``laneN_result_generation``      in    2       a result whose generation differs from the current one is accepted and dropped
================================ ===== ======= ================================================================

Shaded results (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ======= =========================================================================
Port                Dir   Width   Meaning
=================== ===== ======= =========================================================================
``shade_valid``     out   1
``shade_ready``     in    1
``shade_data``      out   256     the exported register
``shade_sequencer`` out   2
``shade_group``     out   4
``shade_index``     out   8       export index, instruction bits 31:24
``shade_mask``      out   8       fragment mask of the group; only fragments whose bit is set are valid
=================== ===== ======= =========================================================================

Texture request and return (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ======= =========================================================================
Port                Dir   Width   Meaning
=================== ===== ======= =========================================================================
``tex_req_valid``   out   1
``tex_req_ready``   in    1
``tex_req_data``    out   256     coordinates, the TEX instruction's source 0
``tex_req_tag``     out   12      {sequencer[1:0], generation[1:0], group[3:0], register[3:0]}
``tex_ret_valid``   in    1
``tex_ret_ready``   out   1       registered. Low in core reset, and while the return buffer at the east edge is nearly full, since returns cross the row channel at one every two cycles
``tex_ret_data``    in    256     texel data, written to the tagged register
``tex_ret_tag``     in    12      the request's tag, unchanged
=================== ===== ======= =========================================================================

Register ring (west edge, ``ring_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ======= =========================================================================
Port                Dir   Width   Meaning
=================== ===== ======= =========================================================================
``ring_in_valid``   in    1
``ring_in_ready``   out   1       low during the ring reset
``ring_in_data``    in    8
``ring_out_valid``  out   1
``ring_out_ready``  in    1
``ring_out_data``   out   8
=================== ===== ======= =========================================================================

Partition ports
---------------

``fsc_seq`` uses the same link names without the sequencer number. The lane, ring and scan ports are as above with the partition's own widths (24 scan chains). The partition adds these.

============================ ===== ======= ======================================================================
Port                         Dir   Width   Meaning
============================ ===== ======= ======================================================================
``reset_n``                  in    1       core reset on ``clk``, synchronous, active low
``ring_reset_n``             in    1       ring reset on ``ring_clk``, synchronous, active low
``config_reset_n``           in    1       ring reset on ``clk``, synchronous, active low
``quad_valid``               in    1       group launch, two beats
``quad_ready``               out   1
``quad_data``                in    256     beat 0: register r0 of fragments 0 to 7. Beat 1: register r1
``quad_last``                in    1       0 on beat 0, 1 on beat 1
``quad_pc``                  in    10      program start, the same on both beats
``quad_mask``                in    8       fragment mask, 0xFF or 0x0F for a half group, the same on both beats
``group_done_valid``         out   1       one-cycle pulse: a group has ended and its slot is free
``fetch_bank``               in    2       the store bank that a fetch request accepted in this cycle reads
``fetch_req_valid``          out   1       raised only when ``fetch_req_pc[1:0]`` equals ``fetch_bank``. A request that is not accepted is withdrawn, so this link is exempt from the rule that a valid stays high
``fetch_req_ready``          in    1       low in reset and in a cycle whose banks a store write takes
``fetch_req_pc``             out   10
``fetch_req_group``          out   4       returned with the instruction
``fetch_rsp_valid``          in    1       exactly ``FETCH_LATENCY`` (4) cycles after the request was accepted
``fetch_rsp_data``           in    64      the instruction
``fetch_rsp_group``          in    4
``tex_req_tag``              out   10      {generation, group, register}
``tex_ret_ready``            out   1       high whenever the partition is out of core reset
``tex_ret_tag``              in    10
``shade_group``              out   4
``shade_index``              out   8
``shade_mask``               out   8
============================ ===== ======= ======================================================================

A texture return is never refused out of reset. At most one texture request of each group is outstanding, so at most 16 returns of the current generation are held, and a return of another generation is dropped at the port.

A launch beat 0 is accepted only when a slot is free under the group limit and the write buffers of banks 0 and 1 have two free entries each. The slot is reserved at beat 0, and beat 1 is then accepted in the next cycle that it is valid.

Ring frames and registers
-------------------------

A frame is two bytes: a header ``{hop[2:0], read, register[3:0]}`` and a data byte. Bytes move one node a ``ring_clk`` cycle when the next node is ready. The nodes are chained from ``ring_in`` through the top's node (hop 0), ``u_seq0`` (hop 1), ``u_seq1`` (hop 2), ``u_seq3`` (hop 3) and ``u_seq2`` (hop 4) to ``ring_out``. A node acts on a frame whose hop is 0 and forwards every frame with its hop decreased by one (modulo 8), so each frame returns on ``ring_out``. A write frame sets the register to the data byte. A read frame leaves with the register's value in its data byte. A register that is not listed reads 0 and ignores writes.

Partition registers:

====== ====================== ======== ===================================================================================
Index  Name                   Default  Meaning
====== ====================== ======== ===================================================================================
0      group limit            16       groups that may be in flight; values above ``GROUPS`` (12) count as 12, 0 stops launches
1      slot gate permit 7:0   0xFF     bit s set: slot s may stop its clock while idle
2      slot gate permit 15:8  0xFF
3      bank gate permit       0x0F     bit b set: bank b may stop its clock while idle
====== ====================== ======== ===================================================================================

Top register:

====== ====================== ======== ===================================================================================
Index  Name                   Default  Meaning
====== ====================== ======== ===================================================================================
0      sequencer enable       0x0F     bit p set: the distributor may launch groups on sequencer p
====== ====================== ======== ===================================================================================

A write reaches the ``clk`` copy one ``ring_clk`` cycle and three ``clk`` cycles after its data byte enters the node, or, when a crossing is in progress, that long after the crossing's acknowledge returns (at most four ``ring_clk`` cycles later). Writes that arrive during a crossing are kept, and the newest values of all registers of the node cross together.

Where requests meet
-------------------

========================================================= ==================================================================================================
Case                                                      Outcome
========================================================= ==================================================================================================
Bank read and bank write in one cycle                     The read takes the bank and the write waits in the write buffer, unless the buffer holds three or more entries: then the write takes the bank and the read waits in the collector.
Write buffer full                                         A lane result still enters. A buffer of three or more entries writes one entry every cycle, at most one lane result arrives a cycle, and texture returns and launches enter only with two free entries.
Lane result and texture return for one bank in one cycle  The lane result enters the write buffer. The return waits in the return queue.
Lane result and texture return for one register           Not reachable: a register's scoreboard bit is set by one instruction at a time, and a TEX and an ALU that write the same register are ordered by that bit.
Two writes to one register                                Not reachable for the same reason. A write whose generation is stale is dropped at the port.
Read of a register in the cycle after its write reaches   The read returns the new value. The scoreboard bit is cleared in the cycle the write enters the macro's input registers.
the macro's input registers
Store write and fetch at one address                      Not reachable. The distributor holds a store write until every group launched before it has ended, and launches nothing after it until the write is done.
Store write and fetch in one cycle                        The store write takes all four banks and ``fetch_req_ready`` is low for that cycle. Since no group runs during a store write, no request meets it in normal operation.
Slot freed and launched in one cycle                      The slot is freed by the cycle in which END issues. A launch can reserve it from the next cycle on.
Group end with a result outstanding                       Not reachable: END issues only when the group's scoreboard is clear, none of its instructions is between selection and the port, and none of its fetches is outstanding.
Ring write during a crossing                              Kept. The node marks a change pending, and its newest values cross after the acknowledge.
Two quads of different batches                            Never paired. The last quad of a batch without a partner launches as a half group with mask 0x0F.
Store write while a quad waits for its partner            The waiting quad launches as a half group first, then the write is held as above.
Texture returns                                           Order is free, also within one sequencer, at any latency. Each goes to the sequencer named in its tag.
Shaded results of different sequencers                    Order is free (round robin). One sequencer's results leave in issue order.
Texture requests of different sequencers                  Order is free (round robin). One sequencer's requests leave in issue order.
========================================================= ==================================================================================================

Resets at the ports
-------------------

================= ===================================================================================================================================
Reset             At the ports
================= ===================================================================================================================================
core (``rst_n``)  ``quad_ready``, ``laneN_result_ready``, ``tex_ret_ready`` low; ``laneN_operand_valid``, ``shade_valid``, ``tex_req_valid`` low. The ring goes on.
ring              ``ring_in_ready`` and ``ring_out_valid`` low. Core traffic goes on with the ring settings at their defaults from the first cycle of the reset.
================= ===================================================================================================================================

The first cycle after a reset ends accepts a transfer on every port whose ``_ready`` is then high. The edge at which each of these ports follows its reset pin is given in the Integration document, section Reset.
