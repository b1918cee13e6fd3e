module gradient (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic                          abort,
  output logic                          active,
  output logic                          read,
  output logic [7:0]                    basis_read_address,
  output logic [7:0]                    error_read_address,
  output logic                          data_valid,
  output logic                          data_half,
  output logic                          data_first,
  output logic                          pass_done,
  output logic [1:0]                    pass,
  input  logic                          pass_ack
);

  typedef enum logic [1:0] {
    IDLE,
    READING,
    DRAINING,
    WAITING
  } state_t;

  state_t        state;
  logic [7:0]    count;
  logic          half;
  logic          count_last;
  logic [3:1]    stage_valid;
  logic [3:1]    stage_half;
  logic [3:1]    stage_first;
  logic [3:1]    stage_last;

  // pass m correlates b[a - m] with e[a] for a = m to 255; each address is read twice,
  // for the real and then the imaginary part
  assign count_last = (count == 8'(255 - pass)) && half;
  assign read = (state == READING);
  assign basis_read_address = count;
  assign error_read_address = count + {6'd0, pass};
  assign active = (state != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 8'd0;
      half <= 1'b0;
      pass <= 2'd0;
      stage_valid <= '0;
      pass_done <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      count <= 8'd0;
      half <= 1'b0;
      pass <= 2'd0;
      stage_valid <= '0;
      pass_done <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:1], read};
      pass_done <= stage_valid[3] && stage_last[3];
      case (state)
        IDLE: begin
          if (start) begin
            state <= READING;
            count <= 8'd0;
            half <= 1'b0;
            pass <= 2'd0;
          end
        end
        READING: begin
          half <= !half;
          if (count_last) begin
            state <= DRAINING;
          end else if (half) begin
            count <= count + 8'd1;
          end
        end
        DRAINING: begin
          if (stage_valid[3] && stage_last[3]) begin
            state <= WAITING;
          end
        end
        default: begin
          if (pass_ack && pass == 2'd2) begin
            state <= IDLE;
          end else if (pass_ack) begin
            state <= READING;
            count <= 8'd0;
            half <= 1'b0;
            pass <= pass + 2'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    stage_half <= {stage_half[2:1], half};
    stage_first <= {stage_first[2:1], count == 8'd0};
    stage_last <= {stage_last[2:1], count_last};
  end

  assign data_valid = stage_valid[3];
  assign data_half = stage_half[3];
  assign data_first = stage_first[3];

endmodule
