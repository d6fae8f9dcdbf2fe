# SIGN-OFF OF EVERY LEVEL
# The lane and the top are built by make invocations of their own, and the hand-off views before sign-off, which
# holds the committed abstracts and models equal to them. The top's settings look for the lane's views
# and GDS when the makefiles are read, so on a clean checkout they must exist before the top's invocation starts.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_ROWS_DIR := $(SIGNOFF_OUT)/rows
SIGNOFF_PENDING := $(CREEPER_ROOT)/signoff/pending
SIGNOFF_BOUNDS_THREADS := 2
# Extra arguments to both sign-off runs, such as --record once a change has moved the recorded figures.
SIGNOFF_ARGS ?=

# The databases judged, which are the final ones of each level unless given otherwise.
SIGNOFF_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
SIGNOFF_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SIGNOFF_TOP_CHAINS ?= $(TOP_RESULTS)/scan_chains.txt
SIGNOFF_LANE_METRICS ?= $(LANE_LOGS)/6_report.json
SIGNOFF_TOP_METRICS ?= $(TOP_LOGS)/6_report.json
SIGNOFF_LANE_CLOCK ?= $(LANE_WORK)/clock_final.txt
SIGNOFF_TOP_CLOCK ?= $(TOP_REPORTS)/6_clock_tree.rpt

SIGNOFF_ROWS := $(addprefix $(SIGNOFF_ROWS_DIR)/,01_signoff_tpc_lane.txt 02_signoff_creeper_tpc.txt \
  03_scan_tpc_lane.txt 04_scan_creeper_tpc.txt 05_fourstate.txt 06_flat_timing.txt 07_audit_tpc_lane.txt \
  08_audit_creeper_tpc.txt 09_clock_tpc_lane.txt 10_clock_creeper_tpc.txt 11_bounds.txt 12_latency.txt)

# The rows of the ECO 1 top made on release 1.0's database judge the final database of its flow variant and the
# patched copy of the RTL and bench. They stay outside make signoff (make signoff-eco1-checks).
SIGNOFF_ECO1_ROWS := $(addprefix $(SIGNOFF_ROWS_DIR)/,13_signoff_creeper_tpc_eco1.txt 14_scan_creeper_tpc_eco1.txt \
  15_fourstate_eco1.txt 16_flat_timing_eco1.txt 17_audit_creeper_tpc_eco1.txt 18_clock_creeper_tpc_eco1.txt \
  19_bounds_eco1.txt 20_latency_eco1.txt)
SIGNOFF_ECO1_RESULTS ?= $(ECO1_RESULTS)
SIGNOFF_ECO1_NETLIST ?= $(SIGNOFF_ECO1_RESULTS)/6_final.v

.PHONY: signoff signoff-checks signoff-eco1-checks test-bounds
# The rows run side by side, two at a time, each at its own pinned thread count. Memory sets the number: a
# Verilator build of the top's netlist takes about 6 GB, and a sign-off run of a top builds up to five at once, so
# the two tops' runs go one after the other, each beside the lighter rows.
SIGNOFF_JOBS := 2
signoff:
	$(MAKE) --no-print-directory lane
	$(MAKE) --no-print-directory top
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-checks

# Every row target records its check's outcome and succeeds, so that all of them run. The summary then fails
# when any row failed.
signoff-checks: $(SIGNOFF_ROWS)
	printf '%-18s %-12s %-44s %-30s %s\n' item level figure limit status > $(SIGNOFF_OUT)/summary.txt
	cat $(SIGNOFF_ROWS) >> $(SIGNOFF_OUT)/summary.txt
	cat $(SIGNOFF_OUT)/summary.txt
	! grep -q ' fail$$' $(SIGNOFF_OUT)/summary.txt

signoff-eco1-checks: $(SIGNOFF_ECO1_ROWS)
	cat $(SIGNOFF_ECO1_ROWS) > $(SIGNOFF_OUT)/summary_eco1.txt
	cat $(SIGNOFF_OUT)/summary_eco1.txt
	! grep -q ' fail$$' $(SIGNOFF_OUT)/summary_eco1.txt

