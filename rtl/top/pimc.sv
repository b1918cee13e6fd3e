module pimc (
  input  logic        clk_core,
  input  logic        clk_tx,
  input  logic        clk_rx,
  input  logic        clk_reg,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] tx_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        tx_valid,
  input  logic [1:0]  tx_branch,
  input  logic [31:0] rx_in_data,
  input  logic        rx_in_valid,
  input  logic [1:0]  rx_in_branch,
  output logic [31:0] rx_out_data,
  output logic        rx_out_valid,
  output logic [1:0]  rx_out_branch,
  input  logic        reg_req,
  input  logic        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic [3:0]  br_sleep,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [22:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [22:0] scan_out
);

  localparam int NTERMS = pimc_pkg::NTERMS;
  localparam int BASIS_WIDTH = pimc_pkg::BASIS_WIDTH;

  // resets
  logic        rst_core_n;
  logic        rst_tx_n;
  logic        rst_rx_n;
  logic        rst_reg_n;
  logic        core_ready_tx;
  logic        core_ready_rx;
  logic        all_ready_reg;
  logic [3:0]  branch_reset_n;
  logic [3:0]  partition_rst_n;

  // transmit path
  logic                   tx_sample_valid;
  logic [1:0]             tx_sample_stream;
  logic [11:0]            tx_sample_i;
  logic [11:0]            tx_sample_q;
  logic [15:0]            tx_dropped;
  logic                   terms_valid;
  logic [1:0]             terms_stream;
  logic [BASIS_WIDTH-1:0] terms;
  logic [39:0]            stream_count;
  logic [3:0]             basis_valid;
  logic [9:0]             basis_index;
  logic [BASIS_WIDTH-1:0] basis_data;

  // receive path
  logic        rx_sample_valid;
  logic [1:0]  rx_sample_branch;
  logic [31:0] rx_sample_data;
  logic [9:0]  rx_sample_count;
  logic [15:0] rx_dropped;
  logic [3:0]  rx_seen;
  logic [3:0]  start_reached;
  logic [3:0]  stop_reached;
  logic [3:0]  rx_valid;
  logic [4:0]  rx_index;
  logic [31:0] rx_data;
  logic        bypass_valid;
  logic [1:0]  bypass_branch;
  logic [31:0] bypass_data;
  logic [3:0]  out_valid;
  logic [127:0] out_data;
  logic [3:0]  out_corrected;
  logic [127:0] corrected_count;

  // registers and configuration
  logic                   access_req;
  logic                   access_write;
  logic [15:2]            access_addr;
  logic [31:0]            access_wdata;
  logic                   access_done;
  logic [31:0]            access_rdata;
  logic [3:0]             branch_run;
  logic [3:0]             soft_reset;
  logic [11:0]            branch_state;
  logic [3:0]             cfg_allowed;
  logic [3:0]             cfg_busy;
  logic [23:0]            loop_offset;
  logic [7:0]             source;
  logic [3*NTERMS-1:0]    basis_shift;
  logic [3:0]             cfg_req;
  logic                   cfg_write;
  logic [9:0]             cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [3:0]             cfg_ack;
  logic [127:0]           cfg_rdata;
  logic                   tap_reg_req;
  logic                   tap_reg_write;
  logic                   tap_reg_table;
  logic [5:0]             tap_reg_phase;
  logic                   tap_reg_half;
  logic [31:0]            tap_reg_wdata;
  logic                   tap_reg_done;
  logic [31:0]            tap_reg_rdata;
  logic [3:0]             tap_req;
  logic [23:0]            tap_phase;
  logic [3:0]             tap_valid;
  logic [127:0]           tap_data;
  logic [3:0]             tap_busy;
  logic [3:0]             tap_hold;

  // branch control
  logic [3:0]  clk_br;
  logic [3:0]  forward;
  logic [3:0]  restart;
  logic [3:0]  idle;
  logic [3:0]  rx_bypass;
  logic [3:0]  rx_start_enable;
  logic [39:0] rx_start;
  logic [3:0]  rx_stop_enable;
  logic [39:0] rx_stop;

  reset_ctrl u_reset_ctrl (
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .clk_core        (clk_core),
    .clk_tx          (clk_tx),
    .clk_rx          (clk_rx),
    .clk_reg         (clk_reg),
    .branch_reset_n  (branch_reset_n),
    .rst_core_n      (rst_core_n),
    .rst_tx_n        (rst_tx_n),
    .rst_rx_n        (rst_rx_n),
    .rst_reg_n       (rst_reg_n),
    .core_ready_tx   (core_ready_tx),
    .core_ready_rx   (core_ready_rx),
    .all_ready_reg   (all_ready_reg),
    .partition_rst_n (partition_rst_n)
  );

  tx_ingress u_tx_ingress (
    .clk_tx        (clk_tx),
    .rst_tx_n      (rst_tx_n),
    .core_ready    (core_ready_tx),
    .tx_i          (tx_data[31:20]),
    .tx_q          (tx_data[15:4]),
    .tx_valid      (tx_valid),
    .tx_branch     (tx_branch),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .sample_valid  (tx_sample_valid),
    .sample_stream (tx_sample_stream),
    .sample_i      (tx_sample_i),
    .sample_q      (tx_sample_q),
    .dropped       (tx_dropped)
  );

  basis_gen u_basis_gen (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .in_valid   (tx_sample_valid),
    .in_stream  (tx_sample_stream),
    .in_i       (tx_sample_i),
    .in_q       (tx_sample_q),
    .shift      (basis_shift),
    .out_valid  (terms_valid),
    .out_stream (terms_stream),
    .out_terms  (terms)
  );

  basis_route u_basis_route (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .in_valid      (terms_valid),
    .in_stream     (terms_stream),
    .in_terms      (terms),
    .source        (source),
    .forward       (forward),
    .stream_count  (stream_count),
    .basis_valid   (basis_valid),
    .basis_index   (basis_index),
    .basis_data    (basis_data)
  );

  rx_ingress u_rx_ingress (
    .clk_rx        (clk_rx),
    .rst_rx_n      (rst_rx_n),
    .core_ready    (core_ready_rx),
    .rx_in_data    (rx_in_data),
    .rx_in_valid   (rx_in_valid),
    .rx_in_branch  (rx_in_branch),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .sample_valid  (rx_sample_valid),
    .sample_branch (rx_sample_branch),
    .sample_data   (rx_sample_data),
    .sample_count  (rx_sample_count),
    .dropped       (rx_dropped)
  );

  rx_dispatch u_rx_dispatch (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .in_valid      (rx_sample_valid),
    .in_branch     (rx_sample_branch),
    .in_data       (rx_sample_data),
    .in_count      (rx_sample_count),
    .loop_offset   (loop_offset),
    .bypass        (rx_bypass),
    .start_enable  (rx_start_enable),
    .start_index   (rx_start),
    .stop_enable   (rx_stop_enable),
    .stop_index    (rx_stop),
    .sample_seen   (rx_seen),
    .start_reached (start_reached),
    .stop_reached  (stop_reached),
    .rx_valid      (rx_valid),
    .rx_index      (rx_index),
    .rx_data       (rx_data),
    .bypass_valid  (bypass_valid),
    .bypass_branch (bypass_branch),
    .bypass_data   (bypass_data)
  );

  rx_egress u_rx_egress (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_corrected   (out_corrected),
    .bypass_valid    (bypass_valid),
    .bypass_branch   (bypass_branch),
    .bypass_data     (bypass_data),
    .corrected_count (corrected_count),
    .clk_rx          (clk_rx),
    .rst_rx_n        (rst_rx_n),
    .rx_out_data     (rx_out_data),
    .rx_out_valid    (rx_out_valid),
    .rx_out_branch   (rx_out_branch)
  );

  reg_bridge u_reg_bridge (
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .all_ready    (all_ready_reg),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr[15:2]),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .access_req   (access_req),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  reg_file u_reg_file (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .access_req      (access_req),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .branch_run      (branch_run),
    .soft_reset      (soft_reset),
    .branch_state    (branch_state),
    .cfg_allowed     (cfg_allowed),
    .cfg_busy        (cfg_busy),
    .tx_dropped      (tx_dropped),
    .rx_dropped      (rx_dropped),
    .corrected_count (corrected_count),
    .loop_offset     (loop_offset),
    .source          (source),
    .basis_shift     (basis_shift),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .tap_req         (tap_reg_req),
    .tap_write       (tap_reg_write),
    .tap_table       (tap_reg_table),
    .tap_phase       (tap_reg_phase),
    .tap_half        (tap_reg_half),
    .tap_wdata       (tap_reg_wdata),
    .tap_done        (tap_reg_done),
    .tap_rdata       (tap_reg_rdata)
  );

  tap_tables u_tap_tables (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .fetch_req   (tap_req),
    .fetch_hold  (tap_hold),
    .fetch_phase (tap_phase),
    .fetch_valid (tap_valid),
    .fetch_data  (tap_data),
    .fetch_busy  (tap_busy),
    .reg_req     (tap_reg_req),
    .reg_write   (tap_reg_write),
    .reg_table   (tap_reg_table),
    .reg_phase   (tap_reg_phase),
    .reg_half    (tap_reg_half),
    .reg_wdata   (tap_reg_wdata),
    .reg_done    (tap_reg_done),
    .reg_rdata   (tap_reg_rdata)
  );

  branch_ctrl u_branch_ctrl (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .br_sleep        (br_sleep),
    .branch_run      (branch_run),
    .soft_reset      (soft_reset),
    .idle            (idle),
    .source          (source),
    .stream_count    (stream_count),
    .rx_seen         (rx_seen),
    .start_reached   (start_reached),
    .stop_reached    (stop_reached),
    .basis_valid     (basis_valid),
    .rx_valid        (rx_valid),
    .cfg_req         (cfg_req),
    .tap_valid       (tap_valid),
    .cfg_busy        (cfg_busy),
    .tap_busy        (tap_busy),
    .tap_hold        (tap_hold),
    .clk_br          (clk_br),
    .forward         (forward),
    .restart         (restart),
    .branch_reset_n  (branch_reset_n),
    .rx_bypass       (rx_bypass),
    .rx_start_enable (rx_start_enable),
    .rx_start        (rx_start),
    .rx_stop_enable  (rx_stop_enable),
    .rx_stop         (rx_stop),
    .cfg_allowed     (cfg_allowed),
    .branch_state    (branch_state)
  );

  // partitions
  pimc_branch u_branch0 (
    .clk_br        (clk_br[0]),
    .rst_n         (partition_rst_n[0]),
    .basis_valid   (basis_valid[0]),
    .basis_index   (basis_index),
    .basis_data    (basis_data),
    .rx_valid      (rx_valid[0]),
    .rx_index      (rx_index),
    .rx_data       (rx_data),
    .out_valid     (out_valid[0]),
    .out_data      (out_data[31:0]),
    .out_corrected (out_corrected[0]),
    .cfg_req       (cfg_req[0]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[31:0]),
    .tap_req       (tap_req[0]),
    .tap_phase     (tap_phase[5:0]),
    .tap_valid     (tap_valid[0]),
    .tap_data      (tap_data),
    .restart       (restart[0]),
    .idle          (idle[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  pimc_branch u_branch1 (
    .clk_br        (clk_br[1]),
    .rst_n         (partition_rst_n[1]),
    .basis_valid   (basis_valid[1]),
    .basis_index   (basis_index),
    .basis_data    (basis_data),
    .rx_valid      (rx_valid[1]),
    .rx_index      (rx_index),
    .rx_data       (rx_data),
    .out_valid     (out_valid[1]),
    .out_data      (out_data[63:32]),
    .out_corrected (out_corrected[1]),
    .cfg_req       (cfg_req[1]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[63:32]),
    .tap_req       (tap_req[1]),
    .tap_phase     (tap_phase[11:6]),
    .tap_valid     (tap_valid[1]),
    .tap_data      (tap_data),
    .restart       (restart[1]),
    .idle          (idle[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  pimc_branch u_branch2 (
    .clk_br        (clk_br[2]),
    .rst_n         (partition_rst_n[2]),
    .basis_valid   (basis_valid[2]),
    .basis_index   (basis_index),
    .basis_data    (basis_data),
    .rx_valid      (rx_valid[2]),
    .rx_index      (rx_index),
    .rx_data       (rx_data),
    .out_valid     (out_valid[2]),
    .out_data      (out_data[95:64]),
    .out_corrected (out_corrected[2]),
    .cfg_req       (cfg_req[2]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[95:64]),
    .tap_req       (tap_req[2]),
    .tap_phase     (tap_phase[17:12]),
    .tap_valid     (tap_valid[2]),
    .tap_data      (tap_data),
    .restart       (restart[2]),
    .idle          (idle[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  pimc_branch u_branch3 (
    .clk_br        (clk_br[3]),
    .rst_n         (partition_rst_n[3]),
    .basis_valid   (basis_valid[3]),
    .basis_index   (basis_index),
    .basis_data    (basis_data),
    .rx_valid      (rx_valid[3]),
    .rx_index      (rx_index),
    .rx_data       (rx_data),
    .out_valid     (out_valid[3]),
    .out_data      (out_data[127:96]),
    .out_corrected (out_corrected[3]),
    .cfg_req       (cfg_req[3]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[127:96]),
    .tap_req       (tap_req[3]),
    .tap_phase     (tap_phase[23:18]),
    .tap_valid     (tap_valid[3]),
    .tap_data      (tap_data),
    .restart       (restart[3]),
    .idle          (idle[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // the top chains are stitched in the layout
  assign scan_out[22:16] = '0;

endmodule
