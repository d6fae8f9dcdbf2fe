# HAND-OFF VIEWS
# The rules read the routed results as plain files and name no flow target, so a hand-off never reruns a stage.
# Every input folder can be given on the command line, such as a copy of a run.
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_ECO1_RESULTS ?= $(ECO1_RESULTS)
HANDOFF_LANE_RESULTS ?= $(LANE_RESULTS)
HANDOFF_LANE_VIEWS ?= $(LANE_VIEWS)
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_LANE := $(HANDOFF_OUT)/tpc_lane
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_FLOW := $(CREEPER_ROOT)/flow/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_LIBS_slow := WC_NLDM_LIB_FILES
HANDOFF_LIBS_typical := TC_NLDM_LIB_FILES
HANDOFF_LIBS_fast := BC_NLDM_LIB_FILES
HANDOFF_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(HANDOFF_WORK)/orfs NUM_CORES=$(HANDOFF_THREADS) \
  LANE_VIEWS=$(HANDOFF_LANE_VIEWS)
HANDOFF_LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LANE_FLOW)/config.mk WORK_HOME=$(HANDOFF_WORK)/orfs NUM_CORES=$(HANDOFF_THREADS)

# RELEASES OF THE TOP
# The top is the one that make builds. The rules for the ECO 1 top made on release 1.0's database (handoff-eco1,
# handoff-check-eco1) stay, outside handoff and handoff-check. The ECO keeps the power grid, so its abstract takes
# its bumps from the released top's feed points.
HANDOFF_RELEASES := creeper_tpc
HANDOFF_RESULTS_creeper_tpc = $(HANDOFF_TOP_RESULTS)
HANDOFF_RESULTS_creeper_tpc_eco1 = $(HANDOFF_ECO1_RESULTS)
HANDOFF_BUMPS ?= $(HANDOFF_TOP_RESULTS)/bumps.toml

# INPUTS
handoff_top_inputs = $(addprefix $(1)/,6_final.odb 6_final.spef 6_final.v 6_final.gds) $(HANDOFF_BUMPS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_VIEWS)/tpc_lane_$(corner).lib) \
  $(addprefix $(CREEPER_ROOT)/constraints/creeper_tpc_,func.sdc shift.sdc) \
  $(addprefix $(HANDOFF_FLOW)/,timing_model.tcl merge_scan_arcs.tcl abstract.tcl)
HANDOFF_LANE_INPUTS = $(addprefix $(HANDOFF_LANE_RESULTS)/,6_final.odb 6_final.spef 6_final.v 6_final.gds) \
  $(addprefix $(HANDOFF_LANE_VIEWS)/,tpc_lane.lef $(foreach corner,$(HANDOFF_CORNERS),tpc_lane_$(corner).lib)) \
  $(addprefix $(CREEPER_ROOT)/constraints/tpc_lane_,func.sdc shift.sdc) \
  $(HANDOFF_FLOW)/stamp_generated.sh

# A missing input fails here, so that no view is written from part of a run.
define handoff_inputs
	@for file in $(1); do test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	$(call content_stamp,$(1),$(2))
endef

$(HANDOFF_WORK)/lane.hash: always
	$(call handoff_inputs,$(HANDOFF_LANE_INPUTS),$(HANDOFF_LANE_RESULTS) $(HANDOFF_LANE_VIEWS))

# NUMERIC CONSTRAINTS
# The signed-off SDC counts the port budgets from at_mean_arrival, which the chip's tools do not have. One
# openroad session for each mode and corner reads it on the routed database as sign-off does and writes a copy
# with each reference as a number, for a target LEVEL_MODE_CORNER.sdc. A change of the script alone writes them
# again and no view.
HANDOFF_SDC_MODE = $(word 1,$(subst _, ,$*))
HANDOFF_SDC_CORNER = $(word 2,$(subst _, ,$*))
handoff_numeric_sdc = $(1) run RUN_SCRIPT=$(HANDOFF_FLOW)/numeric_sdc.tcl RUN_LOG_NAME_STEM=$(2)_numeric_$* \
  NUMERIC_CORNER=$(HANDOFF_SDC_CORNER) NUMERIC_LIB_FILES='$$($(HANDOFF_LIBS_$(HANDOFF_SDC_CORNER))) $(5)' \
  NUMERIC_DB=$(4)/6_final.odb NUMERIC_SPEF=$(4)/6_final.spef \
  NUMERIC_SDC=$(CREEPER_ROOT)/constraints/$(3)_$(HANDOFF_SDC_MODE).sdc NUMERIC_OUT=$@.partial

