// Lane unit testbench

module lane_tb;
  import dlf_lane_pkg::*;

  localparam longint CYCLE_LIMIT = 2000000;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         vec_valid = 1'b0;
  logic [11:0]  vec_tag = '0;
  logic [511:0] vec_data = '0;
  logic         upd_valid;
  logic [11:0]  upd_tag;
  logic [31:0]  upd_code_rate;
  logic [31:0]  upd_carr_rate;
  logic         msr_valid;
  logic [127:0] msr_data;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [12:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_done;
  logic         cfg_error;
  logic [31:0]  cfg_rdata;
  logic [7:0]   scan_out;

  dlf_lane u_lane (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .vec_valid     (vec_valid),
    .vec_tag       (vec_tag),
    .vec_data      (vec_data),
    .upd_valid     (upd_valid),
    .upd_tag       (upd_tag),
    .upd_code_rate (upd_code_rate),
    .upd_carr_rate (upd_carr_rate),
    .msr_valid     (msr_valid),
    .msr_data      (msr_data),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_done      (cfg_done),
    .cfg_error     (cfg_error),
    .cfg_rdata     (cfg_rdata),
    .scan_in       (8'd0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_out      (scan_out)
  );

  initial begin
    forever #5 core_clk = ~core_clk;
  end

  // cycle n lies between rising edges n and n + 1
  longint cycle = 0;
  int     errors = 0;
  int     results;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("lane_tb: ERROR at cycle %0d: %s", cycle, message);
  endtask

  // expected starts and updates
  longint arrival_queue [$];
  longint arrival_tag [$];
  longint start_queue [$];
  longint start_tag_queue [$];
  longint array_free = 0;
  longint max_wait = 0;
  int     vectors_out = 0;
  int     vectors_in = 0;

  // coverage of the hazards
  int parked = 0;
  int bypass_before_read = 0;
  int bypass_after_read = 0;
  int read_delayed = 0;
  int config_retry = 0;
  int config_wait = 0;
  int config_blocked = 0;
  int fetch_delayed = 0;
  int buffer_full = 0;
  int array_limited = 0;
  int arrival_limited = 0;
  longint window_end = -1;
  logic read_done = 1'b0;

  // Check every start against s = max(a + 4, f)
  always @(posedge core_clk) begin
    if (rst_n) begin
      if (u_lane.u_buffer.in_valid) begin
        longint expected;
        expected = (cycle + PREFETCH_CYCLES > array_free) ? cycle + PREFETCH_CYCLES : array_free;
        if (expected - cycle > max_wait) begin
          max_wait = expected - cycle;
        end
        if (expected - cycle > WAIT_ALLOWANCE) begin
          fail($sformatf("vector %0d would wait %0d cycles", u_lane.u_buffer.in_tag, expected - cycle));
        end
        if (expected == cycle + PREFETCH_CYCLES) begin
          arrival_limited++;
        end else begin
          array_limited++;
        end
        array_free = expected + PASSES;
        arrival_queue.push_back(expected);
        arrival_tag.push_back(longint'(u_lane.u_buffer.in_tag));
        vectors_in++;
      end

      if (u_lane.start) begin
        if (arrival_queue.size() == 0) begin
          fail("start without a vector");
        end else begin
          longint expected;
          longint tag;
          expected = arrival_queue.pop_front();
          tag = arrival_tag.pop_front();
          if (cycle != expected) begin
            fail($sformatf("tag %0d started in cycle %0d, expected %0d", tag, cycle, expected));
          end
          if (longint'(u_lane.start_tag) != tag) begin
            fail($sformatf("start tag %0d, expected %0d", u_lane.start_tag, tag));
          end
          start_queue.push_back(cycle);
          start_tag_queue.push_back(tag);
        end
      end

      // check each update at s + P + 18 and record it
      if (upd_valid || msr_valid) begin
        if (!(upd_valid && msr_valid)) begin
          fail("update and measurement apart");
        end
        if (start_queue.size() == 0) begin
          fail("update without a start");
        end else begin
          longint started;
          longint tag;
          started = start_queue.pop_front();
          tag = start_tag_queue.pop_front();
          if (cycle != started + START_TO_UPDATE) begin
            fail($sformatf("update of tag %0d in cycle %0d, expected %0d", tag, cycle, started + START_TO_UPDATE));
          end
          if (longint'(upd_tag) != tag) begin
            fail($sformatf("update tag %0d, expected %0d", upd_tag, tag));
          end
        end
        $fdisplay(results, "U %0d %0d %0d %032h", upd_tag, upd_code_rate, upd_carr_rate, msr_data);
        vectors_out++;
      end
    end
  end

  // Count the hazards the bench is meant to reach
  always @(posedge core_clk) begin
    if (rst_n) begin
      if (u_lane.u_state_port.direct_park) begin
        parked++;
      end
      if (u_lane.u_state_port.fs_rd) begin
        window_end = cycle + FS_USE - FS_READ_OPEN;
        read_done = 1'b0;
      end
      if (u_lane.u_state_port.read_go) begin
        read_done = 1'b1;
      end
      if (u_lane.fs_wr && u_lane.fs_wr_channel == u_lane.u_state_port.read_channel && cycle < window_end) begin
        if (read_done) begin
          bypass_after_read++;
        end else begin
          bypass_before_read++;
        end
      end
      if (u_lane.u_state_port.read_pending && !u_lane.u_state_port.read_go) begin
        read_delayed++;
      end
      if (u_lane.u_config_engine.engine_state == u_lane.u_config_engine.MERGE
          && u_lane.u_config_engine.request_write && !u_lane.u_config_engine.memory_grant) begin
        config_retry++;
      end
      if (u_lane.u_config_engine.engine_state == u_lane.u_config_engine.ACCESS
          && !u_lane.u_config_engine.is_weight && u_lane.channel_busy) begin
        config_wait++;
      end
      if (u_lane.u_config_engine.engine_state == u_lane.u_config_engine.ACCESS
          && !u_lane.u_config_engine.memory_grant
          && (u_lane.u_config_engine.is_weight || !u_lane.channel_busy)) begin
        config_blocked++;
      end
      if (u_lane.u_buffer.fetch_ready && !u_lane.u_buffer.fetch_first && !u_lane.u_buffer.odd_phase) begin
        fetch_delayed++;
      end
      if (&u_lane.u_buffer.slot_valid && u_lane.u_buffer.array_count != 0) begin
        buffer_full++;
      end
    end
  end

  // Record configuration completions
  logic cfg_outstanding = 1'b0;
  logic cfg_issue = 1'b0;
  logic cfg_issue_write;
  logic [12:0] cfg_issue_addr;

  always @(posedge core_clk) begin
    if (cfg_issue) begin
      cfg_outstanding <= 1'b1;
    end
    if (cfg_done) begin
      if (!cfg_outstanding) begin
        fail("cfg_done without a request");
      end
      cfg_outstanding <= 1'b0;
      $fdisplay(results, "C %0d %04h %08h %0d", cfg_issue_write, cfg_issue_addr, cfg_rdata, cfg_error);
    end
  end

  // driver model of the array, as the ingress keeps it
  longint driver_free = 0;

  function automatic logic admissible(input longint now);
    longint arrive;
    longint begins;
    arrive = now + 1;
    begins = (arrive + PREFETCH_CYCLES > driver_free) ? arrive + PREFETCH_CYCLES : driver_free;
    return (begins - arrive) <= WAIT_ALLOWANCE;
  endfunction

  task automatic next_cycle();
    @(negedge core_clk);
    vec_valid = 1'b0;
    cfg_valid = 1'b0;
    cfg_issue = 1'b0;
    if (cycle > CYCLE_LIMIT) begin
      fail("cycle limit reached");
      $finish;
    end
  endtask

  // Run the command file
  initial begin
    string  stimulus_name;
    string  results_name;
    string  line;
    int     stimulus;
    longint last_issue;
    int     delayed;
    int     line_number;

    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("results=%s", results_name)) begin
      $display("lane_tb: ERROR +stimulus= and +results= are required");
      $fatal(1);
    end
    stimulus = $fopen(stimulus_name, "r");
    results = $fopen(results_name, "w");
    if (stimulus == 0 || results == 0) begin
      $display("lane_tb: ERROR cannot open %s or %s", stimulus_name, results_name);
      $fatal(1);
    end

    // hold reset for 16 cycles
    repeat (16) next_cycle();
    rst_n = 1'b1;
    next_cycle();
    last_issue = cycle;
    delayed = 0;
    line_number = 0;

    while ($fgets(line, stimulus) > 0) begin
      string  command;
      longint delay;
      longint tag;
      logic [511:0] data;
      int     write;
      int     addr;
      logic [31:0] wdata;
      int     strb;
      int     exact;

      line_number++;
      if ($sscanf(line, "%s", command) != 1) begin
        continue;
      end

      case (command)
        "V": begin
          if ($sscanf(line, "V %d %d %h %d", delay, tag, data, exact) != 4) begin
            fail($sformatf("bad line %0d", line_number));
          end
          while (cycle < last_issue + delay) begin
            next_cycle();
          end
          while (!admissible(cycle)) begin
            if (exact != 0) begin
              fail($sformatf("line %0d cannot be sent in cycle %0d", line_number, cycle));
            end
            delayed++;
            next_cycle();
          end
          vec_valid = 1'b1;
          vec_tag = 12'(tag);
          vec_data = data;
          if (cycle + 1 + PREFETCH_CYCLES > driver_free) begin
            driver_free = cycle + 1 + PREFETCH_CYCLES + PASSES;
          end else begin
            driver_free = driver_free + PASSES;
          end
          last_issue = cycle;
          next_cycle();
        end

        "C": begin
          if ($sscanf(line, "C %d %d %h %h %d %d", delay, write, addr, wdata, strb, exact) != 6) begin
            fail($sformatf("bad line %0d", line_number));
          end
          while (cfg_outstanding || cfg_issue) begin
            if (exact != 0) begin
              fail($sformatf("line %0d found a request outstanding", line_number));
            end
            next_cycle();
          end
          while (cycle < last_issue + delay) begin
            next_cycle();
          end
          cfg_valid = 1'b1;
          cfg_write = (write != 0);
          cfg_addr = 13'(addr);
          cfg_wdata = wdata;
          cfg_wstrb = 4'(strb);
          cfg_issue = 1'b1;
          cfg_issue_write = (write != 0);
          cfg_issue_addr = 13'(addr);
          last_issue = cycle;
          next_cycle();
        end

        "S": begin
          while (cfg_outstanding || cfg_issue) begin
            next_cycle();
          end
          last_issue = cycle;
        end

        "D": begin
          if ($sscanf(line, "D %d", delay) != 1) begin
            fail($sformatf("bad line %0d", line_number));
          end
          repeat (delay) next_cycle();
          last_issue = cycle;
        end

        default: begin
          fail($sformatf("unknown command on line %0d", line_number));
        end
      endcase
    end

    // drain the lane
    while (cfg_outstanding || cfg_issue || vectors_out < vectors_in || arrival_queue.size() != 0) begin
      next_cycle();
    end
    repeat (60) next_cycle();
    if (vectors_out != vectors_in) begin
      fail("vectors lost");
    end

    $fdisplay(results, "K vectors %0d", vectors_in);
    $fdisplay(results, "K driver_delays %0d", delayed);
    $fdisplay(results, "K max_wait %0d", max_wait);
    $fdisplay(results, "K arrival_limited %0d", arrival_limited);
    $fdisplay(results, "K array_limited %0d", array_limited);
    $fdisplay(results, "K buffer_full %0d", buffer_full);
    $fdisplay(results, "K fetch_delayed %0d", fetch_delayed);
    $fdisplay(results, "K parked %0d", parked);
    $fdisplay(results, "K bypass_before_read %0d", bypass_before_read);
    $fdisplay(results, "K bypass_after_read %0d", bypass_after_read);
    $fdisplay(results, "K read_delayed %0d", read_delayed);
    $fdisplay(results, "K config_wait %0d", config_wait);
    $fdisplay(results, "K config_blocked %0d", config_blocked);
    $fdisplay(results, "K config_retry %0d", config_retry);
    $fdisplay(results, "K cycles %0d", cycle);
    $fdisplay(results, "K errors %0d", errors);
    $fclose(results);
    $fclose(stimulus);
    $display("lane_tb: %0d vectors, %0d cycles, %0d errors", vectors_in, cycle, errors);
    if (errors != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
