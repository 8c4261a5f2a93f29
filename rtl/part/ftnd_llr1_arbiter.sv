// ============================================================================
// ftnd_llr1_arbiter.sv  Single port of the pass-1 LLR RAM
// ============================================================================

module ftnd_llr1_arbiter (
  // Pass-1 LLR words of both engines, each into its own half
  input  logic [1:0]       write_valid,
  input  logic [1:0][4:0]  write_address,
  input  logic [1:0][24:0] write_data,
  output logic [1:0]       write_grant,

  // Canceller prefetch
  input  logic             read_request,
  input  logic [5:0]       read_address,
  output logic             read_grant,

  // Macro port
  output logic             enable,
  output logic             write,
  output logic [5:0]       address,
  output logic [27:0]      data
);

  // Writes first, engine 0 ahead of engine 1
  assign write_grant[0] = write_valid[0];
  assign write_grant[1] = write_valid[1] && !write_valid[0];
  assign read_grant     = read_request && !(|write_valid);

  assign enable = (|write_valid) || read_request;
  assign write  = |write_valid;

  always_comb begin
    address = read_address;
    data    = {3'd0, write_data[1]};
    if (write_valid[0]) begin
      address = {1'b0, write_address[0]};
      data    = {3'd0, write_data[0]};
    end else if (write_valid[1]) begin
      address = {1'b1, write_address[1]};
    end
  end

endmodule
