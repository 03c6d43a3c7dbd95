// ============================================================================
// dpc_ref_pkg.sv  Transaction-level reference model of dpc_unit
// ============================================================================

package dpc_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Sizes and field functions
  // --------------------------------------------------------------------------

  localparam int PORTS       = 4;
  localparam int SETS        = 128;
  localparam int WAYS        = 2;
  localparam int CAM_ENTRIES = 8;

  // Vendor Header, revision 4
  localparam logic [31:0] VENDOR_HEADER = 32'h0104_0001;

  typedef enum int {MODE_RUN, MODE_TRANSITION, MODE_CONTAINED} mode_e;
  typedef enum int {REQ_QUEUED, REQ_SENT, REQ_DONE, REQ_LOST, REQ_CLEARED} req_state_e;

  function automatic bit is_posted(logic [55:0] d);
    return d[55] == d[54];
  endfunction

  function automatic bit is_np(logic [55:0] d);
    return d[55:54] == 2'b01;
  endfunction

  function automatic bit is_cpl(logic [55:0] d);
    return d[55:54] == 2'b10;
  endfunction

  function automatic int desc_key(logic [55:0] d);
    return int'(d[51:26]);
  endfunction

  function automatic int key_set(int key);
    bit [25:0] k;
    bit [6:0]  s;
    k = key[25:0];
    s = k[6:0] ^ k[13:7] ^ k[20:14] ^ {2'b00, k[25:21]};
    return int'(s);
  endfunction

  // Key of a chosen set: the upper 19 key bits are free, the lower 7 follow
  function automatic int key_for_set(int set, int upper);
    bit [25:0] k;
    k[25:7] = upper[18:0];
    k[6:0]  = set[6:0] ^ k[13:7] ^ k[20:14] ^ {2'b00, k[25:21]};
    return int'(k);
  endfunction

  function automatic int np_bytes(logic [55:0] d);
    return (d[12:1] == 0) ? 4096 : int'(d[12:1]);
  endfunction

  function automatic int cpl_bytes(logic [55:0] d);
    return (d[18:7] == 0) ? 4096 : int'(d[18:7]);
  endfunction

  function automatic int cpl_delivered(logic [55:0] d);
    int dwords;
    dwords = (d[6:0] == 0) ? 128 : int'(d[6:0]);
    return 4 * dwords - int'(d[20:19]);
  endfunction

  function automatic bit cpl_is_last(logic [55:0] d);
    return (d[53:52] != 2'b00) || (cpl_delivered(d) >= cpl_bytes(d));
  endfunction

  function automatic logic [55:0] make_np(int kind, int key, int attr, int tc, int lower, int bytes);
    logic [55:0] d;
    d         = '0;
    d[55:54]  = 2'b01;
    d[53:52]  = kind[1:0];
    d[51:26]  = key[25:0];
    d[25:23]  = attr[2:0];
    d[22:20]  = tc[2:0];
    d[19:13]  = lower[6:0];
    d[12:1]   = bytes[11:0];
    return d;
  endfunction

  function automatic logic [55:0] make_cpl(int status, int key, int lower, int bytes, int dwords);
    logic [55:0] d;
    d         = '0;
    d[55:54]  = 2'b10;
    d[53:52]  = status[1:0];
    d[51:26]  = key[25:0];
    d[25:19]  = lower[6:0];
    d[18:7]   = bytes[11:0];
    d[6:0]    = dwords[6:0];
    return d;
  endfunction

  typedef class dpc_request;

  // --------------------------------------------------------------------------
  // Transfer records
  // --------------------------------------------------------------------------

  class dpc_item;
    logic [55:0] desc;
    int          cycle;
    bit          optional;
    bit          forbid;
    bit          delivered;
    bit          discarded;
    bit          uncorrectable;
    dpc_request  request;
  endclass

  class dpc_request;
    logic [55:0] desc;
    int          port;
    int          key;
    req_state_e  state;
    int          remaining;
    int          lower;
    int          accept_cycle;
    int          sent_cycle;
    int          done_cycle;
    bit          walked;
    bit          freed_at_port;
    bit          corrupt;
    bit          synthesized;
    int          last_cpl_cycle;
    dpc_item     item;
  endclass

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------

  class dpc_ref_model;

    mode_e       mode            [PORTS];
    int          epoch           [PORTS];
    int          contain_cycle   [PORTS];
    int          release_cycle   [PORTS];
    dpc_item     eg_list         [PORTS][$];
    dpc_item     in_fifo         [PORTS][$];
    dpc_request  requests        [PORTS][$];

    bit [15:0]   port_id         [PORTS];
    bit [15:0]   port_id_prev    [PORTS];
    int          port_id_cycle   [PORTS];
    bit          cc              [PORTS];
    bit          cc_prev         [PORTS];
    int          cc_cycle        [PORTS];
    bit [1:0]    trigger_enable  [PORTS];
    int          unexpected_min  [PORTS];
    int          unexpected_max  [PORTS];

    int          eg_accepted     [PORTS];
    int          eg_delivered    [PORTS];
    int          in_accepted     [PORTS];
    int          in_delivered    [PORTS];
    int          headers         [PORTS];
    int          headers_walk    [PORTS];
    int          header_keys     [PORTS][$];
    bit          header_queued   [PORTS][$];
    int          headers_after_partial [PORTS];
    int          headers_after_drop    [PORTS];
    int          close_races           [PORTS];
    int          late_drops            [PORTS];
    int          real_terminations [PORTS];

    bit [3:0]    link_seen;
    bit          aux_in_reset;

    // Keys of requests that their requester ended by timeout, with the cycle
    // each was sent, until a request with the key terminates
    int          timed_out_sent  [PORTS][int];

    int          cycle;
    int          errors;
    string       first_error;

    function new();
      errors = 0;
      first_error = "";
      cycle = 0;
      for (int p = 0; p < PORTS; p++) begin
        epoch[p] = 0;
        reset_port(p);
        eg_accepted[p] = 0;
        eg_delivered[p] = 0;
        in_accepted[p] = 0;
        in_delivered[p] = 0;
        headers[p] = 0;
        headers_walk[p] = 0;
        headers_after_partial[p] = 0;
        headers_after_drop[p] = 0;
        close_races[p] = 0;
        late_drops[p] = 0;
        real_terminations[p] = 0;
      end
    endfunction

    function void error(string text);
      errors++;
      if (errors == 1)
        first_error = text;
      if (errors <= 30)
        $display("[%0t] ERROR cycle %0d: %s", $realtime, cycle, text);
    endfunction

    function void reset_port(int p);
      epoch[p]++;
      mode[p]           = MODE_TRANSITION;
      contain_cycle[p]  = cycle;
      release_cycle[p]  = cycle;
      eg_list[p].delete();
      in_fifo[p].delete();
      port_id[p]        = '0;
      port_id_prev[p]   = '0;
      port_id_cycle[p]  = -1000;
      cc[p]             = 1'b0;
      cc_prev[p]        = 1'b0;
      cc_cycle[p]       = -1000;
      trigger_enable[p] = 2'b00;
      unexpected_min[p] = 0;
      unexpected_max[p] = 0;
    endfunction

    // Core reset loses every request, queue entry and register
    function void core_reset();
      for (int p = 0; p < PORTS; p++) begin
        timed_out_sent[p].delete();
        for (int i = 0; i < requests[p].size(); i++)
          if (requests[p][i].state == REQ_QUEUED || requests[p][i].state == REQ_SENT)
            requests[p][i].state = REQ_LOST;
        reset_port(p);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Slice mode as known to the bench
    // ------------------------------------------------------------------------

    function void begin_containment(int p);
      if (mode[p] == MODE_RUN)
        contain_cycle[p] = cycle;
      if (mode[p] != MODE_CONTAINED)
        mode[p] = MODE_TRANSITION;
    endfunction

    // No descriptor may leave to the port from here on
    function void settle_containment(int p);
      mode[p] = MODE_CONTAINED;
      for (int i = 0; i < eg_list[p].size(); i++) begin
        dpc_item it = eg_list[p][i];
        if (!it.delivered && !is_np(it.desc))
          it.discarded = 1;
      end
      prune_eg(p);
    endfunction

    function void begin_release(int p);
      if (mode[p] == MODE_CONTAINED) begin
        epoch[p]++;
        mode[p] = MODE_TRANSITION;
        release_cycle[p] = cycle;
      end
    endfunction

    // Back in RUN: nothing accepted before the release may still be open
    function void settle_run(int p);
      for (int i = 0; i < requests[p].size(); i++) begin
        dpc_request r = requests[p][i];
        if ((r.state == REQ_QUEUED || r.state == REQ_SENT) && r.accept_cycle < release_cycle[p] && !r.corrupt)
          error($sformatf("port %0d request key %07h accepted in cycle %0d still open after the release",
                          p, r.key, r.accept_cycle));
      end
      mode[p] = MODE_RUN;
    endfunction

    // ------------------------------------------------------------------------
    // Aux reset: the core holds the levels it last saw, and on the release a
    // link found down that was last seen up is a fall. Nothing else is an edge.
    // ------------------------------------------------------------------------

    function void aux_reset_begin(bit [3:0] links);
      link_seen    = links;
      aux_in_reset = 1'b1;
    endfunction

    function bit [3:0] aux_reset_end(bit [3:0] links);
      bit [3:0] falls;
      falls        = link_seen & ~links;
      aux_in_reset = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (falls[p])
          begin_containment(p);
      link_seen = links;
      return falls;
    endfunction

    // The requester ended a request by its completion timeout. The block
    // still holds its entry, so a late completion of it is forwarded, and it
    // may be taken for a newer request with the same key.
    function void timeout_request(dpc_request r);
      if (r.state == REQ_SENT)
        timed_out_sent[r.port][r.key] = r.sent_cycle;
      if (r.state == REQ_SENT || r.state == REQ_QUEUED)
        r.state = REQ_LOST;
    endfunction

    function bit late_completion(int p, logic [55:0] d, int accepted);
      int key = desc_key(d);
      return timed_out_sent[p].exists(key) && timed_out_sent[p][key] < accepted;
    endfunction

    function void key_terminated(int p, int key);
      if (timed_out_sent[p].exists(key))
        timed_out_sent[p].delete(key);
    endfunction

    function bit key_open(int p, int key);
      for (int i = 0; i < requests[p].size(); i++)
        if ((requests[p][i].state == REQ_QUEUED || requests[p][i].state == REQ_SENT) && requests[p][i].key == key)
          return 1;
      return 0;
    endfunction

    function bit containment_possible(int p);
      return mode[p] != MODE_RUN;
    endfunction

    // ------------------------------------------------------------------------
    // Lookups
    // ------------------------------------------------------------------------

    function dpc_request find_sent(int p, int key, int before_cycle);
      for (int i = 0; i < requests[p].size(); i++) begin
        dpc_request r = requests[p][i];
        if (r.state == REQ_SENT && r.key == key && r.sent_cycle < before_cycle)
          return r;
      end
      return null;
    endfunction

    function dpc_request find_open_sent(int p, int key);
      for (int i = 0; i < requests[p].size(); i++) begin
        dpc_request r = requests[p][i];
        if (r.state == REQ_SENT && r.key == key)
          return r;
      end
      return null;
    endfunction

    function int open_requests(int p);
      int n = 0;
      for (int i = 0; i < requests[p].size(); i++)
        if ((requests[p][i].state == REQ_QUEUED || requests[p][i].state == REQ_SENT) && !requests[p][i].corrupt)
          n++;
      return n;
    endfunction

    function int queued_requests(int p);
      int n = 0;
      for (int i = 0; i < requests[p].size(); i++)
        if (requests[p][i].state == REQ_QUEUED)
          n++;
      return n;
    endfunction

    // Egress descriptors accepted and still inside the block, bounded by the link and output stages
    function int egress_held(int p);
      int n = 0;
      for (int i = 0; i < eg_list[p].size(); i++) begin
        dpc_item it = eg_list[p][i];
        if (!it.delivered && !it.discarded && !it.forbid && !(it.request != null && it.request.state != REQ_QUEUED))
          n++;
      end
      return n;
    endfunction

    function void prune_requests(int p);
      while (requests[p].size() > 0 && requests[p][0].state inside {REQ_DONE, REQ_LOST, REQ_CLEARED})
        void'(requests[p].pop_front());
    endfunction

    function void prune_eg(int p);
      while (eg_list[p].size() > 0) begin
        dpc_item it = eg_list[p][0];
        if (it.delivered || it.discarded || (it.request != null && it.request.state != REQ_QUEUED))
          void'(eg_list[p].pop_front());
        else
          break;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Egress: fabricP_eg_ in, portP_eg_ out
    // ------------------------------------------------------------------------

    function void fabric_eg_accept(int p, logic [55:0] d);
      dpc_item it = new();
      it.desc     = d;
      it.cycle    = cycle;
      it.optional = (mode[p] == MODE_TRANSITION);
      it.forbid   = (mode[p] == MODE_CONTAINED);
      if (is_np(d)) begin
        dpc_request r = new();
        r.desc         = d;
        r.port         = p;
        r.key          = desc_key(d);
        r.state        = REQ_QUEUED;
        r.remaining    = np_bytes(d);
        r.lower        = int'(d[19:13]);
        r.accept_cycle = cycle;
        r.item         = it;
        it.request     = r;
        requests[p].push_back(r);
      end
      eg_list[p].push_back(it);
      eg_accepted[p]++;
    endfunction

    function dpc_request port_eg_deliver(int p, logic [55:0] d);
      int idx = -1;
      dpc_item it;
      dpc_request r;
      eg_delivered[p]++;
      if (mode[p] == MODE_CONTAINED)
        error($sformatf("port %0d: descriptor %014h left on port%0d_eg_ while the slice is contained", p, d, p));
      for (int i = 0; i < eg_list[p].size(); i++) begin
        it = eg_list[p][i];
        if (it.delivered || it.discarded)
          continue;
        if (it.desc == d && !(it.request != null && it.request.state != REQ_QUEUED)) begin
          idx = i;
          break;
        end
        if (it.forbid || (it.request != null && it.request.state != REQ_QUEUED))
          continue;
        begin
          string rule = "";
          if (is_posted(it.desc))
            rule = "passed posted";
          else if (is_cpl(it.desc) && is_cpl(d))
            rule = "passed completion";
          else if (is_np(it.desc) && is_np(d))
            rule = "passed NP";
          // accepted while the slice state was changing: an illegal pass means it was discarded
          if (rule != "" && it.optional) begin
            if (!is_np(it.desc))
              it.discarded = 1;
          end else if (rule != "")
            error($sformatf("port %0d egress: %014h %s %014h (accepted cycle %0d)", p, d, rule, it.desc, it.cycle));
        end
      end
      if (idx < 0) begin
        for (int i = 0; i < eg_list[p].size(); i++)
          if (eg_list[p][i].desc == d && eg_list[p][i].request != null && eg_list[p][i].request.state == REQ_DONE) begin
            error($sformatf("port %0d: NP %014h sent to the port after it was answered", p, d));
            return null;
          end
        error($sformatf("port %0d: descriptor %014h on port%0d_eg_ matches nothing the fabric sent", p, d, p));
        return null;
      end
      it = eg_list[p][idx];
      it.delivered = 1;
      if (it.uncorrectable)
        error($sformatf("port %0d: descriptor %014h left on port%0d_eg_ after its queue word took a double error",
                        p, d, p));
      if (it.forbid)
        error($sformatf("port %0d: descriptor %014h accepted during containment reached the port", p, d));
      r = it.request;
      if (r != null) begin
        for (int i = 0; i < requests[p].size(); i++)
          if (requests[p][i] != r && requests[p][i].state == REQ_SENT && requests[p][i].key == r.key)
            requests[p][i].state = REQ_CLEARED;
        r.state      = REQ_SENT;
        r.sent_cycle = cycle;
        check_capacity(p);
      end
      prune_eg(p);
      prune_requests(p);
      return r;
    endfunction

    // Entries that are surely still held: sent, and last completion not yet accepted from the port
    function void check_capacity(int p);
      int count [SETS];
      int cam_need = 0;
      foreach (count[s])
        count[s] = 0;
      for (int i = 0; i < requests[p].size(); i++) begin
        dpc_request r = requests[p][i];
        if (r.state == REQ_SENT && !r.freed_at_port)
          count[key_set(r.key)]++;
      end
      foreach (count[s])
        if (count[s] > WAYS)
          cam_need += count[s] - WAYS;
      if (cam_need > CAM_ENTRIES)
        error($sformatf("port %0d: NP sent with every way of its set and every CAM entry in use (%0d CAM entries needed)",
                        p, cam_need));
    endfunction

    // ------------------------------------------------------------------------
    // Ingress: portP_in_ in, fabricP_in_ out
    // ------------------------------------------------------------------------

    function void port_in_accept(int p, logic [55:0] d);
      dpc_item it = new();
      it.desc     = d;
      it.cycle    = cycle;
      it.optional = (mode[p] == MODE_TRANSITION);
      it.forbid   = (mode[p] == MODE_CONTAINED);
      if (is_cpl(d) && !it.forbid && cpl_is_last(d)) begin
        dpc_request r = find_sent(p, desc_key(d), cycle);
        if (r != null)
          r.freed_at_port = 1;
      end
      in_fifo[p].push_back(it);
      in_accepted[p]++;
    endfunction

    function void fabric_in_deliver(int p, logic [55:0] d);
      int idx = -1;
      dpc_item it;
      in_delivered[p]++;
      for (int i = 0; i < in_fifo[p].size(); i++)
        if (in_fifo[p][i].desc == d && !in_fifo[p][i].forbid) begin
          idx = i;
          break;
        end
      if (idx < 0) begin
        for (int i = 0; i < in_fifo[p].size(); i++)
          if (in_fifo[p][i].desc == d) begin
            error($sformatf("port %0d: %014h received during containment reached fabric%0d_in_", p, d, p));
            return;
          end
        error($sformatf("port %0d: %014h on fabric%0d_in_ matches nothing the port sent", p, d, p));
        return;
      end
      for (int i = 0; i < idx; i++)
        skip_item(p, in_fifo[p][i]);
      it = in_fifo[p][idx];
      if (it.uncorrectable)
        error($sformatf("port %0d: descriptor %014h reached fabric%0d_in_ after its queue word took a double error",
                        p, d, p));
      for (int i = 0; i <= idx; i++)
        void'(in_fifo[p].pop_front());
      if (is_cpl(d))
        apply_completion(p, it);
    endfunction

    // A completion discarded while contained may or may not be counted as unexpected
    function void skip_item(int p, dpc_item it);
      if (it.uncorrectable)
        return;
      if (it.forbid) begin
        if (is_cpl(it.desc))
          unexpected_max[p]++;
        return;
      end
      if (!is_cpl(it.desc)) begin
        if (!it.optional)
          error($sformatf("port %0d: ingress %014h (accepted cycle %0d) lost or overtaken", p, it.desc, it.cycle));
        return;
      end
      drop_completion(p, it);
    endfunction

    function void drop_completion(int p, dpc_item it);
      dpc_request r = find_sent(p, desc_key(it.desc), it.cycle);
      if (r != null && !r.corrupt) begin
        if (containment_possible(p) || it.optional) begin
          r.walked = 1;
          if (!it.optional)
            unexpected_min[p]++;
          unexpected_max[p]++;
        end else
          error($sformatf("port %0d: completion %014h of an outstanding request was dropped", p, it.desc));
      end else begin
        if (late_completion(p, it.desc, it.cycle) && key_open(p, desc_key(it.desc)) && mode[p] == MODE_RUN &&
            !it.optional)
          error($sformatf("port %0d: late completion %014h of a timed-out request dropped while its key is in use",
                          p, it.desc));
        if (!it.optional)
          unexpected_min[p]++;
        unexpected_max[p]++;
        for (int i = 0; i < requests[p].size(); i++)
          if (requests[p][i].key == desc_key(it.desc) && requests[p][i].synthesized && requests[p][i].sent_cycle < it.cycle)
            late_drops[p]++;
      end
    endfunction

    function void apply_completion(int p, dpc_item it);
      logic [55:0] d = it.desc;
      dpc_request r = find_sent(p, desc_key(d), it.cycle);
      if (r == null && late_completion(p, d, it.cycle))
        return;
      if (r == null) begin
        if (find_open_sent(p, desc_key(d)) != null)
          error($sformatf("port %0d: completion %014h from before its request was sent hit a reused entry", p, d));
        else
          error($sformatf("port %0d: completion %014h forwarded with no outstanding request", p, d));
        return;
      end
      if (r.walked)
        error($sformatf("port %0d: completion %014h forwarded after the walk retired its entry", p, d));
      r.last_cpl_cycle = cycle;
      if (cpl_is_last(d)) begin
        r.state      = REQ_DONE;
        r.done_cycle = cycle;
        real_terminations[p]++;
        key_terminated(p, r.key);
        prune_requests(p);
      end else begin
        r.remaining = cpl_bytes(d) - cpl_delivered(d);
        r.lower     = (int'(d[25:19]) + cpl_delivered(d)) % 128;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Synthesized completions: fabricP_cpl_
    // ------------------------------------------------------------------------

    function void fabric_cpl_header(int p, logic [127:0] h);
      int key;
      int bytes;
      int lower;
      bit [2:0] attr;
      bit [2:0] tc;
      bit [1:0] kind;
      bit status_ok;
      bit id_ok;
      bit found = 0;
      dpc_request candidate = null;

      headers[p]++;
      if (h[127:125] != 3'b000 || h[124:120] != 5'b01010 || h[113:110] != 0 || h[107:106] != 0 ||
          h[105:96] != 0 || h[76] != 0 || h[39] != 0 || h[31:4] != 0)
        error($sformatf("port %0d: header %032h has a wrong fixed field", p, h));
      if (h[1:0] != p[1:0])
        error($sformatf("port %0d: header %032h names port %0d", p, h, h[1:0]));
      status_ok = (h[79:77] == (cc[p] ? 3'b001 : 3'b100)) ||
                  (cycle - cc_cycle[p] < 64 && h[79:77] == (cc_prev[p] ? 3'b001 : 3'b100));
      if (!status_ok)
        error($sformatf("port %0d: header status %03b with Completion Control %0d", p, h[79:77], cc[p]));
      id_ok = (h[95:80] == port_id[p]) || (cycle - port_id_cycle[p] < 64 && h[95:80] == port_id_prev[p]);
      if (!id_ok)
        error($sformatf("port %0d: header completer ID %04h, Port ID is %04h", p, h[95:80], port_id[p]));
      if (mode[p] == MODE_RUN)
        error($sformatf("port %0d: synthesized completion %032h while the slice runs", p, h));

      key   = int'({h[63:48], h[119], h[115], h[47:40]});
      bytes = int'(h[75:64]);
      lower = int'(h[38:32]);
      attr  = {h[114], h[109:108]};
      tc    = h[118:116];
      kind  = h[3:2];

      for (int i = 0; i < requests[p].size(); i++) begin
        dpc_request r = requests[p][i];
        if (!(r.state == REQ_QUEUED || r.state == REQ_SENT) || r.key != key)
          continue;
        if (candidate == null)
          candidate = r;
        if (r.corrupt) begin
          error($sformatf("port %0d: synthesized completion for key %07h, whose entry held an uncorrectable error",
                          p, key));
          candidate = null;
          found = 1;
          break;
        end
        if ((bytes == (r.remaining % 4096) && lower == r.lower && attr == r.desc[25:23] &&
             tc == r.desc[22:20] && kind == r.desc[53:52])) begin
          header_keys[p].push_back(r.key);
          header_queued[p].push_back(r.state == REQ_QUEUED);
          if (r.state == REQ_SENT)
            headers_walk[p]++;
          if (r.remaining != np_bytes(r.desc))
            headers_after_partial[p]++;
          if (r.walked)
            headers_after_drop[p]++;
          if (r.last_cpl_cycle > 0 && cycle - r.last_cpl_cycle <= 8)
            close_races[p]++;
          if (r.state == REQ_QUEUED)
            for (int j = 0; j < requests[p].size(); j++)
              if (requests[p][j] != r && requests[p][j].state == REQ_SENT && requests[p][j].key == r.key)
                requests[p][j].state = REQ_CLEARED;
          r.state       = REQ_DONE;
          r.synthesized = 1;
          r.done_cycle  = cycle;
          key_terminated(p, r.key);
          found = 1;
          break;
        end
      end
      if (!found) begin
        if (candidate != null)
          error($sformatf("port %0d: header for key %07h carries bc %0d la %02h attr %0d tc %0d kind %0d, expected bc %0d la %02h attr %0d tc %0d kind %0d",
                          p, key, bytes, lower, attr, tc, kind, candidate.remaining % 4096, candidate.lower,
                          candidate.desc[25:23], candidate.desc[22:20], candidate.desc[53:52]));
        else
          error($sformatf("port %0d: synthesized completion for key %07h, which has no open request", p, key));
      end
      prune_eg(p);
      prune_requests(p);
    endfunction

    // ------------------------------------------------------------------------
    // Configuration writes as accepted
    // ------------------------------------------------------------------------

    function void cfg_write(int p, int dword, bit [3:0] enables, bit [31:0] data);
      if (dword == 'h41 && enables[2]) begin
        trigger_enable[p] = data[17:16];
        if (cc[p] != data[18]) begin
          cc_prev[p]  = cc[p];
          cc_cycle[p] = cycle;
        end
        cc[p] = data[18];
        if (data[22] && data[17:16] != 2'b00)
          begin_containment(p);
      end
      if (dword == 'h52 && enables[1:0] != 0) begin
        port_id_prev[p]  = port_id[p];
        port_id_cycle[p] = cycle;
        if (enables[0])
          port_id[p][7:0] = data[7:0];
        if (enables[1])
          port_id[p][15:8] = data[15:8];
      end
    endfunction

    function bit [31:0] reg_value(int p, int dword);
      case (dword)
        'h40:    return 32'h1401001D;
        'h41:    return {13'd0, cc[p], trigger_enable[p], 16'h0080};
        'h50:    return 32'h0001000B;
        'h51:    return VENDOR_HEADER;
        default: return 32'h0;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    function void final_check(int p, bit all_answered);
      for (int i = 0; i < in_fifo[p].size(); i++)
        skip_item(p, in_fifo[p][i]);
      in_fifo[p].delete();
      for (int i = 0; i < eg_list[p].size(); i++) begin
        dpc_item it = eg_list[p][i];
        if (!it.delivered && !it.discarded && !it.optional && !it.forbid && !is_np(it.desc) && mode[p] == MODE_RUN &&
            it.cycle > contain_cycle[p])
          error($sformatf("port %0d: egress %014h accepted cycle %0d never reached the port", p, it.desc, it.cycle));
      end
      if (all_answered)
        for (int i = 0; i < requests[p].size(); i++) begin
          dpc_request r = requests[p][i];
          if ((r.state == REQ_QUEUED || r.state == REQ_SENT) && !r.corrupt)
            error($sformatf("port %0d: request %014h (accepted cycle %0d, %s) never terminated", p, r.desc,
                            r.accept_cycle, r.state == REQ_SENT ? "sent" : "queued"));
        end
    endfunction

  endclass

endpackage
