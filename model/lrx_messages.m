const
  CHANNELS: 1;
  RESPONSE: 0;
  ROW_SLOTS: 2;
  REGION_ROWS: 2;
  RESERVE: ROW_SLOTS;
  REGION_SLOTS: ROW_SLOTS * REGION_ROWS;
  INITIAL: REGION_SLOTS - RESERVE;
  POINTER_SPAN: 2 * REGION_ROWS;
  -- a view that caught a cleared pointer mid-change
  MOVING: POINTER_SPAN;
  MAX_DATA: 1;
  ENTRIES: 2;
  TAGS: 3;
  LINK_DEPTH: 3;
  NBR_DEPTH: 3;
  PORT_RESETS: 2;
  FABRIC_RESETS: 1;
  -- false gives the rule of release 1.1, which drops tags only in reset
  DROP_TAGS_IN_RESTART: true;

type
  channel_t: 0..CHANNELS - 1;
  credit_t: 0..INITIAL;
  owed_t: 0..REGION_SLOTS;
  fill_t: 0..ROW_SLOTS - 1;
  pointer_t: 0..POINTER_SPAN - 1;
  view_t: 0..MOVING;
  row_t: 0..REGION_ROWS - 1;
  data_t: 0..MAX_DATA;
  tag_t: scalarset(TAGS);
  entry_t: 0..ENTRIES - 1;
  entries_t: 0..ENTRIES;

  word_kind_t: enum { HEADER, DATA, RESTART, TAG };
  word_t: record
    kind: word_kind_t;
    channel: channel_t;
    length: data_t;
    tag: tag_t;
    -- a restart word sent before the neighbor saw the last fall
    stale: boolean;
  end;

  nbr_kind_t: enum { CREDIT, MATCH, RISE, FALL };
  nbr_event_t: record
    kind: nbr_kind_t;
    channel: channel_t;
    amount: owed_t;
    tag: tag_t;
  end;

  queue_state_t: enum { RUNNING, HALTED, CLEARED };

var
  -- neighbor and sender
  sender_credit: array [channel_t] of credit_t;
  restart_seen: boolean;
  sending: boolean;
  sending_channel: channel_t;
  sending_left: data_t;
  issued: array [entry_t] of tag_t;
  issued_count: entries_t;

  -- pcs link with nbr_tag, and nbr pins
  link: array [0..LINK_DEPTH - 1] of word_t;
  link_count: 0..LINK_DEPTH;
  nbr_path: array [0..NBR_DEPTH - 1] of nbr_event_t;
  nbr_count: 0..NBR_DEPTH;

  -- port, with rst_port_n at the pin and as the port sees it
  reset_pin: boolean;
  port_reset: boolean;
  credit_restart: boolean;
  port_state: queue_state_t;
  frame_open: boolean;
  frame_channel: channel_t;
  frame_left: data_t;
  frame_drop: boolean;
  fill: array [channel_t] of fill_t;
  fill_ended: array [channel_t] of boolean;
  fill_head: array [channel_t] of boolean;
  reserve: array [channel_t] of 0..RESERVE;
  held: array [channel_t] of credit_t;
  owed: array [channel_t] of owed_t;
  seen: array [channel_t] of pointer_t;
  write_pointer: array [channel_t] of pointer_t;
  read_view: array [channel_t] of view_t;
  table: array [entry_t] of tag_t;
  table_count: entries_t;
  seen_fab_req: boolean;
  seen_fab_ack: boolean;
  seen_fab_clear: boolean;

  -- queue memory
  row_head: array [channel_t] of array [row_t] of boolean;

  -- fabric side
  fabric_reset: boolean;
  fabric_running: boolean;
  fab_req: boolean;
  fab_ack: boolean;
  fab_clear: boolean;
  read_pointer: array [channel_t] of pointer_t;
  write_view: array [channel_t] of view_t;
  first_row: array [channel_t] of boolean;
  seen_port_halt: boolean;
  seen_port_clear: boolean;

  -- environment
  port_resets_left: 0..PORT_RESETS;
  fabric_resets_left: 0..FABRIC_RESETS;

