// ============================================================================
// dpc_fault_pkg.sv  Register file upset injection controls
// ============================================================================

package dpc_fault_pkg;

  // Injection request, consumed by the first matching macro model
  bit        inject;
  string     target;
  bit [6:0]  address;
  bit [63:0] flip_mask;

  // True when the instance path contains the target string
  function automatic bit path_matches(string path);
    int length;
    length = target.len();
    for (int start = 0; start + length <= path.len(); start++) begin
      if (path.substr(start, start + length - 1) == target) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
