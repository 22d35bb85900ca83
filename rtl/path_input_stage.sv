// Band input stage

module path_input_stage #(
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   ready,
  input  logic [31:0]            tdata,
  input  logic                   tvalid,
  output logic [DEPTH-1:0][31:0] history,
  output logic                   accepted
);

  // Take a bubble as the sample zero
  always_ff @(posedge clk) begin
    history[0] <= (tvalid & ready) ? tdata : 32'd0;
    for (int tap = 1; tap < DEPTH; tap++) begin
      history[tap] <= history[tap-1];
    end
  end

  // Note each transfer
  always_ff @(posedge clk) accepted <= tvalid & ready;

endmodule
