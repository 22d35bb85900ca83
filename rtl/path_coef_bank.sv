// Coefficient banks

module path_coef_bank
  import dpd_pkg::*;
(
  input  logic                                  clk_q,
  input  logic                                  clk_fg,
  input  logic                                  rst_n_q,
  input  logic [1:0]                            cycle,
  input  logic                                  coef_wen,
  input  logic [4:0]                            coef_addr,
  input  logic [31:0]                           coef_wdata,
  input  logic                                  coef_commit,
  output logic [2:0][COEF_WORDS-1:0][31:0]      active
);

  logic        write_enable;
  logic [4:0]  write_address;
  logic [31:0] write_data;
  logic        commit_taken;
  logic        commit_second;
  logic        commit_third;
  logic        commit_fourth;
  logic        load_slow_product;
  logic        load_fast_product;
  logic        load_inner;
  logic [3:0]  commit_guard;

  // Register the write port
  always_ff @(posedge clk_q) begin
    write_enable <= rst_n_q & coef_wen;
    write_address <= coef_addr;
    write_data <= coef_wdata;
  end

  // Give the commit chain no reset, so that a reset never leaves an active bank half loaded
  always_ff @(posedge clk_q) begin
    commit_taken <= coef_commit;
    commit_second <= commit_taken;
    commit_third <= commit_second;
    commit_fourth <= commit_third;
  end

  // Load each word as the first new sample reaches the stage that reads it. Bands B
  // and C start their gain a cycle ahead of band A, so their product words load a
  // cycle earlier and their c3 words with the band-A product words.
  always_ff @(posedge clk_fg) begin
    load_slow_product <= commit_third & (cycle == 2'd2);
    load_fast_product <= commit_third & (cycle == 2'd3);
    load_inner <= commit_third & (cycle == 2'd0);
  end

  for (genvar band = 0; band < 3; band++) begin : g_band
    for (genvar index = 0; index < COEF_WORDS; index++) begin : g_word
      if (index < C1_1 || index > C5_1 || MEMORY_DEPTH == 2) begin : g_used
        logic [31:0] shadow;
        logic [31:0] current;
        logic        load;

        // Write the shadow word
        always_ff @(posedge clk_q) begin
          if (write_enable && write_address == 5'(band * 8 + index)) begin
            shadow <= write_data;
          end
        end

        // Pick the load edge of the word
        if (index == C1_1) begin : g_outer
          always_ff @(posedge clk_fg) load <= commit_fourth & (cycle == (band == 0 ? 2'd3 : 2'd2));
        end else if (index == C1_0) begin : g_offset
          assign load = load_inner;
        end else if (index == C3_0 || index == C3_1) begin : g_inner
          assign load = band == 0 ? load_inner : load_fast_product;
        end else begin : g_product
          assign load = band == 0 ? load_fast_product : load_slow_product;
        end

        // Copy it to the active word
        always_ff @(posedge clk_fg) begin
          if (load) begin
            current <= shadow;
          end
        end

        assign active[band][index] = current;
      end else begin : g_unused
        assign active[band][index] = 32'd0;
      end
    end
  end

  // Count 8 clk_q cycles after each commit
  always_ff @(posedge clk_q) begin
    if (!rst_n_q) begin
      commit_guard <= 4'd0;
    end else if (coef_commit) begin
      commit_guard <= 4'd8;
    end else if (commit_guard != 4'd0) begin
      commit_guard <= commit_guard - 4'd1;
    end
  end

  // Check that the shadow bank stays still while a commit travels
  always_ff @(posedge clk_q) begin
    if (commit_guard != 4'd0) begin
      assert (!coef_wen);
    end
  end

endmodule
