-- ============================================================================
-- segment_ownership_eco1.m
-- Segment ownership with overwrite of unread segments
-- ============================================================================

-- ---------------------------------------------------------------- sizes

const
  SEGMENTS : 3;   -- largest NSEG
  LINES    : 2;   -- S, one FIFO word per line
  BUFFERS  : 2;   -- line buffers
  DEPTH    : 5;   -- FIFO words
  TRIGGERS : 4;   -- accepted triggers per run
  LATENCY  : 2;   -- grant to valid, descriptor and line reads
  HOLD     : 2;   -- lane cycles of lane_link_reset after the link reset ends

type
  segment_t : 0..SEGMENTS-1;
  nseg_t    : 1..SEGMENTS;
  pending_t : 0..SEGMENTS;
  line_t    : 0..LINES-1;
  fill_t    : 0..LINES;
  count_t   : 1..TRIGGERS+1;
  -- Lines, descriptors and words carry the trigger number of the acquisition
  -- that wrote them, which the hardware does not store. 0 marks a line that no
  -- acquisition of this run wrote.
  number_t  : 0..TRIGGERS+1;
  stage_t   : 1..LATENCY;

  descriptor_t : record
    number   : number_t;
    terminal : line_t;
    overrun  : boolean;
  end;

  read_t : record
    valid  : boolean;
    keep   : boolean;
    number : number_t;
    line   : line_t;
  end;

  buffer_t : record
    number : number_t;
    line   : line_t;
  end;

  kind_t : enum { HEADER, DATA, FILLER, TRAILER };

  word_t : record
    kind     : kind_t;
    count    : count_t;    -- TRIG_COUNT in the header, copied to the trailer
    number   : number_t;   -- trigger number of the descriptor or line
    line     : line_t;
    terminal : line_t;
    restart  : boolean;
    overrun  : boolean;
    cut      : boolean;
    valid    : fill_t;
  end;

  phase_t   : enum { IDLE, DESC_REQUEST, DESC_WAIT, FRAME };

-- ---------------------------------------------------------------- state

var
  -- acquisition set
  nseg          : nseg_t;

  -- segment manager
  running       : boolean;
  stopping      : boolean;
  armed         : segment_t;
  position      : line_t;
  written       : fill_t;
  triggered     : boolean;
  overrun       : boolean;
  trigger_count : 0..TRIGGERS;
  next_free     : boolean;
  line_gap      : boolean;
  seg_full      : array [segment_t] of boolean;
  descriptor    : array [segment_t] of descriptor_t;
  ring          : array [segment_t] of array [line_t] of number_t;
  newest_number : 0..TRIGGERS;
  newest_index  : segment_t;
  take_back     : boolean;
  take_back_id  : segment_t;

  -- burst scheduler
  phase         : phase_t;
  segment       : segment_t;
  oldest        : segment_t;
  pending       : pending_t;
  stale         : pending_t;   -- oldest pending frames whose segments were taken back
  frame         : descriptor_t;
  frame_count   : count_t;
  cut           : boolean;
  valid_words   : fill_t;
  desc_wait     : stage_t;
  word          : 0..LINES+1;
  requested     : fill_t;
  line_request  : boolean;
  pipe          : array [stage_t] of read_t;
  buffer        : array [0..BUFFERS-1] of buffer_t;
  buffered      : 0..BUFFERS;
  restart_flag  : boolean;

  -- clock-crossing FIFO
  fifo          : array [0..DEPTH-1] of word_t;
  fifo_count    : 0..DEPTH;

  -- link side, confirmations not yet seen by the lane side
  link_reset    : boolean;
  lane_link_reset : 0..HOLD;
  confirmations : pending_t;
  confirmed     : array [0..SEGMENTS-1] of count_t;   -- their TRIG_COUNT, oldest first

  -- host
  host_word     : 0..LINES+1;
  host_count    : count_t;
  host_number   : number_t;
  host_terminal : line_t;
  host_valid    : fill_t;
  host_filler   : boolean;
  host_next     : count_t;
  overwritten   : array [1..TRIGGERS] of boolean;
  restart_due   : boolean;
  restart_count : 0..TRIGGERS;

  -- set once by the environment, so that a lane reset cannot stand in for progress
  resets_over   : boolean;

