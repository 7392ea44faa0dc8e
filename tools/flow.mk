# Synthesis by gatesyn, layout stages by laypnr

SYNTHESIS := gatesyn
LAYOUT := laypnr

# Layout runs take eight threads, pinned to as many cores.
LAYOUT_CPUS ?= 0-7
run_layout = taskset -c $(LAYOUT_CPUS) $(LAYOUT) -exit $(1)

$(FLOW_DIR)/1_synth.v: $(call content,tools/synth.tcl flow/settings.tcl constraints/func.sdc $(RTL) $(VIEW_FILES))
	$(call timed,1_synth,$(SYNTHESIS) tools/synth.tcl $@ $(RTL))

# Commands of the layout tool's own, sourced by the flow's runner_hook
# A stage depends on the hooks that it names, so that a hook's edit restarts the flow there.
layout_hooks = $(foreach name,$(1),$(wildcard tools/layout/$(name).tcl))
