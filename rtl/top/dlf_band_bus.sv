// Outbound band bus, one stage per lane pitch

module dlf_band_bus #(
  parameter int WIDTH = 524,
  parameter int STAGES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // index k selects the lane behind stage k, counted from the centre
  input  logic [STAGES-1:0]            in_valid,
  input  logic [WIDTH-1:0]             in_data,
  output logic [STAGES-1:0]            out_valid,
  output logic [STAGES-1:0][WIDTH-1:0] out_data
);

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [STAGES-1:stage] valid;
    logic [STAGES-1:stage] feed_valid;
    logic [WIDTH-1:0]      data;
    logic [WIDTH-1:0]      feed_data;

    // take the centre or the previous stage
    if (stage == 0) begin : g_feed
      assign feed_valid = in_valid;
      assign feed_data = in_data;
    end else begin : g_feed
      assign feed_valid = g_stage[stage-1].valid[STAGES-1:stage];
      assign feed_data = g_stage[stage-1].data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= feed_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (|feed_valid) begin
        data <= feed_data;
      end
    end

    // drive the lane at this pitch
    assign out_valid[stage] = valid[stage];
    assign out_data[stage] = data;
  end

endmodule
