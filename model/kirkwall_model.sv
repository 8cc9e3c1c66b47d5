package kirkwall_model;

  typedef logic [639:0] line_t;
  typedef logic [319:0] sector_t;     // {ecc[63:0], data[255:0]} of one pseudo-rank
  typedef logic [319:0] beats_t;      // eight beats of {ecc byte, data word}
  typedef logic [31:0]  key_t;        // line address bits 36:6 and pseudo-rank

  // REGISTER MAP
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_CTRL           = 16'h0004;
  localparam logic [15:0] REG_STATUS         = 16'h0008;
  localparam logic [15:0] REG_T_SAME_BANK_RD = 16'h0010;
  localparam logic [15:0] REG_T_SAME_BANK_WR = 16'h0014;
  localparam logic [15:0] REG_T_SAME_BG      = 16'h0018;
  localparam logic [15:0] REG_T_OTHER_BG     = 16'h001C;
  localparam logic [15:0] REG_T_RTW          = 16'h0020;
  localparam logic [15:0] REG_T_WTR          = 16'h0024;
  localparam logic [15:0] REG_READ_LATENCY   = 16'h0028;
  localparam logic [15:0] REG_AGE_LIMIT      = 16'h002C;
  localparam logic [15:0] REG_DROP_COUNT_A   = 16'h0030;
  localparam logic [15:0] REG_DROP_COUNT_B   = 16'h0034;
  localparam logic [15:0] REG_PARITY_COUNT_A = 16'h0038;
  localparam logic [15:0] REG_PARITY_COUNT_B = 16'h003C;

  localparam logic [31:0] ID_VALUE   = 32'h4B57_0001;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0006;

  // TIMING PARAMETERS
  typedef struct {
    int same_bank_rd;
    int same_bank_wr;
    int same_bg;
    int other_bg;
    int rtw;
    int wtr;
    int read_latency;
    int age_limit;
  } timing_t;

  function automatic timing_t reset_timing();
    timing_t t;
    t.same_bank_rd = 53;
    t.same_bank_wr = 88;
    t.same_bg      = 2;
    t.other_bg     = 2;
    t.rtw          = 8;
    t.wtr          = 16;
    t.read_latency = 40;
    t.age_limit    = 32;
    return t;
  endfunction

  function automatic int timing_register(timing_t t, logic [15:0] address);
    case (address)
      REG_T_SAME_BANK_RD: return t.same_bank_rd;
      REG_T_SAME_BANK_WR: return t.same_bank_wr;
      REG_T_SAME_BG:      return t.same_bg;
      REG_T_OTHER_BG:     return t.other_bg;
      REG_T_RTW:          return t.rtw;
      REG_T_WTR:          return t.wtr;
      REG_READ_LATENCY:   return t.read_latency;
      REG_AGE_LIMIT:      return t.age_limit;
      default:            return -1;
    endcase
  endfunction

  function automatic timing_t set_timing_register(timing_t t, logic [15:0] address, logic [31:0] value);
    timing_t n = t;
    int v = int'(value[7:0]);
    case (address)
      REG_T_SAME_BANK_RD: n.same_bank_rd = v;
      REG_T_SAME_BANK_WR: n.same_bank_wr = v;
      REG_T_SAME_BG:      n.same_bg      = v;
      REG_T_OTHER_BG:     n.other_bg     = v;
      REG_T_RTW:          n.rtw          = v;
      REG_T_WTR:          n.wtr          = v;
      REG_READ_LATENCY:   n.read_latency = v;
      REG_AGE_LIMIT:      n.age_limit    = v;
      default: ;
    endcase
    return n;
  endfunction

  // Intervals below 2 act as 2.
  function automatic int interval(int value);
    return (value < 2) ? 2 : value;
  endfunction

  // Quiet time after a core reset, from the parameter load.
  function automatic int core_quiet_time(timing_t t);
    int q = t.read_latency + 16;
    if (t.same_bank_rd > q) q = t.same_bank_rd;
    if (t.same_bank_wr > q) q = t.same_bank_wr;
    if (t.rtw > q) q = t.rtw;
    if (t.wtr > q) q = t.wtr;
    return q;
  endfunction

  // ADDRESS MAP
  function automatic bit subchannel_of(logic [47:0] address);
    return address[6];
  endfunction

  function automatic logic [4:0] bank_of(logic [47:0] address);
    return {address[9:7], address[11:10]};
  endfunction

  function automatic logic [6:0] column_of(logic [47:0] address);
    return address[18:12];
  endfunction

  function automatic logic [17:0] row_of(logic [47:0] address);
    return address[36:19];
  endfunction

  function automatic logic [47:0] make_address(bit subchannel, logic [4:0] bank, logic [17:0] row,
                                               logic [6:0] column, logic [10:0] alias_bits,
                                               logic [5:0] offset);
    return {alias_bits, row, column, bank[1:0], bank[4:2], subchannel, offset};
  endfunction

  function automatic key_t key_of(logic [47:0] address, bit rank);
    return {address[36:6], rank};
  endfunction

  function automatic key_t command_key(bit subchannel, bit rank, logic [4:0] bank,
                                       logic [17:0] row, logic [6:0] column);
    return {row, column, bank[1:0], bank[4:2], subchannel, rank};
  endfunction

  // SECTORS AND BEATS
  function automatic sector_t sector_of(line_t line, bit rank);
    return rank ? {line[639:576], line[511:256]} : {line[575:512], line[255:0]};
  endfunction

  function automatic line_t line_of(sector_t sector0, sector_t sector1);
    return {sector1[319:256], sector0[319:256], sector1[255:0], sector0[255:0]};
  endfunction

  function automatic beats_t beats_of(sector_t sector);
    beats_t word;
    for (int i = 0; i < 8; i++)
      word[40*i +: 40] = {sector[256 + 8*i +: 8], sector[32*i +: 32]};
    return word;
  endfunction

  function automatic sector_t sector_of_beats(beats_t word);
    sector_t sector;
    for (int i = 0; i < 8; i++) begin
      sector[32*i +: 32]      = word[40*i +: 32];
      sector[256 + 8*i +: 8]  = word[40*i + 32 +: 8];
    end
    return sector;
  endfunction

  function automatic logic [7:0] parity_of(beats_t word);
    logic [7:0] parity;
    for (int i = 0; i < 8; i++)
      parity[i] = ^word[40*i +: 40];
    return parity;
  endfunction

  // PSEUDO-RANDOM DATA
  function automatic logic [63:0] mix(logic [63:0] x);
    x = x ^ (x >> 30);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Content of a sector that was never written, so reads need no preload.
  function automatic sector_t unwritten_sector(key_t key);
    sector_t sector;
    for (int i = 0; i < 5; i++)
      sector[64*i +: 64] = mix({key, 32'(i) ^ 32'h5EC7_0000});
    return sector;
  endfunction

  // MEMORY IMAGE
  class memory_image;
    sector_t sectors[key_t];

    function sector_t read(key_t key);
      if (sectors.exists(key))
        return sectors[key];
      return unwritten_sector(key);
    endfunction

    function void write(key_t key, sector_t sector);
      sectors[key] = sector;
    endfunction
  endclass

  // BANK TIMING OF ONE PSEUDO-RANK
  // Grants are counted in core cycles; a command is on the port one cycle
  // after its grant.
  class bank_timing;
    longint last_grant[32];
    bit     last_was_write[32];
    longint last_read;
    longint last_write;

    function new();
      for (int b = 0; b < 32; b++) begin
        last_grant[b] = -100000;
        last_was_write[b] = 0;
      end
      last_read = -100000;
      last_write = -100000;
    endfunction

    // Earliest grant cycle for an access, and the rule that sets it.
    function longint earliest(timing_t t, logic [4:0] bank, bit write, output string rule);
      longint bound = -100000;
      longint candidate;
      rule = "none";
      for (int b = 0; b < 32; b++) begin
        if (b == bank)
          candidate = last_grant[b] + interval(last_was_write[b] ? t.same_bank_wr : t.same_bank_rd);
        else if (b[4:2] == bank[4:2])
          candidate = last_grant[b] + interval(t.same_bg);
        else
          candidate = last_grant[b] + interval(t.other_bg);
        if (candidate > bound) begin
          bound = candidate;
          rule = (b == bank) ? (last_was_write[b] ? "T_SAME_BANK_WR" : "T_SAME_BANK_RD")
               : (b[4:2] == bank[4:2]) ? "T_SAME_BG" : "T_OTHER_BG";
        end
      end
      candidate = write ? last_read + interval(t.rtw) : last_write + interval(t.wtr);
      if (candidate > bound) begin
        bound = candidate;
        rule = write ? "T_RTW" : "T_WTR";
      end
      return bound;
    endfunction

    function void grant(logic [4:0] bank, bit write, longint cycle);
      last_grant[bank] = cycle;
      last_was_write[bank] = write;
      if (write)
        last_write = cycle;
      else
        last_read = cycle;
    endfunction
  endclass

  // ONE FABRIC ACCESS
  // A read expects, sector by sector, what the memory held when that sector
  // was commanded; the command order itself is checked against arrival order
  // for each line and pseudo-rank, which together give the last write
  // accepted before the read.
  class access;
    int          id;
    bit          write;
    logic [47:0] address;
    logic [9:0]  tag;
    line_t       data;
    longint      accepted;
    bit          commanded[2];
    longint      command_cycle[2];
    sector_t     sector[2];
    bit          sent[2];
    real         capture_time[2];
    real         write_time[2];
    bit          error_must;
    bit          error_may;
    bit          discarded;
    bit          returned;

    function new(int id, bit write, logic [47:0] address, logic [9:0] tag, line_t data);
      this.id = id;
      this.write = write;
      this.address = address;
      this.tag = tag;
      this.data = data;
      for (int r = 0; r < 2; r++) begin
        commanded[r] = 0;
        sent[r] = 0;
        capture_time[r] = 0.0;
        write_time[r] = 0.0;
      end
      error_must = 0;
      error_may = 0;
      discarded = 0;
      returned = 0;
    endfunction

    function line_t expected_line();
      return line_of(sector[0], sector[1]);
    endfunction
  endclass

endpackage
