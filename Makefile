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

ORFS_SETTINGS = DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) NUM_CORES=8 DONT_USE_CELLS='$(DONT_USE)'
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_SETTINGS) RTL_DIR=$(RTL_DIR)
RTL_FILES = $(RTL_DIR)/pdu_pkg.sv $(filter-out $(RTL_DIR)/pdu_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

SYNTH_INPUTS = $(RTL_FILES) flow/config.mk flow/pdu_flow.sdc flow/pdu_func.sdc flow/pdu_crossings.sdc flow/scan_replace.tcl
FLOORPLAN_INPUTS = flow/config.mk flow/layout.mk flow/floorplan.py flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl
PLACE_INPUTS = flow/config.mk flow/layout.mk flow/pins.tcl flow/scan_stitch.tcl flow/spares.tcl flow/place_hooks.tcl
CTS_INPUTS = flow/cts.mk flow/cts_wires.tcl flow/cts_repair.tcl flow/pdu_flow.sdc flow/pdu_func.sdc flow/pdu_crossings.sdc
ROUTE_INPUTS = flow/route.mk flow/grt_margins.tcl
ECO_INPUTS = flow/eco.mk flow/eco_repair.tcl flow/eco_route.tcl
FINAL_INPUTS = flow/route.mk flow/final_timing.tcl

.PHONY: congestion-map density-map check model synth floorplan place check-place check-place-bad check-floorplan check-floorplan-bad early image ci-flow \
	clean-flow FORCE
.DELETE_ON_ERROR:

# function: the bench, its coverage and mutants, and the locked limits, for
# both revisions
.PHONY: check-reva check-revb
check: check-reva check-revb

check-reva:
	signoff run signoff/pdu.toml --only lock,design,bench,coverage,mutants -j 4

check-revb: revb-source
	signoff run signoff/pdu_revb.toml --only lock,design,bench,coverage,mutants -j 4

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
# reruns on new content and never on a new date alone. the temporary file
# carries the shell's process number, because CI runs several makes at once.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo "$(DONT_USE)"; sha256sum $(1); } | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "$(notdir $@): inputs changed"; fi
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

$(STAMPS)/eco: $(RESULTS)/5_2_detail.odb FORCE
	$(call stamp,$(ECO_INPUTS) $(RESULTS)/5_2_detail.odb)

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

# detailed routing's own result is kept as 5_2_detail.odb. the slew,
# capacitance and setup repair on the routed wires (flow/eco_repair.tcl) reads
# it and writes 5_2_route.odb, which fill reads, so that a change of the
# repair redoes neither routing step. its repair step runs again, at most
# three more times, when its route stops on a pin without access (FLW-0722),
# with that pin's net routed in whole; each attempt's log is kept
include flow/eco.mk
ECO_REOPENED = $(WORK)/objects/asap7/pdu/base/5_2_eco_reopened.txt

$(RESULTS)/5_2_detail.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $@

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_detail.odb $(STAMPS)/eco
	cp $(RESULTS)/5_2_detail.odb $(RESULTS)/5_2_route.odb
	rm -f $(ECO_REOPENED) $(LOGS)/5_2_eco_repair_attempt*.log
	$(ORFS) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_eco_extract PDU_ECO_STEP=extract > /dev/null
	for attempt in 1 2 3 4; do \
		if $(ORFS) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_eco_repair PDU_ECO_STEP=repair \
				> /dev/null; then \
			break; \
		fi; \
		cp $(LOGS)/5_2_eco_repair.log $(LOGS)/5_2_eco_repair_attempt$$attempt.log; \
		grep -q 'FLW-0722' $(LOGS)/5_2_eco_repair.log && test $$attempt -lt 4 || exit 1; \
	done
	$(ORFS) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_eco_check PDU_ECO_STEP=check > /dev/null
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(STAMPS)/final
	$(ORFS) clean_finish
	$(ORFS) do-final

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# hand-off views of the final layout: GDS, abstract LEF, netlist, parasitics,
# a Liberty model for each corner and standalone constraints for each mode
# and corner (make revb-views does the same for revision B into
# build/views_revb)
VIEWS = build/views
VIEWS_VARIANT = base
VIEWS_RESULTS = $(WORK)/results/asap7/pdu/$(VIEWS_VARIANT)
VIEWS_CORNERS = slow typical fast
VIEWS_MODES = func shift

# logs and scratch files go beside the views, so that the flow's folders stay
# as the flow wrote them
VIEWS_WORK = $(VIEWS)_work
VIEWS_THREADS = 4
VIEWS_ORFS = $(ORFS) FLOW_VARIANT=$(VIEWS_VARIANT) NUM_CORES=$(VIEWS_THREADS) PDU_VIEWS=$(abspath $(VIEWS)) \
	LOG_DIR=$(abspath $(VIEWS_WORK)) OBJECTS_DIR=$(abspath $(VIEWS_WORK)) \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

.PHONY: views revb-views views-check revb-views-check views-check-bad
views: $(VIEWS_RESULTS)/6_final.gds
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	$(VIEWS_ORFS) run RUN_SCRIPT=flow/views_parasitics.tcl RUN_LOG_NAME_STEM=parasitics > /dev/null
	for corner in $(VIEWS_CORNERS); do \
		for mode in $(VIEWS_MODES); do \
			$(VIEWS_ORFS) run RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=sdc_$${mode}_$$corner \
				CORNERS=$$corner PDU_MODE=$$mode > /dev/null || exit 1; \
		done; \
		$(VIEWS_ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=model_$$corner CORNERS=$$corner > /dev/null || exit 1; \
	done
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/pdu.gds
	ls $(VIEWS)

# the views timed alone against the sign-off figures. SIGNOFF_OUT names the
# folder of the sign-off reports, which make signoff writes.
SIGNOFF_OUT = build/signoff
VIEWS_CHECK = python3 scripts/views_check.py --platform $(FLOW_HOME)/platforms/asap7

views-check:
	$(VIEWS_CHECK) --views $(VIEWS) --report $(SIGNOFF_OUT)/pdu/report.json --work $(VIEWS_WORK)/check

revb-views-check:
	$(VIEWS_CHECK) --views build/views_revb --report $(SIGNOFF_OUT)/pdu-revb/report.json \
		--work build/views_revb_work/check

# the completion outputs given 200 ps of output delay at the slow corner,
# about 107 ps more than resolved, must fail that figure and no other
VIEWS_BAD = $(OWN_CHECKS)/views_bad

views-check-bad:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	ln -s $(abspath $(VIEWS))/pdu.v $(abspath $(VIEWS))/pdu_slow.spef $(VIEWS_BAD)/
	sed -f tests/cases/views_bad/complete_delay.sed $(VIEWS)/pdu_func_slow.sdc > $(VIEWS_BAD)/pdu_func_slow.sdc
	! cmp -s $(VIEWS)/pdu_func_slow.sdc $(VIEWS_BAD)/pdu_func_slow.sdc
	! $(VIEWS_CHECK) --views $(VIEWS_BAD) --report $(SIGNOFF_OUT)/pdu/report.json --work $(VIEWS_BAD)/check \
		--modes func --corners slow > $(VIEWS_BAD)/check.log
	cat $(VIEWS_BAD)/check.log
	grep -q '^FAIL func slow output_setup: ' $(VIEWS_BAD)/check.log
	test $$(grep -c '^FAIL' $(VIEWS_BAD)/check.log) -eq 1

# revision B
# a metal-only change on the final layout of revision A. eco/revb.patch gives
# its RTL and bench, which build/revb holds, and eco/revb.tcl joins spare
# cells on the routed database.
REVB = build/revb
REVB_RESULTS = $(WORK)/results/asap7/pdu/revb
REVB_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_SETTINGS) RTL_DIR=$(REVB)/rtl FLOW_VARIANT=revb

.PHONY: revb revb-source revb-synth revb-signoff
revb: $(REVB_RESULTS)/6_final.gds $(REVB_RESULTS)/1_2_yosys.v
revb-synth: $(REVB_RESULTS)/1_2_yosys.v
revb-source: $(REVB)/design.json

revb-views: $(REVB_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views VIEWS=build/views_revb VIEWS_VARIANT=revb

$(STAMPS)/revb_source: FORCE
	$(call stamp,eco/revb.patch design.json $(RTL_FILES) $(sort $(wildcard tb/*.sv)))

$(REVB)/design.json: $(STAMPS)/revb_source
	rm -rf $(REVB)
	mkdir -p $(REVB)
	cp -r $(RTL_DIR) $(REVB)/rtl
	cp -r tb design.json $(REVB)/
	patch -d $(REVB) -p1 --no-backup-if-mismatch < eco/revb.patch
	sed -i 's#"rtl/#"$(REVB)/rtl/#; s#"tb/#"$(REVB)/tb/#' $(REVB)/design.json

# the patched RTL, synthesized as revision A was, for the equivalence check
$(STAMPS)/revb_synth: $(REVB)/design.json FORCE
	$(call stamp,$(REVB)/rtl/*.sv $(filter-out $(RTL_FILES),$(SYNTH_INPUTS)))

$(REVB_RESULTS)/1_2_yosys.v: $(STAMPS)/revb_synth
	$(REVB_ORFS) clean_synth
	$(REVB_ORFS) synth

$(STAMPS)/revb_eco: $(RESULTS)/6_final.odb FORCE
	$(call stamp,eco/revb.tcl flow/eco_route.tcl $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc)

# the change is made again from revision A's database, at most three more
# times, when its route stops on a pin without access (FLW-0722), with that
# pin's net routed in whole; each attempt's log is kept
REVB_REOPENED = $(WORK)/objects/asap7/pdu/revb/6_0_revb_reopened.txt

$(REVB_RESULTS)/6_final.odb: $(STAMPS)/revb_eco
	mkdir -p $(WORK)/logs/asap7/pdu/revb $(WORK)/reports/asap7/pdu/revb $(WORK)/objects/asap7/pdu/revb $(REVB_RESULTS)
	rm -f $(REVB_REOPENED) $(WORK)/logs/asap7/pdu/revb/6_0_revb_attempt*.log
	for attempt in 1 2 3 4; do \
		if $(REVB_ORFS) run RUN_SCRIPT=eco/revb.tcl RUN_LOG_NAME_STEM=6_0_revb; then \
			break; \
		fi; \
		cp $(WORK)/logs/asap7/pdu/revb/6_0_revb.log $(WORK)/logs/asap7/pdu/revb/6_0_revb_attempt$$attempt.log; \
		grep -q 'FLW-0722' $(WORK)/logs/asap7/pdu/revb/6_0_revb.log && test $$attempt -lt 4 || exit 1; \
	done
	$(REVB_ORFS) do-6_report

$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/6_final.odb
	$(REVB_ORFS) do-gds

# setup and hold of the worst path through each net that the change made
.PHONY: revb-paths
revb-paths: $(REVB_RESULTS)/6_final.odb
	$(REVB_ORFS) run RUN_SCRIPT=eco/revb_paths.tcl RUN_LOG_NAME_STEM=revb_paths | grep -E '^revb path|MET|VIOLATED'

# the two revisions differ only in metal and via layers from M1 up
.PHONY: compare-gds compare-gds-bad
compare-gds: $(RESULTS)/6_final.gds $(REVB_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/compare_gds.py --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		$(RESULTS)/6_final.gds $(REVB_RESULTS)/6_final.gds

# one standard cell moved by a placement site must fail
compare-gds-bad: $(RESULTS)/6_final.gds $(REVB_RESULTS)/6_final.gds
	mkdir -p $(OWN_CHECKS)/compare_gds_bad
	$(PYTHON_EXE) tests/cases/compare_gds_bad/move_cell.py $(REVB_RESULTS)/6_final.gds \
		$(OWN_CHECKS)/compare_gds_bad/moved.gds
	! $(PYTHON_EXE) scripts/compare_gds.py --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		$(RESULTS)/6_final.gds $(OWN_CHECKS)/compare_gds_bad/moved.gds > $(OWN_CHECKS)/compare_gds_bad/check.log
	cat $(OWN_CHECKS)/compare_gds_bad/check.log
	grep -q '^FAIL placement of' $(OWN_CHECKS)/compare_gds_bad/check.log

# the spare gates that each change of revision B connects, at most 30 each
RESPIN_ODB ?= $(REVB_RESULTS)/6_final.odb
RESPIN_CHECK = openroad -python -exit scripts/respin_budget.py --base $(RESULTS)/6_final.odb

.PHONY: respin-budget respin-budget-bad
respin-budget: $(RESULTS)/6_final.odb $(RESPIN_ODB)
	mkdir -p $(OWN_CHECKS)/respin_budget
	$(RESPIN_CHECK) --respin $(RESPIN_ODB) > $(OWN_CHECKS)/respin_budget/check.log; \
		status=$$?; grep -v '^\[' $(OWN_CHECKS)/respin_budget/check.log; exit $$status

# spare buffers added ahead of the new port register of csr_wdata[1], one more
# than the divide-to-millicode change has room for, must fail
respin-budget-bad: $(RESULTS)/6_final.odb $(RESPIN_ODB)
	rm -rf $(OWN_CHECKS)/respin_budget_bad
	mkdir -p $(OWN_CHECKS)/respin_budget_bad
	$(RESPIN_CHECK) --respin $(RESPIN_ODB) > $(OWN_CHECKS)/respin_budget_bad/base.log
	gates=$$(sed -nE 's/^divide to millicode: ([0-9]+) spare gates.*/\1/p' $(OWN_CHECKS)/respin_budget_bad/base.log); \
		test -n "$$gates" && \
		openroad -python -exit tests/cases/respin_budget_bad/extra_buffers.py --odb $(RESPIN_ODB) \
			--output $(OWN_CHECKS)/respin_budget_bad/bad.odb --count $$((31 - gates)) \
			> $(OWN_CHECKS)/respin_budget_bad/mutate.log
	grep -v '^\[' $(OWN_CHECKS)/respin_budget_bad/mutate.log
	! $(RESPIN_CHECK) --respin $(OWN_CHECKS)/respin_budget_bad/bad.odb > $(OWN_CHECKS)/respin_budget_bad/check.log
	rm $(OWN_CHECKS)/respin_budget_bad/bad.odb
	grep -v '^\[' $(OWN_CHECKS)/respin_budget_bad/check.log
	grep -q '^FAIL divide to millicode: 31 spare gates, above 30' $(OWN_CHECKS)/respin_budget_bad/check.log
	test "$$(grep -c '^FAIL' $(OWN_CHECKS)/respin_budget_bad/check.log)" -eq 1

# checks
check-place: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=flow/place_checks.tcl RUN_LOG_NAME_STEM=place_checks

# the checks must fail on constraints that name a port the design lacks
check-place-bad: $(RESULTS)/3_place.odb
	mkdir -p $(OWN_CHECKS)
	! $(ORFS) run RUN_SCRIPT=flow/place_checks.tcl RUN_LOG_NAME_STEM=place_checks_bad \
		SDC_FILE=tests/cases/place_bad/unmatched.sdc > $(OWN_CHECKS)/place_checks_bad.log 2>&1
	grep '^FAIL constraint matches nothing' $(OWN_CHECKS)/place_checks_bad.log

check-floorplan: $(RESULTS)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb \
		--floorplan $(WORK)/floorplan.mk --config flow/config.mk --config flow/layout.mk

check-floorplan-bad:
	! openroad -python -exit scripts/check_floorplan.py --def tests/cases/floorplan_bad/pdu.def \
		--floorplan tests/cases/floorplan_bad/floorplan.mk --config flow/config.mk --config flow/layout.mk

early: $(RESULTS)/3_place.odb
	signoff run signoff/pdu.toml --early $(RESULTS)/3_place.odb --out build/signoff/pdu-early

# layout picture of the final database (doc/pdu_layout.png was made by it);
# IMAGE_ODB=$(RESULTS)/3_place.odb draws the placement
IMAGE_ODB ?= $(RESULTS)/6_final.odb

image: $(IMAGE_ODB)
	mkdir -p build
	echo 'read_db $(IMAGE_ODB); write_def build/pdu_image.def' | openroad -no_init -exit
	klayout -zz -rd def_file=build/pdu_image.def -rd png_file=build/pdu_layout.png -r flow/image.py

# CI skips the flow's timing reports after the floorplan and placement steps
# (SKIP_REPORT_METRICS), which only write report files and take up to 100 s
# each. Every database from the floorplan on keeps the checksum that the flow
# logs in a full run (3_5_place_dp.odb 98c1033217 in runs r19 and r21)
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory place SKIP_REPORT_METRICS=1; status=$$?; \
	echo "flow through placement took $$(( $$(date +%s) - start )) s"; exit $$status

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(STAMPS) $(WORK)/floorplan.mk

# placement density map (doc/pdu_density.png was made by it)
density-map: $(RESULTS)/3_place.odb
	openroad -python -exit scripts/density_map.py --odb $(RESULTS)/3_place.odb --png build/pdu_density.png --scale 8

# final placement coloured by unit (doc/pdu_units.png was made by it)
.PHONY: unit-map unit-cells
unit-map: $(RESULTS)/6_final.odb
	openroad -python -exit -threads 4 scripts/unit_map.py --odb $(RESULTS)/6_final.odb --boxes build/pdu_units.json
	$(PYTHON_EXE) scripts/unit_map_draw.py build/pdu_units.json build/pdu_units.png

# logic cells of the synthesized netlist by unit (the size table of doc/plan.rst)
unit-cells: $(RESULTS)/1_synth.odb
	openroad -python -exit -threads 4 scripts/unit_map.py --odb $(RESULTS)/1_synth.odb --boxes build/pdu_units_synth.json --counts

# own checks
OWN_CHECKS = build/own_checks
SCAN_ODB ?= $(RESULTS)/3_place.odb

.PHONY: scan-shift-sim scan-shift-sim-bad four-state-sim four-state-sim-bad bench-rule-bad bench-vectors-bad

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

FOUR_STATE_RTL ?= $(RTL_DIR)

four-state-sim:
	python3 scripts/four_state_sim.py --rtl $(FOUR_STATE_RTL) --work $(OWN_CHECKS)/four_state

four-state-sim-bad:
	rm -rf $(OWN_CHECKS)/four_state_bad_rtl
	mkdir -p $(OWN_CHECKS)/four_state_bad_rtl
	cp -r $(RTL_DIR) $(OWN_CHECKS)/four_state_bad_rtl/rtl
	patch -d $(OWN_CHECKS)/four_state_bad_rtl -p1 < tests/cases/four_state_bad/issue_ready_reset.patch
	! python3 scripts/four_state_sim.py --rtl $(OWN_CHECKS)/four_state_bad_rtl/rtl \
		--work $(OWN_CHECKS)/four_state_bad > $(OWN_CHECKS)/four_state_bad_rtl/check.log
	cat $(OWN_CHECKS)/four_state_bad_rtl/check.log
	grep -q '^UNKNOWN issue_ready' $(OWN_CHECKS)/four_state_bad_rtl/check.log

# final layout: utilization, keep-out, SLVT share, spares and clock arrival
LAYOUT_ODB ?= $(RESULTS)/6_final.odb
LAYOUT_SPEF ?= $(LAYOUT_ODB:.odb=.spef)
LAYOUT_FLOORPLAN ?= $(WORK)/floorplan.mk
LAYOUT_CHECK = openroad -python -exit -threads 4 scripts/check_layout.py --floorplan $(LAYOUT_FLOORPLAN)
CLOCK_CHECK = openroad -exit -threads 4 scripts/clock_arrival.tcl
MUTATE = openroad -python -exit tests/cases/layout_bad/mutate.py --odb $(LAYOUT_ODB) --floorplan $(LAYOUT_FLOORPLAN)

.PHONY: check-layout check-layout-bad clock-arrival clock-arrival-bad

check-layout: $(LAYOUT_ODB)
	mkdir -p $(OWN_CHECKS)/layout
	$(LAYOUT_CHECK) --odb $(LAYOUT_ODB) > $(OWN_CHECKS)/layout/check.log; \
		status=$$?; grep -v '^\[' $(OWN_CHECKS)/layout/check.log; exit $$status

# a case counts only with a finding that the unchanged database lacks, so
# that a fault already there can't stand in for the one that was made
check-layout-bad: $(LAYOUT_ODB)
	rm -rf $(OWN_CHECKS)/layout_bad
	mkdir -p $(OWN_CHECKS)/layout_bad
	$(LAYOUT_CHECK) --odb $(LAYOUT_ODB) > $(OWN_CHECKS)/layout_bad/base.log || true
	grep -q '^layout check' $(OWN_CHECKS)/layout_bad/base.log
	while read -r case pattern; do \
		$(MUTATE) --case $$case --output $(OWN_CHECKS)/layout_bad/$$case.odb > $(OWN_CHECKS)/layout_bad/$$case.mutate.log \
			|| exit 1; \
		! $(LAYOUT_CHECK) --odb $(OWN_CHECKS)/layout_bad/$$case.odb > $(OWN_CHECKS)/layout_bad/$$case.log || exit 1; \
		rm $(OWN_CHECKS)/layout_bad/$$case.odb; \
		grep -E "$$pattern" $(OWN_CHECKS)/layout_bad/$$case.log | sed "s/^/$$case: /" | grep . || exit 1; \
		! grep -qE "$$pattern" $(OWN_CHECKS)/layout_bad/base.log || { echo "$$case: the unchanged database fails alike"; exit 1; }; \
	done < tests/cases/layout_bad/cases.txt

clock-arrival: $(LAYOUT_ODB) $(LAYOUT_SPEF)
	mkdir -p $(OWN_CHECKS)/clock_arrival
	CLOCK_ODB=$(LAYOUT_ODB) CLOCK_SPEF=$(LAYOUT_SPEF) $(CLOCK_CHECK) > $(OWN_CHECKS)/clock_arrival/check.log; \
		status=$$?; grep -v '^\[' $(OWN_CHECKS)/clock_arrival/check.log; exit $$status

# the tree of the unchanged database may fail the macro lead already, so the
# bad macro pin must lead by too much, which no tree does by itself
clock-arrival-bad: $(LAYOUT_ODB) $(LAYOUT_SPEF)
	rm -rf $(OWN_CHECKS)/clock_bad
	mkdir -p $(OWN_CHECKS)/clock_bad
	CLOCK_ODB=$(LAYOUT_ODB) CLOCK_SPEF=$(LAYOUT_SPEF) $(CLOCK_CHECK) > $(OWN_CHECKS)/clock_bad/base.log || true
	grep -q '^clock arrival check' $(OWN_CHECKS)/clock_bad/base.log
	$(MUTATE) --case clock --output $(OWN_CHECKS)/clock_bad/clock.odb > $(OWN_CHECKS)/clock_bad/mutate.log
	! CLOCK_ODB=$(OWN_CHECKS)/clock_bad/clock.odb CLOCK_SPEF=$(LAYOUT_SPEF) $(CLOCK_CHECK) > $(OWN_CHECKS)/clock_bad/check.log
	rm $(OWN_CHECKS)/clock_bad/clock.odb
	grep -E '^FAIL slow issue skew .* latest u_issue\.port_opcode' $(OWN_CHECKS)/clock_bad/check.log
	grep -E '^FAIL slow u_rf\.b_r_l\.u_macro/wclk .* more than' $(OWN_CHECKS)/clock_bad/check.log
	! grep -E '^FAIL slow issue skew|^FAIL slow u_rf\.b_r_l\.u_macro/wclk .* more than' $(OWN_CHECKS)/clock_bad/base.log

# the bench's source rule must stop the directed case that rewrites the divisor of a waiting DIV. A failing
# run still exits with status 0, so its log decides.
BENCH_RULE_BAD = $(OWN_CHECKS)/bench_rule_bad

bench-rule-bad:
	rm -rf $(BENCH_RULE_BAD)
	mkdir -p $(BENCH_RULE_BAD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module pdu_tb -j 4 \
		--Mdir $(BENCH_RULE_BAD)/obj -o bench $(RTL_FILES) sim/fakeregfile_128x64.sv tb/pdu_tb.sv \
		> $(BENCH_RULE_BAD)/build.log
	-$(BENCH_RULE_BAD)/obj/bench +test=directed +break_source_rule +period_ns=1.0667 > $(BENCH_RULE_BAD)/run.log 2>&1
	cat $(BENCH_RULE_BAD)/run.log
	grep -q '^BENCH FAIL: source rule: a load writes register' $(BENCH_RULE_BAD)/run.log
	! grep -q '^BENCH PASS' $(BENCH_RULE_BAD)/run.log

# revision B's bench must stop on a vector file in which the first exact zero sum of a minus operand a has the
# minus sign. Vectors are counted from 0 after the header line.
VECTORS_BAD = $(OWN_CHECKS)/vectors_bad

bench-vectors-bad: $(REVB)/design.json
	rm -rf $(VECTORS_BAD)
	mkdir -p $(VECTORS_BAD)
	python3 tests/cases/vectors_bad/flip_zero_sign.py tests/cases/ops_revb.hex $(VECTORS_BAD)/ops_revb.hex \
		> $(VECTORS_BAD)/flip.log
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module pdu_tb -j 4 \
		--Mdir $(VECTORS_BAD)/obj -o bench $(REVB)/rtl/pdu_pkg.sv $(filter-out $(REVB)/rtl/pdu_pkg.sv,$(sort \
		$(wildcard $(REVB)/rtl/*.sv))) sim/fakeregfile_128x64.sv $(REVB)/tb/pdu_tb.sv > $(VECTORS_BAD)/build.log
	-$(VECTORS_BAD)/obj/bench +test=vectors +vectors=$(VECTORS_BAD)/ops_revb.hex +period_ns=1.0667 \
		> $(VECTORS_BAD)/run.log 2>&1
	cat $(VECTORS_BAD)/flip.log $(VECTORS_BAD)/run.log
	grep -q "^BENCH FAIL: vector $$(sed -E 's/^vector ([0-9]+):.*/\1/' $(VECTORS_BAD)/flip.log) opcode" $(VECTORS_BAD)/run.log
	! grep -q '^BENCH PASS' $(VECTORS_BAD)/run.log

# bench copies of release 1.1
# each patch in tests/cases/mul16 breaks a copy of the RTL in one place. A failing bench run exits with status 0,
# so its log decides.
BENCH_COPIES = $(OWN_CHECKS)/bench_copies
MUL16_CASES = tests/cases/mul16
RELEASE_10 = 1a7a56b

# the bound checks that signoff/pdu.toml names in an extra bench, if there are any
BENCH_CHECKS ?= $$(python3 -c "import tomllib; print(' '.join(f for bench in tomllib.load(open('signoff/pdu.toml', 'rb')).get('extra_bench', []) for f in bench['files'] if f.startswith('tb/') and f != 'tb/pdu_tb.sv'))")
BENCH_PLUSARGS = python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))"

.PHONY: bench-release10 bench-mul-digits-1 bench-stale-flags-bad bench-stale-picks-bad bench-early-writeback-bad \
	bench-divider-wait-bad bench-stream-bad bench-queued-commit-bad bench-millicode-bad

# a copy of the RTL in $(1)/rtl with the patches $(2) applied in order
define rtl_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(RTL_DIR) $(1)/rtl
	for patch in $(2); do patch -d $(1) -p1 --no-backup-if-mismatch < $$patch > /dev/null || exit 1; done
endef

# the bench $(2) and the extra files $(3) on the copy in $(1)
define copy_bench
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module pdu_tb -j 4 \
		--Mdir $(1)/obj -o bench $(1)/rtl/pdu_pkg.sv $$(ls $(1)/rtl/*.sv | grep -v '/pdu_pkg\.sv$$') \
		sim/fakeregfile_128x64.sv $(2) $(3) > $(1)/build.log
endef

# every plusargs entry of design.json on the bench in $(1), with a verdict line each in $(1)/verdicts.txt
define copy_runs
	$(BENCH_PLUSARGS) > $(1)/plusargs.txt
	test -s $(1)/plusargs.txt
	while read -r args; do \
		log=$(1)/$$(echo "$$args" | tr -d + | tr ' =' __).log; \
		$(1)/obj/bench $$args +period_ns=1.0667 > $$log 2>&1; \
		if grep -q '^BENCH PASS' $$log && ! grep -qE '^BENCH FAIL|%Error' $$log; then \
			echo "PASS $$args"; \
		else \
			echo "FAIL $$args: $$(grep -m 1 -E '^BENCH FAIL|%Error' $$log)"; \
		fi; \
	done < $(1)/plusargs.txt > $(1)/verdicts.txt
	cat $(1)/verdicts.txt
endef

# release 1.0's bench places the multiplies of sweep 1 of its early-completion case for a 19-edge occupancy, so
# on release 1.1 it must fail the long-operation run there and pass every other run
bench-release10:
	mkdir -p $(BENCH_COPIES)
	git show $(RELEASE_10):tb/pdu_tb.sv > $(BENCH_COPIES)/release10_tb.sv
	$(call rtl_copy,$(BENCH_COPIES)/release10,)
	$(call copy_bench,$(BENCH_COPIES)/release10,$(BENCH_COPIES)/release10_tb.sv)
	$(call copy_runs,$(BENCH_COPIES)/release10)
	grep -E '^long latencies|offsets reached|^BENCH FAIL' $(BENCH_COPIES)/release10/test_longops.log
	test "$$(grep -c '^FAIL' $(BENCH_COPIES)/release10/verdicts.txt)" -eq 1
	grep -qE '^FAIL \+test=longops: BENCH FAIL: no queued early completion started -?[0-9]+ edges from the DIV write-back' \
		$(BENCH_COPIES)/release10/verdicts.txt

# the locked bench on release 1.1 with one multiplier digit a cycle, where the specification gives a latency of 34
# edges and an occupancy of 31. Every run that multiplies stops on the bench's fixed due edge of a lone MUL, 25
# edges after issue, so this target fails.
bench-mul-digits-1:
	$(call rtl_copy,$(BENCH_COPIES)/mul_digits_1,)
	sed -i 's/parameter int MUL_DIGITS = 2/parameter int MUL_DIGITS = 1/' $(BENCH_COPIES)/mul_digits_1/rtl/pdu.sv
	grep -q 'parameter int MUL_DIGITS = 1' $(BENCH_COPIES)/mul_digits_1/rtl/pdu.sv
	$(call copy_bench,$(BENCH_COPIES)/mul_digits_1,tb/pdu_tb.sv,$(BENCH_CHECKS))
	$(call copy_runs,$(BENCH_COPIES)/mul_digits_1)
	-grep '^FIGURE' $(BENCH_COPIES)/mul_digits_1/test_*.log
	-grep -E '^long (latencies|occupancies)' $(BENCH_COPIES)/mul_digits_1/test_longops.log
	! grep -q '^FAIL' $(BENCH_COPIES)/mul_digits_1/verdicts.txt

# one run of a bad case: $(1) the folder of its bench, $(2) the plusargs, $(3) the log, $(4) an extended regular
# expression that the first failure in the log must match
define bad_run
	-$(1)/obj/bench $(2) +period_ns=1.0667 > $(3) 2>&1
	grep -E '^BENCH|%Error' $(3)
	! grep -q '^BENCH PASS' $(3)
	! grep -q '^BENCH FAIL: unknown test' $(3)
	grep -m 1 -E '^BENCH FAIL|%Error' $(3) | grep -qE '$(4)'
endef

# one bad case on release 1.1: $(1) its folder, $(2) its patch, $(3) the run's plusargs, $(4) as for bad_run
define bad_case
	$(call rtl_copy,$(1),$(2))
	$(call copy_bench,$(1),tb/pdu_tb.sv,$(BENCH_CHECKS))
	$(call bad_run,$(1),$(3),$(1)/run.log,$(4))
endef

OVERLAP_DATA_FAILS = ^BENCH FAIL: tag [0-9]+ opcode [23] issued at [0-9]+: got .*\(test overlap,
TRANSFER_EDGE_FAILS = ^BENCH FAIL: long operation tag [0-9]+ opcode [23] accepted at [0-9]+ (did not complete|completed) at [0-9]+, where the transfer rules give
DIVIDE_EDGE_FAILS = ^BENCH FAIL: long operation tag [0-9]+ opcode [45] accepted at [0-9]+ completed at [0-9]+, where the transfer rules give

# the final add's flag copies are loaded from the staging flags, which a multiply started 16 edges later has
# already replaced
bench-stale-flags-bad:
	$(call bad_case,$(BENCH_COPIES)/stale_flags,$(MUL16_CASES)/stale_flags.patch,+test=overlap,$(OVERLAP_DATA_FAILS))

# the last digit shift of a multiply wins over the load of the multiply started 16 edges after it
bench-stale-picks-bad:
	$(call bad_case,$(BENCH_COPIES)/stale_picks,$(MUL16_CASES)/stale_picks.patch,+test=overlap,$(OVERLAP_DATA_FAILS))

# the result register takes the held multiplier result before its final add: the write-back request one edge
# early, and the write-back count loaded with the occupancy like the start count
bench-early-writeback-bad:
	$(call bad_case,$(BENCH_COPIES)/early_request,$(MUL16_CASES)/early_request.patch,+test=longops,held multiplier result taken before its final add)
	$(call bad_case,$(BENCH_COPIES)/one_counter,$(MUL16_CASES)/one_counter.patch,+test=longops,held multiplier result taken before its final add)

# after losing an edge to the multiplier the divider is granted one edge late
bench-divider-wait-bad:
	$(call bad_case,$(BENCH_COPIES)/divider_wait,$(MUL16_CASES)/divider_wait.patch,+test=longops,divider write-back request waited more than one edge)

# the divider's write-back goes first when both units ask, so a divide that the transfer rules place one edge
# behind a multiply's write-back completes one edge early
bench-stream-bad:
	$(call bad_case,$(BENCH_COPIES)/divide_first,$(MUL16_CASES)/divide_first.patch,+test=overlap,$(DIVIDE_EDGE_FAILS))

# a queued start of the multiplier looks for a committed start in R1 and R2 alone, so a multiply waiting behind
# a queued one that a write-back slot moved by one edge is planned while that one is in the I stage. The transfer
# rules must stop it in the overlap run and in the long-operation run.
bench-queued-commit-bad:
	$(call bad_case,$(BENCH_COPIES)/queued_commit,$(MUL16_CASES)/queued_commit.patch,+test=overlap,$(TRANSFER_EDGE_FAILS))
	$(call bad_run,$(BENCH_COPIES)/queued_commit,+test=longops,$(BENCH_COPIES)/queued_commit/longops.log,$(TRANSFER_EDGE_FAILS))

# revision B: a divide sent to millicode ends its commitment when it enters R2, so the divide accepted one edge
# after it starts from the queue one edge early, and the stream of millicode divides completes at 11 instead of 12
MILLICODE_BAD = $(OWN_CHECKS)/millicode_bad
MILLICODE_FAILS = ^BENCH FAIL: millicode divides offered at every edge: tag [0-9]+ accepted at [0-9]+ completed at [0-9]+ with status 5, expected

bench-millicode-bad: $(REVB)/design.json
	rm -rf $(MILLICODE_BAD)
	mkdir -p $(MILLICODE_BAD)
	cp -r $(REVB)/rtl $(MILLICODE_BAD)/rtl
	patch -d $(MILLICODE_BAD) -p1 --no-backup-if-mismatch < tests/cases/millicode_bad/early_release.patch > /dev/null
	$(call copy_bench,$(MILLICODE_BAD),$(REVB)/tb/pdu_tb.sv,$(BENCH_CHECKS))
	$(call bad_run,$(MILLICODE_BAD),+test=millicode,$(MILLICODE_BAD)/run.log,$(MILLICODE_FAILS))

# the bound assertions run by signoff's extra bench, which a release does not count, on the runs that it names
# and the overlap run, for either revision
BENCH_ASSERT_RTL ?= $(RTL_DIR)
BENCH_ASSERT_TB ?= tb
BENCH_ASSERT = $(OWN_CHECKS)/$(FINAL_PREFIX)bench_assertions

.PHONY: bench-assertions
bench-assertions:
	rm -rf $(BENCH_ASSERT)
	mkdir -p $(BENCH_ASSERT)
	cp -r $(BENCH_ASSERT_RTL) $(BENCH_ASSERT)/rtl
	$(call copy_bench,$(BENCH_ASSERT),$(BENCH_ASSERT_TB)/pdu_tb.sv,$(BENCH_CHECKS))
	for args in +test=longops +test=workload +test=overlap; do \
		log=$(BENCH_ASSERT)/$${args#+test=}.log; \
		$(BENCH_ASSERT)/obj/bench $$args +period_ns=1.0667 > $$log 2>&1; \
		if grep -q '^BENCH PASS' $$log && ! grep -qE '^BENCH FAIL|%Error' $$log; then \
			echo "PASS $$args"; \
		else \
			echo "FAIL $$args: $$(grep -m 1 -E '^BENCH FAIL|%Error' $$log)"; \
		fi; \
	done > $(BENCH_ASSERT)/verdicts.txt
	cat $(BENCH_ASSERT)/verdicts.txt
	test "$$(grep -c '^PASS' $(BENCH_ASSERT)/verdicts.txt)" -eq 3

# the same check must stop on release 1.1 with the multiplier's write-back request one edge early
.PHONY: bench-assertions-bad
bench-assertions-bad:
	$(call rtl_copy,$(OWN_CHECKS)/bench_assertions_bad,$(MUL16_CASES)/early_request.patch)
	! $(MAKE) --no-print-directory bench-assertions BENCH_ASSERT_RTL=$(OWN_CHECKS)/bench_assertions_bad/rtl \
		FINAL_PREFIX=bad- > $(OWN_CHECKS)/bench_assertions_bad/check.log 2>&1
	grep '^FAIL' $(OWN_CHECKS)/bench_assertions_bad/check.log
	grep -q '^FAIL +test=longops: .*held multiplier result taken before its final add' \
		$(OWN_CHECKS)/bench_assertions_bad/check.log

# issue_ready across core resets, with an operation offered at every edge: on both revisions and at one multiplier
# digit a cycle. A failing run exits with status 0, so its log decides.
CORE_RESET = $(OWN_CHECKS)/core_reset
CORE_RESET_TB = tb/pdu_core_reset_tb.sv

# the bench $(2) on the RTL in $(1)/rtl, its log in $(1)/run.log
define core_reset_run
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module pdu_core_reset_tb -j 4 \
		--Mdir $(1)/obj -o bench $(1)/rtl/pdu_pkg.sv $$(ls $(1)/rtl/*.sv | grep -v '/pdu_pkg\.sv$$') \
		sim/fakeregfile_128x64.sv $(2) > $(1)/build.log
	-$(1)/obj/bench > $(1)/run.log 2>&1
	grep -E '^(core resets|BENCH)|%Error' $(1)/run.log | sed 's#^#$(notdir $(1)): #'
endef

.PHONY: bench-core-reset bench-core-reset-bad
bench-core-reset: $(REVB)/design.json
	rm -rf $(CORE_RESET)
	mkdir -p $(CORE_RESET)/reva $(CORE_RESET)/revb
	cp -r $(RTL_DIR) $(CORE_RESET)/reva/rtl
	cp -r $(REVB)/rtl $(CORE_RESET)/revb/rtl
	$(call rtl_copy,$(CORE_RESET)/mul_digits_1,)
	sed -i 's/parameter int MUL_DIGITS = 2/parameter int MUL_DIGITS = 1/' $(CORE_RESET)/mul_digits_1/rtl/pdu.sv
	grep -q 'parameter int MUL_DIGITS = 1' $(CORE_RESET)/mul_digits_1/rtl/pdu.sv
	for copy in reva revb mul_digits_1; do \
		$(MAKE) --no-print-directory core-reset-run CORE_RESET_COPY=$(CORE_RESET)/$$copy || exit 1; \
	done
	for copy in reva revb mul_digits_1; do \
		grep -q '^BENCH PASS' $(CORE_RESET)/$$copy/run.log && ! grep -qE '^BENCH FAIL|%Error' $(CORE_RESET)/$$copy/run.log \
			|| { echo "FAIL $$copy"; exit 1; }; \
	done

.PHONY: core-reset-run
core-reset-run:
	$(call core_reset_run,$(CORE_RESET_COPY),$(CORE_RESET_TB))

# the ready register alone drives issue_ready, as before the port was gated
# with the reset, so an operation is taken at edge r + 2
bench-core-reset-bad:
	$(call rtl_copy,$(CORE_RESET)_bad,tests/cases/core_reset/ready_before_reset.patch)
	$(call core_reset_run,$(CORE_RESET)_bad,$(CORE_RESET_TB))
	! grep -q '^BENCH PASS' $(CORE_RESET)_bad/run.log
	grep -m 1 -E '^BENCH FAIL|%Error' $(CORE_RESET)_bad/run.log | \
		grep -qE '^BENCH FAIL: issue_ready high at edge r \+ 2, while the core side is in reset'

# sign-off
# every stage to GDS, the whole command, then the own checks on the final
# layout. an own check that fails is open when signoff/pending lists its key,
# and fails the target otherwise.
FINAL_CHECKS = scan-shift-sim four-state-sim check-layout clock-arrival bench-assertions
FINAL_RESULTS ?= $(RESULTS)
FINAL_PREFIX ?=
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-reva final-checks release
# revision B's synthesis runs beside revision A's flow, and its ECO beside
# revision A's sign-off, since it reads only revision A's final database (logs
# in build/revb_synth.log and build/revb_build.log)
signoff:
	@mkdir -p build; \
		$(MAKE) --no-print-directory revb-synth > build/revb_synth.log 2>&1 & synth=$$!; \
		$(MAKE) --no-print-directory gds; gds=$$?; \
		wait $$synth || echo "FAIL  revb synthesis (log in build/revb_synth.log)"; \
		test $$gds -eq 0
	@mkdir -p build; \
		$(MAKE) --no-print-directory revb > build/revb_build.log 2>&1 & build=$$!; \
		$(MAKE) --no-print-directory signoff-reva; reva=$$?; \
		wait $$build || echo "FAIL  revb build (log in build/revb_build.log)"; \
		$(MAKE) --no-print-directory revb-signoff; revb=$$?; \
		test $$reva -eq 0 -a $$revb -eq 0

# the release run: both sign-offs under the release bars, where no item may
# stay open, then both revisions' views timed alone against those sign-offs.
# the release bars compare the figures with runs/signoff.csv and can't write
# it, so a change that moves them is recorded first by make signoff
# SIGNOFF_FLAGS=--record
# the two revisions' views are written and timed side by side, 4 threads each.
# each check is a make of its own after its views, because under -j2 nothing
# else orders the two
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory -j2 release-views-reva release-views-revb

.PHONY: release-views-reva release-views-revb
release-views-reva:
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views-check
release-views-revb:
	$(MAKE) --no-print-directory revb-views
	$(MAKE) --no-print-directory revb-views-check

signoff-reva: gds
	@mkdir -p build
	signoff run signoff/pdu.toml -j 8 $(SIGNOFF_FLAGS) > build/signoff_run.log 2>&1; verdict=$$?; \
		grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' build/signoff_run.log; \
		$(MAKE) --no-print-directory final-checks; checks=$$?; \
		test $$verdict -eq 0 -a $$checks -eq 0

revb-signoff: revb
	@mkdir -p build
	signoff run signoff/pdu_revb.toml -j 8 $(SIGNOFF_FLAGS) > build/signoff_revb_run.log 2>&1; verdict=$$?; \
		grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' build/signoff_revb_run.log; \
		$(MAKE) --no-print-directory final-checks FINAL_RESULTS=$(REVB_RESULTS) FINAL_PREFIX=revb- \
			FOUR_STATE_RTL=$(REVB)/rtl BENCH_ASSERT_RTL=$(REVB)/rtl BENCH_ASSERT_TB=$(REVB)/tb \
			FINAL_CHECKS="$(FINAL_CHECKS) compare-gds respin-budget"; checks=$$?; \
		test $$verdict -eq 0 -a $$checks -eq 0

final-checks:
	@status=0; \
	for check in $(FINAL_CHECKS); do \
		log=build/$(FINAL_PREFIX)$$check.log; \
		if $(MAKE) --no-print-directory $$check SCAN_ODB=$(FINAL_RESULTS)/6_final.odb \
				LAYOUT_ODB=$(FINAL_RESULTS)/6_final.odb > $$log 2>&1; then \
			echo "PASS  $(FINAL_PREFIX)$$check"; \
		elif grep -q "^$(FINAL_PREFIX)$$check " signoff/pending; then \
			echo "OPEN  $(FINAL_PREFIX)$$check, listed in signoff/pending (log in $$log)"; \
		else \
			echo "FAIL  $(FINAL_PREFIX)$$check (log in $$log)"; status=1; \
		fi; \
	done; \
	exit $$status

# relative routing demand of a global route of the placed design
# (doc/pdu_congestion.png was made by it)
# worst setup slack of the multiplier's register groups at SS, with wires estimated from placement
MUL_PATHS_ODB ?= $(RESULTS)/3_place.odb

.PHONY: mul-paths
mul-paths: $(MUL_PATHS_ODB)
	PATHS_ODB=$(MUL_PATHS_ODB) openroad -exit scripts/mul_paths.tcl 2>&1 | grep -v '^\['

congestion-map: $(RESULTS)/3_place.odb
	openroad -python -exit -threads 8 scripts/congestion_map.py --odb $(RESULTS)/3_place.odb --png build/pdu_congestion.png
