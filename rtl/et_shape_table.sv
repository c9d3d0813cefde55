// Shaping table of one lane, two banks on the free clock.
module et_shape_table (
  input  logic        clk,
  input  logic        reset,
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
  // never returns a word from a bank that was not read.
  logic read_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_bank <= 1'b0;
    end else begin
      read_bank <= bank;
    end
  end

  // BANKS
  // The active bank reads for the main path on every clock. An access that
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
      .ce_in   (active || accessed),
      .we_in   (accessed && access_write),
      .addr_in (active ? read_entry : access_entry),
      .wd_in   (access_wdata),
      .rd_out  (bank_word[b])
    );
  end

  assign read_word   = bank_word[read_bank];
  assign access_word = bank_word[access_bank];

endmodule
