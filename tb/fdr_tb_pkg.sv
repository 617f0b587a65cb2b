package fdr_tb_pkg;

  import fdr_pkg::*;

  // REGISTERS
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h004;
  localparam logic [11:0] ADDR_PRESCALE = 12'h008;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDR_HASH_KEY0 = 12'h010;
  localparam logic [11:0] ADDR_SLICE_COUNTERS = 12'h100;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h180;
  localparam logic [11:0] ADDR_DROP_QUEUE_FULL = 12'h184;
  localparam logic [11:0] ADDR_CPL_ACCEPTED = 12'h188;
  localparam logic [11:0] ADDR_CPL_DISCARDED = 12'h18C;
  localparam logic [11:0] ADDR_RELEASED = 12'h190;

  localparam int EVENT_LOOKUPS = 0;
  localparam int EVENT_HITS = 1;
  localparam int EVENT_INSTALLS = 2;
  localparam int EVENT_SET_FULL = 3;
  localparam int EVENT_NO_CORE = 4;
  localparam int EVENT_EXPIRIES = 5;
  localparam int EVENT_ECC_CORRECTED = 6;
  localparam int EVENT_ECC_UNCORRECTABLE = 7;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [134:0] RESET_HASH_KEY = {7'h36, 32'hAD2B6D12, 32'hAD876120, 32'hB3929EA1, 32'hD1C7D868};

  localparam int SEQ_MODULO = 1 << SEQ_BITS;
  localparam int ANY = -1;

  // PROGRAM OPERATIONS
  localparam int OP_END = 8'h00;
  localparam int OP_SEND = 8'h01;
  localparam int OP_IDLE = 8'h02;
  localparam int OP_DRAIN = 8'h03;
  localparam int OP_WRITE = 8'h04;
  localparam int OP_CHECK = 8'h05;
  localparam int OP_ARM = 8'h06;
  localparam int OP_FLUSH = 8'h07;
  localparam int OP_HEADER = 8'h0F;

  // ECC error positions inside the 117 used bits of a way entry
  localparam int SINGLE_ERROR_BIT = 3;
  localparam int SECOND_ERROR_BIT = 77;

  typedef struct {
    logic [103:0] key;
    logic [37:0]  handle;
    logic [13:0]  length;
    logic [1:0]   port;
    int           expect_status;
    int           expect_core;
    bit           unpredicted;    // no exact prediction, the run checks the result itself
    int           idle_before;    // ingress cycles left idle before this descriptor
  } descriptor_t;

  typedef struct {
    bit           live;
    logic [103:0] key;
    logic [37:0]  handle;
    logic [13:0]  length;
    int           slice_index;
    longint       accept_cycle;
    int           expect_status;
    int           expect_core;
    bit           dispatched;
    int           disp_core;
    bit           completed;
    logic [3:0]   verdict;
    int           cpl_core;
  } record_t;

  typedef struct {
    bit     in_table;
    int     core;
    longint last_cycle;
  } flow_t;

  // HASH
  function automatic logic [31:0] toeplitz(input logic [103:0] key, input logic [134:0] hash_key);
    logic [31:0] hash = '0;
    for (int i = 0; i < 104; i++) begin
      if (key[103 - i]) begin
        hash ^= hash_key[103 - i +: 32];
      end
    end
    return hash;
  endfunction

  function automatic int slice_of(input logic [103:0] key, input logic [134:0] hash_key);
    logic [31:0] hash = toeplitz(key, hash_key);
    return int'(hash[1:0]);
  endfunction

  function automatic int set_of(input logic [103:0] key, input logic [134:0] hash_key);
    logic [31:0] hash = toeplitz(key, hash_key);
    return int'(hash[9:2]);
  endfunction

  // TIMEOUT RULE
  function automatic longint sweep_ticks(input longint prescale);
    return SWEEP_CYCLES / (prescale + 1) + 1;
  endfunction

  function automatic bit timing_legal(input longint timeout, input longint prescale);
    return timeout >= 1 && timeout + sweep_ticks(prescale) < (longint'(1) << STAMP_BITS);
  endfunction

  function automatic longint smallest_legal_prescale(input longint timeout);
    longint prescale = 0;
    while (!timing_legal(timeout, prescale)) begin
      prescale++;
    end
    return prescale;
  endfunction

  function automatic longint largest_legal_timeout(input longint prescale);
    return (longint'(1) << STAMP_BITS) - 1 - sweep_ticks(prescale);
  endfunction

  function automatic logic [11:0] slice_counter(input int slice_index, input int event_index);
    return ADDR_SLICE_COUNTERS + 12'(32 * slice_index + 4 * event_index);
  endfunction

  function automatic int seq_distance(input int from, input int to);
    return (to - from + SEQ_MODULO) % SEQ_MODULO;
  endfunction

endpackage
