// Capture stream sequencer
module capture_stream #(
  parameter int WORD_BITS = 10,
  parameter bit PAIRED = 1'b1
) (
  input  logic                         clk_q,
  input  logic                         rst_n_q,
  input  logic                         start,
  input  logic [11:0]                  delay,
  output logic                         busy,
  output logic [2**(WORD_BITS-8)-1:0]  write_enable,
  output logic [7:0]                   write_address
);

  logic [11:0]          countdown;
  logic [WORD_BITS-1:0] word;
  logic                 second;
  logic                 due;

  // A word is due every cycle for band A, every second cycle for B and C
  assign due = busy && countdown == 12'd0 && (PAIRED || second);

  always_ff @(posedge clk_q) begin
    if (!rst_n_q) begin
      busy <= 1'b0;
      write_enable <= '0;
    end else if (start) begin
      busy <= 1'b1;
      write_enable <= '0;
    end else begin
      write_enable <= '0;
      if (due) begin
        write_enable[word[WORD_BITS-1:8]] <= 1'b1;
        if (word == '1)
          busy <= 1'b0;
      end
    end
  end

  // Count the delay, then the words
  always_ff @(posedge clk_q) begin
    if (start) begin
      countdown <= delay;
      word <= '0;
      second <= 1'b0;
    end else if (busy) begin
      if (countdown != 12'd0) begin
        countdown <= countdown - 12'd1;
      end else begin
        second <= !second;
        if (due)
          word <= word + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_q) begin
    write_address <= word[7:0];
  end

endmodule
