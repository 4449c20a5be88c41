Run 011: the revision with ECC allowance, to global routing
==========================================================

The revision's sources (``make ecc-src``: the base's RTL, model and bench
with ``eco/ecc/rtl.patch``, ``model.patch`` and ``tb.patch`` applied) went
through the base's flow scripts with ``REVISION=ecc``, in ``build/ecc/flow``,
from synthesis to global routing, with the flow files of 0f399c2. The run was
stopped after global routing, because setup was 58.5 ps short there and the
base's closure needed the machine.

Bench
-----

``make ecc-bench`` passed the revision's 12 runs (16 of 16 items) on
f10c2b7. On 670c5f4, signoff's mutants check on the revision's RTL caught 28
of 30 mutants and 20 of 20 in control logic, and coverage was 99.4% of lines
and 98.1% of branches (``--only`` runs with ``signoff/derbylite_ra_ecc.toml``).
The revision's workload gave 500 fail words a kcycle, a flag latency of 5
cycles and 1,000 assignments a kcycle.

Size and floorplan
------------------

Synthesis gave 46,625 cells against the base's 45,758 (1.9% more), and the
floorplan 7,023.8 um2 of standard cells against 6,895.8 um2, 51.47% of the
same core less macros. The requirements expected about 8% more logic; the
revision as written needs about 2%, so its utilization target is 52% rather
than 55%.

The floorplan check on the revision's placed database, with the base's
outline, macro places and pins as its reference, passed::

  pass utilization 51.47% (target 52% +-1), placed 56.50%
  pass macros: 7 west mirrored, 7 east as drawn, narrowest spine 20.50 um
  pass pins: 182 west, 66 east, 133 north
  pass scan: 8 chains of 1133/1133/1133/1133/1133/1133/1133/1133 flops
  pass SLVT share 16.7% of 51386 cells (limit 32%)
  pass outline, 14 macro places and orientations and every pin equal the reference

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area um2
     - Slow WNS / TNS ps
     - Hold slow / fast ps
   * - 3_place (ideal clocks)
     - 54,627
     - 7,711
     - +41.0 / 0
     - +17.1 / -12.4
   * - 4_cts, tree before repair
     - 56,622
     - 8,086
     - -28.0 / -39
     - -95.6 / -92.3
   * - 4_cts, after repair
     - 60,180
     - 8,440
     - +6.8 / 0
     - +14.3 / +0.4
   * - 5_1_grt, first pass
     - 60,180
     - 8,440
     - -102.0 / -975
     - -122.0 / -115.6
   * - 5_1_grt, after repair
     - 61,250
     - 8,558
     - -58.5 / -62
     - +5.9 / +4.6

The tree is worse than the base's: insertion 580.6 ps mean with 152.9 ps of
spread, 23 gated branches more than 30 ps late, and 3,555 hold buffers, 319
of them on SRAM inputs. Three SRAMs were clocked after their registers (bank 1
row RAM 47.4 ps, bank 3 column RAM 41.6 ps, bank 3 row RAM 19.4 ps), which
the hold buffers on their inputs paid for. The worst path after global
routing starts at ``u_bank0.spare_rows[0]``, a register behind eight of the
tree builder's balancing buffers that is clocked 140 ps after the capturing
``u_bank0.result_cause_columns``::

  clkbuf_leaf_49_clk_trunk_33674_regs/Y (BUFx12_ASAP7_75t_L)   688.7 ^
  u_bank0.spare_rows[0]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)      690.2 ^
  ...
  u_bank0.result_cause_columns$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  1755.3 v
  data required time                                           1696.8
  slack (VIOLATED)                                              -58.5

Open: the revision's clock tree (the same SRAM clock hookup and the late
branches), detailed routing, the ECO stage and its whole sign-off run. The
hand-off views of the revision have not been built.
