-- ====================================================================
-- hfe_messages.m    Scheduler, bank and tracker message protocol model
-- ====================================================================

-- Messages between the scheduler, two banks (0 even and 1 odd, one word
-- each), the tracker and the solver port. A message that its receiver does
-- not expect in its present state is an error. The scheduler keeps its
-- requests in issue order until they are done, and it follows the rules
-- of the pipeline in their plain form: a read takes the sum of the
-- youngest older writer of its word whose write had not landed when the
-- bank performed the read, a bank with no read writes its oldest sum, and
-- the oldest fold flit whose writes have all landed sends one token. The
-- port message of an edge plays the grid input register, so a bank
-- performs a request one edge after it is sent, read data arrives one edge
-- later, sums are made four edges after issue and a message reaches its
-- receiver one edge after it is sent. A fold flit half outside the model
-- lands six edges after issue. Values are kept relative to the sequential
-- model, as in hfe_pipeline.m.

const
  VALUES      : 4;
  BUFFER_SIZE : 3;
  TABLE_SIZE  : 8;
  SUM_AGE     : 4;
  LAND_AGE    : 6;

type
  half_t   : 0..1;
  value_t  : 0..VALUES-1;
  pos_t    : 0..TABLE_SIZE-1;
  fill_t   : 0..TABLE_SIZE;
  age_t    : 0..LAND_AGE;
  kind_t   : enum { K_FOLD, K_READ, K_WRITE };
  rstate_t : enum { R_NONE, R_WAIT, R_DATA };
  wstate_t : enum { W_NONE, W_QUEUED, W_SENT, W_LANDED };
  msg_t    : enum { M_NONE, M_READ, M_WRITE };
  choice_t : enum { C_NONE, C_PHASE, C_FOLD_BOTH, C_FOLD_EVEN, C_FOLD_OUT,
                    C_READ, C_WRITE };

  -- one request, fields undefined while unused
  request_t : record
    kind     : kind_t;
    present  : array [half_t] of boolean;
    age      : age_t;
    rstate   : array [half_t] of rstate_t;
    rdata    : array [half_t] of value_t;
    waiting  : array [half_t] of boolean;
    captured : array [half_t] of boolean;
    fwd_val  : array [half_t] of value_t;
    sum      : array [half_t] of value_t;
    wstate   : array [half_t] of wstate_t;
    expect   : array [half_t] of value_t;
    done     : boolean;
  end;

  message_t : record
    msg   : msg_t;
    pos   : pos_t;
    value : value_t;
  end;

var
  table      : array [pos_t] of request_t;
  fill       : fill_t;
  port       : array [half_t] of message_t;
  rdata_msg  : array [half_t] of message_t;
  token_msg  : message_t;
  resp_msg   : message_t;
  mem        : array [half_t] of value_t;
  fold_phase : boolean;

-- --------------------------------------------------------------------
-- Functions
-- --------------------------------------------------------------------

procedure clear_message(var m : message_t);
begin
  undefine m;
  m.msg := M_NONE;
end;

function writes(p : pos_t; h : half_t) : boolean;
begin
  return p < fill & table[p].kind != K_READ & table[p].present[h];
end;

function reads(p : pos_t; h : half_t) : boolean;
begin
  return p < fill & table[p].kind != K_WRITE & table[p].present[h];
end;

-- sums for bank h made before the last edge and not yet sent
function held(h : half_t) : fill_t;
var
  n : fill_t;
begin
  n := 0;
  for p : pos_t do
    if writes(p, h) then
      if table[p].wstate[h] = W_QUEUED & table[p].age > SUM_AGE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- a sum for bank h made at the last edge
function due(h : half_t) : boolean;
begin
  for p : pos_t do
    if writes(p, h) then
      if table[p].age = SUM_AGE then
        return true;
      end;
    end;
  end;
  return false;
end;

function stalled() : boolean;
begin
  return (held(0) = BUFFER_SIZE & due(0)) | (held(1) = BUFFER_SIZE & due(1));
end;

function folds_open() : boolean;
begin
  for p : pos_t do
    if p < fill then
      if table[p].kind = K_FOLD then
        return true;
      end;
    end;
  end;
  return false;
end;

