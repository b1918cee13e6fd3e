`timescale 1ns / 1ps

module pimc_tb;

  localparam int MAX_SAMPLES = 32768;
  localparam int MAX_COMMANDS = 4096;
  int max_errors = 20;
  localparam int LATENCY_LIMIT = 20;
  localparam real WATCHDOG_NS = 4.0e6;
  localparam real REAL_CORE_NS = 1000.0 / 155.0;

  // expected-output classes
  localparam int RAW = 0;
  localparam int CORRECTED = 1;
  localparam int FALLING = 2;
  localparam int RISING = 3;
  localparam int EITHER = 4;
  localparam int UNCHECKED = 5;

  // script operations
  localparam int OP_END = 0;
  localparam int OP_CLOCKS = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_READ = 3;
  localparam int OP_READ_EITHER = 4;
  localparam int OP_READ_RANGE = 5;
  localparam int OP_POLL = 6;
  localparam int OP_WAIT_TX = 7;
  localparam int OP_WAIT_CORE = 8;
  localparam int OP_SLEEP = 9;
  localparam int OP_RESET = 10;
  localparam int OP_SEGMENT = 11;
  localparam int OP_WAIT_DONE = 12;
  localparam int OP_MARK_RESTART = 13;
  localparam int OP_TRANSFER_RESET = 14;
  localparam int OP_PHASE = 15;
  localparam int OP_WAIT_NS = 16;
  localparam int OP_FIGURE = 17;
  localparam int OP_DATA = 18;
  localparam int OP_WAIT_REG = 19;
  localparam int OP_READ_DROPPED = 20;
  localparam int OP_CLOCK_RESET = 21;
  localparam int OP_TEST_MODE = 22;
  localparam int OP_BURST = 23;
  localparam logic [31:0] END_MARK = 32'h454E4421;
  localparam logic [31:0] DATA_MARK = 32'hDA7AE0F5;

  // stream driver modes
  localparam int STREAM_IDLE = 0;
  localparam int STREAM_RUN = 1;
  localparam int STREAM_START = 2;
  localparam int STREAM_COUNT = 3;
  localparam int STREAM_WAIT = 4;

  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b1;

  logic [31:0] tx_data = '0;
  logic tx_valid = 1'b0;
  logic [1:0] tx_branch = '0;
  logic [31:0] rx_in_data = '0;
  logic rx_in_valid = 1'b0;
  logic [1:0] rx_in_branch = '0;
  logic [31:0] rx_out_data;
  logic rx_out_valid;
  logic [1:0] rx_out_branch;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0] br_sleep = '0;
  logic test_mode = 1'b0;
  logic [22:0] scan_out;

  pimc dut (
    .clk_core      (clk_core),
    .clk_tx        (clk_tx),
    .clk_rx        (clk_rx),
    .clk_reg       (clk_reg),
    .rst_n         (rst_n),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_branch     (tx_branch),
    .rx_in_data    (rx_in_data),
    .rx_in_valid   (rx_in_valid),
    .rx_in_branch  (rx_in_branch),
    .rx_out_data   (rx_out_data),
    .rx_out_valid  (rx_out_valid),
    .rx_out_branch (rx_out_branch),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .br_sleep      (br_sleep),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // cases
  logic [31:0] tx_memory [MAX_SAMPLES];
  logic [31:0] rx_memory [MAX_SAMPLES];
  logic [35:0] expect_memory [MAX_SAMPLES];
  logic [127:0] script [MAX_COMMANDS];
  string test_name;
  real period_ns;

  int errors = 0;
  int script_step = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= max_errors) begin
      $display("ERROR %s: %s at %0t, script step %0d", test_name, message, $realtime, script_step);
    end
    if (errors == max_errors) begin
      $display("%s: further errors are counted, not printed", test_name);
    end
  endtask

  // clocks, scheduled from absolute times so that their ratios hold exactly
  real core_period;
  real tx_period;
  real rx_period;
  real reg_period;
  real clock_origin;
  real rx_origin;
  real rx_phase_request;
  bit rx_phase_pending = 1'b0;
  bit tx_hold = 1'b0;
  bit rx_hold = 1'b0;
  event clocks_start;

  initial begin : core_clock
    longint edge_count;
    @(clocks_start);
    edge_count = 0;
    forever begin
      #(clock_origin + edge_count * core_period - $realtime);
      clk_core = 1'b1;
      #(clock_origin + (edge_count + 0.5) * core_period - $realtime);
      clk_core = 1'b0;
      edge_count++;
    end
  end

  initial begin : tx_clock
    longint edge_count;
    @(clocks_start);
    edge_count = 0;
    forever begin
      #(clock_origin + edge_count * tx_period - $realtime);
      clk_tx = !tx_hold;
      #(clock_origin + (edge_count + 0.5) * tx_period - $realtime);
      clk_tx = 1'b0;
      edge_count++;
    end
  end

  // a phase change stretches one low phase, as a front-end clock may between bursts
  initial begin : rx_clock
    longint edge_count;
    real next_rise;
    @(clocks_start);
    edge_count = 0;
    forever begin
      next_rise = rx_origin + edge_count * rx_period;
      #(next_rise - $realtime);
      clk_rx = !rx_hold;
      #(next_rise + 0.5 * rx_period - $realtime);
      clk_rx = 1'b0;
      edge_count++;
      if (rx_phase_pending) begin
        rx_phase_pending = 1'b0;
        rx_origin = clock_origin + rx_phase_request;
        edge_count = longint'($ceil(($realtime + 0.5 * rx_period - rx_origin) / rx_period));
      end
    end
  end

  initial begin : reg_clock
    longint edge_count;
    @(clocks_start);
    edge_count = 0;
    forever begin
      #(clock_origin + 1.7 + edge_count * reg_period - $realtime);
      clk_reg = 1'b1;
      #(clock_origin + 1.7 + (edge_count + 0.5) * reg_period - $realtime);
      clk_reg = 1'b0;
      edge_count++;
    end
  end

  // stream drivers
  int tx_mode = STREAM_IDLE;
  int rx_mode = STREAM_IDLE;
  int segment_base;
  int segment_total;
  int segment_skew;
  bit switch_request = 1'b0;
  bit rx_stop_request = 1'b0;
  int tx_count = 0;
  int rx_count = 0;
  int tx_countdown;
  int rx_countdown;
  bit expect_outputs = 1'b0;
  longint rx_cycle = 0;
  real tx_start_time;
  real rx_start_time;
  int segment_lead = 0;
  int tx_lead;
  int rx_lead;
  int tx_unopened = 0;
  int rx_unopened = 0;
  int burst_position = -1;
  int burst_count;
  int tx_order [$];
  bit counting_unopened = 1'b1;

  typedef struct {
    int branch;
    longint cycle;
  } pending_t;
  pending_t pending [$];

  // samples ahead of the first branch-0 sample, which the design drops
  task automatic drive_tx_lead();
    tx_data <= ~tx_memory[segment_base + tx_lead];
    tx_branch <= 2'(4 - tx_lead);
    tx_valid <= 1'b1;
    tx_lead--;
    if (counting_unopened) begin
      tx_unopened++;
    end
  endtask

  task automatic drive_rx_lead();
    rx_in_data <= ~rx_memory[segment_base + rx_lead];
    rx_in_branch <= 2'(4 - rx_lead);
    rx_in_valid <= 1'b1;
    rx_lead--;
    if (counting_unopened) begin
      rx_unopened++;
    end
  endtask

  task automatic drive_tx(input int position);
    if (position == 0) begin
      tx_start_time = $realtime;
    end
    if (counting_unopened && !expect_outputs) begin
      tx_unopened++;
    end
    tx_data <= tx_memory[segment_base + position];
    tx_branch <= position[1:0];
    tx_valid <= 1'b1;
  endtask

  task automatic drive_rx(input int position);
    pending_t entry;
    if (position == 0) begin
      rx_start_time = $realtime;
    end
    if (counting_unopened && !expect_outputs) begin
      rx_unopened++;
    end
    rx_in_data <= rx_memory[segment_base + position];
    rx_in_branch <= position[1:0];
    rx_in_valid <= 1'b1;
    if (expect_outputs) begin
      entry.branch = position % 4;
      entry.cycle = rx_cycle + 1;
      pending.push_back(entry);
    end
  endtask

  // the leading stream starts at its first edge after the gap, the other one a number of its own edges later
  always @(posedge clk_tx) begin
    if (switch_request) begin
      switch_request = 1'b0;
      tx_valid <= 1'b0;
      rx_stop_request = 1'b1;
      tx_lead = segment_lead;
      rx_lead = segment_lead;
      tx_mode = segment_skew >= 0 ? STREAM_START : STREAM_WAIT;
    end else begin
      if (tx_mode == STREAM_COUNT) begin
        tx_countdown--;
        if (tx_countdown == 0) begin
          tx_mode = STREAM_START;
        end
      end
      case (tx_mode)
        STREAM_START: begin
          if (segment_skew >= 0 && tx_lead == segment_lead) begin
            rx_countdown = segment_skew > 1 ? segment_skew : 1;
            rx_mode = STREAM_COUNT;
          end
          if (tx_lead > 0) begin
            drive_tx_lead();
          end else begin
            tx_count = 0;
            drive_tx(0);
            tx_count = 1;
            tx_mode = STREAM_RUN;
          end
        end
        STREAM_RUN: begin
          // a burst sends several samples of one stream back to back, and the other streams' samples of
          // those indices after them
          if (tx_count == burst_position) begin
            burst_position = -1;
            for (int k = 0; k < burst_count; k++) begin
              tx_order.push_back(tx_count + 4 * k);
            end
            for (int k = 1; k < 4 * burst_count - 3; k++) begin
              if (k % 4 != 0) begin
                tx_order.push_back(tx_count + k);
              end
            end
          end
          if (tx_order.size() != 0) begin
            drive_tx(tx_order.pop_front());
            tx_count++;
          end else if (tx_count < segment_total) begin
            drive_tx(tx_count);
            tx_count++;
          end else begin
            tx_valid <= 1'b0;
          end
        end
        default: tx_valid <= 1'b0;
      endcase
    end
  end

  // outputs are sampled before the next receive sample is driven
  always @(posedge clk_rx) begin
    check_port();
    rx_cycle++;
    if (rx_stop_request) begin
      rx_stop_request = 1'b0;
      rx_in_valid <= 1'b0;
      if (segment_skew < 0) begin
        rx_mode = STREAM_START;
      end else if (rx_mode != STREAM_COUNT) begin
        rx_mode = STREAM_IDLE;
      end
    end else begin
      if (rx_mode == STREAM_COUNT) begin
        rx_countdown--;
        if (rx_countdown == 0) begin
          rx_mode = STREAM_START;
        end
      end
      case (rx_mode)
        STREAM_START: begin
          if (segment_skew < 0 && rx_lead == segment_lead) begin
            tx_countdown = -segment_skew;
            tx_mode = STREAM_COUNT;
          end
          if (rx_lead > 0) begin
            drive_rx_lead();
          end else begin
            rx_count = 0;
            drive_rx(0);
            rx_count = 1;
            rx_mode = STREAM_RUN;
          end
        end
        STREAM_RUN: begin
          if (rx_count < segment_total) begin
            drive_rx(rx_count);
            rx_count++;
          end else begin
            rx_in_valid <= 1'b0;
          end
        end
        default: rx_in_valid <= 1'b0;
      endcase
    end
  end

  // output checker
  int out_count [4];
  bit fell [4];
  bit rose [4];
  int last_class [4];
  bit was_corrected [4];
  bit mark_armed [4];
  int mark_index [4];
  int mark_bound [4];
  int worst_resume = -1;
  int checked [4][6];
  int matched [4];
  real first_matched_at [4];
  real last_matched_at [4];
  int worst_latency = 0;
  int mismatches = 0;

  function automatic string class_name(input int value);
    case (value)
      RAW: return "raw";
      CORRECTED: return "corrected";
      FALLING: return "stop window";
      RISING: return "restart window";
      EITHER: return "raw or corrected";
      default: return "unchecked";
    endcase
  endfunction

  task automatic check_output(input int branch, input logic [31:0] data);
    int index;
    int position;
    int kind;
    logic [31:0] raw;
    logic [31:0] expected;
    bit good;
    bit is_raw;
    bit is_corrected;
    pending_t entry;
    longint latency;

    if (pending.size() == 0) begin
      fail($sformatf("output on branch %0d with no receive sample pending", branch));
      return;
    end
    entry = pending.pop_front();
    if (entry.branch != branch) begin
      fail($sformatf("output order: branch %0d came where branch %0d was due", branch, entry.branch));
    end
    latency = rx_cycle - entry.cycle;
    if (latency > worst_latency) begin
      worst_latency = int'(latency);
    end
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("branch %0d receive latency %0d clk_rx cycles", branch, latency));
    end

    index = out_count[branch];
    out_count[branch]++;
    position = 4 * index + branch;
    if (position >= segment_total) begin
      fail($sformatf("branch %0d output %0d beyond the segment", branch, index));
      return;
    end
    raw = rx_memory[segment_base + position];
    expected = expect_memory[segment_base + position][31:0];
    kind = int'(expect_memory[segment_base + position][35:32]);
    is_raw = data == raw;
    is_corrected = data == expected && expected != raw;
    if (kind != last_class[branch]) begin
      fell[branch] = 1'b0;
      rose[branch] = 1'b0;
      last_class[branch] = kind;
    end

    case (kind)
      RAW: good = is_raw;
      CORRECTED: good = data == expected;
      FALLING: begin
        good = is_raw || data == expected;
        if (is_corrected && fell[branch]) begin
          fail($sformatf("branch %0d sample %0d corrected after an uncorrected one inside the stop window", branch, index));
        end
        if (is_raw && expected != raw) begin
          fell[branch] = 1'b1;
        end
      end
      RISING: begin
        good = is_raw || data == expected;
        if (is_raw && expected != raw && rose[branch]) begin
          fail($sformatf("branch %0d sample %0d uncorrected after correction resumed", branch, index));
        end
        if (is_corrected) begin
          rose[branch] = 1'b1;
        end
      end
      EITHER: good = is_raw || data == expected;
      default: good = 1'b1;
    endcase
    if (kind <= UNCHECKED) begin
      checked[branch][kind]++;
    end

    // where correction stops and resumes
    if (data != raw || expected != raw) begin
      if ((data != raw) != was_corrected[branch]) begin
        if (index > 0) begin
          $display("%s: branch %0d %s at receive sample %0d (%0t)", test_name, branch,
                   data != raw ? "corrects from" : "passes uncorrected from", index, $realtime);
        end
        was_corrected[branch] = data != raw;
      end
    end
    if (!good) begin
      mismatches++;
      fail($sformatf("branch %0d sample %0d (%s): expected %08h, got %08h, input %08h",
                     branch, index, class_name(kind), expected, data, raw));
    end

    // corrected outputs that match the model
    if (kind == CORRECTED && good) begin
      if (matched[branch] == 0) begin
        first_matched_at[branch] = $realtime;
      end
      last_matched_at[branch] = $realtime;
      matched[branch]++;
    end

    // restart bound
    if (mark_armed[branch] && index >= mark_index[branch]) begin
      if (is_corrected && (kind == CORRECTED || kind == RISING || kind == EITHER)) begin
        mark_armed[branch] = 1'b0;
        if (index - mark_index[branch] > worst_resume) begin
          worst_resume = index - mark_index[branch];
        end
        $display("%s: branch %0d corrects again at receive sample %0d, %0d after the restart request",
                 test_name, branch, index, index - mark_index[branch]);
      end
      if (index - mark_index[branch] > mark_bound[branch]) begin
        mark_armed[branch] = 1'b0;
        fail($sformatf("branch %0d not corrected within %0d receive samples of its restart", branch, mark_bound[branch]));
      end
    end
  endtask

  task automatic check_port();
    if (rx_out_valid === 1'b1) begin
      if (!expect_outputs) begin
        fail($sformatf("output on branch %0d while no stream runs", rx_out_branch));
      end else begin
        check_output(int'(rx_out_branch), rx_out_data);
      end
    end else if (rx_out_valid !== 1'b0 && rst_n === 1'b1 && expect_outputs) begin
      fail("rx_out_valid unknown");
    end
  endtask

  // register port
  int last_ack_rx_count = 0;
  longint transfer_cycles_total = 0;
  int transfers = 0;

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int cycles;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 400);
    if (cycles >= 400) begin
      fail($sformatf("no acknowledge for %s of %04h", write ? "write" : "read", address));
    end
    read_data = reg_rdata;
    last_ack_rx_count = rx_count;
    transfer_cycles_total += cycles;
    transfers++;
    reg_req <= 1'b0;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < 400);
    if (cycles >= 400) begin
      fail($sformatf("acknowledge stuck after %04h", address));
    end
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  // reset
  task automatic flush_outputs();
    expect_outputs = 1'b0;
    pending.delete();
    for (int b = 0; b < 4; b++) begin
      mark_armed[b] = 1'b0;
    end
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    tx_unopened = 0;
    rx_unopened = 0;
    counting_unopened = 1'b1;
  endtask

  task automatic chip_reset(input real low_ns);
    #(0.37);
    rst_n = 1'b0;
    flush_outputs();
    #(low_ns);
    release_reset();
  endtask

  // a register write hit by rst_n a given number of clk_reg cycles after its request rises
  task automatic transfer_reset(input logic [15:0] address, input logic [31:0] data, input int delay_cycles,
                                input logic [31:0] reset_value);
    bit ack_seen;
    bit seen_at_reset;
    bit done;
    logic [31:0] read_data;
    logic [31:0] expected;
    ack_seen = 1'b0;
    done = 1'b0;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= address;
    reg_wdata <= data;
    fork
      begin
        int cycles;
        cycles = 0;
        while (!done && cycles < 800) begin
          @(posedge clk_reg);
          cycles++;
          if (!ack_seen && reg_ack === 1'b1) begin
            ack_seen = 1'b1;
            reg_req <= 1'b0;
          end else if (ack_seen && reg_ack === 1'b0) begin
            done = 1'b1;
          end
        end
        if (!done) begin
          fail($sformatf("transfer to %04h never ended after the reset", address));
        end
      end
      begin
        repeat (delay_cycles) @(posedge clk_reg);
        #(7.3);
        seen_at_reset = ack_seen;
        rst_n = 1'b0;
        flush_outputs();
        #(100.0);
        release_reset();
      end
    join
    expected = seen_at_reset ? reset_value : data;
    register_read(address, read_data);
    if (read_data !== expected) begin
      fail($sformatf("register %04h after a reset %0d cycles into its write: expected %08h, got %08h",
                     address, delay_cycles, expected, read_data));
    end
    if (expected != reset_value) begin
      register_write(address, reset_value);
    end
  endtask

  // a chip reset with stream clocks held: no access may complete while their domains are still in reset
  task automatic clock_reset(input int held, input logic [15:0] address, input logic [31:0] expected, input int hold_ns);
    int cycles;
    logic [31:0] read_data;
    @(negedge clk_reg);
    tx_hold = held[0];
    rx_hold = held[1];
    #(0.37);
    rst_n = 1'b0;
    flush_outputs();
    #(100.0);
    release_reset();
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= address;
    reg_wdata <= '0;
    cycles = 0;
    while (cycles * reg_period < hold_ns) begin
      @(posedge clk_reg);
      cycles++;
      if (reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack %b while clock mask %0d holds a domain in reset", reg_ack, held));
        break;
      end
    end
    tx_hold = 1'b0;
    rx_hold = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 400) begin
      @(posedge clk_reg);
      cycles++;
    end
    if (cycles >= 400) begin
      fail($sformatf("no acknowledge for %04h once the held clocks run", address));
    end
    read_data = reg_rdata;
    if (read_data !== expected) begin
      fail($sformatf("read %04h after a reset with held clocks: expected %08h, got %08h", address, expected, read_data));
    end
    reg_req <= 1'b0;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < 400);
    if (cycles >= 400) begin
      fail($sformatf("acknowledge stuck after %04h", address));
    end
  endtask

  // script
  task automatic start_segment(input int base, input int total, input int skew, input int lead);
    for (int b = 0; b < 4; b++) begin
      out_count[b] = 0;
      fell[b] = 1'b0;
      rose[b] = 1'b0;
      last_class[b] = -1;
      was_corrected[b] = 1'b0;
      mark_armed[b] = 1'b0;
    end
    pending.delete();
    burst_position = -1;
    tx_order.delete();
    segment_skew = skew;
    segment_lead = lead;
    @(posedge clk_core);
    switch_request = 1'b1;
    wait (switch_request == 1'b0);
    segment_base = base;
    segment_total = total;
    expect_outputs = 1'b1;
    wait (tx_mode == STREAM_RUN && rx_mode == STREAM_RUN);
    counting_unopened = 1'b0;
    $display("%s: segment of %0d receive samples from %0d starts at %0t, receive %.3f ns after transmit", test_name,
             total, base, $realtime, rx_start_time - tx_start_time);
  endtask

  task automatic wait_done();
    real limit;
    limit = $realtime + (segment_total + 64) * (tx_period > rx_period ? tx_period : rx_period) * 1.5;
    while ((tx_count < segment_total || rx_count < segment_total) && $realtime < limit) begin
      @(posedge clk_core);
    end
    limit = $realtime + 2000.0;
    while (pending.size() != 0 && $realtime < limit) begin
      @(posedge clk_core);
    end
    if (pending.size() != 0 || rx_count < segment_total) begin
      fail($sformatf("%0d receive samples never came out (%0d of %0d driven)", pending.size(), rx_count, segment_total));
    end
    for (int b = 0; b < 4; b++) begin
      if (mark_armed[b]) begin
        fail($sformatf("branch %0d did not correct again after its restart", b));
        mark_armed[b] = 1'b0;
      end
    end
  endtask

  task automatic print_figure();
    real slowest;
    real rate;
    slowest = 1.0e9;
    for (int b = 0; b < 4; b++) begin
      rate = 0.0;
      if (matched[b] > 1 && last_matched_at[b] > first_matched_at[b]) begin
        rate = 1000.0 * (matched[b] - 1) / (last_matched_at[b] - first_matched_at[b]) * (period_ns / REAL_CORE_NS);
      end
      $display("%s: branch %0d %0d corrected outputs matched, %.3f MSPS at 155 MHz", test_name, b, matched[b], rate);
      if (rate < slowest) begin
        slowest = rate;
      end
    end
    $display("FIGURE branch_msps %.3f", slowest);
  endtask

  task automatic run_script();
    logic [127:0] word;
    int op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] data;
    bit found;

    for (int step = 0; step < MAX_COMMANDS; step++) begin
      word = script[step];
      script_step = step;
      if ($isunknown(word)) begin
        fail($sformatf("script ends without END at step %0d", step));
        return;
      end
      op = int'(word[127:120]);
      a = word[119:96];
      b = word[95:64];
      c = word[63:32];
      d = word[31:0];
      case (op)
        OP_END: begin
          if (b !== END_MARK) begin
            fail($sformatf("script step %0d is no END of a generated script", step));
          end
          return;
        end
        OP_DATA: begin
          if (b >= MAX_SAMPLES || tx_memory[b] !== DATA_MARK || rx_memory[b] !== DATA_MARK
              || expect_memory[b] !== {4'h0, DATA_MARK}) begin
            fail($sformatf("the case data in tests/cases/%s does not hold %0d samples", test_name, b));
            return;
          end
        end
        OP_CLOCKS: begin
          core_period = period_ns;
          tx_period = b == 0 ? 1.25 * period_ns : b / 1000.0;
          rx_period = c == 0 ? 1.25 * period_ns : c / 1000.0;
          reg_period = d / 1000.0;
          clock_origin = 5.0;
          rx_origin = clock_origin + a / 1000.0;
          -> clocks_start;
        end
        OP_WRITE: register_write(a[15:0], b);
        OP_READ: begin
          register_read(a[15:0], data);
          if ((data & c) !== (b & c)) begin
            fail($sformatf("read %04h: expected %08h (mask %08h), got %08h", a[15:0], b, c, data));
          end
        end
        OP_READ_EITHER: begin
          register_read(a[15:0], data);
          if ((data & d) !== (b & d) && (data & d) !== (c & d)) begin
            fail($sformatf("read %04h: expected %08h or %08h, got %08h", a[15:0], b, c, data));
          end
        end
        OP_READ_RANGE: begin
          register_read(a[15:0], data);
          if (data < b || data > c) begin
            fail($sformatf("read %04h: expected %0d to %0d, got %0d", a[15:0], b, c, data));
          end
        end
        OP_POLL: begin
          found = 1'b0;
          for (int attempt = 0; attempt < int'(d) && !found; attempt++) begin
            register_read(a[15:0], data);
            found = (data & c) == (b & c);
          end
          if (!found) begin
            fail($sformatf("poll %04h: %08h (mask %08h) not reached, last %08h", a[15:0], b, c, data));
          end
        end
        OP_WAIT_TX: begin
          if (tx_count > int'(b) + 9) begin
            fail($sformatf("script late: transmit position %0d already at %0d", b, tx_count));
          end
          while (tx_count <= int'(b)) begin
            @(posedge clk_tx);
          end
        end
        OP_WAIT_CORE: repeat (b) @(posedge clk_core);
        OP_WAIT_REG: repeat (b) @(posedge clk_reg);
        OP_READ_DROPPED: begin
          int driven;
          driven = a[15:0] == 16'h0014 ? tx_unopened : rx_unopened;
          register_read(a[15:0], data);
          if (int'(data) > driven || int'(data) < driven - int'(b)) begin
            fail($sformatf("read %04h: %0d samples dropped, %0d were driven before the stream started", a[15:0], data,
                           driven));
          end
        end
        OP_SLEEP: begin
          @(posedge clk_core);
          br_sleep <= b[3:0];
        end
        OP_RESET: chip_reset(b / 1000.0);
        OP_SEGMENT: start_segment(int'(b), int'(c), int'(signed'(d)), int'(a));
        OP_WAIT_DONE: wait_done();
        OP_MARK_RESTART: begin
          mark_armed[int'(a)] = 1'b1;
          mark_index[int'(a)] = (c != 0 ? last_ack_rx_count : rx_count) / 4;
          mark_bound[int'(a)] = int'(b);
        end
        OP_TRANSFER_RESET: transfer_reset(a[15:0], b, int'(c), d);
        OP_CLOCK_RESET: clock_reset(int'(a), b[15:0], c, int'(d));
        OP_TEST_MODE: test_mode = a[0];
        OP_BURST: begin
          burst_position = int'(b);
          burst_count = int'(c);
        end
        OP_PHASE: begin
          rx_phase_request = a / 1000.0;
          rx_phase_pending = 1'b1;
          wait (rx_phase_pending == 1'b0);
        end
        OP_WAIT_NS: #(b * 1.0);
        OP_FIGURE: print_figure();
        default: begin
          fail($sformatf("unknown script operation %0d", op));
          return;
        end
      endcase
      if (errors >= 4 * max_errors) begin
        return;
      end
    end
  endtask

  task automatic finish_run();
    for (int b = 0; b < 4; b++) begin
      $display("%s: branch %0d outputs raw %0d, corrected %0d, stop window %0d, restart window %0d, either %0d, unchecked %0d",
               test_name, b, checked[b][RAW], checked[b][CORRECTED], checked[b][FALLING], checked[b][RISING],
               checked[b][EITHER], checked[b][UNCHECKED]);
    end
    $display("%s: %0d register transfers, %.1f clk_reg cycles to acknowledge on average", test_name, transfers,
             transfers ? 1.0 * transfer_cycles_total / transfers : 0.0);
    $display("%s: worst receive latency %0d clk_rx cycles, worst restart %0d receive samples, %0d mismatches",
             test_name, worst_latency, worst_resume, mismatches);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // power-on reset falls before the first clock edge, so it acts as an asynchronous assertion
  initial begin : power_on
    #(1.0);
    rst_n = 1'b0;
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
    finish_run();
  end

  initial begin : main
    string folder;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 20;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.451;
    end
    folder = {"tests/cases/", test_name};
    for (int i = 0; i < MAX_COMMANDS; i++) begin
      script[i] = 'x;
    end
    $readmemh({folder, "/script.hex"}, script);
    $readmemh({folder, "/tx.hex"}, tx_memory);
    $readmemh({folder, "/rx.hex"}, rx_memory);
    $readmemh({folder, "/expect.hex"}, expect_memory);
    for (int branch = 0; branch < 4; branch++) begin
      matched[branch] = 0;
      for (int kind = 0; kind < 6; kind++) begin
        checked[branch][kind] = 0;
      end
    end
    run_script();
    finish_run();
  end

endmodule
