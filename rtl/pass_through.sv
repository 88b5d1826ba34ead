// ----------------------------------------------------------------------
// pass_through.sv
// Five-stage acquisition pipeline to the east edge
// ----------------------------------------------------------------------

module pass_through (
  input  logic        clk,
  input  logic        rst_sync,

  input  logic        acq_valid,
  input  logic [43:0] acq_data,

  output logic        pt_valid,
  output logic [43:0] pt_data
);

  localparam int STAGES = 5;

  logic                    rst_unit;
  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0][43:0] stage_data;

  always_ff @(posedge clk) begin
    rst_unit <= rst_sync;
  end

  // Valids
  always_ff @(posedge clk) begin
    if (rst_unit) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], acq_valid};
    end
  end

  // Words
  always_ff @(posedge clk) begin
    stage_data <= {stage_data[STAGES-2:0], acq_data};
  end

  assign pt_valid = stage_valid[STAGES-1];
  assign pt_data  = stage_data[STAGES-1];

endmodule
