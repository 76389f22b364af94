// Carrier slot control

module slot_ctrl
  import fallow_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int CARRIER = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            slot_start,
  input  logic            bind_deadline,
  input  crs_cfg_t        crs_cfg,
  input  logic            pattern_current,
  input  logic            configured,
  input  logic            link_xrst,
  input  logic            ev_rvalid,
  output logic            ev_rready,
  input  logic [35:0]     ev_rdata,
  output logic [6:0]      released_count,
  output logic            ctx_valid,
  input  logic            ctx_ready,
  output slot_ctx_t       ctx,
  input  logic            ctx_done,
  output logic            cb_valid,
  input  logic            cb_ready,
  output logic [12:0]     cb_base,
  output logic [14:0]     cb_ncbp,
  input  logic            cb_done,
  input  logic            dp_fail,
  input  logic            dp_fail_input,
  input  logic            dp_fail_few,
  /* verilator lint_off SYMRSVDWORD */
  output logic            abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic [7:0]      abort_status,
  output logic [9:0]      abort_frame,
  output logic [3:0]      abort_slot,
  output carrier_events_t events
);

  localparam logic [7:0] EMPTY_STATUS = 8'(1 << STATUS_EMPTY);
  localparam logic [7:0] ERROR_STATUS = 8'((1 << STATUS_EMPTY) | (1 << STATUS_INPUT_ERROR));
  localparam logic [7:0] BAD_STATUS   = 8'((1 << STATUS_EMPTY) | (1 << STATUS_BAD_DESC));

  // A slot start closer than this to the previous one comes from a re-acquisition, so the slot
  // count is relearned from the next good descriptor.
  localparam int SHORT_SLOT = 84000;

  localparam int SLOT_NUMBERS = 10240;

  typedef enum logic [2:0] {
    READ_BEAT,
    READ_CALC_LINEAR,
    READ_CALC_OFFSET,
    READ_DECIDE,
    READ_ERROR
  } read_state_t;

  typedef enum logic [1:0] {
    PRESENT_FETCH,
    PRESENT_LOAD,
    PRESENT_DECIDE,
    PRESENT_OFFER
  } present_state_t;

  typedef struct packed {
    logic        drop;
    logic [2:0]  owner;
    logic [12:0] base;
    logic [14:0] ncbp;
  } cb_entry_t;

  function automatic logic [13:0] slot_number(input logic [9:0] frame, input logic [3:0] slot);
    slot_number = {frame, 3'b000} + {2'b00, frame, 1'b0} + 14'(slot);
  endfunction

  logic [3:0]  beat_type;
  logic [31:0] beat;
  logic        pop;

  assign beat_type = ev_rdata[35:32];
  assign beat      = ev_rdata[31:0];

  read_state_t    read_state;
  present_state_t present_state;

  logic        started;
  logic        count_valid;
  logic [9:0]  cur_frame;
  logic [3:0]  cur_slot;
  logic        slot_pushed;
  logic        deadline_seen;
  logic        link_fault;
  logic        link_fault_ahead;
  logic [16:0] since_start;

  logic        empty_pending;
  logic [9:0]  empty_frame;
  logic [3:0]  empty_slot;
  logic [7:0]  empty_status;

  // list the contexts pushed and not yet done

  logic [13:0] live_tag      [4];
  logic        live_has_data [4];
  logic        live_failed   [4];
  logic [6:0]  live_left     [4];
  logic        live_open     [4];
  logic        live_cut      [4];
  logic [2:0]  live_wp, live_rp, head;
  logic [2:0]  live_used;
  logic        live_space;
  logic        head_exists;
  logic        head_ok;

  // An open context has data, has not failed and still has codeblocks to present.
  assign live_used   = live_wp - live_rp;
  assign head_exists = head != live_wp;
  assign head_ok     = head_exists && live_open[head[1:0]];

  function automatic logic live_in_range(input logic [1:0] i, input logic [1:0] rp,
                                         input logic [2:0] used);
    live_in_range = 3'(2'(i - rp)) < used;
  endfunction

  // queue codeblock events in storage order

  cb_entry_t   cb_ram [64];
  cb_entry_t   ram_entry;
  cb_entry_t   entry;
  logic [6:0]  cb_wp, cb_pp, cb_rp;
  logic [63:0] forwarded;
  logic [6:0]  credit;
  logic [6:0]  outstanding;
  logic [6:0]  prior_outstanding;
  logic [6:0]  stale_done;
  logic        queue_full;
  logic        handshake;

  // assemble the descriptor

  slot_ctx_t   desc;
  logic        desc_bad;
  logic        desc_collect;
  logic [2:0]  desc_beat;
  logic [13:0] linear_desc, linear_cur;
  logic [13:0] offset, offset_next;
  logic [13:0] offset_back, offset_back_next;
  logic        offset_zero, offset_one, offset_repeat, offset_back_repeat;
  logic        push_ready;
  logic        mismatch_valid;
  logic [13:0] mismatch_offset, mismatch_offset_late;

  logic        last_accept;
  logic [13:0] last_tag;
  logic [2:0]  last_owner;
  logic        cb_tag_valid;
  logic [13:0] cb_tag;

  logic [9:0]  err_frame;
  logic [3:0]  err_slot;
  logic [3:0]  err_cause;

  // decide on the assembled descriptor

  logic        ctx_free;
  logic        push_empty;
  logic        push_desc;
  logic        decide_now;
  logic        desc_drop;
  logic        desc_set_count;
  logic        desc_mismatch;
  logic        desc_late;
  logic [13:0] named_offset;

  // A descriptor decided after the bind deadline names the next slot, so its offset from the
  // count is one more than the offset of the DU's numbering.
  assign desc_late    = deadline_seen || bind_deadline;
  assign named_offset = desc_late ? offset_back : offset;

  // A descriptor bound while the carrier is unconfigured makes an empty slot whose codeblocks are
  // dropped. It still counts and numbers the slot like any other, so desc_bad alone drives those
  // decisions. A COMMIT in the bind cycle is not seen until the next one.
  logic desc_data;

  assign desc_data = !desc_bad && configured;

  assign ctx_free   = !ctx_valid || ctx_ready;
  assign push_empty = empty_pending && ctx_free && live_space;
  assign decide_now = (read_state == READ_DECIDE) && !slot_start;

  // Form the push outside the chain below, from a flag registered with the offset, because inside
  // the chain the receive reset and the slot start sat four LUT levels ahead of the live list and
  // the context register. It is true exactly where the chain would reach its push branch.
  assign push_desc = decide_now && push_ready && !link_xrst && !desc_late && !slot_pushed &&
                     !empty_pending && ctx_free && live_space;

  always_comb begin
    desc_drop      = 1'b0;
    desc_set_count = 1'b0;
    desc_mismatch  = 1'b0;

    if (decide_now) begin
      if (link_xrst || !started || desc.slot > 4'd9) begin
        desc_drop = 1'b1;
      end else if (!count_valid) begin
        desc_set_count = 1'b1;
      end else if (offset_zero && !desc_late) begin
        // A late descriptor of the current slot goes on to the mismatch test, so that a
        // sender one slot behind the count after a reset is renumbered.
        if (slot_pushed)
          desc_drop = 1'b1;
      end else if (offset_one) begin
        // hold it until the next slot starts
      end else if (!desc_bad && mismatch_valid &&
                   (desc_late ? offset_back_repeat : offset_repeat)) begin
        desc_set_count = 1'b1;
      end else begin
        desc_drop     = 1'b1;
        desc_mismatch = !desc_bad;
      end
    end
  end

  // match an error report against the live contexts
  logic        err_now;
  logic        err_match;
  logic [1:0]  err_index;
  logic [3:0]  err_tag_hit;

  logic        err_orphan;

  assign err_now    = (read_state == READ_ERROR) && !link_xrst;
  assign err_orphan = err_now && !err_match;

  always_comb begin
    err_match = 1'b0;
    err_index = '0;
    for (int i = 0; i < 4; i++)
      if (live_in_range(2'(i), live_rp[1:0], live_used) && live_has_data[i] && !live_failed[i] &&
          err_tag_hit[i]) begin
        err_match = 1'b1;
        err_index = 2'(i);
      end
  end

  // fail the codeblock head or an error target
  logic        xrst_abort;
  logic        dp_abandon;
  logic        err_hit;
  logic        abort_now;
  logic        fail_head;
  logic [13:0] abort_tag;
  logic        ctx_is_err, ctx_is_head;
  logic        ctx_abort;
  logic        cut_only;

  // A datapath give-up while older slots still hold popped codeblocks concerns one of those
  // slots, whose codeblocks are all presented, so it is ignored.
  assign xrst_abort  = link_xrst && head_ok;
  assign dp_abandon  = dp_fail && !link_xrst && prior_outstanding == '0 && head_ok;
  assign err_hit     = err_now && err_match;
  assign abort_now   = xrst_abort || err_hit;
  assign abort_tag   = err_hit ? {err_frame, err_slot} : live_tag[head[1:0]];
  assign fail_head   = xrst_abort || dp_abandon || (err_hit && head_exists && err_index == head[1:0]);
  assign cut_only    = dp_abandon && !dp_fail_input && !dp_fail_few && !xrst_abort &&
                       !(err_hit && head_exists && err_index == head[1:0]);
  assign ctx_is_err  = {ctx.frame, ctx.slot} == {err_frame, err_slot};
  assign ctx_is_head = {ctx.frame, ctx.slot} == live_tag[head[1:0]];
  assign ctx_abort   = ctx_valid && !ctx_ready &&
                       ((err_hit && ctx_is_err) || (xrst_abort && ctx_is_head));

  assign offset_next = (linear_desc >= linear_cur) ? linear_desc - linear_cur
                                                   : linear_desc + 14'(SLOT_NUMBERS) - linear_cur;
  assign offset_back_next = (linear_desc > linear_cur) ? linear_desc - linear_cur - 14'd1
                                                       : linear_desc + 14'(SLOT_NUMBERS - 1) - linear_cur;

  // read the event FIFO

  assign ev_rready = link_xrst || (read_state == READ_BEAT && !queue_full);
  assign pop       = ev_rvalid && ev_rready;

  logic cb_write;

  assign cb_write = pop && !link_xrst && beat_type == BEAT_CB_LOC;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_state   <= READ_BEAT;
      desc         <= '0;
      desc_bad     <= 1'b0;
      desc_collect <= 1'b0;
      desc_beat    <= '0;
      cb_tag_valid <= 1'b0;
      cb_tag       <= '0;
      err_frame    <= '0;
      err_slot     <= '0;
      err_cause    <= '0;
      linear_desc  <= '0;
      linear_cur   <= '0;
      offset       <= '0;
      offset_back  <= '0;
      offset_zero  <= 1'b0;
      offset_one   <= 1'b0;
      offset_repeat <= 1'b0;
      offset_back_repeat <= 1'b0;
      push_ready   <= 1'b0;
    end else if (link_xrst) begin
      read_state   <= READ_BEAT;
      desc_collect <= 1'b0;
      cb_tag_valid <= 1'b0;
    end else begin
      case (read_state)
        READ_BEAT:
          if (pop) begin
            case (beat_type)
              BEAT_DESC_HDR: begin
                desc.frame   <= beat[9:0];
                desc.slot    <= beat[13:10];
                desc_bad     <= beat[14];
                desc_collect <= 1'b1;
                desc_beat    <= '0;
                cb_tag_valid <= 1'b0;
              end
              BEAT_DESC_DATA:
                if (desc_collect) begin
                  case (desc_beat)
                    3'd0: desc.prb[31:0]  <= beat;
                    3'd1: desc.prb[63:32] <= beat;
                    3'd2: desc.prb[95:64] <= beat;
                    3'd3: begin
                      desc.prb[105:96] <= beat[9:0];
                      desc.s_first     <= beat[19:16];
                      desc.l_len       <= beat[27:24];
                    end
                    3'd4: begin
                      desc.dmrs  <= beat[13:0];
                      desc.cdm2  <= beat[16];
                      desc.mbsfn <= beat[17];
                      desc.qm    <= beat[27:24];
                    end
                    3'd5: begin
                      desc.layers <= beat[2:0];
                      desc.bg2    <= beat[15:8] == 8'd2;
                      desc.zc     <= beat[24:16];
                    end
                    3'd6: begin
                      desc.kp  <= beat[13:0];
                      desc.ncb <= beat[30:16];
                    end
                    default: begin
                      desc.rv      <= beat[1:0];
                      desc.c       <= beat[14:8];
                      desc.reserve <= beat[27:16];
                      desc_collect <= 1'b0;
                      read_state   <= READ_CALC_LINEAR;
                    end
                  endcase
                  desc_beat <= desc_beat + 3'd1;
                end
              BEAT_CB: begin
                cb_tag       <= {beat[9:0], beat[13:10]};
                cb_tag_valid <= 1'b1;
                desc_collect <= 1'b0;
              end
              BEAT_CB_LOC: begin
                cb_tag_valid <= 1'b0;
                desc_collect <= 1'b0;
              end
              BEAT_ERR: begin
                err_frame    <= beat[9:0];
                err_slot     <= beat[13:10];
                err_cause    <= beat[19:16];
                desc_collect <= 1'b0;
                read_state   <= READ_ERROR;
              end
              default: ;
            endcase
          end

        READ_CALC_LINEAR: begin
          linear_desc <= slot_number(desc.frame, desc.slot);
          linear_cur  <= slot_number(cur_frame, cur_slot);
          read_state  <= READ_CALC_OFFSET;
        end

        // Compare the offset as it is formed, so that the decision reads single flags. The
        // mismatch offset does not change between this state and READ_DECIDE.
        READ_CALC_OFFSET: begin
          offset             <= offset_next;
          offset_back        <= offset_back_next;
          offset_zero        <= offset_next == 14'd0;
          offset_one         <= offset_next == 14'd1;
          offset_repeat      <= offset_next == mismatch_offset;
          offset_back_repeat <= offset_next == mismatch_offset_late;

          // The start and the count change only with a slot start or a new count, and either
          // sends the descriptor back here, so the flag holds for the whole decide state.
          push_ready <= started && count_valid && desc.slot <= 4'd9 && offset_next == 14'd0;
          if (slot_start) read_state <= READ_CALC_LINEAR;
          else            read_state <= READ_DECIDE;
        end

        READ_DECIDE:
          if (slot_start || desc_set_count)
            read_state <= READ_CALC_LINEAR;
          else if (desc_drop || push_desc)
            read_state <= READ_BEAT;

        READ_ERROR:
          read_state <= READ_BEAT;

        default:
          read_state <= READ_BEAT;
      endcase

      if (read_state == READ_CALC_LINEAR && slot_start)
        read_state <= READ_CALC_LINEAR;
    end

  // Compare the live tags with an error report as it is popped, a cycle before READ_ERROR uses
  // them, to keep the 14-bit compares off the abort and retract paths. No descriptor is pushed in
  // that cycle, and an empty context pushed in it has no data, so it cannot match anyway.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      err_tag_hit <= '0;
    else if (pop && beat_type == BEAT_ERR)
      for (int i = 0; i < 4; i++)
        err_tag_hit[i] <= live_tag[i] == {beat[9:0], beat[13:10]};

  // remember the last descriptor for its codeblocks
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_accept <= 1'b0;
      last_tag    <= '0;
      last_owner  <= '0;
    end else if (link_xrst || (pop && beat_type == BEAT_DESC_HDR)) begin
      last_accept <= 1'b0;
    end else if (push_desc) begin
      last_accept <= desc_data;
      last_tag    <= {desc.frame, desc.slot};
      last_owner  <= live_wp;
    end else if (err_now && {err_frame, err_slot} == last_tag) begin
      last_accept <= 1'b0;
    end

  // advance the slot count

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      started         <= 1'b0;
      count_valid     <= 1'b0;
      cur_frame       <= '0;
      cur_slot        <= '0;
      slot_pushed     <= 1'b0;
      deadline_seen   <= 1'b0;
      link_fault      <= 1'b0;
      link_fault_ahead <= 1'b0;
      since_start     <= '0;
      empty_pending   <= 1'b0;
      empty_frame     <= '0;
      empty_slot      <= '0;
      empty_status    <= '0;
      mismatch_valid  <= 1'b0;
      mismatch_offset <= '0;
      mismatch_offset_late <= 14'd1;
    end else begin
      if (since_start != '1) since_start <= since_start + 17'd1;
      if (link_xrst) link_fault <= 1'b1;
      if (push_empty) empty_pending <= 1'b0;

      // A receive reset after the deadline can lose the next slot's early input.
      if (link_xrst && deadline_seen) link_fault_ahead <= 1'b1;

      // An error that no live slot owns may have cost the input of the slot not yet bound, which
      // is the next one after the deadline.
      if (err_orphan) begin
        link_fault <= 1'b1;
        if (desc_late) link_fault_ahead <= 1'b1;
      end

      // start the next slot, closing one that never saw its deadline
      if (slot_start) begin
        started       <= 1'b1;
        since_start   <= '0;
        slot_pushed   <= 1'b0;
        deadline_seen <= 1'b0;
        link_fault    <= link_xrst || link_fault_ahead || err_orphan;
        link_fault_ahead <= 1'b0;
        if (started) begin
          cur_slot  <= (cur_slot == 4'd9) ? 4'd0 : cur_slot + 4'd1;
          cur_frame <= (cur_slot == 4'd9) ? cur_frame + 10'd1 : cur_frame;
          if (since_start < 17'(SHORT_SLOT)) count_valid <= 1'b0;
          if (!slot_pushed && !empty_pending) begin
            empty_pending <= 1'b1;
            empty_frame   <= cur_frame;
            empty_slot    <= cur_slot;
            empty_status  <= (link_fault || link_xrst) ? ERROR_STATUS : EMPTY_STATUS;
          end
        end
      end

      // push an empty context at the deadline
      if (bind_deadline && started && !slot_start) begin
        deadline_seen <= 1'b1;
        if (!slot_pushed && !push_desc) begin
          slot_pushed   <= 1'b1;
          empty_pending <= 1'b1;
          empty_frame   <= cur_frame;
          empty_slot    <= cur_slot;
          empty_status  <= (link_fault || link_xrst) ? ERROR_STATUS : EMPTY_STATUS;
        end
      end

      if (push_desc) begin
        slot_pushed <= 1'b1;
        if (!desc_bad) mismatch_valid <= 1'b0;
      end

      // set the count so that a late descriptor names the next slot
      if (desc_set_count) begin
        cur_frame      <= (desc_late && desc.slot == 4'd0) ? desc.frame - 10'd1 : desc.frame;
        cur_slot       <= !desc_late ? desc.slot : (desc.slot == 4'd0) ? 4'd9 : desc.slot - 4'd1;
        count_valid    <= 1'b1;
        mismatch_valid <= 1'b0;
      end

      if (desc_mismatch) begin
        mismatch_valid  <= 1'b1;
        mismatch_offset <= named_offset;

        // Keep the mismatch plus one modulo SLOT_NUMBERS as well. A late descriptor repeats the
        // mismatch when its offset before the back step equals that value, so its compare skips
        // the second subtraction. Every offset lies below SLOT_NUMBERS once the slot is checked.
        mismatch_offset_late <= (named_offset == 14'(SLOT_NUMBERS - 1)) ? 14'd0
                                                                        : named_offset + 14'd1;
      end
    end

  // drive the context register
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ctx_valid <= 1'b0;
      ctx       <= '0;
    end else begin
      if (ctx_ready) ctx_valid <= 1'b0;

      if (push_empty) begin
        ctx_valid  <= 1'b1;
        ctx        <= '0;
        ctx.frame  <= empty_frame;
        ctx.slot   <= empty_slot;
        ctx.status <= empty_status;
      end else if (push_desc) begin
        ctx_valid     <= 1'b1;
        ctx           <= desc;
        ctx.has_data  <= desc_data;
        ctx.status    <= !configured ? EMPTY_STATUS : desc_bad ? BAD_STATUS : 8'd0;
        ctx.crs_ports <= crs_cfg.ports;
        ctx.vshift    <= crs_cfg.vshift;
        ctx.lte_rbs   <= crs_cfg.lte_rbs;
        ctx.lte_dc    <= crs_cfg.lte_dc;
        ctx.bank      <= pattern_current;
      end else if (ctx_abort) begin
        // The datapath has not taken this context yet and would miss the abort, so the
        // failure is written into the waiting context instead.
        ctx.has_data <= 1'b0;
        ctx.status   <= ERROR_STATUS;
      end
    end

  // track the live contexts and the codeblock head

  logic head_advance;
  logic live_pop;

  assign head_advance = head_exists && !head_ok;
  assign live_pop     = ctx_done && live_used != 3'd0;

  // Register the space flag of the live list so that both pushes read one bit. A push needs
  // space, so a full list can only gain it by a pop.
  logic live_space_next;

  always_comb
    case (live_used)
      3'd4:    live_space_next = live_pop;
      3'd3:    live_space_next = live_pop || !(push_empty || push_desc);
      default: live_space_next = 1'b1;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) live_space <= 1'b1;
    else     live_space <= live_space_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      live_wp        <= '0;
      live_rp        <= '0;
      head           <= '0;
      for (int i = 0; i < 4; i++) begin
        live_tag[i]      <= '0;
        live_has_data[i] <= 1'b0;
        live_failed[i]   <= 1'b0;
        live_left[i]     <= '0;
        live_open[i]     <= 1'b0;
        live_cut[i]      <= 1'b0;
      end
    end else begin
      if (push_empty || push_desc) begin
        live_tag[live_wp[1:0]]      <= push_empty ? {empty_frame, empty_slot} : {desc.frame, desc.slot};
        live_has_data[live_wp[1:0]] <= push_desc && desc_data;
        live_failed[live_wp[1:0]]   <= 1'b0;
        live_left[live_wp[1:0]]     <= desc.c;
        live_open[live_wp[1:0]]     <= push_desc && desc_data && desc.c != '0;
        live_cut[live_wp[1:0]]      <= 1'b0;
        live_wp                     <= live_wp + 3'd1;
      end

      if (live_pop) live_rp <= live_rp + 3'd1;

      if (handshake) begin
        live_left[head[1:0]] <= live_left[head[1:0]] - 7'd1;
        if (live_left[head[1:0]] == 7'd1) live_open[head[1:0]] <= 1'b0;
      end

      if (err_hit) begin
        live_failed[err_index] <= 1'b1;
        live_open[err_index]   <= 1'b0;
      end

      if (xrst_abort || dp_abandon) begin
        live_failed[head[1:0]] <= 1'b1;
        live_open[head[1:0]]   <= 1'b0;
      end

      if (cut_only)
        live_cut[head[1:0]] <= 1'b1;

      if (head_advance || (live_pop && head == live_rp))
        head <= head + 3'd1;
    end

  // present codeblocks of the head

  logic fetch;
  logic entry_stale;
  logic entry_future;
  logic retract;
  logic pass_drop;
  logic [2:0] owner_lag;

  assign fetch        = present_state == PRESENT_FETCH && cb_pp != cb_wp && !link_xrst;
  assign owner_lag    = head - entry.owner;
  assign entry_stale  = owner_lag != 3'd0 && owner_lag <= 3'd4;
  assign entry_future = !entry_stale && !(owner_lag == 3'd0 && head_ok);
  assign handshake    = cb_valid && cb_ready;

  // Retract a codeblock offered for a failed head a cycle after the failure, to keep the head's
  // state off the pointer enable. The datapath cannot take it in that cycle, because it has given
  // the slot up, sees the abort pulse or is reset with the receive side.
  logic fail_offer, cut_offer;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fail_offer <= 1'b0;
      cut_offer  <= 1'b0;
    end else begin
      fail_offer <= present_state == PRESENT_OFFER && !handshake && fail_head && !link_xrst;
      cut_offer  <= cut_only;
    end

  assign retract = present_state == PRESENT_OFFER && !handshake && fail_offer;

  // A receive reset clears the offer at once, and the codeblock counts as dropped then
  logic xrst_drop;

  assign xrst_drop = present_state == PRESENT_OFFER && !handshake && xrst_abort && !fail_offer;
  assign pass_drop    = present_state == PRESENT_DECIDE && !link_xrst &&
                        (entry.drop || entry_stale);

  cb_entry_t new_entry;

  always_comb begin
    new_entry.drop  = !(last_accept && cb_tag_valid && cb_tag == last_tag);
    new_entry.owner = last_owner;
    new_entry.base  = beat[12:0];
    new_entry.ncbp  = beat[27:13];
  end

  always_ff @(posedge clk) begin
    if (cb_write)
      cb_ram[cb_wp[5:0]] <= new_entry;
    if (fetch)
      ram_entry <= cb_ram[cb_pp[5:0]];
  end

  // Copy the block RAM output into fabric flops before deciding, because its clock-to-out
  // leaves too little of the cycle for the owner comparison.
  always_ff @(posedge clk)
    if (present_state == PRESENT_LOAD) entry <= ram_entry;

  assign cb_base = entry.base;
  assign cb_ncbp = entry.ncbp;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      present_state <= PRESENT_FETCH;
      cb_valid      <= 1'b0;
    end else if (link_xrst) begin
      present_state <= PRESENT_FETCH;
      cb_valid      <= 1'b0;
    end else begin
      case (present_state)
        PRESENT_FETCH:
          if (fetch) present_state <= PRESENT_LOAD;

        PRESENT_LOAD:
          present_state <= PRESENT_DECIDE;

        PRESENT_DECIDE:
          if (pass_drop) begin
            present_state <= PRESENT_FETCH;
          end else if (!entry_future && !fail_head) begin
            present_state <= PRESENT_OFFER;
            cb_valid      <= 1'b1;
          end

        default:
          if (handshake || retract) begin
            present_state <= PRESENT_FETCH;
            cb_valid      <= 1'b0;
          end
      endcase
    end

  // Write the forwarded flag of the presented entry in every decide and offer cycle, so that its
  // enable does not wait for the retract decision. The last write before cb_pp moves on holds,
  // and the release side never reads the entry at cb_pp.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      forwarded <= '0;
    else if (present_state == PRESENT_DECIDE || present_state == PRESENT_OFFER)
      forwarded[cb_pp[5:0]] <= handshake;

  // release in storage order

  logic release_now;
  logic release_forwarded;
  logic done_counted;
  logic [6:0] outstanding_next;

  assign release_forwarded = forwarded[cb_rp[5:0]];
  assign release_now       = !link_xrst && cb_rp != cb_pp && (!release_forwarded || credit != '0);
  assign done_counted      = cb_done && stale_done == '0;
  assign outstanding_next  = outstanding + 7'(handshake) - 7'(cb_done);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cb_wp             <= '0;
      cb_pp             <= '0;
      cb_rp             <= '0;
      credit            <= '0;
      outstanding       <= '0;
      prior_outstanding <= '0;
      stale_done        <= '0;
      released_count    <= '0;
    end else begin
      outstanding <= outstanding_next;

      if (link_xrst) begin
        cb_wp             <= '0;
        cb_pp             <= '0;
        cb_rp             <= '0;
        credit            <= '0;
        released_count    <= '0;
        stale_done        <= outstanding_next;
        prior_outstanding <= outstanding_next;
      end else begin
        if (cb_write) cb_wp <= cb_wp + 7'd1;

        if (pass_drop || retract || handshake) cb_pp <= cb_pp + 7'd1;

        if (release_now) begin
          cb_rp          <= cb_rp + 7'd1;
          released_count <= released_count + 7'd1;
        end

        credit <= credit + 7'(done_counted) - 7'(release_now && release_forwarded);

        if (cb_done && stale_done != '0) stale_done <= stale_done - 7'd1;

        // count the codeblocks still held for slots older than the head
        if (head_advance || (live_pop && head == live_rp))
          prior_outstanding <= outstanding_next;
        else if (cb_done && prior_outstanding != '0)
          prior_outstanding <= prior_outstanding - 7'd1;
      end
    end

  // Count the queued entries apart from the pointers, so that the full flag is one register bit
  // and no pointer subtraction lies between the queue and the descriptor and FIFO enables.
  logic [6:0] queued;

  assign queue_full = queued[6];

  always_ff @(posedge clk or posedge rst)
    if (rst)            queued <= '0;
    else if (link_xrst) queued <= '0;
    else                queued <= queued + 7'(cb_write) - 7'(release_now);

`ifndef SYNTHESIS
  // check the premises of the early tag compare, the queue count and the registered push terms
  always_ff @(posedge clk)
    if (!rst) begin
      if (present_state == PRESENT_OFFER && fail_offer && handshake)
        $error("slot_ctrl: a codeblock of a failed slot was taken in the cycle of its retraction");
      if (pop && beat_type == BEAT_ERR && push_desc)
        $error("slot_ctrl: a descriptor was pushed while an error report was popped");
      if (queued != cb_wp - cb_rp || queued > 7'd64)
        $error("slot_ctrl: queue count %0d against pointers %0d and %0d", queued, cb_wp, cb_rp);
      if (live_space != (live_used != 3'd4))
        $error("slot_ctrl: space flag %0b with %0d live contexts", live_space, live_used);
      if (read_state == READ_DECIDE &&
          push_ready != (started && count_valid && desc.slot <= 4'd9 && offset_zero))
        $error("slot_ctrl: push flag %0b out of step with the decide state", push_ready);
      if (read_state == READ_DECIDE && desc.slot <= 4'd9 &&
          offset_back_repeat != (offset_back == mismatch_offset))
        $error("slot_ctrl: late repeat flag %0b against offset %0d and mismatch %0d",
               offset_back_repeat, offset_back, mismatch_offset);
    end
`endif

  // pulse aborts and events

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      abort        <= 1'b0;
      abort_status <= '0;
      abort_frame  <= '0;
      abort_slot   <= '0;
      events       <= '0;
    end else begin
      abort <= abort_now;
      if (abort_now) begin
        abort_status <= ERROR_STATUS;
        {abort_frame, abort_slot} <= abort_tag;
      end

      events              <= '0;
      // The datapath counts a bound descriptor once its REs are known, and here only one whose
      // context fails before the datapath takes it.
      events.desc_bound   <= ctx_abort && ctx.has_data;
      events.desc_dropped <= desc_drop;
      // The codeblocks that a slot cut by a re-acquisition leaves are no input loss and not counted
      events.cb_dropped   <= (pass_drop && !(entry_stale && !entry.drop && live_cut[entry.owner[1:0]])) ||
                             (retract && !cut_offer) || xrst_drop;
      events.slot_empty   <= push_empty || (push_desc && !desc_data);
      events.slot_error   <= abort_now || (dp_abandon && dp_fail_input);
      events.bad_desc     <= pop && !link_xrst && beat_type == BEAT_DESC_HDR && beat[14];
      events.crc_error    <= err_now && err_cause == CAUSE_CRC;
      events.overflow     <= err_now && err_cause == CAUSE_OVERFLOW;
      events.missing_cb   <= err_now && err_cause == CAUSE_MISSING;
    end

endmodule
