-- Packer message model

const
  SLICES: 2;
  PIXELS: 2;
  SLOTS: 2;
  QUEUE_DEPTH: 2;
  TBUF_CREDITS: 1;
  WARP_QUADS: 2;
  SHADER_QUADS: 2;
  COMPLETION_DEPTH: 2;
  MAX_COUNT: 3;
  MAX_OUTSTANDING: 4;

  -- Variant switches. The shipped model keeps all four at these values.
  CORE_RESET: false;
  IDLE_TIMEOUT: false;
  PARTIAL_ON_BLOCKED: true;
  HOLD_FOR_COMPLETIONS: true;
  RESET_BANKS: true;

type
  slice_t: 0..SLICES-1;
  pixel_t: 0..PIXELS-1;
  slot_t: 0..SLOTS-1;
  parity_t: 0..1;
  bin_t: 0..3;
  mask_t: array[pixel_t] of boolean;

  entry_kind_t: enum {QUAD, TOKEN};
  entry_t: record
    kind: entry_kind_t;
    mask: mask_t;
    bin: bin_t;
  end;

  slot_state_t: enum {FREE, WAITING, READY};
  slot_rec_t: record
    state: slot_state_t;
    mask: mask_t;
    bin: bin_t;
  end;

  request_t: record
    tag: slot_t;
    mask: mask_t;
    bin: bin_t;
    stale: boolean;
  end;

  response_t: record
    valid: boolean;
    bin: bin_t;
    stale: boolean;
  end;

  quad_t: record
    slice: slice_t;
    mask: mask_t;
    bin: bin_t;
    stale: boolean;
  end;

  completion_t: record
    mask: mask_t;
    bin: bin_t;
    stale: boolean;
  end;

  warp_t: record
    count: 0..WARP_QUADS;
    quads: array[0..WARP_QUADS-1] of quad_t;
  end;

  slice_rec_t: record
    count: 0..QUEUE_DEPTH;
    queue: array[0..QUEUE_DEPTH-1] of entry_t;
    scoreboard: array[pixel_t] of 0..MAX_COUNT;
    slots: array[slot_t] of slot_rec_t;
    credits: 0..TBUF_CREDITS;
    eob_waiting: array[parity_t] of boolean;
  end;

  bank_rec_t: record
    request_count: 0..TBUF_CREDITS;
    requests: array[0..TBUF_CREDITS-1] of request_t;
    responses: array[slot_t] of response_t;
    pending_write: array[pixel_t] of boolean;
    completion_count: 0..COMPLETION_DEPTH;
    completions: array[0..COMPLETION_DEPTH-1] of completion_t;
  end;

var
  slices: array[slice_t] of slice_rec_t;
  banks: array[slice_t] of bank_rec_t;

  clearing: boolean;
  input_bin: bin_t;
  oldest_bin: bin_t;
  ready: array[slice_t] of array[parity_t] of 0..SLOTS;
  eob_seen: array[slice_t] of array[parity_t] of boolean;
  outstanding: array[parity_t] of 0..MAX_OUTSTANDING;
  draining: array[parity_t] of boolean;
  warp: warp_t;

  shader_count: 0..SHADER_QUADS;
  shader: array[0..SHADER_QUADS-1] of quad_t;

  reset_used: boolean;

-- Helpers

function Parity(b: bin_t): parity_t;
begin
  return b % 2;
end;

function BinAfter(b: bin_t; n: 0..3): bin_t;
begin
  return (b + n) % 4;
end;

function OpenDistance(): 0..3;
begin
  return (input_bin + 4 - oldest_bin) % 4;
end;

function Overlaps(a: mask_t; b: mask_t): boolean;
begin
  return exists p: pixel_t do a[p] & b[p] end;
end;

function HeadBlocked(s: slice_t): boolean;
begin
  if clearing | slices[s].count = 0 then
    return false;
  endif;
  if slices[s].queue[0].kind != QUAD then
    return false;
  endif;
  return exists p: pixel_t do
    slices[s].queue[0].mask[p] & slices[s].scoreboard[p] > 0
  end;
end;

function AnyBlocked(): boolean;
begin
  return exists s: slice_t do HeadBlocked(s) end;
end;

