// Behavioural model of fakeram_256x128

module fakeram_256x128 (
  output reg  [128-1:0] rd_out,
  input  wire [8-1:0] addr_in,
  input  wire          we_in,
  input  wire [128-1:0] wd_in,
  input  wire          clk,
  input  wire          ce_in
);

  reg [128-1:0] mem [0:256-1];

  // Read the old word on a write, as the macro's timing view implies
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
