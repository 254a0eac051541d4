-- rwc message protocol: two hosts, one bank, one miss register, the router

const
  HOSTS: 2;
  LINES: 2;
  HOST_REQUESTS: 2;
  LINE_REQUESTS: 2;
  WRITER_SNOOPED: 1;
  VERSIONS: 4;
  RESETS: 0;
  CONFIGS: 0;
  BANK_QUEUE: HOSTS * (HOST_REQUESTS + LINES);
  SNOOP_QUEUE: HOSTS * LINES;
  FABRIC_QUEUE: 1 + LINES;

type
  host_t: scalarset(HOSTS);
  line_t: scalarset(LINES);
  version_t: scalarset(VERSIONS);
  page_t: enum { PAGE_A, PAGE_B };

  -- host side of one line, with its open READ and WRITE
  host_line_t: record
    reading: boolean;
    writing: boolean;
    valid: boolean;
    version: version_t;
    early: boolean;
  end;

  -- wide requests from one host, link and bank input in one queue
  request_t: record
    write: boolean;
    line: line_t;
    version: version_t;
  end;
  request_queue_t: record
    entries: array[0..HOST_REQUESTS-1] of request_t;
    count: 0..HOST_REQUESTS;
    issued: 0..HOST_REQUESTS;
  end;

  -- bank output, data and snoops in bank order. A completion names the
  -- request that it answers by its line and by write.
  message_kind_t: enum { M_DATA, M_WR_CMP, M_ERR_CMP, M_SNOOP };
  message_t: record
    kind: message_kind_t;
    host: host_t;
    line: line_t;
    write: boolean;
    version: version_t;
    early: boolean;
  end;
  bank_queue_t: record
    entries: array[0..BANK_QUEUE-1] of message_t;
    count: 0..BANK_QUEUE;
  end;

  -- tx wide FIFO of one partition
  tx_queue_t: record
    entries: array[0..HOST_REQUESTS-1] of message_t;
    count: 0..HOST_REQUESTS;
  end;

  -- one snoop of one line to one host, partition slot to bank
  snoop_state_t: enum { SNP_NONE, SNP_HELD, SNP_LINK, SNP_RSP, SNP_BANK };

  snoop_entry_t: record
    host: host_t;
    line: line_t;
  end;
  snoop_queue_t: record
    entries: array[0..SNOOP_QUEUE-1] of snoop_entry_t;
    count: 0..SNOOP_QUEUE;
  end;

  -- write or invalidation in progress at the bank
  busy_kind_t: enum { B_FREE, B_WRITE, B_INVAL };
  put_state_t: enum { PUT_WAIT, PUT_SENT, PUT_ACKING, PUT_DONE };
  busy_t: record
    kind: busy_kind_t;
    writer: host_t;
    version: version_t;
    waiting: array[host_t] of boolean;
    put_state: put_state_t;
    page: page_t;
    refused: boolean;
  end;

  mshr_state_t: enum { MSHR_FREE, MSHR_NEW, MSHR_GET, MSHR_FILLED };
  mshr_t: record
    state: mshr_state_t;
    line: line_t;
    host: host_t;
    install: boolean;
    early: boolean;
    refused: boolean;
    version: version_t;
  end;

  fabric_entry_t: record
    is_put: boolean;
    page: page_t;
    line: line_t;
    version: version_t;
  end;
  fabric_queue_t: record
    entries: array[0..FABRIC_QUEUE-1] of fabric_entry_t;
    count: 0..FABRIC_QUEUE;
  end;

  line_value_t: record
    valid: boolean;
    version: version_t;
  end;

  config_state_t: enum { CFG_IDLE, CFG_INVAL, CFG_DONE };

