// Map buffers and per-wedge feedforward

module feedforward (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         rst_n,
  input  logic         mem_rst_n,
  input  logic         mem_hold,
  input  logic         bist_busy,

  input  logic         wedge_tick,
  input  logic [8:0]   wedge_num,
  input  logic         seq_running,
  input  logic [8:0]   wedges_m1,
  input  logic [31:0]  freq_max,
  input  logic [31:0]  adjust,

  input  logic         bld_busy,
  input  logic         bld_buf,
  input  logic         bld_wr_valid,
  input  logic [8:0]   bld_wr_index,
  input  logic [47:0]  bld_wr_tm,
  input  logic [31:0]  bld_wr_rm,
  output logic         bld_wr_ready,

  input  logic         swap_request,
  input  logic         swap_cancel,
  output logic         buf_in_force,
  output logic         swap_waiting,
  output logic [1:0]   map_written,

  input  logic         cmd_mem_req,
  input  logic         cmd_mem_we,
  input  logic [2:0]   cmd_mem_target,
  input  logic         cmd_mem_buf,
  input  logic [8:0]   cmd_mem_index,
  input  logic [47:0]  cmd_mem_wdata,
  output logic         map_gnt,
  output logic         map_rvalid,
  output logic [47:0]  map_rdata,

  input  logic [3:0]   tm_bist_en,
  input  logic [3:0]   rm_bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [47:0]  bist_din,
  input  logic [47:0]  bist_bm,
  output logic [191:0] tm_dout,
  output logic [127:0] rm_dout,

  output logic         entry_valid,
  output logic         entry_buf,
  output logic [31:0]  entry_rm,
  output logic [47:0]  entry_tm,
  output logic         freq_load,
  output logic [31:0]  freq_word
);

  // Per-wedge read of the next entry
  logic       tick_read;
  logic [8:0] next_index;
  logic       swap_now;
  logic       read_buf;

  assign tick_read = wedge_tick & seq_running & ~bist_busy & mem_rst_n;
  assign next_index = (wedge_num == wedges_m1) ? 9'd0 : wedge_num + 9'd1;
  assign swap_now = tick_read & (next_index == 9'd0) & swap_waiting & ~swap_cancel;
  assign read_buf = buf_in_force ^ swap_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_in_force <= 1'b0;
      swap_waiting <= 1'b0;
    end else if (swap_cancel) begin
      swap_waiting <= 1'b0;
    end else begin
      if (swap_now)
        buf_in_force <= ~buf_in_force;
      swap_waiting <= (swap_waiting & ~swap_now) | swap_request;
    end
  end

  // Requests in order of priority
  logic bld_take;
  logic cmd_take;
  logic cmd_tm;

  assign bld_wr_ready = ~wedge_tick & ~bist_busy & mem_rst_n;
  assign bld_take = bld_wr_valid & bld_wr_ready;
  assign map_gnt = ~wedge_tick & ~bist_busy & mem_rst_n & ~bld_wr_valid & ~(cmd_mem_we & bld_busy & (cmd_mem_buf == bld_buf));
  assign cmd_take = cmd_mem_req & ((cmd_mem_target == 3'd1) | (cmd_mem_target == 3'd2)) & map_gnt;
  assign cmd_tm = cmd_mem_target == 3'd1;

  // Access decode
  logic       tm_access;
  logic       rm_access;
  logic       access_write;
  logic [1:0] access_macro;
  logic [7:0] access_row;

  always_comb begin
    if (tick_read) begin
      tm_access = 1'b1;
      rm_access = 1'b1;
      access_write = 1'b0;
      access_macro = {read_buf, next_index[0]};
      access_row = next_index[8:1];
    end else if (bld_take) begin
      tm_access = 1'b1;
      rm_access = 1'b1;
      access_write = 1'b1;
      access_macro = {bld_buf, bld_wr_index[0]};
      access_row = bld_wr_index[8:1];
    end else begin
      tm_access = cmd_take & cmd_tm;
      rm_access = cmd_take & ~cmd_tm;
      access_write = cmd_mem_we;
      access_macro = {cmd_mem_buf, cmd_mem_index[0]};
      access_row = cmd_mem_index[8:1];
    end
  end

  // Pin registers of both macro quads
  logic [3:0]  tm_men;
  logic        tm_wen;
  logic        tm_ren;
  logic [7:0]  tm_addr;
  logic [47:0] tm_din;
  logic [3:0]  rm_men;
  logic        rm_wen;
  logic        rm_ren;
  logic [7:0]  rm_addr;
  logic [31:0] rm_din;
  logic [3:0]  access_onehot;

  assign access_onehot = 4'b0001 << access_macro;

  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      tm_men <= 4'd0;
      tm_wen <= 1'b0;
      tm_ren <= 1'b0;
      rm_men <= 4'd0;
      rm_wen <= 1'b0;
      rm_ren <= 1'b0;
    end else begin
      tm_men <= tm_access ? access_onehot : 4'd0;
      tm_wen <= tm_access & access_write;
      tm_ren <= tm_access & ~access_write;
      rm_men <= rm_access ? access_onehot : 4'd0;
      rm_wen <= rm_access & access_write;
      rm_ren <= rm_access & ~access_write;
    end
  end

  always_ff @(posedge clk) begin
    tm_addr <= access_row;
    rm_addr <= access_row;
    tm_din <= bld_take ? bld_wr_tm : cmd_mem_wdata;
    rm_din <= bld_take ? bld_wr_rm : cmd_mem_wdata[31:0];
  end

  // Macros
  sram_256x48 u_tm_a_even (
    .clk       (clk),
    .mem_hold  (mem_hold),
    .men       (tm_men[0]),
    .wen       (tm_wen),
    .ren       (tm_ren),
    .addr      (tm_addr),
    .din       (tm_din),
    .bm        ({48{1'b1}}),
    .dout      (tm_dout[47:0]),
    .bist_en   (tm_bist_en[0]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  sram_256x48 u_tm_a_odd (
    .clk       (clk),
    .mem_hold  (mem_hold),
    .men       (tm_men[1]),
    .wen       (tm_wen),
    .ren       (tm_ren),
    .addr      (tm_addr),
    .din       (tm_din),
    .bm        ({48{1'b1}}),
    .dout      (tm_dout[95:48]),
    .bist_en   (tm_bist_en[1]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  sram_256x48 u_tm_b_even (
    .clk       (clk),
    .mem_hold  (mem_hold),
    .men       (tm_men[2]),
    .wen       (tm_wen),
    .ren       (tm_ren),
    .addr      (tm_addr),
    .din       (tm_din),
    .bm        ({48{1'b1}}),
    .dout      (tm_dout[143:96]),
    .bist_en   (tm_bist_en[2]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  sram_256x48 u_tm_b_odd (
    .clk       (clk),
    .mem_hold  (mem_hold),
    .men       (tm_men[3]),
    .wen       (tm_wen),
    .ren       (tm_ren),
    .addr      (tm_addr),
    .din       (tm_din),
    .bm        ({48{1'b1}}),
    .dout      (tm_dout[191:144]),
    .bist_en   (tm_bist_en[3]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  sram_256x32 u_rm_a_even (
    .clk       (clk),
    .mem_hold  (mem_hold),
    .men       (rm_men[0]),
    .wen       (rm_wen),
    .ren       (rm_ren),
    .addr      (rm_addr),
    .din       (rm_din),
    .bm        ({32{1'b1}}),
    .dout      (rm_dout[31:0]),
    .bist_en   (rm_bist_en[0]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .bist_bm   (bist_bm[31:0])
  );

  sram_256x32 u_rm_a_odd (
    .clk       (clk),
    .mem_hold  (mem_hold),
    .men       (rm_men[1]),
    .wen       (rm_wen),
    .ren       (rm_ren),
    .addr      (rm_addr),
    .din       (rm_din),
    .bm        ({32{1'b1}}),
    .dout      (rm_dout[63:32]),
    .bist_en   (rm_bist_en[1]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .bist_bm   (bist_bm[31:0])
  );

  sram_256x32 u_rm_b_even (
    .clk       (clk),
    .mem_hold  (mem_hold),
    .men       (rm_men[2]),
    .wen       (rm_wen),
    .ren       (rm_ren),
    .addr      (rm_addr),
    .din       (rm_din),
    .bm        ({32{1'b1}}),
    .dout      (rm_dout[95:64]),
    .bist_en   (rm_bist_en[2]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .bist_bm   (bist_bm[31:0])
  );

  sram_256x32 u_rm_b_odd (
    .clk       (clk),
    .mem_hold  (mem_hold),
    .men       (rm_men[3]),
    .wen       (rm_wen),
    .ren       (rm_ren),
    .addr      (rm_addr),
    .din       (rm_din),
    .bm        ({32{1'b1}}),
    .dout      (rm_dout[127:96]),
    .bist_en   (rm_bist_en[3]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .bist_bm   (bist_bm[31:0])
  );
  // Read data registered beside each macro
  // A map macro's clock-to-output takes 5.56 to 5.63 ns of the 7.518 ns period at the slow corner. With the
  // pin buffer, the channel and the bank mux behind it in the same cycle, the TM and RM reads missed setup
  // by up to 0.242 ns once the read registers were clocked on time (tm_read[13] in run signoff-12). Each
  // macro's word is therefore registered at its pins, and the bank mux takes the next cycle.
  logic [191:0] tm_dout_q;
  logic [127:0] rm_dout_q;

  always_ff @(posedge clk) begin
    tm_dout_q <= tm_dout;
    rm_dout_q <= rm_dout;
  end

  // Bank mux into the read registers
  // The select is registered two cycles behind the address, so it is settled when the registered data
  // arrives, and the read registers load every cycle so that no enable sits in front of them.
  logic [1:0]  tm_select_d;
  logic [1:0]  tm_select_dd;
  logic [1:0]  tm_select;
  logic [1:0]  rm_select_d;
  logic [1:0]  rm_select_dd;
  logic [1:0]  rm_select;
  logic [47:0] tm_read;
  logic [31:0] rm_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tm_select_d <= 2'd0;
      tm_select_dd <= 2'd0;
      tm_select <= 2'd0;
      rm_select_d <= 2'd0;
      rm_select_dd <= 2'd0;
      rm_select <= 2'd0;
    end else begin
      tm_select_d <= access_macro;
      tm_select_dd <= tm_select_d;
      tm_select <= tm_select_dd;
      rm_select_d <= access_macro;
      rm_select_dd <= rm_select_d;
      rm_select <= rm_select_dd;
    end
  end

  always_ff @(posedge clk) begin
    case (tm_select)
      2'd0: tm_read <= tm_dout_q[47:0];
      2'd1: tm_read <= tm_dout_q[95:48];
      2'd2: tm_read <= tm_dout_q[143:96];
      default: tm_read <= tm_dout_q[191:144];
    endcase
    case (rm_select)
      2'd0: rm_read <= rm_dout_q[31:0];
      2'd1: rm_read <= rm_dout_q[63:32];
      2'd2: rm_read <= rm_dout_q[95:64];
      default: rm_read <= rm_dout_q[127:96];
    endcase
  end

  // Read returns
  // A read's word reaches tm_read and rm_read four cycles after its request.
  logic [3:0] tick_stage;
  logic [3:0] cmd_stage;
  logic [3:0] cmd_stage_tm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_stage <= 4'd0;
      cmd_stage <= 4'd0;
      cmd_stage_tm <= 4'd0;
      map_rvalid <= 1'b0;
      map_written <= 2'd0;
    end else begin
      tick_stage <= {tick_stage[2:0], tick_read};
      cmd_stage <= {cmd_stage[2:0], cmd_take & ~cmd_mem_we};
      cmd_stage_tm <= {cmd_stage_tm[2:0], cmd_tm};
      map_rvalid <= cmd_stage[3];
      map_written[0] <= cmd_take & cmd_mem_we & ~cmd_mem_buf;
      map_written[1] <= cmd_take & cmd_mem_we & cmd_mem_buf;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_stage[3])
      map_rdata <= cmd_stage_tm[3] ? tm_read : {16'd0, rm_read};
  end

  // Next entry and entry in force
  logic        next_valid;
  logic        next_buf;
  logic [47:0] next_tm;
  logic [31:0] next_rm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_buf <= 1'b0;
      entry_valid <= 1'b0;
      entry_buf <= 1'b0;
    end else if (!seq_running) begin
      next_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else if (wedge_tick) begin
      next_valid <= tick_read;
      next_buf <= read_buf;
      entry_valid <= next_valid;
      entry_buf <= next_buf;
    end
  end

  always_ff @(posedge clk) begin
    if (tick_stage[3]) begin
      next_tm <= tm_read;
      next_rm <= rm_read;
    end
    if (wedge_tick) begin
      entry_tm <= next_tm;
      entry_rm <= next_rm;
    end
  end

  // Frequency word
  logic               tick_d1;
  logic               tick_d2;
  logic signed [33:0] freq_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_d1 <= 1'b0;
      tick_d2 <= 1'b0;
    end else begin
      tick_d1 <= wedge_tick;
      tick_d2 <= tick_d1;
    end
  end

  // Compare against the clamp in parallel with the sum, so that the output stage is only a select
  logic signed [34:0] freq_over;

  always_ff @(posedge clk) begin
    freq_sum <= $signed({2'b00, entry_tm[31:0]}) + $signed({{2{adjust[31]}}, adjust});
    freq_over <= $signed({3'b000, entry_tm[31:0]}) + $signed({{3{adjust[31]}}, adjust}) - $signed({3'b000, freq_max}) - 35'sd1;
  end

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n)
      freq_load <= 1'b0;
    else
      freq_load <= tick_d2 & entry_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      freq_word <= 32'd0;
    else if (tick_d2 & entry_valid) begin
      if (freq_sum[33])
        freq_word <= 32'd0;
      else if (!freq_over[34])
        freq_word <= freq_max;
      else
        freq_word <= freq_sum[31:0];
    end
  end

endmodule
