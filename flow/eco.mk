# repair on the routed database (flow/eco_repair.tcl)
# the make file that runs the stage reads these, so that a change here redoes
# the stage alone. the limits are met without margin, since the repair's own
# extraction is the final one and its changes are few.
export PDU_ECO_SLEW_MARGIN = 0
export PDU_ECO_CAP_MARGIN = 0
# the setup repair swaps threshold voltages only, which keeps every cell's
# outline and pins and so every wire
export PDU_ECO_SETUP_MARGIN = 10
# unchanged nets keep their wires, but for those with at most this many pins
# that have a pin within this distance of a new cell, which the router may
# need to move
export PDU_ECO_OPEN_PINS = 16
export PDU_ECO_OPEN_UM = 3
