// Harmonic identifier and loop registers

module harmonic_ident (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,
  input  logic        mem_hold,
  input  logic        bist_busy,

  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [6:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        wedge_tick,
  input  logic        rev_start,
  input  logic        seq_running,
  input  logic        write_locked,

  input  logic        buf_in_force,
  input  logic        swap_waiting,
  input  logic [1:0]  map_written,
  output logic        swap_request,
  output logic        swap_cancel,

  output logic        ident_meas_rd,
  output logic [8:0]  ident_meas_index,
  input  logic [31:0] ident_meas_rdata,

  output logic        bld_busy,
  output logic        bld_buf,
  output logic        bld_term_valid,
  output logic        bld_term_offset,
  output logic        bld_term_first,
  output logic        bld_term_last,
  output logic [21:0] bld_term,
  input  logic        bld_done,

  input  logic        cmd_mem_req,
  input  logic        cmd_mem_we,
  input  logic [2:0]  cmd_mem_target,
  input  logic [8:0]  cmd_mem_index,
  input  logic [47:0] cmd_mem_wdata,
  output logic        sine_gnt,
  output logic        sine_rvalid,
  output logic [47:0] sine_rdata,

  input  logic        sine_bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,
  output logic [31:0] sine_dout,

  output logic [8:0]  wedges_m1,
  output logic [31:0] freq_nom,
  output logic [9:0]  freq_slope,
  output logic [31:0] freq_max
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_DFT = 3'd1;
  localparam logic [2:0] STATE_UPDATE = 3'd2;
  localparam logic [2:0] STATE_BUILD = 3'd3;
  localparam logic [2:0] STATE_FINISH = 3'd4;

  localparam logic [2:0] KIND_COS = 3'd0;
  localparam logic [2:0] KIND_SIN = 3'd1;
  localparam logic [2:0] KIND_DFT = 3'd2;
  localparam logic [2:0] KIND_BUILD = 3'd3;
  localparam logic [2:0] KIND_UPDATE = 3'd4;

  function automatic logic [15:0] saturate(input logic signed [24:0] value);
    if (value > 25'sd32767)
      return 16'h7FFF;
    else if (value < -25'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // Loop registers

  logic        ident_enable;
  logic [31:0] phase_step;
  logic [15:0] scale_mantissa;
  logic [3:0]  scale_shift;
  logic [4:0]  slope_shift;
  logic        slope_enable;
  logic        slope_negate;
  logic [15:0] revolution_count;
  logic [1:0]  built;
  logic [2:0]  state;
  logic        restart;
  logic        swap_command;
  logic        index_event;

  assign index_event = wedge_tick & rev_start;
  assign restart = reg_wr & (reg_addr == 7'h28) & reg_wdata[1];
  assign swap_command = reg_wr & (reg_addr == 7'h28) & reg_wdata[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ident_enable <= 1'b0;
      wedges_m1 <= 9'd31;
      phase_step <= 32'h0800_0000;
      scale_mantissa <= 16'd16384;
      scale_shift <= 4'd4;
      freq_nom <= 32'd0;
      slope_shift <= 5'd0;
      slope_enable <= 1'b0;
      slope_negate <= 1'b0;
      freq_max <= 32'd0;
    end else if (reg_wr) begin
      case (reg_addr)
        7'h28: begin
          ident_enable <= reg_wdata[0];
          wedges_m1 <= reg_wdata[24:16];
        end
        7'h29: phase_step <= reg_wdata;
        7'h2A: begin
          scale_mantissa <= reg_wdata[15:0];
          scale_shift <= reg_wdata[19:16];
        end
        7'h2C: freq_nom <= reg_wdata;
        7'h2D: begin
          slope_shift <= reg_wdata[4:0];
          slope_enable <= reg_wdata[8];
          slope_negate <= reg_wdata[9];
        end
        7'h2E: freq_max <= reg_wdata;
        default: ;
      endcase
    end
  end

  assign freq_slope = {slope_negate, slope_enable, 3'd0, slope_shift};

  // Register read-back
  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      7'h28: read_value = {7'd0, wedges_m1, 15'd0, ident_enable};
      7'h29: read_value = phase_step;
      7'h2A: read_value = {12'd0, scale_shift, scale_mantissa};
      7'h2B: read_value = {revolution_count, 10'd0, built[1], built[0], write_locked, state != STATE_IDLE,
                           swap_waiting, buf_in_force};
      7'h2C: read_value = freq_nom;
      7'h2D: read_value = {22'd0, slope_negate, slope_enable, 3'd0, slope_shift};
      7'h2E: read_value = freq_max;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reg_rdata <= 32'd0;
    else if (reg_rd)
      reg_rdata <= read_value;
    else
      reg_rdata <= 32'd0;
  end

  // Revolution bookkeeping
  logic revolution_buf;
  logic revolution_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      revolution_count <= 16'd0;
      revolution_buf <= 1'b0;
      revolution_valid <= 1'b0;
    end else begin
      if (index_event)
        revolution_count <= revolution_count + 16'd1;
      if (index_event)
        revolution_buf <= buf_in_force;
      if (!seq_running)
        revolution_valid <= 1'b0;
      else if (index_event)
        revolution_valid <= 1'b1;
    end
  end

  // Work sequence
  logic       start_work;
  logic       abort;
  logic       engine_init;
  logic       engine_last;
  logic       update_load;
  logic [5:0] step;
  logic       measured_buf;

  assign start_work = index_event & ident_enable & (state == STATE_IDLE) & ~bist_busy & ~restart;
  assign abort = restart | (bist_busy & (state != STATE_IDLE));
  assign update_load = (state == STATE_UPDATE) & (step >= 6'd3) & (step <= 6'd34);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      step <= 6'd0;
      measured_buf <= 1'b0;
      bld_buf <= 1'b0;
    end else if (abort) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_work) begin
            measured_buf <= revolution_buf;
            bld_buf <= ~buf_in_force;
            if (revolution_valid & built[revolution_buf])
              state <= STATE_DFT;
            else
              state <= STATE_BUILD;
          end
        end
        STATE_DFT: begin
          step <= 6'd0;
          if (engine_last)
            state <= STATE_UPDATE;
        end
        STATE_UPDATE: begin
          step <= step + 6'd1;
          if (step == 6'd38)
            state <= STATE_BUILD;
        end
        STATE_BUILD: begin
          if (engine_last)
            state <= STATE_FINISH;
        end
        STATE_FINISH: begin
          if (bld_done)
            state <= STATE_IDLE;
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  assign engine_init = start_work | ((state == STATE_UPDATE) & (step == 6'd38) & ~abort);
  assign bld_busy = (state == STATE_BUILD) | (state == STATE_FINISH);

  // Built flags, bank clear and swap
  logic [1:0] bank_zero;
  logic       build_complete;

  assign build_complete = (state == STATE_FINISH) & bld_done & ~abort;
  assign swap_request = build_complete | (swap_command & ~restart);
  assign swap_cancel = restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      built <= 2'b00;
      bank_zero <= 2'b11;
    end else if (restart) begin
      built <= 2'b00;
      bank_zero <= 2'b11;
    end else begin
      if (build_complete)
        built[bld_buf] <= 1'b1;
      if (map_written[0])
        built[0] <= 1'b0;
      if (map_written[1])
        built[1] <= 1'b0;
      if ((state == STATE_UPDATE) & (step == 6'd38) & ~abort)
        bank_zero[bld_buf] <= 1'b0;
    end
  end

  // Slot engine
  // A slot takes six cycles per harmonic. The table entry of slot f is fetched two slots ahead,
  // interpolated in slot f - 1, and its four products are issued in slot f.
  logic        running;
  logic [2:0]  cycle;
  logic        fetch_live;
  logic [8:0]  fetch_wedge;
  logic [2:0]  fetch_harmonic;
  logic [31:0] base_phase;
  logic [31:0] harm_phase;
  logic        fetched;
  logic        interp_live;
  logic        prod_live;
  logic [8:0]  prod_wedge;
  logic [2:0]  prod_harmonic;

  assign engine_last = running & (cycle == 3'd4) & prod_live & ~interp_live;

  // Sums for the next fetch slot, formed over the two cycles before it
  // The slot (cycle 3) loads base_phase and harm_phase from a 32-bit sum, and one 32-bit adder takes the
  // whole period at the slow corner (base_phase[1] to harm_phase[31]). Both phases change only in the slot,
  // so each sum is formed ahead in halves: the low half and its carry in cycle 1, together with a copy of
  // phase_step's high half, and the high half in cycle 2. The sums then use phase_step as it stood in
  // cycle 1, so a write in cycles 1 to 3 takes effect one slot later. engine_init's next cycle is the slot
  // itself, so init loads the sums of the phases that it clears.
  logic [16:0] base_sum_low;
  logic [16:0] harm_sum_low;
  logic [15:0] step_high;
  logic [31:0] next_base_sum;
  logic [31:0] next_harm_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_sum_low <= 17'd0;
      harm_sum_low <= 17'd0;
      step_high <= 16'd0;
      next_base_sum <= 32'd0;
      next_harm_sum <= 32'd0;
    end else if (engine_init) begin
      next_base_sum <= phase_step;
      next_harm_sum <= 32'd0;
    end else if (running & (cycle == 3'd1)) begin
      base_sum_low <= {1'b0, base_phase[15:0]} + {1'b0, phase_step[15:0]};
      harm_sum_low <= {1'b0, harm_phase[15:0]} + {1'b0, base_phase[15:0]};
      step_high <= phase_step[31:16];
    end else if (running & (cycle == 3'd2)) begin
      next_base_sum <= {base_phase[31:16] + step_high + {15'd0, base_sum_low[16]}, base_sum_low[15:0]};
      next_harm_sum <= {harm_phase[31:16] + base_phase[31:16] + {15'd0, harm_sum_low[16]}, harm_sum_low[15:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= 3'd0;
      fetch_live <= 1'b0;
      fetch_wedge <= 9'd0;
      fetch_harmonic <= 3'd0;
      base_phase <= 32'd0;
      harm_phase <= 32'd0;
      fetched <= 1'b0;
      interp_live <= 1'b0;
      prod_live <= 1'b0;
      prod_wedge <= 9'd0;
      prod_harmonic <= 3'd0;
    end else if (abort) begin
      running <= 1'b0;
      fetch_live <= 1'b0;
      interp_live <= 1'b0;
      prod_live <= 1'b0;
    end else if (engine_init) begin
      running <= 1'b1;
      cycle <= 3'd3;
      fetch_live <= 1'b1;
      fetch_wedge <= 9'd0;
      fetch_harmonic <= 3'd0;
      base_phase <= 32'd0;
      harm_phase <= 32'd0;
      fetched <= 1'b0;
      interp_live <= 1'b0;
      prod_live <= 1'b0;
      prod_wedge <= 9'd0;
      prod_harmonic <= 3'd0;
    end else if (running) begin
      cycle <= (cycle == 3'd5) ? 3'd0 : cycle + 3'd1;

      // advance the fetch slot
      if (cycle == 3'd3) begin
        fetched <= fetch_live;
        if (fetch_harmonic == 3'd7) begin
          fetch_harmonic <= 3'd0;
          fetch_wedge <= fetch_wedge + 9'd1;
          base_phase <= next_base_sum;
          harm_phase <= next_base_sum;
          if (fetch_wedge == wedges_m1)
            fetch_live <= 1'b0;
        end else begin
          fetch_harmonic <= fetch_harmonic + 3'd1;
          harm_phase <= next_harm_sum;
        end
      end

      // hand the slot on to interpolation, then to the products
      if (cycle == 3'd5)
        interp_live <= fetched;
      if (cycle == 3'd4) begin
        prod_live <= interp_live;
        if (prod_live) begin
          prod_harmonic <= prod_harmonic + 3'd1;
          if (prod_harmonic == 3'd7)
            prod_wedge <= prod_wedge + 9'd1;
        end
        if (engine_last)
          running <= 1'b0;
      end
    end
  end

  // Sine table
  logic        unit_sine_read;
  logic        sine_take;
  logic        sine_men;
  logic        sine_wen;
  logic        sine_ren;
  logic [7:0]  sine_addr;
  logic [31:0] sine_din;
  logic [31:0] sine_r;
  logic [2:0]  sine_stage;

  assign unit_sine_read = running & (cycle == 3'd3) & fetch_live;
  assign sine_gnt = mem_rst_n & ~bist_busy & ~unit_sine_read;
  assign sine_take = cmd_mem_req & (cmd_mem_target == 3'd4) & sine_gnt;

  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      sine_men <= 1'b0;
      sine_wen <= 1'b0;
      sine_ren <= 1'b0;
    end else begin
      sine_men <= (unit_sine_read & ~bist_busy) | sine_take;
      sine_wen <= sine_take & cmd_mem_we;
      sine_ren <= (unit_sine_read & ~bist_busy) | (sine_take & ~cmd_mem_we);
    end
  end

  always_ff @(posedge clk) begin
    sine_addr <= unit_sine_read ? harm_phase[31:24] : cmd_mem_index[7:0];
    sine_din <= cmd_mem_wdata[31:0];
  end

  sram_256x32 u_sine (
    .clk       (clk),
    .mem_hold  (mem_hold),
    .men       (sine_men),
    .wen       (sine_wen),
    .ren       (sine_ren),
    .addr      (sine_addr),
    .din       (sine_din),
    .bm        ({32{1'b1}}),
    .dout      (sine_dout),
    .bist_en   (sine_bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  // Register the macro output with nothing in front, because its clock-to-output takes most of the cycle
  always_ff @(posedge clk) begin
    sine_r <= sine_dout;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sine_stage <= 3'd0;
    else
      sine_stage <= {sine_stage[1:0], sine_take & ~cmd_mem_we};
  end

  assign sine_rvalid = sine_stage[2];
  assign sine_rdata = {16'd0, sine_r};

  // Table entry and step fraction of the fetched slot
  logic [31:0] sine_q;
  logic [10:0] step_fraction;
  logic [25:0] fraction_product;

  assign fraction_product = {15'd0, harm_phase[23:13]} * 26'd25736;

  always_ff @(posedge clk) begin
    if (running & (cycle == 3'd0) & interp_live)
      sine_q <= sine_r;
    if (unit_sine_read)
      step_fraction <= fraction_product[25:15];
  end

  // Measurements
  logic [31:0] meas_r;
  logic [31:0] meas_q;
  logic [15:0] error_radial;
  logic [15:0] error_timing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ident_meas_rd <= 1'b0;
      ident_meas_index <= 9'd0;
    end else begin
      ident_meas_rd <= (state == STATE_DFT) & running & (cycle == 3'd0) & fetch_live & (fetch_harmonic == 3'd1)
                       & ~abort;
      ident_meas_index <= fetch_wedge;
    end
  end

  // Register the read data with nothing in front, because it comes from the macro pair through its bank mux
  always_ff @(posedge clk) begin
    meas_r <= ident_meas_rdata;
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_DFT) & running & (cycle == 3'd4) & fetch_live & (fetch_harmonic == 3'd2))
      meas_q <= meas_r;
  end

  assign error_radial = meas_q[15] ? {meas_q[14], meas_q[14:0]} : 16'd0;
  assign error_timing = meas_q[31] ? {meas_q[30], meas_q[30:16]} : 16'd0;

  // Coefficient banks
  // Bank b holds the set that built map buffer b. A restart only marks both banks as zero, and the
  // update clears the mark of its bank once all 32 words are written.
  logic [15:0] coefficient [64];
  logic [5:0]  coef_address;
  logic [15:0] coef_value;
  logic [1:0]  load_term;
  logic        new_valid;
  logic [4:0]  new_index;
  logic [15:0] new_value;
  logic [2:0]  tag_kind [3];
  logic [4:0]  tag_index [3];

  always_comb begin
    case (cycle)
      3'd5: load_term = 2'd0;
      3'd0: load_term = 2'd2;
      3'd3: load_term = 2'd1;
      default: load_term = 2'd3;
    endcase
  end

  assign coef_address = (state == STATE_UPDATE) ? {measured_buf, tag_index[2]} : {bld_buf, prod_harmonic, load_term};
  assign coef_value = bank_zero[coef_address[5]] ? 16'd0 : coefficient[coef_address];

  always_ff @(posedge clk) begin
    if (new_valid)
      coefficient[{bld_buf, new_index}] <= new_value;
  end

  // Accumulator ring
  // The 32 DFT sums circulate in the order the products arrive, cosine before sine inside each axis.
  logic signed [24:0] accumulator [32];
  logic signed [24:0] ring_tail;
  logic               ring_shift;
  logic [15:0]        quotient;
  logic               tag_first_wedge [3];
  logic               tag_valid [3];
  logic signed [32:0] product;

  assign ring_shift = (tag_valid[2] & (tag_kind[2] == KIND_DFT)) | update_load;
  assign quotient = saturate(accumulator[0] >>> scale_shift);

  always_comb begin
    if (update_load)
      ring_tail = accumulator[0];
    else if (tag_first_wedge[2])
      ring_tail = {{7{product[32]}}, product[32:15]} + {24'd0, product[14]};
    else
      ring_tail = accumulator[0] + {{7{product[32]}}, product[32:15]} + {24'd0, product[14]};
  end

  always_ff @(posedge clk) begin
    if (ring_shift) begin
      for (int i = 0; i < 31; i++)
        accumulator[i] <= accumulator[i + 1];
      accumulator[31] <= ring_tail;
    end
  end

  // Multiplier operands
  logic               load_valid;
  logic [2:0]         load_kind;
  logic [4:0]         load_index;
  logic signed [15:0] x_next;
  logic signed [16:0] y_next;
  logic signed [15:0] x_q;
  logic signed [16:0] y_q;
  logic [15:0]        cos_q;
  logic [15:0]        sin_q;
  logic [5:0]         update_count;
  logic               tag_first_term [3];
  logic               tag_last_term [3];
  logic               tag_offset [3];

  assign update_count = step - 6'd3;

  always_comb begin
    load_valid = 1'b0;
    load_kind = KIND_DFT;
    load_index = {prod_harmonic, load_term};
    x_next = 16'sd0;
    y_next = 17'sd0;
    if (update_load) begin
      load_valid = 1'b1;
      load_kind = KIND_UPDATE;
      load_index = {update_count[4:2], update_count[0], update_count[1]};
      x_next = quotient;
      y_next = {1'b0, scale_mantissa};
    end else if (running & ((cycle == 3'd1) | (cycle == 3'd2))) begin
      load_valid = interp_live;
      load_kind = (cycle == 3'd1) ? KIND_COS : KIND_SIN;
      x_next = (cycle == 3'd1) ? sine_q[31:16] : sine_q[15:0];
      y_next = {6'd0, step_fraction};
    end else if (running) begin
      load_valid = prod_live;
      load_kind = (state == STATE_DFT) ? KIND_DFT : KIND_BUILD;
      if (state != STATE_DFT)
        x_next = coef_value;
      else if (load_term[1])
        x_next = error_timing;
      else
        x_next = error_radial;
      y_next = load_term[0] ? {sin_q[15], sin_q} : {cos_q[15], cos_q};
    end
  end

  always_ff @(posedge clk) begin
    x_q <= x_next;
    y_q <= y_next;
  end

  loop_multiplier u_multiplier (
    .clk     (clk),
    .a       (x_q),
    .b       (y_q),
    .product (product)
  );

  // Tags that travel with each product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++)
        tag_valid[i] <= 1'b0;
    end else if (abort) begin
      for (int i = 0; i < 3; i++)
        tag_valid[i] <= 1'b0;
    end else begin
      tag_valid[0] <= load_valid;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_kind[0] <= load_kind;
    tag_index[0] <= load_index;
    tag_first_wedge[0] <= prod_wedge == 9'd0;
    tag_first_term[0] <= (prod_harmonic == 3'd0) & ~load_term[0];
    tag_last_term[0] <= (prod_harmonic == 3'd7) & (load_term == 2'd3);
    tag_offset[0] <= load_term[1];
    for (int i = 1; i < 3; i++) begin
      tag_kind[i] <= tag_kind[i - 1];
      tag_index[i] <= tag_index[i - 1];
      tag_first_wedge[i] <= tag_first_wedge[i - 1];
      tag_first_term[i] <= tag_first_term[i - 1];
      tag_last_term[i] <= tag_last_term[i - 1];
      tag_offset[i] <= tag_offset[i - 1];
    end
  end

  // Interpolated basis
  logic signed [24:0] cos_sum;
  logic signed [24:0] sin_sum;

  assign cos_sum = {{9{sine_q[15]}}, sine_q[15:0]} - {{8{product[32]}}, product[32:16]};
  assign sin_sum = {{9{sine_q[31]}}, sine_q[31:16]} + {{8{product[32]}}, product[32:16]};

  always_ff @(posedge clk) begin
    if (tag_valid[2] & (tag_kind[2] == KIND_COS))
      cos_q <= saturate(cos_sum);
    if (tag_valid[2] & (tag_kind[2] == KIND_SIN))
      sin_q <= saturate(sin_sum);
  end

  // Coefficient update
  // The base coefficient is read a cycle ahead of the sum, so the 64-way bank read and the 25-bit add
  // fall in different cycles. No write reaches the entry in between, because each entry is read once and
  // written after its own sum.
  logic [5:0]         base_address;
  logic [15:0]        base_value;
  logic signed [24:0] new_sum;

  assign base_address = {measured_buf, tag_index[1]};

  always_ff @(posedge clk) begin
    base_value <= bank_zero[base_address[5]] ? 16'd0 : coefficient[base_address];
  end

  assign new_sum = {{9{base_value[15]}}, base_value} + {{6{product[32]}}, product[32:14]} + {24'd0, product[13]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      new_valid <= 1'b0;
    else
      new_valid <= tag_valid[2] & (tag_kind[2] == KIND_UPDATE) & ~abort;
  end

  always_ff @(posedge clk) begin
    new_index <= tag_index[2];
    new_value <= saturate(new_sum);
  end

  // Build terms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bld_term_valid <= 1'b0;
    else
      bld_term_valid <= tag_valid[2] & (tag_kind[2] == KIND_BUILD) & bld_busy & ~abort;
  end

  always_ff @(posedge clk) begin
    bld_term <= product[32:11];
    bld_term_offset <= tag_offset[2];
    bld_term_first <= tag_first_term[2];
    bld_term_last <= tag_last_term[2];
  end

endmodule
