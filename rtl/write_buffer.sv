// Write data buffer: 16 entries of line data and byte enables for MemWr.
// Ingress writes the entry named by wb_alloc_index, which always points at the
// lowest free entry, and the entry stays allocated until one of the two free
// ports returns it. Both readers share one registered output, port 0 first.
module write_buffer
  import lugano_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // write port and allocation
  input  logic                    wb_wr_valid,
  input  logic [511:0]            wb_wr_data,
  input  logic [63:0]             wb_wr_byte_en,
  output logic [WBUF_BITS-1:0]    wb_alloc_index,
  output logic [WBUF_BITS:0]      wb_free_count,

  // shared read port
  input  logic                    wb_rd0_valid,
  input  logic [WBUF_BITS-1:0]    wb_rd0_index,
  input  logic                    wb_rd1_valid,
  input  logic [WBUF_BITS-1:0]    wb_rd1_index,
  output logic                    wb_rd1_grant,
  output logic [511:0]            wb_rd_data,
  output logic [63:0]             wb_rd_byte_en,

  // free ports
  input  logic                    wb_free0_valid,
  input  logic [WBUF_BITS-1:0]    wb_free0_index,
  input  logic                    wb_free1_valid,
  input  logic [WBUF_BITS-1:0]    wb_free1_index
);

  logic [511:0]              entry_data    [WBUF_ENTRIES];
  logic [63:0]               entry_byte_en [WBUF_ENTRIES];
  logic [WBUF_ENTRIES-1:0]   free_q;
  logic [WBUF_ENTRIES-1:0]   free_next;
  logic [WBUF_ENTRIES-1:0]   write_enable;
  logic [WBUF_BITS-1:0]      alloc_next;
  logic [WBUF_BITS:0]        count_next;
  logic                      read_valid;
  logic [WBUF_BITS-1:0]      read_index;
  logic [WBUF_ENTRIES-1:0]   read_select;
  logic [575:0]              read_word;

  // entry write
  always_comb begin
    write_enable = '0;
    write_enable[wb_alloc_index] = wb_wr_valid;
  end

  for (genvar e = 0; e < WBUF_ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write_enable[e]) begin
        entry_data[e]    <= wb_wr_data;
        entry_byte_en[e] <= wb_wr_byte_en;
      end
    end
  end

  // free bitmap
  always_comb begin
    free_next = free_q;
    free_next[wb_alloc_index] = free_q[wb_alloc_index] & ~wb_wr_valid;
    if (wb_free0_valid) begin
      free_next[wb_free0_index] = 1'b1;
    end
    if (wb_free1_valid) begin
      free_next[wb_free1_index] = 1'b1;
    end
  end

  // lowest free entry
  always_comb begin
    alloc_next = '0;
    for (int e = WBUF_ENTRIES - 1; e >= 0; e--) begin
      if (free_next[e]) begin
        alloc_next = WBUF_BITS'(e);
      end
    end
  end

  always_comb begin
    count_next = '0;
    for (int e = 0; e < WBUF_ENTRIES; e++) begin
      count_next = count_next + {{WBUF_BITS{1'b0}}, free_next[e]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q         <= '1;
      wb_alloc_index <= '0;
      wb_free_count  <= (WBUF_BITS+1)'(WBUF_ENTRIES);
    end else begin
      free_q         <= free_next;
      wb_alloc_index <= alloc_next;
      wb_free_count  <= count_next;
    end
  end

  // shared read port
  assign wb_rd1_grant = ~wb_rd0_valid;
  assign read_valid   = wb_rd0_valid | wb_rd1_valid;
  assign read_index   = wb_rd0_valid ? wb_rd0_index : wb_rd1_index;

  // The read is an AND-OR over a one-hot select, which maps to about half
  // the cells of an indexed 16:1 mux.
  always_comb begin
    read_select = '0;
    read_select[read_index] = 1'b1;
  end

  always_comb begin
    read_word = '0;
    for (int e = 0; e < WBUF_ENTRIES; e++) begin
      read_word = read_word | ({576{read_select[e]}} & {entry_byte_en[e], entry_data[e]});
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      {wb_rd_byte_en, wb_rd_data} <= read_word;
    end
  end

endmodule