function port_halt(): boolean;
begin
  return port_state != RUNNING;
end;

function port_clear(): boolean;
begin
  return port_state = CLEARED;
end;

function unread(c: channel_t): 0..POINTER_SPAN - 1;
begin
  return (write_pointer[c] + POINTER_SPAN - read_pointer[c]) % POINTER_SPAN;
end;

function accounted(c: channel_t): 0..POINTER_SPAN - 1;
begin
  return (write_pointer[c] + POINTER_SPAN - seen[c]) % POINTER_SPAN;
end;

function available(c: channel_t): 0..POINTER_SPAN - 1;
begin
  return (write_view[c] + POINTER_SPAN - read_pointer[c]) % POINTER_SPAN;
end;

-- queue handling

procedure link_push(w: word_t);
begin
  link[link_count] := w;
  link_count := link_count + 1;
end;

procedure link_remove(k: 0..LINK_DEPTH - 1);
begin
  for i: 0..LINK_DEPTH - 1 do
    if i >= k & i + 1 < link_count then
      link[i] := link[i + 1];
    elsif i + 1 >= link_count then
      undefine link[i];
    endif;
  endfor;
  link_count := link_count - 1;
end;

function first_tag(): 0..LINK_DEPTH;
begin
  for i: 0..LINK_DEPTH - 1 do
    if i < link_count & link[i].kind = TAG then
      return i;
    endif;
  endfor;
  return LINK_DEPTH;
end;

procedure nbr_push(b: nbr_event_t);
begin
  nbr_path[nbr_count] := b;
  nbr_count := nbr_count + 1;
end;

procedure nbr_pop();
begin
  for i: 0..NBR_DEPTH - 1 do
    if i + 1 < nbr_count then
      nbr_path[i] := nbr_path[i + 1];
    else
      undefine nbr_path[i];
    endif;
  endfor;
  nbr_count := nbr_count - 1;
end;

procedure push_credit(c: channel_t; amount: owed_t);
var b: nbr_event_t;
begin
  undefine b;
  b.kind := CREDIT;
  b.channel := c;
  b.amount := amount;
  nbr_push(b);
end;

procedure push_match(t: tag_t);
var b: nbr_event_t;
begin
  undefine b;
  b.kind := MATCH;
  b.tag := t;
  nbr_push(b);
end;

procedure push_level(k: nbr_kind_t);
var b: nbr_event_t;
begin
  undefine b;
  b.kind := k;
  nbr_push(b);
end;

function level_in_flight(): boolean;
begin
  for i: 0..NBR_DEPTH - 1 do
    if i < nbr_count & (nbr_path[i].kind = RISE | nbr_path[i].kind = FALL) then
      return true;
    endif;
  endfor;
  return false;
end;

-- one link round trip after the last fall
function spacing_over(): boolean;
begin
  for i: 0..NBR_DEPTH - 1 do
    if i < nbr_count & nbr_path[i].kind = FALL then
      return false;
    endif;
  endfor;
  for i: 0..LINK_DEPTH - 1 do
    if i < link_count & link[i].kind = RESTART & link[i].stale then
      return false;
    endif;
  endfor;
  return true;
end;

-- slots and credit in flight

function link_slots(c: channel_t): 0..LINK_DEPTH;
var n: 0..LINK_DEPTH;
begin
  n := 0;
  for i: 0..LINK_DEPTH - 1 do
    if i < link_count & (link[i].kind = HEADER | link[i].kind = DATA)
       & link[i].channel = c then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function nbr_credit(c: channel_t): 0..REGION_SLOTS * NBR_DEPTH;
