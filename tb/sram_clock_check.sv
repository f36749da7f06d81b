// Counts each SRAM bank's clock pulses against the cycles that select it.
module sram_clock_check (
  input logic clock,
  input logic scan_en,
  input logic select,
  input logic macro_clock
);

  int cycles;
  int selects;
  int pulses;
  int misses;

  // COUNTS
  // The select is sampled at the edge that the gate passes or blocks, and the pulse that it lets
  // through has risen before the falling edge.
  always @(posedge clock) begin
    cycles <= cycles + 1;
    if (select & !scan_en) begin
      selects <= selects + 1;
    end
  end

  always @(posedge macro_clock) begin
    pulses <= pulses + 1;
  end

  always @(negedge clock) begin
    if (pulses != selects && misses < 5) begin
      $error("sram clock: %m has %0d pulses against %0d selects at %0t", pulses, selects, $time);
      misses <= misses + 1;
    end
  end

  // The counts follow the bench's last line, so they are printed only on request.
  final begin
    if ($test$plusargs("sram_clock_counts")) begin
      $display("sram clock: %m %0d pulses, %0d selects, %0d cycles", pulses, selects, cycles);
    end
  end

endmodule

bind sram_bank sram_clock_check u_sram_clock_check (
  .clock       (clock),
  .scan_en     (scan_en),
  .select      (select),
  .macro_clock (macro_clock)
);
