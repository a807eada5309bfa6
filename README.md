# ODAWARA-SEQ

ODAWARA-SEQ is the fragment shader sequencer cluster of a discrete GPU: four multithreaded sequencers, each a hardened partition `fsc_seq` with its register banks, and a top level `fsc_cluster` with the quad distributor, the instruction store and the texture and output routers. Each sequencer keeps up to 12 groups of eight fragments in flight (the specification accepts 12 to 16) and issues one instruction a cycle from the oldest ready group, switching groups at every texture fetch so that the 150-cycle texture latency is hidden. It is built in ASAP7 at 937.5 MHz with 36 SRAM macros.

![fsc_seq routed, run seq-route-3](runs/seq-route-3.png)

The partition `fsc_seq` routed (run seq-route-3): the four register banks in the north, the return queue column beside them, and the cells in grey.

![fsc_cluster routed, run cluster-route-5](runs/cluster-route-5.png)

The top `fsc_cluster` routed (run cluster-route-5): the four partitions as their abstracts, the spine with the instruction store's SRAMs, and the row channel.

The design is **not signed off**. This checkout holds the RTL, the testbench, the constraints and the flow of both levels. Both levels have been taken through the flow to their final databases and GDS and signed off in both modes, each more than once. The latest runs: the partition in seq-eco-2 (its timing ECO on seq-route-3's routed database; routing, lvs and drc pass once the pending rows of seq-eco-1's lost patch wires are removed; setup -34.3 ps, hold -7.7 ps at FF, 119 slew pins, port skew and IR drop missed), the top in cluster-route-5 (placed and routed again with the texture ready copy, M7 free at global route, smaller clock leaves and repair after global route; its detailed route left 4 violations at one partition edge; setup -67.5 ps inside and -142 ps at two lane output ports, hold -14.4 ps at FF, against -283, -363 and -28.9 ps in cluster-route-4; the slew, clock slew, IR drop, routing and LVS checks missed). The table below marks each target that is not yet met, and `signoff/pending` lists the sign-off checks that fail today, each with its figure and cause.

## RTL freeze

The RTL is frozen at commit 50f1a76, which registers the lane results at the partition's edge. The outline of this run comes from the partition's 54% utilization (cells, taps and macros over the core, from the first synthesis), as derived in `doc/floorplan.rst` and summarized in `doc/spec.rst`:

| Level | Width | Height | Area |
|---|---|---|---|
| die, `fsc_cluster` | 438.318 um | 332.64 um | 145,802 um2 |
| partition, `fsc_seq` | 167.13 um | 155.25 um | 25,947 um2 |

A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

Changes after the freeze:

- The texture router keeps its own copy of the texture port's request ready register, loaded from the port's next state with the same reset (`fsc_texture_router`, `fsc_texture_port`). Reason: cluster-route-4's sign-off read setup -283 ps at SS from the port's ready register, at the east edge, into the router's 128 request data enables at the row channel's mouth (117 endpoints). `make bench` passes with the change (issue rate 805).

## Targets and results

Figures come from the runs named in the last column, on the commit that each record gives.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 937.5 MHz (1.0667 ns), 32 ps setup uncertainty, 5% OCV | missed: `fsc_seq` -34.3 ps in sign-off after its second ECO (108 endpoints; -13.7 ps after the first, -64.4 ps before); `fsc_cluster` -67.5 ps in sign-off (a lane result into `u_seq1`) and -142 ps at two lane output ports (lane nets that global routing still sends along the row channel and the south strip); flat across the hierarchy -264 ps (536 endpoints) | seq-eco-2, cluster-route-5 |
| Hold at SS and FF | no negative slack, 8 ps uncertainty | missed: `fsc_seq` met at SS, -2.8 ps at TT and -7.7 ps at FF (3 endpoints) in sign-off; `fsc_cluster` -0.3 ps (SS), -3.1 ps (TT) and -14.4 ps (FF, 51 endpoints) in sign-off; flat -7.8 ps (SS, 1 endpoint) and -20.1 ps (FF, 32) | seq-eco-2, cluster-route-5 |
| SLVT share | at most 28% of cells | 11.9% of `fsc_seq` | seq-place-3 |
| Issue rate | at least 750 per mille at 12 and at 16 groups | 805 (`+test=throughput`, `+test=throughput12`) | `make bench`, commit 50f1a76 |
| Groups in flight | 12 to 16 | `GROUPS` = 12, nearest the cell estimate | seq-synth-1 |
| Cells | about 24,000 a partition and 14,500 in the top | `fsc_seq` 52,809 placed, 57,282 after its tree with 6,923 hold buffers and delay cells, 57,300 routed, 62,540 after its second ECO (5,192 hold cells more); the top 33,825 routed | seq-route-3, seq-eco-2, cluster-route-5 |
| SRAM macros | 36 | 36 (16 + 16 + 4) | |
| Outline | near 1.3:1, partitions at 54%, channels at most 12 um | 438.32 x 332.64 um (1.32:1), with an 8 um east strip for the texture port; partition 167.13 x 155.25 um at 54.7% placed, 59.6% after global routing; channels 12 um or less | seq-route-2, cluster-place-3, `doc/floorplan.rst` |
| Scan | chains of at most 500 flops, one clock each | `fsc_seq`: 24 chains of at most 407 flops; `fsc_cluster`: 16 chains of at most 482 flops; shift simulation passes every chain of the final netlists: the partition's 24 (9,430 flops) and all 112 through the top and its partitions (44,998 flops) | seq-eco-2, cluster-route-5, `make scan-shift` |
| I/O delays | quad 430 ps, lanes and shade 480 ps, texture 530 ps, ring 2.0 ns | in the constraints; early sign-off passes on both placed levels | seq-place-4, cluster-place-3 |
| Clock insertion and skew | at most 595 ps (350 in a partition, 245 to the partition pins), skew at most 100 ps, 15 ps between link and port registers | missed, flat across the hierarchy on the final netlists: partition pins at 221 to 228 ps (met), insertion 660 ps with 417 ps inside a partition, skew 148 ps (slow) and 129 ps (fast), link skew 60 to 94 ps (slow) and 82 to 107 ps (fast); `ring_clk` skew 79 ps (met) | cluster-route-5, `make clock-tree` |
| Static IR drop | at most 3% per rail at 1.25 times virus power (0.4% partition, 2.0% top in the locked limits) | missed: `fsc_seq` routed VDD 2.21%, VSS 2.20%; `fsc_cluster` routed (cluster-route-4), the spine 15.7% (VDD) and 14.8% (VSS) at one clock buffer beside `u_seq2`, partitions with the top 6.1 to 7.3% (`make ir-drop`, estimates); in sign-off `fsc_seq` VSS 1.41%, VDD 0.98%, and `fsc_cluster` VDD 7.80%, VSS 7.35% at the partitions' nodes, 2.5% at the top's own cells; listed in `signoff/pending` | seq-route-3, cluster-route-4, seq-eco-2, cluster-route-5 |
| Routing layers | partitions to M6, top to M7, M8 and M9 power | `fsc_seq` routed on M2 to M6, no router violation, in its first route and after each ECO; the top routed on M2 to M7, 4 violations left after 20 iterations at one partition edge (15 in cluster-route-4) | seq-route-3, seq-eco-2, cluster-route-5 |
| Mutants | 85% of 30, 70% of 20 in control | `fsc_seq` 30 of 30, control 17 of 20; `fsc_cluster` 28 of 30, control 18 of 20; the seven survivors and why no port shows them in `doc/verification.rst` | `make mutants`, commit 71a6eac |
| No unknown control output after reset | four-state simulation | `make xstate` passes; `make xstate-fault` fails as it must | `scripts/xstate.sh` |
| Coverage | 90% of lines and branches | 100% of 664 lines and 100% of 261 branches, in CI | `make coverage`, commit 71a6eac |

