-- owners' learn streams through the chip's routing to the mirror instances

const
  STREAMS: 2;
  MIRRORS: 2;
  REMAINDERS: 1;
  PORTS: 2;
  WAYS: 1;
  TIME_MODULUS: 1;
  RESETS: 1;
  ALL_CHANGES: true;
  BAD_WORDS: true;

  -- fault switches, the defaults are the design
  -- TOURNAMENT false: the merge grants the head older than every other head
  -- ROUTING_DISCARDS false: the routing keeps a held word across core reset
  -- RECEIVER_CHECKS false: receivers take every word
  TOURNAMENT: true;
  ROUTING_DISCARDS: true;
  RECEIVER_CHECKS: true;

type
  stream_t: 0..STREAMS-1;
  mirror_t: scalarset(MIRRORS);
  remainder_t: 0..REMAINDERS-1;
  port_t: 0..PORTS-1;
  way_t: 0..WAYS-1;
  way_or_none_t: 0..WAYS;
  age_t: 0..TIME_MODULUS-1;
  resets_t: 0..RESETS;
  choice_t: 0..STREAMS;

  entry_t: record
    valid: boolean;
    static: boolean;
    remainder: remainder_t;
    port: port_t;
  end;

  bucket_t: array [way_t] of entry_t;

  operation_t: enum {LEARN, AGE, MOVE, STATIC_ADD, DELETE, UNKNOWN};

  -- age counts core cycles since the owner stamped the word
  word_t: record
    partition: stream_t;
    remainder: remainder_t;
    port: port_t;
    operation: operation_t;
    age: age_t;
  end;

  held_t: record
    full: boolean;
    word: word_t;
    taken: array [mirror_t] of boolean;
  end;

  buffer_t: record
    full: boolean;
    word: word_t;
  end;

  fault_t: enum {WRONG_PARTITION, UNKNOWN_OPERATION};

var
  owner: array [stream_t] of bucket_t;
  routing: array [stream_t] of held_t;
  receiver: array [mirror_t] of array [stream_t] of buffer_t;
  mirror: array [mirror_t] of array [stream_t] of bucket_t;
  resets_left: resets_t;

procedure clear_bucket(var bucket: bucket_t);
begin
  for way: way_t do
    bucket[way].valid := false;
    undefine bucket[way].static;
    undefine bucket[way].remainder;
    undefine bucket[way].port;
  endfor;
end;

function find_way(bucket: bucket_t; remainder: remainder_t): way_or_none_t;
begin
  for way: way_t do
    if bucket[way].valid then
      if bucket[way].remainder = remainder then
        return way;
      endif;
    endif;
  endfor;
  return WAYS;
end;

function find_free(bucket: bucket_t): way_or_none_t;
begin
  for way: way_t do
    if !bucket[way].valid then
      return way;
    endif;
  endfor;
  return WAYS;
end;

function needs_port(operation: operation_t): boolean;
begin
  return operation = LEARN | operation = MOVE | operation = STATIC_ADD;
end;

-- changes that an owner sends from a bucket, and that a mirror expects
function expected(bucket: bucket_t; word: word_t): boolean;
var
  way: way_or_none_t;
begin
  way := find_way(bucket, word.remainder);
  if way = WAYS then
    return (word.operation = LEARN | word.operation = STATIC_ADD) & find_free(bucket) != WAYS;
  endif;
  switch word.operation
  case MOVE:
    return !bucket[way].static & bucket[way].port != word.port;
  case AGE:
    return !bucket[way].static;
  case STATIC_ADD, DELETE:
    return true;
  else
    return false;
  endswitch;
end;

procedure apply(var bucket: bucket_t; word: word_t);
var
  way: way_or_none_t;
begin
  way := find_way(bucket, word.remainder);
  if way = WAYS then
    way := find_free(bucket);
  endif;
  switch word.operation
  case LEARN, STATIC_ADD:
    bucket[way].valid := true;
    bucket[way].static := word.operation = STATIC_ADD;
    bucket[way].remainder := word.remainder;
    bucket[way].port := word.port;
  case MOVE:
    bucket[way].port := word.port;
  case AGE, DELETE:
    bucket[way].valid := false;
    undefine bucket[way].static;
    undefine bucket[way].remainder;
    undefine bucket[way].port;
  endswitch;
