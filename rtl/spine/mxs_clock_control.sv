// Root clock gate and stop sequence

module mxs_clock_control (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       scan_en,
  input  logic       control_write,
  input  logic       control_clock_enable,
  input  logic [7:0] stat_ingress_busy,
  input  logic       bridge_busy,
  output logic       cluster_clk,
  output logic       clock_enable,
  output logic       clock_running,
  output logic       stopping,
  output logic       cfg_stop,
  output logic       schedule_halt,
  output logic       gated_edge
);

  // Wait for cfg_stop to reach the slices before trusting stat_ingress_busy
  localparam logic [4:0] SettleCycles = 5'd7;

  // Keep the gate open for up to 7 cycles to the last granting phase 7,
  // then 14 cycles until that cell's last beat leaves the slice egress
  // register, plus margin
  localparam logic [4:0] DrainCycles = 5'd24;

  logic       clock_enable_q;
  logic       gate_open_q;
  logic       halt_q;
  logic [4:0] wait_count_q;
  logic       ingress_idle_q;
  logic       gate_enable;
  logic       gated_edge_q;

  // Gate the cluster clock, held open during a core reset
  assign gate_enable = gate_open_q | core_reset;

  mxs_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (cluster_clk)
  );

  // Mark cycles that follow an edge of the cluster clock
  always_ff @(posedge clk) begin
    gated_edge_q <= gate_enable;
  end

  // Sample the ingress state of every slice
  always_ff @(posedge clk) begin
    ingress_idle_q <= ~|stat_ingress_busy;
  end

  // Run the stop sequence
  always_ff @(posedge clk) begin
    if (core_reset) begin
      clock_enable_q <= 1'b1;
      gate_open_q <= 1'b1;
      halt_q <= 1'b0;
      wait_count_q <= '0;
    end else if (control_write && control_clock_enable) begin
      clock_enable_q <= 1'b1;
      gate_open_q <= 1'b1;
      halt_q <= 1'b0;
    end else if (control_write && clock_enable_q) begin
      clock_enable_q <= 1'b0;
      wait_count_q <= SettleCycles;
    end else if (!clock_enable_q && gate_open_q) begin
      if (wait_count_q != '0) begin
        wait_count_q <= wait_count_q - 5'd1;
      end else if (!halt_q) begin
        if (ingress_idle_q) begin
          halt_q <= 1'b1;
          wait_count_q <= DrainCycles;
        end
      end else if (!bridge_busy) begin
        gate_open_q <= 1'b0;
      end
    end
  end

  assign clock_enable = clock_enable_q;
  assign clock_running = gate_open_q;
  assign stopping = ~clock_enable_q & gate_open_q;
  // Hold the slices' ingress stopped through a core reset as well, since
  // clock_enable_q is set on its first edge, before the slices act on it
  assign cfg_stop = ~clock_enable_q | core_reset;
  assign schedule_halt = halt_q;
  assign gated_edge = gated_edge_q;

endmodule
