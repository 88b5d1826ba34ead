// ----------------------------------------------------------------------
// reset_xcheck.sv
// Four-state check of control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_xcheck;

  localparam real PERIOD       = 0.8888;
  localparam int  RESET_CYCLES = 4;
  localparam int  SETTLE       = 3;
  localparam int  IDLE_CYCLES  = 400;
  localparam int  READS        = 24;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        acq_valid;
  logic [43:0] acq_data;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        pt_valid;
  logic [43:0] pt_data;
  logic        res_valid;
  logic [95:0] res_data;
  logic        res_ready;

  int failures = 0;
  int checked  = 0;
  int beats    = 0;
  bit watching = 1'b0;

  `ifdef CUMBIA_PRE_4LANE cumbia_pre_4lane `else cumbia_pre `endif dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // Control outputs must be known in every cycle once reset has acted.
  // Data outputs are only judged where their valid is high.
  always @(negedge clk) begin
    if (watching) begin
      checked++;
      // Icarus misreports $isunknown on a concatenation, so each output
      // is reduced on its own.
      if ((^pt_valid === 1'bx) || (^res_valid === 1'bx) || (^scan_out === 1'bx)) begin
        failures++;
        if (failures <= 5) begin
          $display("XCHECK FAIL %0t: pt_valid=%b res_valid=%b scan_out=%b", $time, pt_valid, res_valid, scan_out);
        end
      end
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        beats++;
        if (^res_data[95:92] === 1'bx) begin
          failures++;
          $display("XCHECK FAIL %0t: unknown beat kind %h", $time, res_data);
        end
      end
    end
  end

  task automatic send(input logic [43:0] word);
    @(negedge clk);
    acq_valid = 1'b1;
    acq_data  = word;
    @(negedge clk);
    acq_valid = 1'b0;
    acq_data  = 'x;
  endtask

  initial begin
    // Reset with unknown data and a random sink
    rst_n     = 1'b0;
    acq_valid = 1'b0;
    acq_data  = 'x;
    scan_en   = 1'b0;
    scan_in   = '0;
    res_ready = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE) @(posedge clk);
    @(negedge clk);
    watching = 1'b1;

    // Idle with unknown data on the acquisition port
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      res_ready = $urandom_range(0, 1);
    end

    // Register reads and known sample words
    for (int read = 0; read < READS; read++) begin
      send({1'b1, 3'b000, 8'(read % 3), 32'd0});
      send({4'b0000, 40'(read * 40'h1_0040_1004)});
    end
    res_ready = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    if (beats < READS) begin
      failures++;
      $display("XCHECK FAIL: %0d read-backs of %0d left the port", beats, READS);
    end
    if (failures == 0) begin
      $display("XCHECK PASS: %0d cycles, %0d beats, no unknown control output after reset", checked, beats);
    end else begin
      $display("XCHECK FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
