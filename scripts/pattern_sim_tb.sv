// Stuck-at pattern testbench
`timescale 1ns / 1ps

module pattern_sim_tb;

  import pattern_sim_sizes::*;

  localparam int PRINT_LIMIT = 100;

  logic [INPUTS-1:0]  drive = '0;
  wire  [OUTPUTS-1:0] sense;
  logic [CELLS-1:0]   load = '0;
  wire  [CELLS-1:0]   unload;

  int     stimulus;
  int     results;
  int     record_file = 0;
  int     records;
  int     record = 0;
  longint compared = 0;
  longint mismatches = 0;
  int     printed = 0;
  bit     stop_at_first;
  bit     stopped = 1'b0;
  realtime apply_at;
  realtime strobe_at;
  realtime rise_at;
  realtime fall_at;
  realtime period;

  pattern_sim_design wiring (
    .drive  (drive),
    .sense  (sense),
    .load   (load),
    .unload (unload)
  );

  // Open the files
  task automatic open_files();
    string path;
    int picoseconds [5];
    string names [5] = '{"apply_ps", "strobe_ps", "rise_ps", "fall_ps", "period_ps"};
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "pattern_sim_tb: no +stimulus");
    stimulus = $fopen(path, "r");
    if (stimulus == 0) $fatal(1, "pattern_sim_tb: cannot open %s", path);
    if (!$value$plusargs("results=%s", path)) $fatal(1, "pattern_sim_tb: no +results");
    results = $fopen(path, "w");
    if (results == 0) $fatal(1, "pattern_sim_tb: cannot write %s", path);
    if ($value$plusargs("record=%s", path)) begin
      record_file = $fopen(path, "w");
      if (record_file == 0) $fatal(1, "pattern_sim_tb: cannot write %s", path);
    end
    if (!$value$plusargs("records=%d", records)) $fatal(1, "pattern_sim_tb: no +records");
    stop_at_first = $test$plusargs("stop_at_first");
    foreach (names[i]) begin
      if (!$value$plusargs({names[i], "=%d"}, picoseconds[i])) $fatal(1, "pattern_sim_tb: no +%s", names[i]);
    end
    apply_at = picoseconds[0] * 1ps;
    strobe_at = picoseconds[1] * 1ps;
    rise_at = picoseconds[2] * 1ps;
    fall_at = picoseconds[3] * 1ps;
    period = picoseconds[4] * 1ps;
  endtask

  // Compare outputs
  // Care bits are compared, others are not. A compared bit that is X or Z
  // differs from the expected 0 or 1 and counts as a mismatch.
  task automatic compare_outputs(input logic [OUTPUTS-1:0] care, input logic [OUTPUTS-1:0] value);
    int found = 0;
    int count = $countones(care);
    if (count == 0) return;
    if (((sense ^ value) & care) !== '0) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (care[i] && sense[i] !== value[i]) begin
          found++;
          if (printed < PRINT_LIMIT) begin
            $display("pattern_sim_tb: mismatch record %0d output %0d expected %b got %b", record, i, value[i], sense[i]);
            printed++;
          end
        end
      end
    end
    finish_compare(count, found);
  endtask

  // Compare chain cells
  task automatic compare_cells(input logic [CELLS-1:0] care, input logic [CELLS-1:0] value);
    int found = 0;
    int count = $countones(care);
    if (count == 0) return;
    if (((unload ^ value) & care) !== '0) begin
      for (int i = 0; i < CELLS; i++) begin
        if (care[i] && unload[i] !== value[i]) begin
          found++;
          if (printed < PRINT_LIMIT) begin
            $display("pattern_sim_tb: mismatch record %0d cell %0d expected %b got %b", record, i, value[i], unload[i]);
            printed++;
          end
        end
      end
    end
    finish_compare(count, found);
  endtask

  task automatic finish_compare(input int count, input int found);
    compared += count;
    mismatches += found;
    $fdisplay(results, "%0d %0d %0d", record, count, found);
    if (found && stop_at_first) stopped = 1'b1;
  endtask

  // Play one tester cycle
  task automatic play_cycle(input logic [INPUTS-1:0] level, input logic [INPUTS-1:0] pulse);
    #(rise_at - strobe_at) drive = level | pulse;
    #(fall_at - rise_at) drive = level;
    #(period - fall_at);
  endtask

  // Read and play the records
  // Kind 2 is one cycle with outputs strobed. Kind 1 loads the chains by
  // their scan data pins in three cycles with the clocks pulsing, after the
  // unload of the pattern before is compared at the first strobe. Kind 3
  // compares an unload alone. The simulator joins a port to the net outside
  // it, so a force on a scan data pin also holds the output of the flop
  // before it; the forces therefore start after the unload is read.
  initial begin
    int kind;
    logic [INPUTS-1:0]  level;
    logic [INPUTS-1:0]  pulse;
    logic [OUTPUTS-1:0] output_care;
    logic [OUTPUTS-1:0] output_value;
    logic [CELLS-1:0]   cell_care;
    logic [CELLS-1:0]   cell_value;
    open_files();
    $display("pattern_sim_tb: playing %0d records", records);
    while (!stopped && $fscanf(stimulus, "%d", kind) == 1) begin
      pulse = '0;
      case (kind)
        1: begin
          if ($fscanf(stimulus, "%b %b %b %b %b", level, pulse, load, cell_care, cell_value) != 5)
            $fatal(1, "pattern_sim_tb: record %0d is short", record);
          #(apply_at) drive = level;
          #(strobe_at - apply_at) compare_cells(cell_care, cell_value);
          if (record_file) $fdisplay(record_file, "%0d %b", record, unload);
          wiring.force_load();
          play_cycle(level, pulse);
          repeat (2) begin
            #(apply_at);
            #(strobe_at - apply_at);
            play_cycle(level, pulse);
          end
          wiring.release_load();
        end
        2: begin
          if ($fscanf(stimulus, "%b %b %b %b", level, pulse, output_care, output_value) != 4)
            $fatal(1, "pattern_sim_tb: record %0d is short", record);
          #(apply_at) drive = level;
          #(strobe_at - apply_at) compare_outputs(output_care, output_value);
          if (record_file) $fdisplay(record_file, "%0d %b", record, sense);
          play_cycle(level, pulse);
        end
        3: begin
          if ($fscanf(stimulus, "%b %b %b", level, cell_care, cell_value) != 3)
            $fatal(1, "pattern_sim_tb: record %0d is short", record);
          #(apply_at) drive = level;
          #(strobe_at - apply_at) compare_cells(cell_care, cell_value);
          if (record_file) $fdisplay(record_file, "%0d %b", record, unload);
          play_cycle(level, pulse);
        end
        default: $fatal(1, "pattern_sim_tb: record %0d has kind %0d", record, kind);
      endcase
      record++;
      if (record % 2000 == 0) $display("pattern_sim_tb: %0d of %0d records", record, records);
    end
    if (!stopped && record != records) $fatal(1, "pattern_sim_tb: read %0d records, expected %0d", record, records);
    $fclose(results);
    if (record_file) $fclose(record_file);
    $display("pattern_sim_tb: done, %0d records, %0d bits compared, %0d mismatches%s", record, compared, mismatches,
             stopped ? ", stopped at the first failing record" : "");
    $finish;
  end

endmodule
