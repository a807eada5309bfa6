# ODAWARA-SEQ

ODAWARA-SEQ is the fragment shader sequencer cluster of a discrete GPU: four multithreaded sequencers, each a hardened partition `fsc_seq` with its register banks, and a top level `fsc_cluster` with the quad distributor, the instruction store and the texture and output routers. Each sequencer keeps up to 12 groups of eight fragments in flight (the specification accepts 12 to 16) and issues one instruction a cycle from the oldest ready group, switching groups at every texture fetch so that the 150-cycle texture latency is hidden. It is built in ASAP7 at 937.5 MHz with 36 SRAM macros.

![fsc_seq routed, run seq-route-3](runs/seq-route-3.png)

The partition `fsc_seq` routed (run seq-route-3): the four register banks in the north, the return queue column beside them, and the cells in grey.

The design is **not signed off**. This checkout holds the RTL, the testbench, the constraints and the flow of both levels. The partition has been taken through the flow to its final database, GDS and timing views, with a detailed route that ended at no violation (run seq-route-3), and its first full sign-off run is recorded there; it misses setup by 51.7 ps and hold by 36.4 ps, since the timing ECO on the routed database does not yet work. The top has been placed on the partition's pins and taken through its clock tree and global route in the flow (cluster-route-2); its detailed route reached 10 violations in its first run and was stopped for memory (cluster-route-3), so it has no GDS yet. The table below marks each target that is not yet met or not yet measured, and `signoff/pending` lists the sign-off checks that fail today.

## RTL freeze

The RTL is frozen at commit 50f1a76, which registers the lane results at the partition's edge. The outline of this run comes from the partition's 54% utilization (cells, taps and macros over the core, from the first synthesis), as derived in `doc/floorplan.rst` and summarized in `doc/spec.rst`:

| Level | Width | Height | Area |
|---|---|---|---|
| die, `fsc_cluster` | 438.318 um | 332.64 um | 145,802 um2 |
| partition, `fsc_seq` | 167.13 um | 155.25 um | 25,947 um2 |

A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

## Targets and results

Figures come from the runs named in the last column, on the commit that each record gives.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 937.5 MHz (1.0667 ns), 32 ps setup uncertainty, 5% OCV | missed: `fsc_seq` -51.7 ps WNS and -826 ps TNS routed and extracted (+2.0 ps after global routing and repair); `fsc_cluster` -18.4 ps placed with ideal clocks, -159.8 ps after its tree and -484.8 ps at global route without repair (texture handshake across the row channel) | seq-route-3, cluster-route-2 |
| Hold at SS and FF | no negative slack, 8 ps uncertainty | missed: `fsc_seq` -36.4 ps (SS) and -30.4 ps (FF, -4.0 ns TNS) routed and extracted, with no repair after the tree's (the ECO stage is left out, see seq-route-3); `fsc_cluster` -33.1 ps (SS) and -32.8 ps (FF) at global route | seq-route-3, cluster-route-2 |
| SLVT share | at most 28% of cells | 11.9% of `fsc_seq` | seq-place-3 |
| Issue rate | at least 750 per mille at 12 and at 16 groups | 805 (`+test=throughput`, `+test=throughput12`) | `make bench`, commit 50f1a76 |
| Groups in flight | 12 to 16 | `GROUPS` = 12, nearest the cell estimate | seq-synth-1 |
| Cells | about 24,000 a partition and 14,500 in the top | `fsc_seq` 52,809 placed, 57,282 after its tree with 6,923 hold buffers and delay cells, 57,300 routed; the top 33,539 after its tree | seq-route-3, cluster-route-2 |
| SRAM macros | 36 | 36 (16 + 16 + 4) | |
| Outline | near 1.3:1, partitions at 54%, channels at most 12 um | 438.32 x 332.64 um (1.32:1), with an 8 um east strip for the texture port; partition 167.13 x 155.25 um at 54.7% placed, 59.6% after global routing; channels 12 um or less | seq-route-2, cluster-place-3, `doc/floorplan.rst` |
| Scan | chains of at most 500 flops, one clock each | `fsc_seq`: 24 chains of at most 395 flops; `fsc_cluster`: 16 chains of at most 482 flops; shift simulation of the placed netlists passes all 112 chains through the top and its partitions | seq-place-3, cluster-place-3, `make scan-shift` |
| I/O delays | quad 430 ps, lanes and shade 480 ps, texture 530 ps, ring 2.0 ns | in the constraints; early sign-off passes on both placed levels | seq-place-4, cluster-place-3 |
| Clock insertion and skew | at most 595 ps (350 in a partition, 245 to the partition pins), skew at most 100 ps | missed: `fsc_seq` 288 to 413 ps, skew 125.1 ps (slow) and 95.5 ps (fast) routed and extracted; the top's partition pins at 210 ps, its registers 540 to 626 ps with skew 85.9 ps (slow) at global route | seq-route-3, cluster-route-2 |
| Static IR drop | at most 3% per rail at 1.25 times virus power (0.4% partition, 2.0% top in the locked limits) | missed, estimate on the placed databases: `fsc_seq` VDD 3.23%, VSS 2.09%; `fsc_cluster` spine VDD 4.90%, VSS 5.12%; both levels 7.2 to 8.0%; listed in `signoff/pending` | `make ir-drop` on seq-place-3 and cluster-place-3 |
| Routing layers | partitions to M6, top to M7, M8 and M9 power | `fsc_seq` routed on M2 to M6, no router violation after 16 iterations; the top's global route (CUGR) leaves 2,511 of wire overflow after its tree, and its detailed route was stopped at 10 violations, all at pins | seq-route-3, cluster-route-3 |
| Mutants | 85% of 30, 70% of 20 in control | `fsc_seq` 30 of 30, control 17 of 20; `fsc_cluster` 27 of 30, control 17 of 20; survivors in `doc/verification.rst` | `make mutants`, commit 50f1a76 |
| No unknown control output after reset | four-state simulation | `make xstate` passes; `make xstate-fault` fails as it must | `scripts/xstate.sh` |
| Coverage | 90% of lines and branches | 100% and 100%, in CI | `make coverage`, commit 50f1a76 |

