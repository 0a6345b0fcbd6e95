// Alshain-MARG shared sizes, codes and register addresses
package marg_pkg;

  // kept window and dropped block
  localparam int KEPT = 96;
  localparam int MAX_DROP = 15;
  localparam int TRI_WORDS = 1200;
  localparam int GRAD_BEATS = 24;
  localparam int DROP_WORDS = 36;
  localparam int DGRAD_BEATS = 4;
  localparam int CROW_BEATS = 24;

  // HB interleave
  localparam int HB_BANKS = 5;
  localparam int HB_ROWS = 240;

  // payload regions of the load stream
  typedef enum logic [2:0] {
    REGION_TRI = 3'd0,
    REGION_GRAD = 3'd1,
    REGION_DROP = 3'd2,
    REGION_DGRAD = 3'd3,
    REGION_CROW = 3'd4
  } region_t;

  // header and status beats
  localparam logic [31:0] BEAT_TAG = 32'h4D41_5247;

  // job phases, as STATUS.PHASE reads them
  typedef enum logic [2:0] {
    PHASE_IDLE = 3'd0,
    PHASE_LOAD = 3'd1,
    PHASE_FACTOR = 3'd2,
    PHASE_UPDATE = 3'd3,
    PHASE_UNLOAD = 3'd4,
    PHASE_DRAIN = 3'd5,
    PHASE_BIST = 3'd6
  } phase_t;

  // APB register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_JOB_STATUS = 12'h024;
  localparam logic [11:0] REG_JOB_STEPS = 12'h028;
  localparam logic [11:0] REG_BIST_CTRL = 12'h030;
  localparam logic [11:0] REG_BIST_STATUS = 12'h034;
  localparam logic [11:0] REG_PERF_LOAD = 12'h040;
  localparam logic [11:0] REG_PERF_FACTOR = 12'h044;
  localparam logic [11:0] REG_PERF_UPDATE = 12'h048;
  localparam logic [11:0] REG_PERF_UNLOAD = 12'h04C;
  localparam logic [11:0] REG_PERF_PASS = 12'h050;
  localparam logic [11:0] REG_PERF_PASSES = 12'h054;

  localparam logic [31:0] ID_VALUE = 32'h4D41_5247;

endpackage
