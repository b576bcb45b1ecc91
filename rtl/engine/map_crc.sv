module map_crc
  import dba_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  output logic [LINKS-1:0]       slot,
  input  logic [LINKS-1:0][31:0] state,
  input  logic [LINKS-1:0][63:0] payload,
  output logic [31:0]            result
);

  // The CRC is linear in the state and the payload, so each bit is the parity of a fixed set of
  // their 96 bits. Written this way it maps to balanced XOR trees instead of a 64-step chain.
  function automatic logic [31:0][95:0] crc_matrix();
    logic [95:0] unit;
    logic [31:0] value;
    for (int j = 0; j < 96; j++) begin
      unit  = 96'd1 << j;
      value = crc32_payload(unit[95:64], unit[63:0]);
      for (int i = 0; i < 32; i++)
        crc_matrix[i][j] = value[i];
    end
  endfunction

  localparam logic [31:0][95:0] CRC_MATRIX = crc_matrix();

  // one link per cycle in turn; a streamer acts in the cycle before its own
  logic [1:0] phase, next_phase;

  assign next_phase = phase == 2'(LINKS - 1) ? 2'd0 : phase + 2'd1;

  always_ff @(posedge clk)
    phase <= rst ? 2'd0 : next_phase;

  always_comb
    for (int m = 0; m < LINKS; m++)
      slot[m] = next_phase == 2'(m);

  always_comb
    for (int i = 0; i < 32; i++)
      result[i] = ^(CRC_MATRIX[i] & {state[phase], payload[phase]});

endmodule
