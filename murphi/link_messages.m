const
  ENTRIES: 4;
  DELAY: 2;
  GUARD: 1;
  LAST_GUARD: 1;
  AGE_LIMIT: 4;
  REACH: 8;

type
  entry_number: 0..ENTRIES-1;
  credit_count: 0..ENTRIES;
  wire_count: 0..ENTRIES+2;
  beat_count: 0..4;
  launch_age: 0..AGE_LIMIT;
  slot_offset: -REACH..REACH;
  cell_kind: enum { data_cell, idle_cell };
  entry_state: enum { free, receiving, valid_data, valid_idle };
  receive_mode: enum { closed, claimed, discarding };

  cell: record
    present: boolean;
    beats: beat_count;
  end;

  wire_cell: record
    active: boolean;
    offset: slot_offset;
    kind: cell_kind;
    good: boolean;
    beats: beat_count;
    next: beat_count;
  end;

  entry: record
    state: entry_state;
    offset: slot_offset;
    good: boolean;
    written: beat_count;
  end;

var
  -- sender: ingress launch
  sender_reset: boolean;
  sender_up_seen: boolean;
  sender_credits: credit_count;
  sender_port_up: boolean;

  -- fabric, one cell per launch slot, indexed by age
  flight: array [launch_age] of cell;
  wire: wire_cell;
  returning: wire_count;

  -- receiver: egress entry table
  receiver_reset: boolean;
  receiver_up: boolean;
  receiver_notice: boolean;
  open_mode: receive_mode;
  open_entry: entry_number;
  open_offset: slot_offset;
  table: array [entry_number] of entry;

  -- resets stop at some point, so that recovery is shown without a further reset
  resets_allowed: boolean;

function cells_in_flight(): wire_count;
var count: wire_count;
begin
  count := 0;
  for a: launch_age do
    if flight[a].present then
      count := count + 1;
    end;
  end;
  return count;
end;

function occupied(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_number do
    if table[e].state != free then
      count := count + 1;
    end;
  end;
  return count;
end;

function link_up(): boolean;
begin
  return !sender_reset & !receiver_reset & receiver_up & sender_up_seen;
end;

procedure clear_cell(a: launch_age);
begin
  undefine flight[a];
  flight[a].present := false;
end;

procedure free_entry(e: entry_number);
begin
  undefine table[e];
  table[e].state := free;
end;

-- a receiver whose frx_up is low returns no credit, because the sender reloads on the rise
procedure return_credit();
begin
  if receiver_up then
    assert returning < ENTRIES + 2 "credit wire overflow";
    returning := returning + 1;
  end;
end;

procedure close_open(mode: receive_mode);
begin
  open_mode := mode;
  undefine open_entry;
  undefine open_offset;
end;

procedure receive_first();
var
  offset: slot_offset;
  e: entry_number;
begin
  if receiver_reset | !receiver_up then
    return;
  end;

  -- abandoned cell
  if open_mode = claimed then
    free_entry(open_entry);
    return_credit();
  end;

  -- late, early, duplicate
  offset := wire.offset;
  if offset < GUARD | offset >= ENTRIES then
    return_credit();
    close_open(discarding);
    return;
  end;
  e := offset % ENTRIES;
  if table[e].state != free then
    return_credit();
    close_open(discarding);
    return;
  end;

  -- claim
  assert table[e].state = free "entry claimed while occupied";
  table[e].state := receiving;
  table[e].offset := offset;
  table[e].good := wire.good;
  table[e].written := 1;
  open_mode := claimed;
  open_entry := e;
  open_offset := offset;
end;

procedure write_beat();
begin
  assert table[open_entry].state = receiving "beat written into an entry it does not own";
  table[open_entry].written := table[open_entry].written + 1;
end;

procedure receive_middle();
begin
  if receiver_reset | !receiver_up then
    return;
  end;
  if open_mode = closed then
    error "beat without first while no cell is open";
  end;
  if open_mode = claimed & wire.kind = data_cell then
    write_beat();
    write_beat();
  end;
end;

procedure receive_last();
begin
  if receiver_reset | !receiver_up then
    return;
  end;
  if open_mode = closed then
    error "last beat while no cell is open";
  end;
  if open_mode = discarding then
    close_open(closed);
    return;
  end;

  if wire.kind = data_cell then
    write_beat();
  end;

  -- crc, destination and lateness at beat 3
  if !wire.good | open_offset < LAST_GUARD then
    free_entry(open_entry);
    return_credit();
  elsif wire.kind = data_cell then
    table[open_entry].state := valid_data;
  else
    table[open_entry].state := valid_idle;
  end;
  close_open(closed);
end;

-- beats 1 and 2 travel as one message
procedure receive_beat();
begin
  if wire.next = 0 then
    receive_first();
    wire.next := 1;
  elsif wire.next = 1 then
    receive_middle();
    wire.next := 3;
  else
    receive_last();
    wire.next := 4;
  end;
  if wire.next >= wire.beats then
    undefine wire;
    wire.active := false;
  elsif receiver_reset | !receiver_up then
    -- the rest of the cell is discarded, only its length matters
    undefine wire.offset;
    undefine wire.kind;
    undefine wire.good;
  end;
end;

procedure receiver_down();
begin
  receiver_up := false;
  close_open(closed);
end;

-- the far receiver restarts when it sees the sender's port lower its own frx_up (port reset or
-- link restart)
procedure sender_port_down();
begin
  sender_port_up := false;
  receiver_notice := true;
