const
  CHILDREN : 2;
  WINDOW : 2;
  OUTSTANDING : 1;
  RESULT_LOSS : true;
  RESTART_GAP : 1;
  LENGTH_FAULT : false;
  LIFETIME : 4;
  CUTS : true;
  CHILD_LOSS : true;
  MODULUS : 16;
  HALF : 8;
  NETWORK : 2;
  QUEUE : 2;
  EGRESS : 2;

type
  seq_t : 0..MODULUS-1;
  child_t : 0..CHILDREN-1;
  slot_t : 0..WINDOW-1;
  pending_t : 0..OUTSTANDING-1;
  length_t : 1..2;
  count_t : 0..2;
  state_t : enum { EMPTY, OPEN, DONE };
  outcome_t : enum { BAD_HEADER, FIRST_WRITE, ADD, OVERRUN, LENGTH_ERROR, DUPLICATE, DUPLICATE_DONE, STALE };

  -- the buffer content of a slot, as the contributions summed into it
  data_t : record
    count : array[child_t] of count_t;
    foreign : boolean;
    zero : boolean;
  end;

  contribution_t : record
    child : child_t;
    seq : seq_t;
    length : length_t;
    cut : boolean;
    epoch : boolean;
  end;

  result_t : record
    seq : seq_t;
    length : length_t;
    resend : boolean;
    cut_error : boolean;
    epoch : boolean;
    data : data_t;
  end;

  slot_rec : record
    state : state_t;
    tag : seq_t;
    bitmap : array[child_t] of boolean;
    length : length_t;
    data : data_t;
  end;

  child_rec : record
    live : boolean;
    base : seq_t;
    held : array[pending_t] of boolean;
  end;

var
  enabled : boolean;
  mask : array[child_t] of boolean;
  epoch : boolean;
  slots : array[slot_t] of slot_rec;
  queue : array[0..QUEUE-1] of slot_t;
  queued : 0..QUEUE;
  egress : array[0..EGRESS-1] of result_t;
  leaving : 0..EGRESS;
  network : array[0..NETWORK-1] of contribution_t;
  children : array[child_t] of child_rec;
  child_lost : boolean;
  restarted : boolean;
  last_good : array[slot_t] of seq_t;
  kept : array[slot_t] of data_t;

function wrap(value : 0..4*MODULUS) : seq_t;
begin
  return value % MODULUS;
end;

function newer(s : seq_t; t : seq_t) : boolean;
var
  distance : seq_t;
begin
  distance := wrap(s + MODULUS - t);
  return distance >= 1 & distance < HALF;
end;

function resend_queued(k : slot_t) : boolean;
begin
  for i := 0 to QUEUE-1 do
    if i < queued & queue[i] = k then
      return true;
    end;
  end;
  return false;
end;

function mask_full(bitmap : array[child_t] of boolean) : boolean;
begin
  for c : child_t do
    if bitmap[c] != mask[c] then
      return false;
    end;
  end;
  return true;
end;

function classify(m : contribution_t) : outcome_t;
var
  k : slot_t;
  distance : seq_t;
begin
  if !enabled | !mask[m.child] then
    return BAD_HEADER;
  end;
  k := m.seq % WINDOW;
  distance := wrap(m.seq + MODULUS - slots[k].tag);
  if slots[k].state != OPEN & distance = WINDOW then
    if resend_queued(k) then
      return OVERRUN;
    end;
    return FIRST_WRITE;
  end;
  if slots[k].state = OPEN & distance = 0 then
    if !slots[k].bitmap[m.child] & slots[k].length = m.length then
      return ADD;
    elsif slots[k].length != m.length then
      return LENGTH_ERROR;
    else
      return DUPLICATE;
    end;
  end;
  if slots[k].state = DONE & distance = 0 then
    return DUPLICATE_DONE;
  end;
  if slots[k].state = EMPTY & distance = 0 then
    return STALE;
  end;
  if newer(m.seq, slots[k].tag) then
    return OVERRUN;
  end;
  return STALE;
end;

procedure clear_data(var data : data_t);
begin
  for c : child_t do
    data.count[c] := 0;
  end;
  data.foreign := false;
  data.zero := false;
end;

procedure add_data(var data : data_t; m : contribution_t);
begin
  if data.count[m.child] < 2 then
    data.count[m.child] := data.count[m.child] + 1;
  end;
  if m.epoch != epoch then
    data.foreign := true;
  end;
end;

procedure empty_slot(k : slot_t; tag : seq_t);
begin
  slots[k].state := EMPTY;
  slots[k].tag := tag;
  for c : child_t do
    slots[k].bitmap[c] := false;
  end;
  undefine slots[k].length;
  undefine slots[k].data;
