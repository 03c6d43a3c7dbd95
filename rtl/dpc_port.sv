// ============================================================================
// dpc_port.sv  One downstream-port slice
// ============================================================================

module dpc_port
  import dpc_pkg::*;
#(
  parameter int         CAM_ENTRIES = 32,
  parameter logic [1:0] PORT        = 2'd0
) (
  input  logic         core_clk,
  input  logic         slice_clk,
  output logic         slice_clk_en,
  input  logic         core_rst,
  input  logic         test_en,

  input  logic         fabric_eg_valid,
  output logic         fabric_eg_ready,
  output logic         fabric_eg_np_ready,
  input  logic [55:0]  fabric_eg_desc,
  output logic         port_eg_valid,
  input  logic         port_eg_ready,
  input  logic         port_eg_np_ready,
  output logic [55:0]  port_eg_desc,
  input  logic         port_in_valid,
  output logic         port_in_ready,
  input  logic [55:0]  port_in_desc,
  output logic         fabric_in_valid,
  input  logic         fabric_in_ready,
  output logic [55:0]  fabric_in_desc,
  output logic         fabric_cpl_valid,
  input  logic         fabric_cpl_ready,
  output logic [127:0] fabric_cpl_hdr,

  input  logic         link_up,
  input  logic         err_trigger,
  input  logic         aux_ready,

  input  logic [1:0]   trigger_enable,
  input  logic         completion_control,
  input  logic [15:0]  port_id,
  input  logic         cfg_touch,
  input  logic         sw_trigger,
  input  logic         status_clear,

  output logic         trigger_status,
  output logic [1:0]   trigger_reason,
  output logic [1:0]   trigger_reason_ext,
  output logic         flush_busy,
  output logic         linkdown_hold,
  output logic [15:0]  unexpected_count,
  output logic [15:0]  corrected_count
);

  // --------------------------------------------------------------------------
  // Per-slice reset stage and wake-up
  // --------------------------------------------------------------------------

  // The slice clock edge at the end of a cycle passes only when
  // slice_clk_en is high during that cycle, and the ungated logic hands work
  // to the slice only in such cycles. Link stages also clear on the incoming
  // reset, which keeps every ready low in the cycle before the slice itself
  // enters reset.
  logic reset_q;
  logic link_reset;
  logic awake;

  assign awake      = slice_clk_en;
  assign link_reset = core_rst || reset_q;

  always_ff @(posedge core_clk) begin
    reset_q <= core_rst;
  end

  slice_state_t state;
  slice_state_t state_next;
  slice_state_t state_after;

  assign state_after = awake ? state_next : state;

  // --------------------------------------------------------------------------
  // Trigger edges and pending triggers
  // --------------------------------------------------------------------------

  // While the aux side is in reset the crossed levels mean nothing, so the
  // last levels seen are held and the state machine uses the held link
  // level. On its return a link found down that was last seen up is a fall,
  // while an error level found high is no rise. The levels load during a
  // core reset, so a level held across it is not an edge.
  logic aux_ready_q;
  logic link_up_q;
  logic err_trigger_q;
  logic level_load;
  logic link_level;
  logic link_fall;
  logic err_rise;
  logic pending_link_q;
  logic pending_error_q;
  logic pending_software_q;
  logic pending_clear_q;

  assign level_load = aux_ready || link_reset;
  assign link_level = aux_ready ? link_up : link_up_q;
  assign link_fall  = aux_ready && link_up_q && !link_up;
  assign err_rise   = aux_ready && aux_ready_q && !err_trigger_q && err_trigger
                      && trigger_enable != 2'b00;

  always_ff @(posedge core_clk) begin
    aux_ready_q <= aux_ready;
    if (level_load) begin
      link_up_q     <= link_up;
      err_trigger_q <= err_trigger;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      pending_link_q     <= 1'b0;
      pending_error_q    <= 1'b0;
      pending_software_q <= 1'b0;
      pending_clear_q    <= 1'b0;
    end else begin
      pending_link_q     <= link_fall || (pending_link_q && !awake);
      pending_error_q    <= err_rise || (pending_error_q && !awake);
      pending_software_q <= (sw_trigger || pending_software_q) && !awake;
      pending_clear_q    <= (status_clear || pending_clear_q) && !awake;
    end
  end

  // --------------------------------------------------------------------------
  // fabricP_eg_ link stage
  // --------------------------------------------------------------------------

  // Each input link stage is a two-entry skid stage whose head sits in a
  // fixed register, so the slice reads the descriptor straight from a
  // flip-flop. A push goes to the head when it is free or leaving, else to
  // the skid register.
  logic [DESC_W-1:0] eg_head_q;
  logic [DESC_W-1:0] eg_skid_q;
  logic              eg_head_valid_q;
  logic              eg_skid_valid_q;
  logic              eg_link_push;
  logic              eg_link_pop;
  logic              eg_link_pop_request;
  logic              eg_head_keep;
  logic              eg_push_np;
  logic [1:0]        eg_link_held;
  logic [6:0]        queue_np_count;
  logic [6:0]        queue_eg_count;
  logic [7:0]        np_held;
  logic [7:0]        eg_held;
  logic              eg_ready_held;
  logic              eg_ready_pushed;
  logic              np_ready_held;
  logic              np_ready_pushed;
  logic              np_ready_pushed_np;
  logic [2:0]        np_link_held;
  logic [3:0]        queue_answer_room;
  logic              answer_fits;
  logic              answer_fits_np;

  assign eg_link_push = fabric_eg_valid && fabric_eg_ready;
  assign eg_link_pop  = eg_link_pop_request && awake;
  assign eg_head_keep = eg_head_valid_q && !eg_link_pop;
  assign eg_push_np   = desc_is_np(fabric_eg_desc);
  assign eg_link_held = 2'(eg_head_valid_q) + 2'(eg_skid_valid_q) - 2'(eg_link_pop);
  assign np_held      = 8'(queue_np_count) + 8'(eg_head_valid_q && desc_is_np(eg_head_q))
                        + 8'(eg_skid_valid_q && desc_is_np(eg_skid_q));
  assign eg_held      = 8'(queue_eg_count) + 8'(eg_link_held);

  // The ready levels are worked out from registers for each outcome of the
  // push, so the pins only select among them at the end of the cycle.
  assign eg_ready_held      = state_after != STATE_FLUSH && eg_link_held != 2'd2;
  assign eg_ready_pushed    = state_after != STATE_FLUSH && eg_link_held == 2'd0;
  // In CONTAINED and LINKDOWN a non-posted request is answered from the link
  // stage, so the same margin of four is kept against the answer buffer's room
  assign np_link_held       = 3'(eg_head_valid_q && desc_is_np(eg_head_q))
                              + 3'(eg_skid_valid_q && desc_is_np(eg_skid_q));
  assign answer_fits        = 5'(queue_answer_room) >= 5'(np_link_held) + 5'd4;
  assign answer_fits_np     = 5'(queue_answer_room) >= 5'(np_link_held) + 5'd5;
  assign np_ready_held      = state_after == STATE_RUN
                              ? np_held <= 8'(NP_LIMIT - 4) && eg_held <= 8'd60
                              : state_after != STATE_FLUSH && answer_fits;
  assign np_ready_pushed    = state_after == STATE_RUN
                              ? np_held <= 8'(NP_LIMIT - 4) && eg_held <= 8'd59
                              : state_after != STATE_FLUSH && answer_fits;
  assign np_ready_pushed_np = state_after == STATE_RUN
                              ? np_held <= 8'(NP_LIMIT - 5) && eg_held <= 8'd59
                              : state_after != STATE_FLUSH && answer_fits_np;

  always_ff @(posedge core_clk) begin
    if (!eg_head_keep) begin
      if (eg_skid_valid_q) begin
        eg_head_q <= eg_skid_q;
      end else if (eg_link_push) begin
        eg_head_q <= fabric_eg_desc;
      end
    end
    if (eg_link_push && (eg_head_keep || eg_skid_valid_q)) begin
      eg_skid_q <= fabric_eg_desc;
    end
  end

  always_ff @(posedge core_clk) begin
    if (link_reset) begin
      eg_head_valid_q    <= 1'b0;
      eg_skid_valid_q    <= 1'b0;
      fabric_eg_ready    <= 1'b0;
      fabric_eg_np_ready <= 1'b0;
    end else begin
      eg_head_valid_q    <= eg_head_keep || eg_skid_valid_q || eg_link_push;
      eg_skid_valid_q    <= (eg_head_keep && eg_skid_valid_q)
                            || (eg_link_push && (eg_head_keep || eg_skid_valid_q));
      fabric_eg_ready    <= eg_link_push ? eg_ready_pushed : eg_ready_held;
      // four more non-posted requests fit in the list and in free words
      if (!eg_link_push) begin
        fabric_eg_np_ready <= np_ready_held;
      end else if (eg_push_np) begin
        fabric_eg_np_ready <= np_ready_pushed_np;
      end else begin
        fabric_eg_np_ready <= np_ready_pushed;
      end
    end
  end

  // --------------------------------------------------------------------------
  // portP_in_ link stage
  // --------------------------------------------------------------------------

  // Descriptors accepted while contained or link-down are marked and
  // dropped here without reaching the slice.
  logic [DESC_W-1:0] in_head_q;
  logic [DESC_W-1:0] in_skid_q;
  logic              in_head_valid_q;
  logic              in_skid_valid_q;
  logic              in_head_discard_q;
  logic              in_skid_discard_q;
  logic              in_link_push;
  logic              in_link_pop;
  logic              in_link_pop_request;
  logic              in_link_drop;
  logic              in_link_head_live;
  logic              in_head_keep;
  logic [1:0]        in_link_held;
  logic              in_link_discard;

  assign in_link_discard    = state == STATE_CONTAINED || state == STATE_LINKDOWN;
  assign in_link_head_live  = in_head_valid_q && !in_head_discard_q;
  assign in_link_drop       = in_head_valid_q && in_head_discard_q;
  assign in_link_push       = port_in_valid && port_in_ready;
  assign in_link_pop        = (in_link_pop_request && awake) || in_link_drop;
  assign in_head_keep       = in_head_valid_q && !in_link_pop;
  assign in_link_held       = 2'(in_head_valid_q) + 2'(in_skid_valid_q) - 2'(in_link_pop);

  always_ff @(posedge core_clk) begin
    if (!in_head_keep) begin
      if (in_skid_valid_q) begin
        in_head_q         <= in_skid_q;
        in_head_discard_q <= in_skid_discard_q;
      end else if (in_link_push) begin
        in_head_q         <= port_in_desc;
        in_head_discard_q <= in_link_discard;
      end
    end
    if (in_link_push && (in_head_keep || in_skid_valid_q)) begin
      in_skid_q         <= port_in_desc;
      in_skid_discard_q <= in_link_discard;
    end
  end

  always_ff @(posedge core_clk) begin
    if (link_reset) begin
      in_head_valid_q <= 1'b0;
      in_skid_valid_q <= 1'b0;
      port_in_ready   <= 1'b0;
    end else begin
      in_head_valid_q <= in_head_keep || in_skid_valid_q || in_link_push;
      in_skid_valid_q <= (in_head_keep && in_skid_valid_q)
                         || (in_link_push && (in_head_keep || in_skid_valid_q));
      port_in_ready   <= state_after != STATE_FLUSH
                         && (in_link_push ? in_link_held == 2'd0 : in_link_held != 2'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  logic                   eg_out_valid;
  logic [DESC_W-1:0]      eg_out_desc;
  logic                   eg_out_pop;
  logic                   port_np_credit_q;
  logic                   port_np_sent;
  logic                   in_op_valid;
  logic [DESC_W-1:0]      in_op_desc;
  logic [3:0]             ingress_room;
  logic                   purge_valid;
  logic [KEY_W-1:0]       purge_key;
  target_t                purge_target;
  logic [CAM_INDEX_W-1:0] purge_cam_index;
  logic                   purge_exclude;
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
  logic                   alloc_cancel;
  logic [1:0]             alloc_buffer_free;
  logic                   tracker_hold;
  logic                   queue_quiet;
  logic                   queue_answer_valid;
  entry_t                 queue_answer;
  logic                   egress_empty;
  logic                   ingress_empty;
  logic                   queue_busy;
  logic                   queue_corrected;
  logic                   queue_uncorrectable;

  dpc_queue u_queue (
    .clk                 (slice_clk),
    .rst                 (reset_q),
    .test_en             (test_en),
    .state               (state),
    .eg_link_valid       (eg_head_valid_q),
    .eg_link_desc        (eg_head_q),
    .eg_link_pop         (eg_link_pop_request),
    .in_link_valid       (in_link_head_live),
    .in_link_desc        (in_head_q),
    .in_link_pop         (in_link_pop_request),
    .eg_out_valid        (eg_out_valid),
    .eg_out_desc         (eg_out_desc),
    .eg_out_pop          (eg_out_pop),
    .port_np_credit      (port_np_credit_q),
    .port_np_sent        (port_np_sent),
    .np_count            (queue_np_count),
    .eg_count            (queue_eg_count),
    .in_op_valid         (in_op_valid),
    .in_op_desc          (in_op_desc),
    .ingress_room        (ingress_room),
    .purge_valid         (purge_valid),
    .purge_key           (purge_key),
    .purge_target        (purge_target),
    .purge_cam_index     (purge_cam_index),
    .purge_exclude       (purge_exclude),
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
    .alloc_cancel        (alloc_cancel),
    .alloc_buffer_free   (alloc_buffer_free),
    .hold                (tracker_hold),
    .quiet               (queue_quiet),
    .answer_valid        (queue_answer_valid),
    .answer_entry        (queue_answer),
    .answer_room         (queue_answer_room),
    .egress_empty        (egress_empty),
    .ingress_empty       (ingress_empty),
    .busy                (queue_busy),
    .corrected           (queue_corrected),
    .uncorrectable       (queue_uncorrectable)
  );

  // --------------------------------------------------------------------------
  // Tracker
  // --------------------------------------------------------------------------

  logic              walk_request;
  logic [WALK_W-1:0] walk_index;
  logic              walk_entry_valid;
  logic              walk_accept;
  logic              walk_done;
  logic              walk_answer_valid;
  entry_t            walk_answer;
  logic              tracker_fabric_valid;
  logic [DESC_W-1:0] tracker_fabric_desc;
  logic              tracker_fabric_pop;
  logic [KEY_W-1:0]  check_key;
  logic              check_conflict;
  logic              tracker_busy;
  logic              purge_busy;
  logic              lookup_empty;
  logic [1:0]        tracker_corrected;
  logic              tracker_uncorrectable;
  logic              tracker_unexpected;

  dpc_tracker #(.CAM_ENTRIES(CAM_ENTRIES)) u_tracker (
    .clk                 (slice_clk),
    .rst                 (reset_q),
    .test_en             (test_en),
    .in_valid            (in_op_valid),
    .in_desc             (in_op_desc),
    .purge_valid         (purge_valid),
    .purge_key           (purge_key),
    .purge_target        (purge_target),
    .purge_cam_index     (purge_cam_index),
    .purge_exclude       (purge_exclude),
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
    .alloc_cancel        (alloc_cancel),
    .alloc_buffer_free   (alloc_buffer_free),
    .walk_request        (walk_request),
    .walk_index          (walk_index),
    .walk_entry_valid    (walk_entry_valid),
    .walk_accept         (walk_accept),
    .walk_done           (walk_done),
    .walk_answer_valid   (walk_answer_valid),
    .walk_answer         (walk_answer),
    .fabric_valid        (tracker_fabric_valid),
    .fabric_desc         (tracker_fabric_desc),
    .fabric_pop          (tracker_fabric_pop),
    .check_key           (check_key),
    .check_conflict      (check_conflict),
    .ingress_room        (ingress_room),
    .hold                (tracker_hold),
    .queue_quiet         (queue_quiet),
    .busy                (tracker_busy),
    .purge_busy          (purge_busy),
    .lookup_empty        (lookup_empty),
    .corrected_events    (tracker_corrected),
    .uncorrectable       (tracker_uncorrectable),
    .unexpected          (tracker_unexpected)
  );

  // --------------------------------------------------------------------------
  // Flush engine
  // --------------------------------------------------------------------------

  logic   answer_valid;
  entry_t answer;
  logic   answer_pop;
  logic   flush_engine_busy;
  logic   release_ready;

  // release waits until nothing from before the trigger is left on the
  // ingress side
  logic in_link_live;

  assign in_link_live  = in_link_head_live || (in_skid_valid_q && !in_skid_discard_q);
  assign release_ready = !in_link_live && ingress_empty && lookup_empty;

  // The walk waits for every purge to write back. A purge in its write-back
  // cycle no longer holds it, since the phase step is registered and the
  // first walk step issues after the clear has landed.
  logic drain_done;

  assign drain_done = egress_empty && !eg_head_valid_q && alloc_buffer_free == 2'd2 && !purge_busy;

  dpc_flush #(.CAM_ENTRIES(CAM_ENTRIES)) u_flush (
    .clk                (slice_clk),
    .rst                (reset_q),
    .trigger_link_down  (pending_link_q),
    .trigger_error      (pending_error_q),
    .trigger_software   (sw_trigger || pending_software_q),
    .trigger_ecc        (queue_uncorrectable || tracker_uncorrectable),
    .dpc_enabled        (trigger_enable != 2'b00),
    .status_clear       (status_clear || pending_clear_q),
    .link_up            (link_level),
    .egress_empty       (drain_done),
    .release_ready      (release_ready),
    .walk_request       (walk_request),
    .walk_index         (walk_index),
    .walk_entry_valid   (walk_entry_valid),
    .walk_accept        (walk_accept),
    .walk_done          (walk_done),
    .walk_answer_valid  (walk_answer_valid),
    .walk_answer        (walk_answer),
    .queue_answer_valid (queue_answer_valid),
    .queue_answer       (queue_answer),
    .queue_answer_room  (queue_answer_room),
    .answer_valid       (answer_valid),
    .answer             (answer),
    .answer_pop         (answer_pop),
    .state              (state),
    .state_next         (state_next),
    .trigger_status     (trigger_status),
    .trigger_reason     (trigger_reason),
    .trigger_reason_ext (trigger_reason_ext),
    .flush_busy         (flush_busy),
    .linkdown_hold      (linkdown_hold),
    .busy               (flush_engine_busy)
  );

  // --------------------------------------------------------------------------
  // portP_eg_ output stage
  // --------------------------------------------------------------------------

  // Each output stage is a two-entry skid stage: the output register and a
  // skid register. The slice loads it only while the skid register is free,
  // so the ready pins reach no further than the stage enables.
  logic              port_eg_np_q;
  logic [DESC_W-1:0] eg_out_skid_q;
  logic              eg_out_skid_np_q;
  logic              eg_out_skid_valid_q;
  logic              eg_out_free;
  logic              eg_load;
  logic              eg_running;

  assign eg_running   = state_after == STATE_RUN;
  assign eg_load      = awake && eg_out_valid && eg_running && !eg_out_skid_valid_q;
  assign eg_out_free  = !port_eg_valid || port_eg_ready;
  assign eg_out_pop   = eg_load;

  always_ff @(posedge core_clk) begin
    if (eg_out_free && eg_out_skid_valid_q) begin
      port_eg_desc <= eg_out_skid_q;
      port_eg_np_q <= eg_out_skid_np_q;
    end else if (eg_out_free && eg_load) begin
      port_eg_desc <= eg_out_desc;
      port_eg_np_q <= desc_is_np(eg_out_desc);
    end
    if (!eg_out_free && eg_load) begin
      eg_out_skid_q    <= eg_out_desc;
      eg_out_skid_np_q <= desc_is_np(eg_out_desc);
    end
  end

  // leaving RUN cancels the descriptors on offer and in the skid register
  always_ff @(posedge core_clk) begin
    if (link_reset) begin
      port_eg_valid       <= 1'b0;
      eg_out_skid_valid_q <= 1'b0;
      port_np_credit_q    <= 1'b0;
    end else begin
      port_eg_valid       <= eg_running
                             && (eg_out_free ? (eg_out_skid_valid_q || eg_load) : port_eg_valid);
      eg_out_skid_valid_q <= eg_running
                             && (eg_out_free ? 1'b0 : (eg_out_skid_valid_q || eg_load));
      port_np_credit_q    <= port_eg_np_ready;
    end
  end

  // The send only selects the next in-flight count in the queue
  assign port_np_sent = port_eg_valid && port_eg_ready && port_eg_np_q;

  // --------------------------------------------------------------------------
  // fabricP_in_ output stage
  // --------------------------------------------------------------------------

  logic [DESC_W-1:0] in_out_skid_q;
  logic              in_out_skid_valid_q;
  logic              in_out_free;
  logic              in_load;

  assign in_load            = awake && tracker_fabric_valid && !in_out_skid_valid_q;
  assign in_out_free        = !fabric_in_valid || fabric_in_ready;
  assign tracker_fabric_pop = in_load;

  always_ff @(posedge core_clk) begin
    if (in_out_free && in_out_skid_valid_q) begin
      fabric_in_desc <= in_out_skid_q;
    end else if (in_out_free && in_load) begin
      fabric_in_desc <= tracker_fabric_desc;
    end
    if (!in_out_free && in_load) begin
      in_out_skid_q <= tracker_fabric_desc;
    end
  end

  always_ff @(posedge core_clk) begin
    if (link_reset) begin
      fabric_in_valid     <= 1'b0;
      in_out_skid_valid_q <= 1'b0;
    end else begin
      fabric_in_valid     <= in_out_free ? (in_out_skid_valid_q || in_load) : fabric_in_valid;
      in_out_skid_valid_q <= in_out_free ? 1'b0 : (in_out_skid_valid_q || in_load);
    end
  end

  // --------------------------------------------------------------------------
  // fabricP_cpl_ output stage
  // --------------------------------------------------------------------------

  // A header waits in the staging register while a real completion of the
  // same request, already past the tracker, still sits in the fabricP_in_
  // stage. The key compared is a register, not the answer buffer output.
  // Only the variable fields are registered at the output; the formatter
  // places them and adds the constants.
  entry_t      header_stage_q;
  logic        header_stage_valid_q;
  logic        header_stage_load;
  entry_t      cpl_entry_q;
  logic        cpl_abort_q;
  logic        cpl_unsupported_q;
  logic [15:0] cpl_port_id_q;
  entry_t      cpl_skid_entry_q;
  logic        cpl_skid_abort_q;
  logic        cpl_skid_unsupported_q;
  logic [15:0] cpl_skid_port_id_q;
  logic        cpl_skid_valid_q;
  logic        cpl_out_free;
  logic        in_stage_conflict;
  logic        cpl_load;

  assign check_key         = entry_key(header_stage_q);
  assign in_stage_conflict = (fabric_in_valid && desc_is_cpl(fabric_in_desc)
                              && desc_key(fabric_in_desc) == check_key)
                             || (in_out_skid_valid_q && desc_is_cpl(in_out_skid_q)
                                 && desc_key(in_out_skid_q) == check_key);
  assign cpl_load          = awake && header_stage_valid_q && !check_conflict && !in_stage_conflict
                             && !cpl_skid_valid_q;
  assign cpl_out_free      = !fabric_cpl_valid || fabric_cpl_ready;
  assign header_stage_load = awake && answer_valid && (!header_stage_valid_q || cpl_load);
  assign answer_pop        = header_stage_load;

  always_ff @(posedge slice_clk) begin
    if (header_stage_load) begin
      header_stage_q <= answer;
    end
  end

  always_ff @(posedge slice_clk) begin
    if (reset_q) begin
      header_stage_valid_q <= 1'b0;
    end else begin
      header_stage_valid_q <= header_stage_load || (header_stage_valid_q && !cpl_load);
    end
  end

  always_ff @(posedge core_clk) begin
    if (cpl_out_free && cpl_skid_valid_q) begin
      cpl_entry_q       <= cpl_skid_entry_q;
      cpl_abort_q       <= cpl_skid_abort_q;
      cpl_unsupported_q <= cpl_skid_unsupported_q;
      cpl_port_id_q     <= cpl_skid_port_id_q;
    end else if (cpl_out_free && cpl_load) begin
      cpl_entry_q       <= header_stage_q;
      cpl_abort_q       <= !completion_control;
      cpl_unsupported_q <= completion_control;
      cpl_port_id_q     <= port_id;
    end
    if (!cpl_out_free && cpl_load) begin
      cpl_skid_entry_q       <= header_stage_q;
      cpl_skid_abort_q       <= !completion_control;
      cpl_skid_unsupported_q <= completion_control;
      cpl_skid_port_id_q     <= port_id;
    end
  end

  dpc_cpl_format #(.PORT(PORT)) u_format (
    .entry   (cpl_entry_q),
    .status  ({cpl_abort_q, 1'b0, cpl_unsupported_q}),
    .port_id (cpl_port_id_q),
    .header  (fabric_cpl_hdr)
  );

  always_ff @(posedge core_clk) begin
    if (link_reset) begin
      fabric_cpl_valid <= 1'b0;
      cpl_skid_valid_q <= 1'b0;
    end else begin
      fabric_cpl_valid <= cpl_out_free ? (cpl_skid_valid_q || cpl_load) : fabric_cpl_valid;
      cpl_skid_valid_q <= cpl_out_free ? 1'b0 : (cpl_skid_valid_q || cpl_load);
    end
  end

  // --------------------------------------------------------------------------
  // Error and completion counters
  // --------------------------------------------------------------------------

  // Correction events are registered ahead of the adder, off the decoders
  logic [1:0]  tracker_corrected_q;
  logic [16:0] corrected_sum;

  assign corrected_sum = 17'(corrected_count) + 17'(queue_corrected) + 17'(tracker_corrected_q);

  always_ff @(posedge slice_clk) begin
    if (reset_q) begin
      unexpected_count    <= '0;
      corrected_count     <= '0;
      tracker_corrected_q <= '0;
    end else begin
      tracker_corrected_q <= tracker_corrected;
      if (tracker_unexpected && unexpected_count != 16'hffff) begin
        unexpected_count <= unexpected_count + 16'd1;
      end
      corrected_count <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Slice clock enable
  // --------------------------------------------------------------------------

  // Reset and pending triggers hold the gate open, so an idle slice still
  // clears and still starts its flush.
  always_ff @(posedge core_clk) begin
    slice_clk_en <= core_rst || reset_q
                    || eg_head_valid_q || in_head_valid_q
                    || port_eg_valid || fabric_in_valid || fabric_cpl_valid
                    || eg_out_skid_valid_q || in_out_skid_valid_q || cpl_skid_valid_q
                    || tracker_corrected_q != 2'd0
                    || queue_busy || tracker_busy || flush_engine_busy || header_stage_valid_q
                    || link_fall || err_rise || sw_trigger || status_clear
                    || pending_link_q || pending_error_q || pending_software_q || pending_clear_q
                    || cfg_touch;
  end

endmodule
