module branch_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       run,
  input  logic       soft_request,
  input  logic       idle,
  input  logic [9:0] stream_count,
  input  logic       rx_seen,
  input  logic       start_reached,
  input  logic       stop_reached,
  input  logic       activity,
  input  logic       cfg_busy,
  input  logic       tap_busy,
  output logic       gate_enable,
  output logic       tap_hold,
  output logic       forward,
  output logic       restart,
  output logic       partition_reset_n,
  output logic       rx_bypass,
  output logic       rx_start_enable,
  output logic [9:0] rx_start,
  output logic       rx_stop_enable,
  output logic [9:0] rx_stop,
  output logic       cfg_allowed,
  output logic       running,
  output logic       stopped,
  output logic       in_progress
);

  localparam int IDLE_TIMEOUT = pimc_pkg::STREAM_IDLE_CYCLES;
  localparam int RESET_CYCLES = pimc_pkg::SOFT_RESET_CYCLES;
  // seven quiet cycles cover the partition edge register, its idle register and the sample of idle here
  localparam int DRAIN_CYCLES = 7;

  typedef enum logic [2:0] {
    WAIT_IDLE,
    HOLD_RESET,
    OPEN,
    RESTART,
    RESUME,
    RUN,
    STOP,
    HALT
  } state_t;

  state_t     state;
  logic       soft_pending;
  logic       soft_active;
  logic       capture_stop;
  logic       stop_seen;
  logic       idle_seen;
  logic [2:0] hold_count;
  logic [1:0] wait_count;
  logic [2:0] quiet;
  logic [6:0] stream_idle;
  logic       drained;
  logic       receive_done;
  logic       stop_done;
  logic       soft_wanted;
  logic       clk_rx_start;
  logic       clk_rx_stop;

  // partition quiet and stream idle timers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
      stream_idle <= '0;
      idle_seen <= 1'b0;
    end else begin
      idle_seen <= idle;
      if (activity) begin
        quiet <= '0;
      end else if (quiet != 3'(DRAIN_CYCLES)) begin
        quiet <= quiet + 3'd1;
      end
      if (rx_seen) begin
        stream_idle <= '0;
      end else if (stream_idle != 7'(IDLE_TIMEOUT)) begin
        stream_idle <= stream_idle + 7'd1;
      end
    end
  end

  // the gate may close once the last receive sample is through and the partition is idle
  assign drained = quiet == 3'(DRAIN_CYCLES) && idle_seen && !cfg_busy && !tap_busy;
  assign receive_done = stop_seen || stream_idle == 7'(IDLE_TIMEOUT);
  assign stop_done = !capture_stop && receive_done && drained;

  // a soft reset request during a soft reset of the branch is dropped
  assign soft_wanted = soft_pending || (soft_request && !soft_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_IDLE;
      soft_pending <= 1'b0;
      soft_active <= 1'b0;
      capture_stop <= 1'b0;
      stop_seen <= 1'b0;
      hold_count <= '0;
      wait_count <= '0;
      gate_enable <= 1'b1;
      forward <= 1'b0;
      restart <= 1'b0;
      partition_reset_n <= 1'b0;
      rx_bypass <= 1'b1;
      rx_start_enable <= 1'b0;
      rx_stop_enable <= 1'b0;
    end else begin
      soft_pending <= soft_wanted;
      if (start_reached) begin
        rx_start_enable <= 1'b0;
      end
      case (state)
        WAIT_IDLE: begin
          partition_reset_n <= 1'b1;
          if (wait_count != 2'd3) begin
            wait_count <= wait_count + 2'd1;
          end
          if (idle_seen && wait_count == 2'd3) begin
            soft_active <= 1'b0;
            if (run) begin
              restart <= 1'b1;
              state <= RESTART;
            end else begin
              gate_enable <= 1'b0;
              state <= HALT;
            end
          end
        end
        HOLD_RESET: begin
          hold_count <= hold_count + 3'd1;
          if (hold_count == 3'(RESET_CYCLES - 1)) begin
            partition_reset_n <= 1'b1;
            wait_count <= '0;
            state <= WAIT_IDLE;
          end
        end
        OPEN: begin
          restart <= 1'b1;
          state <= RESTART;
        end
        RESTART: begin
          restart <= 1'b0;
          forward <= 1'b1;
          state <= RESUME;
        end
        RESUME: begin
          rx_start_enable <= 1'b1;
          rx_stop_enable <= 1'b0;
          rx_bypass <= 1'b0;
          state <= RUN;
        end
        RUN: begin
          if (soft_wanted || !run) begin
            soft_active <= soft_wanted;
            soft_pending <= 1'b0;
            forward <= 1'b0;
            capture_stop <= 1'b1;
            stop_seen <= 1'b0;
            state <= STOP;
          end
        end
        STOP: begin
          if (capture_stop) begin
            rx_stop_enable <= 1'b1;
            capture_stop <= 1'b0;
          end
          if (stop_reached) begin
            stop_seen <= 1'b1;
          end
          if (!soft_active && run) begin
            capture_stop <= 1'b0;
            rx_bypass <= 1'b1;
            restart <= 1'b1;
            state <= RESTART;
          end else if (stop_done) begin
            rx_bypass <= 1'b1;
            if (soft_active) begin
              partition_reset_n <= 1'b0;
              hold_count <= '0;
              state <= HOLD_RESET;
            end else begin
              gate_enable <= 1'b0;
              state <= HALT;
            end
          end
        end
        default: begin
          if (soft_wanted) begin
            gate_enable <= 1'b1;
            partition_reset_n <= 1'b0;
            soft_active <= 1'b1;
            soft_pending <= 1'b0;
            hold_count <= '0;
            state <= HOLD_RESET;
          end else if (run) begin
            gate_enable <= 1'b1;
            state <= OPEN;
          end
        end
      endcase
    end
  end

  // receive window bounds, taken from the stream count
  // open in reset too, so that a simulation that sees the reset only at its edge still clears the bank
  clock_gate u_gate_rx_start (
    .clk         (clk),
    .enable      (state == RESUME || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_rx_start)
  );

  always_ff @(posedge clk_rx_start or negedge rst_n) begin
    if (!rst_n) begin
      rx_start <= '0;
    end else begin
      rx_start <= stream_count;
    end
  end

  // open in reset too, so that a simulation that sees the reset only at its edge still clears the bank
  clock_gate u_gate_rx_stop (
    .clk         (clk),
    .enable      ((state == STOP && capture_stop) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_rx_stop)
  );

  always_ff @(posedge clk_rx_stop or negedge rst_n) begin
    if (!rst_n) begin
      rx_stop <= '0;
    end else begin
      rx_stop <= stream_count;
    end
  end

  // the tap tables grant no fetch to a branch whose gate closes in the next cycle or stays closed: its
  // answer would reach a stopped partition, and the fetch would then stay served, and busy, for good
  assign tap_hold = (state == STOP && drained) || state == HALT;

  assign cfg_allowed = state == RUN && run && !soft_pending;
  assign running = state == RUN;
  assign stopped = state == HALT;
  assign in_progress = !running && !stopped;

endmodule