-- ---------------------------------------------------------------- functions

function following(m : segment_t) : segment_t;
begin
  return (m + 1) % nseg;
end;

function in_flight() : 0..LATENCY;
var n : 0..LATENCY;
begin
  n := 0;
  for s : stage_t do
    if pipe[s].valid then
      if pipe[s].keep then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure clear_read(s : stage_t);
begin
  pipe[s].valid := false;
  undefine pipe[s].keep;
  undefine pipe[s].number;
  undefine pipe[s].line;
end;

procedure withdraw_reads();
begin
  for s : stage_t do
    if pipe[s].valid then pipe[s].keep := false; end;
  end;
end;

procedure stop_manager();
begin
  running := false;
  stopping := false;
  undefine armed;
  undefine position;
  undefine written;
  undefine triggered;
  undefine overrun;
  undefine next_free;
end;

procedure scheduler_idle();
begin
  phase := IDLE;
  undefine frame;
  undefine frame_count;
  undefine cut;
  undefine valid_words;
  undefine desc_wait;
  undefine word;
  undefine requested;
  line_request := false;
  undefine buffer;
  buffered := 0;
end;

procedure push(w : word_t);
begin
  assert fifo_count < DEPTH "FIFO overflow";
  fifo[fifo_count] := w;
  fifo_count := fifo_count + 1;
end;

procedure clear_fifo();
begin
  undefine fifo;
  fifo_count := 0;
end;

procedure clear_confirmations();
begin
  confirmations := 0;
  undefine confirmed;
end;

procedure clear_host();
begin
  host_word := 0;
  undefine host_count;
  undefine host_number;
  undefine host_terminal;
  undefine host_valid;
  undefine host_filler;
end;

-- ---------------------------------------------------------------- reset state

startstate "lane and link reset"
begin
  nseg := 1;
  stop_manager();
  trigger_count := 0;
  line_gap := false;
  for m : segment_t do
    seg_full[m] := false;
    undefine descriptor[m];
    for l : line_t do ring[m][l] := 0; end;
  end;
  undefine newest_number;
  undefine newest_index;
  take_back := false;
  undefine take_back_id;

  scheduler_idle();
  segment := 0;
  oldest := 0;
  pending := 0;
  stale := 0;
  for s : stage_t do clear_read(s); end;
  restart_flag := false;

  clear_fifo();

  link_reset := false;
  lane_link_reset := 0;
  clear_confirmations();

  clear_host();
  host_next := 1;
  for t : 1..TRIGGERS do overwritten[t] := false; end;
  restart_due := false;
  restart_count := 0;
  resets_over := false;
end;

-- ---------------------------------------------------------------- START

-- The lane side accepts START only while stopped with every finished segment
-- confirmed.
ruleset n : nseg_t do
rule "START accepted"
  !running & !link_reset & lane_link_reset = 0 &
  forall m : segment_t do !seg_full[m] end
==>
begin
  assert phase = IDLE & pending = 0 & fifo_count = 0 & confirmations = 0 & host_word = 0
    "START with a frame of the last run in flight";
  assert forall t : 1..TRIGGERS do
           t < host_next | t > trigger_count | overwritten[t]
         end "frame lost before START";

  nseg := n;
  running := true;
  stopping := false;
  armed := 0;
  position := 0;
  written := 0;
  triggered := false;
  overrun := false;
  trigger_count := 0;
  next_free := following(0) != 0;
  line_gap := false;
  for m : segment_t do
    for l : line_t do ring[m][l] := 0; end;
  end;
  undefine newest_number;
  undefine newest_index;

  segment := 0;
  oldest := 0;

  host_next := 1;
  for t : 1..TRIGGERS do overwritten[t] := false; end;
  restart_count := 0;
end;
end;

-- ---------------------------------------------------------------- lane cycle

