-- SIZES
const
  QP_COUNT  : 2;
  HEAD_LAST : 2;           -- HEAD and SIZE wrap at HEAD_LAST + 1, as the 16-bit fields wrap at 65,536
  WAIT_LIMIT : 3;          -- longest wait of any requester, in cycles
  CAPSULE_GAP : 2;         -- cycles between capsules, at least

  -- Cycles from the read to the update stage: 1 where the macro output is used in the cycle it
  -- arrives, 2 where it is registered first.
  READ_LATENCY : 1;

  -- Fault injected by the mutant run, 0 for the design.
  MUTANT : 0;
  MUTANT_NO_FORWARD_RETIRED : 1;
  MUTANT_NO_FORWARD_WRITE   : 2;
  MUTANT_OLDEST_FIRST       : 3;
  MUTANT_HEAD_WHILE_ENABLED : 4;
  MUTANT_PLAN_PORT_ORDER    : 5;
  MUTANT_WRITE_COPY_A_ONLY  : 6;
  MUTANT_COMPLETION_FIRST   : 7;

type
  Qp    : scalarset(QP_COUNT);
  Field : 0..HEAD_LAST;
  Wait  : 0..WAIT_LIMIT;
  Gap   : 0..CAPSULE_GAP;
  ConfigChoice : 0..5 + 2 * HEAD_LAST;   -- none, read, ENABLE 0 and 1, each HEAD, each SIZE

  Word : record
    head : Field;
    size : Field;          -- 0 stands for the full range
    enable : boolean;
  end;

  Access : enum { CAPSULE, COMPLETION, CONFIG_READ, WRITE_ENABLE, WRITE_HEAD, WRITE_SIZE };

  Operation : record
    valid : boolean;
    access : Access;
    qp : Qp;
    value : Field;         -- configuration write data
  end;

  WriteBack : record
    valid : boolean;
    write : boolean;
    access : Access;
    qp : Qp;
    data : Word;
    before : Word;         -- word that the write replaced
  end;

  Pending : record
    valid : boolean;
    access : Access;
    qp : Qp;
    value : Field;
    wait : Wait;
  end;

var
  -- MACROS
  copy_a : array [Qp] of Word;   -- read by capsule and configuration
  copy_b : array [Qp] of Word;   -- read by completion

  -- PIPELINE
  read_a : Operation;            -- read issued in the last cycle, used only with READ_LATENCY 2
  read_b : Operation;
  data_a : Operation;            -- in the update stage in the coming cycle
  data_b : Operation;
  update : WriteBack;            -- written in the coming cycle
  retired : WriteBack;           -- written in the last cycle

  -- REQUESTERS
  capsule : Pending;
  completion : Pending;
  config : Pending;
  capsule_gap : Gap;
  config_turn : boolean;         -- configuration lost copy A to a capsule

  -- Architectural state in the order in which operations pass the update stage.
  reference : array [Qp] of Word;

-- FUNCTIONS
function next_head(word : Word) : Field;
var sum : 0..HEAD_LAST + 1;
begin
  sum := word.head + 1;
  if sum = HEAD_LAST + 1 then
    sum := 0;
  endif;
  if sum = word.size then
    return 0;
  endif;
  return sum;
end;

function is_config(access : Access) : boolean;
begin
  return access != CAPSULE & access != COMPLETION;
end;

-- The macro output of a read misses the write of the cycle before the update stage.
function sram_output(op : Operation; word : Word) : Word;
begin
  if retired.valid & retired.qp = op.qp then
    return retired.before;
  endif;
  return word;
end;

function forward(op : Operation; word : Word) : Word;
var newest : Word;
begin
  newest := sram_output(op, word);
  if MUTANT = MUTANT_OLDEST_FIRST then
    if update.valid & update.write & update.qp = op.qp then
      newest := update.data;
    endif;
    if retired.valid & retired.qp = op.qp then
      newest := retired.data;
    endif;
    return newest;
  endif;
  if MUTANT != MUTANT_NO_FORWARD_RETIRED & retired.valid & retired.qp = op.qp then
    newest := retired.data;
  endif;
  if MUTANT != MUTANT_NO_FORWARD_WRITE & update.valid & update.write & update.qp = op.qp then
    newest := update.data;
  endif;
  return newest;
end;

-- A requester whose request is granted in this cycle can present the next one in the same cycle.
function capsule_free() : boolean;
begin
  return !capsule.valid
    | !(update.valid & update.write) & !(config_turn & MUTANT != MUTANT_PLAN_PORT_ORDER);
end;

function completion_free() : boolean;
begin
  return !completion.valid | !(update.valid & update.write);
end;

