module basis_gen (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               in_valid,
  input  logic [1:0]                         in_stream,
  input  logic signed [11:0]                 in_i,
  input  logic signed [11:0]                 in_q,
  input  logic [3*pimc_pkg::NTERMS-1:0]      shift,
  output logic                               out_valid,
  output logic [1:0]                         out_stream,
  output logic [pimc_pkg::BASIS_WIDTH-1:0]   out_terms
);

  localparam int NTERMS = pimc_pkg::NTERMS;
  localparam int STAGES = 9;

  // valid and stream tag
  logic [STAGES-1:0] valid_pipe;
  logic [1:0]        stream_pipe [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stream_pipe[0] <= in_stream;
    for (int k = 1; k < STAGES; k++) begin
      stream_pipe[k] <= stream_pipe[k-1];
    end
  end

  assign out_valid = valid_pipe[STAGES-1];
  assign out_stream = stream_pipe[STAGES-1];

  // sample delay line up to the term products
  logic signed [11:0] i_pipe [6];
  logic signed [11:0] q_pipe [6];

  always_ff @(posedge clk) begin
    i_pipe[0] <= in_i;
    q_pipe[0] <= in_q;
    for (int k = 1; k < 6; k++) begin
      i_pipe[k] <= i_pipe[k-1];
      q_pipe[k] <= q_pipe[k-1];
    end
  end

  // stage 1: I*I and Q*Q in two partial products each
  logic signed [18:0] ii_low;
  logic signed [17:0] ii_high;
  logic signed [18:0] qq_low;
  logic signed [17:0] qq_high;

  always_ff @(posedge clk) begin
    ii_low <= 19'(in_i) * 19'($signed({1'b0, in_i[5:0]}));
    ii_high <= 18'(in_i) * 18'($signed(in_i[11:6]));
    qq_low <= 19'(in_q) * 19'($signed({1'b0, in_q[5:0]}));
    qq_high <= 18'(in_q) * 18'($signed(in_q[11:6]));
  end

  // stage 2: p and m1
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0] power;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0]        m1_pipe [5];

  assign power = 25'($signed({ii_high, 6'd0})) + 25'(ii_low) + 25'($signed({qq_high, 6'd0})) + 25'(qq_low);

  always_ff @(posedge clk) begin
    m1_pipe[0] <= power[23:11];
    for (int k = 1; k < 5; k++) begin
      m1_pipe[k] <= m1_pipe[k-1];
    end
  end

  // stage 3: m1*m1 partial products
  logic [19:0] m1_sq_low;
  logic [18:0] m1_sq_high;

  always_ff @(posedge clk) begin
    m1_sq_low <= 20'(m1_pipe[0]) * 20'(m1_pipe[0][6:0]);
    m1_sq_high <= 19'(m1_pipe[0]) * 19'(m1_pipe[0][12:7]);
  end

  // stage 4: m2
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] m1_sq;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] m2_pipe [3];

  assign m1_sq = 26'({m1_sq_high, 7'd0}) + 26'(m1_sq_low);

  always_ff @(posedge clk) begin
    m2_pipe[0] <= m1_sq[24:11];
    for (int k = 1; k < 3; k++) begin
      m2_pipe[k] <= m2_pipe[k-1];
    end
  end

  // stages 5 and 6: m3 and m4
  logic [15:0] term_power [4];

  assign term_power[0] = 16'(m1_pipe[4]);
  assign term_power[1] = 16'(m2_pipe[2]);

  if (NTERMS > 2) begin : g_m3
    logic [20:0] m2m1_low;
    logic [19:0] m2m1_high;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [26:0] m2m1;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [14:0] m3;

    always_ff @(posedge clk) begin
      m2m1_low <= 21'(m2_pipe[0]) * 21'(m1_pipe[2][6:0]);
      m2m1_high <= 20'(m2_pipe[0]) * 20'(m1_pipe[2][12:7]);
    end

    assign m2m1 = 27'({m2m1_high, 7'd0}) + 27'(m2m1_low);

    always_ff @(posedge clk) begin
      m3 <= m2m1[25:11];
    end

    assign term_power[2] = 16'(m3);
  end else begin : g_no_m3
    assign term_power[2] = '0;
  end

  if (NTERMS > 3) begin : g_m4
    logic [20:0] m2_sq_low;
    logic [20:0] m2_sq_high;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [27:0] m2_sq;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] m4;

    always_ff @(posedge clk) begin
      m2_sq_low <= 21'(m2_pipe[0]) * 21'(m2_pipe[0][6:0]);
      m2_sq_high <= 21'(m2_pipe[0]) * 21'(m2_pipe[0][13:7]);
    end

    assign m2_sq = 28'({m2_sq_high, 7'd0}) + 28'(m2_sq_low);

    always_ff @(posedge clk) begin
      m4 <= m2_sq[26:11];
    end

    assign term_power[3] = m4;
  end else begin : g_no_m4
    assign term_power[3] = '0;
  end

  // stages 7 to 9: products, rounding, shift and saturation per term
  for (genvar t = 0; t < NTERMS; t++) begin : g_term
    logic [2:0]         term_shift;
    logic signed [20:0] i_low;
    logic signed [20:0] i_high;
    logic signed [20:0] q_low;
    logic signed [20:0] q_high;
    logic signed [28:0] round;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [28:0] i_total;
    logic signed [28:0] q_total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [17:0] i_scaled;
    logic signed [17:0] q_scaled;
    logic signed [17:0] i_shifted;
    logic signed [17:0] q_shifted;
    logic [11:0]        i_term;
    logic [11:0]        q_term;
    logic [23:0]        term_out;

    assign term_shift = shift[3*t+:3];

    always_ff @(posedge clk) begin
      i_low <= 21'(i_pipe[5]) * 21'($signed({1'b0, term_power[t][7:0]}));
      i_high <= 21'(i_pipe[5]) * 21'($signed({1'b0, term_power[t][15:8]}));
      q_low <= 21'(q_pipe[5]) * 21'($signed({1'b0, term_power[t][7:0]}));
      q_high <= 21'(q_pipe[5]) * 21'($signed({1'b0, term_power[t][15:8]}));
    end

    assign round = 29'(1) <<< (10 + term_shift);

    assign i_total = 29'($signed({i_high, 8'd0})) + 29'(i_low) + round;
    assign q_total = 29'($signed({q_high, 8'd0})) + 29'(q_low) + round;

    always_ff @(posedge clk) begin
      i_scaled <= i_total[28:11];
      q_scaled <= q_total[28:11];
    end
    assign i_shifted = i_scaled >>> term_shift;
    assign q_shifted = q_scaled >>> term_shift;

    always_comb begin
      if (i_shifted > 18'sd2047) begin
        i_term = 12'h7FF;
      end else if (i_shifted < -18'sd2048) begin
        i_term = 12'h800;
      end else begin
        i_term = i_shifted[11:0];
      end
      if (q_shifted > 18'sd2047) begin
        q_term = 12'h7FF;
      end else if (q_shifted < -18'sd2048) begin
        q_term = 12'h800;
      end else begin
        q_term = q_shifted[11:0];
      end
    end

    always_ff @(posedge clk) begin
      term_out <= {i_term, q_term};
    end

    assign out_terms[24*t+:24] = term_out;
  end

endmodule
