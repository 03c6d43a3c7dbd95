// ============================================================================
// dpc_cpl_format.sv  Synthesized completion header builder
// ============================================================================

module dpc_cpl_format
  import dpc_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  entry_t        entry,
  input  logic [2:0]    status,
  input  logic [15:0]   port_id,
  output logic [127:0]  header
);

  // completion without data; every field comes straight from a register
  always_comb begin
    header          = '0;
    header[124:120] = 5'b01010;
    header[119]     = entry.tag[9];
    header[118:116] = entry.traffic_class;
    header[115]     = entry.tag[8];
    header[114]     = entry.attributes[2];
    header[109:108] = entry.attributes[1:0];
    header[95:80]   = port_id;
    header[79:77]   = status;
    header[75:64]   = entry.byte_count;
    header[63:48]   = entry.requester_id;
    header[47:40]   = entry.tag[7:0];
    header[38:32]   = entry.lower_address;
    header[3:2]     = entry.kind;
    header[1:0]     = PORT;
  end

endmodule
