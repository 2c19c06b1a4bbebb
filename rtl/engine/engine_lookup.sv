// Road lookup of the road engine. Each hit reads its pattern table entry at
// {layer, coarse}, and the entry is captured in a flip-flop straight from the
// macro. The next stage tests the offset z against the entry's window and
// turns the entry's road range into a mask of roads, which is registered with
// the hit's layer and buffer for the histogram. Table accesses from the cfg
// port share the macro, and only ever reach it while the engine is idle.
module engine_lookup #(
  parameter int ROADS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             gates_open,

  input  logic             hit_valid_q,
  input  logic [7:0]       table_addr,
  input  logic             unpack_valid,
  input  logic             unpack_buffer,
  input  logic             unpack_last,
  input  logic [2:0]       unpack_layer,
  input  logic [12:0]      unpack_z,

  input  logic             table_go,
  input  logic             table_hit_q,
  input  logic             table_cfg_go,
  input  logic             cfg_write_q,
  input  logic [7:0]       cfg_addr_q,
  input  logic [63:0]      cfg_wdata_q,
  output logic [63:0]      table_entry,

  output logic [ROADS-1:0] bin_mask,
  output logic [1:0]       bin_enable,
  output logic [1:0][7:0]  bin_layers,
  output logic [1:0]       bin_done
);

  logic [63:0]      table_rdata;
  logic             read_issued;
  logic             entry_clk;

  logic             window_valid;
  logic             window_buffer;
  logic             window_last;
  logic [2:0]       window_layer;
  logic [12:0]      window_z;
  logic             window_clk;

  logic             entry_valid;
  logic [6:0]       first_road;
  logic [6:0]       last_road;
  logic [11:0]      z_low;
  logic [11:0]      z_high;
  logic             in_window;
  logic [ROADS-1:0] road_mask;
  logic [7:0]       layer_select;
  logic             mask_clk;
  logic             bin_clk;

  // Pattern table
  sram_256x64 u_table (
    .clk    (clk),
    .enable (table_hit_q || table_cfg_go),
    .write  (table_cfg_go && cfg_write_q),
    .addr   (table_cfg_go ? cfg_addr_q : table_addr),
    .wdata  (cfg_wdata_q),
    .rdata  (table_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= hit_valid_q || (table_go && !cfg_write_q);
    end
  end

  // Entry capture
  // Nothing may sit between the macro and this register, because the macro's
  // clock-to-output leaves only about 1.3 ns of the slow-corner cycle.
  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (read_issued || gates_open),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_entry <= '0;
    end else begin
      table_entry <= table_rdata;
    end
  end

  // Window register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= unpack_valid;
    end
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (unpack_valid || gates_open),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_buffer <= 1'b0;
      window_last   <= 1'b0;
      window_layer  <= '0;
      window_z      <= '0;
    end else begin
      window_buffer <= unpack_buffer;
      window_last   <= unpack_last;
      window_layer  <= unpack_layer;
      window_z      <= unpack_z;
    end
  end

  // Window test
  assign entry_valid = table_entry[38];
  assign first_road  = table_entry[37:31];
  assign last_road   = table_entry[30:24];
  assign z_low       = table_entry[23:12];
  assign z_high      = table_entry[11:0];

  assign in_window = entry_valid && window_z >= {1'b0, z_low} && window_z <= {1'b0, z_high};

  // Road range
  // The window test goes into the layer bits alone, so that the mask does not wait for the z
  // comparison and its fanout to every road. A hit outside the window bins no layer bit.
  always_comb begin
    for (int r = 0; r < ROADS; r++) begin
      road_mask[r] = r[6:0] >= first_road && r[6:0] <= last_road;
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      layer_select[l] = window_layer == l[2:0];
    end
  end

  // Bin request register
  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (window_valid || gates_open),
    .test_enable (test_mode),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_mask <= '0;
    end else begin
      bin_mask <= road_mask;
    end
  end

  // The bin fields are zero in every cycle without a bin request, so besides
  // each request they also load on the cycle after one to return to zero.
  clock_gate u_bin_gate (
    .clk         (clk),
    .enable      (window_valid || (|bin_enable) || gates_open),
    .test_enable (test_mode),
    .gated_clk   (bin_clk)
  );

  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_enable <= '0;
      bin_layers <= '0;
      bin_done   <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bin_enable[b] <= window_valid && window_buffer == b[0];
        bin_layers[b] <= (window_valid && in_window && window_buffer == b[0]) ? layer_select : 8'd0;
        bin_done[b]   <= window_valid && window_last && window_buffer == b[0];
      end
    end
  end

endmodule
