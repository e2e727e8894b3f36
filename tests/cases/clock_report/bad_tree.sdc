# ==============================================================================
# bad_tree.sdc
# Clocks of the small block with a poor tree
# ==============================================================================

create_clock -name core_clk -period 1000  [get_ports core_clk]
create_clock -name fab_clk  -period 909   [get_ports fab_clk]
create_clock -name ts_clk   -period 4000  [get_ports ts_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]
