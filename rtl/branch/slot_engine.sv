module slot_engine
  import branch_pkg::*;
#(
  parameter int TERMS = pimc_pkg::NTERMS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  restart,
  input  logic                  in_valid,
  input  logic [9:0]            in_index,
  input  logic [24*TERMS-1:0]   in_data,
  input  logic [7:0]            delay,
  input  logic                  adapt_enable,
  output logic                  overflow,
  output logic                  slot_start,
  output logic                  slot_boundary,
  output logic                  taps_apply,
  output logic                  return_valid,
  output logic [1:0]            return_tap,
  output logic                  return_slope,
  output logic [1:0]            next_tap,
  output logic                  next_slope,
  output logic                  next_return,
  output logic [24*TERMS-1:0]   return_data,
  output sample_context_t       slot_context,
  output logic                  busy
);

  localparam int COUNT_MAX = 511;
  localparam int BLOCK_BITS = $clog2(pimc_pkg::BLOCK_LENGTH);

  logic [1:0]              skid_count;
  logic [9:0]              skid_index [2];
  logic [24*TERMS-1:0]     skid_data [2];
  logic                    head_valid;
  logic [9:0]              head_index;
  logic [24*TERMS-1:0]     head_data;
  logic                    pop;
  logic                    pop_skid;
  logic                    push_skid;
  logic [1:0]              level_after_pop;
  logic                    accept;
  logic                    clk_skid;

  logic                    slot_active;
  logic [2:0]              phase;
  logic [8:0]              history_count;
  logic                    capture_armed;
  logic                    head_push;
  logic                    head_boundary;
  logic                    head_capture;
  logic                    head_window;
  logic                    head_slope;
  logic                    head_slope_last;
  logic                    clk_history_count;
  logic                    clk_slot_context;

  logic                    mem_enable;
  logic                    mem_write;
  logic [7:0]              mem_address;
  logic [24*TERMS-1:0]     mem_write_data;
  logic                    issue_valid;
  logic [1:0]              issue_tap;
  logic                    issue_slope;
  logic                    return1_valid;
  logic [1:0]              return1_tap;
  logic                    return1_slope;

  // skid buffer with bypass
  assign head_valid = (skid_count != 2'd0) || in_valid;
  assign head_index = (skid_count != 2'd0) ? skid_index[0] : in_index;
  assign head_data = (skid_count != 2'd0) ? skid_data[0] : in_data;
  assign pop = head_valid && (!slot_active || phase == 3'd4);
  assign pop_skid = pop && (skid_count != 2'd0);
  assign push_skid = in_valid && !(pop && skid_count == 2'd0);
  assign level_after_pop = skid_count - {1'b0, pop_skid};
  assign accept = push_skid && (level_after_pop != 2'd2);
  assign overflow = push_skid && (level_after_pop == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else if (restart) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= level_after_pop + {1'b0, accept};
    end
  end

  // one gate for both entries, which stay one array written by one process, since writes from two processes
  // into one array read as a memory; a sample accepted into an emptied buffer wins over the shift
  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (pop_skid || accept),
    .test_enable (scan_en),
    .gated_clk   (clk_skid)
  );

  always_ff @(posedge clk_skid) begin
    if (pop_skid) begin
      skid_index[0] <= skid_index[1];
      skid_data[0] <= skid_data[1];
    end
    if (accept && level_after_pop == 2'd0) begin
      skid_index[0] <= in_index;
      skid_data[0] <= in_data;
    end
    if (accept && level_after_pop == 2'd1) begin
      skid_index[1] <= in_index;
      skid_data[1] <= in_data;
    end
  end

  // sample context at the slot start
  assign head_push = ({1'b0, history_count} >= {2'b00, delay} + 10'd5);
  assign head_boundary = (head_index[BLOCK_BITS-1:0] == '0) && adapt_enable && head_push;
  assign head_capture = capture_armed && (head_index >= 10'd3) && (head_index <= 10'd258);
  // slope samples: bd of U+1 to U+255 except every fourth, and the closing sample of each group
  assign head_window = capture_armed && (head_index >= 10'd1) && (head_index <= 10'd256);
  assign head_slope = head_window && (head_index[1:0] != 2'd0);
  assign head_slope_last = head_window && (head_index[1:0] == 2'd0) && (head_index >= 10'd4);
  assign slot_start = pop;
  assign slot_boundary = pop && head_boundary;

  // open in reset too, so that a simulation that sees the reset only at its edge still clears the bank
  clock_gate u_gate_history_count (
    .clk         (clk),
    .enable      (restart || (pop && history_count != 9'(COUNT_MAX)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_history_count)
  );

  always_ff @(posedge clk_history_count or negedge rst_n) begin
    if (!rst_n) begin
      history_count <= 9'd0;
    end else if (restart) begin
      history_count <= 9'd0;
    end else begin
      history_count <= history_count + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_armed <= 1'b0;
    end else if (restart) begin
      capture_armed <= 1'b0;
    end else begin
      if (!adapt_enable) begin
        capture_armed <= 1'b0;
      end else if (pop && head_boundary) begin
        capture_armed <= 1'b1;
      end else if (pop && head_index >= 10'd258) begin
        capture_armed <= 1'b0;
      end
    end
  end

  clock_gate u_gate_slot_context (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (clk_slot_context)
  );

  always_ff @(posedge clk_slot_context) begin
    slot_context.index <= head_index;
    slot_context.push <= head_push;
    slot_context.boundary <= head_boundary;
    slot_context.capture <= head_capture;
    slot_context.slope <= head_slope;
    slot_context.slope_last <= head_slope_last;
  end

  // slot phases: write in phase 0, reads of j - D - u in phases 1 to 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      phase <= 3'd0;
    end else if (restart) begin
      slot_active <= 1'b0;
      phase <= 3'd0;
    end else if (pop) begin
      slot_active <= 1'b1;
      phase <= 3'd0;
    end else if (slot_active && phase == 3'd4) begin
      slot_active <= 1'b0;
    end else if (slot_active) begin
      phase <= phase + 3'd1;
    end
  end

  // the tap operand registers load a cycle ahead of each return, so new taps land in phase 1
  assign taps_apply = slot_active && (phase == 3'd1) && slot_context.boundary;

  // history port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      issue_valid <= 1'b0;
      return1_valid <= 1'b0;
      return_valid <= 1'b0;
    end else if (restart) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      issue_valid <= 1'b0;
      return1_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      mem_enable <= pop || (slot_active && phase != 3'd4);
      mem_write <= pop;
      issue_valid <= !pop && slot_active && phase != 3'd4;
      return1_valid <= issue_valid;
      return_valid <= return1_valid;
    end
  end

  // the write data register is read only in the cycle after a pop, so it loads every cycle
  always_ff @(posedge clk) begin
    mem_write_data <= head_data;
    if (pop) begin
      mem_address <= head_index[7:0];
    end else begin
      mem_address <= slot_context.index[7:0] - delay - {6'd0, phase[1:0]};
    end
    issue_tap <= phase[1:0];
    issue_slope <= slot_context.slope;
    return1_tap <= issue_tap;
    return1_slope <= issue_slope;
    return_tap <= return1_tap;
    return_slope <= return1_slope;
  end

  history #(
    .TERMS (TERMS)
  ) u_history (
    .clk        (clk),
    .enable     (mem_enable),
    .write      (mem_write),
    .address    (mem_address),
    .write_data (mem_write_data),
    .read_data  (return_data)
  );

  assign next_tap = return1_tap;
  assign next_slope = return1_valid && return1_slope;
  assign next_return = return1_valid;

  assign busy = (skid_count != 2'd0) || slot_active || issue_valid || return1_valid || return_valid;

endmodule
