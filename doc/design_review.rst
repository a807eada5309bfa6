Design review
=============

This table keeps the result of the design reviews. R1 to R15 were found in the architecture before design work, S1 to S6 in a second reading of it, and N1 to N7 in the specification that took in their fixes. Each row gives the failing case, its severity, the fix and the bench test or flow run that covers it.

Architecture findings
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - If a write takes its bank ahead of reads, three instructions in four find their own write in one of their read banks, so issue is capped near 0.67 per cycle.
     - high
     - Reads win a bank and writes wait in a four-entry buffer per bank, draining into idle cycles. A buffer holding three or more entries takes the bank ahead of reads. A scoreboard bit clears when its write enters the macro's input registers.
     - ``+test=throughput``, ``+test=throughput12``, ``+test=conflicts``
   * - R2
     - A fully dependent loop of 16 instructions issues once per 7 + d cycles in each group (d lane stages) and reaches only 0.61 to 0.71 per cycle at 12 groups.
     - medium
     - The throughput loop is defined with every ALU source written at least four instructions earlier and a lane latency of 4. The fully dependent rate is printed for information.
     - ``+test=throughput12``
   * - R3
     - The fifth quad of a batch of five waits for a partner that never comes, or is paired with a quad of the next batch and runs the wrong program.
     - high
     - Program start and last-quad flag travel with every quad. A lone last quad launches as a half group with mask 0x0F, quads of different batches are never paired, and each partition reports a freed slot on ``group_done_valid``.
     - ``+test=smoke``, ``+test=random`` (odd quad counts)
   * - R4
     - A new program is written to PCs 0 to 63 while a group of the old batch sits at PC 20, and that group then runs the new instruction 22.
     - medium
     - The distributor holds a store write until every group launched before it has ended, and launches nothing after it until the write is done.
     - ``+test=program_write``
   * - R5
     - The kit's 256x64 model ORs every write into the old word, and the other two models are a stub and a model with the wrong pins, so no program or register value survives simulation.
     - medium
     - The project writes a plain-writing model of each macro that matches its LEF pins.
     - ``+test=program_write``, four-state simulation after reset
   * - R6
     - Texels fetched by slot 5 before a 20-cycle core reset arrive after the slot has been refilled, overwrite the new group's r9 and clear its wait flag.
     - high
     - A two-bit generation travels in lane and texture tags, and a return of another generation is accepted and dropped. Its reset rule is corrected in S1 and still fails in N1 to N3.
     - ``+test=reset_core``
   * - R7
     - Closing the gates of slots 12 to 15 with 16 groups in flight freezes a slot that the selector keeps granting, and a closed bank gate loses writes whose scoreboard bits still clear.
     - high
     - A ring permission only allows an idle slot or bank to stop its clock. A lower group limit only stops new launches.
     - ``+test=ring``
   * - R8
     - A synchronous reset never reaches the flops behind a closed gate, which keep stale state and a stale SRAM write enable.
     - high
     - Every gate enable includes its domain's reset. The ``clk`` copies of the ring registers are reset together with the ring registers by the ring reset.
     - ``+test=reset_core`` with gates closed, ``+test=reset_ring``
   * - R9
     - A ring write in the first ring cycle after the ring reset, or during a crossing, is lost because the ring link has no ready.
     - medium
     - ``ring_in_ready`` and ``ring_out_ready`` are added and are low in reset. A node keeps its change pending and sends the newest values after each acknowledge.
     - ``+test=reset_ring``, ``+test=ring``
   * - R10
     - Chains stitched by location mix ``ring_clk`` and ``clk`` flops, and a shift hop between them sees the whole ``clk`` insertion delay with no common path.
     - medium
     - Every chain holds flops of one clock only.
     - scan check in CI, shift simulation
   * - R11
     - Two 16.72 um instruction banks fill a 36 um spine, and its busier half carries 1,600 to 2,000 north-south wires on about 1,850 tracks.
     - high
     - A 60 um spine in a 376 x 289 um die, with every cut through the spine or a channel planned at no more than 70% of its tracks.
     - top global route with its congestion map
   * - R12
     - The 536 texture wires do not fit the 364 horizontal tracks of a 10 um row channel.
     - high
     - A 12 um row channel kept for the texture links, with rows only for the port buffers at its east end. This is still short of tracks (N7).
     - top global route with its congestion map
   * - R13
     - The lane and shaded port buffers have no rows in the 2 um gap under the south partitions and are placed 130 um north.
     - high
     - An 8 um strip of rows along the south edge holds every lane and shaded port buffer.
     - top placement, sign-off electrical check (runs cluster-route-4 and cluster-route-5: the buffers sit in the strip, but electrical fails, in cluster-route-4 with 698 pins over the slew limit at SS, worst the lane port buffers' inputs at 1.56 ns, and in cluster-route-5, with M7 free at global routing, with 428 pins, worst 1.10 ns, on the lane nets that global routing still sends along the row channel and the strip; in cluster-route-6, with the lane pins clear of the top's M7 straps, no lane link runs 60 um or more along the channel or the strip and no lane port misses setup, but 556 pins on repair buffer chains exceed the slew limit; on release 1.0, 260 pins at SS, the worst the inputs of repair buffers at 478 ps, so the finding is not yet closed)
   * - R14
     - Macro inputs need 58 ps of hold at FF against 36 to 45 ps of clock to output, which costs 3,200 to 8,100 delay cells per partition after the outline is frozen.
     - medium
     - The macros are clocked about 60 ps ahead of their input registers, ``wmask_in`` is tied high, and the remaining hold cells are counted in the cell budget.
     - partition clock tree and hold repair report, cell count (runs seq-cts-1 and seq-cts-2: with each bank's gate moved up the tree the banks are clocked 9 to 47 ps ahead, and 402 of the last hold buffers drive data inputs; most of the 9,072 serve the scan chains; in seq-route-4 the chains are reordered along the clock leaves and hold repair took 2,333 cells at the tree and 790 in the ECO; in seq-route-5, the partition of release 1.0, it took 2,626 and 997, 6.7% of the partition's 54,216 cells, and setup misses by 7.3 ps at the group table's head registers, no longer at the data gate behind bank 0's moved gate; banks 0 to 3 are clocked 30.3, 2.0, 18.8 and 19.3 ps ahead of their input registers after the tree, short of the planned 60 ps for banks 1 to 3)
   * - R15
     - The top's link registers and a partition's port registers share only the clock trunk, so OCV on 285 ps of separate clock path leaves 5 to 15 ps of hold margin at FF.
     - medium
     - Link registers tap their partition's clock branch with skew to the port registers within 15 ps at SS and FF, and the partition keeps 5 ps of hold margin of its own.
     - flat timing at FF across the hierarchy and the clock measure's link skew (runs cluster-route-4 and cluster-route-5, ``make flat-timing`` and ``make clock-tree`` on the final netlists: in cluster-route-5 link skew 60 to 94 ps at SS and 82 to 107 ps at FF against 15 ps, and hold -20.1 ps at FF flat, against 61 to 105 ps and -34.5 ps in cluster-route-4; on release 1.0 link skew is 56 to 74 ps at SS and 78 to 90 ps at FF, and the worst flat hold across an edge is -5.9 ps at FF; on seq-eco-4 with cluster-eco-3 link skew is 54.8 to 72.3 ps at SS and 71.2 to 77.5 ps at FF and flat hold -0.6 ps at FF at one scan input in the top, so the finding is not yet closed)
   * - S1
     - Held. A ring reset alone returned the generation to 0 while the groups in flight went on. After any earlier core reset their lane results and texels carried a generation that was no longer current, were dropped, and the groups waited forever.
     - high
     - A ring reset alone leaves the generation unchanged. It is cleared only while both resets are asserted.
     - ``+test=reset_ring`` in mid-traffic after a core reset
   * - S2
     - Held. With two entries in bank 0's buffer, an ALU instruction with three bank-0 sources is granted and reads bank 0 in three successive cycles while three lane results for bank 0 arrive, which makes five entries in a buffer of four. Stopping issue does not help because the granted reads already hold the bank.
     - high
     - A buffer holding three or more entries takes its bank ahead of reads, and the read waits in stage A.
     - ``+test=conflicts``
   * - S3
     - Held. Exports carried eight fragments of data and no mask, so the four empty fragments of a half group left as valid results.
     - high
     - ``shade_mask`` carries the group's fragment mask.
     - ``+test=smoke``, ``+test=random`` (odd quad counts)
   * - S4
     - Held. No condition for ending a group was given, so END could free a slot while the group's last lane result was outstanding. That result carries the same slot and generation and overwrites a register of the next group in the slot.
     - high
     - END issues only when the group's scoreboard is clear, none of its instructions is between selection and its port and none of its fetches is outstanding.
     - ``+test=random``, ``+test=backpressure``
   * - S5
     - Held. With input registers in front of the macro and output registers behind it, a selection registered at edge 1 reaches the input registers at edge 2, the macro at edge 3, the output registers at edge 4 and the operand registers at edge 5, so the lane port sees the operands in cycle 6.
     - high
     - The bank output registers are removed. The macro output goes through the crossbar into the operand registers at edge 4, and they drive the lane port in cycle 5.
     - partition timing at SS from macro to operand registers, ``+test=throughput``
   * - S6
     - Held. A group's next PC may lie in any bank, but the fetch unit could not tell which bank the rotation offered it, so a request waited 1.5 cycles for its bank on average and a sequencer got about 0.4 fetches a cycle against the 0.75 it needs.
     - high
     - Each partition receives ``fetch_bank`` and picks, oldest first, a group whose next PC lies in that bank.
     - ``+test=throughput``, ``+test=throughput12``, ``+test=virus``

