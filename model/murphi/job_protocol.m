const
  LANES : 2;
  ENGINES : 2;
  JOBS : 2;
  LANE1_JOBS : 2;
  FRAMES : 2;
  DATA : 1;
  BUF : 8;
  WORD : 4;
  LINK : 2;
  TXQ : 2;
  LOSSES : 1;
  CLOCK_LOSSES : 0;
  ENGINE_RESETS : 0;
  RELOADS : 0;
  DEADLINES : 0;
  STALLS : 0;
  MAXOFF : 15;
  MAXGEN : 7;
  QCAP : 7;

  -- rule variants, 0 everywhere is the specification
  OLD_GAP_RULE : 0;
  UNROUNDED_CREDIT : 0;
  GAP_FAILS_OPEN_JOBS : 0;
  CLOCK_LOSS_EXCEPTION : 0;
  GENERATION_NO_WAIT : 0;
  RESTART_AT_CONSUMED : 0;
  RESET_WAITS_FOR_CLOCK : 0;
  RELOAD_IGNORES_ENDING : 0;
  OLD_INSTALL_RULE : 0;
  DEADLINE_INSTALLS : 0;
  LIVE_DICT_FLAG : 0;
  DRAIN_BY_READER_FLAG : 0;
  CUT_WITHOUT_END : 0;
  HOST_SENDS_AFTER_END : 0;
  RESET_ONLY_WHILE_LAGGING : 0;

type
  lane_t : 0..LANES-1;
  engine_t : scalarset(ENGINES);
  -- slot jobs_on(l) of a lane is the job that its host sends again after a reload deadline
  slot_t : 0..JOBS;
  job_t : 0..LANES*(JOBS+1)-1;
  offset_t : 0..MAXOFF;
  limit_t : 0..MAXOFF+BUF;
  gen_t : 0..MAXGEN;
  byte_t : 0..FRAMES*DATA;
  seq_t : 0..FRAMES+1;
  image_t : 0..ENGINE_RESETS+RELOADS;

  status_t : enum { S_COMPLETE, S_GAP, S_LANE_RESET, S_TIMEOUT, S_CLOCK_LOST, S_RELOAD };

  frame_t : record
    reset : boolean;
    lane : lane_t;
    gen : gen_t;
    offset : offset_t;
    n : 1..DATA;
    first : boolean;
    last : boolean;
    job : job_t;
    base : byte_t;
  end;

  item_kind_t : enum { I_FRAME, I_SKIP, I_CUT, I_RESET };
  item_t : record
    kind : item_kind_t;
    offset : offset_t;
    skip_to : offset_t;
    n : 1..DATA;
    job : job_t;
    base : byte_t;
    first : boolean;
    last : boolean;
    opened : boolean;
  end;

  out_kind_t : enum { O_DATA, O_END, O_GAP };
  out_t : record
    kind : out_kind_t;
    job : job_t;
    seq : seq_t;
    status : status_t;
    lane : lane_t;
    gen : gen_t;
    from : offset_t;
    upto : offset_t;
  end;

  host_job_t : record
    state : enum { J_SPARE, J_UNSENT, J_SENDING, J_SENT, J_ENDED, J_FAILED };
    frames : 1..FRAMES;
    sent : 0..FRAMES;
    first : offset_t;
    stop : offset_t;
    bytes : byte_t;
    seq : seq_t;
  end;

  host_lane_t : record
    gen : gen_t;
    limit : limit_t;
    committed : offset_t;
    next : offset_t;
    current : 0..JOBS+1;
    resetting : boolean;
    stopped : boolean;
    jobs : array [slot_t] of host_job_t;
  end;

  phase_t : enum { P_RUN, P_RESET, P_CUT, P_DRAINED };
  reader_t : enum { R_IDLE, R_BOUND, R_DISCARD };

  card_lane_t : record
    wgen : gen_t;
    expected : offset_t;
    discard : boolean;
    skip_open : boolean;
    skip_from : offset_t;
    consumed : offset_t;
    count : 0..QCAP;
    queue : array [0..QCAP-1] of item_t;
    reader : reader_t;
    engine : engine_t;
    phase : phase_t;
    cut : boolean;
    dict_flag : boolean;
  end;

  engine_state_t : enum { E_IDLE, E_READ, E_END };
  engine_rec_t : record
    state : engine_state_t;
    job : job_t;
    lane : lane_t;
    next : byte_t;
    seq : seq_t;
    status : status_t;
    dict_on : boolean;
    image : image_t;
    in_load : boolean;
  end;

  -- G_LOADING is the load after an engine reset, G_DRAIN and G_INSTALL the two parts of a reload
  eng_phase_t : enum { G_RUN, G_RESET, G_LOADING, G_DRAIN, G_INSTALL };

