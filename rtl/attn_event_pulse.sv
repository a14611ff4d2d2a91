module attn_event_pulse #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] event_in,
  output logic [WIDTH-1:0] pulse
);

  logic [WIDTH-1:0] event_q;

  // two core cycles, so exactly one cfg edge samples a lone event
  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
      pulse <= '0;
    end else begin
      event_q <= event_in;
      pulse <= event_in | event_q;
    end
  end

endmodule
