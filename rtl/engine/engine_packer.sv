// Record packer of the road engine. A scoring pass copies its RoI's context
// when it starts, and its best four roads are packed with that context into a
// finished record. Finished records wait in a two-entry queue (the finished
// register and the result port register). The port register is sent once the
// record credit is there and keeps its record until the credit comes back,
// because the merger writes the record into its buffer straight from our port.
// A pass starts only when fewer than two records are open, so a result always
// finds room and the scorer never stalls.
module engine_packer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             gates_open,

  input  logic [1:0]       score_start,
  input  logic [1:0][47:0] context_descriptor,
  input  logic [1:0][6:0]  context_seq,
  input  logic [1:0][3:0]  context_status,

  input  logic             result_valid,
  input  logic             result_buffer,
  input  logic [3:0][6:0]  result_road,
  input  logic [3:0][7:0]  result_mask,
  input  logic [3:0][3:0]  result_score,

  output logic             result_space,
  output logic             results_pending,
  output logic             pending_next,

  output logic             res_valid,
  output logic [6:0]       res_seq,
  output logic [127:0]     res_record,
  input  logic             res_credit_q
);

  logic [1:0][47:0] pass_descriptor;
  logic [1:0][6:0]  pass_seq;
  logic [1:0][3:0]  pass_status;

  logic [127:0]     packed_record;
  logic             finished_full;
  logic [127:0]     finished_record;
  logic [6:0]       finished_seq;
  logic             finished_clk;

  logic             port_full;
  logic             port_load;
  logic             port_clk;
  logic             credit;
  logic             send;
  logic [1:0]       open_records;
  logic [1:0]       open_next;

  // Pass contexts
  for (genvar b = 0; b < 2; b++) begin : g_pass
    logic        pass_clk;
    logic [47:0] descriptor;
    logic [6:0]  seq;
    logic [3:0]  status;

    clock_gate u_pass_gate (
      .clk         (clk),
      .enable      (score_start[b] || gates_open),
      .test_enable (test_mode),
      .gated_clk   (pass_clk)
    );

    always_ff @(posedge pass_clk or negedge rst_n) begin
      if (!rst_n) begin
        descriptor <= '0;
        seq        <= '0;
        status     <= '0;
      end else begin
        descriptor <= context_descriptor[b];
        seq        <= context_seq[b];
        status     <= context_status[b];
      end
    end

    assign pass_descriptor[b] = descriptor;
    assign pass_seq[b]        = seq;
    assign pass_status[b]     = status;
  end

  // Record packing
  assign packed_record[127:64] = {pass_descriptor[result_buffer], pass_status[result_buffer], result_score[0], result_score[1], result_score[2]};
  assign packed_record[63:60]  = result_score[3];
  assign packed_record[59:45]  = {result_road[0], result_mask[0]};
  assign packed_record[44:30]  = {result_road[1], result_mask[1]};
  assign packed_record[29:15]  = {result_road[2], result_mask[2]};
  assign packed_record[14:0]   = {result_road[3], result_mask[3]};

  // Finished record
  clock_gate u_finished_gate (
    .clk         (clk),
    .enable      (result_valid || gates_open),
    .test_enable (test_mode),
    .gated_clk   (finished_clk)
  );

  always_ff @(posedge finished_clk or negedge rst_n) begin
    if (!rst_n) begin
      finished_record <= '0;
      finished_seq    <= '0;
    end else begin
      finished_record <= packed_record;
      finished_seq    <= pass_seq[result_buffer];
    end
  end

  // The credit's return frees the port register on the same edge
  assign port_load = finished_full && (!port_full || res_credit_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished_full <= 1'b0;
    end else begin
      finished_full <= result_valid || (finished_full && !port_load);
    end
  end

  // Result port
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load || gates_open),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_record <= '0;
      res_seq    <= '0;
    end else begin
      res_record <= finished_record;
      res_seq    <= finished_seq;
    end
  end

  assign send = port_full && credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_full <= 1'b0;
      res_valid <= 1'b0;
      credit    <= 1'b1;
    end else begin
      port_full <= port_load || (port_full && !res_credit_q);
      res_valid <= send;
      credit    <= (credit && !send) || res_credit_q;
    end
  end

  // Open records
  assign open_next = open_records + {1'b0, |score_start} - {1'b0, res_credit_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_records <= '0;
    end else begin
      open_records <= open_next;
    end
  end

  assign result_space    = open_records != 2'd2;
  assign results_pending = open_records != 2'd0;
  assign pending_next    = open_next != 2'd0;

  assert property (@(posedge clk) disable iff (!rst_n) !(result_valid && finished_full && !port_load));
  assert property (@(posedge clk) disable iff (!rst_n) !(res_credit_q && credit));
  assert property (@(posedge clk) disable iff (!rst_n) !(res_credit_q && !port_full));
  assert property (@(posedge clk) disable iff (!rst_n) open_records != 2'd3);

endmodule
