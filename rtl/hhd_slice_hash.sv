// Slice input registers and hashes

module hhd_slice_hash #(
  parameter int ROWS = 6
) (
  input  logic              clk,
  input  logic              pin_rst_n,
  input  logic              rst_n,
  input  logic              pair_valid,
  input  logic [31:0]       pair_src,
  input  logic [31:0]       pair_dst,
  input  logic              win_tick,
  input  logic [15:0]       cfg_sample,
  output logic              pair_strobe,
  output logic              sample_valid,
  output logic              marker,
  output logic              window,
  output logic [8:0]        map,
  output logic [5:0]        bit_index,
  output logic [31:0]       key,
  output logic [ROWS*9-1:0] row_index
);

  // Mix keys
  localparam logic [31:0] KEY_MIX_0 = 32'h3C6EF372;
  localparam logic [31:0] KEY_MIX_1 = 32'hA54FF53A;
  localparam logic [31:0] KEY_MIX_2 = 32'h510E527F;
  localparam logic [31:0] MAP_MIX_0 = 32'h9B05688C;
  localparam logic [31:0] MAP_MIX_1 = 32'h1F83D9AB;
  localparam logic [31:0] MAP_MIX_2 = 32'h5BE0CD19;
  localparam logic [31:0] BIT_MIX_0 = 32'h6A09E667;
  localparam logic [31:0] BIT_MIX_1 = 32'hBB67AE85;
  localparam logic [31:0] BIT_MIX_2 = 32'h243F6A88;
  localparam logic [31:0] SAMPLE_MIX_0 = 32'h85A308D3;
  localparam logic [31:0] SAMPLE_MIX_1 = 32'h13198A2E;
  localparam logic [31:0] SAMPLE_MIX_2 = 32'h03707344;

  // Row hash constants
  localparam logic [16:0] ROW_FACTOR [7][4] = '{
    '{17'h1C863, 17'h0C99B, 17'h1DD37, 17'h1FE57},
    '{17'h1FDDD, 17'h1C7EB, 17'h17F8B, 17'h12DFB},
    '{17'h08479, 17'h186E1, 17'h05753, 17'h09D2B},
    '{17'h05693, 17'h146F1, 17'h1289F, 17'h0B2CB},
    '{17'h12BD3, 17'h0827D, 17'h141F1, 17'h1A4C5},
    '{17'h0D7BB, 17'h0E6CF, 17'h1947F, 17'h0D0E5},
    '{17'h1DD0B, 17'h1AE79, 17'h07C0F, 17'h12DDD}
  };
  localparam logic [16:0] ROW_OFFSET [7] = '{
    17'h1857D, 17'h18748, 17'h1ECAF, 17'h168C1, 17'h0648D, 17'h13772, 17'h0678B
  };

  function automatic logic [3:0] substitute(input logic [3:0] nibble);
    case (nibble)
      4'h0: substitute = 4'hC;
      4'h1: substitute = 4'h5;
      4'h2: substitute = 4'h6;
      4'h3: substitute = 4'hB;
      4'h4: substitute = 4'h9;
      4'h5: substitute = 4'h0;
      4'h6: substitute = 4'hA;
      4'h7: substitute = 4'hD;
      4'h8: substitute = 4'h3;
      4'h9: substitute = 4'hE;
      4'hA: substitute = 4'hF;
      4'hB: substitute = 4'h8;
      4'hC: substitute = 4'h4;
      4'hD: substitute = 4'h7;
      4'hE: substitute = 4'h1;
      default: substitute = 4'h2;
    endcase
  endfunction

  function automatic logic [31:0] mix_round(input logic [31:0] value, input logic [31:0] round_key);
    logic [31:0] keyed;
    logic [31:0] substituted;
    keyed = value ^ round_key;
    for (int nibble = 0; nibble < 8; nibble++) begin
      substituted[4*nibble +: 4] = substitute(keyed[4*nibble +: 4]);
    end
    for (int i = 0; i < 31; i++) begin
      mix_round[(8*i) % 31] = substituted[i];
    end
    mix_round[31] = substituted[31];
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] value, input logic [31:0] key0,
                                      input logic [31:0] key1, input logic [31:0] key2);
    mix = mix_round(mix_round(mix_round(mix_round(mix_round(value, key0), key1), key2), key0), key1);
  endfunction

  // Stage 1: pin registers
  // These take the reset from the pin, the rest of the slice one cycle later,
  // so a pair in the first cycle after reset is not lost.
  logic        stage1_valid;
  logic        stage1_tick;
  logic        stage1_window;
  logic [31:0] stage1_src;
  logic [31:0] stage1_dst;
  logic [15:0] stage1_sample_limit;

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      stage1_valid <= 1'b0;
      stage1_tick <= 1'b0;
      stage1_window <= 1'b0;
      stage1_src <= '0;
      stage1_dst <= '0;
    end else begin
      stage1_valid <= pair_valid;
      stage1_tick <= win_tick;
      stage1_window <= stage1_window ^ win_tick;
      stage1_src <= pair_src;
      stage1_dst <= pair_dst;
    end
  end

  // Sample cfg_sample in reset too
  // The first window after reset starts without a marker, so it takes the value
  // that the spine drives during reset.
  always_ff @(posedge clk) begin
    stage1_sample_limit <= cfg_sample;
  end

  // Stage 2: source mixes
  logic        stage2_valid;
  logic        stage2_tick;
  logic        stage2_window;
  logic [31:0] stage2_src;
  logic [31:0] stage2_dst;
  logic [31:0] stage2_key_mix;
  logic [31:0] stage2_map_mix;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_tick <= 1'b0;
      stage2_window <= 1'b0;
      stage2_src <= '0;
      stage2_dst <= '0;
      stage2_key_mix <= '0;
      stage2_map_mix <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_tick <= stage1_tick;
      stage2_window <= stage1_window;
      stage2_src <= stage1_src;
      stage2_dst <= stage1_dst;
      stage2_key_mix <= mix(stage1_src, KEY_MIX_0, KEY_MIX_1, KEY_MIX_2);
      stage2_map_mix <= mix(stage1_src, MAP_MIX_0, MAP_MIX_1, MAP_MIX_2);
    end
  end

  // Load the sampling threshold in reset and as the marker passes stage 2
  logic [15:0] sample_threshold;

  always_ff @(posedge clk) begin
    if (!rst_n || stage2_tick) begin
      sample_threshold <= stage1_sample_limit;
    end
  end

  // Mix the destination and take the byte products of each row hash
  logic [5:0]  bit_hash;
  logic [15:0] sample_hash;
  logic [ROWS-1:0][3:0][16:0] product;

  assign bit_hash = 6'(mix(stage2_dst ^ stage2_map_mix, BIT_MIX_0, BIT_MIX_1, BIT_MIX_2));
  assign sample_hash = 16'(mix(stage2_dst ^ stage2_key_mix, SAMPLE_MIX_0, SAMPLE_MIX_1, SAMPLE_MIX_2));

  for (genvar row = 0; row < ROWS; row++) begin : g_product
    for (genvar byte_number = 0; byte_number < 4; byte_number++) begin : g_byte
      assign product[row][byte_number] = ROW_FACTOR[row][byte_number]
                                         * {9'd0, stage2_key_mix[8*byte_number +: 8]};
    end
  end

  // Stage 3: destination mixes and byte products
  logic        stage3_valid;
  logic        stage3_tick;
  logic        stage3_window;
  logic [31:0] stage3_src;
  logic [8:0]  stage3_map;
  logic [5:0]  stage3_bit;
  logic [15:0] stage3_sample_hash;
  logic [ROWS-1:0][3:0][16:0] stage3_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_tick <= 1'b0;
      stage3_window <= 1'b0;
      stage3_src <= '0;
      stage3_map <= '0;
      stage3_bit <= '0;
      stage3_sample_hash <= '0;
      stage3_product <= '0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_tick <= stage2_tick;
      stage3_window <= stage2_window;
      stage3_src <= stage2_src;
      stage3_map <= stage2_map_mix[8:0];
      stage3_bit <= bit_hash;
      stage3_sample_hash <= sample_hash;
      stage3_product <= product;
    end
  end

  // Stage 4: sampling decision and row indexes
  logic [ROWS*9-1:0] index_next;

  for (genvar row = 0; row < ROWS; row++) begin : g_index
    assign index_next[9*row +: 9] = 9'((stage3_product[row][0] + stage3_product[row][1]
                                        + stage3_product[row][2] + stage3_product[row][3]
                                        + ROW_OFFSET[row]) >> 8);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_strobe <= 1'b0;
      sample_valid <= 1'b0;
      marker <= 1'b0;
      window <= 1'b0;
      map <= '0;
      bit_index <= '0;
      key <= '0;
      row_index <= '0;
    end else begin
      pair_strobe <= stage3_valid;
      sample_valid <= stage3_valid && stage3_sample_hash <= sample_threshold;
      marker <= stage3_tick;
      window <= stage3_window;
      map <= stage3_map;
      bit_index <= stage3_bit;
      key <= stage3_src;
      row_index <= index_next;
    end
  end

endmodule
