module branch_regs #(
  parameter int TERMS = pimc_pkg::NTERMS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic [9:0]                    cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_ack,
  output logic [31:0]                   cfg_rdata,
  input  logic                          delay_write,
  input  logic [21:0]                   delay_value,
  input  logic                          basis_load,
  input  logic [1:0]                    basis_tap,
  input  logic [48*((TERMS+1)/2)-1:0]   basis_word,
  input  logic                          error_load,
  input  logic [1:0]                    error_tap,
  input  logic [31:0]                   error_word,
  input  logic                          block_applied,
  input  logic [3:0]                    flag_set,
  output logic                          correction_enable,
  output logic                          adapt_coefficients,
  output logic                          adapt_delay,
  output logic [21:0]                   delay_word,
  output logic [4:0]                    step_coefficients,
  output logic [4:0]                    step_delay,
  output logic [TERMS-1:0][2:0][31:0]   coefficients,
  output logic                          reload
);

  localparam logic [9:0] ADDRESS_CFG = 10'h000;
  localparam logic [9:0] ADDRESS_DELAY = 10'h001;
  localparam logic [9:0] ADDRESS_STEP = 10'h002;
  localparam logic [9:0] ADDRESS_FLAGS = 10'h003;
  localparam logic [9:0] ADDRESS_BLOCKS = 10'h004;
  localparam logic [9:0] ADDRESS_RELOAD = 10'h005;
  localparam logic [9:0] ADDRESS_COEF = 10'h040;

  localparam logic [21:0] DELAY_LIMIT = 22'(pimc_pkg::DELAY_MAX);
  localparam int HELD = (48 * ((TERMS + 1) / 2)) / 32;

  logic [3:0]    flags;
  logic [15:0]   blocks;
  logic          write_strobe;
  logic [31:0]   read_value;
  logic          clk_step;

  assign write_strobe = cfg_req && cfg_write;
  assign reload = write_strobe && (cfg_addr == ADDRESS_DELAY || cfg_addr == ADDRESS_RELOAD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_enable <= 1'b0;
      adapt_coefficients <= 1'b0;
      adapt_delay <= 1'b0;
      delay_word <= 22'd0;
      flags <= 4'd0;
      blocks <= 16'd0;
    end else begin
      if (write_strobe && cfg_addr == ADDRESS_CFG) begin
        correction_enable <= cfg_wdata[0];
        adapt_coefficients <= cfg_wdata[1];
        adapt_delay <= cfg_wdata[2];
      end
      if (write_strobe && cfg_addr == ADDRESS_DELAY) begin
        delay_word <= (cfg_wdata[21:0] > DELAY_LIMIT) ? DELAY_LIMIT : cfg_wdata[21:0];
      end else if (delay_write) begin
        delay_word <= delay_value;
      end
      if (write_strobe && cfg_addr == ADDRESS_FLAGS) begin
        flags <= (flags & ~cfg_wdata[3:0]) | flag_set;
      end else begin
        flags <= flags | flag_set;
      end
      if (block_applied) begin
        blocks <= blocks + 16'd1;
      end
    end
  end

  // step sizes
  // open in reset too, so that a simulation that sees the reset only at its edge still clears the bank
  clock_gate u_gate_step (
    .clk         (clk),
    .enable      ((write_strobe && cfg_addr == ADDRESS_STEP) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_step)
  );

  always_ff @(posedge clk_step or negedge rst_n) begin
    if (!rst_n) begin
      step_coefficients <= 5'd0;
      step_delay <= 5'd0;
    end else begin
      step_coefficients <= cfg_wdata[4:0];
      step_delay <= cfg_wdata[12:8];
    end
  end

  // coefficient words
  for (genvar k = 0; k < TERMS; k++) begin : g_term
    for (genvar m = 0; m < 3; m++) begin : g_tap
      logic          write_hit;
      logic          load_hit;
      logic [31:0]   load_word;
      logic          clk_coefficient;

      assign write_hit = write_strobe && cfg_addr == ADDRESS_COEF + 10'(3 * k + m);

      if (k < HELD) begin : g_basis
        assign load_hit = basis_load && basis_tap == 2'(m);
        assign load_word = basis_word[32*(k % HELD) +: 32];
      end else begin : g_error
        assign load_hit = error_load && error_tap == 2'(m);
        assign load_word = error_word;
      end

      // open in reset too, so that a simulation that sees the reset only at its edge still clears the bank
      clock_gate u_gate_coefficient (
        .clk         (clk),
        .enable      (write_hit || load_hit || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_coefficient)
      );

      // a bus write wins over an update applied in the same cycle
      always_ff @(posedge clk_coefficient or negedge rst_n) begin
        if (!rst_n) begin
          coefficients[k][m] <= 32'd0;
        end else begin
          coefficients[k][m] <= write_hit ? cfg_wdata : load_word;
        end
      end
    end
  end

  // read data with the acknowledge, one cycle after the request
  always_comb begin
    read_value = 32'd0;
    case (cfg_addr)
      ADDRESS_CFG: read_value = {29'd0, adapt_delay, adapt_coefficients, correction_enable};
      ADDRESS_DELAY: read_value = {10'd0, delay_word};
      ADDRESS_STEP: read_value = {19'd0, step_delay, 3'd0, step_coefficients};
      ADDRESS_FLAGS: read_value = {28'd0, flags};
      ADDRESS_BLOCKS: read_value = {16'd0, blocks};
      default: begin
        for (int k = 0; k < TERMS; k++) begin
          for (int m = 0; m < 3; m++) begin
            if (cfg_addr == ADDRESS_COEF + 10'(3 * k + m)) begin
              read_value = coefficients[k][m];
            end
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= cfg_req;
      cfg_rdata <= (cfg_req && !cfg_write) ? read_value : 32'd0;
    end
  end

endmodule
