# Release 1.2: ID version byte 0x01 -> 0x02, by metal and vias only on release 1.1.
#
# In release 1.1 the ID word select (_27367_, address word 0) enters read_value[0]
# through OR4 _55760_ pin A, and read_value[1] has no ID term; the OR2 _55797_
# joins the two halves of read_value[1]. The new RTL's synthesis ANDs each version
# bit's tie cell with the same select (AO221 terms of read_value[k]). Here the
# spare gates of unit u_regs do the same for bits 0 and 1:
#
#   read_value[0] term:  version_0 = _27367_ & low    (NAND2 + INV, B on the tie-low net)
#   read_value[1] term:  version_1 = _27450_ | (_27367_ & high)    (AO22, B2 on the tie-high net)
#
# A later stepping flips bit 0 by moving spare_regs_nand_0/B to spare_regs_high_0,
# and bit 1 by moving spare_regs_mux_0/B2 to spare_regs_low_0.
#
# instance           pin  net in 1.1          net in 1.2
spare_regs_nand_0    A    spare_regs_high_0   _27367_
spare_regs_nand_0    B    spare_regs_high_0   spare_regs_low_0
spare_regs_nand_0    Y    -                   eco_version_0_n
spare_regs_inv_0     A    spare_regs_low_0    eco_version_0_n
spare_regs_inv_0     Y    -                   eco_version_0
_55760_              A    _27367_             eco_version_0
spare_regs_mux_0     A1   spare_regs_low_0    _27450_
spare_regs_mux_0     A2   spare_regs_low_0    spare_regs_high_0
spare_regs_mux_0     B1   spare_regs_low_0    _27367_
spare_regs_mux_0     B2   spare_regs_low_0    spare_regs_high_0
spare_regs_mux_0     Y    -                   eco_version_1
_55797_              A    _27450_             eco_version_1
