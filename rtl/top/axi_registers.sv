// ============================================================================
// axi_registers.sv  AXI4-Lite slave and tap register file
// ============================================================================

module axi_registers
  import ftnd_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  // AXI4-Lite slave
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [11:0]                s_axi_awaddr,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  output logic [1:0]                 s_axi_bresp,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  input  logic [11:0]                s_axi_araddr,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,

  // Transfer unit and status, on the synchronous core clock
  output logic [15:1][TAP_BITS-1:0]  committed_taps,
  output logic                       commit_waiting,
  output logic                       commit_seen,
  input  logic                       take_request,
  input  logic                       transfer_active,
  input  logic                       core_ready
);

  localparam logic [31:0] ID_VALUE = 32'h4654_4E44;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // Register offsets, word aligned
  localparam logic [11:0] ID_OFFSET        = 12'h000;
  localparam logic [11:0] STATUS_OFFSET    = 12'h004;
  localparam logic [11:0] COMMIT_OFFSET    = 12'h008;
  localparam logic [5:0]  TAP_BLOCK        = 6'h01;
  localparam logic [5:0]  COMMITTED_BLOCK  = 6'h03;

  logic [15:1][TAP_BITS-1:0] shadow_taps;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // TAP_m sits at 0x040 + 4m and COMMITTED_TAP_m at 0x0C0 + 4m, m = 1..15
  logic       write_is_tap;
  logic       write_is_committed;
  logic       write_is_fixed;
  logic       write_known;
  logic [3:0] write_tap;
  logic       read_is_tap;
  logic       read_is_committed;
  logic       read_known;
  logic [3:0] read_tap;

  assign write_tap          = s_axi_awaddr[5:2];
  assign write_is_tap       = (s_axi_awaddr[11:6] == TAP_BLOCK) & (s_axi_awaddr[1:0] == 2'b00) & (write_tap != 4'd0);
  assign write_is_committed = (s_axi_awaddr[11:6] == COMMITTED_BLOCK) & (s_axi_awaddr[1:0] == 2'b00) & (write_tap != 4'd0);
  assign write_is_fixed     = (s_axi_awaddr == ID_OFFSET) | (s_axi_awaddr == STATUS_OFFSET) | (s_axi_awaddr == COMMIT_OFFSET);
  assign write_known        = write_is_tap | write_is_committed | write_is_fixed;

  assign read_tap          = s_axi_araddr[5:2];
  assign read_is_tap       = (s_axi_araddr[11:6] == TAP_BLOCK) & (s_axi_araddr[1:0] == 2'b00) & (read_tap != 4'd0);
  assign read_is_committed = (s_axi_araddr[11:6] == COMMITTED_BLOCK) & (s_axi_araddr[1:0] == 2'b00) & (read_tap != 4'd0);
  assign read_known        = read_is_tap | read_is_committed | (s_axi_araddr == ID_OFFSET) | (s_axi_araddr == STATUS_OFFSET) | (s_axi_araddr == COMMIT_OFFSET);

  // ==========================================================================
  // Write channel
  // ==========================================================================

  // AW and W are taken together, one write at a time: ready rises for one
  // cycle after both valids are seen and no response is pending.
  logic write_ready;
  logic write_fire;
  logic tap_write;
  logic commit_write;

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign write_fire    = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign tap_write     = write_fire & write_is_tap & s_axi_wstrb[0];
  assign commit_write  = write_fire & (s_axi_awaddr == COMMIT_OFFSET) & s_axi_wstrb[0] & s_axi_wdata[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ready  <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= OKAY;
    end else begin
      write_ready <= ~write_ready & ~s_axi_bvalid & s_axi_awvalid & s_axi_wvalid;
      if (write_fire) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= write_known ? OKAY : SLVERR;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Tap sets
  // ==========================================================================

  // Tap writes complete at once, also while a commit is pending. COMMIT
  // copies the shadow set in the cycle of the write. A take request of the
  // transfer unit clears the waiting flag, and a COMMIT in the same cycle
  // wins, so that set is sent again. commit_seen tells the transfer unit
  // whether a core reset leaves the partitions behind the committed set.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shadow_taps    <= '0;
      committed_taps <= '0;
      commit_waiting <= 1'b0;
      commit_seen    <= 1'b0;
    end else begin
      if (tap_write) begin
        shadow_taps[write_tap] <= s_axi_wdata[TAP_BITS-1:0];
      end
      if (take_request) begin
        commit_waiting <= 1'b0;
      end
      if (commit_write) begin
        committed_taps <= shadow_taps;
        commit_waiting <= 1'b1;
        commit_seen    <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic                      read_ready;
  logic                      read_fire;
  logic [31:0]               read_value;
  logic [15:0][TAP_BITS-1:0] shadow_table;
  logic [15:0][TAP_BITS-1:0] committed_table;

  assign s_axi_arready = read_ready;
  assign read_fire     = read_ready & s_axi_arvalid;

  // Entry 0 is padded, so every value of the 4-bit index reads a defined word
  assign shadow_table    = {shadow_taps, TAP_BITS'(0)};
  assign committed_table = {committed_taps, TAP_BITS'(0)};

  always_comb begin
    read_value = 32'd0;
    if (s_axi_araddr == ID_OFFSET) begin
      read_value = ID_VALUE;
    end else if (s_axi_araddr == STATUS_OFFSET) begin
      read_value[0] = commit_waiting | transfer_active;
      read_value[1] = core_ready;
    end else if (read_is_tap) begin
      read_value[TAP_BITS-1:0] = shadow_table[read_tap];
    end else if (read_is_committed) begin
      read_value[TAP_BITS-1:0] = committed_table[read_tap];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_ready   <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= OKAY;
      s_axi_rdata  <= 32'd0;
    end else begin
      read_ready <= ~read_ready & ~s_axi_rvalid & s_axi_arvalid;
      if (read_fire) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= read_known ? OKAY : SLVERR;
        s_axi_rdata  <= read_value;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
