// ============================================================================
// dpc_tracker.sv  Non-posted request tracker pipeline
// ============================================================================

module dpc_tracker
  import dpc_pkg::*;
#(
  parameter int CAM_ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,

  // ingress descriptor from the queue correction stage
  input  logic                   in_valid,
  input  logic [DESC_W-1:0]      in_desc,

  // purge of an older entry with the key of a new request
  input  logic                   purge_valid,
  input  logic [KEY_W-1:0]       purge_key,
  input  target_t                purge_target,
  input  logic [CAM_INDEX_W-1:0] purge_cam_index,
  input  logic                   purge_exclude,

  // allocation candidate for the non-posted head
  input  logic [SET_W-1:0]       candidate_set,
  output logic                   candidate_way0_free,
  output logic                   candidate_way1_free,
  output logic                   candidate_cam_free,
  output logic [CAM_INDEX_W-1:0] candidate_cam_index,

  // reservation when the head is picked
  input  logic                   reserve_valid,
  input  target_t                reserve_target,
  input  logic [SET_W-1:0]       reserve_set,
  input  logic [CAM_INDEX_W-1:0] reserve_cam_index,

  // allocation word, one cycle after its reservation
  input  logic                   alloc_valid,
  input  target_t                alloc_target,
  input  logic [SET_W-1:0]       alloc_set,
  input  logic [CAM_INDEX_W-1:0] alloc_cam_index,
  input  entry_t                 alloc_entry,
  input  logic                   alloc_cancel,
  output logic [1:0]             alloc_buffer_free,

  // tracker walk
  input  logic                   walk_request,
  input  logic [WALK_W-1:0]      walk_index,
  output logic                   walk_entry_valid,
  output logic                   walk_accept,
  output logic                   walk_done,
  output logic                   walk_answer_valid,
  output entry_t                 walk_answer,

  // fabricP_in_ stage
  output logic                   fabric_valid,
  output logic [DESC_W-1:0]      fabric_desc,
  input  logic                   fabric_pop,
  input  logic [KEY_W-1:0]       check_key,
  output logic                   check_conflict,
  output logic [3:0]             ingress_room,

  // miss recheck
  output logic                   hold,
  input  logic                   queue_quiet,

  // status
  output logic                   busy,
  output logic                   purge_busy,
  output logic                   lookup_empty,
  output logic [1:0]             corrected_events,
  output logic                   uncorrectable,
  output logic                   unexpected
);

  localparam int FIFO_DEPTH = 8;

  typedef enum logic [2:0] {
    OP_PASS    = 3'd0,
    OP_LOOKUP  = 3'd1,
    OP_PURGE   = 3'd2,
    OP_WALK    = 3'd3,
    OP_RECHECK = 3'd4
  } op_kind_t;

  typedef struct packed {
    logic                   valid;
    op_kind_t               kind;
    logic [DESC_W-1:0]      desc;
    logic [KEY_W-1:0]       key;
    logic [SET_W-1:0]       set;
    target_t                target;
    logic [CAM_INDEX_W-1:0] cam_index;
    logic                   exclude_valid;
    progress_t              progress;
    logic [2:0]             fifo_index;
    logic                   recheck_last;
  } op_t;

  typedef struct packed {
    logic                   valid;
    logic                   write;
    target_t                write_target;
    logic [SET_W-1:0]       write_index;
    entry_t                 write_entry;
    logic                   clear_way0;
    logic                   clear_way1;
    logic                   clear_cam;
    logic [SET_W-1:0]       set;
    logic [CAM_INDEX_W-1:0] cam_index;
  } writeback_t;

  typedef struct packed {
    logic             valid;
    logic [SET_W-1:0] index;
    entry_t           entry;
  } update_t;

  typedef struct packed {
    logic             valid;
    target_t          target;
    logic [SET_W-1:0] index;
    entry_t           entry;
  } alloc_t;

  typedef enum logic [1:0] {
    RECHECK_IDLE  = 2'd0,
    RECHECK_WAIT  = 2'd1,
    RECHECK_ISSUE = 2'd2,
    RECHECK_DRAIN = 2'd3
  } recheck_state_t;

  op_t        issue_op;
  op_t        read_q;
  op_t        correct_q;
  op_t        compare_q;
  writeback_t writeback_q;
  writeback_t writeback_d;

  logic [127:0] way_valid_q [2];

  // --------------------------------------------------------------------------
  // Recheck control and fabric stage state
  // --------------------------------------------------------------------------

  recheck_state_t         recheck_state_q;
  logic                   recheck_issue_q;
  logic [CAM_INDEX_W-1:0] recheck_index_q;
  logic                   recheck_found_q;
  logic [DESC_W-1:0]      recheck_desc_q;
  logic                   recheck_issue;

  logic [DESC_W-1:0]      fifo_desc_q    [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0]  fifo_used_q;
  logic [FIFO_DEPTH-1:0]  fifo_forward_q;
  logic [FIFO_DEPTH-1:0]  fifo_hit_q;
  logic [FIFO_DEPTH-1:0]  fifo_pending_q;
  logic [3:0]             fifo_write_q;
  logic [3:0]             fifo_read_q;
  logic [3:0]             fifo_recheck_q;
  logic [3:0]             fifo_count;

  assign fifo_count    = fifo_write_q - fifo_read_q;
  assign recheck_issue = recheck_issue_q;

  // --------------------------------------------------------------------------
  // Issue: set hash, way RAM address, CAM key
  // --------------------------------------------------------------------------

  // Ingress lookups and purges come from queue reads of different cycles, so
  // they never meet here. Walk operations take the remaining slots.
  always_comb begin
    issue_op    = '0;
    walk_accept = 1'b0;
    if (recheck_issue) begin
      issue_op.valid        = 1'b1;
      issue_op.kind         = OP_RECHECK;
      issue_op.desc         = recheck_desc_q;
      issue_op.key          = desc_key(recheck_desc_q);
      issue_op.target       = TARGET_CAM;
      issue_op.cam_index    = recheck_index_q;
      issue_op.fifo_index   = fifo_recheck_q[2:0];
      issue_op.recheck_last = recheck_index_q == CAM_INDEX_W'(CAM_ENTRIES - 1);
    end else if (in_valid) begin
      issue_op.valid = 1'b1;
      issue_op.kind  = desc_is_cpl(in_desc) ? OP_LOOKUP : OP_PASS;
      issue_op.desc  = in_desc;
      issue_op.key   = desc_key(in_desc);
    end else if (purge_valid) begin
      issue_op.valid         = 1'b1;
      issue_op.kind          = OP_PURGE;
      issue_op.key           = purge_key;
      issue_op.target        = purge_target;
      issue_op.cam_index     = purge_cam_index;
      issue_op.exclude_valid = purge_exclude;
    end else if (walk_request && !hold) begin
      walk_accept         = 1'b1;
      issue_op.valid      = 1'b1;
      issue_op.kind       = OP_WALK;
      issue_op.target     = walk_index[8] ? TARGET_CAM : target_t'({1'b0, walk_index[0]});
      issue_op.cam_index  = walk_index[CAM_INDEX_W-1:0];
    end
    issue_op.set      = (issue_op.kind == OP_WALK) ? walk_index[7:1] : set_hash(issue_op.key);
    issue_op.progress = cpl_progress(issue_op.desc);
  end

  logic [1:0] way_read_enable;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_read_enable[w] = issue_op.valid
                           && (issue_op.kind == OP_LOOKUP || issue_op.kind == OP_PURGE
                               || (issue_op.kind == OP_WALK && issue_op.target == target_t'(w)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
    end else begin
      read_q <= issue_op;
    end
  end

  // --------------------------------------------------------------------------
  // Way RAMs
  // --------------------------------------------------------------------------

  logic [CODE_W-1:0] way_read_code [2];
  logic [1:0]        way_write_enable;
  logic [SET_W-1:0]  way_write_addr [2];
  logic [CODE_W-1:0] way_write_code [2];
  logic [CODE_W-1:0] writeback_code;
  logic [CODE_W-1:0] alloc_code;
  alloc_t            alloc_q [2];
  logic              reserved_q;
  target_t           reserved_target_q;
  logic [SET_W-1:0]  reserved_index_q;
  logic              cancel_q;
  target_t           cancel_target_q;
  logic [SET_W-1:0]  cancel_index_q;
  logic              alloc_drain;

  dpc_ram_128x64 u_way0_ram (
    .clk        (clk),
    .test_en    (test_en),
    .read_en    (way_read_enable[0]),
    .read_addr  (issue_op.set),
    .read_data  (way_read_code[0]),
    .write_en   (way_write_enable[0]),
    .write_addr (way_write_addr[0]),
    .write_data (way_write_code[0])
  );

  dpc_ram_128x64 u_way1_ram (
    .clk        (clk),
    .test_en    (test_en),
    .read_en    (way_read_enable[1]),
    .read_addr  (issue_op.set),
    .read_data  (way_read_code[1]),
    .write_en   (way_write_enable[1]),
    .write_addr (way_write_addr[1]),
    .write_data (way_write_code[1])
  );

  // --------------------------------------------------------------------------
  // Read: CAM match and hit select
  // --------------------------------------------------------------------------

  logic                   cam_hit;
  logic [CAM_INDEX_W-1:0] cam_hit_index;
  logic [CODE_W-1:0]      cam_hit_code;
  logic [CAM_ENTRIES-1:0] cam_valid;
  logic                   cam_free_any;
  logic [CAM_INDEX_W-1:0] cam_free_index;
  logic                   cam_write_enable;
  logic [CAM_INDEX_W-1:0] cam_write_index;
  logic [CODE_W-1:0]      cam_write_code;
  logic                   cam_force;

  // CAM words reserved whose allocation word has not landed, or whose
  // reservation is being handed back
  logic [CAM_ENTRIES-1:0] cam_unwritten;

  always_comb begin
    for (int i = 0; i < CAM_ENTRIES; i++) begin
      cam_unwritten[i] = (reserved_q && reserved_target_q == TARGET_CAM
                          && reserved_index_q == SET_W'(i))
                         || (cancel_q && cancel_target_q == TARGET_CAM
                             && cancel_index_q == SET_W'(i))
                         || (alloc_q[0].valid && alloc_q[0].target == TARGET_CAM
                             && alloc_q[0].index == SET_W'(i))
                         || (alloc_q[1].valid && alloc_q[1].target == TARGET_CAM
                             && alloc_q[1].index == SET_W'(i));
    end
  end

  assign cam_force = read_q.valid && (read_q.kind == OP_RECHECK
                                      || (read_q.kind == OP_WALK && read_q.target == TARGET_CAM));

  dpc_cam #(.CAM_ENTRIES(CAM_ENTRIES)) u_cam (
    .clk             (clk),
    .rst             (rst),
    .match_key       (read_q.key),
    .match_enable    (read_q.valid && (read_q.kind == OP_LOOKUP || read_q.kind == OP_PURGE)),
    .match_unwritten (cam_unwritten),
    .exclude_valid   (read_q.exclude_valid && read_q.target == TARGET_CAM),
    .exclude_index   (read_q.cam_index),
    .force_valid     (cam_force),
    .force_index     (read_q.cam_index),
    .hit             (cam_hit),
    .hit_index       (cam_hit_index),
    .hit_code        (cam_hit_code),
    .write_enable    (cam_write_enable),
    .write_index     (cam_write_index),
    .write_code      (cam_write_code),
    .reserve_enable  (reserve_valid && reserve_target == TARGET_CAM),
    .reserve_index   (reserve_cam_index),
    .clear_enable    (writeback_q.valid && writeback_q.clear_cam),
    .clear_index     (writeback_q.cam_index),
    .cancel_enable   (cancel_q && cancel_target_q == TARGET_CAM),
    .cancel_index    (cancel_index_q[CAM_INDEX_W-1:0]),
    .valid           (cam_valid),
    .free_any        (cam_free_any),
    .free_index      (cam_free_index)
  );

  logic [CODE_W-1:0]      correct_code [3];
  logic                   correct_cam_selected;
  logic [CAM_INDEX_W-1:0] correct_cam_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      correct_q <= '0;
    end else begin
      correct_q <= read_q;
    end
  end

  assign correct_code[2] = cam_hit_code;

  always_ff @(posedge clk) begin
    correct_code[0]      <= way_read_code[0];
    correct_code[1]      <= way_read_code[1];
    correct_cam_selected <= cam_force || cam_hit;
    correct_cam_index    <= cam_hit_index;
  end

  // --------------------------------------------------------------------------
  // Correct: decode, forward updates that the read missed
  // --------------------------------------------------------------------------

  // A way RAM read returns the word as of its issue edge, and the CAM word
  // is taken one edge later. Updates landed since then come from the
  // landed-update buffer (the last three writes of each way RAM and of the
  // CAM, allocation words included), words still waiting in the allocation
  // buffer come from there, and the write-back landing at the end of this
  // cycle comes from that stage. The write-back after it is taken at
  // compare. A word reserved on the last edge has no data anywhere yet and
  // counts as not valid, and so does a reservation being handed back.
  update_t                landed_q [3][3];
  logic [31:0]            cam_valid_all;

  logic [DATA_W-1:0]      decoded_data          [3];
  logic [2:0]             decoded_corrected;
  logic [2:0]             decoded_uncorrectable;

  target_t                candidate_target      [3];
  logic [SET_W-1:0]       candidate_index       [3];
  entry_t                 forwarded_entry       [3];
  logic [2:0]             forwarded_valid;
  logic [2:0]             forwarded_hit;

  assign cam_valid_all       = 32'(cam_valid);
  assign candidate_target[0] = TARGET_WAY0;
  assign candidate_target[1] = TARGET_WAY1;
  assign candidate_target[2] = TARGET_CAM;
  assign candidate_index[0]  = correct_q.set;
  assign candidate_index[1]  = correct_q.set;
  assign candidate_index[2]  = SET_W'(correct_cam_index);

  for (genvar k = 0; k < 3; k++) begin : g_decode
    dpc_secded_decode u_decode (
      .code          (correct_code[k]),
      .data          (decoded_data[k]),
      .corrected     (decoded_corrected[k]),
      .uncorrectable (decoded_uncorrectable[k])
    );
  end

  // Write-back match functions read only a few fields of the stage
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic writeback_clears(input writeback_t writeback, input target_t target,
                                            input logic [SET_W-1:0] index);
    logic cleared;
    case (target)
      TARGET_WAY0: cleared = writeback.clear_way0 && writeback.set == index;
      TARGET_WAY1: cleared = writeback.clear_way1 && writeback.set == index;
      default:     cleared = writeback.clear_cam && SET_W'(writeback.cam_index) == index;
    endcase
    return writeback.valid && cleared;
  endfunction

  function automatic logic writeback_writes(input writeback_t writeback, input target_t target,
                                            input logic [SET_W-1:0] index);
    return writeback.valid && writeback.write && writeback.write_target == target
           && writeback.write_index == index;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Sources in order of age, newest first: write-back, allocation buffer
  // (newer slot first), landed updates. The select is resolved on the
  // indices alone, so decoded data passes one multiplexer.
  logic [5:0] source_hit    [3];
  logic [5:0] source_select [3];
  entry_t     source_entry  [3][6];
  entry_t     source_data   [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      source_hit[k][0]   = writeback_writes(writeback_q, candidate_target[k], candidate_index[k]);
      source_entry[k][0] = writeback_q.write_entry;
      for (int slot = 0; slot < 2; slot++) begin
        source_hit[k][2-slot]   = alloc_q[slot].valid && alloc_q[slot].target == candidate_target[k]
                                  && alloc_q[slot].index == candidate_index[k];
        source_entry[k][2-slot] = alloc_q[slot].entry;
      end
      for (int age = 0; age < 3; age++) begin
        source_hit[k][3+age]   = landed_q[k][age].valid && landed_q[k][age].index == candidate_index[k];
        source_entry[k][3+age] = landed_q[k][age].entry;
      end
      source_select[k] = source_hit[k] & (~source_hit[k] + 6'd1);
      source_data[k]   = '0;
      for (int i = 0; i < 6; i++) begin
        source_data[k] = source_data[k] | ({ENTRY_W{source_select[k][i]}} & source_entry[k][i]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      forwarded_hit[k]   = |source_hit[k];
      forwarded_entry[k] = forwarded_hit[k] ? source_data[k] : data_entry(decoded_data[k]);
      if (k == 2) begin
        forwarded_valid[k] = cam_valid_all[correct_cam_index];
      end else begin
        forwarded_valid[k] = way_valid_q[k][correct_q.set];
      end
      if (writeback_clears(writeback_q, candidate_target[k], candidate_index[k])) begin
        forwarded_valid[k] = 1'b0;
      end
      if (reserved_q && reserved_target_q == candidate_target[k]
          && reserved_index_q == candidate_index[k]) begin
        forwarded_valid[k] = 1'b0;
      end
      if (cancel_q && cancel_target_q == candidate_target[k]
          && cancel_index_q == candidate_index[k]) begin
        forwarded_valid[k] = 1'b0;
      end
    end
  end

  entry_t                 compare_entry          [3];
  logic [2:0]             compare_valid;
  logic [2:0]             compare_corrected;
  logic [2:0]             compare_uncorrectable;
  logic                   compare_cam_selected;
  logic [CAM_INDEX_W-1:0] compare_cam_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_q <= '0;
    end else begin
      compare_q <= correct_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      compare_entry[k] <= forwarded_entry[k];
    end
    compare_valid         <= forwarded_valid;
    compare_corrected     <= decoded_corrected & ~forwarded_hit;
    compare_uncorrectable <= decoded_uncorrectable & ~forwarded_hit;
    compare_cam_selected  <= correct_cam_selected;
    compare_cam_index     <= correct_cam_index;
  end

  // --------------------------------------------------------------------------
  // Compare and merge
  // --------------------------------------------------------------------------

  entry_t           merge_entry   [3];
  logic [2:0]       merge_valid;
  logic [2:0]       merge_fresh;
  logic [2:0]       merge_match;
  logic [2:0]       relevant;
  logic [2:0]       used;
  logic [2:0]       damaged;
  logic [SET_W-1:0] merge_index   [3];

  assign merge_index[0] = compare_q.set;
  assign merge_index[1] = compare_q.set;
  assign merge_index[2] = SET_W'(compare_cam_index);

  // write-back of the operation one cycle older lands at the end of this cycle
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      merge_entry[k] = compare_entry[k];
      merge_valid[k] = compare_valid[k];
      merge_fresh[k] = 1'b0;
      if (writeback_writes(writeback_q, candidate_target[k], merge_index[k])) begin
        merge_entry[k] = writeback_q.write_entry;
        merge_fresh[k] = 1'b1;
      end
      if (writeback_clears(writeback_q, candidate_target[k], merge_index[k])) begin
        merge_valid[k] = 1'b0;
      end
      merge_match[k] = merge_valid[k] && entry_key(merge_entry[k]) == compare_q.key;
    end
  end

  always_comb begin
    relevant = 3'b000;
    case (compare_q.kind)
      OP_LOOKUP,
      OP_PURGE:   relevant = {compare_cam_selected, 2'b11};
      OP_WALK:    relevant = 3'b001 << compare_q.target;
      OP_RECHECK: relevant = 3'b100;
      default:    relevant = 3'b000;
    endcase
    if (!compare_q.valid) begin
      relevant = 3'b000;
    end
    used = relevant & merge_valid & ~merge_fresh;
  end

  // ECC events count only for valid words that came from the RAM or CAM. A
  // used word that is uncorrectable never matches and is cleared without a
  // completion.
  always_comb begin
    damaged          = used & compare_uncorrectable;
    corrected_events = 2'(used[0] & compare_corrected[0]) + 2'(used[1] & compare_corrected[1])
                       + 2'(used[2] & compare_corrected[2]);
    uncorrectable    = |damaged;
  end

  logic [2:0]       lookup_hit;
  logic [1:0]       chosen;
  entry_t           chosen_entry;
  entry_t           walk_entry;
  logic [SET_W-1:0] chosen_index;
  entry_t           updated_entry;
  logic             any_cam_valid;
  logic             walk_live;
  logic             recheck_hit;
  logic             fifo_push;
  logic             push_forward;
  logic             push_pending;
  logic             resolve;
  logic             resolve_forward;

  assign any_cam_valid = |cam_valid;

  always_comb begin
    lookup_hit = merge_match & relevant & ~damaged;
    if (lookup_hit[0]) begin
      chosen = 2'd0;
    end else if (lookup_hit[1]) begin
      chosen = 2'd1;
    end else begin
      chosen = 2'd2;
    end
    case (chosen)
      2'd0:    chosen_entry = merge_entry[0];
      2'd1:    chosen_entry = merge_entry[1];
      default: chosen_entry = merge_entry[2];
    endcase
    case (compare_q.target)
      TARGET_WAY0: walk_entry = merge_entry[0];
      TARGET_WAY1: walk_entry = merge_entry[1];
      default:     walk_entry = merge_entry[2];
    endcase
    updated_entry               = chosen_entry;
    updated_entry.byte_count    = compare_q.progress.byte_count;
    updated_entry.lower_address = compare_q.progress.lower_address;
    chosen_index                = (chosen == 2'd2) ? merge_index[2] : compare_q.set;
    walk_live                   = |(merge_valid & relevant);
    recheck_hit                 = !recheck_found_q && merge_match[2] && !damaged[2];
  end

  always_comb begin
    writeback_d           = '0;
    writeback_d.valid     = compare_q.valid;
    writeback_d.set       = compare_q.set;
    writeback_d.cam_index = compare_cam_index;
    fifo_push             = 1'b0;
    push_forward          = 1'b0;
    push_pending          = 1'b0;
    resolve               = 1'b0;
    resolve_forward       = 1'b0;
    walk_done             = 1'b0;
    walk_answer_valid     = 1'b0;
    walk_answer           = walk_entry;
    unexpected            = 1'b0;
    if (compare_q.valid) begin
      case (compare_q.kind)
        OP_PASS: begin
          fifo_push    = 1'b1;
          push_forward = 1'b1;
        end
        OP_LOOKUP: begin
          fifo_push    = 1'b1;
          push_forward = |lookup_hit;
          push_pending = ~|lookup_hit && any_cam_valid;
          unexpected   = ~|lookup_hit && !any_cam_valid;
          writeback_d.clear_way0 = damaged[0];
          writeback_d.clear_way1 = damaged[1];
          writeback_d.clear_cam  = damaged[2];
          if (|lookup_hit) begin
            if (compare_q.progress.last) begin
              writeback_d.clear_way0 = damaged[0] || chosen == 2'd0;
              writeback_d.clear_way1 = damaged[1] || chosen == 2'd1;
              writeback_d.clear_cam  = damaged[2] || chosen == 2'd2;
            end else begin
              writeback_d.write        = 1'b1;
              writeback_d.write_target = target_t'(chosen);
              writeback_d.write_index  = chosen_index;
              writeback_d.write_entry  = updated_entry;
            end
          end
        end
        OP_PURGE: begin
          // the new request's own entry is excluded
          writeback_d.clear_way0 = (lookup_hit[0] || damaged[0])
                                   && !(compare_q.exclude_valid && compare_q.target == TARGET_WAY0);
          writeback_d.clear_way1 = (lookup_hit[1] || damaged[1])
                                   && !(compare_q.exclude_valid && compare_q.target == TARGET_WAY1);
          writeback_d.clear_cam  = (lookup_hit[2] || damaged[2])
                                   && !(compare_q.exclude_valid && compare_q.target == TARGET_CAM
                                        && compare_q.cam_index == compare_cam_index);
        end
        OP_WALK: begin
          walk_done         = 1'b1;
          walk_answer_valid = walk_live && ~|damaged;
          writeback_d.clear_way0 = walk_live && compare_q.target == TARGET_WAY0;
          writeback_d.clear_way1 = walk_live && compare_q.target == TARGET_WAY1;
          writeback_d.clear_cam  = walk_live && compare_q.target == TARGET_CAM;
        end
        OP_RECHECK: begin
          writeback_d.clear_cam = damaged[2];
          if (recheck_hit) begin
            if (compare_q.progress.last) begin
              writeback_d.clear_cam = 1'b1;
            end else begin
              writeback_d.write        = 1'b1;
              writeback_d.write_target = TARGET_CAM;
              writeback_d.write_index  = merge_index[2];
              writeback_d.write_entry  = updated_entry;
            end
          end
          if (compare_q.recheck_last) begin
            resolve         = 1'b1;
            resolve_forward = recheck_found_q || recheck_hit;
            unexpected      = !resolve_forward;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_q <= '0;
    end else begin
      writeback_q <= writeback_d;
    end
  end

  // --------------------------------------------------------------------------
  // Write-back: way RAM and CAM ports, allocation buffer, landed updates
  // --------------------------------------------------------------------------

  // A lookup's write-back takes the port first; the allocation word waits.
  // The two never address one entry: a completion can reach its entry only
  // after the request has left for the port, long after its word landed.
  logic [2:0] writeback_port;
  logic [2:0] alloc_port;
  logic [2:0] port_written;

  dpc_secded_encode u_writeback_encode (
    .data (entry_data(writeback_q.write_entry)),
    .code (writeback_code)
  );

  dpc_secded_encode u_alloc_encode (
    .data (entry_data(alloc_q[0].entry)),
    .code (alloc_code)
  );

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      writeback_port[t] = writeback_q.valid && writeback_q.write
                          && writeback_q.write_target == target_t'(t);
      alloc_port[t]     = alloc_q[0].valid && alloc_q[0].target == target_t'(t)
                          && !writeback_port[t];
      port_written[t]   = writeback_port[t] || alloc_port[t];
    end
    alloc_drain = |alloc_port;
    for (int w = 0; w < 2; w++) begin
      way_write_enable[w] = port_written[w];
      way_write_addr[w]   = writeback_port[w] ? writeback_q.write_index : alloc_q[0].index;
      way_write_code[w]   = writeback_port[w] ? writeback_code : alloc_code;
    end
    cam_write_enable = port_written[2];
    cam_write_index  = writeback_port[2] ? writeback_q.write_index[CAM_INDEX_W-1:0]
                                         : alloc_q[0].index[CAM_INDEX_W-1:0];
    cam_write_code   = writeback_port[2] ? writeback_code : alloc_code;
  end

  // CAM words keep their entry number in the index field
  alloc_t alloc_new;

  assign alloc_new = {1'b1, alloc_target,
                      (alloc_target == TARGET_CAM) ? SET_W'(alloc_cam_index) : alloc_set,
                      alloc_entry};

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q[0] <= '0;
      alloc_q[1] <= '0;
    end else begin
      if (alloc_drain) begin
        alloc_q[0] <= alloc_q[1];
        alloc_q[1] <= '0;
        if (alloc_valid) begin
          if (alloc_q[1].valid) begin
            alloc_q[1] <= alloc_new;
          end else begin
            alloc_q[0] <= alloc_new;
          end
        end
      end else if (alloc_valid) begin
        if (alloc_q[0].valid) begin
          alloc_q[1] <= alloc_new;
        end else begin
          alloc_q[0] <= alloc_new;
        end
      end
    end
  end

  always_comb begin
    alloc_buffer_free = 2'd2 - 2'(alloc_q[0].valid) - 2'(alloc_q[1].valid);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < 3; t++) begin
        for (int age = 0; age < 3; age++) begin
          landed_q[t][age] <= '0;
        end
      end
    end else begin
      for (int t = 0; t < 3; t++) begin
        if (port_written[t]) begin
          landed_q[t][2] <= landed_q[t][1];
          landed_q[t][1] <= landed_q[t][0];
          landed_q[t][0] <= writeback_port[t]
                            ? {1'b1, writeback_q.write_index, writeback_q.write_entry}
                            : {1'b1, alloc_q[0].index, alloc_q[0].entry};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Valid bits, reservation and allocation candidate
  // --------------------------------------------------------------------------

  // The valid bit is set in the cycle the entry is chosen, so the next
  // allocation to the set never picks it again.
  always_ff @(posedge clk) begin
    if (rst) begin
      way_valid_q[0] <= '0;
      way_valid_q[1] <= '0;
      reserved_q     <= 1'b0;
      cancel_q       <= 1'b0;
    end else begin
      if (writeback_q.valid && writeback_q.clear_way0) begin
        way_valid_q[0][writeback_q.set] <= 1'b0;
      end
      if (writeback_q.valid && writeback_q.clear_way1) begin
        way_valid_q[1][writeback_q.set] <= 1'b0;
      end
      if (reserve_valid && reserve_target == TARGET_WAY0) begin
        way_valid_q[0][reserve_set] <= 1'b1;
      end
      if (reserve_valid && reserve_target == TARGET_WAY1) begin
        way_valid_q[1][reserve_set] <= 1'b1;
      end
      if (cancel_q && cancel_target_q == TARGET_WAY0) begin
        way_valid_q[0][cancel_index_q] <= 1'b0;
      end
      if (cancel_q && cancel_target_q == TARGET_WAY1) begin
        way_valid_q[1][cancel_index_q] <= 1'b0;
      end
      reserved_q <= reserve_valid;
      cancel_q   <= alloc_cancel;
    end
  end

  // A reservation whose request word was uncorrectable is cleared one edge
  // after the word is decoded, keeping the decoder off the valid-bit enables.
  // Until then it counts as not valid for every operation.
  always_ff @(posedge clk) begin
    cancel_target_q     <= reserved_target_q;
    cancel_index_q      <= reserved_index_q;
    reserved_target_q   <= reserve_target;
    reserved_index_q    <= (reserve_target == TARGET_CAM) ? SET_W'(reserve_cam_index) : reserve_set;
    candidate_way0_free <= !way_valid_q[0][candidate_set];
    candidate_way1_free <= !way_valid_q[1][candidate_set];
    candidate_cam_free  <= cam_free_any;
    candidate_cam_index <= cam_free_index;
  end

  assign walk_entry_valid = walk_index[8] ? cam_valid_all[walk_index[CAM_INDEX_W-1:0]]
                                          : way_valid_q[walk_index[0]][walk_index[7:1]];

  // --------------------------------------------------------------------------
  // fabricP_in_ stage
  // --------------------------------------------------------------------------

  // Ingress descriptors enter in order at the end of compare. A completion
  // that missed waits here, pending, until its recheck resolves it.
  logic [2:0] fifo_head;
  logic       head_ready;
  logic       fifo_pop;
  logic [2:0] recheck_slot;

  assign fifo_head    = fifo_read_q[2:0];
  assign recheck_slot = fifo_recheck_q[2:0];
  assign head_ready   = fifo_used_q[fifo_head] && !fifo_pending_q[fifo_head];
  assign fabric_valid = head_ready && fifo_forward_q[fifo_head];
  assign fabric_desc  = fifo_desc_q[fifo_head];
  assign fifo_pop     = head_ready && (!fifo_forward_q[fifo_head] || fabric_pop);

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_desc_q[fifo_write_q[2:0]] <= compare_q.desc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_used_q    <= '0;
      fifo_forward_q <= '0;
      fifo_hit_q     <= '0;
      fifo_pending_q <= '0;
      fifo_write_q   <= '0;
      fifo_read_q    <= '0;
    end else begin
      if (fifo_pop) begin
        fifo_used_q[fifo_head] <= 1'b0;
        fifo_read_q            <= fifo_read_q + 4'd1;
      end
      if (fifo_push) begin
        fifo_used_q[fifo_write_q[2:0]]    <= 1'b1;
        fifo_forward_q[fifo_write_q[2:0]] <= push_forward;
        fifo_hit_q[fifo_write_q[2:0]]     <= push_forward && compare_q.kind == OP_LOOKUP;
        fifo_pending_q[fifo_write_q[2:0]] <= push_pending;
        fifo_write_q                      <= fifo_write_q + 4'd1;
      end
      if (resolve) begin
        fifo_pending_q[compare_q.fifo_index] <= 1'b0;
        fifo_forward_q[compare_q.fifo_index] <= resolve_forward;
        fifo_hit_q[compare_q.fifo_index]     <= resolve_forward;
      end
    end
  end

  // a synthesized header waits while a real completion of its request is here
  always_comb begin
    check_conflict = 1'b0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (fifo_used_q[i] && fifo_hit_q[i] && desc_key(fifo_desc_q[i]) == check_key) begin
        check_conflict = 1'b1;
      end
    end
  end

  logic [1:0] ingress_in_flight;

  always_comb begin
    ingress_in_flight = 2'(read_q.valid && (read_q.kind == OP_LOOKUP || read_q.kind == OP_PASS))
                        + 2'(correct_q.valid && (correct_q.kind == OP_LOOKUP || correct_q.kind == OP_PASS))
                        + 2'(compare_q.valid && (compare_q.kind == OP_LOOKUP || compare_q.kind == OP_PASS));
    ingress_room      = 4'd8 - fifo_count - 4'(ingress_in_flight);
  end

  // --------------------------------------------------------------------------
  // Miss recheck against corrected CAM entries
  // --------------------------------------------------------------------------

  // New issues stop while a miss waits, then one recheck operation per CAM
  // entry runs through read, correct and compare, so the corrected key is
  // compared with the same forwarding as a lookup. Only the last operation
  // resolves the waiting completion, so it stays pending until then.
  logic recheck_waiting;

  assign recheck_waiting = fifo_recheck_q != fifo_write_q && fifo_pending_q[recheck_slot];
  assign hold            = recheck_state_q != RECHECK_IDLE || recheck_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      recheck_state_q <= RECHECK_IDLE;
      recheck_index_q <= '0;
      recheck_found_q <= 1'b0;
      recheck_issue_q <= 1'b0;
      fifo_recheck_q  <= '0;
    end else begin
      recheck_issue_q <= (recheck_state_q == RECHECK_WAIT && queue_quiet)
                         || (recheck_state_q == RECHECK_ISSUE
                             && recheck_index_q != CAM_INDEX_W'(CAM_ENTRIES - 1));
      case (recheck_state_q)
        RECHECK_IDLE: begin
          if (recheck_waiting) begin
            recheck_state_q <= RECHECK_WAIT;
          end else if (fifo_recheck_q != fifo_write_q) begin
            fifo_recheck_q <= fifo_recheck_q + 4'd1;
          end
        end
        RECHECK_WAIT: begin
          if (queue_quiet) begin
            recheck_state_q <= RECHECK_ISSUE;
            recheck_index_q <= '0;
            recheck_found_q <= 1'b0;
          end
        end
        RECHECK_ISSUE: begin
          recheck_index_q <= recheck_index_q + CAM_INDEX_W'(1);
          if (recheck_index_q == CAM_INDEX_W'(CAM_ENTRIES - 1)) begin
            recheck_state_q <= RECHECK_DRAIN;
          end
        end
        default: begin
          if (resolve) begin
            recheck_state_q <= RECHECK_IDLE;
            fifo_recheck_q  <= fifo_recheck_q + 4'd1;
          end
        end
      endcase
      if (compare_q.valid && compare_q.kind == OP_RECHECK && recheck_hit) begin
        recheck_found_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (recheck_state_q == RECHECK_IDLE && recheck_waiting) begin
      recheck_desc_q <= fifo_desc_q[recheck_slot];
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign busy         = read_q.valid || correct_q.valid || compare_q.valid || writeback_q.valid
                        || |fifo_used_q || alloc_q[0].valid || cancel_q
                        || recheck_state_q != RECHECK_IDLE;
  assign purge_busy   = (read_q.valid && read_q.kind == OP_PURGE)
                        || (correct_q.valid && correct_q.kind == OP_PURGE)
                        || (compare_q.valid && compare_q.kind == OP_PURGE);
  assign lookup_empty = !read_q.valid && !correct_q.valid && !compare_q.valid && !writeback_q.valid
                        && recheck_state_q == RECHECK_IDLE && fifo_used_q == '0;

endmodule