function landed(p : pos_t; h : half_t) : boolean;
begin
  if table[p].present[h] then
    return table[p].wstate[h] = W_LANDED;
  else
    return table[p].age = LAND_AGE;
  end;
end;

function less(v : value_t; delta : value_t) : value_t;
begin
  return (v + VALUES - delta) % VALUES;
end;

-- a done request keeps only its place in the issue order
procedure retire(p : pos_t);
var
  k : kind_t;
begin
  k := table[p].kind;
  undefine table[p];
  table[p].kind := k;
  table[p].done := true;
  table[p].age := LAND_AGE;
  for h : half_t do
    table[p].present[h] := false;
    table[p].rstate[h] := R_NONE;
    table[p].wstate[h] := W_NONE;
    table[p].waiting[h] := false;
    table[p].captured[h] := false;
  end;
end;

-- the sequential value of the word in bank h rose by delta
procedure rebase(h : half_t; delta : value_t);
begin
  mem[h] := less(mem[h], delta);
  if port[h].msg = M_WRITE then
    port[h].value := less(port[h].value, delta);
  end;
  if rdata_msg[h].msg = M_READ then
    rdata_msg[h].value := less(rdata_msg[h].value, delta);
  end;
  for p : pos_t do
    if p < fill then
      if table[p].present[h] then
        if !isundefined(table[p].expect[h]) then
          table[p].expect[h] := less(table[p].expect[h], delta);
        end;
        if table[p].rstate[h] = R_DATA then
          table[p].rdata[h] := less(table[p].rdata[h], delta);
        end;
        if table[p].captured[h] then
          table[p].fwd_val[h] := less(table[p].fwd_val[h], delta);
        end;
        if !isundefined(table[p].sum[h]) then
          table[p].sum[h] := less(table[p].sum[h], delta);
        end;
      end;
    end;
  end;
end;

-- --------------------------------------------------------------------
-- One clock edge
-- --------------------------------------------------------------------

procedure edge(choice : choice_t);
var
  r       : request_t;
  delta   : value_t;
  older   : boolean;
  sent    : boolean;
  token   : boolean;
  q       : pos_t;
  a       : value_t;
