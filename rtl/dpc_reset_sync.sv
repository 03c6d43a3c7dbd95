// ============================================================================
// dpc_reset_sync.sv  Asynchronous-assert, synchronous-release reset synchronizer
// ============================================================================

module dpc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end
    else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In test modes the pin drives the reset tree directly, so scan controls it
  assign rst_n_sync = test_mode ? rst_n_async : second_stage;

endmodule
