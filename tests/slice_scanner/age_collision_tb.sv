// Unit check of the scanner against a flow that hits its slice in every cycle.
module age_collision_tb;
  import fdr_pkg::*;

  localparam logic [7:0] SET = 8'd200;
  localparam logic [7:0] OTHER_SET = 8'd50;
  localparam logic [103:0] BUSY_KEY = 104'h0A11CE;
  localparam logic [103:0] IDLE_KEY = 104'h0B0B;
  localparam logic [103:0] OTHER_KEY = 104'h0C0C;
  localparam int CYCLES = 4000;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  req_valid = 1'b0;
  logic [7:0]            req_set = SET;
  logic [103:0]          req_key = '0;
  logic                  tick = 1'b0;
  logic                  res_valid;
  logic [1:0]            res_code;
  logic [3:0]            res_core;
  logic                  slice_busy;
  logic                  ev_expiry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]           scan_out;
  logic                  ev_lookup, ev_hit, ev_install, ev_reject_full, ev_reject_nocore;
  logic                  ev_ecc_corrected, ev_ecc_uncorrectable;
  /* verilator lint_on UNUSEDSIGNAL */

  always #1 clk = !clk;

  flow_slice dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .scan_in              (12'd0),
    .scan_out             (scan_out),
    .req_valid            (req_valid),
    .req_set              (req_set),
    .req_key              (req_key),
    .below_mask           ('1),
    .cfg_timeout          (STAMP_BITS'(4)),
    .tick                 (tick),
    .flush                (1'b0),
    .res_valid            (res_valid),
    .res_code             (res_code),
    .res_core             (res_core),
    .slice_busy           (slice_busy),
    .ev_lookup            (ev_lookup),
    .ev_hit               (ev_hit),
    .ev_install           (ev_install),
    .ev_reject_full       (ev_reject_full),
    .ev_reject_nocore     (ev_reject_nocore),
    .ev_expiry            (ev_expiry),
    .ev_ecc_corrected     (ev_ecc_corrected),
    .ev_ecc_uncorrectable (ev_ecc_uncorrectable)
  );

  // COUNTS
  int cycle = 0;
  int collisions = 0;
  int row_reads = 0;
  int expiries = 0;
  int busy_cycles = 0;
  int installs = 0;
  int hits = 0;
  bit phase_busy = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.age_read_enable && dut.age_write_enable && dut.age_read_row == dut.age_write_row) begin
      collisions <= collisions + 1;
    end
    if (phase_busy && dut.age_read_enable && dut.age_read_row == SET[7:1]) begin
      row_reads <= row_reads + 1;
    end
    if (ev_expiry) begin
      $display("expiry cycle %0d set %0d way %b", cycle, dut.last_set, dut.last_way);
      expiries <= expiries + 1;
    end
    if (phase_busy && slice_busy) begin
      busy_cycles <= busy_cycles + 1;
    end
    if (res_valid && res_code != RESULT_HIT) begin
      $display("result %0d cycle %0d set %0d way %b", res_code, cycle, dut.last_set, dut.last_way);
    end
    if (res_valid && res_code == RESULT_INSTALL) begin
      installs <= installs + 1;
    end
    if (res_valid && res_code == RESULT_HIT) begin
      hits <= hits + 1;
    end
  end

  // STIMULUS
  // Inputs change at the falling edge. A lookup is sent only while
  // slice_busy is low, as the top does.
  always @(negedge clk) begin
    tick <= cycle % 8 == 7;
  end

  task automatic send(input logic [7:0] set, input logic [103:0] key);
    @(negedge clk);
    while (slice_busy) @(negedge clk);
    req_valid <= 1'b1;
    req_set <= set;
    req_key <= key;
    @(negedge clk);
    req_valid <= 1'b0;
  endtask

  int failures = 0;

  task automatic expect_count(input string what, input int got, input int low, input int high);
    if (got < low || got > high) begin
      $display("FAIL %s: %0d, expected %0d to %0d", what, got, low, high);
      failures++;
    end else begin
      $display("ok   %s: %0d", what, got);
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    while (slice_busy) @(negedge clk);

    // idle flows in the busy flow's row and in another row
    send(SET, IDLE_KEY);
    send(OTHER_SET, OTHER_KEY);
    repeat (8) @(negedge clk);

    // one flow in every cycle that the slice allows
    phase_busy <= 1'b1;
    req_set <= SET;
    req_key <= BUSY_KEY;
    repeat (CYCLES) begin
      req_valid <= !slice_busy;
      @(negedge clk);
    end
    req_valid <= 1'b0;
    phase_busy <= 1'b0;
    repeat (10) @(negedge clk);

    // both idle flows were retired, so they install again
    send(SET, IDLE_KEY);
    send(OTHER_SET, OTHER_KEY);
    repeat (10) @(negedge clk);

    expect_count("age rows read and written at one edge", collisions, 0, 0);
    expect_count("reads of the busy row", row_reads, CYCLES / 400, CYCLES);
    expect_count("expiries", expiries, 2, 2);
    expect_count("installs", installs, 5, 5);
    expect_count("hits", hits, CYCLES * 9 / 10, CYCLES);
    $display("slice_busy high in %0d of %0d cycles", busy_cycles, CYCLES);
    if (failures == 0) begin
      $display("age_collision: PASS");
    end else begin
      $display("age_collision: FAIL");
    end
    $finish;
  end

endmodule
