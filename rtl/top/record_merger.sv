// Record merger: puts the records back into sequence order through the
// 256 x 64 buffer, where record s takes addresses 2s and 2s+1. Every engine and
// the dispatcher's direct path hold a finished record at their outputs until
// the merger returns its credit, so we keep only a pending flag per source.
// The owner of the SRAM port writes its two beats straight from its source
// while the output reads in the cycles between. A record is present when the
// lap bit of its place equals the output's lap.
module record_merger (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [3:0]   res_valid,
  input  logic [27:0]  res_seq,
  input  logic [511:0] res_record,
  output logic [3:0]   res_credit,
  input  logic         direct_valid,
  input  logic [6:0]   direct_seq,
  input  logic [47:0]  direct_descriptor,
  input  logic [3:0]   direct_status,
  output logic         direct_done,
  output logic         rec_out_valid,
  input  logic         rec_out_ready,
  output logic [63:0]  rec_out_data,
  output logic         record_done,
  output logic         record_clipped,
  output logic         record_stalled
);

  logic [4:0]   pending_q;
  logic [7:0]   pending_wide;
  logic [4:0]   finish;
  logic [3:0]   res_credit_q;
  logic         direct_done_q;

  logic         owner_valid_q;
  logic [2:0]   owner_q;
  logic         owner_beat_q;
  logic [2:0]   pick_index;
  logic         pick_found;
  logic [6:0]   pick_seq;
  logic [6:0]   owner_seq_q;
  logic [3:0]   candidate;
  logic [127:0] owner_record;
  logic [63:0]  write_data;

  logic [127:0] lap_q;
  logic [6:0]   out_seq_q;
  logic         out_lap_q;
  logic         out_beat_q;
  logic         head_ready_q;
  logic         owner_lap;
  logic         output_room;
  logic         read_now;
  logic         write_now;
  logic         gates_open;
  logic         lap_clk;
  logic         position_clk;

  logic         port_enable_q;
  logic         port_write_q;
  logic [7:0]   port_address_q;
  logic         port_last_q;
  logic [63:0]  port_data_q;
  logic         port_data_clk;
  logic [63:0]  sram_rdata;

  logic         landing_q;
  logic         landing_last_q;
  logic [63:0]  capture_q;
  logic         capture_last_q;
  logic         capture_valid_q;
  logic         capture_clk;
  logic         capture_take;

  // Write owner, round robin over the pending sources
  // Sources 0 to 3 are the engines and 4 is the direct path.
  assign pending_wide = {3'd0, pending_q};

  always_comb begin
    pick_index = owner_q;
    pick_found = 1'b0;
    for (int step = 1; step <= 5; step++) begin
      candidate = {1'b0, owner_q} + 4'(step);
      if (candidate >= 4'd5) begin
        candidate = candidate - 4'd5;
      end
      if (!pick_found && pending_wide[candidate[2:0]]) begin
        pick_index = candidate[2:0];
        pick_found = 1'b1;
      end
    end
  end

  always_comb begin
    case (pick_index)
      3'd0: pick_seq = res_seq[6:0];
      3'd1: pick_seq = res_seq[13:7];
      3'd2: pick_seq = res_seq[20:14];
      3'd3: pick_seq = res_seq[27:21];
      default: pick_seq = direct_seq;
    endcase
  end

  always_comb begin
    case (owner_q)
      3'd0: owner_record = res_record[127:0];
      3'd1: owner_record = res_record[255:128];
      3'd2: owner_record = res_record[383:256];
      3'd3: owner_record = res_record[511:384];
      default: owner_record = {direct_descriptor, direct_status, 76'd0};
    endcase
  end

  assign write_data = owner_beat_q ? owner_record[63:0] : owner_record[127:64];

  // Writes go first, and an owner takes at most two cycles in three. At most
  // 128 records are open, so a sequence number below the output's belongs to
  // the next lap. The next record's lap bit is looked up a cycle ahead, and
  // the lookup is dropped on the cycle after the output moves on.
  assign write_now = owner_valid_q;
  assign read_now = head_ready_q && output_room && !owner_valid_q;
  assign owner_lap = (owner_seq_q < out_seq_q) ? !out_lap_q : out_lap_q;

  for (genvar s = 0; s < 5; s++) begin : g_finish
    assign finish[s] = write_now && owner_beat_q && (owner_q == s);
  end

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 5'd0;
      res_credit_q <= 4'd0;
      direct_done_q <= 1'b0;
      owner_valid_q <= 1'b0;
      owner_q <= 3'd4;
      owner_beat_q <= 1'b0;
      owner_seq_q <= 7'd0;
      head_ready_q <= 1'b0;
    end else begin
      pending_q <= (pending_q & ~finish) | {direct_valid, res_valid};
      res_credit_q <= finish[3:0];
      direct_done_q <= finish[4];

      if (!owner_valid_q) begin
        owner_valid_q <= pick_found;
        owner_q <= pick_index;
        owner_seq_q <= pick_seq;
      end else if (write_now && owner_beat_q) begin
        owner_valid_q <= 1'b0;
      end

      if (write_now) begin
        owner_beat_q <= !owner_beat_q;
      end

      head_ready_q <= (lap_q[out_seq_q] == out_lap_q) && !(read_now && out_beat_q);

      pending_overrun : assert ((pending_q & {direct_valid, res_valid}) == 5'd0);
      present_overrun : assert (!(write_now && owner_beat_q && (lap_q[owner_seq_q] == owner_lap)));
    end
  end

  assign res_credit = res_credit_q;
  assign direct_done = direct_done_q;

  // Lap bits
  clock_gate u_lap_gate (
    .clk         (clk),
    .enable      ((write_now && owner_beat_q) || gates_open),
    .test_enable (test_mode),
    .gated_clk   (lap_clk)
  );

  always_ff @(posedge lap_clk or negedge rst_n) begin
    if (!rst_n) begin
      lap_q <= {128{1'b1}};
    end else begin
      if (write_now && owner_beat_q) begin
        lap_q[owner_seq_q] <= owner_lap;
      end
    end
  end

  // Output position
  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (read_now || gates_open),
    .test_enable (test_mode),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_seq_q <= 7'd0;
      out_lap_q <= 1'b0;
      out_beat_q <= 1'b0;
    end else begin
      if (read_now) begin
        out_beat_q <= !out_beat_q;
      end

      if (read_now && out_beat_q) begin
        out_seq_q <= out_seq_q + 7'd1;
        if (out_seq_q == 7'd127) begin
          out_lap_q <= !out_lap_q;
        end
      end
    end
  end

  // SRAM port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable_q <= 1'b0;
      port_write_q <= 1'b0;
      port_address_q <= 8'd0;
      port_last_q <= 1'b0;
      landing_q <= 1'b0;
      landing_last_q <= 1'b0;
    end else begin
      port_enable_q <= read_now || write_now;
      port_write_q <= write_now;
      port_address_q <= read_now ? {out_seq_q, out_beat_q} : {owner_seq_q, owner_beat_q};
      port_last_q <= out_beat_q;
      landing_q <= port_enable_q && !port_write_q;
      landing_last_q <= port_last_q;
    end
  end

  clock_gate u_port_data_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (test_mode),
    .gated_clk   (port_data_clk)
  );

  always_ff @(posedge port_data_clk) begin
    port_data_q <= write_data;
  end

  sram_256x64 u_merge_sram (
    .clk    (clk),
    .enable (port_enable_q),
    .write  (port_write_q),
    .addr   (port_address_q),
    .wdata  (port_data_q),
    .rdata  (sram_rdata)
  );

  // Read capture
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (landing_q),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_q <= sram_rdata;
    capture_last_q <= landing_last_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= landing_q || (capture_valid_q && !capture_take);

      capture_overrun : assert (!(landing_q && capture_valid_q && !capture_take));
    end
  end

  record_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .read_request  (read_now),
    .output_room   (output_room),
    .capture_valid (capture_valid_q),
    .capture_data  (capture_q),
    .capture_last  (capture_last_q),
    .capture_take  (capture_take),
    .rec_out_valid (rec_out_valid),
    .rec_out_ready (rec_out_ready),
    .rec_out_data  (rec_out_data),
    .record_done   (record_done),
    .record_clipped (record_clipped),
    .record_stalled (record_stalled)
  );

endmodule
