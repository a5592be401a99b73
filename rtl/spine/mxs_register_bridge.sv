// Register bridge, core side

module mxs_register_bridge (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             bridge_request,
  input  logic [9:0]       bridge_address,
  input  logic             bridge_write,
  input  logic [7:0]       bridge_wdata,
  output logic             bridge_acknowledge,
  output logic             bridge_error,
  output logic [31:0]      bridge_rdata,
  output logic             bridge_reset_status,
  output logic             bridge_busy,
  input  logic             clock_enable,
  input  logic             clock_running,
  input  logic             stopping,
  output logic             control_write,
  output logic             control_clock_enable,
  input  logic [7:0][5:0]  credit,
  input  logic [7:0][7:0]  stat_voq_busy,
  output logic [7:0]       cfg_egress_enable,
  output logic [7:0]       reg_valid,
  output logic             reg_write,
  output logic [3:0]       reg_addr,
  input  logic [7:0][31:0] reg_rdata
);

  localparam logic [31:0] Identification = 32'h4D58_5301;

  // Slice rdata is taken in the third cycle after reg_valid
  localparam logic [1:0] SliceReadCycle = 2'd3;

  typedef enum logic [1:0] {
    WaitLow,
    Idle,
    Decode,
    SliceAccess
  } bridge_state_t;

  bridge_state_t state_q;
  logic [5:0]    reset_count_q;
  logic          reset_status_q;
  logic          request_sync;
  logic          capture;
  logic          capture_clk;
  logic [9:0]    address_q;
  logic          write_q;
  logic [7:0]    wdata_q;
  logic [1:0]    slice_count_q;
  logic [7:0]    reg_valid_q;
  logic          acknowledge_q;
  logic          error_q;
  logic          rdata_load;
  logic          rdata_clk;
  logic [31:0]   rdata_next;
  logic [31:0]   rdata_q;
  logic [7:0]    egress_enable_q;

  logic          select_global;
  logic          select_slice;
  logic [2:0]    slice_index;
  logic          select_identification;
  logic          select_control;
  logic          select_status;
  logic          select_egress_enable;
  logic          select_voq_low;
  logic          select_voq_high;
  logic          select_credit;
  logic          gated_target;
  logic          refused;
  logic          decode_done;
  logic          slice_done;
  logic [31:0]   global_rdata;
  logic [31:0]   voq_busy_low;
  logic [31:0]   voq_busy_high;
  logic [5:0]    credit_selected;

  // Synchronize the request from pclk
  mxs_sync u_request_sync (
    .clk      (clk),
    .async_in (bridge_request),
    .sync_out (request_sync)
  );

  // Hold the reset status for 64 cycles after a core reset. The APB side
  // needs up to four pclk cycles to see it and drop its request, and no
  // request raised before then may be acted on.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_count_q <= '1;
      reset_status_q <= 1'b1;
    end else begin
      if (reset_count_q != '0) begin
        reset_count_q <= reset_count_q - 6'd1;
      end
      reset_status_q <= reset_count_q != '0;
    end
  end

  // Capture the held request fields, which are stable while it is high
  assign capture = (state_q == Idle) & request_sync & ~reset_status_q;

  mxs_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture | core_reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Clear the fields that drive reg_write and reg_addr of every slice
  always_ff @(posedge capture_clk) begin
    if (core_reset) begin
      address_q <= '0;
      write_q <= 1'b0;
    end else begin
      address_q <= bridge_address;
      write_q <= bridge_write;
    end
  end

  always_ff @(posedge capture_clk) begin
    wdata_q <= bridge_wdata;
  end

  // Decode the word address
  assign select_global = address_q[9:6] == 4'd0;
  assign select_slice = (address_q[9:8] == 2'b00) & (address_q[7] ^ address_q[6]);
  assign slice_index = {address_q[7], address_q[5:4]};
  assign select_identification = select_global & (address_q[5:0] == 6'd0);
  assign select_control = select_global & (address_q[5:0] == 6'd1);
  assign select_status = select_global & (address_q[5:0] == 6'd2);
  assign select_egress_enable = select_global & (address_q[5:0] == 6'd3);
  assign select_voq_low = select_global & (address_q[5:0] == 6'd4);
  assign select_voq_high = select_global & (address_q[5:0] == 6'd5);
  assign select_credit = select_global & (address_q[5:3] == 3'd1);

  // Refuse registers on the cluster clock while it is stopped or stopping
  assign gated_target = select_identification | select_egress_enable | select_voq_low | select_voq_high | select_slice;
  assign refused = gated_target & ~clock_enable;

  assign decode_done = (state_q == Decode) & (~select_slice | refused);
  assign slice_done = (state_q == SliceAccess) & (slice_count_q == SliceReadCycle);

  // Read the global registers
  assign voq_busy_low = stat_voq_busy[3:0];
  assign voq_busy_high = stat_voq_busy[7:4];
  assign credit_selected = credit[address_q[2:0]];

  always_comb begin
    global_rdata = '0;
    if (select_identification) begin
      global_rdata = Identification;
    end
    if (select_control) begin
      global_rdata[0] = clock_enable;
    end
    if (select_status) begin
      global_rdata[1:0] = {stopping, clock_running};
    end
    if (select_egress_enable) begin
      global_rdata[7:0] = egress_enable_q;
    end
    if (select_voq_low) begin
      global_rdata = voq_busy_low;
    end
    if (select_voq_high) begin
      global_rdata = voq_busy_high;
    end
    if (select_credit) begin
      global_rdata[5:0] = credit_selected;
    end
  end

  // Step through one access. The slice count wraps back to zero as the
  // slice access ends.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state_q <= WaitLow;
      slice_count_q <= '0;
      reg_valid_q <= '0;
      acknowledge_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      reg_valid_q <= '0;
      case (state_q)
        WaitLow: begin
          if (!request_sync) begin
            acknowledge_q <= 1'b0;
            state_q <= Idle;
          end
        end
        Idle: begin
          if (capture) begin
            state_q <= Decode;
          end
        end
        Decode: begin
          if (select_slice && !refused) begin
            reg_valid_q[slice_index] <= 1'b1;
            state_q <= SliceAccess;
          end else begin
            acknowledge_q <= request_sync;
            error_q <= refused;
            state_q <= WaitLow;
          end
        end
        SliceAccess: begin
          slice_count_q <= slice_count_q + 2'd1;
          if (slice_done) begin
            acknowledge_q <= request_sync;
            error_q <= 1'b0;
            state_q <= WaitLow;
          end
        end
      endcase
    end
  end

  // Load read data as the access ends, zero for a write or a refusal
  assign rdata_load = decode_done | slice_done;

  always_comb begin
    if (write_q || refused) begin
      rdata_next = '0;
    end else if (state_q == SliceAccess) begin
      rdata_next = reg_rdata[slice_index];
    end else begin
      rdata_next = global_rdata;
    end
  end

  mxs_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= rdata_next;
  end

  // Write the global registers
  assign control_write = decode_done & select_control & write_q;
  assign control_clock_enable = wdata_q[0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      egress_enable_q <= '1;
    end else if (decode_done && select_egress_enable && write_q && !refused) begin
      egress_enable_q <= wdata_q;
    end
  end

  assign bridge_acknowledge = acknowledge_q;
  assign bridge_error = error_q;
  assign bridge_rdata = rdata_q;
  assign bridge_reset_status = reset_status_q;
  assign bridge_busy = (state_q == Decode) | (state_q == SliceAccess);
  assign cfg_egress_enable = egress_enable_q;
  assign reg_valid = reg_valid_q;
  assign reg_write = write_q;
  assign reg_addr = address_q[3:0];

endmodule
