// Weights W_0 to W_15, 32-bit I and Q each, written by the lanes' weight terms
module dpd_weights
  import dpd_engine_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  lane_kind_e    kind,
  input  logic [3:0]    index,
  input  logic [63:0]   result [LANES],
  output logic [63:0]   w [16],
  output logic [1023:0] weights
);

  localparam int GROUPS = 16 / LANES;

  // Lane l writes W_(L g + l), and the core reset clears every weight
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic        group_clock;
    logic [63:0] group_w [LANES];

    dpd_clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (!rst_n || (kind == KIND_WEIGHT && index == 4'(g))),
      .test_enable (test_enable),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int l = 0; l < LANES; l++) begin
        group_w[l] <= rst_n ? result[l] : 64'd0;
      end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_element
      assign w[LANES * g + l] = group_w[l];
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      weights[64*j +: 64] = w[j];
    end
  end

endmodule
