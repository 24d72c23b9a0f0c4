module pktbuf_egress #(
  parameter int LOCAL_BITS = 2
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  fifo_active,
  input  logic                  fifo_valid,
  input  logic [LOCAL_BITS-1:0] fifo_queue,
  input  logic                  fifo_last,
  input  logic [31:0]           fifo_data,
  output logic                  fifo_pop,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [31:0]           out_data,
  output logic                  out_last,
  output logic                  out_error,
  output logic [LOCAL_BITS-1:0] out_queue
);

  logic                  stage_valid;
  logic [31:0]           stage_data;
  logic                  stage_last;
  logic                  stage_error;
  logic [LOCAL_BITS-1:0] stage_queue;
  logic                  in_packet;
  logic                  abort;
  logic                  stage_free;

  assign stage_free = !stage_valid || out_ready;
  assign fifo_pop   = stage_free && fifo_valid && !abort;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      in_packet   <= 1'b0;
      abort       <= 1'b0;
    end else begin
      if (in_packet && !fifo_active) abort <= 1'b1;

      if (stage_free) begin
        if (abort) begin
          // close the cut packet with an error word
          stage_valid <= 1'b1;
          stage_data  <= '0;
          stage_last  <= 1'b1;
          stage_error <= 1'b1;
          in_packet   <= 1'b0;
          abort       <= 1'b0;
        end else if (fifo_valid) begin
          stage_valid <= 1'b1;
          stage_data  <= fifo_data;
          stage_last  <= fifo_last;
          stage_error <= 1'b0;
          stage_queue <= fifo_queue;
          in_packet   <= !fifo_last;
        end else begin
          stage_valid <= 1'b0;
        end
      end
    end
  end

  // outputs launch on the falling edge
  always_ff @(negedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
    out_data  <= stage_data;
    out_last  <= stage_last;
    out_error <= stage_error;
    out_queue <= stage_queue;
  end

endmodule
