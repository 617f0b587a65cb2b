`timescale 1ns/1ps

module fdr_tb;

  import fdr_pkg::*;
  import fdr_tb_pkg::*;

  // CLOCKS
  real    period_ns = 1.176;
  logic   clk = 1'b0;
  logic   axi_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // DEVICE
  logic          rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic          in_valid = 1'b0;
  logic          in_ready;
  logic [159:0]  in_data = '0;
  logic [15:0]   disp_valid;
  logic [15:0]   disp_ready;
  logic [1023:0] disp_data;
  logic [15:0]   cpl_valid;
  logic [15:0]   cpl_ready;
  logic [1087:0] cpl_data;
  logic          eg_valid;
  logic          eg_ready = 1'b1;
  logic [63:0]   eg_data;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b0;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b0;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          scan_en = 1'b0;
  logic [65:0]   scan_in = '0;
  logic [65:0]   scan_out;

  fdr_top dut (.*);

  // CORES
  logic [1:0]  core_ready_mode [CORES];
  logic        core_cpl_hold [CORES];
  logic        core_in_order = 1'b0;
  int          core_delay_max = 8;
  logic        core_inject_valid [CORES];
  logic [67:0] core_inject_word [CORES];
  int          core_held [CORES];
  logic        core_reset_late [CORES];   // core keeps its work through rst_n

  initial begin
    for (int c = 0; c < CORES; c++) begin
      core_reset_late[c] = 1'b0;
      core_ready_mode[c] = 2'd0;
      core_cpl_hold[c] = 1'b0;
      core_inject_valid[c] = 1'b0;
      core_inject_word[c] = '0;
    end
  end

  for (genvar c = 0; c < CORES; c++) begin : g_core
    bench_core u_core (
      .clk          (clk),
      .rst_n        (rst_n || core_reset_late[c]),
      .core_id      (4'(c)),
      .ready_mode   (core_ready_mode[c]),
      .cpl_hold     (core_cpl_hold[c]),
      .in_order     (core_in_order),
      .delay_max    (core_delay_max),
      .disp_valid   (disp_valid[c]),
      .disp_ready   (disp_ready[c]),
      .disp_data    (disp_data[64*c +: 64]),
      .cpl_valid    (cpl_valid[c]),
      .cpl_ready    (cpl_ready[c]),
      .cpl_data     (cpl_data[68*c +: 68]),
      .inject_valid (core_inject_valid[c]),
      .inject_word  (core_inject_word[c]),
      .held         (core_held[c])
    );
  end

  // BENCH STATE
  localparam int RESET_OUTPUT_EDGES = 1;  // clk edges from rst_n sampled low to every clk output low

  int          errors = 0;
  string       test_name = "workload";
  longint      watchdog_cycles = 200000;

  record_t     records [PORTS][SEQ_MODULO];
  flow_t       flows [logic [103:0]];
  int          issue_seq [PORTS];
  int          head_seq [PORTS];
  int          outstanding [PORTS];
  int          max_outstanding [PORTS];
  longint      last_disp_accept [CORES];
  logic [63:0] last_released_word;
  int          last_released_core;

  // tallies since the last rst_n
  longint      accepted;
  longint      released;
  longint      cpl_good;
  longint      cpl_bad;
  longint      drops_queue_full;
  longint      lookups [SLICES];
  longint      set_full [SLICES];
  longint      no_core [SLICES];
  longint      expect_hits [SLICES];
  longint      expect_installs [SLICES];
  bit          inexact_seen;
  bit          ecc_injected;
  bit          ecc_exact;
  longint      expect_corrected [SLICES];
  longint      expect_uncorrectable [SLICES];
  int          arm_count;
  longint      in_ready_low_cycles;
  int          max_latency = 0;

  // shadow configuration
  logic [134:0] live_key;
  logic [134:0] staged_key;
  longint      reg_timeout;
  longint      reg_prescale;
  int          reg_threshold;

  // exact flow table, valid while every core is below threshold or THRESHOLD is 0
  bit          exact_mode = 1'b1;
  logic [103:0] table_key [SLICES][SETS][WAYS];
  bit          table_valid [SLICES][SETS][WAYS];
  int          table_core [SLICES][SETS][WAYS];
  int          table_error [SLICES][SETS][WAYS];   // 0 clean, 1 single-bit, 2 double-bit error
  int          next_core [SLICES];

  // keys by slice and set
  localparam int BUCKET_DEPTH = 8;
  logic [103:0] bucket_key [SLICES*SETS][BUCKET_DEPTH];
  int          bucket_size [SLICES*SETS];
  bit          bucket_taken [SLICES*SETS];

  // flows that may not move between cores within this many cycles
  longint      safe_gap = 64'h7FFF_FFFF_FFFF;

  // egress results of descriptors that a run judges itself, by handle
  int          watch_status [logic [37:0]];
  int          watch_core [logic [37:0]];

  // traffic source
  descriptor_t ingress_queue[$];
  descriptor_t presented;
  bit          ingress_enable = 1'b0;
  bit          in_fire = 1'b0;
  bit          traffic_on = 1'b0;
  int          new_flow_per_mille = 50;
  int          pool_size = 256;
  int          slice_only = ANY;
  int          port_only = ANY;
  int          forbid_core = ANY;
  longint      forbid_from = 64'h7FFF_FFFF_FFFF;
  localparam int POOL_CAPACITY = 16384;
  logic [103:0] pool_key [POOL_CAPACITY];
  logic [1:0]  pool_port [POOL_CAPACITY];
  int          idle_run = 0;
  bit          pool_used [POOL_CAPACITY];
  longint      handle_serial = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void bench_reset();
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SEQ_MODULO; s++) begin
        records[p][s].live = 1'b0;
      end
      issue_seq[p] = 0;
      head_seq[p] = 0;
      outstanding[p] = 0;
    end
    for (int c = 0; c < CORES; c++) begin
      last_disp_accept[c] = -1;
    end
    flows.delete();
    accepted = 0;
    released = 0;
    cpl_good = 0;
    cpl_bad = 0;
    drops_queue_full = 0;
    for (int s = 0; s < SLICES; s++) begin
      lookups[s] = 0;
      set_full[s] = 0;
      no_core[s] = 0;
      expect_hits[s] = 0;
      expect_installs[s] = 0;
      expect_corrected[s] = 0;
      expect_uncorrectable[s] = 0;
      next_core[s] = 0;
    end
    inexact_seen = 1'b0;
    model_reset();
    ecc_injected = 1'b0;
    ecc_exact = 1'b0;
    live_key = RESET_HASH_KEY;
    staged_key = RESET_HASH_KEY;
    reg_timeout = (longint'(1) << STAMP_BITS) - 4;
    reg_prescale = 24'hFFFFF;
    reg_threshold = 16;
    clear_table();
  endfunction

  function automatic void clear_table();
    for (int s = 0; s < SLICES; s++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int w = 0; w < WAYS; w++) begin
          table_valid[s][set][w] = 1'b0;
          table_error[s][set][w] = 0;
        end
      end
    end
  endfunction

  function automatic int total_outstanding();
    int total = 0;
    for (int p = 0; p < PORTS; p++) begin
      total += outstanding[p];
    end
    return total;
  endfunction

  // EXACT PREDICTION
  function automatic void predict(inout record_t record);
    int s = record.slice_index;
    int set = set_of(record.key, live_key);
    int free_way = ANY;
    bit any_single = 1'b0;
    bit any_double = 1'b0;

    for (int w = 0; w < WAYS; w++) begin
      any_single |= table_error[s][set][w] == 1;
      any_double |= table_error[s][set][w] == 2;
    end
    expect_corrected[s] += longint'(any_single);
    expect_uncorrectable[s] += longint'(any_double);

    for (int w = 0; w < WAYS; w++) begin
      if (table_valid[s][set][w] && table_key[s][set][w] == record.key) begin
        record.expect_status = int'(STATUS_DONE);
        record.expect_core = table_core[s][set][w];
        expect_hits[s]++;
        return;
      end
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!table_valid[s][set][w]) begin
        free_way = w;
      end
    end

    if (free_way == ANY) begin
      record.expect_status = int'(STATUS_DROP_SET_FULL);
      record.expect_core = 0;
    end
    else if (reg_threshold == 0) begin
      record.expect_status = int'(STATUS_DROP_NO_CORE);
      record.expect_core = 0;
    end
    else begin
      table_valid[s][set][free_way] = 1'b1;
      table_error[s][set][free_way] = 0;
      table_key[s][set][free_way] = record.key;
      table_core[s][set][free_way] = next_core[s];
      record.expect_status = int'(STATUS_DONE);
      record.expect_core = next_core[s];
      next_core[s] = (next_core[s] + 1) % CORES;
      expect_installs[s]++;
    end
  endfunction

  // INGRESS MONITOR
  function automatic void accept_ingress();
    int p = int'(in_data[157:156]);
    int s = issue_seq[p];
    record_t record;

    if (outstanding[p] >= MAX_OUTSTANDING) begin
      fail($sformatf("port %0d accepted a descriptor with %0d outstanding", p, outstanding[p]));
    end
    if (records[p][s].live) begin
      fail($sformatf("port %0d sequence %0d still outstanding at reuse", p, s));
    end

    record.live = 1'b1;
    record.key = in_data[103:0];
    record.handle = in_data[141:104];
    record.length = in_data[155:142];
    record.slice_index = slice_of(record.key, live_key);
    record.accept_cycle = cycle;
    record.expect_status = presented.expect_status;
    record.expect_core = presented.expect_core;
    record.dispatched = 1'b0;
    record.disp_core = ANY;
    record.completed = 1'b0;
    record.verdict = '0;
    record.cpl_core = ANY;
    if (exact_mode && record.expect_status == ANY && !presented.unpredicted) begin
      predict(record);
    end
    else begin
      inexact_seen = 1'b1;
    end

    records[p][s] = record;
    issue_seq[p] = (s + 1) % SEQ_MODULO;
    outstanding[p]++;
    if (outstanding[p] > max_outstanding[p]) begin
      max_outstanding[p] = outstanding[p];
    end
    accepted++;
    lookups[record.slice_index]++;
    in_fire = 1'b1;
  endfunction

  // DISPATCH MONITOR
  function automatic void check_dispatch(input int c);
    logic [63:0] word = disp_data[64*c +: 64];
    int p = int'(word[53:52]);
    int s = int'(word[63:54]);
    int latency;

    if (!records[p][s].live || records[p][s].dispatched) begin
      fail($sformatf("core %0d dispatch of port %0d sequence %0d, which is not waiting", c, p, s));
      return;
    end
    if (word[37:0] != records[p][s].handle || word[51:38] != records[p][s].length) begin
      fail($sformatf("core %0d dispatch of port %0d sequence %0d has handle %h length %0d, expected %h %0d",
                     c, p, s, word[37:0], word[51:38], records[p][s].handle, records[p][s].length));
    end
    if (records[p][s].expect_core != ANY && records[p][s].expect_core != c) begin
      fail($sformatf("port %0d sequence %0d dispatched to core %0d, expected core %0d", p, s, c, records[p][s].expect_core));
    end
    if (records[p][s].expect_status != ANY && records[p][s].expect_status != int'(STATUS_DONE)) begin
      fail($sformatf("port %0d sequence %0d dispatched to core %0d, expected a drop with status %0d",
                     p, s, c, records[p][s].expect_status));
    end
    if (records[p][s].accept_cycle <= last_disp_accept[c]) begin
      fail($sformatf("core %0d dispatched port %0d sequence %0d out of ingress order", c, p, s));
    end
    if (c == forbid_core && records[p][s].accept_cycle > forbid_from) begin
      fail($sformatf("core %0d took a new flow while its queue was at threshold", c));
    end

    last_disp_accept[c] = records[p][s].accept_cycle;
    records[p][s].dispatched = 1'b1;
    records[p][s].disp_core = c;
    latency = int'(cycle - records[p][s].accept_cycle);
    if (latency > max_latency) begin
      max_latency = latency;
    end
  endfunction

  // COMPLETION MONITOR
  function automatic void check_completion(input int c);
    logic [67:0] word = cpl_data[68*c +: 68];
    int p = int'(word[53:52]);
    int s = int'(word[63:54]);

    if (records[p][s].live && records[p][s].dispatched && !records[p][s].completed
        && records[p][s].disp_core == c && word[37:0] == records[p][s].handle) begin
      records[p][s].completed = 1'b1;
      records[p][s].verdict = word[67:64];
      records[p][s].cpl_core = c;
      cpl_good++;
    end
    else begin
      cpl_bad++;
    end
  endfunction

  // WINDOW ARBITER MODEL
  // Used only while the bench alone presents completions and nothing is dropped: each window macro serves
  // its waiting completions round-robin, one per cycle from the cycle after the transfer, and the first
  // written of two for one slot is kept. Completions from any core are then judged in that order.
  localparam int MACROS = 2 * PORTS;

  bit          arbiter_model = 1'b0;
  logic [CORES-1:0] model_mask [MACROS];
  bit          model_waiting [CORES];
  logic [67:0] model_word [CORES];
  int          model_macro [CORES];

  function automatic void model_reset();
    for (int m = 0; m < MACROS; m++) begin
      model_mask[m] = '0;
    end
    for (int c = 0; c < CORES; c++) begin
      model_waiting[c] = 1'b0;
    end
  endfunction

  function automatic void judge_completion(input int c, input logic [67:0] word);
    int p = int'(word[53:52]);
    int s = int'(word[63:54]);
    if (records[p][s].live && records[p][s].dispatched && !records[p][s].completed
        && word[51:0] == {records[p][s].length, records[p][s].handle}) begin
      records[p][s].completed = 1'b1;
      records[p][s].verdict = word[67:64];
      records[p][s].cpl_core = c;
      cpl_good++;
    end
    else begin
      cpl_bad++;
    end
  endfunction

  function automatic void model_grants();
    for (int m = 0; m < MACROS; m++) begin
      logic [CORES-1:0] request = '0;
      int winner = ANY;
      for (int c = 0; c < CORES; c++) begin
        request[c] = model_waiting[c] && model_macro[c] == m;
      end
      for (int c = CORES - 1; c >= 0; c--) begin
        if (request[c] && (model_mask[m][c] || (request & model_mask[m]) == '0)) begin
          winner = c;
        end
      end
      if (winner != ANY) begin
        model_mask[m] = {CORES{1'b1}} << (winner + 1);
        model_waiting[winner] = 1'b0;
        judge_completion(winner, model_word[winner]);
      end
    end
  endfunction

  function automatic void model_take(input int c);
    logic [67:0] word = cpl_data[68*c +: 68];
    model_waiting[c] = 1'b1;
    model_word[c] = word;
    model_macro[c] = 2 * int'(word[53:52]) + int'(word[54]);
  endfunction

  // EGRESS MONITOR
  function automatic void check_egress();
    logic [63:0] word = eg_data;
    int p = int'(word[53:52]);
    int s = head_seq[p];
    int status = int'(word[63:62]);
    int core = int'(word[61:58]);
    int verdict = int'(word[57:54]);
    record_t record = records[p][s];

    if (!record.live) begin
      fail($sformatf("egress on port %0d with nothing outstanding (%h)", p, word));
      return;
    end
    if (word[37:0] != record.handle || word[51:38] != record.length) begin
      fail($sformatf("egress port %0d: handle %h length %0d, expected sequence %0d with %h %0d",
                     p, word[37:0], word[51:38], s, record.handle, record.length));
    end

    if (record.completed) begin
      if (status != int'(STATUS_DONE) || verdict != int'(record.verdict) || core != record.cpl_core) begin
        fail($sformatf("egress port %0d sequence %0d: status %0d verdict %0d core %0d, expected done %0d from core %0d",
                       p, s, status, verdict, core, record.verdict, record.cpl_core));
      end
    end
    else begin
      if (status == int'(STATUS_DONE)) begin
        fail($sformatf("egress port %0d sequence %0d released as done before its completion", p, s));
      end
      if (record.dispatched) begin
        fail($sformatf("egress port %0d sequence %0d dropped with status %0d after dispatch", p, s, status));
      end
      if (verdict != 0 || (status != int'(STATUS_DROP_QUEUE_FULL) && core != 0)) begin
        fail($sformatf("egress port %0d sequence %0d drop with verdict %0d core %0d", p, s, verdict, core));
      end
      case (status)
        int'(STATUS_DROP_SET_FULL): set_full[record.slice_index]++;
        int'(STATUS_DROP_NO_CORE): no_core[record.slice_index]++;
        int'(STATUS_DROP_QUEUE_FULL): drops_queue_full++;
        default: ;
      endcase
      if (status == int'(STATUS_DROP_QUEUE_FULL) && core == forbid_core && record.accept_cycle > forbid_from
          && (!flows.exists(record.key) || !flows[record.key].in_table)) begin
        fail($sformatf("a new flow chose core %0d while its queue was at threshold", core));
      end
    end

    if (record.expect_status != ANY && status != record.expect_status) begin
      fail($sformatf("egress port %0d sequence %0d status %0d, expected %0d", p, s, status, record.expect_status));
    end
    if (record.expect_core != ANY && core != record.expect_core
        && ((status == int'(STATUS_DONE) && record.cpl_core == record.disp_core)
            || status == int'(STATUS_DROP_QUEUE_FULL))) begin
      fail($sformatf("egress port %0d sequence %0d core %0d, expected %0d", p, s, core, record.expect_core));
    end
    check_flow(record, status, core);
    if (watch_status.exists(word[37:0])) begin
      watch_status[word[37:0]] = status;
      watch_core[word[37:0]] = core;
    end

    records[p][s].live = 1'b0;
    head_seq[p] = (s + 1) % SEQ_MODULO;
    outstanding[p]--;
    released++;
    if (status == int'(STATUS_DONE)) begin
      last_released_word = {10'(s), 2'(p), record.length, record.handle};
      last_released_core = core;
    end
  endfunction

  // A flow keeps its core while it cannot have expired. Egress order is ingress order for one
  // flow because every flow of the random sources stays on one port.
  function automatic void check_flow(input record_t record, input int status, input int core);
    flow_t flow = '{in_table: 1'b0, core: 0, last_cycle: 0};
    bit recent;

    if (flows.exists(record.key)) begin
      flow = flows[record.key];
    end
    recent = flow.in_table && (record.accept_cycle - flow.last_cycle) < safe_gap;
    if (record.expect_core == ANY) begin
      if (recent && (status == int'(STATUS_DROP_SET_FULL) || status == int'(STATUS_DROP_NO_CORE))) begin
        fail($sformatf("flow %h missed %0d cycles after it was on core %0d", record.key,
                       record.accept_cycle - flow.last_cycle, flow.core));
      end
      if (recent && core != flow.core && (status == int'(STATUS_DONE) || status == int'(STATUS_DROP_QUEUE_FULL))) begin
        fail($sformatf("flow %h moved from core %0d to core %0d within %0d cycles", record.key, flow.core, core,
                       record.accept_cycle - flow.last_cycle));
      end
    end
    if (status == int'(STATUS_DONE) || status == int'(STATUS_DROP_QUEUE_FULL)) begin
      flows[record.key] = '{in_table: 1'b1, core: core, last_cycle: record.accept_cycle};
    end
    else begin
      flows[record.key] = '{in_table: 1'b0, core: 0, last_cycle: record.accept_cycle};
    end
  endfunction

  // CLOCK MONITOR
  int          reset_edges = 0;
  bit          reset_seen = 1'b0;
  logic [15:0] last_disp_valid = '0;
  logic [15:0] last_disp_ready = '0;
  logic [1023:0] last_disp_data;
  logic        last_eg_valid = 1'b0;
  logic        last_eg_ready = 1'b0;
  logic [63:0] last_eg_data;
  logic        last_rst_n = 1'b0;
  always @(posedge clk) begin
    cycle++;
    in_fire = 1'b0;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running", test_name));
      $display("BENCH FAIL");
      $finish(0);
    end

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 1) begin
        bench_reset();
      end
      if (reset_edges > RESET_OUTPUT_EDGES) begin
        reset_seen = 1'b1;
        if (in_ready !== 1'b0 || disp_valid !== '0 || cpl_ready !== '0 || eg_valid !== 1'b0) begin
          fail($sformatf("clk outputs in reset: in_ready %b disp_valid %h cpl_ready %h eg_valid %b",
                         in_ready, disp_valid, cpl_ready, eg_valid));
        end
      end
    end
    else if (reset_seen) begin
      reset_edges = 0;
      if (!in_ready) begin
        in_ready_low_cycles++;
      end

      // handshake stability
      if (last_rst_n) begin
        for (int c = 0; c < CORES; c++) begin
          if (last_disp_valid[c] && !last_disp_ready[c]
              && (!disp_valid[c] || disp_data[64*c +: 64] != last_disp_data[64*c +: 64])) begin
            fail($sformatf("core %0d dispatch valid or data changed before its transfer", c));
          end
        end
        if (last_eg_valid && !last_eg_ready && (!eg_valid || eg_data != last_eg_data)) begin
          fail("egress valid or data changed before its transfer");
        end
      end

      if (in_valid && in_ready) begin
        accept_ingress();
      end
      if (arbiter_model) begin
        model_grants();
      end
      for (int c = 0; c < CORES; c++) begin
        if (disp_valid[c] && disp_ready[c]) begin
          check_dispatch(c);
        end
        if (cpl_valid[c] && cpl_ready[c]) begin
          if (arbiter_model) begin
            model_take(c);
          end
          else begin
            check_completion(c);
          end
        end
      end
      if (eg_valid && eg_ready) begin
        check_egress();
      end
    end

    last_disp_valid = disp_valid;
    last_disp_ready = disp_ready;
    last_disp_data = disp_data;
    last_eg_valid = eg_valid;
    last_eg_ready = eg_ready;
    last_eg_data = eg_data;
    last_rst_n = rst_n;
  end

  // TRANSFERS AROUND RST_N
  // Edges are counted from the first that samples rst_n low and from the first that samples it high again.
  // A transfer at the first low edge is lost with the traffic in flight. At the later low edges, and after
  // the release until the sweep (ingress) or the resequencer's own reset (completions) has ended, the logic
  // behind the port is in reset.
  localparam int SWEEP_CYCLES = 256;
  localparam int CPL_CLOSED_EDGES = 2;   // cpl_ready may rise only after the second edge that samples rst_n high

  int          port_low_edges = 0;
  longint      port_high_edges = 64'h7FFF_FFFF;
  longint      lineup_ingress = 0;      // resets whose first edge took an ingress transfer
  longint      lineup_completion = 0;   // closed edges with a completion presented

  always @(posedge clk) begin
    string where;
    if (!rst_n) begin
      port_low_edges++;
      port_high_edges = 0;
      where = $sformatf("low edge %0d", port_low_edges);
    end
    else begin
      port_low_edges = 0;
      port_high_edges++;
      where = $sformatf("high edge %0d", port_high_edges);
    end

    if (port_low_edges == 1 && in_valid && in_ready === 1'b1) begin
      lineup_ingress++;
    end
    if ((port_low_edges >= 2 || (port_high_edges >= 1 && port_high_edges <= SWEEP_CYCLES))
        && in_valid && in_ready === 1'b1) begin
      fail($sformatf("ingress transfer at %s of rst_n", where));
    end
    if (port_low_edges >= 2 || (port_high_edges >= 1 && port_high_edges <= CPL_CLOSED_EDGES)) begin
      if (cpl_valid != '0) begin
        lineup_completion++;
      end
      for (int c = 0; c < CORES; c++) begin
        if (cpl_valid[c] && cpl_ready[c] === 1'b1) begin
          fail($sformatf("core %0d completion transfer at %s of rst_n", c, where));
        end
      end
    end
  end

  // INGRESS DRIVER
  function automatic logic [103:0] random_key(input int slice_index);
    logic [103:0] key;
    do begin
      key = {8'($urandom_range(1) ? 6 : 17), 32'($urandom), 32'($urandom), 32'($urandom)};
    end while (slice_index != ANY && slice_of(key, live_key) != slice_index);
    return key;
  endfunction

  function automatic descriptor_t make_descriptor(input logic [103:0] key, input int port);
    descriptor_t descriptor;
    handle_serial++;
    descriptor.key = key;
    descriptor.port = 2'(port);
    descriptor.handle = {6'($urandom), 32'(handle_serial)};
    descriptor.length = 14'($urandom);
    descriptor.expect_status = ANY;
    descriptor.expect_core = ANY;
    descriptor.unpredicted = 1'b0;
    descriptor.idle_before = 0;
    return descriptor;
  endfunction

  function automatic descriptor_t next_descriptor();
    int index = $urandom_range(pool_size - 1);
    if (!pool_used[index] || $urandom_range(999) < new_flow_per_mille) begin
      pool_key[index] = random_key(slice_only);
      pool_port[index] = port_only == ANY ? 2'($urandom_range(PORTS - 1)) : 2'(port_only);
      pool_used[index] = 1'b1;
    end
    return make_descriptor(pool_key[index], int'(pool_port[index]));
  endfunction

  function automatic void clear_pool();
    for (int i = 0; i < POOL_CAPACITY; i++) begin
      pool_used[i] = 1'b0;
    end
  endfunction

  function automatic void clear_buckets();
    for (int i = 0; i < SLICES * SETS; i++) begin
      bucket_size[i] = 0;
      bucket_taken[i] = 1'b0;
    end
  endfunction

  always @(negedge clk) begin
    if (in_fire) begin
      in_valid = 1'b0;
    end
    if (traffic_on && ingress_queue.size() < 2) begin
      ingress_queue.push_back(next_descriptor());
    end
    if (!in_valid && ingress_enable && ingress_queue.size() > 0) begin
      if (idle_run < ingress_queue[0].idle_before) begin
        idle_run++;
      end
      else begin
        idle_run = 0;
        presented = ingress_queue.pop_front();
        in_data = {2'b00, presented.port, presented.length, presented.handle, presented.key};
        in_valid = 1'b1;
      end
    end
  end

  // AXI MONITOR
  bit         axi_aw_fire = 1'b0;
  bit         axi_w_fire = 1'b0;
  bit         axi_b_fire = 1'b0;
  bit         axi_ar_fire = 1'b0;
  bit         axi_r_fire = 1'b0;
  logic [1:0] axi_bresp_q;
  logic [1:0] axi_rresp_q;
  logic [31:0] axi_rdata_q;
  int         axi_reset_edges = 0;
  int         axi_handshake_reset_edges = 0;
  longint     axi_edges = 0;
  bit         axi_reset_seen = 1'b0;

  // responses as sampled at the last edge
  logic       axi_bvalid_at_edge = 1'b0;
  logic [1:0] axi_bresp_at_edge;
  logic       axi_rvalid_at_edge = 1'b0;
  logic [1:0] axi_rresp_at_edge;
  logic [31:0] axi_rdata_at_edge;
  logic       axi_bready_at_edge = 1'b0;
  logic       axi_rready_at_edge = 1'b0;
  logic       axi_rst_n_at_edge = 1'b0;

  // transfers since the last axi_rst_n
  longint     axi_aw_count = 0;
  longint     axi_w_count = 0;
  longint     axi_b_count = 0;
  longint     axi_ar_count = 0;
  longint     axi_r_count = 0;

  always @(posedge axi_clk) begin
    axi_edges++;
    axi_aw_fire = s_axi_awvalid && s_axi_awready;
    axi_w_fire = s_axi_wvalid && s_axi_wready;
    axi_b_fire = s_axi_bvalid && s_axi_bready;
    axi_ar_fire = s_axi_arvalid && s_axi_arready;
    axi_r_fire = s_axi_rvalid && s_axi_rready;
    if (axi_b_fire) begin
      axi_bresp_q = s_axi_bresp;
    end
    if (axi_r_fire) begin
      axi_rdata_q = s_axi_rdata;
      axi_rresp_q = s_axi_rresp;
    end

    // A response stays presented until its handshake. Only axi_rst_n may withdraw it, from the edge after
    // the one that samples it low.
    if (axi_rst_n_at_edge && axi_bvalid_at_edge && !axi_bready_at_edge
        && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== axi_bresp_at_edge)) begin
      fail($sformatf("write response %b withdrawn or changed before its handshake: bvalid %b bresp %b",
                     axi_bresp_at_edge, s_axi_bvalid, s_axi_bresp));
    end
    if (axi_rst_n_at_edge && axi_rvalid_at_edge && !axi_rready_at_edge
        && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== axi_rresp_at_edge || s_axi_rdata !== axi_rdata_at_edge)) begin
      fail($sformatf("read response %h (%b) withdrawn or changed before its handshake: rvalid %b rdata %h rresp %b",
                     axi_rdata_at_edge, axi_rresp_at_edge, s_axi_rvalid, s_axi_rdata, s_axi_rresp));
    end

    // rst_n alone closes the ready outputs. A response already presented is kept, so only axi_rst_n
    // forces the valid outputs low.
    if (!rst_n || !axi_rst_n) begin
      axi_reset_edges++;
      if (axi_reset_edges >= 2) begin
        axi_reset_seen = 1'b1;
        if (s_axi_awready || s_axi_wready || s_axi_arready) begin
          fail($sformatf("AXI ready high in reset: aw %b w %b ar %b", s_axi_awready, s_axi_wready, s_axi_arready));
        end
        axi_aw_fire = 1'b0;
        axi_w_fire = 1'b0;
        axi_ar_fire = 1'b0;
      end
    end
    else begin
      axi_reset_edges = 0;
    end
    if (!axi_rst_n) begin
      axi_handshake_reset_edges++;
      if (axi_handshake_reset_edges >= 2) begin
        if (s_axi_bvalid || s_axi_rvalid) begin
          fail($sformatf("AXI valid high in axi_rst_n: b %b r %b", s_axi_bvalid, s_axi_rvalid));
        end
        axi_b_fire = 1'b0;
        axi_r_fire = 1'b0;
      end
    end
    else begin
      axi_handshake_reset_edges = 0;
    end

    // one response for each access
    if (!axi_rst_n) begin
      axi_aw_count = 0;
      axi_w_count = 0;
      axi_b_count = 0;
      axi_ar_count = 0;
      axi_r_count = 0;
    end
    else begin
      if (s_axi_bvalid === 1'b1 && (axi_aw_count <= axi_b_count || axi_w_count <= axi_b_count)) begin
        fail("write response with no write outstanding");
      end
      if (s_axi_rvalid === 1'b1 && axi_ar_count <= axi_r_count) begin
        fail("read response with no read outstanding");
      end
      axi_aw_count += longint'(axi_aw_fire);
      axi_w_count += longint'(axi_w_fire);
      axi_b_count += longint'(axi_b_fire);
      axi_ar_count += longint'(axi_ar_fire);
      axi_r_count += longint'(axi_r_fire);
    end

    axi_bvalid_at_edge = s_axi_bvalid;
    axi_bresp_at_edge = s_axi_bresp;
    axi_bready_at_edge = s_axi_bready;
    axi_rvalid_at_edge = s_axi_rvalid;
    axi_rresp_at_edge = s_axi_rresp;
    axi_rdata_at_edge = s_axi_rdata;
    axi_rready_at_edge = s_axi_rready;
    axi_rst_n_at_edge = axi_rst_n;
  end

  // AXI MASTER
  task automatic axi_sync();
    @(negedge clk iff axi_clk == 1'b1);
  endtask

  task automatic axi_edge();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  // The caller is just after an axi_clk edge. immediate requires the address at the next edge.
  task automatic axi_read_here(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                               input bit immediate = 1'b0);
    int edges = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    forever begin
      axi_edge();
      edges++;
      if (axi_ar_fire) begin
        s_axi_arvalid = 1'b0;
      end
      else if (immediate && edges == 1) begin
        fail($sformatf("AXI read of %h not accepted at the first edge", address));
      end
      if (axi_r_fire) begin
        break;
      end
      if (edges > 100) begin
        fail($sformatf("AXI read of %h timed out", address));
        s_axi_arvalid = 1'b0;
        axi_rdata_q = 'x;
        axi_rresp_q = 2'bxx;
        break;
      end
    end
    s_axi_rready = 1'b0;
    data = axi_rdata_q;
    response = axi_rresp_q;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_sync();
    axi_read_here(address, data, response);
  endtask

  // order 0: address and data together, 1: address first, 2: data first
  task automatic axi_write_here(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response, input int order = 0, input bit immediate = 1'b0);
    int edges = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    s_axi_bready = 1'b1;
    if (order != 2) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
    end
    if (order != 1) begin
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_wvalid = 1'b1;
    end
    forever begin
      axi_edge();
      edges++;
      if (axi_aw_fire) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (axi_w_fire) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (immediate && edges == 1 && (s_axi_awvalid || s_axi_wvalid)) begin
        fail($sformatf("AXI write of %h not accepted at the first edge", address));
      end
      if (axi_b_fire) begin
        if (!address_done || !data_done) begin
          fail($sformatf("AXI write response to %h before address and data", address));
        end
        break;
      end
      if (order == 1 && address_done && !data_done && !s_axi_wvalid) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
      end
      if (order == 2 && data_done && !address_done && !s_axi_awvalid) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
      end
      if (edges > 100) begin
        fail($sformatf("AXI write of %h timed out", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        axi_bresp_q = 2'bxx;
        break;
      end
    end
    s_axi_bready = 1'b0;
    response = axi_bresp_q;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hF, input int order = 0);
    axi_sync();
    axi_write_here(address, data, strobe, response, order);
  endtask

  // REGISTER ACCESS
  function automatic logic [31:0] apply_strobe(input logic [31:0] old_value, input logic [31:0] data,
                                               input logic [3:0] strobe);
    logic [31:0] value = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        value[8*b +: 8] = data[8*b +: 8];
      end
    end
    return value;
  endfunction

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int word = int'(address[11:2]);
    logic [31:0] value;
    case (word)
      0: begin
        if (apply_strobe(32'd0, data, strobe) & 32'd1) begin
          live_key = staged_key;
          clear_table();
        end
      end
      1: reg_timeout = longint'(apply_strobe(32'(reg_timeout), data, strobe) & ((32'd1 << STAMP_BITS) - 1));
      2: reg_prescale = longint'(apply_strobe(32'(reg_prescale), data, strobe) & 32'hFF_FFFF);
      3: reg_threshold = int'(apply_strobe(32'(reg_threshold), data, strobe) & 32'h1F);
      4, 5, 6, 7: begin
        value = apply_strobe(staged_key[32*(word-4) +: 32], data, strobe);
        staged_key[32*(word-4) +: 32] = value;
      end
      8: begin
        value = apply_strobe({25'd0, staged_key[134:128]}, data, strobe);
        staged_key[134:128] = value[6:0];
      end
      default: ;
    endcase
  endfunction

  function automatic logic [1:0] expected_write_response(input logic [11:0] address, input logic [31:0] data,
                                                        input logic [3:0] strobe);
    int word = int'(address[11:2]);
    longint timeout = reg_timeout;
    longint prescale = reg_prescale;
    if (word == 1) begin
      timeout = longint'(apply_strobe(32'(reg_timeout), data, strobe) & ((32'd1 << STAMP_BITS) - 1));
    end
    if (word == 2) begin
      prescale = longint'(apply_strobe(32'(reg_prescale), data, strobe) & 32'hFF_FFFF);
    end
    if ((word == 1 || word == 2) && !timing_legal(timeout, prescale)) begin
      return RESP_SLVERR;
    end
    if (word <= 8 || (word >= 64 && word <= 100)) begin
      return RESP_OKAY;
    end
    return RESP_DECERR;
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int order = 0);
    logic [1:0] response;
    logic [1:0] expected = expected_write_response(address, data, strobe);
    axi_write(address, data, response, strobe, order);
    if (response !== expected) begin
      fail($sformatf("write of %h to %h answered %b, expected %b", data, address, response, expected));
    end
    if (expected == RESP_OKAY) begin
      shadow_write(address, data, strobe);
    end
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [1:0] expected_response = RESP_OKAY);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected_response || data !== expected) begin
      fail($sformatf("read of %h gave %h (%b), expected %h (%b)", address, data, response, expected, expected_response));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("read of %h answered %b", address, response));
    end
  endtask

  function automatic logic [31:0] register_value(input logic [11:0] address);
    case (int'(address[11:2]))
      1: return 32'(reg_timeout);
      2: return 32'(reg_prescale);
      3: return 32'(reg_threshold);
      4: return staged_key[31:0];
      5: return staged_key[63:32];
      6: return staged_key[95:64];
      7: return staged_key[127:96];
      8: return {25'd0, staged_key[134:128]};
      default: return 32'd0;
    endcase
  endfunction

  task automatic check_configuration();
    for (int word = 1; word <= 8; word++) begin
      reg_check(12'(4 * word), register_value(12'(4 * word)));
    end
  endtask

  // SEQUENCING
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ingress_empty();
    int waited = 0;
    while (ingress_queue.size() > 0 || in_valid) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        fail("ingress never drained");
        break;
      end
    end
  endtask

  task automatic drain(input int limit = 20000);
    int waited = 0;
    wait_ingress_empty();
    while (total_outstanding() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain timed out with %0d %0d %0d %0d outstanding", outstanding[0], outstanding[1],
                       outstanding[2], outstanding[3]));
        break;
      end
    end
  endtask

  task automatic wait_flush_done(input int limit = 2000);
    logic [31:0] data;
    longint start = cycle;
    do begin
      reg_read(ADDR_CTRL, data);
      if (cycle - start > limit) begin
        fail("CTRL.FLUSH never cleared");
        break;
      end
    end while (data[0]);
  endtask

  // A flush with an empty pipeline is one 256-cycle sweep, so it must be over well inside FLUSH_CYCLES.
  localparam int FLUSH_CYCLES = 400;

  task automatic flush_table();
    longint written;
    reg_write(ADDR_CTRL, 32'd1);
    written = cycle;
    wait_flush_done();
    if (cycle - written > FLUSH_CYCLES) begin
      fail($sformatf("flush took %0d cycles", cycle - written));
    end
  endtask

  task automatic send(input descriptor_t descriptor);
    ingress_queue.push_back(descriptor);
  endtask

  task automatic set_cores(input logic [1:0] mode, input bit hold, input int delay_max, input bit in_order = 1'b0);
    for (int c = 0; c < CORES; c++) begin
      core_ready_mode[c] = mode;
      core_cpl_hold[c] = hold;
    end
    core_delay_max = delay_max;
    core_in_order = in_order;
  endtask

  task automatic inject_completion(input int core, input logic [67:0] word);
    @(negedge clk);
    core_inject_word[core] = word;
    core_inject_valid[core] = 1'b1;
    @(negedge clk);
    core_inject_valid[core] = 1'b0;
  endtask

  task automatic arm_mask(input int set_index, input logic [127:0] mask);
    mem_inject_pkg::flip_addr <= 8'(set_index);
    mem_inject_pkg::flip_mask <= mask;
    mem_inject_pkg::flip_armed <= 1'b1;
    arm_count++;
    ecc_injected = 1'b1;
    @(negedge clk);
  endtask

  task automatic arm_error(input int set_index, input int bits);
    logic [127:0] mask = '0;
    mask[SINGLE_ERROR_BIT] = 1'b1;
    if (bits > 1) begin
      mask[SECOND_ERROR_BIT] = 1'b1;
    end
    arm_mask(set_index, mask);
  endtask

  // The flip lands on the install's way write, so nothing else may write that set of any slice meanwhile.
  task automatic install_with_error(input logic [103:0] key, input int port, input logic [127:0] mask);
    int flips_before = mem_inject_pkg::flip_count;
    int waited = 0;
    arm_mask(set_of(key, live_key), mask);
    send(make_descriptor(key, port));
    while (mem_inject_pkg::flip_count == flips_before) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("error armed for key %h never injected", key));
        mem_inject_pkg::flip_armed = 1'b0;
        break;
      end
    end
  endtask

  // KEY BUCKETS
  function automatic void fill_buckets(input int count);
    for (int i = 0; i < count; i++) begin
      logic [103:0] key = random_key(ANY);
      int index = slice_of(key, live_key) * SETS + set_of(key, live_key);
      if (bucket_size[index] < BUCKET_DEPTH) begin
        bucket_key[index][bucket_size[index]] = key;
        bucket_size[index]++;
      end
    end
  endfunction

  function automatic int take_bucket(input int slice_index, input int count, input int parity = ANY);
    for (int set = 0; set < SETS; set++) begin
      int index = slice_index * SETS + set;
      if (bucket_size[index] >= count && !bucket_taken[index] && (parity == ANY || set % 2 == parity)) begin
        bucket_taken[index] = 1'b1;
        return index;
      end
    end
    fail($sformatf("no set of slice %0d with %0d keys left", slice_index, count));
    return 0;
  endfunction

  function automatic int way_of(input logic [103:0] key);
    int s = slice_of(key, live_key);
    int set = set_of(key, live_key);
    for (int w = 0; w < WAYS; w++) begin
      if (table_valid[s][set][w] && table_key[s][set][w] == key) begin
        return w;
      end
    end
    fail($sformatf("key %h is not in the bench's table", key));
    return 0;
  endfunction

  // Both resets change just after an axi_clk edge, as the integration rules ask.
  task automatic start_bench();
    bench_reset();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(16);
    axi_sync();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    ingress_enable = 1'b1;
    wait_flush_done();
  endtask

  // A second part of a run starts from rst_n with the bench's defaults.
  task automatic restart_bench();
    drain();
    traffic_on = 1'b0;
    exact_mode = 1'b1;
    safe_gap = 64'h7FFF_FFFF_FFFF;
    pool_size = 256;
    new_flow_per_mille = 50;
    clear_pool();
    clear_buckets();
    set_cores(2'd0, 1'b0, 8);
    axi_sync();
    ingress_enable = 1'b0;
    start_bench();
  endtask

  task automatic read_counter_sum(input int event_index, output longint sum);
    logic [31:0] data;
    sum = 0;
    for (int s = 0; s < SLICES; s++) begin
      reg_read(slice_counter(s, event_index), data);
      sum += longint'(data);
    end
  endtask

  // COUNTERS
  task automatic check_counters(input bit expiry_possible);
    logic [31:0] hits;
    logic [31:0] installs;
    for (int s = 0; s < SLICES; s++) begin
      reg_check(slice_counter(s, EVENT_LOOKUPS), 32'(lookups[s]));
      reg_check(slice_counter(s, EVENT_SET_FULL), 32'(set_full[s]));
      reg_check(slice_counter(s, EVENT_NO_CORE), 32'(no_core[s]));
      reg_read(slice_counter(s, EVENT_HITS), hits);
      reg_read(slice_counter(s, EVENT_INSTALLS), installs);
      if (longint'(hits) + longint'(installs) + set_full[s] + no_core[s] != lookups[s]) begin
        fail($sformatf("slice %0d: %0d hits and %0d installs for %0d lookups", s, hits, installs, lookups[s]));
      end
      if (!inexact_seen && (longint'(hits) != expect_hits[s] || longint'(installs) != expect_installs[s])) begin
        fail($sformatf("slice %0d: %0d hits and %0d installs, expected %0d and %0d", s, hits, installs,
                       expect_hits[s], expect_installs[s]));
      end
      if (!expiry_possible) begin
        reg_check(slice_counter(s, EVENT_EXPIRIES), 32'd0);
      end
      if (ecc_exact) begin
        reg_check(slice_counter(s, EVENT_ECC_CORRECTED), 32'(expect_corrected[s]));
        reg_check(slice_counter(s, EVENT_ECC_UNCORRECTABLE), 32'(expect_uncorrectable[s]));
      end
      else if (!ecc_injected) begin
        reg_check(slice_counter(s, EVENT_ECC_CORRECTED), 32'd0);
        reg_check(slice_counter(s, EVENT_ECC_UNCORRECTABLE), 32'd0);
      end
    end
    reg_check(ADDR_ACCEPTED, 32'(accepted));
    reg_check(ADDR_DROP_QUEUE_FULL, 32'(drops_queue_full));
    reg_check(ADDR_CPL_ACCEPTED, 32'(cpl_good));
    reg_check(ADDR_CPL_DISCARDED, 32'(cpl_bad));
    reg_check(ADDR_RELEASED, 32'(released));
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    longint prescale = smallest_legal_prescale(2);
    longint window_start;
    longint accepted_start;
    longint rate;
    longint expiries;

    reg_write(ADDR_TIMEOUT, 32'd2);
    reg_write(ADDR_PRESCALE, 32'(prescale));
    check_configuration();
    exact_mode = 1'b0;
    safe_gap = 2 * (prescale + 1) - 64;
    set_cores(2'd0, 1'b0, 16);
    new_flow_per_mille = 50;
    pool_size = 256;
    traffic_on = 1'b1;

    wait_cycles(3000);
    window_start = cycle;
    accepted_start = accepted;
    wait_cycles(10000);
    rate = (accepted - accepted_start) * 1000 / (cycle - window_start);
    traffic_on = 1'b0;
    drain();
    check_counters(1'b1);
    read_counter_sum(EVENT_EXPIRIES, expiries);
    $display("workload: %0d accepted, %0d expiries, largest outstanding %0d %0d %0d %0d", accepted, expiries,
             max_outstanding[0], max_outstanding[1], max_outstanding[2], max_outstanding[3]);
    if (expiries == 0) begin
      fail("workload produced no expiries");
    end
    $display("FIGURE descriptors_per_kcycle %0d", rate);
    if (rate < 1000) begin
      fail($sformatf("workload reached %0d descriptors per 1000 cycles, below one per cycle", rate));
    end
  endtask

  // TEST: LATENCY
  task automatic test_latency();
    logic [103:0] keys [8];
    set_cores(2'd0, 1'b0, 4);
    for (int i = 0; i < 8; i++) begin
      keys[i] = random_key(ANY);
    end
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 8; i++) begin
        send(make_descriptor(keys[i], i % PORTS));
        drain();
        wait_cycles(4);
      end
    end
    check_counters(1'b0);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (max_latency > 11 || max_latency < 1) begin
      fail($sformatf("latency %0d cycles, bound 11", max_latency));
    end
  endtask

  // TEST: RESETS
  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] response;
    longint release_cycle;

    set_cores(2'd0, 1'b0, 12);
    reg_write(ADDR_THRESHOLD, 32'd12);
    reg_write(ADDR_TIMEOUT, 32'd100);
    traffic_on = 1'b1;
    wait_cycles(1500);

    // rst_n alone in mid-traffic
    axi_sync();
    traffic_on = 1'b0;
    ingress_enable = 1'b0;
    ingress_queue.delete();
    in_valid = 1'b0;
    rst_n = 1'b0;
    wait_cycles(8);
    axi_sync();
    rst_n = 1'b1;
    release_cycle = cycle;
    ingress_enable = 1'b1;
    send(make_descriptor(random_key(ANY), 1));
    @(posedge axi_clk);
    @(negedge clk);
    axi_read_here(ADDR_THRESHOLD, data, response, 1'b1);
    if (response !== RESP_OKAY || data !== 32'd16) begin
      fail($sformatf("first read after rst_n gave THRESHOLD %h (%b), expected the reset value", data, response));
    end
    inject_completion(5, {4'd9, 10'd3, 2'd0, 14'd64, 38'h15});
    wait_flush_done();
    wait_ingress_empty();
    if (cycle - release_cycle > 400) begin
      fail("ingress held more than 400 cycles after rst_n");
    end
    check_configuration();
    traffic_on = 1'b1;
    wait_cycles(1500);

    // axi_rst_n alone in mid-traffic
    reg_write(ADDR_THRESHOLD, 32'd12);
    reg_write(ADDR_TIMEOUT, 32'd90);
    axi_sync();
    axi_rst_n = 1'b0;
    wait_cycles(12);
    axi_sync();
    axi_rst_n = 1'b1;
    @(posedge axi_clk);
    @(negedge clk);
    axi_read_here(ADDR_THRESHOLD, data, response, 1'b1);
    if (response !== RESP_OKAY || data !== 32'd12) begin
      fail($sformatf("first read after axi_rst_n gave THRESHOLD %h (%b), expected 12", data, response));
    end
    wait_cycles(400);

    // write in the first cycle after axi_rst_n
    axi_sync();
    axi_rst_n = 1'b0;
    wait_cycles(4);
    axi_sync();
    axi_rst_n = 1'b1;
    @(posedge axi_clk);
    @(negedge clk);
    axi_write_here(ADDR_TIMEOUT, 32'd80, 4'hF, response, 0, 1'b1);
    if (response !== RESP_OKAY) begin
      fail($sformatf("first write after axi_rst_n answered %b", response));
    end
    shadow_write(ADDR_TIMEOUT, 32'd80, 4'hF);
    check_configuration();
    wait_cycles(400);

    traffic_on = 1'b0;
    drain();
    check_counters(1'b0);
    if (cpl_bad != 1) begin
      fail($sformatf("%0d completions discarded after rst_n, expected the one stale completion", cpl_bad));
    end
  endtask

  // TEST: TRANSFERS AROUND RST_N
  // Back-to-back ingress and completions run into rst_n pulses of 2 to 8 cycles. Half of the cores take
  // their reset late, so they keep presenting completions through the reset and the release, and each of
  // them is given one more completion at the edge that first samples rst_n low. in_valid is high at every
  // edge, so any edge with a ready high in the closed window is a transfer.
  task automatic test_reset_ports();
    int lengths [4] = '{2, 4, 6, 8};
    longint lined_up;
    longint presented_closed;
    int waited;
    bit late_busy;

    set_cores(2'd0, 1'b0, 6);
    traffic_on = 1'b1;
    wait_cycles(300);

    for (int round = 0; round < 8; round++) begin
      lined_up = lineup_ingress;
      presented_closed = lineup_completion;
      for (int c = 0; c < CORES; c++) begin
        core_reset_late[c] = (c + round) % 2 == 0;
      end

      // reset in mid-traffic
      axi_sync();
      rst_n = 1'b0;
      for (int c = 0; c < CORES; c++) begin
        core_inject_word[c] = completion_of(c % PORTS, SEQ_MODULO - 1 - c, 4'(round));
        core_inject_valid[c] = core_reset_late[c];
      end
      @(negedge clk);
      for (int c = 0; c < CORES; c++) begin
        core_inject_valid[c] = 1'b0;
      end
      wait_cycles(lengths[round % 4] - 1);
      rst_n = 1'b1;

      // Stale completions must be gone before the first descriptor is issued, or one could match it.
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
        late_busy = 1'b0;
        for (int c = 0; c < CORES; c++) begin
          late_busy |= core_reset_late[c] && core_held[c] > 0;
        end
      end while (late_busy && waited < 200);
      if (late_busy || accepted > 0) begin
        fail($sformatf("stale completions still held %0d cycles after the release, %0d descriptors accepted",
                       waited, accepted));
      end
      for (int c = 0; c < CORES; c++) begin
        core_reset_late[c] = 1'b0;
      end

      if (lineup_ingress == lined_up) begin
        $display("reset_ports: round %0d took no ingress transfer at its first reset edge", round);
      end
      if (lineup_completion - presented_closed < lengths[round % 4] - 1 + CPL_CLOSED_EDGES) begin
        fail($sformatf("round %0d: completions presented at only %0d closed edges", round,
                       lineup_completion - presented_closed));
      end

      // traffic after the release
      wait_flush_done();
      wait_cycles(200);
      traffic_on = 1'b0;
      drain();
      check_counters(1'b0);
      if (cpl_bad == 0) begin
        fail($sformatf("round %0d: no stale completion discarded after the release", round));
      end
      traffic_on = 1'b1;
      wait_cycles(150 + 7 * round);
    end

    traffic_on = 1'b0;
    drain();
    $display("reset_ports: %0d of 8 resets took an ingress transfer at their first edge", lineup_ingress);
    if (lineup_ingress == 0) begin
      fail("no reset took an ingress transfer at its first edge");
    end
  endtask

  // TEST: AXI RESPONSES ACROSS RST_N
  // A write and a read response are held with BREADY and RREADY low, rst_n alone is pulsed, and the master
  // raises each ready for exactly one cycle at a swept offset from the reset, as a master may once it has
  // seen the valid. The next write and read must then get their own responses.
  task automatic hold_across_reset(input int kind, input int length, input int b_pulse, input int r_pulse);
    logic [11:0] held_write_address;
    logic [31:0] held_write_data;
    logic [11:0] held_read_address;
    logic [11:0] next_write_address;
    logic [31:0] next_write_data;
    logic [11:0] next_read_address;
    logic [1:0]  bresp_expected;
    logic [1:0]  rresp_expected;
    logic [31:0] rdata_expected;
    logic [1:0]  bresp_seen;
    logic [1:0]  rresp_seen;
    logic [31:0] rdata_seen;
    bit          b_seen = 1'b0;
    bit          r_seen = 1'b0;
    int          edges = 0;

    // responses of three kinds, so that a stale one never matches the next
    case (kind)
      0: begin
        reg_write(ADDR_THRESHOLD, 32'd7);
        held_write_address = ADDR_TIMEOUT;
        held_write_data = 32'd0;
        held_read_address = ADDR_THRESHOLD;
        next_write_address = ADDR_THRESHOLD;
        next_write_data = 32'd3;
        next_read_address = ADDR_TIMEOUT;
      end
      1: begin
        held_write_address = 12'h044;
        held_write_data = 32'h5A5A_5A5A;
        held_read_address = 12'h04C;
        next_write_address = ADDR_TIMEOUT;
        next_write_data = 32'd0;
        next_read_address = ADDR_PRESCALE;
      end
      default: begin
        reg_write(ADDR_TIMEOUT, 32'd100);
        held_write_address = ADDR_THRESHOLD;
        held_write_data = 32'd9;
        held_read_address = ADDR_TIMEOUT;
        next_write_address = 12'h048;
        next_write_data = 32'd1;
        next_read_address = ADDR_THRESHOLD;
      end
    endcase
    bresp_expected = expected_write_response(held_write_address, held_write_data, 4'hF);
    rdata_expected = register_value(held_read_address);
    rresp_expected = held_read_address[11:2] <= 8 || held_read_address[11:2] >= 64 ? RESP_OKAY : RESP_DECERR;

    // both responses presented and held
    axi_sync();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = held_write_address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = held_write_data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = held_read_address;
    s_axi_arvalid = 1'b1;
    while (!b_seen || !r_seen) begin
      axi_edge();
      edges++;
      if (axi_aw_fire) begin
        s_axi_awvalid = 1'b0;
      end
      if (axi_w_fire) begin
        s_axi_wvalid = 1'b0;
      end
      if (axi_ar_fire) begin
        s_axi_arvalid = 1'b0;
      end
      if (!b_seen && axi_bvalid_at_edge === 1'b1) begin
        b_seen = 1'b1;
        bresp_seen = axi_bresp_at_edge;
      end
      if (!r_seen && axi_rvalid_at_edge === 1'b1) begin
        r_seen = 1'b1;
        rresp_seen = axi_rresp_at_edge;
        rdata_seen = axi_rdata_at_edge;
      end
      if (edges > 100) begin
        fail($sformatf("held responses not presented: write %b read %b", b_seen, r_seen));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    if (bresp_seen !== bresp_expected || rresp_seen !== rresp_expected || rdata_seen !== rdata_expected) begin
      fail($sformatf("held write of %h answered %b, expected %b; held read of %h gave %h (%b), expected %h (%b)",
                     held_write_address, bresp_seen, bresp_expected, held_read_address, rdata_seen, rresp_seen,
                     rdata_expected, rresp_expected));
    end
    if (bresp_expected == RESP_OKAY) begin
      shadow_write(held_write_address, held_write_data, 4'hF);
    end

    // rst_n alone from just after edge 0 to just after edge length, one ready pulse each
    rst_n = 1'b0;
    for (int e = 0; e <= length || e <= b_pulse || e <= r_pulse; e++) begin
      if (e == length) begin
        rst_n = 1'b1;
      end
      s_axi_bready = e == b_pulse;
      s_axi_rready = e == r_pulse;
      axi_edge();
      if (e == b_pulse && (axi_bvalid_at_edge !== 1'b1 || axi_bresp_at_edge !== bresp_seen)) begin
        fail($sformatf("BREADY pulse at edge %0d of a %0d-cycle rst_n: bvalid %b bresp %b, expected the held %b",
                       e + 1, length, axi_bvalid_at_edge, axi_bresp_at_edge, bresp_seen));
      end
      if (e == r_pulse && (axi_rvalid_at_edge !== 1'b1 || axi_rdata_at_edge !== rdata_seen
                           || axi_rresp_at_edge !== rresp_seen)) begin
        fail($sformatf("RREADY pulse at edge %0d of a %0d-cycle rst_n: rvalid %b rdata %h rresp %b, expected the held %h (%b)",
                       e + 1, length, axi_rvalid_at_edge, axi_rdata_at_edge, axi_rresp_at_edge, rdata_seen,
                       rresp_seen));
      end
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;

    // the next accesses get their own responses, against the reset values
    reg_write(next_write_address, next_write_data);
    reg_check(next_read_address, register_value(next_read_address),
              next_read_address[11:2] <= 8 ? RESP_OKAY : RESP_DECERR);
  endtask

  task automatic test_reset_responses();
    int lengths [3] = '{1, 2, 4};
    int round = 0;
    // Edge 1 is the first that samples rst_n low. A pulse at offset p completes at edge p + 1, so the
    // offsets 0 to length + 3 put the handshake at the first reset edge, inside the reset, at the release
    // and after it. The read pulse runs through the same offsets in reverse.
    for (int l = 0; l < 3; l++) begin
      for (int pulse = 0; pulse <= lengths[l] + 3; pulse++) begin
        hold_across_reset(round % 3, lengths[l], pulse, lengths[l] + 3 - pulse);
        round++;
      end
    end
    wait_flush_done();
    check_configuration();
  endtask

  // TEST: FLOW TABLE
  logic [167:0] hash_vectors [65];
  logic [207:0] program_words [512];

  task automatic check_hash_vectors();
    logic [134:0] second_key;
    for (int i = 0; i < 65; i++) begin
      hash_vectors[i] = 'x;
    end
    $readmemh("tests/cases/hash_vectors.hex", hash_vectors);
    second_key = hash_vectors[0][134:0];
    if ($isunknown(second_key) || second_key == '0) begin
      fail("tests/cases/hash_vectors.hex missing or empty");
      return;
    end
    for (int i = 1; i < 65; i++) begin
      if ($isunknown(hash_vectors[i]) || hash_vectors[i][103:0] == '0
          || toeplitz(hash_vectors[i][103:0], RESET_HASH_KEY) != hash_vectors[i][135:104]
          || toeplitz(hash_vectors[i][103:0], second_key) != hash_vectors[i][167:136]) begin
        fail($sformatf("bench hash disagrees with the model at vector %0d", i));
      end
    end
  endtask

  task automatic run_program(input string file);
    int index = 0;
    int op;
    logic [207:0] word;
    descriptor_t descriptor;
    int arms_before = mem_inject_pkg::flip_count;

    for (int i = 0; i < 512; i++) begin
      program_words[i] = 'x;
    end
    $readmemh(file, program_words);
    if ($isunknown(program_words[0]) || program_words[0][207:200] != 8'(OP_HEADER)) begin
      fail($sformatf("no program in %s", file));
      return;
    end
    arm_count = 0;
    forever begin
      word = program_words[index];
      index++;
      if ($isunknown(word) || index >= 512) begin
        fail("program ran off its end");
        break;
      end
      op = int'(word[207:200]);
      case (op)
        OP_HEADER: begin
          if (word[199:168] != 32'(WAYS)) begin
            fail($sformatf("%s was made for WAYS %0d", file, word[199:168]));
            break;
          end
        end
        OP_SEND: begin
          descriptor = make_descriptor(word[103:0], int'(word[129:128]));
          descriptor.expect_status = word[127:120] == 8'hFF ? ANY : int'(word[127:120]);
          descriptor.expect_core = word[119:112] == 8'hFF ? ANY : int'(word[119:112]);
          send(descriptor);
        end
        OP_IDLE: begin
          wait_ingress_empty();
          wait_cycles(int'(word[199:168]));
        end
        OP_DRAIN: drain();
        OP_WRITE: begin
          drain();
          reg_write(word[179:168], word[167:136]);
        end
        OP_CHECK: begin
          drain();
          reg_check(word[179:168], word[167:136]);
        end
        OP_ARM: begin
          drain();
          wait_cycles(8);
          arm_error(int'(word[199:168]), int'(word[167:136]));
        end
        OP_FLUSH: begin
          drain();
          flush_table();
        end
        OP_END: break;
        default: begin
          fail($sformatf("unknown program operation %0d", op));
          break;
        end
      endcase
    end
    drain();
    if (mem_inject_pkg::flip_count - arms_before != arm_count) begin
      fail($sformatf("%0d errors armed but %0d injected", arm_count, mem_inject_pkg::flip_count - arms_before));
    end
  endtask

  task automatic test_flow_table();
    set_cores(2'd0, 1'b0, 6);
    exact_mode = 1'b0;
    check_hash_vectors();
    run_program($sformatf("tests/cases/flow_table_w%0d.hex", WAYS));
    check_counters(1'b0);
  endtask

  // TEST: QUEUES AND CREDITS
  task automatic wait_ingress_held(input int cycles, input int limit);
    int low_run = 0;
    longint start = cycle;
    while (low_run < cycles) begin
      @(negedge clk);
      low_run = in_ready ? 0 : low_run + 1;
      if (cycle - start > limit) begin
        fail("in_ready never fell");
        break;
      end
    end
  endtask

  task automatic test_queues();
    logic [103:0] flow_key;
    int core;
    descriptor_t descriptor;
    longint low_before;

    set_cores(2'd0, 1'b0, 6);

    // repeats from the write buffer
    fill_buckets(3000);
    for (int s = 0; s < SLICES; s++) begin
      logic [103:0] fresh [$];
      logic [103:0] burst [$];
      int index;
      for (int i = 0; i < 40; i++) begin
        fresh.push_back(random_key(s));
      end
      for (int group = 0; group < 3; group++) begin
        index = take_bucket(s, WAYS + 1);
        for (int w = 0; w <= WAYS; w++) begin
          fresh.insert($urandom_range(fresh.size()), bucket_key[index][w]);
        end
      end
      foreach (fresh[i]) begin
        burst.push_back(fresh[i]);
        if (i >= 2 && $urandom_range(2) > 0) begin
          burst.push_back(fresh[i - 1 - $urandom_range(4 < i ? 4 : i - 1)]);
        end
      end
      foreach (burst[i]) begin
        send(make_descriptor(burst[i], i % PORTS));
      end
      drain();
    end
    check_counters(1'b0);

    // all-new flows into one slice fill its write buffer
    slice_only = 2;
    new_flow_per_mille = 1000;
    low_before = in_ready_low_cycles;
    traffic_on = 1'b1;
    wait_cycles(800);
    traffic_on = 1'b0;
    slice_only = ANY;
    drain();
    if (in_ready_low_cycles == low_before) begin
      fail("installs into one slice never held the ingress");
    end
    check_counters(1'b0);

    // a full core queue
    flow_key = random_key(ANY);
    send(make_descriptor(flow_key, 0));
    drain();
    core = flows[flow_key].core;
    exact_mode = 1'b0;
    core_ready_mode[core] = 2'd2;
    wait_cycles(4);
    for (int i = 0; i < QUEUE_DEPTH + 4; i++) begin
      descriptor = make_descriptor(flow_key, 0);
      descriptor.expect_status = i < QUEUE_DEPTH ? int'(STATUS_DONE) : int'(STATUS_DROP_QUEUE_FULL);
      descriptor.expect_core = core;
      send(descriptor);
    end
    wait_ingress_empty();
    wait_cycles(30);
    forbid_core = core;
    forbid_from = cycle;
    for (int i = 0; i < 24; i++) begin
      send(make_descriptor(random_key(ANY), 1));
    end
    wait_ingress_empty();
    wait_cycles(60);
    forbid_core = ANY;
    core_ready_mode[core] = 2'd0;
    drain();

    // a core at a lower threshold
    reg_write(ADDR_THRESHOLD, 32'd4);
    core_ready_mode[core] = 2'd2;
    wait_cycles(4);
    for (int i = 0; i < 6; i++) begin
      descriptor = make_descriptor(flow_key, 0);
      descriptor.expect_status = int'(STATUS_DONE);
      descriptor.expect_core = core;
      send(descriptor);
    end
    wait_ingress_empty();
    wait_cycles(30);
    forbid_core = core;
    forbid_from = cycle;
    for (int i = 0; i < 24; i++) begin
      send(make_descriptor(random_key(ANY), 2));
    end
    wait_ingress_empty();
    wait_cycles(60);
    forbid_core = ANY;
    core_ready_mode[core] = 2'd0;
    drain();
    reg_write(ADDR_THRESHOLD, 32'd16);

    // one port at its outstanding limit holds every port
    for (int c = 0; c < CORES; c++) begin
      core_cpl_hold[c] = 1'b1;
    end
    port_only = 0;
    new_flow_per_mille = 100;
    traffic_on = 1'b1;
    wait_ingress_held(50, 3000);
    traffic_on = 1'b0;
    send(make_descriptor(random_key(ANY), 2));
    low_before = in_ready_low_cycles;
    wait_cycles(200);
    if (in_ready_low_cycles - low_before < 200) begin
      fail("in_ready rose while every completion was held");
    end
    $display("queues: port 0 reached %0d outstanding", max_outstanding[0]);
    if (max_outstanding[0] < MAX_OUTSTANDING - 16) begin
      fail($sformatf("ingress held at %0d outstanding on port 0", max_outstanding[0]));
    end
    for (int c = 0; c < CORES; c++) begin
      core_cpl_hold[c] = 1'b0;
    end
    traffic_on = 1'b1;
    wait_cycles(300);
    traffic_on = 1'b0;
    port_only = ANY;
    drain();
    check_counters(1'b0);
  endtask

  // TEST: COMPLETIONS
  bit egress_random = 1'b0;

  always @(negedge clk) begin
    if (egress_random) begin
      eg_ready = $urandom_range(1) == 1;
    end
  end

  task automatic test_completions();
    logic [63:0] word;
    int port;
    int seq;
    bit found;

    set_cores(2'd1, 1'b0, 20);
    exact_mode = 1'b0;
    new_flow_per_mille = 100;
    pool_size = 128;
    egress_random = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(1000);

    // late duplicate of a released descriptor, with another verdict
    wait (last_released_word != 64'd0);
    word = last_released_word;
    inject_completion(last_released_core, {~word[3:0], word});
    wait_cycles(300);

    // a number never issued
    seq = (issue_seq[1] + 300) % SEQ_MODULO;
    inject_completion(7, {4'd5, 10'(seq), 2'd1, 14'd100, 38'h2A});
    wait_cycles(300);

    // a second completion into a filled slot
    egress_random = 1'b0;
    eg_ready = 1'b0;
    wait_cycles(60);
    found = 1'b0;
    for (int p = 0; p < PORTS && !found; p++) begin
      for (int k = 0; k < MAX_OUTSTANDING && !found; k++) begin
        seq = (head_seq[p] + k) % SEQ_MODULO;
        if (records[p][seq].live && records[p][seq].completed) begin
          port = p;
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      fail("no completed descriptor waiting for the egress");
    end
    else begin
      word = {10'(seq), 2'(port), records[port][seq].length, records[port][seq].handle};
      inject_completion(records[port][seq].cpl_core, {~records[port][seq].verdict, word});
    end
    wait_cycles(40);
    egress_random = 1'b1;
    wait_cycles(1000);

    traffic_on = 1'b0;
    egress_random = 1'b0;
    eg_ready = 1'b1;
    drain();
    check_counters(1'b0);
    if (cpl_bad != 3) begin
      fail($sformatf("%0d completions discarded, expected 3", cpl_bad));
    end
  endtask

  // TEST: WINDOW WRITES
  // Injections go out one per cycle from the cores in turn, which keeps the discard backlog short.
  task automatic inject_spread(input logic [67:0] words [$]);
    int core = 0;
    foreach (words[i]) begin
      @(negedge clk);
      for (int c = 0; c < CORES; c++) begin
        core_inject_valid[c] = 1'b0;
      end
      core_inject_word[core] = words[i];
      core_inject_valid[core] = 1'b1;
      core = (core + 1) % CORES;
    end
    @(negedge clk);
    for (int c = 0; c < CORES; c++) begin
      core_inject_valid[c] = 1'b0;
    end
  endtask

  function automatic logic [67:0] completion_of(input int port, input int seq, input logic [3:0] verdict);
    return {verdict, 10'(seq), 2'(port), records[port][seq].length, records[port][seq].handle};
  endfunction

  // Every port is brought to the same issue number with hits, and drained.
  task automatic issue_to(input int target, input logic [103:0] keys [$]);
    int count [PORTS];
    int most = 0;
    for (int p = 0; p < PORTS; p++) begin
      count[p] = (target - issue_seq[p] + SEQ_MODULO) % SEQ_MODULO;
      most = count[p] > most ? count[p] : most;
    end
    for (int i = 0; i < most; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (i < count[p]) begin
          send(make_descriptor(keys[(i + p) % keys.size()], p));
        end
        while (ingress_queue.size() > 4) begin
          @(negedge clk);
        end
      end
    end
    drain();
  endtask

  // Every number of every port is sent once while each window is empty, and all must be discarded.
  task automatic sweep_numbers();
    logic [67:0] words [$];
    for (int s = 0; s < SEQ_MODULO; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        words.push_back({4'(s + p), 10'(s), 2'(p), 14'(s), 38'(handle_serial + s)});
      end
    end
    inject_spread(words);
    wait_cycles(60);
  endtask

  task automatic test_windows();
    localparam int PER_PORT = 64;
    localparam int ROUNDS = 160;
    logic [103:0] keys [$];
    int           free_slot [MACROS][$];
    int           cores [$];
    int           offset [CORES];
    logic [67:0]  word [CORES];
    int           macro;
    int           port;
    int           slot;
    int           second;
    bit           second_used;
    int           target;
    int           count;
    int           core;
    bit           taken;
    int           last;
    longint       bad_before;

    // The arbiters start from their reset state, so the model must see every completion from here on.
    arbiter_model = 1'b1;
    set_cores(2'd0, 1'b0, 4);
    for (int i = 0; i < 16; i++) begin
      keys.push_back(random_key(ANY));
      send(make_descriptor(keys[i], i % PORTS));
    end
    drain();

    // descriptors held in their cores
    for (int c = 0; c < CORES; c++) begin
      core_cpl_hold[c] = 1'b1;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < PER_PORT; i++) begin
        slot = (issue_seq[p] + i) % SEQ_MODULO;
        free_slot[2 * p + slot % 2].push_back(slot);
      end
    end
    for (int i = 0; i < PER_PORT; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        send(make_descriptor(keys[(i + p) % keys.size()], p));
      end
    end
    wait_ingress_empty();
    wait_cycles(60);
    bad_before = cpl_bad;

    // Rounds of two to four cores on one window macro, at most two cycles apart. At least two of them
    // complete the same slot with different verdicts, and the arbiter's order decides which is kept.
    for (int round = 0; round < ROUNDS; round++) begin
      count = 0;
      for (int m = 0; m < MACROS; m++) begin
        count += int'(free_slot[m].size() >= 2);
      end
      if (count == 0) begin
        break;
      end
      do begin
        macro = $urandom_range(MACROS - 1);
      end while (free_slot[macro].size() < 2);
      port = macro / 2;
      slot = free_slot[macro].pop_front();
      second = $urandom_range(1) ? free_slot[macro].pop_front() : ANY;
      second_used = 1'b0;
      count = 2 + $urandom_range(2);
      cores.delete();
      while (cores.size() < count) begin
        core = $urandom_range(CORES - 1);
        taken = 1'b0;
        foreach (cores[i]) begin
          taken |= cores[i] == core;
        end
        if (!taken) begin
          cores.push_back(core);
        end
      end
      last = 0;
      foreach (cores[i]) begin
        target = i < 2 || second == ANY || $urandom_range(1) ? slot : second;
        if (i >= 2 && $urandom_range(3) == 0) begin
          // a number of this macro that is never issued
          target = ((issue_seq[port] + 400 + 2 * $urandom_range(60)) & ~1 | macro % 2) % SEQ_MODULO;
          word[cores[i]] = {4'($urandom), 10'(target), 2'(port), 14'd0, 38'h3F_0000_0000};
        end
        else begin
          second_used |= target == second;
          word[cores[i]] = completion_of(port, target, 4'($urandom));
        end
        offset[cores[i]] = $urandom_range(2);
        last = offset[cores[i]] > last ? offset[cores[i]] : last;
      end
      if (second != ANY && !second_used) begin
        free_slot[macro].push_front(second);
      end
      for (int t = 0; t <= last; t++) begin
        @(negedge clk);
        for (int c = 0; c < CORES; c++) begin
          core_inject_valid[c] = 1'b0;
        end
        foreach (cores[i]) begin
          if (offset[cores[i]] == t) begin
            core_inject_word[cores[i]] = word[cores[i]];
            core_inject_valid[cores[i]] = 1'b1;
          end
        end
      end
      @(negedge clk);
      for (int c = 0; c < CORES; c++) begin
        core_inject_valid[c] = 1'b0;
      end
      wait_cycles(6 + $urandom_range(4));
    end

    // the held completions go out last and find their slots filled or released
    for (int c = 0; c < CORES; c++) begin
      core_cpl_hold[c] = 1'b0;
    end
    drain();
    wait_cycles(200);
    arbiter_model = 1'b0;
    $display("windows: %0d completions discarded in the rounds", cpl_bad - bad_before);
    check_counters(1'b0);

    // stale numbers all round two issue numbers of alternating bits
    issue_to(32'h155, keys);
    sweep_numbers();
    check_counters(1'b0);
    issue_to(32'h2AA, keys);
    sweep_numbers();
    check_counters(1'b0);
  endtask

  // TEST: EXPIRY
  // Every poll is checked against the earliest and latest expiry of each flow.
  task automatic await_expiries(input longint touched [$], input longint base, input longint timeout,
                                input longint tick, input longint latest, input int settle);
    longint expiries;
    longint early;
    longint late;
    longint poll_start;
    do begin
      poll_start = cycle;
      read_counter_sum(EVENT_EXPIRIES, expiries);
      expiries -= base;
      early = 0;
      late = 0;
      foreach (touched[i]) begin
        if (cycle - touched[i] > timeout * tick) begin
          early++;
        end
        if (poll_start - touched[i] > latest) begin
          late++;
        end
      end
      if (expiries > early) begin
        fail($sformatf("%0d expiries before %0d flows could reach the timeout", expiries, early));
      end
      if (expiries < late) begin
        fail($sformatf("%0d expiries, but %0d flows are past the timeout and a sweep", expiries, late));
        break;
      end
      wait_cycles(200);
    end while (expiries < touched.size());
    wait_cycles(settle);
    read_counter_sum(EVENT_EXPIRIES, expiries);
    if (expiries - base != touched.size()) begin
      fail($sformatf("%0d expiries for %0d idle flows", expiries - base, touched.size()));
    end
  endtask

  task automatic test_expiry();
    longint prescale = smallest_legal_prescale(1);
    longint timeout = largest_legal_timeout(prescale);
    longint tick = prescale + 1;
    longint latest = (timeout + sweep_ticks(prescale) + 1) * tick + 75 + 2 * WAYS + 64;
    int flow_count = 48;
    logic [103:0] keys [$];
    longint touched [$];
    logic [103:0] race_keys [48];
    logic [127:0] mask;
    descriptor_t descriptor;
    longint expiries;
    longint installs_before;
    longint installs_after;
    longint low_before;
    longint race_base;
    int index;

    reg_write(ADDR_TIMEOUT, 32'(timeout));
    reg_write(ADDR_PRESCALE, 32'(prescale));
    check_configuration();
    set_cores(2'd0, 1'b0, 6);
    exact_mode = 1'b0;
    safe_gap = timeout * tick - 16;
    fill_buckets(4000);
    $display("expiry: TIMEOUT %0d PRESCALE %0d, at most %0d cycles to expire", timeout, prescale, latest);

    // A way with a double-bit error reads free but keeps its age field. A no-core lookup into the set must
    // leave the field alone, so the corrupt way still expires.
    for (int s = 0; s < SLICES; s++) begin
      index = take_bucket(s, 2);
      mask = '0;
      mask[20 + s] = 1'b1;
      mask[90 + s] = 1'b1;
      install_with_error(bucket_key[index][0], s, mask);
      keys.push_back(bucket_key[index][0]);
    end
    drain();
    reg_write(ADDR_THRESHOLD, 32'd0);
    wait_cycles(16);
    for (int s = 0; s < SLICES; s++) begin
      descriptor = make_descriptor(bucket_key[s * SETS + set_of(keys[s], live_key)][1], s);
      descriptor.expect_status = int'(STATUS_DROP_NO_CORE);
      send(descriptor);
    end
    drain();
    reg_write(ADDR_THRESHOLD, 32'd16);

    // idle full sets and single flows
    for (int s = 0; s < SLICES; s++) begin
      for (int parity = 0; parity < 2; parity++) begin
        index = take_bucket(s, WAYS, parity);
        for (int w = 0; w < WAYS; w++) begin
          keys.push_back(bucket_key[index][w]);
        end
      end
    end
    while (keys.size() < flow_count) begin
      logic [103:0] key = random_key(ANY);
      if (!bucket_taken[slice_of(key, live_key) * SETS + set_of(key, live_key)]) begin
        keys.push_back(key);
      end
    end
    for (int i = SLICES; i < flow_count; i++) begin
      send(make_descriptor(keys[i], i % PORTS));
    end
    drain();
    foreach (keys[i]) begin
      touched.push_back(flows[keys[i]].last_cycle);
    end
    low_before = in_ready_low_cycles;
    await_expiries(touched, 0, timeout, tick, latest, 3000);
    if (in_ready_low_cycles != low_before) begin
      fail($sformatf("ingress held %0d cycles while idle", in_ready_low_cycles - low_before));
    end

    // install again, hit, expire again
    read_counter_sum(EVENT_INSTALLS, installs_before);
    foreach (keys[i]) begin
      send(make_descriptor(keys[i], i % PORTS));
    end
    drain();
    read_counter_sum(EVENT_INSTALLS, installs_after);
    if (installs_after - installs_before != flow_count) begin
      fail($sformatf("%0d installs for %0d expired flows", installs_after - installs_before, flow_count));
    end
    foreach (keys[i]) begin
      send(make_descriptor(keys[i], i % PORTS));
    end
    drain();
    foreach (keys[i]) begin
      touched[i] = flows[keys[i]].last_cycle;
    end
    await_expiries(touched, flow_count, timeout, tick, latest, 1000);

    // hits racing the scan at the timeout, each followed by a hit 40 cycles later
    for (int i = 0; i < flow_count; i++) begin
      race_keys[i] = random_key(ANY);
      send(make_descriptor(race_keys[i], i % PORTS));
    end
    wait_ingress_empty();
    race_base = cycle + timeout * tick - 8;
    for (int offset = 0; offset <= 6 * (flow_count - 1) + 40; offset++) begin
      while (cycle < race_base + offset) begin
        @(negedge clk);
      end
      if (offset % 6 == 0 && offset / 6 < flow_count) begin
        send(make_descriptor(race_keys[offset / 6], (offset / 6) % PORTS));
      end
      if (offset >= 40 && (offset - 40) % 6 == 0) begin
        send(make_descriptor(race_keys[(offset - 40) / 6], ((offset - 40) / 6) % PORTS));
      end
    end
    drain();
    check_counters(1'b1);
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    longint small_prescale = smallest_legal_prescale(1);
    logic [11:0] unmapped [7] = '{12'h024, 12'h028, 12'h0FC, 12'h194, 12'h1FC, 12'h200, 12'hFFC};
    logic [103:0] key;
    logic [134:0] second_key = {7'h5A, 32'h0123_4567, 32'h89AB_CDEF, 32'h0F1E_2D3C, 32'h4B5A_6978};
    longint flush_start;

    // reset values
    reg_check(ADDR_CTRL, 32'd0);
    check_configuration();
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 8; i++) begin
        reg_check(slice_counter(s, i), 32'd0);
      end
    end
    for (int a = 0; a < 5; a++) begin
      reg_check(ADDR_ACCEPTED + 12'(4 * a), 32'd0);
    end

    // access and field widths
    reg_write(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    reg_check(ADDR_THRESHOLD, 32'h1F);
    reg_write(ADDR_THRESHOLD, 32'd0, 4'hF, 1);
    reg_check(ADDR_THRESHOLD, 32'd0);
    reg_write(ADDR_THRESHOLD, 32'd16, 4'hF, 2);
    for (int i = 0; i < 5; i++) begin
      reg_write(ADDR_HASH_KEY0 + 12'(4 * i), 32'hA5C3_5A3C ^ 32'(i), 4'hF, i % 3);
    end
    check_configuration();
    reg_write(ADDR_HASH_KEY0 + 12'd16, 32'hFFFF_FFFF);
    check_configuration();
    reg_write(ADDR_TIMEOUT, 32'hFFFF_FF00 | ((32'd1 << STAMP_BITS) - 2));
    check_configuration();
    reg_write(ADDR_PRESCALE, 32'hFFFF_FFFF);
    check_configuration();
    reg_write(ADDR_ACCEPTED, 32'h1234);
    reg_write(slice_counter(1, EVENT_HITS), 32'h55);
    reg_check(ADDR_ACCEPTED, 32'd0);
    reg_check(slice_counter(1, EVENT_HITS), 32'd0);

    // byte strobes
    reg_write(ADDR_PRESCALE, 32'h0012_3456, 4'b0001);
    reg_write(ADDR_PRESCALE, 32'h00AB_0000, 4'b0100);
    reg_write(ADDR_PRESCALE, 32'h0000_0000, 4'b0000);
    reg_write(ADDR_HASH_KEY0, 32'h1122_3344, 4'b1010);
    reg_write(ADDR_HASH_KEY0 + 12'd4, 32'h5566_7788, 4'b0101);
    reg_write(ADDR_THRESHOLD, 32'h0000_0107, 4'b0010);
    reg_write(ADDR_TIMEOUT, 32'd0, 4'b0000);
    check_configuration();

    // the timeout rule
    reg_write(ADDR_PRESCALE, 32'h0F_FFFF);
    reg_write(ADDR_TIMEOUT, 32'd0);
    reg_write(ADDR_TIMEOUT, (32'd1 << STAMP_BITS) - 1);
    reg_write(ADDR_TIMEOUT, (32'd1 << STAMP_BITS) - 2);
    reg_write(ADDR_PRESCALE, 32'(small_prescale));
    reg_write(ADDR_TIMEOUT, 32'd1);
    reg_write(ADDR_PRESCALE, 32'(small_prescale));
    reg_write(ADDR_PRESCALE, 32'(small_prescale - 1));
    reg_write(ADDR_TIMEOUT, 32'(largest_legal_timeout(small_prescale) + 1));
    reg_write(ADDR_PRESCALE, 32'h0000_0000, 4'b0001);
    reg_write(ADDR_PRESCALE, 32'h00FF_FFFF, 4'b0100);
    check_configuration();
    reg_write(ADDR_TIMEOUT, 32'd124);
    check_configuration();

    // unmapped addresses
    foreach (unmapped[i]) begin
      reg_check(unmapped[i], 32'd0, RESP_DECERR);
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    end
    check_configuration();

    // low address bits are ignored
    reg_check(ADDR_THRESHOLD + 12'd2, 32'(reg_threshold));
    reg_write(ADDR_THRESHOLD + 12'd1, 32'd9);
    reg_check(ADDR_THRESHOLD, 32'd9);

    // the staged key applies only with a flush
    reg_write(ADDR_THRESHOLD, 32'd16);
    exact_mode = 1'b1;
    for (int i = 0; i < 4; i++) begin
      reg_write(ADDR_HASH_KEY0 + 12'(4 * i), second_key[32*i +: 32]);
    end
    reg_write(ADDR_HASH_KEY0 + 12'd16, {25'd0, second_key[134:128]});
    flush_table();
    for (int i = 0; i < 4; i++) begin
      reg_write(ADDR_HASH_KEY0 + 12'(4 * i), RESET_HASH_KEY[32*i +: 32]);
    end
    reg_write(ADDR_HASH_KEY0 + 12'd16, {25'd0, RESET_HASH_KEY[134:128]});
    do begin
      key = random_key(ANY);
    end while (slice_of(key, second_key) == slice_of(key, RESET_HASH_KEY));
    send(make_descriptor(key, 3));
    drain();
    reg_check(slice_counter(slice_of(key, second_key), EVENT_LOOKUPS), 32'd1);
    reg_write(ADDR_CTRL, 32'd1);
    reg_check(ADDR_CTRL, 32'd1);
    wait_flush_done();
    send(make_descriptor(key, 3));
    drain();
    reg_check(slice_counter(slice_of(key, RESET_HASH_KEY), EVENT_LOOKUPS), 32'd1);
    reg_write(ADDR_CTRL, 32'd0);
    reg_check(ADDR_CTRL, 32'd0);

    // second flush with a late key
    reg_write(ADDR_CTRL, 32'd1);
    flush_start = cycle;
    reg_write(ADDR_CTRL, 32'd1);
    for (int i = 0; i < 4; i++) begin
      reg_write(ADDR_HASH_KEY0 + 12'(4 * i), second_key[32*i +: 32]);
    end
    reg_write(ADDR_HASH_KEY0 + 12'd16, {25'd0, second_key[134:128]});
    reg_check(ADDR_CTRL, 32'd1);
    if (cycle - flush_start > 200) begin
      fail("key writes took longer than the first sweep");
    end
    live_key = staged_key;
    clear_table();
    wait_flush_done();
    if (cycle - flush_start < 2 * SETS) begin
      fail($sformatf("two flushes took only %0d cycles", cycle - flush_start));
    end
    for (int i = 0; i < 16; i++) begin
      do begin
        key = random_key(ANY);
      end while (slice_of(key, second_key) == slice_of(key, RESET_HASH_KEY));
      send(make_descriptor(key, i % PORTS));
    end
    drain();
    check_counters(1'b0);

    // counters after traffic
    traffic_on = 1'b1;
    wait_cycles(400);
    traffic_on = 1'b0;
    drain();
    check_counters(1'b0);

    // CTRL during the sweep after rst_n
    axi_sync();
    rst_n = 1'b0;
    wait_cycles(8);
    axi_sync();
    rst_n = 1'b1;
    @(posedge axi_clk);
    @(negedge clk);
    axi_read_here(ADDR_CTRL, data, response, 1'b1);
    if (response !== RESP_OKAY || data !== 32'd1) begin
      fail($sformatf("CTRL read %h (%b) during the sweep after rst_n", data, response));
    end
    wait_flush_done();
    check_configuration();
  endtask

  // TEST: SCAN
  task automatic test_scan();
    longint prescale = smallest_legal_prescale(1);
    longint tick = prescale + 1;
    longint latest = (1 + sweep_ticks(prescale) + 1) * tick + 75 + 2 * WAYS + 64;
    logic [103:0] keys [$];
    logic [103:0] idle_key;
    longint start;
    longint touched;
    longint expiries;
    logic [31:0] count;
    logic [31:0] base;
    int index;

    reg_write(ADDR_TIMEOUT, 32'd1);
    reg_write(ADDR_PRESCALE, 32'(prescale));
    set_cores(2'd0, 1'b0, 4);
    fill_buckets(4000);

    // Full sets are hit every 60 cycles for 36 ticks, so every stamp bit of every age field is written both ways.
    for (int s = 0; s < SLICES; s++) begin
      for (int parity = 0; parity < 2; parity++) begin
        index = take_bucket(s, WAYS, parity);
        for (int w = 0; w < WAYS; w++) begin
          keys.push_back(bucket_key[index][w]);
        end
      end
    end
    start = cycle;
    while (cycle - start < 36 * tick) begin
      foreach (keys[i]) begin
        send(make_descriptor(keys[i], i % PORTS));
      end
      wait_cycles(60);
    end
    read_counter_sum(EVENT_EXPIRIES, expiries);
    if (expiries != 0) begin
      fail($sformatf("%0d expiries among flows hit every 60 cycles", expiries));
    end
    drain();
    exact_mode = 1'b0;
    safe_gap = tick - 64;
    wait_cycles(4 * tick);

    // expiry under steady lookups
    pool_size = 8;
    new_flow_per_mille = 0;
    for (int s = 0; s < SLICES; s++) begin
      idle_key = random_key(s);
      send(make_descriptor(idle_key, s));
      for (int i = 0; i < pool_size; i++) begin
        pool_key[i] = random_key(s);
        pool_port[i] = 2'(i);
        pool_used[i] = 1'b1;
        send(make_descriptor(pool_key[i], i));
      end
      drain();
      touched = flows[idle_key].last_cycle;
      reg_read(slice_counter(s, EVENT_EXPIRIES), base);
      traffic_on = 1'b1;
      do begin
        reg_read(slice_counter(s, EVENT_EXPIRIES), count);
        if (cycle - touched > latest) begin
          fail($sformatf("slice %0d: idle flow not expired %0d cycles after its install under steady lookups", s,
                         cycle - touched));
          break;
        end
      end while (count == base);
      traffic_on = 1'b0;
      drain();
    end
    check_counters(1'b1);
  endtask

  // TEST: EXPIRY BESIDE LOOKUPS IN FLIGHT
  // One slice gets a lookup in every cycle but single idle cycles, so an expiry can be pushed only at the edge
  // where the lookup after an idle cycle is in E4. That lookup hits a flow in the same way of another set, and
  // the probe behind it, a new key of the idle flow's full set, reads the buffer in the next cycle. The idle
  // flow's install waits in the buffer behind MERGE_OLDER installs and every idle cycle drains one entry, so
  // the install is still there when its expiry is pushed. Each experiment places the idle flow in a chosen way
  // and its install in a chosen buffer entry, counting pushes as installs plus expiries since rst_n.
  localparam int MERGE_OLDER = 6;
  localparam int MERGE_POOL = 16;
  localparam int MERGE_GAPS = 8;
  localparam int MERGE_PERIOD = 56;    // a row refused at one idle cycle still waits under 64 cycles

  int     merge_left [SLICES];         // flows the last experiment left idle in each slice
  longint merge_mark [SLICES];         // expiry count of the slice when it ended

  function automatic int merge_bucket(input int s, input int count, inout bit used [SETS/2]);
    int index;
    do begin
      index = take_bucket(s, count);
    end while (used[(index % SETS) / 2]);
    used[(index % SETS) / 2] = 1'b1;
    return index;
  endfunction

  task automatic merge_idle_check(input int s);
    logic [31:0] count;
    reg_read(slice_counter(s, EVENT_EXPIRIES), count);
    if (longint'(count) - merge_mark[s] != longint'(merge_left[s])) begin
      fail($sformatf("slice %0d: %0d expiries for %0d flows left idle", s, longint'(count) - merge_mark[s],
                     merge_left[s]));
    end
    merge_mark[s] = longint'(count);
    merge_left[s] = 0;
    for (int set = 0; set < SETS; set++) begin
      for (int w = 0; w < WAYS; w++) begin
        table_valid[s][set][w] = 1'b0;
      end
    end
  endtask

  task automatic merge_slice(input int s, input longint tick, input int way, input int entry, input bit written);
    logic [103:0] hits [$];
    logic [103:0] older [$];
    logic [103:0] probe;
    logic [103:0] neighbour;
    logic [103:0] key;
    bit           used [SETS/2];
    int           set_index;
    int           near_index;
    int           pool_count;
    int           pool_flows;
    int           next_hit;
    int           probe_core;
    int           first_gap;
    int           push_gap;
    int           gaps_run;
    int           gap_position [MERGE_GAPS];
    logic [37:0]  probe_handle [MERGE_GAPS];
    logic [37:0]  idle_handle;
    logic [31:0]  seen [MERGE_GAPS];
    logic [31:0]  base;
    logic [31:0]  count;
    logic [31:0]  installs_before;
    logic [31:0]  installs_after;
    longint       accept_base;
    longint       low_before;
    descriptor_t  descriptor;
    descriptor_t  stream [$];

    merge_idle_check(s);
    for (int r = 0; r < SETS / 2; r++) begin
      used[r] = 1'b0;
    end
    set_index = merge_bucket(s, WAYS + 1, used);
    near_index = merge_bucket(s, way + 1, used);
    probe = bucket_key[set_index][WAYS];
    neighbour = bucket_key[near_index][way];

    // The pool is sized so that the idle flow's install lands in the chosen entry.
    read_counter_pair(s, installs_before, base);
    pool_count = MERGE_POOL + (entry - int'((installs_before + base) % WBUF_ENTRIES) - (way + 1) - MERGE_OLDER - way
                               + 4 * WBUF_ENTRIES) % WBUF_ENTRIES;

    // flows in sets of their own and the neighbour's set, installed and written to the ways
    for (int w = 0; w <= way; w++) begin
      hits.push_back(bucket_key[near_index][w]);
      send(make_descriptor(bucket_key[near_index][w], w % PORTS));
    end
    while (hits.size() < way + 1 + pool_count) begin
      key = random_key(s);
      if (!used[set_of(key, live_key) / 2]) begin
        used[set_of(key, live_key) / 2] = 1'b1;
        hits.push_back(key);
        send(make_descriptor(key, hits.size() % PORTS));
      end
    end

    // With written set, the idle flow's set is installed with them and written to the ways ahead of the
    // stream, so a lookup that misses the buffered expiry finds the idle flow in its way macro.
    if (written) begin
      for (int w = 0; w < WAYS; w++) begin
        send(make_descriptor(bucket_key[set_index][w], w % PORTS));
      end
    end
    drain();
    wait_cycles(40);
    while (older.size() < MERGE_OLDER) begin
      key = random_key(s);
      if (!used[set_of(key, live_key) / 2]) begin
        used[set_of(key, live_key) / 2] = 1'b1;
        older.push_back(key);
      end
    end

    pool_flows = hits.size();

    // installs: older flows, then the idle flow's set in way order
    probe_core = (next_core[s] + MERGE_OLDER + (written ? 0 : WAYS)) % CORES;
    foreach (older[i]) begin
      stream.push_back(make_descriptor(older[i], i % PORTS));
      hits.push_back(older[i]);
    end
    for (int w = 0; w < WAYS; w++) begin
      if (!written) begin
        stream.push_back(make_descriptor(bucket_key[set_index][w], w % PORTS));
      end
      if (w != way) begin
        hits.push_back(bucket_key[set_index][w]);
      end
    end

    // hits, and from one tick on an idle cycle, the neighbour and the probe in every period
    // The hits take turns apart from the stream position, so that the probe pairs never skip the same flow.
    // With written set the idle flow was installed before the stream and can expire at any time in it, so
    // the idle cycles start at once, and a row refused at one still waits under 64 cycles.
    first_gap = written ? MERGE_OLDER + 8 : MERGE_OLDER + way + int'(tick) + 8;
    next_hit = stream.size();
    for (int j = 0; j < MERGE_GAPS; j++) begin
      while (stream.size() < first_gap + j * MERGE_PERIOD) begin
        stream.push_back(make_descriptor(hits[next_hit % hits.size()], stream.size() % PORTS));
        next_hit++;
      end
      gap_position[j] = stream.size();
      descriptor = make_descriptor(neighbour, 0);
      descriptor.idle_before = 1;
      stream.push_back(descriptor);
      descriptor = make_descriptor(probe, 1);
      descriptor.unpredicted = 1'b1;
      probe_handle[j] = descriptor.handle;
      watch_status[descriptor.handle] = ANY;
      stream.push_back(descriptor);
    end
    while (stream.size() < first_gap + MERGE_GAPS * MERGE_PERIOD) begin
      stream.push_back(make_descriptor(hits[next_hit % hits.size()], stream.size() % PORTS));
      next_hit++;
    end

    // The pool can take longer than a tick to install, so its flows are looked up again just ahead of the
    // stream and in the stream's order. None then times out before the stream comes back to it.
    for (int i = 0; i < pool_flows; i++) begin
      send(make_descriptor(hits[(MERGE_OLDER + WAYS + i) % pool_flows], i % PORTS));
    end
    reg_read(slice_counter(s, EVENT_EXPIRIES), base);
    reg_read(slice_counter(s, EVENT_INSTALLS), installs_before);
    wait_ingress_empty();
    accept_base = accepted;
    low_before = in_ready_low_cycles;
    foreach (stream[i]) begin
      send(stream[i]);
    end

    // Expiry count between idle cycles. The rest of the stream is dropped unsent once the idle cycle after
    // the push has shown the probe's hit.
    push_gap = ANY;
    gaps_run = MERGE_GAPS;
    for (int j = 0; j < MERGE_GAPS; j++) begin
      while (accepted < accept_base + gap_position[j] + 2) begin
        @(negedge clk);
      end
      wait_cycles(12);
      reg_read(slice_counter(s, EVENT_EXPIRIES), seen[j]);
      if (push_gap == ANY && seen[j] != base) begin
        push_gap = j;
      end
      if (push_gap != ANY && j == push_gap + 1) begin
        @(posedge clk);
        ingress_queue.delete();
        gaps_run = j + 1;
        break;
      end
    end
    wait_ingress_empty();
    if (in_ready_low_cycles != low_before) begin
      fail($sformatf("slice %0d: ingress held %0d cycles during steady lookups", s, in_ready_low_cycles - low_before));
    end
    drain();
    wait_cycles(24);

    reg_read(slice_counter(s, EVENT_EXPIRIES), count);
    reg_read(slice_counter(s, EVENT_INSTALLS), installs_after);
    $display("expiry merge: slice %0d way %0d entry %0d%s, expiry pushed at idle cycle %0d", s, way, entry,
             written ? " written" : "", push_gap);

    // The idle flow's own key after its expiry: the probe holds its way, so the set is full.
    descriptor = make_descriptor(bucket_key[set_index][way], 0);
    descriptor.unpredicted = 1'b1;
    idle_handle = descriptor.handle;
    watch_status[idle_handle] = ANY;
    send(descriptor);
    drain();
    if (watch_status[idle_handle] != int'(STATUS_DROP_SET_FULL)) begin
      fail($sformatf("slice %0d: the expired flow's key gave status %0d core %0d, expected set full", s,
                     watch_status[idle_handle], watch_core[idle_handle]));
    end
    watch_status.delete(idle_handle);
    watch_core.delete(idle_handle);
    if (count != base + 1) begin
      fail($sformatf("slice %0d: %0d expiries for one idle flow", s, count - base));
    end
    if (installs_after - installs_before != 32'(MERGE_OLDER + (written ? 0 : WAYS) + 1)) begin
      fail($sformatf("slice %0d: %0d installs, expected %0d", s, installs_after - installs_before,
                     MERGE_OLDER + (written ? 0 : WAYS) + 1));
    end
    if (push_gap == ANY || (!written && push_gap > MERGE_OLDER - 1)) begin
      fail($sformatf("slice %0d: expiry pushed at idle cycle %0d, not by %0d", s, push_gap, MERGE_OLDER - 1));
    end
    for (int j = 0; j < gaps_run; j++) begin
      int status = watch_status[probe_handle[j]];
      int core = watch_core[probe_handle[j]];
      if (j < push_gap && status != int'(STATUS_DROP_SET_FULL)) begin
        fail($sformatf("slice %0d: probe %0d before the expiry gave status %0d, expected set full", s, j, status));
      end
      if (j >= push_gap && (status != int'(STATUS_DONE) || core != probe_core)) begin
        fail($sformatf("slice %0d: probe %0d %s the expiry gave status %0d core %0d, expected core %0d", s, j,
                       j == push_gap ? "at" : "after", status, core, probe_core));
      end
    end
    for (int j = 0; j < MERGE_GAPS; j++) begin
      watch_status.delete(probe_handle[j]);
      watch_core.delete(probe_handle[j]);
    end
    next_core[s] = (probe_core + 1) % CORES;
    merge_left[s] = hits.size() + 1;
    merge_mark[s] = longint'(count);
  endtask

  task automatic read_counter_pair(input int s, output logic [31:0] installs, output logic [31:0] expiries);
    reg_read(slice_counter(s, EVENT_INSTALLS), installs);
    reg_read(slice_counter(s, EVENT_EXPIRIES), expiries);
  endtask

  // Every slice has an experiment for every buffer entry, which also puts the idle flow in every way, once
  // with the idle flow's install in the buffer and once with it already in its way macro.
  task automatic test_expiry_merge();
    longint prescale = smallest_legal_prescale(1);

    reg_write(ADDR_TIMEOUT, 32'd1);
    reg_write(ADDR_PRESCALE, 32'(prescale));
    set_cores(2'd0, 1'b0, 4);
    safe_gap = prescale + 1 - 16;
    fill_buckets(5000);
    for (int s = 0; s < SLICES; s++) begin
      merge_left[s] = 0;
      merge_mark[s] = 0;
    end
    for (int entry = 0; entry < WBUF_ENTRIES; entry++) begin
      for (int s = 0; s < SLICES; s++) begin
        merge_slice(s, prescale + 1, (entry + s) % WAYS, entry, 1'b0);
      end
    end
    for (int entry = 0; entry < WBUF_ENTRIES; entry++) begin
      for (int s = 0; s < SLICES; s++) begin
        merge_slice(s, prescale + 1, (entry + s) % WAYS, entry, 1'b1);
      end
    end
    wait_cycles(int'(2 * (prescale + 1)) + 400);
    for (int s = 0; s < SLICES; s++) begin
      merge_idle_check(s);
    end
    check_counters(1'b1);
  endtask

  // TEST: DROPS
  task automatic inject_stale_completions(input int count);
    int port;
    int seq;
    @(negedge clk);
    for (int bank = 0; bank < count; bank++) begin
      port = bank / 2;
      seq = ((issue_seq[port] + 300) & ~1 | bank % 2) % SEQ_MODULO;
      core_inject_word[bank] = {4'd6, 10'(seq), 2'(port), 14'd64, 38'(bank)};
      core_inject_valid[bank] = 1'b1;
    end
    @(negedge clk);
    for (int bank = 0; bank < count; bank++) begin
      core_inject_valid[bank] = 1'b0;
    end
  endtask

  task automatic test_drops();
    logic [103:0] installed [$];
    set_cores(2'd0, 1'b0, 20);

    for (int i = 0; i < 96; i++) begin
      installed.push_back(random_key(ANY));
      send(make_descriptor(installed[i], $urandom_range(PORTS - 1)));
    end
    drain();

    // half the traffic dropped
    reg_write(ADDR_THRESHOLD, 32'd0);
    wait_cycles(16);
    for (int i = 0; i < 2400; i++) begin
      while (ingress_queue.size() >= 2) begin
        @(negedge clk);
      end
      if ($urandom_range(1)) begin
        send(make_descriptor(installed[$urandom_range(installed.size() - 1)], $urandom_range(PORTS - 1)));
      end
      else begin
        send(make_descriptor(random_key(ANY), $urandom_range(PORTS - 1)));
      end
    end
    drain();
    reg_write(ADDR_THRESHOLD, 32'd16);

    // simultaneous stale completions
    inject_stale_completions(2);
    wait_cycles(20);
    inject_stale_completions(2 * PORTS);
    wait_cycles(20);
    check_counters(1'b0);
    if (cpl_bad != 2 + 2 * PORTS) begin
      fail($sformatf("%0d completions discarded, expected %0d", cpl_bad, 2 + 2 * PORTS));
    end
  endtask

  // TEST: DROPS BEHIND A HELD HEAD
  // Each port's oldest descriptor waits in a held core while the rest of its window fills. A slot whose row
  // (sequence bits [7:1]) has an even number of ones takes a drop notice and the others a completion, so
  // any two rows one bit apart are filled in different ways, and the second pass swaps the two. Its heads
  // start 129 numbers after the first pass's, which reaches every row of every window macro. A second
  // completion for every slot must find it filled, and once the heads complete, the four full windows
  // must be released in turn.
  localparam int BEHIND_HEAD = 238;

  bit     rotation_check = 1'b0;
  longint egress_count = 0;
  longint last_egress [PORTS];

  always @(posedge clk) begin
    if (rotation_check && eg_valid && eg_ready && rst_n) begin
      automatic int p = int'(eg_data[53:52]);
      egress_count++;
      for (int q = 0; q < PORTS; q++) begin
        if (q != p && last_egress[p] >= 0 && outstanding[q] > 4 && last_egress[q] < last_egress[p]) begin
          fail($sformatf("port %0d released again while port %0d waited with a full window", p, q));
        end
      end
      last_egress[p] = egress_count;
    end
  end

  task automatic test_drop_rows();
    logic [103:0] head_key;
    logic [103:0] key;
    logic [103:0] workers [$];
    logic [67:0]  words [$];
    int           head_core;
    int           head_seq_of [PORTS];
    int           filler;
    int           seq;
    longint       heads_done;

    set_cores(2'd0, 1'b0, 4);
    head_key = random_key(ANY);
    send(make_descriptor(head_key, 0));
    drain();
    head_core = flows[head_key].core;
    for (int i = 0; i < CORES; i++) begin
      key = random_key(ANY);
      send(make_descriptor(key, i % PORTS));
      drain();
      if (flows[key].core != head_core) begin
        workers.push_back(key);
      end
    end

    for (int pass = 0; pass < 2; pass++) begin
      // the second pass starts its heads 129 numbers after the first
      reg_write(ADDR_THRESHOLD, 32'd0);
      for (int p = 0; p < PORTS; p++) begin
        filler = pass == 0 ? 0 : (head_seq_of[p] + 129 - issue_seq[p] + 2 * SEQ_MODULO) % 256;
        for (int i = 0; i < filler; i++) begin
          send(make_descriptor(random_key(ANY), p));
        end
      end
      drain();
      reg_write(ADDR_THRESHOLD, 32'd16);

      core_cpl_hold[head_core] = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        head_seq_of[p] = issue_seq[p];
        send(make_descriptor(head_key, p));
      end
      wait_ingress_empty();
      wait_cycles(30);
      reg_write(ADDR_THRESHOLD, 32'd0);
      for (int i = 1; i <= BEHIND_HEAD; i++) begin
        for (int p = 0; p < PORTS; p++) begin
          seq = (head_seq_of[p] + i) % SEQ_MODULO;
          if ($countones(seq / 2 % 128) % 2 == pass) begin
            send(make_descriptor(random_key(ANY), p));
          end
          else begin
            send(make_descriptor(workers[(i + p) % workers.size()], p));
          end
        end
        while (ingress_queue.size() > 4) begin
          @(negedge clk);
        end
      end
      wait_ingress_empty();
      wait_cycles(40);

      words.delete();
      for (int i = 1; i <= BEHIND_HEAD; i++) begin
        for (int p = 0; p < PORTS; p++) begin
          seq = (head_seq_of[p] + i) % SEQ_MODULO;
          words.push_back(completion_of(p, seq, 4'(i)));
        end
      end
      inject_spread(words);
      wait_cycles(40);
      for (int p = 0; p < PORTS; p++) begin
        if (outstanding[p] != BEHIND_HEAD + 1) begin
          fail($sformatf("port %0d released %0d descriptors behind its held head", p,
                         BEHIND_HEAD + 1 - outstanding[p]));
        end
      end

      reg_write(ADDR_THRESHOLD, 32'd16);
      core_cpl_hold[head_core] = 1'b0;
      heads_done = cpl_good + PORTS;
      while (cpl_good < heads_done) begin
        @(negedge clk);
      end
      wait_cycles(16);
      for (int p = 0; p < PORTS; p++) begin
        last_egress[p] = -1;
      end
      rotation_check = 1'b1;
      drain();
      rotation_check = 1'b0;
    end
    check_counters(1'b0);
  endtask

  // TEST: ECC
  localparam int CODE_BITS = 117;   // used bits of a way word
  localparam int DOUBLE_ROUNDS = WBUF_ENTRIES / 4;

  task automatic test_ecc();
    int sweep_sets [SLICES][CODE_BITS];
    int double_sets [SLICES][DOUBLE_ROUNDS];
    int filler_sets [SLICES][DOUBLE_ROUNDS];
    logic [127:0] mask;
    logic [103:0] key;
    int index;

    set_cores(2'd0, 1'b0, 4);
    ecc_exact = 1'b1;
    fill_buckets(7000);
    for (int s = 0; s < SLICES; s++) begin
      for (int j = 0; j < CODE_BITS; j++) begin
        sweep_sets[s][j] = take_bucket(s, WAYS);
      end
      for (int round = 0; round < DOUBLE_ROUNDS; round++) begin
        double_sets[s][round] = take_bucket(s, WAYS);
        filler_sets[s][round] = take_bucket(s, WAYS);
      end
    end

    // single-bit error in every bit
    for (int s = 0; s < SLICES; s++) begin
      for (int j = 0; j < CODE_BITS; j++) begin
        index = sweep_sets[s][j];
        for (int w = 0; w < WAYS; w++) begin
          key = bucket_key[index][w];
          mask = '0;
          mask[(j + 29 * w) % CODE_BITS] = 1'b1;
          install_with_error(key, (j + w) % PORTS, mask);
          table_error[s][index % SETS][way_of(key)] = 1;
        end
      end
    end
    drain();

    // hits through the correction
    for (int s = 0; s < SLICES; s++) begin
      for (int j = 0; j < CODE_BITS; j++) begin
        for (int w = 0; w < WAYS; w++) begin
          send(make_descriptor(bucket_key[sweep_sets[s][j]][w], w));
        end
      end
    end
    drain();
    check_counters(1'b0);

    // double-bit errors
    // A round pushes twelve entries a slice: four corrupt installs, their four installs again and four
    // installs of another set. Over the rounds the corrupt installs pass through every buffer entry, and a
    // drained entry that still showed its key would turn the lookup after it into a hit.
    for (int round = 0; round < DOUBLE_ROUNDS; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        index = double_sets[s][round];
        for (int w = 0; w < WAYS; w++) begin
          key = bucket_key[index][w];
          mask = '0;
          mask[7 * w] = 1'b1;
          mask[60 + 13 * w] = 1'b1;
          install_with_error(key, w, mask);
          table_error[s][index % SETS][way_of(key)] = 2;
          table_valid[s][index % SETS][way_of(key)] = 1'b0;
        end
      end
      // The macro keeps the corrupt word until the new install is written, so each lookup waits for the last.
      for (int pass = 0; pass < 2; pass++) begin
        for (int s = 0; s < SLICES; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            send(make_descriptor(bucket_key[double_sets[s][round]][w], 3));
            drain();
          end
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          send(make_descriptor(bucket_key[filler_sets[s][round]][w], w));
        end
      end
      drain();
    end
    check_counters(1'b0);
  endtask

  // TEST: SLICE RACES
  // Every flow installed in these runs is left idle at the end, so each install must be retired exactly once.
  task automatic await_balance(input int s, input longint limit);
    logic [31:0] installs;
    logic [31:0] expiries;
    longint start = cycle;
    do begin
      wait_cycles(100);
      read_counter_pair(s, installs, expiries);
      if (cycle - start > limit) begin
        fail($sformatf("slice %0d: %0d installs but %0d expiries %0d cycles after the traffic", s, installs,
                       expiries, cycle - start));
        break;
      end
    end while (expiries != installs);
    $display("slice %0d: %0d installs, %0d expiries", s, installs, expiries);
  endtask

  function automatic logic [103:0] key_in_set(input int s, input int set_index);
    logic [103:0] key;
    do begin
      key = random_key(s);
    end while (set_of(key, live_key) != set_index);
    return key;
  endfunction

  // Per slice, hits, installs and rejects add up to the lookups, and the lookups to the accepted total.
  task automatic check_lookup_sums();
    logic [31:0] data;
    longint total = 0;
    longint parts;
    for (int s = 0; s < SLICES; s++) begin
      reg_read(slice_counter(s, EVENT_LOOKUPS), data);
      total += longint'(data);
      parts = 0;
      for (int e = EVENT_HITS; e <= EVENT_NO_CORE; e++) begin
        logic [31:0] count;
        reg_read(slice_counter(s, e), count);
        parts += longint'(count);
      end
      if (parts != longint'(data)) begin
        fail($sformatf("slice %0d: %0d results for %0d lookups", s, parts, data));
      end
    end
    if (total != accepted) begin
      fail($sformatf("%0d lookups for %0d accepted descriptors", total, accepted));
    end
    reg_check(ADDR_ACCEPTED, 32'(accepted));
    reg_check(ADDR_RELEASED, 32'(released));
  endtask

  // TEST: INSTALL BESIDE AN EXPIRY
  // Slice 0 gets a pattern of seven cycles: three idle cycles, a new flow A, a second lookup B, and the
  // follow-ups of the pair eight patterns earlier. B is A again, a new flow of A's set, or a flow left idle
  // for 224 cycles, which may be expiring. The pattern's own flows expire all the time, so expiries are
  // pushed throughout. Their rows are visited at a phase that moves by one cycle for every second pattern,
  // because the scan period is 128 cycles and sets are taken in order, so a push that could happen at A's
  // decision edge would meet it in about one push in seven. B must see A's install, and every flow must keep
  // its core up to its follow-up, 56 cycles later.
  localparam int PAIR_PERIOD = 7;
  localparam int PAIR_FOLLOW = 8;
  localparam int PAIR_AGED = 40;

  task automatic test_install_expiry();
    longint prescale = smallest_legal_prescale(1);
    longint tick = prescale + 1;
    int uses = WAYS / 2;             // a set never holds more flows than it has ways
    int count = uses * SETS;
    logic [103:0] first [$];
    logic [103:0] second [$];
    descriptor_t descriptor;
    int set_index;
    int used;

    reg_write(ADDR_TIMEOUT, 32'd1);
    reg_write(ADDR_PRESCALE, 32'(prescale));
    set_cores(2'd0, 1'b0, 4);
    exact_mode = 1'b0;
    safe_gap = tick - 16;
    fill_buckets(30000);

    for (int j = 0; j < count; j++) begin
      set_index = j % SETS;
      used = 2 * (j / SETS);
      if (bucket_size[set_index] >= used + 2) begin
        first.push_back(bucket_key[set_index][used]);
        second.push_back(bucket_key[set_index][used + 1]);
      end
      else begin
        first.push_back(key_in_set(0, set_index));
        second.push_back(key_in_set(0, set_index));
      end
    end

    for (int j = 0; j < count; j++) begin
      case (j % 3)
        1: ;
        2: second[j] = j >= PAIR_AGED ? first[j - PAIR_AGED] : first[j];
        default: second[j] = first[j];
      endcase
    end

    for (int j = 0; j < count + PAIR_FOLLOW; j++) begin
      while (ingress_queue.size() > 8) begin
        @(negedge clk);
      end
      if (j < count) begin
        descriptor = make_descriptor(first[j], j % PORTS);
        descriptor.idle_before = 3;
        send(descriptor);
        send(make_descriptor(second[j], j % PORTS));
      end
      if (j >= PAIR_FOLLOW) begin
        descriptor = make_descriptor(first[j - PAIR_FOLLOW], (j - PAIR_FOLLOW) % PORTS);
        send(descriptor);
        send(make_descriptor(second[j - PAIR_FOLLOW], (j - PAIR_FOLLOW) % PORTS));
      end
    end
    drain();
    await_balance(0, (1 + sweep_ticks(prescale) + 1) * tick + 75 + 2 * WAYS + 200);
    check_counters(1'b1);
  endtask

  // TEST: STEADY HITS
  // Four flows of slice 0 are hit in every cycle right after nine installs, which leave seven buffer entries
  // free: too few for the scanner to push, too many for the reserve to hold the ingress. A full set, four
  // single flows and the nine stay idle. Each must expire within the sweep bound, and a new flow of the full
  // set, sent every 100 cycles, must be installed once the bound has passed.
  localparam int STEADY_LOADERS = 9;
  localparam int STEADY_SINGLES = 4;
  localparam int STEADY_PROBE_PERIOD = 100;

  task automatic test_steady_hits();
    longint prescale = smallest_legal_prescale(1);
    longint tick = prescale + 1;
    longint latest = (1 + sweep_ticks(prescale) + 1) * tick + 75 + 2 * WAYS + 64;
    logic [103:0] idle [$];
    logic [103:0] probe;
    logic [103:0] key;
    logic [37:0]  probe_handle [$];
    longint       probe_cycle [$];
    logic [31:0]  base;
    logic [31:0]  expiries;
    longint       touched;
    longint       deadline;
    longint       next_probe;
    descriptor_t  descriptor;
    int           full_index;
    int           first_done = ANY;
    bit           checked = 1'b0;
    longint       loaded;

    reg_write(ADDR_TIMEOUT, 32'd1);
    reg_write(ADDR_PRESCALE, 32'(prescale));
    set_cores(2'd0, 1'b0, 4);
    exact_mode = 1'b0;
    safe_gap = tick - 16;
    fill_buckets(6000);

    full_index = take_bucket(0, WAYS + 1);
    for (int w = 0; w < WAYS; w++) begin
      idle.push_back(bucket_key[full_index][w]);
    end
    probe = bucket_key[full_index][WAYS];
    while (idle.size() < WAYS + STEADY_SINGLES) begin
      key = random_key(0);
      if (!bucket_taken[set_of(key, live_key)]) begin
        bucket_taken[set_of(key, live_key)] = 1'b1;
        idle.push_back(key);
      end
    end
    pool_size = PORTS;
    new_flow_per_mille = 0;
    for (int i = 0; i < PORTS; i++) begin
      pool_key[i] = random_key(0);
      pool_port[i] = 2'(i);
      pool_used[i] = 1'b1;
      send(make_descriptor(pool_key[i], i));
    end
    foreach (idle[i]) begin
      send(make_descriptor(idle[i], i % PORTS));
    end
    drain();
    wait_cycles(40);
    reg_read(slice_counter(0, EVENT_EXPIRIES), base);

    // nine installs, then hits in every cycle
    for (int i = 0; i < STEADY_LOADERS; i++) begin
      do begin
        key = random_key(0);
      end while (bucket_taken[set_of(key, live_key)]);
      bucket_taken[set_of(key, live_key)] = 1'b1;
      idle.push_back(key);
      send(make_descriptor(key, i % PORTS));
    end
    loaded = accepted + STEADY_LOADERS;
    traffic_on = 1'b1;
    while (accepted < loaded) begin
      @(negedge clk);
    end
    touched = cycle;
    deadline = touched + latest;
    next_probe = cycle + STEADY_PROBE_PERIOD;
    while (cycle < deadline + 6 * STEADY_PROBE_PERIOD) begin
      @(negedge clk);
      if (cycle >= next_probe) begin
        descriptor = make_descriptor(probe, 0);
        descriptor.unpredicted = 1'b1;
        watch_status[descriptor.handle] = ANY;
        probe_handle.push_back(descriptor.handle);
        probe_cycle.push_back(cycle);
        send(descriptor);
        next_probe += STEADY_PROBE_PERIOD;
      end
      if (cycle > deadline && !checked) begin
        checked = 1'b1;
        reg_read(slice_counter(0, EVENT_EXPIRIES), expiries);
        if (expiries - base != 32'(idle.size())) begin
          fail($sformatf("slice 0: %0d of %0d idle flows expired %0d cycles after the last install under steady hits",
                         expiries - base, idle.size(), cycle - touched));
        end
      end
    end
    reg_read(slice_counter(0, EVENT_EXPIRIES), expiries);
    traffic_on = 1'b0;
    drain();
    if (expiries - base != 32'(idle.size())) begin
      fail($sformatf("slice 0: %0d expiries for %0d idle flows at the end of the steady hits", expiries - base,
                     idle.size()));
    end
    foreach (probe_handle[i]) begin
      int status = watch_status[probe_handle[i]];
      if (status == int'(STATUS_DONE) && first_done == ANY) begin
        first_done = i;
      end
      if (probe_cycle[i] > deadline && status != int'(STATUS_DONE)) begin
        fail($sformatf("slice 0: new flow of the idle full set got status %0d %0d cycles after the last install",
                       status, probe_cycle[i] - touched));
      end
      watch_status.delete(probe_handle[i]);
      watch_core.delete(probe_handle[i]);
    end
    $display("steady hits: %0d idle flows, first probe installed %0d cycles after the last install (bound %0d)",
             idle.size(), first_done == ANY ? -1 : probe_cycle[first_done] - touched, latest);
    check_counters(1'b1);
  endtask

  // TEST: NEW KEY IN MID-TRAFFIC
  // New flows of slice 0 are sent back to back while FLUSH is written with a new staged key, so installs are
  // waiting in the write buffer when the flush starts. Every set that the traffic installed into must then
  // take WAYS new flows under the new key. The stream keys belong to another slice under the new key, so a
  // descriptor taken after the write does not touch those sets.
  localparam int FLUSH_ROUNDS = 4;
  localparam int FLUSH_STREAM = 160;

  task automatic test_key_flush();
    logic [103:0] stream [$];
    logic [103:0] key;
    logic [134:0] new_key;
    logic [134:0] old_key;
    logic [37:0]  handles [$];
    int           targets [$];
    bit           target_seen [SETS];
    bit           written;
    int           index;
    int           probes;

    set_cores(2'd0, 1'b0, 4);
    exact_mode = 1'b0;
    for (int round = 0; round < FLUSH_ROUNDS; round++) begin
      new_key = {7'($urandom), 32'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
      for (int word = 0; word < 5; word++) begin
        reg_write(ADDR_HASH_KEY0 + 12'(4 * word), new_key[32 * word +: 32]);
      end
      old_key = live_key;
      stream.delete();
      while (stream.size() < FLUSH_STREAM) begin
        key = random_key(0);
        if (slice_of(key, staged_key) != 0) begin
          stream.push_back(key);
        end
      end

      written = 1'b0;
      fork
        begin
          foreach (stream[i]) begin
            if (written) begin
              break;
            end
            while (ingress_queue.size() >= 2) begin
              @(negedge clk);
            end
            send(make_descriptor(stream[i], i % PORTS));
          end
        end
        begin
          wait_cycles(60 + 7 * round);
          reg_write(ADDR_CTRL, 32'd1);
          written = 1'b1;
        end
      join
      ingress_queue.delete();
      wait_flush_done();
      drain();
      flows.delete();

      // sets of the old key that the stream installed into
      for (int set = 0; set < SETS; set++) begin
        target_seen[set] = 1'b0;
      end
      targets.delete();
      foreach (stream[i]) begin
        int set = set_of(stream[i], old_key);
        if (!target_seen[set]) begin
          target_seen[set] = 1'b1;
          targets.push_back(set);
        end
      end

      clear_buckets();
      fill_buckets(24000);
      handles.delete();
      probes = 0;
      foreach (targets[t]) begin
        index = targets[t];
        if (bucket_size[index] < WAYS) begin
          continue;
        end
        for (int w = 0; w < WAYS; w++) begin
          descriptor_t descriptor = make_descriptor(bucket_key[index][w], w % PORTS);
          descriptor.unpredicted = 1'b1;
          watch_status[descriptor.handle] = ANY;
          handles.push_back(descriptor.handle);
          send(descriptor);
        end
        probes++;
        drain();
        for (int w = 0; w < WAYS; w++) begin
          logic [37:0] handle = handles[handles.size() - WAYS + w];
          if (watch_status[handle] != int'(STATUS_DONE)) begin
            fail($sformatf("round %0d: new flow %0d of slice 0 set %0d got status %0d after the flush", round, w,
                           index, watch_status[handle]));
          end
        end
      end
      foreach (handles[i]) begin
        watch_status.delete(handles[i]);
        watch_core.delete(handles[i]);
      end
      $display("key flush round %0d: %0d sets of slice 0 filled after the flush", round, probes);
      if (probes < targets.size() / 2) begin
        fail($sformatf("round %0d: only %0d of %0d sets had keys", round, probes, targets.size()));
      end
    end
    check_lookup_sums();
  endtask

  // TEST: AGE WRITE AND ROW READ IN ONE CYCLE
  // One flow in each of 48 consecutive age rows of slice 0 is hit every other cycle in row order, then hit
  // again 96 cycles later, once a pass. The scanner reads a row per cycle, so it gains a row every two cycles
  // on the hits. Where it overtakes them, the time from a flow's hit to the read of its row runs through
  // every value one cycle apart, the hit's stamp write at the read edge among them. The next pass starts
  // 261 cycles after a flow's second hit, so each flow passes its timeout less than 128 cycles before its
  // next hit and the scanner has not read it since. A pass that crosses the scanner inside the band shows as
  // some of its flows installed again, not all. The passes are 357 cycles apart, so from pass to pass the
  // scanner reaches the band 27 cycles later against the hits, plus one cycle per expiry, and the run counts
  // the passes that cross.
  localparam int BAND_ROWS = 48;
  localparam int BAND_PASSES = 40;
  localparam int BAND_PERIOD = 357;

  task automatic send_band(input logic [103:0] band [BAND_ROWS], input int pass);
    descriptor_t descriptor;
    for (int round = 0; round < 2; round++) begin
      for (int r = 0; r < BAND_ROWS; r++) begin
        descriptor = make_descriptor(band[r], r % PORTS);
        descriptor.idle_before = pass > 0 && round == 0 && r == 0 ? BAND_PERIOD - 4 * BAND_ROWS + 1 : 1;
        send(descriptor);
      end
    end
  endtask

  task automatic test_age_collision();
    longint prescale = smallest_legal_prescale(1);
    longint tick = prescale + 1;
    logic [103:0] band [BAND_ROWS];
    logic [31:0]  installs;
    logic [31:0]  expiries;
    logic [31:0]  counted;
    int           crossings = 0;

    reg_write(ADDR_TIMEOUT, 32'd1);
    reg_write(ADDR_PRESCALE, 32'(prescale));
    set_cores(2'd0, 1'b0, 4);
    exact_mode = 1'b0;
    safe_gap = tick - 16;
    for (int r = 0; r < BAND_ROWS; r++) begin
      band[r] = key_in_set(0, 2 * r);
    end

    reg_read(slice_counter(0, EVENT_INSTALLS), counted);
    send_band(band, 0);
    for (int pass = 0; pass < BAND_PASSES; pass++) begin
      while (ingress_queue.size() > 0) begin
        @(negedge clk);
      end
      if (pass + 1 < BAND_PASSES) begin
        send_band(band, pass + 1);
      end

      // installs of this pass, read before the next one starts
      wait_cycles(16);
      reg_read(slice_counter(0, EVENT_INSTALLS), installs);
      if (pass > 0 && installs != counted && installs - counted < BAND_ROWS) begin
        crossings++;
      end
      counted = installs;
    end
    drain();
    read_counter_pair(0, installs, expiries);
    $display("age collision: %0d passes, %0d crossing the scanner, %0d installs and %0d expiries in slice 0",
             BAND_PASSES, crossings, installs, expiries);
    if (crossings == 0) begin
      fail("no pass crossed the scanner inside the band");
    end
    await_balance(0, (1 + sweep_ticks(prescale) + 1) * tick + 75 + 2 * WAYS + 200);
    check_counters(1'b1);
  endtask

  // TEST: FLOW CHURN
  // A descriptor in every cycle, its flow drawn uniformly from a fixed pool of keys (3,000 for churn, 6,000
  // and 10,000 for churn_6000 and churn_10000), so a flow comes back about a pool's length of cycles later,
  // long after its timeout. Nearly every descriptor installs its flow again while the scanner retires the
  // flows of a pool's length before, and installs and expiries share the write buffer of every slice. The
  // ingress must not be held in any measured cycle.
  localparam int CHURN_FLOWS = 3000;
  localparam int CHURN_WARMUP = 3000;
  localparam int CHURN_CYCLES = 200000;
  localparam int CHURN_NEW_CYCLES = 150000;
  localparam int CHURN_WINDOW = 1000;
  localparam int CHURN_DELAY = 10;       // dispatch to completion, in order
  localparam int CHURN_SHOWN = 10;       // held cycles listed in the failure

  // With new_flows set, every descriptor carries a key never used before, so nearly every lookup installs
  // and the scanner retires each flow a few hundred cycles after its install.
  task automatic test_churn(input bit new_flows, input int flows);
    int     cycles = new_flows ? CHURN_NEW_CYCLES : CHURN_CYCLES;
    longint prescale = smallest_legal_prescale(1);
    longint tick = prescale + 1;
    bit     taken [CHURN_WINDOW];
    int     in_window = 0;
    int     worst = CHURN_WINDOW + 1;
    longint worst_end = 0;
    longint held = 0;
    string  held_at = "";
    longint accepted_start;
    longint measured;
    longint installs;
    longint expiries;

    reg_write(ADDR_TIMEOUT, 32'd1);
    reg_write(ADDR_PRESCALE, 32'(prescale));
    check_configuration();
    set_cores(2'd0, 1'b0, CHURN_DELAY, 1'b1);
    exact_mode = 1'b0;
    safe_gap = tick - 16;
    new_flow_per_mille = new_flows ? 1000 : 0;
    pool_size = flows;
    for (int i = 0; i < flows; i++) begin
      pool_key[i] = random_key(ANY);
      pool_port[i] = 2'($urandom_range(PORTS - 1));
      pool_used[i] = 1'b1;
    end
    traffic_on = 1'b1;
    wait_cycles(CHURN_WARMUP);

    // measured cycles
    accepted_start = accepted;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (!in_valid) begin
        fail("ingress source idle in a measured cycle");
      end
      if (!in_fire) begin
        held++;
        if (held <= CHURN_SHOWN) begin
          held_at = held == 1 ? $sformatf("%0d", cycle) : $sformatf("%s %0d", held_at, cycle);
        end
      end
      if (i >= CHURN_WINDOW) begin
        in_window -= int'(taken[i % CHURN_WINDOW]);
      end
      taken[i % CHURN_WINDOW] = in_fire;
      in_window += int'(in_fire);
      if (i >= CHURN_WINDOW - 1 && in_window < worst) begin
        worst = in_window;
        worst_end = cycle;
      end
    end
    measured = accepted - accepted_start;
    traffic_on = 1'b0;
    drain();

    $display("churn: %0d cycles measured, %0d descriptors, in_ready low in %0d cycles", cycles, measured,
             held);
    $display("churn: worst %0d-cycle window %0d descriptors, ending at cycle %0d", CHURN_WINDOW, worst, worst_end);
    if (held > 0) begin
      fail($sformatf("in_ready low in %0d measured cycles, first at cycles %s", held, held_at));
    end
    if (worst < CHURN_WINDOW) begin
      fail($sformatf("%0d descriptors in the %0d cycles to cycle %0d", worst, CHURN_WINDOW, worst_end));
    end

    // every install retired once the flows are idle
    for (int s = 0; s < SLICES; s++) begin
      await_balance(s, (1 + sweep_ticks(prescale) + 1) * tick + 75 + 2 * WAYS + 200);
    end
    read_counter_sum(EVENT_INSTALLS, installs);
    read_counter_sum(EVENT_EXPIRIES, expiries);
    $display("churn: %0d accepted, %0d installs, %0d expiries", accepted, installs, expiries);
    check_counters(1'b1);
  endtask

  // MAIN
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("test=%s", test_name));
    for (int p = 0; p < PORTS; p++) begin
      max_outstanding[p] = 0;
    end
    clear_pool();
    clear_buckets();
    last_released_word = '0;
    in_ready_low_cycles = 0;

    case (test_name)
      "workload": watchdog_cycles = 40000;
      "completions": watchdog_cycles = 40000;
      "expiry": watchdog_cycles = 250000;
      "flow_table": watchdog_cycles = 60000;
      "install_expiry", "steady_hits", "age_collision", "resets": watchdog_cycles = 40000;
      "age_races": watchdog_cycles = 60000;
      "churn", "churn_6000", "churn_10000": watchdog_cycles = 300000;
      "churn_new": watchdog_cycles = 250000;
      default: watchdog_cycles = 30000;
    endcase

    start_bench();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "resets": begin
        test_resets();
        restart_bench();
        test_reset_ports();
        restart_bench();
        test_reset_responses();
      end
      "reset_ports": test_reset_ports();
      "reset_responses": test_reset_responses();
      "flow_table": begin
        test_flow_table();
        restart_bench();
        test_ecc();
      end
      "queues": begin
        test_queues();
        restart_bench();
        test_drops();
        test_drop_rows();
      end
      "completions": begin
        test_completions();
        restart_bench();
        test_windows();
      end
      "expiry": begin
        test_expiry();
        restart_bench();
        test_scan();
        restart_bench();
        test_expiry_merge();
      end
      "registers": test_registers();
      "install_expiry": test_install_expiry();
      "steady_hits": test_steady_hits();
      "key_flush": test_key_flush();
      "age_collision": test_age_collision();
      "churn": test_churn(1'b0, CHURN_FLOWS);
      "churn_6000": test_churn(1'b0, 6000);
      "churn_10000": test_churn(1'b0, 10000);
      "churn_new": test_churn(1'b1, CHURN_FLOWS);
      "age_races": begin
        test_install_expiry();
        restart_bench();
        test_age_collision();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d cycles", test_name, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish(0);
  end

endmodule
