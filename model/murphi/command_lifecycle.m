-- SIZES
const
  LID_COUNT     : 2;
  SLOT_COUNT    : 2;
  READ_RESERVED : 1;   -- slots that a command waiting for host data never takes
  COMMAND_COUNT : 3;   -- host commands outstanding, one more than the LIDs
  LAST_GEN      : 1;   -- one core reset

  -- Fault injected by the mutant run, 0 for the design.
  MUTANT : 0;
  MUTANT_NO_GENERATION_CHECK  : 1;
  MUTANT_FREE_LID_AT_RESPONSE : 2;
  MUTANT_SLOT_AT_READ_DONE    : 3;
  MUTANT_WRITE_ON_ERROR       : 4;
  MUTANT_NO_READ_RESERVE      : 5;
  MUTANT_COMPLETION_BEHIND_CAPSULE : 6;
  MUTANT_RESET_NOT_QUIESCED   : 7;

type
  Lid     : scalarset(LID_COUNT);
  Slot    : scalarset(SLOT_COUNT);
  Command : scalarset(COMMAND_COUNT);
  Gen     : 0..LAST_GEN;
  SlotCount : 0..SLOT_COUNT;

  Direction : enum { TO_HOST, FROM_HOST, BIDIRECTIONAL };
  HostState : enum { IDLE, QUEUED, ACTIVE };
  Status    : enum { SUCCESS, TRANSFER_ERROR, DEVICE_ERROR, INVALID_FIELD };

  ContextState : enum { FREE, WAIT_DATA, BUILD, SUBMITTED, WAIT_SEND };
  Request      : enum { NO_REQUEST, RDMA_READ, WRITE_AND_SEND, SEND_ONLY };
  Completion   : enum { NO_COMPLETION, DONE_OK, DONE_ERROR };
  WorkKind     : enum { READ_DONE, SEND_DONE };

  Host : record
    state : HostState;
    direction : Direction;
    data : boolean;      -- RDMA WRITE of its own data seen
  end;

  Context : record
    state : ContextState;
    command : Command;   -- remote CID and keyed SGL
    slot : Slot;
  end;

  Staging : record
    valid : boolean;
    owner : Command;
  end;

  WorkRequest : record
    request : Request;
    lid : Lid;
    gen : Gen;
    command : Command;
    status : Status;
  end;

  EngineEntry : record
    busy : boolean;
    gen : Gen;
    command : Command;
    direction : Direction;
  end;

  WorkCompletion : record
    kind : WorkKind;
    result : Completion;
  end;

var
  -- HOST AND CAPSULE STREAM
  host : array [Command] of Host;

  -- BLOCK
  gen : Gen;
  lid_free : array [Lid] of boolean;
  context : array [Lid] of Context;
  slot_free : array [Slot] of boolean;
  slot_word : array [Slot] of Command;
  build_valid : boolean;
  build_lid : Lid;
  build_slot : Slot;
  entry_valid : boolean;
  entry_lid : Lid;
  entry_command : Command;
  entry_direction : Direction;   -- opcode bits 1:0 of the capsule word
  work_fifo : WorkRequest;

  -- NVME QUEUE ENGINE
  engine : array [Lid] of EngineEntry;
  completion_entry : array [Gen] of array [Lid] of Completion;

  -- TRANSPORT
  transport : array [Lid] of WorkRequest;
  work_completion : array [Gen] of array [Lid] of WorkCompletion;

  -- STAGING MEMORY
  staging : array [Lid] of Staging;

-- FUNCTIONS
function free_slots() : SlotCount;
var count : SlotCount;
begin
  count := 0;
  for s : Slot do
    if slot_free[s] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function waiting_slots() : SlotCount;
var count : SlotCount;
begin
  count := 0;
  for l : Lid do
    if context[l].state = WAIT_DATA then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function capsule_queued() : boolean;
begin
  return exists c : Command do host[c].state = QUEUED endexists;
