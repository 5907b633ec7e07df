# Lira-IMC

Lira-IMC is the write path of a server CPU's inline memory compressor, one
instance per DDR5 channel. It takes evicted 64-byte lines from the mesh,
compresses each one (zero, repeated word, or base plus delta over 8-, 4- and
2-byte words), places it in its page's compressed layout through a 4-way,
256-set metadata cache, and holds it in a 48-entry in-flight buffer until the
channel controller accepts the write. Read probes search the same buffer. The
block is one flat ASAP7 level, `lira_imc`, with 18 SRAMs, MBIST and scan, on
OpenROAD-flow-scripts at a 1.0 GHz core clock.

![placed lira_imc](runs/place.png)

The design is **not signed off**. The RTL, the bench, the models and the flow
through global placement are in; setup timing at placement is far from the
1.0 GHz target, and nothing has been routed yet. The table says where each
target stands.

## Targets and results

Figures come from the bench on commit fb1522f with the bench of this commit
(`signoff run --only design,bench`), and from placement 3 (`runs/place-3.rst`),
which is global placement with ideal clocks and no timing repair yet.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV | 1.0 GHz, setup met | -211.6 ps WNS, -62.6 ns TNS at global placement (func) | place-3 |
| fabric clock | 500 MHz | all `hclk` paths met at global placement | place-3 |
| scan shift | 100 MHz | +297 ps WNS at global placement | place-1 |
| hold (SS and FF) | met | +0.14 ps at global placement, ideal clocks | place-3 |
| modes | func, mbist, shift | one SDC each; `signoff --early` passes lock, placement, sdc, constrained and exceptions | place-3 |
| starting utilization | 52% | 51.2% at synthesis (outline 386.10 x 154.44 um) | place-3 |
| SLVT share | at most 35% of cells | 13.3% at global placement | place-1 |
| static IR drop | 3% per rail | not run | -- |
| scan chains | 16, balanced within 2% | 16 chains of 1,405 to 1,406 flops | place-3 |
| march test from AHB | passes in simulation | passes on all 18 SRAMs (`+test=mbist`) | bench |
| sustained workload | 0.8 evictions per cycle | **0.603** (missed) | bench `+test=workload` |
| peak throughput | one eviction and one probe per cycle | 1.000 and 0.997 | bench `+test=peak` |
| probe answer without contention | at most 6 cycles | 5 cycles | bench `+test=latency` |
| size | about 50,000 cells (estimate) | 108,797 cells at synthesis, 22,488 flops | place-3 |
| coverage | 90% of lines and branches | passes | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 14 of 20 | `signoff --only mutants` |

Open items stand in `signoff/pending`: the sustained-throughput goal, and
every check that needs the clock tree, routing and GDS, which have not been
run. The second review's cases A and B (spill handling) and the loss of the
spill table at a core reset are open in `doc/design_review.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | hand-written Verilog, one module per file; `rtl/models/` holds the simulation model of the register file macro |
| tb/ | the self-checking top-level bench |
| model/ | the reference model (`lira_model.py`), its case generator and the Murphi models of the ordering protocol |
| tests/ | project checks and their inputs; `tests/cases/` holds generated vectors and a bad floorplan case |
| constraints/ | one SDC per mode (`func`, `mbist`, `shift`) over shared clock and interface files |
| flow/ | ORFS settings and hook scripts: outline, pins, macros, power grid, scan |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, test page, design review |
| runs/ | the run table and the records of runs that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout and Python 3. `make model` needs rumur
(`apt-get install rumur`).

One tool fault was met. The netlist that `signoff` builds for its mutant
runs simulated a variable part-select (`x[7*k +: 7] = ...`) in
`imc_meta_pipe` differently from the RTL in Verilator, so the baseline run
failed although the RTL and the synthesized netlist were right. That
assignment is now written as one constant slice per entry, which is the
same logic.

## Use

The test command, which CI runs with the flow through global placement:

    signoff run signoff/lira_imc.toml --only lock,design,bench,coverage,mutants

| target | what it does |
|---|---|
| `make test` | the test command above |
| `make place` | synthesis, floorplan and global placement in `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, and shows the check failing on a bad case |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | all of the above, as `.ci/run` does |
| `make model` | the two Murphi models (outside CI) |

`build/` is not committed; every stage reruns when the content of its inputs
changes.
