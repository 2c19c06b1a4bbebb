// Pair register, bank write pointers and overflow of the hit writer
//
// A pair of hits (A first) waits here until every write queue it targets has
// room for it, then both hits move on together. Each hit takes the next write
// pointer value of its bank, and a hit that finds its bank at 256 is dropped
// and flags the bank. The queues form the actual addresses from their own
// committed pointers, which follow the same sequence.
module hit_bank_sort (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         gates_open,
  input  logic         in_a_valid,
  input  logic [30:0]  in_a_data,
  input  logic         in_b_valid,
  input  logic [30:0]  in_b_data,
  output logic         in_ready,
  output logic         pair_empty,
  input  logic         restart,
  input  logic [7:0]   room_one,
  input  logic [7:0]   room_two,
  output logic [7:0]   push_a,
  output logic [7:0]   push_b,
  output logic [27:0]  push_a_data,
  output logic [27:0]  push_b_data,
  output logic [7:0]   bank_overflow,
  output logic [1:0]   dropped_hits_inc
);

  logic        pair_a_valid;
  logic        pair_b_valid;
  logic [30:0] pair_a_data;
  logic [30:0] pair_b_data;
  logic        pair_clk;

  logic [8:0]  write_pointer [8];
  logic        pointer_clk;

  logic        in_push;
  logic [2:0]  a_bank;
  logic [2:0]  b_bank;
  logic        same_bank;
  logic        a_room;
  logic        b_room;
  logic        accept;

  logic [7:0]  a_here;
  logic [7:0]  b_here;
  logic [7:0]  a_store;
  logic [7:0]  b_store;
  logic [7:0]  bank_drop;
  logic        a_dropped;
  logic        b_dropped;

  assign in_push = in_ready & (in_a_valid | in_b_valid);

  // Pair register
  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (in_push),
    .test_enable (test_mode),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_a_data <= in_a_data;
    pair_b_data <= in_b_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_a_valid <= 1'b0;
      pair_b_valid <= 1'b0;
    end else begin
      if (in_push) begin
        pair_a_valid <= in_a_valid;
        pair_b_valid <= in_b_valid;
      end else if (accept) begin
        pair_a_valid <= 1'b0;
        pair_b_valid <= 1'b0;
      end
      restart_with_pair : assert (!(restart && !pair_empty));
    end
  end

  assign pair_empty = !pair_a_valid & !pair_b_valid;

  // Queue room
  assign a_bank = pair_a_data[30:28];
  assign b_bank = pair_b_data[30:28];
  assign same_bank = pair_a_valid & pair_b_valid & (a_bank == b_bank);
  assign a_room = same_bank ? room_two[a_bank] : room_one[a_bank];
  assign b_room = room_one[b_bank];
  assign accept = !pair_empty & (!pair_a_valid | a_room) & (!pair_b_valid | same_bank | b_room);
  assign in_ready = pair_empty | accept;

  // Bank pointers and drops
  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (restart || accept || gates_open),
    .test_enable (test_mode),
    .gated_clk   (pointer_clk)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic full;
    logic last;

    assign a_here[bank] = pair_a_valid & (a_bank == 3'(bank));
    assign b_here[bank] = pair_b_valid & (b_bank == 3'(bank));
    assign full = write_pointer[bank][8];
    assign last = (write_pointer[bank] == 9'd255);
    assign a_store[bank] = a_here[bank] & !full;
    assign b_store[bank] = b_here[bank] & !full & !(a_store[bank] & last);
    assign bank_drop[bank] = (a_here[bank] & !a_store[bank]) | (b_here[bank] & !b_store[bank]);

    assign push_a[bank] = accept & a_store[bank];
    assign push_b[bank] = accept & b_store[bank];

    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[bank] <= 9'd0;
        bank_overflow[bank] <= 1'b0;
      end else if (restart) begin
        write_pointer[bank] <= 9'd0;
        bank_overflow[bank] <= 1'b0;
      end else if (accept) begin
        write_pointer[bank] <= write_pointer[bank] + {8'd0, a_store[bank]} + {8'd0, b_store[bank]};
        bank_overflow[bank] <= bank_overflow[bank] | bank_drop[bank];
      end
    end
  end

  assign push_a_data = pair_a_data[27:0];
  assign push_b_data = pair_b_data[27:0];

  // Drop count
  assign a_dropped = accept & pair_a_valid & !(|a_store);
  assign b_dropped = accept & pair_b_valid & !(|b_store);
  assign dropped_hits_inc = {1'b0, a_dropped} + {1'b0, b_dropped};

endmodule
