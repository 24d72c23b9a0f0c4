module pktbuf_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;

  // lowest requester above the last grant, else the lowest of all
  assign masked = request & above_last;
  assign grant  = (masked != '0) ? (masked & (~masked + 1'b1)) : (request & (~request + 1'b1));

  always_ff @(posedge clk) begin
    if (reset) begin
      above_last <= '0;
    end else if (grant != '0) begin
      above_last <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
