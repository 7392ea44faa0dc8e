# Synthesis by gatesyn, layout stages by laypnr

SYNTHESIS := gatesyn
LAYOUT := laypnr

run_layout = $(LAYOUT) -exit $(1)

$(FLOW_DIR)/1_synth.v: $(call content,tools/synth.tcl flow/settings.tcl constraints/func.sdc $(RTL) $(VIEW_FILES))
	$(call timed,1_synth,$(SYNTHESIS) tools/synth.tcl $@ $(RTL))
