# spare flops that release 3.1 connects, with the RTL register that each holds
u_select.spare_flop_4  proto_seen
