// ============================================================================
// ftnd_sample_reader.sv  Sample RAM reader with three-word prefetch
// ============================================================================

module ftnd_sample_reader (
  input  logic        clk,
  input  logic        rst_n,

  // Phase set-up
  input  logic        start,
  input  logic        backward,
  input  logic [7:0]  last_position,
  input  logic [5:0]  last_word,
  input  logic        limit_enable,
  input  logic [5:0]  word_limit,
  input  logic        issue_enable,

  // Sample RAM read requests
  output logic        read_request,
  output logic [5:0]  read_address,
  input  logic        read_grant,
  input  logic [26:0] read_data,
  input  logic        read_valid,

  // Sample stream
  output logic        sample_valid,
  output logic [8:0]  sample,
  output logic [7:0]  position,
  output logic        sample_last,
  input  logic        sample_ready
);

  logic        reading;
  logic        issuing;
  logic        direction;
  logic [7:0]  final_position;
  logic [5:0]  final_word;
  logic [1:0]  lane;
  logic [1:0]  buffered;
  logic [1:0]  in_flight;
  logic [26:0] buffer [3];
  logic        take;
  logic        pop;
  logic        push;
  logic [1:0]  buffered_after_pop;

  logic [5:0]  word_address;
  logic        words_fit;
  logic        word_loaded;

  // Read requests
  assign read_address = word_address;
  assign words_fit    = (3'(buffered) + 3'(in_flight)) < 3'd3;
  assign word_loaded  = !limit_enable || (word_address < word_limit);
  assign read_request = reading && words_fit && word_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      in_flight <= '0;
    end else begin
      if (start) begin
        reading <= 1'b1;
      end else if (read_request && read_grant && (word_address == final_word)) begin
        reading <= 1'b0;
      end
      in_flight <= in_flight + 2'(read_request && read_grant) - 2'(read_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      word_address <= backward ? 6'(ftnd_pkg::SMP_WORDS - 1) : 6'd0;
      final_word     <= last_word;
    end else if (read_request && read_grant) begin
      word_address <= direction ? word_address - 6'd1 : word_address + 6'd1;
    end
  end

  // Word buffer
  assign sample_valid = issuing && issue_enable && (buffered != 2'd0);
  assign take         = sample_valid && sample_ready;
  assign sample_last  = (position == final_position);
  assign pop          = take && (sample_last || (direction ? (lane == 2'd0) : (lane == 2'd2)));
  assign push         = read_valid;

  assign buffered_after_pop = buffered - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffered <= '0;
    end else begin
      buffered <= buffered_after_pop + 2'(push);
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (push && (buffered_after_pop == 2'(i))) begin
        buffer[i] <= read_data;
      end else if (pop && (i < 2)) begin
        buffer[i] <= buffer[(i < 2) ? i + 1 : i];
      end
    end
  end

  // Sample stream
  always_comb begin
    case (lane)
      2'd0:    sample = buffer[0][8:0];
      2'd1:    sample = buffer[0][17:9];
      default: sample = buffer[0][26:18];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
    end else if (take && sample_last) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      direction      <= backward;
      final_position <= last_position;
      position       <= backward ? 8'(ftnd_pkg::WINDOW_SAMPLES - 1) : 8'd0;
      lane           <= 2'd0;
    end else if (take) begin
      if (direction) begin
        position <= position - 8'd1;
        lane     <= (lane == 2'd0) ? 2'd2 : lane - 2'd1;
      end else begin
        position <= position + 8'd1;
        lane     <= (lane == 2'd2) ? 2'd0 : lane + 2'd1;
      end
    end
  end

endmodule
