// Top level of the flow dispatcher and resequencer.
module fdr_top
  import fdr_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axi_clk,
  input  logic          axi_rst_n,
  input  logic          in_valid,
  output logic          in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [159:0]  in_data,        // [159:158] reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   disp_valid,
  input  logic [15:0]   disp_ready,
  output logic [1023:0] disp_data,
  input  logic [15:0]   cpl_valid,
  output logic [15:0]   cpl_ready,
  input  logic [1087:0] cpl_data,
  output logic          eg_valid,
  input  logic          eg_ready,
  output logic [63:0]   eg_data,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   s_axi_awaddr,   // [1:0] ignored, word access only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   s_axi_araddr,   // [1:0] ignored, word access only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [65:0]   scan_in,        // [65:56] feed chains inserted after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [65:0]   scan_out
);

  localparam int COUNTERS = SLICES * 8 + 5;

  // RESETS
  logic rst_q;           // rst_n on clk, also the partitions' reset
  logic axi_rst_q;       // axi_rst_n on axi_clk
  logic axi_main_rst_q;  // rst_n on axi_clk, masks the AXI ready outputs

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_rst_q <= axi_rst_n;
    axi_main_rst_q <= rst_n;
  end

  // INGRESS
  logic                 ingress_block;
  logic                 take;
  logic                 in_reg_valid;
  logic [157:0]         in_reg;
  logic                 ingress_busy;
  logic                 accept_event;
  logic                 credit_block;
  logic                 flush_block;
  logic                 flush_write;

  // A FLUSH write stops the ingress from the edge that takes it, so every
  // descriptor accepted later sees the new key.
  assign ingress_block = credit_block || flush_block || flush_write;

  // PORT HANDSHAKES IN RESET
  // Ready and valid outputs are masked with the registered reset, so no port
  // transfers from the edge that first samples rst_n low. The registers
  // behind them clear one edge later (two inside the resequencer).
  logic                 ingress_ready;
  logic [CORES-1:0]     dispatch_valid;
  logic [CORES-1:0]     completion_ready;
  logic                 egress_valid;

  assign in_ready = ingress_ready && rst_q;
  assign disp_valid = dispatch_valid & {CORES{rst_q}};
  assign cpl_ready = completion_ready & {CORES{rst_q}};
  assign eg_valid = egress_valid && rst_q;

  top_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_ready     (ingress_ready),
    .in_data      (in_data[157:0]),
    .block        (ingress_block),
    .take         (take),
    .in_reg_valid (in_reg_valid),
    .in_reg       (in_reg),
    .busy         (ingress_busy),
    .accept_event (accept_event)
  );

  // HASH AND SEQUENCE
  logic [KEY_BITS+8:0]   live_key;
  logic [SLICES-1:0]     slice_busy;
  logic [SLICES-1:0]     req_valid;
  logic [SET_BITS-1:0]   req_set;
  logic [KEY_BITS-1:0]   req_key;
  logic                  send;
  logic [DISP_BITS-1:0]  send_word;
  logic                  issue_valid;
  logic [PORT_BITS-1:0]  issue_port;
  logic                  hash_busy;
  logic                  rel_valid;
  logic [PORT_BITS-1:0]  rel_port;

  top_sequence u_sequence (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .in_reg_valid (in_reg_valid),
    .in_reg       (in_reg),
    .live_key     (live_key),
    .slice_busy   (slice_busy),
    .take         (take),
    .req_valid    (req_valid),
    .req_set      (req_set),
    .req_key      (req_key),
    .send         (send),
    .send_word    (send_word),
    .issue_valid  (issue_valid),
    .issue_port   (issue_port),
    .busy         (hash_busy)
  );

  top_credit u_credit (
    .clk          (clk),
    .rst_n        (rst_q),
    .issue_valid  (issue_valid),
    .issue_port   (issue_port),
    .rel_valid    (rel_valid),
    .rel_port     (rel_port),
    .credit_block (credit_block)
  );

  // DELAY LINE
  logic                 last_valid;
  logic [DISP_BITS-1:0] last_word;
  logic                 delay_busy;

  top_delay_line u_delay_line (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .send       (send),
    .send_word  (send_word),
    .last_valid (last_valid),
    .last_word  (last_word),
    .busy       (delay_busy)
  );

  // FLOW SLICES
  logic [STAMP_BITS-1:0]  cfg_timeout;
  logic [4:0]             cfg_threshold;
  logic [PRESCALE_BITS-1:0] cfg_prescale;
  logic                   tick;
  logic                   flush;
  logic [CORES-1:0]       below_mask;
  logic [SLICES-1:0]      res_valid;
  logic [2*SLICES-1:0]    res_code;
  logic [4*SLICES-1:0]    res_core;
  logic [8*SLICES-1:0]    slice_events;

  flow_slice u_slice0 (
    .clk                  (clk),
    .rst_n                (rst_q),
    .scan_en              (scan_en),
    .scan_in              (scan_in[0 +: 12]),
    .scan_out             (scan_out[0 +: 12]),
    .req_valid            (req_valid[0]),
    .req_set              (req_set),
    .req_key              (req_key),
    .below_mask           (below_mask),
    .cfg_timeout          (cfg_timeout),
    .tick                 (tick),
    .flush                (flush),
    .res_valid            (res_valid[0]),
    .res_code             (res_code[0 +: 2]),
    .res_core             (res_core[0 +: 4]),
    .slice_busy           (slice_busy[0]),
    .ev_lookup            (slice_events[0]),
    .ev_hit               (slice_events[1]),
    .ev_install           (slice_events[2]),
    .ev_reject_full       (slice_events[3]),
    .ev_reject_nocore     (slice_events[4]),
    .ev_expiry            (slice_events[5]),
    .ev_ecc_corrected     (slice_events[6]),
    .ev_ecc_uncorrectable (slice_events[7])
  );

  flow_slice u_slice1 (
    .clk                  (clk),
    .rst_n                (rst_q),
    .scan_en              (scan_en),
    .scan_in              (scan_in[12 +: 12]),
    .scan_out             (scan_out[12 +: 12]),
    .req_valid            (req_valid[1]),
    .req_set              (req_set),
    .req_key              (req_key),
    .below_mask           (below_mask),
    .cfg_timeout          (cfg_timeout),
    .tick                 (tick),
    .flush                (flush),
    .res_valid            (res_valid[1]),
    .res_code             (res_code[2 +: 2]),
    .res_core             (res_core[4 +: 4]),
    .slice_busy           (slice_busy[1]),
    .ev_lookup            (slice_events[8]),
    .ev_hit               (slice_events[9]),
    .ev_install           (slice_events[10]),
    .ev_reject_full       (slice_events[11]),
    .ev_reject_nocore     (slice_events[12]),
    .ev_expiry            (slice_events[13]),
    .ev_ecc_corrected     (slice_events[14]),
    .ev_ecc_uncorrectable (slice_events[15])
  );

  flow_slice u_slice2 (
    .clk                  (clk),
    .rst_n                (rst_q),
    .scan_en              (scan_en),
    .scan_in              (scan_in[24 +: 12]),
    .scan_out             (scan_out[24 +: 12]),
    .req_valid            (req_valid[2]),
    .req_set              (req_set),
    .req_key              (req_key),
    .below_mask           (below_mask),
    .cfg_timeout          (cfg_timeout),
    .tick                 (tick),
    .flush                (flush),
    .res_valid            (res_valid[2]),
    .res_code             (res_code[4 +: 2]),
    .res_core             (res_core[8 +: 4]),
    .slice_busy           (slice_busy[2]),
    .ev_lookup            (slice_events[16]),
    .ev_hit               (slice_events[17]),
    .ev_install           (slice_events[18]),
    .ev_reject_full       (slice_events[19]),
    .ev_reject_nocore     (slice_events[20]),
    .ev_expiry            (slice_events[21]),
    .ev_ecc_corrected     (slice_events[22]),
    .ev_ecc_uncorrectable (slice_events[23])
  );

  flow_slice u_slice3 (
    .clk                  (clk),
    .rst_n                (rst_q),
    .scan_en              (scan_en),
    .scan_in              (scan_in[36 +: 12]),
    .scan_out             (scan_out[36 +: 12]),
    .req_valid            (req_valid[3]),
    .req_set              (req_set),
    .req_key              (req_key),
    .below_mask           (below_mask),
    .cfg_timeout          (cfg_timeout),
    .tick                 (tick),
    .flush                (flush),
    .res_valid            (res_valid[3]),
    .res_code             (res_code[6 +: 2]),
    .res_core             (res_core[12 +: 4]),
    .slice_busy           (slice_busy[3]),
    .ev_lookup            (slice_events[24]),
    .ev_hit               (slice_events[25]),
    .ev_install           (slice_events[26]),
    .ev_reject_full       (slice_events[27]),
    .ev_reject_nocore     (slice_events[28]),
    .ev_expiry            (slice_events[29]),
    .ev_ecc_corrected     (slice_events[30]),
    .ev_ecc_uncorrectable (slice_events[31])
  );

  // RESULT
  logic                   deliver_valid;
  logic [CORE_BITS-1:0]   deliver_core;
  logic [DISP_BITS-1:0]   deliver_word;
  logic [CORES-1:0]       queue_full;
  logic                   drop_valid;
  logic [PORT_BITS-1:0]   drop_port;
  logic [SEQ_BITS-1:0]    drop_seq;
  logic [HANDLE_BITS-1:0] drop_handle;
  logic [LENGTH_BITS-1:0] drop_length;
  logic [STATUS_BITS-1:0] drop_status;
  logic [CORE_BITS-1:0]   drop_core;
  logic                   queue_full_event;

  top_result u_result (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .last_valid       (last_valid),
    .last_word        (last_word),
    .res_valid        (res_valid),
    .res_code         (res_code),
    .res_core         (res_core),
    .queue_full       (queue_full),
    .deliver_valid    (deliver_valid),
    .deliver_core     (deliver_core),
    .deliver_word     (deliver_word),
    .drop_valid       (drop_valid),
    .drop_port        (drop_port),
    .drop_seq         (drop_seq),
    .drop_handle      (drop_handle),
    .drop_length      (drop_length),
    .drop_status      (drop_status),
    .drop_core        (drop_core),
    .queue_full_event (queue_full_event)
  );

  // CORE QUEUES AND DISPATCH
  top_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .threshold     (cfg_threshold),
    .deliver_valid (deliver_valid),
    .deliver_core  (deliver_core),
    .deliver_word  (deliver_word),
    .disp_valid    (dispatch_valid),
    .disp_ready    (disp_ready),
    .disp_data     (disp_data),
    .queue_full    (queue_full),
    .below_mask    (below_mask)
  );

  // RESEQUENCER
  logic ev_cpl_accepted;
  logic ev_cpl_discarded;
  logic ev_released;

  reseq u_reseq (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .scan_in          (scan_in[48 +: 8]),
    .scan_out         (scan_out[48 +: 8]),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (completion_ready),
    .cpl_data         (cpl_data),
    .eg_valid         (egress_valid),
    .eg_ready         (eg_ready),
    .eg_data          (eg_data),
    .issue_valid      (issue_valid),
    .issue_port       (issue_port),
    .drop_valid       (drop_valid),
    .drop_port        (drop_port),
    .drop_seq         (drop_seq),
    .drop_handle      (drop_handle),
    .drop_length      (drop_length),
    .drop_status      (drop_status),
    .drop_core        (drop_core),
    .rel_valid        (rel_valid),
    .rel_port         (rel_port),
    .ev_cpl_accepted  (ev_cpl_accepted),
    .ev_cpl_discarded (ev_cpl_discarded),
    .ev_released      (ev_released)
  );

  // TICK
  tick_prescaler u_prescaler (
    .clk      (clk),
    .rst_n    (rst_q),
    .prescale (cfg_prescale),
    .tick     (tick)
  );

  // FLUSH
  logic key_load;

  top_flush u_flush (
    .clk           (clk),
    .rst_n         (rst_q),
    .flush_write   (flush_write),
    .pipeline_busy (ingress_busy || hash_busy || delay_busy),
    .slice_busy    (slice_busy),
    .key_load      (key_load),
    .flush         (flush),
    .flush_block   (flush_block)
  );

  // REGISTERS
  logic                     write_pulse;
  logic [11:2]              write_addr;
  logic [31:0]              write_data;
  logic [3:0]               write_strb;
  logic [11:2]              read_addr;
  logic [31:0]              read_data;
  logic                     read_error;
  logic                     write_error;
  logic                     write_checked;
  logic [STAMP_BITS-1:0]    check_timeout;
  logic [PRESCALE_BITS-1:0] check_prescale;
  logic [COUNTERS-1:0]      events;

  assign events = {ev_released, ev_cpl_discarded, ev_cpl_accepted, queue_full_event, accept_event, slice_events};

  axi_lite_slave u_axi (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_q),
    .main_rst_n     (axi_main_rst_q),
    .scan_en        (scan_en),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr[11:2]),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr[11:2]),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .write_pulse    (write_pulse),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_strb     (write_strb),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .read_error     (read_error),
    .write_error    (write_error),
    .write_checked  (write_checked),
    .check_timeout  (check_timeout),
    .check_prescale (check_prescale)
  );

  top_registers #(
    .COUNTERS (COUNTERS)
  ) u_registers (
    .clk            (clk),
    .rst_n          (rst_q),
    .scan_en        (scan_en),
    .write_pulse    (write_pulse),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_strb     (write_strb),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .read_error     (read_error),
    .write_error    (write_error),
    .write_checked  (write_checked),
    .check_timeout  (check_timeout),
    .check_prescale (check_prescale),
    .flush_write    (flush_write),
    .flush_status   (flush_block),
    .key_load       (key_load),
    .cfg_timeout    (cfg_timeout),
    .cfg_prescale   (cfg_prescale),
    .cfg_threshold  (cfg_threshold),
    .live_key       (live_key),
    .events         (events)
  );

  // SCAN
  // The top's own chains are inserted after synthesis.
  assign scan_out[56 +: 10] = '0;

endmodule
