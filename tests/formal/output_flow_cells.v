// Information-flow cells behind the flow hooks

module flow_mark #(
  parameter WIDTH = 1
) (
  input  [WIDTH-1:0] A,
  input  [WIDTH-1:0] SET,
  input  [WIDTH-1:0] CLR,
  output [WIDTH-1:0] Y
);

  \$set_tag #(
    .WIDTH (WIDTH),
    .TAG   ("table")
  ) _TECHMAP_REPLACE_ (
    .A   (A),
    .SET (SET),
    .CLR (CLR),
    .Y   (Y)
  );

endmodule

module flow_probe #(
  parameter WIDTH = 1
) (
  input  [WIDTH-1:0] A,
  output [WIDTH-1:0] Y
);

  \$get_tag #(
    .WIDTH (WIDTH),
    .TAG   ("table")
  ) _TECHMAP_REPLACE_ (
    .A (A),
    .Y (Y)
  );

endmodule

module flow_probe_any #(
  parameter WIDTH = 1
) (
  input  [WIDTH-1:0] A,
  output             Y
);

  wire [WIDTH-1:0] mark;

  \$get_tag #(
    .WIDTH (WIDTH),
    .TAG   ("table")
  ) u_get_tag (
    .A (A),
    .Y (mark)
  );

  assign Y = |mark;

endmodule
