-- ============================================================================
-- scatter_pipeline.m  Scatter read-modify-write pipeline with bypass table
-- ============================================================================

-- Build-time sizes
-- The Makefile rewrites these lines for each configuration it checks. SUM_AGE
-- is the first age at which an older sum can be selected, and is raised only
-- to show that the late-result check can fire.
const
  LANES         : 4;
  LATENCY       : 4;
  WRITE_AGE     : 7;
  TABLE_AGES    : 10;
  POINTER_STEP  : 4;
  SUM_AGE       : LATENCY + 1;

-- Fixed sizes
const
  BANKS         : 16;
  SLOTS         : 64;
  TILE          : 10;
  ORIGINS       : 5;
  VALUES        : 8;
  MIN_BANK_GAP  : 3;
  CYCLES        : (SLOTS + LANES - 1) / LANES;
  SAMPLE_AGE    : LATENCY - 2;
  LAND_AGE      : WRITE_AGE + SAMPLE_AGE;
  PIPE_AGES     : WRITE_AGE + LATENCY;

type
  lane_t        : 0..LANES - 1;
  age_t         : 0..PIPE_AGES;
  bank_t        : 0..BANKS - 1;
  cell_t        : 0..TILE * TILE - 1;
  value_t       : 0..VALUES - 1;
  origin_t      : 0..ORIGINS - 1;
  cycle_t       : 0..CYCLES - 1;

  operation_t : record
    valid       : boolean;
    cell        : cell_t;
    expect      : value_t;
    data        : value_t;
    sum         : value_t;
  end;

var
  pointer       : bank_t;
  busy          : boolean;
  origin        : origin_t;
  cycle         : cycle_t;
  first_bank    : bank_t;
  stage         : array [age_t] of array [lane_t] of operation_t;
  macro         : array [cell_t] of value_t;

-- ----------------------------------------------------------------------------
-- Footprint geometry
-- ----------------------------------------------------------------------------

-- Origins (0,0), (1,0), (0,1), (1,1) and (4,4)
function origin_u(o : origin_t) : 0..4;
begin
  switch o
    case 1, 3 : return 1;
    case 4    : return 4;
    else        return 0;
  end;
end;

function origin_v(o : origin_t) : 0..4;
begin
  switch o
    case 2, 3 : return 1;
    case 4    : return 4;
    else        return 0;
  end;
end;

function bank_of(c : cell_t) : bank_t;
begin
  return (c / TILE % 4) * 4 + c % TILE % 4;
end;

-- Footprint cell of a slot, or -1 when it lies outside the tile
-- The cells of one bank are taken in raster order, v outer and u inner.
function slot_cell(o : origin_t; start : bank_t; slot : 0..SLOTS - 1) : -1..TILE * TILE - 1;
var
  bank : bank_t;
  round : 0..3;
  u : 0..15;
  v : 0..15;
begin
  bank := (start + slot) % BANKS;
  round := slot / BANKS;
  u := origin_u(o) + (bank % 4 - origin_u(o) + 8) % 4 + 4 * (round % 2);
  v := origin_v(o) + (bank / 4 - origin_v(o) + 8) % 4 + 4 * (round / 2);
  if u >= TILE | v >= TILE then
    return -1;
  end;
  return v * TILE + u;
end;

-- ----------------------------------------------------------------------------
-- In-flight table
-- ----------------------------------------------------------------------------

function in_flight(c : cell_t) : boolean;
begin
  for a : age_t do
    for k : lane_t do
      if stage[a][k].valid & stage[a][k].cell = c then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Bypass select for the operation in lane k at its add stage
-- Returns the add source, from the youngest older match or the macro data.
function add_source(k : lane_t) : value_t;
var
  c : cell_t;
begin
  c := stage[LATENCY][k].cell;

  -- same cycle, lower lanes
  for j : lane_t do
    if j < k & stage[LATENCY][j].valid & stage[LATENCY][j].cell = c then
      error "late-result stall: older sum not yet computed";
    end;
  end;

  -- older cycles, youngest first
  for a := LATENCY + 1 to TABLE_AGES do
    for j := LANES - 1 to 0 by -1 do
      if stage[a][j].valid & stage[a][j].cell = c then
        if isundefined(stage[a][j].sum) | a < SUM_AGE then
          error "late-result stall: older sum not yet computed";
        end;
        cover "add takes the bypass" true;
        return stage[a][j].sum;
      end;
    end;
  end;

  return stage[LATENCY][k].data;
end;

-- Serial count of one more operation on cell c
-- Values are held relative to the cell's serial count, so an issue lowers
-- every value held for the cell by one. A settled cell then reads zero, and
-- states that differ only in history merge.
procedure count_issue(c : cell_t);
begin
  macro[c] := (macro[c] + VALUES - 1) % VALUES;
  for a : age_t do
    for k : lane_t do
      if stage[a][k].valid & stage[a][k].cell = c then
        if !isundefined(stage[a][k].expect) then
          stage[a][k].expect := (stage[a][k].expect + VALUES - 1) % VALUES;
        end;
        if !isundefined(stage[a][k].data) then
          stage[a][k].data := (stage[a][k].data + VALUES - 1) % VALUES;
        end;
        if !isundefined(stage[a][k].sum) then
          stage[a][k].sum := (stage[a][k].sum + VALUES - 1) % VALUES;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

