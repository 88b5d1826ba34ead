// ----------------------------------------------------------------------
// reset_synchronizer.sv
// Two-stage synchronizer of the external reset
// ----------------------------------------------------------------------

module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync
);

  logic rst_meta_n;
  logic rst_sync_n;

  // Both edges are synchronous, because no scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    rst_meta_n <= rst_n;
    rst_sync_n <= rst_meta_n;
  end

  assign rst_sync = ~rst_sync_n;

endmodule
