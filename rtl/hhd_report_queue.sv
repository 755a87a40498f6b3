// Report queue

module hhd_report_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,
  input  logic        test_mode,
  input  logic        packet_valid,
  input  logic        packet_header,
  input  logic [63:0] packet_data,
  output logic [31:0] packets_dropped,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast
);

  localparam logic [8:0] CAPACITY = 9'd256;

  // Pointers carry a wrap bit above the 256 entries
  logic [8:0] write_pointer;
  logic [8:0] write_visible;
  logic [8:0] read_pointer;

  // Decide each packet at its header
  // The free space counts a read as freed one cycle after it is issued, so a
  // write never meets a read of the same word.
  logic [8:0] free_space;
  logic [8:0] needed;
  logic       fits;
  logic       accepting;
  logic       store;
  logic       in_flight;

  assign needed = {1'b0, packet_data[47:40]} + 9'd1;
  assign fits = free_space >= needed;
  assign store = packet_valid && (packet_header ? fits : accepting);

  // Register the SRAM write port
  logic        write_enable;
  logic [7:0]  write_address;
  logic [63:0] write_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      free_space <= CAPACITY;
      packets_dropped <= '0;
      write_pointer <= '0;
      write_enable <= 1'b0;
      write_address <= '0;
      write_word <= '0;
    end else begin
      if (packet_valid && packet_header) begin
        accepting <= fits;
        if (!fits) begin
          packets_dropped <= packets_dropped + 32'd1;
        end
      end
      free_space <= free_space - {8'd0, store} + {8'd0, in_flight};
      write_enable <= store;
      write_address <= write_pointer[7:0];
      write_word <= packet_header ? {packet_data[63:32], packets_dropped} : packet_data;
      if (store) begin
        write_pointer <= write_pointer + 9'd1;
      end
    end
  end

  // Issue reads while the output buffer has room
  // Two slots cover the beat in flight, so the issue never waits on m_axis_tready.
  logic [1:0] occupancy;
  logic       readable;
  logic       read_issue;
  logic       read_high;
  logic [8:0] read_pointer_next;
  logic [8:0] write_visible_next;

  assign read_issue = readable && ({1'b0, occupancy} + {2'b00, in_flight} <= 3'd1);
  assign read_pointer_next = read_pointer + {8'd0, read_issue};
  assign write_visible_next = write_visible + {8'd0, write_enable};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_visible <= '0;
      readable <= 1'b0;
      in_flight <= 1'b0;
      read_high <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      write_visible <= write_visible_next;
      readable <= read_pointer_next != write_visible_next;
      in_flight <= read_issue;
      read_high <= read_pointer[7];
    end
  end

  // Two SRAMs, split on the top address bit
  logic [63:0] read_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    hhd_sram_2p u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .rd_en     (read_issue && read_pointer[7] == 1'(bank)),
      .rd_addr   (read_pointer[6:0]),
      .rd_data   (read_data[bank]),
      .wr_en     (write_enable && write_address[7] == 1'(bank)),
      .wr_addr   (write_address[6:0]),
      .wr_data   (write_word),
      .wr_mask   ({64{1'b1}})
    );
  end

  // Mark the last beat from the header count
  logic [63:0] returned;
  logic        expect_header;
  logic [7:0]  remaining;
  logic        returned_last;

  assign returned = read_data[read_high];
  assign returned_last = in_flight && (expect_header ? (returned[47:40] == 8'd0) : (remaining == 8'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      remaining <= '0;
    end else if (in_flight) begin
      expect_header <= returned_last;
      remaining <= expect_header ? returned[47:40] : remaining - 8'd1;
    end
  end

  // Output buffer, slot 0 drives the port
  // Both outcomes of each slot are formed from registers, so m_axis_tready only
  // picks between them at the register inputs. Slot 1 takes a returned beat
  // whenever it is empty, and a full slot 1 never meets a returned beat, so its
  // data does not depend on m_axis_tready at all.
  logic        slot0_valid;
  logic        slot1_valid;
  logic [63:0] slot0_data;
  logic [63:0] slot1_data;
  logic        slot0_last;
  logic        slot1_last;
  logic        slot0_valid_taken;
  logic        slot0_valid_held;
  logic [63:0] slot0_data_taken;
  logic [63:0] slot0_data_held;
  logic        slot0_last_taken;
  logic        slot0_last_held;
  logic        slot1_valid_taken;
  logic        slot1_valid_held;

  assign occupancy = {1'b0, slot0_valid} + {1'b0, slot1_valid};

  assign slot0_valid_taken = slot1_valid || in_flight;
  assign slot0_data_taken = slot1_valid ? slot1_data : returned;
  assign slot0_last_taken = slot1_valid ? slot1_last : returned_last;
  assign slot0_valid_held = slot0_valid || in_flight;
  assign slot0_data_held = slot0_valid ? slot0_data : returned;
  assign slot0_last_held = slot0_valid ? slot0_last : returned_last;
  assign slot1_valid_taken = slot1_valid && in_flight;
  assign slot1_valid_held = slot1_valid || (slot0_valid && in_flight);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
      slot0_data <= '0;
      slot1_data <= '0;
      slot0_last <= 1'b0;
      slot1_last <= 1'b0;
    end else begin
      if (m_axis_tready) begin
        slot0_valid <= slot0_valid_taken;
        slot0_data <= slot0_data_taken;
        slot0_last <= slot0_last_taken;
        slot1_valid <= slot1_valid_taken;
      end else begin
        slot0_valid <= slot0_valid_held;
        slot0_data <= slot0_data_held;
        slot0_last <= slot0_last_held;
        slot1_valid <= slot1_valid_held;
      end
      if (!slot1_valid) begin
        slot1_data <= returned;
        slot1_last <= returned_last;
      end
    end
  end

  // Quiet the stream in reset
  // The core clock may stop before these registers see the reset, so the port
  // is gated by a reset synchronizer of its own, which asserts at once and
  // sits beside the port.
  logic quiet_n;

  hhd_reset_sync u_valid_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_async_n),
    .rst_out_n (quiet_n)
  );

  assign m_axis_tvalid = slot0_valid & quiet_n;
  assign m_axis_tdata = slot0_data;
  assign m_axis_tlast = slot0_last & quiet_n;

endmodule
