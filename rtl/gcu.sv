// Anglesite-GCU top level: front end, core, return path, registers and the eight line-buffer banks
module gcu
  import gcu_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_ctl,
  input  logic                  rst_n,
  input  logic                  axi_aresetn,
  input  logic                  scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                  issue_valid,
  output logic                  issue_ready,
  input  logic [47:3]           issue_base,
  input  logic [255:0]          issue_mask,
  input  logic [5:0]            issue_tag,

  output logic                  idx_req_valid,
  input  logic                  idx_req_ready,
  output logic [4:0]            idx_req_beat,
  output logic [5:0]            idx_req_tag,
  input  logic                  idx_valid,
  output logic                  idx_ready,
  input  logic [255:0]          idx_data,

  output logic                  rf_valid,
  input  logic                  rf_ready,
  output logic [7:0]            rf_en,
  output logic [575:0]          rf_data,
  output logic [39:0]           rf_row,
  output logic [5:0]            rf_tag,
  output logic                  rf_last,

  output logic                  l2req_valid,
  input  logic                  l2req_ready,
  output logic [40:0]           l2req_addr,
  output logic [8:0]            l2req_id,

  input  logic                  l2fill_valid,
  output logic                  l2fill_ready,
  input  logic [8:0]            l2fill_id,
  input  logic                  l2fill_beat,
  input  logic                  l2fill_err,
  input  logic [511:0]          l2fill_data,

  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [7:0]            axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [7:0]            axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp
);

  // Scan chains
  // The partitions' chains pass straight through; the top's own are stitched after synthesis.
  logic [BANK_CHAINS-1:0] bank_scan_out [NBANK];

  always_comb begin
    scan_out = '0;
    for (int bank = 0; bank < NBANK; bank++) begin
      scan_out[bank * BANK_CHAINS +: BANK_CHAINS] = bank_scan_out[bank];
    end
  end

  // Reset entry registers
  logic rst;
  logic axi_rst;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  always_ff @(posedge clk_ctl) begin
    axi_rst <= !axi_aresetn;
  end

  // Front end
  logic         ctrl_enable;
  logic         count_clear;
  logic [2:0]   status;
  logic         rf_accept;
  logic         gather_release;
  logic [44:0]  gather_base [2];
  logic [255:0] gather_mask [2];
  logic [31:0]  gather_slices [2];
  logic [5:0]   gather_tag  [2];
  logic         gather_new_valid;
  logic         gather_new_gid;
  logic         gather_start_valid;
  logic         gather_start_gid;
  logic [8:0]   gather_start_count;
  logic [5:0]   gather_start_tag;
  logic         gather_done_valid;
  logic         gather_done_gid;

  assign gather_release = rf_accept & rf_last;

  gcu_issue u_issue (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .issue_valid        (issue_valid),
    .issue_ready        (issue_ready),
    .issue_base         (issue_base),
    .issue_mask         (issue_mask),
    .issue_tag          (issue_tag),
    .ctrl_enable        (ctrl_enable),
    .gather_release     (gather_release),
    .gather_done_valid  (gather_done_valid),
    .gather_done_gid    (gather_done_gid),
    .gather_base        (gather_base),
    .gather_mask        (gather_mask),
    .gather_slices      (gather_slices),
    .gather_tag         (gather_tag),
    .gather_new_valid   (gather_new_valid),
    .gather_new_gid     (gather_new_gid),
    .gather_start_valid (gather_start_valid),
    .gather_start_gid   (gather_start_gid),
    .gather_start_count (gather_start_count),
    .gather_start_tag   (gather_start_tag),
    .status             (status)
  );

  logic [4:0]  daq_count;
  logic [31:0] daq_index [8];
  logic [7:0]  daq_elem  [8];
  logic        daq_gid   [8];
  logic        daq_last  [8];
  logic [3:0]  daq_pop;

  gcu_scan u_scan (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .gather_new_valid (gather_new_valid),
    .gather_new_gid   (gather_new_gid),
    .gather_mask      (gather_mask),
    .gather_slices    (gather_slices),
    .gather_tag       (gather_tag),
    .idx_req_valid    (idx_req_valid),
    .idx_req_ready    (idx_req_ready),
    .idx_req_beat     (idx_req_beat),
    .idx_req_tag      (idx_req_tag),
    .idx_valid        (idx_valid),
    .idx_ready        (idx_ready),
    .idx_data         (idx_data),
    .daq_count        (daq_count),
    .daq_index        (daq_index),
    .daq_elem         (daq_elem),
    .daq_gid          (daq_gid),
    .daq_last         (daq_last),
    .daq_pop          (daq_pop)
  );

  // Core
  logic [7:0]          wake;
  logic [7:0]          fill_valid;
  logic [5:0]          fill_slot;
  logic                fill_beat;
  logic [511:0]        fill_data;
  logic [7:0]          rq_valid;
  logic [RQ_IDX_W-1:0] rq_idx    [8];
  logic [31:0]         rq_word   [8];
  logic [39:0]         rq_row    [8];
  logic [7:0]          gnt_valid;
  logic [RQ_IDX_W-1:0] gnt_idx   [8];
  logic [5:0]          gnt_slot  [8];
  logic [7:0]          gnt_lanes [8];
  logic [3:0]          gnt_ram   [8];
  logic [7:0]          gnt_poison;
  logic                ret_info_valid;
  logic [7:0]          ret_info_lanes;
  logic [5:0]          ret_info_tag;
  logic                ret_info_last;
  logic                event_l2req;
  logic                event_fill_drop;
  logic                event_fill_err;
  logic [3:0]          event_replays;
  logic                core_busy;

  gcu_core u_core (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .gather_base        (gather_base),
    .gather_start_valid (gather_start_valid),
    .gather_start_gid   (gather_start_gid),
    .gather_start_count (gather_start_count),
    .gather_start_tag   (gather_start_tag),
    .gather_done_valid  (gather_done_valid),
    .gather_done_gid    (gather_done_gid),
    .daq_count          (daq_count),
    .daq_index          (daq_index),
    .daq_elem           (daq_elem),
    .daq_gid            (daq_gid),
    .daq_last           (daq_last),
    .daq_pop            (daq_pop),
    .l2req_valid        (l2req_valid),
    .l2req_ready        (l2req_ready),
    .l2req_addr         (l2req_addr),
    .l2req_id           (l2req_id),
    .l2fill_valid       (l2fill_valid),
    .l2fill_ready       (l2fill_ready),
    .l2fill_id          (l2fill_id),
    .l2fill_beat        (l2fill_beat),
    .l2fill_err         (l2fill_err),
    .l2fill_data        (l2fill_data),
    .wake               (wake),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .fill_beat          (fill_beat),
    .fill_data          (fill_data),
    .rq_valid           (rq_valid),
    .rq_idx             (rq_idx),
    .rq_word            (rq_word),
    .rq_row             (rq_row),
    .gnt_valid          (gnt_valid),
    .gnt_idx            (gnt_idx),
    .gnt_slot           (gnt_slot),
    .gnt_lanes          (gnt_lanes),
    .gnt_ram            (gnt_ram),
    .gnt_poison         (gnt_poison),
    .ret_info_valid     (ret_info_valid),
    .ret_info_lanes     (ret_info_lanes),
    .ret_info_tag       (ret_info_tag),
    .ret_info_last      (ret_info_last),
    .rf_accept          (rf_accept),
    .event_l2req        (event_l2req),
    .event_fill_drop    (event_fill_drop),
    .event_fill_err     (event_fill_err),
    .event_replays      (event_replays),
    .core_busy          (core_busy)
  );

  // Line-buffer banks
  logic         bank_rst_n;
  logic [575:0] ret_data [NBANK];
  logic [39:0]  ret_row  [NBANK];
  assign bank_rst_n = !rst;

  lbank u_bank0 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0 +: BANK_CHAINS]),
    .scan_out   (bank_scan_out[0]),
    .wake       (wake[0]),
    .fill_valid (fill_valid[0]),
    .fill_slot  (fill_slot),
    .fill_beat  (fill_beat),
    .fill_data  (fill_data),
    .rq_valid   (rq_valid[0]),
    .rq_idx     (rq_idx[0]),
    .rq_word    (rq_word[0]),
    .rq_row     (rq_row[0]),
    .gnt_valid  (gnt_valid[0]),
    .gnt_idx    (gnt_idx[0]),
    .gnt_slot   (gnt_slot[0]),
    .gnt_lanes  (gnt_lanes[0]),
    .gnt_ram    (gnt_ram[0]),
    .gnt_poison (gnt_poison[0]),
    .ret_data   (ret_data[0]),
    .ret_row    (ret_row[0])
  );

  lbank u_bank1 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4 +: BANK_CHAINS]),
    .scan_out   (bank_scan_out[1]),
    .wake       (wake[1]),
    .fill_valid (fill_valid[1]),
    .fill_slot  (fill_slot),
    .fill_beat  (fill_beat),
    .fill_data  (fill_data),
    .rq_valid   (rq_valid[1]),
    .rq_idx     (rq_idx[1]),
    .rq_word    (rq_word[1]),
    .rq_row     (rq_row[1]),
    .gnt_valid  (gnt_valid[1]),
    .gnt_idx    (gnt_idx[1]),
    .gnt_slot   (gnt_slot[1]),
    .gnt_lanes  (gnt_lanes[1]),
    .gnt_ram    (gnt_ram[1]),
    .gnt_poison (gnt_poison[1]),
    .ret_data   (ret_data[1]),
    .ret_row    (ret_row[1])
  );

  lbank u_bank2 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8 +: BANK_CHAINS]),
    .scan_out   (bank_scan_out[2]),
    .wake       (wake[2]),
    .fill_valid (fill_valid[2]),
    .fill_slot  (fill_slot),
    .fill_beat  (fill_beat),
    .fill_data  (fill_data),
    .rq_valid   (rq_valid[2]),
    .rq_idx     (rq_idx[2]),
    .rq_word    (rq_word[2]),
    .rq_row     (rq_row[2]),
    .gnt_valid  (gnt_valid[2]),
    .gnt_idx    (gnt_idx[2]),
    .gnt_slot   (gnt_slot[2]),
    .gnt_lanes  (gnt_lanes[2]),
    .gnt_ram    (gnt_ram[2]),
    .gnt_poison (gnt_poison[2]),
    .ret_data   (ret_data[2]),
    .ret_row    (ret_row[2])
  );

  lbank u_bank3 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[12 +: BANK_CHAINS]),
    .scan_out   (bank_scan_out[3]),
    .wake       (wake[3]),
    .fill_valid (fill_valid[3]),
    .fill_slot  (fill_slot),
    .fill_beat  (fill_beat),
    .fill_data  (fill_data),
    .rq_valid   (rq_valid[3]),
    .rq_idx     (rq_idx[3]),
    .rq_word    (rq_word[3]),
    .rq_row     (rq_row[3]),
    .gnt_valid  (gnt_valid[3]),
    .gnt_idx    (gnt_idx[3]),
    .gnt_slot   (gnt_slot[3]),
    .gnt_lanes  (gnt_lanes[3]),
    .gnt_ram    (gnt_ram[3]),
    .gnt_poison (gnt_poison[3]),
    .ret_data   (ret_data[3]),
    .ret_row    (ret_row[3])
  );

  lbank u_bank4 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[16 +: BANK_CHAINS]),
    .scan_out   (bank_scan_out[4]),
    .wake       (wake[4]),
    .fill_valid (fill_valid[4]),
    .fill_slot  (fill_slot),
    .fill_beat  (fill_beat),
    .fill_data  (fill_data),
    .rq_valid   (rq_valid[4]),
    .rq_idx     (rq_idx[4]),
    .rq_word    (rq_word[4]),
    .rq_row     (rq_row[4]),
    .gnt_valid  (gnt_valid[4]),
    .gnt_idx    (gnt_idx[4]),
    .gnt_slot   (gnt_slot[4]),
    .gnt_lanes  (gnt_lanes[4]),
    .gnt_ram    (gnt_ram[4]),
    .gnt_poison (gnt_poison[4]),
    .ret_data   (ret_data[4]),
    .ret_row    (ret_row[4])
  );

  lbank u_bank5 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[20 +: BANK_CHAINS]),
    .scan_out   (bank_scan_out[5]),
    .wake       (wake[5]),
    .fill_valid (fill_valid[5]),
    .fill_slot  (fill_slot),
    .fill_beat  (fill_beat),
    .fill_data  (fill_data),
    .rq_valid   (rq_valid[5]),
    .rq_idx     (rq_idx[5]),
    .rq_word    (rq_word[5]),
    .rq_row     (rq_row[5]),
    .gnt_valid  (gnt_valid[5]),
    .gnt_idx    (gnt_idx[5]),
    .gnt_slot   (gnt_slot[5]),
    .gnt_lanes  (gnt_lanes[5]),
    .gnt_ram    (gnt_ram[5]),
    .gnt_poison (gnt_poison[5]),
    .ret_data   (ret_data[5]),
    .ret_row    (ret_row[5])
  );

  lbank u_bank6 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[24 +: BANK_CHAINS]),
    .scan_out   (bank_scan_out[6]),
    .wake       (wake[6]),
    .fill_valid (fill_valid[6]),
    .fill_slot  (fill_slot),
    .fill_beat  (fill_beat),
    .fill_data  (fill_data),
    .rq_valid   (rq_valid[6]),
    .rq_idx     (rq_idx[6]),
    .rq_word    (rq_word[6]),
    .rq_row     (rq_row[6]),
    .gnt_valid  (gnt_valid[6]),
    .gnt_idx    (gnt_idx[6]),
    .gnt_slot   (gnt_slot[6]),
    .gnt_lanes  (gnt_lanes[6]),
    .gnt_ram    (gnt_ram[6]),
    .gnt_poison (gnt_poison[6]),
    .ret_data   (ret_data[6]),
    .ret_row    (ret_row[6])
  );

  lbank u_bank7 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[28 +: BANK_CHAINS]),
    .scan_out   (bank_scan_out[7]),
    .wake       (wake[7]),
    .fill_valid (fill_valid[7]),
    .fill_slot  (fill_slot),
    .fill_beat  (fill_beat),
    .fill_data  (fill_data),
    .rq_valid   (rq_valid[7]),
    .rq_idx     (rq_idx[7]),
    .rq_word    (rq_word[7]),
    .rq_row     (rq_row[7]),
    .gnt_valid  (gnt_valid[7]),
    .gnt_idx    (gnt_idx[7]),
    .gnt_slot   (gnt_slot[7]),
    .gnt_lanes  (gnt_lanes[7]),
    .gnt_ram    (gnt_ram[7]),
    .gnt_poison (gnt_poison[7]),
    .ret_data   (ret_data[7]),
    .ret_row    (ret_row[7])
  );

  // Return path
  gcu_return u_return (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ret_data       (ret_data),
    .ret_row        (ret_row),
    .ret_info_valid (ret_info_valid),
    .ret_info_lanes (ret_info_lanes),
    .ret_info_tag   (ret_info_tag),
    .ret_info_last  (ret_info_last),
    .rf_valid       (rf_valid),
    .rf_ready       (rf_ready),
    .rf_en          (rf_en),
    .rf_data        (rf_data),
    .rf_row         (rf_row),
    .rf_tag         (rf_tag),
    .rf_last        (rf_last),
    .rf_accept      (rf_accept)
  );

  // Counters and registers
  logic [31:0] count_gathers;
  logic [31:0] count_elements;
  logic [31:0] count_l2req;
  logic [31:0] count_replays;
  logic [31:0] count_fill_drop;
  logic [31:0] count_fill_err;

  gcu_events u_events (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .count_clear     (count_clear),
    .rf_accept       (rf_accept),
    .rf_en           (rf_en),
    .rf_last         (rf_last),
    .event_l2req     (event_l2req),
    .event_replays   (event_replays),
    .event_fill_drop (event_fill_drop),
    .event_fill_err  (event_fill_err),
    .count_gathers   (count_gathers),
    .count_elements  (count_elements),
    .count_l2req     (count_l2req),
    .count_replays   (count_replays),
    .count_fill_drop (count_fill_drop),
    .count_fill_err  (count_fill_err)
  );

  gcu_regs u_regs (
    .clk_ctl         (clk_ctl),
    .axi_rst         (axi_rst),
    .scan_en         (scan_en),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .ctrl_enable     (ctrl_enable),
    .count_clear     (count_clear),
    .status          (status),
    .count_gathers   (count_gathers),
    .count_elements  (count_elements),
    .count_l2req     (count_l2req),
    .count_replays   (count_replays),
    .count_fill_drop (count_fill_drop),
    .count_fill_err  (count_fill_err)
  );

endmodule
