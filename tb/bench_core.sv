`timescale 1ns/1ps

module bench_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  core_id,
  input  logic [1:0]  ready_mode,     // 0 always ready, 1 random, 2 held low
  input  logic        cpl_hold,
  input  logic        in_order,       // completions in dispatch order, each delay_max cycles after it
  input  int          delay_max,
  input  logic        disp_valid,
  output logic        disp_ready,
  input  logic [63:0] disp_data,
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [67:0] cpl_data,
  input  logic        inject_valid,
  input  logic [67:0] inject_word,
  output int          held
);

  typedef struct {
    logic [67:0] word;
    longint      due;
    bit          forced;   // injected, presented even while completions are held
  } job_t;

  job_t jobs[$];
  longint now = 0;
  bit presenting = 1'b0;

  initial begin
    disp_ready = 1'b0;
    cpl_valid = 1'b0;
    cpl_data = '0;
    held = 0;
  end

  function automatic logic [3:0] verdict_of(input logic [63:0] word);
    return word[3:0] ^ word[41:38] ^ word[57:54] ^ core_id;
  endfunction

  // SAMPLE
  always @(posedge clk) begin
    now++;
    if (!rst_n) begin
      jobs.delete();
      presenting = 1'b0;
    end
    else begin
      if (cpl_valid && cpl_ready) begin
        presenting = 1'b0;
      end
      if (disp_valid && disp_ready) begin
        jobs.push_back('{word: {verdict_of(disp_data), disp_data},
                         due: in_order ? now + longint'(delay_max) : now + longint'($urandom_range(delay_max)) + 1,
                         forced: 1'b0});
      end
      if (inject_valid) begin
        jobs.push_front('{word: inject_word, due: now, forced: 1'b1});
      end
    end
    held = jobs.size() + int'(presenting);
  end

  // DRIVE
  always @(negedge clk) begin
    if (!rst_n) begin
      disp_ready = 1'b0;
      cpl_valid = 1'b0;
    end
    else begin
      case (ready_mode)
        2'd0: disp_ready = 1'b1;
        2'd1: disp_ready = $urandom_range(99) < 70;
        default: disp_ready = 1'b0;
      endcase

      if (!presenting) begin
        automatic int due[$];
        for (int i = 0; i < jobs.size(); i++) begin
          if (jobs[i].due <= now && (jobs[i].forced || !cpl_hold)) begin
            due.push_back(i);
          end
        end
        if (due.size() > 0) begin
          automatic int pick = in_order ? due[0] : due[$urandom_range(due.size() - 1)];
          cpl_data = jobs[pick].word;
          jobs.delete(pick);
          presenting = 1'b1;
        end
      end
      cpl_valid = presenting;
    end
  end

endmodule
