// ============================================================================
// dpc_pkg.sv  Shared types, field positions and set hash
// ============================================================================

package dpc_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int DESC_W      = 56;
  localparam int KEY_W       = 26;
  localparam int ENTRY_W     = 53;
  localparam int DATA_W      = 57;
  localparam int CODE_W      = 64;
  localparam int SET_W       = 7;
  localparam int CAM_INDEX_W = 5;
  localparam int WALK_W      = 9;
  localparam int NP_LIMIT    = 48;

  // --------------------------------------------------------------------------
  // Descriptor fields
  // --------------------------------------------------------------------------

  // Field extractors read only part of their arguments.
  /* verilator lint_off UNUSEDSIGNAL */

  localparam logic [1:0] CLASS_POSTED     = 2'b00;
  localparam logic [1:0] CLASS_NONPOSTED  = 2'b01;
  localparam logic [1:0] CLASS_COMPLETION = 2'b10;

  function automatic logic desc_is_np(input logic [DESC_W-1:0] desc);
    return desc[55:54] == CLASS_NONPOSTED;
  endfunction

  function automatic logic desc_is_cpl(input logic [DESC_W-1:0] desc);
    return desc[55:54] == CLASS_COMPLETION;
  endfunction

  // reserved class 11 counts as posted
  function automatic logic desc_is_posted(input logic [DESC_W-1:0] desc);
    return desc[55:54] == CLASS_POSTED || desc[55:54] == 2'b11;
  endfunction

  // requester ID and tag sit at [51:26] in requests and completions alike
  function automatic logic [KEY_W-1:0] desc_key(input logic [DESC_W-1:0] desc);
    return desc[51:26];
  endfunction

  // --------------------------------------------------------------------------
  // Tracker entry
  // --------------------------------------------------------------------------

  // The key is entry[25:0], so an entry word holds {requester ID, tag} in the
  // same bit order as the descriptors and as K of the set hash.
  typedef struct packed {
    logic [1:0]  kind;
    logic [11:0] byte_count;
    logic [6:0]  lower_address;
    logic [2:0]  traffic_class;
    logic [2:0]  attributes;
    logic [15:0] requester_id;
    logic [9:0]  tag;
  } entry_t;

  typedef enum logic [1:0] {
    TARGET_WAY0 = 2'd0,
    TARGET_WAY1 = 2'd1,
    TARGET_CAM  = 2'd2
  } target_t;

  typedef enum logic [1:0] {
    STATE_RUN       = 2'd0,
    STATE_FLUSH     = 2'd1,
    STATE_CONTAINED = 2'd2,
    STATE_LINKDOWN  = 2'd3
  } slice_state_t;

  function automatic logic [KEY_W-1:0] entry_key(input entry_t entry);
    return {entry.requester_id, entry.tag};
  endfunction

  function automatic logic [SET_W-1:0] set_hash(input logic [KEY_W-1:0] key);
    return key[6:0] ^ key[13:7] ^ key[20:14] ^ {2'b00, key[25:21]};
  endfunction

  function automatic entry_t np_entry(input logic [DESC_W-1:0] desc);
    entry_t entry;
    entry.kind          = desc[53:52];
    entry.requester_id  = desc[51:36];
    entry.tag           = desc[35:26];
    entry.attributes    = desc[25:23];
    entry.traffic_class = desc[22:20];
    entry.lower_address = desc[19:13];
    entry.byte_count    = desc[12:1];
    return entry;
  endfunction

  function automatic logic [DATA_W-1:0] entry_data(input entry_t entry);
    return {4'b0000, entry};
  endfunction

  function automatic entry_t data_entry(input logic [DATA_W-1:0] data);
    return entry_t'(data[ENTRY_W-1:0]);
  endfunction

  // The CAM compares stored key bits before correction. Data bit i of the
  // (64,57) code sits at the i-th position, counting from 3, that is not a
  // power of two.
  function automatic logic [KEY_W-1:0] code_key(input logic [CODE_W-1:0] code);
    logic [KEY_W-1:0] key;
    int               data_index;
    key        = '0;
    data_index = 0;
    for (int position = 3; position < CODE_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data_index < KEY_W) begin
          key[data_index] = code[position];
        end
        data_index++;
      end
    end
    return key;
  endfunction

  // --------------------------------------------------------------------------
  // Completion progress
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        last;
    logic [11:0] byte_count;
    logic [6:0]  lower_address;
  } progress_t;

  // delivered = 4 * length - lower_address[1:0]; counts of 0 mean 128 dwords
  // and 4096 bytes
  function automatic progress_t cpl_progress(input logic [DESC_W-1:0] desc);
    progress_t   progress;
    logic [7:0]  length;
    logic [9:0]  delivered;
    logic [12:0] byte_count;
    logic [11:0] remaining;
    logic [6:0]  address;
    length     = (desc[6:0] == 7'd0) ? 8'd128 : {1'b0, desc[6:0]};
    delivered  = {length, 2'b00} - {8'd0, desc[20:19]};
    byte_count = (desc[18:7] == 12'd0) ? 13'd4096 : {1'b0, desc[18:7]};
    remaining  = 12'(byte_count - {3'd0, delivered});
    address    = desc[25:19] + delivered[6:0];
    progress.last          = (desc[53:52] != 2'b00) || ({3'd0, delivered} >= byte_count);
    progress.byte_count    = remaining;
    progress.lower_address = address;
    return progress;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
