// Regressor builder, holding x(n), x(n-1) and y(n) of the sample being worked on
module dpd_regressor (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         load,
  input  logic         load_first,
  input  logic [255:0] ref_data,
  input  logic [31:0]  fb_data,
  input  logic [255:0] first_previous,
  input  logic [3:0]   broadcast_index,
  output logic [31:0]  u [16],
  output logic [31:0]  y,
  output logic [31:0]  broadcast_u
);

  logic [255:0] current;
  logic [255:0] previous;
  logic         sample_clock;

  // Sample n = 0 takes the block's x(-1) as its previous sample
  dpd_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    current  <= ref_data;
    previous <= load_first ? first_previous : current;
    y        <= fb_data;
  end

  // Tap 2c is chain c now, tap 2c + 1 the same chain one sample earlier
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      u[2*c]     = current[32*c +: 32];
      u[2*c + 1] = previous[32*c +: 32];
    end
  end

  assign broadcast_u = u[broadcast_index];

endmodule
