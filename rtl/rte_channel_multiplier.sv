// ============================================================================
// rte_channel_multiplier.sv
// Two-stage phasor by amplitude multiplier
// ============================================================================

module rte_channel_multiplier (
  input  logic        clk,
  input  logic [8:0]  magnitude,
  input  logic        negative,
  input  logic [9:0]  amplitude,
  output logic [19:0] product,
  output logic        inverted
);

  // Full adders across a word
  function automatic logic [1:0][18:0] compress(input logic [18:0] a,
                                                input logic [18:0] b,
                                                input logic [18:0] c);
    logic [1:0][18:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // ==========================================================================
  // Partial products to carry-save form
  // ==========================================================================

  logic [8:0][18:0] row;
  logic [5:0][18:0] first;
  logic [3:0][18:0] second;
  logic [2:0][18:0] third;
  logic [1:0][18:0] fourth;
  logic [18:0]      sum;
  logic [18:0]      carry;
  logic             negative_q;

  // One row per magnitude bit
  always_comb begin
    for (int j = 0; j < 9; j++) begin
      row[j] = magnitude[j] ? (19'(amplitude) << j) : '0;
    end
  end

  // Nine rows to two
  // The product is below 2**19, so the carries lost off the top of each
  // word never matter.
  assign first[1:0]  = compress(row[0], row[1], row[2]);
  assign first[3:2]  = compress(row[3], row[4], row[5]);
  assign first[5:4]  = compress(row[6], row[7], row[8]);
  assign second[1:0] = compress(first[0], first[1], first[2]);
  assign second[3:2] = compress(first[3], first[4], first[5]);
  assign third[1:0]  = compress(second[0], second[1], second[2]);
  assign third[2]    = second[3];
  assign fourth      = compress(third[0], third[1], third[2]);

  always_ff @(posedge clk) begin
    sum        <= fourth[0];
    carry      <= fourth[1];
    negative_q <= negative;
  end

  // ==========================================================================
  // Carry-propagate add and sign
  // ==========================================================================

  // A negative product leaves as its ones' complement, and the adder tree
  // adds the missing one.
  always_ff @(posedge clk) begin
    product  <= {1'b0, sum + carry} ^ {20{negative_q}};
    inverted <= negative_q;
  end

endmodule
