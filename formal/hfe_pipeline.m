-- ====================================================================
-- hfe_pipeline.m    Accumulator pipeline ordering model, cycle by cycle
-- ====================================================================

-- Two banks (0 even, 1 odd) and three grid words: w0 and w1 at addresses
-- 0 and 1 of bank 0, w2 at address 0 of bank 1. A request half that is
-- absent stands for a word in a bank outside the model. A fold flit adds 1
-- to each of its words, modulo 4, and a solver write replaces the word
-- with a value 2 above the sequential one. Every stored value is kept
-- relative to the sequential model's current value of its word, so a
-- drained grid must hold 0 in every word. Each request carries its own
-- expected value on the same reference.

const
  VALUES      : 4;
  BUFFER_SIZE : 3;
  RETIRE_SIZE : 8;
  FAR         : 6;
  ISSUE       : 0;
  READ        : 1;
  DATA        : 2;
  OPERAND     : 3;
  SUM         : 4;

type
  half_t   : 0..1;
  addr_t   : 0..1;
  value_t  : 0..VALUES-1;
  count_t  : 0..BUFFER_SIZE;
  slot_t   : 0..BUFFER_SIZE-1;
  pos_t    : 0..RETIRE_SIZE-1;
  fill_t   : 0..RETIRE_SIZE;
  stage_i  : ISSUE..SUM;
  kind_t   : enum { K_NONE, K_FOLD, K_READ, K_WRITE };
  age_t    : 1..FAR;
  choice_t : enum { C_NONE, C_PHASE, C_FOLD_BOTH, C_FOLD_EVEN, C_FOLD_OUT,
                    C_READ, C_WRITE };

  -- stage register, fields undefined while unused
  stage_t : record
    rd      : boolean;
    wr      : boolean;
    present : array [half_t] of boolean;
    addr    : array [half_t] of addr_t;
    data    : array [half_t] of value_t;
    expect  : array [half_t] of value_t;
    tag     : pos_t;
    fwd     : array [half_t] of boolean;
    fwd_val : array [half_t] of value_t;
    d1      : array [half_t] of boolean;
    d2      : array [half_t] of boolean;
    d3      : array [half_t] of boolean;
    value   : array [half_t] of value_t;
    gap     : array [half_t] of age_t;
  end;

  entry_t : record
    addr  : addr_t;
    value : value_t;
    fold  : boolean;
    tag   : pos_t;
  end;

  bank_t : record
    ce       : boolean;
    we       : boolean;
    addr     : addr_t;
    wdata    : value_t;
    wfold    : boolean;
    wtag     : pos_t;
    mem      : array [addr_t] of value_t;
    rflag    : boolean;
    sram_out : value_t;
    rdata    : value_t;
    count    : count_t;
    buf      : array [slot_t] of entry_t;
    written  : fill_t;
  end;

  retire_t : record
    present : array [half_t] of boolean;
    landed  : array [half_t] of boolean;
  end;

var
  st         : array [stage_i] of stage_t;
  bank       : array [half_t] of bank_t;
  outside    : array [half_t] of fill_t;
  fill       : fill_t;
  fifo       : array [pos_t] of retire_t;
  tok        : boolean;
  srsp       : boolean;
  last_age   : age_t;
  fold_phase : boolean;

-- --------------------------------------------------------------------
-- Functions
-- --------------------------------------------------------------------

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.rd := false;
  s.wr := false;
  for h : half_t do
    s.present[h] := false;
    s.fwd[h] := false;
    s.d1[h] := false;
    s.d2[h] := false;
    s.d3[h] := false;
  end;
end;

function active(i : stage_i) : boolean;
begin
  return st[i].rd | st[i].wr;
end;

function is_fold(i : stage_i) : boolean;
begin
  return st[i].rd & st[i].wr;
end;

-- the writer in stage a holds the word of half h of the request in stage b
function hit(a : stage_i; h : half_t; b : stage_i) : boolean;
begin
  return st[a].wr & st[a].present[h] & st[b].present[h] &
         st[a].addr[h] = st[b].addr[h];
end;

function due(h : half_t) : boolean;
begin
  return st[SUM].wr & st[SUM].present[h];
end;

function stalled() : boolean;
begin
  return (bank[0].count = BUFFER_SIZE & due(0)) |
         (bank[1].count = BUFFER_SIZE & due(1));
end;

