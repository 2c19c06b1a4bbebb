// Two-slot input buffer of one hit stream at the west edge
module hit_stream_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        pop,
  input  logic        reopen
);

  logic        ready_q;
  logic        closed;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [31:0] slot [2];
  logic [1:0]  slot_clk;

  logic        push;
  logic [31:0] slot_data;
  logic        closed_next;
  logic [1:0]  count_next;

  assign in_ready = ready_q;
  assign push = in_valid & ready_q;

  // Slot registers
  // The port data may toggle while valid is low, and each toggle on a slot
  // flop's data pin costs power even with its clock stopped, so the slots
  // see 0 between transfers.
  assign slot_data = in_data & {32{in_valid}};

  for (genvar i = 0; i < 2; i++) begin : g_slot
    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 1'(i))),
      .test_enable (test_mode),
      .gated_clk   (slot_clk[i])
    );

    logic [31:0] value;

    always_ff @(posedge slot_clk[i]) begin
      value <= slot_data;
    end

    assign slot[i] = value;
  end

  assign head_valid = (count != 2'd0);
  assign head_data = slot[read_pointer];

  // Flow control
  // The port closes on the edge that takes a marker and stays closed until the
  // event control reopens it. Bit 31 is the only port data bit used ahead of a
  // register, so that ready is already low in the cycle after the marker.
  assign closed_next = (closed & !reopen) | (push & in_data[31]);
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      closed <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      ready_q <= !closed_next & (count_next != 2'd2);
      closed <= closed_next;
      count <= count_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      pop_when_empty : assert (!(pop && count == 2'd0));
    end
  end

endmodule
