-- ----------------------------------------------------------------------------
-- tue_merge_pipeline.m: cycle model of one group's merge and issue
-- ----------------------------------------------------------------------------

const
  RECORDS      : 4;
  BATCHES      : 2;
  TABLES       : 2;
  ROWS         : 2;
  SETS         : 2;
  WORDS        : 2;
  STAGED_ROWS  : 2;
  TABLE_DEPTH  : 1;
  GLOBAL_DEPTH : 2;

  -- Set any of these false to remove that rule or bypass. The model must then fail.
  ISSUE_WAITS_FOR_MERGE     : true;
  STAGING_ORDER             : true;
  ISSUE_SKIPS_MISSED_RECORD : true;
  TAG_BYPASS                : true;

type
  table_t  : 0..TABLES-1;
  row_t    : 0..ROWS-1;
  set_t    : 0..SETS-1;
  word_t   : 0..WORDS-1;
  entry_t  : 0..RECORDS;
  batch_t  : 0..BATCHES;
  staged_t : 0..STAGED_ROWS;
  slot_t   : 0..STAGED_ROWS-1;
  grant_t  : 0..STAGED_ROWS;

  words_valid_t : array [word_t] of boolean;
  words_data_t  : array [word_t] of entry_t;

  record_t : record
    table : table_t;
    row   : row_t;
    word  : word_t;
    entry : entry_t;
  end;

  tag_word_t : record
    table : table_t;
    row   : row_t;
    valid : words_valid_t;
  end;

  offer_t : enum { OFFER_NONE, OFFER_RECORD, OFFER_MARKER };

  issue_phase_t : enum { ISSUE_IDLE, ISSUE_WAIT, ISSUE_WORDS };

  permit_t : enum { PERMIT_ASKED, PERMIT_HELD };

  staged_row_t : record
    complete : boolean;
    permit   : permit_t;
    table    : table_t;
    row      : row_t;
    valid    : words_valid_t;
    data     : words_data_t;
  end;

  port_write_t : record
    row   : row_t;
    valid : words_valid_t;
    data  : words_data_t;
  end;

var
  -- host
  sent_records    : entry_t;
  sent_batches    : batch_t;
  last_was_record : boolean;

  -- reorder buffer head
  head_full   : boolean;
  head_marker : boolean;
  head        : record_t;

  -- tag compare stage
  compare_full   : boolean;
  compare_missed : boolean;
  compare        : record_t;
  compare_tag    : tag_word_t;

  -- write-back stage
  write_full : boolean;
  write      : record_t;
  write_tag  : tag_word_t;

  -- tag SRAM, row SRAM and set flops
  tag_sram : array [set_t] of tag_word_t;
  row_sram : array [set_t] of words_data_t;
  open     : array [set_t] of boolean;
  busy     : array [set_t] of boolean;
  age      : array [0..SETS-1] of set_t;
  age_count: 0..SETS;
  draining : boolean;

  -- issue and staged rows
  issue_phase  : issue_phase_t;
  issue_set    : set_t;
  staged       : array [slot_t] of staged_row_t;
  staged_count : staged_t;

  -- permits held or asked for, per bucket
  table_outstanding  : array [table_t] of 0..TABLE_DEPTH;
  global_outstanding : 0..GLOBAL_DEPTH;

  -- port register
  port_full : boolean;
  port      : port_write_t;

  -- table memory and completion
  memory    : array [row_t] of words_data_t;
  completed : batch_t;

  -- last entry taken by the merge for each row and word
  expected : array [row_t] of words_data_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function set_of(row: row_t): set_t;
begin
  return row;
end;

function ready(i: slot_t): boolean;
begin
  return i < staged_count
       & staged[i].complete
       & staged[i].permit = PERMIT_HELD;
end;

-- slot that a notice takes this cycle, or STAGED_ROWS for none
function fill_slot(): grant_t;
begin
  if STAGING_ORDER then
    if ready(0) then
      return 0;
    end;
    return STAGED_ROWS;
  end;
  for i: slot_t do
    if ready(i) then
      return i;
    end;
  end;
  return STAGED_ROWS;
end;

function grantable(i: slot_t): boolean;
begin
  if i >= staged_count then
    return false;
  end;
  if staged[i].permit != PERMIT_ASKED then
    return false;
  end;
  if STAGING_ORDER then
    for j: slot_t do
      if j < i & staged[j].permit = PERMIT_ASKED then
        return false;
      end;
    end;
  end;
  return table_outstanding[staged[i].table] < TABLE_DEPTH
       & global_outstanding < GLOBAL_DEPTH;
end;

