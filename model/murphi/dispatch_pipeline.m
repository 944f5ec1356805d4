const
  ENGINES : 2;
  JOBS : 4;
  FRAMES : 3;
  RELOAD : 0;
  DRAIN_WAIT : 3;
  IDLE_LAG : 3;

  -- each is 0 in the proposed pipeline, 1 loosens one rule
  EARLY_OUTPUT : 0;
  NO_BUBBLE : 0;
  IDLE_COPY_ONLY : 0;
  OLD_IDLE : 0;
  NO_GRANT_TERM : 0;

type
  engine_t : 0..ENGINES-1;
  slot_t : 0..1;
  job_t : 0..JOBS-1;
  tag_t : 0..JOBS;
  seq_t : 0..FRAMES;
  count_t : 0..FRAMES;
  op_t : enum { OP_NONE, OP_BIND, OP_FRAME };
  phase_t : enum { E_IDLE, E_RUNNING, E_CLOSING };
  reload_t : enum { L_NONE, L_DRAIN, L_INSTALL, L_DONE };

  -- the entry RAM holds no valid bit, the held registers do; tag JOBS marks an unwritten entry
  entry_t : record
    tag : tag_t;
    seq : seq_t;
  end;

  stage_t : record
    op : op_t;
    engine : engine_t;
    slot : slot_t;
    job : job_t;
    last : boolean;
    header : entry_t;
  end;

  output_job_t : record
    job : job_t;
    made : count_t;
    taken : count_t;
    closed : boolean;
  end;

  engine_rec_t : record
    phase : phase_t;
    input_job : job_t;
    queue : array [0..1] of output_job_t;
    held_jobs : 0..2;
    end_now : boolean;
    claimed : boolean;
    claim_age : 0..2;
    claim_last : boolean;
  end;

var
  -- dispatcher
  ram : array [engine_t] of array [slot_t] of entry_t;
  held : array [engine_t] of array [slot_t] of boolean;
  slot_job : array [engine_t] of array [slot_t] of job_t;
  output_slot : array [engine_t] of slot_t;
  input_busy : array [engine_t] of boolean;
  input_ended : array [engine_t] of boolean;
  idle_seen : array [engine_t] of boolean;
  choice_valid : boolean;
  choice : engine_t;
  bound_before : boolean;
  job_start : array [engine_t] of boolean;
  start_job : array [engine_t] of job_t;
  read_stage : stage_t;
  write_stage : stage_t;
  next_job : 0..JOBS;
  job_dict_off : array [engine_t] of boolean;
  old_jobs_idle : boolean;

  -- installer
  dict_valid : boolean;
  reload : reload_t;
  drain_wait : 0..DRAIN_WAIT;

  -- engines
  engine : array [engine_t] of engine_rec_t;

  -- reference
  bound : array [job_t] of boolean;
  next_seq : array [job_t] of seq_t;
  last_read : array [job_t] of boolean;
  copied : array [job_t] of boolean;
  dict_on : array [job_t] of boolean;
  dict_held : array [engine_t] of boolean;
  released : 0..IDLE_LAG;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.op := OP_NONE;
end;

function job_idle(e : engine_t) : boolean;
var closed : 0..2;
begin
  closed := 0;
  for q : 0..1 do
    if q < engine[e].held_jobs & engine[e].queue[q].closed then
      closed := closed + 1;
    end;
  endfor;
  return engine[e].phase = E_IDLE & closed != 2;
end;

function output_held(e : engine_t) : boolean;
begin
  return held[e][output_slot[e]];
end;

function bound_idle() : boolean;
begin
  return forall e : engine_t do !held[e][0] & !held[e][1] & !input_busy[e] endforall;
end;

-- the engine reads the store and index from job_start until it has written the end command
function reads_dictionary(e : engine_t) : boolean;
begin
  if job_start[e] then
    if dict_on[start_job[e]] then
      return true;
    end;
  end;
  if engine[e].phase != E_IDLE then
    return dict_on[engine[e].input_job];
  end;
  return false;
end;

-- the engine's frame at the head of its queue, offered to the framers
function offered(e : engine_t) : boolean;
begin
  return engine[e].held_jobs > 0 & engine[e].queue[0].made > engine[e].queue[0].taken & !engine[e].claimed;
end;

procedure take_job(e : engine_t; j : job_t);
begin
  assert job_idle(e) "job_start to an engine that cannot take it";
  assert engine[e].held_jobs < 2 "engine holds three jobs";
  engine[e].phase := E_RUNNING;
  engine[e].input_job := j;
  engine[e].queue[engine[e].held_jobs].job := j;
  engine[e].queue[engine[e].held_jobs].made := 0;
  engine[e].queue[engine[e].held_jobs].taken := 0;
  engine[e].queue[engine[e].held_jobs].closed := false;
  engine[e].held_jobs := engine[e].held_jobs + 1;
end;