end;

-- serial arithmetic: a is older than b when (b - a) mod M lies in 1 .. M/2 - 1
function older(a: word_t; b: word_t): boolean;
var
  distance: age_t;
begin
  distance := (a.age + TIME_MODULUS - b.age) % TIME_MODULUS;
  return distance >= 1 & distance < TIME_MODULUS / 2;
end;

-- match of two heads: the older word, else the lower-numbered stream
function match(m: mirror_t; a: choice_t; b: choice_t): choice_t;
begin
  if a = STREAMS then
    return b;
  endif;
  if b = STREAMS then
    return a;
  endif;
  if older(receiver[m][b].word, receiver[m][a].word) then
    return b;
  endif;
  return a;
end;

function head(m: mirror_t; k: stream_t): choice_t;
begin
  if receiver[m][k].full then
    return k;
  endif;
  return STREAMS;
end;

function tournament(m: mirror_t): choice_t;
var
  left: choice_t;
  right: choice_t;
begin
  left := match(m, head(m, 0), head(m, 1));
  if STREAMS > 3 then
    right := match(m, head(m, 2), head(m, 3));
  elsif STREAMS > 2 then
    right := head(m, 2);
  else
    right := STREAMS;
  endif;
  return match(m, left, right);
end;

-- the head that no other head beats
function all_pairs(m: mirror_t): choice_t;
var
  wins: boolean;
begin
  for k: stream_t do
    if receiver[m][k].full then
      wins := true;
      for j: stream_t do
        if j != k & receiver[m][j].full then
          if older(receiver[m][j].word, receiver[m][k].word) then
            wins := false;
          elsif j < k & !older(receiver[m][k].word, receiver[m][j].word) then
            wins := false;
          endif;
        endif;
      endfor;
      if wins then
        return k;
      endif;
    endif;
  endfor;
  return STREAMS;
end;

function grant(m: mirror_t): choice_t;
begin
  if TOURNAMENT then
    return tournament(m);
  endif;
  return all_pairs(m);
end;

function make_word(k: stream_t; remainder: remainder_t; operation: operation_t; port: port_t): word_t;
var
  word: word_t;
begin
  word.partition := k;
  word.remainder := remainder;
  word.operation := operation;
  word.age := 0;
  if needs_port(operation) then
    word.port := port;
  else
    undefine word.port;
  endif;
  return word;
end;

-- owner changes its copy and sends the word when its routing is free
ruleset k: stream_t; operation: operation_t; remainder: remainder_t; port: port_t do
  rule "owner change"
    operation != UNKNOWN & !routing[k].full & (needs_port(operation) | port = 0) &
    (ALL_CHANGES | operation = LEARN | operation = AGE) &
    expected(owner[k], make_word(k, remainder, operation, port))
  ==>
  begin
    apply(owner[k], make_word(k, remainder, operation, port));
    routing[k].full := true;
    routing[k].word := make_word(k, remainder, operation, port);
    for m: mirror_t do
      routing[k].taken[m] := false;
    endfor;
  endrule;
endruleset;

-- a misrouted word or an unknown operation on stream 0
ruleset fault: fault_t do
  rule "bad word on the link"
    BAD_WORDS & !routing[0].full
  ==>
  begin
    routing[0].full := true;
    routing[0].word.remainder := 0;
    routing[0].word.age := 0;
    undefine routing[0].word.port;
    if fault = WRONG_PARTITION then
      routing[0].word.partition := 1 % STREAMS;
      routing[0].word.operation := AGE;
    else
      routing[0].word.partition := 0;
      routing[0].word.operation := UNKNOWN;
    endif;
    for m: mirror_t do
      routing[0].taken[m] := false;
    endfor;
  endrule;
endruleset;

