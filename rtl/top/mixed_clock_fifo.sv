// Token-ring mixed-clock FIFO between two asynchronous clocks.
// A put token and a get token circle the cells. A cell is full while its put
// and get phase bits differ, and each side sees the other's phase through a
// three-stage synchronizer. The full and empty detectors look only at the
// cell under the side's own token.
module mixed_clock_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             test_mode,

  input  logic             put_clk,
  input  logic             put_rst_n,
  input  logic             put_clear,
  input  logic             put_open,
  input  logic             put_valid,
  output logic             put_ready,
  input  logic [WIDTH-1:0] put_data,

  input  logic             get_clk,
  input  logic             get_rst_n,
  input  logic             get_clear,
  input  logic             get_open,
  output logic             get_valid,
  input  logic             get_ready,
  output logic [WIDTH-1:0] get_data
);

  logic [DEPTH-1:0] put_token;
  logic [DEPTH-1:0] put_free;
  logic [DEPTH-1:0] get_token;
  logic [DEPTH-1:0] get_full;
  logic             put_enable;
  logic             get_enable;
  logic [WIDTH-1:0] cell_data [DEPTH];

  // Full and empty detectors
  assign put_ready  = put_open & |(put_token & put_free);
  assign put_enable = put_valid & put_ready;
  assign get_valid  = get_open & |(get_token & get_full);
  assign get_enable = get_valid & get_ready;

  // Cells, tokens passing from cell i-1 to cell i
  for (genvar i = 0; i < DEPTH; i++) begin : g_cell
    mixed_clock_fifo_cell #(
      .WIDTH (WIDTH),
      .FIRST (i == 0)
    ) u_cell (
      .test_mode    (test_mode),
      .put_clk      (put_clk),
      .put_rst_n    (put_rst_n),
      .put_clear    (put_clear),
      .put_enable   (put_enable),
      .put_token_in (put_token[(i + DEPTH - 1) % DEPTH]),
      .put_token    (put_token[i]),
      .put_data     (put_data),
      .put_free     (put_free[i]),
      .get_clk      (get_clk),
      .get_rst_n    (get_rst_n),
      .get_clear    (get_clear),
      .get_enable   (get_enable),
      .get_token_in (get_token[(i + DEPTH - 1) % DEPTH]),
      .get_token    (get_token[i]),
      .get_data     (cell_data[i]),
      .get_full     (get_full[i])
    );
  end

  // Head word, selected by the get token
  always_comb begin
    get_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      get_data = get_data | (cell_data[i] & {WIDTH{get_token[i]}});
    end
  end

endmodule