startstate
begin
  for e : engine_t do
    for s : slot_t do
      ram[e][s].tag := JOBS;
      ram[e][s].seq := 0;
      held[e][s] := false;
      undefine slot_job[e][s];
    endfor;
    output_slot[e] := 0;
    input_busy[e] := false;
    input_ended[e] := false;
    idle_seen[e] := false;
    job_start[e] := false;
    undefine start_job[e];
    job_dict_off[e] := false;
    dict_held[e] := false;
    undefine engine[e];
    engine[e].phase := E_IDLE;
    engine[e].held_jobs := 0;
    engine[e].end_now := false;
    engine[e].claimed := false;
  endfor;
  choice_valid := false;
  undefine choice;
  bound_before := false;
  clear_stage(read_stage);
  clear_stage(write_stage);
  next_job := 0;
  old_jobs_idle := false;
  dict_valid := true;
  reload := L_NONE;
  drain_wait := 0;
  released := IDLE_LAG;
  for j : job_t do
    bound[j] := false;
    next_seq[j] := 0;
    last_read[j] := false;
    copied[j] := false;
    undefine dict_on[j];
  endfor;
end;

-- engine events between two clock edges

ruleset e : engine_t do
  rule "engine makes a frame"
    engine[e].phase != E_IDLE & engine[e].queue[engine[e].held_jobs - 1].made + 1 < FRAMES
  ==>
  begin
    alias q : engine[e].queue[engine[e].held_jobs - 1] do
      q.made := q.made + 1;
    endalias;
  end;

  rule "engine takes the end token"
    engine[e].phase = E_RUNNING & !engine[e].end_now
  ==>
  begin
    engine[e].phase := E_CLOSING;
    engine[e].end_now := true;
  end;

  -- the end command is the job's last frame
  rule "engine writes the end command"
    engine[e].phase = E_CLOSING & !engine[e].end_now
  ==>
  begin
    alias q : engine[e].queue[engine[e].held_jobs - 1] do
      q.made := q.made + 1;
      q.closed := true;
    endalias;
    engine[e].phase := E_IDLE;
    undefine engine[e].input_job;
  end;

  -- the framer copies the frame after its header, so no sooner than the write stage
  rule "framer takes the frame"
    engine[e].claimed & engine[e].claim_age = 2
  ==>
  begin
    engine[e].claimed := false;
    undefine engine[e].claim_age;
    engine[e].queue[0].taken := engine[e].queue[0].taken + 1;
    if engine[e].claim_last then
      copied[engine[e].queue[0].job] := true;
      engine[e].queue[0] := engine[e].queue[1];
      undefine engine[e].queue[1];
      engine[e].held_jobs := engine[e].held_jobs - 1;
    end;
    undefine engine[e].claim_last;
  end;
end;

-- one clock edge: write stage, read stage, one grant (0 none, 1 a bind, 2 + e a frame of engine e)
-- and one installer marker (0 none, 1 the start of a reload, 2 the accept)

