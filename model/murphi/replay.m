-- ----------------------------------------------------------------------------
-- replay.m
-- Timestamp replay, plane readout and template writes
-- ----------------------------------------------------------------------------
--
-- Message-level model of desc_queue, the scheduler with its in-flight FIFO,
-- the readout engine and the template write buffer. The memory controller
-- and the host may do anything the protocol allows them.
--
-- Checked: issue follows the timestamp merge of each acquisition (the span
-- until every enabled channel has issued its last), each readout holds
-- exactly the segments issued into its plane since its rows were last
-- cleared and never both kinds, every beat is compared against the template
-- current at issue, ring slots and credits are never misused, and from every
-- state the block can be brought back to idle.
--
-- The host enables a channel only between acquisitions and disables one only
-- when nothing is queued for it. The controller pushes only to enabled
-- channels, and a channel's timestamps never fall within an acquisition.
--
-- The state space is split into three scenarios that share every rule.
-- ORDER varies timestamp and last on both channels and reads the full raster
-- after each segment. PLANES varies the quarter bit on channel 0 alone, with
-- every pair of counts from 0 to 2 and host readout commands. WRITES varies
-- the template on both channels, with host template writes and a full-raster
-- count of 2.
--
-- Left out: channels 2 and 3, quarter planes 1 to 3 (their rows form one
-- region of the full raster), timestamps other than 0 and 1, decimation,
-- tags, count writes during replay, the AHB crossing, resets, BIST, and any
-- mix of the three scenarios. A sample is reduced to the region of rows it
-- lands in, and the lanes, crossbar, merge buffers and bank ports to an
-- unordered bag of two beats.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  CHANNELS  : 2;
  DEPTH     : 2;
  TS_MAX    : 1;
  TEMPLATES : 2;
  FIFO_SIZE : 4;
  BEATS     : 2;
  PIPE_SIZE : 2;
  COUNT_MAX : 2;

type
  chan_t   : 0 .. CHANNELS - 1;
  slot_t   : 0 .. DEPTH - 1;
  credit_t : 0 .. DEPTH;
  ts_t     : 0 .. TS_MAX;
  tpl_t    : 0 .. TEMPLATES - 1;
  count_t  : 0 .. COUNT_MAX;
  fifo_t   : 0 .. FIFO_SIZE - 1;
  fill_t   : 0 .. FIFO_SIZE;
  pipe_t   : 0 .. PIPE_SIZE - 1;
  beat_t   : 0 .. BEATS;

  scenario_t : enum { ORDER, PLANES, WRITES };

  -- quarter plane 0 and the full raster
  plane_t  : enum { QUARTER, FULL };

  -- rows of quarter plane 0, rows of quarter planes 1 to 3
  region_t : enum { ROWS_Q, ROWS_REST };

  desc_t : record
    ts      : ts_t;
    last    : boolean;
    quarter : boolean;
    tpl     : tpl_t;
  end;

  head_t : record
    state : enum { EMPTY, LOADING, VALID };
    d     : desc_t;
  end;

  -- stale marks a template written or rows cleared after issue
  segment_t : record
    quarter   : boolean;
    tpl       : tpl_t;
    beats     : beat_t;
    staleTpl  : boolean;
    staleRows : array [region_t] of boolean;
  end;

  beat_rec_t : record
    quarter : boolean;
    tpl     : tpl_t;
    region  : region_t;
    stale   : boolean;
  end;

  rows_t : record
    used : boolean;
    kind : plane_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  scenario     : scenario_t;

  -- memory controller
  credit       : array [chan_t] of credit_t;
  pushedLast   : array [chan_t] of boolean;
  pushedTs     : array [chan_t] of ts_t;
  fetches      : fill_t;

  -- desc_queue
  ring         : array [chan_t] of array [slot_t] of desc_t;
  wptr         : array [chan_t] of slot_t;
  rptr         : array [chan_t] of slot_t;
  queued       : array [chan_t] of credit_t;

  -- scheduler
  enabled      : array [chan_t] of boolean;
  open         : array [chan_t] of boolean;
  head         : array [chan_t] of head_t;
  fifo         : array [fifo_t] of segment_t;
  fifoCount    : fill_t;
  lastQuarter  : boolean;

  -- lanes to bank ports
  pipe         : array [pipe_t] of beat_rec_t;
  pipeCount    : 0 .. PIPE_SIZE;

  -- planes and readout
  count        : array [plane_t] of count_t;
  issued       : array [plane_t] of count_t;
  command      : array [plane_t] of boolean;
  reading      : boolean;
  readPlane    : plane_t;
  rows         : array [region_t] of rows_t;

  -- templates
  writePending : boolean;
  writeTpl     : tpl_t;

  -- reference for the merge order
  done         : array [chan_t] of boolean;
  prevTs       : ts_t;
  prevChan     : chan_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function other(p : plane_t) : plane_t;