end;

function completion_stalled() : boolean;
begin
  return MUTANT = MUTANT_COMPLETION_BEHIND_CAPSULE & capsule_queued();
end;

-- A context stops serving its command once the response has reached the host.
function serving(l : Lid) : boolean;
begin
  return context[l].state != FREE
    & !(context[l].state = WAIT_SEND & transport[l].request = NO_REQUEST
        & !(work_fifo.request != NO_REQUEST & work_fifo.lid = l));
end;

procedure release_slot(l : Lid);
begin
  slot_free[context[l].slot] := true;
  undefine slot_word[context[l].slot];
  undefine context[l].slot;
end;

procedure free_lid(l : Lid);
begin
  lid_free[l] := true;
  undefine context[l];
  context[l].state := FREE;
end;

procedure responded(l : Lid);
begin
  context[l].state := WAIT_SEND;
  if MUTANT = MUTANT_FREE_LID_AT_RESPONSE then
    free_lid(l);
  endif;
end;

procedure queue_work(request : Request; l : Lid; status : Status);
begin
  assert work_fifo.request = NO_REQUEST "work-request FIFO overrun";
  work_fifo.request := request;
  work_fifo.lid := l;
  work_fifo.gen := gen;
  work_fifo.command := context[l].command;
  work_fifo.status := status;
end;

procedure post_completion(kind : WorkKind; g : Gen; l : Lid; failed : boolean);
begin
  assert work_completion[g][l].result = NO_COMPLETION "two work completions for one tag";
  work_completion[g][l].kind := kind;
  work_completion[g][l].result := failed ? DONE_ERROR : DONE_OK;
end;

procedure clear_work_completion(g : Gen; l : Lid);
begin
  undefine work_completion[g][l];
  work_completion[g][l].result := NO_COMPLETION;
end;

procedure clear_request(var request : WorkRequest);
begin
  undefine request;
  request.request := NO_REQUEST;
end;

procedure clear_engine(l : Lid);
begin
  undefine engine[l];
  engine[l].busy := false;
end;

procedure reset_block();
begin
  for l : Lid do
    free_lid(l);
  endfor;
  for s : Slot do
    slot_free[s] := true;
    undefine slot_word[s];
  endfor;
  build_valid := false;
  undefine build_lid;
  undefine build_slot;
  entry_valid := false;
  undefine entry_lid;
  undefine entry_command;
  undefine entry_direction;
  clear_request(work_fifo);
end;

-- START
startstate
begin
  gen := 0;
  reset_block();
  for c : Command do
    undefine host[c];
    host[c].state := IDLE;
  endfor;
  for l : Lid do
    clear_engine(l);
    clear_request(transport[l]);
    undefine staging[l];
    staging[l].valid := false;
    for g : Gen do
      completion_entry[g][l] := NO_COMPLETION;
      clear_work_completion(g, l);
    endfor;
  endfor;
end;

-- HOST SENDS A CAPSULE
ruleset c : Command; d : Direction do
  rule "host sends capsule"
    host[c].state = IDLE & !capsule_queued()
  ==>
  begin
    host[c].state := QUEUED;
    host[c].direction := d;
    host[c].data := false;
  end;
endruleset;

-- ADMISSION
-- A command with host data may not take the last READ_RESERVED free slots.
ruleset c : Command; l : Lid; s : Slot do
  rule "admit capsule"
    host[c].state = QUEUED & lid_free[l] & slot_free[s]
    & (host[c].direction != FROM_HOST
       | free_slots() > (MUTANT = MUTANT_NO_READ_RESERVE ? 0 : READ_RESERVED))
    & (host[c].direction = TO_HOST ? !build_valid : work_fifo.request = NO_REQUEST)
  ==>
  begin
    assert context[l].state = FREE "LID in the pool and in use";
    lid_free[l] := false;
    slot_free[s] := false;
    slot_word[s] := c;
    context[l].command := c;
    context[l].slot := s;
    host[c].state := ACTIVE;
    switch host[c].direction
    case TO_HOST:
      context[l].state := BUILD;
      build_valid := true;
      build_lid := l;
      build_slot := s;
    case FROM_HOST:
      context[l].state := WAIT_DATA;
      queue_work(RDMA_READ, l, SUCCESS);
    case BIDIRECTIONAL:
      queue_work(SEND_ONLY, l, INVALID_FIELD);
      release_slot(l);
      responded(l);
    endswitch;
  end;
