# Metal revision 1 of the revision with ECC allowance: the change of
# eco/metal1/rtl.patch on spare cells of release 1.2's final layout of the
# revision (make metal1 REVISION=ecc_metal1; the statements are read by
# flow/scripts/metal_edit.tcl). Nets and cells are named as in that layout;
# every function below was read off it with the cell functions of the kit's
# Liberty, and sign-off's equivalence check proves the result against the
# patched RTL.
#
# Names of the read decode (word address w = s_axi_araddr[11:2], R the
# axi_clk domain out of reset, I the core in reset):
#   _37454_  not (R and w[9:4] = 0 and (w[3:0] = 2, or w[3:0] in 4..8 and not I))
#   _37491_  R and w[9:4] = 0 and (w[3:0] = 1, or w[3:0] in 4..8 and not I)
#   _10258_  read data bit 8 of 1.2
#   _37513_  not (w[9:4] = 0 and w[3:0] in 4..7)
#   _37402_  not (w[9:4] = 0 and w[3:0] = 8)
#   _11505_  the response term of 1.2: R and (w unmapped, or w[9:4] = 0 and
#            w[3:0] in 4..8 and I)
#   _37542_  not BUSY of 1.2 (closed regions, solution output), which the
#            buffer chain from wire1424 takes to the STATUS read multiplexer

# 1. ID bits 15:8 read 0x01: bit 8 of the read data is also set on a read of
#    ID while the axi_clk domain is out of reset.
gate id_read     nor2 A=_37454_ B=_37491_ Y=metal1_id_read
gate id_bit8     or2  A=_10258_ B=metal1_id_read Y=metal1_rdata8
rewire u_axi_regs.s_axi_rdata\[8\]$_SDFF_PP0_ D metal1_rdata8

# 2. SLVERR on a read only for a core register while the core is in reset:
#    1.2's response term, R and (w unmapped, or core register and I), ANDed
#    with "w is a core register" gives R and core register and I.
gate core_sel    nand2 A=_37513_ B=_37402_ Y=metal1_core_sel
gate response    and2  A=_11505_ B=metal1_core_sel Y=metal1_response
rewire u_axi_regs.s_axi_rresp\[1\]$_SDFF_PN0_ D metal1_response

# 3. STATUS.BUSY covers words in flight: 1.2's "not BUSY" is ANDed with "no
#    word in flight", from the inverted outputs (QN) of the valid
#    flip-flops, before the buffer chain takes it north:
#      _36260_  no word register valid       _43221_  no edge 1 valid
#      _36986_  no edge 2 valid, which a waiting word holds
#      _02028_ _02029_ _14403_ _14399_        edge 3 valids, inverted (_14403_
#                                             and _14399_ are banks 2 and 3
#                                             through their first BUFx2s,
#                                             _43977_ and _43973_)
#      _00589_  flag word register, inverted  _00729_  discarded word, inverted
#    Banks 2 and 3's selects are taken after their first buffers: a branch
#    to the nearest spare NAND2 on a flip-flop's own output (an SDFHx1)
#    slowed it by up to 27 ps, and the path to stage_flag_counts[18] missed
#    setup by 4.8 ps from bank 3 and by 2.6 ps from bank 2 (the flow's final
#    timing of the first mappings).
gate edge3_01    nand2 A=_02028_ B=_02029_ Y=metal1_edge3_01 near=u_classifier.bank_select3\[0\]$_SDFF_PP0_
gate edge3_23    nand2 A=_14403_ B=_14399_ Y=metal1_edge3_23 near=_43973_
gate edge3_none  nor2  A=metal1_edge3_01 B=metal1_edge3_23 Y=metal1_edge3_none
gate early_any   nand2 A=_36260_ B=_43221_ Y=metal1_early_any
gate middle_any  nand2 A=_36986_ B=metal1_edge3_none Y=metal1_middle_any
gate clean_none  nor2  A=metal1_early_any B=metal1_middle_any Y=metal1_clean_none
gate late_none   and2  A=_00589_ B=_00729_ Y=metal1_late_none
gate idle_late   and2  A=_37542_ B=metal1_late_none Y=metal1_idle_late
gate idle        and2  A=metal1_idle_late B=metal1_clean_none Y=metal1_idle
rewire wire1424 A metal1_idle
