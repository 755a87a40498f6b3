// Bit array read-modify-write

module hhd_bitarray (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       in_valid,
  input  logic       in_marker,
  input  logic       in_window,
  input  logic [8:0] in_map,
  input  logic [5:0] in_bit,
  output logic       flip,
  output logic [6:0] zeros,
  output logic       marker,
  output logic       window
);

  localparam int BANKS = 4;
  localparam int WORDS = 512;
  localparam int GROUP_WORDS = 16;
  localparam int GROUPS = WORDS / GROUP_WORDS;

  function automatic logic [6:0] count_ones(input logic [63:0] word);
    logic [1:0] pair_count [32];
    logic [2:0] nibble_count [16];
    logic [3:0] byte_count [8];
    logic [4:0] half_count [4];
    logic [5:0] quarter_count [2];
    for (int i = 0; i < 32; i++) begin
      pair_count[i] = {1'b0, word[2*i]} + {1'b0, word[2*i+1]};
    end
    for (int i = 0; i < 16; i++) begin
      nibble_count[i] = {1'b0, pair_count[2*i]} + {1'b0, pair_count[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      byte_count[i] = {1'b0, nibble_count[2*i]} + {1'b0, nibble_count[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      half_count[i] = {1'b0, byte_count[2*i]} + {1'b0, byte_count[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      quarter_count[i] = {1'b0, half_count[2*i]} + {1'b0, half_count[2*i+1]};
    end
    count_ones = {1'b0, quarter_count[0]} + {1'b0, quarter_count[1]};
  endfunction

  // Pipeline registers
  logic        read_valid;
  logic        read_marker;
  logic        read_window;
  logic [8:0]  read_map;
  logic [5:0]  read_bit;
  logic        read_word_valid;
  logic        read_hit_write;
  logic        read_hit_written;
  logic        read_hit_modify;
  logic        modify_valid;
  logic        modify_marker;
  logic        modify_window;
  logic [8:0]  modify_map;
  logic [5:0]  modify_bit;
  logic [63:0] modify_base;
  logic        modify_forward;
  logic        write_valid;
  logic        write_flip;
  logic        write_window;
  logic [8:0]  write_map;
  logic [63:0] write_word;
  logic [63:0] written_word;

  // Word valid flops and the window they belong to
  logic [WORDS-1:0] word_valid;
  logic             valid_window;

  // Banks
  logic [63:0] bank_data [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic read_enable;
    logic write_enable;

    assign read_enable = in_valid && in_map[8:7] == 2'(bank);
    assign write_enable = write_flip && write_map[8:7] == 2'(bank);

    hhd_sram_2p u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .rd_en     (read_enable),
      .rd_addr   (in_map[6:0]),
      .rd_data   (bank_data[bank]),
      .wr_en     (write_enable),
      .wr_addr   (write_map[6:0]),
      .wr_data   (write_word),
      .wr_mask   ({64{1'b1}})
    );
  end

  // Address stage
  // The three operations ahead each move one stage on by the read stage, so
  // the comparisons are made here against their next places. The operation
  // that carries the marker ignores the valid flops, which are cleared only
  // as it leaves this stage.
  logic next_hit_write;
  logic next_hit_written;
  logic next_hit_modify;

  assign next_hit_write = modify_valid && modify_map == in_map && modify_window == in_window;
  assign next_hit_written = write_valid && write_map == in_map && write_window == in_window;
  assign next_hit_modify = read_valid && read_map == in_map && read_window == in_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_marker <= 1'b0;
      read_window <= 1'b0;
      read_map <= '0;
      read_bit <= '0;
      read_word_valid <= 1'b0;
      read_hit_write <= 1'b0;
      read_hit_written <= 1'b0;
      read_hit_modify <= 1'b0;
    end else begin
      read_valid <= in_valid;
      read_marker <= in_marker;
      read_window <= in_window;
      read_map <= in_map;
      read_bit <= in_bit;
      read_word_valid <= in_valid && !in_marker && word_valid[in_map];
      read_hit_write <= next_hit_write;
      read_hit_written <= next_hit_written;
      read_hit_modify <= next_hit_modify;
    end
  end

  // Read stage
  // The read was sampled at the edge that also took the write of the operation
  // two ahead, and before the write of the next one, so both are forwarded here.
  // The operation just ahead is forwarded in the modify stage.
  logic [63:0] stored_word;
  logic [63:0] read_word;

  assign stored_word = read_word_valid ? bank_data[read_map[8:7]] : '0;
  assign read_word = read_hit_write ? write_word : (read_hit_written ? written_word : stored_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
      modify_marker <= 1'b0;
      modify_window <= 1'b0;
      modify_map <= '0;
      modify_bit <= '0;
      modify_base <= '0;
      modify_forward <= 1'b0;
    end else begin
      modify_valid <= read_valid;
      modify_marker <= read_marker;
      modify_window <= read_window;
      modify_map <= read_map;
      modify_bit <= read_bit;
      modify_base <= read_word;
      modify_forward <= read_hit_modify;
    end
  end

  // Modify stage
  // A forwarded word takes its zero count from the write stage, so the 64-bit
  // forward mux stays out of the count.
  logic [63:0] current_word;
  logic [63:0] updated_word;
  logic        current_bit;
  logic        new_flip;
  logic [6:0]  base_zeros;
  logic [6:0]  forward_zeros;
  logic [6:0]  current_zeros;

  assign current_word = modify_forward ? write_word : modify_base;
  assign updated_word = current_word | (64'd1 << modify_bit);
  assign current_bit = modify_forward ? write_word[modify_bit] : modify_base[modify_bit];
  assign new_flip = modify_valid && !current_bit;
  assign base_zeros = count_ones(~modify_base);
  assign forward_zeros = zeros - {6'd0, write_flip};
  assign current_zeros = modify_forward ? forward_zeros : base_zeros;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_flip <= 1'b0;
      write_window <= 1'b0;
      write_map <= '0;
      write_word <= '0;
      zeros <= '0;
      marker <= 1'b0;
    end else begin
      write_valid <= modify_valid;
      write_flip <= new_flip;
      write_window <= modify_window;
      write_map <= modify_map;
      write_word <= updated_word;
      zeros <= current_zeros;
      marker <= modify_marker;
    end
  end

  assign flip = write_flip;
  assign window = write_window;

  // Keep the last written word for the read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_word <= '0;
    end else begin
      written_word <= write_word;
    end
  end

  // Valid flops
  // A write of the old window still reaches the SRAM, but sets no valid flop. The
  // flops are clocked in groups of 16 words, because each group changes rarely.
  logic valid_clear;
  logic valid_set;

  assign valid_clear = in_marker;
  assign valid_set = write_flip && write_window == valid_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_window <= 1'b0;
    end else begin
      valid_window <= valid_window ^ in_marker;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_valid
    logic                   group_enable;
    logic                   group_clk;
    logic [GROUP_WORDS-1:0] group_valid;

    assign group_enable = !rst_n || valid_clear || (valid_set && write_map[8:4] == 5'(group));

    hhd_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int word = 0; word < GROUP_WORDS; word++) begin
        if (!rst_n || valid_clear) begin
          group_valid[word] <= 1'b0;
        end else if (valid_set && write_map[3:0] == 4'(word)) begin
          group_valid[word] <= 1'b1;
        end
      end
    end

    assign word_valid[group*GROUP_WORDS +: GROUP_WORDS] = group_valid;
  end

endmodule
