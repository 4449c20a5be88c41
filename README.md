# Derbylite-RA

Derbylite-RA is the repair analysis engine of one device under test in a memory tester's fail processor. It takes fail words (region, row, column address and a 64-bit DQ fail mask) from the fail-capture block, keeps saturating fail counts for every row and bit-column of 16 repair regions of 1,024 by 1,024 cells, flags must-repair lines within five cycles, and, when a region closes, assigns its 4 spare rows and 8 spare columns by must-repair, most-repair and single matching. Solutions leave on a 64-bit stream to the host DMA. An AXI4-Lite slave holds the spare counts, enables and status. The block is ASAP7 at 850 MHz (SS, 0.63 V, 100 C), implemented flat as `derbylite_ra` with 14 SRAM macros, in a strip about five times taller than wide.

| Base revision | Revision with ECC allowance |
|---|---|
| ![Routed layout of the base revision, run 015](runs/015-base-final.png) | ![Routed layout of the revision with ECC allowance, run 015](runs/015-ecc-final.png) |

Routed layouts of run 015: standard cells coloured by unit (counter banks in blues and greens, classifier red, solver orange), SRAMs dark grey. Both revisions have the same outline, macro places and pins.

## Release 1.1 in progress: the clock distribution

Release 1.1 replaces release 1.0's clock tree, which grew from one tap at mid-height, with a distribution designed from the floorplan (specification, section Clocking): a BUFx16f trunk from a first stage at the clock pin down the spine, split at the centre tap's height into equal north and south branches; the last stage of each branch repeated at its tap so that no tap net drives more than eight loads; branches of more than 128 registers on the tap directly and the rest through BUFx12 tap buffers; clock gates at the centre of their registers as branch roots and a root buffer for each unit's free registers; the tree builder on each branch alone, its drivers sized to 45 ps and wide leaves repeated; branch balancing with BUFx4 and BUFx2 cells, shared in front of a tap buffer where its roots all lack the same; and a driver of its own for each SRAM. The scan chains are stitched branch by branch, every stage reads the constraints again once its parasitics are in, hold repair has no cap, useful skew weighs hold before it acts, and the ECO rounds repair towards release 1.0's margins, fail on any routing violation and run again from their input when the router stops on `DRT-1231`. The project's clock report (`make clock-report`, with `flow/clock_targets.tcl`) measures the job's targets.

**Release 1.1 is not made.** Run 016 (`runs/016-clock-distribution.rst`) built the first version of the distribution; run 017 (`runs/017-release-1.1.rst`) judged the second version at the tree stage in six attempts; run 018 (`runs/018-release-1.1.rst`) was the release build of that version, stopped in its ECO rounds, where every incremental try stopped on `DRT-1231`. Run 019 (`runs/019-release-1.1.rst`) is the next release build, on 61420c9: its ECO rounds take out every wire from their first try, and each SRAM driver now hangs on a tap driver at its tap, with its arrival read on fresh parasitics. It had not reached the sign-off command when this README was written (below). Release 1.0 (tag v1.0) stays the signed-off hand-off.

| Clock distribution of the base at the tree stage, runs 017 and 018 | Routed layout of the base before its ECO rounds, run 018 |
|---|---|
| ![Clock distribution of the base at the tree stage, run 017](runs/017-base-clock.png) | ![Routed layout of the base before its ECO rounds, run 018](runs/018-base-route.png) |

Left: the `clk` trunk (red) and `axi_clk` trunk (blue) from the north pins, the section taps and the repeated tap drivers (outlined squares), the tap buffers (orange) and the lines to their branch roots (clock gates and free-register root buffers, brown), and the SRAM drivers (green) with their lines from the taps; registers in lilac, SRAMs dark grey. Run 018's tree stage is run 017's, place for place. Right: run 018's base after detailed routing (`5_2_route.odb`), coloured by unit as below.