What is open: the partition's setup and hold after routing (the ECO stage, `ECO_STAGE=1`, repaired hold in seq-route-3 but its detailed route jumped to 996,611 violations, and it is left out of the flow until the cause is found), its clock tree (skew of 125 ps, and the latest registers behind the write buffers' entry gates, whose subtrees span up to 117 um), the top's detailed route, ECO, GDS and sign-off, the texture handshake path across the row channel, power grid sizing for the IR drop, and the project's measures across the hierarchy (flat timing, the clock measure, scan shift of the final netlists). No level has been signed off.

## Using it

The checks that every change must pass:

```
bash .ci/run
```

It runs the sign-off command's lock, design, bench and mutant checks at both levels and coverage at the top, the partition's flow through global placement with its constraint and supply checks, the early sign-off of both levels, the floorplan and scan check, and the four-state reset check. `make bench`, `make mutants`, `make place-seq`, `make abstract-seq`, `make place-cluster`, `make cts-seq`, `make detailed-route-seq`, `make route-seq`, `make final-seq`, `make views-seq-final`, `make cts-cluster`, `make global-route-cluster`, `make route-cluster` and `make final-cluster` run the single steps; with `ECO_STAGE=1` the route stages add the timing ECO on the routed database (`flow/route_hooks/eco.tcl`), whose detailed route does not yet work. The top's route stages read the routed partition's views; with `ROUTED_PARTITION_VIEWS=build/fsc_seq/views_grt` (after `make views-seq-grt`) they start on the globally routed partition instead. `make signoff` takes both levels from a clean checkout to GDS, runs the sign-off command on each and then the project's own scripts, and prints every verdict; it takes hours. The project's own measures run outside CI: `make scan-shift` (every chain of the placed or final netlists, in Icarus), `make ir-drop` (static drop per rail and region at 1.25 times the virus power, from the bench's virus activity), and `make flat-timing` and `make clock-tree` across the hierarchy once both levels have a clock tree; each has a planted failing case (`make scan-shift-fault`, `make ir-drop-fault`). Results go to `build/`, which may be a link to a cache folder.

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
| `scripts/` | the project's own checks |
