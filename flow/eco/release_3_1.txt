# Release 3.1: STATUS bit 3 PROTO_SEEN and version byte 0x31, by metal and vias only on release 3.0.
#
# flag, spare group 2 of u_select (clk domain, beside the register file's read logic):
#   proto_seen   = !QN of u_select.spare_flop_4                    spare_select_inv_6
#   keep_n       = !(proto_seen | proto_error)                     spare_select_nor_8
#   next         = !(keep_n | count_clear[4])                      spare_select_nor_9
#   D            = next & !rst_core                                spare_select_reset_4 (A on spare_clk_reset_n)
# net915 is proto_error behind two repair inverters of _29700_, at the counter-4 enables in u_select;
# _11322_ is count_clear[4] at its inverter _41165_.
#
# read, spare group 0 of u_regs:
#   term         = !(_28939_ | QN) = STATUS select & !core_rst & proto_seen    spare_regs_nor_3
#   read_value3  = term | _28988_                                  spare_regs_mux_0 (A2 and B2 on the tie-high net)
# _28939_ is the inverted STATUS select with !core_rst that STATUS bit 2 takes; _28988_ is the OR3 of
# read_value[3] that feeds read_data[3]'s enable mux _56980_. A first form that loaded _28938_, the
# select itself, made the router move a neighbour's via stack on M4 to M6; this one changes M2 and M3.
#
# version bit 0 moves to its tie-high net.
#
# instance                               pin  net in 3.0                               net in 3.1
spare_select_inv_6                       A    spare_select_low_2                       scan_chain_6_u_select.spare_flop_4
spare_select_inv_6                       Y    -                                        eco_proto_seen
spare_select_nor_8                       A    spare_select_low_2                       eco_proto_seen
spare_select_nor_8                       B    spare_select_low_2                       net915
spare_select_nor_8                       Y    -                                        eco_proto_seen_keep_n
spare_select_nor_9                       A    spare_select_low_2                       eco_proto_seen_keep_n
spare_select_nor_9                       B    spare_select_low_2                       _11322_
spare_select_nor_9                       Y    -                                        eco_proto_seen_next
spare_select_reset_4                     B    spare_select_low_2                       eco_proto_seen_next
spare_regs_nor_3                         A    spare_regs_low_0                         _28939_
spare_regs_nor_3                         B    spare_regs_low_0                         scan_chain_6_u_select.spare_flop_4
spare_regs_nor_3                         Y    -                                        eco_status_proto_seen
spare_regs_mux_0                         A1   spare_regs_low_0                         eco_status_proto_seen
spare_regs_mux_0                         A2   spare_regs_low_0                         spare_regs_high_0
spare_regs_mux_0                         B1   spare_regs_low_0                         _28988_
spare_regs_mux_0                         B2   spare_regs_low_0                         spare_regs_high_0
spare_regs_mux_0                         Y    -                                        eco_read_value_3
_56980_                                  A2   _28988_                                  eco_read_value_3
_56980_                                  A3   _28988_                                  eco_read_value_3
u_regs.g_version\[0\].u_tie.u_buffer     A    u_regs.g_version\[0\].u_tie.low         u_regs.g_version\[0\].u_tie.high
