module branch_source
  import bench_pkg::*;
#(
  parameter int BRANCH = 0
) (
  input  logic        clk,
  input  logic        enable,
  input  logic        restart,
  input  logic        paced,
  input  int          half_slot,
  input  int          search_samples,
  input  logic        hold,
  input  int          late_symbol,
  input  int          late_cycles,
  output logic [31:0] tdata = '0,
  output logic        tvalid = 1'b0,
  output logic        tlast = 1'b0,
  output logic [2:0]  tuser = '0,
  input  logic        tready,
  output int          completed = 0,
  output logic        in_packet = 1'b0,
  output logic        done
);

  logic [35:0] beats [MAX_BEATS];
  int sample_number [MAX_BEATS];
  int symbol_number [MAX_BEATS];
  int tag_number [MAX_BEATS];
  int count = 0;
  int index = 0;
  int elapsed = 0;
  int bench_words = 0;
  int case_end = 0;
  int lock_sample = 0;
  int first_sample = 0;
  bit leading_packet = 0;

  assign done = index >= count;

  function automatic bit config_word(int i);
    return BRANCH == 0 && is_config(beats[i]);
  endfunction

  // symbol numbers follow the frame search: lock on a first sample with the marker, then take
  // first and second samples in turn and drop any out of turn. A configuration word is tagged
  // with the number of symbol beats due ahead of its status beat: the number of the next first
  // sample, the symbol itself between its two samples, or 0 before the lock.
  function automatic void number_beats();
    bit locked = 0;
    bit second_due = 0;
    int samples = 0;
    int firsts = 0;
    lock_sample = -1;
    first_sample = count;
    leading_packet = 0;
    for (int i = 0; i < count; i++) begin
      if (config_word(i) && i < first_sample && i >= bench_words && beats[i][35])
        leading_packet = 1;
      if (!config_word(i) && i < first_sample)
        first_sample = i;
      sample_number[i] = -1;
      symbol_number[i] = -1;
      tag_number[i] = second_due ? firsts - 1 : firsts;
      if (config_word(i))
        continue;
      sample_number[i] = samples;
      if (!locked) begin
        if (beats[i][33] && !is_last(beats[i])) begin
          locked = 1;
          lock_sample = samples;
          symbol_number[i] = firsts;
          firsts++;
          second_due = 1;
        end
      end else if (!second_due && !is_last(beats[i])) begin
        symbol_number[i] = firsts;
        firsts++;
        second_due = 1;
      end else if (second_due && is_last(beats[i])) begin
        symbol_number[i] = firsts - 1;
        second_due = 0;
      end
      samples++;
    end
  endfunction

  function automatic void clear();
    for (int i = 0; i < MAX_BEATS; i++)
      beats[i] = BEAT_EMPTY;
    count = 0;
    bench_words = 0;
    case_end = 0;
  endfunction

  function automatic void load(string path, int expected);
    clear();
    $readmemh(path, beats);
    while (count < MAX_BEATS && beats[count] !== BEAT_EMPTY)
      count++;
    case_end = count;
    if (count != expected)
      bench_error($sformatf("%s holds %0d beats, counts.hex gives %0d", path, count, expected));
    for (int i = count; i < MAX_BEATS; i++)
      if (beats[i] !== BEAT_EMPTY) begin
        bench_error($sformatf("%s: line %0d is empty or unreadable", path, count + 1));
        break;
      end
    number_beats();
  endfunction

  // the bench's own status request of the ID register, ahead of the case
  function automatic void add_id_request();
    for (int i = count; i > 0; i--)
      beats[i] = beats[i - 1];
    beats[0] = status_request(REG_ID);
    count++;
    case_end++;
    bench_words++;
    number_beats();
  endfunction

  // the bench's own status requests, after the case
  function automatic void add_readback(logic [11:0] register);
    beats[count] = status_request(register);
    count++;
    number_beats();
  endfunction

  // largest magnitude and mean magnitude of the case's I and Q samples
  function automatic void sample_levels(output int peak [2], output int mean [2]);
    longint total [2] = '{0, 0};
    int samples = 0;
    peak = '{0, 0};
    for (int i = bench_words; i < case_end; i++)
      if (!config_word(i)) begin
        for (int part = 0; part < 2; part++) begin
          automatic int value = int'($signed(beats[i][16 * part +: 16]));
          automatic int magnitude = value < 0 ? -value : value;
          if (magnitude > peak[part])
            peak[part] = magnitude;
          total[part] += magnitude;
        end
        samples++;
      end
    for (int part = 0; part < 2; part++)
      mean[part] = samples > 0 ? int'(total[part] / samples) : 0;
  endfunction

  // symbol whose first sample follows the first configuration packet after symbol 0
  function automatic int first_packet_symbol();
    for (int i = bench_words; i < count; i++)
      if (config_word(i) && beats[i][35])
        for (int j = i + 1; j < count; j++)
          if (!config_word(j)) begin
            if (symbol_number[j] > 0)
              return symbol_number[j];
            break;
          end
    return -1;
  endfunction

  // samples of the search prefix that all branches share go out one a cycle, later ones at
  // one symbol a slot
  function automatic int due(int i);
    int start;
    if (!paced || sample_number[i] < 0)
      return 0;
    if (sample_number[i] < search_samples)
      return sample_number[i];
    start = search_samples + (sample_number[i] - search_samples) * half_slot;
    if (late_symbol >= 0 && symbol_number[i] == late_symbol)
      return start + late_cycles;
    return start;
  endfunction

  always @(posedge clk) begin
    automatic bit transfer = tvalid === 1'b1 && tready === 1'b1;
    automatic int next_index = restart ? 0 : index + int'(transfer);
    automatic int next_elapsed = restart || hold ? 0 : elapsed + 1;

    if (restart) begin
      completed <= 0;
      in_packet <= 1'b0;
    end else if (transfer) begin
      if (!config_word(index) && is_last(beats[index]) && symbol_number[index] >= 0)
        completed <= symbol_number[index] + 1;
      if (config_word(index))
        in_packet <= !is_last(beats[index]) && (beats[index][35] || in_packet);
    end

    // hold an offered beat until it is taken
    if (!(tvalid === 1'b1 && tready !== 1'b1) || restart) begin
      if (enable && next_index < count && next_elapsed >= due(next_index) && !(hold && sample_number[next_index] >= 0)) begin
        tvalid <= 1'b1;
        {tuser, tlast, tdata} <= beats[next_index];
      end else begin
        tvalid <= 1'b0;
        {tuser, tlast, tdata} <= '0;
      end
    end

    index <= next_index;
    elapsed <= next_elapsed;
  end

endmodule
