// Round-robin arbiter and granted access register of one hit bank
//
// Five requesters share the bank: its write queue (0) and the heads of the
// four engines' request queues (1 to 4). The turn starts at the requester
// after the last one granted, each grant lasts one cycle, and the granted
// access is registered at the spine centre before it drives the macro.
module bank_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        gates_open,
  input  logic        write_valid,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic [3:0]  read_valid,
  input  logic [31:0] read_addr,
  output logic        write_grant,
  output logic [3:0]  read_grant,
  output logic        bank_enable,
  output logic        bank_write,
  output logic [7:0]  bank_addr,
  output logic [31:0] bank_wdata,
  output logic [1:0]  bank_engine
);

  logic [2:0] turn;
  logic [4:0] request;
  logic [4:0] grant;
  logic [2:0] granted_index;
  logic       any_grant;
  logic [7:0] granted_addr;
  logic [1:0] granted_engine;
  logic       addr_clk;
  logic       data_clk;
  logic       turn_clk;

  assign request = {read_valid, write_valid};

  // Rotating priority from the turn
  always_comb begin
    logic found;
    found = 1'b0;
    grant = 5'd0;
    granted_index = 3'd0;
    for (int i = 0; i < 5; i++) begin
      if (!found && request[i] && (3'(i) >= turn)) begin
        found = 1'b1;
        grant[i] = 1'b1;
        granted_index = 3'(i);
      end
    end
    for (int i = 0; i < 5; i++) begin
      if (!found && request[i]) begin
        found = 1'b1;
        grant[i] = 1'b1;
        granted_index = 3'(i);
      end
    end
  end

  assign any_grant = |request;
  assign write_grant = grant[0];
  assign read_grant = grant[4:1];

  // Granted address and engine
  always_comb begin
    granted_addr = write_addr;
    granted_engine = 2'd0;
    for (int e = 0; e < 4; e++) begin
      if (grant[e+1]) begin
        granted_addr = read_addr[8*e +: 8];
        granted_engine = 2'(e);
      end
    end
  end

  // Granted access register
  clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (any_grant),
    .test_enable (test_mode),
    .gated_clk   (addr_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_grant),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge addr_clk) begin
    bank_addr <= granted_addr;
  end

  always_ff @(posedge data_clk) begin
    bank_wdata <= write_data;
  end

  // Turn and read tag
  // The tag is not 0 only after a read grant, so it can change only in a
  // grant cycle or the cycle after one.
  clock_gate u_turn_gate (
    .clk         (clk),
    .enable      (any_grant || bank_enable || gates_open),
    .test_enable (test_mode),
    .gated_clk   (turn_clk)
  );

  always_ff @(posedge turn_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 3'd0;
      bank_engine <= 2'd0;
    end else begin
      if (any_grant) begin
        turn <= (granted_index == 3'd4) ? 3'd0 : granted_index + 3'd1;
      end
      bank_engine <= granted_engine;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      bank_enable <= any_grant;
      bank_write <= write_grant;
    end
  end

endmodule
