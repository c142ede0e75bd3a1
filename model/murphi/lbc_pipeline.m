-- Gilgit-LBC flow and symbol pipeline

const
  -- data path scaled down
  SEQ_MOD: 4;     -- 256
  COUNT_MOD: 2;

type
  Flow: scalarset(2);
  Slot: scalarset(2);
  Seq: 0..SEQ_MOD-1;
  Count: 0..COUNT_MOD-1;
  Result: enum {IN_ORDER, LOSS, OLD, NOT_CHECKED};

  -- request with its one-at-a-time outcome
  Request: record
    flow: Flow;
    slot: Slot;
    track: boolean;
    seq: Seq;
    expect_flow: Seq;
    expect_result: Result;
    expect_symbol: Count;
    expect_correlated: boolean;
  end;

var
  -- table macros
  flow_table: array[Flow] of Seq;
  symbol_table: array[Flow] of array[Slot] of Count;

  -- tables after one-at-a-time execution of every request issued so far
  reference_flow: array[Flow] of Seq;
  reference_symbol: array[Flow] of array[Slot] of Count;

  -- F0: request, flow read data, forward selects for F1
  f0_valid: boolean;
  f0: Request;
  f0_read: Seq;
  f0_forward_f1: boolean;
  f0_forward_s1: boolean;

  -- F1: flow result register, symbol read data, forward selects for S1
  f1_valid: boolean;
  f1: Request;
  f1_flow: Seq;
  f1_result: Result;
  f1_read: Count;
  f1_forward_s1: boolean;
  f1_forward_r: boolean;

  -- S1: flow word written at this edge, symbol result register
  s1_valid: boolean;
  s1: Request;
  s1_flow: Seq;
  s1_result: Result;
  s1_symbol: Count;
  s1_correlated: boolean;

  -- R: symbol word written at this edge
  r_valid: boolean;
  r_flow: Flow;
  r_slot: Slot;
  r_symbol: Count;

-- update the expected sequence by the sequence rule
procedure flow_step(word: Seq; request: Request; var next: Seq; var result: Result);
var
  distance: Seq;
begin
  if !request.track then
    next := word;
    result := NOT_CHECKED;
  else
    distance := (request.seq + SEQ_MOD - word) % SEQ_MOD;
    if distance = 0 then
      result := IN_ORDER;
      next := (request.seq + 1) % SEQ_MOD;
    elsif distance < SEQ_MOD / 2 then
      result := LOSS;
      next := (request.seq + 1) % SEQ_MOD;
    else
      result := OLD;
      next := word;
    end;
  end;
end;

-- count the message in the symbol word
procedure symbol_step(word: Count; flow_result: Result; var next: Count; var correlated: boolean);
begin
  if flow_result = OLD then
    next := word;
    correlated := false;
  else
    correlated := word != 0;
    next := (word + 1) % COUNT_MOD;
  end;
end;

-- advance every register by one clk_core edge
procedure clock_edge(arriving: boolean; incoming: Request);
var
  request: Request;
  flow_word: Seq;
  symbol_word: Count;
  next_flow: Seq;
  next_result: Result;
  next_symbol: Count;
  next_correlated: boolean;
  read_flow: Seq;
  read_symbol: Count;
  forward_f1: boolean;
  forward_s1: boolean;
  symbol_forward_s1: boolean;
  symbol_forward_r: boolean;
