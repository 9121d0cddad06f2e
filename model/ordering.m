const
  DESTINATIONS : 2;
  ENTRIES : 4;
  FIFO_DEPTH : 2;
  NONPOSTED_LIMIT : 2;
  -- headers inside the block at once, since five ran past ten minutes
  HEADERS : 4;

  -- true lets a peer hold back its non-posted credits while a completion to
  -- it waits behind a request in this block
  PEERS_WAIT_FOR_COMPLETIONS : false;

type
  destination_t : 0..DESTINATIONS-1;
  entry_t : scalarset(ENTRIES);
  position_t : 0..ENTRIES-1;
  entry_count_t : 0..ENTRIES;
  fifo_index_t : 0..FIFO_DEPTH-1;
  fifo_count_t : 0..FIFO_DEPTH;
  age_t : 0..HEADERS-1;
  age_count_t : 0..HEADERS;

  class_t : enum { POSTED, NONPOSTED, COMPLETION };
  group_t : enum { POSTED_QUEUE, REQUEST_QUEUE };
  kind_t : enum { KIND_POSTED, KIND_NONPOSTED, KIND_RELAXED_COMPLETION, KIND_NONE };
  owner_t : enum { OWNER_FREE, OWNER_FLIGHT, OWNER_QUEUE };

  identity_t : record
    destination : destination_t;
    class : class_t;
    relaxed : boolean;
  end;

  -- age is the rank of arrival among the headers inside the block and
  -- travels with the header only for the checks
  header_t : record
    destination : destination_t;
    class : class_t;
    relaxed : boolean;
    age : age_t;
  end;

  flight_t : record
    header : header_t;
    entry : entry_t;
    decided : boolean;
    pass : boolean;
    paid : boolean;
    posted_ahead : age_count_t;
  end;

  entry_state_t : record
    paid : boolean;
    posted_ahead : age_count_t;
    reported : boolean;
    relaxed_release : boolean;
  end;

  queue_t : record
    length : entry_count_t;
    slot : array [position_t] of entry_t;
  end;

  grant_t : record
    valid : boolean;
    destination : destination_t;
    group : group_t;
  end;

var
  flight : array [position_t] of flight_t;
  flight_count : entry_count_t;
  free : array [entry_t] of boolean;
  free_count : entry_count_t;
  request_count : entry_count_t;
  buffer : array [entry_t] of header_t;
  entry_state : array [entry_t] of entry_state_t;
  queue : array [destination_t] of array [group_t] of queue_t;
  fifo : array [fifo_index_t] of header_t;
  fifo_count : fifo_count_t;

  grant : grant_t;
  releasable : array [destination_t] of array [group_t] of entry_count_t;
  awaiting_length : array [destination_t] of array [group_t] of entry_count_t;

  relaxed_enable : boolean;
  nonposted_credits_stopped : boolean;

  owner : array [entry_t] of owner_t;
  ghost : array [age_t] of identity_t;
  ghost_count : age_count_t;

-- helpers

function group_of(class : class_t) : group_t;
begin
  if class = POSTED then
    return POSTED_QUEUE;
  end;
  return REQUEST_QUEUE;
end;

function class_of(kind : kind_t) : class_t;
begin
  switch kind
  case KIND_POSTED:
    return POSTED;
  case KIND_NONPOSTED:
    return NONPOSTED;
  else
    return COMPLETION;
  end;
end;

function in_fifo(destination : destination_t; group : group_t) : boolean;
begin
  return exists i : fifo_index_t do
    i < fifo_count & fifo[i].destination = destination & group_of(fifo[i].class) = group
  end;
end;

function unpaid_in_queue(destination : destination_t; group : group_t) : boolean;
begin
  return exists k : position_t do
    k < queue[destination][group].length & !entry_state[queue[destination][group].slot[k]].paid
  end;
end;

-- the mirror of this port at the peer's own block: the peer can send its
-- completions, and so returns non-posted credits, only while no completion
-- to it waits here behind a request
function completion_blocked(destination : destination_t) : boolean;
var seen_request : boolean;
begin
  seen_request := false;
  for k : position_t do
    if k < queue[destination][REQUEST_QUEUE].length then
      if buffer[queue[destination][REQUEST_QUEUE].slot[k]].class = NONPOSTED then
        seen_request := true;
      elsif seen_request then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the crossbar returns each credit at a time of its choosing, and only the
