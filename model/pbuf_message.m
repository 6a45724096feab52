-- ===========================================================================
-- pbuf_message.m -- message-level model of the queue and link protocol
-- ===========================================================================

const
  HALF_CELLS:     2;
  OVF_CELLS:      1;
  CELLS:          2 * HALF_CELLS + OVF_CELLS;
  QUEUES:         2;
  EGRESS_CREDITS: 1;
  TAGS:           CELLS + 2;

type
  cell_t:   0 .. CELLS - 1;
  queue_t:  scalarset(QUEUES);
  store_t:  0 .. 2;
  count_t:  0 .. CELLS;
  tag_t:    0 .. TAGS - 1;
  credit_t: 0 .. EGRESS_CREDITS;

  place_t:  enum { FREE, QUEUED, FLIGHT };

  data_t: record
    queue: queue_t;
    tag:   tag_t;
  end;

  queue_entry_t: record
    head:  cell_t;
    tail:  cell_t;
    count: count_t;
  end;

  -- pick from the selector to the end of R2
  stage_t: enum { IDLE, PICKED, READ };

  pick_t: record
    stage:   stage_t;
    cell:    cell_t;
    emptied: boolean;
    link:    cell_t;
  end;

  input_t: record
    valid: boolean;
    data:  data_t;
  end;

var
  -- crossbar and write port
  input:            input_t;
  turn:             0 .. 1;

  -- free map, queue table, link store, cell store
  free:        array [cell_t] of boolean;
  queue:       array [queue_t] of queue_entry_t;
  link:        array [cell_t] of cell_t;
  cell_data:   array [cell_t] of data_t;

  -- messages in flight
  data_write:  array [cell_t] of data_t;
  free_write:  array [cell_t] of boolean;
  pick:        array [queue_t] of pick_t;

  -- egress
  egress_credits: array [queue_t] of credit_t;
  egress_owed:    array [queue_t] of credit_t;

  -- checker state
  place:   array [cell_t] of place_t;
  owner:   array [cell_t] of queue_t;
  pending: array [queue_t] of tag_t;


-- ---------------------------------------------------------------------------
-- Functions
-- ---------------------------------------------------------------------------

function store_of(c: cell_t): store_t;
begin
  if c < HALF_CELLS then
    return 0;
  elsif c < 2 * HALF_CELLS then
    return 1;
  else
    return 2;
  end;
end;

function free_count(s: store_t): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if free[c] & store_of(c) = s then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_free(s: store_t): cell_t;
begin
  for c: cell_t do
    if free[c] & store_of(c) = s then
      return c;
    end;
  end;
  error "first free cell asked of a full store";
end;

function space(): count_t;
var low: count_t;
begin
  low := free_count(0);
  if free_count(1) < low then
    low := free_count(1);
  end;
  return low + free_count(2);
end;

function unwritten(): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if !isundefined(data_write[c].queue) then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_pending(): boolean;
begin
  return exists c: cell_t do free_write[c] end;
end;

-- Tags count a queue's cells from the oldest one not yet read, so every
-- read lowers the tags of its queue by one and the state stays small.
procedure retire_tag(q: queue_t);
begin
  pending[q] := pending[q] - 1;
  if input.valid & input.data.queue = q then
    input.data.tag := input.data.tag - 1;
  end;
  for c: cell_t do
    if !isundefined(cell_data[c].queue) then
      if cell_data[c].queue = q then
        cell_data[c].tag := cell_data[c].tag - 1;
      end;
    end;
    if !isundefined(data_write[c].queue) then
      if data_write[c].queue = q then
        data_write[c].tag := data_write[c].tag - 1;
      end;
    end;
  end;
end;

function tag_of(c: cell_t): tag_t;
begin
  if isundefined(cell_data[c].tag) then
    return data_write[c].tag;
  end;
  return cell_data[c].tag;
end;

function queued_count(q: queue_t): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if place[c] = QUEUED & owner[c] = q then
      n := n + 1;
    end;
  end;
  return n;
end;

-- a picked cell keeps tag 0 until R1 reads it
function first_tag(q: queue_t): tag_t;
begin
  if pick[q].stage = PICKED then
    return 1;
  end;
  return 0;
end;

