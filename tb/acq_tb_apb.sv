// APB master for the testbench
`timescale 1ns/1ps
package acq_tb_apb_pkg;
  import acq_tb_pkg::*;

  class acq_tb_apb;

    localparam int MAX_WAIT = 400;

    virtual acq_tb_if vif;
    bit active = 0;
    bit hold_in_reset = 0;
    int transfers = 0;
    int wait_cycles = 0;
    int longest_wait = 0;
    int timeouts = 0;
    int unknown_responses = 0;
    int protocol_faults = 0;
    realtime done_time = 0.0;
    realtime return_time = -1.0;

    function new(virtual acq_tb_if vif);
      this.vif = vif;
    endfunction

    // Drive and sample on the falling edge, so the outputs seen are the
    // registers of the cycle under way and no gated clock can race the drive
    task cycle();
      @(negedge vif.pclk);
    endtask

    // apb_pready is high for one cycle per transfer, and apb_prdata and
    // apb_pslverr are 0 in every other cycle
    function void quiet_outputs(input string phase, input bit [11:0] addr);
      if (vif.presetn === 1'b1 && (vif.pready !== 1'b0 || vif.prdata !== 0 || vif.pslverr !== 1'b0)) begin
        protocol_faults++;
        if (protocol_faults <= 4)
          $display("  APB %s of 0x%03h: pready %b pslverr %b prdata 0x%08h", phase, addr, vif.pready, vif.pslverr,
                   vif.prdata);
      end
    endfunction

    // One APB3 transfer. The call returns in the cycle after the completing
    // edge. A presetn assertion abandons the transfer as a bus master would,
    // unless hold_in_reset is set, in which case the transfer waits for the
    // slave and its wait states are left out of the longest wait.
    task transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                  output bit err, output bit aborted, output int waits);
      bit finished = 0;
      rdata = 0;
      err = 0;
      aborted = 0;
      waits = 0;
      if (active) $fatal(1, "APB master used by two threads at once");
      active = 1;

      // A transfer that follows another at once starts its setup phase right
      // after the previous access phase
      if ($realtime != return_time) cycle();

      // Setup phase
      quiet_outputs("setup phase", addr);
      vif.psel = 1;
      vif.penable = 0;
      vif.pwrite = write;
      vif.paddr = addr;
      vif.pwdata = write ? wdata : 32'hDEAD_BEEF;
      cycle();

      // Access phase. The loop ends on a flag: Verilator 5.046 loses variable
      // updates made in a waiting loop that is left with break.
      vif.penable = 1;
      while (!finished) begin
        if (vif.presetn !== 1'b1 && !hold_in_reset) begin
          aborted = 1;
          finished = 1;
        end else if (vif.pready === 1'b1) begin
          if ($isunknown(vif.prdata) || $isunknown(vif.pslverr)) unknown_responses++;
          rdata = vif.prdata;
          err = (vif.pslverr !== 1'b0);
          finished = 1;
        end else if (waits >= MAX_WAIT) begin
          timeouts++;
          aborted = 1;
          finished = 1;
        end else begin
          quiet_outputs("wait state", addr);
          waits++;
          cycle();
        end
      end
      cycle();
      if (!aborted) quiet_outputs("cycle after the transfer", addr);
      done_time = $realtime - PCLK_PERIOD / 2.0;
      vif.psel = 0;
      vif.penable = 0;
      vif.pwdata = 0;
      return_time = $realtime;
      transfers++;
      wait_cycles += waits;
      if (waits > longest_wait && !hold_in_reset) longest_wait = waits;
      active = 0;
    endtask

  endclass

endpackage
