// Traffic at one engine's ports, bound into road_engine for the traffic probe
module engine_traffic_monitor (
  input logic         clk,
  input logic         rst_n,
  input logic         roi_valid,
  input logic [6:0]   roi_seq,
  input logic [47:0]  roi_descriptor,
  input logic [8:0]   roi_count,
  input logic [3:0]   roi_status,
  input logic         roi_credit,
  input logic         roi_idle,
  input logic         req_valid,
  input logic         req_credit,
  input logic         hit_valid,
  input logic [31:0]  hit_data,
  input logic         res_valid,
  input logic [127:0] res_record,
  input logic         res_credit,
  input logic         cfg_valid,
  input logic         cfg_write,
  input logic [7:0]   cfg_addr,
  input logic [63:0]  cfg_wdata
);

  longint edges;
  longint busy_edges;
  longint reset_edges;
  longint rois;
  longint roi_hits;
  longint status_set;
  logic [7:0] banks_read;
  longint requests;
  longint hits;
  longint hit_ones;
  longint records;
  longint score_sum;
  longint credit_wait_sum;
  longint credit_wait_max;
  longint credit_waits;
  longint slot_wait_sum;
  longint slot_waits;
  longint hit_wait_sum;
  longint cfg_writes;
  longint roi_toggles;
  longint hit_toggles;
  longint cfg_toggles;
  logic [67:0]  roi_last;
  logic [31:0]  hit_last;
  logic [72:0]  cfg_last;
  longint cfg_reads;
  longint request_edges [$];
  longint record_edge;
  longint credit_edge;
  bit     record_open;
  bit     credit_open;
  logic [63:0] table_words [256];
  bit          table_written [256];

  initial begin
    edges = 0;
    busy_edges = 0;
    reset_edges = 0;
    rois = 0;
    roi_hits = 0;
    status_set = 0;
    banks_read = '0;
    requests = 0;
    hits = 0;
    hit_ones = 0;
    records = 0;
    score_sum = 0;
    credit_wait_sum = 0;
    credit_wait_max = 0;
    credit_waits = 0;
    slot_wait_sum = 0;
    slot_waits = 0;
    hit_wait_sum = 0;
    cfg_writes = 0;
    roi_toggles = 0;
    hit_toggles = 0;
    cfg_toggles = 0;
    roi_last = '0;
    hit_last = '0;
    cfg_last = '0;
    cfg_reads = 0;
    record_open = 0;
    credit_open = 0;
    for (int i = 0; i < 256; i++) begin
      table_words[i] = '0;
      table_written[i] = 0;
    end
  end

  // Counts on every edge of the run, as the power window takes the whole run
  always @(posedge clk) begin
    edges++;
    if (rst_n !== 1'b1) begin
      reset_edges++;
    end
    roi_toggles += $countones({roi_seq, roi_descriptor, roi_count, roi_status} ^ roi_last);
    hit_toggles += $countones(hit_data ^ hit_last);
    cfg_toggles += $countones({cfg_write, cfg_addr, cfg_wdata} ^ cfg_last);
    roi_last = {roi_seq, roi_descriptor, roi_count, roi_status};
    hit_last = hit_data;
    cfg_last = {cfg_write, cfg_addr, cfg_wdata};
    if (rst_n === 1'b1) begin
      if (roi_idle === 1'b0) begin
        busy_edges++;
      end
      if (roi_credit === 1'b1) begin
        credit_open = 1;
        credit_edge = edges;
      end
      if (roi_valid === 1'b1) begin
        rois++;
        roi_hits += roi_count;
        banks_read[roi_descriptor[30:28]] = 1'b1;
        if (roi_status != 4'd0) begin
          status_set++;
        end
        if (credit_open) begin
          slot_wait_sum += edges - credit_edge;
          slot_waits++;
          credit_open = 0;
        end
      end
      if (req_valid === 1'b1) begin
        requests++;
        request_edges.push_back(edges);
      end
      if (hit_valid === 1'b1) begin
        hits++;
        hit_ones += $countones(hit_data[27:8]);
        if (request_edges.size() > 0) begin
          hit_wait_sum += edges - request_edges.pop_front();
        end
      end
      if (res_valid === 1'b1) begin
        records++;
        score_sum += res_record[75:72] + res_record[71:68] + res_record[67:64] + res_record[63:60];
        record_open = 1;
        record_edge = edges;
      end
      if (res_credit === 1'b1 && record_open) begin
        credit_wait_sum += edges - record_edge;
        credit_waits++;
        if (edges - record_edge > credit_wait_max) begin
          credit_wait_max = edges - record_edge;
        end
        record_open = 0;
      end
      if (cfg_valid === 1'b1) begin
        if (cfg_write === 1'b1) begin
          cfg_writes++;
          table_words[cfg_addr] = cfg_wdata;
          table_written[cfg_addr] = 1;
        end else begin
          cfg_reads++;
        end
      end
    end
  end

  function automatic real ratio(longint part, longint whole, real scale);
    return whole == 0 ? 0.0 : scale * real'(part) / real'(whole);
  endfunction

  final begin
    int valid_entries;
    longint span_sum;
    logic [31:0] table_sum;
    valid_entries = 0;
    span_sum = 0;
    table_sum = 0;
    for (int i = 0; i < 256; i++) begin
      if (table_written[i]) begin
        table_sum = table_sum * 31 + table_words[i][31:0] + table_words[i][63:32];
      end
      if (table_written[i] && table_words[i][38]) begin
        valid_entries++;
        span_sum += int'(table_words[i][30:24]) - int'(table_words[i][37:31]) + 1;
      end
    end
    $display("TRAFFIC %m edges %0d busy_percent %0.1f rois_per_1000 %0.2f hits_per_roi %0.2f",
             edges, ratio(busy_edges, edges, 100.0), ratio(rois, edges, 1000.0),
             ratio(roi_hits, rois, 1.0));
    $display("TRAFFIC %m roi_bit_toggles_per_1000 %0.1f hit_bit_toggles_per_1000 %0.1f cfg_bit_toggles_per_1000 %0.1f",
             ratio(roi_toggles, edges, 1000.0), ratio(hit_toggles, edges, 1000.0),
             ratio(cfg_toggles, edges, 1000.0));
    $display("TRAFFIC %m edges_in_reset %0d", reset_edges);
    $display("TRAFFIC %m banks_read %08b rois_with_status %0d", banks_read, status_set);
    $display("TRAFFIC %m hits_per_1000 %0.1f hit_wait %0.2f requests %0d hits %0d hit_field_ones %0.2f",
             ratio(hits, edges, 1000.0), ratio(hit_wait_sum, hits, 1.0), requests, hits,
             ratio(hit_ones, hits, 1.0));
    $display("TRAFFIC %m records %0d score_per_record %0.2f credit_wait %0.2f credit_wait_max %0d slot_wait %0.2f",
             records, ratio(score_sum, records, 1.0), ratio(credit_wait_sum, credit_waits, 1.0),
             credit_wait_max, ratio(slot_wait_sum, slot_waits, 1.0));
    $display("TRAFFIC %m cfg_writes %0d cfg_reads %0d valid_entries %0d mean_span %0.2f table_hash %08h",
             cfg_writes, cfg_reads, valid_entries, ratio(span_sum, valid_entries, 1.0), table_sum);
  end

endmodule

bind road_engine engine_traffic_monitor traffic_monitor (.*);
