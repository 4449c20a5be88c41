# Derbylite-RA

Derbylite-RA is the repair analysis engine of one device under test in a memory tester's fail processor. It takes fail words (region, row, column address and a 64-bit DQ fail mask) from the fail-capture block, keeps saturating fail counts for every row and bit-column of 16 repair regions of 1,024 by 1,024 cells, flags must-repair lines within five cycles, and, when a region closes, assigns its 4 spare rows and 8 spare columns by must-repair, most-repair and single matching. Solutions leave on a 64-bit stream to the host DMA. An AXI4-Lite slave holds the spare counts, enables and status. The block is ASAP7 at 850 MHz (SS, 0.63 V, 100 C), implemented flat as `derbylite_ra` with 14 SRAM macros, in a strip about five times taller than wide.

![Routed layout of run 009](runs/009-final.png)

Routed layout of run 009: standard cells coloured by unit (counter banks in blues and greens, classifier red, solver orange), SRAMs dark grey.

## Targets and results

The design is **not signed off**. The whole `signoff run` of run 009 on the routed base revision gave SIGNOFF FAIL: 23 checks passed, setup missed by 5.8 ps (listed), clock and data slew missed on a few pins, and `structure` and `crossings` failed because the configuration lacked the constant outputs, unread inputs and the fixed phase of `axi_clk` to `clk`. Those entries were added after the run, and `signoff run --only structure,crossings` on the same layout then passed. Each open miss is listed in `signoff/pending` with its figure. RTL is frozen at commit e9a09dd (see below).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, extracted, 5% OCV | setup -5.8 ps on 4 endpoints (TNS -12.2 ps); hold met at SS, TT and FF (+2.0 ps worst) | 009, 32a3cf9 |
| Fail word rate | at least 500 a kcycle | 500 | bench `workload`, 009, 32a3cf9 |
| Fail word to must-repair flag | at most 5 cycles | 5 | bench `workload`, 009, 32a3cf9 |
| Spare assignments while matching | 1,000 a kcycle per solver | 1,000 | bench `solo`, 009, 32a3cf9 |
| Cells | about 49,000 (ceiling 98,000) | 46,052 synthesized; 56,884 routed, without taps and fill | 009, 32a3cf9 |
| Solvers | 1 to 3, nearest 49,000 cells | 1 | 001, 2872a6d |
| Base utilization | 51% | 50.97% at the floorplan; 61.78% routed (cells without fill over the core less macros) | 009, 32a3cf9 |
| Outline | five times taller than wide | core 70.47 x 352.08 um, die 74.79 x 356.40 um (26,655 um2), frozen | 009, 32a3cf9 |
| SLVT share | at most 32% of cells | 14.9% routed | 009, 32a3cf9 |
| Signal routing | M1 to M7 | M2 to M7 with M1 for pin access, no overflow, no router violation; `routing` and `drc` pass | 009, 32a3cf9 |
| Static IR drop | 2.5% per rail, 4 mW an SRAM | 0.46% (3.2 mV) at 97.0 mW | 009, 32a3cf9 |
| Clock slew and electrical limits | 60 ps on clock pins, Liberty's 320 ps on data | clock 306 ps at 13 of 8,952 pins; data 359 ps at 2 pins | 009, 32a3cf9 |
| DRC and LVS | no error beyond a stock block's | pass (LVS traces metal to the cells' pins; the kit has no LVS deck) | 009, 32a3cf9 |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | 009, 32a3cf9 |
| Coverage | 90% of lines and branches | 99.4% and 98.0% | 009, 32a3cf9 |
| No output unknown after reset | four-state simulation | 300 of 300 cycles | 009, 32a3cf9 |
| Scan | 8 balanced chains, shifted through | 8 chains of 1,118 or 1,119 flops, all 8 shift in the final netlist | 009, 32a3cf9 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; structure and crossings failed on configuration and pass since (see above); clocks, electrical and slack are open | 009, 32a3cf9 |

Timing figures rest on the SRAMs' typical-only timing views with a 10% derate, so they are estimates.

## RTL freeze

