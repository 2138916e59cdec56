// Lane four-state reset testbench

`timescale 1ns / 1ps

module xprop_lane_tb;

  // The delays are in ns with ps precision. Without a time unit the simulator
  // takes 1 ns / 1 ns and rounds a quarter period to zero.
  localparam real PERIOD = 0.724;
  localparam real SETTLE = 0.181;
  localparam int RESET_EDGES = 16;
  localparam int REQUEST_LIMIT = 2000;
  localparam int VECTOR_GAP = 13;
  localparam int LANE = 2;

  localparam logic [12:0] GAIN_SET = 13'h400;
  localparam logic [12:0] CLEAR = 13'h408;
  localparam logic [12:0] STATE = 13'h800;
  localparam logic [12:0] MAGNITUDE = 13'h1000;
  localparam logic [12:0] UNMAPPED = 13'h409;

  // Ports
  logic         core_clk = 1'b0;
  logic         rst_n;
  logic         vec_valid;
  logic [11:0]  vec_tag;
  logic [511:0] vec_data;
  logic         upd_valid;
  logic [11:0]  upd_tag;
  logic [31:0]  upd_code_rate;
  logic [31:0]  upd_carr_rate;
  logic         msr_valid;
  logic [127:0] msr_data;
  logic         cfg_valid;
  logic         cfg_write;
  logic [12:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_done;
  logic         cfg_error;
  logic [31:0]  cfg_rdata;
  logic [7:0]   scan_in;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_out;

  dlf_lane dut (.*);

  // Bench state
  int cycle = 0;
  int errors = 0;
  int checks = 0;
  bit checking = 1'b0;
  bit traffic = 1'b0;
  bit skip_reset = 1'b0;
  int vectors = 0;
  int updates = 0;
  int measurements = 0;
  int responses = 0;
  int response_errors = 0;
  int data_unknown = 0;
  int gap = 0;
  bit [31:0] random_state;

  // Control outputs, as the interface guide lists them
  localparam int CONTROLS = 5;
  localparam string CONTROL_NAMES [CONTROLS] = '{"upd_valid", "msr_valid", "cfg_done", "cfg_error", "scan_out"};
  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];
  int last_unknown [CONTROLS];

  function automatic bit control_unknown(int index);
    case (index)
      0: return $isunknown(upd_valid);
      1: return $isunknown(msr_valid);
      2: return $isunknown(cfg_done);
      3: return $isunknown(cfg_error);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  function automatic bit [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Core clock
  initial begin
    forever #(PERIOD / 2) core_clk = !core_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Check the control outputs in both phases of every cycle once the power-up reset has been released
  task automatic check_controls(string phase);
    bit unknown = 1'b0;
    checks++;
    for (int index = 0; index < CONTROLS; index++) begin
      if (control_unknown(index)) begin
        unknown = 1'b1;
        if (unknown_count[index] == 0) begin
          first_unknown[index] = cycle;
        end
        unknown_count[index]++;
        last_unknown[index] = cycle;
      end
    end
    if (unknown) begin
      errors++;
      if (errors <= 10) begin
        $error("xprop: unknown control output at cycle %0d, %s phase: upd_valid %b msr_valid %b cfg_done %b cfg_error %b scan_out %b",
               cycle, phase, upd_valid, msr_valid, cfg_done, cfg_error, scan_out);
      end
    end
  endtask

  always @(posedge core_clk) begin
    #(SETTLE);
    if (checking) begin
      check_controls("high");
    end
  end

  always @(negedge core_clk) begin
    #(SETTLE);
    if (checking) begin
      check_controls("low");
    end
  end

  // Vectors of this lane's channels, spaced by more than the multiply passes so the array never waits
  always @(posedge core_clk) begin
    if (upd_valid === 1'b1) begin
      updates++;
      data_unknown += $isunknown({upd_tag, upd_code_rate, upd_carr_rate});
    end
    if (msr_valid === 1'b1) begin
      measurements++;
      data_unknown += $isunknown(msr_data);
    end
    vectors += vec_valid === 1'b1;
    #(SETTLE);
    gap = vec_valid === 1'b1 ? VECTOR_GAP + draw() % 8 : gap - 1;
    vec_valid = traffic && rst_n === 1'b1 && gap <= 0;
    if (vec_valid) begin
      vec_tag = 12'(6 * (draw() % 512) + LANE);
      for (int word = 0; word < 16; word++) begin
        vec_data[32 * word +: 32] = draw();
      end
    end else begin
      vec_tag = 'x;
      vec_data = 'x;
    end
  end

  // Send one configuration request and wait for its completion
  task automatic request(bit write, logic [12:0] address, logic [31:0] data);
    @(posedge core_clk);
    #(SETTLE);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : 'x;
    cfg_wstrb = write ? 4'hF : 'x;
    @(posedge core_clk);
    #(SETTLE);
    cfg_valid = 1'b0;
    cfg_write = 'x;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    cfg_wstrb = 'x;
    for (int edges = 0; edges < REQUEST_LIMIT; edges++) begin
      if (cfg_done === 1'b1) begin
        responses++;
        response_errors += cfg_error === 1'b1;
        data_unknown += !write && $isunknown(cfg_rdata);
        return;
      end
      @(posedge core_clk);
      #(SETTLE);
    end
    errors++;
    $error("xprop: request to word %h had no completion in %0d cycles", address, REQUEST_LIMIT);
  endtask

  // Mix reads and writes of every region with the traffic
  task automatic requests();
    request(1'b1, GAIN_SET + 13'(draw() % 8), draw());
    request(1'b0, STATE + 13'(draw() % 2048), 32'h0);
    request(1'b1, STATE + 13'(draw() % 2048), draw());
    request(1'b0, MAGNITUDE + 13'(draw() % 4096), 32'h0);
    request(1'b1, MAGNITUDE + 13'(draw() % 4096), draw());
    request(1'b0, 13'(draw() % 32), 32'h0);
    request(1'b0, UNMAPPED, 32'h0);
  endtask

  task automatic run_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // The lane's reset is synchronous, from the top's reset pipeline
  task automatic drive_reset(logic value);
    @(posedge core_clk);
    #(SETTLE);
    rst_n = value;
  endtask

  initial begin
    // Hold the design's own assertions off until the power-up reset has cleared its state
    $assertoff;
    random_state = $urandom | 32'h1;
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      $display("xprop: the reset is left high at power-up");
    end

    // Power up in functional mode with the reset low and nothing offered
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = skip_reset;
    vec_valid = 1'b0;
    vec_tag = 'x;
    vec_data = 'x;
    cfg_valid = 1'b0;
    cfg_write = 'x;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    cfg_wstrb = 'x;
    $display("xprop: power-up reset of %0d cycles from an unknown state", RESET_EDGES + 4);
    run_cycles(RESET_EDGES + 4);
    drive_reset(1'b1);
    checking = 1'b1;
    run_cycles(4);
    $asserton;

    // Clear the memories and load gain set 0 and weight profile 0
    $display("xprop: cycle %0d, clearing and configuring the lane", cycle);
    request(1'b1, CLEAR, 32'h0);
    request(1'b1, GAIN_SET, {7'd0, 5'd3, 5'd9, 5'd5, 5'd12, 5'd6});
    for (int word = 0; word < 32; word++) begin
      request(1'b1, 13'(word), draw());
    end

    // Run vectors alongside requests
    $display("xprop: cycle %0d, traffic", cycle);
    traffic = 1'b1;
    requests();
    run_cycles(300);

    // Reset in mid-traffic, with a request under way
    $display("xprop: cycle %0d, reset for %0d cycles", cycle, RESET_EDGES);
    fork
      request(1'b1, MAGNITUDE + 13'(draw() % 4096), draw());
    join_none
    run_cycles(3);
    drive_reset(1'b0);
    disable fork;
    cfg_valid = 1'b0;
    run_cycles(RESET_EDGES);
    drive_reset(1'b1);
    requests();
    run_cycles(300);
    traffic = 1'b0;
    run_cycles(120);

    // Report
    $display("xprop: %0d cycles, %0d checks of the control outputs, %0d with an unknown value", cycle, checks, errors);
    $display("xprop: %0d vectors, %0d updates, %0d measurements, %0d completions (%0d errors)",
             vectors, updates, measurements, responses, response_errors);
    $display("xprop: %0d outputs taken with unknown data bits", data_unknown);
    $display("xprop: unknown values by output, in checks, first and last cycle");
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("  %s: known throughout", CONTROL_NAMES[index]);
      end else begin
        $display("  %s: %0d, cycles %0d to %0d", CONTROL_NAMES[index], unknown_count[index], first_unknown[index],
                 last_unknown[index]);
      end
    end
    if (vectors == 0 || updates == 0 || measurements == 0 || responses == 0) begin
      errors++;
      $error("xprop: the traffic did not reach every port");
    end
    if (errors == 0) begin
      $display("xprop: lane PASSED");
    end else begin
      $error("xprop: lane FAILED with %0d errors", errors);
    end
    $finish;
  end

endmodule
