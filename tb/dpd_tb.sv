// Albula-DPD top-level testbench

module dpd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 1 << 18;
  localparam int TAIL_CYCLES = 40;
  localparam int SPEC_LATENCY = 19;
  localparam int MAX_LATENCY = 26;
  localparam int ERROR_LIMIT = 8;
  localparam int PROGRESS_INTERVAL = 2000;
  localparam int MIN_STRETCH = 64;
  localparam real DEFAULT_PERIOD_NS = 0.8138;
  localparam string DEFAULT_CASES_FOLDER = "tests/cases";

  // Mark unread words with a top nibble that no case line can set, so short
  // and long files are both caught after loading.
  localparam logic [39:0] STIMULUS_UNREAD = {4'hf, 36'h0};
  localparam logic [67:0] EXPECTED_UNREAD = {4'hf, 64'h0};

  // Ports
  logic        dpd_clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_config;
  logic        in_frame;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic        scan_en;
  logic [15:0] scan_in;
  wire         out_valid;
  wire  [15:0] out_i;
  wire  [15:0] out_q;
  wire  [15:0] scan_out;

  dpd dut (
    .dpd_clk   (dpd_clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_config (in_config),
    .in_frame  (in_frame),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Case data
  logic [39:0] stimulus [DEPTH];
  logic [67:0] expected [DEPTH];

  string test_name;
  string cases_folder;
  real   period_ns;
  int    cycle_count;
  int    result_count;
  int    run_cycles;
  int    reset_cycle;
  int    judged_from;
  bit    is_workload;

  // Run state
  int cycle;
  int next_result;
  int results_seen;
  int latency;
  int latency_max;
  bit latency_known;
  int errors;
  int stretch_first;
  int stretch_last;
  int stretch_results;

  // Look up case entries
  function automatic logic [35:0] line_of(int index);
    return stimulus[index + 1][35:0];
  endfunction

  function automatic int input_cycle_of(int result);
    return int'(expected[result + 1][63:32]);
  endfunction

  // Report a failure
  task automatic report_error(string message);
    $display("dpd_tb: ERROR at edge %0d: %s", cycle, message);
    if (errors == 0)
      $display("BENCH FAIL");
    errors++;
  endtask

  // The delay keeps the caller from running on after the finish.
  task automatic fail_setup(string message);
    $display("dpd_tb: %s", message);
    $display("BENCH FAIL");
    $finish;
    #1;
  endtask

  // Read one case file
  task automatic check_readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail_setup($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  task automatic load_stimulus(string path);
    logic [39:0] count;
    check_readable(path);
    foreach (stimulus[k])
      stimulus[k] = STIMULUS_UNREAD;
    $readmemh(path, stimulus);
    count = stimulus[0];
    if ($isunknown(count) || count == 0 || count > 40'(DEPTH - 2))
      fail_setup($sformatf("%s: bad line count %h", path, count));
    cycle_count = int'(count);
    for (int k = 1; k <= cycle_count; k++)
      if ($isunknown(stimulus[k]) || stimulus[k][39:36] != 4'h0)
        fail_setup($sformatf("%s: line %0d of %0d is missing or unreadable", path, k - 1, cycle_count));
    if (stimulus[cycle_count + 1] !== STIMULUS_UNREAD)
      fail_setup($sformatf("%s: more lines than the count %0d", path, cycle_count));
  endtask

  task automatic load_expected(string path);
    logic [67:0] count;
    check_readable(path);
    foreach (expected[k])
      expected[k] = EXPECTED_UNREAD;
    $readmemh(path, expected);
    count = expected[0];
    if ($isunknown(count) || count > 68'(DEPTH - 2))
      fail_setup($sformatf("%s: bad result count %h", path, count));
    result_count = int'(count);
    for (int k = 1; k <= result_count; k++)
      if ($isunknown(expected[k]) || expected[k][67:64] != 4'h0)
        fail_setup($sformatf("%s: result %0d of %0d is missing or unreadable", path, k - 1, result_count));
    if (expected[result_count + 1] !== EXPECTED_UNREAD)
      fail_setup($sformatf("%s: more results than the count %0d", path, result_count));
  endtask

  // Cross-check the two files
  task automatic check_cases();
    int previous;
    int input_cycle;
    logic [35:0] line;

    reset_cycle = -1;
    for (int k = 0; k < cycle_count && reset_cycle < 0; k++)
      if (line_of(k)[35] == 1'b0)
        reset_cycle = k;
    if (reset_cycle < 0)
      fail_setup("the stimulus never asserts rst_n, so no output can be judged");
    judged_from = reset_cycle + 2;

    previous = -1;
    for (int r = 0; r < result_count; r++) begin
      input_cycle = input_cycle_of(r);
      if (input_cycle <= previous || input_cycle >= cycle_count)
        fail_setup($sformatf("result %0d names input edge %0d, out of order or past the stimulus", r, input_cycle));
      line = line_of(input_cycle);
      if (line[34] !== 1'b1 || line[33] !== 1'b0)
        fail_setup($sformatf("result %0d names input edge %0d, which carries no sample", r, input_cycle));
      previous = input_cycle;
    end
  endtask

  // Find the longest stretch of a sample in every cycle
  task automatic find_stretch();
    int first;
    stretch_first = 0;
    stretch_last = -1;
    first = 0;
    for (int r = 0; r < result_count; r++) begin
      if (r == 0 || input_cycle_of(r) != input_cycle_of(r - 1) + 1)
        first = r;
      if (input_cycle_of(r) - input_cycle_of(first) > stretch_last - stretch_first) begin
        stretch_first = input_cycle_of(first);
        stretch_last = input_cycle_of(r);
      end
    end
  endtask

  // Drive the inputs of one edge
  task automatic apply(int index);
    logic [35:0] line;
    if (index < cycle_count) begin
      line = line_of(index);
    end else begin
      line = '0;
      line[35] = line_of(cycle_count - 1)[35];
    end
    rst_n     = line[35];
    in_valid  = line[34];
    in_config = line[33];
    in_frame  = line[32];
    in_i      = line[31:16];
    in_q      = line[15:0];
  endtask

  // Compare the outputs loaded at this edge
  task automatic check_outputs();
    int input_cycle;
    int this_latency;
    logic [15:0] want_i;
    logic [15:0] want_q;

    if (cycle < judged_from)
      return;

    if ($isunknown(out_valid)) begin
      report_error($sformatf("out_valid is %b after reset", out_valid));
      return;
    end

    // Result present
    if (out_valid) begin
      if (next_result >= result_count) begin
        report_error($sformatf("unexpected result i=%h q=%h after all %0d expected results", out_i, out_q, result_count));
        return;
      end
      input_cycle = input_cycle_of(next_result);
      want_i = expected[next_result + 1][31:16];
      want_q = expected[next_result + 1][15:0];
      this_latency = cycle - input_cycle;
      if (!latency_known) begin
        latency = this_latency;
        latency_max = this_latency;
        latency_known = 1;
        $display("dpd_tb: first result at edge %0d, latency %0d cycles", cycle, latency);
        if (latency < 1 || latency > MAX_LATENCY)
          report_error($sformatf("latency %0d is outside 1 to %0d", latency, MAX_LATENCY));
      end else if (this_latency != latency) begin
        report_error($sformatf("result %0d (input edge %0d) has latency %0d, earlier results %0d",
                               next_result, input_cycle, this_latency, latency));
        if (this_latency > latency_max)
          latency_max = this_latency;
      end
      if (out_i !== want_i || out_q !== want_q)
        report_error($sformatf("result %0d (input edge %0d) expected i=%h q=%h, seen i=%h q=%h",
                               next_result, input_cycle, want_i, want_q, out_i, out_q));
      if (cycle >= stretch_first + latency && cycle <= stretch_last + latency)
        stretch_results++;
      next_result++;
      results_seen++;
      return;
    end

    // No result present
    if (out_i !== 16'h0 || out_q !== 16'h0)
      report_error($sformatf("out_valid is low but out_i=%h out_q=%h, not zero", out_i, out_q));
    if (next_result < result_count) begin
      input_cycle = input_cycle_of(next_result);
      if (latency_known && cycle == input_cycle + latency) begin
        report_error($sformatf("result %0d (input edge %0d) missing, out_valid low", next_result, input_cycle));
        next_result++;
      end else if (!latency_known && cycle > input_cycle + MAX_LATENCY) begin
        report_error($sformatf("result %0d (input edge %0d) missing after %0d cycles", next_result, input_cycle, MAX_LATENCY));
        next_result++;
      end
    end
  endtask

  // Stop a stuck run
  task automatic watchdog(real limit_ns);
    #(limit_ns);
    $display("dpd_tb: watchdog, run not finished after %0.1f ns", limit_ns);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    real rate;

    // Read the run options
    if (!$value$plusargs("test=%s", test_name))
      fail_setup("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = DEFAULT_PERIOD_NS;
    if (period_ns <= 0.0)
      fail_setup($sformatf("bad +period_ns=%f", period_ns));
    is_workload = (test_name == "workload");
    if ($value$plusargs("cases=%s", cases_folder))
      $display("dpd_tb: cases from %s", cases_folder);
    else
      cases_folder = DEFAULT_CASES_FOLDER;

    // Load the case
    load_stimulus({cases_folder, "/", test_name, ".stim"});
    load_expected({cases_folder, "/", test_name, ".exp"});
    check_cases();
    find_stretch();
    run_cycles = cycle_count + TAIL_CYCLES;
    $display("dpd_tb: run %s, %0d cycles, %0d results expected, period %0.4f ns, reset at edge %0d",
             test_name, cycle_count, result_count, period_ns, reset_cycle);

    // Clear the run state
    next_result = 0;
    results_seen = 0;
    latency = 0;
    latency_max = 0;
    latency_known = 0;
    errors = 0;
    stretch_results = 0;

    // Start the watchdog
    fork
      watchdog((run_cycles + 100) * period_ns);
    join_none

    // Hold scan off and present the first line
    scan_en = 1'b0;
    scan_in = '0;
    dpd_clk = 1'b0;
    cycle = 0;
    apply(0);

    // Run the clock
    // Edge k rises at (k + 1) periods, inputs change a quarter period after
    // it, and outputs are sampled at the falling edge, away from every race.
    for (cycle = 0; cycle < run_cycles && errors < ERROR_LIMIT; cycle++) begin
      #((cycle + 1) * period_ns - $realtime);
      dpd_clk = 1'b1;
      #(period_ns / 4.0);
      apply(cycle + 1);
      #(period_ns / 4.0);
      dpd_clk = 1'b0;
      check_outputs();
      if ((cycle + 1) % PROGRESS_INTERVAL == 0)
        $display("dpd_tb: edge %0d of %0d, %0d results checked", cycle + 1, run_cycles, results_seen);
    end
    if (errors >= ERROR_LIMIT)
      $display("dpd_tb: stopped after %0d errors", errors);

    // Account for results never seen
    if (errors < ERROR_LIMIT && next_result < result_count)
      report_error($sformatf("%0d results never appeared, first from input edge %0d",
                             result_count - next_result, input_cycle_of(next_result)));

    // Report figures
    if (results_seen > 0) begin
      if (latency != SPEC_LATENCY)
        $display("dpd_tb: note: latency %0d cycles, the specification gives %0d", latency, SPEC_LATENCY);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (is_workload) begin
      if (stretch_last - stretch_first + 1 < MIN_STRETCH) begin
        report_error($sformatf("longest stretch of a sample every cycle is %0d cycles, under %0d",
                               stretch_last - stretch_first + 1, MIN_STRETCH));
      end else begin
        rate = real'(stretch_results) / real'(stretch_last - stretch_first + 1);
        $display("dpd_tb: sustained stretch from input edge %0d to %0d, %0d results",
                 stretch_first, stretch_last, stretch_results);
        $display("FIGURE samples_per_cycle %0.3f", rate);
      end
    end

    // Summarize
    $display("dpd_tb: %s: %0d edges, %0d of %0d results checked, latency %0d, %0d errors",
             test_name, cycle, results_seen, result_count, latency, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
