// ============================================================================
// dpc_secded_decode.sv  (64,57) extended Hamming SEC-DED decoder
// ============================================================================

module dpc_secded_decode (
  input  logic [63:0] code,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  localparam logic [63:0] COVER_0 = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [63:0] COVER_1 = 64'hCCCC_CCCC_CCCC_CCCC;
  localparam logic [63:0] COVER_2 = 64'hF0F0_F0F0_F0F0_F0F0;
  localparam logic [63:0] COVER_3 = 64'hFF00_FF00_FF00_FF00;
  localparam logic [63:0] COVER_4 = 64'hFFFF_0000_FFFF_0000;
  localparam logic [63:0] COVER_5 = 64'hFFFF_FFFF_0000_0000;

  logic [5:0] syndrome;
  logic       parity;

  // Syndrome and overall parity
  assign syndrome[0] = ^(code & COVER_0);
  assign syndrome[1] = ^(code & COVER_1);
  assign syndrome[2] = ^(code & COVER_2);
  assign syndrome[3] = ^(code & COVER_3);
  assign syndrome[4] = ^(code & COVER_4);
  assign syndrome[5] = ^(code & COVER_5);
  assign parity      = ^code;

  // Error classes
  assign corrected     = parity;
  assign uncorrectable = !parity && (syndrome != 6'd0);

  // Data extraction with single-bit repair
  for (genvar position = 3; position < 64; position++) begin : g_data
    if ((position & (position - 1)) != 0) begin : g_bit
      assign data[position - $clog2(position + 1) - 1] = code[position] ^ (parity && (syndrome == 6'(position)));
    end
  end

endmodule
