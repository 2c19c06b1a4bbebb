// Register file in the core domain, served by the ring crossing.
// One command at a time is taken from the command FIFO, checked against the
// register map and carried out. A table command goes to one drained engine
// and waits for its cfg_done. The response is read back from the registers
// straight into the response FIFO, or dropped when a ring reset met it.
module register_file (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         test_mode,

  input  logic         command_valid,
  output logic         command_ready,
  input  logic [40:0]  command_word,
  output logic         response_valid,
  input  logic         response_ready,
  output logic [33:0]  response_word,
  input  logic         ring_reset_seen,

  output logic [3:0]   engine_hold,
  input  logic [3:0]   engine_drained,
  input  logic         event_sealed,
  input  logic [7:0]   event_number,
  input  logic         writer_aligned,
  input  logic         events_inc,
  input  logic         descriptors_inc,
  input  logic         records_inc,
  input  logic         clipped_records_inc,
  input  logic         record_stalled,
  input  logic [1:0]   dropped_hits_inc,
  input  logic         protocol_errors_inc,
  input  logic         marker_mismatches_inc,
  input  logic         stale_descriptors_inc,
  input  logic [1:0]   discarded_words_inc,

  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [7:0]   cfg_addr,
  output logic [63:0]  cfg_wdata,
  input  logic [3:0]   cfg_done,
  input  logic [3:0]   cfg_refused,
  input  logic [255:0] cfg_rdata
);

  // Register map
  localparam logic [7:0] ADDRESS_ID              = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL         = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS          = 8'h02;
  localparam logic [7:0] ADDRESS_TABLE_ADDRESS   = 8'h03;
  localparam logic [7:0] ADDRESS_TABLE_DATA_LOW  = 8'h04;
  localparam logic [7:0] ADDRESS_TABLE_DATA_HIGH = 8'h05;
  localparam logic [7:0] ADDRESS_TABLE_COMMAND   = 8'h06;
  localparam logic [7:0] ADDRESS_EVENTS          = 8'h10;
  localparam logic [7:0] ADDRESS_DESCRIPTORS     = 8'h11;
  localparam logic [7:0] ADDRESS_RECORDS         = 8'h12;
  localparam logic [7:0] ADDRESS_DROPPED_HITS    = 8'h13;
  localparam logic [7:0] ADDRESS_PROTOCOL_ERRORS = 8'h14;
  localparam logic [7:0] ADDRESS_MARKER_MISMATCH = 8'h15;
  localparam logic [7:0] ADDRESS_STALE           = 8'h16;
  localparam logic [7:0] ADDRESS_DISCARDED_WORDS = 8'h17;
  localparam logic [7:0] ADDRESS_CLIPPED_RECORDS = 8'h18;
  localparam logic [31:0] ID_VALUE               = 32'h524F4946;

  localparam logic [1:0] STATUS_DONE      = 2'd0;
  localparam logic [1:0] STATUS_NOT_READY = 2'd1;
  localparam logic [1:0] STATUS_BAD       = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TABLE,
    RESPOND
  } state_t;

  state_t      state;
  logic        command_take;
  logic        command_clk;
  logic        write;
  logic [7:0]  address;
  logic [31:0] data;
  logic        known;
  logic        writable;
  logic        register_write;
  logic        table_access;
  logic        table_start;
  logic        table_end;
  logic        table_read_end;
  logic [1:0]  status;
  logic        response_lost;
  logic [31:0] read_value;
  logic [1:0]  table_engine;
  logic [7:0]  table_entry;
  logic [31:0] table_data_low;
  logic [31:0] table_data_high;
  logic        table_low_clk;
  logic        table_high_clk;
  logic        gates_open;
  logic        control_clk;
  logic [63:0] table_data_next;
  logic [15:0] events_count;
  logic [15:0] descriptors_count;
  logic [15:0] records_count;
  logic [15:0] dropped_hits_count;
  logic [15:0] protocol_errors_count;
  logic [15:0] marker_mismatches_count;
  logic [15:0] stale_descriptors_count;
  logic [15:0] discarded_words_count;
  logic [15:0] clipped_records_count;
  logic [7:0]  revision;

  // Command register
  assign command_ready = state == IDLE;
  assign command_take  = command_valid && command_ready;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_take),
    .test_enable (test_mode),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write   <= command_word[40];
    address <= command_word[39:32];
    data    <= command_word[31:0];
  end

  // Address decode
  always_comb begin
    known    = 1'b1;
    writable = 1'b0;
    case (address)
      ADDRESS_ID,
      ADDRESS_STATUS,
      ADDRESS_EVENTS,
      ADDRESS_DESCRIPTORS,
      ADDRESS_RECORDS,
      ADDRESS_DROPPED_HITS,
      ADDRESS_PROTOCOL_ERRORS,
      ADDRESS_MARKER_MISMATCH,
      ADDRESS_STALE,
      ADDRESS_DISCARDED_WORDS,
      ADDRESS_CLIPPED_RECORDS: writable = 1'b0;
      ADDRESS_CONTROL,
      ADDRESS_TABLE_ADDRESS,
      ADDRESS_TABLE_DATA_LOW,
      ADDRESS_TABLE_DATA_HIGH,
      ADDRESS_TABLE_COMMAND: writable = 1'b1;
      default: known = 1'b0;
    endcase
  end

  assign register_write = state == EXECUTE && write && writable;
  assign table_access   = register_write && address == ADDRESS_TABLE_COMMAND;

  // Only a 1 or a 2 to a drained engine reaches the table
  assign table_start    = table_access && data[31:2] == 30'd0 && data[1] != data[0]
                          && engine_drained[table_engine];
  assign table_end      = state == TABLE && cfg_done[table_engine];
  assign table_read_end = table_end && !cfg_write && !cfg_refused[table_engine];

  // Command sequence
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state  <= IDLE;
      status <= STATUS_DONE;
    end else begin
      case (state)
        IDLE: begin
          if (command_take) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (!known || (write && !writable)) begin
            status <= STATUS_BAD;
            state  <= RESPOND;
          end else if (table_start) begin
            status <= STATUS_DONE;
            state  <= TABLE;
          end else if (table_access) begin
            status <= STATUS_NOT_READY;
            state  <= RESPOND;
          end else begin
            status <= STATUS_DONE;
            state  <= RESPOND;
          end
        end
        TABLE: begin
          if (table_end) begin
            status <= cfg_refused[table_engine] ? STATUS_NOT_READY : STATUS_DONE;
            state  <= RESPOND;
          end
        end
        RESPOND: begin
          if (response_lost || ring_reset_seen || response_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // A ring reset during a command drops its response
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_lost <= 1'b0;
    end else if (command_take) begin
      response_lost <= 1'b0;
    end else if (ring_reset_seen) begin
      response_lost <= 1'b1;
    end
  end

  // Engine access
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_valid <= 4'd0;
      cfg_write <= 1'b0;
    end else begin
      cfg_valid <= table_start ? 4'd1 << table_engine : 4'd0;
      if (table_start) begin
        cfg_write <= data[0];
      end
    end
  end

  assign cfg_addr  = table_entry;
  assign cfg_wdata = {table_data_high, table_data_low};

  // Reset hold
  // The control registers take their reset on a clock edge in a simulation
  // that starts with the reset already low, so their gate is held open while
  // the reset is asserted and on the first edge after it.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gates_open <= 1'b1;
    end else begin
      gates_open <= 1'b0;
    end
  end

  // Control and table address
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (register_write || gates_open),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      engine_hold  <= 4'd0;
      table_engine <= 2'd0;
      table_entry  <= 8'd0;
    end else if (register_write) begin
      if (address == ADDRESS_CONTROL) begin
        engine_hold <= data[3:0];
      end
      if (address == ADDRESS_TABLE_ADDRESS) begin
        table_engine <= data[9:8];
        table_entry  <= data[7:0];
      end
    end
  end

  // Table data, written by the ring or by a table read
  assign table_data_next = table_read_end ? cfg_rdata[64 * table_engine +: 64] : {data, data};

  clock_gate u_table_low_gate (
    .clk         (clk),
    .enable      (table_read_end | (register_write & address == ADDRESS_TABLE_DATA_LOW)),
    .test_enable (test_mode),
    .gated_clk   (table_low_clk)
  );

  clock_gate u_table_high_gate (
    .clk         (clk),
    .enable      (table_read_end | (register_write & address == ADDRESS_TABLE_DATA_HIGH)),
    .test_enable (test_mode),
    .gated_clk   (table_high_clk)
  );

  always_ff @(posedge table_low_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_data_low <= 32'd0;
    end else begin
      table_data_low <= table_data_next[31:0];
    end
  end

  always_ff @(posedge table_high_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_data_high <= 32'd0;
    end else begin
      table_data_high <= table_data_next[63:32];
    end
  end

  // Counters
  event_counter u_events (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .step      (events_inc),
    .count     (events_count)
  );

  event_counter u_descriptors (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .step      (descriptors_inc),
    .count     (descriptors_count)
  );

  event_counter u_records (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .step      (records_inc),
    .count     (records_count)
  );

  event_counter #(
    .STEP_WIDTH (2)
  ) u_dropped_hits (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .step      (dropped_hits_inc),
    .count     (dropped_hits_count)
  );

  event_counter u_protocol_errors (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .step      (protocol_errors_inc),
    .count     (protocol_errors_count)
  );

  event_counter u_marker_mismatches (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .step      (marker_mismatches_inc),
    .count     (marker_mismatches_count)
  );

  event_counter u_stale_descriptors (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .step      (stale_descriptors_inc),
    .count     (stale_descriptors_count)
  );

  event_counter #(
    .STEP_WIDTH (2)
  ) u_discarded_words (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .step      (discarded_words_inc),
    .count     (discarded_words_count)
  );

  event_counter u_clipped_records (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .step      (clipped_records_inc),
    .count     (clipped_records_count)
  );

  // Metal revision, 0x02 in release 1.8's base layers (revision_bit)
  for (genvar i = 0; i < 8; i++) begin : gen_revision
    revision_bit #(
      .VALUE (i == 1)
    ) u_bit (
      .value (revision[i])
    );
  end

  // Read back
  always_comb begin
    read_value = 32'd0;
    case (address)
      ADDRESS_ID:              read_value = ID_VALUE;
      ADDRESS_CONTROL:         read_value[3:0] = engine_hold;
      ADDRESS_STATUS: begin
        read_value[3:0]  = engine_drained;
        read_value[4]    = event_sealed;
        read_value[5]    = writer_aligned;
        read_value[6]    = record_stalled;
        read_value[15:8] = event_sealed ? event_number : 8'd0;
        read_value[31:24] = revision;
      end
      ADDRESS_TABLE_ADDRESS:   read_value[9:0] = {table_engine, table_entry};
      ADDRESS_TABLE_DATA_LOW:  read_value = table_data_low;
      ADDRESS_TABLE_DATA_HIGH: read_value = table_data_high;
      ADDRESS_EVENTS:          read_value[15:0] = events_count;
      ADDRESS_DESCRIPTORS:     read_value[15:0] = descriptors_count;
      ADDRESS_RECORDS:         read_value[15:0] = records_count;
      ADDRESS_DROPPED_HITS:    read_value[15:0] = dropped_hits_count;
      ADDRESS_PROTOCOL_ERRORS: read_value[15:0] = protocol_errors_count;
      ADDRESS_MARKER_MISMATCH: read_value[15:0] = marker_mismatches_count;
      ADDRESS_STALE:           read_value[15:0] = stale_descriptors_count;
      ADDRESS_DISCARDED_WORDS: read_value[15:0] = discarded_words_count;
      ADDRESS_CLIPPED_RECORDS: read_value[15:0] = clipped_records_count;
      default:                 read_value = 32'd0;
    endcase
  end

  // Response, data 0 unless done
  assign response_valid = state == RESPOND && !response_lost;
  assign response_word  = {status, status == STATUS_DONE ? read_value : 32'd0};

endmodule
