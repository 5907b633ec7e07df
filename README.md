# Lira-IMC

Lira-IMC is the write path of a server CPU's inline memory compressor, one
instance per DDR5 channel. It takes evicted 64-byte lines from the mesh,
compresses each one (zero, repeated word, or base plus delta over 8-, 4- and
2-byte words), places it in its page's compressed layout through a 4-way,
256-set metadata cache, and holds it in a 48-entry in-flight buffer until the
channel controller accepts the write. Read probes search the same buffer. The
block is one flat ASAP7 level, `lira_imc`, with 18 SRAMs, MBIST and scan, on
OpenROAD-flow-scripts at a 1.0 GHz core clock.

![route 8: the 18 SRAMs (blue) in the north row, the standard-cell area (grey) and the M5 to M9 supply straps over all](runs/route-8-block.png)

The layout handed over is the fix layout
(`build/flow/results/asap7/lira_imc/fix/6_final.odb` and `.gds`), route 10
of the RTL of 70d1c29 after the threshold-swap ECO (`make vt`) and the
functional ECO of `make fix`, which brings it to the RTL of this tree
(RTL of 5f2f4bd, `runs/route-10-fix2.rst`). The full `signoff run` on it
(on ada6b9c) passes every check but `record`, whose one miss is the
count of endpoints under exceptions: 1,266 against the 1,260 recorded, six
more because the new flop `u_core_regs/pair_refused` samples the AHB
access registers and so falls under the register handshake's two
exceptions in each of the three modes. A second full run
with `--record` (16:21 to 18:10 UTC, on 6dcab95) wrote the figures of the
fix layout to `runs/signoff.csv` and ends with **SIGNOFF PASS** (28 checks
passed; record, frozen, antenna, rebuilt, levels and faults not
applicable), with an empty `signoff/pending`. Setup has +24.6 ps at SS, hold +1.9 ps at FF, port skew
48.2 ps at SS against 50 ps, IR drop 2.05% on VDD, and routing, drc, lvs,
equivalence to the RTL, gate simulation and the constraint audits are all
clean. Hold at FF has less than 2 ps to spare on one input-port path.

The flow runs from RTL to GDS with its own
floorplan, power grid, clock-tree, scan and repair hooks. Route 8 took the
RTL of b38f8d1 to a routed layout with no router violation
(`runs/route-8.rst`), and the full `signoff run` on it passed 26 checks,
with slack and electrical open: the final netlist equals the synthesized
netlist and the RTL and passes every bench run, routing, drc and lvs are
clean, the constraint audits and the clock checks pass, and the static IR
drop passes (2.06% on VDD, 2.10% on VSS, against 3%).

Route 9 (`runs/route-9.rst`, b99e173) rebuilt the block from an empty build
folder with the replay select copied per 32-bit slice, every estimate on
layer parasitics fitted to route 8's extraction, and the clock kept on M4
to M7. It routed with no router violation in 1.3 hours of detailed routing
(route 8: 2.7 hours), and its extraction reads +15.8 ps of setup at SS
(route 8: -55.8 ps) and no pin over the slew limit, with hold short by
16.5 ps at FF on 47 write-data pins of the record SRAMs. Its ECO round
(`make eco`) left 6,374 router violations and wrote no usable layout.

The RTL of 66de1cb mends six faults found after route 9: the page hold
(a page invalidate now holds its page until a `PAGE_RELEASE` write, so no
write of a page is lost while software rebuilds it and the rebuild needs
no eviction), a bound on a forwarding probe's wait for the read port, a
bound on a fill's wait for an E1 hold, and a spill ring that a size write
empties. Route 10 takes that RTL to a layout, with 30 ps more hold margin
at the SRAM inputs in the global-route repair, and the threshold-swap ECO
(`make vt`) then changed 97 clock buffers of the gated branches and four
buffers on input hold paths to their RVT twins (the vt layout).

