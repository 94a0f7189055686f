-- ----------------------------------------------------------------------------
-- rx_lane_map.m  Lane map, relock and alignment messages
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LANES      : 3;   -- physical lanes, equal to the logical lane count
  DEPTH      : 2;   -- logical FIFO depth in blocks
  PERIOD     : 4;   -- marker spacing in blocks, marker included
  ROWS       : 8;   -- row numbers wrap at two marker periods
  MISS_LIMIT : 2;   -- mismatched markers in a row that lose marker lock

  -- 0: as planned
  -- 1: a flush empties the logical FIFO but spares the lane's block in flight
  MUTANT     : 0;

type
  phys_t  : scalarset(LANES);
  logic_t : scalarset(LANES);
  row_t   : 0..ROWS-1;
  count_t : 0..DEPTH;
  slot_t  : 0..DEPTH-1;
  miss_t  : 0..MISS_LIMIT-1;

  am_t : enum { am_search, am_candidate, am_locked };

  lane_state_t : record
    block_lock : boolean;
    am         : am_t;
    code       : logic_t;  -- candidate or locked number
    miss       : miss_t;   -- only while locked
  end;

  flight_t : record
    valid : boolean;
    tag   : logic_t;
    row   : row_t;
  end;

  fifo_t : record
    count : count_t;
    row   : array [slot_t] of row_t;
  end;

var
  pma_row : row_t;                        -- row the PMA is delivering
  taken   : array [phys_t] of boolean;    -- lane has received this row
  wire    : array [phys_t] of logic_t;    -- transmit lane carried by each physical lane
  lane    : array [phys_t] of lane_state_t;
  flight  : array [phys_t] of flight_t;
  fifo    : array [logic_t] of fifo_t;
  aligned : boolean;
  expect  : row_t;                        -- next row the read side delivers
  quiet   : boolean;                      -- no more faults from the line

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function is_marker(r : row_t) : boolean;
begin
  return r % PERIOD = 0;
end;

function next_row(r : row_t) : row_t;
begin
  return (r + 1) % ROWS;
end;

function wire_is_permutation() : boolean;
begin
  for p : phys_t do
    for q : phys_t do
      if p != q & wire[p] = wire[q] then
        return false;
      end;
    end;
  end;
  return true;
end;

function map_complete() : boolean;
begin
  for p : phys_t do
    if lane[p].am != am_locked then
      return false;
    end;
  end;
  for p : phys_t do
    for q : phys_t do
      if p != q & lane[p].code = lane[q].code then
        return false;
      end;
    end;
  end;
  return true;
end;

function map_error() : boolean;
begin
  for p : phys_t do
    for q : phys_t do
      if p != q & lane[p].am = am_locked & lane[q].am = am_locked & lane[p].code = lane[q].code then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_flight(p : phys_t);
begin
  flight[p].valid := false;
  undefine flight[p].tag;
  undefine flight[p].row;
end;

procedure clear_fifo(n : logic_t);
begin
  fifo[n].count := 0;
  undefine fifo[n].row;
end;

procedure pop_fifo(n : logic_t);
begin
  for s : slot_t do
    if s + 1 < fifo[n].count then
      fifo[n].row[s] := fifo[n].row[s + 1];
    end;
  end;
  fifo[n].count := fifo[n].count - 1;
  undefine fifo[n].row[fifo[n].count];
end;

procedure leave_alignment();
begin
  aligned := false;
  undefine expect;
end;

-- Loss of marker lock: flush the lane's block in flight and its logical FIFO
procedure lose_lock(p : phys_t);
var
  n : logic_t;
begin
  assert lane[p].am = am_locked "loss of lock on a lane that holds none";
  n := lane[p].code;
  lane[p].am := am_search;
  undefine lane[p].code;
  undefine lane[p].miss;
  if MUTANT != 1 then
    clear_flight(p);
  end;
  clear_fifo(n);
  leave_alignment();
end;

procedure pass_on(p : phys_t; r : row_t);
begin
  assert !flight[p].valid "block passed on over a block in flight";
  flight[p].valid := true;
  flight[p].tag := lane[p].code;
  flight[p].row := r;
end;

procedure overflow();
begin
  for n : logic_t do
    clear_fifo(n);
  end;
  for p : phys_t do
    clear_flight(p);
  end;
  leave_alignment();
end;

-- ----------------------------------------------------------------------------
-- Line and lane front end
-- ----------------------------------------------------------------------------

