module gray_count_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] count_gray,
  output logic [15:0] count
);

  logic [15:0] gray_synced;
  logic [15:0] binary;

  synchronizer #(.WIDTH(16)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (count_gray),
    .q     (gray_synced)
  );

  for (genvar k = 0; k < 16; k++) begin : g_bit
    assign binary[k] = ^gray_synced[15:k];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= binary;
    end
  end

endmodule
