module pktbuf_lists
  import pktbuf_pkg::*;
#(
  parameter int REQUESTERS = 8,
  parameter int READERS    = 4,
  parameter int BANKS      = 12,
  parameter int SLOT_BITS  = 4,
  parameter int WORD_BITS  = 4,
  parameter int QUEUES     = 16,
  localparam int BANK_BITS  = $clog2(BANKS),
  localparam int PAGE_BITS  = BANK_BITS + SLOT_BITS,
  localparam int PAGES      = BANKS << SLOT_BITS,
  localparam int COUNT_BITS = $clog2(PAGES + 1),
  localparam int QUEUE_BITS = $clog2(QUEUES),
  localparam int WRITERS    = REQUESTERS - READERS
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  op_valid  [REQUESTERS],
  input  list_op_t              op_kind   [REQUESTERS],
  input  logic [PAGE_BITS-1:0]  op_page   [REQUESTERS],
  input  logic [PAGE_BITS-1:0]  op_first  [REQUESTERS],
  input  logic [QUEUE_BITS-1:0] op_queue  [REQUESTERS],
  input  logic [WORD_BITS-1:0]  op_last   [REQUESTERS],
  input  logic [COUNT_BITS-1:0] op_count  [REQUESTERS],
  output logic                  op_grant  [REQUESTERS],
  output logic [PAGE_BITS-1:0]  alloc_page,

  input  logic [PAGE_BITS-1:0]  read_page [READERS],
  output logic [PAGE_BITS-1:0]  read_next [READERS],
  output logic                  read_end  [READERS],
  output logic [WORD_BITS-1:0]  read_last [READERS],

  output logic [PAGE_BITS-1:0]  queue_head     [QUEUES],
  output logic                  queue_nonempty [QUEUES]
);

  logic [PAGE_BITS-1:0]  next_page [PAGES];
  logic                  end_page  [PAGES];
  logic [WORD_BITS-1:0]  last_word [PAGES];

  logic [PAGE_BITS-1:0]  queue_tail  [QUEUES];
  logic [COUNT_BITS-1:0] queue_count [QUEUES];

  logic [PAGE_BITS-1:0]  free_head;
  logic [PAGE_BITS-1:0]  free_tail;
  logic [COUNT_BITS-1:0] free_count;
  logic [BANK_BITS-1:0]  fresh_bank;
  logic [SLOT_BITS-1:0]  fresh_slot;
  logic                  fresh_done;
  logic                  page_available;

  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] ring_grant;
  logic [REQUESTERS-1:0] grant;
  logic [WRITERS-1:0]    writer_request;
  logic [WRITERS-1:0]    writer_masked;
  logic [WRITERS-1:0]    writer_pick;
  logic [WRITERS-1:0]    writer_above_last;

  list_op_t              kind;
  logic [PAGE_BITS-1:0]  page;
  logic [PAGE_BITS-1:0]  first;
  logic [QUEUE_BITS-1:0] queue;
  logic [WORD_BITS-1:0]  last;
  logic [COUNT_BITS-1:0] count;
  logic                  granted;
  logic [PAGE_BITS-1:0]  pop_next;

  // reader ports
  for (genvar r = 0; r < READERS; r++) begin : g_read
    assign read_next[r] = next_page[read_page[r]];
    assign read_end[r]  = end_page[read_page[r]];
    assign read_last[r] = last_word[read_page[r]];
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    assign queue_nonempty[q] = queue_count[q] != '0;
  end

  // one operation a cycle
  assign page_available = (free_count != '0) || !fresh_done;

  for (genvar i = 0; i < REQUESTERS; i++) begin : g_request
    assign request[i]  = op_valid[i] && (op_kind[i] != OP_ALLOC || page_available);
    assign op_grant[i] = grant[i];
  end

  pktbuf_arbiter #(.WIDTH(REQUESTERS)) u_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(request),
    .grant  (ring_grant)
  );

  // with the buffer full, a page is free only just after a reader's release
  // or pop, when the ring has passed every writer. the writers therefore take
  // their turns by a pointer of their own, moved only by a writer's grant
  assign writer_request = request[WRITERS-1:0];
  assign writer_masked  = writer_request & writer_above_last;
  assign writer_pick    = (writer_masked != '0) ? (writer_masked & (~writer_masked + 1'b1))
                                                : (writer_request & (~writer_request + 1'b1));
  assign grant = (ring_grant[WRITERS-1:0] != '0) ? REQUESTERS'(writer_pick) : ring_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      writer_above_last <= '0;
    end else if (grant[WRITERS-1:0] != '0) begin
      writer_above_last <= ~((grant[WRITERS-1:0] << 1) - 1'b1);
    end
  end

  always_comb begin
    kind  = OP_ALLOC;
    page  = '0;
    first = '0;
    queue = '0;
    last  = '0;
    count = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      if (grant[i]) begin
        kind  = op_kind[i];
        page  = op_page[i];
        first = op_first[i];
        queue = op_queue[i];
        last  = op_last[i];
        count = op_count[i];
      end
    end
  end

  // a reader keeps its end page on its table port until the pop is done
  always_comb begin
    pop_next = '0;
    for (int r = 0; r < READERS; r++) begin
      if (grant[REQUESTERS-READERS+r]) pop_next = read_next[r];
    end
  end

  assign granted    = grant != '0;
  assign alloc_page = (free_count != '0) ? free_head : {fresh_bank, fresh_slot};

  // page tables
  always_ff @(posedge clk) begin
    if (granted) begin
      case (kind)
        OP_LINK: begin
          next_page[page] <= first;
          end_page[page]  <= 1'b0;
        end
        OP_APPEND: begin
          end_page[page]  <= 1'b1;
          last_word[page] <= last;
          if (queue_count[queue] != '0) next_page[queue_tail[queue]] <= first;
        end
        OP_RELEASE, OP_POP: begin
          if (free_count != '0) next_page[free_tail] <= first;
        end
        default: ;
      endcase
    end
  end

  // queues
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int q = 0; q < QUEUES; q++) queue_count[q] <= '0;
    end else if (granted) begin
      case (kind)
        OP_APPEND: begin
          if (queue_count[queue] == '0) queue_head[queue] <= first;
          queue_tail[queue]  <= page;
          queue_count[queue] <= queue_count[queue] + 1'b1;
        end
        OP_POP: begin
          queue_head[queue]  <= pop_next;
          queue_count[queue] <= queue_count[queue] - 1'b1;
        end
        default: ;
      endcase
    end
  end

  // free list, and pages never used since reset
  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= '0;
      fresh_bank <= '0;
      fresh_slot <= '0;
      fresh_done <= 1'b0;
    end else if (granted) begin
      case (kind)
        OP_ALLOC: begin
          if (free_count != '0) begin
            free_head  <= next_page[free_head];
            free_count <= free_count - 1'b1;
          end else if (fresh_bank != BANK_BITS'(BANKS - 1)) begin
            fresh_bank <= fresh_bank + 1'b1;
          end else begin
            fresh_bank <= '0;
            fresh_slot <= fresh_slot + 1'b1;
            fresh_done <= fresh_slot == '1;
          end
        end
        OP_RELEASE, OP_POP: begin
          if (free_count == '0) free_head <= first;
          free_tail  <= page;
          free_count <= free_count + count;
        end
        default: ;
      endcase
    end
  end

endmodule
