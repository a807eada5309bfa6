# ODAWARA-SEQ

ODAWARA-SEQ is the fragment shader sequencer cluster of a discrete GPU: four multithreaded sequencers, each a hardened partition `fsc_seq` with its register banks, and a top level `fsc_cluster` with the quad distributor, the instruction store and the texture and output routers. Each sequencer keeps up to 12 groups of eight fragments in flight (the specification accepts 12 to 16) and issues one instruction a cycle from the oldest ready group, switching groups at every texture fetch so that the 150-cycle texture latency is hidden. It is built in ASAP7 at 937.5 MHz, with 36 SRAM macros.

![fsc_cluster of release 1.0 with its four partitions](runs/release-1.0-block.png)

Release 1.0 placed (`make build/block.png`): the top's cells, the instruction store's four SRAMs in the spine and the row channel across the middle, and in each partition its own cells, its four register banks in the north and the return queue column beside them.

## Status

Release 1.0 is commit 80b0de0. `make signoff` built it from a clean checkout, both levels from RTL to GDS, ran the sign-off command on each level with `--record` and then `--release`, and then the project's own measures. Its layouts repeat runs seq-route-5 (the partition) and cluster-route-7 (the top) figure for figure. **The design is not signed off**, neither in release 1.0 nor after it. Release 1.0's partition run gave SIGNOFF OPEN (24 checks pass) and its top run SIGNOFF FAIL (`runs/release-1.0.rst`). `make handoff` builds the hand-off views from the final databases of the build in `build/`, as `doc/integration.rst` describes.

