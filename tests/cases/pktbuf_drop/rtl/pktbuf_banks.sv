module pktbuf_banks #(
  parameter int BANKS   = 12,
  parameter int WRITERS = 4,
  parameter int READERS = 4,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int USERS     = WRITERS + READERS
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 write_request [WRITERS],
  input  logic [BANK_BITS-1:0] write_bank    [WRITERS],
  input  logic [7:0]           write_address [WRITERS],
  input  logic [31:0]          write_data    [WRITERS],
  output logic                 write_grant   [WRITERS],

  input  logic                 read_request  [READERS],
  input  logic [BANK_BITS-1:0] read_bank     [READERS],
  input  logic [7:0]           read_address  [READERS],
  output logic                 read_grant    [READERS],

  output logic [31:0]          bank_data     [BANKS]
);

  logic [USERS-1:0] grant [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [USERS-1:0] request;
    logic [7:0]       address;
    logic [31:0]      data;

    // registers on every macro pin
    logic             ram_enable;
    logic             ram_write;
    logic [7:0]       ram_address;
    logic [31:0]      ram_data;
    logic [31:0]      ram_out;
    logic             read_capture;

    for (genvar w = 0; w < WRITERS; w++) begin : g_write
      assign request[w] = write_request[w] && write_bank[w] == BANK_BITS'(b);
    end
    for (genvar r = 0; r < READERS; r++) begin : g_read
      assign request[WRITERS+r] = read_request[r] && read_bank[r] == BANK_BITS'(b);
    end

    pktbuf_arbiter #(.WIDTH(USERS)) u_arbiter (
      .clk    (clk),
      .reset  (reset),
      .request(request),
      .grant  (grant[b])
    );

    always_comb begin
      address = '0;
      data    = '0;
      for (int w = 0; w < WRITERS; w++) begin
        if (grant[b][w]) begin
          address = write_address[w];
          data    = write_data[w];
        end
      end
      for (int r = 0; r < READERS; r++) begin
        if (grant[b][WRITERS+r]) address = read_address[r];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        ram_enable   <= 1'b0;
        ram_write    <= 1'b0;
        read_capture <= 1'b0;
      end else begin
        ram_enable   <= grant[b] != '0;
        ram_write    <= grant[b][WRITERS-1:0] != '0;
        read_capture <= ram_enable && !ram_write;
      end
    end

    always_ff @(posedge clk) begin
      ram_address <= address;
      ram_data    <= data;
    end

    always_ff @(posedge clk) begin
      if (read_capture) bank_data[b] <= ram_out;
    end

    fakeram7_256x32 u_ram (
      .clk    (clk),
      .ce_in  (ram_enable),
      .we_in  (ram_write),
      .addr_in(ram_address),
      .wd_in  (ram_data),
      .rd_out (ram_out)
    );
  end

  for (genvar w = 0; w < WRITERS; w++) begin : g_write_grant
    always_comb begin
      write_grant[w] = 1'b0;
      for (int b = 0; b < BANKS; b++) write_grant[w] = write_grant[w] | grant[b][w];
    end
  end

  for (genvar r = 0; r < READERS; r++) begin : g_read_grant
    always_comb begin
      read_grant[r] = 1'b0;
      for (int b = 0; b < BANKS; b++) read_grant[r] = read_grant[r] | grant[b][WRITERS+r];
    end
  end

endmodule
