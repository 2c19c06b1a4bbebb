// Pattern tables and their macro pins through core and ring resets
`timescale 1ns / 1ps

module table_reset_tb;
  import roif_tb_pkg::*;

`include "roif_tb_harness.svh"

  // Table macro pins
  logic        table_men  [4];
  logic        table_wen  [4];
  logic        table_ren  [4];
  logic [7:0]  table_addr [4];
  logic [63:0] table_din  [4];

  assign table_men[0]  = dut.u_engine0.u_lookup.u_table.u_macro.A_MEN;
  assign table_wen[0]  = dut.u_engine0.u_lookup.u_table.u_macro.A_WEN;
  assign table_ren[0]  = dut.u_engine0.u_lookup.u_table.u_macro.A_REN;
  assign table_addr[0] = dut.u_engine0.u_lookup.u_table.u_macro.A_ADDR;
  assign table_din[0]  = dut.u_engine0.u_lookup.u_table.u_macro.A_DIN;

  assign table_men[1]  = dut.u_engine1.u_lookup.u_table.u_macro.A_MEN;
  assign table_wen[1]  = dut.u_engine1.u_lookup.u_table.u_macro.A_WEN;
  assign table_ren[1]  = dut.u_engine1.u_lookup.u_table.u_macro.A_REN;
  assign table_addr[1] = dut.u_engine1.u_lookup.u_table.u_macro.A_ADDR;
  assign table_din[1]  = dut.u_engine1.u_lookup.u_table.u_macro.A_DIN;

  assign table_men[2]  = dut.u_engine2.u_lookup.u_table.u_macro.A_MEN;
  assign table_wen[2]  = dut.u_engine2.u_lookup.u_table.u_macro.A_WEN;
  assign table_ren[2]  = dut.u_engine2.u_lookup.u_table.u_macro.A_REN;
  assign table_addr[2] = dut.u_engine2.u_lookup.u_table.u_macro.A_ADDR;
  assign table_din[2]  = dut.u_engine2.u_lookup.u_table.u_macro.A_DIN;

  assign table_men[3]  = dut.u_engine3.u_lookup.u_table.u_macro.A_MEN;
  assign table_wen[3]  = dut.u_engine3.u_lookup.u_table.u_macro.A_WEN;
  assign table_ren[3]  = dut.u_engine3.u_lookup.u_table.u_macro.A_REN;
  assign table_addr[3] = dut.u_engine3.u_lookup.u_table.u_macro.A_ADDR;
  assign table_din[3]  = dut.u_engine3.u_lookup.u_table.u_macro.A_DIN;

  // A table access only on an idle engine
  // The register file sends a table command only to a drained engine
  assert property (@(posedge clk) disable iff (!dut.u_engine0.rst_n) dut.u_engine0.table_cfg_q |-> dut.u_engine0.engine_idle);
  assert property (@(posedge clk) disable iff (!dut.u_engine1.rst_n) dut.u_engine1.table_cfg_q |-> dut.u_engine1.engine_idle);
  assert property (@(posedge clk) disable iff (!dut.u_engine2.rst_n) dut.u_engine2.table_cfg_q |-> dut.u_engine2.engine_idle);
  assert property (@(posedge clk) disable iff (!dut.u_engine3.rst_n) dut.u_engine3.table_cfg_q |-> dut.u_engine3.engine_idle);

  // The table's copies equal the valids they copy on every edge out of reset, which the
  // survivor proof of the lookup takes as given
  for (genvar engine = 0; engine < 4; engine++) begin : g_copies
    logic hit_valid;
    logic hit_copy;
    logic cfg_valid;
    logic cfg_copy;
    logic engine_rst_n;
    case (engine)
      0: begin
        assign {hit_valid, hit_copy, cfg_valid, cfg_copy, engine_rst_n} = {dut.u_engine0.hit_valid_q,
            dut.u_engine0.table_hit_q, dut.u_engine0.cfg_valid_q, dut.u_engine0.table_cfg_q, dut.u_engine0.rst_n};
      end
      1: begin
        assign {hit_valid, hit_copy, cfg_valid, cfg_copy, engine_rst_n} = {dut.u_engine1.hit_valid_q,
            dut.u_engine1.table_hit_q, dut.u_engine1.cfg_valid_q, dut.u_engine1.table_cfg_q, dut.u_engine1.rst_n};
      end
      2: begin
        assign {hit_valid, hit_copy, cfg_valid, cfg_copy, engine_rst_n} = {dut.u_engine2.hit_valid_q,
            dut.u_engine2.table_hit_q, dut.u_engine2.cfg_valid_q, dut.u_engine2.table_cfg_q, dut.u_engine2.rst_n};
      end
      default: begin
        assign {hit_valid, hit_copy, cfg_valid, cfg_copy, engine_rst_n} = {dut.u_engine3.hit_valid_q,
            dut.u_engine3.table_hit_q, dut.u_engine3.cfg_valid_q, dut.u_engine3.table_cfg_q, dut.u_engine3.rst_n};
      end
    endcase
    assert property (@(posedge clk) disable iff (!engine_rst_n) hit_copy == hit_valid && cfg_copy == cfg_valid);
  end

  // Contents of the macro models, read without a clock
  function automatic logic [63:0] macro_word(int engine, int address);
    case (engine)
      0: return dut.u_engine0.u_lookup.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1: return dut.u_engine1.u_lookup.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2: return dut.u_engine2.u_lookup.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return dut.u_engine3.u_lookup.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  // Pin watch
  bit      watch_pins;
  realtime last_rise;
  int      pin_faults;

  always @(posedge clk) begin
    last_rise = $realtime;
  end

  // A change is judged 1 ps after it happened, when every process of its time
  // step has run, so the order in which the simulator runs them cannot hide
  // an edge or invent one
  task automatic pin_moved(int engine, string pin, logic [63:0] value);
    realtime moved;
    if (!watch_pins) begin
      return;
    end
    moved = $realtime;
    fork
      begin
        #0.001;
        if (moved != last_rise) begin
          pin_faults++;
          $error("engine %0d %s moved to %0h at %0.3f ns, between clk edges (last rising edge %0.3f ns, %0.3f ns before)",
                 engine, pin, value, moved, last_rise, moved - last_rise);
        end
      end
    join_none
  endtask

  for (genvar engine = 0; engine < 4; engine++) begin : gen_pin_watch
    always @(table_men[engine]) pin_moved(engine, "A_MEN", 64'(table_men[engine]));
    always @(table_wen[engine]) pin_moved(engine, "A_WEN", 64'(table_wen[engine]));
    always @(table_ren[engine]) pin_moved(engine, "A_REN", 64'(table_ren[engine]));
    always @(table_addr[engine]) pin_moved(engine, "A_ADDR", 64'(table_addr[engine]));
    always @(table_din[engine]) pin_moved(engine, "A_DIN", table_din[engine]);
  end

  // Table contents
  // The road fields depend on the address alone, so one bench model serves
  // every engine, and the reserved bits make all 1024 entries differ. Version
  // 1 is written by the table writes that a reset meets.
  function automatic logic [63:0] table_value(int engine, int address, int version);
    int first;
    int last;
    int z_low;
    int z_high;
    first = (address * 7) % 40;
    last = first + address % 8;
    case (address % 4)
      0: begin
        z_low = 0;
        z_high = 4095;
      end
      1: begin
        z_low = 1000;
        z_high = 3000;
      end
      2: begin
        z_low = 0;
        z_high = 2047;
      end
      default: begin
        z_low = 2048;
        z_high = 4095;
      end
    endcase
    return table_entry(address % 16 != 7, first, last, z_low, z_high,
                       {2'(engine), 8'(address), 1'(version), 14'(address * 37 + engine * 4099)});
  endfunction

  // What each entry must hold. An entry whose write was met by a reset may
  // hold either value until it has been read once.
  logic [63:0] table_want  [4][256];
  logic [63:0] table_other [4][256];
  bit          table_open  [4][256];

  task automatic load_tables();
    hold_all();
    for (int address = 0; address < 256; address++) begin
      for (int engine = 0; engine < 4; engine++) begin
        table_write(4'(1 << engine), 8'(address), table_value(engine, address, 0));
        table_want[engine][address] = table_value(engine, address, 0);
        table_open[engine][address] = 0;
      end
      traffic.model.set_table(8'(address), table_value(0, address, 0));
    end
    expect_write(REG_CONTROL, 32'h0, RESPONSE_DONE, 32'h0, "CONTROL release");
  endtask

  function automatic bit check_entry(int engine, int address, logic [63:0] value, string path,
                                     string when);
    if (value === table_want[engine][address]) begin
      if (table_open[engine][address]) begin
        $display("%s: engine %0d entry %02h kept its old value %016h", when, engine, address,
                 value);
        table_open[engine][address] = 0;
      end
      return 1;
    end
    if (table_open[engine][address] && value === table_other[engine][address]) begin
      $display("%s: engine %0d entry %02h took the new value %016h", when, engine, address,
               value);
      table_want[engine][address] = value;
      table_open[engine][address] = 0;
      return 1;
    end
    fail($sformatf("%s: engine %0d entry %02h reads %016h by %s, wanted %016h%s", when, engine,
                   address, value, path, table_want[engine][address],
                   table_open[engine][address] ?
                   $sformatf(" or %016h", table_other[engine][address]) : ""));
    return 0;
  endfunction

  // Every entry straight from the macro models
  task automatic peek_tables(string when, output int wrong);
    wrong = 0;
    for (int engine = 0; engine < 4; engine++) begin
      for (int address = 0; address < 256; address++) begin
        if (!check_entry(engine, address, macro_word(engine, address), "macro peek", when)) begin
          wrong++;
        end
      end
    end
  endtask

  // Every entry through the ring, with every engine held and drained
  task automatic ring_read_tables(string when, output int wrong);
    logic [7:0] status_low;
    logic [7:0] status_high;
    logic [31:0] low;
    logic [31:0] high;
    wrong = 0;
    hold_all();
    for (int engine = 0; engine < 4; engine++) begin
      for (int address = 0; address < 256; address++) begin
        expect_write(REG_TABLE_ADDRESS, {22'd0, 2'(engine), 8'(address)}, RESPONSE_DONE,
                     {22'd0, 2'(engine), 8'(address)}, "TABLE_ADDRESS write");
        expect_write(REG_TABLE_COMMAND, 32'd2, RESPONSE_DONE, 32'd0,
                     $sformatf("%s: table read of entry %02h in engine %0d", when, address,
                               engine));
        ring_read(REG_TABLE_DATA_LOW, status_low, low);
        ring_read(REG_TABLE_DATA_HIGH, status_high, high);
        data_low_written = low;
        data_high_written = high;
        if (status_low !== RESPONSE_DONE || status_high !== RESPONSE_DONE) begin
          fail($sformatf("%s: data reads of engine %0d entry %02h answered %02h and %02h", when,
                         engine, address, status_low, status_high));
          wrong++;
        end else if (!check_entry(engine, address, {high, low}, "ring", when)) begin
          wrong++;
        end
      end
    end
    expect_write(REG_CONTROL, 32'h0, RESPONSE_DONE, 32'h0, "CONTROL release");
  endtask

  // Traffic
  // Every bank gets the same number of hits on any layer and coarse, so
  // lookups reach the whole table. Descriptor i reads bank i mod 8 in full.
  bit  aligned;
  int  event_number;
  int  roi_number;

  task automatic start_traffic(int hits_per_bank, int rois);
    logic [31:0] hits_a [$];
    logic [31:0] hits_b [$];
    event_number = (event_number + 2) % 256;
    if (!aligned) begin
      traffic.push_alignment((event_number + 255) % 256, 0, 0);
      aligned = 1;
    end
    for (int i = 0; i < 4 * hits_per_bank; i++) begin
      hits_a.push_back(wide_hit(i % 8));
      hits_b.push_back(wide_hit((i + 3) % 8));
    end
    traffic.push_hits(0, hits_a, 0, 1);
    traffic.push_hits(1, hits_b, 0, 1);
    traffic.push_marker(0, event_number, 0);
    traffic.push_marker(1, event_number, 0);
    for (int i = 0; i < rois; i++) begin
      traffic.push_descriptor(traffic.random_roi(event_number, roi_number % 256, i == rois - 1,
                                                 i % 8, 0, hits_per_bank), 0);
      roi_number++;
    end
    model_update();
  endtask

  function automatic logic [31:0] wide_hit(int bank);
    int layer;
    int coarse;
    int z;
    layer = traffic.random.below(8);
    coarse = traffic.random.below(32);
    z = traffic.random_z();
    return hit_word(bank, layer, coarse, z, traffic.random.below(256));
  endfunction

  // Waits for a rising edge after which at least the given number of engines
  // read their tables, and returns the engines reading
  task automatic wait_reading(int engines_wanted, output logic [3:0] reading,
                              input string what);
    reading = '0;
    for (int i = 0; i < 20000 && $countones(reading) < engines_wanted; i++) begin
      @(posedge clk);
      #0.01;
      for (int engine = 0; engine < 4; engine++) begin
        reading[engine] = table_men[engine] === 1'b1 && table_wen[engine] === 1'b0;
      end
    end
    if ($countones(reading) < engines_wanted) begin
      fail($sformatf("%s: %0d engines never read their tables on one edge within 20000 cycles",
                     what, engines_wanted));
    end
  endtask

  // Resets
  // rst_n falls at the given time after the last rising edge. The bench's own
  // state is reset once the input driver has run 1 ns after that edge,
  // because the driver must first count the transfers of the edge.
  realtime reset_fall;
  longint  core_release_ring;

  always @(posedge rst_n) begin
    core_release_ring = ring_cycle;
  end

  task automatic core_reset_at(real after_edge_ns);
    realtime rise;
    rise = last_rise;
    if (rise + after_edge_ns > $realtime) begin
      #(rise + after_edge_ns - $realtime);
    end
    rst_n = 1'b0;
    reset_fall = $realtime;
    if (rise + 1.5 > $realtime) begin
      #(rise + 1.5 - $realtime);
    end
    core_reset_window = 1;
    first_transfer_watch = 0;
    expected.delete();
    beat_phase = 0;
    record_held = 0;
    records_since_reset = 0;
    clipped_since_reset = 0;
    roi_accepted_base = traffic.source_roi.accepted;
    traffic.restart_model();
    control_written = '0;
    data_low_written = '0;
    data_high_written = '0;
    aligned = 0;

    repeat (6) begin
      @(posedge ring_clk);
    end
    end_core_reset();
    first_transfer_watch = 0;
    core_wait(6);

    // Commands are answered not ready until the crossing has reopened
    while (ring_cycle < core_release_ring + 12) begin
      @(posedge ring_clk);
    end
  endtask

  // Results of each reset
  typedef struct {
    string   name;
    realtime fall;
    real     after_edge;
    int      pin_faults;
    int      peek_wrong;
    int      ring_wrong;
  } reset_result_t;

  reset_result_t results [$];
  int            faults_before;

  // Every entry through the ring first, which settles the entries met by a
  // write, then the macro models
  task automatic note_reset(string name, real after_edge);
    reset_result_t result;
    result.name = name;
    result.fall = reset_fall;
    result.after_edge = after_edge;
    core_wait(4);
    result.pin_faults = pin_faults - faults_before;
    ring_read_tables(name, result.ring_wrong);
    peek_tables(name, result.peek_wrong);
    results.push_back(result);
    faults_before = pin_faults;
  endtask

  function automatic string engine_list(logic [3:0] engines);
    string text;
    text = "";
    for (int engine = 0; engine < 4; engine++) begin
      if (engines[engine]) begin
        text = {text, (text == "") ? "" : " ", $sformatf("%0d", engine)};
      end
    end
    return (text == "") ? "none" : text;
  endfunction

  // rst_n while hits are looked up
  // With +corrupt_table the third reset flips a reserved bit of one entry
  // behind the design's back. Road finding does not use the bit, so only the
  // table read-backs can catch it, and the run must fail.
  bit corrupt_table;

  task automatic core_reset_while_reading(real after_edge_ns);
    logic [3:0] reading;
    string name;
    start_traffic(64, 32);
    wait_reading(4, reading, "read reset");
    core_reset_at(after_edge_ns);
    if (corrupt_table && results.size() == 2) begin
      dut.u_engine2.u_lookup.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h33][40] =
          ~dut.u_engine2.u_lookup.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h33][40];
      $display("corrupt_table: bit 40 of engine 2 entry 33 flipped in the macro model");
    end
    name = $sformatf("rst_n %0.2f ns after an edge, engines %s reading", after_edge_ns,
                     engine_list(reading));
    $display("[%0.3f ns] %s", reset_fall, name);
    note_reset(name, after_edge_ns);
  endtask

  // rst_n in the cycle that carries out a table write. The engine is held
  // while the others read hits. The command frame is sent by hand, because
  // the reset may leave it without a response.
  task automatic core_reset_in_write(int engine, int address, real after_edge_ns);
    logic [63:0] entry;
    logic [7:0] status;
    logic [3:0] reading;
    bit writing;
    string name;
    entry = table_value(engine, address, 1);
    start_traffic(64, 96);
    wait_reading(3, reading, "write reset");
    only_engines(4'hF & ~4'(1 << engine));
    wait_drained(4'(1 << engine));
    expect_write(REG_TABLE_DATA_LOW, entry[31:0], RESPONSE_DONE, entry[31:0],
                 "TABLE_DATA_LOW write");
    expect_write(REG_TABLE_DATA_HIGH, entry[63:32], RESPONSE_DONE, entry[63:32],
                 "TABLE_DATA_HIGH write");
    expect_write(REG_TABLE_ADDRESS, {22'd0, 2'(engine), 8'(address)}, RESPONSE_DONE,
                 {22'd0, 2'(engine), 8'(address)}, "TABLE_ADDRESS write");
    table_other[engine][address] = entry;
    table_open[engine][address] = 1;

    writing = 0;
    fork
      begin
        ring_commands++;
        response_done = 0;
        response_expected = 1;
        ring_send('{COMMAND_WRITE, REG_TABLE_COMMAND, 8'h00, 8'h00, 8'h00, 8'h01});
        for (int i = 0; i < 40 && !response_done; i++) begin
          @(ring_sample);
          #0.1;
        end
        status = response_done ? response_bytes[0] : 8'hFF;
        response_expected = 0;
      end
      begin
        for (int i = 0; i < 4000 && !writing; i++) begin
          @(posedge clk);
          #0.01;
          writing = table_men[engine] === 1'b1 && table_wen[engine] === 1'b1;
          for (int other = 0; other < 4; other++) begin
            reading[other] = table_men[other] === 1'b1 && table_wen[other] === 1'b0;
          end
        end
        if (writing) begin
          core_reset_at(after_edge_ns);
        end
      end
    join

    if (!writing) begin
      fail($sformatf("write reset: engine %0d never wrote entry %02h (response status %02h)",
                     engine, address, status));
      table_open[engine][address] = 0;
      return;
    end
    name = $sformatf("rst_n %0.2f ns after an edge, engine %0d writing entry %02h, engines %s reading",
                     after_edge_ns, engine, address, engine_list(reading));
    $display("[%0.3f ns] %s, response status %02h", reset_fall, name, status);
    if (status == RESPONSE_DONE) begin
      table_want[engine][address] = entry;
      table_open[engine][address] = 0;
    end else if (status == 8'hFF) begin
      fail("write reset: TABLE_COMMAND got no response");
    end else if (status != RESPONSE_NOT_READY) begin
      fail($sformatf("write reset: TABLE_COMMAND answered status %02h", status));
    end
    note_reset(name, after_edge_ns);
  endtask

  // A table write to an engine that is reading must be refused and change nothing
  task automatic table_write_while_busy(int engine, int address);
    logic [63:0] entry;
    logic [3:0] reading;
    entry = ~table_value(engine, address, 0);
    start_traffic(64, 96);
    wait_reading(4, reading, "busy write");
    expect_write(REG_TABLE_DATA_LOW, entry[31:0], RESPONSE_DONE, entry[31:0], "TABLE_DATA_LOW busy");
    expect_write(REG_TABLE_DATA_HIGH, entry[63:32], RESPONSE_DONE, entry[63:32], "TABLE_DATA_HIGH busy");
    expect_write(REG_TABLE_ADDRESS, {22'd0, 2'(engine), 8'(address)}, RESPONSE_DONE,
                 {22'd0, 2'(engine), 8'(address)}, "TABLE_ADDRESS busy");
    expect_write(REG_TABLE_COMMAND, 32'd1, RESPONSE_NOT_READY, 32'd0, "TABLE_COMMAND to a busy engine");
    wait_records(40000);
    expect_quiet(200);
  endtask

  // ring_rst_n while hits are looked up. The core goes on, so every record
  // must still come out.
  task automatic ring_reset_while_reading(real after_edge_ns);
    logic [3:0] reading;
    string name;
    start_traffic(64, 32);
    wait_reading(4, reading, "ring reset");
    #(last_rise + after_edge_ns - $realtime);
    start_ring_reset();
    reset_fall = $realtime;
    ring_wait(6);
    end_ring_reset();
    ring_wait(20);
    name = $sformatf("ring_rst_n %0.2f ns after an edge, engines %s reading", after_edge_ns,
                     engine_list(reading));
    $display("[%0.3f ns] %s", reset_fall, name);
    wait_records(40000);
    note_reset(name, after_edge_ns);
  endtask

  // Run
  initial begin
    real offsets [6];
    int wrong;
    watch_pins = 0;
    pin_faults = 0;
    faults_before = 0;
    aligned = 0;
    event_number = 8'h10;
    roi_number = 0;
    start_bench("table_reset_tb", "table_reset");
    watchdog_cycles = 8000000;
    corrupt_table = $test$plusargs("corrupt_table");

    watch_pins = 1;
    load_tables();
    peek_tables("after loading", wrong);

    // Offsets from the rising edge: just after it, before and on the falling
    // edge, after it, and 0.4 ns before the next rising edge
    offsets = '{0.3, 1.2, 2.6, period_ns / 2.0, 5.0, period_ns - 0.4};
    foreach (offsets[i]) begin
      core_reset_while_reading(offsets[i]);
    end
    core_reset_in_write(1, 8'h5A, 0.5);
    core_reset_in_write(3, 8'hC3, period_ns - 0.4);
    ring_reset_while_reading(2.0);
    table_write_while_busy(2, 8'h77);

    // Traffic to the end
    start_traffic(32, 24);
    wait_records(40000);
    expect_quiet(200);
    check_counters();
    peek_tables("at the end", wrong);
    watch_pins = 0;
    finish_table_reset();
  end

  task automatic finish_table_reset();
    int open;
    open = 0;
    for (int engine = 0; engine < 4; engine++) begin
      for (int address = 0; address < 256; address++) begin
        open += table_open[engine][address];
      end
    end
    if (open != 0) begin
      fail($sformatf("%0d entries met by a reset were never read back", open));
    end
    $display("");
    $display("reset  fall (ns)     after edge (ns)  pin moves  wrong (ring)  wrong (peek)  case");
    foreach (results[i]) begin
      $display("%5d  %12.3f  %15.2f  %9d  %12d  %12d  %s", i + 1, results[i].fall,
               results[i].after_edge, results[i].pin_faults, results[i].ring_wrong,
               results[i].peek_wrong, results[i].name);
    end
    $display("[%0.3f ns] table_reset: %0d resets, %0d pin moves between clk edges, %0d ring commands, %0d records checked, %0d core cycles, %0d errors",
             $realtime, results.size(), pin_faults, ring_commands, records_total, core_cycle,
             bench_log::errors);
    if (bench_log::errors == 0 && pin_faults == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("table_reset: %0d bench errors, %0d pin moves between clk edges", bench_log::errors,
             pin_faults);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
