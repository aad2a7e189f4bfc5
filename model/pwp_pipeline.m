-- Slice scoreboard pipeline model

const
  QUADS: 4;
  WORDS: 3;
  BANKS: 2;
  ADDRESSES: 2;
  FIELDS: 2;
  PIXELS: 2;
  QUEUE_DEPTH: 1;
  BUFFER_DEPTH: 3;
  MAX_COUNT: 3;
  CLEAR_CYCLES: 2;

  -- Fault switches, each false in the design. Every one must make the model fail.
  -- Last-write register of a merged write records only the decrement's counts.
  WEAK_BYPASS: false;
  -- Merged write formed per quad field, so the increment's field overwrites the decrement's.
  FIELD_MERGE: false;
  -- Completions take their bank from quad x[4] alone while increments use the hash.
  COMPLETION_BANK_X4: false;
  -- A full bank buffer does not put its decrement first.
  NO_FULL_PRIORITY: false;
  -- A held quad keeps reading while a buffered decrement of its bank covers one of its pixels.
  NO_HAZARD_PRIORITY: false;
  -- A core reset leaves the completion buffer as it was.
  RESET_KEEPS_BUFFER: false;

type
  quad_t: 0..QUADS-1;
  word_t: 0..WORDS-1;
  bank_t: 0..BANKS-1;
  address_t: 0..ADDRESSES-1;
  field_t: 0..FIELDS-1;
  pixel_t: 0..PIXELS-1;
  mask_t: 1..3;
  count_t: 0..MAX_COUNT;
  word_data_t: array[field_t] of array[pixel_t] of count_t;
  word_mask_t: array[field_t] of array[pixel_t] of boolean;

  entry_t: record
    quad: quad_t;
    mask: mask_t;
  end;

  held_t: record
    valid: boolean;
    read: boolean;
    quad: quad_t;
    mask: mask_t;
  end;

  op_t: record
    valid: boolean;
    quad: quad_t;
    mask: mask_t;
  end;

  modify_t: record
    valid: boolean;
    address: address_t;
    data: word_data_t;
    decrement: op_t;
  end;

  last_write_t: record
    valid: boolean;
    address: address_t;
    data: word_data_t;
    mask: word_mask_t;
  end;

  buffer_t: record
    fill: 0..BUFFER_DEPTH;
    entries: array[0..BUFFER_DEPTH-1] of entry_t;
  end;

var
  count: 0..QUEUE_DEPTH;
  queue: array[0..QUEUE_DEPTH-1] of entry_t;
  held: held_t;
  sram: array[bank_t] of array[address_t] of word_data_t;
  modify: array[bank_t] of modify_t;
  last_write: array[bank_t] of last_write_t;
  buffer: array[bank_t] of buffer_t;
  clear_left: 0..CLEAR_CYCLES;
  reset_used: boolean;

  -- Quads issued whose completion has not arrived, by quad and mask
  in_flight: array[quad_t] of array[mask_t] of boolean;

  -- Counts that the scoreboard must hold once every applied update is written
  expected: array[quad_t] of array[pixel_t] of count_t;

-- Quad coordinates. Quads 0 and 1 share word 0 at x[4] = 0, y[1] = 0. Quad 2 is in word 2 at x[4] = 1,
-- y[1] = 1, which the hash puts on bank 0 beside word 0. Quad 3 is in word 1 at x[4] = 1, y[1] = 0, bank 1.

function WordOf(q: quad_t): word_t;
begin
  if q <= 1 then return 0; endif;
  if q = 2 then return 2; endif;
  return 1;
end;

function FieldOf(q: quad_t): field_t;
begin
  if q = 1 then return 1; endif;
  return 0;
end;

function WordX4(w: word_t): 0..1;
begin
  if w = 0 then return 0; endif;
  return 1;
end;

function WordY1(w: word_t): 0..1;
begin
  if w = 2 then return 1; endif;
  return 0;
end;

-- Bank is x[4] XOR y[1], the SRAM address is the rest of the word address
function BankOf(q: quad_t): bank_t;
begin
  return (WordX4(WordOf(q)) + WordY1(WordOf(q))) % 2;
end;

function AddressOf(q: quad_t): address_t;
begin
  return WordY1(WordOf(q));
end;

function CompletionBankOf(q: quad_t): bank_t;
begin
  if COMPLETION_BANK_X4 then return WordX4(WordOf(q)); endif;
  return BankOf(q);
end;

function Covers(m: mask_t; p: pixel_t): boolean;
begin
  if p = 0 then return m % 2 = 1; endif;
  return m >= 2;
end;

function Overlap(a: mask_t; b: mask_t): boolean;
begin
  return exists p: pixel_t do Covers(a, p) & Covers(b, p) end;
