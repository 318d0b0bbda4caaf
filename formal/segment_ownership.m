-- ============================================================================
-- segment_ownership.m
-- Segment ownership between manager and scheduler, base
-- ============================================================================

-- ---------------------------------------------------------------- sizes

const
  SEGMENTS : 3;   -- largest NSEG
  LINES    : 3;   -- S, one FIFO word per line
  BUFFERS  : 2;   -- line buffers
  DEPTH    : 6;   -- FIFO words
  TRIGGERS : 5;   -- accepted triggers per run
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
  trigger_count : 0..TRIGGERS;
  next_free     : boolean;
  line_gap      : boolean;
  seg_full      : array [segment_t] of boolean;
  descriptor    : array [segment_t] of descriptor_t;
  ring          : array [segment_t] of array [line_t] of number_t;
  newest_number : 0..TRIGGERS;
  newest_index  : segment_t;

  -- burst scheduler
  phase         : phase_t;
  segment       : segment_t;
  oldest        : segment_t;
  pending       : pending_t;
  frame         : descriptor_t;
  frame_count   : count_t;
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

  -- host
  host_word     : 0..LINES+1;
  host_count    : count_t;
  host_number   : number_t;
  host_terminal : line_t;
  host_next     : count_t;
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

procedure stop_manager();
begin
  running := false;
  stopping := false;
  undefine armed;
  undefine position;
  undefine written;
  undefine triggered;
  undefine next_free;
end;

procedure scheduler_idle();
begin
  phase := IDLE;
  undefine frame;
  undefine frame_count;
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

procedure clear_host();
begin
  host_word := 0;
  undefine host_count;
  undefine host_number;
  undefine host_terminal;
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

  scheduler_idle();
  segment := 0;
  oldest := 0;
  pending := 0;
  for s : stage_t do clear_read(s); end;
  restart_flag := false;

  clear_fifo();

  link_reset := false;
  lane_link_reset := 0;
  confirmations := 0;

  clear_host();
  host_next := 1;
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
  assert host_next = trigger_count + 1 "frame lost before START";

  nseg := n;
  running := true;
  stopping := false;
  armed := 0;
  position := 0;
  written := 0;
  triggered := false;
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
begin
  reset_hold := lane_link_reset > 0;
  full_before := seg_full;
  phase_before := phase;
  pending_before := pending;

  -- confirmation, frees the oldest unconfirmed segment
  seg_free := false;
  if confirm then
    if pending = 0 then error "confirmation with no frame pending"; end;
    seg_free := true;
    seg_free_id := oldest;
    confirmations := confirmations - 1;
  end;

  -- manager requests
  write_line := running & line_ready & !line_gap;
  accept := running & trigger & !triggered & written >= 1 & trigger_count < TRIGGERS;
  terminal := write_line & (triggered | accept) & written + 1 >= LINES;
  stop_now := stop | reset_hold;

  -- descriptor port, manager write wins
  desc_grant := phase = DESC_REQUEST & !terminal;

  -- ring port, line write wins
  line_grant := line_request & !write_line;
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
      emit := true;
    elsif word <= LINES then
      if buffered > 0 then
        out.kind := DATA;
        out.number := buffer[0].number;
        out.line := buffer[0].line;
        emit := true;
      end;
    else
      out.kind := TRAILER;
      out.count := frame_count;
      out.cut := false;
      out.valid := LINES;
      emit := true;
    end;
  end;

  -- ------------------------------------------------------------ manager

  if write_line then
    assert !seg_full[armed] "manager writes a finished segment";
    if phase = DESC_WAIT | phase = FRAME then
      assert segment != armed "manager writes the segment being read";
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
    newest_number := number;
    newest_index := armed;

    -- re-arm from the registered free flag and the same-cycle bypass
    next_segment := following(armed);
    free := next_free | (seg_free & seg_free_id = next_segment);
    truly_free := next_segment != armed &
                  (seg_full[next_segment] = false | (seg_free & seg_free_id = next_segment));
    assert free = truly_free "registered free flag disagrees with the segment table";
    cover seg_free & seg_free_id = next_segment "re-arm through the same-cycle bypass";
    cover !free & !stop_now & !stopping "stop on a segment that is not free";

    if stop_now | stopping then
      stop_manager();
    elsif free then
      armed := next_segment;
      position := 0;
      written := 0;
      triggered := false;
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

  -- confirmation taken
  if confirm then
    oldest := following(oldest);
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
    end;
    if out.kind = TRAILER then
      pending := pending + 1;
      segment := following(segment);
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
      for s : stage_t do
        if pipe[s].valid then pipe[s].keep := false; end;
      end;
    end;
    segment := oldest;
    pending := 0;
  end;

  -- descriptor read, TRIG_COUNT from the newest finished segment
  if phase = DESC_WAIT then
    if desc_wait = 1 then
      phase := FRAME;
      word := 0;
      requested := 0;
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
    desc_wait := LATENCY;
    phase := DESC_WAIT;
  end;
  if phase_before = IDLE & full_before[segment] & !reset_hold then
    cover pending_before = nseg "frame held back by unconfirmed frames";
    if pending_before < nseg then phase := DESC_REQUEST; end;
  end;

  -- next line request, held until granted
  if phase = FRAME & !reset_hold then
    line_request := requested < LINES & buffered + in_flight() < BUFFERS;
  else
    line_request := false;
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
  confirmations := 0;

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

  scheduler_idle();
  segment := 0;
  oldest := 0;
  pending := 0;
  for s : stage_t do clear_read(s); end;
  restart_flag := true;

  host_next := 1;
  restart_due := true;
  restart_count := 0;
