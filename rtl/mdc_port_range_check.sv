module mdc_port_range_check (
  input  logic [63:0] vaddr,
  input  logic [1:0]  size,
  input  logic [63:0] base,
  input  logic [63:0] bound,
  output logic        pass
);

  logic [2:0]  size_mask;
  logic [64:0] bound_ext;
  logic [64:0] vaddr_inverted;
  logic [64:0] mask_inverted;
  logic [64:0] partial_sum;
  logic [63:0] partial_carry;
  logic        base_ok;
  logic        bound_ok;

  // 2**size - 1
  always_comb begin
    case (size)
      2'd0: size_mask = 3'b000;
      2'd1: size_mask = 3'b001;
      2'd2: size_mask = 3'b011;
      default: size_mask = 3'b111;
    endcase
  end

  // The bound test vaddr + 2**size <= bound is taken from the sign of bound + ~vaddr + ~mask + 1,
  // with mask = 2**size - 1. One carry-save level leaves two operands, and the sign is then the
  // carry of their sum, found as one compare, so only one carry chain is in the path.
  assign bound_ext = {1'b0, bound};
  assign vaddr_inverted = {1'b1, ~vaddr};
  assign mask_inverted = {62'h3fff_ffff_ffff_ffff, ~size_mask};

  assign partial_sum = bound_ext ^ vaddr_inverted ^ mask_inverted;
  assign partial_carry = (bound_ext[63:0] & vaddr_inverted[63:0]) | (bound_ext[63:0] & mask_inverted[63:0]) | (vaddr_inverted[63:0] & mask_inverted[63:0]);
  assign bound_ok = partial_sum > {~partial_carry, 1'b0};

  assign base_ok = base <= vaddr;
  assign pass = base_ok && bound_ok;

endmodule
