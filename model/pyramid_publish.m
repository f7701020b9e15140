const
  FINE_COUNT: 8;
  FINE_PER_LEVEL1: 2;
  FINE_PER_LEVEL2: 4;
  LEVEL1_COUNT: FINE_COUNT / FINE_PER_LEVEL1;
  LEVEL2_COUNT: FINE_COUNT / FINE_PER_LEVEL2;
  FIFO_DEPTH: 5;
  PUBLISH_AFTER_WRITE: true;
  RESERVE_SLOT: true;
  END_WAITS_FOR_READS: true;

type
  position_t: 0..FINE_COUNT;
  fine_t: 0..FINE_COUNT-1;
  level1_t: 0..LEVEL1_COUNT-1;
  level2_t: 0..LEVEL2_COUNT-1;
  level_t: 0..3;
  index_t: 0..FINE_COUNT-1;
  limit_t: 1..3;
  macro_t: enum { FINE_LO, FINE_HI, COARSE };
  slot_t: 0..FIFO_DEPTH-1;
  fill_t: 0..FIFO_DEPTH;

  access_t: record
    valid: boolean;
    level: level_t;
    index: index_t;
  end;

  entry_t: record
    level: level_t;
    index: index_t;
    complete: boolean;
  end;

  stage_t: record
    valid: boolean;
    entry: entry_t;
  end;

var
  -- pyramid writer
  received: position_t;
  fine_write: access_t;
  coarse_write: access_t;
  level2_waiting: boolean;
  level2_index: level2_t;

  -- published counts
  published_fine: 0..FINE_COUNT;
  published_level1: 0..LEVEL1_COUNT;
  published_level2: 0..LEVEL2_COUNT;

  -- what the macros hold for the current record
  fine_written: array [fine_t] of boolean;
  level1_written: array [level1_t] of boolean;
  level2_written: array [level2_t] of boolean;

  -- readout command and snapshot
  active: boolean;
  ending: boolean;
  snapshot_fine: 0..FINE_COUNT;
  snapshot_level1: 0..LEVEL1_COUNT;
  snapshot_level2: 0..LEVEL2_COUNT;
  extent: position_t;
  limit: limit_t;

  -- mapper and reducer positions in fine blocks
  issue_position: position_t;
  reduce_position: position_t;

  -- bank read pipeline and entry fifo
  read_address: access_t;
  read_output: stage_t;
  read_capture: stage_t;
  fifo: array [slot_t] of entry_t;
  fifo_count: fill_t;

  -- the abort is taken once so that liveness cannot be met by aborting.
  -- every state after it is also reached without it.
  aborts_left: 0..1;

function block_size(level: level_t): position_t;
begin
  if level = 3 then
    return FINE_PER_LEVEL2;
  elsif level = 2 then
    return FINE_PER_LEVEL1;
  else
    return 1;
  end;
end;

function macro_of(level: level_t; index: index_t): macro_t;
begin
  if level >= 2 then
    return COARSE;
  elsif index < FINE_COUNT / 2 then
    return FINE_LO;
  else
    return FINE_HI;
  end;
end;

-- level of the item that starts at a position, 0 for raw words
function item_level(position: position_t): level_t;
begin
  if limit >= 3 & position % FINE_PER_LEVEL2 = 0
     & position + FINE_PER_LEVEL2 <= extent
     & snapshot_level2 > position / FINE_PER_LEVEL2 then
    return 3;
  elsif limit >= 2 & position % FINE_PER_LEVEL1 = 0
     & position + FINE_PER_LEVEL1 <= extent
     & snapshot_level1 > position / FINE_PER_LEVEL1 then
    return 2;
  elsif snapshot_fine > position then
    return 1;
  else
    return 0;
  end;
end;

function block_written(level: level_t; index: index_t): boolean;
begin
  if level = 3 then
    return level2_written[index];
  elsif level = 2 then
    return level1_written[index];
  else
    return fine_written[index];
  end;
end;

function in_flight(): 0..3;
var
  count: 0..3;
begin
  count := 0;
  if read_address.valid then count := count + 1; end;
  if read_output.valid then count := count + 1; end;
  if read_capture.valid then count := count + 1; end;
  return count;
end;

procedure clear_access(var access: access_t);
begin
  access.valid := false;
  undefine access.level;
  undefine access.index;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.entry;
end;

