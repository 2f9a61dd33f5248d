-- ----------------------------------------------------------------------------
-- tue_messages.m: message model of one bank group
-- ----------------------------------------------------------------------------

const
  RECORDS     : 4;
  BATCHES     : 2;
  TABLES      : 2;
  ROWS        : 2;
  SETS        : 2;
  WORDS       : 2;
  STAGED_ROWS : 2;
  MAX_DEPTH   : 2;

  -- Set false to let a granted newer row pass an older one (must fail).
  STAGING_ORDER : true;

type
  table_t  : scalarset(TABLES);
  word_t   : scalarset(WORDS);
  row_t    : 0..ROWS-1;
  set_t    : 0..SETS-1;
  entry_t  : 0..RECORDS;
  batch_t  : 0..BATCHES;
  token_t  : 0..MAX_DEPTH;
  depth_t  : 1..MAX_DEPTH;
  staged_t : 0..STAGED_ROWS;
  slot_t   : 0..STAGED_ROWS-1;

  words_valid_t : array [word_t] of boolean;
  words_data_t  : array [word_t] of entry_t;

  item_kind_t : enum { ITEM_RECORD, ITEM_MARKER };

  item_t : record
    kind  : item_kind_t;
    table : table_t;
    row   : row_t;
    word  : word_t;
    entry : entry_t;
  end;

  set_state_t : enum { SET_CLOSED, SET_OPEN, SET_BUSY };

  cache_set_t : record
    state : set_state_t;
    table : table_t;
    row   : row_t;
    valid : words_valid_t;
    data  : words_data_t;
  end;

  permit_t : enum { PERMIT_ASKED, PERMIT_HELD };

  staged_row_t : record
    complete : boolean;
    permit   : permit_t;
    table    : table_t;
    row      : row_t;
    valid    : words_valid_t;
    data     : words_data_t;
  end;

var
  -- host and ingest
  sent_records    : entry_t;
  sent_batches    : batch_t;
  last_was_record : boolean;
  head            : item_t;
  head_full       : boolean;

  -- row merge and issue
  cache        : array [set_t] of cache_set_t;
  age          : array [0..SETS-1] of set_t;
  age_count    : 0..SETS;
  issuing      : boolean;
  issue_set    : set_t;
  staged       : array [slot_t] of staged_row_t;
  staged_count : staged_t;
  draining     : boolean;

  -- permit messages
  request       : array [slot_t] of table_t;
  request_count : staged_t;
  grant         : array [slot_t] of table_t;
  grant_count   : staged_t;
  used          : array [slot_t] of table_t;
  used_count    : staged_t;

  -- governor
  table_depth        : depth_t;
  global_depth       : depth_t;
  table_level        : array [table_t] of token_t;
  table_outstanding  : array [table_t] of token_t;
  global_level       : token_t;
  global_outstanding : token_t;

  -- table memory
  memory : array [row_t] of words_data_t;

  -- completion
  in_flight    : batch_t;
  report_count : batch_t;
  completed    : batch_t;

  -- last entry taken by the merge for each row and word
  expected : array [row_t] of words_data_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function set_of(row: row_t): set_t;
begin
  return row;
end;

-- A miss or a busy set holds the record, and every item behind it, at the head.
function can_merge(item: item_t): boolean;
var
  s: set_t;
begin
  s := set_of(item.row);
  return cache[s].state = SET_CLOSED
       | (cache[s].state = SET_OPEN & cache[s].table = item.table & cache[s].row = item.row);
end;

function held_permits(): staged_t;
var
  count: staged_t;
begin
  count := 0;
  for i: slot_t do
    if i < staged_count then
      if staged[i].permit = PERMIT_HELD then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function group_idle(): boolean;
begin
  return issuing = false
       & staged_count = 0
       & age_count = 0
       & forall s: set_t do cache[s].state = SET_CLOSED end;
end;

function drained(): boolean;
begin
  return last_was_record = false
       & head_full = false
       & group_idle()
       & draining = false
       & request_count = 0
       & grant_count = 0
       & used_count = 0
       & in_flight = 0
       & report_count = 0;
end;

procedure close_set(s: set_t);
begin
  cache[s].state := SET_CLOSED;
  undefine cache[s].table;
  undefine cache[s].row;
  undefine cache[s].valid;
  undefine cache[s].data;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

ruleset depth_table: depth_t; depth_global: depth_t do
startstate "reset"
begin
  sent_records := 0;
  sent_batches := 0;
  last_was_record := false;
  undefine head;
  head_full := false;

  for s: set_t do
    close_set(s);
  end;
  undefine age;
  age_count := 0;
  issuing := false;
  undefine issue_set;
  undefine staged;
  staged_count := 0;
  draining := false;

  undefine request;
  request_count := 0;
  undefine grant;
  grant_count := 0;
  undefine used;
  used_count := 0;

  table_depth := depth_table;
  global_depth := depth_global;
  for t: table_t do
    table_level[t] := table_depth;
    table_outstanding[t] := 0;
  end;
  global_level := global_depth;
  global_outstanding := 0;

  for r: row_t do
    for w: word_t do
      memory[r][w] := 0;
      expected[r][w] := 0;
    end;
  end;

  in_flight := 0;
  report_count := 0;
  completed := 0;
