// RoI dispatcher: north-edge input, descriptor queue, head judge and dispatch control
module dispatcher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         roi_in_valid,
  output logic         roi_in_ready,
  input  logic [47:0]  roi_in_data,
  input  logic         event_sealed,
  input  logic [7:0]   event_number,
  input  logic [71:0]  committed_count,
  input  logic [7:0]   bank_overflow,
  output logic         event_release,
  input  logic [3:0]   hit_valid,
  output logic [3:0]   roi_valid,
  output logic [6:0]   roi_seq,
  output logic [47:0]  roi_descriptor,
  output logic [8:0]   roi_count,
  output logic [3:0]   roi_status,
  input  logic [3:0]   roi_credit,
  input  logic [3:0]   roi_idle,
  input  logic [3:0]   engine_hold,
  output logic [3:0]   engine_drained,
  output logic         direct_valid,
  output logic [6:0]   direct_seq,
  output logic [47:0]  direct_descriptor,
  output logic [3:0]   direct_status,
  input  logic         direct_done,
  input  logic         record_done,
  output logic         events_inc,
  output logic         descriptors_inc,
  output logic         protocol_errors_inc,
  output logic         stale_descriptors_inc
);

  logic        gates_open;

  logic        skid_valid;
  logic [47:0] skid_data;
  logic [2:0]  skid_count;
  logic        skid_pop;

  logic        head_valid;
  logic [47:0] head_descriptor;
  logic        head_load;
  logic        head_pop;
  logic        flush;

  logic        sealed;
  logic [7:0]  sealed_number;
  logic        verdict_valid;
  logic        verdict_dispatch;
  logic        verdict_direct;
  logic        verdict_stale;
  logic        verdict_newer;
  logic [8:0]  verdict_count;
  logic [3:0]  verdict_status;

  // Reset hold
  // The gated control registers take their reset on a clock edge in a
  // simulation that starts with the reset already low, so their gates are
  // held open while the reset is asserted and on the first edge after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gates_open <= 1'b1;
    end else begin
      gates_open <= 1'b0;
    end
  end

  roi_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .roi_in_valid    (roi_in_valid),
    .roi_in_ready    (roi_in_ready),
    .roi_in_data     (roi_in_data),
    .skid_valid      (skid_valid),
    .skid_data       (skid_data),
    .skid_count      (skid_count),
    .skid_pop        (skid_pop),
    .head_pop        (head_pop),
    .descriptors_inc (descriptors_inc)
  );

  descriptor_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .gates_open      (gates_open),
    .skid_valid      (skid_valid),
    .skid_data       (skid_data),
    .skid_count      (skid_count),
    .skid_pop        (skid_pop),
    .head_valid      (head_valid),
    .head_descriptor (head_descriptor),
    .head_load       (head_load),
    .head_pop        (head_pop)
  );

  head_judge u_judge (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .gates_open       (gates_open),
    .event_sealed     (event_sealed),
    .event_number     (event_number),
    .committed_count  (committed_count),
    .bank_overflow    (bank_overflow),
    .head_valid       (head_valid),
    .head_event       (head_descriptor[47:40]),
    .head_bank        (head_descriptor[30:28]),
    .head_start       (head_descriptor[27:20]),
    .head_count       (head_descriptor[19:12]),
    .head_load        (head_load),
    .flush            (flush),
    .sealed           (sealed),
    .sealed_number    (sealed_number),
    .verdict_valid    (verdict_valid),
    .verdict_dispatch (verdict_dispatch),
    .verdict_direct   (verdict_direct),
    .verdict_stale    (verdict_stale),
    .verdict_newer    (verdict_newer),
    .verdict_count    (verdict_count),
    .verdict_status   (verdict_status)
  );

  dispatch_control u_control (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .gates_open            (gates_open),
    .verdict_valid         (verdict_valid),
    .verdict_dispatch      (verdict_dispatch),
    .verdict_direct        (verdict_direct),
    .verdict_stale         (verdict_stale),
    .verdict_newer         (verdict_newer),
    .verdict_count         (verdict_count),
    .verdict_status        (verdict_status),
    .head_descriptor       (head_descriptor),
    .head_pop              (head_pop),
    .flush                 (flush),
    .sealed                (sealed),
    .sealed_number         (sealed_number),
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
    .record_done           (record_done),
    .events_inc            (events_inc),
    .protocol_errors_inc   (protocol_errors_inc),
    .stale_descriptors_inc (stale_descriptors_inc)
  );

endmodule
