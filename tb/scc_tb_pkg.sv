package scc_tb_pkg;

  localparam int SETS = 256;
  localparam int WAYS = 8;
  localparam int SECTORS = 4;

  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_FILL_LOCAL = 3'd2;
  localparam logic [2:0] OP_FILL_REMOTE = 3'd3;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_EXOKAY = 2'd1;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERR_STATUS = 12'h00C;
  localparam logic [11:0] REG_ERR_ADDR_LO = 12'h010;
  localparam logic [11:0] REG_ERR_ADDR_HI = 12'h014;
  localparam logic [11:0] REG_ERR_INFO = 12'h018;
  localparam logic [11:0] REG_CNT_ECC_CORRECTED = 12'h020;
  localparam logic [11:0] REG_CNT_ECC_UNCORRECTED = 12'h024;
  localparam logic [11:0] REG_CNT_WRITE_ERR = 12'h028;
  localparam logic [11:0] REG_CNT_PARITY = 12'h02C;
  localparam logic [11:0] REG_CNT_LOOKUPS = 12'h030;
  localparam logic [11:0] REG_CNT_HITS = 12'h034;
  localparam logic [11:0] REG_CNT_RETRIES = 12'h038;
  localparam logic [11:0] REG_CNT_WRITEBACKS = 12'h03C;
  localparam logic [11:0] REG_CNT_FENCES = 12'h040;

  int error_count = 0;

  function automatic void bench_error(longint cycle, string text);
    if (error_count < 40)
      $display("error: cycle %0d: %s", cycle, text);
    error_count++;
  endfunction

  localparam logic [31:0] ID_VALUE = 32'h5343_4301;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0003;
  localparam logic [31:0] CTRL_FIELDS = 32'h0000_3f03;

  // entries in use that a WB_LIMIT field allows: 0 for the whole tracker, 1 as 2, and no more than the tracker
  function automatic int limit_of(logic [5:0] field, int entries);
    int allowed;
    allowed = field == 0 ? entries : field == 1 ? 2 : int'(field);
    return allowed > entries ? entries : allowed;
  endfunction

  function automatic logic [31:0] ctrl_with_limit(logic [5:0] field);
    return {18'd0, field, 8'h03};
  endfunction

  // records of the port models
  typedef struct packed {
    longint stamp;
    logic [7:0] set_index;
    logic [2:0] way;
    logic [1:0] sector;
    logic [255:0] data;
    logic [287:0] sent;
    logic [1:0] injected;
  } read_t;

  typedef struct packed {
    logic [7:0] set_index;
    logic [2:0] way;
    logic [1:0] sector;
    logic [1:0] word;
    logic [71:0] flips;
  } injection_t;

  typedef struct packed {
    logic [5:0] id;
    logic [39:0] addr;
    logic [7:0] len;
    longint stamp;
  } address_t;

  typedef struct packed {
    longint stamp;
    logic [5:0] id;
    logic [39:0] addr;
    logic [7:0] len;
    logic [3:0] strobes;
    logic [1023:0] data;
    longint last_edge;
  } burst_t;

  typedef struct packed {
    longint stamp;
    logic [5:0] id;
    logic [1:0] response;
  } response_t;

  // address fields
  function automatic logic [7:0] set_of(logic [32:0] line);
    return line[7:0];
  endfunction

  function automatic logic [24:0] tag_of(logic [32:0] line);
    return line[32:8];
  endfunction

  function automatic logic [32:0] line_of(logic [24:0] tag, logic [7:0] set_index);
    return {tag, set_index};
  endfunction

  function automatic logic [34:0] sector_address(logic [32:0] line, int sector);
    return {line, 2'(sector)};
  endfunction

  // sector contents
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 30);
    x = x * 64'hbf58476d1ce4e5b9;
    x = x ^ (x >> 27);
    x = x * 64'h94d049bb133111eb;
    x = x ^ (x >> 31);
    return x;
  endfunction

  // A sector carries its own address and version in the low word and a hash chain of it above, so any
  // beat that reaches memory tells which write it came from.
  function automatic logic [255:0] sector_data(logic [34:0] address, int unsigned version);
    logic [255:0] data;
    data[34:0] = address;
    data[63:35] = 29'(version);
    data[127:64] = mix64(data[63:0]);
    data[191:128] = mix64(data[127:64]);
    data[255:192] = mix64(data[191:128]);
    return data;
  endfunction

  function automatic bit sector_valid(logic [255:0] data, logic [34:0] address);
    return data == sector_data(address, int'(data[63:35]));
  endfunction

  function automatic int unsigned sector_version(logic [255:0] data);
    return int'(data[63:35]);
  endfunction

  // sec-ded (72,64)
  function automatic logic [447:0] secded_columns();
    logic [447:0] columns;
    int index;
    columns = '0;
    index = 0;
    for (int value = 3; value < 128; value++) begin
      if ($countones(value[6:0]) >= 2 && index < 64) begin
        columns[index*7 +: 7] = value[6:0];
        index++;
      end
    end
    return columns;
  endfunction

  localparam logic [447:0] COLUMNS = secded_columns();

  function automatic logic [7:0] secded_check(logic [63:0] data);
    logic [6:0] check;
    check = '0;
    for (int i = 0; i < 64; i++)
      if (data[i])
        check = check ^ COLUMNS[i*7 +: 7];
    return {^data ^ ^check, check};
  endfunction

  function automatic logic [287:0] secded_encode(logic [255:0] data);
    logic [287:0] word;
    word[255:0] = data;
    for (int k = 0; k < 4; k++)
      word[256 + 8*k +: 8] = secded_check(data[64*k +: 64]);
    return word;
  endfunction

  // outcome of one stored word: 0 clean, 1 corrected, 2 uncorrectable
  function automatic int secded_outcome(logic [63:0] data, logic [7:0] check);
    logic [6:0] syndrome;
    logic parity;
    syndrome = secded_check(data)[6:0] ^ check[6:0];
    parity = ^data ^ ^check;
    if (!parity)
      return syndrome == 0 ? 0 : 2;
    if ($countones(syndrome) <= 1)
      return 1;
    for (int i = 0; i < 64; i++)
      if (COLUMNS[i*7 +: 7] == syndrome)
        return 1;
    return 2;
  endfunction

  // bit position of the 72-bit code word k, bit b (0..63 data, 64..71 check) in the 288-bit return
  function automatic int code_bit(int k, int b);
    return b < 64 ? 64*k + b : 256 + 8*k + (b - 64);
  endfunction

  // xorshift64*
  function automatic logic [63:0] random_step(ref logic [63:0] state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545f4914f6cdd1d;
  endfunction

  function automatic logic [63:0] random_seed(int seed, int stream);
    logic [63:0] state;
    state = mix64(64'(seed) * 64'h9e3779b97f4a7c15 + 64'(stream) + 64'h1234_5678);
    if (state == 0)
      state = 64'h1;
    return state;
  endfunction

  function automatic int lowest_bit(logic [3:0] mask);
    for (int i = 0; i < 4; i++)
      if (mask[i])
        return i;
    return -1;
  endfunction

  function automatic int highest_bit(logic [3:0] mask);
    for (int i = 3; i >= 0; i--)
      if (mask[i])
        return i;
    return -1;
  endfunction

  // what the requester wants done; one op of it is in flight at a time
  localparam int INTENT_RAW = 0;
  localparam int INTENT_READ = 1;
  localparam int INTENT_WRITE = 2;
  localparam int INTENT_FILL = 3;

  class intent;
    int kind;
    logic [32:0] line;
    logic [3:0] mask;
    logic [1:0] scope;
    bit remote;
    logic [2:0] next_op;
    bit in_flight;
    bit done;
    bit reported;
    longint start;
    int tries;
    logic hit;
    logic retry;
    logic [2:0] way;
    longint accept_edge;
    longint accepted_at;

    // a directed op held back until a given edge after another op's acceptance or after a walker slot
    intent anchor;
    int anchor_slot;
    int offset;

    function new(int kind, logic [2:0] op, logic [32:0] line, logic [3:0] mask, logic [1:0] scope, bit remote,
                 longint start);
      this.kind = kind;
      this.next_op = op;
      this.line = line;
      this.mask = mask;
      this.scope = scope;
      this.remote = remote;
      this.start = start;
      this.in_flight = 0;
      this.done = 0;
      this.reported = 0;
      this.tries = 0;
      this.hit = 0;
      this.retry = 0;
      this.way = 0;
      this.accept_edge = -1;
      this.accepted_at = -1;
      this.anchor = null;
      this.anchor_slot = -1;
      this.offset = 0;
    endfunction

    function bit dirties(logic [1:0] fence_scope);
      return (kind == INTENT_WRITE || kind == INTENT_FILL) && mask != 0 && scope == fence_scope;
    endfunction
  endclass

  // an accepted op or fence, in acceptance order
  class item;
    bit fence = 0;
    bit is_release = 0;
    logic [2:0] op = 0;
    logic [32:0] line = 0;
    logic [3:0] mask = 0;
    logic [1:0] scope = 0;
    longint accept_edge = 0;
    bit dropped = 0;
    bit guarded = 0;
    intent owner = null;
  endclass

endpackage
