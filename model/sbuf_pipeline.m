const
  -- reduced size
  --   0  placement: ports 0, 1 and 6, two outputs, four banks
  --   1  horizon: ports 0 and 1 to one output, port 0 sending in every slot,
  --      so that the output fills to its cap, which equals the map depth
  CONFIG: 0;

  -- deliberately broken design, which the model must reject
  --   1  in-flight compare one cycle shorter than this size needs
  --   2  in-flight compare in the merge cycle only, without the pick-stage term
  --   3  one stale flag per map word of four slots instead of one per slot
  --   4  every merge reads the current free-bank reports, not the admission sample
  --   5  write queue of one entry
  --   6  latency L of 5 slots
  --   7  no bank-reservation register
  --   8  the odd port takes the highest preferred bank even after the even port has taken the only one
  VARIANT: 0;

  -- TIMING, AS IN THE DESIGN
  PHASES: 4;
  ITERATIONS: 4;
  LATENCY: (VARIANT = 6) ? 5 : 8;
  FREE_THRESHOLD: 4;
  FREE_SAMPLE: VARIANT != 4;
  QUEUE_DEPTH: (VARIANT = 5) ? 1 : 4;
  INFLIGHT_CYCLES: (VARIANT = 1) ? 5 : 12;
  PICK_STAGE_COMPARE: VARIANT != 2;
  STALE_GROUP: (VARIANT = 3) ? 4 : 1;
  RESERVATION: VARIANT != 7;
  ODD_AFTER_EVEN: VARIANT != 8;
  -- the horizon run takes every bank as preferred, so that its state space stays within reach
  PREFER_FILL: CONFIG = 0;

  -- REDUCED SIZES
  SLOTS: 16;                         -- map depth and slot modulus
  PORTS: 4;                          -- ingress ports 0, 1, 6 and 7
  USED_PORTS: (CONFIG = 0) ? 3 : 2;  -- ports, from the first, that carry cells
  PAIR_STRIDE: 3;                    -- the two pairs place in iterations 0 and 3
  OUTPUTS: (CONFIG = 0) ? 2 : 1;
  CAP: (CONFIG = 0) ? 3 : SLOTS;     -- cells held per output
  PARTITIONS: 2;
  BANKS: 2;                          -- banks per partition
  TOTAL_BANKS: PARTITIONS * BANKS;
  CELLS: (CONFIG = 0) ? 4 : 8;       -- addresses per bank
  ADMIT_BANKS: (CONFIG = 0) ? 4 : 2; -- most banks that one pick can find excluded, plus two
  AGES: 5;                           -- slots that a batch spends in the pipeline
  CHOICES: OUTPUTS + 1;
  PATTERNS: CHOICES * ((USED_PORTS > 1) ? CHOICES : 1) * ((USED_PORTS > 2) ? CHOICES : 1)
            * ((USED_PORTS > 3) ? CHOICES : 1);

type
  phase_t: 0..PHASES-1;
  slot_t: 0..SLOTS-1;                -- slot relative to the current one, modulo SLOTS
  port_t: 0..PORTS-1;
  pair_t: 0..PORTS/2-1;
  output_t: 0..OUTPUTS-1;
  partition_t: 0..PARTITIONS-1;
  bank_t: 0..TOTAL_BANKS-1;
  local_t: 0..BANKS-1;
  count_t: 0..CELLS;
  held_t: 0..CAP;
  backlog_t: 0..SLOTS;
  age_t: 1..AGES;
  pattern_t: 0..PATTERNS-1;
  depth_t: 0..QUEUE_DEPTH;
  window_t: 0..INFLIGHT_CYCLES-1;
  lane_t: 0..1;

  booking_t: record
    bank: local_t;
    slot: slot_t;
  end;

  pick_t: record
    bank: bank_t;
    slot: slot_t;
  end;

  cell_t: record
    live: boolean;                   -- admitted and not yet written to its bank
    dest: output_t;
    slot: slot_t;                    -- departure slot D
    bank: bank_t;
  end;

  batch_t: record
    cell: array[port_t] of cell_t;
    exclude: array[pair_t] of array[bank_t] of boolean;
    reserved: array[bank_t] of boolean;   -- bank-reservation register
    free: array[bank_t] of boolean;       -- free-bank reports sampled at admission
    preferred: array[bank_t] of boolean;  -- banks at or below the mean fill, sampled with the free bits
  end;

  -- ghost record of one booked read, kept only for the checks
  read_t: record
    bank: bank_t;
    written: boolean;
    described: boolean;
  end;

