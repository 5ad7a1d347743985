-- Replay checker update pipeline, cycle by cycle

const
  SEQS      : 8;
  WINDOW    : 4;
  BEATS     : 2;
  BEAT_FIFO : 3;
  PACKETS   : 2;
  SRAM_Q    : 2;
  LATENCY   : 1;

type
  seq_t    : 0..SEQS-1;
  slot_t   : 0..WINDOW-1;
  beat_t   : 0..BEATS-1;
  class_t  : enum { C_NEW, C_REPLAY, C_JUMP, C_VIOLATION };
  mode_t   : enum { M_WRITE, M_COMPARE, M_NONE };
  kind_t   : enum { NO_DLLP, ACK };
  start_t  : enum { IDLE, FIRST, LAST };

  -- window state, one copy per view
  window_t : record
    next   : seq_t;
    active : boolean;
    rpos   : seq_t;
    armed  : boolean;
  end;

  -- packet descriptor between classification and the SRAM issue stage
  packet_t : record
    seq       : seq_t;
    mode      : mode_t;
    decided   : boolean;
    committed : boolean;
    good      : boolean;
    partial   : boolean;
    mismatch  : boolean;
    expect    : boolean;
    issued    : 0..BEATS;
    reads     : 0..BEATS;
    answered  : 0..BEATS;
  end;

  beat_entry_t : record
    beat : beat_t;
    data : boolean;
  end;

  op_t : record
    write : boolean;
    slot  : slot_t;
    beat  : beat_t;
    seq   : seq_t;
    data  : boolean;
    age   : 0..LATENCY;
  end;

var
  -- shared acknowledgement state, written by the DLLP path only
  acked : seq_t;
  floor : seq_t;

  -- atomic reference: the message model's checker applied at the first beat
  spec      : window_t;
  spec_tag  : array [slot_t] of seq_t;
  spec_data : array [slot_t] of boolean;

  -- pipeline window registers, updated at the last beat
  pipe      : window_t;

  -- slot table in EBR: registered read, write at commit
  slot_good : array [slot_t] of boolean;
  slot_tag  : array [slot_t] of seq_t;
  read_good : boolean;
  read_tag  : seq_t;
  read_due  : boolean;

  -- packet being received
  rx_busy   : boolean;
  rx_seq    : seq_t;
  rx_data   : boolean;
  rx_good   : boolean;
  rx_class  : class_t;
  rx_compare: boolean;
  rx_next   : window_t;

  -- descriptor queue, beat FIFO in EBR, SRAM command queue and array
  desc       : array [0..PACKETS-1] of packet_t;
  desc_count : 0..PACKETS;
  beats      : array [0..BEAT_FIFO-1] of beat_entry_t;
  beat_count : 0..BEAT_FIFO;
  ops        : array [0..SRAM_Q-1] of op_t;
  op_count   : 0..SRAM_Q;
  sram_seq   : array [slot_t] of array [beat_t] of seq_t;
  sram_data  : array [slot_t] of array [beat_t] of boolean;

  -- a slot whose shadow the pipeline lost on purpose (overrun)
  lost : array [slot_t] of boolean;

function Dist(a : seq_t; b : seq_t) : 0..SEQS-1;
begin
  return (a - b + SEQS) % SEQS;
end;

function Min(a : 0..2*SEQS; b : 0..2*SEQS) : 0..2*SEQS;
begin
  if a < b then return a; else return b; end;
end;

function Outstanding(w : window_t) : 0..SEQS-1;
begin
  return (w.next - acked - 1 + 2 * SEQS) % SEQS;
end;

