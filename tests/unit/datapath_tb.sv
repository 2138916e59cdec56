// Datapath unit testbench

module datapath_tb;
  import dlf_lane_pkg::*;

  localparam int MAX_VECTORS = 8192;
  localparam int STIMULUS_WIDTH = 1952;
  localparam int EXPECTED_WIDTH = 576;
  localparam int LAST = PASSES + 17;
  localparam int FIRST_START = 12;
  localparam int RESET_CYCLES = 6;
  localparam int REPORT_EVERY = 500;

  // stimulus record fields
  typedef struct packed {
    logic [1:0]    pad;
    logic [7:0]    gap;
    logic [11:0]   tag;
    logic [8:0]    channel;
    logic [4:0]    profile;
    logic [2:0]    gain_set;
    logic [24:0]   gains;
    logic [95:0]   state;
    logic [255:0]  mags;
    logic [1023:0] weights;
    logic [511:0]  taps;
  } stimulus_t;

  typedef struct packed {
    logic [31:0]  code_rate;
    logic [31:0]  carr_rate;
    logic [127:0] measurement;
    logic [127:0] state_word;
    logic [255:0] mags;
  } expected_t;

  logic          core_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          start = 1'b0;
  logic [11:0]   start_tag = '0;
  logic [8:0]    start_channel = '0;
  logic [4:0]    start_profile = '0;
  logic [2:0]    start_gain_set = '0;
  logic [511:0]  taps = '0;
  logic [1023:0] weights = '0;
  logic          mag_rd;
  logic [8:0]    mag_rd_channel;
  logic [255:0]  mag_rdata = '0;
  logic          mag_wr;
  logic [8:0]    mag_wr_channel;
  logic [255:0]  mag_wdata;
  logic          fs_rd;
  logic [8:0]    fs_rd_channel;
  logic [95:0]   fs_rdata = '0;
  logic          fs_wr;
  logic [8:0]    fs_wr_channel;
  logic [127:0]  fs_wdata;
  logic [199:0]  gain_table = '0;
  logic          upd_valid;
  logic [11:0]   upd_tag;
  logic [31:0]   upd_code_rate;
  logic [31:0]   upd_carr_rate;
  logic          msr_valid;
  logic [127:0]  msr_data;

  dlf_datapath dut (.*);

  always #5 core_clk = ~core_clk;

  stimulus_t stimulus [MAX_VECTORS];
  expected_t expected [MAX_VECTORS];
  int        start_cycle [MAX_VECTORS];
  int        state_delay [MAX_VECTORS];
  int        vector_at [int];
  int        vectors;
  int        end_cycle;

  // load the cases and lay out the start schedule
  initial begin
    string stimulus_file;
    string expected_file;

    if (!$value$plusargs("vectors=%d", vectors) || vectors <= 0 || vectors > MAX_VECTORS) begin
      $fatal(1, "datapath_tb: give +vectors=N with N from 1 to %0d", MAX_VECTORS);
    end
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)) begin
      $fatal(1, "datapath_tb: give +stimulus=FILE and +expected=FILE");
    end
    $readmemh(stimulus_file, stimulus, 0, vectors - 1);
    $readmemh(expected_file, expected, 0, vectors - 1);

    for (int v = 0; v < vectors; v++) begin
      if ($isunknown(stimulus[v]) || $isunknown(expected[v])) begin
        $fatal(1, "datapath_tb: record %0d is missing from the case files", v);
      end
      start_cycle[v] = (v == 0) ? FIRST_START : start_cycle[v-1] + PASSES + int'(stimulus[v].gap);
      state_delay[v] = $urandom_range(FS_USE - FS_READ_OPEN - 2);
      vector_at[start_cycle[v]] = v;
    end
    end_cycle = start_cycle[vectors-1] + LAST + 8;
    $display("datapath_tb: %0d vectors, %0d passes, results %0d cycles after each start",
             vectors, PASSES, LAST);
  end

  function automatic int started(int cycle);
    return vector_at.exists(cycle) ? vector_at[cycle] : -1;
  endfunction

  function automatic logic [511:0] noise512();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // count checks and report mismatches
  int checks = 0;
  int errors = 0;
  int compared = 0;

  task automatic check(string name, int cycle, logic [255:0] seen, logic [255:0] want);
    checks++;
    if (seen !== want) begin
      errors++;
      if (errors <= 20) begin
        $display("datapath_tb: cycle %0d %s is %0h, expected %0h", cycle, name, seen, want);
      end
    end
  endtask

  task automatic check_outputs(int cycle);
    int v;

    // magnitude read and write
    v = started(cycle - MAG_READ);
    check("mag_rd", cycle, 256'(mag_rd), 256'(v >= 0));
    if (v >= 0) begin
      check("mag_rd_channel", cycle, 256'(mag_rd_channel), 256'(stimulus[v].channel));
    end
    v = started(cycle - MAG_WRITE);
    check("mag_wr", cycle, 256'(mag_wr), 256'(v >= 0));
    if (v >= 0) begin
      check("mag_wr_channel", cycle, 256'(mag_wr_channel), 256'(stimulus[v].channel));
      check("mag_wdata", cycle, mag_wdata, expected[v].mags);
    end

    // filter-state read and write-back
    v = started(cycle - FS_READ_OPEN);
    check("fs_rd", cycle, 256'(fs_rd), 256'(v >= 0));
    if (v >= 0) begin
      check("fs_rd_channel", cycle, 256'(fs_rd_channel), 256'(stimulus[v].channel));
    end
    v = started(cycle - FS_WRITE);
    check("fs_wr", cycle, 256'(fs_wr), 256'(v >= 0));
    if (v >= 0) begin
      check("fs_wr_channel", cycle, 256'(fs_wr_channel), 256'(stimulus[v].channel));
      check("fs_wdata", cycle, 256'(fs_wdata), 256'(expected[v].state_word));
    end

    // update and measurement
    v = started(cycle - LAST);
    check("upd_valid", cycle, 256'(upd_valid), 256'(v >= 0));
    check("msr_valid", cycle, 256'(msr_valid), 256'(v >= 0));
    if (v >= 0) begin
      check("upd_tag", cycle, 256'(upd_tag), 256'(stimulus[v].tag));
      check("upd_code_rate", cycle, 256'(upd_code_rate), 256'(expected[v].code_rate));
      check("upd_carr_rate", cycle, 256'(upd_carr_rate), 256'(expected[v].carr_rate));
      check("msr_data", cycle, 256'(msr_data), 256'(expected[v].measurement));
      compared++;
      if (compared % REPORT_EVERY == 0) begin
        $display("datapath_tb: %0d vectors compared, %0d errors", compared, errors);
      end
    end
  endtask

  // drive the inputs of each cycle and check the outputs of the cycle before
  int cycle = 0;
  int window = -1;

  always @(posedge core_clk) begin
    int v;
    logic [511:0] noise;

    if (cycle >= RESET_CYCLES) begin
      check_outputs(cycle);
    end else if (cycle > 1) begin
      check("valid in reset", cycle, 256'({mag_rd, mag_wr, fs_rd, fs_wr, upd_valid, msr_valid}), '0);
    end
    cycle++;
    rst_n <= cycle >= RESET_CYCLES - 1;

    // start a vector and load its gain set
    v = started(cycle);
    start <= v >= 0;
    if (v >= 0) begin
      window = v;
      start_tag <= stimulus[v].tag;
      start_channel <= stimulus[v].channel;
      start_profile <= stimulus[v].profile;
      start_gain_set <= stimulus[v].gain_set;
      gain_table[25*stimulus[v].gain_set +: 25] <= stimulus[v].gains;
    end else begin
      start_tag <= 12'($urandom);
      start_channel <= 9'($urandom);
      start_profile <= 5'($urandom);
      start_gain_set <= 3'($urandom);
    end

    // hold the beat and the weights through the passes only
    if (window >= 0 && cycle < start_cycle[window] + PASSES) begin
      taps <= stimulus[window].taps;
      weights <= stimulus[window].weights;
    end else begin
      taps <= noise512();
      weights <= {noise512(), noise512()};
    end

    // answer the magnitude read two cycles later
    noise = noise512();
    v = started(cycle - MAG_READ - 2);
    mag_rdata <= (v >= 0) ? stimulus[v].mags : noise[255:0];

    // present the filter state from a random cycle of the read window to its use
    v = -1;
    for (int offset = FS_READ_OPEN + 2; offset <= FS_USE; offset++) begin
      int w;
      w = started(cycle - offset);
      if (w >= 0 && offset >= FS_READ_OPEN + 2 + state_delay[w]) begin
        v = w;
      end
    end
    fs_rdata <= (v >= 0) ? stimulus[v].state : noise[511:416];

    if (cycle == end_cycle) begin
      $display("datapath_tb: %0d vectors compared, %0d checks, %0d errors", compared, checks, errors);
      if (compared != vectors || errors != 0) begin
        $fatal(1, "datapath_tb: FAIL");
      end
      $display("datapath_tb: PASS");
      $finish;
    end
  end

endmodule
