// Shared sizes, field positions and codes of the flow dispatcher.
package fdr_pkg;

  // FLOW TABLE
  localparam int WAYS = 4;
  localparam int SETS = 256;
  localparam int SET_BITS = 8;
  localparam int AGE_FIELD_BITS = 32 / WAYS;
  localparam int STAMP_BITS = AGE_FIELD_BITS - 1;
  localparam int WBUF_ENTRIES = 32;
  localparam int SWEEP_CYCLES = 16384;  // worst scanner sweep, stalls included

  // CONFIGURATION
  localparam int PRESCALE_BITS = 24;
  localparam logic [PRESCALE_BITS-1:0] PRESCALE_RESET = 24'hFFFFF;
  localparam logic [STAMP_BITS-1:0] TIMEOUT_RESET = STAMP_BITS'((1 << STAMP_BITS) - 4);
  localparam logic [4:0] THRESHOLD_RESET = 5'd16;

  // FIELDS
  localparam int KEY_BITS = 104;
  localparam int HANDLE_BITS = 38;
  localparam int LENGTH_BITS = 14;
  localparam int PORT_BITS = 2;
  localparam int SEQ_BITS = 10;
  localparam int CORE_BITS = 4;
  localparam int VERDICT_BITS = 4;
  localparam int STATUS_BITS = 2;
  localparam int HASH_KEY_BITS = 135;

  localparam int IN_BITS = 160;
  localparam int DISP_BITS = 64;
  localparam int CPL_BITS = 68;
  localparam int EG_BITS = 64;

  // ingress word
  localparam int IN_KEY_LSB = 0;
  localparam int IN_HANDLE_LSB = 104;
  localparam int IN_LENGTH_LSB = 142;
  localparam int IN_PORT_LSB = 156;

  // dispatch and completion words
  localparam int DW_HANDLE_LSB = 0;
  localparam int DW_LENGTH_LSB = 38;
  localparam int DW_PORT_LSB = 52;
  localparam int DW_SEQ_LSB = 54;
  localparam int CW_VERDICT_LSB = 64;

  // egress word
  localparam int EW_HANDLE_LSB = 0;
  localparam int EW_LENGTH_LSB = 38;
  localparam int EW_PORT_LSB = 52;
  localparam int EW_VERDICT_LSB = 54;
  localparam int EW_CORE_LSB = 58;
  localparam int EW_STATUS_LSB = 62;

  // SIZES
  localparam int CORES = 16;
  localparam int PORTS = 4;
  localparam int SLICES = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int WINDOW = 256;
  localparam int MAX_OUTSTANDING = 256;

  // SCAN
  localparam int SLICE_SCAN_CHAINS = 8;
  localparam int RESEQ_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 10;  // nine on clk, the last on axi_clk
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + RESEQ_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // CODES
  localparam logic [1:0] STATUS_DONE = 2'b00;
  localparam logic [1:0] STATUS_DROP_SET_FULL = 2'b01;
  localparam logic [1:0] STATUS_DROP_NO_CORE = 2'b10;
  localparam logic [1:0] STATUS_DROP_QUEUE_FULL = 2'b11;

  localparam logic [1:0] RESULT_HIT = 2'b00;
  localparam logic [1:0] RESULT_INSTALL = 2'b01;
  localparam logic [1:0] RESULT_SET_FULL = 2'b10;
  localparam logic [1:0] RESULT_NO_CORE = 2'b11;

  // ECC COLUMNS
  // SEC-DED (Hsiao) column of data bit index: the weight-3 patterns of the
  // check bits in ascending order, then the weight-5 ones.
  function automatic logic [7:0] ecc_column(input int index);
    int count;
    count = 0;
    ecc_column = '0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if ($countones(value) == weight) begin
          if (count == index) begin
            ecc_column = 8'(value);
          end
          count++;
        end
      end
    end
  endfunction

endpackage
