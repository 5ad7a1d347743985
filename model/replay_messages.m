-- Replay protocol with the card's checker, message level

const
  SEQS     : 8;
  WINDOW   : 4;
  TIMEOUT  : 3;
  GRACE    : 1;
  HOLD_MAX : 1;
  CREDITS  : 3;
  FAULTS   : 1;
  PROGRESS : false;
  QUEUE    : 2;
  AGE_MAX  : TIMEOUT + GRACE + 2;

  -- sender bug under test: 0 none, 1 wrong replay data, 2 skipped number,
  -- 3 window overrun, 4 no replay after timeout
  BUG      : 0;

  -- checker events
  EV_MISMATCH : 0;
  EV_WINDOW   : 1;
  EV_EARLY    : 2;
  EV_MISSING  : 3;
  EV_ORDER    : 4;
  EV_EXPIRY   : 5;
  EV_LINK     : 6;
  EV_BEYOND   : 7;
  EV_START    : 8;

type
  seq_t    : 0..SEQS-1;
  slot_t   : 0..WINDOW-1;
  age_t    : 0..AGE_MAX;
  hold_t   : 0..HOLD_MAX;
  index_t  : 0..QUEUE-1;
  fill_t   : 0..QUEUE;
  event_t  : 0..8;
  kind_t   : enum { ACK, NAK };

  packet_t : record
    seq  : seq_t;
    data : boolean;
    good : boolean;
  end;

  -- junk marks a DLLP whose number a rule moved outside both ends' ranges
  dllp_t : record
    kind : kind_t;
    seq  : seq_t;
    good : boolean;
    junk : boolean;
  end;

  held_t : record
    dllp : dllp_t;
    due  : hold_t;
  end;

  flight_t : record
    dllp : dllp_t;
    age  : 0..GRACE;
  end;

  link_fault_t : enum { LINK_OK, LINK_CRC };
  pkt_fault_t  : enum { P_PASS, P_DROP, P_DUPLICATE, P_SEQ, P_CRC };
  dllp_fault_t : enum { D_PASS, D_DROP, D_DUPLICATE, D_CRC, D_HOLD };

var
  -- sender with retry buffer and replay timer
  snd : record
    next      : seq_t;
    acked     : seq_t;
    replaying : boolean;
    pos       : seq_t;
    timer     : 0..TIMEOUT;
    request   : boolean;
    expired   : boolean;
  end;

  -- card to receiver
  down       : array [index_t] of packet_t;
  down_count : fill_t;

  -- receiver
  rcv : record
    expect   : seq_t;
    nak_sent : boolean;
    nak_due  : boolean;
    ack_due  : boolean;
  end;

  -- hold queue of the rule engine toward the sender
  hold       : array [index_t] of held_t;
  hold_count : fill_t;

  -- card transmitter to sender, each DLLP delivered within GRACE ticks
  up         : array [index_t] of flight_t;
  up_count   : fill_t;

  -- replay checker
  chk : record
    next          : seq_t;
    acked         : seq_t;
    active        : boolean;
    rpos          : seq_t;
    armed         : boolean;
    doubt         : boolean;
    nak_credit    : 0..CREDITS;
    floor         : seq_t;
    mark          : seq_t;
    ack_now       : boolean;
    ack_prev      : boolean;
    ack_floor_age : GRACE+1..TIMEOUT;
    pkt_age       : 0..TIMEOUT-GRACE;
    restart_age   : age_t;
    tag           : array [slot_t] of seq_t;
    data          : array [slot_t] of boolean;
  end;

  -- events raised within one rule, always clear between rules
  raised : array [event_t] of boolean;

  -- faults injected so far, on the link or by the card
  faults : 0..FAULTS;

  -- bug 4 witness: the sender ignored an expiry that the checker can see
  ignored     : boolean;
  ignored_age : 0..GRACE+1;
  caught      : boolean;

  -- the bug under test has drawn its event; bugs 2 and 3 strike once
  flagged : boolean;
  bug_done : boolean;

-- arithmetic

function Dist(a : seq_t; b : seq_t) : 0..SEQS-1;
begin
  return (a - b + SEQS) % SEQS;
end;

function Min(a : 0..2*SEQS; b : 0..2*SEQS) : 0..2*SEQS;
begin
  if a < b then return a; else return b; end;
end;

