// Behavioural lane for the top-level unit bench

module dlf_lane
  import dlf_lane_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  // vector input, south
  input  logic         vec_valid,
  input  logic [11:0]  vec_tag,
  input  logic [511:0] vec_data,

  // update output, south
  output logic         upd_valid,
  output logic [11:0]  upd_tag,
  output logic [31:0]  upd_code_rate,
  output logic [31:0]  upd_carr_rate,

  // measurement output, north
  output logic         msr_valid,
  output logic [127:0] msr_data,

  // configuration bus, north
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [12:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_done,
  output logic         cfg_error,
  output logic [31:0]  cfg_rdata,

  // scan
  input  logic [7:0]   scan_in,
  input  logic         scan_en,
  input  logic         test_mode,
  output logic [7:0]   scan_out
);

  localparam int CLEAR_WORD = 'h408;
  localparam int CLEAR_CYCLES = 300;

  typedef struct {
    logic [11:0]  tag;
    logic [511:0] data;
  } vector_t;

  // run state, visible to the bench
  bit          armed;
  longint      now;
  logic        rst_q;
  longint      array_free;
  longint      busy_until [$];
  vector_t     schedule [longint];
  int          vectors_in;
  int          longest_wait;
  realtime     cfg_arrivals [$];
  realtime     vec_arrivals [$];
  logic [31:0] memory [int];

  // configuration in progress
  logic        cfg_busy;
  longint      cfg_finish;
  logic        cfg_is_clear;
  logic        cfg_held_write;
  int          cfg_held_addr;
  logic [31:0] cfg_held_wdata;
  logic [3:0]  cfg_held_wstrb;

  assign scan_out = 8'd0;

  function automatic logic [31:0] merge(logic [31:0] old_word, logic [31:0] new_word, logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? new_word[8*b +: 8] : old_word[8*b +: 8];
    end
    return result;
  endfunction

  initial begin
    armed = 1'b0;
    now = 0;
    array_free = 0;
    vectors_in = 0;
    longest_wait = 0;
    cfg_busy = 1'b0;
  end

  always @(posedge core_clk) begin
    longint arrival;
    longint start;
    int occupied;
    vector_t vector;

    rst_q <= rst_n;
    upd_valid <= 1'b0;
    msr_valid <= 1'b0;
    cfg_done <= 1'b0;

    if (!rst_q) begin
      schedule.delete();
      busy_until.delete();
      array_free = 0;
      cfg_busy = 1'b0;
      if (armed && vec_valid) begin
        $fatal(1, "%m: vector while the lane is in reset");
      end
      if (armed && cfg_valid) begin
        $fatal(1, "%m: configuration request while the lane is in reset");
      end
    end else begin
      // take a vector and schedule its update
      if (vec_valid) begin
        if (armed && cfg_busy && cfg_is_clear) begin
          $fatal(1, "%m: vector %0d arrived during a memory clear", vec_tag);
        end
        arrival = now;
        start = (arrival + PREFETCH_CYCLES > array_free) ? arrival + PREFETCH_CYCLES : array_free;
        array_free = start + PASSES;
        if (armed && start - arrival > WAIT_ALLOWANCE) begin
          $fatal(1, "%m: tag %0d waits %0d cycles", vec_tag, start - arrival);
        end
        if (start - arrival > longest_wait) begin
          longest_wait = int'(start - arrival);
        end
        while (busy_until.size() > 0 && busy_until[0] <= arrival) begin
          void'(busy_until.pop_front());
        end
        busy_until.push_back(start + PASSES);
        occupied = busy_until.size();
        if (armed && occupied > 3) begin
          $fatal(1, "%m: vector buffer holds %0d vectors", occupied);
        end
        vector.tag = vec_tag;
        vector.data = vec_data;
        schedule[start + START_TO_UPDATE] = vector;
        vectors_in++;
        vec_arrivals.push_back($realtime);
      end

      // emit the update and the measurement
      if (schedule.exists(now)) begin
        vector = schedule[now];
        schedule.delete(now);
        upd_valid <= 1'b1;
        upd_tag <= vector.tag;
        upd_code_rate <= vector.data[31:0] ^ vector.data[287:256];
        upd_carr_rate <= vector.data[511:480];
        msr_valid <= 1'b1;
        msr_data <= {vector.data[127:12], vector.tag};
      end

      // take a configuration request
      if (cfg_valid) begin
        if (armed && cfg_busy) begin
          $fatal(1, "%m: second configuration request while one is open");
        end
        cfg_arrivals.push_back($realtime);
        cfg_busy = 1'b1;
        cfg_held_write = cfg_write;
        cfg_held_addr = int'(cfg_addr);
        cfg_held_wdata = cfg_wdata;
        cfg_held_wstrb = cfg_wstrb;
        cfg_is_clear = cfg_write && int'(cfg_addr) == CLEAR_WORD;
        if (armed && cfg_is_clear && vec_valid) begin
          $fatal(1, "%m: vector %0d arrived with a memory clear", vec_tag);
        end
        cfg_finish = now + (cfg_is_clear ? CLEAR_CYCLES : 2 + (int'(cfg_addr) % 7));
      end

      // complete it
      if (cfg_busy && now == cfg_finish) begin
        cfg_busy = 1'b0;
        cfg_done <= 1'b1;
        cfg_error <= 1'b0;
        cfg_rdata <= 32'd0;
        if (cfg_held_addr > CLEAR_WORD && cfg_held_addr < 'h800) begin
          cfg_error <= 1'b1;
        end else if (cfg_held_addr == CLEAR_WORD) begin
          if (cfg_held_write) begin
            foreach (memory[word]) begin
              if (word >= 'h800) begin
                memory[word] = 32'd0;
              end
            end
          end else begin
            cfg_error <= 1'b1;
          end
        end else if (cfg_held_write) begin
          memory[cfg_held_addr] = merge(memory.exists(cfg_held_addr) ? memory[cfg_held_addr] : 32'd0,
                                        cfg_held_wdata, cfg_held_wstrb);
        end else begin
          cfg_rdata <= memory.exists(cfg_held_addr) ? memory[cfg_held_addr] : 32'd0;
        end
      end
    end

    now = now + 1;
  end

endmodule
