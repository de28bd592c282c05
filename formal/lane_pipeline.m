-- ============================================================================
-- lane_pipeline.m
-- Shared lane, tracker and close read, cycle model
-- ============================================================================

const
  SLOTS:    2;
  PIPES:    3;
  SHARED:   2;
  SUMS:     2;
  PATIENCE: 16;

type
  slot_t:   0..SLOTS-1;
  pipe_t:   0..PIPES-1;
  shared_t: 0..SHARED-1;
  sum_t:    0..SUMS-1;
  tag_t:    0..2;
  fill_t:   0..2;

  -- Pipes 0 and 1 share lane 0 through the arbiter and send a begin and an
  -- end marker per use.  Pipe 2 stands for the other lanes of the slice and
  -- sends one report with both markers per use.  Every report counts 1.
  -- The tag counts uses of the pipe ahead of the oldest use of the slot that
  -- has not closed, so the close always reads tag 0.  The skip flag is set
  -- at the skid buffer output.
  report_t: record
    valid: boolean;
    pipe:  pipe_t;
    slot:  slot_t;
    open:  boolean;
    close: boolean;
    skip:  boolean;
    tag:   tag_t;
  end;

  value_t: record
    tag: tag_t;
    sum: sum_t;
  end;

  skid_t: record
    fill:  fill_t;
    entry: array [0..1] of report_t;
  end;

  forward_t: record
    valid: boolean;
    slot:  slot_t;
    value: value_t;
  end;

  -- GPU choice per pipe: none, or the slot of its next report
  choice_t: 0..SLOTS;

var
  -- GPU
  gpu_open: array [pipe_t] of array [slot_t] of boolean;
  gpu_next: array [pipe_t] of array [slot_t] of tag_t;

  -- lane 0
  skid:     array [shared_t] of skid_t;
  skipping: array [shared_t] of array [slot_t] of boolean;
  priority: shared_t;
  s1:       report_t;
  s2:       report_t;
  s3:       report_t;
  rdata:    value_t;
  forward:  forward_t;
  bank0:    array [slot_t] of value_t;
  live0:    array [slot_t] of boolean;

  -- lane 1
  bank1:    array [slot_t] of value_t;
  live1:    array [slot_t] of boolean;

  -- tracker and close engine
  update0:    report_t;
  update1:    report_t;
  opened:     array [pipe_t] of array [slot_t] of boolean;
  ended:      array [pipe_t] of array [slot_t] of boolean;
  ahead:      array [pipe_t] of array [slot_t] of boolean;
  pending:    array [slot_t] of boolean;
  next_close: slot_t;

  -- checker
  expected: array [slot_t] of array [tag_t] of sum_t;
  waited:   0..PATIENCE;

-- ============================================================================
-- Functions
-- ============================================================================

procedure clear_report(var r: report_t);
begin
  undefine r;
  r.valid := false;
end;

function end_of(r: report_t; p: pipe_t; s: slot_t): boolean;
begin
  return r.valid & r.pipe = p & r.slot = s & r.close;
end;

-- reuse wait, applied at the skid buffer output
function waits(r: report_t): boolean;
begin
  return r.open &
         (pending[r.slot] |
          end_of(s1, r.pipe, r.slot) | end_of(s2, r.pipe, r.slot) |
          end_of(s3, r.pipe, r.slot) | end_of(update0, r.pipe, r.slot) |
          end_of(update1, r.pipe, r.slot));
end;

-- A begin that finds its pipe's end of the slot still recorded starts a
-- skipped run, which lasts up to the pipe's next end marker.
function skips(r: report_t; running: boolean): boolean;
begin
  return running | (r.open & ended[r.pipe][r.slot]);
end;

function head_ready(i: shared_t): boolean;
begin
  return skid[i].fill > 0 & !waits(skid[i].entry[0]);
end;

function closing(): boolean;
begin
  return exists s: slot_t do pending[s] end;
end;

function make_report(p: pipe_t; c: choice_t): report_t;
var r: report_t;
begin
  r.valid := true;
  r.pipe := p;
  r.slot := c - 1;
  r.tag := gpu_next[p][r.slot];
  r.skip := false;
  if p = 2 then
    r.open := true;
    r.close := true;
  else
    r.open := !gpu_open[p][r.slot];
    r.close := gpu_open[p][r.slot];
  end;
  return r;
end;

-- Pipes 0 and 1 see a registered ready.  Pipe 2 only offers what its lane
-- takes in the same cycle.  Pipe 0 may begin slot 0, and pipe 1 slot 1, once
-- more before the previous use has closed, which is the crossed reuse.  The
-- other pipe and slot pairs keep the reuse rule, to hold the run within its
-- time limit.
function choice_legal(p: pipe_t; c: choice_t): boolean;
begin
  if c = 0 then
    return true;
  elsif p = 2 then
    return !closing() & !waits(make_report(p, c)) & gpu_next[p][c - 1] < 1;
  else
    return skid[p].fill < 2 &
           (gpu_open[p][c - 1] | gpu_next[p][c - 1] < (p = c - 1 ? 2 : 1));
  end;
