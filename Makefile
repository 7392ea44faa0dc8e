# Akikiki-CMD build

include flow/config.mk
export FLOW_RUN_DIR := $(FLOW_DIR)

.PHONY: all synth floorplan place cts global_route route final check_route check_floorplan check_floorplan_bad_input crossings
.PHONY: check_floorplan_crossings_bad_input early clean_flow FORCE
.DELETE_ON_ERROR:

all: place

# Content stamps
# A stage depends on the stamps of its inputs, and a stamp is rewritten only when the sum of
# its file changes, so an edit that leaves a file as it was rebuilds nothing behind it.
# No target may be secondary (.SECONDARY without names): make then skips a missing stamp and
# judges the target behind it by the stamp's own prerequisites, where FORCE never exists, so
# one missing stamp rebuilds every stage before it.
STAMP_DIR := $(FLOW_DIR)/stamps
$(STAMP_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
content = $(addprefix $(STAMP_DIR)/,$(addsuffix .sha256,$(1)))

# Stage timing
# Each stage appends its wall time in seconds to times.txt.
STAGE_TIMES := $(FLOW_DIR)/logs/times.txt
define timed
	@mkdir -p $(FLOW_DIR)/logs
	@start=$$(date +%s); $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start ))" >> $(STAGE_TIMES); \
	if [ $$status -ne 0 ]; then tail -n 20 $(FLOW_DIR)/logs/$(1).log; exit $$status; fi
endef

# Run-time views of the SRAMs
VIEW_FILES := $(foreach macro,$(SRAM_MACROS),$(FLOW_DIR)/views/$(macro).lef $(FLOW_DIR)/views/$(macro)_TT_1p8V_25C.lib)
VIEWS = $(call content,$(VIEW_FILES))
$(VIEW_FILES) &: $(call content,flow/views.tcl flow/settings.tcl)
	tclsh flow/views.tcl

# Tools: synthesis and the layout runner
include tools/flow.mk

LAYOUT_COMMON := flow/common.tcl flow/settings.tcl constraints/func.sdc

$(FLOW_DIR)/2_1_floorplan.odb: $(call content,flow/floorplan.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/1_synth.v $(VIEW_FILES))
	$(call timed,2_1_floorplan,$(call run_layout,flow/floorplan.tcl))

$(FLOW_DIR)/2_2_scan.odb: $(call content,flow/scan_swap.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/2_1_floorplan.odb)
	$(call timed,2_2_scan,$(call run_layout,flow/scan_swap.tcl))

$(FLOW_DIR)/2_3_pins.odb: $(call content,flow/pins.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/2_2_scan.odb)
	$(call timed,2_3_pins,$(call run_layout,flow/pins.tcl))

$(FLOW_DIR)/2_4_power.odb: $(call content,flow/power.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/2_3_pins.odb)
	$(call timed,2_4_power,$(call run_layout,flow/power.tcl))

$(FLOW_DIR)/2_5_taps.odb: $(call content,flow/taps.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/2_4_power.odb)
	$(call timed,2_5_taps,$(call run_layout,flow/taps.tcl))

$(FLOW_DIR)/3_1_global_place.odb: $(call content,flow/global_place.tcl $(LAYOUT_COMMON) $(call layout_hooks,repair_options) $(FLOW_DIR)/2_5_taps.odb)
	$(call timed,3_1_global_place,$(call run_layout,flow/global_place.tcl))

$(FLOW_DIR)/3_2_spares.odb: $(call content,flow/spares.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/3_1_global_place.odb)
	$(call timed,3_2_spares,$(call run_layout,flow/spares.tcl))

$(FLOW_DIR)/3_3_scan_chains.odb: $(call content,flow/scan_chains.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/3_2_spares.odb)
	$(call timed,3_3_scan_chains,$(call run_layout,flow/scan_chains.tcl))

$(FLOW_DIR)/3_3_scan_enable.odb: $(call content,flow/scan_enable.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/3_3_scan_chains.odb)
	$(call timed,3_3_scan_enable,$(call run_layout,flow/scan_enable.tcl))

$(FLOW_DIR)/3_4_place.odb: $(call content,flow/detail_place.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/3_3_scan_enable.odb)
	$(call timed,3_4_place,$(call run_layout,flow/detail_place.tcl))

$(FLOW_DIR)/4_cts.odb: $(call content,flow/clock_tree.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/clock_levels.tcl $(LAYOUT_COMMON) $(call layout_hooks,cts_options cts_leaf_options) $(FLOW_DIR)/3_4_place.odb)
	$(call timed,4_cts,$(call run_layout,flow/clock_tree.tcl))

# Crossings of the middle row and long wires, buffered before global routing
$(FLOW_DIR)/4_2_crossings.odb: $(call content,flow/crossings.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/4_cts.odb)
	$(call timed,4_2_crossings,$(call run_layout,flow/crossings.tcl))

$(FLOW_DIR)/5_1_global_route.odb: $(call content,flow/global_route.tcl flow/clock_balance.tcl flow/clock_levels.tcl $(LAYOUT_COMMON) $(call layout_hooks,global_route_clock) $(FLOW_DIR)/4_2_crossings.odb)
	$(call timed,5_1_global_route,$(call run_layout,flow/global_route.tcl))

$(FLOW_DIR)/5_2_detail_route.odb: $(call content,flow/detail_route.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/5_1_global_route.odb)
	$(call timed,5_2_detail_route,$(call run_layout,flow/detail_route.tcl))

# Repair on the routed wires, then fill
$(FLOW_DIR)/5_route.odb: $(call content,flow/route_repair.tcl flow/clock_balance.tcl $(LAYOUT_COMMON) $(call layout_hooks,routed_clock_tree routed_repair) $(FLOW_DIR)/5_2_detail_route.odb)
	$(call timed,5_3_route_repair,$(call run_layout,flow/route_repair.tcl))

# Landings at the open pins of the spare cells, with the route round them
$(FLOW_DIR)/5_4_landings.odb: $(call content,flow/spare_landings.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/5_route.odb)
	$(call timed,5_4_landings,$(call run_layout,flow/spare_landings.tcl))

# Final database, DEF and netlist, then the GDS merged from the kit's layouts
FINAL := $(FLOW_DIR)/final/akikiki_cmd
$(FINAL).def: $(call content,flow/final.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/5_4_landings.odb)
	$(call timed,6_final,$(call run_layout,flow/final.tcl))

$(FINAL).gds: $(call content,flow/gds.py $(FINAL).def $(VIEW_FILES))
	$(call timed,6_gds,python3 flow/gds.py $(FINAL).def $@)

# Revision A1
# A metal-only change of the final A0 database through its spare cells: one stage for each
# change, then the route of the changed nets and the final views, in the folder a1 beside the
# flow's run folder.
A1_LAYOUT := $(patsubst %/,%,$(dir $(FLOW_DIR)))/a1
A1_FINAL := $(A1_LAYOUT)/final/akikiki_cmd
A1_DEF ?= $(A1_FINAL).def
A1_GDS ?= $(A1_FINAL).gds
ECO_COMMON := flow/eco.tcl $(LAYOUT_COMMON)

$(A1_LAYOUT)/1_saturate.odb: $(call content,flow/eco_saturate.tcl $(ECO_COMMON) $(FINAL).def)
	$(call timed,a1_1_saturate,$(call run_layout,flow/eco_saturate.tcl))