var
  host : array [lane_t] of host_lane_t;
  link : array [0..LINK-1] of frame_t;
  link_count : 0..LINK;
  losses : 0..LOSSES;
  clock : enum { C_RUN, C_STOPPED, C_DEAD };
  clock_losses : 0..CLOCK_LOSSES;
  lane : array [lane_t] of card_lane_t;
  engine : array [engine_t] of engine_rec_t;
  txq : array [0..TXQ-1] of out_t;
  txq_count : 0..TXQ;
  eng_phase : eng_phase_t;
  engine_resets : 0..ENGINE_RESETS;
  reloads : 0..RELOADS;
  bound : array [job_t] of boolean;
  dict_valid : boolean;
  image : image_t;
  drain_cut : boolean;
  deadlines : 0..DEADLINES;
  stalls : 0..STALLS;

function job_of(l : lane_t; s : slot_t) : job_t;
begin
  return l * (JOBS+1) + s;
end;

function slot_of(j : job_t) : slot_t;
begin
  return j % (JOBS+1);
end;

function lane_of(j : job_t) : lane_t;
begin
  return j / (JOBS+1);
end;

function jobs_on(l : lane_t) : 0..JOBS;
begin
  return l = 0 ? JOBS : LANE1_JOBS;
end;

function settled(l : lane_t; s : slot_t) : boolean;
begin
  return s > jobs_on(l) | host[l].jobs[s].state = J_SPARE
       | host[l].jobs[s].state = J_ENDED | host[l].jobs[s].state = J_FAILED;
end;

function in_flight(l : lane_t; s : slot_t) : boolean;
begin
  return host[l].jobs[s].state = J_SENDING | host[l].jobs[s].state = J_SENT;
end;

function credit_limit(l : lane_t) : limit_t;
var base : offset_t;
begin
  if UNROUNDED_CREDIT = 1 then
    base := lane[l].consumed;
  else
    base := (lane[l].consumed / WORD) * WORD;
  end;
  if eng_phase = G_RESET | eng_phase = G_LOADING then
    return base;
  end;
  return base + BUF;
end;

-- an old job of the lane still has an engine or a queued output frame
function lane_busy(l : lane_t) : boolean;
begin
  if GENERATION_NO_WAIT = 2 then
    return false;
  end;
  if exists e : engine_t do engine[e].state != E_IDLE & engine[e].lane = l endexists then
    return true;
  end;
  if GENERATION_NO_WAIT = 1 then
    return false;
  end;
  return exists i : 0..TXQ-1 do
    i < txq_count & txq[i].kind != O_GAP & lane_of(txq[i].job) = l
  endexists;
end;

function entries(l : lane_t) : 0..QCAP*(DATA+1);
var c : 0..QCAP*(DATA+1);
begin
  c := 0;
  for i := 0 to QCAP-1 do
    if i < lane[l].count then
      if lane[l].queue[i].kind = I_FRAME then
        c := c + lane[l].queue[i].n + (lane[l].queue[i].opened ? 0 : 1);
      elsif lane[l].queue[i].kind = I_SKIP then
        c := c + 2;
      end;
    end;
  end;
  return c;
end;

-- an open skip is not yet in the lane, so the committed offset stops at its start
function committed(l : lane_t) : offset_t;
begin
  return lane[l].skip_open ? lane[l].skip_from : lane[l].expected;
end;

function report_changed(l : lane_t) : boolean;
begin
  return host[l].gen != lane[l].wgen
       | host[l].limit != credit_limit(l)
       | host[l].committed != committed(l);