function drained() : boolean;
begin
  return !active(ISSUE) & !active(READ) & !active(DATA) & !active(OPERAND) &
         !active(SUM) & bank[0].count = 0 & bank[1].count = 0 &
         !bank[0].ce & !bank[1].ce;
end;

function less(v : value_t; delta : value_t) : value_t;
begin
  return (v + VALUES - delta) % VALUES;
end;

-- the sequential value of word (h, x) rose by delta: every copy follows
procedure rebase(h : half_t; x : addr_t; delta : value_t);
begin
  bank[h].mem[x] := less(bank[h].mem[x], delta);
  if bank[h].ce & bank[h].we & bank[h].addr = x then
    bank[h].wdata := less(bank[h].wdata, delta);
  end;
  if bank[h].rflag & st[READ].addr[h] = x then
    bank[h].sram_out := less(bank[h].sram_out, delta);
  end;
  if !isundefined(bank[h].rdata) then
    if st[DATA].addr[h] = x then
      bank[h].rdata := less(bank[h].rdata, delta);
    end;
  end;
  for j : slot_t do
    if j < bank[h].count then
      if bank[h].buf[j].addr = x then
        bank[h].buf[j].value := less(bank[h].buf[j].value, delta);
      end;
    end;
  end;
  for i : stage_i do
    if st[i].present[h] then
      if st[i].addr[h] = x then
        st[i].expect[h] := less(st[i].expect[h], delta);
        if !isundefined(st[i].data[h]) then
          st[i].data[h] := less(st[i].data[h], delta);
        end;
        if st[i].fwd[h] then
          st[i].fwd_val[h] := less(st[i].fwd_val[h], delta);
        end;
        if !isundefined(st[i].value[h]) then
          st[i].value[h] := less(st[i].value[h], delta);
        end;
      end;
    end;
  end;
end;

-- --------------------------------------------------------------------
-- One clock edge
-- --------------------------------------------------------------------

procedure edge(kind : kind_t; even : 0..2; odd : 0..1);
var
  r        : stage_t;
  delta    : value_t;
  head_ok  : boolean;
  read_b   : boolean;
  write_b  : boolean;
  w_addr   : addr_t;
  w_value  : value_t;
  w_fold   : boolean;
  w_tag    : pos_t;
  found    : boolean;
  a        : value_t;
  k        : count_t;
  s_fwd    : array [half_t] of boolean;
  s_val    : array [half_t] of value_t;
  s_d1     : array [half_t] of boolean;
  s_d2     : array [half_t] of boolean;
  s_d3     : array [half_t] of boolean;
  c_val    : array [half_t] of value_t;
  o_val    : array [half_t] of value_t;
  n_val    : array [half_t] of value_t;
