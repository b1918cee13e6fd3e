module interp
  import branch_pkg::*;
#(
  parameter int TERMS = pimc_pkg::NTERMS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         restart,
  input  logic                         return_valid,
  input  logic [1:0]                   return_tap,
  input  logic [1:0]                   next_tap,
  input  logic [24*TERMS-1:0]          return_data,
  input  logic [63:0]                  taps,
  input  logic                         product_cycle,
  input  logic [3:0][11:0]             product_a,
  input  logic [3:0][15:0]             product_b,
  output logic [3:0][29:0]             product_sums,
  input  sample_context_t              slot_context,
  output logic                         sample_load,
  output logic                         sample_valid,
  output logic [24*TERMS-1:0]          sample,
  output sample_context_t              sample_context
);

  localparam int LANES = 2 * TERMS;

  logic signed [15:0]        tap;
  sample_context_t           context_hold;
  logic                      clk_context_hold;
  logic                      clk_sample;

  // tap operand for the return of the next cycle
  always_ff @(posedge clk) begin
    tap <= taps[16*next_tap +: 16];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_load <= 1'b0;
      sample_valid <= 1'b0;
    end else if (restart) begin
      sample_load <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      sample_load <= return_valid && (return_tap == 2'd3);
      sample_valid <= sample_load;
    end
  end

  // the slot context is still valid when tap 1 returns
  clock_gate u_gate_context_hold (
    .clk         (clk),
    .enable      (return_valid && return_tap == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (clk_context_hold)
  );

  always_ff @(posedge clk_context_hold) begin
    context_hold <= slot_context;
  end

  // interpolated sample and its context
  clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (sample_load),
    .test_enable (scan_en),
    .gated_clk   (clk_sample)
  );

  always_ff @(posedge clk_sample) begin
    sample_context <= context_hold;
  end

  // lane i takes term i/2, I for even i and Q for odd i; the read register is the operand.
  // Between slots the sum runs free, as the next first tap restarts it, so in a cycle without
  // a return lanes 0 to 3 take the e*s products of the delay gradient.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int LSB = 24 * (i / 2) + ((i % 2 == 0) ? 12 : 0);

    logic signed [11:0] x;
    logic signed [15:0] h;
    logic signed [27:0] product;
    logic signed [29:0] base;
    logic signed [29:0] sum;
    logic signed [15:0] rounded;

    if (i < 4) begin : g_shared
      assign x = product_cycle ? product_a[i] : return_data[LSB +: 12];
      assign h = product_cycle ? product_b[i] : tap;
      assign product_sums[i] = sum;
    end else begin : g_own
      assign x = return_data[LSB +: 12];
      assign h = tap;
    end

    assign product = x * h;

    // rounding constant 2^13 enters with the first tap
    assign base = product_cycle ? 30'sd0 : (return_tap == 2'd0) ? 30'sd8192 : sum;

    always_ff @(posedge clk) begin
      sum <= base + 30'(product);
    end

    always_ff @(posedge clk_sample) begin
      sample[LSB +: 12] <= saturate12(rounded);
    end

    assign rounded = sum[29:14];
  end

  function automatic logic [11:0] saturate12(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'h7ff;
    end else if (value < -16'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

endmodule
