// ============================================================================
// tracker_lemmas.sv  Recheck descriptor invariants for the mutant proofs
// ============================================================================

// The recheck descriptor must equal the FIFO word of the waiting completion
// whenever the recheck machine is away from idle. The helper terms make that
// fact inductive: FIFO occupancy, used bits that follow the pointers, and
// recheck operations that only live in the issue and drain states.
module recheck_lemmas
  import dpc_pkg::*;
#(
  parameter bit ASSUMED = 0
) (
  input logic              idle,
  input logic              issuing,
  input logic              draining,
  input logic              issue,
  input logic [3:0]        write_pointer,
  input logic [3:0]        read_pointer,
  input logic [3:0]        recheck_pointer,
  input logic [7:0]        used,
  input logic [7:0]        pending,
  input logic [1:0]        in_flight,
  input logic [2:0]        stage_recheck,
  input logic [8:0]        stage_slot,
  input logic [2:0]        stage_last,
  input logic [DESC_W-1:0] slot_desc,
  input logic [DESC_W-1:0] held_desc
);

  logic [3:0] count;
  logic [3:0] recheck_depth;
  logic [2:0] slot;
  logic [2:0] offset [8];
  logic       waiting;
  logic       desc_held;
  logic       helpers;

  assign count         = write_pointer - read_pointer;
  assign recheck_depth = recheck_pointer - read_pointer;
  assign slot          = recheck_pointer[2:0];
  assign waiting       = recheck_pointer != write_pointer && pending[slot];
  assign desc_held     = idle || !waiting || slot_desc == held_desc;

  always_comb begin
    helpers = 5'(count) + 5'(in_flight) <= 5'd8;
    helpers = helpers && recheck_depth <= count;
    for (int i = 0; i < 8; i++) begin
      offset[i] = 3'(i) - read_pointer[2:0];
      helpers   = helpers && used[i] == ({1'b0, offset[i]} < count);
    end
    helpers = helpers && (pending & ~used) == 8'd0;
    helpers = helpers && (idle || waiting);
    helpers = helpers && (!issue || issuing);
    for (int s = 0; s < 3; s++) begin
      if (stage_recheck[s]) begin
        helpers = helpers && (issuing || draining) && stage_slot[3*s +: 3] == slot;
        if (stage_last[s]) begin
          helpers = helpers && draining;
        end
      end
    end
    helpers = helpers && $countones(stage_recheck & stage_last) <= 1;
  end

  if (ASSUMED) begin : g_assumed
    always_comb assume (desc_held);
  end else begin : g_proved
    always_comb assert (desc_held);
    always_comb assert (helpers);
  end

endmodule

// Ingress pacing of the queue
// A read is granted only while the tracker room exceeds the reads in the
// queue's own two stages, so every lookup that reaches the tracker finds room.
module queue_pacing_check (
  input logic       in_op_valid,
  input logic [3:0] ingress_room,
  input logic       queue_read,
  input logic       queue_corrected
);

  always_comb begin
    assert (!(in_op_valid && ingress_room == 4'd0));
    assert (ingress_room <= 4'd8 && ingress_room >= 4'(queue_read) + 4'(queue_corrected));
  end

endmodule

// ----------------------------------------------------------------------------
// Bindings
// ----------------------------------------------------------------------------

bind dpc_tracker recheck_lemmas #(.ASSUMED(`LEMMAS_ASSUMED)) u_recheck_lemmas (
  .idle            (recheck_state_q == RECHECK_IDLE),
  .issuing         (recheck_state_q == RECHECK_ISSUE),
  .draining        (recheck_state_q == RECHECK_DRAIN),
  .issue           (recheck_issue_q),
  .write_pointer   (fifo_write_q),
  .read_pointer    (fifo_read_q),
  .recheck_pointer (fifo_recheck_q),
  .used            (fifo_used_q),
  .pending         (fifo_pending_q),
  .in_flight       (ingress_in_flight),
  .stage_recheck   ({compare_q.valid && compare_q.kind == OP_RECHECK,
                     correct_q.valid && correct_q.kind == OP_RECHECK,
                     read_q.valid && read_q.kind == OP_RECHECK}),
  .stage_slot      ({compare_q.fifo_index, correct_q.fifo_index, read_q.fifo_index}),
  .stage_last      ({compare_q.recheck_last, correct_q.recheck_last, read_q.recheck_last}),
  .slot_desc       (fifo_desc_q[fifo_recheck_q[2:0]]),
  .held_desc       (recheck_desc_q)
);

`ifdef QUEUE_PACING
bind dpc_queue queue_pacing_check u_queue_pacing_check (
  .in_op_valid     (in_op_valid),
  .ingress_room    (ingress_room),
  .queue_read      (read_q.valid && read_q.ingress),
  .queue_corrected (in_corrected_q.valid)
);
`endif