endruleset;

-- WORK COMPLETIONS
ruleset g : Gen; l : Lid do
  rule "drop stale work completion"
    work_completion[g][l].result != NO_COMPLETION & g != gen
    & MUTANT != MUTANT_NO_GENERATION_CHECK & !completion_stalled()
  ==>
  begin
    clear_work_completion(g, l);
  end;

  rule "RDMA READ done"
    work_completion[g][l].result = DONE_OK & work_completion[g][l].kind = READ_DONE
    & (g = gen | MUTANT = MUTANT_NO_GENERATION_CHECK) & !completion_stalled()
    & !build_valid
  ==>
  begin
    assert context[l].state = WAIT_DATA "READ completion not expected";
    clear_work_completion(g, l);
    context[l].state := BUILD;
    build_valid := true;
    build_lid := l;
    build_slot := context[l].slot;
    if MUTANT = MUTANT_SLOT_AT_READ_DONE then
      slot_free[context[l].slot] := true;
    endif;
  end;

  rule "RDMA READ failed"
    work_completion[g][l].result = DONE_ERROR & work_completion[g][l].kind = READ_DONE
    & (g = gen | MUTANT = MUTANT_NO_GENERATION_CHECK) & !completion_stalled()
    & work_fifo.request = NO_REQUEST
  ==>
  begin
    assert context[l].state = WAIT_DATA "READ completion not expected";
    clear_work_completion(g, l);
    queue_work(SEND_ONLY, l, TRANSFER_ERROR);
    release_slot(l);
    responded(l);
  end;

  rule "response SEND done"
    work_completion[g][l].result != NO_COMPLETION & work_completion[g][l].kind = SEND_DONE
    & (g = gen | MUTANT = MUTANT_NO_GENERATION_CHECK) & !completion_stalled()
  ==>
  begin
    clear_work_completion(g, l);
    if MUTANT != MUTANT_FREE_LID_AT_RESPONSE then
      assert context[l].state = WAIT_SEND "SEND completion not expected";
      free_lid(l);
    endif;
  end;
endruleset;

-- BUILDER
-- The capsule word is read from its slot here, and the slot is released as the entry leaves.
rule "build entry"
  build_valid & !entry_valid
==>
begin
  assert context[build_lid].state = BUILD & context[build_lid].slot = build_slot
    "builder holds a slot that its LID does not own";
  assert slot_word[build_slot] = context[build_lid].command
    "entry built from another capsule";
  entry_valid := true;
  entry_lid := build_lid;
  entry_command := slot_word[build_slot];
  entry_direction := host[slot_word[build_slot]].direction;
  if MUTANT != MUTANT_SLOT_AT_READ_DONE then
    release_slot(build_lid);
  else
    undefine context[build_lid].slot;
  endif;
  context[build_lid].state := SUBMITTED;
  build_valid := false;
  undefine build_lid;
  undefine build_slot;
end;

-- NVME QUEUE ENGINE
rule "engine takes entry"
  entry_valid
==>
begin
  assert !engine[entry_lid].busy "two entries for one CID in the engine";
  engine[entry_lid].busy := true;
  engine[entry_lid].gen := gen;
  engine[entry_lid].command := entry_command;
  engine[entry_lid].direction := entry_direction;
  entry_valid := false;
  undefine entry_lid;
  undefine entry_command;
  undefine entry_direction;
