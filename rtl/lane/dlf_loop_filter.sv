// Code and carrier loop filters

module dlf_loop_filter (
  input  logic             core_clk,
  input  logic             carrier_valid,
  input  logic [15:0]      quotient,
  input  logic [2:0][31:0] term,
  input  logic [2:0]       term_carry,
  input  logic             present,
  input  logic [95:0]      state,
  output logic [31:0]      code_rate,
  output logic [31:0]      carrier_rate,
  output logic [95:0]      state_next,
  output logic [15:0]      code_disc,
  output logic [15:0]      carrier_disc,
  output logic [2:0]       lock
);

  function automatic logic below_lock_limit(logic [15:0] disc);
    return disc[15:11] == 5'b00000 || (disc[15:11] == 5'b11111 && disc[10:0] != 11'd0);
  endfunction

  // update the acceleration integrator with the carrier terms
  logic [31:0] acceleration_next;
  logic [31:0] rate_step;

  dlf_sat_pair u_acceleration (
    .base         (state[95:64]),
    .first_term   (term[0]),
    .first_carry  (term_carry[0]),
    .second_term  (term[1]),
    .second_carry (term_carry[1]),
    .first_sum    (acceleration_next),
    .second_sum   (rate_step)
  );

  logic [31:0] acceleration_q;
  logic [31:0] rate_step_q;
  logic [31:0] proportional_q;
  logic        proportional_carry_q;
  logic [31:0] carrier_integrator_q;
  logic [31:0] code_integrator_q;
  logic [15:0] carrier_disc_q;

  always_ff @(posedge core_clk) begin
    if (carrier_valid) begin
      acceleration_q <= acceleration_next;
      carrier_disc_q <= quotient;
    end
    rate_step_q <= rate_step;
    proportional_q <= term[2];
    proportional_carry_q <= term_carry[2];
    carrier_integrator_q <= state[63:32];
    code_integrator_q <= state[31:0];
  end

  // update the carrier rate integrator and the carrier rate
  logic [31:0] carrier_integrator_next;
  logic [31:0] carrier_rate_next;

  dlf_sat_pair u_carrier (
    .base         (carrier_integrator_q),
    .first_term   (rate_step_q),
    .first_carry  (1'b0),
    .second_term  (proportional_q),
    .second_carry (proportional_carry_q),
    .first_sum    (carrier_integrator_next),
    .second_sum   (carrier_rate_next)
  );

  // update the code integrator and the code rate with the code terms
  logic [31:0] code_integrator_next;
  logic [31:0] code_rate_next;

  dlf_sat_pair u_code (
    .base         (code_integrator_q),
    .first_term   (term[1]),
    .first_carry  (term_carry[1]),
    .second_term  (term[2]),
    .second_carry (term_carry[2]),
    .first_sum    (code_integrator_next),
    .second_sum   (code_rate_next)
  );

  logic [31:0] carrier_integrator_out_q;
  logic [31:0] code_integrator_out_q;
  logic [15:0] code_disc_q;

  always_ff @(posedge core_clk) begin
    carrier_integrator_out_q <= carrier_integrator_next;
    carrier_rate <= carrier_rate_next;
    code_integrator_out_q <= code_integrator_next;
    code_rate <= code_rate_next;
    code_disc_q <= quotient;
  end

  // collect the new state and the lock flags
  assign state_next = {acceleration_q, carrier_integrator_out_q, code_integrator_out_q};
  assign code_disc = code_disc_q;
  assign carrier_disc = carrier_disc_q;
  assign lock = {present && below_lock_limit(carrier_disc_q), present && below_lock_limit(code_disc_q), present};

endmodule
