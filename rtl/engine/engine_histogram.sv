// Histogram of the road engine: two buffers of ROADS x 8 layer bits. A bin
// request ORs the hit's layer bit into every road of its mask in one buffer.
// The scorer reads one group of four roads per cycle from the other buffer and
// clears the group on the same edge, so a buffer is clear again when its
// scoring ends. Both buffers take the asynchronous reset.
module engine_histogram #(
  parameter  int ROADS  = 64,
  localparam int GROUPS = (ROADS + 3) / 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              gates_open,

  input  logic [ROADS-1:0]  bin_mask,
  input  logic [1:0]        bin_enable,
  input  logic [1:0][7:0]   bin_layers,

  input  logic [1:0][GROUPS-1:0] read_select,
  input  logic [1:0]        read_busy,
  output logic [1:0][3:0][7:0] read_masks
);

  logic [1:0][ROADS-1:0][7:0]  bits;
  logic [1:0][GROUPS-1:0]      select;

  assign select = read_select;

  // Buffers
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic                   buffer_clk;
    logic [ROADS-1:0][7:0]  stored;
    logic [ROADS-1:0][7:0]  next_bits;

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (bin_enable[b] || read_busy[b] || gates_open),
      .test_enable (test_mode),
      .gated_clk   (buffer_clk)
    );

    always_comb begin
      for (int r = 0; r < ROADS; r++) begin
        next_bits[r] = (stored[r] & {8{!select[b][r / 4]}}) | ({8{bin_mask[r]}} & bin_layers[b]);
      end
    end

    always_ff @(posedge buffer_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= next_bits;
      end
    end

    assign bits[b] = stored;

    // A buffer is never binned while it is being scored
    assert property (@(posedge clk) disable iff (!rst_n) !(bin_enable[b] && (|read_select[b])));
  end

  // Group read, one result for each buffer
  always_comb begin
    read_masks = '0;
    for (int b = 0; b < 2; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < 4; i++) begin
          if (4 * g + i < ROADS) begin
            read_masks[b][i] = read_masks[b][i] | ({8{select[b][g]}} & bits[b][4 * g + i]);
          end
        end
      end
    end
  end

endmodule
