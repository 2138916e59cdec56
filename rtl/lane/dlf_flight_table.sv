// In-flight channel table

module dlf_flight_table
  import dlf_lane_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,

  // vectors before the array
  input  logic                input_valid,
  input  logic [1:0]          slot_valid,
  input  logic [1:0][8:0]     slot_channel,

  // vectors in the array and the datapath
  input  logic                start,
  input  logic [8:0]          start_channel,
  input  logic                fs_wr,
  input  logic [8:0]          fs_wr_channel,
  input  logic                parked_valid,

  // queries
  input  logic [8:0]          query_channel,
  output logic                channel_busy,
  output logic                lane_busy
);

  // A vector holds a record from the cycle after its start until its write-back
  // leaves the datapath; in the start cycle itself the start registers cover it.
  localparam int RECORDS = FS_WRITE / PASSES + 1;
  localparam int POINTER_BITS = (RECORDS > 1) ? $clog2(RECORDS) : 1;
  localparam logic [POINTER_BITS-1:0] LAST_RECORD = POINTER_BITS'(RECORDS - 1);

  function automatic logic [POINTER_BITS-1:0] next_record(input logic [POINTER_BITS-1:0] record);
    next_record = (record == LAST_RECORD) ? '0 : record + 1'b1;
  endfunction

  logic [RECORDS-1:0]        record_valid;
  logic [RECORDS-1:0][8:0]   record_channel;
  logic [POINTER_BITS-1:0]   push_ptr;
  logic [POINTER_BITS-1:0]   pop_ptr;
  logic [1:0]                slot_match;
  logic [RECORDS-1:0]        record_match;

  // Retire records in start order
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      record_valid <= '0;
      push_ptr <= '0;
      pop_ptr <= '0;
    end else begin
      if (fs_wr) begin
        record_valid[pop_ptr] <= 1'b0;
        pop_ptr <= next_record(pop_ptr);
      end
      if (start) begin
        record_valid[push_ptr] <= 1'b1;
        push_ptr <= next_record(push_ptr);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      record_channel[push_ptr] <= start_channel;
    end
  end

  // Compare the queried channel with every vector in flight
  for (genvar i = 0; i < 2; i++) begin : g_slot
    assign slot_match[i] = slot_valid[i] & (slot_channel[i] == query_channel);
  end

  for (genvar i = 0; i < RECORDS; i++) begin : g_record
    assign record_match[i] = record_valid[i] & (record_channel[i] == query_channel);
  end

  // A parked write-back needs no compare: it takes its macro before any
  // configuration access can, and drains in the first cycle without a prefetch.
  assign channel_busy = (|slot_match) | (|record_match) | (start & (start_channel == query_channel));
  assign lane_busy = input_valid | (|slot_valid) | start | (|record_valid) | parked_valid;

  // Check the record count and the write-back order
  record_room: assert property (@(posedge core_clk) disable iff (!rst_n)
    !start || !record_valid[push_ptr] || (fs_wr && pop_ptr == push_ptr));

  record_order: assert property (@(posedge core_clk) disable iff (!rst_n)
    !fs_wr || (record_valid[pop_ptr] && record_channel[pop_ptr] == fs_wr_channel));

endmodule
