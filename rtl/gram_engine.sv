// Gram engine

module gram_engine (
  input  logic        clk_h,
  input  logic        clk_q,
  input  logic        rst_n_q,
  input  logic        start,
  output logic        busy,
  output logic [19:0] cycles,
  output logic        cap_rd_en,
  output logic [3:0]  cap_rd_mem,
  output logic [7:0]  cap_rd_word,
  input  logic [63:0] cap_rd_data,
  input  logic        win_rd_en,
  input  logic [2:0]  win_store,
  input  logic [6:0]  win_entry,
  input  logic        win_half,
  output logic [31:0] win_rd_data,
  input  logic        scan_en
);

  localparam int DEPTH = dpd_pkg::MEMORY_DEPTH;
  localparam int UNITS = (DEPTH == 2) ? 3 : 1;

  // Run status, kept here under its own name for the status synchronizer
  logic done;

  always_ff @(posedge clk_q) begin
    if (!rst_n_q) begin
      busy <= 1'b0;
    end else if (done) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end
  end

  // Sequencer and capture reads
  logic       tag_present;
  logic       tag_valid;
  logic       tag_half;
  logic [1:0] tag_target;
  logic [1:0] tag_shift;
  logic       tag_load;
  logic [1:0] tag_band;
  logic       tag_first;

  gram_sequencer #(
    .DEPTH (DEPTH)
  ) u_sequencer (
    .clk_q       (clk_q),
    .rst_n_q     (rst_n_q),
    .start       (start),
    .busy        (busy),
    .done        (done),
    .cycles      (cycles),
    .cap_rd_en   (cap_rd_en),
    .cap_rd_mem  (cap_rd_mem),
    .cap_rd_word (cap_rd_word),
    .tag_present (tag_present),
    .tag_valid   (tag_valid),
    .tag_half    (tag_half),
    .tag_target  (tag_target),
    .tag_shift   (tag_shift),
    .tag_load    (tag_load),
    .tag_band    (tag_band),
    .tag_first   (tag_first)
  );

  // Basis
  logic               load;
  logic [1:0]         load_band;
  logic               load_valid;
  logic               load_first;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [16:0] phi1_re;
  logic signed [16:0] phi1_im;
  logic signed [17:0] phi2_re;
  logic signed [17:0] phi2_im;
  logic signed [16:0] cross1_re;
  logic signed [16:0] cross1_im;
  logic signed [16:0] cross2_re;
  logic signed [16:0] cross2_im;
  logic signed [15:0] r_re;
  logic signed [15:0] r_im;

  gram_basis #(
    .DEPTH (DEPTH)
  ) u_basis (
    .clk_q       (clk_q),
    .rst_n_q     (rst_n_q),
    .cap_rd_data (cap_rd_data),
    .tag_present (tag_present),
    .tag_valid   (tag_valid),
    .tag_half    (tag_half),
    .tag_target  (tag_target),
    .tag_shift   (tag_shift),
    .tag_load    (tag_load),
    .tag_band    (tag_band),
    .tag_first   (tag_first),
    .load        (load),
    .load_band   (load_band),
    .load_valid  (load_valid),
    .load_first  (load_first),
    .x_re        (x_re),
    .x_im        (x_im),
    .phi1_re     (phi1_re),
    .phi1_im     (phi1_im),
    .phi2_re     (phi2_re),
    .phi2_im     (phi2_im),
    .cross1_re   (cross1_re),
    .cross1_im   (cross1_im),
    .cross2_re   (cross2_re),
    .cross2_im   (cross2_im),
    .r_re        (r_re),
    .r_im        (r_im)
  );

  // Accumulate units
  logic [63:0] store_data [6];
  logic        unit_read_enable [UNITS];
  logic [6:0]  unit_read_address [UNITS];
  logic [1:0]  unit_read_pair [UNITS];
  logic        unit_write_enable [UNITS];
  logic [6:0]  unit_write_address [UNITS];
  logic [1:0]  unit_write_pair [UNITS];
  logic [63:0] unit_write_re [UNITS];
  logic [63:0] unit_write_im [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : units
    logic [1:0] data_pair;

    gram_mac #(
      .DEPTH (DEPTH),
      .UNIT  (unit)
    ) u_mac (
      .clk_h         (clk_h),
      .clk_q         (clk_q),
      .rst_n_q       (rst_n_q),
      .load          (load),
      .load_band     (load_band),
      .load_valid    (load_valid),
      .load_first    (load_first),
      .x_re          (x_re),
      .x_im          (x_im),
      .phi1_re       (phi1_re),
      .phi1_im       (phi1_im),
      .phi2_re       (phi2_re),
      .phi2_im       (phi2_im),
      .cross1_re     (cross1_re),
      .cross1_im     (cross1_im),
      .cross2_re     (cross2_re),
      .cross2_im     (cross2_im),
      .r_re          (r_re),
      .r_im          (r_im),
      .read_enable   (unit_read_enable[unit]),
      .read_address  (unit_read_address[unit]),
      .read_pair     (unit_read_pair[unit]),
      .data_pair     (data_pair),
      .read_re       (store_data[2 * data_pair][47:0]),
      .read_im       (store_data[2 * data_pair + 1][47:0]),
      .write_enable  (unit_write_enable[unit]),
      .write_address (unit_write_address[unit]),
      .write_pair    (unit_write_pair[unit]),
      .write_re      (unit_write_re[unit]),
      .write_im      (unit_write_im[unit])
    );
  end

  // Store ports of each band
  logic       pair_read_enable [3];
  logic       pair_write_enable [3];

  always_comb begin
    for (int pair = 0; pair < 3; pair++) begin
      pair_read_enable[pair] = 1'b0;
      pair_write_enable[pair] = 1'b0;
      for (int unit = 0; unit < UNITS; unit++) begin
        pair_read_enable[pair] |= unit_read_enable[unit] && unit_read_pair[unit] == 2'(pair);
        pair_write_enable[pair] |= unit_write_enable[unit] && unit_write_pair[unit] == 2'(pair);
      end
    end
  end

  // Register the window request
  logic       window_pending;
  logic [2:0] window_store;
  logic       window_half;
  logic [6:0] window_entry;

  always_ff @(posedge clk_q) begin
    if (!rst_n_q) begin
      window_pending <= 1'b0;
    end else begin
      window_pending <= win_rd_en;
    end
    window_store <= win_store;
    window_half <= win_half;
    window_entry <= win_entry;
  end

  // Real and imaginary store of each band
  for (genvar pair = 0; pair < 3; pair++) begin : pairs
    localparam int SOURCE = (UNITS == 1) ? 0 : pair;

    logic        read_enable;
    logic [6:0]  read_address;
    logic [63:0] read_re;
    logic [63:0] read_im;

    assign read_enable = pair_read_enable[pair] || window_pending;
    assign read_address = window_pending ? window_entry : unit_read_address[SOURCE];
    assign store_data[2 * pair] = read_re;
    assign store_data[2 * pair + 1] = read_im;

    regfile_128x64 u_real (
      .clk           (clk_h),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_re),
      .write_enable  (pair_write_enable[pair]),
      .write_address (unit_write_address[SOURCE]),
      .write_data    (unit_write_re[SOURCE])
    );

    regfile_128x64 u_imag (
      .clk           (clk_h),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_im),
      .write_enable  (pair_write_enable[pair]),
      .write_address (unit_write_address[SOURCE]),
      .write_data    (unit_write_im[SOURCE])
    );
  end

  // Window data. The stores read on the clk_h edge half way through the
  // request cycle, so the word is steady at the next clk_q edge.
  logic [63:0] window_word;

  assign window_word = store_data[window_store];

  always_ff @(posedge clk_q) begin
    win_rd_data <= window_half ? window_word[63:32] : window_word[31:0];
  end

endmodule
