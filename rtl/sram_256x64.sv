// ----------------------------------------------------------------------
// sram_256x64.sv
// Single-port SRAM wrapper with two-entry read buffer
// ----------------------------------------------------------------------

module sram_256x64 (
  input  logic        clk,
  input  logic        rst_unit,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;
  logic        chip_enable;

  logic        read_returning;
  logic        skid_full;
  logic [63:0] skid_data;
  logic        skid_load;
  logic        read_load;

  logic        input_clk;
  logic        read_clk;
  logic        skid_clk;

  // ----------------------------------------------------------------------
  // Macro input registers
  // ----------------------------------------------------------------------

  clock_gate u_gate_inputs (
    .clk         (clk),
    .enable      (~hold | rst_unit),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (rst_unit) begin
      macro_enable <= 1'b0;
    end else begin
      macro_enable <= access;
    end
  end

  always_ff @(posedge input_clk) begin
    macro_write      <= write;
    macro_address    <= address;
    macro_write_data <= write_data;
  end

  // A held access waits in the registers and runs in the first cycle
  // without hold. The AND is the only gate between a register and a
  // macro pin.
  assign chip_enable = macro_enable & ~hold;

  fakeram_256x64 u_macro (
    .rd_out  (macro_read_data),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .wd_in   (macro_write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

  // ----------------------------------------------------------------------
  // Read buffer
  // ----------------------------------------------------------------------

  // Read in flight
  always_ff @(posedge clk) begin
    if (rst_unit) begin
      read_returning <= 1'b0;
    end else begin
      read_returning <= chip_enable & ~macro_write;
    end
  end

  // The skid catches a read that returns while the owner is frozen. The
  // read register takes the skid in the next free cycle, and no read can
  // return in that cycle because the access behind it was held.
  assign skid_load = hold & read_returning;
  assign read_load = ~hold & (read_returning | skid_full);

  // Skid entry
  always_ff @(posedge clk) begin
    if (rst_unit) begin
      skid_full <= 1'b0;
    end else if (skid_load) begin
      skid_full <= 1'b1;
    end else if (~hold) begin
      skid_full <= 1'b0;
    end
  end

  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load | rst_unit),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= macro_read_data;
  end

  // Read register
  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_load | rst_unit),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= skid_full ? skid_data : macro_read_data;
  end

  // Hazard checks
  always @(posedge clk) begin
    if (!rst_unit) begin
      assert (!(skid_load && skid_full))
        else $error("sram_256x64: skid written while full");
      assert (!(read_load && skid_full && read_returning))
        else $error("sram_256x64: read returned while the skid was released");
    end
  end

endmodule
