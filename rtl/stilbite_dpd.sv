// Stilbite-DPD top level
module stilbite_dpd (
  input  logic         clk_f,
  input  logic         sync,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,
  input  logic [255:0] cfr_a_tdata,
  input  logic [7:0]   cfr_a_tvalid,
  output logic [7:0]   cfr_a_tready,
  input  logic [255:0] cfr_b_tdata,
  input  logic [7:0]   cfr_b_tvalid,
  output logic [7:0]   cfr_b_tready,
  input  logic [255:0] cfr_c_tdata,
  input  logic [7:0]   cfr_c_tvalid,
  output logic [7:0]   cfr_c_tready,
  output logic [255:0] uc_a_tdata,
  output logic [7:0]   uc_a_tvalid,
  output logic [255:0] uc_b_tdata,
  output logic [7:0]   uc_b_tvalid,
  output logic [255:0] uc_c_tdata,
  output logic [7:0]   uc_c_tvalid,
  input  logic [31:0]  fb_a_tdata,
  input  logic         fb_a_tvalid,
  output logic         fb_a_tready,
  input  logic [31:0]  fb_b_tdata,
  input  logic         fb_b_tvalid,
  output logic         fb_b_tready,
  input  logic [31:0]  fb_c_tdata,
  input  logic         fb_c_tvalid,
  output logic         fb_c_tready,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq
);

  logic         clk_fg;
  logic         clk_h;
  logic         clk_q;
  logic         top_slip;
  logic [1:0]   divider_phase;
  logic [7:0]   sync_path;
  logic         sync_top;

  logic         rst_n_path;
  logic         rst_n_q;
  logic         presetn_p;
  logic         presetn_q;
  logic         sample_ready_p;

  logic [255:0] ref_a_tdata;
  logic [7:0]   ref_a_tvalid;
  logic [255:0] ref_b_tdata;
  logic [7:0]   ref_b_tvalid;
  logic [255:0] ref_c_tdata;
  logic [7:0]   ref_c_tvalid;
  logic [23:0]  path_sat;
  logic [7:0]   path_slip;
  logic [7:0]   coef_wen;
  logic [4:0]   coef_addr;
  logic [31:0]  coef_wdata;
  logic [7:0]   coef_commit;
  logic [7:0]   out_enable;

  logic         req;
  logic         ack;
  logic         ack_error;
  logic [31:0]  ack_data;
  logic         request_write;
  logic [15:2]  request_address;
  logic [31:0]  request_wdata;
  logic [4:0]   request_coef_address;
  logic [7:0]   request_coef_paths;
  logic         start;
  logic         done;
  logic         done_error;
  logic [31:0]  done_data;

  logic [2:0]   ref_select;
  logic [11:0]  fb_offset_a;
  logic [10:0]  fb_offset_b;
  logic [10:0]  fb_offset_c;
  logic [7:0]   sat_a;
  logic [7:0]   sat_a_seen;
  logic [8:0]   slip_seen;
  logic [23:0]  sat_event;
  logic         sat_any;
  logic         slip_any;
  logic         coef_write_request;
  logic         coef_commit_request;
  logic         coef_write_issued;

  logic [31:0]  ref_a;
  logic [31:0]  ref_b;
  logic [31:0]  ref_c;
  logic         capture_start;
  logic         capture_busy;
  logic         capture_read;
  logic [3:0]   capture_read_memory;
  logic [7:0]   capture_read_word;
  logic [63:0]  capture_read_data;

  logic         gram_start;
  logic         gram_busy;
  logic         capture_accept;
  logic         gram_accept;
  logic         capture_done;
  logic         capture_aborted;
  logic         gram_done;
  logic         gram_aborted;
  logic [19:0]  gram_cycles;
  logic         cap_rd_en;
  logic [3:0]   cap_rd_mem;
  logic [7:0]   cap_rd_word;
  logic         win_rd_en;
  logic [2:0]   win_store;
  logic [6:0]   win_entry;
  logic         win_half;
  logic [31:0]  win_rd_data;

  // Clocks
  clock_divider u_divider (
    .clk_f     (clk_f),
    .sync      (sync_top),
    .test_mode (test_mode),
    .clk_fg    (clk_fg),
    .clk_h     (clk_h),
    .clk_q     (clk_q),
    .phase     (divider_phase),
    .sync_slip (top_slip)
  );

  // The sync fan-out runs on the ungated clk_f, like the dividers' own sync
  // registers, because clk_fg only starts after the first sync.
  top_sync u_sync (
    .clk_f     (clk_f),
    .sync      (sync),
    .sync_path (sync_path),
    .sync_top  (sync_top)
  );

  // Resets
  top_reset u_reset (
    .clk_f          (clk_fg),
    .clk_q          (clk_q),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .rst_n_path     (rst_n_path),
    .rst_n_q        (rst_n_q),
    .presetn_p      (presetn_p),
    .presetn_q      (presetn_q),
    .sample_ready_p (sample_ready_p)
  );

  // Antenna paths
  dpd_path u_path0 (
    .clk_f        (clk_f),
    .sync         (sync_path[0]),
    .rst_n        (rst_n_path),
    .in_a_tdata   (cfr_a_tdata[31:0]),
    .in_a_tvalid  (cfr_a_tvalid[0]),
    .in_a_tready  (cfr_a_tready[0]),
    .in_b_tdata   (cfr_b_tdata[31:0]),
    .in_b_tvalid  (cfr_b_tvalid[0]),
    .in_b_tready  (cfr_b_tready[0]),
    .in_c_tdata   (cfr_c_tdata[31:0]),
    .in_c_tvalid  (cfr_c_tvalid[0]),
    .in_c_tready  (cfr_c_tready[0]),
    .out_a_tdata  (uc_a_tdata[31:0]),
    .out_a_tvalid (uc_a_tvalid[0]),
    .out_b_tdata  (uc_b_tdata[31:0]),
    .out_b_tvalid (uc_b_tvalid[0]),
    .out_c_tdata  (uc_c_tdata[31:0]),
    .out_c_tvalid (uc_c_tvalid[0]),
    .ref_a_tdata  (ref_a_tdata[31:0]),
    .ref_a_tvalid (ref_a_tvalid[0]),
    .ref_b_tdata  (ref_b_tdata[31:0]),
    .ref_b_tvalid (ref_b_tvalid[0]),
    .ref_c_tdata  (ref_c_tdata[31:0]),
    .ref_c_tvalid (ref_c_tvalid[0]),
    .coef_wen     (coef_wen[0]),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_commit  (coef_commit[0]),
    .out_enable   (out_enable[0]),
    .sat          (path_sat[2:0]),
    .sync_slip    (path_slip[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  dpd_path u_path1 (
    .clk_f        (clk_f),
    .sync         (sync_path[1]),
    .rst_n        (rst_n_path),
    .in_a_tdata   (cfr_a_tdata[63:32]),
    .in_a_tvalid  (cfr_a_tvalid[1]),
    .in_a_tready  (cfr_a_tready[1]),
    .in_b_tdata   (cfr_b_tdata[63:32]),
    .in_b_tvalid  (cfr_b_tvalid[1]),
    .in_b_tready  (cfr_b_tready[1]),
    .in_c_tdata   (cfr_c_tdata[63:32]),
    .in_c_tvalid  (cfr_c_tvalid[1]),
    .in_c_tready  (cfr_c_tready[1]),
    .out_a_tdata  (uc_a_tdata[63:32]),
    .out_a_tvalid (uc_a_tvalid[1]),
    .out_b_tdata  (uc_b_tdata[63:32]),
    .out_b_tvalid (uc_b_tvalid[1]),
    .out_c_tdata  (uc_c_tdata[63:32]),
    .out_c_tvalid (uc_c_tvalid[1]),
    .ref_a_tdata  (ref_a_tdata[63:32]),
    .ref_a_tvalid (ref_a_tvalid[1]),
    .ref_b_tdata  (ref_b_tdata[63:32]),
    .ref_b_tvalid (ref_b_tvalid[1]),
    .ref_c_tdata  (ref_c_tdata[63:32]),
    .ref_c_tvalid (ref_c_tvalid[1]),
    .coef_wen     (coef_wen[1]),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_commit  (coef_commit[1]),
    .out_enable   (out_enable[1]),
    .sat          (path_sat[5:3]),
    .sync_slip    (path_slip[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  dpd_path u_path2 (
    .clk_f        (clk_f),
    .sync         (sync_path[2]),
    .rst_n        (rst_n_path),
    .in_a_tdata   (cfr_a_tdata[95:64]),
    .in_a_tvalid  (cfr_a_tvalid[2]),
    .in_a_tready  (cfr_a_tready[2]),
    .in_b_tdata   (cfr_b_tdata[95:64]),
    .in_b_tvalid  (cfr_b_tvalid[2]),
    .in_b_tready  (cfr_b_tready[2]),
    .in_c_tdata   (cfr_c_tdata[95:64]),
    .in_c_tvalid  (cfr_c_tvalid[2]),
    .in_c_tready  (cfr_c_tready[2]),
    .out_a_tdata  (uc_a_tdata[95:64]),
    .out_a_tvalid (uc_a_tvalid[2]),
    .out_b_tdata  (uc_b_tdata[95:64]),
    .out_b_tvalid (uc_b_tvalid[2]),
    .out_c_tdata  (uc_c_tdata[95:64]),
    .out_c_tvalid (uc_c_tvalid[2]),
    .ref_a_tdata  (ref_a_tdata[95:64]),
    .ref_a_tvalid (ref_a_tvalid[2]),
    .ref_b_tdata  (ref_b_tdata[95:64]),
    .ref_b_tvalid (ref_b_tvalid[2]),
    .ref_c_tdata  (ref_c_tdata[95:64]),
    .ref_c_tvalid (ref_c_tvalid[2]),
    .coef_wen     (coef_wen[2]),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_commit  (coef_commit[2]),
    .out_enable   (out_enable[2]),
    .sat          (path_sat[8:6]),
    .sync_slip    (path_slip[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  dpd_path u_path3 (
    .clk_f        (clk_f),
    .sync         (sync_path[3]),
    .rst_n        (rst_n_path),
    .in_a_tdata   (cfr_a_tdata[127:96]),
    .in_a_tvalid  (cfr_a_tvalid[3]),
    .in_a_tready  (cfr_a_tready[3]),
    .in_b_tdata   (cfr_b_tdata[127:96]),
    .in_b_tvalid  (cfr_b_tvalid[3]),
    .in_b_tready  (cfr_b_tready[3]),
    .in_c_tdata   (cfr_c_tdata[127:96]),
    .in_c_tvalid  (cfr_c_tvalid[3]),
    .in_c_tready  (cfr_c_tready[3]),
    .out_a_tdata  (uc_a_tdata[127:96]),
    .out_a_tvalid (uc_a_tvalid[3]),
    .out_b_tdata  (uc_b_tdata[127:96]),
    .out_b_tvalid (uc_b_tvalid[3]),
    .out_c_tdata  (uc_c_tdata[127:96]),
    .out_c_tvalid (uc_c_tvalid[3]),
    .ref_a_tdata  (ref_a_tdata[127:96]),
    .ref_a_tvalid (ref_a_tvalid[3]),
    .ref_b_tdata  (ref_b_tdata[127:96]),
    .ref_b_tvalid (ref_b_tvalid[3]),
    .ref_c_tdata  (ref_c_tdata[127:96]),
    .ref_c_tvalid (ref_c_tvalid[3]),
    .coef_wen     (coef_wen[3]),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_commit  (coef_commit[3]),
    .out_enable   (out_enable[3]),
    .sat          (path_sat[11:9]),
    .sync_slip    (path_slip[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  dpd_path u_path4 (
    .clk_f        (clk_f),
    .sync         (sync_path[4]),
    .rst_n        (rst_n_path),
    .in_a_tdata   (cfr_a_tdata[159:128]),
    .in_a_tvalid  (cfr_a_tvalid[4]),
    .in_a_tready  (cfr_a_tready[4]),
    .in_b_tdata   (cfr_b_tdata[159:128]),
    .in_b_tvalid  (cfr_b_tvalid[4]),
    .in_b_tready  (cfr_b_tready[4]),
    .in_c_tdata   (cfr_c_tdata[159:128]),
    .in_c_tvalid  (cfr_c_tvalid[4]),
    .in_c_tready  (cfr_c_tready[4]),
    .out_a_tdata  (uc_a_tdata[159:128]),
    .out_a_tvalid (uc_a_tvalid[4]),
    .out_b_tdata  (uc_b_tdata[159:128]),
    .out_b_tvalid (uc_b_tvalid[4]),
    .out_c_tdata  (uc_c_tdata[159:128]),
    .out_c_tvalid (uc_c_tvalid[4]),
    .ref_a_tdata  (ref_a_tdata[159:128]),
    .ref_a_tvalid (ref_a_tvalid[4]),
    .ref_b_tdata  (ref_b_tdata[159:128]),
    .ref_b_tvalid (ref_b_tvalid[4]),
    .ref_c_tdata  (ref_c_tdata[159:128]),
    .ref_c_tvalid (ref_c_tvalid[4]),
    .coef_wen     (coef_wen[4]),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_commit  (coef_commit[4]),
    .out_enable   (out_enable[4]),
    .sat          (path_sat[14:12]),
    .sync_slip    (path_slip[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  dpd_path u_path5 (
    .clk_f        (clk_f),
    .sync         (sync_path[5]),
    .rst_n        (rst_n_path),
    .in_a_tdata   (cfr_a_tdata[191:160]),
    .in_a_tvalid  (cfr_a_tvalid[5]),
    .in_a_tready  (cfr_a_tready[5]),
    .in_b_tdata   (cfr_b_tdata[191:160]),
    .in_b_tvalid  (cfr_b_tvalid[5]),
    .in_b_tready  (cfr_b_tready[5]),
    .in_c_tdata   (cfr_c_tdata[191:160]),
    .in_c_tvalid  (cfr_c_tvalid[5]),
    .in_c_tready  (cfr_c_tready[5]),
    .out_a_tdata  (uc_a_tdata[191:160]),
    .out_a_tvalid (uc_a_tvalid[5]),
    .out_b_tdata  (uc_b_tdata[191:160]),
    .out_b_tvalid (uc_b_tvalid[5]),
    .out_c_tdata  (uc_c_tdata[191:160]),
    .out_c_tvalid (uc_c_tvalid[5]),
    .ref_a_tdata  (ref_a_tdata[191:160]),
    .ref_a_tvalid (ref_a_tvalid[5]),
    .ref_b_tdata  (ref_b_tdata[191:160]),
    .ref_b_tvalid (ref_b_tvalid[5]),
    .ref_c_tdata  (ref_c_tdata[191:160]),
    .ref_c_tvalid (ref_c_tvalid[5]),
    .coef_wen     (coef_wen[5]),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_commit  (coef_commit[5]),
    .out_enable   (out_enable[5]),
    .sat          (path_sat[17:15]),
    .sync_slip    (path_slip[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20])
  );

  dpd_path u_path6 (
    .clk_f        (clk_f),
    .sync         (sync_path[6]),
    .rst_n        (rst_n_path),
    .in_a_tdata   (cfr_a_tdata[223:192]),
    .in_a_tvalid  (cfr_a_tvalid[6]),
    .in_a_tready  (cfr_a_tready[6]),
    .in_b_tdata   (cfr_b_tdata[223:192]),
    .in_b_tvalid  (cfr_b_tvalid[6]),
    .in_b_tready  (cfr_b_tready[6]),
    .in_c_tdata   (cfr_c_tdata[223:192]),
    .in_c_tvalid  (cfr_c_tvalid[6]),
    .in_c_tready  (cfr_c_tready[6]),
    .out_a_tdata  (uc_a_tdata[223:192]),
    .out_a_tvalid (uc_a_tvalid[6]),
    .out_b_tdata  (uc_b_tdata[223:192]),
    .out_b_tvalid (uc_b_tvalid[6]),
    .out_c_tdata  (uc_c_tdata[223:192]),
    .out_c_tvalid (uc_c_tvalid[6]),
    .ref_a_tdata  (ref_a_tdata[223:192]),
    .ref_a_tvalid (ref_a_tvalid[6]),
    .ref_b_tdata  (ref_b_tdata[223:192]),
    .ref_b_tvalid (ref_b_tvalid[6]),
    .ref_c_tdata  (ref_c_tdata[223:192]),
    .ref_c_tvalid (ref_c_tvalid[6]),
    .coef_wen     (coef_wen[6]),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_commit  (coef_commit[6]),
    .out_enable   (out_enable[6]),
    .sat          (path_sat[20:18]),
    .sync_slip    (path_slip[6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24])
  );

  dpd_path u_path7 (
    .clk_f        (clk_f),
    .sync         (sync_path[7]),
    .rst_n        (rst_n_path),
    .in_a_tdata   (cfr_a_tdata[255:224]),
    .in_a_tvalid  (cfr_a_tvalid[7]),
    .in_a_tready  (cfr_a_tready[7]),
    .in_b_tdata   (cfr_b_tdata[255:224]),
    .in_b_tvalid  (cfr_b_tvalid[7]),
    .in_b_tready  (cfr_b_tready[7]),
    .in_c_tdata   (cfr_c_tdata[255:224]),
    .in_c_tvalid  (cfr_c_tvalid[7]),
    .in_c_tready  (cfr_c_tready[7]),
    .out_a_tdata  (uc_a_tdata[255:224]),
    .out_a_tvalid (uc_a_tvalid[7]),
    .out_b_tdata  (uc_b_tdata[255:224]),
    .out_b_tvalid (uc_b_tvalid[7]),
    .out_c_tdata  (uc_c_tdata[255:224]),
    .out_c_tvalid (uc_c_tvalid[7]),
    .ref_a_tdata  (ref_a_tdata[255:224]),
    .ref_a_tvalid (ref_a_tvalid[7]),
    .ref_b_tdata  (ref_b_tdata[255:224]),
    .ref_b_tvalid (ref_b_tvalid[7]),
    .ref_c_tdata  (ref_c_tdata[255:224]),
    .ref_c_tvalid (ref_c_tvalid[7]),
    .coef_wen     (coef_wen[7]),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_commit  (coef_commit[7]),
    .out_enable   (out_enable[7]),
    .sat          (path_sat[23:21]),
    .sync_slip    (path_slip[7]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28])
  );

  // Chains [35:32] are stitched at scan insertion
  assign scan_out[35:32] = 4'd0;

  // Saturation and slip flags
  for (genvar p = 0; p < 8; p++) begin : g_sat
    assign sat_a[p] = path_sat[3*p];
    assign sat_event[3*p] = sat_a_seen[p];
    assign sat_event[3*p+1] = path_sat[3*p+1];
    assign sat_event[3*p+2] = path_sat[3*p+2];
  end

  top_flag_capture u_flags (
    .clk_f      (clk_fg),
    .clk_h      (clk_h),
    .phase      (divider_phase),
    .sat_a      (sat_a),
    .sync_slip  ({top_slip, path_slip}),
    .sat_a_seen (sat_a_seen),
    .slip_seen  (slip_seen)
  );

  // APB side
  apb_slave u_apb (
    .pclk                 (pclk),
    .presetn_p            (presetn_p),
    .sample_ready_p       (sample_ready_p),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .irq                  (irq),
    .capture_busy         (capture_busy),
    .gram_busy            (gram_busy),
    .capture_done         (capture_done),
    .capture_aborted      (capture_aborted),
    .gram_done            (gram_done),
    .gram_aborted         (gram_aborted),
    .sat_any              (sat_any),
    .slip_any             (slip_any),
    .req                  (req),
    .ack                  (ack),
    .ack_error            (ack_error),
    .ack_data             (ack_data),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_wdata        (request_wdata),
    .request_coef_address (request_coef_address),
    .request_coef_paths   (request_coef_paths)
  );

  // Sample side
  apb_acknowledge u_acknowledge (
    .clk_q      (clk_q),
    .rst_n_q    (rst_n_q),
    .presetn_q  (presetn_q),
    .req        (req),
    .done       (done),
    .done_error (done_error),
    .done_data  (done_data),
    .start      (start),
    .ack        (ack),
    .ack_error  (ack_error),
    .ack_data   (ack_data)
  );

  apb_regfile u_regfile (
    .clk_q               (clk_q),
    .rst_n_q             (rst_n_q),
    .start               (start),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_wdata       (request_wdata[23:0]),
    .done                (done),
    .done_error          (done_error),
    .done_data           (done_data),
    .out_enable          (out_enable),
    .ref_select          (ref_select),
    .fb_offset_a         (fb_offset_a),
    .fb_offset_b         (fb_offset_b),
    .fb_offset_c         (fb_offset_c),
    .sat_event           (sat_event),
    .slip_event          (slip_seen),
    .sat_any             (sat_any),
    .slip_any            (slip_any),
    .coef_write          (coef_write_request),
    .coef_commit         (coef_commit_request),
    .coef_write_issued   (coef_write_issued),
    .capture_busy        (capture_busy),
    .gram_busy           (gram_busy),
    .gram_cycles         (gram_cycles),
    .capture_start       (capture_start),
    .gram_start          (gram_start),
    .capture_accept      (capture_accept),
    .gram_accept         (gram_accept),
    .capture_read        (capture_read),
    .capture_read_memory (capture_read_memory),
    .capture_read_word   (capture_read_word),
    .capture_read_data   (capture_read_data),
    .win_rd_en           (win_rd_en),
    .win_store           (win_store),
    .win_entry           (win_entry),
    .win_half            (win_half),
    .win_rd_data         (win_rd_data)
  );

  coef_broadcast u_coef (
    .clk_q        (clk_q),
    .rst_n_path   (rst_n_path),
    .rst_n_q      (rst_n_q),
    .write        (coef_write_request),
    .commit       (coef_commit_request),
    .address      (request_coef_address),
    .wdata        (request_wdata),
    .write_paths  (request_coef_paths),
    .commit_paths (request_wdata[7:0]),
    .write_issued (coef_write_issued),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_wen     (coef_wen),
    .coef_commit  (coef_commit)
  );

  // Reference and capture
  ref_select u_ref_select (
    .clk_h        (clk_h),
    .clk_q        (clk_q),
    .select       (ref_select),
    .ref_a_tdata  (ref_a_tdata),
    .ref_a_tvalid (ref_a_tvalid),
    .ref_b_tdata  (ref_b_tdata),
    .ref_b_tvalid (ref_b_tvalid),
    .ref_c_tdata  (ref_c_tdata),
    .ref_c_tvalid (ref_c_tvalid),
    .ref_a        (ref_a),
    .ref_b        (ref_b),
    .ref_c        (ref_c)
  );

  capture_control u_capture (
    .clk_h            (clk_h),
    .clk_q            (clk_q),
    .rst_n_path       (rst_n_path),
    .rst_n_q          (rst_n_q),
    .start            (capture_start),
    .fb_offset_a      (fb_offset_a),
    .fb_offset_b      (fb_offset_b),
    .fb_offset_c      (fb_offset_c),
    .busy             (capture_busy),
    .ref_a            (ref_a),
    .ref_b            (ref_b),
    .ref_c            (ref_c),
    .fb_a_tdata       (fb_a_tdata),
    .fb_a_tvalid      (fb_a_tvalid),
    .fb_a_tready      (fb_a_tready),
    .fb_b_tdata       (fb_b_tdata),
    .fb_b_tvalid      (fb_b_tvalid),
    .fb_b_tready      (fb_b_tready),
    .fb_c_tdata       (fb_c_tdata),
    .fb_c_tvalid      (fb_c_tvalid),
    .fb_c_tready      (fb_c_tready),
    .apb_read         (capture_read),
    .apb_read_memory  (capture_read_memory),
    .apb_read_word    (capture_read_word),
    .gram_read        (cap_rd_en),
    .gram_read_memory (cap_rd_mem),
    .gram_read_word   (cap_rd_word),
    .read_data        (capture_read_data)
  );

  // Run outcomes for the APB side
  run_outcome u_capture_outcome (
    .clk_q          (clk_q),
    .presetn_q      (presetn_q),
    .rst_n_q        (rst_n_q),
    .accept         (capture_accept),
    .busy           (capture_busy),
    .done_toggle    (capture_done),
    .aborted_toggle (capture_aborted)
  );

  run_outcome u_gram_outcome (
    .clk_q          (clk_q),
    .presetn_q      (presetn_q),
    .rst_n_q        (rst_n_q),
    .accept         (gram_accept),
    .busy           (gram_busy),
    .done_toggle    (gram_done),
    .aborted_toggle (gram_aborted)
  );

  // Gram engine
  gram_engine u_gram (
    .clk_h       (clk_h),
    .clk_q       (clk_q),
    .rst_n_q     (rst_n_q),
    .start       (gram_start),
    .busy        (gram_busy),
    .cycles      (gram_cycles),
    .cap_rd_en   (cap_rd_en),
    .cap_rd_mem  (cap_rd_mem),
    .cap_rd_word (cap_rd_word),
    .cap_rd_data (capture_read_data),
    .win_rd_en   (win_rd_en),
    .win_store   (win_store),
    .win_entry   (win_entry),
    .win_half    (win_half),
    .win_rd_data (win_rd_data),
    .scan_en     (scan_en)
  );

endmodule