end;

function link_has_lane(l : lane_t) : boolean;
begin
  return exists i : 0..LINK-1 do
    i < link_count & link[i].lane = l
  endexists;
end;

-- a job start waits for the dispatcher, output waits for queue space
function token_ready(l : lane_t) : boolean;
begin
  alias item : lane[l].queue[0] do
    if lane[l].reader = R_BOUND then
      if engine[lane[l].engine].state != E_READ then
        return false;
      end;
      if item.kind = I_FRAME then
        if !item.last then
          return txq_count < TXQ;
        end;
      end;
    elsif item.kind = I_FRAME then
      if item.first & !item.opened then
        return false;
      end;
    end;
    if item.kind = I_SKIP then
      return OLD_GAP_RULE = 1 | txq_count < TXQ;
    end;
  endalias;
  return true;
end;

procedure push_item(l : lane_t; item : item_t);
begin
  assert lane[l].count < QCAP "lane queue overflow";
  lane[l].queue[lane[l].count] := item;
  lane[l].count := lane[l].count + 1;
end;

-- a skip is a two-entry marker at its first offset
procedure push_skip(l : lane_t; from : offset_t; upto : offset_t);
var item : item_t;
begin
  assert upto >= from + 2 "skip shorter than its marker";
  undefine item;
  item.kind := I_SKIP;
  item.offset := from;
  item.skip_to := upto;
  push_item(l, item);
end;

procedure drop_open_skip(l : lane_t);
begin
  lane[l].skip_open := false;
  undefine lane[l].skip_from;
end;

procedure pop_item(l : lane_t);
begin
  for i := 0 to QCAP-1 do
    if i + 1 < lane[l].count then
      lane[l].queue[i] := lane[l].queue[i+1];
    end;
  end;
  lane[l].count := lane[l].count - 1;
  undefine lane[l].queue[lane[l].count];
end;

procedure clear_queue(l : lane_t);
begin
  lane[l].count := 0;
  undefine lane[l].queue;
end;

procedure push_out(o : out_t);
begin
  assert txq_count < TXQ "transmit queue overflow";
  txq[txq_count] := o;
  txq_count := txq_count + 1;
end;

procedure pop_link();
begin
  for i := 0 to LINK-1 do
    if i + 1 < link_count then
      link[i] := link[i+1];
    end;
  end;
  link_count := link_count - 1;
  undefine link[link_count];
end;

procedure engine_idle(e : engine_t);
begin
  engine[e].state := E_IDLE;
  undefine engine[e].job;
  undefine engine[e].lane;
  undefine engine[e].next;
  undefine engine[e].seq;
  undefine engine[e].status;
  undefine engine[e].dict_on;
  undefine engine[e].image;
  undefine engine[e].in_load;
end;

-- the dictionary as the engine sees it, held from the bind unless the flag is taken live
function engine_dict_on(e : engine_t) : boolean;
begin
  if LIVE_DICT_FLAG = 1 then
    return engine[e].dict_on | dict_valid;
  end;
  return engine[e].dict_on;
end;

function holds_dictionary(e : engine_t) : boolean;
begin
  if engine[e].state = E_IDLE then
    return false;
  end;
  return engine_dict_on(e);
end;

-- every read of the store and index by a job with the dictionary on
procedure dictionary_read(e : engine_t);
begin
  if engine_dict_on(e) then
    assert !engine[e].in_load "job bound during the load runs with the dictionary on";
    assert (eng_phase = G_RUN | eng_phase = G_DRAIN) & engine[e].image = image
      "job sees a second dictionary";
  end;
end;

-- the installer's condition to end the drain
function drain_done() : boolean;
begin
  if OLD_INSTALL_RULE = 1 then
    return forall e : engine_t do engine[e].state = E_IDLE endforall;
  end;
  if DRAIN_BY_READER_FLAG = 1 then
    if exists l : lane_t do lane[l].dict_flag endexists then
      return false;
    end;
  end;
  return forall e : engine_t do
           !holds_dictionary(e) | (RELOAD_IGNORES_ENDING = 1 & engine[e].state = E_END)
         endforall;
