// Bank fabric: request queues, bank arbiters, hit banks and read crossbar
//
// Each engine's reads wait in an eight-entry queue at the spine centre, and
// only the queue head arbitrates, in the arbiter of the bank it names. A
// granted access is registered at the centre, sampled by the macro, captured
// beside it and returned through the crossbar register, so every bank has the
// same latency and an engine sees its hits six cycles after its request
// without contention, in request order.
module bank_fabric (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [7:0]   wq_valid,
  input  logic [63:0]  wq_addr,
  input  logic [255:0] wq_data,
  output logic [7:0]   wq_grant,
  input  logic [3:0]   req_valid,
  input  logic [11:0]  req_bank,
  input  logic [31:0]  req_addr,
  output logic [3:0]   req_credit,
  output logic [3:0]   hit_valid,
  output logic [127:0] hit_data
);

  logic         gates_open;

  logic [3:0]   head_valid;
  logic [11:0]  head_bank;
  logic [31:0]  head_addr;
  logic [3:0]   head_pop;
  logic [3:0]   read_grant [8];

  logic [7:0]   return_valid;
  logic [15:0]  return_engine;
  logic [255:0] return_data;

  // Reset hold
  // The gated control registers take their reset on a clock edge in a
  // simulation that starts with the reset already low, so their gates are
  // held open while the reset is asserted and on the first edge after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gates_open <= 1'b1;
    end else begin
      gates_open <= 1'b0;
    end
  end

  // Request queues
  for (genvar e = 0; e < 4; e++) begin : g_engine
    request_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .gates_open (gates_open),
      .push       (req_valid[e]),
      .push_bank  (req_bank[3*e +: 3]),
      .push_addr  (req_addr[8*e +: 8]),
      .head_valid (head_valid[e]),
      .head_bank  (head_bank[3*e +: 3]),
      .head_addr  (head_addr[8*e +: 8]),
      .pop        (head_pop[e])
    );
  end

  // Banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [3:0]  read_valid;
    logic        bank_enable;
    logic        bank_write;
    logic [7:0]  bank_addr;
    logic [31:0] bank_wdata;
    logic [1:0]  bank_engine;

    for (genvar e = 0; e < 4; e++) begin : g_request
      assign read_valid[e] = head_valid[e] & (head_bank[3*e +: 3] == 3'(bank));
    end

    bank_arbiter u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .gates_open  (gates_open),
      .write_valid (wq_valid[bank]),
      .write_addr  (wq_addr[8*bank +: 8]),
      .write_data  (wq_data[32*bank +: 32]),
      .read_valid  (read_valid),
      .read_addr   (head_addr),
      .write_grant (wq_grant[bank]),
      .read_grant  (read_grant[bank]),
      .bank_enable (bank_enable),
      .bank_write  (bank_write),
      .bank_addr   (bank_addr),
      .bank_wdata  (bank_wdata),
      .bank_engine (bank_engine)
    );

    hit_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .gates_open    (gates_open),
      .bank_enable   (bank_enable),
      .bank_write    (bank_write),
      .bank_addr     (bank_addr),
      .bank_wdata    (bank_wdata),
      .bank_engine   (bank_engine),
      .return_valid  (return_valid[bank]),
      .return_engine (return_engine[2*bank +: 2]),
      .return_data   (return_data[32*bank +: 32])
    );
  end

  // Queue pops and credits
  always_comb begin
    head_pop = 4'd0;
    for (int bank = 0; bank < 8; bank++) begin
      head_pop = head_pop | read_grant[bank];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_credit <= 4'd0;
    end else begin
      req_credit <= head_pop;
    end
  end

  // Crossbar
  read_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .return_valid  (return_valid),
    .return_engine (return_engine),
    .return_data   (return_data),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data)
  );

endmodule
