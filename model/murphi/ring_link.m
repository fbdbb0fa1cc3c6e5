--------------------------------------------------------------------------------
-- ring_link.m  Ring link credits, skid buffer and core resets
--------------------------------------------------------------------------------

-- One rule firing is one core_clk cycle of both tiles. The sender is the
-- upstream forward port, the receiver is the downstream receive port with its
-- allocator state. The transmit register drives the receive pins directly.

--------------------------------------------------------------------------------
-- Sizes
--------------------------------------------------------------------------------

const
  SKID_DEPTH     : 2;
  STREAM_LENGTH  : 3;
  ANNOUNCE_WAIT  : 16;
  RELEASE_SKEW   : 16;
  ARBITER_PORTS  : 4;
  SEQUENCE_RANGE : SKID_DEPTH + 2;
  CREDIT_LIMIT   : 2 * SKID_DEPTH;
  LONE_RESETS    : true;

type
  entry_t     : 0..SKID_DEPTH - 1;
  depth_t     : 0..SKID_DEPTH;
  credit_t    : 0..CREDIT_LIMIT;
  sequence_t  : 0..SEQUENCE_RANGE - 1;
  stream_t    : 0..STREAM_LENGTH;
  wait_t      : 0..ANNOUNCE_WAIT;
  skew_t      : 0..RELEASE_SKEW - 1;
  losses_t    : 0..ARBITER_PORTS - 1;
  choice_t    : 0..5;
  episode_t   : enum { NORMAL, ASSERTING, HELD, RELEASING, LONE };

  skid_entry_t : record
    full     : boolean;
    sequence : sequence_t;
  end;

--------------------------------------------------------------------------------
-- State
--------------------------------------------------------------------------------

var
  -- reset nets
  episode        : episode_t;
  sender_reset   : boolean;
  receiver_reset : boolean;
  skew           : skew_t;
  broken         : boolean;

  -- sender
  sender_credits : credit_t;
  sender_left    : stream_t;
  sender_next    : sequence_t;
  link_valid     : boolean;
  link_sequence  : sequence_t;

  -- receive port
  skid           : array [entry_t] of skid_entry_t;
  write_pointer  : entry_t;

  -- allocator
  read_pointer   : entry_t;
  occupancy      : credit_t;
  select_valid   : boolean;
  select_entry   : entry_t;
  credit_pulse   : boolean;
  announced      : boolean;
  announce_count : wait_t;
  announce_left  : depth_t;
  running        : boolean;
  writes         : stream_t;
  losses         : losses_t;
  expected       : sequence_t;

--------------------------------------------------------------------------------
-- Conditions
--------------------------------------------------------------------------------

function can_send() : boolean;
begin
  return !sender_reset & sender_credits > 0 & sender_left > 0;
end;

function can_start_sender() : boolean;
begin
  return !sender_reset & sender_left = 0;
end;

function can_start_receiver() : boolean;
begin
  return !receiver_reset & !running;
end;

-- Write grants wait for the end of the announcement, because the credit
-- flip-flop takes the OR of both and would merge two credits into one.
function write_request() : boolean;
begin
  return !receiver_reset & running & writes < STREAM_LENGTH
       & occupancy > 0 & announce_left = 0;
end;

function reset_allowed(choice : choice_t) : boolean;
begin
  switch episode
  case NORMAL:
    return choice <= 3 | (LONE_RESETS & !broken);
  case ASSERTING:
    return choice = 0;
  case HELD:
    return choice <= 3;
  case RELEASING:
    return choice = 1 | (choice = 0 & skew < RELEASE_SKEW - 1);
  case LONE:
    return choice <= 2;
  endswitch;
  return false;
end;

function skid_owned() : depth_t;
var
  count : depth_t;
begin
  count := 0;
  for entry : entry_t do
    if skid[entry].full then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

--------------------------------------------------------------------------------
-- Sender edge
--------------------------------------------------------------------------------