# ROW HELPERS
# row ITEM LEVEL FIGURE LIMIT STATUS adds a row to the target. own STATUS KEY gives the status of one of the
# project's own checks, which is open when signoff/pending holds its key.
SIGNOFF_SHELL = mkdir -p $(SIGNOFF_ROWS_DIR); rm -f $@.partial; \
  row() { printf '%-18s %-12s %-44s %-30s %s\n' "$$1" "$$2" "$$3" "$$4" "$$5" >> $@.partial; }; \
  own() { if [ "$$1" -eq 0 ]; then echo pass; \
    elif grep -qs "^$$2[[:space:]]" $(SIGNOFF_PENDING); then echo "open $$2"; else echo fail; fi; }

# SIGNOFF COMMAND
# Only SIGNOFF PASS passes. OPEN lists the checks whose misses stand in signoff/pending.
define signoff_level
	@$(SIGNOFF_SHELL); \
	cd $(CREEPER_ROOT) && signoff run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) -j $(2) $(SIGNOFF_ARGS) \
	  > $(SIGNOFF_OUT)/$(1).log 2>&1 || true; \
	verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_OUT)/$(1).log | tail -1 | cut -d' ' -f2 || true); \
	case "$$verdict" in \
	  PASS) status=pass ;; \
	  OPEN) status="open $$(jq -r '[.checks | to_entries[] | select(.value.status == "open") | .key] | join(",")' \
	    $(SIGNOFF_OUT)/$(1)/report.json || echo unread)" ;; \
	  *) status=fail ;; \
	esac; \
	row signoff $(1) "SIGNOFF $${verdict:-no verdict}" "SIGNOFF PASS" "$$status"; \
	mv $@.partial $@
endef

$(SIGNOFF_ROWS_DIR)/01_signoff_tpc_lane.txt: always
	$(call signoff_level,tpc_lane,$(LANE_THREADS))

# The top's levels check reads the lane's whole run, so the lane goes first.
$(SIGNOFF_ROWS_DIR)/02_signoff_creeper_tpc.txt: always | $(SIGNOFF_ROWS_DIR)/01_signoff_tpc_lane.txt
	$(call signoff_level,creeper_tpc,$(TOP_THREADS))

# SCAN SHIFT
$(SIGNOFF_ROWS_DIR)/03_scan_tpc_lane.txt: always
	@$(SIGNOFF_SHELL); status=0; \
	python3 $(CREEPER_ROOT)/tests/scan/scan_shift.py tpc_lane --netlist $(SIGNOFF_LANE_NETLIST) \
	  --work $(SIGNOFF_OUT)/scan/tpc_lane > $(SIGNOFF_OUT)/scan_tpc_lane.log 2>&1 || status=$$?; \
	shifted=$$(grep -c '^chain .* bits checked' $(SIGNOFF_OUT)/scan_tpc_lane.log || true); \
	row scan_shift tpc_lane "$$shifted chains shifted" "every chain" "$$(own $$status scan_shift_tpc_lane)"; \
	mv $@.partial $@

$(SIGNOFF_ROWS_DIR)/04_scan_creeper_tpc.txt: always
	@$(SIGNOFF_SHELL); status=0; \
	python3 $(CREEPER_ROOT)/tests/scan/scan_shift.py creeper_tpc --netlist $(SIGNOFF_TOP_NETLIST) \
	  --chains $(SIGNOFF_TOP_CHAINS) --lane-netlist $(SIGNOFF_LANE_NETLIST) \
	  --work $(SIGNOFF_OUT)/scan/creeper_tpc > $(SIGNOFF_OUT)/scan_creeper_tpc.log 2>&1 || status=$$?; \
	shifted=$$(grep -c '^chain .* bits checked' $(SIGNOFF_OUT)/scan_creeper_tpc.log || true); \
	row scan_shift creeper_tpc "$$shifted chains shifted" "every chain" "$$(own $$status scan_shift_creeper_tpc)"; \
	mv $@.partial $@