-- classification shared by both views; returns the window after the packet
procedure Classify(p : seq_t; var w : window_t; var c : class_t);
var out : 0..SEQS-1; span : 0..2*SEQS; back : 0..SEQS-1;
begin
  out := Outstanding(w);
  span := Min(WINDOW, Dist(acked, floor) + out);
  back := Dist(w.next, p);
  if p = w.next then
    if out >= WINDOW then
      c := C_VIOLATION;
    else
      c := C_NEW;
      w.next := (p + 1) % SEQS;
      w.active := false;
      undefine w.rpos;
    end;
  elsif back >= 1 & back <= span then
    c := C_REPLAY;
    w.rpos := (p + 1) % SEQS;
    w.active := w.rpos != w.next;
    if !w.active then undefine w.rpos; end;
  elsif w.armed & Dist(p, acked) >= 1 & Dist(p, acked) <= WINDOW then
    c := C_JUMP;
    w.next := (p + 1) % SEQS;
    w.active := false;
    undefine w.rpos;
  else
    c := C_VIOLATION;
  end;
  w.armed := false;
end;

-- atomic reference step for a whole packet
procedure SpecPacket(p : seq_t; data : boolean; good : boolean; var compare : boolean; var mismatch : boolean);
var c : class_t;
begin
  compare := false;
  mismatch := false;
  if !good then
    spec.armed := true;
    return;
  end;
  Classify(p, spec, c);
  if c = C_REPLAY & !isundefined(spec_tag[p % WINDOW]) & spec_tag[p % WINDOW] = p then
    compare := true;
    mismatch := spec_data[p % WINDOW] != data;
  elsif c != C_VIOLATION then
    spec_tag[p % WINDOW] := p;
    spec_data[p % WINDOW] := data;
  end;
end;

-- DLLP path, applied first in the cycle
procedure Dllp(kind : kind_t; n : seq_t);
var out : 0..SEQS-1; k : 0..SEQS-1; lag : 0..2*SEQS;
begin
  if kind = NO_DLLP then return; end;
  out := Outstanding(pipe);
  k := Dist(n, acked);
  if k > 0 & k <= out then
    -- grace covers only the last acknowledged number here
    floor := (n - 1 + SEQS) % SEQS;
    acked := n;
  end;
end;

-- SRAM completes its oldest command; a read answers the oldest issued beat
procedure SramComplete();
var o : op_t; d : 0..PACKETS-1; found : boolean;
begin
  o := ops[0];
  for i : 0..SRAM_Q-1 do
    if i + 1 < op_count then ops[i] := ops[i + 1]; end;
  end;
  op_count := op_count - 1;
  undefine ops[op_count];

  if o.write then
    sram_seq[o.slot][o.beat] := o.seq;
    sram_data[o.slot][o.beat] := o.data;
    return;
  end;

  -- the answered packet is the oldest descriptor with an unanswered read
  found := false;
  for i : 0..PACKETS-1 do
    if !found & i < desc_count then
      if desc[i].answered < desc[i].reads then
        d := i;
        found := true;
      end;
    end;
  end;
  assert found "read answer without a waiting beat";
  assert desc[d].seq = o.seq & desc[d].answered = o.beat "read answer out of order";

  -- check byte covers sequence number and beat number
  assert !isundefined(sram_seq[o.slot][o.beat]) & sram_seq[o.slot][o.beat] = o.seq
    "compare read a stale or foreign shadow word";
  if sram_data[o.slot][o.beat] != o.data then
    desc[d].mismatch := true;
  end;
  desc[d].answered := desc[d].answered + 1;
end;

-- issue stage: one command per cycle, packets strictly in order
procedure Issue();
var p : packet_t;
begin
  if desc_count = 0 then return; end;
  p := desc[0];

  if p.mode = M_WRITE & !p.committed then return; end;
  if !p.decided then return; end;

  if p.issued < BEATS & beat_count > 0 then
    if p.mode = M_COMPARE & !p.partial & op_count < SRAM_Q |
       p.mode = M_WRITE & p.good & !p.partial & op_count < SRAM_Q then
      ops[op_count].write := p.mode = M_WRITE;
      ops[op_count].slot := p.seq % WINDOW;
      ops[op_count].beat := p.issued;
      ops[op_count].seq := p.seq;
      ops[op_count].data := beats[0].data;
      ops[op_count].age := 0;
      op_count := op_count + 1;
      if p.mode = M_COMPARE then desc[0].reads := p.reads + 1; end;
    elsif p.mode = M_COMPARE & !p.partial | p.mode = M_WRITE & p.good & !p.partial then
      return;
    end;
    desc[0].issued := p.issued + 1;
    for i : 0..BEAT_FIFO-1 do
      if i + 1 < beat_count then beats[i] := beats[i + 1]; end;
    end;
    beat_count := beat_count - 1;
    undefine beats[beat_count];
  end;