$(A1_LAYOUT)/2_gap_flag.odb: $(call content,flow/eco_gap_flag.tcl $(ECO_COMMON) $(A1_LAYOUT)/1_saturate.odb)
	$(call timed,a1_2_gap_flag,$(call run_layout,flow/eco_gap_flag.tcl))

$(A1_FINAL).def: $(call content,flow/eco_route.tcl $(ECO_COMMON) $(A1_LAYOUT)/2_gap_flag.odb)
	$(call timed,a1_3_route,$(call run_layout,flow/eco_route.tcl))

# The GDS merge takes the SRAM views from beside the final folder, through a relative link so
# that a copy of the build folder keeps its own views.
$(A1_FINAL).gds: $(call content,flow/gds.py $(A1_FINAL).def $(VIEW_FILES))
	ln -sfn ../$(notdir $(FLOW_DIR))/views $(A1_LAYOUT)/views
	$(call timed,a1_gds,python3 flow/gds.py $(A1_FINAL).def $@)

# A0's synthesized netlist with A1's two changes, sign-off's reference for A1's routed netlist
A1_REFERENCE := $(A1_LAYOUT)/reference/akikiki_cmd.v
$(A1_REFERENCE): $(call content,flow/eco_reference.tcl $(ECO_COMMON) $(FLOW_DIR)/1_synth.v $(A1_LAYOUT)/2_gap_flag.odb)
	$(call timed,a1_reference,$(call run_layout,flow/eco_reference.tcl))

.PHONY: a1 a1_reference
a1: $(A1_FINAL).gds
a1_reference: $(A1_REFERENCE)

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_5_taps.odb
place: $(FLOW_DIR)/3_4_place.odb
cts: $(FLOW_DIR)/4_cts.odb
crossings: $(FLOW_DIR)/4_2_crossings.odb
global_route: $(FLOW_DIR)/5_1_global_route.odb
route: $(FLOW_DIR)/5_route.odb
final: $(FINAL).gds

# Floorplan and scan targets on the placed design, and the middle row's crossings on the
# crossing stage's layout
check_floorplan: $(FLOW_DIR)/4_2_crossings.odb
	openroad -no_init -exit flow/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan.log 2>&1 || \
		{ grep -E "^(ok|FAIL|crossings):|^Error|failures" $(FLOW_DIR)/logs/check_floorplan.log; exit 1; }
	grep -E "^(ok|crossings):|passed" $(FLOW_DIR)/logs/check_floorplan.log

# The same check on a copy of the placed DEF with COV4 turned to R0, which it must refuse
check_floorplan_bad_input: $(FLOW_DIR)/3_4_place.odb
	sed '/- [^ ]*cov[^ ]*4[^ ]* sky130_sram_2kbyte/s/) FS ;/) N ;/' $(FLOW_DIR)/3_4_place.def > $(FLOW_DIR)/flipped.def
	! CHECK_DEF=$(FLOW_DIR)/flipped.def openroad -no_init -exit flow/check_floorplan.tcl \
		> $(FLOW_DIR)/logs/check_floorplan_bad_input.log 2>&1
	grep "FAIL: bank cov4 .* is R0, its row wants MX" $(FLOW_DIR)/logs/check_floorplan_bad_input.log

# A copy of the crossing stage's DEF with the crossing buffers of the first channel moved into
# the second channel's column, which then carries more nets than its tracks take
check_floorplan_crossings_bad_input: $(FLOW_DIR)/4_2_crossings.odb
	awk 'FNR == NR { if ($$1 == "channel1") { x0 = int($$2 * 1000 + 0.5); x1 = int($$3 * 1000 + 0.5) } \
			if ($$1 == "channel2") { shift = int($$2 * 1000 + 0.5) - x0 } next } \
		$$1 == "-" && $$2 ~ /^crossing_buffer_[0-9]+$$/ && $$5 == "PLACED" && $$7 >= x0 && $$7 < x1 { $$7 += shift } \
		{ print }' $(FLOW_DIR)/reports/crossings.txt $(FLOW_DIR)/4_2_crossings.def > $(FLOW_DIR)/crossings_moved.def
	! cmp -s $(FLOW_DIR)/4_2_crossings.def $(FLOW_DIR)/crossings_moved.def
	! CHECK_CROSSINGS_DEF=$(FLOW_DIR)/crossings_moved.def openroad -no_init -exit flow/check_floorplan.tcl \
		> $(FLOW_DIR)/logs/check_floorplan_crossings_bad_input.log 2>&1
	grep -E "^(ok|FAIL): crossings " $(FLOW_DIR)/logs/check_floorplan_crossings_bad_input.log
	grep -E "^FAIL: crossings channel2 .* capacity +[0-9]+, +[0-9]+ nets through it" \
		$(FLOW_DIR)/logs/check_floorplan_crossings_bad_input.log

# Routed block: constraints, SRAMs, supplies, routing and routed slack at both corners
check_route: $(FLOW_DIR)/5_route.odb
	$(call timed,check_route,$(call run_layout,flow/check_route.tcl))
	grep -E "^ok:|passed" $(FLOW_DIR)/logs/check_route.log

early: $(FLOW_DIR)/3_4_place.odb
	signoff run signoff/akikiki_cmd.toml --early $(FLOW_DIR)/3_4_place.def --out $(FLOW_DIR)/signoff_early

clean_flow:
	rm -rf $(FLOW_DIR)

# Landing checks
# The bench, its cases and the model come first, then the flow through detailed routing with the
# early sign-off and the floorplan check on the placed design and the routed check. The final
# stage runs ahead of the equivalence job, so that the job proves the routed netlist.
SIGNOFF_CONFIG := signoff/akikiki_cmd.toml
CHECK_DIR := build/check

.PHONY: test model_check function
model_check:
	python3 model/test_model.py
	python3 model/test_model_a1.py

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/function

test: model_check check_reset_window function place check_floorplan early route check_route final check_equiv

# Unit benches
# Each unit against its own golden vectors with the broken copies that it must reject, and the
# counter wrap run of the whole block. They run outside the landing checks, every one even when
# one before it fails, and any failing fails the target. Logs go to build/.
UNIT_RUNS := cmd_regs reset_window cmd_sram sequencer normalizer ingest_project counter_wrap

.PHONY: unit unit_counter_wrap_bad_input check_reset_window
unit:
	@status=0; \
	for run in $(UNIT_RUNS); do \
		echo "unit $$run"; \
		tests/unit/run_$$run.sh || { echo "unit $$run: FAIL"; status=1; }; \
	done; \
	exit $$status

# The register file with each reset inside an edge's capture window, and its two broken copies
check_reset_window:
	tests/unit/run_reset_window.sh

# The counter wrap run on copies whose projection hold or pair wait quarters the frame or pair count
unit_counter_wrap_bad_input:
	tests/unit/run_counter_wrap.sh bad_input

# Every case on the RTL of DIFFERENTIAL_BASE and on this RTL, compared word by word and read by
# read; the bad input takes the south cluster's Y rows from one lane
DIFFERENTIAL_BASE ?= 6f33c6e
.PHONY: differential differential_bad_input
differential:
	tests/unit/run_differential.sh $(DIFFERENTIAL_BASE)