function SenderOut() : 0..SEQS-1;
begin
  return Dist(snd.next, snd.acked) - 1 + (snd.next = snd.acked ? SEQS : 0);
end;

function CheckerOut() : 0..SEQS-1;
begin
  return (chk.next - chk.acked - 1 + 2 * SEQS) % SEQS;
end;

-- events

procedure Raise(code : event_t);
begin
  raised[code] := true;
  if BUG = 1 & code = EV_MISMATCH | (BUG = 2 | BUG = 3) & code = EV_WINDOW |
     BUG = 4 & code = EV_MISSING then
    flagged := true;
  end;
  if BUG = 0 & (code = EV_MISMATCH | code = EV_WINDOW | code = EV_EARLY |
                code = EV_MISSING | code = EV_ORDER) then
    error "correct sender drew a checker event";
  end;
end;

procedure ClearRaised();
begin
  for e : event_t do raised[e] := false; end;
end;

-- checker timer restarts

procedure StartReplay(definite : boolean);
begin
  -- use a NAK credit only when the timer cannot explain the start; after a
  -- receive error the real start may have been the lost packet, so skip both
  if definite & !(chk.pkt_age >= TIMEOUT - GRACE & chk.ack_floor_age >= TIMEOUT) then
    if chk.nak_credit > 0 then
      chk.nak_credit := chk.nak_credit - 1;
    else
      Raise(EV_EARLY);
    end;
  end;
  Raise(EV_START);
  if definite then
    chk.pkt_age := 0;
  else
    chk.pkt_age := TIMEOUT - GRACE;
  end;
end;

procedure Store(p : seq_t; data : boolean);
begin
  chk.tag[p % WINDOW] := p;
  chk.data[p % WINDOW] := data;
end;

procedure NewPacket(p : seq_t; data : boolean; out : 0..SEQS-1; jump : boolean);
begin
  Store(p, data);
  chk.next := (p + 1) % SEQS;
  chk.active := false;
  undefine chk.rpos;
  -- a new packet into an empty window starts the sender's timer, unless it may be
  -- the replay of an original lost since the last receive error, or the ACK that
  -- emptied the window may not have reached the sender yet
  if jump then
    chk.doubt := false;
  end;
  if out = 0 then
    chk.restart_age := 0;
    if jump then
    elsif chk.doubt then
      chk.doubt := false;
    elsif !chk.ack_now & !chk.ack_prev then
      chk.pkt_age := 0;
    end;
  end;
end;

procedure ReplayPacket(p : seq_t; data : boolean; out : 0..SEQS-1; back : 0..SEQS-1);
var rback : 0..SEQS-1;
begin
  if !chk.active then
    -- replay start
    if back < out then
      if chk.armed then Raise(EV_LINK); else Raise(EV_ORDER); end;
    end;
    StartReplay(!chk.armed);
  else
    rback := Dist(chk.next, chk.rpos);
    if back < rback then
      -- ahead of the replay position
      if back < out then
        if chk.armed then Raise(EV_LINK); else Raise(EV_ORDER); end;
      end;
    elsif back > rback then
      -- restart further back
      if back < out then
        if chk.armed then Raise(EV_LINK); else Raise(EV_ORDER); end;
      end;
      StartReplay(!chk.armed);
    end;
  end;

  chk.rpos := (p + 1) % SEQS;
  chk.active := chk.rpos != chk.next;
  if !chk.active then undefine chk.rpos; end;
  chk.restart_age := 0;

  -- compare against the shadow, or fill a slot whose original was never seen
  if !isundefined(chk.tag[p % WINDOW]) & chk.tag[p % WINDOW] = p then
    if chk.data[p % WINDOW] != data then
      Raise(EV_MISMATCH);
    end;
  else
    Store(p, data);
  end;
end;

procedure CheckerPacket(p : seq_t; data : boolean; good : boolean);
var out : 0..SEQS-1; span : 0..2*SEQS; back : 0..SEQS-1;
begin
  if !good then
    -- the sender may have started a replay with this packet
    chk.armed := true;
    chk.doubt := true;
    chk.restart_age := 0;
    return;
  end;

  out := CheckerOut();
  span := Min(WINDOW, Dist(chk.acked, chk.floor) + out);
  back := Dist(chk.next, p);

  if p = chk.next then
    if out >= WINDOW then
      Raise(EV_WINDOW);
    else
      if chk.active & out > 0 then
        if chk.armed then Raise(EV_LINK); else Raise(EV_ORDER); end;
      end;
      NewPacket(p, data, out, false);
    end;
  elsif back >= 1 & back <= span then
    ReplayPacket(p, data, out, back);
  elsif chk.armed & Dist(p, chk.acked) <= WINDOW & Dist(p, chk.acked) >= 1 then
    Raise(EV_LINK);
    NewPacket(p, data, out, true);
  else
    Raise(EV_WINDOW);
  end;
  chk.armed := false;
