module vector_slot
  import eq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_enable,
  input  logic                        clear,
  input  logic                        dispatch,
  input  instr_t                      instr,
  input  logic                        conditional,
  input  logic                        resolve,
  input  logic                        kill,
  input  logic                        role,
  output logic                        final_element,
  output logic                        busy,
  output logic                        pipe_active,

  // bank reads in cycle t-1
  output logic                        read_b,
  output logic                        read_c,
  output logic [2:0]                  bank_b,
  output logic [2:0]                  bank_c,
  output logic [7:0]                  row_b,
  output logic [7:0]                  row_c,

  // operand selection in cycle t+2
  output logic                        operand_valid,
  output logic                        load_b,
  output logic                        load_c,
  output logic [2:0]                  source_b,
  output logic [2:0]                  source_c,
  output opa_t                        opa_select,
  output logic [5:0]                  regressor_row,
  output rfilt_t                      regressor_filter,
  output logic [3:0]                  opv_index,
  output logic                        first,
  output logic                        last,
  output logic                        add_en,
  output logic [1:0]                  expo,
  output logic                        conj_a,
  output logic                        conj_b,
  output logic                        neg,

  // results in cycle t+6
  output logic                        write_valid,
  output logic [2:0]                  bank_d,
  output logic [7:0]                  row_d,
  output logic                        send_valid,
  output instr_t                      send_instr,
  output logic [4:0]                  send_row
);

  typedef struct packed {
    logic                  valid;
    logic                  conditional;
    logic                  first;
    logic                  last;
    logic                  read_b;
    logic                  read_c;
    logic                  write_d;
    logic                  send;
    logic [5:0]            o;
    logic [3:0]            opv_index;
    opa_t                  opa;
    rfilt_t                rfilt;
    logic [1:0]            expo;
    logic                  conj_a;
    logic                  conj_b;
    logic                  neg;
    logic                  add_en;
    logic [5:0]            regressor_row;
    logic [2:0]            bank_b;
    logic [2:0]            bank_c;
    logic [2:0]            bank_d;
    logic [7:0]            row_b;
    logic [7:0]            row_c;
    logic [7:0]            row_d;
    dest_t                 dest;
    logic [4:0]            sdst;
    logic [3:0]            soff;
    logic [4:0]            sadd;
    ssign_t                ssign;
  } element_t;

  typedef struct packed {
    logic                  valid;
    logic                  conditional;
    logic                  write_d;
    logic                  send;
    logic [5:0]            o;
    logic [2:0]            bank_d;
    logic [7:0]            row_d;
    dest_t                 dest;
    logic [4:0]            sdst;
    logic [3:0]            soff;
    logic [4:0]            sadd;
    ssign_t                ssign;
  } result_t;

  // extended row of a tap row: channels of four taps, then the eight feedback taps, then
  // every channel once past the last tap
  function automatic logic [5:0] extended(input logic [5:0] index);
    if (index >= 6'd40)
      return index + 6'd9;
    if (index >= 6'd32)
      return index + 6'd8;
    return index + 6'(index[5:2]);
  endfunction

  function automatic logic [10:0] stream_address(input stream_t stream, input logic [5:0] o, input logic [5:0] k);
    logic [5:0] outer;
    outer = stream.ext ? extended(o) : o;
    return stream.base + 11'($signed(stream.so) * $signed({1'b0, outer})) + 11'($signed(stream.sk) * $signed({1'b0, k}));
  endfunction

  // bank group from the top address bit, ping-pong pair, then row parity
  function automatic logic [2:0] bank_of(input logic [10:0] address, input logic relative, input logic copy);
    return {address[10], address[9] ^ (relative & copy), address[0]};
  endfunction

  // element counters
  instr_t     current;
  logic       active;
  logic       current_conditional;
  logic [5:0] o;
  logic [5:0] k;
  logic       row_end;
  logic       instr_clk;

  assign row_end = k == current.nk - 6'd1;
  assign final_element = active & row_end & (o == current.no - 6'd1);

  // instruction, written by a dispatch
  clock_gate u_instr_gate (
    .clk         (clk),
    .enable      (dispatch & ~clear & ~(kill & current_conditional)),
    .test_enable (scan_enable),
    .gated_clk   (instr_clk)
  );

  always_ff @(posedge instr_clk or negedge rst_n) begin
    if (!rst_n)
      current <= '0;
    else
      current <= instr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active              <= 1'b0;
      current_conditional <= 1'b0;
      o                   <= '0;
      k                   <= '0;
    end else if (clear || (kill && current_conditional)) begin
      active              <= 1'b0;
      current_conditional <= 1'b0;
      o                   <= '0;
      k                   <= '0;
    end else if (dispatch) begin
      active              <= 1'b1;
      current_conditional <= conditional & ~resolve;
      o                   <= '0;
      k                   <= '0;
    end else if (active) begin
      if (resolve)
        current_conditional <= 1'b0;
      if (final_element) begin
        active <= 1'b0;
        o      <= '0;
        k      <= '0;
      end else if (row_end) begin
        o <= o + 6'd1;
        k <= '0;
      end else begin
        k <= k + 6'd1;
      end
    end
  end

  // element issue, cycle t-2
  element_t    issue;
  logic [5:0]  index_a;
  logic [10:0] address_b;
  logic [10:0] address_c;
  logic [10:0] address_d;

  assign index_a   = current.idx_a ? k : o;
  assign address_b = stream_address(current.b, o, k);
  assign address_c = stream_address(current.c, o, k);
  assign address_d = stream_address(current.d, o, k);

  always_comb begin
    issue           = '0;
    issue.valid       = active;
    issue.conditional = current_conditional;
    issue.first     = current.each | (k == 6'd0);
    issue.last      = current.each | row_end;
    issue.read_b    = active & (~current.hold_b | (k == 6'd0));
    issue.read_c    = active & current.add_en & issue.first;
    issue.write_d   = active & (current.each | (current.dest == DEST_BANK)) & issue.last;
    issue.send      = active & ~current.each & (current.dest != DEST_BANK) & issue.last;
    issue.o         = o;
    issue.opv_index = index_a[3:0];
    issue.opa       = current.opa;
    issue.rfilt     = current.rfilt;
    issue.expo      = current.opa == OPA_OPV ? current.expo : 2'd0;
    issue.conj_a    = current.conj_a;
    issue.conj_b    = current.conj_b;
    issue.neg       = current.neg;
    issue.add_en    = current.add_en;
    issue.dest      = current.dest;
    issue.sdst      = current.sdst;
    issue.soff      = current.soff;
    issue.sadd      = current.sadd;
    issue.ssign     = current.ssign;
    issue.regressor_row = extended(index_a + current.xoff) + 6'(current.xs);
    issue.bank_b    = bank_of(address_b, current.b.rel, role);
    issue.bank_c    = bank_of(address_c, current.c.rel, role);
    issue.bank_d    = bank_of(address_d, current.d.rel, role);
    issue.row_b     = address_b[8:1];
    issue.row_c     = address_c[8:1];
    issue.row_d     = address_d[8:1];
  end

  // elements after a failed rescue test are dropped, those after a passed one become final
  function automatic element_t settle(input element_t element);
    element_t result;
    result = element;
    if (kill && element.conditional)
      result = '0;
    else if (resolve)
      result.conditional = 1'b0;
    return result;
  endfunction

  function automatic result_t settle_result(input result_t element);
    result_t result;
    result = element;
    if (kill && element.conditional)
      result = '0;
    else if (resolve)
      result.conditional = 1'b0;
    return result;
  endfunction

  // operand pipeline, cycles t-1 to t+2
  element_t stage [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++)
        stage[index] <= '0;
    end else if (clear) begin
      for (int index = 0; index < 4; index++)
        stage[index] <= '0;
    end else begin
      stage[0] <= settle(issue);
      for (int index = 1; index < 4; index++)
        stage[index] <= settle(stage[index - 1]);
    end
  end

  assign read_b = stage[0].read_b;
  assign read_c = stage[0].read_c;
  assign bank_b = stage[0].bank_b;
  assign bank_c = stage[0].bank_c;
  assign row_b  = stage[0].row_b;
  assign row_c  = stage[0].row_c;

  assign operand_valid    = stage[3].valid;
  assign load_b           = stage[3].read_b;
  assign load_c           = stage[3].read_c;
  assign source_b         = stage[3].bank_b;
  assign source_c         = stage[3].bank_c;
  assign opa_select       = stage[3].opa;
  assign regressor_row    = stage[3].regressor_row;
  assign regressor_filter = stage[3].rfilt;
  assign opv_index        = stage[3].opv_index;
  assign first            = stage[3].first;
  assign last             = stage[3].last;
  assign add_en           = stage[3].add_en;
  assign expo             = stage[3].expo;
  assign conj_a           = stage[3].conj_a;
  assign conj_b           = stage[3].conj_b;
  assign neg              = stage[3].neg;

  // result pipeline, cycles t+3 to t+6
  result_t result [4];
  result_t result_next;

  always_comb begin
    result_next.valid       = stage[3].valid;
    result_next.conditional = stage[3].conditional;
    result_next.write_d = stage[3].write_d;
    result_next.send    = stage[3].send;
    result_next.o       = stage[3].o;
    result_next.bank_d  = stage[3].bank_d;
    result_next.row_d   = stage[3].row_d;
    result_next.dest    = stage[3].dest;
    result_next.sdst    = stage[3].sdst;
    result_next.soff    = stage[3].soff;
    result_next.sadd    = stage[3].sadd;
    result_next.ssign   = stage[3].ssign;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++)
        result[index] <= '0;
    end else if (clear) begin
      for (int index = 0; index < 4; index++)
        result[index] <= '0;
    end else begin
      result[0] <= settle_result(result_next);
      for (int index = 1; index < 4; index++)
        result[index] <= settle_result(result[index - 1]);
    end
  end

  assign write_valid = result[3].write_d;
  assign bank_d      = result[3].bank_d;
  assign row_d       = result[3].row_d;
  assign send_valid  = result[3].send;
  assign send_row    = result[3].o[4:0];

  always_comb begin
    send_instr       = '0;
    send_instr.unit  = UNIT_SLOT0;
    send_instr.dest  = result[3].dest;
    send_instr.sdst  = result[3].sdst;
    send_instr.soff  = result[3].soff;
    send_instr.sadd  = result[3].sadd;
    send_instr.ssign = result[3].ssign;
  end

  // activity
  assign pipe_active = stage[3].valid | result[0].valid | result[1].valid | result[2].valid | result[3].valid;
  assign busy = active | stage[0].valid | stage[1].valid | stage[2].valid | pipe_active;

`ifndef SYNTHESIS
  // checks start once a reset has acted
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !clear && dispatch && active && !final_element)
      $error("vector_slot: instruction dispatched before the previous one ended");
  end
`endif

endmodule
