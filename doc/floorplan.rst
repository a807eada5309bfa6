Floorplan
=========

The cluster is a rectangle of 438.32 x 332.64 um (1.32:1). The four partitions sit in a 2x2 array, 2 um inside the west and north die edges. A spine of 94 um runs north to south between the two columns and holds the top's logic and the instruction store. A 12 um row channel separates the north and south rows, an 8 um strip along the south edge holds the port buffers of every lane and shaded port, and an 8 um strip along the east edge holds the texture port registers beside their pins. The west column (``u_seq0`` north, ``u_seq2`` south) is placed R0 and the east column (``u_seq1``, ``u_seq3``) MY, so that every partition turns its spine-side edge to the spine.

Figures below name the run that produced them. The runs are recorded in ``runs/``.

Partition outline
-----------------

A partition is sized for 54% utilization, counted as cells, taps and macros over the core, from the first synthesis of the partition at the committed ``GROUPS`` of 12 (run ``seq-synth-1``). The scan swap adds 0.073 um2 to each of the 9,181 flops before the outline is used, so the netlist that gets placed is counted.

=========================================== =============
Item                                        Area (um2)
=========================================== =============
standard cells of the first synthesis       5,931
scan flops in place of plain flops          669
taps and row ends (4,525 cells)             130
four 64x256 banks (33.25 x 46.80 um)        6,224
four 64x64 return queue macros              936
total                                       13,890
core at 54%                                 25,722
=========================================== =============

The die's 1.3:1 ratio ties the partition's width to its height. With the spine (94 um), two die margins (2 um), the row channel (12 um), the south strip (8 um) and the north margin (2 um), the die is 2w + 98 wide and 2h + 22 high, so w = 1.3h - 34.7. Solved for the core area, and rounded up to whole rows (0.27 um) and sites (0.054 um), the partition is 167.13 x 155.25 um. Its core leaves one row at the north and south edges, where a rail would otherwise lie half outside the die, and four sites at the west and east edges. The core is 166.698 x 154.71 um (25,790 um2, 53.9%).

The east margin was then widened from 2 um to an 8 um strip (8.048 um, whole sites), which makes the die 438.32 um wide. The texture ports' 540 pins span 80 um of the east edge, but only the 12 um at the row channel's mouth face free space. Pins beside a partition can only leave the edge vertically, since the top has no horizontal layer over a partition, and a 2 um margin has about 130 vertical tracks on M3, M5 and M7 against some 230 wires on each side of the channel. The strip takes the pins straight in, and its rows hold the texture port registers. The partition outline and its utilization do not change.

The flow removes the buffers of synthesis at the floorplan and adds its own while placing, so the placed design does not stay at 54%. The floorplan check allows 50 to 60% on the placed design.

Inside a partition
------------------

The four banks form a 2x2 cluster against the north edge. The left pair is mirrored (MY), so that the pin edge of every bank faces a central column of 44 um. The column holds the bank input registers, the operand crossbar and the write-back muxes, and runs south to the lane pins. Banks 0 and 1 take the upper row, since launch writes go to them from the quad pins at the north end of the spine-side edge.

The return queue is one column of four 64x64 macros (R0), east of the right banks across a 10 um channel that carries their pins, from the north edge down in slice order. The group table, ready selector and fetch unit fill the spine side of the partition beside and below it, next to the fetch pins.

The column width comes from its busiest cut. Below the lower banks the column carries the 768 operand bits to the lane pins and the 256 lane result bits north to the write buffers, about 1,030 wires. On M5 (0.048 um pitch) and half of M3 (the other half serves the cells), 44 um gives 1,528 tracks, so the cut is at 67%. A 30 um column would put it near 100%.

=========================== ======== ==============================================
Gap                         Width    Note
=========================== ======== ==============================================
between bank rows           2.0 um   twice the keep-out, no cell row
bank column                 44 um    a placement region, not a channel
banks to return queue       10 um    channel for the queue's pins
between queue macros        2.0 um   twice the keep-out
macros to the core edge     2.0 um   twice the keep-out
=========================== ======== ==============================================

Every macro has a keep-out of 1 um on every side, in which no row is made. Every channel is 12 um or less, and any wider gap is a placement region of at least 20 um.

Partition pins
--------------

