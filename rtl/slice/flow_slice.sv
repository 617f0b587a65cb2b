// Flow table slice: lookup, install and idle expiry for one quarter of the flow table.
module flow_slice
  import fdr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [11:0]           scan_in,   // 12 chains of at most 500 flops
  output logic [11:0]           scan_out,

  input  logic                  req_valid,
  input  logic [7:0]            req_set,
  input  logic [103:0]          req_key,
  input  logic [15:0]           below_mask,

  input  logic [STAMP_BITS-1:0] cfg_timeout,
  input  logic                  tick,
  input  logic                  flush,

  output logic                  res_valid,
  output logic [1:0]            res_code,
  output logic [3:0]            res_core,
  output logic                  slice_busy,

  output logic                  ev_lookup,
  output logic                  ev_hit,
  output logic                  ev_install,
  output logic                  ev_reject_full,
  output logic                  ev_reject_nocore,
  output logic                  ev_expiry,
  output logic                  ev_ecc_corrected,
  output logic                  ev_ecc_uncorrectable
);

  localparam int DATA_BITS = KEY_BITS + CORE_BITS + 1;   // key, core, valid
  localparam int CHECK_BITS = 8;
  localparam int CODE_BITS = DATA_BITS + CHECK_BITS;
  localparam int ROW_BITS = SET_BITS - 1;
  localparam int FIELDS = 2 * WAYS;
  localparam int COUNT_BITS = $clog2(WBUF_ENTRIES) + 1;

  // SCAN
  // Chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_in_unused = scan_in;
  assign scan_out = '0;

  // RESET AND FLUSH
  logic reset_q;
  logic flush_q;
  logic clear;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
    flush_q <= flush;
  end

  assign clear = reset_q || flush_q;

  // TABLE SWEEP
  logic                sweep_active;
  logic [SET_BITS-1:0] sweep_set;
  logic                sweep_continues;

  always_ff @(posedge clk) begin
    if (clear) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_active) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == '1) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_continues = sweep_active && sweep_set != '1;

  // TICKS, TIMEOUT AND CORE MASK
  // The timeout is registered at the edge so that the scanner's age compare
  // gets a whole cycle instead of what the top's wiring leaves of it.
  logic [STAMP_BITS-1:0] tick_count;
  logic [STAMP_BITS-1:0] timeout_q;
  logic [CORES-1:0]      below_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      tick_count <= '0;
      timeout_q <= TIMEOUT_RESET;
      below_q <= '0;
    end else begin
      if (tick) begin
        tick_count <= tick_count + 1'b1;
      end
      timeout_q <= cfg_timeout;
      below_q <= below_mask;
    end
  end

  // WRITE BUFFER SIGNALS
  logic                   drain_valid;
  logic [SET_BITS-1:0]    drain_set;
  logic [WAYS-1:0]        drain_way;
  logic                   drain_take;
  logic [CODE_BITS-1:0]   write_word;
  logic [COUNT_BITS-1:0]  free_count;
  logic [WAYS-1:0]        buffer_taken;
  logic [WAYS-1:0]        buffer_free;
  logic [WAYS-1:0]        buffer_hit;
  logic [WAYS-1:0][CORE_BITS-1:0] buffer_core;

  // E2 SLICE_IN
  // Macro controls are registered. A drain write takes a cycle in which no
  // lookup reads the ways.
  logic                in_valid;
  logic [KEY_BITS-1:0] in_key;
  logic [WAYS-1:0]     macro_enable;
  logic                macro_write;
  logic [SET_BITS-1:0] macro_addr;

  assign drain_take = drain_valid && !req_valid && !sweep_active && !clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      in_valid <= 1'b0;
      macro_enable <= '0;
      macro_write <= 1'b0;
    end else begin
      in_valid <= req_valid;
      if (sweep_active) begin
        macro_enable <= '1;
        macro_write <= 1'b1;
      end else if (req_valid) begin
        macro_enable <= '1;
        macro_write <= 1'b0;
      end else begin
        macro_enable <= drain_take ? drain_way : '0;
        macro_write <= drain_take;
      end
    end
    macro_addr <= sweep_active ? sweep_set : req_valid ? req_set : drain_set;
  end

  slice_gated_register #(
    .WIDTH (KEY_BITS)
  ) u_in_key (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (req_valid),
    .d       (req_key),
    .q       (in_key)
  );

  // E3 WAY READ
  logic                read_valid;
  logic [SET_BITS-1:0] read_set;
  logic [KEY_BITS-1:0] read_key;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
  end

  slice_gated_register #(
    .WIDTH (SET_BITS + KEY_BITS)
  ) u_read_payload (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (in_valid),
    .d       ({macro_addr, in_key}),
    .q       ({read_set, read_key})
  );

  // WAY MACROS AND ECC
  logic [WAYS-1:0][127:0]          way_read_data;
  logic [WAYS-1:0][DATA_BITS-1:0]  way_data;
  logic [WAYS-1:0]                 way_corrected;
  logic [WAYS-1:0]                 way_uncorrectable;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [DATA_BITS-1:0] corrected_data;

    sram_sp_256x128 u_way (
      .clk        (clk),
      .enable     (macro_enable[w]),
      .write      (macro_write),
      .addr       (macro_addr),
      .write_data ({{(128 - CODE_BITS){1'b0}}, write_word}),
      .read_data  (way_read_data[w])
    );

    slice_ecc_decode #(
      .DATA_BITS  (DATA_BITS),
      .CHECK_BITS (CHECK_BITS)
    ) u_decode (
      .data           (way_read_data[w][DATA_BITS-1:0]),
      .check          (way_read_data[w][DATA_BITS +: CHECK_BITS]),
      .corrected_data (corrected_data),
      .corrected      (way_corrected[w]),
      .uncorrectable  (way_uncorrectable[w])
    );

    // a double error reads as a free way
    assign way_data[w] = {corrected_data[DATA_BITS-1] && !way_uncorrectable[w], corrected_data[DATA_BITS-2:0]};
  end

  // Bits above the codeword are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WAYS-1:0][127:CODE_BITS] way_spare_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  for (genvar w = 0; w < WAYS; w++) begin : g_spare
    assign way_spare_unused[w] = way_read_data[w][127:CODE_BITS];
  end

  // E4 ECC
  logic                           ecc_valid;
  logic [SET_BITS-1:0]            ecc_set;
  logic [KEY_BITS-1:0]            ecc_key;
  logic [WAYS-1:0][DATA_BITS-1:0] ecc_data;
  logic                           ecc_corrected;
  logic                           ecc_uncorrectable;

  always_ff @(posedge clk) begin
    if (clear) begin
      ecc_valid <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_valid <= read_valid;
      ecc_corrected <= read_valid && (|way_corrected);
      ecc_uncorrectable <= read_valid && (|way_uncorrectable);
    end
  end

  slice_gated_register #(
    .WIDTH (SET_BITS + KEY_BITS + WAYS * DATA_BITS)
  ) u_ecc_payload (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_valid),
    .d       ({read_set, read_key, way_data}),
    .q       ({ecc_set, ecc_key, ecc_data})
  );

  // E5 CMP
  logic                  cmp_valid;
  logic [SET_BITS-1:0]   cmp_set;
  logic [KEY_BITS-1:0]   cmp_key;
  logic                  cmp_hit;
  logic [WAYS-1:0]       cmp_hit_way;
  logic [CORE_BITS-1:0]  cmp_hit_core;
  logic [WAYS-1:0]       cmp_taken;
  logic                  cmp_same_flow;
  logic                  cmp_same_set;
  logic                  expiry_valid;
  logic [SET_BITS-1:0]   expiry_set;
  logic [WAYS-1:0]       expiry_way;

  slice_compare u_compare (
    .clk           (clk),
    .scan_en       (scan_en),
    .clear         (clear),
    .ecc_valid     (ecc_valid),
    .ecc_set       (ecc_set),
    .ecc_key       (ecc_key),
    .ecc_data      (ecc_data),
    .buffer_taken  (buffer_taken),
    .buffer_free   (buffer_free),
    .buffer_hit    (buffer_hit),
    .buffer_core   (buffer_core),
    .expiry_valid  (expiry_valid),
    .expiry_set    (expiry_set),
    .expiry_way    (expiry_way),
    .cmp_valid     (cmp_valid),
    .cmp_set       (cmp_set),
    .cmp_key       (cmp_key),
    .cmp_hit       (cmp_hit),
    .cmp_hit_way   (cmp_hit_way),
    .cmp_hit_core  (cmp_hit_core),
    .cmp_taken     (cmp_taken),
    .cmp_same_flow (cmp_same_flow),
    .cmp_same_set  (cmp_same_set)
  );

  // E6 DECIDE
  logic                 install;
  logic [WAYS-1:0]      install_way;
  logic [CORE_BITS-1:0] install_core;
  logic                 last_touch;
  logic                 last_install;
  logic                 last_expiry;
  logic [SET_BITS-1:0]  last_set;
  logic [WAYS-1:0]      last_way;

  slice_decide u_decide (
    .clk              (clk),
    .reset            (reset_q),
    .clear            (clear),
    .cmp_valid        (cmp_valid),
    .cmp_set          (cmp_set),
    .cmp_hit          (cmp_hit),
    .cmp_hit_way      (cmp_hit_way),
    .cmp_hit_core     (cmp_hit_core),
    .cmp_taken        (cmp_taken),
    .cmp_same_flow    (cmp_same_flow),
    .cmp_same_set     (cmp_same_set),
    .below            (below_q),
    .expiry_valid     (expiry_valid),
    .expiry_set       (expiry_set),
    .expiry_way       (expiry_way),
    .install          (install),
    .install_way      (install_way),
    .install_core     (install_core),
    .res_valid        (res_valid),
    .res_code         (res_code),
    .res_core         (res_core),
    .ev_hit           (ev_hit),
    .ev_install       (ev_install),
    .ev_reject_full   (ev_reject_full),
    .ev_reject_nocore (ev_reject_nocore),
    .last_touch       (last_touch),
    .last_install     (last_install),
    .last_expiry      (last_expiry),
    .last_set         (last_set),
    .last_way         (last_way)
  );

  assign ev_lookup = res_valid;
  assign ev_expiry = last_expiry;
  assign ev_ecc_corrected = ecc_corrected;
  assign ev_ecc_uncorrectable = ecc_uncorrectable;

  // WRITE BUFFER
  slice_write_buffer u_write_buffer (
    .clk          (clk),
    .scan_en      (scan_en),
    .clear        (clear),
    .lookup_set   (ecc_set),
    .lookup_key   (ecc_key),
    .view_taken   (buffer_taken),
    .view_free    (buffer_free),
    .view_hit     (buffer_hit),
    .view_core    (buffer_core),
    .load         (cmp_valid || expiry_valid),
    .push         (install || expiry_valid),
    .push_install (cmp_valid),
    .push_set     (cmp_valid ? cmp_set : expiry_set),
    .push_way     (cmp_valid ? install_way : expiry_way),
    .push_key     (cmp_key),
    .push_core    (install_core),
    .newest_valid (last_install || last_expiry),
    .newest_set   (last_set),
    .newest_way   (last_way),
    .drain_valid  (drain_valid),
    .drain_set    (drain_set),
    .drain_way    (drain_way),
    .drain_take   (drain_take),
    .write_word   (write_word),
    .free_count   (free_count)
  );

  // AGE MACRO
  logic                  age_read_enable;
  logic [ROW_BITS-1:0]   age_read_row;
  logic [63:0]           age_read_data;
  logic                  age_write_enable;
  logic [ROW_BITS-1:0]   age_write_row;
  logic [63:0]           age_write_data;
  logic [63:0]           age_write_mask;
  logic                  scan_urgent;

  // Hits, installs and expiries write their field one edge after the
  // decision, from the last-decision register.
  assign age_write_enable = !clear && (sweep_active || last_touch || last_expiry);
  assign age_write_row = sweep_active ? sweep_set[SET_BITS-1:1] : last_set[SET_BITS-1:1];

  always_comb begin
    age_write_data = '0;
    age_write_mask = '0;
    for (int f = 0; f < FIELDS; f++) begin
      logic field_selected;
      field_selected = last_set[0] == (f >= WAYS) && last_way[f % WAYS];
      age_write_data[f * AGE_FIELD_BITS +: AGE_FIELD_BITS] = sweep_active ? '0 : {last_touch, tick_count};
      age_write_mask[f * AGE_FIELD_BITS +: AGE_FIELD_BITS] = {AGE_FIELD_BITS{sweep_active || field_selected}};
    end
  end

  sram_1r1w_128x64 u_age (
    .clk          (clk),
    .read_enable  (age_read_enable),
    .read_addr    (age_read_row),
    .read_data    (age_read_data),
    .write_enable (age_write_enable),
    .write_addr   (age_write_row),
    .write_data   (age_write_data),
    .write_mask   (age_write_mask)
  );

  // SCANNER
  logic [2:0] in_flight;

  assign in_flight = 3'(in_valid) + 3'(read_valid) + 3'(ecc_valid) + 3'(cmp_valid);

  slice_scanner u_scanner (
    .clk             (clk),
    .clear           (clear || sweep_active),
    .tick_count      (tick_count),
    .cfg_timeout     (timeout_q),
    .read_enable     (age_read_enable),
    .read_row        (age_read_row),
    .read_data       (age_read_data),
    .touch_valid     (last_touch),
    .touch_set       (last_set),
    .touch_way       (last_way),
    .lookup_deciding (cmp_valid),
    .lookups_in_flight (in_flight),
    .free_count      (free_count),
    .expiry_valid    (expiry_valid),
    .expiry_set      (expiry_set),
    .expiry_way      (expiry_way),
    .urgent          (scan_urgent)
  );

  // BUSY
  // Reserve one entry per own lookup in E2 to E5, one for the request
  // sampled now and one for the request sent while the flag is still low.
  logic       reserve_low;

  assign reserve_low = free_count <= COUNT_BITS'(in_flight) + COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    slice_busy <= clear || sweep_continues || reserve_low || scan_urgent;
  end

`ifndef SYNTHESIS
  // CHECKS
  // Registers may start at any value, and rst_n too before the bench drives it, so the checks
  // start only once the slice has been through its reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && !reset_q && rst_n) begin
      if (age_read_enable && age_write_enable && age_read_row == age_write_row) begin
        $error("age row %0d read and written at one edge", age_read_row);
      end
      if (cmp_valid && expiry_valid) begin
        $error("expiry pushed at an edge with a decision");
      end
      if (flush && (req_valid || in_valid || read_valid || ecc_valid || cmp_valid || res_valid)) begin
        $error("flush with a lookup in the slice");
      end
    end
  end
`endif

endmodule