function config_busy() : boolean;
begin
  return config.valid
    | read_a.valid & is_config(read_a.access)
    | data_a.valid & is_config(data_a.access)
    | update.valid & is_config(update.access);
end;

procedure clear_operation(var op : Operation);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_write_back(var stage : WriteBack);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_pending(var request : Pending);
begin
  undefine request;
  request.valid := false;
end;

procedure issue(var op : Operation; var request : Pending);
begin
  op.valid := true;
  op.access := request.access;
  op.qp := request.qp;
  if is_config(request.access) & request.access != CONFIG_READ then
    op.value := request.value;
  else
    undefine op.value;
  endif;
  clear_pending(request);
end;

procedure age(var request : Pending);
begin
  if request.valid then
    assert request.wait < WAIT_LIMIT "requester starved";
    request.wait := request.wait + 1;
  endif;
end;

procedure arrive(var request : Pending; access : Access; qp : Qp; value : Field);
begin
  request.valid := true;
  request.access := access;
  request.qp := qp;
  request.wait := 0;
  if is_config(access) & access != CONFIG_READ then
    request.value := value;
  else
    undefine request.value;
  endif;
end;

procedure apply(op : Operation; var result : WriteBack; newest : Word);
begin
  result.valid := true;
  result.access := op.access;
  result.qp := op.qp;
  result.write := op.access != CONFIG_READ;
  result.data := newest;
  switch op.access
  case CAPSULE:
    result.data.head := next_head(newest);
  case WRITE_ENABLE:
    result.data.enable := op.value = 1;
  case WRITE_HEAD:
    if !newest.enable | MUTANT = MUTANT_HEAD_WHILE_ENABLED then
      result.data.head := op.value;
    endif;
  case WRITE_SIZE:
    if !newest.enable then
      result.data.size := op.value;
    endif;
  endswitch;
  undefine result.before;
end;

procedure check_port_a(newest : Word; result : Word);
begin
  assert newest = reference[data_a.qp] "read returned a stale word";
  reference[data_a.qp] := result;
end;

-- START
-- A core reset clears every word, so every queue pair starts disabled.
startstate
begin
  for q : Qp do
    copy_a[q].head := 0;
    copy_a[q].size := 0;
    copy_a[q].enable := false;
    copy_b[q] := copy_a[q];
    reference[q] := copy_a[q];
  endfor;
  clear_operation(read_a);
  clear_operation(read_b);
  clear_operation(data_a);
  clear_operation(data_b);
  clear_write_back(update);
  clear_write_back(retired);
  clear_pending(capsule);
  clear_pending(completion);
  clear_pending(config);
  capsule_gap := CAPSULE_GAP;
  config_turn := false;
end;