| Figure (slow corner unless marked) | 1.0, base / revision (run 015) | Run 016 (first version) | Run 018, tree stage, base / revision (equal to run 017's) | Target |
|---|---|---|---|---|
| `clk` insertion, mean over registers | 550.4 at the base's tree stage; final 579.0 / 640.2 (sign-off latency 543.0 / 600.6) | tree stage 501.3 / 499.2; revision final 549.6 (miss) | 428.6 / 438.8 | 475 ps, derived (specification, section Clocking); 400 ps asked |
| Spread over register clock pins, useful skew apart | 71.1 at the base's tree stage; final 100.9 / 127.5 | tree stage 47.6 / 52.0; revision final 163.5 (miss) | 55.7 / 66.6 (miss) | 60 ps |
| Hold buffers in the final netlist | 2,994 / 4,387 | revision 1,523 | 385 / 458 at the tree stage, 393 / 111 more at global routing; no final netlist | 1,497 / 2,193 (half of 1.0's) |
| SRAM clock pin slew, worst, typical corner | 88.7 / 210.3 (final) | tree stage 29.5; revision final 31.0 | 29.3 / 29.4 | 60 ps |
| SRAM lead over its input registers, least | not designed | revision final 93 to 127 at three SRAMs (miss) | 21.2 / 22.5 at `gen_cluster[1]` (miss) | 30 to 70 ps |
| Delay cells in front of branch roots | none | 543 (base, tree stage) | 302 / 366 | (power) |
| Power on the workload, total and clock | 96.8 / 96.4 mW, clock 3.33 / 3.38 mW | revision 97.2 mW, clock 4.16 mW (miss) | not run | below 1.0's |
| Routed cells, taps and fill aside | 55,621 / 58,200 | revision 55,962 | 56,995 / 58,330 after global routing | below 1.0's |
| `clk` less `axi_clk`, mean, slow / fast | -15.6 / -19.9 (base, tree stage) | revision final -16.4 / -22.5 | +1.6 / -7.3 and +6.9 / -4.3 | phase kept at the port registers |

The 1.0 column is the clock report on run 015's databases, counted the same way. Tree-stage figures rest on placement estimates; run 016's revision lost 10% of insertion and most of its spread between its tree stage and its final layout, so the tree-stage figures say nothing yet about the final ones.

Where run 019 stands:
- A first start on 35e5c09 repeated run 018's stage figures through the base's global routing and the revision's tree stage (`make stage-compare`: 8 and 7 stages equal), the third clean build of those flow files to do so. It was stopped at 18:17 UTC to take in the SRAM feed fix, which on the base's tree stage brought every SRAM lead within 37.2 to 59.6 ps (`gen_cluster[1]` 59.6, was 21.2), hold buffers from 385 to 327 and the clock report's misses from 1 to 0, at 1.1 ps of setup (placement estimates; run 019's record).
- `make signoff SIGNOFF_ARGS=--record JOBS=14` on a clean clone of 61420c9 in an empty build folder, with an empty `HOME`, started at 18:20 UTC.

Run 018's ECO rounds (its record): each incremental try stopped on `DRT-1231` at the scan enable pin of a flop that the round had not changed, about 28 minutes in, three tries in a row in both revisions; the base's third try routed its first round clean (setup +22.4 ps, hold +3.5 ps fast, 37 hold buffers), and a try with every wire out passed pin access on the revision's first round (18,677, 2,290 and 68 violations in its first three passes when stopped).

Open for release 1.1: the end of run 019's build and the sign-off command with `--record` and `--release` on both revisions; the job's targets on final layouts; the revision's spread at the tree stage (66.6 ps in run 018); the cost of the trunk rule in detailed routing (DR-28); DR-29 (transfer rule between the clocks). The misses of run 016 stand in `signoff/pending`.

## Targets and results of release 1.0

Both revisions are **signed off** and **released as 1.0** by run 015, one `make signoff` on a clean checkout of fe3900c with an empty build folder, followed by the sign-off command on the same checkout and build: **SIGNOFF PASS** for the base (28 checks passed, the rest not applicable) and **SIGNOFF PASS** for the revision with ECC allowance (29 passed, `frozen` among them), and with `--release` SIGNOFF PASS for both (29 and 30 passed, `record` among them). The project's own scripts passed on both final layouts. The revision's `frozen` check found the outline, every pin position and the pin order unchanged from the base's final layout.

| Target | Specification | Base revision | Revision with ECC allowance |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, extracted, 5% OCV | setup +15.9 ps, hold +4.1 ps (worst over SS, TT and FF and both modes) | setup +9.2 ps, hold +1.4 ps |
| Fail word rate | at least 500 a kcycle | 500 (bench `workload`) | 500 (bench `ecc_workload`) |
| Fail word to must-repair flag | at most 5 cycles | 5 | 5 |
| Spare assignments while matching | 1,000 a kcycle per solver | 1,000 | 1,000 |
| Cells | about 49,000 (ceiling 98,000) | 45,744 synthesized; 50,456 placed and 55,621 routed, taps and fill aside (58,862 routed with taps) | 46,611 synthesized (1.9% over the base); 51,386 placed and 58,200 routed, taps and fill aside (61,441 routed with taps) |
| Solvers | 1 to 3, nearest 49,000 cells | 1 (run 001) | 1 |
| Utilization | base 51%, fixing the outline; final revision about 55% | 50.71% at the floorplan, 60.79% routed (cells without fill over the core less macros) | 51.47% at the floorplan on the base's core (target 52%, since the revision adds 1.9% of logic rather than 8%); 62.86% routed |
| Outline and pins | five times taller than wide; the final revision's outline and every pin identical to the base's | core 70.47 x 352.08 um, die 74.79 x 356.40 um (26,655 um2), frozen at RTL freeze; goal `die_area_um2` met | `frozen` passes: outline, every pin position and the pin order unchanged from the base's final database; the floorplan check also finds all 14 macro places and orientations equal |
| SLVT share | at most 32% of cells | 15.5% routed | 15.8% routed |
| Signal routing | M1 to M7 | M2 to M7 with M1 for pin access, no overflow, no router violation; `routing` and `drc` pass | as the base; `routing` and `drc` pass |
| Static IR drop | 2.5% per rail, 4 mW an SRAM | 0.43% on VDD and 0.46% on VSS (3.0 and 3.2 mV) at 96.8 mW | 0.43% on VDD and 0.46% on VSS (3.0 and 3.2 mV) at 96.4 mW on its own workload |
| Clock slew and electrical limits | 60 ps on clock pins at TT, Liberty's 320 ps on data | 42.8 ps at most on 8,964 register clock pins; `electrical` passes | 40.7 ps at most on 9,069 register clock pins; `electrical` passes |
| DRC and LVS | no error beyond a stock block's | pass (LVS traces metal to the cells' pins; the kit has no LVS deck) | pass |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 (the two survivors argued equivalent in the bench) | 28 of 30 and 20 of 20 |
| Coverage | 90% of lines and branches | 99.4% of lines and 98.0% of branches | 99.4% of lines and 98.1% of branches |
| No output unknown after reset | four-state simulation | 300 of 300 cycles; the run without resets fails, as it must | 300 of 300 cycles; the run without resets fails, as it must |
| Scan | 8 balanced chains, shifted through | 8 chains of 1,119 or 1,120 flops, all shifted in the final netlist with `scan_en` changing only while the clocks are stopped; the runs with `scan_en` low and with `scan_en` changed next to an edge fail, as they must | 8 chains of 1,133 flops, all shifted in the final netlist; both failing cases fail, as they must |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed; `frozen`, `antenna`, `rebuilt`, `levels`, `faults` and `record` not applicable (the run wrote `runs/signoff.csv`); with `--release` SIGNOFF PASS, 29 passed (`record` 21 of 21) | SIGNOFF PASS: 29 passed; `antenna`, `rebuilt`, `levels`, `faults` and `record` not applicable (the run wrote its rows in `runs/signoff.csv`); with `--release` SIGNOFF PASS, 30 passed (`record` 21 of 21) |

