# global route
# the repairs here judge wires by the global route, and seven long nets of
# r07 came out 12% over the slew limit once routed and extracted
export PRE_GLOBAL_ROUTE_TCL = flow/grt_margins.tcl
export PDU_SLEW_MARGIN = 20

# finishing
export POST_FINAL_REPORT_TCL = flow/final_timing.tcl
