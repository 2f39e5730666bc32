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
  input  logic [1:0][3:1][1:0]      other_bank_next,

  output logic [2:0]                count,
  output logic [3:1][1:0]           bank_next,

  output logic                      head_valid,
  output logic [LINE_W-1:0]         head_line,
  output logic [1:0]                head_entry,
  output logic [PAYLOAD_W-1:0]      head_payload,
  output logic                      head_fresh,
  output logic                      head_block,
  output logic [1:0][2:0]           head_age
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]           slot_valid;
  logic [LINE_W-1:0]          slot_line [DEPTH];
  logic [1:0]                 slot_entry [DEPTH];
  logic [PAYLOAD_W-1:0]       slot_payload [DEPTH];
  logic [1:0][2:0]            slot_age [DEPTH];
  logic                       fresh;
  logic                       block;

  logic [2:0]                 tail;
  logic [DEPTH-1:0]           write_new;
  logic [DEPTH-1:0]           valid_shifted;
  logic [DEPTH-1:0]           valid_next;
  logic [1:0][2:0]            new_age;
  logic [1:0][2:0]            age_held [DEPTH];
  logic [LINE_W-1:0]          line_next [DEPTH];
  logic [1:0][2:0]            age_next [DEPTH];
  logic [1:0][DEPTH-1:1]      elder_same_bank;
  logic                       block_next;

  // occupancy, the slots fill from slot 0 upward
  always_comb begin
    case (slot_valid)
      4'b0001: count = 3'd1;
      4'b0011: count = 3'd2;
      4'b0111: count = 3'd3;
      4'b1111: count = 3'd4;
      default: count = 3'd0;
    endcase
  end

  assign tail = count - {2'b00, grant};

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_write
    assign write_new[slot] = tail == slot;
  end

  assign valid_shifted = grant ? {1'b0, slot_valid[DEPTH-1:1]} : slot_valid;
  assign valid_next = valid_shifted | (write_new & {DEPTH{enter}});

  // ages
  // A new entry counts every entry of the other lane left after this cycle's grant, plus
  // that lane's new entry when the other lane has the lower number.
  for (genvar other = 0; other < 2; other++) begin : g_age
    assign new_age[other] = other_count[other] - {2'b00, other_grant[other]} + {2'b00, OTHER_LOWER[other] && other_enter[other]};

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      assign age_held[slot][other] = slot_age[slot][other] - {2'b00, other_grant[other] && slot_age[slot][other] != 3'd0};
    end
  end

  // next slot contents
  // Slots above the tail may take any data, because only valid slots are read and only
  // ages of valid slots reach them.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_next
    if (slot < DEPTH - 1) begin : g_shift
      assign line_next[slot] = write_new[slot] ? new_line : grant ? slot_line[slot+1] : slot_line[slot];
      assign age_next[slot] = write_new[slot] ? new_age : grant ? age_held[slot+1] : age_held[slot];
    end else begin : g_last
      assign line_next[slot] = write_new[slot] ? new_line : slot_line[slot];
      assign age_next[slot] = write_new[slot] ? new_age : age_held[slot];
    end
  end

  for (genvar slot = 1; slot < DEPTH; slot++) begin : g_bank
    assign bank_next[slot] = line_next[slot][1:0];
  end

  // block
  // Slot j of another lane is older than this head exactly when j is below the head's age
  // for that lane, so no valid bit of the other lane is needed here.
  for (genvar other = 0; other < 2; other++) begin : g_block
    for (genvar slot = 1; slot < DEPTH; slot++) begin : g_slot
      localparam bit [2:0] POSITION = slot;
      assign elder_same_bank[other][slot] = age_next[0][other] > POSITION && other_bank_next[other][slot] == line_next[0][1:0];
    end
  end

  assign block_next = elder_same_bank != '0;

  // slot registers
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      slot_line[slot] <= line_next[slot];
    end

    for (int slot = 0; slot < DEPTH - 1; slot++) begin
      if (write_new[slot]) begin
        slot_entry[slot] <= new_entry;
        slot_payload[slot] <= new_payload;
      end else if (grant) begin
        slot_entry[slot] <= slot_entry[slot+1];
        slot_payload[slot] <= slot_payload[slot+1];
      end
    end

    if (write_new[DEPTH-1]) begin
      slot_entry[DEPTH-1] <= new_entry;
      slot_payload[DEPTH-1] <= new_payload;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_valid <= '0;
      fresh <= 1'b0;
      block <= 1'b0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        slot_age[slot] <= '0;
      end
    end else begin
      slot_valid <= valid_next;
      fresh <= enter && write_new[0];
      block <= block_next;
      for (int slot = 0; slot < DEPTH; slot++) begin
        slot_age[slot] <= age_next[slot];
      end
    end
  end

  assign head_valid = slot_valid[0];
  assign head_line = slot_line[0];
  assign head_entry = slot_entry[0];
  assign head_payload = slot_payload[0];
  assign head_fresh = fresh;
  assign head_block = block;
  assign head_age = slot_age[0];

  // invariants
  no_overflow: assert property (@(posedge clk) disable iff (!rst_sync_n) !(enter && !grant && slot_valid[DEPTH-1]));
  grant_needs_head: assert property (@(posedge clk) disable iff (!rst_sync_n) !(grant && !slot_valid[0]));
  slots_contiguous: assert property (@(posedge clk) disable iff (!rst_sync_n) count != 3'd0 || slot_valid == '0);
  head_age_bounded: assert property (@(posedge clk) disable iff (!rst_sync_n) !slot_valid[0] || (head_age[0] <= other_count[0] && head_age[1] <= other_count[1]));

endmodule
