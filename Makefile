# Akikiki-CMD build

include flow/config.mk
export FLOW_RUN_DIR := $(FLOW_DIR)

.PHONY: all synth floorplan place check_floorplan check_floorplan_bad_input early clean_flow FORCE
.SECONDARY:
.DELETE_ON_ERROR:

all: place

# Content stamps
# A stage depends on the stamps of its inputs, and a stamp is rewritten only when the sum of
# its file changes, so an edit that leaves a file as it was rebuilds nothing behind it.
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

$(FLOW_DIR)/3_1_global_place.odb: $(call content,flow/global_place.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/2_5_taps.odb)
	$(call timed,3_1_global_place,$(call run_layout,flow/global_place.tcl))

$(FLOW_DIR)/3_2_spares.odb: $(call content,flow/spares.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/3_1_global_place.odb)
	$(call timed,3_2_spares,$(call run_layout,flow/spares.tcl))

$(FLOW_DIR)/3_3_scan_chains.odb: $(call content,flow/scan_chains.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/3_2_spares.odb)
	$(call timed,3_3_scan_chains,$(call run_layout,flow/scan_chains.tcl))

$(FLOW_DIR)/3_4_place.odb: $(call content,flow/detail_place.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/3_3_scan_chains.odb)
	$(call timed,3_4_place,$(call run_layout,flow/detail_place.tcl))

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_5_taps.odb
place: $(FLOW_DIR)/3_4_place.odb

# Floorplan and scan targets on the placed design
check_floorplan: $(FLOW_DIR)/3_4_place.odb
	openroad -no_init -exit flow/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan.log 2>&1 || \
		{ grep -E "FAIL|Error" $(FLOW_DIR)/logs/check_floorplan.log; exit 1; }
	grep -E "^ok:|passed" $(FLOW_DIR)/logs/check_floorplan.log

# The same check on a copy of the placed DEF with COV4 turned to R0, which it must refuse
check_floorplan_bad_input: $(FLOW_DIR)/3_4_place.odb
	sed '/- [^ ]*cov[^ ]*4[^ ]* sky130_sram_2kbyte/s/) FS ;/) N ;/' $(FLOW_DIR)/3_4_place.def > $(FLOW_DIR)/flipped.def
	! CHECK_DEF=$(FLOW_DIR)/flipped.def openroad -no_init -exit flow/check_floorplan.tcl \
		> $(FLOW_DIR)/logs/check_floorplan_bad_input.log 2>&1
	grep "FAIL: bank cov4 .* is R0, its row wants MX" $(FLOW_DIR)/logs/check_floorplan_bad_input.log

early: $(FLOW_DIR)/3_4_place.odb
	signoff run signoff/akikiki_cmd.toml --early $(FLOW_DIR)/3_4_place.def --out $(FLOW_DIR)/signoff_early

clean_flow:
	rm -rf $(FLOW_DIR)

# Landing checks
# The bench, its cases and the model come first, then the flow through placement with the early
# sign-off and the floorplan check on the placed design.
SIGNOFF_CONFIG := signoff/akikiki_cmd.toml
CHECK_DIR := build/check

.PHONY: test model_check function
model_check:
	python3 model/test_model.py

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/function

test: model_check function place check_floorplan early
