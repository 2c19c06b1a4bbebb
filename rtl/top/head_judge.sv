// Head descriptor judge: compares the head with the sealed event and clips its
// range to the committed hits, in two register stages. A verdict is valid only
// when both stages were computed from the present head, so the control flushes
// them on every pop and while a release is on its way to the hit writer.
module head_judge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        gates_open,
  input  logic        event_sealed,
  input  logic [7:0]  event_number,
  input  logic [71:0] committed_count,
  input  logic [7:0]  bank_overflow,
  input  logic        head_valid,
  input  logic [7:0]  head_event,
  input  logic [2:0]  head_bank,
  input  logic [7:0]  head_start,
  input  logic [7:0]  head_count,
  input  logic        head_load,
  input  logic        flush,
  output logic        sealed,
  output logic [7:0]  sealed_number,
  output logic        verdict_valid,
  output logic        verdict_dispatch,
  output logic        verdict_direct,
  output logic        verdict_stale,
  output logic        verdict_newer,
  output logic [8:0]  verdict_count,
  output logic [3:0]  verdict_status
);

  logic        sealed_q;
  logic [7:0]  number_q;
  logic [71:0] committed_q;
  logic [7:0]  overflow_q;
  logic        copy_changed;
  logic        copy_clk;
  logic        copy_moved_q;
  logic        head_moved_q;

  logic [7:0]  distance;
  logic [8:0]  committed;
  logic [9:0]  commit_span;

  logic        first_valid_q;
  logic        first_sealed_q;
  logic        first_same_q;
  logic        first_older_q;
  logic [8:0]  commit_room_q;
  logic [8:0]  end_room_q;
  logic [7:0]  count_q;
  logic        overflow_bit_q;
  logic        first_load;
  logic        first_clk;
  logic        first_loaded_q;
  logic        second_clk;

  logic [8:0]  wide_count;
  logic        fits_commit;
  logic        fits_end;
  logic        commit_below_end;
  logic        clipped;
  logic        empty;
  logic [8:0]  clipped_count;

  // Sealed event, copied beside the judge
  // The writer's event state changes a few times per event, so the copy
  // takes an edge only when it differs from its source.
  assign copy_changed = (event_sealed != sealed_q) || (event_number != number_q)
                        || (committed_count != committed_q) || (bank_overflow != overflow_q);

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_changed || gates_open),
    .test_enable (test_mode),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      sealed_q <= 1'b0;
      number_q <= 8'd0;
      committed_q <= 72'd0;
      overflow_q <= 8'd0;
    end else begin
      sealed_q <= event_sealed;
      number_q <= event_number;
      committed_q <= committed_count;
      overflow_q <= bank_overflow;
    end
  end

  assign sealed = sealed_q;
  assign sealed_number = number_q;

  // Stage 1: event order and room in the bank
  // Its inputs are the copy and the head register, so it needs an edge only
  // after one of them has loaded. Stage 2 follows stage 1 an edge later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid_q <= 1'b0;
      copy_moved_q <= 1'b0;
      head_moved_q <= 1'b0;
      first_loaded_q <= 1'b0;
    end else begin
      first_valid_q <= head_valid && !flush;
      copy_moved_q <= copy_changed;
      head_moved_q <= head_load;
      first_loaded_q <= first_load;
    end
  end

  assign first_load = copy_moved_q || head_moved_q || gates_open;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (test_mode),
    .gated_clk   (first_clk)
  );

  assign distance = number_q - head_event;
  assign committed = committed_q[9*head_bank +: 9];
  assign commit_span = {1'b0, committed} - {2'd0, head_start};

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sealed_q <= 1'b0;
      first_same_q <= 1'b0;
      first_older_q <= 1'b0;
      commit_room_q <= 9'd0;
      end_room_q <= 9'd0;
      count_q <= 8'd0;
      overflow_bit_q <= 1'b0;
    end else begin
      first_sealed_q <= sealed_q;
      first_same_q <= (distance == 8'd0);
      first_older_q <= (distance != 8'd0) && (distance <= 8'd128);
      commit_room_q <= commit_span[9] ? 9'd0 : commit_span[8:0];
      end_room_q <= 9'd256 - {1'b0, head_start};
      count_q <= head_count;
      overflow_bit_q <= overflow_q[head_bank];
    end
  end

  // Stage 2: clipped count, status and outcome
  assign wide_count = {1'b0, count_q};
  assign fits_commit = (wide_count <= commit_room_q);
  assign fits_end = (wide_count <= end_room_q);
  assign commit_below_end = (commit_room_q <= end_room_q);
  assign clipped = !(fits_commit && fits_end);
  assign empty = (count_q == 8'd0) || (commit_room_q == 9'd0);

  always_comb begin
    if (!clipped) begin
      clipped_count = wide_count;
    end else if (commit_below_end) begin
      clipped_count = commit_room_q;
    end else begin
      clipped_count = end_room_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= first_valid_q && !flush;
    end
  end

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_loaded_q || gates_open),
    .test_enable (test_mode),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_dispatch <= 1'b0;
      verdict_direct <= 1'b0;
      verdict_stale <= 1'b0;
      verdict_newer <= 1'b0;
      verdict_count <= 9'd0;
      verdict_status <= 4'd0;
    end else begin
      verdict_dispatch <= first_sealed_q && first_same_q && !empty;
      verdict_direct <= first_sealed_q && first_same_q && empty;
      verdict_stale <= first_sealed_q && first_older_q;
      verdict_newer <= first_sealed_q && !first_same_q && !first_older_q;
      verdict_count <= clipped_count;
      verdict_status <= first_older_q ? 4'b0100 : {overflow_bit_q, 1'b0, empty, clipped};
    end
  end

endmodule