begin
  if p = QUARTER then return FULL; else return QUARTER; end;
end;

function planeOf(quarter : boolean) : plane_t;
begin
  if quarter then return QUARTER; else return FULL; end;
end;

function inPlane(r : region_t; p : plane_t) : boolean;
begin
  return p = FULL | r = ROWS_Q;
end;

function pipelineEmpty() : boolean;
begin
  return fifoCount = 0 & pipeCount = 0;
end;

function headsReady() : boolean;
var any : boolean;
begin
  any := false;
  for c : chan_t do
    if enabled[c] & open[c] then
      if head[c].state != VALID then return false; end;
      any := true;
    end;
  end;
  return any;
end;

-- smallest timestamp, ties to the lower channel
function pick() : chan_t;
var best : chan_t; found : boolean;
begin
  found := false;
  for c : chan_t do
    if enabled[c] & open[c] & head[c].state = VALID then
      if !found then
        best := c;
        found := true;
      elsif head[c].d.ts < head[best].d.ts then
        best := c;
      end;
    end;
  end;
  return best;
end;

function templateBusy(t : tpl_t) : boolean;
begin
  for i : fifo_t do
    if i < fifoCount then
      if fifo[i].tpl = t then return true; end;
    end;
  end;
  for i : pipe_t do
    if i < pipeCount then
      if pipe[i].tpl = t then return true; end;
    end;
  end;
  return false;
end;

function held(d : desc_t) : boolean;
begin
  if writePending then
    if writeTpl = d.tpl then return true; end;
  end;
  if !isundefined(lastQuarter) then
    if d.quarter != lastQuarter then
      return !pipelineEmpty() | issued[other(planeOf(d.quarter))] != 0;
    end;
  end;
  return false;
end;

-- a host readout waits while the other kind of plane holds segments
function commandReady() : boolean;
begin
  return exists p : plane_t do command[p] & issued[other(p)] = 0 end;
end;

function betweenAcquisitions() : boolean;
begin
  return forall c : chan_t do
    !enabled[c] | (pushedLast[c] & credit[c] = DEPTH)
  end;
end;

-- Every channel reopens in the same step as the last enabled one closes, so
-- neither an enable write nor a channel disabled while closed can leave a
-- channel closed into the next acquisition.
procedure reopenIfAllClosed();
begin
  if forall c : chan_t do !enabled[c] | !open[c] end then
    for c : chan_t do open[c] := true; end;
  end;
end;

procedure closeAcquisition();
begin
  if forall c : chan_t do !enabled[c] | done[c] end then
    for c : chan_t do done[c] := false; end;
    undefine prevTs;
    undefine prevChan;
  end;
end;

-- Each scenario varies only the descriptor fields that its rules act on.
function allowed(ts : ts_t; last : boolean; quarter : boolean; t : tpl_t) : boolean;
begin
  switch scenario
  case ORDER:     return !quarter & t = 0;
  case PLANES:    return ts = 0 & !last & t = 0;
  case WRITES:    return ts = 0 & !last & !quarter;
  end;
end;

-- ============================================================================
-- Memory controller
-- ============================================================================

ruleset c : chan_t; ts : ts_t; last : boolean; quarter : boolean; t : tpl_t do
  rule "push descriptor"
    enabled[c] & credit[c] > 0 & (pushedLast[c] | ts >= pushedTs[c]) &
    allowed(ts, last, quarter, t)
  ==>
  begin
    credit[c] := credit[c] - 1;
    pushedLast[c] := last;
    if last then undefine pushedTs[c]; else pushedTs[c] := ts; end;

    assert queued[c] < DEPTH & isundefined(ring[c][wptr[c]].ts)
      "ring slot overwritten before it was read";
    ring[c][wptr[c]].ts := ts;
    ring[c][wptr[c]].last := last;
    ring[c][wptr[c]].quarter := quarter;
    ring[c][wptr[c]].tpl := t;
    wptr[c] := (wptr[c] + 1) % DEPTH;
    queued[c] := queued[c] + 1;
  end;