-- ONE CLOCK CYCLE
-- Arrivals are registered at the end of the cycle and compete from the next one. A configuration
-- request is held until its response, so the next one arrives after that.
ruleset capsule_arrives : boolean; capsule_qp : Qp;
        completion_arrives : boolean; completion_qp : Qp;
        config_choice : ConfigChoice; config_qp : Qp do
  rule "cycle"
    (capsule_arrives -> capsule_free() & capsule_gap = CAPSULE_GAP)
    & (completion_arrives -> completion_free())
    & (config_choice != 0 -> !config_busy())
    & (!capsule_arrives -> capsule_qp = config_qp)
    & (!completion_arrives -> completion_qp = config_qp)
  ==>
  var newest : Word;
      seen : Word;
      result : WriteBack;
      old : Word;
      config_wins : boolean;
      capsule_granted : boolean;
      config_granted : boolean;
      granted_a : Operation;
      granted_b : Operation;
  begin
    -- UPDATE STAGE
    -- A completion read takes the word of a capsule in the same cycle on its queue pair.
    clear_write_back(result);
    if data_a.valid then
      newest := forward(data_a, copy_a[data_a.qp]);
      apply(data_a, result, newest);
    endif;
    if data_b.valid then
      if data_a.valid & data_a.access = CAPSULE & data_a.qp = data_b.qp
         & MUTANT != MUTANT_COMPLETION_FIRST then
        seen := result.data;
      else
        seen := forward(data_b, copy_b[data_b.qp]);
      endif;
    endif;

    -- Checked in the specified order within a cycle: capsule, completion, configuration.
    if data_a.valid & data_a.access = CAPSULE then
      check_port_a(newest, result.data);
    endif;
    if data_b.valid then
      assert seen = reference[data_b.qp] "completion read returned a stale word";
    endif;
    if data_a.valid & data_a.access != CAPSULE then
      check_port_a(newest, result.data);
    endif;
    if result.valid & !result.write then
      undefine result.data;
    endif;

    -- WRITE-BACK
    -- Every write goes to both copies, because the macros have no write mask.
    if update.valid & update.write then
      old := copy_a[update.qp];
      if update.access = CAPSULE then
        assert update.data.head = next_head(old) & update.data.size = old.size
          "capsule write-back lost an update";
        assert update.data.enable = old.enable "write-back changed the enable";
      else
        assert update.access = WRITE_HEAD | update.data.head = old.head "head moved by another field's write";
        assert update.data.head = old.head | !old.enable "head written while enabled";
        assert update.data.size = old.size | !old.enable "size written while enabled";
        assert update.access = WRITE_ENABLE | update.data.enable = old.enable "write-back changed the enable";
      endif;
      update.before := old;
      copy_a[update.qp] := update.data;
      if MUTANT != MUTANT_WRITE_COPY_A_ONLY then
        copy_b[update.qp] := update.data;
      endif;
      retired := update;
    else
      clear_write_back(retired);
    endif;

    -- READ PORTS
    -- A write-back takes both copies. Otherwise a capsule reads copy A ahead of a configuration
    -- access, except once the configuration has lost a cycle to a capsule.
    clear_operation(granted_a);
    clear_operation(granted_b);
    capsule_granted := false;
    config_granted := false;
    if !(update.valid & update.write) then
      config_wins := config_turn & MUTANT != MUTANT_PLAN_PORT_ORDER;
      if capsule.valid & !config_wins then
        issue(granted_a, capsule);
        capsule_granted := true;
      elsif config.valid then
        issue(granted_a, config);
        config_granted := true;
      endif;
      if completion.valid then
        issue(granted_b, completion);
      endif;
    endif;
    if config_granted then
      config_turn := false;
    elsif config.valid & capsule_granted then
      config_turn := true;
    endif;
    age(capsule);
    age(completion);
    age(config);

    -- SHIFT
    update := result;
    if READ_LATENCY = 1 then
      data_a := granted_a;
      data_b := granted_b;
    else
      data_a := read_a;
      data_b := read_b;
      read_a := granted_a;
      read_b := granted_b;
    endif;

    -- Only the operations that reach the update stage next can use the last write.
    if retired.valid
       & !(data_a.valid & data_a.qp = retired.qp) & !(data_b.valid & data_b.qp = retired.qp) then
      clear_write_back(retired);
    elsif retired.valid then
      undefine retired.access;
    endif;

    -- ARRIVALS
    if capsule_gap < CAPSULE_GAP then
      capsule_gap := capsule_gap + 1;
    endif;
    if capsule_arrives then
      arrive(capsule, CAPSULE, capsule_qp, 0);
      capsule_gap := 1;
    endif;
    if completion_arrives then
      arrive(completion, COMPLETION, completion_qp, 0);
    endif;
    if config_choice = 0 then
      -- no configuration request
    elsif config_choice = 1 then
      arrive(config, CONFIG_READ, config_qp, 0);
    elsif config_choice <= 3 then
      arrive(config, WRITE_ENABLE, config_qp, config_choice - 2);
    elsif config_choice <= 4 + HEAD_LAST then
      arrive(config, WRITE_HEAD, config_qp, config_choice - 4);
    else
      arrive(config, WRITE_SIZE, config_qp, config_choice - 5 - HEAD_LAST);
    endif;
  end;
endruleset;

-- PROPERTIES
invariant "copies agree"
  forall q : Qp do copy_a[q] = copy_b[q] endforall;

invariant "macros hold the newest word once the pipeline is empty"
  !read_a.valid & !data_a.valid & !(update.valid & update.write)
  -> forall q : Qp do copy_a[q] = reference[q] endforall;

-- REACHED
cover "capsule forwards from the write-back"
  data_a.valid & data_a.access = CAPSULE & update.valid & update.write & update.qp = data_a.qp;

cover "capsule takes both forwards"
  READ_LATENCY = 1
  | data_a.valid & data_a.access = CAPSULE
    & update.valid & update.write & update.qp = data_a.qp
    & retired.valid & retired.qp = data_a.qp;

cover "configuration disable between a capsule read and its write-back"
  update.valid & update.access = WRITE_ENABLE & !update.data.enable
  & data_a.valid & data_a.access = CAPSULE & data_a.qp = update.qp;

cover "completion and capsule on one queue pair in one cycle"
  data_a.valid & data_b.valid & data_a.access = CAPSULE & data_a.qp = data_b.qp;

cover "configuration goes ahead of a waiting capsule"
  data_a.valid & is_config(data_a.access) & capsule.valid;

cover "head wraps on an enabled queue pair"
  update.valid & update.access = CAPSULE & update.data.head = 0 & update.data.enable;
