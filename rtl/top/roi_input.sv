// North-edge RoI port registers and the skid buffer in front of the descriptor queue
module roi_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        roi_in_valid,
  output logic        roi_in_ready,
  input  logic [47:0] roi_in_data,
  output logic        skid_valid,
  output logic [47:0] skid_data,
  output logic [2:0]  skid_count,
  input  logic        skid_pop,
  input  logic        head_pop,
  output logic        descriptors_inc
);

  // Ready is decided an edge ahead, so two transfers can still arrive after
  // it falls. The limit keeps room for them, and the skid has four entries
  // so that it can take them while the SRAM is full.
  localparam logic [7:0] CAPACITY = 8'd68;

  logic        ready_q;
  logic        port_ready_q;
  logic        in_valid_q;
  logic        in_ready_seen_q;
  logic [47:0] in_data_q;
  logic        in_data_load;
  logic        in_data_clk;
  logic        accepted;

  logic [6:0]  held_q;
  logic [7:0]  held_ahead;

  logic [47:0] entry_data [4];
  logic [3:0]  entry_clk;
  logic [1:0]  write_index_q;
  logic [1:0]  read_index_q;
  logic [2:0]  count_q;

  // Port registers
  // The port leaves 1.5 ns inside the block at 160 MHz. The data register is
  // clocked while roi_in_valid is high, so that roi_in_data goes straight to it
  // and the register stays still while the sources change the data between
  // transfers. Its gate takes the balance delay ahead of its clock pin, so
  // that the enable meets a clock no earlier than the registers' own. A word
  // loaded while ready is low is loaded again when it transfers, and the skid
  // entries take it only after a transfer.
  assign in_data_load = roi_in_valid;

  clock_gate u_in_data_gate (
    .clk         (clk),
    .enable      (in_data_load),
    .test_enable (test_mode),
    .gated_clk   (in_data_clk)
  );

  always_ff @(posedge in_data_clk) begin
    in_data_q <= roi_in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_ready_seen_q <= 1'b0;
    end else begin
      in_valid_q <= roi_in_valid;
      in_ready_seen_q <= ready_q;
    end
  end

  assign accepted = in_valid_q & in_ready_seen_q;
  assign roi_in_ready = port_ready_q;

  // Occupancy and ready
  // port_ready_q is a copy of ready_q that drives the pin alone, away from
  // ready_q's loads inside the block.
  assign held_ahead = {1'b0, held_q} + {7'd0, accepted} + {7'd0, ready_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= 7'd0;
      ready_q <= 1'b0;
      port_ready_q <= 1'b0;
      descriptors_inc <= 1'b0;
    end else begin
      held_q <= held_q + {6'd0, accepted} - {6'd0, head_pop};
      ready_q <= (held_ahead < CAPACITY);
      port_ready_q <= (held_ahead < CAPACITY);
      descriptors_inc <= accepted;
    end
  end

  // Skid entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accepted && (write_index_q == i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[i])
    );

    logic [47:0] entry_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= in_data_q;
    end

    assign entry_data[i] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= 2'd0;
      read_index_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      write_index_q <= write_index_q + {1'b0, accepted};
      read_index_q <= read_index_q + {1'b0, skid_pop};
      count_q <= count_q + {2'd0, accepted} - {2'd0, skid_pop};

      skid_overflow : assert (!(accepted && !skid_pop && count_q == 3'd4));
      skid_underflow : assert (!(skid_pop && count_q == 3'd0));
      held_limit : assert (held_q <= CAPACITY[6:0]);
    end
  end

  assign skid_valid = (count_q != 3'd0);
  assign skid_data = entry_data[read_index_q];
  assign skid_count = count_q;

endmodule
