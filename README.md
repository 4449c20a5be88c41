# Derbylite-RA

Derbylite-RA is the repair analysis engine for one device under test in a memory tester's fail processor. It takes fail words (region, row, column address and a 64-bit DQ fail mask) from the fail-capture block and counts fails on every row and bit-column of 16 repair regions of 1,024 by 1,024 cells. It flags must-repair lines within five cycles, and when a region closes it assigns the 4 spare rows and 8 spare columns by must-repair, most-repair and single matching. Solutions go to the host DMA on a 64-bit stream, and an AXI4-Lite slave holds spare counts, enables and status. The block is `derbylite_ra`, flat, in ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with 14 SRAM macros in a strip about five times taller than wide. Two revisions share its outline and pins: the base, and the revision with ECC allowance, in which a lone single-bit fail in a 128-bit codeword takes no spare while `CTRL.ECC` is set.

<img src="runs/019-base-final.png" width="120" alt="Routed layout of the base revision, release 1.1, run 019">

Base revision of release 1.1 (run 019), standard cells coloured by unit, SRAMs dark grey.

## Targets and results

Release 1.1 is tag v1.1 (218641c). Run 019 built it from the flow files of 7a1e027, and sign-off ran on 5809d9e, which changes only `signoff/pending` and documents. Figures are at the slow corner and read base / revision with ECC allowance. Timing, power and drop use the SRAMs' typical-only views, so they are estimates. [Release notes](doc/release_notes.rst) give release 1.0's figures beside these.

| Target | Specification | 1.1 (run 019, 7a1e027) | 1.2 (run 020) |
|---|---|---|---|
| Setup, hold at 850 MHz, all corners and modes | 0 ps, extracted, 5% OCV | +17.3 / +19.1 ps, +7.2 / +6.6 ps | pending |
| Fail words, flag latency, assignments | at least 500 a kcycle, at most 5 cycles, 1,000 a kcycle | 500, 5, 1,000 in both | pending |
| Cells, synthesized and routed | about 49,000 | 45,744 / 46,611, 53,764 / 55,432 | pending |
| Utilization at the floorplan | 51%, revision about 55% | 50.71% / 51.47% (revision set to 52%) | pending |
| Outline and every pin of the revision | the base's | `frozen` 3 of 3 | pending |
| SLVT share | at most 32% | 16.2% / 16.7% | pending |
| Static IR drop, worst rail | 2.5% | 0.49% / 0.65% | pending |
| Clock pin slew at TT | 60 ps | 44.7 / 39.6 ps | pending |
| DRC and LVS, mutants, coverage | no error beyond a stock block's, 26 of 30 and 14 of 20, 90% | pass, 28 of 30 and 20 of 20, 99.4% of lines in both | pending |
| `clk` insertion, mean | 475 ps derived | 427.8 / 448.9 ps: met | pending |
| Spread over register clock pins | 60 ps | 84.1 / 138.1 ps: missed | pending |
| SRAM lead over its input registers, least | 30 to 70 ps | 27.3 / 18.3 ps: missed | pending |
| Power, clock power | below 1.0's | 97.14 / 96.97 mW, 3.65 / 3.90 mW: missed | pending |
| `signoff` | SIGNOFF PASS | PASS in both, with `--record` and `--release` | pending |

## Status

Closed: the RTL with one solver, its testbench and reference model, the flow to GDS and the hand-off views of both revisions, the clock distribution of release 1.1, and sign-off of both revisions as release 1.1. The project's own scripts pass on both final layouts except the clock report, which misses the three targets marked above. They stand in `signoff/pending` under their own keys with best figures, attempts and causes: `clock_spread`, `clock_power` and `sram_lead`. The review finding DR-29 (no transfer rule between `clk` and `axi_clk`) is open. What each release closed, the known weaknesses and the release procedure are in the [release notes](doc/release_notes.rst).

Release 1.2 is in progress. It adds spare cells for metal-only changes in both revisions, placed at the floorplan and held by the floorplan check, a check that a change touches metal only, and the transfer rule between the clocks (DR-29) with its simulation. Its figures read "pending" until its release run.

## Use

`make test` is the test command that CI runs (`.ci/run` calls `make test`). Stages rerun only when the content of their inputs changes.

| Target | What it does |
|---|---|
| `make test` | the CI test in two lanes, one with lock, design, bench, mutants, coverage and the four-state runs, the other with the flow to detailed placement, the floorplan checks, scan runs and `signoff run --early` (logs in `build/test/`) |
| `make bench`, `mutants`, `coverage` | `signoff run --only lock,design,bench`, and the other two checks alone |
| `make four-state`, `four-state-bad` | no output unknown after reset (Icarus), and the run without resets, which must fail |
| `make synth`, `floorplan`, `place-global`, `place`, `cts`, `route-global`, `route`, `eco`, `final` | one flow stage each, in `build/flow`, up to `6_final.gds` |
| `make check-floorplan`, `check-floorplan-bad`, `check-places-bad` | floorplan and scan targets on the placed database, and two cases that must fail |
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
- KLayout, Python 3, GNU make and GNU patch
