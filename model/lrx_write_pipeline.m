const
  CHANNELS: 3;
  FOCUS: 0;
  WORD_SLOTS: 2;
  ROW_SLOTS: 2;
  HEADER_SLOTS: 1;
  MAX_DATA: 2;
  MAX_PACKET: HEADER_SLOTS + MAX_DATA;
  REGION_ROWS: 4;
  RESERVE: ROW_SLOTS;
  INITIAL: ROW_SLOTS * REGION_ROWS - RESERVE;
  POINTER_SPAN: 2 * REGION_ROWS;
  BUFFER_ROWS: 3;
  QUIET_LIMIT: 3;

type
  channel_t: 0..CHANNELS - 1;
  data_t: 0..MAX_DATA;
  hold_t: 0..3;
  position_t: 0..WORD_SLOTS;
  fill_t: 0..ROW_SLOTS - 1;
  pointer_t: 0..POINTER_SPAN - 1;
  credit_t: 0..INITIAL;
  return_t: 0..ROW_SLOTS * REGION_ROWS;
  -- signed, so that an unpaid pad shows up as an overrun
  reserve_t: -INITIAL..RESERVE;

var
  -- word being received this cycle
  position: position_t;
  count: array [channel_t] of position_t;
  last_ended: array [channel_t] of boolean;

  -- delimiter
  open: boolean;
  open_channel: channel_t;
  open_left: 1..MAX_PACKET - 1;

  -- packers
  fill: array [channel_t] of fill_t;
  ended: array [channel_t] of boolean;

  -- write buffer, true for a row of the checked channel
  buffer: array [0..BUFFER_ROWS - 1] of boolean;
  buffer_count: 0..BUFFER_ROWS;

  -- checked channel
  write_pointer: pointer_t;
  read_pointer: pointer_t;
  sample: pointer_t;
  view: pointer_t;
  seen: pointer_t;
  reserve: reserve_t;
  returning: return_t;
  in_flight: return_t;
  sender_credit: credit_t;
  quiet: 0..QUIET_LIMIT;

function size(data: data_t): 1..MAX_PACKET;
begin
  return HEADER_SLOTS + data;
end;

-- flush conditions, decided where the fill is kept

function waiting(c: channel_t): boolean;
begin
  return fill[c] > 0 & ended[c] & count[c] = 0 & buffer_count = 0;
end;

function focus_flush(): boolean;
begin
  return waiting(FOCUS) & reserve >= ROW_SLOTS - fill[FOCUS];
end;

function held_back(c: channel_t; hold: hold_t): boolean;
begin
  return (c = 1 & (hold = 1 | hold = 3)) | (c = 2 & (hold = 2 | hold = 3));
end;

function hold_ok(hold: hold_t): boolean;
begin
  for c: channel_t do
    if c != FOCUS & held_back(c, hold) & !waiting(c) then
      return false;
    endif;
  endfor;
  return true;
end;

function idle(): boolean;
begin
  for c: channel_t do
    if count[c] != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function pad_covered(): boolean;
begin
  return fill[FOCUS] > 0 & ended[FOCUS] & reserve >= ROW_SLOTS - fill[FOCUS];
end;

-- write buffer

procedure push_row(focus: boolean);
begin
  assert buffer_count < BUFFER_ROWS "write buffer overflow";
  buffer[buffer_count] := focus;
  buffer_count := buffer_count + 1;
end;

procedure pop_row();
begin
  for i: 0..BUFFER_ROWS - 1 do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i + 1];
    else
      undefine buffer[i];
    endif;
  endfor;
  buffer_count := buffer_count - 1;
end;

function unread(): pointer_t;
begin
  return (write_pointer + POINTER_SPAN - read_pointer) % POINTER_SPAN;
end;

function accounted(): pointer_t;
begin
  return (write_pointer + POINTER_SPAN - seen) % POINTER_SPAN;
end;

function buffered(): 0..BUFFER_ROWS;
var n: 0..BUFFER_ROWS;
begin
  n := 0;
  for i: 0..BUFFER_ROWS - 1 do
    if i < buffer_count then
      if buffer[i] then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function unsent(): 0..MAX_PACKET;
begin
  if open & open_channel = FOCUS then
    return open_left;
  endif;
  return 0;
end;

procedure clear_word();
begin
  position := 0;
  for c: channel_t do
    count[c] := 0;
    undefine last_ended[c];
  endfor;
end;

startstate "queue running"
begin
  clear_word();
  open := false;
  undefine open_channel;
  undefine open_left;
  for c: channel_t do
    fill[c] := 0;
    undefine ended[c];
  endfor;
  undefine buffer;
  buffer_count := 0;
  write_pointer := 0;
  read_pointer := 0;
  sample := 0;
  view := 0;
  seen := 0;
  reserve := RESERVE;
  returning := 0;
  in_flight := 0;
  sender_credit := INITIAL;
  quiet := 0;
end;

-- sender, one slot at a time

rule "pcs_rx_valid low"
  position = 0
