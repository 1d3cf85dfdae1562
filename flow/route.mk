# global route
# the repairs here judge wires by the global route, and seven long nets of
# r07 came out 12% over the slew limit once routed and extracted
export PRE_GLOBAL_ROUTE_TCL = flow/grt_margins.tcl
export PDU_SLEW_MARGIN = 20

# finishing
export POST_FINAL_REPORT_TCL = flow/final_timing.tcl

# slew repair on the routed database (flow/eco_slew.tcl), at 10% below the
# limit: the extraction is the final one, so the margin only covers the wires
# that the repair itself adds
export PDU_ECO_SLEW_MARGIN = 10
# the unchanged nets with more pins than this keep their routed wires there
export PDU_ECO_KEEP_PINS = 32