end;

procedure CheckerDllp(d : dllp_t);
var out : 0..SEQS-1; k : 0..SEQS-1; lag : 0..2*SEQS;
begin
  if !d.good then return; end;
  if d.junk then
    Raise(EV_BEYOND);
    return;
  end;

  out := CheckerOut();
  k := Dist(d.seq, chk.acked);
  if k <= out then
    if k > 0 then
      -- keep floor and mark within one window of the acknowledged number
      lag := Dist(chk.acked, chk.floor) + k;
      if lag > WINDOW then chk.floor := (d.seq - WINDOW + SEQS) % SEQS; end;
      lag := Dist(chk.acked, chk.mark) + k;
      if lag > WINDOW then chk.mark := (d.seq - WINDOW + SEQS) % SEQS; end;
      chk.acked := d.seq;
      chk.restart_age := 0;
      chk.ack_now := true;
      ignored := false;
    end;
    if d.kind = NAK & chk.nak_credit < CREDITS then
      chk.nak_credit := chk.nak_credit + 1;
    end;
  elsif k <= WINDOW then
    Raise(EV_BEYOND);
  else
    -- older than the acknowledged number: reordering is an error of the hold queue
    if BUG = 0 then error "acknowledgement older than the last one reached the sender"; end;
  end;
end;

procedure CheckerTick();
begin
  chk.floor := chk.mark;
  chk.mark := chk.acked;
  if chk.ack_prev then
    chk.ack_floor_age := GRACE + 1;
  elsif chk.ack_floor_age < TIMEOUT then
    chk.ack_floor_age := chk.ack_floor_age + 1;
  end;
  chk.ack_prev := chk.ack_now;
  chk.ack_now := false;
  if chk.pkt_age < TIMEOUT - GRACE then chk.pkt_age := chk.pkt_age + 1; end;
  if chk.restart_age < AGE_MAX then chk.restart_age := chk.restart_age + 1; end;
  if CheckerOut() > 0 then
    if chk.restart_age = TIMEOUT then Raise(EV_EXPIRY); end;
    if chk.restart_age = TIMEOUT + GRACE + 1 then Raise(EV_MISSING); end;
  end;
end;

-- card: packet path from the sender to the receiver

procedure PushDown(p : seq_t; data : boolean; good : boolean);
begin
  assert down_count < QUEUE "card to receiver overflow";
  down[down_count].seq := p;
  down[down_count].data := data;
  down[down_count].good := good;
  down_count := down_count + 1;
end;

function DownRoom(lf : link_fault_t; pf : pkt_fault_t) : boolean;
begin
  if pf = P_DROP then return true; end;
  if pf = P_DUPLICATE then return down_count + 2 <= QUEUE; end;
  return down_count < QUEUE;
end;

-- a changed number lands two ahead of the receiver (gap) or a window behind
-- (duplicate), never on the number it expects, which would forge a packet
function FaultChoice(p : seq_t; lf : link_fault_t; pf : pkt_fault_t; cs : seq_t) : boolean;
begin
  if faults + (lf = LINK_OK ? 0 : 1) + (pf = P_PASS ? 0 : 1) > FAULTS then return false; end;
  if pf = P_SEQ then
    return cs = (rcv.expect + 2) % SEQS | cs = (rcv.expect + SEQS - WINDOW) % SEQS;
  end;
  return cs = 0;
end;

procedure Transmit(p : seq_t; data : boolean; lf : link_fault_t; pf : pkt_fault_t; cs : seq_t);
var good : boolean;
begin
  ClearRaised();
  faults := faults + (lf = LINK_OK ? 0 : 1) + (pf = P_PASS ? 0 : 1);
  good := lf = LINK_OK;
  CheckerPacket(p, data, good);
  switch pf
    case P_PASS:      PushDown(p, data, good);
    case P_DROP:
    case P_DUPLICATE: PushDown(p, data, good); PushDown(p, data, good);
    case P_SEQ:       PushDown(cs, data, good);
    case P_CRC:       PushDown(p, data, false);
  end;
