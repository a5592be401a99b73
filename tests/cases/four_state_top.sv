// Four-state reset harness

`timescale 1ps / 1fs

`ifndef FOUR_STATE_DESIGN
`define FOUR_STATE_DESIGN mxs_top
`endif

module four_state_top;

  localparam real ClockHalf = 555.5;
  localparam real ApbClockHalf = 5000.0;
  localparam int ResetCycles = 64;
  localparam int CheckCycles = 400;
  localparam int CreditStart = 40;
  localparam int CellStart = 60;
  localparam int ReadStart = 200;

  logic          clk;
  logic          rst_n;
  logic [7:0]    ingress_valid;
  logic [7:0]    ingress_last;
  logic [1023:0] ingress_data;
  logic [7:0]    ingress_ready;
  logic [7:0]    egress_valid;
  logic [7:0]    egress_last;
  logic [1023:0] egress_data;
  logic [7:0]    egress_credit;
  logic          pclk;
  logic          presetn;
  logic [11:0]   apb_paddr;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en;
  logic [18:0]   scan_in;
  logic [18:0]   scan_out;

  `FOUR_STATE_DESIGN u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .ingress_valid (ingress_valid),
    .ingress_last  (ingress_last),
    .ingress_data  (ingress_data),
    .ingress_ready (ingress_ready),
    .egress_valid  (egress_valid),
    .egress_last   (egress_last),
    .egress_data   (egress_data),
    .egress_credit (egress_credit),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(ClockHalf) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(ApbClockHalf) pclk = ~pclk;
  end

  // CRC-32 of IEEE 802.3 over bytes 0 to 123
  function automatic logic [31:0] cell_crc(input logic [1023:0] contents);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 124; i++) begin
      crc = crc ^ {24'h0, contents[8*i +: 8]};
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Build a cell to outputs 1 and 2
  function automatic logic [1023:0] make_cell();
    logic [1023:0] contents;
    contents = '0;
    contents[7:0] = 8'h06;
    for (int i = 1; i < 124; i++)
      contents[8*i +: 8] = i[7:0];
    contents[1023:992] = cell_crc(contents);
    return contents;
  endfunction

  int cycle;
  logic checking;
  int egress_beats;
  int ingress_beats;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Count handshakes, for the log only
  always @(posedge clk) begin
    if (checking) begin
      ingress_beats <= ingress_beats + (ingress_valid[0] & ingress_ready[0]);
      egress_beats <= egress_beats + $countones(egress_valid);
    end
  end

  // Name the first control output that is not 0 or 1
  task automatic find_unknown(input string name, input logic [18:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        $display("four_state: FAIL %s[%0d] is %b at %0t, clk cycle %0d after reset",
                 name, i, value[i], $time, cycle);
        $finish;
      end
    end
  endtask

  // Check control outputs between clock edges
  always @(negedge clk) begin
    if (checking) begin
      find_unknown("ingress_ready", {11'h0, ingress_ready}, 8);
      find_unknown("egress_valid", {11'h0, egress_valid}, 8);
      find_unknown("egress_last", {11'h0, egress_last}, 8);
      find_unknown("apb_pready", {18'h0, apb_pready}, 1);
      find_unknown("apb_pslverr", {18'h0, apb_pslverr}, 1);
      find_unknown("scan_out", scan_out, 19);
    end
  end

  // Drive one cell on input 0
  task automatic send_cell(input logic [1023:0] contents);
    for (int b = 0; b < 8; b++) begin
      ingress_valid[0] = 1'b1;
      ingress_last[0] = (b == 7);
      ingress_data[127:0] = contents[128*b +: 128];
      @(posedge clk);
      while (!ingress_ready[0])
        @(posedge clk);
      @(negedge clk);
    end
    ingress_valid[0] = 1'b0;
    ingress_last[0] = 1'b0;
    ingress_data[127:0] = '0;
  endtask

  // Read one register over APB
  task automatic apb_read(input logic [11:0] address);
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (!apb_pready)
      @(posedge pclk);
    $display("four_state: APB read 0x%03h gave 0x%08h, pslverr %b at %0t",
             address, apb_prdata, apb_pslverr, $time);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    rst_n = 1'b0;
    presetn = 1'b0;
    ingress_valid = '0;
    ingress_last = '0;
    ingress_data = '0;
    egress_credit = '0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    cycle = 0;
    egress_beats = 0;
    ingress_beats = 0;

    // Hold both resets from the all-X start
    $display("four_state: both resets low for %0d clk cycles", ResetCycles);
    repeat (ResetCycles) @(posedge clk);

    // Release both resets together and start checking
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    cycle = 0;
    checking = 1'b1;
    $display("four_state: resets released at %0t, checking %0d clk cycles", $time, CheckCycles);

    // Give four credits to every output
    wait (cycle == CreditStart);
    @(negedge clk);
    egress_credit = 8'hFF;
    repeat (4) @(negedge clk);
    egress_credit = 8'h00;

    // Send one multicast cell
    wait (cycle == CellStart);
    @(negedge clk);
    send_cell(make_cell());
  end

  // Read ID once the core has left reset on the APB side
  initial begin
    wait (checking && cycle == ReadStart);
    apb_read(12'h000);
  end

  // End the run whether or not the traffic finished
  initial begin
    wait (checking && cycle == CheckCycles);
    $display("four_state: %0d ingress beats taken, %0d egress beats seen", ingress_beats, egress_beats);
    $display("four_state: PASS no control output unknown in %0d clk cycles after reset", CheckCycles);
    $finish;
  end

endmodule
