module pktbuf_writer
  import pktbuf_pkg::*;
#(
  parameter int BANKS         = 12,
  parameter int SLOT_BITS     = 4,
  parameter int WORD_BITS     = 4,
  parameter int QUEUE_BITS    = 4,
  parameter int LIST_BITS     = 5,
  parameter int EXPRESS_QUEUE = 16,
  localparam int BANK_BITS  = $clog2(BANKS),
  localparam int PAGE_BITS  = BANK_BITS + SLOT_BITS,
  localparam int COUNT_BITS = $clog2((BANKS << SLOT_BITS) + 1)
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  fifo_active,
  input  logic                  fifo_valid,
  input  logic [QUEUE_BITS-1:0] fifo_queue,
  input  logic                  fifo_last,
  input  logic [31:0]           fifo_data,
  output logic                  fifo_pop,

  output logic                  bank_request,
  output logic [BANK_BITS-1:0]  bank_select,
  output logic [7:0]            bank_address,
  output logic [31:0]           bank_data,
  input  logic                  bank_grant,

  output logic                  op_valid,
  output list_op_t              op_kind,
  output logic [PAGE_BITS-1:0]  op_page,
  output logic [PAGE_BITS-1:0]  op_first,
  output logic [LIST_BITS-1:0]  op_queue,
  output logic [WORD_BITS-1:0]  op_last,
  output logic [COUNT_BITS-1:0] op_count,
  input  logic                  op_grant,
  input  logic [PAGE_BITS-1:0]  alloc_page
);

  logic                  in_packet;
  logic                  abandon_wait;
  logic [PAGE_BITS-1:0]  page;
  logic [WORD_BITS-1:0]  word;
  logic [PAGE_BITS-1:0]  head_page;
  logic [LIST_BITS-1:0]  queue;
  logic [COUNT_BITS-1:0] pages;
  logic [PAGE_BITS-1:0]  spare;
  logic                  spare_valid;

  logic                  pending;
  list_op_t              pending_kind;
  logic [PAGE_BITS-1:0]  pending_page;
  logic [PAGE_BITS-1:0]  pending_first;
  logic [LIST_BITS-1:0]  pending_queue;
  logic [WORD_BITS-1:0]  pending_last;

  logic [PAGE_BITS-1:0]  target;
  logic                  page_end;
  logic                  needs_op;
  logic                  needs_spare;
  logic                  broken;
  logic [LIST_BITS-1:0]  arrival_queue;

  assign target      = in_packet ? page : spare;
  assign page_end    = in_packet && word == '1;
  assign needs_op    = fifo_last || page_end;
  assign needs_spare = !in_packet || (page_end && !fifo_last);
  assign broken      = in_packet && (abandon_wait || !fifo_active);

  // the top bit of a packet's first word sends it to the express queue
  assign arrival_queue = fifo_data[31] ? LIST_BITS'(EXPRESS_QUEUE) : LIST_BITS'(fifo_queue);

  // a word goes to its bank once the page and list operation it needs are at hand
  assign bank_request = fifo_valid && !abandon_wait && (!needs_op || !pending) && (!needs_spare || spare_valid);
  assign bank_select  = target[PAGE_BITS-1:SLOT_BITS];
  assign bank_address = {target[SLOT_BITS-1:0], in_packet ? word : WORD_BITS'(0)};
  assign bank_data    = fifo_data;
  assign fifo_pop     = bank_request && bank_grant;

  // a set-up operation goes ahead of a page allocation
  assign op_valid = pending || !spare_valid;
  always_comb begin
    if (pending) op_kind = pending_kind;
    else op_kind = OP_ALLOC;
  end

  assign op_page  = pending_page;
  assign op_first = pending_first;
  assign op_queue = pending_queue;
  assign op_last  = pending_last;
  assign op_count = pages;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet    <= 1'b0;
      abandon_wait <= 1'b0;
      spare_valid  <= 1'b0;
      pending      <= 1'b0;
    end else begin
      if (op_grant) pending <= 1'b0;
      if (op_grant && !pending) begin
        spare       <= alloc_page;
        spare_valid <= 1'b1;
      end

      if (fifo_pop) begin
        in_packet <= !fifo_last;
        if (needs_op) pending <= 1'b1;
        if (!in_packet) begin
          head_page   <= spare;
          page        <= spare;
          queue       <= arrival_queue;
          pages       <= COUNT_BITS'(1);
          word        <= WORD_BITS'(1);
          spare_valid <= 1'b0;
        end else if (page_end && !fifo_last) begin
          page        <= spare;
          pages       <= pages + 1'b1;
          word        <= '0;
          spare_valid <= 1'b0;
        end else begin
          word <= word + 1'b1;
        end
      end

      // the rest of a packet cut by a flush never arrives, so hand its pages back
      if (broken) begin
        if (pending) begin
          abandon_wait <= 1'b1;
        end else begin
          abandon_wait <= 1'b0;
          in_packet    <= 1'b0;
          pending      <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop && needs_op) begin
      if (fifo_last) pending_kind <= OP_APPEND;
      else pending_kind <= OP_LINK;
      pending_page  <= target;
      pending_first <= fifo_last ? (in_packet ? head_page : spare) : spare;
      pending_queue <= in_packet ? queue : arrival_queue;
      pending_last  <= in_packet ? word : WORD_BITS'(0);
    end else if (broken && !pending) begin
      pending_kind  <= OP_RELEASE;
      pending_page  <= page;
      pending_first <= head_page;
    end
  end

endmodule