differential_bad_input:
	tests/unit/run_differential.sh $(DIFFERENTIAL_BASE) bad_input

# Gate-level bench
# The top-level bench on the synthesized netlist and on the last layout's netlist, in four-state
# simulation with the kit's functional cell models: the eleven runs from unknown registers, and
# the workload and resets runs also from all ones and from two random starts.
GATES_DIR := build/gates
.PHONY: bench_gates bench_gates_synth bench_gates_final bench_gates_bad_input
bench_gates: bench_gates_synth bench_gates_final

bench_gates_synth: $(FLOW_DIR)/1_synth.v
	tools/gates.sh $< $(GATES_DIR)/synth

bench_gates_final: check_netlist
	tools/gates.sh $(CHECK_NETLIST) $(GATES_DIR)/final

# The synthesized netlist with m_clean_tdata[0] cut from its driver, which the workload run must refuse
bench_gates_bad_input: $(FLOW_DIR)/1_synth.v
	@mkdir -p $(GATES_DIR)/bad_input
	sed 's/\.\([XY]\)(m_clean_tdata\[0\])/.\1(bad_input_open)/' $< > $(GATES_DIR)/bad_input/cut.v
	! cmp -s $< $(GATES_DIR)/bad_input/cut.v
	! tools/gates.sh $(GATES_DIR)/bad_input/cut.v $(GATES_DIR)/bad_input/run "x +test=workload" > $(GATES_DIR)/bad_input.log 2>&1
	grep -E "^x \+test=workload: FAIL" $(GATES_DIR)/bad_input.log

# Project checks
# Targets that the specification sets and sign-off does not measure, each with a run on a bad
# input that it must refuse. Outputs go to build/checks.
CHECKS_DIR := build/checks
CHECK_FINAL_DEF ?= $(FLOW_DIR)/final/akikiki_cmd.def
CHECK_PLACED_DEF ?= $(FLOW_DIR)/3_4_place.def
CHECK_LAST_DEF ?= $(firstword $(wildcard $(CHECK_FINAL_DEF)) $(CHECK_PLACED_DEF))
CHECK_CHAINS ?= $(FLOW_DIR)/reports/scan_chains.txt
CHECK_SPARE_MAP ?= $(FLOW_DIR)/reports/spares.txt
CLOCK_DEF ?= $(CHECK_FINAL_DEF)
CLOCK_PARASITICS ?= extract
CLOCK_SPEF_DIR ?=

.PHONY: checks check_clock_tree check_spares check_scan_shift check_scan_enable check_reset_x check_equiv
.PHONY: check_clock_tree_bad_input check_clock_tree_slew_bad_input check_spares_bad_input check_scan_shift_bad_input
.PHONY: check_scan_enable_bad_input
.PHONY: check_reset_x_bad_input check_equiv_bad_input

checks: check_reset_x check_spares check_equiv check_scan_shift check_scan_enable check_clock_tree

# Netlist of the flow's last layout
# Written afresh on every run, and never through the flow's own rules, so that a check judges
# the layout as it stands and builds none.
CHECK_NETLIST := $(CHECKS_DIR)/netlist/last.v
.PHONY: check_netlist
check_netlist:
	@mkdir -p $(dir $(CHECK_NETLIST))
	NETLIST_DEF=$(CHECK_LAST_DEF) NETLIST_OUT=$(CHECK_NETLIST) openroad -no_init -exit checks/write_netlist.tcl \
		> $(basename $(CHECK_NETLIST)).log 2>&1 || { tail -n 5 $(basename $(CHECK_NETLIST)).log; exit 1; }

# Clock insertion delay, skew, level delays and slews at every corner and mode, on the routed layout
check_clock_tree:
	checks/clock_tree.sh $(CLOCK_DEF) $(CLOCK_PARASITICS) $(CHECKS_DIR)/clock_tree $(CLOCK_SPEF_DIR)

# The placed layout has no tree, so its clock pins sit far beyond the insertion limit.
check_clock_tree_bad_input:
	! checks/clock_tree.sh $(CHECK_PLACED_DEF) estimate $(CHECKS_DIR)/clock_tree_bad_input > $(CHECKS_DIR)/clock_tree_bad_input.log 2>&1
	grep -E "^slow +func +clk_core .*FAIL insertion skew" $(CHECKS_DIR)/clock_tree_bad_input.log

# Stage table of the latest and earliest clk_core pins at the slow corner, on the parasitics that
# the clock check extracted (run make check_clock_tree first), for the run records
.PHONY: clock_path_table
clock_path_table:
	CLOCK_PATH_DEF=$(CLOCK_DEF) CLOCK_PATH_SPEF=$(CHECKS_DIR)/clock_tree/spef/slow.spef \
		openroad -no_init -exit flow/clock_path_table.tcl > $(CHECKS_DIR)/clock_path_table.log 2>&1 || \
		{ tail -n 5 $(CHECKS_DIR)/clock_path_table.log; exit 1; }
	grep -vE "^(\[|Warning|OpenROAD|Features|This program|Components)" $(CHECKS_DIR)/clock_path_table.log

# Trunk of every clk_core tap on the path to its latest pin, with and without its balance cells,
# on the same parasitics
.PHONY: clock_tap_table
clock_tap_table:
	CLOCK_PATH_DEF=$(CLOCK_DEF) CLOCK_PATH_SPEF=$(CHECKS_DIR)/clock_tree/spef/slow.spef \
		openroad -no_init -exit flow/clock_tap_table.tcl > $(CHECKS_DIR)/clock_tap_table.log 2>&1 || \
		{ tail -n 5 $(CHECKS_DIR)/clock_tap_table.log; exit 1; }
	grep -vE "^(\[|Warning|OpenROAD|Features|This program|Components)" $(CHECKS_DIR)/clock_tap_table.log

# A copy of the routed layout whose ungated clk_core taps, or with the library's tree the leaf
# drivers of the ungated loads, are clkinv_1 or clkbuf_1, too weak for their loads
CLOCK_WEAK_DEF := $(CHECKS_DIR)/clock_tree_slew_bad_input/weak_taps.def
check_clock_tree_slew_bad_input:
	@mkdir -p $(dir $(CLOCK_WEAK_DEF))
	sed -E 's/^( *- (clock_core_tap_[0-9]+|clkbuf_leaf_[0-9]+_clk_core) )sky130_fd_sc_hd__(clk)?(inv|buf)_(8|12|16) /\1sky130_fd_sc_hd__clk\4_1 /' \
		$(CLOCK_DEF) > $(CLOCK_WEAK_DEF)
	! cmp -s $(CLOCK_DEF) $(CLOCK_WEAK_DEF)
	! checks/clock_tree.sh $(CLOCK_WEAK_DEF) estimate $(CHECKS_DIR)/clock_tree_slew_bad_input/run \
		> $(CHECKS_DIR)/clock_tree_slew_bad_input.log 2>&1
	grep -E "^slow +func +clk_core .*FAIL slew" $(CHECKS_DIR)/clock_tree_slew_bad_input.log

