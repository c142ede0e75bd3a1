-- Gilgit-LBC flow sequence rules

const
  -- design sizes scaled down
  SEQ_MOD: 8;     -- 256
  HALF: 4;        -- 128
  SUB_MAX: 1;     -- 127
  RUN_MAX: 3;     -- 255
  LOSS_MOD: 4;    -- 2^24
  BURST_MOD: 2;   -- 2^16

  -- network bounds
  CHANNEL: 3;
  LAG_MAX: 4;

type
  Seq: 0..SEQ_MOD-1;
  Sub: 0..SUB_MAX;
  Run: 0..RUN_MAX;
  Losses: 0..LOSS_MOD-1;
  Bursts: 0..BURST_MOD-1;
  Lag: 1..LAG_MAX;
  Ahead: 0..LAG_MAX;
  Count: 0..CHANNEL;
  Slot: 0..CHANNEL-1;
  Result: enum {IN_ORDER, LOSS, OLD, NOT_CHECKED};

  -- lag counts the messages sent after this one
  Message: record
    seq: Seq;
    sub: Sub;
    last: boolean;
    lag: Lag;
  end;

  FlowWord: record
    known: boolean;
    exp_seq: Seq;
    exp_sub: Sub;
    losses: Losses;
    bursts: Bursts;
    run: Run;
  end;

var
  -- configuration
  gap: Run;
  fragments: boolean;

  -- flow state word and the lookup entry's restart flag
  word: FlowWord;
  restart_pending: boolean;

  -- sender
  next_seq: Seq;
  next_sub: Sub;

  -- network, oldest message first
  channel: array[Slot] of Message;
  count: Count;

  -- observer: a message delivered since the first message or restart, and
  -- the messages sent after the newest one delivered
  synced: boolean;
  ahead: Ahead;

-- set the expected sequence after an accepted message
procedure expect_next(var flow: FlowWord; message: Message);
begin
  flow.known := true;
  if message.last | message.sub = SUB_MAX then
    flow.exp_seq := (message.seq + 1) % SEQ_MOD;
    flow.exp_sub := 0;
  else
    flow.exp_seq := message.seq;
    flow.exp_sub := message.sub + 1;
  end;
end;

-- apply one request to the flow word
procedure receive(var flow: FlowWord; track: boolean; restart: boolean; message: Message;
                  var result: Result; var added: Seq; var burst: boolean; var wrap: boolean);
var
  distance: Seq;
begin
  result := NOT_CHECKED;
  added := 0;
  burst := false;
  wrap := false;
  if !track then
    return;
  end;

  if restart then
    flow.known := false;
    flow.exp_seq := 0;
    flow.exp_sub := 0;
    flow.losses := 0;
    flow.bursts := 0;
    flow.run := 0;
  end;

  -- take the first message as the expected sequence
  if !flow.known then
    flow.run := RUN_MAX;
    expect_next(flow, message);
    return;
  end;

  -- classify against the expected sequence
  distance := (message.seq + SEQ_MOD - flow.exp_seq) % SEQ_MOD;
  if distance = 0 & message.sub = flow.exp_sub then
    result := IN_ORDER;
  elsif distance = 0 & message.sub > flow.exp_sub then
    result := LOSS;
    added := message.sub - flow.exp_sub;
  elsif distance >= 1 & distance < HALF then
    result := LOSS;
    added := distance;
  elsif (distance = 0 & message.sub < flow.exp_sub) | distance >= HALF then
    result := OLD;
    return;
  else
    error "message outside the sequence rules";
  end;

  -- count the run, the loss and the burst
  if result = IN_ORDER then
    if flow.run < RUN_MAX then
      flow.run := flow.run + 1;
    end;
  else
    if flow.run >= gap then
      burst := true;
      flow.bursts := (flow.bursts + 1) % BURST_MOD;
      wrap := flow.bursts = 0;
    end;
    flow.run := 0;
    if flow.losses + added >= LOSS_MOD then
      wrap := true;
    end;
    flow.losses := (flow.losses + added) % LOSS_MOD;
  end;
  expect_next(flow, message);
end;

-- remove one message from the network
procedure take(slot: Slot);
begin
  for i: Slot do
    if i >= slot & i + 1 < count then
      channel[i] := channel[i + 1];
    end;
  end;
  count := count - 1;
  undefine channel[count];
end;