# FOUR-STATE RESET ON THE NETLISTS
$(SIGNOFF_ROWS_DIR)/05_fourstate.txt: always
	@$(SIGNOFF_SHELL); status=0; \
	python3 $(CREEPER_ROOT)/tests/fourstate/fourstate.py --netlist $(SIGNOFF_TOP_NETLIST) \
	  --lane-netlist $(SIGNOFF_LANE_NETLIST) --work $(SIGNOFF_OUT)/fourstate \
	  > $(SIGNOFF_OUT)/fourstate.log 2>&1 || status=$$?; \
	figure=$$(if [ $$status -eq 0 ]; then echo "control outputs known"; else echo "see fourstate.log"; fi); \
	row fourstate creeper_tpc "$$figure" "no X or Z after reset" "$$(own $$status fourstate)"; \
	mv $@.partial $@

# FLAT TIMING
# Worst slack over the modes and corners of the flat run's first table.
$(SIGNOFF_ROWS_DIR)/06_flat_timing.txt: always | $(SIGNOFF_ROWS_DIR)/01_signoff_tpc_lane.txt
	@$(SIGNOFF_SHELL); status=0; \
	$(MAKE) --no-print-directory -C $(CREEPER_ROOT) flat-timing > $(SIGNOFF_OUT)/flat_timing.log 2>&1 || status=$$?; \
	grep -q '^PASS flat timing' $(SIGNOFF_OUT)/flat_timing.log || status=1; \
	figure=$$(awk '$$1 ~ /^(func|shift)$$/ && NF >= 13 { \
	    if (setup == "" || $$3 + 0 < setup) setup = $$3 + 0; if (hold == "" || $$5 + 0 < hold) hold = $$5 + 0 } \
	  END { if (setup == "") print "no table"; else printf "setup %.1f ps, hold %.1f ps\n", setup, hold }' \
	  $(BUILD)/flat/summary.txt 2>/dev/null || echo "no table"); \
	row flat_timing creeper_tpc "$$figure" "no negative slack" "$$(own $$status flat_timing)"; \
	mv $@.partial $@

# CELL LIST AND SLVT SHARE
define signoff_audit
	@$(SIGNOFF_SHELL); status=0; \
	tclsh $(CREEPER_ROOT)/flow/audit/audit_netlist.tcl -platform $(PLATFORM_OUT) $(3) $(2) \
	  > $(SIGNOFF_OUT)/audit_$(1).log 2>&1 || status=$$?; \
	figure=$$(sed -n -E 's/^(PASS|FAIL) .*, ([0-9]+) SLVT \(([0-9.]+%)\), ([0-9]+) removed-cell masters$$/SLVT \3, \4 removed masters/p' \
	  $(SIGNOFF_OUT)/audit_$(1).log || true); \
	row audit $(1) "$${figure:-see audit_$(1).log}" "SLVT at most 35%, no removed" "$$(own $$status audit_$(1))"; \
	mv $@.partial $@
endef

$(SIGNOFF_ROWS_DIR)/07_audit_tpc_lane.txt: always
	$(call signoff_audit,tpc_lane,$(SIGNOFF_LANE_NETLIST),)

$(SIGNOFF_ROWS_DIR)/08_audit_creeper_tpc.txt: always
	$(call signoff_audit,creeper_tpc,$(SIGNOFF_TOP_NETLIST),-block tpc_lane)

