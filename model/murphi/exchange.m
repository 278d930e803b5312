const
  port_count : 2;
  slot_count : 2;
  tag_count : 1;
  frame_count : 1;
  rx_depth : 1;
  tx_depth : 1;
  generation_count : 3;
  reset_budget : 1;
  early_budget : 1;
  reads : 0;
  exchange_limit : 2;
  abts_budget : 1;

  -- design switches, 1 is the specified behaviour
  check_tag : 1;
  check_port : 1;
  check_oxid : 1;
  check_sid : 1;
  check_write : 1;
  check_orphan : 1;
  wait_forwarding : 1;
  drop_staged_on_reset : 1;
  flush_tx_on_reset : 1;
  queue_at_grant : 1;
  reject_on_exhaustion : 1;
  abort_check_tag : 1;
  abort_check_port : 1;
  abort_check_oxid : 1;
  abort_check_sid : 1;
  abort_waits_for_builder : 1;
  abort_holds_port_commands : 1;
  closing_after_frame : 1;
  free_after_closing : 1;

type
  port_t : scalarset(port_count);
  slot_t : scalarset(slot_count);
  tag_t : scalarset(tag_count);
  sid_t : 0..1;
  oxid_t : 0..1;
  frame_t : 0..frame_count - 1;
  generation_t : 0..generation_count - 1;
  rsn_t : 0..1;

  host_state_t : enum { host_idle, host_open, host_sending, host_sent };
  stray_field_t : enum { stray_sid, stray_oxid, stray_port };

  host_t : record
    state : host_state_t;
    write : boolean;
    sid : sid_t;
    oxid : oxid_t;
    tag : tag_t;
    next : frame_t;
    generation : generation_t;
    lost : boolean;
    aborts : 0..2;
    aborted : boolean;
    acked : boolean;
    responded : boolean;
  end;

  rx_kind_t : enum { rx_command, rx_data };

  rx_item_t : record
    kind : rx_kind_t;
    slot : slot_t;
    generation : generation_t;
    write : boolean;
    sid : sid_t;
    oxid : oxid_t;
    tag : tag_t;
    frame : frame_t;
  end;

  rx_queue_t : record
    count : 0..rx_depth;
    item : array [0..rx_depth - 1] of rx_item_t;
  end;

  tx_kind_t : enum { tx_ready, tx_response, tx_accept, tx_reject };

  tx_item_t : record
    kind : tx_kind_t;
    slot : slot_t;
    generation : generation_t;
    tag : tag_t;
    stray : boolean;
    stale : boolean;
  end;

  -- an ABTS with RX_ID below 256; stray for one that names no exchange of its sender
  abts_t : record
    slot : slot_t;
    generation : generation_t;
    sid : sid_t;
    oxid : oxid_t;
    tag : tag_t;
    stray : boolean;
  end;

  abts_channel_t : record
    valid : boolean;
    item : abts_t;
  end;

  abort_t : record
    valid : boolean;
    port : port_t;
    item : abts_t;
    stale : boolean;
  end;

  closing_t : record
    pending : boolean;
    port : port_t;
    slot : slot_t;
    generation : generation_t;
  end;

  tx_queue_t : record
    count : 0..tx_depth;
    item : array [0..tx_depth - 1] of tx_item_t;
  end;

  staged_t : record
    valid : boolean;
    command : rx_item_t;
  end;

  tag_stage_t : enum { tag_free, tag_backend, tag_completed };

  tracker_t : record
    stage : tag_stage_t;
    port : port_t;
    slot : slot_t;
    generation : generation_t;
    write : boolean;
    sid : sid_t;
    oxid : oxid_t;
    failed : boolean;
    orphaned : boolean;
    closed : boolean;
    committed : 0..frame_count;
  end;

  pending_t : record
    valid : boolean;
    port : port_t;
    message : tx_item_t;
    drop : boolean;
    extended : boolean;
    rsn : rsn_t;
    held : boolean;
    tag : tag_t;
  end;

