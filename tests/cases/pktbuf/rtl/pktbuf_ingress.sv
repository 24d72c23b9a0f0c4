module pktbuf_ingress (
  input  logic clk,
  input  logic reset,

  input  logic in_valid,
  input  logic in_last,
  output logic in_ready,

  input  logic fifo_active,
  input  logic fifo_ready,
  output logic fifo_write
);

  logic in_packet;
  logic discard;
  logic accept;

  // the tail of a packet cut by a flush is taken and dropped
  assign in_ready   = fifo_active && (discard || fifo_ready);
  assign accept     = in_valid && in_ready;
  assign fifo_write = in_valid && !discard;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      discard   <= 1'b0;
    end else begin
      if (accept) in_packet <= !in_last;
      if (accept && in_last) begin
        discard <= 1'b0;
      end else if (in_packet && !fifo_active) begin
        discard <= 1'b1;
      end
    end
  end

endmodule
