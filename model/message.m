-- Lugano-MIG message model: two pages of two lines, host traffic, commands, mover and landings
-- Left out to stay under five minutes: resets, tier latency, byte enables, error codes 3 and 4,
-- and more than two outstanding requests.

const
  PAGES : 2;
  LINES : 2;
  SLOTS : 2;
  WAYS : 2;
  TAGS : 2;
  TRACKERS : 2;
  STREAM_MAX : 1;
  WBUF_CAP : 1;

  -- 0 is the design, 1 to 6 each break one rule (listed in the README)
  BROKEN : 0;

type
  page_t : scalarset(PAGES);
  line_t : scalarset(LINES);
  slot_t : scalarset(SLOTS);
  way_t : scalarset(WAYS);
  tag_t : scalarset(TAGS);
  value_t : boolean;
  position_t : 0..TAGS-1;
  depth_t : 0..TAGS;
  arrived_t : 0..LINES;
  fetch_t : 0..2;

  request_state_t : enum { REQ_FREE, REQ_HEAD, REQ_PARKED, REQ_FAR_WRITE };

  -- value is the write data, or for a read the data it must return
  request_t : record
    state : request_state_t;
    write : boolean;
    page : page_t;
    line : line_t;
    value : value_t;
    older : array [tag_t] of boolean;
  end;

  head_t : enum { HEAD_EMPTY, HEAD_REQUEST, HEAD_PROMOTE, HEAD_UNMAP };

  tracker_state_t : enum { TRK_IDLE, TRK_FETCH, TRK_LANDED, TRK_SERVED, TRK_WRITTEN };

  tracker_t : record
    state : tracker_state_t;
    migrating : boolean;
    stream : boolean;
    data : value_t;
    parked : array [position_t] of tag_t;
    depth : depth_t;
  end;

  slot_entry_t : record
    active : boolean;
    page : page_t;
    arrived : arrived_t;
  end;

  way_entry_t : record
    valid : boolean;
    page : page_t;
  end;

var
  -- memories; near frame p belongs to page p and is undefined until a line is copied
  far : array [page_t] of array [line_t] of value_t;
  near : array [page_t] of array [line_t] of value_t;

  -- host view in arrival order
  expect : array [page_t] of array [line_t] of value_t;

  request : array [tag_t] of request_t;
  head : head_t;
  head_tag : tag_t;
  head_page : page_t;

  tracker : array [page_t] of array [line_t] of tracker_t;
  slot : array [slot_t] of slot_entry_t;
  bitmap : array [slot_t] of array [line_t] of boolean;
  way : array [way_t] of way_entry_t;
  wbuf_used : 0..WBUF_CAP;

  -- mover
  queued : array [slot_t] of boolean;
  mover_busy : boolean;
  mover_slot : slot_t;
  vector : array [line_t] of boolean;

  -- far reads per line in the current migration
  fetches : array [page_t] of array [line_t] of fetch_t;


-- table lookups