end;

-- A write command reads its slot during execution, and a read fills it.
ruleset l : Lid; failed : boolean do
  rule "engine completes entry"
    engine[l].busy
  ==>
  begin
    if engine[l].direction = FROM_HOST then
      assert staging[l].valid & staging[l].owner = engine[l].command
        "engine reads another command's data";
    elsif failed then
      undefine staging[l];
      staging[l].valid := false;
    else
      staging[l].valid := true;
      staging[l].owner := engine[l].command;
    endif;
    assert completion_entry[engine[l].gen][l] = NO_COMPLETION "two completion entries for one CID";
    completion_entry[engine[l].gen][l] := failed ? DONE_ERROR : DONE_OK;
    clear_engine(l);
  end;
endruleset;

-- MATCHER
ruleset g : Gen; l : Lid do
  rule "drop stale completion entry"
    completion_entry[g][l] != NO_COMPLETION & g != gen & MUTANT != MUTANT_NO_GENERATION_CHECK
  ==>
  begin
    completion_entry[g][l] := NO_COMPLETION;
  end;

  rule "match completion entry"
    completion_entry[g][l] != NO_COMPLETION
    & (g = gen | MUTANT = MUTANT_NO_GENERATION_CHECK)
    & work_fifo.request = NO_REQUEST
  ==>
  begin
    assert context[l].state = SUBMITTED "completion entry not expected";
    if completion_entry[g][l] = DONE_OK then
      if host[context[l].command].direction = TO_HOST then
        queue_work(WRITE_AND_SEND, l, SUCCESS);
      else
        queue_work(SEND_ONLY, l, SUCCESS);
      endif;
    elsif MUTANT = MUTANT_WRITE_ON_ERROR & host[context[l].command].direction = TO_HOST then
      queue_work(WRITE_AND_SEND, l, DEVICE_ERROR);
    else
      queue_work(SEND_ONLY, l, DEVICE_ERROR);
    endif;
    completion_entry[g][l] := NO_COMPLETION;
    responded(l);
  end;
endruleset;

-- TRANSPORT
-- Requests of one LID run in order and different LIDs in any order, which covers every queue-pair mapping.
rule "transport takes work request"
  work_fifo.request != NO_REQUEST
==>
begin
  assert transport[work_fifo.lid].request = NO_REQUEST "two requests for one tag";
  transport[work_fifo.lid] := work_fifo;
  clear_request(work_fifo);
end;

ruleset l : Lid; failed : boolean do
  rule "transport runs RDMA READ"
    transport[l].request = RDMA_READ
  ==>
  begin
    if failed then
      undefine staging[l];
      staging[l].valid := false;
    else
      staging[l].valid := true;
      staging[l].owner := transport[l].command;
    endif;
    post_completion(READ_DONE, transport[l].gen, l, failed);
    clear_request(transport[l]);
  end;

  rule "transport runs response SEND"
    transport[l].request = SEND_ONLY
  ==>
  begin
    assert host[transport[l].command].state = ACTIVE "response for a command the host has not sent";
    if transport[l].status = SUCCESS & host[transport[l].command].direction = TO_HOST then
      assert host[transport[l].command].data "response ahead of the data";
    endif;

    -- A flushed SEND never reaches the host, which then retires the command itself.
    undefine host[transport[l].command];
    host[transport[l].command].state := IDLE;
    post_completion(SEND_DONE, transport[l].gen, l, failed);
    clear_request(transport[l]);
  end;
endruleset;

ruleset l : Lid do
  rule "transport runs RDMA WRITE"
    transport[l].request = WRITE_AND_SEND
  ==>
  begin
    assert host[transport[l].command].state = ACTIVE "data for a command the host has not sent";
    assert staging[l].valid & staging[l].owner = transport[l].command
      "RDMA WRITE sends another command's data";
    host[transport[l].command].data := true;
    transport[l].request := SEND_ONLY;
  end;
