// ============================================================================
// dpc_tb.sv  Self-checking top-level testbench of dpc_unit
// ============================================================================

module dpc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dpc_ref_pkg::*;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  localparam int FREEZE_BOUND   = 64;     // core cycles from a trigger action until no descriptor may leave
  localparam int SETTLE_CYCLES  = 64;     // core cycles from a release until the new state holds
  localparam int CORE_RESET_MIN = 16;
  localparam int POKE_SET       = 123;
  localparam int AUX_RESET_MIN  = 4;
  localparam int NP_RESUME_BOUND = 100;    // core cycles from the return of port NP credit until a waiting NP leaves
  localparam int NP_STALL_CYCLES = 3000;   // fabricP_cpl_ready held low in CONTAINED or LINKDOWN
  localparam int EG_LOW_BOUND    = 8;      // core cycles that fabricP_eg_ready may stay low in such a stall

  // Release figures: the core_clk edge after core_rst_n rises from which
  // every ready output is high, the aux_clk edge after aux_rst_n rises at
  // which aux_contained follows Trigger Status again, and the first at which
  // a rise of aux_err_trigger triggers
  localparam int CORE_READY_EDGE  = 4;
  localparam int AUX_STATUS_EDGE  = 3;
  localparam int AUX_TRIGGER_EDGE = 7;

  // A link fall whose first core_clk edge after its aux sample is this edge
  // of the core reset release, or a later one, triggers
  localparam int CORE_FALL_EDGE = 3;

  // Ingress completion latency at a slice whose clock gate is closed, and at
  // one whose clock still runs for a completion accepted RUNNING_GAP_FIRST to
  // RUNNING_GAP_LAST cycles earlier
  localparam int LATENCY_GATED     = 10;
  localparam int LATENCY_RUNNING   = 9;
  localparam int RUNNING_GAP_FIRST = 3;
  localparam int RUNNING_GAP_LAST  = 10;

  // Ingress completion latency while egress picks share the queue RAM, and
  // the sweep of the port NP credit's return after the completion's offer
  localparam int LATENCY_SHARED   = 12;
  localparam int PICK_DELAY_FIRST = -1;
  localparam int PICK_DELAY_LAST  = 3;

  // Late completion race: tracker set, and the cycles from the new read's
  // offer on fabricP_eg_ to the late completion's offer on portP_in_
  localparam int LATE_SET         = 120;
  localparam int LATE_DELTA_FIRST = -4;
  localparam int LATE_DELTA_LAST  = 8;

  localparam int READBACK_SET     = 84;

  // Trigger Enable write against an aux trigger: offsets of the trigger's
  // first core_clk edge after its aux sample from the write's acceptance
  // edge. From the NEW offset on the trigger takes the written value, at the
  // offset below it either value, and below that the old one.
  localparam int ERROR_NEW_OFFSET   = 1;
  localparam int LINK_NEW_OFFSET    = 0;
  localparam int ERROR_RACE_FIRST   = -4;
  localparam int ERROR_RACE_LAST    = 4;
  localparam int LINK_RACE_FIRST    = -5;
  localparam int LINK_RACE_LAST     = 3;

  // Walk race sweeps: cycles from the software trigger's completion to the
  // rise of fabricP_in_ready, centred on where the design's walk meets a
  // completion, with several cycles of margin on each side
  localparam int WAY_SWEEP_FIRST = 20;
  localparam int CAM_SWEEP_FIRST = 236;
  localparam int SWEEP_LENGTH    = 18;

  localparam logic [53:0] DOORBELL = 54'h2D_00BE_11DB_E11D;

  localparam int DW_CAP_HEADER  = 'h40;
  localparam int DW_CONTROL     = 'h41;
  localparam int DW_STATUS      = 'h42;
  localparam int DW_VENDOR_CAP  = 'h50;
  localparam int DW_VENDOR_HDR  = 'h51;
  localparam int DW_PORT        = 'h52;
  localparam int DW_COUNTERS    = 'h53;

  string test_name;
  int    trace_ports;
  int    seed;
  int    offset;
  real   period_ns;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clk  = 1'b0;
  logic aux_clk   = 1'b0;
  logic core_rst_n;
  logic aux_rst_n;
  real  aux_phase;
  realtime core_release_time;

  // Both resets fall from X at time 0 through a nonblocking write, which lands
  // after every process waits on its edge. A declaration's value gives no
  // edge, and the asynchronous resets would then wait for a clock edge.
  initial begin
    core_rst_n <= 1'b0;
    aux_rst_n  <= 1'b0;
  end

  // aux_contained has a synchronous reset, so it is known from the first aux_clk edge
  bit aux_reset_acted = 1'b0;

  initial begin
    @(posedge aux_clk);
    #0.001;
    aux_reset_acted = 1'b1;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    aux_phase = ((phase_seed * 37) % 1000) / 100.0;
    #(aux_phase + 0.1);
    forever #5.0 aux_clk = ~aux_clk;
  end

  // --------------------------------------------------------------------------
  // Design pins
  // --------------------------------------------------------------------------

  logic [3:0]   fabric_eg_valid;
  logic [3:0]   fabric_eg_ready;
  logic [3:0]   fabric_eg_np_ready;
  logic [55:0]  fabric_eg_desc [4];
  logic [3:0]   port_eg_valid;
  logic [3:0]   port_eg_ready;
  logic [3:0]   port_eg_np_ready;
  logic [55:0]  port_eg_desc [4];
  logic [3:0]   port_in_valid;
  logic [3:0]   port_in_ready;
  logic [55:0]  port_in_desc [4];
  logic [3:0]   fabric_in_valid;
  logic [3:0]   fabric_in_ready;
  logic [55:0]  fabric_in_desc [4];
  logic [3:0]   fabric_cpl_valid;
  logic [3:0]   fabric_cpl_ready;
  logic [127:0] fabric_cpl_hdr [4];
  logic         cfg_req_valid;
  logic         cfg_req_ready;
  logic [63:0]  cfg_req_data;
  logic         cfg_cpl_valid;
  logic         cfg_cpl_ready;
  logic [63:0]  cfg_cpl_data;
  logic [3:0]   aux_link_up;
  logic [3:0]   aux_err_trigger;
  logic [3:0]   aux_contained;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         test_mode;

  `define DPC_PORT_PINS(P) \
    .fabric``P``_eg_valid    (fabric_eg_valid[P]),    \
    .fabric``P``_eg_ready    (fabric_eg_ready[P]),    \
    .fabric``P``_eg_np_ready (fabric_eg_np_ready[P]), \
    .fabric``P``_eg_desc     (fabric_eg_desc[P]),     \
    .port``P``_eg_valid      (port_eg_valid[P]),      \
    .port``P``_eg_ready      (port_eg_ready[P]),      \
    .port``P``_eg_np_ready   (port_eg_np_ready[P]),   \
    .port``P``_eg_desc       (port_eg_desc[P]),       \
    .port``P``_in_valid      (port_in_valid[P]),      \
    .port``P``_in_ready      (port_in_ready[P]),      \
    .port``P``_in_desc       (port_in_desc[P]),       \
    .fabric``P``_in_valid    (fabric_in_valid[P]),    \
    .fabric``P``_in_ready    (fabric_in_ready[P]),    \
    .fabric``P``_in_desc     (fabric_in_desc[P]),     \
    .fabric``P``_cpl_valid   (fabric_cpl_valid[P]),   \
    .fabric``P``_cpl_ready   (fabric_cpl_ready[P]),   \
    .fabric``P``_cpl_hdr     (fabric_cpl_hdr[P]),

  dpc_unit dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .aux_clk         (aux_clk),
    .aux_rst_n       (aux_rst_n),
    `DPC_PORT_PINS(0)
    `DPC_PORT_PINS(1)
    `DPC_PORT_PINS(2)
    `DPC_PORT_PINS(3)
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_ready   (cfg_req_ready),
    .cfg_req_data    (cfg_req_data),
    .cfg_cpl_valid   (cfg_cpl_valid),
    .cfg_cpl_ready   (cfg_cpl_ready),
    .cfg_cpl_data    (cfg_cpl_data),
    .aux_link_up     (aux_link_up),
    .aux_err_trigger (aux_err_trigger),
    .aux_contained   (aux_contained),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_mode       (test_mode)
  );

  `undef DPC_PORT_PINS

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  typedef struct {
    logic [55:0] desc;
    int          not_before;
  } tx_t;

  dpc_ref_model model;
  int           cycle;

  // Senders
  tx_t          eg_txq   [4][$];
  tx_t          in_txq   [4][$];
  bit           fab_fill [4];
  bit           dev_fill [4];
  int           fill_np_pct;
  int           fill_cpl_pct;
  logic         fe_valid [4];
  logic [55:0]  fe_desc  [4];
  logic         pi_valid [4];
  logic [55:0]  pi_desc  [4];
  int           serial;
  int           tag_count [4];

  // Sinks: 0 always ready, 1 held low, 2 random half, 3 random nine tenths
  int           port_eg_ready_mode    [4];
  int           fabric_in_ready_mode  [4];
  int           fabric_cpl_ready_mode [4];
  bit           port_np_low           [4];

  // Device model on the port side: 0 answers, 1 holds, 2 holds until the doorbell
  int           dev_mode  [4];
  dpc_request   held      [4][$];
  int           dev_delay_min;
  int           dev_delay_max;
  int           dev_split_pct;
  int           dev_ur_pct;

  // Configuration agent
  logic [63:0]  cfg_txq [$];
  logic [63:0]  cfg_sent [$];
  logic [63:0]  cfg_rsp [int];
  int           cfg_requested;
  int           cfg_completed;
  bit [7:0]     cfg_tag;
  logic         cq_valid;
  logic [63:0]  cq_data;

  // Monitors
  int           rst_low_edges;
  int           rst_high_edges;
  int           np_after_fall [4];
  int           last_header_cycle [4];
  bit           measure_latency;
  int           worst_latency;
  int           latency_expect [logic [55:0]];
  int           latency_checked;
  logic [55:0]  watch_desc    [4];
  int           watch_latency [4];
  bit           record_rate;
  int           rate_start;
  int           rate_stamps [8][$];
  bit           idle_watch;
  bit           check_np_ready;
  int           np_wait [4];
  int           portside_eg_count [4];
  int           portside_np_count [4];
  int           headers_seen [4];
  int           drain_order [4][$];
  bit           hold_port_eg    [4];
  bit           hold_fabric_in  [4];
  bit           hold_fabric_cpl [4];
  bit           hold_cfg_cpl;
  logic [55:0]  held_port_eg    [4];
  logic [55:0]  held_fabric_in  [4];
  logic [127:0] held_fabric_cpl [4];
  logic [63:0]  held_cfg_cpl;
  int           cfg_cpl_ready_mode;
  bit           check_aux_contained;

  // Trigger Enable after a core reset, acceptance edges and case results
  bit           reset_enables;
  int           enable_first;
  int           cfg_accepted;
  int           cfg_accept_cycle [int];
  int           control_write_cycle [4];
  bit           aux_contained_seen [4];
  bit           exact_capture;
  string        case_name;
  int           case_errors;

  // Egress acceptance while fabricP_cpl_ready is held low
  bit           stall_watch   [4];
  int           eg_low_run    [4];
  int           eg_low_worst  [4];
  int           np_low_cycles [4];

  // Cycles at which the monitor saw port_in_ready change. While nothing is
  // offered on portP_in_, each is one after the edge at which the slice
  // entered or left FLUSH.
  int           in_ready_changes [4][$];
  logic [3:0]   in_ready_last;

  // --------------------------------------------------------------------------
  // Outputs in core reset
  // --------------------------------------------------------------------------

  function automatic void check_outputs_quiet(string when);
    if (fabric_eg_ready !== '0 || fabric_eg_np_ready !== '0 || port_eg_valid !== '0 || port_in_ready !== '0 ||
        fabric_in_valid !== '0 || fabric_cpl_valid !== '0 || cfg_req_ready !== 1'b0 || cfg_cpl_valid !== 1'b0)
      model.error($sformatf("ready or valid high or unknown in reset (%s): fabric_eg_ready %b np_ready %b port_eg_valid %b port_in_ready %b fabric_in_valid %b fabric_cpl_valid %b cfg %b%b",
                            when, fabric_eg_ready, fabric_eg_np_ready, port_eg_valid, port_in_ready, fabric_in_valid,
                            fabric_cpl_valid, cfg_req_ready, cfg_cpl_valid));
  endfunction

  // aux_contained seen high since a case last cleared its flag
  always @(posedge aux_clk)
    for (int p = 0; p < 4; p++)
      if (aux_contained[p] === 1'b1)
        aux_contained_seen[p] = 1'b1;

  // fabricP_eg_ready low for a bounded run only, np_ready low at least once
  always @(posedge core_clk)
    for (int p = 0; p < 4; p++)
      if (stall_watch[p] && core_rst_n) begin
        eg_low_run[p] = fabric_eg_ready[p] ? 0 : eg_low_run[p] + 1;
        if (eg_low_run[p] > eg_low_worst[p])
          eg_low_worst[p] = eg_low_run[p];
        if (eg_low_run[p] == EG_LOW_BOUND + 1)
          model.error($sformatf("port %0d: fabric%0d_eg_ready low for more than %0d cycles with np_ready %b in a completion stall",
                                p, p, EG_LOW_BOUND, fabric_eg_np_ready[p]));
        if (!fabric_eg_np_ready[p])
          np_low_cycles[p]++;
      end

  // one picosecond after the assertion, before any clock edge
  always @(negedge core_rst_n) begin
    #0.001;
    if (!core_rst_n)
      check_outputs_quiet("right after the assertion");
  end

  // --------------------------------------------------------------------------
  // Descriptor sources
  // --------------------------------------------------------------------------

  function automatic int rand_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic logic [55:0] make_posted(int p);
    logic [55:0] d;
    serial++;
    d        = {$urandom, $urandom};
    d[55:54] = ($urandom_range(15) == 0) ? 2'b11 : 2'b00;
    d[23:0]  = serial[23:0];
    d[25:24] = p[1:0];
    return d;
  endfunction

  function automatic logic [55:0] make_fabric_cpl(int p);
    logic [55:0] d;
    serial++;
    d        = {$urandom, $urandom};
    d[55:54] = 2'b10;
    d[23:0]  = serial[23:0];
    d[25:24] = p[1:0];
    return d;
  endfunction

  function automatic int next_key(int p);
    int n = tag_count[p];
    tag_count[p]++;
    return ((p * 16'h1111 + 16'h0100 + (n >> 10)) << 10) | (n & 1023);
  endfunction

  function automatic logic [55:0] make_read(int p, int key, int bytes);
    return make_np(0, key, $urandom_range(7), $urandom_range(7), $urandom_range(127), bytes);
  endfunction

  function automatic logic [55:0] random_read(int p);
    int kind = ($urandom_range(9) == 0) ? $urandom_range(3) : 0;
    int bytes = (kind == 0) ? rand_range(1, 600) : 4;
    return make_np(kind, next_key(p), $urandom_range(7), $urandom_range(7), $urandom_range(127), bytes);
  endfunction

  function automatic logic [55:0] device_request(int p);
    logic [55:0] d;
    serial++;
    d        = {$urandom, $urandom};
    d[55:54] = 2'b01;
    d[23:0]  = serial[23:0];
    return d;
  endfunction

  // Completions that answer a request in order, split at random
  function automatic void build_completions(dpc_request r, int split_pct, int ur_pct, ref logic [55:0] list [$]);
    int remaining = np_bytes(r.desc);
    int lower     = int'(r.desc[19:13]);
    list.delete();
    if ($urandom_range(99) < ur_pct) begin
      list.push_back(make_cpl(rand_range(1, 3), r.key, lower, remaining, 0));
      return;
    end
    while (remaining > 0) begin
      int total = ((lower & 3) + remaining + 3) / 4;
      int dwords = total;
      int delivered;
      if (dwords > 128)
        dwords = 128;
      if (total > 1 && $urandom_range(99) < split_pct)
        dwords = rand_range(1, (total - 1 > 128) ? 128 : total - 1);
      list.push_back(make_cpl(0, r.key, lower, remaining, dwords));
      delivered = 4 * dwords - (lower & 3);
      remaining = remaining - delivered;
      lower     = (lower + delivered) % 128;
    end
  endfunction

  function automatic void device_answer(int p, dpc_request r, int delay);
    logic [55:0] list [$];
    build_completions(r, dev_split_pct, dev_ur_pct, list);
    foreach (list[i])
      in_txq[p].push_back('{list[i], cycle + delay});
  endfunction

  function automatic void release_held(int p, int count);
    for (int i = 0; i < count && held[p].size() > 0; i++)
      device_answer(p, held[p].pop_front(), 0);
  endfunction

  // Completions of three requests interleaved one by one
  function automatic void device_answer_interleaved(int p, dpc_request a, dpc_request b, dpc_request c, int not_before);
    logic [55:0] la [$];
    logic [55:0] lb [$];
    logic [55:0] lc [$];
    build_completions(a, 100, 0, la);
    build_completions(b, 100, 0, lb);
    build_completions(c, 100, 0, lc);
    while (la.size() + lb.size() + lc.size() > 0) begin
      if (la.size() > 0)
        in_txq[p].push_back('{la.pop_front(), not_before});
      if (lb.size() > 0)
        in_txq[p].push_back('{lb.pop_front(), not_before});
      if (lc.size() > 0)
        in_txq[p].push_back('{lc.pop_front(), not_before});
    end
  endfunction

  function automatic bit sink_ready(int mode);
    case (mode)
      0:       return 1'b1;
      1:       return 1'b0;
      2:       return $urandom_range(1) == 1;
      default: return $urandom_range(9) != 0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Monitor, scoreboard hooks and drivers, one block for a fixed order
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    bit in_reset;
    cycle++;
    model.cycle = cycle;

    // reset view
    if (core_rst_n) begin
      rst_high_edges++;
      rst_low_edges = 0;
    end else begin
      rst_low_edges++;
      rst_high_edges = 0;
    end
    in_reset = (rst_low_edges > 0) || (rst_high_edges == 1);

    // Outputs fall as soon as the reset is asserted and stay low for one whole cycle after the
    // release. An edge samples the levels of the cycle before it, so the first edge in reset and
    // the first two edges after the release all see levels that must be low.
    if (rst_low_edges >= 1 || (rst_high_edges <= 2 && cycle > 3))
      check_outputs_quiet("at an edge");

    // Control outputs are known at every edge once the resets have acted
    if ($isunknown({fabric_eg_ready, fabric_eg_np_ready, port_eg_valid, port_in_ready, fabric_in_valid,
                    fabric_cpl_valid, cfg_req_ready, cfg_cpl_valid}) || (aux_reset_acted && $isunknown(aux_contained)))
      model.error($sformatf("unknown control output: fabric_eg_ready %b np_ready %b port_eg_valid %b port_in_ready %b fabric_in_valid %b fabric_cpl_valid %b cfg %b%b aux_contained %b",
                            fabric_eg_ready, fabric_eg_np_ready, port_eg_valid, port_in_ready, fabric_in_valid,
                            fabric_cpl_valid, cfg_req_ready, cfg_cpl_valid, aux_contained));
    if (!core_rst_n)
      model.core_reset();

    if (trace_ports != 0)
      for (int p = 0; p < 4; p++)
        if (trace_ports[p]) begin
          if (!fabric_eg_np_ready[p])
            $display("trace %0d port %0d mode %0d np_ready low, ready %b, %0d held", cycle, p, model.mode[p],
                     fabric_eg_ready[p], model.egress_held(p));
          if (fabric_eg_valid[p] && fabric_eg_ready[p])
            $display("trace %0d port %0d mode %0d fabric_eg  %014h", cycle, p, model.mode[p], fabric_eg_desc[p]);
          if (port_eg_valid[p] && port_eg_ready[p])
            $display("trace %0d port %0d mode %0d port_eg    %014h", cycle, p, model.mode[p], port_eg_desc[p]);
          if (port_in_valid[p] && port_in_ready[p])
            $display("trace %0d port %0d mode %0d port_in    %014h", cycle, p, model.mode[p], port_in_desc[p]);
          if (fabric_in_valid[p] && fabric_in_ready[p])
            $display("trace %0d port %0d mode %0d fabric_in  %014h", cycle, p, model.mode[p], fabric_in_desc[p]);
          if (fabric_cpl_valid[p] && fabric_cpl_ready[p])
            $display("trace %0d port %0d mode %0d fabric_cpl %032h", cycle, p, model.mode[p], fabric_cpl_hdr[p]);
          if (cfg_req_valid && cfg_req_ready && cfg_req_data[62:61] == p[1:0])
            $display("trace %0d port %0d mode %0d cfg_req    %016h", cycle, p, model.mode[p], cfg_req_data);
        end

    // a sender holds valid and data until the transfer; a cancelled egress descriptor may fall at a freeze
    if (!in_reset && rst_high_edges > 2) begin
      for (int p = 0; p < 4; p++) begin
        if (hold_port_eg[p] && (!port_eg_valid[p] || port_eg_desc[p] != held_port_eg[p]) && model.mode[p] == MODE_RUN)
          model.error($sformatf("port %0d: port%0d_eg_ changed before its transfer", p, p));
        if (hold_fabric_in[p] && (!fabric_in_valid[p] || fabric_in_desc[p] != held_fabric_in[p]))
          model.error($sformatf("port %0d: fabric%0d_in_ changed before its transfer", p, p));
        if (hold_fabric_cpl[p] && (!fabric_cpl_valid[p] || fabric_cpl_hdr[p] != held_fabric_cpl[p]))
          model.error($sformatf("port %0d: fabric%0d_cpl_ changed before its transfer", p, p));
      end
      if (hold_cfg_cpl && (!cfg_cpl_valid || cfg_cpl_data != held_cfg_cpl))
        model.error("cfg_cpl_ changed before its transfer");
    end
    for (int p = 0; p < 4; p++) begin
      hold_port_eg[p]    = port_eg_valid[p] && !port_eg_ready[p];
      held_port_eg[p]    = port_eg_desc[p];
      hold_fabric_in[p]  = fabric_in_valid[p] && !fabric_in_ready[p];
      held_fabric_in[p]  = fabric_in_desc[p];
      hold_fabric_cpl[p] = fabric_cpl_valid[p] && !fabric_cpl_ready[p];
      held_fabric_cpl[p] = fabric_cpl_hdr[p];
    end
    hold_cfg_cpl = cfg_cpl_valid && !cfg_cpl_ready;
    held_cfg_cpl = cfg_cpl_data;

    if (!in_reset) begin
      for (int p = 0; p < 4; p++) begin

        if (port_in_ready[p] !== in_ready_last[p])
          in_ready_changes[p].push_back(cycle);
        in_ready_last[p] = port_in_ready[p];

        // port ingress accepted
        if (port_in_valid[p] && port_in_ready[p])
          model.port_in_accept(p, port_in_desc[p]);

        // synthesized headers before real completions of the same edge
        if (fabric_cpl_valid[p] && fabric_cpl_ready[p]) begin
          model.fabric_cpl_header(p, fabric_cpl_hdr[p]);
          last_header_cycle[p] = cycle;
          headers_seen[p]++;
        end

        // ingress delivered to the fabric; latency counts edges from the portP_in_ transfer to the
        // first edge that samples the descriptor valid on fabricP_in_, whose ready is held high, and
        // only completions that a test lists as uncontended count toward the figure
        if (fabric_in_valid[p] && fabric_in_ready[p]) begin
          if (measure_latency && is_cpl(fabric_in_desc[p]))
            for (int i = 0; i < model.in_fifo[p].size(); i++)
              if (model.in_fifo[p][i].desc == fabric_in_desc[p]) begin
                int latency;
                latency = cycle - model.in_fifo[p][i].cycle;
                if (trace_ports[p])
                  $display("latency port %0d: %0d cycles", p, latency);
                if (latency_expect.exists(fabric_in_desc[p])) begin
                  latency_checked++;
                  if (latency > worst_latency)
                    worst_latency = latency;
                  if (latency != latency_expect[fabric_in_desc[p]])
                    model.error($sformatf("port %0d: completion %014h took %0d cycles, expected %0d", p,
                                          fabric_in_desc[p], latency, latency_expect[fabric_in_desc[p]]));
                  latency_expect.delete(fabric_in_desc[p]);
                end
                break;
              end
          if (watch_latency[p] < 0 && fabric_in_desc[p] == watch_desc[p])
            for (int i = 0; i < model.in_fifo[p].size(); i++)
              if (model.in_fifo[p][i].desc == fabric_in_desc[p]) begin
                watch_latency[p] = cycle - model.in_fifo[p][i].cycle;
                break;
              end
          model.fabric_in_deliver(p, fabric_in_desc[p]);
          if (record_rate)
            rate_stamps[2 * p + 1].push_back(cycle);
        end

        // egress accepted from the fabric
        if (fabric_eg_valid[p] && fabric_eg_ready[p]) begin
          model.fabric_eg_accept(p, fabric_eg_desc[p]);
        end

        // egress delivered to the port
        if (port_eg_valid[p] && port_eg_ready[p]) begin
          dpc_request r;
          logic [55:0] d;
          d = port_eg_desc[p];
          portside_eg_count[p]++;
          if (record_rate)
            rate_stamps[2 * p].push_back(cycle);
          if (is_np(d)) begin
            portside_np_count[p]++;
            if (!port_eg_np_ready[p]) begin
              np_after_fall[p]++;
              if (np_after_fall[p] > 2)
                model.error($sformatf("port %0d: NP number %0d sent while port%0d_eg_np_ready is low", p, np_after_fall[p], p));
            end
          end
          r = model.port_eg_deliver(p, d);
          if (r != null) begin
            case (dev_mode[p])
              0:       device_answer(p, r, rand_range(dev_delay_min, dev_delay_max));
              default: held[p].push_back(r);
            endcase
          end
          if (is_posted(d) && d[53:0] == DOORBELL && dev_mode[p] == 2)
            release_held(p, held[p].size());
        end
        if (port_eg_np_ready[p])
          np_after_fall[p] = 0;

        // advisory NP credit toward the fabric
        if (check_np_ready && model.mode[p] == MODE_RUN) begin
          int queued;
          queued = model.queued_requests(p);
          if (!fabric_eg_np_ready[p] && queued < 40 && model.egress_held(p) < 56)
            model.error($sformatf("port %0d: fabric%0d_eg_np_ready low with %0d NPs and %0d descriptors queued",
                                  p, p, queued, model.egress_held(p)));
          if (fabric_eg_valid[p] && is_np(fabric_eg_desc[p]) && !fabric_eg_ready[p])
            np_wait[p]++;
          else
            np_wait[p] = 0;
          if (np_wait[p] == 8)
            model.error($sformatf("port %0d: NP waits in the fabric%0d_eg_ link stage for 8 cycles", p, p));
        end

        if (model.mode[p] == MODE_CONTAINED && port_eg_valid[p])
          model.error($sformatf("port %0d: port%0d_eg_valid high while the slice is contained", p, p));

        if (idle_watch && (port_eg_valid[p] || fabric_in_valid[p] || fabric_cpl_valid[p]))
          model.error($sformatf("port %0d: output valid during the idle run", p));
      end

      // configuration request and completion
      if (cfg_req_valid && cfg_req_ready) begin
        logic [63:0] q;
        q = cfg_req_data;
        cfg_sent.push_back(q);
        cfg_accepted++;
        cfg_accept_cycle[cfg_accepted] = cycle;
        if (q[63] && q[48:39] == DW_CONTROL && q[51])
          control_write_cycle[q[62:61]] = cycle;
        if (q[63])
          model.cfg_write(int'(q[62:61]), int'(q[48:39]), q[52:49], q[31:0]);
      end
      if (cfg_cpl_valid && cfg_cpl_ready) begin
        if (cfg_sent.size() == 0)
          model.error($sformatf("configuration completion %016h without a request", cfg_cpl_data));
        else begin
          logic [63:0] q;
          q = cfg_sent.pop_front();
          if (cfg_cpl_data[63:56] != q[60:53] || cfg_cpl_data[55:53] != 3'b000 || cfg_cpl_data[52:32] != 0 ||
              (q[63] && cfg_cpl_data[31:0] != 0))
            model.error($sformatf("configuration completion %016h for request %016h", cfg_cpl_data, q));
        end
        cfg_completed++;
        cfg_rsp[cfg_completed] = cfg_cpl_data;
      end
    end

    // ------------------------------------------------------------------------
    // Drivers
    // ------------------------------------------------------------------------

    for (int p = 0; p < 4; p++) begin

      // fabric egress sender, honouring the NP credit for new NPs only
      if (fe_valid[p] && fabric_eg_ready[p] && !in_reset)
        fe_valid[p] = 1'b0;
      if (!fe_valid[p]) begin
        int pick;
        pick = -1;
        if (eg_txq[p].size() > 0 && eg_txq[p][0].not_before <= cycle) begin
          if (!is_np(eg_txq[p][0].desc) || fabric_eg_np_ready[p])
            pick = 0;
          else
            for (int i = 0; i < eg_txq[p].size(); i++)
              if (!is_np(eg_txq[p][i].desc)) begin
                if (eg_txq[p][i].not_before <= cycle)
                  pick = i;
                break;
              end
        end
        if (pick >= 0) begin
          fe_desc[p]  = eg_txq[p][pick].desc;
          fe_valid[p] = 1'b1;
          eg_txq[p].delete(pick);
        end else if (fab_fill[p] && eg_txq[p].size() == 0) begin
          int choice;
          choice = $urandom_range(99);
          fe_valid[p] = 1'b1;
          if (choice < fill_np_pct && fabric_eg_np_ready[p])
            fe_desc[p] = random_read(p);
          else if (choice < fill_np_pct + fill_cpl_pct)
            fe_desc[p] = make_fabric_cpl(p);
          else
            fe_desc[p] = make_posted(p);
        end
      end

      // device ingress sender
      if (pi_valid[p] && port_in_ready[p] && !in_reset)
        pi_valid[p] = 1'b0;
      if (!pi_valid[p]) begin
        if (in_txq[p].size() > 0 && in_txq[p][0].not_before <= cycle) begin
          pi_desc[p]  = in_txq[p][0].desc;
          pi_valid[p] = 1'b1;
          void'(in_txq[p].pop_front());
        end else if (dev_fill[p]) begin
          pi_valid[p] = 1'b1;
          pi_desc[p]  = ($urandom_range(3) == 0) ? device_request(p) : make_posted(p);
        end
      end

      fabric_eg_valid[p]  <= fe_valid[p];
      fabric_eg_desc[p]   <= fe_desc[p];
      port_in_valid[p]    <= pi_valid[p];
      port_in_desc[p]     <= pi_desc[p];
      port_eg_ready[p]    <= sink_ready(port_eg_ready_mode[p]);
      port_eg_np_ready[p] <= !port_np_low[p];
      fabric_in_ready[p]  <= sink_ready(fabric_in_ready_mode[p]);
      fabric_cpl_ready[p] <= sink_ready(fabric_cpl_ready_mode[p]);
    end

    // configuration sender
    if (cq_valid && cfg_req_ready && !in_reset)
      cq_valid = 1'b0;
    if (!cq_valid && cfg_txq.size() > 0) begin
      cq_data  = cfg_txq.pop_front();
      cq_valid = 1'b1;
    end
    cfg_cpl_ready <= sink_ready(cfg_cpl_ready_mode);
    cfg_req_valid <= cq_valid;
    cfg_req_data  <= cq_data;
  end

  // --------------------------------------------------------------------------
  // Configuration access
  // --------------------------------------------------------------------------

  task automatic cfg_access(input bit write, input int p, input int dword, input bit [3:0] enables,
                            input bit [31:0] data, output bit [31:0] rdata);
    logic [63:0] q;
    int index;
    int start;
    q          = '0;
    q[63]      = write;
    q[62:61]   = p[1:0];
    q[60:53]   = cfg_tag;
    q[52:49]   = enables;
    q[48:39]   = dword[9:0];
    q[31:0]    = data;
    cfg_tag++;
    cfg_requested++;
    index = cfg_requested;
    cfg_txq.push_back(q);
    start = cycle;
    while (cfg_completed < index) begin
      @(posedge core_clk);
      if (cycle - start > 2000) begin
        model.error($sformatf("configuration request %016h never completed", q));
        rdata = '0;
        return;
      end
    end
    rdata = cfg_rsp[index][31:0];
  endtask

  task automatic cfg_read(input int p, input int dword, output bit [31:0] data);
    cfg_access(0, p, dword, 4'hF, 0, data);
  endtask

  task automatic cfg_write(input int p, input int dword, input bit [3:0] enables, input bit [31:0] data);
    bit [31:0] unused;
    cfg_access(1, p, dword, enables, data, unused);
  endtask

  task automatic expect_reg(input int p, input int dword, input bit [31:0] mask, input bit [31:0] value, input string what);
    bit [31:0] data;
    cfg_read(p, dword, data);
    if ((data & mask) != (value & mask))
      model.error($sformatf("port %0d %s: register dword %03h reads %08h, expected %08h under mask %08h",
                            p, what, dword, data, value, mask));
  endtask

  // A request queued without waiting, and the wait for its completion
  function automatic int cfg_queue(bit write, int p, int dword, bit [3:0] enables, bit [31:0] data);
    logic [63:0] q;
    q        = '0;
    q[63]    = write;
    q[62:61] = p[1:0];
    q[60:53] = cfg_tag;
    q[52:49] = enables;
    q[48:39] = dword[9:0];
    q[31:0]  = data;
    cfg_tag++;
    cfg_requested++;
    cfg_txq.push_back(q);
    return cfg_requested;
  endfunction

  task automatic cfg_wait(input int index, output bit [31:0] rdata);
    int start = cycle;
    while (cfg_completed < index) begin
      @(posedge core_clk);
      if (cycle - start > 2000) begin
        model.error($sformatf("configuration request number %0d never completed", index));
        rdata = '0;
        return;
      end
    end
    rdata = cfg_rsp[index][31:0];
  endtask

  // Trigger Enable 01 on every port, as firmware writes it after a core reset
  function automatic int queue_enables();
    int index = 0;
    for (int i = 0; i < 4; i++)
      index = cfg_queue(1, (enable_first + i) % 4, DW_CONTROL, 4'b0100, 32'h0001_0000);
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus tasks
  // --------------------------------------------------------------------------

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic aux_drive_link(input int p, input bit value);
    @(posedge aux_clk);
    aux_link_up[p] <= value;
  endtask

  task automatic aux_drive_err(input int p, input bit value);
    @(posedge aux_clk);
    aux_err_trigger[p] <= value;
  endtask

  task automatic settle_after(input int p, input int delay);
    int epoch = model.epoch[p];
    fork
      begin
        wait_cycles(delay);
        if (model.mode[p] == MODE_TRANSITION && model.epoch[p] == epoch)
          model.settle_containment(p);
      end
    join_none
  endtask

  task automatic trigger_software(input int p);
    bit [31:0] control;
    control = model.reg_value(p, DW_CONTROL) | 32'h0040_0000;
    cfg_write(p, DW_CONTROL, 4'b0100, control);
    settle_after(p, FREEZE_BOUND);
  endtask

  task automatic trigger_error(input int p);
    model.begin_containment(p);
    aux_drive_err(p, 1'b1);
    settle_after(p, FREEZE_BOUND);
    aux_drive_err(p, 1'b0);
  endtask

  task automatic trigger_link_down(input int p);
    model.begin_containment(p);
    aux_drive_link(p, 1'b0);
    settle_after(p, FREEZE_BOUND);
  endtask

  // Every open request of the ports answered, or an error
  task automatic wait_answered(input bit [3:0] ports, input int limit, input string what);
    int start = cycle;
    forever begin
      int open = 0;
      for (int p = 0; p < 4; p++)
        if (ports[p])
          open += model.open_requests(p);
      if (open == 0)
        break;
      if (cycle - start > limit) begin
        for (int p = 0; p < 4; p++)
          if (ports[p] && model.open_requests(p) > 0)
            model.error($sformatf("port %0d %s: %0d requests still open after %0d cycles", p, what,
                                  model.open_requests(p), limit));
        break;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_sent(input int p, input int count, input int limit, input string what);
    int start = cycle;
    while (held[p].size() < count) begin
      if (cycle - start > limit) begin
        model.error($sformatf("port %0d %s: only %0d of %0d requests reached the port", p, what, held[p].size(), count));
        break;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_senders_empty(input bit [3:0] ports, input int limit);
    int start = cycle;
    forever begin
      bit busy = 0;
      for (int p = 0; p < 4; p++)
        if (ports[p] && (eg_txq[p].size() > 0 || in_txq[p].size() > 0 || fe_valid[p] || pi_valid[p]))
          busy = 1;
      if (!busy)
        break;
      if (cycle - start > limit) begin
        model.error($sformatf("senders of ports %b still busy after %0d cycles", ports, limit));
        break;
      end
      @(posedge core_clk);
    end
  endtask

  // Flush over and Trigger Status set
  task automatic wait_flush_done(input int p, input int limit);
    bit [31:0] data;
    int start = cycle;
    wait_cycles(30);
    forever begin
      cfg_read(p, DW_PORT, data);
      if (!data[16])
        break;
      if (cycle - start > limit) begin
        model.error($sformatf("port %0d: Flush Busy still set after %0d cycles", p, limit));
        break;
      end
      wait_cycles(8);
    end
    expect_reg(p, DW_STATUS, 32'h1, 32'h1, "after the flush");
    if (model.mode[p] == MODE_TRANSITION)
      model.settle_containment(p);
    if (check_aux_contained) begin
      repeat (4) @(posedge aux_clk);
      if (!aux_contained[p])
        model.error($sformatf("port %0d: aux_contained low with Trigger Status set", p));
    end
  endtask

  // Clear Trigger Status, repeating while it is ignored, then settle the new state
  task automatic release_port(input int p, input bit link_up);
    bit [31:0] data;
    int tries = 0;
    model.begin_release(p);
    forever begin
      cfg_write(p, DW_STATUS, 4'b0001, 32'h1);
      cfg_read(p, DW_STATUS, data);
      if (!data[0])
        break;
      tries++;
      if (tries > 50) begin
        model.error($sformatf("port %0d: Trigger Status clear ignored 50 times", p));
        return;
      end
      wait_cycles(20);
    end
    wait_cycles(SETTLE_CYCLES);
    if (check_aux_contained && aux_contained[p])
      model.error($sformatf("port %0d: aux_contained high after the release", p));
    if (link_up) begin
      expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0002_0000, "released with link up");
      model.settle_run(p);
    end else begin
      expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0004_0000, "released with link down");
      expect_reg(p, DW_STATUS, 32'h1, 32'h0, "released with link down");
      model.settle_containment(p);
    end
  endtask

  task automatic link_up_port(input int p);
    aux_drive_link(p, 1'b1);
    wait_cycles(SETTLE_CYCLES);
    expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0002_0000, "link up");
    model.settle_run(p);
  endtask

  // Number of the first core_clk rising edge after a time, or -1 for a time
  // that falls on an edge
  function automatic int core_edge_after(realtime at);
    longint at_ps   = longint'(at * 1000.0);
    longint half_ps = longint'(period_ns * 500.0);
    if (at_ps < half_ps)
      return 0;
    if ((at_ps - half_ps) % (2 * half_ps) == 0)
      return -1;
    return int'((at_ps - half_ps) / (2 * half_ps)) + 1;
  endfunction

  // Every ready output is low in the three cycles after the release and
  // high from the fourth core_clk edge, so that edge five can take a transfer
  task automatic check_core_release();
    for (int count = 1; count <= CORE_READY_EDGE; count++) begin
      bit [12:0] readies;
      @(posedge core_clk);
      @(negedge core_clk);
      readies = {cfg_req_ready, fabric_eg_ready, fabric_eg_np_ready, port_in_ready};
      if (readies !== ((count == CORE_READY_EDGE) ? 13'h1FFF : 13'h0))
        model.error($sformatf("ready outputs %013b after edge %0d of the core reset release, expected %0d", readies,
                              count, count == CORE_READY_EDGE));
    end
  endtask

  task automatic core_reset_pulse(input int length);
    int index = 0;
    bit [31:0] unused;
    #(period_ns * ($urandom_range(90) + 5) / 100.0);
    core_rst_n = 1'b0;
    wait_cycles(length);
    #(period_ns * ($urandom_range(90) + 5) / 100.0);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    if (reset_enables)
      index = queue_enables();
    check_core_release();
    if (reset_enables)
      cfg_wait(index, unused);
  endtask

  task automatic aux_reset_assert(input int length);
    #($urandom_range(900) / 100.0 + 0.05);
    aux_rst_n = 1'b0;
    repeat (length) @(posedge aux_clk);
    #($urandom_range(900) / 100.0 + 0.05);
    aux_rst_n = 1'b1;
  endtask

  // aux_contained stays low until the aux_clk edge AUX_STATUS_EDGE after the release
  task automatic check_aux_release();
    for (int count = 1; count < AUX_STATUS_EDGE; count++) begin
      @(posedge aux_clk);
      #1;
      if (aux_contained !== 4'h0)
        model.error($sformatf("aux_contained %b after edge %0d of the aux reset release", aux_contained, count));
    end
  endtask

  task automatic aux_reset_pulse(input int length);
    aux_reset_assert(length);
    check_aux_release();
  endtask

  // Reset, links up, every port seen in RUN
  task automatic bring_up(input bit [3:0] links, input bit enable = 1'b1);
    aux_link_up     = '0;
    aux_err_trigger = '0;
    core_rst_n      = 1'b0;
    aux_rst_n       = 1'b0;
    repeat (6) @(posedge aux_clk);
    #1.3 aux_rst_n = 1'b1;
    wait_cycles(4);
    #(period_ns * 0.3) core_rst_n = 1'b1;
    wait_cycles(4);
    if (enable)
      for (int p = 0; p < 4; p++) begin
        expect_reg(p, DW_CONTROL, 32'hFFFF_FFFF, 32'h0000_0080, "reset value");
        cfg_write(p, DW_CONTROL, 4'b0100, 32'h0001_0000);
      end
    for (int p = 0; p < 4; p++)
      if (links[p])
        aux_drive_link(p, 1'b1);
    wait_cycles(SETTLE_CYCLES);
    for (int p = 0; p < 4; p++)
      if (links[p]) begin
        expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0002_0000, "after bring-up");
        model.settle_run(p);
      end else
        model.settle_containment(p);
  endtask

  task automatic quiet_all(input int limit);
    for (int p = 0; p < 4; p++) begin
      fab_fill[p] = 0;
      dev_fill[p] = 0;
    end
    wait_senders_empty(4'hF, limit);
    wait_answered(4'hF, limit, "at the end");
    wait_cycles(100);
  endtask

  // A posted descriptor sent behind any dropped completions lets the model
  // account for them before the counter is read
  task automatic check_unexpected(input int p);
    bit [31:0] data;
    in_txq[p].push_back('{make_posted(p), 0});
    wait_senders_empty(4'(1 << p), 500);
    wait_cycles(40);
    cfg_read(p, DW_COUNTERS, data);
    if (int'(data[15:0]) < model.unexpected_min[p] || int'(data[15:0]) > model.unexpected_max[p])
      model.error($sformatf("port %0d: Unexpected Completions %0d, expected %0d to %0d", p, data[15:0],
                            model.unexpected_min[p], model.unexpected_max[p]));
  endtask

  // Corrected ECC Errors stays 0 on ports that were given no upset
  task automatic check_no_corrected(input bit [3:0] ports, input string what);
    bit [31:0] data;
    for (int p = 0; p < 4; p++)
      if (ports[p]) begin
        cfg_read(p, DW_COUNTERS, data);
        if (data[31:16] != 0)
          model.error($sformatf("port %0d %s: %0d corrected ECC errors without an injected upset", p, what,
                                data[31:16]));
      end
  endtask

  // Fault injection through the RAM model. A RAM clock may run only on access, so the slice is
  // given traffic until the flip is taken: ingress posted (0), egress posted (1) or a completion
  // for an unused key that reads both way RAMs (2).
  task automatic inject(input int p, input string ram, input int word, input bit [63:0] mask, input int poke);
    int start;

    // one injection at a time, since ports may inject in parallel
    while (dpc_fault_pkg::inject)
      @(posedge core_clk);
    start = cycle;
    dpc_fault_pkg::target    = $sformatf("g_port[%0d].u_port.%s", p, ram);
    dpc_fault_pkg::address   = word[6:0];
    dpc_fault_pkg::flip_mask = mask;
    dpc_fault_pkg::inject    = 1'b1;
    while (dpc_fault_pkg::inject) begin
      if ((cycle - start) % 6 == 0)
        case (poke)
          0:       in_txq[p].push_back('{make_posted(p), 0});
          1:       eg_txq[p].push_back('{make_posted(p), 0});
          default: in_txq[p].push_back('{make_cpl(0, key_for_set(POKE_SET, 19'h7_7777), 0, 4, 1), 0});
        endcase
      @(posedge core_clk);
      if (cycle - start > 400) begin
        model.error($sformatf("fault injection into %s word %0d was not taken", dpc_fault_pkg::target, word));
        dpc_fault_pkg::inject = 1'b0;
        break;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  // Sustained mixed traffic on every port and both directions
  task automatic test_workload();
    int window_start;
    int window_end;
    int figure = 1 << 30;
    bring_up(4'hF);
    fill_np_pct   = 30;
    fill_cpl_pct  = 30;
    dev_delay_min = 4;
    dev_delay_max = 24;
    dev_split_pct = 50;
    dev_ur_pct    = 3;
    for (int p = 0; p < 4; p++)
      dev_fill[p] = 1;
    wait_cycles(offset);
    for (int p = 0; p < 4; p++)
      fab_fill[p] = 1;
    rate_start  = cycle;
    record_rate = 1;
    check_np_ready = 1;
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    wait_cycles(4400);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    record_rate = 0;
    check_np_ready = 0;

    // The figure is the fewest descriptors that any one (port, direction) stream delivered in any
    // 1000 consecutive steady-state cycles, so 500 means one descriptor every two cycles.
    window_start = rate_start + 300;
    window_end   = rate_start + 4300;
    for (int s = 0; s < 8; s++) begin
      int count [] = new[window_end - window_start];
      int sum = 0;
      foreach (count[i])
        count[i] = 0;
      for (int i = 0; i < rate_stamps[s].size(); i++)
        if (rate_stamps[s][i] >= window_start && rate_stamps[s][i] < window_end)
          count[rate_stamps[s][i] - window_start]++;
      for (int i = 0; i < 1000; i++)
        sum += count[i];
      if (sum < figure)
        figure = sum;
      for (int i = 1000; i < count.size(); i++) begin
        sum += count[i] - count[i - 1000];
        if (sum < figure)
          figure = sum;
      end
      $display("stream port %0d %s: %0d descriptors in %0d cycles", s / 2, (s % 2) ? "ingress" : "egress",
               rate_stamps[s].size(), 4400);
    end
    $display("FIGURE desc_per_kcycle %0d", figure);
    quiet_all(4000);
    for (int p = 0; p < 4; p++)
      check_unexpected(p);
  endtask

  // Links up and nothing else
  task automatic test_idle();
    bring_up(4'hF);
    for (int p = 0; p < 4; p++) begin
      expect_reg(p, DW_STATUS, 32'hFFFF_FFFF, 32'h0, "idle");
      expect_reg(p, DW_COUNTERS, 32'hFFFF_FFFF, 32'h0, "idle");
    end
    wait_cycles(50);
    idle_watch = 1;
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    wait_cycles(4000);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    idle_watch = 0;
  endtask

  // Containment against partial and last completions in flight
  // Variant 4 puts one read in each of 32 consecutive sets and holds their partial and last
  // completions in the ingress queue in set order; released just after the trigger, they meet the
  // walk at a distance that steps through every small value across those sets.
  task automatic race_port(input int p, input int rounds);
    for (int round = 0; round < rounds; round++) begin
      dpc_request reqs [$];
      int variant = (round + p) % 5;
      int count = (variant == 4) ? 32 : 12;
      int base = $urandom_range(95);
      int delay;
      dev_mode[p] = 1;
      held[p].delete();
      for (int i = 0; i < count; i++) begin
        int set = (variant == 4) ? base + i : (i * 11 + round * 37 + p * 5) % 128;
        int key = key_for_set(set, (p << 12) | (round << 6) | i | 19'h40000);
        eg_txq[p].push_back('{make_np(0, key, $urandom_range(7), $urandom_range(7), $urandom_range(127),
                                      rand_range(130, 500)), 0});
      end
      wait_sent(p, count, 2000, "race");
      for (int i = 0; i < held[p].size(); i++)
        reqs.push_back(held[p][i]);
      held[p].delete();
      if (variant == 1 || variant == 3 || variant == 4)
        fabric_in_ready_mode[p] = 1;
      fabric_cpl_ready_mode[p] = (variant == 3) ? 3 : 0;
      if (variant == 4)
        foreach (reqs[i]) begin
          int bytes = np_bytes(reqs[i].desc);
          int lower = int'(reqs[i].desc[19:13]);
          int total = ((lower & 3) + bytes + 3) / 4;
          int first = rand_range(1, total - 1);
          int delivered = 4 * first - (lower & 3);
          in_txq[p].push_back('{make_cpl(0, reqs[i].key, lower, bytes, first), cycle});
          in_txq[p].push_back('{make_cpl(0, reqs[i].key, (lower + delivered) % 128, bytes - delivered, total - first), cycle});
        end
      else
        for (int i = 0; i + 2 < count; i += 3)
          device_answer_interleaved(p, reqs[i], reqs[i + 1], reqs[i + 2], cycle);
      delay = rand_range(0, 40);
      if (variant == 1 || variant == 3)
        delay = rand_range(20, 60);
      if (variant == 4)
        delay = 150;
      wait_cycles(delay);
      if (variant == 2)
        trigger_error(p);
      else
        trigger_software(p);
      if (variant == 1 || variant == 3) begin
        wait_cycles(rand_range(0, 160));
        fabric_in_ready_mode[p] = 0;
      end
      if (variant == 4) begin
        wait_cycles(rand_range(0, 40));
        fabric_in_ready_mode[p] = 0;
      end
      wait_answered(4'(1 << p), 4000, "race");
      wait_senders_empty(4'(1 << p), 2000);
      wait_flush_done(p, 2000);
      expect_reg(p, DW_STATUS, 32'h67, (variant == 2) ? 32'h05 : 32'h27, "trigger reason");
      wait_cycles(40);
      release_port(p, 1);
    end
  endtask

  // Mixed traffic with random back-pressure, then a random trigger, flush and release
  task automatic stress_port(input int p, input int rounds);
    for (int round = 0; round < rounds; round++) begin
      int kind = $urandom_range(2);
      dev_mode[p]              = 0;
      port_eg_ready_mode[p]    = $urandom_range(3) == 1 ? 0 : $urandom_range(3);
      fabric_in_ready_mode[p]  = $urandom_range(1) ? 0 : 3;
      fabric_cpl_ready_mode[p] = $urandom_range(1) ? 0 : 2;
      if (port_eg_ready_mode[p] == 1)
        port_eg_ready_mode[p] = 3;
      fab_fill[p] = 1;
      dev_fill[p] = 1;
      wait_cycles(rand_range(100, 500));
      case (kind)
        0:       trigger_software(p);
        1:       trigger_error(p);
        default: trigger_link_down(p);
      endcase
      wait_cycles(rand_range(0, 100));
      fab_fill[p] = 0;
      dev_fill[p] = 0;
      wait_senders_empty(4'(1 << p), 3000);
      wait_answered(4'(1 << p), 3000, "stress");
      wait_flush_done(p, 2000);
      port_eg_ready_mode[p]    = 0;
      fabric_in_ready_mode[p]  = 0;
      fabric_cpl_ready_mode[p] = 0;
      if (kind == 2) begin
        release_port(p, 0);
        link_up_port(p);
      end else
        release_port(p, 1);
    end
  endtask

  // A last completion against the walk step on its own entry, in a way (port 0)
  // or in the CAM (port 1). Twelve posted writes ahead of the completion keep
  // it in the ingress queue while fabricP_in_ready is low, and the ready rises
  // a swept number of cycles after the software trigger, so each step issues
  // the completion one cycle later against the same walk. While the
  // completion issues first it retires the entry and the walk finds nothing.
  // Six such steps just before the first walk win put the walk step 1 to 5
  // cycles behind the completion, at a slot the completion may take from it.
  task automatic walk_race_sweep(input int p, input bit in_cam, input int first, input int last);
    int set = 20 + p;
    int fills = in_cam ? 2 : 0;
    int first_walk_win = -1;
    int completion_wins = 0;
    bit wins [$];
    string pattern = "";
    for (int delta = first; delta <= last; delta++) begin
      logic [55:0] list [$];
      dpc_request r;
      dev_mode[p] = 1;
      held[p].delete();
      for (int i = 0; i < fills; i++)
        eg_txq[p].push_back('{make_read(p, key_for_set(set, 19'h6_0000 + 4 * (delta - first) + i), 64), 0});
      eg_txq[p].push_back('{make_read(p, key_for_set(set, 19'h6_8000 + (p << 10) + delta - first), 64), 0});
      wait_sent(p, fills + 1, 300, "walk race");
      r = held[p].pop_back();
      build_completions(r, 0, 0, list);
      fabric_in_ready_mode[p] = 1;
      for (int i = 0; i < 12; i++)
        in_txq[p].push_back('{make_posted(p), 0});
      in_txq[p].push_back('{list[0], 0});
      wait_cycles(60);
      trigger_software(p);
      wait_cycles(delta);
      fabric_in_ready_mode[p] = 0;
      wait_answered(4'(1 << p), 2000, "walk race");
      wait_flush_done(p, 1000);
      wins.push_back(r.synthesized);
      held[p].delete();
      release_port(p, 1);
    end

    foreach (wins[i]) begin
      pattern = {pattern, wins[i] ? "W" : "c"};
      if (wins[i] && first_walk_win < 0)
        first_walk_win = i;
    end
    for (int i = first_walk_win - 1; i >= 0 && !wins[i]; i--)
      completion_wins++;
    $display("walk race port %0d %s: %s, walk first from step %0d of %0d, %0d completion wins before it",
             p, in_cam ? "CAM" : "way", pattern, first_walk_win, wins.size(), completion_wins);
    if (first_walk_win < 0 || completion_wins < 6)
      model.error($sformatf("port %0d: walk race sweep %0d to %0d did not bracket the %s walk step (first walk win %0d, %0d completion wins before it)",
                            p, first, last, in_cam ? "CAM" : "way", first_walk_win, completion_wins));
  endtask

  // Partial updates of a way 0, a way 1 and a CAM entry of one set, pushed
  // out of the landed-update buffers by three later writes to each, so the
  // walk after an idle gap reads the updated words back from the RAM and CAM
  task automatic readback_port(input int p);
    int set = READBACK_SET;
    dpc_request entries [$];
    dev_mode[p] = 1;
    held[p].delete();
    for (int i = 0; i < 3; i++)
      eg_txq[p].push_back('{make_np(0, key_for_set(set, 19'h2_8000 + (p << 8) + i), 5, 3, 0, 512), 0});
    wait_sent(p, 3, 500, "readback");
    for (int i = 0; i < 3; i++)
      entries.push_back(held[p][i]);
    foreach (entries[i])
      in_txq[p].push_back('{make_cpl(0, entries[i].key, 0, 512, 4 + i), 0});
    wait_cycles(60);
    for (int i = 0; i < 6; i++)
      eg_txq[p].push_back('{make_read(p, key_for_set(set + 1 + i % 3, 19'h2_9000 + (p << 8) + i), 64), 0});
    for (int i = 0; i < 3; i++)
      eg_txq[p].push_back('{make_read(p, key_for_set(set, 19'h2_a000 + (p << 8) + i), 64), 0});
    wait_sent(p, 12, 800, "readback");
    foreach (entries[i])
      if (entries[i].remaining == 512)
        model.error($sformatf("port %0d: readback entry %07h took no partial completion", p, entries[i].key));
    wait_cycles(100);
    trigger_software(p);
    wait_answered(4'(1 << p), 2000, "readback walk");
    wait_flush_done(p, 1000);
    release_port(p, 1);
    held[p].delete();
    dev_mode[p] = 0;
  endtask

  // Every register file clock edge of the run must fall on a rising edge of
  // core_clk, which a write or read gate clocked on the wrong phase breaks
  task automatic clock_watch_start();
    dpc_fault_pkg::core_half_ps     = longint'(period_ns * 500.0);
    dpc_fault_pkg::watch_edges      = 0;
    dpc_fault_pkg::watch_misaligned = 0;
    dpc_fault_pkg::target           = dpc_fault_pkg::WATCH_TARGET;
    dpc_fault_pkg::inject           = 1'b1;
  endtask

  task automatic clock_watch_stop();
    dpc_fault_pkg::inject = 1'b0;
    dpc_fault_pkg::target = "";
    $display("clock watch: %0d register file clock edges", dpc_fault_pkg::watch_edges);
    if (dpc_fault_pkg::watch_edges == 0)
      model.error("clock watch saw no register file clock edge");
    if (dpc_fault_pkg::watch_misaligned != 0)
      model.error($sformatf("%0d register file clock edges off the rising edge of core_clk, the first %s",
                            dpc_fault_pkg::watch_misaligned, dpc_fault_pkg::watch_first));
  endtask

  task automatic test_race();
    int sweep_first [2];
    int sweep_last  [2];
    bring_up(4'hF);
    clock_watch_start();
    for (int p = 0; p < 4; p++)
      fabric_cpl_ready_mode[p] = 0;
    fork
      race_port(0, 15);
      race_port(1, 15);
      race_port(2, 15);
      race_port(3, 15);
    join
    if (!$value$plusargs("way_sweep=%d", sweep_first[0]))
      sweep_first[0] = WAY_SWEEP_FIRST;
    if (!$value$plusargs("cam_sweep=%d", sweep_first[1]))
      sweep_first[1] = CAM_SWEEP_FIRST;
    if (!$value$plusargs("sweep_length=%d", sweep_last[0]))
      sweep_last[0] = SWEEP_LENGTH;
    sweep_last[1] = sweep_first[1] + sweep_last[0] - 1;
    sweep_last[0] = sweep_first[0] + sweep_last[0] - 1;
    fork
      walk_race_sweep(0, 0, sweep_first[0], sweep_last[0]);
      walk_race_sweep(1, 1, sweep_first[1], sweep_last[1]);
    join
    fork
      readback_port(0);
      readback_port(1);
      readback_port(2);
      readback_port(3);
    join
    fill_np_pct   = 30;
    fill_cpl_pct  = 20;
    dev_delay_min = 2;
    dev_delay_max = 40;
    dev_split_pct = 50;
    dev_ur_pct    = 5;
    fork
      stress_port(0, 6);
      stress_port(1, 6);
      stress_port(2, 6);
      stress_port(3, 6);
    join
    quiet_all(2000);
    clock_watch_stop();
    for (int p = 0; p < 4; p++)
      check_unexpected(p);
  endtask

  // Every way entry and CAM entry of every port in use, then link-down
  task automatic test_drain();
    int seen_cycle;
    int worst = 0;
    bring_up(4'hF);
    for (int p = 0; p < 4; p++) begin
      int keys [$];
      dev_mode[p] = 1;
      for (int s = 0; s < 128; s++) begin
        keys.push_back(key_for_set(s, (p << 14) | (s << 2) | 0));
        keys.push_back(key_for_set(s, (p << 14) | (s << 2) | 1));
        if (s < CAM_ENTRIES)
          keys.push_back(key_for_set(s, (p << 14) | (s << 2) | 2));
      end
      keys.shuffle();
      foreach (keys[i])
        eg_txq[p].push_back('{make_np($urandom_range(3), keys[i], $urandom_range(7), $urandom_range(7),
                                      $urandom_range(127), rand_range(1, 4096)), 0});
    end
    for (int p = 0; p < 4; p++)
      wait_sent(p, 256 + CAM_ENTRIES, 6000, "tracker fill");
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < held[p].size(); i++)
        drain_order[p].push_back(held[p][i].key);
    wait_cycles(300);

    // Trigger seen in the core domain: the aux edge that samples the fall, plus the two synchronizer stages
    @(posedge aux_clk);
    for (int p = 0; p < 4; p++)
      model.begin_containment(p);
    aux_link_up <= 4'h0;
    @(posedge aux_clk);
    wait_cycles(2);
    seen_cycle = cycle;
    for (int p = 0; p < 4; p++)
      settle_after(p, FREEZE_BOUND);
    wait_answered(4'hF, 3000, "drain");
    for (int p = 0; p < 4; p++) begin
      if (headers_seen[p] != 256 + CAM_ENTRIES)
        model.error($sformatf("port %0d: %0d synthesized completions for %0d entries", p, headers_seen[p], 256 + CAM_ENTRIES));
      if (last_header_cycle[p] - seen_cycle > worst)
        worst = last_header_cycle[p] - seen_cycle;
    end
    $display("FIGURE drain_cycles %0d", worst);
    for (int p = 0; p < 4; p++)
      check_walk_order(p);
    for (int p = 0; p < 4; p++) begin
      wait_flush_done(p, 500);
      expect_reg(p, DW_STATUS, 32'h67, 32'h01, "link-down reason");
      release_port(p, 0);
      link_up_port(p);
      dev_mode[p] = 0;
    end
    dev_delay_min = 2;
    dev_delay_max = 10;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 20; i++)
        eg_txq[p].push_back('{random_read(p), 0});
    quiet_all(3000);
    queued_before_walk();
    quiet_all(3000);
  endtask

  // Answers to queued NPs before the walk. Each port holds reads at the
  // device in low sets, withholds NP credit, queues more reads behind it and
  // is triggered. Reads that arrive after the credit fell are never selected,
  // so every one of them is answered from its descriptor ahead of the walk.
  task automatic queued_before_walk();
    int walked = 6;
    int queued = 8;
    for (int p = 0; p < 4; p++) begin
      dev_mode[p] = 1;
      held[p].delete();
      for (int i = 0; i < walked; i++)
        eg_txq[p].push_back('{make_read(p, key_for_set(i, (p << 14) | 14'h2000 | i), 64), 0});
    end
    for (int p = 0; p < 4; p++)
      wait_sent(p, walked, 500, "reads ahead of the credit fall");
    for (int p = 0; p < 4; p++)
      port_np_low[p] = 1;
    wait_cycles(8);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < queued; i++)
        eg_txq[p].push_back('{make_read(p, key_for_set(64 + i, (p << 14) | 14'h2100 | i), 64), 0});
    wait_senders_empty(4'hF, 500);
    wait_cycles(20);
    for (int p = 0; p < 4; p++) begin
      model.header_keys[p].delete();
      model.header_queued[p].delete();
      trigger_software(p);
    end
    wait_answered(4'hF, 2000, "queued before the walk");
    for (int p = 0; p < 4; p++) begin
      int walk_seen = 0;
      int late = 0;
      for (int i = 0; i < model.header_queued[p].size(); i++)
        if (!model.header_queued[p][i])
          walk_seen++;
        else if (walk_seen > 0)
          late++;
      if (model.header_queued[p].size() != walked + queued || walk_seen != walked || late > 0)
        model.error($sformatf("port %0d: %0d headers, %0d from the walk, %0d queued NPs answered after a walk header",
                              p, model.header_queued[p].size(), walk_seen, late));
    end
    for (int p = 0; p < 4; p++) begin
      wait_flush_done(p, 500);
      release_port(p, 1);
      port_np_low[p] = 0;
      dev_mode[p]    = 0;
      held[p].delete();
    end
  endtask

  // Walk headers in set order, then the CAM entries: the third request delivered to a set is the CAM one
  function automatic void check_walk_order(int p);
    int delivered [int];
    bit in_cam [int];
    int last_set = -1;
    int way_headers = 0;
    for (int i = 0; i < drain_order[p].size(); i++) begin
      int set = key_set(drain_order[p][i]);
      if (!delivered.exists(set))
        delivered[set] = 0;
      delivered[set]++;
      in_cam[drain_order[p][i]] = (delivered[set] > 2);
    end
    for (int i = 0; i < model.header_keys[p].size(); i++) begin
      int key = model.header_keys[p][i];
      if (!in_cam.exists(key))
        continue;
      if (in_cam[key]) begin
        if (way_headers < 256)
          model.error($sformatf("port %0d: CAM entry %07h answered after only %0d way entries", p, key, way_headers));
      end else begin
        way_headers++;
        if (key_set(key) < last_set)
          model.error($sformatf("port %0d: walk answered set %0d after set %0d", p, key_set(key), last_set));
        last_set = key_set(key);
      end
    end
  endfunction

  // Uncontended completions at clock-gated slices, one in flight at a time,
  // then pairs in which the second finds the slice clock running
  task automatic latency_port(input int p);
    for (int i = 0; i < 8; i++) begin
      logic [55:0] list [$];
      held[p].delete();
      eg_txq[p].push_back('{make_read(p, next_key(p), rand_range(64, 256)), 0});
      wait_sent(p, 1, 500, "latency");
      build_completions(held[p].pop_front(), (i < 4) ? 0 : 100, 0, list);
      foreach (list[j]) begin
        wait_cycles((i % 2) ? 12 : 300);
        latency_expect[list[j]] = LATENCY_GATED;
        in_txq[p].push_back('{list[j], 0});
        wait_cycles(30);
      end
      wait_answered(4'(1 << p), 500, "latency");
    end

    for (int gap = RUNNING_GAP_FIRST; gap <= RUNNING_GAP_LAST; gap++) begin
      logic [55:0] list [$];
      int start;
      held[p].delete();
      eg_txq[p].push_back('{make_read(p, next_key(p), 256), 0});
      wait_sent(p, 1, 500, "latency");
      build_completions(held[p].pop_front(), 100, 0, list);
      wait_cycles(60);
      start = cycle;
      latency_expect[list[0]] = LATENCY_GATED;
      latency_expect[list[1]] = LATENCY_RUNNING;
      in_txq[p].push_back('{list[0], start + 2});
      in_txq[p].push_back('{list[1], start + 2 + gap});
      wait_cycles(60);
      for (int j = 2; j < list.size(); j++)
        in_txq[p].push_back('{list[j], 0});
      wait_answered(4'(1 << p), 500, "latency");
    end
  endtask

  // A completion for CAM entry c meets the pick of a read to set c, whose
  // number is the entry's. Set 40 fills both ways and every CAM entry, in
  // entry order. The port's NP credit holds the read in the queue and returns
  // a swept number of cycles after the completion is offered, so the pick
  // moves one cycle per step. The egress side may take one write and one
  // read slot of the queue RAM from the completion, and nothing else delays it.
  task automatic latency_beside_pick(input int p);
    dpc_request targets [$];
    string pattern = "";
    held[p].delete();
    for (int i = 0; i < 2 + CAM_ENTRIES; i++)
      eg_txq[p].push_back('{make_np(0, key_for_set(40, 19'h4_4000 + (p << 8) + i), 1, 1, 0, 0), 0});
    wait_sent(p, 2 + CAM_ENTRIES, 1000, "completion beside a pick");
    for (int i = 2; i < 2 + CAM_ENTRIES; i++)
      targets.push_back(held[p][i]);
    foreach (targets[c])
      for (int delay = PICK_DELAY_FIRST; delay <= PICK_DELAY_LAST; delay++) begin
        int start;
        int sent = held[p].size();
        dpc_request fresh;
        logic [55:0] partial = make_cpl(0, targets[c].key, targets[c].lower, targets[c].remaining, 1);
        port_np_low[p] = 1;
        eg_txq[p].push_back('{make_read(p, key_for_set(c, 19'h4_5000 + (p << 8) + (c << 4) + delay - PICK_DELAY_FIRST), 16), 0});
        wait_cycles(12);
        start = cycle + 2;
        watch_desc[p]    = partial;
        watch_latency[p] = -1;
        in_txq[p].push_back('{partial, start});
        wait_cycles(2 + delay);
        port_np_low[p] = 0;
        wait_sent(p, sent + 1, 500, "completion beside a pick");
        fresh = held[p].pop_back();
        wait_cycles(30);
        pattern = {pattern, $sformatf(" %0d", watch_latency[p])};
        if (watch_latency[p] < 0 || watch_latency[p] > LATENCY_SHARED)
          model.error($sformatf("port %0d: completion for CAM entry %0d beside a pick took %0d cycles, expected at most %0d",
                                p, c, watch_latency[p], LATENCY_SHARED));
        device_answer(p, fresh, 0);
        wait_cycles(30);
      end
    $display("completion beside a pick, port %0d latencies:%s", p, pattern);
    release_held(p, held[p].size());
    wait_answered(4'(1 << p), 1000, "completion beside a pick");
  endtask

  task automatic test_latency();
    bring_up(4'hF);
    dev_mode = '{1, 1, 1, 1};
    dev_ur_pct = 0;
    measure_latency = 1;
    fork
      latency_port(0);
      latency_port(1);
      latency_port(2);
      latency_port(3);
    join
    measure_latency = 0;
    fork
      latency_beside_pick(0);
      latency_beside_pick(1);
      latency_beside_pick(2);
      latency_beside_pick(3);
    join
    if (latency_expect.size() != 0 || latency_checked == 0)
      model.error($sformatf("%0d completion latencies checked, %0d never seen", latency_checked,
                            latency_expect.size()));
    $display("FIGURE cpl_latency_cycles %0d", worst_latency);
    quiet_all(1000);
  endtask

  // Requests to one set and a full CAM
  task automatic conflict_fill(input int p, input int set, input int count, input int tag_base);
    for (int i = 0; i < count; i++)
      eg_txq[p].push_back('{make_read(p, key_for_set(set, tag_base + i), rand_range(4, 200)), 0});
  endtask

  // With port NP credit withheld, an optional earlier read, `leading` posted
  // requests, the read under test and `trailing` posted requests. Every posted
  // request passes the waiting reads, and once the credit returns every read
  // leaves within NP_RESUME_BOUND cycles and completes normally.
  task automatic np_behind_posted(input int p, input bit earlier, input int leading, input int trailing);
    int posted = leading + trailing;
    int reads = earlier ? 2 : 1;
    int np_prior;
    int eg_prior;
    int start;
    dev_mode[p] = 0;
    port_np_low[p] = 1;
    wait_cycles(8);
    np_prior = portside_np_count[p];
    eg_prior = portside_eg_count[p];
    if (earlier)
      eg_txq[p].push_back('{make_read(p, next_key(p), 16), 0});
    for (int i = 0; i < leading; i++)
      eg_txq[p].push_back('{make_posted(p), 0});
    if (earlier) begin
      start = cycle;
      while (portside_eg_count[p] - eg_prior < leading && cycle - start < 4 * posted + 200)
        @(posedge core_clk);
    end
    eg_txq[p].push_back('{make_read(p, next_key(p), 16), 0});
    for (int i = 0; i < trailing; i++)
      eg_txq[p].push_back('{make_posted(p), 0});
    start = cycle;
    while (portside_eg_count[p] - eg_prior < posted && cycle - start < 4 * posted + 200)
      @(posedge core_clk);
    wait_cycles(20);
    if (portside_eg_count[p] - eg_prior != posted || portside_np_count[p] != np_prior)
      model.error($sformatf("port %0d: %0d of %0d posted requests and %0d NPs reached the port with its NP credit withheld",
                            p, portside_eg_count[p] - eg_prior - (portside_np_count[p] - np_prior), posted,
                            portside_np_count[p] - np_prior));
    port_np_low[p] = 0;
    start = cycle;
    while (portside_np_count[p] - np_prior < reads && cycle - start <= NP_RESUME_BOUND)
      @(posedge core_clk);
    if (portside_np_count[p] - np_prior < reads)
      model.error($sformatf("port %0d: %0d of %0d waiting NPs sent within %0d cycles of the NP credit returning after %0d posted requests passed them",
                            p, portside_np_count[p] - np_prior, reads, NP_RESUME_BOUND, posted));
    else
      $display("port %0d: %0d waiting NPs sent %0d cycles after the NP credit returned, %0d posted requests passed them",
               p, reads, cycle - start, posted);
    wait_answered(4'(1 << p), 500, "NP behind posted");
  endtask

  // Read A of one set holds CAM entry 1 and its requester ends it by timeout.
  // The device's late partial completion of A then races read B, which
  // reuses A's key, takes CAM entry 0 and purges entry 1. Swept one cycle
  // per step, the completion meets A's entry, both entries, or B's entry
  // alone. It is never dropped, whichever entry it updates.
  task automatic late_completion_race(input int p);
    int set = LATE_SET;
    string pattern = "";
    dpc_request holder;
    dev_mode[p] = 1;
    held[p].delete();
    for (int i = 0; i < 3; i++)
      eg_txq[p].push_back('{make_read(p, key_for_set(set, 19'h3_8000 + (p << 8) + i), 64), 0});
    wait_sent(p, 3, 500, "late completion setup");
    holder = held[p].pop_back();

    for (int delta = LATE_DELTA_FIRST; delta <= LATE_DELTA_LAST; delta++) begin
      int key = key_for_set(set, 19'h3_9000 + (p << 8) + delta - LATE_DELTA_FIRST);
      int start;
      dpc_request old_request;
      eg_txq[p].push_back('{make_read(p, key, 256), 0});
      wait_sent(p, 3, 500, "late completion, old read");
      old_request = held[p].pop_back();
      model.timeout_request(old_request);

      // CAM entry 0 frees when its holder completes
      device_answer(p, holder, 0);
      start = cycle;
      while (holder.state != REQ_DONE && cycle - start < 200)
        @(posedge core_clk);
      wait_cycles(20);

      start = cycle + 4;
      watch_desc[p]    = make_cpl(0, key, 0, 256, 2);
      watch_latency[p] = -1;
      eg_txq[p].push_back('{make_read(p, key, 256), start});
      in_txq[p].push_back('{watch_desc[p], start + delta});
      wait_sent(p, 3, 500, "late completion, new read");
      holder = held[p].pop_back();
      wait_cycles(60);
      pattern = {pattern, (watch_latency[p] < 0) ? "-" : (watch_latency[p] > LATENCY_SHARED) ? "r" : "."};
    end
    $display("late completion race port %0d: %s (r: rechecked)", p, pattern);
    if (pattern[0] != "." || pattern[pattern.len() - 1] != ".")
      model.error($sformatf("port %0d: late completion sweep does not start and end with a direct hit: %s", p, pattern));
    else begin
      int rechecked = 0;
      for (int i = 0; i < pattern.len(); i++)
        if (pattern[i] == "r")
          rechecked++;
      if (rechecked == 0)
        model.error($sformatf("port %0d: no step of the late completion sweep met both entries: %s", p, pattern));
    end
    held[p].push_back(holder);
    release_held(p, held[p].size());
    wait_answered(4'(1 << p), 1000, "late completion");
    dev_mode[p] = 0;
  endtask

  task automatic test_conflict();
    int base = 19'h10000;
    int pass_count;
    bit [31:0] data;
    bring_up(4'hF);
    dev_split_pct = 30;
    dev_ur_pct    = 0;
    dev_delay_min = 2;
    dev_delay_max = 8;

    // requests to one set 2 and 4 cycles apart with 0, 1 and 2 ways free, port 0 and port 1
    for (int free = 0; free <= 2; free++)
      for (int gap = 2; gap <= 4; gap += 2) begin
        int p = (gap == 2) ? 0 : 1;
        int set = 9 + free * 20 + gap;
        dev_mode[p] = 1;
        held[p].delete();
        conflict_fill(p, set, 2 - free, base);
        base += 8;
        wait_sent(p, 2 - free, 500, "set prefill");
        wait_cycles(20);
        for (int i = 0; i < 3; i++)
          eg_txq[p].push_back('{make_read(p, key_for_set(set, base + i), rand_range(4, 200)), cycle + 2 + gap * i});
        base += 8;
        wait_sent(p, 5 - free, 500, "set conflict");
        release_held(p, 4 - free);
        wait_cycles(60);
        trigger_software(p);
        wait_answered(4'(1 << p), 2000, "set conflict walk");
        wait_flush_done(p, 1000);
        release_port(p, 1);
      end

    // Full CAM: 2 ways and every CAM entry on one set, the next NP waits, P and Cpl pass it
    for (int p = 0; p < 4; p++) begin
      dev_mode[p] = (p == 2) ? 2 : 1;
      held[p].delete();
      conflict_fill(p, 77, 2 + CAM_ENTRIES, base);
    end
    base += 64;
    for (int p = 0; p < 4; p++)
      wait_sent(p, 2 + CAM_ENTRIES, 2000, "CAM fill");

    // A completion for no request misses while CAM entries are valid, so it
    // is rechecked against every CAM entry and then dropped as unexpected
    for (int p = 0; p < 4; p++)
      in_txq[p].push_back('{make_cpl(0, key_for_set(3, 19'h7_7000 + p), 0, 4, 1), 0});

    // Requester ID 0 and tag 0 give the all-zero key, which an unwritten or
    // all-zero CAM word would carry; it must miss like any other
    for (int p = 0; p < 4; p++)
      in_txq[p].push_back('{make_cpl(0, 0, 0, 4, 1), 0});
    for (int p = 0; p < 4; p++) begin
      eg_txq[p].push_back('{make_read(p, key_for_set(77, base), 16), 0});
      if (p == 2)
        eg_txq[p].push_back('{{2'b00, DOORBELL}, 0});
      eg_txq[p].push_back('{make_fabric_cpl(p), 0});
      for (int i = 0; i < 6; i++)
        eg_txq[p].push_back('{make_posted(p), 0});
    end
    base += 4;
    wait_cycles(300);
    for (int p = 0; p < 4; p++) begin
      if (eg_txq[p].size() != 0)
        model.error($sformatf("port %0d: posted and completion descriptors not accepted behind a blocked NP", p));
      if (p != 2 && held[p].size() != 2 + CAM_ENTRIES)
        model.error($sformatf("port %0d: %0d NPs at the port with the set and the CAM full", p, held[p].size()));
    end

    // port 2's device answers only after the doorbell, which had to pass the blocked NP
    if (held[2].size() != 1)
      model.error($sformatf("port 2: %0d NPs held after the doorbell, expected the one that was blocked", held[2].size()));
    release_held(2, held[2].size());
    wait_answered(4'b0100, 2000, "doorbell");

    // port 0 frees one entry, port 1 is triggered with the NP head blocked, port 3 answers all
    release_held(0, 1);
    wait_cycles(100);
    if (held[0].size() != 2 + CAM_ENTRIES)
      model.error($sformatf("port 0: blocked NP not sent after an entry was freed (%0d held)", held[0].size()));
    release_held(0, held[0].size());
    model.header_keys[1].delete();
    model.header_queued[1].delete();
    trigger_software(1);
    wait_answered(4'b0011, 3000, "CAM full");
    if (model.header_queued[1].size() != 3 + CAM_ENTRIES || !model.header_queued[1][0])
      model.error($sformatf("port 1: %0d headers, the first %s the blocked queued NP", model.header_queued[1].size(),
                            (model.header_queued[1].size() > 0 && model.header_queued[1][0]) ? "is" : "is not"));
    wait_flush_done(1, 1000);
    release_port(1, 1);
    held[1].delete();
    release_held(3, held[3].size());
    wait_cycles(100);
    release_held(3, held[3].size());
    wait_answered(4'b1000, 3000, "CAM full");

    // posted traffic keeps flowing while the port withholds NP credit
    for (int p = 0; p < 4; p++)
      dev_mode[p] = 0;
    check_np_ready = 1;
    port_np_low[3] = 1;
    wait_cycles(4);
    for (int i = 0; i < 70; i++) begin
      eg_txq[3].push_back('{make_read(3, next_key(3), 8), 0});
      if (i % 2)
        eg_txq[3].push_back('{make_posted(3), 0});
    end
    wait_cycles(600);
    if (fabric_eg_np_ready[3])
      model.error("port 3: fabric3_eg_np_ready still high with the NP list full");
    begin
      int prior = portside_eg_count[3];
      for (int i = 0; i < 20; i++)
        eg_txq[3].push_back('{make_posted(3), 0});
      wait_cycles(200);
      if (portside_eg_count[3] - prior < 20)
        model.error($sformatf("port 3: only %0d of 20 posted requests passed the NPs waiting for credit",
                              portside_eg_count[3] - prior));
    end
    port_np_low[3] = 0;
    check_np_ready = 0;
    wait_answered(4'b1000, 2000, "NP credit withheld");

    // Reads held by withheld NP credit while hundreds of posted requests pass,
    // also a second read that 170 more pass before it reaches the head. A
    // design whose 8-bit stamp distance wraps is blocked from 128 to 255
    // passed requests and clear again at 256, so port 0 passes 400, not 300.
    if (!$value$plusargs("np_pass_count=%d", pass_count))
      pass_count = 400;
    fork
      np_behind_posted(0, 0, 0, pass_count);
      np_behind_posted(1, 1, 130, 0);
      np_behind_posted(2, 1, 130, 170);
    join
    fork
      late_completion_race(0);
      late_completion_race(1);
      late_completion_race(2);
      late_completion_race(3);
    join
    quiet_all(4000);
    for (int p = 0; p < 4; p++)
      check_unexpected(p);
  endtask

  // Core reset alone in mid-traffic, then a gated slice with entries across a reset
  task automatic test_core_reset();
    bit [31:0] data;
    bring_up(4'hF);
    fill_np_pct   = 30;
    fill_cpl_pct  = 20;
    dev_delay_min = 4;
    dev_delay_max = 40;
    dev_split_pct = 50;
    for (int p = 0; p < 4; p++) begin
      fab_fill[p] = 1;
      dev_fill[p] = 1;
    end
    wait_cycles(rand_range(600, 900));
    check_no_corrected(4'b1111, "before the core reset");

    // reset with every sender holding valid and a configuration read waiting
    fork
      core_reset_pulse(CORE_RESET_MIN + 4);
      begin
        wait_cycles(3);
        cfg_read(2, DW_CONTROL, data);
        if (data != 32'h0000_0080)
          model.error($sformatf("DPC Control read in the first cycles after reset: %08h", data));
      end
    join
    for (int p = 0; p < 4; p++)
      held[p].delete();
    wait_cycles(SETTLE_CYCLES);
    for (int p = 0; p < 4; p++) begin
      expect_reg(p, DW_PORT, 32'h0007_FFFF, 32'h0002_0000, "after core reset");
      model.settle_run(p);
    end
    wait_cycles(500);
    quiet_all(4000);

    // port 2 gated with ten reads outstanding
    dev_mode[2] = 1;
    for (int i = 0; i < 10; i++)
      eg_txq[2].push_back('{make_read(2, next_key(2), rand_range(4, 64)), 0});
    wait_sent(2, 10, 500, "gated slice");
    wait_cycles(400);
    core_reset_pulse(CORE_RESET_MIN);
    wait_cycles(SETTLE_CYCLES);
    for (int p = 0; p < 4; p++) begin
      expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0002_0000, "after core reset");
      model.settle_run(p);
    end
    dev_split_pct = 0;
    release_held(2, 5);
    wait_cycles(100);
    expect_reg(2, DW_COUNTERS, 32'h0000_FFFF, 32'd5, "late completions after reset");
    headers_seen[2] = 0;
    trigger_software(2);
    wait_cycles(400);
    wait_flush_done(2, 500);
    if (headers_seen[2] != 0)
      model.error($sformatf("port 2: %0d synthesized completions for requests lost by reset", headers_seen[2]));
    release_port(2, 1);
    release_held(2, 5);
    wait_cycles(100);
    expect_reg(2, DW_COUNTERS, 32'h0000_FFFF, 32'd10, "late completions after reset");
    dev_mode[2] = 0;
    for (int p = 0; p < 4; p++)
      eg_txq[p].push_back('{random_read(p), 0});
    quiet_all(2000);
  endtask

  // Aux reset alone in mid-traffic, then link and error edges
  task automatic test_aux_reset();
    bring_up(4'hF);
    check_aux_contained = 0;
    for (int p = 0; p < 4; p++) begin
      port_eg_ready_mode[p]    = 2;
      fabric_in_ready_mode[p]  = 3;
      fabric_cpl_ready_mode[p] = 2;
    end
    cfg_cpl_ready_mode = 3;
    fill_np_pct   = 30;
    fill_cpl_pct  = 20;
    dev_delay_min = 4;
    dev_delay_max = 30;
    dev_split_pct = 50;
    for (int p = 0; p < 4; p++) begin
      fab_fill[p] = 1;
      dev_fill[p] = 1;
    end
    wait_cycles(500);

    // Pins that move while the aux side is in reset: port 3's link falls and
    // stays down, port 0's link drops and returns, port 1's error rises.
    model.aux_reset_begin(aux_link_up);
    fork
      aux_reset_pulse(AUX_RESET_MIN + 8);
      begin
        repeat (2) @(posedge aux_clk);
        aux_link_up[3]     <= 1'b0;
        aux_link_up[0]     <= 1'b0;
        aux_err_trigger[1] <= 1'b1;
        repeat (2) @(posedge aux_clk);
        aux_link_up[0]     <= 1'b1;
      end
      begin
        repeat (3) @(posedge aux_clk);
        if (aux_contained !== 4'h0)
          model.error($sformatf("aux_contained %b during aux reset", aux_contained));
      end
      begin
        repeat (6) @(posedge aux_clk);
        expect_reg(3, DW_PORT, 32'h0002_0000, 32'h0002_0000, "link level held during aux reset");
        for (int p = 0; p < 4; p++)
          expect_reg(p, DW_STATUS, 32'h1, 32'h0, "during aux reset");
      end
    join
    begin
      bit [3:0] falls = model.aux_reset_end(aux_link_up);
      if (falls != 4'b1000)
        model.error($sformatf("aux reset case set up wrongly: falls %b", falls));
    end

    // the fall is taken once the aux side is out of reset; the others take no edge
    repeat (10) @(posedge aux_clk);
    settle_after(3, FREEZE_BOUND);
    wait_cycles(200);
    for (int p = 0; p < 3; p++)
      expect_reg(p, DW_STATUS, 32'h1, 32'h0, "no edge taken across the aux reset");
    expect_reg(3, DW_PORT, 32'h0002_0000, 32'h0, "link level found down");
    wait_flush_done(3, 1000);
    expect_reg(3, DW_STATUS, 32'h67, 32'h01, "link found down after aux reset");
    aux_err_trigger[1] <= 1'b0;
    fab_fill[3] = 0;
    dev_fill[3] = 0;
    wait_senders_empty(4'b1000, 2000);
    release_port(3, 0);
    wait_answered(4'b1000, 1000, "link-down hold after aux reset");
    link_up_port(3);
    fab_fill[3] = 1;
    dev_fill[3] = 1;
    wait_cycles(500);

    // edges after the aux reset trigger as usual
    trigger_link_down(0);
    trigger_error(2);
    wait_cycles(300);
    for (int p = 0; p < 4; p++) begin
      fab_fill[p] = 0;
      dev_fill[p] = 0;
    end
    wait_senders_empty(4'hF, 2000);
    wait_flush_done(0, 1000);
    wait_flush_done(2, 1000);
    expect_reg(0, DW_STATUS, 32'h67, 32'h01, "link-down reason");
    expect_reg(2, DW_STATUS, 32'h67, 32'h05, "error reason");
    @(posedge aux_clk);
    repeat (4) @(posedge aux_clk);
    if (aux_contained !== 4'b0101)
      model.error($sformatf("aux_contained %b, expected 0101", aux_contained));

    // Aux release at the minimum length, edge by edge. Port 3's error pin
    // rises in the first cycle after the release, so its first sample is a
    // level and no trigger. Port 1's rises just before the first edge that
    // may take a rise, and contains it.
    model.aux_reset_begin(aux_link_up);
    aux_reset_assert(AUX_RESET_MIN);
    aux_err_trigger[3] = 1'b1;
    for (int count = 1; count <= AUX_TRIGGER_EDGE; count++) begin
      @(posedge aux_clk);
      #1;
      if (aux_contained !== ((count >= AUX_STATUS_EDGE) ? 4'b0101 : 4'b0000))
        model.error($sformatf("aux_contained %b after edge %0d of the aux reset release, expected %b", aux_contained,
                              count, (count >= AUX_STATUS_EDGE) ? 4'b0101 : 4'b0000));
      if (count == AUX_TRIGGER_EDGE - 1) begin
        model.begin_containment(1);
        aux_err_trigger[1] = 1'b1;
      end
    end
    if (model.aux_reset_end(aux_link_up) != 4'b0000)
      model.error("aux release case set up wrongly");
    settle_after(1, FREEZE_BOUND);
    wait_flush_done(1, 1000);
    expect_reg(1, DW_STATUS, 32'h67, 32'h05, "error rise first sampled at the trigger edge");
    expect_reg(3, DW_STATUS, 32'h1, 32'h0, "error level first sampled after the aux reset");
    aux_err_trigger[1] <= 1'b0;
    aux_err_trigger[3] <= 1'b0;
    release_port(1, 1);
    release_port(2, 1);
    release_port(0, 0);
    link_up_port(0);
    repeat (6) @(posedge aux_clk);
    if (aux_contained !== 4'b0000)
      model.error($sformatf("aux_contained %b after release, expected 0000", aux_contained));
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 8; i++)
        eg_txq[p].push_back('{random_read(p), 0});
    quiet_all(3000);

    // A link that falls in the first cycle after an aux reset at the minimum
    // length is first sampled as down, a fall from the level seen before
    model.aux_reset_begin(aux_link_up);
    aux_reset_assert(AUX_RESET_MIN);
    aux_link_up[2] = 1'b0;
    check_aux_release();
    repeat (AUX_TRIGGER_EDGE) @(posedge aux_clk);
    if (model.aux_reset_end(aux_link_up) != 4'b0100)
      model.error("aux release link case set up wrongly");
    settle_after(2, FREEZE_BOUND);
    wait_flush_done(2, 1000);
    expect_reg(2, DW_STATUS, 32'h67, 32'h01, "link down in the first cycle after the aux reset");
    for (int p = 0; p < 4; p++)
      if (p != 2)
        expect_reg(p, DW_STATUS, 32'h1, 32'h0, "link up across the aux reset");
    release_port(2, 0);
    link_up_port(2);

    // A core reset inside a long aux reset finds the aux capture cleared, so
    // no link is seen and every slice stays in LINKDOWN until the aux side
    // is out of reset and finds the links up
    model.aux_reset_begin(aux_link_up);
    #($urandom_range(900) / 100.0 + 0.05);
    aux_rst_n = 1'b0;
    repeat (AUX_RESET_MIN) @(posedge aux_clk);
    core_reset_pulse(CORE_RESET_MIN);
    wait_cycles(SETTLE_CYCLES);
    for (int p = 0; p < 4; p++)
      expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0004_0000, "core reset inside an aux reset");
    #($urandom_range(900) / 100.0 + 0.05);
    aux_rst_n = 1'b1;
    if (model.aux_reset_end(aux_link_up) != 4'b0000)
      model.error("aux reset around a core reset set up wrongly");
    repeat (AUX_TRIGGER_EDGE) @(posedge aux_clk);
    wait_cycles(SETTLE_CYCLES);
    for (int p = 0; p < 4; p++) begin
      expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0002_0000, "aux side out of reset after a core reset");
      expect_reg(p, DW_STATUS, 32'h1, 32'h0, "aux side out of reset after a core reset");
      model.settle_run(p);
    end
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 4; i++)
        eg_txq[p].push_back('{random_read(p), 0});
    quiet_all(2000);
  endtask

  // Resets at their minimum lengths against link edges and each other
  task automatic recover_port(input int p, input bit must_fall, input bit must_hold);
    bit [31:0] status;
    bit [31:0] portreg;
    cfg_read(p, DW_STATUS, status);
    cfg_read(p, DW_PORT, portreg);
    if (must_fall && (!status[0] || status[6:1] != 6'h00))
      model.error($sformatf("port %0d: link fall across a reset left status %02h, expected a link-down trigger",
                            p, status[6:0]));
    if (must_hold && status[0])
      model.error($sformatf("port %0d: status %02h after a reset, expected no trigger", p, status[6:0]));
    if (status[0]) begin
      if (status[6:1] != 6'h00 && status[6:1] != 6'h13)
        model.error($sformatf("port %0d: trigger reason %02h after a link fall", p, status[6:1]));
      model.begin_containment(p);
      wait_flush_done(p, 1000);
      release_port(p, aux_link_up[p]);
    end else if (!aux_link_up[p] && !portreg[18] && portreg[17])
      model.error($sformatf("port %0d: link down, not contained, and Link Up still set", p));
    if (!aux_link_up[p])
      aux_drive_link(p, 1'b1);
    wait_cycles(SETTLE_CYCLES);
    cfg_read(p, DW_PORT, portreg);
    if (portreg[18] || !portreg[17])
      model.error($sformatf("port %0d: register %08h after the link returned", p, portreg));
    model.settle_run(p);
  endtask

  task automatic test_reset_sweep();
    bring_up(4'hF);
    check_aux_contained = 0;
    for (int p = 0; p < 4; p++) begin
      port_eg_ready_mode[p]    = 3;
      fabric_in_ready_mode[p]  = 3;
      fabric_cpl_ready_mode[p] = 3;
    end
    cfg_cpl_ready_mode = 2;
    fill_np_pct   = 30;
    fill_cpl_pct  = 20;
    dev_delay_min = 4;
    dev_delay_max = 30;
    dev_split_pct = 50;
    for (int k = 0; k < 39; k++) begin
      int p = k % 4;
      int kind = k % 3;
      int step = k / 3;
      int software_port = -1;
      realtime fall_time;
      realtime sample_time;
      int sample_edge;
      bit [3:0] must_fall;
      bit [3:0] must_hold;
      for (int q = 0; q < 4; q++) begin
        fab_fill[q] = 1;
        dev_fill[q] = 1;
      end
      wait_cycles(rand_range(150, 400));
      check_no_corrected(4'b1111, "before a reset");
      if ($urandom_range(1)) begin
        software_port = (p + 1) % 4;
        trigger_software(software_port);
      end
      wait_cycles(rand_range(0, 30));
      for (int q = 0; q < 4; q++)
        model.begin_containment(q);
      enable_first = p;
      fork
        if (kind == 0 || kind == 2)
          core_reset_pulse(CORE_RESET_MIN);
        if (kind == 1 || kind == 2)
          aux_reset_pulse(AUX_RESET_MIN);
        begin
          // link fall swept across the end of the reset, one core cycle per step
          wait_cycles((kind == 1) ? 10 * AUX_RESET_MIN - 4 + step : CORE_RESET_MIN - 6 + step);
          aux_link_up[p] <= 1'b0;
          fall_time = $realtime;
          @(posedge aux_clk);
          sample_time = $realtime;
        end
      join

      // Outcome of the fall: after a core reset alone it triggers when the
      // core_clk edge after its aux sample is the third edge of the core
      // release or later, and not at the first or earlier. The second may go
      // either way, and so may every fall across both resets. Trigger Enable
      // is 00 until the port's enable write, and a fall that takes 00 runs
      // the flush without setting the status.
      must_fall = '0;
      must_hold = '0;
      sample_edge = core_edge_after(sample_time);
      for (int q = 0; q < 4; q++)
        if (q != p)
          must_hold[q] = (kind != 1) || (q != software_port);
      if (kind == 1)
        must_fall[p] = 1'b1;
      if (kind == 0 && sample_time > fall_time && sample_edge >= 0) begin
        int number = sample_edge - core_edge_after(core_release_time) + 1;
        int enable_offset = sample_edge + 1 - control_write_cycle[p];
        must_fall[p] = number >= CORE_FALL_EDGE && enable_offset >= LINK_NEW_OFFSET;
        must_hold[p] = number < CORE_FALL_EDGE - 1 || enable_offset < LINK_NEW_OFFSET - 1;
      end
      for (int q = 0; q < 4; q++) begin
        fab_fill[q] = 0;
        dev_fill[q] = 0;
      end
      wait_cycles(SETTLE_CYCLES);
      wait_senders_empty(4'hF, 2000);
      for (int q = 0; q < 4; q++)
        held[q].delete();
      wait_cycles(300);
      for (int q = 0; q < 4; q++)
        recover_port(q, must_fall[q], must_hold[q]);
      wait_answered(4'hF, 3000, "reset sweep");
      wait_cycles(100);
    end
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 8; i++)
        eg_txq[p].push_back('{random_read(p), 0});
    quiet_all(3000);
  endtask

  // Single and double errors in queue and way RAMs
  task automatic test_ecc();
    bit [31:0] data;
    int key;
    bring_up(4'hF);
    dev_split_pct = 0;
    dev_ur_pct    = 0;
    dev_delay_min = 2;
    dev_delay_max = 6;

    // walk of port 0 right after reset over never-written words made uncorrectable
    for (int w = 0; w < 128; w += 4) begin
      inject(0, "u_tracker.u_way0_ram", w, 64'h0000_0100_0000_0011, 2);
      inject(0, "u_tracker.u_way1_ram", w + 1, 64'h0008_0000_0000_2001, 2);
    end
    wait_cycles(100);
    headers_seen[0] = 0;
    trigger_software(0);
    wait_flush_done(0, 1000);
    expect_reg(0, DW_STATUS, 32'h67, 32'h27, "software reason, no ECC trigger");
    expect_reg(0, DW_COUNTERS, 32'hFFFF_0000, 32'h0, "no corrected errors from unused words");
    if (headers_seen[0] != 0)
      model.error($sformatf("port 0: %0d synthesized completions from a walk with no entries", headers_seen[0]));
    release_port(0, 1);

    // an allocation into a stale way beside a live entry, swept against a lookup and a walk
    dev_mode[0] = 1;
    for (int d = 0; d < 16; d++) begin
      int set = 60 + d;
      int key_b = key_for_set(set, 19'h1_2000 + d);
      int key_a = key_for_set(set, 19'h1_3000 + d);
      held[0].delete();
      inject(0, "u_tracker.u_way0_ram", set, 64'h0000_0400_0000_0005, 2);
      inject(0, "u_tracker.u_way1_ram", set, 64'h0100_0000_0000_0009, 2);
      wait_cycles(20);
      eg_txq[0].push_back('{make_read(0, key_b, 16), 0});
      wait_sent(0, 1, 300, "stale way");
      wait_cycles(20);
      eg_txq[0].push_back('{make_read(0, key_a, 24), cycle + 2});
      if (d < 8) begin
        release_held_at(0, 0, cycle + d);
        wait_cycles(60);
      end else begin
        wait_cycles(d - 6);
        trigger_software(0);
        wait_flush_done(0, 1000);
        expect_reg(0, DW_STATUS, 32'h67, 32'h27, "walk beside a stale way");
        release_port(0, 1);
        held[0].delete();
      end
      wait_cycles(10);
      expect_reg(0, DW_STATUS, 32'h1, 32'h0, "no false ECC trigger");
      release_held(0, held[0].size());
      wait_answered(4'b0001, 500, "stale way");
    end
    expect_reg(0, DW_COUNTERS, 32'hFFFF_0000, 32'h0, "no corrected errors from stale ways");
    dev_mode[0] = 0;

    // Single errors in port 1's queue RAM: egress words with the port stalled, then ingress words
    port_eg_ready_mode[1] = 1;
    for (int i = 0; i < 70; i++)
      eg_txq[1].push_back('{make_posted(1), 0});
    wait_cycles(300);
    for (int w = 0; w < 64; w++)
      inject(1, "u_queue.u_ram", w, 64'h1 << ((w * 7) % 64), 0);
    port_eg_ready_mode[1] = 0;
    wait_cycles(300);
    cfg_read(1, DW_COUNTERS, data);
    if (data[31:16] < 56 || data[31:16] > 64)
      model.error($sformatf("port 1: %0d corrected errors for 64 single errors in stored egress words", data[31:16]));
    fabric_in_ready_mode[1] = 1;
    for (int i = 0; i < 70; i++)
      in_txq[1].push_back('{make_posted(1), 0});
    wait_cycles(300);
    begin
      bit [31:0] prior = data;
      for (int w = 64; w < 128; w++)
        inject(1, "u_queue.u_ram", w, 64'h1 << ((w * 5) % 64), 1);
      fabric_in_ready_mode[1] = 0;
      wait_cycles(300);
      cfg_read(1, DW_COUNTERS, data);
      if (data[31:16] - prior[31:16] < 56 || data[31:16] - prior[31:16] > 64)
        model.error($sformatf("port 1: %0d corrected errors for 64 single errors in stored ingress words",
                              data[31:16] - prior[31:16]));
    end

    // Single error in a live way entry of port 1: counted once, traffic intact
    dev_mode[1] = 1;
    held[1].delete();
    key = key_for_set(40, 19'h2_4444);
    eg_txq[1].push_back('{make_read(1, key, 300), 0});
    wait_sent(1, 1, 300, "way single error");

    // later writes to both ways push the entry out of the forwarding buffers, so the lookup reads the RAM
    for (int i = 0; i < 8; i++)
      eg_txq[1].push_back('{make_read(1, key_for_set(90 + i / 2, 19'h2_6000 + i), 8), 0});
    wait_sent(1, 9, 300, "way single error");
    begin
      dpc_request entry = held[1].pop_front();
      release_held(1, 8);
      held[1].push_back(entry);
    end
    wait_cycles(80);
    cfg_read(1, DW_COUNTERS, data);
    inject(1, "u_tracker.u_way0_ram", 40, 64'h0000_0000_0040_0000, 2);
    inject(1, "u_tracker.u_way1_ram", 40, 64'h0000_0000_0040_0000, 2);
    dev_split_pct = 100;
    release_held(1, 1);
    wait_answered(4'b0010, 500, "way single error");
    if (held[1].size() != 0)
      model.error("port 1: way single error sequence left requests held");
    dev_split_pct = 0;
    expect_reg(1, DW_COUNTERS, 32'hFFFF_0000, data + 32'h0001_0000, "one corrected way error");
    expect_reg(1, DW_STATUS, 32'h1, 32'h0, "single error is no trigger");
    dev_mode[1] = 0;

    // Double error in a live way entry of port 2: port 2 alone is contained
    fill_np_pct  = 30;
    fill_cpl_pct = 20;
    for (int p = 0; p < 4; p++)
      if (p != 2) begin
        fab_fill[p] = 1;
        dev_fill[p] = 1;
      end
    dev_mode[2] = 1;
    held[2].delete();
    key = key_for_set(50, 19'h3_3333);
    eg_txq[2].push_back('{make_read(2, key, 100), 0});
    for (int i = 0; i < 5; i++)
      eg_txq[2].push_back('{make_read(2, next_key(2), 100), 0});
    wait_sent(2, 6, 300, "way double error");
    inject(2, "u_tracker.u_way0_ram", 50, 64'h0000_0800_0000_0100, 2);
    inject(2, "u_tracker.u_way1_ram", 50, 64'h0000_0800_0000_0100, 2);
    held[2][0].corrupt = 1;
    model.begin_containment(2);
    release_held(2, 1);
    wait_cycles(100);
    model.settle_containment(2);
    wait_answered(4'b0100, 2000, "way double error");
    wait_flush_done(2, 1000);
    expect_reg(2, DW_STATUS, 32'h67, 32'h01, "ECC reason");
    for (int p = 0; p < 4; p++)
      if (p != 2)
        expect_reg(p, DW_STATUS, 32'h1, 32'h0, "other ports run on");
    held[2].delete();
    release_port(2, 1);
    dev_mode[2] = 0;

    // Double errors in stored egress words of port 3: contained, and no word
    // read after the upset is forwarded. With the port stalled, at most the
    // descriptors in the pick, correct and port link stages left the RAM
    // before it, so the first four of twenty may still leave.
    fab_fill[3] = 0;
    dev_fill[3] = 0;
    wait_senders_empty(4'b1000, 1000);
    wait_answered(4'b1000, 1000, "before the queue double error");
    port_eg_ready_mode[3] = 1;
    for (int i = 0; i < 20; i++)
      eg_txq[3].push_back('{make_posted(3), 0});
    wait_cycles(100);
    mark_uncorrectable(3, 0, 4, 20, "egress");
    model.begin_containment(3);
    for (int w = 0; w < 64; w++)
      inject(3, "u_queue.u_ram", w, 64'h0000_0001_0000_0001 << (w % 31), 0);
    wait_cycles(20);
    port_eg_ready_mode[3] = 0;
    wait_cycles(FREEZE_BOUND);
    model.settle_containment(3);
    wait_flush_done(3, 1000);
    expect_reg(3, DW_STATUS, 32'h67, 32'h01, "ECC reason");
    release_port(3, 1);

    // Double errors in stored ingress words of port 3. The fabricP_in_
    // register, the tracker stages and its fabric-side buffer hold fewer than
    // twelve descriptors read before the upset; the rest must be discarded.
    wait_cycles(100);
    fabric_in_ready_mode[3] = 1;
    for (int i = 0; i < 24; i++)
      in_txq[3].push_back('{make_posted(3), 0});
    wait_cycles(150);
    mark_uncorrectable(3, 1, 12, 24, "ingress");
    model.begin_containment(3);
    for (int w = 64; w < 128; w++)
      inject(3, "u_queue.u_ram", w, 64'h0000_0004_0000_0002 << (w % 29), 1);
    fabric_in_ready_mode[3] = 0;
    wait_cycles(FREEZE_BOUND);
    model.settle_containment(3);
    wait_flush_done(3, 1000);
    expect_reg(3, DW_STATUS, 32'h67, 32'h01, "ECC reason, ingress");
    release_port(3, 1);
    quiet_all(3000);
    for (int p = 0; p < 4; p++)
      check_unexpected(p);
  endtask

  // Queue items from the skip-th on are stored in words that take a double
  // error. The ones before may have left the RAM before the upset, so each of
  // them may leave or be discarded.
  function automatic void mark_uncorrectable(int p, bit ingress, int skip, int expected, string what);
    int count = 0;
    int size = ingress ? model.in_fifo[p].size() : model.eg_list[p].size();
    for (int i = 0; i < size; i++) begin
      dpc_item it = ingress ? model.in_fifo[p][i] : model.eg_list[p][i];
      if (!it.delivered && !it.discarded) begin
        if (count >= skip)
          it.uncorrectable = 1;
        else
          it.optional = 1;
        count++;
      end
    end
    if (count != expected)
      model.error($sformatf("%s double error: %0d descriptors queued, expected %0d", what, count, expected));
  endfunction

  function automatic void release_held_at(int p, int index, int at);
    logic [55:0] list [$];
    build_completions(held[p][index], 0, 0, list);
    foreach (list[i])
      in_txq[p].push_back('{list[i], at});
    held[p].delete(index);
  endfunction

  // Read A is dropped by the device and ended by the requester's timeout, and
  // read B reuses its key. The link then falls with B sent to the port (0),
  // queued behind posted writes at a stalled port (1), held back by withheld
  // NP credit (2), or queued as in 1 with A in a CAM entry (3). B receives
  // exactly one terminating completion and A none.
  task automatic lost_read_reuse(input int p, input int variant);
    int key;
    int fills = (variant == 3) ? 2 : 0;
    int set = 100 + variant;
    int first_header;
    int answers = 0;
    dpc_request a;
    dev_mode[p] = 1;
    held[p].delete();
    for (int i = 0; i < fills; i++)
      eg_txq[p].push_back('{make_read(p, key_for_set(set, 19'h5_1000 + i), 64), 0});
    key = key_for_set(set, 19'h5_2000 + variant);
    eg_txq[p].push_back('{make_read(p, key, 128), 0});
    wait_sent(p, fills + 1, 300, "lost read");
    a = held[p].pop_back();
    model.timeout_request(a);
    wait_cycles(50);
    if (variant == 1 || variant == 3) begin
      port_eg_ready_mode[p] = 1;
      for (int i = 0; i < 4; i++)
        eg_txq[p].push_back('{make_posted(p), 0});
    end
    if (variant == 2) begin
      port_np_low[p] = 1;
      wait_cycles(8);
    end
    eg_txq[p].push_back('{make_read(p, key, 256), 0});
    if (variant == 0)
      wait_sent(p, fills + 1, 300, "reused key");
    else begin
      wait_cycles(80);
      if (model.queued_requests(p) != 1)
        model.error($sformatf("port %0d lost read variant %0d: reused read not waiting in the queue", p, variant));
    end
    first_header = model.header_keys[p].size();
    trigger_link_down(p);
    wait_answered(4'(1 << p), 1000, "reused key");
    wait_flush_done(p, 1000);
    wait_cycles(100);
    for (int i = first_header; i < model.header_keys[p].size(); i++)
      if (model.header_keys[p][i] == key)
        answers++;
    if (answers != 1)
      model.error($sformatf("port %0d lost read variant %0d: %0d synthesized completions for the reused key", p,
                            variant, answers));
    port_eg_ready_mode[p] = 0;
    port_np_low[p] = 0;
    release_port(p, 0);
    link_up_port(p);
    held[p].delete();
    dev_mode[p] = 0;
  endtask

  // Release rules, link-down holds, reused tags and the register map
  task automatic test_release();
    bit [31:0] data;
    int key;
    bring_up(4'hF);
    cfg_cpl_ready_mode = 2;
    dev_split_pct = 50;
    dev_ur_pct    = 0;
    dev_delay_min = 2;
    dev_delay_max = 8;

    // register map at reset
    for (int p = 0; p < 4; p++) begin
      expect_reg(p, DW_CAP_HEADER, 32'hFFFF_FFFF, 32'h1401_001D, "reset value");
      expect_reg(p, DW_CONTROL,    32'hFFFF_FFFF, 32'h0001_0080, "after the enable write");
      expect_reg(p, DW_STATUS,     32'hFFFF_FFFF, 32'h0,         "reset value");
      expect_reg(p, DW_VENDOR_CAP, 32'hFFFF_FFFF, 32'h0001_000B, "reset value");
      expect_reg(p, DW_VENDOR_HDR, 32'hFFFF_FFFF, VENDOR_HEADER, "reset value");
      expect_reg(p, DW_PORT,       32'hFFFF_FFFF, 32'h0002_0000, "reset value");
      expect_reg(p, DW_COUNTERS,   32'hFFFF_FFFF, 32'h0,         "reset value");
      expect_reg(p, 'h00,          32'hFFFF_FFFF, 32'h0,         "unimplemented");
      expect_reg(p, 'h43,          32'hFFFF_FFFF, 32'h0,         "unimplemented");
      expect_reg(p, 'h3FF,         32'hFFFF_FFFF, 32'h0,         "unimplemented");
    end
    cfg_write(1, DW_CAP_HEADER, 4'hF, 32'hFFFF_FFFF);
    cfg_write(1, DW_VENDOR_HDR, 4'hF, 32'h0);
    cfg_write(1, DW_COUNTERS, 4'hF, 32'hFFFF_FFFF);
    cfg_write(1, 'h43, 4'hF, 32'hFFFF_FFFF);
    expect_reg(1, DW_CAP_HEADER, 32'hFFFF_FFFF, 32'h1401_001D, "read-only");
    expect_reg(1, DW_VENDOR_HDR, 32'hFFFF_FFFF, VENDOR_HEADER, "read-only");
    expect_reg(1, DW_COUNTERS, 32'hFFFF_FFFF, 32'h0, "read-only");
    expect_reg(1, 'h43, 32'hFFFF_FFFF, 32'h0, "unimplemented");

    // byte enables on Port ID and DPC Control
    cfg_write(1, DW_PORT, 4'b0001, 32'hFFFF_FF34);
    expect_reg(1, DW_PORT, 32'h0000_FFFF, 32'h0000_0034, "Port ID low byte");
    cfg_write(1, DW_PORT, 4'b0010, 32'hFFFF_12FF);
    expect_reg(1, DW_PORT, 32'h0007_FFFF, 32'h0002_1234, "Port ID high byte");
    cfg_write(1, DW_PORT, 4'b1100, 32'hFFFF_0000);
    expect_reg(1, DW_PORT, 32'h0007_FFFF, 32'h0002_1234, "Port ID upper bytes");
    cfg_write(1, DW_CONTROL, 4'b1011, 32'hFFBB_FFFF);
    expect_reg(1, DW_CONTROL, 32'hFFFF_FFFF, 32'h0001_0080, "control without byte 2");
    cfg_write(1, DW_CONTROL, 4'b0100, 32'h0004_0000);
    expect_reg(1, DW_CONTROL, 32'hFFFF_FFFF, 32'h0004_0080, "trigger enable 00, completion control 1");
    cfg_write(1, DW_STATUS, 4'hF, 32'h0);
    cfg_write(1, DW_STATUS, 4'b1110, 32'hFFFF_FFFF);
    expect_reg(1, DW_STATUS, 32'hFFFF_FFFF, 32'h0, "status writes without a trigger");

    // the writes and reads above reach port 1 alone
    for (int p = 0; p < 4; p++)
      if (p != 1) begin
        expect_reg(p, DW_CONTROL, 32'hFFFF_FFFF, 32'h0001_0080, "after accesses to port 1");
        expect_reg(p, DW_PORT, 32'h0000_FFFF, 32'h0, "after accesses to port 1");
      end

    // trigger enable 00 masks aux_err_trigger
    aux_drive_err(1, 1'b1);
    wait_cycles(150);
    aux_drive_err(1, 1'b0);
    expect_reg(1, DW_STATUS, 32'hFFFF_FFFF, 32'h0, "masked error trigger");

    // software trigger with unsupported request status and Port ID 1234; a read right after sees it
    dev_mode[1] = 1;
    held[1].delete();
    for (int i = 0; i < 4; i++)
      eg_txq[1].push_back('{random_read(1), 0});
    wait_sent(1, 4, 300, "UR status");
    port_eg_ready_mode[1] = 1;
    for (int i = 0; i < 3; i++)
      eg_txq[1].push_back('{random_read(1), 0});
    wait_cycles(30);
    cfg_write(1, DW_CONTROL, 4'b0100, 32'h0045_0000);
    settle_after(1, FREEZE_BOUND);
    expect_reg(1, DW_STATUS, 32'h67, 32'h27, "status right after the software trigger");
    expect_reg(1, DW_CONTROL, 32'hFFFF_FFFF, 32'h0005_0080, "software trigger reads 0");
    wait_flush_done(1, 1000);
    port_eg_ready_mode[1] = 0;

    // a further trigger while contained changes nothing
    aux_drive_err(1, 1'b1);
    cfg_write(1, DW_CONTROL, 4'b0100, 32'h0045_0000);
    wait_cycles(100);
    aux_drive_err(1, 1'b0);
    expect_reg(1, DW_STATUS, 32'h67, 32'h27, "reason of the first trigger held");
    eg_txq[1].push_back('{random_read(1), 0});
    eg_txq[1].push_back('{make_posted(1), 0});
    wait_answered(4'b0010, 300, "NP answered while contained");
    release_port(1, 1);
    held[1].delete();
    dev_mode[1] = 0;

    // completer abort status after Completion Control returns to 0, error trigger reason
    cfg_write(1, DW_CONTROL, 4'b0100, 32'h0001_0000);
    dev_mode[1] = 1;
    for (int i = 0; i < 3; i++)
      eg_txq[1].push_back('{random_read(1), 0});
    wait_sent(1, 3, 300, "CA status");
    trigger_error(1);
    wait_flush_done(1, 1000);
    expect_reg(1, DW_STATUS, 32'h67, 32'h05, "error reason");
    release_port(1, 1);
    held[1].delete();
    dev_mode[1] = 0;

    // Queued reads answered in the drain while fabric1_cpl_ stalls, so the
    // answer buffer fills; every read still gets exactly one header
    dev_mode[1] = 1;
    held[1].delete();
    port_eg_ready_mode[1] = 1;
    for (int i = 0; i < 24; i++)
      eg_txq[1].push_back('{random_read(1), 0});
    wait_senders_empty(4'b0010, 500);
    wait_cycles(20);
    fabric_cpl_ready_mode[1] = 1;
    trigger_software(1);
    wait_cycles(200);
    fabric_cpl_ready_mode[1] = 0;
    port_eg_ready_mode[1] = 0;
    wait_answered(4'b0010, 1000, "answers behind a stalled fabric");
    wait_flush_done(1, 1000);
    release_port(1, 1);
    held[1].delete();
    dev_mode[1] = 0;

    // Clear ignored during the flush: header stream stalled by the fabric
    dev_mode[0] = 1;
    held[0].delete();
    for (int i = 0; i < 40; i++)
      eg_txq[0].push_back('{random_read(0), 0});
    wait_sent(0, 40, 500, "clear during flush");
    fabric_cpl_ready_mode[0] = 1;
    trigger_software(0);
    wait_cycles(200);
    cfg_write(0, DW_STATUS, 4'b0001, 32'h1);
    expect_reg(0, DW_STATUS, 32'h1, 32'h1, "clear during the flush");
    expect_reg(0, DW_PORT, 32'h0001_0000, 32'h0001_0000, "Flush Busy");
    begin
      int eg_before = model.eg_accepted[0];
      int in_before = model.in_accepted[0];
      eg_txq[0].push_back('{make_posted(0), 0});
      in_txq[0].push_back('{make_posted(0), 0});
      wait_cycles(100);
      if (model.eg_accepted[0] != eg_before || model.in_accepted[0] != in_before)
        model.error("port 0: fabric0_eg_ or port0_in_ accepted a descriptor during the flush");
    end
    fabric_cpl_ready_mode[0] = 0;
    wait_answered(4'b0001, 1000, "clear during flush");
    wait_flush_done(0, 1000);

    // link-down during the walk, then a release while the link is down
    release_port(0, 1);
    for (int i = 0; i < 60; i++)
      eg_txq[0].push_back('{random_read(0), 0});
    wait_sent(0, 40 + 60, 800, "link-down walk");
    fabric_cpl_ready_mode[0] = 3;
    trigger_software(0);
    wait_cycles(30);
    aux_drive_link(0, 1'b0);
    wait_answered(4'b0001, 2000, "link-down walk");
    fabric_cpl_ready_mode[0] = 0;
    wait_flush_done(0, 1000);
    release_port(0, 0);
    held[0].delete();
    dev_mode[0] = 0;
    for (int i = 0; i < 4; i++) begin
      eg_txq[0].push_back('{random_read(0), 0});
      eg_txq[0].push_back('{make_posted(0), 0});
    end
    wait_answered(4'b0001, 500, "NP answered in link-down hold");
    expect_reg(0, DW_STATUS, 32'h1, 32'h0, "no new trigger in link-down hold");
    link_up_port(0);
    eg_txq[0].push_back('{random_read(0), 0});
    wait_answered(4'b0001, 500, "after retrain");
    trigger_link_down(0);
    wait_flush_done(0, 1000);
    expect_reg(0, DW_STATUS, 32'h67, 32'h01, "new fall triggers");
    release_port(0, 0);
    link_up_port(0);

    // error trigger, link held down by the port, clear while down, retrain
    trigger_error(3);
    wait_cycles(10);
    aux_drive_link(3, 1'b0);
    wait_flush_done(3, 1000);
    release_port(3, 0);
    eg_txq[3].push_back('{random_read(3), 0});
    wait_answered(4'b1000, 500, "link-down hold");
    wait_cycles(200);
    expect_reg(3, DW_STATUS, 32'h1, 32'h0, "status stays clear while the link is down");
    headers_seen[3] = 0;
    trigger_software(3);
    wait_flush_done(3, 500);
    expect_reg(3, DW_STATUS, 32'h67, 32'h27, "software trigger in link-down hold");
    if (headers_seen[3] != 0)
      model.error($sformatf("port 3: %0d headers from a flush in link-down hold", headers_seen[3]));
    release_port(3, 0);
    link_up_port(3);
    expect_reg(3, DW_STATUS, 32'h1, 32'h0, "retrained");
    trigger_link_down(3);
    wait_flush_done(3, 1000);
    expect_reg(3, DW_STATUS, 32'h67, 32'h01, "only a new fall triggers");
    release_port(3, 0);
    link_up_port(3);

    // pre-trigger traffic held at both links, then tag reuse across the release.
    // Posted writes ahead of U's completion keep it in the ingress queue, so the walk answers U.
    dev_mode[2] = 1;
    held[2].delete();
    key = next_key(2);
    eg_txq[2].push_back('{make_read(2, key, 64), 0});
    wait_sent(2, 1, 300, "stale completion");
    begin
      dpc_request u = held[2][0];
      fabric_in_ready_mode[2] = 1;
      for (int i = 0; i < 16; i++)
        in_txq[2].push_back('{make_posted(2), 0});
      dev_split_pct = 0;
      release_held(2, 1);
      port_eg_ready_mode[2] = 1;
      eg_txq[2].push_back('{random_read(2), 0});
      wait_cycles(60);
      trigger_software(2);
      wait_cycles(400);
      if (u.state != REQ_DONE || !u.synthesized)
        model.error("port 2: read U not answered by the walk while its completion waited in the ingress queue");
      cfg_write(2, DW_STATUS, 4'b0001, 32'h1);
      expect_reg(2, DW_STATUS, 32'h1, 32'h1, "clear with pre-trigger ingress held");
      eg_txq[2].push_back('{make_read(2, key, 32), 0});
      wait_cycles(100);
      port_eg_ready_mode[2] = 0;
      wait_cycles(100);
      fabric_in_ready_mode[2] = 0;
      wait_answered(4'b0100, 1000, "stale completion");
      wait_flush_done(2, 500);
      release_port(2, 1);
      dev_mode[2] = 0;
      eg_txq[2].push_back('{make_read(2, key, 48), 0});
      wait_answered(4'b0100, 500, "reused tag after release");
    end

    // a lost read, its tag reused, then a link fall gives exactly one completion
    for (int variant = 0; variant < 4; variant++)
      lost_read_reuse(3, variant);

    // DPC enabled during a flush without status: a trigger contains the port,
    // and a status clear releases it
    case_begin("trigger_in_flush");
    flush_with_trigger(0, 1, 0, 2'b01, "release: software trigger in the drain of a flush at 00");
    flush_with_trigger(1, 2, 1, 2'b10, "release: error rise in the walk of a flush at 00");
    case_end();

    // clear against held ingress, egress in a completion stall
    clear_hold_case(2, 3);
    np_stall_case(1, 0, 400);
    quiet_all(2000);
    for (int p = 0; p < 4; p++)
      check_unexpected(p);
  endtask

  // --------------------------------------------------------------------------
  // DPC Trigger Enable rules
  // --------------------------------------------------------------------------

  task automatic case_begin(input string name);
    case_name   = name;
    case_errors = model.errors;
  endtask

  task automatic case_end();
    int count = model.errors - case_errors;
    $display("CASE %s %s (%0d errors)", case_name, (count == 0) ? "PASS" : "FAIL", count);
  endtask

  // Number of the first core_clk rising edge after a time, counted as cycle
  function automatic int cycle_after(realtime at);
    longint at_ps   = longint'(at * 1000.0);
    longint half_ps = longint'(period_ns * 500.0);
    if (at_ps < half_ps)
      return 1;
    return int'((at_ps - half_ps) / (2 * half_ps)) + 2;
  endfunction

  // Flush over, whatever the status
  task automatic wait_flush_over(input int p, input int limit);
    bit [31:0] data;
    int start = cycle;
    wait_cycles(30);
    forever begin
      cfg_read(p, DW_PORT, data);
      if (!data[16])
        break;
      if (cycle - start > limit) begin
        model.error($sformatf("port %0d: Flush Busy still set after %0d cycles", p, limit));
        break;
      end
      wait_cycles(8);
    end
    if (model.mode[p] == MODE_TRANSITION)
      model.settle_containment(p);
  endtask

  // A flush with DPC disabled ends in LINKDOWN with no status, and the port
  // returns to RUN on link up as after a release with the link down
  task automatic check_flush_uncontained(input int p, input string what);
    wait_flush_over(p, 2000);
    expect_reg(p, DW_STATUS, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0004_0000, what);
    repeat (4) @(posedge aux_clk);
    if (aux_contained_seen[p])
      model.error($sformatf("port %0d %s: aux_contained rose", p, what));
    model.begin_release(p);
    model.settle_containment(p);
  endtask

  // Descriptors still flow and no header appears while a port runs on
  task automatic check_traffic_untouched(input int p, input int eg_before, input int in_before, input int headers_before,
                                         input string what);
    if (model.eg_delivered[p] <= eg_before || model.in_delivered[p] <= in_before)
      model.error($sformatf("port %0d %s: traffic stopped (egress %0d to %0d, ingress %0d to %0d)", p, what,
                            eg_before, model.eg_delivered[p], in_before, model.in_delivered[p]));
    if (headers_seen[p] != headers_before)
      model.error($sformatf("port %0d %s: %0d synthesized completions", p, what, headers_seen[p] - headers_before));
    if (aux_contained_seen[p])
      model.error($sformatf("port %0d %s: aux_contained rose", p, what));
    expect_reg(p, DW_STATUS, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0002_0000, what);
  endtask

  // Reads outstanding at the device, so that a flush has entries to walk
  task automatic hold_reads(input int p, input int count);
    dev_mode[p] = 1;
    held[p].delete();
    for (int i = 0; i < count; i++)
      eg_txq[p].push_back('{random_read(p), 0});
    wait_sent(p, count, 500, "reads held");
  endtask

  task automatic contain_and_release(input int p, input bit [31:0] reason, input string what);
    wait_answered(4'(1 << p), 2000, what);
    wait_flush_done(p, 1000);
    expect_reg(p, DW_STATUS, 32'h67, reason, what);
    release_port(p, 1);
    held[p].delete();
    dev_mode[p] = 0;
  endtask

  // Trigger Enable reads 00 after every core reset, also to a read taken in
  // the first cycle that the completer accepts, whatever the value before
  task automatic test_enable_reset();
    bit [31:0] data;
    bring_up(4'hF, 1'b0);

    case_begin("reset_value");
    for (int p = 0; p < 4; p++) begin
      expect_reg(p, DW_CONTROL, 32'hFFFF_FFFF, 32'h0000_0080, "Trigger Enable after reset");
      expect_reg(p, DW_STATUS,  32'hFFFF_FFFF, 32'h0,         "status after reset");
    end
    case_end();

    case_begin("vendor_header");
    for (int p = 0; p < 4; p++) begin
      expect_reg(p, DW_VENDOR_CAP, 32'hFFFF_FFFF, 32'h0001_000B, "Vendor Capability Header");
      expect_reg(p, DW_VENDOR_HDR, 32'hFFFF_FFFF, VENDOR_HEADER, "Vendor Header");
    end
    cfg_write(2, DW_VENDOR_HDR, 4'hF, 32'h0);
    expect_reg(2, DW_VENDOR_HDR, 32'hFFFF_FFFF, VENDOR_HEADER, "Vendor Header read-only");
    case_end();

    case_begin("first_read_after_reset");
    fill_np_pct   = 30;
    fill_cpl_pct  = 20;
    dev_delay_min = 4;
    dev_delay_max = 40;
    dev_split_pct = 50;
    for (int round = 0; round < 4; round++) begin
      int index [4];
      int release_cycle;
      for (int p = 0; p < 4; p++) begin
        bit [1:0] value = 2'(1 + (p + round) % 3);
        cfg_write(p, DW_CONTROL, 4'b0100, {13'd0, 1'b1, value, 16'd0});
        expect_reg(p, DW_CONTROL, 32'hFFFF_FFFF, {13'd0, 1'b1, value, 16'h0080}, "before the core reset");
      end
      for (int p = 0; p < 4; p++) begin
        fab_fill[p] = 1;
        dev_fill[p] = 1;
      end
      wait_cycles(rand_range(200, 400));

      // reads queued in reset, so the first is offered from the release on
      reset_enables = 0;
      fork
        core_reset_pulse(CORE_RESET_MIN + round);
        begin
          wait_cycles(3);
          for (int i = 0; i < 4; i++)
            index[i] = cfg_queue(0, (round + i) % 4, DW_CONTROL, 4'hF, 0);
        end
      join
      reset_enables = 1;
      release_cycle = cycle_after(core_release_time);
      for (int i = 0; i < 4; i++) begin
        cfg_wait(index[i], data);
        if (data != 32'h0000_0080)
          model.error($sformatf("port %0d: DPC Control reads %08h after a core reset, expected 00000080", (round + i) % 4,
                                data));
      end
      if (cfg_accept_cycle[index[0]] != release_cycle + CORE_READY_EDGE)
        model.error($sformatf("first read after the core reset accepted at edge %0d of the release, expected %0d",
                              cfg_accept_cycle[index[0]] - release_cycle + 1, CORE_READY_EDGE + 1));
      for (int p = 0; p < 4; p++)
        held[p].delete();
      begin
        int last = queue_enables();
        cfg_wait(last, data);
      end
      wait_cycles(SETTLE_CYCLES);
      for (int p = 0; p < 4; p++) begin
        expect_reg(p, DW_PORT, 32'h0007_FFFF, 32'h0002_0000, "after core reset");
        expect_reg(p, DW_CONTROL, 32'hFFFF_FFFF, 32'h0001_0080, "enabled after core reset");
        model.settle_run(p);
      end
    end
    quiet_all(4000);
    case_end();
  endtask

  // Software and error triggers with DPC disabled and enabled, byte enables,
  // and triggers in FLUSH and CONTAINED
  task automatic test_enable_off();
    int eg_before [4];
    int in_before [4];
    int headers_before [4];
    bring_up(4'hF, 1'b0);
    fill_np_pct   = 30;
    fill_cpl_pct  = 20;
    dev_delay_min = 4;
    dev_delay_max = 30;
    dev_split_pct = 50;
    for (int p = 0; p < 4; p++) begin
      fab_fill[p] = 1;
      dev_fill[p] = 1;
    end
    wait_cycles(300);

    // error rise at the reset value
    case_begin("error_rise_disabled");
    for (int p = 0; p < 4; p++) begin
      expect_reg(p, DW_CONTROL, 32'hFFFF_FFFF, 32'h0000_0080, "Trigger Enable before the error rise");
      aux_contained_seen[p] = 0;
      eg_before[p]      = model.eg_delivered[p];
      in_before[p]      = model.in_delivered[p];
      headers_before[p] = headers_seen[p];
    end
    @(posedge aux_clk);
    aux_err_trigger <= 4'hF;
    wait_cycles(300);
    for (int p = 0; p < 4; p++)
      check_traffic_untouched(p, eg_before[p], in_before[p], headers_before[p], "error rise at 00");
    @(posedge aux_clk);
    aux_err_trigger <= 4'h0;
    case_end();

    case_begin("software_disabled");
    for (int p = 0; p < 4; p++) begin
      eg_before[p]      = model.eg_delivered[p];
      in_before[p]      = model.in_delivered[p];
      headers_before[p] = headers_seen[p];
      cfg_write(p, DW_CONTROL, 4'b0100, 32'h0040_0000);
      expect_reg(p, DW_CONTROL, 32'hFFFF_FFFF, 32'h0000_0080, "software trigger at 00 reads 0");
      cfg_write(p, DW_CONTROL, 4'b0100, 32'h0044_0000);
      expect_reg(p, DW_CONTROL, 32'hFFFF_FFFF, 32'h0004_0080, "software trigger at 00 reads 0");
    end
    wait_cycles(200);
    for (int p = 0; p < 4; p++) begin
      check_traffic_untouched(p, eg_before[p], in_before[p], headers_before[p], "software trigger at 00");
      cfg_write(p, DW_CONTROL, 4'b0100, 32'h0000_0000);
    end
    case_end();

    case_begin("byte_enable_2_clear");
    for (int p = 0; p < 4; p++) begin
      eg_before[p]      = model.eg_delivered[p];
      in_before[p]      = model.in_delivered[p];
      headers_before[p] = headers_seen[p];
      cfg_write(p, DW_CONTROL, 4'b1011, 32'hFFFF_FFFF);
      expect_reg(p, DW_CONTROL, 32'hFFFF_FFFF, 32'h0000_0080, "byte 2 clear at 00");
      cfg_write(p, DW_CONTROL, 4'b0100, 32'h0001_0000);
      cfg_write(p, DW_CONTROL, 4'b1011, 32'hFFFC_FFFF);
      expect_reg(p, DW_CONTROL, 32'hFFFF_FFFF, 32'h0001_0080, "byte 2 clear at 01");
    end
    wait_cycles(200);
    for (int p = 0; p < 4; p++)
      check_traffic_untouched(p, eg_before[p], in_before[p], headers_before[p], "writes without byte 2");
    case_end();

    case_begin("software_disable_same_write");
    for (int p = 0; p < 4; p++) begin
      eg_before[p]      = model.eg_delivered[p];
      in_before[p]      = model.in_delivered[p];
      headers_before[p] = headers_seen[p];
      cfg_write(p, DW_CONTROL, 4'b0100, 32'h0040_0000);
      expect_reg(p, DW_CONTROL, 32'hFFFF_FFFF, 32'h0000_0080, "Trigger Enable 00 with Software Trigger");
    end
    wait_cycles(200);
    for (int p = 0; p < 4; p++)
      check_traffic_untouched(p, eg_before[p], in_before[p], headers_before[p], "Trigger Enable 00 with Software Trigger");
    case_end();

    for (int p = 0; p < 4; p++) begin
      fab_fill[p] = 0;
      dev_fill[p] = 0;
    end
    quiet_all(3000);

    case_begin("software_enable_same_write");
    for (int p = 0; p < 4; p++) begin
      hold_reads(p, 6);
      cfg_write(p, DW_CONTROL, 4'b0100, 32'h0041_0000);
      settle_after(p, FREEZE_BOUND);
      expect_reg(p, DW_STATUS, 32'h67, 32'h27, "Trigger Enable 01 with Software Trigger");
      expect_reg(p, DW_CONTROL, 32'hFFFF_FFFF, 32'h0001_0080, "Trigger Enable 01 with Software Trigger");
      release_held(p, 2);
      contain_and_release(p, 32'h27, "Trigger Enable 01 with Software Trigger");
    end
    case_end();

    case_begin("software_at_10_and_11");
    for (int p = 0; p < 4; p++) begin
      bit [1:0] value = (p % 2) ? 2'b11 : 2'b10;
      cfg_write(p, DW_CONTROL, 4'b0100, {14'd0, value, 16'd0});
      expect_reg(p, DW_CONTROL, 32'hFFFF_FFFF, {14'd0, value, 16'h0080}, "Trigger Enable 10 or 11");
      hold_reads(p, 4);
      trigger_software(p);
      contain_and_release(p, 32'h27, "software trigger at 10 or 11");
      value = (p % 2) ? 2'b10 : 2'b11;
      cfg_write(p, DW_CONTROL, 4'b0100, {14'd0, value, 16'd0});
      hold_reads(p, 4);
      trigger_software(p);
      contain_and_release(p, 32'h27, "software trigger at 10 or 11");
    end
    case_end();

    case_begin("error_at_10_and_11");
    for (int p = 0; p < 4; p++) begin
      bit [1:0] value = (p % 2) ? 2'b11 : 2'b10;
      cfg_write(p, DW_CONTROL, 4'b0100, {14'd0, value, 16'd0});
      hold_reads(p, 4);
      trigger_error(p);
      contain_and_release(p, 32'h05, "error rise at 10 or 11");
    end
    case_end();

    // A software trigger while contained keeps the error reason
    case_begin("software_in_contained");
    for (int p = 0; p < 4; p++) begin
      cfg_write(p, DW_CONTROL, 4'b0100, 32'h0001_0000);
      hold_reads(p, 4);
      trigger_error(p);
      wait_answered(4'(1 << p), 2000, "software trigger in CONTAINED");
      wait_flush_done(p, 1000);
      cfg_write(p, DW_CONTROL, 4'b0100, 32'h0041_0000);
      wait_cycles(50);
      expect_reg(p, DW_STATUS, 32'h67, 32'h05, "software trigger in CONTAINED");
      expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0002_0000, "software trigger in CONTAINED");
      release_port(p, 1);
      held[p].delete();
      dev_mode[p] = 0;
    end
    case_end();

    // The header stream is stalled, so the flush is still running when the
    // software trigger arrives, and the first trigger's outcome holds
    case_begin("software_in_flush");
    for (int p = 0; p < 4; p++) begin
      hold_reads(p, 24);
      fabric_cpl_ready_mode[p] = 1;
      trigger_error(p);
      wait_cycles(100);
      expect_reg(p, DW_PORT, 32'h0001_0000, 32'h0001_0000, "Flush Busy before the software trigger");
      cfg_write(p, DW_CONTROL, 4'b0100, 32'h0041_0000);
      expect_reg(p, DW_PORT, 32'h0001_0000, 32'h0001_0000, "Flush Busy after the software trigger");
      fabric_cpl_ready_mode[p] = 0;
      contain_and_release(p, 32'h05, "software trigger in FLUSH");
    end
    case_end();

    // With DPC disabled a link fall flushes without status. Trigger Enable 01
    // and a Software Trigger in one write during that flush contain the port,
    // and the flush runs on to CONTAINED
    case_begin("software_in_uncontained_flush");
    for (int p = 0; p < 4; p++) begin
      cfg_write(p, DW_CONTROL, 4'b0100, 32'h0000_0000);
      hold_reads(p, 24);
      fabric_cpl_ready_mode[p] = 1;
      aux_contained_seen[p] = 0;
      trigger_link_down(p);
      wait_cycles(100);
      expect_reg(p, DW_PORT, 32'h0001_0000, 32'h0001_0000, "Flush Busy before the software trigger");
      cfg_write(p, DW_CONTROL, 4'b0100, 32'h0041_0000);
      expect_reg(p, DW_PORT, 32'h0001_0000, 32'h0001_0000, "Flush Busy after the software trigger");
      expect_reg(p, DW_STATUS, 32'h67, 32'h27, "software trigger in a flush at 00, during the flush");
      fabric_cpl_ready_mode[p] = 0;
      wait_answered(4'(1 << p), 2000, "software trigger in a flush at 00");
      wait_flush_done(p, 1000);
      expect_reg(p, DW_STATUS, 32'h67, 32'h27, "software trigger in a flush at 00");
      expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0, "software trigger in a flush at 00");
      expect_reg(p, DW_CONTROL, 32'hFFFF_FFFF, 32'h0001_0080, "Trigger Enable written during the flush");
      release_port(p, 0);
      link_up_port(p);
      held[p].delete();
      dev_mode[p] = 0;
    end
    case_end();

    for (int p = 0; p < 4; p++)
      eg_txq[p].push_back('{random_read(p), 0});
    quiet_all(2000);
    for (int p = 0; p < 4; p++)
      check_unexpected(p);
  endtask

  // Link fall against partial and last completions in flight, with DPC
  // disabled or enabled. The completions of reads in 32 consecutive sets
  // wait in the ingress queue and are released about when the walk, which
  // skips two empty way entries a cycle, reaches the first of those sets.
  // The pin falls at a falling aux_clk edge, so that both simulators sample
  // it at the next rising edge.
  task automatic race_link_port(input int p, input int rounds, input bit enabled);
    for (int round = 0; round < rounds; round++) begin
      dpc_request reqs [$];
      int base = $urandom_range(95);
      dev_mode[p] = 1;
      held[p].delete();
      for (int i = 0; i < 32; i++) begin
        int key = key_for_set(base + i, (p << 12) | (round << 6) | i | 19'h50000 | (enabled << 17));
        eg_txq[p].push_back('{make_np(0, key, $urandom_range(7), $urandom_range(7), $urandom_range(127),
                                      rand_range(130, 500)), 0});
      end
      wait_sent(p, 32, 2000, "link race");
      for (int i = 0; i < held[p].size(); i++)
        reqs.push_back(held[p][i]);
      held[p].delete();
      fabric_in_ready_mode[p] = 1;
      foreach (reqs[i]) begin
        int bytes = np_bytes(reqs[i].desc);
        int lower = int'(reqs[i].desc[19:13]);
        int total = ((lower & 3) + bytes + 3) / 4;
        int first = rand_range(1, total - 1);
        int delivered = 4 * first - (lower & 3);
        in_txq[p].push_back('{make_cpl(0, reqs[i].key, lower, bytes, first), cycle});
        in_txq[p].push_back('{make_cpl(0, reqs[i].key, (lower + delivered) % 128, bytes - delivered, total - first), cycle});
      end
      wait_cycles(150);
      aux_contained_seen[p] = 0;
      model.begin_containment(p);
      @(negedge aux_clk);
      aux_link_up[p] <= 1'b0;
      settle_after(p, FREEZE_BOUND);
      wait_cycles(base + rand_range(0, 20));
      fabric_in_ready_mode[p] = 0;
      wait_answered(4'(1 << p), 4000, "link race");
      wait_senders_empty(4'(1 << p), 2000);
      if (enabled) begin
        wait_flush_done(p, 2000);
        expect_reg(p, DW_STATUS, 32'h67, 32'h01, "link fall at 01");
        release_port(p, 0);
      end else
        check_flush_uncontained(p, "link fall at 00");
      link_up_port(p);
      expect_reg(p, DW_STATUS, 32'hFFFF_FFFF, 32'h0, "after link up");
      dev_mode[p] = 0;
    end
  endtask

  task automatic test_link_off();
    int real_before;
    int partial_before;
    bring_up(4'hF, 1'b0);
    dev_ur_pct = 0;

    for (int half = 0; half < 2; half++) begin
      bit [3:0] disabled = half ? 4'b1100 : 4'b0011;
      for (int p = 0; p < 4; p++)
        if (!disabled[p])
          cfg_write(p, DW_CONTROL, 4'b0100, 32'h0001_0000);
        else
          cfg_write(p, DW_CONTROL, 4'b0100, 32'h0000_0000);

      case_begin("link_fall_disabled");
      real_before    = model.real_terminations.sum();
      partial_before = model.headers_after_partial.sum();
      fork
        race_link_port(half ? 2 : 0, 6, 0);
        race_link_port(half ? 3 : 1, 6, 0);
      join
      $display("link fall at 00, ports %b: %0d real terminations, %0d walk headers after a partial completion",
               disabled, model.real_terminations.sum() - real_before, model.headers_after_partial.sum() - partial_before);
      if (model.real_terminations.sum() == real_before || model.headers_after_partial.sum() == partial_before)
        model.error("link fall at 00: completions did not meet the walk");
      case_end();

      case_begin("link_fall_enabled");
      fork
        race_link_port(half ? 0 : 2, 3, 1);
        race_link_port(half ? 1 : 3, 3, 1);
      join
      case_end();
    end
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 8; i++)
        eg_txq[p].push_back('{random_read(p), 0});
    quiet_all(3000);
    for (int p = 0; p < 4; p++)
      check_unexpected(p);
  endtask

  // Uncorrectable errors with DPC disabled: a lookup of a live way entry, and
  // the walk of a flush that a link fall started, which the error contains
  task automatic test_ecc_off();
    int key;
    bring_up(4'hF, 1'b0);
    dev_split_pct = 0;
    dev_ur_pct    = 0;
    dev_delay_min = 2;
    dev_delay_max = 6;
    fill_np_pct   = 30;
    fill_cpl_pct  = 20;

    case_begin("ecc_disabled");
    expect_reg(2, DW_CONTROL, 32'hFFFF_FFFF, 32'h0000_0080, "before the double error");
    for (int p = 0; p < 4; p++)
      if (p != 2) begin
        fab_fill[p] = 1;
        dev_fill[p] = 1;
      end
    dev_mode[2] = 1;
    held[2].delete();
    key = key_for_set(50, 19'h3_3333);
    eg_txq[2].push_back('{make_read(2, key, 100), 0});
    for (int i = 0; i < 5; i++)
      eg_txq[2].push_back('{make_read(2, next_key(2), 100), 0});
    wait_sent(2, 6, 300, "way double error at 00");
    inject(2, "u_tracker.u_way0_ram", 50, 64'h0000_0800_0000_0100, 2);
    inject(2, "u_tracker.u_way1_ram", 50, 64'h0000_0800_0000_0100, 2);
    held[2][0].corrupt = 1;
    model.begin_containment(2);
    release_held(2, 1);
    wait_cycles(100);
    model.settle_containment(2);
    wait_answered(4'b0100, 2000, "way double error at 00");
    wait_flush_done(2, 1000);
    expect_reg(2, DW_STATUS, 32'h67, 32'h01, "ECC reason at 00");
    for (int p = 0; p < 4; p++)
      if (p != 2)
        expect_reg(p, DW_STATUS, 32'h1, 32'h0, "other ports run on");
    held[2].delete();
    release_port(2, 1);
    dev_mode[2] = 0;
    for (int p = 0; p < 4; p++) begin
      fab_fill[p] = 0;
      dev_fill[p] = 0;
    end
    quiet_all(3000);
    case_end();

    case_begin("ecc_in_uncontained_flush");
    dev_mode[1] = 1;
    held[1].delete();
    key = key_for_set(70, 19'h3_4444);
    eg_txq[1].push_back('{make_read(1, key, 100), 0});
    for (int i = 0; i < 5; i++)
      eg_txq[1].push_back('{make_read(1, next_key(1), 100), 0});
    wait_sent(1, 6, 300, "way double error before a link fall at 00");
    inject(1, "u_tracker.u_way0_ram", 70, 64'h0000_0800_0000_0100, 2);
    inject(1, "u_tracker.u_way1_ram", 70, 64'h0000_0800_0000_0100, 2);
    held[1][0].corrupt = 1;
    wait_cycles(40);
    expect_reg(1, DW_STATUS, 32'hFFFF_FFFF, 32'h0, "before the link fall");
    expect_reg(1, DW_CONTROL, 32'hFFFF_FFFF, 32'h0000_0080, "Trigger Enable before the link fall");
    aux_contained_seen[1] = 0;
    trigger_link_down(1);
    wait_answered(4'b0010, 2000, "walk over a double error at 00");
    wait_flush_done(1, 1000);
    expect_reg(1, DW_STATUS, 32'h67, 32'h01, "ECC in a flush at 00");
    expect_reg(1, DW_PORT, 32'h0007_0000, 32'h0, "ECC in a flush at 00");
    held[1].delete();
    release_port(1, 0);
    link_up_port(1);
    dev_mode[1] = 0;
    case_end();

    for (int p = 0; p < 4; p++)
      eg_txq[p].push_back('{random_read(p), 0});
    quiet_all(3000);
    for (int p = 0; p < 4; p++)
      check_unexpected(p);
  endtask

  // One Trigger Enable write against an aux_err_trigger rise or a link fall
  // on an idle port. The pin moves at a falling aux_clk edge, so the next
  // rising edge samples it in either simulator, and the write is queued so
  // that its acceptance edge lies the given offset before the first core_clk
  // edge after that sample.
  task automatic enable_race_step(input int p, input bit link, input bit [1:0] old_value, input bit [1:0] new_value,
                                  input int offset, output bit contained);
    realtime sample_time;
    realtime sample_seen;
    int first_edge;
    int accept;
    int index;
    int new_from;
    bit [31:0] data;
    bit either;
    bit expected;
    string what;

    what = link ? "link fall" : "error rise";
    what = $sformatf("%s, Trigger Enable %02b to %02b, offset %0d", what, old_value, new_value, offset);
    cfg_write(p, DW_CONTROL, 4'b0100, {14'd0, old_value, 16'd0});
    wait_cycles(20);
    aux_contained_seen[p] = 0;

    @(negedge aux_clk);
    sample_time = $realtime + 5.0;
    first_edge  = cycle_after(sample_time);
    accept      = first_edge - offset;
    if (link) begin
      model.begin_containment(p);
      aux_link_up[p] <= 1'b0;
    end else
      aux_err_trigger[p] <= 1'b1;
    fork
      begin
        @(posedge aux_clk);
        sample_seen = $realtime;
      end
    join_none
    if (cycle > accept - 2)
      model.error($sformatf("port %0d %s: write needed at cycle %0d, now %0d", p, what, accept - 2, cycle));
    while (cycle < accept - 2)
      @(negedge core_clk);
    index = cfg_queue(1, p, DW_CONTROL, 4'b0100, {14'd0, new_value, 16'd0});
    cfg_wait(index, data);
    if (sample_seen != sample_time)
      model.error($sformatf("port %0d %s: aux sample at %0t, expected %0t", p, what, sample_seen, sample_time));
    if (cfg_accept_cycle[index] != accept)
      model.error($sformatf("port %0d %s: write accepted at cycle %0d, expected %0d", p, what, cfg_accept_cycle[index],
                            accept));
    wait_cycles(40);

    new_from = link ? LINK_NEW_OFFSET : ERROR_NEW_OFFSET;
    either   = offset == new_from - 1 && !exact_capture;
    expected = ((offset >= new_from) ? new_value : old_value) != 2'b00;
    cfg_read(p, DW_STATUS, data);
    contained = data[0];
    if (!either && contained != expected)
      model.error($sformatf("port %0d %s: %s (first core edge after the sample %0d, write accepted at %0d)", p, what,
                            contained ? "contained" : "not contained", first_edge, accept));

    if (!link) begin
      aux_drive_err(p, 1'b0);
      if (contained) begin
        model.begin_containment(p);
        wait_flush_done(p, 1000);
        expect_reg(p, DW_STATUS, 32'h67, 32'h05, what);
        release_port(p, 1);
      end else begin
        wait_cycles(100);
        expect_reg(p, DW_STATUS, 32'hFFFF_FFFF, 32'h0, what);
        expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0002_0000, what);
        if (aux_contained_seen[p])
          model.error($sformatf("port %0d %s: aux_contained rose", p, what));
      end
    end else begin
      if (contained) begin
        wait_flush_done(p, 1000);
        expect_reg(p, DW_STATUS, 32'h67, 32'h01, what);
        release_port(p, 0);
      end else
        check_flush_uncontained(p, what);
      link_up_port(p);
    end
  endtask

  task automatic enable_race_sweep(input bit link, input bit [1:0] old_value, input bit [1:0] new_value);
    int first = link ? LINK_RACE_FIRST : ERROR_RACE_FIRST;
    int last  = link ? LINK_RACE_LAST : ERROR_RACE_LAST;
    string event_name = link ? "link fall" : "error rise";
    string pattern = "";
    for (int offset = first; offset <= last; offset++) begin
      bit contained;
      enable_race_step((offset - first) % 4, link, old_value, new_value, offset, contained);
      pattern = {pattern, contained ? "C" : "-"};
    end
    $display("enable race %s, Trigger Enable %02b to %02b, offsets %0d to %0d: %s", event_name, old_value, new_value,
             first, last, pattern);
  endtask

  task automatic test_enable_race();
    bring_up(4'hF);
    cfg_cpl_ready_mode = 0;
    case_begin("race_error_enable");
    enable_race_sweep(0, 2'b00, 2'b01);
    case_end();
    case_begin("race_error_disable");
    enable_race_sweep(0, 2'b01, 2'b00);
    case_end();
    case_begin("race_link_enable");
    enable_race_sweep(1, 2'b00, 2'b01);
    case_end();
    case_begin("race_link_disable");
    enable_race_sweep(1, 2'b01, 2'b00);
    case_end();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 4; i++)
        eg_txq[p].push_back('{random_read(p), 0});
    quiet_all(2000);
  endtask

  // --------------------------------------------------------------------------
  // Uncorrectable errors during a flush
  // --------------------------------------------------------------------------

  localparam logic [63:0] DOUBLE_ERROR = 64'h0000_0200_0000_0008;

  // Edge sweep of a flush without status. Ten reads take both ways of
  // EDGE_SET and every CAM entry, so the walk's last answer comes from the
  // last CAM entry, just before F. The error is a double-bit upset in a real
  // queue word. Of eleven posted descriptors from the port held back by a
  // low fabricP_in_ready, the fabricP_in_ register, its skid register and the
  // tracker's eight-entry buffer take ten, and the eleventh waits unread in
  // the eleventh ingress word after a reset, which takes the upset. The first
  // queue read after fabricP_in_ready rises takes that word, and the state
  // registers see its error a fixed number of edges later, so the edge of
  // the rise sets the edge of the error. Nothing else in the flush depends
  // on the rise. The flush start S and its end F are seen at port_in_ready.
  localparam int EDGE_SET        = 77;
  localparam int EDGE_READS      = 2 + CAM_ENTRIES;
  localparam int EDGE_PAST_QUEUE = 10;
  localparam int EDGE_WORD       = 64 + EDGE_PAST_QUEUE;
  localparam int EDGE_FIRST      = -3;
  localparam int EDGE_LAST       = 2;

  function automatic string edge_name(int offset);
    if (offset == 0)
      return "F";
    return $sformatf("F%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
  endfunction

  function automatic dpc_request find_request(int p, int key);
    for (int i = 0; i < model.requests[p].size(); i++)
      if (model.requests[p][i].key == key && model.requests[p][i].state inside {REQ_QUEUED, REQ_SENT})
        return model.requests[p][i];
    return null;
  endfunction

  // A flush of port p with 32 reads outstanding at the device and an
  // uncorrectable error found in its drain (the word of a queued read) or in
  // its walk (a live way entry). The trigger is a link fall at Trigger Enable
  // 00 (0), a software trigger at 01 (1) or an aux_err_trigger rise at 01
  // (2). The reads sit in 32 consecutive sets from `base`, and their partial
  // and last completions wait in the ingress queue. The walk passes a set
  // every two cycles and the lookups take a completion every two cycles, so
  // letting the completions go about 2 * base - 24 cycles after the flush
  // start makes them meet the walk near the middle of those sets.
  task automatic flush_with_error(input int p, input int trigger, input bit in_walk, input bit [31:0] status,
                                  input string what);
    dpc_request reqs [$];
    dpc_request damaged;
    int base = rand_range(16, 80);
    int error_set = base + 40;
    int start;
    int real_before = model.real_terminations[p];
    int partial_before = model.headers_after_partial[p];
    int walk_before = model.headers_walk[p];

    cfg_write(p, DW_CONTROL, 4'b0100, (trigger == 0) ? 32'h0 : 32'h0001_0000);
    dev_mode[p] = 1;
    held[p].delete();
    for (int i = 0; i < 32; i++) begin
      int key = key_for_set(base + i, (p << 12) | i | 19'h6_0000 | (trigger << 8) | (in_walk << 11));
      eg_txq[p].push_back('{make_np(0, key, $urandom_range(7), $urandom_range(7), $urandom_range(127),
                                    rand_range(130, 500)), 0});
    end
    if (in_walk)
      eg_txq[p].push_back('{make_read(p, key_for_set(error_set, 19'h6_7000 | (p << 4) | trigger), 64), 0});
    wait_sent(p, 32 + in_walk, 2000, what);
    for (int i = 0; i < 32; i++)
      reqs.push_back(held[p][i]);

    // the upset of a live way entry, taken by lookups of an unused key
    if (in_walk) begin
      damaged = held[p][32];
      inject(p, "u_tracker.u_way0_ram", error_set, DOUBLE_ERROR, 2);
      inject(p, "u_tracker.u_way1_ram", error_set, DOUBLE_ERROR, 2);
      damaged.corrupt = 1;
      wait_senders_empty(4'(1 << p), 500);
      wait_cycles(40);
    end
    held[p].delete();

    fabric_in_ready_mode[p] = 1;
    foreach (reqs[i]) begin
      int bytes = np_bytes(reqs[i].desc);
      int lower = int'(reqs[i].desc[19:13]);
      int total = ((lower & 3) + bytes + 3) / 4;
      int first = rand_range(1, total - 1);
      int delivered = 4 * first - (lower & 3);
      in_txq[p].push_back('{make_cpl(0, reqs[i].key, lower, bytes, first), cycle});
      in_txq[p].push_back('{make_cpl(0, reqs[i].key, (lower + delivered) % 128, bytes - delivered, total - first), cycle});
    end
    wait_cycles(150);

    // With the port's NP credit withheld and the egress queue empty, six
    // reads wait in egress words 0 to 5 in order, and word 2 takes the upset
    if (!in_walk) begin
      int keys [6];
      port_np_low[p] = 1;
      wait_cycles(8);
      for (int i = 0; i < 6; i++) begin
        keys[i] = key_for_set(error_set + i, 19'h6_8000 | (p << 4) | trigger);
        eg_txq[p].push_back('{make_read(p, keys[i], 32), 0});
      end
      wait_senders_empty(4'(1 << p), 300);
      wait_cycles(20);
      damaged = find_request(p, keys[2]);
      if (damaged == null || model.queued_requests(p) != 6)
        model.error($sformatf("port %0d %s: %0d reads queued, expected 6", p, what, model.queued_requests(p)));
      inject(p, "u_queue.u_ram", 2, DOUBLE_ERROR, 1);
      if (damaged != null)
        damaged.corrupt = 1;
      wait_senders_empty(4'(1 << p), 300);
      wait_cycles(20);
    end

    expect_reg(p, DW_STATUS, 32'hFFFF_FFFF, 32'h0, {what, ", before the trigger"});
    aux_contained_seen[p] = 0;
    in_ready_changes[p].delete();
    case (trigger)
      0:       trigger_link_down(p);
      1:       trigger_software(p);
      default: trigger_error(p);
    endcase
    start = cycle;
    while (in_ready_changes[p].size() == 0 && cycle - start < 200)
      @(negedge core_clk);
    if (in_ready_changes[p].size() == 0)
      model.error($sformatf("port %0d %s: no flush start seen", p, what));
    wait_cycles(2 * base - 24 + rand_range(0, 12) - 6);
    fabric_in_ready_mode[p] = 0;
    wait_answered(4'(1 << p), 4000, what);
    wait_senders_empty(4'(1 << p), 2000);
    wait_flush_done(p, 2000);
    expect_reg(p, DW_STATUS, 32'h67, status, what);
    expect_reg(p, DW_PORT, 32'h0005_0000, 32'h0, what);
    port_np_low[p] = 0;
    $display("port %0d %s: %0d real terminations, %0d walk headers, %0d after a partial completion", p, what,
             model.real_terminations[p] - real_before, model.headers_walk[p] - walk_before,
             model.headers_after_partial[p] - partial_before);
    if (model.real_terminations[p] == real_before || model.headers_walk[p] == walk_before ||
        model.headers_after_partial[p] == partial_before)
      model.error($sformatf("port %0d %s: completions did not meet the walk", p, what));

    // Contained: link up changes nothing, reads are answered, posted requests dropped
    if (trigger == 0) begin
      aux_drive_link(p, 1'b1);
      wait_cycles(SETTLE_CYCLES);
      expect_reg(p, DW_STATUS, 32'h67, status, {what, ", link up while contained"});
      expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0002_0000, {what, ", link up while contained"});
      if (check_aux_contained && !aux_contained[p])
        model.error($sformatf("port %0d %s: aux_contained low with the link up while contained", p, what));
    end
    eg_txq[p].push_back('{random_read(p), 0});
    eg_txq[p].push_back('{make_posted(p), 0});
    wait_answered(4'(1 << p), 300, {what, ", read while contained"});
    release_port(p, 1);
    if (damaged != null)
      damaged.state = REQ_LOST;
    dev_mode[p] = 0;
  endtask

  task automatic test_ecc_flush();
    bring_up(4'hF, 1'b0);
    dev_ur_pct = 0;
    case_begin("drain_error_link_fall");
    fork
      flush_with_error(0, 0, 0, 32'h01, "drain error in a flush at 00");
      flush_with_error(2, 0, 0, 32'h01, "drain error in a flush at 00");
    join
    case_end();
    case_begin("walk_error_link_fall");
    fork
      flush_with_error(1, 0, 1, 32'h01, "walk error in a flush at 00");
      flush_with_error(3, 0, 1, 32'h01, "walk error in a flush at 00");
    join
    case_end();
    for (int p = 0; p < 4; p++)
      eg_txq[p].push_back('{random_read(p), 0});
    quiet_all(3000);
    for (int p = 0; p < 4; p++)
      check_unexpected(p);
  endtask

  // An error during a flush that has status leaves the first reason
  task automatic test_ecc_reason();
    bring_up(4'hF, 1'b0);
    dev_ur_pct = 0;
    case_begin("software_reason_kept");
    fork
      flush_with_error(0, 1, 1, 32'h27, "walk error after a software trigger");
      flush_with_error(1, 1, 0, 32'h27, "drain error after a software trigger");
    join
    case_end();
    case_begin("error_reason_kept");
    fork
      flush_with_error(2, 2, 0, 32'h05, "drain error after an error trigger");
      flush_with_error(3, 2, 1, 32'h05, "walk error after an error trigger");
    join
    case_end();
    for (int p = 0; p < 4; p++)
      eg_txq[p].push_back('{random_read(p), 0});
    quiet_all(3000);
    for (int p = 0; p < 4; p++)
      check_unexpected(p);
  endtask

  // One link fall at Trigger Enable 00 on port p after a fresh reset, with
  // or without the upset, and fabricP_in_ready rising `rise` edges after the
  // flush start S. Returns F - S, the edges from F to a second flush (0 for
  // none), and the register `dword` as a read sees it at edge S + probe (a
  // read accepted at edge A reports edge A + 1). With error_at given, the
  // error is known to be found at edge S + error_at, and aux_contained must
  // stay low until then and be high four aux_clk edges later.
  task automatic edge_step(input int p, input bit upset, input int rise, input int dword, input int probe,
                           input int error_at, output int flush_edges, output int linkdown_edges,
                           output bit [31:0] sample);
    int start;
    int flush_start;
    int headers_after;
    string what;

    what = upset ? $sformatf("edge sweep, rise %0d", rise) : "edge sweep, no error";
    flush_edges    = 0;
    linkdown_edges = 0;
    sample         = '1;

    // the reset must not fall at a core_clk edge, where the monitor may see it before the outputs
    @(negedge core_clk);
    bring_up(4'hF, 1'b0);
    dev_mode[p] = 1;
    held[p].delete();
    conflict_fill(p, EDGE_SET, EDGE_READS, 19'h7_1000 + (p << 8));
    wait_sent(p, EDGE_READS, 500, what);
    held[p].delete();

    fabric_in_ready_mode[p] = 1;
    for (int i = 0; i <= EDGE_PAST_QUEUE; i++)
      in_txq[p].push_back('{make_posted(p), 0});
    wait_senders_empty(4'(1 << p), 300);
    wait_cycles(30);
    if (upset) begin
      model.in_fifo[p][EDGE_PAST_QUEUE].uncorrectable = 1;
      inject(p, "u_queue.u_ram", EDGE_WORD, DOUBLE_ERROR, 1);
      wait_senders_empty(4'(1 << p), 300);
      wait_cycles(30);
    end

    if (in_ready_last[p] !== 1'b1)
      model.error($sformatf("port %0d %s: port%0d_in_ready low before the link fall", p, what, p));
    in_ready_changes[p].delete();
    aux_contained_seen[p] = 0;
    trigger_link_down(p);
    start = cycle;
    while (in_ready_changes[p].size() == 0 && cycle - start < 200)
      @(negedge core_clk);
    if (in_ready_changes[p].size() == 0) begin
      model.error($sformatf("port %0d %s: no flush start seen", p, what));
      flush_start = cycle;
    end else
      flush_start = in_ready_changes[p][0] - 1;

    fork
      begin
        while (cycle < flush_start + rise)
          @(negedge core_clk);
        fabric_in_ready_mode[p] = 0;
      end
      if (error_at > 0) begin
        while (cycle < flush_start + error_at)
          @(negedge core_clk);
        if (aux_contained_seen[p])
          model.error($sformatf("port %0d %s: aux_contained high before the error", p, what));
        repeat (4) @(posedge aux_clk);
        #1;
        if (aux_contained[p] !== 1'b1)
          model.error($sformatf("port %0d %s: aux_contained low four aux_clk edges after the error", p, what));
      end
      if (probe > 0) begin
        int accept = flush_start + probe - 1;
        int index;
        if (cycle > accept - 2)
          model.error($sformatf("port %0d %s: probe read needed at cycle %0d, now %0d", p, what, accept - 2, cycle));
        while (cycle < accept - 2)
          @(negedge core_clk);
        index = cfg_queue(0, p, dword, 4'hF, 0);
        cfg_wait(index, sample);
        if (cfg_accept_cycle[index] != accept)
          model.error($sformatf("port %0d %s: probe read accepted at cycle %0d, expected %0d", p, what,
                                cfg_accept_cycle[index], accept));
      end
    join

    while (in_ready_changes[p].size() < 2 && cycle - start < 3000)
      @(negedge core_clk);
    if (in_ready_changes[p].size() < 2)
      model.error($sformatf("port %0d %s: the flush did not end", p, what));
    else
      flush_edges = in_ready_changes[p][1] - 1 - flush_start;
    wait_cycles(60);
    if (in_ready_changes[p].size() > 2)
      linkdown_edges = in_ready_changes[p][2] - in_ready_changes[p][1];
    headers_after = headers_seen[p];

    wait_answered(4'(1 << p), 1000, what);
    if (upset) begin
      wait_flush_done(p, 2000);
      expect_reg(p, DW_STATUS, 32'h67, 32'h01, what);
      expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0, what);
      release_port(p, 0);
    end else
      check_flush_uncontained(p, what);
    link_up_port(p);
    if (headers_seen[p] != headers_after)
      model.error($sformatf("port %0d %s: %0d synthesized completions after the end of the walk", p, what,
                            headers_seen[p] - headers_after));
    dev_mode[p] = 0;
  endtask

  // State and status of a slice at edge F + offset after a link fall at 00,
  // with no error or with an error found at edge F + error_edge, as the
  // specification gives them: mask and value of the read of `dword`
  function automatic bit [63:0] edge_expected(bit upset, int error_edge, int offset, int dword);
    bit flushing;
    bit linkdown;
    bit status;
    flushing = offset < 0 || (upset && error_edge > 0 && offset >= error_edge);
    linkdown = !flushing && (!upset || offset < error_edge);
    status   = upset && offset >= error_edge;
    if (dword == DW_STATUS)
      return {32'h67, 31'd0, status};
    return {32'h0007_0000, 13'd0, linkdown, 1'b0, flushing, 16'd0};
  endfunction

  // Each step repeats the same flush, so a probe read at one edge per step
  // samples State and Trigger Status at every edge of the window; the steps'
  // F - S and second flush starts are compared to show that they repeat
  task automatic edge_case(input bit upset, input int error_edge, input int rise, input int width, inout int step);
    int first = upset ? ((error_edge < 0) ? error_edge : 0) - 1 : -1;
    int last  = upset ? ((error_edge > 0) ? error_edge : 0) : 0;
    bit hold_seen [int];
    bit flush_seen [int];
    bit status_seen [int];
    string states = "";
    string statuses = "";
    for (int offset = first; offset <= last; offset++)
      for (int kind = 0; kind < 2; kind++) begin
        int dword = kind ? DW_STATUS : DW_PORT;
        int flush_edges;
        int linkdown_edges;
        bit [31:0] sample;
        bit [63:0] expected = edge_expected(upset, error_edge, offset, dword);
        edge_step(step % 4, upset, rise, dword, width + offset, upset ? width + error_edge : 0, flush_edges,
                  linkdown_edges, sample);
        step++;
        if (flush_edges != width)
          model.error($sformatf("error at %s: flush of %0d edges, %0d without an error", edge_name(error_edge),
                                flush_edges, width));
        if (linkdown_edges != ((upset && error_edge > 0) ? error_edge : 0))
          model.error($sformatf("error at %s: second flush %0d edges after F", edge_name(error_edge), linkdown_edges));
        if ((sample & expected[63:32]) != expected[31:0])
          model.error($sformatf("error at %s: register dword %03h reads %08h at %s, expected %08h under mask %08h",
                                edge_name(error_edge), dword, sample, edge_name(offset), expected[31:0],
                                expected[63:32]));
        if (kind)
          status_seen[offset] = sample[0];
        else begin
          hold_seen[offset]  = sample[18];
          flush_seen[offset] = sample[16];
        end
      end
    for (int offset = first; offset <= last; offset++) begin
      if (hold_seen[offset] && status_seen[offset])
        model.error($sformatf("error at %s: the slice is in LINKDOWN with Trigger Status set at %s",
                              edge_name(error_edge), edge_name(offset)));
      states = {states, flush_seen[offset] ? "F" : hold_seen[offset] ? "L" : "C"};
      statuses = {statuses, status_seen[offset] ? "1" : "0"};
    end
    $display("%s: %s to %s, state %s, Trigger Status %s", upset ? {"error at ", edge_name(error_edge)} : "no error",
             edge_name(first), edge_name(last), states, statuses);
  endtask

  task automatic test_ecc_edge();
    int width;
    int lag;
    int flush_edges;
    int step = 1;
    bit [31:0] sample;

    case_begin("edge_none");
    edge_step(0, 1'b0, 1, DW_STATUS, 0, 0, width, lag, sample);
    if (lag != 0 || width < 256)
      model.error($sformatf("no error: flush of %0d edges, second flush %0d edges after F", width, lag));
    edge_case(1'b0, 0, width, width, step);
    case_end();

    // A rise at F finds the error at F + lag, where its second flush starts,
    // so a rise at F + edge - lag puts the error at F + edge
    case_begin("edge_calibration");
    edge_step(step % 4, 1'b1, width, DW_STATUS, 0, 0, flush_edges, lag, sample);
    step++;
    if (flush_edges != width || lag < 1 || lag > 40)
      model.error($sformatf("calibration: flush of %0d edges, second flush %0d edges after F", flush_edges, lag));
    $display("edge sweep: flush of %0d edges, error found %0d edges after a rise of fabricP_in_ready at F", width, lag);
    case_end();

    for (int error_edge = EDGE_FIRST; error_edge <= EDGE_LAST; error_edge++) begin
      if (error_edge < 0)
        case_begin($sformatf("edge_m%0d", -error_edge));
      else if (error_edge > 0)
        case_begin($sformatf("edge_p%0d", error_edge));
      else
        case_begin("edge_0");
      edge_case(1'b1, error_edge, width + error_edge - lag, width, step);
      case_end();
    end
    quiet_all(2000);
  endtask

  // --------------------------------------------------------------------------
  // Triggers during a flush without status
  // --------------------------------------------------------------------------

  localparam int TRIGGER_QUEUED = 24;
  localparam int TRIGGER_LATE   = 4;

  localparam logic [31:0] STATUS_LINK     = 32'h01;
  localparam logic [31:0] STATUS_ERROR    = 32'h05;
  localparam logic [31:0] STATUS_SOFTWARE = 32'h27;

  // A link fall at Trigger Enable 00 on port p with 32 reads outstanding,
  // whose partial and last completions race the walk as in flush_with_error.
  // In the flush Trigger Enable is written to `enable`, then a software
  // trigger (kind 1) or an aux_err_trigger rise (kind 2) comes in the drain
  // or in the walk. For the drain, 24 reads wait in the egress queue behind
  // withheld port NP credit and fabricP_cpl_ready is held low, so their
  // answers cannot all leave the slice and the walk cannot start. For the
  // walk, the trigger follows the first walk header, and four reads in sets
  // 120 to 123 without completions keep the walk answering after it.
  task automatic flush_with_trigger(input int p, input int kind, input bit in_walk, input bit [1:0] enable,
                                    input string what);
    dpc_request reqs [$];
    int base = rand_range(16, 80);
    int start;
    int flush_start;
    int race_at;
    int walk_at_trigger;
    int real_before = model.real_terminations[p];
    int partial_before = model.headers_after_partial[p];
    int walk_before = model.headers_walk[p];
    bit contains = enable != 2'b00;
    bit [31:0] status = (kind == 1) ? STATUS_SOFTWARE : STATUS_ERROR;

    cfg_write(p, DW_CONTROL, 4'b0100, 32'h0);
    dev_mode[p] = 1;
    held[p].delete();
    for (int i = 0; i < 32; i++) begin
      int key = key_for_set(base + i, (p << 12) | i | 19'h4_0000 | (kind << 8) | (in_walk << 10) | (enable << 6));
      eg_txq[p].push_back('{make_np(0, key, $urandom_range(7), $urandom_range(7), $urandom_range(127),
                                    rand_range(130, 500)), 0});
    end
    for (int i = 0; i < TRIGGER_LATE; i++)
      eg_txq[p].push_back('{make_read(p, key_for_set(120 + i, 19'h4_9000 | (p << 4) | (kind << 2) | enable), 64), 0});
    wait_sent(p, 32 + TRIGGER_LATE, 2000, what);
    for (int i = 0; i < 32; i++)
      reqs.push_back(held[p][i]);
    held[p].delete();

    fabric_in_ready_mode[p] = 1;
    foreach (reqs[i]) begin
      int bytes = np_bytes(reqs[i].desc);
      int lower = int'(reqs[i].desc[19:13]);
      int total = ((lower & 3) + bytes + 3) / 4;
      int first = rand_range(1, total - 1);
      int delivered = 4 * first - (lower & 3);
      in_txq[p].push_back('{make_cpl(0, reqs[i].key, lower, bytes, first), cycle});
      in_txq[p].push_back('{make_cpl(0, reqs[i].key, (lower + delivered) % 128, bytes - delivered, total - first), cycle});
    end
    wait_cycles(150);

    if (!in_walk) begin
      port_np_low[p] = 1;
      wait_cycles(8);
      for (int i = 0; i < TRIGGER_QUEUED; i++)
        eg_txq[p].push_back('{make_read(p, key_for_set((base + 40 + i) % 128, 19'h4_8000 | (p << 4) | (kind << 2) | enable), 32), 0});
      wait_senders_empty(4'(1 << p), 300);
      wait_cycles(20);
      if (model.queued_requests(p) != TRIGGER_QUEUED)
        model.error($sformatf("port %0d %s: %0d reads queued, expected %0d", p, what, model.queued_requests(p),
                              TRIGGER_QUEUED));
      fabric_cpl_ready_mode[p] = 1;
    end

    expect_reg(p, DW_STATUS, 32'hFFFF_FFFF, 32'h0, {what, ", before the link fall"});
    aux_contained_seen[p] = 0;
    in_ready_changes[p].delete();
    trigger_link_down(p);
    start = cycle;
    while (in_ready_changes[p].size() == 0 && cycle - start < 200)
      @(negedge core_clk);
    if (in_ready_changes[p].size() == 0)
      model.error($sformatf("port %0d %s: no flush start seen", p, what));
    flush_start = cycle;
    race_at = 2 * base - 24 + rand_range(0, 12) - 6;

    fork
      // completions let go to meet the walk, counted from the walk's start
      if (in_walk) begin
        while (cycle < flush_start + race_at)
          @(negedge core_clk);
        fabric_in_ready_mode[p] = 0;
      end
      begin
        cfg_write(p, DW_CONTROL, 4'b0100, {14'd0, enable, 16'd0});
        expect_reg(p, DW_STATUS, 32'hFFFF_FFFF, 32'h0, {what, ", Trigger Enable written in the flush"});
        if (in_walk) begin
          start = cycle;
          while (model.headers_walk[p] == walk_before && cycle - start < 1000)
            @(posedge core_clk);
          if (model.headers_walk[p] == walk_before)
            model.error($sformatf("port %0d %s: no walk header before the trigger", p, what));
        end else if (model.queued_requests(p) != TRIGGER_QUEUED)
          model.error($sformatf("port %0d %s: %0d queued reads answered before the trigger", p, what,
                                TRIGGER_QUEUED - model.queued_requests(p)));
        if (kind == 1)
          trigger_software(p);
        else
          trigger_error(p);
        wait_cycles(10);
        walk_at_trigger = model.headers_walk[p];
        expect_reg(p, DW_STATUS, 32'h67, contains ? status : 32'h0, {what, ", during the flush"});
        expect_reg(p, DW_PORT, 32'h0001_0000, 32'h0001_0000, {what, ", Flush Busy after the trigger"});
      end
    join

    // drain: the queued reads are answered first, then the walk meets the completions
    if (!in_walk) begin
      fabric_cpl_ready_mode[p] = 0;
      start = cycle;
      while (model.queued_requests(p) != 0 && cycle - start < 500)
        @(negedge core_clk);
      wait_cycles(race_at);
      fabric_in_ready_mode[p] = 0;
    end

    wait_answered(4'(1 << p), 4000, what);
    wait_senders_empty(4'(1 << p), 2000);
    port_np_low[p] = 0;
    if (model.headers_walk[p] - walk_at_trigger < TRIGGER_LATE)
      model.error($sformatf("port %0d %s: %0d walk headers after the trigger", p, what,
                            model.headers_walk[p] - walk_at_trigger));
    $display("port %0d %s: %0d real terminations, %0d walk headers, %0d after the trigger, %0d after a partial completion",
             p, what, model.real_terminations[p] - real_before, model.headers_walk[p] - walk_before,
             model.headers_walk[p] - walk_at_trigger, model.headers_after_partial[p] - partial_before);
    if (model.real_terminations[p] == real_before || model.headers_after_partial[p] == partial_before)
      model.error($sformatf("port %0d %s: completions did not meet the walk", p, what));

    if (!contains) begin
      check_flush_uncontained(p, what);
      link_up_port(p);
    end else begin
      wait_flush_done(p, 2000);
      expect_reg(p, DW_STATUS, 32'h67, status, what);
      expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0, what);

      // link held Disabled: link up changes nothing, reads are answered, then the release
      aux_drive_link(p, 1'b1);
      wait_cycles(SETTLE_CYCLES);
      expect_reg(p, DW_STATUS, 32'h67, status, {what, ", link up while contained"});
      expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0002_0000, {what, ", link up while contained"});
      if (check_aux_contained && !aux_contained[p])
        model.error($sformatf("port %0d %s: aux_contained low with the link up while contained", p, what));
      eg_txq[p].push_back('{random_read(p), 0});
      eg_txq[p].push_back('{make_posted(p), 0});
      wait_answered(4'(1 << p), 300, {what, ", read while contained"});
      release_port(p, 1);
    end
    dev_mode[p] = 0;
  endtask

  task automatic test_trigger_flush();
    bring_up(4'hF, 1'b0);
    dev_ur_pct = 0;
    case_begin("drain_software");
    fork
      flush_with_trigger(0, 1, 0, 2'b01, "software trigger in the drain of a flush at 00");
      flush_with_trigger(2, 1, 0, 2'b01, "software trigger in the drain of a flush at 00");
    join
    case_end();
    case_begin("walk_software");
    fork
      flush_with_trigger(1, 1, 1, 2'b01, "software trigger in the walk of a flush at 00");
      flush_with_trigger(3, 1, 1, 2'b01, "software trigger in the walk of a flush at 00");
    join
    case_end();
    case_begin("drain_error");
    fork
      flush_with_trigger(0, 2, 0, 2'b01, "error rise in the drain of a flush at 00");
      flush_with_trigger(2, 2, 0, 2'b01, "error rise in the drain of a flush at 00");
    join
    case_end();
    case_begin("walk_error");
    fork
      flush_with_trigger(1, 2, 1, 2'b01, "error rise in the walk of a flush at 00");
      flush_with_trigger(3, 2, 1, 2'b01, "error rise in the walk of a flush at 00");
    join
    case_end();

    // Trigger Enable stays 00, so both triggers are ignored
    case_begin("software_at_00");
    fork
      flush_with_trigger(0, 1, 0, 2'b00, "software trigger at 00 in the drain");
      flush_with_trigger(1, 1, 1, 2'b00, "software trigger at 00 in the walk");
    join
    case_end();
    case_begin("error_at_00");
    fork
      flush_with_trigger(2, 2, 0, 2'b00, "error rise at 00 in the drain");
      flush_with_trigger(3, 2, 1, 2'b00, "error rise at 00 in the walk");
    join
    case_end();
    for (int p = 0; p < 4; p++)
      eg_txq[p].push_back('{random_read(p), 0});
    quiet_all(3000);
    for (int p = 0; p < 4; p++)
      check_unexpected(p);
  endtask

  // --------------------------------------------------------------------------
  // Triggers around the end of a flush without status
  // --------------------------------------------------------------------------

  // The flush of ecc_edge, with two more reads in each of eight sets near
  // the end of the walk and fabricP_cpl_ready held low from the link fall.
  // The walk then stops with the answer buffer full, and F follows the edge
  // R at which the ready rises by a fixed count. An aux_err_trigger rise is
  // decided only on the core edges that follow an aux_clk edge, so R, not
  // the trigger, is moved to put F where a step needs it. Trigger edges are
  // given from F.
  localparam int STALL_SET   = 118;
  localparam int STALL_SETS  = 8;
  localparam int STALL_FIRST = 330;          // earliest R, edges after the flush start
  localparam int NO_EDGE     = 1_000_000;

  // A Software Trigger write accepted at edge A is decided at A + 4
  localparam int SOFTWARE_DECISION = 4;

  int stall_lag;
  int software_lag;
  int ecc_lag;

  function automatic string trigger_edge_name(string kind, int offset);
    if (offset == 0)
      return {kind, "_0"};
    return $sformatf("%s_%s%0d", kind, (offset < 0) ? "m" : "p", (offset < 0) ? -offset : offset);
  endfunction

  // One link fall on port p after a fresh reset, with a Software Trigger
  // write that acts at F + software_at, an aux_err_trigger rise whose c3 is F
  // + error_at, and an uncorrectable error found at F + ecc_at. Trigger
  // Enable is written to 01 right after the flush start, or before the fall
  // with `with_status`. Returns the edge of the flush end against the planned
  // F, the edges from F to a second flush (0 for none), the register `dword`
  // as a read sees it at F + probe, and Trigger Status after the flush.
  task automatic trigger_step(input int p, input bit with_status, input int software_at, input int error_at,
                              input int ecc_at, input int dword, input int probe, input bit contains,
                              output int end_offset, output int second_edges, output bit [31:0] sample,
                              output bit [31:0] status);
    int start;
    int flush_start;
    int flush_end;
    int release_edge;
    int aux_steps = 0;
    int first_edge;
    bit check_contained;
    realtime aux_first;
    realtime aux_sample;
    bit [31:0] unused;
    bit triggered = software_at != NO_EDGE || error_at != NO_EDGE;
    string what = $sformatf("trigger step, software %0d, error %0d, ECC %0d", software_at, error_at, ecc_at);

    end_offset   = NO_EDGE;
    second_edges = 0;
    sample       = '1;
    status       = '1;

    @(negedge core_clk);
    bring_up(4'hF, 1'b0);
    dev_mode[p] = 1;
    held[p].delete();
    conflict_fill(p, EDGE_SET, EDGE_READS, 19'h7_2000 + (p << 8));
    for (int i = 0; i < STALL_SETS; i++)
      conflict_fill(p, STALL_SET + i, 2, 19'h7_3000 + (p << 8) + (i << 2));
    wait_sent(p, EDGE_READS + 2 * STALL_SETS, 500, what);
    held[p].delete();

    fabric_in_ready_mode[p] = 1;
    for (int i = 0; i <= EDGE_PAST_QUEUE; i++)
      in_txq[p].push_back('{make_posted(p), 0});
    wait_senders_empty(4'(1 << p), 300);
    wait_cycles(30);
    if (ecc_at != NO_EDGE) begin
      model.in_fifo[p][EDGE_PAST_QUEUE].uncorrectable = 1;
      inject(p, "u_queue.u_ram", EDGE_WORD, DOUBLE_ERROR, 1);
      wait_senders_empty(4'(1 << p), 300);
      wait_cycles(30);
    end
    if (with_status)
      cfg_write(p, DW_CONTROL, 4'b0100, 32'h0001_0000);

    if (in_ready_last[p] !== 1'b1)
      model.error($sformatf("port %0d %s: port%0d_in_ready low before the link fall", p, what, p));
    fabric_cpl_ready_mode[p] = 1;
    in_ready_changes[p].delete();
    aux_contained_seen[p] = 0;
    trigger_link_down(p);
    start = cycle;
    while (in_ready_changes[p].size() == 0 && cycle - start < 200)
      @(negedge core_clk);
    if (in_ready_changes[p].size() == 0) begin
      model.error($sformatf("port %0d %s: no flush start seen", p, what));
      flush_start = cycle;
    end else
      flush_start = in_ready_changes[p][0] - 1;
    if (ecc_at == NO_EDGE)
      fabric_in_ready_mode[p] = 0;
    if (triggered && !with_status)
      cfg_write(p, DW_CONTROL, 4'b0100, 32'h0001_0000);

    // F on the edge that the aux sample gives, or STALL_FIRST + stall_lag after the flush start
    if (error_at != NO_EDGE) begin
      @(posedge aux_clk);
      aux_first = $realtime;
      forever begin
        aux_steps++;
        aux_sample = aux_first + 10.0 * aux_steps;
        if (core_edge_after(aux_sample) >= 0 &&
            cycle_after(aux_sample) + 2 - error_at - stall_lag >= flush_start + STALL_FIRST)
          break;
      end
      flush_end = cycle_after(aux_sample) + 2 - error_at;
    end else
      flush_end = flush_start + STALL_FIRST + stall_lag;
    release_edge = flush_end - stall_lag;

    // first trigger's edge, known once the calibration has given its lag
    first_edge = (software_at < error_at) ? software_at : error_at;
    if (ecc_at < first_edge)
      first_edge = ecc_at;
    check_contained = contains && !with_status && first_edge != NO_EDGE && software_lag != 0 &&
                      (ecc_at == NO_EDGE || ecc_lag != 0);

    fork
      begin
        while (cycle < release_edge)
          @(negedge core_clk);
        fabric_cpl_ready_mode[p] = 0;
      end
      if (ecc_at != NO_EDGE) begin
        while (cycle < flush_end + ecc_at - ecc_lag)
          @(negedge core_clk);
        fabric_in_ready_mode[p] = 0;
      end
      if (software_at != NO_EDGE) begin
        int accept = flush_end + software_at - software_lag;
        int index;
        if (cycle > accept - 2)
          model.error($sformatf("port %0d %s: software trigger needed at cycle %0d, now %0d", p, what, accept - 2,
                                cycle));
        while (cycle < accept - 2)
          @(negedge core_clk);
        index = cfg_queue(1, p, DW_CONTROL, 4'b0100, 32'h0041_0000);
        cfg_wait(index, unused);
        if (cfg_accept_cycle[index] != accept)
          model.error($sformatf("port %0d %s: software trigger accepted at cycle %0d, expected %0d", p, what,
                                cfg_accept_cycle[index], accept));
      end
      if (error_at != NO_EDGE) begin
        repeat (aux_steps) @(negedge aux_clk);
        aux_err_trigger[p] <= 1'b1;
        @(posedge aux_clk);
        if ($realtime != aux_sample)
          model.error($sformatf("port %0d %s: aux sample at %0t, expected %0t", p, what, $realtime, aux_sample));
        aux_drive_err(p, 1'b0);
      end
      if (check_contained) begin
        while (cycle < flush_end + first_edge)
          @(negedge core_clk);
        if (aux_contained_seen[p])
          model.error($sformatf("port %0d %s: aux_contained high before the first trigger", p, what));
        @(negedge core_clk);
        repeat (4) @(posedge aux_clk);
        #1;
        if (aux_contained[p] !== 1'b1)
          model.error($sformatf("port %0d %s: aux_contained low four aux_clk edges after the first trigger", p,
                                what));
      end
      if (dword != 0) begin
        int accept = flush_end + probe - 1;
        int index;
        if (cycle > accept - 2)
          model.error($sformatf("port %0d %s: probe read needed at cycle %0d, now %0d", p, what, accept - 2, cycle));
        while (cycle < accept - 2)
          @(negedge core_clk);
        index = cfg_queue(0, p, dword, 4'hF, 0);
        cfg_wait(index, sample);
        if (cfg_accept_cycle[index] != accept)
          model.error($sformatf("port %0d %s: probe read accepted at cycle %0d, expected %0d", p, what,
                                cfg_accept_cycle[index], accept));
      end
    join

    while (in_ready_changes[p].size() < 2 && cycle - start < 3000)
      @(negedge core_clk);
    if (in_ready_changes[p].size() < 2)
      model.error($sformatf("port %0d %s: the flush did not end", p, what));
    else
      end_offset = in_ready_changes[p][1] - 1 - flush_end;
    wait_cycles(60);
    if (in_ready_changes[p].size() > 2)
      second_edges = in_ready_changes[p][2] - in_ready_changes[p][1];

    wait_answered(4'(1 << p), 1000, what);
    if (contains) begin
      wait_flush_done(p, 2000);
      cfg_read(p, DW_STATUS, status);
      expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0, what);
      release_port(p, 0);
    end else begin
      cfg_read(p, DW_STATUS, status);
      check_flush_uncontained(p, what);
    end
    link_up_port(p);
    dev_mode[p] = 0;
  endtask

  // Register values at F + offset after a flush whose first trigger acts at
  // F + first (NO_EDGE for none) with the Trigger Status value `reason`
  function automatic bit [63:0] trigger_expected(int first, bit [31:0] reason, int offset, int dword);
    bit flushing = offset < 0 || (first > 0 && offset >= first);
    bit linkdown = !flushing && first > 0;
    bit status   = offset >= first;
    if (dword == DW_STATUS)
      return {32'h67, status ? reason : 32'h0};
    return {32'h0007_0000, 13'd0, linkdown, 1'b0, flushing, 16'd0};
  endfunction

  // Calibration: F against R with no trigger, then the edges from a
  // Software Trigger write's acceptance, and from a rise of fabricP_in_ready
  // over the upset word, to the flush that each starts in LINKDOWN
  task automatic trigger_calibration(input bit with_ecc, inout int step);
    int end_offset;
    int second;
    bit [31:0] sample;
    bit [31:0] status;

    case_begin("calibration");
    stall_lag    = 0;
    software_lag = 0;
    ecc_lag      = 0;
    trigger_step(step % 4, 0, NO_EDGE, NO_EDGE, NO_EDGE, 0, 0, 0, end_offset, second, sample, status);
    step++;
    stall_lag = end_offset;
    if (stall_lag < 1 || stall_lag > 60 || second != 0 || status != 0)
      model.error($sformatf("calibration: flush end %0d edges after R, second flush %0d edges after F, status %02h",
                            stall_lag, second, status));
    case_end();

    case_begin("software_calibration");
    trigger_step(step % 4, 0, 0, NO_EDGE, NO_EDGE, 0, 0, 1, end_offset, second, sample, status);
    step++;
    software_lag = second;
    if (end_offset != 0 || software_lag != SOFTWARE_DECISION || status[6:0] != STATUS_SOFTWARE)
      model.error($sformatf("software calibration: flush end at %s, second flush %0d edges after F, status %02h",
                            edge_name(end_offset), second, status));
    case_end();

    if (with_ecc) begin
      case_begin("ecc_calibration");
      trigger_step(step % 4, 0, NO_EDGE, NO_EDGE, 0, 0, 0, 1, end_offset, second, sample, status);
      step++;
      ecc_lag = second;
      if (end_offset != 0 || ecc_lag < 1 || ecc_lag > 40 || status[6:0] != STATUS_LINK)
        model.error($sformatf("ECC calibration: flush end at %s, second flush %0d edges after F, status %02h",
                              edge_name(end_offset), second, status));
      case_end();
    end
    $display("trigger calibration: F %0d edges after R, software trigger acts %0d edges after its write", stall_lag,
             software_lag);
    if (with_ecc)
      $display("trigger calibration: error found %0d edges after a rise of fabricP_in_ready", ecc_lag);
  endtask

  // A Software Trigger at F + edge. The completer takes a request about
  // seven edges after the one before, so no read can sample the edges next
  // to the write's. The step reads the end state after the flush instead:
  // CONTAINED with the software reason, or LINKDOWN at F and a second flush
  // from the trigger's edge.
  task automatic software_edge_case(input int edge_offset, inout int step);
    int end_offset;
    int second;
    bit [31:0] sample;
    bit [31:0] status;
    trigger_step(step % 4, 0, edge_offset, NO_EDGE, NO_EDGE, 0, 0, 1, end_offset, second, sample, status);
    step++;
    if (end_offset != 0 || second != ((edge_offset > 0) ? edge_offset : 0) || status[6:0] != STATUS_SOFTWARE)
      model.error($sformatf("software trigger at %s: flush end at %s, second flush %0d edges after F, status %02h",
                            edge_name(edge_offset), edge_name(end_offset), second, status));
    $display("software trigger at %s: flush end at %s, second flush %0d edges after F, Trigger Status %02h",
             edge_name(edge_offset), edge_name(end_offset), second, status);
  endtask

  // An aux_err_trigger rise with c3 at F + edge. State and Trigger Status are
  // read at every edge of the window, one read per step. The rise may be
  // decided at c4 instead, so a step passes on the outcome of either edge.
  task automatic error_edge_case(input int edge_offset, inout int step);
    int first = ((edge_offset < 0) ? edge_offset : 0) - 1;
    int last  = ((edge_offset > 0) ? edge_offset : 0) + 1;
    bit hold_seen [int];
    bit flush_seen [int];
    bit status_seen [int];
    string states = "";
    string statuses = "";
    for (int offset = first; offset <= last; offset++)
      for (int kind = 0; kind < 2; kind++) begin
        int dword = kind ? DW_STATUS : DW_PORT;
        int end_offset;
        int second;
        bit [31:0] sample;
        bit [31:0] status;
        bit matched = 0;
        trigger_step(step % 4, 0, NO_EDGE, edge_offset, NO_EDGE, dword, offset, 1, end_offset, second, sample,
                     status);
        step++;
        for (int decided = edge_offset; decided <= edge_offset + 1; decided++) begin
          bit [63:0] expected = trigger_expected(decided, STATUS_ERROR, offset, dword);
          if (end_offset == 0 && second == ((decided > 0) ? decided : 0) && status[6:0] == STATUS_ERROR &&
              (sample & expected[63:32]) == expected[31:0])
            matched = 1;
        end
        if (!matched)
          model.error($sformatf("error rise at %s: flush end at %s, second flush %0d edges after F, status %02h, register dword %03h reads %08h at %s",
                                edge_name(edge_offset), edge_name(end_offset), second, status, dword, sample,
                                edge_name(offset)));
        if (kind)
          status_seen[offset] = sample[0];
        else begin
          hold_seen[offset]  = sample[18];
          flush_seen[offset] = sample[16];
        end
      end
    for (int offset = first; offset <= last; offset++) begin
      if (hold_seen[offset] && status_seen[offset])
        model.error($sformatf("error rise at %s: the slice is in LINKDOWN with Trigger Status set at %s",
                              edge_name(edge_offset), edge_name(offset)));
      states = {states, flush_seen[offset] ? "F" : hold_seen[offset] ? "L" : "C"};
      statuses = {statuses, status_seen[offset] ? "1" : "0"};
    end
    $display("error rise at %s: %s to %s, state %s, Trigger Status %s", edge_name(edge_offset), edge_name(first),
             edge_name(last), states, statuses);
  endtask

  // A rise with c3 at F + 4 finds the slice in LINKDOWN and starts the
  // second flush at c3, or at c4
  task automatic error_calibration(inout int step);
    int end_offset;
    int second;
    bit [31:0] sample;
    bit [31:0] status;
    case_begin("error_calibration");
    trigger_step(step % 4, 0, NO_EDGE, 4, NO_EDGE, 0, 0, 1, end_offset, second, sample, status);
    step++;
    $display("error calibration: rise with c3 at F+4, flush end at %s, second flush %0d edges after F",
             edge_name(end_offset), second);
    if (end_offset != 0 || (second != 4 && second != 5) || status[6:0] != STATUS_ERROR)
      model.error($sformatf("error calibration: flush end at %s, second flush %0d edges after F, status %02h",
                            edge_name(end_offset), second, status));
    case_end();
  endtask

  task automatic test_trigger_edge();
    int step = 0;
    trigger_calibration(0, step);
    error_calibration(step);
    for (int edge_offset = EDGE_FIRST; edge_offset <= EDGE_LAST; edge_offset++) begin
      case_begin(trigger_edge_name("software", edge_offset));
      software_edge_case(edge_offset, step);
      case_end();
    end
    for (int edge_offset = EDGE_FIRST; edge_offset <= EDGE_LAST; edge_offset++) begin
      case_begin(trigger_edge_name("error", edge_offset));
      error_edge_case(edge_offset, step);
      case_end();
    end
    quiet_all(2000);
  endtask

  // --------------------------------------------------------------------------
  // Reason of triggers that meet in a flush
  // --------------------------------------------------------------------------

  // Triggers at the given edges before F of a flush without status, or of
  // one with status from a link fall at 01. The flush ends at F in CONTAINED
  // with the Trigger Status value `expected`.
  task automatic reason_case(input string name, input bit with_status, input int software_at, input int error_at,
                             input int ecc_at, input bit [31:0] expected, inout int step);
    int end_offset;
    int second;
    bit [31:0] sample;
    bit [31:0] status;
    case_begin(name);
    trigger_step(step % 4, with_status, software_at, error_at, ecc_at, 0, 0, 1, end_offset, second, sample, status);
    step++;
    $display("%s: flush end at %s, second flush %0d edges after F, Trigger Status %02h", name, edge_name(end_offset),
             second, status);
    if (end_offset != 0 || second != 0 || status[6:0] != expected)
      model.error($sformatf("%s: flush end at %s, second flush %0d edges after F, status %02h, expected %02h", name,
                            edge_name(end_offset), second, status, expected));
    case_end();
  endtask

  task automatic test_trigger_reason();
    int step = 0;
    trigger_calibration(1, step);

    // Two triggers decided at one edge take the reason of aux_err_trigger,
    // then of the Software Trigger, then of the error. A rise is decided at
    // c3 or c4, so the other trigger acts at c4, at the rise's edge or after it.
    reason_case("error_and_software", 0, -99, -100, NO_EDGE, STATUS_ERROR, step);
    reason_case("software_and_ecc", 0, -100, NO_EDGE, -100, STATUS_SOFTWARE, step);
    reason_case("error_and_ecc", 0, NO_EDGE, -100, -99, STATUS_ERROR, step);

    // a later trigger leaves the first reason
    reason_case("ecc_then_software", 0, -100, NO_EDGE, -120, STATUS_LINK, step);
    reason_case("error_then_software", 0, -100, -120, NO_EDGE, STATUS_ERROR, step);
    reason_case("software_then_error", 0, -120, -100, NO_EDGE, STATUS_SOFTWARE, step);
    reason_case("link_then_triggers", 1, -120, -100, NO_EDGE, STATUS_LINK, step);
    quiet_all(2000);
  endtask

  // --------------------------------------------------------------------------
  // Release against held ingress, and egress in a long completion stall
  // --------------------------------------------------------------------------

  // Posted requests and the last completion of read X wait behind a low
  // fabricP_in_ready across a software trigger. With three or more held, at
  // least one lies short of the two-deep output stage, so every clear is ignored.
  task automatic clear_hold_case(input int p, input int posted);
    bit [31:0]   data;
    int          key;
    int          in_before;
    int          accepted;
    int          headers_before;
    logic [55:0] read;
    dpc_request  x;

    case_begin($sformatf("clear_hold_%0d", posted));
    dev_mode[p] = 1;
    held[p].delete();
    key  = next_key(p);
    read = make_np(0, key, 0, 0, 0, 8);
    eg_txq[p].push_back('{read, 0});
    wait_sent(p, 1, 300, "read X");
    x = held[p].pop_front();
    fabric_in_ready_mode[p] = 1;
    wait_cycles(4);

    in_before = model.in_delivered[p];
    accepted  = model.in_accepted[p];
    for (int i = 0; i < posted; i++)
      in_txq[p].push_back('{make_posted(p), 0});
    in_txq[p].push_back('{make_cpl(0, key, 0, 8, 2), 0});
    wait_senders_empty(4'(1 << p), 200);
    wait_cycles(30);
    if (model.in_accepted[p] - accepted != posted + 1)
      model.error($sformatf("port %0d: %0d of %0d ingress descriptors taken before the trigger", p,
                            model.in_accepted[p] - accepted, posted + 1));

    trigger_software(p);
    wait_flush_done(p, 2000);
    for (int attempt = 0; attempt < 3; attempt++) begin
      cfg_write(p, DW_STATUS, 4'b0001, 32'h1);
      cfg_read(p, DW_STATUS, data);
      if (!data[0])
        model.error($sformatf("port %0d: clear taken with %0d descriptors from before the trigger held at fabric%0d_in_",
                              p, posted + 1, p));
      expect_reg(p, DW_PORT, 32'h0005_0000, 32'h0, "contained while ingress is held");
      wait_cycles(40);
    end

    // NPs are still answered, so the slice is contained
    headers_before = headers_seen[p];
    eg_txq[p].push_back('{random_read(p), 0});
    wait_cycles(100);
    if (headers_seen[p] != headers_before + 1)
      model.error($sformatf("port %0d: NP not answered while a clear is held off", p));
    if (aux_contained[p] !== 1'b1)
      model.error($sformatf("port %0d: aux_contained low while a clear is held off", p));
    if (model.in_delivered[p] != in_before)
      model.error($sformatf("port %0d: fabric%0d_in_ delivered with its ready low", p, p));

    // Every held descriptor reaches the fabric in order, then a clear is taken
    fabric_in_ready_mode[p] = 0;
    wait_cycles(60);
    if (model.in_delivered[p] - in_before < posted)
      model.error($sformatf("port %0d: %0d of %0d held posted requests delivered", p,
                            model.in_delivered[p] - in_before, posted));
    if (x.state != REQ_DONE)
      model.error($sformatf("port %0d: read X open after the drain", p));
    release_port(p, 1);
    dev_mode[p] = 0;
    case_end();
  endtask

  task automatic test_clear_hold();
    bring_up(4'hF);
    for (int posted = 2; posted <= 10; posted++)
      clear_hold_case(3, posted);
    clear_hold_case(1, 4);
    quiet_all(2000);
    for (int p = 0; p < 4; p++)
      check_unexpected(p);
  endtask

  // Fabric traffic in CONTAINED or LINKDOWN with fabricP_cpl_ready held low,
  // NPs seven times in ten while np_ready is high
  task automatic np_stall_case(input int p, input bit link_down, input int stall);
    int eg_before;
    int headers_before;
    int np_pct;
    int cpl_pct;

    case_begin($sformatf("np_stall_%s_%0d", link_down ? "linkdown" : "contained", p));
    if (link_down) begin
      cfg_write(p, DW_CONTROL, 4'b0100, 32'h0);
      trigger_link_down(p);
      check_flush_uncontained(p, "link fall at Trigger Enable 00");
    end else begin
      trigger_software(p);
      wait_flush_done(p, 2000);
    end

    fabric_cpl_ready_mode[p] = 1;
    np_pct       = fill_np_pct;
    cpl_pct      = fill_cpl_pct;
    fill_np_pct  = 70;
    fill_cpl_pct = 15;
    eg_before      = model.eg_accepted[p];
    headers_before = headers_seen[p];
    eg_low_worst[p]  = 0;
    eg_low_run[p]    = 0;
    np_low_cycles[p] = 0;
    stall_watch[p]   = 1;
    fab_fill[p]      = 1;
    wait_cycles(stall);
    fab_fill[p]    = 0;
    stall_watch[p] = 0;
    fill_np_pct    = np_pct;
    fill_cpl_pct   = cpl_pct;
    if (headers_seen[p] != headers_before)
      model.error($sformatf("port %0d: header taken with fabric%0d_cpl_ready low", p, p));
    if (np_low_cycles[p] == 0)
      model.error($sformatf("port %0d: fabric%0d_eg_np_ready never fell in a %0d-cycle completion stall", p, p, stall));
    $display("np stall port %0d: %0d descriptors taken, np_ready low %0d cycles, longest eg_ready low %0d cycles",
             p, model.eg_accepted[p] - eg_before, np_low_cycles[p], eg_low_worst[p]);

    fabric_cpl_ready_mode[p] = 0;
    wait_senders_empty(4'(1 << p), 200);
    wait_answered(4'(1 << p), 2000, "NPs taken in the completion stall");
    if (link_down) begin
      link_up_port(p);
    end else
      release_port(p, 1);
    case_end();
  endtask

  task automatic test_np_stall();
    bring_up(4'hF);
    np_stall_case(2, 0, NP_STALL_CYCLES);
    np_stall_case(0, 1, NP_STALL_CYCLES);
    quiet_all(2000);
    for (int p = 0; p < 4; p++)
      check_unexpected(p);
  endtask

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  initial begin
    dpc_fault_pkg::inject = 1'b0;
    model = new();
    cycle = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("offset=%d", offset))
      offset = 0;
    if (!$value$plusargs("trace=%d", trace_ports))
      trace_ports = 0;
    void'($urandom(seed));

    fabric_eg_valid  = '0;
    port_in_valid    = '0;
    port_eg_ready    = '0;
    port_eg_np_ready = '0;
    fabric_in_ready  = '0;
    fabric_cpl_ready = '0;
    cfg_req_valid    = 1'b0;
    cfg_req_data     = '0;
    cfg_cpl_ready    = 1'b1;
    aux_link_up      = '0;
    aux_err_trigger  = '0;
    scan_en          = 1'b0;
    scan_in          = '0;
    test_mode        = 1'b0;
    foreach (fabric_eg_desc[p]) begin
      fabric_eg_desc[p] = '0;
      port_in_desc[p]   = '0;
      fe_valid[p]       = 1'b0;
      pi_valid[p]       = 1'b0;
      fe_desc[p]        = '0;
      pi_desc[p]        = '0;
      tag_count[p]      = 0;
      dev_mode[p]       = 0;
      fab_fill[p]       = 0;
      dev_fill[p]       = 0;
      port_eg_ready_mode[p]    = 0;
      fabric_in_ready_mode[p]  = 0;
      fabric_cpl_ready_mode[p] = 0;
      port_np_low[p]           = 0;
      np_after_fall[p]         = 0;
      last_header_cycle[p]     = 0;
      np_wait[p]               = 0;
      portside_eg_count[p]     = 0;
      portside_np_count[p]     = 0;
      headers_seen[p]          = 0;
      hold_port_eg[p]          = 0;
      hold_fabric_in[p]        = 0;
      hold_fabric_cpl[p]       = 0;
      watch_desc[p]            = '0;
      watch_latency[p]         = 0;
      stall_watch[p]           = 0;
      eg_low_run[p]            = 0;
      eg_low_worst[p]          = 0;
      np_low_cycles[p]         = 0;
    end
    fill_np_pct   = 30;
    fill_cpl_pct  = 30;
    dev_delay_min = 4;
    dev_delay_max = 20;
    dev_split_pct = 50;
    dev_ur_pct    = 0;
    cfg_cpl_ready_mode = 0;
    check_aux_contained = 1;
    hold_cfg_cpl    = 0;
    rst_low_edges   = 0;
    rst_high_edges  = 0;
    measure_latency = 0;
    worst_latency   = 0;
    latency_checked = 0;
    record_rate     = 0;
    rate_start      = 0;
    idle_watch      = 0;
    check_np_ready  = 0;
    cfg_requested      = 0;
    cfg_completed   = 0;
    cq_valid      = 1'b0;
    cq_data       = '0;
    cfg_tag       = 8'h10;
    serial        = 0;
    reset_enables = 1;
    enable_first  = 0;
    cfg_accepted  = 0;
    exact_capture = $test$plusargs("exact_capture");
    foreach (control_write_cycle[p]) begin
      control_write_cycle[p] = 0;
      aux_contained_seen[p]  = 0;
    end

    $display("dpc_tb: test %s seed %0d offset %0d core period %0.3f ns", test_name, seed, offset, period_ns);
    case (test_name)
      "workload":    test_workload();
      "idle":        test_idle();
      "race":        test_race();
      "drain":       test_drain();
      "latency":     test_latency();
      "conflict":    test_conflict();
      "core_reset":  test_core_reset();
      "aux_reset":   test_aux_reset();
      "reset_sweep": test_reset_sweep();
      "ecc":         test_ecc();
      "release":     test_release();
      "enable_reset": test_enable_reset();
      "enable_off":  test_enable_off();
      "link_off":    test_link_off();
      "ecc_off":     test_ecc_off();
      "enable_race": test_enable_race();
      "ecc_flush":   test_ecc_flush();
      "ecc_edge":    test_ecc_edge();
      "ecc_reason":  test_ecc_reason();
      "trigger_flush":  test_trigger_flush();
      "trigger_edge":   test_trigger_edge();
      "trigger_reason": test_trigger_reason();
      "clear_hold":     test_clear_hold();
      "np_stall":       test_np_stall();
      default:       model.error($sformatf("unknown test %s", test_name));
    endcase
    check_no_corrected((test_name == "ecc") ? 4'b1101 : 4'b1111, "at the end");

    for (int p = 0; p < 4; p++)
      model.final_check(p, test_name != "idle");
    $display("dpc_tb: %0d cycles, egress %0d/%0d/%0d/%0d, ingress %0d/%0d/%0d/%0d, headers %0d/%0d/%0d/%0d",
             cycle, model.eg_delivered[0], model.eg_delivered[1], model.eg_delivered[2], model.eg_delivered[3],
             model.in_delivered[0], model.in_delivered[1], model.in_delivered[2], model.in_delivered[3],
             model.headers[0], model.headers[1], model.headers[2], model.headers[3]);
    $display("dpc_tb: headers within 8 cycles of a real completion %0d/%0d/%0d/%0d, completions dropped after the walk %0d/%0d/%0d/%0d",
             model.close_races[0], model.close_races[1], model.close_races[2], model.close_races[3],
             model.late_drops[0], model.late_drops[1], model.late_drops[2], model.late_drops[3]);
    $display("dpc_tb: walk headers %0d/%0d/%0d/%0d, after a partial %0d/%0d/%0d/%0d, after a dropped completion %0d/%0d/%0d/%0d",
             model.headers_walk[0], model.headers_walk[1], model.headers_walk[2], model.headers_walk[3],
             model.headers_after_partial[0], model.headers_after_partial[1], model.headers_after_partial[2],
             model.headers_after_partial[3], model.headers_after_drop[0], model.headers_after_drop[1],
             model.headers_after_drop[2], model.headers_after_drop[3]);
    if (model.eg_delivered.sum() + model.in_delivered.sum() + model.headers.sum() == 0 && test_name != "idle")
      model.error("no transfer seen");
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", model.first_error, model.errors);
    $finish;
  end

  // Watchdog
  initial begin
    #300us;
    $display("BENCH FAIL watchdog: %s still running at cycle %0d", test_name, cycle);
    $finish;
  end

endmodule
