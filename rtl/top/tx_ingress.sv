module tx_ingress (
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic        core_ready,
  input  logic [11:0] tx_i,
  input  logic [11:0] tx_q,
  input  logic        tx_valid,
  input  logic [1:0]  tx_branch,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  output logic        sample_valid,
  output logic [1:0]  sample_stream,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic [15:0] dropped
);

  logic        in_valid;
  logic [1:0]  in_branch;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        accept;
  logic        fifo_full;
  logic [15:0] dropped_gray;
  logic        fifo_empty;
  logic [25:0] fifo_word;

  // input registers
  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tx_valid;
    end
  end

  always_ff @(posedge clk_tx) begin
    in_branch <= tx_branch;
    in_i <= tx_i;
    in_q <= tx_q;
  end

  stream_gate u_gate (
    .clk           (clk_tx),
    .rst_n         (rst_tx_n),
    .port_open     (core_ready),
    .sample_valid  (in_valid),
    .sample_branch (in_branch),
    .fifo_full     (fifo_full),
    .accept        (accept),
    .dropped_gray  (dropped_gray)
  );

  async_fifo #(.WIDTH(26)) u_fifo (
    .write_clk   (clk_tx),
    .write_rst_n (rst_tx_n),
    .scan_en     (scan_en),
    .push        (accept),
    .push_data   ({in_branch, in_i, in_q}),
    .full        (fifo_full),
    .read_clk    (clk_core),
    .read_rst_n  (rst_core_n),
    .pop         (1'b1),
    .empty       (fifo_empty),
    .pop_data    (fifo_word)
  );

  // read stage
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= !fifo_empty;
    end
  end

  // the word is taken only behind the synchronized write pointer
  always_ff @(posedge clk_core) begin
    if (!fifo_empty) begin
      sample_stream <= fifo_word[25:24];
      sample_i <= fifo_word[23:12];
      sample_q <= fifo_word[11:0];
    end
  end

  gray_count_sync u_dropped (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .count_gray (dropped_gray),
    .count      (dropped)
  );

endmodule
