// FP32 fused multiply-add, a * b + c with a single round to nearest even.
// The product is kept in carry-save form while the addend is shifted into a
// 74-bit window against it, then the sum is taken in two's complement,
// normalized by a leading-zero count and rounded once. Subnormal operands
// read as zero and results below 2^-126 after rounding flush to zero.
// Special operands skip the datapath as a three-bit code.
module marg_fma #(
  parameter int STAGES = 6
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);

  if (STAGES != 5 && STAGES != 6) begin : g_stages_check
    $error("marg_fma supports STAGES of 5 or 6");
  end

  // Fields carried past the datapath
  typedef struct packed {
    logic sign;
    logic zero_sign;
    logic special;
    logic special_nan;
    logic special_sign;
  } flags_t;

  typedef struct packed {
    logic [75:0]        product_sum;
    logic [75:0]        product_carry;
    logic [23:0]        addend;
    logic [6:0]         align_shift;
    logic               subtract;
    logic               product_zero;
    logic signed [10:0] exponent;
    flags_t             flags;
  } rank1_t;

  typedef struct packed {
    logic [75:0]        sum;
    logic [75:0]        carry;
    logic               increment;
    logic               addend_sticky;
    logic signed [10:0] exponent;
    flags_t             flags;
  } rank2_t;

  typedef struct packed {
    logic [74:0]        magnitude;
    logic               addend_sticky;
    logic signed [10:0] exponent;
    flags_t             flags;
  } rank3_t;

  typedef struct packed {
    logic [74:0]        magnitude;
    logic [6:0]         shift;
    logic               exact_zero;
    logic               addend_sticky;
    logic signed [10:0] exponent;
    flags_t             flags;
  } rank4_t;

  typedef struct packed {
    logic [23:0]        significand;
    logic               guard;
    logic               sticky;
    logic               exact_zero;
    logic [7:0]         exponent;
    logic               exponent_high;
    logic               exponent_max;
    logic               exponent_low;
    logic               exponent_zero;
    flags_t             flags;
  } rank5_t;

  rank1_t rank1_next;
  rank1_t rank1;
  rank2_t rank2_next;
  rank2_t rank2;
  rank3_t rank3_next;
  rank3_t rank3;
  rank4_t rank4_next;
  rank4_t rank4;
  rank5_t rank5_next;
  rank5_t rank5;
  logic [31:0] result_next;

  // Stage 1: operand classes
  logic a_zero;
  logic b_zero;
  logic c_zero;
  logic a_inf;
  logic b_inf;
  logic c_inf;
  logic any_nan;
  logic product_sign;
  logic product_zero;
  logic product_inf;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign c_zero = c[30:23] == 8'h00;
  assign a_inf = a[30:0] == 31'h7f800000;
  assign b_inf = b[30:0] == 31'h7f800000;
  assign c_inf = c[30:0] == 31'h7f800000;
  assign any_nan = (a[30:23] == 8'hff && !a_inf) || (b[30:23] == 8'hff && !b_inf) || (c[30:23] == 8'hff && !c_inf);

  assign product_sign = a[31] ^ b[31];
  assign product_zero = a_zero | b_zero;
  assign product_inf = a_inf | b_inf;

  // Stage 1: special results
  assign rank1_next.flags.sign = product_sign;
  assign rank1_next.flags.zero_sign = product_zero & c_zero & product_sign & c[31];
  assign rank1_next.flags.special = any_nan | product_inf | c_inf;
  assign rank1_next.flags.special_nan = any_nan | (product_inf & product_zero) | (product_inf & c_inf & (product_sign ^ c[31]));
  assign rank1_next.flags.special_sign = product_inf ? product_sign : c[31];

  // Stage 1: significand product
  marg_fma_booth u_booth (
    .multiplicand({1'b1, a[22:0]}),
    .multiplier({1'b1, b[22:0]}),
    .sum(rank1_next.product_sum),
    .carry(rank1_next.product_carry)
  );

  assign rank1_next.product_zero = product_zero;
  assign rank1_next.subtract = product_sign ^ c[31];

  // Stage 1: addend shift amount
  // The window holds the product in bits 47:0. The addend starts with its
  // lowest bit at window bit 50 and moves right by ea + eb - ec - 100. A
  // negative shift leaves the addend at the top, where the whole product lies
  // below its lowest bit and only affects rounding, so the window exponent
  // then follows the addend.
  logic signed [10:0] shift_raw;
  logic               addend_first;

  assign shift_raw = 11'({3'b000, a[30:23]} + {3'b000, b[30:23]} - {3'b000, c[30:23]} - 11'd100);
  assign addend_first = product_zero | (!c_zero && shift_raw < 0);

  // Continuous assignments throughout, because Icarus rejects a struct
  // member driven from a procedure while other members are assigned.
  assign rank1_next.align_shift = (addend_first || shift_raw < 0) ? 7'd0 : (shift_raw > 11'sd97) ? 7'd97 : shift_raw[6:0];

  assign rank1_next.addend = c_zero ? 24'd0 : {1'b1, c[22:0]};

  // Biased exponent of window bit 74
  assign rank1_next.exponent = addend_first ? 11'({3'b000, c[30:23]} + 11'd1) : 11'({3'b000, a[30:23]} + {3'b000, b[30:23]} - 11'd99);

  always_ff @(posedge clk) begin
    rank1 <= rank1_next;
  end

  // Stage 2: addend alignment
  // Bits shifted below the window only leave a sticky bit. A shift of 97
  // still keeps the leading one in the sticky field.
  logic [97:0] aligned;
  logic        addend_sticky;

  assign aligned = {rank1.addend, 74'd0} >> rank1.align_shift;
  assign addend_sticky = |aligned[23:0];

  // Stage 2: merge the addend into the product rows
  logic [75:0] masked_sum;
  logic [75:0] masked_carry;
  logic [75:0] addend_row;

  assign masked_sum = rank1.product_zero ? 76'd0 : rank1.product_sum;
  assign masked_carry = rank1.product_zero ? 76'd0 : rank1.product_carry;
  assign addend_row = {2'b00, aligned[97:24]} ^ {76{rank1.subtract}};

  marg_fma_csa u_merge (
    .x(masked_sum),
    .y(masked_carry),
    .z(addend_row),
    .sum(rank2_next.sum),
    .carry(rank2_next.carry)
  );

  // The +1 that completes the inverted addend is dropped when bits went to
  // the sticky field, which makes the window hold the floor of the exact sum.
  assign rank2_next.increment = rank1.subtract & ~addend_sticky;
  assign rank2_next.addend_sticky = addend_sticky;
  assign rank2_next.exponent = rank1.exponent;
  assign rank2_next.flags = rank1.flags;

  // The two-lane build runs with five stages, so this rank is transparent there.
  if (STAGES == 6) begin : g_rank2
    always_ff @(posedge clk) begin
      rank2 <= rank2_next;
    end
  end else begin : g_rank2_bypass
    assign rank2 = rank2_next;
  end

  // Stage 3: carry-propagate add and magnitude
  // With T the sum without the +1, a negative result has magnitude ~T and a
  // positive one is T + 1, so both come from the same carry tree.
  logic [75:0] total;
  logic        negative;

  // The top bit of T + 1 is never used, because T + 1 is only taken when T
  // is positive.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [75:0] total_plus_one;
  /* verilator lint_on UNUSEDSIGNAL */

  marg_fma_adder #(.WIDTH(76)) u_adder (
    .x(rank2.sum),
    .y(rank2.carry),
    .sum(total),
    .sum_plus_one(total_plus_one)
  );

  assign negative = total[75];

  assign rank3_next.magnitude = negative ? ~total[74:0] : rank2.increment ? total_plus_one[74:0] : total[74:0];

  assign rank3_next.addend_sticky = rank2.addend_sticky;
  assign rank3_next.exponent = rank2.exponent;
  assign rank3_next.flags.sign = rank2.flags.sign ^ negative;
  assign rank3_next.flags.zero_sign = rank2.flags.zero_sign;
  assign rank3_next.flags.special = rank2.flags.special;
  assign rank3_next.flags.special_nan = rank2.flags.special_nan;
  assign rank3_next.flags.special_sign = rank2.flags.special_sign;

  always_ff @(posedge clk) begin
    rank3 <= rank3_next;
  end

  // Stage 4: leading zeros
  marg_fma_lzc u_lzc (
    .value(rank3.magnitude),
    .count(rank4_next.shift),
    .zero(rank4_next.exact_zero)
  );

  assign rank4_next.magnitude = rank3.magnitude;
  assign rank4_next.addend_sticky = rank3.addend_sticky;
  assign rank4_next.exponent = rank3.exponent;
  assign rank4_next.flags = rank3.flags;

  always_ff @(posedge clk) begin
    rank4 <= rank4_next;
  end

  // Stage 5: normalize
  logic [74:0]        normalized;
  logic signed [10:0] exponent;

  assign normalized = rank4.magnitude << rank4.shift;
  assign exponent = rank4.exponent - 11'(rank4.shift);

  assign rank5_next.significand = normalized[74:51];
  assign rank5_next.guard = normalized[50];
  assign rank5_next.sticky = (|normalized[49:0]) | rank4.addend_sticky;
  assign rank5_next.exact_zero = rank4.exact_zero;
  assign rank5_next.exponent = exponent[7:0];
  assign rank5_next.exponent_high = exponent > 11'sd254;
  assign rank5_next.exponent_max = exponent == 11'sd254;
  assign rank5_next.exponent_low = exponent < 11'sd1;
  assign rank5_next.exponent_zero = exponent == 11'sd0;
  assign rank5_next.flags = rank4.flags;

  always_ff @(posedge clk) begin
    rank5 <= rank5_next;
  end

  // Stage 6: round and pack
  // A carry out of the rounding leaves fraction bits 22:0 at zero, and the
  // exponent flags already cover the exponent plus one.
  logic        round_up;
  logic [22:0] ones_below;
  logic [22:0] rounded;
  logic        round_carry;
  logic        overflow;
  logic        underflow;

  assign round_up = rank5.guard & (rank5.sticky | rank5.significand[0]);

  always_comb begin
    for (int i = 0; i < 23; i++) begin
      ones_below[i] = &(rank5.significand[22:0] | ~23'((1 << i) - 1));
    end
  end

  assign rounded = round_up ? rank5.significand[22:0] ^ ones_below : rank5.significand[22:0];
  assign round_carry = round_up & (&rank5.significand);
  assign overflow = rank5.exponent_high | (rank5.exponent_max & round_carry);
  assign underflow = rank5.exponent_low & ~(rank5.exponent_zero & round_carry);

  always_comb begin
    if (rank5.flags.special) begin
      result_next = rank5.flags.special_nan ? 32'h7fc00000 : {rank5.flags.special_sign, 8'hff, 23'd0};
    end else if (rank5.exact_zero) begin
      result_next = {rank5.flags.zero_sign, 31'd0};
    end else if (overflow) begin
      result_next = {rank5.flags.sign, 8'hff, 23'd0};
    end else if (underflow) begin
      result_next = {rank5.flags.sign, 31'd0};
    end else begin
      result_next = {rank5.flags.sign, rank5.exponent + 8'(round_carry), rounded};
    end
  end

  always_ff @(posedge clk) begin
    result <= result_next;
  end

endmodule
