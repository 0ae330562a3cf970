module smb_mbist_sequencer #(
  parameter int NUM_PARTITIONS = 8,
  parameter int NUM_PAIRS      = (NUM_PARTITIONS + 1) / 2
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             start,
  input  logic                             load_path_empty,
  input  logic [NUM_PARTITIONS-1:0]        load_idle,
  input  logic [NUM_PARTITIONS-1:0]        read_idle,
  input  logic [NUM_PARTITIONS-1:0][5:0]   partition_fail,

  output logic                             active,
  output logic                             select,
  output logic [NUM_PAIRS-1:0]             command_valid,
  output logic [NUM_PAIRS-1:0]             command_write,
  output logic [NUM_PAIRS-1:0][7:0]        command_address,
  output logic [NUM_PAIRS-1:0]             command_data,
  output logic [NUM_PAIRS-1:0]             command_clear,

  output logic                             done,
  output logic                             pass,
  output logic [NUM_PARTITIONS-1:0][5:0]   fail
);

  // idle must hold this long, so a block or read that was on its way is seen by the partition's own idle flags
  localparam int DrainCycles = 8;
  // cycles from the last operation to the last compare reaching the sticky fail bits, with margin
  localparam int TailCycles = 32;

  typedef enum logic [2:0] {
    Idle,
    Drain,
    Clear,
    Run,
    Tail
  } state_t;

  state_t state;
  logic [5:0] wait_count;
  logic [2:0] element;
  logic [7:0] address;
  logic phase;
  logic all_idle;
  logic last_operation;
  logic operation_write;
  logic operation_data;
  logic [7:0] operation_address;

  // the partitions' idle flags are registered beside each pair first, because their AND spans the
  // full height of the stack. the one cycle of skew against load_path_empty is covered by DrainCycles.
  logic [NUM_PAIRS-1:0] pair_idle;
  logic [NUM_PAIRS-1:0] pair_idle_next;

  always_comb begin
    pair_idle_next = '1;
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      if (!load_idle[p] || !read_idle[p]) begin
        pair_idle_next[p/2] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_idle <= '0;
      all_idle <= 1'b0;
    end else begin
      pair_idle <= pair_idle_next;
      all_idle <= load_path_empty && pair_idle == '1;
    end
  end

  // the fail bits are registered before they are compared, since their OR spans the full height of the
  // stack. the one cycle of delay is covered by TailCycles.
  logic [NUM_PARTITIONS-1:0][5:0] registered_fail;

  always_ff @(posedge clk) begin
    if (reset) begin
      registered_fail <= '0;
    end else begin
      registered_fail <= partition_fail;
    end
  end

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign operation_write = (element == 3'd0) || phase;
  assign operation_data = (element == 3'd1 || element == 3'd3) ? phase
                        : (element == 3'd2 || element == 3'd4) ? !phase
                        : 1'b0;
  assign operation_address = (element == 3'd3 || element == 3'd4) ? ~address : address;
  assign last_operation = (element == 3'd5) && (address == 8'hff);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= Idle;
      active <= 1'b0;
      select <= 1'b0;
      done <= 1'b0;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (start) begin
            state <= Drain;
            active <= 1'b1;
            done <= 1'b0;
            wait_count <= '0;
          end
        end
        Drain: begin
          if (!all_idle) begin
            wait_count <= '0;
          end else if (wait_count == 6'(DrainCycles - 1)) begin
            state <= Clear;
            select <= 1'b1;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end
        Clear: begin
          state <= Run;
          element <= '0;
          address <= '0;
          phase <= 1'b0;
        end
        Run: begin
          if (element == 3'd0 || element == 3'd5 || phase) begin
            phase <= 1'b0;
            address <= address + 8'd1;
            if (address == 8'hff) begin
              element <= element + 3'd1;
            end
          end else begin
            phase <= 1'b1;
          end
          if (last_operation) begin
            state <= Tail;
            wait_count <= '0;
          end
        end
        Tail: begin
          if (wait_count == 6'(TailCycles - 1)) begin
            state <= Idle;
            active <= 1'b0;
            select <= 1'b0;
            done <= 1'b1;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // result
  // Neither a reset nor a start clears the result. It changes only as done rises, after done has been low
  // for a whole run, so the TAP's synchronized done is low whenever pass or a fail bit changes.
  always_ff @(posedge clk) begin
    if (state == Tail && wait_count == 6'(TailCycles - 1)) begin
      pass <= registered_fail == '0;
      fail <= registered_fail;
    end
  end

  // broadcast, one register beside each pair
  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= '0;
      command_clear <= '0;
    end else begin
      command_valid <= {NUM_PAIRS{state == Run}};
      command_clear <= {NUM_PAIRS{state == Clear}};
    end
  end

  always_ff @(posedge clk) begin
    command_write <= {NUM_PAIRS{operation_write}};
    command_address <= {NUM_PAIRS{operation_address}};
    command_data <= {NUM_PAIRS{operation_data}};
  end

endmodule
