// ----------------------------------------------------------------------------
// vertex_banks.sv : vertex data banks and first read select
// ----------------------------------------------------------------------------

module vertex_banks
  import gardiner_pa_pkg::*;
(
  input  logic                                   clk,

  input  logic                                   fill_write_valid,
  input  logic [2:0]                             fill_write_bank,
  input  logic [6:0]                             fill_write_row,
  input  logic [VERTEX_BITS-1:0]                 fill_write_data,

  input  logic [LANES-1:0]                       read_valid,
  input  logic [LANES-1:0][2:0]                  read_bank,
  input  logic [LANES-1:0][6:0]                  read_row,

  input  logic [LANES-1:0]                       select_valid,
  input  logic [LANES-1:0][2:0]                  select_bank,

  output logic [LANES-1:0][1:0][VERTEX_BITS-1:0] channel_data
);

  localparam int HALF_BITS = VERTEX_BITS / 2;

  logic [BANKS-1:0][VERTEX_BITS-1:0] bank_data;

  // ---------------------------------------------------------------- banks
  // A fill write takes its bank ahead of a read. Lanes reading one bank in
  // the same cycle share its row.
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic       fill_here;
    logic       read_here;
    logic [6:0] read_address;
    logic       bank_enable;
    logic [6:0] bank_address;

    // Port select
    always_comb begin
      fill_here    = fill_write_valid & (fill_write_bank == 3'(k));
      read_here    = 1'b0;
      read_address = '0;
      for (int v = 0; v < LANES; v++) begin
        if (read_valid[v] && (read_bank[v] == 3'(k))) begin
          read_here    = 1'b1;
          read_address = read_address | read_row[v];
        end
      end
    end

    assign bank_enable  = fill_here | read_here;
    assign bank_address = fill_here ? fill_write_row : read_address;

    // Low and high halves
    sram_sp_128x64 u_low (
      .clk          (clk),
      .enable       (bank_enable),
      .write_enable (fill_here),
      .address      (bank_address),
      .write_data   (fill_write_data[HALF_BITS-1:0]),
      .read_data    (bank_data[k][HALF_BITS-1:0])
    );

    sram_sp_128x64 u_high (
      .clk          (clk),
      .enable       (bank_enable),
      .write_enable (fill_here),
      .address      (bank_address),
      .write_data   (fill_write_data[VERTEX_BITS-1:HALF_BITS]),
      .read_data    (bank_data[k][VERTEX_BITS-1:HALF_BITS])
    );
  end

  // ---------------------------------------------------------------- first select level
  // Each channel (banks 0 to 3, banks 4 to 7) gives every lane the bank it
  // selects, or zero, so the crossbar only has to merge the two.
  always_comb begin
    for (int v = 0; v < LANES; v++) begin
      for (int c = 0; c < 2; c++) begin
        channel_data[v][c] = '0;
        for (int j = 0; j < BANKS / 2; j++) begin
          if (select_valid[v] && (select_bank[v] == 3'(c * BANKS / 2 + j))) begin
            channel_data[v][c] = channel_data[v][c] | bank_data[c * BANKS / 2 + j];
          end
        end
      end
    end
  end

endmodule
