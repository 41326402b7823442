-- sizes, scaled from 16 slots and 16 flits in 17 slots
const
  SLOTS: 7;
  LAST: SLOTS - 1;
  PACE_FLIT: 9;
  PACE_SLOT: 8;
  PACE_LIMIT: 2 * PACE_FLIT;
  INPUT_FLIT: 9;
  INPUT_SLOT: 8;
  INPUT_LIMIT: 8;
  FAULTS: 1;
  DELAY_WRITES: 1;

  -- Condition 3 fails for any Nak naming a flit older than this, even with
  -- a single flit to replay, so older flits that were sent are forgotten.
  OLDEST_SERVABLE: LAST - 3;

  -- TX slot of a judged Nak
  -- HOLD_NONE is the rule before D24 and HOLD_ALL the rule before the
  -- end-of-buffer exception. make model-broken runs each and expects it to fail.
  HOLD_NONE: 0;
  HOLD_ALL: 1;
  HOLD_EXCEPT_END: 2;
  HOLD: HOLD_EXCEPT_END;

  -- Nak events other than one naming the flit of an age as n+1
  NO_NAK: 0;
  NAK_NOT_HELD: OLDEST_SERVABLE + 1;

type
  age_t: 0..SLOTS-1;
  command_t: enum { SEQ, ACKNAK, IDLE };

  -- The tables are kept by age. Entry a holds the flit written a periods
  -- ago, which sits in slot (write slot - a) mod SLOTS. A flit's command
  -- and CRC result are chosen when it is first due, in arrival order.
  entry_t: record
    written: boolean;
    complete: boolean;
    bad: boolean;
    command: command_t;
    known: boolean;
    sent: boolean;
    corrupt: boolean;
    to_replay: boolean;
  end;

var
  table: array[age_t] of entry_t;
  delay: age_t;
  debt: 0..PACE_LIMIT + PACE_FLIT;
  input_debt: 0..INPUT_LIMIT + INPUT_FLIT;
  count_known: boolean;
  replaying: boolean;
  replay_next: age_t;
  replay_last: age_t;
  faults: 0..FAULTS;
  delay_writes: 0..DELAY_WRITES;

  -- replay order monitor
  first_replay_due: boolean;
  overtaken: boolean;

function decided(a: age_t): boolean;
begin
  return table[a].written & !isundefined(table[a].command);
end;

function payload(a: age_t): boolean;
begin
  if !decided(a) then
    return false;
  endif;
  return table[a].command != IDLE;
end;

function pending(a: age_t): boolean;
begin
  if !decided(a) then
    return false;
  endif;
  return table[a].to_replay;
end;

-- oldest flit not yet sent, or -1
function oldest_unsent(): -1..LAST;
begin
  for i: 0..LAST do
    if table[LAST - i].written & !table[LAST - i].sent then
      return LAST - i;
    endif;
  end;
  return -1;
end;

-- newest payload flit sent, or -1
function newest_sent(): -1..LAST;
begin
  for a: age_t do
    if payload(a) & table[a].sent then
      return a;
    endif;
  end;
  return -1;
end;

function backlog(): 0..LAST;
var oldest: -1..LAST;
begin
  oldest := oldest_unsent();
  if oldest > delay then
    return oldest - delay;
  endif;
  return 0;
end;

-- the flit that is due next and has no command yet, or -1
function undecided_due(): -1..LAST;
begin
  for i: 0..LAST do
    if LAST - i + 1 >= delay & table[LAST - i].written & !decided(LAST - i) then
      return LAST - i;
    endif;
  end;
  return -1;
end;

-- payload flits from n+1 through the newest payload flit sent
function replay_count(target: age_t): 0..SLOTS;
var last: -1..LAST;
var r: 0..SLOTS;
begin
  last := newest_sent();
  r := 0;
  for a: age_t do
    if a >= last & a <= target & payload(a) then
      r := r + 1;
    endif;
  end;
  return r;
end;

-- conditions 1 to 3, on the sent marks from before the slot's decision
function servable(target: age_t): boolean;
var last: -1..LAST;
begin
  if !payload(target) then
    return false;
  endif;
  if !table[target].sent | !table[target].known then
    return false;
  endif;
  last := newest_sent();
  for a: age_t do
    if a >= last & a <= target & payload(a) then
      if !table[a].known | table[a].bad then
        return false;
      endif;
    endif;
  end;
  return target + replay_count(target) + 2 <= LAST;
end;

