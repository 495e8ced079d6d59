const
  CHILDREN : 2;
  SLOTS : 2;
  BEATS : 2;
  FIFO_DEPTH : 3;
  QUEUE : 3;
  QUEUE_LIMIT : 3;
  ELIGIBLE_DELAY : 2;
  ONE_CHILD_SLOT : 1;
  SUPPRESS_BYPASSED_READ : true;
  GENERATIONS : 4;
  DRAIN : 16;
  RESERVE_INPUT : true;
  HOLD_INSIDE_RESULT : true;
  NEED_SECOND_FREE : true;

type
  slot_t : 0..SLOTS-1;
  child_t : 0..CHILDREN-1;
  index_t : 0..BEATS-1;
  length_t : 1..BEATS;
  generation_t : 0..GENERATIONS-1;
  state_t : enum { EMPTY, OPEN, DONE };
  action_t : enum { DISCARD, FIRST_WRITE, ADD };

  -- a buffer word, as the contributions summed into it
  word_t : record
    generation : generation_t;
    added : array[child_t] of boolean;
  end;

  slot_rec : record
    state : state_t;
    generation : generation_t;
    bitmap : array[child_t] of boolean;
    length : length_t;
  end;

  beat_rec : record
    valid : boolean;
    header : boolean;
    slot : slot_t;
    child : child_t;
    length : length_t;
    index : index_t;
    generation : generation_t;
    overflow : boolean;
    view : slot_rec;
    action : action_t;
    completes : boolean;
    expected_flag : boolean;
    bypass : boolean;
    sum : word_t;
  end;

  resend_rec : record
    valid : boolean;
    slot : slot_t;
    index : index_t;
    length : length_t;
    data : word_t;
  end;

  entry_rec : record
    slot : slot_t;
    wait : 0..ELIGIBLE_DELAY;
  end;

  framing_rec : record
    active : boolean;
    resend : boolean;
    slot : slot_t;
    index : index_t;
    length : length_t;
  end;

var
  -- ingress side
  in_ready : boolean;
  next_index : index_t;
  sending : beat_rec;
  gap : 0..BEATS;
  gap_wait : 0..3;

  -- tracker
  slots : array[slot_t] of slot_rec;
  current_action : action_t;
  current_completes : boolean;

  -- pipeline registers, C1 to C5
  c1 : beat_rec;
  c2 : beat_rec;
  c3 : beat_rec;
  c4 : beat_rec;
  c5 : beat_rec;
  inside_result : boolean;

  -- buffer
  memory : array[slot_t] of array[index_t] of word_t;
  read_data : word_t;

  -- result path
  queue : array[0..QUEUE-1] of entry_rec;
  queued : 0..QUEUE;
  resend_next : resend_rec;
  r4 : resend_rec;
  r5 : resend_rec;
  flags : array[slot_t] of boolean;
  fifo : 0..FIFO_DEPTH;

  -- checker
  ghost_flag : array[slot_t] of boolean;
  kept_flag : array[slot_t] of boolean;
  framing : framing_rec;
  quiet : 0..DRAIN;

function in_mask(k : slot_t; c : child_t) : boolean;
begin
  return k != ONE_CHILD_SLOT | c = 0;
end;

function mask_full(k : slot_t; bitmap : array[child_t] of boolean) : boolean;
begin
  for c : child_t do
    if bitmap[c] != in_mask(k, c) then
      return false;
    end;
  end;
  return true;
end;

function same_view(a : slot_rec; b : slot_rec) : boolean;
begin
  if a.state != b.state | a.generation != b.generation | a.bitmap != b.bitmap then
    return false;
  end;
  return a.state = EMPTY | a.length = b.length;
end;

function writes_buffer(b : beat_rec) : boolean;
begin
  return b.valid & b.action != DISCARD;
end;

function resend_pending(k : slot_t) : boolean;
begin
  for i := 0 to QUEUE-1 do
    if i < queued & queue[i].slot = k then
      return true;
    end;
  end;
  return (resend_next.valid & resend_next.slot = k)
       | (r4.valid & r4.slot = k)
       | (r5.valid & r5.slot = k);
end;

function beats_in_flight() : 0..8;
var
  beats : 0..8;
begin
  beats := 0;
  if c1.valid then beats := beats + 1; end;
  if c2.valid then beats := beats + 1; end;
  if c3.valid then beats := beats + 1; end;
  if c4.valid then beats := beats + 1; end;
  if c5.valid then beats := beats + 1; end;
  if resend_next.valid then beats := beats + 1; end;
  if r4.valid then beats := beats + 1; end;
  if r5.valid then beats := beats + 1; end;
  return beats;
end;

-- free fifo entries less every beat that may still write one
function credit() : -8..FIFO_DEPTH;
begin
  return FIFO_DEPTH - fifo - beats_in_flight();