-- One firing is one lane_clk edge. Locals hold the values in the cycle before
-- the edge, and the packer, trig_in, STOP and the arrival of a confirmation
-- are free inputs.
ruleset line_ready : boolean; trigger : boolean; stop : boolean; confirm : boolean do
rule "lane cycle"
  (running | (!line_ready & !trigger & !stop)) & (!stop | !link_reset) &
  (!confirm | confirmations > 0)
==>
var
  write_line     : boolean;
  accept         : boolean;
  terminal       : boolean;
  stop_now       : boolean;
  number         : number_t;
  next_segment   : segment_t;
  free           : boolean;
  truly_free     : boolean;
  desc_grant     : boolean;
  line_grant     : boolean;
  read_line      : line_t;
  read_number    : number_t;
  arriving       : read_t;
  emit           : boolean;
  out            : word_t;
  seg_free       : boolean;
  seg_free_id    : segment_t;
  reset_hold     : boolean;
  full_before    : array [segment_t] of boolean;
  phase_before   : phase_t;
  pending_before : pending_t;
  unconfirmed    : pending_t;
  hit_frame      : boolean;
  cutting        : boolean;
  taking_back    : boolean;
begin
  reset_hold := lane_link_reset > 0;
  full_before := seg_full;
  phase_before := phase;
  pending_before := pending;
  unconfirmed := pending - stale;

  -- take-back pulse from the previous edge
  hit_frame := false;
  if take_back then
    assert take_back_id = oldest "take-back of a segment that is not the oldest";
    if unconfirmed = 0 & (phase = DESC_WAIT | phase = FRAME) then
      hit_frame := !cut;
    end;
  end;
  cutting := false;
  if phase = DESC_WAIT | phase = FRAME then
    cutting := cut | hit_frame;
  end;

  -- confirmation
  -- In the cycle of the take-back pulse the oldest pending frame has just lost
  -- its segment, so a confirmation then frees nothing.
  seg_free := false;
  if confirm then
    if pending = 0 then error "confirmation with no frame pending"; end;
    if stale = 0 & !take_back then
      seg_free := true;
      seg_free_id := oldest;
    end;
    cover take_back "confirmation in the cycle of a take-back";
    for i := 0 to SEGMENTS - 2 do
      if i + 1 < confirmations then
        confirmed[i] := confirmed[i + 1];
      else
        undefine confirmed[i];
      end;
    end;
    undefine confirmed[SEGMENTS - 1];
    confirmations := confirmations - 1;
  end;

  -- manager requests
  write_line := running & line_ready & !line_gap;
  accept := running & trigger & !triggered & written >= 1 & trigger_count < TRIGGERS;
  terminal := write_line & (triggered | accept) & written + 1 >= LINES;
  stop_now := stop | reset_hold;

  -- descriptor port, manager write wins
  desc_grant := phase = DESC_REQUEST & !terminal & !take_back;

  -- ring port, line write wins
  line_grant := line_request & !write_line & !cutting;
  cover line_request & write_line "line read waits for a line write";
  if line_grant then
    read_line := (frame.terminal + 1 + requested) % LINES;
    read_number := ring[segment][read_line];
    assert !(running & armed = segment) "scheduler reads a line of the armed segment";
  end;

  -- FIFO write
  emit := false;
  if phase = FRAME & !reset_hold & fifo_count < DEPTH then
    undefine out;
    if word = 0 then
      out.kind := HEADER;
      out.count := frame_count;
      out.number := frame.number;
      out.terminal := frame.terminal;
      out.restart := restart_flag & pending_before = 0;
      out.overrun := frame.overrun;
      emit := true;
    elsif word <= LINES then
      if cutting then
        out.kind := FILLER;
        emit := true;
      elsif buffered > 0 then
        out.kind := DATA;
        out.number := buffer[0].number;
        out.line := buffer[0].line;
        emit := true;
      end;
    else
      out.kind := TRAILER;
      out.count := frame_count;
      out.cut := cutting;
      out.valid := valid_words;
      emit := true;
    end;
  end;

  -- ------------------------------------------------------------ manager

  taking_back := false;

  if write_line then
    assert !seg_full[armed] "manager writes a finished segment";
    if phase = DESC_WAIT | phase = FRAME then
      assert segment != armed | cutting "manager writes the segment being read";
    end;
    if triggered then number := trigger_count; else number := trigger_count + 1; end;
    ring[armed][position] := number;
  end;

  if seg_free then
    if !seg_full[seg_free_id] then error "seg_free for a segment that is not finished"; end;
    seg_full[seg_free_id] := false;

    -- mark the lines unwritten, so that a late read fails the host's check
    for l : line_t do ring[seg_free_id][l] := 0; end;
    undefine descriptor[seg_free_id];
  end;

  if accept then
    triggered := true;
    trigger_count := trigger_count + 1;
  end;

  if terminal then
    -- descriptor written, segment finished
    if seg_full[armed] then error "segment finished twice"; end;
    seg_full[armed] := true;
    descriptor[armed].number := number;
    descriptor[armed].terminal := position;
    descriptor[armed].overrun := overrun;
    newest_number := number;
    newest_index := armed;

    -- re-arm from the registered free flag and the same-cycle bypass
    next_segment := following(armed);
    free := next_free | (seg_free & seg_free_id = next_segment);
    truly_free := next_segment != armed &
                  (seg_full[next_segment] = false | (seg_free & seg_free_id = next_segment));
    assert free = truly_free "registered free flag disagrees with the segment table";
    cover seg_free & seg_free_id = next_segment "re-arm through the same-cycle bypass";
    cover !free & !stop_now & !stopping "take-back or stop on a segment that is not free";

    if stop_now | stopping then
      stop_manager();
    elsif free then
      armed := next_segment;
      position := 0;
      written := 0;
      triggered := false;
      overrun := false;
    elsif next_segment != armed then
      -- overwrite the oldest unconfirmed segment
      taking_back := true;
      overwritten[descriptor[next_segment].number] := true;
      seg_full[next_segment] := false;
      for l : line_t do ring[next_segment][l] := 0; end;
      undefine descriptor[next_segment];
      armed := next_segment;
      position := 0;
      written := 0;
      triggered := false;
      overrun := true;
    else
      stop_manager();
    end;
  else
    if write_line then
      position := (position + 1) % LINES;
      if written < LINES then written := written + 1; end;
    end;
    if running & stop_now then
      if triggered then
        stopping := true;
      else
        stop_manager();
      end;
    end;
  end;

  line_gap := write_line;

  -- next segment's free flag, one cycle ahead, from the next-state table
  if running then
    next_segment := following(armed);
    next_free := next_segment != armed & !seg_full[next_segment];
  end;

  -- ------------------------------------------------------------ scheduler

  -- oldest segment taken back
  if take_back then
    cover cutting & !hit_frame "take-back during a cut frame";
    if unconfirmed > 0 then
      cover true "take-back of a frame whole in the FIFO";
      stale := stale + 1;
    elsif hit_frame then
      cut := true;
      undefine buffer;
      buffered := 0;
      withdraw_reads();
    elsif !cutting then
      if phase = DESC_REQUEST then phase := IDLE; end;
      segment := following(oldest);
    end;
    oldest := following(oldest);
  end;

  -- confirmation taken
  if confirm then
    if seg_free then
      oldest := following(oldest);
    else
      cover true "confirmation that frees nothing";
      stale := stale - 1;
    end;
    pending := pending - 1;
    restart_flag := false;
  end;

  -- line read pipeline
  arriving := pipe[LATENCY];
  for s := LATENCY to 2 by -1 do
    pipe[s] := pipe[s - 1];
  end;
  if line_grant then
    pipe[1].valid := true;
    pipe[1].keep := true;
    pipe[1].number := read_number;
    pipe[1].line := read_line;
    requested := requested + 1;
  else
    clear_read(1);
  end;

  -- FIFO word taken
  if emit then
    push(out);
    if out.kind = DATA then
      for b := 0 to BUFFERS - 2 do buffer[b] := buffer[b + 1]; end;
      undefine buffer[BUFFERS - 1];
      buffered := buffered - 1;
      valid_words := valid_words + 1;
    end;
    if out.kind = TRAILER then
      pending := pending + 1;
      if cutting then
        -- Resume at the oldest segment, because a second take-back during
        -- the cut frame has already moved past the next one.
        stale := stale + 1;
        segment := oldest;
      else
        segment := following(segment);
      end;
      scheduler_idle();
    else
      word := word + 1;
    end;
  end;

  -- line data returned
  if arriving.valid then
    if arriving.keep then
      if phase != FRAME | buffered = BUFFERS then error "line data that the scheduler does not expect"; end;
      buffer[buffered].number := arriving.number;
      buffer[buffered].line := arriving.line;
      buffered := buffered + 1;
    end;
  end;

  -- link reset: drop the frame, send every unconfirmed frame again afterwards
  if reset_hold then
    if phase != IDLE then
      scheduler_idle();
      withdraw_reads();
    end;
    segment := oldest;
    pending := 0;
    stale := 0;
  end;

  -- descriptor read, TRIG_COUNT from the newest finished segment. The count is
  -- fixed here, because the header can wait behind a full FIFO while a
  -- take-back refills the segment.
  if phase = DESC_WAIT then
    if desc_wait = 1 then
      phase := FRAME;
      word := 0;
      requested := 0;
      valid_words := 0;
      buffered := 0;
      undefine desc_wait;
    else
      desc_wait := desc_wait - 1;
    end;
  end;
  if desc_grant then
    if !full_before[segment] then error "descriptor read of a segment that is not finished"; end;
    frame := descriptor[segment];
    frame_count := newest_number - (newest_index + nseg - segment) % nseg;
    cut := false;
    desc_wait := LATENCY;
    phase := DESC_WAIT;
  end;
  if phase_before = IDLE & full_before[segment] & !reset_hold then
    cover pending_before = nseg "frame held back by unconfirmed frames";
    if pending_before < nseg then phase := DESC_REQUEST; end;
  end;

  -- next line request, held until granted
  if phase = FRAME & !reset_hold then
    line_request := !cut & requested < LINES & buffered + in_flight() < BUFFERS;
  else
    line_request := false;
  end;

  -- take-back pulse, registered
  take_back := taking_back;
  if taking_back then
    take_back_id := armed;
  else
    undefine take_back_id;
  end;

  -- ------------------------------------------------------------ link reset view

  if link_reset then
    lane_link_reset := HOLD;
  elsif lane_link_reset > 0 then
    lane_link_reset := lane_link_reset - 1;
  end;