var n: 0..REGION_SLOTS * NBR_DEPTH;
begin
  n := 0;
  for i: 0..NBR_DEPTH - 1 do
    if i < nbr_count & nbr_path[i].kind = CREDIT & nbr_path[i].channel = c then
      n := n + nbr_path[i].amount;
    endif;
  endfor;
  return n;
end;

function unsent(c: channel_t): data_t;
begin
  if sending & sending_channel = c then
    return sending_left;
  endif;
  return 0;
end;

function outside_port_restart(): boolean;
begin
  return !port_reset & !credit_restart & !restart_seen & !level_in_flight();
end;

-- port write side

procedure write_row(c: channel_t; head: boolean);
begin
  assert unread(c) < REGION_ROWS "queue overrun";
  row_head[c][write_pointer[c] % REGION_ROWS] := head;
  write_pointer[c] := (write_pointer[c] + 1) % POINTER_SPAN;
end;

procedure store(c: channel_t; head: boolean);
begin
  if fill[c] = 0 then
    fill_head[c] := head;
  endif;
  if fill[c] + 1 = ROW_SLOTS then
    write_row(c, fill_head[c]);
    fill[c] := 0;
    undefine fill_head[c];
    undefine fill_ended[c];
  else
    fill[c] := fill[c] + 1;
    fill_ended[c] := !frame_open;
  endif;
end;

procedure clear_packers();
begin
  for c: channel_t do
    fill[c] := 0;
    undefine fill_head[c];
    undefine fill_ended[c];
    reserve[c] := RESERVE;
    owed[c] := 0;
  endfor;
end;

procedure clear_frame();
begin
  frame_open := false;
  frame_drop := false;
  undefine frame_channel;
  frame_left := 0;
end;

procedure compare_tag(t: tag_t);
begin
  if table_count > 0 & table[0] = t then
    push_match(t);
    for i: entry_t do
      if i + 1 < table_count then
        table[i] := table[i + 1];
      else
        undefine table[i];
      endif;
    endfor;
    table_count := table_count - 1;
  endif;
end;

procedure take_header(w: word_t);
var c: channel_t;
begin
  c := w.channel;
  assert !frame_open "header inside an open packet";
  assert held[c] > 0 "slot received without credit";
  held[c] := held[c] - 1;
  if c = RESPONSE then
    compare_tag(w.tag);
  endif;
  frame_open := w.length > 0;
  frame_channel := c;
  frame_left := w.length;
  frame_drop := port_state != RUNNING;
  if !frame_drop then
    store(c, true);
  endif;
  if !frame_open then
    clear_frame();
  endif;
end;

procedure take_data(w: word_t);
var c: channel_t;
begin
  c := w.channel;
  assert frame_open & frame_channel = c & frame_left > 0 "data outside a packet";
  assert held[c] > 0 "slot received without credit";
  held[c] := held[c] - 1;
  frame_left := frame_left - 1;
  frame_open := frame_left > 0;
  if frame_drop then
    if port_state = RUNNING then
      owed[c] := owed[c] + 1;
    endif;
  else
    store(c, false);
  endif;
  if !frame_open then
    clear_frame();
  endif;
end;

-- checked balances

function credit_books(c: channel_t): boolean;
begin
  return held[c] = sender_credit[c] + link_slots(c) + unsent(c) + nbr_credit(c);
end;

function credit_balance(c: channel_t): boolean;
begin
  return ROW_SLOTS * (REGION_ROWS - accounted(c))
       = sender_credit[c] + link_slots(c) + unsent(c) + nbr_credit(c)
         + owed[c] + fill[c] + reserve[c];
end;

