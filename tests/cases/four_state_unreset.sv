// Cluster top with an unreset egress valid

module mxs_top_unreset (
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

  logic [7:0] credit_seen;

  // Reset the ingress side only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_ready <= '0;
      egress_last <= '0;
    end else begin
      ingress_ready <= ~ingress_valid;
      egress_last <= '0;
    end
  end

  // The valid keeps its power-up value until a credit arrives, because it
  // has no reset
  always_ff @(posedge clk) begin
    credit_seen <= egress_credit;
    if (|credit_seen)
      egress_valid <= '0;
  end

  assign egress_data = ingress_data;
  assign apb_prdata = '0;
  assign apb_pready = apb_psel & apb_penable & presetn;
  assign apb_pslverr = 1'b0;
  assign scan_out = scan_in;

endmodule