procedure sender_edge(offer : boolean; start : boolean; pulse : boolean);
var
  credits : credit_t;
begin
  if sender_reset then
    sender_credits := 0;
    sender_left := 0;
    sender_next := 0;
    link_valid := false;
    undefine link_sequence;
    return;
  endif;

  credits := sender_credits;
  if pulse then
    if !broken & credits = SKID_DEPTH then
      error "credit beyond the skid depth";
    endif;
    if credits < CREDIT_LIMIT then
      credits := credits + 1;
    endif;
  endif;

  -- transmit register
  if offer then
    link_valid := true;
    link_sequence := sender_next;
    sender_next := (sender_next + 1) % SEQUENCE_RANGE;
    sender_left := sender_left - 1;
    credits := credits - 1;
  else
    link_valid := false;
    undefine link_sequence;
  endif;

  if start then
    sender_left := STREAM_LENGTH;
  endif;
  sender_credits := credits;
end;

--------------------------------------------------------------------------------
-- Receiver edge
--------------------------------------------------------------------------------

procedure receiver_clear();
begin
  for entry : entry_t do
    skid[entry].full := false;
    undefine skid[entry].sequence;
  endfor;
  write_pointer := 0;
  read_pointer := 0;
  occupancy := 0;
  select_valid := false;
  undefine select_entry;
  credit_pulse := false;
  announced := false;
  announce_count := 0;
  announce_left := SKID_DEPTH;
  running := false;
  writes := 0;
  losses := 0;
  expected := 0;
end;

procedure receiver_edge(win : boolean; start : boolean;
                        arrival : boolean; arrival_sequence : sequence_t);
var
  request : boolean;
  pulse   : boolean;
begin
  if receiver_reset then
    receiver_clear();
    return;
  endif;

  request := write_request();

  -- source register takes the entry granted last cycle
  if select_valid then
    if !skid[select_entry].full then
      if !broken then
        error "skid entry read while empty";
      endif;
    else
      if !broken & skid[select_entry].sequence != expected then
        error "flit written out of order";
      endif;
      expected := (skid[select_entry].sequence + 1) % SEQUENCE_RANGE;
      skid[select_entry].full := false;
      undefine skid[select_entry].sequence;
    endif;
  endif;

  -- skid write, after the read of the same edge
  if arrival then
    if !broken & skid[write_pointer].full then
      error "flit arrived at a full skid buffer";
    endif;
    skid[write_pointer].full := true;
    skid[write_pointer].sequence := arrival_sequence;
    write_pointer := (write_pointer + 1) % SKID_DEPTH;
    if occupancy < CREDIT_LIMIT then
      occupancy := occupancy + 1;
    endif;
  endif;

  -- write grant
  if request & win then
    select_valid := true;
    select_entry := read_pointer;
    read_pointer := (read_pointer + 1) % SKID_DEPTH;
    occupancy := occupancy - 1;
    writes := writes + 1;
    losses := 0;
  else
    select_valid := false;
    undefine select_entry;
    if request then
      losses := losses + 1;
    else
      losses := 0;
    endif;
  endif;

  -- credit flip-flop
  pulse := request & win;
  if announce_count < ANNOUNCE_WAIT then
    announce_count := announce_count + 1;
  endif;
  announced := false;
  if announce_count = ANNOUNCE_WAIT & announce_left > 0 then
    pulse := true;
    announced := true;
    announce_left := announce_left - 1;
  endif;
  credit_pulse := pulse;

  -- gather phase
  if running & writes = STREAM_LENGTH then
    running := false;
  endif;
  if start then
    running := true;
    writes := 0;
  endif;
end;

--------------------------------------------------------------------------------
-- Core reset nets
--------------------------------------------------------------------------------

