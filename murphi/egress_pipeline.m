const
  PORTS: 2;
  ENTRIES: 6;
  GUARD: 3;
  LAST_GUARD: 2;
  DEPTH: 2;
  WAIT_LIMIT: 2;

type
  port_number: 0..PORTS-1;
  bank_number: 0..3;
  position_number: 0..3;
  phase_number: 0..3;
  beat_number: 0..3;
  entry_number: 0..ENTRIES-1;
  parity: 0..1;
  queue_count: 0..DEPTH;
  queue_index: 0..DEPTH-1;
  wait_count: 0..WAIT_LIMIT+1;
  choice_number: 0..ENTRIES+1;
  request_set: 0..15;
  entry_state: enum { free, receiving, valid };
  receive_mode: enum { claimed, discarding };

  -- a beat on its way to its bank, tagged with the claim parity of its entry
  write: record
    valid: boolean;
    entry: entry_number;
    position: position_number;
    parity: parity;
  end;

  queued_write: record
    entry: entry_number;
    parity: parity;
    wait: wait_count;
  end;

  -- one queue per port and bank, so that a beat waits only for its own bank
  write_queue: record
    count: queue_count;
    items: array [queue_index] of queued_write;
  end;

  bank_write: record
    valid: boolean;
    port: port_number;
    entry: entry_number;
    parity: parity;
  end;

  -- landed marks the words that the current cell of the entry has written
  entry: record
    state: entry_state;
    parity: parity;
    landed: array [position_number] of boolean;
  end;

  -- a played cell, with the words it has written and no later cell has overwritten
  playout: record
    active: boolean;
    entry: entry_number;
    parity: parity;
    landed: array [position_number] of boolean;
  end;

  read: record
    valid: boolean;
    landed: boolean;
  end;

  port_state: record
    -- receive stage
    beat: beat_number;
    mode: receive_mode;
    open_entry: entry_number;
    arrival: phase_number;

    -- check register, partition output register, top write queues
    checked: write;
    output: write;
    queues: array [position_number] of write_queue;

    -- entry table, kept rotated so that entry 0 belongs to the playout slot
    table: array [entry_number] of entry;

    -- playout decision of this slot, read requests of the previous decision on the rd pins, and
    -- the bank's read address register
    decided: playout;
    playing: playout;
    address: read;
  end;

var
  phase: phase_number;
  port: port_state;
  banks: array [bank_number] of bank_write;
  priority: array [bank_number] of port_number;

function position_of(p: port_number; k: bank_number): position_number;
begin
  return (k + 4 - p) % 4;
end;

function pending_read(e: entry_number; q: parity): boolean;
begin
  return port.decided.active & port.decided.entry = e & port.decided.parity = q
    | port.playing.active & port.playing.entry = e & port.playing.parity = q;
end;

function pending_write(e: entry_number; q: parity; any: boolean): boolean;
begin
  return port.checked.valid & port.checked.entry = e & (any | port.checked.parity = q)
    | port.output.valid & port.output.entry = e & (any | port.output.parity = q)
    | (exists j: position_number do
         exists i: queue_index do
           i < port.queues[j].count & port.queues[j].items[i].entry = e
           & (any | port.queues[j].items[i].parity = q)
         end
       end)
    | (exists k: bank_number do
         banks[k].valid & banks[k].port = 0 & banks[k].entry = e & (any | banks[k].parity = q)
       end);
end;

-- the beat on the pins was in the previous slot when the check runs in phase 0
function pins_slot(): 0..1;
begin
  if phase = 0 then
    return 1;
  else
    return 0;
  end;
end;

procedure clear_write(var w: write);
begin
  undefine w;
  w.valid := false;
end;

procedure close_cell();
begin
  port.beat := 0;
  undefine port.mode;
  undefine port.open_entry;
  undefine port.arrival;
end;

procedure claim(e: entry_number);
var next: parity;
begin
  assert port.table[e].state = free "entry claimed while occupied";
  if isundefined(port.table[e].parity) then
    next := 0;
  else
    next := 1 - port.table[e].parity;
  end;
  assert !pending_write(e, next, false) & !pending_read(e, next)
    "claim parity wrapped while writes or reads of an earlier cell were on the way";
  port.table[e].state := receiving;
  port.table[e].parity := next;
  for j: position_number do
    port.table[e].landed[j] := false;
  end;
