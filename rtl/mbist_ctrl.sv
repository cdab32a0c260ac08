module mbist_ctrl #(
  parameter int DRAIN_CYCLES = 2048
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic                  mbist_en,
  output logic                  quiesce,
  output logic                  mbist_done,
  output logic                  mbist_fail,
  output logic                  bist_mode,
  output logic                  drain_abort,
  output logic                  bank_select,
  output logic                  bank_write,
  output logic [7:0]            bank_address,
  output logic [47:0]           bank_write_data,
  input  logic [7:0][47:0]      bank_read_data,
  output logic                  buffer_write,
  output logic [7:0]            buffer_address,
  output logic [31:0]           buffer_write_data,
  output logic                  buffer_read,
  input  logic [3:0][31:0]      buffer_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    MARCH,
    FINISH,
    DONE,
    LEAVE,
    RELEASE
  } state_t;

  localparam int WAIT_BITS = $clog2(DRAIN_CYCLES + 1);

  state_t               state;
  logic                 enable;
  logic [WAIT_BITS-1:0] wait_count;
  logic [2:0]           element;
  logic [7:0]           address;
  logic                 write_phase;

  logic                 element_read;
  logic                 element_write;
  logic                 element_down;
  logic                 read_value;
  logic                 write_value;
  logic                 do_read;
  logic                 last_address;
  logic                 step_address;

  logic                 access;
  logic                 access_write;
  logic                 access_value;
  logic                 check;
  logic                 expected;
  logic                 data_value;
  logic [7:0][5:0]      bank_mismatch;
  logic [3:0][3:0]      buffer_mismatch;

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  always_comb begin
    element_read  = element != 3'd0;
    element_write = element != 3'd5;
    element_down  = element == 3'd3 || element == 3'd4;
    read_value    = element == 3'd2 || element == 3'd4;
    write_value   = element == 3'd1 || element == 3'd3;
  end

  assign do_read      = element_read && !write_phase;
  assign last_address = element_down ? address == 8'd0 : address == 8'd255;
  assign step_address = !do_read || !element_write;

  // mode sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable      <= 1'b0;
      state       <= IDLE;
      wait_count  <= '0;
      element     <= '0;
      address     <= '0;
      write_phase <= 1'b0;
      quiesce     <= 1'b0;
      bist_mode   <= 1'b0;
      mbist_done  <= 1'b0;
      drain_abort <= 1'b0;
    end else begin
      enable <= mbist_en;
      // mbist_en fell before the sram port change, so the engine must restart by itself
      drain_abort <= state == DRAIN && !enable;
      case (state)
        IDLE: begin
          if (mbist_en) begin
            state      <= DRAIN;
            quiesce    <= 1'b1;
            wait_count <= '0;
          end
        end
        DRAIN: begin
          wait_count <= wait_count + 1'b1;
          if (!enable) begin
            state      <= RELEASE;
            wait_count <= '0;
          end else if (wait_count == WAIT_BITS'(DRAIN_CYCLES - 1)) begin
            state      <= ENTER;
            bist_mode  <= 1'b1;
            wait_count <= '0;
          end
        end
        // the macros see two idle edges after bist_mode changes, as on leaving
        ENTER: begin
          element     <= '0;
          address     <= '0;
          write_phase <= 1'b0;
          if (!enable) begin
            state      <= LEAVE;
            wait_count <= '0;
          end else
            state <= MARCH;
        end
        MARCH: begin
          if (!enable) begin
            state      <= LEAVE;
            wait_count <= '0;
          end else begin
            write_phase <= do_read && element_write;
            if (step_address) begin
              write_phase <= 1'b0;
              if (last_address) begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
                if (element == 3'd5) begin
                  state      <= FINISH;
                  wait_count <= '0;
                end
              end else begin
                address <= element_down ? address - 8'd1 : address + 8'd1;
              end
            end
          end
        end
        // the last read reaches mbist_fail four edges after its access register
        FINISH: begin
          wait_count <= wait_count + 1'b1;
          if (!enable) begin
            state      <= LEAVE;
            wait_count <= '0;
          end else if (wait_count == WAIT_BITS'(3)) begin
            state      <= DONE;
            mbist_done <= 1'b1;
          end
        end
        DONE: begin
          if (!enable) begin
            state      <= LEAVE;
            wait_count <= '0;
          end
        end
        LEAVE: begin
          wait_count <= wait_count + 1'b1;
          mbist_done <= 1'b0;
          if (wait_count == WAIT_BITS'(1)) begin
            state      <= RELEASE;
            bist_mode  <= 1'b0;
            wait_count <= '0;
          end
        end
        RELEASE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == WAIT_BITS'(1)) begin
            state   <= IDLE;
            quiesce <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // access registers, common to all twelve macros
  assign access       = state == MARCH && enable;
  assign access_write = !do_read;
  assign access_value = do_read ? read_value : write_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select  <= 1'b0;
      bank_write   <= 1'b0;
      buffer_write <= 1'b0;
      buffer_read  <= 1'b0;
      check        <= 1'b0;
    end else begin
      bank_select  <= access;
      bank_write   <= access && access_write;
      buffer_write <= access && access_write;
      buffer_read  <= access && !access_write;
      check        <= access && !access_write;
    end
  end

  // Address, data and compare registers are clocked only while quiesce is high. The march
  // counters and the access registers change only inside that window, at least four edges
  // before quiesce falls, so every register below has settled when its clock stops.
  logic access_clk;
  logic check_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (quiesce),
    .test_enable (scan_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_address   <= '0;
      buffer_address <= '0;
      data_value     <= 1'b0;
      expected       <= 1'b0;
    end else begin
      bank_address   <= address;
      buffer_address <= address;
      data_value     <= access_value;
      expected       <= access_value;
    end
  end

  // the solid backgrounds need one data register for all bits
  assign bank_write_data   = {48{data_value}};
  assign buffer_write_data = {32{data_value}};

  // read check pipeline: macro output, data register
  // The second stage has a copy for each macro (eight banks, then four buffers), so that the wire
  // from the west end to each macro takes a cycle of its own and the compare beside the macro starts
  // from a register there. With one copy for all twelve,
  // sign-off read 0.22 ns of negative setup slack on the compares at the far banks.
  logic             check_data;
  logic             expected_data;
  logic [11:0]      check_register;
  logic [11:0]      expected_register;

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_data    <= 1'b0;
      expected_data <= 1'b0;
    end else begin
      check_data    <= check;
      expected_data <= expected;
    end
  end

  // compare registers beside the macros
  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (quiesce),
    .test_enable (scan_enable),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_register    <= '0;
      expected_register <= '0;
    end else begin
      check_register    <= {12{check_data}};
      expected_register <= {12{expected_data}};
    end
  end

  // one mismatch register a byte, so each compare stays short and beside its macro
  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_mismatch   <= '0;
      buffer_mismatch <= '0;
    end else begin
      for (int k = 0; k < 8; k++)
        for (int j = 0; j < 6; j++)
          bank_mismatch[k][j] <= check_register[k] && bank_read_data[k][8*j +: 8] != {8{expected_register[k]}};
      for (int k = 0; k < 4; k++)
        for (int j = 0; j < 4; j++)
          buffer_mismatch[k][j] <= check_register[8 + k] && buffer_read_data[k][8*j +: 8] != {8{expected_register[8 + k]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mbist_fail <= 1'b0;
    else if (state == IDLE || state == DRAIN || state == LEAVE || state == RELEASE)
      mbist_fail <= 1'b0;
    else if (|bank_mismatch || |buffer_mismatch)
      mbist_fail <= 1'b1;
  end

endmodule