The build holds the layout of the reset repair (commit 8c05eca: no block port or partition link takes a transfer on the edge at which a reset clears the logic behind it, tested by the bench's `+test=reset_edge`): run seq-eco-4 for the partition and run cluster-eco-3 for the top. seq-eco-4 is seq-route-7's partition (synthesis to routing at commit ab41ae6) after the timing ECO's rounds on its routed database (`runs/seq-eco-4.rst`). cluster-eco-3 is cluster-route-9's top (synthesis to routing at commit ab41ae6, on seq-route-7's views) after three rounds of the top's ECO, the first of them cluster-eco-2's and the other two on seq-eco-4's final views (`runs/cluster-eco-3.rst`), with seq-eco-4's GDS merged. **The design is not signed off.** What was run on this layout:

- Partition (seq-eco-4): `signoff run signoff/fsc_seq.toml --record` gives **SIGNOFF OPEN with 27 checks passed**; only the IR drop is open (0.435% on `VSS` against 0.4%). Setup +11.5 ps at SS, hold +8.1 ps at FF, no pin over the 320 ps slew limit at any corner, and clocks, DRC, LVS, routing, bench, gate-level simulation, mutants and equivalence pass.
- Top (cluster-eco-3): sign-off in two runs, since the first final database lacked the router's patch wires (`runs/cluster-eco-3.rst`). `signoff run signoff/fsc_cluster.toml --record` on that database, the same cells, placement and routes, gives SIGNOFF FAIL with 23 checks passed, bench, coverage, mutants, gate-level simulation, equivalence, power, grid and SDC among them: routing, LVS and DRC fail there on the missing patches, and the IR drop (2.712% on `VSS`, 2.7047% on `VDD` against 2.0%, at `u_seq2`), slew and the levels check (the partition is OPEN) are open. `--only lock,placement,parasitics,slack,electrical,clocks,routing,lvs,drc` on the final database: setup +4.6 ps at SS, hold +0.9 ps at FF, every clock item (the clock slew at TT among them), routing and LVS pass, and its DRC check had not reported at this commit; slew is over 320 ps at 6 pins at each corner. There is no whole run on the final database, so the top has no verdict.
- The project's measures on seq-eco-4's and cluster-eco-3's final databases: flat setup -32.1 ps at SS and flat hold -0.6 ps at FF fail (`make flat-timing`'s script); in the clock measure (`make clock-tree`'s script) the flat insertion, 600.0 ps at SS against 595, the partition's own 366.5 ps against 350 and the link skew, 54.8 to 72.3 ps at SS and 71.2 to 77.5 ps at FF against 15, fail, while the `clk` skew (88.9 ps at SS, 91.5 ps at FF), the `ring_clk` skew (88.9 and 59.6 ps) and the trunk to each partition pin (218.0 to 233.5 ps against 245) pass. The SLVT share is 8.5% in the partition and 11.4% in the top (`make slvt-share`).

Each open item is listed in `signoff/pending` with its figure and cause. The four-state reset check passes on the RTL.

## Targets and results

Release 1.0 is commit 80b0de0 from a clean checkout. The next column gives the layout of the reset repair that the build holds, runs seq-eco-4 (the partition) and cluster-eco-3 (the top), where they read a figure.

| Target | Specification | Release 1.0 | seq-eco-4 and cluster-eco-3 | Run |
|---|---|---|---|---|
| Core clock, slow corner | 937.5 MHz (1.0667 ns), 32 ps setup uncertainty | missed: `fsc_seq` -7.3 ps, `fsc_cluster` -60.1 ps, flat -60.1 ps | `fsc_seq` met, +11.5 ps; `fsc_cluster` met, +4.6 ps (sign-off's slack checks); flat missed, -32.1 ps at 213 endpoints, from the quad distributor's `launch_valid[0]` into `u_seq0`'s bank 0 data registers (`make flat-timing`'s script) | seq-eco-4, cluster-eco-3 |
| Hold at SS and FF | no negative slack | missed: `fsc_seq` -5.5 ps (SS), -17.1 ps (FF); `fsc_cluster` -8.9 ps at FF; flat -17.1 ps at FF | `fsc_seq` met, +8.1 ps at FF; `fsc_cluster` met, +0.9 ps at FF (sign-off's slack checks); flat missed, -0.6 ps at FF at one scan input in the top | seq-eco-4, cluster-eco-3 |
| Slew | at most Liberty's 320 ps | missed: `fsc_cluster` 260 pins over at SS, 76 at TT, 148 at FF; `fsc_seq` over as well (`runs/release-1.0.rst`) | `fsc_seq` met at every corner; `fsc_cluster` missed at 6 pins at each corner, worst 545 ps at SS at an output port buffer of a lane link that the repairs may not touch (sign-off's electrical checks) | seq-eco-4, cluster-eco-3 |
| SLVT share | at most 28% of cells | 11.9% of `fsc_seq` at global placement | `fsc_seq` 8.5% (4,530 of 53,425 cells); `fsc_cluster` 11.4% (3,805 of 33,381 cells) (`make slvt-share`) | seq-eco-4, cluster-eco-3 |
| Issue rate | at least 750 per mille at 12 and 16 groups | 805 at 12 groups, 902 at 16 (`make throughput-groups`) | 805 (sign-off bench) | commit 8c05eca |
| Groups in flight | 12 to 16 | 12 | 12 | seq-synth-1 |
| Cells | about 24,000 a partition, 14,500 in the top | 54,216 a partition, 33,569 in the top | 53,425 a partition; 33,381 in the top | seq-eco-4, cluster-eco-3 |
| SRAM macros | 36 | 36 | 36 | |
| Outline | near 1.3:1, partitions at 54% | 438.32 x 332.64 um (1.32:1); partition 167.13 x 155.25 um, 57.4% after routing | 57.3% | `doc/floorplan.rst`, seq-eco-4 |
| Scan | chains of at most 500 flops | 407 in the partition, 482 in the top; shift passes on all 112 chains | partition chains as in release 1.0 (24, 407 flops at most); the shift simulation was not run on this layout | `make scan-shift` |
| Clock insertion and skew | at most 595 ps (350 in a partition, 245 to its pins), skew 100 ps, 15 ps at the links | missed: 633.6 ps (405.7 inside a partition), skew 122.5 ps, link skew 56 to 90 ps; partition port skew 73.7 ps | `clk` skew 88.9 ps at SS and 91.5 ps at FF, `ring_clk` skew 88.9 and 59.6 ps, 218.0 to 233.5 ps to the partition pins (pass); missed: flat insertion 600.0 ps at SS against 595, 366.5 ps inside a partition against 350, link skew 54.8 to 72.3 ps at SS and 71.2 to 77.5 ps at FF against 15 (`make clock-tree`'s script) | seq-eco-4, cluster-eco-3 |
| Static IR drop | 0.4% partition, 2.0% top at virus power (3% together at 1.25 times) | missed: sign-off 0.54% and 7.89% (VDD); project's measure 0.65% and 6.58% together | top missed: sign-off 2.712% (`VSS`) and 2.7047% (`VDD`) against 2.0%, at `u_seq2`'s pins, read on the first final database (the same grid and cells); partition missed, sign-off 0.435% (`VSS`) against 0.4%; the project's measure of the top was not run on this layout | seq-eco-4, cluster-eco-3, `doc/ir.rst` |
| Routing | partitions to M6, top to M7 | both routed with no violation; DRC and LVS pass | both routed with no violation by the router; sign-off's routing and LVS pass at both levels and DRC at the partition; the top's DRC on its final database had not reported at this commit | seq-eco-4, cluster-eco-3 |
| Mutants | 85% of 30, 70% in control | pass at both levels | pass at both levels | `make mutants` |
| Coverage | 90% of lines and branches | 100% and 100% | pass | `make coverage` |
| Reset | no unknown control output, no transfer while the logic behind a port is in reset | `make xstate` passes | `make xstate` and `+test=reset_edge` pass | commit 8c05eca |

## RTL freeze

The RTL is frozen at commit 50f1a76, which registers the lane results at the partition's edge. The outline comes from the partition's 54% utilization (cells, taps and macros over the core, from the first synthesis), as derived in `doc/floorplan.rst` and summarized in `doc/spec.rst`:

| Level | Width | Height | Area |
|---|---|---|---|
| die, `fsc_cluster` | 438.318 um | 332.64 um | 145,802 um2 |
| partition, `fsc_seq` | 167.13 um | 155.25 um | 25,947 um2 |

Two changes came after the freeze. The first: the texture router keeps its own copy of the texture port's request ready register, loaded from the port's next state with the same reset (`fsc_texture_router`, `fsc_texture_port`), because cluster-route-4's sign-off read setup -283 ps at SS from the port's ready register into the router's 128 request data enables. `make bench` passes with it (issue rate 805). The second (commit 8c05eca) closes the block ports and the partition links one edge ahead of a reset: the top's port and link registers toward the partitions clear from the core synchronizer's output, one edge before the distribution copy clears the logic behind them, and every ring node masks `ring_in_ready` and `ring_out_valid` with its ring reset, so that no transfer happens on the fourth edge after a reset pin falls. `+test=reset_edge` fails on the RTL before it and passes after it.

## Using it

The checks that every change must pass:

```
bash .ci/run
```

It runs the sign-off command's lock, design, bench and mutant checks at both levels and coverage at the top, the partition's flow through global placement with its constraint and supply checks, the early sign-off of both levels, the floorplan and scan check, and the four-state reset check.

`make signoff` takes both levels from a clean checkout to GDS, runs the sign-off command on each (the partition's beside the top's layout) and then the project's own scripts, and prints every verdict. Release 1.0 took 5 h 46 min on 15 cores. `SIGNOFF_RECORD=1` renews `runs/signoff.csv`, and `SIGNOFF_RELEASE=1` adds a run by the release bars (`signoff run --release`, in `build/signoff/LEVEL.release`) after each level's own run. Single stages: `make place-seq`, `make cts-seq`, `make route-seq` (with the timing ECO on the routed database in rounds until one finds the routed result within its targets; the last of `ECO_ROUNDS` only times and swaps cell flavours, and if it still misses the stage fails unless `ECO_ALLOW_UNMET=1` passes its timed database on; `ECO_STAGE=0` leaves it out), `make final-seq`, `make views-seq-final`, and `make place-cluster`, `make cts-cluster`, `make route-cluster` (with the top's timing ECO in the same rounds, `CLUSTER_ECO_STAGE=0` leaves it out), `make final-cluster` for the top, which reads the routed partition's views. The project's own measures run outside CI, each with a planted failing case (`-fault`): `make scan-shift`, `make xstate`, `make ir-drop` (with `make ir-maps`; `make power-sources` writes sign-off's bump feed points), `make flat-timing` and `make clock-tree`. `make slvt-share` counts the SLVT share of each level's own cells on its final database against the specification's 28%, with `make slvt-share-fault` as its planted case. `make handoff` writes the hand-off views, `make build/block.png` the picture above, and `make virus-vectors` and `make throughput-groups` the workloads of `doc/workloads.rst`. Two switches default to 1 since run seq-route-6 and were 0 in release 1.0: `CTS_SPLIT_AT_MACROS` (clock gates split at the macros, run seq-cts-3) and `QUEUE_COLUMN_POWER` (the return queue column's grid and clock taps, run seq-ir-2). Results go to `build/`, which may be a link to a cache folder.

Tools it needs, all as installed on the build machine: the `signoff` command (the project's sign-off, configured in `signoff/`), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout, ImageMagick and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/sram/` holds the project's own models of the three SRAM macros |
| `model/` | reference model used by the testbench |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of each level and mode |
| `flow/` | ORFS configuration and the project's floorplan, power grid, scan, clock tree, routing, ECO and hand-off scripts |
| `signoff/` | sign-off configuration, the locked limits of each level and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, floorplan, integration notes, IR report, workloads, verification and design review |
| `runs/` | table and records of the runs, with layout pictures |
| `scripts/` | the project's own checks and measures |
