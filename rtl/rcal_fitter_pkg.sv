// Fitter micro-instruction format

package rcal_fitter_pkg;

  // program counter and loop index
  localparam int PC_BITS = 6;
  localparam int INDEX_BITS = 6;

  // register rows per chain slot
  localparam int ROWS = 16;

  // single-precision constants
  localparam logic [31:0] FP_PLUS_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP_MINUS_ZERO = 32'h8000_0000;
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;

  typedef enum logic [1:0] {
    FLOW_NEXT,
    FLOW_LOOP,
    FLOW_END
  } flow_t;

  // index source of an SRAM address
  typedef enum logic [1:0] {
    INDEX_LOOP,
    INDEX_KNOT_EVEN,
    INDEX_KNOT_ODD
  } index_source_t;

  typedef enum logic [1:0] {
    OFFSET_ZERO,
    OFFSET_PLUS_ONE,
    OFFSET_MINUS_ONE
  } offset_t;

  typedef struct packed {
    logic           read;
    index_source_t  source;
    offset_t        offset;
  } memory_access_t;

  // accumulator bin reads
  typedef enum logic [2:0] {
    ACC_NONE,
    ACC_SCAN_LOW,
    ACC_SCAN_HIGH,
    ACC_BIN_EVEN,
    ACC_BIN_ODD,
    ACC_BIN_NEXT
  } acc_read_t;

  typedef enum logic [1:0] {
    FIELD_POWER,
    FIELD_RE,
    FIELD_IM
  } acc_field_t;

  typedef enum logic [1:0] {
    TABLE_NONE,
    TABLE_INDEX,
    TABLE_NEXT
  } table_read_t;

  // conditions that force an operand to +0
  typedef enum logic [2:0] {
    ZERO_NEVER,
    ZERO_ALWAYS,
    ZERO_BELOW_1,
    ZERO_BELOW_2,
    ZERO_FROM_LAST,
    ZERO_FROM_SECOND_LAST
  } zero_t;

  // lane immediates
  typedef enum logic [2:0] {
    IMM_W0_EVEN,
    IMM_W1_EVEN,
    IMM_W0_ODD,
    IMM_W1_ODD,
    IMM_COEFFICIENT
  } immediate_t;

  typedef enum logic [2:0] {
    STORE_NONE,
    STORE_M0_HIGH,
    STORE_M0_LOW,
    STORE_M1_HIGH,
    STORE_M1_LOW
  } store_t;

  typedef enum logic [1:0] {
    CHECK_NONE,
    CHECK_PIVOT,
    CHECK_H_FLOOR
  } check_t;

  // Register pairs sit on even and odd codes, so that a rotated selection
  // flips bit 0 with the parity of the loop index.
  typedef enum logic [3:0] {
    L0A_R0,
    L0A_R1,
    L0A_R6,
    L0A_R7,
    L0A_R8,
    L0A_R9,
    L0A_R2,
    L0A_R4,
    L0A_LAMBDA,
    L0A_MU,
    L0A_P,
    L0A_CR,
    L0A_M0_HIGH,
    L0A_M0_LOW,
    L0A_M1_HIGH,
    L0A_M1_LOW
  } lane0_a_t;

  typedef enum logic [3:0] {
    L0B_R6,
    L0B_R7,
    L0B_R10,
    L0B_R11,
    L0B_R0,
    L0B_R2,
    L0B_R3,
    L0B_R5,
    L0B_IMM,
    L0B_GAIN,
    L0B_TABLE_RE,
    L0B_TABLE_IM,
    L0B_M1_HIGH,
    L0B_M1_LOW
  } lane0_b_t;

  typedef enum logic [2:0] {
    L0C_MINUS_ZERO,
    L0C_MU,
    L0C_M0_HIGH,
    L0C_M1_HIGH,
    L0C_R0,
    L0C_R4,
    L0C_R5,
    L0C_R14
  } lane0_c_t;

  typedef enum logic [3:0] {
    L1A_R6,
    L1A_R7,
    L1A_R8,
    L1A_R9,
    L1A_R0,
    L1A_R1,
    L1A_R2,
    L1A_LAMBDA,
    L1A_P,
    L1A_CI,
    L1A_GAIN,
    L1A_M0_HIGH,
    L1A_M0_LOW,
    L1A_M1_HIGH,
    L1A_M1_LOW
  } lane1_a_t;

  typedef enum logic [3:0] {
    L1B_R12,
    L1B_R13,
    L1B_R0,
    L1B_R2,
    L1B_R3,
    L1B_R5,
    L1B_IMM,
    L1B_TABLE_RE,
    L1B_TABLE_IM
  } lane1_b_t;

  typedef enum logic [2:0] {
    L1C_MINUS_ZERO,
    L1C_PLUS_ZERO,
    L1C_M0_HIGH,
    L1C_M0_LOW,
    L1C_M1_LOW,
    L1C_R1,
    L1C_R15
  } lane1_c_t;

  // Each lane computes a * b + c, with the product negated on request.
  typedef struct packed {
    lane0_a_t    a;
    logic        a_rotate;
    zero_t       a_zero;
    lane0_b_t    b;
    logic        b_rotate;
    zero_t       b_zero;
    lane0_c_t    c;
    logic        negate_product;
    logic        negate_c;
    immediate_t  immediate;
    logic        write;
    logic [3:0]  row;
    logic        row_rotate;
    store_t      store;
    logic        check;
  } lane0_t;

  typedef struct packed {
    lane1_a_t    a;
    logic        a_rotate;
    zero_t       a_zero;
    lane1_b_t    b;
    logic        b_rotate;
    zero_t       b_zero;
    lane1_c_t    c;
    logic        negate_product;
    logic        negate_c;
    immediate_t  immediate;
    logic        write;
    logic [3:0]  row;
    logic        row_rotate;
    store_t      store;
    logic        check;
  } lane1_t;

  // how the step leaves the program counter and the loop index
  typedef struct packed {
    flow_t                  kind;
    logic [PC_BITS-1:0]     loop_target;
    logic [INDEX_BITS-1:0]  loop_last;
    logic                   loop_down;
    logic                   index_load;
    logic [INDEX_BITS-1:0]  index_value;
  } flow_control_t;

  // what the step issues in each slot
  typedef struct packed {
    logic            clear;
    logic            scale;
    acc_read_t       acc_read;
    acc_field_t      acc_field;
    table_read_t     table_read;
    memory_access_t  memory0;
    memory_access_t  memory1;
    logic            reciprocal;
    check_t          reciprocal_check;
    logic            keep;
    lane0_t          lane0;
    lane1_t          lane1;
  } operation_t;

  // operand selection of one issued slot, after rotation and zero tests
  typedef struct packed {
    lane0_a_t     a;
    logic         a_zero;
    lane0_b_t     b;
    logic         b_zero;
    lane0_c_t     c;
    logic         negate_product;
    logic         negate_c;
    logic [31:0]  immediate;
  } lane0_operands_t;

  typedef struct packed {
    lane1_a_t     a;
    logic         a_zero;
    lane1_b_t     b;
    logic         b_zero;
    lane1_c_t     c;
    logic         negate_product;
    logic         negate_c;
    logic [31:0]  immediate;
  } lane1_operands_t;

  // what a lane does with its result
  typedef struct packed {
    logic        write;
    logic [3:0]  row;
    store_t      store;
    logic        check;
  } lane_result_t;

  typedef struct packed {
    logic          slot;
    lane_result_t  lane0;
    lane_result_t  lane1;
    logic [5:0]    address0;
    logic [5:0]    address1;
    logic          reciprocal;
  } writeback_t;

endpackage
