// Core-domain job control, core registers and performance counters.
// The phase register walks a job through load, factor, update and unload
// (or drain after a packet error), starting each unit with a pulse and
// raising the status beat when the packet is complete. BIST requests are
// accepted only while no job is open and no header is taken in the same
// cycle. The job and performance registers seen over APB are copied from
// the running job when its status beat transfers.
module marg_job_ctrl
  import marg_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // register access from the bridge
  input  logic         access,
  input  logic [4:0]   access_addr,
  input  logic         access_write,
  input  logic         access_wdata,
  output logic [31:0]  access_rdata,

  // parser
  output logic         in_hold,
  output logic         job_accept,
  input  logic         job_open,
  input  logic         hdr_valid,
  input  logic         hdr_error,
  input  logic [3:0]   hdr_m,
  input  logic [15:0]  hdr_id,
  input  logic         frame_error,
  input  logic         pkt_end,
  input  logic         ld_busy,

  // pivot unit and update array
  output logic         factor_start,
  output logic [3:0]   job_m,
  input  logic         factor_done,
  input  logic [14:0]  step_valid,
  input  logic         pivot_error,
  input  logic [3:0]   pivot_index,
  output logic         stream_start,
  output logic         update_start,
  input  logic         update_done,
  input  logic         pass_start,
  input  logic         pass_end,

  // unload and status beat
  output logic         unload_start,
  input  logic         unload_done,
  output logic         st_valid,
  output logic [127:0] st_data,
  input  logic         st_taken,

  // BIST engine
  output logic         bist_start,
  input  logic         bist_done,
  input  logic [7:0]   bist_fail,

  // events for the interrupt
  output logic         job_done,
  output logic         bist_finished
);

  // register word addresses
  localparam logic [4:0] ADDR_STATUS = REG_STATUS[6:2];
  localparam logic [4:0] ADDR_JOB_STATUS = REG_JOB_STATUS[6:2];
  localparam logic [4:0] ADDR_JOB_STEPS = REG_JOB_STEPS[6:2];
  localparam logic [4:0] ADDR_BIST_CTRL = REG_BIST_CTRL[6:2];
  localparam logic [4:0] ADDR_BIST_STATUS = REG_BIST_STATUS[6:2];
  localparam logic [4:0] ADDR_PERF_LOAD = REG_PERF_LOAD[6:2];
  localparam logic [4:0] ADDR_PERF_FACTOR = REG_PERF_FACTOR[6:2];
  localparam logic [4:0] ADDR_PERF_UPDATE = REG_PERF_UPDATE[6:2];
  localparam logic [4:0] ADDR_PERF_UNLOAD = REG_PERF_UNLOAD[6:2];
  localparam logic [4:0] ADDR_PERF_PASS = REG_PERF_PASS[6:2];
  localparam logic [4:0] ADDR_PERF_PASSES = REG_PERF_PASSES[6:2];

  // Wait this many cycles after pkt_end before trusting ld_busy, so that
  // the last beat's write has been handed to its unit.
  localparam logic [1:0] SETTLE = 2'd3;

  phase_t      phase;
  phase_t      phase_next;
  logic        load_ended;
  logic [1:0]  settle;
  logic        header_taken;
  logic        status_ready;
  logic        close;
  logic        publish;
  logic        entered;
  phase_t      last_phase;
  logic        factor_next;
  logic        update_next;
  logic        unload_next;

  // running job
  logic [15:0] job_id;
  logic        prior_valid;
  logic        job_pivot_error;
  logic        header_error;
  logic        framing_error;
  logic [3:0]  job_pivot_index;
  logic [14:0] job_steps;

  // last job
  logic [3:0]  last_m;
  logic [15:0] last_id;
  logic [3:0]  last_flags;
  logic [3:0]  last_pivot_index;
  logic [14:0] last_steps;
  logic [15:0] job_count;

  // BIST
  logic        bist_request;
  logic        bist_accept;
  logic        bist_busy;
  logic        bist_ran;
  logic        bist_pass;
  logic        bist_refused;
  logic [7:0]  bist_failed;

  // performance counters
  logic [31:0] phase_cycles;
  logic [31:0] phase_cycles_next;
  logic [31:0] span_cycles;
  logic [31:0] span_cycles_next;
  logic        span_running;
  logic [31:0] pass_cycles;
  logic [31:0] pass_cycles_next;
  logic [31:0] pass_length;
  logic        pass_length_valid;
  logic [31:0] job_load_cycles;
  logic [31:0] job_factor_cycles;
  logic [31:0] job_update_cycles;
  logic [31:0] job_pass_max;
  logic [3:0]  job_passes;
  logic [31:0] perf_load;
  logic [31:0] perf_factor;
  logic [31:0] perf_update;
  logic [31:0] perf_unload;
  logic [31:0] perf_pass;
  logic [3:0]  perf_passes;

  // BIST arbitration, where a header taken in the same cycle wins
  assign bist_request = access & access_write & (access_addr == ADDR_BIST_CTRL) & access_wdata;
  assign bist_accept = bist_request & (phase == PHASE_IDLE) & ~job_open & ~hdr_valid & ~hdr_error;

  // phase sequence
  assign header_taken = (phase == PHASE_IDLE) & (hdr_valid | hdr_error);
  assign status_ready = (pkt_end & (header_taken | (phase == PHASE_DRAIN) | ((phase == PHASE_LOAD) & frame_error))) | ((phase == PHASE_UNLOAD) & unload_done);
  assign close = st_valid & st_taken;
  assign factor_next = (phase == PHASE_LOAD) & load_ended & (settle == 2'd0) & ~ld_busy;
  assign update_next = (phase == PHASE_FACTOR) & factor_done & (|step_valid);
  assign unload_next = ((phase == PHASE_FACTOR) & factor_done & ~(|step_valid)) | ((phase == PHASE_UPDATE) & update_done);

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (hdr_error | (hdr_valid & frame_error)) begin
          phase_next = PHASE_DRAIN;
        end else if (hdr_valid) begin
          phase_next = PHASE_LOAD;
        end else if (bist_accept) begin
          phase_next = PHASE_BIST;
        end
      end
      PHASE_LOAD: begin
        if (frame_error) begin
          phase_next = PHASE_DRAIN;
        end else if (factor_next) begin
          phase_next = PHASE_FACTOR;
        end
      end
      PHASE_FACTOR: begin
        if (update_next) begin
          phase_next = PHASE_UPDATE;
        end else if (unload_next) begin
          phase_next = PHASE_UNLOAD;
        end
      end
      PHASE_UPDATE: begin
        if (unload_next) begin
          phase_next = PHASE_UNLOAD;
        end
      end
      PHASE_BIST: begin
        if (bist_done) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
      end
    endcase
    if (close) begin
      phase_next = PHASE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      job_accept <= 1'b0;
      in_hold <= 1'b0;
      load_ended <= 1'b0;
      settle <= 2'd0;
      st_valid <= 1'b0;
      factor_start <= 1'b0;
      stream_start <= 1'b0;
      update_start <= 1'b0;
      unload_start <= 1'b0;
      bist_start <= 1'b0;
      job_done <= 1'b0;
      publish <= 1'b0;
      entered <= 1'b0;
      last_phase <= PHASE_IDLE;
      bist_finished <= 1'b0;
    end else begin
      phase <= phase_next;
      job_accept <= phase_next == PHASE_IDLE;
      in_hold <= phase_next == PHASE_BIST;
      factor_start <= factor_next;
      stream_start <= update_next;
      update_start <= update_next;
      unload_start <= unload_next;
      bist_start <= bist_accept;
      job_done <= close;
      publish <= close;
      entered <= phase_next != phase;
      last_phase <= phase;
      bist_finished <= (phase == PHASE_BIST) & bist_done;

      if (header_taken | factor_next) begin
        load_ended <= 1'b0;
      end else if ((phase == PHASE_LOAD) & pkt_end & ~frame_error) begin
        load_ended <= 1'b1;
      end

      if ((phase == PHASE_LOAD) & pkt_end) begin
        settle <= SETTLE;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      // An early tlast, on the header too, brings pkt_end with the error.
      if (close) begin
        st_valid <= 1'b0;
      end else if (status_ready) begin
        st_valid <= 1'b1;
      end
    end
  end

  // running job record
  always_ff @(posedge clk) begin
    if (rst) begin
      job_m <= 4'd0;
      job_id <= 16'd0;
      prior_valid <= 1'b0;
      job_pivot_error <= 1'b0;
      header_error <= 1'b0;
      framing_error <= 1'b0;
      job_pivot_index <= 4'd0;
      job_steps <= 15'd0;
    end else if (header_taken) begin
      job_m <= hdr_m;
      job_id <= hdr_id;
      prior_valid <= 1'b0;
      job_pivot_error <= 1'b0;
      header_error <= hdr_error;
      framing_error <= hdr_valid & frame_error;
      job_pivot_index <= 4'd0;
      job_steps <= 15'd0;
    end else begin
      if ((phase == PHASE_LOAD) & frame_error) begin
        framing_error <= 1'b1;
      end
      if ((phase == PHASE_FACTOR) & factor_done) begin
        prior_valid <= 1'b1;
        job_pivot_error <= pivot_error;
        job_pivot_index <= pivot_error ? pivot_index : 4'd0;
        job_steps <= step_valid;
      end
    end
  end

  assign st_data = {BEAT_TAG, 33'd0, job_steps, 12'd0, job_pivot_index, job_id, 4'd0, framing_error, header_error, job_pivot_error, prior_valid, 4'd0, job_m};

  // performance counters
  assign phase_cycles_next = phase_cycles + 32'd1;
  assign span_cycles_next = span_cycles + 32'd1;
  assign pass_cycles_next = pass_cycles + 32'd1;

  // The phase count restarts in the first cycle of each phase, where it
  // still holds the length of the phase before. Restarting from a flop
  // rather than from phase_next keeps the late unit pulses off the 32
  // selects.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_cycles <= 32'd0;
    end else if (entered) begin
      phase_cycles <= 32'd1;
    end else if (phase != PHASE_IDLE) begin
      phase_cycles <= phase_cycles_next;
    end
  end

  // running counts, cleared once published
  always_ff @(posedge clk) begin
    if (rst | publish) begin
      span_running <= 1'b0;
      span_cycles <= 32'd0;
      pass_cycles <= 32'd0;
      pass_length <= 32'd0;
      pass_length_valid <= 1'b0;
      job_load_cycles <= 32'd0;
      job_factor_cycles <= 32'd0;
      job_update_cycles <= 32'd0;
      job_pass_max <= 32'd0;
      job_passes <= 4'd0;
    end else begin
      if (entered & (last_phase == PHASE_LOAD)) begin
        job_load_cycles <= phase_cycles;
      end
      if (entered & (last_phase == PHASE_FACTOR)) begin
        job_factor_cycles <= phase_cycles;
      end

      // update span, first pass_start to last pass_end, both counted
      if (pass_start & ~span_running) begin
        span_running <= 1'b1;
        span_cycles <= 32'd1;
      end else if (span_running & (phase == PHASE_UPDATE)) begin
        span_cycles <= span_cycles_next;
      end
      if (pass_end) begin
        job_update_cycles <= span_cycles_next;
      end

      // longest pass, compared a cycle later to keep the compare off the adder
      if (pass_start) begin
        pass_cycles <= 32'd1;
        job_passes <= job_passes + 4'd1;
      end else if (phase == PHASE_UPDATE) begin
        pass_cycles <= pass_cycles_next;
      end
      pass_length_valid <= pass_end;
      if (pass_end) begin
        pass_length <= pass_cycles_next;
      end
      if (pass_length_valid & (pass_length > job_pass_max)) begin
        job_pass_max <= pass_length;
      end
    end
  end

  // Visible job and performance registers, all loaded in the cycle after
  // the job closes. The extra cycle keeps st_taken off their enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_m <= 4'd0;
      last_id <= 16'd0;
      last_flags <= 4'd0;
      last_pivot_index <= 4'd0;
      last_steps <= 15'd0;
      job_count <= 16'd0;
      perf_load <= 32'd0;
      perf_factor <= 32'd0;
      perf_update <= 32'd0;
      perf_unload <= 32'd0;
      perf_pass <= 32'd0;
      perf_passes <= 4'd0;
    end else if (publish) begin
      last_m <= job_m;
      last_id <= job_id;
      last_flags <= {framing_error, header_error, job_pivot_error, prior_valid};
      last_pivot_index <= job_pivot_index;
      last_steps <= job_steps;
      job_count <= job_count + 16'd1;
      perf_load <= job_load_cycles;
      perf_factor <= job_factor_cycles;
      perf_update <= job_update_cycles;
      perf_unload <= prior_valid ? phase_cycles : 32'd0;
      perf_pass <= job_pass_max;
      perf_passes <= job_passes;
    end
  end

  // BIST status
  assign bist_busy = phase == PHASE_BIST;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ran <= 1'b0;
      bist_pass <= 1'b0;
      bist_refused <= 1'b0;
      bist_failed <= 8'd0;
    end else if (bist_accept) begin
      bist_pass <= 1'b0;
      bist_refused <= 1'b0;
      bist_failed <= 8'd0;
    end else begin
      if (bist_request) begin
        bist_refused <= 1'b1;
      end
      if (bist_busy & bist_done) begin
        bist_ran <= 1'b1;
        bist_pass <= bist_fail == 8'd0;
        bist_failed <= bist_fail;
      end
    end
  end

  // register read
  always_comb begin
    case (access_addr)
      ADDR_STATUS: access_rdata = {job_count, 9'd0, phase, 2'd0, bist_busy, (phase != PHASE_IDLE) & ~bist_busy};
      ADDR_JOB_STATUS: access_rdata = {last_id, 4'd0, last_flags, 4'd0, last_m};
      ADDR_JOB_STEPS: access_rdata = {1'b0, last_steps, 12'd0, last_pivot_index};
      ADDR_BIST_STATUS: access_rdata = {16'd0, bist_failed, 5'd0, bist_refused, bist_pass, bist_ran};
      ADDR_PERF_LOAD: access_rdata = perf_load;
      ADDR_PERF_FACTOR: access_rdata = perf_factor;
      ADDR_PERF_UPDATE: access_rdata = perf_update;
      ADDR_PERF_UNLOAD: access_rdata = perf_unload;
      ADDR_PERF_PASS: access_rdata = perf_pass;
      ADDR_PERF_PASSES: access_rdata = {28'd0, perf_passes};
      default: access_rdata = 32'd0;
    endcase
  end

  // The invariants hold only after a reset, so a random start state
  // (simulation without reset values) does not fire them.
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  // invariants
  always_ff @(posedge clk) begin
    if (~rst && reset_seen) begin
      assert (~(pass_start | pass_end) | (phase == PHASE_UPDATE)) else $error("pass pulse outside the update phase");
      assert (~((hdr_valid | hdr_error) & (phase != PHASE_IDLE))) else $error("header taken while a job is open");
    end
  end

endmodule
