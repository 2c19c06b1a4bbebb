// Two-entry write queue of one hit bank
//
// The queue takes up to two hits per cycle (A before B) and gives its head to
// the bank arbiter. Hits of one bank are written in order at consecutive
// addresses, so we store no address and take the head's address from the
// committed pointer, which counts the grants since the event started.
module hit_write_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        gates_open,
  input  logic        push_a,
  input  logic        push_b,
  input  logic [27:0] push_a_data,
  input  logic [27:0] push_b_data,
  input  logic        restart,
  output logic        room_one,
  output logic        room_two,
  output logic        empty,
  output logic        head_valid,
  output logic [7:0]  head_addr,
  output logic [27:0] head_data,
  input  logic        grant,
  output logic [8:0]  committed
);

  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [27:0] slot [2];
  logic [1:0]  slot_clk;

  logic        b_pointer;
  logic [1:0]  count_next;
  logic        pointer_clk;

  assign b_pointer = write_pointer ^ push_a;

  // Slot registers
  // A pair always lands in both slots, A in the one at the write pointer.
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic        take_a;
    logic        take_b;
    logic [27:0] value;

    assign take_a = push_a & (write_pointer == 1'(i));
    assign take_b = push_b & (b_pointer == 1'(i));

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (take_a | take_b),
      .test_enable (test_mode),
      .gated_clk   (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      value <= take_a ? push_a_data : push_b_data;
    end

    assign slot[i] = value;
  end

  // Head
  assign empty = (count == 2'd0);
  assign head_valid = !empty;
  assign head_data = slot[read_pointer];
  assign head_addr = committed[7:0];
  assign room_one = (count != 2'd2);
  assign room_two = empty;

  // Pointers and committed count
  // The grant comes late in the cycle from the arbiter, so the gate opens
  // whenever the queue holds a hit, which every grant needs.
  assign count_next = count + {1'b0, push_a} + {1'b0, push_b} - {1'b0, grant};

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (restart || push_a || push_b || !empty || gates_open),
    .test_enable (test_mode),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      committed <= 9'd0;
    end else begin
      write_pointer <= write_pointer ^ push_a ^ push_b;
      read_pointer <= read_pointer ^ grant;
      count <= count_next;
      if (restart) begin
        committed <= 9'd0;
      end else begin
        committed <= committed + {8'd0, grant};
      end
    end
  end

  // The pointer clock stops while the queue is idle, so these sample clk
  grant_when_empty : assert property (@(posedge clk) disable iff (!rst_n) !(grant && empty));
  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    {1'b0, count} + {2'd0, push_a} + {2'd0, push_b} - {2'd0, grant} <= 3'd2);
  restart_with_writes : assert property (@(posedge clk) disable iff (!rst_n) !(restart && !empty));

endmodule