var
  host : array [port_t] of array [slot_t] of host_t;
  rx : array [port_t] of rx_queue_t;
  staged : array [port_t] of staged_t;
  forwarding : array [port_t] of boolean;
  tx : array [port_t] of tx_queue_t;
  link : array [port_t] of boolean;
  tracker : array [tag_t] of tracker_t;
  builder_pending : pending_t;
  reject_pending : pending_t;
  rsn : rsn_t;
  rsn_retired : rsn_t;
  resets_left : 0..reset_budget;
  early_left : 0..early_budget;
  abts : array [port_t] of abts_channel_t;
  abort : abort_t;
  closing : array [tag_t] of closing_t;
  abts_left : 0..abts_budget;

-- queues

procedure rx_push(p : port_t; x : rx_item_t);
begin
  assert rx[p].count < rx_depth "receive queue overflow";
  rx[p].item[rx[p].count] := x;
  rx[p].count := rx[p].count + 1;
end;

procedure rx_pop(p : port_t);
begin
  for i := 0 to rx_depth - 1 do
    if i + 1 < rx[p].count then
      rx[p].item[i] := rx[p].item[i + 1];
    else
      undefine rx[p].item[i];
    endif;
  end;
  rx[p].count := rx[p].count - 1;
end;

procedure rx_flush(p : port_t);
begin
  undefine rx[p].item;
  rx[p].count := 0;
end;

procedure tx_push(p : port_t; x : tx_item_t);
begin
  assert tx[p].count < tx_depth "transmit queue overflow";
  tx[p].item[tx[p].count] := x;
  tx[p].count := tx[p].count + 1;
end;

procedure tx_pop(p : port_t);
begin
  for i := 0 to tx_depth - 1 do
    if i + 1 < tx[p].count then
      tx[p].item[i] := tx[p].item[i + 1];
    else
      undefine tx[p].item[i];
    endif;
  end;
  tx[p].count := tx[p].count - 1;
end;

-- ghost exchange identity

function exchange_referenced(p : port_t; s : slot_t; g : generation_t) : boolean;
begin
  for i := 0 to rx_depth - 1 do
    if i < rx[p].count then
      if rx[p].item[i].slot = s & rx[p].item[i].generation = g then
        return true;
      endif;
    endif;
  end;
  for i := 0 to tx_depth - 1 do
    if i < tx[p].count then
      if !tx[p].item[i].stray & tx[p].item[i].slot = s & tx[p].item[i].generation = g then
        return true;
      endif;
    endif;
  end;
  if staged[p].valid then
    if staged[p].command.slot = s & staged[p].command.generation = g then
      return true;
    endif;
  endif;
  for t : tag_t do
    if tracker[t].stage != tag_free then
      if tracker[t].port = p & tracker[t].slot = s & tracker[t].generation = g then
        return true;
      endif;
    endif;
  end;
  if builder_pending.valid then
    if builder_pending.port = p & builder_pending.message.slot = s
       & builder_pending.message.generation = g then
      return true;
    endif;
  endif;
  if reject_pending.valid then
    if reject_pending.port = p & reject_pending.message.slot = s
       & reject_pending.message.generation = g then
      return true;
    endif;
  endif;
  if abts[p].valid then
    if !abts[p].item.stray & abts[p].item.slot = s & abts[p].item.generation = g then
      return true;
    endif;
  endif;
  if abort.valid then
    if !abort.item.stray & abort.port = p & abort.item.slot = s & abort.item.generation = g then
      return true;
    endif;
  endif;
  for t : tag_t do
    if closing[t].pending then
      if closing[t].port = p & closing[t].slot = s & closing[t].generation = g then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function host_busy(h : host_t) : boolean;
begin
  return h.state != host_idle;
end;

function tag_forwarded(t : tag_t) : boolean;
begin
  for p : port_t do
    if forwarding[p] then
      if rx[p].item[0].tag = t then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function open_exchanges() : 0..port_count * slot_count;
var
  n : 0..port_count * slot_count;
begin
  n := 0;
  for p : port_t do
    for s : slot_t do
      if host[p][s].state != host_idle then
        n := n + 1;
      endif;
    end;
  end;
  return n;
end;

-- a host keeps an OX_ID until its ABTS is answered or the link drops, also after an ABTS sent
-- by mistake
function abts_pending(sid : sid_t; oxid : oxid_t) : boolean;
begin
  for p : port_t do
    if abts[p].valid then
      if abts[p].item.sid = sid & abts[p].item.oxid = oxid then
        return true;
      endif;
    endif;
  end;
  if abort.valid then
    if !abort.stale & abort.item.sid = sid & abort.item.oxid = oxid then
      return true;
    endif;
  endif;
  return false;
