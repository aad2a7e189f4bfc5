-- Slice scoreboard pipeline model

const
  QUADS: 4;
  WORDS: 3;
  BANKS: 2;
  ADDRESSES: 2;
  FIELDS: 2;
  PIXELS: 2;
  QUEUE_DEPTH: 2;
  MAX_COUNT: 3;
  CLEAR_CYCLES: 2;

  -- Set to true to record only one quad field in the last-write register, as in the reviewed fault.
  WEAK_BYPASS: false;

type
  quad_t: 0..QUADS-1;
  word_t: 0..WORDS-1;
  bank_t: 0..BANKS-1;
  field_t: 0..FIELDS-1;
  pixel_t: 0..PIXELS-1;
  mask_t: 1..3;
  count_t: 0..MAX_COUNT;
  word_data_t: array[field_t] of array[pixel_t] of count_t;

  entry_t: record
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
    word: word_t;
    data: word_data_t;
    increment: op_t;
    decrement: op_t;
  end;

  last_write_t: record
    valid: boolean;
    word: word_t;
    data: word_data_t;
    mask: array[field_t] of boolean;
  end;

var
  count: 0..QUEUE_DEPTH;
  queue: array[0..QUEUE_DEPTH-1] of entry_t;
  sram: array[word_t] of word_data_t;
  modify: array[bank_t] of modify_t;
  last_write: array[bank_t] of last_write_t;
  clear_left: 0..CLEAR_CYCLES;
  reset_used: boolean;

  -- Quads issued whose completion has not arrived, by quad and mask
  in_flight: array[quad_t] of array[mask_t] of boolean;

  -- Counts that the scoreboard must hold once every accepted update is written
  expected: array[quad_t] of array[pixel_t] of count_t;

-- Address map: quads 0 and 1 share word 0, quad 2 is in word 2 on the same bank, quad 3 is on the other bank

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

function BankOf(w: word_t): bank_t;
begin
  return w % 2;
end;

function Covers(m: mask_t; p: pixel_t): boolean;
begin
  if p = 0 then return m % 2 = 1; endif;
  return m >= 2;
end;

function QuadAt(w: word_t; f: field_t): quad_t;
begin
  if w = 0 & f = 1 then return 1; endif;
  if w = 0 then return 0; endif;
  if w = 2 then return 2; endif;
  return 3;
end;

function FieldUsed(w: word_t; f: field_t): boolean;
begin
  return w = 0 | f = 0;
end;

function PendingMask(q: quad_t; p: pixel_t): boolean;
begin
  return exists m: mask_t do in_flight[q][m] & Covers(m, p) end;
end;

function Drained(): boolean;
begin
  return clear_left = 0 & count = 0
    & (forall b: bank_t do !modify[b].valid end)
    & (forall q: quad_t do forall m: mask_t do !in_flight[q][m] end end);
end;

procedure ClearOp(var o: op_t);
begin
  o.valid := false;
  undefine o.quad;
  undefine o.mask;
end;

procedure ClearModify(var m: modify_t);
begin
  m.valid := false;
  undefine m.word;
  undefine m.data;
  ClearOp(m.increment);
  ClearOp(m.decrement);
end;

