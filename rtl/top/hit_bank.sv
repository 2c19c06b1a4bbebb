// One hit bank: the macro, its read data register and the return tag
module hit_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        gates_open,
  input  logic        bank_enable,
  input  logic        bank_write,
  input  logic [7:0]  bank_addr,
  input  logic [31:0] bank_wdata,
  input  logic [1:0]  bank_engine,
  output logic        return_valid,
  output logic [1:0]  return_engine,
  output logic [31:0] return_data
);

  logic [31:0] macro_rdata;
  logic        read_sampled;
  logic [1:0]  engine_sampled;
  logic        data_clk;
  logic        tag_clk;

  sram_256x32 u_sram (
    .clk    (clk),
    .enable (bank_enable),
    .write  (bank_write),
    .addr   (bank_addr),
    .wdata  (bank_wdata),
    .rdata  (macro_rdata)
  );

  // Read tag beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_sampled <= bank_enable & !bank_write;
      return_valid <= read_sampled;
    end
  end

  // The engine tags are not 0 only behind a read, so they change only while
  // an access is on its way through.
  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (bank_enable || read_sampled || return_valid || gates_open),
    .test_enable (test_mode),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_sampled <= 2'd0;
      return_engine <= 2'd0;
    end else begin
      engine_sampled <= bank_engine;
      return_engine <= engine_sampled;
    end
  end

  // Read data register
  // Nothing but this register may load the macro output, because its
  // clock-to-output leaves about 2 ns of the cycle.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_sampled),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    return_data <= macro_rdata;
  end

endmodule
