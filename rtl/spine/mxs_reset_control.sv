// Reset synchronizers and slice resets

module mxs_reset_control (
  input  logic       clk,
  input  logic       cluster_clk,
  input  logic       rst_n,
  input  logic       presetn,
  output logic       core_reset,
  output logic       power_on_reset,
  output logic [7:0] slice_rst_n
);

  logic core_reset_n;
  logic apb_reset_n;

  // Synchronize both resets on the ungated clock
  mxs_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_reset_n)
  );

  mxs_sync u_apb_reset_sync (
    .clk      (clk),
    .async_in (presetn),
    .sync_out (apb_reset_n)
  );

  assign core_reset = ~core_reset_n;

  // Power-on reset is both resets at once
  assign power_on_reset = ~core_reset_n & ~apb_reset_n;

  // Register one reset per slice, placed beside it. The gate is held open
  // during a core reset, so these see every reset cycle. The keep attribute
  // stops synthesis from merging the eight copies into one.
  for (genvar p = 0; p < 8; p++) begin : g_slice
    (* keep *)
    always_ff @(posedge cluster_clk) begin
      slice_rst_n[p] <= core_reset_n;
    end
  end

endmodule
