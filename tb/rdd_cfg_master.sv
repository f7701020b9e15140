module rdd_cfg_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_awvalid,
  input  logic        cfg_awready,
  output logic [7:0]  cfg_awaddr,
  output logic        cfg_wvalid,
  input  logic        cfg_wready,
  output logic [31:0] cfg_wdata,
  output logic [3:0]  cfg_wstrb,
  input  logic        cfg_bvalid,
  output logic        cfg_bready,
  input  logic [1:0]  cfg_bresp,
  output logic        cfg_arvalid,
  input  logic        cfg_arready,
  output logic [7:0]  cfg_araddr,
  input  logic        cfg_rvalid,
  output logic        cfg_rready,
  input  logic [31:0] cfg_rdata,
  input  logic [1:0]  cfg_rresp
);
  import rdd_bench_pkg::*;

  localparam int IDLE = 0;
  localparam int WRITE = 1;
  localparam int READ = 2;

  int  state = IDLE;
  bit  address_done = 0;
  bit  data_done = 0;
  int  reset_edges = 0;
  int  split_wait = 0;
  bit  data_later = 0;
  logic [31:0] held_data = '0;
  logic [3:0]  held_strobe = '0;

  initial begin
    cfg_awvalid = 1'b0;
    cfg_awaddr = '0;
    cfg_wvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr = '0;
    cfg_rready = 1'b0;
  end

  function automatic void complete(logic [31:0] data, bit cut);
    cfg_results[cfg_completed] = data;
    cfg_cut[cfg_completed] = cut;
    cfg_done_cycle[cfg_completed] = core_cycle;
    cfg_completed++;
    state = IDLE;
    address_done = 0;
    data_done = 0;
    split_wait = 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      go_writes = 0;
      // a transfer at the first edge may still be performed
      if (reset_edges > 0 && ((cfg_awvalid && cfg_awready) || (cfg_wvalid && cfg_wready)
                              || (cfg_arvalid && cfg_arready)))
        fail("a configuration transfer accepted during rst_cfg_n");
      if (reset_edges > 1 && (cfg_awready || cfg_wready || cfg_arready))
        fail($sformatf("configuration ready high during rst_cfg_n (aw %0d w %0d ar %0d)", cfg_awready,
                       cfg_wready, cfg_arready));
      if (reset_edges > 1 && (cfg_bvalid || cfg_rvalid))
        fail($sformatf("configuration response valid during rst_cfg_n (b %0d r %0d)", cfg_bvalid, cfg_rvalid));
    end else begin
      reset_edges <= 0;
    end

    // handshakes at this edge
    if (cfg_awvalid && cfg_awready) begin
      address_done = 1;
      cfg_awvalid <= 1'b0;
    end
    if (cfg_wvalid && cfg_wready) begin
      data_done = 1;
      cfg_wvalid <= 1'b0;
    end
    if (cfg_arvalid && cfg_arready) begin
      address_done = 1;
      cfg_arvalid <= 1'b0;
    end
    if (cfg_bvalid && cfg_bready) begin
      if (state != WRITE || !address_done || !data_done)
        fail("write response without a complete write");
      else if (cfg_bresp != 2'b00)
        fail($sformatf("write response %0d, not OKAY", cfg_bresp));
      if (state == WRITE && cfg_awaddr == CMD_GO && held_data[0] && held_strobe[0])
        go_writes++;
      if (state == WRITE)
        complete('0, 0);
    end
    if (cfg_rvalid && cfg_rready) begin
      if (state != READ || !address_done)
        fail("read data without a read address");
      else if (cfg_rresp != 2'b00)
        fail($sformatf("read response %0d, not OKAY", cfg_rresp));
      if (state == READ)
        complete(cfg_rdata, 0);
    end

    // A reset cuts an access that the block has taken in part. One not yet
    // taken stays presented, because no port may accept it during the reset.
    if (!rst_n && state != IDLE && (address_done || data_done)) begin
      cfg_awvalid <= 1'b0;
      cfg_wvalid <= 1'b0;
      cfg_arvalid <= 1'b0;
      complete('0, 1);
    end

    // second half of a split write
    if (state == WRITE && split_wait > 0) begin
      split_wait--;
      if (split_wait == 0) begin
        if (data_later) begin
          cfg_wvalid <= 1'b1;
          cfg_wdata <= held_data;
          cfg_wstrb <= held_strobe;
        end else begin
          cfg_awvalid <= 1'b1;
        end
      end
    end

    // next access
    if (state == IDLE && cfg_queue.size() > 0 && cfg_completed < cfg_tickets) begin
      access_t access;
      access = cfg_queue.pop_front();
      if (access.write) begin
        state = WRITE;
        split_wait = (cfg_split > 0) ? int'($urandom_range(cfg_split, 1)) : 0;
        data_later = (cfg_split_order == 0) ? ($urandom_range(1) == 0) : (cfg_split_order == 1);
        held_data = access.data;
        held_strobe = access.strobe;
        cfg_awaddr <= access.address;
        if (split_wait == 0 || data_later)
          cfg_awvalid <= 1'b1;
        if (split_wait == 0 || !data_later) begin
          cfg_wvalid <= 1'b1;
          cfg_wdata <= access.data;
          cfg_wstrb <= access.strobe;
        end
      end else begin
        state = READ;
        cfg_arvalid <= 1'b1;
        cfg_araddr <= access.address;
      end
    end

    // no response is taken while the block's registers may still hold their start values
    cfg_bready <= rst_n && ($urandom_range(99) >= cfg_response_stall);
    cfg_rready <= rst_n && ($urandom_range(99) >= cfg_response_stall);
  end

endmodule