-- used to prune inputs that cannot change the next state
function head_may_leave(): boolean;
begin
  return head_full
       & !draining
       & (head_marker | !busy[set_of(head.row)]);
end;

function held(t: table_t): staged_t;
var
  count: staged_t;
begin
  count := 0;
  for i: slot_t do
    if i < staged_count then
      if staged[i].permit = PERMIT_HELD & staged[i].table = t then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function in_age(s: set_t): boolean;
begin
  return exists i: 0..SETS-1 do i < age_count & age[i] = s end;
end;

function group_idle(): boolean;
begin
  return compare_full = false
       & write_full = false
       & issue_phase = ISSUE_IDLE
       & staged_count = 0
       & port_full = false
       & forall s: set_t do open[s] = false end;
end;

function drained(): boolean;
begin
  return last_was_record = false
       & head_full = false
       & draining = false
       & group_idle();
end;

procedure close_set(s: set_t);
begin
  open[s] := false;
  busy[s] := false;
  undefine tag_sram[s];
  undefine row_sram[s];
end;

procedure push_age(s: set_t);
begin
  age[age_count] := s;
  age_count := age_count + 1;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Every decision reads the registers as they were at the start of the cycle,
-- and the updates follow in one block, as at a clock edge.
procedure clock(offer: offer_t; offer_record: record_t; fill: boolean;
                grant: grant_t; issue_first: boolean);
var
  write_set      : set_t;
  compare_set    : set_t;
  head_set       : set_t;
  seen_tag       : tag_word_t;
  hit            : boolean;
  reopen         : boolean;
  compare_leaves : boolean;
  compare_stalls : boolean;
  head_wants     : enum { WANT_NONE, WANT_READ, WANT_OPEN, WANT_MARKER };
  head_goes      : boolean;
  issue_selects  : boolean;
  issue_wants_tag : boolean;
  issue_wants_word: boolean;
  issue_reads_tag : boolean;
  issue_reads_word: boolean;
  writes_back    : boolean;
  compare_misses : boolean;
  issue_word     : word_t;
  last_word      : boolean;
  merging_on_set : boolean;
  tag_port_free  : boolean;
  row_port_free  : boolean;
  slot           : grant_t;
  next_compare_full : boolean;
  take_marker    : boolean;
  report         : boolean;
