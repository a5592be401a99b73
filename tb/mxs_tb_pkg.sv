// Testbench package
`timescale 1ns/1ps

package mxs_tb_pkg;

  localparam int PORTS = 8;

  // Global registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_EGRESS_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_VOQ_BUSY_LOW = 12'h010;
  localparam logic [11:0] ADDR_VOQ_BUSY_HIGH = 12'h014;
  localparam logic [11:0] ADDR_CREDIT = 12'h020;
  localparam logic [11:0] ADDR_SLICE = 12'h100;

  // Slice register words
  localparam int CELLS_ACCEPTED = 0;
  localparam int CELLS_SENT = 1;
  localparam int DROPS_CRC = 2;
  localparam int DROPS_FORMAT = 3;
  localparam int PARITY_ERRORS = 4;
  localparam int BUFFER_FREE = 5;

  localparam logic [31:0] ID_VALUE = 32'h4D58_5301;

  // Buffer cells of each slice, the reset value of BUFFER_FREE
  localparam int CELLS_PER_INPUT = 128;

  // Cycles after rst_n falls by which every slice must be in reset. This
  // covers the two-stage synchronizer and the spine and slice reset registers,
  // with a few cycles to spare.
  localparam int RESET_ENTRY_CYCLES = 8;

  // Mark in byte 1 of every bench cell, followed by the input in byte 2 and
  // the sequence number in bytes 3 to 6
  localparam logic [7:0] TAG_MARK = 8'hC5;

  typedef logic [1023:0] cell_t;

  typedef struct packed {
    logic         last;
    logic [7:0]   index;
    logic [127:0] data;
  } beat_t;

  typedef struct {
    longint key;
    int     port;
    longint taken;
    longint first;
  } delivery_t;

  // Run state shared by the agents
  longint cycle = 0;
  int     cells_per_input = CELLS_PER_INPUT;
  int     error_count = 0;
  bit     checks_on = 0;
  bit     apb_checks_on = 0;
  bit     stop_expected = 0;
  bit     stop_requested = 0;
  bit     cells_barred = 0;

  // Source streams and controls
  beat_t  source_stream [PORTS][$];
  int     source_gap_percent [PORTS] = '{default: 0};
  int     source_hold_index [PORTS] = '{default: -1};
  longint source_beats [PORTS] = '{default: 0};

  // Receiver controls and state
  int     receiver_capacity [PORTS] = '{default: 0};
  int     receiver_grant [PORTS] = '{default: 0};
  int     receiver_delay_min [PORTS] = '{default: 4};
  int     receiver_delay_max [PORTS] = '{default: 12};
  bit     receiver_hold [PORTS] = '{default: 0};
  int     receiver_held [PORTS] = '{default: 0};
  int     receiver_cells [PORTS] = '{default: 0};
  longint receiver_returns [PORTS][$];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("error: %s (%0.3f ns)", message, $realtime);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic logic [11:0] credit_address(int port);
    return ADDR_CREDIT + 12'(4 * port);
  endfunction

  function automatic logic [11:0] slice_address(int port, int word);
    return ADDR_SLICE + 12'(64 * port + 4 * word);
  endfunction

  // CRC-32 of IEEE 802.3 over the first count bytes
  function automatic logic [31:0] crc32(cell_t content, int count = 124);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ 32'(content[8*i +: 8]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic crc_good(cell_t content);
    return crc32(content) == content[1023:992];
  endfunction

  function automatic cell_t make_cell(int source, int number, logic [7:0] bitmap);
    cell_t content;
    for (int w = 0; w < 32; w++)
      content[32*w +: 32] = $urandom();
    content[7:0] = bitmap;
    content[15:8] = TAG_MARK;
    content[23:16] = 8'(source);
    content[55:24] = 32'(number);
    content[1023:992] = crc32(content);
    return content;
  endfunction

  function automatic longint cell_key(cell_t content);
    return (longint'(content[23:16]) << 32) | longint'(content[55:24]);
  endfunction

  function automatic string key_name(longint key);
    return $sformatf("input %0d seq %0d", key >> 32, key & 64'hFFFF_FFFF);
  endfunction

  function automatic int popcount(logic [7:0] bitmap);
    int count;
    count = 0;
    for (int o = 0; o < PORTS; o++)
      count += int'(bitmap[o]);
    return count;
  endfunction

  // Queue a frame of any length at a source, last beat flagged
  function automatic void queue_frame(int port, cell_t content, int beats);
    beat_t beat;
    for (int b = 0; b < beats; b++) begin
      beat.last = (b == beats - 1);
      beat.index = 8'(b < 255 ? b : 255);
      beat.data = b < 8 ? content[128*b +: 128] : {$urandom(), $urandom(), $urandom(), $urandom()};
      source_stream[port].push_back(beat);
    end
  endfunction

  function automatic void queue_cell(int port, cell_t content);
    queue_frame(port, content, 8);
  endfunction

  function automatic bit sources_idle();
    for (int p = 0; p < PORTS; p++)
      if (source_stream[p].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit receivers_idle();
    for (int o = 0; o < PORTS; o++)
      if (receiver_returns[o].size() != 0 || receiver_grant[o] != 0)
        return 0;
    return 1;
  endfunction

  function automatic void receivers_clear();
    for (int o = 0; o < PORTS; o++) begin
      receiver_capacity[o] = 0;
      receiver_grant[o] = 0;
      receiver_held[o] = 0;
      receiver_cells[o] = 0;
      receiver_hold[o] = 0;
      receiver_returns[o].delete();
    end
  endfunction

endpackage
