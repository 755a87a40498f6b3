// Window timer

module hhd_window_timer #(
  parameter int SLICES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [31:0]          cfg_window,
  input  logic [15:0]          cfg_sample,
  input  logic [15:0]          cfg_capture,
  input  logic [15:0]          cfg_report,
  output logic [31:0]          window_number,
  output logic [SLICES-1:0]    win_tick,
  output logic [SLICES*16-1:0] slice_sample,
  output logic [SLICES*16-1:0] slice_capture,
  output logic [SLICES*16-1:0] slice_report
);

  localparam logic [31:0] WINDOW_RESET = 32'd4096;
  localparam logic [15:0] SAMPLE_RESET = 16'hFFFF;
  localparam logic [15:0] CAPTURE_RESET = 16'h0300;
  localparam logic [15:0] REPORT_RESET = 16'h0800;

  // Count down to the next tick
  // The first count is short by the two branch registers, so the slices see the
  // first tick exactly one window after they leave reset. The zero is found one
  // cycle ahead, so the compare is not behind the 32-bit decrement.
  logic [31:0] remaining;
  logic        tick;
  logic        tick_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= WINDOW_RESET - 32'd3;
      tick_due <= 1'b0;
      tick <= 1'b0;
    end else if (tick_due) begin
      remaining <= cfg_window - 32'd1;
      tick_due <= 1'b0;
      tick <= 1'b1;
    end else begin
      remaining <= remaining - 32'd1;
      tick_due <= remaining == 32'd1;
      tick <= 1'b0;
    end
  end

  // Take the settings for the next window with the tick
  logic [15:0] next_sample;
  logic [15:0] next_capture;
  logic [15:0] next_report;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_sample <= SAMPLE_RESET;
      next_capture <= CAPTURE_RESET;
      next_report <= REPORT_RESET;
    end else if (tick_due) begin
      next_sample <= cfg_sample;
      next_capture <= cfg_capture;
      next_report <= cfg_report;
    end
  end

  // Count ended windows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_number <= '0;
    end else if (tick) begin
      window_number <= window_number + 32'd1;
    end
  end

  // Branch to the slices through two registers each
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_branch
    logic        branch_tick;
    logic        pin_tick;
    logic [15:0] pin_sample;
    logic [15:0] pin_capture;
    logic [15:0] pin_report;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        branch_tick <= 1'b0;
        pin_tick <= 1'b0;
        pin_sample <= SAMPLE_RESET;
        pin_capture <= CAPTURE_RESET;
        pin_report <= REPORT_RESET;
      end else begin
        branch_tick <= tick;
        pin_tick <= branch_tick;
        if (branch_tick) begin
          pin_sample <= next_sample;
          pin_capture <= next_capture;
          pin_report <= next_report;
        end
      end
    end

    assign win_tick[slice] = pin_tick;
    assign slice_sample[slice*16 +: 16] = pin_sample;
    assign slice_capture[slice*16 +: 16] = pin_capture;
    assign slice_report[slice*16 +: 16] = pin_report;
  end

endmodule
