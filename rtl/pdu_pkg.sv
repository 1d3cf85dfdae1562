package pdu_pkg;

  // opcodes on issue_opcode
  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_SUB = 4'd1;
  localparam logic [3:0] OP_MUL = 4'd2;
  localparam logic [3:0] OP_MULH = 4'd3;
  localparam logic [3:0] OP_DIV = 4'd4;
  localparam logic [3:0] OP_REM = 4'd5;
  localparam logic [3:0] OP_SRP = 4'd6;
  localparam logic [3:0] OP_CMP = 4'd7;
  localparam logic [3:0] OP_STORE = 4'd8;

  // codes on complete_status
  localparam logic [2:0] ST_NONE = 3'd0;
  localparam logic [2:0] ST_DATA = 3'd1;
  localparam logic [2:0] ST_DIVIDE = 3'd2;
  localparam logic [2:0] ST_OVERFLOW = 3'd3;
  localparam logic [2:0] ST_OPERATION = 3'd4;
  localparam logic [2:0] ST_MILLICODE = 3'd5;

  // condition codes
  localparam logic [1:0] CC_ZERO = 2'd0;
  localparam logic [1:0] CC_LOW = 2'd1;
  localparam logic [1:0] CC_HIGH = 2'd2;
  localparam logic [1:0] CC_OVERFLOW = 2'd3;

  // preferred signs
  localparam logic [3:0] SIGN_PLUS = 4'hC;
  localparam logic [3:0] SIGN_MINUS = 4'hD;

  // register port addresses
  localparam logic [3:0] CSR_CONTROL = 4'h0;
  localparam logic [3:0] CSR_STATUS = 4'h1;

  localparam int DIGITS = 31;
  localparam int SCAN_CHAINS = 8;

  // edges from the edge that samples start to the edge that loads the held result
  function automatic int mul_latency(input int mul_digits);
    return (DIGITS + mul_digits - 1) / mul_digits + 3;
  endfunction

  // edges from the edge that samples start to the first edge that can sample the next
  function automatic int mul_occupancy(input int mul_digits);
    return (DIGITS + mul_digits - 1) / mul_digits;
  endfunction

  localparam int DIV_LATENCY = 64;

  function automatic logic sign_is_minus(input logic [3:0] sign);
    return (sign == 4'hB) || (sign == 4'hD);
  endfunction

endpackage