end;

function PendingMask(q: quad_t; p: pixel_t): boolean;
begin
  return exists m: mask_t do in_flight[q][m] & Covers(m, p) end;
end;

-- Location that a quad field occupies
function Used(b: bank_t; a: address_t; f: field_t): boolean;
begin
  return exists q: quad_t do BankOf(q) = b & AddressOf(q) = a & FieldOf(q) = f end;
end;

function Drained(): boolean;
begin
  return clear_left = 0 & count = 0 & !held.valid
    & (forall b: bank_t do !modify[b].valid & buffer[b].fill = 0 end)
    & (forall q: quad_t do forall m: mask_t do !in_flight[q][m] end end);
end;

procedure ClearModify(var m: modify_t);
begin
  m.valid := false;
  undefine m.address;
  undefine m.data;
  m.decrement.valid := false;
  undefine m.decrement.quad;
  undefine m.decrement.mask;
end;

procedure ClearHeld();
begin
  held.valid := false;
  held.read := false;
  undefine held.quad;
  undefine held.mask;
end;

procedure ClearLastWrite(var l: last_write_t);
begin
  l.valid := false;
  undefine l.address;
  undefine l.data;
  undefine l.mask;
end;

procedure ClearBuffer(var u: buffer_t);
begin
  u.fill := 0;
  undefine u.entries;
end;

startstate "power-up after clear"
begin
  count := 0;
  undefine queue;
  ClearHeld();
  for b: bank_t do
    for a: address_t do
      for f: field_t do for p: pixel_t do sram[b][a][f][p] := 0; endfor; endfor;
    endfor;
    ClearModify(modify[b]);
    ClearLastWrite(last_write[b]);
    ClearBuffer(buffer[b]);
  endfor;
  clear_left := 0;
  reset_used := false;
  for q: quad_t do
    for m: mask_t do in_flight[q][m] := false; endfor;
    for p: pixel_t do expected[q][p] := 0; endfor;
  endfor;
end;