-- Count quads of a bin whose tile-buffer read or write is still to come
function LiveQuads(b: bin_t): 0..31;
var n: 0..31;
begin
  n := 0;
  for s: slice_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < slices[s].count then
        if slices[s].queue[i].kind = QUAD & slices[s].queue[i].bin = b then
          n := n + 1;
        endif;
      endif;
    endfor;
    for t: slot_t do
      if slices[s].slots[t].state != FREE & slices[s].slots[t].bin = b then
        n := n + 1;
      endif;
    endfor;
    for i: 0..TBUF_CREDITS-1 do
      if i < banks[s].request_count then
        if !banks[s].requests[i].stale & banks[s].requests[i].bin = b then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  for i: 0..WARP_QUADS-1 do
    if i < warp.count then
      if warp.quads[i].bin = b then n := n + 1; endif;
    endif;
  endfor;
  for i: 0..SHADER_QUADS-1 do
    if i < shader_count then
      if !shader[i].stale & shader[i].bin = b then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function Accepting(): boolean;
begin
  if clearing | OpenDistance() > 1 then
    return false;
  endif;
  if HOLD_FOR_COMPLETIONS & draining[Parity(input_bin)] then
    return false;
  endif;
  return true;
end;

function Drained(): boolean;
begin
  return !clearing
    & (forall s: slice_t do
         slices[s].count = 0
         & (forall t: slot_t do slices[s].slots[t].state = FREE end)
         & banks[s].request_count = 0
         & banks[s].completion_count = 0
       end)
    & warp.count = 0 & shader_count = 0;
end;

procedure ClearWarp(var w: warp_t);
begin
  w.count := 0;
  undefine w.quads;
end;

procedure PopQueue(s: slice_t);
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < slices[s].count then
      slices[s].queue[i] := slices[s].queue[i + 1];
    endif;
  endfor;
  slices[s].count := slices[s].count - 1;
  undefine slices[s].queue[slices[s].count];
end;

procedure PushQueue(s: slice_t; e: entry_t);
begin
  if slices[s].count = QUEUE_DEPTH then
    error "queue entry sent without a credit";
  endif;
  slices[s].queue[slices[s].count] := e;
  slices[s].count := slices[s].count + 1;
end;

procedure ResetCore();
begin
  for s: slice_t do
    slices[s].count := 0;
    undefine slices[s].queue;
    for p: pixel_t do slices[s].scoreboard[p] := 0; endfor;
    for t: slot_t do
      slices[s].slots[t].state := FREE;
      undefine slices[s].slots[t].mask;
      undefine slices[s].slots[t].bin;
    endfor;
    slices[s].credits := TBUF_CREDITS;
    for q: parity_t do
      slices[s].eob_waiting[q] := false;
      ready[s][q] := 0;
      eob_seen[s][q] := false;
    endfor;
  endfor;
  input_bin := 0;
  oldest_bin := 0;
  for q: parity_t do
    outstanding[q] := 0;
    draining[q] := false;
  endfor;
  ClearWarp(warp);
end;

procedure ResetBanksAndShader();
begin
  for s: slice_t do
    banks[s].request_count := 0;
    undefine banks[s].requests;
    for t: slot_t do
      banks[s].responses[t].valid := false;
      undefine banks[s].responses[t].bin;
      undefine banks[s].responses[t].stale;
    endfor;
    for p: pixel_t do banks[s].pending_write[p] := false; endfor;
    banks[s].completion_count := 0;
    undefine banks[s].completions;
  endfor;
  shader_count := 0;
  undefine shader;
end;

-- Mark traffic that outlives a core reset, for the variant without the integration rule
procedure MarkStale();
begin
  for s: slice_t do
    for i: 0..TBUF_CREDITS-1 do
      if i < banks[s].request_count then banks[s].requests[i].stale := true; endif;
    endfor;
    for t: slot_t do
      if banks[s].responses[t].valid then banks[s].responses[t].stale := true; endif;
    endfor;
    for i: 0..COMPLETION_DEPTH-1 do
      if i < banks[s].completion_count then banks[s].completions[i].stale := true; endif;
    endfor;
  endfor;
  for i: 0..SHADER_QUADS-1 do
    if i < shader_count then shader[i].stale := true; endif;
  endfor;
end;

-- Subtract two from every bin number, so that the oldest open bin is 0 or 1
procedure RenameBins();
begin
  input_bin := BinAfter(input_bin, 2);
  oldest_bin := BinAfter(oldest_bin, 2);
  for s: slice_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < slices[s].count then
        slices[s].queue[i].bin := BinAfter(slices[s].queue[i].bin, 2);
      endif;
    endfor;
    for t: slot_t do
      if slices[s].slots[t].state != FREE then
        slices[s].slots[t].bin := BinAfter(slices[s].slots[t].bin, 2);
      endif;
      if banks[s].responses[t].valid then
        banks[s].responses[t].bin := BinAfter(banks[s].responses[t].bin, 2);
      endif;
    endfor;
    for i: 0..TBUF_CREDITS-1 do
      if i < banks[s].request_count then
        banks[s].requests[i].bin := BinAfter(banks[s].requests[i].bin, 2);
      endif;
    endfor;
    for i: 0..COMPLETION_DEPTH-1 do
      if i < banks[s].completion_count then
        banks[s].completions[i].bin := BinAfter(banks[s].completions[i].bin, 2);
      endif;
    endfor;
  endfor;
  for i: 0..WARP_QUADS-1 do
    if i < warp.count then warp.quads[i].bin := BinAfter(warp.quads[i].bin, 2); endif;
  endfor;
  for i: 0..SHADER_QUADS-1 do
    if i < shader_count then shader[i].bin := BinAfter(shader[i].bin, 2); endif;
  endfor;