end;

-- card: DLLP path from the receiver to the sender

procedure Tap(d : dllp_t);
begin
  assert up_count < QUEUE "card to sender overflow";
  up[up_count].dllp := d;
  up[up_count].age := 0;
  up_count := up_count + 1;
  CheckerDllp(d);
end;

function Mergeable(a : dllp_t; b : dllp_t) : boolean;
begin
  return a.kind = ACK & b.kind = ACK & a.good & b.good & !a.junk & !b.junk;
end;

procedure Enqueue(d : dllp_t; delay : hold_t);
var due : hold_t;
begin
  due := delay;
  if hold_count > 0 & hold[hold_count - 1].due > due then
    due := hold[hold_count - 1].due;
  end;
  if hold_count > 0 & hold[hold_count - 1].due = due & Mergeable(hold[hold_count - 1].dllp, d) then
    hold[hold_count - 1].dllp.seq := d.seq;
  else
    assert hold_count < QUEUE "hold queue overflow";
    hold[hold_count].dllp := d;
    hold[hold_count].due := due;
    hold_count := hold_count + 1;
  end;
end;

procedure Forward(d : dllp_t; delay : hold_t);
begin
  if hold_count = 0 & delay = 0 then
    Tap(d);
  else
    Enqueue(d, delay);
  end;
end;

function UpRoom(df : dllp_fault_t) : boolean;
var need : 0..2;
begin
  if df != D_PASS & faults = FAULTS then return false; end;
  if df = D_DROP then return true; end;
  need := (df = D_DUPLICATE ? 2 : 1);
  if hold_count > 0 | df = D_HOLD then
    return hold_count + need <= QUEUE;
  end;
  return up_count + need <= QUEUE;
end;

procedure CardDllp(kind : kind_t; seq : seq_t; df : dllp_fault_t; h : hold_t);
var d : dllp_t;
begin
  ClearRaised();
  if df != D_PASS then faults := faults + 1; end;
  d.kind := kind;
  d.seq := seq;
  d.good := true;
  d.junk := false;
  switch df
    case D_PASS:      Forward(d, 0);
    case D_DROP:
    case D_DUPLICATE: Forward(d, 0); Forward(d, 0);
    case D_CRC:       d.good := false; Forward(d, 0);
    case D_HOLD:      Forward(d, h);
  end;
end;

-- receiver

procedure Receive(pk : packet_t);
begin
  if !pk.good then
    if !rcv.nak_sent then rcv.nak_due := true; rcv.nak_sent := true; end;
  elsif pk.seq = rcv.expect then
    if BUG != 1 then assert !pk.data "receiver accepted wrong data"; end;
    rcv.expect := (rcv.expect + 1) % SEQS;
    rcv.nak_sent := false;
    rcv.ack_due := true;
  elsif Dist((rcv.expect - 1 + SEQS) % SEQS, pk.seq) < WINDOW then
    rcv.ack_due := true;
  else
    if !rcv.nak_sent then rcv.nak_due := true; rcv.nak_sent := true; end;
  end;
end;

-- sender

procedure SenderDllp(d : dllp_t);
var out : 0..SEQS-1; k : 0..SEQS-1; moved : 0..SEQS-1;
begin
  if !d.good | d.junk then return; end;
  out := SenderOut();
  k := Dist(d.seq, snd.acked);
  if k > out then return; end;
  if k > 0 then
    if snd.replaying then
      moved := Dist(snd.pos, snd.acked);
      if moved <= k then
        snd.pos := (d.seq + 1) % SEQS;
      end;
    end;
    snd.acked := d.seq;
    if SenderOut() = 0 then
      undefine snd.timer;
      snd.replaying := false;
      undefine snd.pos;
      snd.request := false;
      snd.expired := false;
    else
      snd.timer := TIMEOUT;
      if snd.replaying & snd.pos = snd.next then
        snd.replaying := false;
        undefine snd.pos;
      end;
    end;
  end;
  if d.kind = NAK & SenderOut() > 0 then
    snd.request := true;
  end;
end;