# UTILIZATION, SKEW AND INSERTION DELAY
# The requirements give none of these a limit. The 54% start utilization is the floorplan's, so the final
# figures are recorded only, and a missing report fails the row.
$(SIGNOFF_ROWS_DIR)/09_clock_tpc_lane.txt: always
	@$(SIGNOFF_SHELL); \
	utilization=$$(jq -e '.finish__design__instance__utilization * 100' $(SIGNOFF_LANE_METRICS) 2>/dev/null || true); \
	row utilization tpc_lane "$${utilization:+$$(printf '%.1f%%' $$utilization)}" "none, 54% at the start" \
	  "$$(if [ -n "$$utilization" ]; then echo n/a; else echo fail; fi)"; \
	for corner in slow fast; do \
	  line=$$(awk -v corner=$$corner '$$1 == corner && $$2 == "registers"' $(SIGNOFF_LANE_CLOCK) 2>/dev/null || true); \
	  set -- $$line; \
	  row skew tpc_lane "$${7:+$$corner $$7 ps over $$3 registers}" none "$$(if [ -n "$$7" ]; then echo n/a; else echo fail; fi)"; \
	  row insertion_delay tpc_lane "$${6:+$$corner $$4 to $$6 ps}" none "$$(if [ -n "$$6" ]; then echo n/a; else echo fail; fi)"; \
	done; \
	mv $@.partial $@

$(SIGNOFF_ROWS_DIR)/10_clock_creeper_tpc.txt: always
	@$(SIGNOFF_SHELL); \
	utilization=$$(jq -e '.finish__design__instance__utilization * 100' $(SIGNOFF_TOP_METRICS) 2>/dev/null || true); \
	row utilization creeper_tpc "$${utilization:+$$(printf '%.1f%%' $$utilization)}" "none" \
	  "$$(if [ -n "$$utilization" ]; then echo n/a; else echo fail; fi)"; \
	for corner in slow fast; do \
	  line=$$(awk -v corner=$$corner '$$1 == corner && $$2 == "core_clk" && $$3 == "registers"' $(SIGNOFF_TOP_CLOCK) 2>/dev/null || true); \
	  set -- $$line; \
	  row skew creeper_tpc "$${8:+$$corner $$8 ps over $$4 registers}" none "$$(if [ -n "$$8" ]; then echo n/a; else echo fail; fi)"; \
	  row insertion_delay creeper_tpc "$${7:+$$corner $$5 to $$7 ps}" none "$$(if [ -n "$$7" ]; then echo n/a; else echo fail; fi)"; \
	done; \
	mv $@.partial $@

# RESIDUAL LOOP AND SAME-SLOT START
$(SIGNOFF_ROWS_DIR)/11_bounds.txt: always
	@$(SIGNOFF_SHELL); status=0; \
	python3 $(CREEPER_ROOT)/tests/bounds/bounds.py --design $(TOP_SRC_BUILD)/design.json --work $(SIGNOFF_OUT)/bounds \
	  -j $(SIGNOFF_BOUNDS_THREADS) \
	  > $(SIGNOFF_OUT)/bounds.log 2>&1 || status=$$?; \
	loop=$$(awk '$$1 == "residual_loop_cycles" { print $$2 }' $(SIGNOFF_OUT)/bounds.log || true); \
	start=$$(awk '$$1 == "same_slot_start_cycles" { print $$2 }' $(SIGNOFF_OUT)/bounds.log || true); \
	row residual_loop tpc_lane "$${loop:+$$loop cycles read to write}" "16 cycles" "$$(own $$status residual_loop)"; \
	row same_slot_start tpc_lane "$${start:+$$start cycles last read to next}" "14 cycles" "$$(own $$status same_slot_start)"; \
	mv $@.partial $@

# PORT-TO-PORT LATENCY
# The top's sign-off run judges it as a goal on the testbench's figure, so the row repeats that item.
$(SIGNOFF_ROWS_DIR)/12_latency.txt: always | $(SIGNOFF_ROWS_DIR)/02_signoff_creeper_tpc.txt
	@$(SIGNOFF_SHELL); \
	report=$(SIGNOFF_OUT)/creeper_tpc/report.json; \
	latency=$$(jq -e '.figures.bench_max_latency_cycles' $$report 2>/dev/null || true); \
	status=$$(jq -r '[.checks.goals.items[]? | select(.name == "bench_max_latency_cycles") \
	  | if has("pending") then "open goals:bench_max_latency_cycles" else .status end] | first // "fail"' \
	  $$report 2>/dev/null || echo fail); \
	row port_latency creeper_tpc "$${latency:+$$latency cycles}" "20 cycles" "$$status"; \
	mv $@.partial $@

