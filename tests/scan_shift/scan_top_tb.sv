`timescale 1ns / 1ps

module scan_top_tb;

  localparam int CHAINS = 23;
  localparam int CYCLES = 2400;
  localparam int ZEROS_FROM = 800;
  localparam int ZEROS_TO = 1700;

  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int partition_resets = 0;

  pimc dut (
    .clk_core      (clk_core),
    .clk_tx        (clk_tx),
    .clk_rx        (clk_rx),
    .clk_reg       (clk_reg),
    .rst_n         (rst_n),
    .tx_data       ('0),
    .tx_valid      (1'b0),
    .tx_branch     ('0),
    .rx_in_data    ('0),
    .rx_in_valid   (1'b0),
    .rx_in_branch  ('0),
    .rx_out_data   (),
    .rx_out_valid  (),
    .rx_out_branch (),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_ack       (),
    .reg_rdata     (),
    .br_sleep      ('0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // design review R6: shifting through the soft-reset flops must never reset a partition
  logic [3:0] partition_rst_n;
  assign partition_rst_n = {dut.u_branch3.rst_n, dut.u_branch2.rst_n, dut.u_branch1.rst_n, dut.u_branch0.rst_n};

  always @(partition_rst_n) begin
    if ($time > 0 && partition_rst_n !== 4'hF) begin
      partition_resets++;
      $display("SCAN RESET partitions %b at %0t", partition_rst_n, $time);
    end
  end

  // a random pattern with a long stretch of zeros, so that every chain holds only zeros at once
  function automatic logic [CHAINS-1:0] pattern(input int cycle);
    if (cycle >= ZEROS_FROM && cycle < ZEROS_TO) begin
      return '0;
    end
    return CHAINS'({$urandom, $urandom});
  endfunction

  task automatic shift(input string domain, input logic [3:0] clocks, input logic [CHAINS-1:0] checked);
    int length;
    int bad;
    for (int t = 0; t < CYCLES; t++) begin
      sent[t] = pattern(t);
      scan_in = sent[t];
      #10;
      seen[t] = scan_out;
      #10;
      {clk_reg, clk_rx, clk_tx, clk_core} = clocks;
      #20;
      {clk_reg, clk_rx, clk_tx, clk_core} = 4'b0000;
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (!checked[c]) begin
        continue;
      end
      length = -1;
      for (int t = 0; t < CYCLES && length < 0; t++) begin
        if (!$isunknown(seen[t][c])) begin
          length = t;
        end
      end
      bad = 0;
      if (length >= 0) begin
        for (int t = length; t < CYCLES; t++) begin
          if (seen[t][c] !== sent[t-length][c]) begin
            bad++;
          end
        end
      end
      $display("SCAN CHAIN %0d %s length %0d mismatches %0d", c, domain, length, bad);
    end
  endtask

  initial begin
    // flops start unknown, so each chain shows X for as many cycles as it holds flops
    #5;
    shift("clk_core", 4'b0001, 23'h0FFFFF);
    shift("clk_tx", 4'b0010, 23'h100000);
    shift("clk_rx", 4'b0100, 23'h200000);
    shift("clk_reg", 4'b1000, 23'h400000);
    $display("SCAN PARTITION RESETS %0d", partition_resets);
    $finish;
  end

endmodule
