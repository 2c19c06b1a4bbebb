// In-order read request queue of one engine, eight entries
module request_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       gates_open,
  input  logic       push,
  input  logic [2:0] push_bank,
  input  logic [7:0] push_addr,
  output logic       head_valid,
  output logic [2:0] head_bank,
  output logic [7:0] head_addr,
  input  logic       pop
);

  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [10:0] entry [8];
  logic [7:0]  entry_clk;
  logic        pointer_clk;

  // Entry registers
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [10:0] value;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 3'(i))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= {push_bank, push_addr};
    end

    assign entry[i] = value;
  end

  // Head
  assign head_valid = (count != 4'd0);
  assign head_bank = entry[read_pointer][10:8];
  assign head_addr = entry[read_pointer][7:0];

  // Pointers
  // The pop comes late in the cycle from the arbiters, so the gate opens
  // whenever the queue holds a request, which every pop needs.
  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (push || head_valid || gates_open),
    .test_enable (test_mode),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer <= read_pointer + {2'd0, pop};
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // The engine holds one credit per entry, so it never sends into a full queue
  push_when_full : assert property (@(posedge clk) disable iff (!rst_n) !(push && count == 4'd8));
  pop_when_empty : assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == 4'd0));

endmodule
