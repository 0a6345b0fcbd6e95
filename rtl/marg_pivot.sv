// Pivot unit and owner of the dropped-block banks DB0 and DB1.
// LOAD writes the dropped block, dropped gradient and coupling rows into the
// banks. FACTOR runs the LDLT elimination of the dropped block on one FMA,
// updating every DB word in place with a four-lane read-modify-write job that
// issues one lane a cycle, so the FMA runs back to back on the coupling rows.
// For UPDATE it streams, for each valid step, the scaled row v and g built on
// the same FMA and the raw coupling row to the update array.
module marg_pivot (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         factor_start,
  input  logic [3:0]   job_m,
  output logic         factor_done,
  output logic [14:0]  step_valid,
  output logic         pivot_error,
  output logic [3:0]   pivot_index,
  input  logic         stream_start,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [2:0]   ld_region,
  input  logic [10:0]  ld_index,
  input  logic [127:0] ld_data,
  output logic         ld_busy,

  output logic [1:0]   db_ce,
  output logic [1:0]   db_we,
  output logic [7:0]   db_addr [2],
  output logic [127:0] db_wdata [2],
  input  logic [127:0] db_rdata [2],

  output logic         vec_valid,
  input  logic         vec_ready,
  output logic [127:0] vec_data,
  output logic         vec_last,
  output logic         scal_valid,
  input  logic         scal_ready,
  output logic [127:0] scal_data
);

  import marg_pkg::*;

  localparam logic [31:0] ONE = 32'h3f80_0000;
  localparam logic [31:0] NEG_ZERO = 32'h8000_0000;
  localparam logic [31:0] SIGN = 32'h8000_0000;

  // DB layout
  // A DB word has a 9-bit address: bit 8 selects DB0 or DB1 and bits 7:0
  // are the row.
  //   C[j] beat q        24*j + q    (0 to 359)
  //   D word w           360 + w     (column-block layout, 36 words)
  //   y beat q           396 + q     (4 words)
  // DB0 rows 0 to 255 hold C[0] to C[9] and beats 0 to 15 of C[10]. DB1
  // holds the rest of C[10] and C[11] to C[14] in rows 0 to 103, D in rows
  // 104 to 139 and y in rows 140 to 143. The unit makes at most one DB
  // access a cycle, so the split needs no care.
  localparam logic [8:0] DROP_BASE = 9'd360;
  localparam logic [8:0] DGRAD_BASE = 9'd396;

  // FACTOR word jobs are read on phase 0 of a four-cycle frame. Their
  // write-back follows 14 cycles later, on phase 2, and coupling source reads
  // go on phase 1, so the three never meet on the single-ported macros. A
  // request is made one cycle ahead, so these are the requesting phases.
  localparam logic [1:0] PHASE_JOB = 2'd3;
  localparam logic [1:0] PHASE_SOURCE = 2'd0;
  localparam logic [1:0] PHASE_WRITE = 2'd1;

  typedef enum logic [2:0] {
    READ_PIVOT,
    READ_DGRAD,
    READ_MULT,
    READ_SOURCE,
    READ_SCALAR,
    READ_WORD
  } read_kind_t;

  typedef enum logic [2:0] {
    JOB_DROP,
    JOB_DGRAD,
    JOB_CROW,
    JOB_VECTOR,
    JOB_GRADIENT
  } job_t;

  typedef enum logic [2:0] {
    TAG_LANE,
    TAG_SEED,
    TAG_ERROR,
    TAG_RECIP,
    TAG_MULT
  } tag_kind_t;

  typedef enum logic [3:0] {
    F_IDLE,
    F_COLUMN,
    F_COLUMN_WAIT,
    F_CHECK,
    F_SEED_WAIT,
    F_ERROR_ISSUE,
    F_ERROR_WAIT,
    F_RECIP_WAIT,
    F_MULT,
    F_MULT_WAIT,
    F_JOBS,
    F_NEXT
  } factor_state_t;

  typedef enum logic [1:0] {
    OP_NONE,
    OP_PASS,
    OP_ERROR,
    OP_RECIP
  } op_t;

  // One DB read on its way from the request to its consumer
  typedef struct packed {
    read_kind_t kind;
    job_t       job;
    logic [8:0] addr;
    logic [3:0] row;
    logic [1:0] lane;
    logic [3:0] active;
    logic [3:0] multiplier_base;
    logic       multiplier_step;
    logic [3:0] step;
    logic       last;
  } read_t;

  // One FMA operation, travelling beside the FMA pipeline
  typedef struct packed {
    tag_kind_t  kind;
    logic [1:0] lane;
    logic [3:0] index;
    logic [8:0] addr;
    logic       vector;
    logic       last;
  } tag_t;

  function automatic logic [8:0] coupling_address(input logic [3:0] row, input logic [4:0] beat);
    coupling_address = {1'b0, row, 4'b0000} + {2'b00, row, 3'b000} + {4'b0000, beat};
  endfunction

  // D word (i, k) sits at 360 + offset(k) + i
  function automatic logic [8:0] drop_address(input logic [1:0] block, input logic [3:0] row);
    logic [8:0] offset;
    case (block)
      2'd0: offset = 9'd0;
      2'd1: offset = 9'd11;
      2'd2: offset = 9'd18;
      default: offset = 9'd21;
    endcase
    drop_address = DROP_BASE + offset + {5'b00000, row};
  endfunction

  // lowest valid step, above after when strict is set
  function automatic logic [4:0] first_valid(input logic [14:0] valid, input logic [3:0] after, input logic strict);
    first_valid = 5'd0;
    for (int s = 14; s >= 0; s--) begin
      if (valid[s] && (!strict || 4'(s) > after)) begin
        first_valid = {1'b1, 4'(s)};
      end
    end
  endfunction

  function automatic logic [31:0] lane_of(input logic [127:0] value, input logic [1:0] lane);
    lane_of = value[32*lane +: 32];
  endfunction

  // Datapath clock gate
  logic gclk;
  logic gate_enable;

  marg_icg u_icg (
    .clk(clk),
    .enable(gate_enable),
    .rst(rst),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // Control state
  factor_state_t factor_state;
  factor_state_t factor_state_next;
  logic [3:0]    size;
  logic [3:0]    step;
  logic [3:0]    step_next;
  logic [3:0]    row;
  logic [3:0]    row_next;
  logic [1:0]    block;
  logic [1:0]    block_next;
  logic [4:0]    beat;
  logic [4:0]    beat_next;
  job_t          region;
  job_t          region_next;
  logic          source_pending;
  logic          source_pending_next;
  logic [8:0]    source_addr;
  logic [8:0]    source_addr_next;
  logic [1:0]    phase;
  op_t           factor_op;
  logic [3:0]    job_active;

  // Read pipeline: d0 drives the macro, d1 sees its output, d2 the read register
  logic          read_request;
  read_t         read_next;
  logic          factor_read;
  read_t         factor_read_word;
  logic          stream_read;
  read_t         stream_read_word;
  logic          d0_valid;
  logic          d1_valid;
  logic          d2_valid;
  read_t         d0;
  read_t         d1;
  read_t         d2;
  logic [127:0]  read_data;
  logic [31:0]   read_lane;

  // Macro port
  logic          port_valid;
  logic          port_write;
  logic [8:0]    port_addr;
  logic          write_back;
  logic          ld_accept;
  logic [8:0]    ld_addr;
  logic          ld_pending;

  // Lane issue of a word job
  logic          lane_valid;
  logic [1:0]    lane_count;
  logic          lane_vector;
  logic [3:0]    lane_active;
  logic [8:0]    lane_addr;
  logic          lane_last;
  logic [3:0]    multiplier_index;
  logic          multiplier_step;
  logic [127:0]  word;
  logic [127:0]  scale;
  logic [127:0]  result_word;

  // FMA and its tags
  logic          issue;
  logic [31:0]   operand_a;
  logic [31:0]   operand_b;
  logic [31:0]   operand_c;
  tag_t          tag_next;
  logic [31:0]   fma_a;
  logic [31:0]   fma_b;
  logic [31:0]   fma_c;
  logic [31:0]   result;
  logic [6:0]    tag_valid;
  tag_t          tag [7];
  logic          result_valid;
  tag_t          result_tag;
  logic [31:0]   seed_out;

  // Step registers
  logic [31:0]   multiplier [15];
  logic [31:0]   recip [15];
  logic [31:0]   pivot;
  logic [31:0]   dgrad_pivot;
  logic [31:0]   seed;
  logic [31:0]   neg_recip;
  logic [127:0]  source;
  logic          pivot_ok;
  logic          pipe_busy;

  // Stream sequencers
  logic          stream_active;
  logic          vec_active;
  logic [3:0]    vec_step;
  logic [4:0]    vec_beat;
  logic          vec_busy;
  logic          vec_issue;
  logic          vec_pop;
  logic [4:0]    vec_after;
  logic          scal_active;
  logic [3:0]    scal_step;
  logic [4:0]    scal_block;
  logic [4:0]    scal_beat;
  logic          scal_issue;
  logic [4:0]    scal_after;
  logic [2:0]    scal_full;
  logic [2:0]    scal_kept;
  logic [1:0]    scal_kept_count;
  logic [1:0]    scal_full_count;
  logic [1:0]    scal_inflight;
  logic          scal_pop;
  logic          scal_push;
  logic [127:0]  scal_entry [3];
  logic [4:0]    first_step;

  assign ld_ready = 1'b1;
  assign ld_busy = ld_pending;
  assign pipe_busy = port_valid | d0_valid | d1_valid | d2_valid | lane_valid | (|tag_valid);
  assign gate_enable = ld_valid | ld_pending | factor_start | stream_start | (factor_state != F_IDLE) | stream_active | pipe_busy;

  assign pivot_ok = !pivot[31] && pivot[30:23] != 8'd0 && pivot[30:23] <= 8'd252;
  assign result_valid = tag_valid[6];
  assign result_tag = tag[6];

  // Frame phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // FACTOR sequencer
  always_comb begin
    factor_state_next = factor_state;
    step_next = step;
    row_next = row;
    block_next = block;
    beat_next = beat;
    region_next = region;
    source_pending_next = source_pending;
    source_addr_next = source_addr;
    factor_op = OP_NONE;
    factor_read = 1'b0;
    factor_read_word = '0;
    factor_read_word.lane = step[1:0];
    factor_read_word.step = step;
    job_active = '0;

    case (factor_state)
      F_IDLE: begin
        if (factor_start) begin
          step_next = '0;
          row_next = '0;
          if (job_m != 4'd0) begin
            factor_state_next = F_COLUMN;
          end
        end
      end

      // D[j][j], then y[j]. The previous step's last coupling write-backs
      // may still be on their way, so these reads keep off the write-back
      // phase.
      F_COLUMN: begin
        if (phase != PHASE_WRITE) begin
          factor_read = 1'b1;
          if (row == step) begin
            factor_read_word.kind = READ_PIVOT;
            factor_read_word.addr = drop_address(step[3:2], step);
            row_next = row + 4'd1;
          end else begin
            factor_read_word.kind = READ_DGRAD;
            factor_read_word.addr = DGRAD_BASE + {7'd0, step[3:2]};
            factor_state_next = F_COLUMN_WAIT;
          end
        end
      end

      F_COLUMN_WAIT: begin
        if (!d0_valid && !d1_valid && !d2_valid && !lane_valid) begin
          factor_state_next = F_CHECK;
        end
      end

      // An invalid pivot skips the whole step.
      F_CHECK: begin
        if (pivot_ok) begin
          factor_op = OP_PASS;
          factor_state_next = F_SEED_WAIT;
        end else begin
          factor_state_next = F_NEXT;
        end
      end

      // reciprocal: x0 from the seed table, then one Newton step
      F_SEED_WAIT: begin
        if (result_valid && result_tag.kind == TAG_SEED) begin
          factor_state_next = F_ERROR_ISSUE;
        end
      end

      F_ERROR_ISSUE: begin
        factor_op = OP_ERROR;
        factor_state_next = F_ERROR_WAIT;
      end

      F_ERROR_WAIT: begin
        if (result_valid && result_tag.kind == TAG_ERROR) begin
          factor_op = OP_RECIP;
          factor_state_next = F_RECIP_WAIT;
        end
      end

      F_RECIP_WAIT: begin
        if (result_valid && result_tag.kind == TAG_RECIP) begin
          row_next = step + 4'd1;
          if (step + 4'd1 < size) begin
            factor_state_next = F_MULT;
          end else begin
            factor_state_next = F_NEXT;
          end
        end
      end

      // w_i for every row below the pivot, issued as D[i][j] arrives
      F_MULT: begin
        factor_read = 1'b1;
        factor_read_word.kind = READ_MULT;
        factor_read_word.addr = drop_address(step[3:2], row);
        factor_read_word.row = row;
        row_next = row + 4'd1;
        if (row == size - 4'd1) begin
          factor_state_next = F_MULT_WAIT;
        end
      end

      F_MULT_WAIT: begin
        if (!d0_valid && !d1_valid && !d2_valid && tag_valid == '0) begin
          region_next = JOB_DROP;
          block_next = 2'((step + 4'd1) >> 2);
          row_next = step + 4'd1;
          beat_next = '0;
          source_pending_next = 1'b1;
          source_addr_next = drop_address(step[3:2], step + 4'd1);
          factor_state_next = F_JOBS;
        end
      end

      // D words row by row, then y words, then the coupling rows beat by
      // beat. The source register holds the scale shared by a run of jobs
      // (D[i][j] of a D row, or C[j][q] of a coupling beat). It is read on
      // phase 1 after the run's last job, and no job is started while that
      // read is still to be made.
      F_JOBS: begin
        if (phase == PHASE_SOURCE && source_pending) begin
          factor_read = 1'b1;
          factor_read_word.kind = READ_SOURCE;
          factor_read_word.addr = source_addr;
          source_pending_next = 1'b0;
        end

        if (phase == PHASE_JOB && !source_pending) begin
          factor_read = 1'b1;
          factor_read_word.kind = READ_WORD;
          factor_read_word.job = region;
          factor_read_word.row = row;
          case (region)
            JOB_DROP: begin
              factor_read_word.addr = drop_address(block, row);
              factor_read_word.multiplier_base = {block, 2'b00};
              factor_read_word.multiplier_step = 1'b1;
              for (int lane = 0; lane < 4; lane++) begin
                job_active[lane] = ({block, 2'(lane)} > step) && ({block, 2'(lane)} <= row) && ({block, 2'(lane)} < size);
              end
              factor_read_word.active = job_active;
              if (block == row[3:2]) begin
                source_pending_next = 1'b1;
                block_next = 2'((step + 4'd1) >> 2);
                if (row == size - 4'd1) begin
                  region_next = JOB_DGRAD;
                  beat_next = {3'b000, 2'((step + 4'd1) >> 2)};
                  source_addr_next = coupling_address(step, 5'd0);
                end else begin
                  row_next = row + 4'd1;
                  source_addr_next = drop_address(step[3:2], row + 4'd1);
                end
              end else begin
                block_next = block + 2'd1;
              end
            end

            JOB_DGRAD: begin
              factor_read_word.addr = DGRAD_BASE + {7'd0, beat[1:0]};
              factor_read_word.multiplier_base = {beat[1:0], 2'b00};
              factor_read_word.multiplier_step = 1'b1;
              for (int lane = 0; lane < 4; lane++) begin
                job_active[lane] = ({beat[1:0], 2'(lane)} > step) && ({beat[1:0], 2'(lane)} < size);
              end
              factor_read_word.active = job_active;
              if ({1'b0, beat[1:0], 2'b00} + 5'd4 < {1'b0, size}) begin
                beat_next = beat + 5'd1;
              end else begin
                region_next = JOB_CROW;
                beat_next = '0;
                row_next = step + 4'd1;
              end
            end

            default: begin
              factor_read_word.addr = coupling_address(row, beat);
              factor_read_word.multiplier_base = row;
              factor_read_word.multiplier_step = 1'b0;
              factor_read_word.active = 4'b1111;
              if (row == size - 4'd1) begin
                if (beat == 5'd23) begin
                  factor_state_next = F_NEXT;
                end else begin
                  beat_next = beat + 5'd1;
                  row_next = step + 4'd1;
                  source_pending_next = 1'b1;
                  source_addr_next = source_addr + 9'd1;
                end
              end else begin
                row_next = row + 4'd1;
              end
            end
          endcase
        end
      end

      // The next step's column and y words were written by D and y jobs at
      // least 24 coupling jobs ago, so it starts without a drain. Only the
      // end of FACTOR waits for the last write-back.
      F_NEXT: begin
        if (step + 4'd1 != size) begin
          step_next = step + 4'd1;
          row_next = step + 4'd1;
          factor_state_next = F_COLUMN;
        end else if (!pipe_busy) begin
          factor_state_next = F_IDLE;
        end
      end

      default: begin
        factor_state_next = F_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      factor_state <= F_IDLE;
      size <= '0;
      step <= '0;
      row <= '0;
      block <= '0;
      beat <= '0;
      region <= JOB_DROP;
      source_pending <= 1'b0;
      source_addr <= '0;
      factor_done <= 1'b0;
      step_valid <= '0;
      pivot_error <= 1'b0;
      pivot_index <= '0;
    end else begin
      factor_state <= factor_state_next;
      step <= step_next;
      row <= row_next;
      block <= block_next;
      beat <= beat_next;
      region <= region_next;
      source_pending <= source_pending_next;
      source_addr <= source_addr_next;
      factor_done <= (factor_state == F_NEXT && factor_state_next == F_IDLE) || (factor_state == F_IDLE && factor_start && job_m == 4'd0);

      if (factor_state == F_IDLE && factor_start) begin
        size <= job_m;
        step_valid <= '0;
        pivot_error <= 1'b0;
        pivot_index <= '0;
      end

      if (factor_state == F_CHECK) begin
        if (pivot_ok) begin
          step_valid[step] <= 1'b1;
        end else if (!pivot_error) begin
          pivot_error <= 1'b1;
          pivot_index <= step;
        end
      end
    end
  end

  // UPDATE streams
  // The vector sequencer keeps one v or g word in flight or waiting in
  // vec_data. The scalar sequencer holds at most three words between the
  // read and the output queue.
  assign vec_pop = vec_valid & vec_ready;
  assign scal_pop = scal_valid & scal_ready;
  assign scal_push = d2_valid & (d2.kind == READ_SCALAR);
  assign scal_kept = scal_pop ? {1'b0, scal_full[2:1]} : scal_full;
  assign scal_kept_count = 2'(scal_kept[0]) + 2'(scal_kept[1]) + 2'(scal_kept[2]);
  assign scal_full_count = 2'(scal_full[0]) + 2'(scal_full[1]) + 2'(scal_full[2]);
  assign vec_after = first_valid(step_valid, vec_step, 1'b1);
  assign scal_after = first_valid(step_valid, scal_step, 1'b1);
  assign first_step = first_valid(step_valid, 4'd0, 1'b0);

  assign vec_issue = vec_active & !vec_busy;
  // The credit ignores this cycle's pop, which keeps scal_ready off the
  // address path.
  assign scal_issue = scal_active & !vec_issue & ({1'b0, scal_full_count} + {1'b0, scal_inflight} < 3'd3);
  assign stream_read = vec_issue | scal_issue;

  always_comb begin
    stream_read_word = '0;
    if (vec_issue) begin
      stream_read_word.kind = READ_WORD;
      stream_read_word.step = vec_step;
      stream_read_word.lane = vec_step[1:0];
      if (vec_beat == 5'd24) begin
        stream_read_word.job = JOB_GRADIENT;
        stream_read_word.addr = DGRAD_BASE + {7'd0, vec_step[3:2]};
        stream_read_word.last = !vec_after[4];
      end else begin
        stream_read_word.job = JOB_VECTOR;
        stream_read_word.addr = coupling_address(vec_step, vec_beat);
      end
    end else begin
      stream_read_word.kind = READ_SCALAR;
      stream_read_word.step = scal_step;
      stream_read_word.addr = coupling_address(scal_step, scal_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_active <= 1'b0;
      vec_active <= 1'b0;
      vec_step <= '0;
      vec_beat <= '0;
      scal_active <= 1'b0;
      scal_step <= '0;
      scal_block <= '0;
      scal_beat <= '0;
    end else if (stream_start) begin
      stream_active <= 1'b1;
      vec_active <= first_step[4];
      vec_step <= first_step[3:0];
      vec_beat <= '0;
      scal_active <= first_step[4];
      scal_step <= first_step[3:0];
      scal_block <= '0;
      scal_beat <= '0;
    end else begin
      if (!vec_active && !scal_active && !vec_busy && scal_full == 3'b000 && scal_inflight == 2'd0) begin
        stream_active <= 1'b0;
      end

      // v words 0 to 23, then the g word
      if (vec_issue) begin
        if (vec_beat == 5'd24) begin
          vec_beat <= '0;
          vec_step <= vec_after[3:0];
          vec_active <= vec_after[4];
        end else begin
          vec_beat <= vec_beat + 5'd1;
        end
      end

      // block k takes beats k to 23, then the tail takes beats 0 to 23
      if (scal_issue) begin
        if (scal_beat == 5'd23) begin
          if (scal_block == 5'd24) begin
            scal_block <= '0;
            scal_beat <= '0;
            scal_step <= scal_after[3:0];
            scal_active <= scal_after[4];
          end else if (scal_block == 5'd23) begin
            scal_block <= 5'd24;
            scal_beat <= '0;
          end else begin
            scal_block <= scal_block + 5'd1;
            scal_beat <= scal_block + 5'd1;
          end
        end else begin
          scal_beat <= scal_beat + 5'd1;
        end
      end
    end
  end

  // output handshakes
  logic vec_done;

  assign vec_done = result_valid & (result_tag.kind == TAG_LANE) & (result_tag.lane == 2'd3) & result_tag.vector;

  always_ff @(posedge clk) begin
    if (rst) begin
      vec_busy <= 1'b0;
      vec_valid <= 1'b0;
      vec_last <= 1'b0;
      scal_full <= '0;
      scal_inflight <= '0;
    end else begin
      if (vec_issue) begin
        vec_busy <= 1'b1;
      end else if (vec_pop) begin
        vec_busy <= 1'b0;
      end

      if (vec_done) begin
        vec_valid <= 1'b1;
        vec_last <= result_tag.last;
      end else if (vec_pop) begin
        vec_valid <= 1'b0;
      end

      scal_full <= scal_push ? {scal_kept[1:0], 1'b1} : scal_kept;
      scal_inflight <= scal_inflight + 2'(scal_issue) - 2'(scal_push);
    end
  end

  always_ff @(posedge gclk) begin
    if (scal_push && scal_kept_count == 2'd0) begin
      scal_entry[0] <= read_data;
    end else if (scal_pop) begin
      scal_entry[0] <= scal_entry[1];
    end

    if (scal_push && scal_kept_count == 2'd1) begin
      scal_entry[1] <= read_data;
    end else if (scal_pop) begin
      scal_entry[1] <= scal_entry[2];
    end

    if (scal_push && scal_kept_count == 2'd2) begin
      scal_entry[2] <= read_data;
    end
  end

  assign scal_valid = scal_full[0];
  assign scal_data = scal_entry[0];
  assign vec_data = result_word;

  // Read requests
  assign read_request = factor_read | stream_read;
  assign read_next = factor_read ? factor_read_word : stream_read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      d0_valid <= 1'b0;
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
    end else begin
      d0_valid <= read_request;
      d1_valid <= d0_valid;
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    d0 <= read_next;
    d1 <= d0;
    d2 <= d1;
    if (d1_valid) begin
      read_data <= db_rdata[d1.addr[8]];
    end
  end

  assign read_lane = lane_of(read_data, d2.lane);

  // pivot, y[j] and source words
  always_ff @(posedge gclk) begin
    if (d2_valid) begin
      case (d2.kind)
        READ_PIVOT: begin
          pivot <= read_lane;
        end
        READ_DGRAD: begin
          dgrad_pivot <= read_lane;
        end
        READ_SOURCE: begin
          source <= read_data;
        end
        default: begin
        end
      endcase
    end
  end

  // Word jobs
  // The job's word and its per-lane scale are held for the four lane issues.
  always_ff @(posedge gclk) begin
    if (d2_valid && d2.kind == READ_WORD) begin
      word <= (d2.job == JOB_GRADIENT) ? {96'd0, read_lane} : read_data;
      case (d2.job)
        JOB_DROP: scale <= {4{lane_of(source, d2.lane)}};
        JOB_DGRAD: scale <= {4{dgrad_pivot}};
        JOB_CROW: scale <= source;
        JOB_VECTOR: scale <= {4{recip[d2.step] ^ SIGN}};
        default: scale <= {96'd0, recip[d2.step] ^ SIGN};
      endcase
      lane_vector <= (d2.job == JOB_VECTOR) || (d2.job == JOB_GRADIENT);
      lane_active <= d2.active;
      lane_addr <= d2.addr;
      lane_last <= d2.last;
      multiplier_index <= d2.multiplier_base;
      multiplier_step <= d2.multiplier_step;
    end else if (lane_valid) begin
      multiplier_index <= multiplier_index + {3'b000, multiplier_step};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_count <= '0;
    end else if (d2_valid && d2.kind == READ_WORD) begin
      lane_valid <= 1'b1;
      lane_count <= '0;
    end else if (lane_valid) begin
      lane_count <= lane_count + 2'd1;
      lane_valid <= (lane_count != 2'd3);
    end
  end

  // FMA operands
  // A lane outside the step's update passes through as x * 1 - 0, which
  // keeps every value a later FMA can see (subnormals read as zero anyway).
  always_comb begin
    issue = 1'b0;
    operand_a = lane_of(word, lane_count);
    operand_b = ONE;
    operand_c = NEG_ZERO;
    tag_next = '0;
    tag_next.kind = TAG_LANE;
    tag_next.lane = lane_count;
    tag_next.addr = lane_addr;
    tag_next.vector = lane_vector;
    tag_next.last = lane_last;

    if (lane_valid) begin
      issue = 1'b1;
      if (lane_vector) begin
        operand_a = lane_of(scale, lane_count);
        operand_b = lane_of(word, lane_count);
      end else if (lane_active[lane_count]) begin
        operand_a = lane_of(scale, lane_count);
        operand_b = (multiplier_index == 4'd15) ? '0 : multiplier[multiplier_index];
        operand_c = lane_of(word, lane_count);
      end
    end else if (d2_valid && d2.kind == READ_MULT) begin
      issue = 1'b1;
      operand_a = neg_recip;
      operand_b = read_lane;
      tag_next.kind = TAG_MULT;
      tag_next.index = d2.row;
    end else begin
      case (factor_op)
        OP_PASS: begin
          issue = 1'b1;
          operand_a = pivot;
          tag_next.kind = TAG_SEED;
        end
        OP_ERROR: begin
          issue = 1'b1;
          operand_a = pivot ^ SIGN;
          operand_b = seed;
          operand_c = ONE;
          tag_next.kind = TAG_ERROR;
        end
        OP_RECIP: begin
          issue = 1'b1;
          operand_a = seed;
          operand_b = result;
          operand_c = seed;
          tag_next.kind = TAG_RECIP;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    fma_a <= operand_a;
    fma_b <= operand_b;
    fma_c <= operand_c;
    tag[0] <= tag_next;
    for (int stage = 1; stage < 7; stage++) begin
      tag[stage] <= tag[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[5:0], issue};
    end
  end

  marg_fma #(
    .STAGES(6)
  ) u_fma (
    .clk(gclk),
    .a(fma_a),
    .b(fma_b),
    .c(fma_c),
    .result(result)
  );

  // The seed is a stage of its own between the FMA result and the operands.
  marg_recip_seed u_seed (
    .d(result),
    .x0(seed_out)
  );

  // Results
  always_ff @(posedge gclk) begin
    if (ld_accept) begin
      result_word <= ld_data;
    end else if (result_valid && result_tag.kind == TAG_LANE) begin
      // Constant part-selects. Yosys writes a variable one as a part-select
      // with a negative base, which Verilator reads from bit 0, so the
      // flattened design would store zeros in the upper lanes.
      for (int lane = 0; lane < 4; lane++) begin
        if (result_tag.lane == 2'(lane)) begin
          result_word[32*lane +: 32] <= result;
        end
      end
    end

    if (result_valid) begin
      case (result_tag.kind)
        TAG_SEED: seed <= seed_out;
        TAG_RECIP: begin
          recip[step] <= result;
          neg_recip <= result ^ SIGN;
        end
        TAG_MULT: multiplier[result_tag.index] <= result;
        default: begin
        end
      endcase
    end
  end

  // Macro port
  assign write_back = result_valid & (result_tag.kind == TAG_LANE) & (result_tag.lane == 2'd3) & !result_tag.vector;
  assign ld_accept = ld_valid;

  always_comb begin
    case (ld_region)
      REGION_DROP: ld_addr = DROP_BASE + {3'b000, ld_index[5:0]};
      REGION_DGRAD: ld_addr = DGRAD_BASE + {7'd0, ld_index[1:0]};
      default: ld_addr = ld_index[8:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      ld_pending <= 1'b0;
    end else begin
      port_valid <= write_back | ld_accept | read_request;
      ld_pending <= ld_accept;
    end
  end

  always_ff @(posedge gclk) begin
    if (write_back) begin
      port_write <= 1'b1;
      port_addr <= result_tag.addr;
    end else if (ld_accept) begin
      port_write <= 1'b1;
      port_addr <= ld_addr;
    end else begin
      port_write <= 1'b0;
      port_addr <= read_next.addr;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      db_ce[bank] = port_valid & (port_addr[8] == 1'(bank));
      db_we[bank] = port_valid & port_write & (port_addr[8] == 1'(bank));
      db_addr[bank] = port_addr[7:0];
      db_wdata[bank] = result_word;
    end
  end

  // The invariants hold only after a reset, so a random start state
  // (simulation without reset values) does not fire them.
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  // Invariants of the schedule
  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(write_back && (ld_accept || read_request))) else $error("marg_pivot: DB write-back meets another access");
      assert (!(ld_accept && read_request)) else $error("marg_pivot: DB load meets a read");
      assert (!(factor_read && stream_read)) else $error("marg_pivot: FACTOR and UPDATE reads in one cycle");
      assert (!(lane_valid && factor_op != OP_NONE)) else $error("marg_pivot: two FMA issues in one cycle");
      assert (!((lane_valid || factor_op != OP_NONE) && d2_valid && d2.kind == READ_MULT)) else $error("marg_pivot: multiplier issue meets another FMA issue");
    end
  end

  logic unused;

  assign unused = ^ld_index[10:9];

endmodule
