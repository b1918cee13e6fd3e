`timescale 1ns / 1ps

// The testbench with checks of the branch clocks at each partition's ports. Sign-off runs the testbench alone,
// since its benches may not reach inside the design; the project's own runs (make branch-clocks) run this top.
module pimc_clock_tb;

  pimc_tb u_bench ();

  localparam int QUIET_CYCLES = 7;
  localparam int RECEIVE_LATENCY = 5;
  localparam int RESTART_GRACE = 2;
  localparam int RESTART_CYCLES = 16;
  localparam int RESET_START_CYCLES = 64;
  localparam real SAME_TIME_NS = 0.0005;

  // partition ports, which the hierarchical netlists keep
  wire [3:0] branch_clock = {u_bench.dut.u_branch3.clk_br, u_bench.dut.u_branch2.clk_br, u_bench.dut.u_branch1.clk_br,
                             u_bench.dut.u_branch0.clk_br};
  wire [3:0] branch_idle = {u_bench.dut.u_branch3.idle, u_bench.dut.u_branch2.idle, u_bench.dut.u_branch1.idle,
                            u_bench.dut.u_branch0.idle};
  wire [3:0] branch_tap_req = {u_bench.dut.u_branch3.tap_req, u_bench.dut.u_branch2.tap_req, u_bench.dut.u_branch1.tap_req,
                               u_bench.dut.u_branch0.tap_req};
  wire [3:0] branch_tap_valid = {u_bench.dut.u_branch3.tap_valid, u_bench.dut.u_branch2.tap_valid,
                                 u_bench.dut.u_branch1.tap_valid, u_bench.dut.u_branch0.tap_valid};
  wire [3:0] branch_cfg_req = {u_bench.dut.u_branch3.cfg_req, u_bench.dut.u_branch2.cfg_req, u_bench.dut.u_branch1.cfg_req,
                               u_bench.dut.u_branch0.cfg_req};
  wire [3:0] branch_cfg_ack = {u_bench.dut.u_branch3.cfg_ack, u_bench.dut.u_branch2.cfg_ack, u_bench.dut.u_branch1.cfg_ack,
                               u_bench.dut.u_branch0.cfg_ack};
  wire [3:0] branch_strobe;

  assign branch_strobe[0] = u_bench.dut.u_branch0.basis_valid || u_bench.dut.u_branch0.rx_valid || branch_cfg_req[0];
  assign branch_strobe[1] = u_bench.dut.u_branch1.basis_valid || u_bench.dut.u_branch1.rx_valid || branch_cfg_req[1];
  assign branch_strobe[2] = u_bench.dut.u_branch2.basis_valid || u_bench.dut.u_branch2.rx_valid || branch_cfg_req[2];
  assign branch_strobe[3] = u_bench.dut.u_branch3.basis_valid || u_bench.dut.u_branch3.rx_valid || branch_cfg_req[3];

  int closings [4] = '{0, 0, 0, 0};
  int worst_reopen = 0;
  real core_rise_at = 0.0;
  bit clocks_on = 1'b0;

  always @(u_bench.clocks_start) begin
    clocks_on = 1'b1;
  end

  always @(posedge u_bench.clk_core) begin
    core_rise_at = $realtime;
  end

  for (genvar b = 0; b < 4; b++) begin : g_branch_clock
    real last_rise = -1.0;
    real last_fall = -1.0;
    real rises [$];
    real falls [$];
    real previous_check = -1.0;
    bit closed = 1'b0;
    bit starting = 1'b1;
    bit late_reported = 1'b0;
    int allowed = 0;
    int waiting = 0;
    int quiet = 0;
    bit access_open = 1'b0;
    logic [7:0] idle_history = '0;
    logic [7:0] fetch_history = '0;
    logic answer_pending = 1'b0;

    logic level = 1'bx;

    // every phase at least as long as the clk_core phase it stands for; a change from or to an unknown level is
    // no edge
    always @(branch_clock[b]) begin
      if (clocks_on && level === 1'b0 && branch_clock[b] === 1'b1) begin
        if (last_fall >= 0.0 && $realtime - last_fall < 0.5 * u_bench.core_period - 0.002) begin
          u_bench.fail($sformatf("clk_br of branch %0d low for only %.3f ns", b, $realtime - last_fall));
        end
        rises.push_back($realtime);
        last_rise = $realtime;
      end else if (clocks_on && level === 1'b1 && branch_clock[b] === 1'b0) begin
        if (last_rise >= 0.0 && $realtime - last_rise < 0.5 * u_bench.core_period - 0.002) begin
          u_bench.fail($sformatf("clk_br of branch %0d high for only %.3f ns", b, $realtime - last_rise));
        end
        falls.push_back($realtime);
        last_fall = $realtime;
      end else if (branch_clock[b] !== 1'b0 && branch_clock[b] !== 1'b1) begin
        last_rise = -1.0;
        last_fall = -1.0;
      end
      level = branch_clock[b];
    end

    // In the middle of each clk_core cycle: the clk_br edges since the last check, then the partition's ports as the
    // last clk_br edge left them. A clk_core edge without a clk_br edge is a closing, the next clk_br edge the
    // reopening.
    always @(negedge u_bench.clk_core) begin
      bit rose;
      bit stop_request;
      rose = 1'b0;
      if (previous_check < 0.0) begin
        rises.delete();
        falls.delete();
      end
      while (rises.size() != 0 && rises[0] < $realtime - SAME_TIME_NS) begin
        if (rises[0] > core_rise_at - SAME_TIME_NS) begin
          rose = 1'b1;
        end else begin
          u_bench.fail($sformatf("clk_br of branch %0d rose at %0t, off the clk_core edge at %0t", b, rises[0], core_rise_at));
        end
        void'(rises.pop_front());
      end
      while (falls.size() != 0 && falls[0] < $realtime - SAME_TIME_NS) begin
        if (previous_check < 0.0 || falls[0] < previous_check - SAME_TIME_NS || falls[0] > previous_check + SAME_TIME_NS) begin
          u_bench.fail($sformatf("clk_br of branch %0d fell at %0t, off a clk_core edge", b, falls[0]));
        end
        void'(falls.pop_front());
      end
      previous_check = $realtime;

      stop_request = u_bench.br_sleep[b] === 1'b1 || u_bench.run_bits[b] !== 1'b1;
      if (stop_request) begin
        allowed = RESTART_GRACE;
      end else if (allowed > 0) begin
        allowed--;
      end
      if (u_bench.rst_n !== 1'b1) begin
        starting = 1'b1;
        waiting = 0;
      end

      if (rose) begin
        if (closed && !starting && waiting > worst_reopen) begin
          worst_reopen = waiting;
        end
        if (u_bench.rst_n === 1'b1) begin
          starting = 1'b0;
        end
        closed = 1'b0;
        waiting = 0;
        late_reported = 1'b0;
        quiet = branch_strobe[b] === 1'b0 ? quiet + 1 : 0;
        if (branch_cfg_req[b] === 1'b1) begin
          access_open = 1'b1;
        end
        if (branch_cfg_ack[b] === 1'b1) begin
          access_open = 1'b0;
        end
        idle_history = {idle_history[6:0], branch_idle[b] === 1'b1};
        fetch_history = {fetch_history[6:0], branch_tap_req[b] === 1'b1};
        answer_pending = branch_tap_valid[b] === 1'b1;
      end else if (!closed) begin
        closed = 1'b1;
        if (!starting) begin
          closings[b]++;
          if (allowed == 0) begin
            u_bench.fail($sformatf("clk_br of branch %0d stopped at %0t with no stop requested", b, core_rise_at));
          end
          if (branch_clock[b] !== 1'b0) begin
            u_bench.fail($sformatf("clk_br of branch %0d stopped at %0t in state %b, not low", b, core_rise_at, branch_clock[b]));
          end
          if (quiet < QUIET_CYCLES) begin
            u_bench.fail($sformatf("clk_br of branch %0d stopped at %0t %0d cycles after a strobe into the partition, %s",
                                   b, core_rise_at, quiet, "not at a sample boundary"));
          end
          if (idle_history[QUIET_CYCLES - RECEIVE_LATENCY] !== 1'b1) begin
            u_bench.fail($sformatf("clk_br of branch %0d stopped at %0t while the partition did not report idle", b, core_rise_at));
          end
          if (access_open) begin
            u_bench.fail($sformatf("clk_br of branch %0d stopped at %0t with a configuration access in flight", b, core_rise_at));
          end
          if (&fetch_history[QUIET_CYCLES - RECEIVE_LATENCY:0]) begin
            u_bench.fail($sformatf("clk_br of branch %0d stopped at %0t while a tap fetch raised %0d edges before was outstanding",
                                   b, core_rise_at, QUIET_CYCLES - RECEIVE_LATENCY + 1));
          end
          if (answer_pending) begin
            u_bench.fail($sformatf("clk_br of branch %0d stopped at %0t with a tap answer at its port", b, core_rise_at));
          end
        end
      end

      // the clock must run again soon after a restart request, and after a chip reset
      if (closed && !stop_request && u_bench.rst_n === 1'b1) begin
        waiting++;
        if (!late_reported && waiting > (starting ? RESET_START_CYCLES : RESTART_CYCLES)) begin
          late_reported = 1'b1;
          u_bench.fail($sformatf("clk_br of branch %0d does not run %0d clk_core cycles after its %s", b, waiting,
                         starting ? "reset" : "restart request"));
        end
      end
    end
  end

  always @(u_bench.closings_due) begin
    check_closings(u_bench.closings_expected);
  end

  task automatic check_closings(input logic [31:0] expected);
    $display("%s: branch clocks ran again at most %0d clk_core cycles after a restart request", u_bench.test_name,
             worst_reopen);
    for (int b = 0; b < 4; b++) begin
      $display("%s: branch %0d clock closed %0d times, the script's stops close it %0d times", u_bench.test_name, b, closings[b],
               expected[8 * b +: 8]);
      if (closings[b] != int'(expected[8 * b +: 8])) begin
        u_bench.fail($sformatf("branch %0d clock closed %0d times where the script's stops close it %0d times", b, closings[b],
                       expected[8 * b +: 8]));
      end
    end
  endtask

endmodule
