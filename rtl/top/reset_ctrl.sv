module reset_ctrl (
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       clk_core,
  input  logic       clk_tx,
  input  logic       clk_rx,
  input  logic       clk_reg,
  input  logic [3:0] branch_reset_n,
  output logic       rst_core_n,
  output logic       rst_tx_n,
  output logic       rst_rx_n,
  output logic       rst_reg_n,
  output logic       core_ready_tx,
  output logic       core_ready_rx,
  output logic       all_ready_reg,
  output logic [3:0] partition_rst_n
);

  logic       core_alive;
  logic       tx_alive;
  logic       rx_alive;
  logic [2:0] ready_reg;

  // one synchronizer per domain
  reset_sync u_sync_core (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  reset_sync u_sync_tx (
    .clk       (clk_tx),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_tx_n)
  );

  reset_sync u_sync_rx (
    .clk       (clk_rx),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_rx_n)
  );

  reset_sync u_sync_reg (
    .clk       (clk_reg),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_reg_n)
  );

  // release flags, crossed to the other domains
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      tx_alive <= 1'b0;
    end else begin
      tx_alive <= 1'b1;
    end
  end

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      rx_alive <= 1'b0;
    end else begin
      rx_alive <= 1'b1;
    end
  end

  synchronizer #(.WIDTH(1)) u_core_in_tx (
    .clk   (clk_tx),
    .rst_n (rst_tx_n),
    .d     (core_alive),
    .q     (core_ready_tx)
  );

  synchronizer #(.WIDTH(1)) u_core_in_rx (
    .clk   (clk_rx),
    .rst_n (rst_rx_n),
    .d     (core_alive),
    .q     (core_ready_rx)
  );

  synchronizer #(.WIDTH(3)) u_all_in_reg (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     ({core_alive, tx_alive, rx_alive}),
    .q     (ready_reg)
  );

  assign all_ready_reg = &ready_reg;

  // partition resets, straight from the pin in test mode
  assign partition_rst_n = test_mode ? {4{rst_n}} : branch_reset_n;

endmodule
