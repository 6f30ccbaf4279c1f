// ============================================================================
// rte_scene_cordic.sv
// I/Q input register and pipelined phase CORDIC
// ============================================================================

module rte_scene_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] iq_data,
  input  logic        iq_valid,
  output logic [7:0]  phase
);

  // ==========================================================================
  // Micro-rotation
  // ==========================================================================

  // Returns {x, y, z} after one rotation towards the x axis
  function automatic logic [41:0] rotate(
    input logic signed [14:0] x,
    input logic signed [14:0] y,
    input logic        [11:0] z,
    input int                 shift,
    input logic        [11:0] angle
  );
    logic signed [14:0] x_shifted;
    logic signed [14:0] y_shifted;
    x_shifted = x >>> shift;
    y_shifted = y >>> shift;
    if (!y[14]) begin
      rotate = {x + y_shifted, y - x_shifted, z + angle};
    end else begin
      rotate = {x - y_shifted, y + x_shifted, z - angle};
    end
  endfunction

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic signed [11:0] input_i;
  logic signed [11:0] input_q;
  logic        [5:0]  valid;

  always_ff @(posedge clk) begin
    input_i <= iq_data[11:0];
    input_q <= iq_data[23:12];
  end

  // Valid of the input, fold and four rotation stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:0], iq_valid};
    end
  end

  // ==========================================================================
  // Quadrant fold and rotation 0
  // ==========================================================================

  // After the fold, rotation 0 always turns by the sign of Q, so the two
  // are merged into one sum of +-I and +-Q. This keeps a second carry chain
  // out of the stage.
  logic               i_negative;
  logic               q_negative;
  logic signed [14:0] i_wide;
  logic signed [14:0] q_wide;
  logic signed [14:0] x0_next;
  logic signed [14:0] y0_next;
  logic        [11:0] z0_next;

  assign i_negative = input_i[11];
  assign q_negative = input_q[11];
  assign i_wide     = 15'(input_i);
  assign q_wide     = 15'(input_q);

  // x = |I| + |Q|, y = (Q < 0 ? I : -I) + (I < 0 ? -Q : Q)
  assign x0_next = (i_wide ^ {15{i_negative}}) + (q_wide ^ {15{q_negative}}) + {13'd0, i_negative & q_negative, i_negative ^ q_negative};
  assign y0_next = (i_wide ^ {15{!q_negative}}) + (q_wide ^ {15{i_negative}}) + {13'd0, !q_negative & i_negative, !q_negative ^ i_negative};

  always_comb begin
    case ({i_negative, q_negative})
      2'b00:   z0_next = 12'd512;
      2'b01:   z0_next = 12'd3584;
      2'b10:   z0_next = 12'd1536;
      default: z0_next = 12'd2560;
    endcase
  end

  logic signed [14:0] x0;
  logic signed [14:0] y0;
  logic        [11:0] z0;

  always_ff @(posedge clk) begin
    x0 <= x0_next;
    y0 <= y0_next;
    z0 <= z0_next;
  end

  // ==========================================================================
  // Rotations 1 to 7
  // ==========================================================================

  logic signed [14:0] x1;
  logic signed [14:0] y1;
  logic        [11:0] z1;
  logic signed [14:0] x3;
  logic signed [14:0] y3;
  logic        [11:0] z3;
  logic signed [14:0] x5;
  logic signed [14:0] y5;
  logic        [11:0] z5;
  logic               y7_negative;
  logic        [11:0] z7;

  logic signed [14:0] x2;
  logic signed [14:0] y2;
  logic        [11:0] z2;
  logic signed [14:0] x4;
  logic signed [14:0] y4;
  logic        [11:0] z4;
  logic signed [14:0] x6;
  logic signed [14:0] y6;
  logic        [11:0] z6;
  logic signed [14:0] y7;
  logic        [11:0] z7_next;

  // Rotation 1 alone
  always_ff @(posedge clk) begin
    {x1, y1, z1} <= rotate(x0, y0, z0, 1, 12'd302);
  end

  // Rotations 2 and 3
  always_comb begin
    {x2, y2, z2} = rotate(x1, y1, z1, 2, 12'd160);
  end

  always_ff @(posedge clk) begin
    {x3, y3, z3} <= rotate(x2, y2, z2, 3, 12'd81);
  end

  // Rotations 4 and 5
  always_comb begin
    {x4, y4, z4} = rotate(x3, y3, z3, 4, 12'd41);
  end

  always_ff @(posedge clk) begin
    {x5, y5, z5} <= rotate(x4, y4, z4, 5, 12'd20);
  end

  // Rotations 6 and 7, of which only the sign of y and the angle are kept
  always_comb begin
    {x6, y6, z6} = rotate(x5, y5, z5, 6, 12'd10);
    if (!y6[14]) begin
      y7      = y6 - (x6 >>> 7);
      z7_next = z6 + 12'd5;
    end else begin
      y7      = y6 + (x6 >>> 7);
      z7_next = z6 - 12'd5;
    end
  end

  always_ff @(posedge clk) begin
    y7_negative <= y7[14];
    z7          <= z7_next;
  end

  // ==========================================================================
  // Rotation 8, rounding and held phase
  // ==========================================================================

  // Rotation 8 adds or subtracts 3, and rounding adds 8 before the shift
  logic [11:0] z_rounded;

  assign z_rounded = z7 + (y7_negative ? 12'd5 : 12'd11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 8'd0;
    end else if (valid[5]) begin
      phase <= z_rounded[11:4];
    end
  end

endmodule