ruleset grant : 0..ENGINES+1; marker : 0..2 do
  rule "clock"
    (grant = 0
     | (grant = 1 & next_job < JOBS & choice_valid & (NO_BUBBLE = 1 | !bound_before))
     | (grant >= 2 & offered(grant - 2) & output_held(grant - 2)))
    & (marker = 0
       | (marker = 1 & RELOAD = 1 & reload = L_NONE)
       | (marker = 2 & reload = L_INSTALL))
  ==>
  var next : stage_t; idle : array [engine_t] of boolean; e : engine_t; s : slot_t;
      next_valid : boolean; next_choice : engine_t; granted_on : boolean; any_held : boolean;
  begin
    -- installer, on old_jobs_idle from before this edge
    if reload = L_DRAIN then
      if drain_wait > 0 then
        drain_wait := drain_wait - 1;
      elsif old_jobs_idle then
        reload := L_INSTALL;
      end;
    end;

    -- old_jobs_idle from the input owners, job_dict_off and the grant before this edge
    granted_on := grant = 1 & dict_valid;
    if RELOAD = 0 then
    elsif OLD_IDLE = 1 then
      old_jobs_idle := bound_idle() & grant != 1;
    else
      old_jobs_idle := (forall f : engine_t do !input_busy[f] | job_dict_off[f] endforall)
                       & (NO_GRANT_TERM = 1 | !granted_on);
    end;

    -- job_idle as the engine drives it before this edge, and the dispatcher's copy of the edge before
    for f : engine_t do
      idle[f] := idle_seen[f];
      idle_seen[f] := job_idle(f);
    endfor;

    -- the free engine for the next cycle, from the registers before this edge, so it does not see
    -- the bind of this edge, which is why a bind blocks the next one
    next_valid := false;
    undefine next_choice;
    for f : engine_t do
      if !next_valid & idle[f] & (IDLE_COPY_ONLY = 1 | !input_busy[f]) & !(held[f][0] & held[f][1]) then
        next_choice := f;
        next_valid := true;
      end;
    endfor;

    -- read stage, from the RAM as it was before this edge
    clear_stage(next);
    if read_stage.op != OP_NONE then
      next := read_stage;
      if read_stage.op = OP_FRAME then
        next.header := ram[read_stage.engine][read_stage.slot];
        if read_stage.last then
          held[read_stage.engine][read_stage.slot] := false;
          output_slot[read_stage.engine] := 1 - read_stage.slot;
          last_read[read_stage.job] := true;
        end;
      end;
    end;

    -- write stage
    if write_stage.op = OP_BIND then
      ram[write_stage.engine][write_stage.slot].tag := write_stage.job;
      ram[write_stage.engine][write_stage.slot].seq := 0;
    elsif write_stage.op = OP_FRAME then
      alias h : write_stage.header do
        assert h.tag != JOBS "frame tagged from an unwritten entry";
        assert h.tag = write_stage.job "frame tagged with another job";
        assert h.seq = next_seq[write_stage.job] "frame out of sequence";
        next_seq[write_stage.job] := next_seq[write_stage.job] + 1;
        if h.seq < FRAMES then
          ram[write_stage.engine][write_stage.slot].seq := h.seq + 1;
        end;
      endalias;
    end;
    write_stage := next;

    -- engines take job_start and the framers' claims age
    for f : engine_t do
      if job_start[f] then
        take_job(f, start_job[f]);
      end;
      job_start[f] := false;
      if engine[f].claimed & engine[f].claim_age < 2 then
        engine[f].claim_age := engine[f].claim_age + 1;
      end;
    endfor;

    -- input owners
    for f : engine_t do
      if input_ended[f] & idle[f] then
        input_busy[f] := false;
        input_ended[f] := false;
      end;
      if engine[f].end_now then
        input_ended[f] := true;
        engine[f].end_now := false;
      end;
    endfor;

    -- grant
    clear_stage(read_stage);
    if grant = 1 then
      e := choice;
      s := output_slot[e];
      if held[e][s] then
        s := 1 - s;
      end;
      assert !held[e][s] "bind over a held entry";
      held[e][s] := true;
      slot_job[e][s] := next_job;
      input_busy[e] := true;
      job_dict_off[e] := !dict_valid;
      bound[next_job] := true;
      dict_on[next_job] := dict_valid;
      if dict_valid & RELOAD = 1 then
        dict_held[e] := true;
      end;
      read_stage.op := OP_BIND;
      read_stage.engine := e;
      read_stage.slot := s;
      read_stage.job := next_job;
      if EARLY_OUTPUT = 1 then
        take_job(e, next_job);
      else
        job_start[e] := true;
        start_job[e] := next_job;
      end;
      next_job := next_job + 1;
    elsif grant >= 2 then
      e := grant - 2;
      read_stage.op := OP_FRAME;
      read_stage.engine := e;
      read_stage.slot := output_slot[e];
      read_stage.job := engine[e].queue[0].job;
      read_stage.last := engine[e].queue[0].closed
                         & engine[e].queue[0].taken + 1 = engine[e].queue[0].made;
      engine[e].claimed := true;
      engine[e].claim_age := 0;
      engine[e].claim_last := read_stage.last;
    end;
    bound_before := grant = 1;

    choice_valid := next_valid;
    if next_valid then
      choice := next_choice;
    else
      undefine choice;
    end;

    -- reference: a job with the dictionary on has left once its engine shows job_idle after it
    for f : engine_t do
      if dict_held[f] & !job_start[f] & engine[f].phase = E_IDLE & job_idle(f) then
        dict_held[f] := false;
      end;
    endfor;
    any_held := exists f : engine_t do dict_held[f] endexists;
    if RELOAD = 0 then
    elsif any_held then
      released := 0;
    elsif released < IDLE_LAG then
      released := released + 1;
    end;

    -- markers, taken at this edge
    if marker = 1 then
      dict_valid := false;
      reload := L_DRAIN;
      drain_wait := DRAIN_WAIT;
    elsif marker = 2 then
      dict_valid := true;
      reload := L_DONE;
    end;
  end;
end;

rule "quiescent"
  next_job = JOBS & bound_idle() & read_stage.op = OP_NONE & write_stage.op = OP_NONE
  & forall f : engine_t do engine[f].held_jobs = 0 endforall
==>
begin
end;

invariant "install while a job bound with the dictionary on is open"
  reload = L_INSTALL -> forall f : engine_t do !reads_dictionary(f) endforall;

invariant "drain held by a job bound with the dictionary off"
  (reload = L_DRAIN & drain_wait = 0 & released = IDLE_LAG) -> old_jobs_idle;

invariant "job_dict_off changed inside a job"
  forall f : engine_t do
    engine[f].phase != E_IDLE -> job_dict_off[f] = !dict_on[engine[f].input_job]
  endforall;

invariant "a job with frames to come holds no entry"
  forall j : job_t do
    (bound[j] & !last_read[j]) ->
      exists f : engine_t do exists s : slot_t do held[f][s] & slot_job[f][s] = j endexists endexists
  endforall;

liveness "every job sends its last frame"
  forall j : job_t do copied[j] endforall;

liveness "reload drain ends"
  reload != L_DRAIN;