-- grant reads the count, so a credit is taken when the grant wants it
function credit_available(destination : destination_t; group : group_t) : boolean;
begin
  if group = POSTED_QUEUE then
    return true;
  end;
  return !nonposted_credits_stopped
         & (!PEERS_WAIT_FOR_COMPLETIONS | !completion_blocked(destination));
end;

-- an earlier header of the same queue that passed east must leave the east
-- fifo before a held one may be released
function base_releasable(destination : destination_t; group : group_t; index : position_t) : boolean;
begin
  alias state : entry_state[queue[destination][group].slot[index]] do
    return state.paid & state.posted_ahead = 0 & !in_fifo(destination, group);
  end;
end;

function relaxed_releasable(destination : destination_t; group : group_t; index : position_t) : boolean;
begin
  alias e : queue[destination][group].slot[index] do
    return relaxed_enable & group = REQUEST_QUEUE & index = 0 & entry_state[e].paid
         & buffer[e].class = COMPLETION & buffer[e].relaxed & !in_fifo(destination, group);
  end;
end;

-- ghost bookkeeping

function relaxed_inside() : boolean;
begin
  return exists a : age_t do a < ghost_count & ghost[a].relaxed end;
end;

function older_posted(a : age_t) : age_count_t;
var count : age_count_t;
begin
  count := 0;
  for b : age_t do
    if b < a & ghost[b].class = POSTED & ghost[b].destination = ghost[a].destination then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure renumber(var h : header_t; gone : age_t);
begin
  if h.age > gone then
    h.age := h.age - 1;
  end;
end;

procedure forget(gone : age_t);
begin
  for a : age_t do
    if a >= gone & a + 1 < ghost_count then
      ghost[a] := ghost[a + 1];
    end;
  end;
  ghost_count := ghost_count - 1;
  undefine ghost[ghost_count];

  for i : position_t do
    if i < flight_count then
      renumber(flight[i].header, gone);
    end;
  end;
  for e : entry_t do
    if owner[e] = OWNER_QUEUE then
      renumber(buffer[e], gone);
    end;
  end;
  for i : fifo_index_t do
    if i < fifo_count then
      renumber(fifo[i], gone);
    end;
  end;
end;

procedure posted_left(destination : destination_t);
begin
  for i : position_t do
    if i < flight_count then
      if flight[i].decided & flight[i].header.destination = destination
         & flight[i].posted_ahead > 0 then
        flight[i].posted_ahead := flight[i].posted_ahead - 1;
      end;
    end;
  end;
  for k : position_t do
    if k < queue[destination][REQUEST_QUEUE].length then
      alias state : entry_state[queue[destination][REQUEST_QUEUE].slot[k]] do
        if state.posted_ahead > 0 then
          state.posted_ahead := state.posted_ahead - 1;
        end;
      end;
    end;
  end;
end;

-- a header leaves on the east or release pins
procedure depart(h : header_t; relaxed_release : boolean);
begin
  assert h.age < ghost_count "header left twice";
  assert ghost[h.age].destination = h.destination & ghost[h.age].class = h.class
       & ghost[h.age].relaxed = h.relaxed "header changed in the block";

  for a : age_t do
    if a < h.age then
      if ghost[a].destination = h.destination then
        if ghost[a].class = POSTED & h.class != POSTED & !relaxed_release then
          error "passed an earlier posted write";
        end;
        if group_of(ghost[a].class) = group_of(h.class) then
          error "passed an earlier header of its queue";
        end;
      end;
    end;
  end;

  if h.class = POSTED then
    posted_left(h.destination);
  end;
  forget(h.age);
  if !relaxed_inside() then
    relaxed_enable := false;
  end;
end;

-- entries are symmetric, so the first free one stands for any
function first_free() : entry_t;
begin
  for e : entry_t do
    if free[e] then
      return e;
    end;
  end;
  error "hold buffer overflow";
end;

