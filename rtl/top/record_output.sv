// East-edge record output: a two-register slice between the merge buffer's
// capture register and the rec_out port. The merger may read a beat only
// while fewer than three beats are on their way out or waiting, which is all
// the capture register and the slice can hold.
module record_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        read_request,
  output logic        output_room,
  input  logic        capture_valid,
  input  logic [63:0] capture_data,
  input  logic        capture_last,
  output logic        capture_take,
  output logic        rec_out_valid,
  input  logic        rec_out_ready,
  output logic [63:0] rec_out_data,
  output logic        record_done,
  output logic        record_clipped,
  output logic        record_stalled
);

  logic [1:0]  held_q;
  logic        ready_q;
  logic        valid_seen_q;
  logic        last_seen_q;
  logic        sent;
  logic        record_done_q;
  logic        clip_seen_q;
  logic        clipped_q;
  logic        record_clipped_q;

  logic        spare_valid_q;
  logic [63:0] spare_data_q;
  logic        spare_last_q;
  logic        spare_clk;

  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic        out_last_q;
  logic        out_load;
  logic        out_clk;
  logic        out_data_load;
  logic        out_data_clk;

  // Transfers seen one edge late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_seen_q <= 1'b0;
      last_seen_q <= 1'b0;
      held_q <= 2'd0;
      record_done_q <= 1'b0;
    end else begin
      ready_q <= rec_out_ready;
      valid_seen_q <= out_valid_q;
      last_seen_q <= out_last_q;
      held_q <= held_q + {1'b0, read_request} - {1'b0, sent};
      record_done_q <= sent && last_seen_q;

      held_limit : assert (!(read_request && held_q == 2'd3));
    end
  end

  assign sent = ready_q && valid_seen_q;
  assign output_room = (held_q != 2'd3);
  assign record_done = record_done_q;

  // A beat offered and held back, as sampled on the last edge
  assign record_stalled = valid_seen_q && !ready_q;

  // Clipped records (release 1.4)
  // The clipped bit of the status (beat 0, bit 12) is seen one edge late as the
  // transfer is, kept when beat 0 is sent, and counted with the record when its
  // last beat is sent, on the same edge as record_done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_seen_q <= 1'b0;
      clipped_q <= 1'b0;
      record_clipped_q <= 1'b0;
    end else begin
      clip_seen_q <= out_data_q[12];
      if (sent && !last_seen_q) begin
        clipped_q <= clip_seen_q;
      end
      record_clipped_q <= sent && last_seen_q && clipped_q;
    end
  end

  assign record_clipped = record_clipped_q;

  // Spare register
  assign capture_take = capture_valid && !spare_valid_q;

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (capture_take),
    .test_enable (test_mode),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data_q <= capture_data;
    spare_last_q <= capture_last;
  end

  // The port register loads when it is empty or its beat is being taken, which
  // needs rec_out_ready in the same cycle. Besides its own register the pin
  // drives only this clock gate and the spare valid bit.
  assign out_load = !out_valid_q || rec_out_ready;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= spare_valid_q || capture_valid;
    end
  end

  // With rec_out_ready high the port register would reload the idle capture
  // register in almost every cycle. Its data takes an edge only when a beat
  // is waiting or the capture register differs from it.
  assign out_data_load = out_load && (spare_valid_q || capture_valid
                                      || (capture_data != out_data_q) || (capture_last != out_last_q));

  clock_gate u_out_data_gate (
    .clk         (clk),
    .enable      (out_data_load),
    .test_enable (test_mode),
    .gated_clk   (out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    out_data_q <= spare_valid_q ? spare_data_q : capture_data;
    out_last_q <= spare_valid_q ? spare_last_q : capture_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid_q <= 1'b0;
    end else begin
      spare_valid_q <= !out_load && (spare_valid_q || capture_valid);
    end
  end

  assign rec_out_valid = out_valid_q;
  assign rec_out_data = out_data_q;

endmodule
