module pktbuf
  import pktbuf_pkg::*;
#(
  parameter int INGRESS_PORTS   = 4,
  parameter int EGRESS_PORTS    = 4,
  parameter int QUEUES_PER_PORT = 2,
  parameter int BANKS           = 12,
  parameter int PAGE_WORDS      = 16,
  parameter int INGRESS_DEPTH   = 8,
  parameter int EGRESS_DEPTH    = 8,
  parameter int QUANTUM         = 16,
  localparam int QUEUES     = EGRESS_PORTS * QUEUES_PER_PORT,
  localparam int QUEUE_BITS = $clog2(QUEUES),
  localparam int LOCAL_BITS = $clog2(QUEUES_PER_PORT)
) (
  input  logic                                 clk_in,
  input  logic                                 clk_core,
  input  logic                                 clk_eg,
  input  logic                                 rst_in_n,
  input  logic                                 rst_core_n,
  input  logic                                 rst_eg_n,

  input  logic [INGRESS_PORTS-1:0]             in_valid,
  output logic [INGRESS_PORTS-1:0]             in_ready,
  input  logic [INGRESS_PORTS*32-1:0]          in_data,
  input  logic [INGRESS_PORTS-1:0]             in_last,
  input  logic [INGRESS_PORTS*QUEUE_BITS-1:0]  in_queue,

  output logic [EGRESS_PORTS-1:0]              out_valid,
  input  logic [EGRESS_PORTS-1:0]              out_ready,
  output logic [EGRESS_PORTS*32-1:0]           out_data,
  output logic [EGRESS_PORTS-1:0]              out_last,
  output logic [EGRESS_PORTS-1:0]              out_error,
  output logic [EGRESS_PORTS*LOCAL_BITS-1:0]   out_queue,

  input  logic                                 scan_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                 scan_en,
  input  logic                                 test_mode,
  input  logic [7:0]                           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                           scan_out
);

  localparam int BANK_BITS  = $clog2(BANKS);
  localparam int WORD_BITS  = $clog2(PAGE_WORDS);
  localparam int SLOT_BITS  = 8 - WORD_BITS;
  localparam int PAGE_BITS  = BANK_BITS + SLOT_BITS;
  localparam int COUNT_BITS = $clog2((BANKS << SLOT_BITS) + 1);
  localparam int USERS      = INGRESS_PORTS + EGRESS_PORTS;
  localparam int IN_WIDTH   = QUEUE_BITS + 1 + 32;
  localparam int EG_WIDTH   = LOCAL_BITS + 1 + 32;
  localparam int EG_SPACE   = $clog2(EGRESS_DEPTH) + 1;

  // the express queue follows the queues of the egress ports in the lists
  localparam int EXPRESS_PORT  = 0;
  localparam int EXPRESS_QUEUE = QUEUES;
  localparam int LIST_QUEUES   = QUEUES + 1;
  localparam int LIST_BITS     = $clog2(LIST_QUEUES);

  // scan is stitched after placement
  assign scan_out = '0;

  logic core_clock;
  logic in_clock;
  logic eg_clock;

  clock_mux u_clock_mux_in (
    .clk      (clk_in),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (in_clock)
  );

  clock_mux u_clock_mux_core (
    .clk      (clk_core),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (core_clock)
  );

  clock_mux u_clock_mux_eg (
    .clk      (clk_eg),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (eg_clock)
  );

  logic in_reset;
  logic core_reset;
  logic eg_reset;

  reset_sync u_reset_in (
    .clk    (in_clock),
    .reset_n(rst_in_n),
    .reset  (in_reset)
  );

  reset_sync u_reset_core (
    .clk    (core_clock),
    .reset_n(rst_core_n),
    .reset  (core_reset)
  );

  reset_sync u_reset_eg (
    .clk    (eg_clock),
    .reset_n(rst_eg_n),
    .reset  (eg_reset)
  );

  // list operations: writers first, then readers
  logic                  op_valid  [USERS];
  list_op_t              op_kind   [USERS];
  logic [PAGE_BITS-1:0]  op_page   [USERS];
  logic [PAGE_BITS-1:0]  op_first  [USERS];
  logic [LIST_BITS-1:0]  op_queue  [USERS];
  logic [WORD_BITS-1:0]  op_last   [USERS];
  logic [COUNT_BITS-1:0] op_count  [USERS];
  logic                  op_grant  [USERS];
  logic [PAGE_BITS-1:0]  alloc_page;

  logic [PAGE_BITS-1:0]  table_page [EGRESS_PORTS];
  logic [PAGE_BITS-1:0]  table_next [EGRESS_PORTS];
  logic                  table_end  [EGRESS_PORTS];
  logic [WORD_BITS-1:0]  table_last [EGRESS_PORTS];
  logic [PAGE_BITS-1:0]  queue_head     [LIST_QUEUES];
  logic                  queue_nonempty [LIST_QUEUES];

  logic                  write_request [INGRESS_PORTS];
  logic [BANK_BITS-1:0]  write_bank    [INGRESS_PORTS];
  logic [7:0]            write_address [INGRESS_PORTS];
  logic [31:0]           write_data    [INGRESS_PORTS];
  logic                  write_grant   [INGRESS_PORTS];
  logic                  read_request  [EGRESS_PORTS];
  logic [BANK_BITS-1:0]  read_bank     [EGRESS_PORTS];
  logic [7:0]            read_address  [EGRESS_PORTS];
  logic                  read_grant    [EGRESS_PORTS];
  logic [31:0]           bank_data     [BANKS];

  // ingress ports
  for (genvar i = 0; i < INGRESS_PORTS; i++) begin : g_ingress
    logic                  port_write;
    logic                  port_ready;
    logic                  port_active;
    logic                  core_active;
    logic                  core_valid;
    logic                  core_pop;
    logic [IN_WIDTH-1:0]   core_word;

    pktbuf_ingress u_port (
      .clk        (in_clock),
      .reset      (in_reset),
      .in_valid   (in_valid[i]),
      .in_last    (in_last[i]),
      .in_ready   (in_ready[i]),
      .fifo_active(port_active),
      .fifo_ready (port_ready),
      .fifo_write (port_write)
    );

    cdc_fifo #(
      .WIDTH(IN_WIDTH),
      .DEPTH(INGRESS_DEPTH)
    ) u_fifo (
      .clk_write   (in_clock),
      .write_reset (in_reset),
      .write_valid (port_write),
      .write_data  ({in_queue[i*QUEUE_BITS +: QUEUE_BITS], in_last[i], in_data[i*32 +: 32]}),
      .write_ready (port_ready),
      .write_active(port_active),
      /* verilator lint_off PINCONNECTEMPTY */
      .write_space (),
      /* verilator lint_on PINCONNECTEMPTY */
      .clk_read    (core_clock),
      .read_reset  (core_reset),
      .read_pop    (core_pop),
      .read_valid  (core_valid),
      .read_active (core_active),
      .read_data   (core_word)
    );

    pktbuf_writer #(
      .BANKS        (BANKS),
      .SLOT_BITS    (SLOT_BITS),
      .WORD_BITS    (WORD_BITS),
      .QUEUE_BITS   (QUEUE_BITS),
      .LIST_BITS    (LIST_BITS),
      .EXPRESS_QUEUE(EXPRESS_QUEUE)
    ) u_writer (
      .clk         (core_clock),
      .reset       (core_reset),
      .fifo_active (core_active),
      .fifo_valid  (core_valid),
      .fifo_queue  (core_word[33 +: QUEUE_BITS]),
      .fifo_last   (core_word[32]),
      .fifo_data   (core_word[31:0]),
      .fifo_pop    (core_pop),
      .bank_request(write_request[i]),
      .bank_select (write_bank[i]),
      .bank_address(write_address[i]),
      .bank_data   (write_data[i]),
      .bank_grant  (write_grant[i]),
      .op_valid    (op_valid[i]),
      .op_kind     (op_kind[i]),
      .op_page     (op_page[i]),
      .op_first    (op_first[i]),
      .op_queue    (op_queue[i]),
      .op_last     (op_last[i]),
      .op_count    (op_count[i]),
      .op_grant    (op_grant[i]),
      .alloc_page  (alloc_page)
    );
  end

  // egress ports
  for (genvar e = 0; e < EGRESS_PORTS; e++) begin : g_egress
    localparam int SERVED = QUEUES_PER_PORT + (e == EXPRESS_PORT ? 1 : 0);

    logic [PAGE_BITS-1:0]  served_head     [SERVED];
    logic                  served_nonempty [SERVED];
    logic                  core_write;
    logic                  core_active;
    logic [EG_SPACE-1:0]   core_space;
    logic [LOCAL_BITS-1:0] core_queue;
    logic                  core_last;
    logic [31:0]           core_data;
    logic                  port_active;
    logic                  port_valid;
    logic                  port_pop;
    logic [EG_WIDTH-1:0]   port_word;

    // the port's own queues, then the express queue on its port
    for (genvar k = 0; k < SERVED; k++) begin : g_served
      localparam int QUEUE = k < QUEUES_PER_PORT ? e * QUEUES_PER_PORT + k : EXPRESS_QUEUE;
      assign served_head[k]     = queue_head[QUEUE];
      assign served_nonempty[k] = queue_nonempty[QUEUE];
    end

    pktbuf_reader #(
      .BANKS          (BANKS),
      .SLOT_BITS      (SLOT_BITS),
      .WORD_BITS      (WORD_BITS),
      .QUEUES_PER_PORT(QUEUES_PER_PORT),
      .QUEUE_BITS     (LIST_BITS),
      .PORT           (e),
      .EXPRESS        (e == EXPRESS_PORT ? 1 : 0),
      .EXPRESS_QUEUE  (EXPRESS_QUEUE),
      .QUANTUM        (QUANTUM),
      .FIFO_DEPTH     (EGRESS_DEPTH)
    ) u_reader (
      .clk           (core_clock),
      .reset         (core_reset),
      .fifo_active   (core_active),
      .fifo_space    (core_space),
      .fifo_write    (core_write),
      .fifo_queue    (core_queue),
      .fifo_last     (core_last),
      .fifo_data     (core_data),
      .bank_request  (read_request[e]),
      .bank_select   (read_bank[e]),
      .bank_address  (read_address[e]),
      .bank_grant    (read_grant[e]),
      .bank_data     (bank_data),
      .op_valid      (op_valid[INGRESS_PORTS+e]),
      .op_kind       (op_kind[INGRESS_PORTS+e]),
      .op_page       (op_page[INGRESS_PORTS+e]),
      .op_first      (op_first[INGRESS_PORTS+e]),
      .op_queue      (op_queue[INGRESS_PORTS+e]),
      .op_last       (op_last[INGRESS_PORTS+e]),
      .op_count      (op_count[INGRESS_PORTS+e]),
      .op_grant      (op_grant[INGRESS_PORTS+e]),
      .table_page    (table_page[e]),
      .table_next    (table_next[e]),
      .table_end     (table_end[e]),
      .table_last    (table_last[e]),
      .queue_head    (served_head),
      .queue_nonempty(served_nonempty)
    );

    cdc_fifo #(
      .WIDTH(EG_WIDTH),
      .DEPTH(EGRESS_DEPTH)
    ) u_eg_fifo (
      .clk_write   (core_clock),
      .write_reset (core_reset),
      .write_valid (core_write),
      .write_data  ({core_queue, core_last, core_data}),
      /* verilator lint_off PINCONNECTEMPTY */
      .write_ready (),
      /* verilator lint_on PINCONNECTEMPTY */
      .write_active(core_active),
      .write_space (core_space),
      .clk_read    (eg_clock),
      .read_reset  (eg_reset),
      .read_pop    (port_pop),
      .read_valid  (port_valid),
      .read_active (port_active),
      .read_data   (port_word)
    );

    pktbuf_egress #(
      .LOCAL_BITS(LOCAL_BITS)
    ) u_port (
      .clk        (eg_clock),
      .reset      (eg_reset),
      .fifo_active(port_active),
      .fifo_valid (port_valid),
      .fifo_queue (port_word[33 +: LOCAL_BITS]),
      .fifo_last  (port_word[32]),
      .fifo_data  (port_word[31:0]),
      .fifo_pop   (port_pop),
      .out_valid  (out_valid[e]),
      .out_ready  (out_ready[e]),
      .out_data   (out_data[e*32 +: 32]),
      .out_last   (out_last[e]),
      .out_error  (out_error[e]),
      .out_queue  (out_queue[e*LOCAL_BITS +: LOCAL_BITS])
    );
  end

  pktbuf_lists #(
    .REQUESTERS(USERS),
    .READERS   (EGRESS_PORTS),
    .BANKS     (BANKS),
    .SLOT_BITS (SLOT_BITS),
    .WORD_BITS (WORD_BITS),
    .QUEUES    (LIST_QUEUES)
  ) u_lists (
    .clk           (core_clock),
    .reset         (core_reset),
    .op_valid      (op_valid),
    .op_kind       (op_kind),
    .op_page       (op_page),
    .op_first      (op_first),
    .op_queue      (op_queue),
    .op_last       (op_last),
    .op_count      (op_count),
    .op_grant      (op_grant),
    .alloc_page    (alloc_page),
    .read_page     (table_page),
    .read_next     (table_next),
    .read_end      (table_end),
    .read_last     (table_last),
    .queue_head    (queue_head),
    .queue_nonempty(queue_nonempty)
  );

  pktbuf_banks #(
    .BANKS  (BANKS),
    .WRITERS(INGRESS_PORTS),
    .READERS(EGRESS_PORTS)
  ) u_banks (
    .clk          (core_clock),
    .reset        (core_reset),
    .write_request(write_request),
    .write_bank   (write_bank),
    .write_address(write_address),
    .write_data   (write_data),
    .write_grant  (write_grant),
    .read_request (read_request),
    .read_bank    (read_bank),
    .read_address (read_address),
    .read_grant   (read_grant),
    .bank_data    (bank_data)
  );

endmodule