end;

procedure reader_idle(l : lane_t; r : reader_t);
begin
  lane[l].reader := r;
  undefine lane[l].engine;
end;

procedure end_job(l : lane_t; s : status_t);
var e : engine_t;
begin
  e := lane[l].engine;
  engine[e].state := E_END;
  engine[e].status := s;
  undefine engine[e].next;
end;

procedure gap_report(l : lane_t; from : offset_t; upto : offset_t);
var o : out_t;
begin
  if OLD_GAP_RULE = 0 then
    undefine o;
    o.kind := O_GAP;
    o.lane := l;
    o.gen := lane[l].wgen;
    o.from := from;
    o.upto := upto;
    push_out(o);
  end;
end;

procedure install();
begin
  for e : engine_t do
    assert !holds_dictionary(e) "dictionary changed inside a job";
  end;
  drain_cut := false;
end;

procedure cut_job(l : lane_t);
begin
  if CUT_WITHOUT_END = 0 then
    end_job(l, S_RELOAD);
  end;
  reader_idle(l, R_DISCARD);
end;

-- host side of a lane report
procedure host_fail(l : lane_t; s : slot_t);
begin
  host[l].jobs[s].state := J_FAILED;
  undefine host[l].jobs[s].seq;
  if host[l].current = s then
    host[l].current := s + 1;
  end;
end;

procedure host_report(l : lane_t);
begin
  if host[l].gen != lane[l].wgen then
    for s : slot_t do
      if in_flight(l, s) then
        if !(CLOCK_LOSS_EXCEPTION = 1 & lane[l].cut) then
          host_fail(l, s);
        end;
      end;
    end;
    host[l].next := committed(l);
    host[l].resetting := false;
  end;
  host[l].gen := lane[l].wgen;
  host[l].limit := credit_limit(l);
  host[l].committed := committed(l);
end;

procedure host_output(o : out_t);
var l : lane_t; s : slot_t;
begin
  if o.kind = O_GAP then
    l := o.lane;
    if o.gen = host[l].gen then
      for t : slot_t do
        if in_flight(l, t) then
          if GAP_FAILS_OPEN_JOBS = 1 then
            if host[l].jobs[t].first < o.upto & o.from < host[l].jobs[t].stop then
              host_fail(l, t);
            end;
          else
            if o.from <= host[l].jobs[t].first & host[l].jobs[t].first < o.upto then
              host_fail(l, t);
            end;
          end;
        end;
      end;
    end;
  else
    l := lane_of(o.job);
    s := slot_of(o.job);
    assert in_flight(l, s) "output frame for a job that is not in flight";
    assert o.seq = host[l].jobs[s].seq "output frame out of sequence";
    if o.kind = O_DATA then
      host[l].jobs[s].seq := o.seq + 1;
    else
      if o.status = S_COMPLETE then
        assert host[l].jobs[s].state = J_SENT "job complete before the host sent it";
      end;
      host[l].jobs[s].state := J_ENDED;
      undefine host[l].jobs[s].seq;
      if host[l].current = s & HOST_SENDS_AFTER_END = 0 then
        host[l].current := s + 1;
      end;
      if o.status = S_RELOAD then
        assert host[l].jobs[jobs_on(l)].state = J_SPARE "second job sent again on one lane";
        host[l].jobs[jobs_on(l)].state := J_UNSENT;
      end;
    end;
  end;
end;

