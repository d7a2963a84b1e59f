// Detector peak list
module acq_peaklist
  import acq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // clear: pulse, every entry invalid after the edge ending it
  input  logic                      clear,
  // insert: the hypothesis below is offered at the edge ending the cycle
  input  logic                      insert,
  input  logic [13:0]               insert_total,
  input  logic [23:0]               insert_index,
  input  logic [NUM_SATS-1:0][10:0] insert_phase,

  // peak_sel: {entry, word}, peak_rdata holds the word from the next cycle on
  input  logic [6:0]                peak_sel,
  output logic [31:0]               peak_rdata
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0]                      valid;
  logic [ENTRIES-1:0][13:0]                total;
  logic [ENTRIES-1:0][23:0]                index;
  logic [ENTRIES-1:0][NUM_SATS-1:0][10:0] phase;
  logic [ENTRIES-1:0]                      keep;
  logic [ENTRIES-1:1]                      take_new;
  logic [ENTRIES-1:0]                      change;
  logic [2:0]                              read_entry;
  logic [3:0]                              read_word;
  logic [31:0]                             read_data;

  // Find the entries that stay ahead of the new total
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      keep[i] = valid[i] && (total[i] >= insert_total);
    end
  end

  // Insert after the last entry that stays, shift the rest down
  always_comb begin
    for (int i = 1; i < ENTRIES; i++) begin
      take_new[i] = keep[i-1] && !keep[i];
    end
  end

  assign change = {ENTRIES{clear}} | ({ENTRIES{insert}} & ~keep);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                      entry_clk;
    logic                      entry_valid;
    logic [13:0]               entry_total;
    logic [23:0]               entry_index;
    logic [NUM_SATS-1:0][10:0] entry_phase;

    // Clock an entry only when it moves or is cleared
    acq_clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (change[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    if (i == 0) begin : g_head

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid <= 1'b0;
        end else begin
          entry_valid <= !clear;
        end
      end

      always_ff @(posedge entry_clk) begin
        entry_total <= insert_total;
        entry_index <= insert_index;
        entry_phase <= insert_phase;
      end

    end else begin : g_tail

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid <= 1'b0;
        end else begin
          entry_valid <= !clear && (take_new[i] || valid[i-1]);
        end
      end

      always_ff @(posedge entry_clk) begin
        if (take_new[i]) begin
          entry_total <= insert_total;
          entry_index <= insert_index;
          entry_phase <= insert_phase;
        end else begin
          entry_total <= total[i-1];
          entry_index <= index[i-1];
          entry_phase <= phase[i-1];
        end
      end

    end

    assign valid[i] = entry_valid;
    assign total[i] = entry_total;
    assign index[i] = entry_index;
    assign phase[i] = entry_phase;

  end

  // Select the word, invalid entries read as zero
  assign read_entry = peak_sel[6:4];
  assign read_word = peak_sel[3:0];

  always_comb begin
    read_data = '0;
    if (valid[read_entry]) begin
      if (read_word == 4'd0) begin
        read_data = {1'b1, 17'd0, total[read_entry]};
      end else if (read_word == 4'd1) begin
        read_data = {8'd0, index[read_entry]};
      end
      for (int s = 0; s < NUM_SATS; s++) begin
        if (read_word == 4'(s + 2)) begin
          read_data = {21'd0, phase[read_entry][s]};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_rdata <= '0;
    end else begin
      peak_rdata <= read_data;
    end
  end

endmodule
