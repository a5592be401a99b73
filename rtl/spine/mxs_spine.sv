// Cluster spine

module mxs_spine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pclk,
  input  logic              presetn,
  input  logic              scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0]        scan_out,

  input  logic [11:0]       apb_paddr,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  input  logic [7:0]        egress_credit,

  output logic              slice_clk,
  output logic [7:0]        slice_rst_n,

  input  logic [7:0]        xbar_tx_valid,
  input  logic [7:0]        xbar_tx_last,
  input  logic [7:0][127:0] xbar_tx_data,
  output logic [7:0]        xbar_rx_valid,
  output logic [7:0]        xbar_rx_last,
  output logic [7:0][127:0] xbar_rx_data,

  input  logic [7:0][7:0]   req_valid,
  input  logic [7:0][11:0]  req_stamp,
  output logic [7:0][7:0]   grant,
  output logic [7:0]        sched_free,
  output logic              sched_slot_start,

  output logic [7:0]        cfg_egress_enable,
  output logic              cfg_stop,
  output logic [7:0]        reg_valid,
  output logic              reg_write,
  output logic [3:0]        reg_addr,
  input  logic [7:0][31:0]  reg_rdata,
  input  logic [7:0][7:0]   stat_voq_busy,
  input  logic [7:0]        stat_ingress_busy
);

  logic            core_reset;
  logic            power_on_reset;
  logic            cluster_clk;
  logic            clock_enable;
  logic            clock_running;
  logic            stopping;
  logic            schedule_halt;
  logic            gated_edge;
  logic [2:0]      phase;
  logic            slot_start;
  logic [11:0]     slot;
  logic [7:0][5:0] credit;
  logic [7:0]      output_granted;
  logic [7:0][2:0] granted_input;
  logic [7:0]      first_beat;

  logic            bridge_request;
  logic [9:0]      bridge_address;
  logic            bridge_write;
  logic [7:0]      bridge_wdata;
  logic            bridge_acknowledge;
  logic            bridge_error;
  logic [31:0]     bridge_rdata;
  logic            bridge_reset_status;
  logic            bridge_busy;
  logic            control_write;
  logic            control_clock_enable;

  // Scan chains are inserted by the flow
  assign scan_out = '0;

  // Resets
  mxs_reset_control u_reset_control (
    .clk            (clk),
    .cluster_clk    (cluster_clk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .core_reset     (core_reset),
    .power_on_reset (power_on_reset),
    .slice_rst_n    (slice_rst_n)
  );

  // Root clock gate
  mxs_clock_control u_clock_control (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .control_write        (control_write),
    .control_clock_enable (control_clock_enable),
    .stat_ingress_busy    (stat_ingress_busy),
    .bridge_busy          (bridge_busy),
    .cluster_clk          (cluster_clk),
    .clock_enable         (clock_enable),
    .clock_running        (clock_running),
    .stopping             (stopping),
    .cfg_stop             (cfg_stop),
    .schedule_halt        (schedule_halt),
    .gated_edge           (gated_edge)
  );

  assign slice_clk = cluster_clk;

  // Slot timing
  mxs_slot_timer u_slot_timer (
    .clk        (cluster_clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .phase      (phase),
    .slot_start (slot_start),
    .slot       (slot)
  );

  assign sched_slot_start = slot_start;

  // Scheduler
  mxs_scheduler u_scheduler (
    .clk            (cluster_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .phase_odd      (phase[0]),
    .slot_start     (slot_start),
    .slot           (slot),
    .schedule_halt  (schedule_halt),
    .credit         (credit),
    .req_valid      (req_valid),
    .req_stamp      (req_stamp),
    .grant          (grant),
    .sched_free     (sched_free),
    .output_granted (output_granted),
    .granted_input  (granted_input)
  );

  // Crossbar
  mxs_crossbar u_crossbar (
    .clk            (cluster_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .phase          (phase),
    .slot_start     (slot_start),
    .output_granted (output_granted),
    .granted_input  (granted_input),
    .tx_valid       (xbar_tx_valid),
    .tx_last        (xbar_tx_last),
    .tx_data        (xbar_tx_data),
    .rx_valid       (xbar_rx_valid),
    .rx_last        (xbar_rx_last),
    .rx_data        (xbar_rx_data)
  );

  // Credits, on the ungated clock. Beat 0 of every cell is in the
  // crossbar output register in phase 4.
  assign first_beat = xbar_rx_valid & {8{phase == 3'd4}};

  for (genvar o = 0; o < 8; o++) begin : g_credit
    mxs_credit_counter u_credit_counter (
      .clk            (clk),
      .power_on_reset (power_on_reset),
      .core_reset     (core_reset),
      .gated_edge     (gated_edge),
      .credit_return  (egress_credit[o]),
      .grant          (output_granted[o]),
      .first_beat     (first_beat[o]),
      .credit         (credit[o])
    );
  end

  // APB slave and register bridge
  mxs_apb_slave u_apb_slave (
    .pclk                (pclk),
    .presetn             (presetn),
    .scan_en             (scan_en),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .bridge_request      (bridge_request),
    .bridge_address      (bridge_address),
    .bridge_write        (bridge_write),
    .bridge_wdata        (bridge_wdata),
    .bridge_acknowledge  (bridge_acknowledge),
    .bridge_error        (bridge_error),
    .bridge_rdata        (bridge_rdata),
    .bridge_reset_status (bridge_reset_status)
  );

  mxs_register_bridge u_register_bridge (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .bridge_request       (bridge_request),
    .bridge_address       (bridge_address),
    .bridge_write         (bridge_write),
    .bridge_wdata         (bridge_wdata),
    .bridge_acknowledge   (bridge_acknowledge),
    .bridge_error         (bridge_error),
    .bridge_rdata         (bridge_rdata),
    .bridge_reset_status  (bridge_reset_status),
    .bridge_busy          (bridge_busy),
    .clock_enable         (clock_enable),
    .clock_running        (clock_running),
    .stopping             (stopping),
    .control_write        (control_write),
    .control_clock_enable (control_clock_enable),
    .credit               (credit),
    .stat_voq_busy        (stat_voq_busy),
    .cfg_egress_enable    (cfg_egress_enable),
    .reg_valid            (reg_valid),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_rdata            (reg_rdata)
  );

endmodule
