// Update array. Each pass reads the kept triangle in address order, one
// word a cycle with four lanes or one every other cycle with two, and then
// the 48 GR words of the gradient on lanes 0 and 1. Every word goes through
// the lanes' FMAs and is written back eight cycles after its read. The row
// scalars and column vectors come from the pivot unit through two FIFOs,
// and once a pass has started it never waits for them.
module marg_update #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  output logic         done,
  output logic         pass_start,
  output logic         pass_end,
  input  logic         rd_stall,

  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic [127:0] vec_data,
  input  logic         vec_last,
  input  logic         scal_valid,
  output logic         scal_ready,
  input  logic [127:0] scal_data,

  output logic         up_rd_valid,
  output logic         up_rd_gr,
  output logic [10:0]  up_rd_word,
  input  logic [127:0] rd_data,
  output logic         up_wr_valid,
  output logic [10:0]  up_wr_word,
  output logic [127:0] up_wr_data,
  output logic         up_gr_wr_valid,
  output logic [5:0]   up_gr_wr_addr,
  output logic [63:0]  up_gr_wr_data
);

  import marg_pkg::*;

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("marg_update supports LANES of 2 or 4");
  end

  // With two lanes a word spends one more cycle in the lanes, so a
  // shorter FMA keeps the write-back at the same distance from the read.
  localparam int STAGES = (LANES == 4) ? 6 : 5;
  localparam int WRITE_DELAY = (LANES == 4) ? STAGES + 2 : STAGES + 3;
  localparam logic [5:0] LAST_TAIL_WORD = 6'(2 * GRAD_BEATS - 1);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    TRIANGLE,
    TAIL,
    DRAIN
  } state_t;

  function automatic logic [31:0] value_of(input logic [127:0] word, input logic [1:0] lane);
    return word[32 * lane +: 32];
  endfunction

  state_t       state;
  logic         spacer;
  logic         final_pass;
  logic [5:0]   tail_word;
  logic         issue_triangle;
  logic         issue_tail;
  logic         levels_ok;

  logic [10:0]  tri_word;
  logic [6:0]   tri_row;
  logic [4:0]   tri_block;
  logic         tri_block_end;
  logic         tri_last;

  // request fields, cycle of the read
  logic [1:0]   request_lane;
  logic         request_first;
  logic         request_block_end;
  logic         request_scal_last;
  logic         request_end;
  logic         request_final;

  // operand stage, one cycle after the read
  logic         operand_valid;
  logic         operand_gr;
  logic         operand_first;
  logic         operand_block_end;
  logic [31:0]  scalar [2];

  // write-back pipeline, indexed by the age of the read
  logic [WRITE_DELAY:1] pipe_triangle;
  logic [WRITE_DELAY:1] pipe_tail;
  logic [WRITE_DELAY:1] pipe_end;
  logic [WRITE_DELAY:1] pipe_final;
  logic [10:0]          pipe_word [1:WRITE_DELAY];
  logic                 final_landed;

  // operand FIFOs
  logic [128:0] vec_head;
  logic [2:0]   vec_count;
  logic         vec_empty;
  logic         vec_pop;
  logic         vec_use;
  logic [127:0] scal_head;
  logic [3:0]   scal_count;
  logic         scal_empty;
  logic         scal_pop;
  logic [2:0]   vec_pending;

  // lanes
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] a_load;
  logic [31:0]      a_next [LANES];
  logic [LANES-1:0] b_load;
  logic [31:0]      b_next [LANES];
  logic [31:0]      c_value [LANES];
  logic [31:0]      result [LANES];
  logic [31:0]      held [LANES];

  marg_update_fifo #(
    .WIDTH(129),
    .DEPTH_BITS(2)
  ) u_vec_fifo (
    .clk(clk),
    .rst(rst),
    .push(vec_valid),
    .push_data({vec_last, vec_data}),
    .ready(vec_ready),
    .pop(vec_pop),
    .head(vec_head),
    .count(vec_count),
    .empty(vec_empty)
  );

  marg_update_fifo #(
    .WIDTH(128),
    .DEPTH_BITS(3)
  ) u_scal_fifo (
    .clk(clk),
    .rst(rst),
    .push(scal_valid),
    .push_data(scal_data),
    .ready(scal_ready),
    .pop(scal_pop),
    .head(scal_head),
    .count(scal_count),
    .empty(scal_empty)
  );

  // triangle word order
  marg_tri_addr #(
    .ROWS(KEPT)
  ) u_tri_addr (
    .clk(clk),
    .clear(rst),
    .advance(issue_triangle),
    .word(tri_word),
    .row(tri_row),
    .block(tri_block),
    .pad(),
    .block_end(tri_block_end),
    .last(tri_last)
  );

  // Pops still owed by reads already issued. A pass may start only when
  // the FIFOs hold enough words beyond those.
  always_comb begin
    vec_pending = {2'b00, vec_pop};
    if (LANES == 4) begin
      vec_pending = vec_pending + {2'b00, up_rd_valid & request_first};
    end else begin
      vec_pending = vec_pending + {2'b00, up_rd_valid & up_rd_gr & request_first};
      vec_pending = vec_pending + {2'b00, up_rd_valid & ~up_rd_gr & request_block_end};
      vec_pending = vec_pending + {2'b00, operand_valid & ~operand_gr & operand_block_end};
    end
  end

  assign levels_ok = ({1'b0, vec_count} >= 4'd2 + {1'b0, vec_pending}) & ({1'b0, scal_count} >= 5'd4 + {4'd0, scal_pop});

  // issue
  assign issue_triangle = ((state == WAIT) & levels_ok) | ((state == TRIANGLE) & ~spacer);
  assign issue_tail = (state == TAIL) & ~spacer;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      spacer <= 1'b0;
      tail_word <= '0;
    end else begin
      spacer <= (LANES == 2) & issue_triangle;
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (levels_ok) begin
            state <= TRIANGLE;
          end
        end
        TRIANGLE: begin
          if (issue_triangle && tri_last) begin
            state <= TAIL;
          end
        end
        TAIL: begin
          if (issue_tail) begin
            tail_word <= tail_word + 6'd1;
            if (tail_word == LAST_TAIL_WORD) begin
              tail_word <= '0;
              if (final_pass) begin
                state <= DRAIN;
              end else begin
                state <= WAIT;
              end
            end
          end
        end
        DRAIN: begin
          if (done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read requests
  always_ff @(posedge clk) begin
    if (rst) begin
      up_rd_valid <= 1'b0;
      up_rd_gr <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      up_rd_valid <= issue_triangle | issue_tail;
      up_rd_gr <= issue_tail;
      pass_start <= (state == WAIT) & levels_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_tail) begin
      up_rd_word <= 11'(tail_word);
      request_lane <= {tail_word[0], 1'b0};
      request_first <= (tail_word == 6'd0);
      request_block_end <= 1'b0;
      request_scal_last <= tail_word[0];
      request_end <= 1'b0;
      request_final <= final_pass & (tail_word == LAST_TAIL_WORD);
    end else begin
      up_rd_word <= tri_word;
      request_lane <= tri_row[1:0];
      request_first <= (tri_row == {tri_block, 2'b00});
      request_block_end <= tri_block_end;
      request_scal_last <= (tri_row[1:0] == 2'd3);
      request_end <= tri_last;
      request_final <= 1'b0;
    end
  end

  // operand stage
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= up_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_gr <= up_rd_gr;
    operand_first <= request_first;
    operand_block_end <= request_block_end;
  end

  // Row scalars leave the scal FIFO in the cycle of the read, a cycle
  // ahead of the lanes, to keep the FIFO's read mux out of the lanes'
  // operand path. In the tail the two scalars differ.
  assign scal_pop = up_rd_valid & request_scal_last;

  always_ff @(posedge clk) begin
    if (up_rd_valid) begin
      scalar[0] <= value_of(scal_head, request_lane);
      scalar[1] <= value_of(scal_head, request_lane | {1'b0, up_rd_gr});
    end
  end

  // The g word of the pass with vec_last set ends the run.
  always_ff @(posedge clk) begin
    if (rst) begin
      final_pass <= 1'b0;
    end else if (state == IDLE) begin
      final_pass <= 1'b0;
    end else if (operand_valid && operand_gr && operand_first) begin
      final_pass <= vec_head[128];
    end
  end

  // Lane operands. With four lanes a word takes one cycle and every lane
  // works on it. With two lanes lane l takes value l of the word first and
  // value l + 2 a cycle later, with the c operand picked from the held
  // read register, so a v word is popped after its second use.
  if (LANES == 4) begin : g_operands_four
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        a_next[lane] = scalar[lane == 1];
        if (operand_gr) begin
          a_load[lane] = operand_valid & (lane < 2);
          b_load[lane] = operand_valid & operand_first & (lane < 2);
          b_next[lane] = value_of(vec_head[127:0], 2'd0);
        end else begin
          a_load[lane] = operand_valid;
          b_load[lane] = operand_valid & operand_first;
          b_next[lane] = value_of(vec_head[127:0], 2'(lane));
        end
        c_value[lane] = value_of(rd_data, 2'(lane));
      end
    end

    assign vec_pop = operand_valid & operand_first;
  end else begin : g_operands_two
    logic second_valid;
    logic second_block_end;
    logic c_high;

    always_ff @(posedge clk) begin
      if (rst) begin
        second_valid <= 1'b0;
        c_high <= 1'b0;
      end else begin
        second_valid <= operand_valid & ~operand_gr;
        c_high <= second_valid;
      end
    end

    always_ff @(posedge clk) begin
      second_block_end <= operand_block_end;
    end

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        a_load[lane] = operand_valid;
        a_next[lane] = scalar[lane == 1];
        if (operand_gr) begin
          b_load[lane] = operand_valid & operand_first;
          b_next[lane] = value_of(vec_head[127:0], 2'd0);
        end else begin
          b_load[lane] = operand_valid | second_valid;
          b_next[lane] = value_of(vec_head[127:0], second_valid ? 2'(lane + 2) : 2'(lane));
        end
        c_value[lane] = value_of(rd_data, c_high ? 2'(lane + 2) : 2'(lane));
      end
    end

    assign vec_pop = (operand_valid & operand_gr & operand_first) | (second_valid & second_block_end);
  end

  assign vec_use = (|b_load) | vec_pop;

  // write-back pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_triangle <= '0;
      pipe_tail <= '0;
      pipe_end <= '0;
      pipe_final <= '0;
      pass_end <= 1'b0;
      final_landed <= 1'b0;
      done <= 1'b0;
    end else begin
      pipe_triangle <= {pipe_triangle[WRITE_DELAY-1:1], up_rd_valid & ~up_rd_gr};
      pipe_tail <= {pipe_tail[WRITE_DELAY-1:1], up_rd_valid & up_rd_gr};
      pipe_end <= {pipe_end[WRITE_DELAY-1:1], up_rd_valid & ~up_rd_gr & request_end};
      pipe_final <= {pipe_final[WRITE_DELAY-1:1], up_rd_valid & up_rd_gr & request_final};
      pass_end <= pipe_end[WRITE_DELAY];
      final_landed <= pipe_final[WRITE_DELAY];
      done <= final_landed;
    end
  end

  always_ff @(posedge clk) begin
    pipe_word[1] <= up_rd_word;
    for (int age = 2; age <= WRITE_DELAY; age++) begin
      pipe_word[age] <= pipe_word[age-1];
    end
  end

  assign up_wr_valid = pipe_triangle[WRITE_DELAY];
  assign up_wr_word = pipe_word[WRITE_DELAY];
  assign up_gr_wr_valid = pipe_tail[WRITE_DELAY];
  assign up_gr_wr_addr = pipe_word[WRITE_DELAY][5:0];

  // Each lane clock runs from the operand load to the last FMA edge of
  // its reads. Lanes 2 and 3 sit out the gradient tail.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_enable[lane] = |pipe_triangle[WRITE_DELAY-1:1];
      if (lane < 2) begin
        lane_enable[lane] = lane_enable[lane] | (|pipe_tail[WRITE_DELAY-1:1]);
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    marg_lane #(
      .STAGES(STAGES),
      .HOLD(LANES == 2)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .enable(lane_enable[lane]),
      .a_load(a_load[lane]),
      .a_next(a_next[lane]),
      .b_load(b_load[lane]),
      .b_next(b_next[lane]),
      .c(c_value[lane]),
      .result(result[lane]),
      .held(held[lane])
    );
  end

  // write data straight from the FMA result registers
  if (LANES == 4) begin : g_write_four
    assign up_wr_data = {result[3], result[2], result[1], result[0]};
    assign up_gr_wr_data = {result[1], result[0]};
  end else begin : g_write_two
    assign up_wr_data = {result[1], result[0], held[1], held[0]};
    assign up_gr_wr_data = {held[1], held[0]};
  end

  // The invariants hold only after a reset, so a random start state
  // (simulation without reset values) does not fire them.
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  // schedule invariants
  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(state != IDLE && rd_stall)) else $error("update stalled");
      assert (!(up_rd_valid && scal_empty)) else $error("scal FIFO empty when the schedule needs a word");
      assert (!(vec_use && vec_empty)) else $error("vec FIFO empty when the schedule needs a word");
    end
  end

endmodule