begin
  -- check write data and response against one-at-a-time execution
  if f1_valid then
    assert f1_flow = f1.expect_flow "flow write data differs from one-at-a-time execution";
    assert f1_result = f1.expect_result "sequence result differs from one-at-a-time execution";
  end;
  if s1_valid then
    assert s1_symbol = s1.expect_symbol "symbol write data differs from one-at-a-time execution";
    assert s1_correlated = s1.expect_correlated "correlation differs from one-at-a-time execution";
  end;

  -- compare and update the flow word in F1
  if f0_valid then
    if f0_forward_f1 then
      flow_word := f1_flow;
    elsif f0_forward_s1 then
      flow_word := s1_flow;
    else
      flow_word := f0_read;
    end;
    flow_step(flow_word, f0, next_flow, next_result);
  end;

  -- compare and update the symbol word in S1
  if f1_valid then
    if f1_forward_s1 then
      symbol_word := s1_symbol;
    elsif f1_forward_r then
      symbol_word := r_symbol;
    else
      symbol_word := f1_read;
    end;
    symbol_step(symbol_word, f1_result, next_symbol, next_correlated);
  end;

  -- sample read addresses before the writes of this edge
  if arriving then
    read_flow := flow_table[incoming.flow];
  end;
  if f0_valid then
    read_symbol := symbol_table[f0.flow][f0.slot];
  end;

  -- compare forward selects one stage early
  forward_f1 := false;
  forward_s1 := false;
  if arriving & f0_valid then
    forward_f1 := incoming.flow = f0.flow;
  end;
  if arriving & f1_valid then
    forward_s1 := incoming.flow = f1.flow;
  end;
  symbol_forward_s1 := false;
  symbol_forward_r := false;
  if f0_valid & f1_valid then
    symbol_forward_s1 := f0.flow = f1.flow & f0.slot = f1.slot;
  end;
  if f0_valid & s1_valid then
    symbol_forward_r := f0.flow = s1.flow & f0.slot = s1.slot;
  end;

  -- write flow word from F1, symbol word from S1
  if f1_valid then
    flow_table[f1.flow] := f1_flow;
  end;
  if s1_valid then
    symbol_table[s1.flow][s1.slot] := s1_symbol;
  end;

  -- load R
  r_valid := s1_valid;
  if s1_valid then
    r_flow := s1.flow;
    r_slot := s1.slot;
    r_symbol := s1_symbol;
  else
    undefine r_flow;
    undefine r_slot;
    undefine r_symbol;
  end;

  -- load S1
  s1_valid := f1_valid;
  if f1_valid then
    s1 := f1;
    s1_flow := f1_flow;
    s1_result := f1_result;
    s1_symbol := next_symbol;
    s1_correlated := next_correlated;
  else
    undefine s1;
    undefine s1_flow;
    undefine s1_result;
    undefine s1_symbol;
    undefine s1_correlated;
  end;

  -- load F1
  f1_valid := f0_valid;
  f1_forward_s1 := symbol_forward_s1;
  f1_forward_r := symbol_forward_r;
  if f0_valid then
    f1 := f0;
    f1_flow := next_flow;
    f1_result := next_result;
    f1_read := read_symbol;
  else
    undefine f1;
    undefine f1_flow;
    undefine f1_result;
    undefine f1_read;
  end;

  -- load F0 and run the request one at a time on the reference tables
  f0_valid := arriving;
  f0_forward_f1 := forward_f1;
  f0_forward_s1 := forward_s1;
  if arriving then
    request := incoming;
    flow_step(reference_flow[request.flow], request, request.expect_flow, request.expect_result);
    symbol_step(reference_symbol[request.flow][request.slot], request.expect_result,
                request.expect_symbol, request.expect_correlated);
    reference_flow[request.flow] := request.expect_flow;
    reference_symbol[request.flow][request.slot] := request.expect_symbol;
    f0 := request;
    f0_read := read_flow;
  else
    undefine f0;
    undefine f0_read;
  end;
end;

startstate "tables cleared"
begin
  for flow: Flow do
    flow_table[flow] := 0;
    reference_flow[flow] := 0;
    for slot: Slot do
      symbol_table[flow][slot] := 0;
      reference_symbol[flow][slot] := 0;
    end;
  end;
  f0_valid := false;
  f0_forward_f1 := false;
  f0_forward_s1 := false;
  f1_valid := false;
  f1_forward_s1 := false;
  f1_forward_r := false;
  s1_valid := false;
  r_valid := false;
  undefine f0;
  undefine f0_read;
  undefine f1;
  undefine f1_flow;
  undefine f1_result;
  undefine f1_read;
  undefine s1;
  undefine s1_flow;
  undefine s1_result;
  undefine s1_symbol;
  undefine s1_correlated;
  undefine r_flow;
  undefine r_slot;
  undefine r_symbol;
end;

-- leave the slot empty
rule "idle slot"
  true
==>
var
  incoming: Request;
begin
  undefine incoming;
  clock_edge(false, incoming);
end;

-- issue a request of the tracking tap
ruleset flow: Flow; slot: Slot; seq: Seq do
  rule "tracked request"
    true
  ==>
  var
    incoming: Request;
  begin
    undefine incoming;
    incoming.flow := flow;
    incoming.slot := slot;
    incoming.track := true;
    incoming.seq := seq;
    clock_edge(true, incoming);
  end;
end;

-- issue a request of an untracked tap
ruleset flow: Flow; slot: Slot do
  rule "untracked request"
    true
  ==>
  var
    incoming: Request;
  begin
    undefine incoming;
    incoming.flow := flow;
    incoming.slot := slot;
    incoming.track := false;
    clock_edge(true, incoming);
  end;
end;

-- compare the tables once the writes have drained
invariant "tables equal one-at-a-time execution when drained"
  (f0_valid | f1_valid | s1_valid) |
  (forall flow: Flow do
     flow_table[flow] = reference_flow[flow] &
     forall slot: Slot do
       symbol_table[flow][slot] = reference_symbol[flow][slot]
     end
   end);
