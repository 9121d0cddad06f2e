const
  BUCKETS : 2;
  -- a charge must outlast four cycles of refill, or a stale word at the
  -- bypass distances would go unseen
  RATE : 1;
  BURST : 5;
  SHORT : 2;
  LONG : 5;
  ELAPSED_LIMIT : 5;
  ENTRIES : 5;
  WEST_DEPTH : 4;
  FIFO_DEPTH : 2;

type
  bucket_t : 0..BUCKETS-1;
  length_t : SHORT..LONG;
  token_t : 0..BURST;
  elapsed_t : 0..ELAPSED_LIMIT;
  entry_count_t : 0..ENTRIES;
  position_t : 0..ENTRIES-1;
  west_index_t : 0..WEST_DEPTH-1;
  west_count_t : 0..WEST_DEPTH;
  fifo_count_t : 0..FIFO_DEPTH;

  operation_t : enum { INGRESS, REMETER };
  offer_t : enum { OFFER_NONE, OFFER_BUCKET_0, OFFER_BUCKET_1 };

  -- elapsed is the distance from the word's timestamp to the current cycle,
  -- saturated where the refill reaches the burst from any token count
  word_t : record
    tokens : token_t;
    elapsed : elapsed_t;
  end;

  request_t : record
    bucket : bucket_t;
  end;

  stage_t : record
    valid : boolean;
    operation : operation_t;
    bucket : bucket_t;
  end;

  written_t : record
    valid : boolean;
    bucket : bucket_t;
    word : word_t;
  end;

  result_t : record
    valid : boolean;
    operation : operation_t;
    bucket : bucket_t;
    paid : boolean;
    pass : boolean;
  end;

  entry_t : record
    bucket : bucket_t;
    paid : boolean;
    remetering : boolean;
  end;

var
  west : array [west_index_t] of request_t;
  west_count : west_count_t;
  west_ready : boolean;

  stage_sram : stage_t;
  stage_r : stage_t;
  read_word : word_t;
  stage_e1 : stage_t;
  word_e1 : word_t;
  stage_e2 : stage_t;
  word_e2 : word_t;
  stage_c : stage_t;
  word_c : word_t;
  stage_x : result_t;

  memory : array [bucket_t] of word_t;
  -- write-backs of the last two cycles, newest first
  written : array [1..2] of written_t;

  free_entries : entry_count_t;
  queue : array [position_t] of entry_t;
  queue_length : entry_count_t;
  fifo_count : fifo_count_t;

  -- reference bucket, refilled every cycle and charged at stage c
  reference : array [bucket_t] of token_t;

-- helpers

-- bucket 0 carries long headers and bucket 1 short ones
function length_of(bucket : bucket_t) : length_t;
begin
  if bucket = 0 then
    return LONG;
  end;
  return SHORT;
end;

function minimum(a : 0..LONG; b : 0..LONG) : 0..LONG;
begin
  if a < b then
    return a;
  end;
  return b;
end;

procedure age(var w : word_t);
begin
  if !isundefined(w.elapsed) then
    if w.elapsed < ELAPSED_LIMIT then
      w.elapsed := w.elapsed + 1;
    end;
  end;
end;

procedure push_west(offer : offer_t);
begin
  if west_count = WEST_DEPTH then
    error "west skid overflow";
  end;
  west[west_count].bucket := (offer = OFFER_BUCKET_0 ? 0 : 1);
  west_count := west_count + 1;
end;

function unpaid_queued() : boolean;
begin
  return exists k : position_t do k < queue_length & !queue[k].paid end;
end;

function remeter_candidate() : boolean;
begin
  return exists k : position_t do
    k < queue_length & !queue[k].paid & !queue[k].remetering
    & forall j : position_t do j < k -> queue[j].paid end
  end;
end;