end;

-- retire the oldest packet once every beat is issued, answered and committed
procedure Retire();
var p : packet_t;
begin
  if desc_count = 0 then return; end;
  p := desc[0];
  if !p.decided | !p.committed | p.issued < BEATS then return; end;
  if p.answered < p.reads then return; end;

  if p.mode = M_COMPARE & p.good & !p.partial then
    assert p.mismatch = p.expect "pipeline compare differs from the message model";
  end;
  if p.mode = M_COMPARE & p.good & p.partial then
    assert !p.mismatch "partial compare reported a mismatch";
  end;

  for i : 0..PACKETS-1 do
    if i + 1 < desc_count then desc[i] := desc[i + 1]; end;
  end;
  desc_count := desc_count - 1;
  undefine desc[desc_count];
end;

-- drop shadow state that can never be compared again, so that equal futures
-- share one state; a slot with a queued command or packet is kept
function Stale(q : seq_t) : boolean;
begin
  return (Dist(spec.next, q) = 0 | Dist(spec.next, q) > WINDOW) &
         (Dist(pipe.next, q) = 0 | Dist(pipe.next, q) > WINDOW);
end;

procedure Forget();
var busy : boolean;
begin
  for s : slot_t do
    busy := exists i : 0..SRAM_Q-1 do i < op_count & ops[i].slot = s end |
            exists i : 0..PACKETS-1 do i < desc_count & desc[i].seq % WINDOW = s end;
    if !busy & !isundefined(spec_tag[s]) then
      if Stale(spec_tag[s]) then undefine spec_tag[s]; undefine spec_data[s]; end;
    end;
    if !busy & slot_good[s] then
      if Stale(slot_tag[s]) then slot_good[s] := false; undefine slot_tag[s]; end;
    end;
    if !busy & !slot_good[s] & isundefined(spec_tag[s]) then
      undefine sram_seq[s];
      undefine sram_data[s];
      lost[s] := false;
    end;
  end;
end;

-- first-beat numbers: the next new one, two beyond it, or one of the window
-- behind it, where only a replay carries data that differs from the
-- original; DLLP numbers: the acknowledged one or up to a window ahead
-- each ACK advances by one; several in a row reach any larger step
rule "DLLP tap"
  Outstanding(pipe) > 0
==>
begin
  Dllp(ACK, (acked + 1) % SEQS);
  Forget();
end;

rule "grace time passes"
  floor != acked
==>
begin
  floor := acked;
  Forget();
end;

rule "SRAM completes a command"
  op_count > 0
==>
begin
  SramComplete();
  Forget();
end;

