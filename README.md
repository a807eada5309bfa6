# ODAWARA-SEQ

ODAWARA-SEQ is the fragment shader sequencer cluster of a discrete GPU: four multithreaded sequencers, each a hardened partition `fsc_seq` with its register banks, and a top level `fsc_cluster` with the quad distributor, the instruction store and the texture and output routers. Each sequencer keeps up to 12 groups of eight fragments in flight (the specification accepts 12 to 16) and issues one instruction a cycle from the oldest ready group, switching groups at every texture fetch so that the 150-cycle texture latency is hidden. It is built in ASAP7 at 937.5 MHz with 36 SRAM macros.

![fsc_seq routed, run seq-route-3](runs/seq-route-3.png)

The partition `fsc_seq` routed (run seq-route-3): the four register banks in the north, the return queue column beside them, and the cells in grey.

![fsc_cluster routed, run cluster-route-4](runs/cluster-route-4.png)

The top `fsc_cluster` routed (run cluster-route-4): the four partitions as their abstracts, the spine with the instruction store's SRAMs, and the row channel.

The design is **not signed off**. This checkout holds the RTL, the testbench, the constraints and the flow of both levels. Both levels have been taken through the flow to their final databases and GDS and have had one full sign-off run each, in both modes: the partition in run seq-route-3 (a detailed route that ended at no violation; it misses setup by 64.4 ps and hold by 36.4 ps, and a few slew, IR drop and clock checks) and again after its timing ECO in run seq-eco-1 (setup -13.7 ps, hold met at SS and -13.1 ps at FF, but routing, drc and lvs fail there, since the ECO wrote its database after an extraction that dropped the router's patch wires; the script is mended and not yet run again), the top in run cluster-route-4 (its detailed route stopped after 20 iterations at 15 violations on M6 at two partition edges; it misses setup by 283 ps inside and 363 ps at the lane output ports, hold by 36 ps, and the slew, clock, IR drop, routing and LVS checks). The table below marks each target that is not yet met, and `signoff/pending` lists the sign-off checks that fail today, each with its figure and cause.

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
| Core clock, slow corner | 937.5 MHz (1.0667 ns), 32 ps setup uncertainty, 5% OCV | missed: `fsc_seq` -13.7 ps in sign-off after its ECO (47 endpoints; -64.4 ps before); `fsc_cluster` -283 ps in sign-off (texture handshake across the row channel) and -363 ps at the lane output ports (unbuffered partition pins to the south row); flat across the hierarchy -407 ps (768 endpoints) | seq-eco-1, cluster-route-4 |
| Hold at SS and FF | no negative slack, 8 ps uncertainty | missed: `fsc_seq` met at SS, -2.5 ps at TT and -13.1 ps at FF (3 endpoints) in sign-off after its ECO (-36.4 and -30.4 ps before); `fsc_cluster` -35.9 ps (SS) and -28.9 ps (FF) in sign-off; flat -43.3 ps (SS) and -34.5 ps (FF) | seq-eco-1, cluster-route-4 |
| SLVT share | at most 28% of cells | 11.9% of `fsc_seq` | seq-place-3 |
| Issue rate | at least 750 per mille at 12 and at 16 groups | 805 (`+test=throughput`, `+test=throughput12`) | `make bench`, commit 50f1a76 |
| Groups in flight | 12 to 16 | `GROUPS` = 12, nearest the cell estimate | seq-synth-1 |
| Cells | about 24,000 a partition and 14,500 in the top | `fsc_seq` 52,809 placed, 57,282 after its tree with 6,923 hold buffers and delay cells, 57,300 routed, 57,943 after its ECO; the top 33,539 routed | seq-route-3, seq-eco-1, cluster-route-4 |
| SRAM macros | 36 | 36 (16 + 16 + 4) | |
| Outline | near 1.3:1, partitions at 54%, channels at most 12 um | 438.32 x 332.64 um (1.32:1), with an 8 um east strip for the texture port; partition 167.13 x 155.25 um at 54.7% placed, 59.6% after global routing; channels 12 um or less | seq-route-2, cluster-place-3, `doc/floorplan.rst` |
| Scan | chains of at most 500 flops, one clock each | `fsc_seq`: 24 chains of at most 407 flops; `fsc_cluster`: 16 chains of at most 482 flops; shift simulation passes every chain of the final netlists: the partition's 24 (9,430 flops) and all 112 through the top and its partitions (44,997 flops) | seq-route-3, cluster-route-4, `make scan-shift` |
| I/O delays | quad 430 ps, lanes and shade 480 ps, texture 530 ps, ring 2.0 ns | in the constraints; early sign-off passes on both placed levels | seq-place-4, cluster-place-3 |
| Clock insertion and skew | at most 595 ps (350 in a partition, 245 to the partition pins), skew at most 100 ps, 15 ps between link and port registers | missed, flat across the hierarchy on the final netlists: partition pins at 218 to 230 ps (met), insertion 648 ps with 417 ps inside a partition, skew 142 ps (slow) and 121 ps (fast), link skew 61 to 105 ps; `ring_clk` skew 92 ps (met) | cluster-route-4, `make clock-tree` |
| Static IR drop | at most 3% per rail at 1.25 times virus power (0.4% partition, 2.0% top in the locked limits) | missed: `fsc_seq` routed VDD 2.21%, VSS 2.20%; `fsc_cluster` routed, the spine 15.7% (VDD) and 14.8% (VSS) at one clock buffer beside `u_seq2`, partitions with the top 6.1 to 7.3% (`make ir-drop`, estimates); in sign-off `fsc_seq` VSS 1.40%, VDD 0.98% and `fsc_cluster` VDD 2.21%, VSS within 2%; listed in `signoff/pending` | seq-route-3, cluster-route-4 |
| Routing layers | partitions to M6, top to M7, M8 and M9 power | `fsc_seq` routed on M2 to M6, no router violation after 16 iterations, in its first route and after its ECO; the top routed on M2 to M7, 15 violations left after 20 iterations, all on M6 at two partition edges | seq-route-3, seq-eco-1, cluster-route-4 |
| Mutants | 85% of 30, 70% of 20 in control | `fsc_seq` 30 of 30, control 17 of 20; `fsc_cluster` 27 of 30, control 17 of 20; survivors in `doc/verification.rst` | `make mutants`, commit 50f1a76 |
| No unknown control output after reset | four-state simulation | `make xstate` passes; `make xstate-fault` fails as it must | `scripts/xstate.sh` |
| Coverage | 90% of lines and branches | 100% and 100%, in CI | `make coverage`, commit 50f1a76 |

What is open: the partition's setup, hold and slew after routing (the ECO stage on the routed database, `flow/route_hooks/eco.tcl`, repairs them and routes every signal net again from the guides; its first run of that kind, seq-eco-1, left setup -13.7 ps, hold -13.1 ps at FF and 75 slew pins, and must run again with the database written before its last extraction), its clock tree (skew of 125 ps, and the latest registers behind the write buffers' entry gates), port registers balanced to the tree's mean, the grid change for the IR drop at both levels (seq-ir-1), and at the top: placement again on the partition's final views, repeaters between the partitions' lane pins and the south row's port buffers, the texture handshake across the row channel, hold repair after global routing, the leaf nets behind its clock gates, the M6 shorts at two partition edges, and the link registers' skew across the partition edges (61 to 105 ps against 15 ps). No level has been signed off.

