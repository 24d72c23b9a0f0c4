module cdc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic                     clk_write,
  input  logic                     write_reset,
  input  logic                     write_valid,
  input  logic [WIDTH-1:0]         write_data,
  output logic                     write_ready,
  output logic                     write_active,
  output logic [$clog2(DEPTH):0]   write_space,

  input  logic                     clk_read,
  input  logic                     read_reset,
  input  logic                     read_pop,
  output logic                     read_valid,
  output logic                     read_active,
  output logic [WIDTH-1:0]         read_data
);

  localparam int ADDR = $clog2(DEPTH);

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_FLUSH,
    WRITE_ACK
  } write_state_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_FLUSH,
    READ_DRAIN
  } read_state_t;

  function automatic logic [ADDR:0] to_gray(logic [ADDR:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR:0] from_gray(logic [ADDR:0] value);
    logic [ADDR:0] result;
    result[ADDR] = value[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // no reset on either state, since a reset must take it through a flush
  // rather than hold it. synthesis must keep the encoding, in which every code
  // finds its way into the handshake

  // write side, the follower of the flush handshake
  (* fsm_encoding = "none" *) write_state_t write_state;
  write_state_t  write_next;
  logic          flush_request;
  logic          flush_ack;
  logic [ADDR:0] write_binary;
  logic [ADDR:0] write_gray;
  logic [ADDR:0] read_gray_synced;
  logic          flush_seen;
  logic          read_busy_seen;
  logic [ADDR:0] write_used;

  // read side, which starts the flush handshake
  (* fsm_encoding = "none" *) read_state_t read_state;
  read_state_t   read_next;
  logic          flush_again;
  logic          flush;
  logic          read_busy;
  logic [ADDR:0] read_binary;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] write_gray_synced;
  logic          request_seen;
  logic          ack_seen;

  sync2 #(.WIDTH(ADDR + 3)) u_sync_write (
    .clk(clk_write),
    .d  ({flush, read_busy, read_gray}),
    .q  ({flush_seen, read_busy_seen, read_gray_synced})
  );

  sync2 #(.WIDTH(ADDR + 3)) u_sync_read (
    .clk(clk_read),
    .d  ({flush_request, flush_ack, write_gray}),
    .q  ({request_seen, ack_seen, write_gray_synced})
  );

  // write side. the end of a flush reopens it only once the read side is
  // seen idle, since a read-side reset that lands as the acknowledge falls
  // holds off its own flush until then
  assign write_active = (write_state == WRITE_IDLE) && !flush_request && !write_reset && !read_busy_seen;
  assign write_used   = write_binary - from_gray(read_gray_synced);
  // a stale read pointer just after a flush can show more than DEPTH used
  assign write_space  = write_used[ADDR] ? '0 : (ADDR + 1)'(DEPTH) - write_used;
  assign write_ready  = write_active && !write_used[ADDR];

  always_ff @(posedge clk_write) begin
    if (write_valid && write_ready) begin
      memory[write_binary[ADDR-1:0]] <= write_data;
    end
  end

  // the pointer is cleared only while the read side holds a flush, never by
  // the local reset, so that the other side never sees it jump while in use
  always_ff @(posedge clk_write) begin
    if (write_state == WRITE_FLUSH) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_valid && write_ready) begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= to_gray(write_binary + 1'b1);
    end
  end

  // a local reset only raises the request, and a flush already under way runs on
  // so that the read side never takes an acknowledge for the wrong flush
  always_comb begin
    write_next = write_state;
    case (write_state)
      WRITE_IDLE: begin
        if (flush_seen && !write_reset) write_next = WRITE_FLUSH;
      end
      WRITE_FLUSH: begin
        write_next = WRITE_ACK;
      end
      WRITE_ACK: begin
        if (!flush_seen) write_next = WRITE_IDLE;
      end
      default: begin
        write_next = flush_seen ? WRITE_FLUSH : WRITE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_write) begin
    write_state <= write_next;
    flush_ack   <= write_next == WRITE_ACK;
    if (write_reset) begin
      flush_request <= 1'b1;
    end else if (write_next == WRITE_FLUSH) begin
      flush_request <= 1'b0;
    end
  end

  // read side
  assign read_active = (read_state == READ_IDLE) && !read_reset;
  assign read_valid  = read_active && (read_gray != write_gray_synced);
  assign read_data   = memory[read_binary[ADDR-1:0]];

  always_ff @(posedge clk_read) begin
    if (read_state == READ_FLUSH && read_next == READ_DRAIN) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_pop && read_valid) begin
      read_binary <= read_binary + 1'b1;
      read_gray   <= to_gray(read_binary + 1'b1);
    end
  end

  // a local reset starts a flush, but first waits for an acknowledge left
  // from an earlier one to fall, so that it is not taken for the new one
  always_comb begin
    read_next = read_state;
    if (read_reset) begin
      if (read_state != READ_FLUSH && ack_seen) begin
        read_next = READ_DRAIN;
      end else begin
        read_next = READ_FLUSH;
      end
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (request_seen) read_next = READ_FLUSH;
        end
        READ_FLUSH: begin
          if (ack_seen) read_next = READ_DRAIN;
        end
        default: begin
          if (!ack_seen && (flush_again || request_seen)) begin
            read_next = READ_FLUSH;
          end else if (!ack_seen) begin
            read_next = READ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_read) begin
    read_state <= read_next;
    flush      <= read_next == READ_FLUSH;
    read_busy  <= read_next != READ_IDLE;
    if (read_next == READ_FLUSH) begin
      flush_again <= 1'b0;
    end else if (read_reset) begin
      flush_again <= 1'b1;
    end
  end

endmodule
