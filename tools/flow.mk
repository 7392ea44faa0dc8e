# Synthesis by gatesyn, layout stages by laypnr

SYNTHESIS := gatesyn
LAYOUT := laypnr

# Layout runs take eight threads, pinned to as many cores.
LAYOUT_CPUS ?= 0-7
run_layout = taskset -c $(LAYOUT_CPUS) $(LAYOUT) -exit $(1)

# Synthesis also writes its inner stages beside the netlist, the equivalence job's hints.
SYNTH_STAGES := $(FLOW_DIR)/1_synth_stages

$(FLOW_DIR)/1_synth.v: $(call content,tools/synth.tcl flow/settings.tcl constraints/func.sdc $(RTL) $(VIEW_FILES))
	$(call timed,1_synth,$(SYNTHESIS) tools/synth.tcl $@ $(RTL))

# Commands of the layout tool's own, sourced by the flow's runner_hook
# A stage depends on the hooks that it names, so that a hook's edit restarts the flow there.
layout_hooks = $(foreach name,$(1),$(wildcard tools/layout/$(name).tcl))

# Revision A1's RTL (the patched copy in build/a1), synthesized by the same script for sign-off's
# comparison with A1's routed netlist. The tie cell that A1 removes from ingest is reported
# missing by the script's dont_touch list, as a warning.
A1_SYNTH := build/a1/synth/akikiki_cmd.v
a1_rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' build/a1/design.json)
# The patched copy's own files are added to the prerequisites in eco/a1.mk.
$(A1_SYNTH): $(call content,tools/synth.tcl flow/settings.tcl constraints/func.sdc $(VIEW_FILES))
	@mkdir -p $(@D)
	$(call timed,a1_synth,$(SYNTHESIS) tools/synth.tcl $@ $(a1_rtl_files))

.PHONY: a1_synth
a1_synth: $(A1_SYNTH)