endruleset;

-- CORE RESET ALONE
-- The engine and the transport are quiesced first, but their completions may still be queued.
rule "core reset"
  gen < LAST_GEN
  & (MUTANT = MUTANT_RESET_NOT_QUIESCED
     | forall l : Lid do !engine[l].busy & transport[l].request = NO_REQUEST endforall)
==>
begin
  gen := gen + 1;
  reset_block();
  for c : Command do
    undefine host[c];
    host[c].state := IDLE;
  endfor;
end;

-- OWNERSHIP
invariant "pool and contexts agree"
  forall l : Lid do lid_free[l] = (context[l].state = FREE) endforall;

-- Two mutants skip an ownership invariant so that the run shows the fault that follows.
invariant "slot owned by exactly its holder"
  MUTANT != MUTANT_SLOT_AT_READ_DONE ->
  forall s : Slot do
    slot_free[s] = !exists l : Lid do
      (context[l].state = WAIT_DATA | context[l].state = BUILD) & context[l].slot = s
    endexists
  endforall;

invariant "no slot held twice"
  MUTANT != MUTANT_SLOT_AT_READ_DONE ->
  forall l : Lid do forall m : Lid do
    (l != m & (context[l].state = WAIT_DATA | context[l].state = BUILD)
            & (context[m].state = WAIT_DATA | context[m].state = BUILD))
    -> context[l].slot != context[m].slot
  endforall endforall;

invariant "every command owns exactly one LID"
  MUTANT != MUTANT_FREE_LID_AT_RESPONSE ->
  forall c : Command do
    (host[c].state = ACTIVE) = exists l : Lid do serving(l) & context[l].command = c endexists
  endforall
  & forall l : Lid do forall m : Lid do
    (l != m & serving(l) & serving(m)) -> context[l].command != context[m].command
  endforall endforall;

-- SLOTS FOR READS
invariant "commands waiting for data leave the reserved slots"
  waiting_slots() <= SLOT_COUNT - READ_RESERVED;

invariant "a read capsule is never short of a slot while the builder is idle"
  (exists c : Command do host[c].state = QUEUED & host[c].direction = TO_HOST endexists
   & exists l : Lid do lid_free[l] endexists & !build_valid)
  -> free_slots() > 0;

-- PROGRESS
liveness "every LID returns to the pool"
  forall l : Lid do lid_free[l] endforall;

-- REACHED
cover "read admitted while a write waits for data"
  exists l : Lid do context[l].state = WAIT_DATA endexists
  & exists l : Lid do context[l].state = BUILD & host[context[l].command].direction = TO_HOST endexists;

cover "capsule waits for a LID"
  capsule_queued() & forall l : Lid do !lid_free[l] endforall;

cover "write capsule waits for an unreserved slot"
  exists c : Command do host[c].state = QUEUED & host[c].direction = FROM_HOST endexists
  & free_slots() = READ_RESERVED & exists l : Lid do lid_free[l] endexists;

cover "stale work completion after a reset"
  exists l : Lid do work_completion[0][l].result != NO_COMPLETION endexists & gen = LAST_GEN;

cover "stale completion entry after a reset"
  exists l : Lid do completion_entry[0][l] != NO_COMPLETION endexists & gen = LAST_GEN;

cover "LID reissued while its stale completion waits"
  exists l : Lid do
    (work_completion[0][l].result != NO_COMPLETION | completion_entry[0][l] != NO_COMPLETION)
    & context[l].state != FREE
  endexists & gen = LAST_GEN;

cover "refusal answered while a write waits for data"
  exists l : Lid do transport[l].request = SEND_ONLY & transport[l].status = INVALID_FIELD endexists
  & exists l : Lid do context[l].state = WAIT_DATA endexists;

cover "failed READ answered"
  exists l : Lid do transport[l].request = SEND_ONLY & transport[l].status = TRANSFER_ERROR endexists;
