# ============================================================================
# pcie_rx_tile.toml
# Sign-off configuration of the receive decode tile
# ============================================================================

include = "signoff/pcie_rx_tile.limits.toml"
design = "design.json"
patience = 4

# An earlier database can be judged with -D stage=4_cts (or 5_1_grt)
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/pcie_rx_tile/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/pcie_rx_tile/base/$stage.odb"
gds   = "build/flow/results/asap7/pcie_rx_tile/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to another"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n", "ring_rst_n"]
to = ["u_core_reset.release_n", "u_fab_reset.release_n", "u_ring_reset.release_n"]
reason = "each asynchronous reset is released through its own domain's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_record_fifo.write_gray", "u_record_fifo.write_pointer[7]", "u_record_fifo.release_gray", "u_record_fifo.u_core_handshake.request", "u_record_fifo.u_core_handshake.acknowledge", "u_record_fifo.u_fab_handshake.request", "u_record_fifo.u_fab_handshake.acknowledge", "u_register_ring.request", "u_register_ring.acknowledge", "u_register_ring.needs_config", "u_timebase_sync.captured"]
reason = "Gray-coded FIFO pointers (the pointer's top bit is its Gray code's top bit), reset handshakes, ring request and acknowledge levels and the captured timebase, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_register_ring.running"]
reason = "running is held low while the core domain is in reset, and reaches the ring domain only through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.payload_op", "u_register_ring.payload_word", "u_register_ring.payload_config"]
reason = "held while request is high; the core reads them only after its synchronized copy of request rises"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.snapshot"]
reason = "held while acknowledge is high; the ring reads it only after its synchronized copy of acknowledge rises"