-- the neighbor's list is matches in flight, the port's table, tags in flight
function table_follows(): boolean;
var n: 0..ENTRIES + NBR_DEPTH + LINK_DEPTH;
begin
  n := 0;
  for i: 0..NBR_DEPTH - 1 do
    if i < nbr_count & nbr_path[i].kind = MATCH then
      if n >= issued_count then
        return false;
      endif;
      if nbr_path[i].tag != issued[n] then
        return false;
      endif;
      n := n + 1;
    endif;
  endfor;
  for i: entry_t do
    if i < table_count then
      if n >= issued_count then
        return false;
      endif;
      if table[i] != issued[n] then
        return false;
      endif;
      n := n + 1;
    endif;
  endfor;
  for i: 0..LINK_DEPTH - 1 do
    if i < link_count & link[i].kind = TAG then
      if n >= issued_count then
        return false;
      endif;
      if link[i].tag != issued[n] then
        return false;
      endif;
      n := n + 1;
    endif;
  endfor;
  return n = issued_count;
end;

function crossings_settled(): boolean;
begin
  if seen_port_halt != port_halt() | seen_port_clear != port_clear()
     | seen_fab_req != fab_req | seen_fab_ack != fab_ack
     | seen_fab_clear != fab_clear then
    return false;
  endif;
  for c: channel_t do
    if read_view[c] != read_pointer[c] | write_view[c] != write_pointer[c] then
      return false;
    endif;
  endfor;
  return true;
end;

startstate "power-up"
begin
  for c: channel_t do
    sender_credit[c] := 0;
    fill[c] := 0;
    undefine fill_ended[c];
    undefine fill_head[c];
    reserve[c] := RESERVE;
    held[c] := 0;
    owed[c] := 0;
    seen[c] := 0;
    write_pointer[c] := 0;
    read_view[c] := 0;
    read_pointer[c] := 0;
    write_view[c] := 0;
    first_row[c] := false;
    for r: row_t do
      undefine row_head[c][r];
    endfor;
  endfor;
  restart_seen := true;
  sending := false;
  undefine sending_channel;
  sending_left := 0;
  undefine issued;
  issued_count := 0;
  undefine link;
  link_count := 0;
  undefine nbr_path;
  nbr_count := 0;

  reset_pin := true;
  port_reset := true;
  credit_restart := true;
  port_state := HALTED;
  clear_frame();
  undefine table;
  table_count := 0;
  seen_fab_req := true;
  seen_fab_ack := false;
  seen_fab_clear := false;

  fabric_reset := true;
  fabric_running := false;
  fab_req := true;
  fab_ack := false;
  fab_clear := false;
  seen_port_halt := true;
  seen_port_clear := false;

  port_resets_left := PORT_RESETS;
  fabric_resets_left := FABRIC_RESETS;
end;

-- neighbor

rule "neighbor takes credit"
  nbr_count > 0 & nbr_path[0].kind = CREDIT
==>
begin
  alias b: nbr_path[0] do
    assert sender_credit[b.channel] + b.amount <= INITIAL "sender credit above the initial credit";
    sender_credit[b.channel] := sender_credit[b.channel] + b.amount;
  endalias;
  nbr_pop();
end;

rule "neighbor takes a match"
  nbr_count > 0 & nbr_path[0].kind = MATCH
==>
begin
  assert issued_count > 0 & issued[0] = nbr_path[0].tag "tag retired out of issue order";
  for i: entry_t do
    if i + 1 < issued_count then
      issued[i] := issued[i + 1];
    else
      undefine issued[i];
    endif;
  endfor;
  issued_count := issued_count - 1;
  nbr_pop();
end;

rule "neighbor sees restart rise"
  nbr_count > 0 & nbr_path[0].kind = RISE
==>
begin
  restart_seen := true;
  for c: channel_t do
    sender_credit[c] := 0;
  endfor;
  undefine issued;
  issued_count := 0;
  sending := false;
  undefine sending_channel;
  sending_left := 0;
  nbr_pop();
end;

rule "neighbor sees restart fall"
  nbr_count > 0 & nbr_path[0].kind = FALL
==>
begin
  restart_seen := false;
  for i: 0..LINK_DEPTH - 1 do
    if i < link_count & link[i].kind = RESTART then
      link[i].stale := true;
    endif;
  endfor;
  nbr_pop();
end;