begin
  -- read data sent at the last edge reaches the scheduler
  for h : half_t do
    if rdata_msg[h].msg = M_READ then
      q := rdata_msg[h].pos;
      assert reads(q, h) & table[q].rstate[h] = R_WAIT "read data not expected";
      table[q].rstate[h] := R_DATA;
      table[q].rdata[h] := rdata_msg[h].value;
    end;
    clear_message(rdata_msg[h]);
  end;

  -- the tracker takes a commit token
  if token_msg.msg != M_NONE then
    q := token_msg.pos;
    assert q < fill & table[q].kind = K_FOLD & !table[q].done "token not expected";
    for p : pos_t do
      if p < q & table[p].kind = K_FOLD then
        assert table[p].done "token out of issue order";
      end;
    end;
    for h : half_t do
      assert landed(q, h) "token before its write lands";
    end;
    retire(q);
  end;
  clear_message(token_msg);

  -- the solver port takes a read response
  if resp_msg.msg != M_NONE then
    q := resp_msg.pos;
    assert q < fill & table[q].kind = K_READ & !table[q].done "response not expected";
    for p : pos_t do
      if p < q & table[p].kind = K_READ then
        assert table[p].done "response out of request order";
      end;
    end;
    retire(q);
  end;
  clear_message(resp_msg);

  -- banks perform the requests in their ports
  for h : half_t do
    switch port[h].msg
      case M_READ:
        q := port[h].pos;
        assert reads(q, h) & table[q].rstate[h] = R_WAIT "bank read not expected";
        rdata_msg[h].msg := M_READ;
        rdata_msg[h].pos := q;
        rdata_msg[h].value := mem[h];
        older := false;
        for p := TABLE_SIZE - 1 to 0 by -1 do
          if !older & p < q then
            if writes(p, h) then
              if table[p].wstate[h] != W_LANDED then
                older := true;
                if isundefined(table[p].sum[h]) then
                  table[q].waiting[h] := true;
                else
                  table[q].captured[h] := true;
                  table[q].fwd_val[h] := table[p].sum[h];
                end;
              end;
            end;
          end;
        end;
      case M_WRITE:
        q := port[h].pos;
        assert writes(q, h) & table[q].wstate[h] = W_SENT "bank write not expected";
        mem[h] := port[h].value;
        table[q].wstate[h] := W_LANDED;
        undefine table[q].sum[h];
        if table[q].kind = K_WRITE & landed(q, 0) & landed(q, 1) then
          retire(q);
        end;
    else
    end;
    clear_message(port[h]);
  end;

  -- ages move on, and the request four edges old makes its sums
  for p : pos_t do
    if p < fill & table[p].age < LAND_AGE then
      table[p].age := table[p].age + 1;
    end;
  end;
  for p : pos_t do
    if p < fill & table[p].age = SUM_AGE then
      for h : half_t do
        if table[p].present[h] then
          if table[p].kind = K_WRITE then
            a := table[p].expect[h];
          else
            assert !table[p].waiting[h] "forwarded sum missing";
            if table[p].captured[h] then
              a := table[p].fwd_val[h];
            else
              assert table[p].rstate[h] = R_DATA "read data missing";
              a := table[p].rdata[h];
            end;
            if table[p].kind = K_FOLD then
              a := (a + 1) % VALUES;
            end;
          end;
          assert a = table[p].expect[h] "value differs from the sequential model";
          -- what the sum was made from is no longer needed
          undefine table[p].expect[h];
          undefine table[p].rdata[h];
          undefine table[p].fwd_val[h];
          table[p].rstate[h] := R_NONE;
          table[p].captured[h] := false;
          if table[p].kind != K_READ then
            table[p].sum[h] := a;
            table[p].wstate[h] := W_QUEUED;
            -- younger readers waiting for this sum take it now, up to
            -- and including the next writer of the word
            older := false;
            for y : pos_t do
              if !older & y > p & y < fill then
                if table[y].waiting[h] then
                  table[y].waiting[h] := false;
                  table[y].captured[h] := true;
                  table[y].fwd_val[h] := a;
                end;
                older := writes(y, h);
              end;
            end;
          end;
        end;
      end;
      if table[p].kind = K_READ then
        resp_msg.msg := M_READ;
        resp_msg.pos := p;
      end;
    end;
  end;

  -- the oldest open fold flit sends its token once its writes have landed
  token := false;
  for p : pos_t do
    if !token & p < fill then
      if table[p].kind = K_FOLD & !table[p].done then
        token := true;
        if landed(p, 0) & landed(p, 1) then
          token_msg.msg := M_WRITE;
          token_msg.pos := p;
        end;
      end;
    end;
  end;

  -- new request and its read issues
  delta := 0;
  if choice != C_NONE & choice != C_PHASE then
    assert fill < TABLE_SIZE "request table overflow";
    undefine r;
    switch choice
      case C_READ:  r.kind := K_READ;
      case C_WRITE: r.kind := K_WRITE;
    else
      r.kind := K_FOLD;
    end;
    r.present[0] := choice != C_FOLD_OUT;
    r.present[1] := choice != C_FOLD_OUT & choice != C_FOLD_EVEN;
    r.age := 0;
    r.done := false;
    if r.kind = K_FOLD then delta := 1; end;
    if r.kind = K_WRITE then delta := 2; end;
    for h : half_t do
      r.rstate[h] := R_NONE;
      r.wstate[h] := W_NONE;
      r.waiting[h] := false;
      r.captured[h] := false;
      if r.present[h] then
        r.expect[h] := delta;
        if r.kind != K_WRITE then
          r.rstate[h] := R_WAIT;
          port[h].msg := M_READ;
          port[h].pos := fill;
        end;
      end;
    end;
    table[fill] := r;
    fill := fill + 1;
  end;

  -- a bank without a read writes its oldest sum made before this edge
  for h : half_t do
    sent := false;
    if port[h].msg = M_NONE then
      for p : pos_t do
        if !sent & writes(p, h) then
          if table[p].wstate[h] = W_QUEUED & table[p].age > SUM_AGE then
            sent := true;
            table[p].wstate[h] := W_SENT;
            port[h].msg := M_WRITE;
            port[h].pos := p;
            port[h].value := table[p].sum[h];
          end;
        end;
      end;
    end;
    assert held(h) <= BUFFER_SIZE "write buffer overflow";
  end;

  -- the oldest request leaves once it is done
  if fill > 0 then
    if table[0].done then
      for p : pos_t do
        if p < TABLE_SIZE - 1 then
          table[p] := table[p + 1];
        end;
      end;
      undefine table[TABLE_SIZE - 1];
      fill := fill - 1;
      for h : half_t do
        if port[h].msg != M_NONE then port[h].pos := port[h].pos - 1; end;
        if rdata_msg[h].msg != M_NONE then rdata_msg[h].pos := rdata_msg[h].pos - 1; end;
      end;
      if token_msg.msg != M_NONE then token_msg.pos := token_msg.pos - 1; end;
      if resp_msg.msg != M_NONE then resp_msg.pos := resp_msg.pos - 1; end;
    end;
  end;

  -- move the reference to the new sequential values
  if delta != 0 then
    for h : half_t do
      if table[fill - 1].present[h] then
        rebase(h, delta);
      end;
    end;
  end;
