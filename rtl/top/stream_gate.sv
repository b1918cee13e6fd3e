module stream_gate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic        sample_valid,
  input  logic [1:0]  sample_branch,
  input  logic        fifo_full,
  output logic        accept,
  output logic [15:0] dropped_gray
);

  logic        idle_seen;
  logic        started;
  logic        start;
  logic        drop;
  logic [15:0] dropped;
  logic [15:0] dropped_next;

  // a stream opens at a branch-0 sample after one idle cycle
  assign start = port_open && idle_seen && sample_branch == 2'd0;
  assign accept = sample_valid && port_open && (started || start) && !fifo_full;
  assign drop = sample_valid && !accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_seen <= 1'b0;
      started <= 1'b0;
    end else begin
      if (port_open && !sample_valid) begin
        idle_seen <= 1'b1;
      end
      if (accept) begin
        started <= 1'b1;
      end
    end
  end

  // drop count, saturating, Gray coded for the crossing
  assign dropped_next = (drop && dropped != 16'hFFFF) ? dropped + 16'd1 : dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
      dropped_gray <= '0;
    end else begin
      dropped <= dropped_next;
      dropped_gray <= dropped_next ^ (dropped_next >> 1);
    end
  end

endmodule
