// Pattern table access from the cfg port, carried out only on an idle engine
module engine_table_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        gates_open,

  input  logic        cfg_valid_q,
  input  logic        cfg_write_q,
  input  logic        engine_idle,
  input  logic        hit_valid_q,
  input  logic [63:0] table_entry,
  output logic        table_go,

  output logic        cfg_done,
  output logic        cfg_refused,
  output logic [63:0] cfg_rdata
);

  logic access_valid;
  logic access_refused;
  logic access_read;
  logic entry_valid;
  logic entry_refused;
  logic entry_read;
  logic rdata_clk;

  // An idle engine has no request out, so no hit can compete for the table
  assign table_go = cfg_valid_q && engine_idle;

  // Macro access, then entry capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid   <= 1'b0;
      access_refused <= 1'b0;
      access_read    <= 1'b0;
      entry_valid    <= 1'b0;
      entry_refused  <= 1'b0;
      entry_read     <= 1'b0;
    end else begin
      access_valid   <= cfg_valid_q;
      access_refused <= !engine_idle;
      access_read    <= !cfg_write_q;
      entry_valid    <= access_valid;
      entry_refused  <= access_refused;
      entry_read     <= access_read;
    end
  end

  // Response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_done    <= 1'b0;
      cfg_refused <= 1'b0;
    end else begin
      cfg_done    <= entry_valid;
      cfg_refused <= entry_valid && entry_refused;
    end
  end

  // Read data
  // The read data is zero outside a read response, so besides each response it
  // also loads on the cycle after one (cfg_done) to return to zero.
  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (entry_valid || cfg_done || gates_open),
    .test_enable (test_mode),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= (entry_valid && entry_read && !entry_refused) ? table_entry : 64'd0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(table_go && hit_valid_q));

endmodule