procedure enter(destination : destination_t; kind : kind_t);
var entry : entry_t;
begin
  assert ghost_count < HEADERS "too many headers for the age range";
  entry := first_free();
  free[entry] := false;
  owner[entry] := OWNER_FLIGHT;
  free_count := free_count - 1;
  if kind != KIND_POSTED then
    request_count := request_count + 1;
  end;
  alias f : flight[flight_count] do
    f.header.destination := destination;
    f.header.class := class_of(kind);
    f.header.relaxed := kind = KIND_RELAXED_COMPLETION;
    f.header.age := ghost_count;
    f.entry := entry;
    f.decided := false;
  end;
  flight_count := flight_count + 1;
  ghost[ghost_count].destination := destination;
  ghost[ghost_count].class := class_of(kind);
  ghost[ghost_count].relaxed := kind = KIND_RELAXED_COMPLETION;
  ghost_count := ghost_count + 1;
end;

procedure return_entry(entry : entry_t; class : class_t);
begin
  assert !free[entry] "entry returned twice";
  free[entry] := true;
  owner[entry] := OWNER_FREE;
  free_count := free_count + 1;
  if class != POSTED then
    request_count := request_count - 1;
  end;
end;

-- a crossbar that never returns non-posted credits is a start choice, so
-- that the two drain properties at the end each see their own states
ruleset stopped : boolean do
  startstate "reset"
  begin
    undefine flight;
    undefine buffer;
    undefine entry_state;
    undefine queue;
    undefine fifo;
    undefine grant;
    undefine ghost;
    flight_count := 0;
    for e : entry_t do
      free[e] := true;
      owner[e] := OWNER_FREE;
    end;
    free_count := ENTRIES;
    request_count := 0;
    for d : destination_t do
      for g : group_t do
        queue[d][g].length := 0;
        releasable[d][g] := 0;
        awaiting_length[d][g] := 0;
      end;
    end;
    fifo_count := 0;
    grant.valid := false;
    relaxed_enable := false;
    nonposted_credits_stopped := stopped;
    ghost_count := 0;
  end;
end;

-- west ingress and stage a

ruleset d0 : destination_t; k0 : kind_t; d1 : destination_t; k1 : kind_t do
  rule "west accept"
    free_count >= 2
    & k0 != KIND_NONE & (k1 != KIND_NONE | d1 = 0)
    & ghost_count + (k1 = KIND_NONE ? 1 : 2) <= HEADERS
    & ((k0 = KIND_POSTED & (k1 = KIND_POSTED | k1 = KIND_NONE))
       | request_count + 2 <= NONPOSTED_LIMIT)
  ==>
  begin
    enter(d0, k0);
    if k1 != KIND_NONE then
      enter(d1, k1);
    end;
  end;
end;

-- stage c, with at most one decided pair still in flight

ruleset conform : boolean do
  rule "decide"
    flight_count > 0 & !flight[flight_count - 1].decided
    & !(flight_count > 2 & flight[1].decided)
  ==>
  var index : position_t;
  var found : boolean;
  var pay_allow : boolean;
  var queue_empty : boolean;
  var posted_clear : boolean;
  var room : fifo_count_t;
  var ahead : age_count_t;
  begin
    found := false;
    for i : position_t do
      if !found & i < flight_count & !flight[i].decided then
        index := i;
        found := true;
      end;
    end;

    alias f : flight[index]; h : flight[index].header do
      pay_allow := !unpaid_in_queue(h.destination, group_of(h.class));
      queue_empty := queue[h.destination][group_of(h.class)].length = 0;
      posted_clear := queue[h.destination][POSTED_QUEUE].length = 0
                      & !in_fifo(h.destination, POSTED_QUEUE);
      room := FIFO_DEPTH - fifo_count;
      ahead := 0;
      for i : position_t do
        if i < index then
          alias older : flight[i] do
            if older.pass then
              room := room - 1;
            end;
            if older.header.destination = h.destination then
              if group_of(older.header.class) = group_of(h.class) then
                queue_empty := queue_empty & older.pass;
                pay_allow := pay_allow & older.paid;
              end;
              if older.header.class = POSTED then
                posted_clear := false;
                ahead := ahead + 1;
              end;
            end;
          end;
        end;
      end;

      f.decided := true;
      f.paid := conform & pay_allow;
      f.pass := f.paid & queue_empty & room > 0 & (h.class = POSTED | posted_clear);
      if h.class = POSTED then
        f.posted_ahead := 0;
      else
        ahead := ahead + queue[h.destination][POSTED_QUEUE].length;
        for i : fifo_index_t do
          if i < fifo_count then
            if fifo[i].destination = h.destination & fifo[i].class = POSTED then
              ahead := ahead + 1;
            end;
          end;
        end;
        f.posted_ahead := ahead;
      end;
    end;
  end;
