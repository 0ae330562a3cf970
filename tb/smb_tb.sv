`timescale 1ns/1ps

// class methods are compiled once instead of being copied into every caller
class smb_tb_blocks;

  static function logic [255:0] make(logic [31:0] bitmap, int unsigned seed, bit fp8);
    logic [255:0] data = '0;
    int unsigned hash = seed * 32'h9E37_79B1 + 32'h7F4A_7C15;
    for (int j = 0; j < 32; j++) begin
      hash ^= hash << 13;
      hash ^= hash >> 17;
      hash ^= hash << 5;
      if (bitmap[j]) begin
        logic [7:0] value = hash[7:0];
        if (value == 8'h00 || (fp8 && value == 8'h80)) value = 8'h5A;
        data[8*j +: 8] = value;
      end
    end
    return data;
  endfunction

  static function logic [31:0] with_count(int count, int unsigned seed);
    logic [31:0] bitmap = '0;
    int unsigned hash = seed;
    int placed = 0;
    while (placed < count) begin
      hash = hash * 32'd1664525 + 32'd1013904223;
      if (!bitmap[hash[28:24]]) begin
        bitmap[hash[28:24]] = 1'b1;
        placed++;
      end
    end
    return bitmap;
  endfunction

  static function logic [270:0] item(bit bubble, int p, int index, logic [255:0] data, bit fp8, bit flush);
    return {bubble, 3'(p), 9'(index), fp8, flush, data};
  endfunction

endclass

module smb_tb;

  import smb_tb_fault_pkg::*;

  localparam int N = 8;
  localparam int INDEXES = 512;
  localparam int CAPACITY = 16384;
  localparam int LATENCY = 8;
  localparam int READY_LIMIT = 280;
  localparam int MBIST_LIMIT = 3000;

  // cycles after an asserting reset edge before the outputs must show it
  localparam int RESET_ACT = 4;
  localparam int RING_RESET_ACT = 3;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_SCAN_SETUP = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h15B0_D001;
  localparam logic [31:0] FAR_IDCODE = 32'h2A5C_3093;
  localparam logic [31:0] IDENT = 32'h0108_5B0D;

  localparam logic [7:0] REG_IDENT = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_CLEAR = 8'h02;
  localparam logic [7:0] REG_DROPPED_PARTITION = 8'h03;
  localparam logic [7:0] REG_SCRATCH = 8'h04;
  localparam logic [7:0] REG_ERRORS = 8'h10;
  localparam logic [7:0] REG_READS = 8'h20;
  localparam logic [7:0] REG_POINTER = 8'h30;

  // clocks
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // tck stops low, as a tester may leave it at power-up
  bit tck_stopped = 0;

  initial begin
    #3.11;
    forever #10.0 tck = !tck && !tck_stopped;
  end

  // ports
  logic rst_n;
  logic load_valid;
  wire load_ready;
  logic [255:0] load_data;
  logic load_fp8;
  logic [2:0] load_partition;
  logic [8:0] load_index;
  logic load_flush;
  wire [N-1:0] load_pending;
  logic [N-1:0] read_valid;
  logic [9*N-1:0] read_index;
  wire [N-1:0] dense_valid;
  wire [256*N-1:0] dense_data;
  logic scan_enable;
  logic [31:0] scan_in;
  wire [31:0] scan_out;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  logic tms;
  logic tdi;
  wire tdo;
  wire far_tdo;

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

  // second device on the far side of tdo
  smb_tb_jtag_device #(.IDCODE(FAR_IDCODE)) far_device (
    .tck (tck),
    .tms (tms),
    .tdi (tdo),
    .tdo (far_tdo)
  );

  bit chain_mode = 0;
  wire tap_out = chain_mode ? far_tdo : tdo;

  // failure reporting
  int errors = 0;
  int errors_shown = 60;
  longint cycle = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    if (errors <= errors_shown) begin
      $display("BENCH FAIL %s cycle %0d (%0t): %s", test_name, cycle, $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%s cycle %0d: %s", test_name, cycle, message);
  endfunction

  // random numbers
  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = random32();
    return value;
  endfunction


  // a variable bound keeps the simulator from unrolling lane loops at every call
  int lane_count = 32;

  // reference state of every partition
  logic [7:0] store [N][CAPACITY];
  logic [31:0] desc_bitmap [N][INDEXES];
  logic [13:0] desc_base [N][INDEXES];
  int pointer [N];
  bit overflow [N];
  int dropped [N];
  int parity_count [N];
  longint reads_count [N];
  longint reads_ignored [N];
  int clears [N];
  bit model_known [N];

  function automatic int popcount32(logic [31:0] value);
    int count = 0;
    for (int j = 0; j < lane_count; j++) count += int'(value[j]);
    return count;
  endfunction

  function automatic logic [31:0] bitmap_of(logic [255:0] data, bit fp8);
    logic [31:0] bitmap;
    for (int j = 0; j < lane_count; j++) begin
      bitmap[j] = (data[8*j +: 8] != 8'h00) && !(fp8 && data[8*j +: 8] == 8'h80);
    end
    return bitmap;
  endfunction

  function automatic logic [63:0] descriptor_word(logic [31:0] bitmap, logic [13:0] base);
    logic [63:0] word = '0;
    word[31:0] = bitmap;
    word[45:32] = base;
    word[46] = ^{base, bitmap};
    return word;
  endfunction

  function automatic void model_load(int p, int index, logic [255:0] data, bit fp8, bit flush);
    logic [31:0] bitmap = bitmap_of(data, fp8);
    int count = popcount32(bitmap);
    int k = 0;
    if (pointer[p] + count > CAPACITY) begin
      if (dropped[p] < 65535) dropped[p]++;
      overflow[p] = 1;
    end else begin
      for (int j = 0; j < lane_count; j++) begin
        if (bitmap[j]) begin
          store[p][pointer[p] + k] = data[8*j +: 8];
          k++;
        end
      end
      desc_bitmap[p][index] = bitmap;
      desc_base[p][index] = 14'(pointer[p] % CAPACITY);
      pointer[p] += count;
    end
    if (flush && (pointer[p] % 32) != 0) begin
      pointer[p] = (pointer[p] / 32 + 1) * 32;
    end
  endfunction

  function automatic logic [255:0] expand(int p, logic [31:0] bitmap, logic [13:0] base);
    logic [255:0] dense = '0;
    int k = 0;
    for (int j = 0; j < lane_count; j++) begin
      if (bitmap[j]) begin
        dense[8*j +: 8] = store[p][(int'(base) + k) % CAPACITY];
        k++;
      end
    end
    return dense;
  endfunction

  // a fault that targets every descriptor macro is known to the model, one on a single macro is not
  function automatic logic [255:0] model_read(int p, int index, output bit bad_parity);
    logic [63:0] word = descriptor_word(desc_bitmap[p][index], desc_base[p][index]);
    if (fault_kind != FAULT_NONE && fault_macro < 0 && fault_width != 128 && fault_address == index % 256) begin
      word[fault_bit] = faulty_bit(word[fault_bit]);
    end
    bad_parity = ^word[46:0];
    if (bad_parity) return '0;
    return expand(p, word[31:0], word[45:32]);
  endfunction

  function automatic void model_clear(int p);
    pointer[p] = 0;
    overflow[p] = 0;
    dropped[p] = 0;
    parity_count[p] = 0;
    clears[p]++;
    for (int i = 0; i < INDEXES; i++) begin
      desc_bitmap[p][i] = '0;
      desc_base[p][i] = '0;
    end
    model_known[p] = 1;
  endfunction

  function automatic void model_reset();
    for (int p = 0; p < N; p++) begin
      model_clear(p);
      reads_count[p] = 0;
      reads_ignored[p] = 0;
      clears[p] = 0;
    end
  endfunction

  function automatic void model_mbist();
    for (int p = 0; p < N; p++) begin
      pointer[p] = 0;
      overflow[p] = 0;
      for (int i = 0; i < INDEXES; i++) begin
        desc_bitmap[p][i] = '0;
        desc_base[p][i] = '0;
      end
      model_known[p] = 1;
    end
  endfunction

  function automatic logic [255:0] make_block(logic [31:0] bitmap, int unsigned seed, bit fp8);
    return smb_tb_blocks::make(bitmap, seed, fp8);
  endfunction

  function automatic logic [31:0] bitmap_with_count(int count, int unsigned seed);
    return smb_tb_blocks::with_count(count, seed);
  endfunction

  // outputs are sampled in the middle of the cycle, where they are stable
  logic s_load_ready;
  logic [N-1:0] s_load_pending;
  logic [N-1:0] s_dense_valid;
  logic [256*N-1:0] s_dense_data;

  always @(negedge clk) begin
    s_load_ready = load_ready;
    s_load_pending = load_pending;
    s_dense_valid = dense_valid;
    s_dense_data = dense_data;
  end

  typedef enum int {AVAIL, SWEEP, UNSURE} avail_t;

  avail_t avail [N];
  longint unsure_release [N];
  bit monitor_on = 0;
  int rst_low_cycles = 0;
  int rst_high_cycles = 0;
  longint release_cycle = 0;
  bit waiting_ready = 0;
  int ready_time = -1;
  bit ready_seen_since_release = 0;
  logic [N-1:0] loaded_since_release = '0;

  bit req_on [N][16];
  bit req_must [N][16];
  bit req_must_not [N][16];
  bit req_check [N][16];
  bit req_bad_parity [N][16];
  bit req_counted [N][16];
  longint req_cycle [N][16];
  int req_index [N][16];
  logic [255:0] req_expect [N][16];

  logic [255:0] last_dense [N];
  longint delivered_total [N];
  bit pending_expect [N];
  longint accepted_total = 0;
  longint stall_cycles = 0;

  bit mbist_window = 0;
  bit mbist_low_seen = 0;
  longint mbist_low_start = 0;
  int mbist_low_cycles = 0;

  bit measure_latency = 0;
  longint latency_queue [N][$];
  int latency_max [N];
  int latency_min [N];

  initial begin
    for (int p = 0; p < N; p++) begin
      avail[p] = SWEEP;
      unsure_release[p] = -1;
      latency_max[p] = 0;
      latency_min[p] = 1 << 30;
      delivered_total[p] = 0;
      pending_expect[p] = 0;
      for (int s = 0; s < 16; s++) req_on[p][s] = 0;
    end
    model_reset();
  end

  function automatic void mark_unsure(int p);
    avail[p] = UNSURE;
    unsure_release[p] = -1;
  endfunction

  function automatic void release_unsure(int p, longint earliest);
    unsure_release[p] = earliest;
  endfunction

  always @(posedge clk) begin : core_monitor
    int slot;
    int old;
    bit bad;
    logic [255:0] data;

    // reset bookkeeping
    if (!rst_n) begin
      if (rst_low_cycles == 0) begin
        model_reset();
        mbist_window = 0;
        for (int p = 0; p < N; p++) begin
          avail[p] = SWEEP;
          unsure_release[p] = -1;
          pending_expect[p] = 0;
          for (int s = 0; s < 16; s++) begin
            req_must[p][s] = 0;
            req_counted[p][s] = 0;
          end
        end
      end
      rst_low_cycles++;
      rst_high_cycles = 0;
      if (rst_low_cycles >= RESET_ACT) begin
        monitor_on = 1;
        check_writes = 1;
      end
    end else begin
      if (rst_low_cycles > 0) begin
        release_cycle = cycle;
        waiting_ready = 1;
        ready_seen_since_release = 0;
        loaded_since_release = '0;
      end
      rst_low_cycles = 0;
      rst_high_cycles++;
    end

    if (monitor_on) begin
      // outputs while in reset
      if (!rst_n && rst_low_cycles > RESET_ACT) begin
        assert (s_load_ready == 1'b0) else $error("load_ready high during rst_n");
        assert (&s_load_pending) else $error("load_pending %b is not all ones during rst_n", s_load_pending);
        if (rst_low_cycles > RESET_ACT + 1) assert (s_dense_valid == '0) else $error("dense_valid %b during rst_n", s_dense_valid);
      end

      // reset-to-ready time, where a partition that took blocks during its sweep may stay pending for them
      if (rst_n && waiting_ready) begin
        if (s_load_ready) ready_seen_since_release = 1;
        if ((s_load_pending & ~loaded_since_release) == '0 && ready_seen_since_release) begin
          ready_time = int'(cycle - release_cycle - 1);
          waiting_ready = 0;
          if (ready_time > READY_LIMIT) fail($sformatf("reset-to-ready time %0d cycles, limit %0d", ready_time, READY_LIMIT));
        end else if (cycle - release_cycle - 1 == READY_LIMIT + 1) begin
          fail($sformatf("not ready %0d cycles after rst_n rose (load_pending %b, load_ready %b)", READY_LIMIT + 1, s_load_pending, s_load_ready));
        end
      end

      // end of an MBIST run, seen as load_ready rising
      if (mbist_window) begin
        if (!s_load_ready && !mbist_low_seen) begin
          mbist_low_seen = 1;
          mbist_low_start = cycle;
        end
        if (s_load_ready && mbist_low_seen) begin
          mbist_window = 0;
          mbist_low_cycles = int'(cycle - mbist_low_start);
          model_mbist();

          // the read gate may open a cycle or two before load_ready rises, and those reads see the emptied macros
          for (int p = 0; p < N; p++) begin
            for (int s = 0; s < 16; s++) begin
              if (req_on[p][s] && req_cycle[p][s] + 4 >= cycle) req_expect[p][s] = '0;
            end
          end
          for (int p = 0; p < N; p++) begin
            mark_unsure(p);
            release_unsure(p, cycle + 4);
          end
        end
      end

      // availability of each partition
      for (int p = 0; p < N; p++) begin
        if (rst_n && avail[p] == SWEEP && !s_load_pending[p]) begin
          avail[p] = AVAIL;

          // load_pending is registered on its way out, so reads just before it falls may already be served
          for (int s = 0; s < 16; s++) begin
            if (req_on[p][s] && req_cycle[p][s] + 4 >= cycle) begin
              req_must_not[p][s] = 0;
              req_check[p][s] = model_known[p];
            end
          end
        end
        if (rst_n && avail[p] == UNSURE && unsure_release[p] >= 0 && cycle >= unsure_release[p] && !s_load_pending[p]) begin
          avail[p] = AVAIL;
          unsure_release[p] = -1;
        end
      end

      // load_pending rules
      for (int p = 0; p < N; p++) begin
        if (rst_n && pending_expect[p] && !s_load_pending[p]) begin
          fail($sformatf("load_pending[%0d] low in the cycle after a block was accepted", p));
        end
        pending_expect[p] = 0;
        if (rst_n && avail[p] == AVAIL && model_known[p] && !mbist_window && pointer[p] % 32 != 0 && !s_load_pending[p]) begin
          fail($sformatf("load_pending[%0d] low with a partial row pending (pointer %0d)", p, pointer[p]));
        end
      end

      // deliveries and new requests
      slot = int'(cycle % 16);
      old = int'((cycle + 16 - LATENCY) % 16);
      for (int p = 0; p < N; p++) begin
        bit have;
        have = req_on[p][old] && req_cycle[p][old] == cycle - LATENCY;
        data = s_dense_data[256*p +: 256];
        // a block in flight when rst_n fell may still leave in the cycle that the reset acts, as checked above
        if (s_dense_valid[p] && (rst_n || rst_low_cycles > RESET_ACT + 1)) begin
          assert (have) else $error("dense_valid[%0d] without a request %0d cycles earlier", p, LATENCY);
          if (have && req_must_not[p][old]) begin
            fail($sformatf("partition %0d delivered a block for index %0d requested in cycle %0d, when the request must be ignored", p, req_index[p][old], req_cycle[p][old]));
          end
          if (have && req_check[p][old] && data !== req_expect[p][old]) begin
            fail($sformatf("partition %0d index %0d (requested cycle %0d): expected %h seen %h", p, req_index[p][old], req_cycle[p][old], req_expect[p][old], data));
          end
          if (have && req_bad_parity[p][old] && parity_count[p] < 65535) parity_count[p]++;
          if (have && req_counted[p][old]) reads_count[p]++;
          last_dense[p] = data;
          delivered_total[p]++;
          if (measure_latency) begin
            if (latency_queue[p].size() == 0) begin
              fail($sformatf("partition %0d delivered a block with no request outstanding", p));
            end else begin
              int latency;
              latency = int'(cycle - latency_queue[p].pop_front());
              if (latency > latency_max[p]) latency_max[p] = latency;
              if (latency < latency_min[p]) latency_min[p] = latency;
            end
          end
        end else if (have && req_must[p][old]) begin
          fail($sformatf("partition %0d gave no dense_valid for index %0d requested in cycle %0d", p, req_index[p][old], req_cycle[p][old]));
        end else if (have && req_counted[p][old] && !req_must_not[p][old]) begin
          reads_ignored[p]++;
        end

        req_on[p][slot] = read_valid[p];
        if (read_valid[p]) begin
          int index;
          index = int'(read_index[9*p +: 9]);
          req_cycle[p][slot] = cycle;
          req_index[p][slot] = index;
          req_expect[p][slot] = model_read(p, index, bad);
          req_bad_parity[p][slot] = bad;
          req_counted[p][slot] = rst_n;
          if (!rst_n) begin
            req_must[p][slot] = 0;
            req_must_not[p][slot] = rst_low_cycles > RESET_ACT;
            req_check[p][slot] = 0;
          end else if (avail[p] == SWEEP) begin
            req_must[p][slot] = 0;
            req_must_not[p][slot] = !loaded_since_release[p];
            req_check[p][slot] = 0;
          end else begin
            req_must[p][slot] = avail[p] == AVAIL;
            req_must_not[p][slot] = 0;
            req_check[p][slot] = !s_load_pending[p] && model_known[p];
          end
          if (measure_latency) latency_queue[p].push_back(cycle);
        end
      end

      // accepted load blocks
      if (rst_n && load_valid && !s_load_ready) stall_cycles++;
      if (load_valid && s_load_ready) begin
        accepted_total++;
        if (rst_n && int'(load_partition) < N) begin
          model_load(int'(load_partition), int'(load_index), load_data, load_fp8, load_flush);
          pending_expect[load_partition] = 1;
          loaded_since_release[load_partition] = 1'b1;
          if (chase_on[load_partition]) begin
            chase_list[load_partition].push_front(int'(load_index));
            if (chase_list[load_partition].size() > 4) void'(chase_list[load_partition].pop_back());
          end
        end
      end
    end

    cycle++;
  end

  // scan_out is tied low in the RTL and follows the last flop of each chain once the flow has stitched
  // them, so the bench only requires it to be known. the chains are shifted by scripts/scan_shift_sim.py.
  bit scan_out_reported = 0;

  always @(negedge clk) begin
    if (monitor_on && $isunknown(scan_out) && !scan_out_reported) begin
      fail($sformatf("scan_out is %h", scan_out));
      scan_out_reported = 1;
    end
  end

  // port trace for a window of cycles
  longint trace_from = -1;
  longint trace_to = -1;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  always @(posedge clk) begin
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("trace %0d rst_n %b load %b/%b p%0d i%0d f%b pending %b read %b dense %b", cycle, rst_n, load_valid, s_load_ready, load_partition, load_index, load_flush, s_load_pending, read_valid, s_dense_valid);
    end
  end

  // ring node checks
  logic s_ring_out_valid;
  logic [47:0] s_ring_out_data;

  always @(negedge ring_clk) begin
    s_ring_out_valid = ring_out_valid;
    s_ring_out_data = ring_out_data;
  end

  typedef enum int {RING_FREE, RING_DEEP, RING_DISCARD, RING_NORMAL} ring_phase_t;

  bit ring_monitor_on = 0;
  int ring_low_cycles = 0;
  int ring_high_edges = 0;
  bit ring_prev_valid = 0;
  logic [47:0] ring_prev_data;
  ring_phase_t ring_prev_phase = RING_FREE;
  logic [31:0] scratch_model = '0;
  logic [47:0] ring_log [$];

  function automatic bit ring_read_error(logic [7:0] address);
    if (address <= REG_SCRATCH) return 0;
    if (address >= 8'h10 && address <= 8'h3F && address[3:0] < N) return 0;
    return 1;
  endfunction

  function automatic void check_ring_word(logic [47:0] in, logic [47:0] out);
    logic [4:0] hop = in[46:42];
    logic [7:0] address = in[39:32];
    if (in[47] && hop == 0) begin
      if (out[47] != 1'b0 || out[46:42] != 5'd0 || out[41] != in[41] || out[39:32] != address) begin
        fail($sformatf("ring response %h to request %h has wrong kind, hop, write or address", out, in));
        return;
      end
      if (in[41]) begin
        if (out[31:0] != in[31:0]) fail($sformatf("ring write response %h does not return the write data of %h", out, in));
        if (address == REG_SCRATCH && out[40] != 1'b0) fail($sformatf("SCRATCH write answered with an error: %h", out));
        if (address != REG_SCRATCH && address != REG_CLEAR && out[40] != 1'b1) fail($sformatf("write to read-only or unmapped address %h answered without error: %h", address, out));
        if (address == REG_SCRATCH && out[40] == 1'b0) scratch_model = in[31:0];
      end else begin
        if (out[40] != ring_read_error(address)) fail($sformatf("read of address %h answered with error %b: %h", address, out[40], out));
        if (address == REG_IDENT && out[31:0] != IDENT) fail($sformatf("IDENT reads %h, expected %h", out[31:0], IDENT));
        if (address == REG_CLEAR && out[31:0] != 0) fail($sformatf("CLEAR reads %h, expected 0", out[31:0]));
        if (address == REG_SCRATCH && out[31:0] != scratch_model) fail($sformatf("SCRATCH reads %h, expected %h", out[31:0], scratch_model));
        if (address >= 8'h10 && address <= 8'h3F && address[3:0] >= N && out[31:0] != 0) fail($sformatf("read of %h for a partition at or above N returns %h", address, out[31:0]));
      end
    end else if (in[47]) begin
      if (out != {in[47], hop - 5'd1, in[41:0]}) fail($sformatf("forwarded request %h leaves as %h", in, out));
    end else begin
      if (out != in) fail($sformatf("response word %h leaves as %h", in, out));
    end
  endfunction

  always @(posedge ring_clk) begin : ring_monitor
    if (!ring_rst_n) begin
      if (ring_low_cycles == 0) scratch_model = '0;
      ring_low_cycles++;
      ring_high_edges = 0;
      if (ring_low_cycles >= RING_RESET_ACT) ring_monitor_on = 1;
    end else begin
      ring_low_cycles = 0;
      ring_high_edges++;
    end

    if (ring_monitor_on) begin
      case (ring_prev_phase)
        RING_DEEP: assert (!s_ring_out_valid) else $error("ring_out_valid high during ring_rst_n");
        RING_DISCARD: if (s_ring_out_valid) fail($sformatf("ring word %h taken at edge %0d after ring_rst_n rose, before the fourth", ring_prev_data, ring_high_edges - 1));
        RING_NORMAL: begin
          assert (s_ring_out_valid == ring_prev_valid) else $error("ring_out_valid %b one ring cycle after ring_in_valid %b", s_ring_out_valid, ring_prev_valid);
          if (ring_prev_valid && s_ring_out_valid) check_ring_word(ring_prev_data, s_ring_out_data);
        end
        default: ;
      endcase
      if (s_ring_out_valid) ring_log.push_back(s_ring_out_data);
    end

    ring_prev_valid = ring_in_valid;
    ring_prev_data = ring_in_data;
    if (!ring_rst_n) ring_prev_phase = ring_low_cycles > RING_RESET_ACT ? RING_DEEP : RING_FREE;
    else if (ring_high_edges <= 3) ring_prev_phase = RING_DISCARD;
    else ring_prev_phase = RING_NORMAL;
  end

  // tap checks
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, logic select);
    case (state)
      TEST_LOGIC_RESET: return select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return select ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return select ? UPDATE_IR : SHIFT_IR;
      default: return select ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  bit tap_known = 0;
  int tms_high_count = 0;
  tap_state_t tap_state = TEST_LOGIC_RESET;
  realtime last_tck_fall = 0;

  always @(negedge tck) last_tck_fall = $realtime;

  always @(tdo) begin
    if (tap_known) assert ($realtime == last_tck_fall) else $error("tdo changed at %0t, away from a falling tck edge", $realtime);
  end

  bit tap_taken [16][2];

  always @(posedge tck) begin : tap_monitor
    if (tap_known && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b1) begin
      fail($sformatf("tdo is %b outside Shift-IR and Shift-DR (state %s)", tdo, tap_state.name()));
    end
    if (tap_known && tms !== 1'bx) tap_taken[tap_state][tms] = 1;
    tap_state = tap_next(tap_state, tms);
    tms_high_count = tms ? tms_high_count + 1 : 0;
    if (tms_high_count >= 5) begin
      tap_known = 1;
      tap_state = TEST_LOGIC_RESET;
    end
  end

  // consecutive rising tck edges with tms high since rst_n last rose
  int tms_high_after_release = 0;

  always @(posedge tck or negedge rst_n) begin
    if (!rst_n) tms_high_after_release = 0;
    else tms_high_after_release = tms ? tms_high_after_release + 1 : 0;
  end

  // load driver
  typedef struct packed {
    logic bubble;
    logic [2:0] partition;
    logic [8:0] index;
    logic fp8;
    logic flush;
    logic [255:0] data;
  } load_item_t;

  load_item_t load_queue [$];
  bit load_driver_on = 0;
  int queued_for [N];

  always @(negedge clk) begin : load_driver
    if (load_driver_on) begin
      if (load_queue.size() > 0) begin
        load_item_t item;
        item = load_queue[0];
        if (item.bubble) begin
          load_valid = 1'b0;
          void'(load_queue.pop_front());
        end else begin
          load_valid = 1'b1;
          load_partition = item.partition;
          load_index = item.index;
          load_fp8 = item.fp8;
          load_flush = item.flush;
          load_data = item.data;
          if (load_ready) begin
            void'(load_queue.pop_front());
            queued_for[item.partition]--;
          end
        end
      end else begin
        load_valid = 1'b0;
      end
    end
  end

  task automatic push_load(int p, int index, logic [255:0] data, bit fp8 = 0, bit flush = 0);
    load_queue.push_back(smb_tb_blocks::item(0, p, index, data, fp8, flush));
    queued_for[p]++;
  endtask

  task automatic push_bubble(int count = 1);
    load_item_t item = '0;
    item.bubble = 1;
    repeat (count) load_queue.push_back(item);
  endtask

  task automatic wait_loads_sent(int limit = 5000);
    int waited = 0;
    while (load_queue.size() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (load_queue.size() > 0) fail($sformatf("%0d load blocks still not accepted after %0d cycles", load_queue.size(), limit));
    @(negedge clk);
  endtask

  task automatic wait_idle(int limit = 2000);
    int waited = 0;
    wait_loads_sent();
    while ((load_pending != '0 || !load_ready) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (load_pending != '0 || !load_ready) fail($sformatf("load_pending %b load_ready %b still busy %0d cycles after the last block", load_pending, load_ready, limit));
  endtask

  task automatic wait_partition_idle(int p, int limit = 2000);
    int waited = 0;
    while (load_pending[p] && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (load_pending[p]) fail($sformatf("load_pending[%0d] still high after %0d cycles", p, limit));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // read driver
  int read_queue [N][$];
  int read_rate [N];
  int read_list [N][$];
  int read_position [N];
  bit read_driver_on = 0;

  // reads that follow each fall of load_pending with the blocks last accepted for the partition
  bit chase_on [N];
  int chase_list [N][$];

  always @(negedge clk) begin : read_driver
    if (read_driver_on) begin
      for (int p = 0; p < N; p++) begin
        int index;
        index = -1;
        if (read_queue[p].size() > 0) begin
          index = read_queue[p].pop_front();
        end else if (chase_on[p] && !load_pending[p] && chase_list[p].size() > 0) begin
          index = chase_list[p][read_position[p] % chase_list[p].size()];
          read_position[p]++;
        end else if (read_rate[p] > 0 && random_below(100) < read_rate[p]) begin
          if (read_list[p].size() > 0) begin
            index = read_list[p][read_position[p] % read_list[p].size()];
            read_position[p]++;
          end else begin
            index = random_below(INDEXES);
          end
        end
        read_valid[p] = index >= 0;
        if (index >= 0) read_index[9*p +: 9] = 9'(index);
      end
    end
  end

  task automatic stop_reads();
    for (int p = 0; p < N; p++) begin
      read_rate[p] = 0;
      read_queue[p].delete();
      read_list[p].delete();
    end
    @(negedge clk);
    @(negedge clk);
  endtask

  task automatic wait_reads_done();
    bit busy = 1;
    while (busy) begin
      busy = 0;
      for (int p = 0; p < N; p++) if (read_queue[p].size() > 0 || read_rate[p] > 0) busy = 1;
      @(negedge clk);
    end
    repeat (LATENCY + 2) @(negedge clk);
  endtask

  // queue a read of every index of the given partitions, all in parallel
  task automatic read_all(logic [N-1:0] partitions);
    for (int p = 0; p < N; p++) begin
      if (partitions[p]) for (int i = 0; i < INDEXES; i++) read_queue[p].push_back(i);
    end
    wait_reads_done();
  endtask

  task automatic read_capture(int p, int index, output logic [255:0] data, output bit delivered);
    longint earlier_total = delivered_total[p];
    read_queue[p].push_back(index);
    delivered = 0;
    repeat (LATENCY + 4) begin
      @(negedge clk);
      if (delivered_total[p] != earlier_total) begin
        delivered = 1;
        data = last_dense[p];
      end
    end
  endtask

  bit ring_busy = 0;

  // one process does every ring access, so the access code is not copied into each caller
  bit ring_request = 0;
  bit ring_request_write;
  logic [7:0] ring_request_address;
  logic [31:0] ring_request_data;
  bit ring_reply_got;
  bit ring_reply_error;
  logic [31:0] ring_reply_value;

  initial begin : ring_server
    forever begin
      wait (ring_request);
      while (ring_busy) @(negedge ring_clk);
      ring_busy = 1;
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = {1'b1, 5'd0, ring_request_write, 1'b0, ring_request_address, ring_request_data};
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_reply_got = ring_out_valid && !ring_out_data[47] && ring_out_data[39:32] == ring_request_address && ring_out_data[41] == ring_request_write;
      ring_reply_error = ring_out_data[40];
      ring_reply_value = ring_out_data[31:0];
      ring_busy = 0;
      ring_request = 0;
    end
  end

  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data, output bit got, output bit error, output logic [31:0] value);
    while (ring_request) @(negedge ring_clk);
    ring_request_write = write;
    ring_request_address = address;
    ring_request_data = data;
    ring_request = 1;
    wait (!ring_request);
    got = ring_reply_got;
    error = ring_reply_error;
    value = ring_reply_value;
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    bit got;
    bit error;
    ring_access(0, address, '0, got, error, value);
    if (!got) fail($sformatf("no ring response to a read of %h", address));
    else if (error) fail($sformatf("ring read of %h answered with an error", address));
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data, output bit error);
    bit got;
    logic [31:0] value;
    ring_access(1, address, data, got, error, value);
    if (!got) fail($sformatf("no ring response to a write of %h", address));
  endtask

  // snapshot registers can be up to 16 ring cycles old
  task automatic ring_read_settled(logic [7:0] address, output logic [31:0] value);
    repeat (24) @(negedge ring_clk);
    ring_read(address, value);
  endtask

  // register checks also run in one process
  bit check_request = 0;
  int check_partition;
  logic [7:0] check_address;
  logic [31:0] check_expected;
  string check_what;

  initial begin : check_server
    logic [31:0] value;
    forever begin
      wait (check_request);
      if (check_partition < 0) begin
        ring_read_settled(check_address, value);
        if (value !== check_expected) fail($sformatf("%s (register %h) reads %h, expected %h", check_what, check_address, value, check_expected));
      end else begin
        int p;
        p = check_partition;
        ring_read_settled(REG_ERRORS + 8'(p), value);
        if (value[15:0] != 16'(parity_count[p])) fail($sformatf("ERRORS_%0d parity count %0d, expected %0d", p, value[15:0], parity_count[p]));
        if (value[31:16] != 16'(dropped[p])) fail($sformatf("ERRORS_%0d dropped count %0d, expected %0d", p, value[31:16], dropped[p]));
        ring_read(REG_POINTER + 8'(p), value);
        if (value[14:0] != 15'(pointer[p])) fail($sformatf("POINTER_%0d reads %0d, expected %0d", p, value[14:0], pointer[p]));
        // requests that a clear ignored are not counted
        ring_read(REG_READS + 8'(p), value);
        if (value != 32'(reads_count[p])) begin
          fail($sformatf("READS_%0d reads %0d, expected %0d (%0d requests ignored, %0d clears)", p, value, reads_count[p], reads_ignored[p], clears[p]));
        end
        ring_read(REG_STATUS, value);
        if (value[8 + p] != overflow[p]) fail($sformatf("STATUS overflow bit of partition %0d is %b, expected %b", p, value[8 + p], overflow[p]));
      end
      check_request = 0;
    end
  end

  task automatic check_register(logic [7:0] address, logic [31:0] expected, string what);
    while (check_request) @(negedge ring_clk);
    check_partition = -1;
    check_address = address;
    check_expected = expected;
    check_what = what;
    check_request = 1;
    wait (!check_request);
  endtask

  task automatic check_partition_registers(int p);
    while (check_request) @(negedge ring_clk);
    check_partition = p;
    check_request = 1;
    wait (!check_request);
  endtask

  // tap access
  task automatic tap_clock(logic select, logic data, output logic out);
    @(negedge tck);
    tms = select;
    tdi = data;
    @(posedge tck);
    out = tap_out;
  endtask

  task automatic tap_moves(int count, logic [15:0] select);
    logic out;
    for (int i = 0; i < count; i++) tap_clock(select[i], 0, out);
  endtask

  task automatic tap_reset();
    logic out;
    repeat (5) tap_clock(1, 0, out);
    tap_clock(0, 0, out);
  endtask

  bit tap_request = 0;
  bit tap_request_ir;
  int tap_request_length;
  logic [127:0] tap_request_value;
  bit tap_request_stay;
  logic [127:0] tap_reply;

  initial begin : tap_server
    logic out;
    forever begin
      wait (tap_request);
      tap_reply = '0;
      tap_clock(1, 0, out);
      if (tap_request_ir) tap_clock(1, 0, out);
      tap_clock(0, 0, out);
      tap_clock(0, 0, out);
      for (int i = 0; i < tap_request_length; i++) begin
        tap_clock(i == tap_request_length - 1, tap_request_value[i], out);
        tap_reply[i] = out;
      end
      tap_clock(1, 0, out);
      if (!tap_request_stay) tap_clock(0, 0, out);
      tap_request = 0;
    end
  end

  task automatic tap_shift(bit ir, int length, logic [127:0] value, output logic [127:0] captured, input bit stay_in_update = 0);
    while (tap_request) @(negedge tck);
    tap_request_ir = ir;
    tap_request_length = length;
    tap_request_value = value;
    tap_request_stay = stay_in_update;
    tap_request = 1;
    wait (!tap_request);
    captured = tap_reply;
  endtask

  task automatic tap_instruction(logic [3:0] code, output logic [3:0] captured);
    logic [127:0] out;
    tap_shift(1, 4, 128'(code), out);
    captured = out[3:0];
  endtask

  task automatic tap_data(int length, logic [127:0] value, output logic [127:0] captured);
    tap_shift(0, length, value, captured);
  endtask

  // paths from Update-DR of an MBIST start to the state whose falling tck edge starts the run
  localparam int VIA_IDLE = 0;
  localparam int VIA_CAPTURE_DR = 1;
  localparam int VIA_CAPTURE_IR = 2;

  longint start_cycle = 0;
  int start_count = 0;

  // first clk cycle with load_ready low since the last Update-DR of an MBIST start
  longint ready_fall_cycle = -1;

  always @(negedge clk) begin
    if (!load_ready && ready_fall_cycle < 0) ready_fall_cycle = cycle;
  end

  // shift MBIST_CTRL = 1 and stop in Update-DR, watching load_ready from its falling tck edge on
  task automatic tap_mbist_start_to_update(logic next_select);
    logic [3:0] ir;
    logic [127:0] out;
    tap_instruction(IR_MBIST_CTRL, ir);
    tap_shift(0, 1, 128'd1, out, 1);
    @(negedge tck);
    ready_fall_cycle = -1;
    tms = next_select;
    @(posedge tck);
  endtask

  // an MBIST start that goes on from Update-DR along the path, noting the clk cycle of the falling tck
  // edge that starts the run, and back to Run-Test/Idle
  task automatic tap_mbist_start(int path = VIA_IDLE);
    logic bit_out;
    tap_mbist_start_to_update(path != VIA_IDLE);
    if (path == VIA_CAPTURE_IR) tap_clock(1, 0, bit_out);
    if (path != VIA_IDLE) tap_clock(0, 0, bit_out);
    @(negedge tck);
    start_cycle = cycle;
    start_count++;
    tms = path != VIA_IDLE;
    @(posedge tck);
    if (path != VIA_IDLE) begin
      tap_clock(1, 0, bit_out);
      tap_clock(0, 0, bit_out);
    end
  endtask

  // load_ready must fall within 10 clk cycles of the edge that starts the run, and not before it
  task automatic check_start_time(string path_name);
    int delay = int'(ready_fall_cycle - start_cycle);
    if (ready_fall_cycle < 0) fail($sformatf("load_ready never fell after an MBIST start through %s", path_name));
    else if (delay < 1 || delay > 10) begin
      fail($sformatf("load_ready fell %0d clk cycles after the falling tck edge in %s that starts the run, expected 1 to 10", delay, path_name));
    end
  endtask

  task automatic read_mbist_status(output logic [49:0] status);
    logic [3:0] ir;
    logic [127:0] out;
    tap_instruction(IR_MBIST_STATUS, ir);
    tap_data(50, '0, out);
    status = out[49:0];
  endtask

  task automatic read_idcode(output logic [31:0] id);
    logic [3:0] ir;
    logic [127:0] out;
    tap_instruction(IR_IDCODE, ir);
    tap_data(32, '0, out);
    id = out[31:0];
  endtask

  // inputs with random values, as before reset
  task automatic scramble_inputs();
    load_valid = 1'(random32());
    load_data = random256();
    load_fp8 = 1'(random32());
    load_partition = 3'(random32());
    load_index = 9'(random32());
    load_flush = 1'(random32());
    read_valid = N'(random32());
    for (int p = 0; p < N; p++) read_index[9*p +: 9] = 9'(random32());
    ring_in_valid = 1'(random32());
    ring_in_data = {random32(), random32()};
    tms = 1'(random32());
    tdi = 1'(random32());
  endtask

  task automatic quiet_inputs();
    load_valid = 1'b0;
    load_flush = 1'b0;
    load_fp8 = 1'b0;
    read_valid = '0;
    ring_in_valid = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (waiting_ready || rst_low_cycles > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 4 * READY_LIMIT) begin
        fail("block never became ready after rst_n");
        return;
      end
    end
  endtask

  // random state on every input, then all three resets, with tms held high across the release of rst_n
  // because only the five tms-high edges after the release give the TAP core access
  task automatic power_on();
    logic out;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    load_driver_on = 0;
    read_driver_on = 0;
    repeat (40) begin
      @(negedge clk);
      scramble_inputs();
    end
    @(negedge clk);
    quiet_inputs();
    repeat (5) tap_clock(1, 0, out);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    load_driver_on = 1;
    read_driver_on = 1;
    tap_reset();
    wait_ready();
    note($sformatf("ready %0d cycles after rst_n", ready_time));
  endtask

  // sustained mixed workload
  task automatic test_workload();
    localparam int PRELOAD = 64;
    localparam int WINDOW = 2000;
    localparam int LOADED = 400;
    int readers [4] = '{0, 2, 4, 6};
    int loaders [4] = '{1, 3, 5, 7};
    longint delivered_before [N];
    longint window_bytes = 0;
    int largest = 0;
    real bytes_per_cycle;

    power_on();

    // alternating-bitmap blocks on the reading partitions
    foreach (readers[r]) begin
      for (int i = 0; i < PRELOAD; i++) begin
        logic [31:0] bitmap = i[0] ? 32'hAAAA_AAAA : 32'h5555_5555;
        push_load(readers[r], i, make_block(bitmap, 1000 * readers[r] + i, 0), 0, i == PRELOAD - 1);
      end
    end
    wait_idle();

    // reads every cycle on every other partition while the others are loaded in turn
    measure_latency = 1;
    foreach (readers[r]) begin
      for (int i = 0; i < PRELOAD; i++) read_list[readers[r]].push_back(i);
      read_rate[readers[r]] = 100;
    end
    foreach (loaders[l]) begin
      for (int i = 0; i < LOADED; i++) begin
        logic [31:0] bitmap = i[0] ? 32'h5555_5555 : 32'hAAAA_AAAA;
        push_load(loaders[l], i, make_block(bitmap, 7000 * loaders[l] + i, 0), 0, i == LOADED - 1);
      end
    end
    wait_cycles(LATENCY + 8);
    foreach (readers[r]) delivered_before[readers[r]] = delivered_total[readers[r]];
    wait_cycles(WINDOW);
    foreach (readers[r]) window_bytes += 32 * (delivered_total[readers[r]] - delivered_before[readers[r]]);
    bytes_per_cycle = real'(window_bytes) / real'(WINDOW * 4);
    stop_reads();
    wait_reads_done();
    wait_idle();

    // the blocks loaded during the window, also timing the other partitions
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < LOADED; i++) read_queue[loaders[l]].push_back(i);
    end
    wait_reads_done();
    measure_latency = 0;

    for (int p = 0; p < N; p++) begin
      if (latency_min[p] != LATENCY || latency_max[p] != LATENCY) begin
        fail($sformatf("partition %0d read latency from %0d to %0d cycles, expected %0d", p, latency_min[p], latency_max[p], LATENCY));
      end
      if (latency_max[p] > largest) largest = latency_max[p];
    end
    $display("FIGURE read_bytes_per_cycle_per_partition %0.2f", bytes_per_cycle);
    $display("FIGURE read_latency_cycles %0d", largest);
    if (bytes_per_cycle < 32.0) fail($sformatf("read bandwidth %0.2f bytes per cycle per partition, expected 32", bytes_per_cycle));
    foreach (loaders[l]) check_partition_registers(loaders[l]);
  endtask

  // load rules
  logic [267:0] case_stream [0:1023];
  logic [255:0] case_expect [0:511];
  logic [31:0] case_summary [0:3];

  task automatic test_loads();
    localparam int CASE_PARTITION = 3;
    int entries = 0;
    int mismatches = 0;
    int ready_low = 0;
    bit bad;

    power_on();

    // generated stream: zero rules, every byte count, straddling rows, flushes
    for (int i = 0; i < 1024; i++) case_stream[i] = '0;
    $readmemh("tests/cases/loads_stream.memh", case_stream);
    $readmemh("tests/cases/loads_expect.memh", case_expect);
    $readmemh("tests/cases/loads_summary.memh", case_summary);
    while (entries < 1024 && case_stream[entries][267]) begin
      logic [267:0] entry = case_stream[entries];
      push_load(CASE_PARTITION, int'(entry[264:256]), entry[255:0], entry[265], entry[266]);
      entries++;
    end
    if (entries == 0 || entries != int'(case_summary[0])) fail($sformatf("loads_stream.memh holds %0d entries, loads_summary.memh says %0d", entries, case_summary[0]));
    wait_idle();
    for (int i = 0; i < INDEXES; i++) begin
      if (model_read(CASE_PARTITION, i, bad) !== case_expect[i]) mismatches++;
    end
    if (mismatches != 0) fail($sformatf("bench model and loads_expect.memh disagree on %0d indexes", mismatches));
    if (pointer[CASE_PARTITION] != int'(case_summary[1])) fail($sformatf("bench model pointer %0d, loads_summary.memh says %0d", pointer[CASE_PARTITION], case_summary[1]));
    read_all(1 << CASE_PARTITION);
    for (int i = 0; i < INDEXES; i++) begin
      logic [255:0] data;
      bit delivered;
      if (i % 37 == 0) begin
        read_capture(CASE_PARTITION, i, data, delivered);
        if (!delivered || data !== case_expect[i]) fail($sformatf("index %0d of the generated case reads %h, expected %h", i, data, case_expect[i]));
      end
    end
    check_partition_registers(CASE_PARTITION);
    note($sformatf("generated case: %0d blocks, pointer %0d", entries, pointer[CASE_PARTITION]));

    // flush on a row boundary writes nothing, a partial row keeps load_pending up
    push_load(4, 0, make_block(32'hFFFF_FFFF, 1, 0), 0, 1);
    wait_idle();
    push_load(4, 1, '0, 0, 1);
    wait_idle();
    check_register(REG_POINTER + 4, 32, "pointer after a flush on a row boundary");
    push_load(4, 2, make_block(bitmap_with_count(10, 3), 2, 0), 0, 0);
    wait_loads_sent();
    wait_cycles(200);
    if (!load_pending[4]) fail("load_pending[4] fell with a partial row of 10 bytes not flushed");
    push_load(4, 3, '0, 0, 1);
    wait_idle();
    check_register(REG_POINTER + 4, 64, "pointer after flushing a 10-byte partial row");
    read_all(1 << 4);

    // exactly 16,384 bytes, then one block over
    for (int i = 0; i < INDEXES; i++) push_load(6, i, make_block(32'hFFFF_FFFF, 600 + i, 0), 0, 0);
    wait_idle();
    check_partition_registers(6);
    if (pointer[6] != CAPACITY || dropped[6] != 0) fail("bench model does not hold 16384 bytes without a drop");
    push_load(6, 0, make_block(32'hFFFF_FFFF, 9, 0), 0, 1);
    wait_loads_sent();
    wait_idle();
    if (dropped[6] != 1) fail("bench model did not drop the block over 16384 bytes");
    check_partition_registers(6);
    read_all(1 << 6);

    // a dropped block's flush still writes the partial row
    for (int i = 0; i < 511; i++) push_load(5, i, make_block(32'hFFFF_FFFF, 5000 + i, 0), 0, 0);
    push_load(5, 511, make_block(bitmap_with_count(27, 11), 5511, 0), 0, 0);
    wait_loads_sent();
    wait_cycles(100);
    if (!load_pending[5]) fail("load_pending[5] fell with 27 bytes of the last row not flushed");
    fork
      begin
        wait_cycles(1);
        for (int i = 0; i < 12; i++) begin
          @(negedge clk);
          if (!load_ready) ready_low++;
        end
      end
      begin
        push_load(5, 5, make_block(bitmap_with_count(10, 12), 5905, 0), 0, 1);
        push_load(5, 6, make_block(bitmap_with_count(1, 13), 5906, 0), 0, 0);
        push_load(5, 7, '0, 0, 0);
        wait_loads_sent();
      end
    join
    if (ready_low != 0) fail($sformatf("load_ready fell in %0d cycles while blocks over 16384 bytes were dropped", ready_low));
    wait_idle();
    if (pointer[5] != CAPACITY || dropped[5] != 2) fail($sformatf("bench model pointer %0d dropped %0d after the overflow blocks", pointer[5], dropped[5]));
    check_partition_registers(5);
    read_all(1 << 5);

    // clear through the ring, then a smaller reload
    ring_clear(6);
    check_partition_registers(6);
    read_all(1 << 6);
    for (int i = 0; i < 20; i++) push_load(6, i, make_block(bitmap_with_count(i + 5, i), 6600 + i, i[0]), i[0], i == 19);
    wait_idle();
    read_all(1 << 6);
    check_partition_registers(6);

    // every partition filled to exactly 16,384 bytes, then a dropped block and an empty one,
    // neither of which may write a row, so the first rows must still read back
    for (int p = 0; p < N; p++) ring_clear(p);
    for (int i = 0; i < INDEXES; i++) begin
      for (int p = 0; p < N; p++) push_load(p, i, make_block(32'hFFFF_FFFF, 20000 + 512 * p + i, 0), 0, 0);
    end
    for (int p = 0; p < N; p++) begin
      push_load(p, 17, make_block(bitmap_with_count(1 + 4 * p, p), 25000 + p, 0), 0, 0);
      push_load(p, 18, '0, 0, p[0]);
    end
    wait_idle(6000);
    read_all('1);
    for (int p = 0; p < N; p++) begin
      if (pointer[p] != CAPACITY || dropped[p] != 1) fail($sformatf("bench model of partition %0d holds pointer %0d and %0d drops", p, pointer[p], dropped[p]));
      check_partition_registers(p);
    end

    // load_partition has three bits and N is 8, so no block can name a missing partition
    check_register(REG_DROPPED_PARTITION, 0, "DROPPED_PARTITION");
  endtask

  // CLEAR of one partition, waiting for its sweep
  task automatic ring_clear(int p, bit expect_error = 0);
    bit error;
    mark_unsure(p);
    model_known[p] = 0;
    ring_write(REG_CLEAR, 32'(1) << p, error);
    if (error != expect_error) fail($sformatf("CLEAR of partition %0d answered with error %b", p, error));
    if (!error) model_clear(p);

    // reads between the response and the start of the sweep can still see the old blocks
    model_known[p] = 0;
    release_unsure(p, cycle + 256);
    if ($test$plusargs("trace_clears")) note($sformatf("CLEAR of partition %0d answered", p));
    wait_available(p);
    model_known[p] = 1;
    if ($test$plusargs("trace_clears")) note($sformatf("partition %0d available after its clear", p));
  endtask

  task automatic wait_available(int p, int limit = 2000);
    int waited = 0;
    while (avail[p] != AVAIL && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (avail[p] != AVAIL) fail($sformatf("partition %0d not available %0d cycles after its clear or reset (load_pending %b)", p, limit, load_pending));
    @(negedge clk);
  endtask

  // reads against writes on one partition
  task automatic test_arbitration();
    localparam int TARGET = 2;
    int empty_read_done = -1;
    int fell_at = -1;
    int recovered = -1;
    longint stalls;
    logic [255:0] data;
    bit delivered;

    power_on();

    // a read of an empty block enables no data macro, so row writes pass under reads in every cycle
    for (int p = 0; p < N; p++) begin
      read_list[p].push_back(INDEXES - 1);
      read_rate[p] = 100;
    end
    wait_cycles(LATENCY);
    for (int i = 0; i < 16; i++) begin
      for (int p = 0; p < N; p++) push_load(p, i, make_block(32'hFFFF_FFFF, 500 + 16 * p + i, 0), 0, 0);
    end
    for (int waited = 0; waited < 400 && empty_read_done < 0; waited++) begin
      @(negedge clk);
      if (load_queue.size() == 0 && load_pending == '0) empty_read_done = waited;
    end
    if (empty_read_done < 0) fail($sformatf("%0d blocks not accepted and load_pending %b after 400 cycles of reads of empty blocks", load_queue.size(), load_pending));
    else note($sformatf("128 blocks written in %0d cycles under reads of empty blocks", empty_read_done));
    stop_reads();
    wait_reads_done();
    wait_idle();
    read_all('1);

    // blocks that straddle two rows, so back-to-back reads keep both banks busy
    push_load(TARGET, 300, make_block(bitmap_with_count(16, 1), 1, 0), 0, 0);
    for (int i = 0; i < 16; i++) push_load(TARGET, 100 + i, make_block(32'hFFFF_FFFF, 100 + i, 0), 0, i == 15);
    push_load(4, 0, make_block(32'h0F0F_0F0F, 4, 0), 0, 1);
    wait_idle();
    read_all(1 << TARGET);

    // reads every cycle, then a bulk load into the same partition
    for (int i = 0; i < 16; i++) read_list[TARGET].push_back(100 + i);
    read_rate[TARGET] = 100;
    wait_cycles(20);
    for (int i = 0; i < 200; i++) begin
      push_load(TARGET, i, make_block(32'hFFFF_FFFF, 2000 + i, 0), 0, i == 199);
    end
    for (int waited = 0; waited < 600 && fell_at < 0; waited++) begin
      @(negedge clk);
      if (!load_ready) fell_at = waited;
    end
    if (fell_at < 0) fail("load_ready never fell while partition 2 was read in every cycle");
    else note($sformatf("load_ready fell %0d cycles after the load started, %0d blocks waiting", fell_at, load_queue.size()));

    // the stall holds the port for every partition
    push_load(4, 1, make_block(32'hFFFF_0000, 41, 0), 0, 1);
    wait_cycles(100);
    if (load_ready) fail("load_ready recovered while every read of partition 2 still used all its macros");
    if (!load_pending[TARGET]) fail("load_pending[2] low with blocks waiting");

    // read-idle cycles let the writes through
    read_rate[TARGET] = 50;
    for (int waited = 0; waited < 4000 && recovered < 0; waited++) begin
      @(negedge clk);
      if (load_queue.size() == 0 && !load_pending[TARGET]) recovered = waited;
    end
    if (recovered < 0) fail($sformatf("partition 2 still pending with reads on half the cycles (%0d blocks not sent)", load_queue.size()));
    else note($sformatf("load and writes finished %0d cycles after the reads paused", recovered));

    // from the cycle load_pending falls every read returns the new blocks
    read_list[TARGET].delete();
    for (int i = 0; i < 200; i++) read_list[TARGET].push_back(i);
    read_rate[TARGET] = 100;
    wait_cycles(400);
    stop_reads();
    wait_reads_done();
    wait_idle();
    read_all((1 << TARGET) | (1 << 4));

    // a partial row keeps load_pending high until a later block fills it
    push_load(TARGET, 400, make_block(bitmap_with_count(20, 5), 401, 0), 0, 0);
    wait_loads_sent();
    for (int i = 0; i < 50; i++) begin
      read_capture(TARGET, 400, data, delivered);
      if (!delivered) fail("read of partition 2 during load_pending gave no dense_valid");
    end
    if (!load_pending[TARGET]) fail("load_pending[2] fell with 20 bytes in a partial row");
    push_load(TARGET, 401, make_block(bitmap_with_count(12, 6), 402, 0), 0, 0);
    wait_idle();
    read_all(1 << TARGET);
    check_partition_registers(TARGET);
    check_partition_registers(4);

    // repeated stalls on partition 2 with blocks for the others queued behind it in the top, each of
    // which is read in the cycle after its load_pending falls
    push_load(TARGET, 119, make_block(bitmap_with_count(16, 7), 119, 0), 0, 0);
    for (int i = 0; i < 16; i++) push_load(TARGET, 120 + i, make_block(32'hFFFF_FFFF, 120 + i, 0), 0, i == 15);
    wait_idle();
    for (int p = 0; p < N; p++) chase_on[p] = p != TARGET;
    read_list[TARGET].delete();
    for (int i = 0; i < 16; i++) read_list[TARGET].push_back(120 + i);
    stalls = stall_cycles;
    for (int round = 0; round < 12; round++) begin
      int blocks = 40 + random_below(40);
      read_rate[TARGET] = 100;
      for (int i = 0; i < blocks; i++) begin
        int p = random_below(3) == 0 ? TARGET : random_below(N);
        int index = p == TARGET ? 300 + random_below(200) : random_below(INDEXES);
        push_load(p, index, make_block(bitmap_with_count(1 + random_below(32), round * 100 + i), 3000 + round * 100 + i, 0), 0, random_below(4) == 0);
      end
      wait_cycles(150 + random_below(100));
      read_rate[TARGET] = 0;
      wait_cycles(20 + random_below(60));
    end
    read_rate[TARGET] = 0;
    for (int p = 0; p < N; p++) push_load(p, 511, '0, 0, 1);
    wait_idle(4000);
    for (int p = 0; p < N; p++) chase_on[p] = 0;
    note($sformatf("load port stalled in %0d cycles while partition 2 was read", stall_cycles - stalls));
    if (stall_cycles - stalls < 500) fail($sformatf("load port stalled in only %0d cycles, too few to queue blocks in the top", stall_cycles - stalls));
    stop_reads();
    wait_reads_done();
    read_all('1);
    for (int p = 0; p < N; p++) check_partition_registers(p);

    // a block for one partition offered behind a growing number of blocks for a stalled one, so
    // that it comes to rest in each stage of the top's load path in turn. the stalled partition
    // gets empty blocks, which its waiting descriptor writes alone hold back.
    push_load(6, 119, make_block(bitmap_with_count(16, 8), 6119, 0), 0, 0);
    for (int i = 0; i < 16; i++) push_load(6, 120 + i, make_block(32'hFFFF_FFFF, 6120 + i, 0), 0, i == 15);
    wait_idle();
    for (int p = 0; p < N; p++) begin
      int stalled = p == TARGET ? 6 : TARGET;
      int behind = 0;
      bit accepted = 1;
      read_list[stalled].delete();
      for (int i = 0; i < 16; i++) read_list[stalled].push_back(120 + i);
      while (accepted && behind < 24) begin
        int index = 200 + behind;
        behind++;
        read_rate[stalled] = 100;
        wait_cycles(12);
        for (int i = 0; i < behind; i++) push_load(stalled, 140 + i, '0, 0, 0);
        wait_cycles(behind + 20);

        // the block is read in every cycle in which load_pending of its partition is low
        chase_list[p].delete();
        chase_on[p] = 1;
        push_load(p, index, make_block(bitmap_with_count(1 + (behind + p) % 32, behind), 9000 + 64 * p + behind, 0), 0, 1);
        accepted = 0;
        for (int waited = 0; waited < 30 && !accepted; waited++) begin
          @(negedge clk);
          accepted = queued_for[p] == 0;
        end
        wait_cycles(30);
        read_rate[stalled] = 0;
        wait_idle();
        wait_cycles(LATENCY + 4);
        chase_on[p] = 0;
        read_capture(p, index, data, delivered);
      end
      if (p == 0) note($sformatf("a block for another partition was accepted behind up to %0d blocks of the stalled partition", behind - 1));
    end
    stop_reads();
    wait_reads_done();
  endtask

  // descriptor parity
  localparam int SATURATION_BLOCKS = 65600;

  task automatic test_parity();
    int bits [7] = '{0, 13, 31, 32, 40, 45, 46};
    logic [255:0] data;
    bit delivered;

    power_on();
    push_load(1, 3, make_block(32'h00FF_F00F, 3, 0), 0, 0);
    push_load(1, 259, make_block(32'h8000_0001, 259, 0), 0, 0);
    push_load(1, 4, make_block(32'hFFFF_FFFF, 4, 0), 0, 1);
    push_load(2, 3, make_block(32'h1234_5678, 23, 0), 0, 1);
    wait_idle();
    read_all(6);

    foreach (bits[b]) begin
      fault_macro = -1;
      fault_width = 64;
      fault_address = 3;
      fault_bit = bits[b];
      fault_kind = FAULT_FLIP;
      read_capture(1, 3, data, delivered);
      if (!delivered || data !== '0) fail($sformatf("descriptor bit %0d flipped: index 3 reads %h with dense_valid %b, expected an all-zero block", bits[b], data, delivered));
      read_capture(1, 259, data, delivered);
      read_capture(2, 3, data, delivered);
      read_capture(1, 4, data, delivered);
      fault_kind = FAULT_NONE;
      check_partition_registers(1);
      check_partition_registers(2);
    end
    note($sformatf("parity counts %0d and %0d", parity_count[1], parity_count[2]));
    if (parity_count[1] != 2 * $size(bits)) fail("bench model lost a parity count");

    // a good read afterwards counts nothing, a clear resets the count
    read_all(6);
    check_partition_registers(1);
    ring_clear(1);
    check_partition_registers(1);

    // both counters past 65535, with a bad descriptor read on every partition in every cycle and
    // one-byte blocks offered to a full partition 6 in every cycle
    for (int i = 0; i < INDEXES; i++) push_load(6, i, make_block(32'hFFFF_FFFF, 6000 + i, 0), 0, 0);
    wait_idle();
    fault_macro = -1;
    fault_width = 64;
    fault_address = 7;
    fault_bit = 40;
    fault_kind = FAULT_FLIP;
    for (int p = 0; p < N; p++) begin
      read_list[p].push_back(7);
      read_rate[p] = 100;
    end
    for (int i = 0; i < SATURATION_BLOCKS; i++) begin
      while (load_queue.size() >= 64) @(negedge clk);
      push_load(6, 1 + i % 500, make_block(32'h0000_0100, i, 0), 0, 0);
    end
    wait_loads_sent(200);
    while (parity_count[0] < 65535 || delivered_total[0] < SATURATION_BLOCKS + 600) @(negedge clk);
    stop_reads();
    wait_reads_done();
    fault_kind = FAULT_NONE;
    wait_idle();
    for (int p = 0; p < N; p++) begin
      if (parity_count[p] != 65535) fail($sformatf("bench model parity count of partition %0d is %0d, expected 65535", p, parity_count[p]));
      check_partition_registers(p);
    end
    if (dropped[6] != 65535) fail($sformatf("bench model dropped count %0d, expected 65535", dropped[6]));
    note($sformatf("saturation: %0d reads of partition 0, %0d blocks dropped by partition 6", reads_count[0], SATURATION_BLOCKS));
  endtask

  function automatic logic [47:0] ring_word(bit request, int hop, bit write, bit error, logic [7:0] address, logic [31:0] data);
    return {request, 5'(hop), write, error, address, data};
  endfunction

  // register ring node
  task automatic test_ring();
    logic [47:0] words [$];
    logic [47:0] expected [$];
    logic [31:0] value;
    bit got;
    bit error;
    int first;

    power_on();

    // pass-through, responses and idle cycles in consecutive ring cycles
    words.push_back(ring_word(1, 1, 1, 0, REG_SCRATCH, 32'hDEAD_BEEF));
    words.push_back('0);
    words.push_back(ring_word(1, 31, 0, 0, REG_IDENT, 32'h0));
    words.push_back(ring_word(0, 0, 0, 0, REG_STATUS, 32'h1357_9BDF));
    words.push_back(ring_word(0, 7, 1, 1, 8'hFF, 32'hFFFF_FFFF));
    words.push_back(ring_word(1, 0, 0, 0, REG_IDENT, 32'h0));
    words.push_back(ring_word(1, 0, 1, 0, REG_SCRATCH, 32'hCAFE_F00D));
    words.push_back(ring_word(1, 0, 0, 0, REG_SCRATCH, 32'h0));
    words.push_back('0);
    words.push_back('0);
    words.push_back(ring_word(1, 2, 0, 0, 8'h55, 32'h0));
    words.push_back(ring_word(0, 31, 1, 0, REG_CLEAR, 32'hFF));
    words.push_back(ring_word(1, 16, 1, 0, REG_CLEAR, 32'hFF));
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1;
    @(negedge ring_clk);
    first = ring_log.size();
    foreach (words[i]) begin
      ring_in_valid = words[i] != '0;
      ring_in_data = words[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_busy = 0;
    if (ring_log.size() - first != 10) fail($sformatf("%0d ring words came out for 10 sent", ring_log.size() - first));
    else begin
      if (ring_log[first] != ring_word(1, 0, 1, 0, REG_SCRATCH, 32'hDEAD_BEEF)) fail($sformatf("hop 1 request leaves as %h", ring_log[first]));
      if (ring_log[first + 1] != ring_word(1, 30, 0, 0, REG_IDENT, 32'h0)) fail($sformatf("hop 31 request leaves as %h", ring_log[first + 1]));
      if (ring_log[first + 4] != ring_word(0, 0, 0, 0, REG_IDENT, IDENT)) fail($sformatf("IDENT response %h", ring_log[first + 4]));
      if (ring_log[first + 6] != ring_word(0, 0, 0, 0, REG_SCRATCH, 32'hCAFE_F00D)) fail($sformatf("SCRATCH read after write %h", ring_log[first + 6]));
    end

    // every register
    check_register(REG_IDENT, IDENT, "IDENT");
    ring_read_settled(REG_STATUS, value);
    if (value !== 32'h0000_00FF) fail($sformatf("STATUS reads %h after reset, expected 000000ff", value));
    check_register(REG_CLEAR, 0, "CLEAR");
    check_register(REG_DROPPED_PARTITION, 0, "DROPPED_PARTITION");
    foreach (words[i]) begin
      logic [31:0] pattern = {random32()};
      ring_write(REG_SCRATCH, pattern, error);
      ring_read(REG_SCRATCH, value);
    end
    for (int p = 0; p < N; p++) begin
      for (int i = 0; i <= p; i++) push_load(p, i, make_block(bitmap_with_count(p + 3, i), 100 * p + i, 0), 0, i == p);
      for (int i = 0; i < 3 * p + 1; i++) read_queue[p].push_back(i % (p + 1));
    end
    wait_idle();
    wait_reads_done();
    for (int p = 0; p < N; p++) check_partition_registers(p);

    // load_pending and ready bits of STATUS
    push_load(5, 20, make_block(bitmap_with_count(7, 3), 5, 0), 0, 0);
    wait_loads_sent();
    ring_read_settled(REG_STATUS, value);
    if (value[23:16] != 8'h20 || value[7:0] != 8'hFF) fail($sformatf("STATUS reads %h with a partial row in partition 5, expected 002000ff", value));
    push_load(5, 21, '0, 0, 1);
    wait_idle();
    ring_read_settled(REG_STATUS, value);
    if (value != 32'h0000_00FF) fail($sformatf("STATUS reads %h after the flush", value));

    // error responses
    for (int a = 0; a < 256; a++) begin
      if (ring_read_error(8'(a))) begin
        ring_access(0, 8'(a), 32'h0, got, error, value);
        if (!got || !error) fail($sformatf("read of address %h: response %b error %b", a, got, error));
      end
    end
    foreach (words[i]) begin
      logic [7:0] address [7] = '{REG_IDENT, REG_STATUS, REG_DROPPED_PARTITION, REG_ERRORS + 2, REG_READS + 7, REG_POINTER + 1, 8'h18};
      if (i < 7) begin
        ring_write(address[i], 32'h5A5A_A5A5, error);
        if (!error) fail($sformatf("write to read-only address %h answered without error", address[i]));
      end
    end
    check_register(REG_IDENT, IDENT, "IDENT after a write attempt");
    for (int p = 0; p < N; p++) check_partition_registers(p);

    // two CLEAR writes in a row: the second is either refused or performed
    push_load(1, 0, make_block(32'hFFFF_FFFF, 91, 0), 0, 1);
    push_load(2, 0, make_block(32'hFFFF_FFFF, 92, 0), 0, 1);
    wait_idle();
    begin
      bit first_error;
      bit second_error;
      mark_unsure(1);
      mark_unsure(2);
      model_known[1] = 0;
      model_known[2] = 0;
      while (ring_busy) @(negedge ring_clk);
      ring_busy = 1;
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = ring_word(1, 0, 1, 0, REG_CLEAR, 32'h2);
      @(negedge ring_clk);
      ring_in_data = ring_word(1, 0, 1, 0, REG_CLEAR, 32'h4);
      first_error = ring_out_data[40];
      if (!ring_out_valid) fail("no response to the first CLEAR");
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      second_error = ring_out_data[40];
      if (!ring_out_valid) fail("no response to the second CLEAR");
      ring_busy = 0;
      if (first_error) fail("first CLEAR answered with an error");
      model_clear(1);
      if (!second_error) model_clear(2);
      else model_known[2] = 1;
      release_unsure(1, cycle + 256);
      release_unsure(2, cycle + 256);
      wait_available(1);
      wait_available(2);
      note($sformatf("CLEAR one ring cycle after another answered with error %b", second_error));
      read_all(6);
    end

    // CLEAR while the core is in reset
    push_load(0, 0, make_block(32'h0000_FFFF, 80, 0), 0, 1);
    wait_idle();
    @(negedge clk);
    rst_n = 1'b0;
    for (int waited = 0; waited < 100; waited++) begin
      ring_read(REG_STATUS, value);
      if (value[24]) break;
    end
    if (!value[24]) fail("STATUS bit 24 never set during rst_n");
    ring_write(REG_CLEAR, 32'h1, error);
    if (!error) fail("CLEAR during rst_n answered without error");
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    push_load(0, 0, make_block(32'hFFFF_0000, 81, 0), 0, 1);
    wait_idle();
    wait_cycles(400);
    read_all(1);

    // snapshot registers after a ring reset, with the core changed while the ring was in reset
    ring_write(REG_SCRATCH, 32'h1234_5678, error);
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    for (int i = 0; i < 9; i++) push_load(3, 40 + i, make_block(bitmap_with_count(9 + i, i), 340 + i, 0), 0, i == 8);
    for (int i = 0; i < 5; i++) read_queue[3].push_back(40 + i);
    wait_idle();
    wait_reads_done();
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    first = ring_log.size();
    for (int i = 0; i < 30; i++) begin
      logic [7:0] address [3] = '{REG_POINTER + 3, REG_READS + 3, REG_STATUS};
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = ring_word(1, 0, 0, 0, address[i % 3], 32'h0);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_busy = 0;
    begin
      logic [31:0] current [3];
      bit arrived [3] = '{0, 0, 0};
      current[0] = 32'(pointer[3]);
      current[1] = 32'(reads_count[3]);
      current[2] = 32'h0000_00FF;
      for (int p = 0; p < N; p++) current[2][8 + p] = overflow[p];
      if (ring_log.size() - first < 20) fail($sformatf("%0d responses to 30 snapshot reads after ring_rst_n", ring_log.size() - first));
      else if (ring_log[first][31:0] != 0) fail($sformatf("first read after ring_rst_n returns %h, expected 0 before the first snapshot", ring_log[first]));
      for (int i = first; i < ring_log.size(); i++) begin
        int r;
        logic [31:0] seen = ring_log[i][31:0];
        r = ring_log[i][39:32] == REG_POINTER + 3 ? 0 : ring_log[i][39:32] == REG_READS + 3 ? 1 : 2;
        if (seen == current[r] && seen != 0) arrived[r] = 1;
        else if (seen != 0 || arrived[r]) fail($sformatf("register %h reads %h after ring_rst_n, expected 0 and then %h", ring_log[i][39:32], seen, current[r]));
      end
      if (!arrived[0] || !arrived[1] || !arrived[2]) fail("a snapshot register still read 0 30 ring cycles after ring_rst_n");
    end
    check_register(REG_SCRATCH, 0, "SCRATCH after ring_rst_n");
    check_register(REG_IDENT, IDENT, "IDENT after ring_rst_n");
    for (int p = 0; p < N; p++) check_partition_registers(p);
  endtask

  // test access port
  task automatic test_tap();
    logic [3:0] ir;
    logic [127:0] out;
    logic [127:0] pattern;
    int length;

    power_on();

    // IDCODE straight from Test-Logic-Reset
    tap_reset();
    tap_data(32, '0, out);
    if (out[31:0] != IDCODE) fail($sformatf("IDCODE after Test-Logic-Reset reads %h, expected %h", out[31:0], IDCODE));
    tap_instruction(IR_BYPASS, ir);
    if (ir != 4'b0101) fail($sformatf("IR captures %b, expected 0101", ir));

    // every instruction code: captured value and register length
    for (int code = 0; code < 16; code++) begin
      logic [63:0] capture = '0;
      length = 1;
      case (4'(code))
        IR_IDCODE: begin length = 32; capture = 64'(IDCODE); end
        IR_MBIST_STATUS: length = 50;
        default: length = 1;
      endcase
      pattern = {random32(), random32(), random32(), random32()};
      pattern[length + 15] = 1'b0;
      tap_instruction(4'(code), ir);
      if (ir != 4'b0101) fail($sformatf("IR captures %b while code %b is shifted in", ir, 4'(code)));
      tap_data(length + 16, pattern, out);
      for (int i = 0; i < length + 16; i++) begin
        logic expected_bit = i < length ? capture[i] : pattern[i - length];
        if (out[i] !== expected_bit) begin
          fail($sformatf("instruction %b: bit %0d shifted out is %b, expected %b (length %0d)", 4'(code), i, out[i], expected_bit, length));
          break;
        end
      end
    end

    // MBIST_STATUS before any run
    read_mbist_status(out[49:0]);
    if (out[49:0] != 0) fail($sformatf("MBIST_STATUS before a run reads %h", out[49:0]));

    // SCAN_SETUP reads back, and Test-Logic-Reset clears it
    tap_instruction(IR_SCAN_SETUP, ir);
    tap_data(1, 128'd1, out);
    tap_data(1, 128'd0, out);
    if (out[0] != 1'b1) fail("SCAN_SETUP does not read back 1");
    tap_data(1, 128'd1, out);
    if (out[0] != 1'b0) fail("SCAN_SETUP does not read back 0");
    tap_reset();
    tap_instruction(IR_SCAN_SETUP, ir);
    tap_data(1, 128'd0, out);
    if (out[0] != 1'b0) fail("test_mode still set after Test-Logic-Reset");

    // BYPASS delays by one bit
    tap_instruction(IR_BYPASS, ir);
    pattern = {random32(), random32()};
    tap_data(40, pattern, out);
    if (out[0] != 1'b0 || out[39:1] != pattern[38:0]) fail($sformatf("BYPASS shifts out %h for %h", out[39:0], pattern[39:0]));

    // a second device beyond tdo, with a 5-bit IR and its own IDCODE
    chain_mode = 1;
    tap_reset();
    tap_data(64, '0, out);
    if (out[63:0] != {IDCODE, FAR_IDCODE}) fail($sformatf("chained IDCODEs read %h", out[63:0]));
    tap_shift(1, 9, {119'd0, IR_BYPASS, 5'b00010}, out);
    if (out[8:0] != {4'b0101, 5'b00001}) fail($sformatf("chained IR capture %b", out[8:0]));
    tap_data(33, '0, out);
    if (out[32:0] != {1'b0, FAR_IDCODE}) fail($sformatf("BYPASS then far IDCODE reads %h", out[32:0]));
    tap_shift(1, 9, {119'd0, IR_IDCODE, 5'b11111}, out);
    tap_data(33, '0, out);
    if (out[32:0] != {IDCODE, 1'b0}) fail($sformatf("IDCODE then far BYPASS reads %h", out[32:0]));
    tap_shift(1, 9, {119'd0, IR_BYPASS, 5'b11111}, out);
    pattern = {random32()};
    tap_data(34, pattern, out);
    if (out[1:0] != 2'b00 || out[33:2] != pattern[31:0]) fail($sformatf("two bypass registers shift out %h for %h", out[33:0], pattern[31:0]));
    chain_mode = 0;
    tap_reset();

    // Pause-DR keeps the register
    tap_instruction(IR_IDCODE, ir);
    begin
      logic bit_out;
      logic [31:0] seen;
      tap_clock(1, 0, bit_out);
      tap_clock(0, 0, bit_out);
      tap_clock(0, 0, bit_out);
      for (int i = 0; i < 16; i++) begin
        tap_clock(i == 15, 0, bit_out);
        seen[i] = bit_out;
      end
      tap_clock(0, 0, bit_out);
      tap_clock(0, 0, bit_out);
      tap_clock(1, 0, bit_out);
      tap_clock(0, 0, bit_out);
      for (int i = 16; i < 32; i++) begin
        tap_clock(i == 31, 0, bit_out);
        seen[i] = bit_out;
      end
      tap_clock(1, 0, bit_out);
      tap_clock(0, 0, bit_out);
      if (seen != IDCODE) fail($sformatf("IDCODE read through Pause-DR is %h", seen));
    end

    // the remaining states and transitions, with tdo checked in every state by the monitor
    begin
      logic [3:0] seen_ir;
      logic [31:0] seen;
      int falls = 0;

      // IR scan paused in Pause-IR and resumed through Exit2-IR
      tap_moves(4, 4'b0011);
      for (int i = 0; i < 2; i++) tap_clock(i == 1, IR_IDCODE[i], seen_ir[i]);
      tap_moves(4, 4'b0100);
      for (int i = 2; i < 4; i++) tap_clock(i == 3, IR_IDCODE[i], seen_ir[i]);
      tap_moves(2, 2'b01);
      if (seen_ir != 4'b0101) fail($sformatf("IR shifted out through Pause-IR is %b, expected 0101", seen_ir));

      // DR scan through Pause-DR and Exit2-DR into Update-DR, then Update-DR to Select-DR
      // and Capture-DR straight to Exit1-DR
      tap_moves(5, 5'b00100);
      for (int i = 0; i < 10; i++) tap_clock(i == 9, 0, seen[i]);
      tap_moves(3, 3'b010);
      for (int i = 10; i < 32; i++) tap_clock(i == 31, 0, seen[i]);
      tap_moves(9, 9'b011011100);
      if (seen != IDCODE) fail($sformatf("IDCODE read through Pause-DR and Exit2-DR is %h", seen));
      tap_data(32, '0, out);
      if (out[31:0] != IDCODE) fail($sformatf("IDCODE after Capture-DR to Exit1-DR reads %h", out[31:0]));

      // Capture-IR straight to Exit1-IR loads the captured 0101, which selects BYPASS
      tap_moves(6, 6'b011011);
      pattern = {random32()};
      tap_data(9, pattern, out);
      if (out[0] != 1'b0 || out[8:1] != pattern[7:0]) fail($sformatf("after Capture-IR to Exit1-IR the data register shifts out %b for %b", out[8:0], pattern[7:0]));

      // Capture-IR through Pause-IR and Exit2-IR back into Shift-IR
      tap_moves(7, 7'b0101011);
      for (int i = 0; i < 4; i++) tap_clock(i == 3, IR_SCAN_SETUP[i], seen_ir[i]);
      if (seen_ir != 4'b0101) fail($sformatf("IR shifted out after Exit2-IR to Shift-IR is %b, expected 0101", seen_ir));

      // Exit2-IR to Update-IR, Update-IR to Select-DR, and an update with no shift, which
      // writes test_mode back unchanged
      tap_moves(8, 8'b01101110);
      tap_data(1, 128'd1, out);
      if (out[0] != 1'b0) fail("test_mode set by an Update-DR that followed Capture-DR with no shift");
      tap_moves(7, 7'b0110101);
      tap_data(1, 128'd0, out);
      if (out[0] != 1'b1) fail("test_mode cleared by an Update-DR through Pause-DR with no shift");

      // Select-IR to Test-Logic-Reset restores IDCODE
      tap_moves(5, 5'b00111);
      tap_data(32, '0, out);
      if (out[31:0] != IDCODE) fail($sformatf("IDCODE after Select-IR to Test-Logic-Reset reads %h", out[31:0]));

      // MBIST_CTRL updated with its captured 0 starts no run
      tap_instruction(IR_MBIST_CTRL, ir);
      tap_moves(5, 5'b01101);
      for (int waited = 0; waited < 300; waited++) begin
        @(negedge clk);
        if (!load_ready) falls++;
      end
      if (falls != 0) fail("MBIST_CTRL updated with no shift started a run");
      read_mbist_status(out[49:0]);
      if (out[49:0] != 0) fail($sformatf("MBIST_STATUS reads %h after an update of MBIST_CTRL with no shift", out[49:0]));

      for (int state = 0; state < 16; state++) begin
        tap_state_t named = tap_state_t'(state);
        for (int select = 0; select < 2; select++) begin
          if (!tap_taken[state][select]) fail($sformatf("transition from %s with tms %0d never taken", named.name(), select));
        end
      end
    end

    // with test_mode set and scan_enable low the block works as in functional mode, and rst_n ends
    // test mode
    tap_instruction(IR_SCAN_SETUP, ir);
    tap_data(1, 128'd1, out);
    tap_data(1, 128'd1, out);
    if (out[0] != 1'b1) fail("SCAN_SETUP does not hold test_mode");
    for (int p = 0; p < N; p++) begin
      for (int i = 0; i < 6; i++) push_load(p, 20 * p + i, make_block(bitmap_with_count(3 * i + p, i), 800 + 8 * p + i, i[0]), i[0], i == 5);
    end
    wait_idle();
    read_all('1);
    for (int p = 0; p < N; p++) check_partition_registers(p);
    core_traffic(8'hF0, 1, 60, 30);
    wait_cycles(30);
    scan_in = random32();
    pulse_rst_n();
    wait_ready();
    note($sformatf("test_mode: ready %0d cycles after rst_n", ready_time));
    wait_cycles(60);
    stop_reads();
    wait_idle();
    wait_reads_done();
    read_all('1);
    for (int p = 0; p < N; p++) check_partition_registers(p);
    tap_instruction(IR_SCAN_SETUP, ir);
    tap_data(1, 128'd0, out);
    if (out[0] != 1'b0) fail("SCAN_SETUP still reads 1 after rst_n");
    scan_in = '0;
  endtask

  // one MBIST run through the TAP, timed by polling STATUS on the ring
  task automatic mbist_run(output int cycles_seen, output logic [49:0] status, input int path = VIA_IDLE);
    logic [31:0] value;
    bit started = 0;
    bit done = 0;
    int polls = 0;
    for (int p = 0; p < N; p++) mark_unsure(p);
    mbist_low_seen = 0;
    mbist_window = 1;
    tap_mbist_start(path);

    // cycles are counted from the falling tck edge that starts the run to done read in ring STATUS bit 26
    while (!done && polls < 2000) begin
      ring_read(REG_STATUS, value);
      polls++;
      if (value[25] || !value[26]) started = 1;
      if (started && value[26]) done = 1;
    end
    cycles_seen = int'(cycle - start_cycle);
    if (!done) fail($sformatf("MBIST done not seen in STATUS after %0d cycles", cycles_seen));
    for (int waited = 0; waited < 1000 && mbist_window; waited++) @(negedge clk);
    if (mbist_window) begin
      fail("load_ready did not return after MBIST");
      mbist_window = 0;
      for (int p = 0; p < N; p++) release_unsure(p, cycle);
    end
    if (mbist_low_cycles > MBIST_LIMIT) fail($sformatf("load_ready low for %0d cycles of MBIST, limit %0d", mbist_low_cycles, MBIST_LIMIT));
    note($sformatf("MBIST: done in STATUS %0d cycles after the start, load_ready low for %0d cycles", cycles_seen, mbist_low_cycles));
    if (value[25]) fail("STATUS shows MBIST active together with done");
    for (int p = 0; p < N; p++) wait_available(p);
    read_mbist_status(status);
  endtask

  task automatic preload_all(int blocks, int seed);
    for (int p = 0; p < N; p++) begin
      for (int i = 0; i < blocks; i++) begin
        push_load(p, i * 17 % INDEXES, make_block(bitmap_with_count(1 + (i * 7 + p) % 32, seed + i), seed + 64 * p + i, i[1]), i[1], i == blocks - 1);
      end
    end
    wait_idle();
  endtask

  // memory self-test
  task automatic test_mbist();
    localparam int READ_DRAIN = 10;
    int cycles_seen;
    int clean_low_cycles;
    int target;
    int found = 0;
    int found_partition = -1;
    int found_macro = -1;
    logic [49:0] status;
    logic [49:0] expected;
    logic [31:0] value;
    logic [255:0] data;
    bit delivered;
    bit bad;

    power_on();

    // done and fail bits low before any run
    ring_read_settled(REG_STATUS, value);
    if (value[27:24] != 4'b0000) fail($sformatf("STATUS bits 27:24 read %b before any MBIST run", value[27:24]));
    read_mbist_status(status);
    if (status != '0) fail($sformatf("MBIST_STATUS before any run reads %h", status));
    preload_all(12, 300);

    // clean run
    mbist_run(cycles_seen, status);
    $display("FIGURE mbist_cycles %0d", cycles_seen);
    if (status != 50'b11) fail($sformatf("MBIST_STATUS after a clean run reads %h, expected 3", status));
    ring_read_settled(REG_STATUS, value);
    if (value[27:24] != 4'b0100) fail($sformatf("STATUS bits 27:24 read %b after a clean run, expected 0100", value[27:24]));
    read_all('1);
    for (int p = 0; p < N; p++) check_partition_registers(p);

    // reads in flight on partition 0 alone lengthen the run, because the drain counts its idle
    // cycles only once the last read has left the partition and its idle flag has crossed the stack
    clean_low_cycles = mbist_low_cycles;
    for (int i = 0; i < 12; i++) read_list[0].push_back(i * 17 % INDEXES);
    read_rate[0] = 100;
    mbist_run(cycles_seen, status);
    stop_reads();
    wait_reads_done();
    if (status != 50'b11) fail($sformatf("MBIST_STATUS after a run started under reads of partition 0 reads %h, expected 3", status));
    if (mbist_low_cycles != clean_low_cycles + READ_DRAIN) begin
      fail($sformatf("load_ready low for %0d cycles of a run started under reads, expected %0d", mbist_low_cycles, clean_low_cycles + READ_DRAIN));
    end

    // find which partition and macro a fault on one macro model lands in
    if (!$value$plusargs("macro=%d", target)) target = 29;
    target = target % macro_count;
    for (int p = 0; p < N; p++) begin
      push_load(p, 0, make_block(32'hFFFF_FFFF, 10 * p, 0), 0, 0);
      push_load(p, 1, make_block(32'hFFFF_FFFF, 10 * p + 1, 0), 0, 0);
      push_load(p, 256, make_block(32'hFFFF_FFFF, 10 * p + 2, 0), 0, 0);
    end
    wait_idle();
    fault_macro = target;
    fault_address = 0;
    fault_bit = 3;
    fault_kind = FAULT_FLIP;
    for (int p = 0; p < N; p++) model_known[p] = 0;
    for (int p = 0; p < N; p++) begin
      int indexes [3] = '{0, 1, 256};
      foreach (indexes[i]) begin
        logic [255:0] expected_data = model_read(p, indexes[i], bad);
        read_capture(p, indexes[i], data, delivered);
        if (delivered && data != expected_data) begin
          found++;
          found_partition = p;
          if (data == '0) found_macro = i == 0 ? 0 : i == 2 ? 1 : -1;
          else if (i == 2) found_macro = -1;
          else if ((data ^ expected_data) & {{128{1'b1}}, 128'd0}) found_macro = i == 0 ? 3 : 5;
          else found_macro = i == 0 ? 2 : 4;
          if (found_macro <= 1 && parity_count[p] < 65535) parity_count[p]++;
        end
      end
    end
    for (int p = 0; p < N; p++) model_known[p] = 1;
    if (found != 1 || found_macro < 0) begin
      fail($sformatf("fault on macro model %0d of %0d changed %0d reads, expected exactly one", target, macro_count, found));
    end else begin
      note($sformatf("macro model %0d is macro %0d of partition %0d", target, found_macro, found_partition));
    end

    // stuck bit: exactly that macro's fail bit
    fault_kind = FAULT_STUCK_1;
    mbist_run(cycles_seen, status);
    fault_kind = FAULT_NONE;
    expected = 50'b01;
    if (found_partition >= 0 && found_macro >= 0) expected[2 + 6 * found_partition + found_macro] = 1'b1;
    if (status != expected) fail($sformatf("MBIST_STATUS with a stuck bit reads %h, expected %h", status, expected));
    ring_read_settled(REG_STATUS, value);
    if (value[27:24] != 4'b1100) fail($sformatf("STATUS bits 27:24 read %b after a failing run, expected 1100", value[27:24]));

    // a stuck bit in every macro sets every fail bit, so every collar must run and compare
    fault_macro = -1;
    fault_width = 0;
    fault_address = 8'h5A;
    fault_bit = 61;
    fault_kind = FAULT_STUCK_1;
    mbist_run(cycles_seen, status);
    fault_kind = FAULT_NONE;
    expected = {{6 * N{1'b1}}, 2'b01};
    if (status != expected) fail($sformatf("MBIST_STATUS with a stuck bit in every macro reads %h, expected %h", status, expected));

    // start with reads and loads in flight
    for (int p = 0; p < N - 1; p++) begin
      for (int i = 0; i < 24; i++) push_load(p, i, make_block(bitmap_with_count(8 + i, p + i), 900 + 32 * p + i, 0), 0, i == 23);
    end
    wait_idle();
    read_all(8'h7F);
    for (int p = 0; p < N - 1; p++) begin
      for (int i = 0; i < 24; i++) read_list[p].push_back(i);
      read_rate[p] = 100;
    end
    fork
      mbist_run(cycles_seen, status);
      begin
        wait (tap_state == SHIFT_DR);
        for (int i = 0; i < 400; i++) push_load(7, i, make_block(bitmap_with_count(i % 33, i), 7700 + i, 0), 0, i % 50 == 49);
      end
    join
    if (status != 50'b11) fail($sformatf("MBIST_STATUS after a run started with traffic reads %h, expected 3", status));
    wait_cycles(200);
    stop_reads();
    wait_reads_done();
    wait_idle();
    read_all('1);
    for (int p = 0; p < N; p++) check_partition_registers(p);

    // start while descriptor writes of partition 1 wait behind reads of the same descriptor macro
    push_load(1, 99, make_block(bitmap_with_count(16, 99), 9099, 0), 0, 0);
    for (int i = 0; i < 16; i++) push_load(1, 100 + i, make_block(32'hFFFF_FFFF, 9100 + i, 0), 0, i == 15);
    wait_idle();
    for (int i = 0; i < 16; i++) read_list[1].push_back(100 + i);
    fork
      mbist_run(cycles_seen, status);
      begin
        wait (tap_state == SHIFT_DR);
        read_rate[1] = 100;
        for (int i = 0; i < 40; i++) push_load(1, 20 + i, make_block(bitmap_with_count(1 + i % 32, i), 9200 + i, 0), 0, i == 39);
        wait (tap_state == UPDATE_DR);
        wait_cycles(100);
        read_rate[1] = 0;
      end
    join
    if (status != 50'b11) fail($sformatf("MBIST_STATUS after a run started with descriptor writes waiting reads %h, expected 3", status));
    stop_reads();
    wait_reads_done();
    wait_idle();
    read_all(1 << 1);
    for (int i = 0; i < 24; i++) push_load(1, 300 + i, make_block(bitmap_with_count(i + 9, i), 9300 + i, i[0]), i[0], i == 23);
    wait_idle();
    read_all(1 << 1);
    check_partition_registers(1);
  endtask

  // background traffic for the reset tests
  bit traffic_on = 0;
  int scratch_checks = 0;
  int idcode_checks = 0;

  task automatic ring_traffic();
    logic [31:0] value;
    bit error;
    while (traffic_on) begin
      ring_write(REG_SCRATCH, random32(), error);
      ring_read(REG_SCRATCH, value);
      scratch_checks++;
    end
  endtask

  task automatic tap_traffic();
    logic [31:0] id;
    while (traffic_on) begin
      read_idcode(id);
      if (id != IDCODE) fail($sformatf("IDCODE read during traffic is %h", id));
      idcode_checks++;
    end
  endtask

  task automatic core_traffic(logic [N-1:0] readers, int loaded, int blocks, int seed);
    for (int p = 0; p < N; p++) begin
      if (readers[p]) begin
        for (int i = 0; i < 16; i++) read_list[p].push_back(i);
        read_rate[p] = 70;
      end
    end
    for (int i = 0; i < blocks; i++) push_load(loaded, (seed + i) % INDEXES, make_block(bitmap_with_count((seed + i) % 33, i), seed + i, 0), 0, i == blocks - 1);
  endtask

  task automatic preload_readers(logic [N-1:0] readers, int seed);
    for (int p = 0; p < N; p++) begin
      if (readers[p]) for (int i = 0; i < 16; i++) push_load(p, i, make_block(bitmap_with_count(2 * i + 1, p), seed + 16 * p + i, 0), 0, i == 15);
    end
    wait_idle();
  endtask

  task automatic pulse_rst_n(int length = 32);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ring_rst_n low for 8 ring cycles with a request in every ring cycle, numbered in its data field
  task automatic ring_reset_under_requests(string when);
    int first_log;
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1;
    for (int i = 0; i < 30; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = ring_word(1, 1, 0, 0, REG_IDENT, 32'(i));
      if (i == 10) ring_rst_n = 1'b0;
      if (i == 18) begin
        ring_rst_n = 1'b1;
        first_log = ring_log.size();
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_busy = 0;
    if (ring_log.size() == first_log) fail($sformatf("no ring word came out after ring_rst_n%s", when));
    else if (ring_log[first_log] != ring_word(1, 0, 0, 0, REG_IDENT, 32'd21)) begin
      fail($sformatf("first ring word after ring_rst_n%s is %h, expected the word present at the fourth rising edge (data 21)", when, ring_log[first_log]));
    end
  endtask

  // resets alone, together, at their minimum lengths and from random state
  task automatic test_resets();
    logic [31:0] value;
    logic [3:0] ir;
    logic [127:0] out;
    bit error;
    int overlap_edges;
    logic [N-1:0] readers = 8'b0000_1011;

    power_on();

    // never-loaded indexes right after ready
    read_all('1);
    for (int p = 0; p < N; p++) check_partition_registers(p);

    // first read and load in the cycle load_pending falls after rst_n
    preload_readers(8'h10, 200);
    read_list[4].push_back(7);
    read_rate[4] = 100;
    load_driver_on = 0;
    pulse_rst_n();
    while (!(load_ready && !load_pending[4])) @(negedge clk);
    load_valid = 1'b1;
    load_partition = 3'd4;
    load_index = 9'd7;
    load_fp8 = 1'b0;
    load_flush = 1'b1;
    load_data = make_block(32'h00FF_FF00, 47, 0);
    @(negedge clk);
    load_valid = 1'b0;
    load_driver_on = 1;
    read_rate[4] = 50;
    wait_idle();
    wait_cycles(50);
    stop_reads();
    wait_reads_done();
    read_all(8'h10);

    // ring_rst_n alone in mid-traffic, and the first word taken after it
    preload_readers(8'h0F, 300);
    traffic_on = 1;
    fork
      tap_traffic();
    join_none
    core_traffic(8'h0F, 6, 120, 70);
    ring_reset_under_requests("");
    check_register(REG_SCRATCH, 0, "SCRATCH after ring_rst_n");
    traffic_on = 0;
    stop_reads();
    wait_idle();
    repeat (80) @(negedge tck);
    read_all('1);
    for (int p = 0; p < N; p++) check_partition_registers(p);

    // TAP reset through TMS in the middle of a scan, then IDCODE straight away
    traffic_on = 1;
    fork
      ring_traffic();
    join_none
    core_traffic(8'h0F, 5, 120, 90);
    begin
      logic bit_out;
      tap_instruction(IR_BYPASS, ir);
      tap_clock(1, 0, bit_out);
      tap_clock(0, 0, bit_out);
      repeat (7) tap_clock(0, 1, bit_out);
      repeat (5) tap_clock(1, 1, bit_out);
      tap_clock(0, 0, bit_out);
      tap_data(32, '0, out);
      if (out[31:0] != IDCODE) fail($sformatf("IDCODE straight after Test-Logic-Reset reads %h", out[31:0]));
    end
    traffic_on = 0;
    stop_reads();
    wait_idle();
    wait (!ring_busy);
    read_all('1);
    ring_read_settled(REG_STATUS, value);
    if (value[27:24] != 0) fail($sformatf("STATUS bits 27:24 read %b after a TAP reset", value[27:24]));
    for (int p = 0; p < N; p++) check_partition_registers(p);

    // all three resets together at their minimum lengths, from random inputs
    preload_readers(8'hFF, 500);
    ring_write(REG_SCRATCH, 32'h600D_F00D, error);
    tap_instruction(IR_SCAN_SETUP, ir);
    tap_data(1, 128'd0, out);
    load_driver_on = 0;
    read_driver_on = 0;
    ring_busy = 1;
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (32) begin
          @(negedge clk);
          scramble_inputs();
          tms = 1'b1;
        end
        quiet_inputs();
        rst_n = 1'b1;
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (8) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_in_valid = 1'b0;
      end
      begin
        logic bit_out;
        repeat (5) tap_clock(1, 0, bit_out);
        wait (rst_n && tms_high_after_release >= 4);
      end
    join
    quiet_inputs();
    ring_busy = 0;
    load_driver_on = 1;
    read_driver_on = 1;
    overlap_edges = tms_high_after_release;
    begin
      logic bit_out;
      tap_clock(0, 0, bit_out);
    end
    tap_data(32, '0, out);
    if (out[31:0] != IDCODE) fail($sformatf("IDCODE after all resets reads %h", out[31:0]));
    wait_ready();
    note($sformatf("all resets: ready %0d cycles after rst_n", ready_time));

    // the TMS reset spans the release of rst_n and ends one edge short of core access, because only the
    // tms-high edges after the release count
    note($sformatf("all resets: %0d tms-high tck edges after rst_n rose", overlap_edges));
    tap_instruction(IR_SCAN_SETUP, ir);
    tap_data(1, 128'd1, out);
    tap_data(1, 128'd0, out);
    if (out[0] != (overlap_edges >= 5)) begin
      fail($sformatf("SCAN_SETUP reads back %b after a TMS reset with %0d tms-high edges after rst_n rose", out[0], overlap_edges));
    end
    check_register(REG_SCRATCH, 0, "SCRATCH after all resets");
    read_all('1);
    for (int p = 0; p < N; p++) check_partition_registers(p);

    // every partition with a pointer, a parity count, an overflow and read counts before rst_n
    preload_readers('1, 100);
    for (int i = 0; i < 504; i++) push_load(6, 16 + i, make_block(32'hFFFF_FFFF, 4000 + i, 0), 0, 0);
    for (int i = 0; i < 3; i++) push_load(6, i, make_block(32'hFFFF_FFFF, 4600 + i, 0), 0, 0);
    wait_idle();
    fault_macro = -1;
    fault_width = 64;
    fault_address = 5;
    fault_bit = 13;
    fault_kind = FAULT_FLIP;
    for (int p = 0; p < N; p++) repeat (p + 1) read_queue[p].push_back(5);
    wait_reads_done();
    fault_kind = FAULT_NONE;
    for (int p = 0; p < N; p++) check_partition_registers(p);
    if (dropped[6] != 3 || parity_count[7] != 8) fail($sformatf("bench model holds %0d drops and %0d parity counts before rst_n", dropped[6], parity_count[7]));

    // rst_n alone in mid-traffic, with every partition read and two loaded
    readers = '1;
    traffic_on = 1;
    fork
      ring_traffic();
      tap_traffic();
    join_none
    core_traffic(readers, 2, 80, 40);
    for (int i = 0; i < 40; i++) push_load(5, 100 + i, make_block(bitmap_with_count(i % 33, i), 5100 + i, 0), 0, i == 39);
    wait_cycles(40);
    pulse_rst_n();
    wait_ready();
    note($sformatf("rst_n alone: ready %0d cycles after release", ready_time));
    wait_cycles(100);
    stop_reads();
    traffic_on = 0;
    wait_idle();
    wait_reads_done();
    wait (!ring_busy);
    repeat (80) @(negedge tck);
    if (scratch_checks == 0 || idcode_checks == 0) fail("ring or TAP traffic did not run across rst_n");
    read_all('1);
    for (int p = 0; p < N; p++) check_partition_registers(p);

    // a read that rst_n cuts before its row registers load still drives dense_data, with dense_valid
    // low, from what they hold. They load only on a read, so after a first read of the same block
    // every cycle shows either zero or that block.
    for (int delay = 1; delay <= 2; delay++) begin
      logic [255:0] expected;
      logic [255:0] data;
      bit delivered;
      bit bad;
      int shown = 0;
      push_load(0, 0, make_block(32'hFFFF_FFFF, 70 + delay, 0), 0, 0);
      push_load(0, 1, make_block(32'hFFFF_FFFF, 80 + delay, 0), 0, 1);
      wait_idle();
      expected = model_read(0, 1, bad);
      read_capture(0, 1, data, delivered);
      if (!delivered || data !== expected) fail($sformatf("index 1 of partition 0 reads %h, expected %h", data, expected));
      wait_cycles(20);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (delay - 1) @(negedge clk);
      read_queue[0].push_back(1);
      repeat (12) begin
        @(negedge clk);
        if (s_dense_data[255:0] === expected && !s_dense_valid[0]) shown++;
        else if (s_dense_data[255:0] !== expected && s_dense_data[255:0] !== '0) begin
          fail($sformatf("dense_data[255:0] %h after rst_n cut a read of index 1, expected zero or %h", s_dense_data[255:0], expected));
        end
      end
      if (shown == 0) fail($sformatf("a read %0d cycles after rst_n fell never left the block on dense_data with dense_valid low", delay));
      repeat (20) @(negedge clk);
      rst_n = 1'b1;
      wait_ready();
    end
  endtask

  // resets stepped through the ring and TAP crossings
  task automatic test_crossings();
    logic [31:0] value;
    logic [49:0] status;
    logic [255:0] data;
    bit delivered;
    bit error;
    bit got;
    int outcome [3] = '{0, 0, 0};
    localparam int TARGET = 1;
    localparam int NEIGHBOUR = 6;

    power_on();

    // ring_rst_n in each ring cycle of a CLEAR
    for (int k = 0; k < 8; k++) begin
      push_load(TARGET, 9, make_block(32'hF0F0_F0F0, 100 + k, 0), 0, 1);
      push_load(NEIGHBOUR, 9, make_block(32'h0F0F_0F0F, 200 + k, 0), 0, 1);
      wait_idle();
      mark_unsure(TARGET);
      model_known[TARGET] = 0;
      while (ring_busy) @(negedge ring_clk);
      ring_busy = 1;
      got = 0;
      for (int i = 0; i < k + 9; i++) begin
        @(negedge ring_clk);
        if (i == 1 && ring_out_valid && !ring_out_data[47] && ring_out_data[39:32] == REG_CLEAR) begin
          got = 1;
          error = ring_out_data[40];
        end
        ring_in_valid = i == 0;
        ring_in_data = ring_word(1, 0, 1, 0, REG_CLEAR, 32'(1) << TARGET);
        if (i == k) ring_rst_n = 1'b0;
        if (i == k + 8) ring_rst_n = 1'b1;
      end
      repeat (4) @(negedge ring_clk);
      ring_busy = 0;
      if (got && !error) begin
        model_clear(TARGET);
        outcome[0]++;
      end else if (got) begin
        model_known[TARGET] = 1;
        outcome[1]++;
      end else begin
        wait_cycles(400);
        read_capture(TARGET, 9, data, delivered);
        if (data == '0) model_clear(TARGET);
        else model_known[TARGET] = 1;
        outcome[2]++;
      end
      release_unsure(TARGET, cycle + 300);
      wait_available(TARGET);
      read_queue[TARGET].push_back(9);
      read_queue[NEIGHBOUR].push_back(9);
      wait_reads_done();

      // a repeated clear would remove this block
      push_load(TARGET, 9, make_block(32'h3C3C_3C3C, 300 + k, 0), 0, 1);
      wait_idle();
      wait_cycles(400);
      if (load_pending != '0) fail($sformatf("load_pending %b rose with no load after ring_rst_n in ring cycle %0d of a CLEAR", load_pending, k));
      read_queue[TARGET].push_back(9);
      read_queue[NEIGHBOUR].push_back(9);
      wait_reads_done();
    end
    note($sformatf("ring_rst_n during CLEAR: %0d answered, %0d refused, %0d lost", outcome[0], outcome[1], outcome[2]));
    check_partition_registers(TARGET);
    check_partition_registers(NEIGHBOUR);

    // rst_n in each ring cycle of a CLEAR
    for (int k = 0; k < 10; k++) begin
      push_load(TARGET, 9, make_block(32'hFF00_FF00, 400 + k, 0), 0, 1);
      wait_idle();
      mark_unsure(TARGET);
      model_known[TARGET] = 0;
      got = 0;
      fork
        begin
          ring_access(1, REG_CLEAR, 32'(1) << TARGET, got, error, value);
        end
        begin
          @(negedge ring_clk);
          repeat (4 * k) @(negedge clk);
          rst_n = 1'b0;
          repeat (32) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      wait_ready();
      push_load(TARGET, 9, make_block(32'h00FF_00FF, 500 + k, 0), 0, 1);
      push_load(NEIGHBOUR, 9, make_block(32'h0FF0_0FF0, 600 + k, 0), 0, 1);
      wait_idle();
      wait_cycles(400);
      if (load_pending != '0) fail($sformatf("load_pending %b rose with no load after rst_n %0d cycles into a CLEAR", load_pending, 4 * k));
      read_queue[TARGET].push_back(9);
      read_queue[NEIGHBOUR].push_back(9);
      wait_reads_done();
      note($sformatf("rst_n %0d cycles into a CLEAR: response %b error %b", 4 * k, got, error));
    end

    // TAP reset in each tck cycle after an MBIST start. The run starts at the falling tck edge in
    // Run-Test/Idle, and a TMS reset straight from Update-DR drops the start, so k = 0 runs nothing.
    tap_reset();
    for (int k = 0; k < 5; k++) begin
      logic bit_out;
      int falls = 0;
      if (k == 0) begin
        tap_mbist_start_to_update(1);
        repeat (4) tap_clock(1, 0, bit_out);
        tap_clock(0, 0, bit_out);
        for (int waited = 0; waited < 400; waited++) begin
          @(negedge clk);
          if (!load_ready) falls++;
        end
        if (falls != 0) fail($sformatf("load_ready low in %0d cycles after a TMS reset straight from Update-DR of an MBIST start", falls));
        continue;
      end
      for (int p = 0; p < N; p++) mark_unsure(p);
      mbist_low_seen = 0;
      mbist_window = 1;
      tap_mbist_start_to_update(0);
      repeat (k - 1) tap_clock(0, 0, bit_out);
      repeat (5) tap_clock(1, 0, bit_out);
      tap_clock(0, 0, bit_out);
      for (int waited = 0; waited < 4000 && mbist_window; waited++) @(negedge clk);
      if (mbist_window) begin
        fail($sformatf("no MBIST run when the TAP was reset %0d tck cycles after the start", k - 1));
        mbist_window = 0;
      end
      for (int p = 0; p < N; p++) release_unsure(p, cycle);
      for (int waited = 0; waited < 400; waited++) begin
        @(negedge clk);
        if (!load_ready) falls++;
      end
      if (falls != 0) fail($sformatf("load_ready low again after the MBIST run, TAP reset %0d tck cycles after the start", k - 1));
      read_mbist_status(status);
      if (status != 50'b11) fail($sformatf("MBIST_STATUS reads %h after a TAP reset %0d tck cycles after the start", status, k - 1));
    end

    // after a completed run, weights survive a TAP reset
    preload_all(20, 800);
    tap_reset();
    for (int waited = 0; waited < 500; waited++) begin
      @(negedge clk);
      if (!load_ready || load_pending != '0) begin
        fail("MBIST or a clear started after a TAP reset that followed a completed run");
        break;
      end
    end
    read_all('1);

    // rst_n in each tck cycle after an MBIST start. A start needs a TMS reset with rst_n high since the last
    // rst_n, and a run that began before rst_n must have dropped load_ready.
    for (int k = 0; k < 5; k++) begin
      int falls = 0;
      int starts = start_count;
      int delay = 20 * k + 2;
      tap_reset();
      fork
        tap_mbist_start(VIA_IDLE);
        begin
          wait (start_count != starts);
          repeat (delay) @(negedge clk);
          rst_n = 1'b0;
          if (delay > 10) check_start_time("Run-Test/Idle");
          repeat (32) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      wait_ready();
      for (int waited = 0; waited < 400; waited++) begin
        @(negedge clk);
        if (!load_ready) falls++;
      end
      if (falls != 0) fail($sformatf("MBIST ran after rst_n %0d cycles after the start", delay));
      ring_read_settled(REG_STATUS, value);
      if (value[27:25] != 0) fail($sformatf("STATUS bits 27:25 read %b after rst_n %0d cycles after the start", value[27:25], delay));
    end
    read_mbist_status(status);
    if (status[0]) fail("MBIST_STATUS shows done after every run was cut by rst_n");
    preload_all(8, 900);
    read_all('1);
  endtask

  // power-up: the TAP has no reset of its own, so tck is stopped in the state under test before both resets
  task automatic stop_tck();
    @(negedge tck);
    tck_stopped = 1;
  endtask

  task automatic power_up_resets();
    fork
      pulse_rst_n();
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (8) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    wait_ready();
  endtask

  // clk cycles from the fall of rst_n to load_ready seen low, with rst_n held low for 32 cycles
  task automatic timed_rst_n(output int cycles);
    cycles = -1;
    @(negedge clk);
    rst_n = 1'b0;
    for (int low = 1; low <= 32; low++) begin
      @(negedge clk);
      if (!load_ready && cycles < 0) cycles = low;
    end
    rst_n = 1'b1;
  endtask

  task automatic expect_no_run(int length, string when);
    longint end_cycle = cycle + longint'(length);
    int falls = 0;
    bit active = 0;
    fork
      while (cycle < end_cycle) begin
        @(negedge clk);
        if (!load_ready) falls++;
      end
      begin
        logic [31:0] value;
        while (cycle < end_cycle) begin
          ring_read(REG_STATUS, value);
          if (value[25]) active = 1;
        end
      end
    join
    if (falls != 0) fail($sformatf("load_ready low in %0d cycles %s", falls, when));
    if (active) fail($sformatf("STATUS bit 25 set %s", when));
  endtask

  task automatic check_loaded(int blocks, string when);
    int wrong = 0;
    bit bad;
    for (int i = 0; i < blocks; i++) begin
      longint earlier [N];
      for (int p = 0; p < N; p++) begin
        earlier[p] = delivered_total[p];
        read_queue[p].push_back(i);
      end
      wait_cycles(LATENCY + 4);
      for (int p = 0; p < N; p++) begin
        if (delivered_total[p] == earlier[p] || last_dense[p] !== model_read(p, i, bad)) wrong++;
      end
    end
    if (wrong != 0) fail($sformatf("%0d of %0d stored blocks do not read back as loaded %s", wrong, N * blocks, when));
  endtask

  task automatic test_powerup();
    tap_state_t left [4] = '{PAUSE_DR, SHIFT_DR, EXIT1_DR, EXIT2_DR};
    string left_name [4] = '{"Pause-DR", "Shift-DR", "Exit1-DR", "Exit2-DR"};
    string path_name [3] = '{"Run-Test/Idle", "Capture-DR", "Capture-IR"};
    logic [3:0] ir;
    logic [127:0] out;
    logic [49:0] status;
    logic bit_out;
    int functional_fall;
    int fall;
    int cycles_seen;

    power_on();
    timed_rst_n(functional_fall);
    wait_ready();
    note($sformatf("load_ready falls %0d cycles after rst_n in functional mode", functional_fall));

    // MBIST_CTRL with 1 in bit 0 left in a DR state, then a TMS reset through Update-DR
    foreach (left[c]) begin
      string when = $sformatf("after a TMS reset from %s left by power-up with MBIST_CTRL bit 0 set", left_name[c]);
      tap_reset();
      tap_instruction(IR_MBIST_CTRL, ir);
      tap_moves(3, 3'b001);
      tap_clock(left[c] != SHIFT_DR, 1, bit_out);
      if (left[c] == PAUSE_DR || left[c] == EXIT2_DR) tap_clock(0, 0, bit_out);
      if (left[c] == EXIT2_DR) tap_clock(1, 0, bit_out);
      stop_tck();
      power_up_resets();
      for (int p = 0; p < N; p++) begin
        for (int i = 0; i < 16; i++) push_load(p, i, make_block(bitmap_with_count(1 + 31 * i / 15, 40 * c + i), 4000 + 100 * c + 16 * p + i, 0), 0, i == 15);
      end
      wait_idle();
      fork
        expect_no_run(MBIST_LIMIT, when);
        begin
          tms = 1'b1;
          tdi = 1'b1;
          tck_stopped = 0;
          @(posedge tck);
          repeat (4) tap_clock(1, 1, bit_out);
          tap_clock(0, 0, bit_out);
        end
      join
      check_loaded(16, when);
      read_mbist_status(status);
      if (status != '0) fail($sformatf("MBIST_STATUS reads %h %s", status, when));
    end

    // test_mode set at power-up, with tck stopped from then on. The ring reset comes first, before any low
    // rst_n, and the node takes the word at the fourth rising edge as in functional mode
    tap_reset();
    tap_instruction(IR_SCAN_SETUP, ir);
    tap_data(1, 128'd1, out);
    stop_tck();
    ring_reset_under_requests(" released before rst_n, with test_mode set at power-up");
    power_up_resets();
    timed_rst_n(fall);
    if (fall != functional_fall) fail($sformatf("load_ready fell %0d cycles after rst_n with test_mode set at power-up, expected %0d as in functional mode", fall, functional_fall));
    wait_ready();
    ring_reset_under_requests(" with test_mode set at power-up");
    tck_stopped = 0;

    // MBIST_STATUS captured from 10 ns before to 60 ns after the fall of rst_n that follows a passing run.
    // The capture edge is 70 ns after a falling tck edge in Run-Test/Idle.
    for (int offset = -10; offset <= 60; offset += 10) begin
      tap_reset();
      mbist_run(cycles_seen, status);
      if (status != 50'b11) fail($sformatf("MBIST_STATUS reads %h after the run before a capture %0d ns after rst_n", status, offset));
      tap_instruction(IR_MBIST_STATUS, ir);
      @(negedge tck);
      fork
        begin
          #(real'(70 - offset));
          rst_n = 1'b0;
          repeat (32) @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          tap_moves(3, 3'b001);
          for (int i = 0; i < 50; i++) tap_clock(i == 49, 0, status[i]);
          tap_moves(2, 2'b01);
        end
      join
      wait_ready();
      note($sformatf("MBIST_STATUS captured %0d ns after rst_n fell reads %h", offset, status));
      if (status != 50'b11 && status != '0) fail($sformatf("MBIST_STATUS captured %0d ns after rst_n fell reads %h, expected 3 or 0", offset, status));
    end

    // TMS reset from Shift-DR of MBIST_CTRL with bit 0 set
    tap_reset();
    tap_instruction(IR_MBIST_CTRL, ir);
    tap_moves(3, 3'b001);
    repeat (5) tap_clock(1, 1, bit_out);
    tap_clock(0, 0, bit_out);
    expect_no_run(400, "after a TMS reset from Shift-DR of MBIST_CTRL with bit 0 set");

    // after rst_n neither SCAN_SETUP nor MBIST_CTRL acts until a TMS reset with rst_n high
    pulse_rst_n();
    wait_ready();
    tap_instruction(IR_SCAN_SETUP, ir);
    tap_data(1, 128'd1, out);
    tap_data(1, 128'd0, out);
    if (out[0] != 1'b0) fail("SCAN_SETUP reads back 1 when written after rst_n with no Test-Logic-Reset");
    tap_mbist_start(VIA_IDLE);
    expect_no_run(400, "after an MBIST start made after rst_n with no Test-Logic-Reset");

    // after a Test-Logic-Reset SCAN_SETUP holds, and rst_n ends test mode at the functional time
    tap_reset();
    tap_instruction(IR_SCAN_SETUP, ir);
    tap_data(1, 128'd1, out);
    tap_data(1, 128'd1, out);
    if (out[0] != 1'b1) fail("SCAN_SETUP does not read back 1 after a Test-Logic-Reset");
    timed_rst_n(fall);
    if (fall != functional_fall) fail($sformatf("load_ready fell %0d cycles after rst_n in test mode, expected %0d as in functional mode", fall, functional_fall));
    wait_ready();
    tap_data(1, 128'd0, out);
    if (out[0] != 1'b0) fail("SCAN_SETUP still reads 1 after rst_n");

    // a TMS reset made while rst_n is low gives no core access
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) tap_clock(1, 0, bit_out);
    @(negedge tck);
    tms = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge tck);
    wait_ready();
    tap_instruction(IR_SCAN_SETUP, ir);
    tap_data(1, 128'd1, out);
    tap_data(1, 128'd0, out);
    if (out[0] != 1'b0) fail("SCAN_SETUP reads back 1 when written after a TMS reset made while rst_n was low");
    tap_mbist_start(VIA_IDLE);
    expect_no_run(400, "after an MBIST start that followed a TMS reset made while rst_n was low");
    read_mbist_status(status);
    if (status != '0) fail($sformatf("MBIST_STATUS reads %h after a start that followed a TMS reset made while rst_n was low", status));

    // a further TMS reset with rst_n high gives it
    tap_reset();
    tap_instruction(IR_SCAN_SETUP, ir);
    tap_data(1, 128'd1, out);
    tap_data(1, 128'd0, out);
    if (out[0] != 1'b1) fail("SCAN_SETUP does not read back 1 after a TMS reset with rst_n high that followed one made while rst_n was low");
    mbist_run(cycles_seen, status);
    if (status != 50'b11) fail($sformatf("MBIST_STATUS reads %h after a start that followed a TMS reset with rst_n high", status));

    // a start goes on through Run-Test/Idle, Capture-DR or Capture-IR
    tap_reset();
    for (int path = VIA_IDLE; path <= VIA_CAPTURE_IR; path++) begin
      mbist_run(cycles_seen, status, path);
      check_start_time(path_name[path]);
      if (status != 50'b11) fail($sformatf("MBIST_STATUS reads %h after a start through %s", status, path_name[path]));
    end
  endtask

  // seeded random traffic
  bit locked [N];

  task automatic random_loads(int until_cycle);
    while (cycle < until_cycle) begin
      int p = random_below(N);
      int blocks = 1 + random_below(24);
      if (load_queue.size() > 16 || locked[p]) begin
        @(negedge clk);
        continue;
      end
      for (int i = 0; i < blocks; i++) begin
        int style = random_below(8);
        logic [31:0] bitmap;
        bit fp8 = random_below(2) == 1;
        logic [255:0] data;
        case (style)
          0: bitmap = '1;
          1: bitmap = '0;
          2: bitmap = 32'h5555_5555;
          3: bitmap = 32'hAAAA_AAAA;
          4: bitmap = 32'(1) << random_below(32);
          default: bitmap = random32() & random32();
        endcase
        data = make_block(bitmap, random32(), fp8);
        if (style == 7) begin
          for (int j = 0; j < lane_count; j++) if (random_below(4) == 0) data[8*j +: 8] = random_below(2) ? 8'h80 : 8'h00;
        end
        push_load(p, random_below(INDEXES), data, fp8, i == blocks - 1 && random_below(10) != 0);
        if (random_below(8) == 0) push_bubble(1 + random_below(3));
      end
    end
  endtask

  task automatic random_reads(int until_cycle);
    while (cycle < until_cycle) begin
      for (int p = 0; p < N; p++) read_rate[p] = random_below(4) == 0 ? 0 : random_below(80);
      wait_cycles(50 + random_below(200));
    end
    stop_reads();
  endtask

  task automatic random_ring(int until_cycle);
    logic [31:0] value;
    bit error;
    bit got;
    while (cycle < until_cycle) begin
      int choice = random_below(40);
      int p = random_below(N);
      if (choice == 0 && !locked[p]) begin
        locked[p] = 1;
        while (queued_for[p] > 0) @(negedge clk);

        // a partial row keeps load_pending high, so it is flushed before the clear
        push_load(p, random_below(INDEXES), '0, 0, 1);
        while (queued_for[p] > 0) @(negedge clk);
        wait_partition_idle(p);
        wait_cycles(2);
        ring_clear(p);
        locked[p] = 0;
      end else if (choice < 16) begin
        ring_write(REG_SCRATCH, random32(), error);
      end else if (choice < 28) begin
        ring_access(0, 8'(random_below(64)), '0, got, error, value);
      end else begin
        ring_access(0, 8'(random_below(256)), '0, got, error, value);
      end
      repeat (random_below(20)) @(negedge ring_clk);
    end
  endtask

  task automatic test_random();
    longint until_cycle;
    power_on();
    until_cycle = cycle + 12000;
    fork
      random_loads(until_cycle);
      random_reads(until_cycle);
      random_ring(until_cycle);
    join

    // a bulk load may have ended without a flush
    for (int p = 0; p < N; p++) push_load(p, random_below(INDEXES), '0, 0, 1);
    wait_idle(4000);
    wait_reads_done();
    read_all('1);
    for (int p = 0; p < N; p++) check_partition_registers(p);
    begin
      int total_dropped = 0;
      for (int p = 0; p < N; p++) total_dropped += dropped[p];
      note($sformatf("%0d blocks accepted, %0d dropped for overflow", accepted_total, total_dropped));
    end
  endtask

  // run selection and watchdog
  initial begin
    int seed = 1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;
    tms = 1'b1;
    tdi = 1'b0;
    load_valid = 1'b0;
    read_valid = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int p = 0; p < N; p++) begin
      queued_for[p] = 0;
      read_rate[p] = 0;
      read_position[p] = 0;
      locked[p] = 0;
      chase_on[p] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors_shown=%d", errors_shown));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    case (test_name)
      "workload": test_workload();
      "loads": test_loads();
      "arbitration": test_arbitration();
      "parity": test_parity();
      "ring": test_ring();
      "tap": test_tap();
      "mbist": test_mbist();
      "resets": test_resets();
      "crossings": test_crossings();
      "powerup": test_powerup();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    note($sformatf("%0d cycles, %0d errors", cycle, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // a run that hangs fails
  initial begin
    #(150us);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
