package eq_pkg;

  // program units
  typedef enum logic [1:0] {
    UNIT_SLOT0   = 2'd0,
    UNIT_SLOT1   = 2'd1,
    UNIT_SCALAR  = 2'd2,
    UNIT_CONTROL = 2'd3
  } unit_t;

  // operand A sources
  typedef enum logic [1:0] {
    OPA_REG = 2'd0,
    OPA_OPV = 2'd1,
    OPA_ONE = 2'd2
  } opa_t;

  // regressor entries seen by a REG operand
  typedef enum logic [1:0] {
    RFILT_ALL       = 2'd0,
    RFILT_NO_HEAD   = 2'd1,
    RFILT_HEAD_ONLY = 2'd2
  } rfilt_t;

  // vector results
  typedef enum logic [1:0] {
    DEST_BANK  = 2'd0,
    DEST_SUM   = 2'd1,
    DEST_SPLIT = 2'd2
  } dest_t;

  // combine addend sign
  typedef enum logic [1:0] {
    SSIGN_NONE  = 2'd0,
    SSIGN_PLUS  = 2'd1,
    SSIGN_MINUS = 2'd2
  } ssign_t;

  // scalar operations
  typedef enum logic [3:0] {
    SOP_NOP   = 4'd0,
    SOP_MUL   = 4'd1,
    SOP_MAC   = 4'd2,
    SOP_ADD   = 4'd3,
    SOP_SUB   = 4'd4,
    SOP_REAL  = 4'd5,
    SOP_RECIP = 4'd6,
    SOP_OPV   = 4'd7,
    SOP_LDR   = 4'd8,
    SOP_LDB   = 4'd9,
    SOP_STB   = 4'd10,
    SOP_CHK   = 4'd11,
    SOP_SLICE = 4'd12
  } sop_t;

  // channel-indexed addresses of SOP_LDR, SOP_LDB and SOP_STB
  typedef enum logic [1:0] {
    LDSEL_HEAD  = 2'd0,
    LDSEL_TAIL  = 2'd1,
    LDSEL_INDEX = 2'd2
  } ldsel_t;

  // control operations
  typedef enum logic [1:0] {
    COP_NOP = 2'd0,
    COP_END = 2'd1
  } cop_t;

  // address stream: base + so * O + sk * k, modulo 2048
  typedef struct packed {
    logic [10:0]       base;
    logic signed [5:0] so;
    logic signed [5:0] sk;
    logic              ext;
    logic              rel;
  } stream_t;

  typedef struct packed {
    logic [10:0] start;
    unit_t       unit;

    // vector instruction
    logic [5:0]  no;
    logic [5:0]  nk;
    logic        each;
    opa_t        opa;
    logic        idx_a;
    logic        xs;
    logic [5:0]  xoff;
    rfilt_t      rfilt;
    logic [1:0]  expo;
    logic        conj_a;
    logic        conj_b;
    logic        neg;
    logic        hold_b;
    logic        add_en;
    dest_t       dest;
    stream_t     b;
    stream_t     c;
    stream_t     d;
    logic [4:0]  sdst;
    logic [3:0]  soff;
    logic [4:0]  sadd;
    ssign_t      ssign;

    // scalar instruction
    sop_t        sop;
    logic [3:0]  n;
    logic [4:0]  sa;
    logic [4:0]  sb;
    logic [4:0]  sc;
    logic [4:0]  sd;
    logic        ia;
    logic        ib;
    logic        sconj_a;
    logic        sconj_b;
    logic        sneg;
    logic [1:0]  sexpo;
    logic        opv_slot;
    logic [3:0]  opv_index;
    ldsel_t      ldsel;
    logic [10:0] lbase;

    // control instruction
    cop_t        cop;
  } instr_t;

  typedef enum logic [1:0] {
    SEG_EARLY = 2'd0,
    SEG_FINAL = 2'd1,
    SEG_RLS   = 2'd2
  } segment_t;

endpackage
