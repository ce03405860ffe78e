// Shared sizes, codes and stage records of the parser slice
package npe_pkg;

  // slot size, 24 to 40 characters
  parameter int SLOT_CHARS = 24;

  // stream widths
  localparam int BEAT_BYTES = 32;
  localparam int TAG_BITS = 16;
  localparam int USER_BITS = 18;
  localparam int USER_END = 0;
  localparam int USER_START = 17;

  // power table
  localparam int TABLE_ENTRIES = 651;
  localparam int TABLE_INDEX_BITS = 10;
  localparam int SMALLEST_POWER = -342;
  localparam int LARGEST_POWER = 308;

  // exception queue
  localparam int QUEUE_ENTRIES = 64;
  localparam int QUEUE_ENTRY_BITS = 256;

  // result status
  localparam logic [1:0] STATUS_VALUE = 2'd0;
  localparam logic [1:0] STATUS_ESCALATED = 2'd1;
  localparam logic [1:0] STATUS_MALFORMED = 2'd2;
  localparam logic [1:0] STATUS_UNFINISHED = 2'd3;

  // escalation reasons
  localparam logic [2:0] REASON_NONE = 3'd0;
  localparam logic [2:0] REASON_DIGITS = 3'd1;
  localparam logic [2:0] REASON_EXPONENT = 3'd2;
  localparam logic [2:0] REASON_AMBIGUOUS = 3'd3;
  localparam logic [2:0] REASON_DEADLINE = 3'd4;

  // character codes of a digit entry
  localparam logic [3:0] CODE_POINT = 4'hA;
  localparam logic [3:0] CODE_EXPONENT = 4'hB;
  localparam logic [3:0] CODE_PLUS = 4'hC;
  localparam logic [3:0] CODE_MINUS = 4'hD;
  localparam logic [3:0] CODE_EMPTY = 4'hF;

  // how a field leaves the front end
  typedef enum logic [2:0] {
    KIND_SCALE = 3'd0,
    KIND_ZERO = 3'd1,
    KIND_INFINITY = 3'd2,
    KIND_MALFORMED = 3'd3,
    KIND_ESCALATED = 3'd4,
    KIND_UNFINISHED = 3'd5
  } field_kind_t;

  // field at the end of the digit reducer (edge 5)
  typedef struct packed {
    logic valid;
    field_kind_t kind;
    logic sign;
    logic [TAG_BITS-1:0] tag;
    logic [63:0] significand;
    logic signed [10:0] power;
    logic exact_candidate;
  } reduced_field_t;

  // field entering the round and pack stage
  typedef struct packed {
    logic valid;
    field_kind_t kind;
    logic escalate;
    logic [2:0] reason;
    logic sign;
    logic [TAG_BITS-1:0] tag;
    logic signed [10:0] power;
    logic [5:0] leading_zeros;
    logic signed [12:0] exponent_base;
    logic [63:0] normalized;
    logic [63:0] product_high;
    logic [63:0] product_low;
  } rounding_field_t;

  // result written into the output queue
  typedef struct packed {
    logic [1:0] status;
    logic [TAG_BITS-1:0] tag;
    logic [63:0] data;
  } result_t;

endpackage
