// Event counters in the core clock domain
//
// Events are registered first and added one cycle later, which keeps the late arbiter and port
// signals off the 32-bit adders. A clear zeroes the staged events as well as the counters, so an
// event in a cycle with the clear is never counted.
module gcu_events (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        count_clear,
  input  logic        rf_accept,
  input  logic [7:0]  rf_en,
  input  logic        rf_last,
  input  logic        event_l2req,
  input  logic [3:0]  event_replays,
  input  logic        event_fill_drop,
  input  logic        event_fill_err,

  output logic [31:0] count_gathers,
  output logic [31:0] count_elements,
  output logic [31:0] count_l2req,
  output logic [31:0] count_replays,
  output logic [31:0] count_fill_drop,
  output logic [31:0] count_fill_err
);

  logic       clear;
  logic       gathers_q;
  logic [7:0] elements_q;
  logic       l2req_q;
  logic [3:0] replays_q;
  logic       fill_drop_q;
  logic       fill_err_q;

  assign clear = rst | count_clear;

  // Staged events
  always_ff @(posedge clk) begin
    if (clear) begin
      gathers_q <= 1'b0;
      elements_q <= '0;
      l2req_q <= 1'b0;
      replays_q <= '0;
      fill_drop_q <= 1'b0;
      fill_err_q <= 1'b0;
    end else begin
      gathers_q <= rf_accept & rf_last;
      elements_q <= {8{rf_accept}} & rf_en;
      l2req_q <= event_l2req;
      replays_q <= event_replays;
      fill_drop_q <= event_fill_drop;
      fill_err_q <= event_fill_err;
    end
  end

  // Element count of the staged write
  logic [1:0] pair_sum [4];
  logic [2:0] quad_sum [2];
  logic [3:0] element_sum;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair_sum[i] = 2'(elements_q[2 * i]) + 2'(elements_q[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      quad_sum[i] = 3'(pair_sum[2 * i]) + 3'(pair_sum[2 * i + 1]);
    end
    element_sum = 4'(quad_sum[0]) + 4'(quad_sum[1]);
  end

  // Counters
  logic [3:0]  increment [6];
  logic [31:0] counter   [6];

  assign increment[0] = 4'(gathers_q);
  assign increment[1] = element_sum;
  assign increment[2] = 4'(l2req_q);
  assign increment[3] = replays_q;
  assign increment[4] = 4'(fill_drop_q);
  assign increment[5] = 4'(fill_err_q);

  for (genvar n = 0; n < 6; n++) begin : count
    logic        counter_clk;
    logic [31:0] value;

    gcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear | (increment[n] != 0)),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (clear) begin
        value <= '0;
      end else begin
        value <= value + 32'(increment[n]);
      end
    end

    assign counter[n] = value;
  end

  assign count_gathers = counter[0];
  assign count_elements = counter[1];
  assign count_l2req = counter[2];
  assign count_replays = counter[3];
  assign count_fill_drop = counter[4];
  assign count_fill_err = counter[5];

endmodule
