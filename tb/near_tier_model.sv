`timescale 1ns/1ps
// Near-tier controller and memory model
module near_tier_model (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         near_req_valid,
  output logic         near_req_ready,
  input  logic         near_req_write,
  input  logic [29:0]  near_req_addr,
  input  logic [15:0]  near_req_tag,
  input  logic [63:0]  near_req_byte_en,
  input  logic [511:0] near_req_data,
  output logic         near_rsp_valid,
  input  logic         near_rsp_ready,
  output logic [15:0]  near_rsp_tag,
  output logic [511:0] near_rsp_data
);
  import reference_model::*;

  typedef struct {
    logic [15:0] tag;
    line_t       data;
    longint      due;
  } read_t;

  line_t mem [logic [29:0]];
  read_t pending [$];
  bit presenting = 0;
  longint cycle = 0;

  // knobs
  int ready_percent = 100;
  bit stall = 0;
  int latency_min = 2;
  int latency_max = 2;
  int next_latency = -1;

  // records
  longint writes_done = 0;
  longint reads_accepted = 0;
  int frame_writes [int];

  initial begin
    near_req_ready = 1'b0;
    near_rsp_valid = 1'b0;
    near_rsp_tag = '0;
    near_rsp_data = '0;
  end

  function automatic line_t line_of(logic [29:0] address);
    if (mem.exists(address))
      return mem[address];
    return near_pattern(address);
  endfunction

  function automatic int outstanding();
    return pending.size() + (presenting ? 1 : 0);
  endfunction

  always @(posedge core_clk) begin
    read_t entry;
    int latency;
    int chosen;
    int count;
    cycle++;
    if (!core_rst_n) begin
      pending.delete();
      presenting = 0;
      near_rsp_valid <= 1'b0;
      near_req_ready <= 1'b1;
    end else begin
      if (near_req_valid && near_req_ready) begin
        if (near_req_write) begin
          mem[near_req_addr] = merge_line(line_of(near_req_addr), near_req_data, near_req_byte_en);
          writes_done++;
          if (frame_writes.exists(int'(near_req_addr[29:6])))
            frame_writes[int'(near_req_addr[29:6])]++;
          else
            frame_writes[int'(near_req_addr[29:6])] = 1;
        end else begin
          latency = latency_min + urand(latency_max - latency_min + 1);
          if (next_latency >= 0) begin
            latency = next_latency;
            next_latency = -1;
          end
          entry.tag = near_req_tag;
          entry.data = line_of(near_req_addr);
          entry.due = cycle + latency;
          pending.push_back(entry);
          reads_accepted++;
        end
      end

      if (near_rsp_valid && near_rsp_ready)
        presenting = 0;

      // answer in any order once due
      if (!presenting) begin
        chosen = -1;
        count = 0;
        foreach (pending[index])
          if (pending[index].due <= cycle) begin
            count++;
            if (urand(count) == 0)
              chosen = index;
          end
        if (chosen >= 0) begin
          near_rsp_valid <= 1'b1;
          near_rsp_tag <= pending[chosen].tag;
          near_rsp_data <= pending[chosen].data;
          pending.delete(chosen);
          presenting = 1;
        end else
          near_rsp_valid <= 1'b0;
      end

      near_req_ready <= !stall && (urand(100) < ready_percent);
    end
  end

endmodule
