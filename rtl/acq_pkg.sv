// Design constants
package acq_pkg;

  // Sizing
  localparam int LANES = 3;
  localparam int NUM_BINS = 36;
  localparam int NUM_GROUPS = (NUM_BINS + LANES - 1) / LANES;
  localparam int NUM_CORR = 64;
  localparam int NUM_SATS = 12;

  // Burst
  localparam int SAMPLES_PER_MS = 4092;

  // Detector phase, half chips with 11 fractional bits
  localparam int PHASE_BITS = 22;
  localparam int PHASE_FRAC = 11;
  localparam logic [PHASE_BITS-1:0] PHASE_MOD = 22'd4190208;

  // Memory numbering of MEM_ADDR
  localparam int CAP_MEMORIES = 4;
  localparam int SCRATCH_MEMORY = 4;
  localparam int GRID_MEMORY_FIRST = 5;
  localparam int MEMORIES = GRID_MEMORY_FIRST + NUM_SATS;

  // Capture macro, memory 0 to 3 at row 512 x memory + word
  localparam int CAP_WORD_BITS = 11;

  // Macro numbering of the BIST results
  localparam int CAP_MACRO = 0;
  localparam int SCRATCH_MACRO = 1;
  localparam int GRID_MACRO_FIRST = 2;
  localparam int MACROS = GRID_MACRO_FIRST + NUM_SATS;

endpackage
