// Saltator-MXS cluster top

module mxs_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [7:0]    ingress_valid,
  input  logic [7:0]    ingress_last,
  input  logic [1023:0] ingress_data,
  output logic [7:0]    ingress_ready,
  output logic [7:0]    egress_valid,
  output logic [7:0]    egress_last,
  output logic [1023:0] egress_data,
  input  logic [7:0]    egress_credit,
  input  logic          pclk,
  input  logic          presetn,
  input  logic [11:0]   apb_paddr,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  input  logic          scan_en,
  input  logic [18:0]   scan_in,
  output logic [18:0]   scan_out
);

  logic              slice_clk;
  logic [7:0]        slice_rst_n;
  logic [7:0]        xbar_tx_valid;
  logic [7:0]        xbar_tx_last;
  logic [7:0][127:0] xbar_tx_data;
  logic [7:0]        xbar_rx_valid;
  logic [7:0]        xbar_rx_last;
  logic [7:0][127:0] xbar_rx_data;
  logic [7:0][7:0]   req_valid;
  logic [7:0][11:0]  req_stamp;
  logic [7:0][7:0]   grant;
  logic [7:0]        sched_free;
  logic              sched_slot_start;
  logic [7:0]        cfg_egress_enable;
  logic              cfg_stop;
  logic [7:0]        reg_valid;
  logic              reg_write;
  logic [3:0]        reg_addr;
  logic [7:0][31:0]  reg_rdata;
  logic [7:0][7:0]   stat_voq_busy;
  logic [7:0]        stat_ingress_busy;

  // Spine
  mxs_spine u_spine (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .scan_en           (scan_en),
    .scan_in           (scan_in[18:16]),
    .scan_out          (scan_out[18:16]),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .egress_credit     (egress_credit),
    .slice_clk         (slice_clk),
    .slice_rst_n       (slice_rst_n),
    .xbar_tx_valid     (xbar_tx_valid),
    .xbar_tx_last      (xbar_tx_last),
    .xbar_tx_data      (xbar_tx_data),
    .xbar_rx_valid     (xbar_rx_valid),
    .xbar_rx_last      (xbar_rx_last),
    .xbar_rx_data      (xbar_rx_data),
    .req_valid         (req_valid),
    .req_stamp         (req_stamp),
    .grant             (grant),
    .sched_free        (sched_free),
    .sched_slot_start  (sched_slot_start),
    .cfg_egress_enable (cfg_egress_enable),
    .cfg_stop          (cfg_stop),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_rdata         (reg_rdata),
    .stat_voq_busy     (stat_voq_busy),
    .stat_ingress_busy (stat_ingress_busy)
  );

  // Port 0
  mxs_slice u_slice_0 (
    .clk               (slice_clk),
    .rst_n             (slice_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0]),
    .ingress_valid     (ingress_valid[0]),
    .ingress_last      (ingress_last[0]),
    .ingress_data      (ingress_data[127:0]),
    .ingress_ready     (ingress_ready[0]),
    .egress_valid      (egress_valid[0]),
    .egress_last       (egress_last[0]),
    .egress_data       (egress_data[127:0]),
    .xbar_tx_valid     (xbar_tx_valid[0]),
    .xbar_tx_last      (xbar_tx_last[0]),
    .xbar_tx_data      (xbar_tx_data[0]),
    .xbar_rx_valid     (xbar_rx_valid[0]),
    .xbar_rx_last      (xbar_rx_last[0]),
    .xbar_rx_data      (xbar_rx_data[0]),
    .req_valid         (req_valid[0]),
    .req_stamp         (req_stamp[0]),
    .grant             (grant[0]),
    .sched_free        (sched_free),
    .sched_slot_start  (sched_slot_start),
    .cfg_egress_enable (cfg_egress_enable),
    .cfg_stop          (cfg_stop),
    .reg_valid         (reg_valid[0]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_rdata         (reg_rdata[0]),
    .stat_voq_busy     (stat_voq_busy[0]),
    .stat_ingress_busy (stat_ingress_busy[0])
  );

  // Port 1
  mxs_slice u_slice_1 (
    .clk               (slice_clk),
    .rst_n             (slice_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2]),
    .ingress_valid     (ingress_valid[1]),
    .ingress_last      (ingress_last[1]),
    .ingress_data      (ingress_data[255:128]),
    .ingress_ready     (ingress_ready[1]),
    .egress_valid      (egress_valid[1]),
    .egress_last       (egress_last[1]),
    .egress_data       (egress_data[255:128]),
    .xbar_tx_valid     (xbar_tx_valid[1]),
    .xbar_tx_last      (xbar_tx_last[1]),
    .xbar_tx_data      (xbar_tx_data[1]),
    .xbar_rx_valid     (xbar_rx_valid[1]),
    .xbar_rx_last      (xbar_rx_last[1]),
    .xbar_rx_data      (xbar_rx_data[1]),
    .req_valid         (req_valid[1]),
    .req_stamp         (req_stamp[1]),
    .grant             (grant[1]),
    .sched_free        (sched_free),
    .sched_slot_start  (sched_slot_start),
    .cfg_egress_enable (cfg_egress_enable),
    .cfg_stop          (cfg_stop),
    .reg_valid         (reg_valid[1]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_rdata         (reg_rdata[1]),
    .stat_voq_busy     (stat_voq_busy[1]),
    .stat_ingress_busy (stat_ingress_busy[1])
  );

  // Port 2
  mxs_slice u_slice_2 (
    .clk               (slice_clk),
    .rst_n             (slice_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .ingress_valid     (ingress_valid[2]),
    .ingress_last      (ingress_last[2]),
    .ingress_data      (ingress_data[383:256]),
    .ingress_ready     (ingress_ready[2]),
    .egress_valid      (egress_valid[2]),
    .egress_last       (egress_last[2]),
    .egress_data       (egress_data[383:256]),
    .xbar_tx_valid     (xbar_tx_valid[2]),
    .xbar_tx_last      (xbar_tx_last[2]),
    .xbar_tx_data      (xbar_tx_data[2]),
    .xbar_rx_valid     (xbar_rx_valid[2]),
    .xbar_rx_last      (xbar_rx_last[2]),
    .xbar_rx_data      (xbar_rx_data[2]),
    .req_valid         (req_valid[2]),
    .req_stamp         (req_stamp[2]),
    .grant             (grant[2]),
    .sched_free        (sched_free),
    .sched_slot_start  (sched_slot_start),
    .cfg_egress_enable (cfg_egress_enable),
    .cfg_stop          (cfg_stop),
    .reg_valid         (reg_valid[2]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_rdata         (reg_rdata[2]),
    .stat_voq_busy     (stat_voq_busy[2]),
    .stat_ingress_busy (stat_ingress_busy[2])
  );

  // Port 3
  mxs_slice u_slice_3 (
    .clk               (slice_clk),
    .rst_n             (slice_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .ingress_valid     (ingress_valid[3]),
    .ingress_last      (ingress_last[3]),
    .ingress_data      (ingress_data[511:384]),
    .ingress_ready     (ingress_ready[3]),
    .egress_valid      (egress_valid[3]),
    .egress_last       (egress_last[3]),
    .egress_data       (egress_data[511:384]),
    .xbar_tx_valid     (xbar_tx_valid[3]),
    .xbar_tx_last      (xbar_tx_last[3]),
    .xbar_tx_data      (xbar_tx_data[3]),
    .xbar_rx_valid     (xbar_rx_valid[3]),
    .xbar_rx_last      (xbar_rx_last[3]),
    .xbar_rx_data      (xbar_rx_data[3]),
    .req_valid         (req_valid[3]),
    .req_stamp         (req_stamp[3]),
    .grant             (grant[3]),
    .sched_free        (sched_free),
    .sched_slot_start  (sched_slot_start),
    .cfg_egress_enable (cfg_egress_enable),
    .cfg_stop          (cfg_stop),
    .reg_valid         (reg_valid[3]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_rdata         (reg_rdata[3]),
    .stat_voq_busy     (stat_voq_busy[3]),
    .stat_ingress_busy (stat_ingress_busy[3])
  );

  // Port 4
  mxs_slice u_slice_4 (
    .clk               (slice_clk),
    .rst_n             (slice_rst_n[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8]),
    .ingress_valid     (ingress_valid[4]),
    .ingress_last      (ingress_last[4]),
    .ingress_data      (ingress_data[639:512]),
    .ingress_ready     (ingress_ready[4]),
    .egress_valid      (egress_valid[4]),
    .egress_last       (egress_last[4]),
    .egress_data       (egress_data[639:512]),
    .xbar_tx_valid     (xbar_tx_valid[4]),
    .xbar_tx_last      (xbar_tx_last[4]),
    .xbar_tx_data      (xbar_tx_data[4]),
    .xbar_rx_valid     (xbar_rx_valid[4]),
    .xbar_rx_last      (xbar_rx_last[4]),
    .xbar_rx_data      (xbar_rx_data[4]),
    .req_valid         (req_valid[4]),
    .req_stamp         (req_stamp[4]),
    .grant             (grant[4]),
    .sched_free        (sched_free),
    .sched_slot_start  (sched_slot_start),
    .cfg_egress_enable (cfg_egress_enable),
    .cfg_stop          (cfg_stop),
    .reg_valid         (reg_valid[4]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_rdata         (reg_rdata[4]),
    .stat_voq_busy     (stat_voq_busy[4]),
    .stat_ingress_busy (stat_ingress_busy[4])
  );

  // Port 5
  mxs_slice u_slice_5 (
    .clk               (slice_clk),
    .rst_n             (slice_rst_n[5]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:10]),
    .scan_out          (scan_out[11:10]),
    .ingress_valid     (ingress_valid[5]),
    .ingress_last      (ingress_last[5]),
    .ingress_data      (ingress_data[767:640]),
    .ingress_ready     (ingress_ready[5]),
    .egress_valid      (egress_valid[5]),
    .egress_last       (egress_last[5]),
    .egress_data       (egress_data[767:640]),
    .xbar_tx_valid     (xbar_tx_valid[5]),
    .xbar_tx_last      (xbar_tx_last[5]),
    .xbar_tx_data      (xbar_tx_data[5]),
    .xbar_rx_valid     (xbar_rx_valid[5]),
    .xbar_rx_last      (xbar_rx_last[5]),
    .xbar_rx_data      (xbar_rx_data[5]),
    .req_valid         (req_valid[5]),
    .req_stamp         (req_stamp[5]),
    .grant             (grant[5]),
    .sched_free        (sched_free),
    .sched_slot_start  (sched_slot_start),
    .cfg_egress_enable (cfg_egress_enable),
    .cfg_stop          (cfg_stop),
    .reg_valid         (reg_valid[5]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_rdata         (reg_rdata[5]),
    .stat_voq_busy     (stat_voq_busy[5]),
    .stat_ingress_busy (stat_ingress_busy[5])
  );

  // Port 6
  mxs_slice u_slice_6 (
    .clk               (slice_clk),
    .rst_n             (slice_rst_n[6]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[13:12]),
    .scan_out          (scan_out[13:12]),
    .ingress_valid     (ingress_valid[6]),
    .ingress_last      (ingress_last[6]),
    .ingress_data      (ingress_data[895:768]),
    .ingress_ready     (ingress_ready[6]),
    .egress_valid      (egress_valid[6]),
    .egress_last       (egress_last[6]),
    .egress_data       (egress_data[895:768]),
    .xbar_tx_valid     (xbar_tx_valid[6]),
    .xbar_tx_last      (xbar_tx_last[6]),
    .xbar_tx_data      (xbar_tx_data[6]),
    .xbar_rx_valid     (xbar_rx_valid[6]),
    .xbar_rx_last      (xbar_rx_last[6]),
    .xbar_rx_data      (xbar_rx_data[6]),
    .req_valid         (req_valid[6]),
    .req_stamp         (req_stamp[6]),
    .grant             (grant[6]),
    .sched_free        (sched_free),
    .sched_slot_start  (sched_slot_start),
    .cfg_egress_enable (cfg_egress_enable),
    .cfg_stop          (cfg_stop),
    .reg_valid         (reg_valid[6]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_rdata         (reg_rdata[6]),
    .stat_voq_busy     (stat_voq_busy[6]),
    .stat_ingress_busy (stat_ingress_busy[6])
  );

  // Port 7
  mxs_slice u_slice_7 (
    .clk               (slice_clk),
    .rst_n             (slice_rst_n[7]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:14]),
    .scan_out          (scan_out[15:14]),
    .ingress_valid     (ingress_valid[7]),
    .ingress_last      (ingress_last[7]),
    .ingress_data      (ingress_data[1023:896]),
    .ingress_ready     (ingress_ready[7]),
    .egress_valid      (egress_valid[7]),
    .egress_last       (egress_last[7]),
    .egress_data       (egress_data[1023:896]),
    .xbar_tx_valid     (xbar_tx_valid[7]),
    .xbar_tx_last      (xbar_tx_last[7]),
    .xbar_tx_data      (xbar_tx_data[7]),
    .xbar_rx_valid     (xbar_rx_valid[7]),
    .xbar_rx_last      (xbar_rx_last[7]),
    .xbar_rx_data      (xbar_rx_data[7]),
    .req_valid         (req_valid[7]),
    .req_stamp         (req_stamp[7]),
    .grant             (grant[7]),
    .sched_free        (sched_free),
    .sched_slot_start  (sched_slot_start),
    .cfg_egress_enable (cfg_egress_enable),
    .cfg_stop          (cfg_stop),
    .reg_valid         (reg_valid[7]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_rdata         (reg_rdata[7]),
    .stat_voq_busy     (stat_voq_busy[7]),
    .stat_ingress_busy (stat_ingress_busy[7])
  );

endmodule