function cam_count(p : page_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slot[s].active then
      if slot[s].page = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function cam_slot(p : page_t) : slot_t;
begin
  for s : slot_t do
    if slot[s].active then
      if slot[s].page = p then
        return s;
      end;
    end;
  end;
  error "no slot for page";
end;

function way_count(p : page_t) : 0..WAYS;
var n : 0..WAYS;
begin
  n := 0;
  for w : way_t do
    if way[w].valid then
      if way[w].page = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function open_trackers() : 0..PAGES*LINES;
var n : 0..PAGES*LINES;
begin
  n := 0;
  for p : page_t do
    for l : line_t do
      if tracker[p][l].state != TRK_IDLE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function stream_trackers() : 0..PAGES*LINES;
var n : 0..PAGES*LINES;
begin
  n := 0;
  for p : page_t do
    for l : line_t do
      if tracker[p][l].state != TRK_IDLE then
        if tracker[p][l].stream then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function plain_read_open() : boolean;
begin
  for p : page_t do
    for l : line_t do
      if tracker[p][l].state != TRK_IDLE then
        if !tracker[p][l].migrating then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function buffered_writes() : 0..TAGS;
var n : 0..TAGS;
begin
  n := 0;
  for t : tag_t do
    if request[t].state = REQ_PARKED | request[t].state = REQ_FAR_WRITE then
      if request[t].write then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;


-- responses

procedure release(t : tag_t);
begin
  for u : tag_t do
    if request[u].state != REQ_FREE then
      if !request[u].write then
        request[u].older[t] := false;
      end;
    end;
  end;
  undefine request[t];
  request[t].state := REQ_FREE;
end;

procedure return_read(t : tag_t; data : value_t);
begin
  assert data = request[t].value "read returns stale data";
  release(t);
end;

procedure return_parked_read(t : tag_t; data : value_t);
begin
  for u : tag_t do
    assert !request[t].older[u] "parked reads out of order";
  end;
  return_read(t, data);
end;

procedure near_access(t : tag_t);
begin
  alias r : request[t] do
    if r.write then
      near[r.page][r.line] := r.value;
      release(t);
    else
      return_read(t, near[r.page][r.line]);
    end;
  end;
  head := HEAD_EMPTY;
  undefine head_tag;
end;


-- trackers

procedure open_tracker(p : page_t; l : line_t; migrating : boolean; stream : boolean);
begin
  assert tracker[p][l].state = TRK_IDLE "second tracker for a line";
  if migrating then
    assert fetches[p][l] = 0 "line fetched twice in one migration";
    fetches[p][l] := fetches[p][l] + 1;
  end;
  tracker[p][l].state := TRK_FETCH;
  tracker[p][l].migrating := migrating;
  tracker[p][l].stream := stream;
  tracker[p][l].data := far[p][l];
  tracker[p][l].depth := 0;
end;

procedure park(t : tag_t);
begin
  alias r : request[t]; k : tracker[r.page][r.line] do
    k.parked[k.depth] := t;
    k.depth := k.depth + 1;
    r.state := REQ_PARKED;
    if r.write then
      wbuf_used := wbuf_used + 1;
    end;
  end;
  head := HEAD_EMPTY;
  undefine head_tag;
end;

procedure close_tracker(p : page_t; l : line_t);
begin
  undefine tracker[p][l];
  tracker[p][l].state := TRK_IDLE;
end;


startstate
begin
  for p : page_t do
    for l : line_t do
      far[p][l] := false;
      undefine near[p][l];
      expect[p][l] := false;
      close_tracker(p, l);
      fetches[p][l] := 0;
    end;
  end;

  for t : tag_t do
    undefine request[t];
    request[t].state := REQ_FREE;
  end;
  head := HEAD_EMPTY;
  undefine head_tag;
  undefine head_page;

  for s : slot_t do
    undefine slot[s];
    slot[s].active := false;
    queued[s] := false;
    for l : line_t do
      bitmap[s][l] := true;
    end;
  end;
  for w : way_t do
    undefine way[w];
    way[w].valid := false;
  end;
  wbuf_used := 0;

  mover_busy := false;
  undefine mover_slot;
  undefine vector;
end;


-- host messages

ruleset t : tag_t; p : page_t; l : line_t do

  rule "host read"
    head = HEAD_EMPTY & request[t].state = REQ_FREE
  ==>
  begin
    request[t].state := REQ_HEAD;
    request[t].write := false;
    request[t].page := p;
    request[t].line := l;
    request[t].value := expect[p][l];
    for u : tag_t do
      request[t].older[u] := false;
      if request[u].state != REQ_FREE & u != t then
        if !request[u].write & request[u].page = p & request[u].line = l then
          request[t].older[u] := true;
        end;
      end;
    end;
    head := HEAD_REQUEST;
    head_tag := t;
  end;

  -- every write changes the line, so a lost write always shows
  rule "host write"
    head = HEAD_EMPTY & request[t].state = REQ_FREE
  ==>
  begin
    request[t].state := REQ_HEAD;
    request[t].write := true;
    request[t].page := p;
    request[t].line := l;
    request[t].value := !expect[p][l];
    expect[p][l] := !expect[p][l];
    head := HEAD_REQUEST;
    head_tag := t;
  end;

end;

ruleset p : page_t do

  rule "host promote"
    head = HEAD_EMPTY
  ==>
  begin
    head := HEAD_PROMOTE;
    head_page := p;
  end;

  rule "host unmap"
    head = HEAD_EMPTY
  ==>
  begin
    head := HEAD_UNMAP;
    head_page := p;
  end;

end;


-- lookup, one request at a time in arrival order; a stall leaves the head in place

rule "lookup"
  head = HEAD_REQUEST
==>
var
  t : tag_t;
  p : page_t;
  l : line_t;
  s : slot_t;
  room : boolean;
begin
  t := head_tag;
  p := request[t].page;
  l := request[t].line;
  room := !request[t].write | wbuf_used < WBUF_CAP;
  assert request[t].state = REQ_HEAD "lookup of a request not at the head";
  assert way_count(p) <= 1 "two translations for a page";
  assert cam_count(p) <= 1 "two slots for a page";

  if cam_count(p) = 1 then
    s := cam_slot(p);
    if bitmap[s][l] then
      near_access(t);
    else
      switch tracker[p][l].state
      case TRK_SERVED, TRK_WRITTEN:
        -- landed mark
      case TRK_FETCH, TRK_LANDED:
        assert tracker[p][l].migrating "plain tracker on a migrating page";
        if room then
          park(t);
        end;
      case TRK_IDLE:
        if room & open_trackers() < TRACKERS then
          open_tracker(p, l, true, false);
          if mover_busy then
            if mover_slot = s then
              vector[l] := true;
            end;
          end;
          park(t);
        end;
      end;
    end;

  elsif way_count(p) = 1 then
    near_access(t);

  elsif request[t].write then
    if tracker[p][l].state != TRK_IDLE & BROKEN != 1 then
      -- far write waits for the open tracker to close
    elsif room then
      far[p][l] := request[t].value;
      request[t].state := REQ_FAR_WRITE;
      wbuf_used := wbuf_used + 1;
      head := HEAD_EMPTY;
      undefine head_tag;
    end;

  else
    switch tracker[p][l].state
    case TRK_IDLE:
      if open_trackers() < TRACKERS then
        open_tracker(p, l, false, false);
        park(t);
      end;
    case TRK_FETCH, TRK_LANDED:
      assert !tracker[p][l].migrating "migrating tracker on an unmapped page";
      park(t);
    else
      error "plain tracker left open after its walk";
    end;
  end;
end;


-- commands, taken when every earlier lookup is done

function promote_refused(p : page_t) : boolean;
begin
  -- error order 5, 6, 4, 3
  return cam_count(p) > 0
       | (way_count(p) > 0 & BROKEN != 3)
       | forall w : way_t do way[w].valid end
       | forall s : slot_t do slot[s].active end;
end;

rule "promote refused"
  head = HEAD_PROMOTE & (!plain_read_open() | BROKEN = 5) & promote_refused(head_page)
==>
begin
  head := HEAD_EMPTY;
  undefine head_page;
end;

ruleset s : slot_t; w : way_t do
  rule "promote"
    head = HEAD_PROMOTE & (!plain_read_open() | BROKEN = 5) & !promote_refused(head_page)
    & !slot[s].active & !way[w].valid
  ==>
  var
    p : page_t;
  begin
    p := head_page;
    if BROKEN != 4 then
      for l : line_t do
        bitmap[s][l] := false;
      end;
    end;
    slot[s].active := true;
    slot[s].page := p;
    slot[s].arrived := 0;
    way[w].valid := true;
    way[w].page := p;
    for l : line_t do
      fetches[p][l] := 0;
    end;
    queued[s] := true;
    head := HEAD_EMPTY;
    undefine head_page;
  end;
end;

-- The page has been copied back to the far tier before UNMAP, because the engine copies nothing.
rule "unmap"
  head = HEAD_UNMAP
==>
var
  p : page_t;
begin
  p := head_page;
  if cam_count(p) = 0 & way_count(p) > 0 then
    for w : way_t do
      if way[w].valid then
        if way[w].page = p then
          undefine way[w];
          way[w].valid := false;
        end;
      end;
    end;
    for l : line_t do
      far[p][l] := expect[p][l];
      undefine near[p][l];
    end;
  end;
  head := HEAD_EMPTY;
  undefine head_page;
end;


-- far tier

ruleset t : tag_t do
  rule "far write accepted"
    request[t].state = REQ_FAR_WRITE
  ==>
  begin
    assert request[t].write "write-accepted event for a read";
    wbuf_used := wbuf_used - 1;
    release(t);
  end;
end;

ruleset p : page_t; l : line_t do

  rule "landing"
    tracker[p][l].state = TRK_FETCH
  ==>
  begin
    tracker[p][l].state := TRK_LANDED;
  end;


  -- tracker read and parked walk

  rule "serve"
    tracker[p][l].state = TRK_LANDED
  ==>
  var
    t : tag_t;
  begin
    alias k : tracker[p][l] do
      if k.migrating then
        assert cam_count(p) = 1 "landing for a page that is not migrating";
        assert !bitmap[cam_slot(p)][l] "landing for an arrived line";
      end;
      for i : position_t do
        if i < k.depth then
          t := k.parked[i];
          assert request[t].state = REQ_PARKED "walk reached a request that is not parked";
          if request[t].write then
            k.data := request[t].value;
            wbuf_used := wbuf_used - 1;
            release(t);
          else
            return_parked_read(t, k.data);
          end;
        end;
      end;
      undefine k.parked;
      k.depth := 0;
    end;
    if tracker[p][l].migrating then
      tracker[p][l].state := TRK_SERVED;
    else
      close_tracker(p, l);
    end;
  end;

  rule "near write"
    tracker[p][l].state = TRK_SERVED
  ==>
  begin
    assert cam_count(p) = 1 "near write for a page that is not migrating";
    assert !bitmap[cam_slot(p)][l] "second landing over an arrived line";
    near[p][l] := tracker[p][l].data;
    tracker[p][l].state := TRK_WRITTEN;
  end;

  rule "arrival bit set"
    tracker[p][l].state = TRK_WRITTEN
  ==>
  var
    s : slot_t;
  begin
    s := cam_slot(p);
    assert !bitmap[s][l] "arrival bit set twice";
    bitmap[s][l] := true;
    close_tracker(p, l);
    undefine far[p][l];
    if mover_busy then
      if mover_slot = s then
        vector[l] := true;
      end;
    end;

    slot[s].arrived := slot[s].arrived + 1;
    if slot[s].arrived = LINES then
      for x : line_t do
        assert bitmap[s][x] "completion with a line missing";
        fetches[p][x] := 0;
      end;
      if mover_busy then
        if mover_slot = s then
          mover_busy := false;
          undefine mover_slot;
          undefine vector;
        end;
      end;
      queued[s] := false;
      undefine slot[s];
      slot[s].active := false;
    end;
  end;

end;


-- mover

ruleset s : slot_t do
  rule "mover start"
    !mover_busy & queued[s]
  ==>
  var
    p : page_t;
  begin
    assert slot[s].active "queued slot is free";
    p := slot[s].page;
    queued[s] := false;
    mover_busy := true;
    mover_slot := s;
    for l : line_t do
      vector[l] := (bitmap[s][l] & BROKEN != 2) | (tracker[p][l].state != TRK_IDLE & BROKEN != 6);
    end;
  end;
end;

ruleset l : line_t do
  rule "mover stream"
    mover_busy
    & !vector[l]
    & stream_trackers() < STREAM_MAX
    & open_trackers() < TRACKERS
  ==>
  begin
    open_tracker(slot[mover_slot].page, l, true, true);
    vector[l] := true;
  end;
end;

rule "mover page done"
  mover_busy & forall l : line_t do vector[l] end
==>
begin
  mover_busy := false;
  undefine mover_slot;
  undefine vector;
end;


-- ownership and tables

invariant "one translation per page"
  forall p : page_t do way_count(p) <= 1 & cam_count(p) <= 1 end;

invariant "migrating page is mapped"
  forall s : slot_t do slot[s].active -> way_count(slot[s].page) = 1 end;

invariant "tracker belongs to the page state"
  forall p : page_t do forall l : line_t do
    tracker[p][l].state != TRK_IDLE -> (tracker[p][l].migrating = (cam_count(p) = 1))
  end end;

invariant "write buffer count"
  wbuf_used = buffered_writes();

-- every request completes and every migration ends
liveness "drains"
  head = HEAD_EMPTY
  & !mover_busy
  & forall t : tag_t do request[t].state = REQ_FREE end
  & forall p : page_t do forall l : line_t do tracker[p][l].state = TRK_IDLE end end
  & forall s : slot_t do !slot[s].active end;
