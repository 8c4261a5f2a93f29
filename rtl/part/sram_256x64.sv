// ============================================================================
// sram_256x64.sv  256x64 macro with BIST multiplexers
// ============================================================================

module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_run,

  // Functional port
  input  logic        func_enable,
  input  logic        func_write,
  input  logic [7:0]  func_address,
  input  logic [63:0] func_write_data,

  // BIST port
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_write_data,

  // Read data, valid in the third cycle after the request
  output logic [63:0] read_data,
  output logic        read_valid
);

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;
  logic        read_pending;

  // Input registers behind the test multiplexers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
    end else begin
      macro_enable <= bist_run ? bist_enable : func_enable;
    end
  end

  always_ff @(posedge clk) begin
    macro_write      <= bist_run ? bist_write : func_write;
    macro_address    <= bist_run ? bist_address : func_address;
    macro_write_data <= bist_run ? bist_write_data : func_write_data;
  end

  fakeram_256x64 u_macro (
    .rd_out  (macro_read_data),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .wd_in   (macro_write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

  // Output register, loaded only after a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_pending <= macro_enable & ~macro_write;
      read_valid   <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

endmodule