begin
  -- issue requests
  issue_selects := false;
  issue_wants_tag := false;
  issue_wants_word := false;
  last_word := false;
  switch issue_phase
  case ISSUE_IDLE:
    issue_selects := age_count > 0 & staged_count < STAGED_ROWS;
  case ISSUE_WAIT:
    -- A record that missed writes nothing until the set closes, so waiting for it would deadlock.
    merging_on_set :=
         (compare_full & set_of(compare.row) = issue_set
          & !(ISSUE_SKIPS_MISSED_RECORD & compare_missed))
       | (write_full & set_of(write.row) = issue_set);
    issue_wants_tag := !ISSUE_WAITS_FOR_MERGE | !merging_on_set;
  case ISSUE_WORDS:
    -- valid words are read lowest first, one a cycle
    slot := staged_count - 1;
    last_word := true;
    for w: word_t do
      if staged[slot].valid[w] & isundefined(staged[slot].data[w]) then
        if issue_wants_word then
          last_word := false;
        else
          issue_word := w;
          issue_wants_word := true;
        end;
      end;
    end;
  end;

  -- Port order is issue, write-back, reopen, head with issue first, or the
  -- issue last otherwise. Either may hold a write-back.
  issue_reads_tag := issue_first & issue_wants_tag;
  issue_reads_word := issue_first & issue_wants_word;
  tag_port_free := !issue_reads_tag;
  row_port_free := !issue_reads_word;

  -- write-back needs both ports
  writes_back := write_full & tag_port_free & row_port_free;
  if writes_back then
    tag_port_free := false;
    row_port_free := false;
  end;
  if write_full then
    write_set := set_of(write.row);
  end;

  -- tag compare, with the pending tag word bypassed from write-back
  reopen := false;
  compare_leaves := false;
  compare_stalls := false;
  compare_misses := false;
  hit := false;
  if compare_full then
    compare_set := set_of(compare.row);
    if compare_missed then
      if !open[compare_set] & !busy[compare_set] & tag_port_free & row_port_free then
        reopen := true;
        tag_port_free := false;
        row_port_free := false;
      else
        compare_stalls := true;
      end;
    else
      if TAG_BYPASS & write_full & write_set = compare_set then
        seen_tag := write_tag;
      else
        seen_tag := compare_tag;
      end;
      hit := seen_tag.table = compare.table & seen_tag.row = compare.row;
      if !hit then
        compare_misses := true;
        compare_stalls := true;
      elsif write_full & !writes_back then
        compare_stalls := true;
      else
        compare_leaves := true;
      end;
    end;
  end;

  -- head of the reorder buffer
  head_goes := false;
  head_wants := WANT_NONE;
  if head_full & !draining & !compare_stalls then
    if head_marker then
      if !compare_full & !write_full then
        head_wants := WANT_MARKER;
        head_goes := true;
      end;
    else
      head_set := set_of(head.row);
      if !busy[head_set] then
        if open[head_set] then
          head_wants := WANT_READ;
          head_goes := tag_port_free;
          tag_port_free := tag_port_free & !head_goes;
        else
          head_wants := WANT_OPEN;
          head_goes := tag_port_free & row_port_free;
          tag_port_free := tag_port_free & !head_goes;
          row_port_free := row_port_free & !head_goes;
        end;
      end;
    end;
  end;

  -- issue last
  if !issue_first then
    issue_reads_tag := issue_wants_tag & tag_port_free;
    issue_reads_word := issue_wants_word & row_port_free;
  end;

  -- notice and permit
  slot := STAGED_ROWS;
  if fill & !port_full then
    slot := fill_slot();
  end;

  report := draining & group_idle();

  -- clock edge

  -- port register to table memory
  if port_full then
    for w: word_t do
      if port.valid[w] then
        assert port.data[w] > memory[port.row][w] "order: older entry written after a newer one";
        memory[port.row][w] := port.data[w];
      end;
    end;
    port_full := false;
    undefine port;
  end;

  -- governor grant
  if grant > 0 then
    staged[grant-1].permit := PERMIT_HELD;
    table_outstanding[staged[grant-1].table] := table_outstanding[staged[grant-1].table] + 1;
    global_outstanding := global_outstanding + 1;
  end;

  -- staged row to port register, permit used
  if slot < STAGED_ROWS then
    port_full := true;
    port.row := staged[slot].row;
    port.valid := staged[slot].valid;
    port.data := staged[slot].data;
    table_outstanding[staged[slot].table] := table_outstanding[staged[slot].table] - 1;
    global_outstanding := global_outstanding - 1;
    for j: slot_t do
      if j >= slot & j+1 < staged_count then
        staged[j] := staged[j+1];
      elsif j+1 >= staged_count then
        undefine staged[j];
      end;
    end;
    staged_count := staged_count - 1;
  end;

  -- write-back
  if writes_back then
    assert open[write_set] "ownership: merge written into a closed set";
    assert tag_sram[write_set].table = write.table & tag_sram[write_set].row = write.row
      "ownership: two rows in one set";
    tag_sram[write_set] := write_tag;
    row_sram[write_set][write.word] := write.entry;
    write_full := false;
    undefine write;
    undefine write_tag;
  end;

  -- compare to write-back, or reopen after a miss
  next_compare_full := compare_full & compare_stalls;
  if compare_leaves then
    write_full := true;
    write := compare;
    write_tag := seen_tag;
    write_tag.valid[compare.word] := true;
  end;
  if reopen then
    open[compare_set] := true;
    tag_sram[compare_set].table := compare.table;
    tag_sram[compare_set].row := compare.row;
    for w: word_t do
      tag_sram[compare_set].valid[w] := (w = compare.word);
    end;
    row_sram[compare_set][compare.word] := compare.entry;
    push_age(compare_set);
  end;
  if compare_misses then
    compare_missed := true;
    undefine compare_tag;
  end;
  if !next_compare_full then
    compare_full := false;
    compare_missed := false;
    undefine compare;
    undefine compare_tag;
  end;

  -- issue steps
  if issue_selects then
    issue_set := age[0];
    for i := 0 to SETS-1 do
      if i+1 < age_count then
        age[i] := age[i+1];
      else
        undefine age[i];
      end;
    end;
    age_count := age_count - 1;
    assert open[issue_set] & !busy[issue_set] "ownership: selected a set that is not open";
    busy[issue_set] := true;
    issue_phase := ISSUE_WAIT;
  end;

  -- The staged row and the permit request are taken from the tag word as it is read.
  if issue_reads_tag then
    undefine staged[staged_count];
    staged[staged_count].complete := false;
    staged[staged_count].permit := PERMIT_ASKED;
    staged[staged_count].table := tag_sram[issue_set].table;
    staged[staged_count].row := tag_sram[issue_set].row;
    staged[staged_count].valid := tag_sram[issue_set].valid;
    staged_count := staged_count + 1;
    issue_phase := ISSUE_WORDS;
  end;

  if issue_reads_word then
    slot := staged_count - 1;
    staged[slot].data[issue_word] := row_sram[issue_set][issue_word];
    if last_word then
      staged[slot].complete := true;
      close_set(issue_set);
      undefine issue_set;
      issue_phase := ISSUE_IDLE;
    end;
  end;

  -- head into compare, or open a closed set without a read
  take_marker := false;
  if head_goes then
    switch head_wants
    case WANT_MARKER:
      take_marker := true;
    case WANT_READ:
      compare_full := true;
      compare_missed := false;
      compare := head;
      compare_tag := tag_sram[head_set];
      expected[head.row][head.word] := head.entry;
    case WANT_OPEN:
      open[head_set] := true;
      tag_sram[head_set].table := head.table;
      tag_sram[head_set].row := head.row;
      for w: word_t do
        tag_sram[head_set].valid[w] := (w = head.word);
      end;
      row_sram[head_set][head.word] := head.entry;
      push_age(head_set);
      expected[head.row][head.word] := head.entry;
    end;
    head_full := false;
    undefine head_marker;
    undefine head;
  end;

  -- batch marker and report
  if take_marker then
    draining := true;
  end;
  if report then
    assert completed < sent_batches "completion: report for a batch not yet ended";
    for r: row_t do
      for w: word_t do
        assert memory[r][w] = expected[r][w] "data: table memory lacks a last entry when the batch is reported";
      end;
    end;
    draining := false;
    completed := completed + 1;
  end;

  -- next item from the reorder buffer
  if !head_full & offer != OFFER_NONE then
    head_full := true;
    if offer = OFFER_MARKER then
      head_marker := true;
      sent_batches := sent_batches + 1;
      last_was_record := false;
    else
      head_marker := false;
      sent_records := sent_records + 1;
      head := offer_record;
      head.entry := sent_records;
      last_was_record := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  sent_records := 0;
  sent_batches := 0;
  last_was_record := false;
  head_full := false;
  undefine head_marker;
  undefine head;

  compare_full := false;
  compare_missed := false;
  undefine compare;
  undefine compare_tag;
  write_full := false;
  undefine write;
  undefine write_tag;

  undefine tag_sram;
  undefine row_sram;
  for s: set_t do
    open[s] := false;
    busy[s] := false;
  end;
  undefine age;
  age_count := 0;
  draining := false;

  issue_phase := ISSUE_IDLE;
  undefine issue_set;
  undefine staged;
  staged_count := 0;

  for t: table_t do
    table_outstanding[t] := 0;
  end;
  global_outstanding := 0;

  port_full := false;
  undefine port;

  for r: row_t do
    for w: word_t do
      memory[r][w] := 0;
      expected[r][w] := 0;
    end;
  end;
  completed := 0;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

