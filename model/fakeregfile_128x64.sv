// ============================================================================
// fakeregfile_128x64.sv  Behavioural model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // Both port processes update the array and a pending upset is consumed with
  // a blocking write to the package, as the port semantics above require.
  /* verilator lint_off MULTIDRIVEN */
  /* verilator lint_off BLKSEQ */
  logic [63:0] memory [128];
  logic [63:0] write_word;
  string       instance_path;

  // Power-up contents are random
  initial begin
    instance_path = $sformatf("%m");
    for (int word = 0; word < 128; word++) begin
      memory[word] = {$urandom, $urandom};
    end
  end

  function automatic bit fault_here();
    return dpc_fault_pkg::inject && dpc_fault_pkg::path_matches(instance_path);
  endfunction

  // Read port
  // A pending upset is taken here unless this edge also writes its word, in
  // which case the write port takes it, so the result does not depend on which
  // port's process runs first. The flip lands with the edge's other updates,
  // so a read on that edge still returns the word as it was.
  always @(posedge rclk) begin
    if (fault_here() && !(wen_in && waddr_in == dpc_fault_pkg::address)) begin
      dpc_fault_pkg::inject = 1'b0;
      memory[dpc_fault_pkg::address] <= memory[dpc_fault_pkg::address] ^ dpc_fault_pkg::flip_mask;
    end
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Write port
  // The update is non-blocking, so a read of the same word on the same edge
  // returns the old word.
  always @(posedge wclk) begin
    if (wen_in) begin
      write_word = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (fault_here() && waddr_in == dpc_fault_pkg::address) begin
        dpc_fault_pkg::inject = 1'b0;
        write_word = write_word ^ dpc_fault_pkg::flip_mask;
      end
      memory[waddr_in] <= write_word;
    end
    if (fault_here()) begin
      dpc_fault_pkg::inject = 1'b0;
      memory[dpc_fault_pkg::address] <= memory[dpc_fault_pkg::address] ^ dpc_fault_pkg::flip_mask;
    end
  end

  /* verilator lint_on BLKSEQ */
  /* verilator lint_on MULTIDRIVEN */

endmodule
