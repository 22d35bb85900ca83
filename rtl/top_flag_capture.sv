// Saturation and slip pulse capture
module top_flag_capture (
  input  logic       clk_f,
  input  logic       clk_h,
  input  logic [7:0] sat_a,
  input  logic [8:0] sync_slip,
  output logic [7:0] sat_a_seen,
  output logic [8:0] slip_seen
);

  logic [7:0] sat_a_now;
  logic [7:0] sat_a_last;
  logic [8:0] slip_history [4];

  // Hold band-A flags over both clk_h cycles of a clk_q cycle
  always_ff @(posedge clk_h) begin
    sat_a_now <= sat_a;
    sat_a_last <= sat_a_now;
  end

  assign sat_a_seen = sat_a_now | sat_a_last;

  // Hold slip pulses over the four clk_f cycles of a clk_q cycle
  always_ff @(posedge clk_f) begin
    slip_history[0] <= sync_slip;
    slip_history[1] <= slip_history[0];
    slip_history[2] <= slip_history[1];
    slip_history[3] <= slip_history[2];
  end

  assign slip_seen = slip_history[0] | slip_history[1] | slip_history[2] | slip_history[3];

endmodule