Pins are spread evenly over their stretch of an edge, in bus order, taking the layers in turn. Pins of one layer keep at least one free track between them, so no layer of any stretch is used above 50%. No pin lies on a track within one pitch of a power strap that reaches the edge (the M5 straps at the south edge, the M6 straps at the east edge), since its wire could not leave the edge on its own layer there. Those tracks are about 8% of M5 and 15% of M6. In run seq-route-1, 158 pins lay beside or under a strap's end, and every one of the 127 violations that the detailed router could not clear was between such a pin and a strap. The lane pins are in the same order as the top's lane ports, which lie straight below them. The table gives the stretches as fractions of the 155.25 um east edge or the 167.13 um south edge.

================================= ======== ================ ======= ========== =========== =========
Group                             Edge     Stretch          Pins    Layers     Tracks      Use
================================= ======== ================ ======= ========== =========== =========
quad intake, ``group_done_valid`` east     0.74 to 0.98     278     M4, M6     776, 582    18%, 24%
ring, scan, ``ring_clk``          east     0.69 to 0.73     71      M4, M6     129, 97     27%, 37%
``clk``, ``reset_n``, ``config``  east     0.67 to 0.68     3       M4, M6     32, 24      6%, 4%
texture request and return        east     0.35 to 0.66     538     M4, M6     1,003, 752  27%, 36%
fetch                             east     0.25 to 0.34     87      M4, M6     291, 218    15%, 20%
shaded results                    east     0.02 to 0.24     278     M4, M6     711, 534    20%, 26%
lane operands and results         south    0.03 to 0.97     1,063   M5         3,273       32%
================================= ======== ================ ======= ========== =========== =========

Every pin but the lanes' is on the spine side. The top has no horizontal layer over a partition, so a top net to the far edge of a partition would have to go round it through a channel; the ring and scan therefore reach the top's west pins through the row channel and the spine.

The partition routes on M2 to M6. Its supply pins are its M6 straps.

Port budgets of the partition
-----------------------------

The top registers both ends of every partition link except the lanes, whose links are wires with a port buffer in the south strip. A partition budget is the top's I/O delay, or the top's own share of a link, seen from the partition pin, and counts from the mean clock arrival at the partition's registers. The top's link registers tap the partition's clock branch and stay within 15 ps of its port registers, which the budgets allow for.

The top's share of a registered link is a flop's clock to output into 10 fF (84 ps at the slow corner, SDFHx2 in LVT), up to 60 um of M4 or M6 to the partition pin, the 15 ps of skew and about 5 ps of OCV on the branch, about 105 ps in all. An output needs the wire, the flop's setup (37 ps) and the same skew and OCV, about 100 ps. Both are budgeted at 150 ps, which leaves room for a repeater.

A north partition's lane link runs about 150 um on M7 (1.9 kOhm, 22 fF, 21 ps) to its port buffer. For lane outputs the top adds that wire, the port buffer into the top's 5 fF load (40 ps) and 15 ps of skew to its 480 ps, so the partition sees 560 ps. For lane inputs the top's port buffer drives the wire and the partition pin (65 ps), so the partition sees 480 + 65 + 21 + 15, rounded to 580 ps. The lane outputs carry the wire and the buffer as a 23 fF load.

Ring links join partitions directly and are bounded at the top's ring budget of 2.0 ns at both ends, which leaves 968 ps for the wire between them. In shift mode every port gets the top's 3.0 ns plus 200 ps for the top's scan wiring.

================================ ======= ========= ========= ===========
Ports                            Clock   Input     Output    Load
================================ ======= ========= ========= ===========
quad, fetch, texture, shaded     clk     150 ps    150 ps    11 fF
``reset_n``, ``config_reset_n``  clk     150 ps
lane operands and results        clk     580 ps    560 ps    23 fF
ring, ``ring_reset_n``           ring    2.0 ns    2.0 ns    19 fF
scan chain 0 (functional mode)   ring    1.667 ns  1.667 ns  19 fF
other scan chains (functional)   clk     355 ps    355 ps    19 fF
every port in shift mode         either  3.2 ns    3.2 ns
================================ ======= ========= ========= ===========

Minimum delays are 0, so the partition closes its own hold at its pins. Every input, the clocks too, is driven by a BUFx4 as at the top's edge. The timing model is written from the same constraints with a 70 ps transition in place of the driving cell (that of a BUFx4 into 28 fF), because ``write_timing_model`` would count the driving cell into every arc.

