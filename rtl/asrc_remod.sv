module asrc_remod (
  input  logic             clk,
  input  logic             load,
  input  logic [4:0][23:0] load_integrator,
  input  logic [4:0]       load_count,
  input  logic             run,
  input  logic [23:0]      z,
  output logic             y,
  output logic             overload,
  output logic [4:0][23:0] integrator,
  output logic [4:0]       count
);

  localparam logic [119:0] FEEDBACK = {24'd1243061, 24'd974675, 24'd911986, 24'd504234, 24'd262144};

  logic [4:0][23:0] stage_input;
  logic [4:0][23:0] next_low;
  logic [4:0][23:0] next_high;
  logic [4:0]       clip_low;
  logic [4:0]       clip_high;
  logic             clipped;
  logic             cleared;
  logic [4:0][23:0] restart;

  assign y = cleared || !integrator[4][23];

  // integrator inputs
  assign stage_input[0] = 24'($signed(z) >>> 2);
  assign stage_input[1] = 24'($signed(integrator[0]) >>> 3);
  assign stage_input[2] = 24'($signed(integrator[1]) >>> 2);
  assign stage_input[3] = 24'($signed(integrator[2]) >>> 2);
  assign stage_input[4] = 24'($signed(integrator[3]) >>> 1);

  // both feedback sums, clipped ahead of the select
  for (genvar i = 0; i < 5; i++) begin : g_stage
    logic [24:0] state;
    logic [24:0] feed;
    logic [24:0] minus_feedback;
    logic [24:0] plus_feedback;
    logic [23:0] both_set;
    logic [23:0] either_set;
    logic [24:0] low_sum;
    logic [24:0] low_carry;
    logic [24:0] high_sum;
    logic [24:0] high_carry;
    logic [24:0] low;
    logic [24:0] high;

    assign state          = {integrator[i][23], integrator[i]};
    assign feed           = {stage_input[i][23], stage_input[i]};
    assign minus_feedback = -{1'b0, FEEDBACK[24 * i +: 24]};
    assign plus_feedback  = {1'b0, FEEDBACK[24 * i +: 24]};

    // carry-save row ahead of one carry-propagate add, written out because
    // synthesis otherwise chains two adders on the loop path
    assign both_set   = state[23:0] & feed[23:0];
    assign either_set = state[23:0] | feed[23:0];
    assign low_sum    = state ^ feed ^ minus_feedback;
    assign low_carry  = {both_set | (either_set & minus_feedback[23:0]), 1'b0};
    assign high_sum   = state ^ feed ^ plus_feedback;
    assign high_carry = {both_set | (either_set & plus_feedback[23:0]), 1'b0};
    assign low        = low_sum + low_carry;
    assign high       = high_sum + high_carry;

    assign clip_low[i]  = low[24] != low[23];
    assign clip_high[i] = high[24] != high[23];
    assign next_low[i]  = clip_low[i] ? {low[24], {23{!low[24]}}} : low[23:0];
    assign next_high[i] = clip_high[i] ? {high[24], {23{!high[24]}}} : high[23:0];
  end

  // quantizer select
  assign clipped  = y ? |clip_low : |clip_high;
  assign overload = run && clipped && (count == 5'd31);

  // The overload clear is applied one cycle late to keep it off the adder
  // path. The cycle after a clear starts from zero integrators, so its bit
  // is 1 and its sums are the input minus each feedback constant, which
  // cannot clip.
  assign restart[0] = 24'($signed(z) >>> 2) - FEEDBACK[23:0];

  for (genvar i = 1; i < 5; i++) begin : g_restart
    assign restart[i] = -FEEDBACK[24 * i +: 24];
  end

  always_ff @(posedge clk) begin
    if (load) begin
      integrator <= load_integrator;
      count      <= load_count;
      cleared    <= 1'b0;
    end else if (run) begin
      for (int i = 0; i < 5; i++) begin
        if (cleared) begin
          integrator[i] <= restart[i];
        end else begin
          integrator[i] <= y ? next_low[i] : next_high[i];
        end
      end
      count   <= (overload || !clipped) ? 5'd0 : count + 5'd1;
      cleared <= overload;
    end
  end

endmodule