procedure clear_readout();
begin
  active := false;
  ending := false;
  undefine snapshot_fine;
  undefine snapshot_level1;
  undefine snapshot_level2;
  undefine extent;
  undefine limit;
  undefine issue_position;
  undefine reduce_position;
end;

startstate
begin
  received := 0;
  clear_access(fine_write);
  clear_access(coarse_write);
  level2_waiting := false;
  undefine level2_index;
  published_fine := 0;
  published_level1 := 0;
  published_level2 := 0;
  for fine: fine_t do
    fine_written[fine] := false;
  end;
  for block: level1_t do
    level1_written[block] := false;
  end;
  for block: level2_t do
    level2_written[block] := false;
  end;
  clear_readout();
  clear_access(read_address);
  clear_stage(read_output);
  clear_stage(read_capture);
  undefine fifo;
  fifo_count := 0;
  aborts_left := 1;
end;

-- one rule per clk_core edge. its inputs are an entry popped from the entry
-- fifo, output fifo room, whether the reducer can take an item (it waits for
-- raw words and extra boundary passes), a command with its level limit and
-- an abort.
ruleset entry_in: boolean; room: boolean; take: boolean; go: boolean;
        abort: boolean; limit_in: limit_t do
rule "clock edge"
  (!entry_in | received < FINE_COUNT)
  & (!room | (active & !ending))
  & (!take | (active & !ending))
  & (!go | !active)
  & (go | limit_in = 1)
  & (!abort | (active & !ending & aborts_left > 0))
==>
var
  zoom_en: boolean;
  load_fine: boolean;
  load_level1: boolean;
  load_level2: boolean;
  completes_level2: boolean;
  issue: boolean;
  issue_level: level_t;
  issue_index: index_t;
  ready: boolean;
  slot_free: boolean;
  reduce: boolean;
  reduce_level: level_t;
  pop: boolean;
  head: entry_t;
  readout_ends: boolean;
  counts: array [0..3] of position_t;
