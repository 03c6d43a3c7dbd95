// ============================================================================
// dpc_flush.sv  Slice state, queue drain, tracker walk, answers
// ============================================================================

module dpc_flush
  import dpc_pkg::*;
#(
  parameter int CAM_ENTRIES = 32
) (
  input  logic              clk,
  input  logic              rst,

  // triggers, each seen at one slice clock edge
  input  logic              trigger_link_down,
  input  logic              trigger_error,
  input  logic              trigger_software,
  input  logic              trigger_ecc,
  input  logic              dpc_enabled,
  input  logic              status_clear,
  input  logic              link_up,

  // drain and release conditions
  input  logic              egress_empty,
  input  logic              release_ready,

  // tracker walk
  output logic              walk_request,
  output logic [WALK_W-1:0] walk_index,
  input  logic              walk_entry_valid,
  input  logic              walk_accept,
  input  logic              walk_done,
  input  logic              walk_answer_valid,
  input  entry_t            walk_answer,

  // answers from descriptors
  input  logic              queue_answer_valid,
  input  entry_t            queue_answer,
  output logic [3:0]        queue_answer_room,

  // answer toward the completion formatter
  output logic              answer_valid,
  output entry_t            answer,
  input  logic              answer_pop,

  // state and status
  output slice_state_t      state,
  output slice_state_t      state_next,
  output logic              trigger_status,
  output logic [1:0]        trigger_reason,
  output logic [1:0]        trigger_reason_ext,
  output logic              flush_busy,
  output logic              linkdown_hold,
  output logic              busy
);

  localparam int ANSWER_DEPTH = 8;
  localparam int WALK_END     = 256 + CAM_ENTRIES;

  typedef enum logic [1:0] {
    PHASE_DRAIN = 2'd0,
    PHASE_WALK  = 2'd1,
    PHASE_DONE  = 2'd2
  } phase_t;

  slice_state_t      state_q;
  phase_t            phase_q;
  logic              status_q;
  logic [1:0]        reason_q;
  logic [1:0]        reason_ext_q;
  logic [WALK_W-1:0] walk_index_q;
  logic [3:0]        walk_in_flight_q;
  logic [3:0]        answer_count_q;
  logic [2:0]        answer_read_q;
  logic [2:0]        answer_write_q;
  entry_t            answer_q [ANSWER_DEPTH];

  logic              trigger_run;
  logic              trigger_down;
  logic              walk_finished;
  logic              release_now;
  logic              status_late;
  logic [3:0]        answer_free;

  // --------------------------------------------------------------------------
  // Slice state
  // --------------------------------------------------------------------------

  assign trigger_run   = trigger_link_down || trigger_error || trigger_software || trigger_ecc;
  assign trigger_down  = trigger_error || trigger_software || trigger_ecc;
  assign walk_finished = phase_q == PHASE_WALK && walk_index_q == WALK_W'(WALK_END)
                         && walk_in_flight_q == 4'd0;
  assign release_now   = state_q == STATE_CONTAINED && status_clear && release_ready;

  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_RUN: begin
        if (trigger_run) begin
          state_next = STATE_FLUSH;
        end
      end
      STATE_LINKDOWN: begin
        if (trigger_down) begin
          state_next = STATE_FLUSH;
        end else if (link_up) begin
          state_next = STATE_RUN;
        end
      end
      STATE_FLUSH: begin
        if (walk_finished) begin
          state_next = status_q || status_late ? STATE_CONTAINED : STATE_LINKDOWN;
        end
      end
      default: begin
        if (release_now) begin
          state_next = link_up ? STATE_RUN : STATE_LINKDOWN;
        end
      end
    endcase
  end

  // With DPC disabled a fall of link up still flushes the slice, but sets no
  // status, so the flush ends in LINKDOWN. A trigger that would contain the
  // port in RUN, found while such a flush runs, sets the status with its
  // reason and lets the flush go on; the end state counts a trigger found at
  // the finishing edge itself. Error and software triggers arrive here only
  // with DPC enabled.
  logic start_flush;

  assign start_flush = state_q != STATE_FLUSH && state_next == STATE_FLUSH;
  assign status_late = state_q == STATE_FLUSH && !status_q && trigger_down;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q      <= STATE_LINKDOWN;
      status_q     <= 1'b0;
      reason_q     <= 2'b00;
      reason_ext_q <= 2'b00;
    end else begin
      state_q <= state_next;
      if (start_flush) begin
        status_q <= trigger_down || dpc_enabled;
        if (trigger_link_down && state_q == STATE_RUN) begin
          reason_q     <= 2'b00;
          reason_ext_q <= 2'b00;
        end else if (trigger_error) begin
          reason_q     <= 2'b10;
          reason_ext_q <= 2'b00;
        end else if (trigger_software) begin
          reason_q     <= 2'b11;
          reason_ext_q <= 2'b01;
        end else begin
          reason_q     <= 2'b00;
          reason_ext_q <= 2'b00;
        end
      end else if (status_late) begin
        status_q <= 1'b1;
        if (trigger_error) begin
          reason_q     <= 2'b10;
          reason_ext_q <= 2'b00;
        end else if (trigger_software) begin
          reason_q     <= 2'b11;
          reason_ext_q <= 2'b01;
        end else begin
          reason_q     <= 2'b00;
          reason_ext_q <= 2'b00;
        end
      end else if (release_now) begin
        status_q     <= 1'b0;
        reason_q     <= 2'b00;
        reason_ext_q <= 2'b00;
      end
    end
  end

  assign state              = state_q;
  assign trigger_status     = status_q;
  assign trigger_reason     = reason_q;
  assign trigger_reason_ext = reason_ext_q;
  assign flush_busy         = state_q == STATE_FLUSH;
  assign linkdown_hold      = state_q == STATE_LINKDOWN;

  // --------------------------------------------------------------------------
  // Drain, then walk
  // --------------------------------------------------------------------------

  // The walk starts once the egress side, including requests picked before
  // the freeze and their allocation words, is empty. Entries found not valid
  // at issue are skipped without an issue slot.
  assign walk_index   = walk_index_q;
  assign answer_free  = 4'(ANSWER_DEPTH) - answer_count_q;
  assign walk_request = phase_q == PHASE_WALK && walk_index_q != WALK_W'(WALK_END)
                        && walk_entry_valid && answer_free > walk_in_flight_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q          <= PHASE_DONE;
      walk_index_q     <= '0;
      walk_in_flight_q <= '0;
    end else begin
      walk_in_flight_q <= walk_in_flight_q + 4'(walk_accept) - 4'(walk_done);
      if (start_flush) begin
        phase_q      <= PHASE_DRAIN;
        walk_index_q <= '0;
      end else begin
        case (phase_q)
          PHASE_DRAIN: begin
            if (egress_empty) begin
              phase_q <= PHASE_WALK;
            end
          end
          PHASE_WALK: begin
            if (walk_finished) begin
              phase_q <= PHASE_DONE;
            end else if (walk_index_q != WALK_W'(WALK_END) && (walk_accept || !walk_entry_valid)) begin
              walk_index_q <= walk_index_q + WALK_W'(1);
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Answer buffer
  // --------------------------------------------------------------------------

  // Queued requests are answered during the drain, the walk follows, and
  // requests arriving while contained come last, so at most one source
  // pushes in any cycle.
  logic answer_push;

  assign answer_push       = walk_answer_valid || queue_answer_valid;
  assign answer_valid      = answer_count_q != 4'd0;
  assign answer            = answer_q[answer_read_q];

  always_ff @(posedge clk) begin
    if (answer_push) begin
      answer_q[answer_write_q] <= walk_answer_valid ? walk_answer : queue_answer;
    end
  end

  // The room offered to the queue is registered and keeps one word back for
  // an answer pushed in the cycle it is read, so it is never too large. It
  // resets to the empty buffer's room, which the egress np_ready follows.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_answer_room <= 4'(ANSWER_DEPTH - 1);
    end else if (answer_free > walk_in_flight_q + 4'd1) begin
      queue_answer_room <= answer_free - walk_in_flight_q - 4'd1;
    end else begin
      queue_answer_room <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_count_q <= '0;
      answer_read_q  <= '0;
      answer_write_q <= '0;
    end else begin
      if (answer_push) begin
        answer_write_q <= answer_write_q + 3'd1;
      end
      if (answer_pop && answer_valid) begin
        answer_read_q <= answer_read_q + 3'd1;
      end
      answer_count_q <= answer_count_q + 4'(answer_push) - 4'(answer_pop && answer_valid);
    end
  end

  assign busy = state_q == STATE_FLUSH || answer_count_q != 4'd0
                || (state_q == STATE_LINKDOWN && link_up);

endmodule
