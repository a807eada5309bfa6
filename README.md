# ODAWARA-SEQ

ODAWARA-SEQ is the fragment shader sequencer cluster of a discrete GPU: four multithreaded sequencers, each a hardened partition `fsc_seq` with its register banks, and a top level `fsc_cluster` with the quad distributor, the instruction store and the texture and output routers. Each sequencer keeps up to 12 groups of eight fragments in flight (the specification accepts 12 to 16) and issues one instruction a cycle from the oldest ready group, switching groups at every texture fetch so that the 150-cycle texture latency is hidden. It is built in ASAP7 at 937.5 MHz, with 36 SRAM macros.

![fsc_cluster of release 1.0 with its four partitions](runs/release-1.0-block.png)

Release 1.0 placed (`make build/block.png`): the top's cells, the instruction store's four SRAMs in the spine and the row channel across the middle, and in each partition its own cells, its four register banks in the north and the return queue column beside them.

## Status

Release 1.0 is commit 80b0de0. `make signoff` built it from a clean checkout, both levels from RTL to GDS, ran the sign-off command on each level with `--record` and then `--release`, and then the project's own measures. Its layouts repeat runs seq-route-5 (the partition) and cluster-route-7 (the top) figure for figure. **The design is not signed off**, neither in release 1.0 nor after it. Release 1.0's partition run gave SIGNOFF OPEN (24 checks pass) and its top run SIGNOFF FAIL (`runs/release-1.0.rst`). `make handoff` builds the hand-off views of release 1.0, which `doc/integration.rst` describes.

After release 1.0, closure runs seq-route-6 and cluster-route-8 built both levels again in one working copy (not a clean checkout) with the flow of commits 6799ae3 and 1e4d4fa, which `make` now repeats: the partition with its clock gates split at the macros, the return queue column's grid and an ECO that estimates the nets that it changes; the top with M8 and M9 covered in straps, twice the M7 pairs over the north partitions and its setup repair at global route no longer stopped by routes that miss pins. The partition's sign-off run gives **SIGNOFF OPEN with 26 checks passed**: setup (+6.2 ps), hold, port skew (34.8 ps against 53.3 ps) and clock slew now pass, and only the IR drop (0.463% against 0.4%, at the clock tree's delay buffers behind bank 3's data gate) and slew at SS (56 pins over 320 ps) stay open. The top's run gives SIGNOFF FAIL with 23 checks passed: DRC failed on 154 markers of one rule (M4.W.3) in the partitions' return queue columns, which the return queue column's wider straps brought in and the partition's own run, which checks a sample of windows, did not draw; setup passes (+33.4 ps in the flow's report), and hold at FF (-18.2 ps at the instruction store's bank 0 SRAM write data), slew (127 pins at SS), clock slew at TT (135.5 ps at 5 pins of the reset synchronizer), the IR drop and the levels check, which waits for the partition, stay open. Each open item is listed in `signoff/pending` with its figure and cause.

Closed at both levels: function (bench, gate-level simulation, mutants, coverage), logic (equivalence, structure, clock crossings), placement, macros, power grid, routing, LVS, constraints and exceptions, and at the partition setup, hold and clocks. DRC passed at both levels in release 1.0 and fails at the top after it, as above. Of the project's measures on these runs, scan shift (112 chains), the four-state reset check and the top's IR drop pass, and flat timing, the clock measure and the partition's IR drop fail.

## Targets and results

Release 1.0 is commit 80b0de0 from a clean checkout; the last two columns give the closure runs after it (seq-route-6 and cluster-route-8, the flow of commit 1e4d4fa) where they changed a figure.

