// Copy engine testbench types
`timescale 1ns/1ps

package xcopy_tb_pkg;

  // status codes
  localparam int GOOD           = 0;
  localparam int READ_ERROR     = 1;
  localparam int WRITE_ERROR    = 2;
  localparam int COPY_ERROR     = 3;
  localparam int NOT_DONE       = 4;
  localparam int BAD_TARGET     = 5;
  localparam int BAD_SEGMENT    = 6;
  localparam int BAD_LIST       = 7;
  localparam int BAD_TOKEN      = 8;
  localparam int BAD_RANGES     = 9;
  localparam int NO_TOKEN_SPACE = 10;
  localparam int TOKEN_SHORT    = 11;

  // service actions
  localparam int SA_XCOPY    = 'h00;
  localparam int SA_POPULATE = 'h10;
  localparam int SA_WUT      = 'h11;

  // NVMe opcodes
  localparam int OP_WRITE = 'h01;
  localparam int OP_READ  = 'h02;
  localparam int OP_COPY  = 'h19;

  // register addresses
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_COPY_LIMIT     = 12'h010;
  localparam logic [11:0] REG_TIMER_PRESCALE = 12'h014;
  localparam logic [11:0] REG_TOKEN_TIMEOUT  = 12'h018;
  localparam logic [11:0] REG_DROPPED_CPL    = 12'h020;
  localparam logic [11:0] REG_DROPPED_PKT    = 12'h024;
  localparam logic [11:0] REG_SEG_RETIRED    = 12'h028;
  localparam logic [11:0] REG_LISTS_RECEIVED = 12'h02C;
  localparam logic [11:0] REG_OCCUPANCY      = 12'h030;
  localparam logic [11:0] REG_TABLE          = 12'h100;

  // injected faults, one a list at most
  localparam int F_NONE     = 0;
  localparam int F_RD_ERR   = 1;
  localparam int F_RD_LATE  = 2;
  localparam int F_SHORT    = 3;
  localparam int F_LONG     = 4;
  localparam int F_WR_ERR   = 5;
  localparam int F_WR_EARLY = 6;
  localparam int F_CP_ERR   = 7;

  // harmless injections, dropped by the engine
  localparam int X_DUP       = 1;
  localparam int X_GHOST_CPL = 2;
  localparam int X_GHOST_PKT = 4;
  localparam int X_WBIT      = 8;
  localparam int X_DUP_WR    = 16;
  localparam int X_DUP_LATE  = 32;
  localparam int X_DUP_PKT   = 64;
  localparam int X_COPY_PKT  = 128;

  // allowed code masks
  localparam int M_GOOD = 1 << GOOD;

  // why a WRITE USING TOKEN may end either GOOD or BAD_TOKEN
  localparam int EITHER_NONE    = 0;
  localparam int EITHER_EXPIRY  = 1;
  localparam int EITHER_RELEASE = 2;

  typedef byte unsigned bytes_t[$];

  typedef class Seg;
  typedef class Lst;
  typedef class Rec;
  typedef class RdPkt;

  // one NVMe Copy or one staged chunk
  class Piece;
    Seg              seg;
    int              index;
    bit              is_copy;
    int              src_drive;
    int              dst_drive;
    int unsigned     src_ns;
    int unsigned     dst_ns;
    longint unsigned src_lba;
    longint unsigned dst_lba;
    int              blocks;
    logic [95:0]     origin[8];
    int              tid;
    int              fault;
    int              extra;
    bit              rd_ok = 1;
    bit              abandoned;
    bit              released;
    bit              wr_cmd;
    bit              wr_pkt;
    bit              early_due;
    longint          hold_until = -1;
    longint          t_issue = -1;
    longint          t_offer = -1;
    longint          t_rd_cpl = -1;
    longint          t_rd_data = -1;
    longint          t_wr_issue = -1;
    longint          t_wr_cpl = -1;
    longint          t_wr_data = -1;
    longint          t_end = -1;
    RdPkt            rd_pkt;
  endclass

  // one segment descriptor, or one piece of a WRITE USING TOKEN
  class Seg;
    Lst              lst;
    int              index;
    bit              last;
    int              src_drive;
    int              dst_drive;
    int unsigned     src_ns;
    int unsigned     dst_ns;
    longint unsigned src_lba;
    longint unsigned dst_lba;
    int              blocks;
    bit              staged;
    bit              runs;
    int              code_mask = M_GOOD;
    bit              check_info = 1;
    logic [31:0]     info;
    logic [95:0]     want[$];
    logic [95:0]     prior[$];
    Piece            pieces[$];
    int              covered;
    int              plan_fault[int];
    int              plan_extra[int];
    int              plan_rd_lat[int];
    int              plan_cpl_lat[int];
    int              plan_wr_lat[int];
    bit              plan_hold_last[int];
    int              desc_beat = -1;
    longint          t_desc = -1;
    int              bound;
    longint          t_first_offer = -1;
  endclass

  // bench view of a token
  class Token;
    int              row;
    logic [31:0]     id;
    int              drive;
    int unsigned     ns;
    longint unsigned lba[2];
    longint unsigned len[2];
    int              count;
    int              timeout;
    longint          act_lo;
    longint          act_hi;
    Lst              user;
  endclass

  // one list as sent
  class Lst;
    int              uid;
    int              id;
    int              action;
    logic [31:0]     tuser;
    bytes_t          bytes;
    Seg              segs[$];
    int              first_code = -1;
    longint          t_first = -1;
    longint          t_last = -1;
    longint          t_fail = -1;
    int              fail_seg = -1;
    Token            token;
    Token            new_token;
    bit              token_list;
    int              bound;
    longint          t_first_offer = -1;
    Rec              recs[$];
    int              lu;
    longint unsigned rlba[$];
    longint unsigned rlen[$];
    longint unsigned offset;
    logic [31:0]     token_id;
    longint unsigned timeout_field;
    int              fault_seg = -1;
    int              fault_piece;
    int              fault_kind;
    int              either_why;
    bit              either_done;
    bit              no_tlast;
    int              gap_beat = -1;
    int              gap_cycles;
    logic [31:0]     keep_clear = 32'h0;
  endclass

  // expected status record
  class Rec;
    Lst              lst;
    Seg              seg;
    int              index;
    bit              last;
    int              code_mask;
    bit              check_info;
    logic [31:0]     info;
    longint          t_offer = -1;
    longint          t_taken = -1;
    longint          t_prev_taken = -1;
    bit              deferred;
  endclass

  class HostBeat;
    logic [255:0]    data;
    logic [31:0]     keep;
    logic [31:0]     user;
    bit              last;
    bit              end_of_list;
    int              delay;
    int              index;
    Lst              lst;
  endclass

  class CqItem;
    logic [127:0]    data;
    longint          due;
    Piece            piece;
    bit              bogus;
    bit              error;
    CqItem           follow;
    int              delay;
  endclass

  class RdPkt;
    int              tid;
    int              beats;
    logic [95:0]     origins[$];
    longint          due;
    Piece            piece;
    bit              bogus;
    bit              hold_last;
    longint          last_due = -1;
  endclass

  // mix a 64-bit value (splitmix64 finalizer)
  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // block origin: drive, namespace and LBA of the block's first home
  function automatic logic [95:0] make_origin(int drive, int unsigned ns, longint unsigned lba);
    return {16'(drive), 32'(ns), lba[47:0]};
  endfunction

  // beat data: origin and beat in the low half, a hash of both in the high half
  function automatic logic [255:0] beat_data(logic [95:0] origin, int beat);
    logic [63:0] h1;
    logic [63:0] h2;
    h1 = mix64(origin[63:0] ^ {origin[95:64], 28'h0, 4'(beat)});
    h2 = mix64(h1 ^ 64'h0123_4567_89AB_CDEF);
    return {h2, h1, origin, 16'h5AC3, 8'(beat), 8'hB7};
  endfunction

  function automatic logic [95:0] beat_origin(logic [255:0] data);
    return data[127:32];
  endfunction

  // memory key: drive, low 12 bits of the namespace, LBA
  function automatic longint unsigned mem_key(int drive, int unsigned ns, longint unsigned lba);
    return {4'(drive), 12'(ns), lba[47:0]};
  endfunction

  // fold a destination's origins into one hash, as the reference model does
  function automatic logic [63:0] hash_step(logic [63:0] h, logic [95:0] origin);
    logic [63:0] fold;
    fold = origin[63:0] ^ {32'h0, origin[95:64]};
    return (h ^ fold) * 64'h0000_0100_0000_01B3;
  endfunction

  // big-endian fields
  function automatic void put_be(ref bytes_t b, input int pos, input longint unsigned value, input int size);
    while (b.size() < pos + size)
      b.push_back(8'h00);
    for (int i = 0; i < size; i++)
      b[pos + i] = 8'(value >> (8 * (size - 1 - i)));
  endfunction

  function automatic string hex_bytes(bytes_t b);
    string s;
    s = "";
    foreach (b[i])
      s = {s, $sformatf("%02x", b[i])};
    return s;
  endfunction

  function automatic string code_name(int code);
    case (code)
      GOOD:           return "GOOD";
      READ_ERROR:     return "READ_ERROR";
      WRITE_ERROR:    return "WRITE_ERROR";
      COPY_ERROR:     return "COPY_ERROR";
      NOT_DONE:       return "NOT_DONE";
      BAD_TARGET:     return "BAD_TARGET";
      BAD_SEGMENT:    return "BAD_SEGMENT";
      BAD_LIST:       return "BAD_LIST";
      BAD_TOKEN:      return "BAD_TOKEN";
      BAD_RANGES:     return "BAD_RANGES";
      NO_TOKEN_SPACE: return "NO_TOKEN_SPACE";
      TOKEN_SHORT:    return "TOKEN_SHORT";
      default:        return $sformatf("code%0d", code);
    endcase
  endfunction

  function automatic string mask_names(int mask);
    string s;
    s = "";
    for (int c = 0; c < 16; c++)
      if (mask[c])
        s = {s, (s == "") ? "" : "|", code_name(c)};
    return s;
  endfunction

endpackage