-- Choices in NORMAL: 1 both ends, 2 sender first, 3 receiver first (the other
-- end follows one cycle later), 4 and 5 the sender or receiver alone. In HELD:
-- 1 both released, 2 sender first, 3 receiver first. In LONE: 1 released,
-- 2 the neighbour joins the reset.
procedure reset_edge(choice : choice_t);
begin
  if sender_reset & receiver_reset then
    broken := false;
  endif;

  switch episode
  case NORMAL:
    switch choice
    case 1:
      sender_reset := true;
      receiver_reset := true;
      episode := HELD;
    case 2:
      sender_reset := true;
      episode := ASSERTING;
    case 3:
      receiver_reset := true;
      episode := ASSERTING;
    case 4:
      sender_reset := true;
      episode := LONE;
      broken := true;
    case 5:
      receiver_reset := true;
      episode := LONE;
      broken := true;
    endswitch;

  case ASSERTING:
    sender_reset := true;
    receiver_reset := true;
    episode := HELD;

  case HELD:
    switch choice
    case 1:
      sender_reset := false;
      receiver_reset := false;
      episode := NORMAL;
    case 2:
      sender_reset := false;
      episode := RELEASING;
      skew := 0;
    case 3:
      receiver_reset := false;
      episode := RELEASING;
      skew := 0;
    endswitch;

  case RELEASING:
    if choice = 1 then
      sender_reset := false;
      receiver_reset := false;
      episode := NORMAL;
      undefine skew;
    else
      skew := skew + 1;
    endif;

  case LONE:
    switch choice
    case 1:
      sender_reset := false;
      receiver_reset := false;
      episode := NORMAL;
    case 2:
      sender_reset := true;
      receiver_reset := true;
      episode := HELD;
    endswitch;
  endswitch;
end;

--------------------------------------------------------------------------------
-- Power-on
--------------------------------------------------------------------------------

startstate "power-on reset"
begin
  episode := HELD;
  sender_reset := true;
  receiver_reset := true;
  undefine skew;
  broken := false;

  sender_credits := 0;
  sender_left := 0;
  sender_next := 0;
  link_valid := false;
  undefine link_sequence;

  receiver_clear();
end;

--------------------------------------------------------------------------------
-- One cycle
--------------------------------------------------------------------------------

-- The bank arbiter is round robin over four ports, so a write request loses
-- at most three cycles in a row.
ruleset offer : boolean; win : boolean; receiver_start : boolean;
        sender_start : boolean; choice : choice_t do
  rule "cycle"
    (offer -> can_send()) &
    (win -> write_request()) &
    (write_request() & losses = ARBITER_PORTS - 1 -> win) &
    (receiver_start -> can_start_receiver()) &
    (sender_start -> can_start_sender()) &
    reset_allowed(choice)
  ==>
  var
    pulse            : boolean;
    arrival          : boolean;
    arrival_sequence : sequence_t;
  begin
    pulse := credit_pulse;
    arrival := link_valid;
    if arrival then
      arrival_sequence := link_sequence;
    else
      undefine arrival_sequence;
    endif;

    sender_edge(offer, sender_start, pulse & !sender_reset);
    receiver_edge(win, receiver_start, arrival & !receiver_reset, arrival_sequence);
    reset_edge(choice);
  end;
end;

--------------------------------------------------------------------------------
-- Properties
--------------------------------------------------------------------------------

invariant "every credit stands for one free skid entry"
  (episode = NORMAL & !broken)
  -> sender_credits + (credit_pulse ? 1 : 0) + (link_valid ? 1 : 0)
     + occupancy + announce_left = SKID_DEPTH;

invariant "allocator occupancy matches owned skid entries"
  (!receiver_reset & !broken)
  -> skid_owned() = occupancy + (select_valid ? 1 : 0);

-- The announced flag is model bookkeeping, the pin is the OR of both sources.
invariant "held flits return no credit"
  (!receiver_reset & !broken & !running & credit_pulse & !announced)
  -> select_valid;

liveness "link drains"
  episode = NORMAL & !broken & announce_left = 0
  & sender_credits = SKID_DEPTH;
