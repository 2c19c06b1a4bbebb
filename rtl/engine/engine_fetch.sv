// Fetch unit of the road engine. An assigned RoI waits in the input slot until
// the fetch counters are free and its histogram buffer can take hits, then one
// read request goes out per cycle while request credits last. RoIs alternate
// between the two histogram buffers, and since hits return in request order,
// each returned hit is tagged with the buffer of the oldest RoI that still has
// hits outstanding.
module engine_fetch (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            gates_open,

  input  logic            roi_valid_q,
  input  logic [47:0]     roi_descriptor_q,
  input  logic [6:0]      roi_seq_q,
  input  logic [8:0]      roi_count_q,
  input  logic [3:0]      roi_status_q,
  output logic            roi_credit,
  output logic            roi_idle,
  output logic            engine_idle,
  input  logic            table_roi_q,
  input  logic            pending_next,
  output logic            table_idle,

  output logic            req_valid,
  output logic [2:0]      req_bank,
  output logic [7:0]      req_addr,
  input  logic            req_credit_q,

  input  logic            hit_valid_q,
  output logic            hit_buffer,
  output logic            hit_last,
  output logic [9:0]      hit_offset,

  input  logic [1:0]      bin_done,
  input  logic [1:0]      score_start,
  input  logic            score_active,
  input  logic            score_buffer,
  input  logic            score_near_end,
  input  logic            results_pending,
  output logic [1:0]      buffer_full,

  output logic [1:0][47:0] context_descriptor,
  output logic [1:0][6:0]  context_seq,
  output logic [1:0][3:0]  context_status
);

  logic        slot_full;
  logic [47:0] slot_descriptor;
  logic [6:0]  slot_seq;
  logic [8:0]  slot_count;
  logic [3:0]  slot_status;
  logic        slot_clk;

  logic        fetch_active;
  logic        fetch_target;
  logic [2:0]  fetch_bank;
  logic [7:0]  fetch_addr;
  logic [8:0]  fetch_left;
  logic [3:0]  credits;
  logic        issue;
  logic        issue_last;
  logic        fetch_free;
  logic        fetch_start;
  logic        fetch_clk;
  logic        credit_clk;
  logic        request_clk;

  logic [1:0]  assigned;
  logic [1:0]  full;
  logic [1:0]  buffer_ready;
  logic [1:0]  claim;
  logic [1:0][8:0] pending;
  logic        return_buffer;

  logic        busy_next;
  logic        table_busy_q;

  // Input slot
  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (roi_valid_q || gates_open),
    .test_enable (test_mode),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_descriptor <= '0;
      slot_seq        <= '0;
      slot_count      <= '0;
      slot_status     <= '0;
    end else begin
      slot_descriptor <= roi_descriptor_q;
      slot_seq        <= roi_seq_q;
      slot_count      <= roi_count_q;
      slot_status     <= roi_status_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 1'b0;
    end else if (roi_valid_q) begin
      slot_full <= 1'b1;
    end else if (fetch_start) begin
      slot_full <= 1'b0;
    end
  end

  // Buffer availability
  // A buffer that is still being scored can be claimed near the end of its
  // scoring (see the scorer), because the new RoI's first hit reaches the
  // histogram only after its last group has been cleared.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_ready[b] = !assigned[b] && !full[b] && !(score_active && score_buffer == b[0] && !score_near_end);
    end
  end

  // Request issue
  assign issue       = fetch_active && credits != 4'd0;
  assign issue_last  = issue && fetch_left == 9'd1;
  assign fetch_free  = !fetch_active || issue_last;
  assign fetch_start = slot_full && fetch_free && buffer_ready[fetch_target];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      claim[b] = fetch_start && fetch_target == b[0];
    end
  end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_start || issue || gates_open),
    .test_enable (test_mode),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_target <= 1'b0;
      fetch_bank   <= '0;
      fetch_addr   <= '0;
      fetch_left   <= '0;
    end else if (fetch_start) begin
      fetch_active <= 1'b1;
      fetch_target <= !fetch_target;
      fetch_bank   <= slot_descriptor[30:28];
      fetch_addr   <= slot_descriptor[27:20];
      fetch_left   <= slot_count;
    end else if (issue) begin
      fetch_active <= !issue_last;
      fetch_addr   <= fetch_addr + 8'd1;
      fetch_left   <= fetch_left - 9'd1;
    end
  end

  clock_gate u_credit_gate (
    .clk         (clk),
    .enable      (issue || req_credit_q || gates_open),
    .test_enable (test_mode),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'd8;
    end else begin
      credits <= credits - {3'd0, issue} + {3'd0, req_credit_q};
    end
  end

  // Request port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= issue;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue || gates_open),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_bank <= '0;
      req_addr <= '0;
    end else if (issue) begin
      req_bank <= fetch_bank;
      req_addr <= fetch_addr;
    end
  end

  // RoI credits
  // The first credit goes out on the first edge after reset, when the
  // histograms have been cleared by the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      roi_credit <= 1'b0;
    end else begin
      roi_credit <= gates_open || fetch_start;
    end
  end

  // RoI contexts, one per buffer
  for (genvar b = 0; b < 2; b++) begin : g_context
    logic        context_clk;
    logic [47:0] descriptor;
    logic [6:0]  seq;
    logic [3:0]  status;

    clock_gate u_context_gate (
      .clk         (clk),
      .enable      (claim[b] || gates_open),
      .test_enable (test_mode),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk or negedge rst_n) begin
      if (!rst_n) begin
        descriptor <= '0;
        seq        <= '0;
        status     <= '0;
      end else begin
        descriptor <= slot_descriptor;
        seq        <= slot_seq;
        status     <= slot_status;
      end
    end

    assign context_descriptor[b] = descriptor;
    assign context_seq[b]        = seq;
    assign context_status[b]     = status;
  end

  // Buffer bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assigned <= '0;
      full     <= '0;
    end else begin
      assigned <= (assigned | claim) & ~bin_done;
      full     <= (full | bin_done) & ~score_start;
    end
  end

  assign buffer_full = full;

  // Return tagging
  assign hit_buffer = return_buffer;
  assign hit_last   = pending[return_buffer] == 9'd1;
  assign hit_offset = context_descriptor[return_buffer][11:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_buffer <= 1'b0;
    end else if (hit_valid_q && hit_last) begin
      return_buffer <= !return_buffer;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_pending
    logic pending_clk;

    clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (claim[b] || (hit_valid_q && return_buffer == b[0]) || gates_open),
      .test_enable (test_mode),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[b] <= '0;
      end else if (claim[b]) begin
        pending[b] <= slot_count;
      end else if (hit_valid_q && return_buffer == b[0]) begin
        pending[b] <= pending[b] - 9'd1;
      end
    end
  end

  // Idle
  assign engine_idle = !(roi_valid_q || slot_full || fetch_active || (|assigned) || (|full) || results_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      roi_idle <= 1'b0;
    end else begin
      roi_idle <= engine_idle;
    end
  end

  // Pattern table's copy of the idle term
  // The table's cfg access is decided on this copy, which takes the reset on a clk edge and so
  // changes only after edges. busy_next is what the slot, fetch, buffer and record registers
  // load on this edge, so table_idle equals engine_idle on every edge out of reset but the
  // first after a reset with the clock stopped, where the copy still holds its old value.
  assign busy_next = roi_valid_q || (slot_full && !fetch_start) || fetch_start || (fetch_active && !issue_last) ||
                     (|((assigned | claim) & ~bin_done)) || (|((full | bin_done) & ~score_start)) || pending_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy_q <= 1'b0;
    end else begin
      table_busy_q <= busy_next;
    end
  end

  assign table_idle = !(table_roi_q || table_busy_q);

  assert property (@(posedge clk) disable iff (!rst_n) !gates_open |-> table_idle == engine_idle);

  // Protocol checks
  assert property (@(posedge clk) disable iff (!rst_n) !(roi_valid_q && slot_full));
  assert property (@(posedge clk) disable iff (!rst_n) !(hit_valid_q && pending[return_buffer] == 9'd0));
  assert property (@(posedge clk) disable iff (!rst_n) credits <= 4'd8);
  assert property (@(posedge clk) disable iff (!rst_n) !(claim[0] && pending[0] != 9'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !(claim[1] && pending[1] != 9'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !(roi_valid_q && (roi_count_q == 9'd0 || roi_count_q > 9'd256)));

endmodule
