// ============================================================================
// dpc_aux.sv  Aux-clock trigger capture, status outputs and crossings
// ============================================================================

module dpc_aux (
  input  logic       aux_clk,
  input  logic       aux_rst,
  input  logic       core_clk,
  input  logic       core_rst,

  // aux pins
  input  logic [3:0] aux_link_up,
  input  logic [3:0] aux_err_trigger,
  output logic [3:0] aux_contained,

  // core side
  input  logic [3:0] trigger_status,
  output logic [3:0] link_up,
  output logic [3:0] err_trigger,
  output logic       aux_ready,
  output logic [3:0] link_seen
);

  logic       reset_delayed;
  logic       reset_clear;
  logic       ready_stage;
  logic       ready_level;
  logic [3:0] link_capture;
  logic [3:0] error_capture;
  logic [3:0] status_sync;

  // --------------------------------------------------------------------------
  // Aux domain
  // --------------------------------------------------------------------------

  // Only reset_delayed samples the asynchronously asserted reset. The ready
  // level falls one aux edge after it and the captures clear one edge later
  // still, and after release the captures take the pins one aux edge before
  // the ready level rises. The core therefore sees ready low whenever the
  // crossed levels can move because of the reset itself.
  always_ff @(posedge aux_clk) begin
    reset_delayed <= aux_rst;
    reset_clear   <= reset_delayed;
    ready_stage   <= !reset_delayed && !reset_clear;
    ready_level   <= !reset_delayed && ready_stage;
  end

  // Pin capture
  always_ff @(posedge aux_clk) begin
    if (reset_clear) begin
      link_capture  <= 4'b0000;
      error_capture <= 4'b0000;
    end
    else begin
      link_capture  <= aux_link_up;
      error_capture <= aux_err_trigger;
    end
  end

  // Containment status
  dpc_sync #(.WIDTH(4)) u_status_sync (
    .clk      (aux_clk),
    .async_in (trigger_status),
    .sync_out (status_sync)
  );

  always_ff @(posedge aux_clk) begin
    if (aux_rst) begin
      aux_contained <= 4'b0000;
    end
    else begin
      aux_contained <= status_sync;
    end
  end

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  dpc_sync #(.WIDTH(4)) u_link_sync (
    .clk      (core_clk),
    .async_in (link_capture),
    .sync_out (link_up)
  );

  dpc_sync #(.WIDTH(4)) u_error_sync (
    .clk      (core_clk),
    .async_in (error_capture),
    .sync_out (err_trigger)
  );

  dpc_sync #(.WIDTH(1)) u_ready_sync (
    .clk      (core_clk),
    .async_in (ready_level),
    .sync_out (aux_ready)
  );

  // Link level for the registers, held while the aux side is in reset
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      link_seen <= 4'b0000;
    end
    else if (aux_ready) begin
      link_seen <= link_up;
    end
  end

endmodule
