-- rwc bank snoop-filter pipeline, one rule per fab_clk cycle

const
  HOSTS: 2;
  SETS: 2;
  WAYS: 1;
  TAGS: 2;
  BUFFER: 2;
  STALL_LIMIT: 3;
  CORRECTABLE_UPSETS: 1;
  UNCORRECTABLE_UPSETS: 0;

type
  host_t: scalarset(HOSTS);
  set_t: scalarset(SETS);
  way_t: 0..WAYS-1;
  tag_t: scalarset(TAGS);

  entry_t: record
    valid: boolean;
    tag: tag_t;
    presence: array[host_t] of boolean;
  end;
  word_t: array[way_t] of entry_t;

  upset_t: enum { CLEAN, SINGLE, DOUBLE };
  stored_t: record
    data: word_t;
    upset: array[way_t] of upset_t;
  end;

  lookup_t: record
    valid: boolean;
    host: host_t;
    write: boolean;
    set: set_t;
    tag: tag_t;
  end;

  -- S2: entry chosen at S1 from the buffer or the corrected macro data
  merge_stage_t: record
    lookup: lookup_t;
    data: word_t;
    singles: 0..WAYS;
    doubles: 0..WAYS;
  end;

  forward_t: record
    valid: boolean;
    set: set_t;
    data: word_t;
  end;

  buffer_entry_t: record
    set: set_t;
    data: word_t;
  end;
  buffer_t: record
    entries: array[0..BUFFER-1] of buffer_entry_t;
    count: 0..BUFFER;
  end;

var
  macro: array[set_t] of stored_t;
  s1: lookup_t;
  s2: merge_stage_t;
  forward: forward_t;
  buffer: buffer_t;

  stalls: 0..STALL_LIMIT;

  corrected_errors: 0..CORRECTABLE_UPSETS;
  dropped_entries: 0..UNCORRECTABLE_UPSETS;
  correctable_left: 0..CORRECTABLE_UPSETS;
  uncorrectable_left: 0..UNCORRECTABLE_UPSETS;

  -- sequential snoop filter, updated in lookup order
  reference: array[set_t] of word_t;


-- entries

