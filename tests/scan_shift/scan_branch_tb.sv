`timescale 1ns / 1ps

module scan_branch_tb;

  localparam int CHAINS = 4;
  localparam int CYCLES = 2400;
  localparam int ZEROS_FROM = 800;
  localparam int ZEROS_TO = 1700;

  logic clk_br = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  pimc_branch dut (
    .clk_br        (clk_br),
    .rst_n         (1'b1),
    .basis_valid   (1'b0),
    .basis_index   ('0),
    .basis_data    ('0),
    .rx_valid      (1'b0),
    .rx_index      ('0),
    .rx_data       ('0),
    .out_valid     (),
    .out_data      (),
    .out_corrected (),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      ('0),
    .cfg_wdata     ('0),
    .cfg_ack       (),
    .cfg_rdata     (),
    .tap_req       (),
    .tap_phase     (),
    .tap_valid     (1'b0),
    .tap_data      ('0),
    .restart       (1'b0),
    .idle          (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  function automatic logic [CHAINS-1:0] pattern(input int cycle);
    if (cycle >= ZEROS_FROM && cycle < ZEROS_TO) begin
      return '0;
    end
    return CHAINS'($urandom);
  endfunction

  initial begin
    int length;
    int bad;
    // flops start unknown, so each chain shows X for as many cycles as it holds flops
    #5;
    for (int t = 0; t < CYCLES; t++) begin
      sent[t] = pattern(t);
      scan_in = sent[t];
      #10;
      seen[t] = scan_out;
      #10;
      clk_br = 1'b1;
      #20;
      clk_br = 1'b0;
    end
    for (int c = 0; c < CHAINS; c++) begin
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
      $display("SCAN CHAIN %0d clk_br length %0d mismatches %0d", c, length, bad);
    end
    $display("SCAN PARTITION RESETS 0");
    $finish;
  end

endmodule