end;

procedure reset_sender();
begin
  sender_reset := true;
  sender_up_seen := false;
  sender_credits := 0;
  sender_port_down();
end;

procedure reset_receiver();
begin
  receiver_reset := true;
  receiver_down();
  for e: entry_number do
    free_entry(e);
  end;
end;

procedure start_wire(a: launch_age; offset: slot_offset; kind: cell_kind; good: boolean);
begin
  wire.active := true;
  wire.offset := offset;
  wire.kind := kind;
  wire.good := good;
  wire.beats := flight[a].beats;
  wire.next := 0;
  clear_cell(a);
  receive_beat();
end;

startstate
  sender_reset := false;
  sender_up_seen := false;
  sender_credits := 0;
  sender_port_up := true;
  for a: launch_age do
    clear_cell(a);
  end;
  undefine wire;
  wire.active := false;
  returning := 0;
  receiver_reset := false;
  receiver_up := false;
  receiver_notice := false;
  close_open(closed);
  for e: entry_number do
    free_entry(e);
  end;
  resets_allowed := true;
end;

-- slot counter and playout, with the table kept rotated so that entry 0 belongs to the playout slot
rule "next slot"
  !flight[AGE_LIMIT].present
  & (!wire.active | isundefined(wire.offset) | wire.offset > DELAY - AGE_LIMIT - 1)
==>
var first: entry;
begin
  -- playout
  if table[0].state != free then
    if table[0].offset != 0 then
      error "stale tag at playout";
    end;
    if table[0].state = receiving then
      if open_mode = claimed & open_entry = 0 then
        close_open(discarding);
      end;
    else
      assert table[0].good "played cell was launched for another slot";
      if table[0].state = valid_data then
        assert table[0].written = 4 "played data cell has a beat missing";
      end;
    end;
    free_entry(0);
    return_credit();
  end;

  -- advance
  for a := AGE_LIMIT to 1 by -1 do
    flight[a] := flight[a - 1];
  end;
  clear_cell(0);
  if wire.active & !isundefined(wire.offset) then
    wire.offset := wire.offset - 1;
  end;
  if open_mode = claimed then
    open_offset := open_offset - 1;
    open_entry := (open_entry + ENTRIES - 1) % ENTRIES;
  end;
  first := table[0];
  for e := 0 to ENTRIES - 2 do
    table[e] := table[e + 1];
  end;
  table[ENTRIES - 1] := first;
  for e: entry_number do
    if table[e].state != free then
      table[e].offset := table[e].offset - 1;
    end;
  end;
