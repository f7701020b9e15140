module rdd_pyramid_bank (
  input  logic        clk_core,
  input  logic        clk_pyramid,
  input  logic        rst_n,
  input  logic        pyramid_en,

  input  logic        wr_fine_valid,
  input  logic        wr_fine_hi,
  input  logic [8:0]  wr_fine_addr,
  input  logic [1:0]  wr_fine_lane,
  input  logic [15:0] wr_fine_minmax,
  input  logic [15:0] wr_fine_mean,
  input  logic        wr_coarse_valid,
  input  logic [6:0]  wr_coarse_addr,
  input  logic [1:0]  wr_coarse_lane,
  input  logic [15:0] wr_coarse_minmax,
  input  logic [11:0] wr_coarse_mean,

  input  logic        pyr_rd_valid,
  output logic        pyr_rd_ready,
  input  logic [1:0]  pyr_rd_level,
  input  logic [1:0]  pyr_rd_channel,
  input  logic [9:0]  pyr_rd_index,

  output logic        read_pending,
  output logic        pyr_rsp_valid,
  output logic [7:0]  pyr_rsp_min,
  output logic [7:0]  pyr_rsp_max,
  output logic [15:0] pyr_rsp_mean
);

  localparam int LO = 0;
  localparam int HI = 1;
  localparam int COARSE = 2;

  // arbitration, a write always wins its macros
  logic       write_lo;
  logic       write_hi;
  logic       write_coarse;
  logic [2:0] read_group;
  logic [8:0] read_addr;
  logic       read_take;

  assign write_lo = wr_fine_valid && pyramid_en && !wr_fine_hi;
  assign write_hi = wr_fine_valid && pyramid_en && wr_fine_hi;
  assign write_coarse = wr_coarse_valid && pyramid_en;

  always_comb begin
    read_group = '0;
    read_addr = '0;
    case (pyr_rd_level)
      2'd1: begin
        read_group[LO] = !pyr_rd_index[9];
        read_group[HI] = pyr_rd_index[9];
        read_addr = pyr_rd_index[8:0];
      end
      2'd2: begin
        read_group[COARSE] = 1'b1;
        read_addr = {3'b000, pyr_rd_index[5:0]};
      end
      2'd3: begin
        read_group[COARSE] = 1'b1;
        read_addr = {3'b001, 4'b0000, pyr_rd_index[1:0]};
      end
      default: begin
        read_group = '0;
      end
    endcase
  end

  assign pyr_rd_ready = !((read_group[LO] && write_lo) || (read_group[HI] && write_hi)
                          || (read_group[COARSE] && write_coarse));
  assign read_take = pyr_rd_valid && pyr_rd_ready;

  // macro pin registers shared by both regions, ungated
  logic [2:0]      men_q;
  logic [2:0]      wen_q;
  logic [2:0]      ren_q;
  logic [2:0][8:0] addr_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= '0;
      wen_q <= '0;
      ren_q <= '0;
      addr_q <= '0;
    end else begin
      men_q[LO] <= write_lo || (read_take && read_group[LO]);
      wen_q[LO] <= write_lo;
      ren_q[LO] <= !write_lo && read_take && read_group[LO];
      addr_q[LO] <= write_lo ? wr_fine_addr : read_addr;

      men_q[HI] <= write_hi || (read_take && read_group[HI]);
      wen_q[HI] <= write_hi;
      ren_q[HI] <= !write_hi && read_take && read_group[HI];
      addr_q[HI] <= write_hi ? wr_fine_addr : read_addr;

      men_q[COARSE] <= write_coarse || (read_take && read_group[COARSE]);
      wen_q[COARSE] <= write_coarse;
      ren_q[COARSE] <= !write_coarse && read_take && read_group[COARSE];
      addr_q[COARSE] <= write_coarse ? {2'b00, wr_coarse_addr} : read_addr;
    end
  end

  // write data and lane masks, behind the pyramid gate
  logic [15:0]     lo_minmax_din_q;
  logic [15:0]     lo_mean_din_q;
  logic [15:0]     hi_minmax_din_q;
  logic [15:0]     hi_mean_din_q;
  logic [15:0]     coarse_minmax_din_q;
  logic [11:0]     coarse_mean_din_q;
  logic [2:0][3:0] lane_q;

  always_ff @(posedge clk_pyramid or negedge rst_n) begin
    if (!rst_n) begin
      lo_minmax_din_q <= '0;
      lo_mean_din_q <= '0;
      hi_minmax_din_q <= '0;
      hi_mean_din_q <= '0;
      coarse_minmax_din_q <= '0;
      coarse_mean_din_q <= '0;
      lane_q <= '0;
    end else begin
      if (write_lo) begin
        lo_minmax_din_q <= wr_fine_minmax;
        lo_mean_din_q <= wr_fine_mean;
        lane_q[LO] <= 4'b0001 << wr_fine_lane;
      end
      if (write_hi) begin
        hi_minmax_din_q <= wr_fine_minmax;
        hi_mean_din_q <= wr_fine_mean;
        lane_q[HI] <= 4'b0001 << wr_fine_lane;
      end
      if (write_coarse) begin
        coarse_minmax_din_q <= wr_coarse_minmax;
        coarse_mean_din_q <= wr_coarse_mean;
        lane_q[COARSE] <= 4'b0001 << wr_coarse_lane;
      end
    end
  end

  // one lane is written at a time, so every lane carries the same data
  logic [2:0][63:0] mask16;
  logic [47:0]      mask12;

  logic [3:0] lane_lo;
  logic [3:0] lane_hi;
  logic [3:0] lane_coarse;

  assign lane_lo = lane_q[LO];
  assign lane_hi = lane_q[HI];
  assign lane_coarse = lane_q[COARSE];
  assign mask16[LO] = {{16{lane_lo[3]}}, {16{lane_lo[2]}}, {16{lane_lo[1]}}, {16{lane_lo[0]}}};
  assign mask16[HI] = {{16{lane_hi[3]}}, {16{lane_hi[2]}}, {16{lane_hi[1]}}, {16{lane_hi[0]}}};
  assign mask16[COARSE] = {{16{lane_coarse[3]}}, {16{lane_coarse[2]}}, {16{lane_coarse[1]}}, {16{lane_coarse[0]}}};
  assign mask12 = {{12{lane_coarse[3]}}, {12{lane_coarse[2]}}, {12{lane_coarse[1]}}, {12{lane_coarse[0]}}};

  logic [63:0] lo_minmax_dout;
  logic [63:0] lo_mean_dout;
  logic [63:0] hi_minmax_dout;
  logic [63:0] hi_mean_dout;
  logic [63:0] coarse_minmax_dout;
  logic [47:0] coarse_mean_dout;

  rdd_sram_512x64 u_pyr_minmax_lo (
    .clk(clk_core),
    .men(men_q[LO]),
    .wen(wen_q[LO]),
    .ren(ren_q[LO]),
    .addr(addr_q[LO]),
    .din({4{lo_minmax_din_q}}),
    .bm(mask16[LO]),
    .dout(lo_minmax_dout)
  );

  rdd_sram_512x64 u_pyr_minmax_hi (
    .clk(clk_core),
    .men(men_q[HI]),
    .wen(wen_q[HI]),
    .ren(ren_q[HI]),
    .addr(addr_q[HI]),
    .din({4{hi_minmax_din_q}}),
    .bm(mask16[HI]),
    .dout(hi_minmax_dout)
  );

  rdd_sram_512x64 u_pyr_mean_lo (
    .clk(clk_core),
    .men(men_q[LO]),
    .wen(wen_q[LO]),
    .ren(ren_q[LO]),
    .addr(addr_q[LO]),
    .din({4{lo_mean_din_q}}),
    .bm(mask16[LO]),
    .dout(lo_mean_dout)
  );

  rdd_sram_512x64 u_pyr_mean_hi (
    .clk(clk_core),
    .men(men_q[HI]),
    .wen(wen_q[HI]),
    .ren(ren_q[HI]),
    .addr(addr_q[HI]),
    .din({4{hi_mean_din_q}}),
    .bm(mask16[HI]),
    .dout(hi_mean_dout)
  );

  rdd_sram_256x64 u_pyr_coarse_minmax (
    .clk(clk_core),
    .men(men_q[COARSE]),
    .wen(wen_q[COARSE]),
    .ren(ren_q[COARSE]),
    .addr(addr_q[COARSE][7:0]),
    .din({4{coarse_minmax_din_q}}),
    .bm(mask16[COARSE]),
    .dout(coarse_minmax_dout)
  );

  rdd_sram_256x48 u_pyr_coarse_mean (
    .clk(clk_core),
    .men(men_q[COARSE]),
    .wen(wen_q[COARSE]),
    .ren(ren_q[COARSE]),
    .addr(addr_q[COARSE][7:0]),
    .din({4{coarse_mean_din_q}}),
    .bm(mask12),
    .dout(coarse_mean_dout)
  );

  // read data is captured right at the macro pins behind the pyramid gate, which a
  // read in flight holds open, and the macro outputs hold between reads
  logic [63:0] lo_minmax_q;
  logic [63:0] lo_mean_q;
  logic [63:0] hi_minmax_q;
  logic [63:0] hi_mean_q;
  logic [63:0] coarse_minmax_q;
  logic [47:0] coarse_mean_q;

  always_ff @(posedge clk_pyramid or negedge rst_n) begin
    if (!rst_n) begin
      lo_minmax_q <= '0;
      lo_mean_q <= '0;
      hi_minmax_q <= '0;
      hi_mean_q <= '0;
      coarse_minmax_q <= '0;
      coarse_mean_q <= '0;
    end else begin
      lo_minmax_q <= lo_minmax_dout;
      lo_mean_q <= lo_mean_dout;
      hi_minmax_q <= hi_minmax_dout;
      hi_mean_q <= hi_mean_dout;
      coarse_minmax_q <= coarse_minmax_dout;
      coarse_mean_q <= coarse_mean_dout;
    end
  end

  // read response timing: request, macro read, capture
  logic            request_valid_q;
  logic [2:0]      request_group_q;
  logic [1:0]      request_lane_q;
  logic            access_valid_q;
  logic [2:0]      access_group_q;
  logic [1:0]      access_lane_q;
  logic [2:0][3:0] pick_q;

  // one select flop per macro group and lane keeps each select at 32 loads
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_group_q <= '0;
      request_lane_q <= '0;
      access_valid_q <= 1'b0;
      access_group_q <= '0;
      access_lane_q <= '0;
      pyr_rsp_valid <= 1'b0;
      pick_q <= '0;
    end else begin
      request_valid_q <= read_take;
      request_group_q <= read_group;
      request_lane_q <= pyr_rd_channel;
      access_valid_q <= request_valid_q;
      access_group_q <= request_group_q;
      access_lane_q <= request_lane_q;
      pyr_rsp_valid <= access_valid_q;
      for (int group = 0; group < 3; group++) begin
        pick_q[group] <= access_group_q[group] ? (4'b0001 << access_lane_q) : 4'b0000;
      end
    end
  end

  logic [15:0] minmax;

  assign read_pending = access_valid_q;

  always_comb begin
    minmax = '0;
    pyr_rsp_mean = '0;
    for (int lane = 0; lane < 4; lane++) begin
      minmax = minmax | (lo_minmax_q[16*lane +: 16] & {16{pick_q[LO][lane]}})
               | (hi_minmax_q[16*lane +: 16] & {16{pick_q[HI][lane]}})
               | (coarse_minmax_q[16*lane +: 16] & {16{pick_q[COARSE][lane]}});
      pyr_rsp_mean = pyr_rsp_mean | (lo_mean_q[16*lane +: 16] & {16{pick_q[LO][lane]}})
                     | (hi_mean_q[16*lane +: 16] & {16{pick_q[HI][lane]}})
                     | {4'b0000, coarse_mean_q[12*lane +: 12] & {12{pick_q[COARSE][lane]}}};
    end
  end

  assign pyr_rsp_min = minmax[7:0];
  assign pyr_rsp_max = minmax[15:8];

endmodule
