// ============================================================================
// x_check_tb.sv  Known control outputs after reset from X
// ============================================================================

`timescale 1ns / 1ps

module x_check_tb;

  localparam real CORE_HALF_NS = 0.476;
  localparam real AUX_HALF_NS  = 5.0;
  localparam int  RESET_CYCLES = 64;
  localparam int  RUN_CYCLES   = 400;
  localparam int  TRIGGER_AT   = 150;

  logic          core_clk = 1'b0;
  logic          aux_clk  = 1'b0;
  logic          core_rst_n;
  logic          aux_rst_n;
  logic [3:0]    eg_valid;
  wire  [3:0]    eg_ready;
  wire  [3:0]    eg_np_ready;
  wire  [3:0]    port_eg_valid;
  wire  [3:0]    port_in_ready;
  wire  [3:0]    in_valid;
  wire  [3:0]    cpl_valid;
  logic          cfg_req_valid;
  wire           cfg_req_ready;
  wire           cfg_cpl_valid;
  logic [3:0]    aux_link_up;
  logic [3:0]    aux_err_trigger;
  wire  [3:0]    aux_contained;
  wire  [15:0]   scan_out;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(AUX_HALF_NS)  aux_clk  = ~aux_clk;

  // Links up, no traffic, every ready input high
  dpc_unit dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .aux_clk             (aux_clk),
    .aux_rst_n           (aux_rst_n),
    .fabric0_eg_valid    (eg_valid[0]),
    .fabric0_eg_ready    (eg_ready[0]),
    .fabric0_eg_np_ready (eg_np_ready[0]),
    .fabric0_eg_desc     (56'd0),
    .port0_eg_valid      (port_eg_valid[0]),
    .port0_eg_ready      (1'b1),
    .port0_eg_np_ready   (1'b1),
    .port0_eg_desc       (),
    .port0_in_valid      (1'b0),
    .port0_in_ready      (port_in_ready[0]),
    .port0_in_desc       (56'd0),
    .fabric0_in_valid    (in_valid[0]),
    .fabric0_in_ready    (1'b1),
    .fabric0_in_desc     (),
    .fabric0_cpl_valid   (cpl_valid[0]),
    .fabric0_cpl_ready   (1'b1),
    .fabric0_cpl_hdr     (),
    .fabric1_eg_valid    (eg_valid[1]),
    .fabric1_eg_ready    (eg_ready[1]),
    .fabric1_eg_np_ready (eg_np_ready[1]),
    .fabric1_eg_desc     (56'd0),
    .port1_eg_valid      (port_eg_valid[1]),
    .port1_eg_ready      (1'b1),
    .port1_eg_np_ready   (1'b1),
    .port1_eg_desc       (),
    .port1_in_valid      (1'b0),
    .port1_in_ready      (port_in_ready[1]),
    .port1_in_desc       (56'd0),
    .fabric1_in_valid    (in_valid[1]),
    .fabric1_in_ready    (1'b1),
    .fabric1_in_desc     (),
    .fabric1_cpl_valid   (cpl_valid[1]),
    .fabric1_cpl_ready   (1'b1),
    .fabric1_cpl_hdr     (),
    .fabric2_eg_valid    (eg_valid[2]),
    .fabric2_eg_ready    (eg_ready[2]),
    .fabric2_eg_np_ready (eg_np_ready[2]),
    .fabric2_eg_desc     (56'd0),
    .port2_eg_valid      (port_eg_valid[2]),
    .port2_eg_ready      (1'b1),
    .port2_eg_np_ready   (1'b1),
    .port2_eg_desc       (),
    .port2_in_valid      (1'b0),
    .port2_in_ready      (port_in_ready[2]),
    .port2_in_desc       (56'd0),
    .fabric2_in_valid    (in_valid[2]),
    .fabric2_in_ready    (1'b1),
    .fabric2_in_desc     (),
    .fabric2_cpl_valid   (cpl_valid[2]),
    .fabric2_cpl_ready   (1'b1),
    .fabric2_cpl_hdr     (),
    .fabric3_eg_valid    (eg_valid[3]),
    .fabric3_eg_ready    (eg_ready[3]),
    .fabric3_eg_np_ready (eg_np_ready[3]),
    .fabric3_eg_desc     (56'd0),
    .port3_eg_valid      (port_eg_valid[3]),
    .port3_eg_ready      (1'b1),
    .port3_eg_np_ready   (1'b1),
    .port3_eg_desc       (),
    .port3_in_valid      (1'b0),
    .port3_in_ready      (port_in_ready[3]),
    .port3_in_desc       (56'd0),
    .fabric3_in_valid    (in_valid[3]),
    .fabric3_in_ready    (1'b1),
    .fabric3_in_desc     (),
    .fabric3_cpl_valid   (cpl_valid[3]),
    .fabric3_cpl_ready   (1'b1),
    .fabric3_cpl_hdr     (),
    .cfg_req_valid       (cfg_req_valid),
    .cfg_req_ready       (cfg_req_ready),
    .cfg_req_data        (64'd0),
    .cfg_cpl_valid       (cfg_cpl_valid),
    .cfg_cpl_ready       (1'b1),
    .cfg_cpl_data        (),
    .aux_link_up         (aux_link_up),
    .aux_err_trigger     (aux_err_trigger),
    .aux_contained       (aux_contained),
    .scan_en             (1'b0),
    .scan_in             (16'd0),
    .scan_out            (scan_out),
    .test_mode           (1'b0)
  );

  wire [32:0] controls = {eg_ready, eg_np_ready, port_eg_valid, port_in_ready, in_valid, cpl_valid,
                          cfg_req_ready, cfg_cpl_valid, aux_contained};
  int unknown_cycles;
  bit skip_reset;

  initial begin
    skip_reset      = $test$plusargs("skip_reset");
    eg_valid        = '0;
    cfg_req_valid   = 1'b0;
    aux_link_up     = 4'hf;
    aux_err_trigger = '0;
    core_rst_n      = skip_reset;
    aux_rst_n       = skip_reset;
    unknown_cycles  = 0;

    // Both resets together, well past both minimum lengths
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
    aux_rst_n  = 1'b1;

    // From release on, every control output is 0 or 1 at each falling edge.
    // An error trigger on port 0 takes the containment path through its walk.
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle == TRIGGER_AT) begin
        aux_err_trigger[0] = 1'b1;
      end
      if ($isunknown(controls)) begin
        if (unknown_cycles < 10) begin
          $display("FAIL cycle %0d after release: unknown control outputs %b", cycle, controls);
        end
        unknown_cycles++;
      end
    end

    if (unknown_cycles) begin
      $display("x_check_unknown_cycles %0d FAIL", unknown_cycles);
      $fatal(1);
    end
    $display("x_check_unknown_cycles 0 PASS");
    $finish;
  end

endmodule
