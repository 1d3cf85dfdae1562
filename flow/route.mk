# finishing
export POST_FINAL_REPORT_TCL = flow/final_timing.tcl
