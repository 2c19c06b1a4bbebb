// Dispatch control: acts on the head verdict, assigns engines and releases the
// sealed event. A descriptor leaves the queue with the next sequence number,
// either to an engine that holds a free credit and is not held, or as a direct
// record to the merger. The event is released once it has ended and every
// dispatched hit has come back from the banks.
module dispatch_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         gates_open,
  input  logic         verdict_valid,
  input  logic         verdict_dispatch,
  input  logic         verdict_direct,
  input  logic         verdict_stale,
  input  logic         verdict_newer,
  input  logic [8:0]   verdict_count,
  input  logic [3:0]   verdict_status,
  input  logic [47:0]  head_descriptor,
  output logic         head_pop,
  output logic         flush,
  input  logic         sealed,
  input  logic [7:0]   sealed_number,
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
  output logic         protocol_errors_inc,
  output logic         stale_descriptors_inc
);

  logic [3:0]  hit_valid_q;
  logic [3:0]  roi_credit_q;
  logic [3:0]  roi_idle_q;
  logic [3:0]  hold_q;
  logic [3:0]  credit_q;
  logic [3:0]  drained_q;

  logic [6:0]  seq_q;
  logic [7:0]  records_open_q;
  logic        direct_credit_q;
  logic [1:0]  last_engine_q;
  logic        last_seen_q;
  logic [11:0] hits_open_q;
  logic [2:0]  hits_back;
  logic [11:0] hits_after_return;
  logic [11:0] hits_after_dispatch;
  logic        release_pending_q;
  logic [7:0]  released_number_q;

  logic [3:0]  eligible;
  logic [3:0]  choice;
  logic [1:0]  choice_index;
  logic        go;
  logic        take_dispatch;
  logic        take_direct;
  logic [3:0]  send;
  logic        event_ended;
  logic        release_now;
  logic        count_clk;
  logic        hits_clk;
  logic        release_clk;

  logic [3:0]  roi_valid_q;
  logic [6:0]  roi_seq_q;
  logic [47:0] roi_descriptor_q;
  logic [8:0]  roi_count_q;
  logic [3:0]  roi_status_q;
  logic        roi_clk;

  logic        direct_valid_q;
  logic [6:0]  direct_seq_q;
  logic [47:0] direct_descriptor_q;
  logic [3:0]  direct_status_q;
  logic        direct_clk;

  logic        release_q;
  logic        events_inc_q;
  logic        protocol_errors_inc_q;
  logic        stale_inc_q;

  // Engine and bank inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid_q <= 4'd0;
      roi_credit_q <= 4'd0;
      roi_idle_q <= 4'd0;
      hold_q <= 4'd0;
    end else begin
      hit_valid_q <= hit_valid;
      roi_credit_q <= roi_credit;
      roi_idle_q <= roi_idle;
      hold_q <= engine_hold;
    end
  end

  // Round-robin choice after the previous engine
  assign eligible = credit_q & ~hold_q;

  always_comb begin
    choice = 4'd0;
    choice_index = last_engine_q;
    for (int step = 1; step <= 4; step++) begin
      if ((choice == 4'd0) && eligible[2'(last_engine_q + 2'(step))]) begin
        choice[2'(last_engine_q + 2'(step))] = 1'b1;
        choice_index = 2'(last_engine_q + 2'(step));
      end
    end
  end

  // Head actions
  // Once the last descriptor of the event is out, the head waits for the
  // release and is judged against the next sealed event. Without that, its
  // outcome would depend on how fast the event's hits come back.
  assign go = verdict_valid && !release_pending_q && !records_open_q[7] && !last_seen_q;
  assign take_dispatch = go && verdict_dispatch && (eligible != 4'd0);
  assign take_direct = go && (verdict_direct || verdict_stale) && direct_credit_q;
  assign head_pop = take_dispatch || take_direct;
  assign send = take_dispatch ? choice : 4'd0;

  // Event end and release
  assign event_ended = last_seen_q || (verdict_valid && verdict_newer);
  assign release_now = sealed && !release_pending_q && event_ended && (hits_open_q == 12'd0) && !head_pop;
  assign flush = head_pop || release_pending_q;

  // Hits in flight to the engines
  assign hits_back = {2'd0, hit_valid_q[0]} + {2'd0, hit_valid_q[1]} + {2'd0, hit_valid_q[2]} + {2'd0, hit_valid_q[3]};
  assign hits_after_return = hits_open_q - {9'd0, hits_back};
  assign hits_after_dispatch = hits_after_return + {3'd0, verdict_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 4'd0;
      drained_q <= 4'd0;
      direct_credit_q <= 1'b1;
      last_engine_q <= 2'd3;
      last_seen_q <= 1'b0;
      release_pending_q <= 1'b0;
      release_q <= 1'b0;
      events_inc_q <= 1'b0;
      protocol_errors_inc_q <= 1'b0;
      stale_inc_q <= 1'b0;
      direct_valid_q <= 1'b0;
    end else begin
      credit_q <= (credit_q & ~send) | roi_credit_q;
      drained_q <= hold_q & credit_q & roi_idle_q;
      direct_credit_q <= (direct_credit_q && !take_direct) || direct_done;

      if (take_dispatch) begin
        last_engine_q <= choice_index;
      end

      if (release_now) begin
        last_seen_q <= 1'b0;
      end else if ((take_dispatch || (take_direct && verdict_direct)) && head_descriptor[31]) begin
        last_seen_q <= 1'b1;
      end

      // The writer clears its seal on the edge after the release pulse, and
      // our copy follows an edge later. Until it does, the old seal must not
      // reach the judge again.
      if (release_now) begin
        release_pending_q <= 1'b1;
      end else if (!sealed || (sealed_number != released_number_q)) begin
        release_pending_q <= 1'b0;
      end

      release_q <= release_now;
      events_inc_q <= release_now;
      protocol_errors_inc_q <= release_now && !last_seen_q;
      stale_inc_q <= take_direct && verdict_stale;
      direct_valid_q <= take_direct;

      credit_overrun : assert ((credit_q & roi_credit_q) == 4'd0);
      record_overrun : assert (records_open_q <= 8'd128);
      hits_underflow : assert (hits_open_q >= {9'd0, hits_back});
      direct_overrun : assert (!(direct_credit_q && direct_done));
    end
  end

  // Sequence and open records
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (head_pop || record_done || gates_open),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_q <= 7'd0;
      records_open_q <= 8'd0;
    end else begin
      seq_q <= seq_q + {6'd0, head_pop};
      records_open_q <= records_open_q + {7'd0, head_pop} - {7'd0, record_done};
    end
  end

  // Hits in flight
  clock_gate u_hits_gate (
    .clk         (clk),
    .enable      (take_dispatch || (hits_back != 3'd0) || gates_open),
    .test_enable (test_mode),
    .gated_clk   (hits_clk)
  );

  always_ff @(posedge hits_clk or negedge rst_n) begin
    if (!rst_n) begin
      hits_open_q <= 12'd0;
    end else begin
      hits_open_q <= take_dispatch ? hits_after_dispatch : hits_after_return;
    end
  end

  // Released event number
  clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_now || gates_open),
    .test_enable (test_mode),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      released_number_q <= 8'd0;
    end else begin
      if (release_now) begin
        released_number_q <= sealed_number;
      end
    end
  end

  // Assignment registers
  // One set serves all four engines, because only the engine whose roi_valid
  // pulses takes them in. The earliest next dispatch reloads them on the edge
  // that ends the pulse, which still samples the old values.
  clock_gate u_roi_gate (
    .clk         (clk),
    .enable      (take_dispatch),
    .test_enable (test_mode),
    .gated_clk   (roi_clk)
  );

  always_ff @(posedge roi_clk) begin
    roi_seq_q <= seq_q;
    roi_descriptor_q <= head_descriptor;
    roi_count_q <= verdict_count;
    roi_status_q <= verdict_status;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      roi_valid_q <= 4'd0;
    end else begin
      roi_valid_q <= send;
    end
  end

  assign roi_valid = roi_valid_q;
  assign roi_seq = roi_seq_q;
  assign roi_descriptor = roi_descriptor_q;
  assign roi_count = roi_count_q;
  assign roi_status = roi_status_q;

  // Direct record to the merger
  clock_gate u_direct_gate (
    .clk         (clk),
    .enable      (take_direct),
    .test_enable (test_mode),
    .gated_clk   (direct_clk)
  );

  always_ff @(posedge direct_clk) begin
    direct_seq_q <= seq_q;
    direct_descriptor_q <= head_descriptor;
    direct_status_q <= verdict_status;
  end

  assign direct_valid = direct_valid_q;
  assign direct_seq = direct_seq_q;
  assign direct_descriptor = direct_descriptor_q;
  assign direct_status = direct_status_q;

  assign engine_drained = drained_q;
  assign event_release = release_q;
  assign events_inc = events_inc_q;
  assign protocol_errors_inc = protocol_errors_inc_q;
  assign stale_descriptors_inc = stale_inc_q;

endmodule
