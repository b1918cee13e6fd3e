module subtract (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rx_valid,
  input  logic [4:0]          rx_index,
  input  logic [31:0]         rx_data,
  input  logic                correction_enable,
  input  logic                capture_start,
  output logic                lookup,
  output logic [4:0]          lookup_tag,
  input  logic                hit,
  input  logic [31:0]         hit_estimate,
  input  logic                hit_capture,
  input  logic                hit_last,
  input  logic                dropped_last,
  output logic                out_valid,
  output logic [31:0]         out_data,
  output logic                out_corrected,
  output logic                underrun,
  output logic                error_write,
  output logic [7:0]          error_address,
  output logic [31:0]         error_data,
  output logic                slope_error_valid,
  output logic [31:0]         slope_error,
  output logic                capture_done,
  output logic                capture_good,
  output logic                busy
);

  logic                correct;
  logic [7:0]          address;
  logic [15:0]         error_re;
  logic [15:0]         error_im;

  logic                stage1_valid;
  logic [31:0]         stage1_data;
  logic                stage1_corrected;
  logic                stage1_end;
  logic                stage2_valid;
  logic [31:0]         stage2_data;
  logic                stage2_corrected;
  logic                stage3_valid;
  logic [31:0]         stage3_data;
  logic                stage3_corrected;
  logic                stage4_valid;
  logic [31:0]         stage4_data;
  logic                stage4_corrected;

  logic                capture_sample;
  logic [8:0]          capture_count;
  logic [8:0]          capture_count_next;

  // tag compare in the fifo and e = sat16(y - yhat), both on the edge register
  assign lookup = rx_valid;
  assign lookup_tag = rx_index;
  assign correct = rx_valid && hit && correction_enable;
  assign underrun = rx_valid && correction_enable && !hit;
  // samples of a capture arrive in address order, and a capture with one missing is dropped,
  // so the count of those corrected so far is the address
  assign address = capture_count_next[7:0];
  assign error_re = difference16(rx_data[31:16], hit_estimate[31:16]);
  assign error_im = difference16(rx_data[15:0], hit_estimate[15:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      out_valid <= 1'b0;
      error_write <= 1'b0;
      slope_error_valid <= 1'b0;
    end else begin
      stage1_valid <= rx_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      out_valid <= stage4_valid;
      error_write <= correct && hit_capture;
      slope_error_valid <= correct && hit_capture && (address[1:0] == 2'd0);
    end
  end

  // five edges from the edge register to out_valid
  always_ff @(posedge clk) begin
    stage1_data <= correct ? {error_re, error_im} : rx_data;
    stage1_corrected <= correct;
    stage1_end <= (rx_valid && hit && hit_capture && hit_last) || dropped_last;
    error_address <= address;
    stage2_data <= stage1_data;
    stage2_corrected <= stage1_corrected;
    stage3_data <= stage2_data;
    stage3_corrected <= stage2_corrected;
    stage4_data <= stage3_data;
    stage4_corrected <= stage3_corrected;
    out_data <= stage4_data;
    out_corrected <= stage4_corrected;
  end

  // the error memory takes its word a cycle after its address register
  assign error_data = stage2_data;
  assign slope_error = stage1_data;

  // capture bookkeeping: valid only when all 256 samples were corrected
  assign capture_sample = error_write;
  assign capture_count_next = capture_count + {8'd0, capture_sample};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_count <= 9'd0;
      capture_done <= 1'b0;
      capture_good <= 1'b0;
    end else begin
      if (capture_start) begin
        capture_count <= 9'd0;
      end else begin
        capture_count <= capture_count_next;
      end
      capture_done <= stage1_valid && stage1_end;
      capture_good <= (capture_count_next == 9'(pimc_pkg::CAPTURE_LENGTH));
    end
  end

  function automatic logic [15:0] difference16(input logic signed [15:0] y, input logic signed [15:0] estimate);
    logic signed [16:0] value;
    value = 17'(y) - 17'(estimate);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  assign busy = stage1_valid || stage2_valid || stage3_valid || stage4_valid || out_valid || error_write;

endmodule
