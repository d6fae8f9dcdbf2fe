CREEPER_ROOT := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
BUILD := $(CREEPER_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME PYTHON_EXE

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

.PHONY: all always
all: lane
always:

# A stamp holds the hash of its inputs' content and of the settings, and is rewritten only when that hash
# changes. Make then redoes a stage for a changed input and never for a touched one.
define content_stamp
	@mkdir -p $(dir $@)
	@hash=$$( { sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum | cut -d' ' -f1 ); \
	  test "$$hash" = "$$(cat $@ 2>/dev/null)" || echo "$$hash" > $@
endef

# PATCHED COPIES
# rtl/, tb/, the model and design.json stay at release 1.0. patched_copy FOLDER,PATCHES copies them into FOLDER/src,
# applies the patches in order and writes FOLDER/design.json, whose files name the copy.
SOURCE_COPIED := rtl tb model design.json tests/cases

define patched_copy
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cd $(CREEPER_ROOT) && cp -r --parents $(SOURCE_COPIED) $(1)/src/
	$(foreach patch,$(2),patch -p1 --no-backup-if-mismatch -d $(1)/src < $(patch);)
	jq --arg copy $(patsubst $(CREEPER_ROOT)/%,%,$(1))/src/ \
	  '.files |= map($$copy + .) | .bench.files |= map($$copy + .) | .model = $$copy + .model' \
	  $(1)/src/design.json > $@.partial
	mv $@.partial $@
endef

# RESTRICTED PLATFORM
PLATFORM_OUT := $(BUILD)/platform/asap7
PLATFORM_KIT := $(FLOW_HOME)/platforms/asap7
PLATFORM_READY := $(PLATFORM_OUT)/restricted_cells.txt

$(BUILD)/platform/asap7.hash: always
	$(call content_stamp,$(wildcard $(CREEPER_ROOT)/flow/platform/*.tcl),$(PLATFORM_KIT))

$(PLATFORM_READY): $(BUILD)/platform/asap7.hash
	tclsh $(CREEPER_ROOT)/flow/platform/restrict_asap7.tcl $(PLATFORM_KIT) $(PLATFORM_OUT)
	touch $@

.PHONY: platform
platform: $(PLATFORM_READY)

# LANE FLOW
LANE_FLOW := $(CREEPER_ROOT)/flow/tpc_lane
LANE_WORK := $(BUILD)/tpc_lane
LANE_RESULTS := $(LANE_WORK)/results/asap7/tpc_lane/base
LANE_REPORTS := $(LANE_WORK)/reports/asap7/tpc_lane/base
LANE_LOGS := $(LANE_WORK)/logs/asap7/tpc_lane/base
LANE_STAMPS := $(LANE_WORK)/stamps
LANE_THREADS := 6

# The platform resets DONT_USE_CELLS, so the whole list goes on the command line. DFFHQx4 has no scan twin.
# SDF* stays usable, so that placement can size the scan flops.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
LANE_ORFS_SETTINGS := DESIGN_CONFIG=$(LANE_FLOW)/config.mk WORK_HOME=$(LANE_WORK) DONT_USE_CELLS="$(LANE_DONT_USE)"
LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile $(LANE_ORFS_SETTINGS) \
  NUM_CORES=$(LANE_THREADS)

# INPUTS BY STAGE
LANE_RTL = $(sort $(wildcard $(addprefix $(CREEPER_ROOT)/rtl/,tpc_lane*.sv tpc_bf16_*.sv tpc_e4m3_*.sv))) \
  $(addprefix $(CREEPER_ROOT)/rtl/,tpc_sram.sv tpc_clock_gate.sv tpc_sync2.sv)
LANE_SYNTH_INPUTS = $(BUILD)/platform/asap7.hash $(LANE_RTL) $(CREEPER_ROOT)/constraints/tpc_lane_func.sdc \
  $(CREEPER_ROOT)/flow/common.mk $(LANE_FLOW)/config.mk
LANE_FLOORPLAN_INPUTS = $(LANE_STAMPS)/synth.hash $(addprefix $(LANE_FLOW)/,floorplan.tcl scan.tcl pins.tcl \
  macros.tcl pdn.tcl parasitics.tcl) $(CREEPER_ROOT)/flow/scan/swap_scan_flops.tcl
LANE_GLOBAL_PLACE_INPUTS = $(LANE_STAMPS)/floorplan.hash $(LANE_FLOW)/connect.tcl \
  $(CREEPER_ROOT)/flow/scan/stitch_chains.tcl
LANE_PLACE_INPUTS = $(LANE_STAMPS)/global_place.hash $(LANE_FLOW)/place.tcl
LANE_CTS_INPUTS = $(LANE_STAMPS)/place.hash $(addprefix $(LANE_FLOW)/,cts.tcl cts_repair.tcl timing.tcl) \
  $(wildcard $(CREEPER_ROOT)/flow/clock/*.tcl)
LANE_GRT_INPUTS = $(LANE_STAMPS)/cts.hash $(addprefix $(LANE_FLOW)/,global_route.tcl timing.tcl)
LANE_ROUTE_INPUTS = $(LANE_STAMPS)/grt.hash $(LANE_FLOW)/route.tcl
LANE_FINAL_INPUTS = $(LANE_STAMPS)/route.hash $(addprefix $(LANE_FLOW)/,final.tcl timing.tcl)
LANE_VIEWS_INPUTS = $(LANE_STAMPS)/final.hash $(LANE_FLOW)/views.tcl

# SYNTHESIS
$(LANE_STAMPS)/synth.hash: $(PLATFORM_READY) always
	$(call content_stamp,$(LANE_SYNTH_INPUTS),$(LANE_ORFS_SETTINGS))

$(LANE_RESULTS)/1_synth.odb: $(LANE_STAMPS)/synth.hash
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# FLOORPLAN, SCAN SWAP, MACROS, PINS AND GRID
$(LANE_STAMPS)/floorplan.hash: $(LANE_RESULTS)/1_synth.odb always
	$(call content_stamp,$(LANE_FLOORPLAN_INPUTS),$(LANE_ORFS_SETTINGS))

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_STAMPS)/floorplan.hash
	$(LANE_ORFS) do-floorplan

# GLOBAL PLACEMENT
$(LANE_STAMPS)/global_place.hash: $(LANE_RESULTS)/2_floorplan.odb always
	$(call content_stamp,$(LANE_GLOBAL_PLACE_INPUTS),$(LANE_ORFS_SETTINGS))

$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_STAMPS)/global_place.hash
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# RESIZING AND DETAILED PLACEMENT
$(LANE_STAMPS)/place.hash: $(LANE_RESULTS)/3_3_place_gp.odb always
	$(call content_stamp,$(LANE_PLACE_INPUTS),$(LANE_ORFS_SETTINGS))

$(LANE_RESULTS)/3_place.odb: $(LANE_STAMPS)/place.hash
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CLOCK TREE AND ITS REPAIR
$(LANE_STAMPS)/cts.hash: $(LANE_RESULTS)/3_place.odb always
	$(call content_stamp,$(LANE_CTS_INPUTS),$(LANE_ORFS_SETTINGS))

$(LANE_RESULTS)/4_cts.odb: $(LANE_STAMPS)/cts.hash
	$(LANE_ORFS) do-cts

# GLOBAL ROUTE
# The router stops on any overflow, so a database here has none.
$(LANE_STAMPS)/grt.hash: $(LANE_RESULTS)/4_cts.odb always
	$(call content_stamp,$(LANE_GRT_INPUTS),$(LANE_ORFS_SETTINGS))

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_STAMPS)/grt.hash
	$(LANE_ORFS) do-5_1_grt

# DETAILED ROUTE
$(LANE_STAMPS)/route.hash: $(LANE_RESULTS)/5_1_grt.odb always
	$(call content_stamp,$(LANE_ROUTE_INPUTS),$(LANE_ORFS_SETTINGS))

$(LANE_RESULTS)/5_route.odb: $(LANE_STAMPS)/route.hash
	$(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FILL, FINAL REPORT AND GDS
$(LANE_STAMPS)/final.hash: $(LANE_RESULTS)/5_route.odb always
	$(call content_stamp,$(LANE_FINAL_INPUTS),$(LANE_ORFS_SETTINGS))

$(LANE_RESULTS)/6_final.odb: $(LANE_STAMPS)/final.hash
	$(LANE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.odb
	$(LANE_ORFS) do-gds

# VIEWS FOR THE TOP
# Each corner is written in an openroad session of its own, because with several corners loaded the fast view
# takes the slow clock-to-output. The views' constraints leave out the driving cell, whose delay would be counted
# into every arc, the derates, which the top applies to the lane's arcs itself, and the case analysis, so that the
# top finds the scan arcs in its shift mode.
LANE_VIEWS := $(LANE_WORK)/views
LANE_VIEW_FILES := $(addprefix $(LANE_VIEWS)/,tpc_lane.lef tpc_lane_slow.lib tpc_lane_typical.lib tpc_lane_fast.lib)
LANE_VIEW = $(LANE_ORFS) run RUN_SCRIPT=$(LANE_FLOW)/views.tcl RUN_LOG_NAME_STEM=views_$(1) VIEW_CORNER=$(1) \
  VIEW_LIB_FILES='$$($(2)) $$(ADDITIONAL_LIBS)' VIEW_SDC=$(LANE_VIEWS)/tpc_lane_views.sdc VIEW_DIR=$(LANE_VIEWS)

$(LANE_STAMPS)/views.hash: $(LANE_RESULTS)/6_final.odb always
	$(call content_stamp,$(LANE_VIEWS_INPUTS) $(CREEPER_ROOT)/constraints/tpc_lane_func.sdc,$(LANE_ORFS_SETTINGS))

$(LANE_VIEW_FILES) &: $(LANE_STAMPS)/views.hash
	mkdir -p $(LANE_VIEWS)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' -e '^set_case_analysis' \
	  $(CREEPER_ROOT)/constraints/tpc_lane_func.sdc \
	  > $(LANE_VIEWS)/tpc_lane_views.sdc
	$(call LANE_VIEW,slow,WC_NLDM_LIB_FILES)
	$(call LANE_VIEW,typical,TC_NLDM_LIB_FILES)
	$(call LANE_VIEW,fast,BC_NLDM_LIB_FILES)

# INSERTION DELAY AND SKEW
# Late arrival of the rising clock edge and the worst slew at the registers and SRAMs, one corner a session.
LANE_CLOCK = $(LANE_ORFS) run RUN_SCRIPT=$(LANE_FLOW)/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(1)_$(2) \
  CLOCK_CORNER=$(2) CLOCK_LIB_FILES='$$($(3)) $$(ADDITIONAL_LIBS)' CLOCK_DB=$(4) CLOCK_SPEF=$(5) CLOCK_REPORT=$@.partial
LANE_CLOCK_HEADING := corner   sinks       count   min ps  mean ps   max ps  spread ps  slew ps

$(LANE_WORK)/clock_cts.txt: $(LANE_RESULTS)/4_cts.odb $(LANE_FLOW)/clock_report.tcl
	echo '$(LANE_CLOCK_HEADING)' > $@.partial
	$(call LANE_CLOCK,cts,slow,WC_NLDM_LIB_FILES,$<,)
	$(call LANE_CLOCK,cts,fast,BC_NLDM_LIB_FILES,$<,)
	mv $@.partial $@

$(LANE_WORK)/clock_final.txt: $(LANE_RESULTS)/6_final.odb $(LANE_FLOW)/clock_report.tcl
	echo '$(LANE_CLOCK_HEADING)' > $@.partial
	$(call LANE_CLOCK,final,slow,WC_NLDM_LIB_FILES,$<,$(LANE_RESULTS)/6_final.spef)
	$(call LANE_CLOCK,final,typical,TC_NLDM_LIB_FILES,$<,$(LANE_RESULTS)/6_final.spef)
	$(call LANE_CLOCK,final,fast,BC_NLDM_LIB_FILES,$<,$(LANE_RESULTS)/6_final.spef)
	mv $@.partial $@

# AUDIT
LANE_AUDIT = tclsh $(CREEPER_ROOT)/flow/audit/audit_netlist.tcl -platform $(PLATFORM_OUT)

$(LANE_WORK)/audit_synth.txt: $(LANE_RESULTS)/1_synth.odb
	$(LANE_AUDIT) $(LANE_RESULTS)/1_2_yosys.v | tee $@.partial
	mv $@.partial $@

$(LANE_WORK)/audit_place.txt: $(LANE_RESULTS)/3_place.odb
	$(LANE_AUDIT) $(LANE_RESULTS)/3_place.v | tee $@.partial
	mv $@.partial $@

$(LANE_WORK)/audit_cts.txt: $(LANE_RESULTS)/4_cts.odb
	$(LANE_AUDIT) $(LANE_RESULTS)/4_cts.v | tee $@.partial
	mv $@.partial $@

$(LANE_WORK)/audit_route.txt: $(LANE_RESULTS)/5_route.odb
	$(LANE_AUDIT) $(LANE_RESULTS)/5_route.v | tee $@.partial
	mv $@.partial $@

$(LANE_WORK)/audit_final.txt: $(LANE_RESULTS)/6_final.odb
	$(LANE_AUDIT) $(LANE_RESULTS)/6_final.v | tee $@.partial
	mv $@.partial $@

# CHECKS
# Each check runs in openroad with the lane's ORFS settings in its environment, and every one of them runs
# before the target fails.
LANE_CHECK = $(LANE_ORFS) run RUN_SCRIPT=$(CREEPER_ROOT)/flow/check/$(1).tcl RUN_LOG_NAME_STEM=check_$(1)_$(2) \
  CHECK_DB=$(3) CHECK_MODE=$(2)
LANE_SDC = CHECK_SDC=$(CREEPER_ROOT)/constraints/tpc_lane_$(1).sdc

$(LANE_WORK)/check_global_place.txt: $(LANE_RESULTS)/3_3_place_gp.odb
	@status=0; \
	$(call LANE_CHECK,health,func,$<) $(call LANE_SDC,func) || status=1; \
	$(call LANE_CHECK,health,shift,$<) $(call LANE_SDC,shift) || status=1; \
	$(call LANE_CHECK,floorplan,global_place,$<) || status=1; \
	grep -h -E '^(PASS|FAIL|NOTE)|^  ' $(addprefix $(LANE_LOGS)/check_,health_func.log health_shift.log \
	  floorplan_global_place.log) > $@.partial; \
	cat $@.partial; \
	test $$status -eq 0
	mv $@.partial $@

$(LANE_WORK)/check_place.txt: $(LANE_RESULTS)/3_place.odb
	$(call LANE_CHECK,floorplan,place,$<)
	grep -h -E '^(PASS|FAIL|NOTE)|^  ' $(LANE_LOGS)/check_floorplan_place.log > $@

$(LANE_WORK)/check_cts.txt: $(LANE_RESULTS)/4_cts.odb
	$(call LANE_CHECK,floorplan,cts,$<)
	grep -h -E '^(PASS|FAIL|NOTE)|^  ' $(LANE_LOGS)/check_floorplan_cts.log > $@

$(LANE_WORK)/check_grt.txt: $(LANE_RESULTS)/5_1_grt.odb
	$(call LANE_CHECK,floorplan,grt,$<)
	grep -h -E '^(PASS|FAIL|NOTE)|^  ' $(LANE_LOGS)/check_floorplan_grt.log > $@

# TARGETS
.PHONY: lane lane-synth lane-floorplan lane-global-place lane-place lane-cts lane-grt lane-route lane-final \
  lane-views lane-clock lane-audit lane-check
lane-synth: $(LANE_WORK)/audit_synth.txt
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-global-place: $(LANE_WORK)/check_global_place.txt
lane-place: $(LANE_RESULTS)/3_place.odb
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-grt: $(LANE_RESULTS)/5_1_grt.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_RESULTS)/6_final.gds
lane-views: $(LANE_VIEW_FILES)
lane-clock: $(LANE_WORK)/clock_cts.txt $(LANE_WORK)/clock_final.txt
lane-audit: $(addprefix $(LANE_WORK)/audit_,synth.txt place.txt cts.txt route.txt final.txt)
lane-check: $(addprefix $(LANE_WORK)/check_,global_place.txt place.txt cts.txt grt.txt)
lane: lane-final lane-audit lane-check lane-clock lane-views

# SIGN-OFF
.PHONY: lane-signoff
lane-signoff: lane
	cd $(CREEPER_ROOT) && signoff run signoff/tpc_lane.toml --out $(BUILD)/signoff/tpc_lane -j $(LANE_THREADS)

# EARLY SIGN-OFF ON THE GLOBAL PLACEMENT
.PHONY: lane-early
lane-early: $(LANE_RESULTS)/3_3_place_gp.odb
	cd $(CREEPER_ROOT) && signoff run signoff/tpc_lane.toml --early $< -j $(LANE_THREADS) --out $(LANE_WORK)/signoff_early

# LAYOUT PICTURES
# The placed and the routed lane with their pipeline blocks in color, kept in runs/ with the run record that shows
# them. The databases are read as they stand and are no prerequisites, so that a picture never sets off a stage.
.PHONY: lane-picture
lane-picture:
	test -f $(LANE_RESULTS)/3_place.odb && test -f $(LANE_RESULTS)/6_final.odb
	PICTURE_DB=$(LANE_RESULTS)/3_place.odb PICTURE_BOXES=$(LANE_WORK)/placed_boxes.txt \
	  openroad -exit -no_init -no_splash -threads 4 $(LANE_FLOW)/picture.tcl
	PICTURE_BOXES=$(LANE_WORK)/placed_boxes.txt PICTURE_PNG=$(LANE_WORK)/placed.png \
	  $(PYTHON_EXE) $(LANE_FLOW)/picture.py
	PICTURE_DB=$(LANE_RESULTS)/6_final.odb PICTURE_BOXES=$(LANE_WORK)/routed_boxes.txt \
	  openroad -exit -no_init -no_splash -threads 4 $(LANE_FLOW)/picture.tcl
	PICTURE_BOXES=$(LANE_WORK)/routed_boxes.txt PICTURE_PNG=$(LANE_WORK)/routed.png \
	  $(PYTHON_EXE) $(LANE_FLOW)/picture.py
	cp $(LANE_WORK)/placed.png $(CREEPER_ROOT)/runs/tpc_lane_placed.png
	cp $(LANE_WORK)/routed.png $(CREEPER_ROOT)/runs/tpc_lane_routed.png

# Opens any ORFS target on the lane, such as 'make lane-orfs ORFS_TARGET=gui_place'.
.PHONY: lane-orfs
lane-orfs: $(PLATFORM_READY)
	$(LANE_ORFS) $(ORFS_TARGET)

# TESTS OF THE CHECKS ON BAD INPUTS
# Each case must fail its check, and with the reason that the case was written for.
define expect_failure
	@if $(1) > $(2) 2>&1; then echo "FAIL $(3): the check passed"; exit 1; fi
	@grep -q -- '$(4)' $(2) || { echo "FAIL $(3): no '$(4)' in $(2)"; exit 1; }
	@echo "PASS $(3): failed as expected"
endef

.PHONY: test-audit test-checks test-adder
test-audit: $(PLATFORM_READY)
	@mkdir -p $(BUILD)/tests
	$(call expect_failure,$(LANE_AUDIT) $(CREEPER_ROOT)/tests/cases/audit_removed_cell.v,$(BUILD)/tests/audit_removed_cell.log,audit_removed_cell,removed cell FAx1_ASAP7_75t_R)
	$(call expect_failure,$(LANE_AUDIT) $(CREEPER_ROOT)/tests/cases/audit_slvt_share.v,$(BUILD)/tests/audit_slvt_share.log,audit_slvt_share,SLVT share 75.0%)

test-checks: $(LANE_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(BUILD)/tests
	$(call expect_failure,$(call LANE_CHECK,health,func,$(LANE_RESULTS)/3_3_place_gp.odb) $(call LANE_SDC,func) CHECK_SDC=$(CREEPER_ROOT)/tests/cases/check_unmatched.sdc RUN_LOG_NAME_STEM=test_check_unmatched,$(BUILD)/tests/check_unmatched.log,check_unmatched,matches nothing)
	$(call expect_failure,$(call LANE_CHECK,floorplan,global_place,$(CREEPER_ROOT)/tests/cases/check_bad_floorplan.def) RUN_LOG_NAME_STEM=test_check_bad_floorplan,$(BUILD)/tests/check_bad_floorplan.log,check_bad_floorplan,orientation)
	$(call expect_failure,$(call LANE_CHECK,floorplan,global_place,$(LANE_RESULTS)/3_3_place_gp.odb) DESIGN_CONFIG=$(CREEPER_ROOT)/tests/cases/check_bad_settings.mk RUN_LOG_NAME_STEM=test_check_bad_settings,$(BUILD)/tests/check_bad_settings.log,check_bad_settings,MAX_ROUTING_LAYER is M7)
	CASE_DB=$(LANE_RESULTS)/3_3_place_gp.odb CASE_OUT=$(BUILD)/tests/check_scan_out_gate.odb \
	  openroad -exit -no_init -no_splash -threads 1 $(CREEPER_ROOT)/tests/cases/check_scan_out_gate.tcl > $(BUILD)/tests/check_scan_out_gate_case.log
	$(call expect_failure,$(call LANE_CHECK,floorplan,global_place,$(BUILD)/tests/check_scan_out_gate.odb) RUN_LOG_NAME_STEM=test_check_scan_out_gate,$(BUILD)/tests/check_scan_out_gate.log,check_scan_out_gate,chain 0 reaches 0 links)

# The exhaustive adder comparison behind mutant survivor 29, with its bad copy. It takes about 13 minutes on 4
# threads, so it runs outside CI.
test-adder:
	bash $(CREEPER_ROOT)/tests/adder/adder_cases.sh

# CONTINUOUS INTEGRATION

-include $(CREEPER_ROOT)/flow/creeper_tpc.mk
include $(CREEPER_ROOT)/flow/eco1.mk
include $(CREEPER_ROOT)/flow/flat/flat.mk
include $(CREEPER_ROOT)/flow/signoff.mk
include $(CREEPER_ROOT)/flow/handoff.mk
include $(CREEPER_ROOT)/flow/analysis.mk

.PHONY: ci
ci:
	bash $(CREEPER_ROOT)/tests/ci.sh
