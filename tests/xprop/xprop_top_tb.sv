// Top four-state reset testbench

`timescale 1ns / 1ps

module xprop_top_tb;

  // The delays are in ns with ps precision. Without a time unit the simulator
  // takes 1 ns / 1 ns and rounds a quarter period to zero.
  localparam real PERIOD = 0.724;
  localparam real SETTLE = 0.181;
  localparam int RESET_EDGES = 16;
  localparam int ACCESS_LIMIT = 4000;
  localparam int QUEUE_SIZE = 256;

  localparam logic [17:0] BROADCAST = 18'h30000;
  localparam logic [17:0] GAIN_SET = 18'h31000;
  localparam logic [17:0] CLEAR = 18'h31020;
  localparam logic [17:0] ID = 18'h3F000;
  localparam logic [17:0] PARAMS = 18'h3F004;
  localparam logic [17:0] DROPPED = 18'h3F008;
  localparam logic [17:0] UNMAPPED = 18'h3E000;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         tap_valid;
  logic         tap_ready;
  logic [11:0]  tap_tag;
  logic [511:0] tap_data;
  logic         nco_valid;
  logic         nco_ready;
  logic [11:0]  nco_tag;
  logic [31:0]  nco_code_rate;
  logic [31:0]  nco_carr_rate;
  logic         meas_valid;
  logic         meas_ready;
  logic [127:0] meas_data;
  logic         reg_clk_out;
  logic         reg_rst_n;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [17:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [17:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic [7:0]   scan_in;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_out;

  dlf_top dut (.*);

  // Bench state
  int cycle = 0;
  int errors = 0;
  int checks = 0;
  bit checking = 1'b0;
  bit traffic = 1'b0;
  bit manager_on = 1'b0;
  bit skip_reg_reset = 1'b0;
  int beats_sent = 0;
  int updates = 0;
  int measurements = 0;
  int data_unknown = 0;
  int responses = 0;
  int slverr = 0;
  int dropped_accesses = 0;
  bit [31:0] random_state;

  // Control outputs, as the interface guide lists them
  localparam int CONTROLS = 12;
  localparam string CONTROL_NAMES [CONTROLS] = '{"tap_ready", "nco_valid", "meas_valid", "reg_clk_out",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp", "s_axil_arready", "s_axil_rvalid",
    "s_axil_rresp", "scan_out"};
  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];
  int last_unknown [CONTROLS];

  function automatic bit control_unknown(int index);
    case (index)
      0: return $isunknown(tap_ready);
      1: return $isunknown(nco_valid);
      2: return $isunknown(meas_valid);
      3: return $isunknown(reg_clk_out);
      4: return $isunknown(s_axil_awready);
      5: return $isunknown(s_axil_wready);
      6: return $isunknown(s_axil_bvalid);
      7: return $isunknown(s_axil_bresp);
      8: return $isunknown(s_axil_arready);
      9: return $isunknown(s_axil_rvalid);
      10: return $isunknown(s_axil_rresp);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  function automatic string control_text();
    return $sformatf({"tap_ready %b nco_valid %b meas_valid %b reg_clk_out %b awready %b wready %b bvalid %b",
                      " bresp %b arready %b rvalid %b rresp %b scan_out %b"},
                     tap_ready, nco_valid, meas_valid, reg_clk_out, s_axil_awready, s_axil_wready, s_axil_bvalid,
                     s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, scan_out);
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

  // Check the control outputs in both phases of every cycle once the power-up resets have been released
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
        $error("xprop: unknown control output at cycle %0d, %s phase: %s", cycle, phase, control_text());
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

  // Correlator array: beats when traffic runs, unknown data between them
  always @(posedge core_clk) begin
    bit taken;
    taken = tap_valid === 1'b1 && tap_ready === 1'b1;
    beats_sent += taken;
    if (nco_valid === 1'b1 && nco_ready === 1'b1) begin
      updates++;
      data_unknown += $isunknown({nco_tag, nco_code_rate, nco_carr_rate});
    end
    if (meas_valid === 1'b1 && meas_ready === 1'b1) begin
      measurements++;
      data_unknown += $isunknown(meas_data);
    end
    #(SETTLE);
    if (tap_valid !== 1'b1 || taken) begin
      tap_valid = traffic && draw() % 4 != 0;
      if (tap_valid) begin
        tap_tag = draw() % 16 == 0 ? 12'(3072 + draw() % 1024) : 12'(draw() % 3072);
        for (int word = 0; word < 16; word++) begin
          tap_data[32 * word +: 32] = draw();
        end
      end else begin
        tap_tag = 'x;
        tap_data = 'x;
      end
    end
    nco_ready = draw() % 4 != 0;
    meas_ready = draw() % 3 != 0;
  end

  // AXI4-Lite manager on reg_clk_out, serving a queue of accesses
  logic        queue_write [QUEUE_SIZE];
  logic [17:0] queue_address [QUEUE_SIZE];
  logic [31:0] queue_data [QUEUE_SIZE];
  int queue_head = 0;
  int queue_tail = 0;
  int access_edges = 0;
  bit busy = 1'b0;
  bit address_done;
  bit data_done;

  task automatic enqueue(bit write, logic [17:0] address, logic [31:0] data);
    queue_write[queue_tail % QUEUE_SIZE] = write;
    queue_address[queue_tail % QUEUE_SIZE] = address;
    queue_data[queue_tail % QUEUE_SIZE] = data;
    queue_tail++;
  endtask

  task automatic wait_queue(int limit);
    for (int edges = 0; queue_head != queue_tail || busy; edges++) begin
      if (edges == limit) begin
        errors++;
        $error("xprop: %0d accesses still queued after %0d cycles", queue_tail - queue_head, limit);
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic idle_manager();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_awaddr = 'x;
    s_axil_araddr = 'x;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
  endtask

  always @(posedge reg_clk_out) begin
    if (manager_on && busy) begin
      access_edges++;
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        data_done = 1'b1;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        address_done = 1'b1;
        data_done = 1'b1;
      end
      if ((s_axil_bvalid === 1'b1 && s_axil_bready) || (s_axil_rvalid === 1'b1 && s_axil_rready)) begin
        responses++;
        slverr += (s_axil_bvalid ? s_axil_bresp : s_axil_rresp) == 2'b10;
        data_unknown += s_axil_rvalid && $isunknown(s_axil_rdata);
        busy = 1'b0;
        queue_head++;
      end else if (access_edges > ACCESS_LIMIT) begin
        errors++;
        $error("xprop: access to %h has had no response for %0d register cycles", queue_address[queue_head % QUEUE_SIZE],
               ACCESS_LIMIT);
        busy = 1'b0;
        queue_head++;
      end
    end
    #(SETTLE);
    if (!manager_on) begin
      idle_manager();
      busy = 1'b0;
    end else if (!busy && queue_head != queue_tail) begin
      busy = 1'b1;
      address_done = 1'b0;
      data_done = 1'b0;
      access_edges = 0;
      if (queue_write[queue_head % QUEUE_SIZE]) begin
        s_axil_awaddr = queue_address[queue_head % QUEUE_SIZE];
        s_axil_wdata = queue_data[queue_head % QUEUE_SIZE];
        s_axil_wstrb = 4'hF;
      end else begin
        s_axil_araddr = queue_address[queue_head % QUEUE_SIZE];
      end
    end
    if (manager_on && busy) begin
      s_axil_awvalid = queue_write[queue_head % QUEUE_SIZE] && !address_done;
      s_axil_wvalid = queue_write[queue_head % QUEUE_SIZE] && !data_done;
      s_axil_arvalid = !queue_write[queue_head % QUEUE_SIZE] && !address_done;
    end else begin
      idle_manager();
    end
    s_axil_bready = draw() % 3 != 0;
    s_axil_rready = draw() % 3 != 0;
  end

  // Take the manager through a register reset: its access ends without a response
  task automatic manager_reset();
    manager_on = 1'b0;
    idle_manager();
    if (busy) begin
      busy = 1'b0;
      queue_head++;
      dropped_accesses++;
    end
  endtask

  // Load a gain set and weight profile 0 into every lane, after clearing their memories
  task automatic load_configuration();
    enqueue(1'b1, CLEAR, 32'h0);
    enqueue(1'b1, GAIN_SET, {7'd0, 5'd3, 5'd9, 5'd5, 5'd12, 5'd6});
    for (int set = 0; set < 4; set++) begin
      for (int word = 0; word < 8; word++) begin
        enqueue(1'b1, BROADCAST + 18'((set * 8 + word) * 4), draw());
      end
    end
  endtask

  // Mix reads and writes of every region with the traffic
  task automatic queue_accesses();
    enqueue(1'b0, ID, 32'h0);
    enqueue(1'b0, PARAMS, 32'h0);
    enqueue(1'b0, DROPPED, 32'h0);
    enqueue(1'b1, 18'h8000 * 18'(draw() % 6) + 18'h1004, draw());
    enqueue(1'b0, 18'h8000 * 18'(draw() % 6) + 18'h2000 + 18'(draw() % 2048) * 4, 32'h0);
    enqueue(1'b0, 18'h8000 * 18'(draw() % 6) + 18'h4000 + 18'(draw() % 4096) * 4, 32'h0);
    enqueue(1'b0, UNMAPPED, 32'h0);
    enqueue(1'b1, UNMAPPED, draw());
  endtask

  task automatic run_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Drive a reset input at a point between clock edges, since both resets are asynchronous
  task automatic drive_reset(ref logic reset, input logic value);
    @(posedge core_clk);
    #(PERIOD * (0.1 + 0.8 * real'(draw() % 100) / 100.0));
    reset = value;
  endtask

  initial begin
    // Hold the design's own assertions off until the power-up reset has cleared its state
    $assertoff;
    random_state = $urandom | 32'h1;
    skip_reg_reset = $test$plusargs("skip_reg_reset");
    if (skip_reg_reset) begin
      $display("xprop: the register reset is left high at power-up");
    end

    // Power up in functional mode with both resets low and nothing offered
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    reg_rst_n = skip_reg_reset;
    tap_valid = 1'b0;
    tap_tag = 'x;
    tap_data = 'x;
    nco_ready = 1'b0;
    meas_ready = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    idle_manager();
    $display("xprop: power-up reset of %0d cycles from an unknown state", RESET_EDGES + 4);
    run_cycles(RESET_EDGES + 4);
    drive_reset(core_rst_n, 1'b1);
    run_cycles(3);
    drive_reset(reg_rst_n, 1'b1);
    checking = 1'b1;
    manager_on = 1'b1;
    run_cycles(8);
    $asserton;

    // Configure every lane, then run beats alongside accesses
    $display("xprop: cycle %0d, clearing and configuring the lanes", cycle);
    load_configuration();
    wait_queue(3000);
    $display("xprop: cycle %0d, traffic", cycle);
    traffic = 1'b1;
    queue_accesses();
    run_cycles(300);

    // Core reset alone in mid-traffic, with an access under way
    $display("xprop: cycle %0d, core reset alone for %0d cycles", cycle, RESET_EDGES);
    enqueue(1'b1, 18'h8000 * 18'(draw() % 6) + 18'h2000 + 18'(draw() % 2048) * 4, draw());
    run_cycles(2);
    drive_reset(core_rst_n, 1'b0);
    run_cycles(RESET_EDGES);
    drive_reset(core_rst_n, 1'b1);
    queue_accesses();
    run_cycles(300);

    // Register reset alone in mid-access
    $display("xprop: cycle %0d, register reset alone for %0d cycles", cycle, RESET_EDGES);
    wait_queue(3000);
    enqueue(1'b1, 18'h8000 * 18'(draw() % 6) + 18'h4000 + 18'(draw() % 4096) * 4, draw());
    run_cycles(3);
    drive_reset(reg_rst_n, 1'b0);
    manager_reset();
    run_cycles(RESET_EDGES);
    drive_reset(reg_rst_n, 1'b1);
    manager_on = 1'b1;
    queue_accesses();
    run_cycles(300);

    // Both resets together
    $display("xprop: cycle %0d, both resets for %0d cycles", cycle, RESET_EDGES);
    wait_queue(3000);
    queue_accesses();
    run_cycles(5);
    drive_reset(core_rst_n, 1'b0);
    drive_reset(reg_rst_n, 1'b0);
    manager_reset();
    run_cycles(RESET_EDGES);
    drive_reset(reg_rst_n, 1'b1);
    drive_reset(core_rst_n, 1'b1);
    manager_on = 1'b1;
    queue_accesses();
    run_cycles(300);
    wait_queue(3000);
    traffic = 1'b0;
    run_cycles(120);

    // Report
    $display("xprop: %0d cycles, %0d checks of the control outputs, %0d with an unknown value", cycle, checks, errors);
    $display("xprop: %0d beats, %0d updates, %0d measurements, %0d responses (%0d SLVERR), %0d accesses dropped by a reset",
             beats_sent, updates, measurements, responses, slverr, dropped_accesses);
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
    if (beats_sent == 0 || updates == 0 || measurements == 0 || responses == 0) begin
      errors++;
      $error("xprop: the traffic did not reach every port");
    end
    if (errors == 0) begin
      $display("xprop: top PASSED");
    end else begin
      $error("xprop: top FAILED with %0d errors", errors);
    end
    $finish;
  end

endmodule