end;

function free_tag_exists() : boolean;
begin
  return exists t : tag_t do tracker[t].stage = tag_free end;
end;

-- response sequence numbers leave the top in increasing order

procedure retire_rsn(r : rsn_t);
var
  step : rsn_t;
begin
  step := (r + 2 - rsn_retired) % 2;
  if step != 1 then
    error "response sequence number out of order";
  endif;
  rsn_retired := r;
end;

procedure free_tag(t : tag_t);
begin
  if tracker[t].stage != tag_completed then
    error "tag freed before its back-end completion";
  endif;
  if tag_forwarded(t) then
    error "tag freed while a port forwards a frame with it";
  endif;
  undefine tracker[t];
  tracker[t].stage := tag_free;
end;

procedure host_end(p : port_t; s : slot_t);
begin
  undefine host[p][s];
  host[p][s].state := host_idle;
  host[p][s].lost := false;
  host[p][s].aborts := 0;
  host[p][s].aborted := false;
  host[p][s].acked := false;
  host[p][s].responded := false;
end;

procedure host_abort(p : port_t);
begin
  for s : slot_t do
    host_end(p, s);
  end;
end;

procedure close_write(t : tag_t);
begin
  closing[t].pending := true;
  closing[t].port := tracker[t].port;
  closing[t].slot := tracker[t].slot;
  closing[t].generation := tracker[t].generation;
end;

function same_exchange(t : tag_t; p : port_t; s : slot_t; g : generation_t) : boolean;
begin
  return tracker[t].port = p & tracker[t].slot = s & tracker[t].generation = g;
end;

startstate "idle"
begin
  for p : port_t do
    host_abort(p);
    rx_flush(p);
    staged[p].valid := false;
    undefine staged[p].command;
    forwarding[p] := false;
    undefine tx[p].item;
    tx[p].count := 0;
    link[p] := true;
  end;
  for t : tag_t do
    undefine tracker[t];
    tracker[t].stage := tag_free;
  end;
  undefine builder_pending;
  builder_pending.valid := false;
  undefine reject_pending;
  reject_pending.valid := false;
  rsn := 0;
  rsn_retired := 0;
  resets_left := reset_budget;
  early_left := early_budget;
  for p : port_t do
    abts[p].valid := false;
    undefine abts[p].item;
  end;
  undefine abort;
  abort.valid := false;
  for t : tag_t do
    undefine closing[t];
    closing[t].pending := false;
  end;
  abts_left := abts_budget;
end;

-- hosts

ruleset p : port_t; s : slot_t; write : boolean; sid : sid_t; oxid : oxid_t do
  -- a command IU sent after an ABTS stays behind it on the port's command path
  rule "host sends command IU"
    link[p] & host[p][s].state = host_idle & rx[p].count < rx_depth & !abts[p].valid
    & (write | reads = 1) & !(sid = 1 & oxid = 1)
    & open_exchanges() < exchange_limit & !abts_pending(sid, oxid)
    & !(exists o : slot_t do
          host_busy(host[p][o]) & host[p][o].sid = sid & host[p][o].oxid = oxid
        end)
  ==>
  var
    g : generation_t;
    found : boolean;
    x : rx_item_t;
  begin
    found := false;
    for i : generation_t do
      if !found & !exchange_referenced(p, s, i) then
        g := i;
        found := true;
      endif;
    end;
    assert found "exchange generations exhausted";

    host[p][s].state := host_open;
    host[p][s].write := write;
    host[p][s].sid := sid;
    host[p][s].oxid := oxid;
    host[p][s].generation := g;
    host[p][s].lost := false;

    undefine x;
    x.kind := rx_command;
    x.slot := s;
    x.generation := g;
    x.write := write;
    x.sid := sid;
    x.oxid := oxid;
    rx_push(p, x);
  end;
end;