end;
end;

-- ----------------------------------------------------------------------------
-- Host and ingest
-- ----------------------------------------------------------------------------

ruleset t: table_t; r: row_t; w: word_t do
rule "host sends record"
  sent_records < RECORDS
  & sent_batches < BATCHES
  & head_full = false
==>
begin
  sent_records := sent_records + 1;
  head.kind := ITEM_RECORD;
  head.table := t;
  head.row := r;
  head.word := w;
  head.entry := sent_records;
  head_full := true;
  last_was_record := true;
end;
end;

-- The batch end rides on a record, so a batch is never empty.
rule "host ends batch"
  last_was_record
  & head_full = false
==>
begin
  undefine head;
  head.kind := ITEM_MARKER;
  head_full := true;
  sent_batches := sent_batches + 1;
  last_was_record := false;
  in_flight := in_flight + 1;
end;

-- ----------------------------------------------------------------------------
-- Row merge
-- ----------------------------------------------------------------------------

rule "merge record"
  head_full
  & head.kind = ITEM_RECORD
  & draining = false
  & can_merge(head)
==>
var
  s: set_t;
begin
  s := set_of(head.row);

  if cache[s].state = SET_CLOSED then
    cache[s].state := SET_OPEN;
    cache[s].table := head.table;
    cache[s].row := head.row;
    for w: word_t do
      cache[s].valid[w] := false;
    end;
    age[age_count] := s;
    age_count := age_count + 1;
  end;

  cache[s].valid[head.word] := true;
  cache[s].data[head.word] := head.entry;
  expected[head.row][head.word] := head.entry;

  undefine head;
  head_full := false;
end;

rule "take batch marker"
  head_full
  & head.kind = ITEM_MARKER
  & draining = false
==>
begin
  draining := true;
  undefine head;
  head_full := false;
end;

rule "report batch"
  draining
  & group_idle()
==>
begin
  if in_flight = 0 then
    error "completion: report for a batch not yet ended";
  end;
  for r: row_t do
    for w: word_t do
      assert memory[r][w] = expected[r][w] "data: table memory lacks a last entry when the batch is reported";
    end;
  end;
  draining := false;
  report_count := report_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Issue
-- ----------------------------------------------------------------------------

rule "issue selects oldest set"
  issuing = false
  & age_count > 0
  & staged_count < STAGED_ROWS
==>
var
  s: set_t;
begin
  s := age[0];
  for i := 0 to SETS-1 do
    if i+1 < age_count then
      age[i] := age[i+1];
    else
      undefine age[i];
    end;
  end;
  age_count := age_count - 1;

  assert cache[s].state = SET_OPEN "ownership: set in the age queue is not open";
  cache[s].state := SET_BUSY;
  issuing := true;
  issue_set := s;

  -- Reserve the staged row now, since the grant can return before the words are read.
  undefine staged[staged_count];
  staged[staged_count].complete := false;
  staged[staged_count].permit := PERMIT_ASKED;
  staged[staged_count].table := cache[s].table;
  staged[staged_count].row := cache[s].row;
  staged_count := staged_count + 1;

  request[request_count] := cache[s].table;
  request_count := request_count + 1;
end;

rule "issue reads row"
  issuing
==>
var
  s    : set_t;
  slot : slot_t;
begin
  s := issue_set;
  slot := staged_count - 1;
  assert cache[s].state = SET_BUSY "ownership: issued set is not busy";
  assert staged[slot].complete = false "ownership: staged row filled twice";

  staged[slot].valid := cache[s].valid;
  for w: word_t do
    if cache[s].valid[w] then
      staged[slot].data[w] := cache[s].data[w];
    end;
  end;
  staged[slot].complete := true;

  close_set(s);
  issuing := false;
  undefine issue_set;
end;

-- ----------------------------------------------------------------------------
-- Governor
-- ----------------------------------------------------------------------------

-- Grants follow the request order. Without staging order the governor
-- answers whichever request its buckets allow.
ruleset i: slot_t do
rule "governor grants"
  i < request_count
  & (STAGING_ORDER -> i = 0)
  & table_level[request[i]] > 0
  & global_level > 0
==>
var
  t: table_t;
begin
  t := request[i];
  for j := 0 to STAGED_ROWS-1 do
    if j >= i & j+1 < request_count then
      request[j] := request[j+1];
    elsif j+1 >= request_count then
      undefine request[j];
    end;
  end;
  request_count := request_count - 1;

  table_level[t] := table_level[t] - 1;
  table_outstanding[t] := table_outstanding[t] + 1;
  global_level := global_level - 1;
  global_outstanding := global_outstanding + 1;
  grant[grant_count] := t;
  grant_count := grant_count + 1;
