# Derbylite-RA

Derbylite-RA is the repair analysis engine of a memory tester's fail processor. It takes fail words (region, row, column address and a 64-bit DQ fail mask) from the fail-capture block and counts fails on every row and bit-column of 16 repair regions of 1,024 by 1,024 cells. It flags must-repair lines within five cycles, and when a region closes it assigns the 4 spare rows and 8 spare columns by must-repair, most-repair and single matching. Solutions go to the host DMA on a 64-bit stream, and an AXI4-Lite slave holds spare counts, enables and status. The block is `derbylite_ra`, flat, in ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with 14 SRAM macros in a strip about five times taller than wide. Two revisions share its outline and pins: the base, and the revision with ECC allowance, in which a lone single-bit fail in a 128-bit codeword takes no spare while `CTRL.ECC` is set.

<img src="runs/021-ecc-metal1.png" width="120" alt="Revision with ECC allowance, metal revision 1, run 021">

Revision with ECC allowance, metal revision 1 (run 021): the spare cells that the change uses in red, on release 1.2's layout.

## Targets and results

The released design is still release 1.2 (tag v1.2, run 020; v1.1 and v1.0 stay). Release 1.3 (metal revision 1: ID metal revision, OKAY for unmapped reads, BUSY over words in flight) is not released. Run 021 (f0e2f16, clean clone) gave SIGNOFF PASS on both 1.2 configurations and on the revision's metal revision 1 (also with `--release`: setup +13.2 ps, hold +6.4 ps, 0 cells changed, 34 nets rerouted, base layers and M6/M7/V5/V6 unchanged), but the base's metal stage failed: its routing passes left rule faults after four passes. See [run 021's record](runs/021-release-1.3.rst) and the [release notes](doc/release_notes.rst).

## Status

Closed: the change is specified (specification, sections Busy status and Metal revision 1; interface document; integration notes), reviewed (DR-49 to DR-57), patched (`eco/metal1`), tested in both revisions' benches and the transfer bench, and made on spares for the revision. Open: the base's metal revision 1 (routing passes did not converge), DR-49, DR-56, DR-57, and the pending rows `clock_spread`, `clock_power`, `sram_lead` with run 020's figures.

## Use

`make test` is the test command that CI runs (`.ci/run` calls `make test`). A CI dry run on bd1b45e failed `transfer-bad`, which 82bdeb0 fixes; no dry run followed. Stages rerun only when the content of their inputs changes.

| Target | What it does |
|---|---|
| `make test` | the CI test in two lanes, one with lock, design, bench, mutants, coverage, the four-state and transfer runs, the other with the flow to detailed placement, the floorplan checks, scan runs, `signoff run --early`, and the bench and transfer runs of metal revision 1 (logs in `build/test/`) |
| `make bench`, `mutants`, `coverage` | `signoff run --only lock,design,bench`, and the other two checks alone |
| `make four-state`, `four-state-bad` | no output unknown after reset (Icarus), and the run without resets, which must fail |
| `make synth`, `floorplan`, `place-global`, `place`, `cts`, `route-global`, `route`, `eco`, `final` | one flow stage each, in `build/flow`, up to `6_final.gds` |
| `make metal REVISION=metal1` (or `ecc_metal1`) | metal revision 1 of the base (or the revision) on the spare cells of its 1.2 final layout, in `build/metal1/flow` (or `build/ecc_metal1/flow`), with the patched RTL's synthesis |
| `make metal1-src`, `metal1-bench`, `metal1-bench-ecc`, `transfer-metal1`, `transfer-bad-metal1` | the metal revision's patched sources, the bench of each revision, and its transfer run and failing case |
| `make check-floorplan`, `check-floorplan-bad`, `check-places-bad`, `check-spare-bad` | floorplan, spare cell and scan targets on the placed database, and three cases that must fail |
| `make spare-plan`, `spare-leakage` | the spare cell plan `flow/spare_cells.txt` from the placed database, and the spare cells' leakage on the final layout |
| `make metal-only`, `metal-only-bad` | the metal-only change check of two final layouts (a metal revision against its 1.2 layout), and four GDS copies that must fail |
| `make transfer`, `transfer-bad` | the block in mid-traffic with `axi_clk` on each `clk` phase, and the run with the settings one edge late, which must fail |
| `make scan-shift`, `scan-shift-bad`, `scan-enable-bad` | every chain shifted in the placed netlist, and two runs that must fail |
| `make early` | `signoff run --early` on the placed database |
| `make views` | GDS, LEF, Liberty, netlist, SPEF, SDC and the spare cell listing in `build/flow/views` |
| `make clock-report`, `clock-report-bad` | the final layout's clock against its targets, and a spoiled copy that must fail |
| `make stage-figures`, `stage-compare`, `stage-compare-bad` | each stage's figures, their comparison with an earlier build's, and a changed copy that must fail |
| `make picture`, `clock-picture` | layout and clock distribution pictures |
| `make ecc-src`, `ecc-bench` | the revision's patched sources in `build/ecc/src`, and its bench |
| `REVISION=ecc`, `metal1`, `ecc_metal1` | any flow or check target for the revision or a metal revision |
| `make signoff` | release 1.2's two revisions and their metal revisions to GDS and views, then `signoff` and the project's own scripts on all four |
| `make signoff SIGNOFF_ARGS=--record` | the same, renewing `runs/signoff.csv`, as the first step of a release |

## Tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`)
- Yosys with `read_slang`
- Verilator and Icarus Verilog
- KLayout, with its Python module in `PYTHON_EXE` for the metal-only check, Python 3, GNU make and GNU patch