end;

-- sender

rule "launch"
  !sender_reset & sender_up_seen & sender_credits > 0 & !flight[0].present
==>
begin
  flight[0].present := true;
  flight[0].beats := 4;
  sender_credits := sender_credits - 1;
end;

rule "credit arrives"
  returning > 0
==>
begin
  returning := returning - 1;
  if !sender_reset & sender_up_seen then
    if sender_credits = ENTRIES then
      error "credit beyond the full count";
    end;
    sender_credits := sender_credits + 1;
  end;
end;

-- the sender takes a full count only while its own port's frx_up is high too, which after a reset
-- means the far receiver has seen the port go down and has dropped its cells
rule "sender samples ftx_up"
  !sender_reset & sender_up_seen != (receiver_up & sender_port_up)
==>
begin
  sender_up_seen := receiver_up & sender_port_up;
  if sender_up_seen then
    sender_credits := ENTRIES;
  else
    sender_credits := 0;
    if !receiver_up then
      -- a fall of ftx_up is a link reset, so the port restarts its own receiver too
      sender_port_down();
    end;
  end;
end;

rule "sender reset"
  resets_allowed & !sender_reset
==>
begin
  reset_sender();
end;

ruleset beats: 1..3 do
  rule "sender reset during a launch"
    resets_allowed & !sender_reset & flight[0].present & flight[0].beats = 4 & beats != 2
  ==>
  begin
    flight[0].beats := beats;
    reset_sender();
  end;
end;

rule "sender reset release"
  sender_reset
==>
begin
  sender_reset := false;
end;

-- the port's frx_up stays low until the far end has seen it low
rule "sender port receiver up"
  !sender_reset & !sender_port_up & !receiver_notice
==>
begin
  sender_port_up := true;
end;

-- fabric

-- the kind of a cell is chosen as it arrives, since nothing before depends on it
ruleset a: launch_age; kind: cell_kind do
  rule "deliver cell"
    !wire.active & flight[a].present
  ==>
  begin
    start_wire(a, DELAY - a, kind, true);
  end;
end;

-- a corrupted header lands late, in the window or early
ruleset a: launch_age; offset: 0..ENTRIES; kind: cell_kind do
  rule "deliver corrupted cell"
    !wire.active & flight[a].present & offset != DELAY - a
  ==>
  begin
    start_wire(a, offset, kind, false);
  end;
end;

rule "deliver beat"
  wire.active
==>
begin
  receive_beat();
end;

-- receiver link state

rule "receiver sees ftx_up low"
  receiver_notice
==>
begin
  receiver_notice := false;
  receiver_down();
end;

rule "receiver up"
  !receiver_reset & !receiver_up & occupied() = 0
  & !wire.active & cells_in_flight() = 0 & returning = 0 & !sender_up_seen
==>
begin
  receiver_up := true;
end;

rule "receiver reset"
  resets_allowed & !receiver_reset
==>
begin
  reset_receiver();
end;

rule "receiver reset release"
  receiver_reset
==>
begin
  receiver_reset := false;
end;

rule "resets stop"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- checks

invariant "credit conservation"
  link_up() ->
    sender_credits + cells_in_flight() + occupied() + returning = ENTRIES;

invariant "no more cells in flight than credits"
  cells_in_flight() <= ENTRIES;

invariant "occupied entries lie in the playout window"
  forall e: entry_number do
    table[e].state = free
    | table[e].offset >= 0 & table[e].offset < ENTRIES & table[e].offset % ENTRIES = e
  end;

liveness "link returns to full credit"
  !resets_allowed & link_up() & sender_credits = ENTRIES;