# TOP TIMING MODELS
# As for the lane's views, each corner and mode is written in an openroad session of its own, and the models'
# constraints leave out the driving cells, derates and case analysis. The func model then takes the scan ports'
# arcs from the shift model, because func bounds those ports by set_max_delay alone.
HANDOFF_CORNER = $(word 1,$(subst _, ,$*))
HANDOFF_MODE = $(word 2,$(subst _, ,$*))

$(HANDOFF_WORK)/creeper_tpc_%_model.sdc: $(CREEPER_ROOT)/constraints/creeper_tpc_%.sdc
	@mkdir -p $(dir $@)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' -e '^set_case_analysis' $< > $@

# The models of each mode are kept, so that a change of the merge alone reruns no session.
.PRECIOUS: $(HANDOFF_WORK)/creeper_tpc_%_model.sdc

# TOP OF ONE RELEASE
# $(call handoff_top,RELEASE,TARGET) writes the views of a release into build/handoff/RELEASE and names them
# handoff-TARGET.
define handoff_top
HANDOFF_DIR_$(1) := $(HANDOFF_OUT)/$(1)
HANDOFF_WORK_$(1) := $(HANDOFF_WORK)/$(1)

$$(HANDOFF_WORK_$(1))/top.hash: always
	$$(call handoff_inputs,$$(call handoff_top_inputs,$(HANDOFF_RESULTS_$(1))),$(HANDOFF_RESULTS_$(1)) $$(HANDOFF_LANE_VIEWS))

# Timing models
$$(HANDOFF_WORK_$(1))/creeper_tpc_%.lib: $$(HANDOFF_WORK_$(1))/top.hash $$(HANDOFF_WORK)/creeper_tpc_func_model.sdc \
  $$(HANDOFF_WORK)/creeper_tpc_shift_model.sdc
	$$(HANDOFF_ORFS) run RUN_SCRIPT=$$(HANDOFF_FLOW)/timing_model.tcl RUN_LOG_NAME_STEM=$(1)_model_$$* \
	  MODEL_CORNER=$$(HANDOFF_CORNER) \
	  MODEL_LIB_FILES='$$$$($$(HANDOFF_LIBS_$$(HANDOFF_CORNER))) $$(HANDOFF_LANE_VIEWS)/tpc_lane_$$(HANDOFF_CORNER).lib' \
	  MODEL_DB=$(HANDOFF_RESULTS_$(1))/6_final.odb MODEL_SPEF=$(HANDOFF_RESULTS_$(1))/6_final.spef \
	  MODEL_SDC=$$(HANDOFF_WORK)/creeper_tpc_$$(HANDOFF_MODE)_model.sdc MODEL_OUT=$$@.partial
	mv $$@.partial $$@

.PRECIOUS: $$(HANDOFF_WORK_$(1))/creeper_tpc_%.lib

$$(HANDOFF_DIR_$(1))/creeper_tpc_%.lib: $$(HANDOFF_WORK_$(1))/creeper_tpc_%_func.lib \
  $$(HANDOFF_WORK_$(1))/creeper_tpc_%_shift.lib
	@mkdir -p $$(dir $$@)
	tclsh $$(HANDOFF_FLOW)/merge_scan_arcs.tcl $$^ $$@.partial
	mv $$@.partial $$@

# Abstract
$$(HANDOFF_DIR_$(1))/creeper_tpc.lef: $$(HANDOFF_WORK_$(1))/top.hash
	@mkdir -p $$(dir $$@)
	ABSTRACT_DB=$(HANDOFF_RESULTS_$(1))/6_final.odb ABSTRACT_BUMPS=$$(HANDOFF_BUMPS) \
	  ABSTRACT_LEF=$$@.partial openroad -exit -no_init -no_splash -threads $$(HANDOFF_THREADS) \
	  $$(HANDOFF_FLOW)/abstract.tcl | tee $$(HANDOFF_WORK_$(1))/abstract.log
	mv $$@.partial $$@