The RTL is frozen at commit e9a09dd, after the changes that the second review of the plan called for (DR-15 to DR-19). The freeze fixes the outline of both revisions: die 74.79 x 356.40 um (26,655 um2), core 70.47 x 352.08 um (24,811 um2), with the 14 SRAMs at the places that `flow/scripts/macro_place.tcl` gives them. Later RTL changes need a reason from a report, a review or a failing test.

## Status

Closed: the specification (`doc/`), the reference model, the full RTL with one solver, the self-checking testbench (11 runs), mutants, coverage, constraints by mode, synthesis, floorplan with scan swap, macro and pin placement, power grid, taps, scan stitching into 8 chains, placement, the clock tree with its SRAM skew, global and detailed routing, the routed-database ECO stage, fill, GDS, the hand-off views, the floorplan check (with the SLVT share and the routed utilization), the four-state run after reset, the scan shift through every chain, and the whole sign-off run on the routed database.

Open, each listed in `signoff/pending`:
- setup: 5.8 ps short on four endpoints from the classifier's bank select to bank 1's column-counter SRAM, after the ECO stage's setup repair stopped on RSZ-0074 (run 009);
- clock slew: 306 ps at 13 of 8,952 clock pins against 60 ps, not yet traced;
- data slew: 359 ps and 322 ps on two pins against 320 ps, which the ECO stage does not repair;
- the revision with ECC allowance (its rules and test plan are in the specification).

Known weaknesses:
- One solver gives 46,052 synthesized cells and 56,884 in the final layout (taps and fill aside), over the planned 49,000. With one solver a session with many stored fails keeps the solver busy for several hundred cycles, so the sustained workload uses sessions of 150 to 350 words; closing sessions faster makes words for closed regions wait at the port.
- Three mutants survive (run 009): `u_bank3.clear_request` stuck at 0, which no input can show (run 004), the bank-0 covered-column test stuck at 1, and a node deep in bank 3's count tree. No test has been found that shows the last two.
- The counter banks' classification cycle is the worst path after routing (`held_mask` or `column_word` to `result_stored`), and bank 0, the farthest from the classifier, is the worst of the four.

## Use

`make test` is the test command that CI runs: the lock, design and bench checks, mutants, the four-state run and its failing case, the scan shift of the placed netlist and its failing case, the flow through detailed placement, the floorplan check on the placed database and on a spoiled copy (which it must reject), and `signoff run --early` on the placed database.

| Target | Result |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | those checks alone |
| `make four-state`, `make four-state-bad` | Icarus run with no output unknown after reset, and the same run without resets, which must fail |
| `make synth`, `make floorplan`, `make place-global`, `make place` | `build/flow/1_synth.v`, `2_floorplan.odb`, `3_place_global.odb`, `3_place.odb` |
| `make scan-shift`, `make scan-shift-bad` | every scan chain shifted in the placed netlist, and the same run with `scan_en` low, which must fail |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan and scan targets on the placed database, and the spoiled case |
| `make early` | `signoff run --early` on `build/flow/3_place.odb` |
| `make cts`, `make route-global`, `make route`, `make eco`, `make final` | `4_cts.odb`, `5_1_grt.odb`, `5_2_route.odb`, `5_3_eco.odb`, `6_final.odb` and `6_final.gds` |
| `make views` | GDS, abstract LEF, Liberty at both corners, netlist, SPEF and SDC in `build/flow/views` |
| `make picture` | `build/flow/reports/3_place.png`; with `PICTURE_STAGE=6_final` the routed layout |
| `make signoff` | the flow to GDS and the views, the whole sign-off run, and the project's own scripts on the final layout (scan shift, routed utilization, four-state run) |

Stages rerun only when the content of their inputs changes. Tools needed: `signoff` (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `sram/` | simulation models of the four SRAM macros |
| `model/` | reference model |
| `tb/` | top-level testbench, model self-check, unit benches, four-state and scan shift benches, clock gate models |
| `flow/` | ORFS synthesis settings, constraints by mode, the project's OpenROAD stages |
| `scripts/` | floorplan check, scan netlist, layout picture |
| `signoff/` | locked limits, configuration, open items |
| `runs/` | run table and run records |
| `tests/cases/` | the spoiled floorplan for the floorplan check |
