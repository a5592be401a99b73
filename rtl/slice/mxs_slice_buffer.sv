// Cell buffer and transmit register

module mxs_slice_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [2:0]   write_beat,
  input  logic [7:0]   write_pointer,
  input  logic [127:0] write_data,

  input  logic         read_valid,
  input  logic [2:0]   read_beat,
  input  logic [7:0]   read_pointer,

  output logic         xbar_tx_valid,
  output logic         xbar_tx_last,
  output logic [127:0] xbar_tx_data
);

  logic [1:0]       write_bank;
  logic [7:0]       write_address;
  logic [1:0]       read_bank;
  logic [7:0]       read_address;

  logic [3:0]       read_here;
  logic [3:0]       held_here;
  logic [3:0]       write_here;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [3:0][127:0] bank_wdata;
  logic [3:0][127:0] bank_rdata;

  logic             deferred;
  logic             held_valid_q;
  logic [1:0]       held_bank_q;
  logic [7:0]       held_address_q;
  logic [127:0]     held_data_q;
  logic             held_clk;

  logic [3:0]       select_q;
  logic             read_done;
  logic             read_last_q;
  logic [127:0]     selected;
  logic             tx_valid_q;
  logic             tx_last_q;
  logic [127:0]     tx_data_q;
  logic             tx_clk;

  // Beat b of cell c is in bank b%4 at word 2c + b/4
  assign write_bank    = write_beat[1:0];
  assign write_address = {write_pointer[6:0], write_beat[2]};
  assign read_bank     = read_beat[1:0];
  assign read_address  = {read_pointer[6:0], read_beat[2]};

  // Reads win. A held write always lands in the next cycle, because the
  // read moves on to the next bank every cycle, so one entry is enough.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_here[k]  = read_valid & (read_bank == 2'(k));
      held_here[k]  = held_valid_q & (held_bank_q == 2'(k));
      write_here[k] = write_valid & (write_bank == 2'(k)) & !read_here[k] & !held_here[k];
    end
  end

  assign deferred = write_valid & (read_here[write_bank] | held_here[write_bank]);

  always_ff @(posedge clk)
    held_valid_q <= !reset & deferred;

  mxs_clock_gate u_gate_held (
    .clk         (clk),
    .enable      (deferred),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_bank_q    <= write_bank;
    held_address_q <= write_address;
    held_data_q    <= write_data;
  end

  // Banks
  for (genvar k = 0; k < 4; k++) begin : g_bank
    assign bank_enable[k]  = read_here[k] | held_here[k] | write_here[k];
    assign bank_write[k]   = held_here[k] | write_here[k];
    assign bank_address[k] = read_here[k] ? read_address : (held_here[k] ? held_address_q : write_address);
    assign bank_wdata[k]   = held_here[k] ? held_data_q : write_data;

    mxs_cell_ram u_ram (
      .clk    (clk),
      .enable (bank_enable[k]),
      .write  (bank_write[k]),
      .addr   (bank_address[k]),
      .wdata  (bank_wdata[k]),
      .rdata  (bank_rdata[k])
    );
  end

  // Select the bank that was read, the others drive unknown data
  always_ff @(posedge clk) begin
    if (reset)
      select_q <= 4'd0;
    else
      select_q <= read_here;
    read_last_q <= read_beat == 3'd7;
  end

  assign read_done = |select_q;

  always_comb begin
    selected = '0;
    for (int k = 0; k < 4; k++)
      selected = selected | ({128{select_q[k]}} & bank_rdata[k]);
  end

  // Transmit register
  always_ff @(posedge clk) begin
    tx_valid_q <= !reset & read_done;
    tx_last_q  <= !reset & read_done & read_last_q;
  end

  mxs_clock_gate u_gate_tx (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk)
    tx_data_q <= selected;

  assign xbar_tx_valid = tx_valid_q;
  assign xbar_tx_last  = tx_last_q;
  assign xbar_tx_data  = tx_data_q;

  // A held write never meets a read of its bank, and cells fit the banks
  always @(posedge clk) begin
    if (!reset && !scan_en) begin
      held_not_read: assert ((held_here & read_here) == 4'd0);
      write_in_range: assert (!write_valid || !write_pointer[7]);
      read_in_range: assert (!read_valid || !read_pointer[7]);
    end
  end

endmodule
