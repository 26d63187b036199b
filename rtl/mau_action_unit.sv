// One 32-bit action unit: reads two containers and the immediate, and gives a result for one container.
module mau_action_unit (
  input  logic [12:0]  instruction,   // instruction bits 15:3
  input  logic [255:0] containers,
  input  logic [31:0]  immediate,
  output logic [31:0]  result,
  output logic [7:0]   writes         // one-hot destination, zero for a NOP
);

  localparam logic [3:0] OP_MOV  = 4'd1;
  localparam logic [3:0] OP_ADD  = 4'd2;
  localparam logic [3:0] OP_SUB  = 4'd3;
  localparam logic [3:0] OP_AND  = 4'd4;
  localparam logic [3:0] OP_OR   = 4'd5;
  localparam logic [3:0] OP_XOR  = 4'd6;
  localparam logic [3:0] OP_SETI = 4'd7;
  localparam logic [3:0] OP_ADDI = 4'd8;
  localparam logic [3:0] OP_ANDI = 4'd9;
  localparam logic [3:0] OP_ORI  = 4'd10;
  localparam logic [3:0] OP_XORI = 4'd11;

  logic [3:0] opcode;
  logic [2:0] destination;
  logic [2:0] source_a;
  logic [2:0] source_b;

  assign opcode = instruction[12:9];
  assign destination = instruction[8:6];
  assign source_a = instruction[5:3];
  assign source_b = instruction[2:0];

  // DECODE
  logic use_b;
  logic use_immediate;
  logic subtract;
  logic select_sum;
  logic select_and;
  logic select_xor;
  logic select_operand;

  assign use_b = opcode inside {OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR};
  assign use_immediate = opcode inside {OP_SETI, OP_ADDI, OP_ANDI, OP_ORI, OP_XORI};
  assign subtract = opcode == OP_SUB;
  assign select_sum = opcode inside {OP_ADD, OP_SUB, OP_ADDI};
  assign select_and = opcode inside {OP_AND, OP_ANDI, OP_OR, OP_ORI};
  assign select_xor = opcode inside {OP_MOV, OP_XOR, OP_XORI, OP_OR, OP_ORI};
  assign select_operand = opcode == OP_SETI;

  assign writes = (opcode >= OP_MOV && opcode <= OP_XORI) ? 8'(1 << destination) : 8'h00;

  // OPERANDS
  // A move takes a zero operand, so that A XOR 0 gives A.
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] operand;

  assign a = containers[32*source_a +: 32];
  assign b = containers[32*source_b +: 32];
  assign operand = ({32{use_b}} & b) | ({32{use_immediate}} & immediate);

  // RESULT
  // A AND B and A XOR B never share a set bit, so OR takes both terms.
  logic [31:0] sum;

  assign sum = a + (operand ^ {32{subtract}}) + {31'd0, subtract};

  assign result = ({32{select_sum}} & sum)
                | ({32{select_and}} & (a & operand))
                | ({32{select_xor}} & (a ^ operand))
                | ({32{select_operand}} & operand);

endmodule