startstate
begin
  undefine host;
  for l : lane_t do
    host[l].gen := 0;
    host[l].limit := BUF;
    host[l].committed := 0;
    host[l].next := 0;
    host[l].current := 0;
    host[l].resetting := false;
    host[l].stopped := false;
    for s : slot_t do
      host[l].jobs[s].state := s < jobs_on(l) ? J_UNSENT : J_SPARE;
    end;
  end;
  undefine link;
  link_count := 0;
  losses := 0;
  clock := C_RUN;
  clock_losses := 0;
  undefine lane;
  for l : lane_t do
    lane[l].wgen := 0;
    lane[l].expected := 0;
    lane[l].discard := false;
    lane[l].skip_open := false;
    lane[l].consumed := 0;
    lane[l].count := 0;
    lane[l].reader := R_IDLE;
    lane[l].phase := P_RUN;
    lane[l].cut := false;
    if DRAIN_BY_READER_FLAG = 1 then
      lane[l].dict_flag := false;
    end;
  end;
  for e : engine_t do
    engine_idle(e);
  end;
  undefine txq;
  txq_count := 0;
  eng_phase := G_RUN;
  engine_resets := 0;
  reloads := 0;
  for j : job_t do
    bound[j] := false;
  end;
  dict_valid := true;
  image := 0;
  drain_cut := false;
  deadlines := 0;
  stalls := 0;
end;

-- host sends
ruleset l : lane_t; frames : 1..FRAMES; n : 1..DATA do
  rule "host sends a frame"
    !host[l].resetting & !host[l].stopped & link_count < LINK
    & (host[l].current < jobs_on(l)
       | (host[l].current = jobs_on(l)
          & (host[l].jobs[jobs_on(l)].state = J_UNSENT | host[l].jobs[jobs_on(l)].state = J_SENDING)))
    & host[l].next + n < host[l].limit
    & (host[l].jobs[host[l].current].state = J_UNSENT
       | frames = host[l].jobs[host[l].current].frames)
  ==>
  var s : slot_t; f : frame_t;
  begin
    s := host[l].current;
    alias j : host[l].jobs[s] do
      if j.state = J_UNSENT then
        j.state := J_SENDING;
        j.frames := frames;
        j.sent := 0;
        j.first := host[l].next;
        j.bytes := 0;
        j.seq := 0;
      end;
      f.reset := false;
      f.lane := l;
      f.gen := host[l].gen;
      f.offset := host[l].next;
      f.n := n;
      f.first := j.sent = 0;
      f.last := j.sent + 1 = j.frames;
      f.job := job_of(l, s);
      f.base := j.bytes;
      link[link_count] := f;
      link_count := link_count + 1;
      j.sent := j.sent + 1;
      j.bytes := j.bytes + n;
      host[l].next := host[l].next + n + 1;
      j.stop := host[l].next;
      if j.sent = j.frames then
        if j.state = J_SENDING then
          j.state := J_SENT;
        end;
        host[l].current := s + 1;
      end;
    endalias;
  end;
end;

-- the lane and job timeouts are far longer than a frame on the link, so
-- neither fires while a frame of the lane is still in flight
ruleset l : lane_t do
  -- a lane reset is repeated until the generation changes, because the lag of an open skip
  -- can end after the reset was sent, and that reset frame may have been lost
  rule "host resets a lagging lane"
    (host[l].committed < host[l].next | (host[l].resetting & RESET_ONLY_WHILE_LAGGING = 0))
    & !host[l].stopped & !link_has_lane(l) & link_count < LINK
    & !report_changed(l)
  ==>
  var f : frame_t;
  begin
    undefine f;
    f.reset := true;
    f.lane := l;
    link[link_count] := f;
    link_count := link_count + 1;
    host[l].resetting := true;
  end;
end;

-- with JOB_TIMEOUT at 0 nothing ends a job whose host stops in the middle of it
ruleset l : lane_t do
  rule "host stops sending for good"
    stalls < STALLS & host[l].current < jobs_on(l) & host[l].jobs[host[l].current].state = J_SENDING
  ==>
  begin
    stalls := stalls + 1;
    host[l].stopped := true;
  end;
end;

-- link and receive MAC
rule "frame lost on the link"
  link_count > 0 & losses < LOSSES & clock = C_RUN
==>
begin
  losses := losses + 1;
  pop_link();
end;

rule "frame dropped while the receive clock is stopped"
  link_count > 0 & clock != C_RUN
==>
begin
  pop_link();
end;

rule "lane writer takes a frame"
  link_count > 0 & clock = C_RUN
