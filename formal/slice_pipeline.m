-- SIZES
const
  WAYS       : 2;
  FLOWS      : 2;
  CORES      : 2;
  WBUF       : 6;
  ROWS       : 4;      -- age rows swept, row 0 holds the modelled set
  STAMP_MOD  : 4;      -- two-bit stamps
  TIMEOUT    : 1;
  WAIT_LIMIT : 4;
  EXPIRY_ROOM : 4;     -- free entries an expiry needs beyond the lookups in flight
  LATE_EXPIRY_ROOM : 3;
  EARLY_WAIT : 2;      -- a row needs only the late room after this wait
  STARVED_RUN : 2;     -- urgent free count after this many deciding edges in a row
  URGENT_FREE : 3;     -- free entries for an urgent row or a starved slice
  SUSTAINED  : false;  -- the top sends a lookup whenever slice_busy is low

type
  way_t   : 0..WAYS-1;
  flow_t  : scalarset(FLOWS);
  core_t  : 0..CORES-1;
  row_t   : 0..ROWS-1;
  stamp_t : 0..STAMP_MOD-1;
  choice_t : 0..CORES;  -- core chosen for an install, CORES for none below threshold
  idle_t  : 0..TIMEOUT+1;

  word_t : record
    valid : boolean;
    flow  : flow_t;
    core  : core_t;
  end;

  field_t : record
    valid : boolean;
    stamp : stamp_t;
  end;

  stage_t : record
    valid : boolean;
    flow  : flow_t;
  end;

  compare_t : record
    valid     : boolean;
    flow      : flow_t;
    hit       : boolean;
    hit_way   : way_t;
    hit_core  : core_t;
    taken     : array [way_t] of boolean;
    same_flow : boolean;
    same_set  : boolean;
  end;

  entry_t : record
    install : boolean;   -- else an expiry
    latest  : boolean;
    way     : way_t;
    flow    : flow_t;
    core    : core_t;
  end;

  owner_t : record
    valid : boolean;
    flow  : flow_t;
    core  : core_t;
    idle  : idle_t;      -- ticks since the last hit or install, saturating
  end;

var
  -- PIPELINE
  in_stage   : stage_t;                    -- E2
  read_stage : stage_t;                    -- E3
  read_data  : array [way_t] of word_t;    -- way macro outputs
  ecc_stage  : stage_t;                    -- E4
  ecc_data   : array [way_t] of word_t;
  cmp_stage  : compare_t;                  -- E5

  -- DECIDE
  last_touch   : boolean;
  last_install : boolean;
  last_expiry  : boolean;
  last_way     : way_t;
  last_core    : core_t;

  -- WRITE BUFFER
  -- Entries are kept oldest first. The RTL's circular pointers add nothing
  -- but a rotation.
  entries      : array [0..WBUF-1] of entry_t;
  count        : 0..WBUF;
  write_active : boolean;   -- entry at position written is at the macro this cycle
  written      : boolean;   -- entry 0 leaves at the next edge

  -- TABLE
  ways : array [way_t] of word_t;
  age  : array [way_t] of field_t;

  -- SCANNER
  age_read     : array [way_t] of field_t;   -- age read data, row 0 only
  held_valid   : boolean;
  held_row     : row_t;
  held_touched : array [way_t] of boolean;
  pending_row  : row_t;
  pending      : array [way_t] of boolean;
  wait_count   : 0..WAIT_LIMIT;
  lookup_run   : 0..STARVED_RUN;

  slice_busy : boolean;

  -- GHOST
  owner : array [way_t] of owner_t;

-- HELPERS
-- The tick count is held at zero and a tick moves every stored stamp back
-- instead. Ages are unchanged and the count drops out of the state.
function age_of(stamp : stamp_t) : stamp_t;
begin
  return (STAMP_MOD - stamp) % STAMP_MOD;
end;

function free_count() : 0..WBUF;
begin
  return WBUF - count;
end;