end;

-- A begin while the pipe's previous use of the slot has not closed breaks
-- the reuse rule, and so does the use it opens.
procedure gpu_sends(r: report_t);
begin
  gpu_open[r.pipe][r.slot] := !r.close;
  if r.close then
    gpu_next[r.pipe][r.slot] := gpu_next[r.pipe][r.slot] + 1;
  end;
end;

procedure push(i: shared_t; r: report_t);
begin
  skid[i].entry[skid[i].fill] := r;
  skid[i].fill := skid[i].fill + 1;
  gpu_sends(r);
end;

-- A skipped begin is flagged as a double begin.  The end of a skipped run
-- is kept in the ahead bit while the previous use has not closed, and is a
-- plain end once it has.  A further end while the ahead bit is set is lost
-- and flagged as a double end.
procedure track(u: report_t);
begin
  if u.valid then
    if u.open then
      if opened[u.pipe][u.slot] & !u.skip then error "double begin"; end;
      opened[u.pipe][u.slot] := true;
    end;
    if u.close then
      if !opened[u.pipe][u.slot] then error "end without begin"; end;
      opened[u.pipe][u.slot] := false;
      if u.skip & ended[u.pipe][u.slot] then
        ahead[u.pipe][u.slot] := true;
      else
        if ended[u.pipe][u.slot] then error "double end"; end;
        ended[u.pipe][u.slot] := true;
      end;
    end;
  end;
end;

-- Every pipe has sent the end of the slot's oldest open use.
function owed(s: slot_t): boolean;
begin
  return forall p: pipe_t do gpu_next[p][s] > 0 end;
end;

function untouched(s: slot_t): boolean;
begin
  return forall p: pipe_t do gpu_next[p][s] = 0 & !gpu_open[p][s] end;
end;

-- When every slot that the GPU has touched owes a close, nothing that the
-- GPU might still send can be needed, so a close must follow in time.
function must_close(): boolean;
begin
  return (exists s: slot_t do owed(s) end) &
         (forall s: slot_t do owed(s) | untouched(s) end);
end;

function row_full(s: slot_t): boolean;
begin
  return forall p: pipe_t do ended[p][s] end;
end;

procedure retag(var r: report_t; s: slot_t);
begin
  if r.valid & r.slot = s then
    assert r.tag > 0 "report outlives the close of its use";
    r.tag := r.tag - 1;
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "rst_n"
begin
  for p: pipe_t do
    for s: slot_t do
      gpu_open[p][s] := false;
      gpu_next[p][s] := 0;
      opened[p][s] := false;
      ended[p][s] := false;
      ahead[p][s] := false;
    end;
  end;
  for i: shared_t do
    for s: slot_t do
      skipping[i][s] := false;
    end;
    skid[i].fill := 0;
    clear_report(skid[i].entry[0]);
    clear_report(skid[i].entry[1]);
  end;
  priority := 0;
  clear_report(s1);
  clear_report(s2);
  clear_report(s3);
  undefine rdata;
  undefine forward;
  forward.valid := false;
  clear_report(update0);
  clear_report(update1);
  for s: slot_t do
    undefine bank0[s];
    undefine bank1[s];
    live0[s] := false;
    live1[s] := false;
    pending[s] := false;
    for t: tag_t do
      expected[s][t] := 0;
    end;
  end;
  next_close := 0;
  waited := 0;
end;

-- ============================================================================
-- Clock
-- ============================================================================