procedure SendNext(data : boolean; lf : link_fault_t; pf : pkt_fault_t; cs : seq_t);
var p : seq_t; bug_done : boolean;
begin
  p := snd.pos;
  snd.pos := (snd.pos + 1) % SEQS;
  if snd.pos = snd.next then
    snd.replaying := false;
    undefine snd.pos;
  end;
  Transmit(p, data, lf, pf, cs);
end;

ruleset lf : link_fault_t; pf : pkt_fault_t; cs : seq_t; skip : boolean do
  rule "sender sends a new packet"
    !snd.replaying & !snd.request & !(BUG = 3 & bug_done) &
    (SenderOut() < WINDOW | BUG = 3 & SenderOut() = WINDOW & !bug_done) &
    (!skip | BUG = 2 & SenderOut() + 2 <= WINDOW & !bug_done) &
    FaultChoice((snd.next + (skip ? 1 : 0)) % SEQS, lf, pf, cs) & DownRoom(lf, pf)
  ==>
  var p : seq_t; was_out : 0..SEQS-1; was_armed : boolean; full : boolean;
  begin
    p := (snd.next + (skip ? 1 : 0)) % SEQS;
    was_armed := chk.armed;
    full := CheckerOut() >= WINDOW & SenderOut() = WINDOW;
    if SenderOut() = WINDOW | skip then bug_done := true; end;
    if SenderOut() = 0 then snd.timer := TIMEOUT; end;
    snd.next := (p + 1) % SEQS;
    Transmit(p, false, lf, pf, cs);
    if BUG = 2 & skip & lf = LINK_OK then
      assert raised[EV_WINDOW] | was_armed "skipped number not flagged";
    end;
    if BUG = 3 & lf = LINK_OK & full then
      assert raised[EV_WINDOW] "window overrun not flagged";
    end;
    ClearRaised();
  end;
end;

ruleset lf : link_fault_t; pf : pkt_fault_t; cs : seq_t; wrong : boolean do
  rule "sender starts a replay"
    snd.request & SenderOut() > 0 & (!wrong | BUG = 1) &
    FaultChoice((snd.acked + 1) % SEQS, lf, pf, cs) & DownRoom(lf, pf)
  ==>
  var p : seq_t; compared : boolean;
  begin
    snd.replaying := true;
    snd.pos := (snd.acked + 1) % SEQS;
    snd.request := false;
    snd.expired := false;
    snd.timer := TIMEOUT;
    p := snd.pos;
    compared := !isundefined(chk.tag[p % WINDOW]) & chk.tag[p % WINDOW] = p & p != chk.next;
    SendNext(wrong, lf, pf, cs);
    if BUG = 1 & wrong & lf = LINK_OK & compared & !raised[EV_WINDOW] then
      assert raised[EV_MISMATCH] "wrong replay data not flagged";
    end;
    ClearRaised();
  end;

  rule "sender continues its replay"
    snd.replaying & (!wrong | BUG = 1) &
    FaultChoice(snd.pos, lf, pf, cs) & DownRoom(lf, pf)
  ==>
  var p : seq_t; compared : boolean;
  begin
    p := snd.pos;
    compared := !isundefined(chk.tag[p % WINDOW]) & chk.tag[p % WINDOW] = p & p != chk.next;
    SendNext(wrong, lf, pf, cs);
    if BUG = 1 & wrong & lf = LINK_OK & compared & !raised[EV_WINDOW] then
      assert raised[EV_MISMATCH] "wrong replay data not flagged";
    end;
    ClearRaised();
  end;
end;

rule "sender takes an ACK or NAK"
  up_count > 0
==>
begin
  SenderDllp(up[0].dllp);
  for i : index_t do
    if i + 1 < up_count then up[i] := up[i + 1]; end;
  end;
  up_count := up_count - 1;
  undefine up[up_count];
end;

-- receiver rules

rule "receiver takes a packet"
  down_count > 0
==>
begin
  Receive(down[0]);
  for i : index_t do
    if i + 1 < down_count then down[i] := down[i + 1]; end;
  end;
  down_count := down_count - 1;
  undefine down[down_count];
end;

