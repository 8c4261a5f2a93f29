// ============================================================================
// skid_buffer.sv  Registered valid/ready slice with one skid entry
// ============================================================================

module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             flush,
  input  logic             accept_enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take_input;
  logic             output_free;
  logic             skid_valid_next;

  // in_ready is registered and low whenever the skid entry is full, so an
  // accepted word always finds either the output or the skid entry free.
  assign take_input  = in_valid & in_ready;
  assign output_free = ~out_valid | out_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (output_free) begin
      skid_valid_next = 1'b0;
    end else if (take_input) begin
      skid_valid_next = 1'b1;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (output_free) begin
        out_valid <= skid_valid | take_input;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= accept_enable & ~skid_valid_next;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (take_input) begin
        out_data <= in_data;
      end
    end
    if (!output_free && take_input) begin
      skid_data <= in_data;
    end
  end

endmodule
