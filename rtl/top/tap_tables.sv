module tap_tables (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   fetch_req,
  input  logic [3:0]   fetch_hold,
  input  logic [23:0]  fetch_phase,
  output logic [3:0]   fetch_valid,
  output logic [127:0] fetch_data,
  output logic [3:0]   fetch_busy,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic         reg_table,
  input  logic [5:0]   reg_phase,
  input  logic         reg_half,
  input  logic [31:0]  reg_wdata,
  output logic         reg_done,
  output logic [31:0]  reg_rdata
);

  localparam int REQUESTERS = 5;
  localparam int REG_PORT = 4;

  logic [3:0]            served;
  logic                  reg_pending;
  logic [7:0]            request;
  logic [2:0]            last;
  logic                  grant_valid;
  logic [2:0]            grant;
  logic [2:0]            slot;
  logic                  stage1_valid;
  logic [2:0]            stage1_owner;
  logic                  stage2_valid;
  logic [2:0]            stage2_owner;
  logic                  interp_enable;
  logic                  deriv_enable;
  logic                  memory_write;
  logic [1:0]            memory_half;
  logic [5:0]            memory_address;
  logic [63:0]           memory_wdata;
  logic [63:0]           interp_rdata;
  logic [63:0]           deriv_rdata;

  assign request = {3'b000, reg_pending, fetch_req & ~served & ~fetch_hold};

  // round robin, starting after the last grant
  always_comb begin
    grant_valid = 1'b0;
    grant = '0;
    for (int k = REQUESTERS; k >= 1; k--) begin
      slot = 3'((4'(last) + 4'(k)) % 4'(REQUESTERS));
      if (request[slot]) begin
        grant_valid = 1'b1;
        grant = slot;
      end
    end
  end

  // a fetch is served once; a new one needs tap_req low first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served <= '0;
      reg_pending <= 1'b0;
      last <= 3'(REG_PORT);
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (grant_valid && grant == 3'(b)) begin
          served[b] <= 1'b1;
        end else if (!fetch_req[b]) begin
          served[b] <= 1'b0;
        end
      end
      if (reg_req) begin
        reg_pending <= 1'b1;
      end else if (grant_valid && grant == 3'(REG_PORT)) begin
        reg_pending <= 1'b0;
      end
      if (grant_valid) begin
        last <= grant;
      end
    end
  end

  assign fetch_busy = served;

  // memory inputs straight from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_enable <= 1'b0;
      deriv_enable <= 1'b0;
      memory_write <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      fetch_valid <= '0;
      reg_done <= 1'b0;
    end else begin
      if (grant_valid && grant == 3'(REG_PORT)) begin
        interp_enable <= !reg_table;
        deriv_enable <= reg_table;
        memory_write <= reg_write;
      end else begin
        interp_enable <= grant_valid;
        deriv_enable <= grant_valid;
        memory_write <= 1'b0;
      end
      stage1_valid <= grant_valid;
      stage2_valid <= stage1_valid;
      for (int b = 0; b < 4; b++) begin
        fetch_valid[b] <= stage2_valid && stage2_owner == 3'(b);
      end
      reg_done <= stage2_valid && stage2_owner == 3'(REG_PORT);
    end
  end

  always_ff @(posedge clk) begin
    stage1_owner <= grant;
    stage2_owner <= stage1_owner;
    if (grant == 3'(REG_PORT)) begin
      memory_address <= reg_phase;
      memory_half <= reg_half ? 2'b10 : 2'b01;
    end else begin
      memory_address <= fetch_phase[6*grant[1:0]+:6];
      memory_half <= 2'b11;
    end
    memory_wdata <= {reg_wdata, reg_wdata};
  end

  sram_sp_64x64 u_interp (
    .clk        (clk),
    .enable     (interp_enable),
    .write      (memory_write),
    .write_half (memory_half),
    .address    (memory_address),
    .write_data (memory_wdata),
    .read_data  (interp_rdata)
  );

  sram_sp_64x64 u_deriv (
    .clk        (clk),
    .enable     (deriv_enable),
    .write      (memory_write),
    .write_half (memory_half),
    .address    (memory_address),
    .write_data (memory_wdata),
    .read_data  (deriv_rdata)
  );

  // read data, valid in the cycle of fetch_valid or reg_done
  assign fetch_data = {deriv_rdata, interp_rdata};

  always_comb begin
    if (reg_table) begin
      reg_rdata = reg_half ? deriv_rdata[63:32] : deriv_rdata[31:0];
    end else begin
      reg_rdata = reg_half ? interp_rdata[63:32] : interp_rdata[31:0];
    end
  end

endmodule
