// Age scanner that finds idle ways and queues their expiries.
module slice_scanner
  import fdr_pkg::*;
#(
  parameter int WAIT_LIMIT = 64
) (
  input  logic                          clk,
  input  logic                          clear,

  input  logic [STAMP_BITS-1:0]         tick_count,
  input  logic [STAMP_BITS-1:0]         cfg_timeout,

  // age macro read port
  output logic                          read_enable,
  output logic [SET_BITS-2:0]           read_row,
  input  logic [63:0]                   read_data,

  // hit or install decided at the last edge
  input  logic                          touch_valid,
  input  logic [SET_BITS-1:0]           touch_set,
  input  logic [WAYS-1:0]               touch_way,

  input  logic                          lookup_deciding,   // cmp stage valid
  input  logic [2:0]                    lookups_in_flight, // own lookups in E2 to E5
  input  logic [$clog2(WBUF_ENTRIES):0] free_count,

  output logic                          expiry_valid,
  output logic [SET_BITS-1:0]           expiry_set,
  output logic [WAYS-1:0]               expiry_way,
  output logic                          urgent
);

  localparam int FIELDS = 2 * WAYS;
  localparam int ROW_BITS = SET_BITS - 1;
  localparam int WAIT_BITS = $clog2(WAIT_LIMIT + 1);
  localparam int FIELD_BITS = $clog2(FIELDS);

  // READ STAGE
  logic                held_valid;      // read_data holds held_row
  logic [ROW_BITS-1:0] held_row;
  logic [FIELDS-1:0]   held_touched;

  // PENDING STAGE
  logic [ROW_BITS-1:0] pending_row;
  logic [FIELDS-1:0]   pending;
  logic [WAIT_BITS-1:0] wait_count;

  logic [ROW_BITS-1:0] next_row;
  logic [FIELDS-1:0]   held_kill;
  logic [FIELDS-1:0]   next_kill;
  logic [FIELDS-1:0]   pending_kill;
  logic [FIELDS-1:0]   expired;
  logic [FIELDS-1:0]   candidates;
  logic [FIELDS-1:0]   pick;
  logic [FIELD_BITS-1:0] pick_field;
  logic [FIELDS-1:0]   remaining;
  logic                collision;
  logic                advance;

  // TOUCHED FIELDS
  // A hit or install after the row read is not in the read data, so its
  // field is masked from the read edge on.
  function automatic logic [FIELDS-1:0] touched_fields(logic [ROW_BITS-1:0] row);
    touched_fields = '0;
    if (touch_valid && touch_set[SET_BITS-1:1] == row) begin
      touched_fields = touch_set[0] ? {touch_way, {WAYS{1'b0}}} : {{WAYS{1'b0}}, touch_way};
    end
  endfunction

  assign next_row = held_row + 1'b1;

  always_comb begin
    held_kill = touched_fields(held_row);
    next_kill = touched_fields(next_row);
    pending_kill = touched_fields(pending_row);
  end

  // AGE CHECK
  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      logic                  field_valid;
      logic [STAMP_BITS-1:0] stamp;
      logic [STAMP_BITS-1:0] age;
      field_valid = read_data[f * AGE_FIELD_BITS + STAMP_BITS];
      stamp = read_data[f * AGE_FIELD_BITS +: STAMP_BITS];
      age = tick_count - stamp;
      expired[f] = field_valid && age > cfg_timeout;
    end
  end

  // EXPIRY PICK
  assign candidates = pending & ~pending_kill;

  always_comb begin
    pick = '0;
    pick_field = '0;
    for (int f = FIELDS - 1; f >= 0; f--) begin
      if (candidates[f]) begin
        pick = FIELDS'(1) << f;
        pick_field = FIELD_BITS'(f);
      end
    end
  end

  // Enqueue only when no lookup decides at the same edge, so that the
  // expiry is the single newest entry and no hit can race it there.
  // An expiry needs room beyond the lookups in flight, so that the entries
  // held or promised stay at 8 or fewer (16 once the row has waited), and a
  // burst of installs has the rest of the buffer. A slice with a lookup
  // deciding at each of the last STARVED_RUN edges drains only in its own
  // pauses, so it and an urgent row push at 8 free entries, which the sweep
  // bound counts on.
  localparam int COUNT_BITS = $clog2(WBUF_ENTRIES) + 1;
  localparam int ROOM_BITS = COUNT_BITS + 1;
  localparam int EXPIRY_ROOM = WBUF_ENTRIES - 8;
  localparam int LATE_EXPIRY_ROOM = WBUF_ENTRIES - 16;
  localparam int STARVED_EXPIRY_FREE = 8;
  localparam int EARLY_WAIT = 16;
  localparam int STARVED_RUN = 16;
  localparam int RUN_BITS = $clog2(STARVED_RUN + 1);

  logic [RUN_BITS-1:0] lookup_run;      // edges in a row with a lookup deciding
  logic                late;
  logic                starved;
  logic                expiry_room;

  always_ff @(posedge clk) begin
    if (clear || !lookup_deciding) begin
      lookup_run <= '0;
    end else if (lookup_run != RUN_BITS'(STARVED_RUN)) begin
      lookup_run <= lookup_run + 1'b1;
    end
  end

  assign late = wait_count >= WAIT_BITS'(EARLY_WAIT);
  assign starved = lookup_run == RUN_BITS'(STARVED_RUN);
  assign expiry_room = starved || urgent ? free_count >= COUNT_BITS'(STARVED_EXPIRY_FREE)
                                         : ROOM_BITS'(free_count) >= ROOM_BITS'(lookups_in_flight)
                                                                     + ROOM_BITS'(late ? LATE_EXPIRY_ROOM : EXPIRY_ROOM);
  assign expiry_valid = !clear
                        && candidates != '0
                        && !lookup_deciding
                        && expiry_room;
  assign expiry_set = {pending_row, pick_field >= FIELD_BITS'(WAYS)};
  assign expiry_way = pick[FIELDS-1:WAYS] | pick[WAYS-1:0];

  // The macro does not define the read data of a row written at the same
  // edge, so the read waits while a hit or install stamp is due for it.
  // Expiries clear fields of the pending row, never of the row read.
  assign collision = next_kill != '0;
  assign remaining = candidates & ~(expiry_valid ? pick : '0);
  assign advance = !clear && remaining == '0 && !collision;

  assign read_enable = advance;
  assign read_row = next_row;

  // ROW STATE
  always_ff @(posedge clk) begin
    if (clear) begin
      held_valid <= 1'b0;
      held_row <= '1;
      held_touched <= '0;
      pending_row <= '0;
      pending <= '0;
      wait_count <= '0;
    end else if (advance) begin
      held_valid <= 1'b1;
      held_row <= next_row;
      held_touched <= '0;
      pending_row <= held_row;
      pending <= held_valid ? expired & ~held_touched & ~held_kill : '0;
      wait_count <= '0;
    end else begin
      held_touched <= held_touched | held_kill;
      pending <= remaining;
      if (wait_count != WAIT_BITS'(WAIT_LIMIT)) begin
        wait_count <= wait_count + 1'b1;
      end
    end
  end

  assign urgent = wait_count == WAIT_BITS'(WAIT_LIMIT);

`ifndef SYNTHESIS
  // CHECKS
  // Two visits are at most WAIT_LIMIT + 11 + 2 x WAYS cycles apart, which is
  // what the timeout rule assumes.
  int since_visit = 0;

  always_ff @(posedge clk) begin
    since_visit <= clear || advance ? 0 : since_visit + 1;
    if (since_visit >= WAIT_LIMIT + 11 + 2 * WAYS) begin
      $error("no scanner visit for %0d cycles", since_visit);
    end
  end
`endif

endmodule
