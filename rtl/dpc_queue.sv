// ============================================================================
// dpc_queue.sv  Egress and ingress descriptor queues in one RAM
// ============================================================================

module dpc_queue
  import dpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,
  input  slice_state_t           state,

  // egress link stage head
  input  logic                   eg_link_valid,
  input  logic [DESC_W-1:0]      eg_link_desc,
  output logic                   eg_link_pop,

  // ingress link stage head, descriptors from before containment only
  input  logic                   in_link_valid,
  input  logic [DESC_W-1:0]      in_link_desc,
  output logic                   in_link_pop,

  // egress toward the portP_eg_ output register
  output logic                   eg_out_valid,
  output logic [DESC_W-1:0]      eg_out_desc,
  input  logic                   eg_out_pop,
  input  logic                   port_np_credit,
  input  logic                   port_np_sent,
  output logic [6:0]             np_count,
  output logic [6:0]             eg_count,

  // tracker: ingress lookup
  output logic                   in_op_valid,
  output logic [DESC_W-1:0]      in_op_desc,
  input  logic [3:0]             ingress_room,

  // tracker: purge
  output logic                   purge_valid,
  output logic [KEY_W-1:0]       purge_key,
  output target_t                purge_target,
  output logic [CAM_INDEX_W-1:0] purge_cam_index,
  output logic                   purge_exclude,

  // tracker: allocation
  output logic [SET_W-1:0]       candidate_set,
  input  logic                   candidate_way0_free,
  input  logic                   candidate_way1_free,
  input  logic                   candidate_cam_free,
  input  logic [CAM_INDEX_W-1:0] candidate_cam_index,
  output logic                   reserve_valid,
  output target_t                reserve_target,
  output logic [SET_W-1:0]       reserve_set,
  output logic [CAM_INDEX_W-1:0] reserve_cam_index,
  output logic                   alloc_valid,
  output target_t                alloc_target,
  output logic [SET_W-1:0]       alloc_set,
  output logic [CAM_INDEX_W-1:0] alloc_cam_index,
  output entry_t                 alloc_entry,
  output logic                   alloc_cancel,
  input  logic [1:0]             alloc_buffer_free,
  input  logic                   hold,
  output logic                   quiet,

  // answers from descriptors
  output logic                   answer_valid,
  output entry_t                 answer_entry,
  input  logic [3:0]             answer_room,

  // status
  output logic                   egress_empty,
  output logic                   ingress_empty,
  output logic                   busy,
  output logic                   corrected,
  output logic                   uncorrectable
);

  localparam int OUT_DEPTH = 4;

  typedef struct packed {
    logic                   valid;
    logic                   ingress;
    logic                   np;
    logic                   drain;
    target_t                target;
    logic [SET_W-1:0]       set;
    logic [CAM_INDEX_W-1:0] cam_index;
  } read_stage_t;

  typedef struct packed {
    logic              valid;
    logic              damaged;
    logic [DESC_W-1:0] desc;
  } corrected_t;

  typedef struct packed {
    logic                   valid;
    logic                   exclude;
    logic [KEY_W-1:0]       key;
    target_t                target;
    logic [CAM_INDEX_W-1:0] cam_index;
  } purge_t;

  typedef struct packed {
    logic              np;
    logic [DESC_W-1:0] desc;
  } out_entry_t;

  corrected_t in_corrected_q;
  purge_t     purge_q;
  logic [5:0] in_write_q;
  logic [5:0] in_read_q;
  logic [6:0] in_count_q;
  logic       running;
  logic       flushing;
  logic       answering;

  assign running   = state == STATE_RUN;
  assign flushing  = state == STATE_FLUSH;
  assign answering = state == STATE_CONTAINED || state == STATE_LINKDOWN;

  // --------------------------------------------------------------------------
  // Queue RAM
  // --------------------------------------------------------------------------

  logic              ram_read_en;
  logic [6:0]        ram_read_addr;
  logic [CODE_W-1:0] ram_read_data;
  logic              ram_write_en;
  logic [6:0]        ram_write_addr;
  logic [CODE_W-1:0] ram_write_data;
  logic [CODE_W-1:0] eg_write_code;
  logic [CODE_W-1:0] in_write_code;

  // Both link heads are encoded ahead of the grant, so the grant selects
  // finished codewords just before the RAM pins.
  dpc_secded_encode u_eg_encode (
    .data ({1'b0, eg_link_desc}),
    .code (eg_write_code)
  );

  dpc_secded_encode u_in_encode (
    .data ({1'b0, in_link_desc}),
    .code (in_write_code)
  );

  dpc_ram_128x64 u_ram (
    .clk        (clk),
    .test_en    (test_en),
    .read_en    (ram_read_en),
    .read_addr  (ram_read_addr),
    .read_data  (ram_read_data),
    .write_en   (ram_write_en),
    .write_addr (ram_write_addr),
    .write_data (ram_write_data)
  );

  // --------------------------------------------------------------------------
  // Egress lists
  // --------------------------------------------------------------------------

  // Posted requests and completions share one list in arrival order. Each
  // non-posted word keeps the posted count at its arrival, so its head may go
  // only once every older posted request has left. A non-posted word also
  // keeps the tracker set of its successor, so the set of a new head is one
  // register read away.
  logic [5:0]       link_q      [64];
  logic [7:0]       stamp_q     [64];
  logic [SET_W-1:0] next_set_q  [64];
  logic [SET_W-1:0] np_head_set_q;
  logic [SET_W-1:0] eg_link_set;
  logic [63:0]      posted_q;
  logic [63:0]      free_q;
  logic [5:0]       next_free_q;
  logic             next_free_valid_q;

  logic [5:0]       pc_head_q;
  logic [5:0]       pc_tail_q;
  logic [6:0]       pc_count_q;
  logic [5:0]       np_head_q;
  logic [5:0]       np_tail_q;
  logic [6:0]       np_count_q;
  logic [7:0]       posted_in_q;
  logic [7:0]       posted_out_q;

  logic             eg_write_request;
  logic             in_write_request;
  logic             eg_write_grant;
  logic             in_write_grant;
  logic             write_turn_ingress_q;
  logic             eg_link_np;
  logic             eg_link_posted;

  assign eg_link_np     = desc_is_np(eg_link_desc);
  assign eg_link_posted = desc_is_posted(eg_link_desc);
  assign np_count       = np_count_q;
  assign eg_count       = pc_count_q + np_count_q;

  assign eg_write_request = eg_link_valid && (running || flushing) && next_free_valid_q
                            && !(eg_link_np && np_count_q >= 7'(NP_LIMIT));
  assign in_write_request = in_link_valid && in_count_q != 7'd64;

  // --------------------------------------------------------------------------
  // Write port: alternate under load, idle slot to the other direction
  // --------------------------------------------------------------------------

  always_comb begin
    eg_write_grant = eg_write_request && (!in_write_request || !write_turn_ingress_q);
    in_write_grant = in_write_request && !eg_write_grant;
    ram_write_en   = eg_write_grant || in_write_grant;
    ram_write_addr = eg_write_grant ? {1'b0, next_free_q} : {1'b1, in_write_q};
    ram_write_data = eg_write_grant ? eg_write_code : in_write_code;
  end

  // --------------------------------------------------------------------------
  // Egress pick: ordering, allocation, credits
  // --------------------------------------------------------------------------

  read_stage_t      read_q;
  logic [2:0]       out_count_q;
  logic [1:0]       np_in_flight_q;
  logic             np_fresh_q;
  logic [7:0]       np_stamp_q;
  logic [63:0]      older_left_q;
  logic [5:0]       stamp_scan_q;
  logic [7:0]       scan_distance;
  logic             pick_turn_np_q;
  logic             in_read_last_q;
  logic             read_turn_ingress_q;

  logic             out_room;
  logic             np_older_clear;
  logic             np_alloc_ok;
  logic             pc_pick_request;
  logic             np_pick_request;
  logic             eg_read_request;
  logic             in_read_request;
  logic             eg_read_grant;
  logic             in_read_grant;
  logic             pick_np;
  logic             pick_pc;
  logic             pc_discard;
  logic             np_dequeue;
  logic             pc_dequeue;
  logic [7:0]       stamp_distance;

  assign candidate_set  = np_head_set_q;
  assign eg_link_set    = set_hash(desc_key(eg_link_desc));
  assign stamp_distance = posted_out_q - np_stamp_q;
  assign scan_distance  = posted_out_q - stamp_q[stamp_scan_q];
  assign np_older_clear = older_left_q[np_head_q] || stamp_distance < 8'd128;
  assign np_alloc_ok    = candidate_way0_free || candidate_way1_free || candidate_cam_free;
  assign out_room       = 3'(out_count_q) + 3'(read_q.valid && !read_q.ingress && !read_q.drain)
                          < 3'(OUT_DEPTH);

  // The allocation candidate is registered from the head of the previous
  // cycle, so a head is picked only after one cycle with no change to it.
  always_comb begin
    pc_pick_request = running && pc_count_q != 7'd0 && out_room;
    np_pick_request = np_count_q != 7'd0 && np_fresh_q && !hold;
    if (running) begin
      np_pick_request = np_pick_request && np_older_clear && np_alloc_ok && port_np_credit
                        && np_in_flight_q != 2'd2 && alloc_buffer_free != 2'd0 && out_room;
    end else if (flushing) begin
      np_pick_request = np_pick_request && answer_room > 4'(read_q.valid && read_q.drain);
    end else begin
      np_pick_request = 1'b0;
    end
    eg_read_request = pc_pick_request || np_pick_request;
    in_read_request = in_count_q != 7'd0 && !hold && !in_read_last_q
                      && ingress_room > 4'(read_q.valid && read_q.ingress) + 4'(in_corrected_q.valid);
  end

  always_comb begin
    eg_read_grant = eg_read_request && (!in_read_request || !read_turn_ingress_q);
    in_read_grant = in_read_request && !eg_read_grant;
    pick_np       = eg_read_grant && np_pick_request && (!pc_pick_request || pick_turn_np_q);
    pick_pc       = eg_read_grant && !pick_np;
    ram_read_en   = eg_read_grant || in_read_grant;
    ram_read_addr = in_read_grant ? {1'b1, in_read_q} : {1'b0, pick_np ? np_head_q : pc_head_q};
  end

  // Posted requests and completions are discarded during the flush without
  // a read, one a cycle.
  assign pc_discard = flushing && pc_count_q != 7'd0;
  assign pc_dequeue = pick_pc || pc_discard;
  assign np_dequeue = pick_np;

  always_comb begin
    reserve_valid     = pick_np && running;
    reserve_set       = candidate_set;
    reserve_cam_index = candidate_cam_index;
    if (candidate_way0_free) begin
      reserve_target = TARGET_WAY0;
    end else if (candidate_way1_free) begin
      reserve_target = TARGET_WAY1;
    end else begin
      reserve_target = TARGET_CAM;
    end
  end

  // --------------------------------------------------------------------------
  // Egress list and free-word state
  // --------------------------------------------------------------------------

  logic [63:0] free_taken;
  logic [63:0] free_search;
  logic [63:0] free_first;
  logic [5:0]  free_index;
  logic [6:0]  pc_count_after;
  logic [6:0]  np_count_after;

  assign free_taken  = eg_write_grant ? (64'd1 << next_free_q) : 64'd0;
  assign free_search = free_q & ~free_taken;
  assign free_first  = free_search & (~free_search + 64'd1);

  always_comb begin
    free_index = '0;
    for (int i = 0; i < 64; i++) begin
      free_index = free_index | ({6{free_first[i]}} & 6'(i));
    end
  end

  assign pc_count_after = pc_count_q - 7'(pc_dequeue);
  assign np_count_after = np_count_q - 7'(np_dequeue);

  always_ff @(posedge clk) begin
    if (eg_write_grant) begin
      stamp_q[next_free_q] <= posted_in_q;
    end
    if (eg_write_grant && !eg_link_np && pc_count_after != 7'd0) begin
      link_q[pc_tail_q] <= next_free_q;
    end
    if (eg_write_grant && eg_link_np && np_count_after != 7'd0) begin
      link_q[np_tail_q]     <= next_free_q;
      next_set_q[np_tail_q] <= eg_link_set;
    end
    if (eg_write_grant && eg_link_np && np_count_after == 7'd0) begin
      np_head_set_q <= eg_link_set;
    end else if (np_dequeue) begin
      np_head_set_q <= next_set_q[np_head_q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q            <= '1;
      next_free_q       <= '0;
      next_free_valid_q <= 1'b0;
      posted_q          <= '0;
      pc_head_q         <= '0;
      pc_tail_q         <= '0;
      pc_count_q        <= '0;
      np_head_q         <= '0;
      np_tail_q         <= '0;
      np_count_q        <= '0;
      posted_in_q       <= '0;
      posted_out_q      <= '0;
      np_fresh_q        <= 1'b0;
    end else begin
      next_free_q       <= free_index;
      next_free_valid_q <= |free_search;
      if (eg_write_grant) begin
        free_q[next_free_q]   <= 1'b0;
        posted_q[next_free_q] <= eg_link_posted;
        if (eg_link_posted) begin
          posted_in_q <= posted_in_q + 8'd1;
        end
      end
      if (pc_dequeue) begin
        free_q[pc_head_q] <= 1'b1;
        pc_head_q         <= link_q[pc_head_q];
        if (posted_q[pc_head_q]) begin
          posted_out_q <= posted_out_q + 8'd1;
        end
      end
      if (np_dequeue) begin
        free_q[np_head_q] <= 1'b1;
        np_head_q         <= link_q[np_head_q];
      end
      if (eg_write_grant && !eg_link_np) begin
        pc_tail_q <= next_free_q;
        if (pc_count_after == 7'd0) begin
          pc_head_q <= next_free_q;
        end
      end
      if (eg_write_grant && eg_link_np) begin
        np_tail_q <= next_free_q;
        if (np_count_after == 7'd0) begin
          np_head_q <= next_free_q;
        end
      end
      pc_count_q <= pc_count_after + 7'(eg_write_grant && !eg_link_np);
      np_count_q <= np_count_after + 7'(eg_write_grant && eg_link_np);
      np_fresh_q <= !np_dequeue && !(eg_write_grant && eg_link_np && np_count_after == 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    np_stamp_q <= stamp_q[np_head_q];
  end

  // A stamp distance wraps once 128 posted requests have passed a waiting
  // non-posted word, so each word keeps the fact that its older posted
  // requests have left. A scan visits every word in 64 cycles, well inside
  // the 128 dequeues that a wrap takes.
  always_ff @(posedge clk) begin
    if (rst) begin
      older_left_q <= '0;
      stamp_scan_q <= '0;
    end else begin
      stamp_scan_q <= stamp_scan_q + 6'd1;
      if (scan_distance < 8'd128) begin
        older_left_q[stamp_scan_q] <= 1'b1;
      end
      if (eg_write_grant) begin
        older_left_q[next_free_q] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ingress ring
  // --------------------------------------------------------------------------

  assign in_link_pop = in_write_grant;
  assign eg_link_pop = eg_write_grant
                       || (answering && eg_link_valid && (!eg_link_np || answer_room != 4'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      in_write_q           <= '0;
      in_read_q            <= '0;
      in_count_q           <= '0;
      write_turn_ingress_q <= 1'b0;
      read_turn_ingress_q  <= 1'b0;
      in_read_last_q       <= 1'b0;
      pick_turn_np_q       <= 1'b0;
    end else begin
      if (in_write_grant) begin
        in_write_q <= in_write_q + 6'd1;
      end
      if (in_read_grant) begin
        in_read_q <= in_read_q + 6'd1;
      end
      in_count_q     <= in_count_q + 7'(in_write_grant) - 7'(in_read_grant);
      in_read_last_q <= in_read_grant;
      if (eg_write_grant) begin
        write_turn_ingress_q <= 1'b1;
      end else if (in_write_grant) begin
        write_turn_ingress_q <= 1'b0;
      end
      if (eg_read_grant) begin
        read_turn_ingress_q <= 1'b1;
      end else if (in_read_grant) begin
        read_turn_ingress_q <= 1'b0;
      end
      if (pick_np) begin
        pick_turn_np_q <= 1'b0;
      end else if (pick_pc) begin
        pick_turn_np_q <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read stage and correction
  // --------------------------------------------------------------------------

  out_entry_t        out_q [OUT_DEPTH];
  logic [1:0]        out_read_q;
  logic [1:0]        out_write_q;
  // the spare data bit of a queue word is written 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DATA_W-1:0] decoded_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              decoded_corrected;
  logic              decoded_uncorrectable;
  logic [DESC_W-1:0] read_desc;
  logic              eg_run_read;
  logic              np_read;
  logic              np_read_intact;
  logic              out_push;
  logic              out_pop;
  logic [1:0]        np_in_flight_picked;

  assign np_in_flight_picked = np_in_flight_q + 2'(pick_np);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
    end else begin
      read_q.valid     <= ram_read_en;
      read_q.ingress   <= in_read_grant;
      read_q.np        <= pick_np;
      read_q.drain     <= !running;
      read_q.target    <= reserve_target;
      read_q.set       <= candidate_set;
      read_q.cam_index <= candidate_cam_index;
    end
  end

  dpc_secded_decode u_decode (
    .code          (ram_read_data),
    .data          (decoded_data),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  assign read_desc        = decoded_data[DESC_W-1:0];
  assign uncorrectable    = read_q.valid && decoded_uncorrectable;
  assign eg_run_read      = read_q.valid && !read_q.ingress && !read_q.drain;
  assign np_read          = read_q.valid && !read_q.ingress && read_q.np;
  assign np_read_intact   = np_read && !decoded_uncorrectable;

  // A request picked before a freeze still writes its entry and purges the
  // older one, since the walk will answer it from that entry. A request whose
  // word is uncorrectable is dropped: its word is still written, which keeps
  // the error flag off the buffer enables, and the cancel clears the valid
  // bit. Other uncorrectable egress words need no gate here, because the
  // trigger they raise leaves RUN at this edge and empties the output buffer.
  assign alloc_valid     = eg_run_read && read_q.np;
  assign alloc_cancel    = alloc_valid && decoded_uncorrectable;
  assign alloc_target    = read_q.target;
  assign alloc_set       = read_q.set;
  assign alloc_cam_index = read_q.cam_index;
  assign alloc_entry     = np_entry(read_desc);
  assign out_push        = eg_run_read && running;

  always_comb begin
    if (read_q.valid && read_q.drain && read_q.np) begin
      answer_valid = !decoded_uncorrectable;
      answer_entry = np_entry(read_desc);
    end else begin
      answer_valid = answering && eg_link_valid && eg_link_np && answer_room != 4'd0;
      answer_entry = np_entry(eg_link_desc);
    end
  end

  // The decoder flags are registered before they reach the error counter
  // and the tracker issue, which keeps the RAM read path at one decode.
  always_ff @(posedge clk) begin
    if (rst) begin
      corrected <= 1'b0;
    end else begin
      corrected <= read_q.valid && decoded_corrected;
    end
  end

  // Every intact NP word purges older entries with its key, whether it
  // leaves for the port or the drain answers it, and only an allocation
  // excludes its own new entry. Uncorrectable ingress words are dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_corrected_q <= '0;
      purge_q        <= '0;
    end else begin
      in_corrected_q.valid <= read_q.valid && read_q.ingress;
      purge_q.valid        <= np_read_intact;
    end
    in_corrected_q.damaged <= decoded_uncorrectable;
    in_corrected_q.desc    <= read_desc;
    purge_q.exclude     <= !read_q.drain;
    purge_q.key         <= desc_key(read_desc);
    purge_q.target      <= read_q.target;
    purge_q.cam_index   <= read_q.cam_index;
  end

  assign in_op_valid     = in_corrected_q.valid && !in_corrected_q.damaged;
  assign in_op_desc      = in_corrected_q.desc;
  assign purge_valid     = purge_q.valid;
  assign purge_key       = purge_q.key;
  assign purge_target    = purge_q.target;
  assign purge_cam_index = purge_q.cam_index;
  assign purge_exclude   = purge_q.exclude;
  assign quiet           = !(read_q.valid && (read_q.ingress || read_q.np)) && !in_corrected_q.valid
                           && !purge_q.valid;

  // --------------------------------------------------------------------------
  // Egress output buffer
  // --------------------------------------------------------------------------

  // The buffer empties whenever the slice leaves RUN, which cancels every
  // descriptor already picked for the port.
  assign out_pop      = eg_out_pop && out_count_q != 3'd0;
  assign eg_out_valid = out_count_q != 3'd0 && running;
  assign eg_out_desc  = out_q[out_read_q].desc;

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_q[out_write_q] <= {read_q.np, read_desc};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      out_read_q     <= '0;
      out_write_q    <= '0;
      out_count_q    <= '0;
      np_in_flight_q <= '0;
    end else begin
      if (out_push) begin
        out_write_q <= out_write_q + 2'd1;
      end
      if (out_pop) begin
        out_read_q <= out_read_q + 2'd1;
      end
      out_count_q    <= out_count_q + 3'(out_push) - 3'(out_pop);
      np_in_flight_q <= port_np_sent ? np_in_flight_picked - 2'd1 : np_in_flight_picked;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign egress_empty  = pc_count_q == 7'd0 && np_count_q == 7'd0 && out_count_q == 3'd0
                         && !(read_q.valid && !read_q.ingress) && !purge_q.valid;
  assign ingress_empty = in_count_q == 7'd0 && !(read_q.valid && read_q.ingress)
                         && !in_corrected_q.valid;
  assign busy          = pc_count_q != 7'd0 || np_count_q != 7'd0 || in_count_q != 7'd0
                         || out_count_q != 3'd0 || read_q.valid || in_corrected_q.valid
                         || purge_q.valid || corrected;

endmodule
