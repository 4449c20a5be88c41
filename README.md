# Derbylite-RA

Derbylite-RA is the repair analysis engine of a memory tester's fail processor. It takes fail words (region, row, column address and a 64-bit DQ fail mask) from the fail-capture block and counts fails on every row and bit-column of 16 repair regions of 1,024 by 1,024 cells. It flags a line must-repair when its count exceeds the spares left in the other direction, five cycles after the word's acceptance (the waiting words of the revision with ECC allowance wait for their partner), and when a region closes it assigns the 4 spare rows and 8 spare columns by must-repair, most-repair and single matching. Solutions go to the host DMA on a 64-bit stream, and an AXI4-Lite slave holds spare counts, enables and status. The block is `derbylite_ra`, flat, in ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with 14 SRAM macros in a strip about five times taller than wide. Two revisions share its outline and pins: the base, and the revision with ECC allowance, in which a lone single-bit fail in a 128-bit codeword takes no spare while `CTRL.ECC` is set.

<img src="runs/022-base-final.png" width="120" alt="Routed layout of the base, run 022"> <img src="runs/022-ecc-final.png" width="120" alt="Routed layout of the revision with ECC allowance, run 022">

Routed layouts of release 1.4, base and revision with ECC allowance (run 022).

## Targets and results

Release 1.4 is built but not signed off, and not tagged: run 022 laid out both revisions from RTL that flags must-repair lines against the spares left (specification, section Counters; cause 2 is never raised) and takes in metal revision 1's register changes (ID 0x4452_0101 and 0x4452_0102, OKAY for unmapped reads, `BUSY` over words in flight). Its sign-off of the base is SIGNOFF OPEN: every check passes but `goals`, where the sustained rate misses, as listed in `signoff/pending`. The revision's sign-off is SIGNOFF OPEN: every check passes but `goals`, where the sustained rate and the waiting words' latency miss, as listed in `signoff/pending`. The released design is still release 1.2 (tag v1.2, run 020; v1.1 and v1.0 stay). Metal revision 1 itself (release 1.3) was never released. See [run 022's record](runs/022-release-1.4.rst) and the [release notes](doc/release_notes.rst).

| Figure (run 022) | Base | Revision with ECC allowance |
|---|---|---|
| Setup at SS / hold at FF (sign-off) | +19.7 / +6.8 ps | +17.8 / +4.8 ps |
| Power, clock power | 97.05 mW, 3.81 mW | 97.25 mW, 3.93 mW |
| IR drop | 0.51% | 0.56% |
| Placed cells (taps and fill aside), SLVT | 57,389, 15.4% | 58,412, 15.0% |
| Utilization at the floorplan | 52.36% | 53.63% |
| Clock latency / skew (sign-off) | 426.4 / 87.5 ps | 418.6 / 96.8 ps |
| `axi_clk` window at the pins | 44.2 ps before to 14.8 ps after `clk` | 20.3 ps before to 59.6 ps after |

The block allows `axi_clk` at its pin from 20.3 ps before to 14.8 ps after `clk`'s in both revisions (integration notes, section Timing budgets).

