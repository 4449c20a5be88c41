# Derbylite-RA

Derbylite-RA is the repair analysis engine of one device under test in a memory tester's fail processor. It takes fail words (region, row, column address and a 64-bit DQ fail mask) from the fail-capture block, keeps saturating fail counts for every row and bit-column of 16 repair regions of 1,024 by 1,024 cells, flags must-repair lines within five cycles, and, when a region closes, assigns its 4 spare rows and 8 spare columns by must-repair, most-repair and single matching. Solutions leave on a 64-bit stream to the host DMA. An AXI4-Lite slave holds the spare counts, enables and status. The block is ASAP7 at 850 MHz (SS, 0.63 V, 100 C), implemented flat as `derbylite_ra` with 14 SRAM macros, in a strip about five times taller than wide.

![Routed layout of run 010](runs/010-final.png)

Routed layout of run 010: standard cells coloured by unit (counter banks in blues and greens, classifier red, solver orange), SRAMs dark grey.

## Targets and results

The base revision is **not signed off**. The closing run of the base revision (run 010, `make signoff-revision SIGNOFF_ARGS=--record` on the layout of b824960) gave **SIGNOFF OPEN**: 27 checks passed, and `clocks` is open on one register clock pin at 61.1 ps against 60 ps at the typical corner, listed in `signoff/pending`. Setup, hold, electrical, structure, crossings, DRC, LVS, power, IR and every function check passed in that run. The revision with ECC allowance is not signed off (see below).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, extracted, 5% OCV | setup +2.4 ps, hold +1.6 ps (sign-off, worst over SS, TT and FF and both modes) | 010, b824960 |
| Fail word rate | at least 500 a kcycle | 500 | bench `workload`, 010, b824960 |
| Fail word to must-repair flag | at most 5 cycles | 5 | bench `workload`, 010, b824960 |
| Spare assignments while matching | 1,000 a kcycle per solver | 1,000 | bench `workload`, 010, b824960 |
| Cells | about 49,000 (ceiling 98,000) | 45,744 synthesized; 50,456 placed and 55,574 routed, taps and fill aside (53,697 and 58,815 with taps) | 010, b824960 |
| Solvers | 1 to 3, nearest 49,000 cells | 1 | 001, 2872a6d |
| Base utilization | 51% | 50.71% at the floorplan (frozen outline); 60.75% routed (cells without fill over the core less macros) | 010, b824960 |
| Outline | five times taller than wide | core 70.47 x 352.08 um, die 74.79 x 356.40 um (26,655 um2), frozen; goal `die_area_um2` met | 010, b824960 |
| SLVT share | at most 32% of cells | 15.5% routed | 010, b824960 |
| Signal routing | M1 to M7 | M2 to M7 with M1 for pin access, no overflow, no router violation; `routing` and `drc` pass | 010, b824960 |
| Static IR drop | 2.5% per rail, 4 mW an SRAM | 0.43% on VDD and 0.46% on VSS (3.0 and 3.2 mV) at 96.8 mW | 010, b824960 |
| Clock slew and electrical limits | 60 ps on clock pins at TT, Liberty's 320 ps on data | clock slew 61.1 ps at 1 of 8,964 register clock pins (listed; run 009: 306 ps at 13); `electrical` passes (run 009: 359 ps at 2 data pins) | 010, b824960 |
| DRC and LVS | no error beyond a stock block's | pass (LVS traces metal to the cells' pins; the kit has no LVS deck) | 010, b824960 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 (the two survivors argued equivalent in the bench) | 010, b824960 |
| Coverage | 90% of lines and branches | 99.4% of lines and 98.0% of branches | 010, b824960 |
| No output unknown after reset | four-state simulation | 300 of 300 cycles, and the run without resets fails as it must | 010, b824960 |
| Scan | 8 balanced chains, shifted through | 8 chains of 1,119 or 1,120 flops; all 8 shift in the final netlist, with `scan_en` changing only while the clocks are stopped; the runs with `scan_en` low and with `scan_en` changed 1 ns ahead of an edge fail, as they must | 010, b824960 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, `clocks` open (one pin, listed); `frozen`, `antenna`, `rebuilt`, `levels`, `faults` and `record` not applicable (the run wrote `runs/signoff.csv`) | 010, b824960 |

