module async_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] pop_data
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0] words [DEPTH];
  logic [3:0]       write_bin;
  logic [3:0]       write_bin_next;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray_in_write;
  logic [3:0]       read_bin;
  logic [3:0]       read_bin_next;
  logic [3:0]       read_gray;
  logic [3:0]       write_gray_in_read;

  // write side
  assign write_bin_next = write_bin + 4'd1;
  assign full = write_gray == {~read_gray_in_write[3:2], read_gray_in_write[1:0]};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push && !full) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // one gate per entry, on the write clock; each entry is a register of its own, since writes from several
  // processes into one array read as a memory
  for (genvar k = 0; k < DEPTH; k++) begin : g_word
    logic             clk_word;
    logic [WIDTH-1:0] word;

    clock_gate u_gate_word (
      .clk         (write_clk),
      .enable      (push && !full && write_bin[2:0] == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (clk_word)
    );

    always_ff @(posedge clk_word) begin
      word <= push_data;
    end

    assign words[k] = word;
  end

  synchronizer #(.WIDTH(4)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_in_write)
  );

  // read side
  assign read_bin_next = read_bin + 4'd1;
  assign empty = read_gray == write_gray_in_read;

  // the word under the read pointer is held since its pointer update crossed
  assign pop_data = words[read_bin[2:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (pop && !empty) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  synchronizer #(.WIDTH(4)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_in_read)
  );

endmodule