end;
end;

-- ---------------------------------------------------------------- lane reset

rule "lane reset"
  !resets_over
==>
begin
  -- the link transmitter ends a frame in flight on one filler word
  cover host_word > 0 "lane reset in mid-frame";
  clear_host();
  clear_fifo();
  clear_confirmations();

  stop_manager();
  trigger_count := 0;
  line_gap := false;
  for m : segment_t do
    seg_full[m] := false;
    undefine descriptor[m];
    for l : line_t do ring[m][l] := 0; end;
  end;
  undefine newest_number;
  undefine newest_index;
  take_back := false;
  undefine take_back_id;

  scheduler_idle();
  segment := 0;
  oldest := 0;
  pending := 0;
  stale := 0;
  for s : stage_t do clear_read(s); end;
  restart_flag := true;

  host_next := 1;
  for t : 1..TRIGGERS do overwritten[t] := false; end;
  restart_due := true;
  restart_count := 0;
end;

-- ---------------------------------------------------------------- link side

rule "link reset"
  !link_reset
==>
begin
  -- confirmations not yet seen by the lane side are lost, so those frames come
  -- again unless their segments were taken back
  cover confirmations > 0 "link reset with a confirmation in flight";
  cover stale > 0 "link reset with a stale frame pending";
  if confirmations > 0 then host_next := confirmed[0]; end;

  -- The lane side has seen no confirmation of the RESTART frame. If that frame
  -- was overwritten it is not sent again, and the next frame carries the flag.
  for i := 0 to SEGMENTS - 1 do
    if i < confirmations then
      if confirmed[i] = restart_count then restart_due := true; end;
    end;
  end;
  clear_confirmations();
  clear_fifo();
  clear_host();
  link_reset := true;
  lane_link_reset := HOLD;