begin
  -- request taken at this edge, values relative to the old reference
  clear_stage(r);
  delta := 0;
  if kind != K_NONE then
    r.rd := kind = K_FOLD | kind = K_READ;
    r.wr := kind = K_FOLD | kind = K_WRITE;
    if kind = K_FOLD then delta := 1; end;
    if kind = K_WRITE then delta := 2; end;
    if even != 0 then
      r.present[0] := true;
      r.addr[0] := even - 1;
    end;
    if odd != 0 then
      r.present[1] := true;
      r.addr[1] := 0;
    end;
    for h : half_t do
      if r.present[h] then
        r.expect[h] := delta;
        if kind = K_WRITE then
          r.data[h] := delta;
        end;
        if r.rd & h = 0 & r.addr[h] = 0 then
          r.gap[h] := last_age;
        end;
      end;
    end;
  end;

  -- read stage: distance flags and pending-sum search on this state
  for h : half_t do
    s_d1[h] := st[ISSUE].rd & hit(READ, h, ISSUE);
    s_d2[h] := hit(DATA, h, ISSUE);
    s_d3[h] := hit(OPERAND, h, ISSUE);
    s_fwd[h] := false;
    undefine s_val[h];
    if st[ISSUE].rd & st[ISSUE].present[h] then
      if hit(SUM, h, ISSUE) then
        s_fwd[h] := true;
        s_val[h] := st[SUM].value[h];
      else
        found := false;
        for j := BUFFER_SIZE - 1 to 0 by -1 do
          if !found & j < bank[h].count then
            if bank[h].buf[j].addr = st[ISSUE].addr[h] then
              found := true;
              s_fwd[h] := true;
              s_val[h] := bank[h].buf[j].value;
            end;
          end;
        end;
      end;
    end;
  end;

  -- data stage: distance 3 from the sum register
  for h : half_t do
    undefine c_val[h];
    if st[READ].d3[h] then
      c_val[h] := st[SUM].value[h];
    end;
  end;

  -- operand stage: distance 2, kept value or read data
  for h : half_t do
    undefine o_val[h];
    if st[DATA].rd & st[DATA].present[h] then
      if st[DATA].d2[h] then
        o_val[h] := st[SUM].value[h];
      elsif st[DATA].fwd[h] then
        o_val[h] := st[DATA].fwd_val[h];
      else
        o_val[h] := bank[h].rdata;
      end;
    end;
  end;

  -- sum stage: distance-1 select and add
  srsp := st[OPERAND].rd & !st[OPERAND].wr;
  for h : half_t do
    undefine n_val[h];
    if st[OPERAND].present[h] then
      if !st[OPERAND].rd then
        n_val[h] := st[OPERAND].data[h];
      else
        if st[OPERAND].d1[h] then
          a := st[SUM].value[h];
        else
          a := st[OPERAND].value[h];
        end;
        if st[OPERAND].wr then
          n_val[h] := (a + 1) % VALUES;
        else
          n_val[h] := a;
        end;
      end;
      assert n_val[h] = st[OPERAND].expect[h] "value differs from the sequential model";
    end;
  end;

  -- retirement decision from the registered counts
  head_ok := fill > 0;
  if head_ok then
    for h : half_t do
      if fifo[0].present[h] & bank[h].written = 0 then
        head_ok := false;
      end;
      if !fifo[0].present[h] & outside[h] = 0 then
        head_ok := false;
      end;
    end;
  end;

  for h : half_t do
    -- an absent half goes to a bank outside the model, which writes it in
    -- the cycle after its sum edge and counts it like a modelled bank
    if is_fold(SUM) & !st[SUM].present[h] then
      outside[h] := outside[h] + 1;
    end;
    if head_ok & !fifo[0].present[h] then
      outside[h] := outside[h] - 1;
    end;

    -- bank port: reads first, then the oldest pending sum
    read_b := r.rd & r.present[h];
    write_b := !read_b & (bank[h].count > 0 | due(h));
    undefine w_addr;
    undefine w_value;
    undefine w_tag;
    w_fold := false;
    if write_b then
      if bank[h].count > 0 then
        w_addr := bank[h].buf[0].addr;
        w_value := bank[h].buf[0].value;
        w_fold := bank[h].buf[0].fold;
        if w_fold then w_tag := bank[h].buf[0].tag; end;
      else
        w_addr := st[SUM].addr[h];
        w_value := st[SUM].value[h];
        w_fold := is_fold(SUM);
        if w_fold then w_tag := st[SUM].tag; end;
      end;
    end;

    -- bank acts on its registered request, read data registered after
    if bank[h].rflag then
      bank[h].rdata := bank[h].sram_out;
    else
      undefine bank[h].rdata;
    end;
    bank[h].rflag := bank[h].ce & !bank[h].we;
    if bank[h].rflag then
      bank[h].sram_out := bank[h].mem[bank[h].addr];
    else
      undefine bank[h].sram_out;
    end;
    if bank[h].ce & bank[h].we then
      bank[h].mem[bank[h].addr] := bank[h].wdata;
      if bank[h].wfold then
        fifo[bank[h].wtag].landed[h] := true;
      end;
    end;

    -- grid input registers
    bank[h].ce := read_b | write_b;
    bank[h].we := write_b;
    bank[h].wfold := w_fold;
    undefine bank[h].addr;
    undefine bank[h].wdata;
    undefine bank[h].wtag;
    if read_b then
      bank[h].addr := r.addr[h];
    end;
    if write_b then
      bank[h].addr := w_addr;
      bank[h].wdata := w_value;
      if w_fold then bank[h].wtag := w_tag; end;
    end;

    -- write buffer: pop the head, push the due sum unless written now
    k := bank[h].count;
    if write_b & k > 0 then
      for j : slot_t do
        if j < BUFFER_SIZE - 1 then
          bank[h].buf[j] := bank[h].buf[j + 1];
        end;
      end;
      undefine bank[h].buf[BUFFER_SIZE - 1];
      bank[h].count := k - 1;
    end;
    if due(h) & !(write_b & k = 0) then
      assert bank[h].count < BUFFER_SIZE "write buffer overflow";
      k := bank[h].count;
      bank[h].buf[k].addr := st[SUM].addr[h];
      bank[h].buf[k].value := st[SUM].value[h];
      bank[h].buf[k].fold := is_fold(SUM);
      if is_fold(SUM) then
        bank[h].buf[k].tag := st[SUM].tag;
      end;
      bank[h].count := k + 1;
    end;

    -- fold writes given to the bank for flits not yet retired
    if write_b & w_fold then
      bank[h].written := bank[h].written + 1;
    end;
    if head_ok & fifo[0].present[h] then
      bank[h].written := bank[h].written - 1;
    end;
  end;

  -- commit token: the head's words have landed by this edge
  tok := head_ok;
  if head_ok then
    for h : half_t do
      assert !fifo[0].present[h] | fifo[0].landed[h] "token before its write lands";
    end;
  end;

  -- stage registers move on
  st[SUM] := st[OPERAND];
  for h : half_t do
    st[SUM].d1[h] := false;
    undefine st[SUM].data[h];
    undefine st[SUM].value[h];
    if st[SUM].present[h] then
      st[SUM].value[h] := n_val[h];
    end;
  end;
  if !st[SUM].wr then
    -- a solver read leaves no sum behind
    clear_stage(st[SUM]);
  end;

  st[OPERAND] := st[DATA];
  for h : half_t do
    st[OPERAND].fwd[h] := false;
    undefine st[OPERAND].fwd_val[h];
    undefine st[OPERAND].gap[h];
    st[OPERAND].d2[h] := false;
    undefine st[OPERAND].value[h];
    if st[OPERAND].rd & st[OPERAND].present[h] then
      st[OPERAND].value[h] := o_val[h];
    end;
  end;

  st[DATA] := st[READ];
  for h : half_t do
    st[DATA].d3[h] := false;
    if st[READ].d3[h] then
      st[DATA].fwd[h] := true;
      st[DATA].fwd_val[h] := c_val[h];
    end;
  end;

  st[READ] := st[ISSUE];
  for h : half_t do
    st[READ].d1[h] := s_d1[h];
    st[READ].d2[h] := s_d2[h];
    st[READ].d3[h] := s_d3[h];
    st[READ].fwd[h] := s_fwd[h];
    undefine st[READ].fwd_val[h];
    if s_fwd[h] then
      st[READ].fwd_val[h] := s_val[h];
    end;
  end;

  -- retirement FIFO: shift out the head, append a new fold flit
  if head_ok then
    for p : pos_t do
      if p < RETIRE_SIZE - 1 then
        fifo[p] := fifo[p + 1];
      end;
    end;
    undefine fifo[RETIRE_SIZE - 1];
    fill := fill - 1;
    for i : stage_i do
      if i != ISSUE & is_fold(i) then
        st[i].tag := st[i].tag - 1;
      end;
    end;
    for h : half_t do
      for j : slot_t do
        if j < bank[h].count then
          if bank[h].buf[j].fold then
            bank[h].buf[j].tag := bank[h].buf[j].tag - 1;
          end;
        end;
      end;
      if bank[h].wfold then
        bank[h].wtag := bank[h].wtag - 1;
      end;
    end;
  end;
  if kind = K_FOLD then
    r.tag := fill;
    fifo[fill].present := r.present;
    for h : half_t do
      fifo[fill].landed[h] := false;
    end;
    fill := fill + 1;
  end;
  st[ISSUE] := r;

  -- ghost: distance from the last writer of w0 to the next issue
  if r.wr & r.present[0] & r.addr[0] = 0 then
    last_age := 1;
  elsif last_age < FAR then
    last_age := last_age + 1;
  end;

  -- move the reference to the new sequential values
  if delta != 0 then
    for h : half_t do
      if r.present[h] then
        rebase(h, r.addr[h], delta);
      end;
    end;
  end;
