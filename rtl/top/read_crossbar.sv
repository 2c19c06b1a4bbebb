// Eight-to-four read crossbar with its output registers
module read_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [7:0]   return_valid,
  input  logic [15:0]  return_engine,
  input  logic [255:0] return_data,
  output logic [3:0]   hit_valid,
  output logic [127:0] hit_data
);

  for (genvar e = 0; e < 4; e++) begin : g_engine
    logic [7:0]  select;
    logic [31:0] selected;
    logic        any_select;
    logic        data_clk;
    logic        valid_q;
    logic [31:0] data_q;

    // Bank select
    // Each engine has one request at the head of its queue, so at most one
    // bank returns to it in a cycle and an AND-OR select is enough.
    always_comb begin
      selected = 32'd0;
      for (int bank = 0; bank < 8; bank++) begin
        select[bank] = return_valid[bank] & (return_engine[2*bank +: 2] == 2'(e));
        selected = selected | (return_data[32*bank +: 32] & {32{select[bank]}});
      end
    end

    assign any_select = |select;

    // Output register
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (any_select),
      .test_enable (test_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= selected;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= any_select;
        one_bank_per_engine : assert ((select & (select - 8'd1)) == 8'd0);
      end
    end

    assign hit_valid[e] = valid_q;
    assign hit_data[32*e +: 32] = data_q;
  end

endmodule
