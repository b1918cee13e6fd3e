module update #(
  parameter int TERMS = pimc_pkg::NTERMS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          restart,
  input  logic                          adapt_coefficients,
  input  logic                          adapt_delay,
  input  logic [4:0]                    step_coefficients,
  input  logic [4:0]                    step_delay,
  input  logic [21:0]                   delay_word,
  input  logic [TERMS-1:0][2:0][31:0]   coefficients,
  input  logic                          slot_boundary,
  input  logic                          taps_apply,
  input  logic                          capture_done,
  input  logic                          capture_good,
  input  logic                          slope_lost,
  input  logic signed [40:0]            delay_gradient,
  output logic                          gradient_start,
  output logic                          gradient_abort,
  input  logic                          pass_done,
  input  logic [1:0]                    pass,
  input  logic [2*TERMS-1:0][36:0]      gradient,
  output logic                          pass_ack,
  output logic                          delay_write,
  output logic [21:0]                   delay_value,
  output logic                          coefficient_write,
  output logic [$clog2(2*TERMS)-1:0]    coefficient_part,
  output logic [15:0]                   coefficient_value,
  output logic                          pending_write,
  output logic [7:0]                    pending_basis_address,
  output logic [7:0]                    pending_error_address,
  output logic                          apply_basis_read,
  output logic                          apply_error_read,
  output logic [7:0]                    apply_basis_address,
  output logic [7:0]                    apply_error_address,
  output logic                          apply_basis_load,
  output logic                          apply_error_load,
  output logic [1:0]                    apply_basis_tap,
  output logic [1:0]                    apply_error_tap,
  output logic                          block_applied,
  output logic                          block_skipped,
  output logic                          update_late,
  input  logic                          reload,
  output logic                          tap_req,
  output logic [5:0]                    tap_phase,
  input  logic                          tap_valid,
  input  logic [127:0]                  tap_data,
  output logic [63:0]                   interp_taps,
  output logic [63:0]                   derivative_taps,
  output logic                          busy
);

  localparam int PARTS = 2 * TERMS;
  localparam int PART_BITS = $clog2(PARTS);
  localparam logic signed [42:0] DELAY_LIMIT = 43'(pimc_pkg::DELAY_MAX);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    GRADIENT,
    DELAY,
    FETCH,
    PENDING
  } state_t;

  state_t                    state;
  logic                      adapting;
  logic                      capture_valid;
  logic                      pending_coefficients;
  logic                      pending_delay;
  logic                      applying_taps;
  logic [8:0]                apply_stage;
  logic [21:0]               delay_pending;
  logic [127:0]              taps_active;
  logic                      clk_taps_active;
  logic                      clk_delay_pending;

  logic                      part_running;
  logic [PART_BITS-1:0]      part;
  logic                      part_last;
  logic                      delay_issue;
  logic                      delay_issued;

  logic signed [40:0]        round_value;
  logic [4:0]                round_shift;
  logic signed [40:0]        shifted;
  logic                      shift_round;
  logic                      shift_valid;
  logic                      shift_delay;
  logic                      shift_last;
  logic [PART_BITS-1:0]      shift_part;
  logic signed [40:0]        shift_value;
  logic signed [22:0]        shift_base;
  logic signed [42:0]        total;
  logic [15:0]               total_saturated;
  logic [21:0]               total_clamped;
  logic [31:0]               coefficient_word;

  logic                      coefficient_last;
  logic                      fetch_issued;
  logic                      fetch_to_pending;
  logic                      reload_wanted;
  logic                      taps_waiting;
  logic                      landing;

  assign adapting = adapt_coefficients || adapt_delay;
  assign capture_valid = capture_good && !slope_lost;

  // block schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pending_coefficients <= 1'b0;
      pending_delay <= 1'b0;
    end else if (restart || !adapting) begin
      state <= IDLE;
    end else if (slot_boundary) begin
      state <= CAPTURE;
    end else begin
      case (state)
        CAPTURE: begin
          if (capture_done && capture_valid) begin
            state <= GRADIENT;
            pending_coefficients <= adapt_coefficients;
            pending_delay <= adapt_delay;
          end else if (capture_done) begin
            state <= IDLE;
          end
        end
        GRADIENT: begin
          if (pass_ack && pass == 2'd2) begin
            state <= DELAY;
          end
        end
        DELAY: begin
          if (shift_valid && shift_delay) begin
            state <= pending_delay ? FETCH : PENDING;
          end
        end
        FETCH: begin
          if (landing && fetch_to_pending) begin
            state <= PENDING;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign gradient_start = (state == CAPTURE) && capture_done && capture_valid && !slot_boundary && !restart && adapting;
  assign gradient_abort = restart || !adapting || slot_boundary;
  assign block_skipped = !restart && adapting && (((state == CAPTURE) && slot_boundary)
                         || ((state == CAPTURE) && capture_done && !capture_valid && !slot_boundary));
  assign update_late = !restart && adapting && slot_boundary
                       && (state == GRADIENT || state == DELAY || state == FETCH);
  assign block_applied = !restart && adapting && slot_boundary && (state == PENDING);
  assign delay_write = block_applied && pending_delay;
  assign delay_value = delay_pending;

  // checks start after the first edge, because a random power-up state is cleared only once reset has acted
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    checks_on <= 1'b1;
  end

  // gradient and fetch must have ended before the boundary that applies them
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !update_late)
    else $error("update not ready at its block boundary");

  // apply in step with the first sample of the new block; the fetched taps wait in the edge register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applying_taps <= 1'b0;
    end else begin
      if (block_applied) begin
        applying_taps <= pending_delay;
      end
      if (applying_taps && (taps_apply || restart)) begin
        applying_taps <= 1'b0;
      end
    end
  end

  // open in reset too, so that a simulation that sees the reset only at its edge still clears the bank
  clock_gate u_gate_taps_active (
    .clk         (clk),
    .enable      ((applying_taps && (taps_apply || restart)) || (landing && !fetch_to_pending) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_taps_active)
  );

  always_ff @(posedge clk_taps_active or negedge rst_n) begin
    if (!rst_n) begin
      taps_active <= '0;
    end else begin
      taps_active <= tap_data;
    end
  end

  assign interp_taps = taps_active[63:0];
  assign derivative_taps = taps_active[127:64];

  // new coefficients wait in the snapshot memories: tap m of the terms that a basis word holds at
  // basis address 255 - m, of a fourth term at error address m, which the later passes do not read.
  // From the slot start of U they are read back one tap a cycle, so that each term changes between
  // its last use for yhat(U-1) and its first use for yhat(U). A restart lets the sequence finish.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_stage <= '0;
    end else begin
      apply_stage <= {apply_stage[7:0], block_applied && pending_coefficients};
    end
  end

  assign apply_basis_read = apply_stage[2] || apply_stage[3] || apply_stage[4];
  assign apply_basis_address = apply_stage[2] ? 8'd255 : apply_stage[3] ? 8'd254 : 8'd253;
  assign apply_error_read = apply_stage[3] || apply_stage[4] || apply_stage[5];
  assign apply_error_address = apply_stage[3] ? 8'd0 : apply_stage[4] ? 8'd1 : 8'd2;
  assign apply_basis_load = apply_stage[5] || apply_stage[6] || apply_stage[7];
  assign apply_basis_tap = apply_stage[5] ? 2'd0 : apply_stage[6] ? 2'd1 : 2'd2;
  assign apply_error_load = apply_stage[6] || apply_stage[7] || apply_stage[8];
  assign apply_error_tap = apply_stage[6] ? 2'd0 : apply_stage[7] ? 2'd1 : 2'd2;

  // c' = sat16(c + rnd(G, k)) part by part after each pass, then W'
  assign part_last = (part == PART_BITS'(PARTS - 1));
  assign delay_issue = (state == DELAY) && !delay_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_running <= 1'b0;
      part <= '0;
      delay_issued <= 1'b0;
      shift_valid <= 1'b0;
      coefficient_write <= 1'b0;
      coefficient_last <= 1'b0;
      pending_write <= 1'b0;
      pass_ack <= 1'b0;
    end else if (restart || !adapting || slot_boundary) begin
      part_running <= 1'b0;
      part <= '0;
      delay_issued <= 1'b0;
      shift_valid <= 1'b0;
      coefficient_write <= 1'b0;
      coefficient_last <= 1'b0;
      pending_write <= 1'b0;
      pass_ack <= 1'b0;
    end else begin
      if (pass_done && state == GRADIENT) begin
        part_running <= 1'b1;
        part <= '0;
      end else if (part_running && part_last) begin
        part_running <= 1'b0;
      end else if (part_running) begin
        part <= part + 1'b1;
      end
      if (delay_issue) begin
        delay_issued <= 1'b1;
      end else if (state != DELAY) begin
        delay_issued <= 1'b0;
      end
      shift_valid <= part_running || delay_issue;
      coefficient_write <= shift_valid && !shift_delay;
      coefficient_last <= shift_valid && !shift_delay && shift_last;
      pending_write <= coefficient_last;
      pass_ack <= pending_write;
    end
  end

  // rnd(v, k) = v for k = 0, else (v + 2^(k-1)) >>> k, which is (v >>> k) plus bit k-1 of v
  assign round_value = delay_issue ? delay_gradient : 41'(signed'(gradient[part]));
  assign round_shift = delay_issue ? step_delay : step_coefficients;
  assign shifted = round_value >>> ((round_shift == 5'd0) ? 5'd0 : round_shift - 5'd1);

  always_ff @(posedge clk) begin
    shift_delay <= delay_issue;
    shift_last <= part_last;
    shift_part <= part;
    shift_value <= (round_shift == 5'd0) ? shifted : (shifted >>> 1);
    shift_round <= (round_shift != 5'd0) && shifted[0];
  end

  // part 2t is the real and 2t+1 the imaginary half of c[t][pass]
  always_comb begin
    coefficient_word = '0;
    for (int t = 0; t < TERMS; t++) begin
      for (int m = 0; m < 3; m++) begin
        if (shift_part[PART_BITS-1:1] == (PART_BITS-1)'(t) && pass == 2'(m)) begin
          coefficient_word = coefficients[t][m];
        end
      end
    end
  end

  assign shift_base = shift_delay ? signed'({1'b0, delay_word}) :
                      shift_part[0] ? 23'(signed'(coefficient_word[15:0])) : 23'(signed'(coefficient_word[31:16]));
  assign total = 43'(shift_base) + 43'(shift_value) + 43'(shift_round);
  assign total_saturated = (total > 43'sd32767) ? 16'h7fff : (total < -43'sd32768) ? 16'h8000 : total[15:0];
  assign total_clamped = (total < 43'sd0) ? 22'd0 : (total > DELAY_LIMIT) ? DELAY_LIMIT[21:0] : total[21:0];

  clock_gate u_gate_delay_pending (
    .clk         (clk),
    .enable      (shift_valid && shift_delay),
    .test_enable (scan_en),
    .gated_clk   (clk_delay_pending)
  );

  always_ff @(posedge clk_delay_pending) begin
    delay_pending <= pending_delay ? total_clamped : delay_word;
  end

  // each c' part replaces its G in the accumulator, and a pass ends with one memory write
  always_ff @(posedge clk) begin
    coefficient_part <= shift_part;
    coefficient_value <= total_saturated;
  end

  assign pending_basis_address = 8'd255 - 8'(pass);
  assign pending_error_address = 8'(pass);

  // tap fetch: the new phase ahead of its boundary, or the current phase after a register write.
  // A register fetch waits while fetched taps wait to be applied, as both land in the edge register.
  assign taps_waiting = (state == FETCH) || ((state == PENDING) && pending_delay) || applying_taps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_req <= 1'b0;
      tap_phase <= 6'd0;
      fetch_issued <= 1'b0;
      fetch_to_pending <= 1'b0;
      reload_wanted <= 1'b0;
      landing <= 1'b0;
    end else begin
      landing <= tap_req && tap_valid;
      if (reload) begin
        reload_wanted <= 1'b1;
      end
      if (state != FETCH) begin
        fetch_issued <= 1'b0;
      end
      if (tap_req && tap_valid) begin
        tap_req <= 1'b0;
      end else if (!tap_req && !landing && state == FETCH && !fetch_issued && !restart) begin
        tap_req <= 1'b1;
        tap_phase <= delay_pending[13:8];
        fetch_to_pending <= 1'b1;
        fetch_issued <= 1'b1;
      end else if (!tap_req && !landing && reload_wanted && !reload && !taps_waiting) begin
        tap_req <= 1'b1;
        tap_phase <= delay_word[13:8];
        fetch_to_pending <= 1'b0;
        reload_wanted <= 1'b0;
      end
    end
  end

  // a register fetch held back by waiting taps is update work, which idle ignores
  assign busy = tap_req || landing || (reload_wanted && !taps_waiting) || ((state == FETCH) && !fetch_issued);

endmodule
