// Coefficient broadcast
module coef_broadcast (
  input  logic        clk_q,
  input  logic        rst_n_path,
  input  logic        rst_n_q,
  input  logic        write,
  input  logic        commit,
  input  logic [4:0]  address,
  input  logic [31:0] wdata,
  input  logic [7:0]  write_paths,
  input  logic [7:0]  commit_paths,
  output logic        write_issued,
  output logic [4:0]  coef_addr,
  output logic [31:0] coef_wdata,
  output logic [7:0]  coef_wen,
  output logic [7:0]  coef_commit
);

  logic       pending;
  logic [7:0] pending_paths;
  logic [3:0] holdoff;

  // Load the shared address and data
  // coef_addr and coef_wdata may change during the holdoff, because the
  // partitions look at them only with coef_wen.
  always_ff @(posedge clk_q) begin
    if (write) begin
      coef_addr <= address;
      coef_wdata <= wdata;
      pending_paths <= write_paths;
    end
  end

  // Hold a write for 8 cycles after a commit
  // Issue a write only while rst_n_path is high. A partition gates coef_wen
  // with its own reset register, which loads rst_n_path on the edge that loads
  // coef_wen, so a write issued after rst_n_path falls would be acknowledged
  // and then dropped.
  assign write_issued = rst_n_q && rst_n_path && pending && holdoff == 4'd0;

  // The holdoff also restarts with every reset, to cover a commit issued
  // just before it.
  always_ff @(posedge clk_q) begin
    if (!rst_n_q) begin
      pending <= 1'b0;
      holdoff <= 4'd8;
      coef_wen <= '0;
      coef_commit <= '0;
    end else begin
      coef_wen <= write_issued ? pending_paths : 8'd0;
      coef_commit <= commit ? commit_paths : 8'd0;
      if (write)
        pending <= 1'b1;
      else if (write_issued)
        pending <= 1'b0;
      if (commit)
        holdoff <= 4'd8;
      else if (holdoff != 4'd0)
        holdoff <= holdoff - 4'd1;
    end
  end

endmodule
