# The top's settings for the global route stage (flow/global_route.tcl)
# They stand apart from flow/kvg_top.backend.tcl, which the tree stage reads too.
#
# The settings below are the sixth run's, taken only with TOP_SPAN_RULE=1 on make's command line. Its
# detailed route was stopped in its first pass, which ran five times slower than without them, so the
# flow builds the top without them until that route is judged (runs/kvg_top_closure.rst, "Spans on a
# rule of their own").
if {![info exists ::env(TOP_SPAN_RULE)] || !$::env(TOP_SPAN_RULE)} return

# Nets across a partition (flow/spans.tcl) on a rule of twice the least spacing on M6, which keeps the
# tracks beside each of them free. 806 nets cross u_part0, and at two tracks each they take 1,612 of
# the 1,996 M6 tracks that the straps leave over a partition.
set span_rule_name partition_span
set span_rule_spacing {M1:M5 *1 M6:M6 *2 M7:M9 *1}

# No M2 to M4 along the partitions' north edges, above their abstracts' obstructions (0.61 um free)
set strip_layers {M2 M3 M4}
set strip_depth 0.6

# Slew and capacitance repair at global route with margins, on every net but the spans: the estimate
# gives M6 0.176 fF/um where a bus wire between two neighbours extracts at about 0.26 fF/um, and on the
# fifth run's route the scan enable trees of u_intake and u_window (71 and 49 loads) read up to 414 ps
# at SS after the repair had found them within the limit.
set route_slew_margin 30
set route_cap_margin 20

# The global router's M6 capacity is the back-end settings' (flow/kvg_top.backend.tcl): it plans the
# spans at one track each (flow/global_route.tcl), and the detailed router spreads them over the tracks.
