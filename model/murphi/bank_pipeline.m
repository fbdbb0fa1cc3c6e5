--------------------------------------------------------------------------------
-- bank_pipeline.m  Bank allocator and bank pipeline, cycle by cycle
--------------------------------------------------------------------------------

-- One rule firing is one core_clk cycle of one tile in RUN. The upstream
-- senders and downstream receivers are free to act whenever credits allow.

-- Cut to one-flit halves on a ring of four, so each direction forwards two
-- received flits. Halves of two flits ran past five minutes. Every arbiter
-- starts from the same pointer, and with RING_SIZE equal to BANKS a change of
-- tile index or base then only renames the banks, so one tile at base 0
-- stands for all of them. Flits of the next gather are left to the link model.

--------------------------------------------------------------------------------
-- Sizes
--------------------------------------------------------------------------------

const
  BANKS            : 4;
  RING_SIZE        : 4;
  HALF             : 1;
  TILE             : 0;
  BASE             : 0;
  SKID_DEPTH       : 2;
  FORWARD_DEPTH    : 2;
  DOWNSTREAM_DEPTH : 2;
  REGION           : 8;
  STREAM           : (RING_SIZE - 1) * HALF;
  STALE            : RING_SIZE * HALF;

  -- stage 1 registered grant, stage 2 source register, stage 3 bank input
  -- register; the SRAM takes the access at the edge that leaves stage 3
  WRITE_SRAM_STAGE : 3;
  READ_SRAM_STAGE  : 3;
  READ_STAGES      : 5;

  CW               : 0;
  CCW              : 1;
  NONE             : 4;

type
  direction_t : 0..1;
  port_t      : 0..3;
  grant_t     : 0..4;
  bank_t      : 0..BANKS - 1;
  position_t  : 0..STREAM - 1;
  count_t     : 0..STREAM;
  identity_t  : 0..STALE;
  cell_t      : 0..REGION - 1;
  tile_t      : 0..RING_SIZE - 1;
  skid_t      : 0..SKID_DEPTH;
  forward_t   : 0..FORWARD_DEPTH;
  down_t      : 0..DOWNSTREAM_DEPTH;
  phase_t     : enum { WAIT, RUN, DONE };

  stage_t : record
    valid    : boolean;
    position : position_t;
  end;

--------------------------------------------------------------------------------
-- State
--------------------------------------------------------------------------------

var
  phase            : phase_t;

  -- upstream link and skid occupancy
  upstream_credits : array [direction_t] of skid_t;
  upstream_sent    : array [direction_t] of count_t;
  link_valid       : array [direction_t] of boolean;
  occupancy        : array [direction_t] of skid_t;
  credit_pulse     : array [direction_t] of boolean;

  -- allocator tables
  write_count      : array [direction_t] of count_t;
  read_count       : array [direction_t] of count_t;
  reserved         : array [direction_t] of count_t;
  last_grant       : array [bank_t] of port_t;

  -- bank command pipelines, one per port
  write_stage      : array [direction_t] of array [1..WRITE_SRAM_STAGE] of stage_t;
  read_stage       : array [direction_t] of array [1..READ_STAGES] of stage_t;
  memory           : array [direction_t] of array [cell_t] of identity_t;

  -- forward ports
  buffer           : array [direction_t] of array [0..FORWARD_DEPTH - 1] of position_t;
  buffer_count     : array [direction_t] of forward_t;
  transmit         : array [direction_t] of stage_t;
  transmit_credits : array [direction_t] of down_t;
  forwarded        : array [direction_t] of count_t;

--------------------------------------------------------------------------------
-- Address map
--------------------------------------------------------------------------------

function write_origin(direction : direction_t; position : position_t) : tile_t;
begin
  if direction = CW then
    return (TILE + 2 * RING_SIZE - 1 - position / HALF) % RING_SIZE;
  endif;
  return (TILE + 1 + position / HALF) % RING_SIZE;
end;

function read_origin(direction : direction_t; position : position_t) : tile_t;
begin
  if direction = CW then
    return (TILE + RING_SIZE - position / HALF) % RING_SIZE;
  endif;
  return (TILE + position / HALF) % RING_SIZE;
