// ============================================================================
// rte_scene_slot_scheduler.sv
// Delay memory slot frame, tap fetches and prefetch
// ============================================================================

module rte_scene_slot_scheduler
  import rte_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic [11:0]                                 sample_count,
  input  logic [(NUM_SCATTERERS+1)/2-1:0]             tap_present,
  input  logic [(NUM_SCATTERERS+1)/2-1:0][10:0]       fetch_delay,
  input  logic [(NUM_SCATTERERS+1)/2-1:0][8:0]        want_word,
  input  logic                                        prefetch_start,
  input  logic [63:0]                                 write_word,
  input  logic [63:0]                                 mem_rdata,
  output logic                                        mem_ce,
  output logic                                        mem_we,
  output logic [7:0]                                  mem_addr,
  output logic [63:0]                                 offer_word,
  output logic                                        offer_valid,
  output logic [(NUM_SCATTERERS+1)/2-1:0]             offer_own,
  output logic [8:0]                                  offer_tag,
  output logic [8:0]                                  offer_tag_next
);

  localparam int TAPS = (NUM_SCATTERERS + 1) / 2;

  // ==========================================================================
  // Own-slot fetch
  // ==========================================================================

  // Slot t of the frame is the access at the edge where the sample count
  // becomes t mod 8. Slot 0 writes, tap j reads in slot j + 1.

  // Tap delay, three cycles ahead of the access
  logic [2:0]  fetch_slot;
  logic        fetch_hit;
  logic [2:0]  fetch_index;
  logic [10:0] fetch_select;

  assign fetch_slot = sample_count[2:0] + 3'd4;

  always_comb begin
    fetch_hit    = 1'b0;
    fetch_index  = '0;
    fetch_select = '0;
    for (int j = 0; j < TAPS; j++) begin
      if (fetch_slot == 3'(j + 1) && tap_present[j]) begin
        fetch_hit    = 1'b1;
        fetch_index  = 3'(j);
        fetch_select = fetch_delay[j];
      end
    end
  end

  logic        delay_valid;
  logic [2:0]  delay_index;
  logic [10:0] delay_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
    end else begin
      delay_valid <= fetch_hit;
    end
  end

  always_ff @(posedge clk) begin
    delay_index <= fetch_index;
    delay_value <= fetch_select;
  end

  // Word of the last sample that the load will serve, two cycles ahead
  logic [11:0] fetch_sample;
  logic        word_valid;
  logic [2:0]  word_index;
  logic [8:0]  word_number;

  assign fetch_sample = sample_count + 12'd4 - {1'b0, delay_value};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= delay_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_index  <= delay_index;
    word_number <= fetch_sample[11:3];
  end

  // ==========================================================================
  // Prefetch scan
  // ==========================================================================

  // Each tap waits for its newer word and the one before it. Words
  // written at least a frame ago are read in free slots, the others
  // arrive with the write.
  localparam logic [1:0] SCAN_IDLE   = 2'd0;
  localparam logic [1:0] SCAN_SELECT = 2'd1;
  localparam logic [1:0] SCAN_TEST   = 2'd2;
  localparam logic [1:0] SCAN_WAIT   = 2'd3;

  logic [1:0] scan_state;
  logic [3:0] scan_index;
  logic       scan_last;
  logic       candidate_present;
  logic [8:0] candidate;
  logic [8:0] candidate_age;
  logic       candidate_written;
  logic       prefetch_valid;
  logic       prefetch_issue;

  assign scan_last         = scan_index == 4'(2 * TAPS - 1);
  assign candidate_age     = sample_count[11:3] - candidate;
  assign candidate_written = !candidate_age[8] && (candidate_age != 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_state     <= SCAN_IDLE;
      scan_index     <= '0;
      prefetch_valid <= 1'b0;
    end else begin
      case (scan_state)
        SCAN_IDLE: begin
          scan_index <= '0;
          if (prefetch_start) begin
            scan_state <= SCAN_SELECT;
          end
        end
        SCAN_SELECT: begin
          scan_state <= SCAN_TEST;
        end
        SCAN_TEST: begin
          if (candidate_present && candidate_written) begin
            prefetch_valid <= 1'b1;
            scan_state     <= SCAN_WAIT;
          end else if (scan_last) begin
            scan_state <= SCAN_IDLE;
          end else begin
            scan_index <= scan_index + 4'd1;
            scan_state <= SCAN_SELECT;
          end
        end
        default: begin
          if (prefetch_issue) begin
            prefetch_valid <= 1'b0;
            if (scan_last) begin
              scan_state <= SCAN_IDLE;
            end else begin
              scan_index <= scan_index + 4'd1;
              scan_state <= SCAN_SELECT;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (scan_state == SCAN_SELECT) begin
      candidate_present <= 1'b0;
      candidate         <= '0;
      for (int j = 0; j < TAPS; j++) begin
        if (scan_index[3:1] == 3'(j)) begin
          candidate_present <= tap_present[j];
          candidate         <= want_word[j] - {8'd0, scan_index[0]};
        end
      end
    end
  end

  // ==========================================================================
  // Memory access
  // ==========================================================================

  logic [2:0]      access_slot;
  logic [11:0]     write_sample;
  logic            access_write;
  logic [8:0]      access_tag;
  logic [TAPS-1:0] access_own;

  assign access_slot    = sample_count[2:0] + 3'd2;
  assign write_sample   = sample_count + 12'd2;
  assign prefetch_issue = (access_slot != 3'd0) && !word_valid && prefetch_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce       <= 1'b0;
      mem_we       <= 1'b0;
      access_write <= 1'b0;
      access_own   <= '0;
    end else begin
      mem_ce       <= (access_slot == 3'd0) || word_valid || prefetch_valid;
      mem_we       <= access_slot == 3'd0;
      access_write <= access_slot == 3'd0;
      for (int j = 0; j < TAPS; j++) begin
        access_own[j] <= (access_slot != 3'd0) && word_valid && (word_index == 3'(j));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_slot == 3'd0) begin
      access_tag <= write_sample[11:3];
    end else if (word_valid) begin
      access_tag <= word_number;
    end else begin
      access_tag <= candidate;
    end
  end

  assign mem_addr = access_tag[7:0];

  // ==========================================================================
  // Offer to the taps
  // ==========================================================================

  // Tag and owner one cycle after the access, word one cycle later
  logic        offer_write;
  logic        offer_write_late;
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid      <= 1'b0;
      offer_own        <= '0;
      offer_write      <= 1'b0;
      offer_write_late <= 1'b0;
    end else begin
      offer_valid      <= mem_ce;
      offer_own        <= access_own;
      offer_write      <= access_write;
      offer_write_late <= offer_write;
    end
  end

  always_ff @(posedge clk) begin
    offer_tag      <= access_tag;
    offer_tag_next <= access_tag + 9'd1;
    read_word      <= mem_rdata;
  end

  assign offer_word = offer_write_late ? write_word : read_word;

endmodule
