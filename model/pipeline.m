-- Lugano-MIG lookup pipeline model: page P (lines 0 and 1) and an unmapped line 2, cycle by cycle
-- Left out to stay under five minutes: writes to P, the write buffer cap, data, resets, a second
-- slot, and overlapped service of two trackers.

const
  TRACKERS : 2;
  STREAM_MAX : 1;

  -- 0 is the design, 1 to 8 each break one rule (listed in the README)
  BROKEN : 0;

type
  address_t : 0..2;
  line_t : 0..1;
  stage_t : 0..4;
  arrived_t : 0..2;

  -- cam_hit and dir_hit come from D1, bit from D3 with the bypass, mark and tracked are D3 copies
  request_t : record
    valid : boolean;
    write : boolean;
    address : address_t;
    lag : boolean;
    cam_hit : boolean;
    dir_hit : boolean;
    bit : boolean;
    mark : boolean;
    tracked : boolean;
  end;

  tracker_state_t : enum { TRK_IDLE, TRK_FETCH, TRK_LANDED, TRK_SERVED };

  tracker_t : record
    state : tracker_state_t;
    migrating : boolean;
    stream : boolean;
  end;

  command_t : enum { CMD_IDLE, CMD_PROMOTE, CMD_UNMAP };
  serve_t : enum { SERVE_IDLE, SERVE_LAND, SERVE_WALK, SERVE_NEAR, SERVE_BIT };
  mover_t : enum { MOVER_IDLE, MOVER_LOAD, MOVER_STREAM };
  route_t : enum { ROUTE_STALL, ROUTE_NEAR, ROUTE_PARK, ROUTE_FETCH, ROUTE_FAR };
  page_state_t : enum { PAGE_UNMAPPED, PAGE_MIGRATING, PAGE_RESIDENT };

var
  stage : array [stage_t] of request_t;

  -- command unit
  command : command_t;
  hold_late : boolean;

  -- tables
  mapped : boolean;
  cam : boolean;
  arrived : arrived_t;
  bitmap : array [line_t] of boolean;
  tracker : array [address_t] of tracker_t;

  -- tracker service
  serve : serve_t;
  serve_address : address_t;
  write_prev : boolean;
  write_prev_line : line_t;

  -- mover stream
  mover : mover_t;
  queued : boolean;
  vector : array [line_t] of boolean;

  -- host stopped sending, every delay ends and landings come in order
  draining : boolean;

  -- reference state of page P in the current migration
  page : page_state_t;
  copied : array [line_t] of boolean;
  fetched : array [line_t] of boolean;


function open_trackers() : 0..3;
var n : 0..3;
begin
  n := 0;
  for a : address_t do
    if tracker[a].state != TRK_IDLE then
      n := n + 1;
    end;
  end;
  return n;
end;

function stream_trackers() : 0..3;
var n : 0..3;
begin
  n := 0;
  for a : address_t do
    if tracker[a].state != TRK_IDLE then
      if tracker[a].stream then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function plain_read_open() : boolean;
begin
  for a : address_t do
    if tracker[a].state != TRK_IDLE then
      if !tracker[a].migrating then
        return true;
      end;
    end;
  end;
  return false;
end;

function empty_pipeline() : boolean;
begin
  return forall s : stage_t do !stage[s].valid end;
end;

function first_fetch() : 0..3;
begin
  for a : address_t do
    if tracker[a].state = TRK_FETCH then
      return a + 1;
    end;
  end;
  return 0;
end;

function drained() : boolean;
begin
  return empty_pipeline()
         & command = CMD_IDLE
         & serve = SERVE_IDLE
         & mover = MOVER_IDLE
         & page != PAGE_MIGRATING
         & forall a : address_t do tracker[a].state = TRK_IDLE end;
end;

procedure clear_stage(s : stage_t);
begin
  undefine stage[s];
  stage[s].valid := false;
end;

procedure close_tracker(a : address_t);
begin
  undefine tracker[a];
  tracker[a].state := TRK_IDLE;
end;


startstate
begin
  for s : stage_t do
    clear_stage(s);
  end;
  command := CMD_IDLE;
  undefine hold_late;
  if BROKEN = 4 then
    hold_late := false;
  end;

  -- the slot word is left over from an earlier migration
  mapped := false;
  cam := false;
  arrived := 0;
  for l : line_t do
    bitmap[l] := true;
    copied[l] := false;
    fetched[l] := false;
  end;
  for a : address_t do
    close_tracker(a);
  end;

  serve := SERVE_IDLE;
  undefine serve_address;
  undefine write_prev;
  undefine write_prev_line;

  mover := MOVER_IDLE;
  queued := false;
  undefine vector;

  page := PAGE_UNMAPPED;
  draining := false;