-- One clock cycle. Inputs: a quad into the queue, a write completion, and a slot or credit stall.
ruleset new_quad: 0..QUADS; new_mask: mask_t;
        done_quad: 0..QUADS; done_mask: mask_t;
        stall: boolean do
  rule "cycle"
    (new_quad = QUADS -> new_mask = 1)
    & (done_quad = QUADS -> done_mask = 1)
    & (new_quad < QUADS -> clear_left = 0 & count < QUEUE_DEPTH & (new_quad = 0 | new_mask = 3))
    & (done_quad < QUADS -> in_flight[done_quad][done_mask])
    & (held.valid & held.read & clear_left = 0 | !stall)
  ==>
  var
    data: word_data_t;
    decrement_data: word_data_t;
    increment_data: word_data_t;
    write_mask: word_mask_t;
    hazard: boolean;
    commit: boolean;
    advance: boolean;
    candidate_valid: boolean;
    candidate: entry_t;
    candidate_bank: bank_t;
    granted: boolean;
    first_priority: array[bank_t] of boolean;
    match: boolean;
    next_modify: array[bank_t] of modify_t;
    next_held: held_t;
    popped: array[bank_t] of boolean;
    f: field_t;
    g: field_t;
    d: entry_t;
    e: entry_t;
    pushed_bank: bank_t;
    read_port: array[bank_t] of array[address_t] of word_data_t;
  begin
    commit := false;

    -- A read returns the word as it was before this cycle's write
    read_port := sram;

    -- Modify stage: bypass, check, decrement, increment
    for b: bank_t do
      if modify[b].valid then
        data := modify[b].data;
        if last_write[b].valid then
          if last_write[b].address = modify[b].address then
            for k: field_t do for p: pixel_t do
              if last_write[b].mask[k][p] then data[k][p] := last_write[b].data[k][p]; endif;
            endfor; endfor;
          endif;
        endif;
        for k: field_t do for p: pixel_t do write_mask[k][p] := false; endfor; endfor;

        -- Check the held quad if it read this bank
        hazard := false;
        if held.valid & held.read & BankOf(held.quad) = b then
          g := FieldOf(held.quad);
          hazard := exists p: pixel_t do Covers(held.mask, p) & data[g][p] > 0 end;
          cover "held quad blocked by a hazard" hazard;
          commit := !hazard & !stall;
        endif;

        decrement_data := data;
        if modify[b].decrement.valid then
          f := FieldOf(modify[b].decrement.quad);
          for p: pixel_t do
            if Covers(modify[b].decrement.mask, p) then
              if data[f][p] = 0 then
                error "decrement of a zero count";
              endif;
              decrement_data[f][p] := data[f][p] - 1;
              write_mask[f][p] := true;
              expected[modify[b].decrement.quad][p] := expected[modify[b].decrement.quad][p] - 1;
            endif;
          endfor;
        endif;

        increment_data := decrement_data;
        if commit & BankOf(held.quad) = b then
          g := FieldOf(held.quad);
          for p: pixel_t do
            if Covers(held.mask, p) then
              if PendingMask(held.quad, p) then
                error "quad issued while a covered pixel has a pending write";
              endif;
              if data[g][p] = MAX_COUNT then
                error "increment of a full count";
              endif;
              increment_data[g][p] := data[g][p] + 1;
              write_mask[g][p] := true;
              expected[held.quad][p] := expected[held.quad][p] + 1;
            endif;
          endfor;
          in_flight[held.quad][held.mask] := true;
          if modify[b].decrement.valid then
            cover "increment and decrement merged on one word" true;
            cover "increment and decrement merged in one quad field"
              FieldOf(modify[b].decrement.quad) = g;
            -- The faulty merge writes the increment's field from the read data alone
            if FIELD_MERGE & FieldOf(modify[b].decrement.quad) = g then
              for p: pixel_t do
                if Covers(held.mask, p) then
                  increment_data[g][p] := data[g][p] + 1;
                else
                  increment_data[g][p] := data[g][p];
                endif;
                write_mask[g][p] := true;
              endfor;
            endif;
          endif;
        endif;

        -- Write and keep the last write
        if exists k: field_t do exists p: pixel_t do write_mask[k][p] end end then
          for k: field_t do for p: pixel_t do
            if write_mask[k][p] then sram[b][modify[b].address][k][p] := increment_data[k][p]; endif;
          endfor; endfor;
          last_write[b].valid := true;
          last_write[b].address := modify[b].address;
          for k: field_t do for p: pixel_t do
            if write_mask[k][p] then
              last_write[b].data[k][p] := increment_data[k][p];
            else
              last_write[b].data[k][p] := 0;
            endif;
            last_write[b].mask[k][p] := write_mask[k][p];
            if WEAK_BYPASS & commit & BankOf(held.quad) = b & modify[b].decrement.valid then
              last_write[b].mask[k][p] := k = FieldOf(modify[b].decrement.quad)
                                          & Covers(modify[b].decrement.mask, p);
              if !last_write[b].mask[k][p] then last_write[b].data[k][p] := 0; endif;
            endif;
          endfor; endfor;
        else
          ClearLastWrite(last_write[b]);
        endif;
      else
        ClearLastWrite(last_write[b]);
      endif;
    endfor;

    -- Choose the entry read next: the held quad again, or the queue head
    advance := !held.valid | commit;
    if advance then
      candidate_valid := count > 0;
      if candidate_valid then candidate := queue[0]; endif;
    else
      candidate_valid := true;
      candidate.quad := held.quad;
      candidate.mask := held.mask;
    endif;

    -- A bank puts its oldest decrement first when its buffer is full, or when a buffered decrement
    -- covers a pixel of the held quad, which must then fail its check
    for b: bank_t do
      match := held.valid & BankOf(held.quad) = b
        & exists i: 0..BUFFER_DEPTH-1 do
            i < buffer[b].fill
            & buffer[b].entries[i].quad = held.quad
            & Overlap(buffer[b].entries[i].mask, held.mask)
          end;
      first_priority[b] := (!NO_FULL_PRIORITY & buffer[b].fill = BUFFER_DEPTH)
                         | (!NO_HAZARD_PRIORITY & match);
      cover "decrement first, buffer full" buffer[b].fill = BUFFER_DEPTH;
      cover "decrement first, held quad waits on a buffered decrement" match;
    endfor;

    -- Read stage: per bank, the candidate's increment, else the oldest buffered decrement of the bank
    granted := false;
    for b: bank_t do
      ClearModify(next_modify[b]);
      popped[b] := false;
    endfor;
    if clear_left = 0 then
      if candidate_valid then
        candidate_bank := BankOf(candidate.quad);
        granted := !first_priority[candidate_bank];
        cover "increment waits for a decrement first" !granted;
      endif;
      for b: bank_t do
        if granted & candidate_bank = b then
          next_modify[b].valid := true;
          next_modify[b].address := AddressOf(candidate.quad);
          next_modify[b].data := read_port[b][AddressOf(candidate.quad)];
          if buffer[b].fill > 0 then
            if AddressOf(buffer[b].entries[0].quad) = AddressOf(candidate.quad) then
              popped[b] := true;
            endif;
          endif;
        elsif buffer[b].fill > 0 then
          next_modify[b].valid := true;
          next_modify[b].address := AddressOf(buffer[b].entries[0].quad);
          next_modify[b].data := read_port[b][AddressOf(buffer[b].entries[0].quad)];
          popped[b] := true;
        endif;
        if popped[b] then
          next_modify[b].decrement.valid := true;
          next_modify[b].decrement.quad := buffer[b].entries[0].quad;
          next_modify[b].decrement.mask := buffer[b].entries[0].mask;
          for i: 0..BUFFER_DEPTH-2 do
            if i + 1 < buffer[b].fill then buffer[b].entries[i] := buffer[b].entries[i + 1]; endif;
          endfor;
          buffer[b].fill := buffer[b].fill - 1;
          undefine buffer[b].entries[buffer[b].fill];
        endif;
        if last_write[b].valid & next_modify[b].valid then
          cover "same-word bypass after a merged write"
            last_write[b].address = next_modify[b].address
            & exists k: field_t do exists p: pixel_t do exists r: pixel_t do
                last_write[b].mask[k][p] & last_write[b].mask[k][r] & p != r end end end;
        endif;
      endfor;
    endif;

    -- Held entry and queue
    if advance then
      if count > 0 & clear_left = 0 then
        next_held.valid := true;
        next_held.read := granted;
        next_held.quad := queue[0].quad;
        next_held.mask := queue[0].mask;
        for i: 0..QUEUE_DEPTH-1 do
          if i + 1 < count then queue[i] := queue[i + 1]; endif;
        endfor;
        count := count - 1;
        undefine queue[count];
      else
        next_held.valid := false;
        next_held.read := false;
        undefine next_held.quad;
        undefine next_held.mask;
      endif;
    else
      next_held := held;
      next_held.read := granted;
    endif;
    held := next_held;
    if new_quad < QUADS then
      e.quad := new_quad;
      e.mask := new_mask;
      queue[count] := e;
      count := count + 1;
    endif;

    -- Completion into the buffer of its bank, after this cycle's pop
    if done_quad < QUADS then
      in_flight[done_quad][done_mask] := false;
      if clear_left = 0 then
        pushed_bank := CompletionBankOf(done_quad);
        if buffer[pushed_bank].fill = BUFFER_DEPTH then
          error "completion arrives at a full buffer";
        endif;
        cover "completion enters the buffer of a bank that pops in the same cycle, full before"
          popped[pushed_bank] & buffer[pushed_bank].fill = BUFFER_DEPTH - 1;
        d.quad := done_quad;
        d.mask := done_mask;
        buffer[pushed_bank].entries[buffer[pushed_bank].fill] := d;
        buffer[pushed_bank].fill := buffer[pushed_bank].fill + 1;
      endif;
    endif;

    -- Scoreboard clear after reset, one address of both banks per cycle
    if clear_left > 0 then
      for b: bank_t do
        for k: field_t do for p: pixel_t do
          sram[b][CLEAR_CYCLES - clear_left][k][p] := 0;
        endfor; endfor;
        ClearLastWrite(last_write[b]);
      endfor;
      clear_left := clear_left - 1;
    endif;

    -- Drop the fields that no update of the word uses
    for b: bank_t do
      if next_modify[b].valid then
        for k: field_t do
          if !((granted & candidate_bank = b & FieldOf(candidate.quad) = k)
               | (next_modify[b].decrement.valid & FieldOf(next_modify[b].decrement.quad) = k)) then
            for p: pixel_t do next_modify[b].data[k][p] := 0; endfor;
          endif;
        endfor;
      endif;
    endfor;

    modify := next_modify;
  end;
