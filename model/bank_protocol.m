-- ============================================================================
-- bank_protocol.m  Bank requests, responses and the tile transfer fence
-- ============================================================================

-- Build-time switches
-- The Makefile clears one of these to show that the checks catch the fault.
const
  FENCE_WAITS_FOR_WRITES : true;
  READY_DROPS_ON_REQUEST : true;
  SCATTER_BYPASS         : true;
  UNLOAD_HOLDS_SAME_EDGE : true;

-- Sizes
-- Three banks with one lane per unit are the smallest rotation in which
-- gather, scatter read and scatter write each own a different bank.
const
  BANKS         : 3;
  VISIBILITIES  : 3;
  LATENCY       : 4;
  SAMPLE_STAGE  : LATENCY - 2;
  WRITE_AGE     : 5;
  LAND_AGE      : WRITE_AGE + SAMPLE_STAGE;
  TABLE_AGES    : WRITE_AGE + LATENCY - 1;
  QUEUE_DEPTH   : 2;
  VALUES        : 8;
  LOADED_VALUE  : 4;
  SEQUENCE      : 8;

type
  bank_t        : 0..BANKS - 1;
  stage_t       : 0..LATENCY;
  vis_t         : 0..VISIBILITIES - 1;
  origin_t      : 0..1;
  slot_t        : 0..BANKS - 1;
  age_t         : 0..TABLE_AGES;
  value_t       : 0..VALUES - 1;
  sequence_t    : 0..SEQUENCE - 1;

  kind_t : enum {
    GATHER_READ, SCATTER_READ, SCATTER_WRITE, LOAD_WRITE, UNLOAD_READ,
    GATHER_DATA, SCATTER_DATA, UNLOAD_DATA
  };

  message_t : record
    valid       : boolean;
    kind        : kind_t;
    vis         : vis_t;
    sequence    : sequence_t;
    data        : value_t;
  end;

  -- Where a visibility is, from the host to its last landed write
  place_t : enum {
    UNSENT, OFFERED, INPUT, GATHERING, GATHERED, SUBTRACT, QUEUED,
    SCATTERING, WRITING, DONE
  };

  operation_t : record
    valid       : boolean;
    vis         : vis_t;
    cell        : bank_t;
    expect      : value_t;
    data        : value_t;
    sum         : value_t;
  end;

  transfer_t : enum { IDLE, UNLOADING, LOADING };

  -- Requester sequence counters, reset whenever nothing is outstanding
  order_t : record
    issued      : sequence_t;
    returned    : sequence_t;
  end;

var
  pointer       : bank_t;
  path          : array [bank_t] of array [stage_t] of message_t;
  residual      : array [bank_t] of value_t;

  place         : array [vis_t] of place_t;
  origin        : array [vis_t] of origin_t;
  gather_out    : array [vis_t] of 0..BANKS;
  gather_slot   : slot_t;
  scatter_slot  : slot_t;
  table         : array [age_t] of operation_t;

  unload_pending : boolean;
  load_pending  : boolean;
  unload_sent   : boolean;
  load_sent     : boolean;
  transfer      : transfer_t;
  transfer_out  : array [bank_t] of boolean;

  gather_order  : order_t;
  scatter_order : order_t;

  -- reference values for the data checks
  serial        : array [bank_t] of value_t;
  promised      : array [bank_t] of value_t;
  unload_expect : array [bank_t] of value_t;

-- ----------------------------------------------------------------------------
-- Geometry and state queries
-- ----------------------------------------------------------------------------

-- Footprint cell in bank b, where cell 3 lies outside the tile
-- A footprint is the three cells from its origin, one in each bank.
function bank_cell(o : origin_t; b : bank_t) : 0..BANKS;
begin
  return o + (b - o + BANKS) % BANKS;
end;

function count_at(p : place_t) : 0..VISIBILITIES;
var
  n : 0..VISIBILITIES;
begin
  n := 0;
  for v : vis_t do
    if place[v] = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_at(p : place_t) : vis_t;
begin
  for v : vis_t do
    if place[v] = p then
      return v;
    end;
  end;
  error "no visibility at the expected place";
end;

function writes_in_flight(v : vis_t) : boolean;
begin
  for a : age_t do
    if table[a].valid & table[a].vis = v & a < LAND_AGE then
      return true;
    end;
  end;
  return false;
end;

function drained() : boolean;
begin
  for v : vis_t do
    switch place[v]
      case UNSENT, OFFERED, DONE :
      case WRITING :
        if FENCE_WAITS_FOR_WRITES then
          return false;
        end;
      else
        return false;
    end;
  end;
  return true;
