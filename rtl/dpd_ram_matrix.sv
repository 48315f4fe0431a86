// Matrix SRAM with registers at the macro inputs. The read data go straight to the lanes'
// renormalizers, which register them after the shift.
module dpd_ram_matrix (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic         ce_q;
  logic         we_q;
  logic         read_q;
  logic [5:0]   addr_q;
  logic [255:0] wdata_q;
  logic [255:0] rd_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce;
      we_q <= we;
    end
  end

  // Write data loads only with a write, which also keeps it apart from the other bank's
  always_ff @(posedge clk) begin
    addr_q <= addr;
    if (we) begin
      wdata_q <= wdata;
    end
  end

  fakeram7_64x256 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (clk),
    .ce_in   (ce_q)
  );

  // Read data is zero unless this macro was read, so that the two banks' data can be ORed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ce_q && !we_q;
    end
  end

  assign rdata = read_q ? rd_out : 256'd0;

endmodule