ruleset start : start_t; offset : 0..WINDOW+2; data : boolean; good : boolean do
  rule "cycle"
    (start = FIRST ? !data | offset > 2 : offset = 0 & !data & good) &
    (start != FIRST | !rx_busy & desc_count < PACKETS) &
    (start != LAST | rx_busy) &
    !(exists i : 0..SRAM_Q-1 do i < op_count & ops[i].age = LATENCY end)
  ==>
  var compare : boolean; mismatch : boolean; w : window_t; c : class_t;
      slot : slot_t; full : boolean; p : seq_t;
  begin
    -- age SRAM commands; DLLPs and grace ticks between cycles act first in the next one
    for i : 0..SRAM_Q-1 do
      if i < op_count then ops[i].age := ops[i].age + 1; end;
    end;

    -- slot table answer for the packet that started last cycle
    if read_due then
      read_due := false;
      if rx_class = C_REPLAY then
        -- decided by the registered slot read
        if rx_good then
          assert (read_good & read_tag = rx_seq) = rx_compare | lost[rx_seq % WINDOW]
            "slot table and message model disagree on the shadow";
        end;
        desc[desc_count - 1].mode := (read_good & read_tag = rx_seq ? M_COMPARE : M_WRITE);
      end;
      desc[desc_count - 1].decided := true;
      undefine read_good;
      undefine read_tag;
    end;

    -- issue and retire
    Issue();
    Retire();

    -- packet beat
    if start = FIRST then
      p := (offset <= 2 ? (pipe.next + offset) % SEQS : (pipe.next - offset + 2 + SEQS) % SEQS);
      SpecPacket(p, data, good, compare, mismatch);
      w := pipe;
      Classify(p, w, c);
      rx_busy := true;
      rx_seq := p;
      rx_data := data;
      rx_good := good;
      rx_class := c;
      rx_compare := compare;
      rx_next := w;

      slot := p % WINDOW;
      read_good := slot_good[slot];
      if slot_good[slot] then read_tag := slot_tag[slot]; else undefine read_tag; end;
      read_due := true;

      desc[desc_count].seq := p;
      desc[desc_count].mode := (c = C_VIOLATION ? M_NONE : (c = C_REPLAY ? M_COMPARE : M_WRITE));
      desc[desc_count].decided := false;
      desc[desc_count].committed := false;
      desc[desc_count].good := false;
      desc[desc_count].partial := false;
      desc[desc_count].mismatch := false;
      desc[desc_count].expect := mismatch;
      desc[desc_count].issued := 0;
      desc[desc_count].reads := 0;
      desc[desc_count].answered := 0;
      desc_count := desc_count + 1;
    end;

    if start != IDLE then
      -- a full beat FIFO drops the beat and marks the packet partial
      full := beat_count = BEAT_FIFO;
      if full then
        desc[desc_count - 1].partial := true;
        desc[desc_count - 1].issued := desc[desc_count - 1].issued + 1;
      else
        beats[beat_count].beat := (start = FIRST ? 0 : 1);
        beats[beat_count].data := rx_data;
        beat_count := beat_count + 1;
      end;
    end;

    if start = LAST then
      -- commit: the window registers take the decision made at the first beat
      rx_busy := false;
      desc[desc_count - 1].committed := true;
      desc[desc_count - 1].good := rx_good;
      slot := rx_seq % WINDOW;
      if rx_good then
        pipe := rx_next;
      else
        pipe.armed := true;
      end;
      assert pipe = spec "window registers differ from the message model";
    end;

    -- slot table write at commit of a writing packet, after the decision is known
    if start = LAST & !read_due then
      if desc[desc_count - 1].mode = M_WRITE then
        slot := rx_seq % WINDOW;
        if rx_good & !desc[desc_count - 1].partial then
          slot_good[slot] := true;
          slot_tag[slot] := rx_seq;
          lost[slot] := false;
        elsif rx_good then
          -- overrun lost the shadow write
          slot_good[slot] := false;
          undefine slot_tag[slot];
          lost[slot] := true;
        end;
      end;
      undefine rx_seq;
      undefine rx_data;
      undefine rx_good;
      undefine rx_class;
      undefine rx_compare;
      undefine rx_next;
    end;
    Forget();
  end;
end;

startstate
begin
  acked := SEQS - 1;
  floor := SEQS - 1;
  spec.next := 0;
  spec.active := false;
  undefine spec.rpos;
  spec.armed := false;
  pipe := spec;
  undefine spec_tag;
  undefine spec_data;
  for s : slot_t do
    slot_good[s] := false;
    lost[s] := false;
  end;
  undefine slot_tag;
  undefine read_good;
  undefine read_tag;
  read_due := false;
  rx_busy := false;
  undefine rx_seq;
  undefine rx_data;
  undefine rx_good;
  undefine rx_class;
  undefine rx_compare;
  undefine rx_next;
  undefine desc;
  desc_count := 0;
  undefine beats;
  beat_count := 0;
  undefine ops;
  op_count := 0;
  undefine sram_seq;
  undefine sram_data;
end;