-- the top's count learns a flit's CRC result with its beat 7
procedure settle(a: age_t);
begin
  table[a].complete := true;
  table[a].bad := table[a].corrupt;
  if table[a].bad then
    count_known := false;
  elsif table[a].command = SEQ then
    count_known := true;
  endif;

  -- only the count tells a SEQ flit from an ACKNAK flit, so a settled one is
  -- kept as ACKNAK to merge states
  if table[a].command = SEQ then
    table[a].command := ACKNAK;
  endif;
end;

procedure decide(a: age_t; command: command_t; corrupt: boolean);
begin
  table[a].command := command;
  table[a].known := command = SEQ | (command = ACKNAK & count_known);
  table[a].corrupt := corrupt;
  table[a].to_replay := false;
  if corrupt then
    faults := faults + 1;
  endif;
  if a > 0 then
    settle(a);
  else
    table[a].complete := false;
    table[a].bad := false;
  endif;
end;

function may_decide(command: command_t; corrupt: boolean): boolean;
begin
  return (command != SEQ | !count_known) & (!corrupt | faults < FAULTS);
end;

procedure send(a: age_t; replay: boolean);
begin
  assert debt <= PACE_LIMIT "flit sent past the pacing limit";
  -- at zero delay beat k is read one cycle after it is written
  assert table[a].complete | a = 0 "flit read before its beats were written";
  debt := debt + PACE_FLIT;
  if replay then
    first_replay_due := false;
  elsif first_replay_due then
    overtaken := true;
  endif;
end;

-- A sent IDLE flit, and a sent flit that no Nak can be served for, are
-- kept as an empty slot.
procedure forget();
begin
  for a: age_t do
    if a > 0 & table[a].written then
      if table[a].sent & !pending(a) then
        if table[a].command = IDLE | a > OLDEST_SERVABLE then
          undefine table[a];
          table[a].written := false;
        endif;
      endif;
    endif;
  end;
end;

ruleset d: age_t do
  startstate
  begin
    for a: age_t do
      undefine table[a];
      table[a].written := false;
    end;
    delay := d;
    debt := 0;
    input_debt := 0;
    count_known := true;
    replaying := false;
    undefine replay_next;
    undefine replay_last;
    faults := 0;
    delay_writes := 0;
    first_replay_due := false;
    overtaken := false;
  end;
end;

ruleset d: age_t do
  rule "DELAY written"
    delay_writes < DELAY_WRITES & d != delay & undecided_due() = -1
  ==>
  begin
    delay := d;
    delay_writes := delay_writes + 1;
  end;
end;

-- after a lower DELAY several flits are due at once
ruleset command: command_t; corrupt: boolean do
  rule "a flit is first due"
    may_decide(command, corrupt) & undecided_due() != -1
  ==>
  begin
    decide(undecided_due(), command, corrupt);
  end;
end;

-- whether a flit is first due in the coming slot, judged before it
function due_next(arrival: boolean): boolean;
begin
  if delay <= 1 then
    return arrival;
  endif;
  return table[delay - 2].written & !decided(delay - 2);
end;

-- whether this period's TX slot sends the last flit of the replay
function replay_ends(): boolean;
var left: 0..SLOTS;
begin
  if !replaying | debt > PACE_LIMIT then
    return false;
  endif;
  left := 0;
  for a: age_t do
    if pending(a) then
      left := left + 1;
    endif;
  end;
  return left = 1;
end;

-- whether a new flit can be sent in the coming slot, judged before the shift
function new_flit_due(arrival: boolean): boolean;
begin
  if replaying | debt > PACE_LIMIT then
    return false;
  endif;
  if arrival & delay = 0 then
    return true;
  endif;
  for a: 0..LAST-1 do
    if a + 1 >= delay & table[a].written & !table[a].sent then
      return true;
    endif;
  end;
  return false;
end;

-- A Nak that names no sent payload flit within reach of condition 3 is
-- offered as NAK_NOT_HELD, and only where it can hold a new flit. A Nak that
-- is not judged, and a Nak during a replay that goes on, act as no Nak.
function may_name(nak: NO_NAK..NAK_NOT_HELD; arrival: boolean): boolean;
begin
  if nak = NO_NAK then
    return true;
  endif;
  if nak = NAK_NOT_HELD then
    return new_flit_due(arrival);
  endif;
  if replaying & !replay_ends() then
    return false;
  endif;
  return payload(nak - 1) & table[nak - 1].sent;
