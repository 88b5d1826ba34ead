// ----------------------------------------------------------------------
// acquisition_port.sv
// West port registers, word decode and UI stage
// ----------------------------------------------------------------------

module acquisition_port (
  input  logic        clk,
  input  logic        rst_sync,

  // West port, bit 42 reserved
  input  logic        acq_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [43:0] acq_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage 1 UI
  output logic        sample_valid,
  output logic        sample_bit,

  // Stage 1 configuration packet
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [7:0]  cfg_address,
  output logic [31:0] cfg_data,

  // Stage 2 UI (gap_freeze_n high with a UI)
  output logic        gap_freeze_n,
  output logic        ui_start,
  output logic [39:0] ui_samples
);

  // ----------------------------------------------------------------------
  // Unit reset
  // ----------------------------------------------------------------------

  logic rst_unit;

  always_ff @(posedge clk) begin
    rst_unit <= rst_sync;
  end

  // ----------------------------------------------------------------------
  // Stage 1: port registers
  // ----------------------------------------------------------------------

  logic        port_valid;
  logic        port_type;
  logic [41:0] port_data;

  always_ff @(posedge clk) begin
    if (rst_unit) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= acq_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_type <= acq_data[43];
    port_data <= acq_data[41:0];
  end

  // Word type
  assign sample_valid = port_valid & ~port_type;
  assign sample_bit   = port_data[40];

  assign cfg_valid   = port_valid & port_type;
  assign cfg_write   = port_data[40];
  assign cfg_address = port_data[39:32];
  assign cfg_data    = port_data[31:0];

  // ----------------------------------------------------------------------
  // Stage 2: UI registers
  // ----------------------------------------------------------------------

  // The UI flag resets to "no UI" rather than to its not-frozen value,
  // because a UI of unknown samples must not reach the fold. The lanes'
  // gate enables are forced on by reset, so frozen registers still see it.
  always_ff @(posedge clk) begin
    if (rst_unit) begin
      gap_freeze_n <= 1'b0;
    end else begin
      gap_freeze_n <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    ui_start   <= port_data[41];
    ui_samples <= port_data[39:0];
  end

endmodule
