const
  queue_count : 2;
  pointer_max : 2;
  rsn_max : 1;
  count_max : 1;

  -- forwarding switches, 1 is the planned pipeline
  forward_result : 1;
  forward_written : 1;

type
  queue_t : 0..queue_count - 1;
  pointer_t : 0..pointer_max;
  count_t : 0..count_max;
  rsn_t : 0..rsn_max;

  row_t : record
    tail : pointer_t;
    head : pointer_t;
    phase : boolean;
    count : count_t;
    rsn : rsn_t;
  end;

  request_kind_t : enum { request_none, request_arrival, request_completion,
                          request_read, request_write_pointer, request_write_rsn };

  request_t : record
    kind : request_kind_t;
    queue : queue_t;
    extended : boolean;
    value : 0..1;
  end;

  -- u1 holds the granted request and, as a ghost, the row the abstract model had before it
  read_stage_t : record
    valid : boolean;
    request : request_t;
    expected : row_t;
    data : row_t;
  end;

  write_stage_t : record
    valid : boolean;
    queue : queue_t;
    row : row_t;
  end;

var
  table : array [queue_t] of row_t;
  abstract : array [queue_t] of row_t;
  u1 : read_stage_t;
  u2 : write_stage_t;
  written : write_stage_t;

function queue_size(q : queue_t) : 2..pointer_max + 1;
begin
  if q = 0 then
    return 2;
  else
    return 3;
  endif;
end;

function queue_ratio(q : queue_t) : 1..count_max + 1;
begin
  if q = 0 then
    return 1;
  else
    return 2;
  endif;
end;

function advance(q : queue_t; p : pointer_t) : pointer_t;
begin
  if p = queue_size(q) - 1 then
    return 0;
  else
    return p + 1;
  endif;
end;

function update(r : request_t; base : row_t) : row_t;
var
  next : row_t;
  extended : boolean;
begin
  next := base;
  switch r.kind
  case request_arrival:
    next.tail := advance(r.queue, base.tail);
  case request_completion:
    next.head := advance(r.queue, base.head);
    if next.head = 0 then
      next.phase := !base.phase;
    endif;
    extended := r.extended | base.count + 1 = queue_ratio(r.queue);
    if extended then
      next.count := 0;
      next.rsn := (base.rsn + 1) % (rsn_max + 1);
    else
      next.count := base.count + 1;
    endif;
  case request_write_pointer:
    next.tail := r.value;
    next.head := r.value;
    next.phase := false;
    next.count := 0;
  case request_write_rsn:
    next.rsn := r.value;
    next.count := 0;
  else
  endswitch;
  return next;
end;

function rows_equal(a : row_t; b : row_t) : boolean;
begin
  return a.tail = b.tail & a.head = b.head & a.phase = b.phase
         & a.count = b.count & a.rsn = b.rsn;
end;

startstate "reset"
begin
  for q : queue_t do
    table[q].tail := 0;
    table[q].head := 0;
    table[q].phase := false;
    table[q].count := 0;
    table[q].rsn := 0;
    abstract[q] := table[q];
  end;
  undefine u1;
  u1.valid := false;
  undefine u2;
  u2.valid := false;
  undefine written;
  written.valid := false;
end;

-- one core clock edge; the ruleset picks the request granted in u0 during the cycle

ruleset kind : request_kind_t; q : queue_t; extended : boolean; value : 0..1 do
  rule "clock edge"
    (kind != request_none | (q = 0 & !extended & value = 0))
    & (kind = request_completion | !extended)
    & (kind = request_write_pointer | kind = request_write_rsn | value = 0)
    & (kind != request_write_pointer | value < queue_size(q))
  ==>
  var
    base : row_t;
    result : write_stage_t;
    granted : read_stage_t;
    old : array [queue_t] of row_t;
  begin
    -- u1: forward select and update
    undefine result;
    result.valid := false;
    if u1.valid then
      base := u1.data;
      if forward_written = 1 & written.valid then
        if written.queue = u1.request.queue then
          base := written.row;
        endif;
      endif;
      if forward_result = 1 & u2.valid then
        if u2.queue = u1.request.queue then
          base := u2.row;
        endif;
      endif;
      if !rows_equal(base, u1.expected) then
        error "pointer pipeline disagrees with grant order";
      endif;
      if u1.request.kind != request_read then
        result.valid := true;
        result.queue := u1.request.queue;
        result.row := update(u1.request, base);
      endif;
    endif;

    -- u0: grant, and the abstract model applies the request at once
    undefine granted;
    granted.valid := false;
    if kind != request_none then
      granted.valid := true;
      granted.request.kind := kind;
      granted.request.queue := q;
      granted.request.extended := extended;
      granted.request.value := value;
      granted.expected := abstract[q];
      abstract[q] := update(granted.request, abstract[q]);
    endif;

    -- edge: the macro reads old data on the row it writes
    old := table;
    if u2.valid then
      table[u2.queue] := u2.row;
    endif;
    if granted.valid then
      granted.data := old[q];
    endif;

    written := u2;
    u2 := result;
    u1 := granted;
  end;
end;

invariant "table settles to the abstract model"
  forall q : queue_t do
    (u1.valid & u1.request.queue = q)
    | (u2.valid & u2.queue = q)
    | rows_equal(table[q], abstract[q])
  end;
