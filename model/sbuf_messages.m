const
  -- deliberately broken protocol, which the model must reject
  --   1  a pick leaves the in-flight list at the end of its own slot
  --   2  a bank frees the address when the read request arrives, before the read
  --   3  a dropped cell returns no ingress credit
  --   4  the placement unit sends each descriptor as soon as its address returns
  --   5  latency of 3 slots, so that a cell can come due before it is written
  VARIANT: 0;

  PORTS: 2;                          -- ingress ports, which are also the outputs
  BANKS: 3;
  ADDRS: 3;                          -- addresses per bank
  FREE_MIN: 2;                       -- one pick in flight and its own
  STAGE: 2;                          -- staging cells per port, so credits per sender
  SLOTS: 12;                         -- slots ahead, or since arrival, that the model counts
  WRITE_DELAY: 3;                    -- a batch is written this many slots after it arrives
  LATENCY: (VARIANT = 5) ? 3 : 4;    -- earliest departure slot after the arrival slot
  CAP: 2;                            -- cells held per output
  ADMIT_BANKS: 3;                    -- one booked read and one earlier pick, plus one
  INFLIGHT_SLOTS: (VARIANT = 1) ? 1 : 2;
  FREE_AT_REQUEST: VARIANT = 2;
  CREDIT_FOR_DROP: VARIANT != 3;
  DESCRIPTORS_IN_ORDER: VARIANT != 4;
  QUEUE: 4;                          -- depth of every message queue
  PENDING: 4;                        -- cells between stamping and descriptor

type
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  addr_t: 0..ADDRS-1;
  slot_t: 0..SLOTS-1;                -- slots from now, or slots since arrival
  index_t: 0..QUEUE-1;
  count_t: 0..QUEUE;
  pending_t: 0..PENDING-1;
  pattern_t: 0..(PORTS+1)*(PORTS+1)-1;   -- each port idle or sending to one output

  kind_t: enum { PICK, DESCRIPTOR, READ_REQUEST, READ };

  -- a cell is named by its ingress port and the slots since it arrived
  tag_t: record
    port: port_t;
    age: slot_t;
  end;

  message_t: record
    kind: kind_t;
    bank: bank_t;
    addr: addr_t;
    slot: slot_t;                    -- departure slot
    dest: port_t;
    tag: tag_t;
  end;

  queue_t: record
    entry: array[index_t] of message_t;
    count: count_t;
  end;

  -- a stamped cell on its way through placement
  placing_t: record
    tag: tag_t;
    dest: port_t;
    slot: slot_t;
    picked: boolean;
    bank: bank_t;
    addr: addr_t;
    has_addr: boolean;
    sample: array[bank_t] of boolean;   -- free banks at admission
  end;

  select_t: record
    port: port_t;
    addr: addr_t;
  end;

  read_t: record
    addr: addr_t;
    dest: port_t;
  end;

  descriptor_t: record
    bank: bank_t;
    addr: addr_t;
    slot: slot_t;
    tag: tag_t;
  end;

var
  -- INGRESS, per port
  credit: array[port_t] of 0..STAGE;
  staging: array[port_t] of array[0..STAGE-1] of tag_t;
  staged: array[port_t] of 0..STAGE;

  -- STAMPER
  arrived: array[port_t] of boolean;         -- batch of the current slot
  arrived_dest: array[port_t] of port_t;
  held: array[port_t] of 0..CAP;
  next_slot: array[port_t] of 0..LATENCY+CAP;   -- next[o] - now, floored at 0

  -- PLACEMENT UNIT
  pending: array[pending_t] of placing_t;
  pending_count: 0..PENDING;
  reserved: array[bank_t] of boolean;
  reserved_age: slot_t;                      -- age of the batch that owns reserved
  inflight: array[bank_t] of array[slot_t] of 0..INFLIGHT_SLOTS-1;   -- slots since the pick

  -- BANKS
  bank_in: array[bank_t] of queue_t;
  free_addr: array[bank_t] of array[addr_t] of boolean;
  stored: array[bank_t] of array[addr_t] of tag_t;
  booked: array[bank_t] of array[slot_t] of boolean;
  queued: array[bank_t] of array[slot_t] of boolean;   -- bookings not yet in the map
  late: array[bank_t] of array[slot_t] of boolean;     -- queued since an earlier slot
  selected: array[bank_t] of array[slot_t] of select_t;   -- write bus to take, by slot
  read_at: array[bank_t] of array[slot_t] of read_t;       -- read to do, by slot
  reported: array[bank_t] of boolean;        -- free report on the spine

  -- EGRESS, per output
  descriptors: array[port_t] of array[0..CAP-1] of descriptor_t;
  descriptor_count: array[port_t] of 0..CAP;
  expected: array[port_t] of array[0..1] of descriptor_t;   -- reads requested, oldest first
  expected_count: array[port_t] of 0..2;
  last_out: array[port_t] of tag_t;