var
  host: array[host_t] of array[line_t] of host_line_t;
  requests: array[host_t] of request_queue_t;
  tracker: array[host_t] of 0..HOST_REQUESTS;
  tx: array[host_t] of tx_queue_t;
  snoop: array[host_t] of array[line_t] of snoop_state_t;
  down: array[host_t] of boolean;
  resets_left: 0..RESETS;

  nic: array[line_t] of line_value_t;
  presence: array[line_t] of array[host_t] of boolean;
  busy: array[line_t] of busy_t;
  snoops: snoop_queue_t;
  output: bank_queue_t;
  mshr: mshr_t;

  mapped: boolean;
  map_page: page_t;
  config: config_state_t;
  configs_left: 0..CONFIGS;
  inval_todo: array[line_t] of boolean;

  fabric: fabric_queue_t;
  memory: array[page_t] of array[line_t] of version_t;

  -- reference: last completed write per line, and per remote line
  truth: array[line_t] of line_value_t;
  committed: array[page_t] of array[line_t] of version_t;


-- queues

procedure push_output(m: message_t);
begin
  if output.count = BANK_QUEUE then
    error "bank output queue overflow";
  end;
  output.entries[output.count] := m;
  output.count := output.count + 1;
end;

procedure pop_output();
begin
  for i := 0 to BANK_QUEUE - 1 do
    if i + 1 < BANK_QUEUE then
      output.entries[i] := output.entries[i + 1];
    end;
  end;
  undefine output.entries[BANK_QUEUE - 1];
  output.count := output.count - 1;
end;

procedure send_data(h: host_t; l: line_t; v: version_t; early: boolean);
var m: message_t;
begin
  undefine m;
  m.kind := M_DATA;
  m.host := h;
  m.line := l;
  m.version := v;
  m.early := early;
  push_output(m);
end;

procedure send_completion(kind: message_kind_t; h: host_t; l: line_t; write: boolean);
var m: message_t;
begin
  undefine m;
  m.kind := kind;
  m.host := h;
  m.line := l;
  m.write := write;
  push_output(m);
end;

procedure pop_request(h: host_t);
begin
  for i := 0 to HOST_REQUESTS - 1 do
    if i + 1 < HOST_REQUESTS then
      requests[h].entries[i] := requests[h].entries[i + 1];
    end;
  end;
  undefine requests[h].entries[HOST_REQUESTS - 1];
  requests[h].count := requests[h].count - 1;
  requests[h].issued := requests[h].issued - 1;
end;

procedure pop_tx(h: host_t);
begin
  for i := 0 to HOST_REQUESTS - 1 do
    if i + 1 < HOST_REQUESTS then
      tx[h].entries[i] := tx[h].entries[i + 1];
    end;
  end;
  undefine tx[h].entries[HOST_REQUESTS - 1];
  tx[h].count := tx[h].count - 1;
end;

procedure pop_snoop();
begin
  for i := 0 to SNOOP_QUEUE - 1 do
    if i + 1 < SNOOP_QUEUE then
      snoops.entries[i] := snoops.entries[i + 1];
    end;
  end;
  undefine snoops.entries[SNOOP_QUEUE - 1];
  snoops.count := snoops.count - 1;
end;

procedure push_fabric(e: fabric_entry_t);
begin
  if fabric.count = FABRIC_QUEUE then
    error "fabric queue overflow";
  end;
  fabric.entries[fabric.count] := e;
  fabric.count := fabric.count + 1;
end;

procedure remove_fabric(n: 0..FABRIC_QUEUE-1);
begin
  for i := n to FABRIC_QUEUE - 1 do
    if i + 1 < FABRIC_QUEUE then
      fabric.entries[i] := fabric.entries[i + 1];
    end;
  end;
  undefine fabric.entries[FABRIC_QUEUE - 1];
  fabric.count := fabric.count - 1;
end;

procedure drop_copy(h: host_t; l: line_t);
begin
  host[h][l].valid := false;
  undefine host[h][l].version;
  undefine host[h][l].early;
end;


-- data versions

