module cancale_tex_tb;

  localparam int MAX_REGS = 16384;
  localparam int MAX_SPANS = 16384;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_GROUPS = 8192;
  localparam int MAX_SEGMENTS = 1024;
  localparam int STALL_LIMIT = 20000;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.217;
  localparam real RESET_MIN_NS = 40.0;

  // inputs change this long after the edge that they answer, so no edge sees them move
  localparam real APB_SKEW_NS = 0.5;
  localparam real CLK_SKEW_NS = 0.05;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;

  // ports
  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         test_mode;
  logic         scan_en;
  logic [18:0]  scan_in;
  logic [18:0]  scan_out;
  logic         span_valid;
  logic         span_ready;
  logic [95:0]  span_data;
  logic         l1_req_valid;
  logic         l1_req_ready;
  logic [47:0]  l1_req_data;
  logic         l1_ret_valid;
  logic [511:0] l1_ret_data;
  logic         l1_ret_credit;
  logic         tex_valid;
  logic         tex_ready;
  logic [479:0] tex_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  int cycle = 0;

  cancale_tex dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .span_valid    (span_valid),
    .span_ready    (span_ready),
    .span_data     (span_data),
    .l1_req_valid  (l1_req_valid),
    .l1_req_ready  (l1_req_ready),
    .l1_req_data   (l1_req_data),
    .l1_ret_valid  (l1_ret_valid),
    .l1_ret_data   (l1_ret_data),
    .l1_ret_credit (l1_ret_credit),
    .tex_valid     (tex_valid),
    .tex_ready     (tex_ready),
    .tex_data      (tex_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  cancale_l1_model u_l1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .req_valid  (l1_req_valid),
    .req_ready  (l1_req_ready),
    .req_data   (l1_req_data),
    .ret_valid  (l1_ret_valid),
    .ret_data   (l1_ret_data),
    .ret_credit (l1_ret_credit)
  );

  // single tile, driven at its own ports in test=tile_kind3
  // Its clock runs in that test alone, so the other runs do not pay for it.
  // It shares rst_n, which that test releases just after a clk edge.
  bit           single_enable = 0;
  logic         single_clk;
  logic [1:0]   single_scan_out;
  logic         single_disp_valid;
  logic [169:0] single_disp_data;
  logic         single_disp_credit;
  logic         single_req_valid;
  logic [44:0]  single_req_data;
  logic         single_req_credit;
  logic         single_ret_valid;
  logic [511:0] single_ret_data;
  logic         single_ret_free;
  logic         single_pix_valid;
  logic         single_pix_last;
  logic [59:0]  single_pix_data;
  logic         single_pix_credit;

  assign single_clk = clk & single_enable;

  cancale_tile u_single_tile (
    .clk         (single_clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (single_scan_out),
    .disp_valid  (single_disp_valid),
    .disp_data   (single_disp_data),
    .disp_credit (single_disp_credit),
    .req_valid   (single_req_valid),
    .req_data    (single_req_data),
    .req_credit  (single_req_credit),
    .ret_valid   (single_ret_valid),
    .ret_data    (single_ret_data),
    .ret_free    (single_ret_free),
    .pix_valid   (single_pix_valid),
    .pix_last    (single_pix_last),
    .pix_data    (single_pix_data),
    .pix_credit  (single_pix_credit)
  );

  // run settings
  string test_name = "";
  string case_dir = "";
  int    seed = 1;
  int    tex_ready_mode = 0;
  int    tex_ready_percent = 100;
  int    span_gap_percent = 0;
  bit    random_start = 0;
  bit    readback_writes = 0;
  bit    readback_after_apb_reset = 0;
  bit    apb_first_access = 0;
  bit    throughput_figures = 0;
  bit    throughput_check = 0;
  bit    latency_figures = 0;
  bit    ctrl_reset_test = 0;
  int    max_cycles = 200000;

  // reset sweep over the commit transfer, run outside CI
  bit    sweep = 0;
  bit    sweep_measure = 0;
  bit    sweep_on_pclk = 0;
  int    sweep_offset = 0;

  logic [63:0] random_state = 64'h0123_4567_89ab_cdef;
  int          error_count = 0;
  bit          finished = 0;
  bit          checking = 0;
  int          last_progress = 0;

  // case
  int           line_count = 0;
  int           reg_count = 0;
  int           span_count = 0;
  int           beat_count = 0;
  int           request_count = 0;
  int           group_count = 0;
  int           segment_count = 0;
  logic [31:0]  counts [0:6];
  logic [63:0]  segments [0:MAX_SEGMENTS-1];
  logic [31:0]  groups [0:MAX_GROUPS-1];
  logic [63:0]  regs [0:MAX_REGS-1];
  logic [127:0] spans [0:MAX_SPANS-1];
  logic [479:0] beats [0:MAX_BEATS-1];
  logic [479:0] beats_alt [0:MAX_BEATS-1];
  logic [31:0]  first_need [0:8*MAX_GROUPS-1];

  // per segment
  int segment_first_beat [0:MAX_SEGMENTS];
  int segment_first_reg [0:MAX_SEGMENTS];
  int segment_first_span [0:MAX_SEGMENTS];
  int segment_tile_start [0:MAX_SEGMENTS-1][0:7];
  bit segment_main_match [0:MAX_SEGMENTS-1];
  bit segment_alt_match [0:MAX_SEGMENTS-1];
  int beat_segment [0:MAX_BEATS-1];
  int group_tile_first [0:MAX_GROUPS-1][0:7];
  int planned_groups = 0;

  // beat checker
  int          beat_index = 0;
  bit          beat_held = 0;
  logic [479:0] beat_held_data = '0;
  int          present_cycle [0:MAX_BEATS-1];
  int          take_cycle [0:MAX_BEATS-1];

  // register model
  logic [31:0] shadow_model [0:1023];
  int          defaults_expected = 2;
  real         defaults_settle_until = 0.0;
  bit          commit_polling = 0;
  real         apb_edge_time = -1.0;
  int          apb_release_edge = -100;
  real         commit_duration_ns = 60.0;
  bit          commit_measured = 0;
  int          cut_commit_total = 0;
  int          cut_commit_number = 0;
  bit          cut_polling_done = 0;
  bit          cut_reset_done = 0;
  real         cut_offset = 0.0;
  int          cut_segment = 0;
  int          core_reset_number = 0;
  int          reset_pulses [0:1] = '{0, 0};
  real         apb_setup_time = 0.0;

  // reset sweep
  int          sweep_cut_number = 0;
  int          sweep_segment = 0;
  bit          sweep_core = 0;
  bit          sweep_apb = 0;
  bit          sweep_asserted = 0;
  bit          sweep_released = 0;
  bit          sweep_window_read = 0;
  real         sweep_toggle_time = 0.0;
  real         sweep_assert_time = 0.0;
  bit          written_ahead [0:MAX_SEGMENTS-1];
  bit          span_offer_now = 0;
  bit          spans_offered = 0;

  // $finish takes effect at the end of the time step, so the caller stops here
  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      if (error_count > 0 || u_l1.error_count > 0) begin
        $display("BENCH FAIL (%0d errors)", error_count + u_l1.error_count);
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    end
    #1;
  endtask

  task automatic fail(input string message);
    if (finished) return;
    error_count++;
    if (error_count <= 20) $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count == 20) finish_run();
  endtask

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // every other reset of each pin is at the minimum length
  function automatic real reset_length_ns(input bit core);
    reset_pulses[core]++;
    if (sweep) return RESET_MIN_NS;
    if (reset_pulses[core] % 2 == 1) return RESET_MIN_NS;
    return RESET_MIN_NS + real'(random_range(1, 4000)) / 10.0;
  endfunction

  // clocks
  real period_ns = 0.938;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.938;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts at a phase that no multiple of the core period hits
  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  int pclk_edges = 0;
  int core_release_edge = 0;

  always @(posedge pclk) pclk_edges++;

  // stay clear of pclk edges when a reset asserts, so no APB edge sees it change
  task automatic avoid_pclk_edge();
    real phase;
    phase = $realtime - PCLK_PHASE_NS;
    phase = phase - PCLK_PERIOD_NS * $floor(phase / PCLK_PERIOD_NS);
    if (phase < 1.0) #(1.2 - phase);
    else if (phase > PCLK_PERIOD_NS - 1.0) #(PCLK_PERIOD_NS + 1.2 - phase);
  endtask

  task automatic avoid_clk_edge();
    real phase;
    phase = $realtime - (period_ns / 2.0) * $floor($realtime / (period_ns / 2.0));
    if (phase < 0.1 || phase > period_ns / 2.0 - 0.1) #0.2;
  endtask

  // register map
  function automatic bit register_listed(input logic [11:0] address);
    if (address[1:0] != 2'd0) return 0;
    if (address == CTRL || address == STATUS) return 1;
    if (address >= 12'h100 && address < 12'h180 && address[4:0] <= 5'h14) return 1;
    if (address >= 12'h200 && address <= 12'h220) return 1;
    if (address == 12'h240 || address == 12'h244 || address == 12'h248) return 1;
    if (address == 12'h250 || address == 12'h254 || address == 12'h258) return 1;
    return 0;
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    if (!register_listed(address) || address == CTRL || address == STATUS) return 32'h0;
    if (address < 12'h180) begin
      case (address[4:0])
        5'h00: return 32'h0000_0013;
        5'h04: return 32'hffff_ffff;
        5'h08: return 32'h0000_03ff;
        5'h0c: return 32'hffff_ffff;
        5'h10: return 32'h0000_03ff;
        default: return 32'h0000_ffff;
      endcase
    end
    if (address <= 12'h220) return 32'h0000_ffff;
    if (address <= 12'h248) return 32'h0000_03ff;
    return 32'h0000_0fff;
  endfunction

  task automatic reset_shadow_model();
    for (int i = 0; i < 1024; i++) shadow_model[i] = 32'h0;
    shadow_model[12'h200 >> 2] = 32'h1000;
    shadow_model[12'h210 >> 2] = 32'h1000;
    shadow_model[12'h220 >> 2] = 32'h1000;
  endtask

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error_response,
                            output bit completed, output int wait_cycles);
    int setup_edge;
    completed = 0;
    wait_cycles = 0;
    read_data = '0;
    error_response = 0;
    if ($realtime != apb_edge_time) begin
      @(posedge pclk);
      #(APB_SKEW_NS);
    end
    if (presetn !== 1'b1) return;
    setup_edge = pclk_edges;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    apb_setup_time = $realtime;
    #(APB_SKEW_NS);
    if (presetn !== 1'b1) return;
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) return;
      if (apb_pready === 1'b1) break;
      wait_cycles++;
      if (wait_cycles > 20000) begin
        fail($sformatf("APB access to %h never completed", address));
        finish_run();
      end
    end
    read_data = apb_prdata;
    error_response = apb_pslverr;
    completed = 1;
    #(APB_SKEW_NS);
    if (presetn === 1'b1) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_edge_time = $realtime;
    end
    last_progress = cycle;
    // an access that starts while the APB side is still leaving reset waits
    // for its synchroniser, two pclk edges after presetn rises
    if (setup_edge - apb_release_edge <= 2) begin
      if (wait_cycles > 2) begin
        fail($sformatf("APB %s of %h took %0d wait cycles after the APB reset", write ? "write" : "read", address, wait_cycles));
      end
    end else if (wait_cycles > 0 && !(write && address == CTRL)) begin
      fail($sformatf("APB %s of %h took %0d wait cycles", write ? "write" : "read", address, wait_cycles));
    end
    if (error_response !== !register_listed(address)) begin
      fail($sformatf("APB %s of %h gave pslverr %b", write ? "write" : "read", address, error_response));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit completed);
    logic [31:0] unused_data;
    bit error_response;
    int wait_cycles;
    apb_access(1'b1, address, data, unused_data, error_response, completed, wait_cycles);
    if (completed && register_mask(address) != 0) begin
      shadow_model[address >> 2] = data & register_mask(address);
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit completed);
    bit error_response;
    int wait_cycles;
    apb_access(1'b0, address, 32'h0, data, error_response, completed, wait_cycles);
    if (completed && address != STATUS && data !== (shadow_model[address >> 2] & register_mask(address))) begin
      fail($sformatf("register %h reads %h, expected %h", address, data,
                     shadow_model[address >> 2] & register_mask(address)));
    end
  endtask

  // expected status bits are 0, 1, or 2 where either value is allowed
  task automatic read_status(input int busy_expected, output logic [31:0] value, output bit completed);
    apb_read(STATUS, value, completed);
    if (!completed) return;
    if (value[31:3] !== '0) fail($sformatf("STATUS reserved bits read %h", value));
    if (value[2] !== 1'b0) fail("STATUS.GROUP_ERROR is set");
    if (busy_expected < 2 && value[0] !== busy_expected[0]) begin
      fail($sformatf("STATUS.COMMIT_BUSY is %b, expected %0d", value[0], busy_expected));
    end
    // DEFAULTS may clear as soon as the core copies, before the acknowledge clears COMMIT_BUSY
    if (defaults_expected < 2 && $realtime >= defaults_settle_until && !commit_polling &&
        value[1] !== defaults_expected[0]) begin
      fail($sformatf("STATUS.DEFAULTS is %b, expected %0d (STATUS %h)", value[1], defaults_expected, value));
    end
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    bit completed;
    for (int address = 12'h100; address < 12'h260; address += 4) begin
      if (register_mask(12'(address)) != 0) apb_read(12'(address), value, completed);
    end
  endtask

  // a read that must fail: unlisted addresses answer pslverr and read 0
  task automatic read_unlisted();
    logic [11:0] addresses [0:4];
    logic [31:0] value;
    bit completed;
    addresses = '{12'h008, 12'h118, 12'h180, 12'h25c, 12'hffc};
    for (int i = 0; i < 5; i++) apb_read(addresses[i], value, completed);
    apb_read(CTRL, value, completed);
  endtask

  // commit
  task automatic wait_commit_done(input bit cut_allowed);
    logic [31:0] value;
    bit completed;
    int polls;
    polls = 0;
    commit_polling = 1;
    forever begin
      read_status(cut_allowed ? 2 : (polls == 0 ? 1 : 2), value, completed);
      if (!completed) begin
        wait (presetn === 1'b1);
        continue;
      end
      if (value[0] === 1'b0) break;
      polls++;
      if (polls > 1000) begin
        fail("STATUS.COMMIT_BUSY never cleared");
        finish_run();
      end
    end
    commit_polling = 0;
  endtask

  task automatic commit();
    bit completed;
    real start;
    logic [31:0] value;
    read_status(0, value, completed);
    apb_write(CTRL, 32'h1, completed);
    start = $realtime;
    wait_commit_done(0);
    if (!commit_measured || $realtime - start > commit_duration_ns) commit_duration_ns = $realtime - start;
    commit_measured = 1;
    defaults_expected = 0;
    read_status(0, value, completed);
  endtask

  task automatic write_registers(input int segment);
    bit completed;
    logic [31:0] value;
    for (int i = segment_first_reg[segment]; i < segment_first_reg[segment + 1]; i++) begin
      apb_write(regs[i][43:32], regs[i][31:0], completed);
      if (readback_writes && register_mask(regs[i][43:32]) != 0) begin
        apb_read(regs[i][43:32], value, completed);
      end
    end
  endtask

  // resets
  task automatic check_forced_low(input string when);
    if (span_ready !== 1'b0 || l1_req_valid !== 1'b0 || l1_ret_credit !== 1'b0 || tex_valid !== 1'b0) begin
      fail($sformatf("%s: span_ready %b l1_req_valid %b l1_ret_credit %b tex_valid %b",
                     when, span_ready, l1_req_valid, l1_ret_credit, tex_valid));
    end
  endtask

  // the segment after a core reset resumes at its own first beat and requests
  task automatic assert_resets(input bit core, input bit apb, input int segment);
    if (apb) begin
      presetn = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      reset_shadow_model();
      if (!core && defaults_expected == 1) defaults_expected = 2;
    end
    if (core) begin
      if (!sweep) avoid_clk_edge();
      rst_n = 1'b0;
      beat_index = segment_first_beat[segment];
      for (int t = 0; t < 8; t++) u_l1.restart(t, segment_tile_start[segment][t]);
      core_reset_number++;
      defaults_expected = 1;
      defaults_settle_until = $realtime + RESET_MIN_NS;
      #0.01;
      check_forced_low("outputs not forced low as rst_n asserted");
    end
  endtask

  task automatic check_span_ready_after_release();
    fork
      begin
        repeat (2) begin
          @(posedge clk);
          if (span_ready !== 1'b0) fail("span_ready high within two cycles of the core reset release");
        end
      end
    join_none
  endtask

  // the status bits cross from the core, so DEFAULTS is judged once they have settled
  task automatic release_apb();
    presetn = 1'b1;
    apb_release_edge = pclk_edges;
    defaults_settle_until = $realtime + RESET_MIN_NS;
  endtask

  task automatic release_core();
    rst_n = 1'b1;
    core_release_edge = pclk_edges;
    check_span_ready_after_release();
  endtask

  task automatic after_apb_release();
    logic [31:0] value;
    bit completed;

    // a register write whose setup phase is the first pclk edge after presetn rises, read back and undone
    if (apb_first_access) begin
      apb_write(12'h174, 32'h0000_5a5a, completed);
      if (!completed) fail("register write in the first cycle after the APB reset did not complete");
      apb_read(12'h174, value, completed);
      apb_write(12'h174, 32'h0, completed);
    end
    read_status(0, value, completed);
    if (!completed) fail("STATUS read after the APB reset did not complete");
    if (readback_after_apb_reset) read_all_registers();
  endtask

  // a fork...join loses its sync once Verilator splits long functions, so only join_none is used
  task automatic release_core_after(input real length);
    fork
      begin
        real delay;
        delay = length;
        #(delay);
        release_core();
      end
    join_none
  endtask

  task automatic pulse_resets(input bit core, input bit apb, input int segment);
    real core_length;
    real apb_length;
    core_length = core ? reset_length_ns(1) : 0.0;
    apb_length = apb ? reset_length_ns(0) : 0.0;
    avoid_pclk_edge();
    $display("segment %0d: %s%s at beat %0d", segment, core ? $sformatf("core reset %0.1f ns ", core_length) : "",
             apb ? $sformatf("APB reset %0.1f ns ", apb_length) : "", beat_index);
    assert_resets(core, apb, segment);
    if (core) release_core_after(core_length);
    if (apb) begin
      #(apb_length);
      release_apb();
      after_apb_release();
    end
    wait (rst_n === 1'b1);
  endtask

  // a CTRL write issued while the core is in reset must wait for its release
  task automatic core_reset_around_commit(input int segment);
    logic [31:0] value;
    bit completed;
    real release_time;
    real write_done_time;
    real hold;
    avoid_pclk_edge();
    $display("segment %0d: core reset at beat %0d, held over the register writes and CTRL write", segment, beat_index);
    assert_resets(1, 0, segment);
    #(3.0 * PCLK_PERIOD_NS);
    read_status(0, value, completed);
    write_registers(segment);
    hold = RESET_MIN_NS + real'(random_range(0, 60));
    release_time = $realtime + hold;
    release_core_after(hold);
    apb_write(CTRL, 32'h1, completed);
    write_done_time = $realtime;
    if (write_done_time < release_time) fail("CTRL write completed while the core was in reset");

    // the release reaches pclk through a two-edge synchroniser and CTRL then waits three more cycles
    if (pclk_edges - core_release_edge < 6) begin
      fail($sformatf("CTRL write completed at pclk edge %0d after the core reset release, expected edge 6 or later",
                     pclk_edges - core_release_edge));
    end
    wait_commit_done(0);
    defaults_expected = 0;
    read_status(0, value, completed);
  endtask

  // core reset placed against the setup edge of a CTRL write
  // Negative offsets put the fall of rst_n in the pclk cycle before the setup
  // edge, positive ones between the setup edge and the access edge.
  real ctrl_reset_offsets [0:9] = '{-9.7, -7.3, -5.1, -2.6, -0.3, 0.3, 2.6, 5.1, 7.3, 9.7};
  real ctrl_reset_fall_target = 0.0;
  real ctrl_reset_fall_time = 0.0;
  real ctrl_reset_release_time = 0.0;
  int  ctrl_reset_segment = 0;
  bit  ctrl_reset_placed = 0;

  // a release on a pclk edge would cost the write one more edge
  function automatic bit release_clear_of_edges(input real at);
    real clk_phase;
    real pclk_phase;
    clk_phase = at - (period_ns / 2.0) * $floor(at / (period_ns / 2.0));
    pclk_phase = at - PCLK_PHASE_NS - PCLK_PERIOD_NS * $floor((at - PCLK_PHASE_NS) / PCLK_PERIOD_NS);
    return clk_phase > 0.1 && clk_phase < period_ns / 2.0 - 0.1 && pclk_phase > 1.0 && pclk_phase < PCLK_PERIOD_NS - 1.0;
  endfunction

  task automatic ctrl_write_across_reset(input logic [31:0] data, input real offset, input int segment);
    logic [31:0] unused_data;
    logic [31:0] value;
    bit error_response;
    bit completed;
    int wait_cycles;
    real fall_offset;
    real completion_time;

    @(posedge pclk);
    ctrl_reset_fall_target = $realtime + PCLK_PERIOD_NS + offset;
    ctrl_reset_segment = segment;
    ctrl_reset_placed = 0;
    fork
      begin
        real length;
        #(ctrl_reset_fall_target - $realtime);
        assert_resets(1, 0, ctrl_reset_segment);
        ctrl_reset_fall_time = $realtime;
        length = reset_length_ns(1);
        while (!release_clear_of_edges(ctrl_reset_fall_time + length)) length += 0.1;
        ctrl_reset_release_time = ctrl_reset_fall_time + length;
        ctrl_reset_placed = 1;
        release_core_after(length);
      end
    join_none

    // setup phase sampled by the next pclk edge
    #(APB_SKEW_NS);
    apb_edge_time = $realtime;
    apb_access(1'b1, CTRL, data, unused_data, error_response, completed, wait_cycles);
    completion_time = apb_setup_time + real'(wait_cycles + 1) * PCLK_PERIOD_NS;
    fall_offset = ctrl_reset_fall_time - apb_setup_time;
    if (!completed) fail("CTRL write across a core reset did not complete");
    if (!ctrl_reset_placed || (offset < 0.0) != (fall_offset < 0.0) || fall_offset < -PCLK_PERIOD_NS ||
        fall_offset > PCLK_PERIOD_NS) begin
      fail($sformatf("rst_n fell %0.2f ns from the setup edge of the CTRL write, asked for %0.2f ns", fall_offset, offset));
    end
    if (completion_time < ctrl_reset_release_time) begin
      fail($sformatf("CTRL write of %0d (rst_n fell %0.2f ns from setup) completed in reset, at pclk edge %0d after setup",
                     data, fall_offset, wait_cycles + 1));
      wait (rst_n === 1'b1);
    end else if (pclk_edges - core_release_edge != 7) begin
      fail($sformatf("CTRL write of %0d (rst_n fell %0.2f ns from setup) completed at pclk edge %0d after the release, not 7",
                     data, fall_offset, pclk_edges - core_release_edge));
    end
    $display("CTRL write of %0d: rst_n fell %0.2f ns from setup, rose %0.1f ns later, completed at pclk edge %0d after setup",
             data, fall_offset, ctrl_reset_release_time - ctrl_reset_fall_time, wait_cycles + 1);

    // the held commit is carried out, and a write of 0 does nothing
    if (data[0]) begin
      wait_commit_done(0);
      defaults_expected = 0;
    end
    read_status(0, value, completed);
  endtask

  // COMMIT = 1 and COMMIT = 0 at every offset, with the shadow at its defaults
  task automatic ctrl_reset_placements();
    for (int data = 1; data >= 0; data--) begin
      for (int p = 0; p < 10; p++) begin
        repeat (8) @(posedge pclk);
        ctrl_write_across_reset(32'(data), ctrl_reset_offsets[p], 0);
      end
    end
  endtask

  // the segment's own commit, with the reset at a random one of the offsets
  task automatic commit_across_core_reset(input int segment);
    real offset;
    if (!written_ahead[segment]) write_registers(segment);
    offset = ctrl_reset_offsets[random_range(0, 9)];
    $display("segment %0d: core reset %0.1f ns from the setup edge of its CTRL write, at beat %0d", segment, offset,
             beat_index);
    ctrl_write_across_reset(32'h1, offset, segment);
  endtask

  // APB reset within the commit transfer, its offset from the CTRL write swept over the handshake
  task automatic cut_commit(input int segment);
    bit completed;
    real step;
    real offset;
    logic [31:0] value;
    step = (commit_duration_ns + PCLK_PERIOD_NS) / real'(cut_commit_total > 0 ? cut_commit_total : 1);
    offset = step * (real'(cut_commit_number) + real'(random_range(0, 99)) / 100.0);
    cut_commit_number++;
    $display("segment %0d: APB reset %0.1f ns after the CTRL write, handshake about %0.1f ns", segment, offset,
             commit_duration_ns);
    apb_write(CTRL, 32'h1, completed);
    cut_polling_done = 0;
    cut_reset_done = 0;
    cut_offset = offset;
    cut_segment = segment;
    fork
      begin
        real length;
        length = reset_length_ns(0);
        #(cut_offset);
        avoid_pclk_edge();
        assert_resets(0, 1, cut_segment);
        #(length);
        release_apb();
        if (cut_polling_done) after_apb_release();
        cut_reset_done = 1;
      end
    join_none
    wait_commit_done(1);
    cut_polling_done = 1;
    wait (cut_reset_done);
    defaults_expected = 2;
    read_status(0, value, completed);
  endtask

  // reset sweep
  // A sweep run writes CTRL right after the spans of the segment before a
  // reset, while they are still in the tiles, and asserts the reset a set
  // number of clk or pclk edges after the pclk edge that takes the write.
  function automatic bit sweep_cut(input int segment);
    return sweep && (segments[segment][32] || (segments[segment][34] && segments[segment][35]));
  endfunction

  // the commit that the reset cuts is the segment's own, so its writes go first
  function automatic bit writes_ahead(input int segment);
    return segments[segment][34] && (segments[segment][35] || (segments[segment][32] && !segments[segment][33]));
  endfunction

  // a commit that a core reset meets in test=ctrl_reset is written ahead too, so the reset lands in mid-traffic
  function automatic bit commit_meets_reset(input int segment);
    return ctrl_reset_test && segments[segment][32] && !segments[segment][33] && segments[segment][34] &&
           !segments[segment][35];
  endfunction

  task automatic offer_segment_spans(input int segment);
    if (segment + 1 < segment_count && (sweep_cut(segment + 1) || commit_meets_reset(segment + 1)) &&
        writes_ahead(segment + 1)) begin
      write_registers(segment + 1);
      written_ahead[segment + 1] = 1;
    end
    offer_spans(segment);
  endtask

  function automatic int edges_between(input real from, input real to, input real first, input real period);
    return int'($floor((to - first) / period)) - int'($floor((from - first) / period));
  endfunction

  function automatic bit clear_of_edges(input real at);
    real clk_phase;
    real pclk_phase;
    clk_phase = at - (period_ns / 2.0) * $floor(at / (period_ns / 2.0));
    pclk_phase = at - PCLK_PHASE_NS - PCLK_PERIOD_NS * $floor((at - PCLK_PHASE_NS) / PCLK_PERIOD_NS);
    return clk_phase > 0.01 && clk_phase < period_ns / 2.0 - 0.01 && pclk_phase > 0.01 && pclk_phase < PCLK_PERIOD_NS - 0.01;
  endfunction

  task automatic sweep_reset();
    fork
      begin
        real toggle_time;
        real assert_time;
        real first_clk_edge;
        int tries;
        string reset_name;
        string clock_name;
        string offset_name;

        // the edge that completes the CTRL write flips the request toggle
        forever begin
          @(posedge pclk);
          if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b1 && apb_paddr == CTRL &&
              apb_pready === 1'b1) break;
        end
        toggle_time = $realtime;
        sweep_toggle_time = toggle_time;

        if (sweep_measure) begin
          wait (sweep_window_read);
          @(posedge pclk);
          assert_time = $realtime + 2.5;
        end else if (sweep_on_pclk) begin
          assert_time = toggle_time + real'(sweep_offset) * PCLK_PERIOD_NS + 2.5;
        end else begin
          first_clk_edge = period_ns / 2.0 + period_ns * ($floor((toggle_time - period_ns / 2.0) / period_ns) + 1.0);
          if (sweep_offset == 0) assert_time = (toggle_time + first_clk_edge) / 2.0;
          else assert_time = first_clk_edge + real'(sweep_offset - 1) * period_ns + period_ns / 4.0;
        end

        // neither edge of the reset may fall on a clock edge
        tries = 0;
        while ((!clear_of_edges(assert_time) || !clear_of_edges(assert_time + RESET_MIN_NS)) && tries < 40) begin
          assert_time += 0.01;
          tries++;
        end
        #(assert_time - $realtime);

        reset_name = "apb";
        if (sweep_core) reset_name = sweep_apb ? "both" : "core";
        clock_name = "clk";
        if (sweep_on_pclk) clock_name = "pclk";
        offset_name = "after";
        if (!sweep_measure) offset_name = $sformatf("%0d", sweep_offset);
        $display("SWEEP cut %0d segment %0d reset %s clock %s offset %s: %0d clk edges, %0d pclk edges after the toggle, %s",
                 sweep_cut_number, sweep_segment, reset_name, clock_name, offset_name,
                 edges_between(toggle_time, $realtime, period_ns / 2.0, period_ns),
                 edges_between(toggle_time, $realtime, PCLK_PHASE_NS, PCLK_PERIOD_NS),
                 $sformatf("%0d beats and %0d line requests outstanding", segment_first_beat[sweep_segment] - beat_index,
                           u_l1.queue_count));
        sweep_asserted = 1;
        sweep_assert_time = $realtime;
        assert_resets(sweep_core, sweep_apb, sweep_segment);
        #(assert_time + RESET_MIN_NS - $realtime);
        if (sweep_apb) release_apb();
        if (sweep_core) release_core();
        sweep_released = 1;
      end
    join_none
  endtask

  task automatic cut_by_reset(input int segment, input bit core, input bit apb);
    logic [31:0] value;
    logic [11:0] pattern_address;
    logic [31:0] pattern_saved;
    logic [11:0] addresses [0:3];
    bit completed;
    bit with_commit;
    bit spans_now;
    bit cleared;
    real release_time;
    int first_setup_edge;
    int polls;
    string busy_name;
    with_commit = segments[segment][34];
    if (writes_ahead(segment) && !written_ahead[segment]) write_registers(segment);

    sweep_segment = segment;
    sweep_core = core;
    sweep_apb = apb;
    sweep_asserted = 0;
    sweep_released = 0;
    sweep_window_read = 0;
    sweep_reset();
    apb_write(CTRL, 32'h1, completed);

    // poll until the commit is done or the reset asserts
    polls = 0;
    cleared = 0;
    commit_polling = 1;
    while (!sweep_asserted) begin
      read_status(2, value, completed);
      if (completed && value[0] === 1'b0) begin
        if (sweep_measure) begin
          $display("SWEEP window %0d segment %0d: COMMIT_BUSY read 0 at %0d clk edges, %0d pclk edges after the toggle",
                   sweep_cut_number, segment, edges_between(sweep_toggle_time, apb_setup_time, period_ns / 2.0, period_ns),
                   edges_between(sweep_toggle_time, apb_setup_time, PCLK_PHASE_NS, PCLK_PERIOD_NS));
          sweep_window_read = 1;
        end
        cleared = !sweep_asserted || apb_setup_time < sweep_assert_time;
        break;
      end
      polls++;
      if (polls > 1000) begin
        fail("STATUS.COMMIT_BUSY never cleared");
        finish_run();
      end
    end
    commit_polling = 0;
    wait (sweep_released);
    release_time = $realtime;

    // a span from the release on, unless the segment waits for a commit
    spans_now = !with_commit || segments[segment][35];
    spans_offered = 0;
    if (spans_now) begin
      span_offer_now = 1;
      fork
        begin
          offer_spans(sweep_segment);
          spans_offered = 1;
        end
      join_none
    end

    // an APB access set up at the first or the second pclk edge after the release
    if ((sweep_offset + sweep_cut_number) % 2 == 0) apb_edge_time = $realtime;
    addresses = '{12'h174, 12'h220, 12'h258, 12'h10c};
    pattern_address = addresses[sweep_cut_number % 4];
    pattern_saved = shadow_model[pattern_address >> 2];
    if (core && !apb && with_commit) apb_write(CTRL, 32'h1, completed);
    else if (core && !apb) read_status(0, value, completed);
    else apb_write(pattern_address, 32'h5a5a_a5a5 ^ 32'(sweep_cut_number), completed);
    first_setup_edge = edges_between(release_time, apb_setup_time, PCLK_PHASE_NS, PCLK_PERIOD_NS);
    if (!completed) fail("the APB access in the first cycle after the reset did not complete");

    if (core && !apb && with_commit) begin
      if (pclk_edges - core_release_edge < 6) begin
        fail($sformatf("CTRL write completed at pclk edge %0d after the core reset release, expected edge 6 or later",
                       pclk_edges - core_release_edge));
      end
      wait_commit_done(0);
      defaults_expected = 0;
    end else if (core && !apb) begin
      apb_write(pattern_address, 32'h5a5a_a5a5 ^ 32'(sweep_cut_number), completed);
      apb_read(pattern_address, value, completed);
      apb_write(pattern_address, pattern_saved, completed);
    end else begin
      apb_read(pattern_address, value, completed);
      apb_write(pattern_address, pattern_saved, completed);
    end
    read_status(0, value, completed);
    read_all_registers();
    busy_name = "not seen clear";
    if (cleared) busy_name = "seen clear";
    $display("SWEEP cut %0d done: COMMIT_BUSY %s when the reset asserted, first access set up at pclk edge %0d after the release",
             sweep_cut_number, busy_name, first_setup_edge);
    sweep_cut_number++;

    if (spans_now) wait (spans_offered);
    if (core && !with_commit) begin
      read_status(0, value, completed);
      write_registers(segment);
    end else if (core && apb) begin
      write_registers(segment);
      commit();
      offer_segment_spans(segment);
    end else if (core) begin
      offer_segment_spans(segment);
    end
  endtask

  // spans
  task automatic offer_spans(input int segment);
    bit at_edge;
    int gap;
    at_edge = 0;
    for (int i = segment_first_span[segment]; i < segment_first_span[segment + 1]; i++) begin
      gap = span_gap_percent > 0 && random_range(0, 99) < span_gap_percent ? random_range(1, 4) : 0;
      if (at_edge) begin
        #(CLK_SKEW_NS);
        if (gap > 0) begin
          span_valid = 1'b0;
          repeat (gap) @(posedge clk);
          #(CLK_SKEW_NS);
        end
      end else if (span_offer_now) begin
        span_offer_now = 0;
      end else begin
        repeat (gap + 1) @(posedge clk);
        #(CLK_SKEW_NS);
      end
      span_valid = 1'b1;
      span_data = spans[i][95:0];
      forever begin
        @(posedge clk);
        if (span_ready === 1'b1 && rst_n === 1'b1) break;
      end
      last_progress = cycle;
      at_edge = 1;
    end
    if (at_edge) begin
      #(CLK_SKEW_NS);
      span_valid = 1'b0;
    end
  endtask

  task automatic wait_for_beats(input int target);
    while (beat_index < target) @(posedge clk);
  endtask

  task automatic play_segment(input int segment);
    logic [63:0] flags;
    bit core;
    bit apb;
    bit with_commit;
    bit cut;
    logic [31:0] value;
    bit completed;
    flags = segments[segment];
    core = flags[32];
    apb = flags[33];
    with_commit = flags[34];
    cut = flags[34] && flags[35];

    if (flags[36]) begin
      wait_for_beats(segment_first_beat[segment]);
      while (u_l1.queue_count != 0) @(posedge clk);
      repeat (32) @(posedge clk);
    end

    // with flag 35 the APB reset is the one that cuts the commit
    if (cut) apb = 0;
    if (sweep_cut(segment)) begin
      cut_by_reset(segment, core, flags[33]);
      return;
    end
    if (core || apb) repeat (random_range(0, 24)) @(posedge clk);
    if (core && !apb && with_commit && !cut) begin
      if (ctrl_reset_test) commit_across_core_reset(segment);
      else core_reset_around_commit(segment);
      offer_spans(segment);
      return;
    end
    if (core || apb) pulse_resets(core, apb, segment);

    // shadow writes without a commit do not touch the core, so after a core reset the spans go first
    if (cut) begin
      write_registers(segment);
      cut_commit(segment);
      offer_spans(segment);
    end else if (with_commit) begin
      write_registers(segment);
      commit();
      offer_segment_spans(segment);
    end else if (core) begin
      offer_spans(segment);
      read_status(0, value, completed);
      write_registers(segment);
    end else begin
      write_registers(segment);
      offer_segment_spans(segment);
    end
  endtask

  // lines that a tile fetches for one span
  function automatic int span_lines(input logic [1:0] format, input logic [15:0] x, input int pairs);
    int first_pair;
    int last_pair;
    int first_byte;
    int last_byte;
    if (pairs == 0) return 0;
    first_pair = int'(x[15:1]);
    last_pair = first_pair + pairs - 1;
    if (format == 2'd1) begin
      first_byte = 16 * (first_pair / 3) + 4 * (first_pair % 3);
      last_byte = 16 * (last_pair / 3) + 4 * (last_pair % 3) + 7;
    end else begin
      first_byte = 4 * first_pair;
      last_byte = 4 * last_pair + 3;
    end
    return ((last_byte >> 6) - (first_byte >> 6) + 1) * (format == 2'd2 ? 2 : 1);
  endfunction

  // follow each span's active format to find where each segment's requests start in every tile
  task automatic plan_requests();
    logic [4:0] shadow_format [0:3];
    logic [4:0] active_format [0:3];
    int issued [0:7];
    int position;
    int pairs;
    for (int s = 0; s < 4; s++) begin
      shadow_format[s] = '0;
      active_format[s] = '0;
    end
    for (int t = 0; t < 8; t++) issued[t] = 0;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      for (int t = 0; t < 8; t++) group_tile_first[g][t] = -1;
    end
    position = 0;
    pairs = 0;
    planned_groups = 0;
    for (int segment = 0; segment < segment_count; segment++) begin
      logic [63:0] flags;
      flags = segments[segment];
      if (flags[33] && !(flags[34] && flags[35])) begin
        for (int s = 0; s < 4; s++) shadow_format[s] = '0;
      end
      if (flags[32]) begin
        for (int s = 0; s < 4; s++) active_format[s] = '0;
        if (position != 0) planned_groups++;
        position = 0;
      end
      for (int t = 0; t < 8; t++) segment_tile_start[segment][t] = issued[t];
      for (int i = segment_first_reg[segment]; i < segment_first_reg[segment + 1]; i++) begin
        logic [11:0] address;
        address = regs[i][43:32];
        if (address >= 12'h100 && address < 12'h180 && address[4:0] == 5'h00) begin
          shadow_format[address[6:5]] = regs[i][4:0];
        end
      end
      if (flags[34]) begin
        for (int s = 0; s < 4; s++) active_format[s] = shadow_format[s];
      end
      if (flags[34] && flags[35]) begin
        for (int s = 0; s < 4; s++) shadow_format[s] = '0;
      end
      for (int i = segment_first_span[segment]; i < segment_first_span[segment + 1]; i++) begin
        logic [95:0] span;
        logic [1:0] format;
        int taken;
        int lines;
        span = spans[i][95:0];
        if (position == 0) pairs = int'(span[47:33]);
        taken = int'(span[47:33]) < pairs ? int'(span[47:33]) : pairs;
        format = active_format[span[49:48]][1:0] == 2'd3 ? 2'd0 : active_format[span[49:48]][1:0];
        lines = span_lines(format, span[15:0], taken);
        for (int k = 0; k < lines; k++) u_l1.set_surface(position, issued[position] + k, span[49:48]);
        if (lines > 0 && planned_groups < MAX_GROUPS) group_tile_first[planned_groups][position] = issued[position];
        issued[position] += lines;
        if (span[50] || position == 7) planned_groups++;
        position = span[50] || position == 7 ? 0 : position + 1;
      end
    end
    for (int t = 0; t < 8; t++) begin
      if (issued[t] != u_l1.tile_request_count(t)) begin
        fail($sformatf("spans give tile %0d %0d line requests, requests.hex has %0d",
                       t, issued[t], u_l1.tile_request_count(t)));
      end
    end
  endtask

  // case files
  task automatic check_file(input string name);
    int handle;
    handle = $fopen({case_dir, "/", name}, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s/%s is missing", case_dir, name));
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    int reg_position;
    int span_position;
    string names [0:10];
    names = '{"counts.hex", "segments.hex", "groups.hex", "mem_addr.hex", "mem_data.hex", "regs.hex",
              "spans.hex", "beats.hex", "beats_alt.hex", "requests.hex", "first_need.hex"};
    for (int i = 0; i < 11; i++) check_file(names[i]);
    $readmemh({case_dir, "/counts.hex"}, counts);
    line_count = int'(counts[0]);
    reg_count = int'(counts[1]);
    span_count = int'(counts[2]);
    beat_count = int'(counts[3]);
    request_count = int'(counts[4]);
    group_count = int'(counts[5]);
    segment_count = int'(counts[6]);
    $display("case %s: %0d lines, %0d register writes, %0d spans, %0d beats, %0d requests, %0d groups, %0d segments",
             case_dir, line_count, reg_count, span_count, beat_count, request_count, group_count, segment_count);
    if (line_count > 32768 || reg_count > MAX_REGS || span_count > MAX_SPANS || beat_count > MAX_BEATS ||
        request_count > 65536 || group_count > MAX_GROUPS || segment_count > MAX_SEGMENTS || segment_count < 1) begin
      fail("case is larger than the testbench's arrays, or has no segment");
      finish_run();
    end
    $readmemh({case_dir, "/segments.hex"}, segments, 0, segment_count - 1);
    if (group_count > 0) begin
      $readmemh({case_dir, "/groups.hex"}, groups, 0, group_count - 1);
      $readmemh({case_dir, "/first_need.hex"}, first_need, 0, 8 * group_count - 1);
    end
    if (reg_count > 0) $readmemh({case_dir, "/regs.hex"}, regs, 0, reg_count - 1);
    if (span_count > 0) $readmemh({case_dir, "/spans.hex"}, spans, 0, span_count - 1);
    if (beat_count > 0) begin
      $readmemh({case_dir, "/beats.hex"}, beats, 0, beat_count - 1);
      $readmemh({case_dir, "/beats_alt.hex"}, beats_alt, 0, beat_count - 1);
    end
    u_l1.load(case_dir, line_count, request_count);

    // segment boundaries
    for (int s = 0; s < segment_count; s++) segment_first_beat[s] = int'(segments[s][31:0]);
    segment_first_beat[segment_count] = beat_count;
    for (int s = 0; s < segment_count; s++) begin
      if (segment_first_beat[s] > segment_first_beat[s + 1]) fail($sformatf("segment %0d starts after the next one", s));
      for (int b = segment_first_beat[s]; b < segment_first_beat[s + 1]; b++) beat_segment[b] = s;
      segment_main_match[s] = 1;
      segment_alt_match[s] = 1;
    end
    reg_position = 0;
    span_position = 0;
    for (int s = 0; s <= segment_count; s++) begin
      while (reg_position < reg_count && int'(regs[reg_position][63:48]) < s) reg_position++;
      while (span_position < span_count && int'(spans[span_position][127:112]) < s) span_position++;
      segment_first_reg[s] = reg_position;
      segment_first_span[s] = span_position;
    end
    if (segment_first_reg[segment_count] != reg_count || segment_first_span[segment_count] != span_count) begin
      fail("register writes or spans are not in segment order");
    end
    for (int b = 0; b < beat_count; b++) begin
      present_cycle[b] = -1;
      take_cycle[b] = -1;
    end
    for (int s = 0; s < segment_count; s++) written_ahead[s] = 0;
    for (int s = 0; s < segment_count; s++) begin
      if (segments[s][34] && segments[s][35]) cut_commit_total++;
    end
    plan_requests();
  endtask

  // per-run settings
  task automatic configure();
    string case_name;
    int ready_percent;
    int return_delay;
    ready_percent = 100;
    return_delay = 1;
    case (test_name)
      "workload": begin
        case_name = "workload";
        throughput_figures = 1;
      end
      "latency": begin
        case_name = "latency";
        latency_figures = 1;
      end
      "backpressure": begin
        case_name = "mixed";
        tex_ready_mode = 1;
        tex_ready_percent = 50;
        ready_percent = 60;
        span_gap_percent = 20;
      end
      "toggle": begin
        case_name = "mixed";
        tex_ready_mode = 2;
      end
      "groups": case_name = "groups";
      "commit": begin
        case_name = "commit";
        readback_writes = 1;
      end
      "l1slow": begin
        case_name = "workload";
        return_delay = 4;
        throughput_check = 1;
      end
      "reset_core": begin
        case_name = "reset_core";
        tex_ready_mode = 1;
        tex_ready_percent = 85;
      end
      "ctrl_reset": begin
        case_name = "reset_core";
        tex_ready_mode = 1;
        tex_ready_percent = 85;
        ctrl_reset_test = 1;
      end
      "reset_apb": begin
        case_name = "reset_apb";
        readback_after_apb_reset = 1;
      end
      "reset_both": begin
        case_name = "reset_both";
        tex_ready_mode = 1;
        tex_ready_percent = 85;
        readback_after_apb_reset = 1;
      end
      "sweep_core", "sweep_apb", "sweep_both": begin
        case_name = {"reset_", test_name.substr(6, test_name.len() - 1)};
        tex_ready_mode = 1;
        tex_ready_percent = 85;
        readback_after_apb_reset = 1;
        apb_first_access = 1;
        sweep = 1;
      end
      "random": begin
        case_name = "random";
        tex_ready_mode = 1;
        tex_ready_percent = 70;
        ready_percent = 80;
        return_delay = 1 + seed % 4;
        span_gap_percent = 10;
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase
    if (sweep) begin
      string clock_name;
      sweep_measure = !$value$plusargs("sweep_offset=%d", sweep_offset);
      if (!$value$plusargs("sweep_clock=%s", clock_name)) clock_name = "clk";
      if ((clock_name != "clk" && clock_name != "pclk") || sweep_offset < 0) begin
        fail($sformatf("sweep clock '%s' or offset %0d is not known", clock_name, sweep_offset));
        finish_run();
      end
      sweep_on_pclk = clock_name == "pclk";
    end
    void'($value$plusargs("case=%s", case_name));
    if (!$value$plusargs("case_root=%s", case_dir)) case_dir = "tests/cases";
    case_dir = {case_dir, "/", case_name};
    u_l1.configure(ready_percent, return_delay, seed);
    $display("test %s, seed %0d, case %s, L1 return %0d cycles after its credit", test_name, seed, case_dir, return_delay);
  endtask

  // filter port
  always @(posedge clk) begin
    case (tex_ready_mode)
      1: tex_ready <= #(CLK_SKEW_NS) random_range(0, 99) < tex_ready_percent;
      2: tex_ready <= #(CLK_SKEW_NS) ~tex_ready;
      default: tex_ready <= #(CLK_SKEW_NS) 1'b1;
    endcase
  end

  function automatic string describe_beat(input logic [479:0] seen, input logic [479:0] expected);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int t = 0; t < 8; t++) begin
      for (int p = 0; p < 2; p++) begin
        logic [29:0] got;
        logic [29:0] want;
        got = seen[60 * t + 30 * p +: 30];
        want = expected[60 * t + 30 * p +: 30];
        if (got !== want && shown < 3) begin
          text = {text, $sformatf(" pixel %0d RGB %0d,%0d,%0d expected %0d,%0d,%0d;", 2 * t + p,
                                  got[29:20], got[19:10], got[9:0], want[29:20], want[19:10], want[9:0])};
          shown++;
        end
      end
    end
    return text;
  endfunction

  task automatic compare_beat(input int index);
    int segment;
    bit main_ok;
    bit alt_ok;
    segment = beat_segment[index];
    main_ok = tex_data === beats[index];
    alt_ok = tex_data === beats_alt[index];
    if (segments[segment][35]) begin
      if (!main_ok) segment_main_match[segment] = 0;
      if (!alt_ok) segment_alt_match[segment] = 0;
      if (!segment_main_match[segment] && !segment_alt_match[segment]) begin
        fail($sformatf("beat %0d (segment %0d) matches neither beats.hex nor beats_alt.hex all through its segment:%s",
                       index, segment, describe_beat(tex_data, main_ok ? beats_alt[index] : beats[index])));
        segment_main_match[segment] = 1;
      end
    end else if (!main_ok) begin
      fail($sformatf("beat %0d (segment %0d):%s", index, segment, describe_beat(tex_data, beats[index])));
    end
  endtask

  // beat checker
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_held = 0;
    end else if (checking) begin
      if (beat_held && (tex_valid !== 1'b1 || tex_data !== beat_held_data)) begin
        fail($sformatf("beat %0d changed or withdrawn before it was taken", beat_index));
      end
      if (tex_valid === 1'b1) begin
        if (beat_index >= beat_count) begin
          fail("tex_valid high after the case's last beat");
        end else begin
          if (present_cycle[beat_index] < 0) present_cycle[beat_index] = cycle;
          if (tex_ready === 1'b1) begin
            compare_beat(beat_index);
            take_cycle[beat_index] = cycle;
            beat_index++;
            last_progress = cycle;
          end
        end
      end
      beat_held = tex_valid === 1'b1 && tex_ready !== 1'b1;
      beat_held_data = tex_data;
    end
  end

  // port checks in every cycle
  always @(posedge clk) begin
    if (checking) begin
      if (rst_n !== 1'b1) check_forced_low("output high during a core reset");
      else if ($isunknown({span_ready, l1_req_valid, l1_ret_credit, tex_valid})) begin
        fail("control output unknown after reset");
      end
      if (u_l1.last_activity > last_progress) last_progress = u_l1.last_activity;
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles at beat %0d of %0d", STALL_LIMIT, beat_index, beat_count));
        finish_run();
      end
      if (cycle > max_cycles) begin
        fail($sformatf("run exceeded %0d cycles", max_cycles));
        finish_run();
      end
      if (u_l1.error_count > 20) finish_run();
    end
  end

  always @(posedge pclk) begin
    if (checking && presetn === 1'b1 && $isunknown({apb_pready, apb_pslverr})) begin
      fail("APB control output unknown after reset");
    end
  end

  // figures
  task automatic report_figures();
    real lowest [1:3];
    string names [1:3];
    int latency_worst;
    int wait_worst;
    int first_line_wait_worst;
    bit measured;
    names[1] = "pixels_per_clock_packed8";
    names[2] = "pixels_per_clock_packed10";
    names[3] = "pixels_per_clock_planar10";
    for (int f = 1; f <= 3; f++) lowest[f] = -1.0;
    for (int s = 0; s < segment_count; s++) begin
      int figure;
      int first;
      int last;
      figure = int'(segments[s][39:37]);
      first = segment_first_beat[s];
      last = segment_first_beat[s + 1] - 1;
      if (figure >= 1 && figure <= 3 && last > first && take_cycle[first] >= 0 && take_cycle[last] > take_cycle[first]) begin
        real rate;
        rate = 16.0 * real'(last - first) / real'(take_cycle[last] - take_cycle[first]);
        $display("segment %0d: %0d beats, %0.2f pixels per clock", s, last - first + 1, rate);
        if (lowest[figure] < 0.0 || rate < lowest[figure]) lowest[figure] = rate;
      end
    end
    for (int f = 1; f <= 3; f++) begin
      if (lowest[f] < 0.0) continue;
      if (throughput_figures) $display("FIGURE %s %0.2f", names[f], lowest[f]);
      if (throughput_check) begin
        $display("FIGURE %s_l1slow %0.2f", names[f], lowest[f]);
        if (lowest[f] < 15.0) fail($sformatf("%s is %0.2f with the slow L1, below 15", names[f], lowest[f]));
      end
    end
    if (throughput_figures || throughput_check) begin
      for (int f = 1; f <= 3; f++) begin
        if (lowest[f] < 0.0) fail($sformatf("the case has no segment that measures %s", names[f]));
      end
    end

    latency_worst = -1;
    wait_worst = -1;
    first_line_wait_worst = -1;
    measured = 0;
    if (latency_figures && planned_groups != group_count) begin
      fail($sformatf("spans close %0d groups, groups.hex has %0d", planned_groups, group_count));
    end
    for (int g = 0; g < group_count; g++) begin
      int first;
      int next;
      int earliest;
      int latest;
      int first_line;
      first = int'(groups[g]);
      next = g + 1 < group_count ? int'(groups[g + 1]) : beat_count;
      if (first >= next || first >= beat_count) continue;
      if (segments[beat_segment[first]][39:37] != 3'd4) continue;
      earliest = -1;
      latest = -1;
      first_line = -1;
      for (int t = 0; t < 8; t++) begin
        int count;
        int returned;
        count = int'(first_need[8 * g + t]);
        if (count == 0) continue;
        if (group_tile_first[g][t] >= 0) begin
          returned = u_l1.returned_at(t, group_tile_first[g][t] + 1);
          if (returned >= 0 && (first_line < 0 || returned < first_line)) first_line = returned;
        end
        returned = u_l1.returned_at(t, count);
        if (returned < 0) begin
          fail($sformatf("group %0d: tile %0d request %0d never returned", g, t, count));
          continue;
        end
        if (earliest < 0 || returned < earliest) earliest = returned;
        if (returned > latest) latest = returned;
      end
      if (latest < 0 || present_cycle[first] < 0) begin
        fail($sformatf("group %0d: latency cannot be measured", g));
        continue;
      end
      if (first_line < 0 || first_line > earliest) first_line = earliest;
      $display("group %0d: first beat %0d cycles after its last needed line, group-start wait %0d, %0d from its first line",
               g, present_cycle[first] - latest, latest - earliest, latest - first_line);
      if (present_cycle[first] - latest > latency_worst) latency_worst = present_cycle[first] - latest;
      if (latest - earliest > wait_worst) wait_worst = latest - earliest;
      if (latest - first_line > first_line_wait_worst) first_line_wait_worst = latest - first_line;
      measured = 1;
    end
    if (latency_figures) begin
      if (!measured) begin
        fail("the case has no group that measures latency");
      end else begin
        $display("FIGURE return_latency_cycles %0d", latency_worst);
        $display("FIGURE group_start_wait_cycles %0d", wait_worst);
        $display("FIGURE group_first_line_wait_cycles %0d", first_line_wait_worst);
      end
    end
    $display("FIGURE cycles %0d", cycle);
  endtask

  // single tile: line responder and pixel sink
  localparam int SINGLE_PAIRS = 8;
  localparam int SINGLE_WAIT_LIMIT = 2000;

  logic [511:0] single_line = '0;
  logic [41:0]  single_line_address = '0;
  int           single_requests_waiting = 0;
  int           single_request_total = 0;
  int           single_return_credits = 2;
  int           single_disp_credits = 4;
  int           single_disp_credit_total = 0;
  int           single_pair_total = 0;
  logic [59:0]  single_pairs [0:4*SINGLE_PAIRS-1];
  logic         single_lasts [0:4*SINGLE_PAIRS-1];

  always @(posedge single_clk) begin
    if (rst_n !== 1'b1) begin
      single_requests_waiting = 0;
      single_return_credits = 2;
      single_disp_credits = 4;
      single_req_credit <= #(CLK_SKEW_NS) 1'b0;
      single_ret_valid <= #(CLK_SKEW_NS) 1'b0;
      single_pix_credit <= #(CLK_SKEW_NS) 1'b0;
    end else begin
      if ($isunknown({single_disp_credit, single_req_valid, single_ret_free, single_pix_valid})) begin
        fail("single tile: control output unknown after reset");
      end
      if (single_disp_credit === 1'b1) begin
        single_disp_credits++;
        single_disp_credit_total++;
      end
      if (single_ret_free === 1'b1) single_return_credits++;
      if (single_disp_credits > 4) fail("single tile: more dispatch credits returned than entries sent");
      if (single_return_credits > 2) fail("single tile: more staging entries freed than lines returned");

      if (single_req_valid === 1'b1) begin
        if (single_requests_waiting == 2) fail("single tile: line request without a request credit");
        if (single_req_data !== {2'd0, 1'b0, single_line_address}) begin
          fail($sformatf("single tile: request %h, expected surface 0 plane 0 line %h", single_req_data,
                         single_line_address));
        end
        single_requests_waiting++;
        single_request_total++;
      end

      // one line per cycle in request order, each against a staging credit
      if (single_requests_waiting > 0 && single_return_credits > 0) begin
        single_requests_waiting--;
        single_return_credits--;
        single_ret_valid <= #(CLK_SKEW_NS) 1'b1;
        single_ret_data <= #(CLK_SKEW_NS) single_line;
        single_req_credit <= #(CLK_SKEW_NS) 1'b1;
      end else begin
        single_ret_valid <= #(CLK_SKEW_NS) 1'b0;
        single_req_credit <= #(CLK_SKEW_NS) 1'b0;
      end

      // every pair frees its receive buffer entry in the next cycle
      if (single_pix_valid === 1'b1) begin
        if (single_pair_total < 4 * SINGLE_PAIRS) begin
          single_pairs[single_pair_total] = single_pix_data;
          single_lasts[single_pair_total] = single_pix_last;
        end
        single_pair_total++;
      end
      single_pix_credit <= #(CLK_SKEW_NS) single_pix_valid === 1'b1;
    end
  end

  // dispatch entries go out just after an edge at which the sender holds a credit
  task automatic single_send(input logic [169:0] entry);
    int waited;
    waited = 0;
    forever begin
      @(posedge single_clk);
      #(CLK_SKEW_NS);
      if (single_disp_credits > 0) break;
      waited++;
      if (waited > SINGLE_WAIT_LIMIT) begin
        fail("single tile: no dispatch credit returned");
        finish_run();
      end
    end
    single_disp_credits--;
    single_disp_valid = 1'b1;
    single_disp_data = entry;
    @(posedge single_clk);
    #(CLK_SKEW_NS);
    single_disp_valid = 1'b0;
    single_disp_data = '0;
  endtask

  task automatic single_wait_pairs(input int count);
    int waited;
    waited = 0;
    while (single_pair_total < count) begin
      @(posedge single_clk);
      waited++;
      if (waited > SINGLE_WAIT_LIMIT) begin
        fail($sformatf("single tile: %0d of %0d pairs after %0d cycles", single_pair_total, count, waited));
        finish_run();
      end
    end
  endtask

  task automatic single_wait_credits();
    int waited;
    waited = 0;
    while (single_disp_credits < 4) begin
      @(posedge single_clk);
      waited++;
      if (waited > SINGLE_WAIT_LIMIT) begin
        fail($sformatf("single tile: %0d of 4 dispatch credits back after %0d cycles", single_disp_credits, waited));
        finish_run();
      end
    end
  endtask

  // conversion with the default matrix: coefficients 0, 4 and 8 at 1.0, offsets 0
  function automatic logic [29:0] default_pixel(input int y, input int cb, input int cr);
    int coefficients [0:8];
    int u [0:2];
    logic [29:0] pixel;
    coefficients = '{4096, 0, 0, 0, 4096, 0, 0, 0, 4096};
    u = '{y, cb, cr};
    for (int c = 0; c < 3; c++) begin
      int total;
      total = (coefficients[3 * c] * u[0] + coefficients[3 * c + 1] * u[1] + coefficients[3 * c + 2] * u[2] + 2048) >>> 12;
      pixel[29 - 10 * c -: 10] = 10'(total < 0 ? 0 : total > 1023 ? 1023 : total);
    end
    return pixel;
  endfunction

  function automatic int filtered_chroma(input int chroma [0:SINGLE_PAIRS-1], input int i);
    int taps [0:3];
    int total;
    for (int k = 0; k < 4; k++) begin
      int j;
      j = i - 1 + k;
      taps[k] = chroma[j < 0 ? 0 : j > SINGLE_PAIRS - 1 ? SINGLE_PAIRS - 1 : j];
    end
    total = (-taps[0] + 9 * taps[1] + 9 * taps[2] - taps[3] + 8) >>> 4;
    return total < 0 ? 0 : total > 1023 ? 1023 : total;
  endfunction

  // packed 8-bit pairs from bytes 0 to 31 of the line, widened to 10 bits
  function automatic logic [59:0] single_expected_pair(input int i);
    int luma [0:1];
    int cb [0:SINGLE_PAIRS-1];
    int cr [0:SINGLE_PAIRS-1];
    for (int k = 0; k < SINGLE_PAIRS; k++) begin
      cb[k] = 4 * int'(single_line[32 * k + 8 +: 8]);
      cr[k] = 4 * int'(single_line[32 * k + 24 +: 8]);
    end
    luma[0] = 4 * int'(single_line[32 * i +: 8]);
    luma[1] = 4 * int'(single_line[32 * i + 16 +: 8]);
    return {default_pixel(luma[1], filtered_chroma(cb, i), filtered_chroma(cr, i)),
            default_pixel(luma[0], cb[i], cr[i])};
  endfunction

  function automatic string describe_pair(input logic [59:0] pair);
    return $sformatf("(%0d,%0d,%0d)(%0d,%0d,%0d)", pair[29:20], pair[19:10], pair[9:0], pair[59:50], pair[49:40],
                     pair[39:30]);
  endfunction

  task automatic single_check_entry(input int first, input string name);
    for (int i = 0; i < SINGLE_PAIRS; i++) begin
      logic [59:0] expected;
      expected = single_expected_pair(i);
      if (single_pairs[first + i] !== expected) begin
        fail($sformatf("single tile: %s pair %0d is %s, the default matrix gives %s", name, i,
                       describe_pair(single_pairs[first + i]), describe_pair(expected)));
      end
      if (single_lasts[first + i] !== (i == SINGLE_PAIRS - 1)) begin
        fail($sformatf("single tile: %s pair %0d has pix_last %b", name, i, single_lasts[first + i]));
      end
    end
  endtask

  // a kind 3 entry between two equal spans must change nothing but free its entry
  task automatic single_tile_kind3();
    logic [169:0] span_entry;
    logic [169:0] kind3_entry;
    int credits_before;

    for (int w = 0; w < 16; w++) single_line[32 * w +: 32] = random_word();
    single_line_address = {10'(random_word()), random_word()};
    span_entry = '0;
    span_entry[47:32] = 16'(2 * SINGLE_PAIRS);
    span_entry[62:48] = 15'(SINGLE_PAIRS);
    span_entry[107:66] = single_line_address;
    span_entry[149:108] = {10'(random_word()), random_word()};
    span_entry[165:150] = 16'd40;
    kind3_entry = {2'd3, 8'(random_word()), random_word(), random_word(), random_word(), random_word(), random_word()};
    kind3_entry[0] = 1'b1;

    // the design idles through the run
    #(RESET_MIN_NS);
    avoid_pclk_edge();
    presetn = 1'b1;
    @(posedge single_clk);
    #(CLK_SKEW_NS);
    rst_n = 1'b1;
    repeat (3) @(posedge single_clk);

    // first span, default matrix
    single_send(span_entry);
    single_wait_pairs(SINGLE_PAIRS);
    single_wait_credits();

    // kind 3 frees its entry alone
    credits_before = single_disp_credit_total;
    single_send(kind3_entry);
    single_wait_credits();
    if (single_disp_credit_total != credits_before + 1) begin
      fail($sformatf("single tile: %0d dispatch credits for the kind 3 entry", single_disp_credit_total - credits_before));
    end

    // second span, same line
    single_send(span_entry);
    single_wait_pairs(2 * SINGLE_PAIRS);
    single_wait_credits();

    // nothing more may come out
    repeat (200) @(posedge single_clk);
    if (single_pair_total != 2 * SINGLE_PAIRS) begin
      fail($sformatf("single tile: %0d pairs, expected %0d", single_pair_total, 2 * SINGLE_PAIRS));
    end
    if (single_request_total != 2) fail($sformatf("single tile: %0d line requests, expected 2", single_request_total));
    if (single_requests_waiting != 0 || single_return_credits != 2) begin
      fail($sformatf("single tile: %0d requests unanswered, %0d of 2 staging entries free", single_requests_waiting,
                     single_return_credits));
    end
    if (single_disp_credit_total != 3) begin
      fail($sformatf("single tile: %0d dispatch credits for 3 entries", single_disp_credit_total));
    end

    single_check_entry(0, "first span");
    single_check_entry(SINGLE_PAIRS, "span after kind 3");
    for (int i = 0; i < SINGLE_PAIRS; i++) begin
      if (single_pairs[SINGLE_PAIRS + i] !== single_pairs[i]) begin
        fail($sformatf("single tile: pair %0d after kind 3 is %s, before it %s", i,
                       describe_pair(single_pairs[SINGLE_PAIRS + i]), describe_pair(single_pairs[i])));
      end
    end
    $display("single tile: %0d pairs, %0d line requests, %0d dispatch credits", single_pair_total,
             single_request_total, single_disp_credit_total);
  endtask

  // main sequence
  initial begin
    logic [31:0] value;
    bit completed;

    rst_n = 1'b0;
    presetn = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    single_enable = test_name == "tile_kind3";
    random_start = test_name == "reset_both" || test_name.substr(0, 5) == "sweep_";
    if (random_start) begin
      rst_n = 1'b1;
      presetn = 1'b1;
    end
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    span_valid = 1'b0;
    span_data = '0;
    tex_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    single_disp_valid = 1'b0;
    single_disp_data = '0;
    single_req_credit = 1'b0;
    single_ret_valid = 1'b0;
    single_ret_data = '0;
    single_pix_credit = 1'b0;
    reset_shadow_model();

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    apb_first_access = $test$plusargs("apb_first_access");
    random_state = 64'h0123_4567_89ab_cdef ^ (64'(seed) << 32) ^ 64'(seed);
    if (test_name == "tile_kind3") begin
      single_tile_kind3();
      finish_run();
    end
    configure();
    load_case();

    // start from whatever state the design powered up in
    if (random_start) repeat (random_range(20, 200)) @(posedge clk);
    avoid_pclk_edge();
    avoid_clk_edge();
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    checking = 1;
    u_l1.armed = 1;
    #0.01;
    check_forced_low("outputs not forced low as rst_n asserted");
    defaults_expected = 1;
    release_core_after(reset_length_ns(1));
    #(reset_length_ns(0));
    release_apb();
    read_status(0, value, completed);
    wait (rst_n === 1'b1);
    last_progress = cycle;
    read_unlisted();
    if (ctrl_reset_test) ctrl_reset_placements();
    if (test_name == "commit") begin
      apb_write(CTRL, 32'h0, completed);
      read_status(0, value, completed);
    end

    for (int s = 0; s < segment_count; s++) play_segment(s);
    wait_for_beats(beat_count);

    // nothing more may come out
    repeat (200) @(posedge clk);
    if (u_l1.queue_count != 0) fail($sformatf("%0d accepted requests were never credited and returned", u_l1.queue_count));
    if (!u_l1.all_requested()) begin
      for (int t = 0; t < 8; t++) begin
        if (u_l1.next_request[t] != u_l1.tile_end[t]) begin
          fail($sformatf("tile %0d made %0d of its %0d requests", t, u_l1.next_request[t] - u_l1.tile_first[t],
                         u_l1.tile_request_count(t)));
        end
      end
    end
    read_status(0, value, completed);
    if (sweep) begin
      for (int s = 0; s < segment_count; s++) begin
        if (segments[s][35] && segment_first_beat[s] < segment_first_beat[s + 1]) begin
          string outcome;
          outcome = "beats_alt.hex, commit lost";
          if (segment_main_match[s]) outcome = "beats.hex, commit carried out";
          if (segment_main_match[s] && segment_alt_match[s]) outcome = "both files";
          $display("SWEEP segment %0d: beats match %s", s, outcome);
        end
      end
    end
    report_figures();
    $display("%0d beats, %0d requests, %0d returns, %0d core resets", beat_index, u_l1.accepted_count,
             u_l1.returned_count, core_reset_number);
    finish_run();
  end

endmodule
