module scalar_unit
  import eq_pkg::*;
#(
  parameter int LANES = 2,
  parameter logic [23:0] GAMMA_DEFAULT = 24'h100000
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             issue,
  input  logic             cancel,
  input  instr_t           instr,
  output logic             busy,
  input  logic [1:0]       lane_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][95:0] lane_acc,
  input  instr_t           lane_instr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]       lane_row,
  input  logic [1:0][3:0]  opv_read_index,
  output logic [1:0][31:0] opv_read_data,
  output logic             bank_request,
  output logic             bank_write,
  output logic [47:0]      bank_write_data,
  input  logic             bank_read_valid,
  input  logic [47:0]      bank_read_data,
  output logic [3:0]       regressor_channel,
  output logic             regressor_tail,
  input  logic [31:0]      regressor_entry,
  input  logic [23:0]      gamma_min,
  input  logic [23:0]      gamma_max,
  input  logic             rescue_enable,
  input  logic             qam16,
  input  logic             training,
  input  logic [47:0]      training_error,
  input  logic [1:0][14:0] training_feedback,
  output logic [47:0]      estimate,
  output logic             rescue,
  output logic             symbol_valid,
  output logic [31:0]      symbol_soft,
  output logic [7:0]       symbol_decision,
  output logic [23:0]      gamma_value,
  output logic [47:0]      decision_word
);

  // scalar registers and operand vectors
  logic [31:0][47:0] scalar;
  logic [1:0][8:0][31:0] operand;

  for (genvar s = 0; s < 2; s++) begin : g_opv_read
    assign opv_read_data[s] = opv_read_index[s] < 4'd9 ? operand[s][opv_read_index[s]] : 32'd0;
  end

  // The sequencer issues an instruction one cycle before its start and the unit
  // registers it, so that the dispatch logic and the register file read are in
  // different cycles. An issue with cancel high is dropped.
  logic   start_issue;
  instr_t start_instr;
  logic   issue_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_issue <= 1'b0;
    end else begin
      start_issue <= issue & ~cancel;
    end
  end

  // issued instruction
  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_instr <= '0;
    end else begin
      start_instr <= instr;
    end
  end

  // element sequencing
  instr_t     held;
  logic       active;
  logic [3:0] element;
  logic [3:0] element_count;
  /* verilator lint_off UNUSEDSIGNAL */
  instr_t     current;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] index;
  logic       element_valid;
  logic [3:0] current_count;

  assign current = start_issue ? start_instr : held;
  assign index = start_issue ? 4'd0 : element;
  assign element_valid = start_issue | active;
  assign current_count = current.n == 4'd0 ? 4'd1 : current.n;

  logic       start_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      element <= '0;
    end else if (start_issue) begin
      element <= 4'd1;
      active <= current_count > 4'd1;
    end else if (active) begin
      element <= element + 4'd1;
      active <= element + 4'd1 < element_count;
    end
  end

  // started instruction and its element count
  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_issue),
    .test_enable (scan_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      element_count <= '0;
    end else begin
      held <= start_instr;
      element_count <= current_count;
    end
  end

  // operand reads, stage 0; each read port is selected by a one-hot register,
  // loaded from the issue for the first element and rotated for the later ones,
  // so that the register file read is an AND-OR straight from flip-flops
  logic [31:0] read_a_select;
  logic [31:0] read_b_select;
  logic [47:0] read_a;
  logic [47:0] read_b;
  logic        select_clk;

  function automatic logic step_a(input sop_t sop, input logic ia);
    return ia || sop == SOP_STB;
  endfunction

  function automatic logic step_b(input sop_t sop, input logic ia, input logic ib);
    if (sop == SOP_OPV) return step_a(sop, ia);
    return ib;
  endfunction

  function automatic logic [31:0] advance(input logic [31:0] select, input logic step);
    return step ? {select[30:0], select[31]} : select;
  endfunction

  // read port selects, loaded by an issue and rotated by its elements
  clock_gate u_select_gate (
    .clk         (clk),
    .enable      ((issue & ~cancel) | start_issue | active),
    .test_enable (scan_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a_select <= 32'd1;
      read_b_select <= 32'd1;
    end else if (issue && !cancel) begin
      read_a_select <= 32'd1 << instr.sa;
      read_b_select <= 32'd1 << (instr.sop == SOP_OPV ? instr.sa : instr.sb);
    end else if (start_issue) begin
      read_a_select <= advance(read_a_select, step_a(start_instr.sop, start_instr.ia));
      read_b_select <= advance(read_b_select, step_b(start_instr.sop, start_instr.ia, start_instr.ib));
    end else begin
      read_a_select <= advance(read_a_select, step_a(held.sop, held.ia));
      read_b_select <= advance(read_b_select, step_b(held.sop, held.ia, held.ib));
    end
  end

  always_comb begin
    read_a = '0;
    read_b = '0;
    for (int r = 0; r < 32; r++) begin
      read_a = read_a | ({48{read_a_select[r]}} & scalar[r]);
      read_b = read_b | ({48{read_b_select[r]}} & scalar[r]);
    end
  end

  // the lane 0 addend of a combine row has a read port of its own, so that the
  // late lane controls select no operand of the issue
  logic [1:0][4:0] lane_addend_index;
  logic [47:0]     lane_addend;

  always_comb begin
    lane_addend_index[0] = lane_instr.sadd + lane_row;
    lane_addend_index[1] = lane_instr.sadd + 5'(lane_instr.soff) + lane_row;
  end

  assign lane_addend = scalar[lane_addend_index[0]];

  assign regressor_channel = index;
  assign regressor_tail = current.ldsel == LDSEL_TAIL;

  // stage 0 to 1
  typedef struct packed {
    logic       valid;
    sop_t       sop;
    logic       empty;
    logic       first;
    logic       last;
    logic       write;
    logic [4:0] dest;
    logic [4:0] sc;
    logic       conj_a;
    logic       conj_b;
    logic       neg;
    logic [1:0] expo;
    logic       opv_slot;
    logic [3:0] opv_index;
  } control_t;

  control_t    control_0;
  control_t    control_1;
  /* verilator lint_off UNUSEDSIGNAL */
  control_t    control_2;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [47:0] operand_a;
  logic [47:0] operand_b;
  logic [31:0] converted_b;
  logic [1:0][3:0] convert_shift;
  logic        operand_clk;

  always_comb begin
    logic [4:0] vector_index;
    control_0 = '0;
    control_0.valid = element_valid;
    control_0.sop = current.sop;
    control_0.first = index == 4'd0;
    control_0.last = index == current_count - 4'd1;
    control_0.empty = current.n == 4'd0;
    control_0.write = current.n != 4'd0 || current.sop inside {SOP_MAC, SOP_RECIP, SOP_CHK, SOP_SLICE};
    control_0.dest = current.sd + (current.sop == SOP_MAC ? 5'd0 : 5'(index));
    control_0.sc = current.sc;
    control_0.conj_a = current.sconj_a;
    control_0.conj_b = current.sconj_b;
    control_0.neg = current.sneg;
    control_0.expo = current.sexpo;
    control_0.opv_slot = current.opv_slot;
    vector_index = 5'(current.opv_index) + 5'(index);
    control_0.opv_index = 4'(vector_index >= 5'd9 ? vector_index - 5'd9 : vector_index);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_1 <= '0;
    end else begin
      control_1 <= control_0;
    end
  end

  // operands of an element
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (element_valid),
    .test_enable (scan_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
      converted_b <= '0;
      convert_shift <= '0;
    end else begin
      operand_a <= current.sop == SOP_LDR ? sample_to_word(regressor_entry) : read_a;
      operand_b <= read_b;
      converted_b <= {to_op16(sign_extend(read_b[47:24]), 4'd1 << control_0.expo),
                      to_op16(sign_extend(read_b[23:0]), 4'd1 << control_0.expo)};
      convert_shift <= {2{4'd1 << control_0.expo}};
    end
  end

  // stage 1: conversions, adder, bank access, check
  // The product's OP16 operand is converted in stage 0, after the register read, so that
  // stage 1 holds only the multiplier. The vector entries are converted here, and take the
  // exponent as one-hot copies, one per part, so that their shift is an AND-OR from flip-flops.
  logic [31:0] vector_value;
  logic [47:0] result_1;

  // operand vector entries take the sign changes exactly, before the conversion
  always_comb begin
    logic signed [24:0] vector_real;
    logic signed [24:0] vector_imag;
    vector_real = sign_extend(operand_b[23:0]);
    vector_imag = sign_extend(operand_b[47:24]);
    if (control_1.neg) begin
      vector_real = -vector_real;
    end
    if (control_1.neg ^ control_1.conj_a) begin
      vector_imag = -vector_imag;
    end
    vector_value = {to_op16(vector_imag, convert_shift[1]), to_op16(vector_real, convert_shift[0])};
  end

  always_comb begin
    case (control_1.sop)
      SOP_ADD: result_1 = {add_word(operand_a[47:24], operand_b[47:24], 1'b0), add_word(operand_a[23:0], operand_b[23:0], 1'b0)};
      SOP_SUB: result_1 = {add_word(operand_a[47:24], operand_b[47:24], 1'b1), add_word(operand_a[23:0], operand_b[23:0], 1'b1)};
      SOP_REAL: result_1 = {24'd0, operand_a[23:0]};
      SOP_OPV: result_1 = {16'd0, vector_value};
      default: result_1 = operand_a;
    endcase
  end

  // The sequencer addresses loads and stores itself, from the same instruction, and
  // returns load data two cycles after issue; only the store data leaves here.
  assign bank_request = control_1.valid && control_1.write && control_1.sop == SOP_STB;
  assign bank_write = 1'b1;
  assign bank_write_data = operand_a;

  // S[c] of a MAC, read with its first element one cycle after issue through
  // the port of the lane 1 combine addend (see the combine path)
  logic [47:0] shared_addend;

  // complex product, operand A converted to OP16 and operand B the W24 register,
  // each part summed as one carry-save pair
  logic [3:0]       partial_negate;
  logic [1:0][47:0] partial_sum;
  logic [1:0][47:0] partial_carry;

  assign partial_negate[0] = control_1.neg;
  assign partial_negate[1] = control_1.neg ^ ~(control_1.conj_a ^ control_1.conj_b);
  assign partial_negate[2] = control_1.neg ^ control_1.conj_a;
  assign partial_negate[3] = control_1.neg ^ control_1.conj_b;

  // products: real x real, imag x imag, real x imag, imag x real
  logic [3:0][8:0][47:0] product_rows;
  logic                  stage_clk;

  // stage 1 results of an element
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (control_1.valid),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  for (genvar p = 0; p < 4; p++) begin : g_product
    logic [15:0] factor_a;
    logic [23:0] factor_b;

    assign factor_a = (p == 0 || p == 2) ? converted_b[15:0] : converted_b[31:16];
    assign factor_b = (p == 0 || p == 3) ? operand_a[23:0] : operand_a[47:24];

    booth_rows #(.WIDTH_A(16), .WIDTH_B(24), .WIDTH(48)) u_rows (
      .a      (factor_a),
      .b      (factor_b),
      .one    (1'b0),
      .negate (partial_negate[p]),
      .rows   (product_rows[p])
    );
  end

  // rows of the same span side by side, which leaves fewer half adders
  for (genvar part = 0; part < 2; part++) begin : g_part_tree
    logic [17:0][47:0] rows;
    logic [47:0]       tree_sum;
    logic [47:0]       tree_carry;

    always_comb begin
      for (int i = 0; i < 9; i++) begin
        rows[2 * i] = product_rows[2 * part][i];
        rows[2 * i + 1] = product_rows[2 * part + 1][i];
      end
    end

    carry_save_tree #(.ROWS(18), .WIDTH(48)) u_tree (
      .rows  (rows),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        partial_sum[part] <= '0;
        partial_carry[part] <= '0;
      end else begin
        partial_sum[part] <= tree_sum;
        partial_carry[part] <= tree_carry;
      end
    end
  end

  // rescue check; a saturated reciprocal is held until the next check
  logic        recip_done;
  logic [23:0] recip_value;
  logic        recip_saturated;
  logic        saturation_seen;
  logic        check_fail;

  assign check_fail = $signed(operand_a[23:0]) < $signed(gamma_min)
                   || $signed(operand_a[23:0]) > $signed(gamma_max)
                   || saturation_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rescue <= 1'b0;
      saturation_seen <= 1'b0;
      gamma_value <= GAMMA_DEFAULT;
    end else begin
      rescue <= 1'b0;
      if (control_1.valid && control_1.sop == SOP_CHK) begin
        rescue <= rescue_enable && check_fail;
        saturation_seen <= 1'b0;
        if (!(rescue_enable && check_fail)) begin
          gamma_value <= operand_a[23:0];
        end
      end
      if (recip_done && recip_saturated) begin
        saturation_seen <= 1'b1;
      end
    end
  end

  // stage 1 to 2
  // the accumulator's start and product shift are decoded here, one copy per
  // part, so that stage 2 begins its adds from flip-flops
  logic [47:0]     result_1_q;
  logic [1:0]      start_accumulate;
  logic [1:0]      start_addend;
  logic [1:0][3:0] product_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_2 <= '0;
    end else begin
      control_2 <= control_1;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_1_q <= '0;
      start_accumulate <= '0;
      start_addend <= '0;
      product_shift <= '0;
    end else begin
      result_1_q <= result_1;
      start_accumulate <= {2{control_1.sop == SOP_MAC && !control_1.first}};
      start_addend <= {2{control_1.sop == SOP_MAC && control_1.first}};
      product_shift <= {2{control_1.empty ? 4'd0 : 4'd1 << control_1.expo}};
    end
  end

  // stage 2: slicer
  logic [47:0] slice_decision;
  logic [47:0] slice_error;
  logic [7:0]  slice_levels;
  logic [31:0] slice_soft;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] slice_sample;
  /* verilator lint_on UNUSEDSIGNAL */

  slicer u_slicer (
    .qam16           (qam16),
    .estimate        (result_1_q),
    .decision        (slice_decision),
    .error           (slice_error),
    .levels          (slice_levels),
    .estimate_sample (slice_soft),
    .decision_sample (slice_sample)
  );

  // the feedback decision keeps only the bits that are not copies or zero
  logic [1:0][14:0] feedback_q;
  logic             slice_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= control_2.valid && control_2.sop == SOP_SLICE;
    end
  end

  // symbol beat and feedback decision
  clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (control_2.valid && control_2.sop == SOP_SLICE),
    .test_enable (scan_enable),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_soft <= '0;
      symbol_decision <= '0;
      feedback_q <= '0;
    end else begin
      symbol_soft <= slice_soft;
      symbol_decision <= slice_levels;
      feedback_q <= training ? training_feedback : {slice_sample[31:17], slice_sample[15:1]};
    end
  end

  assign decision_word = {16'd0, feedback_sample(feedback_q[1]), feedback_sample(feedback_q[0])};
  assign estimate = result_1_q;

  // stage 2: accumulate and round products, the rounding constant entering with the start value
  logic [47:0] accumulator_real;
  logic [47:0] accumulator_imag;
  logic [47:0] start_real;
  logic [47:0] start_imag;
  logic [47:0] total_real;
  logic [47:0] total_imag;
  logic [1:0][47:0] product_sum;
  logic [1:0][47:0] product_carry;

  always_comb begin
    start_real = 48'h4000;
    start_imag = 48'h4000;
    if (start_accumulate[0]) begin
      start_real = accumulator_real;
    end else if (start_addend[0]) begin
      start_real = {{9{shared_addend[23]}}, shared_addend[23:0], 15'h4000};
    end
    if (start_accumulate[1]) begin
      start_imag = accumulator_imag;
    end else if (start_addend[1]) begin
      start_imag = {{9{shared_addend[47]}}, shared_addend[47:24], 15'h4000};
    end
  end

  // a MAC with no elements keeps only its addend, its shift being all zero; the
  // product shift applies to both halves of the carry-save pair
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      product_sum[part] = '0;
      product_carry[part] = '0;
      for (int expo = 0; expo < 4; expo++) begin
        if (product_shift[part][expo]) begin
          product_sum[part] = product_sum[part] | (partial_sum[part] << expo);
          product_carry[part] = product_carry[part] | (partial_carry[part] << expo);
        end
      end
    end
  end

  assign total_real = add3(start_real, product_sum[0], product_carry[0]);
  assign total_imag = add3(start_imag, product_sum[1], product_carry[1]);

  logic accumulator_clk;

  // accumulator, written by every MAC element
  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (control_2.valid && control_2.sop == SOP_MAC),
    .test_enable (scan_enable),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_real <= '0;
      accumulator_imag <= '0;
    end else begin
      accumulator_real <= total_real;
      accumulator_imag <= total_imag;
    end
  end

  // reciprocal, started in the issue cycle and written nine cycles later
  logic [9:1] recip_pending;
  logic [4:0] recip_dest [1:9];
  logic       recip_start;
  logic       recip_clk;

  assign recip_start = element_valid && current.sop == SOP_RECIP;

  // The reciprocal unit and its destinations run only while a reciprocal is in flight. The
  // pending flags follow the unit's valid flags exactly, so its done flag clears before the
  // clock stops.
  clock_gate u_recip_gate (
    .clk         (clk),
    .enable      (recip_start | (|recip_pending)),
    .test_enable (scan_enable),
    .gated_clk   (recip_clk)
  );

  // a reciprocal has one element, whose operand A read is its input
  recip_unit u_recip (
    .clk       (recip_clk),
    .rst_n     (rst_n),
    .start     (recip_start),
    .x         (read_a[23:0]),
    .done      (recip_done),
    .y         (recip_value),
    .saturated (recip_saturated)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_pending <= '0;
    end else begin
      recip_pending <= {recip_pending[8:1], recip_start};
    end
  end

  always_ff @(posedge recip_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 9; i++) recip_dest[i] <= '0;
    end else begin
      recip_dest[1] <= control_0.dest;
      for (int i = 2; i <= 9; i++) recip_dest[i] <= recip_dest[i - 1];
    end
  end

  // bank loads: the data of an element issued at t arrives at t+2 and is written at the end of t+4
  logic [4:2]  load_pending;
  logic [4:0]  load_dest [3:4];
  logic [2:1]  load_arrived;
  logic [47:0] load_data [1:2];
  logic        load_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= '0;
      for (int i = 3; i <= 4; i++) load_dest[i] <= '0;
      load_arrived <= '0;
    end else begin
      load_pending <= {load_pending[3:2], control_1.valid && control_1.write && control_1.sop == SOP_LDB};
      load_dest[3] <= control_2.dest;
      load_dest[4] <= load_dest[3];
      load_arrived <= {load_arrived[1], bank_read_valid};
    end
  end

  // bank load data on its way to the registers
  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (bank_read_valid | load_arrived[1]),
    .test_enable (scan_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 2; i++) load_data[i] <= '0;
    end else begin
      load_data[1] <= bank_read_data;
      load_data[2] <= load_data[1];
    end
  end

  // combine path: register the lane results with their addend registers, add, then round and write
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][4:0]  lane_dest_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             combine_valid_1;
  logic             combine_split_1;
  logic [47:0]      combine_addend_1;
  logic             split_addend;
  logic [4:0]       shared_index;

  always_comb begin
    lane_dest_index[0] = lane_instr.sdst + lane_row;
    lane_dest_index[1] = lane_instr.sdst + 5'(lane_instr.soff) + lane_row;
  end

  // the lane 1 addend of a split row and S[c] of a MAC share one register read
  // port. The program never issues a MAC five cycles after the last element of
  // a split row with an addend, and the program checks report it if one does.
  assign split_addend = lane_valid[1] && LANES > 1 && lane_instr.dest == DEST_SPLIT && lane_instr.ssign != SSIGN_NONE;
  assign shared_index = split_addend ? lane_addend_index[1] : control_1.sc;

  logic             shared_clk;

  // The combine row operands stay on the free clock. Their load condition comes from the
  // sequencer's load window logic, too deep for a gate enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_valid_1 <= 1'b0;
      combine_split_1 <= 1'b0;
      combine_addend_1 <= '0;
    end else begin
      combine_valid_1 <= |lane_valid && (lane_instr.dest == DEST_SUM || lane_instr.dest == DEST_SPLIT);
      combine_split_1 <= lane_instr.dest == DEST_SPLIT;
      combine_addend_1 <= lane_addend;
    end
  end

  // shared addend, read for a split row or the first element of a MAC
  clock_gate u_shared_gate (
    .clk         (clk),
    .enable      (split_addend | (control_1.valid && control_1.first && control_1.sop == SOP_MAC)),
    .test_enable (scan_enable),
    .gated_clk   (shared_clk)
  );

  always_ff @(posedge shared_clk or negedge rst_n) begin
    if (!rst_n) begin
      shared_addend <= '0;
    end else begin
      shared_addend <= scalar[shared_index];
    end
  end

  // one set of combine registers and adders for each lane that is built; the
  // terms of an absent lane are zero
  logic [1:0]            combine_lanes_1;
  logic [95:0]           second_acc_1;
  logic [1:0][4:0]       combine_dest_1;
  logic [1:0]            combine_write;
  logic [1:0]            combine_write_2;
  logic [1:0][1:0][34:0] combine_sum_2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][47:0]      combine_addend;
  /* verilator lint_on UNUSEDSIGNAL */

  assign combine_addend = {shared_addend, combine_addend_1};

  assign combine_write[0] = combine_valid_1 && (combine_split_1 ? combine_lanes_1[0] : 1'b1);
  assign combine_write[1] = combine_valid_1 && combine_split_1 && combine_lanes_1[1];

  for (genvar l = 0; l < 2; l++) begin : g_combine
    if (l < LANES) begin : g_lane
      logic             lane_q;
      logic [1:0]       use_q;
      logic [1:0]       invert_q;
      logic [4:0]       dest_q;
      logic [95:0]      acc_q;
      logic             write_q;
      logic [1:0][34:0] sum_q;
      logic [1:0][49:0] sum;

      // the result is registered as zero when the lane does not take part, so that
      // the sum starts from the flip-flops alone
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          lane_q <= 1'b0;
          use_q <= '0;
          invert_q <= '0;
          dest_q <= '0;
          acc_q <= '0;
        end else begin
          lane_q <= lane_valid[l];
          use_q <= {2{lane_instr.ssign == SSIGN_PLUS || lane_instr.ssign == SSIGN_MINUS}};
          invert_q <= {2{lane_instr.ssign == SSIGN_MINUS}};
          dest_q <= lane_dest_index[l];
          acc_q <= lane_valid[l] ? lane_acc[l] : '0;
        end
      end

      assign combine_lanes_1[l] = lane_q;
      assign combine_dest_1[l] = dest_q;

      if (l == 1) begin : g_second
        assign second_acc_1 = acc_q;
      end

      for (genvar part = 0; part < 2; part++) begin : g_part
        logic [49:0] own;
        logic [49:0] other;
        logic [49:0] addend;
        logic [49:0] constant;

        assign own = 50'($signed(acc_q[48 * part +: 48]));
        assign other = (l == 0 && !combine_split_1) ? 50'($signed(second_acc_1[48 * part +: 48])) : 50'd0;

        // subtracting the addend adds its complement and one. The sign is decoded
        // into a pair of flags for each lane and part, to keep their fanout small.
        always_comb begin
          logic [49:0] shifted;
          shifted = {{11{combine_addend[l][24 * part + 23]}}, combine_addend[l][24 * part +: 24], 15'd0};
          addend = (shifted & {50{use_q[part]}}) ^ {50{invert_q[part]}};
          constant = {35'd0, 15'h4000 | 15'(invert_q[part])};
        end

        assign sum[part] = add4(own, other, addend, constant);
      end

      logic sum_clk;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_q <= 1'b0;
        end else begin
          write_q <= combine_write[l];
        end
      end

      // rounded combine sum
      clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (combine_write[l]),
        .test_enable (scan_enable),
        .gated_clk   (sum_clk)
      );

      always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
          sum_q <= '0;
        end else begin
          for (int part = 0; part < 2; part++) begin
            sum_q[part] <= sum[part][49:15];
          end
        end
      end

      assign combine_write_2[l] = write_q;
      assign combine_sum_2[l] = sum_q;
    end else begin : g_absent
      assign combine_lanes_1[l] = 1'b0;
      assign combine_dest_1[l] = '0;
      assign second_acc_1 = '0;
      assign combine_write_2[l] = 1'b0;
      assign combine_sum_2[l] = '0;
    end
  end

  // register writes: the program leaves at most one write event a cycle, so
  // one port serves every result and a second only the slicer error and the
  // lane 1 row of a split
  logic [47:0] port_main_data;
  logic [47:0] port_second_data;
  logic        stage_write;
  logic        stage_write_next;

  function automatic logic writes_at_end(input sop_t sop, input logic valid, input logic write, input logic last);
    case (sop)
      SOP_MUL, SOP_ADD, SOP_SUB, SOP_REAL, SOP_LDR, SOP_SLICE: return valid && write;
      SOP_MAC: return valid && last;
      default: return 1'b0;
    endcase
  endfunction

  assign stage_write = writes_at_end(control_2.sop, control_2.valid, control_2.write, control_2.last);
  assign stage_write_next = writes_at_end(control_1.sop, control_1.valid, control_1.write, control_1.last);

  // the registers written in the next cycle and the source of each port are
  // decoded a cycle early, so that the write enables of the 32 registers and
  // the port selects come straight from flip-flops
  typedef enum logic [2:0] {
    SOURCE_DECISION = 3'd0,
    SOURCE_RESULT   = 3'd1,
    SOURCE_RECIP    = 3'd2,
    SOURCE_LOAD     = 3'd3,
    SOURCE_COMBINE  = 3'd4
  } source_t;

  // products
  // A product is rounded into a register and written a cycle later than the other results, so that the
  // 48-bit add and the rounding do not share a cycle with the broadcast into the 32 registers.
  logic        product_next;
  logic [31:0] product_select;
  logic [31:0] product_write;
  logic [47:0] product_word;
  logic        product_clk;
  logic        product_select_clk;

  assign product_next = stage_write_next && (control_1.sop == SOP_MUL || control_1.sop == SOP_MAC);

  // The write selects are zero between writes, so their gates open only for the cycles that
  // set a select and the cycle that clears it again.
  clock_gate u_product_select_gate (
    .clk         (clk),
    .enable      (product_next | (|product_select) | (|product_write)),
    .test_enable (scan_enable),
    .gated_clk   (product_select_clk)
  );

  always_ff @(posedge product_select_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_select <= '0;
      product_write <= '0;
    end else begin
      product_select <= product_next ? 32'd1 << control_1.dest : '0;
      product_write <= product_select;
    end
  end

  // rounded product
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (|product_select),
    .test_enable (scan_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_word <= '0;
    end else begin
      product_word <= {narrow(total_imag[47:15]), narrow(total_real[47:15])};
    end
  end

  logic [31:0] main_select;
  logic [31:0] second_select;
  logic [4:0]  main_source;
  logic        second_from_slice;
  logic        main_next;
  logic        second_next;
  logic        main_clk;
  logic        second_clk;

  assign main_next = (stage_write_next && !product_next) || recip_pending[8] || load_pending[3] || combine_write[0];
  assign second_next = (stage_write_next && control_1.sop == SOP_SLICE) || combine_write[1];

  // main port select and source
  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_next | (|main_select)),
    .test_enable (scan_enable),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_select <= '0;
      main_source <= '0;
    end else begin
      main_select <= '0;
      main_source <= '0;
      if (stage_write_next && !product_next) begin
        main_select <= 32'd1 << control_1.dest;
        if (control_1.sop == SOP_SLICE) begin
          main_source <= 5'd1 << SOURCE_DECISION;
        end else begin
          main_source <= 5'd1 << SOURCE_RESULT;
        end
      end else if (recip_pending[8]) begin
        main_select <= 32'd1 << recip_dest[8];
        main_source <= 5'd1 << SOURCE_RECIP;
      end else if (load_pending[3]) begin
        main_select <= 32'd1 << load_dest[3];
        main_source <= 5'd1 << SOURCE_LOAD;
      end else if (combine_write[0]) begin
        main_select <= 32'd1 << combine_dest_1[0];
        main_source <= 5'd1 << SOURCE_COMBINE;
      end
    end
  end

  // second port select
  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_next | (|second_select)),
    .test_enable (scan_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_select <= '0;
      second_from_slice <= 1'b0;
    end else begin
      second_select <= '0;
      second_from_slice <= stage_write_next && control_1.sop == SOP_SLICE;
      if (stage_write_next && control_1.sop == SOP_SLICE) begin
        second_select <= 32'd1 << (control_1.dest + 5'd1);
      end else if (combine_write[1]) begin
        second_select <= 32'd1 << combine_dest_1[1];
      end
    end
  end

  always_comb begin
    port_main_data = ({48{main_source[SOURCE_DECISION]}} & slice_decision)
                   | ({48{main_source[SOURCE_RESULT]}} & result_1_q)
                   | ({48{main_source[SOURCE_RECIP]}} & {24'd0, recip_value})
                   | ({48{main_source[SOURCE_LOAD]}} & load_data[2])
                   | ({48{main_source[SOURCE_COMBINE]}} & {narrow_sum(combine_sum_2[0][1]), narrow_sum(combine_sum_2[0][0])});
  end

  always_comb begin
    port_second_data = training ? training_error : slice_error;
    if (!second_from_slice) begin
      port_second_data = {narrow_sum(combine_sum_2[1][1]), narrow_sum(combine_sum_2[1][0])};
    end
  end

  for (genvar r = 0; r < 32; r++) begin : g_scalar
    logic [47:0] word;
    logic        word_clk;

    // scalar word, written by a product, the main port or the second port
    clock_gate u_gate (
      .clk         (clk),
      .enable      (product_write[r] | main_select[r] | second_select[r]),
      .test_enable (scan_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else if (product_write[r]) begin
        word <= product_word;
      end else if (main_select[r]) begin
        word <= port_main_data;
      end else begin
        word <= port_second_data;
      end
    end

    assign scalar[r] = word;
  end

  logic operand_write;

  assign operand_write = control_2.valid && control_2.write && control_2.sop == SOP_OPV;

  for (genvar s = 0; s < 2; s++) begin : g_operand_slot
    for (genvar j = 0; j < 9; j++) begin : g_entry
      logic [31:0] entry;
      logic        entry_clk;

      // operand vector entry
      clock_gate u_gate (
        .clk         (clk),
        .enable      (operand_write && control_2.opv_slot == 1'(s) && control_2.opv_index == 4'(j)),
        .test_enable (scan_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= result_1_q[31:0];
        end
      end

      assign operand[s][j] = entry;
    end
  end

  // busy is the issue input or a register, so the sequencer's stall decision
  // starts from a flip-flop. The register holds the OR of the next values of
  // the pipeline's valid flags, and the checks below compare the two.
  logic busy_q;
  logic active_next;
  logic busy_next;

  always_comb begin
    active_next = active;
    if (start_issue) begin
      active_next = current_count > 4'd1;
    end else if (active) begin
      active_next = element + 4'd1 < element_count;
    end
  end

  assign busy_next = (issue && !cancel) || active_next || element_valid || control_1.valid
                  || |recip_pending[8:1] || recip_start
                  || |load_pending[3:2] || (control_1.valid && control_1.write && control_1.sop == SOP_LDB)
                  || load_arrived[1] || bank_read_valid
                  || (|lane_valid && (lane_instr.dest == DEST_SUM || lane_instr.dest == DEST_SPLIT))
                  || |combine_write
                  || |product_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy_next;
    end
  end

  assign busy = issue || busy_q;

  // helpers
  function automatic logic [47:0] sample_to_word(input logic [31:0] sample);
    return {{3{sample[31]}}, sample[31:16], 5'd0, {3{sample[15]}}, sample[15:0], 5'd0};
  endfunction

  // the decision channel takes half the decision, exact because every level is even
  function automatic logic [15:0] feedback_sample(input logic [15:1] sample);
    return {sample[15], sample[15:1]};
  endfunction

  function automatic logic signed [24:0] sign_extend(input logic [23:0] word);
    return $signed({word[23], word});
  endfunction

  // round half up at bit 4 + expo and saturate to OP16, the exponent one-hot.
  // The word is shifted first, so the rounding carry runs through 16 bits and
  // the saturation test does not wait for it.
  function automatic logic [15:0] to_op16(input logic signed [24:0] word, input logic [3:0] shift);
    logic signed [20:0] scaled;
    logic [15:0]        rounded;
    scaled = '0;
    for (int expo = 0; expo < 4; expo++) begin
      if (shift[expo]) begin
        scaled = scaled | 21'(word >>> (4 + expo));
      end
    end
    rounded = scaled[16:1] + 16'(scaled[0]);
    if (scaled > 21'sd65534) return 16'h7fff;
    if (scaled < -21'sd65537) return 16'h8000;
    return rounded;
  endfunction

  function automatic logic [23:0] add_word(input logic [23:0] x, input logic [23:0] y, input logic subtract);
    logic signed [24:0] sum;
    sum = subtract ? $signed({x[23], x}) - $signed({y[23], y}) : $signed({x[23], x}) + $signed({y[23], y});
    if (sum > 25'sd8388607) return 24'h7fffff;
    if (sum < -25'sd8388608) return 24'h800000;
    return sum[23:0];
  endfunction

  // bits [49:15] of a rounded combine sum, saturated to W24
  function automatic logic [23:0] narrow_sum(input logic [34:0] value);
    if (value[34:23] != {12{value[23]}}) begin
      return value[34] ? 24'h800000 : 24'h7fffff;
    end
    return value[23:0];
  endfunction

  // bits [47:15] of a rounded accumulator, saturated to W24
  function automatic logic [23:0] narrow(input logic [47:15] value);
    if (value[47:38] != {10{value[38]}}) begin
      return value[47] ? 24'h800000 : 24'h7fffff;
    end
    return value[38:15];
  endfunction

  function automatic logic [47:0] add3(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    logic [47:0] sum;
    logic [46:0] carry;
    sum = x ^ y ^ z;
    carry = (x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]);
    return sum + {carry, 1'b0};
  endfunction

  function automatic logic [49:0] add4(input logic [49:0] w, input logic [49:0] x, input logic [49:0] y, input logic [49:0] z);
    logic [49:0] sum_1;
    logic [48:0] carry_1;
    logic [49:0] sum_2;
    logic [48:0] carry_2;
    sum_1 = w ^ x ^ y;
    carry_1 = (w[48:0] & x[48:0]) | (w[48:0] & y[48:0]) | (x[48:0] & y[48:0]);
    sum_2 = sum_1 ^ {carry_1, 1'b0} ^ z;
    carry_2 = (sum_1[48:0] & {carry_1[47:0], 1'b0}) | (sum_1[48:0] & z[48:0]) | ({carry_1[47:0], 1'b0} & z[48:0]);
    return sum_2 + {carry_2, 1'b0};
  endfunction

`ifndef SYNTHESIS
  // Checks wait for a reset to act, because every register starts unknown or random until then.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // program checks
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin : program_checks
    int events;
    if (reset_seen && rst_n && start_issue && start_instr.sop == SOP_RECIP && start_instr.n > 4'd1) begin
      $error("scalar_unit: reciprocal issued with %0d elements", start_instr.n);
    end
    if (reset_seen && rst_n && start_issue && active) begin
      $error("scalar_unit: instruction issued while %0d elements of the last remain", element_count - element);
    end
    events = int'(stage_write && control_2.sop != SOP_MUL && control_2.sop != SOP_MAC) + int'(|product_write) + int'(recip_done) + int'(load_pending[4]) + int'(combine_write_2[0] || combine_write_2[1]);
    if (reset_seen && rst_n && events > 1) begin
      $error("scalar_unit: %0d scalar register writes in one cycle", events);
    end
    if (reset_seen && rst_n && combine_write_2[1] && stage_write && control_2.sop == SOP_SLICE) begin
      $error("scalar_unit: slicer error and split row written in one cycle");
    end
    if (reset_seen && rst_n && load_pending[4] != load_arrived[2]) begin
      $error("scalar_unit: bank load data not two cycles after the load issued");
    end
    if (reset_seen && rst_n && split_addend && control_1.valid && control_1.first && control_1.sop == SOP_MAC) begin
      $error("scalar_unit: MAC addend read in the cycle of a split row's lane 1 addend");
    end
    if (reset_seen && rst_n && busy_q != (start_issue || active || control_1.valid || control_2.valid || |recip_pending
                            || |load_pending || |load_arrived || combine_valid_1 || |combine_write_2
                            || |product_write)) begin
      $error("scalar_unit: busy register differs from the pipeline's valid flags");
    end
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
