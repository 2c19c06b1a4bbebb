// Road scorer of the road engine. Once a buffer holds all hits of its RoI, a
// scoring pass reads it four roads per cycle, in road order, and counts the
// layers set in each road's mask. The four counted roads of each cycle go on
// to the best-four selection. Passes over the two buffers follow each other
// without a gap, as long as the packer has room for their results.
module engine_scorer #(
  parameter  int ROADS  = 64,
  localparam int GROUPS = (ROADS + 3) / 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              gates_open,

  input  logic [1:0]        buffer_full,
  input  logic              result_space,
  output logic [1:0]        score_start,
  output logic              score_active,
  output logic              score_buffer,
  output logic              score_near_end,
  output logic [GROUPS-1:0] read_group,
  output logic [1:0][GROUPS-1:0] read_select,
  output logic [1:0]        read_busy,
  input  logic [1:0][3:0][7:0] read_masks,

  output logic              candidate_valid,
  output logic              candidate_first,
  output logic              candidate_last,
  output logic              candidate_buffer,
  output logic [3:0][6:0]   candidate_road,
  output logic [3:0][7:0]   candidate_mask,
  output logic [3:0][3:0]   candidate_score
);

  // Claim margin
  // The fetch unit may claim a buffer while this many group reads of its
  // scoring pass remain. The last clear then lands at least three edges before
  // the earliest hit of the new RoI can be binned, even if the spine answered
  // a request in one cycle (it takes six).
  localparam int EARLY_READS = 4;

  logic        next_buffer;
  logic        pass_go;
  logic [4:0]  group_index;
  logic        pass_clk;

  logic        read_valid;
  logic        read_first;
  logic        read_last;
  logic        read_buffer_q;
  logic [4:0]  read_index;
  logic [1:0][3:0][7:0] buffer_masks_q;
  logic [3:0][7:0] read_masks_q;
  logic        read_clk;
  logic        count_clk;
  logic [3:0][3:0] layer_count;

  // Pass control
  assign pass_go = buffer_full[next_buffer] && result_space && (!score_active || read_group[GROUPS - 1]);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      score_start[b] = pass_go && next_buffer == b[0];
    end
  end

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_go || score_active || gates_open),
    .test_enable (test_mode),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_active <= 1'b0;
      score_buffer <= 1'b0;
      next_buffer  <= 1'b0;
      read_group   <= '0;
      read_select  <= '0;
      read_busy    <= '0;
      group_index  <= '0;
    end else if (pass_go) begin
      score_active <= 1'b1;
      score_buffer <= next_buffer;
      next_buffer  <= !next_buffer;
      read_group   <= GROUPS'(1);
      for (int b = 0; b < 2; b++) begin
        read_select[b] <= (next_buffer == b[0]) ? GROUPS'(1) : '0;
        read_busy[b]   <= (next_buffer == b[0]);
      end
      group_index  <= '0;
    end else if (score_active) begin
      score_active <= !read_group[GROUPS - 1];
      read_group   <= read_group << 1;
      for (int b = 0; b < 2; b++) begin
        read_select[b] <= read_select[b] << 1;
        read_busy[b]   <= |read_select[b][GROUPS - 2:0];
      end
      group_index  <= group_index + 5'd1;
    end
  end

  // The histogram reads and clears through read_select, which is read_group
  // steered to the scored buffer by its own register, because decoding it from
  // score_active and score_buffer put a fanout of 200 ahead of the read mux.
  // read_busy is the OR of each buffer's selects, registered for the clock
  // gate of that buffer, whose enable is checked against the gate's early
  // clock.
  for (genvar b = 0; b < 2; b++) begin : g_select_check
    assert property (@(posedge clk) disable iff (!rst_n)
      read_select[b] == ((score_active && score_buffer == b[0]) ? read_group : '0));
    assert property (@(posedge clk) disable iff (!rst_n)
      read_busy[b] == (|read_select[b]));
  end

  assign score_near_end = score_active && (|read_group[GROUPS - 1:GROUPS - EARLY_READS]);

  // Group read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_first    <= 1'b0;
      read_last     <= 1'b0;
      read_buffer_q <= 1'b0;
      read_index    <= '0;
    end else begin
      read_valid    <= score_active;
      read_first    <= score_active && read_group[0];
      read_last     <= score_active && read_group[GROUPS - 1];
      read_buffer_q <= score_buffer;
      read_index    <= group_index;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (score_active || gates_open),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  // Each buffer's read is registered on its own and the two are ORed after the
  // register, since the read mux of both buffers together missed 6.25 ns on its
  // wires. The buffer not being read gives zeros.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_masks_q <= '0;
    end else begin
      buffer_masks_q <= read_masks;
    end
  end

  assign read_masks_q = buffer_masks_q[0] | buffer_masks_q[1];

  // Layer counts
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      layer_count[i] = 4'd0;
      for (int l = 0; l < 8; l++) begin
        layer_count[i] = layer_count[i] + {3'd0, read_masks_q[i][l]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid  <= 1'b0;
      candidate_first  <= 1'b0;
      candidate_last   <= 1'b0;
      candidate_buffer <= 1'b0;
    end else begin
      candidate_valid  <= read_valid;
      candidate_first  <= read_first;
      candidate_last   <= read_last;
      candidate_buffer <= read_buffer_q;
    end
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (read_valid || gates_open),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_road  <= '0;
      candidate_mask  <= '0;
      candidate_score <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        candidate_road[i]  <= {read_index, i[1:0]};
        candidate_mask[i]  <= read_masks_q[i];
        candidate_score[i] <= layer_count[i];
      end
    end
  end

endmodule