-- Newest word of a way: the youngest buffer entry, else the macro.
function effective(w : way_t) : word_t;
var
  word : word_t;
begin
  word := ways[w];
  for i : 0..WBUF-1 do
    if i < count & entries[i].way = w then
      if entries[i].install then
        word.valid := true;
        word.flow := entries[i].flow;
        word.core := entries[i].core;
      else
        word.valid := false;
        undefine word.flow;
        undefine word.core;
      endif;
    endif;
  end;
  return word;
end;

function agrees(w : way_t) : boolean;
var
  word : word_t;
begin
  word := effective(w);
  if word.valid != owner[w].valid then
    return false;
  endif;
  return !word.valid | (word.flow = owner[w].flow & word.core = owner[w].core);
end;

function present(k : flow_t) : boolean;
begin
  return exists w : way_t do owner[w].valid & owner[w].flow = k end;
end;

procedure clear_word(var word : word_t);
begin
  word.valid := false;
  undefine word.flow;
  undefine word.core;
end;

procedure clear_field(var field : field_t);
begin
  field.valid := false;
  undefine field.stamp;
end;

procedure clear_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.flow;
end;

-- CLOCK EDGE
procedure clock(send : boolean; key : flow_t; tick : boolean; choice : choice_t);
var
  newest_valid  : boolean;
  visible       : array [0..WBUF-1] of boolean;
  seen          : 0..WBUF;
  view_taken    : array [way_t] of boolean;
  view_free     : array [way_t] of boolean;
  view_hit      : array [way_t] of boolean;
  view_core     : array [way_t] of core_t;

  candidates    : array [way_t] of boolean;
  any_candidate : boolean;
  pick          : way_t;
  expiry_valid  : boolean;
  remaining     : boolean;
  advance       : boolean;
  next_row      : row_t;
  expired       : array [way_t] of boolean;
  held_kill     : array [way_t] of boolean;

  merged_taken  : array [way_t] of boolean;
  merged_hit    : array [way_t] of boolean;
  merged_core   : array [way_t] of core_t;
  next_cmp      : compare_t;

  bypass        : boolean;
  hit           : boolean;
  hit_way       : way_t;
  hit_core      : core_t;
  taken         : array [way_t] of boolean;
  full          : boolean;
  install_way   : way_t;
  core_found    : boolean;
  core_pick     : core_t;
  install       : boolean;

  deciding      : boolean;
  decide_flow   : flow_t;
  superseded    : array [0..WBUF-1] of boolean;
  in_flight     : 0..4;
  next_busy     : boolean;
  drain_take    : boolean;
  write_index   : 0..1;
  old_age       : array [way_t] of field_t;
