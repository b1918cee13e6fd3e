module rx_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_branch,
  input  logic [31:0] in_data,
  input  logic [9:0]  in_count,
  input  logic [23:0] loop_offset,
  input  logic [3:0]  bypass,
  input  logic [3:0]  start_enable,
  input  logic [39:0] start_index,
  input  logic [3:0]  stop_enable,
  input  logic [39:0] stop_index,
  output logic [3:0]  sample_seen,
  output logic [3:0]  start_reached,
  output logic [3:0]  stop_reached,
  output logic [3:0]  rx_valid,
  output logic [4:0]  rx_index,
  output logic [31:0] rx_data,
  output logic        bypass_valid,
  output logic [1:0]  bypass_branch,
  output logic [31:0] bypass_data
);

  localparam int BYPASS_STAGES = pimc_pkg::PARTITION_RX_LATENCY + 1;

  logic [9:0] offset;
  logic [9:0] index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] from_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0] from_stop;
  logic       before_start;
  logic       past_stop;
  logic       to_partition;
  logic       stop_due;

  // index relative to the transmit side, n - L
  assign offset = 10'(loop_offset[6*in_branch+:6]);
  assign index = in_count - offset;
  assign from_start = index - start_index[10*in_branch+:10];
  assign from_stop = index - stop_index[10*in_branch+:10];

  // window of the partition, by modular distance
  assign before_start = start_enable[in_branch] && from_start[9];
  assign past_stop = stop_enable[in_branch] && !from_stop[9];
  assign to_partition = !bypass[in_branch] && !before_start && !past_stop;
  assign stop_due = stop_enable[in_branch] && (!from_stop[9] || from_stop == 10'h3FF);

  logic [BYPASS_STAGES:0]   bypass_pipe;
  logic [1:0]               branch_pipe [BYPASS_STAGES];
  logic [31:0]              data_pipe [BYPASS_STAGES];
  logic [1:0]               dispatch_branch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= '0;
      sample_seen <= '0;
      start_reached <= '0;
      stop_reached <= '0;
      bypass_pipe <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        rx_valid[b] <= in_valid && in_branch == 2'(b) && to_partition;
        sample_seen[b] <= in_valid && in_branch == 2'(b);
        start_reached[b] <= in_valid && in_branch == 2'(b) && start_enable[b] && !from_start[9];
        stop_reached[b] <= in_valid && in_branch == 2'(b) && stop_due;
      end
      bypass_pipe <= {bypass_pipe[BYPASS_STAGES-1:0], in_valid && !to_partition};
    end
  end

  always_ff @(posedge clk) begin
    rx_index <= index[4:0];
    rx_data <= in_data;
    dispatch_branch <= in_branch;
  end

  // bypass, as many stages after the dispatch register as the partition has
  always_ff @(posedge clk) begin
    branch_pipe[0] <= dispatch_branch;
    data_pipe[0] <= rx_data;
    for (int k = 1; k < BYPASS_STAGES; k++) begin
      branch_pipe[k] <= branch_pipe[k-1];
      data_pipe[k] <= data_pipe[k-1];
    end
  end

  assign bypass_valid = bypass_pipe[BYPASS_STAGES];
  assign bypass_branch = branch_pipe[BYPASS_STAGES-1];
  assign bypass_data = data_pipe[BYPASS_STAGES-1];

endmodule