end;

rule "no further lane resets"
  !resets_over
==>
begin
  resets_over := true;
end;

rule "link reset ends"
  link_reset
==>
begin
  link_reset := false;
end;

rule "link takes word"
  fifo_count > 0 & !link_reset
==>
var
  w : word_t;
begin
  w := fifo[0];
  for i := 0 to DEPTH - 2 do fifo[i] := fifo[i + 1]; end;
  undefine fifo[DEPTH - 1];
  fifo_count := fifo_count - 1;

  switch w.kind
  case HEADER:
    if host_word != 0 then error "header inside a frame"; end;
    -- a skipped count must belong to an overwritten trigger
    assert w.count >= host_next &
           forall t : 1..TRIGGERS do t < host_next | t >= w.count | overwritten[t] end
      "frame out of order, lost or repeated";
    cover w.count > host_next "TRIG_COUNT gap at an overwritten trigger";
    assert w.count = w.number "TRIG_COUNT differs from the trigger number";
    assert w.restart = (restart_due | w.count = restart_count) "RESTART flag differs from the lane resets";
    cover w.restart & w.count = restart_count "RESTART frame received again";
    cover w.restart & restart_count != 0 & w.count != restart_count "RESTART after an overwritten RESTART frame";
    cover w.overrun "frame of a segment that overwrote an unread one";
    host_count := w.count;
    host_number := w.number;
    host_terminal := w.terminal;
    host_valid := 0;
    host_filler := false;
    host_word := 1;
  case DATA:
    if host_word = 0 | host_word > LINES then error "data word outside the data field"; end;
    assert !host_filler "data word after a filler word";
    assert w.number = host_number "line from another acquisition";
    assert w.line = (host_terminal + host_word) % LINES "line out of order";
    host_valid := host_valid + 1;
    host_word := host_word + 1;
  case FILLER:
    if host_word = 0 | host_word > LINES then error "filler word outside the data field"; end;
    host_filler := true;
    host_word := host_word + 1;
  case TRAILER:
    if host_word != LINES + 1 then error "trailer before the end of the data field"; end;
    assert w.valid = host_valid "trailer VALID differs from the data words";
    assert w.cut | w.valid = LINES "complete frame with filler words";
    cover w.cut & w.valid > 0 "cut frame with valid lines";
    cover host_count = TRIGGERS "last trigger of a run received";
    cover restart_due "RESTART frame received";

    -- trailer accepted, frame confirmed
    confirmed[confirmations] := host_count;
    confirmations := confirmations + 1;
    host_next := host_count + 1;
    if restart_due then
      restart_due := false;
      restart_count := host_count;
    end;
    clear_host();
  end;
end;

-- ---------------------------------------------------------------- properties

invariant "FIFO occupancy"
  fifo_count <= DEPTH;

invariant "scheduler owns only finished segments"
  phase = IDLE | phase = DESC_REQUEST | cut | take_back | seg_full[segment];

-- A take-back pulse still on its way leaves the oldest entry empty for a cycle.
invariant "unconfirmed frames keep their segments"
  stale <= pending &
  ((phase != DESC_WAIT & phase != FRAME) | !cut | pending = stale) &
  ((phase = DESC_WAIT | phase = FRAME) & cut | (oldest + pending - stale) % nseg = segment) &
  forall i : 0..SEGMENTS-1 do
    i >= pending - stale | (take_back & i = 0) | seg_full[(oldest + i) % nseg]
  end;

invariant "armed segment is never finished"
  !running | !seg_full[armed];

liveness "stopped and read out"
  resets_over & !running & phase = IDLE & fifo_count = 0 & !link_reset &
  pending = 0 & confirmations = 0 &
  forall m : segment_t do !seg_full[m] end;

liveness "acquisition runs"
  running;
