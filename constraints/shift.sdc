# ==============================================================================
# shift.sdc
# Scan shift mode constraints
# ==============================================================================

source constraints/clocks_shift.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode: the clock muxes pass scan_clk to every flop and clock gate.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------
source constraints/scan.sdc

# ------------------------------------------------------------------------------
# Exceptions
# ------------------------------------------------------------------------------
source constraints/resets.sdc

set functional_inputs  [get_ports {phy_data[*] phy_sync_header[*] phy_valid[*] rec_ready ts_gray[*] ring_in_*}]
set functional_outputs [get_ports {rec_data[*] rec_valid ring_out_*}]

# Every flop takes SI during shift, so no functional input is sampled. Their
# wires are only bounded, by the scan_clk period.
set_max_delay -ignore_clock_latency 10000 -from $functional_inputs
# Functional inputs are not sampled during shift and have no hold relation.
set_false_path -hold -from $functional_inputs

# The functional outputs have no defined value during shift. Their wires are
# only bounded, by the scan_clk period.
set_max_delay -ignore_clock_latency 10000 -to $functional_outputs
# Functional outputs are not sampled during shift and have no hold relation.
set_false_path -hold -to $functional_outputs

# Every scan register takes SI while scan_en is high, so a path that ends on a
# scan register's D pin is not captured in this mode. Such paths cross between
# clock trees that are only balanced in functional mode, and their hold is not
# needed. Setup stays bounded by the scan_clk period. The scan flush check
# proves on the netlist that every SE pin hangs on scan_en through buffers
# alone.
set scan_data_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == D"]
set_false_path -hold -to $scan_data_pins
