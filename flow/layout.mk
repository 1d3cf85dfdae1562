# floorplan
# die and core from the synthesized area
-include $(WORK_HOME)/floorplan.mk
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export IO_CONSTRAINTS = flow/pins.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.62

# the routability loop took 17 minutes at full size, and global routing of
# the placement it would have refined found no overflow
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export POST_GLOBAL_PLACE_TCL = flow/spares.tcl
export POST_DETAIL_PLACE_TCL = flow/place_hooks.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# the tree, routing and finishing settings live apart, so that changing them
# does not redo the floorplan
include flow/cts.mk flow/route.mk