end;

-- Core reset in mid-traffic, once per run. The banks and the shader are reset with the core.
rule "core reset"
  !reset_used & !Drained()
==>
begin
  reset_used := true;
  count := 0;
  undefine queue;
  ClearHeld();
  for b: bank_t do
    ClearModify(modify[b]);
    ClearLastWrite(last_write[b]);
    if !RESET_KEEPS_BUFFER then
      ClearBuffer(buffer[b]);
    endif;
  endfor;
  for q: quad_t do
    for m: mask_t do in_flight[q][m] := false; endfor;
    for p: pixel_t do expected[q][p] := 0; endfor;
  endfor;
  clear_left := CLEAR_CYCLES;
end;

invariant "scoreboard counts equal the pending writes"
  clear_left > 0 | forall q: quad_t do forall p: pixel_t do
    sram[BankOf(q)][AddressOf(q)][FieldOf(q)][p] = expected[q][p]
  end end;

invariant "unused fields stay zero"
  clear_left > 0 | forall b: bank_t do forall a: address_t do forall k: field_t do forall p: pixel_t do
    Used(b, a, k) | sram[b][a][k][p] = 0
  end end end end;

invariant "count is one at most"
  forall q: quad_t do forall p: pixel_t do expected[q][p] <= 1 end end;
