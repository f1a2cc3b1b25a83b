# The top's settings for the repair on the routed database (flow/route_repair.tcl)

# At the top's global route, 843 paths missed setup by more than the margin, so the SLVT swaps go over
# more of the worst paths than the 40 of flow/kvg_top.backend.tcl.
set eco_swap_paths 300

# Each round takes the worst paths of up to 200 endpoints, and swaps their registers and clock gates too
# (flow/route_repair.tcl): on the fifth run's repair the swaps stopped after 110 cells at a path with no
# combinational cell left to swap, from an LVT flop into an RVT clock gate, with 143 endpoints under
# the margin.
set eco_swap_endpoints 200
set eco_swap_sequential 1

# Rounds that take out hold delay cells on failing setup paths where hold allows (flow/hold_unchain.tcl).
# On the global route of commit 9a3f720 six rounds took out 107 cells and setup TNS went from -12,368 to
# -8,707 ps at SS, with hold unchanged at -11.3 ps at FF.
set eco_unchain_rounds 6

# The incremental route of the repaired nets ran 32 and 35 minutes in its maze passes on the routed top,
# with 1,254 nets open, and was stopped both times, so its congestion passes are bounded, and the
# detailed route clears what overflow is left (flow/route_repair.tcl).
set eco_congestion_iterations 5

# The clock nets that the repair leaves alone are not held without guides through its detailed route.
# Held so, the router drew other wires over theirs: the fifth run's repaired top had LVS shorts from
# clknet_region_2, clknet_pad_region_2_3 and clknet_trunk_channel_1 to channel repeater wires, with 0
# markers in the router's own check. They keep their guides and rule, and one that the route leaves open
# is routed again (flow/wires.tcl).
set eco_keep_clock_wires 0

# With their guides and rule kept, the route stalled at 488 markers over nine passes, 165 of them clock
# wires against the rails at their pins on M1 and M2, checked against the rule's doubled spacing, which the route that
# drew them had met without it there. The clock nets keep their guides and go off their rule while the
# router runs (flow/route_repair.tcl).
set eco_lift_clock_rules 1

# Slew and capacitance repair on the routed top, on the nets that miss a limit and do not cross a
# partition (flow/spans.tcl). With the spans in it, on the fifth run's route, the repair's 981 new cells
# were legalized up to 108 um from where it put them, and u_distributor/req_row_valid[11] then took
# 1,819 ps through four BUFx16f long-wire buffers and missed setup by 1,055 ps, against -86.5 ps before.
set eco_repair_design 1