-- A write takes a version that no copy, message or memory holds for its
-- line, so versions compare exactly. Versions are a scalarset, so symmetry
-- reduction folds the choice among free ones.
function version_used(l: line_t; v: version_t): boolean;
begin
  for p: page_t do
    if memory[p][l] = v | committed[p][l] = v then return true; end;
  end;
  if truth[l].valid & truth[l].version = v then return true; end;
  if nic[l].valid & nic[l].version = v then return true; end;
  for h: host_t do
    if host[h][l].valid & host[h][l].version = v then return true; end;
    for i := 0 to HOST_REQUESTS - 1 do
      if i < requests[h].count then
        if requests[h].entries[i].write & requests[h].entries[i].line = l
           & requests[h].entries[i].version = v then return true; end;
      end;
      if i < tx[h].count then
        if tx[h].entries[i].kind = M_DATA & tx[h].entries[i].line = l
           & tx[h].entries[i].version = v then return true; end;
      end;
    end;
  end;
  for i := 0 to BANK_QUEUE - 1 do
    if i < output.count then
      if output.entries[i].kind = M_DATA & output.entries[i].line = l
         & output.entries[i].version = v then return true; end;
    end;
  end;
  if mshr.state = MSHR_FILLED then
    if mshr.line = l & !mshr.refused & mshr.version = v then return true; end;
  end;
  if busy[l].kind = B_WRITE & busy[l].version = v then return true; end;
  for i := 0 to FABRIC_QUEUE - 1 do
    if i < fabric.count then
      if fabric.entries[i].is_put & fabric.entries[i].line = l
         & fabric.entries[i].version = v then return true; end;
    end;
  end;
  return false;
end;

-- ordering checks

-- data for line l that was ordered toward host h before the write now in
-- progress and has not reached it (miss register, bank output, tx wide FIFO)
function early_data_in_flight(h: host_t; l: line_t): boolean;
begin
  if mshr.state != MSHR_FREE then
    if mshr.line = l & mshr.host = h & mshr.early then
      return true;
    end;
  end;
  for i := 0 to BANK_QUEUE - 1 do
    if i < output.count then
      if output.entries[i].kind = M_DATA & output.entries[i].host = h
         & output.entries[i].line = l
         & output.entries[i].early then
        return true;
      end;
    end;
  end;
  for i := 0 to HOST_REQUESTS - 1 do
    if i < tx[h].count then
      if tx[h].entries[i].kind = M_DATA & tx[h].entries[i].line = l
         & tx[h].entries[i].early then
        return true;
      end;
    end;
  end;
  return false;
end;

function data_in_tx(h: host_t; l: line_t): boolean;
begin
  for i := 0 to HOST_REQUESTS - 1 do
    if i < tx[h].count then
      if tx[h].entries[i].kind = M_DATA & tx[h].entries[i].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

-- At the start of a write, every copy of the line and all data already
-- ordered ahead of it is marked early: each such host must be snooped after
-- that data reaches it and before the write completes.
procedure mark_early(l: line_t);
begin
  for h: host_t do
    if host[h][l].valid then host[h][l].early := true; end;
    for i := 0 to HOST_REQUESTS - 1 do
      if i < tx[h].count then
        if tx[h].entries[i].kind = M_DATA & tx[h].entries[i].line = l then
          tx[h].entries[i].early := true;
        end;
      end;
    end;
  end;
  for i := 0 to BANK_QUEUE - 1 do
    if i < output.count then
      if output.entries[i].kind = M_DATA & output.entries[i].line = l then
        output.entries[i].early := true;
      end;
    end;
  end;
  if mshr.state != MSHR_FREE then
    if mshr.line = l then mshr.early := true; end;
  end;
end;

procedure check_completion(l: line_t);
begin
  for h: host_t do
    if !down[h] then
      if host[h][l].valid then
        if host[h][l].early then
          error "write completed while a host keeps a copy from before it";
        end;
      end;
      if early_data_in_flight(h, l) then
        error "write completed with older data still on its way to a host";
      end;
    end;
  end;
end;


-- bank

function miss_pending(l: line_t): boolean;
begin
  return mshr.state != MSHR_FREE & mshr.line = l;
end;

-- snoops every present host, the writer too
procedure start_write(kind: busy_kind_t; l: line_t);
begin
  mark_early(l);
  nic[l].valid := false;
  undefine nic[l].version;
  undefine busy[l];
  busy[l].kind := kind;
  busy[l].refused := false;
  for h: host_t do
    busy[l].waiting[h] := false;
    if presence[l][h] then
      if snoops.count = SNOOP_QUEUE then
        error "bank snoop queue overflow";
      end;
      busy[l].waiting[h] := true;
      snoops.entries[snoops.count].host := h;
      snoops.entries[snoops.count].line := l;
      snoops.count := snoops.count + 1;
    end;
    presence[l][h] := false;
  end;
  busy[l].put_state := PUT_DONE;

  -- the fill still answers its read but must not be installed
  if miss_pending(l) then
    mshr.install := false;
  end;
