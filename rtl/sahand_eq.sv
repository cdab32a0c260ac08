module sahand_eq #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] br0_tdata,
  input  logic        br0_tvalid,
  output logic        br0_tready,
  input  logic        br0_tlast,
  input  logic [2:0]  br0_tuser,
  input  logic [31:0] br1_tdata,
  input  logic        br1_tvalid,
  output logic        br1_tready,
  input  logic        br1_tlast,
  input  logic        br1_tuser,
  input  logic [31:0] br2_tdata,
  input  logic        br2_tvalid,
  output logic        br2_tready,
  input  logic        br2_tlast,
  input  logic        br2_tuser,
  input  logic [31:0] br3_tdata,
  input  logic        br3_tvalid,
  output logic        br3_tready,
  input  logic        br3_tlast,
  input  logic        br3_tuser,
  output logic [63:0] out_tdata,
  output logic        out_tvalid,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  logic                  reset_n;
  logic                  quiesce;

  // branch pins as arrays
  logic [3:0][31:0]      tdata;
  logic [3:0]            tvalid;
  logic [3:0]            tready;
  logic [3:0]            tlast;
  logic [3:0][2:0]       tuser;

  assign tdata  = {br3_tdata, br2_tdata, br1_tdata, br0_tdata};
  assign tvalid = {br3_tvalid, br2_tvalid, br1_tvalid, br0_tvalid};
  assign tlast  = {br3_tlast, br2_tlast, br1_tlast, br0_tlast};
  assign tuser  = {{2'b00, br3_tuser}, {2'b00, br2_tuser}, {2'b00, br1_tuser}, br0_tuser};

  assign br0_tready = tready[0];
  assign br1_tready = tready[1];
  assign br2_tready = tready[2];
  assign br3_tready = tready[3];

  // scan chains are stitched in the layout
  assign scan_out = '0;

  reset_ctrl u_reset_ctrl (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n     (reset_n)
  );

  // memory bist
  logic                  bist_mode;
  logic                  drain_abort;
  logic                  bank_bist_select;
  logic                  bank_bist_write;
  logic [7:0]            bank_bist_address;
  logic [47:0]           bank_bist_write_data;
  logic [7:0][47:0]      bank_bist_read_data;
  logic                  buffer_bist_write;
  logic [7:0]            buffer_bist_address;
  logic [31:0]           buffer_bist_write_data;
  logic                  buffer_bist_read;
  logic [3:0][31:0]      buffer_read_data;

  mbist_ctrl u_mbist_ctrl (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_enable       (scan_en),
    .mbist_en          (mbist_en),
    .quiesce           (quiesce),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .bist_mode         (bist_mode),
    .drain_abort       (drain_abort),
    .bank_select       (bank_bist_select),
    .bank_write        (bank_bist_write),
    .bank_address      (bank_bist_address),
    .bank_write_data   (bank_bist_write_data),
    .bank_read_data    (bank_bist_read_data),
    .buffer_write      (buffer_bist_write),
    .buffer_address    (buffer_bist_address),
    .buffer_write_data (buffer_bist_write_data),
    .buffer_read       (buffer_bist_read),
    .buffer_read_data  (buffer_read_data)
  );

  // ingress and alignment buffers
  logic [3:0]            locked;
  logic [3:0]            write_first;
  logic [3:0]            write_second;
  logic [3:0][31:0]      write_data;
  logic [3:0]            restart;
  logic [3:0][8:0]       held_words;
  logic [3:0]            first_present;
  logic [3:0]            second_present;
  logic [3:0]            write_current;
  logic                  read_first;
  logic [3:0]            read_second;
  logic                  advance;

  logic                  config_valid;
  logic [31:0]           config_data;
  logic                  config_first;
  logic                  config_last;
  logic [15:0]           config_tag;
  logic                  config_between;
  logic [3:0]            queue_count;

  logic [3:0]            branch_config_valid;
  logic [3:0][31:0]      branch_config_data;
  logic [3:0]            branch_config_first;
  logic [3:0]            branch_config_last;
  logic [3:0][15:0]      branch_config_tag;
  logic [3:0]            branch_config_between;

  // only branch 0 carries configuration words
  assign config_valid = branch_config_valid[0];
  assign config_data  = branch_config_data[0];
  assign config_first = branch_config_first[0];
  assign config_last  = branch_config_last[0];
  assign config_tag   = branch_config_tag[0];
  assign config_between = branch_config_between[0];

  for (genvar b = 0; b < 4; b++) begin : g_branch
    branch_ingress #(
      .CONFIG (b == 0)
    ) u_ingress (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_enable   (scan_en),
      .clear         (quiesce),
      .tdata         (tdata[b]),
      .tvalid        (tvalid[b]),
      .tlast         (tlast[b]),
      .tuser         (tuser[b]),
      .tready        (tready[b]),
      .locked        (locked[b]),
      .others_locked (&(locked | (4'b0001 << b))),
      .write_first   (write_first[b]),
      .write_second  (write_second[b]),
      .write_data    (write_data[b]),
      .restart       (restart[b]),
      .held_words    (held_words[b]),
      .queue_count   (b == 0 ? queue_count : 4'd0),
      .config_valid  (branch_config_valid[b]),
      .config_data   (branch_config_data[b]),
      .config_first  (branch_config_first[b]),
      .config_last   (branch_config_last[b]),
      .config_tag    (branch_config_tag[b]),
      .config_between (branch_config_between[b])
    );

    align_buffer u_buffer (
      .clk                (clk),
      .rst_n              (reset_n),
      .scan_enable        (scan_en),
      .clear              (quiesce),
      .write_first        (write_first[b]),
      .write_second       (write_second[b]),
      .write_data         (write_data[b]),
      .restart            (restart[b]),
      .read_first         (read_first),
      .read_second        (read_second[b]),
      .advance            (advance),
      .read_data          (buffer_read_data[b]),
      .first_present      (first_present[b]),
      .second_present     (second_present[b]),
      .write_current      (write_current[b]),
      .held_words         (held_words[b]),
      .bist_mode          (bist_mode),
      .bist_write         (buffer_bist_write),
      .bist_write_address (buffer_bist_address),
      .bist_write_data    (buffer_bist_write_data),
      .bist_read          (buffer_bist_read),
      .bist_read_address  (buffer_bist_address)
    );
  end

  // staging for the engine
  logic                  first_valid;
  logic [3:0][31:0]      first_samples;
  logic                  first_ready;
  logic                  second_valid;
  logic [3:0][31:0]      second_samples;
  logic                  second_ready;

  align_reader u_align_reader (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_enable    (scan_en),
    .clear          (quiesce),
    .first_present  (first_present),
    .second_present (second_present),
    .write_current  (write_current),
    .write_second   (write_second),
    .write_data     (write_data),
    .read_first     (read_first),
    .read_second    (read_second),
    .advance        (advance),
    .read_data      (buffer_read_data),
    .first_valid    (first_valid),
    .first_samples  (first_samples),
    .first_ready    (first_ready),
    .second_valid   (second_valid),
    .second_samples (second_samples),
    .second_ready   (second_ready)
  );

  // configuration actions
  logic                  action_valid;
  logic [1:0]            action_kind;
  logic [15:0]           action_address;
  logic [47:0]           action_data;
  logic [15:0]           action_symbol;
  logic                  action_between;
  logic                  action_ready;

  config_parser u_config_parser (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_enable    (scan_en),
    .clear          (quiesce),
    .word_valid     (config_valid),
    .word           (config_data),
    .word_first     (config_first),
    .word_last      (config_last),
    .word_tag       (config_tag),
    .word_between   (config_between),
    .queue_count    (queue_count),
    .action_valid   (action_valid),
    .action_kind    (action_kind),
    .action_address (action_address),
    .action_data    (action_data),
    .action_symbol  (action_symbol),
    .action_between (action_between),
    .action_ready   (action_ready)
  );

  // engine
  logic                  symbol_valid;
  logic [63:0]           symbol_beat;
  logic                  status_valid;
  logic [63:0]           status_beat;
  logic                  clear_busy;

  eq_core #(
    .LANES (LANES)
  ) u_eq_core (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_enable     (scan_en),
    .first_valid     (first_valid),
    .first_samples   (first_samples),
    .first_ready     (first_ready),
    .second_valid    (second_valid),
    .second_samples  (second_samples),
    .second_ready    (second_ready),
    .action_valid    (action_valid),
    .action_kind     (action_kind),
    .action_address  (action_address),
    .action_data     (action_data),
    .action_symbol   (action_symbol),
    .action_between  (action_between),
    .action_ready    (action_ready),
    .symbol_valid    (symbol_valid),
    .symbol_beat     (symbol_beat),
    .status_valid    (status_valid),
    .status_beat     (status_beat),
    .bist_mode       (bist_mode),
    .drain_abort     (drain_abort),
    .bist_select     (bank_bist_select),
    .bist_write      (bank_bist_write),
    .bist_address    (bank_bist_address),
    .bist_write_data (bank_bist_write_data),
    .bist_read_data  (bank_bist_read_data),
    .clear_busy      (clear_busy)
  );

  out_formatter u_out_formatter (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_enable  (scan_en),
    .symbol_valid (symbol_valid),
    .symbol_beat  (symbol_beat),
    .status_valid (status_valid),
    .status_beat  (status_beat),
    .out_tdata    (out_tdata),
    .out_tvalid   (out_tvalid)
  );

endmodule
