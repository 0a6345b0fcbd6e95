// Bank interface of the kept triangle (HB0 to HB4) and the kept gradient
// (GR). Word w lives in bank w mod 5 at row w div 5, and every word stream
// here runs in address order, so bank and row come from counters that step
// together instead of a divider. A read drives the macro pins in the cycle
// it is presented and lands in the read register a cycle later, and a
// write waits a cycle in the channel write register of its bank.
module marg_bank_if (
  input  logic         clk,
  input  logic         rst,

  // load
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [2:0]   ld_region,
  input  logic [10:0]  ld_index,
  input  logic [127:0] ld_data,
  output logic         ld_busy,

  // update port
  input  logic         up_rd_valid,
  input  logic         up_rd_gr,
  input  logic [10:0]  up_rd_word,
  output logic [127:0] rd_data,
  input  logic         up_wr_valid,
  input  logic [10:0]  up_wr_word,
  input  logic [127:0] up_wr_data,
  input  logic         up_gr_wr_valid,
  input  logic [5:0]   up_gr_wr_addr,
  input  logic [63:0]  up_gr_wr_data,
  output logic         up_rd_stall,

  // unload
  input  logic         unload_start,
  output logic         unload_done,
  input  logic         ob_credit,
  output logic         ob_issue,
  output logic         ob_valid,
  output logic [127:0] ob_data,

  // macros
  output logic [4:0]   hb_ce,
  output logic [4:0]   hb_we,
  output logic [7:0]   hb_addr [5],
  output logic [127:0] hb_wdata [5],
  input  logic [127:0] hb_rdata [5],
  output logic         gr_re,
  output logic [5:0]   gr_raddr,
  input  logic [63:0]  gr_rdata,
  output logic         gr_we,
  output logic [5:0]   gr_waddr,
  output logic [63:0]  gr_wdata
);

  import marg_pkg::*;

  localparam int BANKS = HB_BANKS;
  localparam logic [7:0] LAST_ROW = 8'(HB_ROWS - 1);
  localparam logic [5:0] LAST_GR_WORD = 6'(2 * GRAD_BEATS - 1);

  // bank and row of a word, kept as a one-hot bank and a row
  typedef struct packed {
    logic [BANKS-1:0] bank;
    logic [7:0]       row;
  } place_t;

  localparam place_t FIRST_PLACE = {5'b00001, 8'd0};

  function automatic place_t next_place(input place_t place);
    place_t next;
    if (place.bank[BANKS-1] && place.row == LAST_ROW) begin
      next = FIRST_PLACE;
    end else begin
      next.bank = {place.bank[BANKS-2:0], place.bank[BANKS-1]};
      next.row = place.row + 8'(place.bank[BANKS-1]);
    end
    return next;
  endfunction

  function automatic logic [10:0] word_at(input place_t place);
    logic [10:0]      word;
    logic [BANKS-1:0] banks;
    word = {1'b0, place.row, 2'b00} + 11'(place.row);
    banks = place.bank;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (banks[bank]) begin
        word = word + 11'(bank);
      end
    end
    return word;
  endfunction

  logic         tri_take;
  logic         grad_take;
  logic         grad_pending;
  logic [4:0]   grad_beat;
  logic [63:0]  grad_high;
  place_t       load_next;
  place_t       load_place;

  place_t       read_next;
  place_t       read_place;
  place_t       write_next;
  place_t       write_place;

  logic         unload_active;
  logic         unload_gr;
  place_t       unload_place;
  logic [10:0]  unload_word;
  logic         unload_request;
  logic         unload_stall;
  logic         unload_take;
  logic         unload_last;
  logic         update_stall;
  logic         update_take;

  logic         request;
  logic         request_gr;
  logic [5:0]   request_gr_word;
  place_t       request_place;
  logic [BANKS-1:0] request_bank;
  logic         take;

  logic [BANKS-1:0] channel_we;
  logic [7:0]       channel_row [BANKS];
  logic [127:0]     channel_data [BANKS];
  logic [BANKS-1:0] channel_load;
  logic [7:0]       write_row;
  logic [127:0]     write_data;
  logic             gr_write_next;

  logic [BANKS-1:0] select_bank;
  logic             select_gr;
  logic             select_gr_high;
  logic             load_low;
  logic             load_high;
  logic [127:0]     bank_word;
  logic [63:0]      read_low;
  logic [63:0]      read_high;
  logic             issue_delayed;
  logic             last_delayed;

  // Load. A TRI load cut short by a framing error leaves its counter part
  // way, so word 0 always restarts it. A GRAD beat fills two GR words.
  assign ld_ready = ~grad_pending;
  assign tri_take = ld_valid & ld_ready & (ld_region == REGION_TRI);
  assign grad_take = ld_valid & ld_ready & (ld_region == REGION_GRAD);
  assign load_place = (ld_index == 11'd0) ? FIRST_PLACE : load_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_next <= FIRST_PLACE;
      grad_pending <= 1'b0;
      ld_busy <= 1'b0;
    end else begin
      if (tri_take) begin
        load_next <= next_place(load_place);
      end
      grad_pending <= grad_take;
      ld_busy <= tri_take | grad_take | grad_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (grad_take) begin
      grad_beat <= ld_index[4:0];
      grad_high <= ld_data[127:64];
    end
  end

  // update port, with the same restart at word 0
  assign read_place = (up_rd_word == 11'd0) ? FIRST_PLACE : read_next;
  assign write_place = (up_wr_word == 11'd0) ? FIRST_PLACE : write_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_next <= FIRST_PLACE;
      write_next <= FIRST_PLACE;
    end else begin
      if (update_take && !up_rd_gr) begin
        read_next <= next_place(read_place);
      end
      if (up_wr_valid) begin
        write_next <= next_place(write_place);
      end
    end
  end

  // The invariants hold only after a reset, so a random start state
  // (simulation without reset values) does not fire them.
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  // every word stream must run in address order for the counters
  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(up_rd_valid && !up_rd_gr) || word_at(read_place) == up_rd_word) else $error("update read out of order");
      assert (!up_wr_valid || word_at(write_place) == up_wr_word) else $error("update write out of order");
      assert (!tri_take || word_at(load_place) == ld_index) else $error("load word out of order");
      assert (!(up_wr_valid && tri_take) && !(up_gr_wr_valid && (grad_take || grad_pending))) else $error("load write met an update write");
    end
  end

  // unload sequencer: HB words 0 to 1199, then GR words 0 to 47 in pairs
  assign unload_request = unload_active & ob_credit & ~up_rd_valid;
  assign unload_last = unload_gr & (unload_word[5:0] == LAST_GR_WORD);

  always_ff @(posedge clk) begin
    if (rst) begin
      unload_active <= 1'b0;
      unload_gr <= 1'b0;
      unload_place <= FIRST_PLACE;
      unload_word <= '0;
    end else if (unload_start) begin
      unload_active <= 1'b1;
      unload_gr <= 1'b0;
      unload_place <= FIRST_PLACE;
      unload_word <= '0;
    end else if (unload_take) begin
      if (!unload_gr) begin
        unload_place <= next_place(unload_place);
      end
      unload_word <= unload_word + 11'd1;
      if (!unload_gr && unload_word == 11'(TRI_WORDS - 1)) begin
        unload_gr <= 1'b1;
        unload_word <= '0;
      end
      if (unload_last) begin
        unload_active <= 1'b0;
      end
    end
  end

  marg_hazard #(
    .DEPTH(9)
  ) u_hazard (
    .clk(clk),
    .rst(rst),
    .bank_write(channel_we),
    .update_valid(up_rd_valid),
    .update_gr(up_rd_gr),
    .update_word(up_rd_word),
    .update_bank(read_place.bank),
    .update_stall(update_stall),
    .unload_valid(unload_request),
    .unload_gr(unload_gr),
    .unload_word(unload_word),
    .unload_bank(unload_place.bank),
    .unload_stall(unload_stall)
  );

  assign up_rd_stall = update_stall;
  assign update_take = up_rd_valid & ~update_stall;
  assign unload_take = unload_request & ~unload_stall;
  assign take = update_take | unload_take;

  // read request: the update port first, the unloader when it is idle
  assign request = up_rd_valid | unload_request;
  assign request_gr = up_rd_valid ? up_rd_gr : unload_gr;
  assign request_gr_word = up_rd_valid ? up_rd_word[5:0] : unload_word[5:0];
  assign request_place = up_rd_valid ? read_place : unload_place;
  assign request_bank = request_place.bank;

  // macro pins: a channel write owns its bank, a read takes the rest
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      hb_ce[bank] = channel_we[bank] | (request & ~request_gr & request_bank[bank]);
      hb_we[bank] = channel_we[bank];
      hb_addr[bank] = channel_we[bank] ? channel_row[bank] : request_place.row;
      hb_wdata[bank] = channel_data[bank];
    end
  end

  assign gr_re = request & request_gr;
  assign gr_raddr = request_gr_word;

  // channel write registers
  assign write_row = up_wr_valid ? write_place.row : load_place.row;
  assign write_data = up_wr_valid ? up_wr_data : ld_data;
  assign channel_load = ({BANKS{up_wr_valid}} & write_place.bank) | ({BANKS{tri_take}} & load_place.bank);

  always_ff @(posedge clk) begin
    if (rst) begin
      channel_we <= '0;
    end else begin
      channel_we <= channel_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (channel_load[bank]) begin
        channel_row[bank] <= write_row;
        channel_data[bank] <= write_data;
      end
    end
  end

  // GR write register
  assign gr_write_next = up_gr_wr_valid | grad_take | grad_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      gr_we <= 1'b0;
    end else begin
      gr_we <= gr_write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (up_gr_wr_valid) begin
      gr_waddr <= up_gr_wr_addr;
      gr_wdata <= up_gr_wr_data;
    end else if (grad_pending) begin
      gr_waddr <= {grad_beat, 1'b1};
      gr_wdata <= grad_high;
    end else if (grad_take) begin
      gr_waddr <= {ld_index[4:0], 1'b0};
      gr_wdata <= ld_data[63:0];
    end
  end

  // Read-mux select. An unloaded gradient beat is read as two GR words:
  // the first lands in the low half and the second in the high half.
  always_ff @(posedge clk) begin
    if (rst) begin
      select_bank <= '0;
      select_gr <= 1'b0;
      select_gr_high <= 1'b0;
      load_low <= 1'b0;
      load_high <= 1'b0;
    end else begin
      select_bank <= (take & ~request_gr) ? request_bank : '0;
      select_gr <= take & request_gr;
      select_gr_high <= unload_take & unload_gr & unload_word[0];
      load_low <= take & ~(unload_take & unload_gr & unload_word[0]);
      load_high <= take & ~(unload_take & unload_gr & ~unload_word[0]);
    end
  end

  // read mux and read register
  always_comb begin
    bank_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_word = bank_word | (hb_rdata[bank] & {128{select_bank[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    if (load_low) begin
      read_low <= select_gr ? gr_rdata : bank_word[63:0];
    end
    if (load_high) begin
      read_high <= select_gr_high ? gr_rdata : bank_word[127:64];
    end
  end

  assign rd_data = {read_high, read_low};
  assign ob_data = rd_data;

  // output beats, two cycles after their last read
  assign ob_issue = unload_take & (~unload_gr | unload_word[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_delayed <= 1'b0;
      last_delayed <= 1'b0;
      ob_valid <= 1'b0;
      unload_done <= 1'b0;
    end else begin
      issue_delayed <= ob_issue;
      last_delayed <= unload_take & unload_last;
      ob_valid <= issue_delayed;
      unload_done <= last_delayed;
    end
  end

endmodule
