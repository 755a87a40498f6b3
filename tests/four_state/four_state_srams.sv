// SRAM pins of a slice

`timescale 1ns / 1ps

module four_state_slice_srams #(
  parameter int ROWS = 7
) ();

  localparam int BANKS = 4;
  localparam int SRAMS = BANKS + ROWS;

  // Macro pins, bit array banks first, then the rows
  logic [SRAMS-1:0] ren;
  logic [SRAMS-1:0] wen;
  logic [SRAMS-1:0] rclk;
  logic [SRAMS-1:0] wclk;
  string            name [SRAMS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_pins
    assign ren[bank] = u_bitarray.g_bank[bank].u_sram.u_macro.ren_in;
    assign wen[bank] = u_bitarray.g_bank[bank].u_sram.u_macro.wen_in;
    assign rclk[bank] = u_bitarray.g_bank[bank].u_sram.u_macro.rclk;
    assign wclk[bank] = u_bitarray.g_bank[bank].u_sram.u_macro.wclk;
    initial name[bank] = $sformatf("u_bitarray.g_bank[%0d].u_sram.u_macro", bank);
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row_pins
    assign ren[BANKS+row] = g_row[row].u_row.u_sram.u_macro.ren_in;
    assign wen[BANKS+row] = g_row[row].u_row.u_sram.u_macro.wen_in;
    assign rclk[BANKS+row] = g_row[row].u_row.u_sram.u_macro.rclk;
    assign wclk[BANKS+row] = g_row[row].u_row.u_sram.u_macro.wclk;
    initial name[BANKS+row] = $sformatf("g_row[%0d].u_row.u_sram.u_macro", row);
  end

endmodule

// Place the tap inside every slice, so that both benches reach the macros by
// names relative to the slice instance.
bind hhd_slice four_state_slice_srams #(.ROWS(ROWS)) u_srams ();
