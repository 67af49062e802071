// Command unit: answers CfgRd with the status line and runs CfgWr commands,
// one message at a time. PROMOTE and UNMAP are handed to the core and answered
// when it reports cmd_done, every other message is answered the cycle after it
// arrives. The unit also keeps the status counters and the sticky error flags.
module command_unit
  import lugano_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // configuration messages from ingress
  input  logic                    cfg_valid,
  output logic                    cfg_ready,
  input  logic [2:0]              cfg_opcode,
  input  logic [TAG_BITS-1:0]     cfg_tag,
  input  logic [3:0]              cfg_command,
  input  logic [PAGE_BITS-1:0]    cfg_page,
  input  logic [FRAME_BITS-1:0]   cfg_frame,
  output logic                    cfg_busy,

  // command to the core
  output logic                    cmd_valid,
  input  logic                    cmd_ready,
  output logic                    cmd_promote,
  output logic [PAGE_BITS-1:0]    cmd_page,
  output logic [FRAME_BITS-1:0]   cmd_frame,
  input  logic                    cmd_done,
  input  logic [7:0]              cmd_error,

  // status sources
  input  logic [63:0]             slot_busy_mask,
  input  logic                    ev_completed,
  input  logic                    ev_park,
  input  logic                    ev_demand,
  input  logic                    ev_read,
  input  logic                    ev_write,
  input  logic                    far_draining,
  input  logic                    far_in_reset,

  // response to egress
  output logic                    cr_valid,
  input  logic                    cr_ready,
  output logic [1:0]              cr_opcode,
  output logic [TAG_BITS-1:0]     cr_tag,
  output logic [511:0]            cr_data
);

  localparam logic [63:0] SLOT_MASK = (SLOTS >= 64) ? '1 : ((64'd1 << SLOTS) - 64'd1);

  logic                    req_pending;
  logic [2:0]              req_opcode;
  logic [3:0]              req_command;
  logic                    cmd_wait;

  logic                    is_read;
  logic                    is_write;
  logic                    is_core;
  logic                    is_clear;
  logic                    local_done;
  logic                    core_done;
  logic                    respond;
  logic [7:0]              resp_code;
  logic [1:0]              resp_opcode;
  logic [255:0]            status_line;
  logic [255:0]            cr_line;

  logic [31:0]             completed_count;
  logic [7:0]              error_flags;
  logic [7:0]              error_set;
  logic [31:0]             read_count;
  logic [31:0]             write_count;
  logic [31:0]             park_count;
  logic [31:0]             demand_count;

  assign cfg_ready = ~cfg_busy;

  // request capture
  always_ff @(posedge clk) begin
    if (cfg_valid & cfg_ready) begin
      req_opcode  <= cfg_opcode;
      req_command <= cfg_command;
      cr_tag      <= cfg_tag;
      cmd_page    <= cfg_page;
      cmd_frame   <= cfg_frame;
    end
  end

  // decode
  assign is_read     = req_opcode == M2S_CFG_RD;
  assign is_write    = req_opcode == M2S_CFG_WR;
  assign cmd_promote = req_command == CMD_PROMOTE;
  assign is_core     = is_write & (cmd_promote | (req_command == CMD_UNMAP));
  assign is_clear    = req_pending & is_write & (req_command == CMD_CLEAR_STATUS);

  assign local_done  = req_pending & ~is_core;
  assign core_done   = cmd_wait & cmd_done;
  assign respond     = local_done | core_done;

  always_comb begin
    resp_code = 8'd0;
    if (core_done) begin
      resp_code = cmd_error;
    end else if (!is_read && !is_write) begin
      resp_code = ERR_OPCODE;
    end else if (is_write && req_command != CMD_CLEAR_STATUS) begin
      resp_code = ERR_COMMAND;
    end
  end

  always_comb begin
    if (resp_code != 8'd0) begin
      resp_opcode = S2M_ERR;
    end else if (is_read) begin
      resp_opcode = S2M_CFG_DATA;
    end else begin
      resp_opcode = S2M_CMP;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_busy    <= 1'b0;
      req_pending <= 1'b0;
      cmd_valid   <= 1'b0;
      cmd_wait    <= 1'b0;
      cr_valid    <= 1'b0;
    end else begin
      if (cfg_valid & cfg_ready) begin
        cfg_busy <= 1'b1;
      end else if (cr_valid & cr_ready) begin
        cfg_busy <= 1'b0;
      end

      req_pending <= cfg_valid & cfg_ready;

      if (req_pending & is_core) begin
        cmd_valid <= 1'b1;
      end else if (cmd_ready) begin
        cmd_valid <= 1'b0;
      end

      if (req_pending & is_core) begin
        cmd_wait <= 1'b1;
      end else if (cmd_done) begin
        cmd_wait <= 1'b0;
      end

      if (respond) begin
        cr_valid <= 1'b1;
      end else if (cr_ready) begin
        cr_valid <= 1'b0;
      end
    end
  end

  // response
  assign status_line[63:0]    = slot_busy_mask & SLOT_MASK;
  assign status_line[95:64]   = completed_count;
  assign status_line[103:96]  = error_flags;
  assign status_line[104]     = far_draining;
  assign status_line[105]     = far_in_reset;
  assign status_line[127:106] = '0;
  assign status_line[159:128] = read_count;
  assign status_line[191:160] = write_count;
  assign status_line[223:192] = park_count;
  assign status_line[255:224] = demand_count;

  always_ff @(posedge clk) begin
    if (respond) begin
      cr_opcode <= resp_opcode;
      cr_line   <= is_read ? status_line : {248'd0, resp_code};
    end
  end

  assign cr_data = {256'd0, cr_line};

  // error flags, bit k-1 for code k
  always_comb begin
    error_set = '0;
    for (int k = 0; k < 8; k++) begin
      error_set[k] = respond & (resp_code == 8'(k + 1));
    end
  end

  // An event in the cycle of a clear is kept, so that none is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags     <= '0;
      completed_count <= '0;
      read_count      <= '0;
      write_count     <= '0;
      park_count      <= '0;
      demand_count    <= '0;
    end else if (is_clear) begin
      error_flags     <= '0;
      completed_count <= {31'd0, ev_completed};
      read_count      <= {31'd0, ev_read};
      write_count     <= {31'd0, ev_write};
      park_count      <= {31'd0, ev_park};
      demand_count    <= {31'd0, ev_demand};
    end else begin
      error_flags     <= error_flags | error_set;
      completed_count <= completed_count + {31'd0, ev_completed};
      read_count      <= read_count + {31'd0, ev_read};
      write_count     <= write_count + {31'd0, ev_write};
      park_count      <= park_count + {31'd0, ev_park};
      demand_count    <= demand_count + {31'd0, ev_demand};
    end
  end

endmodule
