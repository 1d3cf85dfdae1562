FLOW_HOME ?= /opt/orfs/flow
WORK ?= build/flow
RTL_DIR ?= rtl

RESULTS = $(WORK)/results/asap7/pdu/base
REPORTS = $(WORK)/reports/asap7/pdu/base
LOGS = $(WORK)/logs/asap7/pdu/base
STAMPS = $(WORK)/stamps

# the platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_SETTINGS = DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) RTL_DIR=$(RTL_DIR) NUM_CORES=8 \
	DONT_USE_CELLS='$(DONT_USE)'
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_SETTINGS)
RTL_FILES = $(RTL_DIR)/pdu_pkg.sv $(filter-out $(RTL_DIR)/pdu_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

SYNTH_INPUTS = $(RTL_FILES) flow/config.mk flow/pdu_flow.sdc flow/pdu_func.sdc flow/scan_replace.tcl
FLOORPLAN_INPUTS = flow/config.mk flow/layout.mk flow/floorplan.py flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl
PLACE_INPUTS = flow/config.mk flow/layout.mk flow/pins.tcl flow/scan_stitch.tcl flow/spares.tcl flow/place_hooks.tcl
CTS_INPUTS = flow/cts.mk flow/cts_wires.tcl flow/cts_repair.tcl flow/pdu_flow.sdc flow/pdu_func.sdc
ROUTE_INPUTS = flow/route.mk
FINAL_INPUTS = flow/route.mk flow/final_timing.tcl

.PHONY: congestion-map density-map check model synth floorplan place check-place check-floorplan check-floorplan-bad early image ci-flow \
	clean-flow FORCE
.DELETE_ON_ERROR:

# function: the bench, its coverage and mutants, and the locked limits
check:
	signoff run signoff/pdu.toml --only lock,design,bench,coverage,mutants

model:
	python3 model/test_model.py

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# content stamps
# a stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a new date alone
define stamp
	@mkdir -p $(STAMPS)
	@{ echo "$(DONT_USE)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(STAMPS)/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(STAMPS)/floorplan: $(RESULTS)/1_synth.odb FORCE
	$(call stamp,$(FLOORPLAN_INPUTS) $(RESULTS)/1_2_yosys.v)

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS) $(RESULTS)/2_floorplan.odb)

$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS) $(RESULTS)/3_place.odb)

$(STAMPS)/route: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$(ROUTE_INPUTS) $(RESULTS)/4_cts.odb)

$(STAMPS)/final: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$(FINAL_INPUTS) $(RESULTS)/5_route.odb)

# stages
$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) clean_synth
	$(ORFS) synth
	@# the scan flops replace the registers after the constraints are read, so
	@# the timer's copy names deleted cells and the flow's own file goes on
	cp flow/pdu_flow.sdc $(RESULTS)/1_synth.sdc

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	python3 flow/floorplan.py --stat $(REPORTS)/synth_stat.txt --output $(WORK)/floorplan.mk
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) clean_place
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) clean_cts
	$(ORFS) do-cts

# global route is judged before detailed routing starts, so it is a target
# of its own
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/route
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(STAMPS)/final
	$(ORFS) clean_finish
	$(ORFS) do-final

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# checks
check-place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds
	$(ORFS) run RUN_SCRIPT=flow/place_checks.tcl RUN_LOG_NAME_STEM=place_checks

check-floorplan: $(RESULTS)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb \
		--floorplan $(WORK)/floorplan.mk --config flow/config.mk --config flow/layout.mk

check-floorplan-bad:
	! openroad -python -exit scripts/check_floorplan.py --def tests/cases/floorplan_bad/pdu.def \
		--floorplan tests/cases/floorplan_bad/floorplan.mk --config flow/config.mk --config flow/layout.mk

early: $(RESULTS)/3_place.odb
	signoff run signoff/pdu.toml --early $(RESULTS)/3_place.odb

image: $(RESULTS)/3_place.odb
	echo 'read_db $(RESULTS)/3_place.odb; write_def $(RESULTS)/3_place.def' | openroad -no_init -exit
	klayout -zz -rd def_file=$(RESULTS)/3_place.def -rd png_file=build/pdu_place.png -r flow/image.py

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory place check-place check-floorplan early; status=$$?; \
	echo "flow through placement and its checks took $$(( $$(date +%s) - start )) s"; exit $$status

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(STAMPS) $(WORK)/floorplan.mk

# placement density map (doc/pdu_density.png was made by it)
density-map: $(RESULTS)/3_place.odb
	openroad -python -exit scripts/density_map.py --odb $(RESULTS)/3_place.odb --png build/pdu_density.png --scale 8

# own checks
OWN_CHECKS = build/own_checks
SCAN_ODB ?= $(RESULTS)/3_place.odb

.PHONY: scan-shift-sim scan-shift-sim-bad four-state-sim four-state-sim-bad

scan-shift-sim: $(SCAN_ODB)
	python3 scripts/scan_shift_sim.py --odb $(SCAN_ODB) --work $(OWN_CHECKS)/scan_shift

# chain 3 must fail and no other chain, so that a check that cannot run does
# not pass for a caught fault
scan-shift-sim-bad: $(SCAN_ODB)
	rm -rf $(OWN_CHECKS)/scan_bad_netlist
	mkdir -p $(OWN_CHECKS)/scan_bad_netlist
	SCAN_BAD_ODB=$(SCAN_ODB) SCAN_BAD_NETLIST=$(OWN_CHECKS)/scan_bad_netlist/pdu.v \
		openroad -no_init -exit tests/cases/scan_bad/tie_enable.tcl > $(OWN_CHECKS)/scan_bad_netlist/edit.log
	! python3 scripts/scan_shift_sim.py --netlist $(OWN_CHECKS)/scan_bad_netlist/pdu.v \
		--work $(OWN_CHECKS)/scan_shift_bad > $(OWN_CHECKS)/scan_bad_netlist/check.log
	cat $(OWN_CHECKS)/scan_bad_netlist/check.log
	grep -q '^FAIL chain 3: first wrong bit' $(OWN_CHECKS)/scan_bad_netlist/check.log
	test $$(grep -c '^FAIL' $(OWN_CHECKS)/scan_bad_netlist/check.log) -eq 1

four-state-sim:
	python3 scripts/four_state_sim.py --work $(OWN_CHECKS)/four_state

four-state-sim-bad:
	rm -rf $(OWN_CHECKS)/four_state_bad_rtl
	mkdir -p $(OWN_CHECKS)/four_state_bad_rtl
	cp -r $(RTL_DIR) $(OWN_CHECKS)/four_state_bad_rtl/rtl
	patch -d $(OWN_CHECKS)/four_state_bad_rtl -p1 < tests/cases/four_state_bad/issue_ready_reset.patch
	! python3 scripts/four_state_sim.py --rtl $(OWN_CHECKS)/four_state_bad_rtl/rtl \
		--work $(OWN_CHECKS)/four_state_bad > $(OWN_CHECKS)/four_state_bad_rtl/check.log
	cat $(OWN_CHECKS)/four_state_bad_rtl/check.log
	grep -q '^UNKNOWN issue_ready' $(OWN_CHECKS)/four_state_bad_rtl/check.log

# relative routing demand of a global route of the placed design
# (doc/pdu_congestion.png was made by it)
congestion-map: $(RESULTS)/3_place.odb
	openroad -python -exit -threads 8 scripts/congestion_map.py --odb $(RESULTS)/3_place.odb --png build/pdu_congestion.png
