// APB bridge
module acq_apb (
  // APB side
  input  logic        pclk,
  input  logic        presetn,
  input  logic        prst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // Core side
  input  logic        clk,
  input  logic        core_in_reset,
  input  logic        irq_pending,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_ACK,
    APB_WAIT_RELEASE
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT_DONE,
    CORE_ACK
  } core_state_t;

  logic [2:0]  unused_apb;
  logic        core_reset_flag;
  logic        irq_sync;
  logic        ack_sync;
  apb_state_t  apb_state;
  logic        req_q;
  logic        hold_write;
  logic [11:2] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_clk;
  logic        hold_load;
  logic        response_clk;
  logic        response_load;

  logic        bridge_rst_n;
  logic        unused_clk_block;
  logic        req_sync;
  core_state_t core_state;
  logic        ack_q;
  logic        request_clk;
  logic        request_load;
  logic [31:0] answer_rdata;
  logic        answer_err;
  logic        answer_clk;
  logic        answer_load;

  // Start on PSEL alone. The transfer is held through the access phase
  // anyway, so PENABLE adds nothing here.
  assign unused_apb = {apb_penable, apb_paddr[1:0]};

  // Follow the core reset with both edges synchronized. The flag comes from
  // mem_block, which leads the core reset by one clk cycle both ways. The bus
  // reset leaves this synchronizer alone, so after presetn the flag still
  // shows whether the core is in reset, and pclk clears any unknown start
  // state within the minimum reset length.
  acq_sync u_reset_flag_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_in_reset),
    .q     (core_reset_flag)
  );

  acq_sync u_irq_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (irq_pending),
    .q     (irq_sync)
  );

  acq_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // Drive the interrupt from a register
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

  // Run the APB transfer
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      apb_state <= APB_IDLE;
      req_q <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel && !apb_pready) begin
            if (core_reset_flag) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else begin
              req_q <= 1'b1;
              apb_state <= APB_WAIT_ACK;
            end
          end
        end
        APB_WAIT_ACK: begin
          if (core_reset_flag) begin
            req_q <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state <= APB_WAIT_RELEASE;
          end else if (ack_sync) begin
            req_q <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= answer_err;
            apb_state <= APB_WAIT_RELEASE;
          end
        end
        default: begin
          if (!ack_sync) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the request for the core side
  assign hold_load = (apb_state == APB_IDLE) && apb_psel && !apb_pready && !core_reset_flag;

  acq_clock_gate u_cg_hold (
    .clk         (pclk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge prst_n) begin
    if (!prst_n) begin
      hold_write <= 1'b0;
      hold_addr <= '0;
      hold_wdata <= '0;
    end else begin
      hold_write <= apb_pwrite;
      hold_addr <= apb_paddr[11:2];
      hold_wdata <= apb_pwrite ? apb_pwdata : 32'd0;
    end
  end

  // Load read data on completion, zero on an error
  assign response_load = (apb_state == APB_WAIT_ACK && (core_reset_flag || ack_sync)) || apb_pready;

  acq_clock_gate u_cg_response (
    .clk         (pclk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk or negedge prst_n) begin
    if (!prst_n) begin
      apb_prdata <= '0;
    end else if (apb_state == APB_WAIT_ACK && !core_reset_flag && ack_sync && !answer_err) begin
      apb_prdata <= answer_rdata;
    end else begin
      apb_prdata <= '0;
    end
  end

  // Synchronize presetn in clk for the core side
  acq_reset_sync u_bridge_reset (
    .clk       (clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (bridge_rst_n),
    .mem_block (unused_clk_block)
  );

  acq_sync u_req_sync (
    .clk   (clk),
    .rst_n (bridge_rst_n),
    .d     (req_q),
    .q     (req_sync)
  );

  // Pass one request to the registers. A request seen while the core is in
  // reset is answered at once and never reaches the registers.
  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      core_state <= CORE_IDLE;
      ack_q <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      reg_req <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (req_sync && core_in_reset) begin
            ack_q <= 1'b1;
            core_state <= CORE_ACK;
          end else if (req_sync) begin
            reg_req <= 1'b1;
            core_state <= CORE_WAIT_DONE;
          end
        end
        CORE_WAIT_DONE: begin
          if (!req_sync) begin
            core_state <= CORE_IDLE;
          end else if (reg_done || core_in_reset) begin
            ack_q <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!req_sync) begin
            ack_q <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the held request in clk
  assign request_load = (core_state == CORE_IDLE) && req_sync;

  acq_clock_gate u_cg_request (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      reg_write <= hold_write;
      reg_addr <= hold_addr;
      reg_wdata <= hold_wdata;
    end
  end

  // Keep the answer stable while ack is high
  assign answer_load = ((core_state == CORE_IDLE) && req_sync && core_in_reset)
                    || ((core_state == CORE_WAIT_DONE) && (reg_done || core_in_reset));

  acq_clock_gate u_cg_answer (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gclk        (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      answer_rdata <= '0;
      answer_err <= 1'b0;
    end else if (core_state == CORE_WAIT_DONE && reg_done && !core_in_reset) begin
      answer_rdata <= reg_rdata;
      answer_err <= reg_err;
    end else begin
      answer_rdata <= '0;
      answer_err <= 1'b1;
    end
  end

endmodule