ruleset p : port_t; s : slot_t do
  rule "host sends write data frame"
    link[p] & host[p][s].state = host_sending & rx[p].count < rx_depth
    & host[p][s].aborts = 0 & !host[p][s].aborted
  ==>
  var
    x : rx_item_t;
  begin
    undefine x;
    x.kind := rx_data;
    x.slot := s;
    x.generation := host[p][s].generation;
    x.write := true;
    x.sid := host[p][s].sid;
    x.oxid := host[p][s].oxid;
    x.tag := host[p][s].tag;
    x.frame := host[p][s].next;
    rx_push(p, x);

    if host[p][s].next = frame_count - 1 then
      host[p][s].state := host_sent;
      undefine host[p][s].next;
    else
      host[p][s].next := host[p][s].next + 1;
    endif;
  end;

  rule "host times out a lost command"
    host[p][s].state = host_open & host[p][s].lost & host[p][s].aborts = 0
  ==>
  begin
    host_end(p, s);
  end;

  -- after the transfer-ready the host knows RX_ID; a second ABTS may follow before the first reply
  rule "host sends ABTS"
    link[p] & !abts[p].valid & (abts_left > 0 | host[p][s].aborted)
    & (host[p][s].state = host_sending | host[p][s].state = host_sent)
    & host[p][s].aborts < 2 & !host[p][s].acked & !host[p][s].responded
  ==>
  begin
    if !host[p][s].aborted then
      abts_left := abts_left - 1;
    endif;
    abts[p].valid := true;
    abts[p].item.slot := s;
    abts[p].item.generation := host[p][s].generation;
    abts[p].item.sid := host[p][s].sid;
    abts[p].item.oxid := host[p][s].oxid;
    abts[p].item.tag := host[p][s].tag;
    abts[p].item.stray := false;
    host[p][s].aborts := host[p][s].aborts + 1;
    host[p][s].aborted := true;
  end;
end;

-- an ABTS that names an open exchange's tag with the S_ID of another host, another OX_ID, or on
-- the other port
ruleset p : port_t; q : port_t; s : slot_t; field : stray_field_t do
  rule "host sends ABTS with a field of another exchange"
    link[q] & !abts[q].valid & abts_left > 0
    & (host[p][s].state = host_sending | host[p][s].state = host_sent)
    & (field = stray_port) = (p != q)
    & !(exists o : slot_t do
          host_busy(host[q][o])
          & host[q][o].sid = (field = stray_sid ? 1 - host[p][s].sid : host[p][s].sid)
          & host[q][o].oxid = (field = stray_oxid ? 1 - host[p][s].oxid : host[p][s].oxid)
        end)
  ==>
  begin
    abts_left := abts_left - 1;
    abts[q].valid := true;
    abts[q].item.slot := s;
    abts[q].item.generation := 0;
    abts[q].item.sid := host[p][s].sid;
    abts[q].item.oxid := host[p][s].oxid;
    if field = stray_sid then
      abts[q].item.sid := 1 - host[p][s].sid;
    endif;
    if field = stray_oxid then
      abts[q].item.oxid := 1 - host[p][s].oxid;
    endif;
    abts[q].item.tag := host[p][s].tag;
    abts[q].item.stray := true;
  end;
end;

ruleset p : port_t do
  rule "host receives transmit frame"
    link[p] & tx[p].count > 0
  ==>
  var
    m : tx_item_t;
  begin
    m := tx[p].item[0];
    tx_pop(p);
    -- a host drops a reply that matches none of its ABTS
    if !((m.kind = tx_accept | m.kind = tx_reject) & (m.stray | m.stale)) then
      alias h : host[p][m.slot] do
        if h.state = host_idle then
          error "frame for an exchange the host does not have open";
        endif;
        if h.generation != m.generation then
          error "frame of an earlier exchange reaches the host";
        endif;
        switch m.kind
        case tx_ready:
          if h.state != host_open | !h.write then
            error "transfer-ready the exchange does not expect";
          endif;
          h.state := host_sending;
          h.tag := m.tag;
          h.next := 0;
        case tx_response:
          if h.acked then
            error "response after BA_ACC";
          endif;
          if h.aborts > 0 then
            h.responded := true;
          else
            host_end(p, m.slot);
          endif;
        case tx_accept:
          if h.aborts = 0 then
            error "BA_ACC without an ABTS";
          endif;
          if h.responded then
            error "BA_ACC after the response";
          endif;
          h.acked := true;
          h.aborts := h.aborts - 1;
          if h.aborts = 0 then
            host_end(p, m.slot);
          endif;
        case tx_reject:
          if h.aborts = 0 then
            error "BA_RJT without an ABTS";
          endif;
          h.aborts := h.aborts - 1;
          if !h.acked & !h.responded then
            error "BA_RJT for an exchange the target holds";
          endif;
          if h.aborts = 0 & (h.acked | h.responded) then
            host_end(p, m.slot);
          endif;
        endswitch;
      end;
    endif;
  end;
