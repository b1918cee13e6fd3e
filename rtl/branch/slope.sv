module slope #(
  parameter int TERMS = pimc_pkg::NTERMS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         restart,
  input  logic                         capture_start,
  input  logic [1:0]                   return_tap,
  input  logic [1:0]                   next_tap,
  input  logic                         next_slope,
  input  logic [24*TERMS-1:0]          return_data,
  input  logic [63:0]                  taps,
  output logic [24*TERMS-1:0]          bd,
  output logic [23:0]                  held1,
  output logic [23:0]                  held2,
  input  logic                         next_return,
  output logic                         product_cycle,
  output logic [3:0][11:0]             product_a,
  output logic [3:0][15:0]             product_b,
  input  logic [3:0][29:0]             product_sums,
  input  logic                         slope_valid,
  input  logic [31:0]                  slope_value,
  input  logic                         error_valid,
  input  logic [31:0]                  error_value,
  input  logic                         gradient_valid,
  input  logic                         gradient_half,
  input  logic                         gradient_first,
  input  logic [24*TERMS-1:0]          basis_read_data,
  input  logic [31:0]                  error_read_data,
  output logic [2*TERMS-1:0][36:0]     accumulators,
  input  logic                         coefficient_write,
  input  logic [$clog2(2*TERMS)-1:0]   coefficient_part,
  input  logic [15:0]                  coefficient_value,
  output logic [TERMS-1:0][31:0]       coefficient_words,
  output logic signed [40:0]           delay_gradient,
  output logic                         slope_lost,
  output logic                         busy
);

  localparam int LANES = 2 * TERMS;
  localparam int QUEUE = 3;

  logic signed [15:0]        tap;
  logic                      bd_cycle;
  logic                      bd_pending;

  logic [QUEUE-1:0][31:0]    queue;
  logic [1:0]                queue_count;
  logic [1:0]                queue_read;
  logic [1:0]                queue_write;
  logic [31:0]               queue_head;
  logic                      error_held;
  logic [31:0]               error_hold;
  logic                      product_next;
  logic                      product_done;

  logic                      clk_bd;
  logic                      clk_error_hold;

  // derivative tap for the return of the next cycle
  always_ff @(posedge clk) begin
    tap <= taps[16*next_tap +: 16];
  end

  // bd cycles are known a cycle ahead, so the operand select is a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bd_cycle <= 1'b0;
      bd_pending <= 1'b0;
    end else if (restart) begin
      bd_cycle <= 1'b0;
      bd_pending <= 1'b0;
    end else begin
      bd_cycle <= next_slope;
      bd_pending <= bd_cycle && (return_tap == 2'd3);
    end
  end

  // bd after its last tap
  clock_gate u_gate_bd (
    .clk         (clk),
    .enable      (bd_pending),
    .test_enable (scan_en),
    .gated_clk   (clk_bd)
  );

  // lane i takes term i/2, I for even i and Q for odd i: bd on the history reads during a capture,
  // Re (I lane) or Im (Q lane) of conj(b) * e on the snapshot reads for the gradient
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int LSB = 24 * (i / 2) + ((i % 2 == 0) ? 12 : 0);

    logic signed [11:0] basis_part;
    logic signed [15:0] error_part;
    logic               negate;
    logic signed [11:0] operand_a;
    logic signed [15:0] operand_b;
    logic signed [27:0] lane_product;
    logic signed [36:0] value;
    logic signed [36:0] base;
    logic signed [36:0] correction;
    logic signed [22:0] rounded;

    // Re = bI*eI + bQ*eQ and Im = bI*eQ - bQ*eI over two reads of each address; -bQ*eI is
    // taken as bQ*(~eI) + bQ, so no product is negated
    assign basis_part = gradient_half ? basis_read_data[24*(i/2) +: 12] : basis_read_data[24*(i/2)+12 +: 12];
    if (i % 2 == 0) begin : g_real
      assign negate = 1'b0;
      assign error_part = gradient_half ? error_read_data[15:0] : error_read_data[31:16];
    end else begin : g_imaginary
      assign negate = gradient_half;
      assign error_part = gradient_half ? ~error_read_data[31:16] : error_read_data[15:0];
    end

    assign operand_a = ({12{gradient_valid}} & basis_part) | ({12{bd_cycle}} & return_data[LSB +: 12]);
    assign operand_b = ({16{gradient_valid}} & error_part) | ({16{bd_cycle}} & tap);
    assign lane_product = operand_a * operand_b;

    assign value = accumulators[i];
    assign correction = (gradient_valid && negate) ? 37'(basis_part) : 37'sd0;

    // bd rounding constant 2^13 enters with the first tap; with both operands off the sum holds.
    // After a pass the update writes c' in place of each G, through the same sum.
    always_comb begin
      if (bd_cycle) begin
        base = (return_tap == 2'd0) ? 37'sd8192 : value;
      end else if (gradient_valid && gradient_first && !gradient_half) begin
        base = 37'sd0;
      end else if (coefficient_write && coefficient_part == ($clog2(2*TERMS))'(i)) begin
        base = 37'(coefficient_value);
      end else begin
        base = value;
      end
    end

    always_ff @(posedge clk) begin
      accumulators[i] <= base + 37'(lane_product) + correction;
    end

    if (i % 2 == 0) begin : g_word
      assign coefficient_words[i/2] = {accumulators[i][15:0], accumulators[i+1][15:0]};
    end

    assign rounded = value[36:14];

    always_ff @(posedge clk_bd) begin
      bd[LSB +: 12] <= saturate12(rounded);
    end
  end

  // term 3 of the two samples before the current one, for the closing products of a group
  if (TERMS > 3) begin : g_held
    always_ff @(posedge clk_bd) begin
      held1 <= bd[24*(TERMS-1) +: 24];
      held2 <= held1;
    end
  end else begin : g_no_held
    assign held1 = '0;
    assign held2 = '0;
  end

  // s queue and held e: the k-th e of a capture pairs with the k-th s
  always_comb begin
    case (queue_read)
      2'd0: queue_head = queue[0];
      2'd1: queue_head = queue[1];
      default: queue_head = queue[2];
    endcase
  end

  // one e*s product set in the next cycle without a history return
  assign product_next = error_held && (queue_count != 2'd0) && !next_return && !product_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      error_held <= 1'b0;
      slope_lost <= 1'b0;
      product_cycle <= 1'b0;
      product_done <= 1'b0;
    end else if (restart || capture_start) begin
      queue_count <= 2'd0;
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      error_held <= 1'b0;
      slope_lost <= 1'b0;
      product_cycle <= 1'b0;
      product_done <= 1'b0;
    end else begin
      product_cycle <= product_next;
      product_done <= product_cycle;
      if (slope_valid && !(queue_count == 2'(QUEUE) && !product_cycle)) begin
        queue_write <= (queue_write == 2'(QUEUE - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      if (product_cycle) begin
        queue_read <= (queue_read == 2'(QUEUE - 1)) ? 2'd0 : queue_read + 2'd1;
      end
      if (slope_valid && !product_cycle && queue_count != 2'(QUEUE)) begin
        queue_count <= queue_count + 2'd1;
      end else if (!slope_valid && product_cycle) begin
        queue_count <= queue_count - 2'd1;
      end
      if (error_valid) begin
        error_held <= 1'b1;
      end else if (product_cycle) begin
        error_held <= 1'b0;
      end
      // a lost s or e leaves G_d wrong, so the capture is judged bad
      if ((slope_valid && queue_count == 2'(QUEUE) && !product_cycle)
          || (error_valid && error_held && !product_cycle)) begin
        slope_lost <= 1'b1;
      end
    end
  end

  for (genvar k = 0; k < QUEUE; k++) begin : g_queue
    logic clk_queue;

    clock_gate u_gate_queue (
      .clk         (clk),
      .enable      (slope_valid && queue_write == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (clk_queue)
    );

    always_ff @(posedge clk_queue) begin
      queue[k] <= slope_value;
    end
  end

  clock_gate u_gate_error_hold (
    .clk         (clk),
    .enable      (error_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_error_hold)
  );

  always_ff @(posedge clk_error_hold) begin
    error_hold <= error_value;
  end

  // e_I*s_I + e_Q*s_Q on four interpolator lanes, with s split in a signed high byte and an
  // unsigned low byte
  assign product_a[0] = 12'(signed'(queue_head[31:24]));
  assign product_a[1] = {4'd0, queue_head[23:16]};
  assign product_a[2] = 12'(signed'(queue_head[15:8]));
  assign product_a[3] = {4'd0, queue_head[7:0]};
  assign product_b[0] = error_hold[31:16];
  assign product_b[1] = error_hold[31:16];
  assign product_b[2] = error_hold[15:0];
  assign product_b[3] = error_hold[15:0];

  always_ff @(posedge clk) begin
    if (capture_start) begin
      delay_gradient <= '0;
    end else if (product_done) begin
      delay_gradient <= delay_gradient + (41'(signed'(product_sums[0])) <<< 8) + 41'(signed'(product_sums[1]))
                                       + (41'(signed'(product_sums[2])) <<< 8) + 41'(signed'(product_sums[3]));
    end
  end

  function automatic logic [11:0] saturate12(input logic signed [22:0] value);
    if (value > 23'sd2047) begin
      return 12'h7ff;
    end else if (value < -23'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  assign busy = bd_pending;

endmodule
