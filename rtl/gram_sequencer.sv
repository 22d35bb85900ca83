// Gram run sequencer

module gram_sequencer #(
  parameter int DEPTH = 1
) (
  input  logic        clk_q,
  input  logic        rst_n_q,
  input  logic        start,
  input  logic        busy,
  output logic        done,
  output logic [19:0] cycles,
  output logic        cap_rd_en,
  output logic [3:0]  cap_rd_mem,
  output logic [7:0]  cap_rd_word,
  output logic        tag_present,
  output logic        tag_valid,
  output logic        tag_half,
  output logic [1:0]  tag_target,
  output logic [1:0]  tag_shift,
  output logic        tag_load,
  output logic [1:0]  tag_band,
  output logic        tag_first
);

  // A sample period has six read slots for each band in it and lasts one
  // clk_h cycle per store entry (10 clk_q cycles for 20 entries, 22 for 44).
  localparam int UNITS = (DEPTH == 2) ? 3 : 1;
  localparam int PERIOD = 6 * UNITS + 4;

  // The flush period runs one empty job, which stops the MAC after the last
  // sample. Its cycle 14 is the first after the last store write.
  localparam int FLUSH_END = 14;

  localparam logic [1:0] TARGET_X = 2'd0;
  localparam logic [1:0] TARGET_R = 2'd1;
  localparam logic [1:0] TARGET_O1 = 2'd2;
  localparam logic [1:0] TARGET_O2 = 2'd3;

  localparam logic [3:0] FB_A = 4'd0;
  localparam logic [3:0] FB_B = 4'd4;
  localparam logic [3:0] FB_C = 4'd6;
  localparam logic [3:0] REF_A = 4'd8;
  localparam logic [3:0] REF_B = 4'd12;
  localparam logic [3:0] REF_C = 4'd14;

  logic        issuing;
  logic        flushing;
  logic [4:0]  phase;
  logic [10:0] sample;
  logic [1:0]  band_count;
  logic [18:0] count;
  logic        launch;
  logic        period_end;
  logic        band_end;
  logic        run_end;

  assign launch = start && !busy;
  assign period_end = issuing && phase == 5'(PERIOD - 1);

  // Last sample of a band and of the run
  always_comb begin
    if (UNITS == 1) begin
      band_end = (band_count == 2'd0) ? (sample == 11'd2047) : (sample == 11'd1023);
      run_end = band_end && band_count == 2'd2;
    end else begin
      band_end = sample == 11'd2047;
      run_end = band_end;
    end
  end

  // Run control
  assign done = flushing && phase == 5'(FLUSH_END);

  always_ff @(posedge clk_q) begin
    if (!rst_n_q) begin
      issuing <= 1'b0;
      flushing <= 1'b0;
      phase <= 5'd0;
      count <= 19'd0;
    end else if (launch) begin
      issuing <= 1'b1;
      phase <= 5'd0;
      count <= 19'd0;
    end else if (busy) begin
      count <= count + 19'd1;
      if (period_end) begin
        phase <= 5'd0;
        if (run_end) begin
          issuing <= 1'b0;
          flushing <= 1'b1;
        end
      end else begin
        phase <= phase + 5'd1;
      end
      if (done) begin
        flushing <= 1'b0;
      end
    end
  end

  assign cycles = {count, 1'b0};

  // Sample and band counters
  always_ff @(posedge clk_q) begin
    if (!rst_n_q || launch) begin
      sample <= 11'd0;
      band_count <= 2'd0;
    end else if (period_end) begin
      if (UNITS == 1 && band_end) begin
        sample <= 11'd0;
        band_count <= band_count + 2'd1;
      end else begin
        sample <= sample + 11'd1;
      end
    end
  end

  // Job and slot of this cycle
  logic [1:0]  unit;
  logic [2:0]  slot;
  logic [1:0]  band;
  logic        job_present;
  logic        job_valid;

  always_comb begin
    if (UNITS == 3 && phase >= 5'd12) begin
      unit = 2'd2;
      slot = 3'(phase - 5'd12);
    end else if (UNITS == 3 && phase >= 5'd6) begin
      unit = 2'd1;
      slot = 3'(phase - 5'd6);
    end else begin
      unit = 2'd0;
      slot = phase[2:0];
    end
  end

  assign band = (UNITS == 1) ? band_count : unit;
  assign job_present = issuing ? (phase < 5'(6 * UNITS)) : (flushing && phase < 5'd6);
  assign job_valid = issuing && (band == 2'd0 || !sample[10]);

  // Streams of this band
  logic [3:0] own_fb;
  logic [3:0] own_ref;
  logic [3:0] other1;
  logic [3:0] other2;

  always_comb begin
    unique case (band)
      2'd0: begin
        own_fb = FB_A;
        own_ref = REF_A;
      end
      2'd1: begin
        own_fb = FB_B;
        own_ref = REF_B;
      end
      default: begin
        own_fb = FB_C;
        own_ref = REF_C;
      end
    endcase
    other1 = (band == 2'd0) ? FB_B : FB_A;
    other2 = (band == 2'd2) ? FB_B : FB_C;
  end

  // Slot read and its use. Slots 0 to 3 read the other bands' feedback for
  // the resampled envelopes, slot 4 the feedback sample and slot 5 the
  // reference. Weights of 4, 2 and 1 (shift 2, 1, 0) turn both resampler
  // filters into (sum + 2) >> 2, and samples outside the capture are not read.
  logic [9:0]  pair;
  logic [10:0] pair_next;
  logic        pair_odd;
  logic        pair_edge;
  logic [9:0]  sample_prev;
  logic [3:0]  base;
  logic [10:0] index;
  logic [1:0]  target;
  logic [1:0]  shift;
  logic        load;
  logic        readable;

  assign pair = sample[10:1];
  assign pair_next = {1'b0, pair} + 11'd1;
  assign pair_odd = sample[0];
  assign pair_edge = pair_odd && !(&pair);
  assign sample_prev = sample[9:0] - 10'd1;

  always_comb begin
    base = own_fb;
    index = sample;
    target = TARGET_X;
    shift = 2'd0;
    load = 1'b0;
    readable = 1'b1;
    unique case (slot)
      3'd0: begin
        base = other1;
        target = TARGET_O1;
        load = 1'b1;
        if (band == 2'd0) begin
          index = {1'b0, pair};
          shift = pair_odd ? 2'd1 : 2'd2;
        end else begin
          index = {sample_prev, 1'b1};
          readable = sample != 11'd0;
        end
      end
      3'd1: begin
        base = other1;
        target = TARGET_O1;
        shift = 2'd1;
        if (band == 2'd0) begin
          index = pair_next;
          readable = pair_edge;
        end else begin
          index = {sample[9:0], 1'b0};
        end
      end
      3'd2: begin
        if (band == 2'd0) begin
          base = other2;
          target = TARGET_O2;
          load = 1'b1;
          index = {1'b0, pair};
          shift = pair_odd ? 2'd1 : 2'd2;
        end else begin
          base = other1;
          target = TARGET_O1;
          index = {sample[9:0], 1'b1};
        end
      end
      3'd3: begin
        base = other2;
        target = TARGET_O2;
        if (band == 2'd0) begin
          index = pair_next;
          shift = 2'd1;
          readable = pair_edge;
        end else begin
          load = 1'b1;
          shift = 2'd2;
        end
      end
      3'd4: begin
        base = own_fb;
      end
      default: begin
        base = own_ref;
        target = TARGET_R;
      end
    endcase
  end

  // Capture read request
  always_ff @(posedge clk_q) begin
    if (!rst_n_q) begin
      cap_rd_en <= 1'b0;
    end else begin
      cap_rd_en <= job_present && job_valid && readable;
    end
    cap_rd_mem <= base + {2'b00, index[10:9]};
    cap_rd_word <= index[8:1];
  end

  // Delay the slot tags to the read data
  logic [2:0] present_pipe;
  logic [9:0] tag_pipe [3];

  always_ff @(posedge clk_q) begin
    if (!rst_n_q) begin
      present_pipe <= 3'b000;
    end else begin
      present_pipe <= {present_pipe[1:0], job_present};
    end
    tag_pipe[0] <= {job_valid && readable, index[0], target, shift, load, band, sample == 11'd0};
    tag_pipe[1] <= tag_pipe[0];
    tag_pipe[2] <= tag_pipe[1];
  end

  assign tag_present = present_pipe[2];
  assign {tag_valid, tag_half, tag_target, tag_shift, tag_load, tag_band, tag_first} = tag_pipe[2];

endmodule
