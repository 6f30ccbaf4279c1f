// ============================================================================
// rte_scene_tap.sv
// Delay-line tap with word buffer and Doppler accumulator
// ============================================================================

module rte_scene_tap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  count_low,
  input  logic        bank_ahead,
  input  logic        want_active,
  input  logic [63:0] offer_word,
  input  logic        offer_valid,
  input  logic        offer_own,
  input  logic [8:0]  offer_tag,
  input  logic [8:0]  offer_tag_next,
  input  logic        stage_load,
  input  logic [10:0] stage_delay,
  input  logic [17:0] stage_increment,
  input  logic        want_load,
  input  logic [8:0]  want_input,
  input  logic        fetch_switch,
  input  logic        select_switch,
  input  logic        increment_switch,
  output logic [10:0] fetch_delay,
  output logic [8:0]  want_word,
  output logic [7:0]  tap_phase
);

  // ==========================================================================
  // Next scene
  // ==========================================================================

  logic        stage_clock;
  logic        want_clock;
  logic [10:0] pending_delay;
  logic [17:0] pending_increment;

  rte_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_load),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    pending_delay     <= stage_delay;
    pending_increment <= stage_increment;
  end

  // Newer of the two words that the next delay needs at the commit
  rte_clock_gate u_want_gate (
    .clk       (clk),
    .enable    (want_load),
    .scan_en   (scan_en),
    .gated_clk (want_clock)
  );

  always_ff @(posedge want_clock) begin
    want_word <= want_input;
  end

  // ==========================================================================
  // Scene in force
  // ==========================================================================

  logic        fetch_clock;
  logic        increment_clock;
  logic [3:0]  select_delay;
  logic [3:0]  select_delay_next;
  logic [17:0] increment;

  // Fetches switch five cycles before the selection, so the first
  // word read for the new delay lands in the new bank
  rte_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (fetch_switch | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    if (!rst_n) begin
      fetch_delay <= '0;
    end else begin
      fetch_delay <= pending_delay;
    end
  end

  assign select_delay_next = select_switch ? pending_delay[3:0] : select_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_delay <= '0;
    end else begin
      select_delay <= select_delay_next;
    end
  end

  rte_clock_gate u_increment_gate (
    .clk       (clk),
    .enable    (increment_switch | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (increment_clock)
  );

  always_ff @(posedge increment_clock) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment <= pending_increment;
    end
  end

  // ==========================================================================
  // Word buffer
  // ==========================================================================

  // Word {bank, parity}: the bank in play holds the two words of the
  // delay in force, the other bank collects the words of the next delay
  logic         own_hit;
  logic         want_hit;
  logic [3:0]   load_enable;
  logic [255:0] buffer;

  assign own_hit  = offer_valid & offer_own;
  assign want_hit = offer_valid & want_active & ((offer_tag == want_word) | (offer_tag_next == want_word));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_enable <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        load_enable[i] <= (offer_tag[0] == i[0]) & ((own_hit & (bank_ahead == i[1])) | (want_hit & (bank_ahead != i[1])));
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_word
    logic        word_clock;
    logic [63:0] word;

    rte_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (load_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= offer_word;
    end

    assign buffer[i*64 +: 64] = word;
  end

  // ==========================================================================
  // Sample select
  // ==========================================================================

  // Index {bank, parity, byte} of sample count - 8 - delay, registered a
  // cycle ahead from the values that the bank and delay take at this edge
  logic [4:0] select_index;
  logic [7:0] selected;

  always_ff @(posedge clk) begin
    select_index <= {bank_ahead, (count_low + 4'd1 - select_delay_next) ^ 4'b1000};
  end

  always_ff @(posedge clk) begin
    selected <= buffer[{select_index, 3'b000} +: 8];
  end

  // ==========================================================================
  // Doppler accumulator and bus register
  // ==========================================================================

  logic [23:0] accumulator;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator + {{6{increment[17]}}, increment};
    end
  end

  always_ff @(posedge clk) begin
    tap_phase <= selected + accumulator[23:16];
  end

endmodule