end;

-- receive path

ruleset p : port_t; bad : boolean do
  rule "command IU crosses to the top"
    rx[p].count > 0 & rx[p].item[0].kind = rx_command & !staged[p].valid
    & (abort_holds_port_commands = 0 | !(abort.valid & abort.port = p))
  ==>
  begin
    if bad then
      host[p][rx[p].item[0].slot].lost := true;
    else
      staged[p].valid := true;
      staged[p].command := rx[p].item[0];
    endif;
    rx_pop(p);
  end;
end;

ruleset p : port_t; t : tag_t do
  rule "command committed"
    staged[p].valid & tracker[t].stage = tag_free
    & (!staged[p].command.write | tx[p].count < tx_depth)
  ==>
  var
    m : tx_item_t;
  begin
    alias c : staged[p].command do
      tracker[t].stage := tag_backend;
      tracker[t].port := p;
      tracker[t].slot := c.slot;
      tracker[t].generation := c.generation;
      tracker[t].write := c.write;
      tracker[t].sid := c.sid;
      tracker[t].oxid := c.oxid;
      tracker[t].failed := false;
      tracker[t].orphaned := false;
      tracker[t].closed := false;
      tracker[t].committed := 0;
      if c.write then
        undefine m;
        m.kind := tx_ready;
        m.slot := c.slot;
        m.generation := c.generation;
        m.tag := t;
        m.stray := false;
        m.stale := false;
        tx_push(p, m);
      endif;
    end;
    staged[p].valid := false;
    undefine staged[p].command;
  end;
end;

ruleset p : port_t do
  rule "command rejected without a tag"
    staged[p].valid & !free_tag_exists() & !reject_pending.valid
    & reject_on_exhaustion = 1
    & (queue_at_grant = 0 | tx[p].count < tx_depth)
  ==>
  var
    m : tx_item_t;
  begin
    undefine m;
    m.kind := tx_response;
    m.slot := staged[p].command.slot;
    m.generation := staged[p].command.generation;
    m.stray := false;
    m.stale := false;
    if queue_at_grant = 1 then
      tx_push(p, m);
    else
      rsn := (rsn + 1) % 2;
      reject_pending.valid := true;
      reject_pending.port := p;
      reject_pending.message := m;
      reject_pending.drop := false;
      reject_pending.extended := true;
      reject_pending.rsn := rsn;
    endif;
    staged[p].valid := false;
    undefine staged[p].command;
  end;

  rule "write data frame first beat"
    rx[p].count > 0 & rx[p].item[0].kind = rx_data & !forwarding[p]
    & !staged[p].valid
  ==>
  var
    admit : boolean;
  begin
    alias f : rx[p].item[0]; e : tracker[rx[p].item[0].tag] do
      admit := true;
      if e.stage = tag_free then
        if check_tag = 1 then
          admit := false;
        endif;
      else
        if check_port = 1 & e.port != p then
          admit := false;
        endif;
        if check_oxid = 1 & e.oxid != f.oxid then
          admit := false;
        endif;
        if check_sid = 1 & e.sid != f.sid then
          admit := false;
        endif;
        if check_write = 1 & !e.write then
          admit := false;
        endif;
        if check_orphan = 1 & e.orphaned then
          admit := false;
        endif;
      endif;
    end;
    if admit then
      forwarding[p] := true;
    else
      rx_pop(p);
    endif;
  end;
end;

ruleset p : port_t; bad : boolean do
  rule "write data frame last beat"
    forwarding[p]
  ==>
  begin
    alias f : rx[p].item[0]; e : tracker[rx[p].item[0].tag] do
      if e.stage = tag_free then
        error "frame reaches the DMA engine for a free tag";
      endif;
      if bad then
        e.failed := true;
      else
        if e.port != p | e.slot != f.slot | e.generation != f.generation then
          error "DMA engine commits data to another exchange's tag";
        endif;
        if e.closed then
          error "DMA engine commits data after the abort closing beat";
        endif;
        if f.frame < e.committed then
          error "write data of one exchange committed out of order";
        endif;
        e.committed := f.frame + 1;
      endif;
    end;
    forwarding[p] := false;
    rx_pop(p);
  end;
