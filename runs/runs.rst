Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area um2
   * - 001 synthesis, SOLVERS 1 to 3
     - 2872a6d
     - synthesis
     -
     -
     -
     -
     -
     - 18,242 (one solver, macros included)
   * - 002 flow bring-up, two solvers
     - 2872a6d
     - detailed placement
     - +13.9
     - 0
     - -12.2
     - not routed
     - not routed
     - 10,616 cells
   * - 003 placement, one solver
     - 83bd9ef
     - detailed placement
     - +13.9
     - 0
     - -12.1
     - not routed
     - not routed
     - 8,552 cells, die 28,971
   * - 004 mutants and coverage
     - bfa5b27
     - RTL bench
     -
     -
     -
     -
     -
     -
   * - 005 placement after the four-state changes
     - ed3ac73
     - detailed placement
     - +20.2
     - 0
     - -12.1
     - not routed
     - not routed
     - 8,572 cells, die 29,012
   * - 006 scan shift
     - ed3ac73
     - placed netlist
     -
     -
     -
     -
     -
     -
   * - 007 first clock tree, capped hold repair
     - ed3ac73
     - clock tree
     - +11.6
     - 0
     - -38.8 slow, -51.9 fast
     - not routed
     - not routed
     - 9,297 cells (64,871)
   * - 007 global route, first pass
     - ed3ac73
     - global route, before repair
     - -115.3
     - -4,769
     - -43.2 slow, -61.1 fast
     - 0
     - not routed
     - 9,297 cells
   * - 008 first routed database, tree of run 007, no repair at global route
     - ed3ac73 tree, 1241928 route and fill
     - detailed route, GDS, layout sign-off checks
     - -97.3
     - -3,771
     - -63.5 slow, -64.7 fast
     - 0
     - 0 (router); deck clean on 61 windows
     - 9,297 cells (64,871)
   * - 009 clock tree, new RTL
     - 1241928
     - clock tree
     - +31.5
     - 0
     - +11.4 slow, +3.4 fast
     - not routed
     - not routed
     - 8,308 cells (59,030), die 26,655
   * - 009 global route
     - 1241928
     - global route, after repair
     - +1.7
     - 0
     - +12.3 slow, +3.9 fast
     - 0
     - not routed
     - 8,414 cells (59,961)
   * - 009 detailed route
     - 1241928
     - detailed route, extracted
     - -12.2
     - -45
     - +2.1 slow, -25.7 fast
     - 0
     - 0 (router)
     - 8,414 cells (59,961)
   * - 009 ECO, final, whole sign-off
     - 32a3cf9
     - GDS, whole sign-off run
     - -5.8
     - -12.2
     - +7.1 slow, +2.0 fast
     - 0
     - 0 (router and deck)
     - 8,337 cells (56,884), die 26,655
   * - 010 placement, bank selects kept apart
     - fa2c775
     - detailed placement
     - +44.3
     - 0
     - +12.3 slow, -12.2 fast
     - not routed
     - not routed
     - 7,595 cells (53,697), die 26,655
   * - 010 clock tree, SRAM clock hookup
     - 3dd77ab
     - clock tree
     - +36.3
     - 0
     - +10.2 slow, +4.0 fast
     - not routed
     - not routed
     - 8,226 cells (58,216)
   * - 010 global and detailed route, ECO
     - 3dd77ab, cda9bee
     - ECO stage, first whole sign-off run
     - +0.9
     - 0
     - +7.3 slow, +0.6 fast
     - 0
     - 0 (router)
     - 8,289 cells (58,811)
   * - 011 revision with ECC allowance
     - 0f399c2
     - global route, after repair
     - -58.5
     - -62
     - +5.9 slow, +4.6 fast
     - 0
     - not routed
     - 8,558 cells (61,250), die 26,655
   * - 010 clock buffers, second ECO round, closing sign-off
     - b824960
     - GDS, whole sign-off run (SIGNOFF OPEN, clocks)
     - +2.4
     - 0
     - +7.1 slow, +1.6 fast
     - 0
     - 0 (router and deck)
     - 8,291 cells (58,815), die 26,655
   * - 012 base, clock pin check on extracted nets, third ECO round, sign-off
     - 13ce7bf
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +2.4
     - 0
     - +7.2 slow, +3.9 fast
     - 0
     - 0 (router and deck)
     - 8,292 cells (58,826), die 26,655
   * - 012 revision with ECC allowance, routed, three ECO rounds
     - 13ce7bf
     - GDS, whole sign-off run (SIGNOFF OPEN, slack)
     - -1.6
     - -2
     - +14.8 slow, +4.0 fast
     - 0
     - 0 (router and deck)
     - 8,572 cells (61,379), die 26,655
   * - 012 revision with ECC allowance, fourth ECO round
     - 9bba594
     - ECO stage 5_6, taken out again
     - -2.1
     - -2
     - +14.8 slow, +4.0 fast
     - 0
     - 0 (router)
     - 8,572 cells (61,380)
   * - 013 base, one ``make signoff`` from a clean checkout
     - 58a50c4
     - GDS, whole sign-off run (SIGNOFF PASS; with ``--release`` SIGNOFF PASS)
     - +6.7
     - 0
     - +12.1 slow, +4.0 fast
     - 0
     - 0 (router and deck)
     - 8,298 cells (58,884), die 26,655
   * - 013 revision with ECC allowance, same run
     - 58a50c4
     - GDS, whole sign-off run (SIGNOFF OPEN, slack)
     - -0.3
     - -0.3
     - +14.8 slow, +4.0 fast
     - 0
     - 0 (router and deck)
     - 8,573 cells (61,379), die 26,655
   * - 014 base, useful skew in the later ECO rounds
     - fbf8884 (sign-off at 601188b)
     - GDS from 5_4_eco on, whole sign-off run (SIGNOFF PASS; with ``--release`` SIGNOFF PASS)
     - +7.4
     - 0
     - +12.1 slow, +4.0 fast
     - 0
     - 0 (router and deck)
     - 8,299 cells (58,890), die 26,655
   * - 014 revision with ECC allowance, same run
     - fbf8884 (sign-off at 601188b)
     - GDS from 5_4_eco on, whole sign-off run (SIGNOFF PASS; with ``--release`` SIGNOFF PASS)
     - +9.2
     - 0
     - +9.2 slow, +1.4 fast
     - 0
     - 0 (router and deck)
     - 8,579 cells (61,441), die 26,655
   * - 015 base, release 1.0 from an empty build folder
     - fe3900c (flow files of fbf8884)
     - GDS, whole sign-off run (SIGNOFF PASS; with ``--release`` SIGNOFF PASS)
     - +15.9
     - 0
     - +7.2 slow, +4.1 fast
     - 0
     - 0 (router and deck)
     - 8,296 cells (58,862), die 26,655
   * - 015 revision with ECC allowance, same run
     - fe3900c (flow files of fbf8884)
     - GDS, whole sign-off run (SIGNOFF PASS; with ``--release`` SIGNOFF PASS)
     - +9.2
     - 0
     - +9.2 slow, +1.4 fast
     - 0
     - 0 (router and deck)
     - 8,579 cells (61,441), die 26,655
   * - 016 base, clock distribution from the floorplan
     - 67faf7d to 317c7ad
     - first ECO round (stopped on DRT-1231, then 1,630 violations after a retry)
     - -4.3 routed, +4.6 after the round
     - -4.8 routed
     - +18.7 slow, -3.3 fast routed
     - 0
     - 0 after detailed routing
     - 56,955 cells routed (taps included), die 26,655
   * - 016 revision with ECC allowance, same run
     - 67faf7d to 317c7ad
     - GDS and views; sign-off without ``frozen`` and the RTL checks (SIGNOFF FAIL: ``clocks``, one port register)
     - +6.1
     - 0
     - +18.8 slow, +4.0 fast
     - 0
     - 0 (router)
     - 59,203 cells (55,962 without taps), die 26,655
   * - 017 base, second version of the clock distribution, release build
     - 66ef014
     - detailed routing, stopped after 19 passes at 201 violations (trunk rule of twice the width and spacing)
     - +25.2 at global routing
     - 0
     - +5.0 fast at global routing
     - 0
     - not finished
     - 56,841 cells after global routing (taps included), die 26,655
   * - 017 revision with ECC allowance, release build
     - 66ef014
     - detailed routing, stopped in its second pass
     - +11.0 at global routing
     - 0
     - +5.1 fast at global routing
     - 0
     - not finished
     - 58,118 cells after global routing (taps included), die 26,655
   * - 017 base, working build with the trunk rule on M4 to M7
     - b05226b
     - detailed routing, extracted
     - +7.3
     - 0
     - -4.6 slow, -3.4 fast
     - 0
     - 0 (router)
     - 56,995 cells (taps included), die 26,655
   * - 018 base, release build
     - 8eddecb
     - second ECO round, stopped when the work was landed
     - +22.4 after the first ECO round
     - 0
     - +18.0 slow, +3.5 fast after the first ECO round
     - 0
     - 0 (router)
     - 57,054 cells after the first ECO round (taps included), die 26,655
   * - 018 revision with ECC allowance, release build
     - 8eddecb
     - first ECO round, stopped on DRT-1231 in two tries and the third stopped by hand
     - -1.0 after detailed routing
     - -1.7
     - +10.6 slow, +3.9 fast after detailed routing
     - 0
     - 0 (router, detailed routing)
     - 58,330 cells after detailed routing (taps included), die 26,655
   * - 019 revision with ECC allowance, first ECO round with every wire out (first start)
     - 61420c9
     - first ECO round
     - +13.1
     - 0
     - +14.3 slow, +1.4 fast
     - 0
     - 0 (router)
     - 58,579 cells (taps included), die 26,655
   * - 019 base, release 1.1
     - 7a1e027 (sign-off on 5809d9e)
     - sign-off, SIGNOFF PASS, --release PASS
     - +17.3
     - 0
     - +7.2
     - 0
     - 0 (sign-off)
     - cells 8,006.3, die 26,655
   * - 019 revision with ECC allowance, release 1.1
     - 7a1e027 (sign-off on 5809d9e)
     - sign-off, SIGNOFF PASS with --record, --release PASS
     - +19.1
     - 0
     - +6.6
     - 0
     - 0 (sign-off)
     - cells 8,209.6, die 26,655
   * - 020 base, release 1.2 (spare cells)
     - 9f618a3
     - sign-off, SIGNOFF PASS with --record, --release PASS
     - +25.4
     - 0
     - +4.6
     - 0
     - 0 (sign-off)
     - cells 8,038.5, die 26,655
   * - 020 revision with ECC allowance, release 1.2 (spare cells)
     - 9f618a3
     - sign-off, SIGNOFF PASS with --record, --release PASS
     - +22.3
     - 0
     - +6.3
     - 0
     - 0 (sign-off)
     - cells 8,244.5, die 26,655
   * - 021 release 1.2 rebuilt and metal revision 1 (release 1.3 attempt)
     - f0e2f16
     - sign-off; the revision's metal revision 1 SIGNOFF PASS with --release, the base's metal stage did not converge
     - +13.2 (revision's metal revision 1)
     - 0
     - +6.4
     - 0
     - 9 faults (base metal stage)
     - die 26,655
   * - 022 base, release 1.4 (counters against the spares left)
     - 9750975 (sign-off on ec53b90)
     - sign-off, SIGNOFF OPEN with --record (goals: sustained rate)
     - +19.7
     - 0
     - +6.8
     - 0
     - 0 (sign-off)
     - cells 8,363.1, die 26,655
   * - 022 revision with ECC allowance, release 1.4
     - 9750975 (sign-off on ec53b90)
     - sign-off, SIGNOFF OPEN with --record (goals: sustained rate, flag latency), after a first run on stale bench sources
     - +17.8
     - 0
     - +4.8
     - 0
     - 0 (sign-off)
     - die 26,655
