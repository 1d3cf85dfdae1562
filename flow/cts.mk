# clock tree
# the stock arguments less the non-default rule, because repair_timing after
# the tree stops with ODB-0445 on rule-routed clock nets
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
	-apply_ndr none
export PRE_CTS_TCL = flow/cts_wires.tcl
export POST_CTS_TCL = flow/cts_repair.tcl

# repair after the tree
# the port budgets move with the tree, so the flow's own repair is skipped
# and the hook reads the constraints again first
export SKIP_CTS_REPAIR_TIMING = 1
export PDU_CONSTRAINTS = flow/pdu_flow.sdc
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# setup margin of the repairs after the tree and at global route
# the routed and extracted design came out 27 ps (r07) and 59 ps (r05) slower
# than the global route's estimate. the floorplan's repair also reads
# SETUP_SLACK_MARGIN, so the hooks of the two later stages set it from this.
export PDU_SETUP_MARGIN = 40
