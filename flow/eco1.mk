# ECO 1: COMPLETED REGISTER ON THE RELEASED TOP
# Release 1.0's RTL, bench, model and flow stay as they are. The patches in eco/eco1 are applied to a copy in
# build/eco1/src, whose design file points at the copy, and the ECO stage works on the released top's final
# database. Its products lie in the flow variant eco1 of the top's work folder.
ECO1_DIR := $(CREEPER_ROOT)/eco/eco1
ECO1_FLOW := $(CREEPER_ROOT)/flow/eco1
ECO1_BUILD := $(BUILD)/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard $(ECO1_DIR)/*.patch))
ECO1_RESULTS := $(TOP_WORK)/results/asap7/creeper_tpc/eco1
ECO1_LOGS := $(TOP_WORK)/logs/asap7/creeper_tpc/eco1
ECO1_REPORTS := $(TOP_WORK)/reports/asap7/creeper_tpc/eco1
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO1_THREADS := 8

# PATCHED COPY
# The copy carries the core reset mend of the top's copy, then the patches of eco/eco1. Its design file names the
# patched RTL, bench and model under build/eco1/src. The bench's data and the specification are the project's own,
# which the ECO does not change.
$(ECO1_STAMPS)/src.hash: always
	$(call content_stamp,$(TOP_PATCHES) $(ECO1_PATCHES) $(shell find $(addprefix $(CREEPER_ROOT)/,$(SOURCE_COPIED)) -type f | sort),)

$(ECO1_BUILD)/design.json: $(ECO1_STAMPS)/src.hash
	$(call patched_copy,$(ECO1_BUILD),$(TOP_PATCHES) $(ECO1_PATCHES))

.PHONY: eco1-src
eco1-src: $(ECO1_BUILD)/design.json

# SYNTHESIS OF THE PATCHED RTL
# The released settings, with the patched top RTL in place of the released one. Sign-off proves the ECO's netlist
# against this one (files.synth).
ECO1_TOP_RTL = $(sort $(filter-out $(wildcard $(addprefix $(ECO1_SRC)/rtl/,tpc_lane*.sv tpc_bf16_*.sv tpc_e4m3_*.sv \
  tpc_sram.sv)),$(wildcard $(ECO1_SRC)/rtl/*.sv)))
ECO1_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco1 TOP_FLOW_DIR=$(TOP_FLOW)

$(ECO1_STAMPS)/synth.hash: $(ECO1_BUILD)/design.json $(TOP_STAMPS)/synth.hash always
	$(call content_stamp,$(ECO1_TOP_RTL) $(TOP_STAMPS)/synth.hash,$(TOP_ORFS_SETTINGS))

$(ECO1_RESULTS)/1_2_yosys.v: $(ECO1_STAMPS)/synth.hash
	$(ECO1_ORFS) TOP_RTL="$(ECO1_TOP_RTL)" do-yosys-canonicalize do-yosys

# CELLS OF THE ECO
# The ECO's own logic is synthesized alone with the released settings, and its netlist turned into the lists that
# the ECO stage creates cells from.
ECO1_LOGIC_RESULTS := $(TOP_WORK)/results/asap7/creeper_tpc/eco1_logic
ECO1_LOGIC_FILES = $(ECO1_FLOW)/tpc_eco1_logic.sv $(ECO1_SRC)/rtl/tpc_completion.sv
ECO1_LOGIC_SETTINGS = FLOW_VARIANT=eco1_logic DESIGN_NAME=tpc_eco1_logic SDC_FILE=$(ECO1_FLOW)/tpc_eco1_logic.sdc

$(ECO1_STAMPS)/logic.hash: $(ECO1_BUILD)/design.json $(TOP_STAMPS)/synth.hash always
	$(call content_stamp,$(ECO1_LOGIC_FILES) $(ECO1_FLOW)/tpc_eco1_logic.sdc $(TOP_STAMPS)/synth.hash,$(ECO1_LOGIC_SETTINGS))

$(ECO1_LOGIC_RESULTS)/1_2_yosys.v: $(ECO1_STAMPS)/logic.hash
	$(TOP_ORFS) $(ECO1_LOGIC_SETTINGS) VERILOG_FILES="$(ECO1_LOGIC_FILES)" NUM_CORES=2 do-yosys-canonicalize do-yosys

$(ECO1_BUILD)/eco1_cells.tcl: $(ECO1_LOGIC_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_FLOW)/netlist_to_tcl.py
	$(PYTHON_EXE) $(ECO1_FLOW)/netlist_to_tcl.py $< tpc_eco1_logic $(ECO1_RESULTS)/1_2_yosys.v $@.partial
	mv $@.partial $@

# ECO STAGE
# Hold is repaired 30 ps inside on the new nets, the only ones that the stage may buffer. In the first trial a
# shift hop repaired to 15 ps on estimated wires read -0.5 ps once routed.
# Cells, placement, scan and repair (eco.tcl), then the route of the stripped nets (route.tcl). A route that stops
# on a pin without an access point (DRT-1231) names the pin, whose net and neighbours are stripped too in the next
# attempt, three attempts at most. Then the fill and the check on the new extraction (finish.tcl).
ECO1_SETTINGS := NUM_CORES=$(ECO1_THREADS) KEEP_VARS=1 ECO_HOLD_MARGIN=30 ECO_SLEW_MARGIN=20 \
  ECO1_CELLS=$(ECO1_BUILD)/eco1_cells.tcl ECO1_START_SPEF=$(TOP_RESULTS)/6_final.spef \
  ECO1_START_CHAINS=$(TOP_RESULTS)/scan_chains.txt
ECO1_RUN = $(ECO1_ORFS) $(ECO1_SETTINGS) run RUN_SCRIPT=$(ECO1_FLOW)/$(1).tcl RUN_LOG_NAME_STEM=eco1_$(1)

$(ECO1_STAMPS)/eco.hash: $(ECO1_BUILD)/eco1_cells.tcl $(TOP_RESULTS)/6_final.odb always
	$(call content_stamp,$(ECO1_BUILD)/eco1_cells.tcl $(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.spef \
	  6_final.sdc scan_chains.txt) $(addprefix $(ECO1_FLOW)/,eco.tcl eco1_procs.tcl route.tcl finish.tcl) \
	  $(addprefix $(TOP_FLOW)/,eco_procs.tcl extract.tcl fastroute.tcl),$(TOP_ORFS_SETTINGS) $(ECO1_SETTINGS))

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_STAMPS)/eco.hash
	mkdir -p $(ECO1_RESULTS)/eco $(ECO1_LOGS) $(ECO1_REPORTS)
	rm -f $(ECO1_RESULTS)/eco/access_pins.txt
	cp $(TOP_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_0_start.sdc
	$(call ECO1_RUN,eco)
	for attempt in 1 2 3; do \
	  if $(call ECO1_RUN,route); then break; fi; \
	  test $$attempt -lt 3; \
	  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have.*/\1/p' $(ECO1_LOGS)/eco1_route.log > $(ECO1_RESULTS)/eco/new_pins.txt; \
	  test -s $(ECO1_RESULTS)/eco/new_pins.txt; \
	  cat $(ECO1_RESULTS)/eco/new_pins.txt >> $(ECO1_RESULTS)/eco/access_pins.txt; \
	done
	$(call ECO1_RUN,finish)
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc

# FINAL REPORT AND GDS, AS FOR THE RELEASED TOP
# The final stage takes the constraints of the released top, which the ECO does not change (5_route.sdc and
# 6_1_fill.sdc of the variant).
$(ECO1_STAMPS)/final.hash: $(ECO1_RESULTS)/6_1_fill.odb always
	$(call content_stamp,$(ECO1_RESULTS)/6_1_fill.odb $(addprefix $(TOP_FLOW)/,rename.tcl final_report.tcl clock.tcl),$(TOP_ORFS_SETTINGS))

$(ECO1_RESULTS)/6_final.odb: $(ECO1_STAMPS)/final.hash
	$(ECO1_ORFS) PRE_FINAL_REPORT_TCL=$(TOP_FLOW)/rename.tcl do-6_final.sdc do-6_report

$(ECO1_STAMPS)/gds.hash: $(ECO1_RESULTS)/6_final.odb always
	$(call content_stamp,$(ECO1_RESULTS)/6_final.def $(wildcard $(LANE_GDS)),$(TOP_LANE_GDS))

$(ECO1_RESULTS)/6_final.gds: $(ECO1_STAMPS)/gds.hash
	$(ECO1_ORFS) $(TOP_LANE_GDS) do-gds

.PHONY: eco1 eco1-synth
eco1-synth: $(ECO1_RESULTS)/1_2_yosys.v
eco1: $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/1_2_yosys.v

# PICTURE
# The routed ECO top with the ECO's cells marked, kept in runs/ with the ECO's run record. Like the top's pictures,
# it reads the database as it stands and sets off no stage.
.PHONY: eco1-picture
eco1-picture: $(ECO1_FLOW)/picture.tcl $(TOP_FLOW)/picture.py
	test -f $(ECO1_RESULTS)/6_final.odb
	PICTURE_DB=$(ECO1_RESULTS)/6_final.odb PICTURE_BOXES=$(ECO1_BUILD)/routed_boxes.txt \
	  PICTURE_NEW_CELLS=$(ECO1_RESULTS)/eco/new_cells.txt \
	  openroad -exit -no_init -no_splash -threads 4 $(ECO1_FLOW)/picture.tcl
	PICTURE_BOXES=$(ECO1_BUILD)/routed_boxes.txt PICTURE_PNG=$(ECO1_BUILD)/creeper_tpc_eco1_routed.png \
	  PICTURE_GENERATOR="make eco1-picture with flow/eco1/picture.tcl and flow/creeper_tpc/picture.py" \
	  $(PYTHON_EXE) $(TOP_FLOW)/picture.py