end;
end;

rule "governor takes use"
  used_count > 0
==>
var
  t: table_t;
begin
  t := used[0];
  for i := 0 to STAGED_ROWS-1 do
    if i+1 < used_count then
      used[i] := used[i+1];
    else
      undefine used[i];
    end;
  end;
  used_count := used_count - 1;

  if table_outstanding[t] = 0 | global_outstanding = 0 then
    error "governor: use without a permit";
  end;
  table_outstanding[t] := table_outstanding[t] - 1;
  global_outstanding := global_outstanding - 1;
end;

-- Tokens arrive only while a request waits. An earlier refill is seen only by
-- a later grant, which a refill just before that grant also allows.
ruleset t: table_t do
rule "table bucket refills"
  request_count > 0
  & table_level[t] + table_outstanding[t] < table_depth
==>
begin
  table_level[t] := table_level[t] + 1;
end;
end;

rule "global bucket refills"
  request_count > 0
  & global_level + global_outstanding < global_depth
==>
begin
  global_level := global_level + 1;
end;

rule "group takes grant"
  grant_count > 0
==>
var
  t     : table_t;
  found : boolean;
begin
  t := grant[0];
  for i: slot_t do
    if i+1 < grant_count then
      grant[i] := grant[i+1];
    else
      undefine grant[i];
    end;
  end;
  grant_count := grant_count - 1;

  found := false;
  for i: slot_t do
    if !found & i < staged_count then
      if staged[i].permit = PERMIT_ASKED then
        if staged[i].table = t then
          staged[i].permit := PERMIT_HELD;
          found := true;
        elsif STAGING_ORDER then
          error "group: grant out of request order";
        end;
      end;
    end;
  end;
  if !found then
    error "group: grant without a request";
  end;
end;

-- ----------------------------------------------------------------------------
-- Bubble notice and port write
-- ----------------------------------------------------------------------------

function ready(i: slot_t): boolean;
begin
  return i < staged_count
       & staged[i].complete
       & staged[i].permit = PERMIT_HELD;
end;

-- A notice finds the oldest staged row ready or passes unused. A passed slot
-- changes no state, so only the notices that are filled are modelled. Without
-- staging order the notice takes the oldest row that is ready.
ruleset i: slot_t do
rule "notice fills slot"
  ready(i)
  & (STAGING_ORDER -> i = 0)
  & forall j: slot_t do j < i -> !ready(j) end
==>
var
  row: row_t;
begin
  row := staged[i].row;
  for w: word_t do
    if staged[i].valid[w] then
      assert staged[i].data[w] > memory[row][w] "order: older entry written after a newer one";
      memory[row][w] := staged[i].data[w];
    end;
  end;

  used[used_count] := staged[i].table;
  used_count := used_count + 1;

  for j: slot_t do
    if j >= i & j+1 < staged_count then
      staged[j] := staged[j+1];
    elsif j+1 >= staged_count then
      undefine staged[j];
    end;
  end;
  staged_count := staged_count - 1;
end;
end;

-- ----------------------------------------------------------------------------
-- Completion
-- ----------------------------------------------------------------------------

rule "completion sends record"
  report_count > 0
==>
begin
  if in_flight = 0 then
    error "completion: report for no batch in flight";
  end;
  if completed >= sent_batches then
    error "completion: record for a batch not yet ended";
  end;
  report_count := report_count - 1;
  in_flight := in_flight - 1;
  completed := completed + 1;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "data: table memory holds the last entry once drained"
  drained() ->
    forall r: row_t do forall w: word_t do memory[r][w] = expected[r][w] end end;

invariant "ownership: age queue holds exactly the open sets"
  forall s: set_t do
    (cache[s].state = SET_OPEN) =
      (exists i: 0..SETS-1 do i < age_count & age[i] = s end)
  end;

invariant "ownership: only the issued set is busy"
  forall s: set_t do
    (cache[s].state = SET_BUSY) = (issuing & issue_set = s)
  end;

invariant "ownership: an open set holds a row of its own"
  forall s: set_t do
    cache[s].state != SET_CLOSED -> set_of(cache[s].row) = s
  end;

invariant "budget: table level and permits within depth"
  forall t: table_t do
    table_level[t] + table_outstanding[t] <= table_depth
  end;

invariant "budget: global level and permits within depth"
  global_level + global_outstanding <= global_depth;

invariant "budget: every permit is accounted for"
  global_outstanding = grant_count + used_count + held_permits();

invariant "budget: a group holds at most two permits"
  request_count + grant_count + held_permits() <= STAGED_ROWS;

invariant "completion: never ahead of the stream"
  completed + in_flight = sent_batches;

liveness "deadlock: the stream can always drain"
  drained();