Timing figures rest on the SRAMs' typical-only timing views with a 10% derate, so they are estimates. The run record is `runs/010-closure.rst`; its layout picture is above.

## Revision with ECC allowance

With `CTRL.ECC` set, a single-bit fail alone in its 128-bit codeword takes no spare, since the device corrects it. The rules (DR-20 to DR-24 of the design review) are in the specification, section Revision with ECC allowance, and the fail stream order that both revisions need is in the interface document. The revision is a late change: its RTL, model and bench changes are patches in `eco/ecc/`, which `make ecc-src` applies to a copy of the sources in `build/ecc/src`, so the base's files are unchanged. The base's bench runs that still apply and four new runs (`ecc_review`, `ecc_stalls`, `ecc_random`, `ecc_workload`) form its bench.

State of the revision (run 011, `runs/011-ecc-revision.rst`):

| Item | Result | Run, commit |
|---|---|---|
| Bench | 12 runs, 16 of 16 items pass; 500 fail words a kcycle, flag latency 5, 1,000 assignments a kcycle | `make ecc-bench`, f10c2b7 |
| Mutants, coverage | 28 of 30 and 20 of 20; 99.4% of lines, 98.1% of branches | signoff `--only`, 670c5f4 |
| Size | 46,625 synthesized cells against the base's 45,758 (+1.9%); 51.47% utilization on the base's core (target 52%; the requirements expected about 8% more logic and 55%) | 011, 0f399c2 |
| Frozen outline and pins | the floorplan check on the placed revision: outline, 14 macro places and orientations and every pin equal the base's | 011, 0f399c2 |
| Timing | placed +41.0 ps; after global routing and repair setup -58.5 ps (`u_bank0.spare_rows[0]` to `u_bank0.result_cause_columns`, a launch clocked 140 ps late), hold +4.6 ps | 011, 0f399c2 |

The revision is **not signed off**: its clock tree needs the same SRAM clock hookup work as the base's (three SRAMs clocked after their registers, 3,555 hold buffers), and detailed routing, the ECO stage, its views and its whole sign-off run (with the `frozen` comparison of outline, pins and pin order against the base's final database, in `signoff/derbylite_ra_ecc.toml`) have not run. `make signoff` runs them after the base.

## RTL freeze

The RTL is frozen at commit e9a09dd, after the changes that the second review of the plan called for (DR-15 to DR-19). The freeze fixes the outline of both revisions: die 74.79 x 356.40 um (26,655 um2), core 70.47 x 352.08 um (24,811 um2), with the 14 SRAMs at the places that `flow/scripts/macro_place.tcl` gives them. The flow takes this core size as given (`FLOW_CORE_SIZE`). Later RTL changes need a reason from a report, a review or a failing test; run 010 needed none, since the bank registers that it keeps apart are kept by a synthesis setting.

## Status

Closed: the specification (`doc/`), the reference model, the full RTL with one solver, the self-checking testbench (12 runs), mutants, coverage, constraints by mode (the scan enable timed as an input in shift), synthesis with each bank's pipeline valids kept apart from the classifier's bank selects, floorplan on the frozen outline with scan swap, macro and pin placement, power grid, taps, scan stitching into 8 chains, placement, the clock tree with its SRAM clock hookup and clock pin slew limit, global and detailed routing, two ECO rounds on the routed database, fill, GDS, the hand-off views of the base, the floorplan check (with the SLVT share, the routed utilization and the frozen places), the four-state run after reset, and the scan shift through every chain with its scan enable protocol check. The rules, RTL, model and bench of the revision with ECC allowance.

Open, each listed in `signoff/pending`:
- base, clock slew: one register clock pin at 61.1 ps against 60 ps at the typical corner (`u_bank3.write_row_address[1]`), on a wire-bound leaf net whose routing the ECO rounds lengthened after the first round's check (run 010);
- revision with ECC allowance: setup -58.5 ps after global routing (run 011); its detailed routing, ECO stage, views and whole sign-off run have not run.

