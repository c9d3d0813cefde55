// Shaping table of one lane, two banks, each clocked through a gate of its own.
module et_shape_table #(
  parameter int CLONES = 3                 // clones of the bank select
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        path_open,           // the main path's clock gate passes the next edge
  input  logic        bank,                // active bank

  input  logic [7:0]  read_entry,          // taken by the macro at the next edge
  output logic [31:0] read_word,           // word taken at the previous edge

  input  logic        access,              // table access taken at the next edge
  input  logic        access_write,
  input  logic        access_bank,
  input  logic [7:0]  access_entry,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_word          // read data of the access bank
);

  // BANK SELECT
  // Registered beside the macro address, so that a swap between two reads
  // never returns a word from a bank that was not read. Each clone selects
  // one group of read data bits, which keeps every copy within 16 loads.
  localparam int GROUP = (32 + CLONES - 1) / CLONES;

  logic read_bank [CLONES];

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLONES; k++) begin
      if (reset) begin
        read_bank[k] <= 1'b0;
      end else begin
        read_bank[k] <= bank;
      end
    end
  end

  // BANKS
  // The active bank reads for the main path on every edge that the path's
  // own gate passes, so it stops and starts with the path registers. While
  // the path is stopped its read port holds the word of its last edge, and
  // the live bits, cleared on that same edge, keep the word from the outputs.
  // The inactive bank is enabled for a table access only. An access that
  // names the active bank is dropped here as well as in the command unit.
  logic [31:0] bank_word [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    localparam logic BANK = 1'(b);

    logic active;
    logic accessed;

    assign active   = bank == BANK;
    assign accessed = access && access_bank == BANK && !active;

    et_sram_256x32 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce_in   ((active && path_open) || accessed),
      .we_in   (accessed && access_write),
      .addr_in (active ? read_entry : access_entry),
      .wd_in   (access_wdata),
      .rd_out  (bank_word[b])
    );
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      read_word[i] = bank_word[read_bank[i / GROUP]][i];
    end
  end

  assign access_word = bank_word[access_bank];

endmodule
