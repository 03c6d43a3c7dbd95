// ============================================================================
// dpc_cfg.sv  Configuration completer and DPC registers of four ports
// ============================================================================

module dpc_cfg (
  input  logic             core_clk,
  input  logic             shared_clk,
  output logic             shared_clk_en,
  input  logic             core_rst,

  // configuration streams
  input  logic             cfg_req_valid,
  output logic             cfg_req_ready,
  // Reserved request bits [38:32] are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      cfg_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             cfg_cpl_valid,
  input  logic             cfg_cpl_ready,
  output logic [63:0]      cfg_cpl_data,

  // controls to the slices
  output logic [3:0][1:0]  trigger_enable,
  output logic [3:0]       completion_control,
  output logic [3:0][15:0] port_id,
  output logic [3:0]       cfg_touch,
  output logic [3:0]       sw_trigger,
  output logic [3:0]       status_clear,

  // status from the slices and the aux block
  input  logic [3:0]       link_up,
  input  logic [3:0]       trigger_status,
  input  logic [3:0][1:0]  trigger_reason,
  input  logic [3:0][1:0]  trigger_reason_ext,
  input  logic [3:0]       flush_busy,
  input  logic [3:0]       linkdown_hold,
  input  logic [3:0][15:0] unexpected_count,
  input  logic [3:0][15:0] corrected_count
);

  // Dword numbers of the implemented registers
  localparam logic [9:0] DPC_HEADER    = 10'h040;
  localparam logic [9:0] DPC_CONTROL   = 10'h041;
  localparam logic [9:0] DPC_STATUS    = 10'h042;
  localparam logic [9:0] VENDOR_CAP    = 10'h050;
  localparam logic [9:0] VENDOR_HEADER = 10'h051;
  localparam logic [9:0] PORT_ID       = 10'h052;
  localparam logic [9:0] COUNTS        = 10'h053;

  // Read-only values
  localparam logic [31:0] DPC_HEADER_VALUE    = 32'h1401_001D;
  localparam logic [15:0] DPC_CAPABILITY      = 16'h0080;
  localparam logic [31:0] VENDOR_CAP_VALUE    = 32'h0001_000B;
  localparam logic [31:0] VENDOR_HEADER_VALUE = 32'h0104_0001;

  // Reset values
  localparam logic [1:0]  TRIGGER_ENABLE_RESET = 2'b00;

  // --------------------------------------------------------------------------
  // Ungated: reset stage, link stages, sequencer, gate enable
  // --------------------------------------------------------------------------

  logic        reset;
  logic        accept;
  logic        request_write;
  logic [1:0]  request_port;
  logic [7:0]  request_tag;
  logic [2:0]  request_byte_enable;
  logic [9:0]  request_register;
  logic        request_trigger;
  logic [18:0] request_data;
  logic [5:0]  stage;
  logic [31:0] read_data;

  always_ff @(posedge core_clk) begin
    reset <= core_rst;
  end

  // Request link stage
  // One request is held at a time. Its fields stay in these registers until the
  // completion has left, so the gated stages read them directly. Only the
  // write data bits of writable fields are kept.
  assign accept = cfg_req_valid && cfg_req_ready;

  always_ff @(posedge core_clk) begin
    if (accept) begin
      request_write       <= cfg_req_data[63];
      request_port        <= cfg_req_data[62:61];
      request_tag         <= cfg_req_data[60:53];
      request_byte_enable <= cfg_req_data[51:49];
      request_register    <= cfg_req_data[48:39];
      request_trigger     <= cfg_req_data[22];
      request_data        <= cfg_req_data[18:0];
    end
  end

  // Sequencer
  // stage[0] decode, stage[1] port view and register write, stage[2] read
  // mux and pulses, stage[3] completion load, stage[5] end of cfg_touch.
  always_ff @(posedge core_clk) begin
    if (core_rst || reset) begin
      stage <= 6'b000000;
    end
    else begin
      stage <= {stage[4:0], accept};
    end
  end

  // The link stages also take the synchronizer output, so that they clear on
  // the same edge as the reset stage rises and no request enters or leaves a
  // resetting completer.
  always_ff @(posedge core_clk) begin
    cfg_req_ready <= !core_rst && !reset && !accept && (stage[4:0] == 5'b00000) && !cfg_cpl_valid;
  end

  // Completion link stage
  always_ff @(posedge core_clk) begin
    if (core_rst || reset) begin
      cfg_cpl_valid <= 1'b0;
    end
    else if (stage[3]) begin
      cfg_cpl_valid <= 1'b1;
    end
    else if (cfg_cpl_ready) begin
      cfg_cpl_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage[3]) begin
      cfg_cpl_data[63:56] <= request_tag;
      cfg_cpl_data[55:53] <= 3'b000;
      cfg_cpl_data[52:32] <= 21'd0;
      cfg_cpl_data[31:0]  <= request_write ? 32'd0 : read_data;
    end
  end

  // Shared gate enable
  // A stage bit set in one cycle needs the gated edge that ends the next one,
  // and the gate latches this register one cycle ahead, so the enable covers
  // the accept and stage[4:0], which opens the edge that ends stage[5].
  always_ff @(posedge core_clk) begin
    shared_clk_en <= core_rst || reset || accept || (stage[4:0] != 5'b00000);
  end

  // --------------------------------------------------------------------------
  // Gated: decode, registers, read mux, slice controls
  // --------------------------------------------------------------------------

  logic select_header;
  logic select_control;
  logic select_status;
  logic select_vendor_cap;
  logic select_vendor_header;
  logic select_port_id;
  logic select_counts;

  // Register decode
  always_ff @(posedge shared_clk) begin
    if (stage[0]) begin
      select_header        <= request_register == DPC_HEADER;
      select_control       <= request_register == DPC_CONTROL;
      select_status        <= request_register == DPC_STATUS;
      select_vendor_cap    <= request_register == VENDOR_CAP;
      select_vendor_header <= request_register == VENDOR_HEADER;
      select_port_id       <= request_register == PORT_ID;
      select_counts        <= request_register == COUNTS;
    end
  end

  // Control registers
  for (genvar p = 0; p < 4; p++) begin : g_control
    logic write_here;

    assign write_here = stage[1] && request_write && (request_port == 2'(p));

    always_ff @(posedge shared_clk) begin
      if (reset) begin
        trigger_enable[p]     <= TRIGGER_ENABLE_RESET;
        completion_control[p] <= 1'b0;
        port_id[p]            <= 16'h0000;
      end
      else begin
        if (write_here && select_control && request_byte_enable[2]) begin
          trigger_enable[p]     <= request_data[17:16];
          completion_control[p] <= request_data[18];
        end
        if (write_here && select_port_id && request_byte_enable[0]) begin
          port_id[p][7:0] <= request_data[7:0];
        end
        if (write_here && select_port_id && request_byte_enable[1]) begin
          port_id[p][15:8] <= request_data[15:8];
        end
      end
    end
  end

  // Slice controls
  // cfg_touch rises at the decode of a write to the port, two cycles ahead of
  // the pulse, and falls at stage[5], two cycles after it. A software trigger
  // is judged on the Trigger Enable value after the same write, which the
  // control register already holds at stage[2].
  for (genvar p = 0; p < 4; p++) begin : g_touch
    logic port_here;

    assign port_here = request_write && (request_port == 2'(p));

    always_ff @(posedge shared_clk) begin
      if (reset) begin
        cfg_touch[p]    <= 1'b0;
        sw_trigger[p]   <= 1'b0;
        status_clear[p] <= 1'b0;
      end
      else begin
        if (stage[0] && port_here) begin
          cfg_touch[p] <= 1'b1;
        end
        else if (stage[5]) begin
          cfg_touch[p] <= 1'b0;
        end
        sw_trigger[p]   <= stage[2] && port_here && select_control && request_byte_enable[2] && request_trigger
                           && trigger_enable[p] != 2'b00;
        status_clear[p] <= stage[2] && port_here && select_status && request_byte_enable[0] && request_data[0];
      end
    end
  end

  // Port view
  logic [1:0]  view_trigger_enable;
  logic        view_completion_control;
  logic [15:0] view_port_id;
  logic        view_link_up;
  logic        view_trigger_status;
  logic [1:0]  view_trigger_reason;
  logic [1:0]  view_trigger_reason_ext;
  logic        view_flush_busy;
  logic        view_linkdown_hold;
  logic [15:0] view_unexpected_count;
  logic [15:0] view_corrected_count;

  always_ff @(posedge shared_clk) begin
    if (stage[1]) begin
      view_trigger_enable     <= trigger_enable[request_port];
      view_completion_control <= completion_control[request_port];
      view_port_id            <= port_id[request_port];
      view_link_up            <= link_up[request_port];
      view_trigger_status     <= trigger_status[request_port];
      view_trigger_reason     <= trigger_reason[request_port];
      view_trigger_reason_ext <= trigger_reason_ext[request_port];
      view_flush_busy         <= flush_busy[request_port];
      view_linkdown_hold      <= linkdown_hold[request_port];
      view_unexpected_count   <= unexpected_count[request_port];
      view_corrected_count    <= corrected_count[request_port];
    end
  end

  // Read mux
  logic [31:0] control_word;
  logic [31:0] status_word;
  logic [31:0] port_id_word;
  logic [31:0] counts_word;

  assign control_word = {13'd0, view_completion_control, view_trigger_enable, DPC_CAPABILITY};
  assign status_word  = {25'd0, view_trigger_reason_ext, 2'b00, view_trigger_reason, view_trigger_status};
  assign port_id_word = {13'd0, view_linkdown_hold, view_link_up, view_flush_busy, view_port_id};
  assign counts_word  = {view_corrected_count, view_unexpected_count};

  always_ff @(posedge shared_clk) begin
    if (stage[2]) begin
      read_data <= ({32{select_header}}        & DPC_HEADER_VALUE)
                 | ({32{select_control}}       & control_word)
                 | ({32{select_status}}        & status_word)
                 | ({32{select_vendor_cap}}    & VENDOR_CAP_VALUE)
                 | ({32{select_vendor_header}} & VENDOR_HEADER_VALUE)
                 | ({32{select_port_id}}       & port_id_word)
                 | ({32{select_counts}}        & counts_word);
    end
  end

endmodule
