`timescale 1ns/1ps

module cdc_fifo_tb;

  localparam int WIDTH        = 16;
  localparam int DEPTH        = 4;
  localparam int ADDR         = $clog2(DEPTH);
  localparam int RESET_CYCLES = 12;
  localparam int PRINT_LIMIT  = 20;

  // both sides must be active this many cycles of the slower clock after the
  // last reset input falls
  localparam int ACTIVE_CYCLES = 40;

  logic             clk_write   = 1'b0;
  logic             clk_read    = 1'b0;
  logic             write_reset = 1'b0;
  logic             write_valid = 1'b0;
  logic [WIDTH-1:0] write_data  = '0;
  logic             write_ready;
  logic             write_active;
  logic [ADDR:0]    write_space;
  logic             read_reset  = 1'b0;
  logic             read_pop    = 1'b0;
  logic             read_valid;
  logic             read_active;
  logic [WIDTH-1:0] read_data;

  cdc_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) dut (
    .clk_write   (clk_write),
    .write_reset (write_reset),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_ready (write_ready),
    .write_active(write_active),
    .write_space (write_space),
    .clk_read    (clk_read),
    .read_reset  (read_reset),
    .read_pop    (read_pop),
    .read_valid  (read_valid),
    .read_active (read_active),
    .read_data   (read_data)
  );

  int unsigned random_state = 0;
  int          errors       = 0;
  int          printed      = 0;
  string       start_name;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return int'(random_next() % 100) < percent;
  endfunction

  task automatic fail(string message);
    errors++;
    if (printed < PRINT_LIMIT) $display("ERROR %.3f ns: %s: %s", $realtime, start_name, message);
    if (printed == PRINT_LIMIT) $display("further errors counted, not printed");
    printed++;
  endtask

  // clocks, stopped low between starts
  real write_period  = 1.09;
  real read_period   = 1.4;
  bit  write_running = 1'b0;
  bit  read_running  = 1'b0;

  initial forever begin
    wait (write_running);
    #(write_period / 2.0);
    clk_write = write_running ? !clk_write : 1'b0;
  end

  initial forever begin
    wait (read_running);
    #(read_period / 2.0);
    clk_read = read_running ? !clk_read : 1'b0;
  end

  function automatic real slow_period();
    return write_period > read_period ? write_period : read_period;
  endfunction

  task automatic stop_clocks();
    write_running = 1'b0;
    read_running  = 1'b0;
    #(2.0 * slow_period());
  endtask

  task automatic start_clocks();
    write_running = 1'b1;
    #(read_period * (random_next() % 1000) / 1000.0);
    read_running = 1'b1;
  endtask

  // starting values, static so that force can follow them
  logic [1:0]  preset_write_state;
  logic [1:0]  preset_read_state;
  logic        preset_flush;
  logic        preset_flush_ack;
  logic        preset_flush_request;
  logic        preset_flush_again;
  logic [31:0] preset_write_binary;
  logic [31:0] preset_write_gray;
  logic [31:0] preset_read_binary;
  logic [31:0] preset_read_gray;
  logic [31:0] preset_write_stage;
  logic [31:0] preset_write_synced;
  logic [31:0] preset_read_stage;
  logic [31:0] preset_read_synced;

  // the start as the registers hold it
  task automatic describe_start();
    start_name = $sformatf("write %.2f ns read %.2f ns, from write_state %0d read_state %0d flush %0d flush_ack %0d flush_request %0d flush_again %0d u_sync_write %b/%b u_sync_read %b/%b",
                           write_period, read_period, dut.write_state, dut.read_state, dut.flush,
                           dut.flush_ack, dut.flush_request, dut.flush_again, dut.u_sync_write.stage,
                           dut.u_sync_write.q, dut.u_sync_read.stage, dut.u_sync_read.q);
  endtask

  // force the start into the registers with both clocks stopped, then let go
  task automatic apply_start();
    force dut.write_state        = type(dut.write_state)'(preset_write_state);
    force dut.read_state         = type(dut.read_state)'(preset_read_state);
    force dut.flush              = preset_flush;
    force dut.flush_ack          = preset_flush_ack;
    force dut.flush_request      = preset_flush_request;
    force dut.flush_again        = preset_flush_again;
    force dut.write_binary       = preset_write_binary[ADDR:0];
    force dut.write_gray         = preset_write_gray[ADDR:0];
    force dut.read_binary        = preset_read_binary[ADDR:0];
    force dut.read_gray          = preset_read_gray[ADDR:0];
    force dut.u_sync_write.stage = preset_write_stage;
    force dut.u_sync_write.q     = preset_write_synced;
    force dut.u_sync_read.stage  = preset_read_stage;
    force dut.u_sync_read.q      = preset_read_synced;
    #0.01;
    release dut.write_state;
    release dut.read_state;
    release dut.flush;
    release dut.flush_ack;
    release dut.flush_request;
    release dut.flush_again;
    release dut.write_binary;
    release dut.write_gray;
    release dut.read_binary;
    release dut.read_gray;
    release dut.u_sync_write.stage;
    release dut.u_sync_write.q;
    release dut.u_sync_read.stage;
    release dut.u_sync_read.q;
    #0.01;
    describe_start();
  endtask

  // an unused code with the read side flushing, everything else clear. The
  // flush bit is the top bit of u_sync_write.
  task automatic directed_start(logic [1:0] write_code, logic [1:0] read_code);
    int flush_bit = $bits(dut.u_sync_write.stage) - 1;
    preset_write_state   = write_code;
    preset_read_state    = read_code;
    preset_flush         = 1'b1;
    preset_flush_ack     = 1'b0;
    preset_flush_request = 1'b0;
    preset_flush_again   = 1'b0;
    preset_write_binary  = '0;
    preset_write_gray    = '0;
    preset_read_binary   = '0;
    preset_read_gray     = '0;
    preset_write_stage   = 32'd1 << flush_bit;
    preset_write_synced  = 32'd1 << flush_bit;
    preset_read_stage    = '0;
    preset_read_synced   = '0;
  endtask

  task automatic random_start();
    preset_write_state   = 2'(random_next());
    preset_read_state    = 2'(random_next());
    preset_flush         = 1'(random_next());
    preset_flush_ack     = 1'(random_next());
    preset_flush_request = 1'(random_next());
    preset_flush_again   = 1'(random_next());
    preset_write_binary  = random_next();
    preset_write_gray    = random_next();
    preset_read_binary   = random_next();
    preset_read_gray     = random_next();
    preset_write_stage   = random_next();
    preset_write_synced  = random_next();
    preset_read_stage    = random_next();
    preset_read_synced   = random_next();
  endtask

  // resets, each driven on the falling edge of its own clock
  realtime reset_end = 0.0;

  task automatic reset_sides(bit write_side, bit read_side, int cycles);
    fork
      if (write_side) begin
        @(negedge clk_write);
        write_reset = 1'b1;
        repeat (cycles) @(negedge clk_write);
        write_reset = 1'b0;
      end
      if (read_side) begin
        @(negedge clk_read);
        read_reset = 1'b1;
        repeat (cycles) @(negedge clk_read);
        read_reset = 1'b0;
      end
    join
    reset_end = $realtime;
  endtask

  task automatic power_up();
    stop_clocks();
    apply_start();
    write_reset = 1'b1;
    read_reset  = 1'b1;
    start_clocks();
    reset_sides(1'b1, 1'b1, RESET_CYCLES);
  endtask

  // both sides active within the bound
  real worst_cycles = 0.0;

  task automatic wait_active(string step, output bit active);
    real cycles;
    active = 1'b0;
    while ($realtime - reset_end <= ACTIVE_CYCLES * slow_period()) begin
      if (write_active && read_active) begin
        active = 1'b1;
        break;
      end
      @(negedge clk_write or negedge clk_read);
    end
    cycles = ($realtime - reset_end) / slow_period();
    if (active && cycles > worst_cycles) worst_cycles = cycles;
    if (!active) begin
      fail($sformatf("not active %0d cycles after the end of the %s (write_state %0d read_state %0d flush %0d flush_ack %0d write_active %0d read_active %0d)",
                     ACTIVE_CYCLES, step, dut.write_state, dut.read_state, dut.flush, dut.flush_ack,
                     write_active, read_active));
    end
  endtask

  // traffic: words written in order must be read in order, once each
  bit               sending      = 1'b0;
  int               to_send      = 0;
  int               written      = 0;
  int               received     = 0;
  logic [WIDTH-1:0] base         = '0;
  bit               ready_seen   = 1'b0;
  bit               valid_seen   = 1'b0;
  logic [WIDTH-1:0] data_seen    = '0;
  string            traffic_step;

  always @(negedge clk_write) begin
    if (write_valid && ready_seen) begin
      written++;
      write_valid = 1'b0;
    end
    if (sending && !write_active) fail($sformatf("write side inactive in traffic after the %s", traffic_step));
    if (sending && !write_valid && written < to_send && chance(70)) begin
      write_valid = 1'b1;
      write_data  = base + WIDTH'(written);
    end
    if (!sending) write_valid = 1'b0;
    ready_seen = write_ready;
  end

  always @(negedge clk_read) begin
    if (read_pop && valid_seen) begin
      if (data_seen !== base + WIDTH'(received)) begin
        fail($sformatf("word %0d read as %h, written as %h, after the %s", received, data_seen,
                       base + WIDTH'(received), traffic_step));
      end
      received++;
    end
    if (sending && !read_active) fail($sformatf("read side inactive in traffic after the %s", traffic_step));
    read_pop   = sending && chance(70);
    valid_seen = read_valid;
    data_seen  = read_data;
  end

  task automatic traffic(string step, int words);
    realtime start = $realtime;
    traffic_step = step;
    base         = WIDTH'(random_next());
    to_send      = words;
    written      = 0;
    received     = 0;
    sending      = 1'b1;
    while (received < words && $realtime - start < (8 * words + 40) * slow_period()) begin
      @(negedge clk_read);
    end
    sending = 1'b0;
    if (written != words || received != words) begin
      fail($sformatf("%0d of %0d words written and %0d read after the %s", written, words, received, step));
    end
    repeat (6) @(negedge clk_read);
    if (read_valid) fail($sformatf("a word left over after %0d read, after the %s", received, step));
  endtask

  task automatic check_step(string step, int words);
    bit active;
    wait_active(step, active);
    if (active) traffic(step, words);
  endtask

  // each unused code with the read side flushing, through every kind of reset
  task automatic directed(logic [1:0] write_code, logic [1:0] read_code);
    directed_start(write_code, read_code);
    power_up();
    check_step("power-up reset", 2 * DEPTH + 3);
    #200;
    reset_end = $realtime;
    check_step("200 ns of running", 2 * DEPTH + 3);
    reset_sides(1'b0, 1'b1, RESET_CYCLES);
    check_step("read-side reset", 2 * DEPTH + 3);
    reset_sides(1'b1, 1'b0, RESET_CYCLES);
    check_step("write-side reset", 2 * DEPTH + 3);
    reset_sides(1'b1, 1'b1, RESET_CYCLES);
    check_step("reset of both sides", 2 * DEPTH + 3);
  endtask

  int unsigned seed          = 1;
  int          starts        = 2000;
  int          dead          = 0;
  int          errors_before = 0;
  real         periods [3] = '{0.9, 1.2, 1.5};

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("starts=%d", starts));
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);

    for (int w = 0; w < 4; w++) begin
      for (int r = 0; r < 4; r++) begin
        if (w == 3 || r == 3) begin
          write_period = 1.09;
          read_period  = 1.4;
          directed(2'(w), 2'(r));
        end
      end
    end
    $display("directed starts done, %0d errors", errors);

    // every control and synchronizer bit at random, at nine pairs of periods
    printed = 0;
    foreach (periods[w]) begin
      foreach (periods[r]) begin
        dead         = 0;
        write_period = periods[w];
        read_period  = periods[r];
        for (int n = 0; n < starts; n++) begin
          errors_before = errors;
          random_start();
          power_up();
          check_step("power-up reset", DEPTH + 1);
          if (errors != errors_before) dead++;
        end
        $display("write %.2f ns read %.2f ns: %0d of %0d random starts failed", write_period, read_period, dead, starts);
      end
    end

    $display("FIGURE worst_active_cycles %.1f", worst_cycles);
    $display("FIGURE random_starts %0d", 9 * starts);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR watchdog: the bench did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
