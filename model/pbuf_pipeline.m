-- ===========================================================================
-- pbuf_pipeline.m -- cycle model of the queue and link pipeline
-- ===========================================================================

const
  HALF_CELLS:     2;
  OVF_CELLS:      2;
  CELLS:          2 * HALF_CELLS + OVF_CELLS;
  ENTRIES:        2;
  PORTS:          2;
  EGRESS_CREDITS: 1;
  OVERFLOW:       2;
  TAGS:           CELLS + 2;
  LONGEST_WAIT:   3;

type
  cell_t:   0 .. CELLS - 1;
  port_t:   0 .. PORTS - 1;
  store_t:  0 .. 2;
  half_t:   0 .. 1;
  count_t:  0 .. CELLS;
  tag_t:    0 .. TAGS - 1;
  credit_t: 0 .. EGRESS_CREDITS;
  owed_t:   0 .. CELLS;

  place_t:  enum { FREE, QUEUED, FLIGHT };

  -- one queue per port, so a queue is named by its port
  data_t: record
    queue: port_t;
    tag:   tag_t;
  end;

  write_stage_t: record
    valid: boolean;
    cell:  cell_t;
    data:  data_t;
  end;

  input_t: record
    valid: boolean;
    data:  data_t;
  end;

  queue_entry_t: record
    head:        cell_t;
    successor:   cell_t;
    tail:        cell_t;
    count:       count_t;
    picked_last: boolean;
  end;

  read_stage_t: record
    valid:   boolean;
    queue:   port_t;
    cell:    cell_t;
    emptied: boolean;
    refill:  boolean;
    link:    cell_t;
    data:    data_t;
  end;

var
  phase: half_t;
  turn:  half_t;

  -- write port
  input:            input_t;
  a2:               write_stage_t;
  hold:             write_stage_t;
  owed:             owed_t;
  wr_credit:        boolean;
  crossbar_credits: owed_t;

  -- free maps
  free:       array [cell_t] of boolean;
  free_count: array [store_t] of count_t;
  first_free: array [store_t] of cell_t;

  -- queue table and pair selector
  queue:      array [port_t] of queue_entry_t;
  last_valid: boolean;
  last_port:  port_t;
  pointer:    port_t;

  -- link store and cell store
  link:      array [cell_t] of cell_t;
  cell_data: array [cell_t] of data_t;

  -- read pipeline and egress credits
  r1: read_stage_t;
  r2: read_stage_t;
  r3: read_stage_t;
  egress_credits: array [port_t] of credit_t;
  egress_pulse:   array [port_t] of boolean;

  -- checker state
  place:   array [cell_t] of place_t;
  owner:   array [cell_t] of port_t;
  pending: array [port_t] of tag_t;
  wait:    array [port_t] of 0 .. LONGEST_WAIT;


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
    return OVERFLOW;
  end;
end;

function word_of(c: cell_t): cell_t;
begin
  return (c % HALF_CELLS) / ENTRIES;
end;

function same_link_word(a: cell_t; b: cell_t): boolean;
begin
  return store_of(a) != OVERFLOW & store_of(a) = store_of(b) & word_of(a) = word_of(b);
end;

function bitmap_count(s: store_t): count_t;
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

function queued_count(q: port_t): count_t;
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

function other(p: port_t): port_t;
begin
  return (p + 1) % PORTS;
end;

function egress_owes(p: port_t): boolean;
begin
  return egress_credits[p] + (egress_pulse[p] ? 1 : 0) < EGRESS_CREDITS;
end;

-- eligibility rules 1 to 4 of the read port
function eligible(q: port_t): boolean;
var h: cell_t;
begin
  if queue[q].count = 0 | queue[q].picked_last then
    return false;
  end;
  h := queue[q].head;
  if store_of(h) = OVERFLOW then
    if input.valid & free_count[turn] = 0 then
      return false;
    end;
  elsif store_of(h) != phase then
    return false;
  end;
  if last_valid & last_port = q then
    return false;
  end;
  return egress_credits[q] + (egress_pulse[q] ? 1 : 0) > 0;
end;

function tag_of(c: cell_t): tag_t;
begin
  if !isundefined(cell_data[c].tag) then
    return cell_data[c].tag;
  elsif a2.valid & a2.cell = c then
    return a2.data.tag;
  end;
  return hold.data.tag;