end;

-- receive and check stage of port 0, one beat from the receive register
procedure receive(choice: choice_number);
var e: entry_number;
begin
  clear_write(port.checked);
  if choice = 0 then
    return;
  end;

  -- beat 0, whose slot lies choice - 2 slots after the playout slot of its cycle on the pins
  if choice >= 3 then
    e := choice - 2 - pins_slot();
    port.beat := 1;
    port.arrival := (phase + 3) % 4;
    claim(e);
    port.mode := claimed;
    port.open_entry := e;
    port.checked.valid := true;
    port.checked.entry := e;
    port.checked.position := port.arrival;
    port.checked.parity := port.table[e].parity;
    return;
  end;

  -- beats 1 to 3, crc and lateness at beat 3
  if port.mode = claimed then
    e := port.open_entry;
    assert port.table[e].state = receiving "beat for an entry the cell does not own";
    port.checked.valid := true;
    port.checked.entry := e;
    port.checked.position := (port.arrival + port.beat) % 4;
    port.checked.parity := port.table[e].parity;
    if port.beat = 3 then
      if choice = 2 | e + pins_slot() < LAST_GUARD then
        port.table[e].state := free;
      else
        port.table[e].state := valid;
      end;
    end;
  end;
  if port.beat = 3 then
    close_cell();
  else
    port.beat := port.beat + 1;
  end;
end;

procedure rotate();
var first: entry;
begin
  first := port.table[0];
  for e := 0 to ENTRIES - 2 do
    port.table[e] := port.table[e + 1];
  end;
  port.table[ENTRIES - 1] := first;
  if port.beat != 0 & port.mode = claimed then
    port.open_entry := (port.open_entry + ENTRIES - 1) % ENTRIES;
  end;
  if port.checked.valid then
    port.checked.entry := (port.checked.entry + ENTRIES - 1) % ENTRIES;
  end;
  if port.output.valid then
    port.output.entry := (port.output.entry + ENTRIES - 1) % ENTRIES;
  end;
  for j: position_number do
    for i: queue_index do
      if i < port.queues[j].count then
        port.queues[j].items[i].entry := (port.queues[j].items[i].entry + ENTRIES - 1) % ENTRIES;
      end;
    end;
  end;
  if port.decided.active then
    port.decided.entry := (port.decided.entry + ENTRIES - 1) % ENTRIES;
  end;
  if port.playing.active then
    port.playing.entry := (port.playing.entry + ENTRIES - 1) % ENTRIES;
  end;
  for k: bank_number do
    if banks[k].valid & banks[k].port = 0 then
      banks[k].entry := (banks[k].entry + ENTRIES - 1) % ENTRIES;
    end;
  end;
end;

-- free entries forget what no later step can observe; the playout records keep what their reads need
procedure settle();
begin
  for e: entry_number do
    if port.table[e].state = free then
      undefine port.table[e].landed;
      if !pending_write(e, 0, true)
        & !(port.decided.active & port.decided.entry = e)
        & !(port.playing.active & port.playing.entry = e) then
        undefine port.table[e].parity;
      end;
    end;
  end;
end;

procedure clear_playout(var cell: playout);
begin
  undefine cell;
  cell.active := false;
end;

-- a landing write of entry e at position j marks a played cell of that entry: its own cell's write
-- has landed, a later cell's write has overwritten the word
procedure land(var cell: playout; e: entry_number; j: position_number; q: parity);
begin
  if cell.active & cell.entry = e then
    cell.landed[j] := cell.parity = q;
  end;
end;

-- a new cell starts after the last beat of the previous one, for a free entry in the window
function legal(choice: choice_number): boolean;
begin
  if choice = 0 then
    return true;
  elsif choice <= 2 then
    return port.beat != 0 & (choice = 1 | port.beat = 3);
  else
    return port.beat = 0 & choice - 2 >= GUARD & port.table[choice - 2 - pins_slot()].state = free;
  end;
end;

procedure advance_queue(var queue: write_queue);
begin
  for i: queue_index do
    if i + 1 < queue.count then
      queue.items[i] := queue.items[i + 1];
    else
      undefine queue.items[i];
    end;
  end;
  queue.count := queue.count - 1;
end;