end;

-- Quiet cycles must lower this rank until every request is done, which
-- shows that the protocol drains with no help from new requests.
function drain_rank() : 0..1023;
var
  rank : 0..1023;
begin
  rank := 0;
  for p : pos_t do
    if p < fill then
      rank := rank + 3 + 8 * (LAND_AGE - table[p].age);
      for h : half_t do
        if table[p].wstate[h] = W_QUEUED then rank := rank + 3; end;
        if table[p].wstate[h] = W_SENT then rank := rank + 1; end;
      end;
      if !table[p].done & table[p].kind != K_WRITE then
        rank := rank + 2;
        if token_msg.msg != M_NONE then
          if token_msg.pos = p then
            rank := rank - 1;
          end;
        end;
      end;
    end;
  end;
  for h : half_t do
    if port[h].msg != M_NONE then rank := rank + 1; end;
  end;
  return rank;
end;

-- --------------------------------------------------------------------
-- Start and rules
-- --------------------------------------------------------------------

startstate "reset"
begin
  undefine table;
  fill := 0;
  for h : half_t do
    clear_message(port[h]);
    clear_message(rdata_msg[h]);
    mem[h] := 0;
  end;
  clear_message(token_msg);
  clear_message(resp_msg);
  fold_phase := false;
end;

-- Fold flits on both banks, on bank 0 alone or outside the model come in
-- fold, solver writes outside fold, solver reads in both. Fold ends once
-- every fold flit is done.
ruleset choice : choice_t do
  rule "edge"
    choice = C_NONE |
    (choice = C_PHASE & (!fold_phase | !folds_open())) |
    (fill < TABLE_SIZE & !stalled() &
     (choice = C_READ |
      (choice = C_WRITE & !fold_phase) |
      ((choice = C_FOLD_BOTH | choice = C_FOLD_EVEN | choice = C_FOLD_OUT) & fold_phase)))
  ==>
  var
    before : 0..1023;
  begin
    if choice = C_NONE | choice = C_PHASE then
      before := drain_rank();
      edge(choice);
      assert before = 0 | drain_rank() < before "protocol makes no progress";
    else
      edge(choice);
    end;
    if choice = C_PHASE then
      fold_phase := !fold_phase;
    end;
  end;
end;

-- --------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------

invariant "drained grid equals the sequential model"
  fill = 0 -> (mem[0] = 0 & mem[1] = 0);

cover "read forwarded from a sum not yet written"
  exists p : pos_t do p < fill & table[p].waiting[0] end;
cover "read forwarded from a sum written after the read"
  exists p : pos_t do p < fill & table[p].captured[0] end;
cover "two fold flits complete together"
  exists p : pos_t do
    exists q : pos_t do
      p < q & q < fill & table[p].kind = K_FOLD & table[q].kind = K_FOLD &
      !table[p].done & !table[q].done &
      landed(p, 0) & landed(p, 1) & landed(q, 0) & landed(q, 1)
    end
  end;
cover "full write buffer with a sum due"
  stalled();
cover "solver read while its bank holds sums"
  exists p : pos_t do
    p < fill & table[p].kind = K_READ & table[p].age = 0 & held(0) > 0
  end;