Top outline and cuts
--------------------

The spine is sized by its busiest cut. Quad links run down from the distributor at the north end, shaded results to the output router at the south end, and the texture and fetch links to the router and crossbar in the middle. Just south of the row channel, within the instruction store, the links of all four partitions add up to 2,362 wires: the south partitions' quad (554), texture (1,076) and fetch (174) links and the north partitions' shaded links (556). The order of the pin groups on the partition edge does not change this figure, since every link must reach the middle. Over the instruction store only M5 and M7 are free, 36.5 tracks per um, so a 94 um spine puts the cut at 69%.

The row channel carries the texture links from the router to the port registers in the east strip as two beats of 128 bits, about 286 wires, on 437 tracks of M4 and M6 in 12 um (65%). The channel is kept free of cells, apart from the links' repeaters beside the east column, and the instruction store's banks stand 20 um off the partitions beside the channel rather than across its mouth, so that the channel runs straight through the spine (run cluster-route-1). Cells placed in the channel took the tracks that these links need, and with the banks across its mouth many texture links left the spine by the south and east strips instead. West of the spine it carries only the ring and the resets from the west pins, 23 wires, which enter within the channel's mouth. The scan ports sit over the spine, since every partition's scan pins face it and the west margin beside a partition has room for few wires. The north partitions' chains (16 to 63) leave by the north edge and the others by the south edge, so that no chain crosses the spine's busiest cut.

============================ ======== ================== ======= ========== ======
Group                        Edge     Stretch            Pins    Layers     Use
============================ ======== ================== ======= ========== ======
north partitions' scan       north    spine, west 18 um  96      M5, M7     12%, 16%
``clk``                      north    spine, 24 um in    1       M5
quad intake                  north    spine, east 62 um  269     M5, M7     10%, 14%
lanes of a south partition   south    below its pins     1,063   M5         32%
lanes of a north partition   south    below its pins     1,063   M7         43%
shaded results               south    spine, west 59 um  279     M5, M7     11%, 15%
other scan, ``scan_en``      south    spine, east 23 um  129     M5, M7     13%, 18%
texture request and return   east     80 um, row channel 540     M4, M6     16%, 22%
ring, resets                 west     8 um, row channel  23      M4, M6     7%, 9%
============================ ======== ================== ======= ========== ======

The top routes on M2 to M7. M8 and M9 carry only power. The top's pins keep the same distance from its M5, M6 and M7 straps, and a lane port takes the free track nearest below its partition pin.

Clock and power budgets
-----------------------

The insertion delay from the block's clock pin to any flop is at most 595 ps, of which a partition takes 350 ps from its clock pin. The top has the remaining 245 ps from the block pin to the four partition pins, and balances its own registers to the same total.

Static IR drop is limited to 3% per rail at 1.25 times the virus power. Drop scales with current, so sign-off, which runs at the virus power, must see 3% / 1.25 = 2.4%. The partition gets 0.4% of it, from its M6 pins to its cells, and the top 2.0%, from the bumps to the partition pins and its own cells.

The partition grid has M1 and M2 rails, M5 straps (0.12 um every 2.7 um) and M6 straps (0.288 um every 5.4 um), whose M6 straps are its supply pins. Over the banks, M5 straps of the same size join the macros' M4 rails to the M6 straps. The return queue column's M5 straps are 0.216 um wide, every 2.7 um, so that each M6 strap takes four V5 cuts from them, and two V4 cuts join each to a macro rail. The top adds M7 straps (0.544 um, a pair every 10.8 um, and every 5.4 um over the north partitions) that land on the partitions' M6 straps, and covers M8 and M9 with straps 0.432 um wide, a VSS and VDD pair every 0.96 um, on which the bumps of the 50 um grid land.

Scan
----

The partition has 24 chains and the top 16, each of one clock and at most 500 flops. Chain 0 of each level holds the ring_clk flops, the others the clk flops. Chains are stitched by location after global placement: each takes a band of rows, runs away from the scan ports along its lower half and back along its upper half, so that both ends lie at the edge of the scan ports (the spine side of a partition, the west edge of the top). A chain never ends on the first stage of a synchronizer. The scan flop has only an inverted output, so the data inverts at every flop of a chain.