end;

function vis_in_ready() : boolean;
begin
  if READY_DROPS_ON_REQUEST then
    return !unload_pending & !load_pending & transfer = IDLE & count_at(INPUT) = 0;
  else
    return transfer = IDLE & count_at(INPUT) = 0;
  end;
end;

function gather_free() : boolean;
begin
  return isundefined(gather_slot);
end;

function scatter_free() : boolean;
begin
  return isundefined(scatter_slot);
end;

function queue_credit() : boolean;
begin
  return count_at(GATHERED) + count_at(SUBTRACT) + count_at(QUEUED) < QUEUE_DEPTH;
end;

function unit_message(m : message_t) : boolean;
begin
  return m.valid & m.kind != LOAD_WRITE & m.kind != UNLOAD_READ & m.kind != UNLOAD_DATA;
end;

function tile_message(m : message_t) : boolean;
begin
  return m.valid & !unit_message(m);
end;

-- ----------------------------------------------------------------------------
-- Bank requests
-- ----------------------------------------------------------------------------

-- One request enters a bank on an edge, and a transfer never shares a bank
-- path with gather or scatter traffic.
procedure request(b : bank_t; m : message_t);
begin
  if path[b][0].valid then
    error "two owners of a bank on one edge";
  end;
  for e : stage_t do
    if tile_message(m) & unit_message(path[b][e]) then
      error "tile request while unit traffic is in the bank";
    end;
    if unit_message(m) & tile_message(path[b][e]) then
      error "unit request while a transfer owns the bank";
    end;
  end;
  path[b][0] := m;
end;

function unit_request(k : kind_t; v : vis_t; s : sequence_t) : message_t;
var
  m : message_t;
begin
  undefine m;
  m.valid := true;
  m.kind := k;
  m.vis := v;
  m.sequence := s;
  return m;
end;

function tile_request(k : kind_t) : message_t;
var
  m : message_t;
begin
  undefine m;
  m.valid := true;
  m.kind := k;
  return m;
end;

procedure issue_order(var o : order_t);
begin
  o.issued := (o.issued + 1) % SEQUENCE;
end;

procedure return_order(var o : order_t; s : sequence_t);
begin
  if o.issued = o.returned then
    error "response with no request";
  end;
  if s != o.returned then
    error "response out of request order";
  end;
  o.returned := (o.returned + 1) % SEQUENCE;
  if o.returned = o.issued then
    o.issued := 0;
    o.returned := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
  pointer := 0;
  for b : bank_t do
    for e : stage_t do
      undefine path[b][e];
      path[b][e].valid := false;
    end;
    residual[b] := 0;
    serial[b] := 0;
    promised[b] := 0;
    undefine unload_expect[b];
    transfer_out[b] := false;
  end;
  for v : vis_t do
    place[v] := UNSENT;
    undefine origin[v];
    gather_out[v] := 0;
  end;
  undefine gather_slot;
  undefine scatter_slot;
  for a : age_t do
    undefine table[a];
    table[a].valid := false;
  end;
  unload_pending := false;
  load_pending := false;
  unload_sent := false;
  load_sent := false;
  transfer := IDLE;
  gather_order.issued := 0;
  gather_order.returned := 0;
  scatter_order.issued := 0;
  scatter_order.returned := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- offer: 0 holds, 1 and 2 present the next visibility with origin 0 or 1