-- the routing holds a word until every instance has taken it
ruleset k: stream_t; m: mirror_t do
  rule "stream transfer"
    routing[k].full & !routing[k].taken[m] & !receiver[m][k].full
  ==>
  var
    drop: boolean;
  begin
    drop := routing[k].word.operation = UNKNOWN | routing[k].word.partition != k;
    if !(RECEIVER_CHECKS & drop) then
      receiver[m][k].full := true;
      receiver[m][k].word := routing[k].word;
    endif;
    routing[k].taken[m] := true;
    if forall n: mirror_t do routing[k].taken[n] endforall then
      undefine routing[k];
      routing[k].full := false;
    endif;
  endrule;
endruleset;

-- the merge moves one head into the bank, and the bank applies it
ruleset m: mirror_t do
  rule "merge"
    grant(m) != STREAMS
  ==>
  var
    k: stream_t;
    word: word_t;
  begin
    k := grant(m);
    word := receiver[m][k].word;

    -- when one window of half the timestamp range holds every head, the oldest goes first
    if exists i: stream_t do
         receiver[m][i].full &
         forall j: stream_t do
           !receiver[m][j].full |
           (receiver[m][i].word.age + TIME_MODULUS - receiver[m][j].word.age) % TIME_MODULUS < TIME_MODULUS / 2
         endforall
       endexists then
      assert forall j: stream_t do
          !receiver[m][j].full | !older(receiver[m][j].word, word)
        endforall "merge takes a younger head first";
    endif;

    assert word.partition = k "word written into another stream's partition";
    assert word.operation != UNKNOWN "unknown operation applied";
    assert expected(mirror[m][word.partition], word) "mirror receives a change that its bucket does not expect";
    apply(mirror[m][word.partition], word);
    undefine receiver[m][k];
    receiver[m][k].full := false;
  endrule;
endruleset;

-- a core cycle passes for every word in flight
rule "core cycle"
  TIME_MODULUS > 1 &
  (exists k: stream_t do routing[k].full endexists |
   exists m: mirror_t do exists k: stream_t do receiver[m][k].full endexists endexists)
==>
begin
  for k: stream_t do
    if routing[k].full then
      routing[k].word.age := (routing[k].word.age + 1) % TIME_MODULUS;
    endif;
    for m: mirror_t do
      if receiver[m][k].full then
        receiver[m][k].word.age := (receiver[m][k].word.age + 1) % TIME_MODULUS;
      endif;
    endfor;
  endfor;
endrule;

procedure core_reset();
begin
  for k: stream_t do
    clear_bucket(owner[k]);
    for m: mirror_t do
      clear_bucket(mirror[m][k]);
      undefine receiver[m][k];
      receiver[m][k].full := false;
    endfor;
    if ROUTING_DISCARDS then
      undefine routing[k];
      routing[k].full := false;
    endif;
  endfor;
end;

-- every core is reset in the same cycle, and each clears its tables
rule "core reset"
  resets_left > 0
==>
begin
  core_reset();
  resets_left := resets_left - 1;
endrule;

startstate "power-up"
begin
  undefine routing;
  for k: stream_t do
    routing[k].full := false;
  endfor;
  core_reset();
  resets_left := RESETS;
endstartstate;

function quiet(): boolean;
begin
  return forall k: stream_t do
      !routing[k].full & forall m: mirror_t do !receiver[m][k].full endforall
    endforall;
end;

function same_bucket(a: bucket_t; b: bucket_t): boolean;
begin
  for way: way_t do
    if a[way].valid != b[way].valid then
      return false;
    endif;
    if a[way].valid then
      if a[way].static != b[way].static | a[way].remainder != b[way].remainder |
         a[way].port != b[way].port then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

invariant "quiet mirrors equal their owners"
  !quiet() |
  forall m: mirror_t do forall k: stream_t do same_bucket(mirror[m][k], owner[k]) endforall endforall;

invariant "receivers hold only their own stream's partition"
  forall m: mirror_t do forall k: stream_t do
    !receiver[m][k].full | !RECEIVER_CHECKS | receiver[m][k].word.partition = k
  endforall endforall;

liveness "streams drain"
  quiet();
