// ============================================================================
// count_register.sv
// Registered event count of one window
// ============================================================================

module count_register #(
  parameter int ADD_WIDTH = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [ADD_WIDTH-1:0] add,
  output logic [ADD_WIDTH-1:0] step
);

  logic [ADD_WIDTH-1:0] arrived;

  assign step = arrived;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived <= '0;
    end else begin
      arrived <= add;
    end
  end

endmodule