These are release 1.0's figures (tag v1.0); the flow on `main` has changed since (run 016, above). Every figure of both revisions is from run 015 on commit fe3900c, whose flow files are those of fbf8884 (the later commits change `make test` and documents only). `make signoff` built both revisions to GDS, their views and the own scripts' results from an empty build folder in 3 hours 31 minutes; its own sign-off steps stopped at once, since it was given `--record` and `--release` together, which the command refuses, so the sign-off command was run by hand on the same checkout and build, first with `--record` and then with `--release`. The revision repeated run 014 exactly; the base's tree stage mirrored one instance more than in run 013, and its layout and figures differ from run 014's (setup +15.9 ps against +7.4). Timing, power and drop figures rest on the SRAMs' typical-only views (timing with a 10% derate), so they are estimates. The run record is `runs/015-release.rst`, and `runs/runs.rst` lists every run.

## Revision with ECC allowance

With `CTRL.ECC` set, a single-bit fail alone in its 128-bit codeword takes no spare, since the device corrects it. The rules (DR-20 to DR-24 of the design review) are in the specification, section Revision with ECC allowance, and the fail stream order that both revisions need is in the interface document. The revision is a late change: its RTL, model and bench changes are patches in `eco/ecc/`, which `make ecc-src` applies to a copy of the sources in `build/ecc/src`, so the base's files are unchanged. The base's bench runs that still apply and four new runs (`ecc_review`, `ecc_stalls`, `ecc_random`, `ecc_workload`) form its bench. `REVISION=ecc` builds it with the base's flow scripts on the same frozen core, and `signoff/derbylite_ra_ecc.toml` judges it with the same locked limits, its own workload and a `[frozen]` table that compares its outline, pins and pin order with the base's final database.