end;

procedure send_result(k : slot_t; resend : boolean; cut_error : boolean);
begin
  assert leaving < EGRESS "egress entry taken without room";
  egress[leaving].seq := slots[k].tag;
  egress[leaving].length := slots[k].length;
  egress[leaving].resend := resend;
  egress[leaving].cut_error := cut_error;
  egress[leaving].epoch := epoch;
  egress[leaving].data := slots[k].data;
  leaving := leaving + 1;
end;

procedure remove_contribution(i : 0..NETWORK-1);
begin
  for j := 0 to NETWORK-2 do
    if j >= i then
      network[j] := network[j+1];
    end;
  end;
  undefine network[NETWORK-1];
end;

function sequence_length(s : seq_t) : length_t;
begin
  return 1 + (s / WINDOW) % 2;
end;

-- a contribution is lost once its slot has moved LIFETIME sequences past it
procedure age_network();
var
  distance : seq_t;
begin
  for i := NETWORK-1 to 0 by -1 do
    if !isundefined(network[i].child) then
      distance := wrap(slots[network[i].seq % WINDOW].tag + MODULUS - network[i].seq);
      if distance > LIFETIME & distance < HALF then
        remove_contribution(i);
      end;
    end;
  end;
end;

function network_used() : 0..NETWORK;
var
  used : 0..NETWORK;
begin
  used := 0;
  for i := 0 to NETWORK-1 do
    if !isundefined(network[i].child) then
      used := used + 1;
    end;
  end;
  return used;
end;

function result_good(data : data_t) : boolean;
begin
  if data.foreign | data.zero then
    return false;
  end;
  for c : child_t do
    if data.count[c] != (mask[c] ? 1 : 0) then
      return false;
    end;
  end;
  return true;
end;

startstate "enabled at sequence zero"
begin
  enabled := true;
  epoch := false;
  child_lost := false;
  restarted := false;
  for c : child_t do
    mask[c] := true;
    children[c].live := true;
    children[c].base := 0;
    for i : pending_t do
      children[c].held[i] := false;
    end;
  end;
  for k : slot_t do
    empty_slot(k, wrap(k + MODULUS - WINDOW));
    last_good[k] := slots[k].tag;
    undefine kept[k];
  end;
  undefine queue;
  queued := 0;
  undefine egress;
  leaving := 0;
  undefine network;
end;

-- children
ruleset c : child_t; i : pending_t; length : length_t do
  rule "child sends or retransmits"
    children[c].live & !children[c].held[i] & network_used() < NETWORK
    & (LENGTH_FAULT | length = sequence_length(wrap(children[c].base + i)))
  ==>
  var
    used : 0..NETWORK;
  begin
    used := network_used();
    network[used].child := c;
    network[used].seq := wrap(children[c].base + i);
    network[used].length := length;
    network[used].cut := false;
    network[used].epoch := epoch;
  end;
end;

ruleset c : child_t do
  rule "child moves its window"
    children[c].held[0]
  ==>
  begin
    for i : pending_t do
      if i < OUTSTANDING-1 then
        children[c].held[i] := children[c].held[i+1];
      else
        children[c].held[i] := false;
      end;
    end;
    children[c].base := wrap(children[c].base + 1);
  end;
end;

ruleset c : child_t do
  rule "child is lost"
    CHILD_LOSS & children[c].live & !child_lost
  ==>
  begin
    children[c].live := false;
    child_lost := true;
  end;
end;

-- network
ruleset i : 0..NETWORK-1 do
  rule "contribution lost"
    !isundefined(network[i].child)
  ==>
  begin
    remove_contribution(i);
  end;

  rule "contribution cut short"
    CUTS & !isundefined(network[i].child) & network[i].length = 2 & !network[i].cut
  ==>
  begin
    network[i].cut := true;
  end;
end;

