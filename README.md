# Derbylite-RA

Derbylite-RA is the repair analysis engine of one device under test in a memory tester's fail processor. It takes fail words (region, row, column address and a 64-bit DQ fail mask) from the fail-capture block, keeps saturating fail counts for every row and bit-column of 16 repair regions of 1,024 by 1,024 cells, flags must-repair lines within five cycles, and, when a region closes, assigns its 4 spare rows and 8 spare columns by must-repair, most-repair and single matching. Solutions leave on a 64-bit stream to the host DMA. An AXI4-Lite slave holds the spare counts, enables and status. The block is ASAP7 at 850 MHz (SS, 0.63 V, 100 C), implemented flat as `derbylite_ra` with 14 SRAM macros, in a strip about five times taller than wide.

| Base revision | Revision with ECC allowance |
|---|---|
| ![Routed layout of the base revision, run 019](runs/019-base-final.png) | ![Routed layout of the revision with ECC allowance, run 019](runs/019-ecc-final.png) |

Routed layouts of release 1.1 (run 019): standard cells coloured by unit (counter banks in blues and greens, classifier red, solver orange), SRAMs dark grey. Both revisions have the same outline, macro places and pins.

## Release 1.1: the clock distribution

**Both revisions are signed off and released as 1.1** (tag v1.1) by run 019 (`runs/019-release-1.1.rst`): one `make signoff SIGNOFF_ARGS=--record JOBS=14` on a clean clone of 7a1e027 with an empty build folder and an empty `HOME`, then the sign-off command with `--release` on each revision on the same checkout and build. The base: **SIGNOFF PASS** (27 passed) in `make signoff`, and with `--release` SIGNOFF PASS (28 passed, `record` 21 of 21). The revision with ECC allowance: SIGNOFF FAIL in `make signoff` on one item only, a pending row for run 016's port skew under which nothing failed any more; with the row removed (5809d9e, `signoff/pending` and documents only) the command with `--record` gave **SIGNOFF PASS** (28 passed, `frozen` 3 of 3), and with `--release` **SIGNOFF PASS** (29 passed, `record` 21 of 21). The project's own scripts passed on both final layouts except the clock report, which misses the targets marked below. `signoff lock` in the working checkout gave LOCK PASS; in the build's clone `lock` is not applicable, since no locked set lies beside it.

Release 1.1 replaces release 1.0's clock tree, which grew from one tap at mid-height, with a distribution designed from the floorplan (specification, section Clocking): a BUFx16f trunk from a first stage at the clock pin down the spine, split at the centre tap's height into equal north and south branches; the last stage of each branch repeated at its tap so that no tap net drives more than eight loads; branches of more than 128 registers on the tap directly and the rest through BUFx12 tap buffers; clock gates at the centre of their registers as branch roots and a root buffer for each unit's free registers; the tree builder on each branch alone, its drivers sized to 45 ps and wide leaves repeated; branch balancing with BUFx4 and BUFx2 cells; and a driver of its own for each SRAM, fed from a tap driver at its section's tap, with delay cells that set its lead over its input registers. The scan chains are stitched branch by branch, every stage reads the constraints again once its parasitics are in, hold repair has no cap, useful skew weighs hold before it acts, and the ECO rounds take out every wire and route the whole block again within their global routes. Both revisions closed their ECO stage in two rounds.

| Clock distribution of the base, final layout, run 019 | |
|---|---|
| ![Clock distribution of the base on its final layout, run 019](runs/019-base-clock.png) | The `clk` trunk (red) and `axi_clk` trunk (blue) from the north pins, the section taps and the repeated tap drivers (outlined squares), the tap buffers (orange) and the lines to their branch roots (clock gates and free-register root buffers, brown), and the SRAM drivers (green) with their lines from the taps; registers in lilac, SRAMs dark grey. Two tap driver copies stand away from their tap, moved by the leaf repetition (Known weaknesses). |