end;

-- stage x

rule "write"
  flight_count > 0 & flight[0].decided
==>
begin
  alias f : flight[0]; h : flight[0].header do
    if f.pass then
      assert fifo_count < FIFO_DEPTH "east fifo overflow";
      fifo[fifo_count] := h;
      fifo_count := fifo_count + 1;
      return_entry(f.entry, h.class);
    else
      alias q : queue[h.destination][group_of(h.class)] do
        assert !f.paid | q.length = 0 | entry_state[q.slot[q.length - 1]].paid
          "paid entry linked behind an unpaid one";
        assert h.class = POSTED | f.posted_ahead = older_posted(h.age)
          "ordering state misses a posted write";
        buffer[f.entry] := h;
        q.slot[q.length] := f.entry;
        q.length := q.length + 1;
        owner[f.entry] := OWNER_QUEUE;
        entry_state[f.entry].paid := f.paid;
        entry_state[f.entry].posted_ahead := f.posted_ahead;
        entry_state[f.entry].reported := false;
        entry_state[f.entry].relaxed_release := false;
      end;
    end;
  end;

  for i : position_t do
    if i + 1 < flight_count then
      flight[i] := flight[i + 1];
    end;
  end;
  flight_count := flight_count - 1;
  undefine flight[flight_count];
end;

-- re-meter in queue order

ruleset d : destination_t; g : group_t do
  rule "remeter"
    unpaid_in_queue(d, g)
  ==>
  var done : boolean;
  begin
    done := false;
    for k : position_t do
      if !done & k < queue[d][g].length then
        if !entry_state[queue[d][g].slot[k]].paid then
          entry_state[queue[d][g].slot[k]].paid := true;
          done := true;
        end;
      end;
    end;
  end;
end;

-- queue status reports

ruleset d : destination_t; g : group_t do
  rule "report"
    exists k : position_t do
      k < queue[d][g].length & !entry_state[queue[d][g].slot[k]].reported
      & (k = 0 | entry_state[queue[d][g].slot[k - 1]].reported)
      & (base_releasable(d, g, k) | relaxed_releasable(d, g, k))
    end
  ==>
  var done : boolean;
  begin
    done := false;
    for k : position_t do
      if !done & k < queue[d][g].length then
        alias e : queue[d][g].slot[k] do
          if !entry_state[e].reported then
            assert g = POSTED_QUEUE | entry_state[e].posted_ahead = older_posted(buffer[e].age)
              "ordering state misses a posted write";
            entry_state[e].relaxed_release := !base_releasable(d, g, k);
            entry_state[e].reported := true;
            done := true;
          end;
        end;
      end;
    end;
    if releasable[d][g] = ENTRIES then
      error "releasable count beyond the hold buffer";
    end;
    releasable[d][g] := releasable[d][g] + 1;
  end;
end;

-- scheduler pick

ruleset d : destination_t; g : group_t do
  rule "grant"
    !grant.valid & releasable[d][g] > 0 & credit_available(d, g)
  ==>
  begin
    releasable[d][g] := releasable[d][g] - 1;
    awaiting_length[d][g] := awaiting_length[d][g] + 1;
    grant.valid := true;
    grant.destination := d;
    grant.group := g;
  end;
end;

-- release lane

rule "release"
  grant.valid
==>
var h : header_t;
var e : entry_t;
var relaxed_release : boolean;
begin
  alias q : queue[grant.destination][grant.group] do
    if q.length = 0 then
      error "grant for an empty queue";
    end;
    e := q.slot[0];
    if !entry_state[e].reported then
      error "grant for an entry not reported releasable";
    end;
    for k : position_t do
      if k + 1 < q.length then
        q.slot[k] := q.slot[k + 1];
      end;
    end;
    q.length := q.length - 1;
    undefine q.slot[q.length];
  end;

  h := buffer[e];
  if h.destination != grant.destination | group_of(h.class) != grant.group then
    error "released entry does not belong to the granted queue";
  end;
  if awaiting_length[grant.destination][grant.group] = 0 then
    error "released length without a grant";
  end;
  awaiting_length[grant.destination][grant.group] :=
    awaiting_length[grant.destination][grant.group] - 1;
  relaxed_release := entry_state[e].relaxed_release;
  undefine buffer[e];
  undefine entry_state[e];
  return_entry(e, h.class);
  undefine grant;
  grant.valid := false;

  depart(h, relaxed_release);