end;

function drained() : boolean;
begin
  return !c1.valid & !c2.valid & !c3.valid & !c4.valid & !c5.valid
       & queued = 0 & !resend_next.valid & !r4.valid & !r5.valid & fifo = 0;
end;

function free_cycle(b : beat_rec) : boolean;
begin
  return !b.valid | b.action = DISCARD | (b.action = FIRST_WRITE & !b.completes);
end;

procedure clear_beat(var b : beat_rec);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_resend(var r : resend_rec);
begin
  undefine r;
  r.valid := false;
end;

procedure check_result(k : slot_t; data : word_t; generation : generation_t);
begin
  assert data.generation = generation "result word of another sequence";
  for c : child_t do
    assert data.added[c] = in_mask(k, c) "result does not hold each expected child";
  end;
end;

procedure frame(resend : boolean; k : slot_t; index : index_t; length : length_t);
begin
  assert fifo < FIFO_DEPTH "output fifo overflow";
  if index = 0 then
    assert !framing.active "result started inside another result";
    framing.active := true;
    framing.resend := resend;
    framing.slot := k;
    framing.length := length;
  else
    assert framing.active & framing.resend = resend & framing.slot = k & framing.index = index - 1
      "result beats interleaved or lost";
  end;
  framing.index := index;
  if index = length - 1 then
    undefine framing;
    framing.active := false;
  end;
end;

-- every generation of a slot is counted from the slot's own, which folds states that differ only by that offset
function shifted(g : generation_t; offset : generation_t) : generation_t;
begin
  return (g + GENERATIONS - offset) % GENERATIONS;
end;

procedure shift_beat(var b : beat_rec; k : slot_t; offset : generation_t);
begin
  if b.valid & !isundefined(b.slot) then
    if b.slot = k then
      if !isundefined(b.generation) then
        b.generation := shifted(b.generation, offset);
      end;
      if !isundefined(b.view.generation) then
        b.view.generation := shifted(b.view.generation, offset);
      end;
      if !isundefined(b.sum.generation) then
        b.sum.generation := shifted(b.sum.generation, offset);
      end;
    end;
  end;
end;

procedure normalize();
var
  offset : generation_t;
begin
  for k : slot_t do
    offset := slots[k].generation;
    if offset != 0 then
      slots[k].generation := 0;
      for i : index_t do
        if !isundefined(memory[k][i].generation) then
          memory[k][i].generation := shifted(memory[k][i].generation, offset);
        end;
      end;
      shift_beat(sending, k, offset);
      shift_beat(c1, k, offset);
      shift_beat(c2, k, offset);
      shift_beat(c3, k, offset);
      shift_beat(c4, k, offset);
      shift_beat(c5, k, offset);
      if r5.valid & r5.slot = k then
        r5.data.generation := shifted(r5.data.generation, offset);
      end;
      if !isundefined(read_data.generation) then
        if (r4.valid & r4.slot = k) | (!r4.valid & c4.valid & c4.action = ADD & c4.slot = k) then
          read_data.generation := shifted(read_data.generation, offset);
        end;
      end;
    end;
  end;
end;

startstate "after reset"
begin
  in_ready := true;
  next_index := 0;
  clear_beat(sending);
  gap := 0;
  gap_wait := 0;
  for k : slot_t do
    slots[k].state := EMPTY;
    slots[k].generation := 0;
    for c : child_t do
      slots[k].bitmap[c] := false;
    end;
    undefine slots[k].length;
    flags[k] := false;
    ghost_flag[k] := false;
    kept_flag[k] := false;
  end;
  undefine current_action;
  undefine current_completes;
  clear_beat(c1);
  clear_beat(c2);
  clear_beat(c3);
  clear_beat(c4);
  clear_beat(c5);
  inside_result := false;
  undefine memory;
  undefine read_data;
  undefine queue;
  queued := 0;
  clear_resend(resend_next);
  clear_resend(r4);
  clear_resend(r5);
  fifo := 0;
  undefine framing;
  framing.active := false;
  quiet := 0;
end;

