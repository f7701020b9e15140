module rdd_hub (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [27:0]  rd_req_addr,
  input  logic [5:0]   rd_req_tag,
  output logic         rd_rsp_valid,
  input  logic         rd_rsp_ready,
  output logic [5:0]   rd_rsp_tag,
  output logic [127:0] rd_rsp_data
);
  import rdd_bench_pkg::*;

  typedef struct {
    logic [5:0]      tag;
    logic [127:0]    data;
    longint unsigned due;
  } pending_t;

  pending_t pending[$];
  bit       tag_busy[64] = '{default: 0};
  int       reset_edges = 0;
  logic     held_valid = 0;
  logic     idle_ready_low = 0;
  logic [27:0] held_address = '0;
  logic [5:0]  held_tag = '0;
  int          last_tag = -1;
  int          stall_left = 0;

  initial begin
    rd_req_ready = 1'b0;
    rd_rsp_valid = 1'b0;
    rd_rsp_tag = '0;
    rd_rsp_data = '0;
  end

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      // the hub is reset with the core and forgets every request
      reset_edges <= reset_edges + 1;
      if (reset_edges > 0 && rd_req_valid)
        fail("rd_req_valid high during rst_core_n");
      if (reset_edges > 0 && rd_rsp_ready)
        fail("rd_rsp_ready high during rst_core_n");
      readout_idle = 0;
      pending.delete();
      for (int tag = 0; tag < 64; tag++)
        tag_busy[tag] = 0;
      hub_outstanding = 0;
      last_tag = -1;
      held_valid <= 1'b0;
      rd_rsp_valid <= 1'b0;
      rd_req_ready <= 1'b1;
    end else begin
      bit slot_free;
      reset_edges <= 0;

      // rd_rsp_ready is high while no readout is active (interface reference)
      if (readout_idle)
        hub_idle_cycles++;
      if (readout_idle && !rd_rsp_ready) begin
        if (!idle_ready_low)
          fail("rd_rsp_ready low while no readout is active");
        idle_ready_low <= 1'b1;
      end else begin
        idle_ready_low <= 1'b0;
      end

      // request stability while not accepted
      if (held_valid && (!rd_req_valid || rd_req_addr != held_address || rd_req_tag != held_tag))
        fail($sformatf("read request tag %0d withdrawn or changed before it was accepted", held_tag));
      held_valid <= rd_req_valid && !rd_req_ready;
      held_address <= rd_req_addr;
      held_tag <= rd_req_tag;

      // cycles in which nothing moves
      hub_waiting = pending.size();
      hub_refused = (rd_rsp_valid && !rd_rsp_ready) ? hub_refused + 1 : 0;

      // response accepted
      slot_free = !rd_rsp_valid;
      if (rd_rsp_valid && rd_rsp_ready) begin
        tag_busy[rd_rsp_tag] = 0;
        hub_outstanding--;
        hub_responses++;
        slot_free = 1;
      end

      // request accepted
      if (rd_req_valid && rd_req_ready) begin
        pending_t entry;
        int unsigned address;
        address = int'(rd_req_addr);
        // a readout may begin again at tag 0 once nothing is outstanding
        if (last_tag >= 0 && int'(rd_req_tag) != (last_tag + 1) % 64 && !(rd_req_tag == 0 && hub_outstanding == 0))
          fail($sformatf("tag %0d issued after tag %0d", rd_req_tag, last_tag));
        last_tag = int'(rd_req_tag);
        if (tag_busy[rd_req_tag])
          fail($sformatf("tag %0d issued while outstanding", rd_req_tag));
        if (hub_outstanding >= 64)
          fail("more than 64 reads outstanding");
        if (!hub_memory.exists(address)) begin
          fail($sformatf("read of word 0x%07h, which was never acquired", address));
          entry.data = '0;
        end else begin
          entry.data = hub_memory[address];
        end
        entry.tag = rd_req_tag;
        entry.due = core_cycle + longint'($urandom_range(hub_latency_max, hub_latency_min)) - 1;
        pending.push_back(entry);
        tag_busy[rd_req_tag] = 1;
        hub_outstanding++;
        if (hub_outstanding > hub_peak_outstanding)
          hub_peak_outstanding = hub_outstanding;
        hub_requests.push_back(int'(address));
        hub_request_cycle.push_back(core_cycle);
        hub_tags.push_back(int'(rd_req_tag));
      end

      // next response, held until accepted
      if (slot_free) begin
        int chosen;
        chosen = -1;
        if ($urandom_range(99) >= hub_response_stall) begin
          if (hub_reorder) begin
            int ready_count;
            ready_count = 0;
            foreach (pending[index])
              if (pending[index].due <= core_cycle)
                ready_count++;
            if (ready_count > 0) begin
              int pick;
              pick = int'($urandom_range(ready_count - 1));
              foreach (pending[index]) begin
                if (pending[index].due <= core_cycle) begin
                  if (pick == 0 && chosen < 0)
                    chosen = index;
                  pick--;
                end
              end
            end
          end else if (pending.size() > 0 && pending[0].due <= core_cycle) begin
            chosen = 0;
          end
        end
        if (chosen >= 0) begin
          rd_rsp_valid <= 1'b1;
          rd_rsp_tag <= pending[chosen].tag;
          rd_rsp_data <= pending[chosen].data;
          pending.delete(chosen);
        end else begin
          rd_rsp_valid <= 1'b0;
        end
      end

      // stalls of 1 to hub_stall_length cycles
      if (stall_left > 0) begin
        stall_left <= stall_left - 1;
        rd_req_ready <= 1'b0;
      end else if ($urandom_range(99) < hub_request_stall) begin
        stall_left <= int'($urandom_range(hub_stall_length, 1)) - 1;
        rd_req_ready <= 1'b0;
      end else begin
        rd_req_ready <= 1'b1;
      end
    end
  end

endmodule