end;

-- Quarter segments land in ROWS_Q only, so ROWS_REST is offered for
-- full-raster segments alone. A beat with no segment in flight is still
-- offered, to catch a FIFO that lost its entry.
ruleset r : region_t do
  rule "sample beat"
    fetches > 0 & pipeCount < PIPE_SIZE &
    (fifoCount = 0 | r = ROWS_Q | !fifo[0].quarter)
  ==>
  var s : segment_t;
  begin
    assert fifoCount > 0 "sample beat with no segment in flight";
    s := fifo[0];
    assert !s.staleTpl "segment compared against a template written after issue";

    pipe[pipeCount].quarter := s.quarter;
    pipe[pipeCount].tpl := s.tpl;
    pipe[pipeCount].region := r;
    pipe[pipeCount].stale := s.staleRows[r];
    pipeCount := pipeCount + 1;

    if s.beats + 1 = BEATS then
      for i : fifo_t do
        if i + 1 < fifoCount then fifo[i] := fifo[i + 1]; end;
      end;
      fifoCount := fifoCount - 1;
      undefine fifo[fifoCount];
      fetches := fetches - 1;
    else
      fifo[0].beats := s.beats + 1;
    end;
  end;
end;

-- ============================================================================
-- Descriptor SRAM
-- ============================================================================

ruleset c : chan_t do
  rule "read head from ring"
    head[c].state = EMPTY & queued[c] > 0
  ==>
  begin
    assert !isundefined(ring[c][rptr[c]].ts) "head read from an empty slot";
    head[c].d := ring[c][rptr[c]];
    head[c].state := LOADING;
    undefine ring[c][rptr[c]];
    rptr[c] := (rptr[c] + 1) % DEPTH;
    queued[c] := queued[c] - 1;
  end;

  rule "head valid"
    head[c].state = LOADING
  ==>
  begin
    head[c].state := VALID;
  end;
end;

-- ============================================================================
-- Scheduler
-- ============================================================================

rule "issue"
  !reading & !commandReady() & fifoCount < FIFO_SIZE & headsReady() &
  !held(head[pick()].d)
==>
var c : chan_t; d : desc_t; p : plane_t;
begin
  c := pick();
  d := head[c].d;
  p := planeOf(d.quarter);

  -- merge order
  assert !done[c] "channel issued past its last before the acquisition ended";
  if !isundefined(prevTs) then
    assert d.ts > prevTs | (d.ts = prevTs & c >= prevChan)
      "issue out of timestamp order";
  end;
  prevTs := d.ts;
  prevChan := c;

  -- fetch request returns the credit
  assert credit[c] < DEPTH "credit above ring depth";
  credit[c] := credit[c] + 1;
  fetches := fetches + 1;

  fifo[fifoCount].quarter := d.quarter;
  fifo[fifoCount].tpl := d.tpl;
  fifo[fifoCount].beats := 0;
  fifo[fifoCount].staleTpl := false;
  for r : region_t do fifo[fifoCount].staleRows[r] := false; end;
  fifoCount := fifoCount + 1;

  head[c].state := EMPTY;
  undefine head[c].d;
  lastQuarter := d.quarter;

  if d.last then
    open[c] := false;
    reopenIfAllClosed();
    done[c] := true;
    closeAcquisition();
  end;

  if issued[p] < COUNT_MAX then issued[p] := issued[p] + 1; end;
  if count[p] != 0 & issued[p] >= count[p] then
    reading := true;
    readPlane := p;
  end;
end;

ruleset p : plane_t do
  rule "serve readout command"
    !reading & command[p] & issued[other(p)] = 0
  ==>
  begin
    command[p] := false;
    reading := true;
    readPlane := p;
  end;
end;

-- ============================================================================
-- Rendering and readout
-- ============================================================================