rule "neighbor sends a restart word"
  restart_seen & link_count < LINK_DEPTH
==>
var w: word_t;
begin
  undefine w;
  w.kind := RESTART;
  w.stale := false;
  link_push(w);
end;

procedure send_header(w: word_t);
begin
  link_push(w);
  sender_credit[w.channel] := sender_credit[w.channel] - 1 - w.length;
  if w.length > 0 then
    sending := true;
    sending_channel := w.channel;
    sending_left := w.length;
  endif;
end;

ruleset c: channel_t; length: data_t do
  rule "neighbor starts a request"
    c != RESPONSE & !restart_seen & !sending & link_count < LINK_DEPTH
    & sender_credit[c] >= 1 + length
  ==>
  var w: word_t;
  begin
    undefine w;
    w.kind := HEADER;
    w.channel := c;
    w.length := length;
    send_header(w);
  end;
end;

ruleset length: data_t; t: tag_t do
  rule "neighbor starts a response"
    !restart_seen & !sending & link_count < LINK_DEPTH
    & sender_credit[RESPONSE] >= 1 + length
  ==>
  var w: word_t;
  begin
    undefine w;
    w.kind := HEADER;
    w.channel := RESPONSE;
    w.length := length;
    w.tag := t;
    send_header(w);
  end;
end;

rule "neighbor sends data"
  sending & link_count < LINK_DEPTH
==>
var w: word_t;
begin
  undefine w;
  w.kind := DATA;
  w.channel := sending_channel;
  link_push(w);
  sending_left := sending_left - 1;
  if sending_left = 0 then
    sending := false;
    undefine sending_channel;
  endif;
end;

ruleset t: tag_t do
  rule "neighbor enters a tag"
    !restart_seen & issued_count < ENTRIES & link_count < LINK_DEPTH
    & !(exists i: entry_t do i < issued_count & issued[i] = t endexists)
  ==>
  var w: word_t;
  begin
    issued[issued_count] := t;
    issued_count := issued_count + 1;
    undefine w;
    w.kind := TAG;
    w.tag := t;
    link_push(w);
  end;
end;

-- port

rule "port takes a word"
  link_count > 0 & link[0].kind != TAG & nbr_count < NBR_DEPTH - 1
==>
var w: word_t;
begin
  w := link[0];
  link_remove(0);
  if port_reset then
    -- in reset, nothing is taken
  elsif credit_restart then
    if w.kind = RESTART then
      cover "restart ended between the pin and the reset" reset_pin;
      credit_restart := false;
      push_level(FALL);
      clear_frame();
    endif;
  elsif w.kind = HEADER then
    take_header(w);
  elsif w.kind = DATA then
    take_data(w);
  endif;
end;

-- a tag may pass words sent before it, never one sent after it
rule "port takes a tag"
  first_tag() < LINK_DEPTH
==>
var t: tag_t;
begin
  t := link[first_tag()].tag;
  link_remove(first_tag());
  if !port_reset & !(DROP_TAGS_IN_RESTART & credit_restart) then
    assert table_count < ENTRIES "tag table overflow";
    table[table_count] := t;
    table_count := table_count + 1;
  endif;
end;

ruleset c: channel_t do
  rule "port flushes a partial row"
    port_state = RUNNING & !port_reset & fill[c] > 0 & fill_ended[c]
    & reserve[c] >= ROW_SLOTS - fill[c]
  ==>
  begin
    reserve[c] := reserve[c] - (ROW_SLOTS - fill[c]);
    write_row(c, fill_head[c]);
    fill[c] := 0;
    undefine fill_head[c];
    undefine fill_ended[c];
  end;

  rule "port sees a freed row"
    port_state = RUNNING & !port_reset & read_view[c] != MOVING
    & read_view[c] != seen[c]
  ==>
  var refill: 0..ROW_SLOTS;
  begin
    seen[c] := (seen[c] + 1) % POINTER_SPAN;
    if RESERVE - reserve[c] > ROW_SLOTS then
      refill := ROW_SLOTS;
    else
      refill := RESERVE - reserve[c];
    endif;
    reserve[c] := reserve[c] + refill;
    owed[c] := owed[c] + ROW_SLOTS - refill;
  end;

  rule "port returns credit"
    port_state = RUNNING & !port_reset & !credit_restart & owed[c] > 0
    & nbr_count < NBR_DEPTH - 1
  ==>
  begin
    assert held[c] + owed[c] <= INITIAL "credit returned twice";
    held[c] := held[c] + owed[c];
    push_credit(c, owed[c]);
    owed[c] := 0;
  end;
