module mdc_port_lane_queue
  import mdc_pkg::*;
#(
  parameter int PAYLOAD_W = 6,
  parameter bit [1:0] OTHER_LOWER = 2'b00
) (
  input  logic                      clk,
  input  logic                      rst_sync_n,

  input  logic                      enter,
  input  logic [LINE_W-1:0]         new_line,
  input  logic [1:0]                new_entry,
  input  logic [PAYLOAD_W-1:0]      new_payload,
  input  logic                      grant,

  input  logic [1:0]                other_enter,
  input  logic [1:0]                other_grant,
  input  logic [1:0][2:0]           other_count,
  input  logic [1:0][1:0][3:1][1:0] other_bank_next,

  output logic [2:0]                count,
  output logic [1:0][3:1][1:0]      bank_next,

  output logic                      head_valid,
  output logic [LINE_W-1:0]         head_line,
  output logic [1:0]                head_entry,
  output logic [PAYLOAD_W-1:0]      head_payload,
  output logic                      head_fresh,
  output logic                      head_block,
  output logic [1:0][2:0]           head_age
);

  localparam int DEPTH = 4;
  localparam int BUFFER_DEPTH = DEPTH - 1;

  function automatic logic [1:0] wrap(input logic [2:0] value);
    return value >= 3'd3 ? 2'(value - 3'd3) : value[1:0];
  endfunction

  logic [LINE_W-1:0]          buffer_line [BUFFER_DEPTH];
  logic [1:0]                 buffer_entry [BUFFER_DEPTH];
  logic [PAYLOAD_W-1:0]       buffer_payload [BUFFER_DEPTH];
  logic [1:0][2:0]            buffer_age [BUFFER_DEPTH];
  logic [1:0]                 first;

  logic [1:0]                 tail;
  logic [BUFFER_DEPTH-1:0]    buffer_write;
  logic [DEPTH:0]             take_new;
  logic [1:0][2:0]            new_age;
  logic [1:0][2:0]            buffer_age_kept [BUFFER_DEPTH];
  logic [1:0][2:0]            buffer_age_passed [BUFFER_DEPTH];
  logic [DEPTH:0][1:0]        bank_after;
  logic [1:0][LINE_W-1:0]     line_after;
  logic [1:0][1:0]            entry_after;
  logic [1:0][PAYLOAD_W-1:0]  payload_after;
  logic [1:0][1:0][2:0]       age_kept;
  logic [1:0][1:0][2:0]       age_passed;
  logic [1:0][1:0][1:0][3:1]  elder_same_bank;
  logic [1:0][1:0][1:0]       block_choice;
  logic [1:0][2:0]            head_age_next;
  logic [2:0]                 count_entered;
  logic [2:0]                 count_next;
  logic                       valid_next;
  logic                       fresh_next;
  logic                       block_next;
  logic [1:0]                 first_next;

  // The head is the issue register and the three entries behind it wait in a circular
  // buffer that never moves. Every next-state value is built from registers for both values
  // of each grant, and the grants select among them at the last gate.

  // buffer write
  // The tail slot does not depend on the grant. With four entries, an entry and a grant it is
  // the slot that moves to the head at the same edge. An entry into an empty queue or behind a
  // granted single head also writes a free buffer slot, which is harmless.
  assign tail = wrap({1'b0, first} + count - 3'd1);

  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_write
    assign buffer_write[slot] = enter && tail == slot;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
      if (buffer_write[slot]) begin
        buffer_line[slot] <= new_line;
        buffer_entry[slot] <= new_entry;
        buffer_payload[slot] <= new_payload;
      end
    end
  end

  // entries by position after this cycle's entry
  // Position 0 is the head, and the new entry takes the position equal to the count.
  for (genvar position = 0; position <= DEPTH; position++) begin : g_take
    assign take_new[position] = enter && count == position;
  end

  assign bank_after[0] = take_new[0] ? new_line[1:0] : head_line[1:0];

  for (genvar position = 1; position <= DEPTH; position++) begin : g_bank_after
    assign bank_after[position] = take_new[position] ? new_line[1:0] : buffer_line[wrap({1'b0, first} + 3'(position - 1))][1:0];
  end

  assign line_after[0] = take_new[0] ? new_line : head_line;
  assign line_after[1] = take_new[1] ? new_line : buffer_line[first];
  assign entry_after[0] = take_new[0] ? new_entry : head_entry;
  assign entry_after[1] = take_new[1] ? new_entry : buffer_entry[first];
  assign payload_after[0] = take_new[0] ? new_payload : head_payload;
  assign payload_after[1] = take_new[1] ? new_payload : buffer_payload[first];

  // banks behind the next head, for either value of this lane's grant
  // Positions past the last entry may hold any bank, because only ages of entries reach them.
  for (genvar step = 0; step < 2; step++) begin : g_bank_next
    for (genvar position = 1; position < DEPTH; position++) begin : g_position
      assign bank_next[step][position] = bank_after[step + position];
    end
  end

  // ages
  // A new entry counts every entry of the other lane before this cycle's grant, plus that
  // lane's new entry when the other lane has the lower number. A grant of the other lane
  // then takes one off every nonzero age, the new entry's included.
  for (genvar other = 0; other < 2; other++) begin : g_age
    assign new_age[other] = other_count[other] + {2'b00, OTHER_LOWER[other] && other_enter[other]};

    for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_slot
      assign buffer_age_kept[slot][other] = buffer_write[slot] ? new_age[other] : buffer_age[slot][other];
      assign buffer_age_passed[slot][other] = buffer_age_kept[slot][other] - {2'b00, buffer_age_kept[slot][other] != 3'd0};
    end

    assign age_kept[0][other] = take_new[0] ? new_age[other] : head_age[other];
    assign age_kept[1][other] = take_new[1] ? new_age[other] : buffer_age[first][other];

    for (genvar step = 0; step < 2; step++) begin : g_step
      assign age_passed[step][other] = age_kept[step][other] - {2'b00, age_kept[step][other] != 3'd0};
    end
  end

  // block candidates, one per value of this lane's and the other lane's grant
  // Entry j behind the other lane's head is older than this head exactly when j is below the
  // head's age for that lane, so no valid bit of the other lane is needed here.
  for (genvar step = 0; step < 2; step++) begin : g_block_step
    for (genvar other = 0; other < 2; other++) begin : g_other
      for (genvar other_step = 0; other_step < 2; other_step++) begin : g_other_step
        logic [2:0] age;

        if (other_step == 0) begin : g_kept
          assign age = age_kept[step][other];
        end else begin : g_passed
          assign age = age_passed[step][other];
        end

        for (genvar position = 1; position < DEPTH; position++) begin : g_position
          localparam bit [2:0] POSITION = position;
          assign elder_same_bank[step][other][other_step][position] = age > POSITION && other_bank_next[other][other_step][position] == bank_after[step];
        end

        assign block_choice[step][other][other_step] = elder_same_bank[step][other][other_step] != '0;
      end
    end
  end

  // late grant selects
  assign block_next = block_choice[grant][0][other_grant[0]] || block_choice[grant][1][other_grant[1]];

  for (genvar other = 0; other < 2; other++) begin : g_head_age
    assign head_age_next[other] = other_grant[other] ? age_passed[grant][other] : age_kept[grant][other];
  end

  assign count_entered = count + {2'b00, enter};
  assign count_next = grant ? count_entered - 3'd1 : count_entered;
  assign valid_next = grant ? count > 3'd1 || enter : count != 3'd0 || enter;
  assign fresh_next = grant ? take_new[1] : take_new[0];
  assign first_next = grant ? wrap({1'b0, first} + 3'd1) : first;

  // issue register
  always_ff @(posedge clk) begin
    head_line <= grant ? line_after[1] : line_after[0];
    head_entry <= grant ? entry_after[1] : entry_after[0];
    head_payload <= grant ? payload_after[1] : payload_after[0];
  end

  // state registers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      first <= '0;
      count <= '0;
      head_valid <= 1'b0;
      head_fresh <= 1'b0;
      head_block <= 1'b0;
      head_age <= '0;
      for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
        buffer_age[slot] <= '0;
      end
    end else begin
      first <= first_next;
      count <= count_next;
      head_valid <= valid_next;
      head_fresh <= fresh_next;
      head_block <= block_next;
      head_age <= head_age_next;
      for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
        for (int other = 0; other < 2; other++) begin
          buffer_age[slot][other] <= other_grant[other] ? buffer_age_passed[slot][other] : buffer_age_kept[slot][other];
        end
      end
    end
  end

  // The assertions wait until the synchronized reset has been low once, because gate-level
  // runs start every flop at random. Nothing else reads this flag, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  // invariants
  no_overflow: assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen) !(enter && !grant && count == 3'(DEPTH)));
  grant_needs_head: assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen) !(grant && !head_valid));
  count_bounded: assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen) count <= 3'(DEPTH));
  valid_from_count: assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen) head_valid == (count != 3'd0));
  first_in_buffer: assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen) first < 2'(BUFFER_DEPTH));
  head_age_bounded: assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen) !head_valid || (head_age[0] <= other_count[0] && head_age[1] <= other_count[1]));

endmodule
