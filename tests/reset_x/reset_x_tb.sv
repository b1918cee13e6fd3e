`timescale 1ns / 1ps

module reset_x_tb;

  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic [15:0] reg_addr = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic rx_out_valid;
  logic [1:0] rx_out_branch;
  real reset_ns;
  int unknown = 0;
  bit checking = 1'b0;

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
    .rx_out_valid  (rx_out_valid),
    .rx_out_branch (rx_out_branch),
    .reg_req       (reg_req),
    .reg_write     (1'b0),
    .reg_addr      (reg_addr),
    .reg_wdata     ('0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .br_sleep      ('0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  always #3.2255 clk_core = !clk_core;
  always #4.069 clk_tx = !clk_tx;
  always #4.069 clk_rx = !clk_rx;
  always #25.0 clk_reg = !clk_reg;

  // strobes between the top and the partitions, both ways
  logic [3:0] basis_valid;
  logic [3:0] rx_valid;
  logic [3:0] cfg_req;
  logic [3:0] tap_valid;
  logic [3:0] restart;
  logic [3:0] partition_rst_n;
  logic [3:0] clk_br;
  logic [3:0] out_valid;
  logic [3:0] cfg_ack;
  logic [3:0] tap_req;
  logic [3:0] idle;

  assign basis_valid = dut.basis_valid;
  assign rx_valid = dut.rx_valid;
  assign cfg_req = dut.cfg_req;
  assign tap_valid = dut.tap_valid;
  assign restart = dut.restart;
  assign partition_rst_n = dut.partition_rst_n;
  assign clk_br = dut.clk_br;
  assign out_valid = dut.out_valid;
  assign cfg_ack = dut.cfg_ack;
  assign tap_req = dut.tap_req;
  assign idle = dut.idle;

  task automatic check(input string name, input logic [3:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("RESET_X unknown %s = %b at %0t", name, value, $time);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      check("basis_valid", basis_valid);
      check("rx_valid", rx_valid);
      check("cfg_req", cfg_req);
      check("tap_valid", tap_valid);
      check("restart", restart);
      check("partition rst_n", partition_rst_n);
      check("clk_br", clk_br);
      check("out_valid", out_valid);
      check("cfg_ack", cfg_ack);
      check("tap_req", tap_req);
      check("idle", idle);
    end
  end

  always @(negedge clk_rx) begin
    if (checking) begin
      check("rx_out_valid", {3'b000, rx_out_valid});
      check("rx_out_branch", {2'b00, rx_out_branch});
    end
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      check("reg_ack", {3'b000, reg_ack});
    end
  end

  initial begin
    int cycles;
    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      reset_ns = 100.0;
    end

    // every register starts unknown; the reset at its minimum length must leave no control output unknown
    #1;
    if (reset_ns > 0.0) begin
      rst_n = 1'b0;
      #(reset_ns);
      rst_n = 1'b1;
    end
    checking = 1'b1;

    // a register read once the port opens, then quiet
    @(posedge clk_reg);
    reg_req <= 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 100) begin
      @(posedge clk_reg);
      cycles++;
    end
    if (reg_ack !== 1'b1 || reg_rdata !== 32'h50494D43) begin
      unknown++;
      $display("RESET_X read of ID failed: ack %b, data %h", reg_ack, reg_rdata);
    end
    reg_req <= 1'b0;
    #2000;

    // a second reset in the middle of the run
    rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    #2000;
    $display("RESET_X %0d unknown samples", unknown);
    if (unknown == 0) begin
      $display("RESET_X PASS");
    end else begin
      $error("RESET_X FAIL");
    end
    $finish;
  end

endmodule
