module sequencer
  import eq_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_enable,

  // samples
  input  logic                          first_valid,
  output logic                          first_ready,
  input  logic                          second_valid,
  output logic                          second_ready,

  // configuration actions
  input  logic                          action_valid,
  input  logic [1:0]                    action_kind,
  input  logic [15:0]                   action_address,
  input  logic [47:0]                   action_data,
  input  logic [15:0]                   action_symbol,
  input  logic                          action_between,
  output logic                          action_ready,

  // output beats
  output logic                          symbol_valid,
  output logic [63:0]                   symbol_beat,
  output logic                          status_valid,
  output logic [63:0]                   status_beat,

  // modes
  input  logic                          bist_mode,
  input  logic                          drain_abort,
  output logic                          clear_busy,
  output logic                          restart,

  // regressor
  output logic                          regressor_shift,
  output logic                          regressor_load_second,
  output logic [31:0]                   decision,

  // slots at cycle t+2, towards the lane bus
  output logic [1:0]                    operand_valid,
  output logic [1:0]                    load_b,
  output logic [1:0]                    load_c,
  output logic [1:0][2:0]               source_b,
  output logic [1:0][2:0]               source_c,
  output opa_t [1:0]                    opa_select,
  output logic [1:0][5:0]               regressor_row,
  output rfilt_t [1:0]                  regressor_filter,
  output logic [1:0][3:0]               opv_index,
  output logic [1:0]                    first,
  output logic [1:0]                    last,
  output logic [1:0]                    add_en,
  output logic [1:0][1:0]               expo,
  output logic [1:0]                    conj_a,
  output logic [1:0]                    conj_b,
  output logic [1:0]                    neg,
  output logic [1:0]                    pipe_active,

  // lane results at cycle t+6
  input  logic [1:0][47:0]              result_word,

  // scalar unit
  output logic                          scalar_issue,
  output logic                          scalar_cancel,
  output instr_t                        scalar_instr,
  input  logic                          scalar_busy,
  output logic                          combine_valid,
  output instr_t                        combine_instr,
  output logic [4:0]                    combine_row,
  output logic                          combine_load,
  output logic [47:0]                   combine_value,
  input  logic                          scalar_bank_request,
  input  logic                          scalar_bank_write,
  input  logic [47:0]                   scalar_bank_write_data,
  output logic                          scalar_bank_read_valid,
  output logic [47:0]                   scalar_bank_read_data,
  input  logic                          rescue,
  input  logic                          scalar_symbol_valid,
  input  logic [31:0]                   symbol_soft,
  input  logic [7:0]                    symbol_decision,
  input  logic [23:0]                   gamma_value,
  input  logic [31:0]                   decision_sample,
  output logic [23:0]                   gamma_min,
  output logic [23:0]                   gamma_max,
  output logic                          rescue_enable,
  output logic                          qam16,
  input  logic                          training,
  input  logic [30:0]                   training_status,

  // state banks
  output logic [7:0]                    bank_select,
  output logic [7:0]                    bank_write,
  output logic [7:0][7:0]               bank_address,
  output logic [7:0][47:0]              bank_write_data,
  input  logic [7:0][47:0]              bank_read_data
);

  localparam logic signed [11:0] LEAD = 12'sd3;
  localparam logic signed [11:0] SCALAR_LEAD = 12'sd2;
  localparam int CHECK_WINDOW = 2;
  localparam logic [23:0] LANES_ID = 24'(LANES);

  // register defaults
  localparam logic [23:0] LAMBDA_DEFAULT     = 24'h0fe000;
  localparam logic [23:0] LAMBDA_INV_DEFAULT = 24'h102040;
  localparam logic [23:0] GAMMA_MIN_DEFAULT  = 24'h010000;
  localparam logic [23:0] GAMMA_MAX_DEFAULT  = 24'h104000;
  localparam logic [23:0] GAMMA_DEFAULT      = 24'h100000;

  // clear sequence rows of the scalar unit's own clearing
  localparam logic [7:0] CLEAR_GAMMA_ROW   = 8'd40;
  localparam logic [7:0] CLEAR_VECTOR_ROW  = 8'd56;
  localparam logic [7:0] CLEAR_VECTOR1_ROW = 8'd66;

  // scalar registers that hold the forgetting factor and its inverse
  localparam logic [4:0] LAMBDA_REGISTER     = 5'd30;
  localparam logic [4:0] LAMBDA_INV_REGISTER = 5'd31;

  // memory BIST entry and exit, one cycle behind the controller's register
  logic bist_mode_q;
  logic bist_mode_qq;
  logic bist_exit;

  // memory bist left in its drain never raises bist_mode (see the abandon below)
  logic abandon;
  logic abandon_fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode_q  <= 1'b0;
      bist_mode_qq <= 1'b0;
    end else begin
      bist_mode_q  <= bist_mode | abandon_fire;
      bist_mode_qq <= bist_mode_q;
    end
  end

  // high in reset and in the cycle after it, when every gated register holds its reset value
  logic resetting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      resetting <= 1'b1;
    else
      resetting <= 1'b0;
  end

  // no functional access in the two cycles after A_BIST_EN falls
  assign restart   = bist_mode_q | bist_mode_qq;
  assign bist_exit = bist_mode_qq & ~bist_mode_q;

  // clear sequence, and the restore after a rescue, which passes over the weights
  logic       clearing;
  logic       restoring;
  logic       restore_start;
  logic [7:0] clear_row;
  logic       clear_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      restoring <= 1'b0;
    end else if (bist_exit) begin
      clearing  <= 1'b1;
      restoring <= 1'b0;
    end else if (restart) begin
      clearing  <= 1'b0;
      restoring <= 1'b0;
    end else if (restore_start) begin
      restoring <= 1'b1;
    end else if ((clearing || restoring) && clear_row == 8'hff) begin
      clearing  <= 1'b0;
      restoring <= 1'b0;
    end
  end

  // clear row, counted while clearing or restoring
  clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (restart | restore_start | clearing | restoring),
    .test_enable (scan_enable),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n)
      clear_row <= '0;
    else if (restart || restore_start)
      clear_row <= '0;
    else
      clear_row <= clear_row + 8'd1;
  end

  assign clear_busy = clearing | restart | bist_mode | abandon;

  // unit queue heads
  instr_t             head_word [4];
  logic [2:0]         next_head_reached;
  segment_t           head_segment [4];
  logic [3:0]         head_valid;
  logic [3:0]         head_due;
  logic [3:0]         head_pop;
  logic [3:0]         head_behind_valid;
  segment_t           head_behind_segment [4];
  logic [1:0]         slot_final;
  logic [1:0]         slot_busy;

  // segment control
  segment_t           segment;
  segment_t           next_segment;
  logic               running;
  logic               aborting;
  logic signed [11:0] now;
  logic signed [11:0] now_next;
  logic               role;
  logic               rescued;
  logic               rescue_flag;
  logic [15:0]        symbol;
  logic               slots_busy;
  logic               primed;
  logic               end_valid;
  logic [10:0]        segment_length;
  instr_t             control_next_head;
  logic               end_near;
  logic               end_close;
  logic               end_reached;
  logic               near_end;
  logic [2:0]         unit_waiting;
  logic               last_dispatch;
  logic               all_dispatched;
  logic               complete;
  logic               next_ready;
  logic               advance;
  logic               finish;
  logic               segment_start;
  logic               rescue_accept;
  logic               check_resolve;
  logic               action_due;
  logic               action_next;
  logic               action_inside;
  logic               action_window;
  logic               final_gap;
  logic               late_window;
  logic               drained;
  logic               lambda_window;
  logic               idle_gap;
  logic               skip_rls;
  logic               lambda_pending;
  logic               lambda_inv_pending;

  logic [2:0]         control_register;
  logic [23:0]        lambda;
  logic [23:0]        lambda_inv;
  logic [31:0]        symbols_decided;
  logic [31:0]        rescue_count;

  assign end_valid      = head_valid[UNIT_CONTROL] & (head_segment[UNIT_CONTROL] == segment)
                          & (head_word[UNIT_CONTROL].cop == COP_END);
  assign segment_length = head_word[UNIT_CONTROL].start;
  assign skip_rls       = (segment == SEG_FINAL) & ~control_register[1];

  always_comb begin
    case (segment)
      SEG_EARLY: next_segment = SEG_FINAL;
      SEG_FINAL: next_segment = skip_rls ? SEG_EARLY : SEG_RLS;
      default:   next_segment = SEG_EARLY;
    endcase
  end

  // The next segment may start up to LEAD + 1 cycles before the end of the current one, once
  // every instruction of the current one has been dispatched, so that its first element issues
  // no earlier than the cycle after the current length.
  assign all_dispatched = ~|(head_valid[2:0] & {head_segment[2] == segment, head_segment[1] == segment,
                                                 head_segment[0] == segment});
  assign near_end = running & ~aborting & end_valid & all_dispatched & end_near;

  // The advance may also come in the cycle of the last dispatch, because that word leaves its
  // queue in the same cycle. A word of the segment queued behind it still holds the advance.
  always_comb begin
    for (int unit = 0; unit < 3; unit++)
      unit_waiting[unit] = head_valid[unit] & (head_segment[unit] == segment)
                           & (~head_due[unit] | (head_behind_valid[unit] & (head_behind_segment[unit] == segment)));
  end

  assign last_dispatch = running & ~aborting & end_valid & ~|unit_waiting & end_near;
  assign complete      = running & ~slots_busy & (aborting ? ~scalar_busy : end_valid & end_reached);

  assign idle_gap   = ~running & (segment == SEG_EARLY) & ~clear_busy & ~restoring;
  assign final_gap  = ~running & (segment == SEG_FINAL) & ~clear_busy;
  assign action_due  = action_valid & ($signed(action_symbol - symbol) <= 0);
  assign action_next = action_valid & ($signed(action_symbol - symbol) <= 1);

  // tagged between the two samples of this symbol, so due before its FINAL segment
  assign action_inside = action_next & action_between;

  // trigger of the segment that follows, seen from inside the current one or from idle
  always_comb begin
    next_ready = 1'b0;
    if (running) begin
      case (next_segment)
        SEG_FINAL: next_ready = second_valid & ~action_inside;
        SEG_RLS:   next_ready = 1'b1;
        default:   next_ready = (segment == SEG_RLS) & first_valid & ~action_next
                                & ~lambda_pending & ~lambda_inv_pending;
      endcase
      next_ready = next_ready & last_dispatch & ~skip_rls & ~rescue_accept;
    end else if (!clear_busy && !restoring) begin
      case (segment)
        SEG_FINAL: next_ready = second_valid & ~action_inside;
        SEG_RLS:   next_ready = 1'b1;
        default:   next_ready = first_valid & ~action_due & ~lambda_pending & ~lambda_inv_pending;
      endcase
    end
    next_ready = next_ready & primed & ~abandon;
  end

  assign advance       = running & next_ready;
  assign segment_start = ~running & next_ready;
  assign finish        = advance | (complete & ~next_ready);

  // An aborting or skipping segment never hands over, so its finish is its completion. The
  // restore start and the fetch flush are taken from that, which keeps them off the action compares.
  assign restore_start = complete & aborting & (segment == SEG_RLS);

  // samples enter the regressor two cycles before the first issue of their segment
  assign regressor_shift       = running & (segment == SEG_EARLY) & (now == -12'sd2);
  assign regressor_load_second = running & (segment == SEG_FINAL) & (now == -12'sd2);
  assign first_ready           = regressor_shift;
  assign second_ready          = regressor_load_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment         <= SEG_EARLY;
      running         <= 1'b0;
      aborting        <= 1'b0;
      role            <= 1'b0;
      rescued         <= 1'b0;
      rescue_flag     <= 1'b0;
      symbol          <= '0;
    end else if (restart) begin
      segment         <= SEG_EARLY;
      running         <= 1'b0;
      aborting        <= 1'b0;
      role            <= 1'b0;
      rescued         <= 1'b0;
      rescue_flag     <= 1'b0;
      symbol          <= '0;
    end else begin
      if (rescue_accept) begin
        aborting <= 1'b1;
        rescued  <= 1'b1;
      end

      if (finish) begin
        running  <= advance;
        aborting <= 1'b0;
        segment  <= next_segment;
        if (segment == SEG_RLS || (segment == SEG_FINAL && skip_rls))
          symbol <= symbol + 16'd1;
        if (segment == SEG_RLS && !aborting && !rescue_accept)
          role <= ~role;
        if (next_segment == SEG_EARLY && advance) begin
          rescue_flag <= rescued;
          rescued     <= 1'b0;
        end
      end else if (segment_start) begin
        running  <= 1'b1;
        aborting <= 1'b0;
        if (segment == SEG_EARLY) begin
          rescue_flag <= rescued;
          rescued     <= 1'b0;
        end
      end
    end
  end

  logic rescue_count_clk;

  // rescue counter, cleared on a restart
  // This gate and the decision count's also open in reset and the cycle after, as the queue
  // entries' do, because their reset values are read back.
  clock_gate u_rescue_count_gate (
    .clk         (clk),
    .enable      (restart | resetting | rescue_accept),
    .test_enable (scan_enable),
    .gated_clk   (rescue_count_clk)
  );

  always_ff @(posedge rescue_count_clk or negedge rst_n) begin
    if (!rst_n)
      rescue_count <= '0;
    else if (restart || resetting)
      rescue_count <= '0;
    else
      rescue_count <= rescue_count + 32'd1;
  end

  // segment cycle
  always_comb begin
    now_next = now;
    if (restart)
      now_next = '0;
    else if (advance || segment_start)
      now_next = -LEAD;
    else if (running)
      now_next = now + 12'sd1;
  end

  // The comparisons of the segment cycle with the segment length are registered a cycle
  // ahead, from the next cycle and the control queue's next head, to keep the adders off the
  // paths from the segment end to the dispatch, the actions and the scalar unit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now         <= '0;
      end_near    <= 1'b1;
      end_close   <= 1'b1;
      end_reached <= 1'b1;
    end else begin
      now         <= now_next;
      end_near    <= now_next + LEAD + 12'sd1 >= $signed({1'b0, control_next_head.start});
      end_close   <= now_next + 12'sd1 >= $signed({1'b0, control_next_head.start});
      end_reached <= now_next >= $signed({1'b0, control_next_head.start});
    end
  end

  // program fetch
  logic       rom_load;
  logic       load_queued;
  logic       load_push;
  logic       load_full;
  logic       load_head_valid;
  instr_t     load_head_word;
  logic       load_next_reached;
  segment_t   load_head_segment;
  logic       load_start;
  segment_t   fetch_segment;
  logic [6:0] fetch_index;
  instr_t     rom_word;
  logic       fetch_stall;
  logic       fetch_flush;
  logic [3:0] queue_full;
  logic [3:0] queue_push;

  // the program words go from the table straight into the unit queues
  assign rom_word    = seq_program::program_word(fetch_segment, fetch_index);
  assign fetch_flush = restart | rescue_accept | (complete & skip_rls);
  assign rom_load    = (rom_word.unit == UNIT_SCALAR) & (rom_word.sop == SOP_LDB);
  assign fetch_stall = queue_full[rom_word.unit] | (rom_load & ~load_queued & load_full);

  // A load's address word enters the load queue as soon as that has room, even while the
  // scalar queue is full, because the address is needed two cycles before the instruction.
  assign load_push = rom_load & ~load_queued & ~load_full & ~fetch_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      load_queued <= 1'b0;
    else if (fetch_flush)
      load_queued <= 1'b0;
    else
      load_queued <= fetch_stall & (load_queued | load_push);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_segment <= SEG_EARLY;
      fetch_index   <= '0;
    end else if (fetch_flush) begin
      fetch_segment <= SEG_EARLY;
      fetch_index   <= '0;
    end else if (!fetch_stall) begin
      if (rom_word.unit == UNIT_CONTROL && rom_word.cop == COP_END) begin
        fetch_index <= '0;
        case (fetch_segment)
          SEG_EARLY: fetch_segment <= SEG_FINAL;
          SEG_FINAL: fetch_segment <= SEG_RLS;
          default:   fetch_segment <= SEG_EARLY;
        endcase
      end else begin
        fetch_index <= fetch_index + 7'd1;
      end
    end
  end

  // a segment may start once its first words are queued or the queues are full
  segment_t pending_segment;

  assign pending_segment = running ? next_segment : segment;
  assign primed = fetch_stall | (fetch_segment != pending_segment) | (fetch_index > 7'd4);

  always_comb begin
    queue_push = '0;
    if (!fetch_stall && !fetch_flush)
      queue_push[rom_word.unit] = 1'b1;
  end

  // unit queues
  function automatic instr_t vector_fields(input instr_t word);
    instr_t result;
    result = word;
    result.sop       = SOP_NOP;
    result.n         = '0;
    result.sa        = '0;
    result.sb        = '0;
    result.sc        = '0;
    result.sd        = '0;
    result.ia        = '0;
    result.ib        = '0;
    result.sconj_a   = '0;
    result.sconj_b   = '0;
    result.sneg      = '0;
    result.sexpo     = '0;
    result.opv_slot  = '0;
    result.opv_index = '0;
    result.ldsel     = LDSEL_HEAD;
    result.lbase     = '0;
    result.cop       = COP_NOP;
    return result;
  endfunction

  function automatic instr_t scalar_fields(input instr_t word);
    instr_t result;
    result       = '0;
    result.start = word.start;
    result.unit  = word.unit;
    result.sop       = word.sop;
    result.n         = word.n;
    result.sa        = word.sa;
    result.sb        = word.sb;
    result.sc        = word.sc;
    result.sd        = word.sd;
    result.ia        = word.ia;
    result.ib        = word.ib;
    result.sconj_a   = word.sconj_a;
    result.sconj_b   = word.sconj_b;
    result.sneg      = word.sneg;
    result.sexpo     = word.sexpo;
    result.opv_slot  = word.opv_slot;
    result.opv_index = word.opv_index;
    result.ldsel     = word.ldsel;
    result.lbase     = word.lbase;
    return result;
  endfunction

  function automatic instr_t control_fields(input instr_t word);
    instr_t result;
    result       = '0;
    result.start = word.start;
    result.unit  = word.unit;
    result.cop   = word.cop;
    return result;
  endfunction

  instr_queue #(.DEPTH(2)) u_slot0_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .resetting         (resetting),
    .flush             (fetch_flush),
    .push              (queue_push[UNIT_SLOT0]),
    .push_word         (vector_fields(rom_word)),
    .push_segment      (fetch_segment),
    .full              (queue_full[UNIT_SLOT0]),
    .pop               (head_pop[UNIT_SLOT0]),
    .head_valid        (head_valid[UNIT_SLOT0]),
    .head_word         (head_word[UNIT_SLOT0]),
    .next_head_word    (),
    .next_issue_cycle  (now_next + LEAD),
    .next_head_reached (next_head_reached[UNIT_SLOT0]),
    .head_segment      (head_segment[UNIT_SLOT0]),
    .behind_valid      (head_behind_valid[UNIT_SLOT0]),
    .behind_segment    (head_behind_segment[UNIT_SLOT0])
  );

  instr_queue #(.DEPTH(2)) u_slot1_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .resetting         (resetting),
    .flush             (fetch_flush),
    .push              (queue_push[UNIT_SLOT1]),
    .push_word         (vector_fields(rom_word)),
    .push_segment      (fetch_segment),
    .full              (queue_full[UNIT_SLOT1]),
    .pop               (head_pop[UNIT_SLOT1]),
    .head_valid        (head_valid[UNIT_SLOT1]),
    .head_word         (head_word[UNIT_SLOT1]),
    .next_head_word    (),
    .next_issue_cycle  (now_next + LEAD),
    .next_head_reached (next_head_reached[UNIT_SLOT1]),
    .head_segment      (head_segment[UNIT_SLOT1]),
    .behind_valid      (head_behind_valid[UNIT_SLOT1]),
    .behind_segment    (head_behind_segment[UNIT_SLOT1])
  );

  instr_queue #(.DEPTH(2)) u_scalar_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .resetting         (resetting),
    .flush             (fetch_flush),
    .push              (queue_push[UNIT_SCALAR]),
    .push_word         (scalar_fields(rom_word)),
    .push_segment      (fetch_segment),
    .full              (queue_full[UNIT_SCALAR]),
    .pop               (head_pop[UNIT_SCALAR]),
    .head_valid        (head_valid[UNIT_SCALAR]),
    .head_word         (head_word[UNIT_SCALAR]),
    .next_head_word    (),
    .next_issue_cycle  (now_next + SCALAR_LEAD),
    .next_head_reached (next_head_reached[UNIT_SCALAR]),
    .head_segment      (head_segment[UNIT_SCALAR]),
    .behind_valid      (head_behind_valid[UNIT_SCALAR]),
    .behind_segment    (head_behind_segment[UNIT_SCALAR])
  );

  // The control queue pops on the segment finish, which rests on the action tag compare, so
  // its entries stay on the free clock.
  instr_queue #(.DEPTH(2), .GATED(1'b0)) u_control_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .resetting         (resetting),
    .flush             (fetch_flush),
    .push              (queue_push[UNIT_CONTROL]),
    .push_word         (control_fields(rom_word)),
    .push_segment      (fetch_segment),
    .full              (queue_full[UNIT_CONTROL]),
    .pop               (head_pop[UNIT_CONTROL]),
    .head_valid        (head_valid[UNIT_CONTROL]),
    .head_word         (head_word[UNIT_CONTROL]),
    .next_head_word    (control_next_head),
    .next_issue_cycle  (now_next),
    .next_head_reached (),
    .head_segment      (head_segment[UNIT_CONTROL]),
    .behind_valid      (head_behind_valid[UNIT_CONTROL]),
    .behind_segment    (head_behind_segment[UNIT_CONTROL])
  );

  // addresses of the scalar loads, which leave two cycles ahead of their instruction
  instr_queue #(.DEPTH(2)) u_load_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .resetting         (resetting),
    .flush             (fetch_flush),
    .push              (load_push),
    .push_word         (scalar_fields(rom_word)),
    .push_segment      (fetch_segment),
    .full              (load_full),
    .pop               (load_start),
    .head_valid        (load_head_valid),
    .head_word         (load_head_word),
    .next_head_word    (),
    .next_issue_cycle  (now_next + 12'sd2),
    .next_head_reached (load_next_reached),
    .head_segment      (load_head_segment),
    .behind_valid      (),
    .behind_segment    ()
  );

  // The start comparisons of the queue heads are registered a cycle ahead, as are those of the
  // segment end, so that the queue, slot and scalar clock gates take their enables from flip-flops.
  logic [2:0] head_reached;
  logic       load_reached;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_reached <= '1;
      load_reached <= 1'b1;
    end else begin
      head_reached <= next_head_reached;
      load_reached <= load_next_reached;
    end
  end

  // dispatch
  always_comb begin
    for (int unit = 0; unit < 3; unit++)
      head_due[unit] = running & ~aborting & ~rescue_accept & head_valid[unit] & (head_segment[unit] == segment)
                       & head_reached[unit];
    head_due[UNIT_CONTROL] = running & ~aborting & ~rescue_accept & head_valid[UNIT_CONTROL]
                             & (head_segment[UNIT_CONTROL] == segment) & end_reached;
  end

  assign head_pop = {finish & end_valid, head_due[2:0]};

  // scalar dispatch and start
  logic        scalar_queued;
  logic        scalar_start;
  sop_t        scalar_start_sop;
  logic [3:0]  scalar_start_count;
  ldsel_t      scalar_start_select;
  logic [10:0] scalar_start_base;

  // rescue test window
  logic [1:0] check_timer;
  logic       check_issue;
  logic       check_next;
  logic       check_queued;
  logic [1:0] slot_conditional;

  assign check_issue   = scalar_start & (scalar_start_sop == SOP_CHK) & running;
  assign check_next    = scalar_issue & scalar_queued & ~scalar_cancel & (scalar_instr.sop == SOP_CHK);
  assign rescue_accept = rescue & (check_timer != 2'd0) & running & ~aborting;
  assign check_resolve = (check_timer == 2'd1) & ~rescue_accept;
  assign check_queued  = head_valid[UNIT_SCALAR] & (head_segment[UNIT_SCALAR] == segment)
                         & (head_word[UNIT_SCALAR].sop == SOP_CHK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      check_timer <= '0;
    else if (restart || rescue_accept)
      check_timer <= '0;
    else if (check_issue)
      check_timer <= 2'(CHECK_WINDOW);
    else if (check_timer != 2'd0)
      check_timer <= check_timer - 2'd1;
  end

  // vector instructions that follow an open rescue test may still be dropped
  always_comb begin
    for (int slot = 0; slot < 2; slot++)
      slot_conditional[slot] = (check_timer != 2'd0) | check_issue | check_next
                               | (check_queued & (head_word[UNIT_SCALAR].start < head_word[slot].start));
  end


  // Memory BIST does not reset the scalar unit, so the clear sequence returns its gamma readback
  // and operand vectors to their reset values with a rescue test of 1.0 and two vector loads.
  // These are dispatched a row ahead, as the program's are, so that they start on their rows.
  instr_t clear_instr;
  logic   clear_issue;

  always_comb begin
    clear_instr      = '0;
    clear_instr.unit = UNIT_SCALAR;
    clear_issue      = 1'b0;
    if (clearing) begin
      case (clear_row)
        CLEAR_GAMMA_ROW - 8'd1: begin
          clear_issue     = 1'b1;
          clear_instr.sop = SOP_CHK;
          clear_instr.n   = 4'd1;
        end
        CLEAR_VECTOR_ROW - 8'd1, CLEAR_VECTOR1_ROW - 8'd1: begin
          clear_issue          = 1'b1;
          clear_instr.sop      = SOP_OPV;
          clear_instr.n        = 4'd9;
          clear_instr.opv_slot = clear_row == CLEAR_VECTOR1_ROW - 8'd1;
        end
        default: ;
      endcase
    end
  end

  // Scalar instructions are taken from the queue two cycles ahead of their start and registered
  // here and again in the scalar unit, which keeps the dispatch logic and the long wires off its
  // register file read. A program instruction is cancelled in the cycle before its start under the
  // conditions that would have held back its dispatch a cycle later (a rescue or an abort).
  logic scalar_instr_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scalar_issue  <= 1'b0;
      scalar_queued <= 1'b0;
    end else begin
      scalar_issue  <= head_due[UNIT_SCALAR] | clear_issue;
      scalar_queued <= head_due[UNIT_SCALAR];
    end
  end

  // scalar instruction, written by a dispatch or the clear sequence
  clock_gate u_scalar_instr_gate (
    .clk         (clk),
    .enable      (head_due[UNIT_SCALAR] | clear_issue),
    .test_enable (scan_enable),
    .gated_clk   (scalar_instr_clk)
  );

  always_ff @(posedge scalar_instr_clk or negedge rst_n) begin
    if (!rst_n)
      scalar_instr <= '0;
    else
      scalar_instr <= clear_issue ? clear_instr : head_word[UNIT_SCALAR];
  end

  assign scalar_cancel = scalar_queued & ~(running & ~aborting & ~rescue_accept);

  // the start of an instruction in the unit, for the rescue test window and the stores
  logic scalar_start_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scalar_start <= 1'b0;
    else
      scalar_start <= scalar_issue & ~scalar_cancel;
  end

  // fields of the started instruction, written on each issue
  clock_gate u_scalar_start_gate (
    .clk         (clk),
    .enable      (scalar_issue),
    .test_enable (scan_enable),
    .gated_clk   (scalar_start_clk)
  );

  always_ff @(posedge scalar_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      scalar_start_sop    <= SOP_NOP;
      scalar_start_count  <= '0;
      scalar_start_select <= LDSEL_HEAD;
      scalar_start_base   <= '0;
    end else begin
      scalar_start_sop    <= scalar_instr.sop;
      scalar_start_count  <= scalar_instr.n;
      scalar_start_select <= scalar_instr.ldsel;
      scalar_start_base   <= scalar_instr.lbase;
    end
  end

  // vector slots
  logic [1:0]      read_b;
  logic [1:0]      read_c;
  logic [1:0][2:0] bank_b;
  logic [1:0][2:0] bank_c;
  logic [1:0][7:0] row_b;
  logic [1:0][7:0] row_c;
  logic [1:0]      write_valid;
  logic [1:0][2:0] bank_d;
  logic [1:0][7:0] row_d;
  logic [1:0]      send_valid;
  instr_t [1:0]    send_instr;
  logic [1:0][4:0] send_row;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    vector_slot u_slot (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_enable      (scan_enable),
      .clear            (restart),
      .dispatch         (head_due[slot]),
      .instr            (head_word[slot]),
      .conditional      (slot_conditional[slot]),
      .resolve          (check_resolve),
      .kill             (rescue_accept),
      .role             (role),
      .final_element    (slot_final[slot]),
      .busy             (slot_busy[slot]),
      .pipe_active      (pipe_active[slot]),
      .read_b           (read_b[slot]),
      .read_c           (read_c[slot]),
      .bank_b           (bank_b[slot]),
      .bank_c           (bank_c[slot]),
      .row_b            (row_b[slot]),
      .row_c            (row_c[slot]),
      .operand_valid    (operand_valid[slot]),
      .load_b           (load_b[slot]),
      .load_c           (load_c[slot]),
      .source_b         (source_b[slot]),
      .source_c         (source_c[slot]),
      .opa_select       (opa_select[slot]),
      .regressor_row    (regressor_row[slot]),
      .regressor_filter (regressor_filter[slot]),
      .opv_index        (opv_index[slot]),
      .first            (first[slot]),
      .last             (last[slot]),
      .add_en           (add_en[slot]),
      .expo             (expo[slot]),
      .conj_a           (conj_a[slot]),
      .conj_b           (conj_b[slot]),
      .neg              (neg[slot]),
      .write_valid      (write_valid[slot]),
      .bank_d           (bank_d[slot]),
      .row_d            (row_d[slot]),
      .send_valid       (send_valid[slot]),
      .send_instr       (send_instr[slot]),
      .send_row         (send_row[slot])
    );
  end

  assign slots_busy = |slot_busy;

  // memory bist left in its drain never raises bist_mode: the engine then starts nothing new and,
  // once idle, takes one cycle of bist mode, so that it restarts and clears as on a bist exit
  assign abandon_fire = abandon & ~running & ~scalar_busy & ~slots_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      abandon <= 1'b0;
    else
      abandon <= (abandon | drain_abort) & ~abandon_fire;
  end

  // scalar register loads through the combine path
  // In the drained adaptation a lane result sent to the combine path goes first.
  assign lambda_window = idle_gap | late_window | (drained & ~send_valid[0]);

  logic        load_now;
  logic        clear_load;
  logic [4:0]  load_register;
  logic [23:0] load_value;

  assign clear_load = clearing & ((clear_row < 8'd32) | (clear_row == CLEAR_GAMMA_ROW - 8'd4)
                                  | (clear_row == CLEAR_GAMMA_ROW + 8'd4));
  assign load_now   = clear_load | (lambda_window & (lambda_pending | lambda_inv_pending));

  // The register and value of a load do not depend on the load window, so that the window
  // logic reaches the scalar unit only through the valid and load flags.
  always_comb begin
    if (clear_load && clear_row < 8'd32) begin
      load_register = clear_row[4:0];
      load_value    = '0;
      if (clear_row[4:0] == LAMBDA_REGISTER)
        load_value = lambda;
      else if (clear_row[4:0] == LAMBDA_INV_REGISTER)
        load_value = lambda_inv;
    end else if (clear_load) begin
      load_register = '0;
      load_value    = clear_row == CLEAR_GAMMA_ROW - 8'd4 ? GAMMA_DEFAULT : 24'h000000;
    end else if (lambda_pending) begin
      load_register = LAMBDA_REGISTER;
      load_value    = lambda;
    end else begin
      load_register = LAMBDA_INV_REGISTER;
      load_value    = lambda_inv;
    end
  end

  // A lane result and a load never meet on the combine path, so the word follows the lane
  // result's registered flag and carries the load whenever no result is sent.
  always_comb begin
    combine_valid = send_valid[0] | load_now;
    combine_instr = send_instr[0];
    combine_row   = send_row[0];
    combine_load  = load_now;
    combine_value = {24'h000000, load_value};
    if (!send_valid[0]) begin
      combine_instr       = '0;
      combine_instr.dest  = DEST_SUM;
      combine_instr.sdst  = load_register;
      combine_instr.ssign = SSIGN_NONE;
      combine_row         = '0;
    end
  end

  // scalar loads and stores
  // Loads read bank cycle s+i and stores write bank cycle s+i+2 of an instruction that starts
  // at s, so the load addresses are issued from the queue head a cycle ahead of the instruction.
  // Each element's bank and row are registered with the previous element, to keep the address
  // adder off the paths to the far banks.
  typedef struct packed {
    logic [2:0] bank;
    logic [7:0] row;
  } bank_word_t;

  // channels are laid out in the order 2, 3, 4, 0, 1, 5, 6, 7, 8, four taps each and eight for the decisions
  function automatic logic [3:0] channel_position(input logic [3:0] channel);
    case (channel)
      4'd0:    return 4'd3;
      4'd1:    return 4'd4;
      4'd2:    return 4'd0;
      4'd3:    return 4'd1;
      4'd4:    return 4'd2;
      default: return channel;
    endcase
  endfunction

  function automatic bank_word_t channel_bank_address(input ldsel_t select, input logic [10:0] base,
                                                      input logic [3:0] channel, input logic copy);
    bank_word_t  word;
    logic [3:0]  position;
    logic [10:0] offset;
    logic [10:0] address;
    position = channel_position(channel);
    case (select)
      LDSEL_TAIL:  offset = {5'd0, position, 2'd0} + ((channel == 4'd8) ? 11'd7 : 11'd3);
      LDSEL_INDEX: offset = 11'(position);
      default:     offset = {5'd0, position, 2'd0};
    endcase
    address   = base + offset;
    word.row  = address[8:1];
    word.bank = {address[10], address[9] ^ copy, address[0]};
    return word;
  endfunction

  instr_t     scalar_head;
  logic       store_start;
  logic       load_active;
  logic       store_active;
  logic [3:0] load_index;
  logic [3:0] store_index;
  logic [3:0] load_count;
  logic [3:0] store_count;
  ldsel_t     load_select;
  ldsel_t     store_select;
  logic [10:0] load_base;
  logic [10:0] store_base;
  logic       load_copy;
  logic       store_copy;
  bank_word_t load_word;
  bank_word_t store_word;
  logic [2:0] load_bank;
  logic [2:0] store_bank;
  logic [7:0] load_row;
  logic [7:0] store_row;
  logic       access_stop;
  logic       load_clk;
  logic       load_element_clk;
  logic       store_clk;
  logic       store_element_clk;

  assign scalar_head = load_head_word;
  assign load_start  = running & ~aborting & ~rescue_accept & load_head_valid & (load_head_segment == segment)
                       & load_reached;
  assign store_start = scalar_start & (scalar_start_sop == SOP_STB);

  assign access_stop = restart | rescue_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active  <= 1'b0;
      store_active <= 1'b0;
    end else if (access_stop) begin
      load_active  <= 1'b0;
      store_active <= 1'b0;
    end else begin
      if (load_start)
        load_active <= 1'b1;
      else if (load_active && load_index + 4'd1 >= load_count)
        load_active <= 1'b0;
      if (store_start)
        store_active <= 1'b1;
      else if (store_active && store_index + 4'd1 >= store_count)
        store_active <= 1'b0;
    end
  end

  // load instruction, written when a load starts
  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (~access_stop & load_start),
    .test_enable (scan_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count  <= '0;
      load_select <= LDSEL_HEAD;
      load_base   <= '0;
      load_copy   <= 1'b0;
    end else begin
      load_count  <= scalar_head.n;
      load_select <= scalar_head.ldsel;
      load_base   <= scalar_head.lbase;
      load_copy   <= role;
    end
  end

  // load element and its bank word
  clock_gate u_load_element_gate (
    .clk         (clk),
    .enable      (~access_stop & (load_start | load_active)),
    .test_enable (scan_enable),
    .gated_clk   (load_element_clk)
  );

  always_ff @(posedge load_element_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_index <= '0;
      load_word  <= '0;
    end else if (load_start) begin
      load_index <= '0;
      load_word  <= channel_bank_address(scalar_head.ldsel, scalar_head.lbase, 4'd0, role);
    end else begin
      load_index <= load_index + 4'd1;
      load_word  <= channel_bank_address(load_select, load_base, load_index + 4'd1, load_copy);
    end
  end

  // store instruction, written when a store starts
  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (~access_stop & store_start),
    .test_enable (scan_enable),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_count  <= '0;
      store_select <= LDSEL_HEAD;
      store_base   <= '0;
      store_copy   <= 1'b0;
    end else begin
      store_count  <= scalar_start_count;
      store_select <= scalar_start_select;
      store_base   <= scalar_start_base;
      store_copy   <= role;
    end
  end

  // store element and its bank word
  clock_gate u_store_element_gate (
    .clk         (clk),
    .enable      (~access_stop & (store_start | store_active)),
    .test_enable (scan_enable),
    .gated_clk   (store_element_clk)
  );

  always_ff @(posedge store_element_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_index <= '0;
      store_word  <= '0;
    end else if (store_start) begin
      store_index <= '0;
      store_word  <= channel_bank_address(scalar_start_select, scalar_start_base, 4'd0, role);
    end else begin
      store_index <= store_index + 4'd1;
      store_word  <= channel_bank_address(store_select, store_base, store_index + 4'd1, store_copy);
    end
  end

  assign load_bank  = load_word.bank;
  assign store_bank = store_word.bank;
  assign load_row   = load_word.row;
  assign store_row  = store_word.row;

  // load data returns three cycles after the request
  logic [2:0]      load_pending;
  logic [2:0][2:0] load_pending_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending      <= '0;
      load_pending_bank <= '0;
    end else if (restart) begin
      load_pending <= '0;
    end else begin
      load_pending      <= {load_pending[1:0], load_active};
      load_pending_bank <= {load_pending_bank[1:0], load_bank};
    end
  end

  assign scalar_bank_read_valid = load_pending[2];
  assign scalar_bank_read_data  = bank_read_data[load_pending_bank[2]];

  // configuration actions
  logic       apply_action;
  logic       state_action;
  logic       next_window;

  // Actions for the next symbol are also taken in the adaptation once all of it has been
  // dispatched. Register writes and status requests wait until its rescue test has resolved and
  // the scalar unit is idle, since nothing left of the adaptation reads a register after that. A
  // state write waits until the adaptation's last bank write has passed.
  assign drained       = running & (segment == SEG_RLS) & ~aborting & end_valid & all_dispatched
                         & ~scalar_busy & (check_timer == 2'd0);
  assign action_window = running & (segment == SEG_RLS) & (near_end | drained);
  assign late_window   = action_window & end_close;

  // The gap before FINAL joins the adaptation's window on the side away from the tag compare,
  // so that the compare reaches the bank ports through no more gates than before.
  assign next_window   = (action_window & ((action_kind != 2'd2) | late_window))
                         | (final_gap & action_between);
  assign apply_action  = ((idle_gap & action_due) | (action_next & next_window)) & ~abandon;
  assign action_ready = apply_action;
  assign state_action = apply_action & (action_kind == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda_pending     <= 1'b0;
      lambda_inv_pending <= 1'b0;
    end else if (restart) begin
      lambda_pending     <= 1'b0;
      lambda_inv_pending <= 1'b0;
    end else begin
      if (apply_action && action_kind == 2'd1 && action_address == 16'h0001)
        lambda_pending <= 1'b1;
      else if (load_now && !clearing && load_register == LAMBDA_REGISTER)
        lambda_pending <= 1'b0;
      if (apply_action && action_kind == 2'd1 && action_address == 16'h0002)
        lambda_inv_pending <= 1'b1;
      else if (load_now && !clearing && load_register == LAMBDA_INV_REGISTER)
        lambda_inv_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_register <= 3'b011;
      lambda           <= LAMBDA_DEFAULT;
      lambda_inv       <= LAMBDA_INV_DEFAULT;
      gamma_min        <= GAMMA_MIN_DEFAULT;
      gamma_max        <= GAMMA_MAX_DEFAULT;
    end else if (apply_action && action_kind == 2'd1) begin
      case (action_address)
        16'h0000: control_register <= action_data[2:0];
        16'h0001: lambda           <= action_data[23:0];
        16'h0002: lambda_inv       <= action_data[23:0];
        16'h0003: gamma_min        <= action_data[23:0];
        16'h0004: gamma_max        <= action_data[23:0];
        default: ;
      endcase
    end
  end

  // the clear sequence runs its own rescue test with the check disabled
  assign rescue_enable = control_register[0] & ~clearing;
  assign qam16         = control_register[2];

  // status beats
  logic [47:0] status_value;

  always_comb begin
    case (action_address)
      16'h0000: status_value = 48'(control_register);
      16'h0001: status_value = 48'(lambda);
      16'h0002: status_value = 48'(lambda_inv);
      16'h0003: status_value = 48'(gamma_min);
      16'h0004: status_value = 48'(gamma_max);
      16'h0010: status_value = {16'h0000, 16'h5a45, 12'h000, LANES_ID[3:0]};
      16'h0011: status_value = 48'(symbols_decided);
      16'h0012: status_value = 48'(rescue_count);
      16'h0013: status_value = 48'(gamma_value);
      default:  status_value = '0;
    endcase
  end

  logic status_clk;
  logic status_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      status_valid <= 1'b0;
    else
      status_valid <= apply_action & (action_kind == 2'd3) & ~restart;
  end

  // The status beat is loaded whenever a status request heads the actions inside an action
  // window, and not only in the cycle that applies it, because that decision rests on the tag
  // compare. The beat is read only with status_valid.
  assign status_window = action_valid & (action_kind == 2'd3) & ~abandon
                         & (idle_gap | action_window | (final_gap & action_between));

  // status beat, written by a status request in its window
  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_window),
    .test_enable (scan_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n)
      status_beat <= '0;
    else
      status_beat <= {4'h1, action_address[11:0], status_value | 48'(training_status)};
  end

  // symbol beats
  logic symbol_beat_clk;
  logic symbol_count_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      symbol_valid <= 1'b0;
    else if (restart)
      symbol_valid <= 1'b0;
    else
      symbol_valid <= scalar_symbol_valid;
  end

  // symbol beat, written by a decision
  clock_gate u_symbol_beat_gate (
    .clk         (clk),
    .enable      (scalar_symbol_valid & ~restart),
    .test_enable (scan_enable),
    .gated_clk   (symbol_beat_clk)
  );

  always_ff @(posedge symbol_beat_clk or negedge rst_n) begin
    if (!rst_n)
      symbol_beat <= '0;
    else
      symbol_beat <= {4'h0, 1'b0, training, rescue_flag, qam16, symbol[7:0], 8'h00, symbol_decision, symbol_soft};
  end

  // decision count and regressor decision, written by a decision or a restart
  clock_gate u_symbol_count_gate (
    .clk         (clk),
    .enable      (scalar_symbol_valid | restart | resetting),
    .test_enable (scan_enable),
    .gated_clk   (symbol_count_clk)
  );

  always_ff @(posedge symbol_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols_decided <= '0;
      decision        <= '0;
    end else if (restart || resetting) begin
      symbols_decided <= '0;
      decision        <= '0;
    end else begin
      symbols_decided <= symbols_decided + 32'd1;
      decision        <= decision_sample;
    end
  end

  // bank ports
  // The lane words join the other write data last, through one AND-OR, because they come
  // straight from the lane's registers across the block.
  logic [7:0][47:0] other_write_data;
  logic [1:0][7:0]  lane_write;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_select[bank]      = 1'b0;
      bank_write[bank]       = 1'b0;
      bank_address[bank]     = '0;
      other_write_data[bank] = '0;
      lane_write[0][bank]    = 1'b0;
      lane_write[1][bank]    = 1'b0;
      if (clearing || restoring) begin
        bank_select[bank]      = clearing | ~state_defaults::weight_word(3'(bank), clear_row);
        bank_write[bank]       = clearing | ~state_defaults::weight_word(3'(bank), clear_row);
        bank_address[bank]     = clear_row;
        other_write_data[bank] = state_defaults::state_default(3'(bank), clear_row);
      end else if (!restart) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (read_b[slot] && bank_b[slot] == 3'(bank)) begin
            bank_select[bank]  = 1'b1;
            bank_address[bank] = bank_address[bank] | row_b[slot];
          end
          if (read_c[slot] && bank_c[slot] == 3'(bank)) begin
            bank_select[bank]  = 1'b1;
            bank_address[bank] = bank_address[bank] | row_c[slot];
          end
          if (write_valid[slot] && bank_d[slot] == 3'(bank)) begin
            bank_select[bank]      = 1'b1;
            bank_write[bank]       = 1'b1;
            bank_address[bank]     = bank_address[bank] | row_d[slot];
            lane_write[slot][bank] = 1'b1;
          end
        end
        if (load_active && load_bank == 3'(bank)) begin
          bank_select[bank]  = 1'b1;
          bank_address[bank] = bank_address[bank] | load_row;
        end
        if (store_active && store_bank == 3'(bank)) begin
          bank_select[bank]     = 1'b1;
          bank_write[bank]      = 1'b1;
          bank_address[bank]     = bank_address[bank] | store_row;
          other_write_data[bank] = other_write_data[bank] | scalar_bank_write_data;
        end
        if (state_action && action_address[10:8] == 3'(bank)) begin
          bank_select[bank]      = 1'b1;
          bank_write[bank]       = 1'b1;
          bank_address[bank]     = bank_address[bank] | action_address[7:0];
          other_write_data[bank] = other_write_data[bank] | action_data;
        end
      end
      bank_write_data[bank] = other_write_data[bank] | ({48{lane_write[0][bank]}} & result_word[0])
                              | ({48{lane_write[1][bank]}} & result_word[1]);
    end
  end

`ifndef SYNTHESIS
  // Checks wait for a reset to act, because every register starts unknown or random until then.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // the program is generated for one lane count
  initial begin
    if (LANES != seq_program::PROGRAM_LANES)
      $error("sequencer: %0d lanes, but the program is for %0d", LANES, seq_program::PROGRAM_LANES);
  end

  // registered segment-end comparisons against their definition
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (end_near != (now + LEAD + 12'sd1 >= $signed({1'b0, segment_length})))
        $error("sequencer: registered comparison now + %0d >= length is wrong", LEAD + 12'sd1);
      if (end_close != (now + 12'sd1 >= $signed({1'b0, segment_length})))
        $error("sequencer: registered comparison now + 1 >= length is wrong");
      if (end_reached != (now >= $signed({1'b0, segment_length})))
        $error("sequencer: registered comparison now >= length is wrong");
      for (int unit = 0; unit < 3; unit++)
        if (head_reached[unit]
            != (now + ((unit < 2) ? LEAD : SCALAR_LEAD) >= $signed({1'b0, head_word[unit].start})))
          $error("sequencer: registered start comparison of unit %0d is wrong", unit);
      if (load_reached != (now + 12'sd2 >= $signed({1'b0, load_head_word.start})))
        $error("sequencer: registered start comparison of the load queue is wrong");
      if (apply_action && action_kind == 2'd3 && !status_window)
        $error("sequencer: status request applied outside the status beat's window");
    end
  end

  // program checks
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !restart && !clearing) begin
      for (int unit = 0; unit < 3; unit++)
        if (head_due[unit] && (now + ((unit < 2) ? LEAD : SCALAR_LEAD)) != $signed({1'b0, head_word[unit].start}))
          $error("sequencer: unit %0d dispatched late, start %0d", unit, head_word[unit].start);
      for (int unit = 0; unit < 3; unit++)
        if (finish && !aborting && unit_waiting[unit])
          $error("sequencer: unit %0d instruction left at the end of segment %0d", unit, segment);
      if (send_valid[1])
        $error("sequencer: slot 1 result sent to the combine path");
      if (load_now && send_valid[0])
        $error("sequencer: register load and lane result on the combine path in one cycle");
      if (rescue && running && check_timer == 2'd0)
        $error("sequencer: rescue flag outside the two cycles after a rescue test");
      if (store_active != scalar_bank_request)
        $error("sequencer: the scalar unit's store request is out of step");
      else if (store_active && !scalar_bank_write)
        $error("sequencer: the scalar unit's store request is not a write");
    end
  end

  // one access a bank cycle, except equal reads
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !restart && !clearing) begin
      for (int bank = 0; bank < 8; bank++) begin
        int reads;
        int writes;
        logic [7:0] read_row;
        logic clash;
        string users;
        users  = "";
        reads  = 0;
        writes = 0;
        clash  = 1'b0;
        read_row = '0;
        for (int slot = 0; slot < 2; slot++) begin
          if (read_b[slot] && bank_b[slot] == 3'(bank)) begin
            users = $sformatf("%s slot%0d.B", users, slot);
            if (reads > 0 && read_row != row_b[slot])
              clash = 1'b1;
            read_row = row_b[slot];
            reads++;
          end
          if (read_c[slot] && bank_c[slot] == 3'(bank)) begin
            users = $sformatf("%s slot%0d.C", users, slot);
            if (reads > 0 && read_row != row_c[slot])
              clash = 1'b1;
            read_row = row_c[slot];
            reads++;
          end
          if (write_valid[slot] && bank_d[slot] == 3'(bank)) begin
            users = $sformatf("%s slot%0d.D", users, slot);
            writes++;
          end
        end
        if (store_active && store_bank == 3'(bank)) begin
          users = {users, " store"};
          writes++;
        end
        if (load_active && load_bank == 3'(bank)) begin
          users = {users, " load"};
          if (reads > 0 && read_row != load_row)
            clash = 1'b1;
          reads++;
        end
        if (state_action && action_address[10:8] == 3'(bank)) begin
          users = {users, " action"};
          writes++;
        end
        if (restoring && !state_defaults::weight_word(3'(bank), clear_row)) begin
          users = {users, " restore"};
          writes++;
        end
        if (clash || writes > 1 || (writes > 0 && reads > 0))
          $error("sequencer: bank %0d accessed by%s in one cycle (segment %0d, issue cycle %0d)",
                 bank, users, segment, now + 12'sd1);
      end
    end
  end
`endif

endmodule
