// Register port

module hhd_regport #(
  parameter int SLICES = 4,
  parameter int STAT_STAGES = 2
) (
  input  logic                 clk_reg,
  input  logic                 reg_rst_n,
  input  logic                 pll_ctrl_rst_n,
  input  logic                 core_rst_reg_n,
  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  output logic [15:0]          pll_write_data,
  output logic                 pll_write_control,
  output logic                 pll_write_div_int,
  output logic                 pll_write_div_num,
  output logic                 pll_write_div_den,
  input  logic                 pll_reset,
  input  logic [7:0]           pll_div_int,
  input  logic [15:0]          pll_div_num,
  input  logic [15:0]          pll_div_den,
  input  logic                 pll_lock,
  input  logic                 pll_lock_timeout,
  input  logic                 pll_lock_lost,
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  input  logic                 core_rst_async_n,
  output logic [31:0]          cfg_window,
  output logic [15:0]          cfg_sample,
  output logic [15:0]          cfg_capture,
  output logic [15:0]          cfg_report,
  input  logic [31:0]          window_number,
  input  logic [31:0]          packets_dropped,
  input  logic [SLICES*32-1:0] parity_errors,
  input  logic [SLICES*32-1:0] overflows,
  output logic [SLICES*3-1:0]  stat_sel,
  input  logic [SLICES*32-1:0] stat_value
);

  localparam logic [31:0] ID_VALUE = 32'h4848_0001;
  localparam int READY_CYCLES = 4;
  localparam int SETTLE_CYCLES = 3;
  localparam int STAT_WAIT = 2 * STAT_STAGES + 3;
  localparam logic [31:0] WINDOW_MIN = 32'd4096;

  // Synchronize the core end's state
  logic request_toggle;
  logic ack_toggle;
  logic ack_synced;
  logic armed_out;
  logic ready_raw;

  hhd_sync u_ack_sync (
    .clk (clk_reg),
    .d   (ack_toggle),
    .q   (ack_synced)
  );

  hhd_sync u_ready_sync (
    .clk (clk_reg),
    .d   (armed_out),
    .q   (ready_raw)
  );

  // Qualify core_ready
  // It follows the core reset and not rst_reg_n. It rises only after the
  // synchronized armed bit has been stable for several cycles, so an
  // acknowledge toggle that resolves a cycle apart from it is never mistaken.
  // The armed bit is random until the core clock runs, so the core reset
  // request, synchronized to clk_reg, holds the count at 0 as well.
  logic [2:0] ready_count;
  logic       core_ready;

  always_ff @(posedge clk_reg) begin
    if (!core_rst_reg_n || !ready_raw) begin
      ready_count <= '0;
    end else if (!core_ready) begin
      ready_count <= ready_count + 3'd1;
    end
  end

  assign core_ready = ready_count == 3'(READY_CYCLES);

  // Agreement of the two toggles over two cycles
  logic agree;
  logic agree_held;

  assign agree = ack_synced == request_toggle;

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      agree_held <= 1'b0;
    end else begin
      agree_held <= agree;
    end
  end

  // Decode the address
  logic        core_access;
  logic        pll_access;
  logic        local_access;
  logic [31:0] local_value;

  assign core_access = reg_addr[15:10] == 6'd0 && reg_addr[9:8] != 2'd0;
  assign pll_access = reg_addr == 16'h0008 || reg_addr == 16'h000C || reg_addr == 16'h0010 || reg_addr == 16'h0014;

  // Hold a PLL control access until rst_n has left that logic
  assign local_access = !core_access && (pll_ctrl_rst_n || !pll_access);

  always_comb begin
    case (reg_addr)
      16'h0000: local_value = ID_VALUE;
      16'h0004: local_value = {28'd0, pll_lock_lost, pll_lock_timeout, pll_lock, core_ready};
      16'h0008: local_value = {31'd0, pll_reset};
      16'h000C: local_value = {24'd0, pll_div_int};
      16'h0010: local_value = {16'd0, pll_div_num};
      16'h0014: local_value = {16'd0, pll_div_den};
      default:  local_value = '0;
    endcase
  end

  // Access states at the clk_reg end
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RELAUNCH,
    ACK
  } reg_state_t;

  reg_state_t reg_state;
  logic [1:0] settle;
  logic       local_write;
  logic       launch;
  logic       relaunch;

  assign local_write = reg_state == IDLE && reg_req && reg_we && local_access;
  assign launch = reg_state == IDLE && reg_req && core_access && core_ready && agree && agree_held;
  assign relaunch = reg_state == RELAUNCH && core_ready && agree && agree_held;

  assign pll_write_data = reg_wdata[15:0];
  assign pll_write_control = local_write && reg_addr == 16'h0008;
  assign pll_write_div_int = local_write && reg_addr == 16'h000C;
  assign pll_write_div_num = local_write && reg_addr == 16'h0010;
  assign pll_write_div_den = local_write && reg_addr == 16'h0014;

  // Launch registers
  // rst_reg_n alone keeps the toggle and the access behind it, because the core
  // end may be reading them. They clear only when rst_n is asserted as well,
  // and the core end then re-arms from the cleared toggle.
  logic        launch_we;
  logic [9:0]  launch_addr;
  logic [31:0] launch_wdata;

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n && !pll_ctrl_rst_n) begin
      request_toggle <= 1'b0;
      launch_we <= 1'b0;
      launch_addr <= '0;
      launch_wdata <= '0;
    end else if (reg_rst_n && launch) begin
      request_toggle <= ~request_toggle;
      launch_we <= reg_we;
      launch_addr <= reg_addr[9:0];
      launch_wdata <= reg_wdata;
    end else if (reg_rst_n && relaunch) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Complete after the toggles agree and core_ready has held for the settle cycles
  // The read data is captured in the first agreeing cycle. A core reset that
  // could have disturbed it shows on the synchronized armed bit within the
  // settle cycles, and the access is then launched again. The core reset
  // request is also taken from its clk_reg synchronizer, which asserts at once,
  // so an access is never acknowledged after rst_n or a lost lock has reset
  // the core.
  logic [31:0] core_rdata;

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      reg_state <= IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      settle <= '0;
    end else begin
      case (reg_state)
        IDLE: begin
          if (reg_req && local_access) begin
            reg_ack <= 1'b1;
            reg_rdata <= local_value;
            reg_state <= ACK;
          end else if (launch) begin
            settle <= '0;
            reg_state <= WAIT;
          end
        end
        WAIT: begin
          if (!ready_raw || !core_rst_reg_n) begin
            reg_state <= RELAUNCH;
          end else if (agree) begin
            if (settle == 2'd0) begin
              reg_rdata <= core_rdata;
            end
            if (settle == 2'(SETTLE_CYCLES)) begin
              reg_ack <= 1'b1;
              reg_state <= ACK;
            end else begin
              settle <= settle + 2'd1;
            end
          end
        end
        RELAUNCH: begin
          if (relaunch) begin
            settle <= '0;
            reg_state <= WAIT;
          end
        end
        ACK: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            reg_state <= IDLE;
          end
        end
        default: begin
          reg_state <= IDLE;
        end
      endcase
    end
  end

  // Synchronize the request toggle into the core
  logic request_synced;

  hhd_sync u_request_sync (
    .clk (clk_core),
    .d   (request_toggle),
    .q   (request_synced)
  );

  // Slice statistics pipelines
  logic [2:0]  stat_select [SLICES];
  logic [31:0] stat_return [SLICES];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_stat
    logic [2:0]  out_stage [STAT_STAGES];
    logic [31:0] in_stage [STAT_STAGES];

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        out_stage[0] <= '0;
        in_stage[0] <= '0;
      end else begin
        out_stage[0] <= stat_select[slice];
        in_stage[0] <= stat_value[slice*32 +: 32];
      end
    end

    for (genvar stage = 1; stage < STAT_STAGES; stage++) begin : g_stage
      always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
          out_stage[stage] <= '0;
          in_stage[stage] <= '0;
        end else begin
          out_stage[stage] <= out_stage[stage - 1];
          in_stage[stage] <= in_stage[stage - 1];
        end
      end
    end

    assign stat_sel[slice*3 +: 3] = out_stage[STAT_STAGES - 1];
    assign stat_return[slice] = in_stage[STAT_STAGES - 1];
  end

  // Access states at the core end
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_STAT,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;
  logic        seen_toggle;
  logic        armed;
  logic        access_we;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic [2:0]  stat_wait;
  logic [1:0]  stat_slice;

  // Read values of the core registers
  logic [31:0] core_value;

  always_comb begin
    core_value = '0;
    case (access_addr[9:4])
      6'h10: begin
        case (access_addr[3:0])
          4'h0: core_value = cfg_window;
          4'h4: core_value = {16'd0, cfg_sample};
          4'h8: core_value = {16'd0, cfg_capture};
          4'hC: core_value = {16'd0, cfg_report};
          default: core_value = '0;
        endcase
      end
      6'h11: begin
        case (access_addr[3:0])
          4'h0: core_value = window_number;
          4'h4: core_value = packets_dropped;
          default: core_value = '0;
        endcase
      end
      6'h12: begin
        if (access_addr[1:0] == 2'd0) begin
          core_value = parity_errors[access_addr[3:2]*32 +: 32];
        end
      end
      6'h13: begin
        if (access_addr[1:0] == 2'd0) begin
          core_value = overflows[access_addr[3:2]*32 +: 32];
        end
      end
      default: core_value = '0;
    endcase
  end

  logic stat_access;

  assign stat_access = access_addr[9:7] == 3'b100 && access_addr[1:0] == 2'd0;

  // The core end re-arms from the synchronized request toggle in reset, so an
  // access that the clk_reg end launched before the reset is not served twice.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      seen_toggle <= request_synced;
      ack_toggle <= request_synced;
      armed <= 1'b0;
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      core_rdata <= '0;
      stat_wait <= '0;
      stat_slice <= '0;
      cfg_window <= WINDOW_MIN;
      cfg_sample <= 16'hFFFF;
      cfg_capture <= 16'h0300;
      cfg_report <= 16'h0800;
      for (int slice = 0; slice < SLICES; slice++) begin
        stat_select[slice] <= '0;
      end
    end else begin
      armed <= 1'b1;
      case (core_state)
        CORE_IDLE: begin
          if (request_synced != seen_toggle) begin
            seen_toggle <= request_synced;
            access_we <= launch_we;
            access_addr <= launch_addr;
            access_wdata <= launch_wdata;
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          core_state <= CORE_DONE;
          if (access_we) begin
            case (access_addr)
              10'h100: cfg_window <= (access_wdata < WINDOW_MIN) ? WINDOW_MIN : access_wdata;
              10'h104: cfg_sample <= access_wdata[15:0];
              10'h108: cfg_capture <= access_wdata[15:0];
              10'h10C: cfg_report <= access_wdata[15:0];
              default: begin
              end
            endcase
          end else if (stat_access) begin
            stat_slice <= access_addr[6:5];
            stat_select[access_addr[6:5]] <= access_addr[4:2];
            stat_wait <= 3'(STAT_WAIT);
            core_state <= CORE_STAT;
          end else begin
            core_rdata <= core_value;
          end
        end
        CORE_STAT: begin
          if (stat_wait == 3'd0) begin
            core_rdata <= stat_return[stat_slice];
            core_state <= CORE_DONE;
          end else begin
            stat_wait <= stat_wait - 3'd1;
          end
        end
        CORE_DONE: begin
          ack_toggle <= seen_toggle;
          core_state <= CORE_IDLE;
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Drop the armed bit with the asynchronous reset, since the core clock may stop in reset
  assign armed_out = armed & core_rst_async_n;

endmodule
