`timescale 1ns / 1ps

module latency_tb;

  localparam real CORE_PERIOD = 6.451;
  localparam real STREAM_PERIOD = 8.138;
  localparam real REG_PERIOD = 50.0;
  localparam int SAMPLES = 256;
  localparam int TAIL = 40;
  localparam int FIRST_PUSHED = 5;

  logic        clk_core = 1'b0;
  logic        clk_tx = 1'b0;
  logic        clk_rx = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] tx_data = '0;
  logic        tx_valid = 1'b0;
  logic [1:0]  tx_branch = '0;
  logic [31:0] rx_in_data = '0;
  logic        rx_in_valid = 1'b0;
  logic [1:0]  rx_in_branch = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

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
    .rx_out_data   (),
    .rx_out_valid  (),
    .rx_out_branch (),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .br_sleep      (4'd0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // clocks
  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  initial begin
    #0.9;
    forever #(STREAM_PERIOD / 2.0) clk_tx = !clk_tx;
  end

  initial begin
    #2.3;
    forever #(STREAM_PERIOD / 2.0) clk_rx = !clk_rx;
  end

  initial begin
    #1.7;
    forever #(REG_PERIOD / 2.0) clk_reg = !clk_reg;
  end

  // clk_core edge count
  longint  core_edges = 0;
  realtime core_edge_time = -1.0;

  always @(posedge clk_core) begin
    core_edges++;
    core_edge_time = $realtime;
  end

  // transmit samples by stream and index
  longint      start_edge [4][SAMPLES];
  realtime     pin_time [4][SAMPLES];
  logic [31:0] expected [4][SAMPLES];
  bit          sent [4][SAMPLES];

  function automatic int term(input int x, input int m1);
    int value;
    value = (x * m1 + 1024) >>> 11;
    if (value > 2047) begin
      return 2047;
    end
    if (value < -2048) begin
      return -2048;
    end
    return value;
  endfunction

  // with h0 = 1.0, c[0][0] = 1.0 and every other coefficient 0, yhat(j) is term 0 of x(j)
  function automatic logic [31:0] estimate_of(input logic signed [11:0] i, input logic signed [11:0] q);
    int m1;
    m1 = (int'(i) * int'(i) + int'(q) * int'(q)) >>> 11;
    return {16'(term(int'(i), m1)), 16'(term(int'(q), m1))};
  endfunction

  // streams
  bit          streams_on = 1'b0;
  int          tx_position = 0;
  int          pin_position = -1;
  int          rx_position = 0;
  logic [31:0] noise = 32'h1F2E3D4C;

  always @(posedge clk_tx) begin
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;
    int stream;
    int index;

    // this edge samples what the last edge drove
    if (tx_valid && pin_position >= 0) begin
      stream = pin_position % 4;
      index = pin_position / 4;
      if (index < SAMPLES) begin
        pin_time[stream][index] = $realtime;
        // the first clk_core edge at or after the pin edge
        start_edge[stream][index] = (core_edge_time == $realtime) ? core_edges : core_edges + 1;
        sent[stream][index] = 1'b1;
      end
    end

    if (streams_on) begin
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      sample_i = 12'($signed(noise[31:21]));
      sample_q = 12'($signed(noise[15:5]));
      stream = tx_position % 4;
      index = tx_position / 4;
      if (index < SAMPLES) begin
        expected[stream][index] = estimate_of(sample_i, sample_q);
      end
      tx_data <= {sample_i, 4'd0, sample_q, 4'd0};
      tx_branch <= 2'(stream);
      tx_valid <= 1'b1;
      pin_position <= tx_position;
      tx_position++;
    end
  end

  always @(posedge clk_rx) begin
    if (streams_on) begin
      rx_in_data <= {16'(rx_position), 16'(-rx_position)};
      rx_in_branch <= 2'(rx_position % 4);
      rx_in_valid <= 1'b1;
      rx_position++;
    end
  end

  // correction fifo writes and subtractor lookups of each partition
  logic [3:0]       fifo_push;
  logic [3:0]       fifo_overflow;
  logic [3:0][9:0]  push_index;
  logic [3:0][31:0] push_estimate;
  logic [3:0]       lookup;
  logic [3:0][4:0]  lookup_tag;
  logic [3:0]       hit;

  assign fifo_push[0] = dut.u_branch0.u_corr_fifo.push;
  assign fifo_push[1] = dut.u_branch1.u_corr_fifo.push;
  assign fifo_push[2] = dut.u_branch2.u_corr_fifo.push;
  assign fifo_push[3] = dut.u_branch3.u_corr_fifo.push;
  assign fifo_overflow[0] = dut.u_branch0.u_corr_fifo.overflow;
  assign fifo_overflow[1] = dut.u_branch1.u_corr_fifo.overflow;
  assign fifo_overflow[2] = dut.u_branch2.u_corr_fifo.overflow;
  assign fifo_overflow[3] = dut.u_branch3.u_corr_fifo.overflow;
  assign push_index[0] = dut.u_branch0.estimate_context.index;
  assign push_index[1] = dut.u_branch1.estimate_context.index;
  assign push_index[2] = dut.u_branch2.estimate_context.index;
  assign push_index[3] = dut.u_branch3.estimate_context.index;
  assign push_estimate[0] = dut.u_branch0.u_corr_fifo.push_estimate;
  assign push_estimate[1] = dut.u_branch1.u_corr_fifo.push_estimate;
  assign push_estimate[2] = dut.u_branch2.u_corr_fifo.push_estimate;
  assign push_estimate[3] = dut.u_branch3.u_corr_fifo.push_estimate;
  assign lookup[0] = dut.u_branch0.u_corr_fifo.lookup;
  assign lookup[1] = dut.u_branch1.u_corr_fifo.lookup;
  assign lookup[2] = dut.u_branch2.u_corr_fifo.lookup;
  assign lookup[3] = dut.u_branch3.u_corr_fifo.lookup;
  assign lookup_tag[0] = dut.u_branch0.u_corr_fifo.lookup_tag;
  assign lookup_tag[1] = dut.u_branch1.u_corr_fifo.lookup_tag;
  assign lookup_tag[2] = dut.u_branch2.u_corr_fifo.lookup_tag;
  assign lookup_tag[3] = dut.u_branch3.u_corr_fifo.lookup_tag;
  assign hit[0] = dut.u_branch0.u_corr_fifo.hit;
  assign hit[1] = dut.u_branch1.u_corr_fifo.hit;
  assign hit[2] = dut.u_branch2.u_corr_fifo.hit;
  assign hit[3] = dut.u_branch3.u_corr_fifo.hit;

  // results
  int      errors = 0;
  int      bound = 48;
  bit      written [4][SAMPLES];
  bit      used [4][SAMPLES];
  int      latency [4][SAMPLES];
  realtime elapsed [4][SAMPLES];
  int      use_latency [4][SAMPLES];
  int      tag_index [4][32];

  task automatic fault(input string message);
    errors++;
    if (errors <= 20) begin
      $display("LATENCY ERROR %s at %0t", message, $time);
    end
  endtask

  // sampled at the falling edge, so a strobe seen here acts at the next rising edge
  always @(negedge clk_core) begin
    int index;
    for (int b = 0; b < 4; b++) begin
      if (fifo_push[b] === 1'b1) begin
        index = int'(push_index[b]);
        if (index >= SAMPLES) begin
          continue;
        end
        if (!sent[b][index]) begin
          fault($sformatf("branch %0d wrote estimate %0d, whose transmit sample was not sent", b, index));
        end else if (fifo_overflow[b] !== 1'b0) begin
          fault($sformatf("branch %0d dropped estimate %0d on a full correction fifo", b, index));
        end else if (written[b][index]) begin
          fault($sformatf("branch %0d wrote estimate %0d twice", b, index));
        end else begin
          if (push_estimate[b] !== expected[b][index]) begin
            fault($sformatf("branch %0d estimate %0d is %h, expected %h", b, index, push_estimate[b],
                            expected[b][index]));
          end
          // the entry is written at the next rising edge, and the tag compare of the subtractor sees it from then on
          written[b][index] = 1'b1;
          latency[b][index] = int'(core_edges + 1 - start_edge[b][index]);
          elapsed[b][index] = core_edge_time + CORE_PERIOD - pin_time[b][index];
          tag_index[b][index % 32] = index;
        end
      end
      if (lookup[b] === 1'b1 && hit[b] === 1'b1) begin
        index = tag_index[b][int'(lookup_tag[b])];
        if (index >= 0 && written[b][index] && !used[b][index]) begin
          used[b][index] = 1'b1;
          use_latency[b][index] = int'(core_edges + 1 - start_edge[b][index]);
        end
      end
    end
  end

  task automatic finish_run();
    int worst;
    int measured;
    int worst_use;
    int missing;
    int unused;
    realtime worst_ns;

    worst = 0;
    measured = 0;
    worst_use = 0;
    missing = 0;
    unused = 0;
    for (int b = 0; b < 4; b++) begin
      int branch_worst;
      int branch_best;
      int branch_count;
      realtime branch_ns;
      branch_worst = 0;
      branch_best = 1 << 30;
      branch_count = 0;
      branch_ns = 0.0;
      for (int j = FIRST_PUSHED; j < SAMPLES; j++) begin
        if (!written[b][j]) begin
          missing++;
          continue;
        end
        branch_count++;
        if (latency[b][j] > branch_worst) begin
          branch_worst = latency[b][j];
        end
        if (latency[b][j] < branch_best) begin
          branch_best = latency[b][j];
        end
        if (elapsed[b][j] > branch_ns) begin
          branch_ns = elapsed[b][j];
        end
        if (!used[b][j]) begin
          unused++;
        end else if (use_latency[b][j] > worst_use) begin
          worst_use = use_latency[b][j];
        end
      end
      if (branch_count > 0) begin
        $display("LATENCY branch %0d worst %0d best %0d clk_core over %0d samples, worst %.3f ns from the pin edge",
                 b, branch_worst, branch_best, branch_count, branch_ns);
      end
      measured += branch_count;
      if (branch_worst > worst) begin
        worst = branch_worst;
      end
    end
    if (missing > 0) begin
      fault($sformatf("%0d estimates never reached the correction fifo", missing));
    end
    if (unused > 0) begin
      fault($sformatf("%0d estimates were never taken by the subtractor", unused));
    end
    $display("LATENCY tx_to_use worst %0d clk_core, when the receive sample takes the entry at L = 10", worst_use);
    $display("LATENCY tx_to_subtractor worst %0d clk_core over %0d samples, bound %0d", worst, measured, bound);
    if (errors == 0 && measured > 0 && worst <= bound) begin
      $display("LATENCY PASS");
    end else begin
      $error("LATENCY FAIL: %0d errors, %0d samples, worst %0d against %0d", errors, measured, worst, bound);
    end
    $finish;
  endtask

  // register port, four-phase
  task automatic wait_ack(input logic level, input logic [15:0] address);
    for (int cycles = 0; reg_ack !== level; cycles++) begin
      if (cycles == 200) begin
        fault($sformatf("register port gave no acknowledge at %h", address));
        finish_run();
      end
      @(posedge clk_reg);
    end
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(posedge clk_reg);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    @(posedge clk_reg);
    wait_ack(1'b1, address);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    wait_ack(1'b0, address);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    access(1'b0, address, '0, data);
    if (data !== value) begin
      fault($sformatf("register %h reads %h, expected %h", address, data, value));
    end
  endtask

  initial begin
    #100us;
    fault("run did not end");
    finish_run();
  end

  initial begin
    logic [31:0] state;
    logic [15:0] base;

    void'($value$plusargs("bound=%d", bound));
    for (int b = 0; b < 4; b++) begin
      for (int t = 0; t < 32; t++) begin
        tag_index[b][t] = -1;
      end
    end

    // reset for twice its minimum length, with both streams idle
    #200;
    rst_n = 1'b1;

    // every branch runs its restart once the domains are out of reset
    state = '0;
    for (int polls = 0; polls < 40 && state !== 32'h00F; polls++) begin
      access(1'b0, 16'h000C, '0, state);
    end
    if (state !== 32'h00F) begin
      fault($sformatf("BRANCH_STATE reads %h, not every branch running", state));
      finish_run();
    end

    // phase 0 taps: h0 = 1.0, derivative taps 0
    write_register(16'h1000, 32'h0000_4000);
    write_register(16'h1004, 32'h0000_0000);
    write_register(16'h1200, 32'h0000_0000);
    write_register(16'h1204, 32'h0000_0000);

    // each branch: c[0][0] = 1.0, correction on, DELAY 0 fetches the phase 0 taps
    for (int b = 0; b < 4; b++) begin
      base = 16'h8000 + 16'(b) * 16'h1000;
      write_register(base + 16'h0100, 32'h0800_0000);
      write_register(base + 16'h0000, 32'h0000_0001);
      write_register(base + 16'h0004, 32'h0000_0000);
      check_register(base + 16'h0004, 32'h0000_0000);
      check_register(base + 16'h0000, 32'h0000_0001);
    end
    check_register(16'h0010, 32'h0000_0000);

    // both streams start with a branch-0 sample after idle cycles, within one stream clock of each other
    @(posedge clk_tx);
    streams_on = 1'b1;
    wait (tx_position >= 4 * (SAMPLES + TAIL));
    check_register(16'h0014, 32'h0000_0000);
    check_register(16'h0018, 32'h0000_0000);
    finish_run();
  end

endmodule
