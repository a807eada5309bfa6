# ODAWARA-SEQ

ODAWARA-SEQ is the fragment shader sequencer cluster of a discrete GPU: four multithreaded sequencers, each a hardened partition `fsc_seq` with its register banks, and a top level `fsc_cluster` with the quad distributor, the instruction store and the texture and output routers. Each sequencer keeps up to 16 groups of eight fragments in flight and issues one instruction a cycle from the oldest ready group, switching groups at every texture fetch so that the 150-cycle texture latency is hidden. It is built in ASAP7 at 937.5 MHz with 36 SRAM macros.

LAYOUT_PICTURE

The design is **not signed off**. This checkout holds the RTL, the testbench, the constraints and the flow through placement of both levels. Every target that is not yet met or not yet measured is listed in `signoff/pending` and in the table below.

## Targets and results

RESULTS_TABLE

## Using it

The checks that every change must pass:

```
bash .ci/run
```

It runs the sign-off command's lock, design, bench and mutant checks at both levels, the partition's flow through global placement with its constraint and supply checks, the early sign-off of both levels, and the floorplan and scan check. `make bench`, `make mutants`, `make place-seq`, `make abstract-seq` and `make place-cluster` run the single steps. Results go to `build/`, which may be a link to a cache folder.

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
