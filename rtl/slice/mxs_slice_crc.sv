// Cell CRC check

module mxs_slice_crc (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [3:0]   beat_index,
  input  logic [127:0] beat_data,

  output logic         crc_ok
);

  // The register runs over all 128 bytes, stored CRC included, so a good
  // cell always leaves this reflected residue.
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Advance the reflected register by one 128-bit beat, LSB first
  function automatic logic [31:0] advance(input logic [31:0] state, input logic [127:0] data);
    logic [31:0] register;
    logic        feedback;
    register = state;
    for (int i = 0; i < 128; i++) begin
      feedback = register[0] ^ data[i];
      register = register >> 1;
      if (feedback)
        register = register ^ POLYNOMIAL;
    end
    return register;
  endfunction

  // Rows of the data matrix, 128 bits each: bit i of the term is the XOR
  // of the data bits set in row i
  function automatic logic [32*128-1:0] data_rows();
    logic [32*128-1:0] rows;
    logic [31:0]       column;
    rows = '0;
    for (int j = 0; j < 128; j++) begin
      column = advance(32'h0, 128'h1 << j);
      for (int i = 0; i < 32; i++)
        rows[128*i + j] = column[i];
    end
    return rows;
  endfunction

  // Rows of the state matrix, 32 bits each
  function automatic logic [32*32-1:0] state_rows();
    logic [32*32-1:0] rows;
    logic [31:0]      column;
    rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = advance(32'h1 << j, 128'h0);
      for (int i = 0; i < 32; i++)
        rows[32*i + j] = column[i];
    end
    return rows;
  endfunction

  localparam logic [32*128-1:0] DATA_ROWS = data_rows();
  localparam logic [32*32-1:0] STATE_ROWS = state_rows();

  logic        term_load;
  logic [31:0] term;
  logic        term_valid_q;
  logic        term_first_q;
  logic        term_last_q;
  logic [31:0] term_q;
  logic        term_clk;

  logic [31:0] source;
  logic [31:0] state_next;
  logic [31:0] state_q;
  logic        state_clk;
  logic        crc_ok_q;

  // Data term of the beat, beats past the eighth are not checked
  assign term_load = beat_valid & !beat_index[3];

  always_comb begin
    for (int i = 0; i < 32; i++)
      term[i] = ^(beat_data & DATA_ROWS[128*i +: 128]);
  end

  always_ff @(posedge clk) begin
    term_valid_q <= !reset & term_load;
    term_first_q <= beat_index == 4'd0;
    term_last_q  <= beat_last;
  end

  mxs_clock_gate u_gate_term (
    .clk         (clk),
    .enable      (term_load),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk)
    term_q <= term;

  // Advance the state, starting from all ones at beat 0
  assign source = state_q | {32{term_first_q}};

  always_comb begin
    for (int i = 0; i < 32; i++)
      state_next[i] = ^(source & STATE_ROWS[32*i +: 32]) ^ term_q[i];
  end

  mxs_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (term_valid_q),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk)
    state_q <= state_next;

  // Compare with the residue after the last beat
  always_ff @(posedge clk) begin
    if (reset)
      crc_ok_q <= 1'b0;
    else if (term_valid_q && term_last_q)
      crc_ok_q <= state_next == RESIDUE;
  end

  assign crc_ok = crc_ok_q;

endmodule