ruleset df : dllp_fault_t; h : hold_t do
  rule "receiver sends ACK"
    rcv.ack_due & !rcv.nak_due & UpRoom(df) & (df = D_HOLD ? h > 0 : h = 0)
  ==>
  begin
    rcv.ack_due := false;
    CardDllp(ACK, (rcv.expect - 1 + SEQS) % SEQS, df, h);
    ClearRaised();
  end;

  rule "receiver sends NAK"
    rcv.nak_due & UpRoom(df) & (df = D_HOLD ? h > 0 : h = 0)
  ==>
  begin
    rcv.nak_due := false;
    rcv.ack_due := false;
    CardDllp(NAK, (rcv.expect - 1 + SEQS) % SEQS, df, h);
    ClearRaised();
  end;
end;

-- hold queue release at a packet boundary

rule "card releases a held DLLP"
  hold_count > 0 & hold[0].due = 0 & up_count < QUEUE
==>
begin
  ClearRaised();
  Tap(hold[0].dllp);
  for i : index_t do
    if i + 1 < hold_count then hold[i] := hold[i + 1]; end;
  end;
  hold_count := hold_count - 1;
  undefine hold[hold_count];
  ClearRaised();
end;

-- time

rule "tick"
  !snd.expired & !exists i : index_t do i < up_count & up[i].age = GRACE end
==>
var fresh : boolean;
begin
  fresh := false;
  ClearRaised();
  for i : index_t do
    if i < up_count then up[i].age := up[i].age + 1; end;
    if i < hold_count & hold[i].due > 0 then hold[i].due := hold[i].due - 1; end;
  end;

  if !isundefined(snd.timer) then
    snd.timer := snd.timer - 1;
    if snd.timer = 0 then
      undefine snd.timer;
      if BUG = 4 then
        ignored := !exists i : index_t do
          i < up_count & up[i].dllp.good & !up[i].dllp.junk &
          Dist(up[i].dllp.seq, snd.acked) >= 1 & Dist(up[i].dllp.seq, snd.acked) <= SenderOut()
        end;
        ignored_age := 0;
        caught := false;
        fresh := true;
      else
        snd.request := true;
        snd.expired := true;
      end;
    end;
  end;

  CheckerTick();

  if BUG = 4 & ignored then
    if raised[EV_MISSING] then caught := true; end;
    if fresh then
      fresh := false;
    elsif ignored_age < GRACE + 1 then
      ignored_age := ignored_age + 1;
    end;
    if ignored_age = GRACE + 1 then
      assert caught "missing replay not flagged";
      ignored := false;
      undefine ignored_age;
    end;
  end;
  ClearRaised();
end;

startstate
begin
  snd.next := 0;
  snd.acked := SEQS - 1;
  snd.replaying := false;
  undefine snd.pos;
  undefine snd.timer;
  snd.request := false;
  snd.expired := false;

  undefine down;
  down_count := 0;

  rcv.expect := 0;
  rcv.nak_sent := false;
  rcv.nak_due := false;
  rcv.ack_due := false;

  undefine hold;
  hold_count := 0;
  undefine up;
  up_count := 0;

  chk.next := 0;
  chk.acked := SEQS - 1;
  chk.active := false;
  undefine chk.rpos;
  chk.armed := false;
  chk.doubt := false;
  chk.nak_credit := 0;
  chk.floor := SEQS - 1;
  chk.mark := SEQS - 1;
  chk.ack_now := false;
  chk.ack_prev := false;
  chk.ack_floor_age := TIMEOUT;
  chk.pkt_age := TIMEOUT - GRACE;
  chk.restart_age := AGE_MAX;
  undefine chk.tag;
  undefine chk.data;

  ClearRaised();
  faults := 0;
  flagged := false;
  bug_done := false;
  ignored := false;
  undefine ignored_age;
  caught := false;
end;

-- properties

invariant "outstanding within the window"
  CheckerOut() <= WINDOW & (BUG = 3 | SenderOut() <= WINDOW);

invariant "checker never ahead of the sender"
  BUG != 0 | Dist(snd.next, chk.next) <= WINDOW & Dist(chk.acked, snd.acked) <= WINDOW;

invariant "shadow holds the data the sender sent"
  BUG = 1 | forall s : slot_t do isundefined(chk.data[s]) | !chk.data[s] end;

invariant "replay position inside the window"
  !chk.active | Dist(chk.next, chk.rpos) >= 1 & Dist(chk.next, chk.rpos) <= WINDOW;

cover "sender bug flagged"
  BUG = 0 | flagged;

liveness "every packet is eventually acknowledged"
  !PROGRESS | SenderOut() = 0 & down_count = 0 & up_count = 0 & hold_count = 0;