end;

-- Quiet cycles must lower this rank until the pipeline is empty, which
-- shows that the pipeline drains, and a stalled issue resumes, with no
-- help from new requests.
function drain_rank() : 0..255;
var
  rank : 0..255;
begin
  rank := 3 * fill;
  for i : stage_i do
    if active(i) then
      rank := rank + 10 * (SUM + 1 - i);
    end;
  end;
  for h : half_t do
    rank := rank + 2 * bank[h].count;
    if bank[h].ce then rank := rank + 1; end;
  end;
  if tok then rank := rank + 1; end;
  if srsp then rank := rank + 1; end;
  return rank;
end;

-- --------------------------------------------------------------------
-- Start and rules
-- --------------------------------------------------------------------

startstate "reset"
begin
  for i : stage_i do
    clear_stage(st[i]);
  end;
  for h : half_t do
    undefine bank[h];
    bank[h].ce := false;
    bank[h].we := false;
    bank[h].wfold := false;
    bank[h].rflag := false;
    bank[h].count := 0;
    bank[h].written := 0;
    outside[h] := 0;
    for x : addr_t do
      bank[h].mem[x] := 0;
    end;
  end;
  undefine bank[1].mem[1];
  fill := 0;
  undefine fifo;
  tok := false;
  srsp := false;
  last_age := FAR;
  fold_phase := false;