-- unit takes a contribution
ruleset i : 0..NETWORK-1 do
  rule "unit classifies a contribution"
    !isundefined(network[i].child) & queued < QUEUE & leaving < EGRESS
  ==>
  var
    m : contribution_t;
    k : slot_t;
    outcome : outcome_t;
    completed : boolean;
  begin
    m := network[i];
    remove_contribution(i);
    k := m.seq % WINDOW;
    outcome := classify(m);
    completed := false;

    switch outcome
    case FIRST_WRITE:
      slots[k].tag := m.seq;
      for c : child_t do
        slots[k].bitmap[c] := (c = m.child);
      end;
      slots[k].length := m.length;
      clear_data(slots[k].data);
      add_data(slots[k].data, m);
      slots[k].state := OPEN;
      completed := mask_full(slots[k].bitmap);
    case ADD:
      slots[k].bitmap[m.child] := true;
      add_data(slots[k].data, m);
      completed := mask_full(slots[k].bitmap);
    case DUPLICATE_DONE:
      queue[queued] := k;
      queued := queued + 1;
    else
    end;

    if completed then
      if m.cut then
        slots[k].data.zero := true;
        send_result(k, false, true);
      else
        assert result_good(slots[k].data) "result does not hold each expected child exactly once";
        slots[k].state := DONE;
        send_result(k, false, false);
      end;
    end;

    -- a cut contribution that was accepted sends the slot back to empty
    if m.cut & (outcome = FIRST_WRITE | outcome = ADD) then
      empty_slot(k, wrap(slots[k].tag + MODULUS - WINDOW));
    end;
    age_network();
  end;
end;

rule "unit issues a re-send"
  queued > 0 & leaving < EGRESS
==>
var
  k : slot_t;
begin
  k := queue[0];
  assert slots[k].state = DONE "re-send of a slot that is not done";
  send_result(k, true, false);
  for i := 0 to QUEUE-2 do
    if i + 1 < queued then
      queue[i] := queue[i+1];
    end;
  end;
  undefine queue[QUEUE-1];
  queued := queued - 1;
end;

-- software restarts a tree with a lost child
rule "software disables the tree"
  enabled & child_lost & !restarted
==>
begin
  enabled := false;
end;

ruleset replace : boolean do
  rule "software enables the tree at a new start sequence"
    !enabled
  ==>
  var
    highest : seq_t;
    start : seq_t;
  begin
    highest := children[0].base;
    for c : child_t do
      if newer(children[c].base, highest) then
        highest := children[c].base;
      end;
    end;
    start := wrap(highest + OUTSTANDING - 1 + RESTART_GAP);
    epoch := !epoch;
    enabled := true;
    restarted := true;
    for c : child_t do
      if !children[c].live then
        if replace then
          children[c].live := true;
        else
          mask[c] := false;
        end;
      end;
      children[c].base := start;
      for i : pending_t do
        children[c].held[i] := false;
      end;
    end;
    for k : slot_t do
      empty_slot(k, wrap(start + MODULUS - WINDOW + (k + MODULUS - start % WINDOW) % WINDOW));
      last_good[k] := slots[k].tag;
      undefine kept[k];
    end;
    undefine queue;
    queued := 0;
    age_network();
  end;
end;

-- parent takes the result at the head of egress and passes it down
ruleset delivered : 0..(1 << CHILDREN) - 1 do
  rule "parent takes a result"
    leaving > 0 & (RESULT_LOSS | delivered = (1 << CHILDREN) - 1)
  ==>
  var
    r : result_t;
    k : slot_t;
    offset : seq_t;
  begin
    r := egress[0];
    for i := 0 to EGRESS-2 do
      egress[i] := egress[i+1];
    end;
    undefine egress[EGRESS-1];
    leaving := leaving - 1;
    k := r.seq % WINDOW;

    if r.epoch = epoch & !r.cut_error then
      if r.resend then
        assert r.seq = last_good[k] "re-send carries another sequence than the kept result";
        assert r.data = kept[k] "re-send differs from the first result";
      else
        assert r.seq = wrap(last_good[k] + WINDOW) "result out of sequence or sent twice";
        last_good[k] := r.seq;
        kept[k] := r.data;
      end;

      for c : child_t do
        offset := wrap(r.seq + MODULUS - children[c].base);
        if ((delivered >> c) & 1) = 1 & offset < OUTSTANDING then
          children[c].held[offset] := true;
        end;
      end;
    end;
  end;
end;

invariant "slot fields defined exactly while in use"
  forall k : slot_t do
    (slots[k].state = EMPTY) = isundefined(slots[k].length)
  end;

invariant "queued re-sends only for done slots"
  forall i : 0..QUEUE-1 do
    i >= queued | slots[queue[i]].state = DONE
  end;

ruleset c : child_t do
  liveness "a retransmitting child is answered"
    !children[c].live | children[c].held[0]
end;

invariant "no contribution outlives its lifetime"
  forall i : 0..NETWORK-1 do
    isundefined(network[i].child)
    | wrap(slots[network[i].seq % WINDOW].tag + MODULUS - network[i].seq) <= LIFETIME
    | wrap(slots[network[i].seq % WINDOW].tag + MODULUS - network[i].seq) >= HALF
  end;