# Copies
# The GDS is the top merged with the eight lanes, as sign-off judged it. ASAP7 has one set of extraction rules,
# so the SPEF of every corner is the same extraction.
$$(HANDOFF_WORK_$(1))/top.copied: $$(HANDOFF_WORK_$(1))/top.hash
	@mkdir -p $$(HANDOFF_DIR_$(1))
	cp $(HANDOFF_RESULTS_$(1))/6_final.gds $$(HANDOFF_DIR_$(1))/creeper_tpc.gds
	cp $(HANDOFF_RESULTS_$(1))/6_final.v $$(HANDOFF_DIR_$(1))/creeper_tpc.v
	$$(foreach corner,$$(HANDOFF_CORNERS),cp $(HANDOFF_RESULTS_$(1))/6_final.spef $$(HANDOFF_DIR_$(1))/creeper_tpc_$$(corner).spef;)
	cp $$(addprefix $$(CREEPER_ROOT)/constraints/creeper_tpc_,func.sdc shift.sdc) $$(HANDOFF_DIR_$(1))/
	touch $$@

# Numeric constraints
HANDOFF_NUMERIC_$(1) := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/creeper_tpc_$(mode)_$(corner).sdc))
$$(HANDOFF_WORK_$(1))/numeric.hash: $$(HANDOFF_WORK_$(1))/top.hash always
	$$(call content_stamp,$$< $$(HANDOFF_FLOW)/numeric_sdc.tcl,)

$$(HANDOFF_NUMERIC_$(1)): $$(HANDOFF_DIR_$(1))/creeper_tpc_%.sdc: $$(HANDOFF_WORK_$(1))/numeric.hash
	@mkdir -p $$(dir $$@)
	$$(call handoff_numeric_sdc,$$(HANDOFF_ORFS),$(1),creeper_tpc,$(HANDOFF_RESULTS_$(1)),$$(HANDOFF_LANE_VIEWS)/tpc_lane_$$(HANDOFF_SDC_CORNER).lib)
	mv $$@.partial $$@

HANDOFF_TOP_VIEWS_$(1) := $(HANDOFF_OUT)/$(1)/creeper_tpc.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/creeper_tpc_$(corner).lib)

.PHONY: handoff-$(2)
handoff-$(2): $$(HANDOFF_TOP_VIEWS_$(1)) $$(HANDOFF_WORK_$(1))/top.copied $$(HANDOFF_NUMERIC_$(1))
endef

$(eval $(call handoff_top,creeper_tpc,top))
$(eval $(call handoff_top,creeper_tpc_eco1,eco1))

# LANE
# The lane's abstract and models are those that the top was built with.
HANDOFF_LANE_GENERATOR := flow/tpc_lane/views.tcl (make lane-views)
$(HANDOFF_WORK)/lane.copied: $(HANDOFF_WORK)/lane.hash
	@mkdir -p $(HANDOFF_LANE)
	cp $(HANDOFF_LANE_RESULTS)/6_final.gds $(HANDOFF_LANE)/tpc_lane.gds
	cp $(HANDOFF_LANE_RESULTS)/6_final.v $(HANDOFF_LANE)/tpc_lane.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_LANE_RESULTS)/6_final.spef $(HANDOFF_LANE)/tpc_lane_$(corner).spef;)
	cp $(addprefix $(CREEPER_ROOT)/constraints/tpc_lane_,func.sdc shift.sdc) $(HANDOFF_LANE)/
	$(foreach view,tpc_lane.lef $(foreach corner,$(HANDOFF_CORNERS),tpc_lane_$(corner).lib), \
	  bash $(HANDOFF_FLOW)/stamp_generated.sh '$(HANDOFF_LANE_GENERATOR)' $(HANDOFF_LANE_VIEWS)/$(view) \
	  > $(HANDOFF_LANE)/$(view);)
	touch $@

HANDOFF_LANE_NUMERIC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/tpc_lane_$(mode)_$(corner).sdc))
$(HANDOFF_WORK)/lane_numeric.hash: $(HANDOFF_WORK)/lane.hash always
	$(call content_stamp,$< $(HANDOFF_FLOW)/numeric_sdc.tcl,)

$(HANDOFF_LANE_NUMERIC): $(HANDOFF_LANE)/tpc_lane_%.sdc: $(HANDOFF_WORK)/lane_numeric.hash
	@mkdir -p $(dir $@)
	$(call handoff_numeric_sdc,$(HANDOFF_LANE_ORFS),tpc_lane,tpc_lane,$(HANDOFF_LANE_RESULTS),$$(ADDITIONAL_LIBS))
	mv $@.partial $@