end;

-- abort

-- the ABTS leaves the classifier after every earlier command IU of its port
ruleset p : port_t do
  rule "ABTS taken by the arbiter"
    abts[p].valid & !abort.valid & !staged[p].valid
    & !(rx[p].count > 0 & rx[p].item[0].kind = rx_command)
  ==>
  begin
    abort.valid := true;
    abort.port := p;
    abort.item := abts[p].item;
    abort.stale := false;
    abts[p].valid := false;
    undefine abts[p].item;
  end;
end;

-- the reply is queued in the step that decides, or dropped while the port is down
rule "abort decided"
  abort.valid
  & (abort_waits_for_builder = 0 | !builder_pending.valid
     | !builder_pending.held | builder_pending.tag != abort.item.tag)
  & (!link[abort.port] | tx[abort.port].count < tx_depth)
==>
var
  match : boolean;
  accept : boolean;
  m : tx_item_t;
begin
  accept := false;
  alias e : tracker[abort.item.tag] do
    match := true;
    if e.stage = tag_free then
      if abort_check_tag = 1 then
        match := false;
      endif;
    else
      if abort_check_port = 1 & e.port != abort.port then
        match := false;
      endif;
      if abort_check_sid = 1 & e.sid != abort.item.sid then
        match := false;
      endif;
      if abort_check_oxid = 1 & e.oxid != abort.item.oxid then
        match := false;
      endif;
    endif;
    if match then
      if e.stage = tag_free then
        error "abort accepted for a free tag";
      endif;
      if !e.orphaned then
        if abort.item.stray | abort.stale
           | !same_exchange(abort.item.tag, abort.port, abort.item.slot, abort.item.generation) then
          error "abort ends an exchange it does not name";
        endif;
        e.failed := true;
        e.orphaned := true;
        if e.write then
          if closing_after_frame = 1 then
            close_write(abort.item.tag);
          else
            e.closed := true;
          endif;
        endif;
      endif;
      accept := true;
    endif;
  end;
  if link[abort.port] then
    undefine m;
    m.kind := accept ? tx_accept : tx_reject;
    m.slot := abort.item.slot;
    m.generation := abort.item.generation;
    m.stray := abort.item.stray;
    m.stale := abort.stale;
    tx_push(abort.port, m);
  endif;
  undefine abort;
  abort.valid := false;
end;

-- the closing beat waits in the merge until no port forwards a frame of its tag
ruleset t : tag_t do
  rule "abort closing beat"
    closing[t].pending & (closing_after_frame = 0 | !tag_forwarded(t))
  ==>
  begin
    if tracker[t].stage = tag_free then
      error "abort closing beat for a free tag";
    endif;
    if !same_exchange(t, closing[t].port, closing[t].slot, closing[t].generation) then
      error "abort closing beat reaches a command committed again";
    endif;
    tracker[t].closed := true;
    undefine closing[t];
    closing[t].pending := false;
  end;
end;

-- back-end

ruleset t : tag_t do
  rule "back-end completes"
    tracker[t].stage = tag_backend
    & (!tracker[t].write | tracker[t].committed = frame_count
       | tracker[t].failed | tracker[t].orphaned | early_left > 0)
  ==>
  begin
    if tracker[t].write & tracker[t].committed < frame_count
       & !tracker[t].failed & !tracker[t].orphaned then
      early_left := early_left - 1;
    endif;
    tracker[t].stage := tag_completed;
  end;
end;

-- response builder