end;

function cell(origin : tile_t; index : position_t) : cell_t;
begin
  return (BASE + origin * HALF + index) % REGION;
end;

-- CCW halves are rotated by half the banks
function bank_of(direction : direction_t; address : cell_t) : bank_t;
begin
  if direction = CW then
    return address % BANKS;
  endif;
  return (address + BANKS / 2) % BANKS;
end;

function write_cell(direction : direction_t; position : position_t) : cell_t;
begin
  return cell(write_origin(direction, position), position % HALF);
end;

function read_cell(direction : direction_t; position : position_t) : cell_t;
begin
  return cell(read_origin(direction, position), position % HALF);
end;

function write_identity(direction : direction_t; position : position_t) : identity_t;
begin
  return write_origin(direction, position) * HALF + position % HALF;
end;

function read_identity(direction : direction_t; position : position_t) : identity_t;
begin
  return read_origin(direction, position) * HALF + position % HALF;
end;

--------------------------------------------------------------------------------
-- Requests
--------------------------------------------------------------------------------

function write_request(direction : direction_t) : boolean;
begin
  return phase = RUN & write_count[direction] < STREAM
       & occupancy[direction] > 0;
end;

-- A read uses the registered write count, so it is granted at the earliest
-- one cycle after the write of the same flit. The flit that left the
-- transmit register at the last edge already frees its reservation.
function read_request(direction : direction_t) : boolean;
begin
  return phase = RUN & read_count[direction] < STREAM
       & (reserved[direction] < FORWARD_DEPTH | transmit[direction].valid)
       & read_count[direction] < HALF + write_count[direction];
end;

function pipelines_empty(direction : direction_t) : boolean;
begin
  for stage : 1..WRITE_SRAM_STAGE do
    if write_stage[direction][stage].valid then
      return false;
    endif;
  endfor;
  return true;
end;

function reads_in_flight(direction : direction_t) : count_t;
var
  count : 0..READ_STAGES + FORWARD_DEPTH + 1;
begin
  count := buffer_count[direction];
  for stage : 1..READ_STAGES do
    if read_stage[direction][stage].valid then
      count := count + 1;
    endif;
  endfor;
  if transmit[direction].valid then
    count := count + 1;
  endif;
  return count;
end;

--------------------------------------------------------------------------------
-- Gather setup
--------------------------------------------------------------------------------

procedure clear_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.position;
end;

procedure begin_gather();
begin
  phase := WAIT;
  for direction : direction_t do
    upstream_credits[direction] := SKID_DEPTH;
    upstream_sent[direction] := 0;
    link_valid[direction] := false;
    occupancy[direction] := 0;
    credit_pulse[direction] := false;
    write_count[direction] := 0;
    read_count[direction] := 0;
    reserved[direction] := 0;
    for stage : 1..WRITE_SRAM_STAGE do
      clear_stage(write_stage[direction][stage]);
    endfor;
    for stage : 1..READ_STAGES do
      clear_stage(read_stage[direction][stage]);
    endfor;

    -- received regions hold an older gather, the own half is loaded
    for address : cell_t do
      memory[direction][address] := STALE;
    endfor;
    for index : 0..HALF - 1 do
      memory[direction][cell(TILE, index)] := TILE * HALF + index;
    endfor;

    for entry : 0..FORWARD_DEPTH - 1 do
      undefine buffer[direction][entry];
    endfor;
    buffer_count[direction] := 0;
    clear_stage(transmit[direction]);
    transmit_credits[direction] := DOWNSTREAM_DEPTH;
    forwarded[direction] := 0;
  endfor;
end;

-- arbiter pointers left by an earlier gather
ruleset pointer : port_t do
  startstate "after load"
  begin
    for bank : bank_t do
      last_grant[bank] := pointer;
    endfor;
    begin_gather();
  end;
end;

--------------------------------------------------------------------------------
-- One cycle
--------------------------------------------------------------------------------