| Target | Specification | Release 1.0 | After release 1.0 | Run |
|---|---|---|---|---|
| Core clock, slow corner | 937.5 MHz (1.0667 ns), 32 ps setup uncertainty | missed: `fsc_seq` -7.3 ps, `fsc_cluster` -60.1 ps, flat -60.1 ps | met in each level: `fsc_seq` +6.2 ps (sign-off), `fsc_cluster` +33.4 ps; flat -2.5 ps at 1 endpoint (quad distributor into `u_seq2`'s bank 0 gate enable) | seq-route-6, cluster-route-8 |
| Hold at SS and FF | no negative slack | missed: `fsc_seq` -5.5 ps (SS), -17.1 ps (FF); `fsc_cluster` -8.9 ps at FF; flat -17.1 ps at FF | `fsc_seq` met (+6.8 ps); `fsc_cluster` -18.2 ps at FF (instruction store bank 0, 9 endpoints); flat -2.7 ps at SS, -18.2 ps at FF | seq-route-6, cluster-route-8 |
| SLVT share | at most 28% of cells | 11.9% of `fsc_seq` | | seq-place-3 |
| Issue rate | at least 750 per mille at 12 and 16 groups | 805 at 12 groups, 902 at 16 (`make throughput-groups`) | 805 (sign-off bench) | commit 93b181a |
| Groups in flight | 12 to 16 | 12 | | seq-synth-1 |
| Cells | about 24,000 a partition, 14,500 in the top | 54,216 a partition, 33,569 in the top | 53,546 a partition, 33,863 in the top | seq-route-6, cluster-route-8 |
| SRAM macros | 36 | 36 | 36 | |
| Outline | near 1.3:1, partitions at 54% | 438.32 x 332.64 um (1.32:1); partition 167.13 x 155.25 um, 57.4% after routing | 57.3% | `doc/floorplan.rst` |
| Scan | chains of at most 500 flops | 407 in the partition, 482 in the top; shift passes on all 112 chains | shift passes on all 112 chains (44,998 flops) | `make scan-shift` |
| Clock insertion and skew | at most 595 ps (350 in a partition, 245 to its pins), skew 100 ps, 15 ps at the links | missed: 633.6 ps (405.7 inside a partition), skew 122.5 ps, link skew 56 to 90 ps; partition port skew 73.7 ps | partition port skew 34.8 ps (passes); partition tree 383.0 ps max and 66.5 ps skew at SS (flow); flat insertion 621.0 ps (384.7 inside a partition, 226 to 236 to its pins), skew 91.1 ps at SS and 95.3 ps at FF (both pass), link skew 65 to 86 ps (`make clock-tree`) | seq-route-6, cluster-route-8 |
| Static IR drop | 0.4% partition, 2.0% top at virus power (3% together at 1.25 times) | missed: sign-off 0.54% and 7.89% (VDD); project's measure 0.65% and 6.58% together | partition: sign-off 0.463% (VSS), measure 0.61% at 1.25 times; top: measure 2.13% at 1.25 times (passes 2.5%), 2.74% together (passes 3.0%), sign-off not yet read on this grid (its run of the ir check alone, with the bump points written again, had not ended when these figures were committed) | seq-route-6, cluster-route-8, `doc/ir.rst` |
| Routing | partitions to M6, top to M7 | both routed with no violation; DRC and LVS pass | both routed with no violation, LVS passes; the top's DRC fails (M4.W.3, 154 markers in the partitions' return queue columns) | seq-route-6, cluster-route-8 |
| Mutants | 85% of 30, 70% in control | pass at both levels | pass | `make mutants` |
| Coverage | 90% of lines and branches | 100% and 100% | | `make coverage` |
| Reset | no unknown control output | `make xstate` passes | passes | |

## RTL freeze

The RTL is frozen at commit 50f1a76, which registers the lane results at the partition's edge. The outline comes from the partition's 54% utilization (cells, taps and macros over the core, from the first synthesis), as derived in `doc/floorplan.rst` and summarized in `doc/spec.rst`:

| Level | Width | Height | Area |
|---|---|---|---|
| die, `fsc_cluster` | 438.318 um | 332.64 um | 145,802 um2 |
| partition, `fsc_seq` | 167.13 um | 155.25 um | 25,947 um2 |

One change came after the freeze. The texture router keeps its own copy of the texture port's request ready register, loaded from the port's next state with the same reset (`fsc_texture_router`, `fsc_texture_port`), because cluster-route-4's sign-off read setup -283 ps at SS from the port's ready register into the router's 128 request data enables. `make bench` passes with it (issue rate 805).

## Using it

The checks that every change must pass:

```
bash .ci/run
```

It runs the sign-off command's lock, design, bench and mutant checks at both levels and coverage at the top, the partition's flow through global placement with its constraint and supply checks, the early sign-off of both levels, the floorplan and scan check, and the four-state reset check.

`make signoff` takes both levels from a clean checkout to GDS, runs the sign-off command on each (the partition's beside the top's layout) and then the project's own scripts, and prints every verdict. Release 1.0 took 5 h 46 min on 15 cores. `SIGNOFF_RECORD=1` renews `runs/signoff.csv`, and `SIGNOFF_RELEASE=1` adds a run by the release bars (`signoff run --release`, in `build/signoff/LEVEL.release`) after each level's own run. Single stages: `make place-seq`, `make cts-seq`, `make route-seq` (with the timing ECO on the routed database, `ECO_STAGE=0` leaves it out), `make final-seq`, `make views-seq-final`, and `make place-cluster`, `make cts-cluster`, `make route-cluster`, `make final-cluster` for the top, which reads the routed partition's views. The project's own measures run outside CI, each with a planted failing case (`-fault`): `make scan-shift`, `make xstate`, `make ir-drop` (with `make ir-maps`), `make flat-timing` and `make clock-tree`. `make slvt-share` counts the SLVT share of each level's own cells on its final database against the specification's 28%, with `make slvt-share-fault` as its planted case. `make handoff` writes the hand-off views, `make build/block.png` the picture above, and `make virus-vectors` and `make throughput-groups` the workloads of `doc/workloads.rst`. Two switches default to 1 since run seq-route-6 and were 0 in release 1.0: `CTS_SPLIT_AT_MACROS` (clock gates split at the macros, run seq-cts-3) and `QUEUE_COLUMN_POWER` (the return queue column's grid and clock taps, run seq-ir-2). Results go to `build/`, which may be a link to a cache folder.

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
