// Flip weight table

module hhd_weight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [6:0]  zeros,
  output logic [15:0] weight
);

  // Look up floor(1024 / z) in Q12.4
  function automatic logic [15:0] weight_of(input logic [6:0] zero_count);
    case (zero_count)
      7'd1: weight_of = 16'd1024;
      7'd2: weight_of = 16'd512;
      7'd3: weight_of = 16'd341;
      7'd4: weight_of = 16'd256;
      7'd5: weight_of = 16'd204;
      7'd6: weight_of = 16'd170;
      7'd7: weight_of = 16'd146;
      7'd8: weight_of = 16'd128;
      7'd9: weight_of = 16'd113;
      7'd10: weight_of = 16'd102;
      7'd11: weight_of = 16'd93;
      7'd12: weight_of = 16'd85;
      7'd13: weight_of = 16'd78;
      7'd14: weight_of = 16'd73;
      7'd15: weight_of = 16'd68;
      7'd16: weight_of = 16'd64;
      7'd17: weight_of = 16'd60;
      7'd18: weight_of = 16'd56;
      7'd19: weight_of = 16'd53;
      7'd20: weight_of = 16'd51;
      7'd21: weight_of = 16'd48;
      7'd22: weight_of = 16'd46;
      7'd23: weight_of = 16'd44;
      7'd24: weight_of = 16'd42;
      7'd25: weight_of = 16'd40;
      7'd26: weight_of = 16'd39;
      7'd27: weight_of = 16'd37;
      7'd28: weight_of = 16'd36;
      7'd29: weight_of = 16'd35;
      7'd30: weight_of = 16'd34;
      7'd31: weight_of = 16'd33;
      7'd32: weight_of = 16'd32;
      7'd33: weight_of = 16'd31;
      7'd34: weight_of = 16'd30;
      7'd35: weight_of = 16'd29;
      7'd36: weight_of = 16'd28;
      7'd37: weight_of = 16'd27;
      7'd38: weight_of = 16'd26;
      7'd39: weight_of = 16'd26;
      7'd40: weight_of = 16'd25;
      7'd41: weight_of = 16'd24;
      7'd42: weight_of = 16'd24;
      7'd43: weight_of = 16'd23;
      7'd44: weight_of = 16'd23;
      7'd45: weight_of = 16'd22;
      7'd46: weight_of = 16'd22;
      7'd47: weight_of = 16'd21;
      7'd48: weight_of = 16'd21;
      7'd49: weight_of = 16'd20;
      7'd50: weight_of = 16'd20;
      7'd51: weight_of = 16'd20;
      7'd52: weight_of = 16'd19;
      7'd53: weight_of = 16'd19;
      7'd54: weight_of = 16'd18;
      7'd55: weight_of = 16'd18;
      7'd56: weight_of = 16'd18;
      7'd57: weight_of = 16'd17;
      7'd58: weight_of = 16'd17;
      7'd59: weight_of = 16'd17;
      7'd60: weight_of = 16'd17;
      7'd61: weight_of = 16'd16;
      7'd62: weight_of = 16'd16;
      7'd63: weight_of = 16'd16;
      7'd64: weight_of = 16'd16;
      // A flip always finds a zero bit, so z = 0 never occurs
      default: weight_of = 16'd0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight <= '0;
    end else begin
      weight <= weight_of(zeros);
    end
  end

endmodule
