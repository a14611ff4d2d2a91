module attn_reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [14:0] sum,
  output logic [16:0] recip,
  output logic        busy
);

  // 2^25 / sum one quotient bit a cycle, then round half to even to 2^24 / sum
  logic [14:0] divisor;
  logic [15:0] remainder;
  logic [17:0] quotient;
  logic [4:0]  count;
  logic [16:0] shifted;
  logic        fits;

  assign shifted = {remainder, 1'b0};
  assign fits = shifted >= 17'(divisor);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      count <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 5'd0;
    end else if (busy) begin
      count <= count + 5'd1;
      if (count == 5'd18) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= sum;
      remainder <= 16'd128;
    end else if (busy && count != 5'd18) begin
      quotient <= {quotient[16:0], fits};
      if (fits) begin
        remainder <= 16'(shifted - 17'(divisor));
      end else begin
        remainder <= shifted[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && count == 5'd18) begin
      recip <= quotient[17:1] + 17'(quotient[0] && (remainder != 16'd0 || quotient[1]));
    end
  end

endmodule
