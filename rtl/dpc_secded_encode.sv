// ============================================================================
// dpc_secded_encode.sv  (64,57) extended Hamming SEC-DED encoder
// ============================================================================

module dpc_secded_encode (
  input  logic [56:0] data,
  output logic [63:0] code
);

  // Coverage masks: check bit k sits at position 2**k and covers every
  // position whose index has bit k set. Position 0 holds the overall parity.
  localparam logic [63:0] COVER_0     = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [63:0] COVER_1     = 64'hCCCC_CCCC_CCCC_CCCC;
  localparam logic [63:0] COVER_2     = 64'hF0F0_F0F0_F0F0_F0F0;
  localparam logic [63:0] COVER_3     = 64'hFF00_FF00_FF00_FF00;
  localparam logic [63:0] COVER_4     = 64'hFFFF_0000_FFFF_0000;
  localparam logic [63:0] COVER_5     = 64'hFFFF_FFFF_0000_0000;

  // Each data bit reaches the overall parity once directly and once through
  // every check bit that covers it, so only positions of even index weight
  // count. Taking the parity from the data alone keeps it one flat tree
  // instead of a tree behind the check bits.
  localparam logic [63:0] EVEN_WEIGHT = 64'h9669_6996_6996_9669;

  logic [63:0] spread;

  // Data bits in the non-power-of-two positions 3 to 63
  for (genvar position = 0; position < 64; position++) begin : g_spread
    if ((position & (position - 1)) != 0) begin : g_data
      assign spread[position] = data[position - $clog2(position + 1) - 1];
    end
    else begin : g_check
      assign spread[position] = 1'b0;
    end
  end

  // Check bits
  always_comb begin
    code     = spread;
    code[0]  = ^(spread & EVEN_WEIGHT);
    code[1]  = ^(spread & COVER_0);
    code[2]  = ^(spread & COVER_1);
    code[4]  = ^(spread & COVER_2);
    code[8]  = ^(spread & COVER_3);
    code[16] = ^(spread & COVER_4);
    code[32] = ^(spread & COVER_5);
  end

endmodule