# TARGETS
.PHONY: handoff handoff-lane handoff-views
handoff-lane: $(HANDOFF_WORK)/lane.copied $(HANDOFF_LANE_NUMERIC)
handoff: handoff-top handoff-lane

# COMMITTED VIEWS
# The abstracts and models are kept in the repository, where sign-off finds them equal to a fresh hand-off. GDS,
# netlists and SPEF stay in the build folder.
HANDOFF_VIEWS ?= $(CREEPER_ROOT)/views
handoff-views: handoff
	$(foreach release,$(HANDOFF_RELEASES),mkdir -p $(HANDOFF_VIEWS)/$(release); \
	  cp $(HANDOFF_TOP_VIEWS_$(release)) $(HANDOFF_VIEWS)/$(release)/;)
	mkdir -p $(HANDOFF_VIEWS)/tpc_lane
	cp $(addprefix $(HANDOFF_LANE)/,tpc_lane.lef $(foreach corner,$(HANDOFF_CORNERS),tpc_lane_$(corner).lib)) \
	  $(HANDOFF_VIEWS)/tpc_lane/

# MODEL CHECK
# Each corner's model is held to the routed top timed as at sign-off, with the same libraries, parasitics and func
# constraints. ASAP7 has one set of extraction rules, so one SPEF serves every corner.
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_CHECK_SDC := $(CREEPER_ROOT)/constraints/creeper_tpc_func.sdc
HANDOFF_COMPARE = tclsh $(HANDOFF_FLOW)/compare_model.tcl $(1) $(2)/port_timing_$(3).tsv $(HANDOFF_CHECK_SDC) $(3)

define handoff_model_check
HANDOFF_CHECK_$(1) := $(HANDOFF_WORK)/$(1)/check
HANDOFF_CHECK_SPEF_$(1) ?= $(HANDOFF_RESULTS_$(1))/6_final.spef

$$(HANDOFF_CHECK_$(1))/inputs.hash: always
	$$(call handoff_inputs,$$(HANDOFF_CHECK_SPEF_$(1)) $$(HANDOFF_CHECK_SDC) $$(HANDOFF_FLOW)/port_timing.tcl,$$(HANDOFF_CHECK_SPEF_$(1)))

$$(HANDOFF_CHECK_$(1))/port_timing_%.tsv: $$(HANDOFF_WORK_$(1))/top.hash $$(HANDOFF_CHECK_$(1))/inputs.hash
	$$(HANDOFF_ORFS) run RUN_SCRIPT=$$(HANDOFF_FLOW)/port_timing.tcl RUN_LOG_NAME_STEM=$(1)_port_timing_$$* \
	  CHECK_LIB_FILES='$$$$($$(HANDOFF_LIBS_$$*)) $$(HANDOFF_LANE_VIEWS)/tpc_lane_$$*.lib' \
	  CHECK_DB=$(HANDOFF_RESULTS_$(1))/6_final.odb CHECK_SPEF=$$(HANDOFF_CHECK_SPEF_$(1)) CHECK_SDC=$$(HANDOFF_CHECK_SDC) \
	  CHECK_OUT=$$@.partial
	mv $$@.partial $$@

HANDOFF_MODEL_CHECK_$(1) := $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_WORK)/$(1)/check/port_timing_$(corner).tsv \
  $(HANDOFF_OUT)/$(1)/creeper_tpc_$(corner).lib)
endef

$(foreach release,$(HANDOFF_RELEASES),$(eval $(call handoff_model_check,$(release))))

# CONSTRAINT CHECK
# The port slacks of every mode and corner under the numeric constraints must equal those under the signed-off
# ones. The signed-off SDC is timed on the routed database as at sign-off, and the numeric one in plain sta on the
# hand-off netlist, SPEF and lane model alone, so a missing procedure or file stops the check.
# $(call handoff_slacks,ORFS,LOG,CORNER,LIBS,DESIGN,SDC,CONSTRAINTS,OUT)
handoff_slacks = $(1) $(if $(filter numeric,$(7)),OPENROAD_EXE=sta) run RUN_SCRIPT=$(HANDOFF_FLOW)/port_slacks.tcl \
  RUN_LOG_NAME_STEM=$(2) SLACK_LIB_FILES='$$($(HANDOFF_LIBS_$(3))) $(4)' $(5) SLACK_SDC=$(6) SLACK_CONSTRAINTS=$(7) \
  SLACK_OUT=$(8)