end;

-- Requests the entry may take in a cycle. Fold flits on both banks (w0
-- and w2), on bank 0 alone (w1) or on banks outside the model come in
-- fold, solver writes (w0 and w2) outside fold, and solver reads (w0 and
-- w2) in both. Fold ends once every fold flit has retired, and another
-- fold may start in any cycle without a request.
ruleset choice : choice_t do
  rule "edge"
    choice = C_NONE |
    (choice = C_PHASE & (!fold_phase | fill = 0)) |
    (!stalled() &
     (choice = C_READ |
      (choice = C_WRITE & !fold_phase) |
      ((choice = C_FOLD_BOTH | choice = C_FOLD_EVEN | choice = C_FOLD_OUT) &
       fold_phase & fill < RETIRE_SIZE)))
  ==>
  var
    before : 0..255;
  begin
    switch choice
      case C_NONE:
        before := drain_rank();
        edge(K_NONE, 0, 0);
        assert before = 0 | drain_rank() < before "pipeline makes no progress";
      case C_PHASE:     edge(K_NONE, 0, 0); fold_phase := !fold_phase;
      case C_FOLD_BOTH: edge(K_FOLD, 1, 1);
      case C_FOLD_EVEN: edge(K_FOLD, 2, 0);
      case C_FOLD_OUT:  edge(K_FOLD, 0, 0);
      case C_READ:      edge(K_READ, 1, 1);
      case C_WRITE:     edge(K_WRITE, 1, 1);
    end;
  end;
end;

-- --------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------

invariant "drained grid equals the sequential model"
  drained() -> (bank[0].mem[0] = 0 & bank[0].mem[1] = 0 & bank[1].mem[0] = 0);

-- busy needs no term for the write buffers
invariant "a held buffer entry comes with other pending work"
  (bank[0].count > 0 | bank[1].count > 0) ->
    (active(ISSUE) | active(READ) | active(DATA) | active(OPERAND) |
     active(SUM) | fill > 0 | tok | srsp);


function complete_pair() : boolean;
var
  need : 0..2;
begin
  if fill < 2 then
    return false;
  end;
  for h : half_t do
    need := 0;
    if fifo[0].present[h] then need := need + 1; end;
    if fifo[1].present[h] then need := need + 1; end;
    if bank[h].written < need | outside[h] < 2 - need then
      return false;
    end;
  end;
  return true;
end;

function read_gap(h : half_t; d : age_t) : boolean;
begin
  return st[READ].rd & st[READ].present[h] & !isundefined(st[READ].gap[h]) &
         st[READ].gap[h] = d;
end;

-- review cases that the search must reach
cover "distance 1, sum stage select"
  read_gap(0, 1) & st[READ].d1[0];
cover "distance 2, operand stage"
  read_gap(0, 2) & st[READ].d2[0];
cover "DR-01 distance 3, read before the write lands"
  read_gap(0, 3) & st[READ].d3[0];
cover "DR-01 distance 4, write deferred by a read"
  read_gap(0, 4) & st[READ].fwd[0] & bank[0].count > 0 & bank[0].ce & !bank[0].we;
cover "distance 5, from the write buffer"
  read_gap(0, 5) & st[READ].fwd[0];
cover "distance 6 or more, from the bank"
  read_gap(0, FAR) & !st[READ].fwd[0];
cover "distance 6 or more, from the write buffer"
  read_gap(0, FAR) & st[READ].fwd[0];
cover "DR-03 two flits complete in one cycle"
  complete_pair();
cover "DR-04 full write buffer with a sum due"
  stalled();
cover "solver read while its bank holds sums"
  st[ISSUE].rd & !st[ISSUE].wr & (bank[0].count > 0 | bank[1].count > 0);
cover "solver read while its write buffer is full"
  st[ISSUE].rd & !st[ISSUE].wr &
  (bank[0].count = BUFFER_SIZE | bank[1].count = BUFFER_SIZE);
