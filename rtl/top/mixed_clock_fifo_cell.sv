// One cell of the mixed-clock FIFO, with its put and get halves
module mixed_clock_fifo_cell #(
  parameter int WIDTH = 8,
  parameter bit FIRST = 1'b0
) (
  input  logic             test_mode,

  input  logic             put_clk,
  input  logic             put_rst_n,
  input  logic             put_clear,
  input  logic             put_enable,
  input  logic             put_token_in,
  output logic             put_token,
  input  logic [WIDTH-1:0] put_data,
  output logic             put_free,

  input  logic             get_clk,
  input  logic             get_rst_n,
  input  logic             get_clear,
  input  logic             get_enable,
  input  logic             get_token_in,
  output logic             get_token,
  output logic [WIDTH-1:0] get_data,
  output logic             get_full
);

  logic             put_write;
  logic             put_phase;
  logic             get_phase;
  logic             get_phase_seen;
  logic             put_phase_synced;
  logic             put_phase_seen;
  logic             word_clk;
  logic [WIDTH-1:0] word;

  // Put half
  assign put_write = put_enable & put_token;

  always_ff @(posedge put_clk or negedge put_rst_n) begin
    if (!put_rst_n) begin
      put_token <= FIRST;
      put_phase <= 1'b0;
    end else if (put_clear) begin
      put_token <= FIRST;
      put_phase <= 1'b0;
    end else if (put_enable) begin
      put_token <= put_token_in;
      put_phase <= put_phase ^ put_token;
    end
  end

  clock_gate u_word_gate (
    .clk         (put_clk),
    .enable      (put_write),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= put_data;
  end

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_get_phase_sync (
    .clk      (put_clk),
    .rst_n    (put_rst_n),
    .data_in  (get_phase),
    .data_out (get_phase_seen)
  );

  assign put_free = put_phase == get_phase_seen;

  // Get half
  always_ff @(posedge get_clk or negedge get_rst_n) begin
    if (!get_rst_n) begin
      get_token <= FIRST;
      get_phase <= 1'b0;
    end else if (get_clear) begin
      get_token <= FIRST;
      get_phase <= 1'b0;
    end else if (get_enable) begin
      get_token <= get_token_in;
      get_phase <= get_phase ^ get_token;
    end
  end

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_put_phase_sync (
    .clk      (get_clk),
    .rst_n    (get_rst_n),
    .data_in  (put_phase),
    .data_out (put_phase_synced)
  );

  // One more register on the put phase, so that it arrives no earlier than
  // the put side's clear request, which passes a synchronizer of the same
  // depth. A put side reset then closes this side before its cleared phase
  // can make an emptied cell look full.
  always_ff @(posedge get_clk or negedge get_rst_n) begin
    if (!get_rst_n) begin
      put_phase_seen <= 1'b0;
    end else begin
      put_phase_seen <= put_phase_synced;
    end
  end

  assign get_full = put_phase_seen != get_phase;
  assign get_data = word;

endmodule