HANDOFF_SDC_CASES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SDC_COMPARE = tclsh $(HANDOFF_FLOW)/compare_slacks.tcl $(1)/signed-off_$(2).tsv $(1)/numeric_$(2).tsv \
  '$(3) $(subst _, ,$(2))' | tee $(1)/compare_$(2).txt

# $(call handoff_sdc_check,NAME,LEVEL,ORFS,RESULTS,HAND-OFF FOLDER,STAMP,SIGNED-OFF LIBS,HAND-OFF LIBS)
define handoff_sdc_check
HANDOFF_SDC_CHECK_$(1) := $(HANDOFF_WORK)/$(1)/sdc_check

$(foreach case,$(HANDOFF_SDC_CASES),$(HANDOFF_WORK)/$(1)/sdc_check/signed-off_$(case).tsv): \
  $$(HANDOFF_SDC_CHECK_$(1))/signed-off_%.tsv: $(6) $$(HANDOFF_FLOW)/port_slacks.tcl
	@mkdir -p $$(dir $$@)
	$$(call handoff_slacks,$(3),$(1)_slacks_signed-off_$$*,$$(HANDOFF_SDC_CORNER),$(7),SLACK_DB=$(4)/6_final.odb \
	  SLACK_SPEF=$(4)/6_final.spef,$$(CREEPER_ROOT)/constraints/$(2)_$$(HANDOFF_SDC_MODE).sdc,signed-off,$$@.partial)
	mv $$@.partial $$@

$(foreach case,$(HANDOFF_SDC_CASES),$(HANDOFF_WORK)/$(1)/sdc_check/numeric_$(case).tsv): \
  $$(HANDOFF_SDC_CHECK_$(1))/numeric_%.tsv: $(5)/$(2)_%.sdc $(6) $$(HANDOFF_FLOW)/port_slacks.tcl
	@mkdir -p $$(dir $$@)
	$$(call handoff_slacks,$(3),$(1)_slacks_numeric_$$*,$$(HANDOFF_SDC_CORNER),$(8),SLACK_NETLIST=$(5)/$(2).v \
	  SLACK_TOP=$(2) SLACK_SPEF=$(5)/$(2)_$$(HANDOFF_SDC_CORNER).spef,$$<,numeric,$$@.partial)
	mv $$@.partial $$@

HANDOFF_SDC_FILES_$(1) := $(foreach case,$(HANDOFF_SDC_CASES),$(HANDOFF_WORK)/$(1)/sdc_check/signed-off_$(case).tsv \
  $(HANDOFF_WORK)/$(1)/sdc_check/numeric_$(case).tsv)
endef

$(eval $(call handoff_sdc_check,creeper_tpc,creeper_tpc,$$(HANDOFF_ORFS),$(HANDOFF_TOP_RESULTS),$(HANDOFF_DIR_creeper_tpc),\
  $(HANDOFF_WORK)/creeper_tpc/top.copied $(HANDOFF_WORK)/lane.copied,\
  $$(HANDOFF_LANE_VIEWS)/tpc_lane_$$(HANDOFF_SDC_CORNER).lib,$(HANDOFF_LANE)/tpc_lane_$$(HANDOFF_SDC_CORNER).lib))
$(eval $(call handoff_sdc_check,creeper_tpc_eco1,creeper_tpc,$$(HANDOFF_ORFS),$(HANDOFF_ECO1_RESULTS),$(HANDOFF_DIR_creeper_tpc_eco1),\
  $(HANDOFF_WORK)/creeper_tpc_eco1/top.copied $(HANDOFF_WORK)/lane.copied,\
  $$(HANDOFF_LANE_VIEWS)/tpc_lane_$$(HANDOFF_SDC_CORNER).lib,$(HANDOFF_LANE)/tpc_lane_$$(HANDOFF_SDC_CORNER).lib))
$(eval $(call handoff_sdc_check,tpc_lane,tpc_lane,$$(HANDOFF_LANE_ORFS),$(HANDOFF_LANE_RESULTS),$(HANDOFF_LANE),\
  $(HANDOFF_WORK)/lane.copied,$$$$(ADDITIONAL_LIBS),$$$$(ADDITIONAL_LIBS)))

