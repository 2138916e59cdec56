// Top-level unit bench

`timescale 1ps/1ps

module tb_top;
  import dlf_lane_pkg::*;

  localparam realtime PERIOD = 724.0;
  localparam int BOUND = 48 + PASSES;
  localparam int TIMEOUT = 20000;

  // clock and resets
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #362 core_clk = !core_clk;

  // ports
  logic         tap_valid = 1'b0;
  logic         tap_ready;
  logic [11:0]  tap_tag = '0;
  logic [511:0] tap_data = '0;
  logic         nco_valid;
  logic         nco_ready = 1'b1;
  logic [11:0]  nco_tag;
  logic [31:0]  nco_code_rate;
  logic [31:0]  nco_carr_rate;
  logic         meas_valid;
  logic         meas_ready = 1'b1;
  logic [127:0] meas_data;
  logic         reg_clk_out;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [17:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [17:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic [7:0]   scan_out;

  dlf_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .tap_valid      (tap_valid),
    .tap_ready      (tap_ready),
    .tap_tag        (tap_tag),
    .tap_data       (tap_data),
    .nco_valid      (nco_valid),
    .nco_ready      (nco_ready),
    .nco_tag        (nco_tag),
    .nco_code_rate  (nco_code_rate),
    .nco_carr_rate  (nco_carr_rate),
    .meas_valid     (meas_valid),
    .meas_ready     (meas_ready),
    .meas_data      (meas_data),
    .reg_clk_out    (reg_clk_out),
    .reg_rst_n      (reg_rst_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_in        (8'd0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_out       (scan_out)
  );

  // edge index of a time on the core clock
  function automatic longint edge_of(realtime moment);
    return longint'((moment - 362.0) / PERIOD + 0.5);
  endfunction

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // ------------------------------------------------------------------
  // tap source

  typedef struct {
    logic [11:0]  tag;
    logic [511:0] data;
  } beat_t;

  typedef struct {
    logic [511:0] data;
    longint       accepted;
  } expect_t;

  beat_t   beats [$];
  longint  accept_edges [int][$];
  longint  output_edges [int][$];
  int      output_lanes [int][$];
  expect_t expect_update [int][$];
  expect_t expect_measure [int][$];
  int      tap_gap_percent = 0;
  int      accepted_beats = 0;
  int      accepted_invalid = 0;
  int      pending_updates = 0;
  int      pending_measures = 0;
  int      lane_updates [6] = '{0, 0, 0, 0, 0, 0};
  int      lane_measures [6] = '{0, 0, 0, 0, 0, 0};
  longint  first_accept = -1;
  longint  last_accept = -1;
  beat_t   offered;

  always @(posedge core_clk) begin
    longint now_edge;
    expect_t entry;
    now_edge = edge_of($realtime);
    if (tap_valid && tap_ready) begin
      accepted_beats++;
      if (first_accept < 0) begin
        first_accept = now_edge;
      end
      last_accept = now_edge;
      if (offered.tag >= 12'd3072) begin
        accepted_invalid++;
      end else begin
        entry.data = offered.data;
        entry.accepted = now_edge;
        expect_update[int'(offered.tag)].push_back(entry);
        accept_edges[int'(offered.tag)].push_back(now_edge);
        expect_measure[int'(offered.tag)].push_back(entry);
        pending_updates++;
        pending_measures++;
        lane_updates[int'(offered.tag) % 6]++;
        lane_measures[int'(offered.tag) % 6]++;
      end
    end
    if (!tap_valid || tap_ready) begin
      if (beats.size() > 0 && $urandom_range(99) >= tap_gap_percent) begin
        offered = beats.pop_front();
        tap_valid <= 1'b1;
        tap_tag <= offered.tag;
        tap_data <= offered.data;
      end else begin
        tap_valid <= 1'b0;
      end
    end
  end

  function automatic logic [511:0] random_data();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic void queue_beat(int tag);
    beat_t beat;
    beat.tag = 12'(tag);
    beat.data = random_data();
    beats.push_back(beat);
  endfunction

  // ------------------------------------------------------------------
  // lane port monitor

  int arrival_shortest [6] = '{99, 99, 99, 99, 99, 99};
  int arrival_longest [6] = '{0, 0, 0, 0, 0, 0};
  int return_longest [6] = '{0, 0, 0, 0, 0, 0};

  function automatic int band_stages(int lane);
    return (lane < 3) ? 3 - lane : lane - 2;
  endfunction

  always @(posedge core_clk) begin
    longint now_edge;
    int tag;
    int distance;
    now_edge = edge_of($realtime);
    if (started) begin
      for (int lane = 0; lane < 6; lane++) begin
        // the lane input register loads at this edge
        if (dut.vec_valid[lane]) begin
          tag = int'(dut.vec_tag[lane]);
          if (tag % 6 != lane) begin
            fail($sformatf("tag %0d sent to lane %0d", tag, lane));
          end else if (!accept_edges.exists(tag) || accept_edges[tag].size() == 0) begin
            fail($sformatf("lane %0d got tag %0d without a beat", lane, tag));
          end else begin
            distance = int'(now_edge - accept_edges[tag].pop_front());
            if (distance < arrival_shortest[lane]) begin
              arrival_shortest[lane] = distance;
            end
            if (distance > arrival_longest[lane]) begin
              arrival_longest[lane] = distance;
            end
            if (distance != band_stages(lane) + 2) begin
              fail($sformatf("tag %0d reached lane %0d %0d edges after its beat", tag, lane, distance));
            end
          end
        end
        // the lane output register loaded at the previous edge
        if (dut.upd_valid[lane]) begin
          output_edges[int'(dut.upd_tag[lane])].push_back(now_edge - 1);
          output_lanes[int'(dut.upd_tag[lane])].push_back(lane);
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // output sinks and scoreboard

  bit      started = 1'b0;
  int      nco_ready_percent = 100;
  int      meas_ready_percent = 100;
  bit      check_latency = 1'b1;
  int      longest_latency = 0;
  longint  last_update = -1;
  longint  last_measure = -1;
  int      updates_seen = 0;
  int      measures_seen = 0;

  always @(posedge core_clk) begin
    longint now_edge;
    expect_t entry;
    int latency;
    now_edge = edge_of($realtime);

    if (started && nco_valid && nco_ready) begin
      updates_seen++;
      last_update = now_edge;
      if (!expect_update.exists(int'(nco_tag)) || expect_update[int'(nco_tag)].size() == 0) begin
        fail($sformatf("update for tag %0d without a beat", nco_tag));
      end else begin
        entry = expect_update[int'(nco_tag)].pop_front();
        pending_updates--;
        lane_updates[int'(nco_tag) % 6]--;
        if (nco_code_rate != (entry.data[31:0] ^ entry.data[287:256]) || nco_carr_rate != entry.data[511:480]) begin
          fail($sformatf("update for tag %0d carries wrong rates", nco_tag));
        end
        if (output_edges.exists(int'(nco_tag)) && output_edges[int'(nco_tag)].size() > 0) begin
          int lane;
          int distance;
          lane = output_lanes[int'(nco_tag)].pop_front();
          distance = int'(now_edge - output_edges[int'(nco_tag)].pop_front());
          if (check_latency && distance > return_longest[lane]) begin
            return_longest[lane] = distance;
          end
          if (check_latency && distance > band_stages(lane) + 8) begin
            fail($sformatf("tag %0d left the port %0d edges after lane %0d output", nco_tag, distance, lane));
          end
        end else begin
          fail($sformatf("update for tag %0d never left a lane", nco_tag));
        end
        latency = int'(now_edge - entry.accepted);
        if (check_latency && latency > longest_latency) begin
          longest_latency = latency;
        end
        if (check_latency && latency > BOUND) begin
          fail($sformatf("tag %0d latency %0d above %0d", nco_tag, latency, BOUND));
        end
      end
    end

    if (started && meas_valid && meas_ready) begin
      measures_seen++;
      last_measure = now_edge;
      if (!expect_measure.exists(int'(meas_data[11:0])) || expect_measure[int'(meas_data[11:0])].size() == 0) begin
        fail($sformatf("measurement for tag %0d without a beat", meas_data[11:0]));
      end else begin
        entry = expect_measure[int'(meas_data[11:0])].pop_front();
        pending_measures--;
        lane_measures[int'(meas_data[11:0]) % 6]--;
        if (meas_data[127:12] != entry.data[127:12]) begin
          fail($sformatf("measurement for tag %0d carries wrong data", meas_data[11:0]));
        end
      end
    end

    nco_ready <= ($urandom_range(99) < nco_ready_percent);
    meas_ready <= ($urandom_range(99) < meas_ready_percent);
  end

  // drop expectations of beats lost in a core reset
  function automatic void flush_before(longint edge_limit);
    foreach (accept_edges[tag]) begin
      while (accept_edges[tag].size() > 0 && accept_edges[tag][0] < edge_limit) begin
        void'(accept_edges[tag].pop_front());
      end
    end
    foreach (output_edges[tag]) begin
      while (output_edges[tag].size() > 0 && output_edges[tag][0] < edge_limit) begin
        void'(output_edges[tag].pop_front());
        void'(output_lanes[tag].pop_front());
      end
    end
    foreach (expect_update[tag]) begin
      while (expect_update[tag].size() > 0 && expect_update[tag][0].accepted < edge_limit) begin
        void'(expect_update[tag].pop_front());
        pending_updates--;
        lane_updates[tag % 6]--;
      end
    end
    foreach (expect_measure[tag]) begin
      while (expect_measure[tag].size() > 0 && expect_measure[tag][0].accepted < edge_limit) begin
        void'(expect_measure[tag].pop_front());
        pending_measures--;
        lane_measures[tag % 6]--;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // AXI4-Lite manager on reg_clk_out

  typedef struct {
    logic        write;
    logic [17:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          data_delay;
  } command_t;

  typedef struct {
    logic [1:0]  resp;
    logic [31:0] data;
    realtime     handshake;
    realtime     finished;
    bit          aborted;
  } result_t;

  command_t write_commands [$];
  command_t read_commands [$];
  result_t  write_results [$];
  result_t  read_results [$];
  int       response_ready_percent = 100;

  bit       write_active = 1'b0;
  bit       address_sent;
  bit       data_sent;
  int       data_wait;
  result_t  write_result;
  bit       read_active = 1'b0;
  result_t  read_result;

  always @(posedge reg_clk_out) begin
    command_t command;
    if (!reg_rst_n) begin
      if (write_active) begin
        write_result.aborted = 1'b1;
        write_results.push_back(write_result);
      end
      write_active = 1'b0;
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_bready <= 1'b0;
    end else if (!write_active) begin
      if (s_axil_bvalid && s_axil_bready) begin
        fail("write response without an access");
      end
      if (write_commands.size() > 0) begin
        command = write_commands.pop_front();
        write_active = 1'b1;
        address_sent = 1'b0;
        data_sent = 1'b0;
        data_wait = command.data_delay;
        write_result = '{resp: 2'b11, data: 32'd0, handshake: 0.0, finished: 0.0, aborted: 1'b0};
        s_axil_awvalid <= 1'b1;
        s_axil_awaddr <= command.addr;
        s_axil_wdata <= command.data;
        s_axil_wstrb <= command.strb;
        s_axil_wvalid <= (command.data_delay == 0);
      end
      s_axil_bready <= ($urandom_range(99) < response_ready_percent);
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        address_sent = 1'b1;
        write_result.handshake = $realtime;
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_sent = 1'b1;
        s_axil_wvalid <= 1'b0;
      end else if (!s_axil_wvalid && !data_sent) begin
        if (data_wait > 0) begin
          data_wait--;
        end
        if (data_wait <= 1) begin
          s_axil_wvalid <= 1'b1;
        end
      end
      if (s_axil_bvalid && s_axil_bready) begin
        if (!address_sent || !data_sent) begin
          fail("write response before address and data");
        end
        write_result.resp = s_axil_bresp;
        write_result.finished = $realtime;
        write_results.push_back(write_result);
        write_active = 1'b0;
      end
      s_axil_bready <= ($urandom_range(99) < response_ready_percent);
    end
  end

  always @(posedge reg_clk_out) begin
    command_t command;
    if (!reg_rst_n) begin
      if (read_active) begin
        read_result.aborted = 1'b1;
        read_results.push_back(read_result);
      end
      read_active = 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_rready <= 1'b0;
    end else if (!read_active) begin
      if (s_axil_rvalid && s_axil_rready) begin
        fail("read response without an access");
      end
      if (read_commands.size() > 0) begin
        command = read_commands.pop_front();
        read_active = 1'b1;
        read_result = '{resp: 2'b11, data: 32'd0, handshake: 0.0, finished: 0.0, aborted: 1'b0};
        s_axil_arvalid <= 1'b1;
        s_axil_araddr <= command.addr;
      end
      s_axil_rready <= ($urandom_range(99) < response_ready_percent);
    end else begin
      if (s_axil_arvalid && s_axil_arready) begin
        read_result.handshake = $realtime;
        s_axil_arvalid <= 1'b0;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        read_result.resp = s_axil_rresp;
        read_result.data = s_axil_rdata;
        read_result.finished = $realtime;
        read_results.push_back(read_result);
        read_active = 1'b0;
      end
      s_axil_rready <= ($urandom_range(99) < response_ready_percent);
    end
  end

  // no beat may be accepted from the second edge after a memory clear's handshake
  longint clear_handshake = -1;
  bit     clear_open = 1'b0;
  int     clears_seen = 0;

  always @(posedge reg_clk_out) begin
    if (!reg_rst_n) begin
      clear_open = 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready && s_axil_awaddr[14:0] == 15'h1020
          && (s_axil_awaddr[17:15] < 3'd6 || s_axil_awaddr[17:13] == 5'b11000)) begin
        clear_open = 1'b1;
        clear_handshake = edge_of($realtime);
        clears_seen++;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        clear_open = 1'b0;
      end
    end
  end

  // The clear ends in the core domain a few edges before its response.
  always @(posedge core_clk) begin
    if (clear_open && edge_of($realtime) >= clear_handshake + 2) begin
      if (!dut.u_config.clear_running) begin
        clear_open = 1'b0;
      end else if (core_rst_n && tap_valid && tap_ready) begin
        fail($sformatf("beat accepted %0d edges after a memory clear was taken", edge_of($realtime) - clear_handshake));
      end
    end
  end

  // count open accesses and check one at a time
  int open_accesses = 0;

  always @(posedge reg_clk_out) begin
    if (!reg_rst_n) begin
      open_accesses = 0;
    end else begin
      if ((s_axil_awready || s_axil_arready) && open_accesses != 0) begin
        fail("address ready while an access is open");
      end
      if (s_axil_awvalid && s_axil_awready) begin
        open_accesses++;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        open_accesses++;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        open_accesses--;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        open_accesses--;
      end
      if (open_accesses > 1) begin
        fail("two accesses open");
      end
    end
  end

  // ------------------------------------------------------------------
  // lane views

  function automatic int lane_config_count();
    return dut.u_lane0.cfg_arrivals.size() + dut.u_lane1.cfg_arrivals.size()
         + dut.u_lane2.cfg_arrivals.size() + dut.u_lane3.cfg_arrivals.size()
         + dut.u_lane4.cfg_arrivals.size() + dut.u_lane5.cfg_arrivals.size();
  endfunction

  function automatic realtime lane_config_arrival(int lane, int index);
    case (lane)
      0: return dut.u_lane0.cfg_arrivals[index];
      1: return dut.u_lane1.cfg_arrivals[index];
      2: return dut.u_lane2.cfg_arrivals[index];
      3: return dut.u_lane3.cfg_arrivals[index];
      4: return dut.u_lane4.cfg_arrivals[index];
      default: return dut.u_lane5.cfg_arrivals[index];
    endcase
  endfunction

  function automatic int lane_config_size(int lane);
    case (lane)
      0: return dut.u_lane0.cfg_arrivals.size();
      1: return dut.u_lane1.cfg_arrivals.size();
      2: return dut.u_lane2.cfg_arrivals.size();
      3: return dut.u_lane3.cfg_arrivals.size();
      4: return dut.u_lane4.cfg_arrivals.size();
      default: return dut.u_lane5.cfg_arrivals.size();
    endcase
  endfunction

  function automatic logic [31:0] lane_word(int lane, int word);
    case (lane)
      0: return dut.u_lane0.memory.exists(word) ? dut.u_lane0.memory[word] : 32'd0;
      1: return dut.u_lane1.memory.exists(word) ? dut.u_lane1.memory[word] : 32'd0;
      2: return dut.u_lane2.memory.exists(word) ? dut.u_lane2.memory[word] : 32'd0;
      3: return dut.u_lane3.memory.exists(word) ? dut.u_lane3.memory[word] : 32'd0;
      4: return dut.u_lane4.memory.exists(word) ? dut.u_lane4.memory[word] : 32'd0;
      default: return dut.u_lane5.memory.exists(word) ? dut.u_lane5.memory[word] : 32'd0;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // access tasks

  int  closest_config = 1000;
  bit  check_config_delay = 1'b1;

  task automatic wait_result(ref result_t results [$], output result_t result);
    int waited = 0;
    while (results.size() == 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > TIMEOUT) begin
        $fatal(1, "AXI4-Lite access timed out");
      end
    end
    result = results.pop_front();
  endtask

  // check that lane requests arrive five edges or more after the handshake
  task automatic check_arrivals(int previous [6], realtime handshake);
    longint distance;
    for (int lane = 0; lane < 6; lane++) begin
      for (int index = previous[lane]; index < lane_config_size(lane); index++) begin
        distance = edge_of(lane_config_arrival(lane, index)) - edge_of(handshake);
        if (distance < closest_config) begin
          closest_config = int'(distance);
        end
        if (check_config_delay && distance < 5) begin
          fail($sformatf("lane %0d request %0d edges after the handshake", lane, distance));
        end
      end
    end
  endtask

  task automatic axi_write(logic [17:0] addr, logic [31:0] data, logic [3:0] strb, output result_t result,
                           input int data_delay = 0);
    int previous [6];
    for (int lane = 0; lane < 6; lane++) begin
      previous[lane] = lane_config_size(lane);
    end
    write_commands.push_back('{write: 1'b1, addr: addr, data: data, strb: strb, data_delay: data_delay});
    wait_result(write_results, result);
    if (!result.aborted) begin
      check_arrivals(previous, result.handshake);
    end
  endtask

  task automatic axi_read(logic [17:0] addr, output result_t result);
    int previous [6];
    for (int lane = 0; lane < 6; lane++) begin
      previous[lane] = lane_config_size(lane);
    end
    read_commands.push_back('{write: 1'b0, addr: addr, data: 32'd0, strb: 4'd0, data_delay: 0});
    wait_result(read_results, result);
    if (!result.aborted) begin
      check_arrivals(previous, result.handshake);
    end
  endtask

  task automatic expect_write(logic [17:0] addr, logic [31:0] data, logic [3:0] strb, logic [1:0] resp);
    result_t result;
    axi_write(addr, data, strb, result);
    if (result.aborted || result.resp != resp) begin
      fail($sformatf("write 0x%05h: response %0b, expected %0b", addr, result.resp, resp));
    end
  endtask

  task automatic expect_read(logic [17:0] addr, logic [31:0] data, logic [1:0] resp);
    result_t result;
    axi_read(addr, result);
    if (result.aborted || result.resp != resp || result.data != data) begin
      fail($sformatf("read 0x%05h: 0x%08h response %0b, expected 0x%08h response %0b",
                     addr, result.data, result.resp, data, resp));
    end
  endtask

  // ------------------------------------------------------------------
  // reset control and port checks

  realtime core_fall = -1.0;
  realtime core_rise = -1.0;
  realtime reg_fall = -1.0;
  realtime reg_rise = -1.0;

  task automatic pulse_core_reset(int edges);
    #($urandom_range(700) + 10);
    core_rst_n = 1'b0;
    core_fall = $realtime;
    repeat (edges) @(posedge core_clk);
    #($urandom_range(700) + 10);
    core_rst_n = 1'b1;
    core_rise = $realtime;
  endtask

  task automatic pulse_reg_reset(int edges);
    #($urandom_range(700) + 10);
    reg_rst_n = 1'b0;
    reg_fall = $realtime;
    repeat (edges) @(posedge core_clk);
    #($urandom_range(700) + 10);
    reg_rst_n = 1'b1;
    reg_rise = $realtime;
  endtask

  task automatic pulse_both_resets(int edges);
    #($urandom_range(700) + 10);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_fall = $realtime;
    reg_fall = $realtime;
    repeat (edges) @(posedge core_clk);
    #($urandom_range(700) + 10);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_rise = $realtime;
    reg_rise = $realtime;
  endtask

  // Number of rising core edges since a reset edge: edge 1 is the first
  // rising edge after it.
  function automatic longint edges_since(realtime moment);
    return longint'($floor(($realtime - 362.0) / PERIOD)) - longint'($floor((moment - 362.0) / PERIOD));
  endfunction

  // The port signals are sampled after each edge, so a value seen here is
  // the one that the edge loaded.
  always @(negedge core_clk) begin
    longint after_fall;
    longint after_rise;
    if (core_fall >= 0.0) begin
      after_fall = edges_since(core_fall);
      after_rise = (core_rise > core_fall) ? edges_since(core_rise) : -1;
      if (after_fall >= 4 && (after_rise < 0 || after_rise < 4)) begin
        if (tap_ready || nco_valid || meas_valid) begin
          fail($sformatf("port active %0d edges after the core reset fell", after_fall));
        end
      end
    end
  end

  // no address handshake while the core domain is in reset
  always @(posedge reg_clk_out) begin
    longint after_fall;
    longint after_rise;
    if (core_fall >= 0.0 && ((s_axil_awvalid && s_axil_awready) || (s_axil_arvalid && s_axil_arready))) begin
      after_fall = edges_since(core_fall);
      after_rise = (core_rise > core_fall) ? edges_since(core_rise) : -1;
      if (after_fall >= 5 && (after_rise < 0 || after_rise < 5)) begin
        fail($sformatf("address taken %0d edges after the core reset fell", after_fall));
      end
    end
  end

  // ------------------------------------------------------------------
  // traffic tasks

  task automatic wait_drained(int limit = TIMEOUT);
    int waited = 0;
    while (beats.size() > 0 || tap_valid || pending_updates > 0 || pending_measures > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        $fatal(1, "traffic did not drain: %0d beats queued, %0d updates and %0d measurements open",
               beats.size(), pending_updates, pending_measures);
      end
    end
    repeat (4) @(posedge core_clk);
  endtask

  // Flops start from random values, so assertions wait for the first reset.
  task automatic start_up();
    $assertoff;
    repeat (8) @(posedge core_clk);
    $asserton;
    repeat (12) @(posedge core_clk);
    #100;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    dut.u_lane0.armed = 1'b1;
    dut.u_lane1.armed = 1'b1;
    dut.u_lane2.armed = 1'b1;
    dut.u_lane3.armed = 1'b1;
    dut.u_lane4.armed = 1'b1;
    dut.u_lane5.armed = 1'b1;
    started = 1'b1;
    repeat (12) @(posedge core_clk);
  endtask

  function automatic logic [31:0] dropped_register();
    return dut.u_ingress.dropped;
  endfunction

  // ------------------------------------------------------------------
  // tests

  task automatic test_burst();
    int ready_edges;
    longint epoch;
    $display("burst: 3072 beats in tag order, outputs always ready");
    for (int tag = 0; tag < 3072; tag++) begin
      queue_beat(tag);
    end
    first_accept = -1;
    wait_drained();
    epoch = ((last_update > last_measure) ? last_update : last_measure) - first_accept;
    $display("FIGURE epoch_cycles %0d", epoch);
    $display("FIGURE update_latency %0d", longest_latency);
    $display("FIGURE beats_per_%0d_cycles %0.3f", PASSES, 3072.0 * PASSES / real'(last_accept - first_accept + 1));
    if (epoch > 5760) begin
      fail($sformatf("epoch %0d cycles above 5760", epoch));
    end
  endtask

  task automatic test_lanes();
    $display("lanes: streams to lanes 0, 5 and 2, and a repeated tag");
    for (int index = 0; index < 512; index++) begin
      queue_beat(6 * index);
    end
    wait_drained();
    $display("  lane 0 stream done, longest latency %0d, longest wait %0d", longest_latency, dut.u_lane0.longest_wait);
    for (int index = 0; index < 512; index++) begin
      queue_beat(6 * index + 5);
    end
    wait_drained();
    $display("  lane 5 stream done, longest latency %0d, longest wait %0d", longest_latency, dut.u_lane5.longest_wait);
    for (int index = 0; index < 256; index++) begin
      queue_beat(6 * index + 2);
    end
    wait_drained();
    $display("  lane 2 stream done, longest latency %0d", longest_latency);
    for (int index = 0; index < 200; index++) begin
      queue_beat(7);
    end
    wait_drained();
    $display("  repeated tag done, longest latency %0d", longest_latency);
    for (int index = 0; index < 600; index++) begin
      queue_beat((index % 3 == 0) ? 6 * $urandom_range(511) : $urandom_range(3071));
    end
    wait_drained();
    $display("  lane 0 heavy mix done, longest latency %0d", longest_latency);
    $display("FIGURE update_latency %0d", longest_latency);
  endtask

  task automatic test_invalid();
    int invalid = 0;
    $display("invalid: invalid tags mixed into a burst");
    for (int index = 0; index < 600; index++) begin
      if (index % 3 == 1) begin
        queue_beat(3072 + $urandom_range(1023));
        invalid++;
      end else begin
        queue_beat($urandom_range(3071));
      end
    end
    queue_beat(4095);
    queue_beat(3072);
    invalid += 2;
    wait_drained();
    if (accepted_invalid != invalid) begin
      fail($sformatf("%0d invalid beats accepted, %0d sent", accepted_invalid, invalid));
    end
    expect_read(18'h3F008, 32'(invalid), 2'b00);
    $display("  DROPPED reads %0d", invalid);
  endtask

  task automatic test_random();
    int invalid_before;
    $display("random: random tags, gaps and output stalls");
    tap_gap_percent = 30;
    nco_ready_percent = 60;
    meas_ready_percent = 40;
    check_latency = 1'b0;
    invalid_before = accepted_invalid;
    for (int index = 0; index < 5000; index++) begin
      case ($urandom_range(9))
        0: queue_beat(3072 + $urandom_range(1023));
        1: queue_beat(42);
        2: queue_beat(6 * $urandom_range(511) + 3);
        default: queue_beat($urandom_range(3071));
      endcase
    end
    fork
      begin
        repeat (3000) @(posedge core_clk);
        meas_ready_percent = 0;
        repeat (400) @(posedge core_clk);
        meas_ready_percent = 40;
        nco_ready_percent = 0;
        repeat (400) @(posedge core_clk);
        nco_ready_percent = 60;
      end
    join_none
    wait_drained(60000);
    tap_gap_percent = 0;
    nco_ready_percent = 100;
    meas_ready_percent = 100;
    check_latency = 1'b1;
    expect_read(18'h3F008, 32'(accepted_invalid), 2'b00);
    $display("  %0d beats accepted, %0d invalid", accepted_beats, accepted_invalid - invalid_before);
  endtask

  // A stalled port lets in beats until one lane has reserved all eight of
  // its slots, and never more in any lane.
  task automatic stall_port(int port, bit one_lane);
    int    most [6];
    int    fullest;
    int    deepest;
    string port_name;
    string traffic;
    int    accepted_before;
    int    open_after;
    most = '{0, 0, 0, 0, 0, 0};
    deepest = 0;
    nco_ready_percent = (port == 0) ? 0 : 100;
    meas_ready_percent = (port == 1) ? 0 : 100;
    // A lane 2 and a lane 1 entry ahead of a lane 0 stream are held in the
    // port and the skid register, so that all eight lane 0 entries wait in
    // their FIFO.
    if (one_lane) begin
      queue_beat(2);
      queue_beat(1);
      for (int index = 0; index < 60; index++) begin
        queue_beat(6 * index);
      end
    end else begin
      for (int tag = 0; tag < 300; tag++) begin
        queue_beat(tag);
      end
    end
    repeat (800) begin
      int open_entries;
      int store_entries;
      @(negedge core_clk);
      for (int lane = 0; lane < 6; lane++) begin
        open_entries = (port == 0) ? lane_updates[lane] : lane_measures[lane];
        most[lane] = (open_entries > most[lane]) ? open_entries : most[lane];
      end
      store_entries = (port == 0) ? int'(dut.u_update_collector.g_lane[0].count)
                                  : int'(dut.u_measure_collector.g_lane[0].count);
      deepest = (store_entries > deepest) ? store_entries : deepest;
    end
    fullest = 0;
    for (int lane = 0; lane < 6; lane++) begin
      fullest = (most[lane] > fullest) ? most[lane] : fullest;
    end
    port_name = (port == 0) ? "nco_ready" : "meas_ready";
    traffic = one_lane ? "a lane 0 stream" : "a tag-order burst";
    $display("  %s held low under %s: at most %0d %0d %0d %0d %0d %0d open in lanes 0 to 5, lane 0 store held %0d",
             port_name, traffic, most[0], most[1], most[2], most[3], most[4], most[5], deepest);
    if (fullest != 8) begin
      fail($sformatf("stalled port filled at most %0d slots of a lane, not 8", fullest));
    end
    if (one_lane && (most[0] != 8 || deepest != 7)) begin
      fail($sformatf("lane 0 stream filled %0d slots and %0d store entries, not 8 and 7", most[0], deepest));
    end

    // Let the lane 2 and lane 1 entries and one lane 0 entry leave while
    // lane 0 is idle. The freed slot must take exactly one more lane 0 beat,
    // although the lane could start two back to back.
    if (one_lane) begin
      accepted_before = accepted_beats;
      @(negedge core_clk);
      nco_ready_percent = (port == 0) ? 100 : nco_ready_percent;
      meas_ready_percent = (port == 1) ? 100 : meas_ready_percent;
      repeat (3) @(negedge core_clk);
      nco_ready_percent = (port == 0) ? 0 : nco_ready_percent;
      meas_ready_percent = (port == 1) ? 0 : meas_ready_percent;
      repeat (100) @(negedge core_clk);
      open_after = (port == 0) ? lane_updates[0] : lane_measures[0];
      $display("  three entries let out: %0d beats took the freed slot, %0d lane 0 entries open",
               accepted_beats - accepted_before, open_after);
      if (accepted_beats - accepted_before != 1 || open_after != 8) begin
        fail("a freed slot did not take exactly one beat");
      end
    end
    nco_ready_percent = 100;
    meas_ready_percent = 100;
    wait_drained();
  endtask

  task automatic test_stall();
    $display("stall: each output held low under a tag-order burst and a one-lane stream");
    check_latency = 1'b0;
    for (int port = 0; port < 2; port++) begin
      stall_port(port, 1'b0);
      stall_port(port, 1'b1);
    end
    check_latency = 1'b1;
  endtask

  task automatic test_axi();
    result_t write_result;
    result_t read_result;
    logic [31:0] value;
    longint clear_start;
    longint clear_end;
    int ready_high;
    $display("axi: registers, lanes, broadcast, errors and ordering");

    // top registers
    expect_read(18'h3F000, 32'h444C_4601, 2'b00);
    expect_read(18'h3F004, {16'd0, 4'd6, 4'(PASSES), 3'd0, 5'(MULTIPLIERS)}, 2'b00);
    expect_read(18'h3F008, dropped_register(), 2'b00);
    expect_read(18'h3F00C, 32'd0, 2'b10);
    expect_read(18'h3F00F, 32'd0, 2'b10);
    expect_write(18'h3F000, 32'h1234_5678, 4'hF, 2'b00);
    expect_read(18'h3F000, 32'h444C_4601, 2'b00);
    $display("  top registers done");

    // every lane: weight, gain and filter-state words
    for (int lane = 0; lane < 6; lane++) begin
      expect_write(18'(lane * 'h8000 + 'h0000), 32'hA000_0000 + lane, 4'hF, 2'b00);
      expect_write(18'(lane * 'h8000 + 'h0FFC), 32'hB000_0000 + lane, 4'hF, 2'b00);
      expect_write(18'(lane * 'h8000 + 'h101C), 32'hC000_0000 + lane, 4'hF, 2'b00);
      expect_write(18'(lane * 'h8000 + 'h7FFC), 32'hD000_0000 + lane, 4'hF, 2'b00);
    end
    for (int lane = 0; lane < 6; lane++) begin
      expect_read(18'(lane * 'h8000 + 'h0000), 32'hA000_0000 + lane, 2'b00);
      expect_read(18'(lane * 'h8000 + 'h0FFC), 32'hB000_0000 + lane, 2'b00);
      expect_read(18'(lane * 'h8000 + 'h101C), 32'hC000_0000 + lane, 2'b00);
      expect_read(18'(lane * 'h8000 + 'h7FFE), 32'hD000_0000 + lane, 2'b00);
      if (lane_word(lane, 'h1FFF) != 32'hD000_0000 + lane) begin
        fail($sformatf("lane %0d last magnitude word not written", lane));
      end
    end
    $display("  lane maps done");

    // byte strobes
    expect_write(18'h0_8100, 32'h1122_3344, 4'hF, 2'b00);
    expect_write(18'h0_8100, 32'hAABB_CCDD, 4'b0101, 2'b00);
    expect_read(18'h0_8100, 32'h11BB_33DD, 2'b00);
    expect_write(18'h0_8100, 32'hEEEE_EEEE, 4'b0000, 2'b00);
    expect_read(18'h0_8100, 32'h11BB_33DD, 2'b00);
    $display("  strobes done");

    // broadcast writes reach all lanes, reads come from lane 0
    expect_write(18'h3_0040, 32'h5A5A_0001, 4'hF, 2'b00);
    for (int lane = 0; lane < 6; lane++) begin
      expect_read(18'(lane * 'h8000 + 'h0040), 32'h5A5A_0001, 2'b00);
    end
    expect_write(18'h0_0040, 32'h0000_0100, 4'hF, 2'b00);
    expect_write(18'h2_8040, 32'h0000_0500, 4'hF, 2'b00);
    expect_read(18'h3_0040, 32'h0000_0100, 2'b00);
    expect_write(18'h3_1004, 32'h0000_0777, 4'hF, 2'b00);
    expect_read(18'h1_9004, 32'h0000_0777, 2'b00);
    $display("  broadcast done");

    // errors
    expect_read(18'h3_2000, 32'd0, 2'b10);
    expect_write(18'h3_2000, 32'hFFFF_FFFF, 4'hF, 2'b10);
    expect_read(18'h3_F010, 32'd0, 2'b10);
    expect_read(18'h3_EFFC, 32'd0, 2'b10);
    expect_write(18'h3_FFFC, 32'hFFFF_FFFF, 4'hF, 2'b10);
    expect_read(18'h1_1024, 32'd0, 2'b10);
    expect_write(18'h2_9FFC, 32'h1, 4'hF, 2'b10);
    expect_write(18'h3_1800, 32'h1, 4'hF, 2'b10);
    expect_read(18'h3_1800, 32'd0, 2'b10);
    expect_read(18'h0_0040, 32'h0000_0100, 2'b00);
    $display("  errors done");

    // write goes first when address, data and read address wait together
    write_commands.push_back('{write: 1'b1, addr: 18'h0_8200, data: 32'h600D_0001, strb: 4'hF, data_delay: 0});
    read_commands.push_back('{write: 1'b0, addr: 18'h0_8200, data: 32'd0, strb: 4'd0, data_delay: 0});
    wait_result(write_results, write_result);
    wait_result(read_results, read_result);
    if (!(write_result.handshake < read_result.handshake) || read_result.data != 32'h600D_0001) begin
      fail("write did not go before the read");
    end
    // a read may pass a write whose data is late
    write_commands.push_back('{write: 1'b1, addr: 18'h0_8204, data: 32'h600D_0002, strb: 4'hF, data_delay: 12});
    read_commands.push_back('{write: 1'b0, addr: 18'h0_8200, data: 32'd0, strb: 4'd0, data_delay: 0});
    wait_result(write_results, write_result);
    wait_result(read_results, read_result);
    if (write_result.resp != 2'b00 || read_result.resp != 2'b00 || read_result.data != 32'h600D_0001) begin
      fail("late write data");
    end
    expect_read(18'h0_8204, 32'h600D_0002, 2'b00);
    $display("  ordering done");

    // memory clear holds tap_ready low while it runs
    expect_write(18'h0_2000 + 18'h10, 32'hCAFE_0000, 4'hF, 2'b00);
    for (int tag = 0; tag < 400; tag++) begin
      queue_beat(tag);
    end
    repeat (60) @(posedge core_clk);
    fork
      begin
        result_t clear_result;
        axi_write(18'h3_1020, 32'd1, 4'hF, clear_result);
        if (clear_result.resp != 2'b00) begin
          fail("memory clear failed");
        end
        clear_start = edge_of(clear_result.handshake);
        clear_end = edge_of(clear_result.finished);
      end
      begin
        int edges = 0;
        ready_high = 0;
        while (write_results.size() == 0 && edges < TIMEOUT) begin
          @(negedge core_clk);
          edges++;
          if (dut.u_config.clear_running && tap_ready) begin
            ready_high++;
          end
        end
      end
    join
    if (ready_high != 0) begin
      fail($sformatf("tap_ready high in %0d cycles of a memory clear", ready_high));
    end
    if (lane_word(0, 'h804) != 32'd0) begin
      fail("memory clear left a filter-state word");
    end
    if (dut.u_config.clear_running) begin
      fail("memory clear still running after its response");
    end
    wait_drained();

    // clears under light traffic, through the broadcast window and one lane's map
    tap_gap_percent = 75;
    for (int round = 0; round < 12; round++) begin
      for (int tag = 0; tag < 100; tag++) begin
        queue_beat($urandom_range(3071));
      end
      repeat ($urandom_range(80) + 20) @(posedge core_clk);
      expect_write((round % 2 == 0) ? 18'h3_1020 : 18'((round % 6) * 'h8000 + 'h1020), 32'd1, 4'hF, 2'b00);
    end
    tap_gap_percent = 0;
    wait_drained();
    $display("  memory clear done, %0d edges from handshake to response, %0d clears checked",
             clear_end - clear_start, clears_seen);
    $display("  closest lane request: %0d edges after the address handshake", closest_config);
  endtask

  // exact port timing around each reset, measured with the ports held busy
  task automatic test_reset_timing();
    longint tap_low_edge;
    longint tap_high_edge;
    longint nco_low_edge;
    longint response_low_edge;
    longint address_edge;
    result_t result;
    $display("reset_timing: port edges around each reset");

    // hold updates and measurements at their ports
    nco_ready_percent = 0;
    meas_ready_percent = 0;
    check_latency = 1'b0;
    for (int tag = 0; tag < 12; tag++) begin
      queue_beat(tag);
    end
    repeat (120) @(posedge core_clk);
    if (!tap_ready || !nco_valid || !meas_valid) begin
      fail("ports not busy before the core reset");
    end

    fork
      pulse_core_reset(16);
      begin
        tap_low_edge = -1;
        nco_low_edge = -1;
        tap_high_edge = -1;
        @(negedge core_rst_n);
        while (tap_high_edge < 0) begin
          @(negedge core_clk);
          if (tap_low_edge < 0 && !tap_ready) begin
            tap_low_edge = edges_since(core_fall);
          end
          if (nco_low_edge < 0 && !nco_valid && !meas_valid) begin
            nco_low_edge = edges_since(core_fall);
          end
          if (core_rise > core_fall && tap_ready) begin
            tap_high_edge = edges_since(core_rise);
          end
        end
      end
    join
    $display("  tap_ready low from core edge %0d after the fall, high again at edge %0d after the rise",
             tap_low_edge, tap_high_edge);
    $display("  nco_valid and meas_valid low from core edge %0d after the fall", nco_low_edge);
    if (tap_low_edge != 4 || nco_low_edge != 4 || tap_high_edge != 4) begin
      fail("core reset port timing differs from the interface guide");
    end
    flush_before(edge_of(core_rise) + 1);
    nco_ready_percent = 100;
    meas_ready_percent = 100;
    for (int tag = 0; tag < 60; tag++) begin
      queue_beat(tag);
    end
    wait_drained();

    // hold a write response at the port, then reset the register domain
    response_ready_percent = 0;
    write_commands.push_back('{write: 1'b1, addr: 18'h3F000, data: 32'd0, strb: 4'hF, data_delay: 0});
    while (!s_axil_bvalid) begin
      @(posedge core_clk);
    end
    repeat (3) @(posedge core_clk);
    fork
      pulse_reg_reset(16);
      begin
        response_low_edge = -1;
        @(negedge reg_rst_n);
        while (response_low_edge < 0) begin
          @(negedge core_clk);
          if (!s_axil_bvalid) begin
            response_low_edge = edges_since(reg_fall);
          end
        end
      end
    join
    wait_result(write_results, result);
    response_ready_percent = 100;
    $display("  BVALID low from core edge %0d after the register reset fell", response_low_edge);
    if (response_low_edge < 5 || response_low_edge > 6) begin
      fail("register reset response timing differs from the interface guide");
    end

    // the first address is taken at the fifth register edge after the rise
    read_commands.push_back('{write: 1'b0, addr: 18'h3F000, data: 32'd0, strb: 4'd0, data_delay: 0});
    wait_result(read_results, result);
    address_edge = edge_of(result.handshake) - edge_of(reg_rise);
    $display("  first address handshake at core edge %0d after the register reset rose", address_edge);
    if (result.data != 32'h444C_4601 || address_edge < 9 || address_edge > 10) begin
      fail("first read after the register reset");
    end
    check_latency = 1'b1;
  endtask

  // one access and a reset at a given offset from its handshake
  task automatic reset_during_access(int which, int offset, bit lane_access);
    result_t result;
    int waited;
    logic [17:0] addr;
    logic [31:0] value;
    addr = lane_access ? 18'(18'h1_0100 + 4 * offset) : 18'h3F000;
    value = 32'h7700_0000 + offset;

    write_commands.push_back('{write: 1'b1, addr: addr, data: value, strb: 4'hF, data_delay: 0});
    waited = 0;
    while (!(s_axil_awvalid && s_axil_awready)) begin
      @(posedge reg_clk_out);
      waited++;
      if (waited > TIMEOUT) begin
        $fatal(1, "no address handshake");
      end
    end
    repeat (offset) @(posedge core_clk);
    case (which)
      0: pulse_core_reset(16);
      1: pulse_reg_reset(16);
      default: pulse_both_resets(16);
    endcase
    wait_result(write_results, result);
    if (which == 0) begin
      if (result.aborted) begin
        fail("core reset aborted the manager");
      end
    end else if (!result.aborted && result.finished > reg_fall) begin
      fail($sformatf("write response kept through a register reset (offset %0d)", offset));
    end

    // access in the first cycle after the reset
    flush_before(edge_of(core_rise) + 1);
    expect_read(18'h3F000, 32'h444C_4601, 2'b00);
    if (lane_access && which == 1) begin
      expect_read(addr, value, 2'b00);
    end
  endtask

  task automatic test_reset_traffic();
    int offset_limit = 14;
    result_t result;
    $display("reset_traffic: each reset in mid-traffic and in each cycle of an access");

    // a core reset alone in mid-traffic ends a lane access with SLVERR
    for (int tag = 0; tag < 2000; tag++) begin
      queue_beat($urandom_range(3071));
    end
    repeat (300) @(posedge core_clk);
    write_commands.push_back('{write: 1'b1, addr: 18'h3_1020, data: 32'd1, strb: 4'hF, data_delay: 0});
    repeat (40) @(posedge core_clk);
    pulse_core_reset(16);
    wait_result(write_results, result);
    if (result.resp != 2'b10) begin
      fail("core reset during an access did not end it with SLVERR");
    end
    repeat (5) @(posedge core_clk);
    flush_before(edge_of(core_rise) + 1);
    expect_read(18'h3F000, 32'h444C_4601, 2'b00);
    wait_drained();
    expect_read(18'h3F008, 32'd0, 2'b00);
    $display("  core reset in mid-traffic and mid-access done");

    // a register reset alone lets the core finish and the lanes keep tracking
    for (int tag = 0; tag < 2000; tag++) begin
      queue_beat($urandom_range(3071));
    end
    repeat (200) @(posedge core_clk);
    write_commands.push_back('{write: 1'b1, addr: 18'h2_0300, data: 32'h1357_9BDF, strb: 4'hF, data_delay: 0});
    while (!(s_axil_awvalid && s_axil_awready)) begin
      @(posedge reg_clk_out);
    end
    pulse_reg_reset(16);
    wait_result(write_results, result);
    if (!result.aborted) begin
      fail("register reset kept the response");
    end
    expect_read(18'h2_0300, 32'h1357_9BDF, 2'b00);
    wait_drained();
    $display("  register reset in mid-traffic done, no beat lost");

    // a register reset during a memory clear holds the next address until the clear ends
    write_commands.push_back('{write: 1'b1, addr: 18'h3_1020, data: 32'd1, strb: 4'hF, data_delay: 0});
    while (!(s_axil_awvalid && s_axil_awready)) begin
      @(posedge reg_clk_out);
    end
    repeat (30) @(posedge core_clk);
    pulse_reg_reset(16);
    wait_result(write_results, result);
    read_commands.push_back('{write: 1'b0, addr: 18'h3F000, data: 32'd0, strb: 4'd0, data_delay: 0});
    wait_result(read_results, result);
    if (result.data != 32'h444C_4601 || dut.u_config.clear_running) begin
      fail("address taken before the memory clear ended");
    end
    $display("  register reset during a memory clear done");

    // both resets together in mid-traffic
    for (int tag = 0; tag < 1000; tag++) begin
      queue_beat($urandom_range(3071));
    end
    repeat (200) @(posedge core_clk);
    pulse_both_resets(16);
    repeat (5) @(posedge core_clk);
    flush_before(edge_of(core_rise) + 1);
    expect_read(18'h3F004, {16'd0, 4'd6, 4'(PASSES), 3'd0, 5'(MULTIPLIERS)}, 2'b00);
    wait_drained();
    $display("  both resets in mid-traffic done");

    // each reset in each cycle of an access, to a lane and to the top
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset < offset_limit; offset++) begin
        reset_during_access(which, offset, 1'b1);
        reset_during_access(which, offset, 1'b0);
      end
    end
    $display("  resets at every access offset done");

    // an address offered during a core reset waits for its end
    fork
      pulse_core_reset(16);
      begin
        repeat (3) @(posedge core_clk);
        read_commands.push_back('{write: 1'b0, addr: 18'h3F004, data: 32'd0, strb: 4'd0, data_delay: 0});
      end
    join
    wait_result(read_results, result);
    if (result.resp != 2'b00 || edge_of(result.handshake) < edge_of(core_rise) + 5) begin
      fail("address taken during a core reset");
    end
    $display("  address during a core reset taken %0d edges after the rise",
             edge_of(result.handshake) - edge_of(core_rise));

    // beats in the first cycle after a core reset
    fork
      pulse_core_reset(16);
      begin
        for (int tag = 0; tag < 300; tag++) begin
          queue_beat(tag);
        end
      end
    join
    flush_before(edge_of(core_rise) + 1);
    wait_drained();
    $display("  traffic right after a core reset done");
  endtask

  // ------------------------------------------------------------------
  // run

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    $display("top unit bench: test %s, P = %0d, bound %0d", test, PASSES, BOUND);
    start_up();

    if (test == "burst" || test == "all") begin
      test_burst();
    end
    if (test == "lanes" || test == "all") begin
      test_lanes();
    end
    if (test == "invalid" || test == "all") begin
      test_invalid();
    end
    if (test == "random" || test == "all") begin
      test_random();
    end
    if (test == "stall" || test == "all") begin
      test_stall();
    end
    if (test == "axi" || test == "all") begin
      test_axi();
    end
    if (test == "reset_timing" || test == "all") begin
      test_reset_timing();
    end
    if (test == "reset_traffic" || test == "all") begin
      test_reset_traffic();
    end

    wait_drained();
    if (updates_seen == 0) begin
      fail("no update seen");
    end
    $display("%0d updates and %0d measurements checked", updates_seen, measures_seen);
    for (int lane = 0; lane < 6; lane++) begin
      $display("  lane %0d: beat to lane input %0d to %0d edges, lane output to port at most %0d edges",
               lane, arrival_shortest[lane], arrival_longest[lane], return_longest[lane]);
    end
    if (errors == 0) begin
      $display("PASS %s", test);
    end else begin
      $display("FAIL %s: %0d errors", test, errors);
    end
    $finish;
  end

endmodule
