const
  -- nonzero puts back one fault for the failing runs of make model
  FAULT: 0;
  WRITE_IDS: 3;
  DRAIN_LIMIT: 16;
  CLK_EDGES_MIN: 2;
  CLK_EDGES_MAX: 3;

type
  write_id: 0..WRITE_IDS;
  clk_count: 0..3;

var
  -- clk edges since the last hclk edge
  clk_edges: clk_count;

  -- fabric side
  f_req: boolean;
  f_pending: boolean;
  f_held: write_id;
  f_wait: boolean;
  f_wait_id: write_id;
  f_notice_ack: boolean;
  f_ack_sync1: boolean;
  f_ack_sync2: boolean;
  f_notice_sync1: boolean;
  f_notice_sync2: boolean;
  f_core_reset_sync1: boolean;
  f_core_reset_sync2: boolean;

  -- core side
  c_in_reset: boolean;
  c_ack: boolean;
  c_armed: boolean;
  c_config: write_id;
  c_notice: boolean;
  c_req_sync1: boolean;
  c_req_sync2: boolean;
  c_notice_ack_sync1: boolean;
  c_notice_ack_sync2: boolean;

  -- checker state, never reset
  drain_age: 0..DRAIN_LIMIT;
  last_id: write_id;
  performed: array [write_id] of 0..2;
  excused: array [write_id] of boolean;

function next_id(id: write_id): write_id;
begin
  if id = WRITE_IDS then
    return 1;
  else
    return id + 1;
  endif;
end;

procedure post_write(id: write_id);
begin
  f_held := id;
  f_req := true;
  f_pending := true;
  performed[id] := 0;
  excused[id] := false;
end;

-- one hclk edge: every right-hand side reads the values from before the edge
procedure hclk_edge(fabric_reset: boolean; write_offered: boolean);
var
  req: boolean;
  pending: boolean;
  wait: boolean;
  notice_ack: boolean;
  free: boolean;
  id: write_id;
begin
  req := f_req;
  pending := f_pending;
  wait := f_wait;
  notice_ack := f_notice_ack;

  if fabric_reset then
    req := false;
    pending := false;
    wait := false;
    notice_ack := false;
    if FAULT = 2 then
      f_held := 0;
    endif;
  else
    -- reset notice from the core
    if f_notice_sync2 & !f_notice_ack then
      if FAULT != 3 then
        req := false;
        pending := false;
      endif;
      wait := false;
      notice_ack := true;
    elsif !f_notice_sync2 & f_notice_ack then
      notice_ack := false;
    else
      if f_req & f_ack_sync2 then
        req := false;
      elsif !f_req & f_pending & !f_ack_sync2 then
        assert performed[f_held] = 1 | excused[f_held] "write completed without being performed";
        pending := false;
      endif;
    endif;

    -- ahb write transfer
    if f_core_reset_sync2 then
      wait := false;
    elsif f_wait | write_offered then
      free := !f_req & !f_pending & !f_ack_sync2 & !f_notice_sync2 & !f_notice_ack & req = f_req & pending = f_pending;
      if f_wait then
        id := f_wait_id;
      else
        id := next_id(last_id);
        last_id := id;
      endif;
      if free then
        post_write(id);
        req := true;
        pending := true;
        wait := false;
      else
        wait := true;
        f_wait_id := id;
      endif;
    endif;
  endif;

  f_req := req;
  f_pending := pending;
  f_wait := wait;
  f_notice_ack := notice_ack;

  -- synchronizers have no reset
  f_ack_sync2 := f_ack_sync1;
  f_ack_sync1 := c_ack;
  f_notice_sync2 := f_notice_sync1;
  f_notice_sync1 := c_notice;
  f_core_reset_sync2 := f_core_reset_sync1;
  f_core_reset_sync1 := c_in_reset;
end;

procedure clk_edge(core_reset: boolean);
var
  ack: boolean;
  armed: boolean;
  notice: boolean;
begin
  ack := c_ack;
  armed := c_armed;
  notice := c_notice;

  if core_reset then
    ack := false;
    armed := false;
    c_config := 0;
    notice := true;
    excused[f_held] := true;
  else
    if !c_req_sync2 then
      armed := true;
    endif;

    if c_req_sync2 & !c_ack & (c_armed | FAULT = 1) then
      assert f_held != 0 "write performed with reset data";
      assert performed[f_held] < 2 "write performed twice";
      performed[f_held] := performed[f_held] + 1;
      assert performed[f_held] = 1 "write performed twice";
      c_config := f_held;
      ack := true;
    elsif !c_req_sync2 & c_ack then
      ack := false;
    endif;

    if c_notice & c_notice_ack_sync2 then
      notice := false;
    endif;
  endif;

  c_in_reset := core_reset;
  c_ack := ack;
  c_armed := armed;
  c_notice := notice;

  c_req_sync2 := c_req_sync1;
  c_req_sync1 := f_req;
  c_notice_ack_sync2 := c_notice_ack_sync1;
  c_notice_ack_sync1 := f_notice_ack;
end;

-- both domains start in reset at power-up
startstate
begin
  clk_edges := 0;

  f_req := false;
  f_pending := false;
  f_held := 0;
  f_wait := false;
  undefine f_wait_id;
  f_notice_ack := false;
  f_ack_sync1 := false;
  f_ack_sync2 := false;
  f_notice_sync1 := true;
  f_notice_sync2 := true;
  f_core_reset_sync1 := true;
  f_core_reset_sync2 := true;

  c_in_reset := true;
  c_ack := false;
  c_armed := false;
  c_config := 0;
  c_notice := true;
  c_req_sync1 := false;
  c_req_sync2 := false;
  c_notice_ack_sync1 := false;
  c_notice_ack_sync2 := false;

  drain_age := 0;
  last_id := 0;
  for id: write_id do
    performed[id] := 0;
    excused[id] := false;
  endfor;
end;

ruleset fabric_reset: boolean; write_offered: boolean do
  rule "hclk edge"
    clk_edges >= CLK_EDGES_MIN
  ==>
  var
    was_pending: boolean;
  begin
    was_pending := f_pending;
    hclk_edge(fabric_reset, write_offered);
    clk_edges := 0;

    if fabric_reset | c_in_reset | (was_pending & !f_pending) | !(f_pending | f_wait) then
      drain_age := 0;
    else
      assert drain_age < DRAIN_LIMIT "write neither finished nor answered";
      drain_age := drain_age + 1;
    endif;
    if !f_wait then
      undefine f_wait_id;
    endif;
  end;
end;

ruleset core_reset: boolean do
  rule "clk edge"
    clk_edges < CLK_EDGES_MAX
  ==>
  begin
    clk_edge(core_reset);
    clk_edges := clk_edges + 1;
    if core_reset then
      drain_age := 0;
    endif;
  end;
end;

-- every posted or waiting write is eventually finished, performed or answered with ERROR
liveness "crossing drains"
  !f_pending & !f_wait;