-- unload, load: the host requests a transfer on this edge
-- gather_go, scatter_go: a unit with work starts it now rather than idling
ruleset offer : 0..2; unload : boolean; load : boolean;
        gather_go : boolean; scatter_go : boolean do
  rule "edge"
    (offer = 0 | (count_at(OFFERED) = 0 & count_at(UNSENT) > 0))
    & (!unload | !unload_sent)
    & (!load | !load_sent)
    & (!gather_go | (gather_free() & count_at(INPUT) > 0 & queue_credit()))
    & (!scatter_go | (scatter_free() & count_at(QUEUED) > 0))
  ==>
  var
    ready : boolean;
    is_drained : boolean;
    m : message_t;
    v : vis_t;
    source : value_t;
    found : boolean;
    cell : 0..BANKS;
    before : array [bank_t] of value_t;
  begin
    ready := vis_in_ready();
    is_drained := drained();

    -- scatter add for the operation at the lane data stage
    if table[LATENCY].valid then
      found := false;
      for a := LATENCY + 1 to TABLE_AGES do
        if SCATTER_BYPASS & !found & table[a].valid & table[a].cell = table[LATENCY].cell then
          if isundefined(table[a].sum) then
            error "late-result stall: older sum not yet computed";
          end;
          source := table[a].sum;
          found := true;
          cover "scatter add takes the bypass" true;
        end;
      end;
      if !found then
        source := table[LATENCY].data;
      end;
      assert source = table[LATENCY].expect "scatter read missed an earlier write";
      table[LATENCY].sum := (source + 1) % VALUES;
      undefine table[LATENCY].expect;
      undefine table[LATENCY].data;
    end;

    -- bank paths advance, the macro acts at its sampling stage
    pointer := (pointer + 1) % BANKS;
    for b : bank_t do
      for e := LATENCY to 1 by -1 do
        path[b][e] := path[b][e - 1];
      end;
      undefine path[b][0];
      path[b][0].valid := false;

      m := path[b][SAMPLE_STAGE];
      if m.valid then
        switch m.kind
          case GATHER_READ :
            path[b][SAMPLE_STAGE].kind := GATHER_DATA;
          case SCATTER_READ :
            path[b][SAMPLE_STAGE].kind := SCATTER_DATA;
            path[b][SAMPLE_STAGE].data := residual[b];
          case UNLOAD_READ :
            path[b][SAMPLE_STAGE].kind := UNLOAD_DATA;
            path[b][SAMPLE_STAGE].data := residual[b];
          case SCATTER_WRITE :
            residual[b] := m.data;
            undefine path[b][SAMPLE_STAGE];
            path[b][SAMPLE_STAGE].valid := false;
          case LOAD_WRITE :
            if transfer != LOADING | !transfer_out[b] then
              error "tile write with no load running";
            end;
            cover "load replaces scatter writes" residual[b] != 0 & residual[b] != LOADED_VALUE;
            residual[b] := m.data;
            transfer_out[b] := false;
            undefine path[b][SAMPLE_STAGE];
            path[b][SAMPLE_STAGE].valid := false;
          else
            error "response kind at the macro";
        end;
      end;
    end;

    -- responses reach the lane data registers
    for b : bank_t do
      m := path[b][LATENCY];
      if m.valid then
        switch m.kind
          case GATHER_DATA :
            if place[m.vis] != GATHERING & place[m.vis] != GATHERED | gather_out[m.vis] = 0 then
              error "gather data with no request";
            end;
            return_order(gather_order, m.sequence);
            gather_out[m.vis] := gather_out[m.vis] - 1;
          case SCATTER_DATA :
            -- the scatter operation one edge younger than LATENCY is the owner
            if !table[LATENCY - 1].valid | table[LATENCY - 1].vis != m.vis | table[LATENCY - 1].cell != b then
              error "scatter data with no request";
            end;
            return_order(scatter_order, m.sequence);
            table[LATENCY - 1].data := m.data;
          case UNLOAD_DATA :
            if transfer != UNLOADING | !transfer_out[b] then
              error "unload data with no request";
            end;
            assert m.data = unload_expect[b] "unloaded tile differs from the accepted visibilities";
            cover "unload after a load holds later scatter writes" m.data > LOADED_VALUE;
            transfer_out[b] := false;
          else
            error "request reached the lane data register";
        end;
        undefine path[b][LATENCY];
        path[b][LATENCY].valid := false;
      end;
    end;

    -- scatter table ages, the write request leaves at WRITE_AGE
    for a := TABLE_AGES to 1 by -1 do
      table[a] := table[a - 1];
    end;
    undefine table[0];
    table[0].valid := false;
    if table[WRITE_AGE].valid then
      if table[WRITE_AGE].cell != (pointer + 2) % BANKS then
        error "scatter write outside its bank slot";
      end;
      m := unit_request(SCATTER_WRITE, table[WRITE_AGE].vis, 0);
      m.data := table[WRITE_AGE].sum;
      request(table[WRITE_AGE].cell, m);
    end;

    -- subtract feeds the scatter queue, gather completion feeds subtract
    for w : vis_t do
      if place[w] = SUBTRACT then
        place[w] := QUEUED;
      end;
    end;
    for w : vis_t do
      if place[w] = GATHERED & gather_out[w] = 0 then
        place[w] := SUBTRACT;
      end;
    end;

    -- visibilities whose last write landed are done
    for w : vis_t do
      if place[w] = WRITING & !writes_in_flight(w) then
        place[w] := DONE;
      end;
    end;

    -- gather issue
    if gather_go then
      v := first_at(INPUT);
      place[v] := GATHERING;
      gather_slot := 0;
    end;
    if !gather_free() then
      v := first_at(GATHERING);
      cell := bank_cell(origin[v], pointer);
      if cell < BANKS then
        request(cell, unit_request(GATHER_READ, v, gather_order.issued));
        issue_order(gather_order);
        gather_out[v] := gather_out[v] + 1;
      end;
      if gather_slot = BANKS - 1 then
        place[v] := GATHERED;
        undefine gather_slot;
      else
        gather_slot := gather_slot + 1;
      end;
    end;

    -- scatter issue
    if scatter_go then
      v := first_at(QUEUED);
      place[v] := SCATTERING;
      scatter_slot := 0;
    end;
    if !scatter_free() then
      v := first_at(SCATTERING);
      cell := bank_cell(origin[v], (pointer + 1) % BANKS);
      if cell < BANKS then
        request(cell, unit_request(SCATTER_READ, v, scatter_order.issued));
        issue_order(scatter_order);
        table[0].valid := true;
        table[0].vis := v;
        table[0].cell := cell;
        table[0].expect := serial[cell];
        serial[cell] := (serial[cell] + 1) % VALUES;
      end;
      if scatter_slot = BANKS - 1 then
        place[v] := WRITING;
        undefine scatter_slot;
      else
        scatter_slot := scatter_slot + 1;
      end;
    end;

    -- transfer completion
    if transfer = UNLOADING & forall b : bank_t do !transfer_out[b] end then
      transfer := IDLE;
      for b : bank_t do
        undefine unload_expect[b];
      end;
    end;
    if transfer = LOADING & forall b : bank_t do !transfer_out[b] end then
      transfer := IDLE;
    end;

    -- transfer start, unload ahead of load
    if transfer = IDLE & is_drained & (unload_pending | load_pending) then
      if unload_pending then
        unload_pending := false;
        transfer := UNLOADING;
        for b : bank_t do
          request(b, tile_request(UNLOAD_READ));
          transfer_out[b] := true;
        end;
      else
        load_pending := false;
        transfer := LOADING;
        for b : bank_t do
          m := tile_request(LOAD_WRITE);
          m.data := LOADED_VALUE;
          request(b, m);
          transfer_out[b] := true;
          serial[b] := LOADED_VALUE;
          promised[b] := LOADED_VALUE;
        end;
      end;
    end;

    -- input handshake
    before := promised;
    if count_at(OFFERED) > 0 & ready then
      v := first_at(OFFERED);
      if unload_pending | load_pending | transfer != IDLE then
        error "visibility accepted while a transfer is pending or running";
      end;
      place[v] := INPUT;
      cover "visibility accepted on the edge of a transfer request" unload | load;
      for b : bank_t do
        cell := bank_cell(origin[v], b);
        if cell < BANKS then
          promised[cell] := (promised[cell] + 1) % VALUES;
        end;
      end;
    end;
    if offer > 0 then
      v := first_at(UNSENT);
      place[v] := OFFERED;
      origin[v] := offer - 1;
    end;

    -- transfer requests
    if unload then
      unload_sent := true;
      unload_pending := true;
      for b : bank_t do
        if UNLOAD_HOLDS_SAME_EDGE then
          unload_expect[b] := promised[b];
        else
          unload_expect[b] := before[b];
        end;
      end;
    end;
    if load then
      load_sent := true;
      load_pending := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one visibility per unit"
  count_at(GATHERING) <= 1 & count_at(SCATTERING) <= 1 & count_at(INPUT) <= 1;

invariant "scatter queue within its depth"
  count_at(GATHERED) + count_at(SUBTRACT) + count_at(QUEUED) <= QUEUE_DEPTH;

invariant "no unit traffic while a transfer runs"
  transfer != IDLE ->
  forall b : bank_t do forall e : stage_t do !unit_message(path[b][e]) end end;

invariant "transfer only while drained"
  transfer != IDLE -> drained();

cover "unload and load pending together"
  unload_pending & load_pending;

cover "all work done after both transfers"
  unload_sent & load_sent & transfer = IDLE
  & forall v : vis_t do place[v] = DONE end;

liveness "a pending transfer starts"
  !unload_pending & !load_pending;

liveness "a transfer completes"
  transfer = IDLE;

liveness "accepted visibilities complete"
  forall v : vis_t do place[v] = UNSENT | place[v] = OFFERED | place[v] = DONE end;