end;

startstate "power-up"
begin
  ResetCore();
  ResetBanksAndShader();
  clearing := false;
  reset_used := false;
end;

-- Rasterizer quad through the distributor
ruleset s: slice_t; m0: boolean; m1: boolean do
  rule "rasterizer quad"
    Accepting() & (m0 | m1) & (s = 0 | (m0 & m1)) & slices[s].count < QUEUE_DEPTH
  ==>
  var e: entry_t;
  begin
    e.kind := QUAD;
    e.mask[0] := m0;
    e.mask[1] := m1;
    e.bin := input_bin;
    PushQueue(s, e);
  end;
end;

-- End-of-bin marker, one token per slice queue
rule "rasterizer end of bin"
  Accepting() & (forall s: slice_t do slices[s].count < QUEUE_DEPTH end)
==>
var e: entry_t;
begin
  e.kind := TOKEN;
  undefine e.mask;
  e.bin := input_bin;
  for s: slice_t do PushQueue(s, e); endfor;
  input_bin := BinAfter(input_bin, 1);
end;

-- Issue hazard-free head quad
ruleset s: slice_t; t: slot_t do
  rule "slice issues head"
    !clearing & slices[s].count > 0 & slices[s].queue[0].kind = QUAD & !HeadBlocked(s)
    & slices[s].slots[t].state = FREE & slices[s].credits > 0
    & (forall u: slot_t do u < t -> slices[s].slots[u].state != FREE end)
  ==>
  var head: entry_t;
      r: request_t;
  begin
    head := slices[s].queue[0];
    for p: pixel_t do
      if head.mask[p] then
        if slices[s].scoreboard[p] = MAX_COUNT then
          error "scoreboard count overflow";
        endif;
        slices[s].scoreboard[p] := slices[s].scoreboard[p] + 1;
      endif;
    endfor;
    slices[s].slots[t].state := WAITING;
    slices[s].slots[t].mask := head.mask;
    slices[s].slots[t].bin := head.bin;
    slices[s].credits := slices[s].credits - 1;
    if banks[s].request_count = TBUF_CREDITS then
      error "read request sent to a full bank buffer";
    endif;
    r.tag := t;
    r.mask := head.mask;
    r.bin := head.bin;
    r.stale := false;
    banks[s].requests[banks[s].request_count] := r;
    banks[s].request_count := banks[s].request_count + 1;
    PopQueue(s);
  end;
end;

-- Token leaves the head
ruleset s: slice_t do
  rule "slice pops token"
    !clearing & slices[s].count > 0 & slices[s].queue[0].kind = TOKEN
  ==>
  var q: parity_t;
  begin
    q := Parity(slices[s].queue[0].bin);
    if slices[s].eob_waiting[q] then
      error "second token of one parity before the first was reported";
    endif;
    slices[s].eob_waiting[q] := true;
    PopQueue(s);
  end;
end;

-- Report the token once every slot of its parity is ready
ruleset s: slice_t; q: parity_t do
  rule "slice reports end of bin"
    !clearing & slices[s].eob_waiting[q]
    & (forall t: slot_t do
         slices[s].slots[t].state = WAITING -> Parity(slices[s].slots[t].bin) != q
       end)
  ==>
  begin
    slices[s].eob_waiting[q] := false;
    if eob_seen[s][q] then
      error "end of bin reported twice for one parity";
    endif;
    eob_seen[s][q] := true;
  end;
end;

