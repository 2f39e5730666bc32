module mdc_tb_scoreboard;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ERRORS = 20;
  localparam int WB_TABLE_DEPTH = 4;

  // cycles from acceptance to a marked return or a local answer at the pins
  localparam int HIT_LATENCY = 8;

  // a marked load enters B0 this many cycles after acceptance (B1, B2, the return
  // crossbar and the port return register follow)
  localparam int B0_DELAY = HIT_LATENCY - 4;

  int errors;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", mdc_tb.cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // counters read by the runs
  longint pointer_accepted = 0;
  longint accepted_total = 0;
  longint loads_returned = 0;
  longint loads_accepted = 0;
  longint loads_dropped = 0;
  longint stray_returns = 0;
  longint on_time [2];
  longint exact_returns = 0;
  longint ar_count = 0;
  longint aw_count = 0;

  // return order and return port use, per load lane
  longint out_of_order [2];
  longint beside_local [2];
  int local_outstanding [2];
  int return_streak [2];
  int longest_streak [2];

  // longest wait of a return, per load lane, cleared by the directed cases
  longint longest_wait [2];
  longint longest_wait_accepted [2];

  // check results, one expectation per accepted access
  typedef struct {
    longint due;
    bit fail_now;
    bit fail_next;
  } check_t;

  // per-lane containers are objects with their own methods (see the lane driver)
  class check_queue;
    check_t items [$];

    function void push(check_t check);
      items.push_back(check);
    endfunction

    function check_t pop();
      return items.pop_front();
    endfunction

    function bit due(longint cycle);
      return items.size() > 0 && items[0].due == cycle;
    endfunction

    function int count();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  check_queue checks [3];

  // outstanding pointer loads, by lane and tag; a load accepted while the
  // configuration changes has two allowed answers
  typedef struct {
    longint accepted;
    int options;
    logic [127:0] meta_now;
    logic [127:0] meta_next;
    bit local_now;
    bit local_next;
    bit exact;
    int window;
    int bank;
    bit waiting;
    logic [43:0] key;
  } load_t;

  class load_table;
    load_t items [int];

    function bit has(int tag);
      return items.exists(tag);
    endfunction

    function load_t get(int tag);
      return items[tag];
    endfunction

    function void put(int tag, load_t load);
      items[tag] = load;
    endfunction

    function void remove(int tag);
      items.delete(tag);
    endfunction

    function int count();
      return items.num();
    endfunction

    function int oldest();
      int chosen;
      longint first;
      chosen = -1;
      first = 0;
      foreach (items[tag]) begin
        if (chosen < 0) begin
          chosen = tag;
          first = items[tag].accepted;
        end else if (items[tag].accepted < first) begin
          chosen = tag;
          first = items[tag].accepted;
        end
      end
      return chosen;
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  load_table loads [2];

  typedef struct {
    longint due;
    int lane;
    int tag;
    longint accepted;
  } due_t;

  due_t exact_due [$];

  // last return of every entry, for the directed cases
  logic [127:0] returned_meta [logic [43:0]];
  longint returned_accepted [logic [43:0]];
  longint returned_cycle [logic [43:0]];

  // configuration windows: answers of the old value must all come from
  // accesses accepted before those that got the new value
  int window;
  longint last_old [int];
  longint first_new [int];

  // latency prediction, for runs whose lines are all resident
  bit predict;
  longint b0_next [4];
  longint b0_last [4];
  logic [6:0] b0_last_set [4];
  longint unpredictable_until;
  longint predicted = 0;

  // bank loads not predicted to be on time, by bank. Their data may sit in
  // the bank's return FIFO, B0 may then hold a later load of that lane, and
  // everything queued behind it in the bank waits too, so no load to the
  // bank is predicted while one is outstanding.
  int waiting_loads [4];

  // a lane that waits for a grant shows it as ready low a few cycles later,
  // so a prediction is waived when any ready was low from 16 cycles before
  // to 4 cycles after its acceptance; bit k is the cycle k cycles ago.
  logic [63:0] pressure = 64'h0;
  longint waived = 0;

  // shadow lines seen on the request side, and the state of each on AXI
  bit touched [logic [41:0]];
  logic [43:0] stored [$];
  bit stored_seen [logic [43:0]];
  int fills_open [logic [41:0]];
  int fills_done [logic [41:0]];
  int writebacks_open [logic [41:0]];
  int writebacks_issued [logic [41:0]];

  // writes between AW and B, by bank; each holds a writeback-table entry of its bank
  int bank_writes_open [4];

  function automatic void configuration_begin(bit new_enable, logic [35:0] new_offset);
    window++;
    mdc_tb.model.configuration_begin(new_enable, new_offset);
  endfunction

  function automatic void configuration_end();
    mdc_tb.model.configuration_end();
  endfunction

  function automatic bit tag_busy(int lane, int tag);
    return loads[lane].has(tag);
  endfunction

  function automatic int outstanding();
    return loads[0].count() + loads[1].count() + checks[0].count() + checks[1].count() + checks[2].count();
  endfunction

  function automatic string oldest_load();
    string text;
    text = "";
    for (int lane = 0; lane < 2; lane++) begin
      int tag;
      tag = loads[lane].oldest();
      if (tag >= 0) begin
        string entry;
        entry = $sformatf("ld%0d tag %0d accepted at %0d", lane, tag, loads[lane].get(tag).accepted);
        if (text.len() > 0) begin
          text = {text, ", ", entry};
        end else begin
          text = entry;
        end
      end
    end
    if (text.len() == 0) begin
      text = "none";
    end
    return text;
  endfunction

  function automatic void touch(logic [41:0] line);
    touched[line] = 1'b1;
  endfunction

  // bank-side schedule of a request that reaches a bank; returns 1 when it
  // enters B0 exactly B0_DELAY cycles after acceptance
  function automatic bit schedule(longint cycle, logic [41:0] line);
    int bank;
    longint arrive;
    longint enter;
    bank = int'(mdc_tb.model.bank_of_line(line));
    arrive = cycle + B0_DELAY;
    enter = (b0_next[bank] > arrive) ? b0_next[bank] : arrive;
    if (b0_last[bank] == enter - 1 && b0_last_set[bank] == mdc_tb.model.set_of_line(line)) begin
      enter++;
    end
    if (enter - arrive > 3) begin
      unpredictable_until = cycle + 16;
    end
    b0_next[bank] = enter + 1;
    b0_last[bank] = enter;
    b0_last_set[bank] = mdc_tb.model.set_of_line(line);
    return predict && enter == arrive && cycle > unpredictable_until;
  endfunction

  // one accepted access; called in lane order ld0, ld1, st within a cycle
  function automatic void accept(int lane, logic [63:0] vaddr, logic [47:0] paddr, logic [1:0] size,
                                 logic [63:0] base, logic [63:0] bound, logic [5:0] tag, logic [127:0] meta);
    longint cycle;
    bit pass;
    bit enable_now;
    bit enable_next;
    logic [47:0] shadow_now;
    logic [47:0] shadow_next;
    check_t check;
    cycle = mdc_tb.cycle;
    accepted_total++;
    pass = mdc_tb.model.check_pass(vaddr, size, base, bound);
    enable_now = mdc_tb.model.enable;
    enable_next = mdc_tb.model.switching ? mdc_tb.model.next_enable : enable_now;
    shadow_now = mdc_tb.model.shadow_address(paddr, mdc_tb.model.offset);
    shadow_next = mdc_tb.model.shadow_address(paddr, mdc_tb.model.switching ? mdc_tb.model.next_offset : mdc_tb.model.offset);

    if (cycle >= mdc_tb.trace_first && cycle <= mdc_tb.trace_last) begin
      $display("cycle %0d accept lane %0d size %0d tag %0d line %h bank %0d set %0d pass %b", cycle, lane, size, tag,
               mdc_tb.model.line_of(shadow_now), mdc_tb.model.bank_of_line(mdc_tb.model.line_of(shadow_now)),
               mdc_tb.model.set_of_line(mdc_tb.model.line_of(shadow_now)), pass);
    end

    check.due = cycle + 2;
    check.fail_now = enable_now && !pass;
    check.fail_next = enable_next && !pass;
    checks[lane].push(check);

    if (!pass && (enable_now || enable_next)) begin
      mdc_tb.model.violation_event(cycle, lane, size, vaddr, enable_now && enable_next);
    end

    if (size != 2'd3) begin
      return;
    end
    pointer_accepted++;

    // pointer store
    if (lane == 2) begin
      if (mdc_tb.model.switching) begin
        fail("bench: pointer store accepted while the configuration changes");
        return;
      end
      if (enable_now && pass) begin
        touch(mdc_tb.model.line_of(shadow_now));
        mdc_tb.model.store(mdc_tb.model.entry_key(shadow_now), meta);
        if (!stored_seen.exists(mdc_tb.model.entry_key(shadow_now))) begin
          stored_seen[mdc_tb.model.entry_key(shadow_now)] = 1'b1;
          stored.push_back(mdc_tb.model.entry_key(shadow_now));
        end
        void'(schedule(cycle, mdc_tb.model.line_of(shadow_now)));
      end
      return;
    end

    // pointer load
    begin
      load_t load;
      if (loads[lane].has(int'(tag))) begin
        fail($sformatf("bench: tag %0d reused on load lane %0d while outstanding", tag, lane));
      end
      loads_accepted++;
      load.accepted = cycle;
      load.window = window;
      load.local_now = !enable_now;
      load.meta_now = enable_now ? mdc_tb.model.current(mdc_tb.model.entry_key(shadow_now)) : mdc_tb.model.LOCAL_ANSWER;
      load.local_next = !enable_next;
      load.meta_next = enable_next ? mdc_tb.model.current(mdc_tb.model.entry_key(shadow_next)) : mdc_tb.model.LOCAL_ANSWER;
      load.options = mdc_tb.model.switching ? 2 : 1;
      load.exact = 1'b0;
      if (enable_now) begin
        touch(mdc_tb.model.line_of(shadow_now));
      end
      if (enable_next) begin
        touch(mdc_tb.model.line_of(shadow_next));
      end
      load.bank = int'(mdc_tb.model.bank_of_line(mdc_tb.model.line_of(shadow_now)));
      load.key = mdc_tb.model.entry_key(shadow_now);
      load.waiting = 1'b0;
      if (enable_now && !mdc_tb.model.switching) begin
        load.exact = schedule(cycle, mdc_tb.model.line_of(shadow_now)) && waiting_loads[load.bank] == 0;
        predicted += load.exact;
      end
      if ((enable_now || enable_next) && !load.exact) begin
        load.waiting = 1'b1;
        waiting_loads[load.bank]++;
      end
      loads[lane].put(int'(tag), load);
      if (load.local_now && load.local_next) begin
        local_outstanding[lane]++;
      end
      if (load.exact || (load.local_now && load.options == 1)) begin
        due_t due;
        due.due = cycle + HIT_LATENCY;
        due.lane = lane;
        due.tag = int'(tag);
        due.accepted = cycle;
        exact_due.push_back(due);
      end
    end
  endfunction

  function automatic void load_return(int lane, int tag, logic [127:0] meta);
    load_t load;
    longint latency;
    int chosen;
    if (!loads[lane].has(tag)) begin
      stray_returns++;
      fail($sformatf("return on lane ld%0d with tag %0d, which has no outstanding load", lane, tag));
      return;
    end
    load = loads[lane].get(tag);
    if (loads[lane].get(loads[lane].oldest()).accepted < load.accepted) begin
      out_of_order[lane]++;
    end
    loads[lane].remove(tag);
    if (load.local_now && load.local_next) begin
      local_outstanding[lane]--;
    end
    if (load.waiting) begin
      waiting_loads[load.bank]--;
    end
    loads_returned++;
    latency = mdc_tb.cycle - load.accepted;
    if (latency > longest_wait[lane]) begin
      longest_wait[lane] = latency;
      longest_wait_accepted[lane] = load.accepted;
    end
    returned_meta[load.key] = meta;
    returned_accepted[load.key] = load.accepted;
    returned_cycle[load.key] = mdc_tb.cycle;
    chosen = -1;
    if (meta === load.meta_now) begin
      chosen = 0;
    end else if (load.options == 2 && meta === load.meta_next) begin
      chosen = 1;
    end
    if (chosen < 0) begin
      if (load.options == 2) begin
        fail($sformatf("ld%0d tag %0d accepted at %0d returned %h, expected %h or %h",
                       lane, tag, load.accepted, meta, load.meta_now, load.meta_next));
      end else begin
        fail($sformatf("ld%0d tag %0d accepted at %0d returned %h, expected %h",
                       lane, tag, load.accepted, meta, load.meta_now));
      end
      return;
    end
    if (!((chosen == 0) ? load.local_now : load.local_next) && local_outstanding[lane] > 0) begin
      beside_local[lane]++;
    end
    if (((chosen == 0) ? load.local_now : load.local_next) && latency != HIT_LATENCY) begin
      fail($sformatf("ld%0d tag %0d local answer %0d cycles after acceptance, expected %0d", lane, tag, latency,
                     HIT_LATENCY));
    end
    if (latency < HIT_LATENCY) begin
      fail($sformatf("ld%0d tag %0d returned %0d cycles after acceptance, under %0d", lane, tag, latency, HIT_LATENCY));
    end
    if (load.exact && latency != HIT_LATENCY) begin
      fail($sformatf("ld%0d tag %0d hit with no conflict returned %0d cycles after acceptance at %0d, expected %0d",
                     lane, tag, latency, load.accepted, HIT_LATENCY));
    end
    if (load.exact && latency == HIT_LATENCY) begin
      exact_returns++;
    end
    if (!((chosen == 0) ? load.local_now : load.local_next) && latency == HIT_LATENCY) begin
      on_time[lane]++;
    end
    if (load.options == 2 && load.meta_now !== load.meta_next) begin
      if (chosen == 0 && (!last_old.exists(load.window) || last_old[load.window] < load.accepted)) begin
        last_old[load.window] = load.accepted;
      end
      if (chosen == 1 && (!first_new.exists(load.window) || first_new[load.window] > load.accepted)) begin
        first_new[load.window] = load.accepted;
      end
      if (last_old.exists(load.window) && first_new.exists(load.window)
          && last_old[load.window] >= first_new[load.window]) begin
        fail($sformatf("configuration change not whole: old value used at cycle %0d, new value already at %0d",
                       last_old[load.window], first_new[load.window]));
      end
    end
  endfunction

  // outputs of the core side, once a cycle while rst_n is high
  function automatic void sample_core(logic [2:0] ready, logic [2:0] chk_valid, logic [2:0] chk_fail, logic [1:0] ret_valid,
                                      logic [127:0] ret_meta0, logic [127:0] ret_meta1, logic [5:0] ret_tag0,
                                      logic [5:0] ret_tag1);
    longint cycle;
    cycle = mdc_tb.cycle;
    pressure = {pressure[62:0], ready !== 3'b111};
    for (int lane = 0; lane < 3; lane++) begin
      bit expected;
      expected = checks[lane].due(cycle);
      if (chk_valid[lane] !== 1'b1 && chk_valid[lane] !== 1'b0) begin
        fail($sformatf("lane %0d chk_valid unknown", lane));
      end
      if (chk_valid[lane] === 1'b1 && !expected) begin
        fail($sformatf("lane %0d chk_valid with no access accepted 2 cycles before", lane));
      end
      if (chk_valid[lane] !== 1'b1 && expected) begin
        fail($sformatf("lane %0d no chk_valid 2 cycles after acceptance", lane));
      end
      if (expected) begin
        check_t check;
        check = checks[lane].pop();
        if (chk_valid[lane] === 1'b1 && chk_fail[lane] !== check.fail_now && chk_fail[lane] !== check.fail_next) begin
          fail($sformatf("lane %0d chk_fail %b, expected %b", lane, chk_fail[lane], check.fail_now));
        end
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      return_streak[lane] = (ret_valid[lane] === 1'b1) ? return_streak[lane] + 1 : 0;
      if (return_streak[lane] > longest_streak[lane]) begin
        longest_streak[lane] = return_streak[lane];
      end
    end
    if (ret_valid[0] === 1'b1) begin
      load_return(0, int'(ret_tag0), ret_meta0);
    end
    if (ret_valid[1] === 1'b1) begin
      load_return(1, int'(ret_tag1), ret_meta1);
    end
    if (^ret_valid === 1'bx) begin
      fail("ret_valid unknown");
    end
    while (exact_due.size() > 0 && exact_due[0].due <= cycle) begin
      due_t due;
      due = exact_due.pop_front();
      if (loads[due.lane].has(due.tag) && loads[due.lane].get(due.tag).accepted == due.accepted) begin
        load_t load;
        load = loads[due.lane].get(due.tag);
        if (load.exact && pressure[HIT_LATENCY + 16 : HIT_LATENCY - 4] != 0) begin
          load.exact = 1'b0;
          loads[due.lane].put(due.tag, load);
          waived++;
        end else begin
          fail($sformatf("ld%0d tag %0d accepted at %0d did not return %0d cycles later", due.lane, due.tag, due.accepted,
                         HIT_LATENCY));
        end
      end
    end
  endfunction

  // AXI events from the l2 model
  function automatic void read_address(logic [41:0] line);
    ar_count++;
    if (!touched.exists(line)) begin
      fail($sformatf("AR for line %h, which no accepted request maps to", line));
    end
    if (fills_open.exists(line) && fills_open[line] > 0) begin
      fail($sformatf("AR for line %h while its fill is outstanding", line));
    end
    if (writebacks_open.exists(line) && writebacks_open[line] > 0) begin
      fail($sformatf("AR for line %h before the B response of its writeback", line));
    end
    fills_open[line] = fills_open.exists(line) ? fills_open[line] + 1 : 1;
  endfunction

  function automatic void fill_done(logic [41:0] line);
    fills_open[line]--;
    fills_done[line] = fills_done.exists(line) ? fills_done[line] + 1 : 1;
  endfunction

  function automatic void write_address(logic [41:0] line);
    int filled;
    int issued;
    int bank;
    aw_count++;
    filled = fills_done.exists(line) ? fills_done[line] : 0;
    issued = writebacks_issued.exists(line) ? writebacks_issued[line] : 0;
    if (filled <= issued) begin
      fail($sformatf("AW for line %h with no fill since its last writeback", line));
    end
    writebacks_issued[line] = issued + 1;
    writebacks_open[line] = writebacks_open.exists(line) ? writebacks_open[line] + 1 : 1;
    bank = int'(mdc_tb.model.bank_of_line(line));
    bank_writes_open[bank]++;
    if (bank_writes_open[bank] > WB_TABLE_DEPTH) begin
      fail($sformatf("AW for line %h leaves %0d writes of bank %0d awaiting B, more than its %0d writeback-table entries",
                     line, bank_writes_open[bank], bank, WB_TABLE_DEPTH));
    end
  endfunction

  // A line is written back only when dirty, so its data must hold a store newer than the cut
  // of its previous writeback (or of the last core reset). A clean or repeated writeback fails.
  function automatic bit holds_new_store(logic [41:0] line, logic [511:0] data, longint floor);
    for (int entry = 0; entry < 4; entry++) begin
      logic [43:0] key;
      key = {line, entry[1:0]};
      if (mdc_tb.model.history.exists(key)) begin
        for (int index = 0; index < mdc_tb.model.history[key].size(); index++) begin
          longint cut;
          bit match;
          cut = mdc_tb.model.history[key][index].number;
          if (cut > floor) begin
            match = 1'b1;
            for (int other = 0; other < 4; other++) begin
              if (mdc_tb.model.value_at({line, other[1:0]}, cut) !== data[128*other +: 128]) begin
                match = 1'b0;
              end
            end
            if (match) begin
              return 1'b1;
            end
          end
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void write_data(logic [41:0] line, logic [511:0] data);
    string detail;
    longint floor;
    floor = mdc_tb.model.cut_floor.exists(line) ? mdc_tb.model.cut_floor[line] : mdc_tb.model.epoch;
    if (!mdc_tb.model.check_writeback(line, data, detail)) begin
      fail($sformatf("writeback data: %s", detail));
    end else if (!holds_new_store(line, data, floor)) begin
      fail($sformatf("writeback of line %h holds no store since its last writeback or reset, so the line was not dirty",
                     line));
    end
  endfunction

  function automatic void write_response(logic [41:0] line);
    writebacks_open[line]--;
    bank_writes_open[int'(mdc_tb.model.bank_of_line(line))]--;
  endfunction

  // Every pointer load accepted gets exactly one return, except those a core reset drops. A second
  // return of a load finds no outstanding load and counts as stray, or it answers a later load with
  // the same tag, which then leaves that load's own return stray.
  function automatic void check_returns();
    longint open_loads;
    open_loads = longint'(loads[0].count()) + longint'(loads[1].count());
    $display("returns: %0d pointer loads accepted, %0d returned, %0d dropped by a core reset, %0d outstanding, %0d stray",
             loads_accepted, loads_returned, loads_dropped, open_loads, stray_returns);
    if (open_loads != 0) begin
      fail($sformatf("end of run: %0d pointer loads without a return, oldest %s", open_loads, oldest_load()));
    end
    if (stray_returns != 0) begin
      fail($sformatf("end of run: %0d returns matched no outstanding load", stray_returns));
    end
    if (loads_returned + loads_dropped + open_loads != loads_accepted) begin
      fail($sformatf("end of run: %0d pointer loads accepted, but %0d returned and %0d dropped by a core reset",
                     loads_accepted, loads_returned, loads_dropped));
    end
  endfunction

  // rst_n low: every request in flight is lost
  function automatic void core_reset();
    loads_dropped += longint'(loads[0].count()) + longint'(loads[1].count());
    for (int lane = 0; lane < 3; lane++) begin
      checks[lane].clear();
    end
    loads[0].clear();
    loads[1].clear();
    local_outstanding = '{0, 0};
    return_streak = '{0, 0};
    exact_due.delete();
    fills_open.delete();
    fills_done.delete();
    writebacks_open.delete();
    writebacks_issued.delete();
    for (int bank = 0; bank < 4; bank++) begin
      b0_next[bank] = 0;
      b0_last[bank] = -10;
      waiting_loads[bank] = 0;
      bank_writes_open[bank] = 0;
    end
    window++;
    mdc_tb.model.core_reset();
  endfunction

  initial begin
    errors = 0;
    window = 0;
    for (int lane = 0; lane < 3; lane++) begin
      checks[lane] = new();
    end
    loads[0] = new();
    loads[1] = new();
    out_of_order = '{0, 0};
    on_time = '{0, 0};
    beside_local = '{0, 0};
    local_outstanding = '{0, 0};
    return_streak = '{0, 0};
    longest_streak = '{0, 0};
    longest_wait = '{0, 0};
    longest_wait_accepted = '{0, 0};
    predict = 1'b0;
    unpredictable_until = 0;
    for (int bank = 0; bank < 4; bank++) begin
      b0_next[bank] = 0;
      b0_last[bank] = -10;
      waiting_loads[bank] = 0;
      bank_writes_open[bank] = 0;
    end
  end

endmodule
