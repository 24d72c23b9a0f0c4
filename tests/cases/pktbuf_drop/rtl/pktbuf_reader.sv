module pktbuf_reader
  import pktbuf_pkg::*;
#(
  parameter int BANKS           = 12,
  parameter int SLOT_BITS       = 4,
  parameter int WORD_BITS       = 4,
  parameter int QUEUES_PER_PORT = 4,
  parameter int QUEUE_BITS      = 4,
  parameter int PORT            = 0,
  parameter int EXPRESS         = 0,
  parameter int EXPRESS_QUEUE   = 16,
  parameter int QUANTUM         = 16,
  parameter int FIFO_DEPTH      = 8,
  localparam int BANK_BITS   = $clog2(BANKS),
  localparam int PAGE_BITS   = BANK_BITS + SLOT_BITS,
  localparam int COUNT_BITS  = $clog2((BANKS << SLOT_BITS) + 1),
  localparam int LOCAL_BITS  = $clog2(QUEUES_PER_PORT),
  localparam int SPACE_BITS  = $clog2(FIFO_DEPTH) + 1,
  localparam int SERVED      = QUEUES_PER_PORT + EXPRESS,
  localparam int SERVED_BITS = $clog2(SERVED)
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  fifo_active,
  input  logic [SPACE_BITS-1:0] fifo_space,
  output logic                  fifo_write,
  output logic [LOCAL_BITS-1:0] fifo_queue,
  output logic                  fifo_last,
  output logic [31:0]           fifo_data,

  output logic                  bank_request,
  output logic [BANK_BITS-1:0]  bank_select,
  output logic [7:0]            bank_address,
  input  logic                  bank_grant,
  input  logic [31:0]           bank_data [BANKS],

  output logic                  op_valid,
  output list_op_t              op_kind,
  output logic [PAGE_BITS-1:0]  op_page,
  output logic [PAGE_BITS-1:0]  op_first,
  output logic [QUEUE_BITS-1:0] op_queue,
  output logic [WORD_BITS-1:0]  op_last,
  output logic [COUNT_BITS-1:0] op_count,
  input  logic                  op_grant,

  output logic [PAGE_BITS-1:0]  table_page,
  input  logic [PAGE_BITS-1:0]  table_next,
  input  logic                  table_end,
  input  logic [WORD_BITS-1:0]  table_last,

  input  logic [PAGE_BITS-1:0]  queue_head     [SERVED],
  input  logic                  queue_nonempty [SERVED]
);

  localparam int CREDIT_BITS = 12;
  localparam int LATENCY     = 3;

  typedef enum logic [1:0] {
    SELECT,
    READ,
    DISCARD
  } state_t;

  state_t                          state;
  logic [SERVED_BITS-1:0]          current;
  logic [SERVED_BITS-1:0]          following;
  logic                            express_turn;
  logic                            new_visit;
  logic signed [CREDIT_BITS-1:0]   credit [SERVED];
  logic [PAGE_BITS-1:0]            page;
  logic [WORD_BITS-1:0]            word;

  logic                            pending;
  logic                            pending_pop;
  logic [PAGE_BITS-1:0]            pending_page;

  logic                            flight_valid [LATENCY];
  logic                            flight_last  [LATENCY];
  logic [BANK_BITS-1:0]            flight_bank  [LATENCY];
  logic [LOCAL_BITS-1:0]           flight_queue [LATENCY];
  logic [1:0]                      in_flight;

  logic [WORD_BITS-1:0]            last_in_page;
  logic                            page_done;
  logic                            launch;

  assign table_page   = page;
  assign last_in_page = table_end ? table_last : '1;
  assign page_done    = word == last_in_page;
  assign in_flight    = 2'(flight_valid[0]) + 2'(flight_valid[1]) + 2'(flight_valid[2]);

  // the express queue comes last in the round
  assign express_turn = EXPRESS != 0 && current == SERVED_BITS'(QUEUES_PER_PORT);
  assign following    = current == SERVED_BITS'(SERVED - 1) ? '0 : current + 1'b1;

  // room in the egress fifo for every word already on its way
  assign bank_request = state == READ && fifo_active && fifo_space > SPACE_BITS'(in_flight)
                        && !(page_done && pending);
  assign bank_select  = page[PAGE_BITS-1:SLOT_BITS];
  assign bank_address = {page[SLOT_BITS-1:0], word};
  assign launch       = bank_request && bank_grant;

  assign fifo_write = flight_valid[LATENCY-1];
  assign fifo_last  = flight_last[LATENCY-1];
  assign fifo_queue = flight_queue[LATENCY-1];
  assign fifo_data  = bank_data[flight_bank[LATENCY-1]];

  // a page is released once read, and the queue popped with the packet's end page
  assign op_valid = pending;
  assign op_kind  = pending_pop ? OP_POP : OP_RELEASE;
  assign op_page  = pending_page;
  assign op_first = pending_page;
  assign op_queue = express_turn ? QUEUE_BITS'(EXPRESS_QUEUE)
                                  : QUEUE_BITS'(PORT * QUEUES_PER_PORT) + QUEUE_BITS'(current);
  assign op_last  = '0;
  assign op_count = COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (reset || !fifo_active) begin
      for (int s = 0; s < LATENCY; s++) flight_valid[s] <= 1'b0;
    end else begin
      flight_valid[0] <= launch;
      for (int s = 1; s < LATENCY; s++) flight_valid[s] <= flight_valid[s-1];
    end
  end

  always_ff @(posedge clk) begin
    flight_last[0]  <= page_done && table_end;
    flight_bank[0]  <= bank_select;
    // express packets leave as queue 0 of the port
    flight_queue[0] <= LOCAL_BITS'(current);
    for (int s = 1; s < LATENCY; s++) begin
      flight_last[s]  <= flight_last[s-1];
      flight_bank[s]  <= flight_bank[s-1];
      flight_queue[s] <= flight_queue[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state     <= SELECT;
      current   <= '0;
      new_visit <= 1'b1;
      pending   <= 1'b0;
      for (int k = 0; k < SERVED; k++) credit[k] <= '0;
    end else begin
      if (op_grant) pending <= 1'b0;

      case (state)
        SELECT: begin
          // deficit round robin, one step a cycle
          if (fifo_active && !pending) begin
            if (!queue_nonempty[current]) begin
              credit[current] <= '0;
              current         <= following;
              new_visit       <= 1'b1;
            end else if (new_visit) begin
              credit[current] <= credit[current] + CREDIT_BITS'(QUANTUM * (int'(current) + 1));
              new_visit       <= 1'b0;
            end else if (credit[current] > 0) begin
              page  <= queue_head[current];
              word  <= '0;
              state <= READ;
            end else begin
              current   <= following;
              new_visit <= 1'b1;
            end
          end
        end

        READ: begin
          if (!fifo_active) begin
            state <= DISCARD;
          end else if (launch) begin
            credit[current] <= credit[current] - 1'b1;
            if (page_done) begin
              pending      <= 1'b1;
              pending_pop  <= table_end;
              pending_page <= page;
              word         <= '0;
              if (table_end) state <= SELECT;
              else page <= table_next;
            end else begin
              word <= word + 1'b1;
            end
          end
        end

        default: begin
          // a flush cut the packet, so walk its pages without reading them
          if (!pending) begin
            pending      <= 1'b1;
            pending_pop  <= table_end;
            pending_page <= page;
            if (table_end) state <= SELECT;
            else page <= table_next;
          end
        end
      endcase
    end
  end

endmodule
