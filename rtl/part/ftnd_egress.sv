// ============================================================================
// ftnd_egress.sv  Output reorder RAM and in-order LLR read-out
// ============================================================================

module ftnd_egress
  import ftnd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_run,

  // Output words of both engines
  input  logic [1:0]       write_valid,
  input  logic [1:0][4:0]  write_address,
  input  logic [1:0][23:0] write_data,
  output logic [1:0]       write_grant,
  input  logic [1:0]       half_written,
  output logic [1:0]       half_free,

  // Macro port
  output logic             enable,
  output logic             write,
  output logic [5:0]       address,
  output logic [27:0]      macro_write_data,
  input  logic [27:0]      read_data,

  // LLR stream
  input  logic             llr_credit,
  output logic             llr_valid,
  output logic [23:0]      llr_data
);

  localparam int CREDIT_BITS = (LLR_CREDITS < 8) ? 3 : (LLR_CREDITS < 16) ? 4 : (LLR_CREDITS < 32) ? 5 : 6;

  logic [1:0]             full;
  logic                   half;
  logic [4:0]             word;
  logic [CREDIT_BITS-1:0] credits;
  logic                   read_issue;
  logic [2:0]             read_delay;

  // Writes first, engine 0 ahead of engine 1, then the read-out
  assign write_grant[0] = write_valid[0];
  assign write_grant[1] = write_valid[1] && !write_valid[0];
  assign read_issue     = full[half] && !(|write_valid) && (credits != '0) && !bist_run;

  assign enable = (|write_valid) || read_issue;
  assign write  = |write_valid;

  always_comb begin
    address          = {half, word};
    macro_write_data = {4'd0, write_data[1]};
    if (write_valid[0]) begin
      address          = {1'b0, write_address[0]};
      macro_write_data = {4'd0, write_data[0]};
    end else if (write_valid[1]) begin
      address = {1'b1, write_address[1]};
    end
  end

  // Halves written by the engines, read out alternately
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      half <= 1'b0;
      word <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (half_written[e]) begin
          full[e] <= 1'b1;
        end else if (read_issue && (half == 1'(e)) && (word == 5'(WINDOW_WORDS - 1))) begin
          full[e] <= 1'b0;
        end
      end
      if (read_issue) begin
        word <= word + 5'd1;
        if (word == 5'(WINDOW_WORDS - 1)) begin
          half <= !half;
        end
      end
    end
  end

  assign half_free = ~full;

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(LLR_CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(read_issue) + CREDIT_BITS'(llr_credit);
    end
  end

  // Read data to the port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay <= '0;
      llr_valid  <= 1'b0;
    end else begin
      read_delay <= {read_delay[1:0], read_issue};
      llr_valid  <= read_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    if (read_delay[2]) begin
      llr_data <= read_data[23:0];
    end
  end

  // Armed by the first reset, so a random start state trips no check
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (32'(write_grant[0]) + 32'(write_grant[1]) + 32'(read_issue) <= 1);
      assert (!(half_written[0] && full[0]));
      assert (!(half_written[1] && full[1]));
    end
  end

endmodule