-- Walk the list from the head that R2 will leave, checking that the links
-- reach every queued cell in arrival order and end at the tail.
function list_in_order(q: queue_t): boolean;
var c: cell_t; tag: tag_t;
begin
  if queue[q].count = 0 then
    return true;
  end;
  if pick[q].stage = PICKED & !pick[q].emptied then
    if isundefined(link[pick[q].cell]) then
      return false;
    end;
    c := link[pick[q].cell];
  elsif pick[q].stage = READ & !pick[q].emptied then
    c := pick[q].link;
  else
    if isundefined(queue[q].head) then
      return false;
    end;
    c := queue[q].head;
  end;
  tag := first_tag(q);
  for k: count_t do
    if k < queue[q].count then
      if place[c] != QUEUED | owner[c] != q | tag_of(c) != tag then
        return false;
      end;
      if k + 1 < queue[q].count then
        if isundefined(link[c]) then
          return false;
        end;
        c := link[c];
        tag := tag + 1;
      end;
    end;
  end;
  return c = queue[q].tail;
end;


-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  input.valid := false;
  undefine input.data;
  turn := 0;

  for c: cell_t do
    free[c] := true;
    undefine link[c];
    undefine cell_data[c];
    undefine data_write[c];
    free_write[c] := false;
    place[c] := FREE;
    undefine owner[c];
  end;

  for q: queue_t do
    undefine queue[q].head;
    undefine queue[q].tail;
    queue[q].count := 0;
    pick[q].stage := IDLE;
    undefine pick[q].cell;
    undefine pick[q].emptied;
    undefine pick[q].link;
    egress_credits[q] := EGRESS_CREDITS;
    egress_owed[q] := 0;
    pending[q] := 0;
  end;
end;


-- ---------------------------------------------------------------------------
-- Crossbar
-- ---------------------------------------------------------------------------

ruleset q: queue_t do
  rule "send"
    !input.valid & space() > 0
  ==>
  begin
    input.valid := true;
    input.data.queue := q;
    input.data.tag := pending[q];
    pending[q] := pending[q] + 1;
  end;
end;


-- ---------------------------------------------------------------------------
-- Arrival
-- ---------------------------------------------------------------------------

-- The same-cycle case is an arrival whose queue was emptied by a pick that
-- has not reached R1. It writes the picked cell's entry, which R1 then reads
-- and drops.
ruleset same_cycle: boolean do
  rule "arrival"
    input.valid & unwritten() < 2 &
    (same_cycle -> (queue[input.data.queue].count = 0 &
                    pick[input.data.queue].stage = PICKED &
                    pick[input.data.queue].emptied))
  ==>
  var q: queue_t; s: store_t; c: cell_t; t: cell_t;
  begin
    q := input.data.queue;

    -- destination and cell
    if free_count(turn) > 0 then
      s := turn;
    elsif free_count(2) > 0 then
      s := 2;
    else
      error "arrival with a credit finds no space";
    end;
    c := first_free(s);
    assert place[c] = FREE "allocated cell is not free";
    assert isundefined(cell_data[c].queue) & isundefined(data_write[c].queue) "allocated cell holds data";
    assert isundefined(link[c]) "allocated cell holds a link";
    free[c] := false;
    turn := 1 - turn;

    -- link write
    if queue[q].count > 0 then
      t := queue[q].tail;
      assert place[t] = QUEUED & owner[t] = q "link write to a tail the queue does not own";
      assert isundefined(link[t]) "link write to an entry already linked";
      link[t] := c;
    elsif same_cycle then
      t := pick[q].cell;
      assert place[t] = FLIGHT & owner[t] = q "link write to a picked cell of another queue";
      assert isundefined(link[t]) "link write to an entry already linked";
      link[t] := c;
    end;

    -- queue table
    if queue[q].count = 0 then
      queue[q].head := c;
    end;
    queue[q].tail := c;
    queue[q].count := queue[q].count + 1;
    place[c] := QUEUED;
    owner[c] := q;

    data_write[c] := input.data;
    input.valid := false;
    undefine input.data;
  end;
end;

ruleset c: cell_t do
  rule "data write"
    !isundefined(data_write[c].queue)
  ==>
  begin
    assert place[c] = QUEUED & owner[c] = data_write[c].queue "data write to a cell its queue does not own";
    assert isundefined(cell_data[c].queue) "data write to a cell already written";
    cell_data[c] := data_write[c];
    undefine data_write[c];
  end;
