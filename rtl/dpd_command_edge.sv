// Rising-edge detector for a command pulse from the cfg_clk register bank
module dpd_command_edge (
  input  logic clk,
  input  logic rst_n,
  input  logic pulse,
  output logic rise
);

  logic previous;

  // The previous value resets to 1, so a pulse that is high as a reset ends, or a reset of
  // either domain alone, never looks like a new command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous <= 1'b1;
    end else begin
      previous <= pulse;
    end
  end

  assign rise = pulse && !previous;

endmodule