end;


startstate
var n: 0..VERSIONS;
begin
  for h: host_t do
    for l: line_t do
      host[h][l].reading := false;
      host[h][l].writing := false;
      drop_copy(h, l);
      snoop[h][l] := SNP_NONE;
    end;
    undefine requests[h];
    requests[h].count := 0;
    requests[h].issued := 0;
    tracker[h] := 0;
    undefine tx[h];
    tx[h].count := 0;
    down[h] := false;
  end;
  resets_left := RESETS;

  for l: line_t do
    nic[l].valid := false;
    undefine nic[l].version;
    for h: host_t do
      presence[l][h] := false;
    end;
    undefine busy[l];
    busy[l].kind := B_FREE;
    inval_todo[l] := false;
    truth[l].valid := true;
  end;
  undefine snoops;
  snoops.count := 0;
  undefine output;
  output.count := 0;
  undefine mshr;
  mshr.state := MSHR_FREE;
  n := 0;
  for v: version_t do
    for l: line_t do
      if n = 0 then
        memory[PAGE_A][l] := v;
        committed[PAGE_A][l] := v;
        truth[l].version := v;
      elsif n = 1 then
        memory[PAGE_B][l] := v;
        committed[PAGE_B][l] := v;
      end;
    end;
    n := n + 1;
  end;

  mapped := true;
  map_page := PAGE_A;
  config := CFG_IDLE;
  configs_left := CONFIGS;
  undefine fabric;
  fabric.count := 0;
end;


-- hosts

function outstanding(h: host_t): 0..2*LINES;
var n: 0..2*LINES;
begin
  n := 0;
  for l: line_t do
    if host[h][l].reading then n := n + 1; end;
    if host[h][l].writing then n := n + 1; end;
  end;
  return n;
end;

ruleset h: host_t; l: line_t do

  rule "host reads"
    !down[h] & !host[h][l].reading & !host[h][l].valid
    & (LINE_REQUESTS = 2 | !host[h][l].writing) & outstanding(h) < HOST_REQUESTS
  ==>
  begin
    undefine requests[h].entries[requests[h].count];
    requests[h].entries[requests[h].count].write := false;
    requests[h].entries[requests[h].count].line := l;
    requests[h].count := requests[h].count + 1;
    host[h][l].reading := true;
  end;

  -- a host may drop a shared copy at any time, leaving a stale presence bit
  rule "host drops copy"
    host[h][l].valid
  ==>
  begin
    drop_copy(h, l);
  end;

  rule "host answers snoop"
    snoop[h][l] = SNP_LINK
  ==>
  begin
    if early_data_in_flight(h, l) then
      error "snoop reached the host ahead of data ordered before it";
    end;
    drop_copy(h, l);
    snoop[h][l] := SNP_RSP;
  end;

end;

ruleset h: host_t; l: line_t; v: version_t do

  -- The writer drops its own copy first, but a READ of the line that it
  -- sent earlier and that is still open can bring a copy back.
  rule "host writes"
    !down[h] & !host[h][l].writing & (LINE_REQUESTS = 2 | !host[h][l].reading)
    & outstanding(h) < HOST_REQUESTS
    & !version_used(l, v)
  ==>
  begin
    drop_copy(h, l);
    requests[h].entries[requests[h].count].write := true;
    requests[h].entries[requests[h].count].line := l;
    requests[h].entries[requests[h].count].version := v;
    requests[h].count := requests[h].count + 1;
    host[h][l].writing := true;
  end;

end;

ruleset h: host_t do

  rule "host takes response"
    !down[h] & tx[h].count > 0
  ==>
  var m: message_t;
  begin
    m := tx[h].entries[0];
    pop_tx(h);
    if m.kind = M_DATA then
      if !host[h][m.line].reading then
        error "DATA without a READ";
      end;
      host[h][m.line].valid := true;
      host[h][m.line].version := m.version;
      host[h][m.line].early := m.early;
      host[h][m.line].reading := false;
    elsif m.write then
      if !host[h][m.line].writing then
        error "completion without a WRITE";
      end;
      host[h][m.line].writing := false;
    else
      if m.kind != M_ERR_CMP | !host[h][m.line].reading then
        error "ERR_CMP without a READ";
      end;
      host[h][m.line].reading := false;
    end;
  end;

