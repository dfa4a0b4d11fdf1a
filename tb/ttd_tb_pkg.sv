// Tile testbench package
`timescale 1ns/1ps

package ttd_tb_pkg;

  localparam int LATENCY = 164;
  localparam int BLOCK = 48;
  localparam int FFT_SIZE = 64;
  localparam int OVERLAP = 16;
  localparam int CHANNELS = 4;
  localparam int RING = 16384;
  localparam int MASK = RING - 1;
  localparam int ADDRESSES = CHANNELS * 256;
  localparam int CANDIDATES = 32;
  localparam int MAX_DELAY = 4096;
  localparam real PI = 3.14159265358979323846;

  // Allowed beam error per component in LSB, derived in the verification chapter
  localparam real TOLERANCE = 8.0;

  localparam int TYPE_DELAY = 1;
  localparam int TYPE_PAGE = 2;
  localparam int TYPE_COEF = 3;

  typedef enum int {ELEM_ZERO, ELEM_RANDOM, ELEM_TONE} elem_mode_t;
  typedef enum int {UP_INVALID, UP_RANDOM, UP_VALID, UP_FULL} up_mode_t;

  typedef struct packed {
    logic [CHANNELS-1:0][15:0] elem_i;
    logic [CHANNELS-1:0][15:0] elem_q;
    logic [CHANNELS-1:0] elem_valid;
    logic [31:0] data;
    logic valid;
    logic pkt;
    logic blk;
  } slot_inputs;

  typedef struct packed {
    logic [31:0] data;
    logic valid;
    logic pkt;
    logic blk;
  } slot_outputs;

  typedef struct {
    int channel;
    int block;
    int value;
  } pending_entry;

  typedef struct {
    int slot;
    int re;
    int im;
    bit known;
  } coef_entry;

  // Build a packet header
  function automatic logic [31:0] header(int kind, int hop, bit all, int channel, int ahead, int value);
    logic [31:0] word;
    word = '0;
    word[31:28] = 4'(kind);
    word[27:24] = 4'(hop);
    word[23] = all;
    word[22:21] = 2'(channel);
    word[20:16] = 5'(ahead);
    word[12:0] = 13'(value);
    return word;
  endfunction

  // Decrement the hop count of delay, page and coefficient headers
  function automatic logic [31:0] forwarded_header(logic [31:0] word);
    logic [31:0] result;
    result = word;
    if (word[31:28] >= 4'd1 && word[31:28] <= 4'd3) result[27:24] = word[27:24] - 4'd1;
    return result;
  endfunction

  function automatic real clip(real value, real limit);
    if (value > limit) return limit;
    if (value < -limit - 1.0) return -limit - 1.0;
    return value;
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int bit_reverse(int bin);
    int result;
    result = 0;
    for (int b = 0; b < 6; b++) result = (result << 1) | ((bin >> b) & 1);
    return result;
  endfunction

  function automatic logic [31:0] pack_iq(int i, int q);
    return {16'(i), 16'(q)};
  endfunction

  `include "ttd_tb_report.svh"
  `include "ttd_tb_random.svh"
  `include "ttd_tb_epoch.svh"
  `include "ttd_tb_beam.svh"
  `include "ttd_tb_stimulus.svh"
  `include "ttd_tb_vectors.svh"
  `include "ttd_tb_model.svh"

endpackage