startstate
  phase := 0;
  undefine port;
  close_cell();
  clear_write(port.checked);
  clear_write(port.output);
  for j: position_number do
    port.queues[j].count := 0;
  end;
  for e: entry_number do
    port.table[e].state := free;
  end;
  clear_playout(port.decided);
  clear_playout(port.playing);
  port.address.valid := false;
  for k: bank_number do
    undefine banks[k];
    banks[k].valid := false;
    priority[k] := 0;
  end;
end;

-- one core cycle, each register taking its value at the closing edge; port 0 idles (0), sends its
-- next beat (1), its last beat with a bad crc (2) or beat 0 of the cell for playout slot + d (2 + d); the
-- other port of the half may ask for any of the banks that port 0 asks for, which covers whatever its
-- traffic does to port 0, since a bank that port 0 leaves alone only turns its pointer towards port 0
ruleset choice: choice_number; others: request_set do
  rule "cycle"
    legal(choice)
    & forall k: bank_number do ((others >> k) & 1) = 0 | port.queues[position_of(0, k)].count > 0 end
  ==>
  var
    asked: boolean;
    other: boolean;
    before: entry_state;
    e: entry_number;
    j: position_number;
  begin
    -- macro reads see the words as they were before the writes of the same edge
    if port.address.valid then
      assert port.address.landed "playout read a word that its cell had not written";
    end;

    -- macro writes
    for k: bank_number do
      if banks[k].valid & banks[k].port = 0 then
        e := banks[k].entry;
        j := position_of(0, k);
        if port.table[e].state != free then
          if port.table[e].parity = banks[k].parity then
            port.table[e].landed[j] := true;
          else
            assert !port.table[e].landed[j] "write of an earlier cell landed over a later one";
          end;
        end;
        land(port.decided, e, j, banks[k].parity);
        land(port.playing, e, j, banks[k].parity);
      end;
    end;

    -- round-robin grant per bank
    for k: bank_number do
      undefine banks[k];
      banks[k].valid := false;
      j := position_of(0, k);
      asked := port.queues[j].count > 0;
      other := ((others >> k) & 1) = 1;
      if asked & (!other | priority[k] = 0) then
        banks[k].valid := true;
        banks[k].port := 0;
        banks[k].entry := port.queues[j].items[0].entry;
        banks[k].parity := port.queues[j].items[0].parity;
        advance_queue(port.queues[j]);
        priority[k] := 1;
      elsif other then
        banks[k].valid := true;
        banks[k].port := 1;
        priority[k] := 0;
      end;
    end;

    -- waits of the beats left behind, then the beat from the output register
    for x: position_number do
      for i: queue_index do
        if i < port.queues[x].count then
          port.queues[x].items[i].wait := port.queues[x].items[i].wait + 1;
          assert port.queues[x].items[i].wait <= WAIT_LIMIT "write waited too long";
        end;
      end;
    end;
    if port.output.valid then
      j := port.output.position;
      assert port.queues[j].count < DEPTH "write queue full";
      port.queues[j].items[port.queues[j].count].entry := port.output.entry;
      port.queues[j].items[port.queues[j].count].parity := port.output.parity;
      port.queues[j].items[port.queues[j].count].wait := 0;
      port.queues[j].count := port.queues[j].count + 1;
    end;
    port.output := port.checked;

    -- read address register follows the request on the rd pins; the macro reads at the next edge
    -- what the word holds after this one
    if port.playing.active then
      port.address.valid := true;
      port.address.landed := port.playing.landed[phase];
    else
      undefine port.address;
      port.address.valid := false;
    end;

    -- receive stage, and the playout decision that samples entry 0 in phase 0 and wins over a beat-3
    -- result on the same entry
    before := port.table[0].state;
    receive(choice);
    if phase = 0 then
      if before = valid then
        port.decided.active := true;
        port.decided.entry := 0;
        port.decided.parity := port.table[0].parity;
        port.decided.landed := port.table[0].landed;
      else
        clear_playout(port.decided);
        if port.beat != 0 & port.mode = claimed & port.open_entry = 0 then
          port.mode := discarding;
          undefine port.open_entry;
        end;
      end;
      port.table[0].state := free;
    end;

    -- slot boundary
    if phase = 3 then
      port.playing := port.decided;
      clear_playout(port.decided);
      rotate();
    end;
    phase := (phase + 1) % 4;
    settle();
  end;
end;