end;


-- channel partition

ruleset h: host_t do

  rule "partition issues request"
    requests[h].issued < requests[h].count
  ==>
  begin
    requests[h].issued := requests[h].issued + 1;
    tracker[h] := tracker[h] + 1;
  end;

  -- Link reset: the host has lost its copies. Requests not yet issued are
  -- cancelled, issued ones drain and their answers are dropped, and every
  -- snoop held here or sent to the host is answered by the partition.
  rule "link reset"
    !down[h] & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    down[h] := true;
    for l: line_t do
      host[h][l].reading := false;
      host[h][l].writing := false;
      drop_copy(h, l);
      if snoop[h][l] = SNP_HELD | snoop[h][l] = SNP_LINK | snoop[h][l] = SNP_RSP then
        snoop[h][l] := SNP_BANK;
      end;
    end;
    for i := 0 to HOST_REQUESTS - 1 do
      if i >= requests[h].issued then
        undefine requests[h].entries[i];
      end;
    end;
    requests[h].count := requests[h].issued;
    undefine tx[h];
    tx[h].count := 0;
  end;

  rule "link up"
    down[h] & tracker[h] = 0
  ==>
  begin
    down[h] := false;
  end;

end;

ruleset h: host_t; l: line_t do

  -- tracker rule: a snoop waits while earlier data for its line is in tx
  rule "partition sends snoop"
    snoop[h][l] = SNP_HELD & !data_in_tx(h, l)
  ==>
  begin
    snoop[h][l] := SNP_LINK;
  end;

  rule "partition forwards snoop response"
    snoop[h][l] = SNP_RSP
  ==>
  begin
    snoop[h][l] := SNP_BANK;
  end;

end;


-- read-data crossbar, bank output to the partitions

rule "crossbar delivers"
  output.count > 0
==>
var m: message_t;
begin
  m := output.entries[0];
  pop_output();
  if m.kind = M_SNOOP then
    if snoop[m.host][m.line] != SNP_NONE then
      error "second snoop of one line to one host";
    end;
    if down[m.host] then
      snoop[m.host][m.line] := SNP_BANK;
    else
      snoop[m.host][m.line] := SNP_HELD;
    end;
  else
    if tracker[m.host] = 0 then
      error "response without an issued request";
    end;
    tracker[m.host] := tracker[m.host] - 1;
    if !down[m.host] then
      if tx[m.host].count = HOST_REQUESTS then
        error "tx wide FIFO overflow";
      end;
      tx[m.host].entries[tx[m.host].count] := m;
      tx[m.host].count := tx[m.host].count + 1;
    end;
  end;
end;


-- bank

ruleset h: host_t do

  rule "bank serves read"
    requests[h].issued > 0 & !requests[h].entries[0].write
    & busy[requests[h].entries[0].line].kind = B_FREE
    & !miss_pending(requests[h].entries[0].line)
    & (nic[requests[h].entries[0].line].valid | mshr.state = MSHR_FREE)
  ==>
  var l: line_t;
  begin
    l := requests[h].entries[0].line;
    pop_request(h);
    if nic[l].valid then
      send_data(h, l, nic[l].version, false);
    else
      mshr.state := MSHR_NEW;
      mshr.line := l;
      mshr.host := h;
      mshr.install := true;
      mshr.early := false;
    end;
    presence[l][h] := true;
  end;

  -- a write waits for an earlier write or invalidation of its line
  rule "bank starts write"
    requests[h].issued > 0 & requests[h].entries[0].write
    & busy[requests[h].entries[0].line].kind = B_FREE
  ==>
  var l: line_t;
      v: version_t;
  begin
    l := requests[h].entries[0].line;
    v := requests[h].entries[0].version;
    pop_request(h);

    -- Leaving the writer's own snoop out keeps the larger runs in time. It
    -- is allowed only where a host never writes a line while its READ of it
    -- is open, so the writer has no copy and no data on its way.
    if WRITER_SNOOPED = 0 then
      if LINE_REQUESTS != 1 then
        error "the writer's snoop is left out while it may have a READ open";
      end;
      presence[l][h] := false;
    end;
    start_write(B_WRITE, l);
    busy[l].writer := h;
    busy[l].version := v;
    busy[l].put_state := PUT_WAIT;
  end;