-- start from a cleared table, for every burst gap, with and without fragments
ruleset gap_setting: Run; fragmented: boolean do
  startstate "tables cleared"
  begin
    gap := gap_setting;
    fragments := fragmented;
    word.known := false;
    word.exp_seq := 0;
    word.exp_sub := 0;
    word.losses := 0;
    word.bursts := 0;
    word.run := 0;
    restart_pending := false;
    next_seq := 0;
    next_sub := 0;
    undefine channel;
    count := 0;
    synced := false;
    undefine ahead;
  end;
end;

-- send the next message of the flow
ruleset last: boolean do
  rule "send"
    count < CHANNEL &
    (count = 0 | channel[0].lag < LAG_MAX) &
    (!synced | ahead < LAG_MAX) &
    (last | fragments)
  ==>
  begin
    for i: Slot do
      if i < count then
        channel[i].lag := channel[i].lag + 1;
      end;
    end;
    channel[count].seq := next_seq;
    channel[count].sub := next_sub;
    channel[count].last := last;
    channel[count].lag := 1;
    count := count + 1;
    if synced then
      ahead := ahead + 1;
    end;
    if last | next_sub = SUB_MAX then
      next_seq := (next_seq + 1) % SEQ_MOD;
      next_sub := 0;
    else
      next_sub := next_sub + 1;
    end;
  end;
end;

-- deliver any message at the tracking tap, in any order
ruleset slot: Slot do
  rule "deliver"
    slot < count
  ==>
  var
    message: Message;
    before: FlowWord;
    result: Result;
    added: Seq;
    burst: boolean;
    wrap: boolean;
    skipped: Ahead;
    restart: boolean;
  begin
    message := channel[slot];
    take(slot);
    before := word;
    restart := restart_pending;
    restart_pending := false;
    receive(word, true, restart, message, result, added, burst, wrap);
    assert word.known "tracked message leaves the flow unknown";

    -- check the outcome against the message's place in the stream
    if restart | !synced then
      assert result = NOT_CHECKED "first message or restart checked against an old sequence";
      assert !burst & !wrap & added = 0 "first message or restart counts a loss";
      assert !restart | (word.losses = 0 & word.bursts = 0) "restart keeps the old counts";
      synced := true;
      ahead := message.lag - 1;
    elsif message.lag = ahead then
      assert result = IN_ORDER "next message not taken in order";
      assert added = 0 & !burst & !wrap "loss counted on an in-order message";
      ahead := message.lag - 1;
    elsif message.lag < ahead then
      skipped := ahead - message.lag;
      assert result = LOSS "skipped messages not counted as a loss";
      assert added >= 1 & added <= skipped "loss count outside the skipped messages";
      assert fragments | added = skipped "loss count differs from the sequence IDs skipped";
      ahead := message.lag - 1;
    else
      assert result = OLD "duplicate or late message not taken as old";
      assert word = before & !burst & !wrap "duplicate or late message changes the flow state";
    end;
  end;
end;

-- lose a message, but keep the only one in flight once LAG_MAX messages
-- follow the newest delivered, because a longer gap reads as old
ruleset slot: Slot do
  rule "drop"
    slot < count &
    !(synced & ahead = LAG_MAX & count = 1)
  ==>
  begin
    take(slot);
  end;
end;

-- duplicate a message in the network
ruleset slot: Slot do
  rule "duplicate"
    slot < count & count < CHANNEL
  ==>
  begin
    for i := CHANNEL - 1 to 1 by -1 do
      if i > slot & i <= count then
        channel[i] := channel[i - 1];
      end;
    end;
    count := count + 1;
  end;
end;

-- rewrite the tracking tap's lookup entry
rule "rewrite lookup entry"
  !restart_pending
==>
begin
  restart_pending := true;
end;

-- show the untracked tap a copy of a message in flight
ruleset slot: Slot; restart: boolean do
  rule "untracked tap"
    slot < count
  ==>
  var
    flow: FlowWord;
    result: Result;
    added: Seq;
    burst: boolean;
    wrap: boolean;
  begin
    flow := word;
    receive(flow, false, restart, channel[slot], result, added, burst, wrap);
    assert result = NOT_CHECKED & flow = word & !burst & !wrap "untracked tap changes the flow state";
  end;
end;

invariant "flow known once a message is delivered"
  word.known = synced;

invariant "expected sequence names the oldest message not yet passed"
  !synced | fragments |
  (word.exp_seq = (next_seq + SEQ_MOD - ahead) % SEQ_MOD & word.exp_sub = 0);

invariant "network holds messages in send order"
  forall i: Slot do
    i + 1 >= count | channel[i].lag >= channel[i + 1].lag
  end;

liveness "flow returns to in-order counting"
  synced & !restart_pending & count = 0 & ahead = 0;
