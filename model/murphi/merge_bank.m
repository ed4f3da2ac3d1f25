-- ----------------------------------------------------------------------------
-- merge_bank.m
-- Merge buffer and bank port, cycle by cycle
-- ----------------------------------------------------------------------------
--
-- One bank from the crossbar register to the bank SRAM write, one rule a
-- clock cycle. The lanes may offer any beat in any cycle they are not frozen.
--
-- Checked: the SRAM bins always equal the saturated count of every hit
-- accepted so far once the hits still in flight are added, and the flags are
-- their OR; an entry takes no merge once its drain is sent; no merge buffer
-- overflows; the bank port never reads and writes in one cycle, so every
-- drain reads its word after the write of any earlier drain; the free-entry
-- register counts exactly; a frozen beat passes within STALL cycles.
--
-- Left out: the other seven banks and the freeze they impose on this one,
-- two lanes instead of four, one bin a word instead of four (so the bin mask
-- is never partial), a saturation limit of 3 instead of 32767 (increments
-- are held saturated at the same limit, which leaves the saturated sums
-- unchanged), readout, the initial clear and BIST on the bank port.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  ENTRIES : 2;
  LANES   : 2;
  WORDS   : 2;
  BINS    : 1;
  LIMIT   : 3;
  STALL   : 4;

type
  word_t  : 0 .. WORDS - 1;
  bin_t   : 0 .. BINS - 1;
  -- none, or one of the word, bin and flag combinations
  offer_t : 0 .. WORDS * BINS * 2;
  lane_t  : 0 .. LANES - 1;
  entry_t : 0 .. ENTRIES - 1;
  fill_t  : 0 .. ENTRIES;
  count_t : 0 .. LIMIT;

  hit_t : record
    word : word_t;
    bin  : bin_t;
    flag : boolean;
  end;

  -- increments and flags, or bin contents
  bins_t : array [bin_t] of record
    count : count_t;
    flag  : boolean;
  end;

  line_t : record
    word : word_t;
    bins : bins_t;
  end;

  write_t : record
    word : word_t;
    bins : bins_t;
    mask : array [bin_t] of boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  phase      : boolean;
  crossbar   : array [lane_t] of hit_t;
  frozen     : 0 .. STALL + 1;

  -- merge buffer, oldest entry first
  entry      : array [entry_t] of line_t;
  used       : fill_t;
  free       : fill_t;

  -- drain path and bank port
  drainSent  : line_t;
  drainEast  : line_t;
  bankWrite  : write_t;
  sram       : array [word_t] of bins_t;

  -- hits accepted into the crossbar register, saturated, and their flags
  accepted   : array [word_t] of bins_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function sat(a : 0 .. 2 * LIMIT) : count_t;
begin
  if a > LIMIT then return LIMIT; else return a; end;
end;

function hits() : 0 .. LANES;
var n : 0 .. LANES;
begin
  n := 0;
  for l : lane_t do
    if !isundefined(crossbar[l].word) then n := n + 1; end;
  end;
  return n;
end;

-- the bin as it will be once everything in flight is written
function settled(w : word_t; b : bin_t) : count_t;
var c : count_t;
begin
  c := sram[w][b].count;
  if !isundefined(bankWrite.word) then
    if bankWrite.word = w & bankWrite.mask[b] then c := bankWrite.bins[b].count; end;
  end;
  if !isundefined(drainEast.word) then
    if drainEast.word = w then c := sat(c + drainEast.bins[b].count); end;
  end;
  if !isundefined(drainSent.word) then
    if drainSent.word = w then c := sat(c + drainSent.bins[b].count); end;
  end;
  for e : entry_t do
    if e < used then
      if entry[e].word = w then c := sat(c + entry[e].bins[b].count); end;
    end;
  end;
  for l : lane_t do
    if !isundefined(crossbar[l].word) then
      if crossbar[l].word = w & crossbar[l].bin = b then c := sat(c + 1); end;
    end;
  end;
  return c;
end;

function settledFlag(w : word_t; b : bin_t) : boolean;
var f : boolean;
begin
  f := sram[w][b].flag;
  if !isundefined(bankWrite.word) then
    if bankWrite.word = w & bankWrite.mask[b] then f := bankWrite.bins[b].flag; end;
  end;
  if !isundefined(drainEast.word) then
    if drainEast.word = w then f := f | drainEast.bins[b].flag; end;
  end;
  if !isundefined(drainSent.word) then
    if drainSent.word = w then f := f | drainSent.bins[b].flag; end;
  end;
  for e : entry_t do
    if e < used then
      if entry[e].word = w then f := f | entry[e].bins[b].flag; end;
    end;
  end;
  for l : lane_t do
    if !isundefined(crossbar[l].word) then
      if crossbar[l].word = w & crossbar[l].bin = b then f := f | crossbar[l].flag; end;
    end;
  end;
  return f;
end;