end;


-- ---------------------------------------------------------------------------
-- Pick and read
-- ---------------------------------------------------------------------------

ruleset q: queue_t do
  rule "pick"
    queue[q].count > 0 & pick[q].stage = IDLE &
    egress_credits[q] > 0 &
    !isundefined(cell_data[queue[q].head].queue)
  ==>
  var c: cell_t;
  begin
    c := queue[q].head;
    assert place[c] = QUEUED & owner[c] = q "picked cell is not in its queue";
    queue[q].count := queue[q].count - 1;
    pick[q].stage := PICKED;
    pick[q].cell := c;
    pick[q].emptied := queue[q].count = 0;
    if queue[q].count = 0 then
      undefine queue[q].head;
      undefine queue[q].tail;
    end;
    place[c] := FLIGHT;
    egress_credits[q] := egress_credits[q] - 1;
  end;

  -- A free raises its store's count at the end of R2, no later than the R1
  -- of the next pick, so a pending free holds back the next link read.
  rule "link read"
    pick[q].stage = PICKED & !free_pending()
  ==>
  var c: cell_t;
  begin
    c := pick[q].cell;

    -- data and order
    assert !isundefined(cell_data[c].queue) "cell read before its data write";
    assert cell_data[c].queue = q "cell read holds another queue's data";
    assert cell_data[c].tag = 0 "cell read out of arrival order";
    undefine cell_data[c];
    retire_tag(q);

    -- successor link
    if !pick[q].emptied then
      assert !isundefined(link[c]) "link read of an entry never written";
      assert place[link[c]] = QUEUED & owner[link[c]] = q "link read names a cell outside the queue";
    end;
    if isundefined(link[c]) then
      undefine pick[q].link;
    else
      pick[q].link := link[c];
    end;

    pick[q].stage := READ;
    undefine pick[q].cell;
    free_write[c] := true;
    egress_owed[q] := egress_owed[q] + 1;
  end;

  -- R2 head write, suppressed after a pick that emptied its queue
  rule "head write"
    pick[q].stage = READ
  ==>
  begin
    if !pick[q].emptied then
      assert queue[q].count > 0 "head write to an empty queue";
      assert !isundefined(pick[q].link) "head write carries a link never written";
      queue[q].head := pick[q].link;
    end;
    pick[q].stage := IDLE;
    undefine pick[q].cell;
    undefine pick[q].emptied;
    undefine pick[q].link;
  end;
end;


-- ---------------------------------------------------------------------------
-- Free and egress credit
-- ---------------------------------------------------------------------------

ruleset c: cell_t do
  rule "free"
    free_write[c]
  ==>
  begin
    assert !free[c] "free of a cell already free";
    assert place[c] = FLIGHT "free of a cell that is not in flight";
    free[c] := true;
    free_write[c] := false;
    place[c] := FREE;
    undefine owner[c];
    undefine cell_data[c];
    undefine link[c];
  end;
end;

ruleset q: queue_t do
  rule "egress credit"
    egress_owed[q] > 0
  ==>
  begin
    assert egress_credits[q] < EGRESS_CREDITS "egress credit beyond the reset value";
    egress_credits[q] := egress_credits[q] + 1;
    egress_owed[q] := egress_owed[q] - 1;
  end;
end;


-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "ownership: a free cell is in the free map only"
  forall c: cell_t do
    free[c] = (place[c] = FREE)
  end;

invariant "ownership: queue counts match the cells they hold"
  forall q: queue_t do
    queue[q].count = queued_count(q)
  end;

invariant "order: each list holds its queue's cells in arrival order"
  forall q: queue_t do
    list_in_order(q)
  end;

liveness "deadlock: the buffer can always drain"
  forall c: cell_t do free[c] end;

cover "same-cycle arrival links the picked cell"
  exists q: queue_t do
    pick[q].stage = PICKED & pick[q].emptied & queue[q].count > 0 &
    !isundefined(link[pick[q].cell])
  end;

cover "arrival to an emptied queue before its head write"
  exists q: queue_t do
    pick[q].stage = READ & pick[q].emptied & queue[q].count > 0
  end;

cover "overflow store in use"
  !free[CELLS - 1];
