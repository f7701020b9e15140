module rdd_reorder_buffer (
  input  logic         clk_core,
  input  logic         clk_zoom,
  input  logic         rst_n,
  input  logic         zoom_en,
  input  logic         rdo_start,
  input  logic         rdo_run,

  input  logic         rd_rsp_valid,
  output logic         rd_rsp_ready,
  input  logic [5:0]   rd_rsp_tag,
  input  logic [127:0] rd_rsp_data,
  output logic         rd_rsp_fire,

  output logic         word_valid,
  output logic [127:0] word_data,
  input  logic         word_take
);

  // response port register and its skid entry, ungated
  logic         port_valid_q;
  logic [5:0]   port_tag_q;
  logic [127:0] port_data_q;
  logic         skid_valid_q;
  logic [5:0]   skid_tag_q;
  logic [127:0] skid_data_q;
  logic         port_pop;
  logic         discard;

  assign rd_rsp_fire = rd_rsp_valid && rd_rsp_ready;
  assign discard = !rdo_run;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_tag_q <= '0;
      port_data_q <= '0;
      skid_valid_q <= 1'b0;
      skid_tag_q <= '0;
      skid_data_q <= '0;
      rd_rsp_ready <= 1'b0;
    end else begin
      if (!port_valid_q || port_pop) begin
        port_valid_q <= skid_valid_q || rd_rsp_fire;
        if (skid_valid_q) begin
          port_tag_q <= skid_tag_q;
          port_data_q <= skid_data_q;
        end else if (rd_rsp_fire) begin
          port_tag_q <= rd_rsp_tag;
          port_data_q <= rd_rsp_data;
        end
      end

      if (rd_rsp_fire && port_valid_q && (skid_valid_q || !port_pop)) begin
        skid_valid_q <= 1'b1;
        skid_tag_q <= rd_rsp_tag;
        skid_data_q <= rd_rsp_data;
      end else if (port_pop) begin
        skid_valid_q <= 1'b0;
      end

      // ready stays high while one entry is free after this edge
      rd_rsp_ready <= !(port_valid_q && skid_valid_q && !port_pop)
                      && !(rd_rsp_fire && port_valid_q && !port_pop);
    end
  end

  // order state, behind the zoom gate
  logic [5:0]   head_q;
  logic [63:0]  stored_q;
  logic         capture_valid_q;
  logic [127:0] capture_data_q;
  logic         read_pending_q;
  logic [5:0]   read_tag;
  logic         port_is_head;
  logic         port_is_next;
  logic         capture_take;
  logic         read_moves;
  logic         read_go;
  logic         write_go;
  logic [127:0] read_data;

  assign read_tag = head_q + 6'(capture_valid_q) + 6'(read_pending_q);
  assign port_is_head = port_valid_q && (port_tag_q == head_q);
  assign port_is_next = port_valid_q && (port_tag_q == read_tag);

  assign word_valid = capture_valid_q || port_is_head;
  assign word_data = capture_valid_q ? capture_data_q : port_data_q;
  assign capture_take = word_take && capture_valid_q;
  assign read_moves = read_pending_q && (!capture_valid_q || capture_take);

  // a stored word next in order is read first; a response waits when it is next in order
  assign read_go = zoom_en && !discard && stored_q[read_tag] && (!read_pending_q || read_moves);
  assign write_go = zoom_en && !discard && port_valid_q && !port_is_head && !port_is_next && !read_go;
  assign port_pop = port_valid_q && (discard || (zoom_en && ((word_take && !capture_valid_q) || write_go)));

  always_ff @(posedge clk_zoom or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
      stored_q <= '0;
      capture_valid_q <= 1'b0;
      capture_data_q <= '0;
      read_pending_q <= 1'b0;
    end else if (rdo_start) begin
      head_q <= '0;
      stored_q <= '0;
      capture_valid_q <= 1'b0;
      read_pending_q <= 1'b0;
    end else begin
      head_q <= head_q + 6'(word_take);
      if (write_go) begin
        stored_q[port_tag_q] <= 1'b1;
      end
      if (read_go) begin
        stored_q[read_tag] <= 1'b0;
      end
      if (read_moves) begin
        capture_valid_q <= 1'b1;
        capture_data_q <= read_data;
      end else if (capture_take) begin
        capture_valid_q <= 1'b0;
      end
      read_pending_q <= read_go || (read_pending_q && !read_moves);
    end
  end

  // macro pair, one word per tag
  logic [5:0] macro_addr;
  logic       macro_enable;

  assign macro_addr = read_go ? read_tag : port_tag_q;
  assign macro_enable = read_go || write_go;

  rdd_sram_64x64 u_rob_lo (
    .clk(clk_core),
    .men(macro_enable),
    .wen(write_go),
    .ren(read_go),
    .addr(macro_addr),
    .din(port_data_q[63:0]),
    .dout(read_data[63:0])
  );

  rdd_sram_64x64 u_rob_hi (
    .clk(clk_core),
    .men(macro_enable),
    .wen(write_go),
    .ren(read_go),
    .addr(macro_addr),
    .din(port_data_q[127:64]),
    .dout(read_data[127:64])
  );

endmodule