end;

-- ---------------------------------------------------------------- link side

rule "link reset"
  !link_reset
==>
begin
  -- confirmations not yet seen by the lane side are lost, so those frames come again
  cover confirmations > 0 "link reset with a confirmation in flight";
  cover phase = FRAME & exists i : 0..DEPTH-1 do i < fifo_count & fifo[i].kind = TRAILER end
    "link reset with one frame whole in the FIFO and the next in flight";
  host_next := host_next - confirmations;
  confirmations := 0;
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
    assert w.count = host_next "frame out of order, lost or repeated";
    assert w.count = w.number "TRIG_COUNT differs from the trigger number";
    assert w.restart = (restart_due | w.count = restart_count) "RESTART flag differs from the lane resets";
    cover w.restart & !restart_due "RESTART frame received again";
    host_count := w.count;
    host_number := w.number;
    host_terminal := w.terminal;
    host_word := 1;
  case DATA:
    if host_word = 0 | host_word > LINES then error "data word outside the data field"; end;
    assert w.number = host_number "line from another acquisition";
    assert w.line = (host_terminal + host_word) % LINES "line out of order";
    host_word := host_word + 1;
  case FILLER:
    error "filler word in a base frame";
  case TRAILER:
    if host_word != LINES + 1 then error "trailer before the end of the data field"; end;
    assert !w.cut & w.valid = LINES "incomplete frame in the base revision";
    cover host_count = TRIGGERS "last trigger of a run received";
    cover restart_due "RESTART frame received";

    -- trailer accepted, frame confirmed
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
  phase = IDLE | phase = DESC_REQUEST | seg_full[segment];

invariant "unconfirmed frames keep their segments"
  (oldest + pending) % nseg = segment &
  forall i : 0..SEGMENTS-1 do
    i >= pending | seg_full[(oldest + i) % nseg]
  end;

invariant "armed segment is never finished"
  !running | !seg_full[armed];

liveness "stopped and read out"
  resets_over & !running & phase = IDLE & fifo_count = 0 & !link_reset &
  pending = 0 & confirmations = 0 &
  forall m : segment_t do !seg_full[m] end;

liveness "acquisition runs"
  running;
