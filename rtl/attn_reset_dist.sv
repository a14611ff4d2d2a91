module attn_reset_dist (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_early
);

  // pin register, the only load of the reset port
  always_ff @(posedge clk) begin
    rst_early <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    rst <= rst_early;
  end

endmodule