# Spare rules, landings and the revision A1 nets, after synthesis and on the last layout, and the
# setup slack that the final layout leaves where A1 changes paths
CHECK_SLOW_SPEF ?= $(FLOW_DIR)/final/akikiki_cmd.slow.spef
check_spares:
	@mkdir -p $(CHECKS_DIR)/spares
	SPARES_INPUT=$(FLOW_DIR)/1_synth.v openroad -no_init -exit checks/spares.tcl > $(CHECKS_DIR)/spares/synthesis.log 2>&1; \
		synthesis=$$?; grep -E "^(ok|FAIL|spares):" $(CHECKS_DIR)/spares/synthesis.log; \
	SPARES_INPUT=$(CHECK_LAST_DEF) SPARES_CHAINS=$(CHECK_CHAINS) SPARES_MAP=$(CHECK_SPARE_MAP) \
		openroad -no_init -exit checks/spares.tcl > $(CHECKS_DIR)/spares/layout.log 2>&1; \
		layout=$$?; grep -E "^(ok|FAIL|spares):" $(CHECKS_DIR)/spares/layout.log; \
	SLACK_DEF=$(CHECK_FINAL_DEF) SLACK_SPEF=$(CHECK_SLOW_SPEF) \
		openroad -no_init -exit checks/a1_slack.tcl > $(CHECKS_DIR)/spares/slack.log 2>&1; \
		slack=$$?; grep -E "^(ok|FAIL|a1 slack):" $(CHECKS_DIR)/spares/slack.log; \
	test $$synthesis -eq 0 -a $$layout -eq 0 -a $$slack -eq 0

# A copy of the layout with the output register's spare mux2 cells moved to the die's corner
check_spares_bad_input:
	@mkdir -p $(CHECKS_DIR)/spares_bad_input
	sed -E 's/^( *- spare_a1_out_[0-9]+_mux2_0 [^ ]+ \+ PLACED \( )[0-9]+ [0-9]+/\120000 20000/' $(CHECK_LAST_DEF) \
		> $(CHECKS_DIR)/spares_bad_input/moved.def
	! SPARES_INPUT=$(CHECKS_DIR)/spares_bad_input/moved.def SPARES_CHAINS=$(CHECK_CHAINS) SPARES_MAP=$(CHECK_SPARE_MAP) \
		openroad -no_init -exit checks/spares.tcl > $(CHECKS_DIR)/spares_bad_input/layout.log 2>&1
	grep "FAIL: no spare mux2 of its own within 50.0 um of output data bits" $(CHECKS_DIR)/spares_bad_input/layout.log

# A copy of the layout in which spare_flop_10_1 takes its SCE through a new inverter
.PHONY: check_spares_enable_bad_input
check_spares_enable_bad_input:
	@mkdir -p $(CHECKS_DIR)/spares_enable_bad_input
	INVERT_DEF=$(CHECK_LAST_DEF) INVERT_FLOP=spare_flop_10_1 INVERT_OUT=$(CHECKS_DIR)/spares_enable_bad_input/inverted.def \
		openroad -no_init -exit tests/spares/invert_enable.tcl > $(CHECKS_DIR)/spares_enable_bad_input/invert.log 2>&1 || \
		{ tail -n 5 $(CHECKS_DIR)/spares_enable_bad_input/invert.log; exit 1; }
	! SPARES_INPUT=$(CHECKS_DIR)/spares_enable_bad_input/inverted.def SPARES_CHAINS=$(CHECK_CHAINS) SPARES_MAP=$(CHECK_SPARE_MAP) \
		openroad -no_init -exit checks/spares.tcl > $(CHECKS_DIR)/spares_enable_bad_input/layout.log 2>&1
	grep "FAIL: 1 spare flop faults: spare_flop_10_1 SCE on the complement of scan_en" \
		$(CHECKS_DIR)/spares_enable_bad_input/layout.log

# A copy of the layout in which the first spare output's landing has lost its wire
.PHONY: check_spares_landing_bad_input check_spares_slack_bad_input
check_spares_landing_bad_input:
	@mkdir -p $(CHECKS_DIR)/spares_landing_bad_input
	awk 'strip && /;$$/ { strip = 0; next } strip { next } \
		!done && /^ *- spare_[^ ]*_(X|Y) \(/ && /\+ USE SIGNAL$$/ { print $$0 " ;"; strip = 1; done = 1; next } { print }' \
		$(CHECK_LAST_DEF) > $(CHECKS_DIR)/spares_landing_bad_input/bare.def
	! cmp -s $(CHECK_LAST_DEF) $(CHECKS_DIR)/spares_landing_bad_input/bare.def
	! SPARES_INPUT=$(CHECKS_DIR)/spares_landing_bad_input/bare.def SPARES_CHAINS=$(CHECK_CHAINS) SPARES_MAP=$(CHECK_SPARE_MAP) \
		openroad -no_init -exit checks/spares.tcl > $(CHECKS_DIR)/spares_landing_bad_input/layout.log 2>&1
	grep "FAIL: 1 spare pins without an mcon landing" $(CHECKS_DIR)/spares_landing_bad_input/layout.log

# The final layout with every capacitance of its slow parasitics eight times larger
check_spares_slack_bad_input:
	@mkdir -p $(CHECKS_DIR)/spares_slack_bad_input
	awk '/^\*CAP/ { cap = 1; print; next } /^\*(RES|END|CONN|D_NET|I |P )/ { cap = 0 } \
		cap && NF >= 3 { $$NF = $$NF * 8 } { print }' $(CHECK_SLOW_SPEF) > $(CHECKS_DIR)/spares_slack_bad_input/heavy.spef
	! SLACK_DEF=$(CHECK_FINAL_DEF) SLACK_SPEF=$(CHECKS_DIR)/spares_slack_bad_input/heavy.spef \
		openroad -no_init -exit checks/a1_slack.tcl > $(CHECKS_DIR)/spares_slack_bad_input/slack.log 2>&1
	grep -E "FAIL: output data register, phase bits: setup slack -?[0-9.]+ ns, below the reserve of 3.0 ns" \
		$(CHECKS_DIR)/spares_slack_bad_input/slack.log

# Depth of the scan_en tree and the latest arrival at a scan enable pin, in mode shift at ss, on
# the final layout with its slow parasitics
check_scan_enable:
	@mkdir -p $(CHECKS_DIR)/scan_enable
	ENABLE_DEF=$(CHECK_FINAL_DEF) ENABLE_SPEF=$(CHECK_SLOW_SPEF) openroad -no_init -exit checks/scan_enable.tcl \
		> $(CHECKS_DIR)/scan_enable/check.log 2>&1; status=$$?; \
		grep -E "^(ok|FAIL|scan enable):" $(CHECKS_DIR)/scan_enable/check.log; exit $$status

