// Road engine partition. It fetches the hits of each assigned RoI from the
// banks, looks every hit up in its own pattern table and bins it into one of
// two road histograms, then scores the histogram four roads per cycle and
// sends the RoI's record with its four best roads to the merger. While one
// histogram is scored and cleared the other takes the next RoI, so up to three
// RoIs are in flight.
module road_engine #(
  parameter int ROADS = 96
) (
  input  logic         clk,
  // The assertions sample rst_n on the clock to stay quiet in reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         roi_valid,
  input  logic [6:0]   roi_seq,
  input  logic [47:0]  roi_descriptor,
  input  logic [8:0]   roi_count,
  input  logic [3:0]   roi_status,
  output logic         roi_credit,
  output logic         roi_idle,

  output logic         req_valid,
  output logic [2:0]   req_bank,
  output logic [7:0]   req_addr,
  input  logic         req_credit,

  input  logic         hit_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  hit_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         res_valid,
  output logic [6:0]   res_seq,
  output logic [127:0] res_record,
  input  logic         res_credit,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic         cfg_done,
  output logic         cfg_refused,
  output logic [63:0]  cfg_rdata
);

  localparam int GROUPS = (ROADS + 3) / 4;

  logic                gates_open;
  logic                roi_valid_q;
  logic [6:0]          roi_seq_q;
  logic [47:0]         roi_descriptor_q;
  logic [8:0]          roi_count_q;
  logic [3:0]          roi_status_q;
  logic                req_credit_q;
  logic                hit_valid_q;
  logic [19:0]         hit_fields_q;
  logic                res_credit_q;
  logic                cfg_valid_q;
  logic                table_hit_q;
  logic                table_cfg_q;
  logic                table_roi_q;
  logic                table_cfg_go;
  logic                cfg_write_q;
  logic [7:0]          cfg_addr_q;
  logic [63:0]         cfg_wdata_q;
  logic                roi_clk;
  logic                hit_clk;
  logic                cfg_clk;

  logic                engine_idle;
  logic                table_idle;
  logic                pending_next;
  logic                hit_buffer;
  logic                hit_last;
  logic [9:0]          hit_offset;
  logic [1:0]          buffer_full;
  logic [1:0][47:0]    context_descriptor;
  logic [1:0][6:0]     context_seq;
  logic [1:0][3:0]     context_status;

  logic [7:0]          table_addr;
  logic                unpack_valid;
  logic                unpack_buffer;
  logic                unpack_last;
  logic [2:0]          unpack_layer;
  logic [12:0]         unpack_z;

  logic                table_go;
  logic [63:0]         table_entry;
  logic [ROADS-1:0]    bin_mask;
  logic [1:0]          bin_enable;
  logic [1:0][7:0]     bin_layers;
  logic [1:0]          bin_done;

  logic [1:0]          score_start;
  logic                score_active;
  logic                score_buffer;
  logic                score_near_end;
  logic [GROUPS-1:0]   read_group;
  logic [1:0][GROUPS-1:0] read_select;
  logic [1:0]          read_busy;
  logic [1:0][3:0][7:0] read_masks;

  logic                candidate_valid;
  logic                candidate_first;
  logic                candidate_last;
  logic                candidate_buffer;
  logic [3:0][6:0]     candidate_road;
  logic [3:0][7:0]     candidate_mask;
  logic [3:0][3:0]     candidate_score;

  logic                result_valid;
  logic                result_buffer;
  logic [3:0][6:0]     result_road;
  logic [3:0][7:0]     result_mask;
  logic [3:0][3:0]     result_score;
  logic                result_space;
  logic                results_pending;

  // Scan
  // The chains are stitched after synthesis, so the RTL leaves the scan
  // inputs open and ties the outputs low.
  assign scan_out = 4'b0000;

  // Reset hold
  // Every clock gate is held open while the reset is asserted and on the
  // first edge after it. A simulation that starts with the reset already low
  // gives the asynchronous reset no edge, and the gated registers (the
  // histograms among them) then take their reset on a clock edge instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gates_open <= 1'b1;
    end else begin
      gates_open <= 1'b0;
    end
  end

  // Port input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      roi_valid_q      <= 1'b0;
      req_credit_q     <= 1'b0;
      hit_valid_q      <= 1'b0;
      res_credit_q     <= 1'b0;
      cfg_valid_q      <= 1'b0;
    end else begin
      roi_valid_q      <= roi_valid;
      req_credit_q     <= req_credit;
      hit_valid_q      <= hit_valid;
      res_credit_q     <= res_credit;
      cfg_valid_q      <= cfg_valid;
    end
  end

  // Pattern table's copies of the valids
  // The table outlives the reset, and a clear between edges would move the macro's inputs
  // inside its setup and hold windows. So the macro's enable, write and address select come
  // from copies of the valids that take the reset on a clk edge, and its address and data from
  // payload registers with no reset. The engine's own logic keeps the cleared valids, which
  // also clear with the clock stopped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_hit_q <= 1'b0;
      table_cfg_q <= 1'b0;
      table_roi_q <= 1'b0;
    end else begin
      table_hit_q <= hit_valid;
      table_cfg_q <= cfg_valid;
      table_roi_q <= roi_valid;
    end
  end

  // The idle term that lets a cfg access reach the table is the fetch unit's copy, which takes
  // the reset on a clk edge. A reset between edges then never turns a refused access into one
  // that is carried out.
  assign table_cfg_go = table_cfg_q && table_idle;

  // Port payload registers
  // A payload is used only while its captured valid is high, so each one
  // loads only with its valid. Only the hit fields that road finding uses are captured
  // (layer, coarse and z). The end-of-event bit, bank and fine coordinate are
  // left open.
  clock_gate u_roi_gate (
    .clk         (clk),
    .enable      (roi_valid || gates_open),
    .test_enable (test_mode),
    .gated_clk   (roi_clk)
  );

  always_ff @(posedge roi_clk or negedge rst_n) begin
    if (!rst_n) begin
      roi_seq_q        <= '0;
      roi_descriptor_q <= '0;
      roi_count_q      <= '0;
      roi_status_q     <= '0;
    end else begin
      roi_seq_q        <= roi_seq;
      roi_descriptor_q <= roi_descriptor;
      roi_count_q      <= roi_count;
      roi_status_q     <= roi_status;
    end
  end

  clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (hit_valid || gates_open),
    .test_enable (test_mode),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit_fields_q <= hit_data[27:8];
  end

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_valid || gates_open),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // Fetch
  engine_fetch u_fetch (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .gates_open         (gates_open),
    .roi_valid_q        (roi_valid_q),
    .roi_descriptor_q   (roi_descriptor_q),
    .roi_seq_q          (roi_seq_q),
    .roi_count_q        (roi_count_q),
    .roi_status_q       (roi_status_q),
    .roi_credit         (roi_credit),
    .roi_idle           (roi_idle),
    .engine_idle        (engine_idle),
    .table_roi_q        (table_roi_q),
    .pending_next       (pending_next),
    .table_idle         (table_idle),
    .req_valid          (req_valid),
    .req_bank           (req_bank),
    .req_addr           (req_addr),
    .req_credit_q       (req_credit_q),
    .hit_valid_q        (hit_valid_q),
    .hit_buffer         (hit_buffer),
    .hit_last           (hit_last),
    .hit_offset         (hit_offset),
    .bin_done           (bin_done),
    .score_start        (score_start),
    .score_active       (score_active),
    .score_buffer       (score_buffer),
    .score_near_end     (score_near_end),
    .results_pending    (results_pending),
    .buffer_full        (buffer_full),
    .context_descriptor (context_descriptor),
    .context_seq        (context_seq),
    .context_status     (context_status)
  );

  // Unpack
  engine_unpacker u_unpacker (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .gates_open    (gates_open),
    .hit_valid_q   (hit_valid_q),
    .hit_fields_q  (hit_fields_q),
    .hit_buffer    (hit_buffer),
    .hit_last      (hit_last),
    .hit_offset    (hit_offset),
    .table_addr    (table_addr),
    .unpack_valid  (unpack_valid),
    .unpack_buffer (unpack_buffer),
    .unpack_last   (unpack_last),
    .unpack_layer  (unpack_layer),
    .unpack_z      (unpack_z)
  );

  // Lookup
  engine_lookup #(
    .ROADS (ROADS)
  ) u_lookup (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .gates_open    (gates_open),
    .hit_valid_q   (hit_valid_q),
    .table_addr    (table_addr),
    .unpack_valid  (unpack_valid),
    .unpack_buffer (unpack_buffer),
    .unpack_last   (unpack_last),
    .unpack_layer  (unpack_layer),
    .unpack_z      (unpack_z),
    .table_go      (table_go),
    .table_hit_q   (table_hit_q),
    .table_cfg_go  (table_cfg_go),
    .cfg_write_q   (cfg_write_q),
    .cfg_addr_q    (cfg_addr_q),
    .cfg_wdata_q   (cfg_wdata_q),
    .table_entry   (table_entry),
    .bin_mask      (bin_mask),
    .bin_enable    (bin_enable),
    .bin_layers    (bin_layers),
    .bin_done      (bin_done)
  );

  // Histogram
  engine_histogram #(
    .ROADS (ROADS)
  ) u_histogram (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .gates_open  (gates_open),
    .bin_mask    (bin_mask),
    .bin_enable  (bin_enable),
    .bin_layers  (bin_layers),
    .read_select (read_select),
    .read_busy   (read_busy),
    .read_masks  (read_masks)
  );

  // Scoring
  engine_scorer #(
    .ROADS (ROADS)
  ) u_scorer (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .gates_open       (gates_open),
    .buffer_full      (buffer_full),
    .result_space     (result_space),
    .score_start      (score_start),
    .score_active     (score_active),
    .score_buffer     (score_buffer),
    .score_near_end   (score_near_end),
    .read_group       (read_group),
    .read_select      (read_select),
    .read_busy        (read_busy),
    .read_masks       (read_masks),
    .candidate_valid  (candidate_valid),
    .candidate_first  (candidate_first),
    .candidate_last   (candidate_last),
    .candidate_buffer (candidate_buffer),
    .candidate_road   (candidate_road),
    .candidate_mask   (candidate_mask),
    .candidate_score  (candidate_score)
  );

  engine_best_four u_best_four (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .gates_open       (gates_open),
    .candidate_valid  (candidate_valid),
    .candidate_first  (candidate_first),
    .candidate_last   (candidate_last),
    .candidate_buffer (candidate_buffer),
    .candidate_road   (candidate_road),
    .candidate_mask   (candidate_mask),
    .candidate_score  (candidate_score),
    .result_valid     (result_valid),
    .result_buffer    (result_buffer),
    .result_road      (result_road),
    .result_mask      (result_mask),
    .result_score     (result_score)
  );

  // Records
  engine_packer u_packer (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .gates_open         (gates_open),
    .score_start        (score_start),
    .context_descriptor (context_descriptor),
    .context_seq        (context_seq),
    .context_status     (context_status),
    .result_valid       (result_valid),
    .result_buffer      (result_buffer),
    .result_road        (result_road),
    .result_mask        (result_mask),
    .result_score       (result_score),
    .result_space       (result_space),
    .results_pending    (results_pending),
    .pending_next       (pending_next),
    .res_valid          (res_valid),
    .res_seq            (res_seq),
    .res_record         (res_record),
    .res_credit_q       (res_credit_q)
  );

  // Table access
  engine_table_access u_table_access (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .gates_open  (gates_open),
    .cfg_valid_q (cfg_valid_q),
    .cfg_write_q (cfg_write_q),
    .engine_idle (engine_idle),
    .hit_valid_q (hit_valid_q),
    .table_entry (table_entry),
    .table_go    (table_go),
    .cfg_done    (cfg_done),
    .cfg_refused (cfg_refused),
    .cfg_rdata   (cfg_rdata)
  );

endmodule
