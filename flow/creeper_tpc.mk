TOP_FLOW := $(CREEPER_ROOT)/flow/creeper_tpc
TOP_WORK := $(BUILD)/creeper_tpc
TOP_RESULTS := $(TOP_WORK)/results/asap7/creeper_tpc/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/creeper_tpc/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/creeper_tpc/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_THREADS := 5
TOP_ROUTE_THREADS := 12          # detailed routing, which runs alone

# LANE VIEWS
# The lane flow writes the views of the routed lane into build/tpc_lane/views. Until it has, the top writes its
# own from the lane's placed database, and every figure across a lane pin is then an estimate.
LANE_VIEW_DIR := $(BUILD)/tpc_lane/views
TOP_LANE_SOURCE ?= 3_place
ifneq ($(wildcard $(LANE_VIEW_DIR)/tpc_lane.lef),)
TOP_LANE_VIEWS := $(LANE_VIEW_DIR)
else
TOP_LANE_VIEWS := $(TOP_WORK)/lane_views/results/asap7/tpc_lane/base
endif
TOP_LANE_FILES := $(addprefix $(TOP_LANE_VIEWS)/,tpc_lane.lef tpc_lane_slow.lib tpc_lane_fast.lib)
TOP_LANE_WORK := $(TOP_WORK)/lane_views
TOP_LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LANE_FLOW)/config.mk WORK_HOME=$(TOP_LANE_WORK) NUM_CORES=$(TOP_THREADS) \
  ABSTRACT_SOURCE=$(TOP_LANE_SOURCE)

# The lane's GDS is merged into the top's once the lane is routed. Before that the top's GDS holds only the
# lane's outline, and sign-off's decks can't pass on it.
LANE_GDS := $(LANE_RESULTS)/6_final.gds
TOP_LANE_GDS := $(if $(wildcard $(LANE_GDS)),ADDITIONAL_GDS=$(LANE_GDS),GDS_ALLOW_EMPTY=tpc_lane)

# ORFS
# The platform resets DONT_USE_CELLS, so the whole list goes on the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
TOP_ORFS_SETTINGS := DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
  LANE_VIEWS=$(TOP_LANE_VIEWS) DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile $(TOP_ORFS_SETTINGS)

