name,figure,value
pcie_rx_tile,bench_throughput_bytes_per_cycle,32
pcie_rx_tile,cell_area_um2,19363.5
pcie_rx_tile,core_area_um2,37074
pcie_rx_tile,die_area_um2,38763.4
pcie_rx_tile,excepted_endpoints,25922
pcie_rx_tile,exceptions,30
pcie_rx_tile,hold_slack_ns,-0.075834
pcie_rx_tile,max_delays_ns,11.909
pcie_rx_tile,period_ns,1
pcie_rx_tile,power_mw,181.892
pcie_rx_tile,setup_slack_ns,-0.001571
pcie_rx_tile,synth_cells,125042
pcie_rx_tile,timed_endpoints,90154
pcie_rx_tile,wire_length_um,750686
