export DESIGN_NAME = pdu
export DESIGN_NICKNAME = pdu
export PLATFORM = asap7

# sources
RTL_DIR ?= rtl
export VERILOG_FILES = $(RTL_DIR)/pdu_pkg.sv $(filter-out $(RTL_DIR)/pdu_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/pdu_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1066.7

# register file macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# corners
# the platform repairs at one corner unless both are loaded. the macro's
# typical view serves both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# the first threshold named gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export POST_SYNTH_TCL = flow/scan_replace.tcl

# layout settings live apart, so that changing them does not redo synthesis
include flow/layout.mk
