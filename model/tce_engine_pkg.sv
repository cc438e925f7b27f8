// ============================================================
// tce_engine_pkg.sv
// Engine sizes, register map and word helpers
// ============================================================

package tce_engine_pkg;

  // ----------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------

  localparam int SLICES       = 4;
  localparam int SLICE_IDS    = 8192;
  localparam int SLICE_BEATS  = 512;
  localparam int BEAT_IDS     = 16;
  localparam int WINDOW_SIZE  = 8192;
  localparam int SWEEP_CYCLES = 2048;
  localparam int ID_MAGIC     = 16'h7CE1;

  // ----------------------------------------------------------
  // Register map
  // ----------------------------------------------------------

  localparam logic [11:0] REG_ID                = 12'h000;
  localparam logic [11:0] REG_CTRL              = 12'h004;
  localparam logic [11:0] REG_STATUS            = 12'h008;
  localparam logic [11:0] REG_GALLOP_RATIO      = 12'h00C;
  localparam logic [11:0] REG_WINDOW_BASE       = 12'h010;
  localparam logic [11:0] REG_FILL_ADDR_LO      = 12'h020;
  localparam logic [11:0] REG_FILL_ADDR_HI      = 12'h024;
  localparam logic [11:0] REG_FILL_DEST         = 12'h028;
  localparam logic [11:0] REG_FILL_BEATS        = 12'h02C;
  localparam logic [11:0] REG_FILL_CTRL         = 12'h030;
  localparam logic [11:0] REG_FILL_ERRORS       = 12'h034;
  localparam logic [11:0] REG_FILL_ERROR_BEAT   = 12'h038;
  localparam logic [11:0] REG_REJECT_RESERVED   = 12'h040;
  localparam logic [11:0] REG_REJECT_RANGE      = 12'h044;
  localparam logic [11:0] REG_REJECT_SLICE      = 12'h048;
  localparam logic [11:0] REG_REJECT_WINDOW     = 12'h04C;
  localparam logic [11:0] REG_DROP_ENDPOINT     = 12'h050;
  localparam logic [11:0] REG_ECC_INJECT_LO     = 12'h060;
  localparam logic [11:0] REG_ECC_INJECT_HI     = 12'h064;
  localparam logic [11:0] REG_ECC_CORRECTED     = 12'h068;
  localparam logic [11:0] REG_ECC_UNCORRECTED   = 12'h06C;
  localparam logic [11:0] REG_ECC_POISON_VERTEX = 12'h070;
  localparam logic [11:0] REG_PERF_TASKS        = 12'h080;
  localparam logic [11:0] REG_PERF_IDS          = 12'h084;
  localparam logic [11:0] REG_PERF_CYCLES       = 12'h088;

  // Register fields
  localparam logic [31:0] CTRL_ENABLE      = 32'h0000_0001;
  localparam logic [31:0] CTRL_DRAIN       = 32'h0000_0002;
  localparam logic [31:0] CTRL_PERF_CLEAR  = 32'h0000_0004;
  localparam logic [31:0] STATUS_INIT      = 32'h0000_0001;
  localparam logic [31:0] STATUS_DRAIN     = 32'h0000_0002;
  localparam logic [31:0] STATUS_FILL      = 32'h0000_0004;
  localparam logic [31:0] STATUS_IDLE      = 32'h0000_0008;
  localparam logic [31:0] FILL_CTRL_GO     = 32'h0000_0001;
  localparam logic [31:0] FILL_CTRL_BUSY   = 32'h0000_0002;
  localparam logic [31:0] FILL_CTRL_ERROR  = 32'h0000_0004;
  localparam logic [31:0] FILL_CTRL_REJECT = 32'h0000_0008;
  localparam logic [31:0] ECC_ARM          = 32'h8000_0000;

  // Writable bits of each RW register
  localparam logic [31:0] MASK_FILL_ADDR_LO = 32'hFFFF_FFC0;
  localparam logic [31:0] MASK_FILL_ADDR_HI = 32'h0000_00FF;
  localparam logic [31:0] MASK_FILL_DEST    = 32'h0003_01FF;
  localparam logic [31:0] MASK_FILL_BEATS   = 32'h0000_03FF;

  // Effects of a register write
  localparam int ACTION_FILL        = 1;
  localparam int ACTION_DRAIN       = 2;
  localparam int ACTION_FILL_REJECT = 4;

  // ----------------------------------------------------------
  // Types
  // ----------------------------------------------------------

  typedef enum int {
    VERDICT_ACCEPTED,
    VERDICT_RESERVED,
    VERDICT_RANGE,
    VERDICT_SLICE,
    VERDICT_WINDOW
  } verdict_t;

  typedef enum int {
    ECC_CLEAN,
    ECC_SINGLE,
    ECC_DOUBLE,
    ECC_POISON,
    ECC_UNKNOWN
  } ecc_state_t;

  // ----------------------------------------------------------
  // Descriptor and task words
  // ----------------------------------------------------------

  function automatic logic [31:0] make_descriptor(input int start, input int length,
                                                  input int slice, input logic [3:0] reserved = 4'h0);
    logic [31:0] word;
    word        = '0;
    word[12:0]  = start[12:0];
    word[25:13] = length[12:0];
    word[27:26] = slice[1:0];
    word[31:28] = reserved;
    return word;
  endfunction

  function automatic logic [127:0] make_task(input logic [31:0] src, input logic [31:0] dst,
                                             input logic [31:0] desc_a, input logic [31:0] desc_b);
    return {desc_b, desc_a, dst, src};
  endfunction

  function automatic int desc_start(input logic [31:0] desc);
    return int'(desc[12:0]);
  endfunction

  function automatic int desc_length(input logic [31:0] desc);
    return int'(desc[25:13]);
  endfunction

  function automatic int desc_slice(input logic [31:0] desc);
    return int'(desc[27:26]);
  endfunction

  // Window membership wraps modulo 2^32, as the index subtraction does
  function automatic bit in_window(input logic [31:0] vertex, input logic [31:0] base);
    logic [31:0] index;
    index = vertex - base;
    return index < WINDOW_SIZE;
  endfunction

  function automatic logic [31:0] saturating_increment(input logic [31:0] value);
    return (value == 32'hFFFF_FFFF) ? value : value + 1;
  endfunction

  function automatic int bit_count(input logic [38:0] mask);
    int total;
    total = 0;
    for (int position = 0; position < 39; position++) begin
      total += int'(mask[position]);
    end
    return total;
  endfunction

endpackage
