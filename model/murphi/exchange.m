const
  port_count : 2;
  slot_count : 2;
  tag_count : 2;
  frame_count : 1;
  rx_depth : 1;
  tx_depth : 1;
  generation_count : 3;
  reset_budget : 1;
  early_budget : 1;
  reads : 0;
  exchange_limit : 3;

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

  host_t : record
    state : host_state_t;
    write : boolean;
    sid : sid_t;
    oxid : oxid_t;
    tag : tag_t;
    next : frame_t;
    generation : generation_t;
    lost : boolean;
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

  tx_kind_t : enum { tx_ready, tx_response };

  tx_item_t : record
    kind : tx_kind_t;
    slot : slot_t;
    generation : generation_t;
    tag : tag_t;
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
      if tx[p].item[i].slot = s & tx[p].item[i].generation = g then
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

procedure host_abort(p : port_t);
begin
  for s : slot_t do
    undefine host[p][s];
    host[p][s].state := host_idle;
    host[p][s].lost := false;
  end;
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
end;

-- hosts

ruleset p : port_t; s : slot_t; write : boolean; sid : sid_t; oxid : oxid_t do
  rule "host sends command IU"
    link[p] & host[p][s].state = host_idle & rx[p].count < rx_depth
    & (write | reads = 1) & !(sid = 1 & oxid = 1)
    & open_exchanges() < exchange_limit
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
    host[p][s].state = host_open & host[p][s].lost
  ==>
  begin
    undefine host[p][s];
    host[p][s].state := host_idle;
    host[p][s].lost := false;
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
    alias h : host[p][m.slot] do
      if h.state = host_idle then
        error "frame for an exchange the host does not have open";
      endif;
      if h.generation != m.generation then
        error "frame of an earlier exchange reaches the host";
      endif;
      if m.kind = tx_ready then
        if h.state != host_open | !h.write then
          error "transfer-ready the exchange does not expect";
        endif;
        h.state := host_sending;
        h.tag := m.tag;
        h.next := 0;
      else
        undefine h;
        h.state := host_idle;
        h.lost := false;
      endif;
    end;
  end;
end;

-- receive path

ruleset p : port_t; bad : boolean do
  rule "command IU crosses to the top"
    rx[p].count > 0 & rx[p].item[0].kind = rx_command & !staged[p].valid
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
    & (queue_at_grant = 0 | tracker[t].orphaned
       | tx[tracker[t].port].count < tx_depth)
  ==>
  var
    m : tx_item_t;
  begin
    alias e : tracker[t] do
      undefine m;
      m.kind := tx_response;
      m.slot := e.slot;
      m.generation := e.generation;
      if queue_at_grant = 1 then
        if !e.orphaned then
          tx_push(e.port, m);
        endif;
        free_tag(t);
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
        free_tag(t);
      endif;
    end;
  end;
end;

-- split pointer grant and queueing, used only with queue_at_grant 0

rule "response builder queues response"
  builder_pending.valid
  & (builder_pending.drop | tx[builder_pending.port].count < tx_depth)
==>
begin
  if builder_pending.extended then
    retire_rsn(builder_pending.rsn);
  endif;
  if !builder_pending.drop then
    tx_push(builder_pending.port, builder_pending.message);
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