begin
  zoom_en := active & (room | ending);

  -- the snapshot takes the counts as they stand before this edge
  counts[0] := received;
  counts[1] := published_fine;
  counts[2] := published_level1;
  counts[3] := published_level2;

  -- writes loaded into the macro address flops at this edge
  load_fine := entry_in;
  load_level1 := entry_in & received % FINE_PER_LEVEL1 = FINE_PER_LEVEL1 - 1;
  completes_level2 := entry_in
                      & received % FINE_PER_LEVEL2 = FINE_PER_LEVEL2 - 1;
  load_level2 := level2_waiting & !load_level1;

  -- mapper issue
  issue := false;
  issue_level := 0;
  undefine issue_index;
  if active & !ending & zoom_en & issue_position < extent then
    issue_level := item_level(issue_position);
    if issue_level = 0 then
      issue := true;
    else
      issue_index := issue_position / block_size(issue_level);
      if macro_of(issue_level, issue_index) = COARSE then
        ready := !(load_level1 | load_level2);
      else
        ready := !(load_fine
                   & macro_of(1, received) = macro_of(issue_level, issue_index));
      end;
      if RESERVE_SLOT then
        slot_free := fifo_count + in_flight() < FIFO_DEPTH;
      else
        slot_free := fifo_count < FIFO_DEPTH;
      end;
      issue := ready & slot_free;
    end;
  end;

  -- reducer takes the next item in sample order, or drains while ending
  reduce := false;
  pop := false;
  undefine reduce_level;
  if active & zoom_en & ending then
    pop := fifo_count > 0;
  elsif active & zoom_en & take & reduce_position < issue_position then
    reduce_level := item_level(reduce_position);
    if reduce_level = 0 then
      reduce := true;
    elsif fifo_count > 0 then
      head := fifo[0];
      assert head.level = reduce_level
             & head.index = reduce_position / block_size(reduce_level)
             "pyramid entry out of order, lost or duplicated";
      assert head.complete "pyramid block read before it was fully written";
      reduce := true;
      pop := true;
    end;
  end;

  if END_WAITS_FOR_READS then
    readout_ends := active & fifo_count = 0 & in_flight() = 0
                    & (ending | reduce_position = extent);
  else
    readout_ends := active & (ending | reduce_position = extent);
  end;

  -- macro writes performed at this edge
  if fine_write.valid then
    fine_written[fine_write.index] := true;
    if PUBLISH_AFTER_WRITE then
      published_fine := fine_write.index + 1;
    end;
  end;
  if coarse_write.valid then
    if coarse_write.level = 2 then
      level1_written[coarse_write.index] := true;
      if PUBLISH_AFTER_WRITE then
        published_level1 := coarse_write.index + 1;
      end;
    else
      level2_written[coarse_write.index] := true;
      if PUBLISH_AFTER_WRITE then
        published_level2 := coarse_write.index + 1;
      end;
    end;
  end;

  -- macro read performed at this edge
  if read_address.valid then
    assert !(fine_write.valid
             & macro_of(1, fine_write.index)
               = macro_of(read_address.level, read_address.index))
           & !(coarse_write.valid
               & macro_of(read_address.level, read_address.index) = COARSE)
           "read and write on one macro in one cycle";
  end;

  -- entry fifo, write side ungated
  if pop then
    for slot: slot_t do
      if slot + 1 < fifo_count then
        fifo[slot] := fifo[slot + 1];
      end;
    end;
    undefine fifo[fifo_count - 1];
    fifo_count := fifo_count - 1;
  end;
  if read_capture.valid then
    assert active "pyramid data with no readout";
    assert fifo_count < FIFO_DEPTH "pyramid read data lost";
    fifo[fifo_count] := read_capture.entry;
    fifo_count := fifo_count + 1;
  end;

  -- bank read pipeline, exactly two cycles from transfer to data
  read_capture := read_output;
  if read_address.valid then
    read_output.valid := true;
    read_output.entry.level := read_address.level;
    read_output.entry.index := read_address.index;
    read_output.entry.complete :=
      block_written(read_address.level, read_address.index);
  else
    clear_stage(read_output);
  end;
  if issue & issue_level > 0 then
    read_address.valid := true;
    read_address.level := issue_level;
    read_address.index := issue_index;
  else
    clear_access(read_address);
  end;

  -- writer loads
  if load_fine then
    fine_write.valid := true;
    fine_write.level := 1;
    fine_write.index := received;
    if !PUBLISH_AFTER_WRITE then
      published_fine := received + 1;
    end;
  else
    clear_access(fine_write);
  end;
  if load_level1 then
    coarse_write.valid := true;
    coarse_write.level := 2;
    coarse_write.index := received / FINE_PER_LEVEL1;
    if !PUBLISH_AFTER_WRITE then
      published_level1 := received / FINE_PER_LEVEL1 + 1;
    end;
  elsif load_level2 then
    coarse_write.valid := true;
    coarse_write.level := 3;
    coarse_write.index := level2_index;
  else
    clear_access(coarse_write);
  end;

  -- the level-2 block completes with its last level-1 block, so its write
  -- waits one cycle for the coarse macros
  if completes_level2 then
    assert !level2_waiting "level-2 write overrun";
    level2_waiting := true;
    level2_index := received / FINE_PER_LEVEL2;
    if !PUBLISH_AFTER_WRITE then
      published_level2 := received / FINE_PER_LEVEL2 + 1;
    end;
  elsif load_level2 then
    level2_waiting := false;
    undefine level2_index;
  end;
  if entry_in then
    received := received + 1;
  end;

  -- mapper and reducer positions
  if issue then
    issue_position := issue_position + block_size(issue_level);
  end;
  if reduce then
    reduce_position := reduce_position + block_size(reduce_level);
  end;

  -- readout end, abort and acceptance
  if readout_ends then
    clear_readout();
    if !END_WAITS_FOR_READS then
      fifo_count := 0;
      undefine fifo;
    end;
  elsif abort then
    aborts_left := 0;
    ending := true;
  elsif go then
    active := true;
    ending := false;
    extent := counts[0];
    snapshot_fine := counts[1];
    snapshot_level1 := counts[2];
    snapshot_level2 := counts[3];
    limit := limit_in;
    issue_position := 0;
    reduce_position := 0;
  end;
end;
end;

-- properties

invariant "snapshot claims only written blocks"
  active ->
    (forall fine: fine_t do
       fine < snapshot_fine -> fine_written[fine]
     end
     & forall block: level1_t do
         block < snapshot_level1 -> level1_written[block]
       end
     & forall block: level2_t do
         block < snapshot_level2 -> level2_written[block]
       end);

liveness "readout ends"
  !active;

liveness "every block published"
  published_fine = FINE_COUNT & published_level1 = LEVEL1_COUNT
  & published_level2 = LEVEL2_COUNT;