-- ============================================================================
-- Clock
-- ============================================================================

-- One firing is one core_clk cycle, and every register takes its next value
-- from the values at the start of the cycle. An entry sent for drain in a
-- cycle takes no merge in that cycle, and its slot can be allocated again
-- only in the next one.
ruleset offer0 : offer_t; offer1 : offer_t do
  rule "cycle"
    hits() <= free | (offer0 = 0 & offer1 = 0)
  ==>
  var
    pass     : boolean;
    capacity : fill_t;
    h        : hit_t;
    found    : boolean;
    release  : boolean;
    start    : fill_t;
    o        : offer_t;
  begin
    pass := hits() <= free;
    if pass then frozen := 0; else frozen := frozen + 1; end;
    start := used;
    capacity := ENTRIES - used;

    -- single port, read in cycle 8 and write in cycle 9
    if !isundefined(drainEast.word) & !isundefined(bankWrite.word) then
      assert bankWrite.word != drainEast.word "drain reads its word before the earlier write";
      assert false "bank port reads and writes in one cycle";
    end;

    -- cycle 9, masked write of the saturated sum
    if !isundefined(bankWrite.word) then
      for b : bin_t do
        if bankWrite.mask[b] then sram[bankWrite.word][b] := bankWrite.bins[b]; end;
      end;
      undefine bankWrite;
    end;

    -- cycle 8, bank read
    if !isundefined(drainEast.word) then
      bankWrite.word := drainEast.word;
      for b : bin_t do
        bankWrite.bins[b].count := sat(sram[drainEast.word][b].count + drainEast.bins[b].count);
        bankWrite.bins[b].flag := sram[drainEast.word][b].flag | drainEast.bins[b].flag;
        bankWrite.mask[b] := drainEast.bins[b].count != 0 | drainEast.bins[b].flag;
      end;
    end;

    -- cycles 6 and 7, drain request carried east
    drainEast := drainSent;

    -- cycle 5, oldest entry sent and released
    release := phase & used > 0;
    if release then drainSent := entry[0]; else undefine drainSent; end;

    -- cycle 4, merge or allocate
    if pass then
      for l : lane_t do
        if !isundefined(crossbar[l].word) then
          h := crossbar[l];
          found := false;
          for e : entry_t do
            if e < used & !(release & e = 0) then
              if entry[e].word = h.word then
                entry[e].bins[h.bin].count := sat(entry[e].bins[h.bin].count + 1);
                entry[e].bins[h.bin].flag := entry[e].bins[h.bin].flag | h.flag;
                found := true;
              end;
            end;
          end;
          if !found then
            assert capacity > 0 "merge buffer overflow";
            capacity := capacity - 1;
            entry[used].word := h.word;
            for b : bin_t do
              entry[used].bins[b].count := 0;
              entry[used].bins[b].flag := false;
            end;
            entry[used].bins[h.bin].count := 1;
            entry[used].bins[h.bin].flag := h.flag;
            used := used + 1;
          end;
        end;
      end;
    end;

    if release then
      for e : entry_t do
        if e + 1 < used then entry[e] := entry[e + 1]; end;
      end;
      used := used - 1;
      undefine entry[used];
    end;
    free := free - (ENTRIES - start - capacity) + (release ? 1 : 0);

    -- cycle 3, crossbar register loads the next beat unless frozen
    if pass then
      undefine crossbar;
      for l : lane_t do
        o := (l = 0 ? offer0 : offer1);
        if o != 0 then
          crossbar[l].word := (o - 1) % WORDS;
          crossbar[l].bin := ((o - 1) / WORDS) % BINS;
          crossbar[l].flag := (o - 1) / (WORDS * BINS) = 1;
        end;
      end;
      for l : lane_t do
        if !isundefined(crossbar[l].word) then
          h := crossbar[l];
          accepted[h.word][h.bin].count := sat(accepted[h.word][h.bin].count + 1);
          accepted[h.word][h.bin].flag := accepted[h.word][h.bin].flag | h.flag;
        end;
      end;
    end;

    phase := !phase;
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  phase := false;
  undefine crossbar;
  frozen := 0;
  undefine entry;
  used := 0;
  free := ENTRIES;
  undefine drainSent;
  undefine drainEast;
  undefine bankWrite;
  for w : word_t do
    for b : bin_t do
      sram[w][b].count := 0;
      sram[w][b].flag := false;
      accepted[w][b].count := 0;
      accepted[w][b].flag := false;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "bins hold every accepted hit"
  forall w : word_t do forall b : bin_t do
    settled(w, b) = accepted[w][b].count & settledFlag(w, b) = accepted[w][b].flag
  end end;

invariant "one entry a word"
  forall e : entry_t do forall f : entry_t do
    (e < f & f < used) -> entry[e].word != entry[f].word
  end end;

invariant "free register exact"
  free = ENTRIES - used;

invariant "frozen beat passes within the stall bound"
  frozen <= STALL;
