module rx_ingress (
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic        core_ready,
  input  logic [31:0] rx_in_data,
  input  logic        rx_in_valid,
  input  logic [1:0]  rx_in_branch,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  output logic        sample_valid,
  output logic [1:0]  sample_branch,
  output logic [31:0] sample_data,
  output logic [9:0]  sample_count,
  output logic [15:0] dropped
);

  logic        in_valid;
  logic [1:0]  in_branch;
  logic [31:0] in_data;
  logic        accept;
  logic        fifo_full;
  logic [15:0] dropped_gray;
  logic        fifo_empty;
  logic [33:0] fifo_word;
  logic [9:0]  count [4];

  // input registers
  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_in_valid;
    end
  end

  always_ff @(posedge clk_rx) begin
    in_branch <= rx_in_branch;
    in_data <= rx_in_data;
  end

  stream_gate u_gate (
    .clk           (clk_rx),
    .rst_n         (rst_rx_n),
    .port_open     (core_ready),
    .sample_valid  (in_valid),
    .sample_branch (in_branch),
    .fifo_full     (fifo_full),
    .accept        (accept),
    .dropped_gray  (dropped_gray)
  );

  async_fifo #(.WIDTH(34)) u_fifo (
    .write_clk   (clk_rx),
    .write_rst_n (rst_rx_n),
    .scan_en     (scan_en),
    .push        (accept),
    .push_data   ({in_branch, in_data}),
    .full        (fifo_full),
    .read_clk    (clk_core),
    .read_rst_n  (rst_core_n),
    .pop         (1'b1),
    .empty       (fifo_empty),
    .pop_data    (fifo_word)
  );

  // read stage, the word taken only behind the synchronized write pointer
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= !fifo_empty;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!fifo_empty) begin
      sample_branch <= fifo_word[33:32];
      sample_data <= fifo_word[31:0];
    end
  end

  // receive count n of each branch, from the start of the stream
  for (genvar b = 0; b < 4; b++) begin : g_count
    logic        clk_count;
    logic [9:0] value;

    // open in reset too, so that a simulation that sees the reset only at its edge still clears the bank
    clock_gate u_gate_count (
      .clk         (clk_core),
      .enable      ((sample_valid && sample_branch == 2'(b)) || !rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (clk_count)
    );

    always_ff @(posedge clk_count or negedge rst_core_n) begin
      if (!rst_core_n) begin
        value <= '0;
      end else begin
        value <= value + 10'd1;
      end
    end

    assign count[b] = value;
  end

  assign sample_count = count[sample_branch];

  gray_count_sync u_dropped (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .count_gray (dropped_gray),
    .count      (dropped)
  );

endmodule