ruleset offer_cw : boolean; offer_ccw : boolean; credit_cw : boolean;
        credit_ccw : boolean; start : boolean do
  rule "cycle"
    phase != DONE &
    (offer_cw -> upstream_credits[CW] > 0 & upstream_sent[CW] < STREAM) &
    (offer_ccw -> upstream_credits[CCW] > 0 & upstream_sent[CCW] < STREAM) &
    (credit_cw -> transmit_credits[CW] + (transmit[CW].valid ? 1 : 0) < DOWNSTREAM_DEPTH) &
    (credit_ccw -> transmit_credits[CCW] + (transmit[CCW].valid ? 1 : 0) < DOWNSTREAM_DEPTH) &
    (start -> phase = WAIT)
  ==>
  var
    requested     : array [port_t] of boolean;
    request_bank  : array [port_t] of bank_t;
    granted       : array [port_t] of boolean;
    winner        : grant_t;
    candidate     : port_t;
    accesses      : array [bank_t] of 0..4;
    offer         : array [direction_t] of boolean;
    credit_in     : array [direction_t] of boolean;
    returned      : stage_t;
    send          : boolean;
    write_port    : port_t;
    read_port     : port_t;
    address       : cell_t;
    bank          : bank_t;
  begin
    offer[CW] := offer_cw;
    offer[CCW] := offer_ccw;
    credit_in[CW] := credit_cw;
    credit_in[CCW] := credit_ccw;

    -- requests, ports 0 CW write, 1 CW read, 2 CCW write, 3 CCW read
    for direction : direction_t do
      write_port := 2 * direction;
      read_port := 2 * direction + 1;
      requested[write_port] := write_request(direction);
      requested[read_port] := read_request(direction);
      if requested[write_port] then
        request_bank[write_port] :=
          bank_of(direction, write_cell(direction, write_count[direction]));
      else
        undefine request_bank[write_port];
      endif;
      if requested[read_port] then
        request_bank[read_port] :=
          bank_of(direction, read_cell(direction, read_count[direction]));
      else
        undefine request_bank[read_port];
      endif;
    endfor;

    -- round-robin arbiters
    for port : port_t do
      granted[port] := false;
    endfor;
    for bank_index : bank_t do
      winner := NONE;
      for step : 1..4 do
        candidate := (last_grant[bank_index] + step) % 4;
        if winner = NONE & requested[candidate] then
          if request_bank[candidate] = bank_index then
            winner := candidate;
          endif;
        endif;
      endfor;
      if winner != NONE then
        granted[winner] := true;
        last_grant[bank_index] := winner;
      endif;
    endfor;

    -- one access per bank at the SRAM edge
    for bank_index : bank_t do
      accesses[bank_index] := 0;
    endfor;
    for direction : direction_t do
      if read_stage[direction][READ_SRAM_STAGE].valid then
        bank := bank_of(direction,
                  read_cell(direction, read_stage[direction][READ_SRAM_STAGE].position));
        accesses[bank] := accesses[bank] + 1;
      endif;
      if write_stage[direction][WRITE_SRAM_STAGE].valid then
        bank := bank_of(direction,
                  write_cell(direction, write_stage[direction][WRITE_SRAM_STAGE].position));
        accesses[bank] := accesses[bank] + 1;
      endif;
    endfor;
    for bank_index : bank_t do
      if accesses[bank_index] > 1 then
        error "two accesses to one bank in one cycle";
      endif;
    endfor;

    -- SRAM reads, then writes
    for direction : direction_t do
      if read_stage[direction][READ_SRAM_STAGE].valid then
        address := read_cell(direction, read_stage[direction][READ_SRAM_STAGE].position);
        if memory[direction][address]
           != read_identity(direction, read_stage[direction][READ_SRAM_STAGE].position) then
          error "forward read returned data other than its write";
        endif;
      endif;
    endfor;
    for direction : direction_t do
      if write_stage[direction][WRITE_SRAM_STAGE].valid then
        address := write_cell(direction, write_stage[direction][WRITE_SRAM_STAGE].position);
        memory[direction][address] :=
          write_identity(direction, write_stage[direction][WRITE_SRAM_STAGE].position);
      endif;
    endfor;

    for direction : direction_t do
      write_port := 2 * direction;
      read_port := 2 * direction + 1;

      -- forward port, bypassing the buffer when it is empty and a credit is held
      returned := read_stage[direction][READ_STAGES];
      send := transmit_credits[direction] > 0;
      if transmit[direction].valid then
        reserved[direction] := reserved[direction] - 1;
      endif;
      clear_stage(transmit[direction]);
      if buffer_count[direction] > 0 then
        if send then
          transmit[direction].valid := true;
          transmit[direction].position := buffer[direction][0];
          for entry : 0..FORWARD_DEPTH - 1 do
            if entry + 1 < buffer_count[direction] then
              buffer[direction][entry] := buffer[direction][entry + 1];
            else
              undefine buffer[direction][entry];
            endif;
          endfor;
          buffer_count[direction] := buffer_count[direction] - 1;
        endif;
      elsif returned.valid & send then
        transmit[direction] := returned;
        returned.valid := false;
      endif;
      if returned.valid then
        if buffer_count[direction] = FORWARD_DEPTH then
          error "forward buffer overflow";
        endif;
        buffer[direction][buffer_count[direction]] := returned.position;
        buffer_count[direction] := buffer_count[direction] + 1;
      endif;
      if transmit[direction].valid then
        if transmit[direction].position != forwarded[direction] then
          error "forward stream out of order";
        endif;
        forwarded[direction] := forwarded[direction] + 1;
        transmit_credits[direction] := transmit_credits[direction] - 1;
      endif;
      if credit_in[direction] then
        transmit_credits[direction] := transmit_credits[direction] + 1;
      endif;

      -- read pipeline
      for stage := READ_STAGES to 2 by -1 do
        read_stage[direction][stage] := read_stage[direction][stage - 1];
      endfor;
      if granted[read_port] then
        read_stage[direction][1].valid := true;
        read_stage[direction][1].position := read_count[direction];
        read_count[direction] := read_count[direction] + 1;
        reserved[direction] := reserved[direction] + 1;
      else
        clear_stage(read_stage[direction][1]);
      endif;

      -- write pipeline and credit return
      for stage := WRITE_SRAM_STAGE to 2 by -1 do
        write_stage[direction][stage] := write_stage[direction][stage - 1];
      endfor;
      if granted[write_port] then
        write_stage[direction][1].valid := true;
        write_stage[direction][1].position := write_count[direction];
        write_count[direction] := write_count[direction] + 1;
        occupancy[direction] := occupancy[direction] - 1;
      else
        clear_stage(write_stage[direction][1]);
      endif;

      -- upstream sender and skid
      if link_valid[direction] then
        if occupancy[direction] + (granted[write_port] ? 1 : 0) = SKID_DEPTH then
          error "flit arrived at a full skid buffer";
        endif;
        occupancy[direction] := occupancy[direction] + 1;
      endif;
      if credit_pulse[direction] then
        upstream_credits[direction] := upstream_credits[direction] + 1;
      endif;
      link_valid[direction] := offer[direction];
      if offer[direction] then
        upstream_credits[direction] := upstream_credits[direction] - 1;
        upstream_sent[direction] := upstream_sent[direction] + 1;
      endif;
      credit_pulse[direction] := granted[write_port];
    endfor;

    -- gather phase
    if start then
      phase := RUN;
    endif;
    if phase = RUN
       & write_count[CW] = STREAM & write_count[CCW] = STREAM
       & pipelines_empty(CW) & pipelines_empty(CCW)
       & forwarded[CW] = STREAM & forwarded[CCW] = STREAM then
      phase := DONE;
    endif;
  end;
end;

--------------------------------------------------------------------------------
-- Properties
--------------------------------------------------------------------------------

invariant "skid credits conserved"
  forall direction : direction_t do
    upstream_credits[direction] + (link_valid[direction] ? 1 : 0)
    + occupancy[direction] + (credit_pulse[direction] ? 1 : 0) = SKID_DEPTH
  end;

invariant "reservation covers every read in flight"
  forall direction : direction_t do
    reserved[direction] = reads_in_flight(direction)
  end;

invariant "received halves stored at done"
  phase = DONE ->
  forall direction : direction_t do
    forall position : position_t do
      memory[direction][write_cell(direction, position)]
      = write_identity(direction, position)
    end
  end;

liveness "both directions complete"
  phase = DONE;