# BOUND CHECK ON A BAD INPUT
test-bounds:
	@mkdir -p $(BUILD)/tests
	$(call expect_failure,python3 $(CREEPER_ROOT)/tests/bounds/bounds.py --patch $(CREEPER_ROOT)/tests/cases/bounds_long_loop.patch --work $(BUILD)/tests/bounds_long_loop,$(BUILD)/tests/bounds_long_loop.log,bounds_long_loop,residual_loop_cycles 17 is over 16)

# ECO 1 ROWS
$(SIGNOFF_ROWS_DIR)/13_signoff_creeper_tpc_eco1.txt: always | $(SIGNOFF_ROWS_DIR)/02_signoff_creeper_tpc.txt
	$(call signoff_level,creeper_tpc_eco1,$(TOP_THREADS))

$(SIGNOFF_ROWS_DIR)/14_scan_creeper_tpc_eco1.txt: always
	@$(SIGNOFF_SHELL); status=0; \
	python3 $(CREEPER_ROOT)/tests/scan/scan_shift.py creeper_tpc --netlist $(SIGNOFF_ECO1_NETLIST) \
	  --chains $(SIGNOFF_ECO1_RESULTS)/scan_chains.txt --lane-netlist $(SIGNOFF_LANE_NETLIST) \
	  --work $(SIGNOFF_OUT)/scan/creeper_tpc_eco1 > $(SIGNOFF_OUT)/scan_creeper_tpc_eco1.log 2>&1 || status=$$?; \
	shifted=$$(grep -c '^chain .* bits checked' $(SIGNOFF_OUT)/scan_creeper_tpc_eco1.log || true); \
	row scan_shift creeper_tpc_eco1 "$$shifted chains shifted" "every chain" "$$(own $$status scan_shift_creeper_tpc_eco1)"; \
	mv $@.partial $@

$(SIGNOFF_ROWS_DIR)/15_fourstate_eco1.txt: always
	@$(SIGNOFF_SHELL); status=0; \
	python3 $(CREEPER_ROOT)/tests/fourstate/fourstate.py --netlist $(SIGNOFF_ECO1_NETLIST) \
	  --lane-netlist $(SIGNOFF_LANE_NETLIST) --work $(SIGNOFF_OUT)/fourstate_eco1 \
	  > $(SIGNOFF_OUT)/fourstate_eco1.log 2>&1 || status=$$?; \
	figure=$$(if [ $$status -eq 0 ]; then echo "control outputs known"; else echo "see fourstate_eco1.log"; fi); \
	row fourstate creeper_tpc_eco1 "$$figure" "no X or Z after reset" "$$(own $$status fourstate_eco1)"; \
	mv $@.partial $@

$(SIGNOFF_ROWS_DIR)/16_flat_timing_eco1.txt: always | $(SIGNOFF_ROWS_DIR)/01_signoff_tpc_lane.txt
	@$(SIGNOFF_SHELL); status=0; \
	$(MAKE) --no-print-directory -C $(CREEPER_ROOT) flat-timing FLAT_TOP_RESULTS=$(SIGNOFF_ECO1_RESULTS) \
	  FLAT_OUT=$(BUILD)/flat_eco1 > $(SIGNOFF_OUT)/flat_timing_eco1.log 2>&1 || status=$$?; \
	grep -q '^PASS flat timing' $(SIGNOFF_OUT)/flat_timing_eco1.log || status=1; \
	figure=$$(awk '$$1 ~ /^(func|shift)$$/ && NF >= 13 { \
	    if (setup == "" || $$3 + 0 < setup) setup = $$3 + 0; if (hold == "" || $$5 + 0 < hold) hold = $$5 + 0 } \
	  END { if (setup == "") print "no table"; else printf "setup %.1f ps, hold %.1f ps\n", setup, hold }' \
	  $(BUILD)/flat_eco1/summary.txt 2>/dev/null || echo "no table"); \
	row flat_timing creeper_tpc_eco1 "$$figure" "no negative slack" "$$(own $$status flat_timing_eco1)"; \
	mv $@.partial $@