Two targets of the requirements are missed and listed in `signoff/pending` (bench runs of run 022; the base's sign-off reads the same):

| Sustained fail words a kcycle, one solver | about 19 words a session | about 40 | about 100 | about 250 |
|---|---|---|---|---|
| Base | 106.5 | 206.5 | 500 | 500 |
| Revision with ECC allowance, `CTRL.ECC` set | 262.4 | 416.0 | 500 | 500 |

- One word every two cycles (500 a kcycle) holds only on long sessions: a closed region reopens only after the solver has read its lists, and a short session keeps the one solver busy for about 176 cycles.
- The flag latency is 5 cycles for every word except the waiting words of the revision with ECC allowance, which wait for their partner: 75 cycles in the revision's workload, and without bound, since the interface allows any pause between partners.

## Status

Closed: must-repair flags against the spares left in RTL, model, bench (counter cases 1 to 4 in `review_flags` fail on the earlier design and pass) and documents; the register changes of metal revision 1 in the RTL; both revisions laid out again with the revision's outline, pins and macro places equal to the base's (`frozen` 3 of 3, floorplan check); the rate and latency measured as the requirements state them; the window of `axi_clk` against `clk`; `BUSY` over a working solver (DR-57 closed, no fix needed); the figures of the line queue, the solver, `INIT_DONE`, partners across a reset and `repairable`.

Open: the sustained rate on short sessions and the revision's waiting-word latency (both missed, above);  the clock report's misses (`clock_spread` 93.0 / 103.3 ps, `sram_lead`, `clock_power` 97.05 mW with 3.81 mW of clock, `standard_cells` 57,389 / 58,412 against release 1.0's counts), DR-49 (a waiting word keeps `BUSY` at 1) and DR-56. The unit benches in `tb/unit` date from the first RTL; no target runs them, and they no longer match the counter bank, the classifier and the register map. `--release` was not run, since the goals are open.

## Use

`make test` is the test command that CI runs (`.ci/run` calls `make test`). A CI dry run on d9b0726 (the code of this release; later commits change documents, records, pending rows and the crossing report only) gave 15 passed, 0 failed in 31 minutes beside the layout run. Stages rerun only when the content of their inputs changes.

| Target | What it does |
|---|---|
| `make test` | the CI test in two lanes, one with lock, design, bench, mutants, coverage, the four-state and transfer runs, the other with the flow to detailed placement, the floorplan checks, scan runs and `signoff run --early` (logs in `build/test/`) |
| `make bench`, `mutants`, `coverage` | `signoff run --only lock,design,bench`, and the other two checks alone |
| `make four-state`, `four-state-bad` | no output unknown after reset (Icarus), and the run without resets, which must fail |
| `make synth`, `floorplan`, `place-global`, `place`, `cts`, `route-global`, `route`, `eco`, `final` | one flow stage each, in `build/flow`, up to `6_final.gds` |
| `make check-floorplan`, `check-floorplan-bad`, `check-places-bad`, `check-spare-bad` | floorplan, spare cell and scan targets on the placed database, and three cases that must fail |
| `make spare-plan`, `spare-leakage` | the spare cell plan `flow/spare_cells.txt` from the placed database, and the spare cells' leakage on the final layout |
| `make metal-only`, `metal-only-bad` | the metal-only change check of two final layouts (here a revision's final layout against itself), and five GDS copies that must fail |
| `make transfer`, `transfer-bad` | the block in mid-traffic with `axi_clk` on each `clk` phase, and the run with the settings one edge late, which must fail |
| `make scan-shift`, `scan-shift-bad`, `scan-enable-bad` | every chain shifted in the placed netlist, and two runs that must fail |
| `make early` | `signoff run --early` on the placed database |
| `make views` | GDS, LEF, Liberty, netlist, SPEF, SDC and the spare cell listing in `build/flow/views` |
| `make clock-report`, `clock-report-bad` | the final layout's clock against its targets, and a spoiled copy that must fail |
| `make crossing-slack`, `crossing-slack-bad` | the worst setup and hold slack between `clk` and `axi_clk` at each corner of the final layout, one session a corner, and the window of `axi_clk` against `clk` at the pins that they allow; a corner without its hold line must fail |
| `make stage-figures`, `stage-compare`, `stage-compare-bad` | each stage's figures, their comparison with an earlier build's, and a changed copy that must fail |
| `make picture`, `clock-picture` | layout and clock distribution pictures |
| `make ecc-src`, `ecc-bench` | the revision's patched sources in `build/ecc/src`, and its bench |
| `REVISION=ecc` | any flow or check target for the revision |
| `make signoff` | both revisions to GDS and views, then `signoff` and the project's own scripts on both |
| `make signoff SIGNOFF_ARGS=--record` | the same, renewing `runs/signoff.csv`, as the first step of a release |

Metal revision 1 of release 1.2's layouts (`eco/metal1`, `flow/scripts/metal_*`, the `metal*` targets and `signoff/derbylite_ra_metal1.toml`, `signoff/derbylite_ra_ecc_metal1.toml`) stays in the tree but builds only at commit b4a7511 (`make metal REVISION=metal1` or `ecc_metal1` there); its register changes are in `rtl/` since release 1.4, and neither `make test` nor `make signoff` runs it.

## Tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`)
- Yosys with `read_slang`
- Verilator and Icarus Verilog
- KLayout, with its Python module in `PYTHON_EXE` for the metal-only check, Python 3, Tcl, GNU make and GNU patch
