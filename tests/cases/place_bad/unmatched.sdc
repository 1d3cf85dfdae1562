source flow/pdu_flow.sdc

# a constraint on a port that the design does not have
set_input_delay 100 -clock clk [get_ports issue_priority]
