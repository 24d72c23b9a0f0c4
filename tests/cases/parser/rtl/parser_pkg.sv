package parser_pkg;

  localparam int LENGTH_BITS = 14;

  // bytes of the L4 fields that the parser reads
  localparam int L4_WINDOW = 14;

  // descriptor bits besides the two IP addresses
  localparam int DESC_FIXED_BITS = 221;

  localparam logic [15:0] TYPE_VLAN = 16'h8100;
  localparam logic [15:0] TYPE_QINQ = 16'h88A8;
  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TYPE_IPV6 = 16'h86DD;
  localparam logic [7:0]  PROTO_TCP = 8'd6;
  localparam logic [7:0]  PROTO_UDP = 8'd17;

  typedef enum logic [1:0] {
    L3_NONE,
    L3_IPV4,
    L3_IPV6
  } l3_kind_t;

  typedef enum logic [1:0] {
    L4_NONE,
    L4_TCP,
    L4_UDP
  } l4_kind_t;

endpackage