end;

-- east pins

ruleset lanes : 1..2 do
  rule "east transfer"
    fifo_count >= lanes
  ==>
  var h : header_t;
  begin
    if lanes = 2 then
      assert fifo[0].age < fifo[1].age "east lane 1 older than lane 0";
    end;
    for n : 1..2 do
      if n <= lanes then
        h := fifo[0];
        for i : fifo_index_t do
          if i + 1 < fifo_count then
            fifo[i] := fifo[i + 1];
          end;
        end;
        fifo_count := fifo_count - 1;
        undefine fifo[fifo_count];
        depart(h, false);
      end;
    end;
  end;
end;

-- relaxed-ordering enable

-- the enable is toggled only while a relaxed completion is inside and is
-- cleared when the last one has left, to keep its value out of every other
-- state

rule "set relaxed enable"
  !relaxed_enable & relaxed_inside()
==>
begin
  relaxed_enable := true;
end;

rule "clear relaxed enable"
  relaxed_enable
==>
begin
  relaxed_enable := false;
end;

-- ownership and conservation

function ownership_holds() : boolean;
var flights : entry_count_t;
var queued : entry_count_t;
var frees : entry_count_t;
var requests : entry_count_t;
begin
  for i : position_t do
    if i < flight_count then
      if owner[flight[i].entry] != OWNER_FLIGHT then
        return false;
      end;
    end;
  end;
  queued := 0;
  for d : destination_t do
    for g : group_t do
      for k : position_t do
        if k < queue[d][g].length then
          if owner[queue[d][g].slot[k]] != OWNER_QUEUE then
            return false;
          end;
        end;
      end;
      queued := queued + queue[d][g].length;
    end;
  end;

  flights := 0;
  frees := 0;
  requests := 0;
  for e : entry_t do
    switch owner[e]
    case OWNER_FREE:
      if !free[e] then
        return false;
      end;
      frees := frees + 1;
    case OWNER_FLIGHT:
      flights := flights + 1;
    case OWNER_QUEUE:
      queued := queued - 1;
    else
    end;
    if owner[e] != OWNER_FREE & free[e] then
      return false;
    end;
    if (owner[e] = OWNER_QUEUE) & buffer[e].class != POSTED then
      requests := requests + 1;
    end;
  end;
  for i : position_t do
    if i < flight_count & flight[i].header.class != POSTED then
      requests := requests + 1;
    end;
  end;
  return flights = flight_count & queued = 0 & frees = free_count & requests = request_count;
end;

function conservation_holds() : boolean;
var mask : 0..(1 << (HEADERS + 1));
var count : age_count_t;
begin
  mask := 0;
  count := 0;
  for i : position_t do
    if i < flight_count then
      mask := mask + (1 << flight[i].header.age);
      count := count + 1;
    end;
  end;
  for e : entry_t do
    if owner[e] = OWNER_QUEUE then
      mask := mask + (1 << buffer[e].age);
      count := count + 1;
    end;
  end;
  for i : fifo_index_t do
    if i < fifo_count then
      mask := mask + (1 << fifo[i].age);
      count := count + 1;
    end;
  end;
  return count = ghost_count & mask = (1 << ghost_count) - 1;
end;

invariant "entry ownership"
  ownership_holds();

invariant "no header lost or duplicated"
  conservation_holds();

invariant "non-posted limit"
  request_count <= NONPOSTED_LIMIT;

invariant "a reported entry stays releasable"
  forall d : destination_t do forall g : group_t do forall k : position_t do
    (k < queue[d][g].length & entry_state[queue[d][g].slot[k]].reported) ->
      (base_releasable(d, g, k) | entry_state[queue[d][g].slot[k]].relaxed_release)
  end end end;

-- deadlock freedom

liveness "every header leaves"
  nonposted_credits_stopped | ghost_count = 0;

liveness "posted writes flow without non-posted credits"
  !nonposted_credits_stopped
  | (free_count >= 2 & forall a : age_t do a < ghost_count -> ghost[a].class != POSTED end);
