// PLL control

module hhd_pll_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [15:0] write_data,
  input  logic        write_control,
  input  logic        write_div_int,
  input  logic        write_div_num,
  input  logic        write_div_den,
  input  logic        pll_lock,
  output logic        pll_reset,
  output logic [7:0]  div_int,
  output logic [15:0] div_num,
  output logic [15:0] div_den,
  output logic        lock,
  output logic        lock_timeout,
  output logic        lock_lost
);

  localparam int RESET_AGE = 8;
  localparam int TIMEOUT_CYCLES = 4096;

  // PLL reset register
  logic reset_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_register <= 1'b1;
    end else if (write_control) begin
      reset_register <= write_data[0];
    end
  end

  // Hold the PLL in reset in test mode
  // The register is scanned, so a scan load would toggle the PLL reset and
  // let the dividers change outside it.
  assign pll_reset = reset_register | test_mode;

  // Count the cycles spent in PLL reset
  // rst_n lasts at least 8 cycles and holds the PLL reset all through, so the
  // count starts full when the PLL control leaves reset.
  logic [3:0] reset_age;
  logic       dividers_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_age <= 4'(RESET_AGE);
    end else if (!pll_reset) begin
      reset_age <= '0;
    end else if (!dividers_open) begin
      reset_age <= reset_age + 4'd1;
    end
  end

  assign dividers_open = reset_age == 4'(RESET_AGE);

  // Divider registers
  // The PLL samples these only in reset. Writes are dropped until the reset has
  // been held for 8 cycles, so the dividers at the PLL are settled long before
  // the next access can release it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_int <= 8'd9;
      div_num <= 16'd327;
      div_den <= 16'd625;
    end else if (dividers_open) begin
      if (write_div_int) begin
        div_int <= write_data[7:0];
      end
      if (write_div_num) begin
        div_num <= write_data[15:0];
      end
      if (write_div_den) begin
        div_den <= write_data[15:0];
      end
    end
  end

  // Synchronize lock, forced to 0 in test mode
  // Lock depends on the PLL's analog state and on the tester's reference, so
  // scan capture must not see it.
  logic lock_masked;

  assign lock_masked = pll_lock & ~test_mode;

  hhd_sync u_lock_sync (
    .clk (clk),
    .d   (lock_masked),
    .q   (lock)
  );

  // Lock timeout
  logic [12:0] wait_count;
  logic        lock_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || reset_register) begin
      wait_count <= '0;
      lock_seen <= 1'b0;
      lock_timeout <= 1'b0;
    end else begin
      if (lock) begin
        lock_seen <= 1'b1;
      end
      if (!lock_seen && !lock && !lock_timeout) begin
        wait_count <= wait_count + 13'd1;
      end
      if (!lock_seen && !lock && wait_count == 13'(TIMEOUT_CYCLES - 1)) begin
        lock_timeout <= 1'b1;
      end
    end
  end

  // Record a loss of lock
  // Lock can only fall after it has been seen, so the bit needs no copy of the
  // previous lock. A write that asserts the PLL reset clears it in the same
  // edge, so a fall that meets that write is never reported.
  always_ff @(posedge clk) begin
    if (!rst_n || reset_register || (write_control && write_data[0])) begin
      lock_lost <= 1'b0;
    end else if (lock_seen && !lock) begin
      lock_lost <= 1'b1;
    end
  end

endmodule
