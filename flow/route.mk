# global route
# the repairs here judge wires by the global route, and seven long nets of
# r07 came out 12% over the slew limit once routed and extracted
export PRE_GLOBAL_ROUTE_TCL = flow/grt_margins.tcl
export PDU_SLEW_MARGIN = 20

# finishing
export POST_FINAL_REPORT_TCL = flow/final_timing.tcl

# slew, capacitance and setup repair on the routed database
# (flow/eco_repair.tcl), at 10% below the electrical limits and 10 ps above
# zero slack: the extraction is the final one, so the margins only cover the
# wires that the repair itself adds and the new routes of the others
export PDU_ECO_SLEW_MARGIN = 10
export PDU_ECO_SETUP_MARGIN = 10
# the unchanged nets with more pins than this keep their routed wires there
export PDU_ECO_KEEP_PINS = 32
