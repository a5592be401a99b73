// Crossbar with match registers

module mxs_crossbar (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic [2:0]       phase,
  input  logic             slot_start,
  input  logic [7:0]       output_granted,
  input  logic [7:0][2:0]  granted_input,
  input  logic [7:0]       tx_valid,
  input  logic [7:0]       tx_last,
  input  logic [7:0][127:0] tx_data,
  output logic [7:0]       rx_valid,
  output logic [7:0]       rx_last,
  output logic [7:0][127:0] rx_data
);

  logic            match_clk;
  logic            pending_clk;
  logic            select_clk;
  logic [7:0]      match_valid_q;
  logic [7:0][2:0] match_index_q;
  logic [7:0]      pending_valid_q;
  logic [7:0][2:0] pending_index_q;
  logic [7:0][7:0] select_next;
  logic [7:0][7:0] select_q;

  logic [7:0]       input_valid_q;
  logic [7:0]       input_last_q;
  logic [7:0][127:0] input_data_q;
  logic [7:0]       output_valid;
  logic [7:0]       output_last;
  logic [7:0][127:0] output_data;
  logic [7:0]       rx_valid_q;
  logic [7:0]       rx_last_q;
  logic [7:0][127:0] rx_data_q;

  // Collect the grants of the slot in odd phases
  mxs_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (phase[0] | core_reset),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    if (core_reset || slot_start) begin
      match_valid_q <= '0;
    end else begin
      match_valid_q <= match_valid_q | output_granted;
    end
  end

  always_ff @(posedge match_clk) begin
    for (int o = 0; o < 8; o++) begin
      if (output_granted[o]) begin
        match_index_q[o] <= granted_input[o];
      end
    end
  end

  // Hold the final match of the slot from the end of phase 7
  mxs_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (slot_start | core_reset),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (core_reset) begin
      pending_valid_q <= '0;
    end else begin
      pending_valid_q <= match_valid_q | output_granted;
    end
  end

  always_ff @(posedge pending_clk) begin
    for (int o = 0; o < 8; o++) begin
      if (output_granted[o]) begin
        pending_index_q[o] <= granted_input[o];
      end else begin
        pending_index_q[o] <= match_index_q[o];
      end
    end
  end

  // Switch the select at the end of phase 2, when beat 7 of the previous
  // cell leaves the input register and beat 0 of the next one arrives
  mxs_clock_gate u_select_gate (
    .clk         (clk),
    .enable      ((phase == 3'd2) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  for (genvar o = 0; o < 8; o++) begin : g_select
    for (genvar i = 0; i < 8; i++) begin : g_input
      assign select_next[o][i] = pending_valid_q[o] & (pending_index_q[o] == 3'(i));
    end
  end

  always_ff @(posedge select_clk) begin
    if (core_reset) begin
      select_q <= '0;
    end else begin
      select_q <= select_next;
    end
  end

  // Register the beats from every slice
  always_ff @(posedge clk) begin
    if (core_reset) begin
      input_valid_q <= '0;
    end else begin
      input_valid_q <= tx_valid;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_input
    logic         input_clk;
    logic         last_q;
    logic [127:0] data_q;

    mxs_clock_gate u_input_gate (
      .clk         (clk),
      .enable      (tx_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      last_q <= tx_last[i];
      data_q <= tx_data[i];
    end

    assign input_last_q[i] = last_q;
    assign input_data_q[i] = data_q;
  end

  // Select one input per output with an AND-OR tree
  for (genvar o = 0; o < 8; o++) begin : g_select_data
    logic [7:0][127:0] masked;

    for (genvar i = 0; i < 8; i++) begin : g_input
      assign masked[i] = {128{select_q[o][i]}} & input_data_q[i];
    end

    assign output_valid[o] = |(select_q[o] & input_valid_q);
    assign output_last[o] = |(select_q[o] & input_last_q);
    assign output_data[o] = masked[0] | masked[1] | masked[2] | masked[3] | masked[4] | masked[5] | masked[6] | masked[7];
  end

  // Register the beats to every slice. A reset loads the cleared select
  // result, so the data needs no reset term of its own.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rx_valid_q <= '0;
    end else begin
      rx_valid_q <= output_valid;
    end
  end

  for (genvar o = 0; o < 8; o++) begin : g_output
    logic         output_clk;
    logic         last_q;
    logic [127:0] data_q;

    mxs_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_valid[o] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      last_q <= output_last[o];
      data_q <= output_data[o];
    end

    assign rx_last_q[o] = last_q;
    assign rx_data_q[o] = data_q;
  end

  assign rx_valid = rx_valid_q;
  assign rx_last = rx_last_q;
  assign rx_data = rx_data_q;

endmodule