var
  phase: phase_t;
  rotation: bank_t;                  -- current slot modulo TOTAL_BANKS
  batch: array[age_t] of batch_t;

  -- STAMPER
  held: array[output_t] of held_t;
  backlog: array[output_t] of backlog_t;   -- next[o] - (s + L) for the next batch s, at least 0

  -- FREE ADDRESSES
  free_count: array[bank_t] of count_t;
  free_out: array[bank_t] of boolean;      -- partition spine register
  free_in: array[bank_t] of boolean;       -- top register

  -- RESERVATION MAP
  map: array[slot_t] of array[bank_t] of boolean;
  stale: array[partition_t] of array[slot_t] of boolean;
  queue: array[partition_t] of array[depth_t] of booking_t;
  queue_count: array[partition_t] of depth_t;

  -- IN-FLIGHT COMPARE, entry 0 holds the picks of the previous cycle
  inflight: array[window_t] of array[lane_t] of pick_t;

  -- GHOST
  reads: array[slot_t] of array[output_t] of read_t;

-- HELPERS

function partition_of(b: bank_t): partition_t;
begin
  return b / BANKS;
end;

function same_group(x: slot_t; y: slot_t): boolean;
begin
  return ((rotation % STALE_GROUP + x) % SLOTS) / STALE_GROUP
       = ((rotation % STALE_GROUP + y) % SLOTS) / STALE_GROUP;
end;

function pair_iteration(j: pair_t): 0..ITERATIONS-1;
begin
  return j * PAIR_STRIDE;
end;

function choice_of(pattern: pattern_t; p: port_t): 0..CHOICES-1;
var
  rest: 0..PATTERNS;
begin
  if p >= USED_PORTS then
    return 0;
  end;
  rest := pattern;
  for q: port_t do
    if q < p then
      rest := rest / CHOICES;
    end;
  end;
  return rest % CHOICES;
end;

function earlier(x: slot_t): slot_t;
begin
  return (x + SLOTS - 1) % SLOTS;
end;

procedure clear_cell(var c: cell_t);
begin
  c.live := false;
  undefine c.dest;
  undefine c.slot;
  undefine c.bank;
end;

procedure clear_batch(var bt: batch_t);
begin
  for p: port_t do
    clear_cell(bt.cell[p]);
  end;
  undefine bt.exclude;
  undefine bt.reserved;
  undefine bt.free;
  undefine bt.preferred;
end;

procedure macro_access(var used: array[bank_t] of array[lane_t] of boolean; b: bank_t; m: lane_t);
begin
  if used[b][m] then
    error "payload macro accessed twice in one cycle";
  end;
  used[b][m] := true;
end;

procedure rotate_slots();
var
  old_map: array[slot_t] of array[bank_t] of boolean;
  old_stale: array[partition_t] of array[slot_t] of boolean;
  old_reads: array[slot_t] of array[output_t] of read_t;
begin
  old_map := map;
  old_stale := stale;
  old_reads := reads;
  for y: slot_t do
    map[y] := old_map[(y + 1) % SLOTS];
    reads[y] := old_reads[(y + 1) % SLOTS];
    for kk: partition_t do
      stale[kk][y] := old_stale[kk][(y + 1) % SLOTS];
    end;
  end;
end;

