module pimc_branch
  import pimc_pkg::*;
  import branch_pkg::*;
(
  input  logic                    clk_br,
  input  logic                    rst_n,
  input  logic                    basis_valid,
  input  logic [INDEX_WIDTH-1:0]  basis_index,
  input  logic [BASIS_WIDTH-1:0]  basis_data,
  input  logic                    rx_valid,
  input  logic [TAG_WIDTH-1:0]    rx_index,
  input  logic [31:0]             rx_data,
  output logic                    out_valid,
  output logic [31:0]             out_data,
  output logic                    out_corrected,
  input  logic                    cfg_req,
  input  logic                    cfg_write,
  input  logic [9:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,
  output logic                    tap_req,
  output logic [5:0]              tap_phase,
  input  logic                    tap_valid,
  input  logic [127:0]            tap_data,
  input  logic                    restart,
  output logic                    idle,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  logic                           reset_n;
  logic                           clk_tap_data;

  logic                           basis_valid_q;
  logic [INDEX_WIDTH-1:0]         basis_index_q;
  logic [BASIS_WIDTH-1:0]         basis_data_q;
  logic                           rx_valid_q;
  logic [TAG_WIDTH-1:0]           rx_index_q;
  logic [31:0]                    rx_data_q;
  logic                           cfg_req_q;
  logic                           cfg_write_q;
  logic [9:0]                     cfg_addr_q;
  logic [31:0]                    cfg_wdata_q;
  logic [127:0]                   tap_data_q;
  logic                           restart_q;

  logic                           correction_enable;
  logic                           adapt_coefficients;
  logic                           adapt_delay;
  logic [21:0]                    delay_word;
  logic [4:0]                     step_coefficients;
  logic [4:0]                     step_delay;
  logic [NTERMS-1:0][2:0][31:0]   coefficients;
  logic                           reload;
  logic [3:0]                     flag_set;

  logic                           slot_overflow;
  logic                           slot_start;
  logic                           slot_boundary;
  logic                           taps_apply;
  logic                           return_valid;
  logic [1:0]                     return_tap;
  logic                           return_slope;
  logic [1:0]                     next_tap;
  logic                           next_slope;
  logic                           next_return;
  logic                           product_cycle;
  logic [3:0][11:0]               product_a;
  logic [3:0][15:0]               product_b;
  logic [3:0][29:0]               product_sums;
  logic [BASIS_WIDTH-1:0]         return_data;
  sample_context_t                slot_context;
  logic                           slot_busy;

  logic [63:0]                    interp_taps;
  logic [63:0]                    derivative_taps;
  logic                           sample_load;
  logic                           sample_valid;
  logic [BASIS_WIDTH-1:0]         sample;
  sample_context_t                sample_context;

  logic [BASIS_WIDTH-1:0]         bd;
  logic [23:0]                    held1;
  logic [23:0]                    held2;
  logic                           estimate_valid;
  logic [31:0]                    estimate;
  sample_context_t                estimate_context;
  logic                           slope_valid;
  logic [31:0]                    slope_value;
  logic                           fir_busy;

  logic [2*NTERMS-1:0][36:0]      accumulators;
  logic signed [40:0]             delay_gradient;
  logic                           slope_lost;
  logic                           slope_busy;

  logic                           fifo_overflow;
  logic                           lookup;
  logic [TAG_WIDTH-1:0]           lookup_tag;
  logic                           hit;
  logic [31:0]                    hit_estimate;
  logic                           hit_capture;
  logic                           hit_last;
  logic                           dropped_last;

  logic                           underrun;
  logic                           error_write;
  logic [7:0]                     error_address;
  logic [31:0]                    error_data;
  logic                           slope_error_valid;
  logic [31:0]                    slope_error;
  logic                           capture_done;
  logic                           capture_good;
  logic                           subtract_busy;

  logic                           snapshot_read;
  logic [7:0]                     basis_read_address;
  logic [7:0]                     error_read_address;
  logic [BASIS_WIDTH-1:0]         basis_read_data;
  logic [31:0]                    error_read_data;

  logic                           gradient_start;
  logic                           gradient_abort;
  logic                           gradient_active;
  logic                           gradient_valid;
  logic                           gradient_half;
  logic                           gradient_first;
  logic                           pass_done;
  logic [1:0]                     pass;
  logic                           pass_ack;
  logic                           delay_write;
  logic [21:0]                    delay_value;
  logic                           coefficient_write;
  logic [$clog2(2*NTERMS)-1:0]    coefficient_part;
  logic [15:0]                    coefficient_value;
  logic [NTERMS-1:0][31:0]        coefficient_words;
  logic                           pending_write;
  logic [7:0]                     pending_basis_address;
  logic [7:0]                     pending_error_address;
  logic                           apply_basis_read;
  logic                           apply_error_read;
  logic [7:0]                     apply_basis_address;
  logic [7:0]                     apply_error_address;
  logic                           apply_basis_load;
  logic                           apply_error_load;
  logic [1:0]                     apply_basis_tap;
  logic [1:0]                     apply_error_tap;
  logic [48*((NTERMS+1)/2)-1:0]   basis_read_word;
  logic                           block_applied;
  logic                           block_skipped;
  logic                           update_late;
  logic                           update_busy;

  logic                           unused_scan;

  reset_sync u_reset_sync (
    .clk       (clk_br),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  // partition edge registers
  always_ff @(posedge clk_br or negedge reset_n) begin
    if (!reset_n) begin
      basis_valid_q <= 1'b0;
      rx_valid_q <= 1'b0;
      cfg_req_q <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      basis_valid_q <= basis_valid;
      rx_valid_q <= rx_valid;
      cfg_req_q <= cfg_req;
      restart_q <= restart;
    end
  end

  always_ff @(posedge clk_br) begin
    basis_index_q <= basis_index;
    basis_data_q <= basis_data;
    rx_index_q <= rx_index;
    rx_data_q <= rx_data;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // fetched taps stay in the edge register until they are applied
  clock_gate u_gate_tap_data (
    .clk         (clk_br),
    .enable      (tap_req && tap_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_tap_data)
  );

  always_ff @(posedge clk_tap_data) begin
    tap_data_q <= tap_data;
  end

  branch_regs #(
    .TERMS (NTERMS)
  ) u_branch_regs (
    .clk                (clk_br),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .cfg_req            (cfg_req_q),
    .cfg_write          (cfg_write_q),
    .cfg_addr           (cfg_addr_q),
    .cfg_wdata          (cfg_wdata_q),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .delay_write        (delay_write),
    .delay_value        (delay_value),
    .basis_load         (apply_basis_load),
    .basis_tap          (apply_basis_tap),
    .basis_word         (basis_read_word),
    .error_load         (apply_error_load),
    .error_tap          (apply_error_tap),
    .error_word         (error_read_data),
    .block_applied      (block_applied),
    .flag_set           (flag_set),
    .correction_enable  (correction_enable),
    .adapt_coefficients (adapt_coefficients),
    .adapt_delay        (adapt_delay),
    .delay_word         (delay_word),
    .step_coefficients  (step_coefficients),
    .step_delay         (step_delay),
    .coefficients       (coefficients),
    .reload             (reload)
  );

  assign flag_set = {update_late, block_skipped, slot_overflow || fifo_overflow, underrun};

  slot_engine #(
    .TERMS (NTERMS)
  ) u_slot_engine (
    .clk           (clk_br),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .restart       (restart_q),
    .in_valid      (basis_valid_q),
    .in_index      (basis_index_q),
    .in_data       (basis_data_q),
    .delay         (delay_word[21:14]),
    .adapt_enable  (adapt_coefficients || adapt_delay),
    .overflow      (slot_overflow),
    .slot_start    (slot_start),
    .slot_boundary (slot_boundary),
    .taps_apply    (taps_apply),
    .return_valid  (return_valid),
    .return_tap    (return_tap),
    .return_slope  (return_slope),
    .next_tap      (next_tap),
    .next_slope    (next_slope),
    .next_return   (next_return),
    .return_data   (return_data),
    .slot_context  (slot_context),
    .busy          (slot_busy)
  );

  interp #(
    .TERMS (NTERMS)
  ) u_interp (
    .clk             (clk_br),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .restart         (restart_q),
    .return_valid    (return_valid),
    .return_tap      (return_tap),
    .next_tap        (next_tap),
    .return_data     (return_data),
    .taps            (interp_taps),
    .product_cycle   (product_cycle),
    .product_a       (product_a),
    .product_b       (product_b),
    .product_sums    (product_sums),
    .slot_context    (slot_context),
    .sample_load     (sample_load),
    .sample_valid    (sample_valid),
    .sample          (sample),
    .sample_context  (sample_context)
  );

  slope #(
    .TERMS (NTERMS)
  ) u_slope (
    .clk             (clk_br),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .restart         (restart_q),
    .capture_start   (slot_boundary),
    .return_tap      (return_tap),
    .next_tap        (next_tap),
    .next_slope      (next_slope),
    .return_data     (return_data),
    .taps            (derivative_taps),
    .bd              (bd),
    .held1           (held1),
    .held2           (held2),
    .next_return     (next_return),
    .product_cycle   (product_cycle),
    .product_a       (product_a),
    .product_b       (product_b),
    .product_sums    (product_sums),
    .slope_valid     (slope_valid),
    .slope_value     (slope_value),
    .error_valid     (slope_error_valid),
    .error_value     (slope_error),
    .gradient_valid  (gradient_valid),
    .gradient_half   (gradient_half),
    .gradient_first  (gradient_first),
    .basis_read_data (basis_read_data),
    .error_read_data (error_read_data),
    .accumulators    (accumulators),
    .coefficient_write (coefficient_write),
    .coefficient_part  (coefficient_part),
    .coefficient_value (coefficient_value),
    .coefficient_words (coefficient_words),
    .delay_gradient  (delay_gradient),
    .slope_lost      (slope_lost),
    .busy            (slope_busy)
  );

  fir #(
    .TERMS (NTERMS)
  ) u_fir (
    .clk              (clk_br),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .restart          (restart_q),
    .sample_load      (sample_load),
    .sample           (sample),
    .sample_context   (sample_context),
    .coefficients     (coefficients),
    .bd               (bd),
    .held1            (held1),
    .held2            (held2),
    .estimate_valid   (estimate_valid),
    .estimate         (estimate),
    .estimate_context (estimate_context),
    .slope_valid      (slope_valid),
    .slope_value      (slope_value),
    .busy             (fir_busy)
  );

  corr_fifo u_corr_fifo (
    .clk           (clk_br),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .restart       (restart_q),
    .push          (estimate_valid && estimate_context.push),
    .push_tag      (estimate_context.index[TAG_WIDTH-1:0]),
    .push_estimate (estimate),
    .push_capture  (estimate_context.capture),
    .push_last     (estimate_context.capture && estimate_context.index[7:0] == 8'd2),
    .overflow      (fifo_overflow),
    .lookup        (lookup),
    .lookup_tag    (lookup_tag),
    .hit           (hit),
    .hit_estimate  (hit_estimate),
    .hit_capture   (hit_capture),
    .hit_last      (hit_last),
    .dropped_last  (dropped_last)
  );

  subtract u_subtract (
    .clk               (clk_br),
    .rst_n             (reset_n),
    .rx_valid          (rx_valid_q),
    .rx_index          (rx_index_q),
    .rx_data           (rx_data_q),
    .correction_enable (correction_enable),
    .capture_start     (slot_boundary),
    .lookup            (lookup),
    .lookup_tag        (lookup_tag),
    .hit               (hit),
    .hit_estimate      (hit_estimate),
    .hit_capture       (hit_capture),
    .hit_last          (hit_last),
    .dropped_last      (dropped_last),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_corrected     (out_corrected),
    .underrun          (underrun),
    .error_write       (error_write),
    .error_address     (error_address),
    .error_data        (error_data),
    .slope_error_valid (slope_error_valid),
    .slope_error       (slope_error),
    .capture_done      (capture_done),
    .capture_good      (capture_good),
    .busy              (subtract_busy)
  );

  snapshot #(
    .TERMS (NTERMS)
  ) u_snapshot (
    .clk                 (clk_br),
    .rst_n               (reset_n),
    .basis_write         (sample_valid && sample_context.capture),
    .basis_write_address (sample_context.index[7:0] - 8'd3),
    .basis_write_data    (sample),
    .error_write         (error_write),
    .error_write_address (error_address),
    .error_write_data    (error_data),
    .pending_write       (pending_write),
    .pending_basis_address (pending_basis_address),
    .pending_error_address (pending_error_address),
    .pending_data        (coefficient_words),
    .basis_read          (snapshot_read || apply_basis_read),
    .error_read          (snapshot_read || apply_error_read),
    .basis_read_address  (apply_basis_read ? apply_basis_address : basis_read_address),
    .error_read_address  (apply_error_read ? apply_error_address : error_read_address),
    .basis_read_data     (basis_read_data),
    .basis_read_word     (basis_read_word),
    .error_read_data     (error_read_data)
  );

  gradient u_gradient (
    .clk                (clk_br),
    .rst_n              (reset_n),
    .start              (gradient_start),
    .abort              (gradient_abort),
    .active             (gradient_active),
    .read               (snapshot_read),
    .basis_read_address (basis_read_address),
    .error_read_address (error_read_address),
    .data_valid         (gradient_valid),
    .data_half          (gradient_half),
    .data_first         (gradient_first),
    .pass_done          (pass_done),
    .pass               (pass),
    .pass_ack           (pass_ack)
  );

  update #(
    .TERMS (NTERMS)
  ) u_update (
    .clk                (clk_br),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .restart            (restart_q),
    .adapt_coefficients (adapt_coefficients),
    .adapt_delay        (adapt_delay),
    .step_coefficients  (step_coefficients),
    .step_delay         (step_delay),
    .delay_word         (delay_word),
    .coefficients       (coefficients),
    .slot_boundary      (slot_boundary),
    .taps_apply         (taps_apply),
    .capture_done       (capture_done),
    .capture_good       (capture_good),
    .slope_lost         (slope_lost),
    .delay_gradient     (delay_gradient),
    .gradient_start     (gradient_start),
    .gradient_abort     (gradient_abort),
    .pass_done          (pass_done),
    .pass               (pass),
    .gradient           (accumulators),
    .pass_ack           (pass_ack),
    .delay_write        (delay_write),
    .delay_value        (delay_value),
    .coefficient_write  (coefficient_write),
    .coefficient_part   (coefficient_part),
    .coefficient_value  (coefficient_value),
    .pending_write      (pending_write),
    .pending_basis_address (pending_basis_address),
    .pending_error_address (pending_error_address),
    .apply_basis_read   (apply_basis_read),
    .apply_error_read   (apply_error_read),
    .apply_basis_address (apply_basis_address),
    .apply_error_address (apply_error_address),
    .apply_basis_load   (apply_basis_load),
    .apply_error_load   (apply_error_load),
    .apply_basis_tap    (apply_basis_tap),
    .apply_error_tap    (apply_error_tap),
    .block_applied      (block_applied),
    .block_skipped      (block_skipped),
    .update_late        (update_late),
    .reload             (reload),
    .tap_req            (tap_req),
    .tap_phase          (tap_phase),
    .tap_valid          (tap_valid),
    .tap_data           (tap_data_q),
    .interp_taps        (interp_taps),
    .derivative_taps    (derivative_taps),
    .busy               (update_busy)
  );

  // idle also covers strobes at the ports, so a stop never closes the gate on them
  always_ff @(posedge clk_br or negedge reset_n) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !(basis_valid || basis_valid_q || slot_busy || sample_load || slope_busy || fir_busy
                || rx_valid || rx_valid_q || subtract_busy || cfg_req || cfg_req_q || cfg_ack
                || tap_valid || update_busy || restart || restart_q);
    end
  end

  // chains are stitched in the layout
  assign scan_out = 4'd0;
  assign unused_scan = ^{scan_in, slot_start, return_slope, gradient_active, estimate_context.boundary,
                         estimate_context.slope, estimate_context.slope_last, estimate_context.index[9:8]};

endmodule
