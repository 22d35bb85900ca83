// Handshake acknowledge half
module apb_acknowledge (
  input  logic        clk_q,
  input  logic        rst_n_q,
  input  logic        presetn_q,
  input  logic        req,
  input  logic        done,
  input  logic        done_error,
  input  logic [31:0] done_data,
  output logic        start,
  output logic        ack,
  output logic        ack_error,
  output logic [31:0] ack_data
);

  logic req_seen;
  logic busy;
  logic withdrawn;
  logic stale;
  logic refuse;
  logic finish;
  logic answer;

  sync_cell u_req_sync (
    .clk (clk_q),
    .d   (req),
    .q   (req_seen)
  );

  // Decide on the request
  // A request still up from before a reset is stale. It is answered with an
  // error and never carried out, now or after the release.
  assign start = req_seen && !ack && !busy && !stale && rst_n_q;
  assign refuse = req_seen && !ack && !busy && (stale || !rst_n_q);
  assign finish = done && (start || busy);
  assign answer = presetn_q && (start || !withdrawn);

  // Track a request in progress
  always_ff @(posedge clk_q) begin
    if (!rst_n_q)
      busy <= 1'b0;
    else if (start && !done)
      busy <= 1'b1;
    else if (done)
      busy <= 1'b0;
  end

  // Note a request that was dropped before it finished
  // presetn does not stop a request already started, so a write that has
  // reached this side is carried out once, and only its acknowledge is lost.
  always_ff @(posedge clk_q) begin
    if (start)
      withdrawn <= !presetn_q;
    else if (!req_seen || !presetn_q)
      withdrawn <= 1'b1;
  end

  always_ff @(posedge clk_q) begin
    if (!presetn_q || !rst_n_q)
      stale <= 1'b1;
    else if (!req_seen)
      stale <= 1'b0;
  end

  // Acknowledge
  // rst_n leaves a raised acknowledge alone, so the pclk side always learns
  // that an access was carried out before the reset.
  always_ff @(posedge clk_q) begin
    if (!presetn_q)
      ack <= 1'b0;
    else if (ack)
      ack <= req_seen;
    else if (refuse)
      ack <= 1'b1;
    else if (finish)
      ack <= answer;
  end

  always_ff @(posedge clk_q) begin
    if (refuse) begin
      ack_error <= 1'b1;
      ack_data <= '0;
    end else if (finish) begin
      ack_error <= done_error;
      ack_data <= done_data;
    end
  end

endmodule