The RTL of c8cf1ed mends two more faults. Replays and retries take the
buffer read port after 15 cycles of forced drain, so a line that waits for
a spill row is no longer starved by full-rate hits, and a write of
`INVAL_PAGE_LO` or `INVAL_PAGE_HI` while an invalidate waits ends with
ERROR rather than holding the AHB slave, which with the page hold could
last for good. The fix stage (`make fix`) makes the same change on the vt
layout with 27 cells (`flow/fix/patch.txt`): the flow synthesizes the RTL
of 70d1c29, made from the tree's RTL by the reverse patch
`flow/fix/layout_rtl.patch`, so that every stage up to vt repeats route 10,
and the patch is applied to the synthesized netlist and to the routed
database alike. The patched block was routed again from its guides, because
the detailed router left 540 violations against kept wires when only the
changed nets were routed. The ECO rounds of `make eco` and `make eco2` are
not part of `make`, and last ran at 1b2b364 on route 9.

The RTL of 5f2f4bd mends two faults that remained. The retry count started
again in every cycle in which no replay or retry was offered, and
unattached misses and replays are offered only in every other cycle, so the
held lines of a released page and the lines that wait for a miss entry
were still starved under a forced drain. The count now runs from the first
lost offer until a replay or retry takes the port. A refused write of
`INVAL_PAGE_LO` followed by an `INVAL_PAGE_HI` that was taken could invalidate
a page that software never named, so after a refused `INVAL_PAGE_LO` every
`INVAL_PAGE_HI` is refused as well, until a write of `INVAL_PAGE_LO` is
taken. The fix stage's patch grew from 27 to 40 cells for these two mends,
and the whole block was routed again from the guides. The patch of 27 cells
made the fix layout of `runs/route-10-fix.rst` at 9481585, and its steps
are part of the present patch.

## Targets and results

