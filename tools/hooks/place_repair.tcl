# repair also the nets of ports held by case analysis
lappend repair_args -case_ports
