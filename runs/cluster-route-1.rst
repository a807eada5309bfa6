cluster-route-1: the top's global-route congestion, and its route stages
=========================================================================

A trial in a scratch build, outside ``make``, from the committed floorplan's synthesis: placement with the hooks of this change, then the new route stages of ``flow/cluster_route.mk`` run one at a time through ORFS with 6 threads. The partition is the placed one of cluster-place-3 (its views), so nothing here is a sign-off figure. Overflow is the wire overflow that CUGR reports (``Total wire overflow``). The maps in ``cluster-route-1-congestion.png`` are drawn from the global router's usage and capacity per gcell, the worse of the horizontal and the vertical layers, from black (empty) through blue and green to red (full): the committed placement with the platform's layer margins, the new placement, and the new placement after its clock tree.

Diagnosis
---------

On the committed placement CUGR left 107,945 of overflow with the platform's 25% held back on every layer (the left map). Nearly all of it was horizontal, on M4 (73%) and M6 (25%), while M3, M5 and M7 had room. The top's horizontal wiring has only the spine, the row channel and the strips, since nothing but M7 crosses a partition. Three regions carried it:

* the band along the spine, where the placer had packed the top's logic at its density of 0.60 although its cells fill only 13% of the spine's rows. Nets between spine cells took 54% of the horizontal track length used in the spine;
* the east row channel, which held 850 cells on top of the 286 texture links, most of them the texture router's link registers, the inverters behind them and their fanout buffers, so that the router's fanout to the partitions ran back along the channel;
* the east end of the south strip, where texture links detoured: the lower and upper east banks stood 2 um apart across the channel's mouth, and over a bank only M6 is free, so many links left the spine by the south strip and the east strip instead.

Fixes
-----

Global routing uses CUGR, since FastRoute puts the north lane links on M3 and M5 over the south partitions (cluster-route-0), and M4 and M6 hold back 5% in place of 25% (``flow/fsc_cluster/routing_layers.tcl``). That alone took the committed placement from 107,945 to 33,451.

The placement hook (``flow/fsc_cluster/port_buffers.tcl``) now places the fences first, legalizes and fixes them, and only then places the rest. The global placer counts a placement blockage against every fence too, which is why the blockages of cluster-route-0 made the fences diverge; with the fences fixed behind blockages of their own size, the rest is placed with:

* a soft blockage over the spine's interior that brings it to a density of 0.25, with 8 um margins at the flow's 0.60 for the link registers beside the partition pins;
* a hard blockage over the whole row channel, lifted after global placement beside the east column only, so that the links' repeaters can be legalized there (513 cells, 111 um2, 7% of its rows);
* a fence for the router's end of the texture links (424 request and return registers and request inverters) in the channel's mouth, between the east banks and the east column.

The floorplan (``flow/fsc_cluster/macros.tcl``) moves the instruction store's banks 20 um off the partitions and beside the row channel, so that the channel runs straight through the spine and the south partitions' quad link registers and the north partitions' shaded link registers have rows in front of their pins. The gaps are 20.13 um (bank to partition), 20.27 um (between the pairs) and 12.00 um (across the channel).

================================================================= =========== ==========
Step, CUGR on the placed database without a clock tree            Overflow    Kept
================================================================= =========== ==========
committed placement, 25% held back on every layer                 107,945
same placement, M4 and M6 at 5%                                   33,451      yes
spine at 0.25, channel closed beside the partitions               5,650       yes
banks beside the channel instead of across its mouth              5,250       yes
channel closed across the spine too                               20,824      no
banks 20 um off, router link fence in the mouth, channel reopened 3,154       yes
  after global placement for repeaters, spine margins
router link fence beside the mouth instead                        12,926      no
channel kept closed to repeaters                                  6,493       no
================================================================= =========== ==========

