// ============================================================================
// rte_tb_pkg.sv
// Testbench address map and static-scene reference
// ============================================================================

package rte_tb_pkg;

  // ==========================================================================
  // Address map
  // ==========================================================================

  localparam logic [15:0] ADDR_ID               = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL          = 16'h0004;
  localparam logic [15:0] ADDR_SWAP             = 16'h0008;
  localparam logic [15:0] ADDR_SCENE_COUNT      = 16'h000C;
  localparam logic [15:0] ADDR_STATUS           = 16'h0010;
  localparam logic [15:0] ADDR_DROPPED_TRIGGERS = 16'h0014;
  localparam logic [15:0] ADDR_TABLE            = 16'h1000;
  localparam logic [15:0] ADDR_CHANNEL          = 16'h4000;

  localparam logic [15:0] OFFSET_ANT_X0    = 16'h0000;
  localparam logic [15:0] OFFSET_ANT_X1    = 16'h0004;
  localparam logic [15:0] OFFSET_ANT_Y0    = 16'h0008;
  localparam logic [15:0] OFFSET_ANT_Y1    = 16'h000C;
  localparam logic [15:0] OFFSET_OUT_SHIFT = 16'h0010;
  localparam logic [15:0] OFFSET_PATTERN   = 16'h0800;

  localparam int STATUS_ACTIVE_TABLE = 2;

  localparam logic [15:0] DEVICE_CODE = 16'h5254;

  // ==========================================================================
  // Timing of the core
  // ==========================================================================

  // Trigger to the first output beat of the new scene
  localparam int SWITCH_CYCLES = 256;
  localparam int COMMIT_OUTPUT = SWITCH_CYCLES + 11;
  localparam int FILL_SAMPLES  = 2048;
  localparam int VALID_EARLY   = 100;
  localparam int VALID_LATE    = 108;

  // Test mode skips the two-flop synchronizer and the 64-cycle stretch
  localparam int BYPASS_EDGES  = 66;

  localparam int MAX_SCATTERERS = 16;

  // ==========================================================================
  // Records and pattern entries
  // ==========================================================================

  typedef struct packed {
    logic        enable;
    logic [11:0] el_sine;
    logic [11:0] az_sine;
    logic [9:0]  amplitude;
    logic [17:0] increment;
    logic [10:0] delay;
  } record_t;

  typedef struct packed {
    logic [7:0] phase1;
    logic [8:0] gain1;
    logic [7:0] phase0;
    logic [8:0] gain0;
  } pattern_t;

  function automatic logic [15:0] table_address(input int record_index);
    return ADDR_TABLE + 16'(8 * record_index);
  endfunction

  function automatic logic [15:0] channel_address(input int partition, input logic [15:0] offset);
    return ADDR_CHANNEL + 16'(partition * 16'h1000) + offset;
  endfunction

  function automatic logic [15:0] pattern_address(input int partition, input int entry);
    return channel_address(partition, OFFSET_PATTERN + 16'(8 * entry));
  endfunction

  // ==========================================================================
  // Input phase
  // ==========================================================================

  function automatic logic [7:0] cordic_phase(input logic [23:0] iq);
    int angle_step [9] = '{512, 302, 160, 81, 41, 20, 10, 5, 3};
    int in_i;
    int in_q;
    int x;
    int y;
    int z;
    int x_next;
    int y_next;

    in_i = int'(signed'(iq[11:0]));
    in_q = int'(signed'(iq[23:12]));

    // Quadrant fold
    if (in_i >= 0) begin
      x = in_i;
      y = in_q;
      z = 0;
    end else if (in_q >= 0) begin
      x = in_q;
      y = -in_i;
      z = 1024;
    end else begin
      x = -in_q;
      y = in_i;
      z = 3072;
    end

    // Micro-rotations
    for (int i = 0; i < 9; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z      = z + angle_step[i];
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z      = z - angle_step[i];
      end
      x = x_next;
      y = y_next;
      z = z & 4095;
    end

    return 8'(((z + 8) >> 4) & 255);
  endfunction

  // ==========================================================================
  // Cosine and sine table
  // ==========================================================================

  function automatic int quarter_wave(input int index);
    real pi = 3.14159265358979323846;
    return int'($floor(511.0 * $sin(pi * real'(index) / 128.0) + 0.5));
  endfunction

  function automatic int sine10(input logic [7:0] phase);
    int index = int'(phase[5:0]);
    case (phase[7:6])
      2'd0:    return quarter_wave(index);
      2'd1:    return quarter_wave(64 - index);
      2'd2:    return -quarter_wave(index);
      default: return -quarter_wave(64 - index);
    endcase
  endfunction

  function automatic int cosine10(input logic [7:0] phase);
    return sine10(phase + 8'd64);
  endfunction

  // ==========================================================================
  // Steering and amplitude
  // ==========================================================================

  function automatic logic [7:0] steering_phase(input logic [11:0] position, input logic [11:0] az_sine,
                                                input logic [7:0] pattern_phase);
    int product = int'(signed'(position)) * int'(signed'(az_sine));
    return 8'((product >>> 7) + int'(pattern_phase));
  endfunction

  function automatic int effective_amplitude(input record_t record, input logic [8:0] gain);
    int amplitude = record.enable ? int'(record.amplitude) : 0;
    int scaled    = (amplitude * int'(gain)) >> 8;
    return (scaled > 1023) ? 1023 : scaled;
  endfunction

  function automatic int scale_output(input int sum, input logic [3:0] shift);
    int rounded;
    if (shift == 0) begin
      rounded = sum;
    end else begin
      rounded = (sum + (1 << (shift - 1))) >>> shift;
    end
    if (rounded > 8191) begin
      rounded = 8191;
    end
    if (rounded < -8192) begin
      rounded = -8192;
    end
    return rounded;
  endfunction

  // ==========================================================================
  // Output word
  // ==========================================================================

  function automatic logic [27:0] output_word(input int sum_i, input int sum_q, input logic [3:0] shift);
    logic [13:0] out_i = 14'(scale_output(sum_i, shift));
    logic [13:0] out_q = 14'(scale_output(sum_q, shift));
    return {out_q, out_i};
  endfunction

  function automatic string word_text(input logic [27:0] word);
    return $sformatf("%07h (I %0d, Q %0d)", word, signed'(word[13:0]), signed'(word[27:14]));
  endfunction

  // ==========================================================================
  // Block signature
  // ==========================================================================

  localparam logic [31:0] SIGNATURE_SEED  = 32'h811C9DC5;
  localparam logic [31:0] SIGNATURE_PRIME = 32'h01000193;

  function automatic logic [31:0] signature_step(input logic [31:0] hash, input logic [27:0] word);
    return (hash ^ {4'b0, word}) * SIGNATURE_PRIME;
  endfunction

  // ==========================================================================
  // Static-scene reference
  // ==========================================================================

  // Outputs of a scene played from a constant input with every Doppler accumulator at 0
  class rte_tb_reference;

    int          scatterers;
    record_t     tables    [2][16][MAX_SCATTERERS];
    pattern_t    patterns  [4][256];
    logic [11:0] positions [8];
    logic [3:0]  shifts    [8];

    function new(input int count);
      scatterers = count;
      foreach (tables[t, s, k]) begin
        tables[t][s][k] = '0;
      end
      foreach (patterns[p, e]) begin
        patterns[p][e] = '0;
      end
      foreach (positions[g]) begin
        positions[g] = '0;
        shifts[g]    = '0;
      end
    endfunction

    function logic [27:0] word(input int antenna, input int table_index, input int scene, input logic [23:0] iq,
                               input logic [11:0] position);
      int         partition     = antenna / 2;
      int         local_antenna = antenna % 2;
      int         sum_i         = 0;
      int         sum_q         = 0;
      logic [7:0] input_phase   = cordic_phase(iq);
      record_t    record;
      pattern_t   entry;
      logic [8:0] gain;
      logic [7:0] pattern_phase;
      logic [7:0] phase;
      int         amplitude;

      for (int k = 0; k < scatterers; k++) begin
        record        = tables[table_index][scene][k];
        entry         = patterns[partition][record.az_sine[11:4]];
        gain          = local_antenna ? entry.gain1 : entry.gain0;
        pattern_phase = local_antenna ? entry.phase1 : entry.phase0;
        amplitude     = effective_amplitude(record, gain);
        phase         = input_phase + steering_phase(position, record.az_sine, pattern_phase);
        sum_i        += cosine10(phase) * amplitude;
        sum_q        += sine10(phase) * amplitude;
      end
      return output_word(sum_i, sum_q, shifts[antenna]);
    endfunction

    // Differences from the scene on every antenna, antenna 0 optionally left out
    function int differences(input logic [27:0] words [8], input int table_index, input int scene,
                             input logic [23:0] iq, input bit skip_first);
      int count = 0;
      for (int g = skip_first ? 1 : 0; g < 8; g++) begin
        if (words[g] !== word(g, table_index, scene, iq, positions[g])) begin
          count++;
        end
      end
      return count;
    endfunction

  endclass

endpackage
