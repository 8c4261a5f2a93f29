// ============================================================================
// ftnd_mbist.sv  March C- controller for the six macros
// ============================================================================

module ftnd_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,

  // Requests to all six wrappers
  output logic             large_enable,
  output logic             small_enable,
  output logic             write,
  output logic [7:0]       address,
  output logic             pattern,

  // Read data of the wrappers
  input  logic [1:0][63:0] large_data,
  input  logic [1:0]       large_valid,
  input  logic [3:0][27:0] small_data,
  input  logic [3:0]       small_valid,

  output logic             done,
  output logic             fail
);

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       run_seen;
  logic       marching;
  logic [2:0] element;
  logic       second;
  logic [2:0] expect_delay;
  logic [2:0] drain;
  logic       two_operations;
  logic       descending;
  logic       last_address;

  assign two_operations = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending     = (element == 3'd3) || (element == 3'd4);
  assign last_address   = descending ? (address == 8'd0) : (address == 8'd255);

  // Request of the current operation
  assign large_enable = marching;
  assign small_enable = marching && (address[7:6] == 2'd0);
  assign write        = two_operations ? second : (element == 3'd0);

  always_comb begin
    case (element)
      3'd1:    pattern = second;
      3'd2:    pattern = !second;
      3'd3:    pattern = second;
      3'd4:    pattern = !second;
      default: pattern = 1'b0;
    endcase
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      run_seen <= 1'b0;
      marching <= 1'b0;
      element  <= '0;
      second   <= 1'b0;
      address  <= '0;
      drain    <= '0;
      done     <= 1'b0;
    end else begin
      run_seen <= 1'b1;
      if (!run_seen) begin
        marching <= 1'b1;
      end else if (marching) begin
        if (two_operations && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (!last_address) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end else if (element == LAST_ELEMENT) begin
            marching <= 1'b0;
            drain    <= 3'd4;
          end else begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
          end
        end
      end else if (drain != 3'd0) begin
        drain <= drain - 3'd1;
        if (drain == 3'd1) begin
          done <= 1'b1;
        end
      end
    end
  end

  // Expected read data, three cycles behind the request
  always_ff @(posedge clk) begin
    expect_delay <= {expect_delay[1:0], pattern};
  end

  // Compare
  logic mismatch;

  always_comb begin
    mismatch = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (large_valid[i] && (large_data[i] != {64{expect_delay[2]}})) begin
        mismatch = 1'b1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (small_valid[i] && (small_data[i] != {28{expect_delay[2]}})) begin
        mismatch = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