end;

-- Tags count a queue's cells from the oldest one not yet read, so every
-- read lowers the tags of its queue by one and the state stays small.
procedure retire_tag(q: port_t);
begin
  pending[q] := pending[q] - 1;
  if input.valid & input.data.queue = q then
    input.data.tag := input.data.tag - 1;
  end;
  if a2.valid & a2.data.queue = q then
    a2.data.tag := a2.data.tag - 1;
  end;
  if hold.valid & hold.data.queue = q then
    hold.data.tag := hold.data.tag - 1;
  end;
  for c: cell_t do
    if !isundefined(cell_data[c].queue) then
      if cell_data[c].queue = q then
        cell_data[c].tag := cell_data[c].tag - 1;
      end;
    end;
  end;
end;

procedure clear_read_stage(var stage: read_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_write_stage(var stage: write_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- A queue's first cell not yet read is tag 0, so the list starts at tag 1
-- while its pick is in R1 or R2. In R1 of a pick that left cells, the
-- head register still names the picked cell and the successor names the
-- first cell.
function list_in_order(q: port_t): boolean;
var c: cell_t; tag: tag_t;
begin
  if queue[q].count = 0 then
    return true;
  end;
  tag := 0;
  if (r1.valid & r1.queue = q) | (r2.valid & r2.queue = q) then
    tag := 1;
  end;
  if r1.valid & r1.queue = q & !r1.emptied then
    if isundefined(queue[q].successor) then
      return false;
    end;
    c := queue[q].successor;
  else
    if isundefined(queue[q].head) then
      return false;
    end;
    c := queue[q].head;
  end;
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


-- The successor of a queue with two cells or more is the entry of its head,
-- except in R1 and R2 of a pick that left cells, while it is moved and
-- refilled.
function successor_holds(q: port_t): boolean;
begin
  if queue[q].count < 2 then
    return true;
  end;
  if (r1.valid & r1.queue = q & !r1.emptied) | (r2.valid & r2.queue = q & !r2.emptied) then
    return true;
  end;
  if isundefined(queue[q].successor) | isundefined(queue[q].head) then
    return false;
  end;
  if isundefined(link[queue[q].head]) then
    return false;
  end;
  return queue[q].successor = link[queue[q].head];
end;


-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  phase := 0;
  turn := 0;

  undefine input;
  input.valid := false;
  clear_write_stage(a2);
  clear_write_stage(hold);
  owed := 0;
  wr_credit := false;
  crossbar_credits := 0;

  for c: cell_t do
    free[c] := true;
    undefine link[c];
    undefine cell_data[c];
    place[c] := FREE;
    undefine owner[c];
  end;
  for s: store_t do
    free_count[s] := (s = OVERFLOW) ? OVF_CELLS : HALF_CELLS;
    first_free[s] := (s = OVERFLOW) ? 2 * HALF_CELLS : s * HALF_CELLS;
  end;

  for q: port_t do
    undefine queue[q].head;
    undefine queue[q].successor;
    undefine queue[q].tail;
    queue[q].count := 0;
    queue[q].picked_last := false;
    egress_credits[q] := EGRESS_CREDITS;
    egress_pulse[q] := false;
    pending[q] := 0;
    wait[q] := 0;
  end;
  last_valid := false;
  undefine last_port;
  pointer := 0;

  clear_read_stage(r1);
  clear_read_stage(r2);
  clear_read_stage(r3);
end;


-- ---------------------------------------------------------------------------
-- One core cycle
-- ---------------------------------------------------------------------------

-- The crossbar may send a cell of either queue while it holds a credit, and
-- the egress pipeline may return a credit of each port that it owes.
ruleset send: 0 .. PORTS; pulse0: boolean; pulse1: boolean do
  rule "cycle"
    (send = 0 | crossbar_credits > 0 | wr_credit) &
    (pulse0 -> egress_owes(0)) & (pulse1 -> egress_owes(1))
  ==>
  var
    picked:       boolean;
    pick_queue:   port_t;
    pick_cell:    cell_t;
    emptied:      boolean;

    arriving:     boolean;
    arrive_queue: port_t;
    destination:  store_t;
    new_cell:     cell_t;
    remaining:    count_t;
    link_cell:    cell_t;
    bypass:       boolean;

    written:      array [store_t] of boolean;
    read_data:    data_t;
    read_link:    cell_t;
    refill:       boolean;
    link_target:  cell_t;
    next_first:   cell_t;
    credit:       boolean;
    space:        count_t;
    pulse:        array [port_t] of boolean;
  begin

    -- pick
    picked := false;
    undefine pick_queue;
    undefine pick_cell;
    undefine emptied;
    if eligible(pointer) then
      picked := true;
      pick_queue := pointer;
    elsif eligible(other(pointer)) then
      picked := true;
      pick_queue := other(pointer);
    end;
    if picked then
      pick_cell := queue[pick_queue].head;
      emptied := queue[pick_queue].count = 1;
      assert place[pick_cell] = QUEUED & owner[pick_cell] = pick_queue "ownership: picked cell is not in its queue";
    end;
    cover "egress credit returns in the cycle of a pick of its port"
      picked & egress_pulse[pick_queue] & egress_credits[pick_queue] = 0;
    cover "overflow head held back for a possible overflow write"
      exists q: port_t do
        queue[q].count > 0 & !queue[q].picked_last &
        store_of(queue[q].head) = OVERFLOW & input.valid & free_count[turn] = 0 &
        !(last_valid & last_port = q) & egress_credits[q] + (egress_pulse[q] ? 1 : 0) > 0
      end;

    -- A1 destination, cell and link entry
    arriving := input.valid;
    undefine arrive_queue;
    undefine destination;
    undefine new_cell;
    undefine remaining;
    undefine link_cell;
    bypass := false;
    if arriving then
      arrive_queue := input.data.queue;
      if free_count[turn] > 0 then
        destination := turn;
      elsif free_count[OVERFLOW] > 0 then
        destination := OVERFLOW;
      else
        error "write credit: arrival finds no space";
      end;
      assert !isundefined(first_free[destination]) "free map: free count without a first-free index";
      new_cell := first_free[destination];
      assert free[new_cell] & place[new_cell] = FREE "ownership: allocated cell is not free";
      cover "overflow store allocated in two cycles in a row"
        destination = OVERFLOW & a2.valid & store_of(a2.cell) = OVERFLOW;

      remaining := queue[arrive_queue].count;
      if picked & pick_queue = arrive_queue then
        remaining := remaining - 1;
      end;
      if queue[arrive_queue].count > 0 then
        link_cell := queue[arrive_queue].tail;
        assert owner[link_cell] = arrive_queue &
               (place[link_cell] = QUEUED | (picked & pick_cell = link_cell))
               "link store: link write to a cell its queue does not hold";
      end;

      -- The queue's one cell is the head, or the new head in R1, and its
      -- successor is empty, so the arrival is bypassed into it.
      bypass := queue[arrive_queue].count = 1 & remaining = 1;
      cover "arrival bypassed while its queue's head moves in R1"
        bypass & r1.valid & r1.queue = arrive_queue & !r1.emptied;
      cover "arrival bypassed in R2 of its queue's pick"
        bypass & r2.valid & r2.queue = arrive_queue & !r2.emptied;
      cover "arrival linked in the pick cycle and refilled in R2"
        picked & pick_queue = arrive_queue & queue[arrive_queue].count = 2;
      cover "arrival in the cycle that picks its queue's only cell"
        picked & pick_queue = arrive_queue & emptied;
      cover "arrival one cycle after the pick of its queue's only cell"
        r1.valid & r1.queue = arrive_queue & r1.emptied & queue[arrive_queue].count = 0;
      cover "arrival two cycles after the pick of its queue's only cell"
        r2.valid & r2.queue = arrive_queue & r2.emptied & queue[arrive_queue].count = 0;
      cover "arrival three cycles after the pick of its queue's only cell"
        r3.valid & r3.queue = arrive_queue & r3.emptied & queue[arrive_queue].count = 0;
      cover "freed cell given out again at the earliest"
        r3.valid & r3.cell = new_cell;
    end;

    -- A2 and hold writes
    for s: store_t do
      written[s] := false;
    end;
    if hold.valid then
      assert store_of(hold.cell) = phase "cell store: held cell outside its write phase";
      written[phase] := true;
    end;
    if a2.valid then
      if store_of(a2.cell) = OVERFLOW | store_of(a2.cell) = phase then
        assert !written[store_of(a2.cell)] "cell store: two writes to one store";
        written[store_of(a2.cell)] := true;
      end;
      cover "cell waits in the hold stage"
        store_of(a2.cell) != OVERFLOW & store_of(a2.cell) != phase;
    end;

    -- R1 cell read, and link read of the new head when it has a successor
    undefine read_data;
    undefine read_link;
    undefine link_target;
    refill := false;
    if r1.valid then
      assert !written[store_of(r1.cell)] "cell store: read and write of one store in a cycle";
      assert store_of(r1.cell) = OVERFLOW | store_of(r1.cell) != phase "cell store: half read in its write phase";
      if !isundefined(cell_data[r1.cell].queue) then
        read_data := cell_data[r1.cell];
      end;

      if !r1.emptied then
        assert !isundefined(queue[r1.queue].successor) "successor: head move with an empty successor";
        if queue[r1.queue].count >= 2 then
          refill := true;
          link_target := queue[r1.queue].successor;
          if !isundefined(link_cell) then
            assert link_cell != link_target "link store: entry read and written on one edge";
            cover "link read meets a masked write to another entry of its word"
              same_link_word(link_cell, link_target);
          end;
          assert !isundefined(link[link_target]) "link store: refill reads an entry never written";
          read_link := link[link_target];
          cover "pick of the other queue in R1 of a refill"
            picked & pick_queue != r1.queue;
        end;
      end;
    end;
    cover "pick in R2 of its own queue's refill"
      picked & r2.valid & r2.refill & pick_queue = r2.queue;

    -- R2 data and order check
    if r2.valid then
      assert !isundefined(r2.data.queue) "data: cell read before its data write";
      assert r2.data.queue = r2.queue "data: cell read holds another queue's data";
      assert r2.data.tag = 0 "order: cell read out of arrival order";
      retire_tag(r2.queue);
      if !isundefined(read_data.queue) then
        if read_data.queue = r2.queue then
          read_data.tag := read_data.tag - 1;
        end;
      end;
    end;

    -- wait of each queue with a cell and a credit
    for q: port_t do
      if queue[q].count > 0 & egress_credits[q] + (egress_pulse[q] ? 1 : 0) > 0 &
         !(picked & pick_queue = q) then
        assert wait[q] < LONGEST_WAIT "deadlock: a queue with a cell and a credit waits too long";
        wait[q] := wait[q] + 1;
        cover "a queue with a cell and a credit waits the longest time"
          wait[q] = LONGEST_WAIT;
      else
        wait[q] := 0;
      end;
    end;

    -- registered free counts and space, before this edge
    space := free_count[0];
    if free_count[1] < space then
      space := free_count[1];
    end;
    space := space + free_count[OVERFLOW];
    credit := owed < space;

    -- first-free index of the next cycle, with this cycle's cell masked
    for s: store_t do
      undefine next_first;
      for c: cell_t do
        if isundefined(next_first) & free[c] & store_of(c) = s then
          if !arriving | c != new_cell then
            next_first := c;
          end;
        end;
      end;
      if isundefined(next_first) then
        undefine first_free[s];
      else
        first_free[s] := next_first;
      end;
    end;

    -- edge: cell store
    if hold.valid then
      cell_data[hold.cell] := hold.data;
    end;
    if a2.valid & store_of(a2.cell) != OVERFLOW & store_of(a2.cell) != phase then
      hold := a2;
    else
      if a2.valid then
        cell_data[a2.cell] := a2.data;
      end;
      clear_write_stage(hold);
    end;

    -- edge: pick
    if picked then
      queue[pick_queue].count := queue[pick_queue].count - 1;
      place[pick_cell] := FLIGHT;
      if emptied then
        undefine queue[pick_queue].head;
        undefine queue[pick_queue].successor;
        undefine queue[pick_queue].tail;
      end;
    end;
    for q: port_t do
      queue[q].picked_last := picked & pick_queue = q;
    end;

    -- edge: R1 moves the successor into the head
    if r1.valid & !r1.emptied then
      queue[r1.queue].head := queue[r1.queue].successor;
      undefine queue[r1.queue].successor;
    end;

    -- edge: R1 frees its cell
    if r1.valid then
      free[r1.cell] := true;
      place[r1.cell] := FREE;
      undefine owner[r1.cell];
      undefine cell_data[r1.cell];
      undefine link[r1.cell];
    end;

    -- edge: A1 queue table, link entry and free map
    if arriving then
      if !isundefined(link_cell) then
        link[link_cell] := new_cell;
      end;
      if remaining = 0 then
        queue[arrive_queue].head := new_cell;
      end;
      if bypass then
        assert !(r2.valid & r2.refill & r2.queue = arrive_queue) "successor: refill and bypass in one cycle";
        queue[arrive_queue].successor := new_cell;
      end;
      queue[arrive_queue].tail := new_cell;
      queue[arrive_queue].count := remaining + 1;
      free[new_cell] := false;
      free_count[destination] := free_count[destination] - 1;
      place[new_cell] := QUEUED;
      owner[new_cell] := arrive_queue;
      a2.valid := true;
      a2.cell := new_cell;
      a2.data := input.data;
      turn := 1 - turn;
    else
      clear_write_stage(a2);
    end;

    -- edge: R2 refill and free count
    if r2.valid then
      if r2.refill then
        assert !isundefined(r2.link) "link store: refill carries an unknown link";
        queue[r2.queue].successor := r2.link;
      end;
      free_count[store_of(r2.cell)] := free_count[store_of(r2.cell)] + 1;
    end;

    -- edge: read pipeline
    r3 := r2;
    undefine r3.link;
    undefine r3.data;
    undefine r3.refill;
    r2 := r1;
    if r2.valid then
      if isundefined(read_data.queue) then
        undefine r2.data;
      else
        r2.data := read_data;
      end;
      r2.refill := refill;
      if refill then
        r2.link := read_link;
      else
        undefine r2.link;
      end;
    end;
    if picked then
      r1.valid := true;
      r1.queue := pick_queue;
      r1.cell := pick_cell;
      r1.emptied := emptied;
      undefine r1.refill;
      undefine r1.link;
      undefine r1.data;
    else
      clear_read_stage(r1);
    end;

    -- edge: pair selector and egress credits
    pulse[0] := pulse0;
    pulse[1] := pulse1;
    for p: port_t do
      if picked & pick_queue = p then
        assert egress_credits[p] + (egress_pulse[p] ? 1 : 0) > 0 "egress credit: pick without a credit";
        egress_credits[p] := egress_credits[p] + (egress_pulse[p] ? 1 : 0) - 1;
      elsif egress_pulse[p] then
        assert egress_credits[p] < EGRESS_CREDITS "egress credit: pulse beyond the reset value";
        egress_credits[p] := egress_credits[p] + 1;
      end;
      egress_pulse[p] := pulse[p];
    end;
    last_valid := picked;
    if picked then
      last_port := pick_queue;
      pointer := other(pick_queue);
    else
      undefine last_port;
    end;

    -- edge: write credit and crossbar
    if send != 0 then
      assert crossbar_credits > 0 | wr_credit "crossbar sends without a credit";
    end;
    crossbar_credits := crossbar_credits + (wr_credit ? 1 : 0) - ((send != 0) ? 1 : 0);
    if owed + (credit ? 1 : 0) > (arriving ? 1 : 0) then
      owed := owed + (credit ? 1 : 0) - (arriving ? 1 : 0);
    else
      owed := 0;
    end;
    wr_credit := credit;
    if send != 0 then
      input.valid := true;
      input.data.queue := send - 1;
      input.data.tag := pending[send - 1];
      pending[send - 1] := pending[send - 1] + 1;
    else
      undefine input;
      input.valid := false;
    end;

    phase := 1 - phase;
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
  forall q: port_t do
    queue[q].count = queued_count(q)
  end;

-- The count of a store lags its bitmap by the cell in R2.
invariant "free map: count and first-free index agree with the bitmap"
  forall s: store_t do
    free_count[s] + ((r2.valid & store_of(r2.cell) = s) ? 1 : 0) = bitmap_count(s) &
    (free_count[s] > 0) = !isundefined(first_free[s]) &
    (free_count[s] > 0 -> free[first_free[s]])
  end;

invariant "write credit: credits owed match the crossbar's count"
  owed = crossbar_credits + (wr_credit ? 1 : 0) + (input.valid ? 1 : 0);

invariant "successor: names the head's next cell outside R1 and R2 of a pick"
  forall q: port_t do
    successor_holds(q)
  end;

invariant "order: each list holds its queue's cells in arrival order"
  forall q: port_t do
    list_in_order(q)
  end;

