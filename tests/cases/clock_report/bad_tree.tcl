# ==============================================================================
# bad_tree.tcl
# Small placed block with a poor clock tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Block and rows
# ------------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef} {
  read_lef $platform/lef/$lef
}

set db    [ord::get_db]
set chip  [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip bad_tree]
set dbu   [$block getDbUnitsPerMicron]

$block setDieArea [odb::Rect x 0 0 [expr {round(64.8 * $dbu)}] [expr {round(54.0 * $dbu)}]]
# The block is built here rather than read, so the tools are told of it
# before rows and pins go in.
ord::design_created
make_rows -core_area {2.16 2.16 62.64 51.84} -site asap7sc7p5t
foreach layer {M4 M5} {
  make_tracks $layer -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
proc net {name} {
  set found [$::block findNet $name]
  if {$found eq "NULL"} {
    set found [odb::dbNet_create $::block $name]
  }
  return $found
}

proc port {name direction} {
  set term [odb::dbBTerm_create [net $name] $name]
  $term setIoType $direction
}

proc cell {master name x y pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  dict for {pin signal} $pins {
    [$inst findITerm $pin] connect [net $signal]
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

foreach name {core_clk fab_clk ts_clk ring_clk d_in} {
  port $name INPUT
}
port q_out OUTPUT

# core_clk reaches its registers through a long SLVT chain, and one register
# and the RAM read clock hang five and eight buffers further on.
set previous core_clk
for {set stage 0} {$stage < 24} {incr stage} {
  cell BUFx2_ASAP7_75t_SL core_chain_$stage [expr {4.0 + 2.0 * $stage}] 4.32 \
    [dict create A $previous Y core_clock_$stage]
  set previous core_clock_$stage
}
set core_leaf $previous
foreach {branch length} {core_late 5 ram_read 8} {
  set previous $core_leaf
  for {set stage 0} {$stage < $length} {incr stage} {
    cell BUFx2_ASAP7_75t_SL ${branch}_$stage [expr {10.0 + 2.0 * $stage}] 12.96 \
      [dict create A $previous Y ${branch}_clock_$stage]
    set previous ${branch}_clock_$stage
  }
}

set previous fab_clk
for {set stage 0} {$stage < 3} {incr stage} {
  cell BUFx4_ASAP7_75t_SL fab_chain_$stage [expr {30.0 + 2.0 * $stage}] 47.52 \
    [dict create A $previous Y fab_clock_$stage]
  set previous fab_clock_$stage
}
set fab_leaf $previous

# Registers, RAM and hold buffers. The buffers take the names that hold repair
# gives its own, and the RAM takes a deskew RAM's escaped name as a database
# read from Verilog has it.
cell DFFHQNx1_ASAP7_75t_L core_first  10.0 21.6 [dict create CLK $core_leaf D d_in QN launch]
cell DFFHQNx1_ASAP7_75t_L core_second 20.0 21.6 [dict create CLK $core_leaf D held QN loop]
cell DFFHQNx1_ASAP7_75t_L core_third  30.0 21.6 [dict create CLK core_late_clock_4 D loop QN ram_address]
cell DFFHQNx1_ASAP7_75t_L u_framer/token_loop_tag_reg 20.0 28.08 \
  [dict create CLK $core_leaf D loop QN tag]
cell DFFHQNx1_ASAP7_75t_L core_capture 36.0 28.08 [dict create CLK $core_leaf D ram_data QN capture]

set previous launch
for {set stage 1} {$stage <= 12} {incr stage} {
  cell BUFx2_ASAP7_75t_L hold$stage [expr {11.0 + 0.6 * $stage}] 25.92 \
    [dict create A $previous Y hold_net_$stage]
  set previous hold_net_$stage
}
cell BUFx2_ASAP7_75t_L data_buffer 19.0 25.92 [dict create A $previous Y held]

set ram {gen_lane\[0\].u_deskew/u_ram/u_macro}
cell fakeregfile_64x64 $ram 48.0 12.96 [dict create wclk $core_leaf rclk ram_read_clock_7 \
  ren_in tag {raddr_in[0]} ram_address {wdata_in[0]} loop {rdata_out[0]} ram_data]
[$block findInst $ram] setPlacementStatus FIRM

cell DFFHQNx1_ASAP7_75t_L fab_register 40.0 43.2 [dict create CLK $fab_leaf D capture QN fab_q]
cell DFFHQNx1_ASAP7_75t_L ts_register  6.0 36.72 [dict create CLK ts_clk D fab_q QN ts_q]
cell DFFHQNx1_ASAP7_75t_L ring_register 6.0 43.2 [dict create CLK ring_clk D ts_q QN q_out]

# ------------------------------------------------------------------------------
# Pins, taps and output
# ------------------------------------------------------------------------------
place_pin -pin_name core_clk -layer M5 -location {4.0 0.0} -pin_size {0.024 0.192}
place_pin -pin_name fab_clk  -layer M5 -location {30.0 54.0} -pin_size {0.024 0.192}
place_pin -pin_name ts_clk   -layer M4 -location {0.0 36.72} -pin_size {0.192 0.024}
place_pin -pin_name ring_clk -layer M4 -location {0.0 43.2} -pin_size {0.192 0.024}
place_pin -pin_name d_in     -layer M4 -location {0.0 21.6} -pin_size {0.192 0.024}
place_pin -pin_name q_out    -layer M4 -location {0.0 47.52} -pin_size {0.192 0.024}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L
detailed_placement

write_db $::env(CASE_ODB)