Known weaknesses:
- The clock tree's insertion delay (547 ps mean at the slow corner) and spread (124 ps) miss the aims of 400 ps and 60 ps. The clock enters at the north edge and runs to mid-height before the tree starts, so bank 0, next to the clock pin, is clocked from the middle of the strip; a trunk with taps balanced for each bank is not built. 2,540 hold buffers went in at the tree stage (2,986 in run 009).
- The SRAM clock hookup takes the latest tree net within reach and does not give each SRAM a buffer of its own; in run 010 the bank 0 and bank 1 SRAMs shared one gate's delay cell and their clock pins had 86 to 89 ps of slew at the typical corner (SRAM clock pins are not among the register clock pins that `clocks` judges), and in run 011 three SRAMs were clocked after their registers.
- Setup and hold end within a few ps of zero (run 010), and the second ECO round exists because the first round's clock buffers and routing moved them.
- Two mutants survive and are argued equivalent in the bench (`u_bank3.clear_request` during initialization, and the count tree's at-least-9 term); the bank-0 covered-column mutant is now caught by `review_flags`.
- The bench holds 12 runs, the most that `signoff` takes, so the revision's bench leaves out the base's `workload`, `solo` and three `random` seeds.
- CI took about 32 minutes on a machine that was also running the flow, against an aim of 20.

## Use

`make test` is the test command that CI runs: the lock, design and bench checks, mutants, the four-state run and its failing case, the flow through detailed placement, the floorplan check on the placed database, on a spoiled copy and against a reference with a moved pin (both of which it must reject), the scan shift of the placed netlist with its two failing cases, and `signoff run --early` on the placed database. A clean clone of 1098435 passed it ("test: 11 passed, 0 failed") in about 32 minutes on a machine that was also running the flow; the later commits change the ECO stages, documents and records.

| Target | Result |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | those checks alone |
| `make four-state`, `make four-state-bad` | Icarus run with no output unknown after reset, and the same run without resets, which must fail |
| `make synth`, `make floorplan`, `make place-global`, `make place` | `build/flow/1_synth.v`, `2_floorplan.odb`, `3_place_global.odb`, `3_place.odb` |
| `make scan-shift`, `make scan-shift-bad`, `make scan-enable-bad` | every scan chain shifted in the placed netlist with a capture edge between clock stops, the same run with `scan_en` low, and a run that changes `scan_en` 1 ns ahead of a running edge; both must fail |
| `make check-floorplan`, `make check-floorplan-bad`, `make check-places-bad` | floorplan and scan targets on the placed database, the spoiled case, and the comparison of outline, macro places and pins against a reference with one pin moved |
| `make early` | `signoff run --early` on `build/flow/3_place.odb` |
| `make cts`, `make route-global`, `make route`, `make eco`, `make final` | `4_cts.odb`, `5_1_grt.odb`, `5_2_route.odb`, `5_3_eco.odb`, `6_final.odb` and `6_final.gds` |
| `make views` | GDS, abstract LEF, Liberty at both corners, netlist, SPEF and SDC in `build/flow/views` |
| `make picture` | `build/flow/reports/3_place.png`; with `PICTURE_STAGE=6_final` the routed layout |
| `make ecc-src`, `make ecc-bench` | the revision's sources in `build/ecc/src`, and its lock, design and bench checks |
| `REVISION=ecc` with any flow target | the same stage for the revision, in `build/ecc/flow` |
| `make signoff` | for the base and then the revision: the flow to GDS and the views, the whole sign-off run, and the project's own scripts on the final layout (scan shift, floorplan check with routed utilization and, for the revision, the base's outline, macro places and pins, four-state run); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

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
| `scripts/` | floorplan check, scan netlist, layout picture |
| `signoff/` | locked limits, configuration, open items |
| `runs/` | run table and run records |
| `eco/ecc/` | the revision with ECC allowance as patches to the RTL, model and bench, and its bench runs |
| `tests/cases/` | the spoiled floorplan and the moved pin for the floorplan check |
