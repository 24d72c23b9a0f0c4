module parser_egress #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             fifo_active,
  input  logic             fifo_valid,
  input  logic [WIDTH-1:0] fifo_data,
  output logic             fifo_pop,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic stage_free;

  assign stage_free = !out_valid || out_ready;
  assign fifo_pop   = stage_free && fifo_valid;

  // a flush withdraws the descriptor on offer
  always_ff @(posedge clk) begin
    if (reset || !fifo_active) begin
      out_valid <= 1'b0;
    end else if (stage_free) begin
      out_valid <= fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) out_data <= fifo_data;
  end

endmodule
