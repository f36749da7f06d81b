// One 512 x 32 SRAM bank on port 0 of the kit macro, with port 1 tied off.
module sram_bank (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // CLOCK
  // The macro's clock pulses only in cycles that select the bank, since each edge costs the macro
  // its full clock energy whether selected or not. The gate stays closed in scan shift, so that
  // shifted selects never reach the bank.
  logic clock_enable;
  logic macro_clock;

  assign clock_enable = select & !scan_en;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (clock_enable),
    .scan_en     (1'b0),
    .gated_clock (macro_clock)
  );

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clock),
    .csb0   (!select),
    .web0   (!write),
    .wmask0 (4'b1111),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'b0),
    .dout1  ()
  );

endmodule