$(SIGNOFF_ROWS_DIR)/17_audit_creeper_tpc_eco1.txt: always
	$(call signoff_audit,creeper_tpc_eco1,$(SIGNOFF_ECO1_NETLIST),-block tpc_lane)

$(SIGNOFF_ROWS_DIR)/18_clock_creeper_tpc_eco1.txt: always
	@$(SIGNOFF_SHELL); \
	utilization=$$(jq -e '.finish__design__instance__utilization * 100' $(ECO1_LOGS)/6_report.json 2>/dev/null || true); \
	row utilization creeper_tpc_eco1 "$${utilization:+$$(printf '%.1f%%' $$utilization)}" "none" \
	  "$$(if [ -n "$$utilization" ]; then echo n/a; else echo fail; fi)"; \
	for corner in slow fast; do \
	  line=$$(awk -v corner=$$corner '$$1 == corner && $$2 == "core_clk" && $$3 == "registers"' \
	    $(ECO1_REPORTS)/6_clock_tree.rpt 2>/dev/null || true); \
	  set -- $$line; \
	  row skew creeper_tpc_eco1 "$${8:+$$corner $$8 ps over $$4 registers}" none "$$(if [ -n "$$8" ]; then echo n/a; else echo fail; fi)"; \
	  row insertion_delay creeper_tpc_eco1 "$${7:+$$corner $$5 to $$7 ps}" none "$$(if [ -n "$$7" ]; then echo n/a; else echo fail; fi)"; \
	done; \
	mv $@.partial $@

# The residual loop and the same-slot start on the patched RTL and bench, which counts the SRAM writes through its
# own model of the macro.
$(SIGNOFF_ROWS_DIR)/19_bounds_eco1.txt: always
	@$(SIGNOFF_SHELL); status=0; \
	python3 $(CREEPER_ROOT)/tests/bounds/bounds.py --design $(ECO1_BUILD)/design.json \
	  --sram-model $(ECO1_SRC)/tb/models/fakeram_256x64_writes.sv --work $(SIGNOFF_OUT)/bounds_eco1 \
	  -j $(SIGNOFF_BOUNDS_THREADS) > $(SIGNOFF_OUT)/bounds_eco1.log 2>&1 || status=$$?; \
	loop=$$(awk '$$1 == "residual_loop_cycles" { print $$2 }' $(SIGNOFF_OUT)/bounds_eco1.log || true); \
	start=$$(awk '$$1 == "same_slot_start_cycles" { print $$2 }' $(SIGNOFF_OUT)/bounds_eco1.log || true); \
	row residual_loop creeper_tpc_eco1 "$${loop:+$$loop cycles read to write}" "16 cycles" "$$(own $$status residual_loop_eco1)"; \
	row same_slot_start creeper_tpc_eco1 "$${start:+$$start cycles last read to next}" "14 cycles" "$$(own $$status same_slot_start_eco1)"; \
	mv $@.partial $@

$(SIGNOFF_ROWS_DIR)/20_latency_eco1.txt: always | $(SIGNOFF_ROWS_DIR)/13_signoff_creeper_tpc_eco1.txt
	@$(SIGNOFF_SHELL); \
	report=$(SIGNOFF_OUT)/creeper_tpc_eco1/report.json; \
	latency=$$(jq -e '.figures.bench_max_latency_cycles' $$report 2>/dev/null || true); \
	status=$$(jq -r '[.checks.goals.items[]? | select(.name == "bench_max_latency_cycles") \
	  | if has("pending") then "open goals:bench_max_latency_cycles" else .status end] | first // "fail"' \
	  $$report 2>/dev/null || echo fail); \
	row port_latency creeper_tpc_eco1 "$${latency:+$$latency cycles}" "20 cycles" "$$status"; \
	mv $@.partial $@
