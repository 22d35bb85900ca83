// Short rst_n pulses against a sample-side write
`timescale 1ns / 1ps

module short_reset_tb;

  logic         clk_f = 1'b0;
  logic         pclk = 1'b0;
  logic         sync = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;
  wire  [255:0] uc_a_tdata;
  wire  [255:0] uc_b_tdata;
  wire  [255:0] uc_c_tdata;
  wire  [7:0]   uc_a_tvalid;
  wire  [7:0]   uc_b_tvalid;
  wire  [7:0]   uc_c_tvalid;
  wire  [7:0]   cfr_a_tready;
  wire  [7:0]   cfr_b_tready;
  wire  [7:0]   cfr_c_tready;
  wire          fb_a_tready;
  wire          fb_b_tready;
  wire          fb_c_tready;
  wire  [35:0]  scan_out;

  localparam logic [15:0] OUT_ENABLE = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] REF_SELECT = 16'h0030;

  stilbite_dpd dut (
    .clk_f, .sync, .rst_n, .scan_en(1'b0), .test_mode(1'b0), .scan_in(36'd0), .scan_out,
    .cfr_a_tdata(256'd0), .cfr_a_tvalid(8'd0), .cfr_a_tready,
    .cfr_b_tdata(256'd0), .cfr_b_tvalid(8'd0), .cfr_b_tready,
    .cfr_c_tdata(256'd0), .cfr_c_tvalid(8'd0), .cfr_c_tready,
    .uc_a_tdata, .uc_a_tvalid, .uc_b_tdata, .uc_b_tvalid, .uc_c_tdata, .uc_c_tvalid,
    .fb_a_tdata(32'd0), .fb_a_tvalid(1'b0), .fb_a_tready,
    .fb_b_tdata(32'd0), .fb_b_tvalid(1'b0), .fb_b_tready,
    .fb_c_tdata(32'd0), .fb_c_tvalid(1'b0), .fb_c_tready,
    .pclk, .presetn, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr, .irq
  );

  // Clocks
  real period_ns = 0.813802;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.2;
    forever #(period_ns / 2.0) clk_f = ~clk_f;
  end

  initial begin
    #3.1;
    forever #5.0 pclk = ~pclk;
  end

  // APB master
  int  waits;
  bit  error;
  int  failures = 0;

  task automatic apb(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #4.0;
      if (apb_pready) begin
        error = apb_pslverr;
        break;
      end
      @(negedge pclk);
      waits++;
      if (waits > 200) begin
        $display("BENCH FAIL: no pready after 200 pclk cycles at 0x%04h", address);
        $finish;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Wait until STATUS[2] reads 0, as firmware does after a reset
  task automatic wait_sample_ready();
    for (int poll = 0; poll < 64; poll++) begin
      apb(1'b0, STATUS, 32'd0);
      if (!apb_prdata[2]) return;
    end
    $display("BENCH FAIL: STATUS[2] still 1 after 64 reads");
    $finish;
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // A write to REF_SELECT meets an rst_n pulse of 26.5 or 30 ns, at offsets
  // spread over the pclk and clk_q phases. An access that ends with
  // apb_pslverr must have no effect, now or after the release. One that ends
  // without error was carried out, before the reset (which clears the
  // register) or after it.
  initial begin
    real widths [2] = '{26.5, 30.0};
    int  refused = 0;
    int  carried = 0;
    int  trials = 0;

    // Hold the design's own assertions until reset has acted, because a
    // netlist run may start every register at any value. Icarus starts
    // them unknown and has no assertion control.
`ifndef __ICARUS__
    $assertoff;
`endif
    repeat (20) @(negedge clk_f);
    sync = 1'b1;
    @(negedge clk_f);
    sync = 1'b0;
    repeat (40) @(negedge clk_f);
    presetn = 1'b1;
    rst_n = 1'b1;
    #400;
`ifndef __ICARUS__
    $asserton;
`endif
    $display("short_reset: bring-up done at %0t", $realtime);

    foreach (widths[w]) begin
      for (real offset = -52.0; offset <= -34.0; offset += 0.37) begin
        #(200.0 + 0.11 * offset);
        fork
          begin
            #60.0;
            apb(1'b1, REF_SELECT, 32'd5);
          end
          begin
            #(90.0 + offset);
            rst_n = 1'b0;
            #(widths[w]);
            rst_n = 1'b1;
          end
        join
        #(300.0 + widths[w]);
        begin
          bit written_error;
          written_error = error;
          wait_sample_ready();
          apb(1'b0, REF_SELECT, 32'd0);
          trials++;
          if (written_error) refused++;
          else carried++;
          if (written_error && apb_prdata[2:0] != 3'd0) begin
            failures++;
            $display("short_reset: FAIL width %0.1f ns offset %0.2f ns: the write ended with pslverr but REF_SELECT reads %0d",
                     widths[w], offset, apb_prdata[2:0]);
          end
          apb(1'b1, REF_SELECT, 32'd0);
          if (error) begin
            failures++;
            $display("short_reset: FAIL clearing REF_SELECT ended with pslverr");
          end
        end
      end
      $display("short_reset: width %0.1f ns done, %0d trials so far", widths[w], trials);
    end

    $display("short_reset: %0d writes, %0d refused, %0d without error, %0d failures", trials, refused, carried, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d writes ended with pslverr and took effect", failures);
    $finish;
  end

endmodule