ruleset i : pipe_t do
  rule "beat reaches its bins"
    i < pipeCount
  ==>
  var b : beat_rec_t;
  begin
    b := pipe[i];
    assert !b.stale "sample lands after its rows were read out";
    if rows[b.region].used then
      assert rows[b.region].kind = planeOf(b.quarter) "quarter and full segments share bins";
    end;
    rows[b.region].used := true;
    rows[b.region].kind := planeOf(b.quarter);

    for j : pipe_t do
      if j >= i & j + 1 < pipeCount then pipe[j] := pipe[j + 1]; end;
    end;
    pipeCount := pipeCount - 1;
    undefine pipe[pipeCount];
  end;
end;

rule "read and clear plane"
  reading & pipelineEmpty()
==>
begin
  for r : region_t do
    if inPlane(r, readPlane) then
      if rows[r].used then
        assert rows[r].kind = readPlane "readout mixes quarter and full segments";
      end;
      rows[r].used := false;
      undefine rows[r].kind;
      for i : fifo_t do
        if i < fifoCount then fifo[i].staleRows[r] := true; end;
      end;
      for i : pipe_t do
        if i < pipeCount then
          if pipe[i].region = r then pipe[i].stale := true; end;
        end;
      end;
    end;
  end;
  issued[readPlane] := 0;
  reading := false;
  undefine readPlane;
end;

-- ============================================================================
-- Host
-- ============================================================================

ruleset c : chan_t do
  rule "host disables channel"
    enabled[c] & credit[c] = DEPTH
  ==>
  begin
    enabled[c] := false;
    pushedLast[c] := true;
    undefine pushedTs[c];
    reopenIfAllClosed();
    done[c] := false;
    closeAcquisition();
  end;

  rule "host enables channel"
    !enabled[c] & betweenAcquisitions() & (scenario != PLANES | c = 0)
  ==>
  begin
    enabled[c] := true;
    done[c] := false;
  end;
end;

ruleset p : plane_t do
  rule "host readout command"
    scenario = PLANES & !command[p]
  ==>
  begin
    command[p] := true;
  end;
end;

ruleset t : tpl_t do
  rule "host template write"
    scenario = WRITES & !writePending
  ==>
  begin
    writePending := true;
    writeTpl := t;
  end;
end;

rule "template SRAM write"
  writePending & !templateBusy(writeTpl)
==>
begin
  for i : fifo_t do
    if i < fifoCount then
      if fifo[i].tpl = writeTpl then fifo[i].staleTpl := true; end;
    end;
  end;
  writePending := false;
  undefine writeTpl;
end;

-- ============================================================================
-- Reset
-- ============================================================================

ruleset s : scenario_t; countQuarter : count_t; countFull : count_t do
  startstate "reset"
  begin
    scenario := s;

    undefine pushedTs;
    undefine ring;
    undefine head;
    undefine fifo;
    undefine lastQuarter;
    undefine pipe;
    undefine readPlane;
    undefine rows;
    undefine writeTpl;
    undefine prevTs;
    undefine prevChan;

    for c : chan_t do
      credit[c] := DEPTH;
      pushedLast[c] := true;
      wptr[c] := 0;
      rptr[c] := 0;
      queued[c] := 0;
      enabled[c] := false;
      open[c] := true;
      head[c].state := EMPTY;
      done[c] := false;
    end;
    fetches := 0;
    fifoCount := 0;
    pipeCount := 0;

    switch scenario
    case ORDER:
      count[QUARTER] := 0;
      count[FULL] := 1;
    case PLANES:
      count[QUARTER] := countQuarter;
      count[FULL] := countFull;
    case WRITES:
      count[QUARTER] := 0;
      count[FULL] := 2;
    end;
    for p : plane_t do
      issued[p] := 0;
      command[p] := false;
    end;
    reading := false;
    for r : region_t do rows[r].used := false; end;
    writePending := false;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credit matches descriptors held"
  forall c : chan_t do
    credit[c] + queued[c]
      + (head[c].state = EMPTY ? 0 : 1)
      = DEPTH
  end;

invariant "controller and FIFO agree"
  fetches = fifoCount;

liveness "block can return to idle"
  (forall c : chan_t do credit[c] = DEPTH end) &
  pipelineEmpty() & !reading & !writePending &
  (forall p : plane_t do !command[p] & issued[p] = 0 end);
