// ----------------------------------------------------------------------
// icg_cell_model.v
// Behavioural ICG model for local RTL simulation
// ----------------------------------------------------------------------

// Used by the project's own simulation targets only. The sign-off bench
// takes the cell from the kit instead.
module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(*) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
