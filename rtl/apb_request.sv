// Handshake request half
module apb_request (
  input  logic pclk,
  input  logic presetn_p,
  input  logic launch,
  input  logic ack,
  output logic req,
  output logic ack_seen,
  output logic ready
);

  logic [1:0] settle;

  sync_cell u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_seen)
  );

  // Request level
  // After a reset, settle holds off the next request for two cycles. A
  // request dropped in flight can still be carried out on clk_q, and its
  // payload must stay put until then.
  always_ff @(posedge pclk) begin
    if (!presetn_p) begin
      req <= 1'b0;
      settle <= 2'd2;
    end else begin
      if (launch)
        req <= 1'b1;
      else if (ack_seen)
        req <= 1'b0;
      if (settle != 2'd0)
        settle <= settle - 2'd1;
    end
  end

  assign ready = !req && !ack_seen && settle == 2'd0;

endmodule
