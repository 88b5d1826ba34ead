// ----------------------------------------------------------------------
// prefix_adder.sv
// Kogge-Stone parallel-prefix adder
// ----------------------------------------------------------------------

module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [LEVELS:0][WIDTH-1:0]   generate_level;
  logic [LEVELS-1:0][WIDTH-1:0] propagate_level;
  logic [WIDTH-1:0]             half_sum;

  // Bit generate and propagate, carry in folded into bit 0
  assign half_sum = a ^ b;

  assign generate_level[0][0] = (a[0] & b[0]) | (half_sum[0] & carry_in);
  assign propagate_level[0]   = half_sum;

  if (WIDTH > 1) begin : g_upper
    assign generate_level[0][WIDTH-1:1] = a[WIDTH-1:1] & b[WIDTH-1:1];
  end

  // Prefix tree, without the propagate terms that no later level uses
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_merge
        assign generate_level[level+1][bit_index] = generate_level[level][bit_index]
                                                  | (propagate_level[level][bit_index] & generate_level[level][bit_index-SPAN]);
        if (level + 1 < LEVELS) begin : g_propagate
          assign propagate_level[level+1][bit_index] = propagate_level[level][bit_index]
                                                     & propagate_level[level][bit_index-SPAN];
        end
      end else begin : g_pass
        assign generate_level[level+1][bit_index] = generate_level[level][bit_index];
        if (level + 1 < LEVELS) begin : g_propagate
          assign propagate_level[level+1][bit_index] = propagate_level[level][bit_index];
        end
      end
    end
  end

  // Sum bits
  assign sum[0] = half_sum[0] ^ carry_in;
  for (genvar bit_index = 1; bit_index < WIDTH; bit_index++) begin : g_sum
    assign sum[bit_index] = half_sum[bit_index] ^ generate_level[LEVELS][bit_index-1];
  end

  assign carry_out = generate_level[LEVELS][WIDTH-1];

endmodule
