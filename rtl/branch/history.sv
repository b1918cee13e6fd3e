module history #(
  parameter int TERMS = pimc_pkg::NTERMS
) (
  input  logic                  clk,
  input  logic                  enable,
  input  logic                  write,
  input  logic [7:0]            address,
  input  logic [24*TERMS-1:0]   write_data,
  output logic [24*TERMS-1:0]   read_data
);

  // two terms to a 48-bit word
  localparam int MEMORIES = (TERMS + 1) / 2;

  logic [48*MEMORIES-1:0] word_in;
  logic [48*MEMORIES-1:0] word_out;

  assign word_in = (48 * MEMORIES)'(write_data);
  assign read_data = word_out[24*TERMS-1:0];

  for (genvar k = 0; k < MEMORIES; k++) begin : g_memory
    sram_sp_256x48 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (word_in[48*k +: 48]),
      .read_data  (word_out[48*k +: 48])
    );
  end

  // the padding half of an odd last word is written as zero and never read
  if (48 * MEMORIES > 24 * TERMS) begin : g_padding
    logic unused_padding;
    assign unused_padding = ^word_out[48*MEMORIES-1:24*TERMS];
  end

endmodule