end;

-- whether the TX slot of a judged Nak may send the flit of this age
function held_open(a: age_t): boolean;
begin
  return HOLD = HOLD_NONE | HOLD = HOLD_EXCEPT_END & a = LAST;
end;

-- nak is the age of the flit that a Nak names as n+1, NO_NAK or NAK_NOT_HELD
-- The command and CRC result count only for a flit that is due next, and are
-- otherwise fixed at a good ACKNAK.
ruleset arrival: boolean; command: command_t; corrupt: boolean; nak: NO_NAK..NAK_NOT_HELD do
  rule "one slot"
    (command = ACKNAK & !corrupt | due_next(arrival) & may_decide(command, corrupt))
    & (!arrival | input_debt <= INPUT_LIMIT)
    & may_name(nak, arrival)
    & undecided_due() = -1
  ==>
  var next: -1..LAST;
  var done: boolean;
  var held: boolean;
  var candidate: boolean;
  var newest: -1..LAST;
  var count: 0..SLOTS;
  var sent_new: boolean;
  begin
    -- beat 7 of the previous flit
    if decided(0) then
      settle(0);
    endif;

    -- the write slot moves on and drops the flit written SLOTS periods ago
    for i: 0..LAST-1 do
      table[LAST - i] := table[LAST - 1 - i];
    end;
    if replaying then
      assert replay_next < LAST & replay_last < LAST "replay pointer past the buffer";
      replay_next := replay_next + 1;
      replay_last := replay_last + 1;
    endif;

    -- beat 0 of this period's flit
    undefine table[0];
    table[0].written := arrival;
    if arrival then
      table[0].sent := false;
      if delay = 0 then
        decide(0, command, corrupt);
      endif;
      input_debt := input_debt + INPUT_FLIT;
    endif;
    if input_debt > INPUT_SLOT then
      input_debt := input_debt - INPUT_SLOT;
    else
      input_debt := 0;
    endif;

    -- beat 0 of a judged Nak, compared with the sent marks before the decision
    held := nak != NO_NAK;
    candidate := false;
    if held & nak != NAK_NOT_HELD then
      candidate := servable(nak);
      newest := newest_sent();
      count := replay_count(nak);
    endif;

    -- TX slot: the next flit of a replay, else the oldest due flit
    sent_new := false;
    if replaying then
      if debt <= PACE_LIMIT then
        assert pending(replay_next) "replay read the wrong flit";
        send(replay_next, true);
        table[replay_next].to_replay := false;
        if replay_next = replay_last then
          replaying := false;
          undefine replay_next;
          undefine replay_last;
        else
          -- the pointer skips IDLE flits and empty slots at once, to merge states
          replay_next := replay_next - 1;
          while !pending(replay_next) & replay_next > replay_last do
            replay_next := replay_next - 1;
          end;
        endif;
      endif;
    else
      done := false;
      while !done do
        next := oldest_unsent();
        if next < delay then
          done := true;
        elsif table[next].command = IDLE & next > delay then
          table[next].sent := true;
        else
          if debt <= PACE_LIMIT & (!held | held_open(next)) then
            send(next, false);
            table[next].sent := true;
            sent_new := true;
          endif;
          done := true;
        endif;
      end;
    endif;

    -- serve decision, three cycles after the TX slot's
    -- Conditions 4 and 5 see the backlog and the replay after the decision.
    if candidate & !replaying & delay + backlog() + count + 2 <= LAST then
      for a: age_t do
        if a >= newest & a <= nak & table[a].written then
          assert table[a].complete "Nak judged on a flit whose status is not known";
          table[a].to_replay := payload(a);
        endif;
      end;
      replaying := true;
      replay_next := nak;
      replay_last := newest;
      first_replay_due := true;
      if sent_new then
        overtaken := true;
      endif;
    endif;

    -- pacing
    if debt > PACE_SLOT then
      debt := debt - PACE_SLOT;
    else
      debt := 0;
    endif;

    -- the flit that is due in the next slot
    if delay > 0 then
      if table[delay - 1].written & !decided(delay - 1) then
        decide(delay - 1, command, corrupt);
      endif;
    endif;
    forget();
  end;
end;

-- the write slot of the next period takes the flit at the end of the buffer
invariant "no flit overwritten before it is sent"
  !table[LAST].written | table[LAST].sent;

invariant "no flit overwritten before it is replayed"
  !pending(LAST);

invariant "replay ahead of every new flit"
  !overtaken;
