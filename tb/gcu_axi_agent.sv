`timescale 1ns/1ps
// AXI4-Lite master on clk_ctl: runs posted writes and reads, one of each at a time
module gcu_axi_agent
  import gcu_ref_pkg::*;
(
  input  logic        clk_ctl,
  input  logic        axi_aresetn,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [7:0]  axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [7:0]  axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  localparam int SLOTS = 1024;

  int ready_percent = 100;

  // posted requests
  int          write_next = 0;
  int          write_queue [$];
  logic [7:0]  write_address [SLOTS];
  logic [31:0] write_data [SLOTS];
  logic [3:0]  write_strobe [SLOTS];
  int          write_aw_delay [SLOTS];
  int          write_w_delay [SLOTS];
  bit          write_done [SLOTS];
  bit          write_dropped [SLOTS];
  logic [1:0]  write_response [SLOTS];
  int          write_effect [SLOTS];
  int          write_response_cycle [SLOTS];

  int          read_next = 0;
  int          read_queue [$];
  logic [7:0]  read_address [SLOTS];
  int          read_delay [SLOTS];
  bit          read_done [SLOTS];
  bit          read_dropped [SLOTS];
  logic [31:0] read_data [SLOTS];
  logic [1:0]  read_response [SLOTS];
  int          read_accept [SLOTS];
  int          read_seen [SLOTS];

  function automatic int post_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                                    int aw_delay = 0, int w_delay = 0);
    int id;
    id = write_next;
    write_next = (write_next + 1) % SLOTS;
    write_address[id]        = address;
    write_data[id]           = data;
    write_strobe[id]         = strobe;
    write_aw_delay[id]       = aw_delay;
    write_w_delay[id]        = w_delay;
    write_done[id]           = 0;
    write_dropped[id]        = 0;
    write_response[id]       = 2'bxx;
    write_effect[id]         = -1;
    write_response_cycle[id] = -1;
    write_queue.push_back(id);
    return id;
  endfunction

  function automatic int post_read(logic [7:0] address, int delay = 0);
    int id;
    id = read_next;
    read_next = (read_next + 1) % SLOTS;
    read_address[id]  = address;
    read_delay[id]    = delay;
    read_done[id]     = 0;
    read_dropped[id]  = 0;
    read_data[id]     = 'x;
    read_response[id] = 2'bxx;
    read_accept[id]   = -1;
    read_seen[id]     = -1;
    read_queue.push_back(id);
    return id;
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  logic awvalid_q = 1'b0;
  logic wvalid_q  = 1'b0;
  logic arvalid_q = 1'b0;

  assign axi_awvalid = awvalid_q & axi_aresetn;
  assign axi_wvalid  = wvalid_q & axi_aresetn;
  assign axi_arvalid = arvalid_q & axi_aresetn;

  initial begin
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = '0;
    axi_araddr = '0;
    axi_wdata  = '0;
    axi_wstrb  = '0;
  end

  // Write channel. With early set, the next write is offered while the previous one waits for its
  // response, which the unit must not take before that response.
  bit early = 0;
  int write_id = -1;
  int next_id = -1;
  bit aw_done;
  bit w_done;
  int aw_wait;
  int w_wait;
  bit next_aw_done;
  bit next_w_done;

  task automatic offer_write(int id);
    if (write_aw_delay[id] == 0) begin
      awvalid_q  <= 1'b1;
      axi_awaddr <= write_address[id];
    end
    if (write_w_delay[id] == 0) begin
      wvalid_q  <= 1'b1;
      axi_wdata <= write_data[id];
      axi_wstrb <= write_strobe[id];
    end
  endtask

  always @(posedge clk_ctl) begin
    if (write_id >= 0) begin
      if (axi_awvalid && axi_awready) begin
        if (next_id >= 0) next_aw_done = 1;
        else              aw_done = 1;
        awvalid_q  <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        if (next_id >= 0) next_w_done = 1;
        else              w_done = 1;
        wvalid_q  <= 1'b0;
      end
      if (aw_done && w_done && write_effect[write_id] < 0) write_effect[write_id] = cycle;
      if (next_id >= 0 && next_aw_done && next_w_done && write_effect[next_id] < 0) write_effect[next_id] = cycle;
      if (axi_bvalid && axi_bready) begin
        write_response[write_id]       = axi_bresp;
        write_response_cycle[write_id] = cycle;
        write_done[write_id]           = 1;
        write_id = next_id;
        aw_done  = next_aw_done;
        w_done   = next_w_done;
        next_id  = -1;
        axi_bready <= 1'b0;
      end else if (!axi_aresetn) begin
        write_dropped[write_id] = 1;
        write_done[write_id]    = 1;
        if (next_id >= 0) begin
          write_dropped[next_id] = 1;
          write_done[next_id]    = 1;
        end
        write_id = -1;
        next_id  = -1;
        awvalid_q  <= 1'b0;
        wvalid_q   <= 1'b0;
        axi_bready <= 1'b0;
      end else begin
        if (next_id < 0 && early && aw_done && w_done && write_queue.size() > 0) begin
          next_id      = write_queue.pop_front();
          next_aw_done = 0;
          next_w_done  = 0;
          offer_write(next_id);
        end else if (next_id < 0) begin
          if (!aw_done && !awvalid_q) begin
            if (aw_wait > 0) aw_wait--;
            if (aw_wait == 0) begin
              awvalid_q  <= 1'b1;
              axi_awaddr <= write_address[write_id];
            end
          end
          if (!w_done && !wvalid_q) begin
            if (w_wait > 0) w_wait--;
            if (w_wait == 0) begin
              wvalid_q  <= 1'b1;
              axi_wdata <= write_data[write_id];
              axi_wstrb <= write_strobe[write_id];
            end
          end
        end
        axi_bready <= chance(ready_percent);
      end
    end

    // start in the cycle after this edge
    if (write_id < 0 && write_queue.size() > 0 && axi_aresetn) begin
      write_id = write_queue.pop_front();
      aw_done  = 0;
      w_done   = 0;
      aw_wait  = write_aw_delay[write_id];
      w_wait   = write_w_delay[write_id];
      offer_write(write_id);
      axi_bready <= chance(ready_percent);
    end
  end

  // read channel, with the same early offer
  int read_id = -1;
  int next_read = -1;
  bit ar_done;
  int ar_wait;

  always @(posedge clk_ctl) begin
    if (read_id >= 0) begin
      if (axi_rvalid && read_seen[read_id] < 0) read_seen[read_id] = cycle;
      if (axi_arvalid && axi_arready) begin
        if (next_read >= 0) begin
          read_accept[next_read] = cycle;
        end else begin
          ar_done = 1;
          read_accept[read_id] = cycle;
        end
        arvalid_q  <= 1'b0;
      end
      if (axi_rvalid && axi_rready) begin
        read_data[read_id]     = axi_rdata;
        read_response[read_id] = axi_rresp;
        read_done[read_id]     = 1;
        read_id   = next_read;
        ar_done   = next_read >= 0 && read_accept[next_read] >= 0;
        next_read = -1;
        axi_rready <= 1'b0;
      end else if (!axi_aresetn) begin
        read_dropped[read_id] = 1;
        read_done[read_id]    = 1;
        if (next_read >= 0) begin
          read_dropped[next_read] = 1;
          read_done[next_read]    = 1;
        end
        read_id   = -1;
        next_read = -1;
        arvalid_q  <= 1'b0;
        axi_rready <= 1'b0;
      end else begin
        if (next_read < 0 && early && ar_done && read_queue.size() > 0) begin
          next_read = read_queue.pop_front();
          arvalid_q  <= 1'b1;
          axi_araddr <= read_address[next_read];
        end else if (next_read < 0 && !ar_done && !arvalid_q) begin
          if (ar_wait > 0) ar_wait--;
          if (ar_wait == 0) begin
            arvalid_q  <= 1'b1;
            axi_araddr <= read_address[read_id];
          end
        end
        axi_rready <= chance(ready_percent);
      end
    end

    if (read_id < 0 && read_queue.size() > 0 && axi_aresetn) begin
      read_id = read_queue.pop_front();
      ar_done = 0;
      ar_wait = read_delay[read_id];
      if (ar_wait == 0) begin
        arvalid_q  <= 1'b1;
        axi_araddr <= read_address[read_id];
      end
      axi_rready <= chance(ready_percent);
    end
  end

endmodule