# The same on two copies of the final layout: one with a buffer more ahead of the deepest scan
# enable pin's leaf, and one whose leaf, node and section above that pin are buf_1
ENABLE_BAD_DIR := $(CHECKS_DIR)/scan_enable_bad_input
check_scan_enable_bad_input:
	@mkdir -p $(ENABLE_BAD_DIR)
	DEEPEN_DEF=$(CHECK_FINAL_DEF) DEEPEN_OUT=$(ENABLE_BAD_DIR)/deeper.def WEAKEN_OUT=$(ENABLE_BAD_DIR)/weaker.def \
		openroad -no_init -exit tests/scan/deepen_enable.tcl > $(ENABLE_BAD_DIR)/deepen.log 2>&1 || \
		{ tail -n 5 $(ENABLE_BAD_DIR)/deepen.log; exit 1; }
	! ENABLE_DEF=$(ENABLE_BAD_DIR)/deeper.def ENABLE_SPEF=$(CHECK_SLOW_SPEF) openroad -no_init -exit checks/scan_enable.tcl \
		> $(ENABLE_BAD_DIR)/deeper.log 2>&1
	grep -E "^FAIL: deepest scan enable pin .* lies [0-9]+ repeaters down the tree, above the limit" $(ENABLE_BAD_DIR)/deeper.log
	! ENABLE_DEF=$(ENABLE_BAD_DIR)/weaker.def ENABLE_SPEF=$(CHECK_SLOW_SPEF) openroad -no_init -exit checks/scan_enable.tcl \
		> $(ENABLE_BAD_DIR)/weaker.log 2>&1
	grep -E "^FAIL: latest scan enable arrival [0-9.]+ ns at .*, above the limit" $(ENABLE_BAD_DIR)/weaker.log

# Scan shift through all chains of the last layout's netlist
check_scan_shift: check_netlist
	checks/scan_shift.sh $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECKS_DIR)/scan_shift

# The same with chain 3 cut short: its 100th flop takes the scan output of its 98th.
check_scan_shift_bad_input:
	@mkdir -p $(CHECKS_DIR)/scan_shift_bad_input
	BREAK_DEF=$(CHECK_LAST_DEF) BREAK_CHAINS=$(CHECK_CHAINS) BREAK_CHAIN=3 BREAK_POSITION=99 \
		BREAK_OUT=$(CHECKS_DIR)/scan_shift_bad_input/broken.v \
		openroad -no_init -exit tests/scan/break_chain.tcl > $(CHECKS_DIR)/scan_shift_bad_input/break.log 2>&1
	! checks/scan_shift.sh $(CHECKS_DIR)/scan_shift_bad_input/broken.v $(CHECK_CHAINS) $(CHECKS_DIR)/scan_shift_bad_input \
		> $(CHECKS_DIR)/scan_shift_bad_input/check.log 2>&1
	grep "SCAN FAIL: chain 3: report says [0-9]* flops, scan_out follows scan_in after" $(CHECKS_DIR)/scan_shift_bad_input/check.log

# No unknown control output after reset, in four-state simulation of the RTL
check_reset_x:
	tools/reset_x.sh $(CHECKS_DIR)/reset_x

