`timescale 1ns/1ps
// Protocol monitors on every gcu port: held offers, resets, shift mode, AXI ordering
module gcu_port_monitor
  import gcu_ref_pkg::*;
(
  input logic         clk,
  input logic         clk_ctl,
  input logic         rst_n,
  input logic         axi_aresetn,
  input logic         scan_en,

  input logic         issue_ready,
  input logic         idx_req_valid,
  input logic         idx_req_ready,
  input logic [4:0]   idx_req_beat,
  input logic [5:0]   idx_req_tag,
  input logic         idx_ready,
  input logic         rf_valid,
  input logic         rf_ready,
  input logic [7:0]   rf_en,
  input logic [575:0] rf_data,
  input logic [39:0]  rf_row,
  input logic [5:0]   rf_tag,
  input logic         rf_last,
  input logic         l2req_valid,
  input logic         l2req_ready,
  input logic [40:0]  l2req_addr,
  input logic [8:0]   l2req_id,
  input logic         l2fill_ready,

  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic         axi_bvalid,
  input logic         axi_bready,
  input logic [1:0]   axi_bresp,
  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic         axi_rvalid,
  input logic         axi_rready,
  input logic [31:0]  axi_rdata,
  input logic [1:0]   axi_rresp
);

  // Set once both resets have acted, cleared while a shift leaves the state undefined
  bit enabled = 0;

  logic         rst_n_q = 1'b0;
  logic         rst_n_qq = 1'b0;
  logic         scan_q = 1'b0;
  logic         rf_offer_q = 1'b0;
  logic [631:0] rf_fields_q;
  logic         idx_offer_q = 1'b0;
  logic [10:0]  idx_fields_q;
  logic         l2_offer_q = 1'b0;
  logic [49:0]  l2_fields_q;

  always @(posedge clk) begin
    bit in_reset;
    logic [631:0] rf_fields;
    logic [10:0]  idx_fields;
    logic [49:0]  l2_fields;
    in_reset   = !rst_n_q;
    rf_fields  = {rf_en, rf_data, rf_row, rf_tag, rf_last};
    idx_fields = {idx_req_beat, idx_req_tag};
    l2_fields  = {l2req_addr, l2req_id};

    if (enabled) begin
      if (in_reset || scan_en) begin
        if (issue_ready || idx_req_valid || idx_ready || rf_valid || l2req_valid || l2fill_ready)
          fail($sformatf("core valid/ready high in %s: issue_ready %0b idx_req_valid %0b idx_ready %0b rf_valid %0b l2req_valid %0b l2fill_ready %0b",
                         scan_en ? "shift mode" : "reset", issue_ready, idx_req_valid, idx_ready, rf_valid, l2req_valid, l2fill_ready));
      end else if (rst_n_qq && !scan_q && !l2fill_ready) begin
        fail("l2fill_ready low outside reset and shift mode");
      end

      if (!in_reset && !scan_en && !scan_q) begin
        if (rf_offer_q && (!rf_valid || rf_fields != rf_fields_q))
          fail($sformatf("rf write changed before it was taken: valid %0b tag %0d->%0d en %h->%h last %0b->%0b",
                         rf_valid, rf_fields_q[6:1], rf_tag, rf_fields_q[631:624], rf_en, rf_fields_q[0], rf_last));
        if (idx_offer_q && (!idx_req_valid || idx_fields != idx_fields_q))
          fail($sformatf("index request changed before it was taken: valid %0b beat %0d->%0d tag %0d->%0d",
                         idx_req_valid, idx_fields_q[10:6], idx_req_beat, idx_fields_q[5:0], idx_req_tag));
        if (l2_offer_q && (!l2req_valid || l2_fields != l2_fields_q))
          fail($sformatf("line request changed before it was taken: valid %0b addr %h->%h id %h->%h",
                         l2req_valid, l2_fields_q[49:9], l2req_addr, l2_fields_q[8:0], l2req_id));
      end
    end

    rf_offer_q   <= rf_valid && !rf_ready;
    rf_fields_q  <= rf_fields;
    idx_offer_q  <= idx_req_valid && !idx_req_ready;
    idx_fields_q <= idx_fields;
    l2_offer_q   <= l2req_valid && !l2req_ready;
    l2_fields_q  <= l2_fields;
    rst_n_q      <= rst_n;
    rst_n_qq     <= rst_n_q;
    scan_q       <= scan_en;
  end

  // control domain
  logic        axi_rst_n_q = 1'b0;
  logic        b_offer_q = 1'b0;
  logic [1:0]  bresp_q;
  logic        r_offer_q = 1'b0;
  logic [33:0] r_fields_q;
  int          aw_count = 0;
  int          w_count = 0;
  int          b_count = 0;
  int          ar_count = 0;
  int          r_count = 0;

  always @(posedge clk_ctl) begin
    bit in_reset;
    in_reset = !axi_rst_n_q;

    if (enabled) begin
      if (in_reset || scan_en) begin
        if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid)
          fail($sformatf("AXI valid/ready high in %s: awready %0b wready %0b bvalid %0b arready %0b rvalid %0b",
                         scan_en ? "shift mode" : "reset", axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
      end else begin
        if (b_offer_q && (!axi_bvalid || axi_bresp != bresp_q))
          fail($sformatf("write response changed before it was taken: bvalid %0b bresp %0b->%0b", axi_bvalid, bresp_q, axi_bresp));
        if (r_offer_q && (!axi_rvalid || {axi_rdata, axi_rresp} != r_fields_q))
          fail($sformatf("read response changed before it was taken: rvalid %0b rdata %h->%h", axi_rvalid, r_fields_q[33:2], axi_rdata));
        if (axi_bvalid && (aw_count <= b_count || w_count <= b_count))
          fail("write response without a write whose address and data were both taken");
        if (axi_rvalid && ar_count <= r_count)
          fail("read response without a read address taken");
      end
    end

    if (axi_awvalid && axi_awready) aw_count++;
    if (axi_wvalid && axi_wready)   w_count++;
    if (axi_bvalid && axi_bready)   b_count++;
    if (axi_arvalid && axi_arready) ar_count++;
    if (axi_rvalid && axi_rready)   r_count++;
    if (aw_count > b_count + 1 || w_count > b_count + 1)
      fail("a second write was taken before the first was answered");
    if (ar_count > r_count + 1)
      fail("a second read was taken before the first was answered");
    if (!axi_aresetn) begin
      aw_count = 0;
      w_count  = 0;
      b_count  = 0;
      ar_count = 0;
      r_count  = 0;
    end

    b_offer_q   <= axi_bvalid && !axi_bready;
    bresp_q     <= axi_bresp;
    r_offer_q   <= axi_rvalid && !axi_rready;
    r_fields_q  <= {axi_rdata, axi_rresp};
    axi_rst_n_q <= axi_aresetn;
  end

endmodule