ruleset t : tag_t; extended : boolean do
  rule "response builder completes tag"
    tracker[t].stage = tag_completed & !builder_pending.valid
    & (wait_forwarding = 0 | !tag_forwarded(t))
    & (extended | !tracker[t].failed) & (extended | queue_at_grant = 0)
    & (queue_at_grant = 0 | abort_waits_for_builder = 0 | tracker[t].orphaned
       | tx[tracker[t].port].count < tx_depth)
    & (queue_at_grant = 0 | abort_waits_for_builder = 0
       | free_after_closing = 0 | !closing[t].pending)
  ==>
  var
    m : tx_item_t;
  begin
    alias e : tracker[t] do
      undefine m;
      m.kind := tx_response;
      m.slot := e.slot;
      m.generation := e.generation;
      m.stray := false;
      m.stale := false;
      if queue_at_grant = 1 & abort_waits_for_builder = 1 then
        -- no abort reads the tag between the builder's read and the free, so one step
        if !e.orphaned then
          tx_push(e.port, m);
        endif;
        free_tag(t);
      elsif queue_at_grant = 1 then
        -- the orphan flag is read here, and the tag is held until the response is queued
        builder_pending.valid := true;
        builder_pending.port := e.port;
        builder_pending.message := m;
        builder_pending.drop := e.orphaned;
        builder_pending.extended := false;
        builder_pending.held := true;
        builder_pending.tag := t;
      else
        if extended then
          rsn := (rsn + 1) % 2;
        endif;
        builder_pending.valid := true;
        builder_pending.port := e.port;
        builder_pending.message := m;
        builder_pending.drop := e.orphaned;
        builder_pending.extended := extended;
        if extended then
          builder_pending.rsn := rsn;
        endif;
        builder_pending.held := false;
        free_tag(t);
      endif;
    end;
  end;
end;

-- queueing, and the free of a held tag

rule "response builder queues response"
  builder_pending.valid
  & (builder_pending.drop | tx[builder_pending.port].count < tx_depth)
  & (!builder_pending.held
     | ((wait_forwarding = 0 | !tag_forwarded(builder_pending.tag))
        & (free_after_closing = 0 | !closing[builder_pending.tag].pending)))
==>
begin
  if builder_pending.extended then
    retire_rsn(builder_pending.rsn);
  endif;
  if !builder_pending.drop then
    tx_push(builder_pending.port, builder_pending.message);
  endif;
  if builder_pending.held then
    free_tag(builder_pending.tag);
  endif;
  undefine builder_pending;
  builder_pending.valid := false;
end;

rule "reject response queued"
  reject_pending.valid
  & (reject_pending.drop | tx[reject_pending.port].count < tx_depth)
==>
begin
  retire_rsn(reject_pending.rsn);
  if !reject_pending.drop then
    tx_push(reject_pending.port, reject_pending.message);
  endif;
  undefine reject_pending;
  reject_pending.valid := false;
end;

-- port reset

ruleset p : port_t do
  rule "port reset asserted"
    link[p] & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    link[p] := false;
    rx_flush(p);
    forwarding[p] := false;
    if drop_staged_on_reset = 1 then
      staged[p].valid := false;
      undefine staged[p].command;
    endif;
    for t : tag_t do
      if tracker[t].stage != tag_free then
        if tracker[t].port = p & !tracker[t].orphaned then
          tracker[t].failed := true;
          tracker[t].orphaned := true;
          if tracker[t].write then
            tracker[t].closed := true;
          endif;
        endif;
      endif;
    end;
    abts[p].valid := false;
    undefine abts[p].item;
    if abort.valid then
      if abort.port = p then
        abort.stale := true;
      endif;
    endif;
    if flush_tx_on_reset = 1 then
      undefine tx[p].item;
      tx[p].count := 0;
    endif;
    if builder_pending.valid then
      if builder_pending.port = p then
        builder_pending.drop := true;
      endif;
    endif;
    if reject_pending.valid then
      if reject_pending.port = p then
        reject_pending.drop := true;
      endif;
    endif;
    host_abort(p);
  end;

  rule "transmit request dropped while link down"
    !link[p] & tx[p].count > 0
  ==>
  begin
    tx_pop(p);
  end;

  rule "port reset released"
    !link[p]
  ==>
  begin
    link[p] := true;
  end;
end;

-- properties

invariant "tag owned by at most one exchange"
  forall a : tag_t do
    forall b : tag_t do
      a = b | tracker[a].stage = tag_free | tracker[b].stage = tag_free
      | tracker[a].port != tracker[b].port
      | tracker[a].slot != tracker[b].slot
      | tracker[a].generation != tracker[b].generation
    end
  end;

invariant "forwarded frame holds a tag in use"
  forall p : port_t do
    !forwarding[p] | tracker[rx[p].item[0].tag].stage != tag_free
  end;
