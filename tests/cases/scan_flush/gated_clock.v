// ============================================================================
// gated_clock.v
// Clock gate with its test enable tied low
// ============================================================================

module pcie_rx_tile (core_clk,
    fab_clk,
    ts_clk,
    ring_clk,
    scan_clk,
    core_rst_n,
    fab_rst_n,
    ring_rst_n,
    phy_data,
    phy_sync_header,
    phy_valid,
    rec_data,
    rec_valid,
    rec_ready,
    ts_gray,
    ring_in_data,
    ring_in_valid,
    ring_out_data,
    ring_out_valid,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input fab_clk;
 input ts_clk;
 input ring_clk;
 input scan_clk;
 input core_rst_n;
 input fab_rst_n;
 input ring_rst_n;
 input [255:0] phy_data;
 input [15:0] phy_sync_header;
 input [7:0] phy_valid;
 output [511:0] rec_data;
 output rec_valid;
 input rec_ready;
 input [63:0] ts_gray;
 input [7:0] ring_in_data;
 input ring_in_valid;
 output [7:0] ring_out_data;
 output ring_out_valid;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire _000_;
 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire _005_;
 wire clknet_0_core_clock;
 wire clknet_0_fab_clock;
 wire clknet_1_0_core_clock;
 wire clknet_2_0_core_clock;
 wire clknet_3_0_core_clock;
 wire core_clock;
 wire fab_clock;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire scan_lockup_0_0_q;
 wire test_mode_n;
 wire \u_core_reset/clear_n ;
 wire \u_core_reset/release_n[0] ;
 wire \u_fab/gclk ;
 wire \u_fab/q[0] ;
 wire \u_fab/q[1] ;
 wire \u_framer/q[0] ;
 wire \u_framer/q[1] ;
 wire \u_framer/q[2] ;
 wire \u_lane/q[0] ;
 wire \u_lane/q[1] ;
 wire \u_lane/q[2] ;
 wire \u_lane/q[3] ;
 wire \u_ring/q[0] ;
 wire \u_ring/q[1] ;
 wire \u_ring/q[2] ;
 wire \u_ring/q[3] ;

 TIEHIx1_ASAP7_75t_R tie_hi_0 (.H(_000_));
 TIELOx1_ASAP7_75t_R tie_lo_0 (.L(ring_out_valid));
 TIELOx1_ASAP7_75t_R tie_lo_1 (.L(_005_));

 INVx1_ASAP7_75t_R test_mode_inv (.A(test_mode),
    .Y(test_mode_n));
 AO22x1_ASAP7_75t_R \u_core_clk_mux/mux  (.A1(scan_clk),
    .A2(test_mode),
    .B1(core_clk),
    .B2(test_mode_n),
    .Y(core_clock));
 AO22x1_ASAP7_75t_R \u_fab_clk_mux/mux  (.A1(scan_clk),
    .A2(test_mode),
    .B1(fab_clk),
    .B2(test_mode_n),
    .Y(fab_clock));
 BUFx4_ASAP7_75t_R clkbuf_0_core_clock (.A(core_clock),
    .Y(clknet_0_core_clock));
 BUFx4_ASAP7_75t_R clkbuf_1_0_core_clock (.A(clknet_0_core_clock),
    .Y(clknet_1_0_core_clock));
 BUFx4_ASAP7_75t_R clkbuf_2_0_core_clock (.A(clknet_1_0_core_clock),
    .Y(clknet_2_0_core_clock));
 BUFx4_ASAP7_75t_R clkbuf_3_0_core_clock (.A(clknet_2_0_core_clock),
    .Y(clknet_3_0_core_clock));
 BUFx4_ASAP7_75t_R clkbuf_0_fab_clock (.A(fab_clock),
    .Y(clknet_0_fab_clock));
 ICGx1_ASAP7_75t_R \u_fab/u_gate/u_cell  (.CLK(clknet_0_fab_clock),
    .ENA(\u_lane/q[1] ),
    .SE(_005_),
    .GCLK(\u_fab/gclk ));

 OR2x2_ASAP7_75t_R \u_core_reset/clear  (.A(core_rst_n),
    .B(test_mode),
    .Y(\u_core_reset/clear_n ));
 DFFASRHQNx1_ASAP7_75t_R \u_core_reset/release_n[0]$_DFF_PN0_  (.CLK(clknet_0_core_clock),
    .D(_000_),
    .QN(\u_core_reset/release_n[0] ),
    .RESETN(\u_core_reset/clear_n ),
    .SETN(_000_));

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 NAND2xp5_ASAP7_75t_R _100_ (.A(\u_lane/q[0] ),
    .B(phy_valid[0]),
    .Y(_001_));
 NAND2xp5_ASAP7_75t_R _101_ (.A(\u_lane/q[2] ),
    .B(\u_core_reset/release_n[0] ),
    .Y(_002_));
 XOR2xp5_ASAP7_75t_R _102_ (.A(\u_ring/q[1] ),
    .B(phy_data[3]),
    .Y(_003_));
 AND2x2_ASAP7_75t_R _103_ (.A(\u_fab/q[0] ),
    .B(rec_ready),
    .Y(_004_));
 INVx1_ASAP7_75t_R _104_ (.A(\u_framer/q[1] ),
    .Y(rec_valid));
 HB1xp67_ASAP7_75t_R hold1 (.A(\u_ring/q[0] ),
    .Y(net2));
 INVx1_ASAP7_75t_R _105_ (.A(\u_framer/q[1] ),
    .Y(net3));
 BUFx2_ASAP7_75t_R output2 (.A(\u_ring/q[3] ),
    .Y(net4));

 SDFHx1_ASAP7_75t_R \u_lane/q_reg[0]$_DFF_P_  (.CLK(clknet_0_core_clock),
    .D(phy_valid[1]),
    .QN(\u_lane/q[0] ),
    .SE(scan_en),
    .SI(net1));
 SDFHx1_ASAP7_75t_R \u_lane/q_reg[1]$_DFF_P_  (.CLK(clknet_3_0_core_clock),
    .D(_001_),
    .QN(\u_lane/q[1] ),
    .SE(scan_en),
    .SI(\u_lane/q[0] ));
 SDFHx2_ASAP7_75t_R \u_lane/q_reg[2]$_DFF_P_  (.CLK(clknet_1_0_core_clock),
    .D(\u_lane/q[1] ),
    .QN(\u_lane/q[2] ),
    .SE(scan_en),
    .SI(\u_lane/q[1] ));
 DLLx1_ASAP7_75t_R scan_lockup_0_0 (.CLK(clknet_1_0_core_clock),
    .D(\u_lane/q[2] ),
    .Q(scan_lockup_0_0_q));
 SDFHx1_ASAP7_75t_R \u_fab/q_reg[0]$_DFF_P_  (.CLK(\u_fab/gclk ),
    .D(_002_),
    .QN(\u_fab/q[0] ),
    .SE(scan_en),
    .SI(scan_lockup_0_0_q));
 SDFHx1_ASAP7_75t_R \u_fab/q_reg[1]$_DFF_P_  (.CLK(\u_fab/gclk ),
    .D(_004_),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(\u_fab/q[0] ));

 SDFHx1_ASAP7_75t_L \u_ring/q_reg[0]$_DFF_P_  (.CLK(clknet_1_0_core_clock),
    .D(_003_),
    .QN(\u_ring/q[0] ),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_SL \u_ring/q_reg[1]$_DFF_P_  (.CLK(clknet_0_core_clock),
    .D(\u_ring/q[0] ),
    .QN(\u_ring/q[1] ),
    .SE(scan_en),
    .SI(net2));
 SDFHx1_ASAP7_75t_L \u_ring/q_reg[2]$_DFF_P_  (.CLK(clknet_1_0_core_clock),
    .D(\u_ring/q[1] ),
    .QN(\u_ring/q[2] ),
    .SE(scan_en),
    .SI(\u_ring/q[1] ));
 SDFHx1_ASAP7_75t_R \u_ring/q_reg[3]$_DFF_P_  (.CLK(clknet_0_core_clock),
    .D(\u_ring/q[2] ),
    .QN(\u_ring/q[3] ),
    .SE(scan_en),
    .SI(\u_ring/q[2] ));

 SDFHx1_ASAP7_75t_R \u_framer/q_reg[0]$_DFF_P_  (.CLK(clknet_0_fab_clock),
    .D(ring_in_valid),
    .QN(\u_framer/q[0] ),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \u_framer/q_reg[1]$_DFF_P_  (.CLK(clknet_0_fab_clock),
    .D(\u_framer/q[0] ),
    .QN(\u_framer/q[1] ),
    .SE(scan_en),
    .SI(\u_framer/q[0] ));
 SDFHx1_ASAP7_75t_R \u_framer/q_reg[2]$_DFF_P_  (.CLK(\u_fab/gclk ),
    .D(_004_),
    .QN(\u_framer/q[2] ),
    .SE(scan_en),
    .SI(net3));
 SDFHx1_ASAP7_75t_R \u_framer/q_reg[3]$_DFF_P_  (.CLK(clknet_0_fab_clock),
    .D(\u_framer/q[2] ),
    .QN(scan_out[2]),
    .SE(scan_en),
    .SI(\u_framer/q[2] ));

 assign scan_out[1] = net4;
endmodule
