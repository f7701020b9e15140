module rdd_async_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 8,
  parameter int WRITES = 1,
  parameter bit DROP_WHEN_FULL = 1'b1
) (
  input  logic                           wr_clk,
  input  logic                           wr_store_clk,
  input  logic                           wr_rst_n,
  input  logic [WRITES-1:0]              wr_valid,
  input  logic [WRITES-1:0][WIDTH-1:0]   wr_data,
  output logic [$clog2(DEPTH):0]         wr_free,
  output logic                           wr_pending,

  input  logic                           rd_clk,
  input  logic                           rd_rst_n,
  output logic                           rd_valid,
  input  logic                           rd_ready,
  output logic [WIDTH-1:0]               rd_data
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] value;
    for (int i = 0; i < PTR_BITS; i++) begin
      value[i] = ^(gray >> i);
    end
    return value;
  endfunction

  logic [DEPTH-1:0][WIDTH-1:0] store_q;
  logic [PTR_BITS-1:0]         rd_ptr_q;
  logic [PTR_BITS-1:0]         rd_ptr_next;
  logic [PTR_BITS-1:0]         rd_gray_q;
  logic [PTR_BITS-1:0]         rd_gray_next;
  logic [PTR_BITS-1:0]         pub_gray_sync;
  logic                        empty_q;

  // write side
  logic [PTR_BITS-1:0] wr_ptr_q;
  logic [PTR_BITS-1:0] wr_ptr_next;
  logic [PTR_BITS-1:0] pub_ptr_q;
  logic [PTR_BITS-1:0] pub_ptr_next;
  logic [PTR_BITS-1:0] pub_gray_q;
  logic [PTR_BITS-1:0] rd_gray_sync;
  logic [PTR_BITS-1:0] rd_ptr_seen;
  logic [PTR_BITS-1:0] write_count;
  logic [WRITES-1:0]   write_lane;

  rdd_sync #(
    .WIDTH(PTR_BITS)
  ) u_rd_ptr_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray_q),
    .q(rd_gray_sync)
  );

  assign rd_ptr_seen = from_gray(rd_gray_sync);
  assign wr_free = PTR_BITS'(DEPTH) - (wr_ptr_q - rd_ptr_seen);
  assign wr_pending = pub_ptr_q != wr_ptr_q;

  // Lanes beyond the free space are dropped, unless the writer never offers more
  // than wr_free, which keeps the free count off the storage enables.
  always_comb begin
    write_count = '0;
    for (int lane = 0; lane < WRITES; lane++) begin
      write_count = write_count + PTR_BITS'(write_lane[lane]);
    end
  end

  assign wr_ptr_next = wr_ptr_q + write_count;

  // the pointer seen by the read side steps by one a cycle, so it stays a Gray sequence
  assign pub_ptr_next = (pub_ptr_q != wr_ptr_next) ? pub_ptr_q + 1'b1 : pub_ptr_q;

  // the write position is also held one-hot, for the storage enables
  logic [DEPTH-1:0] slot_q;
  logic [DEPTH-1:0] slot_next;

  always_comb begin
    slot_next = slot_q;
    for (int count = 1; count <= WRITES; count++) begin
      if (write_count == PTR_BITS'(count)) begin
        slot_next = (slot_q << count) | (slot_q >> (DEPTH - count));
      end
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr_q <= '0;
      slot_q <= DEPTH'(1);
      pub_ptr_q <= '0;
      pub_gray_q <= '0;
    end else begin
      wr_ptr_q <= wr_ptr_next;
      slot_q <= slot_next;
      pub_ptr_q <= pub_ptr_next;
      pub_gray_q <= to_gray(pub_ptr_next);
    end
  end

  // storage
  logic [DEPTH-1:0]            entry_write;
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;

  generate
    if (WRITES == 1) begin : g_open_slot
      // A single writer stores into the open slot in every cycle, valid or not, so
      // wr_valid reaches only the pointers. The slot is open only while the FIFO has
      // room, judged a cycle early from the synchronized read pointer, so the unread
      // head is never overwritten and a write to a full FIFO is dropped.
      logic [DEPTH-1:0]    open_q;
      logic [PTR_BITS-1:0] used;
      logic                room;
      logic                room_next;

      assign used = wr_ptr_q - rd_ptr_seen;
      assign room = open_q != '0;
      assign room_next = write_lane[0] ? (used < PTR_BITS'(DEPTH - 1)) : (used < PTR_BITS'(DEPTH));

      always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
          open_q <= DEPTH'(1);
        end else begin
          open_q <= slot_next & {DEPTH{room_next}};
        end
      end

      assign write_lane[0] = wr_valid[0] && (room || !DROP_WHEN_FULL);
      assign entry_write = open_q;
    end else begin : g_slot_strobe
      for (genvar lane = 0; lane < WRITES; lane++) begin : g_lane
        assign write_lane[lane] = wr_valid[lane] && (!DROP_WHEN_FULL || (PTR_BITS'(lane) < wr_free));
      end

      always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
          entry_write[i] = 1'b0;
          for (int lane = 0; lane < WRITES; lane++) begin
            entry_write[i] = entry_write[i] || (slot_q[(i + DEPTH - lane) % DEPTH] && write_lane[lane]);
          end
        end
      end
    end
  endgenerate

  generate
    if (DEPTH % WRITES == 0) begin : g_banked
      // entry i is written only from bank i % WRITES, so one lane rotation serves every entry
      logic [WRITES-1:0][WIDTH-1:0] bank_data;

      always_comb begin
        bank_data = wr_data;
        for (int lane = 0; lane < WRITES; lane++) begin
          bank_data[(wr_ptr_q + PTR_BITS'(lane)) % PTR_BITS'(WRITES)] = wr_data[lane];
        end
        for (int i = 0; i < DEPTH; i++) begin
          entry_data[i] = bank_data[i % WRITES];
        end
      end
    end else begin : g_direct
      always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
          entry_data[i] = '0;
          for (int lane = 0; lane < WRITES; lane++) begin
            entry_data[i] = entry_data[i] | (wr_data[lane] & {WIDTH{slot_q[(i + DEPTH - lane) % DEPTH]}});
          end
        end
      end
    end
  endgenerate

  always_ff @(posedge wr_store_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      store_q <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_write[i]) begin
          store_q[i] <= entry_data[i];
        end
      end
    end
  end

  // read side

  rdd_sync #(
    .WIDTH(PTR_BITS)
  ) u_wr_ptr_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(pub_gray_q),
    .q(pub_gray_sync)
  );

  // the read position is held one-hot for the data select
  logic [DEPTH-1:0] rd_slot_q;
  logic             rd_take;

  assign rd_valid = !empty_q;
  assign rd_take = rd_valid && rd_ready;
  assign rd_ptr_next = rd_ptr_q + PTR_BITS'(rd_take);
  assign rd_gray_next = to_gray(rd_ptr_next);

  always_comb begin
    rd_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      rd_data = rd_data | (store_q[i] & {WIDTH{rd_slot_q[i]}});
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr_q <= '0;
      rd_slot_q <= DEPTH'(1);
      rd_gray_q <= '0;
      empty_q <= 1'b1;
    end else begin
      rd_ptr_q <= rd_ptr_next;
      if (rd_take) begin
        rd_slot_q <= {rd_slot_q[DEPTH-2:0], rd_slot_q[DEPTH-1]};
      end
      rd_gray_q <= rd_gray_next;
      empty_q <= rd_gray_next == pub_gray_sync;
    end
  end

endmodule
