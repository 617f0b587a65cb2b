// Check that the ingress and completion ports of fdr_top never transfer into logic in reset.
`timescale 1ns/1ps
module port_reset_tb;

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
  int ingress_transfers = 0;
  int completion_transfers = 0;

  fdr_top dut (.*);

  // CLOCKS
  always #0.588 clk = ~clk;
  always @(posedge clk) axi_clk <= ~axi_clk;

  // PORT MONITOR
  // At every edge with a transfer, the register that takes it must not be in
  // reset at that edge: the top's rst_q for the ingress, and the resequencer's
  // own reset register for the completion ports.
  always @(posedge clk) begin
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      ingress_transfers++;
      if (dut.rst_q !== 1'b1) begin
        $display("port_reset: %0t: ingress transfer while the ingress is in reset", $time);
        errors++;
      end
    end
    if ((cpl_valid & cpl_ready) != '0) begin
      completion_transfers++;
      if (dut.u_reseq.reset_q !== 1'b0 || dut.rst_q !== 1'b1) begin
        $display("port_reset: %0t: completion transfer while the resequencer is in reset", $time);
        errors++;
      end
    end
  end

  // Completions for numbers never issued are offered on every core in every
  // cycle, so each one is taken and discarded as soon as a port is ready.
  always @(negedge clk) begin
    cpl_valid <= $urandom;
    for (int core = 0; core < 16; core++) begin
      cpl_data[68*core +: 68] <= {$urandom, $urandom, $urandom} & {68{1'b1}};
    end
    in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // rst_n changes only on common edges, so on axi_clk edges.
  task automatic reset_for(input int cycles);
    @(posedge axi_clk);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    @(posedge axi_clk);
    rst_n <= 1'b1;
  endtask

  initial begin
    reset_for(16);
    axi_rst_n <= 1'b1;
    in_valid <= 1'b1;

    // The reset is asserted at several distances from the end of the sweep,
    // so that it meets the ports both ready and busy.
    for (int round = 0; round < 6; round++) begin
      repeat (300 + 7 * round) @(posedge clk);
      reset_for(2 + round);
    end
    repeat (400) @(posedge clk);

    if (errors == 0 && ingress_transfers > 100 && completion_transfers > 100) begin
      $display("port_reset: PASS, %0d ingress and %0d completion transfers, none into logic in reset",
               ingress_transfers, completion_transfers);
      $finish;
    end
    $display("port_reset: FAIL, %0d errors, %0d ingress and %0d completion transfers",
             errors, ingress_transfers, completion_transfers);
    $fatal(1);
  end

endmodule
