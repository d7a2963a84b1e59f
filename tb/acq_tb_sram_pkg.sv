// SRAM pin check state and faults
`timescale 1ns/1ps
package acq_tb_sram_pkg;
  import acq_tb_pkg::*;

  // Core reset state, kept by the testbench top
  // reset_age counts clk edges since rst_n was last seen low, and stays at
  // -1 until the first reset. The checks start 4 edges after that reset.
  localparam int RESET_SETTLE = 4;
  int reset_age = -1;
  bit armed = 0;

  // Tallies
  int macros_watched = 0;
  longint accesses = 0;
  int violations = 0;
  localparam int VIOLATIONS_SHOWN = 20;

  // Faults placed by the BIST runs
  typedef enum int {
    FAULT_NONE,
    FAULT_DOUT_HIGH,
    FAULT_ADDR_LOW
  } fault_kind_t;

  string fault_macro = "";
  fault_kind_t fault_kind = FAULT_NONE;
  int fault_bit = 0;
  int fault_serial = 0;
  int fault_hits = 0;

  // The macro models take up a new fault at their next clock edge
  function automatic void place_fault(input string macro, input fault_kind_t kind, input int bit_index);
    fault_macro = macro;
    fault_kind = kind;
    fault_bit = bit_index;
    fault_hits = 0;
    fault_serial++;
  endfunction

  function automatic void clear_fault();
    place_fault("", FAULT_NONE, 0);
  endfunction

  function automatic string fault_name(input fault_kind_t kind, input int bit_index);
    case (kind)
      FAULT_DOUT_HIGH: return $sformatf("A_DOUT[%0d] stuck at 1", bit_index);
      FAULT_ADDR_LOW:  return $sformatf("A_ADDR[%0d] and A_BIST_ADDR[%0d] stuck at 0", bit_index, bit_index);
      default:         return "no fault";
    endcase
  endfunction

  function automatic bit path_holds(input string path, input string part);
    if (part.len() == 0) return 0;
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // Strobes may lack their enable while the wrappers block the macros
  // around a core reset, so that rule rests until the reset has settled.
  function automatic bit in_reset();
    return reset_age < RESET_SETTLE;
  endfunction

  // Report a broken rule, in full for the first ones
  function automatic void violation(input string path, input string rule, input string detail);
    violations++;
    if (violations <= VIOLATIONS_SHOWN) check(0, $sformatf("%s: %s (%s)", path, rule, detail));
    else checks_failed++;
  endfunction

endpackage
