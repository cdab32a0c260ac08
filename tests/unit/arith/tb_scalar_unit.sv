/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
module tb_scalar_unit #(
  parameter int LANES = 2
);
  import eq_pkg::*;

  // an instruction starts in the cycle after its issue
  localparam int ISSUE_LEAD = 1;

  logic             clk;
  logic             rst_n;
  logic             scan_enable;
  logic             issue;
  logic             cancel;
  instr_t           instr;
  logic             busy;
  logic [1:0]       lane_valid;
  logic [1:0][95:0] lane_acc;
  instr_t           lane_instr;
  logic [4:0]       lane_row;
  logic [1:0][3:0]  opv_read_index;
  logic [1:0][31:0] opv_read_data;
  logic             bank_request;
  logic             bank_write;
  logic [47:0]      bank_write_data;
  logic             bank_read_valid;
  logic [47:0]      bank_read_data;
  logic [3:0]       regressor_channel;
  logic             regressor_tail;
  logic [31:0]      regressor_entry;
  logic [23:0]      gamma_min;
  logic [23:0]      gamma_max;
  logic             rescue_enable;
  logic             qam16;
  logic             rescue;
  logic             symbol_valid;
  logic [31:0]      symbol_soft;
  logic [7:0]       symbol_decision;
  logic [23:0]      gamma_value;
  logic [47:0]      decision_word;
  logic             training;
  logic [47:0]      training_error;
  logic [1:0][14:0] training_feedback;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]      filter_estimate;
  /* verilator lint_on UNUSEDSIGNAL */

  scalar_unit #(.LANES(LANES)) dut (.estimate(filter_estimate), .*);

  assign scan_enable = 1'b0;

  // decision-directed only
  assign training = 1'b0;
  assign training_error = '0;
  assign training_feedback = '0;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // environment: regressor heads and tails, bank contents
  logic [31:0] regressor_table [2][16];
  logic [47:0] memory [2][1024];

  assign regressor_entry = regressor_table[regressor_tail][regressor_channel];

  // reference state and what is due when
  typedef struct {
    longint      cycle;
    logic        vector;
    int          slot;
    int          index;
    logic [47:0] data;
  } write_t;

  typedef struct {
    longint      cycle;
    logic        write;
    logic        lane;
    logic [9:0]  address;
    logic [47:0] data;
  } request_t;

  typedef struct {
    longint      cycle;
    logic [31:0] estimate;
    logic [7:0]  levels;
    logic [31:0] sample;
  } beat_t;

  typedef struct {
    longint      cycle;
    logic        fail;
    logic [23:0] gamma;
  } check_t;

  logic [47:0] reference_s [32];
  logic [31:0] reference_v [2][9];
  logic        saturation_seen;
  logic [23:0] reference_gamma;
  write_t      writes [$];
  request_t    requests [$];
  beat_t       beats [$];
  check_t      checks [$];
  typedef struct {
    longint      cycle;
    logic [47:0] data;
  } response_t;

  response_t   responses [$];
  longint      written_until [32];
  longint      read_until [32];
  bit          port_used [longint];
  bit          mac_addend_read [longint];
  bit          recip_started [longint];
  longint      cycle = 0;
  longint      free_at = 0;
  longint      recip_until = -1;
  longint      slice_until = -1;
  longint      check_until = -1;
  longint      load_until = -1;
  longint      store_until = -1;
  longint      regressor_until = -1;
  int          errors = 0;
  int          issued [16];
  int          combined = 0;
  int          cancelled = 0;
  int          checked_writes = 0;

  // specification arithmetic
  function automatic logic [23:0] sat24(input longint value);
    if (value > 64'sd8388607) return 24'h7fffff;
    if (value < -64'sd8388608) return 24'h800000;
    return value[23:0];
  endfunction

  function automatic logic [15:0] sat16(input longint value);
    if (value > 64'sd32767) return 16'h7fff;
    if (value < -64'sd32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic longint part24(input logic [47:0] word, input int part);
    return longint'($signed(word[24 * part +: 24]));
  endfunction

  function automatic longint part16(input logic [31:0] word, input int part);
    return longint'($signed(word[16 * part +: 16]));
  endfunction

  function automatic logic [23:0] acc_to_w24(input longint acc);
    return sat24((acc + (64'sd1 <<< 14)) >>> 15);
  endfunction

  function automatic logic [15:0] w24_to_op16(input longint word, input int expo);
    return sat16((word + (64'sd1 <<< (4 + expo))) >>> (5 + expo));
  endfunction

  function automatic logic [15:0] w24_to_s16(input longint word);
    return sat16((word + 64'sd16) >>> 5);
  endfunction

  function automatic logic [24:0] recip(input logic [23:0] value);
    longint m;
    longint estimate;
    longint t;
    longint r;
    int shift;
    if (value[23] || value == 24'd0) return {1'b1, 24'h7fffff};
    m = longint'(value);
    shift = 0;
    while (m < (64'sd1 <<< 22)) begin
      m = m <<< 1;
      shift++;
    end
    estimate = (((64'sd1 <<< 31) / (129 + 2 * ((m >>> 16) & 63))) + 1) / 2;
    for (int i = 0; i < 2; i++) begin
      t = (m * estimate) >>> 23;
      estimate = (estimate * ((64'sd1 <<< 23) - t)) >>> 22;
    end
    if (shift >= 5) begin
      r = estimate <<< (shift - 5);
      if (r > 64'sd8388607) return {1'b1, 24'h7fffff};
      return {1'b0, r[23:0]};
    end
    r = (estimate + (64'sd1 <<< (4 - shift))) >>> (5 - shift);
    return {1'b0, r[23:0]};
  endfunction

  // decision levels of the slicer, S16
  localparam longint QPSK_LEVEL = 23170;
  localparam longint QAM_INNER = 10362;
  localparam longint QAM_OUTER = 31086;
  localparam longint QAM_THRESHOLD = ((QAM_INNER + QAM_OUTER) / 2) <<< 5;

  function automatic int slice_level(input longint value, input logic wide);
    if (!wide) return value >= 0 ? 1 : -1;
    if (value >= QAM_THRESHOLD) return 3;
    if (value >= 0) return 1;
    if (value >= -QAM_THRESHOLD) return -1;
    return -3;
  endfunction

  function automatic longint level_sample(input int level, input logic wide);
    if (!wide) return level * QPSK_LEVEL;
    case (level)
      3: return QAM_OUTER;
      1: return QAM_INNER;
      -1: return -QAM_INNER;
      default: return -QAM_OUTER;
    endcase
  endfunction

  function automatic logic [10:0] channel_address(input int channel, input ldsel_t select, input logic [9:0] base);
    logic lane;
    int local_index;
    int offset;
    int length;
    lane = LANES == 2 && channel >= 5;
    local_index = lane ? channel - 5 : channel;
    length = channel == 8 ? 8 : 4;
    case (select)
      LDSEL_HEAD: offset = 4 * local_index;
      LDSEL_TAIL: offset = 4 * local_index + length - 1;
      default: offset = local_index;
    endcase
    return {lane, 10'(int'(base) + offset)};
  endfunction

  function automatic int pick(input int limit);
    return int'($urandom % limit);
  endfunction

  // stimulus values, many at the ends of their range
  function automatic logic [23:0] random_part();
    case ($urandom % 12)
      0: return 24'h800000;
      1: return 24'h7fffff;
      2: return 24'(pick(9) - 4);
      3: return 24'($signed(20'($urandom)));
      4: return 24'h100000;
      5: return 24'(QAM_THRESHOLD + pick(3) - 1);
      6: return 24'(-QAM_THRESHOLD + pick(3) - 1);
      default: return 24'($urandom);
    endcase
  endfunction

  function automatic logic [47:0] random_word();
    return {random_part(), random_part()};
  endfunction

  // scheduling rules of a program, kept by the generator
  function automatic bit can_read(input int register, input longint when);
    return written_until[register % 32] < cycle && when >= 0;
  endfunction

  function automatic bit can_write(input int register, input longint landing);
    return written_until[register % 32] < cycle && read_until[register % 32] <= landing;
  endfunction

  task automatic note_read(input int register, input longint when);
    if (read_until[register % 32] < when) read_until[register % 32] = when;
  endtask

  // every write event takes the one register port of its cycle, except the
  // second register of a slicer result or a split row
  task automatic schedule_write(input int register, input longint landing, input logic [47:0] data,
                                input bit paired = 1'b0);
    write_t entry;
    if (!paired) port_used[landing] = 1'b1;
    entry.cycle = landing;
    entry.vector = 1'b0;
    entry.slot = 0;
    entry.index = register % 32;
    entry.data = data;
    writes.push_back(entry);
    if (written_until[register % 32] < landing) written_until[register % 32] = landing;
  endtask

  task automatic schedule_vector(input int slot, input int index, input longint landing, input logic [31:0] data);
    write_t entry;
    entry.cycle = landing;
    entry.vector = 1'b1;
    entry.slot = slot;
    entry.index = index;
    entry.data = {16'd0, data};
    writes.push_back(entry);
  endtask

  task automatic schedule_request(input longint when, input logic write, input logic [10:0] where, input logic [47:0] data);
    request_t entry;
    entry.cycle = when;
    entry.write = write;
    entry.lane = where[10];
    entry.address = where[9:0];
    entry.data = data;
    requests.push_back(entry);
  endtask

  // one random scalar instruction at this cycle, if the rules allow it
  task automatic try_issue(input int choice);
    instr_t word;
    sop_t   operation;
    int     count;
    int     elements;
    bit     ok;
    longint start;
    start = cycle + ISSUE_LEAD;
    word = '0;
    word.unit = UNIT_SCALAR;
    case (choice)
      0: operation = SOP_MUL;
      1: operation = SOP_MAC;
      2: operation = SOP_ADD;
      3: operation = SOP_SUB;
      4: operation = SOP_REAL;
      5: operation = SOP_RECIP;
      6: operation = SOP_OPV;
      7: operation = SOP_LDR;
      8: operation = SOP_LDB;
      9: operation = SOP_STB;
      10: operation = SOP_CHK;
      default: operation = SOP_SLICE;
    endcase
    count = 1 + $urandom % 9;
    if (operation inside {SOP_RECIP, SOP_CHK, SOP_SLICE}) count = 1;
    if ($urandom % 40 == 0 && operation inside {SOP_MUL, SOP_MAC, SOP_RECIP, SOP_CHK, SOP_SLICE}) count = 0;
    elements = count == 0 ? 1 : count;
    word.sop = operation;
    word.n = 4'(count);
    word.sa = 5'($urandom);
    word.sb = 5'($urandom);
    word.sc = 5'($urandom);
    word.sd = 5'($urandom);
    word.ia = 1'($urandom);
    word.ib = 1'($urandom);
    word.sconj_a = 1'($urandom);
    word.sconj_b = 1'($urandom);
    word.sneg = 1'($urandom);
    word.sexpo = 2'($urandom);
    word.opv_slot = 1'($urandom);
    word.opv_index = 4'(pick(9));
    word.ldsel = ldsel_t'(pick(3));
    word.lbase = 10'($urandom);

    // operands must be settled and results must land after their last reader
    ok = 1'b1;
    for (int i = 0; i < count; i++) begin
      int a;
      int b;
      a = int'(word.sa) + (word.ia ? i : 0);
      b = int'(word.sb) + (word.ib ? i : 0);
      if (operation == SOP_STB) a = int'(word.sa) + i;
      if (operation inside {SOP_MUL, SOP_MAC, SOP_ADD, SOP_SUB, SOP_REAL, SOP_OPV, SOP_STB}) ok &= can_read(a, start + i);
      if (operation inside {SOP_MUL, SOP_MAC, SOP_ADD, SOP_SUB}) ok &= can_read(b, start + i);
    end
    if (operation inside {SOP_RECIP, SOP_CHK, SOP_SLICE}) ok &= can_read(word.sa, start);
    if (operation == SOP_MAC) ok &= can_read(word.sc, start + 1);
    for (int i = 0; i < count; i++) begin
      if (operation inside {SOP_ADD, SOP_SUB, SOP_REAL, SOP_LDR}) begin
        ok &= can_write(int'(word.sd) + i, start + i + 2) && !port_used.exists(start + i + 2);
      end
      if (operation == SOP_MUL) ok &= can_write(int'(word.sd) + i, start + i + 3) && !port_used.exists(start + i + 3);
      if (operation == SOP_LDB) ok &= can_write(int'(word.sd) + i, start + i + 4) && !port_used.exists(start + i + 4);
    end
    if (operation == SOP_MAC) ok &= can_write(word.sd, start + elements + 2) && !port_used.exists(start + elements + 2);
    if (operation == SOP_RECIP) ok &= can_write(word.sd, start + 9) && !port_used.exists(start + 9);
    if (operation == SOP_SLICE) begin
      ok &= can_write(word.sd, start + 2) && can_write(int'(word.sd) + 1, start + 2) && !port_used.exists(start + 2);
    end

    // no register is both a source and a destination of one instruction
    for (int i = 0; i < count && ok; i++) begin
      for (int j = 0; j < count; j++) begin
        int destination;
        destination = (int'(word.sd) + (operation inside {SOP_MAC, SOP_RECIP} ? 0 : i)) % 32;
        if (operation == SOP_SLICE) destination = (int'(word.sd) + i) % 32;
        if (destination == (int'(word.sa) + (word.ia || operation == SOP_STB ? j : 0)) % 32) ok = 1'b0;
        if (destination == (int'(word.sb) + (word.ib ? j : 0)) % 32) ok = 1'b0;
        if (destination == int'(word.sc)) ok = 1'b0;
      end
    end
    if (operation == SOP_SLICE && ((int'(word.sd) + 1) % 32 == int'(word.sa))) ok = 1'b0;

    // bank order and steady configuration inputs
    if (operation == SOP_LDB && store_until >= start) ok = 1'b0;
    if (operation == SOP_STB && load_until >= start) ok = 1'b0;
    if (operation == SOP_CHK && (recip_until >= start || check_until >= start)) ok = 1'b0;
    if (operation == SOP_RECIP) begin
      for (int gap = 2; gap <= 6; gap += 2) begin
        if (recip_started.exists(start - gap)) ok = 1'b0;
      end
    end
    if (!ok) return;

    issued[operation]++;
    issue = 1'b1;
    instr = word;
    if (operation == SOP_MAC) mac_addend_read[start + 1] = 1'b1;
    free_at = start + elements;

    case (operation)
      SOP_MUL, SOP_MAC: begin
        longint total [2];
        if (operation == SOP_MAC) begin
          total[0] = part24(reference_s[word.sc], 0) <<< 15;
          total[1] = part24(reference_s[word.sc], 1) <<< 15;
          note_read(word.sc, start + 1);
        end
        for (int i = 0; i < count; i++) begin
          longint a [2];
          longint b [2];
          longint product [2];
          int ra;
          int rb;
          ra = (int'(word.sa) + (word.ia ? i : 0)) % 32;
          rb = (int'(word.sb) + (word.ib ? i : 0)) % 32;
          note_read(ra, start + i);
          note_read(rb, start + i);
          a[0] = part24(reference_s[ra], 0);
          a[1] = part24(reference_s[ra], 1);
          b[0] = longint'($signed(w24_to_op16(part24(reference_s[rb], 0), word.sexpo)));
          b[1] = longint'($signed(w24_to_op16(part24(reference_s[rb], 1), word.sexpo)));
          if (word.sconj_a) a[1] = -a[1];
          if (word.sconj_b) b[1] = -b[1];
          product[0] = (b[0] * a[0] - b[1] * a[1]) <<< word.sexpo;
          product[1] = (b[0] * a[1] + b[1] * a[0]) <<< word.sexpo;
          if (word.sneg) begin
            product[0] = -product[0];
            product[1] = -product[1];
          end
          if (operation == SOP_MUL) begin
            schedule_write(int'(word.sd) + i, start + i + 3, {acc_to_w24(product[1]), acc_to_w24(product[0])});
          end else begin
            total[0] += product[0];
            total[1] += product[1];
          end
        end
        if (operation == SOP_MAC) begin
          schedule_write(word.sd, start + elements + 2, {acc_to_w24(total[1]), acc_to_w24(total[0])});
        end
      end

      SOP_ADD, SOP_SUB, SOP_REAL: begin
        for (int i = 0; i < count; i++) begin
          int ra;
          int rb;
          longint sign;
          logic [47:0] value;
          ra = (int'(word.sa) + (word.ia ? i : 0)) % 32;
          rb = (int'(word.sb) + (word.ib ? i : 0)) % 32;
          sign = operation == SOP_ADD ? 1 : -1;
          note_read(ra, start + i);
          note_read(rb, start + i);
          if (operation == SOP_REAL) begin
            value = {24'd0, reference_s[ra][23:0]};
          end else begin
            value = {sat24(part24(reference_s[ra], 1) + sign * part24(reference_s[rb], 1)),
                     sat24(part24(reference_s[ra], 0) + sign * part24(reference_s[rb], 0))};
          end
          schedule_write(int'(word.sd) + i, start + i + 2, value);
        end
      end

      SOP_RECIP: begin
        logic [24:0] result;
        note_read(word.sa, start);
        result = recip(reference_s[word.sa][23:0]);
        schedule_write(word.sd, start + 9, {24'd0, result[23:0]});
        recip_started[start] = 1'b1;
        recip_until = start + 9;
        if (result[24]) saturation_seen = 1'b1;
      end

      SOP_OPV: begin
        for (int i = 0; i < count; i++) begin
          int ra;
          longint value [2];
          ra = (int'(word.sa) + (word.ia ? i : 0)) % 32;
          note_read(ra, start + i);
          value[0] = part24(reference_s[ra], 0);
          value[1] = part24(reference_s[ra], 1);
          if (word.sconj_a) value[1] = -value[1];
          if (word.sneg) begin
            value[0] = -value[0];
            value[1] = -value[1];
          end
          value[0] = longint'($signed(w24_to_op16(value[0], word.sexpo)));
          value[1] = longint'($signed(w24_to_op16(value[1], word.sexpo)));
          schedule_vector(word.opv_slot, (int'(word.opv_index) + i) % 9, start + i + 2, {value[1][15:0], value[0][15:0]});
        end
      end

      SOP_LDR: begin
        for (int i = 0; i < count; i++) begin
          logic [31:0] entry;
          entry = regressor_table[word.ldsel == LDSEL_TAIL][i];
          schedule_write(int'(word.sd) + i, start + i + 2,
                         {{3{entry[31]}}, entry[31:16], 5'd0, {3{entry[15]}}, entry[15:0], 5'd0});
        end
        regressor_until = start + count;
      end

      SOP_LDB: begin
        for (int i = 0; i < count; i++) begin
          logic [10:0] where;
          response_t response;
          where = channel_address(i, word.ldsel, word.lbase);
          response.cycle = start + i + 2;
          response.data = memory[where[10]][where[9:0]];
          responses.push_back(response);
          schedule_write(int'(word.sd) + i, start + i + 4, response.data);
        end
        load_until = start + count + 4;
      end

      SOP_STB: begin
        for (int i = 0; i < count; i++) begin
          int ra;
          logic [10:0] where;
          ra = (int'(word.sa) + i) % 32;
          note_read(ra, start + i);
          where = channel_address(i, word.ldsel, word.lbase);
          schedule_request(start + i + 1, 1'b1, where, reference_s[ra]);
        end
        store_until = start + count + 1;
      end

      SOP_CHK: begin
        check_t entry;
        longint gamma;
        logic outside;
        note_read(word.sa, start);
        gamma = part24(reference_s[word.sa], 0);
        outside = gamma < longint'($signed(gamma_min)) || gamma > longint'($signed(gamma_max)) || saturation_seen;
        entry.cycle = start + 2;
        entry.fail = rescue_enable && outside;
        entry.gamma = entry.fail ? reference_gamma : reference_s[word.sa][23:0];
        checks.push_back(entry);
        saturation_seen = 1'b0;
        check_until = start + 2;
      end

      SOP_SLICE: begin
        beat_t beat;
        logic [47:0] decision;
        logic [47:0] difference;
        note_read(word.sa, start);
        for (int part = 0; part < 2; part++) begin
          int level;
          longint sample;
          level = slice_level(part24(reference_s[word.sa], part), qam16);
          sample = level_sample(level, qam16);
          beat.levels[4 * part +: 4] = 4'(level);
          beat.sample[16 * part +: 16] = sample[15:0];
          beat.estimate[16 * part +: 16] = w24_to_s16(part24(reference_s[word.sa], part));
          decision[24 * part +: 24] = 24'(sample <<< 5);
          difference[24 * part +: 24] = sat24((sample <<< 5) - part24(reference_s[word.sa], part));
        end
        beat.cycle = start + 3;
        beats.push_back(beat);
        schedule_write(word.sd, start + 2, decision);
        schedule_write(int'(word.sd) + 1, start + 2, difference, 1'b1);
        slice_until = start + 2;
      end

      default: ;
    endcase
  endtask

  // one random row result on the combine path
  task automatic try_combine();
    instr_t word;
    logic [1:0] lanes;
    int row;
    bit split;
    ssign_t sign;
    bit ok;
    int destination [2];
    int source [2];
    longint total [2][2];
    word = '0;
    split = 1'($urandom);
    word.dest = ($urandom % 10 == 0) ? DEST_BANK : (split ? DEST_SPLIT : DEST_SUM);
    word.sdst = 5'($urandom);
    word.soff = 4'(1 + pick(15));
    word.sadd = 5'($urandom);
    sign = ssign_t'(pick(3));
    word.ssign = sign;
    row = $urandom % 9;
    lanes = ($urandom % 4 == 0 || LANES == 1) ? 2'b01 : 2'b11;
    for (int l = 0; l < 2; l++) begin
      destination[l] = (int'(word.sdst) + (l == 1 ? int'(word.soff) : 0) + row) % 32;
      source[l] = (int'(word.sadd) + (l == 1 ? int'(word.soff) : 0) + row) % 32;
    end
    ok = 1'b1;
    if (word.dest != DEST_BANK) begin
      for (int l = 0; l < 2; l++) begin
        if (l == 1 && !split) break;
        if (!lanes[l]) continue;
        ok &= can_write(destination[l], cycle + 2) && !port_used.exists(cycle + 2);
        if (sign != SSIGN_NONE) ok &= can_read(source[l], cycle + 1);
        if (sign != SSIGN_NONE && (source[0] == destination[l] || source[1] == destination[l])) ok = 1'b0;
      end
    end

    // the lane 1 addend of a split row takes the read port of a MAC's S[c]
    if (word.dest == DEST_SPLIT && sign != SSIGN_NONE && lanes[1] && mac_addend_read.exists(cycle)) ok = 1'b0;
    if (!ok) return;

    lane_valid = lanes;
    lane_instr = word;
    lane_row = 5'(row);
    for (int l = 0; l < 2; l++) begin
      for (int part = 0; part < 2; part++) begin
        logic [47:0] value;
        logic [23:0] word_part;
        word_part = random_part();
        case ($urandom % 8)
          0: value = {1'b0, {47{1'b1}}};
          1: value = {1'b1, 47'd0};
          2: value = 48'($signed(24'($urandom)));
          3: value = {{9{word_part[23]}}, word_part, 15'd0};
          4: value = {{9{word_part[23]}}, word_part, 15'(16'h4000 - pick(2))};
          default: value = 48'($signed(40'({$urandom, $urandom})));
        endcase
        lane_acc[l][48 * part +: 48] = value;
        total[l][part] = longint'($signed(value));
      end
    end
    if (word.dest == DEST_BANK) return;
    combined++;

    for (int part = 0; part < 2; part++) begin
      for (int l = 0; l < 2; l++) begin
        longint addend;
        addend = sign == SSIGN_NONE ? 0 : part24(reference_s[source[split ? l : 0]], part) <<< 15;
        if (sign == SSIGN_MINUS) addend = -addend;
        if (split) begin
          total[l][part] = (lanes[l] ? total[l][part] : 0) + addend;
        end else if (l == 0) begin
          total[0][part] = total[0][part] + (lanes[1] ? total[1][part] : 0) + addend;
        end
      end
    end
    for (int l = 0; l < 2; l++) begin
      if (l == 1 && !split) break;
      if (!lanes[l]) continue;
      if (sign != SSIGN_NONE) note_read(source[l], cycle + 1);
      schedule_write(destination[l], cycle + 2, {acc_to_w24(total[l][1]), acc_to_w24(total[l][0])}, l == 1);
    end
  endtask

  // compare everything due in this cycle
  task automatic check_cycle();
    logic expect_rescue;
    logic expect_symbol;
    logic expect_request;
    logic pending;

    for (int i = writes.size() - 1; i >= 0; i--) begin
      if (writes[i].cycle == cycle - 1) begin
        if (writes[i].vector) begin
          reference_v[writes[i].slot][writes[i].index] = writes[i].data[31:0];
        end else begin
          reference_s[writes[i].index] = writes[i].data;
        end
        checked_writes++;
        writes.delete(i);
      end
    end
    for (int r = 0; r < 32; r++) begin
      if (dut.scalar[r] !== reference_s[r]) begin
        errors++;
        if (errors <= 20) $display("MISMATCH cycle %0d S%0d %h expected %h", cycle, r, dut.scalar[r], reference_s[r]);
      end
    end
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < 9; j++) begin
        if (dut.operand[s][j] !== reference_v[s][j]) begin
          errors++;
          if (errors <= 20) $display("MISMATCH cycle %0d V%0d[%0d] %h expected %h", cycle, s, j, dut.operand[s][j], reference_v[s][j]);
        end
      end
      if (opv_read_data[s] !== (opv_read_index[s] < 9 ? reference_v[s][opv_read_index[s]] : 32'd0)) begin
        errors++;
        if (errors <= 20) $display("MISMATCH cycle %0d opv_read_data[%0d]", cycle, s);
      end
    end

    expect_rescue = 1'b0;
    if (checks.size() > 0 && checks[0].cycle == cycle) begin
      check_t entry;
      entry = checks.pop_front();
      expect_rescue = entry.fail;
      reference_gamma = entry.gamma;
    end
    if (rescue !== expect_rescue) begin
      errors++;
      if (errors <= 20) $display("MISMATCH cycle %0d rescue %b expected %b", cycle, rescue, expect_rescue);
    end
    if (gamma_value !== reference_gamma) begin
      errors++;
      if (errors <= 20) $display("MISMATCH cycle %0d gamma_value %h expected %h", cycle, gamma_value, reference_gamma);
    end

    expect_symbol = beats.size() > 0 && beats[0].cycle == cycle;
    if (symbol_valid !== expect_symbol) begin
      errors++;
      if (errors <= 20) $display("MISMATCH cycle %0d symbol_valid %b expected %b", cycle, symbol_valid, expect_symbol);
    end
    if (expect_symbol) begin
      beat_t beat;
      beat = beats.pop_front();
      if (symbol_soft !== beat.estimate || symbol_decision !== beat.levels || decision_word !== {16'd0, beat.sample[31], beat.sample[31:17], beat.sample[15], beat.sample[15:1]}) begin
        errors++;
        if (errors <= 20) $display("MISMATCH cycle %0d symbol %h %h %h expected %h %h %h", cycle, symbol_soft,
                                   symbol_decision, decision_word, beat.estimate, beat.levels, beat.sample);
      end
    end

    expect_request = requests.size() > 0 && requests[0].cycle == cycle;
    if (bank_request !== expect_request) begin
      errors++;
      if (errors <= 20) $display("MISMATCH cycle %0d bank_request %b expected %b", cycle, bank_request, expect_request);
    end
    if (expect_request) begin
      request_t entry;
      entry = requests.pop_front();
      if (bank_write !== entry.write || (entry.write && bank_write_data !== entry.data)) begin
        errors++;
        if (errors <= 20) $display("MISMATCH cycle %0d bank request %b %h expected %b %h", cycle,
                                   bank_write, bank_write_data, entry.write, entry.data);
      end
      if (bank_write) begin
        memory[entry.lane][entry.address] = bank_write_data;
      end
    end
    if (bank_request && !bank_write) begin
      errors++;
      if (errors <= 20) $display("MISMATCH cycle %0d bank read requested", cycle);
    end

    pending = writes.size() > 0 || requests.size() > 0 || beats.size() > 0 || checks.size() > 0;
    if (pending && !busy) begin
      errors++;
      if (errors <= 20) $display("MISMATCH cycle %0d busy low with work in flight", cycle);
    end
  endtask

  // bank read data three cycles after the request
  task automatic drive_bank();
    bank_read_valid = 1'b0;
    bank_read_data = random_word();
    if (responses.size() > 0 && responses[0].cycle == cycle) begin
      response_t response;
      response = responses.pop_front();
      bank_read_valid = 1'b1;
      bank_read_data = response.data;
    end
  endtask

  initial begin
    int seed;
    int count;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("count=%d", count)) count = 100000;
    void'($urandom(seed));
    rst_n = 1'b0;
    issue = 1'b0;
    cancel = 1'b0;
    instr = '0;
    lane_valid = '0;
    lane_acc = '0;
    lane_instr = '0;
    lane_row = '0;
    opv_read_index = '0;
    bank_read_valid = 1'b0;
    bank_read_data = '0;
    gamma_min = 24'h080000;
    gamma_max = 24'h100000;
    rescue_enable = 1'b1;
    qam16 = 1'b0;
    saturation_seen = 1'b0;
    reference_gamma = 24'h100000;
    foreach (reference_s[r]) reference_s[r] = '0;
    foreach (reference_v[s, j]) reference_v[s][j] = '0;
    foreach (written_until[r]) written_until[r] = -1;
    foreach (read_until[r]) read_until[r] = -1;
    foreach (regressor_table[t, c]) regressor_table[t][c] = $urandom;
    foreach (memory[l, a]) memory[l][a] = random_word();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // seed the registers through the combine path, then run random traffic
    for (int i = 0; i < count + 40; i++) begin
      @(negedge clk);
      cycle++;
      check_cycle();
      issue = 1'b0;
      cancel = 1'b0;
      instr = '0;
      lane_valid = '0;
      lane_instr = '0;
      lane_row = 5'($urandom);
      lane_acc = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      drive_bank();
      opv_read_index = {4'(pick(10)), 4'(pick(10))};
      if (slice_until < cycle && $urandom % 50 == 0) qam16 = 1'($urandom);
      if (check_until < cycle && $urandom % 50 == 0) begin
        rescue_enable = ($urandom % 4) != 0;
        gamma_min = $urandom % 2 ? random_part() : 24'h080000;
        gamma_max = $urandom % 2 ? random_part() : 24'h180000;
      end
      if (regressor_until < cycle && $urandom % 50 == 0) begin
        regressor_table[$urandom % 2][$urandom % 9] = $urandom;
      end
      if (i < count) begin
        if (i < 200 || $urandom % 3 == 0) try_combine();
        // several operand draws for one operation, so that long vectors get through
        if (i >= 200 && cycle + ISSUE_LEAD >= free_at && $urandom % 2 == 0) begin
          int choice;
          choice = pick(12);
          for (int attempt = 0; attempt < 8 && !issue; attempt++) try_issue(choice);
        end

        // a cancelled issue, also while the unit is busy, must leave no trace
        if (i >= 200 && !issue && $urandom % 16 == 0) begin
          issue = 1'b1;
          cancel = 1'b1;
          instr.unit = UNIT_SCALAR;
          instr.sop = sop_t'(1 + pick(12));
          instr.n = 4'(pick(10));
          instr.sa = 5'($urandom);
          instr.sb = 5'($urandom);
          instr.sc = 5'($urandom);
          instr.sd = 5'($urandom);
          cancelled++;
        end
      end
    end

    if (writes.size() != 0 || requests.size() != 0 || beats.size() != 0 || checks.size() != 0) begin
      errors++;
      $display("MISMATCH %0d writes, %0d requests, %0d beats, %0d checks never seen", writes.size(),
               requests.size(), beats.size(), checks.size());
    end
    if (busy) begin
      errors++;
      $display("MISMATCH busy still high when idle");
    end
    for (int op = 1; op <= 12; op++) begin
      if (issued[op] == 0) begin
        errors++;
        $display("MISMATCH operation %0d never issued", op);
      end
    end
    $display("instructions by operation: %p", issued);
    if (errors == 0 && checked_writes > 0) begin
      $display("PASS scalar_unit, %0d lanes: %0d writes, %0d combine rows, %0d instructions, %0d cancelled",
               LANES, checked_writes, combined, issued.sum(), cancelled);
    end else begin
      $display("FAIL scalar_unit %0d errors", errors);
    end
    $finish;
  end

endmodule
