# Derbylite-RA

Derbylite-RA is the repair analysis engine of one device under test in a memory tester's fail processor. It takes fail words (region, row, column address and a 64-bit DQ fail mask) from the fail-capture block, keeps saturating fail counts for every row and bit-column of 16 repair regions of 1,024 by 1,024 cells, flags must-repair lines within five cycles, and, when a region closes, assigns its 4 spare rows and 8 spare columns by must-repair, most-repair and single matching. Solutions leave on a 64-bit stream to the host DMA. An AXI4-Lite slave holds the spare counts, enables and status. The block is ASAP7 at 850 MHz (SS, 0.63 V, 100 C), implemented flat as `derbylite_ra` with 14 SRAM macros, in a strip about five times taller than wide.

![Placement of run 005](runs/005-place.png)

Placement of run 005: standard cells coloured by unit (counter banks in blues and greens, classifier red, solver orange), SRAMs dark grey.

## Targets and results

The design is **not signed off**. The flow is complete through detailed placement; the clock tree has been built (run 007) but hold is 52 ps short on scan links, and routing, the power grid's drop and the whole sign-off run are open (`signoff/pending`). RTL freeze is not declared.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS | placed slow-corner WNS +20.2 ps, TNS 0, ideal clocks (estimate) | 005, ed3ac73 |
| Fail word rate | at least 500 a kcycle | 500 | bench `workload`, bfa5b27 |
| Fail word to must-repair flag | at most 5 cycles | 5 | bench `workload`, bfa5b27 |
| Spare assignments while matching | 1,000 a kcycle per solver | 1,000 | bench `solo`, bfa5b27 |
| Cells | about 49,000 (ceiling 98,000) | 52,816 synthesized, 58,680 placed | 005, ed3ac73 |
| Solvers | 1 to 3, nearest 49,000 cells | 1 | 001, 2872a6d |
| Base utilization | 51% | 51.00% at the floorplan | 005, ed3ac73 |
| Outline | five times taller than wide | core 73.60 x 368.01 um, die 77.92 x 372.33 um | 005, ed3ac73 |
| SLVT share | at most 32% of cells | 15.3% | 005, ed3ac73 |
| Signal routing | M1 to M7 | global route on M2 to M7 with no overflow; detailed routing not run | 007, ed3ac73 |
| Static IR drop | 2.5% per rail, 4 mW an SRAM | not analysed | |
| Setup and hold | every mode, slow and fast corner, extracted | not routed; after the clock tree and capped repair: slow WNS +11.6 ps, hold -38.8 ps slow and -51.9 ps fast; after global route -115.3 ps | 007, ed3ac73 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | 004, bfa5b27 |
| Coverage | 90% of lines and branches | 99.2% and 98.4% | `make coverage`, ee47a34 |
| No output unknown after reset | four-state simulation | 300 of 300 cycles | 005, ed3ac73 |
| Scan | 8 balanced chains, shifted through | 1,399 and 7 x 1,400 flops, all 8 shift in the placed netlist | 006, ed3ac73 |

Timing figures rest on the SRAMs' typical-only timing views with a 10% derate, so they are estimates.

## Status

Closed: the specification (`doc/`), the reference model, the full RTL with one solver, the self-checking testbench (11 runs), mutants, constraints by mode, synthesis, floorplan with scan swap, macro and pin placement, power grid, taps, scan stitching into 8 chains, global and detailed placement with timing repair, the floorplan check (with the SLVT share), the four-state run after reset, the scan shift through every chain of the placed netlist, coverage, and the early sign-off on the placed database.

Open, each listed in `signoff/pending`:
- hold repair after the clock tree, routing, antenna repair, fill, GDS and the final netlist. The clock tree stage (`make cts`) builds the trunks, the register tree and the SRAMs' useful skew (31 to 61 ps ahead of their input registers), but hold repair stops at its cap with scan links 52 ps short at the fast corner (run 007), and global route ran its first pass with no overflow; the later stages (`make route-global`, `make route`, `make final`) are written and have not run;
- the whole `signoff run` and every check that needs the routed database;
- the revision with ECC allowance.

Known weaknesses:
- One solver overshoots the planned 49,000 cells by about 20% (run 001). With one solver a session with many stored fails keeps the solver busy for several hundred cycles, so the sustained workload uses sessions of 150 to 350 words; closing sessions faster makes words for closed regions wait at the port.
- Status cause 2 (must-repair columns beyond the spares) cannot arise from the classification rules, so its logic in the banks is never exercised.
- Two mutants survive in the counter banks (run 004). No input can show either, for the reasons given there.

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
| `make cts`, `make route-global`, `make route`, `make final` | `4_cts.odb`, `5_1_grt.odb`, `5_2_route.odb`, `6_final.odb` and `6_final.gds`; not yet run to the end |
| `make picture` | `build/flow/reports/3_place.png` |
| `make signoff` | the whole sign-off run |

Stages rerun only when the content of their inputs changes. Tools needed: `signoff` (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Python 3 and GNU make.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `sram/` | simulation models of the four SRAM macros |
| `model/` | reference model |
| `tb/` | top-level testbench, model self-check, unit benches |
| `flow/` | ORFS synthesis settings, constraints by mode, the project's OpenROAD stages |
| `scripts/` | floorplan check, placement picture |
| `signoff/` | locked limits, configuration, open items |
| `runs/` | run table and run records |
| `tests/cases/` | the spoiled floorplan for the floorplan check |