end;

rule "port halts on fab_req"
  port_state = RUNNING & !port_reset & seen_fab_req
==>
begin
  port_state := HALTED;
  if frame_open then
    frame_drop := true;
  endif;
end;

rule "port clears its pointers"
  port_state = HALTED & !port_reset & seen_fab_ack
==>
begin
  for c: channel_t do
    if write_pointer[c] != 0 | write_view[c] != 0 then
      write_view[c] := MOVING;
    endif;
    write_pointer[c] := 0;
    seen[c] := 0;
    for r: row_t do
      undefine row_head[c][r];
    endfor;
  endfor;
  clear_packers();
  port_state := CLEARED;
end;

rule "port runs again"
  port_state = CLEARED & !port_reset & seen_fab_clear & !seen_fab_req
  & forall c: channel_t do read_view[c] != MOVING endforall
==>
begin
  for c: channel_t do
    owed[c] := INITIAL - held[c];
  endfor;
  port_state := RUNNING;
end;

rule "port reset asserted"
  !reset_pin & port_resets_left > 0
==>
begin
  reset_pin := true;
  port_resets_left := port_resets_left - 1;
end;

-- the two-stage synchronizer in front of the port
rule "port takes the reset"
  reset_pin & !port_reset
==>
begin
  port_reset := true;
  if !credit_restart then
    credit_restart := true;
    push_level(RISE);
  endif;
  port_state := HALTED;
  clear_frame();
  clear_packers();
  for c: channel_t do
    held[c] := 0;
  endfor;
  undefine table;
  table_count := 0;
end;

rule "port reset released"
  port_reset & crossings_settled()
  & spacing_over()
==>
begin
  reset_pin := false;
  port_reset := false;
end;

-- fabric side

ruleset c: channel_t do
  rule "fabric reads a row"
    fabric_running & write_view[c] != MOVING & available(c) > 0
  ==>
  begin
    assert unread(c) > 0 & unread(c) <= REGION_ROWS "read of an unwritten row";
    if first_row[c] then
      assert row_head[c][read_pointer[c] % REGION_ROWS] "first row after a restart starts inside a packet";
      first_row[c] := false;
    endif;
    undefine row_head[c][read_pointer[c] % REGION_ROWS];
    read_pointer[c] := (read_pointer[c] + 1) % POINTER_SPAN;
  end;
end;

rule "fabric stops"
  fabric_running & seen_port_halt
==>
begin
  fabric_running := false;
end;

rule "fabric acknowledges"
  !fabric_running & !fabric_reset & seen_port_halt & !fab_ack
==>
begin
  fab_ack := true;
end;

rule "fabric drops its request"
  !fabric_reset & fab_req & seen_port_halt
==>
begin
  fab_req := false;
end;

rule "fabric clears its pointers"
  !fabric_reset & fab_ack & seen_port_clear & !fab_clear
==>
begin
  for c: channel_t do
    if read_pointer[c] != 0 | read_view[c] != 0 then
      read_view[c] := MOVING;
    endif;
    read_pointer[c] := 0;
  endfor;
  fab_clear := true;
end;

rule "fabric runs again"
  !fabric_running & !fabric_reset & fab_ack & !seen_port_halt
  & forall c: channel_t do write_view[c] != MOVING endforall