The revision needs 1.9% more logic than the base (46,611 synthesized cells against 45,744), not the 8% that the requirements expected, so its utilization target is 52% rather than 55%.

## RTL freeze

The RTL is frozen at commit e9a09dd, after the changes that the second review of the plan called for (DR-15 to DR-19). The freeze fixes the outline of both revisions: die 74.79 x 356.40 um (26,655 um2), core 70.47 x 352.08 um (24,811 um2), with the 14 SRAMs at the places that `flow/scripts/macro_place.tcl` gives them. The flow takes this core size as given (`FLOW_CORE_SIZE`). Later RTL changes need a reason from a report, a review or a failing test; none has been needed, since the bank registers that run 010 keeps apart are kept by a synthesis setting.

## Status

Closed: the specification (`doc/`), the reference model, the full RTL with one solver, the self-checking testbench (12 runs), mutants, coverage, constraints by mode (the scan enable timed as an input in shift), synthesis with each bank's pipeline valids kept apart from the classifier's bank selects, floorplan on the frozen outline with scan swap, macro and pin placement, power grid, taps, scan stitching into 8 chains, placement, the clock tree with its SRAM clock hookup and clock pin slew limit, global and detailed routing, three ECO rounds on the routed database (the later two with useful skew at clock gates), fill, GDS, the hand-off views of both revisions (with the SDC of each mode, and timing models written without the input drivers), the floorplan check (with the SLVT share, the routed utilization and the frozen places), the four-state run after reset, and the scan shift through every chain with its scan enable protocol check. The rules, RTL, model and bench of the revision with ECC allowance, and its `frozen` comparison with the base. The sign-off of both revisions and release 1.0 by run 015.

Closed on `main` since release 1.0 (runs 016 and 017): the clock distribution designed from the floorplan and written in the specification (section Clocking) with its derivation, reviewed as DR-25 to DR-33, in its second version (run 017); the SRAM drivers; scan chains stitched branch by branch; the port budgets read with each stage's own parasitics (on release 1.0's revision the final stage now reads hold +1.4 ps, as sign-off does, where it read -5.4); hold repair without a cap, with a failing check on what it leaves; useful skew that weighs hold; the tree stage without the mirroring step that made clean builds part (traced in run 016), and a clean build that repeated the one before it through the tree stage of both revisions and the base's global routing (run 017); stage reports with sums and listings for comparing builds; ECO rounds that fail on a routing violation and run again from their input when the router stops on `DRT-1231`; the trunk nets' spacing rule (DR-28); the clock report with its failing case; the clock picture.

Open: release 1.1, which needs one clean `make signoff` of both revisions on the flow on `main` and the sign-off command's `--record` and `--release`, and the job's targets measured on those final layouts; and the review finding DR-29 (transfer rule between the clocks). Run 016's misses stand in `signoff/pending`. Release 1.0 is the signed-off hand-off until then. The weaknesses below are listed for the next revision of the flow.

Release procedure: `make signoff SIGNOFF_ARGS=--record` on a clean checkout with an empty build folder, then `signoff run signoff/derbylite_ra.toml --release --out build/signoff/release_base` and `signoff run signoff/derbylite_ra_ecc.toml --release --out build/signoff/release_ecc` on the same checkout and build, and commit `runs/signoff.csv`. The command refuses `--record` and `--release` in one run.