-- The ruleset gives the inputs of one cycle: the next item from the reorder
-- buffer, a notice, a grant and the order of the two port requesters.
ruleset offer: offer_t; t: table_t; r: row_t; w: word_t;
        fill: boolean; grant: grant_t; issue_first: boolean do
rule "clock"
  (offer = OFFER_RECORD | (t = 0 & r = 0 & w = 0))
  & (offer = OFFER_RECORD -> sent_records < RECORDS & sent_batches < BATCHES)
  & (offer = OFFER_MARKER -> last_was_record)
  & (grant > 0 -> grantable(grant-1))
  & (fill -> !port_full & fill_slot() < STAGED_ROWS)
  & (offer != OFFER_NONE -> !head_full | head_may_leave())
  & (issue_first -> issue_phase != ISSUE_IDLE)
==>
var
  item: record_t;
begin
  item.table := t;
  item.row := r;
  item.word := w;
  item.entry := 0;
  clock(offer, item, fill, grant, issue_first);
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "data: table memory holds the last entry once drained"
  drained() ->
    forall r: row_t do forall w: word_t do memory[r][w] = expected[r][w] end end;

invariant "ownership: age queue holds the open sets not yet selected"
  forall s: set_t do
    (open[s] & !busy[s]) = in_age(s)
  end;

invariant "ownership: only the set under issue is busy"
  forall s: set_t do
    busy[s] -> (open[s] & issue_phase != ISSUE_IDLE & issue_set = s)
  end;

invariant "ownership: an open set holds a row of its own"
  forall s: set_t do
    open[s] -> set_of(tag_sram[s].row) = s
  end;

invariant "budget: permits within table depth"
  forall t: table_t do
    table_outstanding[t] = held(t) & table_outstanding[t] <= TABLE_DEPTH
  end;

invariant "budget: permits within global depth"
  global_outstanding = held(0) + held(1) & global_outstanding <= GLOBAL_DEPTH;

invariant "completion: never ahead of the stream"
  completed <= sent_batches;

liveness "deadlock: the stream can always drain"
  drained();
