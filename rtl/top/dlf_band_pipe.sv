// Return band pipeline of one lane

module dlf_band_pipe #(
  parameter int WIDTH = 76,
  parameter int STAGES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [STAGES-1:0]            valid;
  logic [STAGES-1:0][WIDTH-1:0] data;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic             feed_valid;
    logic [WIDTH-1:0] feed_data;

    // take the lane or the previous stage
    if (stage == 0) begin : g_feed
      assign feed_valid = in_valid;
      assign feed_data = in_data;
    end else begin : g_feed
      assign feed_valid = valid[stage-1];
      assign feed_data = data[stage-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[stage] <= 1'b0;
      end else begin
        valid[stage] <= feed_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (feed_valid) begin
        data[stage] <= feed_data;
      end
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_data = data[STAGES-1];

endmodule
