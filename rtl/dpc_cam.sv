// ============================================================================
// dpc_cam.sv  Overflow CAM with one-cycle match and hit select
// ============================================================================

module dpc_cam
  import dpc_pkg::*;
#(
  parameter int CAM_ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   rst,

  // match and hit select, read stage
  input  logic [KEY_W-1:0]       match_key,
  input  logic                   match_enable,
  input  logic [CAM_ENTRIES-1:0] match_unwritten,
  input  logic                   exclude_valid,
  input  logic [CAM_INDEX_W-1:0] exclude_index,
  input  logic                   force_valid,
  input  logic [CAM_INDEX_W-1:0] force_index,
  output logic                   hit,
  output logic [CAM_INDEX_W-1:0] hit_index,
  output logic [CODE_W-1:0]      hit_code,   // one cycle after the match

  // entry write
  input  logic                   write_enable,
  input  logic [CAM_INDEX_W-1:0] write_index,
  input  logic [CODE_W-1:0]      write_code,

  // valid bits
  input  logic                   reserve_enable,
  input  logic [CAM_INDEX_W-1:0] reserve_index,
  input  logic                   clear_enable,
  input  logic [CAM_INDEX_W-1:0] clear_index,
  input  logic                   cancel_enable,
  input  logic [CAM_INDEX_W-1:0] cancel_index,
  output logic [CAM_ENTRIES-1:0] valid,
  output logic                   free_any,
  output logic [CAM_INDEX_W-1:0] free_index
);

  logic [CODE_W-1:0]      entry_code [CAM_ENTRIES];
  logic [CAM_ENTRIES-1:0] valid_q;
  logic [CAM_ENTRIES-1:0] match;
  logic [CAM_ENTRIES-1:0] select;
  logic [CAM_ENTRIES-1:0] free_first;

  assign valid = valid_q;

  // --------------------------------------------------------------------------
  // Match and hit select
  // --------------------------------------------------------------------------

  // Keys are compared as stored, before correction. The tracker checks the
  // corrected key of the selected entry two stages later. An entry reserved
  // but not yet written holds an old word and never matches.
  always_comb begin
    for (int i = 0; i < CAM_ENTRIES; i++) begin
      match[i] = match_enable && valid_q[i] && !match_unwritten[i] && code_key(entry_code[i]) == match_key
                 && !(exclude_valid && exclude_index == CAM_INDEX_W'(i));
    end
  end

  // The select is the match vector itself, with no priority chain, so the
  // codeword multiplexer follows the compare directly. Two matches can come
  // only from a corrupted key or a key not yet purged; the lookup then takes
  // no CAM word at all and falls back to the ways or the recheck.
  localparam int LEAVES = 32;

  logic node_any   [1:2*LEAVES-1];
  logic node_multi [1:2*LEAVES-1];

  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    if (i < CAM_ENTRIES) begin : g_entry
      assign node_any[LEAVES+i] = match[i];
    end else begin : g_pad
      assign node_any[LEAVES+i] = 1'b0;
    end
    assign node_multi[LEAVES+i] = 1'b0;
  end

  for (genvar n = 1; n < LEAVES; n++) begin : g_node
    assign node_any[n]   = node_any[2*n] | node_any[2*n+1];
    assign node_multi[n] = node_multi[2*n] | node_multi[2*n+1] | (node_any[2*n] & node_any[2*n+1]);
  end

  always_comb begin
    if (force_valid) begin
      for (int i = 0; i < CAM_ENTRIES; i++) begin
        select[i] = force_index == CAM_INDEX_W'(i);
      end
    end else begin
      select = match;
    end
  end

  always_comb begin
    hit       = node_any[1] && !node_multi[1];
    hit_index = '0;
    for (int i = 0; i < CAM_ENTRIES; i++) begin
      hit_index = hit_index | ({CAM_INDEX_W{select[i]}} & CAM_INDEX_W'(i));
    end
  end

  // Codeword select, correct stage
  // The one-hot select is registered and the word is taken from the entry
  // flip-flops one edge later. A write landing on that edge is also in the
  // landed-update buffer, which the tracker prefers, so the later word is
  // never the one used.
  logic [CAM_ENTRIES-1:0] select_q;

  always_ff @(posedge clk) begin
    select_q <= select;
  end

  always_comb begin
    hit_code = '0;
    for (int i = 0; i < CAM_ENTRIES; i++) begin
      hit_code = hit_code | ({CODE_W{select_q[i]}} & entry_code[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Entries and valid bits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int i = 0; i < CAM_ENTRIES; i++) begin
      if (write_enable && write_index == CAM_INDEX_W'(i)) begin
        entry_code[i] <= write_code;
      end
    end
  end

  // An entry is valid from the cycle it is reserved, before its word lands.
  // A cancelled reservation is cleared beside any write-back clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      for (int i = 0; i < CAM_ENTRIES; i++) begin
        if (reserve_enable && reserve_index == CAM_INDEX_W'(i)) begin
          valid_q[i] <= 1'b1;
        end else if ((clear_enable && clear_index == CAM_INDEX_W'(i))
                     || (cancel_enable && cancel_index == CAM_INDEX_W'(i))) begin
          valid_q[i] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Free entry for allocation
  // --------------------------------------------------------------------------

  assign free_first = ~valid_q & (valid_q + CAM_ENTRIES'(1));

  always_comb begin
    free_any   = ~&valid_q;
    free_index = '0;
    for (int i = 0; i < CAM_ENTRIES; i++) begin
      free_index = free_index | ({CAM_INDEX_W{free_first[i]}} & CAM_INDEX_W'(i));
    end
  end

endmodule