Specification findings
----------------------

Each case below was worked through the specification and the port contract before the RTL was written. The specification now carries each fix as given in the table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Slot 2 of sequencer 0 waits on texels for r9 under generation 1. ``rst_n`` and ``ring_rst_n`` are asserted together for 20 cycles, so the generation is 0 during the reset and 1 again after it. The texture unit is shared across the die and is not reset with one cluster, so it returns the texels at about cycle 150 with generation 1. They are written to r9 of the group now in slot 2 and clear its wait flag.
     - high
     - A cluster's two resets are asserted together only at power-up or when the lanes and the texture unit hold no work of that cluster, and a reset in mid-traffic uses ``rst_n`` alone. The specification's reset section states this in place of the claim that the texture unit is reset with the cluster.
     - ``+test=reset_core`` with texels in flight
   * - N2
     - The generation advances when the core reset ends, and ``tex_ret_ready`` is already high in the first cycle after it. A generation register that steps at the end of that cycle still holds the old value during it. A stale return for slot 0 r0 in that cycle is then accepted and lands after the r0 write of the first new group, whose beat 0 took slot 0 in the same cycle. The value after a reset of both is also open (0, or 1 if it then advances).
     - medium
     - The generation is 0 while both resets are asserted. Otherwise it advances by one in the first cycle of a core reset, so it has its new value before any ready rises and is 0 after a reset of both. Built so.
     - ``+test=reset_core`` with a stale return and a launch in the first cycle after the reset, generation checked after every reset combination
   * - N3
     - Four core resets alone of 20 cycles, 40 cycles apart, bring the two-bit generation back to the value it had when a fetch was sent before the first of them. The texels return at about cycle 150 and are written to the new group in that slot.
     - low
     - The specification states that at most three core resets may begin within the texture unit's longest return time.
     - ``+test=reset_core`` with three resets within 150 cycles
   * - N4
     - Bank 1's buffer holds two entries when launch beat 0 is accepted and reaches three from a lane result while bank 1 is read. In the next cycle beat 1 and another lane result enter while one write drains, so the buffer holds four. The port contract calls a full buffer unreachable and argues that only a lane result enters a buffer of three, so a buffer built to that text refuses or loses an entry.
     - low
     - Not taken as proposed. Launch beat 0 needs two free entries in banks 0 and 1 and beat 1 follows it, so with a lane result in the same cycle a buffer reaches four entries but never more. From three entries on the buffer writes every cycle and only lane results enter. The specification and port contract now say so.
     - ``+test=conflicts`` with launches into banks held at three entries, with an assertion on the entry count
   * - N5
     - ``tex_ret_ready`` is low while the return queue of the sequencer named in ``tex_ret_tag`` is full, so at the top it depends on the tag of the same cycle. With 530 ps input and 530 ps output budgets, a 1,066.7 ps period and 32 ps uncertainty, that path has -25 ps before any logic. The queue can never fill anyway, because a sequencer has at most 16 fetches outstanding (one per group) and its queue holds 64.
     - medium
     - A partition never refuses a return out of reset, and the documents state why its queue cannot fill. At the top, ``tex_ret_ready`` comes from a register that is low in core reset and while the east return register holds a beat that has not crossed the row channel.
     - top port timing at SS, ``+test=reset_core`` with a return in the first cycle after the reset
   * - N6
     - ``ring_rst_n`` has no minimum width. A 3 ns pulse is caught by the ``clk`` synchronizer and missed by the ``ring_clk`` one, so ``config_reset_n`` returns the ``clk`` copy of the group limit to 16 while the ring register keeps 12 with nothing pending. The partition then takes 16 groups while the ring reads back 12.
     - medium
     - The specification states a minimum width of four cycles of its own clock for each reset, so both synchronizers see every legal pulse. ``config_reset_n`` is still synchronized from the pin.
     - ``+test=reset_ring`` with a pulse shorter than one ``ring_clk`` period, then a read-back of the limit and a count of groups in flight
   * - N7
     - The 12 um row channel has 250 horizontal tracks on M4 and 187 on M6, and 311 more on M2. The texture request and return links are 540 wires, which is 124% of M4 and M6 and still 72% with M2, against the 70% planned for every channel cut. The channel cannot be wider than 12 um.
     - medium
     - Each texture transfer crosses between the spine router and the east port registers (``fsc_texture_port``) as two 128-bit beats, which brings the channel down to about 284 wires (65% of M4 and M6). A cluster needs about 0.18 transfers a cycle each way in the throughput workload, and one every two cycles is offered.
     - top global route with its congestion map, ``+test=throughput``
