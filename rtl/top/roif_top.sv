// Leafhopper-ROIF region-of-interest road filler, top level
module roif_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        roi_in_valid,
  output logic        roi_in_ready,
  input  logic [47:0] roi_in_data,
  input  logic        hit_a_valid,
  input  logic        hit_b_valid,
  output logic        hit_a_ready,
  output logic        hit_b_ready,
  input  logic [31:0] hit_a_data,
  input  logic [31:0] hit_b_data,
  output logic        rec_out_valid,
  input  logic        rec_out_ready,
  output logic [63:0] rec_out_data,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0] scan_out
);

  // Resets
  logic         core_rst_n;
  logic         engine_rst_n;
  logic         ring_side_rst_n;

  // Writer to banks
  logic [7:0]   wq_valid;
  logic [63:0]  wq_addr;
  logic [255:0] wq_data;
  logic [7:0]   wq_grant;

  // Event state
  logic         event_sealed;
  logic [7:0]   event_number;
  logic [71:0]  committed_count;
  logic [7:0]   bank_overflow;
  logic         writer_aligned;
  logic         event_release;

  // Counter increments
  logic         events_inc;
  logic         descriptors_inc;
  logic         records_inc;
  logic         clipped_records_inc;
  logic         record_stalled;
  logic [1:0]   dropped_hits_inc;
  logic         protocol_errors_inc;
  logic         marker_mismatches_inc;
  logic         stale_descriptors_inc;
  logic [1:0]   discarded_words_inc;

  // Engine ports, engine e in slice e
  // The RoI fields are one set shared by all four engines, and roi_valid picks the engine.
  logic [3:0]   roi_valid;
  logic [6:0]   roi_seq;
  logic [47:0]  roi_descriptor;
  logic [8:0]   roi_count;
  logic [3:0]   roi_status;
  logic [3:0]   roi_credit;
  logic [3:0]   roi_idle;
  logic [3:0]   req_valid;
  logic [11:0]  req_bank;
  logic [31:0]  req_addr;
  logic [3:0]   req_credit;
  logic [3:0]   hit_valid;
  logic [127:0] hit_data;
  logic [3:0]   res_valid;
  logic [27:0]  res_seq;
  logic [511:0] res_record;
  logic [3:0]   res_credit;
  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [63:0]  cfg_wdata;
  logic [3:0]   cfg_done;
  logic [3:0]   cfg_refused;
  logic [255:0] cfg_rdata;

  // Hold and drain
  logic [3:0]   engine_hold;
  logic [3:0]   engine_drained;

  // Direct records
  logic         direct_valid;
  logic [6:0]   direct_seq;
  logic [47:0]  direct_descriptor;
  logic [3:0]   direct_status;
  logic         direct_done;

  reset_control u_reset (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .engine_rst_n    (engine_rst_n),
    .ring_side_rst_n (ring_side_rst_n)
  );

  hit_writer u_writer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .hit_a_valid         (hit_a_valid),
    .hit_a_ready         (hit_a_ready),
    .hit_a_data          (hit_a_data),
    .hit_b_valid         (hit_b_valid),
    .hit_b_ready         (hit_b_ready),
    .hit_b_data          (hit_b_data),
    .wq_valid            (wq_valid),
    .wq_addr             (wq_addr),
    .wq_data             (wq_data),
    .wq_grant            (wq_grant),
    .event_sealed        (event_sealed),
    .event_number        (event_number),
    .committed_count     (committed_count),
    .bank_overflow       (bank_overflow),
    .writer_aligned      (writer_aligned),
    .event_release       (event_release),
    .dropped_hits_inc    (dropped_hits_inc),
    .discarded_words_inc (discarded_words_inc),
    .marker_mismatch_inc (marker_mismatches_inc)
  );

  bank_fabric u_banks (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .wq_valid   (wq_valid),
    .wq_addr    (wq_addr),
    .wq_data    (wq_data),
    .wq_grant   (wq_grant),
    .req_valid  (req_valid),
    .req_bank   (req_bank),
    .req_addr   (req_addr),
    .req_credit (req_credit),
    .hit_valid  (hit_valid),
    .hit_data   (hit_data)
  );

  dispatcher u_dispatch (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .roi_in_valid          (roi_in_valid),
    .roi_in_ready          (roi_in_ready),
    .roi_in_data           (roi_in_data),
    .event_sealed          (event_sealed),
    .event_number          (event_number),
    .committed_count       (committed_count),
    .bank_overflow         (bank_overflow),
    .event_release         (event_release),
    .hit_valid             (hit_valid),
    .roi_valid             (roi_valid),
    .roi_seq               (roi_seq),
    .roi_descriptor        (roi_descriptor),
    .roi_count             (roi_count),
    .roi_status            (roi_status),
    .roi_credit            (roi_credit),
    .roi_idle              (roi_idle),
    .engine_hold           (engine_hold),
    .engine_drained        (engine_drained),
    .direct_valid          (direct_valid),
    .direct_seq            (direct_seq),
    .direct_descriptor     (direct_descriptor),
    .direct_status         (direct_status),
    .direct_done           (direct_done),
    .record_done           (records_inc),
    .events_inc            (events_inc),
    .descriptors_inc       (descriptors_inc),
    .protocol_errors_inc   (protocol_errors_inc),
    .stale_descriptors_inc (stale_descriptors_inc)
  );

  record_merger u_merger (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .res_valid         (res_valid),
    .res_seq           (res_seq),
    .res_record        (res_record),
    .res_credit        (res_credit),
    .direct_valid      (direct_valid),
    .direct_seq        (direct_seq),
    .direct_descriptor (direct_descriptor),
    .direct_status     (direct_status),
    .direct_done       (direct_done),
    .rec_out_valid     (rec_out_valid),
    .rec_out_ready     (rec_out_ready),
    .rec_out_data      (rec_out_data),
    .record_done       (records_inc),
    .record_clipped    (clipped_records_inc),
    .record_stalled    (record_stalled)
  );

  ring_node u_ring (
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .ring_clk              (ring_clk),
    .ring_side_rst_n       (ring_side_rst_n),
    .test_mode             (test_mode),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .engine_hold           (engine_hold),
    .engine_drained        (engine_drained),
    .event_sealed          (event_sealed),
    .event_number          (event_number),
    .writer_aligned        (writer_aligned),
    .events_inc            (events_inc),
    .descriptors_inc       (descriptors_inc),
    .records_inc           (records_inc),
    .clipped_records_inc   (clipped_records_inc),
    .record_stalled        (record_stalled),
    .dropped_hits_inc      (dropped_hits_inc),
    .protocol_errors_inc   (protocol_errors_inc),
    .marker_mismatches_inc (marker_mismatches_inc),
    .stale_descriptors_inc (stale_descriptors_inc),
    .discarded_words_inc   (discarded_words_inc),
    .cfg_valid             (cfg_valid),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_done              (cfg_done),
    .cfg_refused           (cfg_refused),
    .cfg_rdata             (cfg_rdata)
  );

  // Road engines
  road_engine u_engine0 (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .roi_valid      (roi_valid[0]),
    .roi_seq        (roi_seq),
    .roi_descriptor (roi_descriptor),
    .roi_count      (roi_count),
    .roi_status     (roi_status),
    .roi_credit     (roi_credit[0]),
    .roi_idle       (roi_idle[0]),
    .req_valid      (req_valid[0]),
    .req_bank       (req_bank[2:0]),
    .req_addr       (req_addr[7:0]),
    .req_credit     (req_credit[0]),
    .hit_valid      (hit_valid[0]),
    .hit_data       (hit_data[31:0]),
    .res_valid      (res_valid[0]),
    .res_seq        (res_seq[6:0]),
    .res_record     (res_record[127:0]),
    .res_credit     (res_credit[0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done[0]),
    .cfg_refused    (cfg_refused[0]),
    .cfg_rdata      (cfg_rdata[63:0])
  );

  road_engine u_engine1 (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .roi_valid      (roi_valid[1]),
    .roi_seq        (roi_seq),
    .roi_descriptor (roi_descriptor),
    .roi_count      (roi_count),
    .roi_status     (roi_status),
    .roi_credit     (roi_credit[1]),
    .roi_idle       (roi_idle[1]),
    .req_valid      (req_valid[1]),
    .req_bank       (req_bank[5:3]),
    .req_addr       (req_addr[15:8]),
    .req_credit     (req_credit[1]),
    .hit_valid      (hit_valid[1]),
    .hit_data       (hit_data[63:32]),
    .res_valid      (res_valid[1]),
    .res_seq        (res_seq[13:7]),
    .res_record     (res_record[255:128]),
    .res_credit     (res_credit[1]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done[1]),
    .cfg_refused    (cfg_refused[1]),
    .cfg_rdata      (cfg_rdata[127:64])
  );

  road_engine u_engine2 (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .roi_valid      (roi_valid[2]),
    .roi_seq        (roi_seq),
    .roi_descriptor (roi_descriptor),
    .roi_count      (roi_count),
    .roi_status     (roi_status),
    .roi_credit     (roi_credit[2]),
    .roi_idle       (roi_idle[2]),
    .req_valid      (req_valid[2]),
    .req_bank       (req_bank[8:6]),
    .req_addr       (req_addr[23:16]),
    .req_credit     (req_credit[2]),
    .hit_valid      (hit_valid[2]),
    .hit_data       (hit_data[95:64]),
    .res_valid      (res_valid[2]),
    .res_seq        (res_seq[20:14]),
    .res_record     (res_record[383:256]),
    .res_credit     (res_credit[2]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done[2]),
    .cfg_refused    (cfg_refused[2]),
    .cfg_rdata      (cfg_rdata[191:128])
  );

  road_engine u_engine3 (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .roi_valid      (roi_valid[3]),
    .roi_seq        (roi_seq),
    .roi_descriptor (roi_descriptor),
    .roi_count      (roi_count),
    .roi_status     (roi_status),
    .roi_credit     (roi_credit[3]),
    .roi_idle       (roi_idle[3]),
    .req_valid      (req_valid[3]),
    .req_bank       (req_bank[11:9]),
    .req_addr       (req_addr[31:24]),
    .req_credit     (req_credit[3]),
    .hit_valid      (hit_valid[3]),
    .hit_data       (hit_data[127:96]),
    .res_valid      (res_valid[3]),
    .res_seq        (res_seq[27:21]),
    .res_record     (res_record[511:384]),
    .res_credit     (res_credit[3]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done[3]),
    .cfg_refused    (cfg_refused[3]),
    .cfg_rdata      (cfg_rdata[255:192])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[20:16] = 5'd0;

endmodule
