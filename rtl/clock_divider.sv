// Clock divider

module clock_divider (
  input  logic       clk_f,
  input  logic       sync,
  input  logic       test_mode,
  output logic       clk_fg,
  output logic       clk_h,
  output logic       clk_q,
  output logic [1:0] phase,
  output logic       sync_slip
);

  logic       sync_reg;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       enable_h;
  logic       enable_q;
  logic       clock_on;

  always_ff @(posedge clk_f) sync_reg <= sync;

  // Load the count on sync, else advance
  assign count_next = sync_reg ? 2'd0 : count + 2'd1;

  always_ff @(posedge clk_f) count <= count_next;

  // Decode the enables for the next edge
  always_ff @(posedge clk_f) begin
    enable_h <= count_next[0];
    enable_q <= count_next == 2'd3;
  end

  // The clock-on register takes sync in its D input rather than a constant, because
  // STA passes no edge through a gate whose enable is tied high.
  always_ff @(posedge clk_f) clock_on <= clock_on | sync_reg;

  // Flag a sync that moves the phase
  always_ff @(posedge clk_f) sync_slip <= sync_reg & (count != 2'd3);

  assign phase = count;

  // Gate all three clocks through equal cells
  clock_gate u_gate_f (
    .clk         (clk_f),
    .enable      (clock_on),
    .test_enable (test_mode),
    .gated_clk   (clk_fg)
  );

  clock_gate u_gate_h (
    .clk         (clk_f),
    .enable      (enable_h),
    .test_enable (test_mode),
    .gated_clk   (clk_h)
  );

  clock_gate u_gate_q (
    .clk         (clk_f),
    .enable      (enable_q),
    .test_enable (test_mode),
    .gated_clk   (clk_q)
  );

endmodule