begin
  -- BUFFER VIEW FOR E4
  -- An entry pushed at the last edge hides older entries of its way until
  -- their latest bits clear at this edge.
  newest_valid := last_install | last_expiry;
  for i : 0..WBUF-1 do
    superseded[i] := i < count & newest_valid & i != count - 1 & entries[i].way = last_way;
    visible[i] := i < count & entries[i].latest & !superseded[i];
  end;
  for w : way_t do
    seen := 0;
    view_taken[w] := false;
    view_free[w] := false;
    view_hit[w] := false;
    undefine view_core[w];
    for i : 0..WBUF-1 do
      if visible[i] & entries[i].way = w then
        seen := seen + 1;
        if entries[i].install then
          view_taken[w] := true;
          if ecc_stage.valid then
            if entries[i].flow = ecc_stage.flow then
              view_hit[w] := true;
              view_core[w] := entries[i].core;
            endif;
          endif;
        else
          view_free[w] := true;
        endif;
      endif;
    end;
    assert seen <= 1 "two visible buffer entries for one way";
  end;

  -- SCANNER
  any_candidate := false;
  undefine pick;
  for w : way_t do
    candidates[w] := pending[w] & !(pending_row = 0 & last_touch & last_way = w);
    if candidates[w] & !any_candidate then
      any_candidate := true;
      pick := w;
    endif;
  end;
  -- Room beyond the lookups in flight, less once the row is late, and a
  -- fixed free count for an urgent row or a slice starved of drain cycles.
  in_flight := (in_stage.valid ? 1 : 0) + (read_stage.valid ? 1 : 0)
               + (ecc_stage.valid ? 1 : 0) + (cmp_stage.valid ? 1 : 0);
  if lookup_run = STARVED_RUN | wait_count = WAIT_LIMIT then
    expiry_valid := any_candidate & !cmp_stage.valid & free_count() >= URGENT_FREE;
  else
    expiry_valid := any_candidate & !cmp_stage.valid
                    & free_count() >= in_flight + (wait_count >= EARLY_WAIT ? LATE_EXPIRY_ROOM : EXPIRY_ROOM);
  endif;
  remaining := exists w : way_t do candidates[w] & !(expiry_valid & w = pick) end;
  next_row := (held_row + 1) % ROWS;
  -- A row is not read at an edge that writes a stamp to it.
  advance := !remaining & !(next_row = 0 & last_touch);
  for w : way_t do
    held_kill[w] := held_row = 0 & last_touch & last_way = w;
    if held_valid & held_row = 0 then
      expired[w] := age_read[w].valid & age_of(age_read[w].stamp) > TIMEOUT;
    else
      expired[w] := false;
    endif;
  end;

  -- E5 CMP
  -- Newest first: the expiry pushed at this edge, the buffer, the macro word.
  next_cmp.valid := ecc_stage.valid;
  if ecc_stage.valid then
    next_cmp.flow := ecc_stage.flow;
    next_cmp.hit := false;
    undefine next_cmp.hit_way;
    undefine next_cmp.hit_core;
    for w : way_t do
      if expiry_valid & pick = w then
        merged_taken[w] := false;
        merged_hit[w] := false;
      elsif view_taken[w] | view_free[w] then
        merged_taken[w] := view_taken[w];
        merged_hit[w] := view_hit[w];
        if view_hit[w] then
          merged_core[w] := view_core[w];
        endif;
      else
        merged_taken[w] := ecc_data[w].valid;
        merged_hit[w] := ecc_data[w].valid & ecc_data[w].flow = ecc_stage.flow;
        if merged_hit[w] then
          merged_core[w] := ecc_data[w].core;
        endif;
      endif;
      next_cmp.taken[w] := merged_taken[w];
      if merged_hit[w] & !next_cmp.hit then
        next_cmp.hit := true;
        next_cmp.hit_way := w;
        next_cmp.hit_core := merged_core[w];
      endif;
    end;
    next_cmp.same_set := cmp_stage.valid;
    next_cmp.same_flow := cmp_stage.valid & cmp_stage.flow = ecc_stage.flow;
  else
    undefine next_cmp;
    next_cmp.valid := false;
  endif;

  -- E6 DECIDE
  deciding := cmp_stage.valid;
  if cmp_stage.valid then
    decide_flow := cmp_stage.flow;
  endif;
  install := false;
  hit := false;
  undefine install_way;
  undefine core_pick;
  if cmp_stage.valid then
    bypass := cmp_stage.same_flow & last_install;
    hit := cmp_stage.hit | bypass;
    if bypass then
      hit_way := last_way;
      hit_core := last_core;
    elsif cmp_stage.hit then
      hit_way := cmp_stage.hit_way;
      hit_core := cmp_stage.hit_core;
    endif;

    full := true;
    for w : way_t do
      taken[w] := cmp_stage.taken[w] | (cmp_stage.same_set & last_install & last_way = w);
      if !taken[w] & full then
        full := false;
        install_way := w;
      endif;
    end;

    core_found := choice != CORES;
    if core_found then
      core_pick := choice;
    endif;

    install := !hit & !full & core_found;

    -- ownership
    if hit then
      assert owner[hit_way].valid & owner[hit_way].flow = cmp_stage.flow
        "hit on a way that does not hold the flow";
      assert owner[hit_way].core = hit_core "hit returned another core";
    else
      assert !present(cmp_stage.flow) "lookup of a valid flow missed";
      assert !full | forall w : way_t do owner[w].valid end "set full with a free way";
      if install then
        assert !owner[install_way].valid "install over a valid flow";
      endif;
    endif;
  endif;

  -- EXPIRY PUSH
  if expiry_valid then
    assert owner[pick].valid "expiry of a free way";
    assert owner[pick].idle > TIMEOUT "expiry of a flow that is not idle";
  endif;

  -- GHOST UPDATE
  for w : way_t do
    if owner[w].valid & tick & owner[w].idle <= TIMEOUT then
      owner[w].idle := owner[w].idle + 1;
    endif;
  end;
  if cmp_stage.valid & hit then
    owner[hit_way].idle := 0;
  endif;
  if install then
    owner[install_way].valid := true;
    owner[install_way].flow := cmp_stage.flow;
    owner[install_way].core := core_pick;
    owner[install_way].idle := 0;
  endif;
  if expiry_valid then
    undefine owner[pick];
    owner[pick].valid := false;
  endif;

  -- SLICE_BUSY AND DRAIN
  -- Both see the registered count and wait, before this edge's updates.
  next_busy := free_count() <= in_flight + 1 | wait_count = WAIT_LIMIT;
  drain_take := count > (written ? 1 : 0) + (write_active ? 1 : 0) & !send;

  -- AGE MACRO
  -- A read of the row written at the same edge has no defined data.
  if advance & next_row = 0 then
    assert !(last_touch | last_expiry) "age row read at the edge that writes it";
  endif;
  old_age := age;
  if last_touch then
    age[last_way].valid := true;
    age[last_way].stamp := 0;
  elsif last_expiry then
    clear_field(age[last_way]);
  endif;

  -- SCANNER STATE
  if advance then
    for w : way_t do
      pending[w] := expired[w] & !held_touched[w] & !held_kill[w];
      held_touched[w] := false;
    end;
    pending_row := held_row;
    held_valid := true;
    held_row := next_row;
    if next_row = 0 then
      age_read := old_age;
    else
      for w : way_t do
        clear_field(age_read[w]);
      end;
    endif;
    wait_count := 0;
  else
    for w : way_t do
      held_touched[w] := held_touched[w] | held_kill[w];
      pending[w] := candidates[w] & !(expiry_valid & w = pick);
    end;
    if wait_count < WAIT_LIMIT then
      wait_count := wait_count + 1;
    endif;
  endif;
  if !deciding then
    lookup_run := 0;
  elsif lookup_run < STARVED_RUN then
    lookup_run := lookup_run + 1;
  endif;
  if held_row != 0 then
    for w : way_t do
      held_touched[w] := false;
    end;
  endif;
  if forall w : way_t do !pending[w] end then
    undefine pending_row;
  endif;

  -- WAY MACROS
  -- A drained entry reaches its macro one edge after the drain, and stays
  -- in the buffer for one more edge.
  write_index := written ? 1 : 0;
  if write_active then
    assert !in_stage.valid "way macro read and written in one cycle";
    if entries[write_index].install then
      ways[entries[write_index].way].valid := true;
      ways[entries[write_index].way].flow := entries[write_index].flow;
      ways[entries[write_index].way].core := entries[write_index].core;
    else
      clear_word(ways[entries[write_index].way]);
    endif;
  endif;

  -- PIPELINE REGISTERS
  if read_stage.valid then
    ecc_data := read_data;
  else
    for w : way_t do
      clear_word(ecc_data[w]);
    end;
  endif;
  if in_stage.valid then
    read_data := ways;
  else
    for w : way_t do
      clear_word(read_data[w]);
    end;
  endif;
  ecc_stage := read_stage;
  read_stage := in_stage;
  in_stage.valid := send;
  if send then
    in_stage.flow := key;
  else
    undefine in_stage.flow;
  endif;
  cmp_stage := next_cmp;

  -- LAST DECISION
  last_touch := deciding & (hit | install);
  last_install := install;
  last_expiry := expiry_valid;
  if deciding & hit then
    last_way := hit_way;
  elsif install then
    last_way := install_way;
  elsif expiry_valid then
    last_way := pick;
  else
    undefine last_way;
  endif;
  if install then
    last_core := core_pick;
  else
    undefine last_core;
  endif;

  -- WRITE BUFFER STATE
  for i : 0..WBUF-1 do
    if superseded[i] then
      entries[i].latest := false;
    endif;
  end;
  if install | expiry_valid then
    assert count < WBUF "write buffer overflow";
    entries[count].install := install;
    entries[count].latest := true;
    if install then
      entries[count].way := install_way;
      entries[count].flow := decide_flow;
      entries[count].core := core_pick;
    else
      entries[count].way := pick;
      undefine entries[count].flow;
      undefine entries[count].core;
    endif;
    count := count + 1;
  endif;
  if written then
    for i : 0..WBUF-2 do
      entries[i] := entries[i+1];
    end;
    undefine entries[WBUF-1];
    count := count - 1;
  endif;
  written := write_active;
  write_active := drain_take;

  -- TICKS
  if tick then
    for w : way_t do
      if age[w].valid then
        age[w].stamp := (age[w].stamp + STAMP_MOD - 1) % STAMP_MOD;
      endif;
      if age_read[w].valid then
        age_read[w].stamp := (age_read[w].stamp + STAMP_MOD - 1) % STAMP_MOD;
      endif;
    end;
  endif;

  slice_busy := next_busy;