==>
var f : frame_t; l : lane_t; item : item_t; view : offset_t;
begin
  f := link[0];
  pop_link();
  l := f.lane;
  alias w : lane[l] do
    if f.reset then
      if w.phase = P_RUN & eng_phase != G_RESET then
        clear_queue(l);
        undefine item;
        item.kind := I_RESET;
        push_item(l, item);
        w.consumed := w.expected;
        drop_open_skip(l);
        w.phase := P_RESET;
      end;
    elsif w.phase = P_RUN & f.gen = w.wgen & f.offset >= w.expected then
      -- credit, for a frame to be discarded as well as one to be committed
      view := (w.consumed / WORD) * WORD;
      assert f.offset + f.n < view + BUF "legal frame rejected as an overrun";

      -- gap rule
      if f.first | (f.offset = w.expected & !w.discard) then
        if w.skip_open then
          push_skip(l, w.skip_from, f.offset);
          drop_open_skip(l);
        elsif f.offset > w.expected then
          push_skip(l, w.expected, f.offset);
        end;
        undefine item;
        item.kind := I_FRAME;
        item.offset := f.offset;
        item.n := f.n;
        item.job := f.job;
        item.base := f.base;
        item.first := f.first;
        item.last := f.last;
        item.opened := false;
        push_item(l, item);
        w.discard := false;
      elsif !w.skip_open then
        w.skip_open := true;
        w.skip_from := w.expected;
        w.discard := true;
      end;
      w.expected := f.offset + f.n + 1;
    end;
  endalias;
end;

-- adjacent skips of discarded frames merge while the record FIFO is full, and the model lets
-- them merge at any time
ruleset l : lane_t do
  rule "lane writer writes an open skip"
    lane[l].skip_open
  ==>
  begin
    push_skip(l, lane[l].skip_from, lane[l].expected);
    drop_open_skip(l);
  end;
end;

-- receive clock
rule "receive clock stops"
  clock = C_RUN & clock_losses < CLOCK_LOSSES
==>
var item : item_t;
begin
  clock_losses := clock_losses + 1;
  clock := C_STOPPED;
  for l : lane_t do
    if lane[l].phase = P_RUN then
      -- an open skip is lost with the clock, and the new generation starts at its first offset
      if lane[l].skip_open then
        lane[l].expected := lane[l].skip_from;
        drop_open_skip(l);
      end;
      undefine item;
      item.kind := I_CUT;
      push_item(l, item);
      lane[l].phase := P_CUT;
    end;
  end;
end;

rule "receive clock stays stopped"
  clock = C_STOPPED
==>
begin
  clock := C_DEAD;
end;

rule "receive clock returns"
  clock = C_STOPPED
==>
begin
  clock := C_RUN;
end;

-- lane reader and dispatcher
ruleset l : lane_t do
  rule "lane reader takes a token"
    lane[l].count > 0 & eng_phase != G_RESET & token_ready(l)
  ==>
  var e : engine_t; o : out_t;
  begin
    alias r : lane[l] do
    alias item : lane[l].queue[0] do
      switch item.kind
      case I_FRAME:
        -- the marker and the data of one frame are taken in one step
        if r.reader = R_BOUND then
          e := r.engine;
          assert item.opened | !item.first "job start inside an open job";
          assert item.job = engine[e].job "byte of another job";
          assert item.base = engine[e].next "byte out of order";
          dictionary_read(e);
          engine[e].next := engine[e].next + item.n;
          if item.last then
            end_job(l, S_COMPLETE);
            reader_idle(l, R_IDLE);
          else
            undefine o;
            o.kind := O_DATA;
            o.job := engine[e].job;
            o.seq := engine[e].seq;
            push_out(o);
            engine[e].seq := engine[e].seq + 1;
          end;
        else
          assert r.reader = R_DISCARD "frame with no job open";
        end;
        r.consumed := item.offset + item.n + 1;
        pop_item(l);

      case I_SKIP:
        gap_report(l, item.offset, item.skip_to);
        if r.reader = R_BOUND then
          end_job(l, S_GAP);
          reader_idle(l, R_IDLE);
        end;
        r.consumed := item.skip_to;
        pop_item(l);

      case I_CUT, I_RESET:
        assert (item.kind = I_CUT & r.phase = P_CUT)
             | (item.kind = I_RESET & r.phase = P_RESET) "lane event in the wrong phase";
        if r.reader = R_BOUND then
          if item.kind = I_CUT then
            end_job(l, S_CLOCK_LOST);
          else
            end_job(l, S_LANE_RESET);
          end;
        end;
        r.cut := CLOCK_LOSS_EXCEPTION = 1 & item.kind = I_CUT;
        reader_idle(l, R_IDLE);
        r.phase := P_DRAINED;
        pop_item(l);
      end;
    endalias;
    endalias;
  end;
