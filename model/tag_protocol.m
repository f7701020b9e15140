const
  TAG_COUNT: 4;
  WORD_COUNT: 8;
  GATE_QUALIFIES_VALID: true;
  HUB_RESET_WITH_CORE: true;

type
  tag_t: 0..TAG_COUNT-1;
  word_t: 0..WORD_COUNT-1;
  count_t: 0..WORD_COUNT;
  phase_t: enum { IDLE, RUNNING, ENDING };

  transfer_t: record
    valid: boolean;
    tag: tag_t;
    word: word_t;
  end;

var
  phase: phase_t;
  zoom_en: boolean;
  in_reset: boolean;

  -- mapper and reducer pointers
  issued: count_t;
  consumed: count_t;

  -- port registers
  request: transfer_t;
  response: transfer_t;

  -- hub, one pending read per tag
  hub: array [tag_t] of word_t;

  -- reorder buffer slots
  stored: array [tag_t] of word_t;

  -- abort and reset are each taken once so that liveness cannot be met by
  -- aborting or resetting. every state after either one is also reached
  -- without it.
  aborts_left: 0..1;
  resets_left: 0..1;

function tag_of(word: count_t): tag_t;
begin
  return word % TAG_COUNT;
end;

function outstanding(tag: tag_t): boolean;
begin
  return (tag + TAG_COUNT - tag_of(consumed)) % TAG_COUNT < issued - consumed;
end;

procedure clear_port(var port: transfer_t);
begin
  port.valid := false;
  undefine port.tag;
  undefine port.word;
end;

procedure clear_block();
begin
  phase := IDLE;
  zoom_en := false;
  issued := 0;
  consumed := 0;
  clear_port(request);
  clear_port(response);
  for tag: tag_t do
    undefine stored[tag];
  end;
end;

procedure deliver(word: word_t);
begin
  assert word = consumed "word delivered out of issue order";
  consumed := consumed + 1;
end;

startstate
begin
  clear_block();
  in_reset := false;
  for tag: tag_t do
    undefine hub[tag];
  end;
  aborts_left := 1;
  resets_left := 1;
end;

-- readout command

rule "command accepted"
  phase = IDLE & !in_reset
==>
begin
  phase := RUNNING;
end;

-- zoom gate

rule "zoom gate closes"
  phase = RUNNING & zoom_en
==>
begin
  zoom_en := false;
end;

rule "zoom gate opens"
  phase = RUNNING & !zoom_en
==>
begin
  zoom_en := true;
end;

-- mapper into the request port register

-- a frozen mapper keeps its valid high but cannot see the handshake, so the
-- port register may load only while the zoom gate runs
rule "request register loads"
  phase = RUNNING & !in_reset
  & issued < WORD_COUNT & issued - consumed < TAG_COUNT
  & !request.valid
  & (zoom_en | !GATE_QUALIFIES_VALID)
==>
begin
  request.valid := true;
  request.tag := tag_of(issued);
  request.word := issued;
  if zoom_en then
    issued := issued + 1;
  end;
end;

-- hub

rule "hub takes request"
  request.valid & !in_reset
==>
begin
  assert isundefined(hub[request.tag]) "tag outstanding twice";
  hub[request.tag] := request.word;
  clear_port(request);
end;

ruleset tag: tag_t do
  rule "hub returns response"
    !isundefined(hub[tag]) & !response.valid & !in_reset
  ==>
  begin
    response.valid := true;
    response.tag := tag;
    response.word := hub[tag];
    undefine hub[tag];
  end;
end;

-- reorder buffer

rule "reorder buffer takes response"
  response.valid & zoom_en
==>
var
  tag: tag_t;
  word: word_t;
begin
  tag := response.tag;
  word := response.word;
  assert outstanding(tag) "response for a tag not outstanding";
  assert isundefined(stored[tag]) "response for a tag already stored";
  assert tag_of(word) = tag "response data in another tag's slot";
  clear_port(response);

  if tag = tag_of(consumed) then
    deliver(word);
  else
    stored[tag] := word;
  end;
end;

rule "reorder buffer reads oldest"
  phase != IDLE & zoom_en & consumed < issued
  & !isundefined(stored[tag_of(consumed)])
==>
var
  word: word_t;
begin
  word := stored[tag_of(consumed)];
  undefine stored[tag_of(consumed)];
  deliver(word);
end;

-- readout end and abort

rule "readout ends"
  phase = RUNNING & consumed = WORD_COUNT
==>
begin
  clear_block();
end;

-- the reorder buffer keeps running while the readout ends and the reducer
-- drops the words, so the end is every issued tag consumed
rule "abort"
  phase = RUNNING & aborts_left > 0
==>
begin
  aborts_left := 0;
  phase := ENDING;
  zoom_en := true;
end;

rule "aborted readout ends"
  phase = ENDING & consumed = issued
==>
begin
  assert forall tag: tag_t do isundefined(stored[tag]) end
    "reorder buffer not empty at the end";
  clear_block();
end;

-- core reset of block and hub

rule "core reset asserted"
  resets_left > 0
==>
begin
  resets_left := 0;
  in_reset := true;
  clear_block();
  if HUB_RESET_WITH_CORE then
    for tag: tag_t do
      undefine hub[tag];
    end;
  end;
end;

rule "core reset released"
  in_reset
==>
begin
  in_reset := false;
end;

-- properties

invariant "zoom gate open while ending"
  phase = ENDING -> zoom_en;

invariant "response only during a readout"
  response.valid -> phase != IDLE;

invariant "stored words belong to outstanding tags"
  forall tag: tag_t do
    !isundefined(stored[tag]) -> outstanding(tag)
  end;

invariant "outstanding tags within the window"
  issued - consumed <= TAG_COUNT;

liveness "every outstanding tag returns"
  issued = consumed;

liveness "readout ends"
  phase = IDLE;