-- Zero skew at the PMA: every lane takes row r before any lane takes row r+1.
ruleset p : phys_t do
  rule "receive block"
    !taken[p] & !flight[p].valid
  ==>
  var
    r    : row_t;
    code : logic_t;
    done : boolean;
  begin
    r := pma_row;
    code := wire[p];
    taken[p] := true;
    done := true;
    for q : phys_t do
      if !taken[q] then
        done := false;
      end;
    end;
    if done then
      pma_row := next_row(pma_row);
      for q : phys_t do
        taken[q] := false;
      end;
    end;

    if lane[p].block_lock then
      switch lane[p].am
      case am_search:
        if is_marker(r) then
          lane[p].am := am_candidate;
          lane[p].code := code;
        end;

      case am_candidate:
        if is_marker(r) then
          if code = lane[p].code then
            lane[p].am := am_locked;
            lane[p].miss := 0;
            pass_on(p, r);
          else
            lane[p].code := code;
          end;
        end;

      case am_locked:
        if !is_marker(r) then
          pass_on(p, r);
        elsif code = lane[p].code then
          lane[p].miss := 0;
          pass_on(p, r);
        elsif lane[p].miss + 1 = MISS_LIMIT then
          lose_lock(p);
        else
          lane[p].miss := lane[p].miss + 1;
          pass_on(p, r);
        end;
      end;
    else
      if lane[p].am != am_search then
        error "marker state without block lock";
      end;
    end;
  end;
end;

ruleset p : phys_t do
  rule "lose block lock"
    !quiet & lane[p].block_lock
  ==>
  begin
    lane[p].block_lock := false;
    switch lane[p].am
    case am_locked:
      lose_lock(p);
    case am_candidate:
      lane[p].am := am_search;
      undefine lane[p].code;
    case am_search:
    end;
  end;
end;

ruleset p : phys_t do
  rule "gain block lock"
    !lane[p].block_lock
  ==>
  begin
    lane[p].block_lock := true;
  end;
end;

-- The line may carry any transmit lane on any physical lane, duplicates too.
ruleset p : phys_t; c : logic_t do
  rule "rewire lane"
    !quiet & wire[p] != c
  ==>
  begin
    wire[p] := c;
  end;
end;

rule "line settles"
  !quiet & wire_is_permutation()
==>
begin
  quiet := true;
end;

-- ----------------------------------------------------------------------------
-- Crossbar and deskew store
-- ----------------------------------------------------------------------------

ruleset p : phys_t do
  rule "land block"
    flight[p].valid
  ==>
  var
    n : logic_t;
  begin
    n := flight[p].tag;

    -- Ownership: the lane still holds the number the block was tagged with.
    if lane[p].am != am_locked then
      error "block lands after its lane lost marker lock";
    elsif lane[p].code != n then
      error "block lands under a number its lane no longer holds";
    end;

    -- Out of alignment a full FIFO drops its head, a marker still waiting for
    -- the other lanes, and that is not an overflow.
    if fifo[n].count = DEPTH & aligned then
      overflow();
    else
      if fifo[n].count = DEPTH then
        pop_fifo(n);
      end;
      fifo[n].row[fifo[n].count] := flight[p].row;
      fifo[n].count := fifo[n].count + 1;
      clear_flight(p);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Read side
-- ----------------------------------------------------------------------------

-- While the map is incomplete markers go too, so no FIFO fills up behind a
-- marker while a lane is down.
ruleset n : logic_t do
  rule "discard head"
    !aligned & fifo[n].count > 0 & (!is_marker(fifo[n].row[0]) | !map_complete())
  ==>
  begin
    pop_fifo(n);
  end;
end;

rule "align"
  !aligned
  & map_complete()
  & forall n : logic_t do fifo[n].count > 0 & is_marker(fifo[n].row[0]) end
==>
var
  r : row_t;
begin
  for n : logic_t do
    r := fifo[n].row[0];
    for m : logic_t do
      assert fifo[n].row[0] = fifo[m].row[0] "alignment on markers of different periods";
    end;
  end;
  for n : logic_t do
    pop_fifo(n);
  end;
  aligned := true;
  expect := next_row(r);
end;

rule "read row"
  aligned
  & forall n : logic_t do fifo[n].count > 0 end
==>
var
  markers : 0..LANES;
begin
  markers := 0;
  for n : logic_t do
    if is_marker(fifo[n].row[0]) then
      markers := markers + 1;
    end;
  end;

  if markers != 0 & markers != LANES then
    error "row with markers on some lanes while aligned";
  end;

  -- Data and order: every lane delivers the row that is due
  for n : logic_t do
    assert fifo[n].row[0] = expect "row delivered out of order or out of alignment";
  end;
  for n : logic_t do
    pop_fifo(n);
  end;
  expect := next_row(expect);
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- Every lane starts on one transmit lane, and rewiring reaches every other map.
ruleset start_wire : logic_t do
  startstate "start"
  begin
    pma_row := 0;
    for p : phys_t do
      taken[p] := false;
      wire[p] := start_wire;
      lane[p].block_lock := false;
      lane[p].am := am_search;
      undefine lane[p].code;
      undefine lane[p].miss;
      clear_flight(p);
    end;
    for n : logic_t do
      clear_fifo(n);
    end;
    aligned := false;
    undefine expect;
    quiet := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "aligned only with a complete lane map"
  aligned -> map_complete();

invariant "map error holds the PHY out of alignment"
  map_error() -> !aligned;

invariant "block in flight only from a locked lane"
  forall p : phys_t do
    flight[p].valid -> (lane[p].am = am_locked & lane[p].block_lock)
  end;

-- Once the line stops faulting and carries every transmit lane once, the PHY
-- can always return to alignment.
liveness "returns to alignment"
  aligned | !quiet;
