// Four-state bring-up check

`timescale 1ns/1ps

module fourstate_tb;

  localparam real ClkPeriod = 0.813802;
  localparam real PclkPeriod = 10.0;
  localparam int WindowQuarterCycles = 400;
  localparam int ApbTimeout = 200;

  logic         clk_f = 1'b0;
  logic         pclk = 1'b0;
  logic         sync = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;
  logic [255:0] cfr_a_tdata = '0;
  logic [7:0]   cfr_a_tvalid = '0;
  logic [7:0]   cfr_a_tready;
  logic [255:0] cfr_b_tdata = '0;
  logic [7:0]   cfr_b_tvalid = '0;
  logic [7:0]   cfr_b_tready;
  logic [255:0] cfr_c_tdata = '0;
  logic [7:0]   cfr_c_tvalid = '0;
  logic [7:0]   cfr_c_tready;
  logic [255:0] uc_a_tdata;
  logic [7:0]   uc_a_tvalid;
  logic [255:0] uc_b_tdata;
  logic [7:0]   uc_b_tvalid;
  logic [255:0] uc_c_tdata;
  logic [7:0]   uc_c_tvalid;
  logic [31:0]  fb_a_tdata = '0;
  logic         fb_a_tvalid = 1'b0;
  logic         fb_a_tready;
  logic [31:0]  fb_b_tdata = '0;
  logic         fb_b_tvalid = 1'b0;
  logic         fb_b_tready;
  logic [31:0]  fb_c_tdata = '0;
  logic         fb_c_tvalid = 1'b0;
  logic         fb_c_tready;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  stilbite_dpd dut (
    .clk_f        (clk_f),
    .sync         (sync),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cfr_a_tdata  (cfr_a_tdata),
    .cfr_a_tvalid (cfr_a_tvalid),
    .cfr_a_tready (cfr_a_tready),
    .cfr_b_tdata  (cfr_b_tdata),
    .cfr_b_tvalid (cfr_b_tvalid),
    .cfr_b_tready (cfr_b_tready),
    .cfr_c_tdata  (cfr_c_tdata),
    .cfr_c_tvalid (cfr_c_tvalid),
    .cfr_c_tready (cfr_c_tready),
    .uc_a_tdata   (uc_a_tdata),
    .uc_a_tvalid  (uc_a_tvalid),
    .uc_b_tdata   (uc_b_tdata),
    .uc_b_tvalid  (uc_b_tvalid),
    .uc_c_tdata   (uc_c_tdata),
    .uc_c_tvalid  (uc_c_tvalid),
    .fb_a_tdata   (fb_a_tdata),
    .fb_a_tvalid  (fb_a_tvalid),
    .fb_a_tready  (fb_a_tready),
    .fb_b_tdata   (fb_b_tdata),
    .fb_b_tvalid  (fb_b_tvalid),
    .fb_b_tready  (fb_b_tready),
    .fb_c_tdata   (fb_c_tdata),
    .fb_c_tvalid  (fb_c_tvalid),
    .fb_c_tready  (fb_c_tready),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq)
  );

  always #(ClkPeriod / 2.0) clk_f = ~clk_f;
  always #(PclkPeriod / 2.0) pclk = ~pclk;

  string skip = "";
  logic  traffic = 1'b0;
  logic  judging = 1'b0;
  int    judged = 0;
  int    quarter_cycles = 0;
  int    unknowns = 0;
  int    apb_errors = 0;

  // Drive random samples on every band, about nine in ten valid
  always @(negedge clk_f) begin
    if (traffic) begin
      for (int word = 0; word < 8; word++) begin
        cfr_a_tdata[32 * word +: 32] = $urandom;
        cfr_b_tdata[32 * word +: 32] = $urandom;
        cfr_c_tdata[32 * word +: 32] = $urandom;
        cfr_a_tvalid[word] = $urandom % 10 != 0;
        cfr_b_tvalid[word] = $urandom % 10 != 0;
        cfr_c_tvalid[word] = $urandom % 10 != 0;
      end
      fb_a_tdata = $urandom;
      fb_b_tdata = $urandom;
      fb_c_tdata = $urandom;
      fb_a_tvalid = $urandom % 10 != 0;
      fb_b_tvalid = $urandom % 10 != 0;
      fb_c_tvalid = $urandom % 10 != 0;
    end
  end

  // Report the first unknown bit of a control output
  function automatic void judge(input string name, input logic [63:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("fourstate: %0.3f ns: %s[%0d] is %b", $realtime, name, bit_index, value[bit_index]);
        end
        return;
      end
    end
  endfunction

  // Look at the control outputs in the middle of every clk_f cycle
  always @(negedge clk_f) begin
    if (judging) begin
      judged++;
      judge("cfr_a_tready", 64'(cfr_a_tready), 8);
      judge("cfr_b_tready", 64'(cfr_b_tready), 8);
      judge("cfr_c_tready", 64'(cfr_c_tready), 8);
      judge("uc_a_tvalid", 64'(uc_a_tvalid), 8);
      judge("uc_b_tvalid", 64'(uc_b_tvalid), 8);
      judge("uc_c_tvalid", 64'(uc_c_tvalid), 8);
      judge("fb_a_tready", 64'(fb_a_tready), 1);
      judge("fb_b_tready", 64'(fb_b_tready), 1);
      judge("fb_c_tready", 64'(fb_c_tready), 1);
      judge("apb_pready", 64'(apb_pready), 1);
      judge("apb_pslverr", 64'(apb_pslverr), 1);
      judge("irq", 64'(irq), 1);
      judge("scan_out", 64'(scan_out), 36);
    end
  end

  always @(posedge dut.clk_q) begin
    if (judging && dut.clk_q === 1'b1) begin
      quarter_cycles++;
    end
  end

  task automatic apb(input logic write, input logic [15:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error);
    int waited;

    if (apb_errors != 0) begin
      return;
    end
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;

    // Wait for pready, and give up on one that never comes
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < ApbTimeout);
    rdata = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      $display("fourstate: access to 0x%04h got no pready in %0d pclk cycles", address, ApbTimeout);
      apb_errors++;
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;

    apb(1'b1, address, data, rdata, error);
  endtask

  task automatic apb_read(input logic [15:0] address, input string name);
    logic [31:0] rdata;
    logic        error;

    apb(1'b0, address, 32'd0, rdata, error);
    if (apb_errors == 0) begin
      $display("fourstate: read %s = 0x%08h, pslverr %b", name, rdata, error);
    end
  endtask

  // Write a unit-gain set to every path, commit it and open the outputs
  task automatic start_up();
    apb_read(16'h0000, "ID");
    apb_write(16'h0024, 32'h0000_00ff);
    for (int band = 0; band < 3; band++) begin
      apb_write(16'h0020, 32'(band * 8));
      apb_write(16'h0028, 32'h0000_2000);
      for (int index = 1; index < 8; index++) begin
        apb_write(16'h0020, 32'(band * 8 + index));
        apb_write(16'h0028, 32'h0000_0000);
      end
    end
    apb_write(16'h002c, 32'h0000_00ff);
    apb_write(16'h0004, 32'h0000_00ff);
    if (apb_errors == 0) begin
      $display("fourstate: %0.1f ns: coefficients committed and outputs enabled", $realtime);
    end

    // Clear the flags that the unknown power-up coefficients may have set
    apb_write(16'h000c, 32'hffff_ffff);
    apb_write(16'h0010, 32'hffff_ffff);
    apb_write(16'h0014, 32'h0000_000f);
    apb_read(16'h0008, "STATUS");
    apb_read(16'h000c, "SAT");
    apb_write(16'h0040, 32'h0000_0001);
    apb_read(16'h8000, "capture window");
    apb_read(16'h6000, "unmapped");
    apb_read(16'h0008, "STATUS");
  endtask

  initial begin
    void'($value$plusargs("skip=%s", skip));
    if (skip != "" && skip != "sync" && skip != "presetn") begin
      $display("fourstate: unknown +skip=%s, use sync or presetn", skip);
      $display("FOURSTATE FAIL");
      $fatal(1);
    end
    $display("fourstate: clk_f %0.6f ns, pclk %0.1f ns", ClkPeriod, PclkPeriod);
    if (skip != "") begin
      $display("fourstate: bring-up without %s", skip);
    end

    // Pulse sync once with both clocks running
    repeat (24) @(negedge clk_f);
    traffic = 1'b1;
    if (skip != "sync") begin
      sync = 1'b1;
      @(negedge clk_f);
      sync = 1'b0;
      $display("fourstate: %0.1f ns: sync pulsed", $realtime);
    end

    // Release both resets once they have had time to act
    repeat (128) @(negedge clk_f);
    rst_n = 1'b1;
    if (skip != "presetn") begin
      presetn = 1'b1;
    end
    judging = 1'b1;
    $display("fourstate: %0.1f ns: resets released, judging control outputs", $realtime);

    // Run the firmware start-up, then let the traffic go on to the end of the window
    start_up();
    while (quarter_cycles < WindowQuarterCycles && judged < 8 * WindowQuarterCycles) begin
      @(posedge clk_f);
    end
    judging = 1'b0;

    $display("fourstate: %0d clk_q cycles and %0d clk_f samples judged, %0d unknown, %0d APB time-outs",
             quarter_cycles, judged, unknowns, apb_errors);
    if (unknowns == 0 && apb_errors == 0 && quarter_cycles >= WindowQuarterCycles) begin
      $display("FOURSTATE PASS");
      $finish;
    end
    $display("FOURSTATE FAIL");
    $fatal(1);
  end

endmodule
