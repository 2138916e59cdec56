// Configuration completion band of one side

module dlf_config_return #(
  parameter int STAGES = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // index k selects the lane behind stage k, counted from the centre
  input  logic [STAGES-1:0]         lane_done,
  input  logic [STAGES-1:0]         lane_error,
  input  logic [STAGES-1:0][31:0]   lane_rdata,
  output logic [STAGES-1:0]         done,
  output logic [STAGES-1:0]         error,
  output logic [31:0]               rdata
);

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [STAGES-1:stage] stage_done;
    logic [STAGES-1:stage] stage_error;
    logic [31:0]           stage_rdata;
    logic [STAGES-1:stage] feed_done;
    logic [STAGES-1:stage] feed_error;
    logic [31:0]           feed_rdata;

    // merge this lane into the completions from further out
    if (stage == STAGES - 1) begin : g_feed
      assign feed_done = lane_done[stage];
      assign feed_error = lane_error[stage];
      assign feed_rdata = lane_rdata[stage];
    end else begin : g_feed
      assign feed_done = {g_stage[stage+1].stage_done, lane_done[stage]};
      assign feed_error = {g_stage[stage+1].stage_error, lane_error[stage]};
      assign feed_rdata = lane_done[stage] ? lane_rdata[stage] : g_stage[stage+1].stage_rdata;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_done <= '0;
      end else begin
        stage_done <= feed_done;
      end
    end

    always_ff @(posedge clk) begin
      if (|feed_done) begin
        stage_error <= feed_error;
        stage_rdata <= feed_rdata;
      end
    end
  end

  assign done = g_stage[0].stage_done;
  assign error = g_stage[0].stage_error;
  assign rdata = g_stage[0].stage_rdata;

endmodule
