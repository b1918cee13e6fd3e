module fir
  import branch_pkg::*;
#(
  parameter int TERMS = pimc_pkg::NTERMS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          restart,
  input  logic                          sample_load,
  input  logic [TERMS-1:0][23:0]        sample,
  input  sample_context_t               sample_context,
  input  logic [TERMS-1:0][2:0][31:0]   coefficients,
  input  logic [TERMS-1:0][23:0]        bd,
  input  logic [23:0]                   held1,
  input  logic [23:0]                   held2,
  output logic                          estimate_valid,
  output logic [31:0]                   estimate,
  output sample_context_t               estimate_context,
  output logic                          slope_valid,
  output logic [31:0]                   slope_value,
  output logic                          busy
);

  localparam int COUNT_BITS = $clog2(TERMS + 1);

  // the s products take the cycle that yhat leaves free in each slot, and five terms leave none
  initial assert (TERMS >= 2 && TERMS <= 4)
    else $error("the filter schedule takes 2 to 4 basis terms");

  logic [TERMS-1:0][23:0]    delayed1;
  logic [TERMS-1:0][23:0]    delayed2;

  logic                      issue_active;
  logic [COUNT_BITS-1:0]     issue_count;
  logic                      next_estimate;
  logic [COUNT_BITS-1:0]     next_term;
  logic                      next_slope;
  logic [TERMS-1:0]          term_select;
  logic [TERMS-1:0]          coefficient_select;
  logic [2:0]                tap_select;
  logic                      issue_group;
  logic                      issue_closing;
  logic                      issue_estimate;
  logic                      issue_slope;

  logic                      slope_group;
  logic                      slope_closing;
  logic [1:0]                slope_tap;
  logic                      slope_first;
  logic                      slope_last;

  logic                      product_estimate;
  logic                      product_slope;
  logic                      product_first;
  logic                      product_last;
  logic                      product_slope_first;
  logic                      product_slope_last;

  logic signed [29:0]        combined_re [3];
  logic signed [29:0]        combined_im [3];
  logic signed [33:0]        base_re;
  logic signed [33:0]        base_im;
  logic signed [33:0]        total_re;
  logic signed [33:0]        total_im;
  logic signed [33:0]        acc_re;
  logic signed [33:0]        acc_im;
  logic signed [33:0]        slope_re;
  logic signed [33:0]        slope_im;

  logic                      clk_delayed;
  logic                      clk_estimate_context;
  logic                      clk_slope;

  // b(j-1) and b(j-2) shift in as the interpolator loads b(j)
  clock_gate u_gate_delayed (
    .clk         (clk),
    .enable      (sample_load),
    .test_enable (scan_en),
    .gated_clk   (clk_delayed)
  );

  always_ff @(posedge clk_delayed) begin
    delayed1 <= sample;
    delayed2 <= delayed1;
  end

  // one term a cycle for yhat, then one cycle of s products during a capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_count <= '0;
    end else if (restart) begin
      issue_active <= 1'b0;
      issue_count <= '0;
    end else if (sample_load) begin
      issue_active <= 1'b1;
      issue_count <= '0;
    end else if (issue_active && issue_count == COUNT_BITS'(TERMS)) begin
      issue_active <= 1'b0;
    end else if (issue_active) begin
      issue_count <= issue_count + 1'b1;
    end
  end

  // group j = U+3+4k: samples j-2, j-1, j give the products of terms 0 to 2 with taps 2, 1, 0,
  // and sample j+1 those of term 3 from the held bd
  assign slope_group = sample_context.slope;
  assign slope_closing = sample_context.slope_last && (TERMS > 3);
  assign slope_tap = 2'd3 - sample_context.index[1:0];
  assign slope_first = slope_group && (sample_context.index[1:0] == 2'd1);
  assign slope_last = (TERMS > 3) ? slope_closing : (slope_group && sample_context.index[1:0] == 2'd3);

  // every operand select is a register, decided a cycle ahead
  assign next_estimate = sample_load || (issue_active && (issue_count < COUNT_BITS'(TERMS - 1)));
  assign next_term = sample_load ? '0 : issue_count + 1'b1;
  assign next_slope = !sample_load && issue_active && (issue_count == COUNT_BITS'(TERMS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_select <= '0;
      coefficient_select <= '0;
      tap_select <= '0;
      issue_group <= 1'b0;
      issue_closing <= 1'b0;
    end else if (restart) begin
      term_select <= '0;
      coefficient_select <= '0;
      tap_select <= '0;
      issue_group <= 1'b0;
      issue_closing <= 1'b0;
    end else begin
      for (int t = 0; t < TERMS; t++) begin
        term_select[t] <= next_estimate && (next_term == COUNT_BITS'(t));
        coefficient_select[t] <= (next_estimate && (next_term == COUNT_BITS'(t)))
                                 || (next_slope && slope_closing && (t == TERMS - 1));
      end
      for (int k = 0; k < 3; k++) begin
        tap_select[k] <= next_slope && slope_group && (slope_tap == 2'(k));
      end
      issue_group <= next_slope && slope_group;
      issue_closing <= next_slope && slope_closing;
    end
  end

  assign issue_estimate = (term_select != '0);
  assign issue_slope = issue_group || issue_closing;

  for (genvar m = 0; m < 3; m++) begin : g_tap
    logic [23:0]        b_word;
    logic [31:0]        c_word;
    logic signed [11:0] b_re;
    logic signed [11:0] b_im;
    logic signed [12:0] b_sum;
    logic signed [15:0] c_re;
    logic signed [15:0] c_im;
    logic signed [16:0] c_difference;
    logic signed [16:0] c_sum;
    logic signed [28:0] k1;
    logic signed [28:0] k2;
    logic signed [28:0] k3;

    logic [23:0]        group_word;
    logic [2:0][31:0]   group_coefficients;

    if (m < TERMS) begin : g_group
      assign group_word = bd[m];
      assign group_coefficients = coefficients[m];
    end else begin : g_no_group
      assign group_word = '0;
      assign group_coefficients = '0;
    end

    // lane m takes b(j-m) of the issued term; for s, bd of term m with tap 3 - (j mod 4),
    // or of term 3 with tap m
    always_comb begin
      b_word = '0;
      c_word = '0;
      for (int t = 0; t < TERMS; t++) begin
        if (term_select[t]) begin
          b_word = b_word | ((m == 0) ? sample[t] : (m == 1) ? delayed1[t] : delayed2[t]);
        end
        if (coefficient_select[t]) begin
          c_word = c_word | coefficients[t][m];
        end
      end
      if (issue_group) begin
        b_word = b_word | group_word;
      end
      for (int k = 0; k < 3; k++) begin
        if (tap_select[k]) begin
          c_word = c_word | group_coefficients[k];
        end
      end
      if (issue_closing) begin
        b_word = b_word | ((m == 0) ? bd[TERMS-1] : (m == 1) ? held1 : held2);
      end
    end

    assign b_re = b_word[23:12];
    assign b_im = b_word[11:0];
    assign b_sum = 13'(b_re) + 13'(b_im);
    assign c_re = c_word[31:16];
    assign c_im = c_word[15:0];
    assign c_difference = 17'(c_im) - 17'(c_re);
    assign c_sum = 17'(c_re) + 17'(c_im);

    // (bI + i bQ)(cI + i cQ) from three products
    always_ff @(posedge clk) begin
      k1 <= b_sum * c_re;
      k2 <= b_re * c_difference;
      k3 <= b_im * c_sum;
    end

    assign combined_re[m] = 30'(k1) - 30'(k3);
    assign combined_im[m] = 30'(k1) + 30'(k2);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_estimate <= 1'b0;
      product_slope <= 1'b0;
      estimate_valid <= 1'b0;
      slope_valid <= 1'b0;
    end else if (restart) begin
      product_estimate <= 1'b0;
      product_slope <= 1'b0;
      estimate_valid <= 1'b0;
      slope_valid <= 1'b0;
    end else begin
      product_estimate <= issue_estimate;
      product_slope <= issue_slope;
      estimate_valid <= product_estimate && product_last;
      slope_valid <= product_slope && product_slope_last;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= term_select[0];
    product_last <= term_select[TERMS-1];
    product_slope_first <= slope_first;
    product_slope_last <= slope_last;
  end

  clock_gate u_gate_estimate_context (
    .clk         (clk),
    .enable      (product_estimate && product_last),
    .test_enable (scan_en),
    .gated_clk   (clk_estimate_context)
  );

  always_ff @(posedge clk_estimate_context) begin
    estimate_context <= sample_context;
  end

  // rounding constant 2^10 enters with the first product of yhat and of s
  always_comb begin
    if (product_slope) begin
      base_re = product_slope_first ? 34'sd1024 : slope_re;
      base_im = product_slope_first ? 34'sd1024 : slope_im;
    end else begin
      base_re = product_first ? 34'sd1024 : acc_re;
      base_im = product_first ? 34'sd1024 : acc_im;
    end
  end

  assign total_re = base_re + 34'(combined_re[0]) + 34'(combined_re[1]) + 34'(combined_re[2]);
  assign total_im = base_im + 34'(combined_im[0]) + 34'(combined_im[1]) + 34'(combined_im[2]);

  // yhat is read in the cycle after its last term, before the s products can reach the sum,
  // so the yhat sum loads every cycle
  always_ff @(posedge clk) begin
    acc_re <= total_re;
    acc_im <= total_im;
  end

  clock_gate u_gate_slope (
    .clk         (clk),
    .enable      (product_slope),
    .test_enable (scan_en),
    .gated_clk   (clk_slope)
  );

  always_ff @(posedge clk_slope) begin
    slope_re <= total_re;
    slope_im <= total_im;
  end

  assign estimate = {saturate16(acc_re[33:11]), saturate16(acc_im[33:11])};
  assign slope_value = {saturate16(slope_re[33:11]), saturate16(slope_im[33:11])};

  function automatic logic [15:0] saturate16(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 16'h7fff;
    end else if (value < -23'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  assign busy = issue_active || product_estimate || product_slope || estimate_valid;

endmodule
