module rx_egress (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic [3:0]   out_valid,
  input  logic [127:0] out_data,
  input  logic [3:0]   out_corrected,
  input  logic         bypass_valid,
  input  logic [1:0]   bypass_branch,
  input  logic [31:0]  bypass_data,
  output logic [127:0] corrected_count,
  input  logic         clk_rx,
  input  logic         rst_rx_n,
  output logic [31:0]  rx_out_data,
  output logic         rx_out_valid,
  output logic [1:0]   rx_out_branch
);

  logic        merge_valid;
  logic [1:0]  merge_branch;
  logic [31:0] merge_data;
  logic [1:0]  select_branch;
  logic [31:0] select_data;
  logic [3:0]  corrected;
  logic [31:0] count [4];
  logic        fifo_empty;
  logic [33:0] fifo_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        fifo_full;
  /* verilator lint_on UNUSEDSIGNAL */

  // merge, at most one sample a cycle because every path has the same latency
  always_comb begin
    select_branch = bypass_branch;
    select_data = bypass_data;
    for (int b = 0; b < 4; b++) begin
      if (out_valid[b]) begin
        select_branch = 2'(b);
        select_data = out_data[32*b+:32];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      merge_valid <= 1'b0;
      corrected <= '0;
    end else begin
      merge_valid <= bypass_valid || (|out_valid);
      corrected <= out_valid & out_corrected;
    end
  end

  always_ff @(posedge clk_core) begin
    merge_branch <= select_branch;
    merge_data <= select_data;
  end

  // corrected samples per branch
  for (genvar b = 0; b < 4; b++) begin : g_count
    logic        clk_count;
    logic [31:0] value;

    // open in reset too, so that a simulation that sees the reset only at its edge still clears the bank
    clock_gate u_gate_count (
      .clk         (clk_core),
      .enable      (corrected[b] || !rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (clk_count)
    );

    always_ff @(posedge clk_count or negedge rst_core_n) begin
      if (!rst_core_n) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[b] = value;

    assign corrected_count[32*b+:32] = count[b];
  end

  async_fifo #(.WIDTH(34)) u_fifo (
    .write_clk   (clk_core),
    .write_rst_n (rst_core_n),
    .scan_en     (scan_en),
    .push        (merge_valid),
    .push_data   ({merge_branch, merge_data}),
    .full        (fifo_full),
    .read_clk    (clk_rx),
    .read_rst_n  (rst_rx_n),
    .pop         (1'b1),
    .empty       (fifo_empty),
    .pop_data    (fifo_word)
  );

  // output registers, reset so that no output pin is unknown after reset
  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      rx_out_valid <= 1'b0;
      rx_out_branch <= '0;
      rx_out_data <= '0;
    end else begin
      rx_out_valid <= !fifo_empty;
      if (!fifo_empty) begin
        rx_out_branch <= fifo_word[33:32];
        rx_out_data <= fifo_word[31:0];
      end
    end
  end

endmodule
