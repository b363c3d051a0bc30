module bfc_round #(
  parameter int IN_WIDTH  = 33,
  parameter int DROP      = 11,
  parameter int OUT_WIDTH = 16
) (
  input  logic [IN_WIDTH-1:0]  value,
  output logic [OUT_WIDTH-1:0] rounded
);

  localparam int Q_WIDTH = IN_WIDTH - DROP + 1;

  // round half to even
  logic               half;
  logic               above_half;
  logic               round_up;
  logic [Q_WIDTH-1:0] quotient;

  assign half       = value[DROP-1];
  assign above_half = |value[DROP-2:0];
  assign round_up   = half & (above_half | value[DROP]);
  assign quotient   = {value[IN_WIDTH-1], value[IN_WIDTH-1:DROP]} + Q_WIDTH'(round_up);

  // saturate
  logic in_range;

  assign in_range = (&quotient[Q_WIDTH-1:OUT_WIDTH-1]) | ~(|quotient[Q_WIDTH-1:OUT_WIDTH-1]);

  assign rounded = in_range ? quotient[OUT_WIDTH-1:0] : {quotient[Q_WIDTH-1], {(OUT_WIDTH-1){~quotient[Q_WIDTH-1]}}};

endmodule
