// Report recovery
module hhd_recovery (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frozen_ready,
  input  logic        frozen_heavy,
  input  logic [31:0] frozen_key,
  input  logic [15:0] frozen_estimate,
  output logic [4:0]  frozen_select,
  output logic        rep_valid,
  input  logic        rep_ready,
  output logic [31:0] rep_key,
  output logic [15:0] rep_est,
  output logic        rep_last,
  output logic        report_strobe,
  output logic        recovery_done);

  // Walk state
  logic       walking;
  logic [5:0] issue_pointer;
  logic       flight_valid;
  logic [4:0] flight_index;
  logic [1:0] lasts_owed;

  // Skid and output stage
  logic        push_ready;
  logic        push_valid;
  logic [31:0] push_key;
  logic [15:0] push_est;
  logic        push_last;
  logic        skid_valid;
  logic [31:0] skid_key;
  logic [15:0] skid_est;
  logic        skid_last;

  assign frozen_select = issue_pointer[4:0];
  assign push_ready = !skid_valid;

  // Judge the entry read last cycle. The readout in a frozen_ready cycle
  // mixes two copies and is dropped.
  logic result_valid;
  logic result_heavy;
  logic result_blocked;
  logic result_done;
  logic walk_end;
  logic send_report;
  logic send_last;

  assign result_valid = flight_valid && !frozen_ready;
  assign result_heavy = result_valid && frozen_heavy;
  assign send_report = result_heavy && push_ready && lasts_owed == 2'd0;
  assign result_blocked = result_heavy && !send_report;
  assign result_done = result_valid && !result_blocked;
  assign walk_end = result_done && flight_index == 5'd31;
  assign send_last = lasts_owed != 2'd0 && push_ready;

  assign push_valid = send_report || send_last;
  assign push_key = send_last ? 32'd0 : frozen_key;
  assign push_est = send_last ? 16'd0 : frozen_estimate;
  assign push_last = send_last;

  // Count owed last beats
  logic walk_closed;
  logic [1:0] lasts_next;

  assign walk_closed = walk_end || (frozen_ready && walking);

  always_comb begin
    lasts_next = lasts_owed;
    if (walk_closed && lasts_next != 2'd3) begin
      lasts_next = lasts_next + 2'd1;
    end
    if (send_last) begin
      lasts_next = lasts_next - 2'd1;
    end
  end

  // Step through the frozen entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      issue_pointer <= '0;
      flight_valid <= 1'b0;
      flight_index <= '0;
      lasts_owed <= '0;
    end else begin
      lasts_owed <= lasts_next;
      if (frozen_ready && !walking) begin
        walking <= 1'b1;
        flight_valid <= 1'b1;
        flight_index <= 5'd0;
        issue_pointer <= 6'd1;
      end else if (frozen_ready) begin
        flight_valid <= 1'b0;
        issue_pointer <= 6'd0;
      end else if (result_blocked) begin
        flight_valid <= 1'b0;
        issue_pointer <= {1'b0, flight_index};
      end else if (walk_end) begin
        walking <= 1'b0;
        flight_valid <= 1'b0;
        issue_pointer <= 6'd0;
      end else if (walking && !issue_pointer[5]) begin
        flight_valid <= 1'b1;
        flight_index <= issue_pointer[4:0];
        issue_pointer <= issue_pointer + 6'd1;
      end else begin
        flight_valid <= 1'b0;
      end
    end
  end

  // Output stage at the pins with a one-beat skid. Only this stage sees
  // rep_ready, the walk sees the registered skid flag.
  logic out_free;

  assign out_free = !rep_valid || rep_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rep_valid <= 1'b0;
      rep_key <= '0;
      rep_est <= '0;
      rep_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_key <= '0;
      skid_est <= '0;
      skid_last <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        rep_valid <= 1'b1;
        rep_key <= skid_key;
        rep_est <= skid_est;
        rep_last <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        rep_valid <= push_valid;
        rep_key <= push_key;
        rep_est <= push_est;
        rep_last <= push_last;
      end
    end else if (push_valid) begin
      skid_valid <= 1'b1;
      skid_key <= push_key;
      skid_est <= push_est;
      skid_last <= push_last;
    end
  end

  // Strobe each beat that moves at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_strobe <= 1'b0;
      recovery_done <= 1'b0;
    end else begin
      report_strobe <= rep_valid && rep_ready && !rep_last;
      recovery_done <= rep_valid && rep_ready && rep_last;
    end
  end

endmodule