end;

-- A snoop to the requester of a fill still in the miss engine waits until
-- the fill is in the bank output, so that the data stays ahead of it. A
-- snoop to a host whose link is down is taken as answered.
rule "bank sends snoop"
  snoops.count > 0
  & !(mshr.state != MSHR_FREE & mshr.line = snoops.entries[0].line
      & mshr.host = snoops.entries[0].host)
==>
var s: snoop_entry_t;
    m: message_t;
begin
  s := snoops.entries[0];
  pop_snoop();
  if down[s.host] then
    busy[s.line].waiting[s.host] := false;
  else
    undefine m;
    m.kind := M_SNOOP;
    m.host := s.host;
    m.line := s.line;
    push_output(m);
  end;
end;

ruleset h: host_t; l: line_t do

  rule "bank takes snoop response"
    snoop[h][l] = SNP_BANK
  ==>
  begin
    if busy[l].kind = B_FREE then
      error "snoop response with no write in progress";
    end;
    if !busy[l].waiting[h] then
      error "snoop response that the write does not wait for";
    end;
    busy[l].waiting[h] := false;
    snoop[h][l] := SNP_NONE;
  end;

end;

ruleset l: line_t do

  rule "bank completes write or invalidation"
    busy[l].kind != B_FREE & busy[l].put_state = PUT_DONE
    & forall h: host_t do !busy[l].waiting[h] end
  ==>
  begin
    check_completion(l);
    if busy[l].kind = B_WRITE then
      if busy[l].refused then
        send_completion(M_ERR_CMP, busy[l].writer, l, true);
      else
        send_completion(M_WR_CMP, busy[l].writer, l, true);
        committed[busy[l].page][l] := busy[l].version;
        truth[l].valid := true;
        truth[l].version := busy[l].version;
      end;
    end;
    undefine busy[l];
    busy[l].kind := B_FREE;
  end;

  -- the PUT leaves only once the bank has ordered the write
  rule "put engine sends put"
    busy[l].kind = B_WRITE & busy[l].put_state = PUT_WAIT
  ==>
  var e: fabric_entry_t;
  begin
    if mapped then
      e.is_put := true;
      e.page := map_page;
      e.line := l;
      e.version := busy[l].version;
      push_fabric(e);
      busy[l].page := map_page;
      busy[l].put_state := PUT_SENT;
    else
      busy[l].refused := true;
      busy[l].put_state := PUT_DONE;
    end;
  end;

  rule "bank takes put acknowledgement"
    busy[l].kind = B_WRITE & busy[l].put_state = PUT_ACKING
  ==>
  begin
    busy[l].put_state := PUT_DONE;
  end;

end;

rule "bank takes fill"
  mshr.state = MSHR_FILLED
==>
begin
  if mshr.refused then
    send_completion(M_ERR_CMP, mshr.host, mshr.line, false);
  else
    send_data(mshr.host, mshr.line, mshr.version, mshr.early);
    if mshr.install then
      if nic[mshr.line].valid then
        error "fill over a valid line";
      end;
      nic[mshr.line].valid := true;
      nic[mshr.line].version := mshr.version;
    end;
  end;
  undefine mshr;
  mshr.state := MSHR_FREE;
end;


-- miss engine

rule "miss engine sends get"
  mshr.state = MSHR_NEW
==>
var e: fabric_entry_t;
begin
  if mapped then
    undefine e;
    e.is_put := false;
    e.page := map_page;
    e.line := mshr.line;
    push_fabric(e);
    mshr.state := MSHR_GET;
  else
    mshr.refused := true;
    mshr.state := MSHR_FILLED;
  end;
end;


-- router: answers in any order but keeps a PUT ahead of a later GET

