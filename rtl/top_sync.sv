// Sync fan-out
module top_sync (
  input  logic       clk_f,
  input  logic       sync,
  output logic [7:0] sync_path,
  output logic       sync_top
);

  logic sync_port;

  always_ff @(posedge clk_f) begin
    sync_port <= sync;
  end

  // Keep one register per divider so that each can be placed beside it.
  for (genvar p = 0; p < 8; p++) begin : g_path
    (* keep *) always_ff @(posedge clk_f) begin
      sync_path[p] <= sync_port;
    end
  end

  (* keep *) always_ff @(posedge clk_f) begin
    sync_top <= sync_port;
  end

endmodule
