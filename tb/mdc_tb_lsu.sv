module mdc_tb_lsu (
  input  logic         rst_n,
  output logic [2:0]   valid,
  input  logic [2:0]   ready,
  output logic [63:0]  vaddr [3],
  output logic [47:0]  paddr [3],
  output logic [1:0]   size [3],
  output logic [63:0]  base [3],
  output logic [63:0]  bound [3],
  output logic [5:0]   tag [3],
  output logic [127:0] meta
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [63:0] vaddr;
    logic [47:0] paddr;
    logic [1:0] size;
    logic [63:0] base;
    logic [63:0] bound;
    logic [127:0] meta;
  } request_t;

  // per-lane queues are objects reached only through their own methods,
  // because Verilator 5.046 misroutes push_back and delete on a variably
  // indexed array of queues, even through a member of an object handle.
  class request_queue;
    request_t items [$];

    function void push(request_t request);
      items.push_back(request);
    endfunction

    function request_t pop();
      return items.pop_front();
    endfunction

    function logic [1:0] front_size();
      return items[0].size;
    endfunction

    function int count();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  request_queue pending [3];
  request_t presented [3];
  bit presenting [3];
  bit pause [3];
  int next_tag [3];
  longint accepted [3];
  longint accepted_at [3];
  longint tag_stalls = 0;

  function automatic void push(int lane, logic [63:0] request_vaddr, logic [47:0] request_paddr, logic [1:0] request_size,
                               logic [63:0] request_base, logic [63:0] request_bound, logic [127:0] request_meta);
    request_t request;
    request.vaddr = request_vaddr;
    request.paddr = request_paddr;
    request.size = request_size;
    request.base = request_base;
    request.bound = request_bound;
    request.meta = request_meta;
    pending[lane].push(request);
  endfunction

  function automatic int pending_count(int lane);
    return pending[lane].count();
  endfunction

  function automatic void clear_pending(int lane);
    pending[lane].clear();
  endfunction

  function automatic bit idle();
    for (int lane = 0; lane < 3; lane++) begin
      if (presenting[lane] || pending_count(lane) > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit lane_idle(int lane);
    return !presenting[lane] && pending_count(lane) == 0;
  endfunction

  function automatic void flush();
    for (int lane = 0; lane < 3; lane++) begin
      clear_pending(lane);
      presenting[lane] = 1'b0;
      valid[lane] = 1'b0;
    end
  endfunction

  // a free tag for a pointer load, oldest freed first; -1 when all are in flight
  function automatic int free_tag(int lane);
    for (int step = 0; step < 64; step++) begin
      int candidate;
      candidate = (next_tag[lane] + step) % 64;
      if (!mdc_tb.scoreboard.tag_busy(lane, candidate)) begin
        next_tag[lane] = (candidate + 1) % 64;
        return candidate;
      end
    end
    return -1;
  endfunction

  // payload is random while valid is low
  function automatic void drive_idle(int lane);
    valid[lane] = 1'b0;
    vaddr[lane] = {$urandom, $urandom};
    paddr[lane] = 48'({$urandom, $urandom});
    size[lane] = 2'($urandom);
    base[lane] = {$urandom, $urandom};
    bound[lane] = {$urandom, $urandom};
    tag[lane] = 6'($urandom);
    if (lane == 2) begin
      meta = {$urandom, $urandom, $urandom, $urandom};
    end
  endfunction

  // drive point: a presented request is held until it is accepted
  function automatic void drive();
    for (int lane = 0; lane < 3; lane++) begin
      if (rst_n !== 1'b1) begin
        presenting[lane] = 1'b0;
        drive_idle(lane);
        continue;
      end
      if (presenting[lane]) begin
        continue;
      end
      if (pending_count(lane) == 0 || pause[lane]) begin
        drive_idle(lane);
        continue;
      end
      if (lane < 2 && pending[lane].front_size() == 2'd3) begin
        int chosen;
        chosen = free_tag(lane);
        if (chosen < 0) begin
          tag_stalls++;
          drive_idle(lane);
          continue;
        end
        tag[lane] = 6'(chosen);
      end else begin
        tag[lane] = 6'($urandom);
      end
      presented[lane] = pending[lane].pop();
      presenting[lane] = 1'b1;
      valid[lane] = 1'b1;
      vaddr[lane] = presented[lane].vaddr;
      paddr[lane] = presented[lane].paddr;
      size[lane] = presented[lane].size;
      base[lane] = presented[lane].base;
      bound[lane] = presented[lane].bound;
      if (lane == 2) begin
        meta = presented[lane].meta;
      end
    end
  endfunction

  // sample point, in lane order so that same-cycle requests reach the model as ld0, ld1, st
  function automatic void sample();
    for (int lane = 0; lane < 3; lane++) begin
      if (valid[lane] && ready[lane] === 1'b1) begin
        presenting[lane] = 1'b0;
        accepted[lane]++;
        accepted_at[lane] = mdc_tb.cycle;
        mdc_tb.scoreboard.accept(lane, vaddr[lane], paddr[lane], size[lane], base[lane], bound[lane], tag[lane],
                                 (lane == 2) ? meta : 128'h0);
      end
    end
  endfunction

  initial begin
    for (int lane = 0; lane < 3; lane++) begin
      presenting[lane] = 1'b0;
      pause[lane] = 1'b0;
      next_tag[lane] = 0;
      accepted[lane] = 0;
      accepted_at[lane] = -1;
      pending[lane] = new();
      valid[lane] = 1'b0;
    end
  end

endmodule
