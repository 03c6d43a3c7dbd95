// ============================================================================
// dpc_tracker_tb.sv  Tracker unit bench for CAM key upsets
// ============================================================================

module dpc_tracker_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dpc_pkg::*;

  parameter int CAM_ENTRIES = 32;

  // --------------------------------------------------------------------------
  // Clock, reset and pins
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.476 clk = ~clk;

  logic                   in_valid;
  logic [DESC_W-1:0]      in_desc;
  logic                   purge_valid;
  logic [KEY_W-1:0]       purge_key;
  target_t                purge_target;
  logic [CAM_INDEX_W-1:0] purge_cam_index;
  logic [SET_W-1:0]       candidate_set;
  logic                   candidate_way0_free;
  logic                   candidate_way1_free;
  logic                   candidate_cam_free;
  logic [CAM_INDEX_W-1:0] candidate_cam_index;
  logic                   reserve_valid;
  target_t                reserve_target;
  logic [SET_W-1:0]       reserve_set;
  logic [CAM_INDEX_W-1:0] reserve_cam_index;
  logic                   alloc_valid;
  target_t                alloc_target;
  logic [SET_W-1:0]       alloc_set;
  logic [CAM_INDEX_W-1:0] alloc_cam_index;
  entry_t                 alloc_entry;
  logic [1:0]             alloc_buffer_free;
  logic                   walk_request;
  logic [WALK_W-1:0]      walk_index;
  logic                   walk_entry_valid;
  logic                   walk_accept;
  logic                   walk_done;
  logic                   walk_answer_valid;
  entry_t                 walk_answer;
  logic                   fabric_valid;
  logic [DESC_W-1:0]      fabric_desc;
  logic                   fabric_pop;
  logic [KEY_W-1:0]       check_key;
  logic                   check_conflict;
  logic [3:0]             ingress_room;
  logic                   hold;
  logic                   queue_quiet;
  logic                   busy;
  logic                   purge_busy;
  logic                   lookup_empty;
  logic [1:0]             corrected_events;
  logic                   uncorrectable;
  logic                   unexpected;

  dpc_tracker #(.CAM_ENTRIES(CAM_ENTRIES)) dut (
    .clk                 (clk),
    .rst                 (rst),
    .test_en             (1'b0),
    .in_valid            (in_valid),
    .in_desc             (in_desc),
    .purge_valid         (purge_valid),
    .purge_key           (purge_key),
    .purge_target        (purge_target),
    .purge_cam_index     (purge_cam_index),
    .purge_exclude       (1'b1),
    .candidate_set       (candidate_set),
    .candidate_way0_free (candidate_way0_free),
    .candidate_way1_free (candidate_way1_free),
    .candidate_cam_free  (candidate_cam_free),
    .candidate_cam_index (candidate_cam_index),
    .reserve_valid       (reserve_valid),
    .reserve_target      (reserve_target),
    .reserve_set         (reserve_set),
    .reserve_cam_index   (reserve_cam_index),
    .alloc_valid         (alloc_valid),
    .alloc_target        (alloc_target),
    .alloc_set           (alloc_set),
    .alloc_cam_index     (alloc_cam_index),
    .alloc_entry         (alloc_entry),
    .alloc_cancel        (1'b0),
    .alloc_buffer_free   (alloc_buffer_free),
    .walk_request        (walk_request),
    .walk_index          (walk_index),
    .walk_entry_valid    (walk_entry_valid),
    .walk_accept         (walk_accept),
    .walk_done           (walk_done),
    .walk_answer_valid   (walk_answer_valid),
    .walk_answer         (walk_answer),
    .fabric_valid        (fabric_valid),
    .fabric_desc         (fabric_desc),
    .fabric_pop          (fabric_pop),
    .check_key           (check_key),
    .check_conflict      (check_conflict),
    .ingress_room        (ingress_room),
    .hold                (hold),
    .queue_quiet         (queue_quiet),
    .busy                (busy),
    .purge_busy          (purge_busy),
    .lookup_empty        (lookup_empty),
    .corrected_events    (corrected_events),
    .uncorrectable       (uncorrectable),
    .unexpected          (unexpected)
  );

  // The fabric takes every descriptor at once
  assign fabric_pop = fabric_valid;

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  logic [DESC_W-1:0] forwarded [$];
  int                unexpected_count;
  int                uncorrectable_count;
  int                corrected_count;
  int                errors;
  bit                self_test;

  always @(posedge clk) begin
    if (!rst) begin
      if (fabric_valid && fabric_pop)
        forwarded.push_back(fabric_desc);
      if (unexpected)
        unexpected_count++;
      if (uncorrectable)
        uncorrectable_count++;
      corrected_count += int'(corrected_events);
    end
  end

  function automatic void fail(string text);
    errors++;
    $error("tracker: %s", text);
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  function automatic entry_t make_entry(logic [KEY_W-1:0] key, int bytes, int lower);
    entry_t entry;
    entry               = '0;
    entry.requester_id  = key[25:10];
    entry.tag           = key[9:0];
    entry.byte_count    = bytes[11:0];
    entry.lower_address = lower[6:0];
    entry.attributes    = 3'd2;
    entry.traffic_class = 3'd5;
    return entry;
  endfunction

  function automatic logic [DESC_W-1:0] make_cpl(logic [KEY_W-1:0] key, int lower, int bytes, int dwords);
    logic [DESC_W-1:0] desc;
    desc        = '0;
    desc[55:54] = CLASS_COMPLETION;
    desc[51:26] = key;
    desc[25:19] = lower[6:0];
    desc[18:7]  = bytes[11:0];
    desc[6:0]   = dwords[6:0];
    return desc;
  endfunction

  // Code position of data bit i: the i-th position from 3 that is not a power of two
  function automatic int data_position(int bit_index);
    int count = 0;
    for (int position = 3; position < CODE_W; position++)
      if ((position & (position - 1)) != 0) begin
        if (count == bit_index)
          return position;
        count++;
      end
    return -1;
  endfunction

  task automatic idle_inputs();
    in_valid          = 1'b0;
    in_desc           = '0;
    purge_valid       = 1'b0;
    purge_key         = '0;
    purge_target      = TARGET_WAY0;
    purge_cam_index   = '0;
    candidate_set     = '0;
    reserve_valid     = 1'b0;
    reserve_target    = TARGET_WAY0;
    reserve_set       = '0;
    reserve_cam_index = '0;
    alloc_valid       = 1'b0;
    alloc_target      = TARGET_WAY0;
    alloc_set         = '0;
    alloc_cam_index   = '0;
    alloc_entry       = '0;
    walk_request      = 1'b0;
    walk_index        = '0;
    check_key         = '0;
    queue_quiet       = 1'b1;
  endtask

  // Reservation, then the entry word one cycle later, as the queue drives them
  task automatic allocate(target_t target, logic [SET_W-1:0] set, int cam_index, entry_t entry);
    @(negedge clk);
    reserve_valid     = 1'b1;
    reserve_target    = target;
    reserve_set       = set;
    reserve_cam_index = CAM_INDEX_W'(cam_index);
    @(negedge clk);
    reserve_valid   = 1'b0;
    alloc_valid     = 1'b1;
    alloc_target    = target;
    alloc_set       = set;
    alloc_cam_index = CAM_INDEX_W'(cam_index);
    alloc_entry     = entry;
    @(negedge clk);
    alloc_valid = 1'b0;
    repeat (8) @(negedge clk);
  endtask

  // One completion lookup, then enough cycles for a full recheck
  task automatic complete(logic [DESC_W-1:0] desc);
    @(negedge clk);
    while (hold)
      @(negedge clk);
    in_valid = 1'b1;
    in_desc  = desc;
    @(negedge clk);
    in_valid = 1'b0;
    repeat (CAM_ENTRIES + 24) @(negedge clk);
  endtask

  // The walk index selects a valid bit without issuing a walk step
  task automatic entry_valid(input target_t target, input logic [SET_W-1:0] set, input int cam_index,
                             output logic value);
    walk_index = (target == TARGET_CAM) ? {1'b1, 3'b000, CAM_INDEX_W'(cam_index)} : {1'b0, set, target[0]};
    #0.01;
    value = walk_entry_valid;
  endtask

  task automatic flip_cam_bits(int entry, logic [CODE_W-1:0] mask);
    @(negedge clk);
    dut.u_cam.entry_code[entry] = dut.u_cam.entry_code[entry] ^ mask;
  endtask

  // Three CAM writes push an entry out of the CAM landed-update buffer, so
  // later operations take its word from the flip-flops through the decoder
  task automatic fill_landed(int tag_base);
    for (int i = 0; i < 3; i++)
      allocate(TARGET_CAM, 7'd0, i, make_entry({16'h0F00, 10'(tag_base + i)}, 16, 0));
  endtask

  task automatic retire_fillers(int tag_base);
    for (int i = 0; i < 3; i++) begin
      complete(make_cpl({16'h0F00, 10'(tag_base + i)}, 0, 16, 4));
      expect_valid(TARGET_CAM, 7'd0, i, 1'b0, "filler retired");
    end
  endtask

  task automatic expect_forwarded(logic [DESC_W-1:0] desc, string what);
    bit found = 0;
    foreach (forwarded[i])
      if (forwarded[i] == desc)
        found = 1;
    if (!found)
      fail($sformatf("%s: completion %014h was not forwarded", what, desc));
    forwarded.delete();
  endtask

  task automatic expect_valid(target_t target, logic [SET_W-1:0] set, int cam_index, bit value, string what);
    logic seen;
    @(negedge clk);
    entry_valid(target, set, cam_index, seen);
    if (seen !== value)
      fail($sformatf("%s: %s entry %0d valid %b, expected %b", what, target.name(),
                     (target == TARGET_CAM) ? cam_index : int'(set), !value, value));
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  // CAM entry 3 tracks tag 4 and an upset makes its stored key read as
  // tag 5, which sits in way 0 of its own set. Tag 5's completion must retire
  // way 0 and leave entry 3, and tag 4's completion must still find entry 3.
  task automatic case_false_hit();
    logic [KEY_W-1:0]  key_four = {16'h0A0B, 10'd4};
    logic [KEY_W-1:0]  key_five = {16'h0A0B, 10'd5};
    logic [SET_W-1:0]  set_four = set_hash(key_four);
    logic [SET_W-1:0]  set_five = set_hash(key_five);
    logic [CODE_W-1:0] mask;
    logic [DESC_W-1:0] cpl_five = make_cpl(key_five, 0, 16, 4);
    logic [DESC_W-1:0] cpl_four = make_cpl(key_four, 0, 16, 4);
    int                unexpected_before;

    allocate(TARGET_WAY0, set_four, 0, make_entry({16'h0C0D, 10'd1}, 16, 0));
    allocate(TARGET_WAY1, set_four, 0, make_entry({16'h0C0D, 10'd2}, 16, 0));
    allocate(TARGET_CAM, set_four, 3, make_entry(key_four, 16, 0));
    allocate(TARGET_WAY0, set_five, 0, make_entry(key_five, 16, 0));
    fill_landed(32);
    expect_valid(TARGET_CAM, set_four, 3, 1'b1, "false hit, allocated");
    expect_valid(TARGET_WAY0, set_five, 0, 1'b1, "false hit, allocated");

    // one key bit, or two in the self-test, which the correction cannot undo
    mask = 64'd1 << data_position(0);
    if (self_test)
      mask |= 64'd1 << data_position(KEY_W + 2);
    flip_cam_bits(3, mask);
    if (code_key(dut.u_cam.entry_code[3]) != key_five)
      fail($sformatf("false hit: stored CAM key %07h after the upset, expected %07h",
                     code_key(dut.u_cam.entry_code[3]), key_five));

    unexpected_before = unexpected_count;
    complete(cpl_five);
    expect_forwarded(cpl_five, "false hit, tag 5");
    expect_valid(TARGET_WAY0, set_five, 0, 1'b0, "false hit, tag 5 retires way 0");
    expect_valid(TARGET_CAM, set_four, 3, 1'b1, "false hit, tag 5 leaves CAM entry 3");

    complete(cpl_four);
    expect_forwarded(cpl_four, "false hit, tag 4");
    expect_valid(TARGET_CAM, set_four, 3, 1'b0, "false hit, tag 4 retires CAM entry 3");
    if (unexpected_count != unexpected_before)
      fail($sformatf("false hit: %0d completions counted unexpected", unexpected_count - unexpected_before));
    retire_fillers(32);
    forwarded.delete();
  endtask

  // An upset in a key bit of CAM entry 5 makes the one-cycle match miss.
  // The partial completion must find the entry through the recheck and the
  // last completion must retire it.
  task automatic case_false_miss();
    logic [KEY_W-1:0]  key_six = {16'h1234, 10'd6};
    logic [SET_W-1:0]  set_six = set_hash(key_six);
    logic [CODE_W-1:0] mask;
    logic [DESC_W-1:0] partial = make_cpl(key_six, 0, 32, 4);
    logic [DESC_W-1:0] last    = make_cpl(key_six, 16, 16, 4);
    int                unexpected_before;
    int                corrected_before;

    allocate(TARGET_WAY0, set_six, 0, make_entry({16'h0E0F, 10'd1}, 16, 0));
    allocate(TARGET_WAY1, set_six, 0, make_entry({16'h0E0F, 10'd2}, 16, 0));
    allocate(TARGET_CAM, set_six, 5, make_entry(key_six, 32, 0));
    fill_landed(64);

    mask = 64'd1 << data_position(7);
    if (self_test)
      mask |= 64'd1 << data_position(KEY_W + 1);
    flip_cam_bits(5, mask);
    if (code_key(dut.u_cam.entry_code[5]) == key_six)
      fail("false miss: the upset left the stored CAM key unchanged");

    unexpected_before = unexpected_count;
    corrected_before  = corrected_count;
    complete(partial);
    expect_forwarded(partial, "false miss, partial");
    expect_valid(TARGET_CAM, set_six, 5, 1'b1, "false miss, partial keeps CAM entry 5");
    if (corrected_count == corrected_before)
      fail("false miss: the corrected CAM key was not counted");

    complete(last);
    expect_forwarded(last, "false miss, last");
    expect_valid(TARGET_CAM, set_six, 5, 1'b0, "false miss, last retires CAM entry 5");
    if (unexpected_count != unexpected_before)
      fail($sformatf("false miss: %0d completions counted unexpected", unexpected_count - unexpected_before));

    // the entries left from both cases retire directly
    retire_fillers(64);
    complete(make_cpl({16'h0C0D, 10'd1}, 0, 16, 4));
    complete(make_cpl({16'h0C0D, 10'd2}, 0, 16, 4));
    complete(make_cpl({16'h0E0F, 10'd1}, 0, 16, 4));
    complete(make_cpl({16'h0E0F, 10'd2}, 0, 16, 4));
    forwarded.delete();
  endtask

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  initial begin
    errors              = 0;
    unexpected_count    = 0;
    uncorrectable_count = 0;
    corrected_count     = 0;
    self_test           = $test$plusargs("self_test");
    dpc_fault_pkg::inject = 1'b0;
    idle_inputs();
    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    case_false_hit();
    case_false_miss();

    if (uncorrectable_count != 0 && !self_test)
      fail($sformatf("%0d uncorrectable events from single-bit upsets", uncorrectable_count));
    if (errors == 0)
      $display("TRACKER PASS CAM_ENTRIES %0d", CAM_ENTRIES);
    else
      $display("TRACKER FAIL CAM_ENTRIES %0d (%0d errors)", CAM_ENTRIES, errors);
    $finish;
  end

  initial begin
    #20us;
    $error("tracker: watchdog");
    $finish;
  end

endmodule
