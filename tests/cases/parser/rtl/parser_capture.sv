module parser_capture
  import parser_pkg::*;
#(
  parameter int WORD_BYTES   = 8,
  parameter int HEADER_BYTES = 96,
  localparam int WORD_BITS    = 8 * WORD_BYTES,
  localparam int EMPTY_BITS   = $clog2(WORD_BYTES),
  localparam int HEADER_WORDS = HEADER_BYTES / WORD_BYTES,
  localparam int COUNT_BITS   = $clog2(HEADER_WORDS + 1)
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   fifo_active,
  input  logic                   fifo_valid,
  input  logic [WORD_BITS-1:0]   fifo_data,
  input  logic                   fifo_last,
  input  logic [EMPTY_BITS-1:0]  fifo_empty,
  output logic                   fifo_pop,

  output logic                   frame_valid,
  input  logic                   frame_take,
  output logic [7:0]             header [HEADER_BYTES],
  output logic [LENGTH_BITS-1:0] frame_length,
  output logic                   frame_oversize
);

  logic [WORD_BITS-1:0]   header_word [HEADER_WORDS];
  logic                   word_valid;
  logic [WORD_BITS-1:0]   word_data;
  logic                   word_last;
  logic [EMPTY_BITS-1:0]  word_empty;
  logic                   word_take;
  logic                   in_packet;
  logic [COUNT_BITS-1:0]  word_count;
  logic                   first;
  logic [WORD_BITS-1:0]   masked;
  logic [LENGTH_BITS:0]   length_sum;
  logic [LENGTH_BITS-1:0] length_base;
  logic                   oversize_base;

  // Each word is registered as it leaves the FIFO, so that the paths from the
  // FIFO's storage end at a register. A finished frame holds the buffer until
  // the next stage takes it.
  assign word_take = word_valid && (!frame_valid || frame_take);
  assign fifo_pop  = fifo_valid && (!word_valid || word_take);
  assign first     = !in_packet;

  always_ff @(posedge clk) begin
    if (reset || !fifo_active) begin
      word_valid <= 1'b0;
    end else if (fifo_pop) begin
      word_valid <= 1'b1;
    end else if (word_take) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      word_data  <= fifo_data;
      word_last  <= fifo_last;
      word_empty <= fifo_empty;
    end
  end

  // bytes after the end of the frame read as zero
  always_comb begin
    masked = word_data;
    for (int lane = 0; lane < WORD_BYTES; lane++) begin
      if (word_last && lane >= WORD_BYTES - int'(word_empty)) begin
        masked[8 * (WORD_BYTES - 1 - lane) +: 8] = 8'h00;
      end
    end
  end

  assign length_base   = first ? '0 : frame_length;
  assign oversize_base = first ? 1'b0 : frame_oversize;
  assign length_sum    = {1'b0, length_base} + (LENGTH_BITS + 1)'(WORD_BYTES)
                       - (word_last ? (LENGTH_BITS + 1)'(word_empty) : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet   <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      if (!fifo_active) begin
        // a flush drops the partial frame and its registered word, a finished frame stays
        in_packet <= 1'b0;
      end else if (word_take) begin
        in_packet <= !word_last;
      end
      if (word_take && word_last) begin
        frame_valid <= 1'b1;
      end else if (frame_take) begin
        frame_valid <= 1'b0;
      end
    end
  end

  // the count stops past the buffer, the length saturates
  always_ff @(posedge clk) begin
    if (word_take) begin
      if (first) begin
        word_count <= COUNT_BITS'(1);
      end else if (word_count != COUNT_BITS'(HEADER_WORDS)) begin
        word_count <= word_count + 1'b1;
      end
      if (oversize_base || length_sum[LENGTH_BITS]) begin
        frame_length   <= '1;
        frame_oversize <= 1'b1;
      end else begin
        frame_length   <= length_sum[LENGTH_BITS-1:0];
        frame_oversize <= 1'b0;
      end
    end
  end

  // the first word of a frame clears the rest of the buffer
  for (genvar w = 0; w < HEADER_WORDS; w++) begin : g_word
    always_ff @(posedge clk) begin
      if (word_take) begin
        if (first) begin
          header_word[w] <= (w == 0) ? masked : '0;
        end else if (word_count == COUNT_BITS'(w)) begin
          header_word[w] <= masked;
        end
      end
    end

    for (genvar b = 0; b < WORD_BYTES; b++) begin : g_byte
      assign header[w * WORD_BYTES + b] = header_word[w][8 * (WORD_BYTES - 1 - b) +: 8];
    end
  end

endmodule