end;

startstate "after the reset sweep"
begin
  clear_stage(in_stage);
  clear_stage(read_stage);
  clear_stage(ecc_stage);
  undefine cmp_stage;
  cmp_stage.valid := false;
  for w : way_t do
    clear_word(read_data[w]);
    clear_word(ecc_data[w]);
    clear_word(ways[w]);
    clear_field(age[w]);
    clear_field(age_read[w]);
    held_touched[w] := false;
    pending[w] := false;
    undefine owner[w];
    owner[w].valid := false;
  end;

  last_touch := false;
  last_install := false;
  last_expiry := false;
  undefine last_way;
  undefine last_core;

  undefine entries;
  count := 0;
  write_active := false;
  written := false;

  held_valid := false;
  held_row := ROWS - 1;
  undefine pending_row;
  wait_count := 0;
  lookup_run := 0;

  slice_busy := false;
end;

-- INPUTS
-- The core choice only matters to a lookup in decide without a hit.
function choice_used(choice : choice_t) : boolean;
begin
  return choice = 0 | (cmp_stage.valid & !cmp_stage.hit);
end;

ruleset tick : boolean; choice : choice_t do
  ruleset key : flow_t do
    rule "lookup"
      !slice_busy & choice_used(choice)
    ==>
    begin
      clock(true, key, tick, choice);
    end;
  end;

  rule "no lookup"
    (slice_busy | !SUSTAINED) & choice_used(choice)
  ==>
  var
    none : flow_t;
  begin
    undefine none;
    clock(false, none, tick, choice);
  end;
end;

-- PROPERTIES
invariant "table holds the owned flows"
  forall w : way_t do agrees(w) end;

invariant "a flow is valid in one way at most"
  forall w : way_t do
    forall v : way_t do
      (w != v & owner[w].valid & owner[v].valid) -> owner[w].flow != owner[v].flow
    end
  end;

invariant "age rows match the table"
  forall w : way_t do
    ((last_touch | last_expiry) & last_way = w)
    | (age[w].valid = owner[w].valid
       & ((owner[w].valid & owner[w].idle <= TIMEOUT)
          -> age_of(age[w].stamp) = owner[w].idle))
  end;

liveness "slice_busy falls"
  !slice_busy;

liveness "write buffer empties"
  count = 0;
