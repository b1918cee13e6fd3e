module reg_file (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          access_req,
  input  logic                          access_write,
  input  logic [15:2]                   access_addr,
  input  logic [31:0]                   access_wdata,
  output logic                          access_done,
  output logic [31:0]                   access_rdata,
  output logic [3:0]                    branch_run,
  output logic [3:0]                    soft_reset,
  input  logic [11:0]                   branch_state,
  input  logic [3:0]                    cfg_allowed,
  output logic [3:0]                    cfg_busy,
  input  logic [15:0]                   tx_dropped,
  input  logic [15:0]                   rx_dropped,
  input  logic [127:0]                  corrected_count,
  output logic [23:0]                   loop_offset,
  output logic [7:0]                    source,
  output logic [3*pimc_pkg::NTERMS-1:0] basis_shift,
  output logic [3:0]                    cfg_req,
  output logic                          cfg_write,
  output logic [9:0]                    cfg_addr,
  output logic [31:0]                   cfg_wdata,
  input  logic [3:0]                    cfg_ack,
  input  logic [127:0]                  cfg_rdata,
  output logic                          tap_req,
  output logic                          tap_write,
  output logic                          tap_table,
  output logic [5:0]                    tap_phase,
  output logic                          tap_half,
  output logic [31:0]                   tap_wdata,
  input  logic                          tap_done,
  input  logic [31:0]                   tap_rdata
);

  localparam int NTERMS = pimc_pkg::NTERMS;
  localparam logic [31:0] ID_VALUE = 32'h50494D43;

  typedef enum logic [1:0] {
    IDLE,
    TAP_WAIT,
    CFG_WAIT
  } state_t;

  state_t      state;
  logic [1:0]  target;
  logic [1:0]  error;
  logic [5:0]  offset [4];
  logic [1:0]  source_reg [4];
  logic [2:0]  shift [NTERMS];

  // decode
  logic        top_area;
  logic        tap_area;
  logic        branch_area;
  logic        branch_known;
  logic [1:0]  branch;
  logic [1:0]  index;
  logic        known;
  logic [31:0] top_rdata;
  logic        access_rdata_load;
  logic        clk_access_rdata;

  assign top_area = access_addr[15:7] == '0;
  assign tap_area = access_addr[15:10] == 6'b000100;
  assign branch_area = access_addr[15:14] == 2'b10 && access_addr[11:10] == 2'b00;
  assign branch = access_addr[13:12];
  assign branch_known = access_addr[11:2] <= 10'h005 || (access_addr[11:2] >= 10'h040 && 32'(access_addr[11:2]) < 32'h40 + 3 * NTERMS);
  assign index = access_addr[3:2];

  always_comb begin
    known = 1'b1;
    top_rdata = '0;
    case (access_addr[6:2])
      5'd0: top_rdata = ID_VALUE;
      5'd1: top_rdata = {28'd0, branch_run};
      5'd2: top_rdata = '0;
      5'd3: top_rdata = {20'd0, branch_state};
      5'd4: top_rdata = {30'd0, error};
      5'd5: top_rdata = {16'd0, tx_dropped};
      5'd6: top_rdata = {16'd0, rx_dropped};
      5'd8, 5'd9, 5'd10, 5'd11: top_rdata = {26'd0, offset[index]};
      5'd12, 5'd13, 5'd14, 5'd15: top_rdata = {30'd0, source_reg[index]};
      5'd16, 5'd17, 5'd18, 5'd19: begin
        if (32'(index) < NTERMS) begin
          top_rdata = {29'd0, shift[index]};
        end else begin
          known = 1'b0;
        end
      end
      5'd20, 5'd21, 5'd22, 5'd23: top_rdata = corrected_count[32*index+:32];
      default: known = 1'b0;
    endcase
  end

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      target <= '0;
      access_done <= 1'b0;
      cfg_req <= '0;
      tap_req <= 1'b0;
      soft_reset <= '0;
      error <= '0;
      branch_run <= 4'hF;
      for (int b = 0; b < 4; b++) begin
        offset[b] <= 6'd10;
        source_reg[b] <= 2'(b);
      end
      for (int t = 0; t < NTERMS; t++) begin
        shift[t] <= '0;
      end
    end else begin
      access_done <= 1'b0;
      cfg_req <= '0;
      tap_req <= 1'b0;
      soft_reset <= '0;
      case (state)
        IDLE: begin
          if (access_req) begin
            if (top_area && known) begin
              access_done <= 1'b1;
              if (access_write) begin
                case (access_addr[6:2])
                  5'd1: branch_run <= access_wdata[3:0];
                  5'd2: soft_reset <= access_wdata[3:0];
                  5'd4: error <= error & ~access_wdata[1:0];
                  5'd8, 5'd9, 5'd10, 5'd11: offset[index] <= access_wdata[5:0];
                  5'd12, 5'd13, 5'd14, 5'd15: source_reg[index] <= access_wdata[1:0];
                  5'd16, 5'd17, 5'd18, 5'd19: shift[index] <= access_wdata[2:0];
                  default: begin
                  end
                endcase
              end
            end else if (tap_area) begin
              tap_req <= 1'b1;
              state <= TAP_WAIT;
            end else if (branch_area && branch_known && cfg_allowed[branch]) begin
              cfg_req[branch] <= 1'b1;
              target <= branch;
              state <= CFG_WAIT;
            end else if (branch_area && branch_known) begin
              access_done <= 1'b1;
              error[0] <= 1'b1;
            end else begin
              access_done <= 1'b1;
              error[1] <= 1'b1;
            end
          end
        end
        TAP_WAIT: begin
          if (tap_done) begin
            access_done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          if (cfg_ack[target]) begin
            access_done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // read data, 0 after a write or a refused access
  assign access_rdata_load = (state == IDLE && access_req) || (state == TAP_WAIT && tap_done) || (state == CFG_WAIT && cfg_ack[target]);

  clock_gate u_gate_access_rdata (
    .clk         (clk),
    .enable      (access_rdata_load),
    .test_enable (scan_en),
    .gated_clk   (clk_access_rdata)
  );

  always_ff @(posedge clk_access_rdata) begin
    if (state == IDLE && access_req) begin
      access_rdata <= (access_write || !top_area || !known) ? 32'd0 : top_rdata;
    end else if (state == TAP_WAIT) begin
      access_rdata <= access_write ? 32'd0 : tap_rdata;
    end else begin
      access_rdata <= access_write ? 32'd0 : cfg_rdata[32*target+:32];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_branch
    assign loop_offset[6*b+:6] = offset[b];
    assign source[2*b+:2] = source_reg[b];
    assign cfg_busy[b] = cfg_req[b] || (state == CFG_WAIT && target == 2'(b));
  end

  for (genvar t = 0; t < NTERMS; t++) begin : g_shift
    assign basis_shift[3*t+:3] = shift[t];
  end

  // configuration bus and tap port carry the held access
  assign cfg_write = access_write;
  assign cfg_addr = access_addr[11:2];
  assign cfg_wdata = access_wdata;
  assign tap_write = access_write;
  assign tap_table = access_addr[9];
  assign tap_phase = access_addr[8:3];
  assign tap_half = access_addr[2];
  assign tap_wdata = access_wdata;

endmodule