Known weaknesses:
- Release 1.0's clock tree misses the aims of 400 ps insertion and 60 ps spread (sign-off latency 543 and 601 ps, skew 95 and 118 ps in run 015), and its SRAM clock pins have up to 97.7 ps (base) and 213.5 ps (revision) of slew at the slow corner. Run 016's distribution brings insertion and SRAM clock slew down on the revision's final layout (sign-off latency 531.7 ps, SRAM clock pins 31.0 ps at the typical corner), but not the spread (above).
- Release 1.0's revision holds at +1.4 ps at the fast corner, on a path whose clock gate an ECO round delayed by one cell; that round acted on a figure read before the parasitics were in. The stages on `main` read the constraints with their parasitics and weigh hold before useful skew acts.
- Clean builds of release 1.0's files do not always repeat each other: the tree stage's `optimize_mirroring` can turn one cell differently from the same input (19,255 against 19,256 mirrored in runs 013 and 015; 17,737 against 17,738 in two builds of run 016's tree stage). The tree stage on `main` no longer runs it, and run 017's clean build repeated the build before it through global routing; no clean build of the flow on `main` has yet gone further.
- An ECO round can stop on `DRT-1231` on a pin that the round did not change (run 016, base). The round now runs again from its input in a new session with that instance's wires taken out, which routed run 016's base round clean on the second try (run 017); a retry in the same session had routed the whole block again and left 1,630 violations.
- The tree builder's wide branches (the row write branches of banks 0 and 3, 72 registers over about 100 um beside their SRAMs) put some of their registers 40 to 50 ps after others, which sets most of the spread at run 017's tree stage (55.7 and 66.6 ps).
- The leaf repetition of the tree stage acts on any buffer whose clock pins stay over 45 ps, and in run 017 it also repeated two of the centre tap's drivers and two tap buffers (centre and south) and moved the originals to their loads, so one centre tap driver stands 73 um from the tap; the three nets of the tap driver copies are outside the trunk spacing rule, whose name pattern does not match them.
- Setup and hold end within a few ps of zero, and the ECO rounds after the first exist because each round's routing moves what its repair closed on estimates.
- Two mutants survive and are argued equivalent in the bench (`u_bank3.clear_request` during initialization, and the count tree's at-least-9 term).
- The bench holds 12 runs, the most that `signoff` takes, so the revision's bench leaves out the base's `workload`, `solo` and three `random` seeds.

## Use

`make test` is the test command that CI runs, in two lanes side by side: the lock, design and bench checks, mutants and coverage with the four-state run and its failing case in one; the flow through detailed placement, the floorplan check on the placed database, on a spoiled copy and against a reference with a moved pin (both of which it must reject), the scan shift of the placed netlist with its two failing cases, and `signoff run --early` on the placed database in the other. Each step's log goes to `build/test/` and is printed, with the step's time, when both lanes have ended. A dry run of `.ci/run` on a clean clone with the two lanes (commit defe6c4), with an empty `HOME`, gave "test: 12 passed, 0 failed" in 15 minutes 44 seconds, while run 015's flow used the machine's other cores; the longer lane took 944 s (bench 256 s, mutants 379 s, coverage 306 s). A second dry run on 22cf521, with the machine otherwise idle, gave "test: 12 passed, 0 failed" in 16 minutes 27 seconds (longer lane 985 s: bench 299 s, mutants 370 s, coverage 315 s). CI passed earlier on 6ea4fc0 in 1,997 s with the steps one after another and without coverage. With the chains stitched branch by branch, a dry run on a clean clone of d987459, with an empty `HOME` while run 016's flows used the machine, gave "test: 12 passed, 0 failed" in 17 minutes 51 seconds.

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

Release 1.0 stays buildable from its tag, which stands on d35e1ae (run 015's record and `runs/signoff.csv`, and the README of that release): `git checkout v1.0` in a clean clone, an empty build folder, then the release procedure of that commit's README (`make signoff SIGNOFF_ARGS=--record`, then `signoff run` with `--release` on each configuration). Its flow files, scan stitching and clock tree are those of run 015.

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
