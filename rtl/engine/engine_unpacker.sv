// Hit field extraction and z offset
module engine_unpacker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        gates_open,

  input  logic        hit_valid_q,
  input  logic [19:0] hit_fields_q,
  input  logic        hit_buffer,
  input  logic        hit_last,
  input  logic [9:0]  hit_offset,

  output logic [7:0]  table_addr,
  output logic        unpack_valid,
  output logic        unpack_buffer,
  output logic        unpack_last,
  output logic [2:0]  unpack_layer,
  output logic [12:0] unpack_z
);

  logic [2:0]  layer;
  logic [4:0]  coarse;
  logic [11:0] z;
  logic [12:0] z_offset;
  logic        unpack_clk;

  // Fields
  assign layer  = hit_fields_q[19:17];
  assign coarse = hit_fields_q[16:12];
  assign z      = hit_fields_q[11:0];

  assign table_addr = {layer, coarse};

  // Offset z
  // The sum runs from -512 to 4606 and is kept in 13 bits. A negative sum then
  // reads as 7680 or more, above every window, so it needs no sign bit.
  assign z_offset = {1'b0, z} + {{3{hit_offset[9]}}, hit_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_valid <= 1'b0;
    end else begin
      unpack_valid <= hit_valid_q;
    end
  end

  // Unpacked hit
  clock_gate u_unpack_gate (
    .clk         (clk),
    .enable      (hit_valid_q || gates_open),
    .test_enable (test_mode),
    .gated_clk   (unpack_clk)
  );

  always_ff @(posedge unpack_clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_buffer <= 1'b0;
      unpack_last   <= 1'b0;
      unpack_layer  <= '0;
      unpack_z      <= '0;
    end else begin
      unpack_buffer <= hit_buffer;
      unpack_last   <= hit_valid_q && hit_last;
      unpack_layer  <= layer;
      unpack_z      <= z_offset;
    end
  end

endmodule