end;

ruleset l : lane_t; e : engine_t do
  rule "dispatcher binds a job"
    lane[l].count > 0 & lane[l].reader != R_BOUND & eng_phase != G_RESET
    & lane[l].queue[0].kind = I_FRAME & lane[l].queue[0].first & !lane[l].queue[0].opened
    & engine[e].state = E_IDLE
  ==>
  var j : job_t;
  begin
    j := lane[l].queue[0].job;
    assert !bound[j] "job bound twice";
    bound[j] := true;
    engine[e].state := E_READ;
    engine[e].job := j;
    engine[e].lane := l;
    engine[e].next := 0;
    engine[e].seq := 0;
    engine[e].dict_on := dict_valid;
    engine[e].in_load := eng_phase != G_RUN;
    if dict_valid then
      engine[e].image := image;
    end;
    if DRAIN_BY_READER_FLAG = 1 then
      lane[l].dict_flag := dict_valid;
    end;
    lane[l].reader := R_BOUND;
    lane[l].engine := e;
    lane[l].consumed := lane[l].consumed + 1;
    lane[l].queue[0].opened := true;
  end;
end;

ruleset l : lane_t do
  rule "job timeout"
    lane[l].reader = R_BOUND & lane[l].count = 0 & eng_phase != G_RESET & !link_has_lane(l)
    & host[l].jobs[slot_of(engine[lane[l].engine].job)].state != J_SENDING
  ==>
  begin
    end_job(l, S_TIMEOUT);
    reader_idle(l, R_DISCARD);
  end;

  -- the deadline cuts a job that still takes entries, as the job timeout does
  rule "lane reader ends a job at the drain deadline"
    drain_cut & lane[l].reader = R_BOUND & engine_dict_on(lane[l].engine)
  ==>
  begin
    cut_job(l);
  end;
end;

ruleset e : engine_t do
  rule "engine ends its job"
    engine[e].state = E_END & txq_count < TXQ
  ==>
  var o : out_t;
  begin
    dictionary_read(e);
    undefine o;
    o.kind := O_END;
    o.job := engine[e].job;
    o.seq := engine[e].seq;
    o.status := engine[e].status;
    push_out(o);
    engine_idle(e);
  end;
end;

-- transmit MAC
rule "transmit MAC sends a frame"
  txq_count > 0
==>
var o : out_t;
begin
  o := txq[0];
  for i := 0 to TXQ-1 do
    if i + 1 < txq_count then
      txq[i] := txq[i+1];
    end;
  end;
  txq_count := txq_count - 1;
  undefine txq[txq_count];
  for l : lane_t do
    host_report(l);
  end;
  host_output(o);
end;

rule "transmit MAC sends a credit frame"
  txq_count = 0 & exists l : lane_t do report_changed(l) endexists
==>
begin
  for l : lane_t do
    host_report(l);
  end;
end;

-- generations
ruleset l : lane_t do
  rule "lane starts a new generation"
    (lane[l].phase = P_DRAINED | (RESTART_AT_CONSUMED = 1 & lane[l].phase = P_CUT))
    & clock = C_RUN & eng_phase != G_RESET
    & !lane_busy(l)
  ==>
  begin
    assert lane[l].wgen < MAXGEN "generation overflow in the model";
    if RESTART_AT_CONSUMED = 1 then
      lane[l].expected := lane[l].consumed;
      if lane[l].count > 0 then
        if lane[l].queue[lane[l].count-1].kind = I_CUT then
          lane[l].count := lane[l].count - 1;
          undefine lane[l].queue[lane[l].count];
        end;
      end;
    else
      assert lane[l].count = 0 "new generation over queued entries";
    end;
    lane[l].wgen := lane[l].wgen + 1;
    lane[l].discard := false;
    lane[l].phase := P_RUN;
  end;
