module smb_ring_node #(
  parameter int NUM_PARTITIONS = 8
) (
  input  logic                             ring_clk,
  input  logic                             ring_reset,
  input  logic                             ring_in_valid,
  input  logic [47:0]                      ring_in_data,
  output logic                             ring_out_valid,
  output logic [47:0]                      ring_out_data,

  input  logic                             core_reset,
  output logic [NUM_PARTITIONS-1:0]        clear_mask,
  output logic                             clear_toggle,
  input  logic                             clear_acknowledge,

  input  logic [NUM_PARTITIONS-1:0]        ready,
  input  logic [NUM_PARTITIONS-1:0]        overflow,
  input  logic [NUM_PARTITIONS-1:0]        load_pending,
  input  logic [NUM_PARTITIONS-1:0][15:0]  parity_count,
  input  logic [NUM_PARTITIONS-1:0][15:0]  dropped_count,
  input  logic [NUM_PARTITIONS-1:0][31:0]  read_count,
  input  logic [NUM_PARTITIONS-1:0][14:0]  write_pointer,
  input  logic [15:0]                      dropped_partition,
  input  logic                             mbist_active,
  input  logic                             mbist_done,
  input  logic                             mbist_fail
);

  localparam logic [7:0] AddressIdent = 8'h00;
  localparam logic [7:0] AddressStatus = 8'h01;
  localparam logic [7:0] AddressClear = 8'h02;
  localparam logic [7:0] AddressDroppedPartition = 8'h03;
  localparam logic [7:0] AddressScratch = 8'h04;
  localparam logic [31:0] IdentValue = {8'd1, 8'(NUM_PARTITIONS), 16'h5B0D};

  logic core_reset_sync;
  logic clear_acknowledge_sync;
  logic [31:0] scratch;

  logic word_kind;
  logic [4:0] word_hop;
  logic word_write;
  logic [7:0] word_address;
  logic [31:0] word_data;
  logic addressed;
  logic [3:0] partition_select;
  logic partition_present;

  logic [31:0] read_value;
  logic read_error;
  logic write_error;
  logic clear_accept;
  logic [7:0] status_ready;
  logic [7:0] status_overflow;
  logic [7:0] status_pending;
  logic [47:0] word_out;

  smb_sync #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_reset),
    .q   (core_reset_sync)
  );

  smb_sync #(
    .STAGES (2)
  ) u_clear_acknowledge_sync (
    .clk (ring_clk),
    .d   (clear_acknowledge),
    .q   (clear_acknowledge_sync)
  );

  assign word_kind = ring_in_data[47];
  assign word_hop = ring_in_data[46:42];
  assign word_write = ring_in_data[41];
  assign word_address = ring_in_data[39:32];
  assign word_data = ring_in_data[31:0];
  assign addressed = ring_in_valid && word_kind && word_hop == 5'd0;
  assign partition_select = word_address[3:0];
  assign partition_present = {1'b0, partition_select} < 5'(NUM_PARTITIONS);

  assign status_ready = 8'(ready);
  assign status_overflow = 8'(overflow);
  assign status_pending = 8'(load_pending);

  // register read
  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (word_address[7:4])
      4'h0: begin
        case (word_address[3:0])
          AddressIdent[3:0]:            read_value = IdentValue;
          AddressStatus[3:0]:           read_value = {4'd0, mbist_fail, mbist_done, mbist_active, core_reset_sync,
                                                      status_pending, status_overflow, status_ready};
          AddressClear[3:0]:            read_value = '0;
          AddressDroppedPartition[3:0]: read_value = {16'd0, dropped_partition};
          AddressScratch[3:0]:          read_value = scratch;
          default:                      read_error = 1'b1;
        endcase
      end
      4'h1: begin
        if (partition_present) begin
          read_value = {dropped_count[partition_select[2:0]], parity_count[partition_select[2:0]]};
        end else begin
          read_error = 1'b1;
        end
      end
      4'h2: begin
        if (partition_present) begin
          read_value = read_count[partition_select[2:0]];
        end else begin
          read_error = 1'b1;
        end
      end
      4'h3: begin
        if (partition_present) begin
          read_value = {17'd0, write_pointer[partition_select[2:0]]};
        end else begin
          read_error = 1'b1;
        end
      end
      default: read_error = 1'b1;
    endcase
  end

  // a clear waits for the core to be out of reset and for the previous clear to come back
  assign clear_accept = addressed && word_write && word_address == AddressClear && !ring_reset
                     && !core_reset_sync && clear_acknowledge_sync == clear_toggle;
  assign write_error = !(word_address == AddressScratch || (word_address == AddressClear && clear_accept));

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      scratch <= '0;
    end else if (addressed && word_write && word_address == AddressScratch) begin
      scratch <= word_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      clear_toggle <= 1'b0;
    end else if (clear_accept) begin
      clear_toggle <= !clear_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (clear_accept) begin
      clear_mask <= word_data[NUM_PARTITIONS-1:0];
    end
  end

  // response for hop 0, decrement for other requests, responses pass unchanged
  always_comb begin
    word_out = ring_in_data;
    if (addressed) begin
      word_out[47] = 1'b0;
      word_out[40] = word_write ? write_error : read_error;
      word_out[31:0] = word_write ? word_data : read_value;
    end else if (word_kind) begin
      word_out[46:42] = word_hop - 5'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= word_out;
  end

endmodule