ruleset start : 0..BANKS / POINTER_STEP - 1 do
  startstate "reset"
    pointer := start * POINTER_STEP;
    busy := false;
    undefine origin;
    undefine cycle;
    undefine first_bank;
    for a : age_t do
      for k : lane_t do
        undefine stage[a][k];
        stage[a][k].valid := false;
      end;
    end;
    for c : cell_t do
      macro[c] := 0;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- next = ORIGINS leaves the unit idle or busy with its current visibility.
ruleset next : 0..ORIGINS do
  rule "clock"
    next = ORIGINS | !busy
  ==>
  var
    sums : array [lane_t] of value_t;
    source : value_t;
    slot : 0..SLOTS + LANES;
    cell : -1..TILE * TILE - 1;
  begin
    -- add stage
    for k : lane_t do
      undefine sums[k];
      if stage[LATENCY][k].valid then
        source := add_source(k);
        assert source = stage[LATENCY][k].expect "add source differs from serial order";
        sums[k] := (source + 1) % VALUES;
      end;
    end;
    for k : lane_t do
      if stage[LATENCY][k].valid then
        stage[LATENCY][k].sum := sums[k];
        undefine stage[LATENCY][k].expect;
        undefine stage[LATENCY][k].data;
      end;
    end;

    -- age every entry
    for a := PIPE_AGES to 1 by -1 do
      stage[a] := stage[a - 1];
    end;
    for k : lane_t do
      undefine stage[0][k];
      stage[0][k].valid := false;
    end;
    pointer := (pointer + LANES) % BANKS;

    -- macro edge, reads sample before writes land
    for k : lane_t do
      if stage[SAMPLE_AGE][k].valid then
        for j : lane_t do
          if stage[LAND_AGE][j].valid then
            assert bank_of(stage[LAND_AGE][j].cell) != bank_of(stage[SAMPLE_AGE][k].cell) "bank read and written on one edge";
          end;
        end;
        stage[SAMPLE_AGE][k].data := macro[stage[SAMPLE_AGE][k].cell];
      end;
    end;
    for k : lane_t do
      if stage[WRITE_AGE][k].valid then
        assert bank_of(stage[WRITE_AGE][k].cell) = (pointer + 2 * LANES + k) % BANKS "write lane misses the read bank";
        assert !isundefined(stage[WRITE_AGE][k].sum) "write request without a sum";
      end;
      if stage[LAND_AGE][k].valid then
        macro[stage[LAND_AGE][k].cell] := stage[LAND_AGE][k].sum;
      end;
    end;

    -- retire entries past the table and the write path
    for a := TABLE_AGES + 1 to PIPE_AGES do
      if a > LAND_AGE then
        for k : lane_t do
          if stage[a][k].valid then
            cell := stage[a][k].cell;
            undefine stage[a][k];
            stage[a][k].valid := false;
            if !in_flight(cell) then
              assert macro[cell] = 0 "settled cell lost an accumulation";
            end;
          end;
        end;
      end;
    end;

    -- start a visibility
    if next < ORIGINS then
      busy := true;
      origin := next;
      cycle := 0;
      first_bank := (pointer + LANES) % BANKS;
    end;

    -- issue this cycle's slots
    if busy then
      for k : lane_t do
        slot := cycle * LANES + k;
        if slot < SLOTS then
          cell := slot_cell(origin, first_bank, slot);
          cover "slot outside the tile skipped" cell < 0;
          if cell >= 0 then
            assert bank_of(cell) = (pointer + LANES + k) % BANKS "read lane misses its bank";
            for a := 1 to MIN_BANK_GAP - 1 do
              for j : lane_t do
                if stage[a][j].valid then
                  assert bank_of(stage[a][j].cell) != bank_of(cell) "bank read twice within three cycles";
                end;
              end;
            end;
            stage[0][k].valid := true;
            stage[0][k].cell := cell;
            stage[0][k].expect := 0;
            count_issue(cell);
          end;
        end;
      end;
      if cycle = CYCLES - 1 then
        busy := false;
        undefine origin;
        undefine cycle;
        undefine first_bank;
      else
        cycle := cycle + 1;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "sizes fit the pipeline"
  LANES * (WRITE_AGE + 1) % BANKS = 0 & WRITE_AGE > LATENCY
  & TABLE_AGES > LATENCY & TABLE_AGES <= PIPE_AGES & 3 * LANES <= BANKS;

invariant "drained engine holds every accumulation"
  (forall a : age_t do forall k : lane_t do !stage[a][k].valid end end)
  ->
  (forall c : cell_t do macro[c] = 0 end);
