`timescale 1ns/1ps

// Directed case replay at the pins of comal_odc.
module comal_odc_sparse_tb;

  localparam real LATENCY_MAX = 24.0;
  localparam real RESET_NS    = 100.0;
  localparam real HOLD_NS     = 1.0;
  localparam real SETUP_NS    = 6.0;
  localparam real DRAIN_NS    = 5000.0;
  localparam int  PIX_PS      = 13468;
  localparam int  OUT_PS      = 10000;
  localparam int  MAX_RUNS    = 8192;
  localparam int  MAX_BEATS   = 8192;
  localparam int  MAX_PIXELS  = 8192;

  // Pins
  logic        core_clk  = 1'b0;
  logic        pix_clk   = 1'b0;
  logic        out_clk   = 1'b0;
  logic        rst_n     = 1'b0;
  logic [1:0]  test_mode = 2'b00;
  logic        scan_en   = 1'b0;
  logic [23:0] pix_data  = 24'h0;
  logic        pix_de    = 1'b0;
  logic        pix_vsync = 1'b1;
  wire  [44:0] out_data;
  wire         out_valid;
  wire         out_clk_fwd;

  comal_odc dut (
    .pix_data    (pix_data),
    .pix_de      (pix_de),
    .pix_vsync   (pix_vsync),
    .pix_clk     (pix_clk),
    .core_clk    (core_clk),
    .out_clk     (out_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_clk_fwd (out_clk_fwd)
  );

  string case_name = "sparse";
  int    seed      = 1;
  real   period_ns = 8.333;
  int    core_ps   = 8333;
  real   deadline  = 1.0e6;

  // Failure

  // The simulator completes the time step after $finish, so only the first
  // failure of that step is printed.
  bit failed = 1'b0;

  task automatic fail(input string why);
    if (!failed) $display("BENCH FAIL %s (case %s, %0.3f ns)", why, case_name, $realtime);
    failed = 1'b1;
    $finish;
  endtask

  always #1000 if ($realtime > deadline) fail("watchdog expired");

  // Random numbers

  int unsigned rng = 32'h1;

  function automatic int unsigned rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic real phase(input int period_ps);
    return (rnd() % period_ps) / 1000.0;
  endfunction

  // Case files

  int          n_runs = 0;
  int          run_count [MAX_RUNS];
  bit          run_de    [MAX_RUNS];
  bit          run_vs    [MAX_RUNS];
  logic [23:0] run_data  [MAX_RUNS];
  int          case_cycles = 0;
  int          n_pixels = 0;

  int          n_beats = 0;
  logic [44:0] exp_word [MAX_BEATS];
  int          exp_ord  [MAX_BEATS];

  function automatic bit skipped(input string text);
    if (text.len() == 0 || text[0] == "#") return 1'b1;
    for (int i = 0; i < text.len(); i++)
      if (text[i] != " " && text[i] != "\t" && text[i] != "\n" && text[i] != "\r") return 1'b0;
    return 1'b1;
  endfunction

  task automatic load_case();
    int          fd, count, de, vs, ord;
    string       text;
    logic [23:0] data;
    logic [47:0] word;

    fd = $fopen({"tests/cases/", case_name, ".words"}, "r");
    if (fd == 0) fail({"cannot open tests/cases/", case_name, ".words"});
    while (!$feof(fd)) begin
      text = "";
      if ($fgets(text, fd) == 0) break;
      if (skipped(text)) continue;
      if ($sscanf(text, "%d %d %d %h", count, de, vs, data) != 4 || count < 1 || de < 0 || de > 1 || vs < 0 || vs > 1)
        fail({"bad line in ", case_name, ".words: ", text});
      if (n_runs >= MAX_RUNS) fail({case_name, ".words has too many lines"});
      run_count[n_runs] = count;
      run_de[n_runs]    = de[0];
      run_vs[n_runs]    = vs[0];
      run_data[n_runs]  = data;
      n_runs++;
      case_cycles += count;
      if (de == 1 && vs == 0) n_pixels += count;
    end
    $fclose(fd);
    if (n_runs == 0) fail({case_name, ".words holds no words"});
    if (n_pixels > MAX_PIXELS) fail({case_name, ".words has too many pixels"});

    fd = $fopen({"tests/cases/", case_name, ".expect"}, "r");
    if (fd == 0) fail({"cannot open tests/cases/", case_name, ".expect"});
    while (!$feof(fd)) begin
      text = "";
      if ($fgets(text, fd) == 0) break;
      if (skipped(text)) continue;
      if ($sscanf(text, "%h %d", word, ord) != 2) fail({"bad line in ", case_name, ".expect: ", text});
      if (n_beats >= MAX_BEATS) fail({case_name, ".expect has too many beats"});
      if (word[47:45] != 3'b0 || ord >= n_pixels || (n_beats > 0 && ord <= exp_ord[n_beats - 1]))
        fail({"beat out of range or order in ", case_name, ".expect: ", text});
      exp_word[n_beats] = word[44:0];
      exp_ord[n_beats]  = ord;
      n_beats++;
    end
    $fclose(fd);
    if (n_beats == 0) fail({case_name, ".expect holds no beats"});
    $display("case %s: %0d bus cycles, %0d pixels, %0d beats", case_name, case_cycles, n_pixels, n_beats);
  endtask

  // Clocks
  real core_start, pix_start, out_start;
  bit  clocks_go = 1'b0;

  initial begin : core_gen
    wait (clocks_go);
    #(core_start);
    forever begin
      core_clk = 1'b1;
      #((core_ps / 2) / 1000.0);
      core_clk = 1'b0;
      #((core_ps - core_ps / 2) / 1000.0);
    end
  end

  initial begin : pix_gen
    wait (clocks_go);
    #(pix_start);
    forever begin
      pix_clk = 1'b1;
      #((PIX_PS / 2) / 1000.0);
      pix_clk = 1'b0;
      #((PIX_PS - PIX_PS / 2) / 1000.0);
    end
  end

  // The bus is read 1 ps before each rising edge of out_clk and booked at the
  // out_clk_fwd edge that follows, so a zero-delay race at that edge cannot
  // hand the checker the next beat.
  logic        pre_valid = 1'b0;
  logic [44:0] pre_data  = 45'h0;

  initial begin : out_gen
    wait (clocks_go);
    #(out_start);
    forever begin
      pre_valid = out_valid;
      pre_data  = out_data;
      #0.001;
      out_clk = 1'b1;
      #((OUT_PS / 2) / 1000.0);
      out_clk = 1'b0;
      #((OUT_PS - OUT_PS / 2) / 1000.0 - 0.001);
    end
  end

  // Pixel bus
  bit  replaying = 1'b0;
  bit  words_done = 1'b0;
  int  run_index = 0, run_left = 0, next_ord = 0;
  int  bus_ord = -1;
  real samp_time [MAX_PIXELS];
  int  sampled = 0;

  task automatic next_word();
    bus_ord = -1;
    if (!replaying || run_index >= n_runs) begin
      words_done = replaying;
      pix_de    = 1'b0;
      pix_vsync = 1'b1;
      pix_data  = 24'h0;
      return;
    end
    pix_de    = run_de[run_index];
    pix_vsync = run_vs[run_index];
    pix_data  = run_data[run_index];
    if (run_de[run_index] && !run_vs[run_index]) begin
      bus_ord = next_ord;
      next_ord++;
    end
    run_left--;
    if (run_left == 0) begin
      run_index++;
      if (run_index < n_runs) run_left = run_count[run_index];
    end
  endtask

  // Each word is sampled at a rising edge. Garbage fills the bus from 1.0 ns
  // after the edge, and the next word goes on at the end of the input window.
  always @(posedge pix_clk) begin
    if (bus_ord >= 0) begin
      samp_time[bus_ord] = $realtime;
      sampled = bus_ord + 1;
    end
    #(HOLD_NS);
    pix_de    = rnd() % 2 != 0;
    pix_vsync = rnd() % 2 != 0;
    pix_data  = 24'(rnd());
    #(SETUP_NS - HOLD_NS);
    next_word();
  end

  // Output checker
  bit          checking  = 1'b0;
  int          exp_idx   = 0;
  logic [44:0] last_data = 45'h0;
  real         worst_lat = 0.0;

  function automatic string beat_place(input int index);
    return $sformatf("beat %0d (pixel %0d)", index, exp_ord[index]);
  endfunction

  task automatic take_beat();
    real latency;
    if ($isunknown(pre_valid)) fail("out_valid is unknown");
    if (pre_valid !== 1'b1) begin
      if (pre_data !== last_data)
        fail($sformatf("out_data changed to %012h with out_valid low (held %012h)", pre_data, last_data));
      return;
    end
    if (exp_idx >= n_beats) fail($sformatf("extra beat %012h after all %0d beats", pre_data, n_beats));
    if (pre_data !== exp_word[exp_idx])
      fail($sformatf("%s: expected %012h, seen %012h", beat_place(exp_idx), exp_word[exp_idx], pre_data));
    if (exp_ord[exp_idx] >= sampled)
      fail({beat_place(exp_idx), " was presented before its pixel was sampled"});
    latency = ($realtime - samp_time[exp_ord[exp_idx]]) * 1000.0 / core_ps;
    if (latency > LATENCY_MAX)
      fail($sformatf("%s took %0.2f core cycles from its sampling edge", beat_place(exp_idx), latency));
    if (latency > worst_lat) worst_lat = latency;
    last_data = pre_data;
    exp_idx++;
  endtask

  always @(posedge out_clk_fwd) if (checking) take_beat();

  // Run
  initial begin
    real started;
    void'($value$plusargs("test=%s", case_name));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period_ns)) core_ps = $rtoi(period_ns * 1000.0 + 0.5);
    rng = 32'h9e3779b9 ^ seed;
    repeat (8) void'(rnd());
    load_case();

    core_start = phase(core_ps);
    pix_start  = phase(PIX_PS);
    out_start  = phase(OUT_PS);
    deadline   = RESET_NS + case_cycles * PIX_PS / 1000.0 * 1.5 + 20000.0;
    clocks_go  = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    checking = 1'b1;
    run_index = 0;
    run_left  = run_count[0];
    replaying = 1'b1;

    wait (words_done);
    started = $realtime;
    while (exp_idx < n_beats && $realtime - started < DRAIN_NS) #50;
    if (exp_idx < n_beats)
      fail($sformatf("only %0d of %0d beats arrived, next is %s", exp_idx, n_beats, beat_place(exp_idx)));
    #500;
    $display("FIGURE latency_core_cycles %0.2f", worst_lat);
    $display("BENCH PASS");
    $finish;
  end

endmodule