startstate "configured"
begin
  undefine west;
  undefine stage_sram;
  undefine stage_r;
  undefine read_word;
  undefine stage_e1;
  undefine word_e1;
  undefine stage_e2;
  undefine word_e2;
  undefine stage_c;
  undefine word_c;
  undefine stage_x;
  undefine written;
  undefine queue;
  west_count := 0;
  west_ready := true;
  stage_sram.valid := false;
  stage_r.valid := false;
  stage_e1.valid := false;
  stage_e2.valid := false;
  stage_c.valid := false;
  stage_x.valid := false;
  written[1].valid := false;
  written[2].valid := false;
  for b : bucket_t do
    memory[b].tokens := BURST;
    memory[b].elapsed := 0;
    reference[b] := BURST;
  end;
  free_entries := ENTRIES;
  queue_length := 0;
  fifo_count := 0;
end;

-- one clock cycle, with that cycle's inputs as the ruleset

ruleset offer0 : offer_t; offer1 : offer_t; east_ready : boolean; grant : boolean;
        remeter : boolean do
  rule "cycle"
    (west_ready | (offer0 = OFFER_NONE & offer1 = OFFER_NONE))
    & (offer0 != OFFER_NONE | offer1 = OFFER_NONE)
    & (fifo_count > 0 | !east_ready)
    & (!grant | (queue_length > 0 & queue[0].paid))
    & (!remeter | (west_count = 0 & remeter_candidate()))
  ==>
  var word : word_t;
  var refilled : 0..BURST + RATE * ELAPSED_LIMIT;
  var conform : boolean;
  var paid : boolean;
  var pass : boolean;
  var pay_allow : boolean;
  var queue_empty : boolean;
  var room : boolean;
  var write : written_t;
  var previous_x : result_t;
  var taken : boolean;
  begin
    -- stored words age, the reference fills
    for b : bucket_t do
      age(memory[b]);
      if reference[b] + RATE < BURST then
        reference[b] := reference[b] + RATE;
      else
        reference[b] := BURST;
      end;
    end;
    age(read_word);
    age(word_e1);
    age(word_e2);
    age(word_c);
    for i : 1..2 do
      if written[i].valid then
        age(written[i].word);
      end;
    end;

    -- stage c
    previous_x := stage_x;
    undefine write;
    write.valid := false;
    undefine stage_x;
    stage_x.valid := false;
    if stage_c.valid then
      alias s : stage_c do
        if written[1].valid & written[1].bucket = s.bucket then
          word := written[1].word;
        elsif written[2].valid & written[2].bucket = s.bucket then
          word := written[2].word;
        else
          word := word_c;
        end;

        refilled := word.tokens + RATE * word.elapsed;
        if refilled > BURST then
          refilled := BURST;
        end;
        if refilled != reference[s.bucket] then
          error "access saw a stale bucket word";
        end;
        conform := refilled >= minimum(length_of(s.bucket), BURST);

        paid := false;
        pass := false;
        if s.operation = INGRESS then
          pay_allow := !unpaid_queued()
                       & !(previous_x.valid & previous_x.operation = INGRESS
                           & !previous_x.pass & !previous_x.paid);
          queue_empty := queue_length = 0
                         & !(previous_x.valid & previous_x.operation = INGRESS & !previous_x.pass);
          room := fifo_count
                  + ((previous_x.valid & previous_x.operation = INGRESS & previous_x.pass) ? 1 : 0)
                  < FIFO_DEPTH;
          paid := conform & pay_allow;
          pass := paid & queue_empty & room;
        elsif s.operation = REMETER then
          paid := conform;
        end;

        write.valid := true;
        write.bucket := s.bucket;
        write.word.elapsed := 0;
        if paid then
          write.word.tokens := refilled - length_of(s.bucket);
          reference[s.bucket] := reference[s.bucket] - length_of(s.bucket);
        else
          write.word.tokens := refilled;
        end;

        stage_x.valid := true;
        stage_x.operation := s.operation;
        stage_x.bucket := s.bucket;
        stage_x.paid := paid;
        stage_x.pass := pass;
      end;
    end;

    -- stage e2 to c
    stage_c := stage_e2;
    word_c := word_e2;

    -- stage e1 bypass
    stage_e2 := stage_e1;
    undefine word_e2;
    if stage_e1.valid then
      if written[1].valid & written[1].bucket = stage_e1.bucket then
        word_e2 := written[1].word;
      elsif written[2].valid & written[2].bucket = stage_e1.bucket then
        word_e2 := written[2].word;
      else
        if isundefined(word_e1.tokens) then
          error "read data of a collision used";
        end;
        word_e2 := word_e1;
      end;
    end;

    -- stage r: read data registered beside the bank
    stage_e1 := stage_r;
    word_e1 := read_word;

    -- stage sram, where a write of the same word makes the read unknown
    stage_r := stage_sram;
    undefine read_word;
    if stage_sram.valid then
      if !(write.valid & write.bucket = stage_sram.bucket) then
        read_word := memory[stage_sram.bucket];
      end;
    end;

    -- stage a, where the re-meter lane takes only a free bank
    undefine stage_sram;
    stage_sram.valid := false;
    if west_count > 0 then
      if free_entries = 0 then
        error "hold buffer overflow";
      end;
      free_entries := free_entries - 1;
      stage_sram.valid := true;
      stage_sram.operation := INGRESS;
      stage_sram.bucket := west[0].bucket;
      for i : west_index_t do
        if i + 1 < west_count then
          west[i] := west[i + 1];
        end;
      end;
      west_count := west_count - 1;
      undefine west[west_count];
    elsif remeter then
      taken := false;
      for k : position_t do
        if !taken & k < queue_length then
          if !queue[k].paid then
            assert !queue[k].remetering "re-meter issued twice";
            queue[k].remetering := true;
            stage_sram.valid := true;
            stage_sram.operation := REMETER;
            stage_sram.bucket := queue[k].bucket;
            taken := true;
          end;
        end;
      end;
    end;

    -- bank write at the end of stage c
    if write.valid then
      memory[write.bucket] := write.word;
    end;
    written[2] := written[1];
    written[1] := write;

    -- east pins take up to a pair
    if east_ready then
      if fifo_count >= 2 then
        fifo_count := fifo_count - 2;
      else
        fifo_count := 0;
      end;
    end;

    -- release of the queue head
    if grant then
      for k : position_t do
        if k + 1 < queue_length then
          queue[k] := queue[k + 1];
        end;
      end;
      queue_length := queue_length - 1;
      undefine queue[queue_length];
      free_entries := free_entries + 1;
    end;

    -- stage x
    if previous_x.valid then
      alias p : previous_x do
        if p.operation = INGRESS then
          if p.pass then
            if fifo_count = FIFO_DEPTH then
              error "east fifo overflow";
            end;
            fifo_count := fifo_count + 1;
            free_entries := free_entries + 1;
          else
            queue[queue_length].bucket := p.bucket;
            queue[queue_length].paid := p.paid;
            queue[queue_length].remetering := false;
            queue_length := queue_length + 1;
          end;
        elsif p.operation = REMETER then
          for k : position_t do
            if k < queue_length then
              if queue[k].remetering then
                queue[k].remetering := false;
                queue[k].paid := p.paid;
              end;
            end;
          end;
        end;
      end;
    end;

    -- west pins into the skid
    if offer0 != OFFER_NONE then
      push_west(offer0);
    end;
    if offer1 != OFFER_NONE then
      push_west(offer1);
    end;

    -- ready for the next cycle covers a whole pair
    west_ready := west_count + 2 <= WEST_DEPTH & free_entries >= west_count + 2;
  end;
end;

invariant "paid entries are a prefix"
  forall k : position_t do
    (k > 0 & k < queue_length) -> (queue[k].paid -> queue[k - 1].paid)
  end;

function holds_entry(s : stage_t) : boolean;
begin
  return s.valid & s.operation = INGRESS;
end;

-- every hold entry is free, reserved by a header in flight, or queued
function reserved() : entry_count_t;
var count : entry_count_t;
begin
  count := queue_length;
  for stage : 0..4 do
    if (stage = 0 & holds_entry(stage_sram)) | (stage = 1 & holds_entry(stage_r))
       | (stage = 2 & holds_entry(stage_e1)) | (stage = 3 & holds_entry(stage_e2))
       | (stage = 4 & holds_entry(stage_c)) then
      count := count + 1;
    end;
  end;
  if stage_x.valid & stage_x.operation = INGRESS then
    count := count + 1;
  end;
  return count;
end;

invariant "hold entries add up"
  free_entries + reserved() = ENTRIES;
