// Four-state check that no control output of fdr_top is unknown after reset.
`timescale 1ns/1ps
module reset_x_tb;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic          in_valid = 1'b0;
  logic          in_ready;
  logic [159:0]  in_data = '0;
  logic [15:0]   disp_valid;
  logic [15:0]   disp_ready = '1;
  logic [1023:0] disp_data;
  logic [15:0]   cpl_valid = '0;
  logic [15:0]   cpl_ready;
  logic [1087:0] cpl_data = '0;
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
  logic          s_axi_bready = 1'b1;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b1;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          scan_en = 1'b0;
  logic [65:0]   scan_in = '0;
  logic [65:0]   scan_out;

  int errors = 0;
  int reset_cycles = 8;

  fdr_top dut (.*);

  // CLOCKS
  always #0.588 clk = ~clk;
  always @(posedge clk) axi_clk <= ~axi_clk;

  task automatic check_controls(input int cycle);
    logic [38:0] controls;
    // response codes are payload of their valid, like the data buses, and are not judged here
    controls = {in_ready, disp_valid, cpl_ready, eg_valid, s_axi_awready, s_axi_wready,
                s_axi_bvalid, s_axi_arready, s_axi_rvalid};
    if ($isunknown(controls) || $isunknown(scan_out)) begin
      $display("reset_x: cycle %0d: unknown control output %b scan_out %b", cycle, controls, scan_out);
      errors++;
    end
  endtask

  initial begin
    // a run with +skip_reset must fail, which shows that the check can see an unknown
    if ($test$plusargs("skip_reset")) begin
      reset_cycles = 0;
    end
    rst_n = (reset_cycles == 0);
    axi_rst_n = (reset_cycles == 0);
    repeat (reset_cycles * 2) @(posedge clk);
    @(posedge axi_clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    for (int cycle = 0; cycle < 600; cycle++) begin
      @(negedge clk);
      check_controls(cycle);
    end
    if (errors == 0) begin
      $display("reset_x: PASS, no unknown control output in 600 cycles after reset");
      $finish;
    end
    $display("reset_x: FAIL, %0d cycles with an unknown control output", errors);
    $fatal(1);
  end

endmodule
