module corr_fifo #(
  parameter int ENTRIES = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          restart,
  input  logic          push,
  input  logic [4:0]    push_tag,
  input  logic [31:0]   push_estimate,
  input  logic          push_capture,
  input  logic          push_last,
  output logic          overflow,
  input  logic          lookup,
  input  logic [4:0]    lookup_tag,
  output logic          hit,
  output logic [31:0]   hit_estimate,
  output logic          hit_capture,
  output logic          hit_last,
  output logic          dropped_last
);

  logic [ENTRIES-1:0]  valid;
  logic [4:0]          tag [ENTRIES];
  logic [31:0]         estimate [ENTRIES];
  logic                capture [ENTRIES];
  logic                last [ENTRIES];

  logic [ENTRIES-1:0]  match;
  logic [ENTRIES-1:0]  older;
  logic                clk_entries;
  logic [ENTRIES-1:0]  free;
  logic [ENTRIES-1:0]  slot;

  // entries are found by tag, so any free entry takes a push
  assign free = ~valid;
  assign slot = free & (~free + 1'b1);
  assign overflow = push && (free == '0);

  always_comb begin
    hit_estimate = '0;
    hit_capture = 1'b0;
    hit_last = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (match[i]) begin
        hit_estimate = hit_estimate | estimate[i];
        hit_capture = hit_capture | capture[i];
        hit_last = hit_last | last[i];
      end
    end
  end

  // an entry is older than the lookup when (tag - index) mod 32 is 16 or more
  for (genvar i = 0; i < ENTRIES; i++) begin : g_compare
    logic [4:0] distance;

    assign distance = tag[i] - lookup_tag;
    assign match[i] = valid[i] && (distance == 5'd0);
    assign older[i] = valid[i] && distance[4];
  end

  assign hit = |match;

  // checks start after the first edge, because a random power-up state is cleared only once reset has acted
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    checks_on <= 1'b1;
  end

  // tags of live entries differ, so at most one entry matches
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !lookup || $onehot0(match))
    else $error("two correction fifo entries match one receive index");
  always_comb begin
    dropped_last = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      dropped_last = dropped_last | (lookup && older[i] && last[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (restart) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~(lookup ? (match | older) : '0)) | (push ? slot : '0);
    end
  end

  // one gate for the entries, which stay arrays written by one process, since writes from several processes
  // into one array read as a memory; the entry is chosen inside
  clock_gate u_gate_entries (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (clk_entries)
  );

  always_ff @(posedge clk_entries) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (slot[i]) begin
        tag[i] <= push_tag;
        estimate[i] <= push_estimate;
        capture[i] <= push_capture;
        last[i] <= push_last;
      end
    end
  end

endmodule
