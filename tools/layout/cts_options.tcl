# Clock tree options of the layout tool
# The slew aim at the registers keeps the leaf clusters small enough for 150 ps at the typical
# corner, and the skew bound stops the tool from spending skew on timing.
lappend cts_options -max_slew 0.2 -max_skew 0.4

# The tree's cells drive at most half their load limit, so that the longer routed nets still
# leave their edges sharp.
lappend cts_options -sink_buffer_max_cap_derate 0.5
