// Capture control
module capture_control (
  input  logic        clk_h,
  input  logic        clk_q,
  input  logic        rst_n_path,
  input  logic        rst_n_q,
  input  logic        start,
  input  logic [11:0] fb_offset_a,
  input  logic [10:0] fb_offset_b,
  input  logic [10:0] fb_offset_c,
  output logic        busy,
  input  logic [31:0] ref_a,
  input  logic [31:0] ref_b,
  input  logic [31:0] ref_c,
  input  logic [31:0] fb_a_tdata,
  input  logic        fb_a_tvalid,
  output logic        fb_a_tready,
  input  logic [31:0] fb_b_tdata,
  input  logic        fb_b_tvalid,
  output logic        fb_b_tready,
  input  logic [31:0] fb_c_tdata,
  input  logic        fb_c_tvalid,
  output logic        fb_c_tready,
  input  logic        apb_read,
  input  logic [3:0]  apb_read_memory,
  input  logic [7:0]  apb_read_word,
  input  logic        gram_read,
  input  logic [3:0]  gram_read_memory,
  input  logic [7:0]  gram_read_word,
  output logic [63:0] read_data
);

  logic [31:0]       fb_a;
  logic [31:0]       fb_a_last;
  logic [31:0]       fb_a_before;
  logic [31:0]       ref_a_last;
  logic [31:0]       ref_a_before;
  logic [31:0]       fb_b;
  logic [31:0]       fb_b_last;
  logic [31:0]       fb_c;
  logic [31:0]       fb_c_last;
  logic [31:0]       ref_b_last;
  logic [31:0]       ref_c_last;
  logic [12:0]       fb_start_a;
  logic [11:0]       fb_delay_a;
  logic [11:0]       fb_delay_b;
  logic [11:0]       fb_delay_c;
  logic [5:0]        stream_busy;
  logic [15:0]       write_enable;
  logic [5:0][7:0]   write_address;
  logic [5:0][63:0]  write_data;

  // Accept feedback whenever out of reset
  // Band A's tready is a clk_q register too, so that it falls and rises on
  // the clk_q edge where the sample side enters and leaves reset. Each port
  // keeps its own register, apart from the reset tree.
  (* keep *) always_ff @(posedge clk_q) begin
    fb_a_tready <= rst_n_path;
  end

  (* keep *) always_ff @(posedge clk_q) begin
    fb_b_tready <= rst_n_path;
  end

  (* keep *) always_ff @(posedge clk_q) begin
    fb_c_tready <= rst_n_path;
  end

  // Register the feedback ports and keep the previous samples
  always_ff @(posedge clk_h) begin
    fb_a <= fb_a_tvalid ? fb_a_tdata : '0;
    fb_a_last <= fb_a;
    fb_a_before <= fb_a_last;
    ref_a_last <= ref_a;
    ref_a_before <= ref_a_last;
  end

  always_ff @(posedge clk_q) begin
    fb_b <= fb_b_tvalid ? fb_b_tdata : '0;
    fb_c <= fb_c_tvalid ? fb_c_tdata : '0;
    fb_b_last <= fb_b;
    fb_c_last <= fb_c;
    ref_b_last <= ref_b;
    ref_c_last <= ref_c;
  end

  // Pair the samples of a word
  // Each feedback stream starts one slot of its band after its offset, and
  // each reference stream one clk_q cycle late with band A paired one clk_h
  // back. That takes out the slot that the feedback input registers and the
  // reference-select register add, so that a feedback port wired straight to
  // an output port pairs at offset zero. An odd band-A start slot takes the
  // pair one clk_h cycle earlier and the first write one clk_q later.
  assign fb_start_a = 13'(fb_offset_a) + 13'd1;
  assign write_data[0] = fb_start_a[0] ? {fb_a_last, fb_a_before} : {fb_a, fb_a_last};
  assign write_data[1] = {fb_b, fb_b_last};
  assign write_data[2] = {fb_c, fb_c_last};
  assign write_data[3] = {ref_a_last, ref_a_before};
  assign write_data[4] = {ref_b, ref_b_last};
  assign write_data[5] = {ref_c, ref_c_last};

  assign fb_delay_a = 12'((fb_start_a + 13'd1) >> 1);
  assign fb_delay_b = 12'(fb_offset_b) + 12'd1;
  assign fb_delay_c = 12'(fb_offset_c) + 12'd1;

  // Sequence the six streams
  capture_stream #(.WORD_BITS(10), .PAIRED(1'b1)) u_fb_a (
    .clk_q         (clk_q),
    .rst_n_q       (rst_n_q),
    .start         (start),
    .delay         (fb_delay_a),
    .busy          (stream_busy[0]),
    .write_enable  (write_enable[3:0]),
    .write_address (write_address[0])
  );

  capture_stream #(.WORD_BITS(9), .PAIRED(1'b0)) u_fb_b (
    .clk_q         (clk_q),
    .rst_n_q       (rst_n_q),
    .start         (start),
    .delay         (fb_delay_b),
    .busy          (stream_busy[1]),
    .write_enable  (write_enable[5:4]),
    .write_address (write_address[1])
  );

  capture_stream #(.WORD_BITS(9), .PAIRED(1'b0)) u_fb_c (
    .clk_q         (clk_q),
    .rst_n_q       (rst_n_q),
    .start         (start),
    .delay         (fb_delay_c),
    .busy          (stream_busy[2]),
    .write_enable  (write_enable[7:6]),
    .write_address (write_address[2])
  );

  capture_stream #(.WORD_BITS(10), .PAIRED(1'b1)) u_ref_a (
    .clk_q         (clk_q),
    .rst_n_q       (rst_n_q),
    .start         (start),
    .delay         (12'd1),
    .busy          (stream_busy[3]),
    .write_enable  (write_enable[11:8]),
    .write_address (write_address[3])
  );

  capture_stream #(.WORD_BITS(9), .PAIRED(1'b0)) u_ref_b (
    .clk_q         (clk_q),
    .rst_n_q       (rst_n_q),
    .start         (start),
    .delay         (12'd1),
    .busy          (stream_busy[4]),
    .write_enable  (write_enable[13:12]),
    .write_address (write_address[4])
  );

  capture_stream #(.WORD_BITS(9), .PAIRED(1'b0)) u_ref_c (
    .clk_q         (clk_q),
    .rst_n_q       (rst_n_q),
    .start         (start),
    .delay         (12'd1),
    .busy          (stream_busy[5]),
    .write_enable  (write_enable[15:14]),
    .write_address (write_address[5])
  );

  // Stay busy until the last stream is done
  always_ff @(posedge clk_q) begin
    if (!rst_n_q)
      busy <= 1'b0;
    else
      busy <= start || (|stream_busy);
  end

  // Share the read port between APB and the Gram engine
  capture_memory u_memory (
    .clk_q         (clk_q),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (apb_read || gram_read),
    .read_memory   (apb_read ? apb_read_memory : gram_read_memory),
    .read_word     (apb_read ? apb_read_word : gram_read_word),
    .read_data     (read_data)
  );

endmodule
