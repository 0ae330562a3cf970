`timescale 1ns/1ps

module smb_top_x_tb;

  localparam int N = 8;
  localparam int RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int TAP_RESET_EDGES = 5;
  localparam int READY_LIMIT = 280;
  localparam int LATENCY = 8;
  localparam int WATCHDOG_CYCLES = 20000;

  // cycles after an asserting reset edge before each output must show the reset
  localparam int RESET_ACT = 4;
  localparam int DENSE_ACT = 12;
  localparam int RING_RESET_ACT = 4;

  // rising edges after a release at which the raw and synchronized resets differ
  localparam int SYNC_STAGES = 2;

  localparam int LOAD_PARTITION = 3;
  localparam logic [8:0] LOAD_INDEX = 9'd37;
  localparam logic [255:0] LOAD_BLOCK = 256'h00A5_0000_3C00_0081_0000_7E00_0012_0000_0000_00FF_4400_0000_0009_0000_5500_C300;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_SCRATCH = 8'h04;
  localparam logic [31:0] IDCODE = 32'h15B0_D001;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #0.25;
    forever #0.5 clk = ~clk;
  end

  initial begin
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // tck stays low until the reset order starts it
  string order = "";
  bit tck_runs = 0;

  initial begin
    #3.11;
    wait (tck_runs);
    forever #10.0 tck = ~tck;
  end

  // ports
  logic rst_n = 1'b1;
  logic load_valid = 1'b0;
  wire load_ready;
  logic [255:0] load_data = '0;
  logic load_fp8 = 1'b0;
  logic [2:0] load_partition = '0;
  logic [8:0] load_index = '0;
  logic load_flush = 1'b0;
  wire [N-1:0] load_pending;
  logic [N-1:0] read_valid = '0;
  logic [9*N-1:0] read_index = '0;
  wire [N-1:0] dense_valid;
  wire [256*N-1:0] dense_data;
  logic scan_enable = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;
  logic ring_rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  logic tms = 1'b0;
  logic tdi = 1'b0;
  wire tdo;

  smb_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_data      (load_data),
    .load_fp8       (load_fp8),
    .load_partition (load_partition),
    .load_index     (load_index),
    .load_flush     (load_flush),
    .load_pending   (load_pending),
    .read_valid     (read_valid),
    .read_index     (read_index),
    .dense_valid    (dense_valid),
    .dense_data     (dense_data),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo)
  );

  // output bookkeeping
  localparam int OUT_LOAD_READY = 0;
  localparam int OUT_LOAD_PENDING = 1;
  localparam int OUT_DENSE_VALID = 2;
  localparam int OUT_DENSE_DATA = 3;
  localparam int OUT_RING_OUT_VALID = 4;
  localparam int OUT_RING_OUT_DATA = 5;
  localparam int OUT_TDO = 6;
  localparam int OUT_TEST_MODE = 7;
  localparam int OUTPUTS = 8;

  function automatic string output_name(int id);
    case (id)
      OUT_LOAD_READY: return "load_ready";
      OUT_LOAD_PENDING: return "load_pending";
      OUT_DENSE_VALID: return "dense_valid";
      OUT_DENSE_DATA: return "dense_data";
      OUT_RING_OUT_VALID: return "ring_out_valid";
      OUT_RING_OUT_DATA: return "ring_out_data";
      OUT_TDO: return "tdo";
      default: return "test_mode";
    endcase
  endfunction

  longint cycle = 0;
  int run_cycles = 2000;
  int samples [OUTPUTS];
  int unknowns [OUTPUTS];
  longint first_unknown [OUTPUTS];
  int traffic_errors = 0;
  int order_errors = 0;

  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));
    for (int id = 0; id < OUTPUTS; id++) begin
      samples[id] = 0;
      unknowns[id] = 0;
      first_unknown[id] = -1;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void sample(int id, bit unknown, string value);
    samples[id]++;
    if (unknown) begin
      if (unknowns[id] == 0) begin
        first_unknown[id] = cycle;
        $display("XSIM UNKNOWN %s = %s at clk cycle %0d (%0t)", output_name(id), value, cycle, $realtime);
      end
      unknowns[id]++;
    end
  endfunction

  function automatic void traffic_fail(string message);
    traffic_errors++;
    $display("XSIM TRAFFIC FAIL clk cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function automatic void order_fail(string message);
    order_errors++;
    $display("XSIM ORDER FAIL %s", message);
  endfunction

  // checks start once each reset has had time to act
  bit core_checked = 0;
  bit dense_checked = 0;
  bit ring_checked = 0;
  bit tap_checked = 0;

  initial begin
    @(negedge rst_n);
    repeat (RESET_ACT) @(posedge clk);
    core_checked = 1;
    repeat (DENSE_ACT - RESET_ACT) @(posedge clk);
    dense_checked = 1;
  end

  initial begin
    @(negedge ring_rst_n);
    repeat (RING_RESET_ACT) @(posedge ring_clk);
    ring_checked = 1;
  end

  // core outputs are launched on rising clk, so they are sampled on falling clk
  // scan_out is not sampled. once the chains are stitched it follows the last flop of each chain, a data
  // register without reset, as dense_data does while dense_valid is low
  always @(negedge clk) begin
    if (core_checked) begin
      sample(OUT_LOAD_READY, $isunknown(load_ready), $sformatf("%b", load_ready));
      sample(OUT_LOAD_PENDING, $isunknown(load_pending), $sformatf("%b", load_pending));
    end
    if (dense_checked) begin
      sample(OUT_DENSE_VALID, $isunknown(dense_valid), $sformatf("%b", dense_valid));
      for (int p = 0; p < N; p++) begin
        if (dense_valid[p] === 1'b1) begin
          sample(OUT_DENSE_DATA, $isunknown(dense_data[256*p +: 256]), $sformatf("partition %0d %h", p, dense_data[256*p +: 256]));
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      sample(OUT_RING_OUT_VALID, $isunknown(ring_out_valid), $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        sample(OUT_RING_OUT_DATA, $isunknown(ring_out_data), $sformatf("%h", ring_out_data));
      end
    end
  end

  // rst_n clears test_mode, which must be known from the release of rst_n on. it is read at the kit buffer,
  // which keeps its instance name in the netlists for case analysis. Before the first low rst_n it holds the
  // TAP's power-up value, which no reset release may depend on: the ring-first order checks the outputs then
  initial begin
    @(negedge rst_n);
    @(posedge rst_n);
    repeat (SYNC_STAGES) begin
      @(posedge clk);
      sample(OUT_TEST_MODE, $isunknown(dut.u_test_mode_buf.Y), $sformatf("%b at the rst_n release", dut.u_test_mode_buf.Y));
    end
  end

  // tdo is launched on falling tck and read on rising tck
  always @(posedge tck) begin
    if (tap_checked) begin
      sample(OUT_TDO, $isunknown(tdo), $sformatf("%b", tdo));
    end
  end

  // tap access
  task automatic tap_clock(logic select, logic data, output logic out);
    @(negedge tck);
    tms = select;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_read_idcode();
    logic out;
    logic [31:0] captured;
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    tap_clock(0, 0, out);
    for (int i = 0; i < 32; i++) begin
      tap_clock(i == 31, 0, out);
      captured[i] = out;
    end
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    if (captured !== IDCODE) traffic_fail($sformatf("IDCODE read %h, expected %h", captured, IDCODE));
  endtask

  // core traffic
  task automatic wait_load_idle(int limit, string what);
    int waited = 0;
    while (load_pending !== '0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        traffic_fail($sformatf("load_pending still %b %0d cycles after %s", load_pending, limit, what));
        return;
      end
    end
  endtask

  task automatic load_block();
    int waited = 0;
    @(negedge clk);
    load_valid = 1'b1;
    load_data = LOAD_BLOCK;
    load_partition = 3'(LOAD_PARTITION);
    load_index = LOAD_INDEX;
    load_flush = 1'b1;
    while (load_ready !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (load_ready !== 1'b1) traffic_fail("load_ready stayed low for 100 cycles");
    @(negedge clk);
    load_valid = 1'b0;
    load_flush = 1'b0;
  endtask

  task automatic read_block();
    bit delivered = 0;
    @(negedge clk);
    read_valid[LOAD_PARTITION] = 1'b1;
    read_index[9*LOAD_PARTITION +: 9] = LOAD_INDEX;
    @(negedge clk);
    read_valid = '0;
    for (int i = 1; i <= LATENCY + 4 && !delivered; i++) begin
      if (dense_valid[LOAD_PARTITION] === 1'b1) begin
        delivered = 1;
        if (dense_data[256*LOAD_PARTITION +: 256] !== LOAD_BLOCK) begin
          traffic_fail($sformatf("read returned %h", dense_data[256*LOAD_PARTITION +: 256]));
        end
      end
      @(negedge clk);
    end
    if (!delivered) traffic_fail("read was not delivered");
  endtask

  task automatic ring_read_status();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 5'd0, 1'b0, 1'b0, REG_STATUS, 32'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (ring_out_valid !== 1'b1 || ring_out_data[47] !== 1'b0 || ring_out_data[39:32] !== REG_STATUS) begin
      traffic_fail($sformatf("no ring response to a STATUS read (valid %b, word %h)", ring_out_valid, ring_out_data));
    end
    else if (ring_out_data[40] !== 1'b0) begin
      traffic_fail("STATUS read answered with an error");
    end
  endtask

  // resets
  bit resets_released = 0;
  bit tap_reset_done = 0;
  realtime release_time = 0;
  realtime tap_reset_time = 0;

  task automatic reset_core();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // in the ring-first order a SCRATCH read for this node is presented at every rising ring_clk edge from the
  // third before the release to the ninth after it, so that a release that is not synchronized shows at
  // ring_out_valid
  task automatic reset_ring();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    for (int edge_count = 0; edge_count < RING_RESET_CYCLES; edge_count++) begin
      if (order == "ring-first" && edge_count == RING_RESET_CYCLES - 3) begin
        ring_in_valid = 1'b1;
        ring_in_data = {1'b1, 5'd0, 1'b0, 1'b0, REG_SCRATCH, 32'd0};
      end
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b1;
    if (order == "ring-first") begin
      repeat (9) @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
  endtask

  // ring-first releases the ring reset before rst_n has ever been low, and applies rst_n after it
  task automatic reset_core_and_ring();
    if (order == "ring-first") begin
      reset_ring();
      repeat (4 * RING_RESET_CYCLES) @(negedge ring_clk);
      reset_core();
    end
    else begin
      fork
        reset_core();
        reset_ring();
      join
    end
    release_time = $realtime;
    resets_released = 1;
  endtask

  task automatic reset_tap();
    @(negedge tck);
    tms = 1'b1;
    repeat (TAP_RESET_EDGES) @(posedge tck);
    tap_reset_time = $realtime;
    @(negedge tck);
    tms = 1'b0;
    tap_checked = 1;
    tap_reset_done = 1;
  endtask

  task automatic core_traffic();
    wait_load_idle(READY_LIMIT, "the rst_n release");
    load_block();
    wait_load_idle(200, "the load");
    read_block();
    ring_read_status();
    $display("XSIM TRAFFIC DONE clk cycle %0d", cycle);
  endtask

  // reset orders
  //   tap-first     tms reset, then rst_n and ring_rst_n
  //   beside        tms reset alongside both resets, Test-Logic-Reset after both releases
  //   resets-first  tck idle until both resets are released, then the tms reset
  //   tck-idle      tck never runs and the tap is never reset
  //   ring-first    tck never runs, ring_rst_n is applied and released before rst_n has been low, then rst_n
  initial begin
    void'($value$plusargs("order=%s", order));
    tck_runs = order == "tap-first" || order == "beside";

    if (order != "tap-first" && order != "beside" && order != "resets-first" && order != "tck-idle" &&
        order != "ring-first") begin
      order_fail($sformatf("unknown reset order '%s'", order));
      finish_run();
    end
    else begin
      $display("XSIM ORDER %s", order);

      fork
        begin
          if (order == "tap-first") wait (tap_reset_done);
          reset_core_and_ring();
          core_traffic();
        end
        begin
          if (order == "resets-first") begin
            wait (resets_released);
            tck_runs = 1;
          end
          if (tck_runs) begin
            reset_tap();
            tap_read_idcode();
          end
        end
      join

      if (order == "beside" && tap_reset_time <= release_time) begin
        order_fail($sformatf("Test-Logic-Reset at %0t, not after the release of both resets at %0t",
                             tap_reset_time, release_time));
      end

      while (cycle < run_cycles) @(negedge clk);
      finish_run();
    end
  end

  initial begin
    #(WATCHDOG_CYCLES * 1.0);
    traffic_fail("watchdog expired");
    finish_run();
  end

  // summary
  function automatic void finish_run();
    int failed = traffic_errors + order_errors;
    for (int id = 0; id < OUTPUTS; id++) begin
      // tdo is a falling-edge tap register without reset and stays unknown while tck is idle
      if (id == OUT_TDO && !tck_runs) begin
        $display("XSIM NOT JUDGED %s (tck idle)", output_name(id));
        continue;
      end
      if (id == OUT_DENSE_DATA || id == OUT_RING_OUT_DATA) begin
        $display("XSIM CHECKED %s samples %0d unknown %0d (only while valid)", output_name(id), samples[id], unknowns[id]);
      end
      else if (id == OUT_TEST_MODE) begin
        $display("XSIM CHECKED %s samples %0d unknown %0d (at the rst_n release)", output_name(id), samples[id], unknowns[id]);
      end
      else begin
        $display("XSIM CHECKED %s samples %0d unknown %0d", output_name(id), samples[id], unknowns[id]);
      end
      if (samples[id] == 0) begin
        $display("XSIM NOT CHECKED %s", output_name(id));
        failed++;
      end
      failed += unknowns[id];
    end
    $display("XSIM CYCLES %0d", cycle);
    if (failed == 0) $display("XSIM RESULT PASS");
    else $display("XSIM RESULT FAIL");
    $finish;
  endfunction

endmodule