Figures that name the fix layout come from the full `signoff run` on the
layout handed over (RTL of 5f2f4bd, runs on ada6b9c and 6dcab95, `runs/route-10-fix2.rst`)
or from `make checks-final` and `make check-views` on it. Figures that name
the first fix layout come from the full sign-off on the layout of the RTL of
c8cf1ed (flow of 0a13af0, `runs/route-10-fix.rst`). Figures that name
the vt layout come from the full sign-off on route 10 after the
threshold-swap ECO (`runs/route-10.rst`). Older routed figures come from the
`signoff run` on route 8's layout (RTL of b38f8d1, flow of 36d5a98,
`runs/route-8.rst`), called "sign-off on route 8" below; `runs/signoff.csv`
holds the recorded figures, renewed on the fix layout by the full run with
`--record` (`runs/route-10-fix2.rst`).
Figures that name route 6 come from the complete run on route 6's layout
(`runs/route-6.rst`). Bench, coverage and mutant figures come from the full sign-off on the fix
layout (RTL of 5f2f4bd, bench of ff94f79) unless they name another. Placement figures come from placement 7 (`runs/place-7.rst`),
global placement with ideal clocks and no repair.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV | 1.0 GHz, setup met | fix layout: met in every mode and corner, +24.6 ps at SS (`u_ingress/u_queue/slot1[27]` to `u_buffer_ctrl/entry[39].pred_ok`); first fix layout: +22.9 ps; vt layout: +14.96 ps; route 8: -55.8 ps before its ECO round | sign-off on the fix layout (`runs/route-10-fix2.rst`); sign-off on route 8 |
| fabric clock | 500 MHz | fix layout: setup met in every mode and corner; route 8: the worst `hclk` path has +725 ps at SS in func | sign-off on the fix layout; sign-off on route 8 |
| scan shift | 100 MHz | fix layout: setup met in shift mode at every corner (+225.2 ps at SS, on the `hclk` to `clk` register path into `INVAL_PAGE_LO`), hold as in func | sign-off on the fix layout |
| hold (SS and FF) | met | fix layout: +21.8 ps at SS and +12.1 ps at TT (`u_core_regs/inval_valid_r` to the new `pair_refused`'s scan input), and **+1.9 ps** at FF (`ev_data[80]` to `u_ingress/u_queue/slot0[120]`), in every mode; first fix layout: +0.9 ps at FF, vt layout: +2.2 ps, on the same path | sign-off on the fix layout; sign-off on the first fix and the vt layout |
| modes | func, mbist, shift | one SDC each; on the fix layout sdc (33 of 33), constrained (26 of 26) and exceptions (3 of 3) pass, 14 exceptions over 1,266 endpoints (1,260 before the new flop) | sign-off on the fix layout |
| starting utilization | 52% | 51.2% at the first synthesis (outline 386.10 x 154.44 um); 55.9% of the core at placement; 60.6% of the core in the fix layout (standard cells and macros) | place-3; `make checks-final` on the fix layout |
| SLVT share | at most 35% of cells | fix layout: 13.1% of cells (18,350 of 139,951; 9.3% of area), and 101 RVT cells; 14.4% of cells at placement | `make checks-final` on the fix layout; placement 7 |
| static IR drop | 3% per rail | fix layout: 2.05% on VDD and 1.84% on VSS (14.3 and 12.9 mV, under `u_compressor`'s stage-2 clock leaves), at TT with the workload's activity, 202.2 mW | sign-off on the fix layout |
| clock tree | port registers within 50 ps of their mean, clock-pin slew 60 ps at typical | fix layout: 48.2 ps at SS in func and mbist (`u_ingress/u_queue/slot0[440]` at 516.8 ps against a mean of 564.9 ps, 0 of 3,334 port registers outside), clock-pin slew 50.0 ps at TT, 24 of 24 items; first fix layout: 47.9 ps; vt layout: 45.9 ps | sign-off on the fix layout (`runs/route-10-fix2.rst`) |
| scan chains | 16, balanced within 2% | fix layout: 16 chains of 1,436 to 1,441 flops (0.35%), the five retry-count flops in chain 14 and `pair_refused` in chain 12; the shift simulation flushes every chain and passes the pattern on the final netlist; the hand-off chain list is traced in the final netlist and `check-views` finds every scan flop on it | `make checks-final` and `make check-views` on the fix layout |
| control outputs after reset | never unknown (four-state) | none unknown in Icarus | `make check-xcheck` |
| march test from AHB | passes, and finds a failing SRAM | passes on all 18 SRAMs; stuck bits in three macros are reported in the right fail bits | bench `+test=mbist`, `tests/mbist_fault_tb.sv` (a second bench top, which counts for coverage and mutants but not for gatesim or a release) |
| sustained workload | 0.8 evictions per cycle | 0.805 on the default seed (0.798 to 0.830 over nine seeds on 66de1cb, one under 0.8) | bench `+test=workload` in the sign-off on the fix layout |
| peak throughput | one eviction and one probe per cycle | 1.000 and 0.997 | bench `+test=peak` |
| probe answer without contention | at most 6 cycles | 6 cycles | bench `+test=latency` |
| size | about 50,000 cells (estimate); signoff counts at most 1.5 times 100,000 | 110,001 cells at synthesis (signoff `size` passes) | route 6, sign-off on route 6 |
| coverage | 90% of lines and branches | 99.5% of lines (1,318 of 1,325), 99.2% of branches (600 of 605) | sign-off on the fix layout |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30; 26 by the main bench alone) and 100% (20 of 20, one proved equivalent); survivors 2, 17 and 27 are argued in the test document, control mutant 103 is caught by the single-low case added for it, and a copy of the RTL whose tag-word forwarding into the lookups' copies writes the other macro's word fails the fill-beside-lookup case of `review4` (the other eleven runs pass on it) | test command on 444088c (own `--out`); the copy of the RTL run by seed on the bench's own build |
| final netlist | the same logic as the RTL and the synthesized netlist | fix layout: sign-off's equiv (6 of 6, against the synthesized netlist with the patch applied), rtl (7 of 7; 79 of 72,944 points rest on 20,000 random cycles) and gatesim (24 of 24, every bench run on the synthesized and final netlists) pass | sign-off on the fix layout |
| slew | 320 ps at every corner | fix layout: sign-off's electrical check passes every item (19 of 19: slew, capacitance) | sign-off on the fix layout |
| layout | clean routing, drc and lvs | fix layout: routing 6 of 6 (0 of 140,383 signal nets open, no short or rule violation, 1,620,984 um), drc 3 of 3, lvs 7 of 7; the block routed again with no router violation after six passes | sign-off on the fix layout (`runs/route-10-fix2.rst`) |

`signoff/pending` is empty. The project's own `check-design` passes 15 of
15 on the fix layout (its port-register measure against the port registers'
own mean reads 49.7 ps at SS against 50 ps). The layout has 97 RVT clock
buffers and four RVT data buffers from the vt stage, where the
specification's plan was LVT clock buffers. The fix stage reroutes the whole
block, since routing only the changed nets left violations against kept
wires that the router did not move. The
first readable final netlist named
two lockup latches, 32 unread AHB inputs and the register handshake's
crossings; they are listed in `signoff/lira_imc.toml` with their reasons.
The second review's case A is closed by the page hold. Case B is closed in
part: a full spill table no longer hangs the channel, but while it is full
and software has not rebuilt a page, lines that must spill wait in the
buffer, and once they fill it `ev_ready` stays low. That and the loss of the
spill table at a core reset are open in `doc/design_review.rst`. Spill writes leave `dw_` in drain order, not ring order
(specification, Spill ring and spill table), so the testbench accepts a new
spill write on any ring slot that a line still waiting for its first spill
write can have taken, and ends every run by checking that no slot is left
unwritten and that `SPILL_WPTR` counts the slots written; `review3` has a
case in which the older of two spills leaves first. With it the bench,
coverage and mutant checks pass in the sign-off on the fix layout (RTL of
5f2f4bd, workload 0.805). Sign-off builds the bench at the buffer depth of
48 only. At a depth of 32, `review2` and `review4` fail on cases that
assume 48 entries (eviction offers not accepted in time, and a hold case
that expects 48 entries used); the new cases of `review5` pass at both
depths.
`make check-scan-shift` traces the chains in the netlist of the database
that it checks, not in the stitcher's chain list (`scan_chains.txt`), which
the clock-tree stage rewrites after its scan reorder. It therefore checks
the placed netlist in a build folder that has run past the tree, as well as
the final netlist in `make checks-final`, and an existing database is
checked without running its stage again.

## RTL freeze

The RTL is frozen at commit 9d8a07a. The die outline is the one the 52%
starting utilization gave at the first synthesis: 386.10 um wide and
154.44 um high, 59,629 um2 (core 383.94 x 150.66 um). A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit. Those already known are in `runs/place-6.rst` and
`runs/place-7.rst`: a skid register ahead of the DRAM write register
(`dw_ready` selects 560 muxes, -44.3 ps at placement 6), the miss-queue entry
state behind `e4_open` (-30.4 ps at placement 6), and the buffer's age bits
and allocation register (-3.5 ps at placement 7).

Two changes followed the freeze, each for a failed sign-off check. The AHB
slave's state register keeps its two-bit encoding and the compressor's
stage-2 header leaves out the bits that `e3_line` holds (d290d1e), because
Yosys had re-encoded and merged those registers, which sign-off's rtl check
on route 5 found without partners. Class-0 entries complete beside the
buffer's read port, and a drain read waits only after two cycles of
`dw_ready` low (b38f8d1), because the workload run reached 0.780 evictions
per cycle against 0.8 (goals). The replay select is copied for each 32-bit
slice of the line (b99e173), because route 8's sign-off run found its
worst setup path (-55.8 ps at SS) behind the one register that drove all
512 E0 selects (`runs/synthesis-sizes.rst`). Four mends followed for
failing testbench cases, each of which fails on the RTL of 1b2b364 and is
in the run `review4` (`doc/test.rst`): the page hold (a593f74), the probe's
bound on the read port (33476e0), the fill's bound behind an E1 hold
(c6fb324) and the ring emptied by a size write (abee668). None of them
changes the outline.

## Project checks

`signoff` is the project's sign-off, and only its SIGNOFF PASS counts. These
scripts cover the targets that it does not measure. Each fails on a missing
input, and each target also runs a bad case that must fail.

| target | checks | bad case |
|---|---|---|
| `make check-floorplan` | outline, utilization, keep-outs, pin sides and order, macro orientation, chains, routing layers | one pin moved |
| `make check-design` | utilization, SLVT share (RVT cells counted beside it), chain balance; with a built tree, skew and insertion delay at the port registers and SRAM pins at each corner, and clock-pin slew at the typical corner (before the tree that part prints NOT RUN and is not judged) | cells swapped to SLVT |
| `make check-scan-shift` | a flush and a pattern through every chain of the gate netlist, with the chains traced in that netlist, chain length and balance | one chain cut |
| `make check-xcheck` | four-state Icarus run: no control output unknown after reset, no data output unknown while its valid is high | write-out stage without reset |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | hand-written Verilog, one module per file; `rtl/models/` holds the simulation model of the register file macro |
| tb/ | the self-checking top-level bench |
| model/ | the reference model (`lira_model.py`), its case generator and the Murphi models of the ordering protocol |
| tests/ | project checks and their inputs, the MBIST fault bench; `tests/cases/` holds generated vectors and the bad cases |
| constraints/ | one SDC per mode (`func`, `mbist`, `shift`) over shared clock and interface files |
| flow/ | ORFS settings and hook scripts: outline, pins, macros, power grid, scan, clock tree, repair |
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
| `make place` | synthesis, floorplan and global placement in `build/flow/`; synthesis reads the RTL of the routed layout, commit 70d1c29, made in `build/flow/layout_rtl/` from the tree's RTL and the reverse patch `flow/fix/layout_rtl.patch` |
| `make final` | on through the clock tree, routing, fill and GDS |
| `make vt` | the threshold-swap ECO on the routed layout, in `build/flow/results/asap7/lira_imc/vt/`: clock buffers of port registers outside the port skew window, and cells on the last hold paths, change to their twins of another threshold flavour, with no wire changed; then the flow's own final report, extraction and GDS (`flow/vt.mk`, `flow/scripts/vt_eco.tcl`) |
| `make fix` | the functional ECO on the vt layout, in `build/flow/results/asap7/lira_imc/fix/`: the 40 cells of `flow/fix/patch.txt` bring the layout, routed from the RTL of 70d1c29, to the RTL of this tree, and the same steps make the synthesized netlist that sign-off compares with (`fix/1_2_yosys.v`); the new cells are legalized with every other cell locked and the block is routed again from the guides (`flow/fix.mk`, `flow/scripts/fix_eco.tcl`, `flow/scripts/fix_netlist.py`) |
| `make` | the same as `make fix`: the layout that sign-off, the views and `checks-final` take |
| `make eco` | ECO round on the routed layout, outside `make` and CI: slew, setup and hold repair from the extraction, with only the changed nets and those of their neighbouring cells routed again (`flow/scripts/eco.tcl`), in `build/flow/results/asap7/lira_imc/eco/`; it last ran at 1b2b364 on route 9, and a round that leaves router violations writes no layout |
| `make eco2` | a second round of the same script on the first round's layout, in `eco2/`, outside `make` and CI |
| `make signoff` | every `signoff` check on the routed layout |
| `make views` | the hand-off views in `build/views/`: GDS, abstract LEF, netlist, SPEF, Liberty for the slow and fast corners, the SDC of each mode written resolved on the routed database, and the scan chain order |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `check-design`, `check-scan-shift`, `check-xcheck` | the project checks above, on the placed database |
| `make checks-final` | `check-design` and `check-scan-shift` on the routed layout; `check-design` reads the extraction that the final stage writes (`6_final.spef`) in place of the placement estimate |
| `make ci` | the test command, the flow through global placement, the four project checks and the early check, side by side where they are independent, as `.ci/run` does |
| `make model` | the two Murphi models (outside CI) |

`make ci` runs the test command (with `-j 6`) and `check-xcheck` beside the
flow through global placement, and then the four checks of the placed
database side by side. Each part writes its log to `build/ci/`, which is
printed when the part ends, and the run fails with the names of the parts
that failed or did not start. On a clean clone of commit 2caefb4 with an
empty home folder, `.ci/run` passed in 1,163 s (19.4 minutes) on this
machine, beside a global-route repair on up to eight threads, against the
20 minutes aimed at and 3,181 s for the checks one after another. The flow
through global placement takes 1,010 s of it, the checks of the placed
database add 153 s (the scan shift), and the test command (310 s) runs
beside the flow. On a clean clone of 6e8a539, `make ci` with
four flow threads and three test jobs passed all 7 parts in 1,283 s beside
two layout runs (route 10's global-route repair and route 11's tree), with
the test command taking 733 s of it. On a clean clone of 0505a87 with
an empty home folder, `.ci/run` (eight flow threads, at the lowest
scheduling priority beside a full sign-off run) passed all 7 parts in
1,209 s, the flow through global placement taking 1,060 s of it. On a clean
clone of fe3b80b with an empty home folder, `.ci/run` passed all 7 parts in
1,193 s, synthesis reading the layout's RTL made from the reverse patch. On
a clean clone of ac72016 with an empty home folder, `.ci/run` passed all 7
parts in 1,179 s, beside a full sign-off run, and on a clean clone of
57522d2 in 958 s. On a clean clone of 86936f2 it passed all 7 parts in
1,448 s, at the lowest priority beside the layout flow on eight threads.

`make check-views` holds the views to each other and to the layout (ports,
LEF pins and size, GDS top cell and box, the supply pins of both Liberty
views, the scan chain list against the netlist and the ports, every scan
flop of the netlist on a listed chain, and the slow Liberty's port timing
against the 380 ps budgets). The chain list is traced in the views'
netlist (`tests/scan_shift/chains.py --list`), since the stitcher's list
leaves out the flops that the fix stage adds. On the views of the fix
layout (`make views FLOW_THREADS=8`) it passes 18 of 18: the slow view's
worst clock-to-output (961.4 ps at `dw_loc[2]`) leaves 472.8 ps outside,
and its worst input setup 428.9 ps, against 380 ps. A copy of the LEF with
`ev_addr[5]` moved and a chain list with one flop renamed fail, as they
must, and the stitcher's list fails the completeness item with six flops
on no chain (`runs/route-10-fix2.rst`). `write_timing_model` makes a signal pin of every
port and writes no voltage map, so `flow/scripts/views_liberty.tcl`
rewrites its output: `VDD` and `VSS` become supply pins at the voltage of
the corner's cell libraries (0.63 V slow, 0.77 V fast), and every signal
pin is related to them.
Each Liberty view is written in an OpenROAD session of its own corner, since
with both corners loaded the fast view took the slow clock-to-output (660 ps
against 435 ps at one south output).

The detailed router peaks at about 48 GB on this block, in the full route and
in each ECO round's route alike, so `make final` and the ECO rounds need a
machine of 48 GB with 24 GB of swap, or more memory, and nothing else large
running beside them. Without swap, route 8's router was killed by the
kernel at 49 GB as its first optimization pass began (`runs/route-8.rst`).
Global routing with its repair (`make grt`) and detailed routing
(`make route`) are stages of their own, so that a detailed route that
stops starts again from the repaired global route. From an empty build folder, `make` took 3.0 hours in
route 6 on this machine (77 minutes of it in detailed routing on twelve
threads); route 8's detailed routing alone took 2.7 hours with about 3 GB
of the router in swap. An ECO round routes every signal net again, so it
takes about as long as the detailed route. A whole `signoff run` takes
about 80 minutes on this machine with `-j 8` (route 6), most of it in the constraint audits of the clocks,
sdc, constrained and exceptions checks, one per mode at SS. In route 9, 36.7 GB of the router's
48 GB stood in glibc's per-thread arena heaps, grown through the first
pass with the share of the die routed; a fixed mmap threshold in the ECO
round left the same growth (45 GB at a fifth of its first pass), so the
memory is held in small blocks, most likely the routing workers' data of
a batch (`runs/route-9.rst`).

`build/` is not committed; every stage reruns when the content of its inputs
or its settings change. The thread count is one of the settings
(`FLOW_THREADS`, 8 in CI), since results can depend on it.
