name,figure,value
pcie_rx_tile,bench_throughput_bytes_per_cycle,32
pcie_rx_tile,cell_area_um2,19454.3
pcie_rx_tile,core_area_um2,37074
pcie_rx_tile,die_area_um2,38763.4
pcie_rx_tile,excepted_endpoints,26442
pcie_rx_tile,exceptions,31
pcie_rx_tile,hold_slack_ns,0.004017
pcie_rx_tile,max_delays_ns,11.909
pcie_rx_tile,period_ns,1
pcie_rx_tile,power_mw,191.224
pcie_rx_tile,setup_slack_ns,0.001306
pcie_rx_tile,synth_cells,131901
pcie_rx_tile,timed_endpoints,92195
pcie_rx_tile,wire_length_um,810280
pcie_rx_tile-eco,bench_throughput_bytes_per_cycle,32
pcie_rx_tile-eco,cell_area_um2,18577.2
pcie_rx_tile-eco,core_area_um2,37074
pcie_rx_tile-eco,die_area_um2,38763.4
pcie_rx_tile-eco,excepted_endpoints,25896
pcie_rx_tile-eco,exceptions,31
pcie_rx_tile-eco,hold_slack_ns,0.005047
pcie_rx_tile-eco,max_delays_ns,11.909
pcie_rx_tile-eco,period_ns,1
pcie_rx_tile-eco,power_mw,189.8
pcie_rx_tile-eco,setup_slack_ns,0.008481
pcie_rx_tile-eco,synth_cells,124583
pcie_rx_tile-eco,timed_endpoints,90052
pcie_rx_tile-eco,wire_length_um,775139