-- Bank serves the oldest read request
ruleset s: slice_t do
  rule "bank serves read"
    banks[s].request_count > 0
  ==>
  var r: request_t;
  begin
    r := banks[s].requests[0];
    if !r.stale then
      for p: pixel_t do
        if r.mask[p] & banks[s].pending_write[p] then
          error "read passes a pending write";
        endif;
        if r.mask[p] then banks[s].pending_write[p] := true; endif;
      endfor;
      if LiveQuads(BinAfter(r.bin, 2)) > 0 then
        error "read of bin N+2 while bin N still uses the tile half";
      endif;
    endif;
    if banks[s].responses[r.tag].valid then
      error "second response for one tag in flight";
    endif;
    banks[s].responses[r.tag].valid := true;
    banks[s].responses[r.tag].bin := r.bin;
    banks[s].responses[r.tag].stale := r.stale;
    for i: 0..TBUF_CREDITS-1 do
      if i + 1 < banks[s].request_count then
        banks[s].requests[i] := banks[s].requests[i + 1];
      endif;
    endfor;
    banks[s].request_count := banks[s].request_count - 1;
    undefine banks[s].requests[banks[s].request_count];
    if !clearing then
      if slices[s].credits = TBUF_CREDITS then
        error "credit returned that was never used";
      endif;
      slices[s].credits := slices[s].credits + 1;
    endif;
  end;
end;

-- Read response fills its slot
ruleset s: slice_t; t: slot_t do
  rule "slice takes response"
    banks[s].responses[t].valid
  ==>
  var bin: bin_t;
      stale: boolean;
  begin
    bin := banks[s].responses[t].bin;
    stale := banks[s].responses[t].stale;
    banks[s].responses[t].valid := false;
    undefine banks[s].responses[t].bin;
    undefine banks[s].responses[t].stale;
    if !clearing then
      if slices[s].slots[t].state != WAITING then
        error "response for a slot that is not waiting";
      endif;
      if stale | slices[s].slots[t].bin != bin then
        error "response from before the reset fills a new slot";
      endif;
      slices[s].slots[t].state := READY;
      if ready[s][Parity(bin)] = SLOTS then
        error "ready count overflow";
      endif;
      ready[s][Parity(bin)] := ready[s][Parity(bin)] + 1;
    endif;
  end;
end;

-- Packer pulls one ready quad of the oldest open bin
ruleset s: slice_t do
  rule "packer pulls quad"
    !clearing & warp.count < WARP_QUADS & ready[s][Parity(oldest_bin)] > 0
  ==>
  var q: parity_t;
      found: boolean;
      quad: quad_t;
  begin
    q := Parity(oldest_bin);
    ready[s][q] := ready[s][q] - 1;
    found := false;
    for t: slot_t do
      if !found & slices[s].slots[t].state = READY then
        if Parity(slices[s].slots[t].bin) = q then
          found := true;
          quad.slice := s;
          quad.mask := slices[s].slots[t].mask;
          quad.bin := slices[s].slots[t].bin;
          quad.stale := false;
          slices[s].slots[t].state := FREE;
          undefine slices[s].slots[t].mask;
          undefine slices[s].slots[t].bin;
        endif;
      endif;
    endfor;
    if !found then
      error "pack request with no ready quad of that parity";
    endif;
    if quad.bin != oldest_bin then
      error "packer takes a quad that is not of the oldest open bin";
    endif;
    if warp.count > 0 then
      if warp.quads[0].bin != quad.bin then
        error "warp mixes bins";
      endif;
    endif;
    if outstanding[q] = MAX_OUTSTANDING then
      error "outstanding completion count overflow";
    endif;
    outstanding[q] := outstanding[q] + 1;
    warp.quads[warp.count] := quad;
    warp.count := warp.count + 1;
  end;
end;

-- Packer issues a full or partial warp to the lane port
procedure IssueWarp();
begin
  for i: 0..WARP_QUADS-1 do
    if i < warp.count then
      shader[shader_count] := warp.quads[i];
      shader_count := shader_count + 1;
    endif;
  endfor;
  ClearWarp(warp);
end;

rule "packer issues warp"
  !clearing & warp.count > 0 & shader_count + warp.count <= SHADER_QUADS
  & (warp.count = WARP_QUADS | (PARTIAL_ON_BLOCKED & AnyBlocked()) | IDLE_TIMEOUT)
==>
begin
  IssueWarp();
end;

-- Packer closes the oldest open bin
rule "packer closes bin"
  !clearing
  & (forall s: slice_t do eob_seen[s][Parity(oldest_bin)] & ready[s][Parity(oldest_bin)] = 0 end)
  & shader_count + warp.count <= SHADER_QUADS
==>
var q: parity_t;
begin
  q := Parity(oldest_bin);
  if input_bin = oldest_bin then
    error "bin closed before its end-of-bin marker was accepted";
  endif;
  IssueWarp();
  for s: slice_t do eob_seen[s][q] := false; endfor;
  draining[q] := outstanding[q] > 0;
  oldest_bin := BinAfter(oldest_bin, 1);
  if oldest_bin >= 2 then
    RenameBins();
  endif;