==>
begin
  assert fab_clear "fabric runs without clearing its pointers";
  fab_ack := false;
  fab_clear := false;
  fabric_running := true;
  for c: channel_t do
    first_row[c] := true;
  endfor;
end;

rule "fabric reset asserted"
  !fabric_reset & fabric_resets_left > 0
==>
begin
  fabric_reset := true;
  fabric_resets_left := fabric_resets_left - 1;
  fabric_running := false;
  fab_req := true;
  fab_ack := false;
  fab_clear := false;
end;

rule "fabric reset released"
  fabric_reset & crossings_settled()
==>
begin
  fabric_reset := false;
end;

-- synchronizers

rule "port sees fab_req" seen_fab_req != fab_req ==> begin seen_fab_req := fab_req; end;
rule "port sees fab_ack" seen_fab_ack != fab_ack ==> begin seen_fab_ack := fab_ack; end;
rule "port sees fab_clear" seen_fab_clear != fab_clear ==> begin seen_fab_clear := fab_clear; end;
rule "fabric sees port_halt" seen_port_halt != port_halt() ==> begin seen_port_halt := port_halt(); end;
rule "fabric sees port_clear" seen_port_clear != port_clear() ==> begin seen_port_clear := port_clear(); end;

ruleset c: channel_t do
  rule "read pointer crosses"
    read_view[c] != read_pointer[c]
  ==>
  begin
    read_view[c] := read_pointer[c];
  end;

  rule "write pointer crosses"
    write_view[c] != write_pointer[c]
  ==>
  begin
    write_view[c] := write_pointer[c];
  end;
end;

-- properties

invariant "port books match the sender"
  outside_port_restart() -> forall c: channel_t do credit_books(c) endforall;

invariant "credit balance"
  (outside_port_restart() & port_state = RUNNING)
  -> forall c: channel_t do credit_balance(c) endforall;

invariant "no pointer jump seen by the fabric"
  fabric_running -> forall c: channel_t do write_view[c] != MOVING endforall;

invariant "no pointer jump seen by the port"
  port_state = RUNNING -> forall c: channel_t do read_view[c] != MOVING endforall;

invariant "tag table follows the neighbor"
  outside_port_restart() -> table_follows();

liveness "queue runs with all credit home"
  !reset_pin & !port_reset & !fabric_reset & port_state = RUNNING & fabric_running
  & !credit_restart & !restart_seen & nbr_count = 0 & link_count = 0
  & forall c: channel_t do sender_credit[c] = INITIAL endforall;

cover "packet dropped to its end after a run"
  port_state = RUNNING & frame_open & frame_drop;
cover "pad paid from the reserve"
  port_state = RUNNING & exists c: channel_t do reserve[c] < RESERVE endexists;
cover "fabric reset during traffic" fabric_reset & port_state = RUNNING & fabric_resets_left = 0;
cover "second port reset" port_reset & port_resets_left = 0;
cover "both resets held" port_reset & fabric_reset & port_resets_left < PORT_RESETS;
cover "tag retired while the queue restarts"
  port_state != RUNNING & !credit_restart
  & exists i: 0..NBR_DEPTH - 1 do i < nbr_count & nbr_path[i].kind = MATCH endexists;
cover "orphan response"
  !port_reset & !credit_restart & table_count = 0 & link_count > 0
  & link[0].kind = HEADER & link[0].channel = RESPONSE;
cover "first row read after a restart"
  fabric_running & exists c: channel_t do first_row[c] & available(c) > 0 endexists;
cover "tag in flight after the reset"
  !port_reset & credit_restart & first_tag() < LINK_DEPTH;
cover "tag behind a word" first_tag() > 0 & first_tag() < LINK_DEPTH;
cover "mismatch at the head" table_count = 2 & nbr_count = 0 & link_count > 0
  & link[0].kind = HEADER & link[0].channel = RESPONSE & link[0].tag != table[0];