startstate "power-up after clear"
begin
  count := 0;
  undefine queue;
  for w: word_t do
    for f: field_t do for p: pixel_t do sram[w][f][p] := 0; endfor; endfor;
  endfor;
  for b: bank_t do
    ClearModify(modify[b]);
    last_write[b].valid := false;
    undefine last_write[b].word;
    undefine last_write[b].data;
    undefine last_write[b].mask;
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
    & (new_quad < QUADS -> clear_left = 0 & count < QUEUE_DEPTH & (new_quad <= 1 | new_mask = 3))
    & (done_quad < QUADS -> in_flight[done_quad][done_mask])
  ==>
  var
    data: word_data_t;
    write: array[bank_t] of boolean;
    write_mask: array[bank_t] of array[field_t] of boolean;
    write_data: array[bank_t] of word_data_t;
    had_attempt: boolean;
    issued: boolean;
    blocked: boolean;
    next_modify: array[bank_t] of modify_t;
    attempt_index: 0..QUEUE_DEPTH;
    attempt: entry_t;
    attempt_word: word_t;
    done_word: word_t;
    f: field_t;
    g: field_t;
    e: entry_t;
  begin
    had_attempt := false;
    issued := false;

    -- Modify stage: bypass, decrement, check, increment
    for b: bank_t do
      write[b] := false;
      for k: field_t do write_mask[b][k] := false; endfor;
      undefine write_data[b];
      if modify[b].valid then
        data := modify[b].data;
        if last_write[b].valid then
          if last_write[b].word = modify[b].word then
            for k: field_t do
              if last_write[b].mask[k] then data[k] := last_write[b].data[k]; endif;
            endfor;
          endif;
        endif;

        if modify[b].decrement.valid then
          f := FieldOf(modify[b].decrement.quad);
          write_mask[b][f] := true;
        endif;

        if modify[b].increment.valid then
          had_attempt := true;
          g := FieldOf(modify[b].increment.quad);
          blocked := exists p: pixel_t do
            Covers(modify[b].increment.mask, p) & data[g][p] > 0
          end;
          cover "head blocked by a hazard" blocked;
          if !blocked & !stall then
            issued := true;
            write_mask[b][g] := true;
          endif;
        endif;

        if modify[b].decrement.valid then
          f := FieldOf(modify[b].decrement.quad);
          for p: pixel_t do
            if Covers(modify[b].decrement.mask, p) then
              if data[f][p] = 0 then
                error "decrement of a zero count";
              endif;
              data[f][p] := data[f][p] - 1;
              expected[modify[b].decrement.quad][p] := expected[modify[b].decrement.quad][p] - 1;
            endif;
          endfor;
        endif;

        if issued & modify[b].increment.valid then
          g := FieldOf(modify[b].increment.quad);
          for p: pixel_t do
            if Covers(modify[b].increment.mask, p) then
              if data[g][p] = MAX_COUNT then
                error "increment of a full count";
              endif;
              if PendingMask(modify[b].increment.quad, p) then
                error "quad issued while a covered pixel has a pending write";
              endif;
              data[g][p] := data[g][p] + 1;
              expected[modify[b].increment.quad][p] := expected[modify[b].increment.quad][p] + 1;
            endif;
          endfor;
          in_flight[modify[b].increment.quad][modify[b].increment.mask] := true;
        endif;

        write[b] := exists k: field_t do write_mask[b][k] end;
        write_data[b] := data;
        cover "increment and decrement merged on one word"
          modify[b].decrement.valid & issued & modify[b].increment.valid;
      endif;
    endfor;

    -- Read stage: completion first, then the queue entry behind the one being checked
    for b: bank_t do ClearModify(next_modify[b]); endfor;

    if done_quad < QUADS then
      in_flight[done_quad][done_mask] := false;
      if clear_left = 0 then
        done_word := WordOf(done_quad);
        next_modify[BankOf(done_word)].valid := true;
        next_modify[BankOf(done_word)].word := done_word;
        next_modify[BankOf(done_word)].data := sram[done_word];
        next_modify[BankOf(done_word)].decrement.valid := true;
        next_modify[BankOf(done_word)].decrement.quad := done_quad;
        next_modify[BankOf(done_word)].decrement.mask := done_mask;
      endif;
    endif;

    if had_attempt then
      attempt_index := 1;
    else
      attempt_index := 0;
    endif;
    if clear_left = 0 & attempt_index < count & (issued | !had_attempt) then
      attempt := queue[attempt_index];
      attempt_word := WordOf(attempt.quad);
      if next_modify[BankOf(attempt_word)].valid
         & next_modify[BankOf(attempt_word)].word != attempt_word then
        cover "increment retries behind a decrement on another word" true;
      else
        next_modify[BankOf(attempt_word)].valid := true;
        next_modify[BankOf(attempt_word)].word := attempt_word;
        next_modify[BankOf(attempt_word)].data := sram[attempt_word];
        next_modify[BankOf(attempt_word)].increment.valid := true;
        next_modify[BankOf(attempt_word)].increment.quad := attempt.quad;
        next_modify[BankOf(attempt_word)].increment.mask := attempt.mask;
      endif;
    endif;

    -- Write port and last-write register
    for b: bank_t do
      if write[b] then
        for k: field_t do
          if write_mask[b][k] then
            sram[modify[b].word][k] := write_data[b][k];
          endif;
        endfor;
        cover "same-word bypass used by the next update"
          next_modify[b].valid & next_modify[b].word = modify[b].word;
        if next_modify[b].valid & next_modify[b].word = modify[b].word
           & next_modify[b].decrement.valid & modify[b].decrement.valid
           & modify[b].increment.valid & issued then
          cover "second decrement of a word after a merged write"
            FieldOf(next_modify[b].decrement.quad) = FieldOf(modify[b].decrement.quad)
            & FieldOf(modify[b].increment.quad) != FieldOf(modify[b].decrement.quad);
        endif;
        last_write[b].valid := true;
        last_write[b].word := modify[b].word;
        last_write[b].data := write_data[b];
        for k: field_t do
          if !write_mask[b][k] then
            for p: pixel_t do last_write[b].data[k][p] := 0; endfor;
          endif;
        endfor;
        if WEAK_BYPASS & modify[b].increment.valid & issued then
          for k: field_t do
            last_write[b].mask[k] := k = FieldOf(modify[b].increment.quad);
          endfor;
        else
          last_write[b].mask := write_mask[b];
        endif;
      endif;
    endfor;

    -- Scoreboard clear after reset, one address of both banks per cycle
    if clear_left > 0 then
      for w: word_t do
        if w / 2 = CLEAR_CYCLES - clear_left then
          for k: field_t do for p: pixel_t do sram[w][k][p] := 0; endfor; endfor;
          last_write[BankOf(w)].valid := true;
          last_write[BankOf(w)].word := w;
          last_write[BankOf(w)].data := sram[w];
          for k: field_t do last_write[BankOf(w)].mask[k] := true; endfor;
        endif;
      endfor;
      clear_left := clear_left - 1;
    endif;

    -- Queue pop and push
    if issued then
      for i: 0..QUEUE_DEPTH-2 do
        if i + 1 < count then queue[i] := queue[i + 1]; endif;
      endfor;
      count := count - 1;
      undefine queue[count];
    endif;
    if new_quad < QUADS then
      e.quad := new_quad;
      e.mask := new_mask;
      queue[count] := e;
      count := count + 1;
    endif;

    -- Drop the fields that no update of the word uses
    for b: bank_t do
      if next_modify[b].valid then
        for k: field_t do
          if !((next_modify[b].increment.valid & FieldOf(next_modify[b].increment.quad) = k)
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
  for b: bank_t do
    ClearModify(modify[b]);
    last_write[b].valid := false;
    undefine last_write[b].word;
    undefine last_write[b].data;
    undefine last_write[b].mask;
  endfor;
  for q: quad_t do
    for m: mask_t do in_flight[q][m] := false; endfor;
    for p: pixel_t do expected[q][p] := 0; endfor;
  endfor;
  clear_left := CLEAR_CYCLES;
end;

invariant "scoreboard counts equal the pending writes"
  clear_left > 0 | forall q: quad_t do forall p: pixel_t do
    sram[WordOf(q)][FieldOf(q)][p] = expected[q][p]
  end end;

invariant "unused fields stay zero"
  clear_left > 0 | forall w: word_t do forall k: field_t do forall p: pixel_t do
    FieldUsed(w, k) | sram[w][k][p] = 0
  end end end;

invariant "count is one at most"
  forall q: quad_t do forall p: pixel_t do expected[q][p] <= 1 end end;