function put_ahead(n: 0..FABRIC_QUEUE-1): boolean;
begin
  for i := 0 to FABRIC_QUEUE - 1 do
    if i < n then
      if fabric.entries[i].is_put & fabric.entries[i].line = fabric.entries[n].line
         & fabric.entries[i].page = fabric.entries[n].page then
        return true;
      end;
    end;
  end;
  return false;
end;

ruleset n: 0..FABRIC_QUEUE-1 do

  rule "router serves"
    n < fabric.count & (fabric.entries[n].is_put | !put_ahead(n))
  ==>
  var e: fabric_entry_t;
  begin
    e := fabric.entries[n];
    remove_fabric(n);
    if e.is_put then
      if busy[e.line].kind != B_WRITE | busy[e.line].put_state != PUT_SENT then
        error "PUT_ACK with no PUT outstanding";
      end;
      memory[e.page][e.line] := e.version;
      busy[e.line].put_state := PUT_ACKING;
    else
      if mshr.state != MSHR_GET | mshr.line != e.line then
        error "fill with no GET outstanding";
      end;
      mshr.version := memory[e.page][e.line];
      mshr.refused := false;
      mshr.state := MSHR_FILLED;
    end;
  end;

end;


-- configuration: remap or unmap the window page that holds both lines

procedure start_config(to_mapped: boolean; p: page_t);
begin
  configs_left := configs_left - 1;
  mapped := to_mapped;
  if to_mapped then
    map_page := p;
  else
    undefine map_page;
  end;
  if mshr.state != MSHR_FREE then
    mshr.install := false;
  end;
  for l: line_t do
    inval_todo[l] := true;
  end;
  config := CFG_INVAL;
end;

rule "configuration remaps page"
  config = CFG_IDLE & configs_left > 0
==>
begin
  start_config(true, PAGE_B);
end;

rule "configuration unmaps page"
  config = CFG_IDLE & configs_left > 0
==>
begin
  start_config(false, PAGE_A);
end;

ruleset l: line_t do

  rule "bank starts invalidation"
    config = CFG_INVAL & inval_todo[l] & busy[l].kind = B_FREE
  ==>
  begin
    inval_todo[l] := false;
    start_write(B_INVAL, l);
  end;

end;

rule "configuration answers"
  config = CFG_INVAL
  & forall l: line_t do !inval_todo[l] & busy[l].kind != B_INVAL end
==>
begin
  for l: line_t do
    truth[l].valid := mapped;
    if mapped then
      truth[l].version := committed[map_page][l];
    else
      undefine truth[l].version;
    end;
  end;
  config := CFG_DONE;
end;


-- properties

invariant "a host that may write finds a free data version"
  forall l: line_t do
    (exists h: host_t do
       !down[h] & !host[h][l].writing & (LINE_REQUESTS = 2 | !host[h][l].reading)
       & outstanding(h) < HOST_REQUESTS
     end)
    -> exists v: version_t do !version_used(l, v) end
  end;

invariant "NIC copy holds the last completed write"
  config = CFG_INVAL
  | forall l: line_t do
      nic[l].valid -> (truth[l].valid & nic[l].version = truth[l].version)
    end;

invariant "host copy holds the last completed write"
  config = CFG_INVAL
  | forall h: host_t do forall l: line_t do
      host[h][l].valid ->
        ((truth[l].valid & host[h][l].version = truth[l].version)
         | (busy[l].kind = B_WRITE & host[h][l].early
            & host[h][l].version = busy[l].version))
    end end;

invariant "no copy from before a completed write"
  forall h: host_t do forall l: line_t do
    (host[h][l].valid & host[h][l].early) -> busy[l].kind != B_FREE
  end end;

invariant "remote line holds the last completed write"
  forall p: page_t do forall l: line_t do
    (busy[l].kind = B_WRITE & !busy[l].refused & busy[l].put_state != PUT_WAIT
     & busy[l].page = p)
    | memory[p][l] = committed[p][l]
  end end;

liveness "every request and configuration is answered"
  config != CFG_INVAL
  & forall h: host_t do forall l: line_t do
      !host[h][l].reading & !host[h][l].writing
    end end;
