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
  localparam int OP_CLOSINGS = 24;
  localparam int OP_LOCK_STREAMS = 35;
  localparam int OP_SOFT_RESET_ACCESS = 36;
  localparam int OP_SLEEP_AT = 37;
  localparam int OP_READ_AT = 38;
  localparam int OP_ALIGN = 39;
  localparam int OP_POWER_HOLD = 40;
  localparam int OP_WRITE_AT = 41;
  localparam logic [31:0] END_MARK = 32'h454E4421;
  localparam logic [31:0] DATA_MARK = 32'hDA7AE0F5;
  localparam logic [31:0] ID_VALUE = 32'h50494D43;

  // stream driver modes
  localparam int STREAM_IDLE = 0;
  localparam int STREAM_RUN = 1;
  localparam int STREAM_START = 2;
  localparam int STREAM_COUNT = 3;
  localparam int STREAM_WAIT = 4;
  localparam int STREAM_PROBE = 5;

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
  real rx_period_next;
  real tx_origin;
  real tx_phase_request;
  bit tx_phase_pending = 1'b0;
  real reg_origin;
  real reg_rise_request;
  bit reg_rise_pending = 1'b0;
  bit tx_hold = 1'b0;
  bit rx_hold = 1'b0;
  bit reg_hold = 1'b0;
  bit core_hold = 1'b0;
  event clocks_start;

  initial begin : core_clock
    longint edge_count;
    @(clocks_start);
    edge_count = 0;
    forever begin
      #(clock_origin + edge_count * core_period - $realtime);
      clk_core = !core_hold;
      #(clock_origin + (edge_count + 0.5) * core_period - $realtime);
      clk_core = 1'b0;
      edge_count++;
    end
  end

  initial begin : tx_clock
    longint edge_count;
    real next_rise;
    @(clocks_start);
    edge_count = 0;
    forever begin
      next_rise = tx_origin + edge_count * tx_period;
      #(next_rise - $realtime);
      clk_tx = !tx_hold;
      #(next_rise + 0.5 * tx_period - $realtime);
      clk_tx = 1'b0;
      edge_count++;
      if (tx_phase_pending) begin
        tx_phase_pending = 1'b0;
        tx_period = 1.25 * core_period;
        tx_origin = clock_origin + tx_phase_request;
        edge_count = longint'($ceil(($realtime + 0.5 * tx_period - tx_origin) / tx_period));
      end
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
        rx_period = rx_period_next;
        rx_origin = clock_origin + rx_phase_request;
        edge_count = longint'($ceil(($realtime + 0.5 * rx_period - rx_origin) / rx_period));
      end
    end
  end

  // a requested rising edge only stretches a low phase, so the period stays 50 ns on either side of it
  initial begin : reg_clock
    longint edge_count;
    real next_rise;
    @(clocks_start);
    edge_count = 0;
    forever begin
      next_rise = reg_origin + edge_count * reg_period;
      #(next_rise - $realtime);
      clk_reg = !reg_hold;
      #(next_rise + 0.5 * reg_period - $realtime);
      clk_reg = 1'b0;
      edge_count++;
      if (reg_rise_pending) begin
        reg_rise_pending = 1'b0;
        if (reg_rise_request < $realtime + 0.5 * reg_period - 0.001) begin
          fail($sformatf("clk_reg rising edge requested at %.3f ns, before its low phase ends", reg_rise_request));
        end else begin
          reg_origin = reg_rise_request;
          edge_count = 0;
        end
      end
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

  // port-opening probes
  localparam int PROBE_SAMPLES = 16;
  localparam int BEFORE_RESET = -2;
  localparam int BEFORE_PATTERN = -1;

  typedef struct {
    logic [31:0] data;
    int branch;
    int edge_number;
    longint cycle;
  } probe_sample_t;

  bit probe_active = 1'b0;
  bit probe_lead = 1'b0;
  bit probe_asserted = 1'b0;
  int probe_number = 0;
  int tx_since_release = 0;
  int rx_since_release = 0;
  int tx_since_reference = 0;
  int rx_since_reference = 0;
  int reg_since_reference = 0;
  bit tx_referenced = 1'b0;
  bit rx_referenced = 1'b0;
  bit reg_referenced = 1'b0;
  int tx_early;
  int tx_late;
  int rx_early;
  int rx_late;
  int tx_probe_sent;
  int rx_probe_sent;
  int rx_probe_serial;
  int rx_first_edge;
  bit rx_probe_started;
  probe_sample_t rx_probe [$];

  // the stream runs into the reset and its first two edges, idles at edge early - 1 and at edge late, and carries
  // branch-0 samples in between, so the first sample taken tells whether the port opened before edge early,
  // within the window or after edge late; edges count from the reference, and -1 means idle
  function automatic int probe_branch(input bit referenced, input int since_release, input int since_reference,
                                      input int early, input int late, input int sent);
    int k;
    k = since_reference + 1;
    if (referenced && k >= early && k < late) begin
      return 0;
    end
    if (referenced && k > late) begin
      return sent < PROBE_SAMPLES ? (k - late - 1) % 4 : -1;
    end
    if (probe_lead || rst_n !== 1'b1) begin
      return (since_release + 1) % 4;
    end
    if (since_release + 1 <= 2 && (!referenced || k <= early - 2)) begin
      return (since_release + 1) % 4;
    end
    return -1;
  endfunction

  task automatic drive_tx_probe();
    int branch;
    branch = probe_branch(tx_referenced, tx_since_release, tx_since_reference, tx_early, tx_late, tx_probe_sent);
    if (branch >= 0 && tx_referenced && tx_since_reference + 1 > tx_late) begin
      tx_probe_sent++;
    end
    tx_data <= {8'h5C, 8'(tx_since_reference), 16'(tx_since_release)};
    tx_branch <= 2'(branch < 0 ? 0 : branch);
    tx_valid <= branch >= 0;
  endtask

  task automatic drive_rx_probe();
    int branch;
    int k;
    probe_sample_t entry;
    branch = probe_branch(rx_referenced, rx_since_release, rx_since_reference, rx_early, rx_late, rx_probe_sent);
    rx_in_valid <= branch >= 0;
    if (branch < 0) begin
      return;
    end
    k = rx_since_reference + 1;
    if (rx_referenced && k > rx_late) begin
      rx_probe_sent++;
    end
    rx_probe_serial++;
    entry.data = {8'(8'hB0 + probe_number), 8'(k), 16'(rx_probe_serial)};
    entry.branch = branch;
    entry.edge_number = !probe_asserted ? BEFORE_RESET : rx_referenced && k >= rx_early ? k : BEFORE_PATTERN;
    entry.cycle = rx_cycle + 1;
    rx_probe.push_back(entry);
    rx_in_data <= entry.data;
    rx_in_branch <= 2'(branch);
  endtask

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
    if (rst_n === 1'b1) begin
      tx_since_release++;
    end
    if (tx_referenced) begin
      tx_since_reference++;
    end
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
        STREAM_PROBE: drive_tx_probe();
        default: tx_valid <= 1'b0;
      endcase
    end
  end

  // outputs are sampled before the next receive sample is driven
  // An output register that starts from a random value and sees no falling edge of its reset clears only at the
  // first clk_rx edge after the power-on reset, so the port is judged from the edge after that one.
  bit power_on_reset_seen = 1'b0;
  bit rx_reset_acted = 1'b0;

  always @(negedge rst_n) begin
    power_on_reset_seen = 1'b1;
  end

  always @(posedge clk_rx) begin
    if (rx_reset_acted) begin
      check_port();
    end
    if (power_on_reset_seen) begin
      rx_reset_acted = 1'b1;
    end
    rx_cycle++;
    if (rst_n === 1'b1) begin
      rx_since_release++;
    end
    if (rx_referenced) begin
      rx_since_reference++;
    end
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
        STREAM_PROBE: drive_rx_probe();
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

  task automatic check_probe_output();
    probe_sample_t entry;
    if (rx_out_valid !== 1'b1) begin
      if (rx_out_valid !== 1'b0 && rst_n === 1'b1 && rx_referenced) begin
        fail("rx_out_valid unknown after the reset");
      end
      return;
    end
    while (rx_probe.size() != 0 && rx_probe[0].data != rx_out_data) begin
      entry = rx_probe.pop_front();
      if (rx_probe_started) begin
        fail($sformatf("receive sample %08h was lost after the stream started", entry.data));
      end
    end
    if (rx_probe.size() == 0) begin
      fail($sformatf("rx_out carries %08h, which no receive sample of the probe held", rx_out_data));
      return;
    end
    entry = rx_probe.pop_front();
    if (entry.edge_number == BEFORE_RESET) begin
      if (probe_asserted) begin
        fail($sformatf("receive sample %08h from before the reset came out after it", entry.data));
      end
      return;
    end
    if (!rx_probe_started) begin
      rx_probe_started = 1'b1;
      rx_first_edge = entry.edge_number;
    end
    if (int'(rx_out_branch) != entry.branch) begin
      fail($sformatf("receive sample %08h came out on branch %0d, not %0d", entry.data, rx_out_branch, entry.branch));
    end
    if (rx_cycle - entry.cycle > LATENCY_LIMIT) begin
      fail($sformatf("receive sample %08h took %0d clk_rx cycles", entry.data, rx_cycle - entry.cycle));
    end
  endtask

  task automatic check_port();
    if (probe_active) begin
      check_probe_output();
    end else if (rx_out_valid === 1'b1) begin
      if (!expect_outputs) begin
        fail($sformatf("output on branch %0d while no stream runs", rx_out_branch));
      end else begin
        check_output(int'(rx_out_branch), rx_out_data);
      end
    end else if (rx_out_valid !== 1'b0 && rst_n === 1'b1 && expect_outputs) begin
      fail("rx_out_valid unknown");
    end
  endtask

  // run bits as the host has written them; a cleared bit counts from the request, a set one from the acknowledge
  logic [3:0] run_bits = 4'hF;
  logic [31:0] closings_expected = '0;
  event closings_due;

  always @(negedge rst_n) begin
    run_bits = 4'hF;
  end

  // register port
  int last_ack_rx_count = 0;
  longint transfer_cycles_total = 0;
  int transfers = 0;

  always @(posedge clk_reg) begin
    if (reg_referenced) begin
      reg_since_reference++;
    end
  end

  // The host drives the port and samples reg_ack at the falling edge of clk_reg, half a period from the rising edge
  // at which the block samples reg_req and updates reg_ack. A read at that rising edge would race the update.
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int cycles;
    @(posedge clk_reg);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    if (write && address == 16'h0004) begin
      run_bits &= data[3:0];
    end
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 400);
    if (cycles >= 400) begin
      fail($sformatf("no acknowledge for %s of %04h", write ? "write" : "read", address));
    end
    read_data = reg_rdata;
    if (write && address == 16'h0004) begin
      run_bits = data[3:0];
    end
    last_ack_rx_count = rx_count;
    transfer_cycles_total += cycles;
    transfers++;
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge clk_reg);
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

  // accesses against the end of a soft reset
  localparam real SOFT_WRITE_LEAD_NS = 80.0;

  task automatic request_reg_rise(input real at);
    reg_rise_request = at;
    reg_rise_pending = 1'b1;
    wait (reg_rise_pending == 1'b0);
  endtask

  // Each trial starts at a branch-0 transmit sample of a segment whose streams are locked to clk_core, so the
  // soft reset ends at the same clk_core edge after the start in every trial and only the read moves.
  task automatic soft_reset_access(input int branch, input int index, input int offset_ps, input bit reached,
                                   input logic [9:0] word);
    real start;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] error_bits;
    string outcome;
    string wanted;

    start = tx_start_time + 4 * index * tx_period;
    if (start < $realtime + 1.0) begin
      fail($sformatf("script late: soft reset trial at transmit position %0d", index));
      return;
    end
    #(start - $realtime);
    request_reg_rise(start + SOFT_WRITE_LEAD_NS);
    register_write(16'h0008, 32'h1 << branch);

    request_reg_rise(start + SOFT_WRITE_LEAD_NS + offset_ps / 1000.0);
    address = 16'h8000 + 16'(branch) * 16'h1000 + {4'h0, word, 2'b00};
    register_read(address, data);
    register_read(16'h0010, error_bits);
    if (error_bits[0]) begin
      register_write(16'h0010, 32'h1);
    end

    outcome = "reset value";
    if (error_bits[0]) begin
      outcome = "error response";
    end
    wanted = "error response";
    if (reached) begin
      wanted = "reset value";
    end
    $display("%s: read of %04h %.3f ns after the SOFT_RESET request: %s, data %08h", test_name, address,
             offset_ps / 1000.0, outcome, data);
    if (outcome != wanted || data !== 32'h0) begin
      fail($sformatf("read of %04h %.3f ns after the SOFT_RESET request gave the %s with data %08h, not the %s",
                     address, offset_ps / 1000.0, outcome, data, wanted));
    end
  endtask

  // br_sleep from the falling edge of clk_core that follows a time counted in clk_core cycles from the segment's
  // first transmit sample, so that the rising edge that takes it is known without a race
  task automatic sleep_at(input logic [3:0] pins, input int cycles);
    real due;
    due = tx_start_time + cycles * core_period;
    if (due < $realtime) begin
      fail($sformatf("script late: br_sleep %h due %0d clk_core cycles into the segment", pins, cycles));
    end else begin
      #(due - $realtime);
    end
    @(negedge clk_core);
    br_sleep = pins;
  endtask

  task automatic read_at(input logic [15:0] address, input int rise_ps, input logic [31:0] expected,
                         input logic [31:0] mask);
    real rise;
    logic [31:0] data;
    rise = tx_start_time + rise_ps / 1000.0;
    if (rise - 100.0 < $realtime) begin
      fail($sformatf("script late: read of %04h due %.3f ns into the segment", address, rise_ps / 1000.0));
      return;
    end
    #(rise - 100.0 - $realtime);
    request_reg_rise(rise);
    register_read(address, data);
    $display("%s: read of %04h from clk_reg edge %.3f ns into the segment: %08h", test_name, address,
             rise_ps / 1000.0, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %04h from clk_reg edge %.3f ns into the segment: expected %08h (mask %08h), got %08h",
                     address, rise_ps / 1000.0, expected, mask, data));
    end
  endtask

  task automatic write_at(input logic [15:0] address, input int rise_ps, input logic [31:0] data);
    real rise;
    rise = tx_start_time + rise_ps / 1000.0;
    if (rise - 100.0 < $realtime) begin
      fail($sformatf("script late: write of %04h due %.3f ns into the segment", address, rise_ps / 1000.0));
      return;
    end
    #(rise - 100.0 - $realtime);
    request_reg_rise(rise);
    register_write(address, data);
    $display("%s: write of %08h to %04h from clk_reg edge %.3f ns into the segment", test_name, data, address,
             rise_ps / 1000.0);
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
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    fork
      begin
        int cycles;
        cycles = 0;
        while (!done && cycles < 800) begin
          @(negedge clk_reg);
          cycles++;
          if (!ack_seen && reg_ack === 1'b1) begin
            ack_seen = 1'b1;
            reg_req = 1'b0;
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

  task automatic set_references(input bit reg_now, input bit tx_now, input bit rx_now);
    if (reg_now && !reg_referenced) begin
      reg_since_reference = 0;
      reg_referenced = 1'b1;
    end
    if (tx_now && !tx_referenced) begin
      tx_since_reference = 0;
      tx_referenced = 1'b1;
    end
    if (rx_now && !rx_referenced) begin
      rx_since_reference = 0;
      rx_referenced = 1'b1;
    end
  endtask

  function automatic string clock_names(input int held);
    string names [4];
    string text;
    names = '{"clk_tx", "clk_rx", "clk_reg", "clk_core"};
    text = "";
    for (int k = 0; k < 4; k++) begin
      if (held[k]) begin
        text = text == "" ? names[k] : {text, " and ", names[k]};
      end
    end
    return text;
  endfunction

  function automatic string held_name(input int held, input int late = 0);
    if (held == 0) begin
      return "no clock";
    end
    if (held == 15 && late == 0) begin
      return "every clock";
    end
    if (late != 0) begin
      return {clock_names(held & ~late), ", then ", clock_names(late)};
    end
    return clock_names(held);
  endfunction

  // a chip reset of the minimum length in mid-traffic, with the clocks of mask held (1 clk_tx, 2 clk_rx, 4 clk_reg,
  // 8 clk_core) from before it until hold_ns after it, and those of late until twice that; edges count from the
  // release, or for a port that waits for a held clock, from the start of the last of them
  task automatic probe_reset(input int held, input int offset_ps, input logic [31:0] windows,
                             input logic [31:0] reg_window, input int hold_ns, input int late);
    int reg_least;
    int reg_greatest;
    int ack_edge;
    int tx_dropped;
    int rx_dropped;
    logic [31:0] data;
    real limit;
    string tx_result;
    string rx_result;

    probe_number++;
    tx_early = int'(windows[7:0]);
    tx_late = int'(windows[15:8]);
    rx_early = int'(windows[23:16]);
    rx_late = int'(windows[31:24]);
    reg_least = int'(reg_window[7:0]);
    reg_greatest = int'(reg_window[15:8]);
    flush_outputs();
    rx_probe.delete();
    tx_probe_sent = 0;
    rx_probe_sent = 0;
    rx_probe_serial = 0;
    rx_probe_started = 1'b0;
    rx_first_edge = -3;
    tx_referenced = 1'b0;
    rx_referenced = 1'b0;
    reg_referenced = 1'b0;
    probe_asserted = 1'b0;
    probe_lead = 1'b1;
    probe_active = 1'b1;
    tx_mode = STREAM_PROBE;
    rx_mode = STREAM_PROBE;

    // the held clock stops in mid-traffic, then rst_n falls
    #(60.0);
    tx_hold = held[0];
    rx_hold = held[1];
    reg_hold = held[2];
    core_hold = held[3];
    #(20.0);
    if (!held[0]) begin
      @(posedge clk_tx);
    end else if (!held[3]) begin
      @(posedge clk_core);
    end else if (!held[1]) begin
      @(posedge clk_rx);
    end else if (!held[2]) begin
      @(posedge clk_reg);
    end
    #(offset_ps / 1000.0);
    rst_n = 1'b0;
    probe_asserted = 1'b1;
    #(100.0);

    // a register read raised in the first clk_reg cycle after the release
    rst_n = 1'b1;
    probe_lead = 1'b0;
    tx_since_release = 0;
    rx_since_release = 0;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 16'h0000;
    reg_wdata = '0;
    set_references(held == 0, !held[0] && !held[3], !held[1] && !held[3]);
    if (held != 0) begin
      for (int waited = 0; waited < hold_ns; waited++) begin
        #(1.0);
        if (reg_ack !== 1'b0) begin
          fail($sformatf("reg_ack %b while %s holds its domain in reset", reg_ack, held_name(held)));
          break;
        end
      end
      tx_hold = late[0];
      rx_hold = late[1];
      reg_hold = late[2];
      core_hold = late[3];
      set_references(late == 0, !late[0] && !late[3], !late[1] && !late[3]);
    end
    if (late != 0) begin
      for (int waited = 0; waited < hold_ns; waited++) begin
        #(1.0);
        if (reg_ack !== 1'b0) begin
          fail($sformatf("reg_ack %b while %s holds its domain in reset", reg_ack, held_name(late)));
          break;
        end
      end
      tx_hold = 1'b0;
      rx_hold = 1'b0;
      reg_hold = 1'b0;
      core_hold = 1'b0;
      set_references(1'b1, 1'b1, 1'b1);
    end

    ack_edge = -1;
    limit = $realtime + 100 * reg_period;
    while (reg_ack !== 1'b1 && $realtime < limit) begin
      #(1.0);
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack after the reset with %s held", held_name(held, late)));
    end else begin
      ack_edge = reg_since_reference;
      if (ack_edge < reg_least || ack_edge > reg_greatest) begin
        fail($sformatf("reg_ack rose at clk_reg edge %0d, outside %0d to %0d", ack_edge, reg_least, reg_greatest));
      end
      if (reg_rdata !== ID_VALUE) begin
        fail($sformatf("read of ID in the first cycle after the reset gave %08h", reg_rdata));
      end
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    limit = $realtime + 100 * reg_period;
    while (reg_ack !== 1'b0 && $realtime < limit) begin
      @(negedge clk_reg);
    end

    // both streams to their end and the receive samples out
    limit = $realtime + 2000.0;
    while ((tx_probe_sent < PROBE_SAMPLES || rx_probe_sent < PROBE_SAMPLES) && $realtime < limit) begin
      #(10.0);
    end
    #(30 * rx_period);
    foreach (rx_probe[i]) begin
      if (rx_probe[i].edge_number > rx_late) begin
        fail($sformatf("receive sample %08h of clk_rx edge %0d never came out", rx_probe[i].data,
                       rx_probe[i].edge_number));
        break;
      end
    end

    // a stream that opens in its window drops exactly its branch-0 samples between the two idle cycles
    register_read(16'h0014, data);
    tx_dropped = int'(data);
    register_read(16'h0018, data);
    rx_dropped = int'(data);
    if (tx_dropped == tx_late - tx_early) begin
      tx_result = $sformatf("opened at clk_tx edge %0d to %0d", tx_early, tx_late);
    end else begin
      tx_result = tx_dropped < tx_late - tx_early ? $sformatf("opened before clk_tx edge %0d", tx_early)
                                                   : $sformatf("was not open at clk_tx edge %0d", tx_late);
      fail($sformatf("transmit port %s (%0d samples dropped)", tx_result, tx_dropped));
    end
    if (rx_first_edge == rx_late + 1 && rx_dropped == rx_late - rx_early) begin
      rx_result = $sformatf("opened at clk_rx edge %0d to %0d", rx_early, rx_late);
    end else begin
      rx_result = rx_first_edge == BEFORE_PATTERN ? "took a sample before its idle cycle"
                  : rx_first_edge >= 0 && rx_first_edge <= rx_late ? $sformatf("opened before clk_rx edge %0d", rx_early)
                  : $sformatf("was not open at clk_rx edge %0d", rx_late);
      fail($sformatf("receive port %s (first sample of edge %0d, %0d samples dropped)", rx_result, rx_first_edge,
                     rx_dropped));
    end
    $display("%s: reset with %s held: transmit port %s, receive port %s, reg_ack at clk_reg edge %0d", test_name,
             held_name(held, late), tx_result, rx_result, ack_edge);

    tx_mode = STREAM_IDLE;
    rx_mode = STREAM_IDLE;
    #(4 * rx_period);
    probe_active = 1'b0;
    tx_referenced = 1'b0;
    rx_referenced = 1'b0;
    reg_referenced = 1'b0;
  endtask

  // resets in each cycle of a crossing
  localparam int OP_CROSSING_RESET = 25;
  localparam int OP_FLAG_RESET = 26;
  localparam int TAP_WRITE_EDGES = 7;
  localparam int TAP_ACK_EDGES = 4;
  localparam real EDGE_CLEARANCE_NS = 0.05;

  typedef struct {
    real taken;
    int position;
  } pin_word_t;

  logic [31:0] crossing_tap_value;

  // rising edges of a clock in (from, to]; a time at an edge must count as that edge despite rounding
  function automatic int edges_between(input real origin, input real period, input real from, input real to);
    return int'($floor((to - origin) / period + 1.0e-6) - $floor((from - origin) / period + 1.0e-6));
  endfunction

  function automatic real edge_after(input real origin, input real period, input real at);
    return origin + ($floor((at - origin) / period) + 1.0) * period;
  endfunction

  function automatic bit off_edges(input real origin, input real period, input real at);
    real half;
    real place;
    half = 0.5 * period;
    place = (at - origin) - $floor((at - origin) / half) * half;
    return place > EDGE_CLEARANCE_NS && half - place > EDGE_CLEARANCE_NS;
  endfunction

  function automatic bit clear_of_clocks(input real at);
    return off_edges(clock_origin, core_period, at) && off_edges(clock_origin, tx_period, at)
           && off_edges(rx_origin, rx_period, at) && off_edges(clock_origin + 1.7, reg_period, at);
  endfunction

  // A reset that falls or rises at a clock edge would leave its outcome to the order of events in one time step,
  // so both are moved off every edge.
  function automatic real clear_reset_time(input real at);
    real moved;
    moved = at;
    while (!clear_of_clocks(moved) || !clear_of_clocks(moved + 100.0)) begin
      moved += 0.1;
    end
    return moved;
  endfunction

  function automatic string clock_cycles(input real from, input real at);
    return $sformatf("clk_core %0d, clk_tx %0d, clk_rx %0d, clk_reg %0d",
                     edges_between(clock_origin, core_period, from, at), edges_between(clock_origin, tx_period, from, at),
                     edges_between(rx_origin, rx_period, from, at), edges_between(clock_origin + 1.7, reg_period, from, at));
  endfunction

  // Each of a tap-table write, the transmit and receive words taken word_ns or more before the reset and a change
  // of the sleep pins is in flight when rst_n falls. The host drops its request in the reset, so the write has
  // landed only if the table took it before rst_n fell. Cycles count the rising edges of the destination clock
  // from the event named.
  task automatic crossing_reset(input int number, input logic [15:0] address, input real request_ns, input real word_ns,
                                input real sleep_ns, input logic [3:0] sleep_pins, input logic [31:0] first_value);
    pin_word_t tx_words [$];
    pin_word_t rx_words [$];
    pin_word_t tx_word;
    pin_word_t rx_word;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] expected;
    real request_edge;
    real assert_at;
    real release_at;
    real pins_at;
    real written_at;
    bit watching;
    bit done;
    bit ack_seen;
    bit landed;
    bit delivered;
    int ack_edges;
    int rx_branch;
    string request_line;
    string tx_line;
    string rx_line;
    string sleep_line;
    string landing;
    string acknowledge;
    string outcome;

    if (number == 0) begin
      crossing_tap_value = first_value;
    end
    data = {8'hC5, 8'(number), ~address};
    watching = 1'b1;
    done = 1'b0;
    ack_seen = 1'b0;
    ack_edges = -1;
    delivered = 1'b0;
    tx_word = '{-1.0, -1};
    rx_word = '{-1.0, -1};

    fork
      // words at the pins, with the edge that takes each
      while (watching) begin
        @(negedge clk_tx);
        if (tx_valid === 1'b1 && rst_n === 1'b1 && expect_outputs) begin
          tx_words.push_back('{edge_after(clock_origin, tx_period, $realtime), tx_count - 1});
        end
      end
      while (watching) begin
        @(negedge clk_rx);
        if (rx_in_valid === 1'b1 && rst_n === 1'b1 && expect_outputs) begin
          rx_words.push_back('{edge_after(rx_origin, rx_period, $realtime), rx_count - 1});
        end
      end

      begin
        // the bridge takes the request two rising edges of clk_reg after it rises
        repeat (3) @(negedge clk_reg);
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = address;
        reg_wdata = data;
        request_edge = edge_after(clock_origin + 1.7, reg_period, $realtime) + reg_period;
        assert_at = clear_reset_time(request_edge + request_ns);
        release_at = assert_at + 100.0;
        written_at = edge_after(clock_origin, core_period, request_edge) + (TAP_WRITE_EDGES - 1) * core_period;
        pins_at = assert_at - sleep_ns;
        while (!off_edges(clock_origin, core_period, pins_at)) begin
          pins_at -= 0.1;
        end

        fork
          begin
            #(pins_at - $realtime);
            br_sleep = sleep_pins;
          end

          // host: lowers the request at its acknowledge or in the reset, and sees no acknowledge from then on
          while (!done) begin
            @(negedge clk_reg);
            if (rst_n !== 1'b1) begin
              reg_req = 1'b0;
              if (reg_ack !== 1'b0) begin
                fail($sformatf("reg_ack %b while rst_n is low", reg_ack));
              end
            end else if ($realtime < assert_at) begin
              if (!ack_seen && reg_ack === 1'b1) begin
                ack_seen = 1'b1;
                ack_edges = edges_between(clock_origin + 1.7, reg_period, request_edge, $realtime);
                reg_req = 1'b0;
              end
            end else if (reg_ack !== 1'b0) begin
              fail($sformatf("reg_ack %b after the reset with no request", reg_ack));
            end
          end

          begin
            #(assert_at - $realtime);
            foreach (tx_words[i]) begin
              if (tx_words[i].taken <= assert_at - word_ns) begin
                tx_word = tx_words[i];
              end
            end
            foreach (rx_words[i]) begin
              if (rx_words[i].taken <= assert_at - word_ns) begin
                rx_word = rx_words[i];
              end
            end
            if (rx_word.position >= 0) begin
              rx_branch = rx_word.position % 4;
              delivered = out_count[rx_branch] > rx_word.position / 4;
            end
            rst_n = 1'b0;
            flush_outputs();
            #(100.0);
            release_reset();
            watching = 1'b0;
            repeat (12) @(negedge clk_reg);
            done = 1'b1;
          end
        join
      end
    join

    // the write has landed once the table took it, and an acknowledge follows only then
    landed = assert_at > written_at;
    expected = landed ? data : crossing_tap_value;
    register_read(address, read_data);
    if (read_data !== expected) begin
      fail($sformatf("tap word %04h after a reset in clk_core cycle %0d of its request: expected %08h, got %08h", address,
                     edges_between(clock_origin, core_period, request_edge, assert_at), expected, read_data));
    end
    crossing_tap_value = expected;
    if (ack_seen && !landed) begin
      fail("reg_ack of a tap write that the table had not taken");
    end
    if (ack_seen && ack_edges != TAP_ACK_EDGES) begin
      fail($sformatf("reg_ack of a tap write seen %0d clk_reg edges after its request, not %0d", ack_edges, TAP_ACK_EDGES));
    end
    if (tx_word.position < 0 || rx_word.position < 0) begin
      fail("no stream word taken in the window before the reset");
    end

    landing = "write not landed";
    if (landed) begin
      landing = "write landed";
    end
    acknowledge = "no reg_ack";
    if (ack_seen) begin
      acknowledge = $sformatf("reg_ack at clk_reg edge %0d", ack_edges);
    end
    outcome = "dropped";
    if (delivered) begin
      outcome = "delivered";
    end
    request_line = $sformatf("tap request clk_core cycle %0d to %0d, clk_reg cycle %0d to %0d, %s, %s",
                             edges_between(clock_origin, core_period, request_edge, assert_at),
                             edges_between(clock_origin, core_period, request_edge, release_at),
                             edges_between(clock_origin + 1.7, reg_period, request_edge, assert_at),
                             edges_between(clock_origin + 1.7, reg_period, request_edge, release_at),
                             landing, acknowledge);
    tx_line = $sformatf("transmit word %0d clk_core cycle %0d to %0d", tx_word.position,
                        edges_between(clock_origin, core_period, tx_word.taken, assert_at),
                        edges_between(clock_origin, core_period, tx_word.taken, release_at));
    rx_line = $sformatf("receive word %0d clk_core cycle %0d to %0d, clk_rx cycle %0d to %0d, %s", rx_word.position,
                        edges_between(clock_origin, core_period, rx_word.taken, assert_at),
                        edges_between(clock_origin, core_period, rx_word.taken, release_at),
                        edges_between(rx_origin, rx_period, rx_word.taken, assert_at),
                        edges_between(rx_origin, rx_period, rx_word.taken, release_at),
                        outcome);
    sleep_line = $sformatf("sleep pins %b clk_core cycle %0d to %0d", sleep_pins,
                           edges_between(clock_origin, core_period, pins_at, assert_at),
                           edges_between(clock_origin, core_period, pins_at, release_at));
    $display("%s: crossing reset %0d: %s; %s; %s; %s", test_name, number, request_line, tx_line, rx_line, sleep_line);
  endtask

  // A first reset's release starts the alive flags' transfer, and probe_reset's own reset falls gap_ps later. The
  // ports must then open as after that second release alone.
  task automatic flag_reset(input int gap_ps, input int offset_ps, input logic [31:0] windows,
                            input logic [31:0] reg_window);
    real gap;
    real call_at;
    real second_at;
    real first_release;
    int offset;

    gap = gap_ps / 1000.0;
    offset = offset_ps;

    // probe_reset asserts rst_n at its first clk_tx edge 80 ns after the call, plus its offset
    call_at = $realtime + gap + 120.0;
    while (!clear_of_clocks(call_at + 80.0)) begin
      call_at += 0.1;
    end
    second_at = edge_after(clock_origin, tx_period, call_at + 80.0) + offset / 1000.0;
    while (!clear_of_clocks(second_at) || !clear_of_clocks(second_at + 100.0) || !clear_of_clocks(second_at - gap)
           || !clear_of_clocks(second_at - gap - 100.0)) begin
      offset += 100;
      second_at += 0.1;
    end
    first_release = second_at - gap;

    fork
      begin
        #(first_release - 100.0 - $realtime);
        rst_n = 1'b0;
        flush_outputs();
        #(100.0);
        rst_n = 1'b1;
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = 16'h0000;
        reg_wdata = '0;
        while ($realtime < second_at - 1.0) begin
          if (reg_ack !== 1'b0) begin
            fail($sformatf("reg_ack %b %.3f ns after a release, before the ports open", reg_ack, $realtime - first_release));
            break;
          end
          #(1.0);
        end
        $display("%s: flag reset %.3f ns after a release: assertion in %s; release in %s", test_name,
                 second_at - first_release, clock_cycles(first_release, second_at),
                 clock_cycles(first_release, second_at + 100.0));
      end
      begin
        #(call_at - $realtime);
        probe_reset(0, offset, windows, reg_window, 0, 0);
      end
    join
  endtask

  // soft resets met by a chip reset or by a second request
  localparam int OP_SOFT_RESET_HIT = 30;
  localparam int OP_SOFT_RESET_TWICE = 31;
  localparam logic [15:0] SOFT_RESET_ADDRESS = 16'h0008;

  // the block takes a request at the second rising edge of clk_reg after it rises
  real request_taken_at = 0.0;

  always begin
    @(posedge reg_req);
    @(posedge clk_reg);
    @(posedge clk_reg);
    request_taken_at = $realtime;
  end

  function automatic string soft_reset_step(input int step);
    case (step)
      0: return "the stop sequence, which starts at edge 5 and with the streams running waits for receive sample S + L - 1";
      1: return "the partition's reset, which with the streams idle for 64 cycles runs from edge 7 to edge 11";
      2: return "the wait for idle, which with the streams idle runs from edge 11 to edge 16";
      3: return "the restart, which with the streams idle runs from edge 16 until the branch runs at edge 18";
      default: return "no step";
    endcase
  endfunction

  // A SOFT_RESET write met by rst_n a number of clk_core edges after the clk_reg edge that takes it. The host drops
  // its request with the reset, so that the write is not served again as a new request after the release.
  task automatic soft_reset_hit(input logic [3:0] branches, input int step, input int edges, input int delay_ps);
    real taken_at;
    @(posedge clk_reg);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = SOFT_RESET_ADDRESS;
    reg_wdata = {28'd0, branches};
    repeat (2) @(posedge clk_reg);
    taken_at = $realtime;
    repeat (edges) @(posedge clk_core);
    #(delay_ps / 1000.0);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("SOFT_RESET acknowledged %.3f ns after it was taken, before the chip reset", $realtime - taken_at));
    end
    rst_n = 1'b0;
    reg_req = 1'b0;
    flush_outputs();
    $display("%s: chip reset %0d clk_core edges and %.3f ns after the clk_reg edge that took SOFT_RESET = 0x%0h (%0t), in %s",
             test_name, edges, delay_ps / 1000.0, branches, $realtime, soft_reset_step(step));
    #(100.0);
    release_reset();
  endtask

  // two SOFT_RESET writes, the second raised a number of clk_reg cycles after the first has ended
  task automatic soft_reset_twice(input logic [3:0] branches, input int gap_cycles);
    real first_at;
    register_write(SOFT_RESET_ADDRESS, {28'd0, branches});
    first_at = request_taken_at;
    repeat (gap_cycles) @(posedge clk_reg);
    register_write(SOFT_RESET_ADDRESS, {28'd0, branches});
    $display("%s: second SOFT_RESET = 0x%0h taken %.3f ns after the first (%0t)", test_name, branches,
             request_taken_at - first_at, request_taken_at);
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
          rx_period_next = rx_period;
          tx_origin = clock_origin;
          reg_origin = clock_origin + 1.7;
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
        OP_CLOCK_RESET: probe_reset(int'(a[3:0]), int'(a[23:4]), b, c, int'(d[15:0]), int'(d[19:16]));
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
        // a clock checker that stands above the bench compares the closings in this time step
        OP_CLOSINGS: begin
          closings_expected = b;
          -> closings_due;
          #(1.0);
        end
        OP_CROSSING_RESET: crossing_reset(int'(a[23:16]), a[15:0], $itor(signed'(b)) / 100.0, $itor(c[13:0]) / 100.0,
                                          $itor(c[25:14]) / 100.0, c[31:28], d);
        OP_FLAG_RESET: flag_reset(int'(b), int'(a), c, d);
        OP_SOFT_RESET_HIT: soft_reset_hit(a[3:0], int'(a[7:4]), int'(b), int'(c));
        OP_SOFT_RESET_TWICE: soft_reset_twice(a[3:0], int'(b));
        OP_LOCK_STREAMS: begin
          tx_phase_request = a / 1000.0;
          rx_phase_request = b / 1000.0;
          rx_period_next = 1.25 * core_period;
          tx_phase_pending = 1'b1;
          rx_phase_pending = 1'b1;
          wait (!tx_phase_pending && !rx_phase_pending);
        end
        OP_SOFT_RESET_ACCESS: soft_reset_access(int'(a[1:0]), int'(b), int'(c), a[2], a[13:4]);
        // with both streams locked to 5/4 of clk_core, every clock repeats after 5 clk_core periods, so a segment
        // started at one phase of that pattern meets the same edges wherever the run has reached
        OP_ALIGN: begin
          real pattern;
          real due;
          pattern = 5.0 * core_period;
          due = clock_origin + $ceil(($realtime - clock_origin) / pattern) * pattern + b / 1000.0;
          if (due < $realtime) begin
            due += pattern;
          end
          #(due - $realtime);
        end
        // the pins change beside the script, so that a register access can be raised ahead of them
        OP_SLEEP_AT: begin
          fork
            automatic logic [3:0] pins = a[3:0];
            automatic int cycles = int'(b);
            sleep_at(pins, cycles);
          join_none
        end
        OP_READ_AT: read_at(a[15:0], int'(b), c, d);
        OP_WRITE_AT: write_at(a[15:0], int'(b), c);
        OP_POWER_HOLD: hold_from_power_on(a[3:0]);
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
    $display("%s: run ends at %.3f us", test_name, $realtime / 1000.0);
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

  // clocks of mask held from before their first edge, so that the power-on reset clears their domains without any
  // edge; the port-opening reset that follows keeps them held and starts them
  task automatic hold_from_power_on(input logic [3:0] held);
    if ($realtime >= clock_origin) begin
      fail($sformatf("%s held only after the clocks started", held_name(int'(held))));
    end
    tx_hold = held[0];
    rx_hold = held[1];
    reg_hold = held[2];
    core_hold = held[3];
  endtask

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