# A copy of the RTL whose output valid register has lost its reset
check_reset_x_bad_input:
	rm -rf $(CHECKS_DIR)/reset_x_bad_input
	mkdir -p $(CHECKS_DIR)/reset_x_bad_input/rtl
	cp rtl/*.sv $(CHECKS_DIR)/reset_x_bad_input/rtl/
	perl -0pi -e 's/(if \(!rst_n\) begin\n\s*)m_clean_tvalid <= 1.b0;\n/$$1/' $(CHECKS_DIR)/reset_x_bad_input/rtl/cmd_project.sv
	! cmp -s rtl/cmd_project.sv $(CHECKS_DIR)/reset_x_bad_input/rtl/cmd_project.sv
	! tools/reset_x.sh $(CHECKS_DIR)/reset_x_bad_input/run $(CHECKS_DIR)/reset_x_bad_input > $(CHECKS_DIR)/reset_x_bad_input.log 2>&1
	grep "X FAIL: m_clean_tvalid is" $(CHECKS_DIR)/reset_x_bad_input.log

# Equivalence of the last layout's netlist with the RTL
check_equiv: check_netlist
	tools/equiv.sh $(CHECK_NETLIST) $(CHECKS_DIR)/equiv $(SYNTH_STAGES)

# The same netlist with its first nand2_1 turned into a nor2_1
check_equiv_bad_input: check_netlist
	@mkdir -p $(CHECKS_DIR)/equiv_bad_input
	sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' $(CHECK_NETLIST) > $(CHECKS_DIR)/equiv_bad_input/changed.v
	! cmp -s $(CHECK_NETLIST) $(CHECKS_DIR)/equiv_bad_input/changed.v
	! tools/equiv.sh $(CHECKS_DIR)/equiv_bad_input/changed.v $(CHECKS_DIR)/equiv_bad_input/run $(SYNTH_STAGES) > $(CHECKS_DIR)/equiv_bad_input.log 2>&1
	grep -E "equivalence: exit [1-9] " $(CHECKS_DIR)/equiv_bad_input.log

# Equivalence of revision A1's routed netlist with A0's RTL patched for A1
# The direct job does not decide, because A0's synthesis stages no longer fit the patched RTL
# (runs/a1_equivalence.rst). So the proof is made in three parts, which compose:
#   1. A1's routed netlist against the reference, A0's synthesized netlist with A1's changes;
#   2. the reference against the patched RTL in the cones of the registers that A1 changes, cut
#      at every other register, after a check that A1's change of the reference reaches no other
#      register or output;
#   3. A0's synthesized netlist against the frozen RTL, which pairs every register by its name.
# Every part runs, and check_equiv_a1 fails unless each ends with exit 0. The reference and the
# layout are read as they stand (make a1 a1_reference builds them).
A1_NETLIST := $(CHECKS_DIR)/netlist/a1.v
A1_CONE_REGISTERS := u_project.entry_word0 u_project.entry_word1 u_ingest.tone_gap u_regs.u_status.unit_inputs_first
A1_FLAG_REPORT := $(A1_LAYOUT)/reports/2_gap_flag.txt
a1_cone_options = $(foreach name,$(1),--register $(name)) $(foreach name,$(A1_CHANGED_NETS),--changed $(name)) \
	--rename $$(awk '$$1 == "spare" && $$3 ~ /^sdfrtp/ { print $$2 }' $(A1_FLAG_REPORT))=u_ingest.tone_gap
.PHONY: check_netlist_a1 check_equiv_a1 check_equiv_a1_layout check_equiv_a1_cones check_equiv_synth
.PHONY: check_equiv_a1_direct check_equiv_a1_bad_input check_equiv_a1_layout_bad_input
.PHONY: check_equiv_a1_cones_bad_input check_equiv_a1_cones_reach_bad_input check_equiv_synth_bad_input
check_netlist_a1:
	@mkdir -p $(dir $(A1_NETLIST))
	NETLIST_DEF=$(A1_FINAL).def NETLIST_OUT=$(A1_NETLIST) openroad -no_init -exit checks/write_netlist.tcl \
		> $(basename $(A1_NETLIST)).log 2>&1 || { tail -n 5 $(basename $(A1_NETLIST)).log; exit 1; }

check_equiv_a1:
	@status=0; \
	for part in check_equiv_a1_layout check_equiv_a1_cones check_equiv_synth; do \
		echo "$$part"; \
		$(MAKE) --no-print-directory $$part || status=1; \
	done; \
	exit $$status

check_equiv_a1_layout: check_netlist_a1
	tools/equiv_netlists.sh $(A1_REFERENCE) $(A1_NETLIST) $(CHECKS_DIR)/equiv_a1_layout

check_equiv_a1_cones: a1_rtl
	tools/equiv_cones.sh $(A1_REFERENCE) $(FLOW_DIR)/1_synth.v $(CHECKS_DIR)/equiv_a1_cones $(A1_DIR)/design.json \
		$(call a1_cone_options,$(A1_CONE_REGISTERS))

check_equiv_synth:
	tools/equiv.sh $(FLOW_DIR)/1_synth.v $(CHECKS_DIR)/equiv_synth $(SYNTH_STAGES)

# A1's routed netlist against the patched RTL in one job, which does not decide (kept for the record)
check_equiv_a1_direct: check_netlist_a1 a1_rtl
	tools/equiv.sh $(A1_NETLIST) $(CHECKS_DIR)/equiv_a1_direct $(SYNTH_STAGES) $(A1_DIR)/design.json

# Each part on a bad input, and the cone job with a register left out, all of which must fail
check_equiv_a1_bad_input: check_equiv_a1_layout_bad_input check_equiv_a1_cones_bad_input \
	check_equiv_a1_cones_reach_bad_input check_equiv_synth_bad_input

# A copy of A1's routed netlist whose bit-0 saturation mux has its two data inputs swapped
check_equiv_a1_layout_bad_input: check_netlist_a1
	@mkdir -p $(CHECKS_DIR)/equiv_a1_layout_bad_input
	perl -0pe 's/\.A0\(([^()]*)\),(\s*)\.A1\(([^()]*)\)(,\s*\.S\([^()]*\),\s*\.X\(a1_saturated_phase_0\))/.A0($$3),$$2.A1($$1)$$4/' \
		$(A1_NETLIST) > $(CHECKS_DIR)/equiv_a1_layout_bad_input/swapped.v
	! cmp -s $(A1_NETLIST) $(CHECKS_DIR)/equiv_a1_layout_bad_input/swapped.v
	! tools/equiv_netlists.sh $(A1_REFERENCE) $(CHECKS_DIR)/equiv_a1_layout_bad_input/swapped.v \
		$(CHECKS_DIR)/equiv_a1_layout_bad_input/run > $(CHECKS_DIR)/equiv_a1_layout_bad_input.log 2>&1
	grep -E "equivalence: exit [1-9] " $(CHECKS_DIR)/equiv_a1_layout_bad_input.log

# A copy of the reference whose flag clear mux has its two data inputs swapped
check_equiv_a1_cones_bad_input: a1_rtl
	@mkdir -p $(CHECKS_DIR)/equiv_a1_cones_bad_input
	perl -0pe 's/\.A0\(([^()]*)\),(\s*)\.A1\(([^()]*)\)(,\s*\.S\([^()]*\),\s*\.X\(a1_gap_next\))/.A0($$3),$$2.A1($$1)$$4/' \
		$(A1_REFERENCE) > $(CHECKS_DIR)/equiv_a1_cones_bad_input/swapped.v
	! cmp -s $(A1_REFERENCE) $(CHECKS_DIR)/equiv_a1_cones_bad_input/swapped.v
	! tools/equiv_cones.sh $(CHECKS_DIR)/equiv_a1_cones_bad_input/swapped.v $(FLOW_DIR)/1_synth.v \
		$(CHECKS_DIR)/equiv_a1_cones_bad_input/run $(A1_DIR)/design.json $(call a1_cone_options,$(A1_CONE_REGISTERS)) \
		> $(CHECKS_DIR)/equiv_a1_cones_bad_input.log 2>&1
	grep -E "equivalence: exit 1 " $(CHECKS_DIR)/equiv_a1_cones_bad_input.log

# The cone job without the status path's first input stage, which the flag reaches
check_equiv_a1_cones_reach_bad_input: a1_rtl
	! tools/equiv_cones.sh $(A1_REFERENCE) $(FLOW_DIR)/1_synth.v $(CHECKS_DIR)/equiv_a1_cones_reach_bad_input \
		$(A1_DIR)/design.json $(call a1_cone_options,$(filter-out u_regs.u_status.unit_inputs_first,$(A1_CONE_REGISTERS))) \
		> $(CHECKS_DIR)/equiv_a1_cones_reach_bad_input.log 2>&1
	grep -F "the change reaches 1 registers or outputs outside the cones: u_regs.u_status.unit_inputs_first[9]" \
		$(CHECKS_DIR)/equiv_a1_cones_reach_bad_input.log

# A0's synthesized netlist with its first nand2_1 turned into a nor2_1
check_equiv_synth_bad_input:
	@mkdir -p $(CHECKS_DIR)/equiv_synth_bad_input
	sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' $(FLOW_DIR)/1_synth.v > $(CHECKS_DIR)/equiv_synth_bad_input/changed.v
	! cmp -s $(FLOW_DIR)/1_synth.v $(CHECKS_DIR)/equiv_synth_bad_input/changed.v
	! tools/equiv.sh $(CHECKS_DIR)/equiv_synth_bad_input/changed.v $(CHECKS_DIR)/equiv_synth_bad_input/run $(SYNTH_STAGES) \
		> $(CHECKS_DIR)/equiv_synth_bad_input.log 2>&1
	grep -E "equivalence: exit [1-9] " $(CHECKS_DIR)/equiv_synth_bad_input.log

# Revision A1's own checks, on its final layout
.PHONY: checks_a1
checks_a1: check_a1_spares check_a1_nets check_equiv_a1

# Every net but those that A1's changes name keeps A0's wires and vias
.PHONY: check_a1_nets check_a1_nets_bad_input
check_a1_nets:
	@mkdir -p $(CHECKS_DIR)
	python3 checks/a1_nets.py $(FINAL).def $(A1_FINAL).def > $(CHECKS_DIR)/a1_nets.log 2>&1; \
		status=$$?; cat $(CHECKS_DIR)/a1_nets.log; exit $$status

# A0's layout against a copy of itself in which the first wire of one net starts a track further east
check_a1_nets_bad_input:
	@mkdir -p $(CHECKS_DIR)/a1_nets_bad_input
	perl -pe '$$nets = 1 if /^NETS /; $$net = $$1 if $$nets && /^\s*- (\S+)/; $$done = 1 if !$$done && $$nets && $$net !~ /spare|a1_/ && s/(\+ ROUTED met\d \( )(\d+)/$$1 . ($$2 + 460)/e' \
		$(FINAL).def > $(CHECKS_DIR)/a1_nets_bad_input/moved.def
	! cmp -s $(FINAL).def $(CHECKS_DIR)/a1_nets_bad_input/moved.def
	! python3 checks/a1_nets.py $(FINAL).def $(CHECKS_DIR)/a1_nets_bad_input/moved.def \
		> $(CHECKS_DIR)/a1_nets_bad_input.log 2>&1
	grep -E "FAIL: 1 nets that A1 does not change have other wires or vias" $(CHECKS_DIR)/a1_nets_bad_input.log

# Spare cells that revision A1 takes, counted between A0's final layout and A1's
A1_SPARE_LIMIT := 30
.PHONY: check_a1_spares check_a1_spares_bad_input
check_a1_spares:
	@mkdir -p $(CHECKS_DIR)
	python3 checks/a1_spares.py $(FINAL).def $(A1_FINAL).def $(CHECK_SPARE_MAP) $(A1_SPARE_LIMIT) \
		> $(CHECKS_DIR)/a1_spares.log 2>&1; status=$$?; cat $(CHECKS_DIR)/a1_spares.log; exit $$status

# A copy of the A1 layout in which the first two spare ties of the map drive nothing, so that
# their clusters' gates count as taken too
check_a1_spares_bad_input:
	@mkdir -p $(CHECKS_DIR)/a1_spares_bad_input
	ties=$$(awk '$$2 == "tie" && $$1 !~ /a1/ { print $$1 }' $(CHECK_SPARE_MAP) | head -n 2); \
		sed -E "$$(for tie in $$ties; do printf 's/ [(] %s LO [)]//;' $$tie; done)" $(A1_FINAL).def \
		> $(CHECKS_DIR)/a1_spares_bad_input/untied.def
	! python3 checks/a1_spares.py $(FINAL).def $(CHECKS_DIR)/a1_spares_bad_input/untied.def $(CHECK_SPARE_MAP) \
		$(A1_SPARE_LIMIT) > $(CHECKS_DIR)/a1_spares_bad_input.log 2>&1
	grep -E "FAIL: [0-9]+ spare gates taken, above the limit of $(A1_SPARE_LIMIT)" $(CHECKS_DIR)/a1_spares_bad_input.log

# Whole sign-off
# Rebuilds revision A0 to GDS and revision A1 from it, runs the sign-off command on each, then
# the project's own checks of both and the A0 to A1 XOR. Each runs even when one before it
# fails, and any failing fails the target. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_A1_CONFIG := signoff/akikiki_cmd_a1.toml
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: final a1 a1_reference a1_rtl
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/akikiki_cmd || status=1; \
	signoff run $(SIGNOFF_A1_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/akikiki_cmd_a1 || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) checks_a1 || status=1; \
	$(MAKE) xor || status=1; \
	exit $$status

# Layout picture of the final block, committed for the README
.PHONY: picture
picture: $(FINAL).def
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# Hand-off views
# GDS, abstract, timing views and parasitics at ss, tt and ff, netlists with and without supply
# pins, the constraints of each mode and a table of the pins by edge, of one routed revision
# under build/views/REVISION. The revision's DEF and GDS are read as they stand, by their full
# paths, so that the views never rebuild the layout. Revision A1's database comes from its ECO
# stage, and until it exists every A1 target stops and names the missing file.
VIEWS_DIR := build/views
A0_DEF ?= $(FINAL).def
A0_GDS ?= $(FINAL).gds
A1_DEF ?= build/a1/final/akikiki_cmd.def
A1_GDS ?= build/a1/final/akikiki_cmd.gds
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

.PHONY: views views_a0 views_a1 views_pins_bad_input

views: views_a0 views_a1

revision_input = $(if $(wildcard $(2)),$(abspath $(2)),no_$(1))

# Python with KLayout's module, on the layout's cores
klayout_python = taskset -c $(LAYOUT_CPUS) $(PYTHON_EXE)

# One layout session of the hand-off, with its log beside the views
views_run = mkdir -p $(1)/logs && $(2) $(call run_layout,$(3)) > $(1)/logs/$(4).log 2>&1 || \
	{ tail -n 20 $(1)/logs/$(4).log; exit 1; }

define revision_views
.PHONY: no_$(1)_def no_$(1)_gds
no_$(1)_def:
	@echo "views: revision $(2) has no routed DEF at $$($(2)_DEF); its ECO stage writes it, or set $(2)_DEF"; exit 1
no_$(1)_gds:
	@echo "views: revision $(2) has no GDS at $$($(2)_GDS); its ECO stage writes it, or set $(2)_GDS"; exit 1

$(1)_VIEWS := $(VIEWS_DIR)/$(1)
$(1)_DEF_INPUT = $$(call revision_input,$(1)_def,$$($(2)_DEF))
$(1)_GDS_INPUT = $$(call revision_input,$(1)_gds,$$($(2)_GDS))
$(1)_VIEW_FILES := $$(addprefix $(VIEWS_DIR)/$(1)/$(DESIGN_NAME), .gds .lef .v .pg.v \
	$$(foreach corner,$(VIEW_CORNERS),_$$(corner).lib _$$(corner).spef) $$(foreach mode,$(VIEW_MODES),_$$(mode).sdc))

$(VIEWS_DIR)/$(1)/$(DESIGN_NAME).gds: $$($(1)_GDS_INPUT)
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(1)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(1)/$(DESIGN_NAME).pg.v &: \
		$$($(1)_DEF_INPUT) flow/handoff_layout.tcl flow/common.tcl flow/settings.tcl $$(call layout_hooks,abstract_options) $(VIEW_FILES)
	$$(call views_run,$$(@D),HANDOFF_DEF=$$< HANDOFF_DIR=$$(@D),flow/handoff_layout.tcl,layout)

# Each corner's parasitics and timing view come from a session of its own.
$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_%.lib $(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_%.spef: \
		$$($(1)_DEF_INPUT) flow/handoff_corner.tcl flow/settings.tcl constraints/func.sdc $(VIEW_FILES)
	$$(call views_run,$$(@D),HANDOFF_DEF=$$< HANDOFF_DIR=$$(@D) HANDOFF_CORNER=$$*,flow/handoff_corner.tcl,corner_$$*)

$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_%.sdc: $$($(1)_DEF_INPUT) flow/handoff_sdc.tcl flow/common.tcl constraints/%.sdc \
		$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_ss.spef $(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_ff.spef
	$$(call views_run,$$(@D),HANDOFF_DEF=$$< HANDOFF_DIR=$$(@D) HANDOFF_MODE=$$*,flow/handoff_sdc.tcl,sdc_$$*)

# Pins of the abstract and the timing views against the ports of the GDS and the netlists
$(VIEWS_DIR)/$(1)/pins.txt: checks/views_pins.py $$($(1)_VIEW_FILES)
	$$(klayout_python) checks/views_pins.py --lef $$(filter %.lef,$$^) --liberty $$(filter %.lib,$$^) \
		--gds $$(filter %.gds,$$^) --netlist $$(filter %/$(DESIGN_NAME).v,$$^) --netlist-pg $$(filter %.pg.v,$$^) \
		> $$@ || { cat $$@; exit 1; }
	cat $$@

# Pins by edge and layer, and the supply straps, for the integration notes
$(VIEWS_DIR)/$(1)/pins_by_edge.rst: $$($(1)_DEF_INPUT) flow/pin_table.py
	@mkdir -p $$(@D)
	python3 flow/pin_table.py $$< > $$@

views_$(1): $$($(1)_DEF_INPUT) $$($(1)_GDS_INPUT) $$($(1)_VIEW_FILES) $(VIEWS_DIR)/$(1)/pins.txt $(VIEWS_DIR)/$(1)/pins_by_edge.rst
endef

DESIGN_NAME := akikiki_cmd
$(eval $(call revision_views,a0,A0))
$(eval $(call revision_views,a1,A1))

# A copy of A0's abstract in which scan_in[15] is called scan_in[16]
views_pins_bad_input: views_a0
	@mkdir -p $(VIEWS_DIR)/pins_bad_input
	sed 's/^\( *\(PIN\|END\) scan_in\)\[15\]/\1[16]/' $(a0_VIEWS)/$(DESIGN_NAME).lef > $(VIEWS_DIR)/pins_bad_input/$(DESIGN_NAME).lef
	! cmp -s $(a0_VIEWS)/$(DESIGN_NAME).lef $(VIEWS_DIR)/pins_bad_input/$(DESIGN_NAME).lef
	! $(klayout_python) checks/views_pins.py --lef $(VIEWS_DIR)/pins_bad_input/$(DESIGN_NAME).lef \
		--liberty $(filter %.lib,$(a0_VIEW_FILES)) --gds $(a0_VIEWS)/$(DESIGN_NAME).gds \
		--netlist $(a0_VIEWS)/$(DESIGN_NAME).v --netlist-pg $(a0_VIEWS)/$(DESIGN_NAME).pg.v \
		> $(VIEWS_DIR)/pins_bad_input/pins.txt 2>&1
	grep "PINS FAIL: signal pins: 1 in LEF but not in GDS labels, such as \['scan_in\[16\]'\]" $(VIEWS_DIR)/pins_bad_input/pins.txt

# Spare map
# Every spare cell of A0 with its place, and each spare flop's clock leaf and chain position
# from the chain report of the build. For A1, the spares that each change took into use,
# against A0's map or the map that SPARE_REFERENCE names.
SPARE_CHAINS ?= $(CHECK_CHAINS)
.PHONY: spare_map spare_map_a1 no_spare_chains

no_spare_chains:
	@echo "spare map: no scan chain report at $(SPARE_CHAINS); the flow writes it at its scan chain stage, or set SPARE_CHAINS"; exit 1

$(VIEWS_DIR)/a0/spare_map.txt: $(a0_DEF_INPUT) $(call revision_input,spare_chains,$(SPARE_CHAINS)) flow/spare_map.tcl flow/common.tcl $(VIEW_FILES)
	$(call views_run,$(@D),SPARE_DEF=$< SPARE_CHAINS=$(word 2,$^) SPARE_OUT=$@,flow/spare_map.tcl,spare_map)
	grep "^# [0-9]* gates" $@

SPARE_REFERENCE ?= $(VIEWS_DIR)/a0/spare_map.txt
$(VIEWS_DIR)/a1/spare_map.txt: $(a1_DEF_INPUT) $(SPARE_REFERENCE) flow/spare_map.tcl flow/common.tcl $(VIEW_FILES)
	$(call views_run,$(@D),SPARE_DEF=$< SPARE_REFERENCE=$(SPARE_REFERENCE) SPARE_OUT=$@,flow/spare_map.tcl,spare_map)
	grep "^# change" $@

spare_map: $(VIEWS_DIR)/a0/spare_map.txt
spare_map_a1: $(VIEWS_DIR)/a1/spare_map.txt

# Paths between the clocks
# Worst setup and hold slack of the paths from clk_core to s_axi_aclk and back, at ss and ff, on
# the parasitics of each revision's whole sign-off (make signoff writes them); the integration
# notes derive the allowed skew between the two clock pins from them.
.PHONY: cross_domain cross_domain_a0 cross_domain_a1
CROSS_CORNERS := ss:ss_100C_1v60 ff:ff_n40C_1v95

define revision_cross
$(VIEWS_DIR)/$(1)/cross_domain_$(3).txt: $$($(1)_DEF_INPUT) flow/cross_domain_slack.tcl flow/settings.tcl \
		constraints/func.sdc $(VIEW_FILES)
	@test -f build/signoff/$(2)/parasitics/$(4).spef || \
		{ echo "cross domain: no build/signoff/$(2)/parasitics/$(4).spef; make signoff writes it"; exit 1; }
	$$(call views_run,$$(@D),CROSS_DEF=$$< CROSS_SPEF=build/signoff/$(2)/parasitics/$(4).spef \
		CROSS_CORNER=$(3) CROSS_OUT=$$@,flow/cross_domain_slack.tcl,cross_domain_$(3))
	cat $$@

cross_domain_$(1): $(VIEWS_DIR)/$(1)/cross_domain_$(3).txt
endef

$(foreach corner,$(CROSS_CORNERS),$(eval $(call revision_cross,a0,akikiki_cmd,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))))))
$(foreach corner,$(CROSS_CORNERS),$(eval $(call revision_cross,a1,akikiki_cmd_a1,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))))))

cross_domain: cross_domain_a0 cross_domain_a1

# A0 to A1 XOR
# Every layer through li1 must be equal, and the layers above li1 that differ are listed.
XOR_DIR := $(VIEWS_DIR)/xor
.PHONY: xor xor_bad_input

xor: $(call revision_input,a0_gds,$(A0_GDS)) $(call revision_input,a1_gds,$(A1_GDS)) checks/xor_a1.py
	$(klayout_python) checks/xor_a1.py $(abspath $(A0_GDS)) $(abspath $(A1_GDS)) $(XOR_DIR)/a0_a1

# A copy of A0's GDS with its westmost inv_2 moved east by one site
xor_bad_input: $(call revision_input,a0_gds,$(A0_GDS)) checks/xor_a1.py
	@mkdir -p $(XOR_DIR)/bad_input
	$(klayout_python) checks/xor_a1.py --move-one-cell $< $(XOR_DIR)/bad_input/moved.gds
	! $(klayout_python) checks/xor_a1.py $< $(XOR_DIR)/bad_input/moved.gds $(XOR_DIR)/bad_input \
		> $(XOR_DIR)/bad_input.log 2>&1
	grep "XOR FAIL: li1.drawing (67/20) differs" $(XOR_DIR)/bad_input.log

# The A1 half of the spare map on a trial revision: A0 with two spare mux2 in front of output
# data bits, and a spare inverter and the spare flop beside ingest, connected but not routed
.PHONY: spare_map_trial
spare_map_trial: $(a0_DEF_INPUT) $(VIEWS_DIR)/a0/spare_map.txt tests/spares/a1_trial.tcl flow/spare_map.tcl
	$(call views_run,$(VIEWS_DIR)/a1_trial,TRIAL_DEF=$< TRIAL_OUT=$(VIEWS_DIR)/a1_trial/$(DESIGN_NAME).def,tests/spares/a1_trial.tcl,trial)
	$(call views_run,$(VIEWS_DIR)/a1_trial,SPARE_DEF=$(VIEWS_DIR)/a1_trial/$(DESIGN_NAME).def SPARE_REFERENCE=$(VIEWS_DIR)/a0/spare_map.txt \
		SPARE_OUT=$(VIEWS_DIR)/a1_trial/spare_map.txt,flow/spare_map.tcl,spare_map)
	grep "^# 4 spare cells in 2 changes" $(VIEWS_DIR)/a1_trial/spare_map.txt
	grep "^# change" $(VIEWS_DIR)/a1_trial/spare_map.txt

include eco/a1.mk
include tb/invariants.mk

# Crossing list of the middle row by unit, from the RTL's top level, for the specification's
# Floorplan section
.PHONY: crossing_list
crossing_list: $(RTL)
	@mkdir -p build/crossing_list
	yosys -q -p "read_verilog -lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v; \
		read_verilog -lib $(wildcard tb/models/sky130_sram_*.v); read_slang $(RTL) --top akikiki_cmd --keep-hierarchy; \
		hierarchy -top akikiki_cmd; proc; write_json build/crossing_list/top.json" > build/crossing_list/yosys.log 2>&1 || \
		{ tail -n 5 build/crossing_list/yosys.log; exit 1; }
	python3 flow/crossing_list.py build/crossing_list/top.json
