module eq_core
  import eq_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic               first_valid,
  input  logic [3:0][31:0]   first_samples,
  output logic               first_ready,
  input  logic               second_valid,
  input  logic [3:0][31:0]   second_samples,
  output logic               second_ready,
  input  logic               action_valid,
  input  logic [1:0]         action_kind,
  input  logic [15:0]        action_address,
  input  logic [47:0]        action_data,
  input  logic [15:0]        action_symbol,
  input  logic               action_between,
  output logic               action_ready,
  output logic               symbol_valid,
  output logic [63:0]        symbol_beat,
  output logic               status_valid,
  output logic [63:0]        status_beat,
  input  logic               bist_mode,
  input  logic               drain_abort,
  input  logic               bist_select,
  input  logic               bist_write,
  input  logic [7:0]         bist_address,
  input  logic [47:0]        bist_write_data,
  output logic [7:0][47:0]   bist_read_data,
  output logic               clear_busy
);

  // sequencer
  logic                        restart;
  logic                        regressor_shift;
  logic                        regressor_load_second;
  logic [31:0]                 decision;
  logic [1:0]                  operand_valid;
  logic [1:0]                  load_b;
  logic [1:0]                  load_c;
  logic [1:0][2:0]             source_b;
  logic [1:0][2:0]             source_c;
  opa_t [1:0]                  opa_select;
  logic [1:0][5:0]             regressor_row;
  rfilt_t [1:0]                regressor_filter;
  logic [1:0][3:0]             opv_index;
  logic [1:0]                  first;
  logic [1:0]                  last;
  logic [1:0]                  add_en;
  logic [1:0][1:0]             expo;
  logic [1:0]                  conj_a;
  logic [1:0]                  conj_b;
  logic [1:0]                  neg;
  logic [1:0]                  pipe_active;
  logic [1:0][47:0]            result_word;
  logic [1:0][95:0]            result_acc;
  logic [1:0]                  result_valid;

  logic                        scalar_issue;
  logic                        scalar_cancel;
  instr_t                      scalar_instr;
  logic                        scalar_busy;
  logic                        combine_valid;
  instr_t                      combine_instr;
  logic [4:0]                  combine_row;
  logic                        combine_load;
  logic [47:0]                 combine_value;
  logic                        scalar_bank_request;
  logic                        scalar_bank_write;
  logic [47:0]                 scalar_bank_write_data;
  logic                        scalar_bank_read_valid;
  logic [47:0]                 scalar_bank_read_data;
  logic                        rescue;
  logic                        scalar_symbol_valid;
  logic [31:0]                 symbol_soft;
  logic [7:0]                  symbol_decision;
  logic [23:0]                 gamma_value;
  logic [47:0]                 decision_word;
  logic [23:0]                 gamma_min;
  logic [23:0]                 gamma_max;
  logic                        rescue_enable;
  logic                        qam16;
  logic                        training;
  logic [47:0]                 training_error;
  logic [1:0][14:0]            training_feedback;
  logic [30:0]                 training_status;
  logic [47:0]                 estimate;

  logic [7:0]                  bank_select;
  logic [7:0]                  bank_write;
  logic [7:0][7:0]             bank_address;
  logic [7:0][47:0]            bank_write_data;
  logic [7:0][47:0]            bank_read_data;

  sequencer #(.LANES(LANES)) u_sequencer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_enable            (scan_enable),
    .first_valid            (first_valid),
    .first_ready            (first_ready),
    .second_valid           (second_valid),
    .second_ready           (second_ready),
    .action_valid           (action_valid),
    .action_kind            (action_kind),
    .action_address         (action_address),
    .action_data            (action_data),
    .action_symbol          (action_symbol),
    .action_between         (action_between),
    .action_ready           (action_ready),
    .symbol_valid           (symbol_valid),
    .symbol_beat            (symbol_beat),
    .status_valid           (status_valid),
    .status_beat            (status_beat),
    .bist_mode              (bist_mode),
    .drain_abort            (drain_abort),
    .clear_busy             (clear_busy),
    .restart                (restart),
    .regressor_shift        (regressor_shift),
    .regressor_load_second  (regressor_load_second),
    .decision               (decision),
    .operand_valid          (operand_valid),
    .load_b                 (load_b),
    .load_c                 (load_c),
    .source_b               (source_b),
    .source_c               (source_c),
    .opa_select             (opa_select),
    .regressor_row          (regressor_row),
    .regressor_filter       (regressor_filter),
    .opv_index              (opv_index),
    .first                  (first),
    .last                   (last),
    .add_en                 (add_en),
    .expo                   (expo),
    .conj_a                 (conj_a),
    .conj_b                 (conj_b),
    .neg                    (neg),
    .pipe_active            (pipe_active),
    .result_word            (result_word),
    .scalar_issue           (scalar_issue),
    .scalar_cancel          (scalar_cancel),
    .scalar_instr           (scalar_instr),
    .scalar_busy            (scalar_busy),
    .combine_valid          (combine_valid),
    .combine_instr          (combine_instr),
    .combine_row            (combine_row),
    .combine_load           (combine_load),
    .combine_value          (combine_value),
    .scalar_bank_request    (scalar_bank_request),
    .scalar_bank_write      (scalar_bank_write),
    .scalar_bank_write_data (scalar_bank_write_data),
    .scalar_bank_read_valid (scalar_bank_read_valid),
    .scalar_bank_read_data  (scalar_bank_read_data),
    .rescue                 (rescue),
    .scalar_symbol_valid    (scalar_symbol_valid),
    .symbol_soft            (symbol_soft),
    .symbol_decision        (symbol_decision),
    .gamma_value            (gamma_value),
    .decision_sample        (decision_word[31:0]),
    .gamma_min              (gamma_min),
    .gamma_max              (gamma_max),
    .rescue_enable          (rescue_enable),
    .qam16                  (qam16),
    .training               (training),
    .training_status        (training_status),
    .bank_select            (bank_select),
    .bank_write             (bank_write),
    .bank_address           (bank_address),
    .bank_write_data        (bank_write_data),
    .bank_read_data         (bank_read_data)
  );

  // regressor
  logic [1:0][31:0] regressor_read_data;
  logic [3:0]       regressor_channel;
  logic             regressor_tail;
  logic [31:0]      regressor_entry;

  regressor u_regressor (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .clear          (restart),
    .shift          (regressor_shift),
    .first_samples  (first_samples),
    .decision       (decision),
    .load_second    (regressor_load_second),
    .second_samples (second_samples),
    .read_row       (regressor_row),
    .read_filter    (regressor_filter),
    .read_data      (regressor_read_data),
    .load_channel   (regressor_channel),
    .load_tail      (regressor_tail),
    .load_data      (regressor_entry)
  );

  // scalar unit
  logic [1:0][31:0] opv_read_data;
  logic [1:0]       lane_valid;
  logic [1:0][95:0] lane_acc;

  // Slot 0 results and register loads enter on the scalar unit's lane 0 input, as W24
  // to ACC for a load. Its lane 1 input is held idle.
  always_comb begin
    lane_valid    = '0;
    lane_acc      = '0;
    lane_valid[0] = combine_valid;
    lane_acc[0]   = result_acc[0];
    if (combine_load)
      lane_acc[0] = {{9{combine_value[47]}}, combine_value[47:24], 15'h0000,
                     {9{combine_value[23]}}, combine_value[23:0], 15'h0000};
  end

  scalar_unit #(
    .LANES (LANES)
  ) u_scalar (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .issue             (scalar_issue),
    .cancel            (scalar_cancel),
    .instr             (scalar_instr),
    .busy              (scalar_busy),
    .lane_valid        (lane_valid),
    .lane_acc          (lane_acc),
    .lane_instr        (combine_instr),
    .lane_row          (combine_row),
    .opv_read_index    (opv_index),
    .opv_read_data     (opv_read_data),
    .bank_request      (scalar_bank_request),
    .bank_write        (scalar_bank_write),
    .bank_write_data   (scalar_bank_write_data),
    .bank_read_valid   (scalar_bank_read_valid),
    .bank_read_data    (scalar_bank_read_data),
    .regressor_channel (regressor_channel),
    .regressor_tail    (regressor_tail),
    .regressor_entry   (regressor_entry),
    .gamma_min         (gamma_min),
    .gamma_max         (gamma_max),
    .rescue_enable     (rescue_enable),
    .qam16             (qam16),
    .training          (training),
    .training_error    (training_error),
    .training_feedback (training_feedback),
    .estimate          (estimate),
    .rescue            (rescue),
    .symbol_valid      (scalar_symbol_valid),
    .symbol_soft       (symbol_soft),
    .symbol_decision   (symbol_decision),
    .gamma_value       (gamma_value),
    .decision_word     (decision_word)
  );

  // training reference
  train_ctrl u_train (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .restart        (restart),
    .action_apply   (action_ready),
    .action_kind    (action_kind),
    .action_address (action_address),
    .action_data    (action_data[30:0]),
    .symbol_done    (scalar_symbol_valid),
    .qam16          (qam16),
    .estimate       (estimate),
    .training       (training),
    .error          (training_error),
    .feedback       (training_feedback),
    .status_value   (training_status)
  );

  // lane
  logic lane_enable;
  logic lane_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lane_enable_q <= 1'b0;
    else
      lane_enable_q <= |pipe_active;
  end

  // keep the lane clock one cycle past the last result so that its valid flags return low
  assign lane_enable = (|pipe_active) | lane_enable_q | restart;

  logic [1:0]       valid;
  logic [1:0][31:0] opa;
  logic [1:0][1:0]  lane_expo;
  logic [1:0]       one_a;
  logic [1:0]       lane_conj_a;
  logic [1:0]       lane_conj_b;
  logic [1:0]       lane_neg;
  logic [1:0][47:0] opb;
  logic [1:0]       lane_first;
  logic [1:0]       lane_last;
  logic [1:0]       lane_add_en;
  logic [1:0][47:0] addend;
  logic             gated_clk;

  lane_bus u_bus (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .clear          (restart),
    .operand_valid  (operand_valid),
    .load_b         (load_b),
    .load_c         (load_c),
    .source_b       (source_b),
    .source_c       (source_c),
    .opa_select     (opa_select),
    .regressor_data (regressor_read_data),
    .opv_data       (opv_read_data),
    .first_in       (first),
    .last_in        (last),
    .add_en_in      (add_en),
    .expo_in        (expo),
    .conj_a_in      (conj_a),
    .conj_b_in      (conj_b),
    .neg_in         (neg),
    .bank_data      (bank_read_data),
    .valid          (valid),
    .opa            (opa),
    .expo           (lane_expo),
    .one_a          (one_a),
    .conj_a         (lane_conj_a),
    .conj_b         (lane_conj_b),
    .neg            (lane_neg),
    .opb            (opb),
    .first          (lane_first),
    .last           (lane_last),
    .add_en         (lane_add_en),
    .addend         (addend)
  );

  clock_gate u_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  mac_lane u_lane (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .valid        (valid),
    .opa          (opa),
    .expo         (lane_expo),
    .one_a        (one_a),
    .conj_a       (lane_conj_a),
    .conj_b       (lane_conj_b),
    .neg          (lane_neg),
    .opb          (opb),
    .first        (lane_first),
    .last         (lane_last),
    .add_en       (lane_add_en),
    .addend       (addend),
    .result_valid (result_valid),
    .result_acc   (result_acc),
    .result_word  (result_word)
  );

  // state banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    state_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_enable     (scan_enable),
      .select          (bank_select[bank]),
      .write           (bank_write[bank]),
      .address         (bank_address[bank]),
      .write_data      (bank_write_data[bank]),
      .read_data       (bank_read_data[bank]),
      .bist_mode       (bist_mode),
      .bist_select     (bist_select),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .bist_write_data (bist_write_data),
      .bist_read_data  (bist_read_data[bank])
    );
  end

endmodule