end;


-- One core cycle. message: 0 idle, 1 to 3 MemRd of address message-1, 4 MemWr of address 2,
-- 5 PROMOTE P, 6 UNMAP P. landing: 0 none, else the landing event of address landing-1.
-- delay: the parked walk takes another cycle, or the near port is busy.
-- busy: the mover is still streaming an earlier page and starts P later.
-- A write to page P takes the same route as a read except on a miss, which line 2 covers.

ruleset message : 0..6; landing : 0..3; delay : boolean; busy : boolean do
rule "cycle"
  (landing = 0 | tracker[landing - 1].state = TRK_FETCH)
  & (!delay | serve = SERVE_WALK | serve = SERVE_NEAR)
  & (!busy | (mover = MOVER_IDLE & queued))
  & (message < 5 | command = CMD_IDLE)
  & (!draining | (message = 0 & !delay & !busy & landing = first_fetch()))
==>
var
  bit_write : boolean;
  bit_line : line_t;
  tracker_read : boolean;
  read_address : address_t;
  request : request_t;
  a : address_t;
  bit_view : boolean;
  mark_view : boolean;
  open_view : boolean;
  serving_now : boolean;
  route : route_t;
  leave : boolean;
  move : array [stage_t] of boolean;
  free : boolean;
  lookup_hold : boolean;
  accept : boolean;
  execute : boolean;
  demand_open : boolean;
  demand_slot : boolean;
  demand_line : line_t;
  command_before : command_t;
  release : boolean;
  release_line : line_t;
  stream_open : boolean;
  stream_line : line_t;
  word : array [line_t] of boolean;