ruleset valid : boolean; slot : slot_t; child : child_t; length : length_t;
        next_sequence : boolean; overflow : boolean; out_ready : boolean do
  rule "clock"
    (valid | (slot = 0 & child = 0 & length = 1 & !next_sequence & !overflow))
    & (next_index = 0 | (slot = 0 & child = 0 & length = 1 & !next_sequence))
    & (slot != ONE_CHILD_SLOT | (child = 0 & !overflow))
    & (in_ready | !valid)
    & (fifo > 0 | !out_ready)
  ==>
  var
    pin : beat_rec;
    taken : boolean;
    view : slot_rec;
    n1 : beat_rec;
    n2 : beat_rec;
    n3 : beat_rec;
    n4 : beat_rec;
    n5 : beat_rec;
    issue : resend_rec;
    operand : word_t;
    read_now : word_t;
    read_slot : slot_t;
    read_index : index_t;
    reading : boolean;
    head_length : length_t;
    boundary : boolean;
    enqueue : boolean;
    enqueue_slot : slot_t;
    popped : boolean;
  begin
    read_now := read_data;
    popped := out_ready & fifo > 0;

    -- C0 ingress
    clear_beat(pin);
    if valid then
      if next_index = 0 then
        pin.valid := true;
        pin.header := true;
        pin.slot := slot;
        pin.child := child;
        pin.length := length;
        pin.index := 0;
        pin.generation := (slots[slot].generation + (next_sequence ? 1 : 0)) % GENERATIONS;
        pin.overflow := overflow;
      else
        pin := sending;
        pin.header := false;
        pin.index := next_index;
        pin.overflow := overflow;
      end;
    end;
    taken := pin.valid & in_ready;
    n1 := c1;
    if taken then
      n1 := pin;
      if pin.index = pin.length - 1 then
        next_index := 0;
        clear_beat(sending);
      else
        next_index := pin.index + 1;
        sending := pin;
      end;
    else
      clear_beat(n1);
    end;

    -- C1 decode reads the slot table
    n2 := c1;
    if c1.valid & c1.header then
      n2.view := slots[c1.slot];
    end;

    -- C2 track
    n3 := c2;
    enqueue := false;
    if c2.valid then
      if c2.header then
        if c3.valid & c3.action != DISCARD & c3.header & c3.slot = c2.slot then
          view := slots[c2.slot];
        else
          view := c2.view;
        end;
        assert same_view(view, slots[c2.slot]) "tracker read a stale slot state";
        n3.action := DISCARD;
        n3.completes := false;
        if view.state != OPEN & (view.generation + 1) % GENERATIONS = c2.generation then
          if !resend_pending(c2.slot) then
            n3.action := FIRST_WRITE;
            view.state := OPEN;
            view.generation := c2.generation;
            for c : child_t do
              view.bitmap[c] := (c = c2.child);
            end;
            view.length := c2.length;
            ghost_flag[c2.slot] := false;
          end;
        elsif view.state = OPEN & view.generation = c2.generation then
          if !view.bitmap[c2.child] & view.length = c2.length then
            n3.action := ADD;
            view.bitmap[c2.child] := true;
          end;
        elsif view.state = DONE & view.generation = c2.generation then
          enqueue := true;
          enqueue_slot := c2.slot;
        end;
        if n3.action != DISCARD & mask_full(c2.slot, view.bitmap) then
          n3.completes := true;
          view.state := DONE;
        end;
        slots[c2.slot] := view;
        current_action := n3.action;
        current_completes := n3.completes;
      else
        n3.action := current_action;
        n3.completes := current_completes;
      end;
      if n3.action = ADD & c2.overflow then
        ghost_flag[c2.slot] := true;
      end;
      n3.expected_flag := ghost_flag[c2.slot];
      undefine n3.view;
      if !(n3.completes & c2.index = c2.length - 1) then
        undefine n3.expected_flag;
      end;
      if n3.action != ADD then
        undefine n3.overflow;
      end;
      if c2.index = c2.length - 1 then
        undefine current_action;
        undefine current_completes;
      end;
    end;

    if n3.valid & n3.action = DISCARD then
      clear_beat(n3);
      n3.valid := true;
      n3.action := DISCARD;
      n3.completes := false;
    end;

    -- C3 issue
    n4 := c3;
    clear_resend(issue);
    reading := false;
    if resend_next.valid then
      assert free_cycle(c3) "second re-send beat met a beat that needs the read port";
      issue := resend_next;
      clear_resend(resend_next);
    elsif queued > 0 & queue[0].wait = 0 & free_cycle(c3) & !(HOLD_INSIDE_RESULT & inside_result) then
      head_length := slots[queue[0].slot].length;
      assert slots[queue[0].slot].state = DONE "re-send of a slot that is not done";
      -- keep one credit for a beat that in_ready has admitted, and let a second beat meet only an empty stage
      if credit() - (RESERVE_INPUT & in_ready ? 1 : 0) >= head_length & (head_length = 1 | !NEED_SECOND_FREE | !c2.valid) then
        issue.valid := true;
        issue.slot := queue[0].slot;
        issue.index := 0;
        issue.length := head_length;
        if head_length > 1 then
          resend_next := issue;
          resend_next.index := 1;
        end;
        for i := 0 to QUEUE-2 do
          if i + 1 < queued then
            queue[i] := queue[i+1];
          end;
        end;
        undefine queue[queued-1];
        queued := queued - 1;
      end;
    end;
    if issue.valid then
      reading := true;
      read_slot := issue.slot;
      read_index := issue.index;
    end;
    if writes_buffer(c3) then
      n4.bypass := writes_buffer(c4) & c4.slot = c3.slot & c4.index = c3.index;
      -- a bypassed add issues no read, because its word is written at the same edge
      if c3.action = ADD & !(SUPPRESS_BYPASSED_READ & n4.bypass) then
        assert !reading "read port taken twice";
        reading := true;
        read_slot := c3.slot;
        read_index := c3.index;
      end;
      if c3.completes then
        inside_result := c3.index < c3.length - 1;
      end;
    end;

    -- C4 accumulate
    n5 := c4;
    if c4.valid & c4.action != DISCARD then
      if c4.action = FIRST_WRITE then
        operand.generation := c4.generation;
        for c : child_t do
          operand.added[c] := false;
        end;
      elsif c4.bypass then
        operand := c5.sum;
      else
        operand := read_now;
      end;
      assert operand.generation = c4.generation "operand of another sequence";
      assert !operand.added[c4.child] "contribution added twice";
      n5.sum := operand;
      n5.sum.added[c4.child] := true;
    end;
    undefine n5.child;
    undefine n5.bypass;

    -- C5 result
    if c5.valid & c5.action != DISCARD then
      if c5.action = FIRST_WRITE & c5.header then
        flags[c5.slot] := false;
      elsif c5.action = ADD & c5.overflow then
        flags[c5.slot] := true;
      end;
    end;
    assert !(c5.valid & c5.completes & r5.valid) "two beats for the fifo in one cycle";
    if c5.valid & c5.completes then
      frame(false, c5.slot, c5.index, c5.length);
      check_result(c5.slot, c5.sum, c5.generation);
      if c5.index = c5.length - 1 then
        assert flags[c5.slot] = c5.expected_flag "sticky overflow out of acceptance order";
        kept_flag[c5.slot] := flags[c5.slot];
      end;
      fifo := fifo + 1;
    end;
    if r5.valid then
      frame(true, r5.slot, r5.index, r5.length);
      assert slots[r5.slot].state = DONE "kept result left its slot before its re-send";
      check_result(r5.slot, r5.data, slots[r5.slot].generation);
      if r5.index = r5.length - 1 then
        assert flags[r5.slot] = kept_flag[r5.slot] "re-send carries another overflow flag";
      end;
      fifo := fifo + 1;
    end;

    -- C6 egress
    if popped then
      fifo := fifo - 1;
    end;

    -- buffer edge, read from C3 and write from C4
    if c4.valid & c4.action != DISCARD then
      assert !(reading & read_slot = c4.slot & read_index = c4.index) "word read in its write cycle";
      memory[c4.slot][c4.index] := n5.sum;
    end;
    if reading then
      read_data := memory[read_slot][read_index];
    else
      undefine read_data;
    end;

    -- re-send path
    r5 := r4;
    if r4.valid then
      r5.data := read_now;
    end;
    r4 := issue;

    -- re-send queue
    for i := 0 to QUEUE-1 do
      if i < queued & queue[i].wait > 0 then
        queue[i].wait := queue[i].wait - 1;
      end;
    end;
    if enqueue then
      assert queued < QUEUE "re-send queue overflow";
      queue[queued].slot := enqueue_slot;
      queue[queued].wait := ELIGIBLE_DELAY - 1;
      queued := queued + 1;
    end;

    -- advance
    c1 := n1;
    c2 := n2;
    c3 := n3;
    c4 := n4;
    c5 := n5;
    if !c5.valid then
      clear_beat(c5);
    end;

    -- registered in_ready
    boundary := next_index = 0;
    if gap > 0 then
      gap := gap - 1;
      if gap = 0 then
        gap_wait := 3;
      end;
    elsif gap_wait > 0 then
      gap_wait := gap_wait - 1;
    elsif boundary & queued > 0 & queue[0].wait = 0 & slots[queue[0].slot].length > 1 & !resend_next.valid then
      gap := slots[queue[0].slot].length;
    end;
    in_ready := credit() >= 1 & !(boundary & (QUEUE - queued < QUEUE_LIMIT | gap > 0));
    normalize();

    -- with the input idle at a boundary and out_ready high, every beat and re-send must leave within DRAIN cycles
    if !valid & (out_ready | fifo = 0) & next_index = 0 then
      if quiet < DRAIN then
        quiet := quiet + 1;
      end;
    else
      quiet := 0;
    end;
    if drained() then
      quiet := 0;
    end;
    assert quiet < DRAIN "pipeline does not drain with the input idle and out_ready high";
  end;
end;


invariant "fifo credit never over-committed"
  credit() >= 0;
