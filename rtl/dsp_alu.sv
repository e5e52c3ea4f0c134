// ---------------------------------------------------------------------------
// dsp_alu.sv : 48-bit four-operand ALU with lane split
// ---------------------------------------------------------------------------

module dsp_alu (
  input  logic [47:0] product_sum,
  input  logic [47:0] product_carry,
  input  logic [47:0] ab,
  input  logic [47:0] c,
  input  logic [47:0] p,
  input  logic [47:0] pcin,
  input  logic [5:0]  opmode,
  input  logic [2:0]  alumode,
  input  logic [1:0]  lanes,
  output logic [47:0] result,
  output logic [47:0] result_base,
  output logic [47:0] result_carry
);

  logic        x_is_product;
  logic        x_is_ab;
  logic        two_lanes;
  logic        four_lanes;
  logic        logic_operation;
  logic        subtract;
  logic [47:0] x_operand;
  logic [47:0] x_bitwise;
  logic [47:0] z_bitwise;
  logic [47:0] y_operand;
  logic [47:0] z_operand;
  logic [47:0] w_operand;
  logic [47:0] lane_edge;
  logic [47:0] carry_kill;
  logic [47:0] compressed_sum;
  logic [47:0] compressed_carry;
  logic [47:0] half_sum;
  logic [47:0] bitwise;

  // Operand selects
  assign x_is_product = opmode[1:0] == 2'b01;
  assign x_is_ab = opmode[1:0] == 2'b10;
  assign x_operand = product_sum & {48{x_is_product}} | ab & {48{x_is_ab}};
  assign y_operand = product_carry & {48{x_is_product}};

  always_comb begin
    case (opmode[3:2])
      2'b01:   z_operand = c;
      2'b10:   z_operand = p;
      2'b11:   z_operand = pcin;
      default: z_operand = '0;
    endcase
  end

  always_comb begin
    case (opmode[5:4])
      2'b01:   w_operand = c;
      2'b10:   w_operand = p;
      default: w_operand = '0;
    endcase
  end

  // Lane edges
  assign two_lanes = x_is_ab & lanes == 2'b01;
  assign four_lanes = x_is_ab & lanes[1];

  always_comb begin
    lane_edge = '0;
    lane_edge[12] = four_lanes;
    lane_edge[24] = two_lanes | four_lanes;
    lane_edge[36] = four_lanes;
  end

  // Add and subtract
  // Subtract is computed as ~(~Z + W + X + Y), which needs no carry input
  // and stays correct inside each lane. Both complements are applied on
  // early terms, in the compressor parity and in result_base.
  assign logic_operation = alumode[2];
  assign subtract = ~alumode[2] & alumode[0];

  dsp_compressor_4to2 #(
    .WIDTH(48)
  ) u_compressor (
    .early_0          (x_operand),
    .early_1          (y_operand),
    .late_0           (z_operand),
    .late_1           (w_operand),
    .complement_late_0(subtract),
    .kill             (lane_edge),
    .sum              (compressed_sum),
    .carry            (compressed_carry)
  );

  // The logic operations kill every carry, so that the result is always
  // result_base ^ result_carry and stays one XOR behind the carry tree.
  assign carry_kill = lane_edge | {48{logic_operation}};

  dsp_prefix_adder #(
    .WIDTH(48)
  ) u_adder (
    .augend  (compressed_sum),
    .addend  (compressed_carry),
    .carry_in(1'b0),
    .kill    (carry_kill),
    .half_sum(half_sum),
    .carry   (result_carry)
  );

  // Bitwise operations
  // The product exists only as two carry-save vectors, so X = M reads as
  // zero here rather than as one of the vectors.
  // Both operands are gated with the logic mode, so that the logic unit
  // stays still while the sum is selected. The Z gate adds one input to
  // each Z net and none to the compressor or the result select.
  assign x_bitwise = ab & {48{x_is_ab & logic_operation}};
  assign z_bitwise = z_operand & {48{logic_operation}};

  always_comb begin
    case (alumode[1:0])
      2'b00:   bitwise = x_bitwise & z_bitwise;
      2'b01:   bitwise = x_bitwise | z_bitwise;
      2'b10:   bitwise = x_bitwise ^ z_bitwise;
      default: bitwise = ~(x_bitwise ^ z_bitwise);
    endcase
  end

  // Result
  assign result_base = logic_operation ? bitwise : half_sum ^ {48{subtract}};
  assign result = result_base ^ result_carry;

endmodule
