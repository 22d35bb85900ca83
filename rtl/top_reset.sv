// Reset distribution
module top_reset (
  input  logic clk_f,
  input  logic clk_q,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  output logic rst_n_path,
  output logic rst_n_q,
  output logic presetn_p,
  output logic presetn_q,
  output logic sample_ready_p
);

  logic rst_n_f;
  logic sample_ready_sync;

  // Sample-clock reset
  sync_cell u_rst_n_sync (
    .clk (clk_f),
    .d   (rst_n),
    .q   (rst_n_f)
  );

  always_ff @(posedge clk_q) begin
    rst_n_path <= rst_n_f;
    rst_n_q <= rst_n_path;
  end

  // APB reset on both sides of the handshake
  sync_cell u_presetn_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_p)
  );

  sync_cell u_presetn_q_sync (
    .clk (clk_q),
    .d   (presetn),
    .q   (presetn_q)
  );

  // Sample-side reset level on pclk
  // The extra register keeps this view at least one pclk cycle behind the
  // acknowledge synchronizer, so an access carried out just before rst_n
  // is never reported as refused.
  sync_cell u_sample_reset_sync (
    .clk (pclk),
    .d   (rst_n_q),
    .q   (sample_ready_sync)
  );

  always_ff @(posedge pclk) begin
    sample_ready_p <= sample_ready_sync;
  end

endmodule
