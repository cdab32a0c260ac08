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
  input  int          late_symbol,
  input  int          late_cycles,
  input  int          pause_after,
  output logic [31:0] tdata = '0,
  output logic        tvalid = 1'b0,
  output logic        tlast = 1'b0,
  output logic [2:0]  tuser = '0,
  input  logic        tready,
  output int          completed = 0,
  output logic        paused = 1'b0,
  output logic        done
);

  logic [35:0] beats [MAX_BEATS];
  int sample_number [MAX_BEATS];
  int symbol_number [MAX_BEATS];
  int count = 0;
  int index = 0;
  int elapsed = 0;

  assign done = index >= count;

  function automatic bit config_word(int i);
    return BRANCH == 0 && is_config(beats[i]);
  endfunction

  // number samples and symbols from the first frame marker
  function automatic void number_beats();
    bit marker_seen = 0;
    int samples = 0;
    int symbols = 0;
    for (int i = 0; i < count; i++) begin
      sample_number[i] = -1;
      symbol_number[i] = -1;
      if (config_word(i))
        continue;
      if (beats[i][33])
        marker_seen = 1;
      sample_number[i] = samples;
      samples++;
      if (marker_seen) begin
        symbol_number[i] = symbols;
        if (is_last(beats[i]))
          symbols++;
      end
    end
  endfunction

  function automatic void load(string path, int expected);
    for (int i = 0; i < MAX_BEATS; i++)
      beats[i] = BEAT_EMPTY;
    $readmemh(path, beats);
    count = 0;
    while (count < MAX_BEATS && beats[count] !== BEAT_EMPTY)
      count++;
    if (count != expected)
      bench_error($sformatf("%s holds %0d beats, counts.hex gives %0d", path, count, expected));
    for (int i = count; i < MAX_BEATS; i++)
      if (beats[i] !== BEAT_EMPTY) begin
        bench_error($sformatf("%s: line %0d is empty or unreadable", path, count + 1));
        break;
      end
    number_beats();
  endfunction

  // one status request of the ID register
  function automatic void load_id_request();
    for (int i = 0; i < MAX_BEATS; i++)
      beats[i] = BEAT_EMPTY;
    beats[0] = {3'b110, 1'b1, 4'd3, 12'd0, 16'(REG_ID)};
    count = 1;
    number_beats();
  endfunction

  // symbol whose first sample follows the first configuration packet after the frame marker
  function automatic int first_packet_symbol();
    for (int i = 0; i < count; i++)
      if (config_word(i) && beats[i][35])
        for (int j = i + 1; j < count; j++)
          if (!config_word(j)) begin
            if (symbol_number[j] > 0)
              return symbol_number[j];
            break;
          end
    return -1;
  endfunction

  function automatic int due(int i);
    if (!paced || sample_number[i] < 0)
      return 0;
    if (late_symbol >= 0 && symbol_number[i] == late_symbol)
      return sample_number[i] * half_slot + late_cycles;
    return sample_number[i] * half_slot;
  endfunction

  always @(posedge clk) begin
    automatic bit transfer = tvalid === 1'b1 && tready === 1'b1;
    automatic int next_index = restart ? 0 : index + int'(transfer);
    automatic int next_elapsed = restart ? 0 : elapsed + 1;
    automatic bit next_paused = restart ? 1'b0 : paused;

    if (transfer && !restart) begin
      if (!config_word(index) && is_last(beats[index]) && symbol_number[index] >= 0)
        completed <= symbol_number[index] + 1;
      if (pause_after >= 0 && completed >= pause_after && config_word(index) && beats[index][35]
          && !is_last(beats[index]))
        next_paused = 1'b1;
    end
    if (restart)
      completed <= 0;

    // hold an offered beat until it is taken
    if (!(tvalid === 1'b1 && tready !== 1'b1) || restart) begin
      if (enable && !next_paused && next_index < count && next_elapsed >= due(next_index)) begin
        tvalid <= 1'b1;
        {tuser, tlast, tdata} <= beats[next_index];
      end else begin
        tvalid <= 1'b0;
        {tuser, tlast, tdata} <= '0;
      end
    end

    index <= next_index;
    elapsed <= next_elapsed;
    paused <= next_paused;
  end

endmodule