-- ONE CORE CYCLE

procedure step(arriving: boolean; pattern: pattern_t);
var
  next_free: array[bank_t] of boolean;
  picks: array[lane_t] of pick_t;
  chosen: array[lane_t] of bank_t;
  used: array[bank_t] of array[lane_t] of boolean;
  admitted: array[output_t] of 0..PORTS;
  age: 0..4*AGES+PHASES;
  banks_free: 0..TOTAL_BANKS;
  placed: boolean;
  found: boolean;
  o: output_t;
  x: slot_t;
  b: bank_t;
  start: bank_t;
  first_count: 0..TOTAL_BANKS;
  stored: 0..TOTAL_BANKS*CELLS;
  even_first: boolean;
  take_first: boolean;
  k: partition_t;
  head: booking_t;
begin
  for bb: bank_t do
    next_free[bb] := free_count[bb] >= FREE_THRESHOLD;
    for m: lane_t do
      used[bb][m] := false;
    end;
  end;
  undefine picks;

  -- STAMPING, AGE 7
  if phase = 3 then
    banks_free := 0;
    for bb: bank_t do
      if free_in[bb] then
        banks_free := banks_free + 1;
      end;
    end;
    for oo: output_t do
      admitted[oo] := 0;
    end;
    found := false;
    for p: port_t do
      if batch[1].cell[p].live then
        o := batch[1].cell[p].dest;
        if banks_free >= ADMIT_BANKS & held[o] + admitted[o] < CAP then
          if LATENCY - 1 + backlog[o] + admitted[o] > SLOTS then
            error "departure slot beyond the map";
          end;
          batch[1].cell[p].slot := (LATENCY - 1 + backlog[o] + admitted[o]) % SLOTS;
          admitted[o] := admitted[o] + 1;
          found := true;
        else
          clear_cell(batch[1].cell[p]);
        end;
      end;
    end;
    if found then
      for bb: bank_t do
        batch[1].free[bb] := free_in[bb];
      end;
      -- banks that hold no more cells than the mean, from the free counts of this cycle
      stored := 0;
      for bb: bank_t do
        stored := stored + CELLS - free_count[bb];
      end;
      for bb: bank_t do
        batch[1].preferred[bb] := !PREFER_FILL | (CELLS - free_count[bb]) * TOTAL_BANKS <= stored;
      end;
    else
      undefine batch[1].reserved;
    end;
    for oo: output_t do
      held[oo] := held[oo] + admitted[oo];
      backlog[oo] := backlog[oo] + admitted[oo];
    end;
  end;

  for a: age_t do
    for j: pair_t do
      age := 4 * a + phase - pair_iteration(j);
      placed := false;
      for p: port_t do
        if p / 2 = j & batch[a].cell[p].live then
          placed := true;
        end;
      end;
      alias ex: batch[a].exclude[j] do

      -- MAP READ, AGE 9 + i
      if age = 9 & placed then
        for bb: bank_t do
          ex[bb] := false;
          for p: port_t do
            if p / 2 = j & batch[a].cell[p].live then
              x := batch[a].cell[p].slot;
              if map[x][bb] & !stale[partition_of(bb)][x] then
                ex[bb] := true;
              end;
            end;
          end;
        end;
      end;

      -- MERGE, AGE 12 + i
      if age = 12 & placed then
        for bb: bank_t do
          if (FREE_SAMPLE & !batch[a].free[bb]) | (!FREE_SAMPLE & !free_in[bb]) then
            ex[bb] := true;
          end;
        end;
        for w: window_t do
          for l: lane_t do
            if !isundefined(inflight[w][l].slot) then
              for p: port_t do
                if p / 2 = j & batch[a].cell[p].live then
                  if inflight[w][l].slot = batch[a].cell[p].slot then
                    ex[inflight[w][l].bank] := true;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;

      -- PICK, AGE 13 + i
      if age = 13 & placed then
        for bb: bank_t do
          if RESERVATION & batch[a].reserved[bb] then
            ex[bb] := true;
          end;
        end;
        -- the previous cycle's picks reach the compare only now
        if PICK_STAGE_COMPARE then
          for l: lane_t do
            if !isundefined(inflight[0][l].slot) then
              for p: port_t do
                if p / 2 = j & batch[a].cell[p].live then
                  if inflight[0][l].slot = batch[a].cell[p].slot then
                    ex[inflight[0][l].bank] := true;
                  end;
                end;
              end;
            end;
          end;
        end;

        -- preferred banks first; the even port takes the lowest of its group from the start and
        -- the odd port the highest, and when the even port takes the only preferred bank the odd
        -- port takes the highest of the others
        start := (rotation + AGES * TOTAL_BANKS - a) % TOTAL_BANKS;
        first_count := 0;
        for bb: bank_t do
          if !ex[bb] & batch[a].preferred[bb] then
            first_count := first_count + 1;
          end;
        end;
        even_first := false;
        for p: port_t do
          if p / 2 = j & p % 2 = 0 & batch[a].cell[p].live then
            even_first := true;
          end;
        end;
        undefine chosen;
        for p: port_t do
          if p / 2 = j & batch[a].cell[p].live then
            if p % 2 = 0 then
              take_first := first_count > 0;
            else
              take_first := first_count > 1 | (first_count = 1 & (!even_first | !ODD_AFTER_EVEN));
            end;
            found := false;
            for r: bank_t do
              if p % 2 = 0 then
                b := (start + r) % TOTAL_BANKS;
              else
                b := (start + TOTAL_BANKS - 1 - r) % TOTAL_BANKS;
              end;
              if !found & !ex[b] & batch[a].preferred[b] = take_first then
                chosen[p % 2] := b;
                found := true;
              end;
            end;
            if !found then
              error "placement failure: no free bank";
            end;
          end;
        end;
        if !isundefined(chosen[0]) & !isundefined(chosen[1]) then
          if chosen[0] = chosen[1] then
            error "placement failure: one free bank for both ports of a pair";
          end;
        end;

        for p: port_t do
          alias c: batch[a].cell[p] do
          if p / 2 = j & c.live then
            c.bank := chosen[p % 2];
            x := c.slot;
            if !isundefined(reads[x][c.dest].bank) then
              error "departure slot reused before its read";
            end;
            for oo: output_t do
              if !isundefined(reads[x][oo].bank) & reads[x][oo].bank = c.bank then
                error "bank booked for two reads in one slot";
              end;
            end;
            for q: port_t do
              if q / 2 != j & batch[a].cell[q].live & !isundefined(batch[a].cell[q].bank) then
                if batch[a].cell[q].bank = c.bank then
                  error "bank written twice in one slot";
                end;
              end;
            end;
            reads[x][c.dest].bank := c.bank;
            reads[x][c.dest].written := false;
            reads[x][c.dest].described := false;
            batch[a].reserved[c.bank] := true;
            picks[p % 2].bank := c.bank;
            picks[p % 2].slot := x;
          end;
          end;
        end;
        undefine ex;
      end;

      -- DESCRIPTOR APPEND, AGE 19 + i
      if age = 19 then
        for p: port_t do
          alias c: batch[a].cell[p] do
          if p / 2 = j & c.live then
            for y: slot_t do
              if y != c.slot & !isundefined(reads[y][c.dest].bank) then
                if reads[y][c.dest].described & y > c.slot then
                  error "descriptors of one output appended out of order";
                end;
              end;
            end;
            reads[c.slot][c.dest].described := true;
            undefine c.dest;
            undefine c.slot;
          end;
          end;
        end;
      end;

      end;
    end;

    -- the bank-reservation register and the free sample end with the last pick
    if 4 * a + phase = 13 + ITERATIONS - 1 then
      undefine batch[a].reserved;
      undefine batch[a].free;
      undefine batch[a].preferred;
    end;

    -- PAYLOAD WRITE, AGES 19 TO 22
    age := 4 * a + phase;
    if age >= 19 & age <= 22 then
      for p: port_t do
        if batch[a].cell[p].live then
          macro_access(used, batch[a].cell[p].bank, (age - 19) / 2);
        end;
      end;
    end;
    if age = 22 then
      clear_batch(batch[a]);
    end;
  end;

  -- PAYLOAD READ, CYCLES 4D + 1 TO 4D + 4
  for oo: output_t do
    if phase != 0 & !isundefined(reads[0][oo].bank) then
      macro_access(used, reads[0][oo].bank, (phase - 1) / 2);
    end;
    if phase = 0 & !isundefined(reads[earlier(0)][oo].bank) then
      macro_access(used, reads[earlier(0)][oo].bank, 1);
    end;
  end;

  -- READ REQUEST, CYCLE 4D - 1
  if phase = 3 then
    for oo: output_t do
      if !isundefined(reads[1][oo].bank) & !reads[1][oo].described then
        error "read request due before the descriptor arrived";
      end;
    end;
  end;

  -- HELD COUNT AND ADDRESS FREE, FIRST CYCLE OF A SLOT
  if phase = 0 then
    for oo: output_t do
      if !isundefined(reads[0][oo].bank) then
        held[oo] := held[oo] - 1;
      end;
      x := earlier(0);
      if !isundefined(reads[x][oo].bank) then
        if free_count[reads[x][oo].bank] = CELLS then
          error "address freed twice";
        end;
        free_count[reads[x][oo].bank] := free_count[reads[x][oo].bank] + 1;
        undefine reads[x][oo];
      end;
    end;
  end;

  -- MAP WRITE, ONE BOOKING PER PARTITION A CYCLE
  for kk: partition_t do
    if queue_count[kk] > 0 then
      head := queue[kk][0];
      b := kk * BANKS + head.bank;
      if stale[kk][head.slot] then
        for y: slot_t do
          if same_group(y, head.slot) then
            for lb: local_t do
              map[y][kk * BANKS + lb] := (y = head.slot & lb = head.bank);
            end;
            stale[kk][y] := false;
          end;
        end;
      else
        map[head.slot][b] := true;
      end;
      for oo: output_t do
        if !isundefined(reads[head.slot][oo].bank) & reads[head.slot][oo].bank = b then
          reads[head.slot][oo].written := true;
        end;
      end;
      for d: depth_t do
        if d < QUEUE_DEPTH then
          queue[kk][d] := queue[kk][d+1];
        end;
      end;
      undefine queue[kk][QUEUE_DEPTH];
      queue_count[kk] := queue_count[kk] - 1;
    end;
  end;

  -- PICK IN PARTITION, AGE 15 + i: ADDRESS POP AND BOOKING QUEUED
  for a: age_t do
    for j: pair_t do
      if 4 * a + phase - pair_iteration(j) = 15 then
        for p: port_t do
          alias c: batch[a].cell[p] do
          if p / 2 = j & c.live then
            if free_count[c.bank] = 0 then
              error "pick reached a bank without a free address";
            end;
            free_count[c.bank] := free_count[c.bank] - 1;
            k := partition_of(c.bank);
            if queue_count[k] = QUEUE_DEPTH then
              error "reservation write queue overflow";
            end;
            queue[k][queue_count[k]].bank := c.bank % BANKS;
            queue[k][queue_count[k]].slot := c.slot;
            queue_count[k] := queue_count[k] + 1;
          end;
          end;
        end;
      end;
    end;
  end;

  -- STALE FLAGS, FIRST CYCLE OF SLOT x + 1
  if phase = 0 & rotation % STALE_GROUP = 0 then
    x := earlier(0);
    for kk: partition_t do
      for y: slot_t do
        if same_group(y, x) then
          stale[kk][y] := true;
          -- a stale slot is never read unmasked, so its bits are held at one
          for lb: local_t do
            map[y][kk * BANKS + lb] := true;
          end;
        end;
      end;
    end;
  end;

  -- BATCH REGISTER COMPLETE, AGE 6
  if arriving then
    for p: port_t do
      if choice_of(pattern, p) = 0 then
        clear_cell(batch[1].cell[p]);
      else
        batch[1].cell[p].live := true;
        batch[1].cell[p].dest := choice_of(pattern, p) - 1;
        undefine batch[1].cell[p].slot;
        undefine batch[1].cell[p].bank;
        for bb: bank_t do
          batch[1].reserved[bb] := false;
        end;
      end;
    end;
  end;

  -- REGISTERS
  for bb: bank_t do
    free_in[bb] := free_out[bb];
    free_out[bb] := next_free[bb];
  end;
  for w: window_t do
    if w > 0 then
      inflight[INFLIGHT_CYCLES - w] := inflight[INFLIGHT_CYCLES - w - 1];
    end;
  end;
  inflight[0] := picks;

  -- NEXT SLOT: EVERY SLOT NUMBER IS HELD RELATIVE TO THE CURRENT SLOT
  if phase = PHASES - 1 then
    phase := 0;
    rotation := (rotation + 1) % TOTAL_BANKS;
    for a: age_t do
      if a > 1 then
        batch[AGES + 2 - a] := batch[AGES + 1 - a];
      end;
    end;
    clear_batch(batch[1]);
    for a: age_t do
      for p: port_t do
        if !isundefined(batch[a].cell[p].slot) then
          batch[a].cell[p].slot := earlier(batch[a].cell[p].slot);
        end;
      end;
    end;
    for kk: partition_t do
      for d: depth_t do
        if !isundefined(queue[kk][d].slot) then
          queue[kk][d].slot := earlier(queue[kk][d].slot);
        end;
      end;
    end;
    for w: window_t do
      for l: lane_t do
        if !isundefined(inflight[w][l].slot) then
          inflight[w][l].slot := earlier(inflight[w][l].slot);
        end;
      end;
    end;
    for oo: output_t do
      if backlog[oo] > 0 then
        backlog[oo] := backlog[oo] - 1;
      end;
    end;
    rotate_slots();
  else
    phase := phase + 1;
  end;