end;

-- Shader writes one quad back, discards included, and the bank completes it
ruleset i: 0..0 do
  rule "shader writes quad"
    i < shader_count
  ==>
  var quad: quad_t;
      c: completion_t;
  begin
    quad := shader[i];
    for j: 0..SHADER_QUADS-2 do
      if j >= i & j + 1 < shader_count then
        shader[j] := shader[j + 1];
      endif;
    endfor;
    shader_count := shader_count - 1;
    undefine shader[shader_count];
    if !quad.stale then
      for p: pixel_t do
        if quad.mask[p] then
          if !banks[quad.slice].pending_write[p] then
            error "write without a read before it";
          endif;
          banks[quad.slice].pending_write[p] := false;
        endif;
      endfor;
      if LiveQuads(BinAfter(quad.bin, 2)) > 0 then
        error "write of bin N while bin N+2 is live";
      endif;
    endif;
    if banks[quad.slice].completion_count = COMPLETION_DEPTH then
      error "more completions in flight than the model holds";
    endif;
    c.mask := quad.mask;
    c.bin := quad.bin;
    c.stale := quad.stale;
    banks[quad.slice].completions[banks[quad.slice].completion_count] := c;
    banks[quad.slice].completion_count := banks[quad.slice].completion_count + 1;
  end;
end;

-- Completion decrements the counts of its coverage mask
ruleset s: slice_t; i: 0..COMPLETION_DEPTH-1 do
  rule "slice takes completion"
    i < banks[s].completion_count
  ==>
  var c: completion_t;
      q: parity_t;
  begin
    c := banks[s].completions[i];
    for j: 0..COMPLETION_DEPTH-2 do
      if j >= i & j + 1 < banks[s].completion_count then
        banks[s].completions[j] := banks[s].completions[j + 1];
      endif;
    endfor;
    banks[s].completion_count := banks[s].completion_count - 1;
    undefine banks[s].completions[banks[s].completion_count];
    if !clearing then
      if c.stale then
        error "completion from before the reset reaches the cleared scoreboard";
      endif;
      for p: pixel_t do
        if c.mask[p] then
          if slices[s].scoreboard[p] = 0 then
            error "completion decrements a zero count";
          endif;
          slices[s].scoreboard[p] := slices[s].scoreboard[p] - 1;
        endif;
      endfor;
      q := Parity(c.bin);
      if outstanding[q] = 0 then
        error "completion that the top did not count";
      endif;
      outstanding[q] := outstanding[q] - 1;
      if outstanding[q] = 0 then draining[q] := false; endif;
    endif;
  end;
end;

-- Core reset in mid-traffic, once per run
rule "core reset"
  CORE_RESET & !reset_used & !Drained()
==>
begin
  reset_used := true;
  ResetCore();
  if RESET_BANKS then
    ResetBanksAndShader();
  else
    MarkStale();
  endif;
  clearing := true;
end;

rule "scoreboard clear ends"
  clearing
==>
begin
  clearing := false;
end;

-- Ownership and bounds

function InFlight(s: slice_t; p: pixel_t): 0..15;
var n: 0..15;
begin
  n := 0;
  for t: slot_t do
    if slices[s].slots[t].state != FREE then
      if slices[s].slots[t].mask[p] then n := n + 1; endif;
    endif;
  endfor;
  for i: 0..WARP_QUADS-1 do
    if i < warp.count then
      if warp.quads[i].slice = s & warp.quads[i].mask[p] then n := n + 1; endif;
    endif;
  endfor;
  for i: 0..SHADER_QUADS-1 do
    if i < shader_count then
      if !shader[i].stale & shader[i].slice = s & shader[i].mask[p] then n := n + 1; endif;
    endif;
  endfor;
  for i: 0..COMPLETION_DEPTH-1 do
    if i < banks[s].completion_count then
      if !banks[s].completions[i].stale & banks[s].completions[i].mask[p] then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function ReadySlots(s: slice_t; q: parity_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for t: slot_t do
    if slices[s].slots[t].state = READY then
      if Parity(slices[s].slots[t].bin) = q then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "count equals the quads in flight and never exceeds one"
  clearing | forall s: slice_t do forall p: pixel_t do
    slices[s].scoreboard[p] = InFlight(s, p) & slices[s].scoreboard[p] <= 1
  end end;

invariant "packer ready count equals the ready slots"
  clearing | forall s: slice_t do forall q: parity_t do
    ready[s][q] = ReadySlots(s, q)
  end end;

invariant "at most two open bins"
  OpenDistance() <= 2;
