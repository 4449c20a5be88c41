# Metal revision 1 of the base revision: the change of eco/metal1/rtl.patch
# on spare cells of release 1.2's final layout (make metal1; the statements
# are read by flow/scripts/metal_edit.tcl). Nets and cells are named as in
# that layout; every function below was read off it with the cell
# functions of the kit's Liberty, and sign-off's equivalence check proves
# the result against the patched RTL.
#
# Names of the read decode (word address w = s_axi_araddr[11:2]), in the
# centre of the core but for _08783_, _36912_ and net1317, by the north
# edge:
#   _35185_  not (w = ID)                  _34997_  core not in reset
#   _35166_  not (w[3:0] in 4..7)          _35163_  w[9:4] not zero
#   _35197_  not (w[3:0] = 8)              _35400_  part of not BUSY (closed
#   _08783_  axi_clk domain in reset                regions, output queue)
#   _36912_  axi_clk domain out of reset, beside the response flip-flop
#   net1317  read data bit 8 of 1.2, at the north end of its buffer chain

# 1. ID bits 15:8 read 0x01: bit 8 of the read data is also set on a read of
#    ID while the axi_clk domain is out of reset, by a NOR2 and an OR2 beside
#    the read data flip-flop, where the reset term is; a BUFx4f by the
#    decode takes "not ID" north, so that the long wire loads no read data
#    path. In the first mappings, the OR2 placed by its inputs in the
#    centre left the path from s_axi_araddr[5] to bit 8 13.6 ps short at the
#    slow corner, and taking the reset term from the centre's "answer zero"
#    net (_35169_) cost the read data paths on it 8.1 ps (the flow's final
#    timing); the only other copy there (net2075) has wires on M6.
gate id_far      buf  A=_35185_ Y=metal1_not_id near=_68652_
gate id_read     nor2 A=metal1_not_id B=_08783_ Y=metal1_id_read near=u_axi_regs.s_axi_rdata\[8\]$_SDFF_PP0_
gate id_bit8     or2  A=net1317 B=metal1_id_read Y=metal1_rdata8 near=u_axi_regs.s_axi_rdata\[8\]$_SDFF_PP0_
rewire u_axi_regs.s_axi_rdata\[8\]$_SDFF_PP0_ D metal1_rdata8

# 2. SLVERR on a read only for a core register while the core is in reset:
#    "core register and core in reset" is decoded in the centre and taken
#    north to the response flip-flop, ANDed there, by the flip-flop, with
#    "axi_clk domain out of reset"; 1.2's response OA21 (_77674_) is left
#    without a load.
gate core_idle   ao21 A1=_35166_ A2=_35197_ B=_34997_ Y=metal1_core_idle
gate core_read   nor2 A=_35163_ B=metal1_core_idle Y=metal1_core_read
gate response    and2 A=metal1_core_read B=_36912_ Y=metal1_response near=u_axi_regs.s_axi_rresp\[1\]$_SDFF_PN0_
rewire u_axi_regs.s_axi_rresp\[1\]$_SDFF_PN0_ D metal1_response

# 3. STATUS.BUSY covers words in flight: the term "no region closed and the
#    output queue empty" is ANDed with "no word in flight", from the
#    inverted outputs (QN) of the valid flip-flops:
#      _35896_  no word register valid       _42427_  no edge 1 valid
#      _01983_ _01984_ _01985_ _00532_        edge 2 valids, inverted
#      _01986_ _01987_ _01988_ _14228_        edge 3 valids, inverted (_14228_
#                                             is a buffered copy of bank 3's,
#                                             whose own net has wires on M6)
#      _00586_  flag word register, inverted  _00710_  discarded word, inverted
gate edge2_01    nand2 A=_01983_ B=_01984_ Y=metal1_edge2_01
gate edge2_23    nand2 A=_01985_ B=_00532_ Y=metal1_edge2_23
gate edge2_none  nor2  A=metal1_edge2_01 B=metal1_edge2_23 Y=metal1_edge2_none
gate edge3_01    nand2 A=_01986_ B=_01987_ Y=metal1_edge3_01
gate edge3_23    nand2 A=_01988_ B=_14228_ Y=metal1_edge3_23
gate edge3_none  nor2  A=metal1_edge3_01 B=metal1_edge3_23 Y=metal1_edge3_none
gate early_any   nand2 A=_35896_ B=_42427_ Y=metal1_early_any
gate middle_any  nand2 A=metal1_edge2_none B=metal1_edge3_none Y=metal1_middle_any
gate clean_none  nor2  A=metal1_early_any B=metal1_middle_any Y=metal1_clean_none
gate late_none   and2  A=_00586_ B=_00710_ Y=metal1_late_none
gate idle_late   and2  A=_35400_ B=metal1_late_none Y=metal1_idle_late
gate idle        and2  A=metal1_idle_late B=metal1_clean_none Y=metal1_idle
rewire _68908_ A1 metal1_idle