| Figure (slow corner unless marked) | 1.0, base / revision (run 015, d35e1ae) | 1.1, base / revision (run 019, 7a1e027) | Target |
|---|---|---|---|
| `clk` insertion, mean over registers (clock report) | 579.0 / 640.2 on the final layouts (550 at the base's tree stage) | 427.8 / 448.9 | 475 ps, derived (specification, section Clocking); 400 ps asked: met at the derived figure, not at 400 |
| Sign-off clock latency (`clock_latency_ns`) | 543.0 / 600.6 | 402.3 / 430.7 | (what chip integration balances against) |
| Spread over register clock pins, useful skew apart (clock report) | 100.9 / 127.5 | **84.1 / 138.1 (miss)** | 60 ps |
| Sign-off clock skew (`clock_skew_ns`) | 95.1 / 118.2 | 78.1 / 129.1 | |
| Hold buffers in the final netlist (clock report) | 2,994 / 4,387 | 751 / 1,112 | 1,497 / 2,193 (half of 1.0's): met |
| SRAM clock pin slew, worst, typical corner | 88.7 / 210.3 | 30.3 / 30.3 | 60 ps: met |
| SRAM lead over its input registers, least | not designed | **27.3 / 18.3 (miss at one and three SRAMs)** | 30 to 70 ps |
| Power on the workload (`power_mw`) | 96.81 / 96.43 mW | **97.14 / 96.97 mW (miss)** | below 1.0's |
| Clock power (`clock_power_mw`) | 3.33 / 3.38 mW | **3.65 / 3.90 mW (miss)** | below 1.0's |
| Routed cells, taps and fill aside | 55,621 / 58,200 | 53,764 / 55,432 | below 1.0's: met |
| Setup slack, worst over corners and modes | +15.9 / +9.2 ps | +17.3 / +19.1 ps | no less than 1.0's: met |
| Hold slack, worst over corners and modes | +4.1 / +1.4 ps | +7.2 / +6.6 ps | no less than 1.0's: met |
| `clk` less `axi_clk`, mean, slow / fast | -15.6 / -19.9 (base, tree stage) | -3.2 / -10.5 and -12.2 / -18.2 | phase kept at the port registers |

The 1.0 column is the clock report on run 015's databases and that run's sign-off, counted the same way. Three targets are missed on both revisions and stand in `signoff/pending` under keys of their own (`clock_spread`, `clock_power`, `sram_lead`) with their best figures, attempts and causes: the spread comes mostly from one wide branch, bank 0's column write branch, whose routed tree levels take 67 to 97 ps each and which the tree stage's balancing, done on placement estimates, put delay cells in front of; no routed stage rebalances the branches or the SRAM leads (run 019's record, section Where the spread comes from). Clock and total power rose by 0.3 to 0.5 mW; its cause is not traced cell by cell.

Every 1.1 figure is from run 019 on 7a1e027 (its flow files); the sign-off runs were on 5809d9e, which differs from 7a1e027 in `signoff/pending` and documents only.

## Targets and results

Release 1.1 (run 019, tag v1.1) against the specification; where release 1.0 (run 015, tag v1.0) differs, its figure follows in brackets.

| Target | Specification | Base revision | Revision with ECC allowance |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, extracted, 5% OCV | setup +17.3 ps, hold +7.2 ps, worst over SS, TT and FF and both modes (1.0: +15.9, +4.1) | setup +19.1 ps, hold +6.6 ps (1.0: +9.2, +1.4) |
| Fail word rate | at least 500 a kcycle | 500 (bench `workload`) | 500 (bench `ecc_workload`) |
| Fail word to must-repair flag | at most 5 cycles | 5 | 5 |
| Spare assignments while matching | 1,000 a kcycle per solver | 1,000 | 1,000 |
| Cells | about 49,000 (ceiling 98,000) | 45,744 synthesized; 53,764 routed, taps and fill aside (1.0: 55,621) | 46,611 synthesized (1.9% over the base); 55,432 routed, taps and fill aside (1.0: 58,200) |
| Solvers | 1 to 3, nearest 49,000 cells | 1 (run 001) | 1 |
| Utilization | base 51%, fixing the outline; final revision about 55% | 50.71% at the floorplan, 59.36% routed (cells without fill over the core less macros; 1.0: 60.79%) | 51.47% at the floorplan on the base's core (target 52%, since the revision adds 1.9% of logic rather than 8%); 60.85% routed (1.0: 62.86%) |
| Outline and pins | five times taller than wide; the final revision's outline and every pin identical to the base's | core 70.47 x 352.08 um, die 74.79 x 356.40 um (26,655 um2), frozen at RTL freeze; goal `die_area_um2` met | `frozen` passes (3 of 3): outline, every pin position and the pin order unchanged from the base's final database; the floorplan check also finds all 14 macro places and orientations equal |
| SLVT share | at most 32% of cells | 16.2% routed (1.0: 15.5%) | 16.7% routed (1.0: 15.8%) |
| Signal routing | M1 to M7 | M2 to M7 with M1 for pin access, no overflow, no router violation; `routing` and `drc` pass | as the base; `routing` and `drc` pass |
| Static IR drop | 2.5% per rail, 4 mW an SRAM | 0.44% on VDD and 0.49% on VSS (3.1 and 3.4 mV, at the south tap driver) at 97.1 mW (1.0: 0.43% and 0.46% at 96.8 mW) | 0.65% on VDD and 0.56% on VSS (4.5 and 3.9 mV, at the north tap driver) at 97.0 mW (1.0: 0.43% and 0.46% at 96.4 mW) |
| Clock slew and electrical limits | 60 ps on clock pins at TT, Liberty's 320 ps on data | 44.7 ps at most on register clock pins, SRAM clock pins 30.3 ps; `electrical` passes | 39.6 ps at most, SRAM clock pins 30.3 ps; `electrical` passes |
| DRC and LVS | no error beyond a stock block's | pass (LVS traces metal to the cells' pins; the kit has no LVS deck) | pass |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 (the two survivors argued equivalent in the bench) | 28 of 30 and 20 of 20 |
| Coverage | 90% of lines and branches | 99.4% of lines and 98.0% of branches | 99.4% of lines and 98.1% of branches |
| No output unknown after reset | four-state simulation | 300 of 300 cycles; the run without resets fails, as it must | 300 of 300 cycles; the run without resets fails, as it must |
| Scan | 8 balanced chains, shifted through | 8 chains of 1,119 or 1,120 flops, all shifted in the final netlist with `scan_en` changing only while the clocks are stopped; the runs with `scan_en` low and with `scan_en` changed next to an edge fail, as they must | 8 chains of 1,133 flops, all shifted in the final netlist; both failing cases fail, as they must |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 passed, `lock`, `frozen`, `antenna`, `rebuilt`, `levels`, `faults` and `record` not applicable (the run wrote `runs/signoff.csv`); with `--release` SIGNOFF PASS, 28 passed (`record` 21 of 21) | SIGNOFF PASS with `--record`: 28 passed, `lock`, `antenna`, `rebuilt`, `levels`, `faults` and `record` not applicable; with `--release` SIGNOFF PASS, 29 passed (`record` 21 of 21) |

`lock` is not applicable in the build's clone (no locked set beside it), where release 1.0's run had it pass; `signoff lock` in the working checkout gave LOCK PASS. `make signoff` built both revisions to GDS, their views and the own scripts' results from an empty build folder in 2 hours 38 minutes (19:30 to 22:08 UTC on 7a1e027, after a start on 61420c9 stopped in its base's first ECO round; run 019's record gives the times), the two revisions side by side with every OpenROAD stage pinned to 8 threads. Timing, power and drop figures rest on the SRAMs' typical-only views (timing with a 10% derate), so they are estimates. The run records are `runs/019-release-1.1.rst` (1.1) and `runs/015-release.rst` (1.0), and `runs/runs.rst` lists every run.

## Revision with ECC allowance

With `CTRL.ECC` set, a single-bit fail alone in its 128-bit codeword takes no spare, since the device corrects it. The rules (DR-20 to DR-24 of the design review) are in the specification, section Revision with ECC allowance, and the fail stream order that both revisions need is in the interface document. The revision is a late change: its RTL, model and bench changes are patches in `eco/ecc/`, which `make ecc-src` applies to a copy of the sources in `build/ecc/src`, so the base's files are unchanged. The base's bench runs that still apply and four new runs (`ecc_review`, `ecc_stalls`, `ecc_random`, `ecc_workload`) form its bench. `REVISION=ecc` builds it with the base's flow scripts on the same frozen core, and `signoff/derbylite_ra_ecc.toml` judges it with the same locked limits, its own workload and a `[frozen]` table that compares its outline, pins and pin order with the base's final database.

The revision needs 1.9% more logic than the base (46,611 synthesized cells against 45,744), not the 8% that the requirements expected, so its utilization target is 52% rather than 55%.

## RTL freeze

The RTL is frozen at commit e9a09dd, after the changes that the second review of the plan called for (DR-15 to DR-19). The freeze fixes the outline of both revisions: die 74.79 x 356.40 um (26,655 um2), core 70.47 x 352.08 um (24,811 um2), with the 14 SRAMs at the places that `flow/scripts/macro_place.tcl` gives them. The flow takes this core size as given (`FLOW_CORE_SIZE`). Later RTL changes need a reason from a report, a review or a failing test; none has been needed, since the bank registers that run 010 keeps apart are kept by a synthesis setting.

## Status

Closed: the specification (`doc/`), the reference model, the full RTL with one solver, the self-checking testbench (12 runs), mutants, coverage, constraints by mode (the scan enable timed as an input in shift), synthesis with each bank's pipeline valids kept apart from the classifier's bank selects, floorplan on the frozen outline with scan swap, macro and pin placement, power grid, taps, scan stitching into 8 chains, placement, the clock tree with its SRAM clock hookup and clock pin slew limit, global and detailed routing, three ECO rounds on the routed database (the later two with useful skew at clock gates), fill, GDS, the hand-off views of both revisions (with the SDC of each mode, and timing models written without the input drivers), the floorplan check (with the SLVT share, the routed utilization and the frozen places), the four-state run after reset, and the scan shift through every chain with its scan enable protocol check. The rules, RTL, model and bench of the revision with ECC allowance, and its `frozen` comparison with the base. The sign-off of both revisions and release 1.0 by run 015.

Closed in release 1.1 (runs 016 to 019): the clock distribution designed from the floorplan and written in the specification (section Clocking) with its derivation, reviewed as DR-25 to DR-33; the SRAM drivers at their section's tap with a designed lead; scan chains stitched branch by branch; the port budgets read with each stage's own parasitics (the final stage's report and sign-off agree: +17.3 / +7.2 ps in the base's `6_final` report and in sign-off); hold repair without a cap, with a failing check on what it leaves; useful skew that weighs hold; the tree stage without the mirroring step that made clean builds part, and clean builds that repeat each other stage by stage (three builds of the same files equal through global routing in runs 017 to 019, `make stage-compare`); ECO rounds that take out every wire, fail on a routing violation and close in two rounds; the trunk nets' spacing rule (DR-28); the clock report with its failing case; the clock picture; both revisions signed off and released as 1.1 by run 019.

Open: the job's missed targets in `signoff/pending` (`clock_spread`: 84.1 and 138.1 ps against 60; `clock_power`: 97.14 and 96.97 mW total, 3.65 and 3.90 mW clock, above 1.0's; `sram_lead`: one base and three revision SRAMs under 30 ps on the final layouts), each with its attempts and cause; the review finding DR-29 (transfer rule between the clocks). The weaknesses below are listed for the next revision of the flow.

Release procedure: `make signoff SIGNOFF_ARGS=--record` on a clean checkout with an empty build folder, then `signoff run signoff/derbylite_ra.toml --release --out build/signoff/release_base` and `signoff run signoff/derbylite_ra_ecc.toml --release --out build/signoff/release_ecc` on the same checkout and build, and commit `runs/signoff.csv`. The command refuses `--record` and `--release` in one run, and fails a pending row under which nothing fails any more: remove such a row before `--record` (run 019).

Known weaknesses:
- The spread over the register clock pins grows from 56.1 and 66.6 ps at the tree stage to 84.1 and 138.1 ps on the final layouts (run 019). Most of it is one wide branch, bank 0's column write branch along its SRAM, whose routed tree levels take 67 to 97 ps a stage and which the tree stage's balancing, on placement estimates, gave two delay cells; no routed stage rebalances branches. The same holds for the SRAM leads, four of which fall under 30 ps once routed.
- Clock and total power are 0.3 to 0.5 mW above release 1.0's, though the hold buffers fell by three quarters; the switching of the x16 and x24 trunk and tap drivers, the branch delay cells and the SRAM drivers' delay cells has not been weighed cell by cell. The worst static drop of each revision sits at a tap driver (`clk_south_1`, `clk_north_1`), within 0.65%.
- The tree stage's hold repair can put a delay cell on a path that is short of setup once routed: in run 019 a 95.8 ps cell on a bank 0 register's output set the revision's worst path at global routing (-16.7 ps), which the ECO rounds then repaired.
- The leaf repetition of the tree stage acts on any buffer whose clock pins stay over 45 ps, and it also repeats tap drivers and tap buffers and moves the originals to their loads, so two tap driver copies stand away from their taps (clock picture); the nets of the tap driver copies are outside the trunk spacing rule, whose name pattern does not match them.
- A clean build of release 1.0's files did not always repeat itself (one cell mirrored differently by `optimize_mirroring`, runs 013 and 015); release 1.1's tree stage does not run that step, and its three clean builds repeated each other as far as each went.
- `DRT-1231` (a pin without access point on a scan enable pin that the round did not change) stopped every incremental ECO round of run 018; the rounds now take out every wire, which costs about 18 minutes of detailed routing a round and moves every net's route.
- Two mutants survive and are argued equivalent in the bench (`u_bank3.clear_request` during initialization, and the count tree's at-least-9 term).
- The bench holds 12 runs, the most that `signoff` takes, so the revision's bench leaves out the base's `workload`, `solo` and three `random` seeds.

## Use

`make test` is the test command that CI runs, in two lanes side by side: the lock, design and bench checks, mutants and coverage with the four-state run and its failing case in one; the flow through detailed placement, the floorplan check on the placed database, on a spoiled copy and against a reference with a moved pin (both of which it must reject), the scan shift of the placed netlist with its two failing cases, and `signoff run --early` on the placed database in the other. Each step's log goes to `build/test/` and is printed, with the step's time, when both lanes have ended. A dry run of `.ci/run` on a clean clone with the two lanes (commit defe6c4), with an empty `HOME`, gave "test: 12 passed, 0 failed" in 15 minutes 44 seconds, while run 015's flow used the machine's other cores; the longer lane took 944 s (bench 256 s, mutants 379 s, coverage 306 s). A second dry run on 22cf521, with the machine otherwise idle, gave "test: 12 passed, 0 failed" in 16 minutes 27 seconds (longer lane 985 s: bench 299 s, mutants 370 s, coverage 315 s). CI passed earlier on 6ea4fc0 in 1,997 s with the steps one after another and without coverage. A dry run of `.ci/run` on a clean clone of 757fb30 (release 1.1's documents), with an empty `HOME`, gave "test: 12 passed, 0 failed" in 13 minutes 19 seconds. With the chains stitched branch by branch, a dry run on a clean clone of d987459, with an empty `HOME` while run 016's flows used the machine, gave "test: 12 passed, 0 failed" in 17 minutes 51 seconds.

| Target | Result |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | those checks alone |
| `make four-state`, `make four-state-bad` | Icarus run with no output unknown after reset, and the same run without resets, which must fail |
| `make synth`, `make floorplan`, `make place-global`, `make place` | `build/flow/1_synth.v`, `2_floorplan.odb`, `3_place_global.odb`, `3_place.odb` |
| `make scan-shift`, `make scan-shift-bad`, `make scan-enable-bad` | every scan chain shifted in the placed netlist with a capture edge between clock stops, the same run with `scan_en` low, and a run that changes `scan_en` 1 ns ahead of a running edge; both must fail |
| `make check-floorplan`, `make check-floorplan-bad`, `make check-places-bad` | floorplan and scan targets on the placed database, the spoiled case, and the comparison of outline, macro places and pins against a reference with one pin moved |
| `make early` | `signoff run --early` on `build/flow/3_place.odb` |
| `make cts`, `make route-global`, `make route`, `make eco`, `make final` | `4_cts_tree.odb` and `4_cts.odb`, `5_1_grt.odb`, `5_2_route.odb`, the three ECO rounds `5_3_eco.odb` to `5_5_eco.odb` (the second and third with useful skew at clock gates where hold allows; a round fails on any routing violation, and, when the router stops on `DRT-1231`, runs once more from its input with every wire taken out and the whole block routed within the round's global routes, the first try's log kept), `6_final.odb` and `6_final.gds`; each stage's report in `build/flow/reports` carries sums over every instance's place and every net, with the listings beside them, for comparing two builds |
| `make views` | GDS, abstract LEF, Liberty at both corners, netlist, SPEF and the SDC of each mode in `build/flow/views` |
| `make picture` | `build/flow/reports/3_place.png`; with `PICTURE_STAGE=6_final` the routed layout, and with `REVISION=ecc` the revision's |
| `make clock-picture` | `build/flow/reports/4_cts_tree_clock.png`: the trunk, section taps, tap buffers, branch roots and SRAM drivers of the tree stage |
| `make clock-report`, `make clock-report-bad` | the clock report of the final layout against `flow/clock_targets.tcl` (insertion, spread, hold buffers, SRAM clock pin slew and lead, standard cells) in `build/flow/reports/clock_report.txt`, and the same layout with three delay cells on one register's clock pin, which it must reject |
| `make stage-figures`, `make stage-compare`, `make stage-compare-bad` | each stage's figures of the build (cells, area, mirrored cells, the place and net sums, slack at both corners, and a sum over the synthesized netlist without its source positions) in `build/flow/reports/stage_figures.txt` (`scripts/stage_figures.py`); their comparison with an earlier build's figures (`STAGE_REFERENCE`, by default `runs/stages-base.txt` or `runs/stages-ecc.txt`), which names the first stage that parts and the figure; and a comparison with a copy that has one place sum changed, which must fail |
| `make ecc-src`, `make ecc-bench` | the revision's sources in `build/ecc/src`, and its lock, design and bench checks |
| `REVISION=ecc` with any flow target | the same stage for the revision, in `build/ecc/flow` |
| `make signoff` | the flows of both revisions to GDS and their views side by side, the base's whole sign-off run and the project's own scripts on its final layout while the revision's flow runs, then the same for the revision (scan shift, floorplan check with routed utilization and, for the revision, the base's outline, macro places and pins, four-state run, clock report and its failing case); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

Tag v1.1 stands on 218641c (run 019's record, `runs/signoff.csv` and the README of that release). Release 1.1 is built from its tag the same way: `git checkout v1.1` in a clean clone, an empty build folder, then the release procedure above. Release 1.0 stays buildable from its tag, which stands on d35e1ae (run 015's record and `runs/signoff.csv`, and the README of that release): `git checkout v1.0` in a clean clone, an empty build folder, then the release procedure of that commit's README (`make signoff SIGNOFF_ARGS=--record`, then `signoff run` with `--release` on each configuration). Its flow files, scan stitching and clock tree are those of run 015.

Stages rerun only when the content of their inputs changes. Tools needed: `signoff` (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, GNU make and GNU patch.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `sram/` | simulation models of the four SRAM macros |
| `model/` | reference model |
| `tb/` | top-level testbench, model self-check, unit benches, four-state and scan shift benches, clock gate models |
| `flow/` | ORFS synthesis settings, constraints by mode, the project's OpenROAD stages |
| `scripts/` | floorplan check, clock report, scan netlist, layout and clock pictures |
| `signoff/` | locked limits, configuration, open items |
| `runs/` | run table and run records |
| `eco/ecc/` | the revision with ECC allowance as patches to the RTL, model and bench, and its bench runs |
| `tests/cases/` | the spoiled floorplan and the moved pin for the floorplan check, and the spoiled clock for the clock report |