## Using it

The checks that every change must pass:

```
bash .ci/run
```

It runs the sign-off command's lock, design, bench and mutant checks at both levels and coverage at the top, the partition's flow through global placement with its constraint and supply checks, the early sign-off of both levels, the floorplan and scan check, and the four-state reset check. `make bench`, `make mutants`, `make place-seq`, `make abstract-seq`, `make place-cluster`, `make cts-seq`, `make detailed-route-seq`, `make route-seq`, `make final-seq`, `make views-seq-final`, `make cts-cluster`, `make global-route-cluster`, `make route-cluster` and `make final-cluster` run the single steps; the partition's route stage includes the timing ECO on the routed database (`flow/route_hooks/eco.tcl`; `ECO_STAGE=0` leaves it out), which the top's takes only with `ECO_STAGE=1`. The top's route stages read the routed partition's views; with `ROUTED_PARTITION_VIEWS=build/fsc_seq/views_grt` (after `make views-seq-grt`) they start on the globally routed partition instead. `make signoff` takes both levels from a clean checkout to GDS, runs the sign-off command on each and then the project's own scripts, and prints every verdict; it takes hours. The project's own measures run outside CI: `make scan-shift` (every chain of the placed or final netlists, in Icarus), `make ir-drop` (static drop per rail and region at 1.25 times the virus power, from the bench's virus activity), and `make flat-timing` and `make clock-tree` across the hierarchy once both levels have a clock tree; each has a planted failing case (`make scan-shift-fault`, `make ir-drop-fault`, `make flat-timing-fault`, `make clock-tree-fault`). `make ir-maps` draws each level's drop per rail from the IR run's tables (`scripts/ir_map.py`). Results go to `build/`, which may be a link to a cache folder.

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
