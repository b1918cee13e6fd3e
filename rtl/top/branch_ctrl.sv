module branch_ctrl (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  br_sleep,
  input  logic [3:0]  branch_run,
  input  logic [3:0]  soft_reset,
  input  logic [3:0]  idle,
  input  logic [7:0]  source,
  input  logic [39:0] stream_count,
  input  logic [3:0]  rx_seen,
  input  logic [3:0]  start_reached,
  input  logic [3:0]  stop_reached,
  input  logic [3:0]  basis_valid,
  input  logic [3:0]  rx_valid,
  input  logic [3:0]  cfg_req,
  input  logic [3:0]  tap_valid,
  input  logic [3:0]  cfg_busy,
  input  logic [3:0]  tap_busy,
  output logic [3:0]  clk_br,
  output logic [3:0]  tap_hold,
  output logic [3:0]  forward,
  output logic [3:0]  restart,
  output logic [3:0]  branch_reset_n,
  output logic [3:0]  rx_bypass,
  output logic [3:0]  rx_start_enable,
  output logic [39:0] rx_start,
  output logic [3:0]  rx_stop_enable,
  output logic [39:0] rx_stop,
  output logic [3:0]  cfg_allowed,
  output logic [11:0] branch_state
);

  logic [3:0] sleep;
  logic [3:0] gate_enable;
  logic [3:0] running;
  logic [3:0] stopped;
  logic [3:0] in_progress;

  // sleep pins
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sleep <= '0;
    end else begin
      sleep <= br_sleep;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_branch
    branch_seq u_seq (
      .clk               (clk_core),
      .rst_n             (rst_core_n),
      .scan_en           (scan_en),
      .run               (branch_run[b] && !sleep[b]),
      .soft_request      (soft_reset[b]),
      .idle              (idle[b]),
      .stream_count      (stream_count[10*source[2*b+:2]+:10]),
      .rx_seen           (rx_seen[b]),
      .start_reached     (start_reached[b]),
      .stop_reached      (stop_reached[b]),
      .activity          (basis_valid[b] || rx_valid[b] || cfg_req[b] || tap_valid[b]),
      .cfg_busy          (cfg_busy[b]),
      .tap_busy          (tap_busy[b]),
      .gate_enable       (gate_enable[b]),
      .tap_hold          (tap_hold[b]),
      .forward           (forward[b]),
      .restart           (restart[b]),
      .partition_reset_n (branch_reset_n[b]),
      .rx_bypass         (rx_bypass[b]),
      .rx_start_enable   (rx_start_enable[b]),
      .rx_start          (rx_start[10*b+:10]),
      .rx_stop_enable    (rx_stop_enable[b]),
      .rx_stop           (rx_stop[10*b+:10]),
      .cfg_allowed       (cfg_allowed[b]),
      .running           (running[b]),
      .stopped           (stopped[b]),
      .in_progress       (in_progress[b])
    );
  end

  assign branch_state = {in_progress, stopped, running};

  // stop gates
  clock_gate u_gate0 (
    .clk         (clk_core),
    .enable      (gate_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (clk_br[0])
  );

  clock_gate u_gate1 (
    .clk         (clk_core),
    .enable      (gate_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (clk_br[1])
  );

  clock_gate u_gate2 (
    .clk         (clk_core),
    .enable      (gate_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (clk_br[2])
  );

  clock_gate u_gate3 (
    .clk         (clk_core),
    .enable      (gate_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (clk_br[3])
  );

endmodule
