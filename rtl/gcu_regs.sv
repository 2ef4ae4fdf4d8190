// AXI4-Lite register slave on clk_ctl
//
// One write and one read are handled at a time. Address and data of a write are held until
// both have arrived, and the write is performed in the following cycle together with its
// response; a read is performed in the cycle after its address. STATUS and the counters belong
// to the core clock domain and are read directly, because both clocks share their edges.
module gcu_regs
  import gcu_pkg::*;
(
  input  logic        clk_ctl,
  input  logic        axi_rst,
  input  logic        scan_en,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        ctrl_enable,
  output logic        count_clear,
  input  logic [2:0]  status,
  input  logic [31:0] count_gathers,
  input  logic [31:0] count_elements,
  input  logic [31:0] count_l2req,
  input  logic [31:0] count_replays,
  input  logic [31:0] count_fill_drop,
  input  logic [31:0] count_fill_err
);

  localparam logic [5:0] ADDR_ID          = 6'h00;
  localparam logic [5:0] ADDR_CTRL        = 6'h01;
  localparam logic [5:0] ADDR_STATUS      = 6'h02;
  localparam logic [5:0] ADDR_CONFIG      = 6'h03;
  localparam logic [5:0] ADDR_GATHERS     = 6'h04;
  localparam logic [5:0] ADDR_ELEMENTS    = 6'h05;
  localparam logic [5:0] ADDR_L2REQ       = 6'h06;
  localparam logic [5:0] ADDR_REPLAYS     = 6'h07;
  localparam logic [5:0] ADDR_FILL_DROP   = 6'h08;
  localparam logic [5:0] ADDR_FILL_ERR    = 6'h09;
  localparam logic [5:0] ADDR_COUNT_CLEAR = 6'h0A;

  localparam logic [31:0] ID_VALUE = 32'h4743_5501;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(NLANE), 8'(NBANK), 8'(RQ_DEPTH)};
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic       unit_clk;
  logic       port_off;
  logic       aw_held;
  logic [5:0] aw_word;
  logic       w_held;
  logic       w_bit;
  logic       w_full;
  logic       ar_held;
  logic [5:0] ar_word;
  logic       bvalid_q;
  logic       rvalid_q;
  logic       awready_q;
  logic       wready_q;
  logic       arready_q;

  assign port_off = axi_rst | scan_en;

  // Root gate
  gcu_clock_gate u_root_gate (
    .clk         (clk_ctl),
    .enable      (axi_rst | axi_awvalid | axi_wvalid | axi_arvalid | aw_held | w_held | ar_held | bvalid_q | rvalid_q | count_clear),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Channel handshakes
  logic aw_take;
  logic w_take;
  logic ar_take;

  assign axi_awready = awready_q & !port_off;
  assign axi_wready = wready_q & !port_off;
  assign axi_arready = arready_q & !port_off;
  assign axi_bvalid = bvalid_q & !port_off;
  assign axi_rvalid = rvalid_q & !port_off;

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign ar_take = axi_arvalid & axi_arready;

  // Write address and data holding
  always_ff @(posedge unit_clk) begin
    if (aw_take) begin
      aw_word <= axi_awaddr[7:2];
    end
    if (w_take) begin
      w_bit <= axi_wdata[0];
      w_full <= &axi_wstrb;
    end
    if (ar_take) begin
      ar_word <= axi_araddr[7:2];
    end
  end

  // Write
  logic write_now;
  logic write_ctrl;
  logic write_clear;
  logic aw_held_next;
  logic w_held_next;
  logic bvalid_next;

  assign write_now = aw_held & w_held;
  assign aw_held_next = (aw_held | aw_take) & !write_now;
  assign w_held_next = (w_held | w_take) & !write_now;
  assign bvalid_next = write_now | (bvalid_q & !axi_bready);
  assign write_ctrl = write_now & w_full & (aw_word == ADDR_CTRL);
  assign write_clear = write_now & w_full & (aw_word == ADDR_COUNT_CLEAR);

  always_ff @(posedge unit_clk) begin
    if (axi_rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid_q <= 1'b0;
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      axi_bresp <= RESP_OKAY;
      ctrl_enable <= 1'b1;
      count_clear <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      bvalid_q <= bvalid_next;
      awready_q <= !(aw_held_next | bvalid_next);
      wready_q <= !(w_held_next | bvalid_next);
      if (write_now) begin
        axi_bresp <= (write_ctrl | write_clear) ? RESP_OKAY : RESP_SLVERR;
      end
      if (write_ctrl) begin
        ctrl_enable <= w_bit;
      end
      count_clear <= write_clear & w_bit;
    end
  end

  // Read
  logic [31:0] read_value;
  logic        read_hit;
  logic        read_clk;

  always_comb begin
    read_hit = 1'b1;
    case (ar_word)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CTRL:      read_value = 32'(ctrl_enable);
      ADDR_STATUS:    read_value = 32'(status);
      ADDR_CONFIG:    read_value = CONFIG_VALUE;
      ADDR_GATHERS:   read_value = count_gathers;
      ADDR_ELEMENTS:  read_value = count_elements;
      ADDR_L2REQ:     read_value = count_l2req;
      ADDR_REPLAYS:   read_value = count_replays;
      ADDR_FILL_DROP: read_value = count_fill_drop;
      ADDR_FILL_ERR:  read_value = count_fill_err;
      default: begin
        read_value = '0;
        read_hit = 1'b0;
      end
    endcase
  end

  logic rvalid_next;

  assign rvalid_next = ar_held | (rvalid_q & !axi_rready);

  always_ff @(posedge unit_clk) begin
    if (axi_rst) begin
      ar_held <= 1'b0;
      rvalid_q <= 1'b0;
      arready_q <= 1'b1;
    end else begin
      ar_held <= ar_take;
      rvalid_q <= rvalid_next;
      arready_q <= !(ar_take | rvalid_next);
    end
  end

  gcu_clock_gate u_read_gate (
    .clk         (unit_clk),
    .enable      (axi_rst | ar_held),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (axi_rst) begin
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else begin
      axi_rdata <= read_value;
      axi_rresp <= read_hit ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
