module reg_bridge (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        all_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        access_req,
  output logic        access_write,
  output logic [15:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_REQUEST,
    HOST_ACK,
    HOST_RELEASE
  } host_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  host_state_t host_state;
  core_state_t core_state;
  logic        req_in;
  logic        request;
  logic        request_in_core;
  logic        acknowledge;
  logic        acknowledge_in_reg;
  logic        hold_write;
  logic [15:2] hold_addr;
  logic [31:0] hold_wdata;

  // register port side
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      req_in <= 1'b0;
      host_state <= HOST_IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      req_in <= reg_req;
      case (host_state)
        HOST_IDLE: begin
          if (req_in && all_ready) begin
            request <= 1'b1;
            host_state <= HOST_REQUEST;
          end
        end
        HOST_REQUEST: begin
          if (acknowledge_in_reg) begin
            reg_ack <= 1'b1;
            host_state <= HOST_ACK;
          end
        end
        HOST_ACK: begin
          if (!req_in) begin
            request <= 1'b0;
            host_state <= HOST_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_in_reg) begin
            reg_ack <= 1'b0;
            host_state <= HOST_IDLE;
          end
        end
      endcase
    end
  end

  // the pins are stable while reg_req is high, so the hold registers take them directly
  always_ff @(posedge clk_reg) begin
    if (host_state == HOST_IDLE && req_in && all_ready) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
    if (host_state == HOST_REQUEST && acknowledge_in_reg) begin
      reg_rdata <= access_rdata;
    end
  end

  synchronizer #(.WIDTH(1)) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_in_core)
  );

  synchronizer #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (acknowledge),
    .q     (acknowledge_in_reg)
  );

  // core side
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_state <= CORE_IDLE;
      access_req <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_req <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_in_core) begin
            access_req <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (access_done) begin
            acknowledge <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!request_in_core) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_state == CORE_IDLE && request_in_core) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

endmodule
