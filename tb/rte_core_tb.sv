// ============================================================================
// rte_core_tb.sv
// Self-checking top-level testbench of the echo-synthesis core
// ============================================================================

module rte_core_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rte_tb_pkg::*;

  localparam int N = rte_pkg::NUM_SCATTERERS;

  localparam logic [31:0] ID_VALUE = {DEVICE_CODE, rte_pkg::REVISION, 8'(N)};

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Edge counts step before their clocks rise, so no process reads a stale count
  logic    core_clk    = 1'b0;
  logic    apb_pclk    = 1'b0;
  int      core_edge   = 0;
  int      apb_cycle   = 0;
  real     core_period = 0.941;
  realtime core_high   = 0.470;
  realtime core_low    = 0.471;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low  = core_period - core_high;
    forever begin
      #(core_low);
      core_edge++;
      core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  // The APB clock starts at a fraction of a core period so that the phases drift
  initial begin
    #3.317;
    forever begin
      #5.0;
      apb_cycle++;
      apb_pclk = 1'b1;
      #5.0 apb_pclk = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        core_rst_n       = 1'b0;
  logic        apb_presetn      = 1'b0;
  logic [23:0] s_axis_iq_tdata  = '0;
  logic        s_axis_iq_tvalid = 1'b0;
  logic        chirp_trig       = 1'b0;
  logic        test_mode        = 1'b0;
  logic [15:0] apb_paddr        = '0;
  logic        apb_psel         = 1'b0;
  logic        apb_penable      = 1'b0;
  logic        apb_pwrite       = 1'b0;
  logic [31:0] apb_pwdata       = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [8:0]  scan_out;
  logic [27:0] rx_tdata [8];
  logic [7:0]  rx_tvalid;

  rte_core dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .s_axis_iq_tdata   (s_axis_iq_tdata),
    .s_axis_iq_tvalid  (s_axis_iq_tvalid),
    .chirp_trig        (chirp_trig),
    .m_axis_rx0_tdata  (rx_tdata[0]),
    .m_axis_rx1_tdata  (rx_tdata[1]),
    .m_axis_rx2_tdata  (rx_tdata[2]),
    .m_axis_rx3_tdata  (rx_tdata[3]),
    .m_axis_rx4_tdata  (rx_tdata[4]),
    .m_axis_rx5_tdata  (rx_tdata[5]),
    .m_axis_rx6_tdata  (rx_tdata[6]),
    .m_axis_rx7_tdata  (rx_tdata[7]),
    .m_axis_rx0_tvalid (rx_tvalid[0]),
    .m_axis_rx1_tvalid (rx_tvalid[1]),
    .m_axis_rx2_tvalid (rx_tvalid[2]),
    .m_axis_rx3_tvalid (rx_tvalid[3]),
    .m_axis_rx4_tvalid (rx_tvalid[4]),
    .m_axis_rx5_tvalid (rx_tvalid[5]),
    .m_axis_rx6_tvalid (rx_tvalid[6]),
    .m_axis_rx7_tvalid (rx_tvalid[7]),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_in           (9'b0),
    .scan_out          (scan_out),
    .scan_en           (1'b0),
    .test_mode         (test_mode)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int    error_count = 0;
  string first_error = "";
  string test_name   = "";

  function automatic void report_error(input string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= 25) begin
      $display("[%0t] MISMATCH %s", $realtime, message);
    end
  endfunction

  // The first $error ends a Verilator run, so the details are printed before it
  task automatic end_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
      $error("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  // Error limit
  always @(posedge core_clk) begin
    if (error_count >= 50) begin
      $display("too many errors, run stopped");
      end_run();
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  realtime watchdog_limit = 2.0ms;

  initial begin
    #1;
    while ($realtime < watchdog_limit) begin
      #(watchdog_limit - $realtime + 0.001);
    end
    report_error($sformatf("watchdog at %0t", $realtime));
    $display("BENCH FAIL watchdog");
    $error("BENCH FAIL watchdog");
    $finish;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [23:0] stimulus_iq    = '0;
  logic        stimulus_valid = 1'b0;
  logic        trigger_held   = 1'b0;
  int          trigger_edges [$];

  // Case playback state
  bit          case_running   = 1'b0;
  int          case_start     = 0;
  int          case_cycles    = 0;

  function automatic int case_cycle();
    return core_edge - case_start;
  endfunction

  task automatic wait_edge(input int edge_number);
    while (core_edge < edge_number) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_cycles(input int count);
    wait_edge(core_edge + count);
  endtask

  // Trigger schedule
  // A trigger is a rising edge of chirp_trig, so one-cycle pulses need a low cycle between them
  task automatic schedule_trigger(input int edge_number);
    if (trigger_edges.size() > 0 && trigger_edges[$] + 2 > edge_number) begin
      report_error($sformatf("bench: trigger at %0d out of order or merged with the one before", edge_number));
    end
    trigger_edges.push_back(edge_number);
  endtask

  // ==========================================================================
  // Reset monitor and output valid check
  // ==========================================================================

  int core_release_edge = 0;
  int core_assert_edge  = 0;
  bit core_low_seen     = 1'b0;
  bit valid_risen       = 1'b0;
  bit valid_armed       = 1'b0;
  int valid_early       = VALID_EARLY;
  int valid_late        = VALID_LATE;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (!core_low_seen) begin
        core_assert_edge = core_edge;
      end
      core_low_seen = 1'b1;
      valid_risen   = 1'b0;
      valid_armed   = 1'b1;
    end else if (core_low_seen) begin
      core_release_edge = core_edge;
      core_low_seen     = 1'b0;
      valid_early       = test_mode ? VALID_EARLY - BYPASS_EDGES : VALID_EARLY;
      valid_late        = test_mode ? VALID_LATE - BYPASS_EDGES : VALID_LATE;
    end
  end

  always @(negedge core_rst_n) begin
    core_assert_edge = core_edge;
    valid_risen      = 1'b0;
  end

  // Output valid check
  always @(negedge core_clk) begin
    if (valid_armed && core_edge >= core_assert_edge + 8) begin
      if (rx_tvalid != 8'h00 && rx_tvalid != 8'hFF) begin
        report_error($sformatf("tvalid differs between outputs: %b", rx_tvalid));
      end
      if (!core_rst_n || core_low_seen) begin
        if (rx_tvalid != 8'h00) begin
          report_error("tvalid is 1 during core reset");
        end
      end else if (!valid_risen) begin
        if (rx_tvalid == 8'hFF) begin
          valid_risen = 1'b1;
          if (core_edge - core_release_edge < valid_early || core_edge - core_release_edge > valid_late) begin
            report_error($sformatf("tvalid rose %0d edges after the core reset release",
                                   core_edge - core_release_edge));
          end
        end else if (core_edge - core_release_edge > valid_late) begin
          report_error("tvalid did not rise after the core reset");
          valid_risen = 1'b1;
        end
      end else if (rx_tvalid != 8'hFF) begin
        report_error("tvalid fell outside core reset");
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  localparam int APB_TIMEOUT = 400;

  int apb_assert_cycle = 0;

  always @(negedge apb_presetn) begin
    apb_assert_cycle = apb_cycle;
  end

  // APB slave outputs
  always @(negedge apb_pclk) begin
    if (!apb_presetn && apb_cycle >= apb_assert_cycle + 2 && apb_cycle > 2) begin
      if (apb_pready || apb_pslverr || apb_prdata != 32'h0) begin
        report_error("APB outputs not quiet during APB reset");
      end
    end
    if (apb_presetn && apb_pslverr && !apb_pready) begin
      report_error("PSLVERR without PREADY");
    end
  end

  // APB port driver
  typedef struct {
    logic        write;
    logic [15:0] address;
    logic [31:0] wdata;
    bit          back_to_back;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int           apb_abandon_lag = 0;
  event         apb_setup_event;
  int           apb_issued           = 0;
  int           apb_completed        = 0;
  logic [31:0]  apb_result_data      = '0;
  logic         apb_result_error     = 1'b0;
  bit           apb_result_abandoned = 1'b0;

  initial begin
    apb_request_t request;
    int           wait_states;
    bit           idle_next = 1'b0;

    forever begin
      // Setup phase or idle
      @(negedge apb_pclk);
      if (apb_requests.size() == 0 || idle_next) begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        idle_next   = 1'b0;
        continue;
      end
      request     = apb_requests.pop_front();
      apb_paddr   = request.address;
      apb_pwrite  = request.write;
      apb_pwdata  = request.write ? request.wdata : 32'h0;
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      -> apb_setup_event;
      apb_result_data      = '0;
      apb_result_error     = 1'b0;
      apb_result_abandoned = 1'b0;

      // Access phase
      @(negedge apb_pclk);
      apb_penable = 1'b1;
      if (apb_pready && apb_presetn) begin
        report_error($sformatf("APB access to %04h without a wait state", request.address));
      end
      wait_states = 0;
      while (!(apb_pready && apb_presetn)) begin
        if (!apb_presetn) begin
          apb_result_abandoned = 1'b1;
          break;
        end
        wait_states++;
        if (wait_states > APB_TIMEOUT) begin
          report_error($sformatf("APB access to %04h: no PREADY in %0d cycles", request.address, APB_TIMEOUT));
          end_run();
        end
        @(negedge apb_pclk);
      end

      // Abandon on APB reset, late like a master that synchronizes its own reset
      if (apb_result_abandoned) begin
        if (apb_abandon_lag > 0) begin
          repeat (apb_abandon_lag) @(posedge apb_pclk);
          @(negedge apb_pclk);
        end
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
      end else begin
        apb_result_data  = apb_prdata;
        apb_result_error = apb_pslverr;
        @(posedge apb_pclk);
        idle_next = !request.back_to_back;
      end
      apb_completed++;
    end
  end

  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            input bit back_to_back, output logic [31:0] rdata, output logic error,
                            output bit abandoned);
    apb_request_t request;
    int           ticket;

    request.write        = write;
    request.address      = address;
    request.wdata        = wdata;
    request.back_to_back = back_to_back;
    apb_issued++;
    ticket = apb_issued;
    apb_requests.push_back(request);
    wait (apb_completed >= ticket);
    rdata     = apb_result_data;
    error     = apb_result_error;
    abandoned = apb_result_abandoned;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data,
                           input logic expect_error = 1'b0, input bit back_to_back = 1'b0);
    logic [31:0] rdata;
    logic        error;
    bit          abandoned;
    apb_access(1'b1, address, data, back_to_back, rdata, error, abandoned);
    if (error !== expect_error) begin
      report_error($sformatf("APB write %04h <= %08h: PSLVERR %0b, expected %0b",
                             address, data, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output logic error,
                          input bit back_to_back = 1'b0);
    bit abandoned;
    apb_access(1'b0, address, 32'h0, back_to_back, data, error, abandoned);
  endtask

  task automatic apb_check(input logic [15:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF, input logic expect_error = 1'b0,
                           input bit back_to_back = 1'b0);
    logic [31:0] data;
    logic        error;
    apb_read(address, data, error, back_to_back);
    if (error !== expect_error) begin
      report_error($sformatf("APB read %04h: PSLVERR %0b, expected %0b", address, error, expect_error));
    end else if (!error && ((data & mask) !== (expected & mask))) begin
      report_error($sformatf("APB read %04h: %08h, expected %08h (mask %08h)", address, data, expected, mask));
    end
  endtask

  // Core-side accesses are refused for a while after a core reset, so they are retried
  task automatic apb_read_retry(input logic [15:0] address, output logic [31:0] data);
    logic error = 1'b1;
    int   tries = 0;
    while (error) begin
      apb_read(address, data, error);
      tries++;
      if (tries > 40) begin
        report_error($sformatf("APB read %04h refused %0d times", address, tries));
        break;
      end
    end
  endtask

  task automatic wait_core_side();
    logic [31:0] data;
    apb_read_retry(ADDR_CONTROL, data);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets
  task automatic reset_both();
    stimulus_valid = 1'b0;
    stimulus_iq    = '0;
    #1.234;
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    #45.7;
    apb_presetn = 1'b1;
    #13.9;
    core_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    wait_edge(core_release_edge + 210);
    if (!valid_risen) begin
      report_error("tvalid not 1 after reset");
    end
  endtask

  // Core reset alone
  task automatic core_reset_pulse(input real cycles);
    #0.37;
    core_rst_n = 1'b0;
    #(cycles * core_period);
    core_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Case playback
  // ==========================================================================

  localparam int CASE_CYCLES_MAX = 65536;
  localparam int CASE_OPS_MAX    = 16384;
  localparam int CASE_EXPECT_MAX = 32768;
  localparam int CASE_BLOCKS_MAX = 256;

  logic [31:0]  case_meta   [16];
  logic [27:0]  case_input  [CASE_CYCLES_MAX];
  logic [95:0]  case_apb    [CASE_OPS_MAX];
  logic [255:0] case_expect [CASE_EXPECT_MAX];
  logic [255:0] case_sign   [CASE_BLOCKS_MAX];

  int          case_ops         = 0;
  int          case_expects     = 0;
  int          case_blocks      = 0;
  int          case_block_size  = 256;
  int          expect_index     = 0;
  bit          case_apb_done    = 1'b0;
  int          probe_cycle      = -1;
  int          probe_expected   = 0;
  int          signature_errors = 0;
  int          last_case_id     = -1;
  int          dump_from        = -1;
  int          dump_to          = -1;
  logic [31:0] block_hash      [8];
  int          valid_beats     [8];
  logic [27:0] probe_reference [8];
  int          probe_latency   [8];

  // Stimulus and case checks
  always @(negedge core_clk) begin
    int cycle;
    int next_edge;
    logic [27:0] line;

    next_edge = core_edge + 1;
    cycle     = next_edge - case_start;

    if (case_running && cycle >= 0 && cycle < case_cycles) begin
      check_case_outputs(cycle);
      line             = case_input[cycle];
      s_axis_iq_tdata  = line[23:0];
      s_axis_iq_tvalid = line[24];
      chirp_trig       = line[25];
      if (cycle == case_cycles - 1) begin
        stimulus_iq    = line[23:0];
        stimulus_valid = 1'b1;
      end
    end else begin
      s_axis_iq_tdata  = stimulus_iq;
      s_axis_iq_tvalid = stimulus_valid;
      chirp_trig       = trigger_held;
      while (trigger_edges.size() > 0 && trigger_edges[0] < next_edge) begin
        report_error($sformatf("bench: trigger for edge %0d scheduled too late", trigger_edges[0]));
        void'(trigger_edges.pop_front());
      end
      if (trigger_edges.size() > 0 && trigger_edges[0] == next_edge) begin
        chirp_trig = 1'b1;
        void'(trigger_edges.pop_front());
      end
    end
  end

  function automatic void check_case_outputs(input int cycle);
    logic [255:0] expected;
    logic [27:0]  word;

    if (rx_tvalid != 8'hFF) begin
      report_error($sformatf("case cycle %0d: tvalid %b", cycle, rx_tvalid));
    end
    if (cycle >= dump_from && cycle <= dump_to) begin
      $display("case cycle %0d: rx0 %07h rx1 %07h rx2 %07h rx3 %07h rx4 %07h rx5 %07h rx6 %07h rx7 %07h", cycle,
               rx_tdata[0], rx_tdata[1], rx_tdata[2], rx_tdata[3], rx_tdata[4], rx_tdata[5], rx_tdata[6],
               rx_tdata[7]);
    end

    // Signatures over every cycle
    if (cycle % case_block_size == 0) begin
      for (int g = 0; g < 8; g++) begin
        block_hash[g] = SIGNATURE_SEED;
      end
    end
    for (int g = 0; g < 8; g++) begin
      block_hash[g] = signature_step(block_hash[g], rx_tdata[g]);
      if (rx_tvalid[g]) begin
        valid_beats[g]++;
      end
    end
    if (cycle % case_block_size == case_block_size - 1) begin
      for (int g = 0; g < 8; g++) begin
        if (block_hash[g] !== case_sign[cycle / case_block_size][32*g +: 32]) begin
          signature_errors++;
          report_error($sformatf("case cycles %0d to %0d: signature of rx%0d differs",
                                 cycle - case_block_size + 1, cycle, g));
        end
      end
    end

    // Exact values where listed
    while (expect_index < case_expects && int'(case_expect[expect_index][255:224]) < cycle) begin
      expect_index++;
    end
    if (expect_index < case_expects && int'(case_expect[expect_index][255:224]) == cycle) begin
      expected = case_expect[expect_index];
      for (int g = 0; g < 8; g++) begin
        word = expected[28*g +: 28];
        if (rx_tdata[g] !== word) begin
          report_error($sformatf("case cycle %0d rx%0d: got %s, expected %s",
                                 cycle, g, word_text(rx_tdata[g]), word_text(word)));
        end
      end
      expect_index++;
    end

    // Latency probe
    if (probe_cycle >= 0) begin
      if (cycle == probe_cycle) begin
        for (int g = 0; g < 8; g++) begin
          probe_reference[g] = rx_tdata[g];
          probe_latency[g]   = -1;
        end
      end else if (cycle > probe_cycle && cycle <= probe_cycle + 64) begin
        for (int g = 0; g < 8; g++) begin
          if (probe_latency[g] < 0 && rx_tdata[g] !== probe_reference[g]) begin
            probe_latency[g] = cycle - probe_cycle;
          end
        end
      end
    end
  endfunction

  task automatic case_apb_list();
    logic [95:0] op;
    logic [31:0] data;

    for (int i = 0; i < case_ops; i++) begin
      op   = case_apb[i];
      data = op[63:32];
      case (op[95:88])
        8'h01: begin
          apb_write(op[79:64], data, op[80]);
        end
        8'h02: begin
          apb_check(op[79:64], data, op[31:0], op[80]);
        end
        8'h03: begin
          wait_edge(core_edge + int'(data));
        end
        8'h04: begin
          wait_edge(case_start + int'(data));
        end
        8'h05: begin
          if (case_cycle() > int'(data)) begin
            report_error($sformatf("APB schedule overrun at operation %0d: case cycle %0d, deadline %0d",
                                   i, case_cycle(), data));
          end
        end
        8'h06: begin
          break;
        end
        default: begin
          report_error($sformatf("case APB list: unknown operation %02h at line %0d", op[95:88], i));
        end
      endcase
    end
    case_apb_done = 1'b1;
  endtask

  // One case, start to end
  task automatic run_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    int    latency_max = 0;
    int    latency_min = 1 << 30;
    int    fewest_beats = 1 << 30;

    foreach (case_meta[i]) begin
      case_meta[i] = 32'hFFFF_FFFF;
    end
    $readmemh({folder, "meta.hex"}, case_meta);
    if (case_meta[0] !== 32'd1) begin
      report_error($sformatf("case %s: meta.hex missing or of another format", name));
      end_run();
      return;
    end
    if (case_meta[1] !== 32'(N)) begin
      report_error($sformatf("case %s: made for N = %0d, the core has N = %0d", name, case_meta[1], N));
      end_run();
      return;
    end

    case_cycles     = int'(case_meta[2]);
    case_ops        = int'(case_meta[3]);
    case_expects    = int'(case_meta[4]);
    case_blocks     = int'(case_meta[5]);
    case_block_size = int'(case_meta[6]);
    if (case_cycles > CASE_CYCLES_MAX || case_ops > CASE_OPS_MAX || case_expects > CASE_EXPECT_MAX
        || case_blocks > CASE_BLOCKS_MAX || case_block_size == 0 || case_blocks * case_block_size != case_cycles) begin
      report_error($sformatf("case %s: sizes out of range", name));
      end_run();
      return;
    end

    $readmemh({folder, "input.hex"}, case_input, 0, case_cycles - 1);
    if (case_ops > 0) begin
      $readmemh({folder, "apb.hex"}, case_apb, 0, case_ops - 1);
    end
    if (case_expects > 0) begin
      $readmemh({folder, "expect.hex"}, case_expect, 0, case_expects - 1);
    end
    $readmemh({folder, "sign.hex"}, case_sign, 0, case_blocks - 1);

    probe_cycle      = (case_meta[7] == 32'hFFFF_FFFF) ? -1 : int'(case_meta[7]);
    probe_expected   = int'(case_meta[8]);
    expect_index     = 0;
    signature_errors = 0;
    case_apb_done    = 1'b0;
    for (int g = 0; g < 8; g++) begin
      valid_beats[g]   = 0;
      probe_latency[g] = -1;
    end

    $display("[%0t] case %s: %0d cycles, %0d APB operations, %0d exact lines", $realtime, name,
             case_cycles, case_ops, case_expects);

    // Start edge
    if (case_meta[10] != 32'hFFFF_FFFF && case_meta[10] != 32'(last_case_id)) begin
      report_error($sformatf("case %s must follow case %0d", name, case_meta[10]));
    end
    if (case_meta[11] != 32'h0) begin
      case_start = core_release_edge + int'(case_meta[11]);
      if (core_edge + 2 > case_start) begin
        report_error($sformatf("case %s: start edge already passed", name));
      end
    end else begin
      case_start = core_edge + 3;
    end
    case_running = 1'b1;
    wait_edge(case_start);
    fork
      case_apb_list();
    join_none

    wait_edge(case_start + case_cycles);
    @(negedge core_clk);
    case_running = 1'b0;
    wait (case_apb_done);

    // Case figures
    for (int g = 0; g < 8; g++) begin
      if (valid_beats[g] < fewest_beats) begin
        fewest_beats = valid_beats[g];
      end
    end
    if (probe_cycle >= 0) begin
      for (int g = 0; g < 8; g++) begin
        if (probe_latency[g] < 0) begin
          report_error($sformatf("case %s: probe step not seen on rx%0d", name, g));
        end
        if (probe_latency[g] > latency_max) begin
          latency_max = probe_latency[g];
        end
        if (probe_latency[g] < latency_min) begin
          latency_min = probe_latency[g];
        end
      end
      if (latency_max != probe_expected || latency_min != probe_expected) begin
        report_error($sformatf("case %s: latency %0d to %0d, expected %0d", name, latency_min, latency_max,
                               probe_expected));
      end
    end
    if (name == "workload") begin
      if (case_cycles < 10000) begin
        report_error("workload case shorter than 10000 cycles");
      end
      $display("FIGURE samples_per_cycle %0.4f", real'(fewest_beats) / real'(case_cycles));
      if (probe_cycle >= 0) begin
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
      end
    end
    last_case_id = int'(case_meta[9]);
    $display("[%0t] case %s done: %0d signature blocks differ", $realtime, name, signature_errors);
  endtask

  // ==========================================================================
  // Directed scenes
  // ==========================================================================

  localparam int PATTERN_ENTRIES = 4;

  localparam logic [7:0] PATTERN_INDEX [PATTERN_ENTRIES] = '{8'h12, 8'hE5, 8'h40, 8'h9C};

  localparam logic [11:0] POSITION [8] = '{12'hA24, 12'hD44, 12'h021, 12'h19A,
                                           12'h3E7, 12'h6A4, 12'h800, 12'h7FF};

  localparam logic [3:0] SHIFT [8] = '{4'd8, 4'd8, 4'd9, 4'd7, 4'd8, 4'd9, 4'd8, 4'd10};

  localparam logic [23:0] IQ_BEFORE = {12'h2C3, 12'hA51};
  localparam logic [23:0] IQ_AFTER  = {12'hD44, 12'h4B0};

  rte_tb_reference reference = new(N);

  function automatic pattern_t pattern_entry(input int partition, input int entry);
    pattern_t word;
    word.gain0  = 9'(180 + 29 * partition + 7 * entry);
    word.phase0 = 8'(37 * partition + 91 * entry + 5);
    word.gain1  = 9'(300 - 23 * partition + 11 * entry);
    word.phase1 = 8'(200 + 53 * partition + 17 * entry);
    return word;
  endfunction

  // Static scenes with one disabled record
  function automatic record_t static_record(input int scene, input int k);
    int delays [12] = '{0, 1, 2, 1800, 1984, 700, 300, 1500, 64, 1000, 5, 1200};
    record_t record;
    record.enable    = (k != N - 2);
    record.el_sine   = 12'(100 * k + 7 * scene);
    record.az_sine   = {PATTERN_INDEX[(k + scene) % PATTERN_ENTRIES], 4'(3 * k + 5 * scene)};
    record.amplitude = 10'(40 + 23 * k + 61 * scene);
    record.increment = '0;
    record.delay     = 11'(delays[(k + 4 * scene) % 12]);
    return record;
  endfunction

  // ==========================================================================
  // Directed configuration
  // ==========================================================================

  task automatic write_pattern(input int partition, input int entry, input pattern_t word);
    apb_write(pattern_address(partition, entry), word[31:0]);
    apb_write(pattern_address(partition, entry) + 16'h4, {30'b0, word[33:32]});
    reference.patterns[partition][entry] = word;
  endtask

  task automatic load_patterns();
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < PATTERN_ENTRIES; e++) begin
        write_pattern(p, int'(PATTERN_INDEX[e]), pattern_entry(p, e));
      end
    end
  endtask

  task automatic load_positions();
    for (int g = 0; g < 8; g++) begin
      apb_write(channel_address(g / 2, (g % 2) ? OFFSET_ANT_X1 : OFFSET_ANT_X0), {20'b0, POSITION[g]});
      apb_write(channel_address(g / 2, (g % 2) ? OFFSET_ANT_Y1 : OFFSET_ANT_Y0), 32'(12'h0F0 + 12'(g)));
      reference.positions[g] = POSITION[g];
      reference.shifts[g]    = SHIFT[g];
    end
    for (int p = 0; p < 4; p++) begin
      apb_write(channel_address(p, OFFSET_OUT_SHIFT), {24'b0, SHIFT[2*p+1], SHIFT[2*p]});
    end
  endtask

  task automatic write_record(input int table_index, input int address, input record_t record,
                              input logic expect_error = 1'b0);
    apb_write(table_address(address), record[31:0], expect_error);
    apb_write(table_address(address) + 16'h4, record[63:32], expect_error);
    if (!expect_error) begin
      reference.tables[table_index][address / 16][address % 16] = record;
    end
  endtask

  task automatic load_scene(input int table_index, input int target_scene, input int source_scene);
    for (int k = 0; k < N; k++) begin
      write_record(table_index, 16 * target_scene + k, static_record(source_scene, k));
    end
  endtask

  // Window check
  task automatic check_window(input int first_edge, input int last_edge, input logic [27:0] expected [8],
                              input string label);
    int failures = 0;

    if (core_edge + 1 > first_edge) begin
      report_error($sformatf("bench: %s window from edge %0d already passed", label, first_edge));
    end
    for (int e = first_edge; e <= last_edge; e++) begin
      if (core_edge >= e) begin
        continue;
      end
      wait_edge(e - 1);
      @(negedge core_clk);
      for (int g = 0; g < 8; g++) begin
        if (rx_tdata[g] !== expected[g] && failures < 4) begin
          failures++;
          report_error($sformatf("%s edge %0d rx%0d: got %s, expected %s", label, e, g,
                                 word_text(rx_tdata[g]), word_text(expected[g])));
        end
      end
    end
  endtask

  task automatic check_static(input int first_edge, input int last_edge, input int table_index, input int scene,
                              input logic [23:0] iq, input string label);
    logic [27:0] expected [8];
    for (int g = 0; g < 8; g++) begin
      expected[g] = reference.word(g, table_index, scene, iq, reference.positions[g]);
    end
    check_window(first_edge, last_edge, expected, label);
  endtask

  task automatic check_zero(input int first_edge, input int last_edge, input string label);
    logic [27:0] expected [8] = '{default: '0};
    check_window(first_edge, last_edge, expected, label);
  endtask

  task automatic read_status(output logic [31:0] status);
    logic error;
    apb_read(ADDR_STATUS, status, error);
    if (error) begin
      report_error("STATUS read refused");
    end
  endtask

  // Channel setup after reset
  task automatic configure_static(input int scene_count);
    wait_core_side();
    load_patterns();
    load_positions();
    apb_write(ADDR_CONTROL, 32'h1);
    apb_write(ADDR_SCENE_COUNT, 32'(scene_count - 1));
  endtask

  // First table and swap
  task automatic start_first_table();
    load_scene(1, 0, 0);
    load_scene(1, 1, 1);
    apb_write(ADDR_SWAP, 32'h1);
  endtask

  function automatic int first_trigger_edge();
    int earliest = core_release_edge + FILL_SAMPLES + 300;
    return (core_edge + 20 > earliest) ? core_edge + 20 : earliest;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Model cases
  task automatic test_cases(input string first, input string second = "", input string third = "");
    reset_both();
    run_case(first);
    if (second != "") begin
      reset_both();
      run_case(second);
    end
    if (third != "") begin
      reset_both();
      run_case(third);
    end
  endtask

  // ==========================================================================
  // Chirp held high from reset
  // ==========================================================================

  // The level is high through both resets, the fill and a pending swap, so no edge is seen
  task automatic test_trigger_from_reset();
    int trigger_edge;

    trigger_held = 1'b1;
    reset_both();
    stimulus_iq    = IQ_BEFORE;
    stimulus_valid = 1'b1;
    configure_static(2);
    start_first_table();

    // No switch while the level stays high
    trigger_edge = first_trigger_edge();
    check_zero(trigger_edge, trigger_edge + COMMIT_OUTPUT + 20, "chirp_trig high from reset");
    apb_check(ADDR_DROPPED_TRIGGERS, 32'h0, 32'hFFFF);
    apb_check(ADDR_SWAP, 32'h1, 32'h1);

    // First rising edge after the level falls
    trigger_held = 1'b0;
    trigger_edge = core_edge + 20;
    schedule_trigger(trigger_edge);
    check_zero(trigger_edge + COMMIT_OUTPUT - 4, trigger_edge + COMMIT_OUTPUT - 1, "before the first edge commits");
    check_static(trigger_edge + COMMIT_OUTPUT, trigger_edge + COMMIT_OUTPUT + 20, 1, 0, IQ_BEFORE,
                 "scene 0 after the first edge");
    apb_check(ADDR_DROPPED_TRIGGERS, 32'h0, 32'hFFFF);
    apb_check(ADDR_STATUS, 32'h0E, 32'hFF);
  endtask

  // ==========================================================================
  // Output shift
  // ==========================================================================

  // Every antenna takes each shift once, so each rounding offset is used
  task automatic test_output_shift();
    int         trigger_edge;
    logic [3:0] low_shift;
    logic [3:0] high_shift;

    reset_both();
    stimulus_iq    = IQ_BEFORE;
    stimulus_valid = 1'b1;
    configure_static(1);
    start_first_table();
    trigger_edge = first_trigger_edge();
    schedule_trigger(trigger_edge);
    wait_edge(trigger_edge + COMMIT_OUTPUT + 2);

    for (int step = 0; step < 16; step++) begin
      for (int p = 0; p < 4; p++) begin
        low_shift  = 4'(step + 3 * p);
        high_shift = 4'(step + 3 * p + 8);
        apb_write(channel_address(p, OFFSET_OUT_SHIFT), {24'b0, high_shift, low_shift});
        reference.shifts[2*p]   = low_shift;
        reference.shifts[2*p+1] = high_shift;
      end
      check_static(core_edge + 20, core_edge + 20, 1, 0, IQ_BEFORE, $sformatf("output shift step %0d", step));
    end
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] status;
    logic        error;
    bit          abandoned;
    int          active_table;
    int          early_triggers = 0;
    int          accepted_edge;
    int          quiet_from;
    record_t     refused_record;

    // Disabled records, kept tables
    reset_both();
    run_case("disabled_records");
    core_reset_pulse(20.0);
    run_case("reset_replay");

    // Directed scene in both tables
    stimulus_iq    = IQ_BEFORE;
    stimulus_valid = 1'b1;
    wait_cycles(300);
    apb_write(ADDR_CONTROL, 32'h1);
    apb_read(ADDR_SWAP, data, error);
    if (data[0]) begin
      schedule_trigger(core_edge + 20);
      wait_cycles(300);
    end
    load_patterns();
    load_positions();
    for (int round = 0; round < 2; round++) begin
      read_status(status);
      active_table = int'(status[STATUS_ACTIVE_TABLE]);
      load_scene(1 - active_table, 0, 0);
      apb_write(ADDR_SCENE_COUNT, 32'h0);
      apb_write(ADDR_SWAP, 32'h1);
      schedule_trigger(core_edge + 20);
      wait_cycles(300);
    end

    // Core reset in mid-traffic
    #0.37;
    core_rst_n = 1'b0;
    stimulus_iq    = IQ_AFTER;
    repeat (6) @(posedge apb_pclk);
    apb_check(ADDR_ID, ID_VALUE);
    apb_check(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, 1'b1);
    refused_record           = static_record(0, 5);
    refused_record.amplitude = 10'd1000;
    write_record(1, 5, refused_record, 1'b1);
    apb_check(table_address(5), 32'h0, 32'hFFFF_FFFF, 1'b1);
    apb_write(channel_address(3, OFFSET_ANT_X0), 32'h123, 1'b1);
    apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, 1'b1);
    apb_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b1);
    repeat (20) @(posedge apb_pclk);

    // Access at the release
    fork
      apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b1, data, error, abandoned);
      begin
        @(apb_setup_event);
        #2.0;
        core_rst_n = 1'b1;
      end
    join
    if (!error && data !== 32'h0) begin
      report_error($sformatf("STATUS read at the core reset release: %08h", data));
    end

    // Early triggers before the fill
    accepted_edge = core_release_edge + FILL_SAMPLES + 500;
    quiet_from    = core_release_edge + VALID_LATE + 2;
    fork
      check_zero(quiet_from, accepted_edge + COMMIT_OUTPUT - 1, "after core reset");
      begin
        apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, 1'b1);
        wait_core_side();
        apb_check(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, 1'b0, 1'b1);
        apb_write(ADDR_CONTROL, 32'h1, 1'b0, 1'b1);
        apb_write(ADDR_SWAP, 32'h1);
        for (int t = 450; t < 2000; t += 500) begin
          if (core_release_edge + t > core_edge + 10) begin
            schedule_trigger(core_release_edge + t);
            early_triggers++;
          end
        end
        if (early_triggers < 2) begin
          report_error("bench: configuration after the core reset too slow for the early triggers");
        end
        apb_check(ADDR_SWAP, 32'h1, 32'hFFFF_FFFF, 1'b0, 1'b1);
        apb_check(ADDR_SCENE_COUNT, 32'h0, 32'hF, 1'b0, 1'b1);
        load_positions();
        wait_edge(core_release_edge + FILL_SAMPLES + 200);
        read_status(status);
        if (status[7:0] !== 8'h08) begin
          report_error($sformatf("STATUS after the fill: %08h, expected filled, no table", status));
        end
        apb_check(ADDR_SWAP, 32'h1, 32'h1);
        apb_check(ADDR_DROPPED_TRIGGERS, 32'(early_triggers), 32'hFFFF);
        if (core_edge + 5 >= accepted_edge) begin
          report_error("bench: status reads too slow");
        end
        schedule_trigger(accepted_edge);
      end
    join

    // First commit after reset
    check_static(accepted_edge + COMMIT_OUTPUT, accepted_edge + COMMIT_OUTPUT + 300, 1, 0, IQ_AFTER,
                 "first commit after core reset");
    read_status(status);
    if (status[7:0] !== 8'h0E) begin
      report_error($sformatf("STATUS after the first commit: %08h, expected table 1 valid, scene 0", status));
    end
    apb_check(ADDR_SWAP, 32'h0, 32'h1);
    apb_check(ADDR_DROPPED_TRIGGERS, 32'(early_triggers), 32'hFFFF);
  endtask

  // ==========================================================================
  // Short core reset pulses during an APB write
  // ==========================================================================

  task automatic test_reset_pulses();
    int          widths [3] = '{1, 6, 100};
    logic [31:0] data;
    logic        error;
    bit          abandoned;
    logic [11:0] value;

    reset_both();
    wait_core_side();
    apb_write(ADDR_CONTROL, 32'h1);

    foreach (widths[i]) begin
      value = 12'h5A0 + 12'(widths[i]);

      // The reset falls 6 ns after the setup edge, as the request rises
      fork
        apb_access(1'b1, channel_address(1, OFFSET_ANT_X1), {20'b0, value}, 1'b0, data, error, abandoned);
        begin
          @(apb_setup_event);
          @(posedge apb_pclk);
          #6.0;
          core_rst_n = 1'b0;
          #(real'(widths[i]) * core_period);
          core_rst_n = 1'b1;
        end
      join
      if (!error) begin
        report_error($sformatf("write during a %0d-cycle core reset ended without PSLVERR", widths[i]));
      end

      // No late write after reset
      apb_read_retry(channel_address(1, OFFSET_ANT_X1), data);
      if (data[11:0] !== 12'h0) begin
        report_error($sformatf("after a %0d-cycle core reset ANT_X1 reads %03h", widths[i], data[11:0]));
      end

      // Back-to-back accesses, each checked
      apb_write(channel_address(1, OFFSET_ANT_X0), 32'(12'h111 + value), 1'b0, 1'b1);
      apb_write(channel_address(1, OFFSET_ANT_X1), 32'(12'h222 + value), 1'b0, 1'b1);
      apb_check(channel_address(1, OFFSET_ANT_X0), 32'(12'h111 + value), 32'hFFF, 1'b0, 1'b1);
      apb_check(channel_address(1, OFFSET_ANT_X1), 32'(12'h222 + value), 32'hFFF, 1'b0, 1'b1);
      apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, 1'b1);
      apb_check(ADDR_CONTROL, 32'h0, 32'h1, 1'b0, 1'b1);
      apb_write(ADDR_CONTROL, 32'h1, 1'b0, 1'b1);
      apb_check(ADDR_CONTROL, 32'h1, 32'h1, 1'b0, 1'b1);
      apb_check(channel_address(2, OFFSET_OUT_SHIFT), 32'h0, 32'hFF, 1'b0, 1'b1);
      apb_check(ADDR_STATUS, 32'h0, 32'hF7);
      wait_cycles(150);
    end
  endtask

  // ==========================================================================
  // APB reset alone in mid-traffic
  // ==========================================================================

  task automatic test_apb_reset();
    logic [31:0] data;
    logic        error;
    bit          abandoned;
    int          first_trigger;
    int          reset_trigger;
    int          last_trigger;
    logic [11:0] pending_value = 12'h2B7;
    logic [11:0] idle_value    = 12'h5C3;
    logic [11:0] vertical;
    int          offset;
    bit          late_master;
    pattern_t    entry;

    reset_both();
    stimulus_iq    = IQ_BEFORE;
    stimulus_valid = 1'b1;
    configure_static(2);
    start_first_table();
    first_trigger = first_trigger_edge();
    schedule_trigger(first_trigger);
    check_zero(first_trigger + COMMIT_OUTPUT - 20, first_trigger + COMMIT_OUTPUT - 1, "before the first commit");
    check_static(first_trigger + COMMIT_OUTPUT, first_trigger + COMMIT_OUTPUT + 20, 1, 0, IQ_BEFORE,
                 "first commit");

    // Scene step during APB reset
    reset_trigger = core_edge + 400;
    schedule_trigger(reset_trigger);
    fork
      begin
        check_static(core_edge + 2, reset_trigger + COMMIT_OUTPUT - 1, 1, 0, IQ_BEFORE, "APB reset, scene 0");
        check_static(reset_trigger + COMMIT_OUTPUT, reset_trigger + COMMIT_OUTPUT + 200, 1, 1, IQ_BEFORE,
                     "APB reset, scene 1");
      end
      begin
        // Abandoned write
        fork
          apb_access(1'b1, channel_address(2, OFFSET_ANT_Y0), {20'b0, pending_value}, 1'b0, data, error,
                     abandoned);
          begin
            @(apb_setup_event);
            @(posedge apb_pclk);
            @(posedge apb_pclk);
            #3.1;
            apb_presetn = 1'b0;
          end
        join
        if (!abandoned) begin
          report_error("APB access not abandoned by the APB reset");
        end
        wait_edge(reset_trigger + 100);

        // Access at the release
        fork
          apb_access(1'b0, ADDR_CONTROL, 32'h0, 1'b0, data, error, abandoned);
          begin
            @(apb_setup_event);
            #2.0;
            apb_presetn = 1'b1;
          end
        join
        if (error || abandoned || data[0] !== 1'b1) begin
          report_error($sformatf("first access after the APB reset: CONTROL %08h, PSLVERR %0b", data, error));
        end
      end
    join

    // Configuration kept
    apb_check(ADDR_ID, ID_VALUE);
    apb_check(ADDR_CONTROL, 32'h1, 32'h1);
    apb_check(ADDR_SWAP, 32'h0, 32'h1);
    apb_check(ADDR_STATUS, 32'h1E, 32'hFF);
    apb_check(ADDR_DROPPED_TRIGGERS, 32'h0, 32'hFFFF);
    for (int g = 0; g < 8; g++) begin
      apb_check(channel_address(g / 2, (g % 2) ? OFFSET_ANT_X1 : OFFSET_ANT_X0), 32'(POSITION[g]), 32'hFFF);
      vertical = 12'h0F0 + 12'(g);
      if (g == 4) begin
        apb_read(channel_address(2, OFFSET_ANT_Y0), data, error);
        if (error || (data[11:0] !== vertical && data[11:0] !== pending_value)) begin
          report_error($sformatf("ANT_Y0 of partition 2 after the abandoned write: %03h", data[11:0]));
        end
      end else begin
        apb_check(channel_address(g / 2, (g % 2) ? OFFSET_ANT_Y1 : OFFSET_ANT_Y0), 32'(vertical), 32'hFFF);
      end
    end
    for (int p = 0; p < 4; p++) begin
      apb_check(channel_address(p, OFFSET_OUT_SHIFT), {24'b0, SHIFT[2*p+1], SHIFT[2*p]}, 32'hFF);
      for (int e = 0; e < PATTERN_ENTRIES; e++) begin
        entry = reference.patterns[p][PATTERN_INDEX[e]];
        apb_check(pattern_address(p, int'(PATTERN_INDEX[e])), entry[31:0]);
        apb_check(pattern_address(p, int'(PATTERN_INDEX[e])) + 16'h4, {30'b0, entry[33:32]}, 32'h3);
      end
    end

    // One-cycle APB resets swept across a core-side read. The next read must not take the answer
    // left over from the abandoned one. In the second half the master drops the read two cycles
    // late and then leaves a write on the idle bus, which must not take effect.
    for (int trial = 0; trial < 40; trial++) begin
      offset          = 3 * (trial % 20);
      late_master     = trial >= 20;
      apb_abandon_lag = late_master ? 2 : 0;
      fork
        begin
          apb_access(1'b0, channel_address(0, OFFSET_ANT_X0), 32'h0, 1'b0, data, error, abandoned);
          if (late_master) begin
            apb_paddr  = channel_address(3, OFFSET_ANT_Y1);
            apb_pwrite = 1'b1;
            apb_pwdata = {20'b0, idle_value};
          end
        end
        begin
          @(apb_setup_event);
          @(posedge apb_pclk);
          #(real'(offset) + 0.5);
          apb_presetn = 1'b0;
          @(posedge apb_pclk);
          #3.0;
          apb_presetn = 1'b1;
        end
      join
      apb_abandon_lag = 0;
      if (!abandoned && (error || data[11:0] !== POSITION[0])) begin
        report_error($sformatf("read before an APB reset at %0d ns: %08h, PSLVERR %0b", offset, data, error));
      end
      if (late_master) begin
        repeat (10) @(posedge apb_pclk);
        apb_check(channel_address(3, OFFSET_ANT_Y1), 32'h0F7, 32'hFFF);
      end
      apb_check(channel_address(1, OFFSET_OUT_SHIFT), {24'b0, SHIFT[3], SHIFT[2]}, 32'hFF, 1'b0, 1'b1);
      apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, 1'b1);
      apb_check(channel_address(3, OFFSET_ANT_X1), 32'(POSITION[7]), 32'hFFF);
    end

    // Positions for the next pass
    last_trigger = core_edge + 20;
    schedule_trigger(last_trigger);
    check_static(last_trigger + COMMIT_OUTPUT - 10, last_trigger + COMMIT_OUTPUT - 1, 1, 1, IQ_BEFORE,
                 "after APB reset, scene 1");
    check_static(last_trigger + COMMIT_OUTPUT, last_trigger + COMMIT_OUTPUT + 100, 1, 0, IQ_BEFORE,
                 "after APB reset, scene 0");
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  task automatic test_test_mode();
    logic [31:0] data;
    logic [31:0] status;
    logic        error;
    bit          abandoned;
    int          trigger_edge;
    int          quiet_from;

    // Both resets straight from the ports. The run takes a 10 ns core clock as in shift mode, where
    // a back-to-back access still meets the last acknowledge and must wait for it to fall.
    test_mode = 1'b1;
    reset_both();
    apb_check(ADDR_ID, ID_VALUE);
    wait_core_side();
    stimulus_iq    = IQ_BEFORE;
    stimulus_valid = 1'b1;
    configure_static(2);
    start_first_table();
    trigger_edge = first_trigger_edge();
    schedule_trigger(trigger_edge);
    check_zero(trigger_edge + COMMIT_OUTPUT - 10, trigger_edge + COMMIT_OUTPUT - 1, "test mode, before the commit");
    check_static(trigger_edge + COMMIT_OUTPUT, trigger_edge + COMMIT_OUTPUT + 40, 1, 0, IQ_BEFORE,
                 "test mode, first commit");

    // APB reset across a core-side read
    fork
      apb_access(1'b0, channel_address(2, OFFSET_OUT_SHIFT), 32'h0, 1'b0, data, error, abandoned);
      begin
        @(apb_setup_event);
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        #0.6;
        apb_presetn = 1'b0;
        repeat (8) @(posedge apb_pclk);
        #2.0;
        apb_presetn = 1'b1;
      end
    join
    if (!abandoned) begin
      report_error("test mode: APB access not abandoned by the APB reset");
    end
    apb_check(channel_address(1, OFFSET_OUT_SHIFT), {24'b0, SHIFT[3], SHIFT[2]}, 32'hFF, 1'b0, 1'b1);
    apb_check(ADDR_CONTROL, 32'h1, 32'h1, 1'b0, 1'b1);

    // One-cycle APB reset just after a read has crossed, then at once a read of another register,
    // which must not take the answer of the abandoned one. The idle cycles let the last
    // acknowledge fall first, so that the read crosses without waiting.
    repeat (10) @(posedge apb_pclk);
    fork
      begin
        apb_access(1'b0, channel_address(2, OFFSET_OUT_SHIFT), 32'h0, 1'b0, data, error, abandoned);
        wait (apb_presetn);
        apb_check(channel_address(1, OFFSET_OUT_SHIFT), {24'b0, SHIFT[3], SHIFT[2]}, 32'hFF, 1'b0, 1'b1);
      end
      begin
        @(apb_setup_event);
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        #0.6;
        apb_presetn = 1'b0;
        @(posedge apb_pclk);
        #1.0;
        apb_presetn = 1'b1;
      end
    join
    if (!abandoned) begin
      report_error("test mode: APB access not abandoned by the one-cycle APB reset");
    end
    apb_check(ADDR_CONTROL, 32'h1, 32'h1, 1'b0, 1'b1);

    // Short core reset in mid-traffic
    core_reset_pulse(12.0);
    quiet_from = core_release_edge + valid_late + 2;
    check_zero(quiet_from, quiet_from + 200, "test mode, after the core reset");
    apb_read_retry(ADDR_STATUS, status);
    if (status[7:0] !== 8'h00) begin
      report_error($sformatf("test mode: STATUS after the core reset %08h", status));
    end
    apb_check(ADDR_CONTROL, 32'h0, 32'h1);
    apb_check(channel_address(2, OFFSET_OUT_SHIFT), 32'h0, 32'hFF);
    apb_check(channel_address(3, OFFSET_ANT_X1), 32'h0, 32'hFFF);
  endtask

  // ==========================================================================
  // Collisions
  // ==========================================================================

  logic [27:0] capture_before [8];
  logic [27:0] capture_commit [8];
  logic [27:0] capture_after  [8];
  int          setup_edge = 0;

  task automatic capture_outputs(input int edge_number, output logic [27:0] words [8]);
    wait_edge(edge_number - 1);
    @(negedge core_clk);
    foreach (words[g]) begin
      words[g] = rx_tdata[g];
    end
  endtask

  task automatic capture_commit_window(input int trigger_edge);
    capture_outputs(trigger_edge + COMMIT_OUTPUT - 1, capture_before);
    capture_outputs(trigger_edge + COMMIT_OUTPUT, capture_commit);
    capture_outputs(trigger_edge + COMMIT_OUTPUT + 8, capture_after);
  endtask

  // Setup edge near a given core edge
  task automatic wait_apb_slot(input int edge_number);
    @(posedge apb_pclk);
    while (core_edge + 11 < edge_number) begin
      @(posedge apb_pclk);
    end
  endtask

  task automatic capture_setup_edge();
    @(apb_setup_event);
    @(posedge apb_pclk);
    setup_edge = core_edge;
  endtask

  task automatic expect_state(input logic [27:0] words [8], input int table_index, input int scene,
                              input string label);
    logic [27:0] expected;
    for (int g = 0; g < 8; g++) begin
      expected = reference.word(g, table_index, scene, IQ_BEFORE, reference.positions[g]);
      if (words[g] !== expected) begin
        report_error($sformatf("%s rx%0d: got %s, expected %s (table %0d scene %0d)", label, g,
                               word_text(words[g]), word_text(expected), table_index, scene));
      end
    end
  endtask

  task automatic test_collisions();
    logic [31:0] data;
    logic [31:0] status;
    logic        error;
    bit          abandoned;
    int          scene_counts [2] = '{1, 2};
    int          active_table = 1;
    int          scene = 0;
    int          trigger_edge;
    int          completion_edge;
    int          access_edges;
    int          lag;
    int          applied_count = 0;
    int          waited_count = 0;
    int          old_count = 0;
    int          new_count = 0;
    bit          applied;
    logic [11:0] played_position;
    logic [11:0] written_position;
    logic [11:0] new_position;
    logic [7:0]  entry_index;
    logic [7:0]  other_index;
    pattern_t    entry;
    pattern_t    other;
    bit          late_cut;
    int          targets [$];
    int          coarse_trials;
    int          early_lag;
    int          late_lag;

    reset_both();
    stimulus_iq    = IQ_BEFORE;
    stimulus_valid = 1'b1;
    configure_static(2);
    start_first_table();

    // Triggers inside the switch window. Edges need a low cycle between them, so the
    // trigger right after an accepted one is at T + 2, and the commit-cycle trigger at
    // T + 256 and the first acceptable one at T + 257 are tried on separate switches.
    trigger_edge = first_trigger_edge();
    schedule_trigger(trigger_edge);
    schedule_trigger(trigger_edge + 2);
    schedule_trigger(trigger_edge + SWITCH_CYCLES);
    schedule_trigger(trigger_edge + SWITCH_CYCLES + 2);
    schedule_trigger(trigger_edge + 2 * SWITCH_CYCLES + 1);
    schedule_trigger(trigger_edge + 2 * SWITCH_CYCLES + 3);
    check_zero(trigger_edge + COMMIT_OUTPUT - 4, trigger_edge + COMMIT_OUTPUT - 1, "before the first commit");
    check_static(trigger_edge + COMMIT_OUTPUT, trigger_edge + SWITCH_CYCLES + COMMIT_OUTPUT + 1, 1, 0, IQ_BEFORE,
                 "scene 0 across dropped triggers");
    trigger_edge = trigger_edge + SWITCH_CYCLES + 2;
    check_static(trigger_edge + COMMIT_OUTPUT, trigger_edge + SWITCH_CYCLES + COMMIT_OUTPUT,
                 1, 1, IQ_BEFORE, "scene 1 across the trigger before the commit");
    trigger_edge = trigger_edge + SWITCH_CYCLES + 1;
    check_static(trigger_edge + COMMIT_OUTPUT, trigger_edge + COMMIT_OUTPUT + 20,
                 1, 0, IQ_BEFORE, "scene 0 after the trigger just past the window");
    apb_check(ADDR_DROPPED_TRIGGERS, 32'h3, 32'hFFFF);
    apb_check(ADDR_STATUS, 32'h0E, 32'hFF);
    scene = 0;

    // One-scene shadow table
    load_scene(0, 0, 2);
    apb_write(ADDR_SCENE_COUNT, 32'h0);

    // Core-side write length
    fork
      apb_write(ADDR_CONTROL, 32'h1);
      capture_setup_edge();
    join
    access_edges = core_edge - setup_edge;
    $display("[%0t] core-side write takes %0d core cycles", $realtime, access_edges);

    // Swap request sweep
    early_lag = -1000;
    late_lag  = 1000;
    targets.delete();
    for (int target = -access_edges - 4; target <= 4; target += 6) begin
      targets.push_back(target);
    end
    coarse_trials = targets.size();
    for (int trial = 0; trial < targets.size(); trial++) begin
      trigger_edge = (core_edge + 80 > trigger_edge + 300) ? core_edge + 80 : trigger_edge + 300;
      schedule_trigger(trigger_edge);
      wait_apb_slot(trigger_edge + targets[trial]);
      fork
        begin
          apb_write(ADDR_SWAP, 32'h1);
          completion_edge = core_edge;
        end
        capture_setup_edge();
        capture_commit_window(trigger_edge);
      join
      lag = setup_edge - trigger_edge;
      apb_read(ADDR_SWAP, data, error);
      applied = !data[0];
      if (lag >= 0 && applied) begin
        report_error($sformatf("swap requested %0d cycles after the trigger took that trigger", lag));
      end
      if (completion_edge < trigger_edge && !applied) begin
        report_error("swap completed before the trigger waited for the next one");
      end
      expect_state(capture_before, active_table, scene, $sformatf("swap lag %0d before commit", lag));
      if (applied) begin
        applied_count++;
        early_lag    = (lag > early_lag) ? lag : early_lag;
        active_table = 1 - active_table;
        scene        = 0;
      end else begin
        waited_count++;
        late_lag = (lag < late_lag) ? lag : late_lag;
        scene    = (scene + 1) % scene_counts[active_table];
      end
      expect_state(capture_commit, active_table, scene, $sformatf("swap lag %0d at commit", lag));
      expect_state(capture_after, active_table, scene, $sformatf("swap lag %0d after commit", lag));
      read_status(status);
      if (status[STATUS_ACTIVE_TABLE] !== 1'(active_table) || int'(status[7:4]) != scene) begin
        report_error($sformatf("swap lag %0d: STATUS %08h", lag, status));
      end

      // Waiting request
      if (!applied) begin
        trigger_edge = (core_edge + 20 > trigger_edge + 300) ? core_edge + 20 : trigger_edge + 300;
        schedule_trigger(trigger_edge);
        capture_commit_window(trigger_edge);
        active_table = 1 - active_table;
        scene        = 0;
        expect_state(capture_commit, active_table, scene, $sformatf("swap lag %0d, next trigger", lag));
        apb_check(ADDR_SWAP, 32'h0, 32'h1);
      end

      if (trial == coarse_trials - 1) begin
        for (int target = early_lag - 1; target <= late_lag + 1 && target <= early_lag + 12; target++) begin
          targets.push_back(target);
        end
      end
    end
    $display("[%0t] swap sweep: %0d took the trigger, %0d waited, last taken at lag %0d", $realtime,
             applied_count, waited_count, early_lag);
    if (applied_count == 0 || waited_count == 0) begin
      report_error("swap sweep did not reach both outcomes");
    end

    // Antenna position sweep
    played_position  = reference.positions[0];
    written_position = reference.positions[0];
    early_lag = -1000;
    late_lag  = 1000;
    targets.delete();
    for (int target = -40; target <= 30; target += 6) begin
      targets.push_back(target);
    end
    coarse_trials = targets.size();
    for (int trial = 0; trial < targets.size(); trial++) begin
      new_position = (written_position == POSITION[0]) ? 12'h3C1 : POSITION[0];
      trigger_edge = (core_edge + 80 > trigger_edge + 300) ? core_edge + 80 : trigger_edge + 300;
      schedule_trigger(trigger_edge);
      wait_apb_slot(trigger_edge + targets[trial]);
      fork
        begin
          apb_write(channel_address(0, OFFSET_ANT_X0), {20'b0, new_position});
          completion_edge = core_edge;
        end
        capture_setup_edge();
        capture_commit_window(trigger_edge);
      join
      lag = setup_edge - trigger_edge;

      // Antenna 0 takes one position for the whole pass
      reference.positions[0] = played_position;
      expect_state(capture_before, active_table, scene, $sformatf("position lag %0d before commit", lag));
      scene = (scene + 1) % scene_counts[active_table];
      if (reference.differences(capture_commit, active_table, scene, IQ_BEFORE, 1'b1) != 0
          || reference.differences(capture_after, active_table, scene, IQ_BEFORE, 1'b1) != 0) begin
        report_error($sformatf("position lag %0d: other antennas differ after the commit", lag));
      end
      if (capture_commit[0] === reference.word(0, active_table, scene, IQ_BEFORE, written_position)
          && capture_after[0] === capture_commit[0]) begin
        old_count++;
        late_lag        = (lag < late_lag) ? lag : late_lag;
        played_position = written_position;
        if (completion_edge < trigger_edge) begin
          report_error($sformatf("position lag %0d: written before the trigger but not used", lag));
        end
      end else if (capture_commit[0] === reference.word(0, active_table, scene, IQ_BEFORE, new_position)
                   && capture_after[0] === capture_commit[0]) begin
        new_count++;
        early_lag       = (lag > early_lag) ? lag : early_lag;
        played_position = new_position;
      end else begin
        report_error($sformatf("position lag %0d: rx0 %s matches neither position", lag,
                               word_text(capture_commit[0])));
      end
      written_position = new_position;

      if (trial == coarse_trials - 1) begin
        for (int target = early_lag - 1; target <= late_lag + 1 && target <= early_lag + 12; target++) begin
          targets.push_back(target);
        end
      end
    end
    reference.positions[0] = written_position;
    $display("[%0t] position sweep: %0d old, %0d new, last new at lag %0d", $realtime, old_count, new_count,
             early_lag);
    if (old_count == 0 || new_count == 0) begin
      report_error("position sweep did not reach both outcomes");
    end

    // Last position write
    trigger_edge = (core_edge + 20 > trigger_edge + 300) ? core_edge + 20 : trigger_edge + 300;
    schedule_trigger(trigger_edge);
    capture_commit_window(trigger_edge);
    scene = (scene + 1) % scene_counts[active_table];
    expect_state(capture_commit, active_table, scene, "position after the sweep");

    // Pattern read sweep
    for (int target = -40; target <= 30; target += 5) begin
      entry_index  = PATTERN_INDEX[(target + 40) % PATTERN_ENTRIES];
      entry        = reference.patterns[1][entry_index];
      trigger_edge = (core_edge + 80 > trigger_edge + 300) ? core_edge + 80 : trigger_edge + 300;
      schedule_trigger(trigger_edge);
      wait_apb_slot(trigger_edge + target);
      fork
        begin
          apb_check(pattern_address(1, int'(entry_index)), entry[31:0], 32'hFFFF_FFFF, 1'b0, 1'b1);
          apb_check(pattern_address(1, int'(entry_index)) + 16'h4, {30'b0, entry[33:32]}, 32'h3);
        end
        capture_setup_edge();
        capture_commit_window(trigger_edge);
      join
      lag = setup_edge - trigger_edge;
      expect_state(capture_before, active_table, scene, $sformatf("pattern read lag %0d before commit", lag));
      scene = (scene + 1) % scene_counts[active_table];
      expect_state(capture_commit, active_table, scene, $sformatf("pattern read lag %0d at commit", lag));
      expect_state(capture_after, active_table, scene, $sformatf("pattern read lag %0d after commit", lag));
    end

    // Pattern reads during the steering pass, cut by a one-cycle APB reset before or after the
    // request has crossed. Each is followed at once by a read of another entry.
    for (int target = -24; target <= 6; target += 2) begin
      entry_index  = PATTERN_INDEX[(target + 24) % PATTERN_ENTRIES];
      entry        = reference.patterns[1][entry_index];
      other_index  = PATTERN_INDEX[(target + 25) % PATTERN_ENTRIES];
      other        = reference.patterns[1][other_index];
      late_cut     = ((target / 2) % 2) != 0;
      trigger_edge = (core_edge + 80 > trigger_edge + 300) ? core_edge + 80 : trigger_edge + 300;
      schedule_trigger(trigger_edge);
      wait_apb_slot(trigger_edge + target);
      fork
        begin
          apb_access(1'b0, pattern_address(1, int'(entry_index)), 32'h0, 1'b0, data, error, abandoned);
          wait (apb_presetn);
          apb_check(pattern_address(1, int'(other_index)), other[31:0]);
        end
        capture_setup_edge();
        begin
          @(apb_setup_event);
          @(posedge apb_pclk);
          if (late_cut) begin
            @(posedge apb_pclk);
            #0.6;
          end else begin
            #2.0;
          end
          apb_presetn = 1'b0;
          @(posedge apb_pclk);
          #3.0;
          apb_presetn = 1'b1;
        end
        capture_commit_window(trigger_edge);
      join
      lag = setup_edge - trigger_edge;
      if (!abandoned && (error || data !== entry[31:0])) begin
        report_error($sformatf("pattern read lag %0d before an APB reset: %08h, PSLVERR %0b", lag, data, error));
      end
      apb_check(channel_address(1, OFFSET_OUT_SHIFT), {24'b0, SHIFT[3], SHIFT[2]}, 32'hFF, 1'b0, 1'b1);
      apb_check(pattern_address(1, int'(entry_index)), entry[31:0], 32'hFFFF_FFFF, 1'b0, 1'b1);
      apb_check(ADDR_ID, ID_VALUE);
      expect_state(capture_before, active_table, scene, $sformatf("cut read lag %0d before commit", lag));
      scene = (scene + 1) % scene_counts[active_table];
      expect_state(capture_commit, active_table, scene, $sformatf("cut read lag %0d at commit", lag));
      expect_state(capture_after, active_table, scene, $sformatf("cut read lag %0d after commit", lag));
    end
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] data;
    logic        error;
    logic [15:0] unmapped [14] = '{16'h0018, 16'h001C, 16'h00FC, 16'h0100, 16'h0FFC, 16'h1800, 16'h3FFC,
                                   16'h4014, 16'h47FC, 16'h5020, 16'h7400, 16'h8000, 16'hC000, 16'hFFFC};
    logic [11:0] position;
    int          trigger_edge;
    int          entry_number;
    record_t     record;

    reset_both();
    run_case("registers");

    reset_both();

    // Reset values
    apb_check(ADDR_ID, ID_VALUE);
    apb_check(ADDR_STATUS, 32'h0, 32'hFF);
    apb_check(ADDR_CONTROL, 32'h0, 32'h1);
    apb_check(ADDR_SWAP, 32'h0, 32'h1);
    apb_check(ADDR_SCENE_COUNT, 32'h0, 32'hF);
    apb_check(ADDR_DROPPED_TRIGGERS, 32'h0, 32'hFFFF);

    // Ignored and dropped triggers
    schedule_trigger(core_edge + 10);
    wait_cycles(30);
    apb_check(ADDR_DROPPED_TRIGGERS, 32'h0, 32'hFFFF);
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    apb_check(ADDR_CONTROL, 32'h1, 32'h1);
    schedule_trigger(core_edge + 10);
    schedule_trigger(core_edge + 200);
    schedule_trigger(core_edge + 202);
    wait_cycles(220);
    apb_check(ADDR_DROPPED_TRIGGERS, 32'h3, 32'hFFFF);
    apb_write(ADDR_DROPPED_TRIGGERS, 32'h0000_0000);
    apb_check(ADDR_DROPPED_TRIGGERS, 32'h0, 32'hFFFF);

    for (int p = 0; p < 4; p++) begin
      apb_check(channel_address(p, OFFSET_ANT_X0), 32'h0, 32'hFFF);
      apb_check(channel_address(p, OFFSET_ANT_X1), 32'h0, 32'hFFF);
      apb_check(channel_address(p, OFFSET_ANT_Y0), 32'h0, 32'hFFF);
      apb_check(channel_address(p, OFFSET_ANT_Y1), 32'h0, 32'hFFF);
      apb_check(channel_address(p, OFFSET_OUT_SHIFT), 32'h0, 32'hFF);
    end

    // Read-only registers
    apb_write(ADDR_ID, 32'h0);
    apb_check(ADDR_ID, ID_VALUE);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFE);
    apb_check(ADDR_STATUS, 32'h0, 32'hF7);

    // Address bits 1:0 ignored
    apb_check(ADDR_ID + 16'h3, ID_VALUE);
    apb_write(channel_address(0, OFFSET_ANT_X1) + 16'h2, 32'h0000_0ABC);
    apb_check(channel_address(0, OFFSET_ANT_X1), 32'hABC, 32'hFFF);

    // Channel registers
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 4; r++) begin
        position = 12'h5A5 ^ 12'(37 * p + 301 * r);
        apb_write(channel_address(p, 16'(4 * r)), {20'hFFFFF, position});
      end
      apb_write(channel_address(p, OFFSET_OUT_SHIFT), 32'hFFFF_FF00 | 32'(8'hC3 + p));
    end
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 4; r++) begin
        position = 12'h5A5 ^ 12'(37 * p + 301 * r);
        apb_check(channel_address(p, 16'(4 * r)), {20'b0, position}, 32'hFFF);
      end
      apb_check(channel_address(p, OFFSET_OUT_SHIFT), 32'(8'hC3 + p), 32'hFF);
      apb_write(channel_address(p, OFFSET_ANT_X0), 32'hFFF);
      apb_check(channel_address(p, OFFSET_ANT_X0), 32'hFFF, 32'hFFF);
      apb_write(channel_address(p, OFFSET_ANT_X0), 32'h0);
      apb_check(channel_address(p, OFFSET_ANT_X0), 32'h0, 32'hFFF);
    end
    apb_write(ADDR_SCENE_COUNT, 32'hA);
    apb_check(ADDR_SCENE_COUNT, 32'hA, 32'hF);
    apb_write(ADDR_SCENE_COUNT, 32'h5);
    apb_check(ADDR_SCENE_COUNT, 32'h5, 32'hF);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      apb_check(unmapped[i], 32'h0, 32'h0, 1'b1);
    end
    apb_check(channel_address(0, OFFSET_OUT_SHIFT), 32'hC3, 32'hFF);
    apb_check(ADDR_SCENE_COUNT, 32'h5, 32'hF);

    // Table staging and overwrite
    apb_write(table_address(7), 32'hFFFF_FFFF);
    apb_write(table_address(7) + 16'h4, 32'hFFFF_FFFF);
    apb_check(table_address(7), 32'hFFFF_FFFF);
    apb_check(table_address(7) + 16'h4, 32'hFFFF_FFFF);
    apb_write(table_address(7), 32'h1234_5678);
    apb_check(table_address(7), 32'hFFFF_FFFF);
    apb_write(table_address(7) + 16'h4, 32'h0000_0000);
    apb_check(table_address(7), 32'h1234_5678);
    apb_check(table_address(7) + 16'h4, 32'h0000_0000);
    apb_write(table_address(8), 32'h0BAD_F00D);
    apb_write(table_address(9) + 16'h4, 32'h8765_4321);
    apb_check(table_address(9), 32'h0BAD_F00D);
    apb_check(table_address(9) + 16'h4, 32'h8765_4321);
    apb_check(table_address(255) + 16'h4, 32'h0, 32'h0);

    // Pattern staging and overwrite
    for (int p = 0; p < 4; p++) begin
      apb_write(pattern_address(p, 200 + p), 32'hFFFF_FFFF);
      apb_write(pattern_address(p, 200 + p) + 16'h4, 32'h3);
      apb_check(pattern_address(p, 200 + p), 32'hFFFF_FFFF);
      apb_check(pattern_address(p, 200 + p) + 16'h4, 32'h3, 32'h3);
      apb_write(pattern_address(p, 200 + p), 32'(32'h0A0B_0C00 + p));
      apb_write(pattern_address(p, 200 + p) + 16'h4, 32'h0);
      apb_check(pattern_address(p, 200 + p), 32'(32'h0A0B_0C00 + p));
      apb_check(pattern_address(p, 200 + p) + 16'h4, 32'h0, 32'h3);
    end
    apb_check(pattern_address(3, 255) + 16'h4, 32'h0, 32'h0);

    // Walking address bits in every table
    for (int bit_index = 0; bit_index <= 8; bit_index++) begin
      entry_number = (bit_index == 8) ? 0 : (1 << bit_index);
      for (int p = 0; p < 4; p++) begin
        apb_write(pattern_address(p, entry_number), 32'h5A00_0000 | 32'(256 * p + entry_number));
        apb_write(pattern_address(p, entry_number) + 16'h4, 32'(bit_index % 4));
      end
      apb_write(table_address(entry_number), 32'h5A5A_0000 | 32'(entry_number));
      apb_write(table_address(entry_number) + 16'h4, 32'h0000_1000 | 32'(bit_index));
    end
    for (int bit_index = 0; bit_index <= 8; bit_index++) begin
      entry_number = (bit_index == 8) ? 0 : (1 << bit_index);
      for (int p = 0; p < 4; p++) begin
        apb_check(pattern_address(p, entry_number), 32'h5A00_0000 | 32'(256 * p + entry_number));
        apb_check(pattern_address(p, entry_number) + 16'h4, 32'(bit_index % 4), 32'h3);
      end
      apb_check(table_address(entry_number), 32'h5A5A_0000 | 32'(entry_number));
      apb_check(table_address(entry_number) + 16'h4, 32'h0000_1000 | 32'(bit_index));
    end

    // Refused writes during a swap
    record           = static_record(0, 0);
    record.delay     = 11'd2047;
    record.amplitude = 10'd0;
    write_record(1, 0, record);
    apb_write(ADDR_SCENE_COUNT, 32'h0);
    apb_write(ADDR_SWAP, 32'h0);
    apb_check(ADDR_SWAP, 32'h0, 32'h1);
    apb_write(ADDR_SWAP, 32'h1);
    apb_check(ADDR_SWAP, 32'h1, 32'h1);
    apb_write(table_address(0), 32'hDEAD_BEEF, 1'b1);
    apb_write(table_address(0) + 16'h4, 32'hDEAD_BEEF, 1'b1);
    apb_write(ADDR_SCENE_COUNT, 32'h3, 1'b1);
    apb_check(table_address(0), record[31:0]);
    apb_check(table_address(0) + 16'h4, record[63:32]);
    apb_check(ADDR_SCENE_COUNT, 32'h0, 32'hF);

    // Swap and sticky clamp bit
    trigger_edge = first_trigger_edge();
    schedule_trigger(trigger_edge);
    wait_edge(trigger_edge + SWITCH_CYCLES + 20);
    apb_check(ADDR_SWAP, 32'h0, 32'h1);
    apb_check(ADDR_STATUS, 32'h0F, 32'hFF);
    apb_check(ADDR_DROPPED_TRIGGERS, 32'h0, 32'hFFFF);
    apb_write(ADDR_STATUS, 32'h0);
    apb_check(ADDR_STATUS, 32'h0F, 32'hFF);
    apb_write(ADDR_STATUS, 32'h1);
    apb_check(ADDR_STATUS, 32'h0E, 32'hFF);

    // Shadow table 0
    apb_check(ADDR_SCENE_COUNT, 32'h0, 32'hF);
    apb_write(ADDR_SCENE_COUNT, 32'h2);
    apb_check(ADDR_SCENE_COUNT, 32'h2, 32'hF);
    apb_write(table_address(0), 32'h5555_5555);
    apb_write(table_address(0) + 16'h4, 32'h2AAA_AAAA);
    apb_check(table_address(0), 32'h5555_5555);
    apb_check(table_address(0) + 16'h4, 32'h2AAA_AAAA);
  endtask

  // ==========================================================================
  // Dropped-trigger count at saturation
  // ==========================================================================

  localparam int DROPPED_MAX = 65535;

  // One-cycle pulses with one low cycle between them, the fastest that the trigger allows
  task automatic trigger_burst(input int count);
    int first_edge = core_edge + 10;
    for (int i = 0; i < count; i++) begin
      schedule_trigger(first_edge + 2 * i);
    end
    wait_edge(first_edge + 2 * count + 10);
  endtask

  // After a core reset no table is valid and no swap is pending, so every trigger is dropped
  // and counted. The count takes about 131,000 cycles, so a run that has already failed skips it
  // to keep mutant runs short.
  task automatic test_dropped_saturation();
    if (error_count > 0) begin
      return;
    end

    reset_both();
    wait_core_side();
    apb_write(ADDR_CONTROL, 32'h1);
    apb_check(ADDR_DROPPED_TRIGGERS, 32'h0);

    // Up to the last step below the limit
    trigger_burst(DROPPED_MAX - 1);
    apb_check(ADDR_DROPPED_TRIGGERS, 32'(DROPPED_MAX - 1));
    apb_check(ADDR_STATUS, 32'h08, 32'hFF);

    // Limit reached and held
    trigger_burst(1);
    apb_check(ADDR_DROPPED_TRIGGERS, 32'(DROPPED_MAX));
    trigger_burst(3);
    apb_check(ADDR_DROPPED_TRIGGERS, 32'(DROPPED_MAX));

    // Clear from the limit
    apb_write(ADDR_DROPPED_TRIGGERS, 32'h0000_FFFF);
    apb_check(ADDR_DROPPED_TRIGGERS, 32'h0);
    trigger_burst(1);
    apb_check(ADDR_DROPPED_TRIGGERS, 32'h1);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    foreach (block_hash[g]) begin
      block_hash[g]      = SIGNATURE_SEED;
      valid_beats[g]     = 0;
      probe_reference[g] = '0;
      probe_latency[g]   = -1;
    end

    // Output trace for the model's dump
    void'($value$plusargs("dump_from=%d", dump_from));
    void'($value$plusargs("dump_to=%d", dump_to));

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("run %s, core_clk %0.3f ns, N = %0d", test_name, core_period, N);

    case (test_name)
      "workload": begin
        watchdog_limit = 200us;
        test_cases("workload");
      end
      "near_delays": begin
        watchdog_limit = 300us;
        test_cases("near_delays", "prefetch_wrap", "prefetch_late");
      end
      "scene_count": begin
        watchdog_limit = 300us;
        test_cases("scene_count_swap");
        test_trigger_from_reset();
        test_cases("long_triggers");
      end
      "amplitude": begin
        watchdog_limit = 300us;
        test_cases("amplitude_gain", "saturation");
        test_output_shift();
      end
      "delay_limits": begin
        watchdog_limit = 200us;
        test_cases("max_delay");
      end
      "input_gaps": begin
        watchdog_limit = 200us;
        test_cases("input_gaps");
      end
      "core_reset": begin
        watchdog_limit = 300us;
        test_core_reset();
      end
      "reset_pulses": begin
        watchdog_limit = 200us;
        test_reset_pulses();
      end
      "apb_reset": begin
        watchdog_limit = 200us;
        test_apb_reset();
      end
      "test_mode": begin
        watchdog_limit = 100us;
        test_test_mode();
      end
      "collisions": begin
        watchdog_limit = 500us;
        test_collisions();
      end
      "registers": begin
        watchdog_limit = 300us;
        test_registers();
        test_dropped_saturation();
      end
      default: begin
        report_error($sformatf("unknown test %s", test_name));
      end
    endcase

    end_run();
  end

endmodule