# CHECK TARGETS
# Every comparison runs before the target fails.
define handoff_check_recipe
	@status=0; \
	$(foreach corner,$(if $(2),$(HANDOFF_CHECK_CORNERS)),$(call HANDOFF_COMPARE,$(HANDOFF_OUT)/$(1)/creeper_tpc_$(corner).lib,$(HANDOFF_CHECK_$(1)),$(corner)) \
	  | tee $(HANDOFF_CHECK_$(1))/compare_$(corner).txt || status=1;) \
	$(foreach case,$(HANDOFF_SDC_CASES),$(call HANDOFF_SDC_COMPARE,$(HANDOFF_SDC_CHECK_$(1)),$(case),$(1)) || status=1;) \
	exit $$status
endef

.PHONY: handoff-check handoff-check-top handoff-check-eco1 handoff-check-lane test-handoff-check test-handoff-sdc
handoff-check-top: $(HANDOFF_MODEL_CHECK_creeper_tpc) $(HANDOFF_SDC_FILES_creeper_tpc)
	$(call handoff_check_recipe,creeper_tpc,model)
handoff-check-eco1: $(HANDOFF_MODEL_CHECK_creeper_tpc_eco1) $(HANDOFF_SDC_FILES_creeper_tpc_eco1)
	$(call handoff_check_recipe,creeper_tpc_eco1,model)
handoff-check-lane: $(HANDOFF_SDC_FILES_tpc_lane)
	$(call handoff_check_recipe,tpc_lane,)
handoff-check: handoff-check-top handoff-check-lane

# BAD CASES
# A fast model that carries the slow clock-to-output, as a session with several corners loaded writes it. The
# check must refuse it at the east stream.
HANDOFF_BAD := $(HANDOFF_CHECK_creeper_tpc)/handoff_slow_outputs
test-handoff-check: $(HANDOFF_CHECK_creeper_tpc)/port_timing_fast.tsv $(HANDOFF_DIR_creeper_tpc)/creeper_tpc_slow.lib \
  $(HANDOFF_DIR_creeper_tpc)/creeper_tpc_fast.lib
	tclsh $(CREEPER_ROOT)/tests/cases/handoff_slow_outputs.tcl $(HANDOFF_DIR_creeper_tpc)/creeper_tpc_slow.lib \
	  $(HANDOFF_DIR_creeper_tpc)/creeper_tpc_fast.lib $(HANDOFF_BAD).lib
	$(call expect_failure,$(call HANDOFF_COMPARE,$(HANDOFF_BAD).lib,$(HANDOFF_CHECK_creeper_tpc),fast),$(HANDOFF_BAD).log,handoff_slow_outputs,east_stream_out .* setup .* FAIL)

# A numeric func SDC at the slow corner whose west data reference lies 1 ps late. The check must refuse it at
# the west data inputs.
HANDOFF_SHIFTED := $(HANDOFF_SDC_CHECK_creeper_tpc)/handoff_shifted_reference
test-handoff-sdc: $(HANDOFF_SDC_CHECK_creeper_tpc)/signed-off_func_slow.tsv $(HANDOFF_DIR_creeper_tpc)/creeper_tpc_func_slow.sdc \
  $(HANDOFF_WORK)/creeper_tpc/top.copied $(HANDOFF_WORK)/lane.copied
	tclsh $(CREEPER_ROOT)/tests/cases/handoff_shifted_reference.tcl $(HANDOFF_DIR_creeper_tpc)/creeper_tpc_func_slow.sdc \
	  $(HANDOFF_SHIFTED).sdc
	$(call handoff_slacks,$(HANDOFF_ORFS),creeper_tpc_slacks_shifted,slow,$(HANDOFF_LANE)/tpc_lane_slow.lib,\
	  SLACK_NETLIST=$(HANDOFF_DIR_creeper_tpc)/creeper_tpc.v SLACK_TOP=creeper_tpc \
	  SLACK_SPEF=$(HANDOFF_DIR_creeper_tpc)/creeper_tpc_slow.spef,$(HANDOFF_SHIFTED).sdc,numeric,$(HANDOFF_SHIFTED).tsv)
	$(call expect_failure,tclsh $(HANDOFF_FLOW)/compare_slacks.tcl $(HANDOFF_SDC_CHECK_creeper_tpc)/signed-off_func_slow.tsv \
	  $(HANDOFF_SHIFTED).tsv 'creeper_tpc func slow',$(HANDOFF_SHIFTED).log,handoff_shifted_reference,dma_rd_data .* setup .* FAIL)
