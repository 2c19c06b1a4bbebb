// Best-four selection of the road engine. The four candidates of a cycle are
// first ranked among themselves, then merged with the running list of the
// four best roads in one cycle. Candidates arrive in rising road order, so a
// candidate displaces a listed road only with a higher score, and within a
// group an equal score goes to the lower road. The list starts each pass as
// four empty slots of score 0, so roads of score 0 are never listed.
module engine_best_four (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            gates_open,

  input  logic            candidate_valid,
  input  logic            candidate_first,
  input  logic            candidate_last,
  input  logic            candidate_buffer,
  input  logic [3:0][6:0] candidate_road,
  input  logic [3:0][7:0] candidate_mask,
  input  logic [3:0][3:0] candidate_score,

  output logic            result_valid,
  output logic            result_buffer,
  output logic [3:0][6:0] result_road,
  output logic [3:0][7:0] result_mask,
  output logic [3:0][3:0] result_score
);

  logic [3:0][1:0] rank;
  logic [3:0][6:0] ranked_road;
  logic [3:0][7:0] ranked_mask;
  logic [3:0][3:0] ranked_score;

  logic            sorted_valid;
  logic            sorted_first;
  logic            sorted_last;
  logic            sorted_buffer;
  logic [3:0][6:0] sorted_road;
  logic [3:0][7:0] sorted_mask;
  logic [3:0][3:0] sorted_score;
  logic            sort_clk;

  logic [3:0][6:0] listed_road;
  logic [3:0][7:0] listed_mask;
  logic [3:0][3:0] listed_score;
  logic [3:0][3:0] beats;
  logic [3:0][2:0] listed_place;
  logic [3:0][2:0] sorted_place;
  logic [3:0][6:0] merged_road;
  logic [3:0][7:0] merged_mask;
  logic [3:0][3:0] merged_score;
  logic            merge_clk;

  // Rank within the group
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rank[i] = 2'd0;
      for (int j = 0; j < 4; j++) begin
        if (j < i && candidate_score[j] >= candidate_score[i]) begin
          rank[i] = rank[i] + 2'd1;
        end
        if (j > i && candidate_score[j] > candidate_score[i]) begin
          rank[i] = rank[i] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    ranked_road  = '0;
    ranked_mask  = '0;
    ranked_score = '0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        if (rank[i] == k[1:0]) begin
          ranked_road[k]  = ranked_road[k] | candidate_road[i];
          ranked_mask[k]  = ranked_mask[k] | candidate_mask[i];
          ranked_score[k] = ranked_score[k] | candidate_score[i];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_valid  <= 1'b0;
      sorted_first  <= 1'b0;
      sorted_last   <= 1'b0;
      sorted_buffer <= 1'b0;
    end else begin
      sorted_valid  <= candidate_valid;
      sorted_first  <= candidate_first;
      sorted_last   <= candidate_last;
      sorted_buffer <= candidate_buffer;
    end
  end

  clock_gate u_sort_gate (
    .clk         (clk),
    .enable      (candidate_valid || gates_open),
    .test_enable (test_mode),
    .gated_clk   (sort_clk)
  );

  always_ff @(posedge sort_clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_road  <= '0;
      sorted_mask  <= '0;
      sorted_score <= '0;
    end else begin
      sorted_road  <= ranked_road;
      sorted_mask  <= ranked_mask;
      sorted_score <= ranked_score;
    end
  end

  // Merge with the running list
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      listed_road[j]  = sorted_first ? 7'd0 : result_road[j];
      listed_mask[j]  = sorted_first ? 8'd0 : result_mask[j];
      listed_score[j] = sorted_first ? 4'd0 : result_score[j];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        beats[i][j] = sorted_score[i] > listed_score[j];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      listed_place[j] = 3'(j);
      for (int i = 0; i < 4; i++) begin
        listed_place[j] = listed_place[j] + {2'd0, beats[i][j]};
      end
    end
    for (int i = 0; i < 4; i++) begin
      sorted_place[i] = 3'(i);
      for (int j = 0; j < 4; j++) begin
        sorted_place[i] = sorted_place[i] + {2'd0, !beats[i][j]};
      end
    end
  end

  always_comb begin
    merged_road  = '0;
    merged_mask  = '0;
    merged_score = '0;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        if (listed_place[j] == 3'(k)) begin
          merged_road[k]  = merged_road[k] | listed_road[j];
          merged_mask[k]  = merged_mask[k] | listed_mask[j];
          merged_score[k] = merged_score[k] | listed_score[j];
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (sorted_place[i] == 3'(k)) begin
          merged_road[k]  = merged_road[k] | sorted_road[i];
          merged_mask[k]  = merged_mask[k] | sorted_mask[i];
          merged_score[k] = merged_score[k] | sorted_score[i];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid  <= 1'b0;
      result_buffer <= 1'b0;
    end else begin
      result_valid  <= sorted_valid && sorted_last;
      result_buffer <= sorted_buffer;
    end
  end

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (sorted_valid || gates_open),
    .test_enable (test_mode),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_road  <= '0;
      result_mask  <= '0;
      result_score <= '0;
    end else begin
      result_road  <= merged_road;
      result_mask  <= merged_mask;
      result_score <= merged_score;
    end
  end

endmodule
