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
PLACE_INPUTS = flow/config.mk flow/layout.mk flow/pins.tcl flow/scan_stitch.tcl flow/place_hooks.tcl

.PHONY: density-map check model synth floorplan place check-place check-floorplan check-floorplan-bad early image ci-flow \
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

# checks
check-place: $(RESULTS)/3_place.odb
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
