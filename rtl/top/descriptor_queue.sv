// Descriptor queue: 64 entries in the single-port SRAM, with a capture
// register and a head register behind it, so that the head is judged from
// flip-flops. The SRAM makes one access per cycle. A read is preferred while
// the head side has room and the skid is nearly empty, otherwise the skid is
// written. An empty queue passes the skid head straight to the head register.
module descriptor_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        gates_open,
  input  logic        skid_valid,
  input  logic [47:0] skid_data,
  input  logic [2:0]  skid_count,
  output logic        skid_pop,
  output logic        head_valid,
  output logic [47:0] head_descriptor,
  output logic        head_load,
  input  logic        head_pop
);

  logic [6:0]  stored_q;
  logic [5:0]  write_address_q;
  logic [5:0]  read_address_q;
  logic [1:0]  head_count_q;
  logic        sram_full;
  logic        sram_empty;
  logic        do_read;
  logic        do_write;
  logic        do_bypass;
  logic        address_clk;

  logic        port_enable_q;
  logic        port_write_q;
  logic [5:0]  port_address_q;
  logic [47:0] port_data_q;
  logic        port_data_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        landing_q;
  logic [47:0] capture_q;
  logic        capture_valid_q;
  logic        capture_clk;
  logic        move;

  logic [47:0] head_q;
  logic        head_valid_q;
  logic        head_clk;

  // Port choice
  assign sram_full = (stored_q == 7'd64);
  assign sram_empty = (stored_q == 7'd0);
  assign do_read = !sram_empty && (head_count_q < 2'd2) && ((skid_count <= 3'd1) || sram_full);
  assign do_bypass = skid_valid && sram_empty && (head_count_q == 2'd0);
  assign do_write = skid_valid && !do_read && !do_bypass && !sram_full;
  assign skid_pop = do_write || do_bypass;

  // Fill count and addresses
  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (do_read || do_write || gates_open),
    .test_enable (test_mode),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_q <= 7'd0;
      write_address_q <= 6'd0;
      read_address_q <= 6'd0;
    end else begin
      stored_q <= stored_q + {6'd0, do_write} - {6'd0, do_read};
      write_address_q <= write_address_q + {5'd0, do_write};
      read_address_q <= read_address_q + {5'd0, do_read};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable_q <= 1'b0;
      port_write_q <= 1'b0;
      port_address_q <= 6'd0;
      landing_q <= 1'b0;
    end else begin
      port_enable_q <= do_read || do_write;
      port_write_q <= do_write;
      port_address_q <= do_write ? write_address_q : read_address_q;
      landing_q <= port_enable_q && !port_write_q;
    end
  end

  // SRAM port
  clock_gate u_port_data_gate (
    .clk         (clk),
    .enable      (do_write),
    .test_enable (test_mode),
    .gated_clk   (port_data_clk)
  );

  always_ff @(posedge port_data_clk) begin
    port_data_q <= skid_data;
  end

  sram_64x64 u_queue_sram (
    .clk    (clk),
    .enable (port_enable_q),
    .write  (port_write_q),
    .addr   (port_address_q),
    .wdata  ({16'd0, port_data_q}),
    .rdata  (sram_rdata)
  );

  // Read capture
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (landing_q),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_q <= sram_rdata[47:0];
  end

  // Head register
  assign move = capture_valid_q && !head_valid_q;
  assign head_load = move || do_bypass;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= do_bypass ? skid_data : capture_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
      head_valid_q <= 1'b0;
      head_count_q <= 2'd0;
    end else begin
      capture_valid_q <= landing_q || (capture_valid_q && !move);
      head_valid_q <= head_load || (head_valid_q && !head_pop);
      head_count_q <= head_count_q + {1'b0, do_read} + {1'b0, do_bypass} - {1'b0, head_pop};

      capture_overrun : assert (!(landing_q && capture_valid_q && !move));
      pop_without_head : assert (!(head_pop && !head_valid_q));
      head_overrun : assert (!(head_load && head_valid_q));
    end
  end

  assign head_valid = head_valid_q;
  assign head_descriptor = head_q;

endmodule
