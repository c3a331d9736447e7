// Channel gather of one bank column

module icc_gather_column (
  input  logic [159:0] south,
  input  logic [159:0] north,
  input  logic [159:0] east,
  output logic [159:0] gathered
);

  assign gathered = south | north | east;

endmodule
