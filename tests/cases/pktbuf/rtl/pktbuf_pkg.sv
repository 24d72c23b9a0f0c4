package pktbuf_pkg;

  typedef enum logic [2:0] {
    OP_ALLOC,
    OP_LINK,
    OP_APPEND,
    OP_RELEASE,
    OP_POP
  } list_op_t;

endpackage