procedure invalidate(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

function entry_equal(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid then return false; end;
  if !a.valid then return true; end;
  if a.tag != b.tag then return false; end;
  for h: host_t do
    if a.presence[h] != b.presence[h] then return false; end;
  end;
  return true;
end;

function word_equal(a: word_t; b: word_t): boolean;
begin
  for w: way_t do
    if !entry_equal(a[w], b[w]) then return false; end;
  end;
  return true;
end;

-- Read: a hit adds the host, a miss takes a free way or evicts way 0 (its
-- hosts are snooped outside this model). Write: a hit clears the entry.
function apply_lookup(word: word_t; l: lookup_t): word_t;
var result: word_t;
    hit: boolean;
    free: boolean;
    target: way_t;
begin
  result := word;
  hit := false;
  for w: way_t do
    if result[w].valid then
      if result[w].tag = l.tag then
        hit := true;
        target := w;
      end;
    end;
  end;

  if l.write then
    if hit then
      invalidate(result[target]);
    end;
    return result;
  end;

  if hit then
    result[target].presence[l.host] := true;
    return result;
  end;

  free := false;
  target := 0;
  for w: way_t do
    if !free & !result[w].valid then
      free := true;
      target := w;
    end;
  end;
  result[target].valid := true;
  result[target].tag := l.tag;
  for h: host_t do
    result[target].presence[h] := h = l.host;
  end;
  return result;
end;

function buffer_slot(s: set_t): 0..BUFFER;
begin
  for i := 0 to BUFFER - 1 do
    if i < buffer.count then
      if buffer.entries[i].set = s then return i; end;
    end;
  end;
  return BUFFER;
end;

function covered(s: set_t): boolean;
begin
  return buffer_slot(s) != BUFFER
         | (s1.valid & s1.set = s)
         | (s2.lookup.valid & s2.lookup.set = s)
         | (forward.valid & forward.set = s);
end;


startstate
begin
  for s: set_t do
    for w: way_t do
      invalidate(macro[s].data[w]);
      macro[s].upset[w] := CLEAN;
      invalidate(reference[s][w]);
    end;
  end;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.lookup.valid := false;
  undefine forward;
  forward.valid := false;
  undefine buffer;
  buffer.count := 0;
  stalls := 0;
  corrected_errors := 0;
  dropped_entries := 0;
  correctable_left := CORRECTABLE_UPSETS;
  uncorrectable_left := UNCORRECTABLE_UPSETS;
end;


-- upsets in a stored word that no buffer entry or lookup in flight covers;
-- the reference loses an entry with a double-bit upset at once
ruleset s: set_t; w: way_t do

  rule "single-bit upset"
    correctable_left > 0 & macro[s].upset[w] = CLEAN & !covered(s)
  ==>
  begin
    correctable_left := correctable_left - 1;
    macro[s].upset[w] := SINGLE;
  end;

  rule "double-bit upset"
    uncorrectable_left > 0 & macro[s].upset[w] = CLEAN & !covered(s)
  ==>
  begin
    uncorrectable_left := uncorrectable_left - 1;
    macro[s].upset[w] := DOUBLE;
    invalidate(reference[s][w]);
  end;

end;


-- one fab_clk cycle, with the lookup that arrives in it (or none)
procedure cycle(request: lookup_t);
var stall: boolean;
    read: boolean;
    source: word_t;
    merged: word_t;
    slot: 0..BUFFER;
    raw: stored_t;
    next_s1: lookup_t;
    next_s2: merge_stage_t;
    next_forward: forward_t;
    corrected: boolean;
    written: buffer_entry_t;
begin
  -- S0: a full buffer stalls the lookup, which the requester presents again
  stall := buffer.count = BUFFER;
  if stall then
    if stalls = STALL_LIMIT then
      error "buffer full for longer than the stall limit";
    end;
    stalls := stalls + 1;
  else
    stalls := 0;
  end;
  read := request.valid & !stall;
  undefine next_s1;
  next_s1.valid := false;
  if read then
    next_s1 := request;
  end;

  -- S1: the buffer overrides the macro data, which is corrected otherwise.
  -- The word read in the previous cycle is still in the macro, because no
  -- write-back happens in a read cycle, and an entry written back in this
  -- cycle still matches here.
  undefine next_s2;
  next_s2.lookup.valid := false;
  if s1.valid then
    raw := macro[s1.set];
    next_s2.lookup := s1;
    next_s2.singles := 0;
    next_s2.doubles := 0;
    slot := buffer_slot(s1.set);
    if slot != BUFFER then
      next_s2.data := buffer.entries[slot].data;
    else
      next_s2.data := raw.data;
      for w: way_t do
        if raw.upset[w] = SINGLE then
          next_s2.singles := next_s2.singles + 1;
        elsif raw.upset[w] = DOUBLE then
          next_s2.doubles := next_s2.doubles + 1;
          invalidate(next_s2.data[w]);
        end;
      end;
    end;
  end;

  -- S2: the previous lookup's merged entry overrides, then compare and merge
  undefine next_forward;
  next_forward.valid := false;
  if s2.lookup.valid then
    -- Errors count only when the corrected macro data is used. A forwarded
    -- entry comes from a lookup that read the same word and counted them.
    source := s2.data;
    corrected := false;
    if forward.valid & forward.set = s2.lookup.set then
      source := forward.data;
    elsif s2.singles > 0 | s2.doubles > 0 then
      if corrected_errors + s2.singles > CORRECTABLE_UPSETS then
        error "single-bit upset counted twice";
      end;
      if dropped_entries + s2.doubles > UNCORRECTABLE_UPSETS then
        error "double-bit upset counted twice";
      end;
      corrected_errors := corrected_errors + s2.singles;
      dropped_entries := dropped_entries + s2.doubles;
      corrected := true;
    end;
    if !word_equal(source, reference[s2.lookup.set]) then
      error "lookup saw a snoop-filter entry that differs from the reference";
    end;
    merged := apply_lookup(source, s2.lookup);
    reference[s2.lookup.set] := apply_lookup(reference[s2.lookup.set], s2.lookup);
    next_forward.valid := true;
    next_forward.set := s2.lookup.set;
    next_forward.data := merged;
  end;

  -- write back the oldest buffer entry in a cycle without a read
  if !read & buffer.count > 0 then
    written := buffer.entries[0];
    macro[written.set].data := written.data;
    for w: way_t do
      macro[written.set].upset[w] := CLEAN;
    end;
    for i := 0 to BUFFER - 1 do
      if i + 1 < BUFFER then
        buffer.entries[i] := buffer.entries[i + 1];
      end;
    end;
    undefine buffer.entries[BUFFER - 1];
    buffer.count := buffer.count - 1;
  end;

  -- only a changed or corrected entry enters the buffer, merged by set
  if s2.lookup.valid then
    if !word_equal(merged, source) | corrected then
      slot := buffer_slot(s2.lookup.set);
      if slot != BUFFER then
        buffer.entries[slot].data := merged;
      else
        if buffer.count = BUFFER then
          error "write-back buffer overflow";
        end;
        buffer.entries[buffer.count].set := s2.lookup.set;
        buffer.entries[buffer.count].data := merged;
        buffer.count := buffer.count + 1;
      end;
    end;
  end;

  s1 := next_s1;
  s2 := next_s2;
  forward := next_forward;
end;

ruleset h: host_t; write: boolean; s: set_t; t: tag_t do
  rule "cycle with a lookup"
    true
  ==>
  var l: lookup_t;
  begin
    l.valid := true;
    l.host := h;
    l.write := write;
    l.set := s;
    l.tag := t;
    cycle(l);
  end;
end;

rule "idle cycle"
  true
==>
var l: lookup_t;
begin
  undefine l;
  l.valid := false;
  cycle(l);
end;


invariant "stored data matches the reference when the pipeline is empty"
  (s1.valid | s2.lookup.valid | buffer.count > 0)
  | forall s: set_t do forall w: way_t do
      macro[s].upset[w] = DOUBLE
      | (macro[s].upset[w] = SINGLE & entry_equal(macro[s].data[w], reference[s][w]))
      | (macro[s].upset[w] = CLEAN & entry_equal(macro[s].data[w], reference[s][w]))
    end end;
