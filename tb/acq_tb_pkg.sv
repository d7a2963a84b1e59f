// Testbench constants and checks
`timescale 1ns/1ps
package acq_tb_pkg;

  // Register map
  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_CONFIG       = 12'h004;
  localparam bit [11:0] REG_STATUS       = 12'h008;
  localparam bit [11:0] REG_COMMAND      = 12'h00C;
  localparam bit [11:0] REG_IRQ_STATUS   = 12'h010;
  localparam bit [11:0] REG_IRQ_ENABLE   = 12'h014;
  localparam bit [11:0] REG_CAPTURE_CFG  = 12'h020;
  localparam bit [11:0] REG_AGC_CFG      = 12'h024;
  localparam bit [11:0] REG_PRN          = 12'h028;
  localparam bit [11:0] REG_DOPPLER_BASE = 12'h02C;
  localparam bit [11:0] REG_DOPPLER_STEP = 12'h030;
  localparam bit [11:0] REG_PASS_CFG     = 12'h034;
  localparam bit [11:0] REG_SHIFT_CFG    = 12'h038;
  localparam bit [11:0] REG_SAT_EN       = 12'h03C;
  localparam bit [11:0] REG_SWEEP_COUNT  = 12'h040;
  localparam bit [11:0] REG_MEM_ADDR     = 12'h050;
  localparam bit [11:0] REG_MEM_WDATA_LO = 12'h054;
  localparam bit [11:0] REG_MEM_WDATA_HI = 12'h058;
  localparam bit [11:0] REG_MEM_CMD      = 12'h05C;
  localparam bit [11:0] REG_MEM_RDATA_LO = 12'h060;
  localparam bit [11:0] REG_MEM_RDATA_HI = 12'h064;
  localparam bit [11:0] REG_PHASE        = 12'h100;
  localparam bit [11:0] REG_PEAK         = 12'h200;

  localparam bit [31:0] ID_WORD = 32'h5741_4351;

  // Commands
  localparam bit [31:0] CMD_CAPTURE = 1;
  localparam bit [31:0] CMD_PASS    = 2;
  localparam bit [31:0] CMD_JOB     = 3;
  localparam bit [31:0] CMD_CLEAR   = 4;
  localparam bit [31:0] CMD_SWEEP   = 5;
  localparam bit [31:0] CMD_ABORT   = 15;

  localparam bit [31:0] MEM_READ  = 1;
  localparam bit [31:0] MEM_WRITE = 2;

  // Memory numbers in MEM_ADDR
  localparam int MEM_CAPTURE = 0;
  localparam int MEM_SCRATCH = 4;
  localparam int MEM_GRID    = 5;

  // Interrupt bits
  localparam int IRQ_CAPTURE = 0;
  localparam int IRQ_PASS    = 1;
  localparam int IRQ_JOB     = 2;
  localparam int IRQ_CLEAR   = 3;
  localparam int IRQ_SWEEP   = 4;
  localparam int IRQ_ABORT   = 5;
  localparam int IRQ_BIST    = 6;
  localparam int IRQ_CLAMP   = 7;
  // The done bits. The runs of release 1.1 leave the clamp bit disabled.
  localparam bit [31:0] IRQ_ALL = 32'h7F;
  localparam bit [31:0] IRQ_BITS = 32'hFF;

  // STATUS bits
  localparam int ST_CAPTURE      = 0;
  localparam int ST_PASS         = 1;
  localparam int ST_JOB          = 2;
  localparam int ST_CLEAR        = 3;
  localparam int ST_SWEEP        = 4;
  localparam int ST_BIST         = 5;
  localparam int ST_BUSY         = 6;
  localparam int ST_SCRATCH_SAT  = 8;
  localparam int ST_GRID_SAT     = 9;
  localparam int ST_BIST_REFUSED = 10;
  localparam int ST_BIST_FAIL    = 11;
  localparam int ST_LOADED       = 12;
  localparam bit [31:0] ST_BUSY_BITS = 32'h7F;

  localparam int PHASE_LIMIT = 4190208;

  // Marker word, neither zero nor a solid or checkerboard background
  localparam bit [63:0] MARK_WORD = 64'h0123_4567_89AB_CDEF;

  // SRAM macros
  localparam int MACRO_COUNT = 14;

  // Timing
  localparam realtime PCLK_PERIOD = 31.25;
  localparam realtime RESET_MIN = 125.0;
  localparam int CAPTURE_MS_SAMPLES = 4092;
  localparam int PASS_BUDGET = 40000;
  localparam int BIST_CYCLES = 82000;
  localparam int PASS_END_LEAD = 59;
  localparam int PASS_END_WINDOW = 3;

  // Operations
  localparam int OP_CAPTURE = 0;
  localparam int OP_PASS = 1;
  localparam int OP_JOB = 2;
  localparam int OP_CLEAR = 3;
  localparam int OP_SWEEP = 4;
  localparam int OP_BIST = 5;
  // Refusal attempts: commands, MEM_CMD, registers, phase registers, W1C
  localparam int ATTEMPTS = 5 + 2 + 12 + 3 + 3;

  // Check bookkeeping
  int checks_passed = 0;
  int checks_failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      checks_passed++;
      $display("[%0.1f ns] ok: %s", $realtime, what);
    end else begin
      checks_failed++;
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, what);
      $error("check failed: %s", what);
    end
  endfunction

  // Silent when it holds, a failing check otherwise
  function automatic void require(input bit ok, input string what);
    if (!ok) check(0, what);
  endfunction

  function automatic void note(input string what);
    $display("[%0.1f ns] %s", $realtime, what);
  endfunction

  // Seeded random numbers, independent of the simulator's generator
  int unsigned random_state = 32'h1234_5678;

  function automatic void random_seed(input int seed);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h5bd1_e995);
    if (random_state == 0) random_state = 1;
    repeat (8) void'(random32());
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic string reg_name(input bit [11:0] addr);
    case (addr)
      REG_ID:           return "ID";
      REG_CONFIG:       return "CONFIG";
      REG_STATUS:       return "STATUS";
      REG_COMMAND:      return "COMMAND";
      REG_IRQ_STATUS:   return "IRQ_STATUS";
      REG_IRQ_ENABLE:   return "IRQ_ENABLE";
      REG_CAPTURE_CFG:  return "CAPTURE_CFG";
      REG_AGC_CFG:      return "AGC_CFG";
      REG_PRN:          return "PRN";
      REG_DOPPLER_BASE: return "DOPPLER_BASE";
      REG_DOPPLER_STEP: return "DOPPLER_STEP";
      REG_PASS_CFG:     return "PASS_CFG";
      REG_SHIFT_CFG:    return "SHIFT_CFG";
      REG_SAT_EN:       return "SAT_EN";
      REG_SWEEP_COUNT:  return "SWEEP_COUNT";
      REG_MEM_ADDR:     return "MEM_ADDR";
      REG_MEM_WDATA_LO: return "MEM_WDATA_LO";
      REG_MEM_WDATA_HI: return "MEM_WDATA_HI";
      REG_MEM_CMD:      return "MEM_CMD";
      REG_MEM_RDATA_LO: return "MEM_RDATA_LO";
      REG_MEM_RDATA_HI: return "MEM_RDATA_HI";
      default: begin
        if (addr >= REG_PHASE && addr < REG_PHASE + 12'h0C0)
          return $sformatf("%s_%0d", phase_kind(addr[3:2]), (addr - REG_PHASE) >> 4);
        if (addr >= REG_PEAK && addr < 12'h400)
          return $sformatf("PEAK_%0d+0x%02h", (addr - REG_PEAK) >> 6, addr[5:0]);
        return $sformatf("0x%03h", addr);
      end
    endcase
  endfunction

  function automatic string phase_kind(input bit [1:0] kind);
    case (kind)
      0: return "BASE";
      1: return "STEP_A";
      2: return "STEP_B";
      default: return "STEP_C";
    endcase
  endfunction

  function automatic bit [11:0] phase_addr(input int sat, input int kind);
    return REG_PHASE + 12'(16 * sat + 4 * kind);
  endfunction

endpackage
