// ============================================================================
// dpc_unit.sv  DPC containment and completion-synthesis block, four ports
// ============================================================================

module dpc_unit #(
  parameter int CAM_ENTRIES = 8
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          aux_clk,
  input  logic          aux_rst_n,

  // port 0
  input  logic          fabric0_eg_valid,
  output logic          fabric0_eg_ready,
  output logic          fabric0_eg_np_ready,
  input  logic [55:0]   fabric0_eg_desc,
  output logic          port0_eg_valid,
  input  logic          port0_eg_ready,
  input  logic          port0_eg_np_ready,
  output logic [55:0]   port0_eg_desc,
  input  logic          port0_in_valid,
  output logic          port0_in_ready,
  input  logic [55:0]   port0_in_desc,
  output logic          fabric0_in_valid,
  input  logic          fabric0_in_ready,
  output logic [55:0]   fabric0_in_desc,
  output logic          fabric0_cpl_valid,
  input  logic          fabric0_cpl_ready,
  output logic [127:0]  fabric0_cpl_hdr,
  // port 1
  input  logic          fabric1_eg_valid,
  output logic          fabric1_eg_ready,
  output logic          fabric1_eg_np_ready,
  input  logic [55:0]   fabric1_eg_desc,
  output logic          port1_eg_valid,
  input  logic          port1_eg_ready,
  input  logic          port1_eg_np_ready,
  output logic [55:0]   port1_eg_desc,
  input  logic          port1_in_valid,
  output logic          port1_in_ready,
  input  logic [55:0]   port1_in_desc,
  output logic          fabric1_in_valid,
  input  logic          fabric1_in_ready,
  output logic [55:0]   fabric1_in_desc,
  output logic          fabric1_cpl_valid,
  input  logic          fabric1_cpl_ready,
  output logic [127:0]  fabric1_cpl_hdr,
  // port 2
  input  logic          fabric2_eg_valid,
  output logic          fabric2_eg_ready,
  output logic          fabric2_eg_np_ready,
  input  logic [55:0]   fabric2_eg_desc,
  output logic          port2_eg_valid,
  input  logic          port2_eg_ready,
  input  logic          port2_eg_np_ready,
  output logic [55:0]   port2_eg_desc,
  input  logic          port2_in_valid,
  output logic          port2_in_ready,
  input  logic [55:0]   port2_in_desc,
  output logic          fabric2_in_valid,
  input  logic          fabric2_in_ready,
  output logic [55:0]   fabric2_in_desc,
  output logic          fabric2_cpl_valid,
  input  logic          fabric2_cpl_ready,
  output logic [127:0]  fabric2_cpl_hdr,
  // port 3
  input  logic          fabric3_eg_valid,
  output logic          fabric3_eg_ready,
  output logic          fabric3_eg_np_ready,
  input  logic [55:0]   fabric3_eg_desc,
  output logic          port3_eg_valid,
  input  logic          port3_eg_ready,
  input  logic          port3_eg_np_ready,
  output logic [55:0]   port3_eg_desc,
  input  logic          port3_in_valid,
  output logic          port3_in_ready,
  input  logic [55:0]   port3_in_desc,
  output logic          fabric3_in_valid,
  input  logic          fabric3_in_ready,
  output logic [55:0]   fabric3_in_desc,
  output logic          fabric3_cpl_valid,
  input  logic          fabric3_cpl_ready,
  output logic [127:0]  fabric3_cpl_hdr,

  // configuration
  input  logic          cfg_req_valid,
  output logic          cfg_req_ready,
  input  logic [63:0]   cfg_req_data,
  output logic          cfg_cpl_valid,
  input  logic          cfg_cpl_ready,
  output logic [63:0]   cfg_cpl_data,

  // aux pins
  input  logic [3:0]    aux_link_up,
  input  logic [3:0]    aux_err_trigger,
  output logic [3:0]    aux_contained,

  // test
  input  logic          scan_en,
  // Scan inputs stay open until the chains are stitched in the layout flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out,
  input  logic          test_mode
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n_sync;
  logic aux_rst_n_sync;
  logic core_rst;
  logic aux_rst;

  dpc_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n_sync)
  );

  dpc_reset_sync u_aux_reset (
    .clk         (aux_clk),
    .rst_n_async (aux_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (aux_rst_n_sync)
  );

  assign core_rst = !core_rst_n_sync;
  assign aux_rst  = !aux_rst_n_sync;

  // Link handshakes fall with the asynchronous assertion of the reset
  // synchronizer, not one edge later, so that no transfer is taken while the
  // logic behind a link is in reset. The raw pin reaches the synchronizer
  // alone.
  logic cfg_req_ready_stage;
  logic cfg_cpl_valid_stage;

  assign cfg_req_ready = cfg_req_ready_stage && core_rst_n_sync;
  assign cfg_cpl_valid = cfg_cpl_valid_stage && core_rst_n_sync;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  assign scan_out = 16'h0000;

  // --------------------------------------------------------------------------
  // Per-port pins as arrays
  // --------------------------------------------------------------------------

  logic [3:0]            fabric_eg_valid;
  logic [3:0]            fabric_eg_ready;
  logic [3:0]            fabric_eg_np_ready;
  logic [3:0][55:0]      fabric_eg_desc;
  logic [3:0]            port_eg_valid;
  logic [3:0]            port_eg_ready;
  logic [3:0]            port_eg_np_ready;
  logic [3:0][55:0]      port_eg_desc;
  logic [3:0]            port_in_valid;
  logic [3:0]            port_in_ready;
  logic [3:0][55:0]      port_in_desc;
  logic [3:0]            fabric_in_valid;
  logic [3:0]            fabric_in_ready;
  logic [3:0][55:0]      fabric_in_desc;
  logic [3:0]            fabric_cpl_valid;
  logic [3:0]            fabric_cpl_ready;
  logic [3:0][127:0]     fabric_cpl_hdr;

  assign fabric_eg_valid[0] = fabric0_eg_valid;
  assign fabric_eg_valid[1] = fabric1_eg_valid;
  assign fabric_eg_valid[2] = fabric2_eg_valid;
  assign fabric_eg_valid[3] = fabric3_eg_valid;

  assign fabric0_eg_ready = fabric_eg_ready[0] && core_rst_n_sync;
  assign fabric1_eg_ready = fabric_eg_ready[1] && core_rst_n_sync;
  assign fabric2_eg_ready = fabric_eg_ready[2] && core_rst_n_sync;
  assign fabric3_eg_ready = fabric_eg_ready[3] && core_rst_n_sync;

  assign fabric0_eg_np_ready = fabric_eg_np_ready[0] && core_rst_n_sync;
  assign fabric1_eg_np_ready = fabric_eg_np_ready[1] && core_rst_n_sync;
  assign fabric2_eg_np_ready = fabric_eg_np_ready[2] && core_rst_n_sync;
  assign fabric3_eg_np_ready = fabric_eg_np_ready[3] && core_rst_n_sync;

  assign fabric_eg_desc[0] = fabric0_eg_desc;
  assign fabric_eg_desc[1] = fabric1_eg_desc;
  assign fabric_eg_desc[2] = fabric2_eg_desc;
  assign fabric_eg_desc[3] = fabric3_eg_desc;

  assign port0_eg_valid = port_eg_valid[0] && core_rst_n_sync;
  assign port1_eg_valid = port_eg_valid[1] && core_rst_n_sync;
  assign port2_eg_valid = port_eg_valid[2] && core_rst_n_sync;
  assign port3_eg_valid = port_eg_valid[3] && core_rst_n_sync;

  assign port_eg_ready[0] = port0_eg_ready;
  assign port_eg_ready[1] = port1_eg_ready;
  assign port_eg_ready[2] = port2_eg_ready;
  assign port_eg_ready[3] = port3_eg_ready;

  assign port_eg_np_ready[0] = port0_eg_np_ready;
  assign port_eg_np_ready[1] = port1_eg_np_ready;
  assign port_eg_np_ready[2] = port2_eg_np_ready;
  assign port_eg_np_ready[3] = port3_eg_np_ready;

  assign port0_eg_desc = port_eg_desc[0];
  assign port1_eg_desc = port_eg_desc[1];
  assign port2_eg_desc = port_eg_desc[2];
  assign port3_eg_desc = port_eg_desc[3];

  assign port_in_valid[0] = port0_in_valid;
  assign port_in_valid[1] = port1_in_valid;
  assign port_in_valid[2] = port2_in_valid;
  assign port_in_valid[3] = port3_in_valid;

  assign port0_in_ready = port_in_ready[0] && core_rst_n_sync;
  assign port1_in_ready = port_in_ready[1] && core_rst_n_sync;
  assign port2_in_ready = port_in_ready[2] && core_rst_n_sync;
  assign port3_in_ready = port_in_ready[3] && core_rst_n_sync;

  assign port_in_desc[0] = port0_in_desc;
  assign port_in_desc[1] = port1_in_desc;
  assign port_in_desc[2] = port2_in_desc;
  assign port_in_desc[3] = port3_in_desc;

  assign fabric0_in_valid = fabric_in_valid[0] && core_rst_n_sync;
  assign fabric1_in_valid = fabric_in_valid[1] && core_rst_n_sync;
  assign fabric2_in_valid = fabric_in_valid[2] && core_rst_n_sync;
  assign fabric3_in_valid = fabric_in_valid[3] && core_rst_n_sync;

  assign fabric_in_ready[0] = fabric0_in_ready;
  assign fabric_in_ready[1] = fabric1_in_ready;
  assign fabric_in_ready[2] = fabric2_in_ready;
  assign fabric_in_ready[3] = fabric3_in_ready;

  assign fabric0_in_desc = fabric_in_desc[0];
  assign fabric1_in_desc = fabric_in_desc[1];
  assign fabric2_in_desc = fabric_in_desc[2];
  assign fabric3_in_desc = fabric_in_desc[3];

  assign fabric0_cpl_valid = fabric_cpl_valid[0] && core_rst_n_sync;
  assign fabric1_cpl_valid = fabric_cpl_valid[1] && core_rst_n_sync;
  assign fabric2_cpl_valid = fabric_cpl_valid[2] && core_rst_n_sync;
  assign fabric3_cpl_valid = fabric_cpl_valid[3] && core_rst_n_sync;

  assign fabric_cpl_ready[0] = fabric0_cpl_ready;
  assign fabric_cpl_ready[1] = fabric1_cpl_ready;
  assign fabric_cpl_ready[2] = fabric2_cpl_ready;
  assign fabric_cpl_ready[3] = fabric3_cpl_ready;

  assign fabric0_cpl_hdr = fabric_cpl_hdr[0];
  assign fabric1_cpl_hdr = fabric_cpl_hdr[1];
  assign fabric2_cpl_hdr = fabric_cpl_hdr[2];
  assign fabric3_cpl_hdr = fabric_cpl_hdr[3];

  // --------------------------------------------------------------------------
  // Shared logic
  // --------------------------------------------------------------------------

  logic                shared_clk;
  logic                shared_clk_en;
  logic [3:0]          link_up;
  logic [3:0]          link_seen;
  logic [3:0]          err_trigger;
  logic                aux_ready;
  logic [3:0][1:0]     trigger_enable;
  logic [3:0]          completion_control;
  logic [3:0][15:0]    port_id;
  logic [3:0]          cfg_touch;
  logic [3:0]          sw_trigger;
  logic [3:0]          status_clear;
  logic [3:0]          trigger_status;
  logic [3:0][1:0]     trigger_reason;
  logic [3:0][1:0]     trigger_reason_ext;
  logic [3:0]          flush_busy;
  logic [3:0]          linkdown_hold;
  logic [3:0][15:0]    unexpected_count;
  logic [3:0][15:0]    corrected_count;

  dpc_clock_gate u_shared_gate (
    .clk       (core_clk),
    .enable    (shared_clk_en),
    .test_en   (scan_en),
    .gated_clk (shared_clk)
  );

  dpc_cfg u_cfg (
    .core_clk           (core_clk),
    .shared_clk         (shared_clk),
    .shared_clk_en      (shared_clk_en),
    .core_rst           (core_rst),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req_ready      (cfg_req_ready_stage),
    .cfg_req_data       (cfg_req_data),
    .cfg_cpl_valid      (cfg_cpl_valid_stage),
    .cfg_cpl_ready      (cfg_cpl_ready),
    .cfg_cpl_data       (cfg_cpl_data),
    .trigger_enable     (trigger_enable),
    .completion_control (completion_control),
    .port_id            (port_id),
    .cfg_touch          (cfg_touch),
    .sw_trigger         (sw_trigger),
    .status_clear       (status_clear),
    .link_up            (link_seen),
    .trigger_status     (trigger_status),
    .trigger_reason     (trigger_reason),
    .trigger_reason_ext (trigger_reason_ext),
    .flush_busy         (flush_busy),
    .linkdown_hold      (linkdown_hold),
    .unexpected_count   (unexpected_count),
    .corrected_count    (corrected_count)
  );

  dpc_aux u_aux (
    .aux_clk         (aux_clk),
    .aux_rst         (aux_rst),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .aux_link_up     (aux_link_up),
    .aux_err_trigger (aux_err_trigger),
    .aux_contained   (aux_contained),
    .trigger_status  (trigger_status),
    .link_up         (link_up),
    .err_trigger     (err_trigger),
    .aux_ready       (aux_ready),
    .link_seen       (link_seen)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic slice_clk;
    logic slice_clk_en;

    dpc_clock_gate u_slice_gate (
      .clk       (core_clk),
      .enable    (slice_clk_en),
      .test_en   (scan_en),
      .gated_clk (slice_clk)
    );

    dpc_port #(
      .CAM_ENTRIES (CAM_ENTRIES),
      .PORT        (2'(p))
    ) u_port (
      .core_clk             (core_clk),
      .slice_clk            (slice_clk),
      .slice_clk_en         (slice_clk_en),
      .core_rst             (core_rst),
      .test_en              (scan_en),
      .fabric_eg_valid      (fabric_eg_valid[p]),
      .fabric_eg_ready      (fabric_eg_ready[p]),
      .fabric_eg_np_ready   (fabric_eg_np_ready[p]),
      .fabric_eg_desc       (fabric_eg_desc[p]),
      .port_eg_valid        (port_eg_valid[p]),
      .port_eg_ready        (port_eg_ready[p]),
      .port_eg_np_ready     (port_eg_np_ready[p]),
      .port_eg_desc         (port_eg_desc[p]),
      .port_in_valid        (port_in_valid[p]),
      .port_in_ready        (port_in_ready[p]),
      .port_in_desc         (port_in_desc[p]),
      .fabric_in_valid      (fabric_in_valid[p]),
      .fabric_in_ready      (fabric_in_ready[p]),
      .fabric_in_desc       (fabric_in_desc[p]),
      .fabric_cpl_valid     (fabric_cpl_valid[p]),
      .fabric_cpl_ready     (fabric_cpl_ready[p]),
      .fabric_cpl_hdr       (fabric_cpl_hdr[p]),
      .link_up              (link_up[p]),
      .err_trigger          (err_trigger[p]),
      .aux_ready            (aux_ready),
      .trigger_enable       (trigger_enable[p]),
      .completion_control   (completion_control[p]),
      .port_id              (port_id[p]),
      .cfg_touch            (cfg_touch[p]),
      .sw_trigger           (sw_trigger[p]),
      .status_clear         (status_clear[p]),
      .trigger_status       (trigger_status[p]),
      .trigger_reason       (trigger_reason[p]),
      .trigger_reason_ext   (trigger_reason_ext[p]),
      .flush_busy           (flush_busy[p]),
      .linkdown_hold        (linkdown_hold[p]),
      .unexpected_count     (unexpected_count[p]),
      .corrected_count      (corrected_count[p])
    );
  end

endmodule
