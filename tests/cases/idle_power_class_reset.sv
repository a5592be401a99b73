// Class-driven reset into a scan flop
`timescale 1ns/1ps

// Scan flop in the shape that yosys writes from the kit's Liberty: two
// registers read one next-state net
module case_scan_flop (
  input  wire CLK,
  input  wire D,
  input  wire SE,
  input  wire SI,
  output wire QN
);

  reg  IQN;
  reg  shadow;
  wire next_state;

  assign next_state = (~D & ~SE) | (~D & ~SI) | (SE & ~SI);

  always @(posedge CLK)
    IQN <= next_state;

  always @(posedge CLK)
    shadow <= next_state;

  assign QN = IQN;

endmodule

// Two-flop reset synchronizer with its scan inputs held low
module case_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_en,
  output wire rst_n_sync
);

  wire first_qn;
  wire second_qn;

  case_scan_flop u_first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(1'b0), .QN(first_qn));
  case_scan_flop u_second (.CLK(clk), .D(~first_qn), .SE(scan_en), .SI(1'b0), .QN(second_qn));

  assign rst_n_sync = ~second_qn;

endmodule

module idle_power_class_reset;

  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 0;
  wire  rst_n_sync;

  case_sync u_sync (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .rst_n_sync(rst_n_sync));

  // Release the reset from a class task, as the cluster bench does
  class sequencer;
    task automatic release_reset();
      repeat (4) @(posedge clk);
      #0.4;
      rst_n = 1;
    endtask
  endclass

  initial forever #0.5 clk = ~clk;

  initial begin
    sequencer seq;
    seq = new();
    seq.release_reset();
    repeat (4) @(posedge clk);
    if (rst_n_sync === 1'b1)
      $display("CASE PASS the synchronizer released the reset");
    else
      $display("CASE FAIL the synchronizer output is %b four cycles after rst_n rose", rst_n_sync);
    $finish;
  end

endmodule