ruleset c0: choice_t; c1: choice_t; c2: choice_t do
  rule "clock"
    choice_legal(0, c0) & choice_legal(1, c1) & choice_legal(2, c2)
  ==>
  var
    close_now:  boolean;
    close_slot: slot_t;
    closed:     value_t;
    base:       value_t;
    result:     value_t;
    pick:       report_t;
    picked:     boolean;
    winner:     shared_t;
    n_s1:       report_t;
    n_s2:       report_t;
    n_s3:       report_t;
    n_rdata:    value_t;
    n_forward:  forward_t;
    n_update0:  report_t;
    n_update1:  report_t;
    incoming:   report_t;
    was_full:   array [slot_t] of boolean;
  begin

    -- hang watchdog
    if must_close() & !closing() then
      assert waited < PATIENCE "block hangs with every end marker sent";
      waited := waited + 1;
    else
      waited := 0;
    end;

    -- close read
    close_now := closing();
    if close_now then
      close_slot := next_close;
      if !pending[close_slot] then
        close_slot := (close_slot + 1) % SLOTS;
      end;
      assert live0[close_slot] & live1[close_slot] "close of a bank that was never written";
      assert bank0[close_slot].tag = 0 & bank1[close_slot].tag = 0 "close reads a later use";
      closed.sum := (bank0[close_slot].sum + bank1[close_slot].sum) % SUMS;
      assert closed.sum = expected[close_slot][0] "close reads a wrong sum";
    end;

    -- S3: base select, bank write, forward
    clear_report(n_update0);
    undefine n_forward;
    n_forward.valid := false;
    if s3.valid & !s3.skip then
      if !live0[s3.slot] then
        base.tag := s3.tag;
        base.sum := 0;
      elsif forward.valid & forward.slot = s3.slot then
        base := forward.value;
      else
        base := rdata;
      end;
      assert base.tag = s3.tag "lane adds to another use";
      result.tag := s3.tag;
      result.sum := (base.sum + 1) % SUMS;
      assert !close_now | close_slot != s3.slot "bank write in the cycle of its close read";
      n_forward.valid := true;
      n_forward.slot := s3.slot;
      n_forward.value := result;
    end;
    if s3.valid then
      n_update0 := s3;
    end;

    -- S1 and S2, held for the close read
    undefine n_rdata;
    if close_now then
      clear_report(n_s3);
      n_s2 := s2;
      n_s1 := s1;
    else
      n_s3 := s2;
      if s2.valid & live0[s2.slot] then
        n_rdata := bank0[s2.slot];
      end;
      n_s2 := s1;
      clear_report(n_s1);
    end;

    -- arbiter
    picked := false;
    if !close_now then
      if head_ready(priority) then
        winner := priority;
        picked := true;
      elsif head_ready(1 - priority) then
        winner := 1 - priority;
        picked := true;
      end;
    end;
    if picked then
      pick := skid[winner].entry[0];
      pick.skip := skips(pick, skipping[winner][pick.slot]);
      if pick.skip then
        assert skipping[winner][pick.slot] | pick.tag > 0 "begin of a use that keeps the rule skipped";
      end;
      skipping[winner][pick.slot] := pick.skip & !pick.close;
      n_s1 := pick;
      if !pick.skip then
        expected[pick.slot][pick.tag] := (expected[pick.slot][pick.tag] + 1) % SUMS;
      end;
      skid[winner].entry[0] := skid[winner].entry[1];
      clear_report(skid[winner].entry[1]);
      skid[winner].fill := skid[winner].fill - 1;
      priority := 1 - winner;
    end;

    -- skid buffer inputs
    if c0 != 0 then
      push(0, make_report(0, c0));
    end;
    if c1 != 0 then
      push(1, make_report(1, c1));
    end;

    -- lane 1
    clear_report(n_update1);
    if c2 != 0 then
      incoming := make_report(2, c2);
      gpu_sends(incoming);
      incoming.skip := skips(incoming, false);
      alias r: incoming do
        if r.skip then
          assert r.tag > 0 "begin of a use that keeps the rule skipped";
        elsif !live1[r.slot] then
          bank1[r.slot].tag := r.tag;
          bank1[r.slot].sum := 1;
          live1[r.slot] := true;
        else
          assert bank1[r.slot].tag = r.tag "lane 1 adds to another use";
          bank1[r.slot].sum := (bank1[r.slot].sum + 1) % SUMS;
        end;
        if !r.skip then
          expected[r.slot][r.tag] := (expected[r.slot][r.tag] + 1) % SUMS;
        end;
        n_update1 := r;
      end;
    end;

    -- bank write of S3
    if s3.valid & !s3.skip then
      bank0[s3.slot] := result;
      live0[s3.slot] := true;
    end;

    -- tracker update
    for s: slot_t do
      was_full[s] := row_full(s);
    end;
    track(update0);
    track(update1);
    for s: slot_t do
      if row_full(s) & !was_full[s] then
        assert !pending[s] "slot pending twice";
        pending[s] := true;
      end;
    end;

    s1 := n_s1;
    s2 := n_s2;
    s3 := n_s3;
    rdata := n_rdata;
    forward := n_forward;
    update0 := n_update0;
    update1 := n_update1;

    -- The close read loads the row from the ahead bits and clears the
    -- pending bit and the live bits, and the slot's later uses move up by
    -- one tag.
    if close_now then
      for p: pipe_t do
        ended[p][close_slot] := ahead[p][close_slot];
        ahead[p][close_slot] := false;
        assert gpu_next[p][close_slot] > 0 "pipe closed a use it never sent";
        gpu_next[p][close_slot] := gpu_next[p][close_slot] - 1;
      end;
      pending[close_slot] := false;
      live0[close_slot] := false;
      live1[close_slot] := false;
      undefine bank0[close_slot];
      undefine bank1[close_slot];
      assert !row_full(close_slot) "row full from ahead bits alone";
      for t := 0 to 1 do
        expected[close_slot][t] := expected[close_slot][t + 1];
      end;
      expected[close_slot][2] := 0;
      for i: shared_t do
        retag(skid[i].entry[0], close_slot);
        retag(skid[i].entry[1], close_slot);
      end;
      retag(s1, close_slot);
      retag(s2, close_slot);
      retag(s3, close_slot);
      retag(update0, close_slot);
      retag(update1, close_slot);
      if s3.valid & s3.slot = close_slot then
        rdata.tag := rdata.tag - 1;
      end;
      if forward.valid & forward.slot = close_slot then
        forward.value.tag := forward.value.tag - 1;
      end;
      next_close := (close_slot + 1) % SLOTS;
    end;
  end;
end;