-- HELPERS

procedure send(var q: queue_t; m: message_t);
begin
  if q.count = QUEUE then
    error "message queue overflow";
  end;
  q.entry[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: index_t do
    if i < QUEUE - 1 then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  undefine q.entry[QUEUE - 1];
  q.count := q.count - 1;
end;

function blank(): message_t;
var
  m: message_t;
begin
  undefine m;
  return m;
end;

function older(x: slot_t): slot_t;
begin
  if x = SLOTS - 1 then
    error "a cell outlived the slots the model can count";
  end;
  return x + 1;
end;

function choice_of(pattern: pattern_t; p: port_t): 0..PORTS;
begin
  return (p = 0) ? pattern % (PORTS + 1) : pattern / (PORTS + 1);
end;

procedure report_free(b: bank_t);
var
  n: 0..ADDRS;
begin
  n := 0;
  for a: addr_t do
    if free_addr[b][a] then
      n := n + 1;
    end;
  end;
  reported[b] := n >= FREE_MIN;
end;

procedure remove_pending(i: pending_t);
begin
  for j: pending_t do
    if j >= i & j < PENDING - 1 then
      pending[j] := pending[j + 1];
    end;
  end;
  undefine pending[PENDING - 1];
  pending_count := pending_count - 1;
end;

-- the descriptor and the read data reach the egress in the cycle they are sent
procedure egress_receive(o: port_t; m: message_t);
begin
  switch m.kind
  case DESCRIPTOR:
    if descriptor_count[o] = CAP then
      error "egress: descriptor queue overflow";
    end;
    if descriptor_count[o] > 0 then
      if descriptors[o][descriptor_count[o] - 1].slot >= m.slot then
        error "egress: descriptors out of departure order";
      end;
    end;
    descriptors[o][descriptor_count[o]].bank := m.bank;
    descriptors[o][descriptor_count[o]].addr := m.addr;
    descriptors[o][descriptor_count[o]].slot := m.slot;
    descriptors[o][descriptor_count[o]].tag := m.tag;
    descriptor_count[o] := descriptor_count[o] + 1;
  case READ:
    if expected_count[o] = 0 then
      error "egress: cell without a read request";
    end;
    if m.bank != expected[o][0].bank | m.addr != expected[o][0].addr then
      error "egress: cell from another address than requested";
    end;
    if m.tag != expected[o][0].tag then
      error "egress: cell read is not the cell written";
    end;
    if !isundefined(last_out[o].port) then
      if m.tag.age > last_out[o].age
         | (m.tag.age = last_out[o].age & m.tag.port <= last_out[o].port) then
        error "egress: cells of one output out of order";
      end;
    end;
    last_out[o] := m.tag;
    expected[o][0] := expected[o][1];
    undefine expected[o][1];
    expected_count[o] := expected_count[o] - 1;
  else
    error "egress: unexpected message";
  end;
end;

procedure send_descriptor(i: pending_t);
var
  m: message_t;
begin
  m := blank();
  m.kind := DESCRIPTOR;
  m.bank := pending[i].bank;
  m.addr := pending[i].addr;
  m.slot := pending[i].slot;
  m.tag := pending[i].tag;
  egress_receive(pending[i].dest, m);
  remove_pending(i);
end;

procedure address_back(b: bank_t; a: addr_t);
var
  found: boolean;
begin
  found := false;
  for i: pending_t do
    if !found & i < pending_count then
      if pending[i].picked & !pending[i].has_addr & pending[i].bank = b then
        pending[i].addr := a;
        pending[i].has_addr := true;
        found := true;
      end;
    end;
  end;
  if !found then
    error "placer: address for no outstanding pick";
  end;
  -- descriptors leave in stamp order, each once its address is back
  while DESCRIPTORS_IN_ORDER & pending_count > 0 & pending[0].has_addr do
    send_descriptor(0);
  end;
end;

function first_unpicked(): pending_t;
var
  i: pending_t;
begin
  i := 0;
  while pending[i].picked do
    i := i + 1;
  end;
  return i;
end;

function excluded(b: bank_t; i: pending_t): boolean;
begin
  if booked[b][pending[i].slot] | !pending[i].sample[b] then
    return true;
  end;
  if !isundefined(reserved_age) then
    if reserved_age = pending[i].tag.age & reserved[b] then
      return true;
    end;
  end;
  return !isundefined(inflight[b][pending[i].slot]);
end;

-- BANK MESSAGES

function stored_in(b: bank_t): 0..ADDRS;
var
  n: 0..ADDRS;
begin
  n := 0;
  for a: addr_t do
    if !free_addr[b][a] then
      n := n + 1;
    end;
  end;
  return n;
end;

function preferred(b: bank_t): boolean;
var
  total: 0..BANKS*ADDRS;
begin
  total := 0;
  for c: bank_t do
    total := total + stored_in(c);
  end;
  return stored_in(b) * BANKS <= total;
end;

function eligible(b: bank_t; i: pending_t): boolean;
begin
  return !excluded(b, i)
         & (preferred(b) | forall c: bank_t do excluded(c, i) | !preferred(c) end);
end;

procedure bank_take(b: bank_t; m: message_t);
var
  r: message_t;
  found: boolean;
  w: slot_t;
begin
  switch m.kind
  case PICK:
    if booked[b][m.slot] then
      error "bank: second read booked in one slot";
    end;
    if queued[b][m.slot] then
      error "bank: second read booked in one slot";
    end;
    found := false;
    for a: addr_t do
      if !found & free_addr[b][a] then
        found := true;
        free_addr[b][a] := false;
        if !isundefined(stored[b][a].port) then
          error "bank: address given twice";
        end;
        w := WRITE_DELAY - m.tag.age;
        if !isundefined(selected[b][w].port) then
          error "bank: written twice in one slot";
        end;
        selected[b][w].port := m.tag.port;
        selected[b][w].addr := a;
        -- the address reaches the placement unit in the cycle it is sent
        address_back(b, a);
      end;
    end;
    if !found then
      error "bank: pick without a free address";
    end;
    queued[b][m.slot] := true;
    late[b][m.slot] := false;
    report_free(b);
  case READ_REQUEST:
    if !isundefined(read_at[b][m.slot].addr) then
      error "bank: read twice in one slot";
    end;
    if free_addr[b][m.addr] then
      error "bank: read request for a free address";
    end;
    read_at[b][m.slot].addr := m.addr;
    read_at[b][m.slot].dest := m.dest;
    if FREE_AT_REQUEST then
      free_addr[b][m.addr] := true;
      report_free(b);
    end;
  else
    error "bank: unexpected message";
  end;
end;

-- PLACEMENT UNIT

-- The query reaches every bank and every answer comes back in the same cycle,
-- and the pick follows a fixed number of cycles later, so the whole round is
-- one step. A booking still in a bank's write queue is not in its answer.
-- Banks that hold no more cells than the mean go first. Port 0 takes the lowest bank of its group
-- and port 1 the highest.
ruleset b: bank_t do
  rule "placer picks a bank"
    pending_count > 0
    & (exists i: pending_t do i < pending_count & !pending[i].picked end)
    & eligible(b, first_unpicked())
    & (pending[first_unpicked()].tag.port = 0
       -> forall c: bank_t do c >= b | !eligible(c, first_unpicked()) end)
    & (pending[first_unpicked()].tag.port = 1
       -> forall c: bank_t do c <= b | !eligible(c, first_unpicked()) end)
  ==>
  var
    i: pending_t;
    m: message_t;
  begin
    i := first_unpicked();
    if isundefined(reserved_age) then
      for c: bank_t do
        reserved[c] := false;
      end;
    elsif reserved_age != pending[i].tag.age then
      for c: bank_t do
        reserved[c] := false;
      end;
    end;
    reserved_age := pending[i].tag.age;
    reserved[b] := true;
    inflight[b][pending[i].slot] := 0;
    pending[i].picked := true;
    pending[i].bank := b;
    m := blank();
    m.kind := PICK;
    m.slot := pending[i].slot;
    m.tag := pending[i].tag;
    if DESCRIPTORS_IN_ORDER then
      bank_take(b, m);
    else
      send(bank_in[b], m);
    end;
  end;
end;

rule "placement fails"
  pending_count > 0
  & (exists i: pending_t do i < pending_count & !pending[i].picked end)
  & (forall c: bank_t do excluded(c, first_unpicked()) end)
==>
begin
  error "placement failure: no free bank";
end;

ruleset i: pending_t do
  rule "placer sends a descriptor as its address returns"
    !DESCRIPTORS_IN_ORDER & i < pending_count & pending[i].has_addr
  ==>
  begin
    send_descriptor(i);
  end;
end;

-- BANKS

-- With VARIANT 4 a pick waits in the bank's queue, so that banks can answer
-- out of order.
ruleset b: bank_t do
  rule "bank takes a pick"
    bank_in[b].count > 0
  ==>
  begin
    bank_take(b, bank_in[b].entry[0]);
    pop(bank_in[b]);
  end;

  -- bookings of different slots do not interact, so the earliest goes first
  rule "bank writes a booking into its map"
    exists x: slot_t do queued[b][x] end
  ==>
  var
    done: boolean;
  begin
    done := false;
    for x: slot_t do
      if !done & queued[b][x] then
        booked[b][x] := true;
        queued[b][x] := false;
        late[b][x] := false;
        done := true;
      end;
    end;
  end;
end;

-- TIME

procedure age_tag(var t: tag_t);
begin
  if !isundefined(t.port) then
    t.age := older(t.age);
  end;
end;

procedure shift_slot(var x: slot_t);
begin
  if !isundefined(x) then
    if x = 0 then
      error "a departure slot passed before its read";
    end;
    x := x - 1;
  end;
end;

-- Everything tied to a slot boundary happens in this one step: the reads of
-- the new slot, the write bus of the batch due, the read requests one slot
-- ahead, the stamping of the batch that just closed and the new arrivals.
-- Within a slot only the picks and the banks' map writes interleave.

procedure start_slot(pattern: pattern_t);
var
  r: message_t;
  a: addr_t;
  taken: 0..BANKS;
  banks_free: 0..BANKS;
  rank: array[port_t] of 0..PORTS;
  o: port_t;
begin
  -- BANK READS OF THIS SLOT
  for b: bank_t do
    if !isundefined(read_at[b][0].addr) then
      a := read_at[b][0].addr;
      if isundefined(stored[b][a].port) then
        error "bank: read of an address that holds no cell";
      end;
      r := blank();
      r.kind := READ;
      r.bank := b;
      r.addr := a;
      r.tag := stored[b][a];
      egress_receive(read_at[b][0].dest, r);
      undefine stored[b][a];
      if !FREE_AT_REQUEST then
        free_addr[b][a] := true;
        report_free(b);
      end;
      undefine read_at[b][0];
    end;
    booked[b][0] := false;
  end;

  -- WRITE BUS
  for p: port_t do
    if staged[p] > 0 then
      if staging[p][0].age = WRITE_DELAY then
        taken := 0;
        for b: bank_t do
          if !isundefined(selected[b][0].port) then
            if selected[b][0].port = p then
              stored[b][selected[b][0].addr] := staging[p][0];
              undefine selected[b][0];
              taken := taken + 1;
            end;
          end;
        end;
        if taken > 1 then
          error "one cell written to two banks";
        end;
        -- the staging entry is free again, so its credit goes back
        if taken = 1 | CREDIT_FOR_DROP then
          credit[p] := credit[p] + 1;
        end;
        for k: 0..STAGE-1 do
          if k < STAGE - 1 then
            staging[p][k] := staging[p][k + 1];
          end;
        end;
        undefine staging[p][STAGE - 1];
        staged[p] := staged[p] - 1;
      end;
    end;
  end;
  for b: bank_t do
    if !isundefined(selected[b][0].port) then
      error "bank: write bus selected but no cell driven";
    end;
  end;

  -- READ REQUESTS, ONE SLOT AHEAD
  for oo: port_t do
    if descriptor_count[oo] > 0 then
      if descriptors[oo][0].slot = 1 then
        if expected_count[oo] = 2 then
          error "egress: third read outstanding";
        end;
        r := blank();
        r.kind := READ_REQUEST;
        r.addr := descriptors[oo][0].addr;
        r.slot := 1;
        r.dest := oo;
        bank_take(descriptors[oo][0].bank, r);
        -- the same request reaches the stamper, which stops counting the cell
        held[oo] := held[oo] - 1;
        expected[oo][expected_count[oo]] := descriptors[oo][0];
        expected_count[oo] := expected_count[oo] + 1;
        descriptors[oo][0] := descriptors[oo][1];
        undefine descriptors[oo][1];
        descriptor_count[oo] := descriptor_count[oo] - 1;
      end;
    end;
  end;

  -- STAMPING OF THE BATCH THAT CLOSED, ON THE CURRENT FREE REPORTS
  banks_free := 0;
  for b: bank_t do
    if reported[b] then
      banks_free := banks_free + 1;
    end;
  end;
  for oo: port_t do
    rank[oo] := 0;
  end;
  for p: port_t do
    if arrived[p] then
      o := arrived_dest[p];
      if banks_free >= ADMIT_BANKS & held[o] + rank[o] < CAP then
        if pending_count = PENDING then
          error "placement backlog overflow";
        end;
        alias c: pending[pending_count] do
          c.tag.port := p;
          c.tag.age := 1;
          c.dest := o;
          c.slot := ((next_slot[o] > LATENCY - 1) ? next_slot[o] : LATENCY - 1) + rank[o];
          c.picked := false;
          c.has_addr := false;
          undefine c.bank;
          undefine c.addr;
          for b: bank_t do
            c.sample[b] := reported[b];
          end;
        end;
        pending_count := pending_count + 1;
        rank[o] := rank[o] + 1;
      end;
    end;
  end;
  for oo: port_t do
    if rank[oo] > 0 then
      next_slot[oo] := ((next_slot[oo] > LATENCY - 1) ? next_slot[oo] : LATENCY - 1) + rank[oo];
      held[oo] := held[oo] + rank[oo];
    end;
  end;

  -- NEW ARRIVALS, AT MOST ONE CELL A PORT
  for p: port_t do
    if choice_of(pattern, p) = 0 then
      arrived[p] := false;
      undefine arrived_dest[p];
    else
      if credit[p] = 0 then
        error "sender without a credit";
      end;
      credit[p] := credit[p] - 1;
      staging[p][staged[p]].port := p;
      staging[p][staged[p]].age := 0;
      staged[p] := staged[p] + 1;
      arrived[p] := true;
      arrived_dest[p] := choice_of(pattern, p) - 1;
    end;
  end;
end;

procedure end_slot();
begin
  for p: port_t do
    for k: 0..STAGE-1 do
      age_tag(staging[p][k]);
    end;
  end;
  for o: port_t do
    if next_slot[o] > 0 then
      next_slot[o] := next_slot[o] - 1;
    end;
  end;

  -- PLACEMENT UNIT
  for i: pending_t do
    if i < pending_count then
      age_tag(pending[i].tag);
      shift_slot(pending[i].slot);
    end;
  end;
  if !isundefined(reserved_age) then
    if pending_count = 0 then
      undefine reserved_age;
      undefine reserved;
    else
      reserved_age := older(reserved_age);
    end;
  end;
  for b: bank_t do
    for x: slot_t do
      if !isundefined(inflight[b][x]) then
        if inflight[b][x] + 1 >= INFLIGHT_SLOTS then
          undefine inflight[b][x];
        else
          inflight[b][x] := inflight[b][x] + 1;
        end;
      end;
    end;
    if !isundefined(inflight[b][0]) then
      error "an in-flight pick outlived its departure slot";
    end;
    for x: slot_t do
      if x < SLOTS - 1 then
        if isundefined(inflight[b][x + 1]) then
          undefine inflight[b][x];
        else
          inflight[b][x] := inflight[b][x + 1];
        end;
      end;
    end;
    undefine inflight[b][SLOTS - 1];
  end;

  -- BANKS
  for b: bank_t do
    if queued[b][0] then
      error "a queued booking outlived its departure slot";
    end;
    for x: slot_t do
      if x < SLOTS - 1 then
        queued[b][x] := queued[b][x + 1];
        late[b][x] := queued[b][x + 1];
      end;
    end;
    queued[b][SLOTS - 1] := false;
    late[b][SLOTS - 1] := false;
    for a: addr_t do
      age_tag(stored[b][a]);
    end;
    if booked[b][0] | !isundefined(read_at[b][0].addr) | !isundefined(selected[b][0].port) then
      error "a booking, read or write select outlived its slot";
    end;
    for x: slot_t do
      if x < SLOTS - 1 then
        booked[b][x] := booked[b][x + 1];
        selected[b][x] := selected[b][x + 1];
        read_at[b][x] := read_at[b][x + 1];
      end;
    end;
    booked[b][SLOTS - 1] := false;
    undefine selected[b][SLOTS - 1];
    undefine read_at[b][SLOTS - 1];
  end;

  -- EGRESS
  for o: port_t do
    for k: 0..CAP-1 do
      if k < descriptor_count[o] then
        shift_slot(descriptors[o][k].slot);
        age_tag(descriptors[o][k].tag);
      end;
    end;
    for k: 0..1 do
      if k < expected_count[o] then
        shift_slot(expected[o][k].slot);
        age_tag(expected[o][k].tag);
      end;
    end;
    -- the last cell out only orders the next one, so its age can stop counting
    if descriptor_count[o] = 0 & expected_count[o] = 0 & held[o] = 0 then
      undefine last_out[o];
    elsif !isundefined(last_out[o].port) then
      if last_out[o].age < SLOTS - 1 then
        age_tag(last_out[o]);
      end;
    end;
  end;
end;

ruleset pattern: pattern_t do
  rule "slot ends"
    (forall b: bank_t do bank_in[b].count = 0 end)
    -- a batch is placed by the end of the slot after the one it was stamped in
    & (forall i: pending_t do i >= pending_count | pending[i].tag.age < 2 end)
    -- bookings reach the map by the end of the slot after their pick
    & (forall b: bank_t do forall x: slot_t do !late[b][x] end end)
    & (forall p: port_t do choice_of(pattern, p) = 0 | credit[p] > 0 end)
  ==>
  begin
    end_slot();
    start_slot(pattern);
  end;
end;

startstate "core reset"
begin
  for p: port_t do
    credit[p] := STAGE;
    undefine staging[p];
    staged[p] := 0;
    arrived[p] := false;
    undefine arrived_dest[p];
    held[p] := 0;
    next_slot[p] := 0;
    undefine descriptors[p];
    descriptor_count[p] := 0;
    undefine expected[p];
    expected_count[p] := 0;
    undefine last_out[p];
  end;
  undefine pending;
  pending_count := 0;
  undefine reserved;
  undefine reserved_age;
  undefine inflight;
  for b: bank_t do
    reported[b] := true;
    undefine bank_in[b].entry;
    bank_in[b].count := 0;
    for a: addr_t do
      free_addr[b][a] := true;
    end;
    undefine stored[b];
    for x: slot_t do
      booked[b][x] := false;
    end;
    for x: slot_t do
      queued[b][x] := false;
      late[b][x] := false;
    end;
    undefine selected[b];
    undefine read_at[b];
  end;
end;

-- PROPERTIES

liveness "every sender can send again"
  forall p: port_t do credit[p] > 0 end;
