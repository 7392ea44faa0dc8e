# Revision A1
# The frozen RTL and design description stay as they are, so make still rebuilds A0. A1's RTL
# is a copy in build/a1 with the patches of eco/ applied, and its design description names
# that copy and runs the bench with A1's results.
A1_DIR := build/a1
A1_RTL_PATCHES := eco/a1_saturation.patch eco/a1_tone_gap.patch
A1_PATCHES := $(A1_RTL_PATCHES) eco/a1_design.patch

# Nets that the RTL patches add or give another function, as the RTL reference names them. The
# equivalence cones must hold every register that they reach.
A1_CHANGED_NETS := u_project.phase_saturated u_project.phase_field u_ingest.tone_gap u_ingest.tone_gap_held \
	u_ingest.tone_gap_next u_ingest.status_reserved status_reserved
BENCH_DIR := build/bench

.PHONY: a1_rtl bench_a0 bench_a1 bench_revisions_crossed bench_a1_bad_input

a1_rtl: $(A1_DIR)/design.json

# The copy is remade, and synthesized again, only when the content of the RTL, the design
# description or a patch changes.
A1_RTL := $(patsubst rtl/%,$(A1_DIR)/rtl/%,$(RTL))
$(A1_DIR)/design.json $(A1_RTL) &: $(call content,$(RTL) design.json $(A1_PATCHES))
	rm -rf $(A1_DIR)/rtl $(A1_DIR)/patched
	mkdir -p $(A1_DIR)/patched
	cp -r rtl design.json $(A1_DIR)/patched/
	for file in $(A1_PATCHES); do \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $(A1_DIR)/patched < $$file || exit 1; \
	done
	mv $(A1_DIR)/patched/rtl $(A1_DIR)/rtl
	mv $(A1_DIR)/patched/design.json $(A1_DIR)/design.json
	rm -rf $(A1_DIR)/patched

$(A1_SYNTH): $(call content,$(A1_DIR)/design.json $(A1_RTL))

# Top-level bench in the simulator without sign-off: A0's RTL with A0's results, A1's with A1's
bench_a0:
	tb/run_bench.sh design.json $(BENCH_DIR)/a0

bench_a1: $(A1_DIR)/design.json
	tb/run_bench.sh $(A1_DIR)/design.json $(BENCH_DIR)/a1

# Each revision's RTL against the other's results, in the runs whose results differ and in
# each part of the gaps run alone. Every run must fail, which shows that each check tells the
# revisions apart.
A1_CROSSED_RUNS := test=gaps test=gaps,+gaps_part=sweep test=gaps,+gaps_part=strobes \
	test=gaps,+gaps_part=resets test=backpressure test=tones test=kinds

crossed_runs = set --; for run in $(A1_CROSSED_RUNS); do set -- "$$@" "+revision=$(1) +$$(echo $$run | tr , ' ')"; done

bench_revisions_crossed: $(A1_DIR)/design.json
	@mkdir -p $(BENCH_DIR)
	$(call crossed_runs,a1); \
		! tb/run_bench.sh design.json $(BENCH_DIR)/a0_rtl_a1_results "$$@" > $(BENCH_DIR)/a0_rtl_a1_results.log 2>&1
	grep -E '^\+|^bench runs' $(BENCH_DIR)/a0_rtl_a1_results.log
	test "$$(grep -c ': FAIL' $(BENCH_DIR)/a0_rtl_a1_results.log)" -eq $(words $(A1_CROSSED_RUNS))
	$(call crossed_runs,a0); \
		! tb/run_bench.sh $(A1_DIR)/design.json $(BENCH_DIR)/a1_rtl_a0_results "$$@" > $(BENCH_DIR)/a1_rtl_a0_results.log 2>&1
	grep -E '^\+|^bench runs' $(BENCH_DIR)/a1_rtl_a0_results.log
	test "$$(grep -c ': FAIL' $(BENCH_DIR)/a1_rtl_a0_results.log)" -eq $(words $(A1_CROSSED_RUNS))

# Copies of A1's RTL with a flag that a clear beats in the cycle they meet, with a flag that a
# core reset leaves set, and with bit 15 of the saturated phase taken from bit 15 of the sum.
# A run must refuse each.
A1_BAD_DIR := $(BENCH_DIR)/a1_bad_input

define a1_bad_copy
	rm -rf $(A1_BAD_DIR)/$(1)
	mkdir -p $(A1_BAD_DIR)/$(1)
	cp -r $(A1_DIR)/rtl $(A1_BAD_DIR)/$(1)/rtl
	perl -0pi -e '$(3)' $(A1_BAD_DIR)/$(1)/rtl/$(2)
	! cmp -s $(A1_DIR)/rtl/$(2) $(A1_BAD_DIR)/$(1)/rtl/$(2)
	sed 's#"$(A1_DIR)/rtl/#"$(A1_BAD_DIR)/$(1)/rtl/#' $(A1_DIR)/design.json > $(A1_BAD_DIR)/$(1)/design.json
	! tb/run_bench.sh $(A1_BAD_DIR)/$(1)/design.json $(A1_BAD_DIR)/$(1)/run "+revision=a1 $(4)" \
		> $(A1_BAD_DIR)/$(1).log 2>&1
	grep -E '^\+' $(A1_BAD_DIR)/$(1).log
	grep -E '$(5)' $(A1_BAD_DIR)/$(1).log
endef

bench_a1_bad_input: $(A1_DIR)/design.json
	$(call a1_bad_copy,clear_wins,cmd_ingest.sv,s/clear_reserved_buffered \? event_mismatch :/clear_reserved_buffered ? 1\x27b0 :/,+test=gaps +gaps_part=sweep,STATUS bit 7 reads 0 and MISMATCHES 1)
	$(call a1_bad_copy,no_core_reset,cmd_ingest.sv,s/tone_gap <= 1.b0;/tone_gap <= tone_gap;/,+test=gaps +gaps_part=resets,STATUS reads 00000081 after the init sweep)
	$(call a1_bad_copy,sign_from_bit_15,cmd_project.sv,s/phase_saturated\[15\] = queue_value\[0\]\[25\]/phase_saturated[15] = queue_value[0][15]/,+test=backpressure,first mismatch at word .*expected [0-9a-f]+ .start 0. tone [0-9]+. missing 0. phase 32767)
