// Stream pairing, markers, alignment and event seal of the hit writer
//
// While aligned we take hits in stream position order. A hit leaves its buffer
// only when the other stream's next word is known (present, or that stream has
// given its marker), which keeps A(n) and B(n) together on the way to the bank
// sort. While aligning we discard hits and compare markers until both are
// equal. Every decision on a marker pair waits until all writes have left the
// queues, because the queues take their addresses from the committed pointers.
module hit_event_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        gates_open,
  input  logic        a_valid,
  input  logic        a_end,
  input  logic [7:0]  a_number_in,
  output logic        a_pop,
  output logic        a_reopen,
  input  logic        b_valid,
  input  logic        b_end,
  input  logic [7:0]  b_number_in,
  output logic        b_pop,
  output logic        b_reopen,
  input  logic        pair_ready,
  output logic        pair_a_valid,
  output logic        pair_b_valid,
  input  logic        writes_idle,
  input  logic        event_release,
  output logic        restart,
  output logic        aligned,
  output logic        sealed,
  output logic [7:0]  event_number,
  output logic [1:0]  discarded_words_inc,
  output logic        marker_mismatch_inc
);

  logic       a_marked;
  logic       b_marked;
  logic [7:0] a_number;
  logic [7:0] b_number;
  logic       a_marker_clk;
  logic       b_marker_clk;

  logic a_hit;
  logic b_hit;
  logic a_marker;
  logic b_marker;
  logic a_discard;
  logic b_discard;

  logic       both_marked;
  logic       numbers_equal;
  logic [7:0] number_distance;
  logic       a_older;

  logic seal_now;
  logic mismatch;
  logic release_now;
  logic align_now;
  logic realign_a;
  logic realign_b;

  // Word decode
  assign a_hit = a_valid & !a_end;
  assign b_hit = b_valid & !b_end;
  assign a_marker = a_valid & a_end;
  assign b_marker = b_valid & b_end;

  // Position order
  assign pair_a_valid = aligned & a_hit & (b_valid | b_marked) & pair_ready;
  assign pair_b_valid = aligned & b_hit & (a_valid | a_marked) & pair_ready;

  // Discard while aligning
  assign a_discard = !aligned & a_hit;
  assign b_discard = !aligned & b_hit;
  assign discarded_words_inc = {1'b0, a_discard} + {1'b0, b_discard};

  assign a_pop = pair_a_valid | a_discard | a_marker;
  assign b_pop = pair_b_valid | b_discard | b_marker;

  // Marker comparison, modulo 256
  assign both_marked = a_marked & b_marked;
  assign numbers_equal = (a_number == b_number);
  assign number_distance = b_number - a_number;
  assign a_older = (number_distance != 8'd0) & (number_distance <= 8'd128);

  // Event decisions
  assign seal_now = aligned & both_marked & numbers_equal & !sealed & writes_idle;
  assign mismatch = aligned & both_marked & !numbers_equal & writes_idle;
  assign release_now = sealed & event_release;
  assign align_now = !aligned & both_marked & numbers_equal;
  assign realign_a = !aligned & both_marked & !numbers_equal & a_older;
  assign realign_b = !aligned & both_marked & !numbers_equal & !a_older;

  assign a_reopen = release_now | align_now | realign_a;
  assign b_reopen = release_now | align_now | realign_b;
  assign restart = release_now | mismatch;
  assign marker_mismatch_inc = mismatch;
  assign event_number = a_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      sealed <= 1'b0;
    end else begin
      if (align_now) begin
        aligned <= 1'b1;
      end else if (mismatch) begin
        aligned <= 1'b0;
      end

      if (seal_now) begin
        sealed <= 1'b1;
      end else if (release_now) begin
        sealed <= 1'b0;
      end

      word_after_marker : assert (!(a_valid && a_marked) && !(b_valid && b_marked));
      release_without_seal : assert (!(event_release && !sealed));
    end
  end


  // Marker registers
  clock_gate u_a_marker_gate (
    .clk         (clk),
    .enable      (a_marker || a_reopen || gates_open),
    .test_enable (test_mode),
    .gated_clk   (a_marker_clk)
  );

  always_ff @(posedge a_marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_marked <= 1'b0;
      a_number <= 8'd0;
    end else begin
      if (a_marker) begin
        a_marked <= 1'b1;
        a_number <= a_number_in;
      end else if (a_reopen) begin
        a_marked <= 1'b0;
      end
    end
  end

  clock_gate u_b_marker_gate (
    .clk         (clk),
    .enable      (b_marker || b_reopen || gates_open),
    .test_enable (test_mode),
    .gated_clk   (b_marker_clk)
  );

  always_ff @(posedge b_marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_marked <= 1'b0;
      b_number <= 8'd0;
    end else begin
      if (b_marker) begin
        b_marked <= 1'b1;
        b_number <= b_number_in;
      end else if (b_reopen) begin
        b_marked <= 1'b0;
      end
    end
  end

endmodule