begin
  command_before := command;

  -- bitmap write and tracker read of this cycle
  bit_write := serve = SERVE_BIT;
  if bit_write then
    bit_line := serve_address;
  end;
  tracker_read := false;
  if serve = SERVE_IDLE then
    for x : address_t do
      if !tracker_read & tracker[x].state = TRK_LANDED then
        tracker_read := true;
        read_address := x;
      end;
    end;
  end;
  for l : line_t do
    word[l] := bitmap[l];
  end;

  -- D4 route
  route := ROUTE_STALL;
  demand_open := false;
  demand_slot := false;
  if stage[4].valid then
    request := stage[4];
    a := request.address;
    serving_now := tracker_read & read_address = a & BROKEN != 5;
    if BROKEN = 1 then
      mark_view := request.mark;
      open_view := request.tracked;
    else
      mark_view := tracker[a].state = TRK_SERVED | serving_now;
      open_view := tracker[a].state != TRK_IDLE;
    end;
    bit_view := false;
    if a != 2 then
      bit_view := request.bit | (bit_write & bit_line = a & BROKEN != 2);
    end;

    if request.cam_hit then
      if bit_view then
        route := ROUTE_NEAR;
      elsif mark_view then
        route := ROUTE_STALL;
      elsif open_view then
        route := ROUTE_PARK;
      elsif open_trackers() < TRACKERS then
        route := ROUTE_FETCH;
      end;
    elsif request.dir_hit then
      route := ROUTE_NEAR;
    elsif request.write then
      if !open_view then
        route := ROUTE_FAR;
      end;
    else
      if mark_view then
        route := ROUTE_STALL;
      elsif open_view then
        route := ROUTE_PARK;
      elsif open_trackers() < TRACKERS then
        route := ROUTE_FETCH;
      end;
    end;

    -- checks on the route taken
    if route != ROUTE_STALL then
      assert !request.lag "request sees the tables of another command than its arrival order gives";
    end;
    switch route
    case ROUTE_NEAR:
      assert a != 2 & page != PAGE_UNMAPPED "near access to an unmapped page";
      assert page = PAGE_RESIDENT | copied[a] "near access to a line not yet copied";
    case ROUTE_PARK:
      assert tracker[a].state = TRK_FETCH | tracker[a].state = TRK_LANDED "parks on a closed or served tracker";
      assert !(tracker_read & read_address = a) "parks on the tracker read in this cycle";
      assert tracker[a].migrating = request.cam_hit "parks on a tracker of the other kind";
    case ROUTE_FETCH:
      assert tracker[a].state = TRK_IDLE "second tracker for a line";
      if request.cam_hit then
        assert page = PAGE_MIGRATING "demand fetch for a page that is not migrating";
        assert !fetched[a] "line fetched twice in one migration";
      else
        assert a = 2 | page = PAGE_UNMAPPED "plain read of a mapped page";
      end;
      demand_open := true;
    case ROUTE_FAR:
      assert a = 2 | page = PAGE_UNMAPPED "far write to a mapped page";
    else
    end;
  end;
  leave := route != ROUTE_STALL;

  -- stage moves
  move[4] := false;
  free := !stage[4].valid | leave;
  for s := 3 to 0 by -1 do
    move[s] := stage[s].valid & free;
    free := !stage[s].valid | move[s];
  end;

  -- M2S: a lookup enters D0, a command goes to the command unit
  if BROKEN = 4 then
    lookup_hold := hold_late;
  else
    lookup_hold := command != CMD_IDLE;
  end;
  accept := false;
  if message >= 1 & message <= 4 then
    accept := free & !lookup_hold;
  end;

  execute := command != CMD_IDLE
             & (empty_pipeline() | BROKEN = 3)
             & (command = CMD_UNMAP | !plain_read_open());

  -- mover stream open, one tracker open per cycle and D4 first
  stream_open := false;
  if mover = MOVER_STREAM & !demand_open & open_trackers() < TRACKERS & stream_trackers() < STREAM_MAX then
    for l : line_t do
      if !stream_open & !vector[l] then
        stream_open := true;
        stream_line := l;
      end;
    end;
  end;

  release := false;
  if bit_write then
    release := true;
    release_line := bit_line;
  end;


  -- next state from here on

  -- D4 effects
  if demand_open then
    tracker[a].state := TRK_FETCH;
    tracker[a].migrating := request.cam_hit;
    tracker[a].stream := false;
    if request.cam_hit then
      fetched[a] := true;
      demand_slot := true;
      demand_line := a;
    end;
  end;

  -- stages, D4 first
  if move[3] then
    stage[4] := stage[3];
    if stage[4].address != 2 then
      if BROKEN != 2 & bit_write then
        stage[4].bit := stage[4].bit | bit_line = stage[4].address;
      end;
      if BROKEN = 7 & write_prev then
        stage[4].bit := stage[4].bit | write_prev_line = stage[4].address;
      end;
    end;
    if BROKEN = 1 then
      stage[4].mark := tracker[stage[4].address].state = TRK_SERVED
                       | (tracker_read & read_address = stage[4].address);
      stage[4].tracked := tracker[stage[4].address].state != TRK_IDLE;
    end;
  elsif leave then
    clear_stage(4);
  else
    if stage[4].valid then
      if stage[4].address != 2 & BROKEN != 2 & bit_write then
        stage[4].bit := stage[4].bit | bit_line = stage[4].address;
      end;
      if BROKEN = 1 then
        stage[4].mark := tracker[stage[4].address].state = TRK_SERVED
                         | (tracker_read & read_address = stage[4].address);
        stage[4].tracked := tracker[stage[4].address].state != TRK_IDLE;
      end;
    end;
  end;

  -- The read misses a bitmap write landing on the same edge, so D2 compares against that write
  -- and D3 keeps ORing in writes while it waits behind a D4 stall.
  if move[2] then
    stage[3] := stage[2];
    if stage[3].address != 2 then
      stage[3].bit := word[stage[3].address];
      if BROKEN != 2 & BROKEN != 7 & bit_write then
        stage[3].bit := stage[3].bit | bit_line = stage[3].address;
      end;
    end;
  elsif move[3] then
    clear_stage(3);
  elsif stage[3].valid & stage[3].address != 2 & BROKEN != 2 & bit_write then
    stage[3].bit := stage[3].bit | bit_line = stage[3].address;
  end;

  if move[1] then
    stage[2] := stage[1];
  elsif move[2] then
    clear_stage(2);
  end;

  if move[0] then
    stage[1] := stage[0];
    stage[1].cam_hit := stage[0].address != 2 & cam;
    stage[1].dir_hit := stage[0].address != 2 & mapped;
  elsif move[1] then
    clear_stage(1);
  end;

  if accept then
    clear_stage(0);
    stage[0].valid := true;
    stage[0].write := message = 4;
    if message = 4 then
      stage[0].address := 2;
    else
      stage[0].address := message - 1;
    end;
    stage[0].lag := command != CMD_IDLE;
  elsif move[0] then
    clear_stage(0);
  end;

  -- tracker service
  switch serve
  case SERVE_IDLE:
    if tracker_read then
      tracker[read_address].state := TRK_SERVED;
      serve := SERVE_LAND;
      serve_address := read_address;
    end;
  case SERVE_LAND:
    serve := SERVE_WALK;
  case SERVE_WALK:
    if !delay then
      if tracker[serve_address].migrating then
        serve := SERVE_NEAR;
      else
        close_tracker(serve_address);
        serve := SERVE_IDLE;
        undefine serve_address;
      end;
    end;
  case SERVE_NEAR:
    if !delay then
      assert page = PAGE_MIGRATING "near write of a landing for a page that is not migrating";
      assert !bitmap[serve_address] "second landing over an arrived line";
      copied[serve_address] := true;
      serve := SERVE_BIT;
    end;
  case SERVE_BIT:
    assert !bitmap[bit_line] "arrival bit set twice";
    bitmap[bit_line] := true;
    close_tracker(bit_line);
    arrived := arrived + 1;
    serve := SERVE_IDLE;
    undefine serve_address;
    if arrived = 2 then
      cam := false;
      page := PAGE_RESIDENT;
      queued := false;
      if mover = MOVER_STREAM then
        assert vector[0] & vector[1] "page complete while the mover still streams it";
      end;
      mover := MOVER_IDLE;
      undefine vector;
      for l : line_t do
        copied[l] := false;
        fetched[l] := false;
      end;
    end;
  end;

  if BROKEN = 7 then
    write_prev := bit_write;
    if bit_write then
      write_prev_line := bit_line;
    else
      undefine write_prev_line;
    end;
  end;

  -- landing event
  if landing != 0 then
    tracker[landing - 1].state := TRK_LANDED;
  end;

  -- mover
  switch mover
  case MOVER_IDLE:
    if queued & cam & !busy then
      queued := false;
      mover := MOVER_LOAD;
    end;
  case MOVER_LOAD:
    -- the word read shares the bitmap read port with D2
    if !stage[2].valid then
      for l : line_t do
        vector[l] := word[l]
                     | (tracker[l].state != TRK_IDLE & tracker[l].migrating & BROKEN != 6)
                     | (demand_slot & demand_line = l)
                     | (release & release_line = l);
      end;
      mover := MOVER_STREAM;
    end;
  case MOVER_STREAM:
    if demand_slot then
      vector[demand_line] := true;
    end;
    if release then
      vector[release_line] := true;
    end;
    if stream_open then
      assert tracker[stream_line].state = TRK_IDLE "second tracker for a line";
      assert !fetched[stream_line] "line fetched twice in one migration";
      fetched[stream_line] := true;
      tracker[stream_line].state := TRK_FETCH;
      tracker[stream_line].migrating := true;
      tracker[stream_line].stream := true;
      vector[stream_line] := true;
    end;
    if vector[0] & vector[1] then
      mover := MOVER_IDLE;
      undefine vector;
    end;
  end;

  -- commands
  if execute then
    if command = CMD_PROMOTE then
      if !cam & !mapped then
        mapped := true;
        cam := true;
        arrived := 0;
        for l : line_t do
          if BROKEN != 8 then
            bitmap[l] := false;
          end;
          copied[l] := false;
          fetched[l] := false;
        end;
        queued := true;
        page := PAGE_MIGRATING;
      end;
    else
      if !cam & mapped then
        mapped := false;
        page := PAGE_UNMAPPED;
      end;
    end;
    command := CMD_IDLE;
    for s : stage_t do
      if stage[s].valid then
        stage[s].lag := !stage[s].lag;
      end;
    end;
  end;
  if message = 5 then
    command := CMD_PROMOTE;
  elsif message = 6 then
    command := CMD_UNMAP;
  end;
  if BROKEN = 4 then
    hold_late := command_before != CMD_IDLE;
  end;
end;
end;


-- Deadlock check: once the host stops, every request, fetch and migration must finish.
-- A state that stops changing before that is reported as a deadlock.

rule "host stops"
  !draining
==>
begin
  draining := true;
end;

rule "host resumes"
  draining & drained()
==>
begin
  draining := false;
end;


invariant "one tracker per line and kind matches the page"
  forall a : address_t do
    tracker[a].state != TRK_IDLE -> (tracker[a].migrating = (a != 2 & page = PAGE_MIGRATING))
  end;

invariant "CAM entry only for a migrating page"
  cam = (page = PAGE_MIGRATING) & (mapped = (page != PAGE_UNMAPPED));
