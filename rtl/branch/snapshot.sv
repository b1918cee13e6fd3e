module snapshot #(
  parameter int TERMS = pimc_pkg::NTERMS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  basis_write,
  input  logic [7:0]            basis_write_address,
  input  logic [24*TERMS-1:0]   basis_write_data,
  input  logic                  error_write,
  input  logic [7:0]            error_write_address,
  input  logic [31:0]           error_write_data,
  input  logic                  pending_write,
  input  logic [7:0]            pending_basis_address,
  input  logic [7:0]            pending_error_address,
  input  logic [TERMS-1:0][31:0] pending_data,
  input  logic                  basis_read,
  input  logic                  error_read,
  input  logic [7:0]            basis_read_address,
  input  logic [7:0]            error_read_address,
  output logic [24*TERMS-1:0]   basis_read_data,
  output logic [48*((TERMS+1)/2)-1:0] basis_read_word,
  output logic [31:0]           error_read_data
);

  localparam int MEMORIES = (TERMS + 1) / 2;
  // coefficients of one tap that a basis word holds; the rest go to the error memory
  localparam int HELD = (48 * MEMORIES) / 32;
  localparam int BASIS_TERMS = (TERMS < HELD) ? TERMS : HELD;

  logic                     basis_enable;
  logic                     basis_write_port;
  logic [7:0]               basis_address;
  logic [48*MEMORIES-1:0]   basis_word_in;
  logic [48*MEMORIES-1:0]   basis_word_out;
  logic                     error_enable;
  logic                     error_write_port;
  logic [7:0]               error_address;
  logic                     pending_port;
  logic [48*MEMORIES-1:0]   pending_word;
  logic [31:0]              error_word_in;

  // checks start after the first edge, because a random power-up state is cleared only once reset has acted
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    checks_on <= 1'b1;
  end

  // capture writes, new coefficients and reads never meet
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !((basis_read || error_read) && (basis_write || error_write || pending_write)))
    else $error("snapshot read during a write");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(pending_write && (basis_write || error_write)))
    else $error("coefficient write during a capture");

  // port registers; write data comes straight from registers that hold it for the write cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_enable <= 1'b0;
      basis_write_port <= 1'b0;
      error_enable <= 1'b0;
      error_write_port <= 1'b0;
      pending_port <= 1'b0;
    end else begin
      basis_enable <= basis_write || pending_write || basis_read;
      basis_write_port <= basis_write || pending_write;
      error_enable <= error_write || pending_write || error_read;
      error_write_port <= error_write || pending_write;
      pending_port <= pending_write;
    end
  end

  always_ff @(posedge clk) begin
    basis_address <= basis_write ? basis_write_address : pending_write ? pending_basis_address : basis_read_address;
    error_address <= error_write ? error_write_address : pending_write ? pending_error_address : error_read_address;
  end

  assign pending_word = (48 * MEMORIES)'(pending_data[BASIS_TERMS-1:0]);
  assign basis_word_in = pending_port ? pending_word : (48 * MEMORIES)'(basis_write_data);

  if (TERMS > BASIS_TERMS) begin : g_error_term
    assign error_word_in = pending_port ? pending_data[TERMS-1] : error_write_data;
  end else begin : g_no_error_term
    assign error_word_in = error_write_data;
  end

  for (genvar k = 0; k < MEMORIES; k++) begin : g_basis
    sram_sp_256x48 u_sram (
      .clk        (clk),
      .enable     (basis_enable),
      .write      (basis_write_port),
      .address    (basis_address),
      .write_data (basis_word_in[48*k +: 48]),
      .read_data  (basis_word_out[48*k +: 48])
    );
  end

  assign basis_read_data = basis_word_out[24*TERMS-1:0];
  assign basis_read_word = basis_word_out;

  sram_sp_256x32 u_error (
    .clk        (clk),
    .enable     (error_enable),
    .write      (error_write_port),
    .address    (error_address),
    .write_data (error_word_in),
    .read_data  (error_read_data)
  );

endmodule