What is open: the partition's setup, hold and slew after routing (two ECO rounds on the routed database, `flow/route_hooks/eco.tcl`, have left -13.7 or -34.3 ps of setup and -13.1 or -7.7 ps of hold at FF, the second with 5,192 hold cells; the next round is to repair the few endpoints left on the routed result's own parasitics, not to widen the margins), its clock tree (417 ps from its pin against 350 ps, skew of 123 ps, and the latest registers behind the write buffers' entry gates), port registers balanced to the tree's mean, the grid change for the IR drop at both levels (seq-ir-1), and at the top: the lane nets that global routing still sends along the row channel and the south strip (the last output setup and slew misses), a new top run on the whole-outline abstracts (the macros and LVS misses), the leaf clock nets still over the slew limit, the 4 router violations at `u_seq2`'s east edge, and the link registers' skew across the partition edges (60 to 107 ps against 15 ps). No level has been signed off.

## Using it

The checks that every change must pass:

```
bash .ci/run
```

It runs the sign-off command's lock, design, bench and mutant checks at both levels and coverage at the top, the partition's flow through global placement with its constraint and supply checks, the early sign-off of both levels, the floorplan and scan check, and the four-state reset check. `make bench`, `make mutants`, `make place-seq`, `make abstract-seq`, `make place-cluster`, `make cts-seq`, `make detailed-route-seq`, `make route-seq`, `make final-seq`, `make views-seq-final`, `make cts-cluster`, `make global-route-cluster`, `make route-cluster` and `make final-cluster` run the single steps; the partition's route stage includes the timing ECO on the routed database (`flow/route_hooks/eco.tcl`; `ECO_STAGE=0` leaves it out), which the top's takes only with `CLUSTER_ECO_STAGE=1`. The top's route stages read the routed partition's views; with `ROUTED_PARTITION_VIEWS=build/fsc_seq/views_grt` (after `make views-seq-grt`) they start on the globally routed partition instead. `make signoff` takes both levels from a clean checkout to GDS, runs the sign-off command on each and then the project's own scripts, and prints every verdict; it takes hours. The project's own measures run outside CI: `make scan-shift` (every chain of the placed or final netlists, in Icarus), `make ir-drop` (static drop per rail and region at 1.25 times the virus power, from the bench's virus activity), and `make flat-timing` and `make clock-tree` across the hierarchy once both levels have a clock tree; each has a planted failing case (`make scan-shift-fault`, `make ir-drop-fault`, `make flat-timing-fault`, `make clock-tree-fault`). `make ir-maps` draws each level's drop per rail from the IR run's tables (`scripts/ir_map.py`). Results go to `build/`, which may be a link to a cache folder.

Tools it needs, all as installed on the build machine: the `signoff` command (the project's sign-off, configured in `signoff/`), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/sram/` holds the project's own models of the three SRAM macros |
| `model/` | reference model used by the testbench |
| `tb/` | self-checking top-level testbench (eleven runs) |
| `constraints/` | SDC of each level and mode |
| `flow/` | ORFS configuration and the project's floorplan, power grid, scan and placement scripts |
| `signoff/` | sign-off configuration and the locked limits of each level |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, floorplan and design review |
| `runs/` | table and records of the runs, with layout pictures |
| `scripts/` | the project's own checks and measures, and the IR map drawer (`ir_map.py`) |