# PATCHED COPY
# The top is built from release 1.0's sources with the core reset mend of eco/core_reset, in build/top/src. The
# RTL list is taken when synthesis runs, after the copy is made.
TOP_PATCHES := $(sort $(wildcard $(CREEPER_ROOT)/eco/core_reset/*.patch))
TOP_SRC_BUILD := $(BUILD)/top
TOP_SRC := $(TOP_SRC_BUILD)/src

$(TOP_STAMPS)/src.hash: always
	$(call content_stamp,$(TOP_PATCHES) $(shell find $(addprefix $(CREEPER_ROOT)/,$(SOURCE_COPIED)) -type f | sort),)

$(TOP_SRC_BUILD)/design.json: $(TOP_STAMPS)/src.hash
	$(call patched_copy,$(TOP_SRC_BUILD),$(TOP_PATCHES))

.PHONY: top-src
top-src: $(TOP_SRC_BUILD)/design.json

# INPUTS BY STAGE
TOP_RTL = $(sort $(filter-out $(wildcard $(addprefix $(TOP_SRC)/rtl/,tpc_lane*.sv tpc_bf16_*.sv \
  tpc_e4m3_*.sv tpc_sram.sv)),$(wildcard $(TOP_SRC)/rtl/*.sv)))
TOP_SYNTH_INPUTS = $(BUILD)/platform/asap7.hash $(TOP_RTL) $(TOP_WORK)/creeper_tpc_flow.sdc \
  $(CREEPER_ROOT)/flow/common.mk $(TOP_FLOW)/config.mk $(TOP_LANE_FILES)
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth.hash $(addprefix $(TOP_FLOW)/,plan.tcl floorplan.tcl scan.tcl \
  lanes.tcl pins.tcl pdn.tcl bumps.tcl) $(wildcard $(CREEPER_ROOT)/flow/scan/*.tcl)
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan.hash $(addprefix $(TOP_FLOW)/,place.tcl place_release.tcl rc.tcl)
TOP_CTS_INPUTS = $(TOP_STAMPS)/place.hash $(addprefix $(TOP_FLOW)/,cts_lanes.tcl cts_repair.tcl clock.tcl \
  lane_clock.tcl leaf_balance.tcl lane_balance.tcl) $(wildcard $(CREEPER_ROOT)/flow/clock/*.tcl)
TOP_GRT_INPUTS = $(TOP_STAMPS)/cts.hash $(addprefix $(TOP_FLOW)/,fastroute.tcl global_route.tcl clock.tcl)
TOP_ROUTE_INPUTS = $(TOP_STAMPS)/grt.hash $(TOP_FLOW)/route.tcl
TOP_ECO_INPUTS = $(TOP_STAMPS)/route.hash $(addprefix $(TOP_FLOW)/,eco.tcl eco_procs.tcl eco_repair.tcl extract.tcl rename.tcl fastroute.tcl)
TOP_FINAL_INPUTS = $(TOP_STAMPS)/eco.hash $(addprefix $(TOP_FLOW)/,rename.tcl final_pre.tcl setup_swap.tcl eco_procs.tcl \
  extract.tcl final_report.tcl clock.tcl)

# LANE VIEWS FROM THE PLACED LANE
# Each corner is written in a session of its own, because with both loaded the fast view takes the slow
# clock-to-output. The driving cell on the lane's clock port would add its delay to every arc, so it is dropped.
ifneq ($(TOP_LANE_VIEWS),$(LANE_VIEW_DIR))
$(TOP_STAMPS)/lane_views.hash: $(LANE_RESULTS)/$(TOP_LANE_SOURCE).odb always
	$(call content_stamp,$(addprefix $(LANE_RESULTS)/$(TOP_LANE_SOURCE).,odb sdc),$(TOP_LANE_ORFS))

$(TOP_LANE_FILES) &: $(TOP_STAMPS)/lane_views.hash
	mkdir -p $(TOP_LANE_VIEWS) $(TOP_LANE_WORK)/logs/asap7/tpc_lane/base
	cp $(LANE_RESULTS)/$(TOP_LANE_SOURCE).odb $(TOP_LANE_VIEWS)/
	grep -v '^set_driving_cell' $(LANE_RESULTS)/$(TOP_LANE_SOURCE).sdc > $(TOP_LANE_VIEWS)/$(TOP_LANE_SOURCE).sdc
	$(TOP_LANE_ORFS) CORNERS=slow do-generate_abstract
	$(TOP_LANE_ORFS) CORNERS=fast do-generate_abstract
endif

# FLOW CONSTRAINTS
# The flow reads the func constraints without their case analysis, so that the scan_en and test_mode nets are
# buffered and the shift paths get hold repair. Sign-off holds both controls by case analysis in each mode. The
# four exceptions on the scan ports give way to their shift budget (flow_scan.sdc), so that the scan inputs get hold
# repair too. The rule fails unless it finds exactly two case settings and four scan exceptions.
$(TOP_WORK)/creeper_tpc_flow.sdc: $(CREEPER_ROOT)/constraints/creeper_tpc_func.sdc $(TOP_FLOW)/flow_scan.sdc
	mkdir -p $(dir $@)
	awk '/^set_case_analysis/ {cases++; next} /^set_(max_delay|false_path) .*scan_(in|out)/ {scan++; next} {print} \
	  END {if (cases != 2 || scan != 4) {print "flow constraints: " cases+0 " case settings and " scan+0 \
	  " scan exceptions, expected 2 and 4" > "/dev/stderr"; exit 1}}' $< > $@.tmp
	cat $(TOP_FLOW)/flow_scan.sdc >> $@.tmp
	mv $@.tmp $@

# SYNTHESIS
$(TOP_STAMPS)/synth.hash: $(PLATFORM_READY) $(TOP_LANE_FILES) $(TOP_WORK)/creeper_tpc_flow.sdc \
  $(TOP_SRC_BUILD)/design.json always
	$(call content_stamp,$(TOP_SYNTH_INPUTS),$(TOP_ORFS_SETTINGS))

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.hash
	$(TOP_ORFS) TOP_RTL="$(TOP_RTL)" do-yosys-canonicalize do-yosys do-1_synth

# FLOORPLAN, SCAN SWAP, LANES, PINS AND GRID
$(TOP_STAMPS)/floorplan.hash: $(TOP_RESULTS)/1_synth.odb always
	$(call content_stamp,$(TOP_FLOORPLAN_INPUTS),$(TOP_ORFS_SETTINGS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.hash
	$(TOP_ORFS) do-floorplan

# PLACEMENT AND SCAN CHAINS
$(TOP_STAMPS)/place.hash: $(TOP_RESULTS)/2_floorplan.odb always
	$(call content_stamp,$(TOP_PLACE_INPUTS),$(TOP_ORFS_SETTINGS))

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) do-place

# CLOCK TREE
$(TOP_STAMPS)/cts.hash: $(TOP_RESULTS)/3_place.odb always
	$(call content_stamp,$(TOP_CTS_INPUTS),$(TOP_ORFS_SETTINGS))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.hash
	$(TOP_ORFS) do-cts

# GLOBAL ROUTE
$(TOP_STAMPS)/grt.hash: $(TOP_RESULTS)/4_cts.odb always
	$(call content_stamp,$(TOP_GRT_INPUTS),$(TOP_ORFS_SETTINGS))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.hash
	$(TOP_ORFS) do-5_1_grt

# DETAILED ROUTE AND FILL CELLS
$(TOP_STAMPS)/route.hash: $(TOP_RESULTS)/5_1_grt.odb always
	$(call content_stamp,$(TOP_ROUTE_INPUTS),$(TOP_ORFS_SETTINGS) NUM_CORES=$(TOP_ROUTE_THREADS))

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.hash
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# HOLD ECO
# The final stage's first step copies the routed database to 6_1_fill.odb (the platform has no metal fill). Its hook
# repairs hold on the extracted top, routes the top again, repairs slew on the new routes and routes again if that
# changed a cell (eco.tcl, eco_repair.tcl), and writes 6_1_fill.odb over the copy.
# KEEP_VARS keeps the route stage's variables, such as FILL_CELLS, that the final stage would erase. The hold margin
# is in ps: sign-off adds a typical corner, which the flow does not time, and flat timing reads the lanes' own paths
# a few ps worse than the lane alone. The slew margin is in percent, as in the flow (SLEW_MARGIN): every route of
# the ECO is new, and on a scratch copy of run t7 they took one net from under the 288 ps that a 10% margin leaves
# to 321.3 ps, past the 320 ps limit.
TOP_ECO_SETTINGS := NUM_CORES=$(TOP_ROUTE_THREADS) KEEP_VARS=1 POST_DENSITY_FILL_TCL=$(TOP_FLOW)/eco.tcl ECO_HOLD_MARGIN=15 ECO_SLEW_MARGIN=20
$(TOP_STAMPS)/eco.hash: $(TOP_RESULTS)/5_route.odb always
	$(call content_stamp,$(TOP_ECO_INPUTS),$(TOP_ORFS_SETTINGS) $(TOP_ECO_SETTINGS))

# The final stage's first step writes 6_1_fill.odb before the hook runs, so a stage cut short would leave a
# database that looks done. The stage's own marker is written last, and the database counts as made only with it.
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.hash
	rm -f $@ $(TOP_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) $(TOP_ECO_SETTINGS) do-6_1_fill
	cp $< $@

$(TOP_RESULTS)/6_1_fill.odb: $(TOP_STAMPS)/eco.done ;

# SETUP SWAP AND FINAL REPORT
# Before the final database is written, cells on the paths still under the setup target are swapped to SLVT of
# the same size, unless that takes a hold path through them under the hold floor (final_pre.tcl). Both are in ps
# at the flow's extraction, which read setup about 3 ps better than sign-off on t8.
TOP_FINAL_SETTINGS := PRE_FINAL_REPORT_TCL=$(TOP_FLOW)/final_pre.tcl SETUP_SWAP_TARGET=15 SETUP_SWAP_HOLD=15
$(TOP_STAMPS)/final.hash: $(TOP_RESULTS)/6_1_fill.odb always
	$(call content_stamp,$(TOP_FINAL_INPUTS),$(TOP_ORFS_SETTINGS) $(TOP_FINAL_SETTINGS))

$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/final.hash
	$(TOP_ORFS) $(TOP_FINAL_SETTINGS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed

# GDS
# The stamp also holds the lane's GDS, so the top is streamed again once the lane's exists or changes.
$(TOP_STAMPS)/gds.hash: $(TOP_RESULTS)/6_final.odb always
	$(call content_stamp,$(TOP_RESULTS)/6_final.def $(wildcard $(LANE_GDS)),$(TOP_LANE_GDS))

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/gds.hash
	$(TOP_ORFS) $(TOP_LANE_GDS) do-gds

# BUMPS FOR SIGN-OFF
# The bump array's feed points follow the grid, so sign-off reads them from a generated copy in signoff/.
$(CREEPER_ROOT)/signoff/creeper_tpc_bumps.toml: $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_RESULTS)/bumps.toml $@

# PICTURES
# The placed and the routed top with their cells colored by unit, kept in runs/ with the run records that show them.
# A picture reads a database as it stands and names no flow product as a prerequisite, so that it can never set
# off a stage (a thread count given on the command line would change the stages' stamps).
$(TOP_WORK)/creeper_tpc_%.png: $(TOP_FLOW)/picture.tcl $(TOP_FLOW)/picture.py always
	test -f $(TOP_RESULTS)/$(if $(filter place,$*),3_place,6_final).odb
	PICTURE_DB=$(TOP_RESULTS)/$(if $(filter place,$*),3_place,6_final).odb PICTURE_BOXES=$(TOP_WORK)/$*_boxes.txt \
	  openroad -exit -no_init -no_splash -threads 4 $(TOP_FLOW)/picture.tcl
	PICTURE_BOXES=$(TOP_WORK)/$*_boxes.txt PICTURE_PNG=$@ $(PYTHON_EXE) $(TOP_FLOW)/picture.py

# DROP MAP
# Sign-off's static drop of each rail over the die, from the last whole or ir run of the top.
TOP_IR := $(BUILD)/signoff/creeper_tpc/ir
.PHONY: top-ir-map
top-ir-map:
	test -f $(TOP_IR)/VDD.voltage.csv && test -f $(TOP_IR)/VSS.voltage.csv
	$(PYTHON_EXE) $(TOP_FLOW)/ir_map.py $(TOP_RESULTS)/6_final.def $(LANE_VIEW_DIR)/tpc_lane.lef \
	  $(TOP_RESULTS)/bumps.toml $(TOP_WORK)/creeper_tpc_ir.png $(TOP_IR)/VDD.voltage.csv $(TOP_IR)/VSS.voltage.csv
	cp $(TOP_WORK)/creeper_tpc_ir.png $(CREEPER_ROOT)/runs/creeper_tpc_ir.png

# TARGETS
.PHONY: top-lane-views top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-gds top-bumps \
  top-picture top-early top-signoff top
top-lane-views: $(TOP_LANE_FILES)
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-eco: $(TOP_RESULTS)/6_1_fill.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds
top-bumps: $(CREEPER_ROOT)/signoff/creeper_tpc_bumps.toml
top-picture: $(TOP_WORK)/creeper_tpc_place.png $(TOP_WORK)/creeper_tpc_routed.png
	cp $^ $(CREEPER_ROOT)/runs/
top: top-gds top-bumps

top-early: $(TOP_RESULTS)/1_synth.odb
	signoff run signoff/creeper_tpc.toml --early $(TOP_RESULTS)/1_2_yosys.v

top-signoff: top
	cd $(CREEPER_ROOT) && signoff run signoff/creeper_tpc.toml --out $(BUILD)/signoff/creeper_tpc -j $(TOP_THREADS)

# Opens any ORFS target on the top, such as 'make top-orfs ORFS_TARGET=gui_place'.
.PHONY: top-orfs
top-orfs: $(PLATFORM_READY)
	$(TOP_ORFS) $(ORFS_TARGET)