==>
begin
  position := WORD_SLOTS;
end;

rule "idle slot"
  position < WORD_SLOTS & !open
==>
begin
  position := position + 1;
end;

rule "packet continues"
  position < WORD_SLOTS & open
==>
begin
  count[open_channel] := count[open_channel] + 1;
  last_ended[open_channel] := open_left = 1;
  if open_left = 1 then
    open := false;
    undefine open_channel;
    undefine open_left;
  else
    open_left := open_left - 1;
  endif;
  position := position + 1;
end;

ruleset c: channel_t; data: data_t do
  rule "packet starts"
    position < WORD_SLOTS & !open
    & (c != FOCUS | sender_credit >= size(data))
  ==>
  begin
    if c = FOCUS then
      sender_credit := sender_credit - size(data);
    endif;
    count[c] := count[c] + 1;
    last_ended[c] := size(data) = 1;
    if size(data) > 1 then
      open := true;
      open_channel := c;
      open_left := size(data) - 1;
    endif;
    position := position + 1;
  end;
end;

-- port clock edge

ruleset hold: hold_t do
  rule "port clock"
    position = WORD_SLOTS & hold_ok(hold)
  ==>
  var
    flush: array [channel_t] of boolean;
    rows: array [channel_t] of boolean;
    total: 0..ROW_SLOTS - 1 + WORD_SLOTS;
    covered: boolean;
    freed: pointer_t;
    refill: 0..ROW_SLOTS;
    credit: return_t;
  begin
    covered := pad_covered();

    -- flush decisions
    for c: channel_t do
      if c = FOCUS then
        flush[c] := focus_flush();
      else
        flush[c] := waiting(c) & !held_back(c, hold);
      endif;
    endfor;

    -- packers
    for c: channel_t do
      rows[c] := false;
      if flush[c] then
        if c = FOCUS then
          reserve := reserve - (ROW_SLOTS - fill[c]);
        endif;
        rows[c] := true;
        fill[c] := 0;
        undefine ended[c];
      elsif count[c] > 0 then
        total := fill[c] + count[c];
        if total >= ROW_SLOTS then
          rows[c] := true;
          total := total - ROW_SLOTS;
        endif;
        fill[c] := total;
        if total > 0 then
          ended[c] := last_ended[c];
        else
          undefine ended[c];
        endif;
      endif;
    endfor;

    -- one write per cycle
    if buffer_count > 0 then
      if buffer[0] then
        assert unread() < REGION_ROWS "queue overrun";
        write_pointer := (write_pointer + 1) % POINTER_SPAN;
      endif;
      pop_row();
    endif;
    for c: channel_t do
      if rows[c] then
        push_row(c = FOCUS);
      endif;
    endfor;

    -- freed rows refill the reserve first
    freed := (view + POINTER_SPAN - seen) % POINTER_SPAN;
    credit := 0;
    for i: 1..REGION_ROWS do
      if i <= freed then
        if RESERVE - reserve > ROW_SLOTS then
          refill := ROW_SLOTS;
        else
          refill := RESERVE - reserve;
        endif;
        reserve := reserve + refill;
        credit := credit + ROW_SLOTS - refill;
      endif;
    endfor;
    seen := view;
    in_flight := in_flight + returning;
    returning := credit;

    -- read pointer synchronizer
    view := sample;
    sample := read_pointer;

    -- quiet port with a covered pad
    if covered & idle() & !flush[FOCUS] then
      assert quiet < QUIET_LIMIT "partial row stuck in a quiet port";
      quiet := quiet + 1;
    else
      quiet := 0;
    endif;

    clear_word();
  end;
end;

-- fabric and sender between edges

rule "fabric reads a row"
  position = 0 & unread() > 0
==>
begin
  read_pointer := (read_pointer + 1) % POINTER_SPAN;
end;

rule "sender sees credit"
  position = 0 & in_flight > 0
==>
begin
  assert sender_credit + in_flight <= INITIAL "sender credit above the initial credit";
  sender_credit := sender_credit + in_flight;
  in_flight := 0;
end;

invariant "credit balance"
  position = 0 ->
    ROW_SLOTS * (REGION_ROWS - accounted())
    = sender_credit + in_flight + returning + unsent()
      + fill[FOCUS] + ROW_SLOTS * buffered() + reserve;

invariant "reserve within its size" reserve <= RESERVE;

cover "write buffer full" buffer_count = BUFFER_ROWS;
cover "flush held by the reserve"
  position = 0 & fill[FOCUS] > 0 & ended[FOCUS]
  & reserve < ROW_SLOTS - fill[FOCUS] & buffer_count = 0;
cover "flush held by a waiting row"
  position = 0 & fill[FOCUS] > 0 & ended[FOCUS]
  & reserve >= ROW_SLOTS - fill[FOCUS] & buffer_count > 0;
cover "region full" accounted() = REGION_ROWS & unread() = REGION_ROWS;
cover "quiet port drains before a flush" quiet = QUIET_LIMIT;
