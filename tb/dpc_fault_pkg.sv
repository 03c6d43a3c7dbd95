// ============================================================================
// dpc_fault_pkg.sv  Register file upset injection and clock watch
// ============================================================================

package dpc_fault_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Injection request, consumed by the first matching macro model
  bit        inject;
  string     target;
  bit [6:0]  address;
  bit [63:0] flip_mask;

  // Clock watch
  // The macro model asks for a match at every clock edge of either port while
  // an injection is pending. A pending injection whose target is WATCH_TARGET
  // matches no macro, so it only notes each edge and whether it falls on a
  // rising edge of core_clk, whose half period the bench sets.
  localparam string WATCH_TARGET = "clock watch";

  longint    core_half_ps;
  int        watch_edges;
  int        watch_misaligned;
  string     watch_first;

  function automatic void watch_edge(string path);
    realtime now;
    longint  now_ps;
    now    = $realtime;
    now_ps = longint'(now * 1000.0);
    watch_edges++;
    if (now_ps % (2 * core_half_ps) != core_half_ps) begin
      if (watch_misaligned == 0) begin
        watch_first = $sformatf("%s at %0d ps", path, now_ps);
      end
      watch_misaligned++;
    end
  endfunction

  // True when the instance path contains the target string
  function automatic bit path_matches(string path);
    int length;
    if (target == WATCH_TARGET) begin
      watch_edge(path);
      return 1'b0;
    end
    length = target.len();
    for (int start = 0; start + length <= path.len(); start++) begin
      if (path.substr(start, start + length - 1) == target) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
