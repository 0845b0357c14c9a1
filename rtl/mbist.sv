// Memory BIST, March C-

module mbist #(
  parameter int                      MACROS = 1,
  parameter int                      WIDTH  = 16,
  parameter logic [MACROS*WIDTH-1:0] MASKS  = '1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  output logic                    busy,
  output logic                    done,
  output logic                    fail,
  output logic [MACROS-1:0]       bist_en,
  output logic                    bist_men,
  output logic                    bist_wen,
  output logic                    bist_ren,
  output logic [7:0]              bist_addr,
  output logic [WIDTH-1:0]        bist_din,
  output logic [WIDTH-1:0]        bist_bm,
  input  logic [MACROS*WIDTH-1:0] bist_dout
);

  localparam int MACRO_BITS = MACROS > 1 ? $clog2(MACROS) : 1;

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    OPEN,
    MARCH,
    CLOSE,
    SPACE,
    TAIL
  } state_t;

  state_t                state;
  logic [1:0]            timer;
  logic [MACRO_BITS-1:0] macro;
  logic [2:0]            element;
  logic [7:0]            row;
  logic                  second;
  logic                  start_seen;
  logic                  start_rise;
  logic                  last_row;
  logic                  last_op;

  // Catch the rising edge of start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start;
    end
  end

  assign start_rise = start && !start_seen && state == IDLE;

  // Walk the March elements
  logic descending;
  logic single;

  assign descending = element == 3'd3 || element == 3'd4;
  assign single = element == 3'd0 || element == 3'd5;
  assign last_row = descending ? row == 8'd0 : row == 8'd255;
  assign last_op = element == 3'd5 && last_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= 2'd0;
      macro <= '0;
      element <= 3'd0;
      row <= 8'd0;
      second <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_rise) begin
            state <= LEAD;
            timer <= 2'd2;
            macro <= '0;
          end
        end
        LEAD: begin
          timer <= timer - 2'd1;
          if (timer == 2'd0) begin
            state <= OPEN;
            timer <= 2'd1;
          end
        end
        OPEN: begin
          timer <= timer - 2'd1;
          if (timer == 2'd0) begin
            state <= MARCH;
            element <= 3'd0;
            row <= 8'd0;
            second <= 1'b0;
          end
        end
        MARCH: begin
          if (!single && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (last_op) begin
              state <= CLOSE;
              timer <= 2'd1;
            end else if (last_row) begin
              element <= element + 3'd1;
              row <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
            end else begin
              row <= descending ? row - 8'd1 : row + 8'd1;
            end
          end
        end
        CLOSE: begin
          timer <= timer - 2'd1;
          if (timer == 2'd0) begin
            state <= SPACE;
            timer <= 2'd1;
          end
        end
        SPACE: begin
          timer <= timer - 2'd1;
          if (timer == 2'd0) begin
            if (macro == MACRO_BITS'(MACROS - 1)) begin
              state <= TAIL;
              timer <= 2'd2;
            end else begin
              state <= OPEN;
              timer <= 2'd1;
              macro <= macro + 1'b1;
            end
          end
        end
        TAIL: begin
          timer <= timer - 2'd1;
          if (timer == 2'd0) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Decode the operation
  logic op_write;
  logic op_value;

  assign op_write = element == 3'd0 || second;
  assign op_value = second ? element == 3'd1 || element == 3'd3 : element == 3'd2 || element == 3'd4;

  // Drive the BIST pins
  // No asynchronous reset here. While rst_n is low the state is IDLE, so the enables clear at the
  // next edge.
  logic enable_macro;
  logic in_march;
  logic op_value_q;

  assign enable_macro = state == OPEN || state == MARCH || state == CLOSE;
  assign in_march = state == MARCH;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      bist_en[m] <= enable_macro && macro == MACRO_BITS'(m);
    end
    bist_men <= in_march;
    bist_wen <= in_march && op_write;
    bist_ren <= in_march && !op_write;
    if (in_march) begin
      bist_addr <= row;
      op_value_q <= op_value;
    end
  end

  assign bist_din = {WIDTH{op_value_q}};
  assign bist_bm = '1;

  // Register every macro's output beside it
  logic [MACROS*WIDTH-1:0] dout_q;

  always_ff @(posedge clk) begin
    dout_q <= bist_dout & MASKS;
  end

  // Follow each read to its data
  logic [3:0] check;
  logic [3:0] expect_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= 4'd0;
      expect_one <= 4'd0;
    end else begin
      check <= {check[2:0], in_march && !op_write};
      expect_one <= {expect_one[2:0], op_value};
    end
  end

  // Compare each macro's word beside it
  // Only one bit per macro leaves the macro's neighbourhood, so the wide read
  // buses stay out of the channels between the macros.
  logic [MACROS-1:0] miss;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      miss[m] <= |((dout_q[m*WIDTH +: WIDTH] ^ {WIDTH{expect_one[2]}}) & MASKS[m*WIDTH +: WIDTH]);
    end
  end

  // Select the macro under test
  logic [MACROS-1:0] select;
  logic              mismatch;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      select[m] <= macro == MACRO_BITS'(m);
    end
  end

  assign mismatch = |(miss & select);

  // Report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start_rise) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (check[3] && mismatch) begin
        fail <= 1'b1;
      end
      if (state == TAIL && timer == 2'd0) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Keep the BIST enables off around every change of bist_en
  // The SRAM wrappers check the functional enables against the same rule. A reset aborts a run and
  // drops every pin at once, so the check covers only cycles with busy high.
  assert property (@(posedge clk) disable iff (!busy)
    bist_en != $past(bist_en) |-> !bist_men && !$past(bist_men));

  assert property (@(posedge clk) disable iff (!busy)
    $past(bist_en) != $past(bist_en, 2) |-> !bist_men);

endmodule