end;

-- engine reset and loader
rule "engine reset"
  engine_resets < ENGINE_RESETS & eng_phase != G_RESET
==>
begin
  engine_resets := engine_resets + 1;
  eng_phase := G_RESET;
  for e : engine_t do
    engine_idle(e);
  end;
  undefine txq;
  txq_count := 0;
  for l : lane_t do
    clear_queue(l);
    lane[l].consumed := lane[l].expected;
    drop_open_skip(l);
    reader_idle(l, R_IDLE);
    lane[l].phase := P_DRAINED;
    lane[l].cut := false;
    if DRAIN_BY_READER_FLAG = 1 then
      lane[l].dict_flag := false;
    end;
  end;
  dict_valid := false;
  drain_cut := false;
end;

rule "engine reset ends"
  eng_phase = G_RESET & (RESET_WAITS_FOR_CLOCK = 0 | clock = C_RUN)
==>
begin
  eng_phase := G_LOADING;
end;

rule "loader installs an image"
  eng_phase = G_LOADING
==>
begin
  install();
  image := image + 1;
  dict_valid := true;
  eng_phase := G_RUN;
end;

-- the start marker reaches the engine domain, binding goes on with the dictionary off
rule "reload request"
  eng_phase = G_RUN & reloads < RELOADS
==>
begin
  reloads := reloads + 1;
  dict_valid := false;
  eng_phase := G_DRAIN;
end;

rule "drain deadline"
  eng_phase = G_DRAIN & !drain_cut & deadlines < DEADLINES
==>
begin
  deadlines := deadlines + 1;
  drain_cut := true;
  if DEADLINE_INSTALLS = 1 then
    for l : lane_t do
      if lane[l].reader = R_BOUND then
        if engine_dict_on(lane[l].engine) then
          cut_job(l);
        end;
      end;
    end;
    install();
    eng_phase := G_INSTALL;
  end;
end;

rule "reload installs the image"
  eng_phase = G_DRAIN & drain_done()
==>
begin
  install();
  eng_phase := G_INSTALL;
end;

rule "loader accepts the image"
  eng_phase = G_INSTALL
==>
begin
  image := image + 1;
  dict_valid := true;
  eng_phase := G_RUN;
end;

rule "loader ends with the dictionary off"
  eng_phase = G_INSTALL
==>
begin
  eng_phase := G_RUN;
end;

rule "quiescent"
  clock = C_DEAD | forall l : lane_t do host[l].stopped | forall s : slot_t do settled(l, s) endforall endforall
==>
begin
end;

invariant "one job per engine and one engine per job"
  forall e : engine_t do forall f : engine_t do
    (e != f & engine[e].state != E_IDLE & engine[f].state != E_IDLE) -> engine[e].job != engine[f].job
  endforall endforall;

invariant "bound lane has a reading engine"
  forall l : lane_t do
    lane[l].reader = R_BOUND ->
      (engine[lane[l].engine].state = E_READ & engine[lane[l].engine].lane = l)
  endforall;

invariant "lane buffer within its size"
  forall l : lane_t do entries(l) <= BUF endforall;

invariant "queued entries in offset order"
  forall l : lane_t do forall i : 0..QCAP-2 do
    (i + 1 < lane[l].count
     & lane[l].queue[i].kind = I_FRAME & lane[l].queue[i+1].kind = I_FRAME)
    -> lane[l].queue[i].offset < lane[l].queue[i+1].offset
  endforall endforall;

liveness "every sent job ends or is reported"
  clock = C_DEAD
  | forall l : lane_t do host[l].stopped | forall s : slot_t do !in_flight(l, s) endforall endforall;

invariant "drain held by a job bound with the dictionary off"
  (eng_phase = G_DRAIN & forall e : engine_t do !holds_dictionary(e) endforall)
  -> drain_done();

liveness "engine domain leaves reset"
  eng_phase != G_RESET;

liveness "reload drain ends"
  eng_phase != G_DRAIN;
