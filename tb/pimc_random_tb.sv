`timescale 1ns / 1ps
`include "random_state.svh"

module pimc_random_tb;

  pimc_clock_tb u_clocks ();

  int seed = -1;
  int draws [4] = '{0, 0, 0, 0};

  wire [3:0] partition_reset_n = {u_clocks.u_bench.dut.u_branch3.rst_n, u_clocks.u_bench.dut.u_branch2.rst_n,
                                  u_clocks.u_bench.dut.u_branch1.rst_n, u_clocks.u_bench.dut.u_branch0.rst_n};

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      u_clocks.u_bench.fail("no +seed= given for the random start");
    end
    $display("random start from seed %0d", seed);
  end

  // The simulator applies a draw only after the events of the time step in which it is called, so the state is
  // drawn 1 ps after the edge that asserted the partition reset. The partition's reset input is then held high for
  // 1 ps and released, which gives its synchronizer a fresh falling edge, so the asynchronous clear must reach every
  // register that has a reset, while every other register and the memories stay random. In the RTL the
  // synchronizer's output is held high too, since a drawn 0 would give its flops no falling edge and leave them
  // random under the reset; the netlist's flops are held by the level. No clk_br edge falls within these 3 ps.
  `define DRAW_PARTITION(partition) \
    `DRAW_STATE(draw_seed, partition) \
    #(0.001); \
    force partition.rst_n = 1'b1; \
    `SYNC_HIGH(partition) \
    #(0.001); \
    `SYNC_RELEASE(partition) \
    release partition.rst_n;

`ifdef PARTITION_NETLIST
  `define SYNC_HIGH(partition)
  `define SYNC_RELEASE(partition)
`else
  `define SYNC_HIGH(partition) force partition.u_reset_sync.stage2 = 1'b1;
  `define SYNC_RELEASE(partition) release partition.u_reset_sync.stage2;
`endif

  task automatic draw_partition(input int branch);
    int draw_seed;
    draw_seed = 16 * seed + 4 * draws[branch] + branch;
    #(0.001);
    case (branch)
      0: begin
        `DRAW_PARTITION(u_clocks.u_bench.dut.u_branch0)
      end
      1: begin
        `DRAW_PARTITION(u_clocks.u_bench.dut.u_branch1)
      end
      2: begin
        `DRAW_PARTITION(u_clocks.u_bench.dut.u_branch2)
      end
      default: begin
        `DRAW_PARTITION(u_clocks.u_bench.dut.u_branch3)
      end
    endcase
    draws[branch]++;
    $display("%s: branch %0d partition state drawn from seed %0d as its soft reset asserts at %0t",
             u_clocks.u_bench.test_name, branch, draw_seed, $realtime);
  endtask

  for (genvar b = 0; b < 4; b++) begin : g_draw
    always @(negedge partition_reset_n[b]) begin
      if (u_clocks.u_bench.rst_n === 1'b1 && u_clocks.u_bench.test_mode === 1'b0) begin
        draw_partition(b);
      end
    end
  end

  // RTL flops clear at a falling edge of their reset or at a clock edge, where a netlist's flops are held by the
  // level, so a synchronizer that starts at 0 leaves its domain random until the clock runs. Each synchronizer
  // output and each partition reset of the RTL is set high at the random start, so that it falls with the
  // power-on reset.
  `define START_HIGH(signal) \
    force signal = 1'b1; \
    release signal;

  initial begin
`ifndef TOP_NETLIST
    `START_HIGH(u_clocks.u_bench.dut.u_reset_ctrl.u_sync_core.stage2)
    `START_HIGH(u_clocks.u_bench.dut.u_reset_ctrl.u_sync_tx.stage2)
    `START_HIGH(u_clocks.u_bench.dut.u_reset_ctrl.u_sync_rx.stage2)
    `START_HIGH(u_clocks.u_bench.dut.u_reset_ctrl.u_sync_reg.stage2)
    `START_HIGH(u_clocks.u_bench.dut.u_branch_ctrl.g_branch[0].u_seq.partition_reset_n)
    `START_HIGH(u_clocks.u_bench.dut.u_branch_ctrl.g_branch[1].u_seq.partition_reset_n)
    `START_HIGH(u_clocks.u_bench.dut.u_branch_ctrl.g_branch[2].u_seq.partition_reset_n)
    `START_HIGH(u_clocks.u_bench.dut.u_branch_ctrl.g_branch[3].u_seq.partition_reset_n)
`endif
`ifndef PARTITION_NETLIST
    `START_HIGH(u_clocks.u_bench.dut.u_branch0.u_reset_sync.stage2)
    `START_HIGH(u_clocks.u_bench.dut.u_branch1.u_reset_sync.stage2)
    `START_HIGH(u_clocks.u_bench.dut.u_branch2.u_reset_sync.stage2)
    `START_HIGH(u_clocks.u_bench.dut.u_branch3.u_reset_sync.stage2)
`endif
  end

  always @(u_clocks.u_bench.closings_due) begin
    $display("%s: partition states drawn at soft resets of branches 0 to 3: %0d %0d %0d %0d", u_clocks.u_bench.test_name,
             draws[0], draws[1], draws[2], draws[3]);
  end

endmodule