end;

-- RULES

startstate "core reset"
begin
  phase := 0;
  rotation := 0;
  for a: age_t do
    clear_batch(batch[a]);
  end;
  for o: output_t do
    held[o] := 0;
    backlog[o] := 0;
  end;
  for b: bank_t do
    free_count[b] := CELLS;
    free_out[b] := true;
    free_in[b] := true;
  end;
  -- the map macros are not reset, so every slot starts stale with unknown bits
  for x: slot_t do
    for b: bank_t do
      map[x][b] := true;
    end;
  end;
  for k: partition_t do
    for x: slot_t do
      stale[k][x] := true;
    end;
    undefine queue[k];
    queue_count[k] := 0;
  end;
  undefine inflight;
  undefine reads;
end;

rule "cycle"
  phase != 2
==>
begin
  step(false, 0);
end;

ruleset pattern: pattern_t do
  rule "cycle with a batch"
    phase = 2 & (CONFIG = 0 | choice_of(pattern, 0) != 0)
  ==>
  begin
    step(true, pattern);
  end;
end;

-- PROPERTIES

invariant "a written booking stays visible until its slot passes"
  forall x: slot_t do
    forall o: output_t do
      (!isundefined(reads[x][o].bank) & reads[x][o].written)
        -> (map[x][reads[x][o].bank] & !stale[partition_of(reads[x][o].bank)][x])
    end
  end;

cover "two bookings wait in one write queue"
  exists k: partition_t do queue_count[k] = 2 end;

cover "an output holds its cap of cells"
  exists o: output_t do held[o] = CAP end;
