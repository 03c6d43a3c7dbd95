// ============================================================================
// dpc_aux_reset_tb.sv  Aux reset ordering bench of dpc_aux
// ============================================================================

module dpc_aux_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam real CORE_PERIOD   = 0.952;
  localparam real AUX_PERIOD    = 10.0;
  localparam int  RESET_MIN     = 4;      // aux cycles
  localparam int  SETTLE_CYCLES = 12;     // aux cycles after a release
  localparam int  SKEWS         = 3;
  localparam int  LEVEL_SETS    = 3;
  localparam int  PHASES        = 8;

  // Assertion and release offsets after an aux_clk edge, in ns
  localparam real ASSERT_PHASE  [PHASES] = '{0.05, 1.3, 2.9, 4.4, 5.03, 6.6, 8.1, 9.95};
  localparam real RELEASE_PHASE [PHASES] = '{0.05, 9.9, 3.3, 0.05, 7.7, 0.05, 5.2, 0.05};

  // Constant pin levels, one combination a port in the last set
  localparam logic [3:0] LINK_LEVELS  [LEVEL_SETS] = '{4'b1111, 4'b0101, 4'b0000};
  localparam logic [3:0] ERROR_LEVELS [LEVEL_SETS] = '{4'b0000, 4'b0011, 4'b1111};

  // --------------------------------------------------------------------------
  // Clocks and pins
  // --------------------------------------------------------------------------

  logic       core_clk = 1'b0;
  logic       aux_clk  = 1'b0;
  logic       core_rst;
  logic       aux_rst;
  logic [3:0] aux_link_up;
  logic [3:0] aux_err_trigger;
  logic [3:0] aux_contained;
  logic [3:0] trigger_status;
  logic [3:0] link_up;
  logic [3:0] err_trigger;
  logic       aux_ready;
  logic [3:0] link_seen;
  real        clock_offset;

  initial begin
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    if (!$value$plusargs("clock_offset=%f", clock_offset))
      clock_offset = 0.37;
    #(clock_offset);
    forever #(AUX_PERIOD / 2.0) aux_clk = ~aux_clk;
  end

  dpc_aux dut (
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

  aux_reset_flops flops ();

  // --------------------------------------------------------------------------
  // Core-side view
  // --------------------------------------------------------------------------

  // A synchronizer that resolves one core edge late is modelled by its
  // output delayed one core edge: 0 none, 1 ready late, 2 link and error late
  int         skew;
  logic       ready_late;
  logic [3:0] link_late;
  logic [3:0] error_late;
  logic       ready_view;
  logic [3:0] link_view;
  logic [3:0] error_view;

  always @(posedge core_clk) begin
    ready_late <= aux_ready;
    link_late  <= link_up;
    error_late <= err_trigger;
  end

  assign ready_view = (skew == 1) ? ready_late : aux_ready;
  assign link_view  = (skew == 2) ? link_late  : link_up;
  assign error_view = (skew == 2) ? error_late : err_trigger;

  // Edge rule of the core: levels load while aux_ready is seen high and are
  // held while it is low. A fall of link up needs ready now, a rise of the
  // error level needs ready at this edge and the one before.
  bit         checking;
  bit         ready_before;
  logic [3:0] link_held;
  logic [3:0] error_held;
  bit         ready_fell;
  int         falls;
  int         rises;
  string      where;

  always @(posedge core_clk) begin
    if (checking && !core_rst)
      for (int p = 0; p < 4; p++) begin
        if (ready_view && link_held[p] && !link_view[p]) begin
          falls++;
          if (falls + rises <= 4)
            $display("AUX RESET EVENT fall of link up, port %0d, %s, at %0t", p, where, $realtime);
        end
        if (ready_view && ready_before && !error_held[p] && error_view[p]) begin
          rises++;
          if (falls + rises <= 4)
            $display("AUX RESET EVENT rise of err_trigger, port %0d, %s, at %0t", p, where, $realtime);
        end
      end
    if (!ready_view)
      ready_fell = 1'b1;
    ready_before = ready_view;
    if (ready_view || core_rst) begin
      link_held  = link_view;
      error_held = error_view;
    end
  end

  // --------------------------------------------------------------------------
  // One aux reset pulse
  // --------------------------------------------------------------------------

  int bench_errors;

  task automatic bench_error(input string text);
    bench_errors++;
    $display("AUX RESET BENCH ERROR %s", text);
  endtask

  // The chosen flip-flop keeps its old value across the first aux edge after
  // each change of aux_rst, as if it had sampled the reset one edge late
  task automatic late_sample(input int flop);
    @(posedge aux_clk);
    if (flop < 0)
      return;
    #0.2;
    if (!flops.held_value_kept(flop))
      bench_error($sformatf("hold of %s not kept at the edge", flops.name(flop)));
    flops.free(flop);
    #0.2;
    if (!flops.held_value_kept(flop))
      bench_error($sformatf("%s lost its held value on release of the force", flops.name(flop)));
  endtask

  task automatic reset_pulse(input int flop, input real assert_at, input real release_at, input int length);
    @(posedge aux_clk);
    #(assert_at);
    ready_fell = 1'b0;
    if (flop >= 0)
      flops.hold(flop);
    aux_rst = 1'b1;
    late_sample(flop);
    repeat (length - 1) @(posedge aux_clk);
    #(release_at);
    if (flop >= 0)
      flops.hold(flop);
    aux_rst = 1'b0;
    late_sample(flop);
    repeat (SETTLE_CYCLES) @(posedge aux_clk);

    // The core saw the reset, and the crossings carry the pins again
    if (!ready_fell)
      bench_error($sformatf("aux_ready never seen low, %s", where));
    if (aux_ready !== 1'b1 || link_up !== aux_link_up || err_trigger !== aux_err_trigger || link_seen !== aux_link_up)
      bench_error($sformatf("after the release aux_ready %b link_up %b err_trigger %b link_seen %b, pins %b %b, %s",
                            aux_ready, link_up, err_trigger, link_seen, aux_link_up, aux_err_trigger, where));
  endtask

  // Pin levels change only with the check off, and the held levels follow
  task automatic set_levels(input int set);
    checking = 1'b0;
    @(posedge aux_clk);
    aux_link_up     <= LINK_LEVELS[set];
    aux_err_trigger <= ERROR_LEVELS[set];
    repeat (6) @(posedge aux_clk);
    checking = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  initial begin
    int failures;
    int configurations;
    failures        = 0;
    configurations  = 0;
    core_rst        = 1'b1;
    aux_rst         = 1'b1;
    aux_link_up     = '0;
    aux_err_trigger = '0;
    trigger_status  = 4'b1010;
    skew            = 0;
    checking        = 1'b0;
    bench_errors    = 0;
    where           = "start";
    repeat (RESET_MIN + 2) @(posedge aux_clk);
    #0.05 aux_rst = 1'b0;
    repeat (4) @(posedge core_clk);
    #0.1 core_rst = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge aux_clk);

    $display("aux reset bench: %0d flip-flops sample aux_rst", flops.COUNT);
    if (flops.COUNT == 0)
      bench_error("no flip-flop samples aux_rst");

    // Flop -1 is the plain reset, with every sampler on time
    for (int flop = -1; flop < flops.COUNT; flop++)
      for (int s = 0; s < SKEWS; s++) begin
        string label;
        label = $sformatf("flop %s skew %s", (flop < 0) ? "none" : flops.name(flop),
                          (s == 0) ? "none" : (s == 1) ? "ready_late" : "link_late");
        falls = 0;
        rises = 0;
        skew  = s;
        configurations++;
        for (int set = 0; set < LEVEL_SETS; set++) begin
          set_levels(set);
          for (int phase = 0; phase < PHASES; phase++) begin
            where = $sformatf("%s, link %b error %b, assert %.2f ns release %.2f ns after an aux edge", label,
                              LINK_LEVELS[set], ERROR_LEVELS[set], ASSERT_PHASE[phase], RELEASE_PHASE[phase]);
            reset_pulse(flop, ASSERT_PHASE[phase], RELEASE_PHASE[phase], RESET_MIN + phase % 3);
          end
        end
        checking = 1'b0;
        if (falls + rises > 0) begin
          failures++;
          $display("AUX RESET FAIL %s: %0d link falls, %0d error rises from the aux reset alone", label, falls, rises);
        end else
          $display("aux reset: %s clean", label);
      end

    if (bench_errors > 0)
      $display("AUX RESET BENCH BROKEN (%0d bench errors)", bench_errors);
    else if (failures > 0)
      $display("AUX RESET FAIL (%0d of %0d configurations)", failures, configurations);
    else
      $display("AUX RESET PASS (%0d configurations)", configurations);
    $finish;
  end

  initial begin
    #2ms;
    $display("AUX RESET BENCH BROKEN watchdog");
    $finish;
  end

endmodule
