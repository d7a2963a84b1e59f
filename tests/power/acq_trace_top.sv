// Trace top for the power checks
`timescale 1ns/1ps
module acq_trace_top;

  acq_tb bench ();

  // Dump the enables of one memory wrapper's macro
  `define ACQ_TRACE_MACRO(wrapper) \
    $dumpvars(0, bench.dut.wrapper.u_macro.A_MEN, bench.dut.wrapper.u_macro.A_WEN, \
              bench.dut.wrapper.u_macro.A_REN, bench.dut.wrapper.u_macro.A_BIST_MEN, \
              bench.dut.wrapper.u_macro.A_BIST_WEN, bench.dut.wrapper.u_macro.A_BIST_REN)

  // The file lands in the folder the run starts in.
  initial begin
    $dumpfile("trace.vcd");
    $dumpvars(0, bench.dut.clk);

    // Memory enables
    `ACQ_TRACE_MACRO(u_cap_mem);
    `ACQ_TRACE_MACRO(u_scratch_mem);
    `ACQ_TRACE_MACRO(u_grid_mem_0);
    `ACQ_TRACE_MACRO(u_grid_mem_1);
    `ACQ_TRACE_MACRO(u_grid_mem_2);
    `ACQ_TRACE_MACRO(u_grid_mem_3);
    `ACQ_TRACE_MACRO(u_grid_mem_4);
    `ACQ_TRACE_MACRO(u_grid_mem_5);
    `ACQ_TRACE_MACRO(u_grid_mem_6);
    `ACQ_TRACE_MACRO(u_grid_mem_7);
    `ACQ_TRACE_MACRO(u_grid_mem_8);
    `ACQ_TRACE_MACRO(u_grid_mem_9);
    `ACQ_TRACE_MACRO(u_grid_mem_10);
    `ACQ_TRACE_MACRO(u_grid_mem_11);

    // Detector address register and peak list
    $dumpvars(0, bench.dut.u_detector.grid_men, bench.dut.u_detector.address_index);
    $dumpvars(0, bench.dut.u_detector.u_peaklist.valid, bench.dut.u_detector.u_peaklist.index);
  end

endmodule