With the channel closed to the registers the placer left them over the partitions; with it closed to repeaters as well, the repeaters were legalized at its ends and some 60 links went back to the south strip. The global placer stops short both times, once for the fences and once for the rest::

   [WARNING GPL-0999] Revert to iter:  234 overflow: 0.106 HPWL: 1030790471
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.101512, HPWL increase: 25.5018%.
   [WARNING GPL-0999] Revert to iter:  225 overflow: 0.177 HPWL: 1001244043

The detailed placer legalizes the rest. The placed top reaches -28.4 ps (``wns max -28.44``), as cluster-place-3 did.

Clock tree and global route in the flow
---------------------------------------

``do-4_1_cts do-4_cts`` with ``flow/fsc_cluster/clock_tree.tcl``: the partitions' branches first, then the shared clock hook. The branches' long-wire buffers landed over a partition, where the legalizer's default reach stopped the stage (``DPL-0036``, ``wire8961``), so the branches are legalized as far as placement allows. With the placed views the partitions' clock pins came at 450 to 487 ps, as in cluster-route-0, and the repair then chased the partition links: the placed views time the partition with ideal clocks, so its outputs appear some 330 ps early (hold -167 ps at ``u_output_router``) and the stage stopped at ``RSZ-0060 Max buffer count reached``. The trial therefore ran with the flow's constraints and the paths to and from the partitions set false, in the scratch build only.

================================== ================== ==================
Figure (slow corner)               after the tree     after repair
================================== ================== ==================
clk insertion min / mean / max     523 / 583 / 657    522 / 580 / 655 ps
clk skew                           134 ps             133 ps
setup WNS / TNS, top only          -88.9 / -9,716 ps  +6.1 / 0 ps
hold WNS slow / fast, top only     -102.6 / -95.0 ps  +4.9 / +1.1 ps
cells                              30,643             36,238
================================== ================== ==================

The repair added 5,586 hold buffers at 1,803 endpoints, 326 of them at the texture port in the east strip. Global routing (``do-5_1_grt``) then left 24,317 of overflow, against 3,154 on the same placement before the tree: by region 15.8k in the east channel and 4.9k in the east strip, where the texture port's input ports now pass hold buffer chains that the legalizer spread along the strip and into the channel. The worst setup path runs through one of them (-4,070 ps, ``tex_ret_data[228]`` to ``u_texture_port/return_high[100]``, with 113 fF on the port's net and 119 fF behind the input buffer). The repair after global routing stopped on a CUGR route with a missing pin::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_texture_port/tex_ret_ready$_SDFF_PN0_/QN' and net 'u_texture_port/_0007_' at grid (433485, 209475): found route to 9 pins, expected 10

and is left out of the top's flow (``SKIP_INCREMENTAL_REPAIR``). The clock tree's skew of 133 ps is over the 100 ps of the specification, and it drives the texture port's hold buffers: the port budgets count from the mean arrival (672 ps on that path) while the port's registers at the east edge are clocked at 586 ps.

Detailed route and final
------------------------

Not reached. ``do-5_2_route`` on that global route was stopped 39 minutes in, at 60% of the router's first pass, with the violations still climbing and the process at 19 GB beside the partition's own detailed route::

       Completing 30% with 10137 violations.
       Completing 50% with 19245 violations.
       Completing 60% with 24044 violations.

There is no DRC count, no final report and no GDS of the top. The route stages' make targets were checked for their order and stamps in a scratch makefile, not run in the project's build.

Not run or not checked
----------------------

The routed partition's views do not exist yet, so the partition clock pins, the links to and from the partitions and the top's balance against the 245 ps budget are not judged here. The floorplan document does not yet say that the banks stand 20 um off the partitions beside the row channel, nor that the channel holds no cells but the router's link registers and the links' repeaters. The global placer's early stop, the clock skew and the texture port's hold buffers are open, and the next trial of the clock tree can use the globally routed partition's views (``build/fsc_seq/views_grt``), which appeared during this run.
