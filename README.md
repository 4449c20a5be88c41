# Derbylite-RA

Derbylite-RA is the repair analysis engine of a memory tester's fail processor. It takes fail words (region, row, column address and a 64-bit DQ fail mask) from the fail-capture block and counts fails on every row and bit-column of 16 repair regions of 1,024 by 1,024 cells. It flags must-repair lines within five cycles, and when a region closes it assigns the 4 spare rows and 8 spare columns by must-repair, most-repair and single matching. Solutions go to the host DMA on a 64-bit stream, and an AXI4-Lite slave holds spare counts, enables and status. The block is `derbylite_ra`, flat, in ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with 14 SRAM macros in a strip about five times taller than wide. Two revisions share its outline and pins: the base, and the revision with ECC allowance, in which a lone single-bit fail in a 128-bit codeword takes no spare while `CTRL.ECC` is set.

<img src="runs/020-base-final.png" width="120" alt="Routed layout of the base revision, release 1.2, run 020">

Base revision of release 1.2 (run 020), standard cells coloured by unit, SRAMs dark grey.

## Targets and results

Release 1.2 is tag v1.2. Run 020 built it from a clean clone of 9f618a3 (its flow files), and both revisions gave SIGNOFF PASS with `--record` and with `--release`. Release 1.1 stays on tag v1.1 (218641c) and release 1.0 on v1.0 (d35e1ae). Figures are at the slow corner and read base / revision with ECC allowance. Timing, power and drop use the SRAMs' typical-only views, so they are estimates. The [release notes](doc/release_notes.rst) give releases 1.0 and 1.1 beside these, and run 020's record the reports.

| Target | Specification | 1.2 (run 020, 9f618a3) |
|---|---|---|
| Setup, hold at 850 MHz, all corners and modes | 0 ps, extracted, 5% OCV | +25.4 / +22.3 ps, +4.6 / +6.3 ps |
| Fail words, flag latency, assignments | at least 500 a kcycle, at most 5 cycles, 1,000 a kcycle | 500, 5, 1,000 in both |
| Cells, synthesized and routed | about 49,000 | 45,744 / 46,611, 54,022 / 55,689 |
| Utilization at the floorplan, without / with spare cells | 51%, revision about 55% | 50.71% and 51.07% / 51.47% and 51.83% |
| Spare cells: reach, share of routed standard cells | every cell within 30 um of a group, at most 3% | 29.5 um, 378 cells, 0.70% / 0.68% |
| Outline and every pin of the revision | the base's | `frozen` 3 of 3 |
| SLVT share | at most 32% | 16.2% / 16.5% |
| Static IR drop, worst rail | 2.5% | 0.53% / 0.62% |
| Clock pin slew at TT | 60 ps | 44.5 / 45.1 ps |
| DRC and LVS, mutants, coverage | no error beyond a stock block's, 26 of 30 and 14 of 20, 90% | pass, 28 of 30 and 20 of 20, 99.4% of lines in both |
| `clk` insertion, mean | 475 ps derived | 444.8 / 459.2 ps: met |
| Spread over register clock pins | 60 ps | 82.4 / 101.1 ps: missed |
| SRAM lead over its input registers, least | 30 to 70 ps | 34.4 / 37.4 ps: met |
| Power, clock power | below 1.0's | 97.19 / 97.00 mW, 3.70 / 3.94 mW: missed (spare cells: 0.20 uW leakage) |
| `signoff` | SIGNOFF PASS | PASS in both, with `--record` and `--release` |

## Status

Closed in release 1.2: spare cells in both revisions (placed at the floorplan, held by the floorplan check, listed in the views), the metal-only change check (`make metal-only`), and the transfer rule between `clk` and `axi_clk` with its run in both phases (DR-29). Both revisions are SIGNOFF PASS, and the project's own scripts pass on both final layouts except the clock report, which misses the spread, so the design is not signed off in full by the requirements' measure. `signoff/pending` lists `clock_spread` and `clock_power` with best figures, attempts and causes, and keeps `sram_lead`, which run 020 met. Open: no metal-only fix has yet been made with the spare cells, and the base's hold slack is 2.6 ps below release 1.1's (traced in run 020's record). The [release notes](doc/release_notes.rst) give each release, the known weaknesses and the release procedure.

## Use

`make test` is the test command that CI runs (`.ci/run` calls `make test`). A dry run of `.ci/run` on a clean clone of v1.2 (b52e1d1) with an empty `HOME` gave "test: 15 passed, 0 failed" in 12 minutes 13 seconds. Stages rerun only when the content of their inputs changes.

| Target | What it does |
|---|---|
| `make test` | the CI test in two lanes, one with lock, design, bench, mutants, coverage, the four-state and transfer runs, the other with the flow to detailed placement, the floorplan checks, scan runs and `signoff run --early` (logs in `build/test/`) |
| `make bench`, `mutants`, `coverage` | `signoff run --only lock,design,bench`, and the other two checks alone |
| `make four-state`, `four-state-bad` | no output unknown after reset (Icarus), and the run without resets, which must fail |
| `make synth`, `floorplan`, `place-global`, `place`, `cts`, `route-global`, `route`, `eco`, `final` | one flow stage each, in `build/flow`, up to `6_final.gds` |
| `make check-floorplan`, `check-floorplan-bad`, `check-places-bad`, `check-spare-bad` | floorplan, spare cell and scan targets on the placed database, and three cases that must fail |
| `make spare-plan`, `spare-leakage` | the spare cell plan `flow/spare_cells.txt` from the placed database, and the spare cells' leakage on the final layout |
| `make metal-only`, `metal-only-bad` | the metal-only change check of two final layouts (`METAL_A_*` against `METAL_B_*`), and four GDS copies that must fail |
| `make transfer`, `transfer-bad` | the block in mid-traffic with `axi_clk` on each `clk` phase, and the run with the settings one edge late, which must fail |
| `make scan-shift`, `scan-shift-bad`, `scan-enable-bad` | every chain shifted in the placed netlist, and two runs that must fail |
| `make early` | `signoff run --early` on the placed database |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/flow/views` |
| `make clock-report`, `clock-report-bad` | the final layout's clock against its targets, and a spoiled copy that must fail |
| `make stage-figures`, `stage-compare`, `stage-compare-bad` | each stage's figures, their comparison with an earlier build's, and a changed copy that must fail |
| `make picture`, `clock-picture` | layout and clock distribution pictures |
| `make ecc-src`, `ecc-bench` | the revision's patched sources in `build/ecc/src`, and its bench |
| `REVISION=ecc` | any flow or check target for the revision, in `build/ecc/flow` |
| `make signoff` | both revisions to GDS and views, then `signoff` and the project's own scripts on each final layout |
| `make signoff SIGNOFF_ARGS=--record` | the same, renewing `runs/signoff.csv`, as the first step of a release |

## Tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`)
- Yosys with `read_slang`
- Verilator and Icarus Verilog
- KLayout, with its Python module in `PYTHON_EXE` for the metal-only check, Python 3, GNU make and GNU patch
