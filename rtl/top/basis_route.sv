module basis_route (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             in_valid,
  input  logic [1:0]                       in_stream,
  input  logic [pimc_pkg::BASIS_WIDTH-1:0] in_terms,
  input  logic [7:0]                       source,
  input  logic [3:0]                       forward,
  output logic [39:0]                      stream_count,
  output logic [3:0]                       basis_valid,
  output logic [9:0]                       basis_index,
  output logic [pimc_pkg::BASIS_WIDTH-1:0] basis_data
);

  logic [9:0] count [4];
  logic [3:0] source_sample;

  // transmit index per stream, ahead of the source select
  for (genvar s = 0; s < 4; s++) begin : g_count
    logic        clk_count;
    logic [9:0] value;

    // open in reset too, so that a simulation that sees the reset only at its edge still clears the bank
    clock_gate u_gate_count (
      .clk         (clk),
      .enable      ((in_valid && in_stream == 2'(s)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_count)
    );

    always_ff @(posedge clk_count or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 10'd1;
      end
    end

    assign count[s] = value;

    assign stream_count[10*s+:10] = count[s];
  end

  // source select and stop gating
  for (genvar b = 0; b < 4; b++) begin : g_branch
    assign source_sample[b] = in_valid && in_stream == source[2*b+:2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_valid <= '0;
    end else begin
      basis_valid <= source_sample & forward;
    end
  end

  always_ff @(posedge clk) begin
    basis_index <= count[in_stream];
    basis_data <= in_terms;
  end

endmodule
